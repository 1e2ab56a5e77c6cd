First routed layout and its slack at sign-off
=============================================

Stage: GDS (``make final``), run ``route-first`` on commit ``41bdb29``, then sign-off's slack and
electrical checks alone on its DEF (run ``so-route-first``).

The flow ran from the clock tree to GDS without a stop. Global routing ended with no edge over
its full capacity (410 tracks over the adjusted capacity, all with free tracks, the tightest
gcell at 102% of what detailed routing can fill). Detailed routing finished in 27 s with no
violation, and the routed check found no signal shape on or next to a reserved M7 track.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, extracted
     - Sign-off
   * - Setup, SS
     - +33.8 ps
     - +51.0 ps
   * - Hold, FF
     - +6.1 ps
     - -4.4 ps (7 endpoints)
   * - Cell area with macros and taps
     - 11,944 um2 (56%)
     -

Sign-off failed on two counts:

.. code-block:: text

   fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...
   fail hold/func/FF: -0.004363 ns (at least 0), u_region_in[1].in_data[46]$_DFF_P_/QN
        to u_region_in[1].bounds[1][10]$_DFFE_PP_/SI; 7 of 26515 endpoints miss

The failing hold paths are scan paths between neighbouring flops under different clock gates.
Sign-off read the worst of them 10 to 12 ps worse than the flow's own extraction, which the
hold margin of 15 ps did not cover. The scan outputs were driven straight from the AND gate that
holds them low in functional mode.

Fixes (commit ``4faf9fd``): hold repair keeps 20 ps before routing; a new ECO stage repairs on
the extracted wires of the routed design up to 15 ps; every scan output gets a BUFx4 at its
port. Two M7 shorts that the router left uncounted were supply via stacks on reserved tracks
(``03-macro-pins.rst``), also removed.

Not checked in this run: the clock, layout, power and deck groups of sign-off, and the
equivalence of the routed netlist.
