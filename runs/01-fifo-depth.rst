FIFO depth from the first synthesis
===================================

The node input FIFO depth is set within 1 to 4 to come nearest 50,000 synthesized cells. The whole
design was synthesized at each depth, with flops mapped to scan-ready DFFHQN and the clock gates
and buffers counted (runs ``synth-d1`` to ``synth-d4``).

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Registers
     - Distance from 50,000
   * - 1
     - 52,489
     - 12,839
     - +2,489
   * - 2
     - 61,884
     - 14,743
     - +11,884
   * - 3
     - 69,262
     - 16,633
     - +19,262
   * - 4
     - 77,911
     - 18,537
     - +27,911

A step of depth adds about 8,500 cells, against the 3,700 that the plan assumed, because each
FIFO entry holds a pair of 65-bit candidates with its tag and last bit, and every flop has a
synchronous reset. Depth 1 is nearest, so it was chosen.

At depth 1 the stream rate into a node halves. The reference model (``python3 cycle_model.py`` in
``model/``, seed 1, 96 events) gives a saturated period of 97.1 cycles, so the block cannot keep
one event every 96 cycles indefinitely, and it fits the 144-cycle period that the requirements
accept at this depth (Size). The testbench's workload run at one event every 96 cycles reads a
mean period of 98.02 cycles with no event lost, and a first-out latency of 10 cycles.

The locked goal ``bench_event_period_cycles`` is at most 96. It does not state the requirements'
allowance of 144 cycles at depth 1, so it stays on the pending list with its figure.

Placement at 1.0625 GHz with ideal clocks gave a worst slack of +41.7 ps at depth 2 (run
``place-d2``) and +8.7 ps at depth 1 (run ``place-d1``), with no negative slack at the SS corner.
An earlier placement at depth 2 missed by 99.3 ps on the merge loop of ``u_middle[1]`` and the
``events_out`` counter (run ``place-d2-first``). The later runs had the pair merge rebuilt as one
rank of four comparators and the flow's own settings changed. The change that cleared the counter
path was not isolated.
