Komatiite-MRG specification
===========================

Komatiite-MRG is the boundary-deduplication and regional merge block of the particle-flow
correlator's layer-2 chip. The chip carries four copies, one for each time-multiplexed event
slot. Eight layer-1 regions send pT-sorted candidate streams. The block keeps the candidates that
fall inside each region's core, stages them in SRAM and merges them into one pT-sorted list of at
most 128 candidates an event. It is built flat in ASAP7 at 1.0625 GHz, with about 50,000 instances
and eight SRAM macros, and it accepts a new event every 96 cycles.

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

``clk`` runs at 941.18 ps. ``reg_clk`` is divided from the same source at twice the period, so
its rising edges fall on every other rising edge of ``clk``, and paths between the two domains are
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

The chains are stitched by location after the first global placement, and stitched again along
the clock tree once it is built, ahead of hold repair. The second stitch takes the flops of each
leaf clock net in turn and deals the walk out to the domain's chains in equal parts, 801 or 800
flops on each ``clk`` chain and 758 on the register chain. Neighbours on a chain then share a
leaf, so the shift path no longer pays the skew between leaves in hold buffers.

Memory BIST runs March C- on all eight macros at once, with writes through the write port and
reads through the read port, in about 1,300 cycles. Each staging buffer's collar compares the
read word one cycle after the read and keeps a sticky fail flag.

Scan test
---------

The scan test is a stuck-at test of the final netlist. Patterns are loaded and unloaded through
the 16 chains and each applies one capture pulse. The protocol is given as a procedure in the
interface document (Scan test). This section defines how a pattern's outcome is computed and how
faults are counted.

Pattern 0 is a chain test. It shifts 0011 repeated into every chain and out again with no capture
between, so every stage of every chain carries both values. Each later pattern loads the chains,
applies its capture inputs with ``scan_en`` low, compares the outputs, pulses ``clk`` once, and is
compared as it is unloaded. A pattern may drive ``rst_n``, ``reg_rst_n``, the region streams and
the register port's inputs in capture. It holds ``test_mode`` at 1, ``trst_n``, ``tck``, ``tms``,
``tdi`` and ``reg_clk`` at 0, and ``scan_in`` at 0. Outputs are compared in capture, the scan
outputs excepted, and every chain flop is compared at unload.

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
   * - 55 spare flops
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
Both are computed on the collapsed list. The target is a test coverage of at least 95%, with
98% aimed at.

Faults on the shift path (a chain's SI, SE and clock pins, its buffers and inverters, the
``scan_en`` and clock trees and the ``scan_out`` gates) change what a load leaves in the chains,
so the capture model does not hold for them. They are judged by the chain test alone, simulated
over the whole load and unload. A fault that leaves its net at the value the net has in shift
anyway, such as a scan enable stuck at 1, is judged by capture. A fault that stops a flop's clock
leaves the flop at its power-up value for the whole test, so it counts as detected when one scan
output differs both from an all-0 and from an all-1 power-up state.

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
Every cell is LVT, the threshold that synthesis maps to first, so a spare is as fast as the cell
that synthesis would have chosen.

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
group holds one flop and one clock gate. The 55 groups hold 1,100 spares and 165 tie cells, of
137.1 um2.

``flow/spares.tcl`` places the groups after detailed placement. It reads the rows and the placed
cells, and puts each spare into the free sites nearest its group's point. The points lie on a
diagonal lattice of 16 um: rows of points 16 um apart, with a point every 32 um in each row and
the rows offset by 16 um. The diamonds of 16 um (Manhattan) around the points tile the core. A
group's cells lie within about 3 um of its point, the widest placed first, so each row site lies
within 20 um of every kind in one group. The script then samples each row every micron and adds a
group wherever a sample lies beyond 19.5 um of every kind in each group, which keeps half a micron
for the sampling. The lattice is uniform. The control logic (sequencer, merge-node control and
list output) gets no extra groups, because a late fix there needs a few cells, and one group
within 20 um holds them.

