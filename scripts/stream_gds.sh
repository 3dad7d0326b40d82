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

# The writer stamps the library and each cell with the time of writing. The
# layout is written once more without the stamps, so that a rebuild of the same
# database gives the same file and the same SHA-256 in the manifest.
$python - "$build/final.gds" <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(sys.argv[1] + ".new", options)
EOF
mv $build/final.gds.new $build/final.gds
test -s $build/final.gds
