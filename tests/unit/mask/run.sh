#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl_dir=${MASK_RTL:-$root/build/srif_eco/src/rtl}    # the patched copy, or another
out=${MASK_OUT:-$root/build/io/unit_mask}
models_dir=$root/tb/models
bench=$root/tests/unit/mask/srif_mask_tb.sv

fail() {
  echo "MASK FAIL: $1"
  exit 1
}

# TOOLS AND SOURCES
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -f "$rtl_dir/srif.sv" ] || fail "no top $rtl_dir/srif.sv (make eco-src writes the patched copy)"
[ -f "$bench" ] || fail "no testbench $bench"
shopt -s nullglob
models=("$models_dir"/*.sv)
[ ${#models[@]} -gt 0 ] || fail "no models in $models_dir"
mkdir -p "$out" || fail "cannot create $out"

# BUILD
iverilog -g2012 -Wall -Wno-timescale -s srif_mask_tb -o "$out/mask.vvp" \
  "$rtl_dir"/*.sv "${models[@]}" "$bench" > "$out/iverilog.log" 2>&1
status=$?

# Icarus says "sorry" where it does not implement a construct. The two notes
# that the four-state run accepts are accepted here for the same reasons: the
# constant select only wakes an always_comb more often, and unique only adds a
# report. Any other is a failure.
unsupported=$(grep -i 'sorry' "$out/iverilog.log" | grep -v 'will be sensitive to all bits' | grep -v 'Case unique/unique0 qualities are ignored')
if [ $status -ne 0 ] || [ -n "$unsupported" ]; then
  echo "$unsupported" | head -20
  grep -i 'error' "$out/iverilog.log" | head -20
  fail "iverilog did not compile the design (exit $status), see $out/iverilog.log"
fi

# RUN
timeout 300 vvp -n "$out/mask.vvp" > "$out/mask.log" 2>&1
status=$?
grep -E '^(ERROR|cycles|MASK writes|clears|completions|core resets|configuration resets|irq_done|sweep|case)' "$out/mask.log" | head -40
[ $status -eq 0 ] || fail "vvp exit $status, see $out/mask.log"
verdict=$(grep -m1 '^MASK FAIL' "$out/mask.log")
[ -z "$verdict" ] || fail "${verdict#MASK FAIL: }"
grep -q '^MASK PASS$' "$out/mask.log" || fail "no verdict from the simulation, see $out/mask.log"
echo "MASK PASS"
