==================
Release notes, 1.0
==================

Release 1.0 hands over both revisions of the Funen-FXD decoder block: the base design ``fxd`` and the ECO revision
``fxd_eco``, which requires the price (tag 44) only for limit and stop-limit orders (Funen-FXD decoder
specification, section ECO revision). ``make handoff`` writes the views of each into ``build/handoff/fxd/`` and
``build/handoff/fxd_eco/``: GDS, LEF abstract, Liberty for the slow and fast corners, final netlist, SPEF, the SDC
of each mode, routed DEF and pin order (integration notes, section Views).

The base ``fxd`` was signed off by run r16, with the timing ECO that routed every net again; the base at the current
commit, whose timing ECO routes only its changed nets, is not, and neither is the ECO revision. 1.0 is a hand-off of
the views as they stand, for integration trials, with every open item below; it is not a tape-out release.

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

Run r19 (``runs/r19-kept-wires-both-ecos.rst``) built the timing ECO again with only its changed nets routed and
every other wire kept, then the ECO revision by ``make signoff`` in a new clone at commit 2d77394, with each price
flag one gate of its own. ``make signoff`` was stopped after the ECO revision's build, and the ECO revision's sign-off
run was made by hand in the clone:

- ``fxd`` (slack and electrical checks only, the first step of the ECO revision's build): slack passes (setup
  +31.1 ps at SS, hold +7.2 ps); electrical fails on one pin, ``eco_slew_buf20378/A``, at 323.1 ps at SS against 320.
- ``fxd_eco``: SIGNOFF FAIL; setup passes (+28.6 ps at SS, on a base path), hold passes (+6.6 ps), and electrical
  fails on the same base pin (323.6 ps); 27 checks passed, equiv, rtl, gatesim, frozen, clocks, DRC,
  LVS, routing, power and IR among them. Slack also failed on the pending row of r18's setup miss, since removed.

A stage that swaps such a net's driver to its SLVT flavour on the routed database has been added since
(``flow/eco_swap.tcl``); it has not yet been built into either revision.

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

For ``fxd_eco`` (run r16; see r19 above for the latest) frozen (the base's macros, clock tree, ports, pin order and outline kept), equiv, rtl,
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
   slew at SS, both revisions   none over in r16; 323.1 ps on one     a buffer of the timing ECO's electrical repair
                                pin in r19 (323.6 ps in ``fxd_eco``)  30 um from its driver, with the other wires kept;
                                                                      the SLVT swap of the driver is in the scripts,
                                                                      not yet built
   sign-off of ``fxd`` at       not run in r19                        ``make signoff`` stopped after the ECO revision's
   this commit                                                        build, to sign that off first
   release run, ``fxd_eco``     not run                               its ordinary run fails
   ===========================  ====================================  ====================================================

Estimates
=========

The SRAM macros have typical timing views only: every figure of a path into or out of a macro (the dictionary
address and read-data paths among them) at SS or FF is an estimate, and the macros' power (57.95 mW of the 91.92
mW, run r14) is the specification's estimate.
