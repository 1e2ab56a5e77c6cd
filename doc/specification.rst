Komatiite-MRG specification
===========================

Komatiite-MRG is the boundary-deduplication and regional merge block of the particle-flow
correlator's layer-2 chip. The chip carries four copies, one for each time-multiplexed event
slot. Eight layer-1 regions send pT-sorted candidate streams. The block keeps the candidates that
fall inside each region's core, stages them in SRAM and merges them into one pT-sorted list of at
most 128 candidates an event. It is built flat in ASAP7, with about 50,000 instances and eight SRAM
macros, and it accepts a new event every 96 cycles. It comes in two speed grades with the same pins,
LEF abstract and function. Release 2.0 runs at 1.0625 GHz and release 3.0 at 1.2 GHz (see Release
3.0).

What is seen at the ports and registers is given in the Komatiite-MRG interface document. The
internal streams and the wrapper ports are given in Komatiite-MRG units and internal interfaces.
This document gives the design, its budgets and its floorplan.

Data flow
---------

Each region's words pass an input register and the front end, which checks the frame, filters
each candidate against the region's core and writes the first 32 survivors into the region's
staging buffer. A staging buffer is one 128 x 64 two-port macro that holds four slots of 32
candidates. The sequencer admits each frame to a slot, copies the committed settings into the slot
and launches the slot when all eight regions have committed it or its time-out expires.

A reader for each region reads the slot's survivors one a cycle and offers them as pairs. Seven
merge nodes form a three-level tree: leaf j merges regions 2j and 2j+1, middle node k merges leaves
2k and 2k+1, and the root merges the two middle nodes. The list output frames the root's pairs,
stops at the slot's depth and flushes the rest of the event from the tree.

Merge node
~~~~~~~~~~

A node's current pairs are the last pair that it took from each input. In an event's first cycle
it merges both inputs' first pairs, sends the upper pair and holds the lower one. From then on it
advances the input whose current pair has the larger tail, merges the new pair with the held pair,
sends the upper pair and keeps the lower one. The held pair leaves after both inputs have ended.

The architecture merges two sorted pairs in a two-level bitonic network. The node instead compares
every candidate of one pair with every candidate of the other in one rank of four comparators and
selects the four outputs from those results. Both use four comparators, but the single rank puts
one comparison in series where the network puts two, and the two-level version missed the clock
by 13 ps in synthesis at the SS corner. The single rank was checked exhaustively against a sort,
with ties.

The tail comparison, the selection and the FIFO pointer update form a one-cycle loop. Pipelining
it would halve the stream rate, so it is never pipelined. The held pair is merged with both head
pairs in parallel with the tail comparison, and the selection only picks one of the two results.
This leaves the tail comparison and one selection in series in the loop.

Latency budget
~~~~~~~~~~~~~~

The first candidate of an event must leave at most 15 cycles after its last region trailer at the
pins. The budget, in cycles, is:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - input register
     - 1
   * - trailer commit
     - 1
   * - reader's first pair
     - 1
   * - leaf node
     - 2
   * - middle node
     - 2
   * - root node
     - 2
   * - output register
     - 1
   * - total
     - 10

It holds only because each reader prefetches a slot's first two pairs before the commit, and each
node's first merge takes both inputs at once. The list output carries one frame at a time, so when
the previous frame is still leaving, the bound counts from that frame's trailer beat.

Throughput budget
~~~~~~~~~~~~~~~~~

The root sends at most one pair a cycle. A full event of 128 candidates takes 64 data beats, a
header and a trailer. The flush of the rest of the event and the refill of the tree take about 10
cycles more, which leaves about 20 cycles of the 96 for stalls. A reader delivers one candidate a
cycle, so a leaf stalls when it takes one input for longer than that input's FIFO covers. The
reference model measures these stalls at each FIFO depth (see Sizing).

Sizing
------

The node input FIFO depth ``NODE_FIFO_DEPTH`` moves the instance count most, by about 3,700 cells a
step. It is chosen within 1 to 4 to come nearest 50,000 synthesized cells, counted after synthesis
with scan-ready flops and clock gates, buffers included. At depth 1 the stream rate halves and the
period allowed is 144 cycles.

.. list-table:: Synthesized cells (runs ``synth-d1`` to ``synth-d4``)
   :header-rows: 1

   * - ``NODE_FIFO_DEPTH``
     - 1
     - 2
     - 3
     - 4
   * - Cells
     - 52,489
     - 61,884
     - 69,262
     - 77,911

A step of depth adds about 8,500 cells, because every FIFO entry holds two 65-bit candidates with
their tag and last bit, and every flop has a synchronous reset. Depth 1 is nearest 50,000 and is
the depth of the design. Its stalls fit the 144-cycle period that the requirements accept at this
depth, and the reference model gives a saturated period of 97.1 cycles.

Clocks and resets
-----------------

``clk`` runs at 941.18 ps (1.0625 GHz) in release 2.0 and at 833.33 ps (1.2 GHz) in release 3.0.
``reg_clk`` is divided from the same source at twice the period (1,882.36 and 1,666.66 ps), so its
rising edges fall on every other rising edge of ``clk``, and paths between the two domains are
timed as synchronous with one ``clk`` period for setup. ``tck`` runs at 20 ns and is
asynchronous. The only crossings with ``tck`` are the BIST request (one level through a two-flop
synchronizer into the core) and the BIST status (levels through two-flop synchronizers into the
TAP, read only at Capture-DR). Each is bounded by a maximum delay of one ``clk`` period.

In scan shift ``clk`` runs at 100 MHz and ``test_mode`` is high. ``mrg_clock_mux`` then clocks the
register domain from ``clk``, and the two reset synchronizers pass their pins straight through.
``scan_en`` drives the scan enable of every scan flop and the test enable of every clock gate.

Each reset passes two plain flops of its own domain, so assertion and release are both
synchronous. The minimum reset lengths in the interface document count these two edges, a third
edge for the registered outputs, and margin.

Test
----

Every flop of the core and register domains but the two reset synchronizers is a scan flop on one
of 16 chains. Chains 0 to 14 hold ``clk`` flops and chain 15 holds the register domain, so no
chain crosses a clock and no lockup latch is needed. ASAP7 scan flops have only an inverted
output, so every stage inverts. Each ``scan_out`` is gated by ``test_mode`` and is low in
functional mode. The TAP's ``tck`` domain resets asynchronously and stays out of the chains.
It is tested through its own pins by the TAP patterns of the scan test.

The chains are stitched by location after the first global placement, and stitched again along
the clock tree once it is built, ahead of hold repair. The second stitch walks the tree from the
leaves up, takes the flops of each leaf clock net in turn and deals the walk out to the domain's
chains in equal parts, 801 or 800 flops on each ``clk`` chain and 758 on the register chain.
Neighbours on a chain then share a leaf, so the shift path no longer pays the skew between leaves
in hold buffers. Within a leaf the flops are ordered so that a flop without a reset comes after
the flops of its own chain that feed it, nearer ``scan_in``. The leaves keep the order of the
walk. The order therefore changes with every layout, and ``views/scan/chains.csv`` gives it for
the final netlist.

Memory BIST runs March C- on all eight macros at once, with writes through the write port and
reads through the read port, in about 1,300 cycles. Each staging buffer's collar compares the
read word one cycle after the read and keeps a sticky fail flag.

Scan test
---------

The scan test is a stuck-at test of the final netlist. Patterns are loaded and unloaded through
the 16 chains. The set opens with a chain test, then two TAP patterns exercise the TAP through its
pins, and the capture patterns follow. The protocol is given as a procedure in the interface
document (Scan test). This section defines how a pattern's outcome is computed and how faults are
counted.

Pattern 0 is the chain test. It shifts 0011 repeated into every chain and out again with no
capture between, so every stage of every chain carries both values. The first cycle of its
unload is the reset cycle: ``rst_n`` and ``reg_rst_n`` are low for that one shift cycle, while
``scan_en`` and ``test_mode`` stay 1. In a good chip every scan flop still takes ``SI`` and every
clock gate is open, so the expected unload is the load. A flop whose scan enable is stuck at 0
takes its reset value at that edge and is known from then on (section Release 2.0, Chain plan).

A TAP pattern loads the chains, which sets the BIST status flops that the TAP samples, and then
runs a program on ``trst_n``, ``tms``, ``tdi`` and ``tck`` with ``scan_en`` low, comparing
``tdo`` and ``tdo_en`` in every ``tck`` cycle (section Release 2.0, TAP test). ``clk`` is pulsed
once near the end of the program, which takes the BIST request into the core's synchronizer, and
the next unload compares only the chain cells that the program loads.

Each capture pattern loads the chains, applies its capture inputs with ``scan_en`` low, compares
the outputs, pulses ``clk`` once, and is compared as it is unloaded. It may drive ``rst_n``,
``reg_rst_n``, the region streams and the register port's inputs in capture. Every pattern holds
``test_mode`` at 1 and ``reg_clk`` at 0, and outside the TAP programs it holds ``trst_n``,
``tck``, ``tms`` and ``tdi`` at 0, so the TAP is in reset in every load, unload and capture.
``scan_in`` is 0 in capture. Outputs are compared in capture, the scan outputs excepted, and every
chain flop is compared at unload.

