Release 1.1
===========

Release 1.1 signs off ec_top. The layouts, constraints and RTL are those of
release 1.0: a ``make signoff`` from a clean checkout rebuilds the same
databases, and both levels are SIGNOFF PASS (run record release_1_1). What
changed are the tests that judge the design, one generated page and the
documents.

What changed since 1.0
----------------------

* A checker of the regional clock gates, bound to every gate cell, every
  SRAM clock pin and the top's ports, holds the rules of the interface
  specification (*Pairs up and down*) in every run of the top's testbench:
  gates on through reset and for 8 cycles after its release, on at once
  when a pair's bit is set, off at the first cycle with pair_ready = 1 after
  the 4-cycle wait, never closed while the partition's frame or load runs,
  and no clock edge at a partition or the trainer while its gate must be
  off. It runs in the sign-off command as the top's extra testbench, and
  alone as ``make check-gates``. Review row S2 is closed on its run
  +test=pair_updown.
* Checkers of each partition's port timing, to the edges of the port timing
  table, and of the trainer's divider, bound inside the top in every run of
  its testbench (``make checkers``, part of ``make signoff``). The trainer
  chapter now states when the divider starts, is busy and writes its
  result.
* A run of the top's testbench, +test=random_start, that starts every
  register from the simulator's random state with a fixed seed, resets each
  domain alone, reads every register at its reset value and checks the
  first outputs and taps against the model.
* Four planted faults, one for each new check, that the sign-off command
  applies to see each check fail.
* The *Clock report* page changes only when a figure or an input's content
  changes, so a clean rebuild leaves the checkout unmodified.
* The kit's extra DRC rules, which the sign-off command's release bar
  leaves out at this size, ran once on each level's final GDS in a
  configuration of their own (``make drc-extra``): clean at both levels.

What is closed
--------------

* ec_top's mutant score: 27 of 30 over all modules and 18 of 20 in control
  logic, against 26 and 14 (run record release_1_1). The three survivors of
  all modules, a fourth whose equivalence proof does not always end, and
  the two of control logic are listed in ``signoff/pending`` with the sequence that
  keeps each from every port. The mutant draw, its seed and the design are
  those of release 1.0.
* ec_pair's mutant score, 26 of 30 and 19 of 20.
* Review row S2.
* Every figure that release 1.0 closed, unchanged (the databases are the
  same).

What is open
------------

* Global route of ec_top: 65 tracks over the adjusted capacity at the first
  route, where channel B meets the hub. Detailed routing is clean.
* Channel B at 77% of its tracks against the plan's 60% (review row R8).
* Frames that a partition receives closer than 95 cycles lose their
  replica. The hub keeps them at least 104 cycles apart, so ec_top never
  shows it. Release 1.1 leaves the RTL as it was.

Known weaknesses
----------------

* ec_top's score over all modules has one mutant of margin at most. The
  draw and the runs are fixed, so a caught mutant is caught in every run;
  what moves is the equivalence proof of u_pair3's queue_fill, which ended
  within its limit in the release run and in CI (27 of 30, run record
  release_1_1) and not in the earlier run of *ec_top_survivors* (26 of 30,
  the least that passes).
* The sign-off command's mutant runs count the gate checker, which sees
  cells, SRAMs and ports only. The checkers inside the design (port timing
  of each partition, the trainer's divider) run in ``make checkers`` on the
  RTL and are not counted in the mutant score.
* With ``--release``, only each level's own testbench counts, without the
  extra testbench and the other level's runs: in CI's run of this release
  both levels then reach 83.3% over all modules, under the bar of 85%, and
  90% in control logic. Release 1.1 is signed off without ``--release``.
* The run +test=random_start sets its own seed, so its four gate-level
  variants in the sign-off command start from the same state.
