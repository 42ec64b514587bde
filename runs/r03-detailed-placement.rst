=============================
r03: first detailed placement
=============================

``make place`` on the RTL of r02 at ``NUM_CORES`` = 4, synthesis reused (49.5 minutes).

Holding ``scan_en`` at 0 in the func constraints (r02) also stopped the flow from buffering its net, which reaches
all 13,916 scan flops. Slews reached 203 ns and WNS -4.4 ns after detailed placement. The scan-swap hook now lifts
that case analysis for the rest of the flow, so the flow buffers ``scan_en`` and repairs hold on the shift paths
through SI. Sign-off's modes still hold ``scan_en`` by case analysis.

.. table:: After detailed placement

   =============================================  ======================================
   figure                                         value
   =============================================  ======================================
   cells after global / detailed placement        85,486 / 85,488
   SLVT share                                     7.7%
   utilization as placed                          55.9%
   func setup WNS, ``scan_en`` held at 0          +51.0 ps, TNS 0
   the same after global placement                +38.8 ps
   flow's own view, ``scan_en`` timed as port     -238.8 ps, all on scan_en to SE pins
   shift setup WNS                                +4,383 ps
   =============================================  ======================================

Placed timing in func is within the trial's 5% of the period. The ``scan_en`` tree cannot meet the 765 ps port
budget when timed as a functional port, about -240 ps. That view does not apply in func, where ``scan_en`` is 0,
but the flow's repair still spends effort on it. Global placement reported a weighted congestion of about 1.12 to
1.14. Global route, the clock tree and hold repair were not run.
