#!/usr/bin/env bash
# ============================================================================
# run_fitter.sh : build and run the fitter bench, and once with a seeded fault
# ============================================================================
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${BUILD:-$root/build/fitter}"
mkdir -p "$build"

for tool in verilator timeout; do
  command -v "$tool" > /dev/null || { echo "fitter: $tool not found"; exit 1; }
done

passed=0
failed=0

sources() {
  echo "$root/rtl/ldc_pkg.sv" "$root/rtl/ldc_map_mul.sv" "$root/rtl/ldc_map_unit.sv" \
       "$root/rtl/ldc_clock_gate.sv" "$root/rtl/ldc_sram_256x32.sv" "$1" \
       "$root/tests/unit/icg_model.sv" "$root/tests/unit/plan_fakeram_model.sv" \
       "$root/tests/unit/plan_model_pkg.sv" "$root/tests/unit/fitter_tb.sv"
}

# Builds and runs the bench on a fitter source; the verdict is the run's line
build_run() {
  local dir="$1"
  local fitter="$2"
  rm -rf "$dir"
  mkdir -p "$dir"
  # shellcheck disable=SC2046
  if ! verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style \
       --Mdir "$dir/obj" --top-module fitter_tb -o fitter_tb $(sources "$fitter") \
       > "$dir/build.log" 2>&1; then
    echo "build failed, see $dir/build.log"
    return 2
  fi
  timeout 600 "$dir/obj/fitter_tb" > "$dir/run.log" 2>&1
  local code=$?
  if [ "$code" -eq 124 ]; then
    echo "time-out after 600 s, see $dir/run.log"
    return 2
  fi
  if grep -q "^PASS fitter_tb" "$dir/run.log" && ! grep -q "^FAIL" "$dir/run.log"; then
    return 0
  fi
  if grep -q "^FAIL fitter_tb" "$dir/run.log"; then
    return 1
  fi
  echo "no verdict line (exit $code), see $dir/run.log"
  return 2
}

build_run "$build/fitter_tb" "$root/rtl/ldc_fitter.sv"
case $? in
  0) echo "fitter_tb: pass"; passed=$((passed + 1)) ;;
  1) echo "fitter_tb: fail"; grep -v "^-" "$build/fitter_tb/run.log" | head -20; failed=$((failed + 1)) ;;
  *) echo "fitter_tb: no verdict"; failed=$((failed + 1)) ;;
esac

# The bench must fail when the fitter lets a pass begin while a table read is
# still landing: the driver of the busy term is removed.
fault() {
  local name="$1"
  local line="$2"
  local dir="$build/$name"
  mkdir -p "$dir"
  grep -vxF "$line" "$root/rtl/ldc_fitter.sv" > "$dir/ldc_fitter.sv"
  if [ "$(wc -l < "$dir/ldc_fitter.sv")" -ne $(($(wc -l < "$root/rtl/ldc_fitter.sv") - 1)) ]; then
    echo "$name: fault not seeded"
    failed=$((failed + 1))
    return
  fi
  build_run "$dir/bench" "$dir/ldc_fitter.sv"
  case $? in
    1) echo "$name: fault detected" ;;
    0) echo "$name: fault not detected"; failed=$((failed + 1)) ;;
    *) echo "$name: no verdict"; failed=$((failed + 1)) ;;
  esac
}

if [ "${FAULTS:-1}" = 1 ]; then
  fault fault_table_busy "  assign tbl_busy    = tbl_read;"
fi

echo "fitter: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
