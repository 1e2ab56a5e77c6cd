Komatiite-MRG design review
===========================

The plan was reviewed before any design work, and again on a second reading of the plan and the
requirements. Each finding below gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it. A bench run is named by its plusargs (``test=timeout``),
and its result is that of the sign-off bench check on the commit that this page was last changed
with. Findings on later changes of the architecture are reviewed in the same way and listed at the
end.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 30 18

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - serious
     - A node that advanced the input whose head pair had the larger tail sent A = (10,9),(8,1)
       and B = (7,6),(5,4) as 10, 9, 7, 6, 8, 5, 4, 1. A node that started with an empty held pair
       only interleaved pairs, and an odd region (9, null) against (8,7),(6,5) sent 9 last.
     - The current pairs are the last pair taken from each input, the first cycle merges both
       first pairs, the input with the larger current tail advances and the held pair leaves
       after both inputs end.
     - ``check_merge.py`` and the model's unit tests (the three cases and 5,000 random stream
       pairs against a sort), the node's unit test, passing
   * - 2
     - serious
     - With slot = event number modulo 4, each copy of the block sees every fourth number of the
       chip, so every other event was discarded.
     - Slots are allocated in arrival order through a four-entry table.
     - ``test=workload`` (numbers step by 4), passing
   * - 3
     - serious
     - A region lagging past a 100-cycle time-out reopened its released slot and its event was
       sent twice, out of order. A wrong event number committed into another slot.
     - Admission window of 1 to 127 ahead of the newest event, late and duplicate frames
       discarded and counted, admission decided once for each event, time-out clamped to 96 to
       256 cycles.
     - ``test=errors``, ``test=timeout`` (lagging, dead and duplicate regions, late numbers),
       passing
   * - 4
     - serious
     - Settings loaded at each header cut an event at 104 candidates after a depth write, and a
       boundary moved between two writes sent a candidate from two regions or from none.
     - Settings are staged and take effect at ``COMMIT``. Each slot copies the committed set at
       allocation. Depth is clamped to 1 to 128 and compared with at least.
     - ``test=truncate`` (depths 1, 7, 128), ``test=registers`` (``COMMIT`` mid-event), passing
   * - 5
     - serious
     - With a toggle for the BIST start, a reset of one side after an odd number of runs made the
       two copies differ, and the BIST started in mid-traffic.
     - A level request that starts a run on its synchronized rising edge.
     - ``test=bist`` (``rst_n`` with the request high, ``trst_n`` during a run), passing
   * - 6
     - serious
     - A BIST run started during a merge took the read ports, and the next event was launched
       with zeroed data and no flag.
     - A BIST run is a mode change: launches stop, the open frame is closed with the aborted
       bit, slots and tree are cleared and the lost events counted.
     - ``test=bist`` (a run while a frame leaves), passing
   * - 7
     - serious
     - A 94-word event followed by a 1-word event put the second's first candidate over 70 cycles
       after its last trailer.
     - The list output carries one frame at a time, and the latency counts from the later of the
       last trailer and the previous trailer beat.
     - ``test=frames`` (94 and 1 words alternating, latency checked on every event), passing
   * - 8
     - serious
     - The throughput budget left out the flush and refill after truncation and the reader's
       second pair, so the stall margin was about 20 cycles, and about 4 at depth 1.
     - The flush starts from the root's pair count, readers prefetch two pairs, and the budget
       counts the refill. Depth 1 needs the model to show that its stalls fit 144 cycles.
     - ``cycle_model.py`` at depths 1 to 4 (depth 1 fits 144, not 96), ``test=workload`` reads
       98.02 cycles at depth 1 against 144 (run ``so-full-8``), passing
   * - 9
     - serious
     - Two VSS bumps on a 123 x 160 um die with equal straps dropped 2.0 to 3.3% on M8 and M9
       alone.
     - VSS straps about twice as wide as VDD's on M8 and M9. The grid is modelled at the
       floorplan against 2.4% at the workload's power.
     - the drop estimate on the placed design (``scripts/ir_estimate``), then sign-off's ir check
       on the routed design; on the final layout the estimate reads 1.76% on VDD and 1.68% on
       VSS, and sign-off 1.78% and 1.85% (run ``so-full-8``), passing
   * - 10
     - serious
     - The third bump column lies on or just inside the east edge, and its 16 um pads cover M9
       straps of both nets.
     - Bumps whose centre lies on the die feed the block, and under a pad that overlaps the die
       M9 carries only that pad's net.
     - ``scripts/layout_checks.py`` on the routed layout (12 pads meet the die, each with its own
       net only), passing
   * - 11
     - serious
     - Merging the held pair after the tail comparison put three 17-bit comparisons in the loop,
       about 1,005 ps at SS against 941 ps.
     - The held pair is merged with both head pairs in parallel with the tail comparison, and the
       selection picks a result.
     - the node placed and timed alone at SS (run ``node-alone``, +60.1 ps), passing
   * - 12
     - serious
     - A TAP with a synchronous reset kept random state and could drive ``tdo_en`` high with
       ``trst_n`` low and ``tck`` stopped.
     - The TAP's state, instruction register and ``tdo_en`` reset asynchronously from
       ``trst_n``, and the ``tck`` domain stays out of the scan chains.
     - ``test=tap`` (``trst_n`` with ``tck`` stopped), ``scripts/reset_x_check`` on the RTL and
       the routed netlist with ``tck`` stopped, passing
   * - 13
     - minor
     - With the macro's pins on its west edge in R0, both columns faced away from the channel.
     - West column MY, east column R0.
     - the floorplan check in CI, passing
   * - 14
     - minor
     - A region with three survivors sends (c1, c2), (c3, null), so padding reached the output.
     - The low half of a partial last beat is zero, and the trailer's count gives the number of
       candidates.
     - ``test=frames`` (odd counts), ``test=model``, passing
   * - 15
     - no change
     - The depth nearest 50,000 cells could be 1 (period 144) or 4.
     - The requirements fix the rule and accept depth 1 with a 144-cycle period.
     - run ``synth-d1`` to ``synth-d4`` and record ``01-fifo-depth.rst``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 30 18

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 16
     - serious
     - Layer 1 is reset after the headers of an event and before its trailers. The slot is held,
       its time-out never starts because it counts from the first trailer, and every later frame
       waits behind it or is refused.
     - The time-out starts at the earlier of the first trailer and 96 cycles after allocation;
       on expiry the event is launched with its missing regions flagged.
     - ``test=timeout`` (time-out from allocation), passing
   * - 17
     - serious
     - A frame still open when its event is launched by time-out resumed after its slot was
       reallocated, and its trailer committed old candidates into the new event.
     - Launching a slot cancels every frame still open for it. The rest of the frame is
       discarded and counted as late, and none of its survivors are merged.
     - ``test=timeout`` (a frame cancelled at launch), passing
   * - 18
     - serious
     - After a BIST run the TAP's request stays high. A core reset alone clears the core-side
       synchronizer, and the unchanged high request then looks like a rising edge and starts a
       run in mid-traffic.
     - The core-side request synchronizer and edge detector reset to 1, so a run starts only
       after the request has been seen low and then high.
     - ``test=bist`` (``rst_n`` with the request held high), passing
   * - 19
     - serious
     - An asynchronous reset assertion of the register domain reaches synchronous-reset flops
       near a clock edge while the core samples them, so a slot could copy a mixture of old and
       reset settings.
     - ``mrg_reset_sync`` is two plain flops on D, so assertion is synchronous too, and the
       minimum reset lengths count these cycles.
     - ``test=resets``, whose second part puts ``reg_rst_n`` in each cycle of a write and a
       ``COMMIT``, the sign-off crossings check (run ``so-full-1``), passing
   * - 20
     - serious
     - In a capture cycle the register domain is clocked from ``clk`` through the clock mux, and
       no mode timed the paths between the two domains for hold.
     - The shift-mode constraints set ``test_mode`` to 1 and leave ``scan_en`` free, so shift
       and capture paths are timed for setup and hold.
     - sign-off slack in mode ``shift`` at SS, TT and FF (run ``so-full-1``), passing
   * - 21
     - serious
     - After a pause of 40 events, or a core reset against traffic at event 180, valid events
       fall outside the window and 20 or more complete events are refused as late.
     - The newest-event register is invalid after ``rst_n``, after a BIST run and after 1,024
       cycles without region words, and while it is invalid any number is admitted.
     - ``test=timeout`` (expiry after 1,024 idle cycles), ``test=resets``, passing

