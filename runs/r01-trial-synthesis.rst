====================================
r01: trial synthesis of the full RTL
====================================

The first synthesis of the complete RTL at ``LANES`` = 4, at the slow corner with LVT, RVT and SLVT cells allowed
and an empty adder map (``make synth``).

.. table:: Synthesis figures

   ===============================  =========================
   figure                           value
   ===============================  =========================
   cells (macros included)          81,566
   flip-flops                       13,916
   clock gates                      203
   LVT / RVT / SLVT cells           15,536 / 55,306 / 10,714
   SLVT share of cells              13.1%
   area, macros included            19,325 um\ :sup:`2`
   standard-cell area               10,666 um\ :sup:`2`
   ===============================  =========================

The plan expected 4,600 to 6,000 um\ :sup:`2` of standard cells and about 50,000 placed instances. The design is
about 1.8 times that area and 1.6 times that count. Flops are 45% of the standard-cell area. Most of them are
pipeline registers of the four lanes and the tokenizer, the 32 deferred-check contexts, the 32-entry pending-event
queue, the two 448-bit assembly registers and the 64-entry displacement table that the second review added.

The same synthesis at ``LANES`` = 3 (a scratch copy of the RTL with only the default changed) gave 69,786 cells and
16,529 um\ :sup:`2`, which is nearer the planned size but still 1.4 times it. ``LANES`` stays at 4. At 3 the block
has only three dictionary copies, so it would no longer carry the ten SRAM macros that the specification fixes, and a
beat that ends four fields would take two cycles, which puts the 108.8 Gb/s target at risk for traffic of short
fields. Nothing was padded or cut.

With 53% starting utilization and 1.6:1 the core comes out at about 241 x 151 um, against 200 x 125 to 211 x 132 um
in the plan.
