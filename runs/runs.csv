run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth-d1,2026-12-23,03c76fb,synthesis,,,,,,,52489 cells at NODE_FIFO_DEPTH 1
synth-d2,2026-12-23,03c76fb,synthesis,,,,,,,61884 cells at NODE_FIFO_DEPTH 2
synth-d3,2026-12-23,03c76fb,synthesis,,,,,,,69262 cells at NODE_FIFO_DEPTH 3
synth-d4,2026-12-23,03c76fb,synthesis,,,,,,,77911 cells at NODE_FIFO_DEPTH 4
place-d2-first,2026-12-23,94da590,placement,-99.3,,,,,,merge loop of u_middle[1] and the events_out counter
place-d2,2026-12-23,03c76fb,placement,41.7,0,,,,,ideal clocks; die 139.86 x 181.98 um
place-d1,2026-12-23,03c76fb,placement,8.7,0,,,,,ideal clocks; die 131.60 x 171.18 um
node-alone,2026-12-23,03c76fb,placement,60.1,0,,,,,mrg_merge_node alone at NODE_FIFO_DEPTH 2
