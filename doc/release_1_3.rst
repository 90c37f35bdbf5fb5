Release 1.3
===========

Release 1.3 signs off every configuration at the sign-off command's
release bars. At a release only each level's own testbench counts for
mutants and coverage, and a block goes to chip integration at those bars.
The RTL, layouts, constraints, the functional ECO of release 1.2, the mutant
draw and its seed are those of release 1.2.

What changed since 1.2
----------------------

* ``ec_pair_tb`` is the partition's own testbench in both partition
  configurations. Its new run +test=traffic (at two seeds) reads
  coefficients at random points of frames of uneven spacing, and queues
  words behind updating frames and reads them while they wait. Its model
  now takes a queued word as the answer to a read of that word, and counts
  the storage bound from an updating frame's end for every word taken
  before that end. The top's testbench around u_pair0 and the extra
  testbench leave the partition's configurations.
* ``make signoff`` builds both levels and applies the ECO, then runs the
  sign-off command on all four configurations with ``--release`` and
  plainly, into folders of their own: the four partition runs side by side,
  then the four top runs beside the project's own checks, three jobs each.
  The extra testbenches stay in the top configurations and still run.
* The locked limits of the 160 MHz grade (``ec_pair_160``, ``ec_top_160``)
  are in ``signoff/``. No configuration of this release uses them.
* The ECO patch's testbench hunks moved by ten lines. Its RTL hunks are
  unchanged.

Results
-------

All figures are from the clean ``make signoff`` of commit ``c52cf4d`` in run
record ``release_1_3``, which ended after 1 hour 45 minutes with a non-zero
status because the two top release runs failed on mutants. Every other run
and every project check passed.

.. list-table::
   :header-rows: 1

   * - configuration
     - at the release bars
     - plain run
   * - ec_pair
     - SIGNOFF PASS, mutants 26 of 30 and 19 of 20
     - SIGNOFF PASS
   * - ec_pair_eco
     - SIGNOFF PASS, mutants 26 of 30 and 19 of 20
     - SIGNOFF PASS
   * - ec_top
     - SIGNOFF FAIL on mutants alone, 25 of 30 and 18 of 20
     - SIGNOFF PASS, mutants 27 of 30 and 18 of 20
   * - ec_top_eco
     - SIGNOFF FAIL on mutants alone, 25 of 30 and 18 of 20
     - SIGNOFF PASS, mutants 27 of 30 and 18 of 20

What is closed
--------------

* ec_pair and the patched partition pass at the release bars with their own
  testbench, which catches every mutant that the top's testbench caught in
  the partition before (26 of 30 against 25).
* The weakness of release note 1.1 on +test=random_start does not hold. The
  sign-off command adds its own seed after the run's arguments at gate
  level, and the three random starts differ.

What is open
------------

* ec_top misses the release bar on mutants, in both top configurations.
  Its own testbench catches 25 of 30 against 26, and 24 of 30 in runs where
  the command's analysis of queue_fill is cut off. No port of ec_top shows
  the five survivors: two only keep clock gates on, one writes a value
  again that it can only meet as zero, one flag inversion never moves the
  frame end, and one register without a reset is set before it is used.
  queue_fill stuck at 1, set aside, writes fill slots that are filled again
  before use. Only the gate checker
  of the extra testbench, which reaches inside the design, catches the two
  clock gate mutants. The README lists each survivor, and
  ``signoff/pending`` gives the sequences that were run. ec_top and
  ec_top_eco stay signed off by the plain run.
* The sign-off command's proof of a mutant stops at 20 CPU seconds and its
  set-aside analysis at 42 at the top, at patience 3 and 10 alike, so more
  patience does not settle any survivor.
* Global route of ec_top: 65 tracks over the adjusted capacity at the first
  route, where channel B meets the hub. Detailed routing is clean.
* Channel B at 77% of its tracks against the plan's 60% (review row R8).
* CI's mutant step cannot run at the release bar, because the command
  refuses ``--only`` with ``--release``. At ec_top it still counts the
  extra testbench.
* ec_pair passes the release bar at 26 of 30, one mutant over it.
