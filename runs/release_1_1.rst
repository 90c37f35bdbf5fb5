Release 1.1, make signoff from a clean checkout
================================================

This run cloned commit ``7a429f3`` into a fresh folder with an empty build
folder and ran ``make signoff THREADS=5``. It rebuilt both levels from the
RTL, ran the sign-off command on each level and then the project's own
checks, ``make checkers`` among them. It took 1 hour 43 minutes (6,202 s) and ended with exit
status 0. The commits after ``7a429f3`` change only documents, notes and
``signoff/pending``. Another ``make signoff`` from a clean clone, of the
release 1.2 work on the same sources, ran beside it, so the machine was
loaded and the times below are long.

.. image:: images/ec_top_routed.png
   :width: 480

The picture is that of run record :doc:`ec_top_route_3`: the rebuilt
layouts are the same (below).

Rebuild
-------

Synthesis gave 18,190 cells for ec_pair and 33,893 for ec_top's own logic,
as before. The clock report checked six inputs against the checksums in
the committed *Clock report* and found the final databases and extracted
wires of both levels unchanged, and every clock figure of the page came
out as committed. The page did change in its idle power table. The
testbench's common start changed in release 1.1 for +test=random_start (the
clocks now start from their declarations, and the resets from each test's
reset sequence), and the workload run on the routed netlists, which gives
the activity, gave 1,055.7 us of activity after its 470 us of start-up in
place of 1,018.0 us (traced later, in `The longer activity window`_
below). Full load reads 123.402 mW of standard cells in place of 123.424,
all pairs down 11.964 mW in place of 11.966, and the ratio stays 9.7%. The page that this run wrote is the one committed with this record.

Sign-off
--------

.. code-block:: text

   ec_pair (signoff run signoff/ec_pair.toml)
   PASS  bench        10 of 10 items passed
   PASS  mutants      2 of 2 items passed
        86.667 % (at least 85), 26 of 30 caught (5 others proved equivalent, 1 set aside)
        95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS ec_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults

   ec_top (signoff run signoff/ec_top.toml)
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
        90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 2 set aside)
        90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 2 set aside)
        survivor 13 (all): u_trainer.u_divider.running stuck at 1
        survivor 16 (all): u_pair3.u_replica.lanes_done[2] inverted
        survivor 32 (all): gen_port[1].u_port.coefficient_hold is never reset
        survivor 90 (control): u_pair2.u_load_port fill slot match stuck at 1
        survivor 93 (control): u_train.wait_count 'wait_count != 2'd3' stuck at 1
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS ec_top: 32 passed; not applicable: frozen, rebuilt

Every other check of both levels passed with the figures of run record
:doc:`ec_top_route_3`; the record checks compare them with
``runs/signoff.csv``. In this run the proof of u_pair3's queue_fill ended
and settled it as equivalent, so ec_top caught 27 of 30; in run
v11_top_func of the same sources it did not end and the score was 26. The
faults check applied the four planted faults of the new checks and saw
each check fail with its message.

The sign-off command's own notes that bear on these verdicts: each level's
mutant and coverage score by its own testbench alone, which binds at a
release, is 83.3% over all modules at both levels (under 85%) and 90% in
control logic; the top's RTL-to-layout check rests 85 of 18,198 compare
points on 20,000 random cycles, not on a proof; and the top's DRC ran the
kit's main rules only (below for the extra ones).

Review row S2
-------------

``make check-gates GATE_RUN='+test=pair_updown'``, run in the same folder
after ``make signoff``, binds the gate checker into that run of the top's
testbench on the RTL, as the sign-off's extra testbench does:

.. code-block:: text

   gate checker: pair 1 cleared by the write from cycle 66465 to 66479 while
   a frame ran, which ended at cycle 66526 (its last SRAM access) before the
   gate closed at cycle 66535
   gate checker: pair 1 set by the write from cycle 66793 to 66807, gate on
   from cycle 66800

Project checks
--------------

