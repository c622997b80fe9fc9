#!/usr/bin/env bash
# ============================================================================
# run_top_plan.sh : lint, benches and trial timing of the planning units
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/top_plan}
rtl=$root/rtl
unit=$root/tests/unit
mkdir -p "$out"

for tool in verilator yosys sta; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
models="$unit/icg_model.sv $unit/plan_fakeram_model.sv"
map_rtl="$rtl/ldc_pkg.sv $rtl/ldc_map_mul.sv $rtl/ldc_map_unit.sv"
plan_rtl="$rtl/ldc_pkg.sv $rtl/ldc_planner.sv"
fit_rtl="$rtl/ldc_clock_gate.sv $rtl/ldc_sram_256x32.sv $rtl/ldc_fitter.sv"
fetch_rtl="$rtl/ldc_pkg.sv $rtl/ldc_fetch.sv"

# The package's unused widths are left to the units that use them.
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module ldc_map_unit $map_rtl
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module ldc_planner $plan_rtl
verilator --lint-only -Wall --top-module ldc_fitter $fit_rtl $models
echo "lint clean"

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
bench() {
  local top=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 \
    --top-module "$top" -Mdir "$out/obj_$top" -o sim "$@" > "$out/$top.build.log" 2>&1 \
    || { echo "FAIL: $top does not build, see $out/$top.build.log"; exit 1; }
  timeout 1800 "$out/obj_$top/sim" > "$out/$top.log" 2>&1 || true
  grep -E "^(PASS|FAIL|rate|nominal|full|forced|pass)" "$out/$top.log" || true
  grep -q "^PASS $top" "$out/$top.log" || { echo "FAIL: $top, see $out/$top.log"; exit 1; }
}

bench map_mul_tb  $rtl/ldc_map_mul.sv $unit/map_mul_tb.sv
bench map_unit_tb $map_rtl $unit/plan_model_pkg.sv $unit/map_unit_tb.sv
bench planner_tb  $map_rtl $rtl/ldc_planner.sv $unit/plan_model_pkg.sv $unit/planner_tb.sv
BUILD="$out/fitter" "$unit/run_fitter.sh" || { echo "FAIL: fitter_tb, see $out/fitter"; exit 1; }

# Trial timing only with --synth
[ "${1:-}" = "--synth" ] || exit 0

# ----------------------------------------------------------------------------
# Trial synthesis and slow-corner timing, two units at a time
# ----------------------------------------------------------------------------
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out/lib"
for name in AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120 \
            INVBUF_RVT_SS_nldm_220122; do
  [ -f "$out/lib/asap7sc7p5t_$name.lib" ] \
    || zcat "$lib/asap7sc7p5t_$name.lib.gz" > "$out/lib/asap7sc7p5t_$name.lib"
done
cp -f "$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$lib/fakeram7_256x32.lib" "$out/lib/"

trial() {
  local top=$1
  shift
  LDC_TOP=$top LDC_OUT=$out LDC_LIBDIR=$out/lib LDC_RTL=$rtl LDC_FILES="$*" \
  LDC_ABC_SCRIPT=$unit/top_plan_abc.script \
    yosys -q -c "$unit/top_plan_synth.tcl" > "$out/$top.synth.log" 2>&1 \
    || { echo "FAIL: synthesis of $top, see $out/$top.synth.log"; return 1; }
  LDC_TOP=$top LDC_OUT=$out LDC_LIBDIR=$out/lib \
    sta -no_splash -exit "$unit/top_plan_sta.tcl" > "$out/$top.sta.log" 2>&1
  printf '%-14s %6s cells  worst slack %s ps\n' "$top" \
    "$(awk '/ cells$/ {print $1; exit}' "$out/$top.stat.txt")" \
    "$(awk '/^worst slack/ {print $4}' "$out/$top.sta.log")"
}

trial ldc_map_unit $map_rtl &
trial ldc_planner $plan_rtl &
wait
trial ldc_fitter $fit_rtl &
trial ldc_fetch $fetch_rtl &
wait
