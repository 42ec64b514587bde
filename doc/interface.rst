=================================
Funen-FXD interface specification
=================================

This is what you see at the ports and registers of ``fxd``. The decoding behind them is in the Funen-FXD decoder
specification. All data ports are sampled and driven at the rising edge of their clock, and all resets are low-active.

Ports
=====

.. table:: Ports

   ===================  =====  =====  =========  ======  ====================================================
   port                 dir    width  clock      edge    meaning
   ===================  =====  =====  =========  ======  ====================================================
   ``clk_core``         in     1                 north   core clock, 850 MHz
   ``clk_csr``          in     1                 north   register-port clock, 100 MHz, asynchronous to core
   ``rst_core_n``       in     1                 north   core reset
   ``rst_csr_n``        in     1                 north   register-port reset
   ``rx_data``          in     128    clk_core   west    message bytes, byte 0 in bits 7:0
   ``rx_empty``         in     4      clk_core   west    invalid top bytes of an ``rx_end`` beat
   ``rx_start``         in     1      clk_core   west    first beat of a message
   ``rx_end``           in     1      clk_core   west    last beat of a message
   ``rx_session``       in     10     clk_core   west    client session, read with ``rx_start``
   ``rx_valid``         in     1      clk_core   west    a beat is offered
   ``rx_ready``         out    1      clk_core   west    the block takes a beat
   ``rec_data``         out    256    clk_core   east    record beat
   ``rec_last``         out    1      clk_core   east    second beat of a record
   ``rec_valid``        out    1      clk_core   east    a record beat is offered
   ``rec_ready``        in     1      clk_core   east    the risk gate takes a beat
   ``rej_event``        out    48     clk_core   east    reject event
   ``rej_valid``        out    1      clk_core   east    an event is offered
   ``rej_ready``        in     1      clk_core   east    the session manager takes the event
   ``csr_req``          in     1      clk_csr    south   register request, four-phase
   ``csr_we``           in     1      clk_csr    south   write when 1, read when 0
   ``csr_addr``         in     16     clk_csr    south   word address
   ``csr_wdata``        in     32     clk_csr    south   write data
   ``csr_ack``          out    1      clk_csr    south   acknowledge, four-phase
   ``csr_rdata``        out    32     clk_csr    south   read data, valid while ``csr_ack`` is 1
   ``scan_en``          in     1      both       north   scan shift enable
   ``scan_in``          in     24     both       north   scan chain inputs
   ``scan_out``         out    24     both       north   scan chain outputs
   ===================  =====  =====  =========  ======  ====================================================

In mode ``func``, the ingress inputs and ``rx_ready`` have 765 ps of the 1,176 ps cycle outside the block, the
egress ports 530 ps, the reject ports 470 ps, and the register port 5 ns of its 10 ns cycle. In mode ``shift`` every
port has 5 ns of a 10 ns cycle.

Streaming ports
===============

The three streaming ports follow one rule. A transfer happens at a rising edge of ``clk_core`` at which valid and
ready are both 1. Once valid is 1, the sender keeps it and its data unchanged until the transfer.

* Ingress: ``rx_ready`` comes straight from a flop. The offload engine may offer a beat in any cycle, and
  ``rx_ready`` may fall while ``rx_valid`` is 1. ``rx_ready`` is 0 while ``CONTROL.QUIESCE`` is 1.
* Records: ``rec_valid`` and ``rec_data`` come from flops, and ``rec_ready`` feeds only the egress register's control.
  The two beats of a record follow each other with no other record between them, and the second carries ``rec_last``.
  A new beat can follow in the cycle after each transfer, so with ``rec_ready`` held at 1 a record takes two cycles.
* Events: ``rej_valid`` and ``rej_event`` come from flops, and ``rej_ready`` feeds only the event register's control.
  Outside a core reset, ``rej_event`` keeps its value in every cycle in which ``rej_valid`` is 0, so that the session
  manager's register may load it in any cycle; before the first event its value is undefined.

``rx_ready``, ``rec_valid`` and ``rej_valid`` fall within three ``clk_core`` cycles after ``rst_core_n`` falls, and
stay 0 until the reset ends. A record that was half sent when the core reset began is not finished.

Register port
=============

An access is a four-phase handshake on ``clk_csr``:

1. The requester drives ``csr_we``, ``csr_addr`` and ``csr_wdata`` and raises ``csr_req``, and holds all four until
   step 3.
