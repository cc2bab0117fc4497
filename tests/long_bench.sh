#!/bin/bash
# testbench cases too long for the bench's runs under signoff: the walk through 16,384 PRDT
# entries of 256 KB to offset 2^32 - 1 (prdt_top) takes about 510 us of simulated time
set -u
name=long_bench
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "FAIL $name $1"
  exit 1
}

[ -f design.json ] || fail "- run from the repository root (no design.json here)"
command -v verilator >/dev/null || fail "- verilator is needed"
out=${LONG_BENCH_OUT:-build/own/long_bench}
mkdir -p "$out" || fail "- cannot create $out"

sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
  || fail "- cannot read the file lists of design.json"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# shellcheck disable=SC2086
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
       -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module rab_tb -Itb -j 4 \
       --Mdir "$out/obj" -o bench "$here/four_state_cells.v" "$here/four_state_fakeram.v" $sources >"$out/build.log" 2>&1; then
  fail "- build error, see $out/build.log"
fi

for test in ${LONG_BENCH_TESTS:-prdt_top}; do
  # the bench ends its own output with BENCH PASS or BENCH FAIL; Verilator's closing report
  # lines follow it and start with '- '
  "$out/obj/bench" +test=$test +period_ns=$period >"$out/$test.log" 2>&1
  status=$?
  verdict=$(grep -v '^- ' "$out/$test.log" | tail -1)
  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$out/$test.log"; then
    echo "PASS $name $test"
  else
    fail "$test, see $out/$test.log"
  fi
done