Changes during implementation
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 30 18

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 22
     - serious
     - The two-level bitonic pair merge missed 941 ps by 13 ps in synthesis at SS, because
       synthesis shared the two held-pair merges behind the selection mux.
     - One rank of four comparators and a selection, checked exhaustively against a sort with
       ties.
     - the node's unit test and ``check_merge.py``, passing
   * - 23
     - serious
     - The register port's ready and valid outputs stayed high at the third ``reg_clk`` edge of
       ``reg_rst_n``, so a handshake could be taken at the edge at which the logic resets and the
       transfer was lost.
     - The outputs are gated by the synchronized reset.
     - ``test=resets``, ``test=reset_together``, passing

   * - 24
     - serious
     - Eight events in a row with no survivors are each flushed with their header. The nodes kept
       every flushed tag marked until they took a pair of another tag, so all eight tags stayed
       marked, the ninth event was dropped and its frame never ended.
     - A flush also clears the mark of the other generation of its slot, whose pairs are no
       longer in flight.
     - ``test=frames`` (eight empty events, then one with candidates), passing

Gated staging macro clocks
--------------------------

After the RTL freeze each staging macro's read and write clocks were gated by that port's enable,
through two ``mrg_clock_gate`` instances in ``mrg_sram_128x64`` with ``scan_en`` as test enable,
because the sixteen macro clock pins took 45.7 mW of the 78.1 mW measured at the workload. The
cases below were worked through the changed wrapper, the clock tree hooks and the first layout
built with them. Timing figures of that layout come from the flow's reports, or from static timing
on the flow's extraction where stated, and are not sign-off figures. Offsets of the macros are
their clock arrival at the slow corner against the mean flop, from the flow's clock report.

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 30 18

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 25
     - no change
     - A port's clock now stops between accesses. A consumer of ``rd_data`` in a cycle that
       follows one without ``rd_en`` would need the macro to hold its last word. The macro's
       Liberty view does not state that (its only arc to ``rdata_out`` is from ``rclk``), and the
       kit's own model drives unknown data at a clock edge without an enable.
     - None needed. The reader loads ``rd_data`` only in the cycle after its own read
       (``reading``), and the collar compares only in the cycle after a BIST read
       (``compare_valid``). With the gate the macro sees no edge between reads, so the word is
       held more surely than before.
     - ``staging_tb`` (word held after the read), every bench run, passing
   * - 26
     - no change
     - A read and a write of one address in one cycle open both gates, and the macro sees both
       edges as it did on one clock net. The kit states no outcome, and the bench model returns
       unknown data.
     - None needed, because the design never does it. The front end shows the reader a survivor
       count one cycle behind the write index, so a word is read one edge after its write at the
       earliest, and the BIST reads and writes in alternate cycles. Reads beside a write of another
       address are common (3,738 in ``test=workload``).
     - the twelve bench runs on a macro model that stops at such a read, none seen (that model is
       not in the repository, see Known misses)
   * - 27
     - no change
     - March C- runs through both ports of all eight macros at once, and the collar compares one
       cycle after each read. A BIST read whose gate stayed closed would be compared against a
       stale word.
     - None needed. The staging mux gives the BIST enables to the gate and to the macro alike, so
       every BIST access gets its edge. In every March cycle the eight macros all read or all
       write, so at most 8 of the 16 macro clock pins switch in a cycle, against 16 before.
     - ``mbist_tb`` with eight collars (full, cancelled and reset runs), stuck bits in macros 3 and
       6 found, an unexpected fault seen to fail the bench, ``staging_tb``, ``test=bist``, and
       ``test=bist_fault`` (a stuck bit and a coupling fault in macro 5, reported for that macro
       alone through the registers and the TAP, on the RTL and the final netlist), passing
   * - 28
     - no change
     - In scan shift ``scan_en`` forces both gates on, and the macros are clocked in every shift
       cycle with whatever enables, addresses and data the shifting flops give. In capture the
       gates follow the enables. ``test_mode`` does not reach the gates.
     - None needed. Shift gives the macros what the ungated clocks gave them, and their outputs
       reach only reader buffers and collar flops, which take ``SI`` in shift. The new ``SE`` and
       ``ENA`` paths are timed in mode ``shift``, where ``scan_en`` is free.
     - ``scripts/scan_shift`` on the final netlist in ``make signoff``, sign-off slack in mode
       ``shift`` at SS, TT and FF (run ``so-full-8``), passing
   * - 29
     - no change
     - The macro clock now passes a buffer and a gate, and the macro needs 50 ps of hold on every
       input at every corner. On the first gated layout the macros came 18 to 38 ps after the mean
       flop, against 16 to 0 ps before it on the last ungated layout, so hold into the macros
       rests on hold buffers.
     - None beyond row 30, which brings the macros level again. The hold repair covered the late
       clock: the flow's worst hold is +15.0 ps (+18.7 ps before), with 8,519 hold buffers
       (8,941 before), and no macro input is among the ten worst paths.
     - sign-off slack in modes ``func`` and ``shift`` at every corner (run ``so-full-8``, hold
       +17.8 ps), passing
   * - 30
     - minor
     - Each macro's two gates hang on a BUFx4 fed from two buffer levels above the nearest
       ungated leaf. In the new tree that is a second-level net (``clknet_2_*``), so eight buffers
       with 2 to 21 um of wire load the top of a tree that was already balanced. Flop skew at slow
       rose from 25.7 to 48.9 ps. The tree was built with 33.8 ps (21.3 ps before), and on a copy
       of it about 11 ps went when the buffers were taken off. The macros are 18 to 38 ps late,
       not level as the comment in ``flow/cts_post.tcl`` says. The ICGx2 drives each 25 fF clock
       pin with a 148 ps edge at SS (60 ps before), over the 60 ps that the tree keeps at its
       sinks, and the macro's Liberty view is independent of clock slew, so no timing check sees
       it. Hanging the gates straight on that net brought the macros level on the copy, but flop
       skew rose to 68 ps and the edge stayed near 160 ps.
     - Size the sixteen gates to ICGx5_ASAP7_75t_L when they are hung, make the macro buffer a
       BUFx8 placed beside the driver of its feed net so that the wire to the macro hangs on the
       buffer, and correct the comment. On the copy, before legalization, this put the macros at
       -20 to +6 ps (-17 to +5 ps at fast), flop skew back at 40 ps and a 52 ps edge at the
       macro pins.
     - done with a change: the gates are sized to ICGx8DC (an ICGx5 still gave 70 ps), and each
       macro buffer's feed is chosen by arrival, since a fixed number of levels failed on two trees
       (run record Staging macro clock gating). On the final layout the flow's clock report puts
       the macros 14 ps before to 8 ps after the mean flop at SS, flop skew is 35.0 ps, and
       ``scripts/clock_slew`` reads at most 51.7 ps on any clock pin at SS, passing
   * - 31
     - no change
     - The gate latches its enable while ``clk`` is low, so the enable must arrive before the
       rising edge at the gate's own clock pin. That pin sits at the macro buffer, about 60 ps
       ahead of the flops that launch the enable, and ICGx2 needs 54 ps of setup at SS. The read
       enable is the reader's read decision (slot state, commit, launch and buffer room) through
       the BIST mux, 14 cells from ``current``. The write enable is the front end's ``wr_en`` flop
       or the BIST's.
     - None needed. On the flow's extraction of the first gated layout the worst read gate enable
       has +112.8 ps of setup at SS (the worst ``ren_in`` had +179.4 ps before, by the same
       method), the worst write gate +227.8 ps, and enable hold is at least +82.1 ps at FF.
     - sign-off slack in mode ``func`` at SS, with the clock gating checks of ``u_read_gate`` and
       ``u_write_gate`` (run ``so-full-8``), passing
   * - 32
     - no change
     - At power-up the enables are unknown, so a gate can pass unknown pulses and a macro can take
       unknown reads and writes until the core reset reaches the readers, front ends and BIST.
     - None needed. In a four-state run with ``rst_n`` low from power-up, the enables and the
       sixteen gated clocks are known and low from the fourth rising edge of ``clk`` on. A slot is
       always written before it is read after a reset, as it was with ungated clocks.
     - ``scripts/reset_x_check`` on the RTL, passing, and a four-state run that samples the gated
       clocks and enables (not in the repository)
   * - 33
     - no change
     - ``bist_mode`` switches the macro enables between the units and the BIST, and a falling
       request cancels a run in mid-March. A glitch on the muxed enable, or a BIST enable left high
       when the BIST's own gate closes, would give a stray macro edge.
     - None needed. The gates latch their enable while ``clk`` is low, so a change of the select
       cannot glitch a macro clock. ``bist_mode`` rises after ``tree_clear`` has emptied the
       readers, and on a cancel the BIST enables fall at the edge at which ``bist_mode`` falls,
       while the BIST's gate is still open. No staging input comes from the ``reg_clk`` domain.
     - ``test=bist`` (a falling request, ``rst_n`` and ``trst_n`` during a run), ``mbist_tb``,
       passing

