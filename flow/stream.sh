#!/bin/bash
set -euo pipefail
final=$1
kit=$FLOW_HOME/platforms/asap7
python=${PYTHON_EXE:-python3}

# TECHNOLOGY FILE
# The LEF paths in the .lyt are taken relative to the DEF's folder, so it is written for that folder. From any
# other folder KLayout finds no LEF and drops every via with a warning only.
# The layer map is the platform's own, in the LEF/DEF section of that file.
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$kit/KLayout/asap7.lyt" \
  --output "$final/klayout.lyt" \
  --reference-dir "$final" \
  --lef-files "$kit/lef/asap7_tech_1x_201209.lef" \
    "$kit/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
    "$kit/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
    "$kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
    "$kit/lef/fakeram_256x128.lef"

# ZERO-EXTENSION STUBS
# The router ends some wires with a stub shorter than the wire's half width and no end extension. KLayout draws
# such a run as one path that ends at the stub, so the GDS lost the extension before it (13 M2 ends missing
# against the database on the fourth pass). Leaving the stub out lost the stub's own 3 nm where the segment
# before it has no extension either (2 ends on the fifth pass). The streamed copy of the DEF draws each stub as
# the rectangle that it covers.
"$python" "$(dirname "$0")/def_stubs.py" "$final/final.def" "$final/stream.def"

# STREAM
# The kit ships no layout for the SRAM, so its cell stays empty, as the platform allows.
rm -f "$final/final.gds"
GDS_ALLOW_EMPTY='fakeram_256x128' klayout -zz \
  -rd design_name=srif \
  -rd in_def="$final/stream.def" \
  -rd in_files="$kit/gds/asap7sc7p5t_28_L_220121a.gds $kit/gds/asap7sc7p5t_28_R_220121a.gds $kit/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file= \
  -rd out_file="$final/final.gds" \
  -rd tech_file="$final/klayout.lyt" \
  -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$final/stream.log"

# A missing LEF shows only as warnings: cells made up as dummies and vias without layers. Either fails here.
if grep -E "not found in LEF|Cannot determine routing layers|not found" "$final/stream.log"; then
  echo "stream check: FAIL, KLayout did not find every LEF view"
  exit 1
fi

# VIA CHECK
# Signals use V1 to V6 and the supply mesh V1 to V8, so every cut layer must hold via shapes of the top cell.
# The cells' own layouts are not counted.
"$python" - "$final/final.gds" <<'EOF'
import sys

import klayout.db as db

cuts = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
missing = []
for name, number in cuts.items():
    index = layout.find_layer(number, 0)
    count = 0
    if index is not None:
        count = top.shapes(index).size()
        for inst in top.each_inst():
            if inst.cell.name.startswith("VIA"):
                count += inst.size() * inst.cell.shapes(index).size()
    print(f"{name}: {count} shapes")
    if count == 0:
        missing.append(name)
if missing:
    sys.exit(f"stream check: FAIL, no shapes on {', '.join(missing)}")
print("stream check: PASS")
EOF
