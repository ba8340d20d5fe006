#!/usr/bin/env bash
# The tile at LAYERS = 3, in a bench of its own (tests/cases/tile_layers3_tb.sv): every record word that it
# writes holds an empty layer in layer 3. Icarus Verilog, four-state.
set -euo pipefail
cd "$(dirname "$0")/.."

# any further argument replaces the RTL file of the same name, to try the check on a changed design
out=${1:-build/own_checks/tile_layers3}
shift || true
replacements=("$@")
bench=tests/cases/tile_layers3_tb.sv
mkdir -p "$out"

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || { echo "LAYERS3 FAIL no $tool"; exit 1; }
done

# the clock gate's model; the RTL instantiates the kit cell
python3 scripts/asap7_models.py "$out/asap7_icg.v" --icg-only

files=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("designs/oitc_tile.json"))["files"]))'); do
  for replacement in "${replacements[@]}"; do
    [[ $(basename "$replacement") == $(basename "$file") ]] && file=$replacement
  done
  files+=("$file")
done
for replacement in "${replacements[@]}"; do
  [[ " ${files[*]} " == *" $replacement "* ]] || { echo "LAYERS3 FAIL $replacement replaces no RTL file"; exit 1; }
done
iverilog -g2012 -o "$out/tile.vvp" -s tile_layers3_tb "$out/asap7_icg.v" "${files[@]}" "$bench" \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "LAYERS3 FAIL compile"; exit 1; }

log="$out/run.log"
timeout 300 vvp -n "$out/tile.vvp" > "$log" 2>&1 || true
grep -v "^VCD\|^\$finish\|finish called" "$log" | head -30
if grep -q "^PASS" "$log" && ! grep -q "^FAIL" "$log"; then
  echo "LAYERS3 PASS"
else
  echo "LAYERS3 FAIL see $log"
  exit 1
fi
