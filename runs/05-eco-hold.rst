Hold margin and the ECO stage
=============================

Stage: GDS with the ECO stage (``make final``), run ``route-eco`` on commit ``4faf9fd``.

The layout was rebuilt from the floorplan, because the scan output buffers and the lighter
``scan_en`` tree (fanout 48) change placement. Hold repair kept 20 ps before routing. On the
extracted wires of the routed design the ECO found:

.. code-block:: text

   ECO: before repair, setup 30.718 ps, hold 9.755 ps, 0 limit violations
   [INFO RSZ-0032] Inserted 854 hold buffers.
   ECO: after repair, setup 30.718 ps, hold 19.388 ps, 0 limit violations

The incremental route of the ECO ended with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-first``
     - ``route-eco``
   * - Setup, SS, flow extraction
     - +33.8 ps
     - +30.7 ps
   * - Hold, FF, flow extraction
     - +6.1 ps
     - +19.4 ps
   * - Buffers of the scan_en tree
     - 1,092
     - 529
   * - Cell area with macros and taps
     - 11,944 um2
     - 12,136 um2
   * - Router violations
     - 0
     - 0

Sign-off had not been run on this layout when this record was written.
