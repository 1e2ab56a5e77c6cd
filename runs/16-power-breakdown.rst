Power breakdown of the release layout
=====================================

Stage: sign-off power, run ``power-breakdown`` on the whole sign-off run ``so-full-8`` (the
final layout, which release 1.0 at commit ``d3db0e2`` carries unchanged), read by
``scripts/power_breakdown``.

Sign-off reports 33.76 mW at the workload (mode func, SS corner) as one figure. Before any power
is recovered, you need to know where it goes. The script reads the run's ``power/instances.tsv``
and ``layout/final.v`` (or the flow's ``6_final.v`` with ``--netlist``) and the kit's LEF files,
and writes ``units.tsv``, ``hold_buffers.tsv``, ``clock_gates.tsv``, ``flops.tsv`` and a text
summary under ``build/power/RUN``. Run it after any whole sign-off run:

.. code-block:: text

   make power-report SIGNOFF_RUN=build/signoff/komatiite_mrg
   make power-report-selftest SIGNOFF_RUN=build/signoff/komatiite_mrg

It stops with exit status 1 when the power file and the netlist name different instances or
cells, when the instances do not sum to the run's ``power_mw`` within 1 uW, when fill or tap
cells carry power, and when an instance is placed by no rule. The self-test cuts the power file
in half and adds an instance called ``mystery_cell`` to a copy of the netlist, and both copies
fail as they must.

How instances are placed
------------------------

Cells on the clock network, traced from ``clk``, ``reg_clk`` and ``tck`` through buffers,
inverters and the register clock mux up to the clock gates, form the clock tree. Every other
instance whose flat name starts with a unit's instance name (``u_leaf_``, ``u_region_in_`` and so
on) belongs to that unit. The reset synchronizers, the ``scan_en`` buffer tree and the scan
output gates count as other. The 245 clock gates that synthesis inferred (``clockgate__N``) take
the unit of the flops they clock. The 38,774 cells with names that synthesis gave (``_N_``) and
the buffers of the flow's repair steps (``holdN``, ``rebufferN``, ``remapN``, ``load_slewN``,
``inputN``, ``outputN``) take the unit that most of the placed cells they drive belong to,
nearest first, then that of the cells that drive them, then that of their ports. The help of the
script lists the rules. Every one of the 65,709 instances is placed. Four cells drive nothing
but the ports ``axil_bresp`` and ``axil_rresp``, and these ports place them in the registers.

The classes are macros, flops (every sequential cell), clock gates, clock tree buffers and
inverters (with the register clock mux), hold buffers and other logic. Other logic holds every
remaining combinational cell, repair buffers and tie cells included. Areas come from the LEF
sizes, and they add up to sign-off's cell and macro area (9,825.4 and 2,247.2 um2).

Power by unit
-------------

The clock tree column shares each tree cell's power among the units of the flops and macros
below it, by count. The clock tree row holds those cells themselves.

.. code-block:: text

   unit                  cells       mW  share  flops  uW/flop  tree mW  leak uW  area um2
   leaf nodes            16576    3.978  11.8%   2920     0.98    1.223     59.7    2406.2
   middle nodes           7997    2.440   7.2%   1460     1.04    0.577     28.7    1171.4
   root node              3994    1.401   4.2%    726     1.12    0.279     14.3     582.0
   region inputs         13167    3.482  10.3%   3120     0.75    1.306     94.2    2086.2
   sequencer              6155    1.052   3.1%    808     0.85    0.364    109.7     835.4
   readers                7451    1.383   4.1%   2480     0.37    0.399     72.0    1406.3
   staging and macros     3371   14.761  43.7%     24     0.01    0.085   1038.6    2515.3
   list output            2015    0.693   2.1%    427     1.11    0.195      6.4     305.5
   registers              3246    0.038   0.1%    758     0.04    0.042      7.8     517.4
   BIST                    199    0.023   0.1%     43     0.46    0.018      1.2      29.8
   TAP                     232    0.004   0.0%     69     0.05    0.004      0.4      34.6
   clock tree              722    4.494  13.3%      0        -    0.000     19.6     119.7
   other                   584    0.011   0.0%      4     0.86    0.003      7.5      62.9

Power by class
--------------

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Power (mW)
     - Leakage (uW)
     - Area (um2)
     - SLVT cells
   * - macros
     - 8
     - 14.401
     - 1031.2
     - 2247.2
     - 0
   * - flops
     - 12,839
     - 9.671
     - 66.0
     - 4676.7
     - 91
   * - clock tree buffers and inverters
     - 721
     - 4.494
     - 19.6
     - 119.6
     - 8
   * - clock gates
     - 297
     - 1.026
     - 94.7
     - 192.9
     - 176
   * - hold buffers
     - 8,432
     - 0.504
     - 13.6
     - 695.9
     - 0
   * - other logic
     - 43,412
     - 3.663
     - 234.9
     - 4140.3
     - 2,483
   * - total
     - 65,709
     - 33.759
     - 1460.1
     - 12072.6
     - 2,758

