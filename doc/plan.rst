Plan of fctx
============

fctx sends the read data of Fibre Channel target exchanges on four 64GFC FC-1
transmit ports, and inserts or checks T10 protection information on the way.
The host DMA returns the data as 256-bit completions on the fabric link, in any
order, and the block builds frames of it at one 8-byte word a link cycle in
each frame engine.
One block goes into each quad-port array HBA.
It is built on ASAP7 and signed off at SS, 0.63 V and 100 C, with link_clk at
1.445 GHz and fab_clk at 1 GHz.

This plan is the specification behind the RTL.
What is seen at the ports and registers, with every format, is in
*Interface of fctx* and is not repeated here.
Figures that rest on the kit's typical-only SRAM views are marked as
estimates.

Data flow
---------

Software sets up an exchange with configuration packets and starts it.
The scheduler picks an active exchange whose port has a free credit, takes a
free slot in an engine, plans one frame and sends a ``FRAME_REQUEST``.
The DMA answers with a tag write and the read's completion beats.
The intake finds the slot that waits for each beat, rotates the beat to its
place and writes it into that engine's staging SRAMs.
The reorder tracker releases an engine's slots in request order once each
holds all its bytes, and the release crosses to the link domain as a Gray
pointer.
The engine reads the frame's context, streams the slot through the PI unit and
the framer and drives its port.
The context is written back at the end of the frame.

Data crosses between the domains only through the staging SRAMs, the Gray
pointers and four dual-clock FIFOs (configuration and acknowledges towards the
link side, messages and register read data towards the fabric).

Units
-----

The block is one flat level, ``fctx``.
Each unit below is a module of its own, and the larger ones are split into
sub-modules (for example ``frame_planner`` and ``partial_queue``), each in
its own file.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - contains
   * - ``fabric_intake``
     - fab_occ
     - skid buffer, configuration decode, host tag memory and its valid bits,
       slot match, byte rotator, partial-word queue per engine, staging write
   * - ``reorder_tracker``
     - fab_occ
     - slot descriptors, byte counts, release in request order, release
       pointers
   * - ``config_regs``
     - both
     - configuration and acknowledge FIFOs to the link side, message and read
       data FIFOs to the fab side, fabric_out arbiter, flush state, port registers
   * - ``scheduler``
     - link_occ
     - exchange tables, context memories and their arbiter, frame planning,
       credit, slot table, final messages, port mux
   * - ``frame_engine`` (ENGINES copies)
     - link_occ
     - staging read and prefetch, PI unit, framer
   * - ``clock_controller`` (two)
     - parent clock or scan_clk
     - clock mux, capture pulse gate, trigger synchronizer
   * - ``reset_sync`` (two)
     - own domain
     - synchronizers of the own reset and of the other domain's reset

SRAMs, clock gates and synchronizers sit behind the wrappers ``staging_ram``,
``context_ram``, ``tag_ram``, ``clock_gate`` and ``sync_cell``.
Resets reach the units already synchronized.
Logic that a reset of the other domain must clear takes the crossing reset
(``link_xrst`` or ``fab_xrst``, the own reset or the other domain's reset as
seen in this one).
The registers that the other domain reads clear on ``link_xrst_late`` or
``fab_xrst_late``, in which the own reset comes five edges later (section
Resets).
The frame engines take the link reset alone, and a fab reset reaches them
only as the scheduler's abort (section Resets).

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - clocks
   * - staging
     - ``fakeregfile_128x64`` (1R1W)
     - 4 per engine
     - write fab_occ, read link_occ
   * - exchange context
     - ``fakeram_256x64`` (1RW)
     - 4
     - link_occ
   * - host tags
     - ``fakeram7_256x32`` (1RW)
     - 2
     - fab_occ

At four engines this gives 22 SRAMs, and 4 x ENGINES + 6 in general.

Staging
~~~~~~~

Each engine owns four staging SRAMs (banks 0 to 3) that hold its two 2 KB
slots.
Word *w* (0 to 255) of slot *s* holds slot bytes 8w to 8w+7 and lives in bank
``w[1:0]``, row ``{s, w[7:2]}``.
A frame is stored at the slot's offset *b* (0 to 7), so source byte *f* of the
frame is slot byte (*f* + *b*) mod 2048.
Where *b* is not zero, the last *b* bytes of a 2048-byte frame wrap into word
0, beside the frame's first 8 - *b* bytes.
A 32-byte beat at any byte position touches at most five words in four
banks, and an engine reads one word a cycle from the banks in turn.
Writes carry a byte mask, so a partial word is written without its
neighbours.

The fabric side writes a slot only after a request for it.
The link side sends the first request of a frame (section Split requests) only
after the engine has read, for the slot's previous frame, every row that the
request's bytes can reach, and the second only after that frame's read-out
has ended.
Both go through the message FIFO, so the fab side sees a request only after
those reads.
A row is therefore never read and written at once, and the two clocks never
meet on one row.

Exchange context
~~~~~~~~~~~~~~~~

The 256 exchanges have 256 bits of context each, one 64-bit word in each of
the four context SRAMs.

.. list-table::
   :header-rows: 1

   * - SRAM
     - word
     - written by
   * - 0
     - header (D_ID, CS_CTL, OX_ID, RX_ID)
     - software
   * - 1
     - header and protection setup
     - software
   * - 2
     - send state
     - software before start, then the frame-end write-back
   * - 3
     - fetch state
     - software before start, then the fetch read-modify-write

Offsets are held as a sector index and a data word within the sector.
The relative offset and the reference tag are derived from them at frame
start (sector sizes 520 = 512 + 8 and 4104 = 4096 + 8 where the tuple is in
the stream), which fits each state into 64 bits.
S_ID and the frame size are per-port registers.
The active, fetch-pending and final-pending bits of every exchange are flops
in the scheduler, so a reset clears them in one cycle.

Host tags
~~~~~~~~~

A tag entry is 64 bits, split over the two 256x32 SRAMs, and is read by a
completion and written by a tag write.
Each fabric beat is one or the other, so the single port never sees both in
one cycle.
The 256 valid bits are flops, cleared by either reset and set by a tag write.

Frame planning
--------------

The scheduler plans a frame from the fetch state by the rule in *Interface of
fctx*, section Frame planning.
Two limits hold at once.
The source bytes of a frame stay within the 2 KB slot, counting each tuple
that the slot holds, and the wire payload stays within the port's
``PORT_FRAME``.
A tuple always travels with its sector's last data word.
The slot limit binds in the verify modes with 512-byte sectors (four sectors
of 520 bytes would need 2080 bytes), and it is the reason for the 2024-byte
frames of verify and strip.
The tuple rule keeps a failed check inside the frame that carries the bad
sector's end, so that frame can be aborted.

