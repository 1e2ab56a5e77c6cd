rtl/mrg_clock_gate.sv
rtl/mrg_clock_mux.sv
rtl/mrg_sync.sv
rtl/mrg_reset_sync.sv
rtl/mrg_sram_128x64.sv
rtl/mrg_staging.sv
rtl/mrg_region_in.sv
rtl/mrg_reader.sv
rtl/mrg_merge_node.sv
rtl/mrg_list_out.sv
rtl/mrg_sequencer.sv
rtl/mrg_regs.sv
rtl/mrg_mbist.sv
rtl/mrg_tap.sv
rtl/komatiite_mrg.sv
