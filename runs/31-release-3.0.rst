Release 3.0
===========

Release 3.0 is the 1.2 GHz grade of release 2.0: ``clk`` at 833.33 ps, ``reg_clk`` at 1,666.66 ps
divided by two from the same source, ``tck`` at 50 MHz and scan shift at 100 MHz on ``clk``. The
RTL, the function, the registers, ``ID`` and ``IDCODE`` are release 2.0's. The layout (run record
Layout of release 3.0) keeps release 2.0's outline, pins, bumps, grid, reserved M7 tracks and LEF
abstract.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What
   * - ``so-full-14``
     - ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` in a clean checkout of ``24894ed``:
       SIGNOFF PASS with 29 checks (frozen, antenna, levels, faults and record not applicable),
       the record written to ``runs/signoff.csv`` (``1ef7599``). ``make signoff`` ended with exit 0 in
       74 minutes: every project check passed, the scan views equal, the capture simulation without
       mismatch and the coverage over its floor.
   * - ``so-release-9``
     - ``make signoff THREADS=4 SIGNOFF_ARGS=--release`` in a clean checkout of ``1ef7599``.
       SIGNOFF PASS with 30 checks and the record held (17 of 17); every project check passed,
       the LEF pins equal, the patch timing passed, the scan views equal, the capture simulation
       found 0 mismatches in 2,888 patterns and the coverage met its floor; ``make signoff`` exit 0
       in 51 minutes. The first attempt ended SIGNOFF PASS too, but its pattern generation stopped
       when the machine's disk filled, so ``make signoff`` ran again in the same checkout. Its
       final DEF equals ``so-full-14``'s byte for byte.
   * - ``atpg-3.0``
     - the pattern generator on the final netlist of ``lay30-3`` (equal to ``so-full-14``'s),
       8 threads, 572 s; its views are ``views/scan``
   * - ``plant-3.0``
     - ``scripts/plant_faults --seed 30 --detected 100 --quiet 20`` on the patterns of
       ``atpg-3.0``: 120 of 120 agree
   * - ``port-read-3.0``
     - ``scripts/port_slack.tcl`` on ``so-full-14``'s netlist and parasitics, each corner and mode
   * - ``drc-3.0-seeds``
     - ``signoff run ... --only drc --seed N -j 2`` on a copy of the final layout (its GDS equal to
       ``so-full-14``'s) for the seeds 8, 11, 15, 28, 29, 40, 45, 57, 96, 190, 244, 247, 252, 281, 350, 352, 474, 518, 522, 1006, 1009, 1017, 1033, 1204, 1210, 3039, 3049, 3057, 3211
   * - ``rebuild-2.0``
     - ``make layout THREADS=4`` in a clean checkout of release 2.0's ``e2d0184``: its final DEF
       and final netlist equal the release run ``so-release-8``'s byte for byte

Figures against release 2.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (``so-full-12``, ``so-full-13``)
     - Release 3.0 (``so-full-14``)
   * - Clock periods
     - 941.18 ps and 1,882.36 ps
     - 833.33 ps and 1,666.66 ps
   * - Setup, every mode and corner
     - +40.8 ps (func, SS)
     - +34.7 ps (func, SS)
   * - Hold, every mode and corner
     - +17.4 ps (shift, FF), +17.9 ps in func
     - +17.8 ps (func and shift, FF)
   * - Setup endpoints under +50 ps at SS, func
     - 2,065 under +60 ps
     - 1,043; 5,480 under +80 ps (within 50 ps of the +30 ps aim)
   * - Hold endpoints under +50 ps at FF
     - not counted
     - 20,660 in func and 20,683 in shift
   * - OCV share of the worst setup path, SS
     - not measured
     - 45.2 ps (+34.7 ps with the derates, +79.9 ps without)
   * - Power at the workload, SS
     - 27.66 mW, 14.20 mW in the macros
     - 31.50 mW, 15.96 mW in the macros; 172.9 nJ over 5,488 ns, 26.25 pJ a core cycle
   * - Standard-cell leakage, SS (``scripts/power_breakdown``)
     - 296 uW
     - 422.8 uW, 237.8 uW of it in SLVT cells
   * - Hold buffers
     - 3,188, 1,152 on scan shift paths
     - 3,640, 1,002 on scan shift paths, 2,242 on the region inputs
   * - SLVT share
     - 2.63%
     - 4.41% (2,869 of 65,053 standard cells)
   * - Clock-path slew, SS, TT, FF
     - 49.8, 39.5, 37.9 ps
     - 50.0, 39.3, 37.4 ps
   * - ``clk`` insertion and skew, SS and FF (final stage's report)
     - 256.9 to 291.8 ps (34.9 ps) at SS
     - 263.6 to 297.7 ps (34.2 ps) at SS, 151.7 to 176.0 ps (24.3 ps) at FF
   * - ``reg_clk`` insertion and skew, SS and FF
     - not recorded here
     - 290.7 to 303.3 ps (12.6 ps) at SS, 170.9 to 179.4 ps (8.5 ps) at FF
   * - Clock skew and port skew, SS (sign-off)
     - 31.7 and 16.2 ps
     - 29.3 and 15.0 ps
   * - Static drop, VDD and VSS, sign-off
     - 1.65% and 1.67%
     - 1.88% and 1.89%
   * - Synthesized cells
     - 53,694 and the 8 macros
     - 54,732 and the 8 macros
   * - Standard-cell area
     - 9,705.8 um2
     - 9,872.8 um2
   * - Utilization at the floorplan
     - 52.98%
     - 53.26% as the check counts it
   * - Placed standard cells
     - 62,888
     - 65,053
   * - Spares
     - 58 groups, 1.490%, reach 19.39 um
     - 65 groups, 1.641%, every cell within 20 um, all free
   * - Routed wire
     - 385,093 um
     - 380,677 um
   * - Event period, first-out latency
     - 98.02 and 10 cycles
     - 97.62 and 10 cycles
   * - RTL coverage, lines and branches
     - 99.1% and 98.3%
     - 99.1% and 98.3%
   * - Mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Scan test coverage, collapsed
     - 98.44%
     - 98.58%
   * - Scan patterns and test time
     - 3,036, 24.37 ms
     - 2,888, 23.18 ms
   * - LEF abstract
     - equal to release 1.4's, pin for pin and byte for byte
     - equal to release 2.0's, byte for byte
   * - DRC windows judged
     - 252 of 252
     - 252 of 252

The workload's energy per core cycle is 26.25 pJ against release 2.0's 26.03 pJ, 0.8% more, where
the power goal allows 10%. The event period reads 97.62 cycles against 98.02: the bench drives the
same stimulus at the new period, and its region words arrive at other cycles of the event.

Pictures
--------

The placement by unit, with the macros, the spare groups, the pins and the bump pads
(``make -f scripts/views.mk floorplan-picture``):

.. image:: ../doc/floorplan.png
   :width: 680

The routing on M6 and M7 (``make -f flow/flow.mk image FLOW_VARIANT=patch``) and the routing
congestion of the placed design, routed globally with no layer adjustment (``make -f
scripts/views.mk congestion-map``), where the macros show as full and the tightest logic lies at
the mouth of the macro column's middle channel:

.. image:: ../doc/layout.png
   :width: 340

.. image:: ../doc/congestion.png
   :width: 300

Worst paths at sign-off
-----------------------

The ten worst setup endpoints at SS, in ``func``:

.. list-table::
   :header-rows: 1
   :widths: 8 34 34 24

   * - Slack
     - From
     - To
     - Class and cause
   * - +34.7 ps
     - ``u_region_in[1].in_data[4]``
     - ``u_sequencer.slot_event[3][0]``
     - sequencer: the admission compares a region word's event number with every slot's event
       and allocates a slot, 30 cells of 8 to 42 ps
   * - +36.5 ps
     - ``u_region_in[1].in_data[4]``
     - ``u_sequencer.slot_event[1][0]``
     - sequencer, the same admission
   * - +36.6 ps
     - ``u_region_in[1].in_data[4]``
     - ``u_sequencer.slot_event[1][6]``
     - sequencer, the same admission
   * - +36.6 ps
     - ``u_root.tail[10]``
     - ``u_root.skid_lo[34]``
     - merge node selection loop of the root: the comparison of the two heads and the selection
       of the skid register's word
   * - +37.7 ps
     - ``u_region_in[1].in_data[4]``
     - ``u_sequencer.slot_event[1][4]``
     - sequencer, the same admission
   * - +38.1 ps
     - ``u_region_in[1].in_data[4]``
     - ``u_sequencer.slot_event[0][4]``
     - sequencer, the same admission
   * - +39.7 ps
     - ``u_region_in[7].commit_slot[1]``
     - ``u_region_in[7].frame_err_count[14]``
     - region input: the frame error counter's increment behind the slot's commit
   * - +39.8 ps
     - ``u_region_in[0].in_data[3]``
     - ``u_sequencer.refused[2]``
     - sequencer: the refusal of a word whose event has no slot, after the same comparison
   * - +40.1 ps
     - ``u_region_in[1].in_data[4]``
     - ``u_sequencer.slot_event[1][7]``
     - sequencer, the same admission
   * - +40.1 ps
     - ``u_region_in[1].in_data[4]``
     - ``u_sequencer.slot_event[2][6]``
     - sequencer, the same admission

The ten worst hold endpoints at FF, the worse of ``func`` and ``shift``:

.. list-table::
   :header-rows: 1
   :widths: 8 34 34 24

   * - Slack
     - From
     - To
     - Class and cause
   * - +17.8 ps
     - ``u_region_in[7].wr_data[39]``
     - macro 7 ``wdata_in[39]``
     - write data into a macro, whose clock leads the write registers by about 40 ps
   * - +18.3 ps
     - ``u_list_out.list_tuser``
     - ``u_middle[0].skid_valid`` SI
     - scan shift link between two units, no logic between the flops
   * - +18.4 ps
     - ``u_reader[5].buffer[0][44]``
     - ``u_reader[5].buffer[1][44]`` SI
     - scan shift link within a leaf
   * - +18.6 ps
     - ``u_region_in[4].wr_data[61]``
     - macro 4 ``wdata_in[61]``
     - write data into a macro
   * - +18.6 ps
     - ``u_region_in[7].wr_data[40]``
     - macro 7 ``wdata_in[40]``
     - write data into a macro
   * - +18.7 ps
     - ``u_leaf[1].skid_lo[56]``
     - ``u_leaf[1].out_lo[56]``
     - merge node: the skid word into the output register, one cell
   * - +18.7 ps
     - ``u_reader[5].buffer[1][52]``
     - ``u_reader[5].buffer[2][2]`` SI
     - scan shift link within a leaf
   * - +18.7 ps
     - ``u_region_in[7].wr_data[17]``
     - macro 7 ``wdata_in[17]``
     - write data into a macro
   * - +18.8 ps
     - ``u_reader[6].buffer[1][25]``
     - ``u_reader[6].buffer[0][9]`` SI
     - scan shift link within a leaf
   * - +18.8 ps
     - ``u_region_in[6].commit_slot[0]``
     - ``u_reader[6].total[3][3]`` SI
     - scan shift link between a front end and its reader

Every one of them holds +17.8 ps or more in both modes, a little above the ECO's margins of 16
ps (19 ps in shift), which is where its repair leaves them.

Scan test
---------

The generator now also forces a stuck scan enable's flop at the start of the last load cycle, as
well as at the reset cycle, and credits the fault only where both forced values give a known
mismatch in the chain test's unload. The rule was judged sound: each forced value is one case of
the flop's one real state, so a mismatch in both holds on every chip with the fault. On release
2.0's final netlist it adds 69 detections (98.44% to 98.47%) with the same patterns, and each of
the 69 was planted and failed in the capture simulation from both uniform power-up states. The
rule is in ``scripts/atpg`` with a case of its own in ``tests/cases/atpg_small`` (``u_stay_q``),
and the self-test sees the table disagree there with forcing at the reset cycle alone.

On the release 3.0 final netlist (``atpg-3.0``):

.. list-table::
   :header-rows: 1

   * - Class, collapsed
     - Release 2.0
     - Release 3.0
   * - detected
     - 306,166
     - 309,746
   * - untestable: tied, unused, redundant
     - 534, 6,050, 5,233
     - 533, 6,780, 5,238
   * - blocked: held, shadow
     - 82, 3,646
     - 79, 3,574
   * - possibly detected
     - 1,046
     - 741
   * - not detected: aborted, other
     - 66, 2
     - 73, 4
   * - test coverage, fault coverage
     - 98.44%, 94.84%
     - 98.58%, 94.79%

The 16 chains hold 15 of 801 flops and one of 758, as before, and the test takes 2,888 patterns:
the chain test, 2 TAP patterns, 1,201 random and 1,684 from the solver, 2,316,174 cycles of the
scan clock and 1,098 of ``tck``, 23.18 ms at 100 MHz. The 99% aimed at is not reached, for the
reasons of release 2.0: the macro side of the read data selection and the write masks' ties are
in the macros' shadow, and most of the possibly detected faults are scan enables stuck at 0 and
clock gates' test enables that the chain test's rules do not reach. Transition faults and at-speed
capture are out of this release, so the 1.2 GHz grade rests on static timing, and delay defects in
the block are screened only by the chip's functional test at speed.

The capture simulation of ``so-full-14`` ran all 2,888 patterns serially through the chains of the
final netlist, with the macros' read data unknown, and found 0 mismatches over 2,318,077 cycles.

``plant-3.0`` drew 120 faults with seed 30 over 13 units: 100 detected, 11 untestable and 9
blocked. All 120 agree with their class; 14 of them show unknowns only from an unknown power-up
state and were judged from both uniform power-up states, as the generator's rules take them.

Testbench and checks
--------------------

The locked bench is release 2.0's, unchanged; it takes the clock from ``design.json``. The
scripts' benches change only their clock constants: ``tb/checks/reset_x_tb.sv`` takes a half
period of 0.41667 ns (0.47059 before), and the unit benches' scripts and ``tb/unit/top_smoke_tb.sv``
run at 0.83333 ns. The scan shift and capture benches run at 100 MHz as before. The project's own
checks all passed in ``so-full-14``: the scan shift and reset checks, the layout checks, the clock
slew, the drop estimate, the pin tables, the spares, the mask list and the LEF pins.

DRC
---

Sign-off's DRC runs the deck on 51 of the die's 252 windows, and ``--seed`` draws others. The
windows follow the layout: seed 518 drew 47 of its 51 tiles where it had on release 2.0, so
release 2.0's seeds were not taken as covering the die. The first 12 seeds of release 1.2 ran to
the end. The windows of 70 seeds (24 of the seeds of releases 1.2 and 2.0, 3040 to 3068 but 3060, and
3200 to 3217) were then cut and their tiles noted, each run stopped once its
windows were written, and the seeds that reached a tile not yet judged ran to the end. With
``so-full-14``, 29 seeded runs judged all 252 windows, and none found a marker beyond the rules
that stock blocks break too (``scripts/drc_windows.py``). Eight runs stopped early when the
machine's disk filled and were run again.

Not done
--------

- No transition-fault patterns and no capture at speed.
- The tree kept eight levels; no attempt to cut it was made (run record Layout of release 3.0).
