Hold buffers and leakage
========================

Stage: GDS, from the placement of the release 1.0 layout (commit ``d3db0e2``), in the flow
variants ``r1`` and ``a`` to ``e``, each judged by sign-off's slack, electrical and clocks checks
or by the ECO's own extraction, as the tables say. Run ``e`` is the committed flow.

Cause
-----

Release 1.0 carried 8,432 hold buffers (instances ``hold*``) among 65,709 instances. Followed
through the buffers to the pin that they end on, they split as follows:

.. code-block:: text

   SI pins of scan flops         4,713
   D pins                        2,175
   gate inputs (A, A1 ...)       1,407
   SI and a gate input at once     116
   staging macro inputs             21

The scan chains are stitched by location after the first global placement, in bands 5.4 um high,
so neighbours on a chain often hang under different leaves of the clock tree. Of the 12,766 links
from one flop's QN to the next flop's SI, only 6,820 stayed on one leaf net, and 157 of those
needed a buffer. Links between sibling leaves needed one in 39% of cases, links between cousins
in 76% and links between more distant leaves in 92%, at 1.3 buffers each. The shift path has no
logic, so the skew between leaves (35 ps at SS and 23 ps at FF) and the hold margin of 20 ps
are paid in buffers.

The D class comes almost entirely from the region inputs. ``rgn_tdata`` feeds the input
registers directly with a minimum input delay of 0 from the mean clock arrival, so each of its
512 bits needs three or four buffers. That delay is the budget of the interface and stays. The
gate inputs are functional paths between leaves.

Fix
---

``flow/scan_restitch.tcl`` stitches the chains again once the tree is built, ahead of hold
repair. It reads the chains as placement left them, keeps each chain's ports, clock and
``scan_out`` gate, and groups the domain's flops by the net on their clock pin. It then walks
each domain's tree from the leaves up to its root, visiting the children of a net nearest first
from the last flop taken, and the flops of a leaf likewise. The walk is dealt out to the
domain's chains in equal parts in port order (801 or 800 flops on the 15 ``clk`` chains, 758 on
the register chain), and a synchronizer's first stage is kept off the end of a chain. Buffers
that placement had put on the old chain nets are removed where they drive nothing. The hook
stops with an error when a chain does not reach its ``scan_out`` gate or the chains do not hold
every scan flop. Seen on a placed database with one SI pin moved to another chain's ``scan_in``:

.. code-block:: text

   [ERROR FLW-0793] scan chain 0 does not end on its scan_out gate

After the re-stitch, 11,900 links stay on one leaf and 515 go to a sibling:

.. code-block:: text

   Scan: 16 chains of 12766 flops read
   Scan: 726 leaf clock nets below 248 tree nets
   Scan: chain 0 on clk holds 801 flops
   Scan: 3 buffers of the old chains removed
   [INFO RSZ-0032] Inserted 3062 hold buffers.

With the setup margin left at 10 ps, sign-off's setup fell to +30.2 ps, just at the goal
(run ``r1``). The margin of the repairs after the tree is now 15 ps.

The ECO's functional pass then recovers leakage on the extracted wires. Each LVT or SLVT cell
outside the clock network whose paths keep 35 ps of setup slack is swapped to RVT (an SLVT cell
to LVT where RVT is too slow), largest slack first. A swap is taken back where the cell's own
paths fall under 35 ps, or where its new input load takes slack from a driver that is already
under 35 ps. The flavours of a cell share their layout, so no net is routed again. Without the
driver rule, one trial layout went from 38.0 to 30.4 ps of setup at the ECO, and with it to
34.6 ps. In the final layout:

.. code-block:: text

   ECO: func mode before repair, setup 28.799 ps, hold 13.670 ps, 0 limit violations
   ECO: 6862 SLVT and LVT cells keep more than 35 ps of setup slack
   ECO: 3642 cells to RVT and 291 from SLVT to LVT
   ECO: func mode after leakage recovery, setup 29.299 ps, hold 13.670 ps, 0 limit violations

Results
-------