All frames of a port, and so of an exchange, stay on the one engine that
holds any of them (section Engine choice).
The engine's slots are released in request order, so an exchange's frames
leave in offset order with no reorder buffer on the link side.

Fabric intake
-------------

The intake registers ``fabric_in_ready``.
A two-beat skid buffer takes the beats that are already on their way when
ready falls.

A completion reads its tag entry, finds the slot whose range holds its first
valid byte, and rotates the beat by the difference between its host lane and
its slot position, which includes the slot's offset *b*.
Whole words go straight to their banks.
A beat whose slot position is not a multiple of 8 leaves a partial word at
each end.
The two partial words belong to the same bank, and the beat's three whole
words take the other three banks.

Partial-word rule
~~~~~~~~~~~~~~~~~

Every engine has a partial-word queue of eight entries, each holding a row, a
bank, a byte mask and the data.
A partial word merges with an entry of the same row and bank (the masks are
ORed), or takes a free entry.
In every cycle each bank whose write port is free writes one entry of that
bank, a completed entry first and otherwise the oldest.
An entry is written with its mask, so it needs no partner, and a word whose
halves arrive far apart is simply written twice.
``fabric_in_ready`` falls only when a beat's unmerged partial words could
overflow the queue, counting the beats in the skid buffer.
Each such stall is followed by one cycle in which every bank drains an entry.

The tracker counts bytes when they reach the SRAM, not when the beat is
accepted, so a slot is released only with every byte written.
Lanes outside the host read are never written.
Either reset clears the queue.

Slot match
~~~~~~~~~~

A beat takes its slot's offset in the tag entry stage, and the slot's
exchange and length reach the pipeline in later stages, about three cycles
before the beat is written.
A beat matches a slot only if that slot waited in every cycle since the beat
took the slot's offset.
Each beat carries a live flag per slot for this, cleared in any cycle in
which the slot does not wait.
Without the flag, a slot requested again while beats for the engine's other
slot were in flight mixed the old offset with the new exchange and length,
and a beat of the other slot was written into the new one, which then never
filled (row DR-27 of the design review).
A beat can only arrive after its ``FRAME_REQUEST`` and tag write, so the rule
loses no legal beat.

Slot offset
~~~~~~~~~~~

The tracker keeps *b* and a set bit for each slot, and clears both at the
frame's first request (part 0 or 1).
A tag write goes down the intake pipeline like a completion, with its own
entry in place of the tag memory's read data and beat 0.
At the slot match stage it matches a slot by the completion rule (exchange,
offset inside the requested range, slot waiting throughout), and where the
slot's set bit is clear it sets *b* to the entry's (lane - offset) mod 8.
A completion reads *b* at the same stage, so the completion behind that tag
write already uses the new *b*.
The beat's slot position is its source position plus *b*, modulo 2048, and
the byte rotator and the row and bank selection take it from there.
The slot's range check (bytes past the requested part, bytes past the frame)
stays in source bytes.
A read of a split frame that starts before the cut ends at the cut, even once
part 2 is requested, because part 2 is often requested before the reads of
part 1 arrive.
Its bytes past the cut would otherwise be written over bytes of part 2
without an error.
The tracker keeps a split bit for each slot, and the stage compares the read's
first byte with the cut.

A read whose alignment equals *b* rotates by whole words, so each word of a
beat falls in its own bank, and only the read's first and last words are
partial.
The intake writes those two words at once with their byte masks, beside the
beat's whole words, so such a read never takes a partial-word queue entry and
never stalls, in any beat order.
A beat counts as aligned when its rotation amount is a multiple of 8.
A read of another alignment gives two partial words a beat, as every
unaligned beat did before the offset was added.
A masked direct write and a queue entry can hold bytes of one word, from two
reads of one slot.
Their masks never overlap, because the reads cover different bytes, so the
order of the two writes does not matter.

*b* reaches the engine beside the release pointer.
It is stable from the frame's first tag write until the slot is requested
again, which is after the engine has loaded it at the frame's start, so the
link side reads it without a synchronizer, as it reads a FIFO word.
The path is bounded by the crossing constraint of section Clocks and modes.

Intake rate
~~~~~~~~~~~

Each unaligned beat adds two partial words, one of which completes the entry
that the previous beat of its read opened.
The completed entry is written through the bank that the read's whole words
leave free, so beats of a read in order never fill the queue.
A beat shuffled away from its neighbours adds entries that wait for them,
and two partial words a beat fall on one bank, so a read shuffled far enough
fills the queue and stalls the intake.
Beats at 8-byte lanes make no partial words and never stall.

We measured the rate on the intake alone, with a unit testbench over four
seeds that the repository does not keep.
The table gives the share of cycles that took a beat while one was offered.

.. list-table::
   :header-rows: 1

   * - beat order
     - lane 0
     - 8-byte lanes
     - any lane
   * - reads in order, alone or interleaved
     - 100%
     - 100%
     - 100%
   * - shuffled within windows of four
     - 100%
     - 100%
     - about 99% (98.0% worst)
   * - fully shuffled within each read
     - 100%
     - 100%
     - 60 to 70%

With the slot offset, a read at its slot's alignment *b* behaves as the
"8-byte lanes" column, and better, since its two partial words are written
directly, and a read of another alignment as the "any lane" column.
The table was measured before the offset was added, and the bench's runs with
the offset give the figures that stand.
A host buffer that is contiguous across a frame is read at one alignment, so
its reads take the first columns.
A fully shuffled read of another alignment is taken at only 60 to 70% of the
fabric rate, so it does not meet the specification's one completion a cycle in
any order.
This stays open and listed (row DR-32 of the design review).
The bench's ``review`` run measures ``FIGURE shuffled_intake_pct`` for
unaligned reads shuffled within windows of four with both slots of one
engine interleaved, and its ``unaligned`` run checks the data of reversed,
window-shuffled and fully shuffled reads.
Its ``intake_split`` run measures fully shuffled reads at the slot's
alignment and then reads of mixed alignment.

.. list-table::
   :header-rows: 1

   * - figure, RTL of ``432d35e``
     - sign-off bench run
     - simulator, seed 1
   * - ``shuffled_intake_pct``
     - 100
     - 100.00
   * - ``shuffled_aligned_intake_pct``
     - 99.93
     - 100.00
   * - ``shuffled_mixed_intake_pct``
     - 98.45
     - 98.94

Frame engine
------------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - read
     - staging read into the prefetch buffer, stopped by the registered ready
   * - E0
     - head of the prefetch buffer registered, the word enters the engine
   * - E1
     - CRC-16 fold of 64 bits, reference tag increment and compare,
       application tag compare, tuple insert or strip
   * - E2
     - SOF, header, 4-byte realignment, CRC-32 fold, CRC and EOF.
       This register drives the port mux.