In capture a clock gate takes its enable while ``clk`` is low and passes the pulse only when the
latched ``ENA`` or ``SE`` is 1. A flop behind a gate that stays shut keeps its shifted value. With
``scan_en`` low the test enable is 0, so each gate follows its functional enable.

These sources are unknown (X) in capture:

.. list-table::
   :header-rows: 1

   * - Source
     - Why
     - Handling
   * - read data of the eight macros (512 bits)
     - the macros are black boxes with no scan path
     - stopped at each wrapper's read data selection, which passes the bypass word while
       ``test_mode`` is 1 (section Release 2.0); until release 1.4 a compared bit that depended
       on them was masked
   * - the four reset synchronizer flops
     - off the chains
     - bypassed by ``test_mode``; they hold 1 after the shift, since the resets are high there
   * - 54 TAP flops without reset (data register and status synchronizers)
     - ``tck`` is held in the capture patterns, so they are never clocked there
     - masked where they reach a compared bit; the 15 TAP flops with reset are known; the TAP
       patterns clock them from an unknown state (section Release 2.0)
   * - 58 spare flops
     - their clock is tied low
     - they drive nothing

A non-chain flop whose inputs a fault reaches is taken as unknown in the faulty machine.

The fault model is single stuck-at 0 and stuck-at 1 on every pin of every standard cell of the
final netlist, spares, clock gates and tie cells included, with pin lists from the cell library.
Macro pins carry no faults. Faults are collapsed by equivalence: faults that put the same net at
the same value, an input fault that forces a cell's output and the output fault it forces, and
input faults of one cell that leave it the same function. Both the full and the collapsed counts
are reported.

Each fault falls in one class:

.. list-table::
   :header-rows: 1

   * - Class
     - Meaning
   * - detected
     - a pattern makes an unmasked compared bit differ
   * - untestable, tied
     - the pin is held at the stuck value by tie cells
   * - untestable, unused
     - no path leads from the pin to a compared bit, even through a macro or a non-chain flop
   * - untestable, redundant
     - the solver proves that no assignment detects it, even with the held inputs, the macros'
       outputs and the non-chain flops free and the macros' and non-chain flops' inputs compared
   * - blocked, held
     - undetectable only because the protocol holds inputs such as ``test_mode`` or ``trst_n``
   * - blocked, shadow
     - observable only through a macro's inputs, or controllable only from a macro's outputs or a
       non-chain flop
   * - possibly detected
     - a difference appears only at masked bits or as an unknown
   * - not detected
     - none of the above, aborted solver runs included

Unused is decided before tied. Test coverage is detected / (all - untestable), so blocked,
possibly detected and not detected faults count against it. Fault coverage is detected / all.
Both are computed on the collapsed list. From release 2.0 the floor is a test coverage of 98%,
with 99% aimed at. Release 1.4 had a floor of 95%.

Faults on the shift path (a chain's SI, SE and clock pins, its buffers and inverters, the
``scan_en`` and clock trees and the ``scan_out`` gates) change what a load leaves in the chains,
so the capture model does not hold for them. They are judged by the chain test alone, simulated
over the whole load and unload. A fault that leaves its net at the value the net has in shift
anyway, such as a scan enable stuck at 1, is judged by capture. A fault that stops a flop's clock
leaves the flop at its power-up value for the whole test, so it counts as detected when one scan
output differs both from an all-0 and from an all-1 power-up state. A scan enable stuck at 0
counts as detected when the chain test's unload differs with the flop forced to 0 and with it
forced to 1 at the start of the reset cycle, or at the start of the last load cycle.

The faults of the cone that ``tck`` clocks are graded by a sequential simulation of both TAP
programs, all faults at once, each program from an unknown power-up state. A fault counts as
detected when a compared ``tdo`` or ``tdo_en`` bit, or a chain cell that the next unload
compares, differs from the good value. These detections are credited to the TAP patterns, which
stand after the chain test, for the faults that the random patterns left. Two rules settle the
faults that three-valued simulation leaves possibly detected:

- Power-up rule. A fault on the ``tck`` network or on a reset or set pin is simulated again with
  every flop of the cone powering up at 0, and again at 1, each state carried from the first
  program to the second. It counts as detected when both runs detect it.
- First-capture rule. The load after the last program holds ``trst_n`` low with ``tck`` stopped,
  and the first capture pattern compares ``tdo`` and ``tdo_en`` at their reset values. A fault
  that breaks a flop's reset leaves what the last program left there, and counts as detected by
  that capture pattern when that value differs. The second program ends in Shift-DR with ``tdo``
  at 1 for this rule.

Floorplan
---------

The outline is 1.3 times as high as it is wide, and the core is sized so that standard cells after
the scan swap, taps included, and the eight macros fill 52% of it. At depth 1 this gives a die of
131.868 x 171.450 um with a core of 127.548 x 167.130 um, 2.16 um inside the die on each side. The
cells take about 8,800 um2 and the macros 2,247 um2.

Data flows from west to east. The eight macros stand in four rows of two in the west third of the
core. Row j holds region 2j in the west column, mirrored (MY) so that its pins face east, and
region 2j+1 in the east column (R0), so that both face a shared channel of 12.96 um that holds the
pin logic, the BIST collars and the hold buffers. Each row lines up with its two regions' pins on
the west edge. The front ends lie between the west edge and the west column, the leaves east of
their rows, the middle nodes east of the leaves, and the root ahead of the list output on the east
edge. The register file, TAP, BIST engine and scan ports lie along the south edge.

.. list-table:: Pins
   :header-rows: 1

   * - Pins
     - Edge
     - Layers
   * - ``rgn_*``, region 0 at the south end
     - west, in each region's band
     - M4 and M6
   * - ``list_*``
     - east
     - M4 and M6
   * - ``axil_*``, TAP, scan, clocks and resets
     - south, clocks and resets near the middle
     - M5

Signals route on M2 to M7. Every third M7 track of the platform's grid is reserved for the chip's
buses and carries a routing blockage from the floorplan on, so the node pair buses and the macro
read buses route on the other two thirds of M7.

Spare cells
~~~~~~~~~~~

Spare cells let a logic fix found after the base layers are made go in by a change of metal alone.
They stand in groups, and each group holds every kind that a small fix of control logic needs.
From release 2.0 the logic cells and the tie cells are RVT, which leak a fifth of LVT or less.
The buffers stay LVT for a fix that has to be fast, and the flop and the clock gate are LVT too.
In release 1.2 every spare was LVT.

.. list-table:: Contents of one spare group
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Use in a fix
   * - ``inv``
     - ``INVx1``
     - 4
     - an inverted term, the complement of a mux select, a small delay
   * - ``buf``
     - ``BUFx2``
     - 2
     - a repeater on a rerouted net, or delay on a hold path
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - a gated or qualified term
   * - ``aoi21``, ``oai21``
     - ``AOI21x1``, ``OAI21x1``
     - 2 each
     - a term of two levels in one stage
   * - ``xor2``, ``xnor2``
     - ``XOR2x2``, ``XNOR2x2``
     - 1 each
     - a comparison bit or a conditional inversion
   * - ``ao22``
     - ``AO22x1``
     - 2
     - a 2-to-1 mux, with an ``inv`` on the select, since the library has no mux cell
   * - ``sdff``
     - ``SDFHx1``
     - 1
     - a new register bit, of the design's own scan flop type
   * - ``icg``
     - ``ICGx2``
     - 1
     - a clock gate for a new register group, the cell of ``mrg_clock_gate``
   * - ``tie``
     - ``TIELOx1``
     - 3
     - ties the inputs of the group's spares, at most 16 on each

A fix of a control term most often needs an inverter and one or two gates, so the inverters come
four to a group and the gates two. A fix that adds state seldom adds more than a bit, so each
group holds one flop and one clock gate. Release 2.0 has 58 groups, which hold 1,160 spares and
174 tie cells, of 144.6 um2 (``views/spares.csv``). Release 1.2 had 55 groups of 137.1 um2.

From release 2.0 the groups are laid at the end of the clock tree stage, after the tree and its
hold repair, in the sites that are left free (``flow/cts_post.tcl`` sources ``flow/spares.tcl``).
In the placement they had pushed apart registers that talk to each other, which cost the tree a
level. Release 1.2 placed them after detailed placement. The script reads the rows and the placed
cells, and puts each spare into the free sites nearest its group's point. The points lie on a
diagonal lattice of 16 um: rows of points 16 um apart, with a point every 32 um in each row and
the rows offset by 16 um. The diamonds of 16 um (Manhattan) around the points tile the core. A
group's cells lie within about 3 um of its point, the widest placed first, so each row site lies
within 20 um of every kind in one group. The script then samples each row every micron and adds a
group wherever a sample lies beyond 19.5 um of every kind in each group, which keeps half a micron
for the sampling. On release 2.0 the lattice gives 54 groups and the samples add four, and the
farthest cell lies 19.39 um from a complete group (run ``run14`` of the run record Layout of
release 2.0). The lattice is uniform. The control logic (sequencer, merge-node control and
list output) gets no extra groups, because a late fix there needs a few cells, and one group
within 20 um holds them.

