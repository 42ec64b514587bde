==================
Release notes, 1.0
==================

Release 1.0 hands over both revisions of the Funen-FXD decoder block: the base design ``fxd`` and the ECO revision
``fxd_eco``, which requires the price (tag 44) only for limit and stop-limit orders (Funen-FXD decoder
specification, section ECO revision). ``make handoff`` writes the views of each into ``build/handoff/fxd/`` and
``build/handoff/fxd_eco/``: GDS, LEF abstract, Liberty for the slow and fast corners, final netlist, SPEF, the SDC
of each mode, routed DEF and pin order (integration notes, section Views).

Neither revision is signed off. 1.0 is a hand-off of the views as they stand, for integration trials, with every
open item below; it is not a tape-out release.

Verdicts
========

``signoff run --release`` (signoff 1.6d), which applies the release bars and fails on any open item:

- ``fxd`` on run r11's final database (the timing ECO's, ``runs/r11-timing-eco.rst``): started, and its verdict was lost with
  the build folder before it was read; no release verdict of r11 is recorded.
- ``fxd_eco``: run on run r09's database only (SIGNOFF FAIL, 26 checks passed; slack, clocks, electrical and record
  failed). The revision has not been routed on r11's database, so no release run of it stands for 1.0.

Runs r12 and r13 built the base and its timing ECO again from an empty build folder, with the repair on sign-off's
own extraction that is meant to close the electrical item (``runs/r12-signoff-extraction-eco.rst``,
``runs/r13-release.rst``). Neither reached a sign-off run or a release run: r12's machine was replaced while its
sign-off run was going, and r13's ``make signoff`` on a clean clone was stopped with its session after the base and
the timing ECO. No release verdict of either revision stands for 1.0.

The ordinary sign-off runs (``--record``) gave:

- ``fxd``, run r11: SIGNOFF FAIL, 26 checks passed; slack passed every item and failed only on two pending rows that
  matched no miss any more (removed since), electrical open with its row. With the rows updated, ``--only
  slack,electrical`` on the same database gave slack PASS and electrical OPEN.
- ``fxd``, run r10 (``runs/r10-gate-split-tree.rst``): SIGNOFF FAIL, 25 checks passed; slack and electrical open,
  clocks failed on a stale row.
- ``fxd_eco``, run r09 (``runs/r09-eco-changed-nets.rst``): SIGNOFF FAIL; slack, clocks and electrical missed,
  listed in ``signoff/pending``.

What is signed off
==================

For the base ``fxd`` (run r11) every check of the command passes but electrical: function (lock, design, bench,
coverage, mutants, gatesim, rtl, equiv), timing (slack: setup +27.5 ps at SS, hold +8.7 ps at FF, both modes; clocks:
clock-pin slew 31.9 ps at TT, port-register skew 35.6 ps at SS), layout (drc, lvs, routing, grid, placement, macros),
power (91.93 mW on the workload) and IR drop (2.87%). The project's own checks on its final netlist pass: scan flush,
reset X check, measure (17 rows) and the RC correlation; the workload on the final netlist (``make netlist-bench``) was
started and its result lost with the build folder, so it is not recorded. ``fxd_eco``
passed its function, layout, power and IR checks on r09 and keeps the base's macros, clock tree, ports, pin order and
outline (the command's frozen check against the base database); its patched RTL passes the function sign-off
(lock, design, bench, coverage, mutants) at this commit.

What stays open
===============

.. table:: Open items of 1.0, best figure and cause

   ==========================  ======================================  ====================================================
   item                        best figure                             cause
   ==========================  ======================================  ====================================================
   electrical slew, ``fxd``    331 ps against 320 ps at FF, 31 pins;   the clock gates' scan enable inputs in the group
                               325 ps at SS, 1 pin (r11)               contexts, on two nets of 69 and 71 loads that the
                                                                       timing ECO's routing of every net left over; a
                                                                       second ECO round is needed
   ``fxd_eco`` on r11          not routed                              its script places 114 cells on r11 (0 moved or
                                                                       resized); routing every net again takes two hours
   setup at SS, ``fxd_eco``    -497.1 ps, 25 endpoints (r09)           r09's rule, with five gates after the late way hits;
                                                                       the rule now keeps its flags per lane
   hold, ``fxd_eco``           -60.5 ps at FF (r09)                    r08's tree, which r09 keeps
   clock slew, ``fxd_eco``     310.4 ps against 60 ps at TT (r09)      r08's tree; ``fxd`` passes at 31.9 ps (r11)
   electrical, ``fxd_eco``     565 ps against 320 ps at SS (r09)       r08's clock nets
   ==========================  ======================================  ====================================================

Estimates
=========

The SRAM macros have typical timing views only: every figure of a path into or out of a macro (the dictionary
address and read-data paths among them) at SS or FF is an estimate, and the macros' power (57.95 mW of the 91.93
mW, run r11) is the specification's estimate.
