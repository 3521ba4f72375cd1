#!/usr/bin/env bash
# Multiplier and deconvolution unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}
seed=${SEED:-1}
threads=${THREADS:-4}

# Take a tool command from the environment or the tool include, split as the shell would
tool_command() {
  local name=$1
  local value=${!name:-}
  if [ -z "$value" ] && [ -f "$root/tools/tools.mk" ]; then
    value=$(printf 'include %s\nprint-command:\n\t@echo $(%s)\n' "$root/tools/tools.mk" "$name" | make -s -f - print-command)
  fi
  [ -n "$value" ] || return 1
  python3 -c 'import shlex, sys; print("\n".join(shlex.split(sys.argv[1])))' "$value"
}

mapfile -t sim < <(tool_command SIM)
if [ ${#sim[@]} -eq 0 ]; then
  echo "run_unit: set SIM to the simulator command" >&2
  exit 2
fi
mapfile -t verilate < <(tool_command VERILATE)
if [ ${#verilate[@]} -eq 0 ]; then
  echo "run_unit: set VERILATE to the two-state simulator command" >&2
  exit 2
fi

rtl="$root/rtl/bbm_pkg.sv $root/rtl/compressor_4to2.sv $root/rtl/booth_mul.sv $root/rtl/deconv.sv"
mkdir -p "$build"
failed=0

# Run one bench in both simulators
run_bench() {
  local bench=$1
  local name=$2
  shift 2
  echo "run_unit: $name in the simulator"
  if ! "${sim[@]}" $rtl "$root/tests/unit/$bench.sv" --top "$bench" --seed "$seed" "$@" > "$build/$name.sim.log" 2>&1; then
    echo "run_unit: $name FAILED in the simulator, see $build/$name.sim.log"
    failed=1
  fi
  tail -n 1 "$build/$name.sim.log"

  echo "run_unit: $name in two states"
  local parameters=()
  for word in "$@"; do
    case $word in
      -G) ;;
      *) parameters+=("-G$word") ;;
    esac
  done
  if ! "${verilate[@]}" --binary --timing -j "$threads" --top-module "$bench" "${parameters[@]}" \
      -Mdir "$build/$name.obj" -o "$name" $rtl "$root/tests/unit/$bench.sv" > "$build/$name.build.log" 2>&1; then
    echo "run_unit: $name FAILED to build for two states, see $build/$name.build.log"
    failed=1
    return
  fi
  if ! "$build/$name.obj/$name" +verilator+seed+"$seed" > "$build/$name.two_state.log" 2>&1; then
    echo "run_unit: $name FAILED in two states, see $build/$name.two_state.log"
    failed=1
  fi
  grep -E "PASSED|FAILED" "$build/$name.two_state.log" || tail -n 3 "$build/$name.two_state.log"
}

run_bench booth_mul_tb booth_mul
for taps in 4 6 10; do
  run_bench deconv_tb "deconv_taps$taps" -G "TAPS=$taps"
done

if [ "$failed" -ne 0 ]; then
  echo "run_unit: FAILED"
  exit 1
fi
echo "run_unit: all passed"
