=======================================================================
r11: timing ECO on r10's routed database, and the ECO revision from it
=======================================================================

r11 is the timing ECO stage (``make eco``, ``flow/eco.tcl``) on r10's routed database, whose sign-off missed setup by
22.2 ps, hold by 8.3 ps and the electrical slew limit on 153 pins (``runs/r10-gate-split-tree.rst``). From r11 on,
the timing ECO's database is the base design's final database, and the functional ECO that makes ``fxd_eco`` starts
from it.

Electrical slew: cause
======================

r10's electrical misses were read on r10's final database with the sign-off command's own extraction
(``parasitics/SS.spef`` and ``FF.spef`` of its run) in an OpenROAD session with both corners loaded: 153 pins over the
320 ps limit at the slow corner and 18 at the fast one, as sign-off counted. Their drivers are buffers that the
placement stage's ``repair_design`` inserted (``place*``), with routed loads that it did not foresee:

.. table:: Worst electrical misses of r10 and their drivers

   ====================================================  ============================  ======  ==========
   pin over the limit                                    driver                        loads   slew at SS
   ====================================================  ============================  ======  ==========
   ``u_group_engine.u_contexts.contexts[762]/SI``        ``place12348``, BUFx3         1       441 ps
   ``_090683_/B``                                        ``place10333``, BUFx6f        18      366 ps
   ``u_group_engine.u_contexts.g_close[1]...u_icg/SE``   ``place12631``, BUFx5         89      365 ps
   ``_114422_/A``                                        ``place10460``, BUFx2         13      342 ps
   ``place11626/A``                                      ``_131180_``, INVx4           12      339 ps
   ====================================================  ============================  ======  ==========

The flow repairs slew at placement and after global routing on estimated wires. The routed wires of these nets are
longer than the estimate, and no stage after detailed routing repaired slew.

Electrical slew: fix
====================

The timing ECO repairs slew and capacitance before timing, with the routed base's parasitics read from its SPEF:

- ``repair_design -slew_margin 5`` sized 2 drivers and inserted 39 buffers on 49 nets; 27 pins stayed over, since
  for nets that it did not change it reads no violation;
- the ECO's own step (``fxd_eco_slew_fix`` in ``flow/eco_procs.tcl``) then reads the pins still over from the timer,
  sizes each driver up to the strongest cell of its function and threshold voltage within 2.5 times its area (7
  drivers, ``BUFx6f`` to ``BUFx16f`` among them), and gives the loads still over a buffer of their own at their
  centre (1 net, 17 loads). The timer then read no pin over the slew limit.

Timing
======

With the routed base's parasitics (the flow's extraction, ``6_final.spef``), the ECO session read setup -22.2 ps at
the slow corner, as sign-off did, and hold -15.1 ps there (sign-off: -8.3 ps; the session holds both corners, one
run at a time in sign-off). Repair by sizing, threshold-voltage swap and pin swap, then hold buffers:

.. table:: Timing ECO before routing (dry runs on r10 and the r11 run)

   ====================================  =============================  =============================
   figure                                setup margin 10 ps (dry run)   setup margin 40 ps (r11)
   ====================================  =============================  =============================
   setup at SS before repair             -22.2 ps, 15 endpoints         -22.2 ps, 15 endpoints
   hold before repair                    -15.1 ps SS, -3.0 ps FF        -15.1 ps SS, -3.0 ps FF
   slew pins over before / after         153 / 0                        153 / 0
   setup at SS after repair              +10.3 ps                       +40.0 ps
   hold after repair                     +15.3 ps SS, +10.0 ps FF       +15.3 ps SS, +10.0 ps FF
   cells added / resized                 348 / 36                       350 / 262
   nets to route                         1,627                          2,486
   ====================================  =============================  =============================

The setup margin was raised from 10 to 40 ps before the routed run, because routing every net again gave back
27 ps of setup in r09 (``runs/r09-eco-changed-nets.rst``).

Routing the changed nets
========================

The ECO stages route with ``flow/eco_route.py``. In its held mode every unchanged net's wire stands in as fixed
shapes and only the changed nets are routed; the nets that the remaining violations name are then released and
routed again on their stored guides. On r10 the functional ECO (543 changed nets, ``make eco-final`` at 8 threads)
ran that mode with ten passes a round:

