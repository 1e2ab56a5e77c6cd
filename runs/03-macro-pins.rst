Macro pins off the M4 tracks
============================

Stage: global routing (``make route``), first attempt after the clock tree.

The router's pin access stopped the stage:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_staging\[7\].u_sram.u_macro/rdata_out[0] (fakeregfile_128x64).
   1260 pins have none ... 1260 pins of blocks lie on no track of their layer

The macro pins are 24 nm tall shapes on M4, centred 60 nm above the macro's edge and repeated
every 144 nm. M4 tracks run every 48 nm from 12 nm, so a pin is reachable only where the
macro's lower edge is a multiple of 48 nm. The macros stood on rows of 270 nm, and only the
bottom pair happened to be on such a row.

``flow/macro_place.tcl`` now picks, for each macro, the row nearest its even spacing that puts
the lowest M4 signal pin on a track, which is every eighth row here. A first try placed the
bottom pair at the core edge, but the placer keeps a macro's halo inside the core and moved it
0.54 um up, off the track again (all 1,680 pins failed). The search now keeps the halo inside
the core, and the script refuses a macro that the placer moves.

.. list-table::
   :header-rows: 1

   * - Try
     - Macro rows (um)
     - Pins without access
   * - even spacing
     - 2.70, 47.79, ...
     - 1,260
   * - on tracks, halo left out
     - 2.70 (moved), 45.90, 91.26, 134.46
     - 1,680
   * - on tracks, halo kept
     - 4.32, 45.36, 90.72, 133.92
     - 0

With the bottom pair at 4.32 um, six full rows run under it. The grid builder then added a
strap of its own in that channel for each bottom macro, off the free M7 tracks, and its via
stack to M8 landed on a reserved track (two M7 shorts against the blockages, and a failure of
the floorplan check). ``flow/pdn_post.tcl`` removes such straps. The rails there stay fed along
the rows, and the grid check passes.