Leakage is that of the standard cells at SS from the router's power report on the final SPEF
(the macros add 1.03 mW in both). Slack is sign-off's, worst over the modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Final (run ``e``)
   * - Hold buffers ending on SI
     - 4,713
     - 424
   * - Hold buffers ending on D
     - 2,175
     - 2,203
   * - Hold buffers ending on gate inputs
     - 1,407
     - 1,413
   * - Other hold buffers
     - 137
     - 14
   * - Hold buffers in all (after the tree, global routing, ECO)
     - 8,432 (6,777, 1,232, 423)
     - 4,054 (3,062, 830, 162)
   * - Instances in the final netlist
     - 65,709
     - 61,155
   * - Standard-cell area
     - 9,825.4 um2
     - 9,459.9 um2
   * - LVT and SLVT cells
     - 5,933 and 2,758
     - 2,998 and 1,337
   * - SLVT share of the cells
     - 4.20%
     - 2.19%
   * - Leakage at SS
     - 0.403 mW
     - 0.308 mW
   * - Power at the workload, sign-off (leakage with the macros)
     - 33.76 mW (1.46 mW)
     - 33.40 mW (1.35 mW)
   * - Setup, func SS, TT, FF
     - +39.8, +275.6, +314.3 ps
     - +41.8, +265.3, +314.8 ps
   * - Hold, func SS, TT, FF
     - +36.8, +29.7, +17.8 ps
     - +41.3, +30.3, +18.1 ps
   * - Clock-path slew at SS
     - 51.7 ps
     - 51.5 ps

Shift mode reads the same hold as functional mode at each corner, and its setup is above +738 ps.
Of the 2,203 buffers on D pins, 1,944 lie on paths from input ports, nearly all from
``rgn_tdata``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Leakage at SS
     - Setup, hold
   * - ``r1``
     - re-stitch
     - 3,940
     - 0.368 mW
     - +30.2, +15.8 ps (sign-off)
   * - ``a``
     - re-stitch, ECO swap
     - 3,940
     - 0.309 mW
     - +22.5, +16.1 ps (ECO)
   * - ``b``
     - as ``a``, with power recovery after the tree at a 50 ps margin
     - 3,926
     - 0.338 mW
     - +26.2, +16.0 ps (ECO)
   * - ``c``
     - as ``a``, setup margin 20 ps
     - 4,146
     - 0.299 mW
     - +39.8, +18.4 ps (sign-off)
   * - ``d``
     - as ``c``, tree skew bound 15 ps
     - 4,697
     - not measured
     - +30.4, +10.5 ps (ECO)
   * - ``e``
     - as ``a``, setup margin 15 ps
     - 4,054
     - 0.308 mW
     - +41.8, +18.1 ps (sign-off)

The router's own power recovery (``repair_timing -recover_power``) did not serve the routed
database: even with footprints matched it resized 4,213 cells and added hold buffers, which
would need new wires, so the swap is a script of the ECO. Run after the tree (``b``), it saved
8 um2 but left 500 more SLVT cells, and leakage came out higher. A skew bound of 15 ps (``d``)
cut the skew at SS from 35.0 to 22.6 ps but raised the insertion delay from 260 to 294 ps, and
hold buffers rose to 4,697. Neither was kept.

Checks and what was not run
---------------------------

The committed flow, run again from the placement, gave the netlist of run ``e`` unchanged. The
placed netlist is proved equal to the RTL before the re-stitch, so what covers the re-stitched
and swapped netlist is the scan shift check and sign-off's ``equiv`` and ``gatesim``. On the
final layout these passed: sign-off's slack, electrical, clocks, equiv (``scan_en`` and
``test_mode`` at 0), gatesim and power, and all the project's own checks (scan shift through
all 16 chains, the reset check, the layout checks, clock-path slew, the drop estimate and the
pin tables). The router reported no DRC violation. Sign-off's drop, DRC, LVS and the rest of
the whole run were not run on this layout.

The chain lengths are now 801 on chains 0 to 7, 800 on chains 8 to 14 and 758 on chain 15, and
the inversions along each chain changed with the order. Chains 0 to 7 carry ``scan_in``
inverted, chains 8 to 15 true.