The inputs of each spare are tied low to a tie cell of its group, and its outputs are left open.
The flop and the clock gate take their clock from the tie cell too, so they are on neither the
clock tree nor a scan chain. Spares are placed FIRM and marked dont_touch, so that no repair,
resizing, threshold swap or buffer removal touches them. Each is named by group, kind and number
(``spare_g07_nand2_2``). The table ``views/spares.csv`` lists every spare with its cell, place and
group, and the integration guide tells how a metal change uses them.

Release 1.3 used four spares of group g07 and eight of group g27 of release 1.2's placement for
its change (section RTL freeze), and release 1.4 kept them. That patch does not carry over to
release 2.0, whose base layers carry the change in their own logic. Every spare of release 2.0 is
free, and ``views/patch.csv`` holds no row until a metal revision of release 2.0 needs one.

Power grid
----------

The mesh is on M8 (horizontal) and M9 (vertical). M8 straps are 1.0 um wide in groups of VSS,
VDD, VSS at a pitch of 6.0 um. M9 straps are 2.0 um wide, the most that the kit's rules allow, in
groups of VSS, VDD, VSS, VSS at a pitch of 12.0 um, so VSS has three times VDD's width there.
Below the mesh only the M1 and M2 rails under the cell rows, narrow M5 straps that join the rails
to the mesh, and the via stacks carry supply. Each M5 strap sits between the two free tracks of a
group of three M7 tracks, so its M7 landing pad of minimum width never covers a reserved track.
Over each macro, M5 straps join its M4 supply pins to the mesh.

Supply enters at the bumps: a 50 um array with its first bump 25 um from the lower-left corner of
the die in both directions, rows alternating VDD and VSS from the lowest row, which is VDD, and a
16 um pad on M9 at each bump. ``flow/package.json`` records this. On the 131.868 x 171.450 um die,
bumps whose centre lies on the die feed the block: six VDD bumps (rows at 25 and 125 um, columns
at 25, 75 and 125 um) and three VSS bumps (row at 75 um). Under each pad M9 carries the pad's net
only: the straps of the other net stop 1 um short of the pad. The pads of the VSS row at 175 um
overlap the top of the die without feeding it. VSS has half as many bumps, so VSS sets the drop.
Its current from the top band runs about 75 um along the M9 straps to its bump row and around the
VDD pads at 125 um, which is why VSS has most of M9. Sign-off and the drop estimate feed each rail
every 2 um along each of its straps under each feeding pad, where the bump meets them.

The drop limit is 3% at 1.25 times the peak power, which is 2.4% (15.1 mV of 0.63 V) at the
workload's own power at the SS corner, with each macro counted as 1.5 mW. Sign-off counts each
macro at the power of its Liberty view at the workload, which is above 1.5 mW, so its drop check
is at least as strict as this limit. The project's own estimate counts each macro as 1.5 mW.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
     - Left inside at SS, after 28 ps of uncertainty
   * - ``rgn_*`` inputs
     - 470 ps
     - 443 ps to the input register
   * - ``list_*`` outputs
     - 375 ps
     - 538 ps from the output register
   * - ``axil_*`` inputs and outputs
     - 850 ps of 1,882 ps
     - 1,004 ps
   * - TAP inputs and outputs
     - 5 ns of 20 ns
     - 15 ns less half a period where a falling edge is involved

Budgets count from the mean clock arrival at the registers, so they follow the clock tree. Every
port is driven by a BUFx4 and loaded with 10 fF. The table gives release 2.0's shares. The outside
budgets are the same at 1.2 GHz, so the shares inside shrink by the step of the period (Release
3.0, Ports at 833.33 ps).

RTL freeze
----------

The RTL is frozen at commit ``d174371``, the last change that a run called for (the merge node's
flushed-tag fix, found by the testbench). With it the testbench reached 99.4% of the RTL's lines
and 98.0% of its branches (run ``so-full-2``), and the netlists passed every bench run from random
and all-ones starts. On the final RTL and testbench the figures are 99.6% and 98.2% (run
``so-full-8``). The outline that 52% utilization gives at this RTL is a die of 131.868 x
171.450 um with a core of 127.548 x 167.130 um, 2.16 um inside the die. The outline joins the
limits with the freeze. A later change of the RTL needs a reason from a report, a review or a
failing test, and is recorded in ``runs/``.

Five changes have been made since the freeze. The fourth is release 2.0 and the fifth release
3.1, each with a section of its own. In the first, each staging macro's read clock is gated by its read enable and its write
clock by its write enable, through the project's clock gate with ``scan_en`` as test enable
(``mrg_sram_128x64``). In the macro's Liberty view each clock pin costs 1.345 pJ on every edge,
enabled or not, so the sixteen ungated pins took about 45.7 mW of the 78.1 mW that sign-off
measured at the workload (run ``so-full-5``), and each macro counted 5.9 mW. Gated, each macro counts about 1.8 mW and the block 33.8 mW (run ``so-full-8``). The run
record Staging macro clock gating gives the runs and figures, and the design review, section Gated
staging macro clocks, the cases worked through the change.

A second change gates the wide registers of the merge nodes, the list output and the front ends
on their loads. Sign-off measured 33.76 mW at the workload (run ``so-full-8``), of which the
flops took 9.67 mW. Each merge node had one clock gate, open in 90 to 94% of cycles, while a
leaf's FIFO words change in 11% of cycles and its held and skid pairs in 17 to 18%. Each node now
has a gate for each input FIFO's words, one for the tails and held pair, one for the output pair
and one for the skid pair. The list output has gates for its launch records, beat data and frame
counter, and each front end for its frame counts and error counters. Every enable is the
registers' load condition or slightly wider, and includes the reset (section Clock gates of the
units document). The block's outputs are equal cycle for cycle with the frozen RTL on every bench
run. From the per-instance power of ``so-full-8`` and the duty of the new gates, the block was
estimated at about 28.1 mW, and sign-off measures 27.71 mW on the routed layout with these gates
and the re-stitched chains (run ``so-int-1``). A gate latches its enable ahead of its flops'
clock, so the enables are tighter on a routed layout than at placement with ideal clocks. There
the worst is the skid gate's, +38.8 ps at SS, and not the merge gate's +344.7 ps that placement
gave. The run record Clock gating of the merge nodes gives the duty, the enables and the figures.

The third change, in release 1.3, sets bit 16 of the list header beat, incomplete, when one or
more regions had not committed the event at launch (the OR of the trailer's missing-regions
field), and raises the revision in ``ID`` from 1 to 2 (0x4D524702). A receiver of the list can
then drop or flag an incomplete event at its header without holding the list until the trailer,
and software can tell the revised part from the first. The change is made after the base layers
of release 1.2 are taken as made, so it is built from that release's spare cells and changes only
metal and via layers from M1 to M4 and V1 to V3 (section Spare cells). The RTL change is one term
of the list output's header and one constant of the registers. Its timing, area and power are
those of the patch, which the run record of release 1.3 gives. Release 2.0 synthesizes the same
RTL term into its new base layers, so there it needs no spare.

Release 2.0
-----------

Release 1.4 tests the release 1.3 netlist at 94.10% collapsed test coverage, against a floor of
95% (run record Scan test). Two structures hold it there. The staging macros are black boxes,
so the readers' capture of the read data and every cell that drives only a macro input are in
the macros' shadow (13,916 faults). The TAP is held in reset with ``tck`` stopped (908 faults).
No pattern set reaches more than 95.04% with them. Release 2.0 is a new base-layer revision that
opens both to the test and raises the floor to 98%, with 99% aimed at. Apart from ``ID`` and
``IDCODE``, which carry the new revision, the function at the ports in functional mode does not
change. This is the fourth change after the freeze, with the coverage report as its reason. The
design review, section Release 2.0 test logic, gives the cases worked through this plan.

The subsections below give the plan as it was made before the layout. Where the layout (run
``run14`` of the run record Layout of release 2.0) or the first pattern set of the new netlist
(run ``atpg-dev-3``) has measured a figure, it is given beside the plan with its run.

Macro test bypass
~~~~~~~~~~~~~~~~~

Each ``mrg_sram_128x64`` wrapper takes ``test_mode`` and selects its read data from a bypass word
while ``test_mode`` is 1. The bypass word is the write port's data, with the port's 16 control
bits folded into its low 16 bits:

.. list-table::
   :header-rows: 1

   * - Bits of the bypass word
     - Value
   * - 6 to 0
     - ``wr_data[6:0]`` XOR ``wr_addr``
   * - 7
     - ``wr_data[7]`` XOR ``wr_en``
   * - 14 to 8
     - ``wr_data[14:8]`` XOR ``rd_addr``
   * - 15
     - ``wr_data[15]`` XOR ``rd_en``
   * - 63 to 16
     - ``wr_data[63:16]``

The wrapper's ports are those after the BIST collar's selection, so the BIST's write data,
addresses and enables are folded in the same way when ``bist_mode`` is 1. The selection is one
AND-OR cell for each read data bit (``rd_data = test_mode ? bypass : macro``), so the macro's
output meets ``test_mode`` low and the bypass word meets it high. ASAP7 has no mux cell, and
synthesis maps the selection to AO22 cells with ``test_mode`` and its inverse.

The bypass is combinational. A register bypass, loaded with the write data and observed through
an XOR tree into one scan flop for each macro, was the alternative. It would keep a read's one
cycle of latency in test, but it needs 64 more scan flops and a clock gate for each macro, and
its read data selection costs the same AND-OR in the read path. The combinational bypass adds no
state, so no flop has to hold still in functional mode, and every write port bit reaches a
compared scan flop through the readers and the BIST collar in one capture.

