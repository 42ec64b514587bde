==========================================================
r17: the ECO revision rebuilt against r16's misses, stopped
==========================================================

r17 is ``make signoff`` on a new clone at commit a4280a9, on the build folder of r16, so that the base (r13) and the
timing ECO (r15) were kept by content stamp and only the ECO revision was built anew. The price rule script had four
changes against r16's three misses (commits c82ef33 and a4280a9):

- every tap of the rule on an existing net goes behind a buffer of its own at the net's driver, the factors of a
  way hit included (r16 left lane 2's way-hit net net8360 unbuffered, and lost 62 ps on it),
- the drivers of existing nets over 270 ps in sign-off's extraction of the base are sized up, unless their hold
  slack is under 30 ps (r16's reroute of every net took three such nets over 320 ps),
- a new flop further than 3 um from the nearest pin of its clock leaf moves to that pin (r16's
  ``g_lane[3].limit_l2`` stood 31.8 um from its leaf, clock-pin slew 97.1 ps at TT),
- ``repair_design`` sizes and buffers the rule's own nets at 220 ps and 80 um, with every existing net marked
  dont_touch (r16: 14 of the 30 pins over the slew limit were on the rule's own gates).

The run was stopped during the base's sign-off, before any sign-off of the ECO revision, because the ECO revision's
own timing after routing already missed by far; the machine was needed for the next attempt (r18).

The ECO revision's build
========================

The script created 292 cells (9 flops, 178 tap buffers, the rule's gates, 4 buffers from the repair) and sized 75
existing drivers; 3 drivers over 270 ps were left, having no stronger cell of their kind. All 9 new flops moved to
their leaves, which had stood 3.3 to 29.1 um away. ``eco_count`` passed: 296 cells added, 0 moved, 75 resized,
every new flop on a leaf net of the base tree and in a chain. Routing every net again (100,522 nets, 14 threads)
ended with 0 violations in 6,354 s.

The flow's own extraction after routing (``flow/eco_finish.tcl``) read::

   ECO routed: slow setup -88.0 ps hold -14.9 ps; fast setup 177.5 ps hold -12.3 ps; setup endpoints 3, hold endpoints 1
   ECO routed: 0 slew, 0 capacitance violations

.. table:: The ECO revision in r16 (sign-off) and r17 (the flow's extraction)

   ==========================  ==============================  ============================================
   figure                      r16                             r17
   ==========================  ==============================  ============================================
   setup at SS                 -19.0 ps, 6 endpoints           -88.0 ps, 3 endpoints
   hold at FF                  +6.2 ps                         -12.3 ps, 1 endpoint
   pins over the slew limit    28 at SS                        0 at either corner
   cells added, changed        119, 0                          296, 75 resized
   ==========================  ==============================  ============================================

Causes
======

The worst setup path runs from lane 2's dictionary through the way-hit net of ``place8186`` (29 loads) and the tap
buffer ``eco_price_tap_167`` to ``u_decision.u_price_rule.g_lane[2].priced_l2``, which had moved 23.6 um to its
leaf. The tap buffer (BUFx2, 63.7 ps) and the rule's x1 gates after it, on wires to the moved flop, were never sized
for timing. The wire from the dictionary pin ``rd_out[103]`` to its first gate took 99.4 ps, where the base's own
extraction reads 88.4 ps on it. On placement estimates the endpoint read +68.7 ps, so the estimate missed this path
by 157 ps, most of it on the base's routed wires (the read-data wire alone by about 80 ps)::

   g_lane[2].u_dictionary.u_macro/rd_out[103] (fakeram_256x128)    239.8  786.7 v
   _104475_/A (XOR2x2_ASAP7_75t_R)                                   99.4  886.1 v
   place8186/Y (BUFx5_ASAP7_75t_L)                                   56.7 1340.9 ^
   eco_price_tap_167/Y (BUFx2_ASAP7_75t_R)                           63.7 1409.1 ^
   eco_price_196/Y (AO21x1_ASAP7_75t_L)                              91.4 1637.0 v
   u_decision.u_price_rule.g_lane[2].priced_l2$_DFF_P_/D                  1700.4 ^   slack -88.0

The hold miss is the base sizing's own: ``g_lane[1].u_lane.field_type_l2[0]``, sized from SDFHx1 to SDFHx4 because
its QN net was over 270 ps, now reaches the scan input of ``field_type_l2[1]`` 12.3 ps early at FF. Its hold slack in
the base's extraction was over the 30 ps guard, which did not foresee the faster clock-to-output of a cell four
times the size. Sizing base drivers is therefore dropped.

The pins over the slew limit are gone in the flow's extraction, and the moved flops' clock pins were not timed at
TT, since the sign-off run was stopped.

What failed or went unchecked
=============================

- ``make eco-count-selftest`` failed. The count did fail on the 201 moved cells, as it must, but the line read
  "276 moved or resized" with the 75 resized cells, and the Makefile looked for "201 moved". The Makefile now
  matches the count's line whatever the resized cells add (commit 4b6d2b4).
- No sign-off verdict: the base's sign-off run was stopped at 13:10 with the rest of ``make signoff``, and the ECO
  revision's was never started. The base database is r16's, whose verdict stands.

Next
====

The next attempt (r18) keeps the base's wires, since a second routing of every net gives the base's nets wires that
its sign-off never timed (11 ps more on the read-data wire above). The router keeps every other net's wire as its
initial routing (``flow/eco_route.py --keep-wires``), and no base driver is sized. The rule's cells on its paths
short of 80 ps are sized up, but on placement estimates, which read this path 157 ps too well, so that sizing found
nothing to do in r18.
