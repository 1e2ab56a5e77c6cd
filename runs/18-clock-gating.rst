Clock gating of the merge nodes
===============================

Stage: RTL, synthesis and placement (branch ``clock-gating``, commits ``f33340f`` to the record's
own), with the bench, coverage and mutant checks of sign-off and the equivalence of the placed
netlist. No clock tree, route or whole sign-off run has been made on it.

Cause
-----

Sign-off measured 33.76 mW at the workload on the release layout (run ``so-full-8``), against a
goal of 30.4 mW. The flops took 9.67 mW of it, and the merge node flops drew about 1 uW each,
against 0.37 uW in the readers, whose candidate buffer is gated by its loads. A flop whose clock
runs every cycle costs about 0.95 uW at SS in the per-instance report even when its data never
changes, and one whose gate stays shut costs under 0.05 uW:

.. code-block:: text

   so-full-8  u_leaf_0__drop_mask_0_             0.958 uW   (node gate, data never changes)
   so-full-8  u_leaf_0__fifo_hi_100_             0.970 uW
   so-full-8  u_region_in_0__commit_l1_err_0_    0.010 uW   (inferred gate, rarely enabled)

Each node had one gate, enabled while anything in or at the node could change. That is true in
90 to 94% of cycles at the workload, because a leaf holds an open event, a waiting input or a
held output for most of each event period. Its wide registers (the FIFO words, the held pair, the
output and skid pairs) load far less often, and synthesis infers gates only for enabled registers
of 4 to 16 bits, so these 65-bit groups ran on the node gate.

Duty at the workload
--------------------

``tb/unit/run_clock_duty.sh`` binds counters into the RTL and runs the workload (6,605 cycles).
"Change" counts the edges at which a group takes a new value, "enable" the edges at which a gate
enable is high. Figures are the mean over the nodes of each level.

.. list-table::
   :header-rows: 1

   * - Group
     - Leaf
     - Middle
     - Root
   * - node gate enable (before)
     - 93.6%
     - 91.6%
     - 89.7%
   * - input FIFO words, change (each side)
     - 11.4%
     - 18.4%
     - 33.0%
   * - tails, change
     - 20.2%
     - 34.4%
     - 63.3%
   * - held pair, change
     - 17.9%
     - 30.5%
     - 55.1%
   * - output pair and valid bits, change
     - 38.2%
     - 66.3%
     - 86.8%
   * - skid pair, change
     - 16.6%
     - 30.5%
     - 0.0%
   * - control (counts, keep bits, ready, drop masks), change
     - 41.2%
     - 68.9%
     - 89.3%

In the list output the unit gate was open in 98.3% of cycles, while the launch records change in
1.9%, the beat data in 63.9% and the frame counter in 1.0%. In each front end the frame counts
and the error counters were clocked in every cycle, while the counts change in 32.9% and the
error counters not at all. The existing gates ran at 31.0% (front end write data) and 33.4%
(reader buffers).

Change
------

The registers that load rarely now have gates of their own on ``clk``, each with the unit's
``test_en`` and an enable that includes ``~rst_n``. The section Clock gates of the units document
lists every gate. The new ones are:

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable, besides ``~rst_n``
     - Duty, leaf / middle / root
   * - ``g_input[s].u_fifo_gate``
     - ``accept``, or ``pop`` when ``NODE_FIFO_DEPTH`` is above 1
     - 11.9% / 18.8% / 33.2%
   * - ``u_merge_gate``
     - ``start_fire | step_fire``
     - 20.6% / 34.8% / 63.7%
   * - ``u_output_gate``
     - ``~out_holds & (skid_live | send)``
     - 19.6% / 33.8% / 62.9%
   * - ``u_skid_gate``
     - ``out_holds & send``
     - 17.0% / 30.9% / 0.4%
   * - ``u_list_out.u_queue_gate``
     - ``queue_push | queue_pop``
     - 2.3%
   * - ``u_list_out.u_beat_gate``
     - any beat sent
     - 64.3%
   * - ``u_list_out.u_count_gate``
     - ``send_trailer | send_abort``
     - 1.4%
   * - ``u_region_in[r].u_count_gate``
     - ``header | data_word``
     - 32.4%
   * - ``u_region_in[r].u_error_gate``
     - either error counter steps
     - 0.4%

Every enable is the load condition of its registers, with two exceptions that are wider on
purpose: the FIFO gate also opens on a pop at depths above 1, where the entries shift, and the
front end's count gate opens on every data word, because the open frame waits for the
sequencer's admission. The held pair, the output and skid pairs, the beat data and the frame
counter load at every edge of their gate, so the hold paths that the gates made unreachable are
gone. The other gated registers keep their own load conditions. The node gate still clocks the
control flops, about 60 in each node. The input register of the front ends stays ungated, since
its only enable would come from a pin, and so do the slot bounds, which are loaded while a slot
is free (54% of cycles) but change only when a new set is committed. Gating them at allocation
needs a signal from the sequencer that the front ends do not have.

Estimate
--------

The estimate takes each flop of ``so-full-8``'s per-instance report and subtracts 1.02 uW for
every unit of duty that its clock loses. It scales the clock buffers under each former unit gate
(1.18 mW under the leaves, 0.56 mW under the middle nodes, 0.27 mW under the root and 0.19 mW
under the list output) by the mean duty of the sinks below them, and counts 2 uW for each of the 54
new gates. It leaves out the combinational power of the removed hold multiplexers and any change
in the hold buffers. It is an estimate, and sign-off has not measured it.

