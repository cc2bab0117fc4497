#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL scan_flush $*"
  exit 1
}

step() {
  echo "scan_flush: $1 ($((SECONDS - started)) s)"
}

started=$SECONDS
here=tests/scan_flush

# databases and chain files
[ $# -gt 0 ] || set -- ${SCAN_FLUSH_DB:-}
designs=()
chains=()
while [ $# -gt 0 ]; do
  case $1 in
    -c)
      [ ${#designs[@]} -gt 0 ] && [ $# -ge 2 ] || fail "-c needs a database before it and a file after"
      chains[${#designs[@]} - 1]=$2
      shift 2
      ;;
    *)
      designs+=("$1")
      chains+=("$(dirname "$1")/scan_chains.txt")
      shift
      ;;
  esac
done
[ ${#designs[@]} -gt 0 ] || fail "no database given (argument or SCAN_FLUSH_DB)"
for index in "${!designs[@]}"; do
  [ -s "${designs[$index]}" ] || fail "no database ${designs[$index]}"
  [ -s "${chains[$index]}" ] || fail "no chain file ${chains[$index]}"
done

work=${SCAN_FLUSH_WORK:-build/flush}
mkdir -p "$work" || fail "cannot make $work"
rm -rf "$work/obj" "$work"/netlist_* "$work"/stubs_* "$work"/response.txt "$work"/expected.json

# netlists
netlists=()
prepare=()
for index in "${!designs[@]}"; do
  design=${designs[$index]}
  netlist=$work/netlist_$index.v
  stubs=$work/stubs_$index.txt
  if [[ $design == *.v ]]; then
    cp "$design" "$netlist" || fail "cannot copy $design"
    : > "$stubs"
  else
    FLUSH_DB=$design FLUSH_NETLIST=$netlist FLUSH_STUBS=$stubs \
      openroad -no_init -exit $here/netlist.tcl > "$work/netlist_$index.log" 2>&1 \
      || fail "openroad could not write the netlist of $design (see $work/netlist_$index.log)"
  fi
  [ -s "$netlist" ] || fail "empty netlist from $design"
  netlists+=("$netlist")
  prepare+=(--netlist "$netlist" --chains "${chains[$index]}" --stubs "$stubs")
done
step "netlists written"

# models from the typical Liberty
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
reads=()
for vt in L R SL; do
  for group in AO OA SIMPLE INVBUF SEQ; do
    found=("$libs"/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*)
    [ ${#found[@]} -eq 1 ] && [ -f "${found[0]}" ] \
      || fail "not one typical Liberty for $group ${vt}VT: ${found[*]}"
    reads+=("read_liberty -ignore_miss_func ${found[0]};")
  done
done
yosys -q -l "$work/models.log" -p "${reads[*]} write_verilog -noattr $work/models.v" \
  > /dev/null 2>&1 || fail "yosys could not read the Liberty (see $work/models.log)"

# clock gates
skipped=$(grep -c '^Ignoring cell' "$work/models.log")
others=$(grep '^Ignoring cell' "$work/models.log" \
  | grep -v '^Ignoring cell ICG[^ ]* with missing function on output IQ\.$')
[ -z "$others" ] || fail "no model for: $others"
{
  cat $here/cells.v
  sed -n 's/^Ignoring cell \(ICG[^ ]*\) with .*/`rab_flush_icg(\1)/p' "$work/models.log"
} > "$work/icg.v"
step "models of $(grep -c '^module' "$work/models.v") cells from the Liberty and $skipped clock gates"

# bench and stimulus
python3 $here/flush.py prepare --work "$work" --models "$work/models.v" \
  --seed "${SCAN_FLUSH_SEED:-1}" "${prepare[@]}" || exit 1

# verilate, blocks as hierarchical
hierarchy=()
[ ${#designs[@]} -gt 1 ] && hierarchy=(--hierarchical)
verilator --cc --exe --main --timing "${hierarchy[@]}" -j 4 --timescale 1ps/1ps \
  -Wno-fatal -Wno-lint -Wno-style --top-module scan_flush_bench -Mdir "$work/obj" \
  "$work/flush.vlt" "$work/icg.v" "$work/models.v" "$work/stubs.v" $here/fakeram_256x128.v \
  "${netlists[@]}" "$work/bench.sv" > "$work/verilator.log" 2>&1 \
  || fail "verilator could not read the design (see $work/verilator.log)"
step "bench verilated"

# build with make at -O0. Verilator's own parallel build verilates a hierarchical block
# twice at once, and -O0 builds several times faster for a bench of a few thousand cycles.
make -C "$work/obj" -j 4 -f Vscan_flush_bench.mk OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
  > "$work/build.log" 2>&1 || fail "the bench did not compile (see $work/build.log)"
step "bench built"

# shift and compare
(cd "$work" && timeout 900 obj/Vscan_flush_bench > simulation.log 2>&1) \
  || fail "the simulation failed or timed out (see $work/simulation.log)"
step "shifted"

python3 $here/flush.py check --work "$work"
