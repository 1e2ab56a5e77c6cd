Hold in shift mode and the M7 pads of the grid's vias
=====================================================

Stage: GDS with the ECO stage, runs ``route-shift-eco`` (commit ``04d239a``) and
``route-via-pads`` (commits ``bd4a871`` and ``0b48981``), the second followed by sign-off's
slack, electrical and DRC checks alone (run ``so-via-pads``).

The second whole sign-off run missed hold in shift mode by 38.3 ps at the slow corner:

.. code-block:: text

   fail hold/shift/SS: -0.0383 ns (at least 0), scan_in[15] to u_regs.aw_addr_q[1]__DFFE_PP_/SI

In shift mode the clock mux clocks the register domain from ``clk``, about 40 ps after the
core domain's mean, while the scan inputs count from that mean. The layout steps time only
functional mode, where ``scan_in[15]`` and the register domain meet on different clocks, so no
step saw it, and this rebuild had no buffer left on that port. The ECO now runs twice: on
functional mode, then on shift mode, each with its own constraints read afresh after the tree.

.. code-block:: text

   ECO: func mode before repair, setup 40.834 ps, hold 4.137 ps, 0 limit violations
   ECO: func mode after repair, setup 40.834 ps, hold 17.667 ps, 0 limit violations
   ECO: shift mode before repair, setup 742.163 ps, hold -4.615 ps, 0 limit violations
   ECO: shift mode after repair, setup 742.163 ps, hold 17.667 ps, 0 limit violations

The third run's 21 markers of V7.M7.EN.1 sat at via stacks where the via from M6 to M7 had
fewer cuts than the via from M7 to M8 above it (one cut against thirteen at (105.52, 76.66) um).
The grid builder draws the upper via with no M7 enclosure, so its end cuts had none. Each via
to M8 now gets an M7 pad of minimum width that reaches 11 nm past its end cuts (3,863 pads).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-shift-eco``
     - ``route-via-pads``
   * - Setup, SS, flow extraction
     - +25.8 ps
     - +40.8 ps
   * - Hold, FF, flow extraction
     - +16.2 ps
     - +18.7 ps
   * - ECO hold buffers, functional and shift
     - 0 and 409
     - 563 and 124
   * - Router violations after the ECO
     - 0
     - 0

Sign-off on ``route-via-pads`` (slack, electrical and DRC alone) passed slack in both modes at
every corner with +48.9 ps of setup and +18.0 ps of hold, and electrical. The DRC deck found no
marker outside the rules that stock blocks break too; it ran on 51 of the die's 252 windows, so
the other windows were not checked. The pending row for V7.M7.EN.1 now fails as stale and must be
removed. The other groups of sign-off were not run on this layout.
