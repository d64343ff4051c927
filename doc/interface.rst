Interface of fctx
=================

fctx sends the read data of Fibre Channel exchanges on four FC-1 transmit ports.
Software sets up each exchange through configuration packets on the fabric link,
the block asks the host DMA for the data one frame at a time, and the DMA returns
the data as completion beats.
This note gives everything that is seen at the ports, fully enough to build a
checker from.
The derivation of sizes and budgets is in the *Plan of fctx*.

Conventions
-----------

* Byte *k* of any word is bits ``[8k+7:8k]``.
  On the FC-1 ports byte 0 is sent first.
  On the fabric link byte 0 is the lowest host address of the beat.
* Multi-byte fields inside Fibre Channel headers and T10 tuples are big-endian
  on the wire, as in FC-FS and SBC.
  Fields of configuration packets and messages are bit fields of the 64-bit or
  128-bit word, as given in the tables.
* A transfer happens in a cycle in which valid and ready are both high.
* Reserved fields are written as zero and ignored when read.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - meaning
   * - ``link_clk``
     - in
     - 1
     -
     - SerDes transmit word clock, 1.445 GHz
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 1.0 GHz
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``link_rst_n``, ``fab_rst_n``
     - in
     - 1
     - none
     - resets of the two domains, active low, asserted asynchronously
   * - ``fc<n>_tx_data``
     - out
     - 64
     - link_clk
     - transmit word of port *n* (0 to 3)
   * - ``fc<n>_tx_ctrl``
     - out
     - 8
     - link_clk
     - bit *k* set when byte *k* is a K28.5 character
   * - ``fc<n>_tx_valid``
     - out
     - 1
     - link_clk
     - the word is part of a frame
   * - ``fc<n>_tx_ready``
     - in
     - 1
     - link_clk
     - the FC-1 layer takes a word in this cycle
   * - ``fc<n>_tx_credit``
     - in
     - 1
     - link_clk
     - high for one cycle for each R_RDY received
   * - ``fabric_in_valid``, ``fabric_in_ready``
     - in, out
     - 1
     - fab_clk
     - beat handshake, ready is registered
   * - ``fabric_in_kind``
     - in
     - 2
     - fab_clk
     - 0 completion, 1 configuration, 2 and 3 reserved
   * - ``fabric_in_tag``
     - in
     - 8
     - fab_clk
     - host tag of a completion, or the tag that a tag write sets
   * - ``fabric_in_beat``
     - in
     - 7
     - fab_clk
     - beat number within the host read
   * - ``fabric_in_data``
     - in
     - 256
     - fab_clk
     - 32 bytes
   * - ``fabric_out_valid``, ``fabric_out_ready``
     - out, in
     - 1
     - fab_clk
     - message handshake
   * - ``fabric_out_data``
     - out
     - 128
     - fab_clk
     - message
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - scan_clk
     - scan chains, shift mode only
   * - ``scan_en``
     - in
     - 1
     - static
     - selects shift
   * - ``test_mode``
     - in
     - 1
     - static
     - selects scan_clk or the capture pulses at both clock controllers
   * - ``test_capture_link``, ``test_capture_fab``
     - in
     - 1
     - none
     - capture trigger of each clock controller, rising edge

No port accepts a transfer while the logic behind it is in reset, and every
output changes only at an edge of its clock.
Every ``fc<n>_tx_valid`` is low from the first link_clk edge after
``link_rst_n`` falls, and a word taken at that edge counts as sent.
``fabric_in_ready`` is low from the first fab_clk edge after ``fab_rst_n``
falls, and a beat taken at that edge is lost.
During a link reset alone the intake keeps taking beats, and completions
taken then are dropped as beats to invalid tags.
From the second fab_clk edge after ``link_rst_n`` falls until the reset ends,
a configuration packet waits in the intake and the beats behind it wait too,
so ``fabric_in_ready`` falls once two beats wait and rises at the third
fab_clk edge after ``link_rst_n`` rises.
A packet that the intake passed on before that edge is lost with the reset.
``fabric_out_valid`` is low from the first fab_clk edge after ``fab_rst_n``
falls and from the third after ``link_rst_n`` falls.
A message taken at that edge counts as sent.
Where a reset pin changes close to a clock edge, each edge counted here and
in section Resets can come one later.

