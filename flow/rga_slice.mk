SLICE_SDC := constraints/rga_slice.sdc

# SYNTHESIS
rga_slice_synth := \
  ABC_PERIOD_PS=1000 \
  SYNTH_ARGS= \
  SYNTH_EXTRA_MAPS=$(FLOW_HOME)/platforms/common/lcu_kogge_stone.v \
  BLACK_BOXES=

# FLOORPLAN
# The grid channels come out at about 34 um inside the halos at a 146 um core.
# M5 straps stand 2.7 um apart: at 5.4 um the slice's own drop was 0.578%
# against the specification's 0.3%, at the window banks' M4 rails and along
# the followpins between straps (run record slice-route-2). M6 straps stand
# 2.7 um apart: at 5.4 um the drop was 0.368% VDD and 0.373% VSS, worst at
# the window banks, whose current reaches M6 along the M5 straps (run record
# slice-route-3); M6 carried 17% of its global-route capacity in signals.
# The core is the outline set at RTL freeze: 5,466 um^2 of routed cells and
# 6,742 um^2 of macros at 54% need 151.2 um on the 1.08 um grid (the
# specification's slice outline). CORE_UTILIZATION gives the floorplan's own
# estimate from the synthesized cells, which is reported beside it.
rga_slice_floorplan := \
  CORE_SIDE=151.2 \
  CORE_UTILIZATION=54 \
  CORE_MARGIN=1.08 \
  MACRO_HALO=2 \
  GRID_BACK_GAP=2 \
  WINDOW_BAND=6 \
  WINDOW_CHANNEL=12 \
  WINDOW_BACK_GAP=4 \
  PIN_LAYER_SOUTH=M5 \
  PIN_LAYER_SIDE=M4 \
  PIN_CORNER_KEEP=3 \
  PIN_MIN_DISTANCE=0.096 \
  TAP_DISTANCE=25 \
  PDN_M5_PITCH=1.35 \
  PDN_M6_PITCH=2.7

# PLACEMENT
rga_slice_place := \
  PLACE_DENSITY=0.60 \
  CELL_PAD=1 \
  BUFFER_PORTS=1 \
  SETUP_REPAIR=1 \
  MAX_UTILIZATION=70 \
  SIGNAL_LAYERS=M2-M6 \
  CLOCK_LAYERS=M4-M6

# SCAN
# The scan_en tree is built after stitching (scan_enable_tree.tcl): leaf
# buffers drive at most 24 SE pins each, and each level above at most 16
# buffers, up to one root that the port's buffer drives.
rga_slice_scan := \
  SCAN_CHAINS=4 \
  SCAN_BAND=10 \
  SCAN_EXCLUDE= \
  SCAN_CHAIN_BASE=0 \
  SCAN_CHAIN_MAX=1300 \
  SCAN_TREE_LEAF_FANOUT=24 \
  SCAN_TREE_BRANCH_FANOUT=16 \
  SCAN_TREE_LEAF_BUFFER=BUFx6f_ASAP7_75t_L \
  SCAN_TREE_BRANCH_BUFFER=BUFx8_ASAP7_75t_L \
  SCAN_TREE_ROOT_BUFFER=BUFx12f_ASAP7_75t_L \
  SCAN_TREE_PORT_BUFFER=BUFx2_ASAP7_75t_L

# FLOORPLAN TARGETS
# Checked on the placed slice. Grid channels must stay wider than 30 um in
# front of the bank pins, and window banks within 30 um of the beat input
# registers. The placed slice has no clock tree or hold buffers yet, which
# took its design area from 11,966 to 12,329 um^2 in slice-route-8 (1.6
# points at 151.2 um), so its utilization may lie up to 3 points under the
# specification's 54%; the routed slice is held to 1 point (make targets).
rga_slice_targets := \
  UTILIZATION_TOLERANCE=3 \
  GRID_CHANNEL_MIN=30 \
  WINDOW_DISTANCE_MAX=30

# CLOCK TREE
# SLVT buffers on M4 to M6, timed with M5's resistance. The slice's share of
# the flat budget is 260 ps of insertion and 40 ps of skew. With LVT buffers
# the slice's latency reached 278.4 ps at SS (slice-route-8's SS view), and
# in the flat hold check at FF (top-route-9) a slice's read_data register was
# clocked at 315.4 ps against 384.9 ps at the top register it feeds, whose
# trunk and tree are SLVT: that path held by 2.7 ps. SLVT buffers shorten the
# slice's tree and let it scale between the corners as the top's does.
# With a 70 ps bound at SS, sign-off read up to 79.5 ps at TT on routed
# leaves against the specification's 60 ps (run record slice-route-2), so the
# tree is built to 50 ps.
rga_slice_cts := \
  CLOCK_RC_LAYER=M5 \
  CTS_HELD_MACROS=fake* \
  CTS_ROOT_BUF=BUFx12f_ASAP7_75t_SL \
  CTS_BUFFERS="BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL" \
  CTS_CLUSTER_SIZE=12 \
  CTS_CLUSTER_DIAMETER=25 \
  CLOCK_SLEW=50 \
  SETUP_MARGIN=10 \
  HOLD_MARGIN=10

# ROUTING
rga_slice_route := \
  LAYER_ADJUSTMENT=0.25 \
  M2_ADJUSTMENT=0.4

# ECO
# Setup and hold margins of the ECO's repair, which is followed by a detailed
# route of the changed nets (eco.tcl). A hold margin of 20 ps found 4,698 of
# the slice's endpoints below it and ran out of buffers (RSZ-0060). The skew
# buffer is the one cell that eco.tcl puts ahead of a register's clock pin
# where repair leaves setup under its margin; one BUFx2 timed 14 to 16 ps at
# SS on the slice's routed database. The slew buffer goes halfway along a
# routed net whose far loads are over the slew limit.
rga_slice_eco := \
  ECO_SETUP_MARGIN=30 \
  ECO_HOLD_MARGIN=12 \
  ECO_SKEW_BUFFER=BUFx2_ASAP7_75t_L \
  ECO_SKEW_DELAY=15 \
  ECO_SLEW_BUFFER=BUFx6f_ASAP7_75t_L

# ROUTE REPAIR, SLEW BUFFERS, THRESHOLD SWAP
# As at the top: the nets at and within 2 um of each route violation are
# routed again, three rounds at most; a BUFx6f halfway along each net still
# over the slew limit; SLVT twins on paths under 10 ps of setup slack at SS,
# unless hold at either corner falls under 10 ps (margins in ps).
rga_slice_repair := \
  REPAIR_REACH=2 \
  REPAIR_ROUNDS=3

rga_slice_slew := \
  SLEW_BUFFER=BUFx6f_ASAP7_75t_L

rga_slice_vt := \
  VT_SETUP_MARGIN=10 \
  VT_HOLD_MARGIN=10 \
  VT_MAX_CELLS=200

# Timing views (views.tcl). The data inputs' setup is timed at 100 ps of
# input transition, and each data input pin of the view is limited to it, so
# that the top keeps its nets to the slices within the slew that the view was
# timed at. On slice-route-7's routed database, the SS view's median input
# setup rose by 32.2 ps at 100 ps (by 50.9 ps at 150 ps); hold is unchanged.
rga_slice_views := \
  VIEW_INPUT_SLEW=100
