.. ==========================================================================
.. design_review.rst : findings of the architecture reviews
.. ==========================================================================

==============================
Kamenz-RXP Design Review
==============================

1 First review
==============

Before any design work the architecture plan was reviewed by reviewers who had
no part in it and were given only the requirements and the plan. They worked
ordinary traffic, limits, errors, mode changes and budgets through it, and
reported only faults that they could show with a failing case. Every fix below
is part of the specification.

The findings are listed in the table below. A bench run is named by its
plusargs, a protocol-model run by its name in make model, and a layout run by
the name of its record under runs/. Runs marked planned have not been made.

+-------+----------+------------------------------------------------+----------------------------------------+----------------------------------+
| ID    | Severity | Failing case                                   | Fix, or reason for none                | Covered by                       |
+=======+==========+================================================+========================================+==================================+
| DR-1  | high     | At x16 one beat of eight slots moves a queue's | Only counts that step by at most one   | ``+test=workload``,              |
|       |          | write pointer from 8 to 16 in one link cycle.  | cross. Every queue keeps a write and a | ``+test=x8_stream``,             |
|       |          | Two Gray bits change (01100 to 11000), so the  | read count per bank, advanced on the   | ``+test=x4_phases``,             |
|       |          | fabric side can capture 11100, which decodes   | macro write and read, as free-running  | ``+test=class_hold`` and         |
|       |          | as 23 and offers stale slots 16 to 22. The     | 8-bit Gray counters through two flops  | ``+test=random +seed=7``, with   |
|       |          | read pointer steps by up to eight per fabric   | (24 pairs at every width). Row         | every slot scoreboarded. Model   |
|       |          | cycle and releases credits for unread slots    | addresses stay local to each side.     | run ``flush``. The sign-off      |
|       |          | the same way. A queue of 320 slots wraps from  |                                        | crossings check                  |
|       |          | 319 to 0 with three bits changing.             |                                        |                                  |
+-------+----------+------------------------------------------------+----------------------------------------+----------------------------------+
| DR-2  | high     | At x16 under full load flit 100 fails and      | Bypass only while the window is empty. | ``+test=replay_load`` (order,    |
|       |          | flits 101 to 112 are held. Once the replay     | NOP and IDLE flits store no beat, so   | latency after the replay) and    |
|       |          | fills the hole, the window releases one beat   | the backlog drains in their flit       | ``+test=window_full`` (forced    |
|       |          | per cycle while new beats arrive at one per    | times. A standard replay replaces the  | standard replay). Model runs     |
|       |          | cycle. Flit 113 finds no hole and bypasses,    | NAK when fewer entries are free than   | ``pipeline`` and                 |
|       |          | overtaking 102 to 112. If it queues instead,   | REPLAY_THRESHOLD. The latency bound    | ``pipeline_bug3``                |
|       |          | the backlog never drains and every later flit  | holds for an empty window.             |                                  |
|       |          | misses the 20-cycle bound.                     |                                        |                                  |
+-------+----------+------------------------------------------------+----------------------------------------+----------------------------------+
| DR-3  | high     | A fabric reset in mid-traffic with read count  | Flush handshake. The read side closes  | ``+test=fabric_reset`` and       |
|       |          | 37 and write count 45 clears the read count at | the crossbar port and stops credit     | ``+test=link_reset``, each with  |
|       |          | once, while the link side clears only after    | release, both sides clear counts and   | a crossbar transfer and an AHB   |
|       |          | the register default has crossed. The read     | synchronizer stages, and the port      | access in the first cycle after  |
|       |          | side then sees 45 against 0 and offers 45      | reopens only after each side has seen  | the reset ends. Model runs       |
|       |          | stale slots. A link reset alone races its      | the other's reset end.                 | ``flush``, ``flush_bug1`` to     |
|       |          | pointer clear against the link-reset status    |                                        | ``flush_bug4``, ``status`` and   |
|       |          | through separate synchronizers.                |                                        | ``status_progress`` (the flush   |
|       |          |                                                |                                        | as built)                        |
+-------+----------+------------------------------------------------+----------------------------------------+----------------------------------+
| DR-4  | high     | After a fabric reset the link domain is held   | While the synchronized link-reset      | ``+test=fabric_reset``,          |
|       |          | in reset. A status read then crosses to a      | status is set, reads are answered at   | ``+test=link_reset`` and         |
|       |          | domain whose acknowledge flop is in reset,     | once with the reset value, and a       | ``+test=registers``              |
|       |          | HREADYOUT stays low, and software can never    | pending read ends the same way when a  |                                  |
|       |          | write the enable that releases the link        | link reset starts.                     |                                  |
|       |          | domain.                                        |                                        |                                  |
+-------+----------+------------------------------------------------+----------------------------------------+----------------------------------+
| DR-5  | medium   | The spare group had dont_touch flops, which    | Two spare groups beside the tracker,   | Run ``flit_engine_place_1``      |
|       |          | stop the clock tree builder (ODB-0370). The    | each with AND2, OR2, NAND2, NOR2,      | (spares placed). Engine          |
|       |          | erratum changes four tracker terms, each       | inverter, mux and two flops. The gates | clock-tree run (planned). ECO    |
|       |          | needing a two-input gate with the NOP decode,  | are dont_touch and the flops are not.  | run with its equivalence and     |
|       |          | and the group held three such gates.           | The four terms are separate named      | frozen checks (planned)          |
|       |          |                                                | signals.                               |                                  |
+-------+----------+------------------------------------------------+----------------------------------------+----------------------------------+
| DR-6  | high     | An x16 flit has a RWD header in slot 1 and its | Each link keeps the count of data      | ``+test=rwd_cross`` at every     |
|       |          | line in slots 2 to 5. Data slots carry no      | slots still owed by RWD headers,       | width                            |
|       |          | format, so a classifier that reads every       | carried across beats and flits.        |                                  |
|       |          | slot's format puts payload in an arbitrary     |                                        |                                  |
|       |          | class. The data can also cross a beat (header  |                                        |                                  |
|       |          | in slot 6) or a flit (header in slot 13).      |                                        |                                  |
+-------+----------+------------------------------------------------+----------------------------------------+----------------------------------+
| DR-7  | medium   | At x4 beat 0 enters at t and beat 1 at t+4.    | The engine sends its output beats      | ``+test=x4_phases`` and          |
|       |          | Both are corrected only after beat 1's         | exactly 16/W cycles apart, and the     | ``+test=x8_stream`` over every   |
|       |          | syndrome, so they leave at t+7 and t+8. If     | hold bound is stated for each width.   | arrival phase, with an assertion |
|       |          | beat 0 waits three cycles for its merge slot,  |                                        | in the engine that no held beat  |
|       |          | beat 1 arrives while the single holding stage  |                                        | is overwritten. Model runs       |
|       |          | is full.                                       |                                        | ``pipeline_x8``, ``pipeline_x4`` |
|       |          |                                                |                                        | and ``pipeline_bug2``            |
+-------+----------+------------------------------------------------+----------------------------------------+----------------------------------+
| DR-8  | high     | A 24 um band holds 500 M4 and 375 M6 tracks,   | Bands sized from tracks at about 75%   | Run kamenz_rxp_place_3, after    |
|       |          | about 656 usable. The merged return needs      | use, north band 38 um and south band   | the bands were resized to 37.8   |
|       |          | about 1,040 nets and the x16 gather about 792  | 29 um. The die becomes about 725 x 145 | and 68.85 um (specification,     |
|       |          | at the engine 1 to engine 0 boundary.          | um.                                    | section 14.2): with 8 congestion |
|       |          |                                                |                                        | iterations 102 overflowed band   |
|       |          |                                                |                                        | tiles, against 3,272 for the     |
|       |          |                                                |                                        | first floorplan, and with 20     |
|       |          |                                                |                                        | none in either band. Run         |
|       |          |                                                |                                        | kamenz_rxp_place_4, with the     |
|       |          |                                                |                                        | crossings of the engine row in   |
|       |          |                                                |                                        | the channels: 15 overflow in all |
|       |          |                                                |                                        | after 30 iterations, all in the  |
|       |          |                                                |                                        | north band above engine 1's      |
|       |          |                                                |                                        | north edge, none in the south    |
|       |          |                                                |                                        | band                             |
+-------+----------+------------------------------------------------+----------------------------------------+----------------------------------+
| DR-9  | high     | With the lanes spread over the whole south     | The south band runs the whole length   | Floorplan check of pin sides,    |
|       |          | edge, lanes 0 to 3 lay under the receive       | of the die and the receive buffer      | run kamenz_rxp_place_4, which    |
|       |          | buffer, where the top had no cells to register | starts above it.                       | passes. Lane positions are set   |
|       |          | them.                                          |                                        | by the pin plan and not checked. |
|       |          |                                                |                                        | The south band under the receive |
|       |          |                                                |                                        | buffer, which carries lanes 0 to |
|       |          |                                                |                                        | 3, has no overflow in the global |
|       |          |                                                |                                        | routes of runs                   |
|       |          |                                                |                                        | kamenz_rxp_place_3 and           |
|       |          |                                                |                                        | kamenz_rxp_place_4               |
+-------+----------+------------------------------------------------+----------------------------------------+----------------------------------+
| DR-10 | high     | At x16 about five beats are held in the        | The engine is sized from its flop      | Run ``first_synthesis``, and the |
|       |          | engine, about 5,000 SDFH flops or 1,800 um2,   | count (about 9,500 um2 first) and      | floorplan redrawn from it in the |
|       |          | which the 22,000-cell estimate at 52% in 107 x | corrected after the first synthesis.   | specification, section 14        |
|       |          | 75 um cannot hold beside the XOR trees.        |                                        |                                  |
+-------+----------+------------------------------------------------+----------------------------------------+----------------------------------+
| DR-11 | medium   | With the window macros in columns on the west  | Window macros in one row along the     | Rx_buffer global route with no   |
|       |          | side, the nets of 13 macros (1,664) cross the  | north edge and credit macros in one    | overflow, and its hold-buffer    |
|       |          | nearest column, where M6 offers about 1,420    | row along the south edge, pairs        | count (planned). Run             |
|       |          | usable tracks and M5 cannot carry east-west    | sharing a pin channel, logic between.  | ``rx_buffer_floorplan_1``        |
|       |          | read data. About 2,500 macro inputs need 50 ps | Macro clock pins are tapped early and  | stopped at macro placement       |
|       |          | of hold each.                                  | delay cells are freed for hold.        |                                  |
+-------+----------+------------------------------------------------+----------------------------------------+----------------------------------+
| DR-12 | medium   | Only the window macros were counted at 2 mW in | Both macro types are locked at 2 mW.   | IR-drop run at each level with   |
|       |          | the locked power list, and the 64 mW of all 32 | The IR-drop limit is shared as 0.5%    | the bumps as power sources       |
|       |          | macros on about 0.02 mm2 would exceed a 2%     | per partition and 2.5% at the top,     | (planned)                        |
|       |          | top-level share with 50 um bumps.              | with straps widened or bumps added     |                                  |
|       |          |                                                | over the receive buffer.               |                                  |
+-------+----------+------------------------------------------------+----------------------------------------+----------------------------------+

