#!/usr/bin/env bash
set -u
name=clock_gen_sample
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "FAIL $name $1"
  exit 1
}

[ -f design.json ] || fail "- run from the repository root (no design.json here)"
command -v iverilog >/dev/null && command -v vvp >/dev/null || fail "- iverilog and vvp are needed"
out=${CLOCK_GEN_SAMPLE_OUT:-build/own/clock_gen_sample}
mkdir -p "$out" || fail "- cannot create $out"
source_file=${CLOCK_GEN_SAMPLE_RTL:-rtl/top/rab_clock_gen.v}
[ -f "$source_file" ] || fail "- $source_file is missing"

if ! iverilog -g2012 -o "$out/sim.vvp" -s clock_gen_sample_tb "$here/four_state_cells.v" \
       "$here/clock_gen_sample_tb.sv" rtl/common/rab_clock_mux.v "$source_file" >"$out/compile.log" 2>&1; then
  fail "- compile error, see $out/compile.log"
fi
timeout 60 vvp -n "$out/sim.vvp" >"$out/run.log" 2>&1 || fail "- simulation failed, see $out/run.log"
verdict=$(grep -E '^CLOCK GEN SAMPLE (PASS|FAIL)$' "$out/run.log" | tail -1)
summary=$(grep -E 'states reached' "$out/run.log" | tail -1)
[ "$verdict" = "CLOCK GEN SAMPLE PASS" ] || fail "- $summary (see $out/run.log)"
echo "PASS $name - $summary"
