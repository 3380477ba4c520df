.. ==========================================================================
.. protocol_model.rst : replay and flush protocol models
.. ==========================================================================

The replay rules of section 8, the window bookkeeping of section 9 and the
flush of section 12.2 are checked with four Murphi models in model/, explored
exhaustively by rumur. Each model is kept at the smallest size at which
requests meet on one entry, one row or one count, and each holds a constant
BUG that injects a known fault so that every check is seen to fail. make model
builds and runs all of them and fails on any error, deadlock, invariant or
liveness violation, on a seeded fault that is not caught, and on any run
longer than five minutes.

18.1 Models
-----------

The four models are listed below with their sizes.

===================  =========================================  ==========================
Model                Contents                                   Sizes
===================  =========================================  ==========================
replay_protocol.m    transmitter with replay buffer and replay  8 sequence numbers, window
                     timer, forward channel that corrupts,      of 2 (and 4), at most 4
                     delays and reorders, tracker with window,  (and 3) flits
                     selective NAK and standard replay, NOP     unacknowledged, channel of
                     and IDLE flits, acknowledgements and       2 flits, 2 return messages
                     requests returned as messages
window_pipeline.m    tracker, engine output, top merge and      8 sequence numbers, window
                     release registers, receive-buffer input    of 2 entries (4 rows),
                     register, window rows, release read,       RELEASE_HOLD 12, beat gap
                     bypass staging, merge slot, link reset in  1, 2 and 4 (x16, x8, x4)
                     any cycle
credit_flush.m       write and read counts of one bank queue    2 rows, 2-bit Gray counts,
                     through two-flop synchronizers, flush      both resets at any time
                     state rings of both sides, reset
                     synchronizers, LINK_ENABLE
credit_status.m      the same counts with the flush of the      2 rows, 2-bit Gray counts,
                     receive buffer as built: link-reset        reopen after 6 fabric
                     status held one cycle past the reset,      cycles, first slot write 3
                     read count cleared while the status is     link cycles after a link
                     seen, reopen delay, status echoed back     reset, both resets at any
                     with a one-cycle hold, credit release      time
                     restarted from zero once the echo is
                     seen set and then clear, link partner's
                     credits set again by a link reset
===================  =========================================  ==========================

In the message model a flit carries its absolute sequence number modulo 16 as
a ghost value that the tracker never reads, and a channel flit can be overtaken
once. A corrupted or dropped flit reaches the tracker as a bad flit. The
transmitter resends a selectively NAKed flit first, finishes a standard replay
before it sends new flits, and restarts a standard replay from its oldest
unacknowledged flit when its replay timer expires, which the model allows only
on a quiet link.

The pipeline model advances every register of the link domain once per rule.
A flit's sequence number, type and distance from E are chosen with beat 0 and
its verdict with beat 1. The tracker reads its state when a beat is loaded into
the engine output register and writes it at the end of that cycle. Releases
are sent in sequence order, at most one per flit time, and the read of a row
returns the old data when the row is written in the same cycle.

In the flush models the two clocks are interleaved with at least one fabric
edge between two link edges. A synchronizer stage that samples a value whose
bits changed at the source's last edge may resolve each changed bit either
way. credit_status.m also keeps the ratio of the clocks: two link edges have
at most two fabric edges between them, and only one when the first link edge
resolved a changing bit to its old value, because that edge then closely
follows the fabric edge. Without this bound the link side could miss an echo
of any length.

18.2 Checks
-----------

The properties checked by each model are given below.

===================  ==========================================================
Model                Checks
===================  ==========================================================
replay_protocol.m    every sequenced flit is accepted once and in order, with
                     the right pass (data and order). A stored entry lies ahead
                     of E within the window (ownership). Credit return is
                     reported exactly once per accepted flit. Every state can
                     reach a state with all flits acknowledged (progress). An
                     acknowledgement, NAK or replay request for a flit never
                     sent is an error.
window_pipeline.m    no row is written while it holds a beat not yet read, and
                     no row is read before its beat is written (ownership).
                     Released and bypassed flits reach classification in
                     sequence order, each accepted payload flit once (data and
                     order). A held engine output is never overwritten. Every
                     state can reach a drained window with no reset.
credit_flush.m       no slot is read before it is written or written over an
                     unread slot, slots are read in order, no credit is
                     released for a slot not read, no side uses a count or a
                     flush state the other side never held. Every state can
                     reach an open port on both sides with a slot passed, with
                     no further reset.
credit_status.m      as credit_flush.m, with each slot tagged by the link
                     reset after which it was written. A slot written before
                     a link reset is never read as one written after it, and
                     the link partner never holds more credits than rows.
                     Progress is checked without fabric resets after power-on
                     (run status_progress).
