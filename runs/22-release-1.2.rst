Release 1.2: spare cells and the margins of 1.1
===============================================

Stage: sign-off. In a clean checkout of commit ``509172a``, ``make signoff THREADS=4
SIGNOFF_ARGS=--record`` built the layout, the project's checks and the views, and the whole run
``so-full-10`` judged the layout and recorded its figures. The same checkout, brought to commit
``cab14be`` by a fast-forward, ran ``make signoff THREADS=4 SIGNOFF_ARGS=--release``
(``so-release-4``), which found the layout and views up to date, ran the project's checks again
and compared the figures with the record. Further: the power breakdown of ``so-full-10`` by
``scripts/power_breakdown``, and the seeded DRC runs ``drc-1.2-seed-N`` on the same layout.

Release 1.1 had no spare cells, so a logic fix after the base layers would have needed new base
layers. Release 1.2 adds 55 spare groups at the placement stage (``flow/spares.tcl``), on the
1.1 floorplan, and the specification's section Spare cells gives the mix and the spread. It also
takes in the two clock-tree fixes of run record Clock tree margins for release 1.2: a bound of
65 um on the tree's nets, and a delay on ``reg_clk`` ahead of the register clock mux. The RTL,
the testbench, the outline, the pins, the bumps, the grid and the LEF abstract are those of 1.1.

The clean checkout built the development layout's DEF byte for byte. Its GDS differs only in the
dates of the library and cell headers (304 of 9,795,335 records), so the seeded DRC runs on the
development layout judge the release layout.

``so-full-10`` ended:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  slack        48 of 48 items passed, 368 s
   PASS  gatesim      24 of 24 items passed, 762 s
   PASS  drc          3 of 3 items passed, 766 s
   PASS  ir           2 of 2 items passed, 797 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... synth_cells=51275 ... cell_area_um2=9405.6 ... power_mw=27.884 ... setup_slack_ns=0.040437 hold_slack_ns=0.012298 ...
   SIGNOFF PASS komatiite_mrg: 29 passed; not applicable: frozen, antenna, levels, faults, record

``so-release-4`` ran the project's checks again (scan shift, reset X, layout checks, clock slew,
drop estimate, pin tables, spares and the LEF check, all passing) and ended:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS komatiite_mrg: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff/excerpts/so-full-10.txt`` and ``signoff/excerpts/so-release-4.txt`` hold the excerpts.
A clean checkout of release 1.1's commit ``62dc5df``, built by ``make layout`` with the same
tools, gave the DEF of ``so-full-9`` byte for byte.

Spare cells
-----------

The placement hook laid 54 groups on the lattice of 16 um and added one where row points lay
beyond 19.5 um of every kind of one group:

.. code-block:: text

   Spares: 54 groups on the lattice of 16.0 um
   Spares: group 55 added at 11.16 107.865 um for 14 row points out of reach
   Spares: 55 groups, inv 220 buf 110 nand2 110 nor2 110 aoi21 110 oai21 110 xor2 55 xnor2 55 ao22 110 sdff 55 icg 55 tie 165, 137.1 um2
   Placement: 55 unclocked register pins, all of them tied clocks of spare flops

The spare check of ``make signoff`` (``scripts/spares.py``) then read on the final layout:

.. code-block:: text

   PASS the count of every kind equals the table's
   PASS every spare input is tied to a tie cell of its own group (2475 inputs, 0 not)
   PASS every spare output is open (1100 outputs, 0 not)
   PASS no spare flop or clock gate takes a clock net (110 cells, 495 pins, 0 on a clock net)
     worst distance 19.467 um at _059046_ (28.944, 16.605) um
   PASS every standard cell lies within 20 um of a group holding every kind (0 beyond)
   PASS spares take 1.458% of the standard-cell area, 1 to 2% wanted

Its self-test failed, as it must, on copies of the DEF with one spare removed, with a spare input
moved onto another group's tie, and with a spare flop's clock on ``clk``. The first spared layout
placed the group's cells in the order of the kinds and left its worst cell 19.93 um from a
complete group. Placing the widest cells first and adding groups at 19.5 um gave the margin above
with no more groups.

The spares needed no exception in sign-off, and no ``allow`` entry. Three readers of the layout
did report them. The timer of the layout flow reports the spare flops' tied clocks as unclocked
register pins, so the placement check and the constraint check of the flow now accept unclocked
pins only where they are tied clocks of spare flops (``flow/unclocked.tcl``), and that test was
seen to fail on a real flop's clock cut and on a spare flop's clock moved off its tie. Sign-off's
``constrained`` check passed without any change. The project's scan shift and reset checks
exclude the spare flops by name and tie, and the floorplan check leaves them out of its chain
count. A first routed layout named each tie net like its tie cell, which no Verilog reader
accepts (``spare_g01_tie_1`` was both a wire and a cell), so the nets are now
``spare_gNN_low_M``.

Before and after
----------------

