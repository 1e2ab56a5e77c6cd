Clock tree margins for release 1.2
==================================

Stage: clock tree to GDS, from the placement of release 1.1 (``3_place`` of commit ``62dc5df``,
unchanged), judged by ``scripts/clock_slew`` on the routed layout, sign-off's slack and power
checks (run ``so_try3``), its clocks and electrical checks (run ``so_tree_ce``) and
``scripts/power_breakdown`` on ``so_try3``.

Clock-path slew
---------------

On the 1.1 layout the clock slew check read 58.9 ps at SS against the 60 ps limit:

.. code-block:: text

   SS      func    14981  clkbuf_leaf_19_clk/A                                 58.9     60     0

That pin hangs on ``clknet_3_3__f_clk``, a third-level net of ``clk`` driven by a BUFx12 at
(33, 118). The tree builder gave it seven loads, the furthest (``clkbuf_leaf_19_clk``) 72 um from
the driver. ``cts_post.tcl`` then hung the clock buffers of macros 4 to 7 on the same net, because
its arrival came closest to their target, and placed two of them halfway to their gates, 23 um
off the driver. The net ended with 11 loads, 10.4 fF of pins and 23.6 fF of wire. On the
placement estimate the far pin read 63.7 ps, 55.3 ps with the two buffers beside the driver and
51.8 ps with no macro buffer on the net. The release 1.0 tree had one level more (8 against 7),
and its worst pin read 51.7 ps. The second offender was the net of ``clockgate__91`` (16
flops in two groups 100 um apart), whose far leaf buffers lay 75 um from the gate and read
56.8 ps.

Two changes bound the tree's nets:

* The tree builder gets ``-distance_between_buffers 65`` (``flow/closing.mk``). The tree keeps
  seven levels and its latency. A bound of 50 um added a level, 45 ps of latency at SS and 692
  hold buffers after the tree, and was not kept.
* A macro clock buffer takes a feed only where the feed's loads and the macro's gates keep 50 ps
  on the placement estimate, trying the feeds in order of their arrival error and none more
  than 15 ps worse than the nearest (``flow/cts_post.tcl``). A trial bound of 45 ps sent macro 7
  to a leaf net 72 ps late, which the 15 ps window prevents. On this tree no feed exceeded
  50 ps, so the bound did not move any buffer.

Register port hold buffers
--------------------------

On the 1.1 layout, at FF in functional mode, 977 hold buffers lie on paths that start at
``reg_clk``. Of these, 781 run from the committed settings in the register bank to their copies
in the clk domain:

.. code-block:: text

   203  u_regs.commit_eta_lo -> u_region_in[N].bounds
   195  u_regs.commit_phi_hi -> u_region_in[N].bounds
   184  u_regs.commit_eta_hi -> u_region_in[N].bounds
   175  u_regs.commit_phi_lo -> u_region_in[N].bounds
    12  u_regs.commit_depth  -> u_sequencer.slot_depth
    12  u_regs.commit_timeout -> u_sequencer.slot_timeout

The other 196 lie on paths from the AXI4-Lite inputs and within the register domain. The tree builder balances
the register domain through the clk input of the register clock mux. In 1.1 that input hung
below the root buffer (``clknet_0_clk``, 40.4 ps at SS), and reg_clk reached the mux at 2.0 ps.
Sign-off measured the mean arrival of reg_clk 34.2 ps before clk at SS and 17.8 ps at FF. In 1.0
the mux hung on the clk port net (14.6 ps), and the flow's clock report read a gap of 18 ps at SS.

``cts_post.tcl`` now adds BUFx4 buffers between the reg_clk port and the mux until the mean
arrivals at the fast corner meet, and takes out a buffer that leaves a larger gap than it found.
The register port's budgets count from reg_clk's own mean, so they are unchanged. On this layout
one buffer was kept:

.. code-block:: text

   Clock: 1 buffers ahead of the register clock mux, reg_clk -6.0 ps before clk at FF (8.2 before), -4.0 at SS

The bounded tree had left a gap of only 8.2 ps at FF, so one buffer brought reg_clk 6 ps after
clk on the estimate, and a second was taken out again. Sign-off's clocks check reads reg_clk
10.9 ps after clk at SS and 8.9 ps at FF on the routed layout. Traced by the timer at FF in the same way, 314 hold buffers
now start at ``reg_clk``, 207 of them on the committed settings, and 6 run from clk into the
register domain.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (``so-full-9``)
     - This run (``so_try3``)
   * - Clock-path slew SS, TT, FF (both modes)
     - 58.9, 49.1, 45.4 ps
     - 49.7, 37.4, 33.6 ps
   * - Worst clock pin at SS
     - ``clkbuf_leaf_19_clk/A``
     - ``clockgate__2/CLK``
   * - Hold buffers, all
     - 4,003
     - 3,117
   * - Scan shift, functional within clk, region inputs
     - 555, 454, 2,023
     - 583, 543, 1,680
   * - Register port, other
     - 966, 5
     - 305, 6
   * - Worst setup, every mode and corner
     - +41.1 ps
     - +42.0 ps (func, SS)
   * - Worst hold, every mode and corner
     - +17.2 ps
     - +17.1 ps (func, FF)
   * - Power at the workload, SS
     - 27.71 mW
     - 27.69 mW
   * - SLVT share
     - 2.25%
     - 3.20%
   * - Clock skew, port skew (sign-off)
     - 36.8, 21.5 ps
     - 28.1, 14.1 ps

The shift-mode ECO, which added 591 hold buffers on the 1.1 layout, found nothing to repair.

Not run
-------

Sign-off's slack, power, clocks and electrical checks ran on this layout and passed, and the project's clock slew
check. The drop, DRC, LVS and the rest of the whole run were not run, nor the project's other
checks. The committed flow, run again from the placement, gave the same final DEF. The outline,
pins, bumps and grid come unchanged from the 1.1 placement.
