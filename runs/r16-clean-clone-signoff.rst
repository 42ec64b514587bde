============================================================
r16: make signoff on a clean clone, base signed off
============================================================

r16 is ``make signoff`` on a new clone of the repository inside the workspace, whose build folder held r13's base
results and r15's timing ECO with their content stamps, so that both were kept; the ECO revision was built anew on
r15's timing ECO. It is therefore not a ``make signoff`` from an empty build folder, which takes about 8.5 hours on
this machine (``runs/r14-release-signoff.rst``).

Attempts
========

- The first attempt began at commit c0e1564. The ECO revision's detailed routing of every net was stopped in its
  third pass by the machine's out-of-memory killer (openroad at 36.0 GB resident), while a Verilator compilation of
  the netlist bench's self-test ran beside it with four compiler jobs. The sign-off steps that followed then began
  to build the ECO revision again beside the base's views, since its stamp was missing; the run was stopped there.
- ``make signoff`` now leaves the ECO revision's steps out when its build fails (``SIGNOFF_ECO=0``), runs each
  revision's gate-level simulations in a chain of its own, and compiles the netlist benches one at a time under a
  lock (commits a80fe97 and 2ab152b).
- The second attempt began at commit a80fe97 on the same build folder; commit 2ab152b, which changes only the
  Makefile's sign-off steps and ``scripts/netlist_bench``, none of them an input of any stage's stamp, was pulled
  into the clone before the sign-off steps began. The figures below are this attempt's.

The ECO revision's build
========================

Sign-off's slack and electrical checks on the base (for its extraction) gave r15's figures: setup +24.7 ps, hold
+7.8 ps. The price rule ECO then created 119 cells (9 of them flops, each on an existing leaf net of ``clk_core``
and in an existing scan chain), buffered 5 of the rule's 181 taps (nets over 200 ps in that extraction: three
``tag_l1`` QN nets of lane 0 at 244.5 to 279.9 ps and two way-hit nets at 204.3 and 250.1 ps), moved or resized no
existing cell, and left 559 nets to route. Routing every net again (100,345 nets, 14 threads) ended with 0
violations after passes at 51,744, 10,506, 8,320, 502, 64, 26, 11, 11 and 0, in 6,276 s. The ECO's own timing
session after routing read setup -19.0 ps at SS on 6 endpoints, hold +12.2 ps at SS and +4.4 ps at FF, and 30 pins
over the slew limit.

Sign-off of the base
====================

``signoff run signoff/fxd.toml --record -j 10`` gave **SIGNOFF PASS** for ``fxd``: 28 checks passed, among them
the lock check, which compared the committed limits with the locked ones and passed (2 of 2); frozen, antenna,
rebuilt, levels, faults and record had nothing to judge (``runs/r16-signoff-excerpt.txt``). The figures are r15's,
on the same database: setup +24.7 ps at SS, hold +7.8 ps at FF, no pin over the slew limit, gatesim 24 of 24,
power 91.92 mW, 100,431 placed cells; ``runs/signoff.csv`` did not change. The run took 2,152 s beside the checks.

Sign-off of the ECO revision
============================

``signoff run signoff/fxd_eco.toml --record -j 10`` gave **SIGNOFF FAIL** for ``fxd_eco``: 23 checks passed
(frozen, equiv, rtl, gatesim, crossings, DRC, LVS, routing and mutants among them), and slack, clocks, electrical,
parasitics, power and IR did not pass (``runs/r16-eco-signoff-excerpt.txt``). Parasitics, power and IR failed only
on the pending rows of r14, which nothing failed under any more: with the lane flops named with escapes (commit
34e6b4f), every net had its parasitics, power read 91.98 mW and IR drop 2.87%. Those rows are removed. The misses:

