Komatiite-MRG release notes
===========================

Release 1.0
-----------

Release 1.0 is the design at commit ``d3db0e2``. The release run ``so-release-1``, which is
``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of that commit, ended SIGNOFF PASS
with 30 checks, and the project's own checks passed. The release's figures were recorded by the
whole run ``so-full-8`` on commit ``b9fa41e``, which builds the same DEF byte for byte. Run record
Closing sign-off and DRC over the whole die gives both runs.

The block is the boundary-deduplication and regional merge block of the particle-flow correlator's
layer-2 chip, built flat in ASAP7 on a die of 131.868 x 171.450 um, at 1.0625 GHz with its
register port at 531.25 MHz and its TAP at 50 MHz.

Hand-off
   ``make views`` builds the GDS, the LEF abstract with the reserved M7 tracks, Liberty timing
   models at SS, TT and FF for functional and shift mode, the netlists with and without
   physical-only cells, the SPEF of each corner, the SDC of each mode and the drop maps. At
   release 1.0 only the LEF abstract is committed in ``views/``, and sign-off holds it equal to
   the rebuilt one. The integration guide describes the views and how to place and connect the
   block.

Changes since the first full pass
   The staging macros' clocks are gated by their port enables, which took the workload's power
   from 78.1 to 33.8 mW. The M9 grid gives VSS three straps for each of VDD, and each rail is fed
   along its straps under the bumps, which brought the static drop to 1.78% on VDD and 1.85% on
   VSS. The clock tree meets a 60 ps clock-path slew at the slow corner. The testbench has a
   faulty macro model and a run in which the BIST reports exactly the faulty macro.

Known limits
   The staging macros have typical views only, so the power, the drop and the macro timing are
   estimates. Two mutants survive because no port can observe them. DRC has judged 233 of the
   die's 252 windows (92.5%), and the other 19 were not checked. The Liberty timing models were
   committed in ``views/`` after the release run, and sign-off does not yet compare them with the
   rebuilt ones.
