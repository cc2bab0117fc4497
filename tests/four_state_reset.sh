#!/usr/bin/env bash
set -u
name=four_state_reset
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "FAIL $name $1"
  exit 1
}

# tools and folders
[ -f design.json ] || fail "- run from the repository root (no design.json here)"
command -v iverilog >/dev/null && command -v vvp >/dev/null || fail "- iverilog and vvp are needed"
out=${FOUR_STATE_OUT:-build/own/four_state}
mkdir -p "$out" || fail "- cannot create $out"

# rtl file list
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "- cannot read the file list of design.json"
rtl=${FOUR_STATE_RTL:-.}
sources=()
for file in $files; do
  [ -f "$rtl/$file" ] || fail "- $rtl/$file is missing"
  sources+=("$rtl/$file")
done

# compile
if ! iverilog -g2012 -o "$out/sim.vvp" -s four_state_tb \
       "$here/four_state_cells.v" "$here/four_state_fakeram.v" "$here/four_state_tb.sv" \
       "${sources[@]}" >"$out/compile.log" 2>&1; then
  fail "- compile error, see $out/compile.log"
fi

# idle runs, data inputs 0 and X
args=${FOUR_STATE_ARGS:-}
total_samples=0
total_unknown=0
total_hold=0
total_open=0
for run in zero x_data; do
  plus=$args
  [ $run = x_data ] && plus="$plus +x_data"
  # shellcheck disable=SC2086
  vvp -n "$out/sim.vvp" $plus >"$out/$run.log" 2>&1
  result=$(grep '^RESULT ' "$out/$run.log" | tail -1)
  case $result in
    *samples=*) ;;
    *) fail "- run $run did not finish, see $out/$run.log" ;;
  esac

  value() { sed -n "s/.* $1=\([0-9]*\).*/\1/p" <<<"$result"; }
  samples=$(value samples); unknown=$(value unknown); hold=$(value hold_samples); open=$(value hold_open)
  echo "run $run: $unknown unknown of $samples control-output samples, $open of $hold hold samples not 0 ($(value outputs) outputs, $(value cycles) cycles)"
  grep -E '^(OUTPUT|INFO)' "$out/$run.log" | sed "s/^/  /"
  grep -E '^(UNKNOWN|HOLD)' "$out/$run.log" | sed "s/^/  /" | head -6

  total_samples=$((total_samples + samples))
  total_unknown=$((total_unknown + unknown))
  total_hold=$((total_hold + hold))
  total_open=$((total_open + open))
done

# verdict
figure="$total_unknown unknown control-output samples of $total_samples; handshakes not 0 in $total_open of $total_hold hold samples"
if [ "$total_samples" -eq 0 ]; then
  fail "0 - no samples taken"
elif [ "$total_unknown" -ne 0 ]; then
  fail "$figure (bar: 0 unknown; logs in $out)"
elif [ "$total_open" -ne 0 ]; then
  fail "$figure (bar: handshakes 0 through the hold; logs in $out)"
fi
echo "PASS $name $figure"
