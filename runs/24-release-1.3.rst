Release 1.3: incomplete bit and revision in metal only
======================================================

Stage: sign-off. In a clean checkout of commit ``7efebe1``, ``make signoff THREADS=4
SIGNOFF_ARGS=--record`` built the base layout of release 1.2 and the patch on it, the project's
checks and the views, and the whole run ``so-full-11`` judged the patched layout and recorded its
figures. The same checkout, brought to the release commit, ran ``make signoff THREADS=4
SIGNOFF_ARGS=--release`` (``so-release-5``). Further: the development run ``so-dev-13``, ``make signoff THREADS=4`` in the working tree
on the same layout before the Liberty models were written again, which failed only ``rebuilt``
(the shift-mode models of release 1.2, see Timing of the patched paths), the patch timing table
from its parasitics, and the seeded DRC runs ``drc-1.3-seed-N``.

``so-full-11`` ended:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  slack        48 of 48 items passed, 239 s
   PASS  frozen       17 of 17 items passed, 253 s
   PASS  equiv        6 of 6 items passed, 260 s
   PASS  ir           2 of 2 items passed, 782 s
   PASS  gatesim      24 of 24 items passed, 856 s
   PASS  drc          3 of 3 items passed, 884 s
   PASS  rtl          7 of 7 items passed, 903 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... synth_cells=51189 ... cell_area_um2=9405.6 ... power_mw=27.885 ... setup_slack_ns=0.040437 hold_slack_ns=0.012162 ...
   SIGNOFF PASS komatiite_mrg: 30 passed; not applicable: antenna, levels, faults, record

``signoff/excerpts/so-full-11.txt`` holds the excerpt. The clean checkout built the development
layout's DEF and netlist byte for byte, and the mask list of its GDS against the development GDS
found all 44 layers equal, so the seeded DRC runs on the development layout judge the release
layout. A clean checkout of release 1.2's commit ``cab14be``, built by ``make layout
THREADS=2``, gave the DEF of ``so-full-10`` byte for byte (``rebuild-1.2``).

Release 1.2 is the base, and its base layers are taken as made. Release 1.3 sets bit 16 of the
list header beat, incomplete, when one or more regions had not committed the event at launch, and
reads ``ID`` as 0x4D524702 (Komatiite-MRG interface, List output and Registers). The change was
specified first, then the reference model and the testbench were changed, then the RTL. The
layout change uses 12 spare cells of release 1.2 and changes wires and vias of M2 to M4 only.

Specification, model, testbench and RTL
---------------------------------------

The interface, the units document and the specification (RTL freeze) state the bit, its reason
and the revision. The reference model sets the bit in every header, aborted frames included, and
its vectors were written again (6 of 99 headers have the bit). The top-level testbench checks bit
16 of every header against its own model of which regions had committed at launch, and against
bits 23 to 16 of the frame's trailer, on every run. It reads ``ID`` as 0x4D524702, and it gained
a phi window through zero on region 0, empty frames closed by the header on region 5 and a BIST
run that aborts the frame of an event launched by time-out.

Run on the RTL of release 1.2, the new testbench failed in five of its twelve runs:

.. code-block:: text

   model:     BENCH FAIL: beat 1217 header 0000000000000000000000000000008a, expected 0000000000000000000000000001008a (cycle 3920, 3692000)
   errors:    BENCH FAIL: event 148 header has incomplete bit 0, but regions 10000000 had committed at launch (cycle 1395, 1314000)
   timeout:   BENCH FAIL: event 128 header has incomplete bit 0, but regions 11011111 had committed at launch (cycle 207, 195000)
   bist:      BENCH FAIL: event 8 header has incomplete bit 0, its trailer gives missing regions 10000000 (cycle 15128, 14250000)
   registers: BENCH FAIL: ID at 000 reads 4d524701, expected 4d524702 (cycle 65, 61000)

On the RTL of release 1.3 every run passes, with 388 frames checked and 30 of them incomplete,
one of those aborted. Sign-off's bench, coverage and mutant checks on the new RTL:

.. code-block:: text

   bench      12 of 12 runs, 17 of 17 items
   coverage   lines 99.14%, branches 98.03%
   mutants    29 of 30 (mrg_list_out.sv:126 survives), 19 of 20 in control (mrg_sequencer.sv:431 survives)

The phi window through zero and the empty frame on region 5 catch the two front-end control
mutants (``mrg_region_in.sv:179`` and ``:152``) that only the unit bench caught in release 1.2.

