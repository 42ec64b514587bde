======================================================================
r06: split clock leaves, wire RC fitted to extraction, bench drive fix
======================================================================

``make final NUM_CORES=10`` from synthesis to GDS, then the hand-off views and the whole sign-off run, on the frozen
RTL. It differs from r05 in five ways, each taken from a cause that r05's reports showed:

- The wide leaf nets of the gated clock trees are split (``flow/cts_post.tcl``).
- The flow estimates wires with per-layer RC fitted to r05's sign-off extraction (``flow/wire_rc.tcl``, from
  ``scripts/rc_correlation``), from global placement on, and builds and times the clock tree with the clock
  wires' fitted RC.
- Synthesis keeps state registers in their RTL encoding (``SYNTH_ARGS = -nofsm``).
- The scan reorder keeps each ``scan_in`` port's input buffer in its chain.
- Global routing reserves 20% of each layer's tracks instead of the platform's 25% (``flow/fastroute.tcl``,
  sourced again in the global-route stage by ``flow/route_global.tcl``).

The run was restarted twice, each time from the stage that changed. The clock-tree stage first ran with a scan
order by clock arrival, which was being tried beside it in a side run; it was stopped and run again with the
order by location. Global routing then ended with two GCells one track over (GRT-0116, overflow 19 over all
layers, with the platform's 25% reserve) and the router proposed 20%. Since the platform's setting is read only in
the floorplan stage and carried in the database, the reserve is now set again in the global-route stage's own hook,
and the run went on from global routing. Synthesis, floorplan, placement and the clock tree of r06 therefore ran
with the 25% reserve in the database, and only the routing stages with 20%.

Wire RC against extraction
==========================

``make rc-correlation`` fits per-layer capacitance and resistance to the sign-off extraction (OpenRCX with the
platform's rules) of every routed net, by non-negative least squares over the routed length on each layer. On
r05's routed database (96,806 nets, 970,000 um of wire, 70% of it on M2 to M4) the platform's values read
capacitance 8% low and resistance 10% high:

.. table:: Per-layer fit on r05 (capacitance in fF/um, resistance in ohm/um)

   =====  ============  ==========  ========  =============  ==========  ========
   layer  length (um)   C fitted    C flow    R fitted       R flow      used on
   =====  ============  ==========  ========  =============  ==========  ========
   M2     172,679       0.1918      0.1845    31.2           46.2        17.8%
   M3     292,476       0.1779      0.1540    31.8           36.3        30.1%
   M4     214,526       0.2064      0.1894    18.4           20.3        22.1%
   M5     139,062       0.1856      0.1716    19.0           19.3        14.3%
   M6     110,988       0.1803      0.1761    12.0           11.9        11.4%
   M7     40,577        0.1845      0.1470    12.5           12.5        4.2%
   =====  ============  ==========  ========  =============  ==========  ========

.. table:: Estimate against extraction, per net, r05 (nets of 10 um and more)

   ============  ========================  =============  ========================  =============
   values        capacitance: median err.  total ratio    resistance: median err.   total ratio
   ============  ========================  =============  ========================  =============
   platform      10.9%                     0.916          9.7%                      1.097
   fitted        7.2%                      1.003          0.4%                      1.000
   ============  ========================  =============  ========================  =============

The clock wires, 73% of whose length lies on M2 to M4 near the sinks, fit 0.179 fF/um and 41 ohm/um with their
vias, against the 19 ohm/um of an M5 wire that the tree was built for in r05. The fit uses the final routed
lengths, so it does not cover the extra length that detailed routing adds over global routing.

Clock tree
==========

The tree builder clusters the sinks of a clock net only above 200 sinks, and every gated net has fewer, so in r05
their branch buffers drove up to 17 registers spread over 150 um. The hook now splits each leaf net whose sinks span
more than 20 um into groups of at most 16 sinks within 20 um; the group nearest the leaf buffer stays on it, and
every other group gets a copy of the leaf buffer at its centre, fed from the same branch. 570 leaf nets were split
with 844 copies. The chains were ordered by leaf net again (10,793 links between leaf nets before, 4,336 after).

.. table:: Clock-tree stage (placement parasitics, fitted RC)

   ==============================  ================  ================
   figure                          r05               r06
   ==============================  ================  ================
   setup WNS before repair         -6.51 ps          -80.66 ps
   hold WNS before repair          -89.83 ps         -154.80 ps
   hold endpoints before repair    4,048             5,262
   hold buffers inserted           5,242             9,741
   setup and hold after repair     +6.52 / +4.81 ps  +1.00 / +1.78 ps
   ==============================  ================  ================

The split moved the skew up one level instead of removing it. The copies sit at their groups' centres, up to
100 um from the branch buffer, and the branch net's wire now carries that distance: at the fast corner the copy
``clkbuf_split_830`` arrives 109.5 ps after its branch buffer, so the registers on it are clocked that much later
than their neighbours on the same gate. The hold misses that the repair could not mend are such hops, for example
into ``u_tokenizer.u_align.g_output[3].field_q[155]``. The figures of r05 and r06 are not directly comparable,
since r06 times the clock wires at twice the resistance.

Two side runs on r05's placement were tried and not kept. Ordering each chain's leaves from the latest clock to the
earliest, so that no link between leaves captures later than it launches, left the hold misses about as they were
(-135 ps, 5,626 endpoints) and made the shift paths' setup worse (-139 ps), because the links got longer. Rebuilding
every gated tree as a balanced binary tree of clusters (177 gates, 1,666 buffers in place of the tree builder's
1,742) made hold worse, -233 ps: it also dropped the tree builder's delay buffers, which had balanced the gated
trees against each other.

Global route
============

With a 20% reserve, no overflow after the first pass: 35.11% of the derated resources used, M2 the fullest at
50.30%, 1,204,827 um of wire. With the fitted RC the repair started from a setup miss of the same size as r05's and
closed it:

.. table:: Repair at global route, ``func`` constraints with ``scan_en`` free

   ==============================  =============  =============
   figure                          before repair  after repair
   ==============================  =============  =============
   setup WNS                       -388.1 ps      +0.26 ps
   setup TNS                       -22.4 ns       0
   setup endpoints                 149            0
   hold WNS                        -155.0 ps      -114.3 ps
   hold TNS                        -16.5 ns       -1.20 ns
   hold endpoints                  1,766          not reported
   ==============================  =============  =============

The setup repair resized 868 cells, inserted 107 buffers and cloned 6 gates in 20 minutes. The hold repair stopped
with RSZ-0064 after 34 minutes and 13 buffers: the worst endpoints are the registers behind the far leaf copies.

Detailed route
==============

The router's passes left 57,984, 14,009, 11,956, 1,237 and, in the fifth pass, 455 violations at 90% (31, 45, 39,
28 and over 17 minutes, 39.7 GB at most), and that first attempt was stopped there.

The run was then resumed from its global-route database (``5_1_grt.odb``) with the same ten threads, and the
router repeated the first attempt's passes exactly (45,084 violations after pass 0, 12,996 after pass 1). From the
fifth pass on, each pass took about 28 minutes with under two cores busy, since a few workers with hard regions
ran alone at the end of each batch:

.. table:: Detailed route, resumed

   ======  ============  ==========  ==============
   pass    violations    minutes     CPU minutes
   ======  ============  ==========  ==============
   0       45,084        33          316
   1       12,996        51          487
   2       11,207        40          375
   3       1,171         34          252
   4       506           30          88
   5       357           29          40
   6       321           28          36
   7       209 at 90%    over 28     not reported
   ======  ============  ==========  ==============

After the fifth pass the violations were 363 in the router's own count: 128 of them ``eolKeepOut``, 116 metal
spacing, 63 shorts and 30 end-of-line, on M2 to M5 (M2 and M3 hold 71% of them). At about 28 minutes a pass and
a third fewer violations each time, the router would not have converged in the time left before this commit, so it
was stopped in its eighth pass (pass 7, 209 violations at 90%); r06 still has no final database and no sign-off. The router's report after the fifth pass (``5_route_drc.rpt-5.rpt``) places them: 308 of the 363 lie in one
10 um square, at x 10 to 20 um and y 70 to 80 um, between the nets of the register port's displacement table
(``u_csr_core.g_displacement[N].entry_clk`` and the roots of their trees, ``clknet_0_u_csr_core...``). That table
has 64 clock gates within a few um of each other, and the tree builder had given the root net of every gated tree a
non-default rule of double spacing (412 of the 434 nets with the rule lie in gated trees). Those double-spaced
nets are the likely cause. The clock-tree hook now takes the rule off every net below a clock gate and keeps it on
the 22 nets of the trunk; it takes effect in the next run. Whether that alone clears the square is not known yet,
and the density of the table's cells there has not been read.

Gates of r05 for comparison
===========================

``scripts/measure`` now writes, for every clock gate, its registers, leaf nets, widest leaf and the arrival at its
registers (``build/measure/clock_gates_CORNER.csv``). Run on r05's final database with its sign-off SPEF, it gives
``runs/r05-clock-gates-slow.csv`` (a generated file, written by ``scripts/measure``): 205 gates, the widest leaves
145.4 um (``g_lane[2].u_lane.u_gate_l3``), 144.2 um and 136.9 um (``u_tokenizer.u_align.g_output[3]``), whose
registers arrive from 448.0 to 607.0 ps at the slow corner. r06 has no such table yet.

Next
====

- Balance the gated trees, not only their leaves: place each copy of a leaf buffer at its group but feed it through
  a branch buffered at the same depth, or keep each gate's registers within one cluster by splitting the gate in the
  RTL, and then delay the early gated trees at their gates' clock pins until the port registers lie within 58.8 ps.
- Route r06 from its global-route database and run the sign-off on it, with the bench fix that lets the
  gate-level runs pass, to read the correlated setup figure and the split leaves' clock slew.
- The rtl check's remaining 1,536 unmatched registers: synthesis keeps the last lane's always-ones close mask
  (``u_group_engine.u_contexts.g_close[6].mask``) as a constant, and the random cycles never reach the contexts
  behind it, so listing it as retimed does not settle it.
- Run the ECO stages' detailed route (timing and functional) on a routed base, with the machine to themselves.