In capture mode (``test_mode`` high, ``scan_en`` low) each clock controller
passes exactly two pulses of its parent clock after a rising edge of its
trigger, and none otherwise.
A trigger edge that arrives before both pulses have passed is ignored, so the
tester spaces its triggers by at least three parent cycles after
synchronization.
In shift mode (``scan_en`` high) both domains take scan_clk.

Fabric link, inbound
--------------------

Completion beats (kind 0)
~~~~~~~~~~~~~~~~~~~~~~~~~

A host read returns its bytes as beats of 32 bytes at host alignment.
The read's tag entry gives the source offset of its first valid byte, the byte
lane *L* of that byte in beat 0, and the read length *N* in bytes.
Byte lane *j* of beat *b* then holds source offset
``offset + 32*b + j - L`` and is valid when ``0 <= 32*b + j - L < N``.
Lanes outside the read are ignored and never written to staging.

Beats of one read and of different reads may arrive in any order, one in every
fab_clk cycle.
Reads whose alignment equals their slot's offset *b* (section Slot offset) are
taken at one beat a cycle in any order.
Reads of another alignment are taken at one beat a cycle while their beats
arrive in order, and at 60 to 70% of the cycles when they are fully shuffled
(*Plan of fctx*, section Intake rate).
A beat is dropped, and counted in ``FAB_DROPS``, when its tag is not valid, or
when no slot waits for its bytes.
A beat that holds no valid byte of its read, and a beat for a slot that
already holds all its bytes, count as beats that no slot waits for.
Beats of the reserved kinds 2 and 3 are dropped without a count.
The slot that holds a beat's first valid byte takes the beat.
Bytes of the beat that lie past that slot's end are not written, and the beat
is reported with an ``ERROR`` message.
For a frame fetched in two parts, the end is the cut (frame byte 1,016) for a
read whose first byte lies before the cut, whether or not part 2 has been
requested, and the frame's end otherwise.
A read whose first byte lies at or after the cut, arriving before part 2 has
been requested, finds no slot waiting for its bytes, so its beats are
dropped and counted.
The DMA must deliver every beat exactly once.
A duplicate beat that arrives while its slot still misses other bytes is not
detected, and the frame built from that slot carries wrong data with a good
CRC.

