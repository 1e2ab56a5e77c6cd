Komatiite-MRG units and internal interfaces
===========================================

The block is written as one module per file in ``rtl/``. Every flop of the core and register
domains has a synchronous reset, active low, named ``rst_n`` at the unit's port (driven by the
domain's ``mrg_reset_sync``). Every unit that owns a clock gate has a ``test_en`` input, tied to
``scan_en`` at the top.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
   * - ``u_core_rst``, ``u_reg_rst``
     - ``mrg_reset_sync``
     - ``clk``, register clock
   * - ``u_reg_clk_mux``
     - ``mrg_clock_mux``
     - selects ``clk`` for the register domain when ``test_mode`` is high
   * - ``u_region_in[0..7]``
     - ``mrg_region_in``
     - ``clk``
   * - ``u_staging[0..7]``
     - ``mrg_staging`` (holds ``u_sram``, ``mrg_sram_128x64``, which holds ``u_macro``,
       ``fakeregfile_128x64``)
     - ``clk``
   * - ``u_reader[0..7]``
     - ``mrg_reader``
     - ``clk``
   * - ``u_leaf[0..3]``, ``u_middle[0..1]``, ``u_root``
     - ``mrg_merge_node``
     - ``clk``
   * - ``u_list_out``
     - ``mrg_list_out``
     - ``clk``
   * - ``u_sequencer``
     - ``mrg_sequencer``
     - ``clk``
   * - ``u_regs``
     - ``mrg_regs``
     - register clock (counters read from the core domain)
   * - ``u_mbist``
     - ``mrg_mbist``
     - ``clk``
   * - ``u_tap``
     - ``mrg_tap``
     - ``tck``

Candidates and pairs
--------------------

Inside the tree a candidate is 65 bits: a valid bit above the 64-bit word. Its sort key is the
valid bit above the pT (17 bits), so a null candidate (valid 0, word 0) sorts below every real
one. A pair holds two candidates, the one with the larger key in ``hi``.

Pair stream
~~~~~~~~~~~

Readers feed leaves, leaves feed middle nodes, middle nodes feed the root, and the root feeds the
list output, all over the same stream.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``valid``
     - 1
     - a pair is offered
   * - ``ready``
     - 1
     - the receiver takes it at this edge when ``valid`` is high
   * - ``hi``, ``lo``
     - 65 each
     - the pair, ``hi`` key at least ``lo`` key
   * - ``last``
     - 1
     - the event's last pair on this stream
   * - ``tag``
     - 3
     - the event's slot (bits 1 to 0) and the slot's generation bit (bit 2)

Within an event a stream's keys never increase from pair to pair, every event has at least one
pair, and null candidates come only at the end. A reader whose region has no survivors, or was
missing at launch, sends one pair of two nulls with ``last`` set. A reader pads an odd count with
one null.

The generation bit of a slot toggles at each allocation, so a tag is never reused while pairs of
its previous event may still be in flight.

Flush and clear
~~~~~~~~~~~~~~~

``flush_valid`` with ``flush_tag`` comes from the list output for one cycle when it has taken all
the pairs that its frame needs and the event's stream has not ended. Every reader stops reading
that event, and every node ends that event at once if it is working on it, and drops every pair
with that tag that it holds or receives afterwards, until it takes a pair with another tag or
until the other generation of the same slot is flushed. A run of events that are all flushed
therefore never leaves every tag marked. A
flushed node sends nothing more for the event.

``tree_clear`` from the sequencer empties every reader, node and the list output in one cycle. It
is used at the start of a BIST run.

Merge node (``mrg_merge_node``)
-------------------------------

Parameter ``NODE_FIFO_DEPTH`` (1 to 4). Ports: ``clk``, ``rst_n``, ``test_en``, input streams
``a_*`` and ``b_*``, output stream ``out_*``, ``flush_valid``, ``flush_tag``, ``tree_clear``.
Each input has a FIFO of ``NODE_FIFO_DEPTH`` pairs. The selection rule, the held pair and the
two-cycle latency are as the architecture gives them (the pair merge is one rank of four
comparators, see the specification): the tail comparison, the selection and the
FIFO pointer update form the one-cycle loop, and the held pair is merged with both head pairs in
parallel with that comparison.