Gated merge, front-end and list output clocks
---------------------------------------------

After the RTL freeze the wide registers of the merge nodes, the list output and the front ends
were given their own ``mrg_clock_gate`` instances, each enabled on its registers' load condition
and the reset, with the unit's ``test_en`` (run record Clock gating of the merge nodes). The
outputs must stay equal cycle for cycle to those of the frozen RTL. The cases below were worked
through the changed RTL and through a routed layout that contains the change together with the
re-ordered scan chains. Its timing figures come from static timing at SS on the flow's extraction
with propagated clocks, and are not sign-off figures unless a sign-off run is named.

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 30 18

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 34
     - no change
     - In shift mode every flop must take ``SI`` at every edge. A new gate whose ``SE`` were not
       driven by ``scan_en`` would stop its flops whenever its enable is low and cut the chain.
       The 54 new gates also add 54 one-ICG-deep branches to the tree, so hold between flops on
       different gates rests on the tree's balance and on hold repair.
     - None needed. Every new gate takes the unit's ``test_en``, which is ``scan_en`` at the top.
       On the routed layout the clock report gives a flop skew of 41.0 ps at SS and the flow's
       worst hold is +17.8 ps.
     - ``scripts/scan_shift`` on the routed netlist (16 chains, 12,766 flops, 1,610 shift cycles),
       passing. ``tb/unit/run_gate_review.sh``, where each of the ten kinds of new gate gives 16
       edges in 16 cycles of ``test_en`` with its enable low, passing, and failing on a copy with
       the skid gate's ``test_en`` tied low
   * - 35
     - minor
     - The gate latches its enable before the rising edge at its own clock pin, which the tree
       puts 80 to 120 ps ahead of the mean flop, and ICGx8DC needs 66 to 86 ps of setup at SS.
       The run record gives the merge gate as the latest enable, with +344.7 ps at placement on
       ideal clocks, and the units document says that it settles long before the held pair's
       data. On the routed layout the worst enable of each kind has +38.8 to +252.2 ps. The
       lowest are the skid gate (+38.8 ps, from ``flush_valid`` of the list output through the
       flush tag compare and ``out_holds``) and the beat gate (+43.3 ps, through
       ``sent == head_count``). The merge
       gate's worst path (+61.9 ps) is the ``~rst_n`` term, which comes from the core reset
       synchronizer through the reset's buffer tree, and the front end's count gate is limited the
       same way (+92.3 ps). The block's worst flop path has +30.0 ps.
     - No RTL change, because every enable meets timing at SS. The timing sentences of the run
       record and of the units document should be restated from the routed layout, and sign-off's
       clock gating checks must be read on every later layout.
     - static timing of the ten gate kinds on the routed layout (``ENA`` setup and hold at SS,
       hold at least +168.2 ps), and sign-off's slack check on that layout (48 of 48 items,
       setup +41.1 ps, hold +17.2 ps), passing
   * - 36
     - no change
     - In a capture cycle ``scan_en`` is low and each gate follows its functional enable, which is
       decoded from shifted state, so a flop whose enable is low keeps its shifted value and
       captures nothing. The held pair, the output and skid pairs, the beat data and the frame
       counter have no hold multiplexer any more, so the gate alone decides whether they load. In
       ``test_mode`` the reset synchronizer passes the ``rst_n`` pin, so the ``~rst_n`` term puts
       that pin on every new enable.
     - None needed. This is how a clock gate is modelled for pattern generation, and the capture
       result of each flop follows from its enable as it does in the netlist. The pin reaches the
       enables only in ``test_mode``, where mode ``shift`` times it at 100 MHz. No pattern
       generation or capture simulation exists for the block, so capture through the gates is
       not tested (see Known misses).
     - ``scripts/scan_shift`` on the routed netlist (shift only), passing
   * - 37
     - no change
     - A BIST run, or its cancel, clears the tree with ``tree_clear``. The gated words (FIFO words,
       tails, held, output and skid pairs, launch records) are not cleared by it and keep data of
       the aborted events.
     - None needed. ``tree_clear`` reaches the valid and state bits on the unit gates, whose
       enables include it, and no valid bit points at a gated word afterwards, as before the
       change. The tails and the held pair are read only while ``event_open`` is set, and
       ``start_fire`` reloads them.
     - ``test=bist`` and ``test=bist_fault``, with outputs equal cycle for cycle to the frozen RTL
       (``tb/unit/run_port_compare.sh``, 14,433 and 7,269 cycles), passing
   * - 38
     - no change
     - A node output that is not taken holds with its gate shut, a result sent meanwhile goes to
       the skid pair through its own gate, and with the skid pair full ``can_send`` falls and
       shuts the merge gate. A FIFO entry behind a stalled head must not shift.
     - None needed. ``output_enable`` and ``skid_enable`` are the old load conditions, and the
       FIFO gate opens only on an accepted pair or a pop.
     - ``tb/unit/run_gate_review.sh`` (a node output held for four cycles while the skid pair
       loads and both FIFOs fill, then released), and every bench run equal cycle for cycle to
       the frozen RTL (12 of 12, 95,574 cycles), passing
   * - 39
     - no change
     - A synchronous ``rst_n`` that arrives while a gate is shut must still reach its flops, and a
       one-cycle reset is the shortest.
     - None needed. Every new enable includes ``~rst_n``.
     - ``tb/unit/run_gate_review.sh`` (a one-cycle reset with all ten gates shut clears every
       gated group), passing, and failing on a copy without ``~rst_n`` in the merge enable, and
       ``test=resets``, ``test=reset_together``, passing
   * - 40
     - no change
     - A frame cancelled at launch, or an event timed out or flushed, while a stage is gated. A
       flushed pair waiting in a FIFO whose gate is shut must still be dropped, and the front end
       must keep counting the words of a frame that is cancelled while its count gate is open.
     - None needed. The keep bits stay on the node gate, so a flush clears them without opening
       the FIFO gate, and a dropped head pops, which opens it. ``out_holds`` releases on a flush of
       the output's tag. The front end's count gate opens on every header and data word,
       whether the frame is open or not, and the registers keep their own conditions.
     - ``test=timeout``, ``test=frames``, ``test=errors`` equal cycle for cycle to the frozen
       RTL, and ``tb/unit/region_in_tb.sv`` (an empty frame cancelled at launch), passing
   * - 41
     - no change
     - The run record's duty at the workload and its power estimate of about 28.1 mW against
       33.76 mW rest on a duty bench and a per-instance scaling, and no routed layout had been
       measured.
     - None needed. A separate run of the duty bench gives the same figures for every gate and
       group (leaf FIFO gates 11.8% and 11.9%, merge gates 20.6%, 34.8% and 63.7% at leaf, middle
       and root, beat gate 64.3%, the node gates before at 93.6%, 91.6% and 89.7%). Sign-off
       measures 27.711 mW at the workload on the routed layout, with the flops at 5.97 mW
       (9.67 mW in ``so-full-8``), the clock buffers at 2.82 mW (4.49 mW) and the clock gates at
       1.28 mW (1.03 mW). That layout also contains the re-ordered scan chains, so the change
       alone is not separated, and the macros are counted as the power settings state.
     - ``tb/unit/run_clock_duty.sh``, and sign-off's power check on the routed layout, passing
       (27.711 mW against a goal of 30.4 mW)

