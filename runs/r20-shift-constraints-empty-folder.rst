=======================================================================
r20: shift constraints that clock every register, built from empty
=======================================================================

The shift constraints held ``scan_en`` at 1 by case analysis on the port. OpenSTA passes no clock edge through an
ICG whose SE is held at 1, so in mode ``shift`` every register behind a clock gate had no clock and its shift paths
were not timed. Sign-off's constraints check still passed, because mode ``func`` times the same endpoints. Commit
cabd96b holds the value on the scan flops' SE pins instead, and leaves the clock gates and the macro enables on the
``scan_en`` port with its 5 ns shift budget. The placement check lost its own workaround and reads the shift
constraints as sign-off does.

r20 is the first build on a new machine, whose build folder was empty. ``make final NUM_CORES=14`` built the base
in a new clone inside the workspace at commit f447fc5, the last commit before the fix, whose base stages are the
same in content. ``make signoff`` then ran in the same clone at commit f7bdf17 (the fix and its self-test). It kept
the base's stages by content stamp and built the timing ECO and the ECO revision. Commit 8b4383a, which empties
``signoff/pending``, was pulled into the clone while the ECO revision was routed, before the sign-off runs read it.

Placement check
===============

On the placed database of a CI run of commit cabd96b (``NUM_CORES`` = 4):

.. table:: ``check_setup -unconstrained_endpoints`` in the placement check, mode ``shift``

   ======================================================  ========================================
   shift constraints                                       result
   ======================================================  ========================================
   case value on the ``scan_en`` port (before)             FAIL: 20,343 unconstrained endpoints
   case value on the 13,913 scan flops' SE pins (after)    passes, 0 unconstrained endpoints
   ======================================================  ========================================

The self-test now derives the first form from the committed SDC and must see that failure.

Base flow
=========

The base came out as r13's did at 14 threads. Sign-off's extraction of the routed base read setup -22.2 ps on 16
endpoints, as in r10 and r13, and the timing ECO made the same 223 new and 281 resized cells and 2,036 changed nets
as in r19. This machine is faster than r13's:

.. table:: Stage times of the base at 14 threads

   ======================  ===========  ===========
   step                    r13          r20
   ======================  ===========  ===========
   global placement        27 min 51 s  20 min 15 s
   global route            27 min 39 s  19 min 26 s
   detailed route          1 h 48 min   1 h 12 min
   synthesis to GDS        about 3.5 h  2 h 26 min
   ======================  ===========  ===========

Mode shift on the routed base
=============================

``make eco`` first runs sign-off's slack and electrical checks on the routed base (``-D stage=base``). With the
mended constraints, mode ``shift`` times 33,194 hold endpoints against mode ``func``'s 31,113. The 2,081 more are the
clock gates' SE pins. Its clock paths now pass the gates, for example
``u_decision.g_pending[9].u_gate.u_icg_split1/GCLK`` on the worst hold path. Setup passes in mode ``shift``. Its hold
misses are exactly mode ``func``'s, on the same scan input path that the timing ECO repairs::

    fail hold/func/SS: -0.008279 ns (at least 0), scan_in[19] to u_decision.g_pending[9].entry[22]$_DFF_P_/SI; 3 of 31113 endpoints miss, by 0.01045 ns in all
    fail hold/shift/SS: -0.008279 ns (at least 0), scan_in[19] to u_decision.g_pending[9].entry[22]$_DFF_P_/SI; 3 of 33194 endpoints miss, by 0.01045 ns in all

