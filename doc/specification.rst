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
