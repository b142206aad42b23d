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
  M6_M7_CUT_PITCH="0.078 0.078" \
  BUMP_STRAP_WIDTH=1.6 \
  BUMP_STRAP_PITCH=5.0 \
  M8_M9_CUT_PITCH="0.114 0.114"

# PLACEMENT
rga_top_place := \
  PLACE_DENSITY=0.55 \
  CELL_PAD=1 \
  BUFFER_PORTS=1 \
  SETUP_REPAIR=1 \
  MAX_UTILIZATION=70 \
  SIGNAL_LAYERS=M2-M7 \
  CLOCK_LAYERS=M4-M7

# SCAN
# The TAP runs on tck and the reset synchronizer feeds every reset, so both
# stay off the chains, as do the first stages of the other synchronizers.
rga_top_scan := \
  SCAN_CHAINS=4 \
  SCAN_BAND=10 \
  SCAN_EXCLUDE="^u_tap\\. ^u_reset_sync\\. metastable" \
  SCAN_CHAIN_BASE=24 \
  SCAN_CHAIN_MAX=1300

# CLOCK TREE
# SLVT buffers from the southwest corner to the slices' clk pins. The slices'
# timing views carry their insertion delay, which the tree builder balances
# the top's own flops against.
rga_top_cts := \
  CLOCK_RC_LAYER=M5 \
  CTS_HELD_MACROS=fake* \
  TRUNK_NDR="M6:0.064 M7:0.064" \
  CTS_ROOT_BUF=BUFx12f_ASAP7_75t_SL \
  CTS_BUFFERS="BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL" \
  CTS_CLUSTER_SIZE=12 \
  CTS_CLUSTER_DIAMETER=25 \
  CLOCK_SLEW=70 \
  SETUP_MARGIN=10 \
  HOLD_MARGIN=10

# ROUTING
rga_top_route := \
  LAYER_ADJUSTMENT=0.25 \
  M2_ADJUSTMENT=0.4
