Hold at sign-off against the flow's own timing
==============================================

Stage: GDS with the ECO stage, trial runs in the flow variant ``aim`` on commit ``4faf9fd`` with
the macro clock buffers fed from two levels above the leaf (committed later as ``9929d69``),
each followed by sign-off's slack and electrical checks alone.

Sign-off's hold slack at the fast corner kept coming out 15 to 35 ps below the flow's own
extraction, and raising the ECO's margin bought little:

.. list-table::
   :header-rows: 1

   * - Run
     - ECO hold margin
     - ECO hold buffers
     - Hold, flow
     - Hold, sign-off
     - Worst endpoint at sign-off
   * - ``route-eco`` (base)
     - 15 ps
     - 854
     - +19.4 ps
     - +1.4 ps
     - ``u_staging[0].u_sram.u_macro/wdata_in[0]``
   * - ``aim-eco15``
     - 15 ps
     - 863
     - +19.2 ps
     - -2.0 ps
     - ``u_region_in[0].word_count[12]/SI``
   * - ``aim-eco25``
     - 25 ps
     - 7,183
     - +24.8 ps
     - -0.1 ps
     - ``u_staging[0].u_sram.u_macro/wdata_in[0]``

The same path read with sign-off's own SPEF in the flow's timer gave the same clock arrivals to
the picosecond, but a flop output 21 ps slower. The flop's output net carried 7.5 fF of wire in
the SPEF, and sign-off's timer saw none of it:

.. code-block:: text

   Net _007341_
    Pin capacitance: 0.9523-1.2607
    Wire capacitance: 0.0000
    Driver pins
     u_region_in[0].wr_data[0]$_DFF_P_/QN output (SDFHx1_ASAP7_75t_R)
   Found 35214 partially unannotated drivers.

Instance names with a ``$`` do not survive the SPEF round trip, so every net at a synthesized
flop or clock gate lost its wire load at sign-off. That made sign-off's hold pessimistic and its
setup optimistic (+45 ps against the flow's +30 ps) on those paths. The whole sign-off run
(``06-first-signoff.rst``) failed its parasitics check for the same reason. The ``$`` is now
replaced after synthesis (commit ``8f9b9c4``), and the ECO keeps 10 ps of hold margin instead
of 15 (commit ``9929d69``). Margins of 25 ps and more are not needed once the names match.

A filtered SPEF for the fast corner, without the nets that sign-off leaves unannotated, matched
sign-off's hold to within 3 ps on the worst eight endpoints. It was dropped, because the
renaming removes the cause.

Feeding the macro clock buffers from two levels above the leaf moved the macros from 15 to
29 ps after the mean flop to between 12 ps before and 3 ps after it at the slow corner.
