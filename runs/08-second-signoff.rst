Second whole sign-off run
=========================

Stage: the whole sign-off run on a layout rebuilt from commit ``d174371`` (the merge node's
flushed-tag fix) with the grid's M6 pads at minimum width and cell names without ``$``, run
``so-full-2``. Both modes at SS, TT and FF.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  parasitics   fail SS: 29642 of 66324 loaded nets have no or partial parasitics
   ERROR power        the parasitics do not fit the layout (net u_regs.ar_addr_q\[3\]__DFFE_PP_ not found)
   FAIL  drc          fail rule/V7.M7.EN.1: 21 of 'Min. enclosure of V7 by M7 on at least two
                      opposite sides : 11nm' at (105.52, 76.19) ...
   FAIL  slack        hold/func/FF: -0.007325 ns, u_region_in[0].wr_data[0]__DFF_P_/QN to
                      u_staging[0].u_sram.u_macro/wdata_in[0]; 3 of 26515 endpoints miss
                      hold/shift/SS: -0.0383 ns, scan_in[15] to u_regs.aw_addr_q[1]__DFFE_PP_/SI
   FAIL  electrical   port_buffers: scan_in[15]
   FAIL  crossings    the tck crossings, listed under the old names, matched nothing
   figures: synth_cells=52985 die_area_um2=22609 core_area_um2=21317 setup_slack_ns=0.038721

The node fix cleared ``rtl`` and ``gatesim``, and the minimum-width M6 pads cleared the 464
markers of M6.W.2. Replacing only the ``$`` did not restore the parasitics: every net that still
lacked them touches a cell whose name holds a dot or brackets. Cells now take plain names at the
final stage (``flow/rename.tcl``), and the crossings are listed under those names. The V7
enclosure markers appeared with the narrower M6 pads; the hold misses into one macro's write data
and on the scan input of chain 15 come from this rebuild's clock tree and port buffers.