.. table:: The ECO revision's misses, r14 and r16

   ===========================  ==========================  ===========================================================
   check                        r14                         r16
   ===========================  ==========================  ===========================================================
   slack, setup at SS           +13.5 ps                    -19.0 ps, 6 endpoints (``g_lane[2].u_lane.lowest_l2``)
   hold at FF                   +7.7 ps                     +6.2 ps
   electrical slew              376.6 ps at SS, 335.9 ps    376.1 ps at SS (28 pins); TT and FF pass (301 ps)
                                at FF, 320.4 ps at TT
   clock-pin slew at TT         passes                      97.1 ps at one new flop's CLK (limit 60 ps)
   parasitics, power, IR        fail (bare brackets)        pass
   ===========================  ==========================  ===========================================================

Causes, read from the ECO's own timing session on the routed database (its figures equal sign-off's):

- Setup: the path from lane 2's dictionary read data through the way-hit net ``net8360`` (33 loads, driven by
  ``place8385``) to ``lowest_l2``. The ECO taps that net with one gate and no buffer, since its slew in sign-off's
  extraction of the base was under the 200 ps at which the script buffers a tap. With the tap and the second routing
  of every net the net went from 39.5 to 51.4 fF, and the far load's wire delay grew until the path, at +42.8 ps in
  the base, lost 62 ps. The tap rule reads slew alone, not the slack of the tapped net's paths.
- Electrical: of the 30 pins over the limit in the ECO's own session, 14 are on the ECO's gates, which the script
  places with the synthesized rule's drive strengths and neither sizes nor buffers for their routed length
  (``eco_price_139/B`` 376.1 ps); the rest are QN nets of base flops that the rule taps and scan links beside the
  new flops.
- Clock slew: the script joins each new flop to the leaf net of the nearest sink that has a direct scan link; for
  ``g_lane[3].limit_l2`` that sink stands 31.8 um away, so the leaf's wire reaches that far past its cluster.

The ECO script's ``eco-timing`` probe, which reads placement parasitics, had read +173 ps through the rule on r14's
base; neither that probe nor the script reads the slack of the base paths that a tap loads, nor the slew of the
ECO's own nets as routed. That is the next change: buffer or size by slack and estimated routed load, and choose a
new flop's leaf by the leaf buffer's reach. Each such change costs one more routing of every net, about 1 h 45 min at
14 threads.

The project's own checks
========================

On the base's final netlist: ``scan-flush`` (24 of 24 chains), ``reset-x-check``, ``rc-correlation``, ``measure``
and the self-tests passed, and ``netlist-bench`` passed: the workload with each flop's output 10 ps behind its clock
(commit 2724e04) ran to BENCH PASS. Before that change the same bench at zero delay on r14's final netlist never
had a register write acknowledged; with the delay it also passed on r15's final netlist in a side run (2,504 s at
low priority beside routing; 420 messages accepted, 26,991 cycles). On the ECO revision's: ``scan-flush-eco``,
``reset-x-check-eco``, ``eco-count`` (0 existing cells moved or resized, 119 added, 9 new flops each on a leaf net
of the base tree and in a chain) and its self-test passed, and ``netlist-bench-eco`` passed (the ECO revision's
workload, with its dictionary images, to BENCH PASS).

Not ended: ``netlist-bench-selftest``, the last step of the base's simulation chain, was still running when these
records were committed, and ``make signoff`` had not printed its overall verdict. Its mutant netlist (the flop
behind ``rx_ready`` with its data input cut) compiled for about 30 minutes beside the other runs and had run 13 minutes.
With the flop output delay the simulation ran about 11 cycles a second in the side run beside routing, so a mutant that the bench does not
stop early runs to the script's limit of 5,400 s, which the self-test counts as the failure that it needs; the
self-test therefore takes up to about two hours. That is a weakness of the self-test as changed in r16, listed
here; its verdict on r16 is not known.

Release run of the base
=======================

After the sign-off runs, ``signoff run signoff/fxd.toml --release -j 10 --out build/signoff-release/fxd`` on the
same database gave **SIGNOFF PASS**: 29 checks passed, among them record, which compared the run's 21 figures with
``runs/signoff.csv`` (``runs/r16-release-excerpt.txt``). The ECO revision's release run was not made: its ordinary
run fails.
