#!/usr/bin/env bash
# Top smoke test, built and run in Verilator

set -u
cd "$(dirname "$0")/../.."
out=build/ctrl/top_smoke
mkdir -p "$out"
failures=0

# Build the whole top from the RTL file list
echo "build top_smoke_tb"
if ! verilator --binary --timing -Wno-fatal -Wno-DECLFILENAME -j 4 --top-module top_smoke_tb \
    -Mdir "$out/obj" tb/models/asap7_cells.sv tb/models/fakeregfile_128x64.sv -f rtl/files.f \
    tb/unit/top_smoke_tb.sv > "$out/build.log" 2>&1; then
  echo "  build failed, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run the event test on several seeds, then the error cases
passed=0
for args in "+verilator+seed+1" "+verilator+seed+2" "+verilator+seed+3" "+verilator+seed+4" "+workload" "+errors"; do
  log="$out/run_${args//+/}.log"
  echo "run $args"
  "$out/obj/Vtop_smoke_tb" "$args" > "$log" 2>&1
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  echo "  ${verdict:-no verdict} $(grep -E "^(mean period|worst latency)" "$log" | tr "\n" " ")"
  if [ "$verdict" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  else
    failures=$((failures + 1))
  fi
done

echo "$passed passed, $failures failed"
[ "$failures" -eq 0 ]