Incomplete bit and revision
---------------------------

Release 1.3 sets bit 16 of the list header beat when one or more regions had not committed the
event at launch, and reads ``ID`` as 0x4D524702 (section RTL freeze of the specification). The RTL
change is one term of ``header_data`` in ``mrg_list_out`` and the ``BLOCK_ID`` constant of
``mrg_regs``. The layout change is a patch of spare cells in metal only, whose logic is that of
the patch list and not of a synthesis, so the cases below were worked through both the RTL and the
patch.

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 30 18

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 42
     - no change
     - The header reads the missing regions of the head record, and the trailer reads them again
       later. If the head changed between the two beats, bit 16 would disagree with the trailer.
     - None needed. The head leaves the queue only with its trailer (``queue_pop`` is
       ``send_trailer``), and a push behind it leaves entry 0 alone, so both beats read one
       record.
     - the bench's check of bit 16 against bits 23 to 16 of every trailer, on every run, passing
   * - 43
     - no change
     - A BIST run aborts a frame whose header has left. The header's bit 16 must still describe the
       event, and the aborted trailer must agree with it.
     - None needed. The aborted trailer carries the head record's missing field as a normal
       trailer does, and the header was formed before the abort.
     - ``test=bist`` (a BIST run that aborts the frame of an event launched by time-out), passing
   * - 44
     - no change
     - The beat register is cleared by ``rst_n``, and a header can be due in the cycle in which the
       synchronized reset falls. A patch term that ignores the reset would set bit 16 there.
     - None needed. The patch takes the header select from the next state of ``list_tuser``,
       which includes the reset, and the beat gate opens on ``~rst_n`` as before.
     - sign-off's ``equiv`` of the patched netlist against the synthesized RTL and ``rtl`` against
       the RTL, passing
   * - 45
     - no change
     - The patch changes bits 0 and 1 of the read data register. Any other address that sets
       those bits, a read held while ``rvalid`` waits, or a read in reset, must read as before.
     - None needed. The patch acts only when the address-0 decode is true in a capture cycle with
       the reset released, and keeps the register's hold term. It takes the decode from the next state
       of bit 30 of the same register, which in a capture cycle is the address-0 decode or bit 30
       of ``EVENTS_OUT``, and masks the latter with the ``EVENTS_OUT`` select.
     - ``test=registers`` (ID at reset, after a write and beside a write), the random-state
       comparison of ``scripts/cone_diff.py``, and ``equiv`` and ``rtl``, passing
   * - 46
     - minor
     - The new terms lengthen three register inputs, and the list output runs at ``clk``.
     - None needed if the slack of each patched path holds in every mode and corner, which the
       patch timing table of release 1.3 gives.
     - ``scripts/patch_timing`` on the parasitics of ``so-full-11`` (worst patched path +96.3 ps
       setup at SS and +56.4 ps hold at FF) and sign-off's slack check on the patched layout
       (48 of 48 items), passing

Release 2.0 test logic
----------------------