The inputs of each spare are tied low to a tie cell of its group, and its outputs are left open.
The flop and the clock gate take their clock from the tie cell too, so they are on neither the
clock tree nor a scan chain. Spares are placed FIRM and marked dont_touch, so that no repair,
resizing, threshold swap or buffer removal touches them. Each is named by group, kind and number
(``spare_g07_nand2_2``). The table ``views/spares.csv`` lists every spare with its cell, place and
group, and the integration guide tells how a metal change uses them.

Release 1.3 uses four spares of group g07 and eight of group g27 for its change (section RTL
freeze). The table marks them used and gives their
nets, and ``views/patch.csv`` lists the patch.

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
port is driven by a BUFx4 and loaded with 10 fF.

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

Three changes have been made since the freeze. In the first, each staging macro's read clock is
gated by its read enable and its write clock by its write enable, through the project's clock
gate with ``scan_en`` as test enable (``mrg_sram_128x64``). In the macro's Liberty view each clock pin costs
1.345 pJ on every edge, enabled or not, so the sixteen ungated pins took about 45.7 mW of the
78.1 mW that sign-off measured at the workload (run ``so-full-5``), and each macro counted
5.9 mW. Gated, each macro counts about 1.8 mW and the block 33.8 mW (run ``so-full-8``). The run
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
those of the patch, which the run record of release 1.3 gives.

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

The pattern set ends with TAP patterns. A TAP pattern loads the chains, which sets the BIST status
flops that the TAP samples, then runs ``tck`` at 50 MHz with ``trst_n``, ``tms`` and ``tdi`` from
the tester, and compares ``tdo`` and ``tdo_en`` in every ``tck`` cycle. The tester drives its
inputs 1 to 5 ns after the falling edge of ``tck`` and strobes the outputs before the next rising
edge, as the TAP's port budgets state. ``clk`` is stopped meanwhile, so the core holds its load.
The program visits every controller state with both values of ``tms``, scans each of the 16
instruction codes, reads ``IDCODE``, writes and reads back the BIST request, reads the BIST
status and resets the TAP through ``tms``. It pulses ``trst_n`` twice, once in Shift-DR with
code 1110, the BIST request high and ``tdo`` at 1, and once in Exit2-DR, so that every reset and
set pin of the 15 flops stuck inactive leaves a visible state. Two TAP patterns load
complementary status words. The last ends with ``trst_n`` low, so the BIST request is low when
the core runs again.

The TAP's faults are graded by a sequential fault simulation of this program, from the TAP's
unknown power-up state, and the capture simulation runs the TAP patterns on the final netlist.
``tck`` stays asynchronous and its functional constraints do not change. The request's branch
into the core's synchronizer stays blocked, since no TAP pattern captures it.

Chain plan
~~~~~~~~~~

The bypass adds no flop, so the 16 chains keep their domains and lengths: 15 ``clk`` chains of
800 or 801 flops and the register chain of 758. The second stitch stays along the clock tree,
because a link that leaves its leaf costs a hold buffer in 39 to 76% of cases and release 1.4
leaves only 867 buffers under the limit.

In release 1.4, 568 possibly detected faults of the merge nodes are mostly scan enables stuck at
0 on flops that hold their value through flops further down their own chain. Every one of these
flops has a synchronous reset. The chain test therefore holds ``rst_n`` and ``reg_rst_n`` low for
one shift cycle after its load is in. A good chip shifts as before, since every scan flop takes
``SI`` and every clock gate is open while ``scan_en`` is 1. A flop whose scan enable is stuck at
0 takes its reset value in that cycle and is known from then on, so the unload shows it.

Within each leaf the stitch also orders the flops so that a flop's fan-in on the same chain
comes before it, nearer ``scan_in``, for the flops without a reset. Across leaves the order of the
tree walk stands. Flops on a loop within one chain cannot all be ordered, and the stitch counts
the pairs left out of order.

Coverage and cost
~~~~~~~~~~~~~~~~~

