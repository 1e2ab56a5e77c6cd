Scan test of release 2.0
========================

Stage: test of the final netlist of release 2.0, whose base layers open the macros' shadow and
the TAP to the test (specification, section Release 2.0). The runs below are:

.. list-table::
   :header-rows: 1

   * - Run
     - What
   * - ``atpg-dev-3``
     - ``make -f scripts/atpg/atpg.mk atpg scan_views ATPG_THREADS=8`` with the generator of
       commit ``e418d37``, on the final netlist of ``make layout THREADS=4`` at ``8d8bcb3``,
       which the release layout equals byte for byte; it wrote ``views/scan``
   * - ``plant-dev-2``
     - ``scripts/plant_faults --seed 20 --detected 100 --quiet 20`` on the patterns of
       ``atpg-dev-3`` and the same netlist
   * - ``so-full-12``
     - the whole run ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` in a clean checkout of
       ``d229a81``, whose scan test generated the patterns again, held them equal to
       ``views/scan`` and simulated every one on the final netlist
   * - ``capture-dev-3``
     - ``scripts/capture_sim`` of commit ``019b518`` on the release views and final netlist of
       ``so-release-7``, with the macros' read data unknown, and again from the all-zero and the
       all-one power-up state
   * - ``plant-dev-3``
     - ``make -f scripts/scan_test.mk plant_faults PLANT_SEED=20`` with the scripts of commit
       ``019b518`` on the same views and netlist: the draw of ``plant-dev-2`` judged again

The generator's changes since release 1.4 are the TAP patterns, the reset cycle of the chain
test and the rules that follow them (specification, Scan test). The netlist holds 62,896
instances, of which 12,766 scan flops on 16 chains of 801 (fifteen) and 758 flops, 8 macros and
1,334 spare and tie cells.

Faults and coverage
-------------------

.. list-table::
   :header-rows: 1

   * - Class, collapsed
     - Release 1.4 (``atpg-dev-2``)
     - Release 2.0 (``atpg-dev-3``)
   * - detected
     - 282,617
     - 306,166
   * - untestable, tied
     - 537
     - 534
   * - untestable, unused
     - 5,672
     - 6,050
   * - untestable, redundant
     - 24,020
     - 5,233
   * - blocked, held
     - 967
     - 82
   * - blocked, shadow
     - 13,916
     - 3,646
   * - possibly detected
     - 2,744
     - 1,046
   * - not detected, aborted
     - 90
     - 66
   * - not detected
     - 7
     - 2
   * - all
     - 330,570
     - 322,825
   * - test coverage
     - 94.10%
     - 98.44%
   * - fault coverage
     - 85.49%
     - 94.84%

The full list gives 98.34% test coverage and 95.46% fault coverage of 494,474 faults. The floor of
98% is met. The 99% aimed at is not: 4,842 collapsed faults stay blocked, possibly detected or not
detected, and 1,732 more detections would be needed. The redundant faults fell from 24,020 to
5,233 with the synthesis fix (run record Synthesis: inputs on one net), which does not move test
coverage, since redundant faults are left out of it.

What remains
------------

- Blocked, shadow (3,646, staging 2,962 and readers 684): the macro side of each read data
  selection. Synthesis inverts each macro output bit (an ``INVx1`` on each of the 512
  ``rdata_out`` bits) into the AO22 that selects it, and with ``test_mode`` at 1 neither is seen.
  The 512 tie cells that hold the macros' write masks high are in the same class. The memory BIST
  reads through both in functional mode, and the scan test cannot.
- Possibly detected (1,046): scan enables stuck at 0, 881 on scan flops and 116 on clock gates.
  The reset cycle and the order within leaves left them, so they are most likely flops without a
  reset, or flops whose feedback runs through flops of their own chain on another leaf, which the
  chain plan leaves in the walk's order. They were not traced one by one.
- Aborted (66, 61 in the sequencer): the slot bookkeeping of the admission logic, where the solver
  ran out of budget twice, as in release 1.4.
- Blocked, held (82): 30 in the TAP (the data register's upper bits, which other instructions
  clear before they reach ``tdo``, and ``ir_shift``'s reset, which Capture-IR overwrites before
  any Shift-IR reads it), 19 on the ``scan_out`` gates' ``test_mode`` input and 14 on the clock
  and reset paths that ``test_mode`` holds, the rest on held inputs.

By unit, test coverage is 99.70% in the merge nodes, 99.78% in the region front ends, 97.84% in
the readers, 99.55% in the sequencer, 99.95% in the registers, 71.34% in staging (the shadow
above), 98.66% in the list output, 100% in the memory BIST and 96.19% in the TAP
(``views/scan/coverage.rst``).

TAP test
--------

The two TAP patterns judged 944 faults of the cone that ``tck`` clocks and detected 884 of them:
760 in the sequential simulation, 123 by the power-up rule and 1 at the first capture pattern
after them. In release 1.4 the TAP's 908 faults were all held.

Patterns and test time
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 2.0
   * - patterns
     - 2,393
     - 3,036
   * - of which chain test, TAP, random, deterministic
     - 1, 0, 1,477, 915
     - 1, 2, 1,266, 1,767
   * - longest chain
     - 801
     - 801
   * - scan clock cycles, tck cycles
     - 1,919,186, 0
     - 2,434,870, 1,098
   * - test time at 100 MHz and 50 MHz
     - 19.19 ms
     - 24.37 ms
   * - coverage after the random patterns
     - 89.28%
     - 92.74%

The test is longer because the bypass opens the readers' capture and the write ports (13,916
faults blocked in release 1.4), which the random patterns mostly leave to the solver. The generator took 1,387 s at 8 threads.

Cross-check of the verdicts
---------------------------

``plant-dev-2`` drew 120 faults with seed 20 over 13 units: 100 detected, 11 untestable and 9
blocked. Each is a copy of the final netlist with one pin tied, simulated by the capture
simulation at one thread, eight side by side (36 minutes).

.. code-block:: text

   planted faults: 119 agree, 1 disagree, 0 did not run
   FAIL miss: fault 141731 _075798_/B1 stuck-at-1 is blocked but the planted run failed at pattern 22
   PLANTED FAULTS FAIL (1 failures)

Every detected fault failed, 62 of them at the chain test and 10 at the TAP patterns. The one
miss is on the macro side of a read data selection (unit readers): ``B1`` is the inverse of
``test_mode``, so stuck at 1 it lets the macro's inverted read data into the selection while
``test_mode`` is 1. The generator takes the macro's read data as unknown and calls the fault
blocked. The simulation's macro model holds what the shifts wrote into it, and in pattern 22 that
word differed from the bypass word at a compared bit. On silicon the macro's content after a
load also follows from the patterns, so the fault may well be detected there too, but the
generator does not credit it. The verdict is conservative, and the cross-check, which asked that no
blocked fault fail, missed by this one fault.

The cross-check then judged the simulation under assumptions other than the generator's: the
generator takes each macro as a black box whose read data is unknown in every cycle, while the
simulation returned the words written by earlier patterns, an order that a tester need not keep.
The capture simulation now reads unknown data from the macros (``tb/checks/macro_unknown.sv``),
and the bench counts apart the mismatches whose output is 0 or 1 against the other value, which
are detections, from those whose output is unknown, which are not. A detected fault must give a
detection, a blocked one none (an unknown from the macros is what blocks it), and an untestable
one no mismatch at all. A fault that stops a clock leaves its flops at their power-up value,
which the simulation keeps unknown and which the generator credits only when the all-zero and
the all-one power-up states both show it; such a fault, when its run shows unknowns alone, runs
again from those two states and must fail in both (scripts guide, Scan test).

The fault-free run stays clean under the new model, and the same draw agrees throughout:

.. code-block:: text

   capture-dev-3, macros unknown:   3,036 patterns, 0 mismatches, 2,436,773 cycles   271 s
   capture-dev-3, power-up 0:       3,036 patterns, 0 mismatches                      304 s
   capture-dev-3, power-up 1:       3,036 patterns, 0 mismatches                      279 s
   plant-dev-3, seed 20:            planted faults: 120 agree, 0 disagree, 0 did not run
                                    PLANTED FAULTS PASS

Of the 100 detected faults, 83 failed with a known output from the unknown power-up state, and
17 showed only unknowns and failed from both power-up states: all 17 stop a clock (flop clock
pins, clock tree buffers, the register clock multiplexer and a TAP flop's clock). Each failed at
the generator's first pattern or before it. Fault 141731 gives unknowns at 779 compares from
pattern 4 and no detection, as its class says; the 8 other blocked and the 11 untestable faults
change no compared bit. With the held model (``--macro held``) the same fault gives 195
mismatches with a known output, the first at pattern 30, and the cross-check fails on it;
planted under the opposite class (``--selftest``) it shows no detection from either power-up
state, and the self-test passes. The hand-drawn cases' self-tests pass with the new rules, among
them two stopped TAP clocks of ``tap_small`` that now agree from both power-up states.

What was not checked
--------------------

Transition faults and capture at the functional rate are not covered, and the capture
simulation has no delays. The shift inputs change 5 ns after ``clk`` in the STIL, 1 ns after the
shift mode's port budget. Sign-off's shift-mode timing of ``so-release-7`` covers it: the worst
path from a tester input keeps +1.58 ns at SS (``reg_rst_n`` to ``axil_arready``), and the 12
endpoints under +1.0 ns are synchronizers' first stages fed by a flop. Possibly detected and not detected faults are not planted. A later change of the
generator (a stuck scan enable forced at the last load cycle as well as at the reset cycle) was
made after these views were written and is not in release 2.0. It detects 111 more shift-path
faults on a development netlist and 69 more on release 2.0's final netlist (98.47%), each of
them seen to fail in the capture simulation when planted; release 3.0 takes it in.
