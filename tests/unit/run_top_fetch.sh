#!/bin/bash
# ============================================================================
# run_top_fetch.sh : build and run the fetch, AXI and broadcast benches
# ============================================================================
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/top_fetch/sim}
RTL=$ROOT/rtl
UNIT=$ROOT/tests/unit
mkdir -p "$BUILD"
status=0

# One run that must pass, then one with +break whose checker must report the
# planted fault
run_bench() {
  local top=$1
  shift
  local dir=$BUILD/$top
  rm -rf "$dir"
  if ! verilator --binary --timing -j ${JOBS:-4} -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$top" -Mdir "$dir" -o "$top" \
       "$RTL/ldc_pkg.sv" "$@" "$UNIT/$top.sv" > "$dir.build.log" 2>&1; then
    echo "FAIL $top (build, see $dir.build.log)"
    status=1
    return
  fi

  if ! timeout 600 "$dir/$top" +verilator+seed+1 > "$dir.log" 2>&1 || ! grep -q "^PASS $top" "$dir.log"; then
    echo "FAIL $top"
    tail -5 "$dir.log"
    status=1
  else
    grep -v "^PASS" "$dir.log" | grep "$top:" || true
    echo "PASS $top"
  fi

  if timeout 600 "$dir/$top" +verilator+seed+1 +break > "$dir.break.log" 2>&1 && grep -q "^PASS $top" "$dir.break.log"; then
    echo "FAIL $top (planted fault not found)"
    status=1
  elif grep -q "^FAIL $top" "$dir.break.log"; then
    echo "PASS $top planted fault found"
  else
    echo "FAIL $top (planted fault run did not finish)"
    status=1
  fi
}

# Frames of one line, far fewer segments than the ring holds (+short), and
# lines whose segments close out of order, so that limits are raised (+fold)
run_mode() {
  local mode=$1
  local dir=$BUILD/fetch_tb
  if [ ! -x "$dir/fetch_tb" ]; then
    echo "FAIL fetch_tb +$mode (no build)"
    status=1
  elif ! timeout 600 "$dir/fetch_tb" +verilator+seed+1 +$mode > "$dir.$mode.log" 2>&1 || ! grep -q "^PASS fetch_tb" "$dir.$mode.log"; then
    echo "FAIL fetch_tb +$mode"
    tail -5 "$dir.$mode.log"
    status=1
  else
    grep "fetch_tb:" "$dir.$mode.log" || true
    echo "PASS fetch_tb +$mode"
  fi
}

# The fetch bench must also fail on seeded faults of the unit, in either run
mutant() {
  local name=$1
  local from=$2
  local to=$3
  local copy=$BUILD/$name.sv
  local dir=$BUILD/$name
  sed "s/$from/$to/" "$RTL/ldc_fetch.sv" > "$copy"
  if cmp -s "$copy" "$RTL/ldc_fetch.sv"; then
    echo "FAIL $name (fault not seeded)"
    status=1
    return
  fi
  rm -rf "$dir"
  if ! verilator --binary --timing -j ${JOBS:-4} -Wno-fatal -Wno-lint -Wno-style \
       --top-module fetch_tb -Mdir "$dir" -o fetch_tb \
       "$RTL/ldc_pkg.sv" "$copy" "$UNIT/fetch_tb.sv" > "$dir.build.log" 2>&1; then
    echo "FAIL $name (build, see $dir.build.log)"
    status=1
    return
  fi
  for mode in "" +short +fold; do
    if timeout 600 "$dir/fetch_tb" +verilator+seed+1 $mode > "$dir$mode.log" 2>&1 && grep -q "^PASS fetch_tb" "$dir$mode.log"; then
      continue
    fi
    if grep -q "^FAIL fetch_tb" "$dir$mode.log"; then
      echo "PASS $name fault found"
      return
    fi
  done
  echo "FAIL $name (fault not found)"
  status=1
}

run_bench fetch_tb "$RTL/ldc_fetch.sv"
run_mode short
run_mode fold
run_bench axi_master_tb "$RTL/ldc_axi_master.sv"
run_bench broadcaster_tb "$RTL/ldc_sram_256x128.sv" "$UNIT/fetch_fakeram_256x128.sv" "$RTL/ldc_broadcaster.sv"

if [ "${FAULTS:-1}" = 1 ]; then
  mutant fault_release_at_alloc "end else if (slot_busy\[s\]) begin" \
    "end else if (slot_busy[s] \&\& (alloc_slot == SLOT_W'(s)) \&\& (state == S_PREP)) begin"
  mutant fault_frame_wait "!slot_busy\[alloc_slot\] \&\& frame_clear;" "!slot_busy[alloc_slot];"
  mutant fault_limit_lead "limit_settled \&\& limit_clear;" "limit_settled;"
  mutant fault_limit_next_frame "limit_forward <= lim_next_frame || " "limit_forward <= "
  mutant fault_release_frame "(progress\[POS_W-1\] == point\[POS_W-1\]) \&\& " ""
  mutant fault_no_raise "assign raise = stop_seen" "assign raise = 1'b0 \&\& stop_seen"
  mutant fault_no_skip "prep_passed <= passed_by(res_limit, held_pos) \&\& frame_clear;" "prep_passed <= 1'b0;"
  mutant fault_skip_any_frame "prep_passed <= passed_by(res_limit, held_pos) \&\& frame_clear;" "prep_passed <= passed_by(res_limit, held_pos);"
fi

exit $status