2 Second review
===============

The fixed plan was reviewed again in the same way, and five more cases were
found. They are listed in the table below, and their fixes are also part of the
specification.

+-------+----------+------------------------------------------------+----------------------------------------+----------------------------------+
| ID    | Severity | Failing case                                   | Fix, or reason for none                | Covered by                       |
+=======+==========+================================================+========================================+==================================+
| SR-1  | high     | A RWD header in slot 13 of flit 40 owes slot   | Slot 0 is always a header and never    | ``+test=rwd_cross``              |
|       |          | 14 and three slots of flit 41. Counting every  | counted as data. A RWD header adds     |                                  |
|       |          | slot against the owed count makes slot 0 of    | four to the owed count and never       |                                  |
|       |          | flit 41 data, so its header goes into the RWD  | replaces it.                           |                                  |
|       |          | queue as payload and the last data slot of the |                                        |                                  |
|       |          | line is classed by its payload bits. If slot 0 |                                        |                                  |
|       |          | is itself a RWD header and replaces the count, |                                        |                                  |
|       |          | three data slots of the first line are lost.   |                                        |                                  |
+-------+----------+------------------------------------------------+----------------------------------------+----------------------------------+
| SR-2  | high     | During a standard replay from flit 100, flit   | Beat 0 is tagged store only when its   | ``+test=replay_load`` and        |
|       |          | 105, already stored in entry 9, is sent again  | entry is free. A received or releasing | ``+test=window_full``. Model     |
|       |          | and arrives with an uncorrectable byte. Its    | entry is never overwritten.            | runs ``pipeline`` and            |
|       |          | beat 0 leaves the engine tagged store before   |                                        | ``pipeline_bug5``                |
|       |          | the verdict and overwrites the stored beat 0,  |                                        |                                  |
|       |          | and entry 9 is later released with corrupt     |                                        |                                  |
|       |          | data.                                          |                                        |                                  |
+-------+----------+------------------------------------------------+----------------------------------------+----------------------------------+
| SR-3  | medium   | Flit 101 is lost, and NOP flit 103 arrives out | The credit return is reported once, at | ``+test=replay_load``,           |
|       |          | of order. If credit returns are reported when  | first acceptance (in-order accept or   | ``+test=window_full`` and        |
|       |          | the receive buffer commits a flit's slots, the | first out-of-order store), for NOP and | ``+test=workload`` (NOP flits).  |
|       |          | NOP, which has no slots, never reports its     | PAYLOAD flits. Duplicate, discarded,   | Model runs ``protocol`` and      |
|       |          | credits. If they are reported at every         | bad and IDLE flits report nothing.     | ``protocol_bug2``                |
|       |          | arrival, flits resent by a standard replay     |                                        |                                  |
|       |          | report theirs twice.                           |                                        |                                  |
+-------+----------+------------------------------------------------+----------------------------------------+----------------------------------+
| SR-4  | high     | The crossbar has taken a RWD header and two of | xbar_flush per link tells the crossbar | ``+test=link_reset`` and         |
|       |          | its four data slots of link 0 when link_rst_n  | to drop any partial message. The       | ``+test=fabric_reset``, each     |
|       |          | falls. The queue is flushed, the last two data | crossbar credit counters are reset     | checking the flush of every link |
|       |          | slots never come, and the crossbar waits for   | only by a fabric reset and keep        | and the crossbar credits         |
|       |          | them or joins later slots to the old header.   | counting while a port is closed.       | afterwards                       |
|       |          | Clearing the crossbar credit counters on a     |                                        |                                  |
|       |          | link reset also makes them disagree with the   |                                        |                                  |
|       |          | crossbar, which keeps its own count.           |                                        |                                  |
+-------+----------+------------------------------------------------+----------------------------------------+----------------------------------+
| SR-5  | medium   | Software writes WIDTH from x16 (2) to x8 (1)   | WIDTH, REPLAY_THRESHOLD and QSPLIT     | ``+test=registers``              |
|       |          | while the link runs. Both bits change, so the  | take effect only while LINK_ENABLE is  |                                  |
|       |          | link domain can see 0 or 3 for a cycle, and    | 0 and the link domain reports reset.   |                                  |
|       |          | banks change owner while their counts are      | Other writes to them are ignored, so   |                                  |
|       |          | nonzero. A QSPLIT write in traffic moves the   | the fields cross as static signals.    |                                  |
|       |          | row bases under stored slots.                  |                                        |                                  |
+-------+----------+------------------------------------------------+----------------------------------------+----------------------------------+

3 Departures from the reviewed plan
===================================

The RTL departs from the reviewed plan in the points listed below. The
specification describes each of them as built.

* Each credit bank writes from a history of three beats and keeps only the
  positions of waiting slots, in place of a write buffer of four slots
  (specification, section 10.2).
* The flush is driven by the link-reset status, with a reopen delay on the
  fabric side, in place of a handshake in which each side waits for the
  other's reset to end (section 12.2). The link side first restarted its
  credit release after a watch delay, and now restarts it on the read side's
  link-reset echo (section 5).
* The x16 unstripe has no gather station, and releases and status events are
  registered once in the top (sections 3 and 9).
* The outline was redrawn to 911.25 x 182.25 um from the first synthesis, which
  keeps both bands at or above the heights of DR-8 (section 14). It has since
  been redrawn to 999.0 x 199.8 um from the first top-level global route
  (section 5).

4 Review of the departures
==========================

The departures of section 3 were reviewed in the same way as the first plan,
together with the budgets, floorplan, constraints and flow settings that rest
on them. The review was done by reading the documents, the RTL, the
constraints and the flow scripts and by hand calculation, and nothing was
simulated or run. The bank-write wait bound, the stage count of the latency
table, the release timing and the stage counts behind the flush's watch and
reopen delays (specification, sections 10.2, 13, 9 and 12.2) were worked
through cycle by cycle and hold as stated. The watch delay has since been
removed (section 5).

The seven faults found are listed in the table below. When the review was
made, no bench, model or layout run showed any of them. All seven have since
been fixed as the status column gives, and the fixes are listed in section 5
where they changed the RTL or the floorplan. AR-3 and AR-4 have no covering
run yet, because flat timing across the levels has not been run.

+--------+----------+----------------------------------------------------------+------------------------------------------+------------+--------------------------------+
| ID     | Severity | Failing case                                             | Suggested fix                            | Fix status | Covered by                     |
+========+==========+==========================================================+==========================================+============+================================+
| AR-1   | high     | The receive buffer's link-side pins, 654 on M4 and 512   | Open a routing strip at the west end of  | fixed in   | Runs ``rx_buffer_place_2`` and |
|        |          | on M6, are spread evenly over 112.55 to 151.55 um of its | the window row, for example by narrowing | 583fe15    | ``rx_buffer_place_3``, placed  |
|        |          | west edge. The window row starts 2.1 um from that edge   | its eight pin channels from 5.0 to 3.0   |            | with the strips of section     |
|        |          | and spans 122.31 to 150.31 um, and the macros block M1   | um and starting the row 16 um from the   |            | 14.5 of the specification. A   |
|        |          | to M4, so 72% of these pins (about 837 nets) enter       | west edge. That strip gives about 770    |            | global route of the second     |
|        |          | beside a macro. They can leave that 2.2 um strip only    | vertical M3 and M5 tracks, and each pair |            | leaves 9 of its 23,443         |
|        |          | eastward on M6 over the macro (437 tracks in 28 um) or   | keeps about 480 M3 and M5 tracks for its |            | overflows in the west strip.   |
|        |          | along the strip on M3 and M5 (106 vertical tracks, each  | 290 nets.                                |            | No routed run yet              |
|        |          | usable once southward and once northward). That gives at |                                          |            |                                |
|        |          | most 649 exits for 837 nets before any supply strap is   |                                          |            |                                |
|        |          | counted, so at least 188 nets cannot be routed.          |                                          |            |                                |
+--------+----------+----------------------------------------------------------+------------------------------------------+------------+--------------------------------+
| AR-2   | medium   | Section 14.2 of the specification sizes the south band   | Size both bands from the tracks left     | fixed in   | Run kamenz_rxp_place_3: a      |
|        |          | for the 792 nets of the x16 gather at 75% of the raw M4  | between the stacks, about 29 per um. The | 27bc213    | strap column kept 14.0 M4 and  |
|        |          | and M6 tracks, 29 um needed against 29.16 um built. The  | south band then needs about 36.3 um west |            | 7.1 M6 tracks per um with      |
|        |          | top's grid joins each of the band's M2 rails (about 105, | of the receive buffer and the north band |            | every rail stacked and keeps   |
|        |          | one every 0.27 um) to the M7 straps of its net every     | about 47.7 um, which fit if the engine   |            | 18.5 and 12.8 with one stack   |
|        |          | 10.8 um, and every such via stack puts pads on the M4    | row is raised by 7.29 um (27 rows).      |            | in three. Bands of 37.8 and    |
|        |          | and M6 tracks at its rail's height. With one M4 and one  | Under the receive buffer the south band  |            | 68.85 um, sized from those     |
|        |          | M6 track lost per rail, the band keeps 502 of 607 M4 and | carries only lanes 0 to 3 and can stay   |            | tracks and the placed          |
|        |          | 350 of 455 M6 tracks, 852 in all, and the gather takes   | as built.                                |            | crossings (specification,      |
|        |          | 93% of them. The north band keeps about 1,740 tracks for |                                          |            | section 14.2), route with no   |
|        |          | 1,040 nets (60%).                                        |                                          |            | overflowed tile after 20       |
|        |          |                                                          |                                          |            | congestion iterations. The     |
|        |          |                                                          |                                          |            | rails' IR drop has not been    |
|        |          |                                                          |                                          |            | analysed                       |
+--------+----------+----------------------------------------------------------+------------------------------------------+------------+--------------------------------+
| AR-3   | medium   | The read counts cross from the fabric clock to the link  | Bound the fabric-to-link crossings by    | fixed      | none yet                       |
|        |          | clock under a 1,000 ps bound, but a count can step every | 909 ps, the period at which a read count |            |                                |
|        |          | 909 ps, so two steps can be in flight at once. A bank    | can step, and state that reason in       |            |                                |
|        |          | queue's count goes 1, 2, 3 at fabric edges 0 and 909 ps  | section 11 of the specification and in   |            |                                |
|        |          | (Gray 0000_0001, 0000_0011, 0000_0010). Within the       | the receive buffer's constraints.        |            |                                |
|        |          | bound, bit 1 arrives at 990 ps and bit 0 clears at 969   |                                          |            |                                |
|        |          | ps, so a link edge at 980 ps captures 0000_0000, which   |                                          |            |                                |
|        |          | is count 0. The three-bit difference from the previous   |                                          |            |                                |
|        |          | sample (1) is 7, and the next sample (3) adds 3, so 10   |                                          |            |                                |
|        |          | credits are released for 2 reads and the transmitter can |                                          |            |                                |
|        |          | overrun the queue. The constraints give one receiving    |                                          |            |                                |
|        |          | period as the reason, which is short enough only for the |                                          |            |                                |
|        |          | link-to-fabric direction.                                |                                          |            |                                |
+--------+----------+----------------------------------------------------------+------------------------------------------+------------+--------------------------------+
| AR-4   | medium   | The top's constraints, the only ones written for the top | Carry the receive buffer's crossing      | fixed in   | none yet: the top's            |
|        |          | level, bound between the clocks just the reset pins and  | bounds and hold exclusions into the      | 27bc213    | constraints bound both clock   |
|        |          | the configuration fields. Flat timing across both levels | top's constraints by clock pair (909 ps  |            | pairs by 909 ps with the hold  |
|        |          | with them times the receive buffer's own crossings (24   | each way after AR-3), so that flat       |            | check removed, as the receive  |
|        |          | write counts and 24 read counts of 8 bits, the           | timing applies the same exceptions as    |            | buffer's do, wherever the      |
|        |          | link-reset status, flush_active and the counter          | the partition.                           |            | receive buffer is read as a    |
|        |          | handshake, about 440 endpoints) as synchronous paths.    |                                          |            | netlist. No flat timing has    |
|        |          | With periods of 1,000 and 909 ps the nearest launch and  |                                          |            | been run                       |
|        |          | capture edges are 1 ps apart (fabric edge at 9,999 ps,   |                                          |            |                                |
|        |          | link edge at 10,000 ps), so every one of them fails      |                                          |            |                                |
|        |          | setup by its clock-to-output and setup time plus the 30  |                                          |            |                                |
|        |          | ps uncertainty.                                          |                                          |            |                                |
+--------+----------+----------------------------------------------------------+------------------------------------------+------------+--------------------------------+
| AR-5   | low      | A fabric reset returns WIDTH, REPLAY_THRESHOLD and       | Keep the three fields through a fabric   | fixed in   | ``+test=fabric_reset`` (cases  |
|        |          | QSPLIT to their defaults in the same fabric edge that    | reset that finds the link domain         | dfb33fd    | with one CTRL write in the gap |
|        |          | clears LINK_ENABLE, while the link domain runs on for up | running, and load their defaults only    | and        | and with the bring-up sequence |
|        |          | to three link cycles until its reset synchronizer acts.  | while the link-reset status is set       | 8619e22    | of the integration notes)      |
|        |          | With two x8 links running, WIDTH goes from 01 to 10      | during the fabric reset (power-on, or a  |            | fails on the RTL before        |
|        |          | under running logic. The engines' pin registers can      | reset that finds the link domain in      |            | 8619e22 and passes on it.      |
|        |          | capture 00 or 11 for a cycle, which is the case of SR-5, | reset).                                  |            |                                |
|        |          | and the credit release, now decoding x16, sums the slots |                                          |            |                                |
|        |          | drained from link 1's banks 4 to 7 into link 0's         |                                          |            |                                |
|        |          | tx_credit_count until the reset lands. The fields are    |                                          |            |                                |
|        |          | timed as static (1,000 ps, no hold check), which holds   |                                          |            |                                |
|        |          | only while the link domain is in reset.                  |                                          |            |                                |
+--------+----------+----------------------------------------------------------+------------------------------------------+------------+--------------------------------+
| AR-6   | medium   | Section 16 of the specification gives the top 12 own     | Stitch 11 link-clock chains and the      | fixed in   | Run kamenz_rxp_place_4: the    |
|        |          | chains on scan ports 80 to 91, about 600 flops each. The | fabric-clock chain on ports 80 to 91,    | 27bc213    | floorplan check finds 11       |
|        |          | top's placement hook stitches 7 link-clock chains and 1  | constrain all 92 ports, and set the      |            | link-clock chains of 592 to    |
|        |          | fabric-clock chain on ports 80 to 87, the top's          | floorplan check to 11 and 1. Otherwise   |            | 593 flops on ports 80 to 90    |
|        |          | constraints time ports 0 to 87 only, and the floorplan   | declare 88 chains and correct the        |            | and the fabric-clock chain of  |
|        |          | check expects 7 and 1. Ports 88 to 91 carry no chain     | specification.                           |            | 2 flops on port 91, and fails  |
|        |          | (scan_out tied low), so a shift simulation through every |                                          |            | on the test case               |
|        |          | one of the 92 chains fails on four of them, and the      |                                          |            | merged_chains. The constraints |
|        |          | top's 6,515 link-clock flops sit about 931 to a chain.   |                                          |            | time all 92 scan ports, and    |
|        |          |                                                          |                                          |            | the scan flush of the placed   |
|        |          |                                                          |                                          |            | top passes through all 92      |
|        |          |                                                          |                                          |            | chains (52,524 flops)          |
+--------+----------+----------------------------------------------------------+------------------------------------------+------------+--------------------------------+
| AR-7   | medium   | Section 14.8 of the specification gives the receive      | Synthesize the receive buffer with the   | fixed      | none yet                       |
|        |          | buffer's first synthesis as 39,890 cells and 10,375      | flow's settings at the current RTL, keep |            |                                |
|        |          | flops from an untimed RVT mapping that has no run        | the run record, and use its figure in    |            |                                |
|        |          | record. Run ``first_synthesis``, with the flow's         | section 14.8. Carry each level above its |            |                                |
|        |          | settings, gave 64,060 cells and 11,541 flops, and 58,884 | ceiling in signoff/pending with its      |            |                                |
|        |          | cells without buffers, 1.64 times the 36,000 ceiling and | figure and cause.                        |            |                                |
|        |          | above the 1.5 times that the size check allows. The      |                                          |            |                                |
|        |          | later removal of the 1,024-flop read-data register and   |                                          |            |                                |
|        |          | 72 credit-release flops explains the flops but not       |                                          |            |                                |
|        |          | 24,000 cells. Both partitions stand above their ceilings |                                          |            |                                |
|        |          | (47,876 against 44,000 and at least 39,890 against       |                                          |            |                                |
|        |          | 36,000), and the plan does not say how the misses are    |                                          |            |                                |
|        |          | carried.                                                 |                                          |            |                                |
+--------+----------+----------------------------------------------------------+------------------------------------------+------------+--------------------------------+

