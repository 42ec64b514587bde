=================================
Funen-FXD decoder specification
=================================

Funen-FXD decodes FIX 4.4 order-entry messages (new order ``D``, cancel ``F``, replace ``G`` and mass cancel ``q``)
arriving from the TCP offload engine as 16-byte beats, and writes one 512-bit binary order record for each accepted
message to the risk gate, or one 48-bit reject event for each rejected message to the session manager. The gateway
carries eight of these blocks, one for each client port. The block is one flat ASAP7 design clocked at 850 MHz, with
ten SRAM macros. Its ports and registers are given in the interface specification (Funen-FXD interface
specification), and this document gives the behaviour behind them.

Every message gives exactly one record or exactly one event, unless a core reset drops it.

Decoding
========

Messages and beats
------------------

A message starts at byte 0 of a beat flagged ``rx_start`` and ends in a beat flagged ``rx_end``. In the ``rx_end``
beat the top ``rx_empty`` bytes are invalid and are ignored, whatever they hold. Byte *i* of a beat is
``rx_data[8i+7:8i]``, and byte 0 comes first in the message. ``rx_session`` is sampled from the ``rx_start`` beat
and holds for the whole message. Every beat therefore belongs to exactly one message, with these exceptions:

* A beat taken while no message is open and without ``rx_start`` is discarded and counted in ``DISCARDED``. It gives
  no record and no event. After a core reset no message is open.
* A beat with ``rx_start`` taken while a message is open ends the open message, which is rejected as ``TRUNCATED``.
  The new beat then starts a new message as usual.
* A message whose first beat also carries ``rx_end`` is rejected as ``SHORT``, because the shortest valid message
  (``8=FIX.4.4|9=5|35=D|10=nnn|``) takes 26 bytes.

Every message taken with ``rx_start`` gets a 16-bit message number, counted from 0 after a core reset and wrapping at
65,536. Truncated, short and otherwise rejected messages take a number too, so the session manager can match events
to messages.

Fields
------

A message is a sequence of fields ``tag=value<SOH>``, where SOH is the byte 0x01. The first ``=`` after the start of a
field separates tag and value, and later ``=`` bytes belong to the value. A field is at least four bytes long, so at
most four fields end in one beat. The following are syntax errors (reason ``SYNTAX``):

* a tag that is empty, holds a byte other than ``0`` to ``9``, or has more than five digits,
* a field that reaches its SOH with no ``=``,
* an empty value,
* a fifth SOH in one beat (the fields after the fourth are not decoded),
* a message whose last valid byte is not an SOH.

Leading zeros in a tag are allowed and do not change it. A value may hold any byte but SOH. Fields longer than one
beat carry over from beat to beat: the tag (up to five digits), the first 16 value bytes and the value length are
kept across beats, however many beats the value spans.

Framing fields
--------------

Tags 8, 9, 35 and 10 are framing fields. They are checked by the tokenizer and never looked up in the dictionary.

* The first three fields must be 8, 9 and 35 in that order, and the last field must be 10. A framing tag anywhere
  else, a message of fewer than four fields, or a message that does not end with field 10 is a ``HEADER`` error.
  The value of field 8 must be exactly ``FIX.4.4``, else ``HEADER``.
* The value of field 9 (BodyLength) must be one to five digits, and must equal the number of bytes from the first
  byte after the SOH of field 9 through the SOH of the field before field 10. Otherwise ``BODY_LENGTH``.
* The value of field 10 (CheckSum) must be exactly three digits, and must equal the sum, modulo 256, of every byte
  from byte 0 of the message through the SOH of the field before field 10. Otherwise ``CHECKSUM``.
* Field 35 (MsgType) is the message's first field with tag 35. Its value must be one byte below 0x80 whose row in
  the message-type table is valid. Otherwise ``MSG_TYPE``.

The message type selects the dictionary keys of all later fields. Fields before field 35, and the fields of a message
whose field 35 is missing or malformed, are looked up with message type 0.

