Layout of release 2.0
=====================

Stage: netlist to GDS, inside the frozen outline, pins, reserved M7 tracks, bumps and grid of
release 1.4. Draft: the layout steps are judged by the flow's own reports, by sign-off's slack,
electrical and clocks checks (``--only``), and by the project's checks. No whole sign-off run has
been made, so power and the sign-off drop are not measured.

The six proposals of run record Leakage and hold buffer trace were first tried on release 1.2's
netlist (``flow/base/komatiite_mrg.v`` before release 2.0), whose layout release 1.4 carries, so
that every figure compares with release 1.4 on the same logic. The same flow was then run on
release 2.0's netlist (53,702 cells with the 8 macros), which adds the test bypass of each macro
and the synthesis that prices pin load. The chain plan and the placement of the bypass follow
the specification, section Release 2.0.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Netlist
     - What
   * - ``ctsx-v0``, ``ctsx-n0`` to ``n3``, ``ctsx-e0`` to ``e6``
     - 1.2
     - trial trees on one placement: spares in or out of the placement, tree options, gate
       thresholds; judged right after the tree on the placement estimate
   * - ``trialA``
     - 1.2
     - the whole flow with the spares after the tree and the gates left to the tree builder
   * - ``run9``, sign-off ``lay-run9`` (slack, electrical)
     - 1.2
     - the whole flow with the changes below, chains still ordered whole (see Chain order) and
       the ECO's shift-mode margin at 16 ps
   * - ``trialR0`` to ``R2``
     - 2.0
     - placement and tree: the bypass free, in placement regions, moved after placement
   * - ``run12``, sign-off ``lay-run12`` (slack, electrical, clocks)
     - 2.0
     - the whole flow with every change below, the ECO's shift-mode margin at 16 ps
   * - ``run13``, sign-off ``lay-run13`` (slack, electrical)
     - 2.0
     - the same with the ECO's shift-mode margin at 18 ps
   * - ``run14``, sign-off ``lay-run14`` (slack, electrical)
     - 2.0
     - the same with the ECO's shift-mode margin at 19 ps, the layout to integrate
   * - ``hold-trace-2.0``
     - 1.2 and 2.0
     - the chain links' hold slack on the tree's databases of ``rebuild-1.4`` and
       ``so-release-7``, each read by the timer at FF in shift mode with the tree's wire estimate

Spare groups after the tree
---------------------------

The spare groups are now laid at the end of the tree stage, after the hold repair, in the sites
that are left free (``flow/cts_post.tcl`` sources ``flow/spares.tcl``). On release 1.2's
placement the tree builder, with the same settings, made:

.. code-block:: text

   spares in the placement    8 levels, latency 250.7 to 277.6 ps, skew 26.9 ps   (ctsx-v0, as release 1.4)
   spares after the tree      7 levels, latency 234.3 to 259.8 ps, skew 25.5 ps   (ctsx-n0)

The spares were the cause of the eighth level, as run record Leakage and hold buffer trace had
found, and the change is kept. The level count is fragile, though: the LVT gates below, and on
release 2.0 a move of 128 cells after placement, each brought the eighth level back (see Test
bypass), with 22 to 30 ps more latency on the estimate.

The spares' logic cells and their ties are RVT, and the buffers stay LVT. ``scripts/spares.py``
holds each kind to its new cell. Since the placed design no longer holds spares,
``flow/place_check.tcl`` also writes ``3_place_spares.def``, the placed design with the groups
laid as the tree stage lays them, for the spare check's self-test before routing, and the
floorplan check counts the spares as one group on each lattice point and a tenth more.

.. code-block:: text

   Spares: 54 groups on the lattice of 16.0 um
   Spares: 58 groups, inv 232 buf 116 nand2 116 nor2 116 aoi21 116 oai21 116 xor2 58 xnor2 58 ao22 116 sdff 58 icg 58 tie 174, 144.6 um2
   PASS every standard cell lies within 20 um of a group holding every kind (0 beyond)
     worst distance 19.386 um at _071658_ (23.355, 57.645) um
   PASS spares take 1.490% of the standard-cell area, 1 to 2% wanted

