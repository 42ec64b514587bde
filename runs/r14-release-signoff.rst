===================================================================
r14: the release build's ECO revision and both sign-off runs
===================================================================

r14 is ``make signoff`` again on r13's clone and build folder, with the clone moved to commit af77556 (the flow's
Makefile run serially, and the ECO revision built alone before the sign-off runs) and then, before the sign-off runs
began, to commit 3241223 (``signoff/pending`` emptied: its rows were r09's and r11's figures, on databases since
rebuilt). The base and the timing ECO were kept by their content stamps, as r13 had built them; the target built
the ECO revision, the hand-off views of both revisions, ran the sign-off command on each (``--record``, 10 threads)
and the project's own checks of both final netlists. It ran from 20:42 to about 00:00 on the machine of r13.

The clone lay outside the workspace, so the sign-off command's lock check found no locked limits beside it and
was not applicable in either run; the specification's limits that the runs applied are the committed copies in
``signoff/``.

The ECO revision
================

The price rule ECO (``eco/price_rule.tcl``) on the timing ECO's routed database placed 114 cells, 9 of them flops on
existing leaf nets of the ``clk_core`` tree and in existing scan chains (chains 7, 8 and 9 grew to 602, 604 and 606
flops), moved or resized no existing cell, and left 548 nets to route. Routing every net again on its guides
(``flow/eco_route.py``, 14 threads) ended with 0 violations after one round and 0 antenna violations, in 6,523 s,
at a peak of about 37 GB. The stage took 2 hours 4 minutes to its stamp; the views of both revisions 3 minutes.

``make eco-timing`` (added in this run, ``scripts/eco_timing.tcl``) read the ECO's placed database before routing
at the slow corner on placement parasitics: worst setup +1.6 ps over the whole design, as on the base, and +189.9 ps
through the rule's flops and gates (the rule's own flops from +210.4 ps); r09's rule had -497.1 ps on its own path.

Sign-off of the base: SIGNOFF FAIL, electrical only
===================================================

``signoff run signoff/fxd.toml --record`` on the timing ECO's database took 26 minutes
(``runs/r14-signoff-excerpt.txt``). 26 checks passed and one failed:

- electrical: 8 pins over the 320 ps slew limit at FF, in both modes, and none at SS or TT. The worst is 323.7 ps at
  ``eco_slew_buf20380/A``, then the scan enable inputs of 7 group-context clock gates (``g_context[25]``, 15, 26,
  31, 1, 21 and 5) from 322.9 ps down to 320.5 ps. All 8 are loads of one net, ``net12678``: a scan enable branch of
  63 loads spread 56 um from x = 41 to 97 um, driven from its east end by the placement stage's buffer
  ``load_slew12703``, which the timing ECO had sized up from BUFx16f to BUFx24. Of its loads, the ECO's repair had
  read 2 over the 300 ps aim and given those 2 a buffer of their own (``eco_slew_buf20380``, at the west end); the
  other 61 stayed on the long wire under the aim in the ECO's reading, and routing every net again took 7 of them
  and the new buffer's input past 320 ps in sign-off's extraction at FF. r11 had 31 pins over at FF on two such
  nets; r14 has 8 on one.
- slack passed every item: setup +26.3 ps at SS, +124.2 ps at TT, +172.2 ps at FF in mode ``func``; hold +16.3 ps
  at SS, +15.6 ps at TT and +8.0 ps at FF, the same in mode ``shift``.
- clocks passed (clock-pin slew 31.6 ps at TT against 60 ps), as did gatesim, rtl, equiv, power (91.92 mW on the
  workload), IR drop (2.87%, 20.1 mV), DRC, LVS, routing, mutants (28 of 30 and 18 of 20) and goals.

Cause and fix: the repair's fallback buffered only the loads over the aim, and left a long net's other loads on it.
``flow/eco_procs.tcl`` now splits every load of such a net into groups of at most 12, each behind a buffer at its
centre (commit d9b5e1a). On r14's base the repair then gives ``net12678`` 8 buffers of 8 loads, with setup
+40.0 ps and hold +10.8 ps at SS before routing, as before; r15 routes and signs it off.

Sign-off of the ECO revision: SIGNOFF FAIL
==========================================

