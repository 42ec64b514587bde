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

``signoff run --release`` (signoff 1.6d), which applies the release bars and fails on any open item, was run on
both revisions' final databases:

- ``fxd``: SIGNOFF FAIL, 26 checks passed; slack, clocks and electrical failed, each an open item below.
- ``fxd_eco``: SIGNOFF FAIL, 26 checks passed; slack, clocks and electrical failed, and record, since that run came
  before the revision's first recorded sign-off.

Those release runs were made on r08's and r09's databases. The ordinary sign-off runs gave:

- ``fxd`` (run r10, ``runs/r10-gate-split-tree.rst``, the design's final database now): SIGNOFF FAIL, 25 checks
  passed; slack and electrical open with their pending rows, and clocks failed only on a pending row that matched
  no miss any more (removed since). ``--release`` has not been run on r10.
- ``fxd`` (run r08, ``runs/r08-balanced-tree.rst``): SIGNOFF FAIL, 21 checks passed; slack, clocks and electrical
  missed.
- ``fxd_eco`` (run r09, ``runs/r09-eco-changed-nets.rst``): SIGNOFF FAIL; slack, clocks and electrical missed,
  listed in ``signoff/pending``.

What is signed off
==================

For both revisions the command's function checks pass (lock, design, bench, coverage, mutants, gatesim, rtl and
equiv; for ``fxd_eco`` against the patched RTL), as do the layout checks (drc, lvs, routing, grid, placement,
macros), power and IR drop (91.91 mW on the workload and 2.87% static drop on the base, run r10). On r10 the
base also passes clocks. ``fxd_eco`` keeps the
base's macros, clock tree, ports, pin order and outline (the command's frozen check against the base database).

What stays open
===============

.. table:: Open items of 1.0, best figure and cause

   ==========================  ======================================  ====================================================
   item                        best figure                             cause
   ==========================  ======================================  ====================================================
   setup at SS, ``fxd``        -22.2 ps, 16 endpoints (r10)            the register port's hash seed through the lane hash
                                                                       to lane 3's dictionary address pins, across the lane
                                                                       channel
   setup at SS, ``fxd_eco``    -497.1 ps, 25 endpoints (r09)           the price rule's five gates after the lanes' late way
                                                                       hits; the rule now keeps its flags per lane
                                                                       (+183 ps on placement parasitics, not yet routed)
   hold, ``fxd``               -8.3 ps at SS, 3 endpoints (r10)        scan inputs fed from ``scan_in`` ports
   hold, ``fxd_eco``           -60.5 ps at FF (r09)                    r08's tree, which r09 keeps
   clock slew, ``fxd_eco``     310.4 ps against 60 ps at TT (r09)      r08's tree; ``fxd`` passes at 31.8 ps (r10)
   electrical slew             441 ps against 320 ps at SS (r10)       scan enable and scan link nets; in r09, r08's clock
                                                                       nets (565 ps)
   ==========================  ======================================  ====================================================

The timing ECO on r08's routed database reached setup -3.6 ps and hold +4.5 ps before routing (not run on r10), but its database is
not signed off: routing every net again gives back about 27 ps of setup, and routing the changed nets alone has
not yet converged (``runs/r09-eco-changed-nets.rst``).

Estimates
=========

The SRAM macros have typical timing views only: every figure of a path into or out of a macro (the dictionary
address and read-data paths among them) at SS or FF is an estimate, and the macros' power (57.95 mW of the 91.91
mW, run r10) is the specification's estimate.
