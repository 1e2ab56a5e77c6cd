Release 2.0
===========

Stage: sign-off of release 2.0, new base layers for test inside the outline, pins, bumps and grid
of release 1.4. The plan is the specification's section Release 2.0 and its review the design
review's section Release 2.0 test logic. The run records Synthesis: inputs on one net, Scan test
of release 2.0 and Layout of release 2.0 give the work behind it. The runs below are:

.. list-table::
   :header-rows: 1

   * - Run
     - What
   * - ``so-full-12``
     - ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` in a clean checkout of ``d229a81``
   * - ``so-full-13``
     - ``signoff run signoff/komatiite_mrg.toml -j 6 --record`` in the same checkout brought to
       ``4dcc158``, on the layout of ``so-full-12``
   * - ``so-release-7``
     - ``make signoff THREADS=4 SIGNOFF_ARGS=--release`` in the same checkout brought to the
       release commit
   * - ``so-release-8``
     - ``make signoff THREADS=4 SIGNOFF_ARGS=--release`` in a clean checkout of ``09e3976``, whose
       capture simulation reads unknown data from the macros (run record Scan test of release 2.0)
   * - ``rebuild-1.4``
     - ``make layout THREADS=2`` in a clean checkout of release 1.4's commit ``9b2f8fe``
   * - ``drc-2.0-seed-N``
     - ``signoff run --only drc --seed N -j 2`` on the development layout, whose DEF and GDS equal
       ``so-full-12``'s
   * - ``drc-2.0-screen``
     - seeds 500 to 3039 started as ``drc-2.0-seed-N`` and stopped once their windows were cut,
       unless one lay on a window not yet judged; seeds 518, 522, 582 and 3039 ran to the end

``so-full-12`` rebuilt the layout of the development tree byte for byte (DEF and final netlist)
and passed every check but ``frozen``, which stopped at once:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 14 s
           error run: frozen.start is the final layout itself
   SIGNOFF FAIL komatiite_mrg (not signed off): 29 passed; failed: frozen; not applicable: antenna, levels, faults, record

The frozen table compared the patch variant with the base, as it did for release 1.3. Release 2.0's
patch list is empty, so the two are one layout and the table has nothing to judge. It was removed
(``4dcc158``), to be written again for a metal revision of release 2.0, and ``so-full-13`` ran
sign-off alone on the same layout with ``--record``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   SIGNOFF PASS komatiite_mrg: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures equal ``so-full-12``'s, and ``runs/signoff.csv`` holds them. The project's checks,
the scan views check, the capture simulation of all 3,036 patterns (0 mismatches) and the coverage
floor (98.44% against 98%) passed in ``so-full-12``. The patch timing was not run there, since
``make signoff`` skips it after a failed sign-off run; with the empty patch list it times no path.

The release run ``so-release-7``, in the same checkout brought to ``e2d0184``, rebuilt nothing of
the layout and views, since none of their inputs had changed, and passed every step:

.. code-block:: text

   SIGNOFF PASS komatiite_mrg: 30 passed; not applicable: frozen, antenna, levels, faults
   PATCH TIMING PASS
   SCAN VIEWS PASS
   capture: 3036 patterns unloaded, 0 mismatches
   scan coverage: test coverage 98.44%, floor 98%

The release run ``so-release-8``, from a clean checkout of ``09e3976``, built the layout, the
views and the scan test from the committed files in 62 minutes and passed every step with the
same figures: setup +40.8 ps, hold +17.4 ps, 27.66 mW, drop 1.67%. Its final DEF, LEF and six
Liberty models equal ``so-release-7``'s byte for byte, its GDS equals it shape for shape (a layout
comparison; the two files differ in 1,722 bytes outside the shapes), the scan views are equal,
and the capture simulation, now with the macros' read data unknown, found no mismatch (excerpt
``signoff/excerpts/so-release-8.txt``):

.. code-block:: text

   SIGNOFF PASS komatiite_mrg: 30 passed; not applicable: frozen, antenna, levels, faults
   PATCH TIMING PASS
   SCAN VIEWS PASS
   capture: 3036 patterns unloaded, 0 mismatches (0 with a known output), 2436773 cycles
   scan coverage: test coverage 98.44%, floor 98%

Figures against release 1.4
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (``so-full-11``, ``so-release-6``)
     - Release 2.0 (``so-full-12``, ``so-full-13``)
   * - Setup, every mode and corner
     - +40.4 ps
     - +40.8 ps (func, SS)
   * - Hold, every mode and corner
     - +12.2 ps (FF)
     - +17.4 ps (shift, FF), +17.9 ps in func
   * - Power at the workload, SS
     - 27.89 mW, 14.40 mW in the macros
     - 27.66 mW, 14.20 mW in the macros
   * - Standard-cell leakage, SS (``scripts/power_breakdown``)
     - 411.6 uW
     - 296 uW
   * - Hold buffers
     - 3,349
     - 3,188
   * - SLVT share
     - 3.44%
     - 2.63%
   * - Clock-path slew, SS, TT, FF
     - 52.6, 39.0, 36.1 ps
     - 49.8, 39.5, 37.9 ps
   * - Clock skew and port skew, SS
     - 44.5 and 27.1 ps
     - 31.7 and 16.2 ps
   * - Static drop, VDD and VSS, sign-off
     - 1.70% and 1.69%
     - 1.65% and 1.67%
   * - Static drop, project's estimate
     - 1.52% and 1.40%
     - 1.47% and 1.39%
   * - Synthesized cells
     - 51,189 (release 1.3's RTL), 51,275 in the base layers
     - 53,694 and the 8 macros
   * - Standard-cell area
     - 9,405.6 um2
     - 9,705.8 um2
   * - Utilization at the floorplan
     - 51.37%
     - 52.98%
   * - Placed standard cells
     - 60,574
     - 62,888
   * - Spares
     - 55 groups, 1.458%, reach 19.47 um (32.29 um after the patch)
     - 58 groups, 1.490%, reach 19.39 um, all free
   * - Routed wire
     - 377,634 um
     - 385,093 um
   * - Event period, first-out latency
     - 98.02 and 10 cycles
     - 98.02 and 10 cycles
   * - RTL coverage, lines and branches
     - 99.1% and 98.0%
     - 99.1% and 98.3%
   * - Mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Scan test coverage, collapsed
     - 94.10% (floor 95%, missed)
     - 98.44% (floor 98%, met)
   * - Scan patterns and test time
     - 2,393, 19.19 ms
     - 3,036, 24.37 ms
   * - LEF abstract
     - release 1.2's
     - equal to release 1.4's, pin for pin and byte for byte
   * - DRC windows judged
     - 252 of 252
     - 252 of 252

Testbench changes since release 1.4
-----------------------------------

The bench keeps every check that it had. It changes the ``ID`` and ``IDCODE`` constants, and
its run ``test=test_mode`` takes the place of ``test=tap``, since sign-off allows twelve runs: it
first runs every check of the TAP run, then the ports with ``test_mode`` high (bypass words on the
list output, the TAP with ``clk`` stopped, a BIST that fails every macro), and after both resets a
passing BIST and the reference model's vectors. ``staging_tb`` and ``mbist_tb`` check the bypass
word and the BIST with ``test_mode`` high. ``tb/README.rst`` lists the changes. On every bench run
of the RTL the ports equal release 1.4's cycle for cycle, except the ``ID`` and ``IDCODE`` reads
and the ``test_mode`` run itself.

Release 1.4 rebuilt
-------------------

A clean checkout of ``9b2f8fe`` built its base and patched layouts in 11 minutes (``rebuild-1.4``),
and both final DEFs and netlists are equal byte for byte to those of ``so-release-6``.

DRC
---

Sign-off's DRC check judges 51 of the die's 252 windows a run. The 32 seeds of release 1.2 ran
on the development layout, whose GDS equals ``so-full-12``'s, all clean, and with ``so-full-12``
they judged 248 windows (``scripts/drc_windows.py``). Further seeds were then screened by their
windows: each run was stopped once it had cut its windows unless one of them lay on a window not
yet judged, and the runs so kept went on to the end (``drc-2.0-screen``). Of 513 seeds screened
between 500 and 3039, four reached new windows, 518, 522, 582 and 3039, and all four ran clean:

.. code-block:: text

   s8: 51 windows, DRC pass
   ...
   s3039: 51 windows, DRC pass
   so-full-12: 51 windows, DRC pass
   windows checked at least once: 252 of 252 (100.0%)
   windows by grid: 252 of 252 checked

Every window of the release 2.0 layout is judged and clean. The last ones were rare draws: the
window at column 13, row 15, on the east edge with decap, tap and filler cells alone, came only
with seed 3039, after some 500 seeds that missed it.

What was not checked
--------------------

The port slacks of the integration guide's port budgets and the skew
window between ``clk`` and ``reg_clk`` at the pins were read later (``port-read-2.0``,
integration guide, Port budgets and Clocks). Power, drop and the macro
paths rest on the typical-only macro view. The capture simulation has no delays, and transition
faults are not covered.