.. list-table::
   :header-rows: 1

   * - Cost
     - Combinational bypass (chosen)
     - Register bypass
   * - Cells, eight macros
     - 512 AO22, 128 XOR2 and the ``test_mode`` buffers, about 680
     - 512 scan flops, 512 AO22, about 600 XOR2, 8 clock gates and 8 observation flops, about
       1,650
   * - Area
     - about 90 um2, 1.0% of the standard-cell area and 0.42 points of the core's utilization
     - about 330 um2, 3.5%
   * - Read data path in ``func``
     - the AND-OR now drives the read data net (6 to 8 loads, 6 to 21 fF on the release 1.4
       layout): 57 to 137 ps at SS for an AO22x1, 44 to 82 ps for an AO22x2
     - the same
   * - Power in ``func``
     - the new input pins on the write port's nets and the XOR cells, about 0.1 mW estimated
     - gated flops, about the same

The macro's own delay does not depend on its load, so the selection's delay adds to the read
path in full. On the release 1.4 layout the tightest read path is the collar compare of macro 6
(+148.0 ps at SS), which the AO22x1 would bring to about +58 ps, while the readers' capture keeps
more than +410 ps. Synthesis and repair size the selection against its real load, and the
layout places it beside the macro's read data pins.

Placement left the selection of the low 16 bits of the east column's macros, with its fold cells,
behind the macro, and placement regions for them made the tree deeper. ``flow/bypass_place.tcl``
therefore moves each selection cell more than 4 um from its read data pin, and the fold cell
that feeds it, in front of the pin after detailed placement. On release 2.0 every selection cell
then lies within 5.5 um of its macro's pin face and every fold cell within 4.3 um, and the
tightest read path is the collar compare of macro 0 at +84.8 ps at SS (sign-off's slack check on
``lay-run12``, run record Layout of release 2.0).

In functional mode ``test_mode`` is 0 and the read data are the macro's, one cell later. The
bypass cells switch with the write port in every mode, since they have no state to gate. The
function, the BIST and the ports are those of release 1.4 while ``test_mode`` is 0.

With ``test_mode`` at 1 the readers and the BIST collars never see the macro. The memory BIST is
a functional-mode test and must run with ``test_mode`` at 0. A BIST run with ``test_mode`` at 1
compares the bypass word, whose upper bits carry the BIST's write value, and reports every macro
as failing (fail 0xFF). In shift and capture the macro is still written and read when its
enables are 1, and its content is lost, as in release 1.4.

``test_mode`` now selects the read data as well as the register clock, so it may change only
while ``rst_n`` and ``reg_rst_n`` are low with ``clk`` running. Both resets are then held low for
their minimum lengths after ``test_mode`` falls, because leaving test mode does not reset the core.

The constraints follow the modes. The functional mode holds ``test_mode`` at 0, so the bypass
arcs are not timed and the read data path carries the AND-OR. The shift mode holds it at 1, so
the paths from the write port's flops through the bypass into the readers and the collars are
timed at 100 MHz for setup and for hold, and the macro's read data are not timed.

TAP test
~~~~~~~~

The TAP is tested through its own pins and stays off the chains. Its 15 flops with an
asynchronous reset or set (the controller, the instruction shift register, the instruction, the
BIST request and the ``tdo`` flops, seven of them on the falling edge) have no scan twin in
ASAP7, and a clock mux in front of them would put a cell and a second clock on the functional
``tck`` path. The scan mode that the run record Scan test proposes was therefore not taken.
Testing through the pins also exercises the functional ``tck`` path.

Two TAP patterns follow the chain test. Each loads the chains, which sets the BIST status flops
that the TAP samples, and then runs its program with ``scan_en`` low, ``test_mode`` at 1 and both
resets high. The program runs ``tck`` at 20 ns. The tester drives ``trst_n``, ``tms`` and ``tdi``
2 ns after the falling edge of ``tck``, strobes ``tdo`` and ``tdo_en`` 5 ns after it and raises
``tck`` 10 ns after it, within the TAP's port budgets. ``clk`` stays low except for one pulse
near the end of each program, with ``tck`` stopped, which takes the BIST request into the core's
synchronizer. The next unload compares it.

.. list-table::
   :header-rows: 1

   * - Program
     - ``tck`` cycles
     - Contents
   * - full
     - 989
     - reset by ``trst_n``, every transition of the controller with both values of ``tms``,
       ``IDCODE`` from reset and held in Pause-DR, all 16 instruction codes and their registers,
       the BIST request written and read back, ``trst_n`` pulsed in Shift-DR and in Exit2-DR, the
       status word of its load and its complement, the request left high for the ``clk`` pulse
   * - short
     - 109
     - the status word of its own load, which is the complement of the first, the request left
       low for the ``clk`` pulse, and an end in Shift-DR with ``tdo`` at 1

The two pulses of ``trst_n`` make every reset and set pin of the 15 flops visible when it is stuck
inactive. The first falls in Shift-DR of code 1110 (a one-bit register) with the request and
``tdo`` at 1, so that the reset of the instruction, the request and ``tdo_en`` can each be seen.
The second falls in Exit2-DR, whose state code 0x0 needs every state flop set. A state flop left
unset puts the controller in another state, and the ``tms`` that follows each pulse (0, 0, 1, 0
after Shift-DR and 1, 0, 0, 1, 0 after Exit2-DR) makes ``tdo_en`` rise in another cycle than it
does from Test-Logic-Reset. The load that follows the last program holds ``trst_n`` low again,
so the request is 0 in every capture pattern.

The faults of the ``tck`` cone are graded by a sequential fault simulation of both programs, with
the power-up and first-capture rules of section Scan test, and the capture simulation runs the
TAP patterns on the final netlist. ``tck`` stays asynchronous and its functional constraints do
not change.

In ``atpg-dev-3`` the TAP patterns judged 944 collapsed faults of the cone that the random
patterns had left, and detected 884 of them: 760 in simulation, 123 by the power-up rule and one
at the first capture pattern. Eleven of the 15 flops have every reset and set pin stuck inactive
detected. The four of the instruction shift register cannot show theirs, because Capture-IR
loads the reset value 0001 before any Shift-IR reads it, and they stay held. Of the 60 faults
left, 40 are held (23 feed the data register's shift stage, 10 the core's request synchronizer
and 6 the instruction shift register), 14 are redundant, 5 possibly detected and one aborted.

Chain plan
~~~~~~~~~~

The bypass adds no flop, so the 16 chains keep their domains and lengths: 15 ``clk`` chains of
800 or 801 flops and the register chain of 758. The second stitch stays along the clock tree,
because a link that leaves its leaf costs a hold buffer in 39 to 76% of cases and release 1.4
leaves only 867 buffers under the limit.

In release 1.4, 568 possibly detected faults of the merge nodes are mostly scan enables stuck at
0 on flops that hold their value through flops further down their own chain. Every one of these
flops has a synchronous reset. The chain test therefore holds ``rst_n`` and ``reg_rst_n`` low in
the first cycle of its unload, which is shift cycle 802 of the test, with ``scan_en`` and
``test_mode`` still 1. A good chip shifts as before, since every scan flop takes ``SI`` and every
clock gate is open while ``scan_en`` is 1. A flop whose scan enable is stuck at 0 takes its reset
value in that cycle and is known from then on, so the unload shows it. The reset synchronizer
flops take 0 there and hold 1 again two cycles later, long before the next capture.

Within each leaf the stitch also orders the flops so that a flop's fan-in on the same chain
comes before it, nearer ``scan_in``, for the flops without a reset. Across leaves the order of the
tree walk stands. Flops on a loop within one chain cannot all be ordered, and the stitch counts
the pairs left out of order. On release 2.0 (``run14``), 8,030 of the 12,766 scan flops have a
synchronous reset. Among the flops without one, 15,092 pairs feed a flop of their own chain. 48
pairs stay out of order within a leaf, where loops were broken at 24 flops, and 11,955 lie across
leaves.

The shift path took 1,152 hold buffers on release 2.0 (``run14``) against 534 in release 1.4,
591 of them on links within one leaf of the merge nodes, where release 1.4 had 185. A link
within a leaf keeps some 24 ps of hold slack at FF on the tree's estimate, a few picoseconds above
the repair's margin of 20 ps; release 2.0's flops drive lighter loads and so reach QN about 1 ps
sooner, which moved some 500 more links under the margin (run record Layout of release 2.0,
``hold-trace-2.0``). All hold buffers together stay at 3,188, under the limit of 4,216.

Coverage and cost
~~~~~~~~~~~~~~~~~

The plan estimated release 2.0's classes from the release 1.4 run (``atpg-dev-2``), with the
bypass, the TAP patterns and the reset cycle, before the new synthesis. The last column gives the
first pattern set on the release 2.0 development layout (``atpg-dev-3``, ``views/scan``).

