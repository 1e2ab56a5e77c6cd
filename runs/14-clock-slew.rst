Clock-path slew at the slow corner
==================================

Stage: clock tree, runs ``route-gate-3`` and ``route-gate-4`` (commits ``98f53e9``, ``ebe2e9c``
and ``0a1f438``), measured by the project's clock slew check (``scripts/clock_slew``).

The tree builder was given a 60 ps limit at register pins, but the constraints set none on clock
paths, and sign-off's clock check holds clock pins to 60 ps at the typical corner only. Both
modes' constraints now set ``set_max_transition -clock_path 60`` on every clock. Sign-off's
timer keeps the Liberty limit at clock pins and does not read this line, so the project's check
reads the slew at every pin of the clock trees (ports, buffers, clock gates, the clock mux,
register and macro clock pins) at SS, TT and FF in both modes, on its own extraction of the
final DEF, and ``make signoff`` fails where one is over.

On the layout of run ``so-full-5`` the check failed at SS with 95 pins over, the worst at
69.0 ps: leaf buffer inputs behind five clock gates that each drove 12 to 19 leaf buffers, two
of those gates' outputs, two inputs on a second-level net and the eight macro clock buffers. TT
(55.4 ps) and FF (51.5 ps) passed. The tree builder aims at 4/5 of its sink limit at a corner
other than the slow one. Given 45 ps in place of 60, it builds two more levels, and the mean
clock latency at SS rises from 245 to 283 ps.

.. code-block:: text

   corner  mode    pins  worst pin                                         slew ps  limit  over
   SS      func    15093  u_staging__2___u_sram_u_write_gate_u_icg/CLK         54.3     60     0
   TT      func    15093  u_staging__2___u_sram_u_write_gate_u_icg/CLK         45.5     60     0
   FF      func    15093  u_staging__7___u_sram_u_read_gate_u_icg/CLK          43.0     60     0

.. list-table::
   :header-rows: 1

   * - Layout
     - Pins over 60 ps at SS
     - Worst at SS
   * - ``so-full-5``
     - 95
     - 69.0 ps, leaf buffer input behind a node clock gate
   * - ``route-gate-3``
     - 16 (the layout tool's timer)
     - 70 ps, the ICGx5 macro gates' outputs
   * - ``route-gate-4``
     - 0
     - 54.3 ps, a macro gate's clock pin

The figures for ``route-gate-3`` come from the router's timer on the flow's extraction; the
others from the check.
