#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
# Usage: tools/equiv.sh NETLIST WORK_DIR [HINTS_DIR]
# Environment from make: TOP, RTL, LIBS, THREADS, SYNTH, EQUIV.
set -euo pipefail

netlist=$1
work=$(realpath -m "$2")
hints=${3:-}
top=${TOP:-bbm_chip}
synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}
threads=${THREADS:-8}
root=$(pwd)

# The checker refuses links and inputs in its own folder, so inputs go one folder below
rm -rf "$work/in"
mkdir -p "$work/in"
rm -f "$work/result.txt"

# Take the pads from their models in tools/pads
# The pad Liberty marks every pad as a pad cell, which the checker keeps as a box, so a constant
# on a port would stop at its pad. The checker refuses a model beside a Liberty cell of the same
# name, so the library that holds the pads goes to the reference writer alone.
pad_models=("$root"/tools/pads/*.v)
cp "${pad_models[@]}" "$work/in/"
model_list=()
pad_cells=()
for model in "${pad_models[@]}"; do
  model_list+=("'in/$(basename "$model")'")
  pad_cells+=("$(basename "$model" .v)")
done

lib_args=()
lib_list=()
for lib in $LIBS; do
  lib_args+=(--lib "$lib")
  modelled=0
  for cell in "${pad_cells[@]}"; do
    if grep -Eq "^\s*cell\s*\(\s*\"?$cell\"?\s*\)" "$lib"; then
      modelled=1
    fi
  done
  if [ "$modelled" -eq 0 ]; then
    lib_list+=("'$lib'")
  fi
done

# Find scan in the netlist
scan=0
if grep -q 'sg13g2_sdf' "$netlist"; then
  scan=1
fi
echo "equiv: $netlist against the RTL of $top (scan: $scan)"

# Copy the netlist, without bond pads and, once the chains are stitched, without the scan outputs
# A bond pad's pin has no direction, so on a port net it would read as a second driver.
python3 - "$netlist" "$work/in/net.v" "$scan" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
text, bond_pads = re.subn(r"^\s*bondpad_\w+\s+\S+\s*\(.*?\);\n", "", text, flags=re.S | re.M)
print(f"equiv: {bond_pads} bond pads left out of the netlist")
if sys.argv[3] == "1":
    head = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    ports = ",".join(name for name in head.group(1).split(",") if name.strip() != "scan_out")
    text = text[:head.start(1)] + ports + text[head.end(1):]
    text = re.sub(r"\boutput(\s*\[[^\]]*\])?\s*scan_out\s*;", r"wire\1 scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
EOF

# Write the reference
# Every pad stays in the netlist, also those whose outputs nothing reads yet
ref_args=(--top "$top" "${lib_args[@]}" --all-boxes -o "$work/in/ref.v" --findings "$work/in/findings.txt")
if [ "$scan" -eq 1 ]; then
  ref_args+=(--remove-port scan_out)
fi
(cd "$root" && "$synth" ref "${ref_args[@]}" $RTL) > "$work/ref.log" 2>&1 || {
  cat "$work/ref.log"
  echo "equiv: the reference could not be written"
  exit 1
}
touch "$work/in/ref.v.boxes"

# Values the RTL leaves open may take any value in the netlist
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
  golden_x=dont_care
fi
echo "equiv: reference findings by kind"
awk '{print $1}' "$work/in/findings.txt" | sort | uniq -c | sed 's/^/  /'
grep -E '^(x|z|undriven|latch|full_case|parallel_case|stop)\b' "$work/in/findings.txt" | sed 's/^/  /' || true

# Drop the cells of the ring that carry no signal
# These are the corners, fillers and supply pads.
ignored=$( { grep -oE '^\s*sg13g2_(Corner|Filler[0-9]+|IOPad(Vdd|Vss|IOVdd|IOVss))\b' "$work/in/net.v" || true; } \
  | sort -u | tr -d ' ' | paste -sd, -)

# Copy the synthesis stages as hints
hint_line=""
if [ -n "$hints" ] && [ -d "$hints" ]; then
  cp -r "$hints" "$work/in/stages"
  for stage in "$work"/in/stages/*.v; do
    cat "${pad_models[@]}" >> "$stage"
  done
  hint_line="hints: ['in/stages']"
fi

# Write the job
libs=$(IFS=,; echo "${lib_list[*]}")
models=$(IFS=,; echo "${model_list[*]}")
{
  echo "input_paths:"
  echo "  - ['in/ref.v', $models, 'in/ref.v.boxes']"
  echo "  - ['in/net.v', $models, 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$libs]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [core_clk, dig_dco, spi_sclk, tck]"
  echo "control_rule: off"
  if [ "$scan" -eq 1 ]; then
    echo "constants: {scan_en: 0}"
  fi
  if [ -n "$ignored" ]; then
    echo "ignored_cells: [$ignored]"
  fi
  if [ -n "$hint_line" ]; then
    echo "$hint_line"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: 3600"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Run the check; only exit 0 is a pass
cd "$work"
status=0
"$equiv" --config job.yaml || status=$?
if [ "$status" -eq 0 ]; then
  echo "equivalent" > result.txt
  echo "equiv: PASS"
else
  echo "equiv: FAIL (exit $status, see $work/eqcheck.log)"
fi
exit "$status"