Read alignment
~~~~~~~~~~~~~~

The engine reads the slot's words in order from word 0 and shifts by *b*
bytes.
Source word *j* is bytes *b* to 7 of slot word *j* and bytes 0 to *b* - 1 of
word *j* + 1.
The engine keeps the last word that it took in a register beside E0, so each
entry needs only its own word and the register, and the staging read stays at
one word a cycle.
Where *b* is not zero, the frame's first entry reads word 0 alone and only
loads that register and a copy of word 0, which is one entry more and one
cycle more before the SOF.
A 2048-byte frame at *b* not zero needs word 0 again for its last source
word, and takes it from the copy, without a read.
Word 0 is therefore read once, first, so the first request of the slot's next
frame may overwrite it.
The shift is one byte mux level on the path from the staging output to E0.
No register is added between E0 and the port, so the abort budget is
unchanged.

Insert mode stops the staging read for one cycle a sector to make room for the
tuple.
Strip mode reads the tuple together with the sector's last data word from the
next bank, so no bubble reaches the port.
``tx_valid`` stays high from SOF to EOF in every cycle in which ``tx_ready``
is high.

Abort budget
~~~~~~~~~~~~

A failed check must turn the frame's end into EOFa within four
``tx_ready``-high cycles of the tuple word entering E0.
The check result is ready at the end of E1, the word that carries the last
wire byte of the failing sector leaves from E2, and the next word is the
EOFa, because the SOF and header take 28 bytes and the 4-byte realignment
splits each wire word across two output words.
With the tuple in E0 in cycle *t*, the EOFa word leaves in cycle *t* + 4.

The budget is used in full, so no register may be added between E0 and the
port, and the port mux after E2 is combinational.
The raw ``tx_ready`` reaches only the clock gates of E0 to E2.
The staging read is stopped by the registered ready, and the prefetch buffer
holds the words already read, so no path runs from the 310 ps input to an
SRAM pin.

Scheduler pipeline
------------------

Context arbiter
~~~~~~~~~~~~~~~

Each context SRAM has one port.
The arbiter serves, in this fixed order: the frame-end write-back, the
frame-start read, the fetch read-modify-write, the final-message read and
configuration accesses.
A lower access waits while a higher one uses the SRAM.
Configuration writes go only to inactive exchanges.

These rules keep the pipeline's reads current:

* A frame starts only after the write-back of its exchange's previous frame.
  There is no bypass.
  The engine's done word is registered before the write-back, so the next
  frame of the same engine could otherwise read the send state one cycle
  before the write lands.
  An exchange's frames stay on one engine (section Engine choice), and an
  engine starts its next frame only after the write-back of its previous
  one, so the order needs no bit per exchange.
  The wait is a few cycles in about 260.
* There is one fetch read-modify-write at a time.
  It reads the fetch state, plans the frame and commits in one cycle: the
  fetch-state write, the slot, the credit and the ``FRAME_REQUEST``.
  The commit checks the exchange's active bit in that cycle, and a stop or a
  failed check in the same cycle wins, so the plan is dropped.
  The commit also waits for the message FIFO and takes nothing while the fab
  reset is seen.
* An exchange's final message becomes pending when the write-back of its last
  or failed frame is written, not when the engine reports done, so the
  final-message read sees that frame's send state.

Engine choice
~~~~~~~~~~~~~

The engine for a new frame is chosen at the fetch commit.
A port's frames stay on the one engine that holds any of its frames,
requested, waiting or in flight.
A port with none takes an idle engine, the one whose index is the port
first, and only when no engine is idle does it take any engine with a free
slot.
A port carries one frame at a time.
No two engines hold frames of one port, so a frame never waits at the head
of one engine for a port that another engine is sending on.
The write-back order of an exchange follows from this binding, because an
exchange's next frame can only go to the engine of its previous frame.
A frame discarded after a failed check belongs to a run that has ended, so it
binds neither a restarted run of its exchange, whose engine follows the port
rule alone, nor that run's stop.
The planner may plan a frame ahead for an engine whose slot is still being
read out, and commits it in the cycle after the slot is freed.

Credit
~~~~~~

Planning a frame takes one credit of its port, and each ``tx_credit`` pulse
returns one.
A frame that is discarded before its SOF was sent returns its credit at once.
A frame whose SOF was sent gets its credit back only from the far port,
also when it ended with EOFa.
With these two rules the available credit, the credits reserved by planned
frames and the frames on the wire always add up to the login credit.

Split requests
~~~~~~~~~~~~~~

A frame of 1,280 source bytes or more is fetched with two requests, cut at
frame source byte 1,016 (127 words).
Its bytes before the cut land in slot bytes *b* to 1,022, rows 0 to 31 of the
slot, for every *b*.
A frame under 1,280 bytes goes as one request, because a part 2 under 264
bytes (8 beats) would cost a tag beat and a partial beat for little gain.

The frame is planned at its first request: the fetch read-modify-write, the
credit and the slot are taken at that commit, as before.
The commit may take the engine's next slot while the engine still reads that
slot's previous frame, once the engine reports that it has issued the reads
of words 0 to 127 of it (``rows_read``), and only for a frame that is split or
is at most 1,016 bytes long.
A frame of 1,024 to 1,272 bytes waits for the slot's read-out to end, as every
frame did before.
The engine raises ``rows_read`` the cycle after it issues a read beyond word
127, so the SRAM has done the reads of rows 0 to 31 before the request leaves
the message register.
It clears it when the slot is freed and when it takes a new frame.

An engine's slots can then hold three frames: one being read, one waiting in
the other slot, and one whose first request is out.
The slot counts of the scheduler count requests, releases, starts and frees
modulo 4 as before, and an engine holds up to three requested frames.
Each engine has one part 2 register (exchange, slot, offset, lengths).
A split frame loads it at its commit, and it is sent once the slot's previous
frame has been freed, which is at once where the slot was already free.
The part 2 register of an engine is free again before its next split commit,
because that commit needs the slot of the frame in flight to be freed.

The message register takes, in this fixed order: a ``FRAME_CANCEL``, the
planner's commit, a part 2 (lowest engine first), a configuration message and
a final message.
The part 2 comes after the commit so that the commit's grant stays one gate
deep.

The fab side sets a slot's descriptor at the first request: exchange, frame
offset, frame length and the requested length (part 1 or the whole frame).
Part 2 extends the requested length to the frame length.
A beat matches only the requested part, and the slot is full and released at
the frame length.

Cancellation
~~~~~~~~~~~~