Configuration packets (kind 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[7:0]``
     - opcode: 1 register write, 2 register read, 3 tag write, 4 flush done
   * - ``[31:8]``
     - register byte address (8-byte aligned)
   * - ``[63:32]``
     - cookie, returned in ``READ_DATA``
   * - ``[127:64]``
     - register write data, or the tag entry
   * - ``[255:128]``
     - reserved

A tag write sets the entry of tag ``fabric_in_tag`` and marks the tag valid.
Either reset clears every valid bit.
The DMA must not write a tag whose earlier read still has beats to deliver.
An unknown opcode has no other effect than an ``ERROR`` message with code 3.

Host tag entry
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[31:0]``
     - source offset of the first valid byte, within the exchange's source data
   * - ``[36:32]``
     - byte lane of that byte in beat 0
   * - ``[49:37]``
     - read length in bytes, 1 to 4096
   * - ``[55:50]``
     - reserved
   * - ``[63:56]``
     - exchange

A read must lie inside one frame request's source range.
It may cover all of it or part of it, and one frame request may be served by
several reads.

Fabric link, outbound messages
------------------------------

Every message has its type in bits ``[3:0]``.
Bits that a message type does not list are reserved, so the block writes them
as zero.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - fields
   * - 1
     - ``FRAME_REQUEST``
     - ``[15:8]`` exchange, ``[19:16]`` request id (engine times 2 plus slot),
       ``[63:32]`` source offset of the request's first byte, ``[75:64]``
       source length of the request in bytes (8 to 2048), ``[91:80]`` source
       length of the whole frame in bytes (8 to 2048), ``[97:96]`` part (0
       whole frame, 1 first part, 2 second part)
   * - 2
     - ``EXCHANGE_DONE``
     - ``[15:8]`` exchange
   * - 3
     - ``PI_ERROR``
     - ``[15:8]`` exchange, ``[18:16]`` failed checks (bit 0 guard, bit 1
       application tag, bit 2 reference tag), ``[47:32]`` sector index,
       ``[95:64]`` expected reference tag
   * - 4
     - ``EXCHANGE_STOPPED``
     - ``[15:8]`` exchange, ``[19:16]`` reason (1 fab reset, 3 stop command)
   * - 5
     - ``READ_DATA``
     - ``[31:8]`` register address, ``[63:32]`` cookie, ``[127:64]`` data
   * - 6
     - ``RESET``
     - ``[8]`` link domain was reset, ``[9]`` fab domain was reset
   * - 7
     - ``ERROR``
     - ``[15:8]`` code (1 completion past the slot length, 2 configuration write
       to an active exchange, 3 unknown opcode, 4 tag write during flush),
       ``[63:32]`` detail (the tag, the address or the opcode)
   * - 8
     - ``FRAME_CANCEL``
     - ``[15:8]`` exchange, ``[19:16]`` request id of the cancelled frame

The detail of codes 1 and 4 holds the host tag in its bits ``[7:0]``.
Up to four ``ERROR`` messages of codes 1, 3 and 4 wait besides one already on
``fabric_out``, and later ones are lost without a count.
An ``ERROR`` with code 2 is queued with the link side's messages, which wait
for room, so it is not lost.

``EXCHANGE_DONE``, ``PI_ERROR`` and ``EXCHANGE_STOPPED`` are an exchange's final
message.
Each exchange that was started gets exactly one final message, although a fab
reset can make it arrive twice (see Resets).

Frame requests and the DMA
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``FRAME_REQUEST`` asks the DMA to read the given source range of the
exchange and return it with one or more host reads.
Each read needs a tag write before its first beat, and that tag write must
follow the ``FRAME_REQUEST`` whose range holds the read.
A frame has one request id, the staging slot that it fills, and is fetched
with one request (part 0) or with two (parts 1 and 2).
A frame whose source length *L* is at least 1,280 bytes is always split at the
cut, source byte 1,016 of the frame.
Part 1 covers frame bytes 0 to 1,015 and part 2 covers bytes 1,016 to
*L* - 1, so part 2 holds at least 264 bytes.
Both parts carry the frame's request id and its whole length in ``[91:80]``,
and part 2 carries the frame's source offset plus 1,016 in ``[63:32]``.
A frame under 1,280 bytes goes as one request, part 0, whose two lengths are
equal.

Part 2 of a frame is sent after part 1, and no other frame of that request id
is requested in between.
Requests of different ids may come in any order between them.
The block has at most one frame that is not yet filled for each request id,
so at most two for each engine, and it sends part 2 only after the engine has
read out the slot's previous frame and freed the slot.
The first request of a frame (part 0 or 1) may come while the engine is still
reading the slot's previous frame, in the rows that the request cannot reach.
The DMA may serve requests in any order and interleave their beats, but a read
must lie inside one request's range, so no read crosses the cut.
The DMA takes no further read for a request id after its ``FRAME_CANCEL``.
Software starts an exchange again after its ``PI_ERROR`` only once the DMA
has taken every ``FRAME_CANCEL`` of the exchange and has delivered or dropped
every beat of the reads of the cancelled frames.
The block cannot tell such a late beat from a beat of the new run, since its
tag is still valid and names the same exchange and offset, so the new run's
frame would carry the old bytes with a good CRC.

Slot offset
~~~~~~~~~~~

Each frame is stored in its slot at an offset *b* of 0 to 7 bytes, and source
byte *f* of the frame lands at slot byte (*f* + *b*) mod 2048.
The block sets *b* from the first tag write that it takes for the frame after
the frame's first request.
*b* is the host address of frame byte 0 modulo 8, which the tag entry gives
as (lane - source offset) mod 8.
A tag write belongs to a frame when its exchange is the frame's and its source
offset lies inside the part of the frame that has been requested.
Later tag writes and part 2 do not change *b*.
*b* is not seen at the ports, and the frame on the wire does not depend on
it.
A frame whose host buffer is contiguous is read at one alignment, so every
beat of it goes to staging at the full rate.
A read of another alignment, for example a scatter-gather piece at another
host offset, still lands at slot byte *f* + *b*, at the lower rate of section
Completion beats.

Configuration registers
-----------------------

Registers are 64 bits wide.
Fields not listed read as zero.
Addresses outside the map read as zero, and writes to them and to
``PORT_STATUS`` and ``FAB_DROPS`` are ignored without a message.
Reads are answered in the order in which they were taken, except that the
answer of a ``FAB_DROPS`` read, which the fab side gives, can pass the answers
of earlier reads.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - ``0x000 + 0x40*p``
     - ``PORT_SID``
     - rw
     - ``[23:0]`` S_ID of port *p*, reset 0
   * - ``0x008 + 0x40*p``
     - ``PORT_FRAME``
     - rw
     - ``[11:0]`` largest frame payload in bytes, a multiple of 8 from 256 to 2112,
       reset 2048
   * - ``0x010 + 0x40*p``
     - ``PORT_CREDIT``
     - rw
     - ``[7:0]`` login buffer-to-buffer credit, reset 0.
       A write also sets the available credit to this value, so it is written
       only while the port has no frame outstanding.
   * - ``0x018 + 0x40*p``
     - ``PORT_STATUS``
     - r
     - ``[7:0]`` available credit, which saturates at 255.
       ``[31:16]`` frames sent, counted at each SOF sent on the port, modulo
       2^16.
   * - ``0x300``
     - ``FAB_DROPS``
     - r
     - ``[15:0]`` beats to invalid tags, ``[31:16]`` beats that no slot waits for
       (beats of cancelled frames included),
       ``[47:32]`` tag writes ignored during a flush, ``[63:48]`` register
       writes ignored during a flush.
       Each field is a 16-bit counter that wraps, cleared by ``fab_rst_n``
       alone and not by a link reset.
       A read may leave out up to the three beats taken last before it,
       which are still in the intake, and where it waits for the answer of
       an earlier ``FAB_DROPS`` read it may also count beats taken after it.
   * - ``0x10000 + 0x20*x + 8*w``
     - ``CONTEXT``
     - rw
     - word *w* (0 to 3) of exchange *x*, see below
   * - ``0x20000 + 8*x``
     - ``EXCHANGE``
     - rw
     - write ``[0]`` start, ``[1]`` stop.
       Read ``[0]`` active, ``[1]`` final message not yet confirmed.
       Bit 1 is set when the final message is made, in the cycle in which
       bit 0 clears, and cleared when the message is confirmed, so a running
       exchange reads 01, one whose final message waits reads 10, and no
       exchange reads 11.

A write to a ``CONTEXT`` word of an active exchange is dropped and reported
with an ``ERROR`` message.
Start sets the exchange active.
Start is ignored while the exchange is active or its final message is not yet
confirmed (``EXCHANGE`` bit 1), so software starts an exchange again only after
it reads bit 1 as zero.
Stop makes the block plan no more frames for the exchange.
Frames already requested are still sent, and ``EXCHANGE_STOPPED`` follows the
last of them.
Where the exchange's last frame was already planned, the exchange ends with
``EXCHANGE_DONE`` instead.
A write with both bits set starts an inactive exchange and stops an active
one.

Exchange context
~~~~~~~~~~~~~~~~

Word 0, header.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[23:0]``
     - D_ID
   * - ``[31:24]``
     - CS_CTL
   * - ``[47:32]``
     - OX_ID
   * - ``[63:48]``
     - RX_ID

Word 1, header and protection setup.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[7:0]``
     - SEQ_ID
   * - ``[9:8]``
     - port
   * - ``[11:10]``
     - protection mode: 0 none, 1 insert, 2 verify and pass, 3 verify and strip
   * - ``[12]``
     - sector size: 0 for 512 bytes, 1 for 4096 bytes
   * - ``[13]``
     - check the guard
   * - ``[14]``
     - check the application tag
   * - ``[15]``
     - check the reference tag
   * - ``[31:16]``
     - application tag
   * - ``[63:32]``
     - reference tag of sector 0

Word 2, send state.
Software writes it as zero before start.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[15:0]``
     - sector index of the next frame
   * - ``[24:16]``
     - data word within that sector
   * - ``[40:25]``
     - CRC-16 guard of the sector's data so far, in every mode including none
   * - ``[56:41]``
     - SEQ_CNT of the next frame
   * - ``[59:57]``
     - failed checks of the last frame, as in ``PI_ERROR``
   * - ``[63:60]``
     - reserved

After a failed check the write-back holds the failed sector in ``[15:0]``,
zero in ``[40:16]``, the next SEQ_CNT in ``[56:41]`` and the failed checks in
``[59:57]``.

Word 3, fetch state.
Software writes the sector count and zero elsewhere before start.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[15:0]``
     - sector index of the next frame request
   * - ``[24:16]``
     - data word within that sector
   * - ``[40:25]``
     - sector count of the exchange, 1 to 65535
   * - ``[63:41]``
     - reserved

A sector holds *S* data bytes (512 or 4096) and, where protection is in use,
one 8-byte tuple.
The source data of the exchange (what the DMA reads) holds the tuples in verify
modes.
The wire data holds them in insert and verify-and-pass modes.
With sector index *i* and data word *d*, the source offset is
``i*Ss + 8*d`` and the relative offset on the wire is ``i*Sw + 8*d``, where
*Ss* and *Sw* are *S* or *S* + 8 as the mode gives.
The reference tag of sector *i* is the reference tag of sector 0 plus *i*,
modulo 2^32.

Frame planning
--------------

A frame takes source words in order from the fetch state.
It stops before the next word would take its source bytes past 2048 or its wire
payload past the port's ``PORT_FRAME``.
A sector's tuple always goes in the frame that carries the sector's last data
word.
Where the tuple does not fit, that last data word goes to the next frame as well.
The last frame of the exchange ends at the last tuple, or the last data word
where there is none.

Examples with ``PORT_FRAME`` = 2048.

.. list-table::
   :header-rows: 1

   * - mode, sector
     - source bytes
     - wire bytes
   * - none, any
     - 2048
     - 2048
   * - insert, 512
     - 2024 (3 sectors and 61 words)
     - 2048
   * - verify and pass, 512
     - 2048 (3 sectors and 61 words)
     - 2048
   * - verify and strip, 512
     - 2048 (3 sectors and 61 words)
     - 2024
   * - insert, 4096
     - 2048 (256 words)
     - 2048

FC-1 transmit
-------------

Frame format
~~~~~~~~~~~~

A frame is sent as consecutive words with ``tx_valid`` high from the word with
the SOF to the word with the EOF, with no gap in a cycle in which
``tx_ready`` is high.
The SOF and the 24-byte header take 28 bytes, so the payload starts at byte 4
of the fourth word.
The CRC follows the payload and the EOF follows the CRC.
The second half of the last word is an IDLE.
A frame of *P* payload bytes takes ``(P + 40) / 8`` words.
``tx_valid`` is low between frames.
A word shown with ``tx_valid`` high stays unchanged until a cycle with
``tx_ready`` high takes it, or until a link reset.

.. list-table::
   :header-rows: 1

   * - ordered set
     - bytes 0 to 3
     - use
   * - SOFi3
     - BC B5 56 56
     - first frame of the exchange
   * - SOFn3
     - BC B5 36 36
     - every other frame
   * - EOFn
     - BC 95 D5 D5
     - every frame but the last
   * - EOFt
     - BC 95 75 75
     - last frame of the exchange
   * - EOFa
     - BC 95 F5 F5
     - aborted frame
   * - IDLE
     - BC 95 B5 B5
     - fill after the EOF

``tx_ctrl`` flags byte 0 of each ordered set and nothing else.

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - value
   * - 0
     - R_CTL
     - 0x01 (solicited data)
   * - 1 to 3
     - D_ID
     - context
   * - 4
     - CS_CTL
     - context
   * - 5 to 7
     - S_ID
     - ``PORT_SID`` of the port
   * - 8
     - TYPE
     - 0x08 (FCP)
   * - 9 to 11
     - F_CTL
     - 0x800008, or 0x880008 on the last frame (exchange responder,
       end of sequence, relative offset present)
   * - 12
     - SEQ_ID
     - context
   * - 13
     - DF_CTL
     - 0x00
   * - 14 to 15
     - SEQ_CNT
     - 0 on the first frame, one more on each next frame, modulo 2^16
   * - 16 to 17
     - OX_ID
     - context
   * - 18 to 19
     - RX_ID
     - context
   * - 20 to 23
     - parameter
     - relative offset of the first payload byte

Frame CRC
~~~~~~~~~

The CRC-32 of FC-FS covers the header and the payload in wire order.
It is computed as the IEEE 802.3 frame check sequence: polynomial 0x04C11DB7,
bits of each byte taken least significant first, register preset to all ones,
result complemented and sent least significant byte first.
A checker gets the same four bytes from the usual table-driven ``crc32`` of the
header and payload bytes.

Protection information
~~~~~~~~~~~~~~~~~~~~~~

Each sector's tuple is 8 bytes: guard (bytes 0 and 1), application tag (bytes 2
and 3) and reference tag (bytes 4 to 7), each big-endian.
The guard is the CRC-16 of the sector's data bytes with polynomial 0x8BB7,
preset to zero, not reflected and not complemented.
Insert appends a tuple with the computed guard, the context's application tag
and the sector's reference tag.
Both verify modes check the tuple against the same three values, each check
only where the context enables it.
A tuple whose application tag is 0xFFFF passes unchecked.
Verify and pass sends the tuple as received, and verify and strip drops it.

