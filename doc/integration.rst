Komatiite-MRG integration guide
===============================

Komatiite-MRG is a flat hard block of the particle-flow correlator's layer-2 chip, built in ASAP7 in
two speed grades, release 2.0 for a core clock of 1.0625 GHz and release 3.1 for 1.2 GHz. Release
3.1 replaces release 3.0, whose ``BIST_LOST`` also counts an event whose list frame left whole as a
BIST run started, and keeps its pins, its LEF abstract and the pins of its Liberty views. The chip
carries four copies, one for each event slot. Each copy takes the eight region streams on its west
edge and sends the merged list on its east edge. Its register port, clocks, resets, TAP and scan
ports are on the south edge. Supply comes straight from the package bumps above the block, on M9,
and every third M7 track across the block is left free for the chip's buses.

The behaviour at the ports and registers is specified in Komatiite-MRG interface, and the design,
its floorplan and its budgets in Komatiite-MRG specification.

Release 2.0 has new base layers, built inside the outline and pins of release 1.4. The pins, the
bumps, the grid's plan and the reserved M7 tracks are unchanged, and the LEF abstract is that of
release 1.4, which ``make signoff`` holds pin for pin (name, direction, use, layer and shape).
The chip's top therefore needs no change. Inside, release 2.0 adds a test bypass behind each
staging macro, tests the TAP through its pins, and lays new spare groups. ``ID`` and ``IDCODE``
read the new revision (see Memory BIST), and the scan patterns and their protocol are new (see
Scan test). Releases 1.2 to 1.4 share one set of base layers, and 1.3 and 1.4 add a metal
revision to them (see Metal revision 1.3).

Release 3.0 was the 1.2 GHz grade of release 2.0, laid out again from the same RTL, and release 2.0
therefore counts ``BIST_LOST`` in the same way. Release 3.1 mends the count (Komatiite-MRG
specification, Release 3.1) and is laid out on new base layers with release 3.0's flow and settings.
``clk`` runs at 833.33 ps and ``reg_clk`` at 1,666.66 ps, against 941.18 and 1,882.36 ps in release
2.0. The pins, the outline, the bumps, the grid, the reserved M7 tracks and the LEF abstract are
release 2.0's, pin for pin, and so are the registers, ``ID`` and ``IDCODE``. The port budgets are
the same in picoseconds, and the skew window between ``clk`` and ``reg_clk`` is kept (see Clocks).
The Liberty views differ, since they are written from the new layout at the new clocks, and the scan
patterns are generated again for the new netlist. A chip built for release 2.0 takes release 3.1
with no change but its timing models and its clocks, and one built for release 3.0 with no change
but its timing models. Neither ``ID`` nor ``IDCODE`` tells the grades, or releases 3.0 and 3.1,
apart.

Figures of release 3.1 come from its whole sign-off run ``so-full-15``, its port timing run
``port-read-3.1`` and its scan patterns ``atpg-3.1``. Figures of release 2.0 come from its whole
sign-off run ``so-full-12``, or from run ``run14`` of the run record Layout of release 2.0 where the
text names it. ``run14`` is the layout from which release 2.0's views were written. A figure of an
earlier release names that release. Those of release 1.2 come from its layout and the whole sign-off
run ``so-full-10`` (commit ``509172a``), those of release 1.1 from commit ``62dc5df`` and
``so-full-9``, and those of release 1.0 from commit ``d3db0e2`` and ``so-full-8``.

Views
-----

