Leakage and hold buffer trace, releases 1.1 and 1.2
===================================================

Stage: trace on the routed layouts. Release 1.2 grew two figures that run record Release 1.2
left untraced: standard-cell leakage at SS rose from 347.1 to 411.6 uW, and the hold buffers on
paths within ``clk`` from 454 to 671. This record names the cells and paths behind both and
proposes what the next base-layer release should change. Nothing in the base layers, the flow,
the RTL or the constraints was changed.

Runs
----

Release 1.1 was rebuilt from its commit ``62dc5df`` with ``make layout THREADS=4``. Sign-off then
ran two checks on it, ``--only power`` (run ``so_power11``) and ``--only slack`` (run
``so_slack11``), each with ``-j 4``. The rebuild gave the figures of ``so-full-9``, whose DEF is
no longer on disk to compare:

.. code-block:: text

   PASS  power        5 of 5 items passed, 281 s
   figures: power_mw=27.711
   figures: period_ns=0.94118 setup_slack_ns=0.041116 hold_slack_ns=0.017175

``scripts/power_breakdown`` of this commit read ``so_power11`` and ``so-full-10`` into the
build folder and gave the 1.1 and 1.2 tables of run record Release 1.2 exactly (347.1 and
411.6 uW, 4,003 and 3,349 hold buffers, 454 and 671 within ``clk``). Per instance, the same
script's unit, class and hold tracing were joined with the leakage column of each run's
``power/instances.tsv``.

Clock arrivals and setup paths were read by OpenROAD on each run's ``layout/final.odb`` with its
extracted SPEF, the kit's NLDM libraries and sign-off's sequential libraries, and
``constraints/komatiite_mrg_func.sdc`` with propagated clocks and the 5% derates. Its worst
setup slack was +41.12 ps on 1.1 and +40.44 ps on 1.2, as in sign-off. For a pair of registers,
the common part of the two clock paths was found through the netlist, and the difference of
late and early arrival at the last common pin was taken off the skew. Stage databases were
counted by threshold voltage with the router's own reader.

Two trial layouts of commit ``cab14be`` were built in a scratch copy, one without the spare
groups (``flow/place_check.tcl`` did not add them) and one without the 65 um bound of the tree
builder. Neither was signed off.

Leakage
-------

The rise is almost all SLVT. SLVT cells leak 191.5 uW in 1.1 and 251.0 uW in 1.2 (1,354 and
2,082 cells). LVT rose by 7.7 uW, all of it the spares, and RVT fell by 2.8 uW.

.. list-table:: Standard-cell leakage at SS by kind of cell
   :header-rows: 1

   * - Kind
     - Cells, 1.1
     - SLVT, 1.1
     - uW, 1.1
     - Cells, 1.2
     - SLVT, 1.2
     - uW, 1.2
     - Change, uW
   * - Synthesized logic
     - 37,463
     - 624
     - 84.4
     - 38,115
     - 1,338
     - 132.4
     - +48.0
   * - Repair buffers (``rebufferN``, ``splitN`` and the like)
     - 2,886
     - 52
     - 13.3
     - 2,988
     - 219
     - 28.1
     - +14.8
   * - Spares and their tie cells
     - 0
     - 0
     - 0.0
     - 1,265
     - 0
     - 10.6
     - +10.6
   * - Clock gates
     - 351
     - 212
     - 117.4
     - 351
     - 236
     - 126.2
     - +8.8
   * - Clock tree buffers and inverters
     - 710
     - 8
     - 23.4
     - 727
     - 8
     - 23.9
     - +0.5
   * - Flops
     - 12,839
     - 128
     - 74.8
     - 12,839
     - 130
     - 74.1
     - -0.7
   * - Hold buffers
     - 4,003
     - 0
     - 6.9
     - 3,349
     - 0
     - 5.4
     - -1.6
   * - Logic rebuilt by the repair (``remapN``)
     - 2,017
     - 330
     - 26.9
     - 940
     - 151
     - 10.9
     - -16.0
   * - All
     - 60,269
     - 1,354
     - 347.1
     - 60,574
     - 2,082
     - 411.6
     - +64.4