Release 2.0 puts a test bypass behind each staging macro's wrapper, tests the TAP through its own
pins with TAP patterns, orders the scan chains against their own feedback and raises the coverage
floor to 98% (specification, section Release 2.0). The plan was reviewed by an engineer who had
not written it, before any RTL change. The cases were worked through the plan, the RTL, the
constraints and the scan protocol, with figures read again from release 1.4's layout and its
pattern generator results (``atpg-dev-2``): static timing of the final layout with its extracted
parasitics, the kit's Liberty tables at SS, and a trace of the final netlist against the chain
list and the fault list. None of those is a sign-off figure. Row 47 changed the chain plan, and
rows 48 to 57 changed the plan's figures and documents. The last column names the check that
shows each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 30 18

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 47
     - major
     - The chain plan orders each chain so that every flop in a flop's fan-in on the same chain
       comes before it. On release 1.4's chains 5,561 of the 12,766 chain flops have a later flop
       of their own chain in their fan-in. That is 150,626 pairs, and only 10,872 of them lie on
       one leaf clock net. A further 5,805 flops are in their own fan-in, so the rule cannot hold
       for them. To follow the rule, the stitch must take links off their leaf. The run record
       Hold buffers and area measured the cost: a link to a sibling leaf needed a hold buffer in
       39% of cases, a link to a cousin in 76%, and 1.3 buffers each. Release 1.4 has 3,349 hold
       buffers against the limit of 4,216, which leaves 867 for the whole of 2.0. The target of
       the rule is smaller. The 568 possibly detected faults of the merge nodes are 482 scan
       enables stuck at 0, and the other 86 are clock gate and inverter pins. All 482 flops
       (``held_hi``, ``held_lo``, FIFO words, ``tail``, skid and output pairs) have a synchronous
       reset, and so do 117 of the other 1,501 flops whose stuck scan enable is only possibly
       detected.
     - Taken. The general rule is dropped and the stitch stays along the tree. In the chain test,
       ``rst_n`` and ``reg_rst_n`` are held low for one shift cycle just after the load is in. With
       ``test_mode`` high both pins reach the flops directly. The good machine shifts as before,
       because every scan flop takes ``SI`` and every gate is open with ``scan_en``. A flop whose
       scan enable is stuck at 0 loads its reset value and stays known from then on. Order only
       the flops without a reset that the generator still reports, such as the front ends'
       ``wr_data`` behind ``in_data`` (133 in 1.4), and only within a leaf.
     - the generator's chain test with the reset cycle (merge node possibly detected near 0),
       planted stuck scan enables on ``held_hi`` and a FIFO word failing in the capture
       simulation, and the hold buffer count of the layout against 4,216
   * - 48
     - minor
     - The plan gives the read data selection as one AO22x1 of about 15 ps at SS. The cell drives
       the read data nets that the macro drives now: 6 to 8 loads and 5.9 to 20.8 fF (mean 12.4
       fF) on release 1.4's layout. The macro's delay of 239.8 ps does not depend on its load, so
       no delay is saved on that side. From the kit's tables at SS (12 ps input slew, 5% derate)
       the AO22x1 takes 57 to 137 ps, and an AO22x2 takes 44 to 82 ps. The worst read data path
       is the collar compare of macro 6 (``rdata_out[3]`` to ``u_staging_6__fail_q``, +148.0 ps).
       With the AO22x1 the worst would be about +58 ps (``rdata_out[2]``, now +148.6 ps), and
       with the AO22x2 about +91 ps. With the AO22x1, 15 read data bits would have less than
       +100 ps. The readers' own capture keeps more than +410 ps.
     - Taken. The specification states the delay as 57 to 137 ps, and synthesis sizes the cell against the real load
       (AO22x2 where the net is long). Keep the selection beside the macro's pins. Read the
       collar's ``fail_q`` slack at SS on the first layout, because the 64-bit compare is now the
       tightest read path.
     - sign-off slack in ``func`` at SS, paths from ``rdata_out`` to the collars
   * - 49
     - minor
     - The estimate of the classes leaves out the faults of the selection cells. In each bit's
       AO22 the macro side (``A1``/``A2`` stuck at 0, ``A1`` stuck at 1, ``A2`` stuck at 1) and the
       branch of the held ``test_mode`` (stuck at its held value) cannot be detected while
       ``test_mode`` is 1 and ``rdata_out`` is unknown. That is 4 collapsed faults a bit, about
       2,000 for 512 bits. The generator already classes the same pins of the ``scan_out`` gates
       and the register clock mux as blocked, held. The table expects under 100 shadow and under
       150 held faults. On the 1.4 netlist the shadow that a bypass at the wrapper ports leaves is
       42 faults: 26 on the 16 hold buffers of private chains to 13 macro inputs and 16 in the
       macro clock gates and buffers. The table's total of 300,000 detected of 304,000 is
       98.7%, not 98.9%.
     - Taken. The estimate counts the selection faults as blocked, held, about 2,050 with the 42 of the shadow. About
       3,000 faults then stay undetected of some 305,000, which is about 99.0%. The 98% floor
       holds, and the 99% aim rests on the possibly detected faults of row 47.
     - the coverage report of the first release 2.0 pattern set
   * - 50
     - minor
     - Utilization is not given right. The bypass adds about 90 um2, which is 0.42 points of the
       21,317 um2 core. The synthesis fix for joined inputs adds about as much, which the plan
       does not count. Release 1.4's synthesized netlist has 6,082 AO32 cells with two inputs on
       one net, of 9,664. An AO22x1 is 0.13122 um2 against 0.11664 um2 for an AO32x1, so mapping
       them to AO22 adds 88.7 um2, another 0.42 points. From 51.37% this gives 52.2% of the 53%
       allowed, before the new spare groups. The 55 groups of release 1.2 take 137.1 um2
       (0.64 points).
     - Taken. The specification states both additions and sizes the new spare set to the 0.8 points that are left. Also
       state whether the spares count at the floorplan, as the README's 51.37% says they do.
     - the utilization check at the floorplan in CI
   * - 51
     - minor
     - A BIST run with ``test_mode`` high reports every macro as failing. Take March element 1:
       macro 0 is read at cycle t, and the collar compares at t+1, a write cycle, where bits 63 to
       16 of the bypass word are ``bist_wr_value`` = 1 against an expected 0. ``STATUS`` then reads
       fail 0xFF and pass 0, and the TAP's ``BIST_STATUS`` reads the same. A part with eight
       failed macros reads exactly alike. In releases 1.x the collars compared the macro's data
       in either mode. A chip test program that holds ``test_mode`` high for all of manufacturing
       test and runs the BIST through the TAP would reject every good part.
     - Taken. The design is kept. The interface document (Memory BIST) says that a run needs
       ``test_mode`` low and what a run with it high reports. The integration guide must repeat
       this in its test section. Gating the selection with ``~bist_mode`` would return the BIST
       side of the staging multiplexers (about 650 pins) to the shadow.
     - the bench section of row 52, which runs the BIST with ``test_mode`` high and expects fail
       0xFF and done
   * - 52
     - minor
     - The bench never raises ``test_mode`` (design review, Known misses), and all 12 of its runs
       are taken. The new arm of ``rd_data = test_mode ? bypass : macro`` and the XOR fold are
       reached by no run. A mutant drawn there survives, because ``test_mode`` is a real input and
       not a clock gate's test pin. Release 1.4 caught 29 of 30 and 19 of 20 mutants and reached
       98.03% of the branches. A further bench does not count at a release. The proofs hold
       ``test_mode`` at 0 by the ``[[inserted]]`` table, so nothing compares the netlist's bypass
       with the RTL's.
     - Taken in a run of its own. Sign-off allows twelve bench runs, so ``test=test_mode`` takes
       the place of ``test=tap`` and first runs all of its checks. With both resets low it raises
       ``test_mode``, sends events whose every word repeats one candidate, and checks bits 63 to
       16 of every list candidate and the folded port bits in bits 15 to 0. It then runs the TAP
       with ``clk`` stopped and a BIST that must end with fail 0xFF, lowers ``test_mode`` under
       both resets, and runs a passing BIST and the reference model's vectors. It does not read
       ``scan_out`` while ``test_mode`` is high.
     - sign-off's bench, coverage (both arms of the selection) and mutants: 12 runs pass, 99.1% of
       lines and 98.3% of branches, 29 of 30 and 19 of 20 mutants, one of them on the read data
       selection, caught by the errors run; ``staging_tb`` and ``mbist_tb`` seen to fail on
       wrapper copies with a wrong fold
   * - 53
     - minor
     - The TAP program resets the TAP through ``trst_n`` once. A reset or set pin of a TAP flop
       stuck inactive shows only if the flop holds the opposite of its reset value at the pulse.
       The controller's four state flops are set to 0xF through ``SETN``, so every state bit must
       be 0 then, which is Exit2-DR (0x0). ``tdo`` and ``tdo_en`` can only be 1 after Shift-IR or
       Shift-DR. ``ir_shift`` and ``instruction`` must hold 1110 against their reset value 0001,
       and the BIST request must be 1. One pulse cannot meet all of this.
     - Taken. The program pulses ``trst_n`` twice. The first pulse falls in Shift-DR of a ``BYPASS`` code 1110 with
       the request high and ``tdo`` at 1. The second falls in Exit2-DR. After each pulse, clock
       ``tms`` so that a TAP that was not reset leaves a different ``tdo_en`` sequence.
     - the TAP fault grading, with every ``SETN`` and ``RSTN`` pin of the 15 TAP flops stuck
       inactive detected
   * - 54
     - minor
     - The TAP faults are to be graded by a sequential fault simulation that does not exist yet.
       The plan gives no check of its verdicts. The capture simulation runs ``clk`` only, and the
       STIL reader and writer know no ``tck`` waveform and no compare in each ``tck`` cycle.
     - Taken. The capture simulation runs the TAP patterns on the final netlist. It drives ``tms``,
       ``tdi`` and ``trst_n`` 1 to 5 ns after the falling edge of ``tck`` and compares ``tdo``
       and ``tdo_en`` at the next rising edge, as the TAP constraints state. The planted faults
       draw TAP faults too. The grader gets a self-test with a doctored verdict, seen to fail.
     - capture simulation and planted faults on the release 2.0 patterns, both PASS, and the
       grader's self-test in ``make ci``
   * - 55
     - minor
     - ``test_mode`` now also selects the read data, and no document says when it may change.
       Lowered while ``clk`` runs, it changes the read data under a reader's load and the
       register clock mux under its flops. After the last unload, the reset synchronizers hold 1
       and the core keeps the last load, so leaving test mode does not reset the core. The
       ``mrg_mbist`` edge detector can then hold ``request_sync`` 1 and ``request_prev`` 0 from
       that load.
     - Taken. The interface document (Ports and Clocks, resets and modes) and the integration
       guide say that ``test_mode`` changes only while ``rst_n`` and ``reg_rst_n`` are low with their
       clocks running, and that both are held low for their minimum lengths after it falls.
     - the bench section of row 52, which ends with this sequence
   * - 56
     - minor
     - Other documents still describe release 1.4. The interface document's Scan test holds
       ``trst_n``, ``tck``, ``tms`` and ``tdi`` at 0 for the whole test, which the TAP patterns
       break. Its Registers give ``ID`` 0x4D524702, and it says that the revision counts metal
       revisions and that ``IDCODE`` stays 0x14D52001. Its ``test_mode`` row says only "static".
       The specification's unknown sources still list the macros' read data, and its Scan test
       holds the TAP in reset. The units document has no row for the new ``test_mode`` port of
       ``mrg_staging`` and ``mrg_sram_128x64``. The Release 2.0 section says that nothing at the
       ports changes in functional mode, but ``ID`` and ``IDCODE`` do. It also cites a run record
       Synthesis of joined inputs that does not exist. The bench (``ID_VALUE``,
       ``IDCODE_VALUE``) and the register and TAP unit benches carry the 1.x values.
     - Taken, in the commit that changes the RTL. The revision rule becomes "the revision
       counts every revision of the block's layers".
     - ``test=registers``, ``test=tap``, ``tb/unit/regs_tb.sv``, ``tb/unit/tap_tb.sv``
   * - 57
     - minor
     - The plan of record covers only the test half of release 2.0. It does not give the six
       proposals of the run record Leakage and hold buffer trace and which of them are taken. It
       does not give the new spare groups: count, threshold (proposal 6 makes them RVT, the
       section Spare cells says every spare is LVT) or their place in the flow (proposal 1 adds
       them after the tree and hold repair). It also does not say what becomes of release 1.3's
       used spares and patch list, or give the sign-off configuration's new ``[frozen]`` table
       (outline, ports, pins and pin order only). The 53% utilization, the 4,216 hold buffers
       and the 30.4 mW cannot be checked against a plan that does not state them.
     - Taken. The section has a subsection Layout, with each proposal's expected effect on leakage, hold
       buffers and levels of the tree. Give the spare plan and the frozen items.
     - review of the subsection once written, then the layout's figures
   * - 58
     - no change
     - The bypass could close a loop from the read port's controls into the read data.
     - None needed. ``rd_data`` reaches only the reader's ``buffer_next`` (into the candidate
       buffer flops) and the collar's compare (into ``fail_q``). ``rd_en`` and ``rd_addr`` come
       from the reader's flops and the registered outputs of the front end and sequencer. The
       BIST side comes from ``mrg_mbist`` flops.
     - sign-off's structure check (loops) on the release 2.0 netlist
   * - 59
     - no change
     - In capture the macro's ``rdata_out`` is unknown, and during shift and capture the macro
       is written and read at whatever the chains hold.
     - None needed. ``rdata_out`` meets ``~test_mode`` = 0 in each AO22, which gives 0 in
       three-valued evaluation and in the kit's cell models. The collar and the readers see only
       the bypass word, and nothing else reads the macro.
     - the capture simulation, 0 mismatches
   * - 60
     - no change
     - The bypass adds short paths that are timed only in ``shift``. The flow's layout stages time
       ``func``, where ``test_mode`` = 0 disables them.
     - None needed. The flow's ECO repairs hold in ``shift`` as well. On release 1.4's tree at
       FF, region 7's ``wr_data`` is launched at 141.7 ps and reader 7's buffer captures at
       170.4 ps, sharing only ``clkbuf_0_clk``. With 37 ps to ``QN``, the AO22 and the reader's
       AO32, that leaves about +25 ps. The existing paths into the reader buffers have +33.6 to
       +37.4 ps.
     - sign-off slack in ``shift`` at FF
   * - 61
     - no change
     - Combinational or register bypass.
     - The combinational bypass stands. It costs 90 um2 against about 330 um2, inside the 0.8
       points of row 50, and adds no state. Both need the same selection cell, so both leave the
       blocked faults of row 49. A later transition test at the functional rate would need the
       bypass paths timed at 941 ps, which neither mode does. No such test is planned.
     - the utilization check, the coverage report
   * - 62
     - no change
     - TAP tested through its pins, or a scan mode of the TAP behind a clock mux.
     - The pins stand. ASAP7 has no scan flop with an asynchronous reset, 7 of the 15 TAP flops
       use the falling edge, and a mux would put a cell and a second clock on ``tck``. Testing
       through the pins also exercises the functional ``tck`` path. Only the request's branch
       into the core stays blocked (2 faults).
     - rows 53 and 54
   * - 63
     - no change
     - The TAP patterns raise the BIST request, and ``trst_n`` is released while the core holds
       a load.
     - None needed. ``clk`` is stopped during a TAP pattern, so the core never samples the
       request. The last pattern ends with ``trst_n`` low. The core's synchronizer and edge
       detector reset to 1, so a request left high starts nothing after ``rst_n``. In the capture
       patterns ``trst_n`` is held at 0, so the request is 0 at every capture. The release of
       ``trst_n`` 1 to 5 ns after a falling edge is timed (recovery +4.89 ns at SS).
     - ``test=bist``, ``test=tap``, sign-off slack (recovery and removal)

