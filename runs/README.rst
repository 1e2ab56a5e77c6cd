Runs
====

``runs.csv`` has one row for each run that decided something: its stage, worst setup slack
(``wns_ps``) and total negative slack at the SS corner, worst hold slack at the FF corner, global
routing overflow, router DRC count and standard-cell area. A blank field was not measured in that
run. Each record below gives the cause, the fix and the figures before and after.

.. list-table::
   :header-rows: 1

   * - Record
     - Decided
   * - ``01-fifo-depth.rst``
     - ``NODE_FIFO_DEPTH`` = 1, from the synthesized cell count at each depth
   * - ``02-macro-clock.rst`` to ``05-eco-hold.rst``
     - the clock plan of the macros, macro pins on tracks, the first routed layout, the ECO hold
       repair
   * - ``06-first-signoff.rst``
     - the first whole sign-off run and its misses
   * - ``07-hold-correlation.rst``
     - the hold figures of the flow against sign-off's
   * - ``08-second-signoff.rst``
     - the second whole sign-off run: the node fix, the cell names and the grid's M6 pads
   * - ``09-third-signoff.rst``
     - the third whole sign-off run: parasitics, power and drop measured, 25 checks passing
   * - ``10-shift-eco-via-pads.rst``
     - the ECO in shift mode and the M7 pads of the grid's vias to M8
   * - ``11-final-signoff.rst``
     - the whole sign-off runs on the layout of the first full pass: 26 checks pass, the drop and
       the period open
   * - ``12-macro-clock-gating.rst``
     - the gated staging macro clocks after the RTL freeze, and the macro clock tree that keeps
       them level with the flops
   * - ``13-grid-drop.rst``
     - the M9 straps and the feed under the bumps that bring the drop within its limit
   * - ``14-clock-slew.rst``
     - the clock-path slew limit and the tree built to meet it at the slow corner
   * - ``15-closing-signoff.rst``
     - the whole sign-off runs on the final layout from a clean checkout, the release run, and DRC
       on 233 of the die's 252 windows
   * - ``16-power-breakdown.rst``
     - where the power of ``so-full-8`` goes, by unit and cell class, with the hold buffers and the
       clock gates
   * - ``17-release-1.0.1.rst``
     - release 1.0.1: the Liberty models under sign-off's rebuilt check, and DRC windows of the
       release layout drawn by further seeds
   * - ``18-clock-gating.rst``
     - clock gates of their own for the wide registers of the merge nodes, the list output and the
       front ends, enabled on their loads
   * - ``19-hold-and-area.rst``
     - the scan chains stitched again along the clock tree, which halves the hold buffers, and the
       ECO's swap of cells with setup slack to slower thresholds
   * - ``20-release-1.1.rst``
     - release 1.1: power, hold buffers, area and leakage before and after the gated registers, the
       chains stitched along the tree and the threshold swap, and DRC of the new layout
   * - ``21-clock-tree-margins.rst``
     - the clock tree's nets bounded to 65 um, which takes the clock-path slew at SS from 58.9 to
       49.7 ps, and ``reg_clk`` delayed to meet ``clk``, which takes the register port's hold
       buffers from 966 to 305
   * - ``22-release-1.2.rst``
     - release 1.2: spare cells in the base layers, the margins of 1.1, the figures before and
       after, and DRC of all 252 windows of the new layout
   * - ``23-leakage-and-hold-trace.rst``
     - the causes of release 1.2's rise in standard-cell leakage and in hold buffers within
       ``clk``, and what the next base layers would change
   * - ``24-release-1.3.rst``
     - release 1.3: the incomplete bit and the revision made in metal only on the base layers of
       release 1.2, the patch and its routing, the masks, the spares in use, the figures before
       and after, and DRC of all 252 windows of the patched layout
   * - ``25-scan-test.rst``
     - release 1.4: the stuck-at scan test of release 1.3's final netlist, its faults by class and
       unit, three attempts at the coverage floor and what limits them, the capture simulation of
       every pattern, the cross-check of the verdicts and the self-tests
   * - ``26-synthesis-joined-inputs.rst``
     - release 2.0: the cells with two inputs on one net, their cause in the mapper's area choice,
       the pin-load price that removes most of them, and the figures before and after
   * - ``27-scan-test-2.0.rst``
     - release 2.0: the scan test with the test bypass, the TAP patterns and the chain test's reset
       cycle, the faults by class against release 1.4, what remains, and the planted faults
   * - ``28-layout-2.0.rst``
     - release 2.0: the six proposals of the leakage and hold-buffer trace tried and kept, the
       chain order, the spares after the tree, the test bypass beside the macros, and the figures
   * - ``29-release-2.0.rst``
     - release 2.0: the record and release runs, every figure beside release 1.4's, the bench's
       changes, the rebuild of release 1.4 and DRC of the new layout
   * - ``30-layout-3.0.rst``
     - release 3.0, the 1.2 GHz grade: the trial at 833.33 ps, the setup classes after placement,
       the slow upper buffers of the tree, the skew window kept by the ECO and the shift mode's hold
       buffers on functional setup
   * - ``31-release-3.0.rst``
     - release 3.0: the record and release runs, every figure beside release 2.0's, the worst
       paths, the scan test with the last-load-cycle rule, the planted faults and DRC
   * - ``32-release-3.1.rst``
     - release 3.1: the ``BIST_LOST`` count and its bench sweep, the starting utilization held to
       52% and missed, the layout again, every figure beside release 3.0's, the scan test, the
       record and release runs and DRC
