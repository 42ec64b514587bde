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
   setup WNS, func, slow corner      -183.6 ps (placement's own estimate -78 ps)
   setup TNS                         -62.5 ns
   run time of global placement      26 minutes, most of it in the timing-driven repair
   ================================  ====================================

The placement check passed in both modes: every endpoint constrained, every constraint matching, the macros legal and
both supplies connected. ``signoff run --early`` on this database gave SIGNOFF PARTIAL with lock, placement, sdc,
constrained and exceptions passed.

The WNS is about three times the 59 ps that the trial allows. Detailed placement with repair, the clock tree and
routing have not been run on this RTL yet. The worst paths have not been read yet either, so the next step is to read
them and fix the long paths in the RTL before the next placement.