The RTL change is one term of ``header_data`` in ``mrg_list_out`` (``|head_missing`` in bit 16)
and the ``BLOCK_ID`` constant of ``mrg_regs``. It is recorded in the specification, section RTL
freeze, and reviewed in the design review, section Incomplete bit and revision.

The base
--------

The netlist of release 1.2's synthesis is committed as ``flow/base/komatiite_mrg.v``, a generated
file with the synthesis tool's header line replaced by one that names the release and the make
target (``make -f flow/flow.mk base-netlist``). The base variant of the flow lays it out instead
of synthesizing the RTL, which now describes release 1.3. A build from git history was not used,
since a clone may be shallow, and a resynthesis of the old RTL would need the old RTL beside the
new. The base layout of the clean checkout equals release 1.2's DEF byte for byte.

The changed cones
-----------------

The patch variant synthesizes the RTL of release 1.3 (51,189 cells), and this netlist is
``files.synth`` for sign-off's ``equiv``. ``scripts/cone_diff.py`` evaluated every register input,
clock gate enable, macro input and output of both netlists over 4,608 random states and found
three that differ:

.. code-block:: text

   cone_diff: differs: u_list_out_list_tdata_16_/D (105 of 4608 states)
   cone_diff: differs: u_regs_rdata_q_0_/D (6 of 4608 states)
   cone_diff: differs: u_regs_rdata_q_1_/D (6 of 4608 states)

The new D of ``list_tdata[16]`` is the old one, or the header select with any missing region. The
header select is the next state of ``list_tuser`` (net ``_024974_``), which is the send of a
header with the reset released, and the missing regions are the eight ``QN`` outputs of
``u_list_out_queue_25_`` to ``_32_``, the head record's missing field. The read data register
must give 0 in bit 0 and 1 in bit 1 when it captures a read of address 0. The decode of address 0
lies 34 um away from the register. The next state of bit 30 of the same register (``_022407_``)
is that decode or bit 30 of ``EVENTS_OUT`` in a capture cycle, and zero in reset, so the patch
takes it and masks ``EVENTS_OUT`` with its select with the reset released (``_022395_``).

The patch
---------

``views/patch.csv`` lists each pin of the 12 spares used and the three loads moved:

.. list-table::
   :header-rows: 1

   * - Spare
     - Inputs
     - Output and function
   * - ``spare_g27_nand2_1``
     - ``QN`` of queue 25 and 26
     - ``patch_missing_01``: region 0 or 1 missing
   * - ``spare_g27_nand2_2``
     - ``QN`` of queue 27 and 28
     - ``patch_missing_23``
   * - ``spare_g27_aoi21_1``, ``B`` on its tie
     - ``QN`` of queue 29 and 30
     - ``patch_missing_45``
   * - ``spare_g27_aoi21_2``, ``B`` on its tie
     - ``QN`` of queue 31 and 32
     - ``patch_missing_67``
   * - ``spare_g27_nor2_1``, ``spare_g27_nor2_2``
     - the four above in pairs
     - ``patch_committed_0to3``, ``patch_committed_4to7``
   * - ``spare_g27_oai21_1``, ``A2`` on its tie
     - the two above
     - ``patch_incomplete``
   * - ``spare_g27_ao22_1``
     - ``_024974_`` and ``patch_incomplete``; the old D (``_025005_``) on both ``B``
     - ``patch_tdata_16``, to ``u_list_out_list_tdata_16_/D``
   * - ``spare_g07_nor2_1``
     - the hold term ``_016282_`` and ``_022395_``
     - ``patch_id_capture``: a capture that is not a read of ``EVENTS_OUT``
   * - ``spare_g07_nand2_1``
     - ``_022407_`` and ``patch_id_capture``
     - ``patch_id_read_n``: not a capture of address 0
   * - ``spare_g07_ao22_1``
     - ``_022407_`` and ``patch_id_capture``; the old D (``_021681_``) on both ``B``
     - ``patch_rdata_1``, to ``u_regs_rdata_q_1_/D``
   * - ``spare_g07_ao22_2``
     - the old D (``_021640_``) and ``patch_id_read_n``, twice
     - ``patch_rdata_0``, to ``u_regs_rdata_q_0_/D``

Groups g27 and g07 are the nearest to the list output's trailer gates and to the read data
register. The old D nets keep their drivers, which now feed the spares. No cell is added, removed,
moved or resized, and no threshold is swapped. The patched netlist of the placed design was
proved equal to the RTL (EQUIVALENT), and the unpatched one was not (NOT-EQUIVALENT), and sign-off's
``equiv`` proved the patched final netlist equal to the new synthesis.