.. code-block:: text

   scan_tb: PASS, 2 chains
   scan_tb: PASS, 12 chains
   ec_pair_reset_tb: PASS, 533 checks of 6 outputs
   ec_top_reset_tb: PASS, 2526 checks of 7 control outputs
   checkers: PASS (12 passed, 0 failed)
   clock_report: PASS (58 targets, slow corner, extracted parasitics)
   flat_timing func slow setup_wns 0.333 hold_wns 0.076
   flat_timing func fast setup_wns 2.503 hold_wns 0.034
   flat_timing shift slow setup_wns 12.575 hold_wns 0.076
   flat_timing shift fast setup_wns 17.759 hold_wns 0.034
   idle_power: ratio 9.7% (limit 15%) PASS
   handoff: 26 views in build/handoff, checksums in build/handoff/SHA256SUMS

DRC with the kit's extra rules
------------------------------

``make drc-extra`` ran in the same folder on the GDS of this run, each level
into a folder of its own (``build/drc_extra_pair``, ``build/drc_extra_top``)
from ``signoff/ec_pair_extra_rules.toml`` and
``signoff/ec_top_extra_rules.toml``, which differ from the released
configurations only in ``[decks] extra_rules = true``:

.. code-block:: text

   ec_pair_extra_rules: PASS  drc  3 of 3 items passed, 2447 s
        ran 862 KLayout rules
   ec_top_extra_rules: PASS  drc  3 of 3 items passed, 9906 s
        ran 862 KLayout rules

Both runs found every shape of the database in the GDS. The top's run
takes ec_pair and the SRAM as black boxes, as the released check does, so
the partition's GDS is judged by its own run; neither run checked density.
An earlier run of the top's extra rules, on the working build of commit
``8777749`` with the same layout, had passed too (9,494 s).

CI
--

``.ci/run`` with an empty HOME in another clean clone of commit ``7a429f3``
took 17 minutes 15 seconds and ended with ``11 passed, 0 failed``, while
this run was building. Its top's testbench, coverage and mutant step took
1,027 s, and its mutant scores equal this run's (27 of 30 and 18 of 20 at
ec_top, 26 of 30 and 19 of 20 at ec_pair).

What is open
------------

The project's own global-route and channel targets and the frame-spacing
miss of ec_pair stay in ``signoff/pending``, as run record
:doc:`ec_top_route_3` describes them, and the mutant survivors of both
levels are listed there with the sequence that keeps each from every port.

The longer activity window
--------------------------

Added after the release; no layout, netlist or figure above changed.
``make activity-window`` (commit ``59c88e2``, on the frozen RTL) runs the
workload test twice on the RTL: with the testbench as committed, and from a
copy whose converter strobe phase starts one step on, which is what release
1.0's testbench did. That testbench set clk_afe to 0 in an initial block, so
the clock fell from unknown to 0 at time 0 and the strobe counter took that
edge as a clk_afe cycle; release 1.1 sets the clocks in their declarations,
where no edge falls at time 0. The RTL runs end where the routed netlists'
runs did: at 1,525,699 ns in releases 1.1 and 1.2, and at 1,488.0 us (a
1,018.0 us window) in release 1.0:

.. code-block:: text

   activity-window: committed [468040 ns] link started
   activity-window: committed [468040 ns] first strobe 167 cycles after the prefill
   activity-window: committed [1525699 ns] workload: 1323 outputs checked
   activity-window: shifted [467990 ns] link started
   activity-window: shifted [467990 ns] first strobe 160 cycles after the prefill
   activity-window: shifted [1488046 ns] workload: 1276 outputs checked

The shifted run's log is line for line the log of release 1.0's testbench
on the same RTL (run by hand from commit ``a866201``'s testbench, same seed,
and compared with diff). The strobe one clk_afe cycle later starts the link
50 ns later, so every frame after it stands 50 ns later against the APB
accesses that follow the traffic, and this phase is the only input that
differs between the two runs. The tap comparisons after the traffic, which
read 85 taps over APB (37 of pair 0, 16 of each other pair), took 171.7 us
in place of 132.7 us; the rest of the test took 246.5 us in place of 247.9
us.
The test counts outputs until its last phase ends: 1,323 in place of 1,276,
and the window is 37.7 us longer. The edge at time 0 was a start-up race of
the testbench, not a change in the design, and it changed the idle power
table only through this window and the activity in it.

