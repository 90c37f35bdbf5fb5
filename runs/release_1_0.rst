Release candidate 1.0, make signoff from a clean checkout
==========================================================

This run cloned commit ``1bed7be`` into a fresh folder with an empty build
folder and ran ``make signoff THREADS=5``. It rebuilt both levels from the
RTL, ran the sign-off command on each level and then the project's own
checks. It took 1 hour 45 minutes and ended with exit status 0, which an
OPEN verdict gives. The commits after ``1bed7be`` change only documents and
notes.

Rebuild
-------

The final DEFs of both levels came out equal to those of run record
:doc:`ec_top_route_3`, line for line apart from their headers, so the layout
rebuilds from the committed files alone. Synthesis gave 18,190 cells for
ec_pair and 33,893 for ec_top's own logic, as before.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ec_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OPEN  mutants      24 of 30 caught (80 %, at least 85), ec_top
   SIGNOFF OPEN ec_top (not signed off): 30 passed; open: mutants;
                not applicable: frozen, rebuilt, faults

Both levels' record checks pass, so their main figures lie within 2% of
``runs/signoff.csv``. The clock report page that the run wrote differs from
the committed *Clock report* only in its timestamps: its figures and the
databases' checksums are the same.

Project checks
--------------

.. code-block:: text

   scan_tb: PASS, 2 chains
   scan_tb: PASS, 12 chains
   ec_pair_reset_tb: PASS, 533 checks of 6 outputs
   ec_top_reset_tb: PASS, 2526 checks of 7 control outputs
   clock_report: PASS (58 targets, slow corner, extracted parasitics)
   flat_timing func slow setup_wns 0.333 hold_wns 0.076
   flat_timing func fast setup_wns 2.503 hold_wns 0.034
   idle_power: ratio 9.7% (limit 15%) PASS
   handoff: 26 views in build/handoff, checksums in build/handoff/SHA256SUMS

CI
--

``.ci/run`` with an empty HOME in another clean clone of commit ``5606212``
took 19 minutes 35 seconds and ended with ``11 passed, 0 failed``. The
partition's and the top's testbench, coverage and mutant steps took 437 s and
1,165 s side by side with the layout checks.

What is open
------------

ec_top's mutant score (24 of 30 in this run) is the only open check of the
sign-off command. The project's own global-route and channel targets and the
frame-spacing miss of ec_pair stay in ``signoff/pending``, as run record
:doc:`ec_top_route_3` describes them. The design is not signed off.