A failed check cuts the frame that holds the sector's tuple.
Every word up to the one that carries the sector's last wire byte is sent as
usual, and the next word is EOFa followed by an IDLE.
Where the sector ends the payload, EOFa takes the place of the EOFn or EOFt.
The EOFa word leaves at most four ``tx_ready``-high cycles after the tuple word
enters the engine.
Only the first failed sector of a frame is reported.
The exchange then stops and reports ``PI_ERROR``.
Every other frame of the exchange that is planned, requested or waiting in
staging (at most two, in the engine of the failed frame) is cancelled.
It is never sent, its credit is returned at once, and the block sends one
``FRAME_CANCEL`` for it, before the exchange's ``PI_ERROR``.
A part 2 that is not yet sent when the frame is cancelled is never sent.
Where part 2 had already left, ``FRAME_CANCEL`` follows it.
The slot of a cancelled frame stops waiting for bytes when the fab side takes
the ``FRAME_CANCEL``.
Beats of its reads that arrive after that are dropped and counted in
``FAB_DROPS`` bits ``[31:16]``, as beats that no slot waits for.
No frame of the stopped exchange leaves after the failed frame's EOFa.

Buffer-to-buffer credit
-----------------------

Each port has an available credit, set by ``PORT_CREDIT``.
Planning a frame for the port takes one credit, and each link_clk cycle with
``tx_credit`` high returns one, so R_RDYs received back to back are
consecutive high cycles.
A discarded frame whose SOF was never sent returns its credit at once.
A frame whose SOF was sent gets its credit back only by ``tx_credit``, also
when it ended with EOFa.
The available credit never exceeds the login credit plus the pulses that were
counted.

