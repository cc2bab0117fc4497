#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL idle_power_ratio - $*"
  exit 1
}

step() {
  echo "idle_power: $1 ($((SECONDS - started)) s)"
}

started=$SECONDS
here=tests/idle_power
work=${IDLE_POWER_WORK:-build/power}
limit=${IDLE_POWER_MAX:-15}
full_cycles=${IDLE_POWER_FULL_CYCLES:-4112}
timeout=${IDLE_POWER_TIMEOUT:-7200}
jobs=${IDLE_POWER_JOBS:-4}
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# inputs
top_netlist=${TOP_NETLIST:-}
slice_netlist=${SLICE_NETLIST:-}
[ -s "$top_netlist" ] || fail "no top netlist (TOP_NETLIST=$top_netlist)"
[ -s "$slice_netlist" ] || fail "no slice netlist (SLICE_NETLIST=$slice_netlist)"
for spef in ${TOP_SPEF:-} ${SLICE_SPEF:-}; do
  [ -s "$spef" ] || fail "no parasitics file $spef"
done
if [ -n "${TOP_SPEF:-}" ] && [ -n "${SLICE_SPEF:-}" ]; then
  propagated=${IDLE_POWER_PROPAGATED:-1}
elif [ -z "${TOP_SPEF:-}${SLICE_SPEF:-}" ]; then
  propagated=${IDLE_POWER_PROPAGATED:-0}
else
  fail "TOP_SPEF and SLICE_SPEF go together"
fi
period_ns=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])") \
  || fail "no clock period in design.json"
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") \
  || fail "no bench files in design.json"
echo "idle_power: top $top_netlist, slice $slice_netlist, parasitics ${TOP_SPEF:-none} ${SLICE_SPEF:-}"

mkdir -p "$work" || fail "cannot make $work"
rm -rf "$work/obj" "$work"/*.saif "$work"/*.pins "$work"/*.log "$work"/*.tsv "$work"/models.v \
  "$work"/icg.v "$work"/stubs.v "$work"/nets.sv "$work"/nets.txt

# netlists of databases
for level in top slice; do
  variable=${level}_netlist
  design=${!variable}
  case $design in
    *.v)
      ;;
    *.odb)
      netlist=$work/netlist_$level.v
      rm -f "$netlist"
      POWER_DB=$design POWER_NETLIST=$netlist openroad -no_init -exit $here/netlist.tcl \
        > "$work/netlist_$level.log" 2>&1 \
        || fail "openroad could not write the netlist of $design (see $work/netlist_$level.log)"
      [ -s "$netlist" ] || fail "empty netlist from $design"
      printf -v "$variable" %s "$netlist"
      ;;
    *)
      fail "$design is neither a netlist (.v) nor a database (.odb)"
      ;;
  esac
done

# cell models from the typical Liberty of each threshold voltage
reads=()
power_libs=()
for vt in L R SL; do
  for group in AO OA SIMPLE INVBUF SEQ; do
    found=("$libs"/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*)
    [ ${#found[@]} -eq 1 ] && [ -f "${found[0]}" ] || fail "not one typical Liberty for $group ${vt}VT: ${found[*]}"
    reads+=("read_liberty -ignore_miss_func ${found[0]};")
    power_libs+=("${found[0]}")
  done
done
[ -f "$libs/fakeram_256x128.lib" ] || fail "no Liberty for fakeram_256x128"
power_libs+=("$libs/fakeram_256x128.lib")
yosys -q -l "$work/models.log" -p "${reads[*]} write_verilog -noattr $work/models.v" > /dev/null 2>&1 \
  || fail "yosys could not read the Liberty (see $work/models.log)"
others=$(grep '^Ignoring cell' "$work/models.log" | grep -v '^Ignoring cell ICG[^ ]* with missing function on output IQ\.$')
[ -z "$others" ] || fail "no model for: $others"
{
  cat $here/cells.v
  sed -n 's/^Ignoring cell \(ICG[^ ]*\) with .*/`idle_power_icg(\1)/p' "$work/models.log"
} > "$work/icg.v"
python3 $here/power.py stubs --netlist "$top_netlist" --netlist "$slice_netlist" --models "$work/models.v" \
  --models "$work/icg.v" --known fakeram_256x128 --out "$work/stubs.v" || exit 1
step "models of $(grep -c '^module' "$work/models.v") cells and $(grep -c '^`idle_power_icg' "$work/icg.v") clock gates"

# bench on the netlists
# Every net that reaches a cell gets a counter in the probe. Verilator's own dump and toggle
# coverage are not used. Version 5.046 stops on the bench's processes when it dumps the top's nets,
# and its toggle coverage shares counters between nets that differ.
python3 $here/power.py counters --netlist "$top_netlist" --netlist "$slice_netlist" --top rab_top \
  --scope rab_tb.dut --sv "$work/nets.sv" --list "$work/nets.txt" || exit 1
