Design review
=============

Each row is a case that broke the plan of fctx, or the RTL built from it,
worked through step by step.
The row gives the severity, the change that fixed it or the reason for none,
and the test or run that covers the case.
Rows DR-1 to DR-13 concern the first plan, DR-14 to DR-18 the slot and reset
protocol that replaced parts of it, DR-19 to DR-26 the faults that the
protocol models found (*Plan of fctx*, section Protocol models), and DR-27 to
DR-33 what the integration of the RTL with the testbench and the first
placements found, DR-34 to DR-36 the review of the changes after the
first full pass (split frame requests, slot offset and cancellation), and
DR-37 to DR-41 the review of the configuration burst change, and DR-42 to
DR-46 the faults of the RTL of release 1.1 worked through at its ports.
No requirement was eased to fix a row.

The routed design route-0692-ak, with the repairs of DR-42 to DR-46, is
the design of record, and its whole sign-off run is in run record
*Fifteenth whole sign-off run, route-0692-ak*.
The sign-off checks that a row names (timing, IR drop, routing, crossings,
bench, coverage and mutants) are those of that run unless the row names
another.
The bench runs ``workload``, ``linerate``, ``pi_error``, ``strip``,
``unaligned``, ``reset_fab``, ``reset_link``, ``reset_both``, ``review`` and
``intake_split``, with ``unaligned`` and ``pi_error`` also at seed 2.
Since the sign-off bench takes at most twelve runs, the directed cases that
came after the sign-off of ``8c78178`` go on in these runs, and each row
names its case.
A passing run can still print a figure under its goal, as row DR-32 says.
A bench case that came after that sign-off is named as such in its row.
The model runs are made by ``make model``.
The run records of the placement, routing and sign-off runs are in runs/.
Rows DR-38 and DR-40 belong to the configuration burst change, which is
not made yet, so nothing covers them yet.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A host buffer at address 0x1003, and the reads of one slot returned in
       reverse order.
       The partial word kept in one merge register per engine is never
       written after the slot's last beat, so the slot is released with
       stale bytes (silent corruption in insert mode) or never released.
       Interleaved reads of an engine's two slots also evict each other's
       partial word and run at half rate.
     - serious
     - Partial words go to a queue per engine, merged by address and written
       with a byte mask (DR-15 gives the final form).
       The tracker counts bytes when they reach the SRAM.
       The plan states the intake rate rule.
     - Bench run ``unaligned`` at seeds 1 and 2 (reversed, window-shuffled
       and fully shuffled reads).
       Message model in ``make model`` (beats in any order, partial words).
   * - DR-2
     - Verify and strip with 512-byte sectors and a 2048-byte frame takes
       4 x 520 = 2080 source bytes and runs into the other slot.
       With 4096-byte sectors, moving a tuple to the next frame lets the frame
       with a bad sector end with a normal EOF.
     - serious
     - A frame's source bytes are capped at 2 KB counting each tuple, and a
       tuple stays in the frame that carries its sector's last data word.
     - Bench run ``strip`` (512 and 4096, frame sizes 2048 and 2112, a failed
       check in a sector that spans two frames).
   * - DR-3
     - The intake rate as first defined counted completions only.
       Each host read also costs one tag write beat (64/65 = 98.5% at one
       read a frame), and with tx_ready at the 64GFC line rate the ports
       drain about 27 GB/s, under the fabric's 32 GB/s.
     - serious
     - The figure counts every accepted beat (completions and configuration
       packets) under fixed workload conditions, completion_share_pct is
       printed beside it, and a second run holds tx_ready at line rate.
     - Bench run ``workload`` (FIGURE intake_rate_pct, 97.83% against the
       goal of 99 at first, 99.38% since the split requests of DR-31) and
       bench run ``linerate``.
   * - DR-4
     - Verify and strip at 4096 bytes needs 106 bits of send state
       (guard, reference tag, sector position, relative offset, SEQ_CNT)
       in a 64-bit context word.
     - minor
     - The send state holds a packed sector index and data word, and the
       relative offset and reference tag are derived at frame start.
       The field layout is fixed in *Interface of fctx*.
     - Bench runs ``strip`` and ``pi_error`` (4096-byte sector across two
       frames in both verify modes).
       Bench run ``pi_error`` also wraps the reference tag, with a failure
       after the wrap.
   * - DR-5
     - A fab reset alone while exchange X sends frame k and frame k+1 is
       requested.
       The fetch state is already at k+2 and a credit is reserved, so after
       the reset 4 KB are skipped and a credit leaks at every reset and at
       every discarded frame.
       A link reset left active exchanges in the context memories.
     - serious
     - Either reset stops every exchange with a frame requested or in
       flight, returns the reserved credits and reports the exchanges.
       A link reset clears the active bits.
       The minimum reset length covers these sweeps.
     - Bench runs ``reset_fab``, ``reset_link`` and ``reset_both``, with
       credit counted back to its start value.
       Message model in ``make model`` (credit conserved, fetch state against
       send state).
   * - DR-6
     - Completions of reads issued before a fab or link reset arrive after
       it.
       The tag entries still name the old exchange and offset, so old and new
       beats both count toward a new slot.
     - serious
     - A valid bit per host tag in flops, cleared by either reset and set by
       a tag write.
       Completions to invalid tags are dropped and counted.
     - Bench runs ``reset_fab``, ``reset_link`` and ``reset_both`` deliver
       completions of reads issued before the reset and check their count in
       ``FAB_DROPS``.
       Message model in ``make model`` (old beats in flight across every
       reset).
   * - DR-7
     - The crossing exception used ``set_max_delay -datapath_only``, which
       the timer does not take.
       Synthesis dropped the line and timed 692 ps and 1000 ps clocks with
       edges 4 ps apart.
       Resets and capture triggers had no bound.
     - serious
     - ``set_max_delay 692 -ignore_clock_latency`` with
       ``set_false_path -hold`` on crossings, resets and triggers, and the
       SDC in ps.
     - Early sign-off in CI in all three modes.
       Early sign-off of placement run place-0692-b and the whole sign-off
       run on route-0692-ai (sdc, constrained and exceptions pass).
       The synthesis log shows no dropped SDC line.
   * - DR-8
     - Scan ports timed on scan_clk in func and capture (edges 4 ps from
       link_clk, about -4 ns of slack).
       In shift, functional paths between link_occ and fab_occ were timed
       for hold between two unbalanced trees.
     - serious
     - Scan budgets apply in shift only and the bounded exception in func
       and capture.
       Hold between the domains is false in shift, because scan_en selects
       the scan input and no chain mixes domains.
     - Sign-off timing in shift at SS and FF on route-0692-ai (setup
       +160.7 ps at SS, hold met at FF).
       Scan shift simulation through every chain on its routed netlist
       (``make check-own``, 654 shifts).
   * - DR-9
     - A context or tag SRAM under both staging rows needs 109.2 um of the
       110 um height, side by side the macros need 220.5 um of 220 um before
       the intake, only M5 to M7 run over macros, and a cut over the first
       staging SRAM of a row carries about 1,024 nets.
     - serious
     - Tag SRAMs in the intake strip, context SRAMs along the south edge,
       staging SRAMs in face-to-face pairs that share a pin channel, a 10 um
       channel between the rows and one registered write bus a row.
       The outline is derived from the macro sketch.
     - Floorplan check and picture of placement runs place-0692-a and
       place-0692-b.
       Global route overflow of 0 after repair on route-0692-ai (runs
       table), with no router violation and no open in its whole sign-off
       run.
   * - DR-10
     - Static IR drop at 5 W/mm2 (10 W/mm2 over staging) with one feed point
       per 50 um bump scales from a measured 2.7% at 1.6 W/mm2 to about 8%.
     - serious
     - Feed points where the block's M9 straps cross the HBA's top supply
       lines, every 20 um for each rail (an integration requirement), wide
       M8 and M9 straps and a dense grid over staging.
       IR drop is estimated at the floorplan.
     - IR estimate of the floorplan in placement run place-0692-b (1.5% on
       VDD, 1.9% on VSS, an estimate).
       Sign-off IR check at the workload's activity on route-0692-ai (VDD
       2.01%, VSS 1.81%, an estimate, since the SRAM views are typical
       only).
   * - DR-11
     - fc<n>_tx_ready arrives at 310 ps and stopped the staging read in the
       same cycle.
       That leaves 258 ps at the SRAM pin against 268 to 300 ps needed in
       RVT, and the hold cells at the pin take the LVT margin.
     - serious
     - A prefetch buffer before E0 is stopped by the registered ready.
       The raw ready reaches only the clock gates of E0 to E2.
     - Placed timing of the ready paths at SS with ideal clocks in
       placement runs place-0692-a and place-0692-b.
       Sign-off timing of route-0692-ai, and its timing reports (run record
       *Timing reports of route-0692-ai*), where the path from
       ``fc0_tx_ready`` to an E0 clock gate is the worst link path at FF and
       TT with +183.0 and +141.6 ps.
       Bench runs with random ready check the abort budget in ready-high
       cycles (``linerate``, ``pi_error``).
   * - DR-12
     - "ENGINES nearest 78,000" was undefined.
       Four engines project about 61,500 instances before repair and a fifth
       adds about 8,000, so the rule could pick five (26 SRAMs), and two
       engines drain only 23 GB/s.
     - serious
     - The compared count is the placed instance count with taps, tree,
       hold and repair buffers and without fill.
       A value other than four gets its own review, and the throughput goal
       stays for every value.
     - Placement runs place-0692-a and place-0692-b at four engines and
       synthesis at ENGINES 3 and 5, in the run record *Engine count*.
       The value taken is in DR-33.
   * - DR-13
     - Insertion delay of about 300 ps for an LVT tree of this size plus
       about 90 ps for the controller exceeds 380 ps.
     - minor
     - SLVT controller cells and clock buffers, clock wiring on M5 and above,
       and the SRAM clock pins on the register tree.
     - Skew and insertion delay script on the routed database, per domain,
       in func and capture, at SS and FF (route-0692-ai, link 232.0 ps and
       fab 248.3 ps of insertion delay at SS).
   * - DR-14
     - A frame request that the DMA holds across a reset is served after
       it.
       Its tag write is taken, and its beats fill a new slot that waits for
       the same exchange and offset with old data under a good CRC.
     - serious
     - After either reset the fab side sends ``RESET`` first, holds every
       other message and ignores tag writes until flush done.
       The DMA drops every request received before ``RESET`` before it sends
       flush done.
     - Bench run ``review`` (held request).
       Message model in ``make model``, and its mutants 1, 10 and 11 fail.
   * - DR-15
     - Unaligned beats of one read arriving out of order.
       One merge register per slot only serves beats in order, so shuffled
       beats either stall for long stretches or leave partial words behind.
     - serious
     - A partial-word queue of eight entries per engine.
       A partial word merges with an entry of the same address, entries are
       written with their byte mask whenever their bank is free, and the
       intake stalls only when the queue could overflow.
     - Bench run ``review`` (FIGURE shuffled_intake_pct 93.16 for windows
       of four) and ``unaligned`` at seeds 1 and 2.
       Message model in ``make model`` (beats in any order, a one-entry queue
       that fills).
       The rate of fully shuffled reads is DR-32.
   * - DR-16
     - A reset returns the credit of a frame whose SOF was already sent.
       The far port's R_RDY for that frame returns it a second time, so the
       block can send more frames than the login credit.
     - serious
     - Credit is returned at once only for a frame whose SOF was not sent.
       A frame whose SOF was sent gets its credit back by tx_credit alone,
       also after EOFa.
     - Bench run ``review`` (reset credit).
       Message model in ``make model`` (credit conserved and never above
       login, mutant 4).
   * - DR-17
     - Verify and strip leaves a bubble where the tuple is dropped, and
       tx_valid falls inside a frame.
     - serious
     - The engine reads the tuple together with the sector's last data word
       from the next bank, and tx_valid stays high from SOF to EOF in every
       cycle in which tx_ready is high.
     - Bench runs ``review`` (strip gap) and ``strip``.
   * - DR-18
     - A final message waits in the message FIFO when a fab reset clears the
       FIFO, and the exchange is never reported.
     - serious
     - A pending bit per exchange in the link domain, cleared by an
       acknowledge from the fab side when fabric_out takes the message.
       Every pending final message is sent again after a fab reset.
     - Bench run ``review`` (final across reset).
       Message model in ``make model`` (exactly one final message a run, at
       least one across a fab reset, mutant 5).
   * - DR-19
     - Software sends a start while a link reset is under way and sees
       ``RESET`` only after the start was applied.
       It then takes every exchange as reset, and the exchange it started
       sends a final message that software does not expect.
     - serious
     - Register writes that arrive during a flush are dropped and counted,
       as tag writes are.
       Software sets up again after flush done.
     - Message model in ``make model`` (mutant 9).
       Bench runs ``reset_fab``, ``reset_link`` and ``reset_both`` read a
       register in the first cycle after each reset.
       Bench case ``first_start``: after each reset a start sent in the
       first cycle after the reset ends is dropped and counted, and a setup
       sent in the first cycle after flush done is taken and runs.
   * - DR-20
     - A fab reset clears the acknowledge of a final message that software
       has received, so the message is sent again.
       If software has already restarted the exchange, it takes the repeat
       as the final message of the new run.
       If the block takes a start while a final message is pending, the
       start that software repeats after the reset restarts a stopped
       exchange, and its second final message has no run to belong to.
     - serious
     - The block ignores a start while the exchange is active or its final
       message is unconfirmed.
       Software starts an exchange again only after reading its EXCHANGE
       bit 1 as zero, and after a fab reset it repeats the start of each
       exchange that it started and has no final message for.
     - Message model in ``make model`` (mutants 6 and 7).
       Bench case ``final_repeat``: a final message taken at the edge before
       a fab reset is sent again, a start while it is unconfirmed is
       ignored, and the run started after bit 1 reads zero gets one final
       message of its own.
   * - DR-21
     - A failed check frees the slot of the exchange's other frame at once.
       The DMA still fills that slot, and the next request for it finds the
       slot still waiting.
     - serious
     - A discarded frame keeps its slot until the slot is released in its
       turn, and the engine then frees it without sending.
       Its credit is returned at once.
     - Message model in ``make model`` (mutant 8).
       Bench case ``pi_late_fill``: the other frame is requested and half
       filled, and its last beats come only after the port's next exchange
       has requested that slot again.
   * - DR-22
     - A partial word waits in the queue when a reset arrives, and is written
       after the reset into a slot that a new request has taken.
     - serious
     - Either reset clears the partial-word queue.
     - Message model in ``make model`` (mutant 3).
       Bench runs ``reset_fab``, ``reset_link`` and ``reset_both`` with
       unaligned reads.
   * - DR-23
     - Two frames of one exchange in one engine, back to back.
       The done word of the first frame is registered before its write-back,
       and the second frame's start reads the send state in that cycle and
       starts from the first frame's start.
     - serious
     - A write-back pending flag per exchange is set by the frame-start read
       and cleared by the write-back.
       A frame start waits while its exchange's flag is set.
       There is no bypass.
       The RTL keeps the same order by binding each port, and so each
       exchange, to one engine, which starts its next frame only after the
       write-back of its previous one.
     - Pipeline model in ``make model`` (mutant 1).
       Bench case ``back_to_back``: the frames of one exchange with every
       other port idle, 15 link cycles apart.
   * - DR-24
     - A fetch read-modify-write is in flight when a failed check stops its
       exchange.
       The write lands after the stop and sends a frame request for a stopped
       exchange, taking a credit and a slot that nothing returns.
     - serious
     - The fetch commit (fetch-state write, slot, credit and request) is one
       cycle and checks the active bit in that cycle.
       A stop in the same cycle wins, and the plan is dropped.
     - Pipeline model in ``make model`` (mutant 2).
       Bench case ``pi_fetch_stop``: a credit delay sweep from 30 link
       cycles before the failed frame's EOFa to 6 after it moves the fetch of
       the failing exchange's frame 2 across the failure, from frame 2
       requested and cancelled to frame 2 never requested.
       The case reads only ports, so it does not show which states of the
       fetch met the retire step.
   * - DR-25
     - The final message of a failed exchange is read from the context while
       the failed frame's write-back still waits, so ``PI_ERROR`` carries the
       fields of the previous frame.
     - serious
     - The final message becomes pending when the write-back is written, not
       when the engine reports done.
     - Pipeline model in ``make model`` (mutant 3).
       Bench run ``pi_error`` at seeds 1 and 2 checks every field of
       ``PI_ERROR``.
   * - DR-26
     - A link reset drops the credit of frames on the wire.
       If the far port still returns their R_RDYs after the reset, the
       available credit exceeds the login credit written after it.
     - minor
     - The integration notes require that a link reset also restarts the FC
       link, so no R_RDY of an earlier frame returns, and software writes
       ``PORT_CREDIT`` after the new login.
     - Message model in ``make model`` (assumption, credit conserved across
       a link reset).
       Bench run ``reset_link`` (no credit pulse after the reset).
   * - DR-27
     - A slot's offset, exchange and length reach the intake pipeline in
       different stages.
       An engine's slot is requested again while beats of the same exchange
       for its other slot are in the pipeline.
       A beat takes the old offset with the new exchange and length and is
       written into the new slot.
       After a link reset 32 bytes of one frame went into the other slot,
       which never filled, and the engine stalled for good.
     - serious
     - A beat matches a slot only if that slot waited in every cycle since
       the beat took its offset, kept as a live flag per slot that travels
       with the beat.
     - Bench runs ``reset_link`` and ``unaligned`` at seed 2.
   * - DR-28
     - A fab reset alone with a frame on the wire.
       The frame engines took the crossing reset, so the engine sat in
       reset and cut the frame with ``tx_valid`` low, where *Interface of
       fctx*, section Resets, asks for EOFa.
     - serious
     - The engines take the link reset alone, and the scheduler's abort,
       which the engine holds until its frame has ended, ends the frame with
       EOFa, also where ``tx_ready`` stays low through the reset.
     - Bench runs ``reset_fab`` and ``review``.
       Bench case ``prefetch_reset`` places a fab reset in each link cycle
       between a frame's load and its SOF at slot offsets 0, 2, 5 and 7, the
       window of the prefetch fault in the run record *Fab reset during a
       prefetch flush*.
   * - DR-29
     - Frames of one port on two engines.
       A frame waits at the head of one engine for a port that another engine
       is sending on, while that engine's own port stays idle.
       Released frames waited about 100 link cycles on average, and the
       workload's intake rate was 91.2% at a read latency of 128 ns.
     - serious
     - A port's frames stay on the one engine that holds any of them, and a
       port with none takes an idle engine, the one whose index is the port
       first (*Plan of fctx*, section Engine choice).
     - Bench run ``workload`` (intake rate 97.83% at 128 ns).
   * - DR-30
     - The testbench pulls ``link_rst_n`` low at the same instant as a
       link_clk edge and counts that edge as in reset, although the design's
       flops may take it before the reset arrives.
       Bench run ``reset_both`` failed on the testbench, not on the design.
     - minor
     - The testbench counts an edge as in reset only when the pin fell
       before it.
     - Bench run ``reset_both``.
   * - DR-31
     - The workload's intake rate is 97.83% at a read latency of 128 ns,
       under the goal of 99 (99.43% at 64 ns, 91.02% at 200 ns).
       The slots' round trip of about 495 ns binds (run record *Intake rate
       of the workload run*).
     - serious
     - A request before a slot's read-out ends reached 99.19% on a trial, but
       let one port's flow control hold the whole fabric input.
       The reviewed fix is split frame requests (DR-34): a frame's first
       part is requested once the engine has read the rows it can reach.
       The workload gives 99.38% on the RTL of ``cf79709``.
     - Bench run ``workload`` (figure ``intake_rate_pct``) and the run
       record *Intake rate with split requests*.
   * - DR-32
     - An unaligned host read whose beats arrive fully shuffled puts two
       partial words a beat on one bank, fills the partial-word queue and is
       taken at about 65% of the fabric rate (60 to 70% over four seeds on
       the intake alone).
       It does not meet one completion a cycle in any order.
     - serious
     - The slot offset b (DR-35) puts every beat of a read at the slot's
       alignment into four words in four banks, and its partial first and
       last words are written with byte masks, so such reads never use the
       queue.
       Reads of another alignment keep the queue and its lower rate.
       Fully shuffled aligned reads are taken in 99.95% of the cycles that
       offer a completion in the sign-off bench of route-0692-ai.
       The held cycles wait behind register writes of exchange starts while
       the configuration FIFO is full (run record *Configuration FIFO
       depth*), so the row stays open and listed in ``signoff/pending``
       until the configuration burst change (DR-37 to DR-41).
     - Bench run ``intake_split`` (figures ``shuffled_aligned_intake_pct``
       and ``shuffled_mixed_intake_pct``) and ``unaligned`` for the data.
   * - DR-33
     - The sizing rule takes the ENGINES value whose placed instance count
       lies nearest 78,000.
       Four engines place 96,339 instances and three an estimated 80,000, so
       the rule picks three.
       Three engines carry only 83.09% of the fabric rate in the workload.
     - serious
     - ENGINES stays 4, because cutting an engine to meet an instance
       estimate would cut the block's function.
       The plan's size was corrected to about 103,000 placed instances, the
       measured count of the frozen RTL, at which the rule picks four.
     - Placement run place-0692-b, synthesis at ENGINES 3 and 5 and the
       workload at three engines from a local build, in the run record
       *Engine count*.
   * - DR-34
     - A split by slot half with the wrapped tail puts source bytes 0 to 1020
       and 2045 to 2047 of a 2 KB frame at b = 3 in the first half, two host
       ranges that one read cannot cover.
       A 1 KB frame leaves an empty or 3-byte second request, and a cut off a
       32-byte host boundary costs an extra beat in 24 of 32 alignments.
     - moderate
     - The cut is by source range at frame byte 1,016, and only frames of at
       least 1,280 bytes are split.
       The first request waits for the rows its bytes can reach, and the
       second carries the rest, wrapped tail included, once the slot is
       freed (*Interface of fctx*, section Frame requests and the DMA).
     - Bench run ``intake_split`` (every b from 0 to 7 at frame sizes 1024,
       2048 and 2112, data and request counts), ``make check-staging-rows``
       (no staging write on a row that the engine has not read, 32 ns
       latency, reversed beats) and the message model's cancel and reset
       configurations with split requests.
   * - DR-35
     - A frame from two scatter-gather pieces of different alignment
       (1000 bytes at 0x1003, then 1048 bytes at 0x8000) with one rotation
       per frame puts byte 1000 three bytes early, so insert mode sends a
       good guard over wrong data.
       The link side also had no way to learn b.
     - serious
     - b is set per slot from the first tag write taken for the frame and
       travels with the slot's release, every beat is placed at f + b, and
       reads of another alignment take the merge queue at a stated lower
       rate.
     - Bench run ``intake_split`` (the two-piece frame and random pieces of
       other alignments, completions shuffled, in insert, pass and strip
       mode, every byte checked, and the shuffled rates as figures).
   * - DR-36
     - With planning at the first request an engine holds three frames of
       exchange X, and a guard failure in frame k left frame k+2, planned
       with its credit reserved and its first read outstanding, under no
       rule.
     - serious
     - A failed check cancels every other frame of the exchange, returns
       their credit, drops an unsent second request and sends
       ``FRAME_CANCEL`` ahead of ``PI_ERROR``.
       Beats of cancelled reads are dropped and counted.
       The message model then showed that a late beat lands in the frame of a
       restarted run, so the interface gives the host a rule for restarting
       an exchange after a cancel.
     - Message model, cancel and restart configurations, with mutants 19 to
       25 (*Plan of fctx*, section Protocol models); bench run
       ``intake_split`` (a failure after the first request of the third
       frame, credits counted back, cancelled-read beats against
       ``FAB_DROPS``).
       Bench case ``pi_restart`` for the restart counterexample: the
       cancelled read delivers its last beats after ``PI_ERROR``, software
       restarts the exchange only after them, and the new run sends its own
       bytes.
   * - DR-37
     - An exchange start on every port as 20 register writes in fab cycles
       1 to 20, with completions from cycle 21 and the 16-entry FIFO of the
       configuration burst change, which this burst never fills.
       A final message leaves fabric_out in cycle 19, and in cycle 20 its
       acknowledge takes the configuration FIFO's write port.
       The configuration ready is low while an acknowledge waits, so the
       intake issues nothing, the skid buffer fills and the completion of
       cycle 21 is held.
       More depth adds entries, not write cycles.
     - serious
     - Acknowledges cross to the link side in a two-entry Gray FIFO of their
       own, listed as a crossing, and the configuration ready no longer
       depends on them (release 1.1).
       The burst budget counts register accesses only.
     - Bench case ``ack_loop`` and the sign-off's crossings check with the
       new crossing listed.
       A burst with final messages leaving during it, with no completion
       held, comes with the configuration burst change.
   * - DR-38
     - A burst of 24 accesses, four EXCHANGE reads and then 20 writes.
       The writer sees 18 entries and finds a 16-entry FIFO full, so four
       completions are held, and four CONTEXT reads would need 20 entries.
       A read also waits for the two-entry read-data FIFO, which only
       fabric_out empties, so with fabric_out_ready low the refill time has
       no bound.
     - serious
     - The interface states the budget by entry kind (a write takes 2 or 3
       link cycles plus any wait for its context word, a read 3 to 8) with
       the longest context-word wait.
       The refill time is stated with fabric_out_ready high and at most two
       reads unanswered.
       Reads stay outside the burst, so 16 entries hold for writes.
       This is part of the configuration burst change, which is not made
       yet.
     - Not covered yet.
       Bench cases at the budget and beyond it come with the configuration
       burst change.
   * - DR-39
     - A fab reset at 24 ns after 20 register writes were accepted from 4 to
       23 ns.
       The link side has taken only 9 of them, and the reset clears both
       sides of the configuration FIFO, so exchanges 2 and 3 lose their
       whole setup and exchange 1 its start.
       Software repeats only the start of an exchange that it started, so
       ports 2 and 3 start with the context of an earlier use.
       Up to 7 accepted packets are lost with four entries, and a register
       read among them is never answered.
     - serious
     - The interface's fab reset row states that accepted configuration
       packets not yet executed are lost, reads included (*Interface of
       fctx*, section Resets).
       After flush done software reads EXCHANGE for each exchange that it
       was setting up and, where bits 0 and 1 read 0, writes its context
       words and the start again (release 1.1, a document and bench
       change).
     - Bench case ``setup_reset``: a fab reset in the middle of exchange
       setups on every port, after which software follows the rule and
       every exchange sends its frames with the right context.
   * - DR-40
     - The configuration burst change took only the changed registers and
       their fan-in into the routed database.
       The read mux of the FIFO storage feeds unchanged registers and would
       stay a 4-to-1 mux, so equivalence fails and entry 4 reads back as
       entry 0.
       About 1,090 new fab sinks (about 500 fF) had no clock tree step, so
       they would load existing clock nets and break slew and skew, and new
       leaf buffers would change the frozen tree.
       The new flops were left out of scan.
     - serious
     - Every cone between a changed register and the next registers in both
       directions is taken.
       An incremental clock tree step adds leaf buffers balanced to the
       insertion delay, the new flops are swapped to scan flops and
       stitched into balanced fab chains, and the cells that the change,
       the tree step and the repairs add are listed as exceptions to the
       frozen design with the reason.
       This is part of the configuration burst change, which is not made
       yet.
     - Not covered yet.
       Equivalence of the changed netlist with the patched RTL, the change's
       own sign-off configuration and the project's skew, insertion and
       chain checks come with the configuration burst change.
   * - DR-41
     - fabric_out_ready is low, the message FIFO holds two final messages and
       two requests, and a third request waits in the link message
       register.
       A CONTEXT write to an active exchange puts the configuration
       sequencer into its error state, where it waits for the message
       register, and the configuration FIFO fills.
       When fabric_out_ready rises the first final message leaves, but its
       acknowledge cannot enter the full FIFO, the second final message
       waits for it at the head, and the planner takes the freed message
       register.
       Nothing moves again until a reset, at any FIFO depth.
     - moderate
     - The acknowledge crossing of DR-37 breaks the loop (release 1.1).
     - Bench case ``ack_loop`` with exactly this sequence, which hangs
       without the acknowledge crossing and passes with it (run record
       *Acknowledge crossing and route-0692-aj*).
   * - DR-42
     - Port *p* sends an exchange of 2048-byte frames, ``tx_ready`` falls
       after about 30 words of the first frame and stays low, and
       ``fab_rst_n`` is low for 32 fab cycles 10 to 200 ns later.
       The abort is high only while the fab reset is seen in the link
       domain, and the framer takes it only at an E2 edge, which
       ``tx_ready`` gates, so the frame never takes it.
       The sweep's end clears the port owner, the held word is withdrawn,
       the frame gets no EOF, and the port's next exchange repeats one word
       for ever.
     - serious
     - The engine holds the abort until its frame has ended, and the
       scheduler keeps the port with that engine, which starts no other
       frame, until then (*Plan of fctx*, section Resets).
     - Bench case ``reset_held_frame``, on each port in turn, which fails
       without the repair (run record *RTL repairs of release 1.1 and
       route-0692-ak*).
   * - DR-43
     - Software keeps six ``PORT_FRAME`` reads outstanding while
       ``fabric_out_ready`` is high for 1 or 2 cycles in every 100 to 400.
       Outside a flush the read answers go ahead of the message FIFO, so
       every free cycle of fabric_out carries a ``READ_DATA`` and a
       one-sector exchange gets no ``FRAME_REQUEST`` for as long as
       software polls.
     - serious
     - Outside a flush the link side's messages go ahead of the read
       answers, with ``READ_DATA`` last (*Interface of fctx*, section Where
       requests meet).
     - Bench case ``read_poll_order``, which fails without the repair.
   * - DR-44
     - Exchange X fails its check in a frame that has another exchange's
       frame ahead of it in the same engine, and is restarted on a port
       whose engine is idle.
       The binding lookup counts X's discarded slot, so the new run is
       bound to the old engine, its stop waits until that slot is freed
       (20 us in the case), and one port can hold frames in two engines.
     - moderate
     - A discarded slot or frame binds neither a new run nor its stop, and
       its retire step decides no outcome (*Plan of fctx*, section Engine
       choice).
     - Bench case ``restart_binding``, and a check in every run that no
       request puts frames of one port in two engines.
   * - DR-45
     - ``fab_rst_n`` falls at any phase of link_clk.
       The link side's copy of the fab reset clears asynchronously and
       reaches logic that survives the reset, such as the fetch commit of
       the context SRAM and the configuration sequencer, in the middle of
       a link cycle; a link reset alike splits the intake's skid pointers.
     - serious
     - Each domain takes the other domain's reset on its own clock at both
       edges, and the registers that the other domain reads clear only
       after it has taken the reset (*Plan of fctx*, section Resets).
     - The sign-off's crossing check with the reset entries as built.
       Zero-delay simulation cannot show the fault.
   * - DR-46
     - ``fab_rst_n`` falls 50 to 950 ps after a fab_clk edge while
       ``fabric_in_ready`` is high, and the port falls at once, between
       clock edges.
     - moderate
     - ``fabric_in_ready`` is a register output, cleared at the first
       fab_clk edge of the reset.
     - Bench case ``reset_ready_edge``, which fails without the repair.
