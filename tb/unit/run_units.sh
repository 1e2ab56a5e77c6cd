#!/usr/bin/env bash
# Unit benches of the infrastructure units, built and run in Verilator

set -u
cd "$(dirname "$0")/../.."
out=build/infra
mkdir -p "$out"
failures=0

# Build one bench: name, top, files
build() {
  local name=$1 top=$2
  shift 2
  echo "build $name"
  if ! verilator --binary --timing -Wno-fatal -Wno-DECLFILENAME -j 4 \
      --top-module "$top" -Mdir "$out/$name/obj" "$@" > "$out/$name/build.log" 2>&1; then
    echo "  build failed, see $out/$name/build.log"
    failures=$((failures + 1))
    return 1
  fi
}

# Run one bench and compare its last line with the expected verdict
run() {
  local name=$1 top=$2 expected=$3 log=$4
  shift 4
  echo "run $log $*"
  "$out/$name/obj/V$top" "$@" > "$out/$name/$log.log" 2>&1
  local verdict
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/$name/$log.log" | tail -1)
  echo "  $verdict (expected BENCH $expected)"
  if [ "$verdict" != "BENCH $expected" ] && ! [[ "$verdict" == "BENCH $expected"* ]]; then
    failures=$((failures + 1))
  fi
}

cells=tb/models/asap7_cells.sv
macro=tb/models/fakeregfile_128x64.sv

mkdir -p $out/wrappers $out/staging $out/regs $out/mbist $out/tap
build wrappers wrappers_tb $cells rtl/mrg_clock_gate.sv rtl/mrg_clock_mux.sv rtl/mrg_sync.sv \
  rtl/mrg_reset_sync.sv tb/unit/wrappers_tb.sv && run wrappers wrappers_tb PASS wrappers
if build staging staging_tb $cells $macro rtl/mrg_clock_gate.sv rtl/mrg_sram_128x64.sv rtl/mrg_staging.sv \
    tb/unit/staging_tb.sv; then
  run staging staging_tb PASS staging

  # A wrong bit in the expected bypass word, a control bit and a data bit
  run staging staging_tb FAIL staging_flip_15 +bypass_flip=15
  run staging staging_tb FAIL staging_flip_40 +bypass_flip=40
fi
build regs regs_tb $cells rtl/mrg_clock_gate.sv rtl/mrg_regs.sv tb/unit/regs_tb.sv \
  && run regs regs_tb PASS regs
build tap tap_tb rtl/mrg_sync.sv rtl/mrg_tap.sv tb/unit/tap_tb.sv \
  && run tap tap_tb PASS tap

# Front end, then copies with one condition changed, which the bench must catch
mkdir -p $out/region_in $out/region_phi $out/region_cancel
build region_in region_in_tb $cells rtl/mrg_clock_gate.sv rtl/mrg_region_in.sv tb/unit/region_in_tb.sv \
  && run region_in region_in_tb PASS region_in
sed 's/phi_inside = (phi >= phi_lo) | (phi <= phi_hi);/phi_inside = (phi < phi_lo) | (phi <= phi_hi);/' \
  rtl/mrg_region_in.sv > $out/region_phi/mrg_region_in.sv
sed 's/assign empty_commit = close_empty \& ~cancelled;/assign empty_commit = close_empty \& cancelled;/' \
  rtl/mrg_region_in.sv > $out/region_cancel/mrg_region_in.sv
for name in region_phi region_cancel; do
  if cmp -s rtl/mrg_region_in.sv $out/$name/mrg_region_in.sv; then
    echo "  rtl/mrg_region_in.sv no longer holds the line that $name changes"
    failures=$((failures + 1))
  elif build $name region_in_tb $cells rtl/mrg_clock_gate.sv $out/$name/mrg_region_in.sv tb/unit/region_in_tb.sv; then
    run $name region_in_tb FAIL $name
  fi
done

bist_rtl="rtl/mrg_clock_gate.sv rtl/mrg_sync.sv rtl/mrg_sram_128x64.sv rtl/mrg_staging.sv rtl/mrg_mbist.sv"
if build mbist mbist_tb $cells $macro $bist_rtl tb/unit/mbist_tb.sv; then
  run mbist mbist_tb PASS good
  # Expect a fault that the good model does not have, which the bench must report
  run mbist mbist_tb FAIL good_expecting_fault +expect_fail=3

  # Faults of the macro model, placed in one macro by plusargs
  run mbist mbist_tb PASS stuck_high +expect_fail=3 +fault_macro=3 +fault_stuck=77:41:1
  run mbist mbist_tb PASS stuck_low +expect_fail=6 +fault_macro=6 +fault_stuck=0:63:0
  run mbist mbist_tb PASS coupling +expect_fail=5 +fault_macro=5 +fault_coupling=20:100:41:fall:1

  # A fault where the bench expects none must fail the bench
  run mbist mbist_tb FAIL unexpected_fault +fault_macro=0 +fault_stuck=127:0:1

  # With test_mode high the collars see the bypass word and fail every macro
  run mbist mbist_tb PASS test_mode +test_mode=1
fi

# Copies of the wrapper and the staging buffer with the bypass broken: the
# write enable's fold taken from the read enable, and test_mode tied low
mkdir -p $out/bypass_enable $out/bypass_unused $out/mbist_unused
sed 's/assign bypass_data\[7\]     = wr_data\[7\] ^ wr_en;/assign bypass_data[7]     = wr_data[7] ^ rd_en;/' \
  rtl/mrg_sram_128x64.sv > $out/bypass_enable/mrg_sram_128x64.sv
sed "s/\.test_mode (test_mode),/.test_mode (1'b0),/" rtl/mrg_staging.sv > $out/bypass_unused/mrg_staging.sv
if cmp -s rtl/mrg_sram_128x64.sv $out/bypass_enable/mrg_sram_128x64.sv; then
  echo "  rtl/mrg_sram_128x64.sv no longer holds the line that bypass_enable changes"
  failures=$((failures + 1))
elif build bypass_enable staging_tb $cells $macro rtl/mrg_clock_gate.sv $out/bypass_enable/mrg_sram_128x64.sv \
    rtl/mrg_staging.sv tb/unit/staging_tb.sv; then
  run bypass_enable staging_tb FAIL bypass_enable
fi
if cmp -s rtl/mrg_staging.sv $out/bypass_unused/mrg_staging.sv; then
  echo "  rtl/mrg_staging.sv no longer holds the line that bypass_unused changes"
  failures=$((failures + 1))
else
  if build bypass_unused staging_tb $cells $macro rtl/mrg_clock_gate.sv rtl/mrg_sram_128x64.sv \
      $out/bypass_unused/mrg_staging.sv tb/unit/staging_tb.sv; then
    run bypass_unused staging_tb FAIL bypass_unused
  fi
  if build mbist_unused mbist_tb $cells $macro rtl/mrg_clock_gate.sv rtl/mrg_sync.sv rtl/mrg_sram_128x64.sv \
      $out/bypass_unused/mrg_staging.sv rtl/mrg_mbist.sv tb/unit/mbist_tb.sv; then
    run mbist_unused mbist_tb FAIL test_mode +test_mode=1
  fi
fi

if [ "$failures" -eq 0 ]; then
  echo "UNIT BENCHES PASS"
else
  echo "UNIT BENCHES FAIL ($failures)"
  exit 1
fi
