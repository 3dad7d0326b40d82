#!/bin/sh
# usage: scripts/stream_gds.sh BUILD
# Streams BUILD/final.def to BUILD/final.gds with the kit's cell layouts. The
# register file ships no layout, so its cell stays empty (its abstract is all
# that the block uses).
set -e
build=$(cd "$1" && pwd)
platform=$FLOW_HOME/platforms/asap7
python=${PYTHON_EXE:-python3}

$python $FLOW_HOME/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $build/klayout.lyt \
  --lef-files $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/fakeregfile_128x64.lef \
  --reference-dir $build

GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=tru \
  -rd in_def=$build/final.def \
  -rd in_files="$platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds" \
  -rd seal_file= \
  -rd out_file=$build/final.gds \
  -rd tech_file=$build/klayout.lyt \
  -rd layer_map= \
  -r $FLOW_HOME/util/def2stream.py
test -s $build/final.gds
