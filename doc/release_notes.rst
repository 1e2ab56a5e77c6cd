Komatiite-MRG release notes
===========================

Release 3.1
-----------

Release 3.1 is commit ``44db2fc``. It replaces release 3.0 as the 1.2 GHz grade and mends one
count: a BIST run that started in the cycle in which the list output sent an event's whole
trailer counted that event in ``BIST_LOST`` as well. The release run ``so-release-10``, which is
``make signoff THREADS=4 SIGNOFF_ARGS=--release`` in a clean checkout of that commit, ended
SIGNOFF PASS with 30 checks and the record held (17 of 17). The project's checks passed, with the
floorplan check open on the starting utilization, which stands on the pending list. The scan views
it built were equal to ``views/scan``, the capture simulation of all 2,967 patterns found no
mismatch and the coverage, 98.51%, met its floor of 98%, so ``make signoff`` ended without failure.
The whole run ``so-full-15``,
which is ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` on commit ``fac52f1``, ended SIGNOFF PASS
with 29 checks and recorded the figures. The specification, section Release 3.1, gives the change,
and the run record Release 3.1 its runs.

At the chip
   The pins, the outline, the bumps, the LEF abstract, the clocks, the port budgets and the skew
   window between the clock pins are those of release 3.0. ``ID`` (0x4D524703) and ``IDCODE``
   (0x24D52001) do not change, so nothing in the block tells release 3.1 from release 3.0, and
   software that reads ``BIST_LOST`` must know which one the chip carries. On release 3.0 it reads
   one more than the events discarded after a run that started as a frame left whole. Release 2.0,
   the 1.0625 GHz grade, keeps the old count.

Changes since release 3.0
   The sequencer counts the events that a BIST run discards in the second cycle of the mode
   change, without the slots whose frame ended in the first or second cycle. The RTL is
   synthesized again (54,302 cells with the macros) and laid out with release 3.0's flow and
   settings. The floorplan check holds the starting utilization of 52% again, in place of the 55%
   that release 3.0 allowed, and the layout reads 53.05%, which stands on the pending list. Setup
   is +31.3 ps and hold +18.3 ps at FF, with 3,592 hold buffers (914 on the shift path), 4.91% SLVT
   and a clock-path slew of 51.7 ps at SS. The power at the workload is 31.36 mW and the drop 1.87%
   on VDD and 1.89% on VSS (``so-full-15``).

Test
   The bench's ``bist_trailer`` run moves the start of a BIST run across an event's trailer beat,
   and every bench run holds ``BIST_LOST`` exactly. The patterns are generated again for the new
   netlist: ``views/scan`` (run ``atpg-3.1``) holds 2,967 patterns with a test coverage of 98.51%
   and a fault coverage of 94.83%, and takes about 23.82 ms.

Hand-off
   The LEF abstract is release 3.0's byte for byte. The six Liberty models and ``views/scan`` are
   new, written from the release 3.1 layout. Release 2.0 (``e2d0184``) stays the 1.0625 GHz
   grade.

Known limits
   Those of release 3.0, and the starting utilization, 53.05% against 52%. The outline was frozen
   at 52% before the test logic of release 2.0 and the 1.2 GHz netlist, and neither a higher
   synthesis effort nor the area goal made the netlist smaller.

Release 3.0
-----------

Release 3.0 is commit ``1ef7599``. It is the 1.2 GHz speed grade of release 2.0, laid out again
from release 2.0's RTL inside its outline, pins, bumps, grid and reserved M7 tracks. The release run
``so-release-9``, which is ``make signoff THREADS=4 SIGNOFF_ARGS=--release`` in a clean checkout of
that commit, ended SIGNOFF PASS with 30 checks and the record held (17 of 17). The project's
checks passed, the scan views it built were equal to ``views/scan``, the capture simulation of all
2,888 patterns found no mismatch and the coverage, 98.58%, met its floor of 98%, so ``make
signoff`` ended without failure. Its first attempt stopped in the pattern generation when the
machine's disk filled, and ``make signoff`` was run again in the same checkout. The whole run ``so-full-14``, which is ``make signoff
THREADS=4 SIGNOFF_ARGS=--record`` in a clean checkout of ``24894ed``, ended SIGNOFF PASS with 29
checks and recorded the figures. The specification, section Release 3.0, gives the plan with its
budgets, and the integration guide gives the figures of both grades side by side.

At the chip
   The pins, the outline, the bumps and the LEF abstract are those of release 2.0, and ``make
   signoff`` holds the abstract to release 2.0's pin for pin. ``clk`` runs at 1.2 GHz (833.33 ps)
   and ``reg_clk`` at 600 MHz (1,666.66 ps), divided by two from the same source. ``tck`` stays at
   50 MHz and scan shift at 100 MHz on the ``clk`` pin. The port budgets are unchanged in
   picoseconds, 470 ps on the region inputs, 375 ps on the list output and 850 ps on either side of
   the register port. The skew window between the clock pins is kept, so ``reg_clk`` may arrive up
   to 31.4 ps before ``clk`` or 28.2 ps after it at FF, as in release 2.0. The function, the
   registers, ``ID`` (0x4D524703) and ``IDCODE`` (0x24D52001) are release 2.0's, so nothing in the
   block tells the grades apart and the chip must know which one it carries. Every count in cycles
   takes less time at the new clock (one event every 96 cycles is 80 ns), and ``rst_n`` and
   ``reg_rst_n`` keep their minimum lengths of 8 cycles of their own clocks.

Changes since release 2.0
   The constraints, ``design.json`` and the sign-off limits take the new periods, and the power
   goal becomes 34.4 mW at the workload at SS, release 2.0's 26.03 pJ per core cycle at 1.2 GHz and
   10% more, in place of 30.4 mW. The layout is built again at 833.33 ps with SLVT where the trial
   layout needed it. The tree stage moves each upper tree buffer whose loads read over 50 ps on its
   estimate to the middle of its loads. The final ECO repairs the paths between the two clock
   domains to the skew window and 3 ps more. The floorplan check allowed 55% of the frozen core, and
   the LEF pin check compares the abstract with release 2.0's. Setup is +34.7 ps and hold +17.8 ps
   at FF, with 3,640 hold buffers (1,002 on the shift path), 4.41% SLVT, a clock-path slew of
   50.0 ps at SS and 53.26% utilization at the floorplan. The power at the workload is 31.50 mW and
   the drop 1.88% on VDD and 1.89% on VSS (``so-full-14``).

Test
   The scan test keeps release 2.0's protocol, waveforms and reset cycle, and its patterns are
   generated again for the new netlist, since the chain order follows the layout. The set of
   ``views/scan`` (run ``atpg-3.0``) holds 2,888 patterns with a test coverage of 98.58% and a fault
   coverage of 94.79%, and takes about 23.18 ms. The memory BIST runs at the functional clock, so it
   tests the macros at 1.2 GHz, and a run of about 1,300 cycles takes about 1.08 us.

Hand-off
   The LEF abstract is release 2.0's, pin for pin. The six Liberty models (SS, TT and FF, each in
   ``func`` and ``shift``) are new, written from the release 3.0 layout at the new clocks, so a chip
   must take those of the grade that it carries. ``views/scan`` holds the chains, patterns and
   coverage report of the new netlist. Release 2.0 stays the 1.0625 GHz grade with its own views,
   and a clean checkout of its commit ``e2d0184`` builds it.

Known limits
   The grade rests on static timing alone. The scan test captures at 100 MHz and covers no
   transition faults, and the BIST exercises only the macros, their collars and its own paths, so
   the chip's own functional test at 1.2 GHz is the only screen for a delay defect in the block.
   The staging macros have typical views only, so the power, the drop and the macro timing are
   estimates. Of the aims (hold of +15 ps at FF, a clock-path slew of 55 ps at SS, a static drop of
   2.2% and fewer than 1,152 hold buffers on the shift path), the release 3.0 layout misses none.
   The scan test's test coverage of 98.58% meets the floor of 98% and misses the 99% aimed at.

Release 2.0
-----------

Release 2.0 is commit ``e2d0184``. It has new base layers, built for the scan test inside the
outline, pins, bumps, grid and reserved M7 tracks of release 1.4. The release run ``so-release-7``,
which is ``make signoff THREADS=4 SIGNOFF_ARGS=--release`` in the clean checkout of ``so-full-12``
brought to that commit, ended SIGNOFF PASS with 30 checks and the record held (17 of 17). The
project's checks and the patch timing passed, the scan views it built were equal to
``views/scan``, the capture simulation of all 3,036 patterns found no mismatch and the coverage,
98.44%, met its floor of 98%, so ``make signoff`` ended without failure. The whole run ``so-full-12``, which is ``make signoff THREADS=4
SIGNOFF_ARGS=--record`` in a clean checkout of commit ``d229a81``, built the layout and passed
every check but ``frozen``, which refused a start equal to the final layout since the patch list
is empty. With that table removed, the sign-off run ``so-full-13`` in the same checkout recorded
the figures. The run records Synthesis: inputs on one net, Scan test of release 2.0 and Layout of
release 2.0 give the runs and the figures before and after, and the specification, section
Release 2.0, gives the plan with the measured figures beside it.

At the chip
   The pins, the outline, the bumps, the grid and the LEF abstract are those of release 1.4, and
   ``make signoff`` holds the abstract to release 1.4's pin for pin. In functional mode the ports
   behave as in release 1.4, cycle for cycle on every bench run of the RTL, except that ``ID``
   reads 0x4D524703 (revision 3) and ``IDCODE`` 0x24D52001 (version 2). ``test_mode`` now also
   selects the staging buffers' read data, so it may change only while ``rst_n`` and ``reg_rst_n``
   are low with ``clk`` running, and both stay low for their minimum lengths after it falls. The
   scan test alone raises it without a reset. Assert ``trst_n`` at power-up no later than
   ``rst_n``, since an unreset TAP holds an unknown BIST request that reaches the core. Run the
   memory BIST with ``test_mode`` low: with it high every staging buffer reads the test bypass, and
   the run ends with fail 0xFF.

Test
   While ``test_mode`` is 1 each staging buffer's read data are its write port's data, with the
   port's 16 control bits folded into the low 16 bits, so the readers and the BIST collars take
   known data in capture. The TAP stays off the chains and is tested through its own pins by two
   TAP patterns at 50 MHz. The chain test holds both resets low in the first cycle of its unload,
   and the chains are ordered within each leaf of the clock tree. The pattern set of ``views/scan``
   (run ``atpg-dev-3``) has 3,036 patterns: the chain test, 2 TAP patterns, 1,266 random and 1,767
   from the solver. It detects 306,166 of 322,825 collapsed faults, a test coverage of 98.44%
   against the new floor of 98% and a fault coverage of 94.84%, and takes about 24.38 ms. The
   interface document, section Scan test, gives the procedure step by step.

Changes since release 1.4
   The RTL adds the test bypass, one AND-OR cell a read data bit and a fold of XOR cells, and the
   new ``ID`` and ``IDCODE``. Synthesis prices the load of every input pin, so that it no longer
   ties two inputs of a wider cell to save area: the base netlist has 53,702 cells with the 8
   macros and 1,525 wasted joins, against 11,030 in release 1.2's base netlist. The layout keeps
   all six proposals of the run record Leakage and hold buffer trace. The spare groups are laid
   after the clock tree and its hold repair, the tree is built around LVT clock gates, each macro's
   clock hangs on its write registers' branch, and the repair after global routing touches only the
   cells of failing paths. ``reg_clk`` is aimed 8 ps after ``clk`` at FF, the final ECO mends only
   the hold endpoints under its margin, and the bypass cells are moved beside the macros' read data
   pins. On ``run14`` setup is +40.8 ps and hold +17.4 ps at FF (+12.2 ps in release 1.4), with
   3,188 hold buffers (3,349), 2.63% SLVT (3.44%), a clock-path slew of 49.8 ps at SS (52.6 ps) and
   52.98% utilization at the floorplan. The integration guide gives the power and the drop that
   ``so-full-12`` measured.

Spares
   The base layers carry 58 new spare groups, 1,160 spares and 174 tie cells (144.6 um2, 1.49% of
   the standard-cell area), all free. The logic cells and ties are RVT, and the buffers, the flop
   and the clock gate LVT. Release 1.3's patch does not carry over, since release 2.0 carries the
   incomplete bit in its own logic. The patch list is empty, and the patch variant reproduces the
   base layout with every mask equal. A metal revision now leaves no dead end: the patch flow
   removes the wire that led only to a moved pin on M1 to M4, and stops where that wire climbs to
   M5.

Hand-off
   The LEF abstract is release 1.4's, byte for byte. The six Liberty models are written again from
   the release 2.0 layout. ``views/scan`` holds the chains, the patterns in STIL (compressed) with
   the TAP waveform and the reset cycle, and the coverage report. ``views/spares.csv`` lists the
   new groups, ``views/patch.csv`` holds its header alone and ``views/masks.csv`` finds every layer
   equal. The integration guide gives the new chains, the scan test, the spares and the metal
   revision procedure of release 2.0.

Known limits
   The test coverage misses the 99% aimed at. Of the faults not detected, 3,646 are in the macros'
   shadow (the macro side of the read data selection and the ties of the write masks), 1,046 are
   possibly detected, most of them scan enables and clock gate test enables stuck at 0, and 66
   aborted by the solver, 61 of them in the sequencer. In the TAP's cone 40 faults stay held: 23 in
   the data register's shift stage, 10 on the path into the core's request synchronizer, and 6 in
   the instruction shift register, whose reset and set pins Capture-IR hides. The patterns leave
   out transition faults, capture at the functional rate and the macros, and the bypass paths are
   timed in shift mode alone. The tree kept eight levels, and the scan shift took 1,152 hold
   buffers against 534 in release 1.4, 591 of them within leaves of the merge nodes: a later trace
   (run record Layout of release 2.0) found the links within a leaf a few picoseconds above the
   repair's hold margin and release 2.0's lighter output loads moving some 500 under it.
   Utilization at the floorplan leaves 0.02 points under its limit. The final ECO's reference for
   the port budgets in shift mode still differs from sign-off's by some 5 ps, which its margin
   covers. The dead-end removal of the patch flow has been tried on one test patch only. The port
   slacks and the skew window between ``clk`` and ``reg_clk`` at the pins were read again later
   (integration guide, Port budgets and Clocks). DRC has judged all 252 windows of the die, all
   clean, over ``so-full-12`` and 36 seeded runs. The bench's ``test_mode`` run takes the place of the ``tap`` run in sign-off,
   and it neither uses the register port nor reads ``scan_out`` while ``test_mode`` is high. The
   staging macros have typical views only, so the power, the drop and the macro timing are
   estimates. Two mutants survive sign-off's mutant runs, as in release 1.4.

Release 1.4
-----------

Release 1.4 is commit ``9b2f8fe``. It adds the scan test of release 1.3's final netlist and
keeps that release's layout, RTL and base netlist: a clean checkout builds the DEF and the final
netlist of release 1.3 byte for byte. The release run ``so-release-6``, which is ``make signoff
THREADS=4 SIGNOFF_ARGS=--release`` in a clean checkout of that commit, ended SIGNOFF PASS with 31
checks and the record of ``so-full-11`` held (17 of 17). The project's checks and the patch timing
passed, the scan views it built were equal to ``views/scan``, and the capture simulation of all
2,393 patterns found no mismatch. ``make signoff`` then failed at the scan test's coverage floor,
94.10% against 95% (see Known limits). Run record Scan test gives the runs and the figures.

Changes since release 1.3
   The specification and the interface document give the scan test's protocol, the sources that
   are unknown in capture, the fault model and the classes. ``scripts/atpg`` generates stuck-at
   patterns for the final netlist, random ones first and then from a solver, and classes every
   fault. The capture simulation runs every pattern serially through the 16 chains on the final
   netlist with the kit's cell models and found no mismatch. Of 120 faults planted in copies of
   the netlist, each detected one failed and no untestable or blocked one did. ``make signoff``
   runs the scan test after the sign-off run, and ``make ci`` runs its self-tests.

Hand-off
   ``views/scan`` holds the chain definition, the 2,393 patterns in STIL (compressed) and the
   coverage report by class and unit. At 100 MHz the patterns take 19.19 ms. The integration
   guide, section Scan test, gives the protocol and what the patterns leave out: transition
   faults, capture at the functional rate, the macros and the TAP. The other views are those of
   release 1.3.

Known limits
   The test coverage is 94.10%, below the 95% floor, and the fault coverage 85.49%. The macros are
   black boxes, which blocks 13,916 faults in the readers' capture of read data and in the write
   ports, and the TAP is held in reset. A macro test bypass and a scan mode of the TAP are proposed
   for the next base layers. ``make signoff`` ends with the coverage floor failing. The limits of
   release 1.3 remain.

Release 1.3
-----------

Release 1.3 is commit ``92698f0``. The release run ``so-release-5``, which is ``make signoff
THREADS=4 SIGNOFF_ARGS=--release`` in a clean checkout brought to that commit, ended SIGNOFF PASS
with 31 checks, and the project's own checks passed. The whole run ``so-full-11``, ``make signoff
THREADS=4 SIGNOFF_ARGS=--record`` in the same checkout at commit ``7efebe1``, recorded the
figures. Run record Release 1.3 gives the runs and the figures before and after. Release 1.3 is a
metal revision of release 1.2, whose commit ``cab14be`` is its base: the base layers, the outline,
the pins, the bumps, the grid, the clock tree and the LEF abstract are those of release 1.2.

Changes since release 1.2
   Bit 16 of the list header beat, incomplete, is 1 when one or more regions had not committed
   the event at launch, the OR of the trailer's missing-regions field, so that a receiver can drop
   or flag an incomplete event at its header. ``ID`` reads 0x4D524702, its low byte counting the
   metal revision. The change is made with 12 spare cells of groups g07 and g27 and new wires on
   M2 to M4. Only the masks of M2, M3, M4, V1, V2 and V3 differ from release 1.2
   (``views/masks.csv``). No cell was added, removed, moved or resized, and 33 nets were routed
   again. Setup is +40.4 ps and hold +12.2 ps, the power at the workload 27.89 mW and the drop
   1.70% on VDD and 1.69% on VSS, as in release 1.2. The testbench checks the new bit on every
   frame and now reaches the two front-end control mutants that only a unit bench caught.

Hand-off
   The LEF abstract is unchanged. The six Liberty models are written again from the patched
   layout: in mode ``shift`` the setup and hold of ``reg_rst_n`` grow by 15 to 48 ps. The patch
   list (``views/patch.csv``), the spare table with the spares in use, the mask list and the
   timing of the patched paths (``views/patch_timing.csv``) are committed. The integration guide,
   section Metal revision 1.3, lists the changes at the ports and the spares used and free.

Known limits
   The groups g07 and g27 no longer hold every kind of spare, so the reach of the free spares is
   32.29 um. The old input net of ``list_tdata[16]`` keeps its release 1.2 wire as a dead end.
   The staging macros have typical views only. Two mutants survive, both unobservable at the
   ports. No capture pattern has been simulated through the clock gates.

Release 1.2
-----------

Release 1.2 is commit ``cab14be``. The release run ``so-release-4``, which is ``make signoff
THREADS=4 SIGNOFF_ARGS=--release`` in a clean checkout brought to that commit, ended SIGNOFF PASS
with 30 checks, and the project's own checks passed. The whole run ``so-full-10``, ``make signoff
THREADS=4 SIGNOFF_ARGS=--record`` in the same checkout at commit ``509172a``, recorded the
figures. Run record Release 1.2: spare cells and the margins of 1.1 gives the runs and the
figures before and after. The RTL, the testbench, the outline, the pins, the bumps, the grid and
the LEF abstract are those of release 1.1.

Changes since release 1.1
   The base layers carry 55 groups of spare cells, 1,100 spares and 165 tie cells (137.1 um2,
   1.46% of the standard-cell area), so that a logic fix found later can be made in metal only.
   Each group holds inverters, buffers, NAND, NOR, AOI, OAI, XOR, XNOR, AO22 as a mux, a scan
   flop and a clock gate, and every standard cell lies within 20 um of a complete group. The
   clock tree's nets are bounded to 65 um, which took the clock-path slew at SS from 58.9 to
   52.6 ps. ``reg_clk`` is delayed ahead of the register clock mux to meet ``clk``, which took the
   register port's hold buffers from 966 to 324 and all hold buffers from 4,003 to 3,349. Setup
   is +40.4 ps and hold +12.3 ps, the power at the workload 27.88 mW and the drop 1.70% on VDD and
   1.69% on VSS. DRC has judged all 252 windows of the layout, over 32 seeded runs and the
   whole run, and found them clean.

Hand-off
   The LEF abstract is unchanged, and the six Liberty models are rebuilt from the 1.2 layout.
   ``views/spares.csv`` lists every spare with its cell, place and group, and ``make signoff``
   holds the layout's spares to it. The integration guide, section Spare cells, tells how a
   metal-only change uses them. The scan chains hold the same flops in a new order, and the
   spare flops are on none of them.

Known limits
   The staging macros have typical views only, so the power, the drop and the macro timing are
   estimates. Four mutants survive sign-off's mutant runs, as in release 1.1. Hold is +12.3 ps at
   FF, against +17.2 ps in 1.1. The spare check does not yet accept spares in use. No capture
   pattern has been simulated through the clock gates.

Release 1.1's commit ``62dc5df`` is unchanged and still builds its own layout: a clean checkout
of it built the DEF of ``so-full-9`` byte for byte with the tools of release 1.2.

Release 1.1
-----------

Release 1.1 is commit ``62dc5df``. The release run ``so-release-3``, which is ``make signoff
THREADS=4 SIGNOFF_ARGS=--release`` in a clean checkout of that commit, ended SIGNOFF PASS with 30
checks, and the project's own checks passed. The whole run ``so-full-9`` on the same layout,
built from commit ``3d64715``, recorded the figures.
Run record Release 1.1: power and area recovery gives the runs and the figures before and after.
The outline, the pins, the bumps and the grid are those of release 1.0, and the views keep their
names and ports.

Changes since release 1.0.1
   The merge nodes, the region front ends and the list output gate each register group's clock
   at its load condition, through 54 new clock gates with ``scan_en`` as test enable. The outputs
   are equal cycle for cycle to release 1.0's on every testbench run, and the change is reviewed
   in the design review (Gated merge, front-end and list output clocks). The scan chains are
   stitched again along the clock tree before hold repair, so that neighbours share a leaf clock
   net, and the final ECO moves cells with 35 ps of setup slack to a slower threshold without new
   routing. The power at the workload fell from 33.76 to 27.71 mW (goal at most 30.4 mW, now in
   the project's configuration), the hold buffers from 8,432 to 4,003, the standard-cell area
   from 9,825.4 to 9,346.5 um2 and its leakage from 428.8 to 347.1 uW. Setup is +41.1 ps and hold
   +17.2 ps, and the drop 1.70% on VDD and 1.68% on VSS.

Hand-off
   The LEF abstract is unchanged, and the six Liberty models are rebuilt from the 1.1 layout.
   Sign-off holds both equal to the ones ``make signoff`` rebuilds. The scan chains hold 801 flops
   (chains 0 to 7), 800 (chains 8 to 14) and 758 (chain 15, the register domain), in a new order,
   with the inversions that the integration guide lists.

Known limits
   The staging macros have typical views only, so the power, the drop and the macro timing are
   estimates. Four mutants survive sign-off's mutant runs, two that no port can observe and two
   in the region front end that a unit bench catches but the locked top-level testbench cannot
   reach. The clock-path slew at SS is 58.9 ps against the 60 ps limit. No capture pattern has
   been simulated through the new clock gates. DRC has judged 240 of the 1.1 layout's 252 windows
   (95.2%), all clean, and 12 were not checked.

Release 1.0's commit ``d3db0e2`` is unchanged. Release 1.0.1 (``8e074aa``) has its RTL and flow
and rebuilt its layout byte for byte in ``so-release-2``.

Release 1.0.1
-------------

Release 1.0.1 is commit ``8e074aa``. The release run ``so-release-2``, which is ``make signoff
THREADS=8 SIGNOFF_ARGS=--release`` from a clean checkout of that commit, ended SIGNOFF PASS with
30 checks, and the project's own checks passed. The RTL, the flow and the layout are those of
release 1.0: the clean checkout built the same DEF byte for byte, and every figure that
``so-full-8`` recorded came out unmoved. Run record Release 1.0.1 gives the runs.

Hand-off
   The six Liberty timing models in ``views/`` are now under sign-off. ``make signoff`` rebuilds
   them from the layout before the sign-off run, and the ``rebuilt`` check holds them, with the
   LEF abstract, equal to the committed ones (7 of 7 views in ``so-release-2``). The models carry
   no date or tool version, so a rebuild gives them byte for byte.

Changes since release 1.0
   Seeded runs of sign-off's DRC check extend the windows judged on this layout (see Known
   limits). The README opens with a floorplan picture drawn from the final DEF by
   ``scripts/floorplan_picture.py``. ``scripts/power_breakdown`` (``make power-report``) breaks
   the power of a whole sign-off run down by unit and cell class and counts the hold buffers by
   the class of path they fix. The documents give one account of the sign-off state.

Known limits
   The staging macros have typical views only, so the power, the drop and the macro timing are
   estimates. Two mutants survive because no port can observe them. DRC has judged 249 of the
   die's 252 windows (98.8%), all clean. The other three, at the die's east edge and near its top
   east corner, were drawn by none of 259 seeds.

Release 1.0
-----------

Release 1.0 is the design at commit ``d3db0e2``. The release run ``so-release-1``, which is
``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of that commit, ended SIGNOFF PASS
with 30 checks, and the project's own checks passed. The release's figures were recorded by the
whole run ``so-full-8`` on commit ``b9fa41e``, which builds the same DEF byte for byte. Run record
Closing sign-off and DRC over the whole die gives both runs.

The block is the boundary-deduplication and regional merge block of the particle-flow correlator's
layer-2 chip, built flat in ASAP7 on a die of 131.868 x 171.450 um, at 1.0625 GHz with its
register port at 531.25 MHz and its TAP at 50 MHz.

Hand-off
   ``make views`` builds the GDS, the LEF abstract with the reserved M7 tracks, Liberty timing
   models at SS, TT and FF for functional and shift mode, the netlists with and without
   physical-only cells, the SPEF of each corner, the SDC of each mode and the drop maps. At
   release 1.0 only the LEF abstract is committed in ``views/``, and sign-off holds it equal to
   the rebuilt one. The integration guide describes the views and how to place and connect the
   block.

Changes since the first full pass
   The staging macros' clocks are gated by their port enables, which took the workload's power
   from 78.1 to 33.8 mW. The M9 grid gives VSS three straps for each of VDD, and each rail is fed
   along its straps under the bumps, which brought the static drop to 1.78% on VDD and 1.85% on
   VSS. The clock tree meets a 60 ps clock-path slew at the slow corner. The testbench has a
   faulty macro model and a run in which the BIST reports exactly the faulty macro.

Known limits
   The staging macros have typical views only, so the power, the drop and the macro timing are
   estimates. Two mutants survive because no port can observe them. DRC has judged 233 of the
   die's 252 windows (92.5%), and the other 19 were not checked. The Liberty timing models were
   committed in ``views/`` after the release run, and sign-off does not yet compare them with the
   rebuilt ones.