- first round: 2,024, 411, 306, 80, 35, 27, 27, 12, 10 and 10 violations (18 GB, 55 minutes with pin access);
- second round: the 7 held nets named in the 10 violations were released, and the router rejected their stored
  guides (DRT-0215 "not covered by guide" on their pins, then DRT-0218, a clock net among them); 10 violations
  stayed and those 7 nets had no wire.

That is r09's result again (142 violations, 82 nets rejected). The stored guides serve when every net is routed
again, so both ECO stages now route all nets again on their guides (``--reroute-all``) and no longer try the held
mode first; the held mode stays in the script for study.

Routing and sign-off
====================

``make eco NUM_CORES=14`` (the repair at a setup margin of 40 ps; the first start at 10 ps was stopped during pin
access, before any routing pass). Every signal net was routed again on its guides; the router's passes left
51,558, 10,583, 8,783, 466, 59, 38, 38 and 0 violations, in 1 hour 58 minutes at 36.8 GB at most (r08's timing ECO:
58 minutes). With the fillers back, the ECO's session read setup +27.5 ps and hold +15.7 ps at the slow corner,
hold +7.4 ps at the fast one, and one pin over the slew limit, on its own extraction of the new wires. The flow's
final report and GDS steps took 9 minutes.

``signoff run signoff/fxd.toml --record`` on the ECO's final database (30 minutes): SIGNOFF FAIL, 26 checks passed.
slack passed every item and failed only on its two pending rows, which matched no miss any more and have been
removed. electrical stayed open on its row. ``--only slack,electrical`` with the rows updated is recorded in the
README.

.. table:: Sign-off, r10 against r11

   ==================================  ==================================  ==================================
   figure                              r10                                 r11 (timing ECO)
   ==================================  ==================================  ==================================
   setup at SS, ``func``               -22.2 ps, 16 endpoints              +27.5 ps
   setup at TT / FF                    +84.5 ps / +118.7 ps                +141.7 ps / +193.4 ps
   hold (worst corner)                 -8.3 ps at SS, 3 endpoints          +8.7 ps at FF (SS +22.7, TT +16.9)
   electrical slew                     441 ps at SS, 153 pins              325 ps at SS (1 pin), 331 ps at FF
                                                                           (31 pins)
   clock-pin slew at TT                31.8 ps                             31.9 ps
   port-register skew, clk_core, SS    passes                              35.6 ps against 58.8 ps
   power on the workload               91.91 mW                            91.93 mW
   static IR drop                      2.87%                               2.87% (VDD), 2.18% (VSS)
   utilization                         64.62%                              64.70%
   placed cells                        100,208                             100,558
   wire length                         951,925 um                          951,028 um
   drc, lvs, routing, gatesim, rtl     pass                                pass
   ==================================  ==================================  ==================================

The worst setup path is now ``u_tokenizer.u_scan.data_t1[73]`` to ``u_tokenizer.u_align.type_q[1]`` (+27.5 ps);
the worst hold path a scan input in the group contexts (``contexts[154]/SI``, +8.7 ps at FF).

Electrical slew left
====================

Sign-off's electrical check reads 31 pins over at the fast corner (worst 331 ps) and one at the slow one (325 ps,
``_138215_/C``, a one-load net in the register port). 30 of the fast corner's pins are scan enable inputs of the
group contexts' clock gates and one the input of the long-wire buffer ``wire12709``; they hang on two nets of 69 and
71 loads (55.8 to 61.5 fF each), each driven by one ``BUFx16f`` that repair placed for the long wire. An OpenROAD
session with sign-off's constraints (its ``effective.sdc`` of mode ``func``) and sign-off's SPEF of both corners
counts the same 31 and 1 pins; the ECO's own session, with the flow's constraints and extraction and both corners
loaded at once, counted one. The two differ in both constraints and extraction, and which of them hides the fast
corner's pins was not separated.

In the same probe session, swapping the two nets' drivers and the buffers ahead of them to the SLVT flavour of the
same cell (a change that needs no routing) left 22 pins over at the fast corner, so the drivers are not the whole
cause, and the swap was not taken into the flow. The fix is a second ECO round that repairs slew at the fast corner
with sign-off's constraints and splits those two nets, which means routing every net again (two hours); it was not
run in this session.

The ECO revision on r11
=======================

The functional ECO's script ran on r11's final database (``make eco-function ECO_ROUTE=1``): 114 cells created, 9
of them flops, each on an existing leaf net of the ungated ``clk_core`` tree and in an existing scan chain, 0
existing cells moved or resized, 547 nets to route. Routing every net again takes about two hours on this machine,
and the revision was not routed or signed off on r11 in this session.
