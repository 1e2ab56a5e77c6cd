Staging macro clock gating
==========================

Stage: RTL and clock tree, runs ``route-gate-1`` to ``route-gate-4`` (commits ``669c962`` to
``0a1f438``) and ``route-final`` (``0b89e73``), each taken to GDS, with sign-off's power and drop
checks alone on the second (run ``so-h-ir``).

Sign-off measured 78.1 mW at the workload in run ``so-full-5``. Each staging macro counted
5.87 mW from its Liberty view, 5.71 mW of it internal, and 1.5 mW more from the fixed macro figure
that the limits then set. The macro's view charges 1.345 pJ on every rising edge of ``rclk`` and
of ``wclk``, whether or not the port is enabled. With both pins on ``clk``, the sixteen pins took
about 45.7 mW whatever the traffic. The RTL now gates each macro's read clock by its read enable
and its write clock by its write enable inside ``mrg_sram_128x64``, functional and BIST alike,
with ``scan_en`` as the gates' test enable. In the workload the macro clocks run in 29% of cycles.

.. code-block:: text

   so-full-5  u_staging__6___u_sram_u_macro  5.862 mW (internal 5.714, switching 0.020, leakage 0.129)
   so-full-7  u_staging__6___u_sram_u_macro  1.782 mW

The clock tree hook had hung each macro's two clock pins on a buffer of its own. It now hangs the
two gates, and four layouts were needed to bring the macros level with the flops and every clock
pin under the constraints' 60 ps at the slow corner:

.. list-table::
   :header-rows: 1

   * - Run
     - Macro clock path
     - Macros against mean flop, SS
     - Flop skew, SS
     - Worst macro gate output slew, SS
     - Hold buffers
   * - ``route-gate-1``
     - BUFx4 beside the macro, fed two levels above the leaf, ICGx2
     - +18 to +38 ps
     - 48.9 ps
     - 148 to 171 ps
     - 8,519
   * - ``route-gate-2``
     - gates on the feed net itself, ICGx2
     - -17 to +15 ps
     - 64.2 ps
     - about 160 ps
     - 8,114
   * - ``route-gate-3``
     - BUFx8 beside the feed's driver, ICGx5, tree aimed at 45 ps
     - +14 to +32 ps
     - 22.9 ps
     - 70 ps
     - 9,588
   * - ``route-gate-4``
     - as above, fed three levels up, ICGx8DC
     - -30 to -14 ps
     - 23.7 ps
     - under 60 ps
     - 8,400
   * - ``route-outline``
     - as above, on the frozen outline
     - -58 to -12 ps
     - 27.5 ps
     - 97 ps
     - 8,034
   * - ``route-final``
     - feed chosen by arrival, buffer halfway where the feed is over 30 um away
     - -14 to +8 ps
     - 35.0 ps
     - under 52 ps
     - 8,432

The first layout left the long wire from the feed net to the macro on the tree and drove each
25 fF macro pin from the RTL's ICGx2, which gave a 148 ps edge. Hanging the gates on the feed net
brought the macros level but loaded a second-level net of the tree with up to 21 um of wire per
gate, and the flop skew grew to 64 ps. The buffer now stands beside the driver of its feed net,
so that the tree sees one short branch, and the gates are swapped to ICGx8DC when they are hung.
With the tree aimed at a 45 ps sink slew it has two more levels, so the feed moved to three levels
above the nearest leaf. The gates' sixteen cells had also grown the die that the floorplan sized
from the cells; on the frozen outline (``route-outline``) the tree had fewer levels, three levels
up put one macro 58 ps early, and its buffer, beside a driver far away, left a 97 ps edge at its
gates. The hook now picks the feed by arrival: it hangs each buffer two levels up, times the
tree at the slow corner, and moves the buffer to the ancestor net whose arrival, with the path
through the buffer and gate just measured, lands the macro nearest 10 ps before the mean of every
tenth flop, twice. Where the feed's driver lies more than 30 um from the gates, the buffer stands
halfway. The macros then come 14 ps before to 8 ps after the mean flop at SS and 14 ps before to
7 ps after at FF, and the worst clock pin reads 51.7 ps at SS. Three macros share one leaf net as
their feed, which moved the latest flop from 273 to 281 ps.

Before and after, from sign-off's whole runs (``so-full-7`` judged the final layout in the
working tree; ``so-full-8`` judged it again from a clean checkout):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``so-full-5``
     - ``so-h-ir`` (``route-gate-2``)
     - ``so-full-7`` (``route-final``)
   * - ``power_mw``
     - 78.1
     - 33.2
     - 33.8
   * - ``macro_power_mw``
     - 59.0 (5.87 mW each, and 1.5 mW each added)
     - 14.4 (1.78 to 1.82 mW each)
     - 14.4 (1.78 to 1.82 mW each)
   * - Setup slack, worst mode and corner
     - +48.9 ps
     -
     - +39.8 ps
   * - Hold slack, worst mode and corner
     - +18.0 ps
     -
     - +17.8 ps
   * - Hold buffers, tree and ECO
     - 8,941
     - 8,114
     - 8,432

Each macro's figure comes from sign-off's ``power/instances.tsv``:

.. code-block:: text

   u_staging__0___u_sram_u_macro  1.818 mW     u_staging__4___u_sram_u_macro  1.805 mW
   u_staging__1___u_sram_u_macro  1.795 mW     u_staging__5___u_sram_u_macro  1.799 mW
   u_staging__2___u_sram_u_macro  1.800 mW     u_staging__6___u_sram_u_macro  1.782 mW
   u_staging__3___u_sram_u_macro  1.807 mW     u_staging__7___u_sram_u_macro  1.796 mW

The testbench's macro model now stops a run when one clock pin of a macro ticks alone while its
port is idle, which caught a mutant that inverted the gates' test enable. Not checked here: the
scan shift and reset checks on these layouts (the final layout's are in the closing record).