Where requests meet
-------------------

* The host tag memory is single-ported.
  A beat is either a completion, which reads it, or a tag write, so the two
  never meet.
* Each context memory is single-ported.
  Accesses are served in this fixed order: frame-end write-back, frame-start
  read, fetch read-modify-write, final-message read, configuration access.
  A lower one waits while a higher one uses the memory.
  Configuration writes go only to idle exchanges, so their order against the
  other accesses is free.
* A configuration read of an active exchange's word 2 or 3 returns a value from
  before or after any frame in progress.
* A tag written while its earlier read still delivers beats is an error of the
  DMA.
  The beats that follow the write are taken with the new entry.
* Credit pulses during a link reset are lost.
  Credit pulses during a fab reset alone are counted.
* Messages wait for ``fabric_out`` in this fixed order: ``FRAME_CANCEL``, a
  frame's first request, part 2 requests (lowest request id first), ``ERROR``
  messages, final messages, ``READ_DATA``.
  A lower one waits while a higher one is ready.
  The link side ranks its messages (all but ``READ_DATA`` and ``ERROR`` codes
  1, 3 and 4) as they become ready, and they leave in that order, so a request
  that becomes ready after a final message leaves after it.
  During a flush ``READ_DATA`` is the only message that follows ``RESET``.
* A tag write and a completion never meet in the tag stage, because each beat
  is one or the other.
  A completion that follows the tag write that sets its slot's *b* is placed
  with the new *b*.
