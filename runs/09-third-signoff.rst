Third whole sign-off run
========================

Stage: the whole sign-off run on a layout rebuilt from commit ``04d239a``, with plain cell names
given at the final stage, run ``so-full-3``. Both modes at SS, TT and FF. The project's own checks
ran on the same final netlist and layout.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  slack        48 of 48 items passed
   PASS  power        5 of 5 items passed
   FAIL  drc          fail rule/V7.M7.EN.1: 21 of 'Min. enclosure of V7 by M7 on at least two
                      opposite sides : 11nm' at (105.52, 76.19) ...
   FAIL  ir           fail drop/VDD: 8.3611 % (at most 2.4), 52.7 mV at u_staging__2___u_sram_u_macro
                      fail drop/VSS: 8.5971 % (at most 2.4), 54.2 mV at u_staging__6___u_sram_u_macro
   FAIL  goals        fail bench_event_period_cycles: 98.02 (at most 96)
   ERROR record       runs/signoff.csv has no row for komatiite_mrg
   figures: power_mw=77.984 macro_power_mw=58.95 setup_slack_ns=0.035986 hold_slack_ns=0.016235
   SIGNOFF FAIL komatiite_mrg (not signed off): 25 passed; failed: ir, drc, goals, record

   SCAN SHIFT PASS
   RESET X CHECK PASS
   PASS SLVT share 4.65% of instances, at most 28%
   PASS 687 of 2060 M7 tracks reserved ... LAYOUT CHECKS PASS
   FAIL VDD: worst static drop 19.40 mV (3.08%) over 15.12 mV
   FAIL VSS: worst static drop 20.40 mV (3.24%) over 15.12 mV

With the plain names every loaded net carries parasitics, and power and drop were measured for
the first time. Timing closed in both modes at every corner, with +36.0 ps of setup slack and
+16.2 ps of hold slack.

Of the 78.0 mW, the macros take 59.0 mW: the locked ``macro_mw`` of 1.5 mW is added to the power
that the macro's Liberty view already gives, about 5.9 mW each, so each SRAM counts 7.4 mW where
the requirements count 1.5 mW. The worst drop lies at two macros in the west column. The
project's own estimate, with 1.5 mW a macro and the cells' power from the same workload, still
reads 3.1% and 3.2% on the placed design, so the grid needs more than the power correction. The
VSS rail has three feeding bumps (the row at 75 um), the VDD rail six.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``so-full-2``
     - ``so-full-3``
   * - Nets without parasitics
     - 29,642
     - 0
   * - Setup slack, worst mode and corner
     - +38.7 ps
     - +36.0 ps
   * - Hold slack, worst mode and corner
     - -38.3 ps
     - +16.2 ps
   * - DRC markers outside the stock set
     - 21
     - 21
   * - Static drop, VDD and VSS
     - not measured
     - 8.36% and 8.60%

Not done in this run: the grid was not changed, so the drop and the V7 enclosure markers remain.