===================  ==========================================================

18.3 Results
------------

The runs of make model are listed below. Times are on 3 threads. A fault run
passes when the verifier reports the named error, and its state count, which
depends on the search order, is not given. The whole set takes about seven
minutes, much of it in generating and compiling the verifiers.

=======================  ========================  ==========  ======  ===================================
Run                      Settings                  States      Time    Result
=======================  ========================  ==========  ======  ===================================
protocol                 window 2, limit 4         1,025,024   10 s    pass
protocol_window4         window 4, limit 3         338,608     3 s     pass
protocol_lag             window 4, limit 4                             fails (finding 4)
protocol_no_timer        no replay timer           1,025,024   12 s    fails (finding 1)
protocol_bug1            window edge off by one                        ownership invariant
protocol_bug2            credit on duplicate                           credit reported twice
protocol_bug3            in-order flit refused                         liveness
protocol_bug4            release out of order                          delivered out of order
pipeline                 x16                       307,168     11 s    pass
pipeline_x8              x8                        137,680     3 s     pass
pipeline_x4              x4                        122,032     2 s     pass
pipeline_store_held      x16, store into held      353,152     13 s    pass
pipeline_store_held_x4   x4, store into held       131,376     2 s     pass
pipeline_bug1            NOP entries released                          row read before written
pipeline_bug2            x4, verdict re-decided                        beat 1 stored without beat 0
pipeline_bug3            bypass while held                             bypass meets a release read
pipeline_bug4            release early and short                       row read before written
pipeline_bug5            x4, hold of 2 cycles                          row overwritten before read
pipeline_bug6            youngest released first                       classified out of order
pipeline_bug7            NOP entry never freed                         liveness
flush                    both resets               1,209,560   73 s    pass
flush_bug1               write count reset                             slot read before written
flush_bug2               read-side state forced                        flush state out of step
flush_bug3               reopen before clear                           flush state out of step
flush_bug4               read count reset                              credit released, slot not read
status                   as built, both resets     8,105,096   60 s    pass, progress not checked
status_progress          as built, link resets     443,364     24 s    pass
status_no_hold           echo not held                                 liveness
status_first             first form, reopen after                      fails (finding 9)
                         4 fabric cycles
status_latency1          write latency 1                               fails (finding 10)
status_bug1              status not stretched                          slot read unwritten or stale
status_bug2              read count reset                              credit released, slot not read
status_bug3              release not waiting                           credit released, slot not read
status_bug4              port open on status                           unheld count or unwritten slot
=======================  ========================  ==========  ======  ===================================

RELEASE_HOLD was also varied from 1 to 9 cycles in the pipeline model by
hand. The model passes with a hold of 1 cycle at x16 and x8 and of 3 cycles
at x4, where a release reads for eight cycles. The specified 12 cycles
therefore leave 9 cycles of margin.

18.4 Findings
-------------

Each counterexample below is given as the flit sequence that produces it in the
design, with the rule adopted. Each is a case for the testbench.

#. **Lost replay.** PAYLOAD 0 is corrupted, the NAK for 0 is answered, and the
   replayed flit 0 is corrupted again. The tracker has a request outstanding
   for E and sends no second one, and flits 1 onward are stored or dropped
   without a request. A corrupted IDLE flit has the same effect, because it
   sends a NAK for a flit not yet sent. Without a replay timer in the
   transmit layer the link never progresses. The tracker keeps one request
   per E, and the integration notes require the transmit layer's replay timer.
   A NAK or replay request naming the transmitter's next unsent number is
   ignored by the transmitter. Bench case (replay_load): corrupt flit 0 and its
   replay, and check that flit 0 is accepted after the timer replay.

#. **NOP entry released.** At x16, PAYLOAD 0 is corrupted, NOP 1 arrives good
   and its entry is marked received with no beat stored, and the replayed
   PAYLOAD 0 arrives good. E passes 1, and a release of 1 would read two rows
   that still hold the beats of the flit that used entry 1 before, whose slots
   would be classified a second time. The tracker keeps a payload bit beside
   the received bit, and a NOP entry is freed without a release when E passes
   it. Bench case (replay_load): the sequence above, checking that no slot of
   the earlier flit is delivered twice.

#. **Verdict re-decided.** At x4, the transmitter sends flits 0 to 7, flit 0
   is corrupted, flits 1 to 7 are stored, and the transmitter sends the
   replayed flit 0 followed by flit 8. E jumps to 8, and entry 0 is released
   and held. The beat 0 of flit 8 is tagged drop because entry 0 is still
   held, and the hold ends before beat 1. A final action decided again at
   beat 1 would store beat 1 alone, and the release of 8 would read a beat-0
   row never written. The final action is the beat-0 tag, or drop when
   the verdict is bad. Bench case (x4_phases): the sequence above at each phase
   of flit 8 against the hold.