Dictionary lookup
-----------------

Every field that is not a framing field is looked up by the key (message type, tag) in the dictionary. The
dictionary has 256 rows of two ways. Each way holds one 64-bit entry:

.. table:: Dictionary entry (way 0 in bits 63:0 of a row, way 1 in bits 127:64)

   ======  ============  =============================================================
   bits    field         meaning
   ======  ============  =============================================================
   63      valid         the entry is in use
   62:56   msg_type      message type character of the key
   55:39   tag           tag of the key, binary
   38:36   field_type    0 skip, 1 char, 2 string8, 3 string16, 4 number, 5 to 7 skip
   35:32   decimals      implied decimals of a number, 0 to 8 (9 to 15 act as 8)
   31:26   offset        first record byte written by the field
   25:20   group         group the field belongs to, 0 for the top level
   19:14   opens         group that a count tag opens, 0 for any other field
   13      delimiter     the field starts each instance of its group
   12:7    index         bit of the required, seen and member masks; 48 to 63 for none
   6       spare         spare attribute, unused by the base design
   5:0     reserved      unused
   ======  ============  =============================================================

The row is found by a seeded hash with a displacement table. The key is the 27-bit word
``{msg_type[6:0], tag_bcd[19:0]}``, where ``tag_bcd`` holds the tag's five decimal digits, right-aligned and filled
with zeros, least significant digit in bits 3:0. With ``HASH_SEED`` as *s*, the round function

``R(x)[i] = x[i] ^ (~x[(i+1) mod 32] & x[(i+2) mod 32]) ^ x[(i-11) mod 32]``