The checks named in the last column gave these results on the release 2.0 layout (runs
``so-full-12``, ``atpg-dev-3`` and ``plant-dev-2``):

- Row 47: the chain test's reset cycle is in the generator, the STIL and the capture simulation.
  The merge nodes keep 430 possibly detected faults (568 in release 1.4), and over the block 881
  stuck scan enables stay possibly detected. The layout has 3,188 hold buffers (at most 4,216).
- Row 48: sign-off's worst setup is +40.8 ps, on a sequencer path, and the tightest read path
  through the selection keeps +84.8 ps at SS in the layout's own sign-off run ``lay-run12``.
- Row 49: the macro side of the selection is classed as shadow (3,646 with the write masks' tie
  cells), 82 faults stay held, and test coverage is 98.44%.
- Row 50: 52.98% of the frozen core at the floorplan, 53.00% as the check counts the spares.
- Row 53: 11 of the 15 TAP flops have every reset and set pin stuck inactive detected. The four
  of ``ir_shift`` stay held, since Capture-IR loads the reset value before any Shift-IR reads it.
- Row 54: the capture simulation ran all 3,036 patterns, the TAP patterns among them, with no
  mismatch. Of 120 planted faults, 119 agree, among them 10 that fail at the TAP patterns. The one
  miss is a blocked fault on the macro side of a selection, which the simulation's macro model
  detects (run record Scan test of release 2.0). Judged again with the macros' read data unknown,
  as the generator takes them, and stopped clocks judged from both power-up states, all 120 agree
  (``plant-dev-3``).
