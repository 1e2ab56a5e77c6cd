Synthesis: inputs on one net
============================

Stage: synthesis, taken through placement and the ECO, release 2.0. The base netlist of release
1.2 holds 10,010 cells with two or more inputs on one net. Of their joins, 11,030 leave a pin
that does nothing for the function, and these give 22,083 of the faults that the scan generator
proves redundant within their cell. The synthesis script now prices pin load so that the joins
no longer pay. The runs below synthesize the same RTL (``rtl/`` of main, ``NODE_FIFO_DEPTH`` = 1):

.. list-table::
   :header-rows: 1

   * - Run
     - What
   * - ``before``
     - ``make -f flow/flow.mk eco FLOW_VARIANT=before`` in a clean export of ``7eb7884``
   * - ``after``
     - the same with the synthesis script of ``71052e1``, which gives the same netlist byte for
       byte when run again
   * - ``pin0.5``, ``pin0.75``, ``pin1.5``, ``noao32``, ``remap``
     - synthesis only, with the settings of the table under Settings tried

Cause
-----

``scripts/joined_inputs.py`` counts the joins by cell and pins and calls a join wasted when one
of its pins can be stuck at 0 or 1 without changing the cell's function of its distinct nets.
On the committed base netlist:

.. code-block:: text

   cell         pins         beside               count  verdict
   AO32x1       A2=A3        -                     6030  wasted
   AO332x1      A2=A3        -                     1284  wasted
   AO332x1      B2=B3        -                      998  wasted
   OA332x1      A2=A3        -                      750  wasted
   OA332x1      B2=B3        -                      668  wasted
   OA331x1      A2=A3        -                      505  wasted
   OA331x1      B2=B3        -                      434  wasted
   AO32x1       A1=B1        -                      429  needed
   joined_inputs: wasted joins 11030 (in 8929 cells), needed joins 1507, not judged 0

The pairs of AO332x1, OA332x1 and OA331x1 in the table add up to 4,639. An AO32x1 with ``A2`` and ``A3`` on one net computes an AO22. A join across two terms, such as
``A1`` and ``B1`` of AO32x1, computes ``A1 (A2 A3 + B2)``, which no single cell of the list
offers, and none of its faults is redundant, so these are left alone.

The joins are an area choice of the mapper, which may tie inputs of a wider cell together
wherever that cell is the smaller. In the kit the wider cells are often the smaller ones, and the
smaller AOI and OAI cells are barred by the flow's ``*xp*`` pattern in ``DONT_USE``:

.. list-table::
   :header-rows: 1

   * - Function
     - Cell with a join
     - Cell without
   * - ``A1 A2 + B1 B2``
     - AO32x1, 0.117 um2
     - AO22x1, 0.131 um2
   * - ``A1 A2 A3 + B1 B2 + C1 C2``
     - AO332x1, 0.160 um2
     - AO322x2, 0.219 um2
   * - ``(A1 + A2)(B1 + B2 + B3) C1``
     - OA331x1, 0.146 um2
     - none

The saving is not free. At SS (RVT, 20 ps input slew, 1 fF load) AO22x1 switches in 43.8 ps and
the joined AO32x1 in 50.5 ps, its joined pins load the net with 0.81 fF against 0.38 fF for one
pin of AO22x1, and AO22x1 leaks about 6% less. Synthesis prices pin load at 0.25 by default,
too little to outweigh 0.015 um2 of area, so it took the join almost everywhere.

Fix
---

``tools/synth.tcl`` prices pin load at 1. The setting acts on the cost of every cell choice, not
on these cells alone, and does not depend on the RTL. ``DONT_USE`` and the flow are unchanged.

Results
-------

