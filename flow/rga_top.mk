TOP_SDC := constraints/rga_top.sdc

# SYNTHESIS
rga_top_synth := \
  ABC_PERIOD_PS=1000 \
  SYNTH_ARGS= \
  SYNTH_EXTRA_MAPS=$(FLOW_HOME)/platforms/common/lcu_kogge_stone.v \
  BLACK_BOXES=rga_slice

# FLOORPLAN
# Two rows of three slices either side of the spine. The spine strip is 40 um
# wide for about 700 east-west nets on M4 and M6, and channels stay within the
# specification's 12 um.
rga_top_floorplan := \
  WEST_STRIP=120 \
  SPINE=40 \
  CHANNEL=10 \
  EDGE_CHANNEL=5 \
  CORE_MARGIN=1.08 \
  SLICE_HALO=2 \
  CLOCK_PIN_OFFSET=4 \
  TAP_DISTANCE=25 \
  PDN_M7_PITCH=10.8 \
  M6_M7_CUT_PITCH="0.078 0.078"