verilator --cc --exe --main --timing -j $jobs -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  --timescale 1ns/1ps --prefix Vpower -Mdir "$work/obj" \
  "$work/icg.v" "$work/models.v" "$work/stubs.v" $here/fakeram_256x128.v "$top_netlist" "$slice_netlist" \
  $bench $here/probe.sv "$work/nets.sv" > "$work/verilator.log" 2>&1 \
  || fail "verilator could not read the bench (see $work/verilator.log)"
step "bench verilated"

# Build with make after Verilator has ended, which frees its 8 GB before the compilers start.
# The runs are short, so the C++ is built without optimization, which cuts its compile time.
make -C "$work/obj" -j $jobs -f Vpower.mk OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
  > "$work/build.log" 2>&1 || fail "the bench did not compile (see $work/build.log)"
step "bench built"

# runs, both at once
pids=()
for window in idle workload; do
  timeout "$timeout" "$work/obj/Vpower" +test=$window +period_ns=$period_ns +power_window=$window \
    +power_cycles=$full_cycles > "$work/$window.log" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
for window in idle workload; do
  log=$work/$window.log
  grep -q "BENCH FAIL\|POWER ERROR" "$log" && fail "the $window run failed (see $log)"
  grep -q "^POWER end_ns" "$log" || fail "the $window run never closed its window (see $log)"
done
[ $status -eq 0 ] || fail "a run failed or timed out (see $work/idle.log and workload.log)"
step "simulated"

# windows
for window in idle workload; do
  log=$work/$window.log
  start_ns=$(sed -n 's/^POWER start_ns //p' "$log")
  end_ns=$(sed -n 's/^POWER end_ns //p' "$log")
  errors=$(sed -n 's/^POWER errors //p' "$log")
  [ "$errors" = 0 ] || fail "the $window run had $errors bench errors by the window's end"
  # whole periods of the divided clocks
  cycles=$(sed -n 's/^POWER cycles //p' "$log")
  [ -n "$cycles" ] && [ $((cycles % 4)) -eq 0 ] \
    || fail "the $window window holds ${cycles:-no} core cycles, not a multiple of 4"
  if [ $window = workload ]; then
    # at full rate a beat crosses each stream every four core cycles
    for stream in rx tx; do
      beats=$(sed -n "s/^POWER ${stream}_beats //p" "$log")
      [ "$beats" = $((full_cycles / 4)) ] \
        || fail "the workload window is not at full rate: $beats $stream beats in $full_cycles core cycles"
    done
  fi
  python3 $here/power.py window --name $window --counts "$log" --list "$work/nets.txt" \
    --start-ns "$start_ns" --end-ns "$end_ns" --period-ps "$(python3 -c "print($period_ns * 1000)")" \
    --netlist "$top_netlist" --netlist "$slice_netlist" --top rab_top \
    --registers '^(DFF|SDF|DHL|DLL|ASYNC)' --root-gates 'u_(core|fab)_gate' --out "$work/$window.saif" || exit 1
done
step "activity of both windows"

# power, both windows at once
pids=()
for window in idle workload; do
  POWER_LIBS="${power_libs[*]}" POWER_NETLISTS="$top_netlist $slice_netlist $work/stubs.v" \
    POWER_SAIF=$work/$window.saif POWER_TABLE=$work/$window.tsv POWER_PROPAGATED=$propagated \
    sta -no_init -no_splash -exit $here/power.tcl > "$work/power_$window.log" 2>&1 &
  pids+=($!)
done
for index in 0 1; do
  window=$([ $index = 0 ] && echo idle || echo workload)
  wait "${pids[$index]}" || fail "OpenSTA failed on the $window window (see $work/power_$window.log)"
  grep -q "^Error" "$work/power_$window.log" && fail "OpenSTA reported an error (see $work/power_$window.log)"
  [ -s "$work/$window.tsv" ] || fail "OpenSTA wrote no power table for the $window window"
  annotated=$(sed -n 's/^Annotated \([0-9]*\) pin activities\./\1/p' "$work/power_$window.log")
  [ "$annotated" = "$(cat "$work/$window.pins")" ] \
    || fail "OpenSTA took ${annotated:-no} pin activities of the $(cat "$work/$window.pins") in $work/$window.saif"
  # pins without a net take the activity that OpenSTA propagates through the cell
  others=$(sed -n 's/^unannotated *\([0-9]*\)$/\1/p' "$work/power_$window.log")
  echo "idle_power: $window annotated $annotated pins, ${others:-unknown} others propagated"
done
step "power of both windows"

python3 $here/power.py ratio --idle "$work/idle.tsv" --full "$work/workload.tsv" --limit "$limit"