Synthesis figures are those of synthesis's own report, and the leakage of the synthesized
netlist is OpenROAD's report at SS on the netlist alone. Placement figures
are timed by the layout tool on ``3_place.odb`` with placement wire estimates and ideal clocks.
ECO figures are the ECO's own, on extracted wires. Leakage is that of the standard cells at SS
from the layout tool's power report elsewhere, with the macros' 1.03 mW left out. Area counts the standard
cells without taps and fill.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``before``
     - ``after``
   * - Cells from synthesis (8 macros among them)
     - 51,197
     - 52,751
   * - Standard-cell area from synthesis
     - 7,484.9 um2
     - 7,661.0 um2 (+2.35%)
   * - Wasted joins (cells)
     - 11,569 (9,146)
     - 1,362 (913)
   * - Needed joins
     - 1,243
     - 880
   * - Faults, full list (collapsed)
     - 413,356 (251,354)
     - 396,332 (233,548)
   * - Faults redundant within their cell
     - 23,158
     - 2,735
   * - Leakage of the synthesized netlist
     - 380.8 uW
     - 337.0 uW
   * - Worst setup slack, synthesis's estimate of the layout
     - -45 ps
     - +1 ps
   * - Worst setup slack after placement, functional and shift mode
     - -26.4 ps (TNS -48.0 ps) and +735.7 ps
     - +37.2 ps and +740.1 ps
   * - Leakage after placement (LVT, RVT, SLVT cells)
     - 425.0 uW (9,578, 42,356, 4,305)
     - 589.0 uW (10,778, 40,311, 6,593)
   * - ECO setup and hold, functional mode
     - 34.3 ps and 18.4 ps
     - 34.6 ps and 12.0 ps
   * - ECO setup and hold, shift mode
     - 746.3 ps and 18.4 ps
     - 750.1 ps and 11.2 ps
   * - Hold buffers (tree, global route, ECO)
     - 3,627 (2,572, 915, 140)
     - 3,830 (3,048, 782, 0)
   * - Instances and standard-cell area after the ECO
     - 61,086 and 9,447.6 um2
     - 62,372 and 9,608.9 um2 (+1.7%)
   * - Leakage after the ECO (LVT, RVT, SLVT cells)
     - 362.8 uW (4,193, 55,356, 1,537)
     - 348.9 uW (4,086, 56,881, 1,405)
   * - Routed wire and router DRC
     - 379,391 um, 0
     - 365,720 um, 0

The cells that changed most:

.. list-table::
   :header-rows: 1

   * - Cell
     - ``before``
     - ``after``
   * - AO22x1
     - 60
     - 7,343
   * - AO32x1
     - 9,727
     - 3,786
   * - AO221x1
     - 1,480
     - 2,678
   * - AO332x1
     - 1,242
     - 165
   * - OA332x1
     - 1,263
     - 131
   * - AO222x2
     - 175
     - 764
   * - AND2x2
     - 1,489
     - 2,238
   * - INVx1
     - 12,271
     - 13,025

The wasted joins that stay are mostly OA331x1 (914 of 1,362), whose joined function has no cell
of its own in the list, then AO332x1 (138), AO221x1 (113), AO32x1 (83) and AO331x1 (70).
``NODE_FIFO_DEPTH`` stays 1, which is still nearest the 50,000 cells of the requirements.

The leakage rise at placement is the flow's repair at the floorplan, which times the netlist on
wire loads before placement has buffered the nets of high fan-out that synthesis leaves to it.
On ``after`` it found 124 endpoints late by up to 40 ps and resized 14,360 cells, many of them to
faster thresholds, where ``before`` showed none. The ECO's leakage recovery takes these back
(5,606 cells to RVT and 420 from SLVT to LVT, against 4,197 and 392 on ``before``), and the
routed design leaks 13.9 uW less than before.

Paths
-----

Synthesis's estimate named the path from ``u_region_in[0].in_data[0]`` to the enable of a clock
gate on ``before`` (-45 ps), and from ``u_sequencer.slot_event[2][3]`` to
``u_sequencer.refused[0]`` on ``after`` (+1 ps). After placement the worst functional path of
``before`` is the carry of ``u_region_in[0].word_count``, which ends in a joined AO32x1:

.. code-block:: text

     3    2.1   53.2   28.9  778.8 ^ _083123_/Y (NOR2x1_ASAP7_75t_R)
     2    1.3   26.0   25.0  803.9 v _083128_/Y (NAND2x1_ASAP7_75t_R)
     1    0.5   20.6   58.5  862.4 v _083129_/Y (OA211x2_ASAP7_75t_R)
     1    0.6   17.7   45.1  907.5 v _083130_/Y (AO32x1_ASAP7_75t_R)
                17.7    0.0  907.5 v u_region_in[0].word_count[14]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                             -26.4   slack (VIOLATED)

That of ``after`` runs from ``u_region_in[7].overflow_count[0]`` to ``overflow_count[9]`` with
37.2 ps to spare. In shift mode both are bounded by the path from ``u_tap.request_q`` to
``u_mbist.u_request_sync.meta_q`` under its delay limit, and the worst path within ``clk`` ends at
``list_tvalid`` (+1,424.7 ps and +1,510.8 ps). The ECO reads:

.. code-block:: text

   before  ECO: func mode after repair, setup 34.276 ps, hold 18.418 ps, 0 limit violations
   after   ECO: func mode after leakage recovery, setup 34.607 ps, hold 12.036 ps, 0 limit violations
   after   ECO: nothing to repair in func mode

Settings tried
--------------

Each was synthesized once from the same RTL. Area includes the macros' 2,201.5 um2.

.. list-table::
   :header-rows: 1

   * - Setting
     - Cells
     - Area
     - Wasted joins
     - Estimated slack
   * - pin load at 0.25 (``before``)
     - 51,197
     - 9,686.4 um2
     - 11,569
     - -45 ps
   * - pin load at 0.5
     - 51,852
     - 9,788.6 um2
     - 5,047
     - +2 ps
   * - pin load at 0.75
     - 52,521
     - 9,872.0 um2
     - 1,544
     - -44 ps
   * - pin load at 1 (``after``)
     - 52,751
     - 9,862.5 um2
     - 1,362
     - +1 ps
   * - pin load at 1.5
     - 54,410
     - 9,979.1 um2
     - 1,303
     - +3 ps
   * - AO32x1 added to ``DONT_USE``
     - 50,841
     - 9,787.9 um2
     - 6,736
     - -45 ps
   * - each joined AO32x1 of ``before`` swapped for AO22x1 after mapping
     - 51,197
     - 9,775.1 um2
     - 5,483
     - not timed

Barring AO32x1 moves the joins to AO332x1 and OA332x1. The swap after mapping is the smallest
change to the netlist, but it reaches only the AO32x1 joins, because AO332x1 and OA331x1 have no
right-sized cell that is not larger still, and it would add a step outside synthesis that its
stages do not describe. A price of 1 removes the most joins for the least area of those tried.

The release 2.0 RTL
-------------------

The release 2.0 RTL adds the macros' test bypass. Synthesized at prices of 1 and 0.75 (runs
``rtl20`` and ``p075``), it gave:

.. list-table::
   :header-rows: 1

   * - Setting
     - Cells
     - Area
     - Wasted joins
     - Estimated slack
   * - pin load at 1
     - 54,528
     - 10,024.6 um2
     - 1,482
     - -44 ps
   * - pin load at 0.75
     - 53,702
     - 9,995.1 um2
     - 1,525
     - +4 ps

Between prices of 0.75 and 1 the differences follow the RTL rather than the price: on the release
1.4 RTL 0.75 was the larger, and on the release 2.0 RTL it is the smaller. At a price of 1 the
floorplan check read 53.13% of the frozen core (139.6 um2 of spares included), against at most
53%. At 0.75 it reads 52.98% with 144.6 um2 of spares, so ``tools/synth.tcl`` prices pin load at
0.75, and the base netlist of release 2.0 is that synthesis (53,702 cells with the 8 macros, at
``NODE_FIFO_DEPTH`` 1). The joins removed are nearly the same.

Equivalence
-----------

``make -f flow/flow.mk equivalence FLOW_VARIANT=after`` proved the placed netlist equal to the RTL
(exit 0, 33 s). ``make equivalence``, which proves the base's placed design with the patch's
pins moved and now takes its hints from the new synthesis, also passed (3 minutes).

The count
---------

``scripts/joined_inputs.py NETLIST`` prints the table above; ``--faults`` builds the scan
generator's fault model of the netlist and runs its in-cell redundancy proof without tracing
chains, leaving out unused faults and faults at a tie cell's value as the generator does;
``--max-wasted N`` fails above N wasted joins; ``--json`` writes the counts. On the final netlist
of release 1.3 it gives the generator's fault list exactly (502,914 faults, 330,570 collapsed)
and 21,752 in-cell redundant faults, 4 more than the generator, which classes faults held by the
test protocol first. It was seen to fail on the base netlist with ``--max-wasted 0`` (exit 1) and
on a netlist with an unknown cell (exit 2):

.. code-block:: text

   joined_inputs: FAIL: 11030 wasted joins, at most 0 allowed
   joined_inputs: cannot run: no Liberty cell AO99x1

What was not checked
--------------------

No sign-off run was made on either layout, and neither was taken past the ECO, so there is no
final slack, drop, DRC by window or GDS. Each setting was built once, and run-to-run spread was
not measured. The scan generator was not run on a new final netlist. Redundant faults are outside
the test coverage of the specification (Scan test), so the fix raises fault coverage and leaves
test coverage to the test points of release 2.0. ``cone-diff`` was not run on the new synthesis. Hold in both modes fell by
about 6 ps at the ECO and stays above the ECO's 10 ps margin; sign-off's hold was not run.
