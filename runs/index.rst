====
Runs
====

One row for each run that decided something. WNS and TNS are setup slack in mode ``func`` at the slow corner, hold
is the worst hold slack, and area is the standard-cell area with macros.

.. table::

   ====  ==========  =================  ==========  ==========  ==========  ==========  =====  ===============================
   run   date        stage reached      WNS (ps)    TNS (ns)    hold        overflow    DRC    area (um2)
   ====  ==========  =================  ==========  ==========  ==========  ==========  =====  ===============================
   r01   2026-12-22  synthesis          not timed   not timed   n/a         n/a         n/a    19,325 (10,666 without macros)
   r02   2026-12-22  global placement   +89.8       0           n/a         n/a         n/a    19,531 at the floorplan
   r03   2026-12-22  detailed place     +51.0       0           n/a         n/a         n/a    55.9% utilization placed
   r04   2026-12-22  global route       -4.95 cts   -0.009      -89.5       0           n/a    14,778 hold buffers
   r05   2026-12-22  GDS, sign-off      -173.6      -3.67       -41.9       0           0      13,465 cells, 60.7% utilization
   r06   2026-12-23  detailed route     +0.26 grt   0 grt       -114.3      0           209    9,741 hold buffers at the tree
   r07   2026-12-23  clock tree, side   -82.40 cts  -0.55 cts   -78.8       0 (E)       n/a    seven side runs of the tree (E)
   r08   2026-12-23  GDS, sign-off      -86.2       -0.87       -59.0       0           0      13,811 cells, 61.6% utilization
   r09   2026-12-23  ECO GDS, sign-off  -497.1 eco  -1.96 eco   -60.5       0           0 eco  fxd_eco: 90 cells added to r08
   r10   2026-12-24  GDS, sign-off      -22.2       -0.16       -8.3        0           0      100,208 cells, 64.6% utilization
   r11   2026-12-24  timing ECO, GDS    +27.5       0           +8.7        n/a         0      100,558 cells, 64.7% utilization
   r12   2026-12-24  timing ECO, GDS    +26.3 own   0 own       +6.5 own    n/a         0      100,424 cells, 64.68% utilization
   r13   2026-12-24  timing ECO, GDS    +26.3 own   0 own       +6.5 own    n/a         0      release build, stopped before sign-off
   r14   2026-12-24  sign-off, both     +26.3       0           +8.0        n/a         0      100,424 cells, 64.68% utilization
   r15   2026-12-25  sign-off PASS      +24.7       0           +7.8        n/a         0      100,431 cells, 64.69% utilization
   r16   2026-12-25  make signoff       +24.7       0           +7.8        n/a         0      fxd PASS; fxd_eco -19.0, FAIL
   r17   2026-12-25  ECO rebuilt        -88.0 own   n/a         -12.3 own   n/a         0      fxd_eco, 296 added, 75 resized
   r18   2026-12-25  ECO, wires kept    -69.6       -0.07       +7.6        n/a         0      fxd_eco FAIL, 26 passed
   r19   2026-12-25  both ECOs kept     +28.6       0           +6.6        n/a         0      fxd_eco FAIL (slew), 27 passed
   r20   2026-12-26  both, from empty   +31.1       0           +7.2        n/a         0      fxd PASS; fxd_eco PASS
   ====  ==========  =================  ==========  ==========  ==========  ==========  =====  ===============================

Figures marked ``own`` come from the stage's own timing session after routing, not from a sign-off run: r12's sign-off
run was stopped with its machine before it ended.

r14 is the first run since r11 with a whole sign-off run of the base, and the first of the ECO revision since r09
(SIGNOFF FAIL on both, ``runs/r14-release-signoff.rst``); the ECO revision's own figures there are setup +13.5 ps
and hold +7.7 ps.

r16 is ``make signoff`` on a new clone at commit 2ab152b, with the base and the timing ECO kept from r13 and r15 by
content stamp (``runs/r16-clean-clone-signoff.rst``): SIGNOFF PASS for ``fxd``, SIGNOFF FAIL for ``fxd_eco``, whose
row gives the base's figures in its first columns; the ECO revision's are setup -19.0 ps and hold +6.2 ps.

r17 and r18 rebuilt only the ECO revision on r16's base, and their rows give the ECO revision's own figures. r17
routed every net again and was stopped before sign-off (``runs/r17-eco-rebuild.rst``); r18 kept the base's wires
in the detailed route (``runs/r18-eco-keep-wires.rst``).
r19 built the timing ECO again with only its changed nets routed, then the ECO revision on it
(``runs/r19-kept-wires-both-ecos.rst``); its row gives the ECO revision's figures. The new base's own slack and
electrical checks read setup +31.1 ps, hold +7.2 ps and one pin at 323.1 ps.
r20 built both revisions from an empty build folder on a new machine, with shift constraints that clock every
register behind a clock gate (``runs/r20-shift-constraints-empty-folder.rst``): SIGNOFF PASS for both. Its row gives
the base's figures; the ECO revision's are setup +28.6 ps and hold +6.6 ps.
