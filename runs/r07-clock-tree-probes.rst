=========================================================
r07: side runs of the clock-tree stage on r06's placement
=========================================================

Seven side runs of the clock-tree stage, each from r06's placed database (``3_place.odb``) in a flow variant of its
own, to find a tree whose skew the repair can close. None changed the flow's default: each is switched on by a
setting that the flow reads (``FXD_GATE_LEAVES``, ``FXD_CLOCK_FEEDS``, ``FXD_CLOCK_BALANCE``, ``CTS_ARGS``), and ``FXD_CTS_NO_REPAIR``
stops the stage before its repair so that the tree can be read alone. Every figure here is from placement
parasitics with the fitted clock-wire RC (0.179 fF/um, 41.4 ohm/um) unless it says global route; arrivals are at
the slow corner at the 13,839 clock pins of ``clk_core``, setup in mode ``func`` at the slow corner and hold at
the fast one. The runs used two or three threads beside r06's detailed routing.

The side runs
=============

A
  The flow as r06 ran it: TritonCTS, then the leaf split of ``flow/cts_post.tcl``. Repeated r06's figures
  exactly (setup -80.66 ps, hold -154.80 ps before repair).
B
  ``FXD_GATE_LEAVES=1``: before the tree is built, every clock gate's registers are split into groups of at most
  16 within 20 um and each group gets a leaf buffer at its centre (190 gates, 2,134 leaf buffers). TritonCTS then
  takes the leaf buffers as the gate's sinks.
C
  A, with the gates clustered tighter on the ungated trunk (``-macro_clustering_max_diameter 30
  -macro_clustering_size 4``; TritonCTS had clustered the 204 gates in fours over up to 174.5 um) and
  ``-sink_clustering_max_diameter 20 -sink_clustering_size 12 -balance_levels``.
D
  B with the gate clustering of C.
E
  A, then ``FXD_CLOCK_BALANCE=1`` (``flow/clock_balance.tcl``): every net of the tree, deepest first, delays each
  subtree or sink that arrives more than 12 ps before the latest one on the same net by a chain of ``BUFx2``
  cells in front of it, in two passes (937 chains, 1,579 buffers).
F
  D, then the balance of E (961 chains, 1,304 buffers).
G
  A, then ``FXD_CLOCK_FEEDS=1`` (``flow/clock_feeds.tcl``): every tree cell more than 30 um from its net's driver
  gets its own chain of ``BUFx4`` repeaters at most 30 um apart (523 feeds, 731 repeaters), then the balance of E
  (1,333 chains, 3,307 buffers). Run after E's global route, to remove the long feeds that E's global route showed.

.. table:: Tree before repair (clock-tree stage)

   =====  ===============  ===============  ====================  ====================  ===================
   run    setup WNS (ps)   hold WNS (ps)    arrival range (ps)    gate means (ps)       widest gate (ps)
   =====  ===============  ===============  ====================  ====================  ===================
   A      -80.66           -154.80          477.1 to 702.7        496.3 to 646.8        158.8
   B      -208.63          -166.50          571.4 to 750.6        594.8 to 737.6        92.5
   C      -87.39           -148.35          480.3 to 706.4        543.1 to 625.3        159.1
   D      -181.46          -121.67          553.7 to 698.4        570.6 to 690.0        102.3
   E      -82.40           -78.79           665.6 to 724.2        675.5 to 721.2        43.5
   F      -213.36          -89.85           671.3 to 733.9 (*)    not read              not read
   G      -125.06          -106.11          895.4 to 962.4        904.8 to 958.2        47.1
   =====  ===============  ===============  ====================  ====================  ===================

Arrivals are those of the 13,825 registers of ``clk_core`` (``make clock-arrivals PROBE=NAME``, which runs
``scripts/clock_arrivals.tcl``). "Gate means" is the spread of the mean arrival under each clock gate (the ungated
registers counted as one gate), and "widest gate" the largest spread of arrivals under one gate. (*) F was stopped
in its repair and left no database; its range is the balance's own report, over the 13,839 clock pins with the
macros'.

What they show
==============

- The wide spread under one gate comes from the leaf split: its copies are fed from the leaf buffer over up to
  100 um of unbuffered wire. Leaf buffers placed before the tree is built (B, D, F) halve it, since TritonCTS then
  buffers the way to them.
- They also make every gated tree deeper: the registers under a gate sit 5 to 9 levels below it in B and D,
  against 2 to 4 in A. Setup falls to -181 to -213 ps in B, D and F. The worst paths of those three runs were not
  read; the likely cause, not yet shown, is the clock-gating check at each gate's enable, whose clock pin is now
  clocked that much earlier than its registers. In a first trial of the balance on A's finished tree (by a side
  script that was not kept), whose gated trees keep A's depth, the worst setup paths were such enable checks, of
  the reject queue's gates, at -103.6 ps.
- Clustering the gates tighter on the trunk (C) halves the spread between gates' means (150 to 82 ps) but not the
  hold misses, which come from the spread under single gates.