A failed check cancels every other frame of its exchange that is requested or
waiting.
By the engine binding these are the entries of the failed frame's engine that
are not started, at most two.
At the retire step the scheduler marks them discarded, returns their credits,
clears the engine's part 2 register where it holds one of them, and sets a
cancel bit for each.
A part 2 still in its register is dropped rather than sent.
Sending it would only make the DMA read bytes that are thrown away, and the
slot no longer waits for them.
Each cancel bit sends one ``FRAME_CANCEL`` with the slot's request id, ahead of
any other message, and so ahead of the exchange's ``PI_ERROR``, which becomes
pending in the same step and needs a context read first.
The planner cannot request the slot again before its cancel is sent, since
the cancel comes first in the message register.

When the fab side takes a ``FRAME_CANCEL`` for a slot that still waits, the
tracker marks the slot full, which stops its waiting and releases it in
order, and each partial-word queue entry of that slot is cleared.
Beats of the cancelled reads then find no waiting slot and are counted in
``FAB_DROPS`` bits ``[31:16]``.
Beats already past the slot match are still written into the slot, which is
harmless since the frame is discarded.
The link side treats the released slot as any discarded frame: the engine
frees it without reading it, and nothing is sent.
A cancel for a slot that has already received all its bytes changes nothing.
A fab reset clears the cancel bits and the part 2 registers together with the
slot table.

Final messages
~~~~~~~~~~~~~~

``EXCHANGE_DONE``, ``PI_ERROR`` and ``EXCHANGE_STOPPED`` are final messages.
Each exchange has a final-pending bit in the link domain.
When fabric_out takes a final message, the fab side sends an acknowledge
through the acknowledge FIFO, and the acknowledge clears the bit.
The acknowledge FIFO holds two exchange numbers and the link side takes one
every cycle, so an acknowledge never waits for register accesses.
When acknowledges shared the configuration FIFO, a full FIFO could hold the
acknowledge that the head of the message FIFO waited for while the
configuration sequencer waited for the message path, and nothing moved until a
reset (DR-41 in *Design review*).
A fab reset clears the configuration and acknowledge FIFOs, so every final
message still pending after it is sent again.
A start of an exchange is ignored while the exchange is active or its final
message is pending.

Resets
------