Gated branches and the threshold of the clock gates
---------------------------------------------------

``flow/clock_report.tcl`` now reports, for the sequencer's and the region inputs' gates, the mean
arrival of each gate's registers against the mean of the ungated registers of the gate's own
unit, at SS and FF. On release 1.4's routed layout:

.. code-block:: text

   corner units         gates     min     mean      max
   slow   u_region_in     124   -10.0     +8.7    +32.2  latest clockgate__41 (u_region_in[2])
   slow   u_sequencer      17    -0.2    +13.1    +29.6  latest clockgate__114 (u_sequencer)
   fast   u_region_in     124    -7.9     +5.0    +21.5
   fast   u_sequencer      17    +0.4     +9.4    +19.1

Over the whole design the gated registers came 11 ps after the ungated ones on the tree's
estimate. The tree builder chose each gate's cell, two in three SLVT (157 ``ICGx8DC`` and 63
``ICGx4`` of 335), and its balance did not follow those cells. Three trials on one placement:

.. list-table::
   :header-rows: 1

   * - Gates during the tree
     - Levels, latency at SS
     - Gap SS, region inputs and sequencer, mean
   * - chosen by the tree builder (``ctsx-n0``)
     - 7, 234 to 260 ps
     - +11.4 and +6.7 ps
   * - all SLVT, set and held (``ctsx-e3``)
     - 8, 225 to 259 ps
     - +22.7 and +21.6 ps
   * - LVT only, sized by the tree builder (``ctsx-e4``)
     - 8, 253 to 281 ps
     - -0.8 and -4.7 ps

A bound of 15 or 20 ps on the skew also balanced the gates, but with a ninth level and 66 ps more
latency, and was not kept. Holding the gates fixed with dont_touch while the tree was built gave
ten levels.

The flow now bars SLVT and RVT gates while the tree is built (``flow/cts_pre.tcl``). After the
tree, ``flow/cts_post.tcl`` gives SLVT of the same size to a gate whose enable keeps less than
30 ps of setup slack on the estimate (``CLOCK_GATE_MARGIN``), gives the strongest gate of its
threshold to a gate whose own edge reads over 45 ps, and marks every gate dont_touch, so that no
repair moves the tree's arrivals. An LVT gate that drove six leaf buffers had read 56.2 ps at SS
at their inputs on the routed layout. On release 2.0:

.. code-block:: text

   Clock: 8 of 335 clock gates to SLVT, for an enable under 30 ps: {clockgate$_114 22.3} ...
   Clock: 1 clock gates to the strongest cell, for an edge over 45.0 ps: {clockgate$_25 50.6}
   Clock gap: slow   u_region_in     124      -16.8       -6.3       +5.9  latest clockgate$_47 (u_region_in[0])
   Clock gap: slow   u_sequencer      17      -20.1       -9.5       +0.3  latest clockgate$_66 (u_sequencer)
   Clock gap: fast   u_region_in     124       -9.4       -3.7       +6.4  latest clockgate$_47 (u_region_in[0])
   Clock gap: fast   u_sequencer      17      -10.5       -5.2       -0.8  latest clockgate$_66 (u_sequencer)

The gated registers now come a little before the ungated ones. The gates' leakage falls from
126.2 to 30.8 uW (estimate, below). The gates cost the eighth level, and the region inputs, whose
input registers are ungated and now arrive at the mean rather than 11 ps before it, take more hold
buffers: on release 1.2's netlist, ``trialA`` with the gates left to the tree builder took 1,549
there and 2,787 in all, and ``run9`` 2,047 and 3,246. ``trialA`` also had 3.10% SLVT, 116.2 uW in
its gates and +28.6 ps of setup at the flow's final report, against 2.87%, 29.7 uW and +32.2 ps.
Both proposals are kept, with the region inputs' buffers as their price.

Macro clocks on their write registers' branch
---------------------------------------------

Each macro's clock buffer now hangs on the branch of its region's write registers, the registers
that reach the macro's ``wen_in``, ``waddr_in`` and ``wdata_in`` through logic: the ungated nets
above the clock pins of most of them, since the write data hang below the region's gate and the
enable and address on other leaves. All of them met only at level 1 for macro 2. The buffer is
aimed 40 ps before the write registers' mean arrival at SS, a late landing counting double, and
BUFx4 delay buffers are put in front of it while each brings it nearer its aim.