Of the 56,798 instances that carry the same name in both releases, 856 are SLVT in 1.2 and not in
1.1 (500 from LVT, +42.4 uW, and 356 from RVT, +21.5 uW) and 222 went the other way (-18.6 uW).
Those cells add 49.3 uW, and the cells found in one release only add 15.1 uW, 10.6 of it spares.
By unit the sequencer gained 17.1 uW, the readers 14.4 (12.5 of it in their clock gates), the
spares 10.6, the leaf nodes 10.6, the region inputs 6.9 and the middle nodes 3.9.

When the cells became SLVT
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage databases show where the two releases part. Both leave placement with the same 5,874
SLVT logic cells, and the tree stage takes both to about 3,300. The repair after global routing
then took 1.1 down and 1.2 up:

.. list-table:: SLVT logic cells (clock gates, flops and spares apart) after each stage
   :header-rows: 1

   * - Stage
     - 1.1
     - 1.2
   * - Placement
     - 5,874
     - 5,874
   * - Clock tree and its repair
     - 3,424
     - 3,236
   * - Repair after global routing
     - 2,128
     - 4,462
   * - ECO with leakage recovery (final)
     - 1,014
     - 1,716

The ECO's leakage recovery swapped more cells in 1.2, not fewer, because more cells reached it
with slack to give:

.. code-block:: text

   1.1  ECO: 7462 SLVT and LVT cells keep more than 35 ps of setup slack
        ECO: 4479 cells to RVT and 336 from SLVT to LVT
   1.2  ECO: 11656 SLVT and LVT cells keep more than 35 ps of setup slack
        ECO: 7784 cells to RVT and 773 from SLVT to LVT

The repair after global routing works to a setup margin of 15 ps. In 1.1 it started with every
endpoint inside that margin (worst 24.1 ps on its own estimate), and its resizing of 11,678
cells (1,195 up, 1,100 down) took 1,296 cells out of SLVT. In 1.2 it started with two sequencer
endpoints short of it (``u_sequencer.generation[2]`` at 12.1 ps). With any endpoint failing, the
repair sizes cells of the whole design for slack, also on paths that met. It resized 5,294 cells
(726 up, 459 down, 4,109 changes of threshold) and added 1,226 SLVT cells. Most SLVT logic cells
of 1.2 end with 35 to 60 ps of setup slack at sign-off (1,530 of the 1,708 outside the clock
tree), so the ECO could not take them back without falling under its own margin.

Why the sequencer lost setup slack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.2 tree has eight levels against seven, and the tree builder's latency at SS rose by about
23 ps (228 to 253 ps in 1.1, 251 to 278 ps in 1.2). The extra level (``clkbuf_2_*``) sits between
the root's two halves (``clkbuf_1_*``) and the third level, and several pairs of registers that
talk to each other now meet only at the root buffer. The sequencer's state registers behind
``clockgate__113`` and ``clockgate__114`` launch its critical paths, and they sit two leaf
buffers and a gate down. At SS, with the common path taken out:

.. code-block:: text

   launch u_sequencer_slot_event_1__6_ -> capture u_sequencer_refused_0_
          launch late   capture early   common to        setup skew
   1.1    247.3 ps      208.3 ps        clkbuf_1_0_0     -29.0 ps
   1.2    275.2 ps      220.0 ps        clkbuf_0 only    -50.6 ps

Over the 1,616 sequencer endpoints the mean setup skew went from -9.2 to -14.9 ps, and on its
worst endpoints (``refused``, ``slot_event``, ``generation``) from between -14 and -19 ps to
between -31 and -50 ps. The region inputs' endpoints lost 13.5 ps on average, the root node's
4.3 ps. The other units kept theirs within 3 ps, and their new SLVT cells come from the
repair's sizing of the whole design.

Which change made the eighth level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Neither change of 1.2 alone made it. The layout without spares reproduced the trial ``so_try3``
of run record Clock tree margins for release 1.2 exactly (3,117 hold buffers, 543 within ``clk``,
and the same line of the clock report), with seven levels. The layout without the bound also
kept seven. Leakage of the trials is estimated from the mean leakage of each cell in
``so-full-10`` and ``so_power11``, which gives 346.5 and 412.2 uW for the two releases.