``signoff run signoff/fxd_eco.toml --record`` took 32 minutes (``runs/r14-eco-signoff-excerpt.txt``). 24 checks
passed, among them slack (setup +13.5 ps, hold +7.7 ps), frozen (macros, clock tree, placement, pins and outline of
the base kept), equiv, rtl, gatesim, clocks, DRC, LVS and routing. Four failed:

- parasitics: 33 of 100,333 loaded nets have no or partial parasitics at each corner; power and IR stopped with
  "the parasitics do not fit the layout (instance ``u_decision.u_price_rule.g_lane\[2\].priced_l2$_DFF_P_:SI`` not
  found)". The ECO script named its 8 lane flops with bare brackets, where the flow's registers carry escaped ones
  in the database; extraction then wrote them in the SPEF under names that the reader does not find, so the nets
  on those flops' pins lose their parasitics. The flow's own report and timing views of the revision show the same
  (STA-1650, 190 warnings each). The script now escapes the brackets (commit 34e6b4f): on r14's base it gives the
  same placement, chains and leaves, and renaming the 8 flops on r14's routed database reads its SPEF without a
  warning. The revision has not been built again with it.
- electrical: at FF 15 pins over, up to 335.9 ps, all on ``net12678`` of the base (above), which routing every net
  again moved further; at SS 6 pins, up to 376.6 ps: the QN net of ``g_lane[0].u_lane.tag_l1[8]``, an SDFHx1 whose
  scan link runs 55 um west to ``u_csr_core.g_displacement[34].entry_value[7]/SI``, to which the ECO adds one more
  load 12 um east (``eco_price_182/C``); and ``_125793_/B`` at 322.0 ps, on net ``_061566_``, which the ECO does not
  touch and which sign-off's extraction of the base read at 301.1 ps: routing every net a second time moved it by
  21 ps. The ECO script repairs no slew, and its placement estimate read the tapped net at 226.9 ps against 274.3 ps
  as routed in the base, so an estimate-based check in the script would not have found it. The script now reads
  the slew of each net that it taps from sign-off's extraction of the base (``make eco-final`` runs the slack and
  electrical checks on the base's final database first), and gives the rule its own buffer at the driver of any
  such net over 200 ps (commit 3fb78ca): on r14's base it buffers 4 taps (289.2, 274.3, 246.6 and 238.1 ps), places
  118 cells and moves none, and the rule's paths keep +173.2 ps of setup on placement parasitics. The net that
  moved by itself is not addressed: the timing ECO's 300 ps aim leaves 20 ps for one routing of every net, and the
  revision routes every net a second time.

The project's own checks
========================

On the base's final netlist ``rc-correlation``, ``scan-flush`` (24 chains) and ``reset-x-check`` passed, and
``make measure`` wrote 17 rows with none failed: 64.68% utilization, 100,434 placed instances, 7.12% SLVT cells,
port-register skew 35.9 ps at SS and 19.2 ps at FF for ``clk_core``. On the ECO revision's netlist ``scan-flush``,
``reset-x-check`` and ``eco-count`` passed (114 cells added, 0 moved or resized, 9 new flops on leaf nets of the
tree and in chains), and ``eco-count-selftest`` failed on both defects, as it must.

``make netlist-bench`` and ``make netlist-bench-eco`` failed: their workload runs ran past the script's limit of
1,200 s beside the sign-off runs on this machine. With the limit at 5,400 s, ``scripts/netlist_bench`` on the base's
final netlist, run again beside the next run's routing, ended after 4,089 s (68 minutes of simulation) with BENCH
FAIL: the register port never acknowledged a write. The first, to 0x3088, timed out at cycle 25,591, and every
later one timed out in turn until the watchdog at 600 us. Sign-off's gatesim runs of the same bench on the same
netlist, with cells from Liberty, pass (24 of 24). The check simulates the kit's Verilog cell models in Verilator at
zero delay, where a clock gate's latch and the flops that it clocks can race (the sign-off command's own help names
that race); that is the first suspect, not shown. r08's netlist had passed this check. This is a listed miss of the
project's own check; ``signoff/pending`` takes only the command's checks, so it stands in the README and here.
