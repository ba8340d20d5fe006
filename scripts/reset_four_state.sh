#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# any further argument replaces the RTL file of the same name, to try the check on a changed design
out=${1:-build/own_checks/reset_four_state}
shift || true
replacements=("$@")
bench=tests/cases/reset_four_state_tb.sv
mkdir -p "$out"

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || { echo "RESET FAIL no $tool"; exit 1; }
done

# the clock gate's model; the RTL instantiates the kit cell
python3 scripts/asap7_models.py "$out/asap7_icg.v" --icg-only

# Icarus cannot assign a package variable, so the bank model runs without its fault-injection counter
sed '/fakeram7_fault::instances = /d' tb/models/fakeram7_256x256.sv > "$out/fakeram7_256x256.sv"
if (($(wc -l < tb/models/fakeram7_256x256.sv) - $(wc -l < "$out/fakeram7_256x256.sv") != 1)); then
  echo "RESET FAIL the bank model's fault-injection counter has changed"
  exit 1
fi

files=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  for replacement in "${replacements[@]}"; do
    [[ $(basename "$replacement") == $(basename "$file") ]] && file=$replacement
  done
  files+=("$file")
done
for replacement in "${replacements[@]}"; do
  [[ " ${files[*]} " == *" $replacement "* ]] || { echo "RESET FAIL $replacement replaces no RTL file"; exit 1; }
done
start=$SECONDS
iverilog -g2012 -o "$out/reset.vvp" -s reset_four_state_tb "$out/asap7_icg.v" tb/models/fakeram7_fault.sv \
  "$out/fakeram7_256x256.sv" "${files[@]}" "$bench" > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; echo "RESET FAIL compile"; exit 1; }
echo "RESET compiled in $((SECONDS - start)) s"

# auto-clear with mbist_en low; BIST and its clear with mbist_en high
failed=0
for run in "0 600" "1 4000"; do
  read -r mbist cycles <<< "$run"
  log="$out/mbist_en_$mbist.log"
  start=$SECONDS
  timeout 300 vvp -n "$out/reset.vvp" +mbist_en=$mbist +cycles=$cycles +seed=$((mbist + 1)) > "$log" 2>&1 || true
  if grep -q "^PASS" "$log" && ! grep -q "^FAIL" "$log"; then
    echo "RESET PASS mbist_en $mbist in $((SECONDS - start)) s"
  else
    echo "RESET FAIL mbist_en $mbist in $((SECONDS - start)) s, see $log"
    failed=1
  fi
  grep -v "^VCD\|^\$finish\|finish called" "$log" | sed 's/^/   /' | head -30
done
exit $failed
