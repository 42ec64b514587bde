=====================================================================
r19: both ECOs routed with kept wires, and the rule's flags one gate
=====================================================================

r19 built the timing ECO again, now routing only its changed nets with every other net's wire kept (commit 925e3e3),
then ran ``make signoff`` on a new clone inside the workspace at commit 2d77394, on the same build folder, which held
r13's base stages and the new timing ECO by content stamp. The price rule's flags are now one gate each (commit
dbe0541), and the rule's sizing reads sign-off's extraction for the base's nets (commit c94616b).

The timing ECO with kept wires
==============================

``make eco NUM_CORES=14`` at commit 925e3e3 made sign-off's extraction of the base (r13's routed database), and the
repair on it left setup +40.0 ps and hold +10.8 ps at SS and 0 pins over the 320 ps slew limit before legalization:
223 cells added, 281 resized, 0 moved, 2,036 nets to route and 98,190 routed nets kept.

.. table:: Attempts of the router on the timing ECO's globally routed database (14 threads)

   =======  ==========================================  ===============================================================
   attempt  what was routed again                       result
   =======  ==========================================  ===============================================================
   1        the 2,036 changed nets                      stopped in the first pass (about 10 minutes): DRT-1231, no
                                                        access point for the scan enable pin of
                                                        ``u_control_pipe.g_stage[2].control_q[43]`` (net12481)
   2        the same and net12481                       started as a child of attempt 1's process, which held its own
                                                        design and router in memory: killed for memory at 60% of the
                                                        first pass. The Makefile's fallback, routing every net again,
                                                        began and was stopped by hand.
   =======  ==========================================  ===============================================================

``flow/eco_route.py`` now starts the next attempt in the process's place (``execv``, commit 367e699). The same
database (the output of ``flow/eco.tcl``, which had not changed) was then routed by hand with the Makefile's
commands that follow ``flow/eco.tcl`` in ``make eco-build``:

.. table:: Attempts of the router after the fix

   =======  ==========================================  ===============================================================
   attempt  what was routed again                       result
   =======  ==========================================  ===============================================================
   1        the 2,036 changed nets                      DRT-1231 on the same pin, in the first pass
   2        the same and net12481                       DRT-1231 on the scan enable pin of
                                                        ``u_group_engine.u_contexts.contexts[680]`` (net12681), in the
                                                        first pass
   3        the same, net12481 and net12681             0 violations in 3,442 s, passes at 11,958, 1,301, 774, 58 and
                                                        then 0 violations; 550 of the 98,188 kept wires changed
   =======  ==========================================  ===============================================================

The route and the steps after it took 106 minutes in all, and the stage's stamp was saved. The flow's own extraction
of the routed database read setup +37.7 ps and hold +8.2 ps at SS, setup +177.6 ps and hold +5.6 ps at FF, and one
pin over the slew limit.

Sign-off's slack and electrical checks on it (the first step of ``make eco-final-build`` in the clone, ``signoff run
signoff/fxd.toml --only slack,electrical``) gave:

- slack: PASS, 36 of 36 items; setup +31.1 ps at SS, hold +7.2 ps.
- electrical: FAIL, 11 of 13 items; ``eco_slew_buf20378/A`` at 323.1 ps at SS in both modes, against 320 ps.

The pin is the input of a buffer that the timing ECO's electrical repair put at the loads of net ``_071273_``: its
driver ``_138192_`` (OAI22x1_ASAP7_75t_R, the strongest OAI22 that the flow allows) drives 18.3 fF of wire to it,
30 um away, at 316.3 ps. r15's timing ECO, which routed every net again, had passed electrical in r16's sign-off.

The fix is a scripted stage on the routed database (commit 580dba2): after ``flow/eco_finish.tcl`` extracts the
routed wires, each driver of a net with a pin over 300 ps takes the SLVT flavour of its cell, which has the same
footprint and pins, so that no wire changes (``flow/eco_swap.tcl``). Run by hand on this routed database in a side
folder, it swapped ``_138192_`` (OAI22x1, RVT to SLVT) and ``place12463`` (BUFx5, LVT to SLVT), and the flow's
extraction then read 0 slew violations, with setup and hold unchanged; the scripts of commit f3a6763, which read the
constraints through one shared procedure, gave the same swaps and figures when run the same way. The new stage is an input of both ECOs'
stamps, so the next ``make signoff`` builds the timing ECO and the ECO revision again; r19's clone ran at 2d77394,
before it.

