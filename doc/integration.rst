=================
Integration notes
=================

Funen-FXD is placed eight times in the gateway, once for each client port. Each copy is one flat hard block with its
own ``clk_core`` and ``clk_csr`` pins, and it shares nothing with the other copies. Two revisions exist: the base
design ``fxd`` and the ECO revision ``fxd_eco``, which adds the price rule of the Funen-FXD decoder specification
(section ECO revision). Both have the same outline, pins, clocks, modes and register map.

Views
=====

``make handoff`` writes the views of each revision into a folder of its own, ``build/handoff/fxd/`` and
``build/handoff/fxd_eco/``. Every file name starts with the revision's name, and each Liberty library is named
after its revision and corner (``fxd_slow``, ``fxd_eco_fast``), so the views of the two revisions can't be mixed
up. The table names the base design's files; the ECO revision's have ``fxd_eco`` in place of ``fxd``.

.. table:: Hand-off views

   =======================  ======================================================================================
   file                     use
   =======================  ======================================================================================
   ``fxd.gds``              layout for the chip's GDS merge, with the macros' and cells' views merged in
   ``fxd.lef``              abstract for placement and routing at the top: outline, pins, and obstructions on the
                            layers that the block uses (M1 to M7 signals, the grid up to M9)
   ``fxd_slow.lib``         timing view at SS, 0.63 V, 100 C, for setup at the top
   ``fxd_fast.lib``         timing view at FF, for hold at the top; each view is written in a session of its own
   ``fxd.v``                final netlist, for flat timing and gate-level simulation at the top
   ``fxd.spef``             extracted parasitics of the final netlist, for flat timing at the top
   ``fxd_func.sdc``         constraints of mode ``func``
   ``fxd_shift.sdc``        constraints of mode ``shift``
   ``fxd.pins.csv``         pin order: each pin's name, edge, layer and position
   ``fxd.def``              routed DEF, for checks that need the block's wiring
   =======================  ======================================================================================

The pins follow the interface specification: ingress on the west edge, record egress and reject events on the
east edge, the register port on the south edge, and the clocks, resets and scan ports on the north edge. The ECO
revision has the same pins in the same order.

The SRAM macros have typical timing views only, so every figure of a path into or out of a macro (the dictionary
address and read data paths among them) is an estimate at SS and FF. The macros' power figures are the
specification's estimates.

Bring-up
========

1. Hold ``rst_core_n`` and ``rst_csr_n`` low together, with both clocks running, for at least four ``clk_csr``
   cycles. Only this sets the hash seed, the displacement table and ``CONTROL`` to their initial values, so the
   block comes up quiesced.
2. Release both resets. ``rx_ready`` stays 0 while ``CONTROL.QUIESCE`` is 1.
3. Load the message-type table, the group descriptors, the displacement table, the hash seed and the dictionary over
   the register port. Choose the seed and the displacement values offline: sort the keys by displacement index,
   largest groups first, and give each group a displacement value with which every key lands in a row with a free
   way. Read back what you need.
4. Clear ``CONTROL.QUIESCE``. The block takes its first beat within three cycles.

For the ECO revision, load its dictionary images instead. They differ from the base design's images only in the
spare attribute bit (bit 6) of four entries: OrdType (tag 40) and Price (tag 44) of new order ``D`` and replace
``G``. The required masks of ``D`` and ``G`` must leave the price out. With the base design's images the ECO
revision behaves exactly as the base design.

To change a table later, set ``CONTROL.QUIESCE``, wait for ``STATUS.QUIESCED``, load, and clear ``CONTROL.QUIESCE``
again. A table access made while ``STATUS.QUIESCED`` is 0 has no effect and sets ``STATUS.TABLE_ERROR``, which you
should check after every load.

Resets
======

Either reset may be used alone. A core reset drops every message in flight without a record or an event, keeps all
tables and settings, and sets ``STATUS.CORE_RESET``. If it came in the middle of a table load, restart the load.
The risk gate's receiver must be reset with ``rst_core_n``, because a record that was half sent when the reset
began is never finished. The offload engine should also restart the message that was open, since the block discards
beats until the next ``rx_start``.

A register-port reset alone leaves traffic running. An access in flight at that reset may or may not have taken
effect, so repeat it.

Timing at the ports
===================

The port budgets below are the outside delays that the block was closed against, counted from the mean clock
arrival at the block's port registers. Every input is driven by the equivalent of ``BUFx2_ASAP7_75t_L`` and every
output sees 10 fF.

.. table:: Port budgets in mode ``func``

   ==============================================  =========  ==============================
   ports                                           clock      outside delay, input and output
   ==============================================  =========  ==============================
   ``rx_*``                                        clk_core   765 ps
   ``rec_*``                                       clk_core   530 ps
   ``rej_*``                                       clk_core   470 ps
   ``csr_*``                                       clk_csr    5.0 ns
   ``rst_csr_n``, ``scan_in[0]``, ``scan_out[0]``  clk_csr    765 ps
   others                                          clk_core   765 ps
   ==============================================  =========  ==============================

In mode ``shift`` both clocks run at 10 ns and every port has 5.0 ns, ``scan_en`` included. The shift constraints
hold the scan flops' SE pins at 1 rather than the ``scan_en`` port, because OpenSTA passes no clock through a clock
gate whose test enable is held at 1. Keep it so in your own shift constraints, or the registers behind the clock gates
go untimed. ``scan_en`` must be 0 in mode ``func``.