- Row 58: sign-off's structure check finds no loop.
- Row 60: sign-off's hold at FF is +17.4 ps in mode ``shift`` and +17.9 ps in ``func``.

The review also found sound the fold of the bypass word (every port bit reaches a distinct bit,
and in BIST mode the two addresses, which are one net, fold into different bits), the power at
the workload (about 0.1 mW added against 2.5 mW of margin), hold into the macros, the read port
enable's margin, the crossings (none new), the ``ID`` and ``IDCODE`` fields, the scan shift and
reset checks and the test time (801 cycles a load, about 40 us for the TAP patterns). It did not
synthesize, place or simulate the bypass. The delays of row 48 are table lookups on release 1.4's
loads, and races between flops behind gates of different depth on the new paths were not looked
for.

Release 3.0 speed grade
-----------------------

Release 3.0 runs release 2.0's RTL with ``clk`` at 833.33 ps and ``reg_clk`` at 1,666.66 ps, in
release 2.0's outline, pins, bumps and grid (specification, section Release 3.0). The section was
reviewed before the layout changes. The cases were worked through its budgets, the constraints of
both modes, the flow's settings and the RTL of the register clock mux, the reset synchronizers,
the BIST with its collars and the TAP. Figures were read from release 2.0's release run
``so-release-8``, from the trial layout ``g12-trial`` with its flow reports, and from a sign-off
run of ``g12-trial`` limited to slack, clocks, electrical, power, drop and placement (``g12_t``).
The floorplan check, ``scripts/clock_slew`` and ``scripts/layout_checks.py`` were run on
``g12-trial``. None of these is a sign-off of release 3.0. Rows 64 to 66 change the plan, and rows
67 to 70 its figures and documents. The last column names the check that shows each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 30 18

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 64
     - serious
     - The section keeps release 2.0's window between the clock pins (``reg_clk`` up to 31.4 ps
       before ``clk`` and 28.2 ps after it, at FF), because hold does not depend on the period.
       Hold follows the layout, though. On ``g12-trial`` at FF the core to register paths keep
       21.5 ps (``u_list_out`` ``events_out[26]`` to ``u_regs`` ``rdata_q[26]``, 9 of the 18
       endpoints under 28.2 ps) and the register to core paths 30.3 ps (20 of 1,348 endpoints
       under 31.4 ps). A chip built to release 2.0's integration guide with ``reg_clk`` 25 ps
       after ``clk`` then misses hold by 3.5 ps at FF on the read data register, and no slower
       clock mends that.
     - The section states the window as a budget of the layout. At FF the paths from ``clk`` to
       ``reg_clk`` keep at least 28.2 ps of hold and the paths from ``reg_clk`` to ``clk`` at
       least 31.4 ps, so that the chip needs no change. The ECO repairs these crossing endpoints
       to the window and about 3 ps more for its gap to sign-off, in a pass of their own like the
       ports' pass in shift mode. Setup leaves room for it (277.6 and 499.4 ps at SS on
       ``g12-trial``).
     - ``scripts/port_slack.tcl`` on the release 3.0 layout with sign-off's parasitics (both
       sides of the window at FF), and sign-off's slack ``hold/func/FF``
   * - 65
     - serious
     - ``scripts/clock_slew`` on the final layout of ``g12-trial``, with the parasitics of its
       sign-off run, reads 61.9 ps at SS in ``func`` at ``clkbuf_3_3__f_clk/A`` against the
       60 ps limit (55.4 ps at TT). The flow's report read 60.6 ps there. Sign-off's electrical
       check passes the same layout, so only this check stops it. The pin hangs on
       ``clknet_1_0_0_clk``, where one BUFx12 at (53.8, 99.9) um drives four tree buffers of the
       next level and the delay buffers that feed the clock gates of macros 4 to 7, over
       81.4 x 43.2 um. The clock stage warned that no feed of the macros kept 50 ps (FLW-0758,
       68.4 ps on this net and 57.1 ps on ``clknet_1_1_0_clk`` at the slow corner on the
       estimate) and hung them there anyway. The section asks for a tree rebuilt to 55 ps but
       names no setting that bounds these upper nets, and the tree builder's sink slew of 45 ps
       binds only the leaves.
     - The section says that every net of the clock tree keeps 50 ps at SS on the tree's
       estimate. Where the macros' feeds would push an upper net over that, the clock stage gives
       them a buffer of their own on the net or takes a lower one. A net that stays over stops
       the flow instead of a warning.
     - ``scripts/clock_slew`` at SS, TT and FF in both modes on the tree's placed design and on
       the final layout (55 ps aimed at, 60 ps limit), and the clock stage's log without
       FLW-0758
   * - 66
     - serious
     - The section budgets utilization at 55% of the frozen core, but the floorplan check in CI
       still allows 52% and one point of tolerance. Run on the floorplan and placed design of
       ``g12-trial`` it fails with "utilization 53.26% ... at most 53%", so every release 3.0
       layout near the trial fails CI. The section gives 53.29% with the 62 groups that the
       clock stage laid, where the check counts 148.1 um2 for the 54 lattice points and a tenth
       more. It also says that the limit leaves 1.71 points "for larger cells before the tree".
       The count is taken on the netlist after the scan swap, before any repair, so sizing in
       placement never reaches it. ``g12-trial`` ends at 57.38% of the core.
     - The check holds the starting utilization of 52%, without tolerance, and a layout over it
       stands on the pending list as a miss with its figure. The section names the check's count
       as the one that binds, with ``g12-trial`` at 53.26%. Later sizing is judged by the
       placement density and global routing.
     - the floorplan check in CI and in ``make signoff``, open on the pending row
   * - 67
     - minor
     - In the table Full-period path at SS the row "5% late derate on the data path" gives 36.9,
       42.1, 76.6 and 86.9 ps, which are 5/105 of the budget after the margin. The row "nominal
       delay left" takes the derate from what is left after the clock branches (35.6, 40.7, 75.2
       and 85.4 ps), so the column does not add up: 775.33 - 36.9 - 27.7 is 710.7, not 712.0.
     - The derate row reads 35.6, 40.7, 75.2 and 85.4 ps, and the sentence below says that the
       derate takes 5/105 of what is left after the clock branches. The nominal delays and the
       step of 102.9 ps stand.
     - the corrected table, which no check reads
   * - 68
     - minor
     - The section calls the region inputs the tightest port class and carries ``scan_in`` over
       from release 2.0 at +77.0 ps. In ``func`` the port reaches the SI pin of its chain's first
       flop, wherever the stitch along the tree puts it, and on ``g12-trial`` the chain heads lie
       4.9 to 200.1 um from their pins. Sign-off's slack there reads +49.8 ps at SS on
       ``scan_in[9]`` (to ``u_middle_1`` ``fifo_hi[80]``, 145 um away), under the region inputs'
       +61.9 ps. The port hold slacks follow the layout as well. At FF ``g12-trial`` reads 18.4 ps
       on ``rgn_tvalid[0]`` and 18.3 ps on ``scan_in[3]``, where the section says that release
       2.0's 20.2 ps stands.
     - The section gives ``scan_in`` as a figure of each layout and adds it to the risk of the
       region inputs, with LVT buffers on its path where it falls under +30 ps. The sentence on
       port hold says that hold is read on each layout against the +10 ps limit.
     - sign-off's slack ``setup/func/SS`` and ``hold/func/FF``, and ``scripts/port_slack.tcl``
       by port group on the release 3.0 layout
   * - 69
     - minor
     - The section holds where the sections above differ, but the interface document, which
       binds, still gives ``clk`` at 1.0625 GHz (941.18 ps) and ``reg_clk`` at 531.25 MHz in its
       Ports table. The integration guide gives 1.0625 GHz in its introduction and Clocks table,
       and release 2.0's port slacks and window. The top-level bench defaults to
       ``period_ns = 0.94118``, the testbench guide runs the workload with
       ``+period_ns=0.94118``, and ``tb/unit/top_smoke_tb.sv`` toggles ``clk`` every 0.47059 ns.
       Sign-off takes the period from ``design.json`` (its workload ran at 0.834 ns on
       ``g12-trial``), but a run by hand without the plusarg measures the 1.0625 GHz grade.
     - The interface document's Ports rows give the period of each grade, and the integration
       guide gives release 3.0's clocks, port slacks and window once they are measured. The
       bench's default and the testbench guide follow ``design.json``.
     - sign-off's bench and power checks (period of the workload against the mode's), and the
       documents at the release
   * - 70
     - minor
     - A delay defect of 40 ps on the sequencer's admission path (+33.8 ps at SS on
       ``g12-trial``) passes every pattern of the scan test, which captures at 10 ns, and the
       BIST, which exercises only the macros, their collars and the BIST's own paths at 1.2 GHz.
       The section says that transition faults stay uncovered, but not that nothing screens the
       logic at the grade's rate.
     - None in the design. The section, the release notes and the integration guide's Scan test
       say that the grade rests on static timing alone and that the chip's own functional test
       at 1.2 GHz is the only screen of a delay defect in the block.
     - the release notes' known limits at the release
   * - 71
     - no change
     - One ``clk`` period for the ``tck`` crossings may be too short for the status word.
       ``mrg_mbist`` raises done one cycle after pass and fail, so that the TAP never sees done
       with stale flags, and that order holds only while the bits' delays differ by less than a
       cycle.
     - None needed. With the bound at 833.33 ps and 28 ps of setup uncertainty every flag
       reaches its synchronizer within 805.3 ps of its edge, while done leaves 833.33 ps after
       the flags, so done arrives at least 28 ps and its own path later. The request is a single
       level. On ``g12-trial`` the status bits keep +664.4 ps and the request +632.4 ps at SS.
     - sign-off's slack ``setup/func/SS`` and ``setup/shift/SS`` (the bounded paths),
       ``test=bist``
   * - 72
     - no change
     - ``test_mode`` falls while ``clk`` runs at 1.2 GHz and ``reg_clk`` at 600 MHz, and the
       register clock mux can pulse. ``trst_n`` falls with ``tck`` stopped in the middle of a
       BIST run, or rises while ``tck`` runs.
     - None needed. Both resets are low at the switch and stay low for 8 cycles of their clocks
       afterwards, so whatever a pulse or the reset synchronizer leaves in the register domain is
       cleared. ``trst_n`` clears the request without ``tck``, and the core cancels the run three
       ``clk`` edges later (2.5 ns), well within its 20 ns. Its release 1 to 5 ns after a falling
       edge keeps +4.88 ns of recovery and +0.99 ns of removal at SS on ``g12-trial``. In
       ``shift`` the register domain runs from ``clk`` at 10 ns and the mux blocks ``reg_clk``,
       as in release 2.0.
     - the reset check (TAP first), ``test=test_mode``, ``test=tap``, sign-off's recovery and
       removal slack