2. The block performs the access in the core domain and raises ``csr_ack``. For a read, ``csr_rdata`` is valid from
   the same cycle while ``csr_ack`` stays 1.
3. The requester lowers ``csr_req``.
4. The block lowers ``csr_ack``. The next access may start once ``csr_ack`` is 0.

An access takes about 10 ``clk_csr`` cycles, for the two synchronizers each way. ``csr_ack`` falls within three
``clk_csr`` cycles after ``rst_csr_n`` falls, because the reset is synchronized, and then stays 0 until the reset
ends. Accesses to addresses that the map does not list are acknowledged, read as 0 and have no
effect.

Register map
------------

.. table:: Registers (word addresses)

   ===============  =================  ======  =========================================================
   address          name               access  contents
   ===============  =================  ======  =========================================================
   0x0000           ``ID``             RO      0x4658_4401
   0x0001           ``CONTROL``        RW      bit 0 ``QUIESCE``; 1 after power-up
   0x0002           ``STATUS``         mixed   bit 0 ``QUIESCED`` (RO), bit 1 ``TABLE_ERROR`` (W1C),
                                               bit 2 ``CORE_RESET`` (W1C)
   0x0003           ``HASH_SEED``      RW*     dictionary hash seed; 0 after power-up
   0x0004           ``ACCEPTED``       RO      messages accepted, wrapping
   0x0005           ``REJECTED``       RO      reject events generated, wrapping
   0x0006           ``DISCARDED``      RO      beats discarded outside a message, wrapping
   0x0007           ``CREDITS``        RO      bits 6:0 free staging slots, bits 12:8 free reject
                                               entries, bits 21:16 free descriptor credits
   0x0100-0x013F    ``DISPLACEMENT``   RW*     bits 7:0 of displacement entry *i* at 0x0100 + *i*;
                                               0 after power-up
   0x1000-0x1FFF    dictionary         table   bits 11:10 copy read, 9:2 row, 1:0 word of the row
   0x2000-0x21FF    descriptors        table   bits 8:3 row, 2:0 word of the row
   0x3000-0x30FF    message types      table   bits 7:1 row, 0 word of the row
   ===============  =================  ======  =========================================================

RW* registers are written only while ``STATUS.QUIESCED`` is 1 (see Collisions). Bits outside the listed fields of a
register read as 0 and ignore writes. Word *w* of a row holds its bits 32w+31 to 32w, and every bit of a table row is
stored and read back. All dictionary copies are written together by any address in the dictionary window, and a read
returns the copy that bits 11:10 select. With ``LANES`` = 3 there are three copies, and copy 3 reads as 0.
``CREDITS`` reads 64, 16 and 32 when the block is idle.

``STATUS.QUIESCED`` is 1 when ``CONTROL.QUIESCE`` is 1 and no beat is held anywhere between the port flops and E1,
and no deferred check is queued. Records and events may still wait at egress.

Collisions
----------

.. table:: Requests that meet on one address or resource

   =========================================  ===========================================================
   case                                       outcome
   =========================================  ===========================================================
   table access (the three table windows)     acknowledged without effect, reads 0, and sets
   while ``QUIESCED`` is 0                    ``STATUS.TABLE_ERROR``, because the single-port macros are
                                              read every cycle
   write to ``HASH_SEED`` or                  ignored and sets ``STATUS.TABLE_ERROR``; reads are always
   ``DISPLACEMENT`` while ``QUIESCED`` is 0   allowed
   counter read while the counter counts      returns the value before the increment of that cycle
   ``CONTROL.QUIESCE`` set in mid-message     beats already taken are decoded, the message stays open and
                                              continues when ``QUIESCE`` is cleared
   table loaded while a message is open       the message's later fields may be decoded with the old or
                                              the new contents
   W1C write while the bit is being set       the bit stays set
   register access when ``rst_core_n``        the access takes effect once, before the reset acts or after
   falls                                      the core leaves reset, and is acknowledged
   register access when ``rst_csr_n``         may or may not have taken effect, and is not acknowledged;
   falls                                      the first access after the reset works as usual
   ingress at a core reset                    beats in flight are dropped with no record or event; the
                                              first beat after the reset must carry ``rx_start``
   egress at a core reset                     a record or event being offered is withdrawn
   =========================================  ===========================================================

Table writes are read-modify-write on the full row, so the four words of a dictionary row may be written in any
order. After loading, software clears ``CONTROL.QUIESCE``. The block takes its first beat within three cycles.
