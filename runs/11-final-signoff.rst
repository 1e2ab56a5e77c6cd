Whole sign-off runs on the final layout
=======================================

Stage: the whole sign-off run, with the project's own checks, on two layouts: run ``so-full-4``
with the grid's M5 straps at half the pitch (commit ``0b48981``), and run ``so-full-5`` with the
M7 pads of the vias to M8 and the ECO in shift mode as well (commit ``e885869``). Both modes at SS,
TT and FF. ``so-full-5`` ran with ``--record`` and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        5 of 5 items passed
   OPEN  ir           fail drop/VDD: 8.1965 % (at most 2.4), 51.6 mV at u_staging__2___u_sram_u_macro
                      fail drop/VSS: 8.3644 % (at most 2.4), 52.7 mV at u_staging__6___u_sram_u_macro
   OPEN  goals        fail bench_event_period_cycles: 98.02 (at most 96)
   figures: power_mw=78.14 setup_slack_ns=0.04894 hold_slack_ns=0.018025 cell_area_um2=9818.9
   SIGNOFF OPEN komatiite_mrg (not signed off): 26 passed; open: ir, goals

   SCAN SHIFT PASS
   RESET X CHECK PASS
   PASS SLVT share 5.10% of instances, at most 28%
   LAYOUT CHECKS PASS
   VDD      31.60        5.79     14.20     2.25      (routed, with parasitics)
   VSS      31.60        7.39     17.10     2.71

Halving the M5 pitch took the project's drop estimate on the placed design from 3.08% to 2.14% on
VDD and from 3.24% to 2.62% on VSS (run ``so-full-4``), because the worst drop sat at single cells
far along a rail from the nearest strap. On the routed layout the estimate reads 2.25% and 2.71%.
The worst VSS points are the macro clock buffers near the top edge, about 90 um from the only row
of VSS bumps on the die. Sign-off's own drop stays near 8.2% because each macro counts 7.4 mW
(the Liberty view's 5.9 mW plus the locked 1.5 mW).

The 47 markers of V7.M7.EN.1 that run ``so-full-4`` found are gone with the M7 pads
(``10-shift-eco-via-pads.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``so-full-3``
     - ``so-full-4``
     - ``so-full-5``
   * - Setup slack, worst mode and corner
     - +36.0 ps
     - +46.5 ps
     - +48.9 ps
   * - Hold slack, worst mode and corner
     - +16.2 ps
     - +18.0 ps
     - +18.0 ps
   * - DRC markers outside the stock set
     - 21
     - 47
     - 0
   * - Drop estimate VDD and VSS, placed
     - 3.08% and 3.24%
     - 2.14% and 2.62%
     - 2.32% and 2.75%
   * - Sign-off drop VDD and VSS
     - 8.36% and 8.60%
     - 8.20% and 8.36%
     - 8.20% and 8.36%

Not done: the VSS drop of the estimate is still over 2.4%, and no third grid design was tried.
DRC ran on 51 of the die's 252 windows.
