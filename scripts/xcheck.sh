#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${XCHECK_OUT:-$root/build/io/xcheck}        # a folder of its own for each RTL
rtl_dir=${XCHECK_RTL:-$root/rtl}                 # other folders may be checked
models_dir=${XCHECK_MODELS:-$root/tb/models}
bench=$root/tb/srif_xcheck_tb.sv

fail() {
  echo "XCHECK FAIL: $1"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -f "$rtl_dir/srif.sv" ] || fail "no top $rtl_dir/srif.sv"
[ -f "$bench" ] || fail "no testbench $bench"
shopt -s nullglob
models=("$models_dir"/*.sv)
[ ${#models[@]} -gt 0 ] || fail "no models in $models_dir"
mkdir -p "$out"

iverilog -g2012 -Wall -Wno-timescale -s srif_xcheck_tb -o "$out/xcheck.vvp" \
  "$rtl_dir"/*.sv "${models[@]}" "$bench" > "$out/iverilog.log" 2>&1
status=$?

# Icarus says "sorry" where it does not implement a construct. Two notes are
# harmless: the sensitivity note for constant selects in always_comb, since
# taking every bit only wakes the block more often, and the unique case note,
# since unique only adds a violation report and never changes the values.
# Any other is a failure.
unsupported=$(grep -i 'sorry' "$out/iverilog.log" | grep -v 'will be sensitive to all bits' | grep -v 'Case unique/unique0 qualities are ignored')
if [ $status -ne 0 ] || [ -n "$unsupported" ]; then
  grep -iE 'error|sorry|syntax' "$out/iverilog.log" | head -40
  fail "iverilog did not compile the design (exit $status), see $out/iverilog.log"
fi

timeout 600 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1
status=$?
grep -E '^(ERROR|read of|checked)' "$out/xcheck.log" | head -40
[ $status -eq 0 ] || fail "vvp exit $status, see $out/xcheck.log"
grep -q '^XCHECK FAIL' "$out/xcheck.log" && fail "$(grep -m1 '^XCHECK FAIL' "$out/xcheck.log" | sed 's/^XCHECK FAIL: //')"
grep -q '^XCHECK PASS$' "$out/xcheck.log" || fail "no verdict from the simulation, see $out/xcheck.log"
echo "XCHECK PASS"