.. list-table::
   :header-rows: 1

   * - Class (collapsed)
     - Release 1.4
     - Release 2.0, estimated
     - Release 2.0, ``atpg-dev-3``
   * - blocked, shadow
     - 13,916
     - about 40, the macros' clock gates and the hold buffers that drive only macro inputs
     - 3,646
   * - blocked, held
     - 967, 908 in the TAP
     - about 2,050, most of them the macro side of the read data selection and its held
       ``test_mode`` input, four faults a bit
     - 82, 40 in the TAP's cone
   * - possibly detected
     - 2,744
     - about 700, with the read data known and the reset cycle in the chain test
     - 1,046
   * - not detected
     -
     -
     - 68, 66 of them aborted (61 in the sequencer)
   * - detected
     - 282,617 (94.10% test coverage)
     - about 302,000 of some 305,000 testable faults, about 99.0%
     - 306,166 of 311,008 testable faults, 98.44% test coverage and 94.84% fault coverage of
       322,825

The macro side of the read data selection fell in the shadow class, not in held. Its pins can be
set only from the macros' read data, and a pin that only a macro output controls is shadow by
definition, whatever ``test_mode`` holds. Of the 3,646 shadow faults, 3,111 are on the inverters
and selection pins that carry the macros' read data, 512 on the tie cells that hold the macros'
write masks high, which the estimate left out, and 16 on the outputs of the macros' clock gates.
The held class keeps 82 faults, 40 of them in the TAP's cone. Of the 1,046 possibly detected
faults, 881 are scan enables of chain flops and 124 test enables of clock gates, all stuck at 0,
and 430 lie in the merge nodes. The coverage meets the floor of 98% and misses the aim of 99%.

The bypass adds about 680 cells and 90 um2. The estimate had the TAP patterns add about 40 us to
a test time near 19 ms. The first set holds 3,036 patterns (the chain test, 2 TAP patterns, 1,266
random and 1,767 from the solver) and takes about 24.4 ms at 100 MHz, of which the TAP programs
take 1,098 ``tck`` cycles (22 us). The chains keep their lengths.

Synthesis
~~~~~~~~~

In release 1.2's synthesis 6,082 AO32x1 cells have two inputs on one net, and AO332x1, OA332x1 and
OA331x1 cells have about 4,600 such pairs. An AO32x1 (0.117 um2) is smaller than an AO22x1
(0.131 um2), so a mapping that prices area alone ties two inputs of the wider cell. Each such cell
loads its net twice, and one of the joined pins is redundant for the scan test (21,748 of the
24,020 redundant faults of release 1.4). Release 2.0's synthesis prices the load of every input
pin, so a function maps to a cell with its own number of inputs. Mapping these cells to AO22 adds
about 89 um2, another 0.42 points of utilization.

The run record Synthesis: inputs on one net gives the cause, the settings tried and the figures.
A price of 1 removed the most joins for the least area on the release 1.4 RTL. On the release 2.0
RTL it left the floorplan at 53.13% of the frozen core, over the limit of 53%, so the price is
0.75. The base netlist of release 2.0 has 53,702 cells with the 8 macros, 9,995.1 um2 with them,
and 1,525 wasted joins in 1,063 cells.

Layout
~~~~~~

The layout is built again inside the frozen outline. Each pin's name, layer and position, the
reserved M7 tracks, the bumps and the grid's plan are those of release 1.4, so the chip's top
needs no change. ``make signoff`` compares the LEF abstract with release 1.4's pin for pin. The
six proposals of the run record Leakage and hold buffer trace are tried, each at the stage where
it can be judged, and kept where they gain. The last column gives the layout of ``run14`` against
release 1.4 (run record Layout of release 2.0). Leakage there is estimated from the cells'
mean leakage.

.. list-table::
   :header-rows: 1

   * - Proposal
     - Judged at
     - Expected effect
     - Measured, ``run14`` (release 1.4)
   * - spare groups placed after the tree and its hold repair, in free sites, so that registers
       that talk to each other share their branch
     - the tree
     - one level less in the tree, leakage back toward 376 uW, fewer hold buffers inside ``clk``
     - kept: 8 levels (8), 257 to 280 ps of latency on the estimate (251 to 278 ps)
   * - gated branches balanced with the ungated leaves
     - the tree
     - less setup lost in the sequencer and less hold in the region inputs
     - kept: the gated registers of the region inputs and the sequencer arrive 6.3 and 9.5 ps
       before the ungated ones at SS on the mean (8.7 and 13.1 ps after), 1,745 hold buffers in
       the region inputs (1,816)
   * - each macro's clock buffer on its region's write-register branch
     - the tree
     - fewer hold buffers on the write ports
     - kept: each macro clocked 32 to 43 ps before its write registers at SS, with 40 ps aimed
       at, and 111 hold buffers within ``clk`` (671)
   * - repair after global routing only on the cells of failing paths
     - global route
     - fewer SLVT cells, lower leakage
     - kept: 2.63% SLVT (3.44%)
   * - the clock gates' threshold chosen before the tree
     - the tree
     - up to about 100 uW of leakage
     - kept: LVT gates during the tree, 8 of 335 made SLVT after it, 30.8 uW in the gates
       (126.2 uW)
   * - spare logic cells in RVT, a spare buffer kept in LVT
     - placement
     - about 9 uW of leakage
     - kept: 6.1 uW in the spares (10.8 uW)

The tree kept eight levels. The spares after the tree gave seven on a trial of release 1.2's
netlist, but the LVT clock gates, and on release 2.0 the move of the selection cells beside the
macro pins, each brought the eighth level back. The standard cells of ``run14`` leak about
299 uW against 411.6 uW in release 1.4, both estimated the same way.

The budgets are those of the limits: utilization at most 53% of the frozen core, at most 4,216
hold buffers, at most 30.4 mW at the workload, at most 28% SLVT and a clock-path slew of 60 ps
(55 ps aimed at). Release 2.0 aims to restore the hold margin at FF to +15 ps, against +12.2 ps
in release 1.3. The bypass and the synthesis fix take utilization from 51.37% to about 52.2%, so
the new spare groups, each holding every kind within 20 um of every cell, are sized to the 1 to
2% of the standard-cell area that fits in the 0.8 points left. Release 1.3's patch list and its
used spares do not carry over: the new groups are all free, and the patch list is empty until a
metal revision of release 2.0. The sign-off configuration's frozen table then compares the patch
variant with this base, as it compared release 1.3 with release 1.2.

.. list-table:: Budgets against ``run14``
   :header-rows: 1

   * - Figure
     - Budget
     - ``run14``
     - Release 1.4
   * - utilization at the floorplan, spares counted
     - at most 53%
     - 52.98%
     - 51.37%
   * - hold buffers
     - at most 4,216
     - 3,188
     - 3,349
   * - hold slack at FF, sign-off's slack check
     - +15 ps aimed at
     - +17.4 ps (shift mode), +17.9 ps in functional mode
     - +12.2 ps
   * - setup slack, sign-off's slack check
     - positive
     - +40.8 ps
     - +40.4 ps
   * - SLVT share
     - at most 28%
     - 2.63%
     - 3.44%
   * - clock-path slew at SS (``scripts/clock_slew``)
     - 60 ps, 55 ps aimed at
     - 49.8 ps
     - 52.6 ps
   * - spares
     - 1 to 2% of the standard-cell area
     - 58 groups, 144.6 um2, 1.490%, every cell within 19.39 um of a complete group
     - 55 groups, 137.1 um2, 1.458%

The utilization leaves 0.02 points under the limit. Power at the workload was not measured on
``run14``, and the run record estimates about 28 mW against the 30.4 mW allowed.

Revision
~~~~~~~~

``ID`` reads 0x4D524703 (revision 3) and the TAP's ``IDCODE`` 0x24D52001 (version 2), so that
software and the board test can tell the new base layers from releases 1.x.

Release 3.0
-----------

Release 3.0 is a speed grade of release 2.0. ``clk`` runs at 1.2 GHz (833.33 ps) and ``reg_clk`` at
600 MHz (1,666.66 ps), divided by two from the same source. ``tck`` stays at 50 MHz and scan shift
at 100 MHz on the ``clk`` pin. The function, the registers, ``ID`` (0x4D524703) and ``IDCODE``
(0x24D52001) are those of release 2.0. The block holds no grade register, so the chip tells the two
grades apart. The outline, pins, bumps, grid and reserved M7 tracks are release 2.0's, and so is
the LEF abstract, pin for pin. Only the Liberty views differ at the boundary. Release 2.0 stays the
signed-off 1.0625 GHz grade and builds from its commit ``e2d0184``.

The port budgets stay in picoseconds, because the flight time from the far neighbour does not
shrink with the period. The region inputs keep 470 ps, the list output 375 ps and the register port
850 ps on either side. The corners, the 5% on-chip variation and the uncertainty (28 ps for setup,
8 ps for hold) stay as well. The sections above give release 2.0's figures at 941.18 ps, and where
they differ this section holds for release 3.0.

This section is the plan, made before the layout changes. Release 2.0 at 833.33 ps means the
slacks of the release run ``so-release-8`` less what the shorter period takes from each path, which
is 107.85 ps within ``clk`` and between ``clk`` and ``reg_clk``, and 215.70 ps within ``reg_clk``.
``g12-trial`` is release 2.0's RTL laid out at 833.33 ps with release 2.0's flow and release 3.0's
constraints. Its figures come from the flow's own reports, or from ``g12_t`` where the text names
it, a sign-off run on the trial limited to slack, clocks, electrical, power, drop and placement.

Periods
~~~~~~~