A probe of the clock-tree database with placement parasitics (run by hand, not committed) read the new paths in mode
``shift``. From ``scan_en`` their hold slack at FF is at least +361 ps (a dictionary's chip enable), and +529 ps at
the clock gates. Their setup slack at SS is at least +1,546 ps (a clock gate's SE pin). The shift mode needs no repair
of its own, so the timing ECO is unchanged.

Timing ECO
==========

The route needed three attempts, as in r19. The router stopped twice on kept scan enable pins (DRT-1231, net12481 and
then net12681), and the third attempt reached 0 violations in 1,815 s. The threshold-swap stage (``flow/eco_swap.tcl``,
its first build) swapped ``_138192_`` and ``place12463`` to SLVT, which left no pin over 300 ps in the flow's
extraction::

    ECO threshold swaps: 2 drivers of nets over 300.0 ps to swap to SLVT (_138192_, place12463); 0 such nets left ()
    ECO after 2 threshold swaps: slow setup 37.7 ps hold 8.2 ps; fast setup 177.6 ps hold 5.6 ps; setup endpoints 0, hold endpoints 0
    ECO after 2 threshold swaps: 0 slew, 0 capacitance violations

Sign-off's slack and electrical checks on this database, the first step of the ECO revision's build, passed every
item in both modes (setup +31.1 ps at SS, hold +7.2 ps). Electrical failed only on the pending row of r19's slew pin,
under which nothing failed any more. That is why commit 8b4383a removes the row, and the ECO revision's as well.

.. table:: The slew pin of r19

   ============================  =========================  ===============================
   run                           ``eco_slew_buf20378/A``    electrical
   ============================  =========================  ===============================
   r19, without the swap         323.1 ps at SS             FAIL, 1 pin over 320 ps
   r20, with the swap            under 320 ps               every item passes
   ============================  =========================  ===============================

ECO revision
============

The price rule script made the same changes as in r19: 318 cells added, none existing moved or resized, 1,070 nets
to route and 99,474 routed nets kept. The router stopped once on the kept scan enable pin of
``u_group_engine.u_contexts.contexts[680]`` (net12681, DRT-1231), and its second attempt reached 0 violations in
1,508 s, with 153 of the 99,473 kept wires changed. The flow's extraction read setup +28.6 ps and hold +7.6 ps at
SS and no pin over 320 ps. The threshold-swap stage then swapped two of the base's buffers to SLVT (``place10196``,
BUFx5, and ``place10172``, BUFx2). One net stayed over the 300 ps aim, under 320 ps, because its driver is a scan
flop, which the stage leaves alone::

    ECO threshold swaps: 2 drivers of nets over 300.0 ps to swap to SLVT (place10196, place10172); 1 such nets left (g_lane\[1\].u_lane.valid_l3$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L on _003023_))
    ECO after 2 threshold swaps: 0 slew, 0 capacitance violations

``make eco-count`` in ``make signoff`` read the placed database, from before routing and the swap, and counted
0 resized cells. Run by hand on the final database, it counted the two swaps and passed::

    eco_count: 318 cells added, 0 removed, 0 moved, 2 resized (fillers, decaps and taps not counted)
    eco_count: PASS existing cells changed: 2 moved or resized, at most 200
    eco_count: PASS flops in chains: 13922 of 13922
    eco_count: 519 nets routed again (318 new, 201 with changed pins), 0 of them without wires in this database

Its self-test also failed both defects on the final database, as it must. ``make eco-count`` now reads the final
database.

Sign-off
========

Both sign-off runs passed (``runs/r20-signoff-excerpt.txt``, ``runs/r20-eco-signoff-excerpt.txt``):

.. table:: Sign-off of both revisions, r19 and r20

   ==========================  =======================  =======================  =======================
   figure                      ``fxd`` r19              ``fxd`` r20              ``fxd_eco`` r20
   ==========================  =======================  =======================  =======================
   verdict                     slack and electrical     SIGNOFF PASS, 28         SIGNOFF PASS, 29
                               only
   setup at SS                 +31.1 ps                 +31.1 ps                 +28.6 ps
   hold at FF                  +7.2 ps                  +7.2 ps                  +6.6 ps
   setup in mode shift, SS     gated registers untimed  +1,380 ps                +1,382 ps
   worst slew at SS            323.1 ps                 299.5 ps                 300.1 ps
   timed endpoints             62,920 (r16)             65,021                   65,057
   ==========================  =======================  =======================  =======================

The worst setup path of mode ``shift`` runs from ``scan_en`` to a clock gate's SE pin
(``u_csr_core.g_displacement[51].u_entry_gate.u_icg/SE``). Hold in mode ``shift`` equals mode ``func``'s at every
corner. Clock-pin slew is 31.8 ps at TT, port-register skew 36.1 ps at SS, power 91.92 mW and IR drop 2.87% on VDD.

The project's own checks in ``make signoff``: scan flush (24 chains) and reset X check on both final netlists, the workload on both final netlists in the kit's Verilog cell models (``make netlist-bench``, ``make netlist-bench-eco``) and the netlist bench's self-test, the RC correlation, ``make measure`` (17 rows, 0 failed), the self-tests of the own checks (the placement check's new one among them) and the ECO's change count with its self-test. ``make signoff`` ended with "every check passed" at 10:02, 3 hours 2 minutes after it began, and 5 hours 28 minutes after ``make final`` began.

What was not run or is open
===========================

- Nothing of the sign-off is open. ``make release`` in the same clone then gave SIGNOFF PASS for ``fxd`` (29 checks)
  and ``fxd_eco`` (30 checks), the record check among them (``runs/r20-release-excerpt.txt``).
- The router still stops on kept scan enable pins of the base (DRT-1231), twice in the timing ECO and once in the
  ECO revision, each costing a restart of a few minutes on this machine.
- The shift-mode probe of the clock-tree database was a script run by hand and is not in the repository.
