=====================================================================
r12: the whole flow again, and a timing ECO on sign-off's extraction
=====================================================================

r12 is the whole flow from an empty build folder on a new machine (``make final NUM_CORES=14``), then the timing ECO
stage (``make eco NUM_CORES=14``) with two changes against r11: the repair reads sign-off's own extraction of the
slow and fast corners in place of the flow's, and its slew repair aims below the limit and buffers the loads left
over in groups. The machine that held r11's build folder was replaced, so r11's databases were gone.

The base again
==============

The base's stages are those of r10, made again from the same files at 14 threads in place of 10. They came out the
same: 6,836 hold buffers at the tree, 1,147,881 um of global route, the router's first passes at 51,648 and 10,419
violations, and sign-off's slack and electrical checks on the base's database (``signoff run signoff/fxd.toml -D
stage=base --only slack,electrical``, 5 minutes) gave r10's figures: setup -22.2 ps at SS (16 endpoints), hold -8.3
ps at SS, 153 pins over the slew limit at SS and 18 at TT and FF.

.. table:: Flow stages of the base, ``NUM_CORES`` = 14, nothing else running

   ==========================  ===========  ==================================================================
   stage                       time         result
   ==========================  ===========  ==================================================================
   synthesis                   4 min        as r10
   floorplan, I/O, grid        2 min
   global placement            18 min 31 s  207% CPU; r10 took 30 min 51 s beside the function sign-off
   resize, detailed placement  3 min
   clock tree and its hook     15 min       6,836 hold buffers, as r10
   global route and repair     15 min       1,147,881 um, as r10
   detailed route              56 min       0 violations after 9 passes (r10: 143 min at 10 threads, with
                                            side runs beside it)
   fillers, final report, GDS  6 min
   ==========================  ===========  ==================================================================

Cause
=====

r11's sign-off read 31 pins over the slew limit at FF, 30 of them scan enables of the group contexts' clock gates on
two nets of 69 and 71 loads, where the ECO's own session, on the flow's extraction, read one
(``runs/r11-timing-eco.rst``). The repair therefore did not see what sign-off sees, and the one buffer that it gave
the loads of a net left over stood at their common centre, on one long net again.

Fix
===

- ``make eco`` runs sign-off's slack and electrical checks on the base's database first, and the repair reads the
  parasitics that the run wrote for the slow and the fast corner (``read_spef -corner``). Its verdict is the base's
  and is not judged there.
- The slew repair aims at 300 ps (``ECO_SLEW_TARGET``), below the specification's 320 ps, since routing every net
  again changes the wires that it read; the limit goes back to 320 ps once the repair is done.
- Loads still over after their drivers are sized up get one buffer for each group of at most 12 that lie together
  (the loads halved across their wider side until each group is small enough), and only load pins: the report names
  a driver's own pin too.
- The stage fails on any net with two drivers or none before it writes its database
  (``fxd_eco_driver_faults``), and the functional ECO's script checks the same.

First start
===========

The first start of the stage in r12 repaired as planned (setup -22.2 to +22.6 ps at SS after routing, hold +5.7 ps
at FF, 0 slew pins over in its own session), but its netlist had two nets with two drivers and two nets with none.
The slew report had named the drivers' output pins of two nets beside their loads, and ``insert_buffer -load_pins``
with a driver's pin among the loads put the driver behind the new buffer's output. Neither the ECO's timing nor its
slew report showed it; ``make scan-flush`` and ``make reset-x-check`` on the final netlist stopped on it ("net
eco_slew_net20353 has two drivers"). That database was discarded with the runs started on it (the functional ECO's
routing and a sign-off run, stopped before their end), the procedure now buffers loads only, and the new driver
check fails on the discarded database (4 nets: two with two drivers, two with none) and passes on the base's (0).

The timing ECO
==============

The second start (``make eco NUM_CORES=14``, log ``6_0_eco.log`` and ``6_0_eco_route.log`` of the flow variant
``eco``) read sign-off's SS and FF parasitics of the base. Its figures, from the stage's own session:

.. table:: Timing ECO of r12 on sign-off's extraction

   ============================================  ==========================  ===========================
   item                                          before repair               after
   ============================================  ==========================  ===========================
   setup, slow corner                            -22.2 ps                    +40.0 ps before routing,
                                                                             +26.3 ps after routing
   hold, slow corner                             -15.1 ps                    +10.8 ps, +10.0 ps routed
   hold, fast corner                             -4.5 ps                     +10.0 ps, +6.5 ps routed
   pins over the 300 ps aim                      410                         108 after repair_design
   slew fix on the pins left                     \-                          26 drivers sized up, 5 buffers
                                                                             on 4 nets, 2 driver pins left
                                                                             (under 320 ps)
   pins over 320 ps after routing (own session)  \-                          0
   cells                                         \-                          216 added, 280 resized, 0 moved
   nets changed, neighbour nets                  \-                          2,017 and 929
   nets with two drivers or none                 \-                          0
   detailed route, every net (100,219)           \-                          0 violations, 2,688 s, peak
                                                                             about 37.5 GB
   ============================================  ==========================  ===========================

The stage took 59 minutes: sign-off's extraction of the base 5, the repair 2, routing 45 and the final report and
GDS 7. On its final netlist ``make scan-flush`` passed (24 chains, 78 s), ``make reset-x-check`` passed (28 s) and
``make rc-correlation`` passed (17 s); ``make measure`` read a utilization of 64.68%, 100,434 placed instances
(100,424 cells and 10 macros), 7.12% SLVT cells and a port skew of 35.9 ps at SS and 19.2 ps at FF for ``clk_core``,
and stopped on the missing workload log of a sign-off run, which had not yet been made.

Sign-off
========

The whole sign-off run on r12's database (``signoff run signoff/fxd.toml --record``) and the functional ECO on it
(``make eco-final``) were started side by side and were stopped before their end when the machine was replaced, so
r12 has no sign-off verdict and no ``runs/signoff.csv`` row. ``make netlist-bench`` was not run on r12. r13 builds
the same files again from a clean clone with ``make signoff`` (``runs/r13-release.rst``).
