Layout of release 3.0
=====================

Stage: release 2.0's RTL synthesized and laid out at 833.33 ps, inside release 2.0's outline, pins,
bumps, grid and reserved M7 tracks. The trial came first, with release 2.0's flow unchanged, and
each layout step was then judged by the flow's own reports, by sign-off's slack, electrical,
power and drop checks (``--only``) and by the project's clock slew check. The whole sign-off runs
of the release are in run record Release 3.0.

Synthesis at the new period
---------------------------

Synthesis of release 2.0's RTL at 833.33 ps, ``NODE_FIFO_DEPTH`` 1, gave 54,740 cells with the 8
macros and 10,071.8 um2, against 53,702 cells and 9,995.1 um2 at 941.18 ps. Its own estimate of
the layout missed the clock by 28 ps, on a merge node path (``u_leaf[1].tail[17]`` to
``u_leaf[1].out_hi[51]``). This netlist is the base netlist of release 3.0
(``flow/base/komatiite_mrg.v``), and no RTL was changed.

Setup by class after placement
------------------------------

``make -f flow/flow.mk classes`` (``scripts/path_classes.tcl``) times the placed design at SS with
ideal clocks and the placement's wire estimate, before any timing repair. The classes:

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - Class
     - Worst slack
     - Under 30 ps
     - Worst path, cause and fix
   * - Merge node selection loop
     - +50.0 ps
     - 0
     - ``u_root.tail[5]`` to a held word through 27 stages of 8 to 65 ps, the comparison, the
       select fan-out and two rebuffered nets. Wire and depth. Fix: sizing and thresholds in the
       tree stage's repair, no RTL change.
   * - Macro read data through the bypass selection
     - +243.8 ps
     - 0
     - macro 3's ``rdata_out[1]`` (239.8 ps with the macro's 10% derate) through the AO22 of the
       bypass and three cells into a reader. Macro access. No fix needed.
   * - Sequencer
     - -16.0 ps
     - 57
     - ``slot_event[3][2]`` to ``newest[3]``: an XNOR comparison of the event number (102.7 ps on
       an RVT XNOR2 behind an INVx1 at 116 ps of slew), an AND5/OR4 reduction over the slots and
       an AO22/AO221 selection, 18 stages. Depth and a weak RVT driver. Fix: sizing and SLVT in
       the tree stage's repair; the layout closed it (below).
   * - List output
     - +152.1 ps
     - 0
     - the core reset synchronizer through three cells to ``list_tvalid``'s buffer. No fix needed.
   * - Region inputs
     - +126.5 ps
     - 0
     - ``rgn_tuser[0]`` through the input buffer and two cells into a front end, after the 470 ps
       budget. No fix needed.
   * - Register port
     - +451.5 ps
     - 0
     - the register reset synchronizer to ``axil_rdata``'s buffer. No fix needed.
   * - Register domain, inside
     - +244.8 ps
     - 0
     - ``reg_clk`` paths of 1,666.66 ps. No fix needed.

Only the sequencer was short, and the layout closed it without an RTL change. The selection loop
was not pipelined, so the event period keeps release 2.0's figure.

The macro's Liberty view (one typical corner) gives 218 ps from ``rclk`` to ``rdata_out`` at every
slew and load, 239.8 ps with the 10% late derate, and 50 ps of setup and 13 ps of hold on every
input against its clock. The read path into the readers then has 833.33 - 239.8 - 28 = 565.5 ps,
less the macro clock's lead on the readers, for the bypass selection, the reader's logic and its
flop's setup, and used 279.2 ps of it on the worst path after placement.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - What
     - Result
   * - ``g12-trial``, sign-off ``g12_t``
     - release 2.0's flow unchanged at 833.33 ps
     - setup +33.8 ps, hold +17.4 ps, 31.56 mW, drop 1.88/1.89%; the project's clock slew check
       failed: 61.9 ps at SS on ``clkbuf_3_3__f_clk/A`` against 60 ps; the floorplan check
       failed its 53% bound at 53.26%
   * - ``g12-centred``, sign-off ``g12_t2``
     - the tree stage moves slow upper buffers to the middle of their loads
     - clock-path slew 50.0 ps at SS; setup +27.9 ps on a merge node path, under the +30 ps aim
   * - ``lay30-2``, sign-off ``b2_t``
     - base variant (THREADS 4); the ECO repairs setup to 36 ps and keeps the skew window
     - the ECO read +30.1 ps, sign-off +27.9 ps on the same merge node path
   * - ``lay30-3``, sign-off ``b3_t``
     - a last functional pass of the ECO after the shift mode's
     - setup +34.7 ps, hold +17.8 ps, 31.50 mW, drop 1.88/1.89%, clock-path slew 50.0 ps; the
       layout to integrate