Each reset is asserted asynchronously and released synchronously in its own
domain, where it reaches only logic that it clears or holds.
The other domain takes both edges of the pin through a two-flop synchronizer
of its own clock, because part of its logic survives that reset and must see
it only at clock edges.
The registers that the other domain reads (the write pointers of the four
dual-clock FIFOs and the tracker's release counts) stop at the first edge of
their own domain's reset and clear only at the sixth, through a five-flop
synchronizer of the pin, once the reading domain has taken the reset.
A reader that survives the reset therefore sees the reset before they jump,
with the pin's route within its 692 ps bound and a synchronizer one edge late,
by at least 0.7 ns.
A push at that first edge still writes its whole entry, and the FIFO's write
address is decoded from its Gray pointer, so the two cannot part.
The flops use synchronous reset, since ASAP7's scan flops have none.
The outside view of each reset is in *Interface of fctx*, section Resets.
In test mode ``reset_sync`` bypasses its synchronizers, and each pin drives
its domain's resets and the other domain's view of it directly.
The tester holds both pins inactive in shift and capture, so the
synchronizer flops control nothing there.
Those that clear asynchronously are not scanned, and the others are in the
chains.

The frame engines take the link reset alone.
A fab reset reaches them only as the scheduler's abort, which is high while
the fab reset is seen in the link domain.
The framer takes the abort only at an E2 edge, which ``tx_ready`` gates, so
the engine holds it until its frame has ended.
Where the port is not ready through the reset, the word on the port stays
until it is taken, and the next word is EOFa.
The engine keeps the port, and starts no frame, until that EOFa is taken,
which can be after the sweep.
On the crossing reset an engine cut that frame off with ``tx_valid`` low
(row DR-28 of the design review).

.. list-table::
   :header-rows: 1

   * - reset
     - link side
     - fab side
   * - ``link_rst_n`` alone
     - Everything is cleared.
       Exchanges become inactive, the port registers and credit take their
       reset values and every final-pending bit is cleared.
       The frame on the wire is cut off, since its port is in reset.
     - Slot descriptors, tag valid bits, partial-word queues and the
       dual-clock FIFOs are cleared.
       ``RESET`` (link bit) is sent and a flush starts.
   * - ``fab_rst_n`` alone
     - The sweep stops every exchange with a frame requested or in flight,
       returns the credit of each such frame that sends no SOF, aborts
       the frame on the wire with EOFa, clears the slot table and queues every
       unconfirmed final message again.
       Exchanges with nothing in flight keep running.
     - Everything is cleared, and ``RESET`` (fab bit) is sent and a flush
       starts.
       A beat accepted in the cycle in which the reset takes effect is lost.
   * - both
     - as the link reset alone
     - as the link reset alone, with both bits of ``RESET``

After either reset the fab side sends ``RESET`` first, then holds every other
message, ignores tag writes and drops register writes until flush done
arrives.
The DMA drops every frame request that it received before ``RESET`` and then
sends flush done.
Software sets up again after flush done, and starts an exchange again only
once its final message is confirmed (``EXCHANGE`` bit 1 reads zero).
After a fab reset software repeats the start of every exchange that it
started and has no final message for.
The block ignores the repeat where the exchange still runs or its final
message is pending.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 32 fab_clk cycles (32 ns, 46
link_clk cycles).
Assertion reaches the own domain at once, and logic with synchronous reset
needs one clock edge of it to clear.
The other domain takes the assertion and the release through two edges of its
own clock, and three where the pin changes close to an edge.
The longest piece of work inside a reset is the link side's fab-reset sweep.
It first lets the write-back steps already under way finish (about two
cycles), then takes one item a cycle (two slot entries and the frame in
flight of each engine) and then clears the slot table, which is about 3 x
ENGINES + 6 cycles, or 21 cycles at five engines.

.. list-table::
   :header-rows: 1

   * - step
     - link cycles at five engines
   * - fab reset seen in the link domain, two-flop synchronizer
     - 3
   * - write-back steps under way
     - 2
   * - sweep
     - 21
   * - total
     - 26
   * - available in 32 fab_clk cycles
     - 46

The fab side needs one edge to clear, six for the registers that the link
side reads, and two to release, far inside the 32 ns.
We take 32 fab_clk cycles, which leaves about 20 link cycles of margin at
five engines for the synchronizers' own edges and the skew between the two
domains' releases.
The bench tests every reset at this length, alone and together, from a random
state and in each cycle of a transfer between the clocks.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
   * - link_clk
     - SerDes transmit word clock, 57.8 Gb/s / 40
     - 692 ps
   * - fab_clk
     - fabric PLL
     - 1000 ps
   * - scan_clk
     - test controller, shift only
     - 10 ns
   * - link_occ, fab_occ
     - clock controller outputs, generated
     - parent or scan_clk

Each domain's clock controller sits at its clock root, and its output is the
root of the domain's tree.
It holds a mux that selects the parent clock or scan_clk, and an integrated
clock gate on the parent that passes exactly two pulses after a capture
trigger.
The trigger is synchronized by flops on the ungated parent, which are not
scanned.

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - link_occ and fab_occ
     - paths between the domains
   * - func
     - 0
     - 0
     - link_clk and fab_clk
     - bounded at 692 ps without clock latency, hold false
   * - shift
     - 1
     - 1
     - scan_clk
     - hold false, because scan_en selects the scan input and no chain
       mixes domains
   * - capture
     - 1
     - 0
     - two pulses each of link_clk and fab_clk
     - as func, because the domains pulse in separate windows

The 32 scan chains are split between the domains in proportion to their flops
and balanced within each domain.
At four engines the domains hold about as many flops each (8,760 link and
8,744 fab scan flops in run route-0692-j), so each takes 16 chains.
Clock gates take scan_en on their test enable, and the SRAM enables are
blocked while scan_en is high.

Periods and port budgets
------------------------

The link period is 1 / 1.445 GHz = 692 ps, with 20 ps of setup uncertainty.
Budgets count from the mean clock arrival at the port registers, because the
PCS and the fabric neighbour are clocked from the same chip-level tree.

.. list-table::
   :header-rows: 1

   * - interface
     - external
     - left inside the block
   * - FC-1 outputs
     - valid 400 ps after link_clk
     - 400 ps, set as an output delay of 692 - 400 = 292 ps
   * - FC-1 inputs (ready, credit)
     - arrive 310 ps after link_clk
     - 692 - 310 = 382 ps
   * - fabric, both ways
     - 500 ps on fab_clk
     - 500 ps of the 1000 ps period
   * - scan, shift only
     - 4 ns on scan_clk
     - 6 ns of the 10 ns period
   * - crossings and asynchronous inputs
     - none
     - 692 ps, one link period

The 382 ps of the ready input must cover the port mux select, the clock-gate
enables of E0 to E2 and the ready register, and nothing else.
The 292 ps output delay leaves 400 ps from the clock pin for the E2 register's
clock-to-output, the combinational port mux and the output buffer.

Floorplan
---------

Outline
~~~~~~~

The outline is a 2:1 rectangle (W = 2H) with its northeast corner notched by
W/4 x H/3 for the SerDes PCS and FEC, so the core area is 11/12 x W x H.

The macros, from the kit's LEF sizes:

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 16
     - 4,494
   * - ``fakeram_256x64``
     - 16.72 x 42
     - 4
     - 2,809
   * - ``fakeram7_256x32``
     - 8.36 x 42
     - 2
     - 702
   * - total
     -
     - 22
     - 8,005

At the specification's starting utilization of 63% over the notched core,
cells and macros together need (A_cells + 8,005) / 0.63 of core area.
With the first estimate of 6,000 to 8,000 um2 of cells this is 22,200 to
25,400 um2, or W of 220 to 235 um and H of 110 to 118 um.
The macros then take about a third of the core and most of its height, so
the outline is also derived from a macro sketch with its channels, and the
larger of the two is taken.
The floorplan script makes both derivations from the synthesized netlist and
the LEF sizes.

The sketch at four engines:

* The upper staging row starts after the 20 um intake strip, the two tag SRAMs
  face to face with a 10 um pin channel (26.7 um) and a 4 um gap, then four
  face-to-face pairs of staging SRAMs (4 x 26.7 = 106.9 um) and 20 um for the
  engines, and it must end at the notch, which lies at 3W/4.
  That gives W of at least (50.7 + 106.9 + 20) / 0.75 = 237 um.
* The lower row holds the intake strip, the four staging pairs, a tap gap and
  the four context SRAMs with their halos (4 x 21.7 = 86.9 um), about 240 um.
* The staging band is two rows of 33.6 um with a 10 um channel, 77 um, plus
  channels above and below.

The sketch therefore binds near W = 240 um, H = 120 um (an estimate until
the first synthesis gives the cell area).
If the sketch binds, the utilization over the core falls below 63%, and the
first placed run decides, with its record in runs/, whether the channels are
narrowed or the figure stands as a miss.

Arrangement
~~~~~~~~~~~

From west to east:

* The west edge holds the fabric pins, fab_clk and fab_rst_n.
  The intake lies along it, with the two tag SRAMs in the intake strip and
  their pins towards the intake logic.
* The centre holds the staging SRAMs in two rows, engine groups 0 and 1 in the upper
  row and 2 and 3 in the lower.
  In each row the SRAMs stand in face-to-face pairs (MY and R0) that share one
  pin channel, with a horizontal channel of about 10 um between the rows.
  Each row has one registered write bus from the intake, and each group's
  read data leaves east to its engine.
* Engines 0 and 1 lie west of the notch, engines 2 and 3 south of it, and the
  port mux at the notch's inner corner.
* The scheduler lies between the lower staging row and engines 2 and 3, with the
  four context SRAMs in a row along the south edge below it.
* On the notch's inner edges, fc0 and fc1 sit on its west edge from north to
  south and fc2 and fc3 on its south edge from west to east, each port's pins
  together, with link_clk and link_rst_n at the corner between fc1 and fc2.
* The south edge holds the test pins, with the fab chains' scan pins in the
  west half and the link chains' in the east.
* Each clock controller sits at the centroid of its domain's sinks.

Macros are placed in R0 or MY only, on the manufacturing grid, with a halo and
a pin channel of at least 5 um on the pin side.
The staging SRAMs' M4 pins are 24 nm squares, only 24 nm from the ends of the
SRAMs' M4 supply rails.
Where an M5 track crosses such a pin, the router drops a via on it whose M4
pad comes within 13 nm of a rail.
Each pin edge is therefore placed 4 nm inside an M5 track that runs just
outside the SRAM, and the router reaches the pins on M4 from the channel.
The FC-1 pins stand 0.1 um inside the notch's edges, because the router keeps
the notch as an obstruction and a pin that touches it breaks the end-of-line
spacing.
Over a macro only M5 to M7 are free for signals, because the LEFs block M1 to
M4, which is why the staging band has channels of its own.
Signals use M1 to M7.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Power uses M1 and M2 rails, straps on M5 and M6 over cells and macros, and a
mesh on M8 and M9 whose M9 straps are the supply pins.
The grid is densest over the staging band.

Static IR drop is judged at the workload's power with the specification's
macro figures: 3 mW per staging SRAM, 4 mW per context SRAM and 2.5 mW per tag
SRAM, or 16 x 3 + 4 x 4 + 2 x 2.5 = 69 mW at four engines.
With about 40 mW of logic (an estimate until the workload's activity is
measured) that is about 110 mW over 22,000 to 26,000 um2, 4 to 5 W/mm2 on
average and about 10 W/mm2 over the staging band.
At that density one feed point per bump at a 50 um pitch would drop far more
than 3%.
We therefore model the feed as source points where the block's M9 straps
cross the HBA's top-layer supply lines, which the integration notes require
every 20 um for each rail.
With each net's M9 straps at a 10.8 um pitch, no cell is then more than about
11 um of M8 and M9 from a feed, and the drop is set by the lower layers of the
grid.
IR drop is first estimated at the floorplan, before any routing.

Clock trees
~~~~~~~~~~~

Insertion delay from the clock pin to every sink, controller included, must
stay within 380 ps, and skew within 60 ps per domain, SRAM clock pins
included.
An LVT tree of this size measures near 300 ps before the controller's 90 ps,
so the controller cells and clock buffers are SLVT (about 2% of the cells),
clock nets are routed on M5 and above, and the SRAM clock pins hang on the
register tree rather than on a separate macro tree.
These figures are estimates until the first clock tree run.

Throughput
----------

The fabric delivers 32 bytes a nanosecond.
The engines drain 4 x 8 B x 1.445 GHz = 46 GB/s.
A frame of 2048 payload bytes takes (2048 + 40) / 8 = 261 words.
While tx_ready is high and the engine's next frame already waits in staging,
that frame's SOF leaves 14 link cycles after the cycle in which the EOF was
taken, and 15 where its slot offset *b* is not zero (one entry more, section
Read alignment).
The 13 cycles between are the engine's frame end and done report (2), the
retire step and its write-back (2), the next frame's pick, context read and
descriptor (5), and the engine's load, first staging read and framer start
(4).
A 2048-byte frame therefore takes 275 cycles from SOF to SOF (274 at *b* = 0),
so an engine sends 10.8 GB/s and four engines 43.0 GB/s (43.2 at *b* = 0).
The frame-start step is shared by the engines and takes one frame every five
cycles, so an engine whose frame ends together with others waits up to five
cycles for each frame that starts before its own.
The bench run ``strip+back_to_back`` (seed 1) reports a longest gap of 15
link cycles from EOF to SOF in each of its four exchanges.
The fabric binds while all ports are ready.
Three engines drain at most 34.7 GB/s before frame overhead, and two at most
23 GB/s, which cannot meet the throughput goal.
With tx_ready at the 64GFC line rate (about 59% of link cycles) a frame takes
261 / 0.59 + 15, about 457 cycles, so the four ports drain about 26 GB/s and
bind instead.

The workload run prints ``FIGURE intake_rate_pct``, the share of fab_clk
cycles in its steady-state window in which the fabric link carried an
accepted beat, completion or configuration packet.
The goal is at least 99.
It also prints ``FIGURE completion_share_pct``, whose ceiling is R / (R + 1)
for reads of R beats, since each read's tag write takes one beat.
The workload holds every ``tx_ready`` high, returns credit at once, reads
unaligned host buffers with reads of two requests interleaved, and answers
each request after a read latency of 128 ns.

.. list-table::
   :header-rows: 1

   * - run
     - ENGINES
     - read latency
     - intake rate
   * - bench ``workload``
     - 4
     - 64 ns
     - 99.43%
   * - bench ``workload``, RTL of ``432d35e``, sign-off bench run
     - 4
     - 128 ns
     - 99.38%
   * - bench ``workload``, RTL of ``432d35e``, simulator seeds 1 to 6
     - 4
     - 128 ns
     - 99.33 to 99.90%
   * - bench ``workload``
     - 4
     - 200 ns
     - 91.02%
   * - bench ``workload``, local build with the parameter changed
     - 3
     - 128 ns
     - 83.09%

The rows at 64 ns, 200 ns and three engines were measured before split
requests and have not been repeated.
At 128 ns the rate now meets the goal of 99 in these runs, but by less than
half a point in the worst seed, so the goal stays listed (row DR-31 of the
design review, run record *Intake rate with split requests*).
The other latencies were set with the workload's ``latency_ns`` argument.

Read latency
~~~~~~~~~~~~

Staging holds 8 slots x 2 KB = 16 KB, which at 32 B/ns is 512 ns of data in
flight.
A slot spends part of each round trip being filled (64 ns for 2 KB at the
fabric rate) and being read out (about 180 ns at one word a link cycle), so
about half the slots wait for the DMA at any time.
We first took that to cover a read latency of about 250 ns at the full
fabric rate.
The workload measures less (section Throughput).
It meets the goal at 64 ns and falls below it from 128 ns on, so the eight
outstanding requests bind well below 250 ns.
Nothing is lost, and the ports simply send with gaps between frames.

Engine count and planned size
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ENGINES is 2 to 5, planned at 4, and stays at 4.
The sizing rule compares the placed instance count, with taps, tree, hold and
repair buffers and without fill and decap, with the planned size, and takes
the value nearest it.
The first plan estimated 78,000 instances.
We now plan about 103,000 placed instances at four engines, which is what the
frozen RTL measured once it was placed, clock tree, hold and repair buffers
included.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - first estimate, four engines
     - 78,000 placed instances
     - the first plan
   * - synthesized cells, four engines
     - 86,971
     - synthesis of the RTL of ``b5d0b10``
   * - placed instances, four engines
     - 103,047
     - route-0692-i, after the clock tree, hold repair and routing
   * - synthesized cells of one engine
     - about 13,400
     - synthesis at ENGINES 3 and 5
   * - placed instances, three engines
     - about 87,000 (estimate)
     - four engines' count less one engine's cells, scaled by placed over
       synthesized instances

The estimate of 78,000 was low in two units.
The intake carries whole 256-bit beats through its pipeline (rotator, merge
queue and skid buffer), about 35,000 cells against the 10,000 estimated.
The scheduler keeps each exchange's flags in flops, about 21,000 cells
against 7,000.
Neither is padding, and nothing is cut to meet either figure.
The intake changes after the first full pass (split frame requests, slot
offset and cancellation) add about 4,500 synthesized cells (91,524 at
``cf79709``) and place at 108,793 instances (route-0692-q), mostly in the
engines' byte shift by the slot offset and the per-slot state of the tracker
and scheduler.
At the corrected size the rule picks four engines.
Three engines carry only about 83% of the fabric rate (section Throughput),
since the rule of one engine per port leaves one port without an engine.
The limits' ceiling of 156,000 synthesized cells still holds.
The run record *Engine count* in runs/ holds the measurements and the
decision.

Main sizes
----------

.. list-table::
   :header-rows: 1

   * - size
     - value
     - from
   * - link period
     - 692 ps
     - 1 / 1.445 GHz
   * - staging
     - 2 slots of 2 KB per engine
     - one frame being read while the next fills
   * - partial-word queue
     - 8 entries per engine
     - reads at the slot's alignment take none, and a read of another
       alignment in order takes two, which leaves room for beats shuffled
       within four
   * - configuration FIFO
     - 4 entries
     - register accesses come far less often than one in four cycles, except
       in exchange-start bursts (*Interface of fctx*, configuration packets)
   * - acknowledge FIFO
     - 2 entries
     - a final message leaves fabric_out at most once in three fab cycles,
       and the link side takes an acknowledge every cycle
   * - message FIFO
     - 4 entries
     - as the configuration FIFO
   * - read data FIFO
     - 2 entries
     - keeps register reads apart from messages held by a flush
   * - skid buffer
     - 2 beats
     - round trip of the registered ready
   * - frame requests outstanding
     - 2 frames per engine, up to 2 requests each
     - one frame per slot, split at the cut
   * - request cut
     - frame source byte 1,016
     - the first part stays in rows 0 to 31 for every *b*
   * - split threshold
     - 1,280 source bytes
     - a second part of at least 8 beats
   * - abort budget
     - 4 ready-high cycles
     - E0 to port with no spare register
   * - minimum reset
     - 32 fab_clk cycles
     - 24 link cycles of sweep at five engines, of 46
   * - macro area
     - 8,005 um2
     - kit LEF sizes
   * - outline
     - 270 x 135 um, notch 67.5 x 45.09 um
     - utilization at the first synthesis, larger than the sketch's 240 x 120
   * - die and core area
     - 33,406 um2 and 32,536 um2
     - core 1.08 um inside every edge, the notch's included
   * - drain rate
     - 46 GB/s at four engines
     - 4 x 8 B x 1.445 GHz

Protocol models
---------------

The slot, credit, reset, cancellation and final-message protocol and the
scheduler's context pipeline are model-checked in Murphi.
``make model`` builds both models with rumur, compiles each verifier with
``cc -O2 -mcx16`` and runs it on four threads.
Each model also has mutants, each breaking one rule of this plan, and the
run fails unless every mutant is caught.
Mutants run on one thread, so the search is breadth first and each
counterexample is the shortest there is.
A run that takes more than five minutes fails, a mutant run included.
The figures below are from one ``make model`` on these models, which took
13 minutes in all with the compiles.

Message model
~~~~~~~~~~~~~

The message model (model/message.m) holds the link side (exchange table, slot
table with the second-request and cancel bits, credit, final-pending bits),
the two FIFOs, the fab side (slot descriptors, staging bytes, tracker,
partial-word queue, tag memory, flush state), the DMA with its inbox, and
software.
A message that a state does not expect is an error.
It checks these properties:

* Ownership.
  The fab side writes only a slot that waits and is not full, never a row
  that the engine has still to read, the link side reads only a released
  slot, and a request never meets a slot that still waits.
* Data.
  No old data reaches a slot, every byte is written exactly once, and a slot
  is released only with every byte.
* Order.
  The frames of an exchange start in offset order, and a FRAME_CANCEL
  reaches the host before its exchange's final message.
* Credit.
  The available credit, the reserved credit and the frames on the wire always
  add up to the login credit.
* Final messages.
  There is one per run, a second copy comes only after a fab reset, and no
  copy belongs to an earlier run.
* Deadlock.
  No state other than the end of every run is stuck.

Every configuration has one engine of two slots, one port with a login credit
of 2, a one-entry partial-word queue, FIFOs of two entries and a DMA inbox of
three.
Each slot has two rows of two halves.
Exchange 0 sends split frames, whose first request covers row 0's first half
and whose second request covers row 1 and the wrapped tail in row 0's second
half.
Exchange 1 alternates a frame that fits row 0, which may be planned once the
engine has read row 0, and a long frame, which is planned only when the slot
is freed.
A read has one or two beats, and the DMA picks, per read, the slot's
alignment or another one that leaves a half word in the partial-word queue.
The smallest size at which requests collide is thus one engine with three
frames of one exchange (one being read, one in the other slot and one whose
first request is out), since the first request then meets the read-out of
the same slot.
With a reset, a failed check and two runs in one configuration, the search
passed 110 million states in 20 minutes on four threads without finishing,
so the model runs as three configurations.

.. list-table::
   :header-rows: 1

   * - configuration
     - frames of exchange 0 and 1
     - runs
     - events
     - states
     - time (4 threads)
   * - cancel
     - 3 and 2
     - 2
     - one failed PI check, no reset
     - 7,827,045
     - 70 s
   * - reset
     - 3 and 2
     - 1
     - one reset (link, fab or both), no failed check
     - 5,075,773
     - 52 s
   * - restart
     - 2 and 1
     - 2
     - one reset, no failed check, aligned reads only
     - 3,445,452
     - 24 s

The model leaves out a second engine (the pipeline model covers the binding
of an exchange to one engine), a reset and a failed check in one run, the
stop command, configuration writes other than start and credit, more than
one read per request part, the count of dropped beats, slots longer than two
rows and a second reset.
Message priority is modelled only where a rule rests on it: a FRAME_CANCEL
goes ahead of every other message, and other messages may leave in any
order, which is more permissive than the message register.
Reset is one step, in which assertion, the sweep and release happen at once,
so the windows inside a reset are left to the bench.
A stalled beat does not hold up the beats behind it, which makes the model
more permissive than the intake.
A link reset is taken to restart the FC link as well, so no R_RDY of an
earlier frame returns after it.
A tag whose read has delivered its last beat is cleared in the model, which
changes nothing that a beat can see and keeps the states down.

The model found two faults in the protocol as first written (rows DR-19 and
DR-20 of the design review).
With split requests and cancellation it found two more, both in the restart
of an exchange after a failed check (next section).
Writing it also fixed these rules:

* Register writes are dropped during a flush, and software sets up again
  only after flush done.
* A start is ignored while the final message is pending, and software
  restarts an exchange only after reading its final message as confirmed.
* A discarded frame keeps its slot until the slot's release.
* Either reset clears the partial-word queue.
* A link reset restarts the FC link (row DR-26).
* The engine reads the slot's row 0, which holds the wrapped tail, first, so
  the first request of the slot's next frame may land there once row 0 is
  read.
* The first request sets the slot's descriptor with the frame's whole
  length, and a second request only lets the DMA read the rest.
* A cancelled frame's unsent second request is dropped, not sent.
* A FRAME_CANCEL makes the tracker count its slot full, so the slot is
  released in order and its partial words are dropped.
  A beat for a full slot finds no waiting slot and is dropped, also while
  the slot waits for its release.

Counterexamples
~~~~~~~~~~~~~~~

Both counterexamples below are found in the cancel configuration when the
host rule that they led to is left out (mutant 24).
Exchange 1 is started, and its frames 0 (fits row 0) and 1 (long) are
planned into slots 0 and 1, whose request ids are 0 and 1.
The DMA takes both requests and issues both reads.
Frame 0's beats arrive, the slot is released, the frame starts, and its PI
check fails in row 0.
Frame 1 is cancelled, its credit returns, and FRAME_CANCEL of id 1 and then
PI_ERROR leave.
The fab side counts slot 1 full, software reads PI_ERROR, its acknowledge
clears the final-pending bit, slot 1 is released and freed unread.
Software starts exchange 1 again, and its frames 0 and 1 are planned into
slots 0 and 1 once more.

* The cancelled read of id 1 is still delivering.
  Its beat carries a valid tag with exchange 1 and the source offset of
  frame 1, slot 1 waits for the new run's frame 1, and the beat is written
  there.
  The frame leaves with the earlier run's bytes and a good CRC.
* The DMA has not yet taken the FRAME_CANCEL, which waits in its inbox
  behind the request of id 1.
  It takes the request, writes the tag and issues the read after the
  restart, and the beat lands in the new frame 1 as above.

So beats of a cancelled read are dropped only until the exchange is started
again.
The host must therefore start an exchange again only after the DMA has
taken the exchange's FRAME_CANCELs and has delivered every beat of the reads
that it had issued for the cancelled ids.
This order becomes a case of the bench's ``pi_error`` run (planned), in which
the cancelled read's last beat comes after the restart, and the new frame
must leave with its own bytes once the host waits.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model (model/pipeline.m) steps the scheduler one link cycle at a
time: the send-state and fetch-state memories with their fixed-priority
arbiter, the fetch read-modify-write, the frame-start read, the engine's done
register and write-back, the final-message read and configuration reads, two
engines of two slots and two ports.
The world around it (the fetch arbiter's pick, slot releases, the engine's
report that it has read a slot's first rows, frame ends with or without a
failed check, configuration reads) is a free choice every cycle.
A commit may take the slot that the engine still reads once the engine has
reported its first rows, except for a long frame of exchange 1.
A failed check discards every other frame of the exchange, and a commit of
the exchange in that cycle is dropped.
It checks that no frame starts from stale send state, that the fetch state is
never behind the send state, that frames start in order and no more than two
of an exchange wait to start, that no frame is requested or started for a
stopped exchange, that a final message reads its exchange's last write-back,
and that every exchange ends.

With two exchanges of three frames and two configuration reads it explores
905,553 states in 154 s on four threads.
It leaves out credit, resets, messages, the part 2 register and the stop
command, which the message model covers.
It found the need for the write-back pending bit with the done register in
the path (DR-23), the commit's check of the active bit (DR-24) and the point
at which a final message becomes pending (DR-25).
The RTL keeps the write-back order through the engine binding of section
Engine choice instead of the bit.
A commit in the cycle in which the engine frees the slot ahead of the target
slot waits one cycle in the model, since the model moves the engine's slot
pointer before its stage, and the plan commits in the cycle after the
freeing.

Mutants
~~~~~~~

.. list-table::
   :header-rows: 1

   * - mutant
     - configuration
     - broken rule
     - caught as
   * - message 1
     - reset
     - messages are not held during a flush
     - deadlock: a request served before flush done has its tag write ignored, and its slot never fills
   * - message 2
     - cancel
     - slots are released in any order
     - slot released with bytes missing
   * - message 3
     - reset
     - the partial-word queue survives a reset
     - write to a slot that waits for no bytes
   * - message 4
     - reset
     - the fab-reset sweep keeps reserved credit
     - credit not conserved
   * - message 5
     - reset
     - final messages are not sent again after a fab reset
     - deadlock: software waits for a final message
   * - message 6
     - restart
     - software restarts without reading the final message as confirmed
     - final message of an earlier run
   * - message 7
     - restart
     - the block takes a start while a final message is pending
     - acknowledge of an exchange with no final message pending
   * - message 8
     - cancel
     - a discarded frame frees its slot at once
     - frame request for a slot that still waits
   * - message 9
     - reset
     - register writes are taken during a flush
     - final message for an exchange that software did not start
   * - message 10
     - restart
     - tag writes are taken during a flush
     - old data written into a slot
   * - message 11
     - reset
     - the DMA keeps its requests across ``RESET``
     - frame request for an id that the DMA still holds
   * - message 12
     - cancel
     - the first request goes before the engine has read row 0
     - fabric write to a row that the engine has not read
   * - message 13
     - cancel
     - the second request goes before the slot is freed
     - fabric write to a row that the engine has not read
   * - message 14
     - cancel
     - a long frame is planned once row 0 is read
     - fabric write to a row that the engine has not read
   * - message 15
     - cancel
     - the engine reads the wrapped word last
     - fabric write to a row that the engine has not read
   * - message 16
     - cancel
     - the tracker releases a split slot after its first part
     - second request for a slot that waits for another frame
   * - message 17
     - cancel
     - a failed check keeps a frame whose second request is unsent
     - fetch state out of step with the send state and the frames in flight
   * - message 18
     - cancel
     - a cancelled frame keeps its credit
     - credit not conserved
   * - message 19
     - cancel
     - no FRAME_CANCEL is sent
     - deadlock: the cancelled slot waits for bytes that never come
   * - message 20
     - cancel
     - a cancelled frame's second request is still sent
     - second request for a slot that waits for another frame
   * - message 21
     - cancel
     - the final message may go ahead of a FRAME_CANCEL
     - final message ahead of a FRAME_CANCEL of its exchange
   * - message 22
     - cancel
     - a FRAME_CANCEL leaves the slot's partial words
     - byte written into a full slot
   * - message 23
     - cancel
     - the fab side ignores a FRAME_CANCEL
     - deadlock: the cancelled slot waits for bytes that never come
   * - message 24
     - cancel
     - software restarts an exchange while the DMA still has cancelled reads of it
     - old data written into a slot
   * - message 25
     - cancel
     - a beat for a full slot is written
     - byte written into a full slot
   * - pipeline 1
     - pipeline
     - no wait for the previous write-back
     - frame started from stale send state
   * - pipeline 2
     - pipeline
     - the fetch commit ignores a stop
     - frame requested for a stopped exchange
   * - pipeline 3
     - pipeline
     - final message pending at done
     - final message read before the last write-back
   * - pipeline 6
     - pipeline
     - an exchange is not bound to its engine
     - more than two frames of an exchange wait to start
   * - pipeline 7
     - pipeline
     - a failed check keeps the frame planned into the slot being read
     - frame started for a stopped exchange

Each counterexample is a bench case in the ``review`` run, the ``pi_error``
run or the reset runs, or a planned one, as the design review lists.
