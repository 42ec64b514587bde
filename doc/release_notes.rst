==================
Release notes, 1.0
==================

Release 1.0 hands over both revisions of the Funen-FXD decoder block: the base design ``fxd`` and the ECO revision
``fxd_eco``, which requires the price (tag 44) only for limit and stop-limit orders (Funen-FXD decoder
specification, section ECO revision). ``make handoff`` writes the views of each into ``build/handoff/fxd/`` and
``build/handoff/fxd_eco/``: GDS, LEF abstract, Liberty for the slow and fast corners, final netlist, SPEF, the SDC
of each mode, routed DEF and pin order (integration notes, section Views).

Both revisions are signed off by run r20, and the sign-off command's release runs pass on both.

Verdicts
========

Run r20 (``runs/r20-shift-constraints-empty-folder.rst``) built both revisions from an empty build folder in a new
clone inside the workspace: ``make final`` for the base, then ``make signoff``, which kept the base's stages by
content stamp and built the timing ECO and the ECO revision. The clone's checkout was at commit 8b4383a when the
sign-off runs (``--record``) began:

- ``fxd``: **SIGNOFF PASS**, 28 checks passed, the lock check among them (the committed limits equal the locked
  ones); setup +31.1 ps at SS, hold +7.2 ps at FF in both modes, no pin over the slew limit (worst 299.5 ps).
- ``fxd_eco``: **SIGNOFF PASS**, 29 checks passed, frozen among them; setup +28.6 ps at SS, hold +6.6 ps at FF.

Both runs read the shift constraints as handed off in this release. They hold the scan flops' SE pins at 1, not the
``scan_en`` port, so that every clock gate passes its clock and mode ``shift`` times every scan flop's shift paths
(integration notes, section Timing at the ports). With the case value on the port, as in the views handed off
before r20, mode ``shift`` left every register behind a clock gate untimed. Mode ``shift`` needed no repair of its
own. Its hold misses before the timing ECO were mode ``func``'s, and its setup slack is at least +1.38 ns at SS.

The timing ECO's threshold swap (``flow/eco_swap.tcl``) gave the drivers of two nets their SLVT flavour, which
closed r19's one slew miss (323.1 ps at SS). In the ECO revision the same stage swapped two of the base's buffers,
so the revision changes 2 existing cells and adds 318.

The earlier sign-offs are in the run records: r16's SIGNOFF PASS of ``fxd`` with the timing ECO that routed every
net again, and its release run (SIGNOFF PASS, 29 checks), and r19's SIGNOFF FAIL of ``fxd_eco`` on the slew pin
above.

What is signed off
==================

For both revisions (run r20) every check of the command passes: function (design, bench, coverage, mutants,
gatesim, rtl, equiv), timing (slack in both modes at every corner; clocks: clock-pin slew 31.8 ps at TT,
port-register skew within its limit), electrical, layout (drc, lvs, routing, grid, placement, macros), power
(91.92 mW on the workload for ``fxd``, 91.99 mW for ``fxd_eco``) and IR drop (2.87%), and the lock; for
``fxd_eco`` also frozen (the base's macros, clock tree, ports, pin order and outline kept). The project's own checks on both final netlists pass: scan flush, reset X check, and the workload in the kit's
Verilog cell models with each flop's output 10 ps behind its clock; and on the base, ``make measure``, the RC
correlation and the self-tests.

Release runs
============

``make release`` (``signoff run --release``, which applies the release bars and lets no open item stand) followed
``make signoff`` in the same clone and gave **SIGNOFF PASS** for ``fxd`` (29 checks) and ``fxd_eco`` (30 checks);
the record check compared each run's figures with ``runs/signoff.csv`` and passed (``runs/r20-release-excerpt.txt``).
Nothing is open in ``signoff/pending``.

Estimates
=========

The SRAM macros have typical timing views only: every figure of a path into or out of a macro (the dictionary
address and read-data paths among them) at SS or FF is an estimate, and the macros' power (57.95 mW of the 91.92
mW, run r14) is the specification's estimate.