List output (``mrg_list_out``)
------------------------------

Takes the root's stream and the sequencer's launches, and drives ``list_*``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``launch_valid``, ``launch_tag``
     - sequencer
     - an event is launched; list output queues up to four
   * - ``launch_event`` [7:0], ``launch_depth`` [7:0], ``launch_count`` [7:0]
     - sequencer
     - event number, depth (1 to 128), and ``N`` (0 to 128)
   * - ``launch_missing``, ``launch_overflow``, ``launch_frame_err``, ``launch_l1_err`` [7:0]
     - sequencer
     - trailer fields
   * - ``launch_truncated``
     - sequencer
     - the event has more survivors than its depth
   * - ``abort``
     - sequencer
     - one cycle: close an open frame with an aborted trailer, drop the queue
   * - ``frame_done_valid``, ``frame_done_tag``
     - to sequencer
     - one cycle, with the trailer beat (also an aborted one)
   * - ``flush_valid``, ``flush_tag``
     - to readers and nodes
     - see Flush and clear
   * - ``events_out`` [31:0]
     - to registers
     - frames sent

The header beat is sent as soon as an event is at the head of the queue and no frame is open.
Its incomplete bit (bit 16) is the OR of the head record's ``launch_missing`` field, which the
trailer carries in bits 23 to 16. Data beats follow the root's pairs. The trailer follows the ``N``-th candidate, or the header at
once when ``N`` is 0. Pairs of an event whose frame is closed are taken and dropped until the one
with ``last``.

Sequencer (``mrg_sequencer``)
-----------------------------

Holds the four-slot table, the admission rule, the newest-event register, the settings copies,
the launch time-out, launch and release, the BIST mode change and the core-domain counters that
are not per region. It copies ``cfg_*`` from the registers at allocation.

Front end (``mrg_region_in``), reader (``mrg_reader``)
------------------------------------------------------

A front end asks the sequencer to admit each header, writes survivors to its staging buffer at
address ``{slot, index}``, and commits the trailer with the survivor count and flags. A reader
takes slots in allocation order. It reads a slot's survivors once its region has committed the
trailer, or sends an empty stream if the event is launched without that region. Before that it
prefetches the first two pairs from the survivors already written, so that its first pair is
offered in the cycle after the commit.

Staging buffer (``mrg_staging``)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``wr_en``, ``wr_addr`` [6:0], ``wr_data`` [63:0]
     - in
     - functional write
   * - ``rd_en``, ``rd_addr`` [6:0]
     - in
     - functional read
   * - ``rd_data`` [63:0]
     - out
     - read data, one cycle after ``rd_en``
   * - ``bist_mode``
     - in
     - the BIST owns both ports
   * - ``bist_wr_en``, ``bist_wr_addr`` [6:0], ``bist_wr_value``
     - in
     - BIST write of a solid word (all bits ``bist_wr_value``)
   * - ``bist_rd_en``, ``bist_rd_addr`` [6:0], ``bist_rd_expect``
     - in
     - BIST read; the word is compared one cycle later
   * - ``bist_clear``
     - in
     - clears the fail flag
   * - ``bist_fail``
     - out
     - sticky: a BIST read returned a wrong word
   * - ``test_mode``
     - in
     - the read data are the test bypass word, not the macro's

No address is read in the cycle in which it is written. The macro's write mask is tied to all
ones.

The wrapper ``mrg_sram_128x64`` has the ports ``clk``, ``test_en``, ``test_mode``, ``wr_en``,
``wr_addr``, ``wr_data``, ``rd_en``, ``rd_addr`` and ``rd_data``. It gates the macro's read and write
clocks by the enables, with ``test_en`` as the gates' test enable. While ``test_mode`` is 1,
``rd_data`` is the bypass word of the specification (section Release 2.0): the write data with
the write address, the write enable, the read address and the read enable folded into bits 0 to
15 by XOR. The word follows the ports in the same cycle, with no read latency.

Clock gates
-----------