Routing the patch
-----------------

The patch touches 33 nets: 12 new ones, the 6 tie nets of groups g07 and g27, and 15 nets of
the design that gain or lose a pin. Six of those have wire on M5 or above in release 1.2: five of
the queue's ``QN`` nets (M5, and M6 and M7 on some) and the old D of ``list_tdata[16]``, which
climbs to M5 for one jog. Three attempts were made:

#. One incremental session of the router on the final database, with the touched nets held to
   M2 to M4. The session removed every wire of each net whose pins changed and routed it anew
   on M2 to M4, so M5, M6 and M7 lost the wire of those six nets.
#. The same, with the six nets left free of a layer range. They kept their upper wire, but the
   router joined their new pins from M6 and added M5 and M6 wire, and it cut one M6 wire in two.
#. A scratch design (``flow/patch_def.py``): every wire that must stay is written as a special
   wire, the nets that only gain a pin and have upper wire keep that wire held and route only the
   new pins to their pin nearest them, and the other touched nets are routed whole, all on M2 to
   M4. The routes are spliced back into the edited layout. With only the nets near the patch held,
   the router moved five other nets, so every other wire is held.

The third attempt kept M5 to M9 and V4 to V9 as made. The old D of ``list_tdata[16]`` keeps its
release 1.2 wire from its driver to the flop's former pin, less the via onto that pin, as a dead
end of about 10 um that the router's wiring check reports (12 points) and the stage accepts on
that net alone. The whole layout has no other wiring fault and no router rule violation.

.. code-block:: text

   PATCH: 48 pins listed in views/patch.csv
   PATCH: 45 pins moved, 12 nets created
   patch_def: wrote .../scratch.def: 33 nets to route, 6 patched nets and 60702 other nets held
   PATCH: check_wiring found 12 dead ends, all on the base wire kept by _025005_

The frozen check of ``so-full-11`` compares the patched layout with the rebuilt release 1.2
layout. Each of its 17 items (``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline``,
``clock_tree`` and each layer from M5 to M9 and V4 to V9) reads "0 changes", and its figures are
``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 33.

Masks
-----

``scripts/mask_list.py`` compared the GDS of release 1.2 and 1.3 layer by layer
(``views/masks.csv``). Six layers differ, all of them allowed, and every base layer is equal:

.. code-block:: text

   20/0 M2 drawing    148 XOR polygons, 1.021 um2
   21/0 V1 drawing     97 XOR polygons, 0.031 um2
   25/0 V2 drawing    222 XOR polygons, 0.072 um2
   30/0 M3 drawing    142 XOR polygons, 2.000 um2
   35/0 V3 drawing     98 XOR polygons, 0.042 um2
   40/0 M4 drawing     48 XOR polygons, 2.429 um2
   masks: 44 layers, 6 changed
   MASK LIST PASS

M1 keeps its shapes: the new wire reaches the cell pins with V1 from M2.

Spares in use
-------------

.. list-table::
   :header-rows: 1

   * - Kind
     - In release 1.2
     - Used
     - Free
   * - ``NAND2x1``
     - 110
     - 3
     - 107
   * - ``NOR2x1``
     - 110
     - 3
     - 107
   * - ``AOI21x1``
     - 110
     - 2
     - 108
   * - ``OAI21x1``
     - 110
     - 1
     - 109
   * - ``AO22x1``
     - 110
     - 3
     - 107
   * - ``INVx1``, ``BUFx2``, ``XOR2x2``, ``XNOR2x2``, ``SDFHx1``, ``ICGx2``, ``TIELOx1``
     - 220, 110, 55, 55, 55, 55, 165
     - 0
     - all

The spare check holds every used pin to the patch list (45 pins), the three moved loads to their
new nets and every free spare to its tie. Groups g07 (no free ``AO22x1``) and g27 (no free
``NAND2x1``, ``NOR2x1`` or ``AOI21x1``) no longer hold every kind, so the reach of the free spares
is 32.29 um, at cell ``_082631_`` near g07, with 2,120 cells beyond 20 um. The patch took the
nearest groups, as the procedure asks, rather than spread its cells to keep the groups whole.

Timing of the patched paths
---------------------------

``scripts/patch_timing`` read the parasitics of ``so-full-11`` and wrote
``views/patch_timing.csv``: the worst setup and hold path through each used spare and into each
moved load, in both modes at SS, TT and FF. The worst of each mode and corner:

