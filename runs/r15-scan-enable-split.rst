=====================================================
r15: timing ECO with long nets split, base sign-off
=====================================================

r15 is ``make signoff-fxd NUM_CORES=14 RELEASE_SIGNOFF_CORES=14`` on a clean clone of commit d9b5e1a, whose build
folder held a copy of r13's base results with their content stamps (so the base was kept as r13 built it). The
timing ECO was built again with one change since r14: the slew fix's fallback splits every load of a net that stays
over the aim into groups of at most 12, each behind a buffer at its centre, where r14's buffered only the loads over
the aim (``runs/r14-release-signoff.rst``). Then the base's hand-off views and its sign-off run. The ECO revision
was not built in r15.

The timing ECO
==============

Sign-off's slack and electrical checks on the base gave r13's figures again (setup -22.2 ps, hold -8.3 ps), and the
repair read what r14's had read up to the fallback: 410 pins over the 300 ps aim, 108 after ``repair_design``, 26
drivers sized up. The fallback then gave 4 nets 12 buffers (r14: 5): ``net12678``, the scan enable net of 63 loads
whose far loads r14 signed off at up to 323.7 ps at FF, now has 8 buffers of 8 loads each, at x = 45.8 to 91.1 um
along it. After the repair: setup +40.0 ps and hold +10.8 ps at SS, hold +10.0 ps at FF, 0 pins over 320 ps; 223
cells added, 281 resized, 0 moved, 2,036 nets to route. Routing every net again (100,226 nets, 14 threads) ended
with 0 violations after passes at 51,462, 10,274, 8,788, 410, 34, 7, 2, 2 and 0, in 6,934 s. The ECO's own session
after routing read setup +24.7 ps and hold +11.0 ps at SS, hold +6.3 ps at FF, and no pin over the slew or
capacitance limit.

Sign-off
========

``signoff run signoff/fxd.toml --record -j 14`` on the timing ECO's database gave **SIGNOFF PASS**: 27 checks
passed, and lock, frozen, antenna, rebuilt, levels, faults and record had nothing to judge
(``runs/r15-signoff-excerpt.txt``). The lock check was not applicable because the clone stood outside the
workspace, with no locked limits beside it; the specification's limits that the run applied are the committed
copies in ``signoff/``. The run took 25 minutes.

- electrical: 13 of 13 items, no pin over the 320 ps slew limit at SS, TT or FF (r14: 8 pins at FF, up to
  323.7 ps, all on ``net12678``).
- slack: setup +24.7 ps at SS, +126.5 ps at TT, +172.9 ps at FF; hold +17.5 ps at SS, +16.3 ps at TT, +7.8 ps at FF;
  the same in mode ``shift``.
- clocks (clock-pin slew 31.7 ps at TT), gatesim (24 of 24), rtl, equiv, power (91.92 mW), IR drop (2.87% on VDD,
  2.18% on VSS), DRC, LVS, routing, mutants (28 of 30 and 18 of 20, with the bench of commit d9b5e1a) and goals
  passed; 100,431 placed cells, 64.69% utilization.

What r15 is not: ``make signoff`` from an empty build folder. The base's stages came from r13 by content stamp, the
ECO revision was not built on this timing ECO, and the project's own checks of the final netlist were not run in
r15. The signed-off database is ``build/flow/results/asap7/fxd/eco/6_final.odb`` of r15's build folder, made from
committed files at commit d9b5e1a; ``make signoff`` at a later commit keeps it while the base's and the timing ECO's
inputs are unchanged in content.
