Release 3.1
===========

Release 3.1 is the 1.2 GHz grade with one RTL change: a BIST run no longer counts in
``BIST_LOST`` an event whose list frame left whole as the run started. The RTL is synthesized and
laid out again with release 3.0's flow and settings, in release 3.0's outline, pins, bumps, grid,
reserved M7 tracks and LEF abstract. The floorplan check holds the starting utilization of 52%
again, which the layout misses.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What
   * - ``bench-3.1``
     - the bench's ``bist_trailer`` and ``bist`` runs in Verilator at 0.83333 ns, at
       ``NODE_FIFO_DEPTH`` 1 and 4, seeds 1 to 5, on release 3.0's RTL and on the mended RTL, and
       ``signoff run --only design,bench`` on both
   * - ``util-3.1``
     - four scratch syntheses of the mended RTL, each through placement and the floorplan check:
       the script as it is, higher effort, higher effort with area as the goal, the highest
       effort; a fifth without the registers kept by name
   * - ``lay31``
     - ``make layout THREADS=4`` on the new base netlist (``faad342``): the base layout to GDS
       and the empty patch, 7.5 minutes
   * - ``slack31``
     - ``signoff run --only slack,electrical,clocks`` on ``lay31``: setup +31.3 ps, hold +18.3 ps
   * - ``atpg-3.1``
     - the pattern generator on ``lay31``'s final netlist, 8 threads, 862 s; its views are
       ``views/scan``
   * - ``plant-3.1``
     - ``scripts/plant_faults --seed 31 --detected 100 --quiet 20 --jobs 4`` on the patterns of
       ``atpg-3.1``: 120 of 120 agree
   * - ``so-full-15``
     - ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` in the working tree at ``fac52f1``, which
       took ``lay31`` as its layout (the edits made during the run touched only the README and a
       comment): SIGNOFF PASS with 29 checks (frozen,
       antenna, levels, faults and record not applicable), the record written to
       ``runs/signoff.csv`` (``44db2fc``). ``make signoff`` ended with exit 0 in 60 minutes:
       every project check passed (the floorplan check open on its pending row), the scan views
       equal, the capture simulation without mismatch and the coverage over its floor.
   * - ``port-read-3.1``
     - ``scripts/port_slack.tcl`` on ``so-full-15``'s netlist and parasitics, each corner and mode
   * - ``drc-3.1-seeds``
     - ``signoff run ... --only drc [--seed N] -j 2`` on a copy of ``lay31``'s final layout (its GDS
       equal to ``so-full-15``'s), unseeded and with the seeds 112726, 44186, 66613, 77472, 94237,
       43676, 81701, 62416, 43644 and 78539: all pass, 252 of 252 windows
   * - ``so-release-10``
     - ``make signoff THREADS=4 SIGNOFF_ARGS=--release`` in a clean checkout of ``44db2fc``:
       SIGNOFF PASS with 30 checks and the record held (17 of 17); every project check passed, the
       floorplan check open on its pending row; the LEF pins equal, the patch timing passed, the
       scan views equal, the capture simulation found 0 mismatches in 2,967 patterns and the
       coverage met its floor; ``make signoff`` ended without failure in 86 minutes. Its final DEF
       and final netlist equal ``so-full-15``'s byte for byte.
   * - ``ocv-3.1``
     - ``scripts/ocv_share.tcl`` on ``so-full-15``'s netlist and SS parasitics, ``func``, ten
       endpoints

The BIST_LOST count
-------------------

The interface document counts in ``BIST_LOST`` every allocated slot whose frame had not ended, the
aborted frame included. The sequencer counted in step 0 of the mode change, from the slots that
were busy, not done and not done in that cycle. Its abort to the list output is registered, so in
step 0 the list output could still send an event's whole trailer, and the frame done of that
trailer reached the sequencer in step 1, after the count. The frame left whole and was counted as
well.

The bench's new ``bist_trailer`` run sends one event of two candidates from every region (a frame
of 16 candidates), measures when its trailer leaves without a run, and then raises the BIST request
through the TAP 1 to 10 cycles before that trailer, one position a run. On release 3.0's RTL:

.. list-table::
   :header-rows: 1

   * - Position
     - Frame
     - ``EVENTS_OUT``
     - ``BIST_LOST``
   * - 1 to 5
     - whole, N = 16
     - +1
     - +0
   * - 6
     - whole, N = 16
     - +1
     - +1, the fault
   * - 7 to 10
     - aborted after 16, 14, 12 and 10 candidates
     - +1
     - +1

The sequencer now counts in step 1 and leaves out the slots whose frame done came in step 0 or
step 1. The abort reaches the list output in step 1, so no whole trailer leaves after step 0, and
the aborted trailer reports its frame done in step 2, so the aborted frame is still counted. Four
flops hold step 0's frame-done matches. With the change, position 6 gives ``BIST_LOST`` +0 and the
other positions are as before, at depth 1 and 4 and seeds 1 to 5 (``bench-3.1``). The register
check of every bench run now holds ``BIST_LOST`` exactly, where it had allowed one more for a frame
that ended as a run started. ``signoff run --only design,bench`` failed on release 3.0's RTL at
the ``bist`` run, which ends with the same sweep, and passed 17 of 17 on the mended RTL.

At depth 4 the ``bist`` run fails on both RTLs in two of its older steps, "the BIST run did not
close an open frame" and "did not abort the frame of the timed-out event": at that depth the frames
have ended before the run starts, which the steps do not expect. Sign-off runs the bench at depth 1.

Starting utilization
--------------------

The floorplan check allowed 55% for release 3.0. It now holds the requirements' 52%, and a layout
over it stands on the pending list. The check reads the pending list itself: a failed check whose
key is listed is reported as open, and a listed check that passes fails, so that its row is
removed. It was seen to fail with an empty list, to report open with the row, and to fail on a
copy of itself with a 60% bound and the row.

The outline was sized to 52% at the freeze, when release 1.4 read 51.37%. Release 2.0's test logic
(the bypass, 90 um2) and the mapping that prices pin load (89 um2) took it to 52.98%, and the
1.2 GHz netlist to 53.26% in release 3.0. Release 3.1 reads 53.05%, 1.05 points or 224 um2 over.
Three attempts were made in ``util-3.1``:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells with the macros
     - Utilization
   * - the script as it is (the base netlist)
     - 54,302
     - 53.05%
   * - higher effort; highest effort
     - the same netlist: the tool kept its default build, rating the others 0.4% and 0.6% worse in
       period and area
     - 53.05%
   * - higher effort with area as the goal
     - the same netlist: the area builds rated 1.9% and 2.6% worse
     - 53.05%
   * - registers not kept by name
     - 52,749
     - 52.56%

Without the registers kept, sign-off's register check can't follow the netlist, and the figure
is still over. The flops take about 4,680 um2 and the macros 2,247 um2 of the 11,309 um2 counted, so 52%
needs a larger outline or less logic. The outline is frozen and the function stays, so the figure
is listed as a miss (``tb/pending``, key ``utilization``).

Figures against release 3.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (``so-full-14``)
     - Release 3.1 (``so-full-15``)
   * - Setup, every mode and corner
     - +34.7 ps (func, SS)
     - +31.3 ps (func, SS)
   * - Hold, every mode and corner
     - +17.8 ps (func and shift, FF)
     - +18.3 ps (func and shift, FF)
   * - Setup endpoints under +50 ps at SS, func
     - 1,043; 5,480 under +80 ps
     - 1,790; 5,685 under +80 ps
   * - Hold endpoints under +50 ps at FF
     - 20,660 in func and 20,683 in shift
     - 20,498 in func and 20,181 in shift
   * - OCV share of the worst setup path, SS
     - 45.2 ps (+34.7 ps with the derates, +79.9 ps without)
     - 40.9 ps (+31.3 ps with the derates, +72.2 ps without, ``ocv-3.1``)
   * - Power at the workload, SS
     - 31.50 mW, 15.96 mW in the macros, 26.25 pJ a core cycle
     - 31.36 mW, 15.96 mW in the macros, 26.13 pJ a core cycle
   * - Standard-cell leakage, SS (``scripts/power_breakdown``)
     - 422.8 uW, 237.8 uW of it in SLVT cells
     - 429.4 uW, 242.9 uW of it in SLVT cells
   * - Hold buffers
     - 3,640, 1,002 on scan shift paths
     - 3,592, 914 on scan shift paths, 1,964 on the region inputs
   * - SLVT share
     - 4.41% (2,869 of 65,053 standard cells)
     - 4.91% (3,198 of 65,110 standard cells)
   * - Clock-path slew, SS, TT, FF
     - 50.0, 39.3, 37.4 ps
     - 51.7, 46.1, 45.5 ps, at the register port's staging gate
   * - ``clk`` insertion and skew, SS and FF (final stage's report)
     - 263.6 to 297.7 ps (34.2 ps), 151.7 to 176.0 ps (24.3 ps)
     - 253.6 to 288.6 ps (35.1 ps), 141.1 to 167.8 ps (26.8 ps)
   * - ``reg_clk`` insertion and skew, SS and FF
     - 290.7 to 303.3 ps (12.6 ps), 170.9 to 179.4 ps (8.5 ps)
     - 254.4 to 272.4 ps (17.9 ps), 147.6 to 164.3 ps (16.8 ps)
   * - Clock skew and port skew, SS (sign-off)
     - 29.3 and 15.0 ps
     - 29.8 and 16.3 ps
   * - Clock window at FF, how far ``reg_clk`` may lead and lag ``clk`` (budget 31.4 and 28.2 ps)
     - 34.1 and 29.3 ps (``port-read-3.0``)
     - 34.2 and 30.4 ps (``port-read-3.1``)
   * - Port slack, region inputs and ``scan_in``, setup at SS and hold at FF
     - 55.7 and 23.4 ps, 59.9 and 26.6 ps
     - 70.5 and 19.8 ps, 84.4 and 22.4 ps
   * - Port slack, list output, setup and hold
     - 174.4 and 55.0 ps
     - 64.9 and 54.9 ps, from the core reset synchronizer through repair buffers to
       ``list_tvalid``
   * - Static drop, VDD and VSS, sign-off
     - 1.88% and 1.89%
     - 1.87% and 1.89%
   * - Static drop, project estimate on the placed layout
     - 1.55% and 1.44%
     - 1.55% and 1.45%
   * - Synthesized cells
     - 54,732 and the 8 macros
     - 54,294 and the 8 macros
   * - Standard-cell area
     - 9,872.8 um2
     - 9,839.6 um2
   * - Utilization at the floorplan
     - 53.26%
     - 53.05%, over 52%
   * - Global routing
     - 43 tracks over the adjusted capacity on 35 edges, all with free tracks
     - 44 tracks over the adjusted capacity on 40 edges, all with free tracks; detailed routing
       without violation
   * - Placed standard cells
     - 65,053
     - 65,110
   * - Spares
     - 65 groups, 1.641%, every cell within 20 um
     - 60 groups, 1.520%, every cell within 19.14 um, all free
   * - Routed wire
     - 380,677 um
     - 379,531 um
   * - Event period, first-out latency
     - 97.62 and 10 cycles
     - 97.62 and 10 cycles
   * - RTL coverage, lines and branches
     - 99.1% and 98.3%
     - 99.1% and 98.3%
   * - Mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
   * - Scan test coverage, collapsed
     - 98.58%
     - 98.51%
   * - Scan patterns and test time
     - 2,888, 23.18 ms
     - 2,967, 23.82 ms
   * - LEF abstract
     - equal to release 2.0's, byte for byte
     - equal to release 3.0's, byte for byte

Setup lost 3.4 ps against release 3.0, and the worst path is now the enable of a region front
end's clock gate behind the sequencer's admission (``clockgate__116/ENA`` from
``u_region_in[0].in_data[1]``), with the admission's slot and refusal registers close behind
(+31.9 to +35.5 ps). The ECO aims at 36 ps on its own wires and stops where its steps cost more
area than they gain, as in release 3.0. It left this path at +24.1 ps on its wires, and sign-off's
extraction reads +31.3 ps. The clock-path slew rose at TT and FF. It reads
worst at the register port's staging gate and stays under the 55 ps aimed at in every corner.

The mutant runs draw from the RTL's text, so the change drew other mutants. The two survivors of
release 3.0 (a queue push and a reader completion stuck at 1) survive again. A third control
mutant survives: the list output's frame done stuck at the trailer alone, without the abort's.
The sequencer takes no frame done while a BIST mode change lasts, and the aborted trailer's frame
done arrives in step 2, after the count, so no port or register can see it. A third unit invariant
(``tb/unit/invariants.sv``) holds the frame done to every trailer beat, aborted ones included, and
``tb/unit/run_invariants.sh`` sees it fail the ``bist`` run on a copy of the RTL with this mutant,
while the bench alone passes that copy.

Scan test
---------

.. list-table::
   :header-rows: 1

   * - Class, collapsed
     - Release 3.0
     - Release 3.1
   * - detected
     - 309,746
     - 310,396
   * - untestable: tied, unused, redundant
     - 533, 6,780, 5,238
     - 533, 6,260, 5,451
   * - blocked: held, shadow
     - 79, 3,574
     - 93, 3,730
   * - possibly detected
     - 741
     - 787
   * - not detected: aborted, other
     - 73, 4
     - 74, 3
   * - test coverage, fault coverage
     - 98.58%, 94.79%
     - 98.51%, 94.83%

The 16 chains hold 15 of 801 flops and one of 758, and the test takes 2,967 patterns: the chain
test, 2 TAP patterns, 1,256 random and 1,708 from the solver, 2,379,532 cycles of the scan clock and
1,098 of ``tck``, 23.82 ms at 100 MHz. The floor of 98% holds, and the 99% aimed at is missed for
release 3.0's reasons. The capture simulation of ``so-full-15`` ran all 2,967 patterns serially
through the chains of the final netlist, with the macros' read data unknown, and found 0 mismatches
over 2,381,435 cycles. ``plant-3.1`` drew 120 faults with seed 31 over 13 units: 100 detected, 11
untestable and 9 blocked, and all 120 agree with their class. 19 of them show unknowns only from an
unknown power-up state and were judged from both uniform power-up states.

DRC
---

Sign-off's DRC runs the deck on 51 of the die's 252 windows, and ``--seed`` draws others. A seed's
windows follow the layout, so release 3.0's seeds were not reused. A scratch script outside the
project predicted each seed's windows from the final layout, and its prediction matched the
windows that the unseeded run and three seeded runs wrote. Ten seeds were chosen from it to cover
the die with the unseeded run. The 11 runs went to the end, each passed with no marker beyond the
rules that stock blocks break too, and ``scripts/drc_windows.py`` counts 252 of 252 windows from
the runs' own window files.

Not done
--------

- No transition-fault patterns and no capture at speed, as in release 3.0.
- The tree kept eight levels.
- The starting utilization of 52% is missed (above).
- The ``bist`` run fails at depth 4 in two older steps (above).
