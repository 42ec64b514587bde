==================
Release notes, 1.0
==================

Release 1.0 hands over both revisions of the Funen-FXD decoder block: the base design ``fxd`` and the ECO revision
``fxd_eco``, which requires the price (tag 44) only for limit and stop-limit orders (Funen-FXD decoder
specification, section ECO revision). ``make handoff`` writes the views of each into ``build/handoff/fxd/`` and
``build/handoff/fxd_eco/``: GDS, LEF abstract, Liberty for the slow and fast corners, final netlist, SPEF, the SDC
of each mode, routed DEF and pin order (integration notes, section Views).

The base ``fxd`` is signed off by run r15; the ECO revision is not. 1.0 is a hand-off of the views as they stand, for integration trials, with every
open item below; it is not a tape-out release.

Verdicts
========

``signoff run --release`` (signoff 1.6d), which applies the release bars and fails on any open item, has not been
run on the databases of 1.0: each revision fails its ordinary sign-off run, so a release run could only fail. No
release verdict of either revision stands for 1.0.

The ordinary sign-off runs (``--record``) of run r14 (``runs/r14-release-signoff.rst``), from ``make signoff`` on a
clean clone at commit 3241223, on the base and timing ECO that r13 built from an empty build folder, gave:

- ``fxd``: SIGNOFF FAIL, 26 checks passed; electrical failed on 8 pins over the slew limit at FF (worst 323.7 ps),
  all loads of one scan enable net.

Run r15 (``runs/r15-scan-enable-split.rst``) built the timing ECO again at commit d9b5e1a, with that net's loads
split behind buffers, on the same base: ``signoff run signoff/fxd.toml --record`` gave **SIGNOFF PASS** for
``fxd`` (27 checks passed, setup +24.7 ps at SS, hold +7.8 ps at FF, no pin over the slew limit). It is not a
``make signoff`` from an empty build folder, and the ECO revision was not built on it.
- ``fxd_eco``: SIGNOFF FAIL, 24 checks passed; parasitics, power, IR and electrical failed.

The lock check was not applicable in either run: the clone stood outside the workspace, where no locked limits lay
beside it. The limits applied are the specification's copies in ``signoff/``.

What is signed off
==================

For the base ``fxd`` (run r14) every check of the command passes but electrical: function (design, bench, coverage,
mutants, gatesim, rtl, equiv), timing (slack: setup +26.3 ps at SS, hold +8.0 ps at FF, both modes; clocks:
clock-pin slew 31.6 ps at TT, port-register skew 35.9 ps at SS), layout (drc, lvs, routing, grid, placement,
macros), power (91.92 mW on the workload) and IR drop (2.87%). The project's own checks on its final netlist pass:
scan flush, reset X check, measure (17 rows) and the RC correlation. The workload on the final netlist in the kit's
Verilog cell models (``make netlist-bench``) fails: the register port never acknowledges a write there, where
sign-off's gatesim of the same bench on the same netlist passes; its cause is not found.

For ``fxd_eco`` (run r14) slack (setup +13.5 ps, hold +7.7 ps), frozen (the base's macros, clock tree, ports, pin
order and outline kept), equiv, rtl, gatesim, clocks, crossings, DRC, LVS and routing pass. Its own checks pass:
scan flush, reset X check and the ECO's change count (114 cells added, 0 moved or resized, 9 flops on leaf nets of
the tree and in chains); its netlist bench ran past its limit as the base's did.

What stays open
===============

.. table:: Open items of 1.0, best figure and cause

   ==========================  ======================================  ====================================================
   item                        best figure                             cause
   ==========================  ======================================  ====================================================
   electrical slew, ``fxd``    passes in r15 (323.7 ps at FF in r14)   closed by splitting the long net's loads (r15)
   parasitics, power, IR,      33 nets without parasitics; power and   the ECO's 8 lane flops named with bare brackets;
   ``fxd_eco``                 IR stopped (r14)                        the script now names them as the flow does, not
                                                                       yet built
   electrical slew,            376.6 ps at SS, 335.9 ps at FF (r14)    a tapped flop's net near the limit, the base's scan
   ``fxd_eco``                                                         enable net, and one net moved by a second routing
                                                                       of every net; taps on nets over 200 ps are now
                                                                       buffered, not yet built
   netlist bench, ``fxd``      register port never acknowledges a      not found; sign-off's gatesim passes; a clock gate
                               write (r14's netlist, 4,089 s)          latch racing its flops at zero delay is suspected
   netlist bench, ``fxd_eco``  past 1,200 s (r14)                      the limit, now 5,400 s; not yet run within it
   ==========================  ======================================  ====================================================

Estimates
=========

The SRAM macros have typical timing views only: every figure of a path into or out of a macro (the dictionary
address and read-data paths among them) at SS or FF is an estimate, and the macros' power (57.95 mW of the 91.92
mW, run r14) is the specification's estimate.
