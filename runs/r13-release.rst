====================================================
r13: release build from a clean clone (make signoff)
====================================================

r13 is ``make signoff`` on a new clone of commit 26c4939 with an empty build folder, on a new machine (the one that
held r12's build folder was replaced). The target builds the base and its timing ECO at 14 threads, then the ECO
revision beside the base's hand-off views and sign-off run, then the ECO revision's sign-off run and the project's
own checks of both final netlists.

The base and the timing ECO
===========================

Every stage of the base came out as in r10 and r12 from the same files at 14 threads: 1,147,881 um of global route,
and the detailed router's passes at 51,648, 10,419, 8,573, 504, 63, 9, 2, 2 and 0 violations. Sign-off's slack and
electrical checks on the base's database, which the timing ECO runs for its extraction, gave r12's figures again:
setup -22.2 ps and hold -8.3 ps, and one hold miss of 1.9 ps in mode ``shift`` at TT (``scan_in[19]`` to
``u_decision.g_pending[9].entry[22]``). The timing ECO then repeated r12's repair exactly: 410 pins over the 300 ps
aim, 26 drivers sized up and 5 buffers on 4 nets for the loads left over, setup +40.0 ps and hold +10.8 ps at SS and
+10.0 ps at FF before routing, 216 cells added, 280 resized, 0 moved, 2,017 nets changed
(``runs/r12-signoff-extraction-eco.rst``).

This machine is slower than r12's: the detailed router took 1 hour 48 minutes for the same passes (r12: 56
minutes at the same thread count), global placement 27 minutes 51 seconds (r12: 18 minutes 31 seconds) and global
route 27 minutes 39 seconds.

.. table:: Stage times of the base in r13, ``NUM_CORES`` = 14

   ==========================  ============  ===========
   stage                       time          CPU
   ==========================  ============  ===========
   synthesis                   5 min 27 s    105%
   floorplan, macros, grid     1 min 54 s
   global placement            27 min 51 s   181%
   resize, detailed placement  2 min 38 s
   clock tree and its hook     19 min 44 s   252%
   global route and repair     27 min 39 s   510%
   detailed route              1 h 48 min    1,234%, peak 39.3 GB
   fillers, final report, GDS  8 min 13 s
   ==========================  ============  ===========

The timing ECO's routing of every net (100,219 nets, ``flow/eco_route.py``, 14 threads) ended with 0 violations
after passes at 51,855, 10,513, 8,546, 499, 82, 5, 4, 3, 3 and 0, as in r12, and 0 antenna violations, in 5,955 s
(r12: 2,688 s), at a peak of about 35 GB. The ECO's own session after routing read what r12's did: setup +26.3 ps
and hold +10.0 ps at SS, hold +6.5 ps at FF, no pin over the slew or capacitance limit. The stage wrote its final
database and GDS, and its content stamp.

Sign-off
========

The session's time ran out after the timing ECO: the ECO revision's build, the hand-off views, both sign-off runs
and the project's checks of the final netlists, which ``make signoff`` runs next, were stopped before they ended or
before they began (the base's sign-off run had passed design and crossings), so r13 has no sign-off verdict and no
``runs/signoff.csv`` row. The base and the timing ECO took 5 hours 32 minutes (the timing ECO 2 hours 7) here; with
the ECO revision (about 1 hour 30 minutes at this machine's pace) and the two sign-off runs, the whole target takes
about 7 hours on this machine.