5 Changes since the review of the departures
============================================

The RTL changed after the review of section 4 in the points listed below. The
specification describes each of them. They have not been reviewed in the way
of sections 1 to 4.

================================  ==========  ========================================
Change                            Commit      Specification
================================  ==========  ========================================
credit release restarted on the   3709c1d     section 12.2, fix of protocol-model
read side's link-reset echo,                  finding 9 with a one-cycle hold on the
watch delay removed                           echo
configuration fields kept         dfb33fd     section 12.3, fix of AR-5
through a fabric reset, lock
opened on the link-reset status
configuration defaults loaded     8619e22     section 12.3, fix of AR-5 after a
only while the link-reset                     fabric reset
status is set during a fabric
reset
tracker's free entries counted    8619e22     section 8
from the entry rule
crossbar credit return joins the  79139e8     section 10.3, credit round trip of 5
read limit in the cycle after it              fabric cycles
arrives
QSPLIT refusal rule checked as a  d374275     section 12.3
carry out of seven bits
receive buffer resets registered  6b21022     sections 11, 12.2 and 15
once inside, link-domain copies
of WIDTH and QSPLIT
read-side grant registered for    c78c11e,    section 11
each queue, cfg outputs           9ea8a7c
registered
receive buffer macro rows moved   583fe15     section 14.5, fix of AR-1
to open pin strips
slot-0 RWD header written behind  ce93b08     sections 7 and 10.6, fix of AR-8
the data still owed
free window entries counted       b2db679     section 8, as the protocol model's
after the store of the flit that              decisions state
causes a NAK
outline 999.0 x 199.8 um, bands   27bc213     sections 14.1, 14.2, 14.6 and 16,
37.8 and 68.85 um, one grid                   fix of AR-2 and AR-6
stack in three, 12 top chains
credit banks keep waiting slots   d87e975     section 10.2, in place of the history
in two slot registers of their                of three beats
own
RWD flags of each position and    d87e975,    section 10.6
their partial sums registered in  c8fb48e
the classifier
grant copy for each queue's       d87e975     section 11
availability mux
pin channels 4.0 um, pair backs   fbfed1e     section 14.5
0.5 um, west strip blocked
beside the window row, one tie
cell per module for the write
masks
credit pin channels 5.0 um, rows  98737a0     sections 14.5 and 14.6, from the
2.5 um beside a macro, M5 strap               global-route overflow of run
gaps over the window pin ends                 rx_buffer_route_5
================================  ==========  ========================================

