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

mkdir -p $out/wrappers $out/staging $out/regs $out/mbist $out/mbist_fault $out/tap
build wrappers wrappers_tb $cells rtl/mrg_clock_gate.sv rtl/mrg_clock_mux.sv rtl/mrg_sync.sv \
  rtl/mrg_reset_sync.sv tb/unit/wrappers_tb.sv && run wrappers wrappers_tb PASS wrappers
build staging staging_tb $cells $macro rtl/mrg_clock_gate.sv rtl/mrg_sram_128x64.sv rtl/mrg_staging.sv \
  tb/unit/staging_tb.sv && run staging staging_tb PASS staging
build regs regs_tb $cells rtl/mrg_clock_gate.sv rtl/mrg_regs.sv tb/unit/regs_tb.sv \
  && run regs regs_tb PASS regs
build tap tap_tb rtl/mrg_sync.sv rtl/mrg_tap.sv tb/unit/tap_tb.sv \
  && run tap tap_tb PASS tap

bist_rtl="rtl/mrg_clock_gate.sv rtl/mrg_sync.sv rtl/mrg_sram_128x64.sv rtl/mrg_staging.sv rtl/mrg_mbist.sv"
if build mbist mbist_tb $cells $macro $bist_rtl tb/unit/mbist_tb.sv; then
  run mbist mbist_tb PASS good
  # Expect a fault that the good model does not have, which the bench must report
  run mbist mbist_tb FAIL good_expecting_fault +expect_fail=3
fi

# Write a macro variant with one stuck bit, placed by plusargs. It stays in
# the build folder so that the committed model carries no fault hooks.
variant=$out/mbist_fault/fakeregfile_128x64_stuck.sv
cat > "$variant" <<'VARIANT'
`timescale 1ns/1ps

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:127];
  int          stuck_macro = -1;
  int          stuck_word = 0;
  int          stuck_bit = 0;
  int          stuck_value = 0;
  bit          faulty = 1'b0;

  initial begin
    string path;
    string tag;
    path = $sformatf("%m");
    if ($value$plusargs("fault_macro=%d", stuck_macro)) begin
      void'($value$plusargs("fault_word=%d", stuck_word));
      void'($value$plusargs("fault_bit=%d", stuck_bit));
      void'($value$plusargs("fault_value=%d", stuck_value));
      tag = $sformatf("[%0d]", stuck_macro);
      for (int index = 0; index + tag.len() <= path.len(); index++) begin
        if (path.substr(index, index + tag.len() - 1) == tag) begin
          faulty = 1'b1;
        end
      end
      if (faulty) begin
        $display("  fault: %s word %0d bit %0d stuck at %0d", path, stuck_word, stuck_bit, stuck_value);
      end
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      if (faulty && raddr_in == 7'(stuck_word)) begin
        rdata_out[stuck_bit] <= 1'(stuck_value);
      end
    end
  end

endmodule
VARIANT

if build mbist_fault mbist_tb $cells $variant $bist_rtl tb/unit/mbist_tb.sv; then
  run mbist_fault mbist_tb PASS no_fault
  run mbist_fault mbist_tb PASS stuck_high +expect_fail=3 +fault_macro=3 +fault_word=77 +fault_bit=41 +fault_value=1
  run mbist_fault mbist_tb PASS stuck_low +expect_fail=6 +fault_macro=6 +fault_word=0 +fault_bit=63 +fault_value=0
  # A fault where the bench expects none must fail the bench
  run mbist_fault mbist_tb FAIL unexpected_fault +fault_macro=0 +fault_word=127 +fault_bit=0 +fault_value=1
fi

if [ "$failures" -eq 0 ]; then
  echo "UNIT BENCHES PASS"
else
  echo "UNIT BENCHES FAIL ($failures)"
  exit 1
fi
