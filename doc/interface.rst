Komatiite-MRG interface
=======================

Komatiite-MRG takes eight framed candidate streams from the layer-1 regions, keeps the
candidates that lie inside each region's core, and sends one pT-sorted list of at most 128
candidates for each event. This page gives everything that can be seen at the block's ports
and registers. Cycle counts are in cycles of ``clk`` unless another clock is named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz (941.18 ps) in release 2.0, 1.2 GHz (833.33 ps) in releases 3.0
       and 3.1
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock at half the rate of ``clk`` (531.25 MHz in release 2.0, 600 MHz in releases
       3.0 and 3.1), rising edges on every other rising edge of ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk``
     - register port reset, active low
   * - ``rgn_tvalid``
     - in
     - 8
     - ``clk``
     - region r word valid, bit r
   * - ``rgn_tuser``
     - in
     - 8
     - ``clk``
     - region r header word, bit r
   * - ``rgn_tlast``
     - in
     - 8
     - ``clk``
     - region r trailer word, bit r
   * - ``rgn_tdata``
     - in
     - 512
     - ``clk``
     - region r word in bits 64r+63 to 64r
   * - ``list_tvalid``
     - out
     - 1
     - ``clk``
     - list beat valid
   * - ``list_tuser``
     - out
     - 1
     - ``clk``
     - list header beat
   * - ``list_tlast``
     - out
     - 1
     - ``clk``
     - list trailer beat
   * - ``list_tdata``
     - out
     - 128
     - ``clk``
     - list beat
   * - ``axil_*``
     - 
     - 
     - ``reg_clk``
     - AXI4-Lite slave, 12-bit address, 32-bit data (``awaddr``, ``araddr`` [11:0], ``wdata``,
       ``rdata`` [31:0], ``wstrb`` [3:0], ``bresp``, ``rresp`` [1:0] and the handshakes)
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1
     - ``tck``
     - IEEE 1149.1 test access port, 50 MHz, asynchronous to ``clk``
   * - ``tdo``, ``tdo_en``
     - out
     - 1
     - ``tck``
     - test data out and its enable, changed on the falling edge of ``tck``
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     - high for all of scan and for the TAP patterns; low for functional use and the memory BIST
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - ``clk``
     - scan chain ends

All streams are valid-only. The block never stalls a region and the list consumer never stalls
the block. ``scan_out`` is driven low in functional mode (``test_mode`` low).

Region streams
--------------

A region sends one frame for each event: a header word, any number of data words, then a
trailer word. A word is taken at each rising edge of ``clk`` at which its ``tvalid`` bit is high.
Words of one frame need not be contiguous.

