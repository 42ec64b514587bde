=======================================================
r18: the ECO revision routed with the base's wires kept
=======================================================

r18 rebuilt the ECO revision by hand on r16's build folder, with the script of commit 4b6d2b4: no base driver sized,
the rule's cells sized on its own paths, and the detailed route keeping every other net's wire
(``flow/eco_route.py --keep-wires``). The steps were the commands of ``make eco-final-build`` after its sign-off
extraction of the base, which r17 had made from the same database: the price rule script with routing, the router,
``flow/eco_finish.tcl`` and the flow's final report. ``make`` was not used, because ``flow/eco_route.py`` is an
input of the timing ECO's stamp too, and ``make`` would have built the timing ECO again first (2 hours).

The ECO script
==============

The script created 296 cells (9 flops, 178 tap buffers, the rule's gates, 4 buffers from ``repair_design``) and
changed no existing cell. The sizing of the rule's cells on paths short of 80 ps found none: on placement
estimates the rule's worst endpoint, ``g_lane[2].priced_l2``, read +125.2 ps, the same path that r17 routed at
-88.0 ps. Placement estimates do not see the base's routed wires (88.4 ps on the dictionary's ``rd_out[103]`` wire
in the base's own extraction), so this sizing is blind to the path that needs it. 999 nets were left to route and
99,523 routed nets kept.

The router with the base's wires kept
=====================================

The detailed router, given a database whose unchanged nets keep their wires, marks those nets as routed and runs
its first three passes in its incremental mode, which routes only the nets without a wire; later passes rip up
only around violations. A gcd-sized trial showed every kept wire unchanged after the first three passes.

.. table:: Attempts of the router on r18's globally routed database (14 threads)

   =======  ==========================================  ===============================================================
   attempt  what was kept                               result
   =======  ==========================================  ===============================================================
   1        every net with a wire (99,523)              stopped in the first pass: DRT-1231, no access point for the
                                                        scan enable pin of u_csr_core.g_displacement[30].entry_value[4],
                                                        36 um from any new cell
   2        the same, after ``pin_access`` released     ``pin_access`` found a preferred access point on every standard
            nets with a pin without an access point     cell pin of a kept net (on macros none are stored), so nothing
                                                        was released; stopped by hand before the first pass failed
   3        every net but net12369, that pin's net      0 violations in 2,605 s, passes at 4,661, 416, 258, 8 and 0
                                                        violations; 151 of the 99,522 kept wires changed, in the
                                                        passes that repair around violations
   =======  ==========================================  ===============================================================

The same pin had stopped the router on r17's database in the same way (a trial outside the flow), so the miss is
the base's and not the ECO's: the router's pin access in a session of its own finds no access point there, while a
route of every net, which r16 and r17 made, never reports it. ``flow/eco_route.py --keep-wires`` now collects the
pins that DRT-1231 names, and routes again in a new session with their nets released, up to three more times.

Results
=======

Routing every net again took 6,354 s in r17 and 6,276 s in r16. With the base's wires kept, the router took 2,605 s
(43 minutes) at 38.3 GB peak, of which pin access for the whole design took about 6 minutes and each of the first
three passes 10 to 20 minutes, since they still visit every window of the die.

The flow's own extraction after routing (``flow/eco_finish.tcl``) read::

   ECO routed: slow setup -69.6 ps hold 10.7 ps; fast setup 178.0 ps hold 6.1 ps; setup endpoints 1, hold endpoints 0
   ECO routed: 0 slew, 0 capacitance violations

.. table:: The ECO revision in the flow's extraction, r17 and r18

   ==========================  ============================  ============================================
   figure                      r17 (every net routed again)  r18 (the base's wires kept)
   ==========================  ============================  ============================================
   setup at SS                 -88.0 ps, 3 endpoints          -69.6 ps, 1 endpoint (next worst +20.1 ps)
   hold at FF                  -12.3 ps, 1 endpoint           +6.1 ps
   pins over the slew limit    0                              0
   existing cells changed      75 resized                     0
   detailed route              6,354 s                        2,605 s
   ==========================  ============================  ============================================

The one endpoint left is the rule's own path to ``g_lane[2].priced_l2``, as in r17. Its cells after the way hit were
never sized, because the sizing read placement estimates (above)::

   g_lane[2].u_dictionary.u_macro/rd_out[103] to _104475_/A (wire)     91.0   879.0 v
   place8186/Y (BUFx5_ASAP7_75t_L)                                      57.4  1338.6 ^
   eco_price_tap_167/Y (BUFx2_ASAP7_75t_R)                              65.0  1405.1 ^
   eco_price_194/Y (OR4x1_ASAP7_75t_L)                                  88.8  1538.2 v
   eco_price_196/Y (AO21x1_ASAP7_75t_L)                                 87.7  1633.8 v
   u_decision.u_price_rule.g_lane[2].priced_l2$_DFF_P_/D                      1683.2 ^   slack -69.6

The tap buffer, the OR4 and the AO21 take 241 ps between them at x1 and x2 drive. The next change is to size the
rule's cells on a timer that reads sign-off's extraction for the base's nets and estimates only for the rule's own,
and to leave a flop at its logic where its leaf is near enough for the clock-pin slew.

Sign-off
========

``signoff run signoff/fxd_eco.toml --record -j 12`` on r18's database gave **SIGNOFF FAIL** for ``fxd_eco``, 26
checks passed (``runs/r18-eco-signoff-excerpt.txt``). Frozen, equiv, rtl, gatesim, crossings, DRC, LVS, routing,
power (91.99 mW), IR and mutants passed, and hold passed at +7.6 ps. Slack stayed open on its pending row: setup
-69.6 ps at SS on the one endpoint above, the same figure as the flow's extraction. Electrical and clocks failed only
because nothing failed under their pending rows any more: no pin is over the slew limit at any corner, and no clock
pin is over 60 ps at TT, the moved flops included. Those two rows are removed, so that the ECO revision now stands
open on setup alone.

.. table:: The ECO revision's sign-off, r16 and r18

   ==========================  ==============================  ============================================
   check                       r16                             r18
   ==========================  ==============================  ============================================
   setup at SS                 -19.0 ps, 6 endpoints           -69.6 ps, 1 endpoint
   hold at FF                  +6.2 ps                         +7.6 ps
   electrical slew             376.1 ps at SS on 28 pins       no pin over
   clock-pin slew at TT        97.1 ps on one pin              no pin over
   cells added, changed        119, 0                          296, 0
   ==========================  ==============================  ============================================

The run began at 14:48 and took 1,636 s. It was run by hand on the files that ``make eco-final`` writes, not from
``make signoff``; the base's verdict is r16's, on the same database.

What failed or went unchecked
=============================

- The rule's sizing on placement estimates found nothing to size (above).
- ``scripts/eco_count`` on r18's placed database passed (296 cells added, 0 moved, 0 resized, every new flop on a
  leaf net of the base tree and in a chain), run by hand. The ECO revision's scan flush, reset X check and netlist
  bench were not run on r18's netlist.
- Nothing here comes from a ``make signoff``: the ECO revision's build and its sign-off were run by hand.
- The trial on a small design that showed the router keeping its wires was made outside the repository, and its
  files are not kept.
