Release 1.3, sign-off at the release bars
=========================================

These runs sign off the four configurations with ``--release``, where only
each level's own testbench counts for mutants and coverage, and plainly as
release 1.2 did. The layouts are those of release 1.1, rebuilt from the RTL
first by a clean clone of commit ``e64ade4`` (the candidate) and then by the
clean ``make signoff`` of commit ``c52cf4d``; no commit between them changes
an input of the layout flow.

.. image:: images/release_1_3_ec_pair_routed.png
   :width: 480

The routed ec_pair of this build, drawn from its final DEF with
``flow/common/picture.tcl``.

The clean run
-------------

A clean clone of commit ``c52cf4d`` with an empty build folder ran ``make
signoff`` from 04:00:33 to 05:45:26 UTC, 6,293 s. It built both levels to
GDS and applied the functional ECO in 7 minutes. The four partition runs
then went side by side with three jobs each, in 13 minutes, and the four
top runs beside the project's own checks, also with three jobs each, in 86
minutes, most of which the tops' mutant runs took (4,534 and 4,770 s). The
run ended with make's status 2, because the two release runs of the tops
failed, and left the checkout clean.

.. code-block:: text

   SIGNOFF PASS ec_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults           (--release)
   SIGNOFF PASS ec_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults           (plain)
   SIGNOFF PASS ec_pair_eco: 31 passed; not applicable: rebuilt, levels, faults               (--release)
   SIGNOFF PASS ec_pair_eco: 31 passed; not applicable: rebuilt, levels, faults               (plain)
   SIGNOFF FAIL ec_top (not signed off): 31 passed; failed: mutants; not applicable: frozen, rebuilt          (--release)
   SIGNOFF PASS ec_top: 32 passed; not applicable: frozen, rebuilt                            (plain)
   SIGNOFF FAIL ec_top_eco (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults   (--release)
   SIGNOFF PASS ec_top_eco: 31 passed; not applicable: frozen, rebuilt, faults                (plain)
   make: *** [Makefile:106: signoff] Error 1

The mutant lines, the same in each pair of partition runs and in both top
release runs:

.. code-block:: text

   ec_pair, ec_pair_eco, both runs
     86.667 % (at least 85), 26 of 30 caught (5 others proved equivalent, 1 set aside)
     95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
     survivors 7, 11, 15, 20 (all) and 106 (control)
   ec_top, ec_top_eco, --release
     fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 2 set aside)
     90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 2 set aside)
     survivors 13, 16, 26, 27, 32 (all) and 90, 93 (control); set aside 7, 21, 94, 105
   ec_top, ec_top_eco, plain
     90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 2 set aside)
     90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 2 set aside)

The project's own checks passed: the scan shift of all chains on the
released and the patched netlists, the four-state reset runs at RTL and on
the netlists, ``make checkers`` (12 of 12), the clock report (58 targets),
the flat timing, the idle power ratio (9.7%, limit 15%), the hand-off views
of both levels and of the patched partition, and the patched partition's
testbench on its routed netlist, where +test=spacing passes and fails on
the released one.

.. list-table::
   :header-rows: 1

   * - figure
     - ec_pair
     - ec_pair_eco
     - ec_top
     - ec_top_eco
   * - setup and hold slack (ns)
     - 0.844, 0.090
     - 0.819, 0.090
     - 0.333, 0.069
     - 0.333, 0.069
   * - power at the workload (mW)
     - 46.81
     - 46.82
     - 202.76
     - 202.77
   * - static drop, VDD and VSS (mV)
     - 1.16, 1.25
     - 1.16, 1.25
     - 2.12, 1.97
     - 2.12, 1.97

The run of the tag
------------------

The commit tagged v1.3 (``fe4d07d``) differs from ``c52cf4d`` only in the
documents, this run record and the text of ``signoff/pending``, whose rows
name no check. A clean clone of the tag with an empty build folder ran
``make signoff`` again from 06:31:43 to 07:57:24 UTC, 5,141 s, on an
otherwise idle machine. It gave the same eight verdict lines, the same
mutant scores and every project check passed, and it ended with the same
status 2 from the two top release runs:

.. code-block:: text

   SIGNOFF PASS ec_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults           (--release, plain)
   SIGNOFF PASS ec_pair_eco: 31 passed; not applicable: rebuilt, levels, faults               (--release, plain)
   SIGNOFF FAIL ec_top (not signed off): 31 passed; failed: mutants; not applicable: frozen, rebuilt
   SIGNOFF PASS ec_top: 32 passed; not applicable: frozen, rebuilt                            (plain)
   SIGNOFF FAIL ec_top_eco (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ec_top_eco: 31 passed; not applicable: frozen, rebuilt, faults                (plain)
   make signoff exit 2 after 5141 s

Every mutant of the six runs of ec_pair, ec_pair_eco and ec_top has the
verdict of the run of ``c52cf4d``. In both runs of ec_top_eco, mutant 105 of
the control draw (u_pair2's read_done without a reset) was proved
equivalent where the first run had set it aside, so its control line reads
18 of 20 with 3 equivalent and 1 set aside. The score is the same. The
command's proof stops at 20 CPU seconds, and a proof that ends near that
limit can end on either side of it, so a set-aside verdict can turn into a
proof between runs.

CI
--

``.ci/run`` ran alone on the machine, from a clean clone of ``c52cf4d`` with
an empty HOME and an empty build folder, after the clean run had ended. It
took 594 s, within the 20 minutes, and the top's testbench and mutant step
was the longest lane (590 s).

.. code-block:: text

   ci: ci-function-pair pass after 99 s
   ci: ci-function-top pass after 590 s
   ci: place-ec_pair pass after 53 s
   ...
   11 passed, 0 failed

The candidate run
-----------------

A clean clone of ``e64ade4`` with an empty build folder ran ``make
signoff``. Both levels reached GDS in 12 minutes. Both runs of ec_pair then
failed at gate level, in power, in IR drop, in the sweep goal and in the
record, because its new own testbench held the scan outputs at 0, which the
routed netlist drives from the last flop of each chain, and had no workload
run. The run was stopped there.

.. code-block:: text

   fail final/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL 18375 errors, after: ERROR at edge 1130: scan_out 11
   error run: the workload test=registers fails on the final netlist
   error bench_sweep_cycles: this run measured no figure bench_sweep_cycles
   SIGNOFF FAIL ec_pair (not signed off): 25 passed; failed: gatesim, power, ir, goals, record

Commit ``f4e5c9c`` leaves the scan outputs unjudged and adds the run
+test=workload: the coefficients loaded, the history filled, then 500
frames at D = 4 with adaptation on, 10 edges after each frame's end. It
prints the sweep figure (94). The partition's power now comes from its own
workload instead of the top's testbench around u_pair0, and went from
37.16 mW to 46.81 mW, so ``runs/signoff.csv`` was recorded again with
``--record``: the partitions' power from ``--only bench,power`` runs, and
the tops' power from their whole plain runs below, which read it from the
partitions' reports.

Runs on the candidate's build
-----------------------------

Each configuration ran on the candidate's build from a checkout of
``690e4d0``, with ``--release`` and plainly, two or three runs side by
side. ec_top's plain run wrote its new power (202.76 mW, four partitions at
46.81 mW and the top's own 15.51 mW) with ``--record``.

.. code-block:: text

   SIGNOFF PASS ec_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults           (--release)
   SIGNOFF PASS ec_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults           (plain)
   SIGNOFF FAIL ec_top (not signed off): 30 passed; failed: mutants, record                   (--release)
   SIGNOFF PASS ec_top: 31 passed; not applicable: frozen, rebuilt, record                    (plain, --record)
   SIGNOFF PASS ec_pair_eco: 31 passed; not applicable: rebuilt, levels, faults               (--release)
   SIGNOFF PASS ec_pair_eco: 31 passed; not applicable: rebuilt, levels, faults               (plain)
   ir       ec_top 0.177% (at most 1.25), 2.12 mV at u_pair2

   fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 2 set aside)   (ec_top, --release)
   86.667 % (at least 85), 26 of 30 caught (5 others proved equivalent, 1 set aside)             (ec_pair, --release)

ec_top's release run also failed its record check, because it started
while ``runs/signoff.csv`` still held the top's power of a ``--only`` run
(15.51 mW, without the partitions), which the plain run then recorded
again.

.. list-table::
   :header-rows: 1

   * - configuration
     - mutants at the release bar, before
     - mutants at the release bar, now
     - verdict with ``--release``
     - plain verdict
   * - ec_pair
     - 25 of 30, 18 of 20 (FAIL)
     - 26 of 30, 19 of 20
     - PASS
     - PASS
   * - ec_pair_eco
     - 25 of 30, 17 of 20
     - 26 of 30, 19 of 20
     - PASS
     - PASS
   * - ec_top
     - 24 of 30, 18 of 20 (FAIL)
     - 25 of 30, 18 of 20
     - FAIL on mutants
     - PASS, 27 of 30 and 18 of 20
   * - ec_top_eco
     - 25 of 30, 18 of 20
     - 25 of 30, 18 of 20 (clean run)
     - FAIL on mutants (clean run)
     - PASS (``--record``, and the clean run)

The "before" column is release 1.2's sources: a ``--release`` run of each
released level on release 1.2's build, and for the patched levels the
share of their own testbench that release 1.2's plain runs printed.

Attempts on ec_top's survivors
------------------------------

* ``patience`` from 3 to 10, in a mutant run of the top without its extra
  testbench: the proof kept its limit of 20 CPU seconds and the set-aside
  analysis its 42, and the same six survived.
* Second trainings of pair 3, ``rst_dsp_n`` pulsed 6 to 30 cycles after a
  bring-up's CTRL write and during a coefficient load, and all four pairs
  at D = 2, 3 and 4 with a reset and a second bring-up between, on the
  mutated design: no port differed for mutants 13, 16 and 32.
* Every output port hashed at each clk_dsp edge with mutant 26 and 27
  forced on the RTL, in the runs pair_updown, resets, train_restart,
  random_start, regs and slips: the same as without them.

What is open
------------

* ec_top and ec_top_eco miss the release bar on mutants, as the README
  says, and are signed off by the plain run.
* ec_pair and ec_pair_eco pass at 26 of 30, one over the bar; the four
  survivors change nothing that a port of the partition shows.
* The global-route and channel rows of ``signoff/pending`` stand as they
  were.
