run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth-d1,2026-12-23,03c76fb,synthesis,,,,,,,52489 cells at NODE_FIFO_DEPTH 1
synth-d2,2026-12-23,03c76fb,synthesis,,,,,,,61884 cells at NODE_FIFO_DEPTH 2
synth-d3,2026-12-23,03c76fb,synthesis,,,,,,,69262 cells at NODE_FIFO_DEPTH 3
synth-d4,2026-12-23,03c76fb,synthesis,,,,,,,77911 cells at NODE_FIFO_DEPTH 4
place-d2-first,2026-12-23,94da590,placement,-99.3,,,,,,merge loop of u_middle[1] and the events_out counter
place-d2,2026-12-23,03c76fb,placement,41.7,0,,,,,ideal clocks; die 139.86 x 181.98 um
place-d1,2026-12-23,03c76fb,placement,8.7,0,,,,,ideal clocks; die 131.60 x 171.18 um
node-alone,2026-12-23,03c76fb,placement,60.1,0,,,,,mrg_merge_node alone at NODE_FIFO_DEPTH 2
cts-leaf,2026-12-23,bae9950,clock tree,25.2,0,15.0,,,9736,macros on tree leaves: 29 to 76 ps late at SS; 5815 hold buffers
cts-own-x4,2026-12-23,bae9950,clock tree,29.1,0,14.9,,,9672,own BUFx4 per macro: 47 to 57 ps late; 5191 hold buffers
cts-own-x12,2026-12-23,bae9950,clock tree,31.8,0,15.0,,,9609,own BUFx12 per macro: 3 to 13 ps late; 4282 hold buffers
grt-pins,2026-12-23,bae9950,global route,,,,,,,DRT-0073: 1260 macro pins off the M4 tracks
route-first,2026-12-23,41bdb29,GDS,33.8,0,6.1,0,0,9697,flow extraction; first routed GDS
so-route-first,2026-12-23,41bdb29,sign-off slack,51.0,0,-4.4,,,,7 scan hold endpoints; scan_out without port buffers
route-eco,2026-12-23,4faf9fd,GDS,30.7,0,19.4,0,0,9889,ECO inserted 854 hold buffers on extracted wires
so-full-1,2026-12-23,b4b5fc6,sign-off,45.3,0,1.4,,464,9833,21 checks pass; parasitics names; M6.W.2; stale netlist against the node fix
aim-eco15,2026-12-23,4faf9fd,sign-off slack,38.2,0,-2.0,0,0,,trial: macro clocks two levels up; 2 scan hold endpoints
aim-eco25,2026-12-23,4faf9fd,sign-off slack,38.2,0,-0.1,0,0,,trial: ECO margin 25 ps added 7183 hold buffers; nets at $ names unannotated
so-full-2,2026-12-24,3f3cc75,sign-off,38.7,0,-38.3,,21,9698,gatesim and rtl pass; parasitics names; V7.M7.EN.1; hold on chain 15 and one macro
so-full-3,2026-12-24,04d239a,sign-off,36.0,0,16.2,,21,9733,25 checks pass; ir 8.36/8.60% with 7.4 mW a macro; V7.M7.EN.1
route-shift-eco,2026-12-24,04d239a,GDS,25.8,0,16.2,0,0,,shift-mode ECO: 409 hold buffers on scan_in into the register domain
route-via-pads,2026-12-24,bd4a871,GDS,40.8,0,18.7,0,0,9889,M7 pads under the vias to M8; ECO 563 and 124 hold buffers
so-via-pads,2026-12-24,bd4a871,sign-off slack,48.9,0,18.0,,0,,slack and electrical pass; DRC clean on 51 of 252 windows
so-full-4,2026-12-24,0b48981,sign-off,46.5,0,18.0,,47,9767,M5 pitch 2.688; 25 checks pass; ir open; V7.M7.EN.1 47
so-full-5,2026-12-24,e885869,sign-off,48.9,0,18.0,,0,9819,26 checks pass; open ir and goals; estimate VDD 2.25% VSS 2.71% routed
route-gate-1,2026-12-24,669c962,GDS,34.9,0,15.0,,0,,gated macro clocks; macros 18 to 38 ps after the mean flop; 148 ps edge at the macro pins
route-gate-2,2026-12-24,669c962,GDS,23.4,0,11.5,,0,,gates hung on the feed net itself (not committed); flop skew 64 ps
so-h-ir,2026-12-24,669c962,sign-off power and drop,,,,,,,33.2 mW; macros 1.78 to 1.82 mW; drop VDD 2.61% VSS 2.88% on the old grid
route-gate-3,2026-12-24,e06c670,GDS,28.5,0,18.9,,0,,3 um M9 straps; ICGx5 gates two levels up (not committed); 16 gate outputs at 70 ps at SS
so-i-ir,2026-12-24,e06c670,sign-off power and drop,,,,,,,drop VDD 1.76% VSS 2.33% fed once a strap
route-gate-4,2026-12-24,e06c670,GDS,25.7,0,17.9,,0,,ICGx8DC gates three levels up; clock slew check passes at 54.3 ps
route-pads,2026-12-24,55943e9,GDS,25.7,0,17.9,,0,,solid M9 pads fed on a 2 um grid; estimate VDD 1.44% VSS 1.78%
so-k-ir,2026-12-24,55943e9,sign-off power and drop,,,,,,,drop VDD 1.49% VSS 2.04%; DRC seeds 1 and 2 fail M9.W.5 at the pads
route-grid,2026-12-24,52948f2,GDS,25.7,0,17.9,,0,,2 um M9 straps VSS VDD VSS VSS; die not on the frozen outline
route-outline,2026-12-24,c46d9e2,GDS,28.7,0,14.2,,0,,frozen outline; one macro 58 ps early; 97 ps edge at two macro gates
route-final,2026-12-24,0b89e73,GDS,29.3,0,10.7,,0,,macro feed by arrival; macros -14 to +8 ps; clock slew 51.7 ps at SS
so-full-7,2026-12-24,0b89e73,sign-off,39.8,0,17.8,,0,9825,28 checks pass; rebuilt (old LEF) and record (power moved) fail; drop VDD 1.78% VSS 1.85%; 33.8 mW
so-full-8,2026-12-24,b9fa41e,sign-off,39.8,0,17.8,,0,9825,clean checkout by make signoff --record; SIGNOFF PASS 29 checks; own checks pass; drop VDD 1.78% VSS 1.85%; 33.8 mW
drc-seeds,2026-12-24,0b89e73,sign-off DRC,,,,,0,,seeds 1 to 29 and 31 to 42 and two whole runs; 233 of 252 windows (92.5%); all pass
so-release-1,2026-12-24,d3db0e2,sign-off release,39.8,0,17.8,,0,9825,clean checkout make signoff --release; SIGNOFF PASS 30 checks; own checks pass
power-breakdown,2026-12-24,d3db0e2,sign-off power,,,,,,9825,so-full-8 by unit and class: macros 14.40 mW; flops 9.67 mW (0.98 to 1.12 uW a clocked flop); clock tree 4.49 mW; hold buffers 4713 SI 2175 D 1400 gate 144 other
so-release-2,2026-12-24,8e074aa,sign-off release,39.8,0,17.8,,0,9825,release 1.0.1; clean checkout make signoff THREADS=8 --release; SIGNOFF PASS 30 checks; record 17 of 17 figures unmoved; rebuilt 7 of 7 views (LEF and six Liberty models)
so-int-1,2026-12-24,a8b5646,sign-off slack electrical clocks power ir,41.1,0,17.2,,,9347,integration layout of the gated RTL and the chains stitched along the tree; 27.71 mW; drop VDD 1.70% VSS 1.68%; 4003 hold buffers by scripts/power_breakdown; SLVT 2.25%
drc-seeds-2,2026-12-24,8e074aa,sign-off DRC,,,,,0,,release 1.0 and 1.0.1 layout; 215 seeds screened by their windows (44-105 144-191 244-303 344-354 444-477); 15 run to the end; all pass; 249 of 252 windows (98.8%)
so-full-9,2026-12-24,3d64715,sign-off,41.1,0,17.2,,0,9347,release 1.1 layout from a clean checkout by make signoff (stopped: --release and --record refused together) then signoff run --record; SIGNOFF PASS 29 checks; 27.71 mW; drop VDD 1.70% VSS 1.68%; 4003 hold buffers
so-release-3,2026-12-24,62dc5df,sign-off release,41.1,0,17.2,,0,9347,release 1.1; make signoff THREADS=4 --release in the clean checkout brought to 62dc5df; SIGNOFF PASS 30 checks; goals 5 of 5 (power_mw 27.711 at most 30.4); record 17 of 17
drc-1.1-seeds,2026-12-24,62dc5df,sign-off DRC,,,,,0,,release 1.1 layout; 27 seeds run to the end and all pass; 23 counted with so-full-9: 240 of 252 windows (95.2%)
so-int-2,2026-12-24,94e42c6,sign-off slack power parasitics corners,40.4,0,12.3,,,,spares and the bounded tree with reg_clk delayed; 27.88 mW; 3349 hold buffers (324 register port) by scripts/power_breakdown
so_try3,2026-12-24,c313d60,sign-off slack power,42.0,0,17.1,,,,clock tree margins on the 1.1 placement without spares; clock-path slew 49.7 ps at SS; 3117 hold buffers (305 register port); 27.69 mW
so_tree_ce,2026-12-24,c313d60,sign-off clocks electrical,,,,,,,clock tree margins on the 1.1 placement; clock skew 28.1 ps; port skew 14.1 ps
so-full-10,2026-12-24,509172a,sign-off,40.4,0,12.3,,0,9406,release 1.2 layout (55 spare groups) from a clean checkout by make signoff THREADS=4 --record; SIGNOFF PASS 29 checks; 27.88 mW; drop VDD 1.70% VSS 1.69%; 3349 hold buffers; clock-path slew 52.6 ps at SS
so-release-4,2026-12-25,cab14be,sign-off release,40.4,0,12.3,,0,9406,release 1.2; make signoff THREADS=4 --release in the clean checkout of so-full-10 brought to cab14be; SIGNOFF PASS 30 checks; goals 5 of 5 (power_mw 27.884 at most 30.4); record 17 of 17; rebuilt 7 of 7
rebuild-1.1,2026-12-25,62dc5df,layout,,,,,,,clean checkout of release 1.1 built by make layout THREADS=2 with the tools of release 1.2; 6_final.def equal byte for byte to so-full-9's
drc-1.2-seeds,2026-12-25,cab14be,sign-off DRC,,,,,0,,release 1.2 layout; 32 seeds run to the end (8 11 15 28 29 40 45 57 60 93 96 187 190 244 247 252 278 281 283 350 352 474 1006 1009 1017 1033 1035 1048 1204 1210 1211 1220) and all pass; with so-full-10: 252 of 252 windows; 78 seeds screened by their windows (1000-1055 on a development layout and 1202-1223 on the release layout)
rebuild-1.1-trace,2026-12-25,62dc5df,layout,,,,,,,release 1.1 rebuilt by make layout THREADS=4 for the trace of runs/23
so_power11,2026-12-25,62dc5df,sign-off power,,,,,,,27.711 mW as so-full-9; standard-cell leakage 347.1 uW
so_slack11,2026-12-25,62dc5df,sign-off slack,41.1,0,17.2,,,,as so-full-9
trial-nospare,2026-12-25,cab14be,layout,,,,,,,1.2 flow without spares; 7 tree levels; 3117 hold buffers (543 within clk); SLVT 3.20%; leakage about 376 uW (estimate); not signed off
trial-nobound,2026-12-25,cab14be,layout,,,,,,,1.2 flow without the 65 um tree bound; 7 levels; 3817 hold buffers (682 within clk); SLVT 2.85%; leakage about 381 uW (estimate); not signed off
so-dev-13,2026-12-25,75954bb,sign-off,40.4,0,12.2,,0,9406,release 1.3 patched layout in the working tree by make signoff THREADS=4; SIGNOFF FAIL on rebuilt alone (the Liberty models of release 1.2; reg_rst_n in shift mode); frozen 17 of 17; 27.885 mW
so-full-11,2026-12-25,7efebe1,sign-off,40.4,0,12.2,,0,9406,release 1.3 (metal patch on the release 1.2 base) from a clean checkout by make signoff THREADS=4 --record; SIGNOFF PASS 30 checks; frozen 17 of 17 (0 cells added removed resized moved; 33 nets rerouted); 27.885 mW; drop VDD 1.70% VSS 1.69%; base DEF equal to release 1.2's byte for byte
rebuild-1.2,2026-12-25,cab14be,layout,,,,,,,clean checkout of release 1.2 built by make layout THREADS=2; 6_final.def equal byte for byte to so-full-10's
so-release-5,2026-12-25,92698f0,sign-off release,40.4,0,12.2,,0,9406,release 1.3; make signoff THREADS=4 --release in the clean checkout of so-full-11 brought to 92698f0; SIGNOFF PASS 31 checks; frozen 17 of 17; goals 5 of 5; record 17 of 17; rebuilt 7 of 7; project checks and patch timing pass
drc-1.3-seeds,2026-12-25,7efebe1,sign-off DRC,,,,,0,,release 1.3 patched layout; the 32 seeds of release 1.2 run to the end on the development layout (its GDS equal to so-full-11's on all 44 layers) and all pass; with so-full-11: 252 of 252 windows
atpg-dev-1,2026-12-25,,scan test,,,,,,,first complete pattern generation on the release 1.3 final netlist (4 random rounds then the solver); test coverage 92.36%; 1962 patterns; 2954 aborted
atpg-dev-2,2026-12-25,46a92e5,scan test,,,,,,,make -f scripts/atpg/atpg.mk atpg on the release 1.3 final netlist; test coverage 94.10% fault coverage 85.49% of 330570 collapsed faults; 2393 patterns; 19.19 ms at 100 MHz; wrote views/scan
capture-dev-1,2026-12-25,46a92e5,scan test,,,,,,,capture simulation of all 2393 patterns of atpg-dev-2 on the final netlist; 1919991 cycles; 0 mismatches
plant-dev-1,2026-12-25,46a92e5,scan test,,,,,,,seed 14; 100 detected and 20 untestable or blocked faults planted in copies of the final netlist; 120 of 120 agree
so-release-6,2026-12-25,9b2f8fe,sign-off release,40.4,0,12.2,,0,9406,release 1.4; make signoff THREADS=4 --release in a clean checkout; SIGNOFF PASS 31 checks; record 17 of 17; DEF and final netlist equal to release 1.3's byte for byte; project checks and patch timing pass; scan views equal to views/scan; capture simulation 2393 patterns 0 mismatches; coverage floor fails (94.10% against 95%)
rebuild-1.3,2026-12-25,92698f0,layout,,,,,,,clean checkout of release 1.3 built by make layout THREADS=2; 6_final.def and 6_final.v equal byte for byte to so-full-11's
before,2026-12-25,7eb7884,eco,34.3,0,18.4,,0,9448,release 1.4 RTL synthesized with pin load at 0.25 and laid out to the ECO; 51197 cells from synthesis; 11569 wasted joins; 23158 in-cell redundant faults
after,2026-12-25,71052e1,eco,34.6,0,12.0,,0,9609,release 1.4 RTL synthesized with pin load at 1 and laid out to the ECO; 52751 cells from synthesis; 1362 wasted joins; 2735 in-cell redundant faults
rtl20,2026-12-25,e2ed5ba,synthesis,,,,,,,release 2.0 RTL with pin load at 1; 54528 cells; 1482 wasted joins; floorplan utilization 53.13% (fails at most 53%)
p075,2026-12-25,e2ed5ba,synthesis,,,,,,,release 2.0 RTL with pin load at 0.75; 53702 cells; 1525 wasted joins; floorplan utilization 52.98%; the base netlist of release 2.0
rebuild-1.4,2026-12-25,9b2f8fe,layout,,,,,,,clean checkout of release 1.4 built by make layout THREADS=2; base and patch 6_final.def and 6_final.v equal byte for byte to so-release-6's
atpg-dev-3,2026-12-25,e418d37,scan test,,,,,,,make -f scripts/atpg/atpg.mk atpg scan_views ATPG_THREADS=8 on the release 2.0 final netlist of make layout THREADS=4 at 8d8bcb3; test coverage 98.44% fault coverage 94.84% of 322825 collapsed faults; 3036 patterns (2 TAP); 24.37 ms; wrote views/scan
plant-dev-2,2026-12-25,e418d37,scan test,,,,,,,seed 20; 100 detected 11 untestable 9 blocked planted in copies of the release 2.0 final netlist; 119 of 120 agree; one blocked fault on the macro side of a read data selection failed at pattern 22
so-full-12,2026-12-25,d229a81,sign-off,40.8,0,17.4,,0,9706,release 2.0 from a clean checkout by make signoff THREADS=4 --record; 29 checks pass; frozen stopped (start equals the final layout with the empty patch list); project checks pass; LEF pins equal to release 1.4's; 27.656 mW; drop VDD 1.65% VSS 1.67%; scan views equal; capture simulation 3036 patterns 0 mismatches; coverage 98.44% over the 98% floor; DEF and netlist equal to the development layout's
so-full-13,2026-12-25,4dcc158,sign-off,40.8,0,17.4,,0,9706,signoff run --record alone in the clean checkout of so-full-12 at 4dcc158 (frozen table removed) on its layout; SIGNOFF PASS 29 checks; wrote runs/signoff.csv
drc-2.0-seeds,2026-12-25,8d8bcb3,sign-off DRC,,,,,0,,release 2.0 layout; 27 of the 32 seeds of release 1.2 run with --only drc -j 2 on the development layout (its GDS equal to so-full-12's); all pass; with so-full-12: 244 of 252 windows
so-release-7,2026-12-25,e2d0184,sign-off release,40.8,0,17.4,,0,9706,release 2.0; make signoff THREADS=4 --release in the clean checkout of so-full-12 brought to e2d0184; SIGNOFF PASS 30 checks; record 17 of 17; project checks pass; LEF pins equal to release 1.4's; patch timing pass (empty patch); scan views equal to views/scan; capture simulation 3036 patterns 0 mismatches; coverage 98.44% over the 98% floor; make signoff exit 0
hold-trace-2.0,2026-12-25,019b518,trace,,,,,,,scan shift hold buffers: within-leaf chain links on the tree databases of rebuild-1.4 and so-release-7 timed at FF in shift mode on the tree estimate; 282 and 739 buffered; mean slack without chain buffers 25.96 and 24.46 ps; 342 and 840 links under the 20 ps repair margin; clock to QN 1.05 ps faster on release 2.0 (2.51 load pins a launching net against 2.77)
capture-dev-3,2026-12-25,019b518,scan test,,,,,,,capture simulation of the release 2.0 views on the final netlist of so-release-7 with the macros' read data unknown: 3036 patterns 0 mismatches; again from the all-zero and all-one power-up states: 0 mismatches each
plant-dev-3,2026-12-25,019b518,scan test,,,,,,,seed 20 (the draw of plant-dev-2) judged with the macros' read data unknown and stopped clocks from both power-up states; 100 detected 11 untestable 9 blocked; 120 of 120 agree; 17 detected faults agree from both power-up states; fault 141731 unknown at 779 compares and no detection
port-read-2.0,2026-12-25,ecb890d,timing,,,,,,,port slacks of the integration guide on the release 2.0 layout: final netlist and parasitics of so-release-7 with the func and shift constraints at SS TT FF; worst func port setup 178.7 ps (rgn) hold 19.9 ps (axil_bready FF); shift 1.58 ns and 19.4 ps; reg_clk window at FF 31.4 ps before to 28.2 ps after clk; setup 353.8 ps or more at SS
so-release-8,2026-12-25,09e3976,sign-off release,40.8,0,17.4,,0,9706,release 2.0 with the capture simulation reading unknown macro data; make signoff THREADS=4 --release in a clean checkout (62 min); SIGNOFF PASS 30 checks; record 17 of 17; project checks pass; LEF pins equal; patch timing pass; scan views equal; capture 3036 patterns 0 mismatches; coverage 98.44% over the 98% floor; make signoff exit 0
drc-2.0-seeds-2,2026-12-25,ed1d35c,sign-off DRC,,,,,0,,release 2.0 layout; the other 5 seeds of release 1.2 (60 93 96 352 474) run with --only drc -j 2 on the development layout; all pass; with so-full-12 and the first 27: 248 of 252 windows
drc-2.0-screen,2026-12-25,ed1d35c,sign-off DRC,,,,,0,,release 2.0 layout; 513 seeds between 500 and 3039 screened by their windows (each stopped once its windows were cut unless one was new); 518 522 582 3039 run to the end and pass; with so-full-12 and the 32 seeds of release 1.2: 252 of 252 windows
synth-3.0,2026-12-25,51c124c,synthesis,,,,,,10071.8,release 2.0's RTL at 833.33 ps and NODE_FIFO_DEPTH 1 (first synthesis of the 1.2 GHz grade): 54740 cells with the 8 macros; 28 ps short on synthesis's estimate
g12-trial,2026-12-25,5e1b126,sign-off slack,33.8,0,17.4,,,9858.2,trial of release 2.0's RTL and flow at 833.33 ps; sign-off --only (g12_t): 31.56 mW; drop 1.88/1.89%; clock slew check failed at 61.9 ps (SS); floorplan check failed its 53% bound at 53.26%; placement classes: sequencer -16.0 ps; all others positive
g12-centred,2026-12-25,1fe0b0e,sign-off slack,27.9,0,17.8,,,,tree stage centres slow upper buffers: clock slew 50.0 ps at SS; setup +27.9 ps on a merge node path (g12_t2); 31.49 mW
lay30-2,2026-12-25,105dc14,sign-off slack,27.9,0,17.8,43,0,,base variant at THREADS 4 with the ECO's setup margin of 36 ps and the skew window; ECO +30.1 ps; a shift-mode hold buffer on the worst path (b2_t)
lay30-3,2026-12-25,ebe2d3a,sign-off slack,34.7,0,17.8,43,0,,the layout of release 3.0: last functional ECO pass after the shift mode's; 31.50 mW; drop 1.88/1.89%; clock slew 50.0 ps; 3640 hold buffers; overflow 43 tracks over the adjusted capacity on 35 M6 edges with free tracks (b3_t)
rebuild-2.0,2026-12-25,e2d0184,layout,,,,,,,make layout THREADS=4 in a clean checkout of release 2.0: final DEF and final netlist equal to so-release-8's byte for byte
atpg-3.0,2026-12-25,e8cb4c8,scan patterns,,,,,,,final netlist of lay30-3 with the last-load-cycle rule for stuck scan enables; 8 threads 572 s; test coverage 98.58%; fault coverage 94.79%; 2888 patterns; 23.18 ms
so-full-14,2026-12-26,24894ed,sign-off record,34.7,0,17.8,,0,9872.8,release 3.0; make signoff THREADS=4 SIGNOFF_ARGS=--record in a clean checkout; SIGNOFF PASS with 29 checks; record written (1ef7599); 31.50 mW; drop 1.89%; event period 97.62; latency 10
plant-3.0,2026-12-26,24894ed,scan planted faults,,,,,,,seed 30 on atpg-3.0's patterns: 120 of 120 agree (100 detected; 11 untestable; 9 blocked) over 13 units; 14 judged from both power-up states
port-read-3.0,2026-12-26,1ef7599,port timing,,,,,,,scripts/port_slack.tcl on so-full-14's netlist and parasitics; rgn setup 55.7 hold 23.4 ps; scan_in 59.9/26.6 ps; window reg_clk lead 34.1 ps and lag 29.3 ps at FF; setup room 265.9 ps at SS
so-release-9,2026-12-26,1ef7599,sign-off release,34.7,0,17.8,,0,9872.8,release 3.0; make signoff THREADS=4 SIGNOFF_ARGS=--release in a clean checkout (second attempt in the same checkout after the disk filled in the first's pattern generation; 51 min); SIGNOFF PASS 30 checks; record 17 of 17; project checks pass; scan views equal; capture 2888 patterns 0 mismatches; coverage 98.58%; make signoff exit 0; DEF equal to so-full-14's
drc-3.0-seeds,2026-12-26,1ef7599,sign-off DRC,,,,,0,,release 3.0 layout; 29 seeds run to the end with --only drc -j 2 (8 11 15 28 29 40 45 57 96 190 244 247 252 281 350 352 474 518 522 1006 1009 1017 1033 1204 1210 3039 3049 3057 3211); chosen by cutting the windows of 70 seeds; all pass; with so-full-14: 252 of 252 windows
bench-3.1,2026-12-26,2e58bf3,bench,,,,,,,bist_trailer and bist in Verilator at 0.83333 ns; depth 1 and 4; seeds 1 to 5: fail on release 3.0's RTL (position 6 whole with BIST_LOST +1); pass with the mend; signoff --only design;bench 17 of 17 with the mend
util-3.1,2026-12-26,2fa0ba7,floorplan,,,,,,,scratch syntheses of the mended RTL: as scripted 53.05%; higher and highest effort and area goal the same netlist; registers not kept 52.56%; starting utilization 52% missed
lay31,2026-12-26,faad342,layout,24.1,0,,44,0,,make layout THREADS=4 on the release 3.1 base netlist (54302 cells); flow's final setup estimate +24.1 ps; overflow 44 tracks over the adjusted capacity on 40 edges with free tracks; utilization 53.05%; 60 spare groups
slack31,2026-12-26,faad342,sign-off slack,31.3,0,18.3,,,,signoff --only slack;electrical;clocks on lay31: PASS
atpg-3.1,2026-12-26,fac52f1,scan patterns,,,,,,,final netlist of lay31; 8 threads 862 s; test coverage 98.51%; fault coverage 94.83%; 2967 patterns; 23.82 ms
plant-3.1,2026-12-26,fac52f1,scan planted faults,,,,,,,seed 31 on atpg-3.1's patterns; 4 jobs; 120 of 120 agree (100 detected; 11 untestable; 9 blocked) over 13 units; 19 judged from both power-up states
so-full-15,2026-12-26,fac52f1,sign-off record,31.3,0,18.3,,0,9839.6,release 3.1; make signoff THREADS=4 SIGNOFF_ARGS=--record in the working tree; SIGNOFF PASS with 29 checks; record written (44db2fc); 31.36 mW; drop 1.89%; event period 97.62; latency 10
ocv-3.1,2026-12-26,44db2fc,timing,31.3,,,,,,scripts/ocv_share.tcl on so-full-15 at SS func: the derate takes 40.9 ps of the worst path (+72.2 ps without)
drc-3.1-seeds,2026-12-26,4a270ae,sign-off DRC,,,,,0,,lay31's final layout (GDS equal to so-full-15's); unseeded and 10 seeds run to the end with --only drc -j 2 (112726 44186 66613 77472 94237 43676 81701 62416 43644 78539); all pass; 252 of 252 windows
port-read-3.1,2026-12-26,44db2fc,port timing,,,,,,,scripts/port_slack.tcl on so-full-15's netlist and parasitics; rgn setup 70.5 hold 19.8 ps; scan_in 84.4/22.4 ps; list 64.9/54.9 ps; window reg_clk lead 34.2 ps and lag 30.4 ps at FF; setup room 245.5 ps at SS
so-release-10,2026-12-26,44db2fc,sign-off release,31.3,0,18.3,,0,9839.6,release 3.1; make signoff THREADS=4 SIGNOFF_ARGS=--release in a clean checkout (86 min); SIGNOFF PASS 30 checks; record 17 of 17; project checks pass with the floorplan check open on utilization (pending); scan views equal; capture 2967 patterns 0 mismatches; coverage 98.51%; DEF and final netlist equal to so-full-15's