.. list-table::
   :header-rows: 1

   * - Aim against the write registers
     - Macros against their write registers, SS
     - Hold buffers within ``clk``
   * - 10 ps before
     - +3 to +13 ps (the nearest feed is the leaf of the region's gate)
     - not routed
   * - 20 ps before
     - -7 to -21 ps
     - 623
   * - 40 ps before (kept)
     - -32 to -43 ps
     - 112 (1.2 netlist), 111 (2.0)

Release 1.4 had 671 there, 339 of them on the write data. An early macro gives its read data
more time and takes time from the paths into it, of which the tightest keeps +54.9 ps at SS in
``lay-run12`` (the BIST mode select into ``waddr_in`` of macro 5). The tightest read path, the
collar compare of macro 0 through the new selection, keeps +84.8 ps.

Repair after global routing
---------------------------

The flow's repair after global routing is skipped (``SKIP_INCREMENTAL_REPAIR``) and
``flow/route_global_check.tcl`` repairs the design with the timing repair limited to the cells of
failing paths (``-few_cells``). Release 1.4's repair found two endpoints short of its 15 ps
margin and resized 5,294 cells (4,109 changes of threshold). The limited repair resized 10 to 27
cells in each run and met the margin. The SLVT share of the final layouts fell from 3.44% to
2.87% on release 1.2's netlist and 2.63% on release 2.0's.

Registers, ECO and hold
-----------------------

Two settings of the tree stage and the ECO were changed to hold the margins:

- ``reg_clk`` is now aimed 8 ps after ``clk`` at FF ahead of the register clock mux, since the
  committed settings cross from the register domain on far more paths than go the other way. A
  layout that left it 3 ps before ``clk`` took 764 hold buffers on the register port, against
  299 in ``run9`` on the same netlist and 178 on release 2.0. Sign-off's clocks check reads
  ``reg_clk`` 15.6 ps after ``clk`` at FF and 27.1 ps at SS on release 2.0 (``lay-run12``),
  against 8.9 and 10.9 ps in release 1.2.
- The ECO mends only the hold endpoints under its margin (``-hold_missed_only``). Left to pad
  every endpoint that meets hold narrowly it added 736 buffers for three endpoints under 16 ps.
  The margin is 16 ps, 19 ps in shift mode, and 23 ps for the paths from the ports in shift
  mode, in a pass that leaves out the paths from registers: the ECO times both corners with one
  reference pin for the ports' budgets, and sign-off, one corner at a time, read the register
  port's inputs in shift mode 5 ps under the ECO (+14.0 ps at FF in ``lay-run4``). In shift mode
  the register domain takes ``clk`` through its mux from the root of the tree, 34 ps before the
  gated region input registers that its committed settings reach, and sign-off read those paths
  1.8 to 3 ps under the ECO: +14.5 ps in ``lay-run12`` at a margin of 16 ps, +14.9 ps in
  ``lay-run13`` at 18 ps and +17.4 ps in ``lay-run14`` at 19 ps, for 62 more buffers.

Chain order
-----------

The second stitch keeps the order of its walk along the tree across leaves, and orders the flops
of each leaf so that the fan-in of a flop without reset on the same chain comes before it
(``scripts/chain_order.py``, called by ``flow/scan_restitch.tcl``). The chain test's reset cycle
covers the flops with a synchronous reset, which the script finds as the flops whose ``D`` cone
reaches ``rst_n`` or ``reg_rst_n``. Loops within a leaf are broken at as few flops as it finds.

.. code-block:: text

   chain order: 8030 of 12766 scan flops have a synchronous reset
   chain order: as walked, 15092 fan-in pairs of flops without reset, 61 out of order within a leaf and 11955 across leaves, 795 flops with fan-in after them
   chain order: ordered, 15092 fan-in pairs of flops without reset, 48 out of order within a leaf and 11955 across leaves, 795 flops with fan-in after them; loops broken at 24 flops

On release 1.4's chains ``scripts/chain_order.py report`` counts 3,062 such pairs, 56 within a
leaf and 1,377 across. An earlier version ordered whole chains, with the leaf in hand first:
on release 1.4's chains it took the pairs out of order from 150,626 to 14,405 of all 316,145
(flops with a reset included) and the flops with fan-in after them from 5,561 to 1,382, but it
added 352 leaf changes, and was replaced when the specification fixed the chain plan. The scan
shift check passes on release 2.0's final netlist.

Test bypass
-----------

The placer put each macro's read data selection in front of the macro's pins, but the selection
of the low 16 bits of the east column's macros, with the fold XOR cells that feed it, behind the
macro towards the readers, 10 um and a macro's width from the read data pins. Kept in placement
regions in front of the pins, the cells moved, but the tree builder made one or two more levels:

.. code-block:: text

   bypass free                        7 levels, 236.8 to 263.5 ps   (trialR0)
   fold cells in regions              9 levels, 264.3 to 298.1 ps   (trialR1)
   selection and fold cells in regions 8 levels, 266.8 to 297.0 ps, 27.5 mm of clock wire (run11)
   cells moved after placement        8 levels, 256.9 to 279.6 ps, 23.6 mm                (run12)

``flow/bypass_place.tcl`` now moves each selection cell that lies more than 4 um from its read
data pin, and the fold cell that feeds it, in front of the pin after detailed placement, and
legalizes (317 and 126 cells). Every selection cell then lies within 5.5 um of its macro's pin
face (median 1.7 to 2.9 um) and every fold cell within 4.3 um.

Metal patch
-----------

Release 1.3's patch list names spares of release 1.2's placement, so ``views/patch.csv`` holds
its header alone. The patch flow with that list reproduces the base layout's DEF and routes
nothing. ``flow/patch_def.py`` now removes, on M1 to M4, the wire that led only to a pin which
left its net, and stops the patch where that wire reaches M5 or where the remaining wire falls
apart; the load step stops at any wiring fault. Release 1.3's patch on release 1.2's layout now
stops:

.. code-block:: text

   PATCH ERROR: net _025005_: the wire to a pin that left it runs on ['M5'], which the patch may not change, so a dead end would remain

A test patch on a development layout moved ``u_reader_7__buffer_3__17_/D`` behind a spare
buffer: 2 pieces of dead wire were removed, the router joined the spare at the anchor pin,
``check_wiring`` found no fault, the DRC check none, and the mask list changed only M2 to M4 and
V1 to V3. The anchor pin is now left open to the router, which found no access to an ``AO32``
pin past the held via of the kept wire.

Figures
-------

Release 1.4's figures are those of ``so-release-6`` and run record Release 1.2. Leakage is
estimated from the mean leakage of each cell master in ``so-release-6``, or for a master that it
lacks from the Liberty view's mean over the cell's states, scaled to the others, and counts
standard cells alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.2 netlist, new flow (``run9``)
     - 2.0 (``run14``)
   * - Setup, sign-off, every mode
     - +40.4 ps
     - +38.6 ps
     - +40.8 ps (func, SS)
   * - Hold at FF, sign-off, every mode
     - +12.2 ps (func, ``scan_in[9]``)
     - +15.9 ps
     - +17.4 ps (shift, the committed settings), +17.9 ps in func
   * - Hold buffers
     - 3,349
     - 3,246
     - 3,188
   * - of which scan shift, within ``clk``, region inputs, register port
     - 534, 671, 1,816, 324
     - 782, 112, 2,047, 299
     - 1,152, 111, 1,745, 178
   * - SLVT share
     - 3.44%
     - 2.87%
     - 2.63%
   * - Standard-cell leakage, SS
     - 411.6 uW
     - 300 uW (estimate)
     - 299 uW (estimate, 4,345 cells from the Liberty views)
   * - of which clock gates, spares
     - 126.2, 10.8 uW
     - 29.7, 5.9 uW
     - 30.8, 6.1 uW
   * - Clock-path slew, SS, TT, FF (``scripts/clock_slew``)
     - 52.6, 39.0, 36.1 ps
     - 51.6, 38.5, 33.4 ps
     - 49.8, 39.5, 37.9 ps
   * - Tree levels, latency on the estimate
     - 8, 251 to 278 ps
     - 8, 253 to 281 ps
     - 8, 257 to 280 ps
   * - Clock skew, port skew, latency (sign-off clocks)
     - 44.5, 27.1, 260.2 ps
     - 33.4, 20.1, 262.4 ps (``lay-run4``)
     - 31.7, 16.2, 279.1 ps (``lay-run12``, the same tree)
   * - Drop estimate, VDD and VSS (``scripts/ir_estimate``)
     - 1.52%, 1.40%
     - 1.52%, 1.40%
     - 1.47%, 1.39%
   * - Utilization at the floorplan
     - 51.37%
     - 51.42%
     - 52.98% (53.00% in the floorplan check, which counts the spares from the lattice)
   * - Spares: groups, area, share, reach
     - 55, 137.1 um2, 1.458%, 19.47 um
     - 57, 142.1 um2, 1.511%, 19.52 um
     - 58, 144.6 um2, 1.490%, 19.39 um

Power at the workload was not measured. From the leakage above and the tree's cells, release
2.0 should come to about 28 mW, near release 1.4's 27.89 mW and under the 30.4 mW limit: the
standard cells leak about 110 uW less, the tree has 732 buffers against 719, and the
specification estimates the bypass at about 0.1 mW.

The scan shift takes 1,152 hold buffers on release 2.0 against 534 in release 1.4, 591 of them
on links between flops of one leaf in the merge nodes, where release 1.4 had 185.

Trace of the scan shift's hold buffers (``hold-trace-2.0``). Nearly all of them come from the
repair after the tree: the chain links between flops of one leaf held 282 of its buffers in
release 1.4 and 739 in release 2.0, and global routing and the ECO added few more. The links did
not become shorter or more numerous (11,965 and 12,017; median 1.13 and 1.08 um between the
flops), and the buffered share rose in every leaf size and every distance band. The timer, run
on the tree's database of each release at FF in shift mode with the tree's wire estimate, gives
each link's hold slack without its chain buffers:

.. list-table::
   :header-rows: 1

   * - Within-leaf chain links, FF, tree's estimate
     - Release 1.4
     - Release 2.0
   * - clock to QN of the launching flop, mean
     - 39.87 ps
     - 38.82 ps
   * - required time less the capture clock (hold time, uncertainty, common-path credit), mean
     - -7.76 ps
     - -7.12 ps
   * - capture clock late less launch clock early, mean
     - 21.66 ps
     - 21.48 ps
   * - slack without chain buffers, mean and median
     - 25.96, 24.45 ps
     - 24.46, 23.42 ps
   * - links under the repair's 20 ps margin
     - 342
     - 840

The links sit a few picoseconds above the repair's hold margin of 20 ps, so a shift of 1.5 ps
moves some 500 of them under it. The shift comes from the launching flops' clock to QN, 1.05 ps
faster, and from the capture side, 0.64 ps. The QN nets carry fewer loads since the synthesis
fix of the joined inputs (2.51 load pins a launching net against 2.77), which is the likely cause
of the faster clock to QN; the capture side's part was not split further. The buffers cost no
figure that this release holds: the total stays at 3,188 against 3,349.

What was not checked
--------------------

No whole sign-off run was made: power, the sign-off drop, DRC, LVS, sign-off's equivalence, the
bench on the netlists, the frozen check and the rest are not run on these layouts. The placed
netlist of release 2.0 with the empty patch was proved equal to the RTL (EQUIVALENT), the routed
one was not. The scan test of the new netlist was not generated. The leakage and
power figures are estimates. The macro timing rests on the macro's typical-only view. The
level count of the tree moved with small changes of the placement and was not held to seven.
The ECO's reference for the ports' budgets still differs from sign-off's by some 5 ps in shift
mode, and the 23 ps margin covers it rather than removing it. On release 1.2's netlist the region
inputs took 231 more hold buffers than in release 1.4 (on release 2.0, 71 fewer). The utilization
at the floorplan, 52.98%, leaves 0.02 points under the limit. The dead-end removal of the patch flow was tried on one
test patch only.
