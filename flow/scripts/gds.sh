#!/bin/sh
set -e
out=$1
shift
lyt=$out/klayout.lyt
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $PLATFORM_DIR/KLayout/asap7.lyt \
  --output $lyt --lef-files $TECH_LEF $SC_LEFS $MACRO_LEFS $BLOCK_LEFS --reference-dir $out
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$DESIGN -rd in_def=$out/final.def \
  -rd in_files="$*" -rd seal_file= -rd out_file=$out/final.gds -rd tech_file=$lyt -rd layer_map= \
  -r $FLOW_HOME/util/def2stream.py