Release 1.1 figures come from ``so-full-9`` and its power breakdown, release 1.2 figures from
``so-full-10`` and its power breakdown. The placed drop estimate, the clock-path slew and the
spare figures are those of the project's checks in ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Spare cells
     - none
     - 55 groups: 220 inv, 110 each of buf, nand2, nor2, aoi21, oai21 and ao22, 55 each of
       xor2, xnor2, sdff and icg, 165 tie cells
   * - Spare area and share of the standard-cell area
     - none
     - 137.1 um2 (7.2 um2 of it tie cells), 1.458%
   * - Worst distance of a cell from a complete group
     - none
     - 19.47 um (at most 20)
   * - Standard-cell area
     - 9,346.6 um2
     - 9,405.6 um2
   * - Leakage, standard cells
     - 347.1 uW
     - 411.6 uW, 10.6 uW of it in spares
   * - Leakage, all cells and macros
     - 1.378 mW
     - 1.443 mW
   * - Power at the workload, SS
     - 27.71 mW
     - 27.88 mW (goal at most 30.4)
   * - Macros
     - 14.40 mW
     - 14.40 mW
   * - Flops (12,839 clocked)
     - 5.97 mW
     - 5.97 mW
   * - Clock tree buffers and inverters
     - 2.83 mW (710)
     - 2.86 mW (727)
   * - Clock gates
     - 1.28 mW (351)
     - 1.29 mW (351)
   * - Hold buffers
     - 0.28 mW
     - 0.29 mW
   * - Spares and their tie cells
     - none
     - 0.011 mW (1,265)
   * - Other logic
     - 2.97 mW
     - 3.06 mW
   * - Hold buffers
     - 4,003
     - 3,349 (at most 4,216)
   * - SLVT share
     - 2.25%
     - 3.44% (at most 28%)
   * - Worst setup, every mode and corner
     - +41.1 ps
     - +40.4 ps (``func`` at SS; at least +30)
   * - Worst hold, every mode and corner
     - +17.2 ps
     - +12.3 ps (``func`` at FF; at least +10)
   * - Clock-path slew, SS, TT and FF, both modes (``scripts/clock_slew``)
     - 58.9, 49.1 and 45.4 ps
     - 52.6, 39.0 and 36.1 ps (at most 55)
   * - Static drop at sign-off, VDD and VSS
     - 1.70% and 1.68%
     - 1.70% and 1.69% (at most 2.2%)
   * - Drop estimate at 1.5 mW a macro, placed
     - 1.52% and 1.40%
     - 1.52% and 1.40%
   * - DRC windows judged
     - 244 of 252 (recounted, see below)
     - 252 of 252

Power by unit, in mW at the workload (the clock tree row holds the tree's own cells):

.. code-block:: text

   unit                  1.1      1.2
   leaf nodes          1.854    1.876
   middle nodes        1.444    1.460
   root node           1.074    1.081
   region inputs       3.117    3.124
   sequencer           0.954    0.982
   readers             1.335    1.362
   staging and macros 14.684   14.702
   list output         0.353    0.353
   registers           0.040    0.040
   clock tree          2.825    2.863
   spares                  -    0.011

Hold buffers by the class of path they fix:

.. code-block:: text

   class                    1.1     1.2
   scan shift               555     534
   functional within clk    454     671
   region inputs           2023    1816
   register port            966     324
   other                      5       4
   all                     4003    3349

The buffers within ``clk`` rose from 454 to 671, a cause that was not traced, and the total
stays inside the target. The register port's buffers fell from 966 to 324, since ``reg_clk`` now reaches its registers
with ``clk`` and the committed settings cross between the domains at nearly equal arrivals. The
region inputs keep their minimum input delay of 0, which is the interface's budget, so their
buffers stay.

DRC of the new layout
---------------------

Sign-off's DRC check runs the deck on 51 of the die's 252 windows, and ``--seed`` draws others.
The draw of a seed stays nearly the same from one layout to the next, so the seeds were chosen
from the windows that they had drawn before: the 27 seeded runs of release 1.1, 56 seeds
(1000 to 1055) screened on a development layout of release 1.2, and 22 seeds (1202 to 1223)
screened on the release layout itself. A screened run was stopped once its windows were drawn,
and ``scripts/drc_windows.py`` placed them. A greedy cover of those windows gave 30 seeds, two of
which (41 and 95) were dropped once the others had reached their windows, and the screening on
the release layout found seeds 1204, 1210, 1211 and 1220 for the four windows that no earlier
seed had drawn. The 32 seeded runs ``drc-1.2-seed-N`` (``-j 2``, in three to seven lanes, 14 to
20 minutes each) on the release layout all passed.
``scripts/drc_windows.py`` counted them with ``so-full-10``:

.. code-block:: text

   s29: 51 windows, DRC pass
   ...
   so-full-10: 51 windows, DRC pass
   windows checked at least once: 252 of 252 (100.0%)
   windows by grid: 252 of 252 checked

The seeds are 8, 11, 15, 28, 29, 40, 45, 57, 60, 93, 96, 187, 190, 244, 247, 252, 278, 281, 283,
350, 352, 474, 1006, 1009, 1017, 1033, 1035, 1048, 1204, 1210, 1211 and 1220.

The window count now places each window by the middle of its small shapes' spread. The median of
all shapes, used before, leant inwards at the die's edge, since a window holds every shape that
touches it and long wires reach into the die only. Counted again this way, the 27 seeded runs of
release 1.1 and ``so-full-9`` judged 244 of that layout's 252 windows, not 240. The windows
(13,13), (13,15) and (11,16), which the old count had found in none of 259 seeds on release
1.0's layout, were drawn here by seeds 1033, 1220 and 1210.

What is thin or open
--------------------

Hold is +12.3 ps at FF (at least +10 ps wanted), on the path from ``scan_in[9]`` to the first
flop of its chain, against +17.2 ps in 1.1. The standard-cell leakage rose from 347.1 to 411.6 uW
and the SLVT share from 2.25 to 3.44%, 10.6 uW of it in the spares, and the rest was not traced.
The hold buffers within ``clk`` rose from 454 to 671, also not traced. The worst spare
reach is 19.47 um against 20. Four mutants survive sign-off's mutant runs, as in 1.1, and no capture
pattern has been simulated through the clock gates. The spare check does not yet accept spares in
use, which a metal change will need.