The twelve bench runs pass on the RTL at commit d87e975, which includes every
RTL change above, with the figures they give at 7b60383 (x16 2.00, x8 3.99,
x4 8.05 cycles per flit). The flush as now built has not been model-checked (specification,
section 12.2).

6 Cases found while integrating
===============================

The case below was found by working the crossbar's message counting through
the classifier's queue order. Nothing was run to show it, because the bench's
crossbar model takes message boundaries from its own records of the slots it
expects. Its fix is described in the specification and has not been reviewed
in the way of sections 1 to 4.

+--------+----------+----------------------------------------------------------+------------------------------------------+------------+--------------------------------+
| ID     | Severity | Failing case                                             | Suggested fix                            | Status     | Covering test or run           |
+========+==========+==========================================================+==========================================+============+================================+
| AR-8   | high     | A request-with-data header in slot 13 owes four data     | Written as suggested, with the port      | fixed in   | ``+test=rwd_cross`` at every   |
|        |          | slots, and slot 14 carries the first. The next flit has  | unchanged. The repack crossbar ranks a   | ce93b08    | width and ``+test=random``,    |
|        |          | another request-with-data header in slot 0, so slots 1   | slot-0 request-with-data header behind   |            | whose crossbar model finds     |
|        |          | to 3 carry the old line's three remaining data slots and | the owed data slots in the same cycle at |            | boundaries by counting alone;  |
|        |          | slots 4 to 7 the new line. The classifier files them all | x16. At x8 and x4 it holds the header    |            | all twelve runs pass (b38eb65) |
|        |          | correctly as RWD (SR-1), but the RWD queue then holds    | until a group holds the rest of the owed |            |                                |
|        |          | header, data, header, data, data, data, data, data,      | slots, places it at that group's last    |            |                                |
|        |          | data, data in slot order. A crossbar that counts four    | position and holds the slot found there  |            |                                |
|        |          | data slots after each header, as the port's format       | for the link's next group                |            |                                |
|        |          | requires, takes the second header as data and loses      | (specification, sections 7 and 10.6).    |            |                                |
|        |          | every later message boundary of that link.               | The bench's crossbar model finds         |            |                                |
|        |          |                                                          | boundaries by counting alone.            |            |                                |
+--------+----------+----------------------------------------------------------+------------------------------------------+------------+--------------------------------+
