==================
Release notes, 1.0
==================

Release 1.0 hands over both revisions of the Funen-FXD decoder block: the base design ``fxd`` and the ECO revision
``fxd_eco``, which requires the price (tag 44) only for limit and stop-limit orders (Funen-FXD decoder
specification, section ECO revision). ``make handoff`` writes the views of each into ``build/handoff/fxd/`` and
``build/handoff/fxd_eco/``: GDS, LEF abstract, Liberty for the slow and fast corners, final netlist, SPEF, the SDC
of each mode, routed DEF and pin order (integration notes, section Views).

The base ``fxd`` is signed off by run r16; the ECO revision is not. 1.0 is a hand-off of the views as they stand,
for integration trials, with every open item below; it is not a tape-out release.

Verdicts
========

Run r16 (``runs/r16-clean-clone-signoff.rst``) is ``make signoff`` on a new clone inside the workspace at commit
2ab152b. Its build folder held the base's stages, built by r13 from an empty build folder, and r15's timing ECO,
both kept by content stamp; the ECO revision was built anew. Its ordinary sign-off runs (``--record``) gave:

- ``fxd``: **SIGNOFF PASS**, 28 checks passed, the lock check among them (the committed limits equal the locked
  ones); setup +24.7 ps at SS, hold +7.8 ps at FF, no pin over the slew limit.
- ``fxd_eco``: SIGNOFF FAIL, 23 checks passed; slack (setup -19.0 ps at SS), electrical (slew 376.1 ps at SS) and
  clocks (clock-pin slew 97.1 ps at TT) fail, and parasitics, power and IR failed only on pending rows of r14 that
  nothing failed under any more, since removed.

The ECO revision was rebuilt twice after r16. Run r18 (``runs/r18-eco-keep-wires.rst``), built by hand with the
commands of ``make eco-final`` on the same base, with the detailed route keeping the base's wires, and signed off by
hand, gave SIGNOFF FAIL for ``fxd_eco`` with 26 checks passed: setup -69.6 ps at SS on one endpoint stays open, and
electrical and clocks failed only on the pending rows of r16's slew and clock-pin slew misses, which now pass and
whose rows are removed.

``signoff run --release`` (signoff 1.6d), which applies the release bars and lets no open item stand, gave
**SIGNOFF PASS** for ``fxd`` on r16's database (29 checks passed; the record check compared the run's figures with
``runs/signoff.csv`` and passed). It was not run on ``fxd_eco``, whose ordinary run fails.

What is signed off
==================

For the base ``fxd`` (run r16) every check of the command passes: function (design, bench, coverage, mutants,
gatesim, rtl, equiv), timing (slack in both modes at every corner; clocks: clock-pin slew 31.7 ps at TT,
port-register skew within its limit), electrical, layout (drc, lvs, routing, grid, placement, macros), power
(91.92 mW on the workload) and IR drop (2.87%), and the lock. The project's own checks on its final netlist pass:
scan flush, reset X check, measure, the RC correlation, the self-tests, and the workload on the final netlist in the
kit's Verilog cell models (``make netlist-bench``), with each flop's output 10 ps behind its clock. The netlist
bench's own self-test had not ended in r16; with its copy's rx_ready tied at 1 and the run stopped at the first
failure, it passed on the same final netlist in 23 minutes, run by hand.

For ``fxd_eco`` (run r16; see r18 above for the latest) frozen (the base's macros, clock tree, ports, pin order and outline kept), equiv, rtl,
gatesim, crossings, DRC, LVS, routing, power (91.98 mW) and IR drop (2.87%) pass, and hold (+6.2 ps at FF). Its own
checks pass: scan flush, reset X check and the ECO's change count (119 cells added, 0 moved or resized, 9 flops on
leaf nets of the tree and in chains), and its netlist bench, the ECO revision's workload on its final netlist in the
kit's Verilog cell models, passes.

What stays open
===============

.. table:: Open items of 1.0, best figure and cause

   ===========================  ====================================  ====================================================
   item                         best figure                           cause
   ===========================  ====================================  ====================================================
   setup at SS, ``fxd_eco``     +13.5 ps in r14; -69.6 ps in r18      the rule's path to ``g_lane[2].priced_l2``: its
                                                                      cells sized on placement estimates, which read the
                                                                      path 195 ps too well
   release run, ``fxd_eco``     not run                               its ordinary run fails
   ===========================  ====================================  ====================================================

Estimates
=========

The SRAM macros have typical timing views only: every figure of a path into or out of a macro (the dictionary
address and read-data paths among them) at SS or FF is an estimate, and the macros' power (57.95 mW of the 91.92
mW, run r14) is the specification's estimate.