- The bottom-up balance (E) halves the hold miss before repair, to -78.8 ps, with setup as it was, and the repair
  of the clock-tree stage then ends at setup -14.17 ps and hold -0.01 ps with 9,452 hold buffers (r06: 9,741).

Global route of E
=================

E was taken through global routing (0 overflow, 34.76% of the derated resources, 1,191,716 um). Before repair,
setup read -316.2 ps over 143 endpoints (r06: -388.1 ps, 149) and hold -174.6 ps over 1,489 endpoints (r06:
-155.0 ps, 1,766). Setup repair closed setup (+0.07 ps: 881 cells resized, 158 buffers, 6 clones). The hold
repair stalled as r06's did, at -124.1 ps on ``u_tokenizer.u_align.carry_tag_q[9]`` (a scan shift path), and the
run was stopped after 680 iterations.

E was then routed globally again without repair (``SKIP_INCREMENTAL_REPAIR=1``), and its worst hold path read on
global-route parasitics (``report_checks -path_delay min -corner fast`` on ``5_1_grt.odb``): -122.7 ps into
``u_tokenizer.u_align.g_output[3].field_q[141]`` (SI), launched at 356.6 ps and captured at 558.9 ps. Of the
capture clock, 157.3 ps lies in one hop, from the branch buffer ``clkbuf_4_0_0`` of the gate's tree to the balance
buffer ``clkbal_1499``, which stands beside the leaf copy ``clkbuf_split_839`` at the far end of the copy's feed.
With placement parasitics the balance had read that copy as early and delayed it further. On the same database the
balance's own report reads the clock pins' arrivals at 649.0 to 707.1 ps with placement parasitics and at 642.6 to
865.4 ps with global-route parasitics. So the balance, made with placement parasitics, did not hold once the clock
nets were routed, and the cause is the same unbuffered feed of
the leaf copies that r06's record found: a feed of up to 100 um on the lower layers reads about 150 ps on global
routes and much less on the placement estimate.

Balance on global-route parasitics (E, routed)
==============================================

The balance can also run on global-route parasitics (``FXD_BALANCE_ROUTED=1``), routing the changed clock nets
again incrementally after each depth. Run on E's global-route database without repair
(``scripts/clock_balance_routed_probe.tcl``, in an ORFS ``run`` session of variant ``ctsE``), it added 1,066 chains
of 1,894 buffers in two passes, in about 17 minutes after a 5-minute global route, on six threads:

.. table:: E's global-route database, before any repair, global-route parasitics

   ==============================  ================  ================
   figure                          before balance    after balance
   ==============================  ================  ================
   arrival range, slow (ps)        642.6 to 865.4    802.8 to 933.5
   hold WNS, fast (ps)             -122.7            -48.0
   hold WNS, slow (ps)             -134.6            -57.8
   setup WNS, slow (ps)            -554.3            -539.5
   setup TNS, slow (ns)            -23.55            -25.77
   ==============================  ================  ================

The worst hold endpoints after it are a descriptor macro's write data (-48.0 ps) and scan inputs of the lanes,
which the repair can mend. The range stays at 130 ps because the two passes did not reach the latest copies'
arrival everywhere; the chains were not legalized and the database was not taken through repair or detailed
routing, so this is the tree alone.

Buffered feeds (G)
==================

With the feeds buffered, the repeaters put up to 315 ps between the earliest and the latest sink before the
balance (623.1 to 937.9 ps), and the balance then raised every sink to about 0.9 ns with 3,307 buffers. The spread
at the slow corner is as small as E's, but the hold miss before repair is worse (-106.1 ps against -78.8 ps), and
the legalization of the 4,038 new cells took setup to -159.7 ps. The balance is made at the slow corner, where the
chains' cell delays and the feeds' wire delays scale differently than at the fast corner that hold is judged at;
with so much of the latency in chains, the tree is balanced at one corner only. G is not kept either.

Conclusion for the next run
===========================

The flow keeps the tree of r06 (A) for now. For the next run:

- Remove the long feeds at their cause rather than by repeaters: place each group's leaf buffer so that the
  branch above it, not a long wire, reaches it (for example by splitting the leaves before the tree builder runs,
  while keeping the trees under the gates at their depth), since repeaters added afterwards put the latency in
  cell delay that scales differently from the wires between corners.
- Balance where the clock wires are known: with global-route parasitics in the global-route stage, before its
  repair (the side run above took hold from -122.7 to -48.0 ps before repair), then legalize the chains and route
  again.
- Mend the remaining scan shift hold misses (most of the worst ones are SI pins) by delay in front of the SI pin
  alone, which no functional path shares.

The switches above stay in the flow's scripts so that each side run can be repeated from the committed files::

    make cts-probe PROBE=ctsE FXD_CLOCK_BALANCE=1 FXD_CTS_NO_REPAIR=1 NUM_CORES=3
    make clock-arrivals PROBE=ctsE

``cts-probe`` copies the base's ``3_place.odb`` and ``3_place.sdc`` into the variant and runs the clock-tree step
alone; the variant's global route was run with the flow's ``do-4_cts`` and ``do-5_1_grt`` steps in the same
variant.