``lay30-2`` and ``g12-centred`` gave the same layout, up to the ECO, with 4 and 8 threads.

Clock-path slew
---------------

In ``g12-trial`` the level-1 buffer ``clkbuf_1_0_0_clk`` sat at (53.8, 99.9) um and drove four
level-3 buffers from x = 13 to 95 um and y = 90 to 132 um, and the macro buffers of macros 4 to 7,
which the tree stage hangs on upper nets. The tree's estimate read 68.3 ps at its far load, and
the tree stage warned that no feed of the macros kept 50 ps (FLW-0758). The routed layout read
61.9 ps at SS on ``clkbuf_3_3__f_clk/A``. The tree stage now moves a buffer whose loads read over
50 ps on the estimate to the middle of its loads, and keeps the move only where the worse of its
input and output nets gets sharper (``flow/cts_post.tcl``). ``clkbuf_1_0_0_clk`` moved 21 um and
read 50.8 ps, and the macros 4 and 5 then found feeds on level-3 nets. The project's check read
50.0 ps at SS, 39.3 ps at TT and 37.4 ps at FF after routing. Macros 0 to 3 still hang on
``clknet_1_1_0_clk``, which reads 57.2 ps on the estimate and stays under 50 ps when routed, so the
warning stands.

Skew window between ``clk`` and ``reg_clk``
-------------------------------------------

Hold between the two domains follows the layout. On ``g12-trial`` the crossing paths kept 30.3 ps
for a lead of ``reg_clk`` and 21.5 ps for a lag at FF, against release 2.0's window of 31.4 ps and
28.2 ps. The functional ECO now repairs both directions to the window and 3 ps more
(``ECO_REGISTER_WINDOW``): on ``lay30-3`` it read 26.0 ps both ways, and 34.5 and 31.7 ps after
repair.

Setup taken by the shift mode's hold repair
-------------------------------------------

In ``lay30-2`` the ECO's functional pass ended at +30.1 ps, and sign-off read +27.9 ps on
``u_leaf[1].tail[18]`` to ``u_leaf[1].out_lo[57]``. The path ends in ``hold13748``, a BUFx2 of
32.4 ps that the shift mode's pass put on the flop's D input for hold, and that pass times setup at
10 ns only. The ECO of ``lay30-3`` ends with a second functional pass without the threshold
recovery. It read +20.5 ps after the shift mode's pass, and +30.1 ps after its repair.

.. code-block:: text

   ECO: shift mode after repair, setup 633.726 ps, hold 19.152 ps, 0 limit violations
   ECO: func mode before repair, setup 20.495 ps, hold 19.152 ps, 0 limit violations
   ECO: func mode after repair, setup 30.114 ps, hold 19.128 ps, 0 limit violations

The setup repair stops where its steps cost more area than they gain: 233 endpoints under 36 ps
became 23, and the worst stayed at +30.1 ps on the ECO's wires.

Global routing
--------------

Global routing ended with 43 tracks over the adjusted capacity on 35 gcell edges of M6, all with
free tracks, and 0.0% of the die above 100% (release 2.0: 74 tracks on 66 edges). The tightest
area lies at (53.6, 83.2) um, where the macro column's middle channel meets the logic. Detailed
routing ended with no violation. ``doc/congestion.png`` is the map of the placed design, routed
globally with no layer adjustment (``flow/congestion_image.tcl``).

The tree
--------

The tree builder made 727 buffers in eight levels, as in release 2.0. Release 2.0's trials
(run record Layout of release 2.0) reached seven levels only with the spares after the tree and
the clock gates left to the tree builder, and both later moves brought the eighth level back, so
no attempt to cut it was made here.

Not checked here
----------------

DRC, LVS, the bench, equivalence and the scan test ran only in the whole sign-off runs of run
record Release 3.0.