Every gate is an ``mrg_clock_gate`` on ``clk`` with the unit's ``test_en``, so ``scan_en`` opens
all of them in shift mode. Each enable below includes ``~rst_n``, so that the synchronous reset
reaches the gated flops. The registers keep their own load conditions, and an enable can
therefore be wider than the loads it covers without changing what the flops hold.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable, besides ``~rst_n``
   * - ``mrg_merge_node.u_clock_gate``
     - FIFO counts, keep bits, ``in_ready``, drop masks, event state, ``out_valid``, ``skid_valid``
     - anything in or at the node (valid inputs, a FIFO not empty, an open event, an output held)
   * - ``mrg_merge_node.g_input[s].u_fifo_gate``
     - the words of input ``s``'s FIFO (``hi``, ``lo``, ``last``, ``tag``)
     - a pair accepted, or a pop when ``NODE_FIFO_DEPTH`` is above 1
   * - ``mrg_merge_node.u_merge_gate``
     - ``tail``, ``held_hi``, ``held_lo``
     - ``start_fire`` or ``step_fire``
   * - ``mrg_merge_node.u_output_gate``
     - ``out_hi``, ``out_lo``, ``out_last``, ``out_tag``
     - the output register is not holding and takes the skid pair or a result
   * - ``mrg_merge_node.u_skid_gate``
     - ``skid_hi``, ``skid_lo``, ``skid_last``, ``skid_tag``
     - the output register is holding and a result is sent
   * - ``mrg_list_out.u_clock_gate``
     - frame, drop and flush state, ``queue_count``, beat flags
     - anything in or at the unit
   * - ``mrg_list_out.u_queue_gate``
     - the four launch records
     - a push or a pop of the queue
   * - ``mrg_list_out.u_beat_gate``
     - ``list_tdata``
     - a header, trailer, aborted trailer or data beat
   * - ``mrg_list_out.u_count_gate``
     - ``events_out``
     - a trailer or an aborted trailer
   * - ``mrg_region_in.u_clock_gate``
     - ``wr_addr``, ``wr_data``
     - a survivor written (no ``~rst_n``, these flops have no reset)
   * - ``mrg_region_in.u_count_gate``
     - ``word_count``, ``survivors``, ``overflow``
     - a header or a data word at the input register
   * - ``mrg_region_in.u_error_gate``
     - ``frame_err_count``, ``overflow_count``
     - a step of either counter
   * - ``mrg_reader.u_clock_gate``
     - the candidate buffer
     - a read under way or a pair taken (no ``~rst_n``, these flops have no reset)

Every enable is decoded from registers of its own unit or from registered signals of the
sequencer and the neighbouring units, and none comes from a pin outside ``test_mode``. A gate
latches its enable before the edge at its own clock pin, which the tree places 80 to 120 ps ahead
of the flops, so an enable has less time than a flop path of the same logic. On the routed
layout the tightest are the skid gate's (+38.8 ps at SS, from ``flush_valid`` through the flush
tag compare and ``out_holds``) and the beat gate's (+43.3 ps). The ``~rst_n`` term limits the
merge gate (+61.9 ps) and the front end's count gate (+92.3 ps), because it comes from the core
reset synchronizer through the reset's buffer tree. Read the enables' setup on every new layout.
The front end's count gate covers every data word, open frame or not, because the open frame
depends on the sequencer's admission, which settles late in its cycle.

Registers (``mrg_regs``)
------------------------

Holds ``ID`` as a constant, 0x4D524703 from release 2.0, and outputs the committed set as
``cfg_eta_lo``, ``cfg_eta_hi``, ``cfg_phi_lo``, ``cfg_phi_hi`` (80 bits each, region r in bits
10r+9 to 10r), ``cfg_depth`` [7:0] and ``cfg_timeout`` [8:0], and reads the core's counters and
BIST status as inputs.

BIST and TAP
------------

``mrg_tap`` drives ``bist_request`` (a ``tck``-domain level) and reads ``bist_done``,
``bist_pass``, ``bist_running`` and ``bist_fail`` [7:0] through ``mrg_sync``. ``mrg_mbist``
synchronizes ``bist_request`` with an ``mrg_sync`` whose flops reset to 1, starts a run on its
rising edge, asks the sequencer for the mode change (``mode_request``, then waits for
``mode_grant``), drives the eight collars together and returns the status. Done rises one cycle
after pass and fail are set and falls one cycle before they clear, so the TAP never reads done
with stale flags.