A path with one whole period keeps what the table gives after the uncertainty and the sign-off
margin of +30 ps. Paths between ``clk`` and ``reg_clk`` get one ``clk`` period, so they take the
``clk`` columns.

.. list-table:: Full-period path at SS (ps)
   :header-rows: 1

   * - Step
     - ``clk``, 3.0
     - ``clk``, 2.0
     - ``reg_clk``, 3.0
     - ``reg_clk``, 2.0
   * - period
     - 833.33
     - 941.18
     - 1,666.66
     - 1,882.36
   * - after 28 ps of setup uncertainty
     - 805.33
     - 913.18
     - 1,638.66
     - 1,854.36
   * - after the +30 ps margin
     - 775.33
     - 883.18
     - 1,608.66
     - 1,824.36
   * - 5% on both clock branches, parted at the root
     - 27.7
     - 27.6
     - 29.6
     - 30.2
   * - 5% late derate on the data path
     - 35.6
     - 40.7
     - 75.2
     - 85.4
   * - nominal delay left
     - 712.0
     - 814.9
     - 1,503.9
     - 1,708.8

The clock branches pay 5% each below the point where they part, late at launch and early at
capture. A path whose clocks part at the root pays a tenth of the insertion delay, which is 276.9
ps for ``clk`` and 296.0 ps for ``reg_clk`` at SS in ``g12-trial`` (275.7 and 301.6 ps in release
2.0, both from the flow's clock report). A path within one leaf pays almost none of it. The data
path is derated late by 5%, so the derate takes 5/105 of what is left after the clock branches.
The nominal delay of a ``clk`` path therefore falls by 102.9 ps, or 12.6%.

The merge node timed alone takes a fifth of the period, 167 ps, on each side of its ports
(``constraints/mrg_merge_node.sdc``). A path through the node from port to port then keeps 471.3 ps
after the uncertainty, and the selection loop inside it has the whole period.

Clocks between ``clk`` and ``reg_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rising edges of ``reg_clk`` coincide with every other rising edge of ``clk``, and ``reg_clk``
is high for the first ``clk`` period of its cycle. Paths between the two domains are timed as
synchronous and get one ``clk`` period, 833.33 ps, in either direction. Only paths within
``reg_clk`` get its whole period.

Release 2.0 gave the chip a skew window between the two pins. At FF ``reg_clk`` may arrive up to
31.4 ps before ``clk`` (hold of the register to core paths, into a front end's bounds) or up to
28.2 ps after it (hold of the core to register paths, into the read data register). Release 3.0
keeps this window as a budget of the layout, so that the chip needs no change. At FF the paths from
``reg_clk`` to ``clk`` must keep at least 31.4 ps of hold slack and the paths from ``clk`` to
``reg_clk`` at least 28.2 ps.

Hold follows the layout, not the period. At FF ``g12-trial`` keeps 30.3 ps from ``reg_clk`` and
only 21.5 ps into it (``u_list_out`` ``events_out[26]`` to ``u_regs`` ``rdata_q[26]``). The final
ECO therefore repairs the crossing endpoints to the window and 3 ps more for the routing of its
buffers (``ECO_REGISTER_WINDOW`` in ``flow/closing.mk``, 34.4 ps on the paths from ``reg_clk`` and
31.2 ps on those into it). Setup leaves room for these buffers, 245.9 ps on release 2.0 at
833.33 ps and 277.6 and 499.4 ps in the two directions on ``g12-trial``, at SS. Keep the two pins
aligned.

The tree keeps release 2.0's aim of ``reg_clk`` 8 ps after ``clk`` at FF ahead of the register
clock mux. In ``g12-trial`` the register domain's flops see ``reg_clk`` 13.1 ps after the ``clk``
flops at FF and 19.1 ps after them at SS, where release 2.0 read 15.5 and 25.9 ps in the same
report.

``tck`` crossings
~~~~~~~~~~~~~~~~~

The only crossings with ``tck`` are the BIST request into the core's two-flop synchronizer and the
BIST status into the TAP's. ``constraints/tap.sdc`` bounds each with a maximum delay of one ``clk``
period, now 833.33 ps, without clock latency, in both modes.

One period still suffices. The request is a single level, and the core starts a run only on a rise
that it has seen through both flops of its synchronizer. Done rises a cycle after pass and fail,
and the bound keeps the status bits within a cycle of each other, so the TAP, which reads them at
Capture-DR, never sees done with stale flags. The core's request synchronizer leaves its first flop
107.85 ps less to settle, on a request that changes a few times in a BIST run.

On ``g12-trial`` the request reaches the core's synchronizer 167.3 ps after its launch, +630.0 ps
against the bound, and every status bit reaches the TAP's within 149.6 ps (+662.7 ps or more).

Ports at 833.33 ps
~~~~~~~~~~~~~~~~~~

The share of a port path left inside the block is the period less the outside delay, the 28 ps of
uncertainty and the +30 ps margin, so it shrinks by the whole step of the period. The last two
columns give release 2.0's worst setup slack of each group (``port-read-2.0``, the integration
guide's Port budgets table) and the same path at 833.33 ps.

.. list-table:: Setup of the port paths (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Inside, 3.0
     - Inside, 2.0
     - 2.0's slack
     - At 833.33 ps
   * - ``rgn_*``
     - ``clk``
     - 470
     - 305.3
     - 413.2
     - 178.7
     - 70.9
   * - ``list_*``
     - ``clk``
     - 375
     - 400.3
     - 508.2
     - 253.8
     - 146.0
   * - ``rst_n``
     - ``clk``
     - 470
     - 305.3
     - 413.2
     - 223.4
     - 115.6
   * - ``scan_in``
     - ``clk``
     - 470
     - 305.3
     - 413.2
     - 184.8
     - 77.0
   * - ``axil_*`` inputs
     - ``reg_clk``
     - 850
     - 758.7
     - 974.4
     - 622.8
     - 407.1
   * - ``axil_*`` outputs
     - ``reg_clk``
     - 850
     - 758.7
     - 974.4
     - 632.2
     - 416.5
   * - ``reg_rst_n``
     - ``reg_clk``
     - 850
     - 758.7
     - 974.4
     - 811.1
     - 595.4

On release 2.0's layout the region inputs become the tightest port class. Their paths take 264.5 ps
of the 335.3 ps that the uncertainty leaves (79%) and keep 70.9 ps, 40.9 ps above the margin, with
``scan_in`` next at 77.0 ps. That order holds only on that layout. In ``func`` each ``scan_in``
reaches the scan input of its chain's first flop, wherever the stitch along the tree puts it, so
its slack depends on where each layout starts its chains. On ``g12-trial`` the chain heads lie 4.9
to 200.1 um from their pins, and ``g12_t`` reads +49.8 ps at SS on ``scan_in[9]`` against +61.9 ps
on the region inputs.

Port hold follows the layout as well, and it is read on each layout against the +10 ps limit. At FF
``g12_t`` reads 18.4 ps on ``rgn_*`` (``rgn_tvalid[0]``) and 18.3 ps on ``scan_in`` (``scan_in[3]``),
where release 2.0 read 20.2 and 23.6 ps. The release 3.0 layout reads 23.4 ps on ``rgn_*``
(``rgn_tdata[134]``) and 26.6 ps on ``scan_in`` (``scan_in[10]``) in ``port-read-3.0``. The TAP's
budgets do not change.

Path classes and thresholds
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table groups the setup endpoints of release 2.0 at 833.33 ps by class, with the worst slack of
each class at SS and the endpoints under the +30 ps margin. The last column gives the same class in
``g12-trial`` after placement, with ideal clocks, where the flow reports it.

.. list-table:: Setup by class at SS (ps)
   :header-rows: 1

   * - Class
     - Endpoints
     - Release 2.0 at 833.33 ps
     - Under +30 ps
     - ``g12-trial``, placed
   * - sequencer
     - 1,616
     - -67.0
     - 350
     - -16.0, 57 under +30 ps
   * - merge nodes, the selection loop among them
     - 10,254
     - -65.9
     - 4,218
     - +50.0, none under +30 ps
   * - readers' own logic
     - 3,944
     - -65.4
     - 1,198
     -
   * - clock gate enables
     - 273
     - -64.4
     - 145
     -
   * - list output, inside
     - 858
     - -63.5
     - 255
     -
   * - front ends, inside
     - 5,720
     - -62.8
     - 221
     -
   * - staging macro inputs
     - 640
     - -53.0
     - 6
     -
   * - read data into the BIST collars
     - 8
     - -23.1
     - 4
     -
   * - region input ports
     - 544
     - +70.7
     - 0
     - +126.5
   * - register port and domain
     - 1,553
     - +136.3
     - 0
     - +451.5 (port), +244.8 (domain)
   * - list output ports
     - 131
     - +146.1
     - 0
     - +152.1
   * - read data into the readers
     - 1,024
     - +303.6
     - 0
     - +243.8

The port rows come from the slack check of ``so-release-8`` and lie within 0.2 ps of
``port-read-2.0``. Release 2.0's repair left many paths just above its own margin, so 6,397 of the
26,767 setup endpoints fall under +30 ps at the new period, 5,753 of them under zero. The shortfall
is spread over the core logic. Only the ports, the register domain and the readers' capture of the
read data keep their margin without a change.

Synthesis of ``g12-trial`` gives 54,732 standard cells and the 8 macros (53,694 and 8 in release
2.0) and, by its own estimate of the layout, misses 833.33 ps by 28 ps on a leaf's selection loop
(a tail register to the output pair). After placement the loop keeps +50.0 ps, and the sequencer's
admission logic becomes the worst class at -16.0 ps. Its worst path compares the slot table's event
numbers with a new header and selects the result into the newest-event register. At the end of the
flow the worst path is the sequencer's at +26.7 ps, 3.3 ps short of the margin, and ``g12_t``
reads +33.8 ps at SS.

At SS the leakage of the three thresholds differs by a factor of about 6.5 for each step:

.. list-table:: Leakage at SS, Liberty views without state (nW)
   :header-rows: 1

   * - Cell
     - RVT
     - LVT
     - SLVT
   * - ``INVx1``
     - 0.71
     - 4.83
     - 30.70
   * - ``AO22x1``
     - 1.51
     - 10.29
     - 65.64
   * - ``SDFHx1``
     - 3.71
     - 25.34
     - 161.62

SLVT is planned where ``g12-trial`` put it and nowhere else:

- the sequencer's admission and launch logic, the tightest class
- the merge nodes, for the selection loop, which is never pipelined, and the node paths around it
- the front ends' filter and frame logic
- the clock gates whose enable keeps under 30 ps of setup after the tree (28 of 335 gates in
  ``g12-trial``, 8 in release 2.0), with the logic of those enables
- the readers' own logic, the list output's inner paths, the macro inputs and the collar compare,
  only as far as the repair needs

The readers' capture of the read data, the list output ports, the region input ports and the
register port take no SLVT and keep the LVT and RVT cells that synthesis and the repair give them.

.. list-table:: SLVT cells by unit in the final netlists, with their leakage by the Liberty views
   :header-rows: 1

   * - Unit
     - Release 2.0
     - ``g12-trial``
     - ``g12-trial``, leakage at SS
   * - sequencer
     - 607
     - 1,534
     - 138.5 uW
   * - merge nodes
     - 585
     - 1,004
     - 104.1 uW
   * - front ends
     - 333
     - 441
     - 54.1 uW
   * - readers
     - 40
     - 116
     - 10.1 uW
   * - clock gates and their enables
     - 39
     - 97
     - 14.8 uW
   * - list output
     - 28
     - 50
     - 4.3 uW
   * - staging wrappers and collars
     - 10
     - 34
     - 2.1 uW
   * - TAP, BIST, reset synchronizers, register clock mux
     - 9
     - 10
     - 1.0 uW
   * - all, and share of instances
     - 1,651, 2.63%
     - 3,286, 5.07%
     - 329.0 uW

A cell counts to the unit named in its instance, or else to the unit whose registers it reaches
first. The Liberty views without state give release 2.0's standard cells 373.3 uW of leakage, where
sign-off's activity-based figure is 296.4 uW, so sign-off reads about 0.79 of them. On that basis
the SLVT cells of ``g12-trial`` leak about 261 uW against 122 uW in release 2.0, and its standard
cells 145 uW more in all.

The plan is therefore about 3,300 SLVT cells, 5% of the instances. The limit of 28% would allow
18,140 at ``g12-trial``'s count of 64,785 instances, and at ``g12-trial``'s mean of 79.5 nW for
each SLVT cell, as sign-off would read it, they would leak 1.44 mW. That fits in the power goal
(see Power and drop), so the share of instances, and not the power, bounds the use of SLVT.

Staging macro read path
~~~~~~~~~~~~~~~~~~~~~~~

The Liberty view of ``fakeregfile_128x64`` has one corner (typical, 0.7 V, 25 C) and flat tables:

.. list-table::
   :header-rows: 1

   * - Arc or pin
     - Value
   * - ``rclk`` to ``rdata_out``, access
     - 218 ps at every input slew (9 to 227 ps) and load (5 to 500 fF)
   * - ``rdata_out`` transition
     - 9 ps at 5 fF to 227 ps at 500 fF
   * - setup and hold of ``raddr_in`` and ``ren_in`` to ``rclk``, and of ``waddr_in``,
       ``wen_in``, ``wdata_in`` and ``wmask_in`` to ``wclk``
     - 50 ps and 50 ps at every slew
   * - minimum period of ``rclk`` and ``wclk``
     - 157 ps
   * - clock pin energy
     - 1.345 pJ on each edge
   * - leakage
     - 128.9 uW

A read into a reader's register has 775.33 ps after the uncertainty and the margin. The macro's
clock comes about 40 ps ahead of the registers, because the tree aims it 40 ps ahead of its write
registers (``g12-trial`` places the macros 33.4 to 44.8 ps ahead of the mean of ``clk`` at SS). The
access takes 239.8 ps with the macro's 10% derate. That leaves 575.5 ps for the selection cell of
the test bypass, the wire, the reader's logic and its setup, or 548.1 ps of nominal delay after the
5% derate. In ``g12-trial`` at placement, with ideal clocks and so without the 40 ps, the worst
read into a reader uses 279.2 ps after the macro's pin, 78.7 ps of it in an AO22x1 selection that
drives 7.5 fF, and keeps +243.8 ps. Release 2.0 at 833.33 ps keeps +303.6 ps there, so the readers'
capture is not at risk.

The BIST collar is. It compares the selected read word with the expected word and folds the result
into its sticky fail flag in the same cycle, so its path adds a compare and a reduction to the
selection. Release 2.0 at 833.33 ps reads -23.1 ps there (macro 0, +84.8 ps at 941.18 ps), 53.1 ps
short of the margin. An AO22x2 in place of the AO22x1 gains 13 to 55 ps (section Release 2.0, Macro
test bypass), and the compare and its reduction may take LVT or SLVT. On ``g12_t`` the collar paths
keep +46.5 ps and the macro inputs +78.7 ps at SS, and on the release 3.0 layout (``so-full-14``)
+43.7 ps (macro 4's read data into its collar's fail flag) and +53.2 ps (the write data of macro 5
from the BIST's write value).

The early macro clock takes the same 40 ps from the paths into the macro, whose setup is 50 ps.
Release 2.0 at 833.33 ps reads -53.0 ps on the write address of macro 5, driven by the BIST's mode
select through the collar's selection, +23.6 ps on the read enables, +46.9 ps on the read addresses
and +116.5 ps on the write data. A later macro clock would only trade the collar compare against
the write address, and 15 ps later leaves both near -38 ps. The aim therefore stays at 40 ps, and
both are mended by sizing and threshold. The mode select changes only at the start and end of a
BIST run but stays timed without an exception, and its fan-out to the eight collars is buffered in
LVT. Hold into the macros is read on each layout, and the worst in release 2.0 is +17.9 ps at FF on
the write data.

Power and drop
~~~~~~~~~~~~~~

The workload sends one event every 96 cycles at either rate, so the energy of a cycle stays and
dynamic power scales with the clock, by 1.2 / 1.0625 = 1.1294. Leakage does not scale.

.. list-table:: Power at the workload, SS (mW)
   :header-rows: 1

   * - Part
     - Release 2.0 at 1.0625 GHz (``so-release-8``)
     - Release 3.0 at 1.2 GHz, estimate
   * - staging macros, dynamic
     - 13.17
     - 14.88
   * - staging macros, leakage
     - 1.03
     - 1.03
   * - standard cells, dynamic
     - 13.15
     - 14.86
   * - of which the clock network
     - 4.04
     - 4.57
   * - standard cells, leakage
     - 0.30
     - 0.44, with the thresholds of ``g12-trial``
   * - 1.6% more standard-cell area in ``g12-trial``, on the dynamic part
     -
     - 0.23
   * - total
     - 27.66
     - 31.44

The last part of the estimate scales the standard cells' dynamic power by the cell area of
``g12-trial``'s final layout, 9,858.2 um2 against 9,705.8 um2 in release 2.0. The goal of 34.4 mW
is release 2.0's energy per core cycle, 27.66 mW / 1.0625 GHz = 26.03 pJ, at 1.2 GHz (31.23 mW) and
10% more. It replaces the goal of 30.4 mW. The estimate stays 2.96 mW under it, room that would
also hold the 1.44 mW that SLVT at its limit would leak. ``g12_t`` reads 31.55 mW, 15.96 mW of it
in the macros.

Static drop scales with the current at a fixed supply, and so with the power. Release 2.0 read
1.65% on VDD and 1.67% on VSS at 27.66 mW (``so-full-12``), at the macros of regions 2 and 6. At
the estimate of 31.44 mW these become 1.88% and 1.90%, and at the whole goal of 34.4 mW 2.05% and
2.08% (13.1 mV), under the 2.2% aimed at and the 2.4% (15.12 mV) of the limit. ``g12_t`` reads
1.88% on VDD and 1.89% on VSS at the same macros. The grid is unchanged, so a layout that meets the
power goal meets the drop aim, as long as its current is spread like release 2.0's.

Layout budgets
~~~~~~~~~~~~~~

The layout is built again in the frozen outline with release 2.0's floorplan, grid and pins. The
last column gives the release 3.0 layout as its whole sign-off run ``so-full-14`` and the project's
checks in that run read it, and the hold between the clock domains as ``port-read-3.0`` reads it.

.. list-table:: Layout budgets
   :header-rows: 1

   * - Figure
     - Budget
     - Release 2.0
     - ``g12-trial``
     - Release 3.0
   * - setup, every mode and corner
     - at least +30 ps
     - +40.8 ps at 941.18 ps (``so-release-8``)
     - +26.7 ps in the flow's final timing (func, SS), +33.8 ps in ``g12_t``
     - +34.7 ps (func, SS)
   * - hold at FF
     - at least +10 ps, +15 ps aimed at
     - +17.4 ps (shift), +17.9 ps (func)
     - +16.0 ps in the flow's final timing, +17.4 ps in ``g12_t``
     - +17.8 ps (shift and func)
   * - hold between the clock domains at FF, from ``reg_clk`` and into it
     - at least 31.4 and 28.2 ps
     - 31.4 and 28.2 ps (``port-read-2.0``)
     - 30.3 and 21.5 ps
     - 34.1 and 29.3 ps (``port-read-3.0``)
   * - hold buffers
     - at most 4,216, under 1,152 on the shift path aimed at
     - 3,188, 1,152 on the shift path
     - 3,283, the shift path not counted
     - 3,640, 1,002 on the shift path (``scripts/power_breakdown``)
   * - SLVT share
     - at most 28% of instances
     - 2.63%
     - 5.07%
     - 4.41% (2,869 of 65,053 standard cells)
   * - utilization at the floorplan
     - at most 52%, the starting utilization, as the floorplan check counts it
     - 52.98%, missed
     - 53.26% in the floorplan check, 53.29% with the 62 groups laid
     - 53.26% in the floorplan check, missed
   * - global routing
     - no overflow
     - no edge short of tracks
     - no edge short of tracks, 22 edges over their adjusted capacity, no router violation
     - no edge short of tracks, 35 edges over their adjusted capacity, no router violation
   * - clock-path slew at SS
     - 60 ps, 55 ps aimed at
     - 49.8 ps (``scripts/clock_slew``)
     - 61.9 ps by ``scripts/clock_slew``, 60.6 ps in the flow's report
     - 50.0 ps (``scripts/clock_slew``)
   * - spares
     - 1 to 2% of the cell area, every cell within 20 um of a complete group
     - 58 groups, 1.490%, 19.39 um
     - 62 groups, 154.6 um2, 1.57%, the distance not read
     - 65 groups, 162.1 um2, 1.641%, 19.31 um
   * - reserved M7 tracks
     - no shape of the block
     - none
     - none among the 25,512 M7 shapes of the final DEF
     - none among the 24,614 M7 shapes of the final DEF
   * - power at the workload, SS
     - at most 34.4 mW
     - 27.66 mW
     - 31.55 mW in ``g12_t``, 31.44 mW estimated
     - 31.50 mW
   * - static drop, VDD and VSS
     - 2.4%, 2.2% aimed at
     - 1.65% and 1.67%
     - 1.88% and 1.89% in ``g12_t``
     - 1.88% and 1.89%

The floorplan check counts the standard cells of the netlist after the scan swap, before any
repair, with the taps, the macros and 148.1 um2 for the spares of 54 lattice points and a tenth
more, over the core of 21,317.1 um2, and holds it to the starting utilization of 52%. The outline
was sized to that figure at the freeze (release 1.4 read 51.37%), and release 2.0's test logic and
mapping took the count to 52.98%. The 1.2 GHz netlist reads 53.26% on ``g12-trial``, so release
3.0 misses the figure by 1.26 points (269 um2). Sizing after the floorplan is not counted, and
``g12-trial`` ends at 57.38%.

The worst clock pin of ``g12-trial``, ``clkbuf_3_3__f_clk/A``, hangs on ``clknet_1_0_0_clk``, whose
buffer drives four tree buffers of the next level and the feeds of the clock gates of macros 4 to
7, over 81.4 x 43.2 um. The tree builder places an upper buffer towards its parent, and its sink
slew of 45 ps binds only the leaves. The tree stage (``flow/cts_post.tcl``) therefore centres the
slow upper buffers. Each tree buffer whose loads read over 50 ps at SS on the tree's estimate is
moved to the middle of its loads, and the move is kept where the worse of its input and output nets
gets sharper. This is done once the tree is built and again once the macros' feeds are hung on it.
On ``g12-trial`` it moved ``clkbuf_1_0_0_clk``, whose loads went from 68.3 to 50.8 ps on the
estimate.

Modes and test
~~~~~~~~~~~~~~

Every count of the interface in cycles stays a count in cycles and takes less time. One event every
96 cycles is 80 ns, the latency bound of 15 cycles 12.5 ns, the launch time-out of 96 to 256 cycles
80 to 213 ns, and the 1,024 idle cycles after which the newest-event register becomes invalid 853
ns. The minimum reset lengths stay 8 cycles of ``clk`` for ``rst_n`` (6.67 ns, 7.53 ns in release
2.0) and 8 cycles of ``reg_clk`` for ``reg_rst_n`` (13.33 ns), so a reset timed in nanoseconds for
release 2.0 also covers release 3.0. ``trst_n`` keeps its 20 ns and must be asserted no later than
``rst_n``.

Entering and leaving scan do not change. A change of ``test_mode`` can pulse the register clock
mux, and the rule that it changes only under both resets keeps any such pulse inside a reset at
every clock rate.

The memory BIST runs with ``test_mode`` low on the functional clock. At 1.2 GHz a run of about
1,300 cycles takes about 1.08 us, and it tests the macros at the new rate, with 833.33 ps against
their minimum period of 157 ps.

The scan test shifts and captures at 10 ns on the ``clk`` pin and runs the TAP programs at 20 ns on
``tck``. Its waveforms, its reset cycle at shift cycle 802 and its length (2,435,674 ``clk`` cycles
and 1,098 ``tck`` cycles, 24.38 ms for release 2.0's patterns) do not depend on the functional
period. The patterns are generated again for the new netlist, because the chain order follows each
layout. Transition faults and capture at speed are outside this release, and the BIST exercises
only the macros, their collars and its own paths. The grade therefore rests on static timing alone,
and the chip's functional test at 1.2 GHz is the only screen for a delay defect in the block.

The shift mode's constraints do not change, but the bound on the ``tck`` crossings follows the
functional period in both modes. Release 2.0's worst setup in shift mode, 740.7 ps at SS on the
BIST request into the core's synchronizer (``so-release-8``), therefore becomes about 632.9 ps. The
hold limits and the repair's margins stay those of release 2.0, with the pass for the window
between the clock domains added.

Risks
~~~~~

.. list-table::
   :header-rows: 1

   * - Risk
     - Plan
   * - the sequencer's admission logic, -67.0 ps on release 2.0 at 833.33 ps and +26.7 ps at the
       end of ``g12-trial``
     - SLVT and sizing first, then the flow's setup margin raised from 15 ps. A change of the
       admission RTL would be a fifth change after the freeze and needs a reason recorded in
       ``runs/``.
   * - the collar compare (-23.1 ps) and the write address into the macros (-53.0 ps), which the
       macro's early clock trades against each other
     - an AO22x2 selection, LVT or SLVT in the compare, and LVT buffering of the BIST mode select
   * - hold between ``clk`` and ``reg_clk``, 21.5 ps into ``reg_clk`` on ``g12-trial`` against
       the window's 28.2 ps
     - the ECO's pass for the window, and both sides read with ``scripts/port_slack.tcl`` on the
       final layout
   * - the clock-path slew, 61.9 ps at SS on ``g12-trial`` against the 60 ps limit
     - centre the slow upper buffers in the tree stage, and judge the tree with
       ``scripts/clock_slew`` on the placed tree and on the final layout
   * - the region inputs and ``scan_in``, the tightest port classes (+61.9 and +49.8 ps in
       ``g12_t``)
     - LVT buffers on any port path under +30 ps, and the port slacks read again on each layout

Release 3.1
-----------

Release 3.1 is release 3.0 with the count of ``BIST_LOST`` mended, on new base layers. It is the
fifth change after the freeze, and its reason is the failing bench run ``bist_trailer`` (testbench
guide, Trailer sweep, and run record Release 3.1). The grade, the ports, the registers, ``ID`` and
``IDCODE`` are those of release 3.0.

The sequencer counts the events that a BIST run discards in the second cycle of the mode change,
once its abort has reached the list output. A slot whose frame done came in the first or the
second cycle has left whole and is not counted. The aborted frame's frame done comes in the third
cycle, so that frame is counted. Four flops hold the first cycle's frame-done matches.

The RTL is synthesized again at 833.33 ps (54,302 cells with the macros) and laid out with release
3.0's flow and settings in the same outline, pins, bumps, grid and LEF abstract. The floorplan check
reads 53.05%, over the starting utilization of 52%, and the miss stands on the pending list.
Three attempts were made in scratch builds (run record Release 3.1). At higher effort, and with
area as the goal, synthesis kept its default build, since it rated the others 0.4% to 2.6% worse in
period and area. With the registers no longer kept by name the count falls to 52.56%, still over,
and sign-off's register check can't follow such a netlist. The figure can only be met by a larger
outline or by less logic, and the outline is frozen.

On sign-off's parasitics ``reg_clk`` may lead ``clk`` by 34.2 ps and lag it by 30.4 ps at FF
(``port-read-3.1``), which covers release 2.0's window of 31.4 and 28.2 ps.
