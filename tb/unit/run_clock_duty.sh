#!/usr/bin/env bash
# Clock duty of the register groups at the workload, built and run in Verilator

set -u
cd "$(dirname "$0")/../.."
out=build/clock_duty
mkdir -p "$out"

# Build the bench with the duty counters bound in
echo "build clock duty bench"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module komatiite_mrg_tb \
    -Mdir "$out/obj" -o bench tb/models/*.sv -f rtl/files.f tb/komatiite_mrg_tb.sv tb/unit/clock_duty.sv \
    > "$out/build.log" 2>&1; then
  echo "build failed, see $out/build.log"
  exit 1
fi

# Run the workload
echo "run workload"
"$out/obj/bench" +test=workload +period_ns=0.83333 > "$out/workload.log" 2>&1
if ! grep -q '^BENCH PASS$' "$out/workload.log"; then
  echo "workload did not pass, see $out/workload.log"
  exit 1
fi
grep '^FIGURE' "$out/workload.log"

# Print the duty of each group
awk '$1 == "DUTY" {
  path = $2
  sub(/^komatiite_mrg_tb\.dut\./, "", path)
  sub(/\.u_duty_[a-z0-9_]*$/, "", path)
  printf "%-18s %-12s %-7s %8d %8d %7.4f\n", path, $3, $4, $5, $6, $7
}' "$out/workload.log" | tee "$out/duty.txt"
if [ ! -s "$out/duty.txt" ]; then
  echo "no duty lines in $out/workload.log"
  exit 1
fi
echo "CLOCK DUTY DONE"