The checks named in the last column gave these results on the release 3.0 layout (runs
``lay30-3`` and ``so-full-14``, run records Layout of release 3.0 and Release 3.0):

- Row 64: the ECO repairs the crossing paths to the window and 3 ps more. It read 26.0 ps in both
  directions before and 34.5 ps (lead) and 31.7 ps (lag) after, and ``port-read-3.0`` reads the
  window on sign-off's parasitics (integration guide, Clocks).
- Row 65: the tree stage moves slow upper buffers to the middle of their loads.
  ``scripts/clock_slew`` reads 50.0 ps at SS, 39.3 ps at TT and 37.4 ps at FF in both modes, and
  passes in ``make signoff``. The tree stage still warns for the feeds of macros 0 to 3 (57.2 ps
  on its estimate), whose loads stay under 50 ps once routed, so the warning was kept rather than
  made to stop the flow.
- Row 66: the floorplan check holds 52%. Release 3.0 read 53.26%, and release 3.1 reads 53.05%,
  a miss on the pending list (specification, Release 3.1).
- Rows 67 to 69: the specification, the interface document, the integration guide and the
  testbench guide state both grades, and the smoke bench runs at 0.41667 ns a half period.
- Row 70: the specification, the release notes and the README list the missing at-speed screen.
- Sign-off of ``so-full-14``: setup +34.7 ps at SS, hold +17.8 ps at FF, 31.50 mW, drop 1.88% and
  1.89%, 3,640 hold buffers, SLVT 4.41%.

The review also found sound the arithmetic of the port table and of the path classes (6,397
endpoints under +30 ps and 5,753 under zero on release 2.0 at 833.33 ps), the power estimate
(``g12_t`` reads 31.55 mW at the workload at SS, 15.96 mW of it in the macros, against 31.44 mW
estimated and the goal of 34.4 mW), the drop (1.88% on VDD at the macro of region 2 and 1.89% on
VSS at the macro of region 6, against 1.88% and 1.90% estimated), the SLVT plan (3,286 of 64,785
instances, 5.07%), the reserved M7 tracks (no shape on or beside one among the 25,512 M7 shapes of
the final DEF), the macro paths at the new period (the collar keeps +46.5 ps and the macro inputs
+78.7 ps at SS, and the macro's minimum period +676 ps), the port skew (13.3 ps against 41.7 ps
allowed), the cycle counts and reset lengths in nanoseconds, and the shift constraints, which do
not change. ``g12_t`` reads +33.8 ps of setup at SS and +17.4 ps of hold at FF. The clock slew
check ran at SS and TT in ``func`` only, because the trial's final DEF was replaced while it ran,
so FF and ``shift`` are unread. No layout was built, and no bench, reset check, scan shift or
capture simulation was run at the new period. The ECO pass of row 64 was not tried. Its cost is
estimated from the 29 endpoints under the window, each a buffer or two. The macro figures rest on
the macro's typical-only view, and the synchronizers' settling time was judged only by the 107.85
ps that it loses.

Known misses
------------

Until release 2.0 the top-level bench did not exercise ``test_mode``. Its ``test_mode`` run does
not use the register port while ``test_mode`` is high, since the register domain then runs from
``clk``, and it does not read ``scan_out`` there.

The bench's macro model stops a run at a read of the word being written in the same cycle only in
the review's own copy, which is not in the repository. The committed model returns unknown data
there, which a two-state run does not flag. The four-state run of row 32 is not in the repository
either.

Until release 1.4 no pattern generation or capture simulation existed for the block, so a capture
cycle through the load-enabled gates of the merge nodes, the list output and the front ends was
untested. Release 1.4 models each gate in capture as row 36 states, and the capture simulation runs
every scan pattern on the final netlist with the kit's cell models through the gates (run record
Scan test).
