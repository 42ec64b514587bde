===========================
r02: first global placement
===========================

The full RTL through synthesis, floorplan, power grid, scan-flop swap and timing-driven global placement
(``make flow-ci`` at ``NUM_CORES`` = 4).

The floorplan script sized the core from 10,859 um\ :sup:`2` of synthesized cells and 8,659 um\ :sup:`2` of macros at
53% and 1.6:1, which gave a core of 242.8 x 151.2 um (53.2%). The dictionaries stand in one row along the north edge
with two channels, the descriptor macro in the south-west corner and the staging banks along the east edge, as the
picture in the README shows.

.. table:: After global placement

   ================================  ====================================
   figure                            value
   ================================  ====================================
   cells                             85,576
   LVT / RVT / SLVT                  25,496 / 53,517 / 6,563 (7.7% SLVT)
   setup WNS, func, slow corner      +89.8 ps with ``scan_en`` held at 0 (first read: -183.6 ps)
   setup TNS                         0 (first read: -62.5 ns)
   run time of global placement      26 minutes, most of it in the timing-driven repair
   ================================  ====================================

The placement check passed in both modes: every endpoint constrained, every constraint matching, the macros legal and
both supplies connected. ``signoff run --early`` on this database gave SIGNOFF PARTIAL with lock, placement, sdc,
constrained and exceptions passed.

The first reading of the func constraints gave a WNS of -183.6 ps and a TNS of -62.5 ns. Every one of the 120 worst
endpoints was the SE pin of a scan flop, reached from the ``scan_en`` port::

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: u_csr_front.req_addr[12]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_csr)
     765   765 v input external delay
     ...
    1205   data arrival time
    1122   data required time
     -83   slack (VIOLATED)

The func constraints gave ``scan_en`` its 765 ps port budget but did not hold it at 0, so its distribution to all
13,916 scan flops was timed as a functional path. ``scan_en`` is 0 in functional operation, so the func SDC now
holds it there by case analysis, as the shift SDC holds it at 1. With that, the same database reads a WNS of
+89.8 ps and no failing endpoint, so placed timing is within the trial's 5% of the period (-59 ps). The placement
checks and ``signoff run --early`` passed again on the same database with the corrected constraints. The flow itself
was not rerun, so its repair during global placement still saw the old constraints.

Not run: detailed placement, the clock tree, routing and hold. Hold on the scan paths through SI is not seen by
the func constraints and must be repaired with the shift constraints once the tree is built.