.. list-table::
   :header-rows: 1

   * - Word
     - ``tuser``
     - ``tlast``
     - Fields
   * - header
     - 1
     - 0
     - event number in bits 7 to 0, other bits ignored
   * - data (candidate)
     - 0
     - 0
     - pT in bits 63 to 48 (unsigned), eta in bits 47 to 38 (two's complement), phi in bits 37 to
       28 (unsigned, modulo 1024), bits 27 to 0 carried unchanged
   * - trailer
     - 0
     - 1
     - data word count in bits 15 to 0, layer-1 error flags in bits 23 to 16, other bits ignored

Data words are sorted by decreasing pT. The block does not check the order. At one event every
96 cycles a region can send up to 94 data words. Longer frames are accepted.

Core filter
~~~~~~~~~~~

A candidate of region r survives when both hold, with the bounds of the slot's settings:

- ``ETA_LO[r] <= eta <= ETA_HI[r]``, compared as signed 10-bit numbers;
- ``PHI_LO[r] <= phi <= PHI_HI[r]`` when ``PHI_LO[r] <= PHI_HI[r]``, or else
  ``phi >= PHI_LO[r]`` or ``phi <= PHI_HI[r]`` (a window through zero).

The first 32 survivors of a frame are staged. A frame with more survivors sets the region's
overflow flag in the list trailer and increments ``OVERFLOW[r]``, and the rest are dropped. Because
the stream is sorted, the staged survivors are the 32 of highest pT.

Framing errors
~~~~~~~~~~~~~~

A frame is closed by its trailer. It has a framing error, counted in ``FRAME_ERR[r]`` and flagged
in the list trailer, in each of these cases:

- the trailer's word count differs from the number of data words received (modulo 65536);
- a header arrives while a frame is open: the open frame is closed at that point as if by a
  trailer with a count mismatch and layer-1 error flags 0, and the header starts a new frame;
- a word has both ``tuser`` and ``tlast`` high: it is taken as a header followed by a trailer with
  count 0 and layer-1 error flags 0 (see Launch and time-out for when it commits).

A data word or trailer with no open frame is discarded and counted in ``FRAME_ERR[r]``. It is not
flagged in any list trailer. The survivors of a frame with a framing error are merged as usual.
``FRAME_ERR[r]`` and ``OVERFLOW[r]`` count a frame when its trailer commits, so a frame that is
discarded or cancelled counts in neither.

Event admission and slots
~~~~~~~~~~~~~~~~~~~~~~~~~

The block holds four events at a time, in four slots. Each copy of the block sees only every
fourth event number of the chip, so slots are taken in arrival order and not by event number.

The header of a frame is admitted as follows.

1. If its event number is held by a slot that has not been launched, the frame joins that slot.
   If the region already has a frame in that slot, the new frame is a duplicate: it is discarded
   and counted in ``DUP_FRAMES``.
2. Otherwise the number is new. It is late if the newest-event register is valid and the number
   is not 1 to 127 ahead of it (modulo 256). A late frame is discarded and counted in
   ``LATE_FRAMES``.
3. A new number that is not late updates the newest-event register and takes a free slot. With
   no free slot the frame is discarded, counted in ``NOSLOT_FRAMES``, and the number is recorded
   as refused. A late frame whose number equals the refused record is counted in
   ``NOSLOT_FRAMES`` instead of ``LATE_FRAMES``. The record holds the last number refused until
   the newest-event register becomes invalid.

The newest-event register holds the newest event number that was admitted or refused. It is
invalid after ``rst_n``, after a BIST run, and after 1,024 cycles in which no region sent a word.
While it is invalid any event number is admitted as new. Every word at the pins counts as region
traffic, including words that are ignored.

When headers with several new event numbers are taken in one cycle, they are admitted in region
order (region 0 first), each against the newest-event register as left by the one before and
against the refused record as it stood at the start of the cycle, and their events are launched in
that order. Headers of one new number in one cycle all take the outcome of the lowest region that
sent it.

A slot is allocated one cycle after the header that opens it is taken at the pins, and it is free
again for a header taken in the cycle after its list frame's trailer beat. At allocation it copies
the committed register set (region bounds, truncation depth, launch time-out). Every part of the
block that handles the event uses that copy.

A discarded frame's words up to and including its trailer are dropped, without a framing check.
A header that arrives while a frame is being dropped starts a new frame.

Launch and time-out
~~~~~~~~~~~~~~~~~~~

The oldest pending event is launched when all eight regions have committed its trailer, or when
its time-out expires. A trailer commits two cycles after it is taken at the pins, and the trailer
of a word with both ``tuser`` and ``tlast`` three cycles after it. The time-out count starts at the
earlier of the event's first commit and 96 cycles after its slot was allocated, and it expires
after ``LAUNCH_TIMEOUT`` cycles. At most one event is launched a cycle. Events launch in allocation
order, so a younger event whose time-out has expired waits for the older one.

When an event is launched, every frame that is still open for its slot is cancelled. The region
discards the frame's remaining words and its trailer, counts it in ``LATE_FRAMES``, and none of its
survivors are merged. The list trailer flags each region that had not committed the event. An
event launched with one or more regions missing is counted in ``TIMEOUT_EVENTS``.

List output
-----------

Each launched event gives one frame: a header beat, ``N`` candidates in ``ceil(N/2)`` data beats,
and a trailer beat. Frames leave in launch order and do not overlap. Beats of one frame may have
idle cycles between them.

.. list-table::
   :header-rows: 1

   * - Beat
     - ``tuser``
     - ``tlast``
     - ``tdata``
   * - header
     - 1
     - 0
     - event number in bits 7 to 0, the slot's truncation depth in bits 15 to 8 (128 reads as 0),
       incomplete in bit 16, zero above
   * - data
     - 0
     - 0
     - candidate of higher pT in bits 127 to 64, the next in bits 63 to 0; the low half of a
       frame's last data beat is zero when ``N`` is odd
   * - trailer
     - 0
     - 1
     - see below

.. list-table:: Trailer beat
   :header-rows: 1

   * - Bits
     - Field
   * - 15 to 0
     - ``N``, candidates in the frame
   * - 23 to 16
     - missing regions: region r had not committed the event at launch
   * - 31 to 24
     - overflow regions: region r had more than 32 survivors
   * - 39 to 32
     - framing-error regions: region r's frame had a framing error
   * - 47 to 40
     - OR of the committed frames' layer-1 error flags
   * - 48
     - truncated: the event had more staged survivors than its depth
   * - 49
     - aborted: a BIST run closed the frame
   * - 127 to 50
     - zero

The header's incomplete bit is 1 when one or more regions had not committed the event at launch.
It is the OR of the missing-regions field (bits 23 to 16) of the same frame's trailer, so a
receiver can drop or flag an incomplete event at its header without holding the list until the
trailer. The bit is set in the same way for a frame that a BIST run later aborts, whose header
leaves before the abort.

``N`` is the smaller of the event's depth and its number of staged survivors, and the frame holds
the ``N`` candidates of highest pT in decreasing order of pT. Candidates of equal pT leave in either
order, and which of them survive a cut at the depth is free. A candidate's 64 bits leave
unchanged.

For an event that all eight regions commit, the first candidate leaves at most 15 cycles after
the later of the event's last region trailer at the pins and the previous frame's trailer beat. An event with ``N`` = 0 gives a
header and a trailer only.

Registers
---------

The register port is an AXI4-Lite slave on ``reg_clk``. It takes one write and one read at a time.
``bresp`` and ``rresp`` are always OKAY (0). All 12 address bits are decoded, so an address that
is not a multiple of 4 is unused. A write to a read-only or unused address is ignored.
A read of an unused address returns 0. ``wstrb`` is ignored: every write writes the whole word.

Settings are written into a staging set and take effect together when ``COMMIT`` is written. The
staging set reads back as written, after clamping. Bits outside the fields read 0, and ``COMMIT``
reads 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D524703
     - block identifier 0x4D5247 in bits 31 to 8, revision in bits 7 to 0
   * - 0x004
     - ``COMMIT``
     - WO
     - 
     - writing 1 to bit 0 copies the staging set into the committed set
   * - 0x008
     - ``DEPTH``
     - RW
     - 128
     - truncation depth, bits 7 to 0, clamped to 1 to 128 when written
   * - 0x00C
     - ``LAUNCH_TIMEOUT``
     - RW
     - 256
     - launch time-out in cycles, bits 8 to 0, clamped to 96 to 256 when written
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - bit 0 BIST running, bit 1 BIST done, bit 2 BIST pass, bits 15 to 8 BIST fail by macro
   * - 0x040 + 8r
     - ``ETA[r]``
     - RW
     - 0x01FF0200
     - ``ETA_LO[r]`` bits 9 to 0, ``ETA_HI[r]`` bits 25 to 16, two's complement
   * - 0x044 + 8r
     - ``PHI[r]``
     - RW
     - 0x03FF0000
     - ``PHI_LO[r]`` bits 9 to 0, ``PHI_HI[r]`` bits 25 to 16
   * - 0x080 + 4r
     - ``FRAME_ERR[r]``
     - RO
     - 0
     - framing errors of region r, 16 bits
   * - 0x0A0 + 4r
     - ``OVERFLOW[r]``
     - RO
     - 0
     - frames of region r with more than 32 survivors, 16 bits
   * - 0x0C0
     - ``LATE_FRAMES``
     - RO
     - 0
     - late and cancelled frames, 16 bits
   * - 0x0C4
     - ``DUP_FRAMES``
     - RO
     - 0
     - duplicate frames, 16 bits
   * - 0x0C8
     - ``NOSLOT_FRAMES``
     - RO
     - 0
     - frames refused for want of a slot, 16 bits
   * - 0x0CC
     - ``TIMEOUT_EVENTS``
     - RO
     - 0
     - events launched with a region missing, 16 bits
   * - 0x0D0
     - ``TRUNC_EVENTS``
     - RO
     - 0
     - events with more staged survivors than their depth, 16 bits
   * - 0x0D4
     - ``BIST_LOST``
     - RO
     - 0
     - events discarded by BIST runs (every allocated slot whose frame had not ended, the aborted
       frame included), 16 bits
   * - 0x0D8
     - ``EVENTS_OUT``
     - RO
     - 0
     - list frames sent, aborted ones included, 32 bits, wrapping

The counters (0x080 to 0x0D8) are in the core domain. They saturate at their largest value,
except ``EVENTS_OUT``, and are cleared only by ``rst_n``. While the core is in reset they read 0.
The reset values of ``ETA[r]`` and ``PHI[r]`` pass every candidate.

The revision in ``ID`` tells the layers of releases 1.0 to 2.0 apart. It is 1 in releases 1.0 to
1.2, 2 in releases 1.3 and 1.4, which change only metal and via layers, and 3 from release 2.0,
which has new base layers. The TAP's ``IDCODE`` carries the base-layer version in bits 31 to 28:
0x14D52001 in releases 1.0 to 1.4 and 0x24D52001 from release 2.0. Releases 3.0 and 3.1, the
1.2 GHz grade, read the same ``ID`` and ``IDCODE`` as release 2.0, so no register tells the grades
apart, or release 3.1 from release 3.0, whose ``BIST_LOST`` also counts an event whose list frame
left whole as a BIST run started.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 0b0001. It has no
boundary-scan register. ``tdo`` and ``tdo_en`` change on the falling edge of ``tck``, and
``tdo_en`` is high only in Shift-IR and Shift-DR. ``trst_n`` resets the controller, the
instruction register and ``tdo_en`` at once, without ``tck``. The BIST request is cleared in
Test-Logic-Reset, whether it is reached through ``trst_n`` or through ``tms``.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0b0001 (after reset)
     - 32 bits, 0x24D52001
   * - ``BIST_CTRL``
     - 0b1000
     - 1 bit: the BIST request level, captured as its current value and updated at Update-DR
   * - ``BIST_STATUS``
     - 0b1001
     - 11 bits, read only: bit 0 done, bit 1 pass, bit 2 running, bits 10 to 3 fail by macro
   * - ``BYPASS``
     - 0b1111 and every other code
     - 1 bit, captures 0

Memory BIST
~~~~~~~~~~~

A BIST run starts when the core sees the request rise: the request was low, then high, as seen
through a two-flop synchronizer on ``clk``. A request that is already high when ``rst_n`` ends
starts nothing. A run lasts about 1,300 cycles and tests every staging buffer with March C- through
both of its ports. At the end, running falls as pass and a fail flag for each macro are set, and
done rises a cycle later, so poll done. The block then returns to functional operation. Done, pass
and fail stay until the request falls. A request that falls during a run cancels it, and so does
``rst_n``.

A run must be made with ``test_mode`` low. With ``test_mode`` high every staging buffer reads the
test bypass in place of its macro, so a run ends done with fail 0xFF and pass 0, however good the
macros are.

A run is a mode change. When it starts the block stops launching, closes an open list frame with a
trailer whose aborted bit is set and whose count is the number of candidates already sent, clears
the slots and the merge tree, and adds the events it discards to ``BIST_LOST``. While it runs,
region words are ignored and not counted. After it, a region is accepted again only from a fresh
header, so the rest of a frame that was open or being dropped counts in ``FRAME_ERR[r]`` as words
with no open frame, and the newest-event register is invalid.

Clocks, resets and modes
------------------------

The block comes in two speed grades, which differ only in their clocks and timing models.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``
     - ``reg_clk``
   * - release 2.0
     - 1.0625 GHz (941.18 ps)
     - 531.25 MHz (1,882.36 ps)
   * - releases 3.0 and 3.1
     - 1.2 GHz (833.33 ps)
     - 600 MHz (1,666.66 ps)

``reg_clk`` is divided by two from the source of ``clk``, and paths between the two domains are
synchronous. ``tck`` runs at 50 MHz in both grades and is asynchronous to both. In ``shift`` mode
``clk`` runs at 100 MHz and ``test_mode`` is high, and the ``reg_clk`` domain is then clocked from
``clk``. Every count of this document in cycles holds in both grades. The port budgets, which the
Komatiite-MRG integration guide gives in picoseconds, are the same in both.

Every flop of the core and register domains resets synchronously. Each of ``rst_n`` and
``reg_rst_n`` passes through two flops of its own domain, so both assertion and release take
effect two rising edges after the pin changes. With ``test_mode`` high the resets are taken from
their pins directly. The TAP resets asynchronously from ``trst_n``.

Assert ``trst_n`` at power-up no later than ``rst_n``, or reset the TAP through ``tms`` before
``rst_n`` is released. The TAP's BIST request reaches the core, and a TAP that has never been
reset holds an unknown request. The core's edge detector starts no run from a request that stays
high or low, but a TAP left unreset while ``tck`` runs can raise it.

``test_mode`` may change only while ``rst_n`` and ``reg_rst_n`` are low and ``clk`` runs. It
selects the register clock and the staging buffers' read data, and leaving test mode does not
reset the core, so hold both resets low for their minimum lengths after ``test_mode`` falls. The
scan test is the one exception. It raises ``test_mode`` in its first vector with both resets
high, because its loads set every flop that it compares (see Scan test).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves running
   * - ``rst_n``
     - 8 cycles of ``clk``
     - region front ends, slots and newest-event register, readers, merge tree, list output,
       counters, BIST engine (a run is cancelled)
     - register port and settings, TAP
   * - ``reg_rst_n``
     - 8 cycles of ``reg_clk``
     - AXI4-Lite handshakes, staging and committed settings (back to their reset values)
     - core and its slots' copies, TAP
   * - ``trst_n``
     - 20 ns
     - TAP controller, instruction register, BIST request (a run is cancelled)
     - core and register port

A clock must run during its domain's reset. During ``rst_n`` the block takes no region word, and
``list_tvalid`` is low from the second rising edge after ``rst_n`` falls. Region words are taken
again from the third rising edge of ``clk`` at which ``rst_n`` is high. From the second rising edge
of ``reg_clk`` after ``reg_rst_n`` falls until the reset ends, ``axil_awready``, ``axil_wready``
and ``axil_arready`` are low and ``axil_bvalid`` and ``axil_rvalid`` are low. The ready signals
rise at the third rising edge of ``reg_clk`` at which ``reg_rst_n`` is high, so a transfer that a
host starts in the first cycle after ``reg_rst_n`` rises is taken at the fourth. A write that is in
flight when ``reg_rst_n`` falls may be lost and gets no response.

A slot allocated during ``reg_rst_n`` copies either the settings as they were or their reset
values, never a mixture, because the committed set changes in one ``reg_clk`` edge.

Scan test
---------

The block is full scan on 16 chains, and the TAP is tested through its own pins. The chain
definition, the patterns in STIL and the coverage report are in ``views/scan``. The STIL holds
every vector. It applies a setup, the chain test (pattern 0), two TAP patterns (patterns 1 and 2),
the capture patterns and a final unload, in that order, with two waveforms:

.. list-table::
   :header-rows: 1

   * - Waveform
     - Period
     - Inputs driven
     - Outputs strobed
     - Clock
   * - scan: setup, load, unload and capture
     - 10 ns
     - at 0 ns
     - at 4 ns
     - ``clk`` high from 5 to 10 ns
   * - tap: the vectors of a TAP pattern
     - 20 ns
     - ``trst_n``, ``tms`` and ``tdi`` at 2 ns, the other inputs held
     - ``tdo`` and ``tdo_en`` at 5 ns
     - ``tck`` high from 10 to 20 ns, or ``clk`` in the one vector of each program that pulses it

``test_mode`` is 1 and ``reg_clk`` is 0 in every vector. In every vector of the scan waveform
``trst_n``, ``tck``, ``tms`` and ``tdi`` are 0, so the TAP is in reset during every load, unload
and capture. The register domain then runs from ``clk``, and ``rst_n`` and ``reg_rst_n`` reach
the flops without their synchronizers. The shift values are ``test_mode``, ``scan_en``,
``rst_n`` and ``reg_rst_n`` at 1 and every other input but ``scan_in`` at 0.

1. Setup: drive the shift values and give four cycles of ``clk``.
2. Load and unload: with the shift values, shift 801 cycles of ``clk``, up to 100 MHz. In each
   cycle drive ``scan_in`` at 0 ns, strobe ``scan_out`` at 4 ns where the pattern expects a
   value, and raise ``clk`` at 5 ns. A chain shorter than 801 takes its padding first. Each load
   unloads the pattern before it.
3. Chain test: pattern 0 is loaded and then unloaded by the load of pattern 1, with no capture
   between. The first cycle of that unload is the reset cycle, shift cycle 802 of the test:
   ``rst_n`` and ``reg_rst_n`` are 0 while ``scan_en`` and ``test_mode`` stay 1, and they return
   to 1 for the rest of the unload. The expected unload is the load.
4. TAP patterns: after the load, hold ``scan_en`` at 0, ``rst_n`` and ``reg_rst_n`` at 1 and
   every other functional input and ``scan_in`` at 0, and apply the program's vectors with the
   tap waveform (989 in pattern 1, 109 in pattern 2). ``tdo`` and ``tdo_en`` are compared where
   the vector expects a value. Near the end of each program one vector leaves ``tck`` low and
   pulses ``clk``. The load that follows compares only the chain cells that the program loads.
5. Capture patterns: after the load, with ``clk`` low, set ``scan_en`` to 0, hold ``scan_in`` at
   0 and drive the pattern's capture inputs (``rst_n``, ``reg_rst_n``, the region streams and the
   register port's inputs) at 0 ns. Strobe the outputs at 4 ns, the scan outputs excepted, and
   pulse ``clk`` at 5 ns. ``tdo`` and ``tdo_en`` are compared at their reset values.
6. Final unload: after the last capture, one more load of padding unloads it.

The patterns of ``views/scan`` take 2,435,674 cycles of ``clk`` at 10 ns (the setup, 3,037
loads of 801 cycles and 3,033 captures) and 1,098 cycles of ``tck`` at 20 ns, about 24.38 ms in
all. To use the block again after the test, lower ``test_mode`` as Clocks, resets and modes
states.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ``COMMIT`` and a slot allocation at the same ``clk`` edge
     - the slot copies the set committed before that edge. The committed set changes at the
       ``reg_clk`` edge that raises the ``COMMIT`` write's ``bvalid``, so a header taken at the pins
       at or after that edge gets the new set and one taken before it the old set.
   * - writes to the staging set and ``COMMIT``
     - taken in the order in which their AXI transfers complete; the host orders them by waiting
       for each response
   * - a write and a read on the register port in one cycle
     - both are served; the read returns the value before the write
   * - a counter increment and a register read in one cycle
     - the read returns the value before the increment
   * - headers of one new event number from several regions in one cycle
     - one slot is allocated and every frame joins it
   * - headers of several new event numbers in one cycle
     - admitted in region order, see Event admission and slots
   * - candidates of equal pT
     - leave in either order; which survive a cut at the depth is free
   * - a BIST request against region traffic
     - the run wins; see Memory BIST
   * - a header of an event and the event's launch
     - a header taken at the pins before the launch cycle finds the slot not launched (rule 1 of
       Event admission and slots), and one taken in the launch cycle or later finds it launched
       (rule 2). The launch cycle is the last cycle in which a trailer of the event commits.
   * - a trailer committed in the cycle in which its event is launched by time-out
     - the trailer commits and the region is not flagged as missing; a trailer that commits one
       cycle later belongs to a cancelled frame