#. **Stale copy beyond half the sequence space.** A selective NAK crosses the
   acknowledgement of the same flit, so the transmitter replays a flit that was
   already accepted. If E has moved more than 512 past that flit when the copy
   arrives, d falls below 512 and the copy is taken for a new flit, and beyond
   1024 - N it is stored as one. The model shows this with a window of half its
   sequence space and one overtake. The link does not reorder, so a copy lags E
   by at most the transmitter's unacknowledged flits, and the transmit layer
   must keep at most 512 flits unacknowledged.

#. **In-order flit into a busy entry.** At x16, the transmitter sends PAYLOAD
   1 and NOPs 2 to 32, flit 1 is corrupted, and the transmitter sends the
   replayed flit 1 followed by PAYLOAD 33. E jumps to 33, and entry 1 is
   released and held for RELEASE_HOLD. PAYLOAD 33 arrives in the next flit time
   while its entry is still held. Section 8 accepts every in-order flit, and
   section 9 stores beats only into a free entry. Such a flit is dropped
   unaccepted, no credit return is reported, and E is requested again by the
   rule for bad flits. Storing into the held entry instead was also checked
   (pipeline_store_held) and is safe, because the release read of a held entry
   has ended, but it was not adopted. Bench case (window_full): the sequence
   above, checking that flit 33 is delivered once after its replay.

#. **Release timing.** The beat path from the engine output to the
   receive-buffer input and the release path are both two registers. With a
   release sent at the earliest in the cycle after the beat 1 that accepts the
   flit, beat 1's row is written one cycle before the release reads it at x16.
   A release sent with that beat, or a release path one register shorter,
   alone still passes, and both together make the release read the row in the
   cycle it is written, which returns old data (pipeline_bug4). The top
   registers release_valid and release_seq once, like merge_valid.

#. **Count cleared by its own reset (DR-3).** A count may jump only while the
   other side does not use it. Link reset alone, with the port closed by
   nothing but a flush handshake: a slot is written and read, so both counts
   are 1, and the link reset clears the write count to 0. The read side sees
   the write count fall behind its read count, takes three slots as available
   and reads rows never written (flush_bug1). The receive buffer as built
   closes the port on the link-reset status, which is set in the same cycle as
   the write counts clear and reaches the allocation one register earlier, and
   that passes (status). Fabric reset alone: a read count cleared by the
   fabric reset changes while the link side still releases credits, because
   LINK_ENABLE needs several link cycles to reset it, and the link side
   releases three credits for slots not read (flush_bug4, status_bug2). The
   read count is cleared only while the link-reset status is seen.

#. **Stale acknowledge.** The flush was first modeled as one request and one
   acknowledge level, which section 11 lists as one bit each way, and failed in
   two ways. After a fabric reset, an acknowledge from before the reset still
   in the link side's synchronizer let the link side reopen while the read
   side was still flushing, and the read side then cleared a read count of 1
   that the open link side counted as three released credits. A link reset
   that cut a request short left the read side acknowledging it, and the link
   side took that acknowledge as the answer to its next request and cleared a
   write count of 1 while the read side was open. The ring of section 18.5
   passes both cases.

#. **Credit release restarted by the previous flush.** This is the first form
   of the receive buffer's flush (run status_first). A link reset ends, and the read
   side counts down its reopen delay. A second link reset of one cycle starts
   just before the delay ends. The read side reopens in the cycle in which the
   new status arrives, because the status synchronizer resolves one cycle
   late, and reads one slot written before the second reset. The link side
   meanwhile sees flush_active go from 1 to 0 at the end of the first flush,
   enables its credit release, and releases a credit for that slot, whose
   credit the link partner had already received again with the second reset.
   The read side then clears its read count from 1 to 0, which the link side
   would count as three more credits. The fix is to synchronize the read
   side's link-reset status back to the link domain in place of flush_active,
   and to enable the credit release once that status has been seen set and
   then clear after the link reset. That status is set only by a link reset,
   and a stale set value cannot end before the read count has been cleared,
   because the port stays closed for the reopen delay after the status clears.
   The receive buffer now has this fix, with the echo held one fabric cycle
   past the status, and the model of it passes (run status). Without the hold
   a status shortened to one fabric cycle by two late synchronizers can be
   missed by the link side, and credit release never restarts
   (status_no_hold, liveness). Bench case (link_reset): ten pairs of
   one-cycle link resets in traffic, the second 1 to 24 fabric cycles after
   the first ends, with every tx_credit_count checked against the slots that
   the crossbar has taken for that link and class. In simulation every
   synchronizer resolves at once, and the receive buffer's form before this
   fix (with the watch delay) also passes that case, so the late resolutions
   rest on the model alone.

