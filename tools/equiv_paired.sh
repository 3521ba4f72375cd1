#!/usr/bin/env bash
# Paired equivalence of two RTL sources
# Usage: tools/equiv_paired.sh ref|gates GOLDEN_LIST CANDIDATE_LIST WORK_DIR
# Environment from make: TOP, LIBS, THREADS, SYNTH, EQUIV, BUDGET.
set -euo pipefail

if [ $# -ne 4 ] || { [ "$1" != ref ] && [ "$1" != gates ]; }; then
  echo "equiv_paired: FAIL usage: tools/equiv_paired.sh ref|gates GOLDEN_LIST CANDIDATE_LIST WORK_DIR"
  exit 4
fi
golden_form=$1
golden_list=$2
candidate_list=$3
work=$(realpath -m "$4")
top=${TOP:-bbm_chip}
synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}
threads=${THREADS:-4}
budget=${BUDGET:-1800}
root=$(pwd)

if [ "$threads" -gt 4 ]; then
  echo "equiv_paired: FAIL at most 4 threads, THREADS=$threads"
  exit 4
fi
for list in "$golden_list" "$candidate_list"; do
  [ -s "$list" ] || { echo "equiv_paired: FAIL no source list $list"; exit 4; }
done

# The checker refuses links and inputs in its own folder, so inputs go one folder below
rm -rf "$work/in"
mkdir -p "$work/in"
rm -f "$work/result.txt" "$work/report.json" "$work/eqcheck.log"
echo "equiv_paired: golden $golden_list as $golden_form, candidate $candidate_list as gates, in $work"

# Take the pads from their models in tools/pads, as tools/equiv.sh does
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

# Write a source list as generic gates
# The checker reads no word-level cells in the candidate, and registers that nothing reads stay
# in a reference without a partner, which keeps a difference from a verdict.
write_gates() {
  local list=$1 out=$2 log=$3
  (cd "$root" && env BBM_TOP="$top" BBM_LIBS="$LIBS" BBM_FILES="$list" BBM_GATES="$out.gates.v" \
    BBM_THREADS="$threads" "$synth" tools/paired_gates.tcl) > "$log" 2>&1 || {
    tail -n 20 "$log"
    echo "equiv_paired: the gates of $list could not be written, see $log"
    exit 4
  }
  mv "$out.gates.v" "$out"
  echo "equiv_paired: $(grep -c '\$_DFF' "$out") registers in $(basename "$out")"
}

# Write the golden
if [ "$golden_form" = ref ]; then
  (cd "$root" && "$synth" ref --top "$top" "${lib_args[@]}" --all-boxes -o "$work/in/golden.v" \
    --findings "$work/in/findings.txt" $(cat "$golden_list")) > "$work/ref.log" 2>&1 || {
    cat "$work/ref.log"
    echo "equiv_paired: the reference could not be written"
    exit 4
  }
  echo "equiv_paired: reference findings by kind"
  awk '{print $1}' "$work/in/findings.txt" | sort | uniq -c | sed 's/^/  /'
else
  write_gates "$golden_list" "$work/in/golden.v" "$work/golden_gates.log"
fi
touch "$work/in/golden.v.boxes"

# Write the candidate
write_gates "$candidate_list" "$work/in/candidate.v" "$work/candidate_gates.log"

# Write the job
# Paired registers refuse golden_x: dont_care, so an x of the golden has to be met whatever it holds.
libs=$(IFS=,; echo "${lib_list[*]}")
models=$(IFS=,; echo "${model_list[*]}")
{
  echo "input_paths:"
  echo "  - ['in/golden.v', $models, 'in/golden.v.boxes']"
  echo "  - ['in/candidate.v', $models, 'in/golden.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$libs]"
  echo "registers: paired"
  echo "mode: strict"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "fine_cells: both"
  echo "clock: [core_clk, dig_dco, spi_sclk, tck]"
  echo "control_rule: off"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Run the check and keep its verdict
cd "$work"
start=$SECONDS
status=0
"$equiv" --config job.yaml > run.log 2>&1 || status=$?
seconds=$((SECONDS - start))
verdict=$( { grep -o 'Verdict: [A-Z-]*' run.log || true; } | tail -n 1 | cut -d' ' -f2)
verdict=${verdict:-NONE}
printf "%s\t%s\t%s\n" "$verdict" "$status" "$seconds" > result.txt
grep -m 1 'Verdict:' run.log | sed 's/^.*\[eqcheck\] /equiv_paired: /' || true
echo "equiv_paired: $verdict, exit $status, $seconds s"
exit "$status"
