=====================================================
r08: the balanced tree through routing, with CF-1
=====================================================

r08 is the whole flow from synthesis with the RTL change after freeze CF-1 (the last lane's close mask passed on
unregistered), the bottom-up clock balance at the tree on by default (``FXD_CLOCK_BALANCE = 1``, side run E of
r07) and the non-default rule kept on the trunk's nets only. It was run with ``make final NUM_CORES=10``. Two side
runs went with it: the second balance on global-route parasitics inside the global-route hook, and the routed form
of the functional ECO on r05's final database.

Second balance in the global-route hook (side run rbE)
======================================================

r07 had balanced E's global-route database again on global-route parasitics and read the hold miss before repair
fall from -122.7 to -48.0 ps, with the 1,894 new buffers left where the balance put them (on their loads' pins,
not legalized). The same balance was written into the global-route hook (``flow/route_global.tcl``, switch
``FXD_GRT_BALANCE``): the tree routed globally, the balance with the changed clock nets routed again after each
depth, the new buffers legalized (at most 3.6 um moved) and routed again. It was run on E's clock-tree database in
the flow variant ``rbE``, four threads, without the stage's repair:

.. table:: Second balance in the hook, E's clock-tree database, global-route parasitics

   ===========================  ==============  ==============
   figure                       before          after
   ===========================  ==============  ==============
   setup WNS, slow              -547.3 ps       -567.0 ps
   hold WNS, fast               -119.0 ps       -112.2 ps
   hold WNS, slow               -136.1 ps       -155.9 ps
   sink arrivals, slow          655.5 to 832.9  779.9 to 954.3
   chains, buffers              n/a             995, 1,732
   ===========================  ==============  ==============

The hook took 22 minutes. The latest arrival rose by 121 ps while the earliest rose by 124 ps, so the spread
hardly changed (177 to 174 ps): each depth's chains change the routes of the nets around them, and the arrivals
that the next depth balances against are not those that the router gives after it. Why r07's reading from the
global-route database differed so much (-48.0 ps there) was not found; that reading was taken before
legalization and before the last incremental route. The flow does not use the second balance (``FXD_GRT_BALANCE``
unset); r08 ran without it.

Routed functional ECO on r05's final database (side run)
========================================================

``make eco-function ECO_ROUTE=1`` was run on r05's final database at three threads, to try the routing of the
changed nets before the base has a new final database. The script added 90 cells (3 flops), moved or resized no
existing cell, and left 257 nets to route with 96,639 routed nets kept (their guides cleared). The detailed
router's first pass then worked through the whole die: 10% after 8.5 minutes at 15.0 GB and 20% after 15.2
minutes at 25.3 GB, with no violation. Its memory grew with its progress and would have exceeded the machine's 47
GB beside r08's run, so it was stopped at about 25% (28.7 GB). The ECO's routing of 257 nets therefore costs about
as much memory as the full route and needs the machine to itself; it has still not been run to the end.

r08 flow
========

.. table:: Flow stages, ``NUM_CORES`` = 10

   ==========================  ===========  ==================================================================
   stage                       time         result
   ==========================  ===========  ==================================================================
   synthesis to placement      23 min       as r06, with CF-1
   clock tree and its hook     14 min       see below
   global route and repair     21 min       0 overflow; see below
   detailed route              69 min       0 violations after 17 passes, 36.7 GB at most
   fillers, final report, GDS  5 min        extraction with the platform's RC rules, GDS merged by KLayout
   ==========================  ===========  ==================================================================

Clock tree
----------

The balance at the tree put 1,239 chains of 1,810 ``BUFx2`` cells in front of subtrees and sinks in its two passes:
the 13,839 clock pins arrived at 491.6 to 666.0 ps before it, 592.5 to 656.6 ps after the first pass and 617.6 to
692.4 ps after the second. The hook took the non-default rule off 414 nets of the gated trees and left it on 20
trunk nets. Before the hook's repair, setup WNS was -53.80 ps (TNS -0.41 ns) and hold WNS -85.43 ps; the repair
(316 seconds) inserted 10,500 hold buffers and ended at setup -8.19 ps and hold -4.02 ps, with placement parasitics
and a hold margin of 10 ps.