The table estimates release 2.0's classes from the release 1.4 run (``atpg-dev-2``), with the
bypass, the TAP patterns and the reset cycle, before the new synthesis.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.4
     - Release 2.0, estimated
   * - blocked, shadow
     - 13,916
     - about 40, the macros' clock gates and the hold buffers that drive only macro inputs
   * - blocked, held
     - 967, 908 in the TAP
     - about 2,050, most of them the macro side of the read data selection and its held
       ``test_mode`` input, four faults a bit
   * - possibly detected
     - 2,744
     - about 700, with the read data known and the reset cycle in the chain test
   * - detected
     - 282,617 (94.10% test coverage)
     - about 302,000 of some 305,000 testable faults, about 99.0%

The bypass adds about 680 cells and 90 um2. The TAP patterns add about 40 us to a test time
that stays near 19 ms at 100 MHz, and the chains keep their lengths.

Synthesis
~~~~~~~~~

In release 1.2's synthesis 6,082 AO32x1 cells have two inputs on one net, and AO332x1, OA332x1 and
OA331x1 cells have about 4,600 such pairs. An AO32x1 (0.117 um2) is smaller than an AO22x1
(0.131 um2), so a mapping that prices area alone ties two inputs of the wider cell. Each such cell
loads its net twice, and one of the joined pins is redundant for the scan test (21,748 of the
24,020 redundant faults of release 1.4). Release 2.0's synthesis prices the load of every input
pin, so a function maps to a cell with its own number of inputs. The run record Synthesis of
joined inputs gives the cause, the setting and the figures before and after. Mapping these cells
to AO22 adds about 89 um2, another 0.42 points of utilization.

Layout
~~~~~~

The layout is built again inside the frozen outline. Each pin's name, layer and position, the
reserved M7 tracks, the bumps and the grid's plan are those of release 1.4, so the chip's top
needs no change. ``make signoff`` compares the LEF abstract with release 1.4's pin for pin. The
six proposals of the run record Leakage and hold-buffer trace are tried, each at the stage where
it can be judged, and kept where they gain:

.. list-table::
   :header-rows: 1

   * - Proposal
     - Judged at
     - Expected effect
   * - spare groups placed after the tree and its hold repair, in free sites, so that registers
       that talk to each other share their branch
     - the tree
     - one level less in the tree, leakage back toward 376 uW, fewer hold buffers inside ``clk``
   * - gated branches balanced with the ungated leaves
     - the tree
     - less setup lost in the sequencer and less hold in the region inputs
   * - each macro's clock buffer on its region's write-register branch
     - the tree
     - fewer hold buffers on the write ports
   * - repair after global routing only on the cells of failing paths
     - global route
     - fewer SLVT cells, lower leakage
   * - the clock gates' threshold chosen before the tree
     - the tree
     - up to about 100 uW of leakage
   * - spare logic cells in RVT, a spare buffer kept in LVT
     - placement
     - about 9 uW of leakage

The budgets are those of the limits: utilization at most 53% of the frozen core, at most 4,216
hold buffers, at most 30.4 mW at the workload, at most 28% SLVT and a clock-path slew of 60 ps
(55 ps aimed at). Release 2.0 aims to restore the hold margin at FF to +15 ps, against +12.2 ps
in release 1.3. The bypass and the synthesis fix take utilization from 51.37% to about 52.2%, so
the new spare groups, each holding every kind within 20 um of every cell, are sized to the 1 to
2% of the standard-cell area that fits in the 0.8 points left. Release 1.3's patch list and its
used spares do not carry over: the new groups are all free, and the patch list is empty until a
metal revision of release 2.0. The sign-off configuration's frozen table then compares the patch
variant with this base, as it compared release 1.3 with release 1.2.

Revision
~~~~~~~~

``ID`` reads 0x4D524703 (revision 3) and the TAP's ``IDCODE`` 0x24D52001 (version 2), so that
software and the board test can tell the new base layers from releases 1.x.
