======================================================================
r10: clock gates split at their registers, and the price rule per lane
======================================================================

r10 is the whole flow from synthesis with one change to the clock-tree stage: every clock gate is split by its
registers' placement before the tree is built (``flow/cts_pre.tcl``). The functional ECO ``fxd_eco`` was built on
r10's routed database with the price rule's flags kept per lane (``eco/rtl.patch``), and routed with every other
net held. It was run with ``make final NUM_CORES=10`` on a new machine, whose build folder started empty, so the
stages before the tree are r08's, made again from the same files.

Cause
=====

r08 and r09 failed clock slew (313.3 ps against 60 ps at TT, 277 pins), electrical slew (546 ps against 320 ps at
SS, 102 pins) and most of their hold misses on one cause. A clock gate of the netlist clocks a whole register bank,
up to 1,000 registers that the placer spreads over up to 150 um. The tree builder clusters a net's sinks only when
it has many, so under a gate it left leaf buffers up to 110 um from their registers, and the clock hook's leaf split
(``flow/cts_post.tcl``) then hung copies of a wide leaf's buffer on the branch net above it, unbuffered, across the
gate's registers (``scripts/clock_leaves`` on r08: 178 leaf buffers 15 to 110 um from their registers).

Change
======

Before the tree is built, each gate's registers are split into groups of at most 16 within 20 um (half-perimeter),
as the leaf split groups them. The first group keeps the gate, and each other group gets a copy of it with the same
clock, enable and test enable. Each gate is placed at its group's centre and sized by its load (``ICGx2`` up to
eight registers, ``ICGx3`` above). The tree builder then takes the gates' clock pins as sinks of the register tree,
and every gated net is a few um long. The copies compute the same gated clock, so the function is unchanged: the
sign-off command's equiv and rtl checks pass on the clock-tree netlist (a side run of ``--only equiv,rtl`` on
``4_1_cts.odb``; rtl notes that 28 of 43,615 compare points rest on random cycles). The copies share their gate's
enable net, which then reaches up to 63 gates (1,127 ps of slew on one of them before repair), so the hook repairs
slew, capacitance and fanout (``repair_design``) before it repairs timing.

Clock tree on the same placement
================================

Two side runs of the clock-tree stage on r10's placement, without repair (``make cts-probe FXD_CTS_NO_REPAIR=1``):
``ctsA`` with the gates as they are (r08's tree), ``ctsK`` with the gates split. Placement parasitics with the
fitted clock-wire RC; clock slew at the typical corner by ``make clock-slew`` (``scripts/clock_slew.tcl``), arrivals
at the slow corner by ``make clock-arrivals``, cell placement by ``scripts/clock_leaves``.

.. table:: Clock tree before repair, r10's placement

   ==============================================  ===================  ===================
   figure                                          ctsA (gates whole)   ctsK (gates split)
   ==============================================  ===================  ===================
   clock gates                                     204                  2,081
   clock nets                                      4,892                9,694
   leaf nets split by the hook                     575 (814 copies)     40 (57 copies)
   clock pins over 60 ps at TT                     410                  0
   worst clock-pin slew at TT (ps)                 189.9                52.0
   leaf buffers over 15 um from their loads        178                  8
   buffers over 10 um from their clock gate        4                    0
   balance chains (buffers)                        1,239 (1,810)        547 (641)
   register arrivals at SS (ps)                    618.1 to 695.6       563.4 to 629.3
   widest spread under one gate (ps)               50.7                 38.3
   setup WNS at SS before repair (ps)              -53.8                -281.1
   hold WNS before repair (ps)                     -85.4                -82.4
   ==============================================  ===================  ===================

The setup miss of ``ctsK`` before repair is on the gates' enable nets, not yet buffered (the worst, an ``AND3x1``
driving 39 gate enables with 1,127 ps of slew). In the flow's own clock-tree stage, ``repair_design`` inserted 283
buffers in 113 nets, and the repair then ended at setup -28.6 ps and hold -6.3 ps on placement parasitics, with
6,836 hold buffers (r08: 10,500). The clock-slew probe read the repaired tree at 0 pins over 60 ps (worst 51.7 ps).

A side run with ``set_cts_config -skip_nets`` on the 2,081 gated nets (``ctsL``, not kept in the flow) was meant to
let each gate drive its registers without a tree of its own; the tree builder still built trees on 3,344 nets
below the gates, so the option did not take the gated nets out, and the figures matched ``ctsK``'s.

r10 flow
========

.. table:: Flow stages, ``NUM_CORES`` = 10

   ==========================  ===========  ==================================================================
   stage                       time         result
   ==========================  ===========  ==================================================================
   synthesis to placement      46 min       as r08; global placement 31 min, beside the function sign-off
   clock tree and its hook     24 min       2,081 gates; setup -28.6 ps, hold -6.3 ps after repair
   global route and repair     29 min       0 overflow, 1,147,881 um; setup +1.04 ps in the stage's session
   detailed route              143 min      0 violations after 9 passes, 37.5 GB at most
   fillers, final report, GDS  7 min        extraction with the platform's RC rules, GDS merged by KLayout
   ==========================  ===========  ==================================================================

