Release 1.0.1: Liberty models under sign-off and DRC over the whole die
========================================================================

Stage: sign-off, release run ``so-release-2`` (commit ``8e074aa``, ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` from a clean checkout), the views rebuilt by ``make signoff`` in that run
and in the working tree, and the seeded DRC runs ``drc-seed-44`` and onward on the same layout.

Release 1.0.1 leaves the RTL, the flow and the layout of release 1.0 as they are. The clean
checkout built the same DEF byte for byte as release 1.0 (MD5 ``9b236f90``), and every recorded
figure of ``so-full-8`` came out unmoved, so the run was made without ``--record``.

Liberty models
--------------

The six timing models in ``views/`` (SS, TT and FF, each in ``func`` and ``shift``) had no
``[[rebuilt]]`` entry, so no check held them to the signed-off layout. The entry now stands beside
the LEF abstract's, and ``make signoff`` builds the abstract and the six models before the
sign-off run, one timer per model side by side (17 minutes in the release run). The models carry
no date, tool version or path, so a rebuild from the same layout gives the same files. A rebuild
in the working tree gave all six byte for byte with ``cmp``, and the release run compared them:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   rebuilt: pass views/komatiite_mrg.lef: equals build/views/lef/komatiite_mrg.lef
   rebuilt: pass views/komatiite_mrg_SS_func.lib: 0 entries differ from build/views/lib/komatiite_mrg_SS_func.lib
   rebuilt: pass views/komatiite_mrg_FF_shift.lib: 0 entries differ from build/views/lib/komatiite_mrg_FF_shift.lib

Release run
-----------

Every project check passed (scan shift, reset X, layout checks, clock slew, drop estimate, pin
tables and the LEF check), and sign-off ended:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS komatiite_mrg: 30 passed; not applicable: frozen, antenna, levels, faults

The figures are those of release 1.0: setup +39.8 ps, hold +17.8 ps, 33.76 mW at the workload,
drop 1.78% on VDD and 1.85% on VSS, 52,619 cells. ``signoff/excerpts/so-release-2.txt`` holds the
excerpt.

DRC over the die's windows
--------------------------

Sign-off's DRC check runs the deck on 51 of the die's 252 windows, and ``--seed`` draws others.
Release 1.0 had 233 windows judged. The draw is not even: windows at the die's east edge and in
its top rows come up in one seed in a hundred or fewer, against one in three or four for a window in
the core's middle, so more seeds of the same kind added few new windows.

A seed's windows are cut from the GDS within a minute or two, long before the deck has run on
them. Seeds were therefore started one after another in up to four lanes of ``-j 2``, the windows
of each were placed on the deck's 14 x 18 grid as soon as they were cut, and a run was let finish
only if it drew a window that no earlier run had judged. Otherwise it was stopped and its folder
removed; stopped runs judged nothing and are not counted. 215 seeds were drawn this way (44 to 105,
144 to 191, 244 to 303, 344 to 354 and 444 to 477), and 15 of them ran to the end: 45, 57, 60, 96,
100, 159, 165, 180, 186, 244, 246, 247, 252, 269 and 346. Each passed, with 40,501 to 42,003
markers in 12 to 15 of the rules that stock blocks break too, which are not judged. The same
seed drew the same windows on two different layouts of this die (50 of 51 alike for seeds 1 and
2), so the draw depends on the seed and the die's grid, not on the layout.

``scripts/drc_windows.py`` counted the seeded runs of release 1.0, ``so-full-8``, ``so-release-2``
and the 15 new runs (``sig_full7``, one of the two whole runs of release 1.0, had been removed and
drew the same windows as ``so-full-8``):

.. code-block:: text

   windows checked at least once: 249 of 252 (98.8%)
   windows by grid: 249 of 252 checked
   unchecked (column, row): (13,13) (13,15) (11,16)

The three windows are the east column's windows at 124 to 133 um and 143 to 152 um up the die,
and the window 104 to 113 um across and 152 to 162 um up. None of the
259 seeds drawn on this die (1 to 43, the default and the 215 above) reached them, so they stay
unchecked on this layout.