gives ``a = R({5'b0, key} ^ s)`` and ``b = R(a ^ {s[15:0], s[31:16]})``. Then
``row = (b[7:0] ^ b[23:16]) ^ DISPLACEMENT[(b[13:8] ^ b[29:24])]``. The entry is a hit when it is valid and its
message type and tag equal the key. Where both ways hit, way 0 is taken. A field with no hit is an
``UNKNOWN_TAG`` error.

Loading software places keys group by group: keys are sorted by displacement index, the largest groups first, and
each group gets the displacement value that puts all its keys in rows with a free way. With the seed and
displacement chosen so, the dictionary holds up to 384 keys (three quarters of its 512 ways). The full order-entry
set of the four message types, header fields included, is about 120 keys. ``fxd_tb``'s ``keys`` run loads it.

Value rules
-----------

Every field's value is checked against its entry's field type. A failure is a ``VALUE`` error.

.. table:: Field types

   ========  =====================================  ====================================================
   type      valid value                            record bytes written at ``offset``
   ========  =====================================  ====================================================
   skip      any length                             none
   char      exactly one byte                       1: the byte
   string8   1 to 8 bytes                           8: the value, then zeros
   string16  1 to 16 bytes                          16: the value, then zeros
   number    as below, at most 16 bytes             8: signed 64-bit fixed point, least significant first
   ========  =====================================  ====================================================

A value longer than 16 bytes is a ``VALUE`` error for every type but skip, because the record would not hold it
whole. A number is an optional leading ``-`` followed by digits and at most one ``.``, with at least one digit.
Its digits are aligned on the decimal point into a frame of 12 integer and 8 fraction digits. With *d* implied
decimals, the stored integer is the value times 10^d, and it must fit in 12 digits: a non-zero digit in an integer
position of 12 - *d* or more, or in a fraction position beyond *d*, is a range error (``VALUE``). The magnitude
is therefore below 10^12, which is below 2^40. ``-0`` is stored as 0.

A count tag (``opens`` not 0) must in addition hold one to 16 digits, with a value from 0 to 255, else ``VALUE``.

Repeating groups
----------------

The group engine follows a stack of up to three open groups. Each level holds its group, the count given by its
count tag, the instances seen so far, the member mask of the current instance and the AND of the member masks of
the finished instances. Fields are taken in message order, four in one cycle, and for each field *f* with group *g*:

1. If *g* is 0, every open level is closed. Otherwise the deepest level holding *g* is found. With none,
   the message has a ``GROUP`` error (a member of a group that is not open). Levels below it are closed.
2. If *g* is not 0 and *f* is its group's delimiter, a new instance starts: one more instance than the count is a
   ``GROUP`` error, and the member mask restarts with *f*'s index. If *f* is not the delimiter, a member before the
   first delimiter, or a member index already in the current instance, is a ``GROUP`` error.
3. If *f* opens a group, a level is pushed with the count of *f*. A fourth level is a ``GROUP`` error. A count tag
   of a top-level group that follows a nested group therefore closes the nested levels before it pushes.
4. When the message ends, every open level is closed.

Closing a level checks that the instances seen equal the count (else ``GROUP``) and queues a deferred check of the
group with its parent (the group of its count tag), its count and the AND of its instances' member masks. Framing
fields and fields with no hit count as top-level fields.

Deferred checks read the group's descriptor, one check a cycle, in the order they were queued:

.. table:: Group descriptor (bits 63:0 of the group's 256-bit row, bits 255:64 unused)

   ======  ==========  =====================================================
   bits    field       meaning
   ======  ==========  =====================================================
   63      valid       the group is defined
   62      reserved    unused
   61:56   parent      group of the count tag that opens it, 0 for the top level
   55:48   max_count   largest count allowed
   47:0    required    member indices that every instance must hold
   ======  ==========  =====================================================

A check fails when the descriptor is not valid, its parent differs, the count exceeds ``max_count``, or a required
member is missing from any instance. A failed check rejects the message as ``GROUP_CHECK``. The loop never waits for
the descriptor table.

Required and duplicate tags
---------------------------

Each top-level field whose index is below 48 sets that bit of the message's seen mask. A top-level field whose bit is
already set is a ``DUPLICATE`` error. When the message ends, any bit of the message type's required mask that is not
seen is a ``MISSING`` error.

.. table:: Message-type table row (one row for each MsgType character)

   ======  ==========  ==========================================
   bits    field       meaning
   ======  ==========  ==========================================
   63      valid       the message type is accepted
   62:56   reserved    unused
   55:48   class       copied into the record's header
   47:0    required    indices that every message of the type holds
   ======  ==========  ==========================================

Verdict and reasons
-------------------

A message with no error is accepted. Otherwise it is rejected, and the event carries the lowest reason code found.

.. table:: Reject reasons

   ====  ===============  ===========================================================
   code  name             cause
   ====  ===============  ===========================================================
   1     ``TRUNCATED``    a new ``rx_start`` arrived while the message was open
   2     ``SHORT``        the message was one beat long
   3     ``SYNTAX``       a field's syntax, as listed under Fields
   4     ``HEADER``       framing fields out of place, or BeginString not ``FIX.4.4``
   5     ``BODY_LENGTH``  BodyLength malformed or not equal to the count
   6     ``CHECKSUM``     CheckSum malformed or not equal to the sum
   7     ``MSG_TYPE``     MsgType malformed or not enabled in the table
   8     ``UNKNOWN_TAG``  a field's key is not in the dictionary
   9     ``VALUE``        a value that breaks its field type's rules
   10    ``DUPLICATE``    a top-level field seen twice
   11    ``MISSING``      a required field not seen
   12    ``GROUP``        group structure, as listed under Repeating groups
   13    ``GROUP_CHECK``  a deferred check against a group descriptor failed
   ====  ===============  ===========================================================

``GROUP_CHECK`` is reported only when no other reason was found. The event of a message rejected by a deferred check
is sent when the check completes, so it can follow the events of later messages. All other events leave in message
order.

Record
------

The record is 64 bytes. Bytes 0 to 7 are the header, written by the block. Bytes 8 to 63 start as zero and take the
stored fields of the message, in message order, at the offsets of their entries. A later field overwrites the bytes
of an earlier one. A field of a group (group not 0) is never stored. Bytes beyond byte 63 are dropped. A field's bytes
must lie within the 16 bytes that start at ``8 * (offset / 8)``, so a string16 at an offset that is not a multiple of
8 loses its tail bytes. A field written into bytes 0 to 7 is overwritten by the header.

.. table:: Record header

   =====  ==============================================================
   bytes  contents
   =====  ==============================================================
   0      MsgType character
   1      class from the message-type table
   2, 3   session (bits 9:0), least significant byte first
   4, 5   message number, least significant byte first
   6, 7   message length in bytes modulo 65,536, least significant first
   =====  ==============================================================

The record leaves as two 256-bit beats: bytes 0 to 31 first (byte 0 in ``rec_data[7:0]``), then bytes 32 to 63 with
``rec_last``. Records leave in message order.

Reject event
------------

.. table:: Reject event

   ======  ==================================================================
   bits    contents
   ======  ==================================================================
   15:0    message number
   25:16   session
   31:26   reason code
   39:32   MsgType character when field 35 holds one byte below 0x80, else 0
   47:40   zero
   ======  ==================================================================

Pipeline
========

Stages are numbered from the cycle in which a beat is captured in the port flops. No unit after P1 stalls, and
every reason to wait is checked at P1 before a beat is popped.

.. table:: Pipeline

   ======  =====================  ==================================================================
   stage   unit                   work
   ======  =====================  ==================================================================
   P0      ingress                port flops at the west edge, registered ``rx_ready``
   P1      ingress                four-entry FIFO with bypass, framing state, credits, message number
   T1      tokenizer              byte classes, tag and value state over 16 bytes, checksum partial sums
   T2      tokenizer              k-th field end to lane k, tag and value bytes aligned, carried field
                                  merged, MsgType forwarded to the later lanes of the beat
   L1      field lane             tag digits to binary, dictionary hash and displacement, digits
                                  aligned on the decimal point; framing checks complete
   L2      field lane             dictionary read, key compare on both ways, hit select
   L3      field lane             entry decode, window by implied decimals, range checks
   G1      group engine, lane     pairwise compares among the beat's fields, one-hot indices; lane
                                  forms the fixed-point value and the record bytes
   G2      group engine,          stack loop over the beat's fields, seen and duplicate masks, fields
           required, record       merged into the assembly register
   E1, W1  decision, staging      missing tags, verdict, slot marked, row 2r written
   W2, R1  staging, egress        row 2r+1 written, row 2r read when the slot is the oldest and accepted
   O1      egress                 egress register, ``rec_valid``
   ======  =====================  ==================================================================

Credits
-------

P1 pops a beat only when everything it may need later is free:

* a staging slot and a reject-queue entry, when the beat starts a message of more than one beat. A one-beat message
  takes only a reject-queue entry, because it is never written to staging. A truncated message uses the slot that it
  took at its start, is never written to staging, and needs one extra cycle at P1 for its end.
* one descriptor credit for each field that the beat sends to a lane, at most four. A field returns its credit at
  L3 unless it is a count tag. A count tag returns its credit when its deferred check completes, or at G2 when it opens
  no level.
* at ``LANES`` = 3, the cycle after a beat that ends four fields, in which the fourth field passes T2 alone.

The staging slots are a ring of 64, taken in message order at P1 and freed in the same order by egress. The reject
queue has 16 entries. An accepted message returns its entry when it is accepted, and a rejected one when its event
leaves. The descriptor queue has 32 credits. In a sustained run of messages without groups, fields return their
credits seven cycles after P1 charged them, so at four fields a beat 28 credits are in use and the ingress never waits
for them.

Staging and egress
------------------

The record builder keeps two 512-bit assembly registers, one filling while the other is written. Every message of more
than one beat is written into the slot reserved at its start, whatever its verdict, at a fixed time after its last
beat: row 2r at E1 and row 2r+1 at W2, in all four banks (bank *b* holds bytes 8b to 8b+7 of each half). Two such
messages end at least two cycles apart, so the bank write ports never meet. One-beat and truncated messages are never
written. At E1 the slot is marked accepted, rejected, or pending while any deferred check of the message is still
queued. Egress takes slots in order. It waits while the oldest slot is pending or still in flight, frees a rejected
slot without output, and sends an accepted record as two beats.

Latency and throughput
----------------------

The block takes one beat a cycle, 128 bits at 850 MHz, or 108.8 Gb/s. The latency is counted from the cycle in which
the beat holding a message's last SOH is transferred at the ingress port (cycle 0) to the first cycle in which
``rec_valid`` is high with that record's first beat. With ``LANES`` = 4, both egress ports ready and no deferred
check queued, the latency is 12 cycles, and the specification's bound is 14.

Contention adds to it as follows:

* each deferred check of the message, and each check queued ahead of it, adds up to one cycle, plus two cycles for
  the table read and the verdict,
* each cycle in which ``rec_ready`` is low while the record or an earlier one waits adds one cycle,
* at ``LANES`` = 3, each beat that ends four fields adds one cycle if it is the last beat or still ahead of it in
  the FIFO.

Clocks and resets
=================

``clk_core`` (850 MHz) drives everything except the register-port front end, which runs on ``clk_csr`` (100 MHz,
asynchronous). The only crossing is the register port: a four-phase request and acknowledge handshake with two-flop
synchronizers each way, with address, data and read data held stable across it.

Each reset is asserted low, asynchronous at its pin, and synchronized into its own domain by two flops. Every flop
has a synchronous reset, because ASAP7 scan flops have no asynchronous one. ``rst_csr_n`` is also synchronized into
the core domain, where it resets the core half of the handshake. Each reset must be held for at least four cycles of
``clk_csr``.

.. table:: What each reset does

   ================================  ===================================  ===================================
   state                             ``rst_core_n`` alone                 ``rst_csr_n`` alone
   ================================  ===================================  ===================================
   pipeline, open message, staging,  cleared: messages in flight give no  unchanged, traffic goes on
   queues                            record and no event
   ``rx_ready``, ``rec_valid``,      low until the reset ends             unchanged
   ``rej_valid``
   counters                          cleared                              unchanged
   tables (SRAM contents)            kept                                 kept
   ``HASH_SEED``, displacement,      kept                                 kept
   ``CONTROL.QUIESCE``
   ``STATUS.CORE_RESET``             set                                  unchanged
   register access in flight         takes effect once, before the reset  may or may not have taken effect,
                                     acts or after the core leaves        and is not acknowledged
                                     reset, and is acknowledged
   ``csr_ack``                       unchanged                            low until the reset ends
   ================================  ===================================  ===================================

The seed, displacement table, ``CONTROL`` and the sticky status bits are set to their initial values only while both
resets are active together, as at power-up. The block then comes up quiesced, with ``STATUS.CORE_RESET`` set, and
software must load the tables and clear ``CONTROL.QUIESCE`` before traffic. A record cut off at egress by a core
reset cannot be finished, so the risk gate's receiver must be reset with ``rst_core_n``.

Scan
====

Every flop is a scan flop in the layout. Chains are stitched by location, one set for each clock domain, about 600
flops a chain, with ``scan_in[i]`` and ``scan_out[i]`` for chain *i*. In mode ``shift`` both clocks run at 100 MHz
and ``scan_en`` is 1. Clock gates take ``scan_en`` as their test enable, and the macros are disabled while
``scan_en`` is 1.

Floorplan
=========

The core is sized from trial synthesis. With *A* the synthesized standard-cell area and 8,659 um\ :sup:`2` of macros,
the core area is (*A* + 8,659) / 0.53 at a width-to-height ratio of 1.6. The four dictionaries (16.72 x 84 um) stand
in one row along the north edge, in pairs that face each other across channels holding their lanes' logic. Their pins
are all on the west edge, so they are mirrored (MY) or not, never rotated. The ingress and the tokenizer take a strip
along the west edge, next to the ingress pins, with the descriptor macro in its south corner, mirrored so that its
pins face east. The group engine, the required-tag checker and the record builder sit in the south strip between the
channel mouths, the message-type table at its east end, and staging and egress in the east region next to the egress
pins. The register port sits at the south edge, clocks, resets and scan at the north edge. Signal routing uses M1 to
M7, and the power grid M1 to M9.

The trial synthesis gave *A* = 10,860 um\ :sup:`2`, so the outline is fixed at a core of 242.784 x 151.200 um
(53.2%, 1.61:1), set 2.16 um inside a die of 247.104 x 155.520 um. It stays fixed from RTL freeze on.

RTL freeze
==========

The RTL is frozen. After freeze, a change to the RTL needs a reason from a report, a review finding or a failing
test, and the change names that reason. A change asked for as an ECO is made by script on the frozen design's routed
database and leaves the RTL of the base design as it is.

One change has been made after freeze. The last lane's close mask is passed to the group contexts unregistered,
since the stack gives it as all ones (a level opened in a beat's last field has no later field in that beat).
Synthesis had dropped its 48 registers as a constant, so the final netlist lacked registers that the RTL held, and
the sign-off rtl check could not match the 1,536 context registers behind them. The change alters no cycle of the
block's behaviour; it is listed in the design review (section Changes after freeze). With it, the rtl check passes on
the clock-tree database of run r06.

ECO revision
============

The ECO revision ``fxd_eco`` adds one exchange rule to the base design: the price (tag 44) is required only in limit
and stop-limit orders. It is made by script on the routed database of the frozen base design, and its RTL is the
frozen RTL with one patch. Ports, registers, pipeline, latency and throughput are those of the base design, and the
rest of this document holds for both revisions.

Marked entries
--------------

The rule reads the spare bit (bit 6) of the dictionary entry that a field hits. An entry with the spare bit set is
marked. A marked entry of tag 40 (OrdType) is an order-type entry, and any other marked entry is a price entry. To
turn the rule on, you load the ECO revision's dictionary images, in which the loader marks these four entries and
changes nothing else:

.. table:: Marked entries

   =======  ===  ==========
   MsgType  tag  role
   =======  ===  ==========
   ``D``    40   order type
   ``D``    44   price
   ``G``    40   order type
   ``G``    44   price
   =======  ===  ==========

This is a data change of the loader alone. The required masks of ``D`` and ``G`` must leave the price out, because
the rule adds the requirement itself. Both kinds of mark are needed: a message without a price never reads a price
entry, so the rule takes its cue from the order-type entry, and the price entries say which field meets it. The rule
never acts without a marked order-type entry, so with no spare bit set anywhere the revision behaves exactly as the
base design.

Rule
----

Each message has two flags, cleared at its first beat and set by its fields in any order:

.. table:: Message flags

   ==========  ====================================================================================
   flag        set by
   ==========  ====================================================================================
   ``limit``   a top-level field with a marked entry of tag 40 and a value of one byte, ``2`` (limit)
               or ``4`` (stop limit)
   ``priced``  a top-level field with a marked entry of any other tag
   ==========  ====================================================================================

A message that ends with ``limit`` set and ``priced`` clear has a ``MISSING`` error, reported as for any other
missing required tag (reason 11, in the same order against the other reasons). A flag stays set until the message
ends, so a price before the OrdType counts as well as one after it.

.. table:: Outcomes

   ====================================================  ============================================
   message                                               result of the rule
   ====================================================  ============================================
   ``D`` or ``G`` with OrdType ``2`` or ``4``, no price  ``MISSING``
   ``D`` or ``G`` with OrdType ``2`` or ``4`` and price  no error
   ``D`` or ``G`` with another OrdType, or none, and no  no error, so the message is accepted if
   price                                                 nothing else is wrong
   ``F`` or ``q``                                        no error (the rule never acts)
   ====================================================  ============================================

Cancel (``F``) and mass cancel (``q``) carry no order type. The order-entry dictionary has no keys of tags 40 and 44
for them, so either tag is an ``UNKNOWN_TAG`` error there, as in the base design, and no flag is set.

OrdType is a char field, so a value of any other length (``02``, ``2.0``) is a ``VALUE`` error and does not set
``limit``. A repeated OrdType sets ``limit`` when any of its values is ``2`` or ``4``. The repeat is a ``DUPLICATE``
error, which is reported ahead of ``MISSING``, so the flag never shows in the event. Likewise a price that breaks its
field type sets ``priced``, and the message is rejected as ``VALUE``.

A field is top-level when its entry's group is 0, wherever it stands in the message (see Repeating groups). The
order-entry keys of tags 40 and 44 are top-level, so an OrdType or price written among a group's fields still sets
its flag, and closes the open groups as any top-level field does. A marked entry whose group is not 0 never sets a
flag.

Implementation
--------------

The rule is one module, ``fxd_price_rule``. Each lane decodes its marks in L2, at its dictionary outputs: for each
way, the way's hit, its spare bit and its own entry's group, and the lane's L1 registers for the binary tag, the
first value byte and the one-byte length. The ways hit one at a time, so a way that is marked, hits and holds a
top-level entry marks the field. Each lane keeps its own share of the flags beside its dictionary, and the verdict
beside the required-tag checker ORs the four shares. Its output joins the missing term of the required-tag check in
G2 through one OR gate, which is its only effect on the base logic. It takes about 100 gates.

.. table:: Registers of the price rule (``clk_core``, no asynchronous reset)

   ==============================  =========  ==========================================================
   register                        written    contents
   ==============================  =========  ==========================================================
   ``g_lane[k].limit_l2``          end of L2  ``limit`` of the message from lane *k*'s fields through
                                              the beat leaving L2, restarted by a first beat
   ``g_lane[k].priced_l2``         end of L2  ``priced`` from lane *k*'s fields, in the same way
   ``verdict_l3``                  end of L3  ``limit`` of any lane and ``priced`` of none, written by a
                                              last beat that is not also a first beat, and cleared by a
                                              core reset
   ==============================  =========  ==========================================================

The ECO adds nine flops, where two were first estimated. Two flags are all that a message needs, but they are
updated as each beat leaves L2, and the check reads them only as the beat passes G2, three stages later. The beat
after a message's last beat is the next message's first beat, which restarts the flags while the last beat is still in
L3, so the flags alone would be lost before the check (Design review, DR-06). The verdict flop carries the result from
L3 to the check. One flop is enough, because the next beat to write it is a last beat that is not a first beat. That
beat is at least two beats behind, so it is still in L3 when the check reads the verdict. A one-beat message never
writes it, since it is rejected as ``SHORT`` whatever it holds.

The flags are kept per lane, eight flops in place of two, for timing. The way hit comes from the tag compare at the
dictionary output about 985 ps into the 1,176 ps cycle at the slow corner. With one pair of flags beside the checker,
the hits of four lanes up to 130 um apart had to be merged through the rule's gates in the same cycle, and that path
missed setup by 497 ps (run r09). With a pair beside each lane, the merge of the lanes moves to the verdict's path,
which starts at the flags' registers. Each flag's next value is its held value or a way that hits and whose early
terms mark it, and that is one gate of its own (module ``fxd_price_flag``), which the rule's synthesis maps apart from
the rest: the mapper knows no arrival times, and mapped flat it put lane 2's way hit at the first of four gates, which
missed setup by 69.6 ps (run r18). The hit now passes only the flag's own gate.