The SLVT share is 2,758 of 65,701 standard cells (4.20%). Of the flops' 9.67 mW, 9.22 mW is
internal power and 0.39 mW switching power. A flop that is clocked costs 1.0 to 1.1 uW whatever
its data does (ungated flops of the sequencer 1.01 uW, of the readers 1.05 uW, of the region
inputs 1.14 uW), and one whose gate stays off costs 0.006 uW (registers, BIST, the macro
collars). The clock pin is therefore about 93% of a clocked flop's power, close to 0.95 uW of
about 1.02 uW at 1.0625 GHz.

Hold buffers
------------

The flow names its hold buffers ``holdN``, and every one of them is a buffer (``BUFx2`` and
larger). Each is traced along its chain of hold buffers to the pin it ends on, and back through
buffers and inverters to a port or register. Where a gate lies on the way back, the starts of
that gate's input cone decide. The end pins reproduce the known counts of the release layout
(4,713 on SI, 2,175 on D, 1,400 on gate inputs), but the rest is 144, not 16. Of these, 21 end on
macro input pins and 123 on nets with two or three loads. The classification of the 16 is not
known here, so this difference stays open.

.. code-block:: text

   class                        SI     D  gate input  macro pin  several loads   all     mW
   scan shift                 4713     0           0          0              0  4713  0.151
   functional within clk         0   112         933         21             45  1111  0.110
   region inputs                 0  1871          94          0              0  1965  0.241
   register port                 0   188         373          0             78   639  0.002
   other                         0     4           0          0              0     4  0.000
   all                        4713  2175        1400         21            123  8432  0.504

The gate input pins are A1 (821), A (569), A2 (5), B (4) and B1 (1). These classes come from
structure alone: scan shift (the end pin, 4,713), the register port where the end flop is on
``reg_clk`` (469), and every buffer whose way back meets only buffers and inverters (1,049
functional, 1,930 region inputs, 170 register port, 4 other). The 4 others start at ``tck``
flops (2) and at ``rst_n`` (2). Behind a gate, 62 cones hold only ``clk`` flops and count as
functional. The remaining 35 region input buffers sit behind gates whose cones hold both
``rgn_*`` ports and ``clk`` flops, and they are classed by the start nearest in cells. Only the
timer can tell which path they fix.

Clock gates
-----------

The design has 297 clock gates: the 52 wrapper gates and 245 that synthesis inferred. The table
counts the flops and macros each unit's gates clock directly. Each reader's wrapper gate feeds
only inferred gates, which clock its 256 buffer flops.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Flops
     - Macros
     - Wrapper gates
   * - leaf nodes
     - 4
     - 2,920
     - 0
     - one a node, 730 flops each
   * - middle nodes
     - 2
     - 1,460
     - 0
     - one a node, 730 flops each
   * - root node
     - 1
     - 726
     - 0
     - ``u_root_u_clock_gate_u_icg``
   * - region inputs
     - 108
     - 1,996
     - 0
     - one a front end, 71 flops each
   * - sequencer
     - 17
     - 164
     - 0
     - none
   * - readers
     - 136
     - 2,048
     - 0
     - one a reader, through 16 inferred gates
   * - staging and macros
     - 24
     - 24
     - 16
     - collar gate (3 flops), read and write macro gates
   * - list output
     - 1
     - 427
     - 0
     - ``u_list_out_u_clock_gate_u_icg``
   * - registers
     - 3
     - 706
     - 0
     - commit 337, staging 337, read 32
   * - BIST
     - 1
     - 24
     - 0
     - ``u_mbist_u_march_gate_u_icg``

``clock_gates.tsv`` lists each gate with its cell, unit, clock and flops.

Gating estimate
---------------

A clock gate that is off for a fraction f of the cycles now clocked saves about
f x (0.93 x flop power + clock tree power below the gate). The leaf nodes, middle nodes and root
already sit behind gates of their own, but their flops cost as much as ungated ones, so those
gates are almost never off during the workload. The tree figure is an upper bound, because a
gate inside a unit stops only the tree below it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flop power (mW)
     - Tree power (mW)
     - Saving (mW)
   * - leaf nodes
     - 2.870
     - 1.223
     - 3.89 f
   * - region inputs
     - 2.332
     - 1.306
     - 3.47 f
   * - middle nodes
     - 1.522
     - 0.577
     - 1.99 f
   * - readers
     - 0.913
     - 0.399
     - 1.25 f
   * - root node
     - 0.811
     - 0.279
     - 1.03 f
   * - sequencer
     - 0.691
     - 0.364
     - 1.01 f
   * - list output
     - 0.475
     - 0.195
     - 0.64 f

The registers, BIST and TAP together can save less than 0.1 mW, and the macro clocks are gated
already.

Not checked
-----------

The 16 hold buffers that end elsewhere in the known count could not be matched, and the 35
region input buffers behind mixed cones are classed by nearest start only. The clock pin share
is estimated from the flops' own figures, not read from the Liberty tables. The tree power below
each gate was not separated from the tree above it.