* The first request of a frame meets the read-out of the slot's previous
  frame only on rows that are already read, so the order of their accesses is
  free.
  The previous frame's last bytes in word 0 (where it wraps) were read first
  and are held by the engine.
* A ``FRAME_CANCEL`` for a slot that has already received all its bytes has
  no effect on that slot.
  Beats of a cancelled frame that were taken before the ``FRAME_CANCEL`` may
  still be written to its slot, which is then dropped.
  They may also be dropped and counted in ``FAB_DROPS`` bits ``[31:16]``,
  where they had not reached the slot match when the cancel took effect.
  These are at most the seven beats taken last before the ``FRAME_CANCEL``
  left ``fabric_out``.

Resets
------

Each reset must be held low for at least 32 fab_clk cycles.
After ``fab_rst_n`` rises, ``fabric_in`` can take its first beat at the
fourth fab_clk edge, and after either pin rises ``fabric_out`` can take
``RESET`` at the fourth fab_clk edge.

.. list-table::
   :header-rows: 1

   * - event
     - what happens
   * - ``link_rst_n`` alone
     - All link-side state is cleared: exchanges become inactive, port
       registers take their reset values and credit is zero.
       The fab side drops its slots and every host tag's valid bit.
       A frame on the wire is cut off without EOF, since the port is in reset.
       A ``RESET`` message with bit 8 set is sent, and software must set up
       the exchanges again.
       Configuration packets not yet executed are lost, and a register read
       among them is never answered.
       A register write or tag write lost in the reset may or may not be
       counted in ``FAB_DROPS``.
   * - ``fab_rst_n`` alone
     - The fab side is cleared, including the tag valid bits and the message
       FIFO.
       A frame on the wire ends with EOFa, which is presented after the
       fourth link_clk edge from the fall of ``fab_rst_n``, or the fifth
       where the fall comes close to an edge.
       Where ``tx_ready`` is low, the word on the port stays until it is
       taken, and the next word is the EOFa.
       A frame whose EOF is presented before then ends as usual.
       Its exchange counts as having nothing in flight only where that EOF
       was taken before ``fab_rst_n`` fell (or at the first edge after it,
       where the fall comes close to that edge), and otherwise stops as
       below, also when the frame was its last.
       Every exchange with a frame requested or in flight stops, the credit of
       each such frame that sends no SOF is returned, and each gets
       ``EXCHANGE_STOPPED``.
       Final messages not confirmed before the reset are sent again.
       A beat accepted in the cycle in which the reset takes effect is lost.
       Configuration packets taken on ``fabric_in`` but not yet executed are
       lost as well, and a register read among them is never answered.
       After flush done software therefore reads ``EXCHANGE`` of each
       exchange that it was setting up and holds no final message for, and
       where bits 0 and 1 read zero it writes the exchange's context words
       and the start again.
   * - both together
     - As the link reset alone, with bits 8 and 9 of ``RESET`` set.

After either reset the fab side sends ``RESET`` first and then holds every other
message, and ignores tag writes and register writes, until a configuration
packet with opcode 4 (flush done) arrives.
Register reads are answered during the flush.
Software sends flush done before any register access after ``RESET``.
A read sent before flush done may be answered after it.
Software sets up exchanges again only after flush done, and after a fab reset
it starts again every exchange that it had started and for which it holds no
final message, writing the context words first where ``EXCHANGE`` reads zero
(see the fab-reset row).
The DMA must drop every frame request that it received before the ``RESET``
before it sends flush done.
This keeps a request that the DMA held across the reset from filling a new slot
with old data.