The price rule's flags
======================

On r18 the rule's synthesis, which knows no arrival times, had put lane 2's way hit at the first of four gates
before ``g_lane[2].priced_l2`` (NAND2, OR4, AO21, OAI22: 278 ps at SS as routed). Each flag's next value is now a
module of its own in the patched RTL (``fxd_price_flag``: the held value, or a marked way that hits), which the rule's
synthesis maps apart from the rest, so that the way hit meets only the flag's AO221. The rule grew from 113 to 139
cells. On r16's base, with the base's nets on sign-off's extraction and the rule's own nets on placement estimates,
lane 2's path to ``priced_l2`` read +130.1 ps (a side run of the timer), where the estimates alone read +218.1 ps.
The ECO revision's function checks (``signoff run signoff/fxd_eco.toml --only lock,design,bench,coverage,mutants``)
passed on the patched RTL: design 14 of 14, bench 16 of 16, coverage 3 of 3, mutants 2 of 2 with the same three
survivors as before, all in the base's RTL.

The ECO revision
================

In the clone, the price rule script on the new timing ECO created 318 cells (9 flops, 178 tap buffers, the rule's
gates) and changed no existing cell; 8 flops moved to their clock leaf. Its timing on sign-off's extraction of the
base with the rule's nets on placement estimates read the rule's worst endpoint, ``g_lane[2].priced_l2``, at
+211.6 ps, so no cell was sized. 1,070 nets were left to route and 99,474 routed nets kept.

The router stopped once more on a kept scan enable pin, of ``u_group_engine.u_contexts.contexts[680]`` (net12681,
DRT-1231, in the first pass), and its second attempt, with that net released, ended with 0 violations in 2,716 s
(passes at 6,468 violations and then down to 0); 153 of the 99,473 kept wires changed. The flow's own extraction read
setup +28.6 ps and hold +7.6 ps at SS, setup +176.4 ps and hold +5.0 ps at FF, and one pin over the slew limit.
``make eco-count`` passed: 318 cells added, 0 removed, moved or resized, every new flop on a leaf net of the base's
tree and in a chain (24 chains before and after, 13,922 flops in chains), and 519 nets routed again by its count.

``make signoff`` was stopped here, at its sign-off steps, so that the ECO revision could be signed off first within
the session: the patched RTL's synthesis (``make eco-synth``) and ``signoff run signoff/fxd_eco.toml --record -j 12``
were run by hand in the clone. The base's whole sign-off run, both revisions' hand-off views, the gate-level
simulations of both final netlists (scan flush, reset X check, netlist benches), the self-tests and ``make release``
were not run in r19.

Sign-off of the ECO revision
============================

SIGNOFF FAIL, 27 checks passed (``runs/r19-eco-signoff-excerpt.txt``):

- slack: setup +28.6 ps at SS, the worst endpoint the base's ``g_lane[2].u_lane.opens_l2[3]``; the rule's own
  endpoints are not among the worst paths reported. Hold +6.6 ps. The check failed only on the pending row of r18's
  setup miss, under which nothing failed any more; the row is removed.
- electrical: ``eco_slew_buf20378/A`` at 323.6 ps at SS in both modes, the base's pin above, which the ECO did not
  change. Every other pin passes; the row in ``signoff/pending`` names it.
- lock, placement, size, grid, structure, coverage, bench, crossings, design, equiv, macros, frozen, parasitics,
  corners, mutants, lvs, power (91.99 mW), rtl (28 of 43,642 compare points rest on random cycles), gatesim, ir,
  exceptions, constrained, clocks, sdc, drc, routing and goals passed.

What this settles and what it leaves
====================================

- The rule's setup miss is closed at its cause: one gate after the way hit in place of four.
- Routing only the changed nets works for both ECOs, but the router's pin access in a session of its own misses a
  few kept scan enable pins of the base, and each such pin costs a restart (10 to 25 minutes into the first pass).
- The base's one slew miss with the kept wires has a fix in the scripts (``flow/eco_swap.tcl``) that is not yet
  built into either revision. The next ``make signoff`` builds the timing ECO and the ECO revision again, since the
  new script is an input of both stamps.
