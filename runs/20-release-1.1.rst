Release 1.1: power and area recovery
====================================

Stage: sign-off. The partial run ``so-int-1`` (slack, electrical, clocks, power and drop) judged
the layout of the merged changes in the working tree. In a clean checkout of commit ``3d64715``,
``make signoff THREADS=4 SIGNOFF_ARGS="--release --record"`` built the same layout byte for byte,
the project's checks and the views, and then stopped, because sign-off takes the record only in a
run of its own. The whole run ``so-full-9`` (``signoff run -j 8 --record``) then judged that
layout and recorded the figures, which commit ``62dc5df`` holds. The same checkout was brought to
``62dc5df`` by a fast-forward, and the release run ``so-release-3`` (``make signoff THREADS=4
SIGNOFF_ARGS=--release``) found the layout and views up to date, ran the project's checks again
and compared the figures with the record. Further: the power breakdown of ``so-full-9`` by
``scripts/power_breakdown``, and the seeded DRC runs ``drc-1.1-seed-N`` on the same layout.

Release 1.0 clocked most flops of the merge nodes, the region front ends and the list output in
every cycle, although at the workload their registers change in 2 to 64% of cycles (run record
Clock gating of the merge, front-end and list output registers). Its scan chains were ordered
before the clock tree, so neighbours on a chain hung under different leaf buffers, and 4,713 hold
buffers fixed shift-mode hold on scan-in pins (run record Power breakdown of the release layout).
Release 1.1 gates those register groups at their load conditions (54 new clock gates, reviewed in
the design review's section Gated merge, front-end and list output clocks), stitches the chains
again along the clock tree before hold repair, and swaps cells that keep 35 ps of setup slack on
the extracted wires to a slower threshold in the final ECO (run record Hold buffers and area after
the tree). The outline, the pins, the bumps and the grid are those of release 1.0.

``so-full-9`` ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   figures: ... synth_cells=51275 ... cell_area_um2=9346.6 ... power_mw=27.711 ...
   SIGNOFF PASS komatiite_mrg: 29 passed; not applicable: frozen, antenna, levels, faults, record

``so-release-3`` ran the project's checks again (scan shift, reset X, layout checks, clock slew,
drop estimate, pin tables and the LEF check, all passing) and ended:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS komatiite_mrg: 30 passed; not applicable: frozen, antenna, levels, faults
   goals: pass power_mw: 27.711 (at most 30.4)

``signoff/excerpts/so-release-3.txt`` holds the excerpt. CI (``.ci/run``) failed at ``3d64715`` in
the floorplan check, whose utilization bound was two-sided: the frozen outline was sized to 52% at
RTL freeze, and the gated registers leave 50.72% of it filled. The bound is now one-sided (at most
53%, commit ``9adbc4c``), and CI passed on clean clones of ``9adbc4c`` and ``62dc5df``.

Before and after
----------------

Release 1.0 figures come from ``so-full-8`` and its power breakdown. Release 1.1 figures come from
``so-full-9`` and its power breakdown, and ``so-int-1`` gave the same on the same layout. The
placed drop estimate and the clock-path slew are those of the project's checks in ``make
signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Power at the workload, SS
     - 33.76 mW
     - 27.71 mW (goal at most 30.4)
   * - Macros
     - 14.40 mW
     - 14.40 mW
   * - Flops (12,839)
     - 9.67 mW
     - 5.97 mW
   * - Clock tree buffers and inverters
     - 4.49 mW (721)
     - 2.83 mW (710)
   * - Clock gates
     - 1.03 mW (297)
     - 1.28 mW (351)
   * - Hold buffers
     - 0.50 mW
     - 0.28 mW
   * - Other logic
     - 3.66 mW
     - 2.97 mW
   * - Leakage, all cells and macros
     - 1.460 mW
     - 1.378 mW
   * - Leakage, standard cells
     - 428.8 uW
     - 347.1 uW
   * - Standard-cell area
     - 9,825.4 um2
     - 9,346.6 um2
   * - Instances
     - 65,709
     - 60,277
   * - SLVT share
     - 4.20%
     - 2.25%
   * - Hold buffers
     - 8,432
     - 4,003 (target at most 4,216)
   * - Worst setup, every mode and corner
     - +39.8 ps
     - +41.1 ps (``func`` at SS)
   * - Worst hold, every mode and corner
     - +17.8 ps
     - +17.2 ps (FF, both modes)
   * - Static drop at sign-off, VDD and VSS
     - 1.78% and 1.85%
     - 1.70% and 1.68%
   * - Drop estimate at 1.5 mW a macro, placed
     - 2.11% and 2.08%
     - 1.52% and 1.40%
   * - Clock-path slew at SS (``scripts/clock_slew``)
     - 51.7 ps
     - 58.9 ps (limit 60)

Power by unit, in mW at the workload (the clock tree row holds the tree's own cells):

.. code-block:: text

   unit                  1.0      1.1
   leaf nodes          3.978    1.854
   middle nodes        2.440    1.444
   root node           1.401    1.074
   region inputs       3.482    3.117
   sequencer           1.052    0.954
   readers             1.383    1.335
   staging and macros 14.761   14.684
   list output         0.693    0.353
   registers           0.038    0.040
   clock tree          4.494    2.825

Hold buffers by the class of path they fix:

.. code-block:: text

   class                    1.0     1.1
   scan shift              4713     555
   functional within clk   1111     454
   region inputs           1965    2023
   register port            639     966
   other                      4       5
   all                     8432    4003

The region inputs keep their minimum input delay of 0, which is the interface's budget, so their
2,023 buffers stay. The register port's count rose from 639 to 966, a cause that was not traced;
the total stays inside the target.

What is thin or open
--------------------

The clock-path slew at SS is 58.9 ps against the 60 ps limit, at the input of one leaf buffer
(``clkbuf_leaf_19_clk``), where release 1.0 read 51.7 ps. The worst enable of the new gates has
+38.8 ps at SS (the skid gate), among the tighter endpoints. Two new control mutants in the front
end survive sign-off's mutant runs, which use only the top-level testbench, and a unit bench
catches them (``tb/README.rst``).

DRC of the new layout
---------------------

A seed draws the same windows on this die's grid from one layout to the next for the most part,
so the seeds that had covered release 1.0's layout were chosen again, 23 of them by a greedy cover
of their windows (runs ``drc-1.1-seed-N``, ``-j 2`` in three to five lanes). Each passed, with
39,938 to 44,186 markers in 12 to 16 of the rules that stock blocks break too, which are not
judged. ``scripts/drc_windows.py`` counted them with ``so-full-9``:

.. code-block:: text

   windows checked at least once: 240 of 252 (95.2%)
   unchecked (column, row): (6,0) (1,1) (13,13) (13,15) (10,16) (11,16) (1,17) (4,17) (5,17) (9,17) (10,17) (13,17)

The draw was not quite the same on this layout, so some windows that a seed had reached on the
old layout stayed out. Four more seeds aimed at them (474, 187, 22 and 11) ran to the end and
passed, but their windows were not counted in the time given, so the count above leaves them
out. DRC over every window of the new layout is therefore not done.
