Release 1.2
===========

Release 1.2 mends a fault of the released ec_pair by a functional ECO on its
routed layout, as a released block is mended: the partition is not rebuilt.
The RTL, scripts and databases of release 1.1 stay as they were, and
``make signoff`` still rebuilds them and signs them off before it applies
the ECO and signs off the patched levels (run records
``ec_pair_eco_function`` and ``release_1_2``).

The fault
---------

A frame that ec_pair accepted 91 + D to 94 edges after the one before gave
no replica: the last frame's replica valid cleared the replica's busy flag
at or after the edge at which the new frame set it (*Design review*, row
S6). The hub keeps frames at least 104 cycles apart, so ec_top never showed
it, but the partition broke its own interface: a broadcast is either
ignored with STATUS.overrun while a frame runs, or accepted with exactly one
replica pulse. The *Interface specification* now gives the partition's
answer at every spacing.

What changed since 1.1
----------------------

* ``eco/ec_pair_frame_spacing.patch``: the replica clears its busy flag on
  valid only while no frame runs, and the partition's testbench sends
  frames at any spacing, with its run +test=spacing in the sign-off list.
  ``make`` applies it to a copy of the sources in ``build/eco/src``; the
  committed RTL and testbench are those of release 1.1.
* A scripted ECO stage (``make eco-function-ec_pair``) on the released
  routed partition: synthesis of the patched copy with the released
  script, the changed register inputs found by value, their cone copied
  into the routed database, the dead gate removed, the new gate placed next
  to the register it drives with every other cell locked, the touched nets
  routed again, antennas checked, fill restored and a new GDS streamed.
  One cell added, one removed, none resized, six nets rerouted by the
  script (eight in the sign-off command's count, with the removed gate's
  net and one neighbour).
* Sign-off configurations of their own for the patched partition
  (``signoff/ec_pair_eco.toml``: the released limits, a frozen check
  against the released routed database, equivalence against the patched
  synthesis, and goals for the size of the change) and for the top with
  the patched partition (``signoff/ec_top_eco.toml``: the released top's
  layout, the patched partition's LEF, timing views and GDS, a newly
  merged GDS, and its levels check on the patched partition's run).
* Flat timing, the clock report and idle power across both levels, the
  scan shift and four-state reset runs, and the partition's testbench on
  the routed netlists, all rerun with the patched partition.
* Hand-off views with the patched partition (``make
  handoff-ec_pair_eco``), with a file that names the patched views.

What is closed
--------------

* The frame-spacing fault of ec_pair (review row S6): the run +test=spacing
  passes in the patched partition's sign-off and on its routed netlist,
  and fails on the released RTL and netlist.
* A ``make signoff`` from a clean checkout gave SIGNOFF PASS for ec_pair,
  ec_top, the patched partition (ec_pair_eco) and the top with it
  (ec_top_eco), with every project check passing and exit status 0 (run
  record release_1_2). CI passed in 16 minutes 41 seconds on the same
  commit.

What is open
------------

* Global route of ec_top: 65 tracks over the adjusted capacity at the first
  route, where channel B meets the hub. Detailed routing is clean. The
  top's layout is the released one.
* Channel B at 77% of its tracks against the plan's 60% (review row R8).

The mutant survivors of each level are listed in ``signoff/pending`` as in
release 1.1.