The router's passes left 38,696, 9,607, 8,009, 463, 58, 9, 2, 2 and 0 violations (r08: 49,482, 9,953, 8,271, 761
and 13 more passes). Its first two passes took about 25 and 40 minutes, against r08's 16 and 17: two side runs
(``ctsL`` and a fresh read of the global-route database, 7 threads) ran beside them on a machine of 15 cores with
the router's 10, and the design has 4,800 more clock nets. The later passes also ran slower than r08's.

Global route read again
-----------------------

The global-route database read in a fresh session and routed globally again (the flow's own settings, global-route
parasitics) gave setup -162.6 ps over many endpoints and hold -32.8 ps at the fast corner, where the stage's own
session had ended its repair at +1.04 ps. r08 showed the same split (+0.001 ps in the session, -88.3 ps read
again), and its sign-off came close to the fresh reading. Here it did not: sign-off read -22.2 ps. In the fresh
reading the worst path (``u_tokenizer.u_scan.data_t1[73]`` to ``u_tokenizer.u_align.type_q[1]``) was launched at
624.5 ps under a split gate and captured at 511.9 ps on the ungated register tree, and two of its nets carried 50
and 33 fF. The balance of the tree is made on placement parasitics (arrivals 562 to 622 ps), so a fresh global
route can put the ungated tree 50 ps earlier. Which reading the router's guides follow was not settled.

Sign-off
========

``signoff run signoff/fxd.toml --record`` on the final database (34 minutes, beside the ECO revision's routing):
SIGNOFF FAIL, 25 checks passed. Slack and electrical were open (matched by their rows in ``signoff/pending``), and
clocks failed only on its pending row, which matched no miss any more; the row has been removed. With the
row removed and the slack and electrical rows given r10's figures, ``signoff run signoff/fxd.toml --only
clocks,slack,electrical`` on the same database gave clocks PASS (16 of 16) and slack and electrical OPEN.

.. table:: Sign-off, r08 against r10

   ==================================  ================================  ================================
   figure                              r08                               r10
   ==================================  ================================  ================================
   setup at SS, ``func``               -86.2 ps, 24 endpoints            -22.2 ps, 16 endpoints, TNS -0.16 ns
   setup at TT / FF                    not listed                        +84.5 ps / +118.7 ps
   hold                                -59.0 ps at FF, 69 endpoints      -8.3 ps at SS (3), -1.9 ps at TT (1), +0.1 ps at FF
   clock-pin slew at TT                313.3 ps, 277 pins over 60 ps     31.8 ps, none over
   electrical slew at SS               546 ps, 102 pins                  441 ps, 153 pins (18 at TT and FF)
   clock latency at SS                 not listed                        503.8 ps
   power on the workload               81.49 mW                          91.91 mW (20.29 mW clock)
   static IR drop                      2.85%                             2.87%
   final utilization                   61.63%                            64.62%
   placed cells                        99,778                            100,208
   wire length                         not listed                        951,925 um
   ==================================  ================================  ================================

The worst setup path runs from the register port's hash seed ``u_csr_core.seed[8]`` through the lane hash to the
address pins of lane 3's dictionary; its last gate drives 28 fF across the lane channel. The hold misses are scan
inputs fed from ``scan_in`` ports. The electrical misses are all on data nets: 66 of the 153 pins are scan enables
(``SE``, the clock gates' among them) and 10 scan inputs; no clock pin is over. Why the flow's slew repair left the
scan enable's nets over the limit was not read in this run. The rise in power is the clock's: 2,081 gates and their
nets in place of 204 gates and the leaf copies.

Functional ECO on r10
=====================

The price rule now keeps its flags per lane (``eco/rtl.patch``): r09's path merged the late way hits of four lanes
through five rule gates in one cycle and missed setup by 497.1 ps. The patched RTL passed the ECO revision's
function sign-off (lock, design, bench, coverage, mutants; ``--only`` run). On r10's global-route database
(``5_1_grt.odb``, a try before the final database existed) the ECO script synthesized the rule to 113 cells, placed
114 (9 flops, each on an existing leaf net and in an existing chain), moved or resized none, and left 543 nets to
route; on placement parasitics the rule's worst setup path read +183.3 ps, into ``g_lane[2].priced_l2``.

``make eco-final`` on r10's final database then routed the changed nets alone with every other net held as fixed
shapes (2,519,036 shapes). The router's first round went from 2,024 violations after its first pass to 10, and a
second round was under way when this record was written; the fallback routes every net again (72 minutes in r09). The revision has no r10 database yet.