.. code-block:: text

   mode   corner  side   worst ps  at
   func   SS      setup      96.3  spare_g27_ao22_1/Y
   func   TT      setup     363.7  spare_g27_ao22_1/Y
   func   FF      setup     508.9  spare_g27_ao22_1/Y
   func   SS      hold      138.8  spare_g07_ao22_1/Y
   func   TT      hold       87.3  spare_g07_ao22_1/Y
   func   FF      hold       56.4  spare_g07_ao22_1/Y
   shift  SS      setup    4860.8  spare_g07_ao22_2/Y
   shift  SS      hold      143.5  spare_g27_nand2_1/Y
   shift  FF      hold       64.7  spare_g27_nand2_1/Y

The tightest ends at ``list_tdata[16]`` through the spare ``AO22x1`` at SS (+96.3 ps), from
the list output's frame counter ``sent``. No patched path needed a hold fix, so no spare buffer
was used. The shift-mode models of ``reg_rst_n`` grew by 15 to 48 ps, since in that mode the pin
reaches the read data register through the ID gates, and the six Liberty models were written
again.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``so-full-10``)
     - Release 1.3 (``so-full-11``)
   * - Worst setup, every mode and corner
     - +40.4 ps
     - +40.4 ps
   * - Worst hold, every mode and corner
     - +12.3 ps (FF, ``scan_in[9]``)
     - +12.2 ps (FF, ``scan_in[9]``)
   * - Clock-path slew, SS / TT / FF
     - 52.6 / 39.0 / 36.1 ps
     - 52.6 / 39.0 / 36.1 ps
   * - Power at the workload, SS
     - 27.884 mW
     - 27.885 mW
   * - Static drop, VDD / VSS
     - 1.70% / 1.69%
     - 1.70% / 1.69%
   * - Hold buffers
     - 3,349
     - 3,349
   * - SLVT share
     - 3.44%
     - 3.44%
   * - Standard-cell area
     - 9,405.6 um2
     - 9,405.6 um2
   * - Synthesized cells
     - 51,275
     - 51,189 (the resynthesized RTL)
   * - Wire length, vias
     - 377,478 um, 621,673
     - 377,634 um, 621,826
   * - Cells added, removed, resized, moved; nets rerouted
     - 
     - 0, 0, 0, 0; 33
   * - Layers changed
     - 
     - M2, M3, M4, V1, V2, V3
   * - Spares used / free
     - 0 / 1,100
     - 12 / 1,088
   * - Reach of the free spares
     - 19.47 um
     - 32.29 um
   * - Event period, first-out latency
     - 98.02 and 10 cycles
     - 98.02 and 10 cycles
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 19 of 20
   * - DRC windows judged
     - 252 of 252
     - 252 of 252

DRC of the patched layout
-------------------------

The 32 seeds of release 1.2 (8, 11, 15, 28, 29, 40, 45, 57, 60, 93, 96, 187, 190, 244, 247, 252,
278, 281, 283, 350, 352, 474, 1006, 1009, 1017, 1033, 1035, 1048, 1204, 1210, 1211 and 1220) were
run with ``--only drc`` and ``-j 2``, in two to four lanes of 15 to 17 minutes a run, on the
development layout, whose GDS equals the release layout's on every layer. All 32 passed.
``scripts/drc_windows.py`` counted them with ``so-full-11``:

.. code-block:: text

   s8: 51 windows, DRC pass
   ...
   so-full-11: 51 windows, DRC pass
   windows checked at least once: 252 of 252 (100.0%)
   windows by grid: 252 of 252 checked

The release run
---------------

``so-release-5`` ran the project's checks again (scan shift, reset X, layout checks, clock slew,
drop estimate, pin tables, the spares in use and the mask list, and the LEF check, all passing),
the sign-off run and the patch timing, and ended:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  frozen       17 of 17 items passed, 242 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS komatiite_mrg: 31 passed; not applicable: antenna, levels, faults
   PATCH TIMING PASS

``signoff/excerpts/so-release-5.txt`` holds the excerpt. CI (``make ci``) passed on a clean clone
of commit ``7efebe1``: the base placement, the proof of the patched placed netlist against the
RTL and every self-test.

What is thin or open
--------------------

The reach of the free spares is 32.29 um, since the patch emptied kinds in groups g07 and g27.
The old D of ``list_tdata[16]`` keeps a dead end of release 1.2 wire. Hold stays thin at +12.2 ps
on the path from ``scan_in[9]``. Two mutants survive, both shown unobservable at the ports in
earlier records. No capture pattern has been simulated through the clock gates.
