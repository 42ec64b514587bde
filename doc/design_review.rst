=============
Design review
=============

The design review's findings came in two parts: the first from the requirements and the plan alone, before design
work, the second from reading the plan once the specification was under way. Each row is a case that broke the plan
as it then stood, with the fix that the design carries and the bench run that covers it. Run names are those of ``fxd_tb``
(``+test=NAME``).

First review
============

.. table::

   =====  ========  ============================================  =============================================  ==================
   ID     severity  failing case                                  fix                                            covered by
   =====  ========  ============================================  =============================================  ==================
   DR-01  high      A count tag ends beat *n* and its members     Every compare against the group stack is made  ``groups``
                    start beat *n* + 1. A compare made before     inside the one-cycle G2 loop. G1 compares
                    the stack update rejected a valid order.      only the beat's own fields with each other.
   DR-02  high      A price and a quantity in one lane on         L1 aligns digits on the decimal point into a   ``fields``
                    consecutive beats were scaled before their    12 + 8 digit frame. L3 picks the window by
                    implied decimals were known.                  the entry's implied decimals.
   DR-03  high      About 120 keys in 256 sets of two ways        The hash takes a seed and a displacement       ``keys``
                    with a fixed hash often leave a set with      table, so the loader can place every key.
                    three keys.
   DR-04  medium    A payload figure reads below 108.8 Gb/s       ``FIGURE ingress_gbps`` counts beats, and      ``workload``
                    because last beats are partly empty.          ``payload_gbps`` is printed beside it.
   DR-05  high      Descriptor-queue credits known only at L3     P1 takes one credit for each field it sends    ``workload``,
                    stalled plain traffic or overflowed.          to a lane. Non-count fields return theirs at   ``groups``
                                                                  L3. The queue has 32 credits.
   DR-06  high      ECO: two flags beside the dictionaries are    Each message's flags are closed into a         ECO bench
                    overwritten by the next message.              verdict flop by its last beat, which the       (``keys``,
                                                                  check reads. The ECO revision gives the        ``core_reset``)
                                                                  flop count (nine, flags kept per lane).
   DR-07  high      Descriptor waits held the assembly            Every record is written into the slot          ``groups``,
                    registers, and a third message merged into    reserved at its start at a fixed time. The     ``corners``
                    another record.                               slot is then accepted, rejected or pending.
   DR-08  high      A core reset tore a record at egress, and     P1 discards beats until one with               ``core_reset``
                    the message tail after it arrived without     ``rx_start``. The risk gate's receiver shares
                    ``rx_start``.                                 ``rst_core_n``.
   DR-09  medium    A table write acknowledged at a core reset    The core half of the handshake is reset by     ``core_reset``,
                    was performed twice.                          ``rst_csr_n`` synchronized into the core. A    ``csr_reset``
                                                                  sticky bit tells software to restart a load.
   DR-10  high      The descriptor macro did not fit between      It sits in the south corner of the tokenizer   floorplan check
                    the channel mouths under the dictionary row.  strip, mirrored so that its pins face east.
   DR-11  medium    At ``LANES`` = 3 the latency reached 15 to    Row 2r is written in the decision cycle. The   ``workload``
                    17 cycles.                                    bound is measured at ``LANES`` = 4.
   DR-12  high      A count tag of a top-level group after a      A count tag's entry gives both its own group   ``groups``
                    nested group pushed a fourth level.           and the group it opens, so the loop pops
                                                                  before it pushes.
   =====  ========  ============================================  =============================================  ==================

The first part also noted the 50 ps hold time at every macro input. The macros' clock arrival is planned before hold
buffers are accepted, and the hold-buffer count is recorded in the run records.

Second review
=============

.. table::

   =====  ========  ============================================  =============================================  ==================
   ID     severity  failing case                                  fix                                            covered by
   =====  ========  ============================================  =============================================  ==================
   SR-1   high      A one-beat message right after a valid        One-beat and truncated messages can never be   ``corners``
                    multi-beat one needs the bank write ports in  valid. They are rejected without a staging
                    the cycle that the valid record's second row  write, and a truncation takes its own cycle
                    uses. A truncation and a new one-beat         at P1, so one beat never ends two messages.
                    message could end two messages in one beat.
   SR-2   high      Beats with more than four SOHs took more      P1 charges one credit for each field sent to   ``corners``
                    descriptor credits than lanes return, until   a lane, at most four a beat. Every credit
                    the port hung.                                returns, whatever the message's errors.
   SR-3   high      Two long ClOrdIDs that share their first 16   A value that its record field can't hold       ``corners``
                    bytes were accepted as the same order.        whole is a ``VALUE`` reject. Identifiers use
                                                                  a 16-byte field.
   SR-4   high      Deferred group checks ran after the data      Each check has its own context (slot, group,   ``groups``,
                    they needed had gone, so an incomplete first  parent, count, AND of its instances' member    ``corners``
                    instance passed.                              masks), completed when the group closes.
   SR-5   medium    A core reset could clear the hash seed or     Seed, displacement and quiesce state are set   ``corners``,
                    the quiesce state.                            only while both resets are active together.    ``core_reset``
   SR-6   high      No seed places 300 keys in 256 sets of two    A 64-entry displacement table, loaded over     ``capacity``
                    ways.                                         the register port, is XORed into the row.
   =====  ========  ============================================  =============================================  ==================

ECO review
==========

The ECO revision's section of the specification was reviewed in the same way before its RTL patch and its bench
were written, by working the cases below through it.

.. table::

   =====  ========  ============================================  =============================================  ==================
   ID     severity  failing case                                  fix                                            covered by
   =====  ========  ============================================  =============================================  ==================
   ER-1   high      With only the price entries marked, a limit   The loader also marks the OrdType (tag 40)     ECO bench
                    order without a price reads no marked entry,  entries of ``D`` and ``G``. A marked tag-40    ``keys``
                    so it can't be told from a base-design        entry turns the rule on, and the required
                    message, and the rule never acts.             masks leave the price out.
   ER-2   none      The span from L3 to the check holds parts of  No fault: the next writer of the verdict is    ECO bench
                    two messages at full rate.                    at least two beats behind.                     ``keys``
   ER-3   none      One-beat message, price in a repeating        No fault: ``SHORT``, the group rules and the   ECO bench
                    group, OrdType longer than one byte, core     entry's group decide each case as the          ``keys``,
                    reset in a flagged message, marked framing    section states.                                ``core_reset``
                    tags.
   =====  ========  ============================================  =============================================  ==================

Changes after freeze
====================

Each change to the RTL after freeze, with the report that called for it and the checks that cover it.

.. table::

   =====  ========  ============================================  =============================================  ==================
   ID     severity  report                                        change                                         covered by
   =====  ========  ============================================  =============================================  ==================
   CF-1   medium    Sign-off rtl check on r06's clock-tree        The last lane's close mask, which the stack    ``groups``,
                    database: 1,536 registers unmatched. The      gives as all ones, passes to the contexts      ``workload``,
                    group contexts read the last lane's close     unregistered. No cycle of behaviour changes:   sign-off rtl
                    mask from 48 registers of a constant, which   the contexts read the mask only in the cycle   check on r06's
                    synthesis drops, so the netlist has no        after the close, when the register held the    clock-tree
                    counterpart for them.                         same all-ones value.                           database
   =====  ========  ============================================  =============================================  ==================