``make clock-arrivals PROBE=base`` on the clock-tree database gave the 13,825 registers of ``clk_core`` arrivals
of 618.6 to 695.3 ps at the slow corner, the mean under each clock gate from 632.2 to 683.1 ps, and 50.7 ps as the
widest spread under one gate (``u_tokenizer.u_align.g_output[3]``, 167 registers, 6 to 12 levels deep). r06's
tree (r07's A) had 477.1 to 702.7 ps and 158.8 ps.

Global route
------------

No overflow, 31.68% of the derated resources used (M2 the fullest at 49.93%), 1,103,357 um of wire (r06: 35.46%
and 1,157,119 um). The repair with global-route parasitics, in the stage's own session:

.. table:: Repair at global route, ``func`` constraints with ``scan_en`` free

   ================================  =============  ======================
   figure                            before repair  after repair
   ================================  =============  ======================
   setup WNS                         -201.7 ps      +0.001 ps
   setup TNS                         -6.79 ns       0
   setup endpoints                   124            0
   hold WNS (with the 10 ps margin)  -147.2 ps      -37.9 ps
   hold endpoints                    1,202          not reported
   ================================  =============  ======================

The setup repair resized 546 cells (399 of them a threshold-voltage swap) and inserted 16 buffers; the hold repair
inserted 128 buffers in 13 minutes and stopped with RSZ-0064 at ``u_tokenizer.u_align.carry_tag_q[7]`` (SI). The
worst setup endpoints before repair were the dictionaries' address pins, as in r05 and r06.

The global-route database read again in a session of its own (``5_1_grt.odb`` with ``5_1_grt.sdc``, parasitics
estimated from its routes) gives other figures: setup -88.3 ps at the dictionary address pins of lane 1 (TNS
-0.91 ns) and hold -73.5 ps at the fast corner. The worst hold paths all end at the field registers of
``u_tokenizer.u_align.g_output[1]``, launched from ``u_tokenizer.u_scan``: their clock passes
``clkbuf_1_0_0_u_tokenizer.u_align.g_output[1].field_clk``, which drives 18 loads and 78.4 fF, most of them the
leaf copies that the hook's leaf split hangs on the branch above each wide leaf, and the hop from it to the far
copy ``clkbuf_split_133`` takes 270.2 ps at the fast corner. That unbuffered branch is the cause left in the
tree: the split keeps every register at its depth, but the branch above it now spans the gate's registers. Why
the stage's own session read hold 36 ps better was not found.

Detailed route
--------------

The router's passes left 49,482, 9,953, 8,271, 761, 200, 79, 64, 53, 35, 34, 19, 6, 2, 2, 1, 1 and 0 violations.
The first two passes took 16 and 17 minutes, the third 12, the fourth 7 and every later one under 2 minutes; the
run took 69 minutes and 36.7 GB at most. r06, with the non-default rule on the 412 gated root nets, had stood at
209 violations after eight passes of up to 51 minutes each. The trunk-only rule is the one change of the router's
input between the two runs besides the tree's own cells, so it is the likely cause of the difference.

Sign-off
========

``signoff run signoff/fxd.toml --record`` (signoff 1.6d) on r08's final database took 14.5 minutes: SIGNOFF FAIL,
with 21 checks passed and slack, clocks and electrical missed. gatesim, rtl, power and ir, which had failed in
r05, pass; the command flagged their pending rows (and those of pulse width, port skew and the scan port buffers)
as having nothing left under them, and the rows were removed.

.. table:: Sign-off of r08 against r05

   ==============================  ==============================  ==============================
   figure                          r05                             r08
   ==============================  ==============================  ==============================
   setup WNS, func, SS             -173.6 ps, 106 endpoints        -86.2 ps, 24 endpoints
   setup TNS, func, SS             -3.67 ns                        -0.87 ns
   hold WNS, FF                    -41.9 ps, 45 endpoints          -59.0 ps, 69 endpoints
   hold WNS, TT and SS             -13.9 ps at TT                  -51.3 ps at TT, -36.3 ps at SS
   min pulse width                 -132.5 ps                       passes
   clock slew at registers, TT     677 ps, 692 pins over 60 ps     313.3 ps, 277 pins over
   electrical slew, SS             688 ps, 364 pins over 320 ps    546 ps, 102 pins over
   port-register skew, clk_core    76.9 ps against 58.8 ps         55.0 ps (sign-off), 37.4 ps slow (measure)
   gate-level bench                every run failed                passes (24 of 25 items, the 25th the pending row)
   rtl proof                       2,229 registers unmatched       passes (27 of 43,615 points on random cycles)
   power on the workload           not measured                    81.49 mW (57.95 mW of it the macros' estimate)
   static IR drop                  not measured                    2.85% (19.9 mV), within 3%
   DRC, LVS, routing               pass                            pass
   utilization                     60.69%                          61.63%
   wire length                     970,458 um                      923,237 um
   ==============================  ==============================  ==============================

The worst setup paths run from ``u_tokenizer.u_align.g_output[1]`` to the address pins of lane 1's dictionary, as
the global-route database read in a session of its own had shown (-88.3 ps there). The worst hold path ends at the
scan input of ``u_tokenizer.u_align.carry_tag_q[7]``, launched from ``g_output[2].field_q[152]``; the other four
paths of the fast corner's hold report end at field registers of ``g_output[1]`` (-38.0 to -34.0 ps). The other
64 failing endpoints at FF were not read one by one. The slew misses are the inputs of the leaf
copies ``clkbuf_split_133`` to ``clkbuf_split_140`` and ``clkbuf_split_230`` and ``231`` (about 545 ps) and the
registers that they drive: the branch nets above them, unbuffered, span the registers of one gate.

The command's lines are in ``runs/r08-signoff-excerpt.txt``. On the same final netlist the project's own checks
passed: ``make measure`` (17 rows, none failed; with the bench log of this sign-off run), ``make scan-flush``,
``make reset-x-check`` and ``make netlist-bench`` (the workload on the final netlist with the kit's cell models).

Timing ECO on the routed database
=================================

``make eco`` read r08's final database, extracted it (setup -86.2 ps at SS, hold -61.1 ps at FF, 24 setup and 89
hold endpoints) and repaired it: 795 new cells and 60 resized, none moved, setup -3.6 ps and hold +4.5 ps before
legalization. With the nets of the cells beside each changed one (1,907 nets) it listed 3,658 nets to route and
kept 97,111 routed ones. The detailed router then ran out of memory twice:

.. table:: Detailed route of the ECO from the routed database

   ==========================  =========  ======================================  ==========================
   kept nets' guides           threads    memory                                  end
   ==========================  =========  ======================================  ==========================
   cleared                     10         34.3 GB at 10 to 20% of the first pass  killed by the kernel, beside
                                                                                   the sign-off run
   kept                        8          21.6 GB at 10%, 33.8 GB at 20%          stopped at its 40 GB limit
   ==========================  =========  ======================================  ==========================

The flow's own detailed route from scratch held 11.4 GB at 10% of its first pass and 36.7 GB at most. Started
from the routed wires, the router's memory grows about ten times as fast with its progress, and the cause was not
found. The stage therefore now strips every signal wire and routes all nets again on their guides
(``FXD_ECO_REROUTE_ALL = 1``), which costs a full detailed route.

Wire RC correlation
===================

``scripts/rc_correlation`` on r08's final database against the sign-off extraction at SS
(``--spef`` of this sign-off run): the flow's per-layer values, fitted to r05, read the total capacitance of the
99,974 routed nets 0.5% high and their resistance 0.1% low (median error per net 9.6% in capacitance and 0.6% in
resistance). Signal nets extracted at 0.1878 fF/um and 46.9 ohm/um with vias, against the flow's 0.1880 fF/um and
45.8 ohm/um; clock nets at 0.1849 fF/um and 43.5 ohm/um, against 0.1792 fF/um and 41.4 ohm/um. The values were
left as they are. Run against the default SPEF path, which held an older run's extraction, the script failed on
6,266 nets it could not match, as it must.

Timing ECO with every net routed again
--------------------------------------

``make eco NUM_CORES=10`` with ``FXD_ECO_REROUTE_ALL = 1`` (the stage's default now) on r08's final database, in
the flow variant ``eco``:

.. table:: Timing ECO, the stage's own extraction (platform RC rules)

   ==============================  ==============  ========================  ==================
   figure                          routed, before  repaired, before routing  routed again
   ==============================  ==============  ========================  ==================
   setup WNS, SS                   -86.2 ps        -3.6 ps                   -30.9 ps
   hold WNS, FF                    -61.1 ps        +4.5 ps                   -3.2 ps
   hold WNS, SS                    -36.3 ps        +10.1 ps                  +9.3 ps
   setup, hold endpoints           24, 89          1, 0                      13, 3
   ==============================  ==============  ========================  ==================

795 cells were added and 60 resized, none moved. The detailed route of all 100,760 signal nets took 58 minutes
(49,644 violations after the first pass, 0 at the end, 37.9 GB at most), and the final report and GDS steps ran
after it. Routing every net again moved the slack: setup lost 27 ps against the repaired estimate, since the
dictionary paths were routed anew. The ECO database was not signed off before this record was written; whether
it replaces the base database as the design's final one is open.

The ECO's database was then signed off in a side configuration that names it in place of the base database
(``runs/r08-eco-signoff-excerpt.txt``; the run was still going when this record was written, and the lines there
are those it had printed). Against r08's base database:

- setup -30.9 ps (13 endpoints, the dictionary address pins of lane 0) and hold -1.2 ps at FF (2 endpoints), from
  -86.2 and -59.0 ps; the electrical slew miss stands as before (543 ps, 100 pins), since the ECO leaves the
  clock tree alone;
- but drc fails: 23,264 markers of V1.M2.EN.2, 2,698 of M3.S.6, 466 of M2.S.6 and a few more, where the base
  database had none, and 10 wires, vias or pins of the database are missing from the GDS (lvs and drc).

The ECO's ``detailed_route`` call does not pass the flow's via-in-pin layers and process node
(``VIA_IN_PIN_MIN_LAYER``, ``VIA_IN_PIN_MAX_LAYER``, ``dbProcessNode``), which the flow's own routing step adds;
that difference is the likely cause of the new markers, not yet proven. The base database therefore stays the
design's final one.