``make views`` writes the views of the block under ``build/views/`` from the final layout: the GDS,
the LEF abstract, the Liberty timing models, the final netlist with and without its physical-only
cells, the parasitics (SPEF) at SS, TT and FF, the constraints of each mode as one file each, and
maps of the static drop. The LEF abstract (``views/komatiite_mrg.lef``), the six Liberty timing
models (``views/*.lib``) and the drop maps are also committed. Sign-off compares the committed
abstract and the six Liberty models with the ones that it rebuilds from the judged layout, so you
rewrite them with ``make views`` after every new layout. Project checks, Hand-off views, lists the
files and how each one is made.

The LEF abstract holds the outline, each pin of the tables under Pins, and the M9 straps as the
supply pins. It obstructs M1 to M6 over the whole block except around the pins, M7 except on the
reserved tracks, and M8 where the supply straps lie.

Outline and placement
---------------------

The die is a rectangle of 131.868 x 171.450 um (22,608.8 um2), fixed at RTL freeze. Its origin is
the lower-left corner, and all coordinates in this guide count from there. The core, which holds
the cell rows and the eight staging macros, lies 2.16 um inside the die on each side. The macros
stand in four rows of two in the west third of the core, row j holding the buffers of regions 2j
and 2j+1.

The release 2.0 layout (``run14``) holds 62,896 instances (60,582 in release 1.2), of which
1,334 are spare and tie cells (1,265) and 3,188 are hold buffers (3,349). Its standard cells take
about 9,706 um2 (9,405.6 um2), and 1,651 of its 62,888 standard cells are SLVT, that is 2.63%
(3.44%).

You place the block unrotated and unmirrored (R0) and keep it on two grids:

- The package's bumps over the block must stand at x = 25 + 50i um and y = 25 + 50j um from its
  origin, with VDD in the rows at y = 25 and 125 um and VSS in the rows at y = 75 and 175 um
  (see Supply). The M9 of the block under each pad carries only that pad's net. A shifted or
  mirrored array would therefore short the rails.
- The kit's track grids are laid from the origin, with pitches of 0.048 um on M4 and M5 and 0.064 um
  on M6 and M7. With the same grids laid from the chip's origin, place the block's origin on a
  multiple of 0.192 um in x and y. The reserved M7 tracks then coincide with the chip's tracks,
  and each pin lies on a chip track.

The two grids coincide only at steps of 600 um. If the four copies share one uniform bump array,
their origins must therefore differ by multiples of 600 um in each direction. Otherwise the package
must place the bumps of each copy separately.

Over the block the chip may use only the reserved M7 tracks and the bumps, whose pads meet the
block's M9 straps. The block uses all layers from M1 to M9:

.. list-table:: Layers over the block
   :header-rows: 1

   * - Layer
     - Used by the block for
   * - M1
     - cells and the rails of the cell rows
   * - M2
     - rails and signals
   * - M3, M4
     - signals, and the macros, which obstruct M1 to M4 and have their pins on M4
   * - M5
     - signals, and the supply straps that join the rails and the macros to the mesh
   * - M6
     - signals
   * - M7
     - signals and the landing pads of the supply via stacks, on two tracks in three
   * - M8
     - horizontal supply straps
   * - M9
     - vertical supply straps, which are the block's supply pins

Pins
----

Region r's 67 pins lie on the west edge, within the eighth of the core height that holds its
staging macro's row, with region 0 at the south end. The 131 pins of the list output lie on the
east edge around mid-height, in front of the root merge node. The register port, the clocks and
resets, the TAP and the test and scan ports lie on M5 along the south edge, with the clocks and
resets near its middle. The north edge has no pins. On the west and east edges the pins alternate
between M4 and M6.

Each pin was pulled onto the nearest free track of its layer. The spacing within an interface
therefore varies (from 0.244 to 0.348 um on the west edge). Take positions from the tables below or
from the LEF abstract, not from a nominal pitch.

The tables below are generated by ``scripts/pin_tables`` from the routed DEF. After a new layout
you run ``scripts/pin_tables`` to rewrite them, and ``scripts/pin_tables --check`` tells you
whether the committed tables still match a layout. The script also fails when a pin leaves its
interface's edge, layers or order, or when an M9 strap comes closer to a bump pad of the other net
than the M9 spacing (Project checks, Pin tables).

.. include:: integration_pins.rst

Reserved M7 tracks
------------------

M7 is vertical, with its tracks at x = 0.016 + 0.064n um. Every third of them, from the first, is
reserved for the chip's buses across the whole height of the die: x = 0.016 + 0.192k um, 687
tracks from x = 0.016 to 131.728 um (the Reserved tracks table above). The block has no shape on a
reserved track or within the M7 spacing of 0.032 um from its wire, in the DEF or in the GDS. The
landing pads of the supply via stacks on M7 keep to minimum width between the reserved tracks.
``scripts/layout_checks.py`` checks this on each layout. On the release 2.0 layout (``run14``)
it found no shape on or beside a reserved track among the 24,817 M7 shapes of the DEF. On the
release 1.0 layout it found none among the 24,593 M7 shapes of the DEF and the 24,608 of the GDS.
The LEF abstract leaves each reserved track open over the whole height of the block, 0.096 um
wide (the wire and the M7 spacing on either side), and obstructs M7 between them.

Route the chip's buses on these tracks at the M7 minimum width of 0.032 um. A wider wire would
reach the wires of the block on the neighbouring tracks.

Supply
------

The package's bumps form a 50 um array whose first bump stands 25 um from the block's origin in x
and in y. The rows alternate VDD and VSS, starting with VDD in the lowest row, and each bump has a
16 um pad (``flow/package.json``). A bump feeds the block when its centre lies on the die.

.. list-table:: Bump rows
   :header-rows: 1

   * - Row, y (um)
     - Net
     - Bumps feeding the block, x (um)
     - Feed points at sign-off
   * - 25
     - VDD
     - 25, 75, 125
     - 32
   * - 75
     - VSS
     - 25, 75, 125
     - 104
   * - 125
     - VDD
     - 25, 75, 125
     - 32
   * - 175
     - VSS
     - none, the centres lie 3.55 um above the die
     - 0

The block draws no bump pads of its own. Its M9 straps are 2 um wide, in groups of VSS, VDD, VSS
and VSS at a pitch of 12 um, so VSS, which has half as many feeding bumps, has three times the
strap width of VDD (Komatiite-MRG specification, Power grid). Each pad lands on the straps of its
own net that run beneath it. The straps of the other net stop 1.0 um short of the pad's square,
which is the kit's M9 spacing between wide shapes, so M9 under every pad carries the pad's net
only. Sign-off feeds each rail every 2 um along each of its straps under each feeding pad, at the
points of ``signoff/komatiite_mrg.power.toml`` (written by ``make power-sources`` from the
flow's grid).

The pads of the row at y = 175 um reach 4.45 um into the die and cut the VDD straps there. The
pads of the column at x = 125 um reach 1.13 um beyond the east edge, and those of the top row
reach 11.55 um beyond the north edge. Keep the chip's M9 under these overhanging parts on the
pad's net, or 1.0 um clear of the pad.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

The peak power is the power of the testbench's sustained workload, in which each region sends 32
candidates of random pT to an event every 96 cycles. The block sends a list every 98.02 cycles
on average in that run in release 2.0, and every 97.62 cycles in release 3.1, within the 144 cycles that the requirements allow at a node FIFO depth of
one. Sign-off measures the power at the SS corner (0.63 V, 100 C) from the workload's activity on
the routed netlist. The read and write clocks of each staging macro are gated by the port's
enable, so a macro draws clock power only in the cycles in which it is read or written. The
registers of the merge nodes, the list output and the front ends are gated on their loads, so
most of them see a clock edge only when they take new data.

On release 2.0 sign-off measures 27.66 mW at the workload, 14.20 mW of it in the macros
(``so-full-12``), against 27.89 mW in
releases 1.3 and 1.4 (``so-full-11``) and the limit of 30.4 mW. The standard cells of ``run14``
leak about 299 uW against 411.6 uW in release 1.4, both estimated from each cell's mean leakage
(run record Layout of release 2.0). Release 3.1 has a goal of 34.4 mW at 1.2 GHz, which is release
2.0's 26.03 pJ per core cycle and 10% more, and sign-off measures 31.36 mW on its layout, 15.96 mW
of it in the macros (``so-full-15``). The table breaks down the power of releases 1.2 and 1.1 by
``scripts/power_breakdown``.

.. list-table:: Power at the workload, SS (mW)
   :header-rows: 1

   * - Part
     - Release 1.2, ``so-full-10``
     - Release 1.1, ``so-full-9``
   * - Staging macros, at their Liberty power (1.78 to 1.82 mW each)
     - 14.40
     - 14.40
   * - Flops
     - 5.97
     - 5.97
   * - Clock tree buffers and inverters
     - 2.86
     - 2.83
   * - Clock gates (351 in both)
     - 1.29
     - 1.28
   * - Hold buffers
     - 0.29
     - 0.28
   * - Spare and tie cells
     - 0.01
     - none
   * - Other logic
     - 3.06
     - 2.97
   * - Total
     - 27.88, that is 44.3 mA at 0.63 V
     - 27.71, that is 44.0 mA
   * - Leakage, included above
     - 1.44
     - 1.38

The drop limit is 3% at 1.25 times the peak power, which is 2.4% (15.12 mV) at the power of the
workload. It covers the block from its bumps down. The drop in the package and the bumps adds to
it. Sign-off counts each macro at its Liberty power, which is above the 1.5 mW that the
requirements count, so its drop check is at least as strict as the limit asks. On the release
2.0 layout sign-off reads a worst drop of 1.65% on VDD and 1.67% on VSS (``so-full-12``), at
macros 2 and 6, and on the release 3.1 layout 1.87% on VDD and 1.89% on VSS at the same macros
(``so-full-15``).

.. list-table:: Static drop at the workload's power, SS
   :header-rows: 1

   * - Analysis
     - VDD worst
     - VDD average
     - VSS worst
     - VSS average
   * - Project estimate (``scripts/ir_estimate``) on the release 2.0 layout (``run14``), macros
       at 1.5 mW, placed, as ``make signoff`` runs it
     - 9.3 mV (1.47%) at the macro of ``u_staging[2]``
     - 2.7 mV
     - 8.7 mV (1.39%)
     - 2.8 mV
   * - Sign-off on the release 1.2 layout (``so-full-10``)
     - 10.7 mV (1.70%) at the macro of ``u_staging[2]``
     - 3.5 mV
     - 10.7 mV (1.69%) at the macro of ``u_staging[6]``
     - 3.5 mV
   * - Sign-off on the release 1.1 layout (``so-full-9``)
     - 10.7 mV (1.70%)
     - 3.3 mV
     - 10.6 mV (1.68%)
     - 3.6 mV
   * - Project estimate (``scripts/ir_estimate``) on the release 1.2 layout, macros at 1.5 mW,
       placed, as ``make signoff`` runs it
     - 9.6 mV (1.52%) at the macro of ``u_staging[2]``
     - 2.8 mV
     - 8.8 mV (1.40%) at the macro of ``u_staging[6]``
     - 2.8 mV
   * - Project estimate (``scripts/ir_estimate``) on the release 1.0 layout, macros at 1.5 mW,
       routed with parasitics
     - 11.1 mV (1.76%) at the macro of ``u_staging[2]``
     - 4.2 mV
     - 10.6 mV (1.68%) at the macro of ``u_staging[6]``
     - 4.0 mV

Both rails meet the limit in every analysis of releases 1.0 to 2.0. The worst point of VDD lies
at the staging macro of region 2, midway between the two VDD bump rows. The worst point of VSS
lies at the macro of region 6 near the north edge, about 75 um from the only VSS bump row on the
die. The maps below show the sign-off drop of each rail with the rail's bump pads, the feed
points, the macros and the worst point, on the release 3.1 layout (``so-full-15``). They are
generated by ``scripts/ir_maps.py`` (Project checks, Drop maps).

.. image:: ir_vdd.png
   :width: 320

.. image:: ir_vss.png
   :width: 320

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin, x (um)
     - Functional mode, release 2.0 and release 3.1
     - Shift mode
     - Insertion delay SS, TT, FF (ps), release 2.0 (``so-full-12``)
     - Insertion delay SS, TT, FF (ps), release 3.1 (``so-full-15``)
   * - ``clk``
     - 63.036
     - 1.0625 GHz (941.18 ps) and 1.2 GHz (833.33 ps)
     - 100 MHz, and it also clocks the register domain
     - 252.0, 186.7, 149.1
     - 248.6, 181.7, 143.4
   * - ``reg_clk``
     - 66.876
     - 531.25 MHz and 600 MHz, divided by two from the source of ``clk``
     - held low
     - 279.1, 206.4, 164.7
     - 249.7, 185.7, 149.3
   * - ``tck``
     - 76.908
     - 50 MHz, asynchronous to both
     - 50 MHz
     - 105.2, 76.6, 60.1
     - 76.7, 55.8, 43.9

The insertion delay is the mean arrival of the clock at the block's port registers, from the pin,
which the chip's clock tree must match (see Port budgets). In shift mode every scan flop is a
port register through its chain. Sign-off's clocks check reads a port skew of 16.2 ps and a clock
skew of 31.7 ps on the tree of release 2.0 (``lay-run12`` of the run record Layout of release 2.0,
whose tree ``run14`` keeps), against 27.1 and 44.5 ps in release 1.4. The tree has eight levels.
On release 3.1 the port skew is 16.3 ps and the clock skew 29.8 ps (``so-full-15``).

The constraints limit the slew on every clock path to 60 ps in both modes, and the tree was built
for a sink slew of 45 ps, with no net of the tree longer than 65 um, so that it meets the limit
at SS. A clock gate whose own edge would read over 45 ps gets the strongest gate of its threshold.
The project's check of all 15,041 pins of the clock trees (``scripts/clock_slew``) reads at most
49.8 ps at SS, at the clock pin of a front end's clock gate (``u_region_in[2]``), 39.5 ps at TT and
37.9 ps at FF on ``run14``. That leaves 10.2 ps under the limit, against 7.4 ps in release 1.2.
On the release 3.1 layout (``so-full-15``) it reads 51.7 ps at SS, at the clock pin of the clock
gate ``u_regs_u_staging_gate_u_icg``, 46.1 ps at TT and 45.5 ps at FF.

Rising edges of ``reg_clk`` must fall on every other rising edge of ``clk`` at the pins, with
``reg_clk`` high for the first ``clk`` period of its cycle. Paths between the two domains are timed
as synchronous, with both clocks ideal at the pins and 28 ps of setup and 8 ps of hold uncertainty.
The skew that you leave between the two pins therefore comes out of the crossing paths' slack.

Inside the block ``reg_clk`` is delayed ahead of the register clock mux. In release 2.0 the tree
aims it 8 ps after ``clk`` at FF, since the committed settings cross from the register domain on
far more paths than go the other way. Sign-off's clocks check reads it 15.6 ps after ``clk`` at
FF and 27.1 ps after it at SS (``lay-run12``), against 8.9 and 10.9 ps in release 1.2. The
register port took 178 hold buffers on ``run14``, against 324 in release 1.2. On the release 2.0
layout at FF (``port-read-2.0``, sign-off's parasitics of ``so-release-7``), ``reg_clk`` may
arrive at the pin up to 31.4 ps before ``clk`` (hold of the register to core paths, into a front
end's bounds) and up to 28.2 ps after it (hold of the core to register paths, into the read data
register), and setup leaves more room in both directions, 353.8 ps or more at SS. On release 1.0
the window was 24.8 ps before and 48.9 ps after. Keep the two pins aligned.

Release 3.1 keeps release 2.0's window as a budget of its layout, as release 3.0 did, so that a
chip built for release 2.0 needs no change. Its final ECO repairs the crossing paths at FF to the
window and 3 ps more, so that the paths from ``reg_clk`` to ``clk`` keep at least 31.4 ps of hold
and those from ``clk`` to ``reg_clk`` at least 28.2 ps. On the release 3.1 layout
(``port-read-3.1``, sign-off's parasitics of ``so-full-15``) ``reg_clk`` may arrive up to 34.2 ps
before ``clk`` and up to 30.4 ps after it at FF, and setup leaves 245.5 ps or more at SS. Inside
the block sign-off's clocks check reads ``reg_clk`` 5.9 ps from ``clk`` at FF and 1.1 ps at SS
(``so-full-15``), a positive figure meaning later.

``tck`` has no phase relation to the other clocks. The only paths across are the BIST request and
the BIST status, each through a two-flop synchronizer.

Resets
------

All resets are active low. The clock of a domain must run during its reset. A reset of one domain
alone leaves the others running, as the table in Komatiite-MRG interface, Clocks, resets and modes,
states.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin, x (um)
     - Minimum length
     - Assertion and release
     - With ``test_mode`` high
   * - ``rst_n``
     - 64.956
     - 8 cycles of ``clk``
     - through two flops on ``clk``, and both act two rising edges after the pin changes. You can
       drive it from any source. Driven from a ``clk`` register, it takes the region inputs'
       budget.
     - reaches the core's flops directly
   * - ``reg_rst_n``
     - 68.796
     - 8 cycles of ``reg_clk``
     - through two flops on ``reg_clk``, as for ``rst_n``, with the register port's budget
     - reaches the register domain's flops directly
   * - ``trst_n``
     - 78.348
     - 20 ns
     - asserted without ``tck``, released 1 to 5 ns after a falling edge of ``tck``
     - unchanged

At power-up, hold ``rst_n`` and ``reg_rst_n`` low until ``clk`` and ``reg_clk`` have each run for
their minimum length. ``trst_n`` can be low from power-up with ``tck`` stopped.

Assert ``trst_n`` no later than ``rst_n``, or reset the TAP through ``tms`` before you release
``rst_n``. The TAP's BIST request reaches the core, and a TAP that has never been reset holds an
unknown request. On release 2.0's netlist a four-state simulation that released ``rst_n`` with the
TAP never reset kept the list outputs unknown to its end, so the project's reset check resets the
TAP first. ``trst_n`` held low from power-up meets the rule.

``test_mode`` changes only while ``rst_n`` and ``reg_rst_n`` are low with ``clk`` running, and
both stay low for their minimum lengths after it falls, because leaving test mode does not reset
the core. The scan test raises it in its first vector without a reset (see Scan test).

Port budgets
------------

A budget counts from the mean arrival of the clock at the block's port registers, and therefore
includes the insertion delay of the block. Balance the chip's clock tree so that the registers
facing the block see each edge when the block's port registers do. The chip then owns the part of
the period that the table gives. The inputs, clocks included, are assumed to be driven by a
``BUFx4_ASAP7_75t_L`` each, and the outputs loaded with 10 fF, in both modes. Both modes carry 5%
on-chip variation, and 10% on the macros.

.. list-table:: Functional mode, worst of SS, TT and FF
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, min and max
     - Setup slack, release 2.0
     - Hold slack, release 2.0
     - Setup slack, release 3.1
     - Hold slack, release 3.1
   * - ``rgn_*``
     - ``clk``
     - input 0 to 470 ps
     - 178.7 ps
     - 20.2 ps
     - 70.5 ps
     - 19.8 ps
   * - ``list_*``
     - ``clk``
     - output 0 to 375 ps
     - 253.8 ps
     - 57.1 ps
     - 64.9 ps
     - 54.9 ps
   * - ``rst_n``
     - ``clk``
     - input 0 to 470 ps
     - 223.4 ps
     - 30.1 ps
     - 119.7 ps
     - 26.2 ps
   * - ``scan_in``
     - ``clk``
     - input 0 to 470 ps
     - 184.8 ps
     - 23.6 ps
     - 84.4 ps
     - 22.4 ps
   * - ``axil_*`` inputs
     - ``reg_clk``
     - input 0 to 850 ps
     - 622.8 ps
     - 19.9 ps
     - 385.9 ps
     - 28.7 ps
   * - ``axil_*`` outputs
     - ``reg_clk``
     - output 0 to 850 ps
     - 632.2 ps
     - 57.4 ps
     - 432.9 ps
     - 52.9 ps
   * - ``reg_rst_n``
     - ``reg_clk``
     - input 0 to 850 ps
     - 811.1 ps
     - 24.9 ps
     - 571.6 ps
     - 37.5 ps
   * - ``tms``, ``tdi``, ``trst_n``
     - falling edge of ``tck``
     - input 1 to 5 ns
     - 4.76 ns (4.88 ns recovery of ``trst_n``)
     - 0.99 ns (removal of ``trst_n``)
     - 4.68 ns (4.89 ns recovery of ``trst_n`` in ``so-full-15``)
     - 0.99 ns (removal of ``trst_n``)
   * - ``tdo``, ``tdo_en``
     - ``tck``, launched on the falling edge and sampled at the next rising edge
     - output 0 to 5 ns
     - 4.78 ns
     - 10.06 ns
     - 4.78 ns
     - 10.06 ns

Setup is worst at SS and hold at FF. The slacks were read on the release 2.0 layout with
sign-off's parasitics of ``so-release-7`` and the project's constraints, for the paths from or to
each group of ports (``port-read-2.0``), and in the same way on the release 3.1 layout with the
parasitics of ``so-full-15`` (``port-read-3.1``). The slack of ``scan_in`` follows the place of
each chain's first flop, so it changes with every layout. On the release 1.0 layout the same table
read 191.9, 288.7, 236.5, 210.0, 642.1, 630.9 and 805.1 ps of setup and 22.1, 60.3, 32.0, 25.3,
28.4, 63.4 and 36.7 ps of hold for the first seven rows; release 2.0 keeps every budget with less
hold on the ``axil_*`` inputs (19.9 ps at FF, ``axil_bready``).

In functional mode ``scan_en`` and ``test_mode`` are held low and take no budget, and ``scan_out``
is low. In shift mode all ports but the TAP's may change up to 4 ns after the ``clk`` edge and are
strobed 4 ns before the next one, and the TAP keeps its functional budgets. On the release 2.0
layout the worst port slack in shift mode is 1.58 ns for setup (``reg_rst_n`` to
``axil_arready``, SS) and 19.4 ps for hold (``rgn_tdata[449]``, FF); on release 1.0 it was 1.61 ns
and 22.5 ps. On the release 3.1 layout (``port-read-3.1``) it is 1.51 ns for setup (``rst_n`` to
``list_tvalid``, SS) and 19.8 ps for hold (``rgn_tdata[129]``, FF).

The budgets are set in ``constraints/komatiite_mrg_func.sdc`` and
``constraints/komatiite_mrg_shift.sdc``, and bound by the sign-off limits in
``signoff/komatiite_mrg.limits.toml`` and ``signoff/komatiite_mrg.toml``. The constraint views
that ``make views`` writes tie each budget to a clock pin of a port register, so you can read them
at the top without the project's own constraint files.

Scan
----

All flops of the core and register domains except the two reset synchronizers are scan flops on
16 chains. Chains 0 to 14 hold ``clk`` flops and chain 15 holds the register domain, and no chain
crosses a clock. The TAP is not on any chain and is tested through its own pins (see Scan test).

The chains are stitched twice. After the first global placement they are stitched by location,
so that the flow can place and build the clock tree with them. Once the tree is built, and ahead
of hold repair, ``flow/scan_restitch.tcl`` stitches them again along the tree. It groups each
domain's scan flops by the leaf clock net that they hang on and walks the tree from the leaves up,
taking the children of a net and the flops of a leaf nearest first. Within each leaf,
``scripts/chain_order.py`` orders the flops so that a flop without a reset comes after the flops of
its own chain that feed it. The walk is dealt out to the domain's chains in equal parts in port
order, so neighbours on a chain nearly always share a leaf net. On release 3.1 (``so-full-15``)
914 hold buffers lie on the shift path, against 1,152 in release 2.0 and 534 in release 1.2. Each
chain keeps its ports and its ``scan_out`` gate, and a synchronizer's first stage is kept off the
end of a chain. The order of the flops therefore follows the tree of the layout and changes with
every new layout. Take it from ``views/scan/chains.csv`` or from the final netlist, not from an
earlier one.

ASAP7 scan flops have only an inverted output, and the layout added buffers and inverters on the
chains. The table gives the inversions along each chain of the release 3.1 final netlist
(``so-full-15``), as ``scripts/scan_shift`` counts them. The parity of each chain agrees with
``views/scan/chains.csv``.

.. csv-table:: Chains of the final netlist
   :header: "Chain", "Clock", "Flops", "Inversions", "``scan_out`` carries ``scan_in``"
   :widths: 6, 14, 8, 10, 14

   0, ``clk``, 801, 805, inverted
   1, ``clk``, 801, 813, inverted
   2, ``clk``, 801, 801, inverted
   3, ``clk``, 801, 815, inverted
   4, ``clk``, 801, 809, inverted
   5, ``clk``, 801, 811, inverted
   6, ``clk``, 801, 825, inverted
   7, ``clk``, 801, 983, inverted
   8, ``clk``, 801, 835, inverted
   9, ``clk``, 801, 815, inverted
   10, ``clk``, 801, 803, inverted
   11, ``clk``, 801, 811, inverted
   12, ``clk``, 800, 806, true
   13, ``clk``, 800, 812, true
   14, ``clk``, 800, 804, true
   15, register domain, 758, 758, true

Scan test
~~~~~~~~~

The scan test of the final netlist is in ``views/scan``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``chains.csv``
     - each chain's ``scan_in``, ``scan_out``, clock and edge, then its flops in shift order from
       ``scan_in`` with the inversion ahead of each
   * - ``komatiite_mrg.stil.gz``
     - the patterns in STIL (IEEE 1450-1999): signals, scan structures, the scan and TAP
       waveforms, the load, unload and capture procedures, the reset cycle, and each pattern's
       load, capture or TAP vectors and unload
   * - ``coverage.rst``
     - stuck-at faults by class and by unit, the TAP patterns' share, and the coverage figures

Apply the patterns by the procedure of the interface document (Scan test). The set opens with a
setup of four ``clk`` cycles and the chain test. The chain test's unload begins with the reset
cycle, in which ``rst_n`` and ``reg_rst_n`` are low for one shift cycle with ``scan_en`` still
high. Two TAP patterns follow. Each loads the chains and then runs a program on ``trst_n``,
``tms``, ``tdi`` and ``tck`` at 50 MHz, driving the inputs 2 ns after the falling edge of ``tck``
and strobing ``tdo`` and ``tdo_en`` 5 ns after it, with one ``clk`` pulse near its end. The
capture patterns follow, and a final unload ends the test.

The STIL's scan waveform changes the inputs 5 ns after each rising edge of ``clk`` and strobes the
outputs 1 ns before the next one. The shift-mode budget of Port budgets lets the inputs change up
to 4 ns after the edge, so the STIL takes 1 ns more than the constraints time. The worst port
setup slack in shift mode covers it: on release 2.0 (``so-release-7``, SS) the worst path from
a tester input keeps +1.58 ns (``reg_rst_n`` to ``axil_arready``), and the only endpoints under
+1.0 ns are synchronizers' first stages fed by a flop, so the STIL's drive leaves at least
+0.58 ns. A tester that keeps to the budget is safe either way.

Hold ``test_mode`` high and ``reg_clk`` low throughout, and ``trst_n``, ``tck``, ``tms`` and
``tdi`` low in every vector outside the TAP programs. The register domain then runs from ``clk``
through its clock mux, and ``rst_n`` and ``reg_rst_n`` reach the flops without their
synchronizers. They are high in shift but for the reset cycle, and a capture pattern may drive
them. ``scan_en`` high shifts and also enables all clock gates, and ``scan_en`` low captures.
Shift at up to 100 MHz on ``clk``. A load takes 801 cycles. In a capture cycle each clock gate
follows its functional enable, so a flop whose gate stays shut keeps its shifted value. The scan
test raises ``test_mode`` in its first vector with both resets high. To use the block afterwards,
lower ``test_mode`` under both resets as Resets states.

The memory BIST tests the macros, which the scan test leaves out. Run it with ``test_mode`` low,
before the scan test or after you have left test mode, because with ``test_mode`` high it fails
every macro (see Memory BIST).

The set of ``views/scan`` (run ``atpg-3.1`` on the release 3.1 final netlist) holds 2,967
patterns: the chain test, 2 TAP patterns, 1,256 random capture patterns and 1,708 that the solver
generated. The coverage report gives 2,379,532 cycles of ``clk`` and 1,098 of ``tck``, 23.82 ms at
100 MHz, counting 802 cycles a pattern and leaving out the setup and the final unload. Of the
327,327 collapsed stuck-at faults, 310,396 are detected, which gives a test coverage of 98.51%
and a fault coverage of 94.83%. This meets the floor of 98% of the specification (Scan test),
which aims at 99%. Release 2.0's set (``atpg-dev-3``) held 3,036 patterns and reached 98.44%.

.. list-table:: Collapsed faults by class, ``atpg-3.1``
   :header-rows: 1

   * - Class
     - Faults
     - Most of them
   * - detected
     - 310,396
     - the TAP's cone by the TAP patterns, and stuck scan enables by the chain test's reset and
       last load cycles
   * - untestable (tied, unused, redundant)
     - 533, 6,260, 5,451
     - the unused ones almost all in the spare cells, whose outputs are open
   * - blocked, shadow
     - 3,730
     - the macro side of the read data selection, and the ties of the macros' write masks
   * - blocked, held
     - 93
     - in the TAP's cone
   * - possibly detected
     - 787
     - scan enables and clock gate test enables stuck at 0
   * - not detected
     - 77
     - 74 aborted by the solver

The macros are black boxes, so the logic that hears only from their read data or reaches only
their inputs stays in the shadow. ``views/scan/coverage.rst`` gives the classes by unit and the
TAP patterns' share. The capture simulation, ``scripts/capture_sim``, runs every pattern serially
through the chains on the final netlist with the kit's cell models and the macros' read data
unknown, as the generator takes them, the reset cycle and the TAP vectors included, and ``make
signoff`` fails on any mismatch and below the coverage floor.

Capture is timed at 100 MHz by the shift-mode constraints, which leave ``scan_en`` free and time
the bypass paths from the write ports into the readers and collars. Capture at the functional
rate is not timed, because functional mode holds ``test_mode`` low. The patterns leave out
transition faults, capture at the functional rate, and the macros, which memory BIST tests (see
Memory BIST). The 1.2 GHz grade of release 3.1 therefore rests on static timing alone, and the
chip's own functional test at 1.2 GHz is the only screen for a delay defect in the block.
``scripts/scan_shift`` checks the length and inversions of each chain in the final netlist and
shifts a pattern through all of them in simulation, and the 60 spare flops are on none of them.

Spare cells
-----------

Release 2.0 carries 58 new groups of spare cells in its base layers, so that a logic fix found
after the base layers are made can go in by a change of metal alone. They are laid after the
clock tree and its hold repair, in the sites that the tree stage leaves free. Each group holds
four ``INVx1``, two each of ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1`` and
``AO22x1``, one each of ``XOR2x2``, ``XNOR2x2``, ``SDFHx1`` and ``ICGx2``, and three ``TIELOx1``
that tie their inputs. The logic cells and the ties are RVT. The buffers, the flop and the clock
gate are LVT. The specification, section Spare cells, gives the reasons for the mix. ``AO22x1``
with an inverter on the select serves as the 2-to-1 mux, since the library has none. Every
standard cell lies within 20 um (Manhattan) of a group that holds every kind, 19.39 um at the
farthest (``run14``).

.. list-table:: Spares of release 2.0, all free
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - ``inv``
     - ``INVx1``, RVT
     - 232
   * - ``buf``
     - ``BUFx2``, LVT
     - 116
   * - ``nand2``, ``nor2``, ``aoi21``, ``oai21``, ``ao22``
     - ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AO22x1``, RVT
     - 116 each
   * - ``xor2``, ``xnor2``
     - ``XOR2x2``, ``XNOR2x2``, RVT
     - 58 each
   * - ``sdff``, ``icg``
     - ``SDFHx1``, ``ICGx2``, LVT
     - 58 each
   * - ``tie``
     - ``TIELOx1``, RVT
     - 174
   * - all
     -
     - 1,334 cells, 144.6 um2, 1.49% of the standard-cell area

Release 3.1's layout carries 60 groups of the same make, which ``views/spares.csv`` lists: 240
``INVx1``, 120 ``BUFx2``, 120 of each two-input kind and of ``AO22x1``, 60 each of ``XOR2x2``,
``XNOR2x2``, ``SDFHx1`` and ``ICGx2``, and 180 ``TIELOx1``, which make 1,380 cells and 149.6 um2,
1.52% of the standard-cell area. Every standard cell lies within 19.14 um of a group that holds
every kind (``so-full-15``).

These groups are new, and their names and places are not those of releases 1.2 to 1.4. No spare of
release 2.0 is used, and ``views/patch.csv`` holds its header alone.

``views/spares.csv`` lists each spare with its cell, lower-left corner, orientation, group and
kind, and ``doc/floorplan.png`` marks each group with its number. Spares are named
``spare_<group>_<kind>_<n>`` (``spare_g07_nand2_2``), and the tie cells
``spare_<group>_tie_<n>`` on nets ``spare_<group>_low_<n>``. Every input, the flop's and the
clock gate's clock included, is tied low and every output is open, so no spare is on the clock
tree or a scan chain. In the database the spares and their tie nets are dont_touch, and
``make signoff`` holds the final layout's spares to the table (``scripts/spares.py``).

A metal revision of release 2.0 uses the spares as follows. Release 1.3 was made this way on the
base layers of release 1.2 (see Metal revision 1.3). For release 2.0 itself the patch list is
empty, the patch variant routes nothing and reproduces the base layout's DEF, and
``views/masks.csv`` finds every layer equal to the base.

#. Change the RTL and synthesize it (``make -f flow/flow.mk synth FLOW_VARIANT=patch``). ``make -f
   flow/flow.mk cone-diff FLOW_VARIANT=patch`` then lists the register inputs and outputs whose
   function differs from the base netlist, ``flow/base/komatiite_mrg.v``.
#. Map the new logic onto the spares by hand, taking them from the groups nearest the cells that
   the fix touches. No cell moves, and no cell changes its master or threshold, so the threshold
   swap of the final ECO must not run again. Gates that the fix leaves dead stay in place.
#. Write ``views/patch.csv``: each pin of each used spare with its net before and after, and each
   input of an existing cell moved to a new net. New nets are named ``patch_*``.
#. A spare flop takes its clock from the nearest leaf net of its domain's tree and ``SE`` from
   ``scan_en``, and joins the nearest scan chain of its domain (``SI`` from one flop's ``QN``, its
   ``QN`` to the next flop's ``SI``), since the scan shift check holds every clocked flop to a
   chain. A spare clock gate takes ``CLK`` from a leaf net and ``SE`` from ``scan_en``, as the
   RTL's clock gate does. Release 1.3 uses neither.
#. ``make layout`` rebuilds the base layout and then the patch variant, which moves the listed
   pins and routes only the touched nets, on M2 to M4. ``make -f flow/flow.mk equivalence
   FLOW_VARIANT=patch`` proves the base's placed netlist with the pins moved equal to the RTL.
   The patch leaves no dead end. Where a moved pin leaves its net, ``flow/patch_def.py`` removes
   the wire that led only to that pin on M1 to M4. It stops the patch when that wire climbs to M5
   or above, which the revision may not change, or when the wire left behind falls apart, and the
   load step stops at any wiring fault. Release 1.3's patch, replayed on release 1.2's layout,
   now stops at net ``_025005_`` for this reason, since the old wire of one of its loads runs on
   M5.
#. Generate the scan test again on the patched netlist (``make -f scripts/atpg/atpg.mk atpg
   scan_views``, about 70 minutes at four threads) and commit ``build/scan_views`` as
   ``views/scan``, since the patterns and chains are those of the final netlist and ``make
   signoff`` compares them.
#. Write the spare table and the mask list again (``make -f scripts/views.mk spares-table
   mask-list``) and run the whole sign-off, whose ``frozen`` check holds the base layers and M5 to
   M9 to the rebuilt base layout and whose ``equiv`` compares the patched netlist with the new
   synthesis. The spare check holds each used spare to the patch list and each free one to its
   tie.

Metal revision 1.3
------------------

This section applies to releases 1.3 and 1.4 only. Release 2.0 carries the incomplete bit of the
list header in its own logic, synthesized into its new base layers, and none of its spares is
used (see Spare cells). Its ``ID`` reads 0x4D524703.

Release 1.3 keeps the base layers of release 1.2 and changes the masks of M2, M3, M4, V1, V2 and
V3 alone (``views/masks.csv``). Its figures come from the whole sign-off run ``so-full-11`` on
the patched layout. Two things change at the ports and registers (Komatiite-MRG interface, List
output and Registers):

.. list-table::
   :header-rows: 1

   * - Port or register
     - Release 1.2
     - Release 1.3
   * - ``list_tdata[16]`` of a header beat
     - 0
     - incomplete: 1 when one or more regions had not committed the event at launch, the OR of
       bits 23 to 16 of the frame's trailer
   * - ``ID`` (0x000)
     - 0x4D524701
     - 0x4D524702

The pins, the LEF abstract, the bumps, the grid and the clock tree are those of release 1.2. The
Liberty models are written again from the patched layout. In mode ``shift`` the setup and hold of
``reg_rst_n`` grow by 15 to 48 ps, and every other arc moves by at most 1.2 ps.

The patch uses 12 spares of groups g27, next to the list output's trailer gates, and g07, next
to the read data register. ``views/patch.csv`` gives the net on every pin of each, and
``views/spares.csv`` marks them used:

.. list-table::
   :header-rows: 1

   * - Group
     - Spares used
     - Logic
   * - g27
     - 2 ``NAND2x1``, 2 ``AOI21x1``, 2 ``NOR2x1``, 1 ``OAI21x1``, 1 ``AO22x1``
     - the OR of the head record's eight missing bits, and bit 16 of the beat register's input
       set to it in a header
   * - g07
     - 1 ``NOR2x1``, 1 ``NAND2x1``, 2 ``AO22x1``
     - bits 0 and 1 of the read data register's input at a read of address 0

These spares remain free:

.. list-table::
   :header-rows: 1

   * - Kind
     - Free
   * - ``INVx1``
     - 220
   * - ``BUFx2``
     - 110
   * - ``NAND2x1``, ``NOR2x1``, ``AO22x1``
     - 107 each
   * - ``AOI21x1``
     - 108
   * - ``OAI21x1``
     - 109
   * - ``XOR2x2``, ``XNOR2x2``, ``SDFHx1``, ``ICGx2``
     - 55 each

Groups g07 and g27 no longer hold every kind, so a cell may now lie up to 32.29 um from a group
that does (at cell ``_082631_``, near g07). A further fix near them takes the kinds that they lack
from their neighbours (g02, g03 and g06 around g07, and g22, g23, g31 and g32 around g27). The tightest patched path has +96.3 ps of setup slack and the
tightest +56.4 ps of hold slack (``views/patch_timing.csv``), so the block's worst slacks are
those of release 1.2.

Memory BIST
-----------

The BIST tests all eight staging macros at once with March C- through both ports of each. You
start it through the TAP. The register port can only read its status. Instructions, codes and
status bits are given in Komatiite-MRG interface, Test access port. The testbench's BIST runs,
one of them with a faulty macro, pass on the RTL of release 2.0, and so does its ``test_mode``
run, which begins with the checks of the TAP and runs a BIST with ``test_mode`` high that must
fail every macro (testbench guide, Test mode).

The BIST is a functional-mode test, so ``test_mode`` must be low. With ``test_mode`` high every
staging buffer reads the test bypass instead of its macro, and a run ends done with fail 0xFF and
pass 0 however good the macros are. A chip test program that holds ``test_mode`` high through all
of manufacturing test and runs the BIST would therefore reject every good part.

The TAP is a plain IEEE 1149.1 controller with a 4-bit instruction register, which captures
0b0001, and no boundary-scan register. ``IDCODE`` (0b0001, selected after reset) reads
0x24D52001 from release 2.0 (0x14D52001 in releases 1.0 to 1.4), which is a quick check of the
chip's JTAG chain and of the base layers that it carries. ``ID`` (0x000) reads 0x4D524703. To
run the BIST:

#. Hold ``test_mode`` low. If it was high, lower it under both resets as Resets states.
#. Release ``rst_n`` with ``clk`` running, and reset the TAP with ``trst_n`` or five ``tck`` cycles
   with ``tms`` high. The core must see the request low before it rises, because a request that is
   already high when ``rst_n`` ends starts nothing.
#. Load ``BIST_CTRL`` (0b1000), shift a 1 into its 1-bit data register and pass Update-DR.
#. Wait. A run takes about 1,300 cycles of ``clk`` (1,311 from the request in the testbench, about
   1.23 us at 1.0625 GHz and 1.09 us at 1.2 GHz). Region words are ignored while it runs.
#. Load ``BIST_STATUS`` (0b1001) and read its 11 bits until done (bit 0) is set. Pass is bit 1, and
   bits 10 to 3 flag each failing macro.
#. Load ``BIST_CTRL`` and shift a 0. Done, pass and the fail flags clear when the request falls.

A run is a mode change of the whole block. It closes an open list frame with the aborted bit,
discards the events in flight, counts them in ``BIST_LOST``, and afterwards accepts a region only
from a fresh header. Run the BIST when the regions are idle, or expect those losses. The same
status can be read from the register ``STATUS`` (0x010), whose bits 15 to 8 flag the failing
macros. Fail bit m names the staging macro of region m (``u_staging[m]``), which stands in macro row
m / 2 (rounded down), in the west column for an even m and the east column for an odd m. A run is
cancelled by ``rst_n``, by ``trst_n``, or when the request falls before done.

Timing model
------------

The timing model is a Liberty view of the block at the SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C) corners, for the modes ``func`` and ``shift``. It is written from the routed netlist
with its parasitics. ASAP7 has one set of extraction rules, and the slow and fast corners share
their wire capacitance.

No port path passes through a staging macro, because each input reaches a register or a reset
synchronizer before any macro, and each output is driven from registers. The timer finds no path
from an input to a macro pin or from a macro pin to an output on the final layout. The model's port
arcs therefore do not rest on the macro's typical-only timing view. The test bypass adds paths
from the write ports' registers to the readers and the collars, which lie inside the block and
are timed in mode ``shift`` alone. The six models in ``views/`` are written from the release 3.1
layout. Each grade has its own models, timed at its own clocks, so take those of the grade that the
chip carries. Release 2.0's models build from its commit ``e2d0184``.

Estimates
---------

The staging macro ``fakeregfile_128x64`` has a Liberty view at the typical corner only. These
figures rest on it and are estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - How it rests on the typical view
   * - Timing of the paths into and out of the macros, at all corners, and the slack of the
       macros' minimum period check in functional mode (0.784 ns in release 2.0, ``so-full-12``,
       and 0.676 ns in release 3.1, ``so-full-15``)
     - the typical delays and checks, with 10% on-chip variation in place of 5%
   * - Power at the workload and the macros' share of it (see Power and static drop)
     - the typical clock and access energy of the macro
   * - Sign-off's static drop
     - the macro power above
   * - The project's drop estimate
     - none, because it counts 1.5 mW a macro

The power and both drop figures are estimates for a further reason. The activity comes from a
simulation of the workload without cell delays, so glitches are not counted. The project's
estimate also spreads each macro's power over the macro's supply pins. The port budgets, the port
slack and the timing model's port arcs do not rest on the macro's view (see Timing model).

Sign-off and its limits
-----------------------

The runs that stand behind this guide are:

- Release 1.0 (commit ``d3db0e2``) is signed off by the release run ``so-release-1``, which ended
  SIGNOFF PASS with 30 checks.
- The whole run ``so-full-8`` on commit ``b9fa41e``, which builds the release 1.0 layout, ended
  SIGNOFF PASS with 29 checks and recorded the release 1.0 figures of this guide. The project's
  own checks passed on that layout.
- Release 1.0.1 (commit ``8e074aa``), the layout of release 1.0 with the Liberty models under
  sign-off's rebuilt check, is signed off by the release run ``so-release-2``, which ended
  SIGNOFF PASS with 30 checks.
- The run ``so-int-1`` on the release 1.1 layout, built in the working tree, passed the slack,
  electrical, clock, power and drop checks.
- The whole run ``so-full-9`` on a clean checkout of commit ``3d64715`` built the same layout byte
  for byte, ended SIGNOFF PASS with 29 checks and recorded the release 1.1 figures. The project's
  own checks passed on that layout.
- Release 1.1 (commit ``62dc5df``) is signed off by the release run ``so-release-3``, which
  ended SIGNOFF PASS with 30 checks.
- The whole run ``so-full-10``, ``make signoff --record`` in a clean checkout of commit
  ``509172a``, built the release 1.2 layout, ended SIGNOFF PASS with 29 checks and recorded the
  release 1.2 figures. The project's own checks passed on that layout.
- Release 1.2 (commit ``cab14be``) is signed off by the release run ``so-release-4``, which
  ended SIGNOFF PASS with 30 checks.
- The whole run ``so-full-11``, ``make signoff --record`` in a clean checkout of commit
  ``7efebe1``, built the release 1.2 base layout byte for byte and the patch of release 1.3 on
  it, ended SIGNOFF PASS with 30 checks (``frozen`` among them) and recorded the release 1.3
  figures. The project's own checks passed on that layout, the mask list and the spares in use
  among them.
- Release 1.3 (commit ``92698f0``) is signed off by the release run ``so-release-5``, which
  ended SIGNOFF PASS with 31 checks.
- Release 1.4 (commit ``9b2f8fe``), the scan test of release 1.3's final netlist, is signed off
  by the release run ``so-release-6``, which ended SIGNOFF PASS with 31 checks. ``make signoff``
  then failed at the scan test's coverage floor, 94.10% against 95%.
- The whole run ``so-full-12``, ``make signoff --record`` in a clean checkout of commit
  ``d229a81``, built the release 2.0 layout and passed every check but ``frozen``, which refused
  a start equal to the final layout, since release 2.0's patch list is empty. With that table
  removed, the sign-off run ``so-full-13`` in the same checkout recorded the release 2.0 figures.

- Release 2.0 (commit ``e2d0184``) is signed off by the release run ``so-release-7``, which ended
  SIGNOFF PASS with 30 checks, the record held, and ``make signoff`` ended without failure. The
  release run ``so-release-8`` repeated it from a clean checkout of ``09e3976`` with the capture
  simulation reading unknown data from the macros, with the same result.
- The whole run ``so-full-14``, ``make signoff --record`` in a clean checkout of commit
  ``24894ed``, built the release 3.0 layout, ended SIGNOFF PASS with 29 checks and recorded its
  figures. Release 3.0 (commit ``1ef7599``) is judged by the release run ``so-release-9``, which
  ended SIGNOFF PASS with 30 checks and the record held (17 of 17); the project's checks passed,
  the scan views it built equal ``views/scan``, the capture simulation of all 2,888 patterns found
  no mismatch and the coverage, 98.58%, met its floor, so ``make signoff`` ended without failure.
  Its first attempt stopped in the pattern generation when the machine's disk filled, and
  ``make signoff`` was run again in the same clean checkout.
- The whole run ``so-full-15``, ``make signoff`` with the record, built the release 3.1 layout,
  ended SIGNOFF PASS with 29 checks and recorded its figures. The project's checks passed on that
  layout but the floorplan check, which reads 53.05% against the starting utilization of 52%, a miss
  that stands on the pending list (Komatiite-MRG specification, Release 3.1). The scan views that
  the run built equal ``views/scan``, the capture simulation of all 2,967 patterns found no
  mismatch, and the coverage, 98.51%, met its floor. Release 3.1 (commit ``44db2fc``) is judged
  by the release run ``so-release-10``, a clean checkout of that commit, which ended SIGNOFF PASS
  with 30 checks and the record held (17 of 17), with the same project checks, scan views and
  capture simulation, and built the same final DEF and netlist, so ``make signoff`` ended without
  failure.

Some checks passed with limits that you should know about:

- The staging macros have typical-only views, so the power, the drop and the timing of the
  macros' paths are estimates (see Estimates).
- Sign-off's DRC runs the deck on 51 of the die's 252 windows at a time, and ``--seed`` draws
  others. On the release 1.0 layout, seeded runs have judged 249 windows (98.8%), all clean. The
  three others, at the east edge and near the top east corner, were drawn by none of 259 seeds.
  On the release 1.1 layout, 27 seeded runs and ``so-full-9`` judged 244 windows (96.8%), all
  clean. On the release 1.2 layout, 32 seeded runs and ``so-full-10`` judged all 252 windows, all
  clean, and on the release 1.3 layout the same 32 seeds and ``so-full-11`` did too. On the
  release 2.0 layout ``so-full-12``, those 32 seeds and four more, found by screening 513 seeds
  for their windows, judged all 252 windows, all clean. On the release 3.0 layout ``so-full-14``
  and 29 seeded runs, chosen by the windows that each seed draws, judged all 252 windows, all
  clean. On the release 3.1 layout the unseeded run and 10 seeded runs, chosen by the windows
  that each seed draws, judged all 252 windows, all clean (``drc-3.1-seeds``).
  ``scripts/drc_windows.py`` counts the windows.
- ASAP7 has no LVS deck. The metal and vias of the GDS were traced to the pins of the cells
  instead, and no device was extracted. The macros are black boxes in DRC and LVS.
- On the release 1.0 netlist the equivalence of the RTL and the netlist rests on 20,000 random
  cycles for 12 of its 39,875 compare points, and on the release 3.1 netlist for 10 of its 39,887.
- The port slacks of Port budgets and the skew window between ``clk`` and ``reg_clk`` were read
  on the release 2.0 layout with sign-off's parasitics, by the project's own timing run
  (``port-read-2.0``), and on the release 3.1 layout by ``port-read-3.1``. The drop maps are
  those of ``so-full-15``. Sign-off checks every port path against its budget in each run.
- The paths of the test bypass are timed in mode ``shift`` alone, at 100 MHz.
- The scan test reaches 98.51% test coverage on release 3.1 (98.44% on release 2.0), over the
  floor of 98% and under the 99% aimed at.
  It leaves out transition faults and the macros (see Scan test).