.. list-table::
   :header-rows: 1

   * - Part
     - ``so-full-8``
     - Estimate
   * - leaf flops that the new gates clock
     - 2.747 mW
     - 0.542 mW
   * - middle node flops
     - 1.459 mW
     - 0.547 mW
   * - root flops
     - 0.778 mW
     - 0.424 mW
   * - list output flops
     - 0.445 mW
     - 0.136 mW
   * - front end flops
     - 0.462 mW
     - 0.075 mW
   * - clock buffers under the former unit gates
     - 2.194 mW
     - 0.608 mW
   * - new gates
     -
     - 0.108 mW
   * - block
     - 33.76 mW
     - 28.1 mW

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Release
     - Gated
   * - ``FIGURE event_period_cycles``
     - 98.02
     - 98.02
   * - ``FIGURE first_out_latency_cycles``
     - 10
     - 10
   * - bench runs, outputs against the frozen RTL cycle by cycle
     -
     - 12 of 12 equal
   * - lines, branches covered
     - 99.6%, 98.2%
     - 99.1%, 98.0%
   * - mutants caught, all and control
     - 96.7%, 95.0%
     - 96.7%, 85.0%
   * - clock gates after synthesis
     - 297
     - 351
   * - cells after synthesis
     - 52,627
     - 51,283
   * - cells placed, taps included
     - 56,433
     - 55,113
   * - worst setup slack at placement, ``clk``, SS
     - +19.5 ps
     - +53.3 ps
   * - worst setup slack into a new gate's enable at placement, SS, ideal clocks
     -
     - +344.7 ps (``u_middle[1].u_merge_gate``)
   * - placed netlist against the RTL
     - EQUIVALENT
     - EQUIVALENT

The cell count falls by 1,344 after synthesis although 54 gates are added, because the 65-bit
registers that load at every gated edge lost their hold multiplexers. The timing estimate of
synthesis put the node loop (``u_leaf[1].tail[4]`` to ``u_leaf[1].out_lo[32]``) 38 ps over the
period, but the placed design meets it with the figures above.

The only branch that the gates leave unreached is the hold of a FIFO entry at depth 1 (the
``else`` of ``load_input`` in the merge node, with its four lines), which a depth above 1 still
needs for the top entry. It accounts for the fall in the share of lines, 1,039 of 1,048 reached.

The mutant draw changed with the edited files. Of the new draws, one stuck reset term in a FIFO
gate's enable was proved to change no output, and the inverted FIFO enable was caught. Two new
control survivors lie in front end logic that this change did not touch: the phi window's
``phi >= phi_lo`` inverted (``u_region_in[0]``), and ``~cancelled`` inverted in the empty frame's
commit (``u_region_in[5]``). The bench never sends a candidate above ``phi_lo`` through a window
that wraps on region 0, nor an empty frame on region 5. The front end unit bench
``tb/unit/region_in_tb.sv`` now covers both, and ``tb/unit/run_units.sh`` sees it fail on a copy
with either change. Sign-off's mutant runs use the top bench alone, so both stay survivors there
until the bench sends such frames.

``tb/unit/run_port_compare.sh`` builds the bench on the frozen RTL and on this one, runs every bench
run on both and compares every output of the block at every core clock edge. All twelve runs are
equal. With the merge gate's enable cut to ``start_fire`` alone the compare failed at cycle 148
of the workload, as it should. The merge node unit bench passes at depths 1 to 4.

Review cases
------------

Hold and scan through the new gates. Each gate sits on ``clk`` beside the unit's own gate, so its
branch is one ICG deep like every other gated branch, and the tree builder balances its sinks with
the rest under the same skew bound. The hold buffers and clock skew of the gated branches have
not been measured, since no clock tree was built. In shift mode ``scan_en`` opens every gate
through its test enable, so the chains shift through every flop.

An enable that settles late. At placement, with ideal clocks, the merge gate's enable was the
latest, with +344.7 ps of setup slack at SS. That figure does not hold on a routed layout. There
the tree clocks each gate 80 to 120 ps ahead of its flops and the gate needs 66 to 86 ps of setup,
and the worst enable is the skid gate's, with +38.8 ps at SS (from ``flush_valid`` of the list
output through the flush tag compare and ``out_holds``). The beat gate follows with +43.3 ps. The
merge gate's worst path, +61.9 ps, is its ``~rst_n`` term from the core reset synchronizer. Every
enable meets timing, and sign-off's slack check on that layout passes. The design review, section
Gated merge, front-end and list output clocks, gives the figures of each gate kind. The front
end's count gate does not wait for admission, as said above.

BIST and scan capture through gated flops. A BIST run clears the tree with ``tree_clear``, which
reaches only control flops on the node gate, whose enable includes it. The gated words are not
cleared, as before, and no valid bit points at them. The bench runs with BIST (``bist``,
``bist_fault``) give equal outputs. In scan capture ``scan_en`` is low and each gate follows its
functional enable, which is decoded from shifted-in state, so a flop whose gate stays shut keeps
its shifted value. The capture test can hold ``rst_n`` low to open every gate, since
``test_mode`` takes the reset straight from the pin.

A stall or back-pressure at a gated stage. When the next stage is not ready the output register
holds with its gate shut, a result goes to the skid pair through its gate, and with the skid pair
full ``step_fire`` falls, which shuts the merge gate, while the FIFO gate opens only on an
accepted pair. At the workload the leaves meet back-pressure often enough to load their skid pair
in 17% of cycles, and the outputs stay equal cycle for cycle.

Not run
-------

No clock tree, route, extraction, hold repair, drop or whole sign-off run. Sign-off's power check
on the placed design stopped with ``extraction found no routed net``, so the power figure is an
estimate until sign-off measures the routed design. Sign-off's lock check had no lock to compare
with from this branch's checkout. The locked bench files are unchanged. The unit gate of each merge node and of
the list output is still open in 90 to 98% of cycles for about 60 control flops each.
