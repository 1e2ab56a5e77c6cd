#!/usr/bin/env bash
# Load-enabled clock gates under reset and scan, built and run in Verilator

set -u
cd "$(dirname "$0")/../.."
out=${OUT:-build/gate_review}
mkdir -p "$out"
failures=0
cells=tb/models/asap7_cells.sv

# Build and run the bench on one set of sources, and compare its verdict
check() {
  local name=$1 expected=$2 node=$3
  mkdir -p "$out/$name"
  echo "build $name"
  if ! verilator --binary --timing -Wno-fatal -Wno-DECLFILENAME -j 4 --top-module gate_review_tb \
      -Mdir "$out/$name/obj" $cells rtl/mrg_clock_gate.sv "$node" rtl/mrg_list_out.sv \
      rtl/mrg_region_in.sv tb/unit/gate_review_tb.sv > "$out/$name/build.log" 2>&1; then
    echo "  build failed, see $out/$name/build.log"
    failures=$((failures + 1))
    return
  fi
  "$out/$name/obj/Vgate_review_tb" > "$out/$name/run.log" 2>&1
  local verdict
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/$name/run.log" | tail -1)
  echo "  $verdict (expected BENCH $expected)"
  if [[ "$verdict" != "BENCH $expected"* ]]; then
    failures=$((failures + 1))
  fi
}

check rtl PASS rtl/mrg_merge_node.sv

# Copies of the node with the reset left out of the merge enable, and with the skid gate's
# test enable tied low, which the bench must catch
mkdir -p "$out/no_reset" "$out/no_test_en"
sed 's/assign merge_enable = ~rst_n | start_fire | step_fire;/assign merge_enable = start_fire | step_fire;/' \
  rtl/mrg_merge_node.sv > "$out/no_reset/mrg_merge_node.sv"
awk '/u_skid_gate \(/ { skid = 1 } skid && /\.test_en/ { sub(/\(test_en\)/, "(1'"'"'b0)"); skid = 0 } { print }' \
  rtl/mrg_merge_node.sv > "$out/no_test_en/mrg_merge_node.sv"
for name in no_reset no_test_en; do
  if cmp -s rtl/mrg_merge_node.sv "$out/$name/mrg_merge_node.sv"; then
    echo "  rtl/mrg_merge_node.sv no longer holds the line that $name changes"
    failures=$((failures + 1))
  else
    check $name FAIL "$out/$name/mrg_merge_node.sv"
  fi
done

if [ "$failures" -eq 0 ]; then
  echo "GATE REVIEW PASS"
else
  echo "GATE REVIEW FAIL ($failures)"
  exit 1
fi
