Static drop: the M9 straps and the feed under the bumps
=======================================================

Stage: floorplan (power grid), judged by the drop estimate on routed layouts and by sign-off's
power and drop checks alone. Runs ``route-gate-3`` (commit ``e06c670``), ``route-pads``
(``55943e9``) and ``route-final`` (``0b89e73``, whose grid is that of ``52948f2``), with
sign-off's drop on each (``so-i-ir``, ``so-k-ir``, and the whole run ``so-full-7``).

Sign-off counted each macro at its Liberty power plus 1.5 mW in run ``so-full-5``, and read
8.20% on VDD and 8.36% on VSS. The limits now take each macro at its own Liberty power. Gated,
the macros read 1.78 to 1.82 mW each at the workload (run ``so-h-ir``), all above the 1.5 mW
that the requirements count, so sign-off's drop check is at least as strict as the requirement
and is the sign-off of the drop. On the grid of ``so-full-5`` it read 2.61% on VDD and 2.88% on
VSS with the gated macros.

The worst points of both rails lie at the staging macros: VDD at ``u_staging[2]`` between its
two bump rows, VSS at ``u_staging[6]`` near the top edge, about 75 um above the only VSS bump row.
VSS current from the top band runs along the M9 straps to that row, and where a VDD pad at
125 um cuts the VSS straps beneath it, it must turn along M8 to the next whole strap.
``u_staging[6]`` sits right above the VDD pad at (25, 125) um. The voltage map holds the drop
at instance pins only, so grid designs were compared by rebuilding the grid on the routed layout
of ``route-gate-1`` inside the estimate, with that layout's power: the unchanged grid read the
same 15.9 mV on VSS as the estimate of the layout itself.

.. list-table::
   :header-rows: 1

   * - Grid (M8; M9), feed
     - VDD
     - VSS
   * - 1.0 um at 6 um; 1.0 um at 6 um (``so-full-5``), one point a strap
     - 2.11%
     - 2.52%
   * - M9 1.5 um at 7.5 um, one point a strap
     - 2.02%
     - 2.21%
   * - M9 2.0 um at 9 um, one point a strap
     - 1.66%
     - 2.04%
   * - M8 and M9 2.0 um at 9 um, one point a strap
     - 1.84%
     - 1.91%
   * - M8 1.5 um at 7.5 um; M9 2.0 um at 9 um, one point a strap
     - 2.16%
     - 1.88%
   * - M9 3.0 um at 12 um, one point a strap
     - 1.66%
     - 1.79%
   * - M8 2.0 um at 9 um; M9 3.0 um at 12 um, one point a strap
     - 1.81%
     - 1.70%
   * - M9 3.0 um at 12 um, fed every 2 um along the straps under each pad
     - 1.42%
     - 1.76%
   * - M9 2.0 um at 9 um, fed along the straps
     - 1.53%
     - 1.83%
   * - M9 2.0 um, VSS VDD VSS VSS at 12 um, fed along the straps
     - 1.73%
     - 1.66%
   * - M8 and M9 2.0 um at 9 um, fed along the straps
     - 1.71%
     - 1.73%

Wider or sparser M8 straps cost VDD more than they gave, because they remove via stacks from
the M5 straps. Two patterns that gave each net's M9 straps their own width left VDD unconnected
and were dropped.

The first layout with 3 um M9 straps (``route-gate-3``) read 1.76% on VDD and 2.33% on VSS at
sign-off, fed at one point a strap under each pad. The bump meets the whole pad, and a single
point on a 3 um strap crowds the current, so ``route-pads`` drew each pad as a solid M9 square
and fed it on a 2 um grid: 1.49% and 2.04% at sign-off. Sign-off's DRC then found the pads over
the kit's maximum M9 width:

.. code-block:: text

   fail rule/M9.W.5: 6 of 'Max. width of M9 : 2000nm' at (25.00, 75.00) in komatiite_mrg, ...

The rule gives 2 um. The deck measures it by shrinking twice, so it flags only shapes wider than
4 um and passed the 3 um straps, but the grid keeps to the rule as written. The final grid has
no drawn pads, 2 um M9 straps in groups of VSS, VDD, VSS, VSS at a 12 um pitch, and each rail fed
every 2 um along each of its straps under each feeding pad. Its worst points stay at the same
macros: VDD 11.2 mV at ``u_staging[2]`` and VSS 11.7 mV at ``u_staging[6]`` in ``so-full-7``.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Estimate VDD, VSS
     - Sign-off VDD, VSS
   * - ``so-h-ir``
     - ``so-full-5``'s grid, gated macros
     - 2.11%, 2.52% (``route-gate-1``)
     - 2.61%, 2.88%
   * - ``so-i-ir``
     - M9 3 um at 12 um, one point a strap
     - 1.71%, 2.06%
     - 1.76%, 2.33%
   * - ``so-k-ir``
     - solid pads fed on a 2 um grid
     - 1.44%, 1.78%
     - 1.49%, 2.04%
   * - ``so-full-7``
     - final: M9 2 um, VSS VDD VSS VSS, fed along the straps
     - 1.76%, 1.68%
     - 1.78%, 1.85%
