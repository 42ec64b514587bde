=====================================================
r08: the balanced tree through routing, with CF-1
=====================================================

r08 is the whole flow from synthesis with the RTL change after freeze CF-1 (the last lane's close mask passed on
unregistered), the bottom-up clock balance at the tree on by default (``FXD_CLOCK_BALANCE = 1``, side run E of
r07) and the non-default rule kept on the trunk's nets only. It was run with ``make final NUM_CORES=10``. Two side
runs went with it: the second balance on global-route parasitics inside the global-route hook, and the routed form
of the functional ECO on r05's final database.

Second balance in the global-route hook (side run rbE)
=====================================================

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

   ==============================  =============  ======================
   figure                          before repair  after repair
   ==============================  =============  ======================
   setup WNS                       -201.7 ps      +0.001 ps
   setup TNS                       -6.79 ns       0
   setup endpoints                 124            0
   hold WNS (with the 10 ps margin) -147.2 ps     -37.9 ps
   hold endpoints                  1,202          not reported
   ==============================  =============  ======================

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
