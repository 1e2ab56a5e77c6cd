Macro clocks on the register tree
=================================

Stage: clock tree (``make cts``), runs ``cts-leaf``, ``cts-own-x4`` and ``cts-own-x12``, on commit
``bae9950`` with the new clock tree hooks not yet committed (they went in with ``41bdb29``).

The eight staging macros were taken off ``clk`` before the tree was built and then hung on the
nearest ungated leaf net of the register tree. The clock report showed them arriving well after
the flops that feed them:

.. code-block:: text

   clock    corner  sinks      min     mean      max     skew   macros
   clk      slow    12010    239.7    258.8    313.8     74.1 +29.3..+75.9
   clk      fast    12010    136.3    151.8    190.3     54.1 +17.1..+44.5

A late macro clock costs hold on every macro input. The hold repair at the fast corner put three
buffers on a typical write data bit (``u_region_in[0].wr_data[5]`` to ``wdata_in[5]``) and 5,815
buffers in all.

Each macro clock pin loads 25 fF, so a leaf buffer that already drives its flops slows down by
about 40 ps with two macro pins and up to 22 um of wire added. The macros now get a clock
buffer of their own, placed between their two clock pins and fed from the net above the nearest
ungated leaf. A BUFx4 there left them 47 to 57 ps late at the slow corner; a BUFx12 brings them
level with the flops.

.. list-table::
   :header-rows: 1

   * - Macro clock
     - Macros against the mean flop, slow
     - Hold buffers
     - Utilization
   * - on the leaf
     - +29 to +76 ps
     - 5,815
     - 56.4%
   * - own BUFx4
     - +47 to +57 ps
     - 5,191
     - 56.1%
   * - own BUFx12
     - +3 to +13 ps
     - 4,282
     - 55.8%

Setup after the repair was +25 to +32 ps on placement estimates in all three. Most of the
remaining hold buffers sit on scan paths between flops under different clock gates and on the
region inputs, whose minimum input delay is 0.
