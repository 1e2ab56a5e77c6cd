tb/komatiite_mrg_tb.sv