.. list-table:: Four layouts of the same placement flow
   :header-rows: 1

   * - Figure
     - 1.1
     - Bound, no spares
     - Spares, no bound
     - 1.2 (both)
   * - Tree levels, latency at SS on the estimate
     - 7, 228 to 253 ps
     - 7, 234 to 260 ps
     - 7, 232 to 252 ps
     - 8, 251 to 278 ps
   * - Endpoints short of 15 ps at the repair after global routing
     - 0
     - 2
     - 0
     - 2
   * - SLVT logic cells, final
     - 1,014
     - 1,514
     - 1,416
     - 1,716
   * - SLVT share
     - 2.25%
     - 3.20%
     - 2.85%
     - 3.44%
   * - Standard-cell leakage
     - 347.1 uW
     - 376 uW (estimate)
     - 381 uW (estimate, 10.6 of it spares)
     - 411.6 uW
   * - Hold buffers, all and within ``clk``
     - 4,003 and 454
     - 3,117 and 543
     - 3,817 and 682
     - 3,349 and 671

Clock gates and spares
~~~~~~~~~~~~~~~~~~~~~~

The clock gates take their size and threshold at the tree stage, and the ECO never swaps them,
so that the tree's arrivals stay. In 1.2, 52 of the readers' 136 gates came out of the tree stage
as other cells than in 1.1, 33 of them SLVT, for +12.5 uW, and those 33 keep a mean of 84 ps
of enable slack at sign-off. Beyond the rise, the 236 SLVT gates of 1.2 leak 117.8 uW, 29% of all
standard-cell leakage, and 98 of them have more than 300 ps of enable slack. They are SLVT for
the delay of the clock branch they drive, not for their enable.

The spares are LVT cells and leak 10.6 uW. Their RVT versions leak 11 to 25% as much in this
design (by the mean leakage of the same cells used as RVT), about 1.6 uW for the whole set.

Hold buffers within clk
-----------------------

Each hold buffer was traced to the register that starts its path and, through any gate in
between, to the register or macro pin that ends it. The 671 buffers take 0.055 mW at the
workload (0.034 mW for the 454 of 1.1), and all hold buffers stay inside the target of 4,216.
Four groups of paths hold most of the buffers in both releases, and they gained 208 of the 217:

.. list-table:: Hold buffers within ``clk`` by path
   :header-rows: 1

   * - Path
     - 1.1
     - 1.2
   * - ``u_region_in[N].wr_data`` to ``u_staging[N]`` macro ``wdata_in``
     - 234
     - 339
   * - ``u_region_in[N].in_data`` to ``u_region_in[N].wr_data``
     - 108
     - 171
   * - ``u_region_in[N].wr_addr`` to macro ``waddr_in``
     - 12
     - 28
   * - ``u_reader[N].issued`` and ``current`` to macro ``raddr_in``
     - 0
     - 24
   * - Other paths
     - 100
     - 109
   * - All
     - 454
     - 671

By the clock branches of launch and capture, 124 of the new buffers run from the region gate
(``u_region_in[N].u_clock_gate``) to a macro's write gate, 66 from ungated flops to the region
gate and 23 from ungated reader flops to a macro's read gate. Region 7 gained 117, region 5 74,
region 2 48 and region 4 42, while regions 0 and 1 lost 29 and 10.

Write data into the macros
~~~~~~~~~~~~~~~~~~~~~~~~~~

The write data leaves ``wr_data`` behind the region gate and reaches the macro through one
gate, so its own delay is short, and its hold depends on where the macro's write clock arrives.
``flow/cts_post.tcl`` hangs each macro's clock buffer on the feed whose arrival comes closest
to the mean flop less 10 ps, with no regard to which branch clocks the macro's writers. In 1.1
macros 4 to 7 hung on ``clknet_3_3__f_clk``. In 1.2 macros 2, 4, 6 and 7 hang on
``clknet_3_2__f_clk``:

.. code-block:: text

   1.1  Clock: u_staging\[7\].u_sram.u_macro gates on clkbuf_macro_7, fed from clknet_3_3__f_clk, -10.4 ps against the mean flop
   1.2  Clock: u_staging\[7\].u_sram.u_macro gates on clkbuf_macro_7, fed from clknet_3_2__f_clk, -11.2 ps against the mean flop

In 1.2 region 7's write registers and its macro meet at the root buffer only. The hold skew of the
write data (late arrival at the macro's ``wclk`` less the early arrival at ``wr_data``, at FF,
with the common path taken out) follows the buffer count region by region:

.. code-block:: text

   region              0      1      2      3      4      5      6      7
   skew 1.1 (ps)    -6.4   +5.3   -8.3   -7.4   -7.4  -12.1   -3.0   -3.5
   skew 1.2 (ps)   -11.6   -5.3   -0.5   -5.3   -4.1   -0.1   -3.3  +11.4
   buffers 1.1        43     69     10      8     21      0     37     46
   buffers 1.2         0     34     46     11     47     40     25    136

The read addresses (24 new buffers) run from ungated reader flops to the macro's read gate,
whose clock moved with the same feed. Their skew was not tabulated.

Region input to write register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``in_data`` is clocked from a leaf of the tree and ``wr_data`` from the region gate, whose
branch adds the gate and a leaf buffer. At FF the gated registers arrive 26 to 37 ps after the
ungated ones in both releases, and with the common path taken out the mean hold skew rose from
17.2 to 19.6 ps. Region 7 went from 20.1 to 24.3 ps (17 to 32 buffers), region 4 from 12.7 to
20.3 ps (0 to 13) and region 1 from 17.0 to 22.4 ps (10 to 27). In 1.2 most of region 7's
``in_data`` flops hang on one half of the tree and its gate on the other.

The trials move the same groups. Without the bound the write data into the macros took 539
buffers and the region inputs 11. Without the spares they took 261 and 126. The total within
``clk`` is thus decided by where the tree puts the macros' feeds and the region gates, and it
moves by a hundred or two with any change of the tree.

Proposal for the next base-layer release
----------------------------------------

These are proposals for new base layers. Release 1.3 changes metal only and keeps all of this.

#. Build the tree so that registers that talk to each other share their branch. The eighth level
   came from the spares and the 65 um bound together, so try adding the spare groups after the
   tree and its hold repair, in free sites, and hold the result to the bound-only trial (seven
   levels, 3.20% SLVT, about 376 uW).
#. Let the tree balance the gated branches with the ungated leaves, counting the gate and its
   leaf buffer. The same 20 to 37 ps gap costs setup in the sequencer, where gated registers
   launch, and hold in the region inputs, where they capture. A check of the flow should report
   the gap at SS and FF for the sequencer's and the region inputs' gates.
#. Hang each macro's clock buffer on the branch that clocks its region's write registers, and aim
   it at their mean arrival rather than at the mean of all flops. On the 1.1 and 1.2 layouts the
   two regions whose write skew came near -12 ps, sharing the tree down to its third level,
   needed no buffers (region 5 of 1.1, region 0 of 1.2), and those near -7 ps needed 8 to 21.
#. Limit the repair after global routing to the cells of failing paths, so that two endpoints
   3 ps short of the margin do not resize the whole design for slack.
#. Choose the clock gates' threshold before the tree is built, LVT where the enable keeps its
   margin, so that the tree balances around them. At most some 100 uW is at stake, if all 236
   SLVT gates became LVT, against a latency that was not measured.
#. Make the spare logic cells RVT, which saves about 9 uW. A spare that has to be fast can then
   use a spare buffer kept in LVT.

What was not checked
--------------------

The trial layouts were not signed off. Their timing, clock-path slew and drop are unmeasured, and
the layout without the bound probably misses the clock-path slew limit that the bound was added
for. Their leakage is an estimate, within 0.6 uW on the two releases, and 25 of their cells (14
and 11) use cells that neither release has and are left out. No trial of the proposals was run.
The skews above come from the routed layouts with sign-off's parasitics, while the repair placed
its buffers on the estimates of placement and global routing, so the match is by region and not
by path. The repair's choices on units other than the sequencer were not traced path by path. The
effect of a clock gate's threshold on the arrivals of its branch was not measured.