#. **Write latency after a link reset.** With the status scheme, the first
   slot written after a link reset must come at least 2 link cycles after the
   reset ends. With 1 cycle, a one-cycle link reset lets a new slot overwrite
   an unread row before the read side has closed, and the read side reads the
   new slot and, after its flush, reads it again (status_latency1). The
   lane register, gather, second beat, engine and merge alone make this
   latency at least 11 cycles.

18.5 Flush sequence
-------------------

The receive buffer flushes by the link-reset status with the fix of finding
9. Its rules, as checked in credit_status.m, are listed below.

=============================  ==============================================
Event                          Action
=============================  ==============================================
link reset                     write counts and row pointers cleared, status
                               set, held one cycle past the reset
status seen (fabric)           port closed in the same cycle, read counts and
                               write-count synchronizers cleared, echo set in
                               the next cycle
status seen clear (fabric)     port reopens after 6 more fabric cycles, echo
                               cleared one cycle after the status
fabric reset                   registers cleared, configuration fields kept
                               unless the status is set during the reset,
                               port closed until the status has been seen,
                               read counts kept
echo seen set, then clear      credit release starts from read count 0
(link)
=============================  ==============================================

A flush by state rings was also checked (credit_flush.m) and passes with its
progress check. Each side keeps a flush state that steps around the ring
closed (00), cleared (01), open (11), closing (10), one bit at a time and only
forward, and the state crosses to the other side through two-flop
synchronizers, so every sampled state is one the other side held. A reset
does not jump the state. It only keeps a side from leaving closed or cleared,
and it moves open to closing. Both sides start closed. The link side's
transitions are given below.

==========  ==============================================  ========  ==========================
State       Leaves when                                     To        Action
==========  ==============================================  ========  ==========================
closed      out of reset, read side seen cleared            cleared   write counts, row pointers
                                                                      and credit release cleared
cleared     out of reset and read side seen open, or read   open
            side seen closing
open        link reset, or read side seen closing           closing   slot writes and credit
                                                                      release stop
closing     read side seen closing or closed                closed
==========  ==============================================  ========  ==========================

The read side's transitions are given below.

==========  ==============================================  ========  ==========================
State       Leaves when                                     To        Action
==========  ==============================================  ========  ==========================
closed      out of reset, link side seen closed             cleared   read counts cleared
cleared     out of reset and link side seen cleared, or     open      port opens
            link side seen closing
open        fabric reset, or link side seen closing         closing   port closes, xbar_flush
                                                                      asserted
closing     link side seen closing or closed                closed
==========  ==============================================  ========  ==========================

A side passing through open because it saw the other side closing leaves open
in the next cycle and moves no slot. The ring needs no write latency after a
link reset, because the link side writes only once it is open, but it needs
two bits each way where section 11 lists one.

18.6 Decisions
--------------

The following rules were not given by sections 8 to 12 and were fixed while the
models were written.

* The NAK or standard-replay choice counts the free entries after the store
  of the flit that causes it.
* Acknowledgements, NAKs and replay requests reach the transmitter in order
  and are not lost. They travel in flits of the local transmit layer, which
  protects them by its own replay.
* A beat-0 store is undone for the window's bookkeeping when beat 1 is bad.
  The row is not cleared, and the entry stays free.
* Bypass requires that no entry is received, stored or within its hold after
  a release (section 9). pipeline_bug3 shows a bypass meeting a release read
  otherwise.

18.7 What the models leave out
------------------------------

The models are reduced as follows.

* Sizes. Sequence numbers are 8 rather than 1,024, and the duplicate rule is
  scaled to d >= 4. The window is 2 entries in the pipeline model and 2 or 4
  in the message model, rather than 8 to 32. Counts are 2 bits rather than 8.
* The message model has one link, no flow control by credits and no
  FEC or CRC. The replay timer expires only on a quiet link.
* The pipeline model has one link per run, the verdict as a free choice, no
  slot classification or repack, and no check of NAK outputs, which the
  message model covers. A released flit counts as classified once both its rows
  are read. The staggered reads of several links at x8 and x4 are not modeled.
* The flush models have one bank and one class queue, and leave out the
  register block's AHB-Lite side, the status counters and the crossbar credit
  counters. In credit_status.m a slot's reset tag stops counting at two
  resets. Its progress check runs only in status_progress, which leaves out
  fabric resets after power-on, so a fabric reset is checked for safety alone.
  In a trial with fabric resets and a looser clock bound, the progress check
  was stopped after three and a half minutes with 8.4 million of about
  8.7 million liveness constraints still open.
