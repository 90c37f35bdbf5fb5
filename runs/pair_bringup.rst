Bring-up of a pair with a complete history
==========================================

A hub port that leaves SETUP while its settings writes and history restart
are still queued passed every run of the top's testbench and CI. This
record gives the test that now shows it at the ports of ec_top, and the
runs that were made. No design file changed.

The fault
---------

The *Interface specification* ("Pairs up and down") has the hub write the
partition's settings and a history restart once the gate has been on for 4
cycles and ``pair_ready`` is 1, and broadcast to the pair from the next
frame on. The hub port ``ec_hub_port`` sends one write per cycle, DELAY,
MU_ECHO, MU_NEXT and then CTRL with the restart bit, and leaves SETUP for
ACTIVE in the cycle after the last one (``settings_idle``). A frame that
starts in those 4 cycles is not broadcast to the pair.

With the condition inverted (``tests/cases/faults/setup_leaves_early.patch``)
the port is ACTIVE from the second cycle of SETUP on, and a frame that
starts in the 4 cycles reaches the partition before the restart does. The
partition then takes it with the history that it kept while it was down.
Where that history was complete, the frame makes a replica, and the hub
uses it at the next output, while the pair's history is incomplete again
after the restart. Where the history was incomplete, as at a pair's first
bring-up after ``rst_dsp_n``, the frame only adds to a count that the
restart then clears, and no output changes.

So an output shows the fault only where a pair that had a complete history
is brought up with a frame starting in those 4 cycles. ``pair_updown`` took
pairs down at offsets swept around a broadcast, but wrote every up right
after an output, so that the hub's settings writes came about 16 cycles
after a broadcast. The 16 runs of the testbench before this change (the
bench's twelve, ``held_reset``, ``train_end``, ``adapt_load`` and
``pattern_slip``) were made at 7.142 ns with the fault and a monitor on
the hub ports that printed every frame starting in those cycles. Only d2
started one, at pair 2's first bring-up after ``rst_dsp_n``, where nothing
can show, and all 16 passed. The monitor was not kept.

The test
--------

``pair_updown`` (``tb/ec_top_tb.sv``) now takes pair b (pair 2 at the
bench's default shift) down and up again ten times, each time after its
history is complete. Each up write starts ``S - 25 + k`` clk_dsp cycles
after an output, for ``k = 0`` to 9, where ``S`` is a symbol in cycles (112
at 7.142 ns, 128 at 6.25 ns), so that the writes end at offsets about one
cycle apart around a broadcast. The bench's output check already requires
every output of a pair whose history is incomplete to carry no replica.

For each bring-up the run prints where the up write's last APB edge fell
against the first frame broadcast to the pair and the frame before it, which
it finds from the output at which the replica resumes. It fails unless the
latest frame held back started at most 4 cycles before the earliest one
broadcast, so a sweep that no longer reaches the cycles in which the hub
writes the settings fails. The offsets are counted from the APB edge, whose
place in clk_dsp the synchronizers move by about a cycle, so the run states
no more than that. The run's watchdog went from 5 to 8 ms; it now
simulates 3.6 ms.

Runs
----

Each run is ``make bench-rtl`` with the named design and plusargs, on
commit ``96e4c00``, in a build folder of its own.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - run
     - verdict
     - latest frame held back and earliest broadcast, in cycles after the
       up write
   * - ``+test=pair_updown``, 7.142 ns
     - pass, 4 s
     - 1 and 2
   * - ``+test=pair_updown``, 6.25 ns (ec_top_160)
     - pass, 4 s
     - -2 and 1
   * - ``+test=pair_updown +afe_ns=49.996 +phase_walk``, 6.25 ns
       (ec_top_160)
     - pass, 4 s, 16 of 16 phases met
     - -2 and 0
   * - ``+test=pair_updown``, 7.142 ns (ec_top_eco)
     - pass, 4 s
     - 1 and 2
   * - the fault, 7.142 ns
     - fail at four bring-ups
     - as without it
   * - the fault, 6.25 ns (ec_top_160's sources with it)
     - fail at three bring-ups
     - as without it
   * - the sweep started 35 cycles earlier (``S - 60 + k``), without the
       fault
     - fail
     - -74 and 30

From the log of the fault's run at 7.142 ns::

    [2136097 ns] pair 2 up by a write that ended 2 cycles before its first broadcast and -110 after the frame before
    [2140897 ns] error: output 2367 pair 2 with history incomplete: -4337, expected -13316
    [2347300 ns] pair 2 up by a write that ended 113 cycles before its first broadcast and 1 after the frame before
    [2352100 ns] error: output 2631 pair 2 with history incomplete: -15213, expected -2580
    BENCH FAIL pair_updown: 4 errors, the first: output 2367 pair 2 with history incomplete: -4337, expected -13316

From the run of the moved sweep::

    BENCH FAIL pair_updown: 1 errors, the first: the bring-ups held back no frame close to the first broadcast: latest held back -74, earliest broadcast 30 cycles after the write

The fault is a ``[[fault]]`` of ec_top's sign-off configuration and of its
extra-rules configuration, with the command ``make bench-rtl
BENCH_RUN='+test=pair_updown'`` and the text "with history incomplete".

CI
--

CI on a clean clone of commit ``43e3654`` failed one step of 23,
``make sram-ports``: its train run was stopped at the 400 s time-out of the
checkers, beside the two mutant lanes at a load of about 28 on 15 cores.
The same run then took 206 s alone. Commit ``8538cbc`` gives the runs of
``make sram-ports`` a time-out of their own, 1,200 s, and with it set to
10 s the train run fails with "timed out after 10 s".

CI on a clean clone of commit ``8538cbc``, with an empty HOME and nothing
else running, passed 23 of 23 steps in 2,768 s. Its longest steps were the
mutant lanes, 2,081 s for ec_top and 2,760 s for ec_top_160, and ``make
sram-ports`` took 432 s, of which 425 s were its train run. The mutant
steps gave the survivors of release 1.7: 8, 14, 17, 90 and 92 at ec_top,
and 14, 17, 33, 90 and 92 at ec_top_160.

What was not run
----------------

* One netlist run was made, by hand and not by a make target:
  ``pair_updown`` at 7.142 ns on the synthesized netlists of ec_top and
  ec_pair from the build of the CI run above, with the kit's cell and SRAM
  models and no delays. It passed in about a minute, with the same offsets
  as at RTL (latest frame held back 1, earliest broadcast 2 cycles after
  the up write). The sign-off's gate-level runs, from random starts and on
  the final netlists, and the plain and release runs of the six
  configurations were not made again. Release 1.7's records come from the
  testbench before this change.
* ``pair_updown`` runs only at pair shift 0, so the sweep brings up pair 2
  alone.
