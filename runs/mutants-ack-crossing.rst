Mutants of the acknowledge crossing
===================================

With the acknowledge FIFO in place, the sign-off mutation check drew two
control mutants that the bench of that time did not catch:

* 105, ``config_regs.sv:270``: ``u_ack_fifo.wr_ready`` inverted as the
  condition that clears ``ack_pending``.
* 110, ``final_sweeper.sv:126``: ``state == LOAD`` stuck at 1 for
  ``sector``, so the sweeper copies the context word 2 read data into the
  ``PI_ERROR`` sector field in every cycle.

Each was applied by hand to a scratch copy of the RTL and run in all twelve
bench runs of ``design.json`` in the simulator at seeds 1, 2 and 3 (the two
runs with their own ``+seed=2`` as given).

======  ====================  ====================  ==========================
Mutant  Bench of ``541bd0d``  Bench of ``ac064f0``  Bench of ``1d3a134``
======  ====================  ====================  ==========================
105     36 of 36 runs pass    36 of 36 runs pass    36 of 36 runs pass
110     36 of 36 runs pass    36 of 36 runs pass    fails at seeds 1, 2 and 3
======  ====================  ====================  ==========================

Sector of PI_ERROR (110)
------------------------

The bench's ``PI_ERROR`` check had not compared the message fields of an
exchange without a reset since the cancel check was put in front of it as
another ``else if`` (``576915e``).
A scratch copy of the RTL that reports every failed sector one too low
passed ``pi_error+pi_late_fill`` at seed 1 on that bench, and fails it with
16 errors once the fields are compared again (``ac064f0``).

With the fields compared, 110 still passed every run.
The sweeper reads the context in ``READ`` and sends two cycles later, and in
the bench no other read of word 2 fell into that gap.
The new case ``pi_error_wait`` (run ``pi_error+pi_late_fill+pi_error_wait``)
fills the message path with six ``ERROR`` messages under a low
fabric_out_ready, lets a one-frame exchange fail in its last sector, and then
reads ``CONTEXT`` word 2 of an idle exchange that holds 0xA5C3 in ``[15:0]``.
It simulates 1.3 us and takes 0.20 s alone in the sign-off's simulator.
It passes on the RTL at seeds 1 to 6 and fails on the mutant at seeds 1 to 3::

   BENCH FAIL at 23385.851 ns: PI_ERROR wait: PI_ERROR reports sector 42435, expected 1

Acknowledge pushed twice (105)
------------------------------

The mutant changes what crosses, but no outcome at the ports, step by step:

1. In the design ``ack_pending`` is set when a final message is taken on
   ``fabric_out`` and cleared in the next cycle in which the acknowledge
   FIFO takes it, so each final message gives one acknowledge.
2. In the mutant the bit stays set while the FIFO has room and is cleared
   only in a cycle in which the FIFO reads full.
   The write side sees the read pointer through two synchronizer stages, so
   no pop can show within two fab cycles of a push.
   Every final message is therefore pushed twice, in consecutive fab
   cycles.
3. Where the FIFO has room when the final message is taken (step 5), the
   first push is in the same cycle as in the design.
   The entries of earlier final messages have left by then, so the first
   acknowledge reaches the exchange table in the same link cycle.
   ``EXCHANGE`` bit 1 clears at the same time, and a start is taken or
   ignored exactly as on the design.
4. The second acknowledge follows one or two link cycles later and clears
   the final-pending and sent bits of that exchange, which are already
   clear.
   It would matter only if the exchange had finished again in between.
   That needs a start, taken only after the first acknowledge, and then a
   stop through the sequencer's settle, check and stop steps or a whole
   frame, neither of which fits in two link cycles.
5. An acknowledge could be lost only if the next final message were taken
   while the FIFO still read full.
   That message is loaded only after ``ack_pending`` clears, so its
   acknowledge is offered in the fourth fab cycle after the second push at
   the earliest.
   The first entry is popped at most three link cycles (2.08 ns) after its
   push, 0.92 ns before the next fab edge, and the second fab edge after
   the pop shows it to the write side before that cycle begins.
6. What the ports do see is timing.
   Each final message holds the next one two fab cycles longer, so two final
   messages that wait back to back leave 5 fab cycles apart instead of 3.
   Through the message FIFO this moves later messages by a few cycles, and
   in runs with fab resets it changes which frames a reset catches.
   Every such outcome is one that *Interface of fctx* allows, and the
   reference model accepted all of them.

A copy of the mutant that counted pushes (not committed) saw 5,201 final
messages taken in the 36 runs and 10,396 pushes, with no acknowledge lost.
The three final messages without a push were taken in the cycle in which a
fab reset arrived, which drops the design's acknowledge as well.
In ``ack_loop`` run alone at seed 1 the two final messages that waited left at
1500.951 and 1503.951 ns on the RTL and at 1500.951 and 1505.951 ns on the
mutant.
In ``review`` run alone at seed 1 the 91 gaps of 3 fab cycles between final messages
became gaps of 5 or more.

Open points
-----------

* *Interface of fctx* gives no spacing or rate of final messages, so no bench
  case can require the 3 cycles, and 105 stays a survivor.
* Step 5 holds in the zero-delay simulation at the stated clocks.
  A synchronizer that resolves one cycle late in silicon could let the mutant
  drop an acknowledge, which would leave ``EXCHANGE`` bit 1 set and ignore
  the next start.
  No simulation of the bench models that delay.
* The mutants were run in the simulator only, not in the sign-off's
  simulator, and the sign-off check itself was not run on this bench.
