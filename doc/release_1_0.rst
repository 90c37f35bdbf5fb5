Release 1.0
===========

Release 1.0 is the first hand-off of gaylord-ec to chip integration. It is
**not signed off**: both levels pass every timing, electrical, layout, DRC
and LVS check of the sign-off command, and ec_pair is SIGNOFF PASS, but
ec_top's mutant score stays under its bar and two of the project's own
routing targets are missed. The figures are those of run record
ec_top_route_3 and of the ``make signoff`` run from a clean checkout that
run record release_1_0 describes.

What is closed
--------------

* Timing of both levels at every corner and in both modes, on sign-off's
  wires: ec_pair setup +0.844 ns and hold +0.090 ns, ec_top setup +0.333 ns
  (recovery) and hold +0.069 ns. The flow's own slack agrees with sign-off's
  within 1 ps on the paths compared.
* Transition, capacitance and fanout at both levels, with the partition's
  outputs sized for the top's wires.
* Every clock target of the *Clock report*: trunk latency 1.881 to
  1.911 ns, clk_dsp insertion 4.339 ns and skew 0.479 ns across both levels,
  90.2% of clk_dsp registers gated, and the idle ratio at 9.7%.
* Static drop of 2.72 mV on VDD and 2.62 mV on VSS for both levels together,
  fed on every supply pin, against 30 mV.
* DRC and LVS at both levels, with the kit's main rules, as at a release.
* ec_pair's mutant score, 26 of 30, with the partition's own testbench.
* Flat timing, scan shift through every chain and the four-state reset runs
  on the routed netlists.
* The design review rows R1 to R7, R9, R10 and S1, S3 to S5.

What is open
------------

* ec_top's mutants: 24 to 25 of 30 caught against 26. The survivors change nothing
  at the top's ports (``signoff/pending``).
* Global route of ec_top: 65 tracks over the adjusted capacity at the first
  route, where channel B meets the hub. Detailed routing is clean.
* Channel B at 77% of its tracks against the plan's 60% (review row R8).
* Frames that a partition receives closer than 95 cycles lose their replica.
  The hub keeps them at least 104 cycles apart, so ec_top never shows it.
  The RTL is frozen and was not changed.
* Review row S2: no port shows the regional gate closing after the frame.

The *Integration guide* gives the outline, pins, supplies, clocks, budgets,
reset sequencing, scan and the hand-off views (``make handoff``).
