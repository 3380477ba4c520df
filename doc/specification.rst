.. ==========================================================================
.. specification.rst : Kamenz-RXP receive port specification
.. ==========================================================================

=========================================
Kamenz-RXP Receive Port Specification
=========================================

1 Design
========

Kamenz-RXP is the receive port of one x16 CXL flit-mode link on ASAP7 at a
1.0 GHz link clock. It takes sixteen deskewed, descrambled lanes of 64 bits per
link cycle from the PHY and runs them as one x16, two x8 or four x4 links. Each
256-byte flit is corrected and checked, its sequence number is tracked with
selective NAK, good flits that arrive behind a bad one are held in a replay
window, and the protocol slots are repacked into per-link, per-class credit
buffers that the switch crossbar drains on the fabric clock. Acknowledgements,
NAKs, replay requests and credit returns go to the local transmit layer.
Configuration and status are reached over AHB-Lite on the fabric clock.

The design has three levels, listed in the table below. The module names are
also the names of the sign-off configurations and limits files.

=============  ==================  ==============================================
Level          Instances           Contents
=============  ==================  ==============================================
kamenz_rxp     top                 lane registers, unstripe into the engines'
                                   beat registers, return merge, release,
                                   status and transmit-layer registers, reset
                                   synchronizers
flit_engine    u_engine0 to        FEC correction, CRC check, header decode,
               u_engine3           sequence tracker (one per x4 lane group)
rx_buffer      u_rx_buffer         replay window, slot classifier, repack
                                   crossbar, credit buffers, crossbar port,
                                   AHB-Lite register block
=============  ==================  ==============================================

Data flows from the PHY on the south edge north into the engines, north again
into the return merge, and east into the receive buffer and out to the
crossbar. Engine k serves lanes 4k to 4k+3. Only engines 0 and 2 run at x8, and
only engine 0 runs at x16.

Each engine accepts one 1,024-bit beat per cycle and never stalls its input.
The return merge shares one 1,024-bit bus into the receive buffer among the
engines in fixed turns. The engines' releases and status events are registered
once in the top on their way to the receive buffer, like the merged beat. The
receive buffer commits a flit's slots only on a good verdict, either straight
from the merge (bypass) or from the replay window in sequence order.

The RTL is frozen at commit 6ebc567, which registers the merge select once
(section 14.2). From that commit on, an RTL change needs a reason from a
report, a review or a failing test, given in its commit message. Commit
e8285c8 is such a change: WIDTH is registered at the top beside each of its
users (section 11), called for by flat timing of the routed levels (run
flat_timing_route_1).

2 Flit format
=============

A flit is 256 bytes and travels inside the port as two 1,024-bit beats. Byte b
sits in beat b div 128 at bits [8*(b mod 128) +: 8]. The fields are given in the
table below.

=============  ===============================================================
Bytes          Content
=============  ===============================================================
0 to 1         flit header H = {byte 1, byte 0}
2 to 15        slot 0 (14 bytes), always a header slot
16 to 239      slots 1 to 14, 16 bytes each (slot s starts at byte 16s)
240 to 241     received credit return R = {byte 241, byte 240}
242 to 249     CRC-64, byte 242 = CRC[63:56] to byte 249 = CRC[7:0]
250 to 255     FEC check bytes
=============  ===============================================================

Beat 0 holds slots 0 to 7 and beat 1 holds slots 8 to 14, so no slot crosses a
beat. As a 128-bit value, slot s (s >= 1) has its first byte in bits [7:0].
Slot 0 has its 14 bytes in bits [111:0] and bits [127:112] zero.

Slot position j of a beat (j = 0 to 7) is its bytes 16j to 16j+15. In the
replay window these lie in macro pair j (macros 2j and 2j+1). Position 7 of
beat 1 carries the credit return, CRC and FEC bytes, which the window neither
stores nor reads.

3 Lane interface and unstripe
=============================

A link of W lanes with base lane B carries flit byte b on lane B + (b mod W) as
that lane's flit byte q = b div W. Lane flit byte q is in the flit's valid lane
word (q div 8), counting from 0 at flit start, at bits [8*(q mod 8) +: 8] of
the word. Byte 0 of a lane word is the earliest in time.

The lanes of one link arrive deskewed, so the top registers the valid and flit
start of lanes 0, 4, 8 and 12 only and uses those of the active base lanes. The
valid and flit start inputs of the other twelve lanes are never read. Valid
lane words outside a flit, from a reset or a flit's last word until the next
flit start, are ignored. A flit start inside a flit restarts the link's word
count at 0, which discards the partial flit. When the partial flit's beat 0 has
already been handed on, the engine receives a second beat 0 with no beat 1
between them and keeps the newer one.

Lanes are registered at the pins and unstriped straight into one beat register
per engine, with no pipeline station between them. Each beat register is
clock-gated in quarters of 256 bits: a lane word fills one quarter at x4, two
at x8 and all four at x16. The widths are summarized in the table below.

=======  =====  ===========  ==========  ===============  ==================
Width    Links  Base lanes   Engines     Valid cycles     Engine beat rate
                                         per flit
=======  =====  ===========  ==========  ===============  ==================
x16      1      0            0           2                1 per cycle
x8       2      0, 8         0, 2        4                1 per 2 cycles
x4       4      0, 4, 8, 12  0, 1, 2, 3  8                1 per 4 cycles
=======  =====  ===========  ==========  ===============  ==================

Link k is on engine k at x4. At x8, link 0 is on engine 0 and link 1 on
engine 2. At x16 engine 0 takes all sixteen lanes every cycle, and lanes 4 to
15 reach its beat register from the west along the south band (section 14.3).

4 Forward error correction
==========================

Each flit carries three byte-interleaved codewords of a shortened Reed-Solomon
code over GF(2^8), built with the primitive polynomial x^8 + x^4 + x^3 + x^2 + 1
(0x11D) and alpha = 0x02. The generator is g(x) = (x + 1)(x + alpha), and a
codeword c(x) = sum of c_p x^p has c(1) = 0 and c(alpha) = 0.

Codeword k (k = 0, 1, 2) holds the bytes with b mod 3 = k. Codeword 0 has
n_0 = 86 bytes, and codewords 1 and 2 have 85. Byte b sits at position
p = n_k - 1 - (b div 3) of its codeword. The check bytes are placed as the
table below gives.

=========  ======================  ======================
Codeword   Position 1              Position 0
=========  ======================  ======================
0          byte 252                byte 255
1          byte 250                byte 253
2          byte 251                byte 254
=========  ======================  ======================

The engine computes two syndromes per codeword: S0, the XOR of its bytes, and
S1, the sum over p of c_p * alpha^p. The decision for each codeword is given
below.

=============================================  ==========================
Syndromes                                      Outcome
=============================================  ==========================
S0 and S1 both zero                            clean
S0 and S1 both nonzero, S1/S0 = alpha^p,       byte at position p is
p < n_k                                        corrected by XOR with S0
exactly one of S0 and S1 zero                  uncorrectable
S0 and S1 both nonzero, S1/S0 = alpha^p,       uncorrectable
p >= n_k
=============================================  ==========================

Each codeword spans both beats. Beat 0 is therefore held in the engine until the
error locations from beat 1 are known. Two byte errors in one codeword can be
miscorrected, and the CRC is there to detect this. A flit is BAD if any codeword
is uncorrectable or the CRC fails after correction. It is CORRECTED if it is
good and at least one byte was corrected, and GOOD otherwise.

5 CRC
=====

The CRC is CRC-64 with the ECMA-182 generator 0x42F0E1EBA9EA3693, not
reflected, with initial value 0 and no final XOR. Bytes are taken in increasing
index, each with bit 7 first. The CRC covers bytes 0 to 241 followed by 14 zero
bytes, which is the CRC of the 256-byte flit with bytes 242 to 255 taken as
zero. The zero tail lets the engine take one 1,024-bit step per beat with no
length correction. The CRC is stored big-endian in bytes 242 to 249 and checked
after FEC correction.

6 Flit header
=============

The header fields are listed below.

=========  ===================================================================
Bits       Field
=========  ===================================================================
H[1:0]     flit type (0 IDLE, 1 NOP, 2 PAYLOAD, 3 reserved)
H[5:2]     reserved, zero
H[15:6]    sequence number, modulo 1024
=========  ===================================================================

The handling of each type is given in the table below.

=============  =========  ======  =============  ==========================
Type           Sequenced  Slots   Credit return  Acknowledged
=============  =========  ======  =============  ==========================
IDLE           no         no      no             never
NOP            yes        no      yes            yes (until the erratum of
                                                 section 17)
PAYLOAD        yes        yes     yes            yes
3 (reserved)   no         no      no             never (treated as IDLE)
=============  =========  ======  =============  ==========================

7 Slots and classification
==========================

Bits [1:0] of a header slot's first byte give its format: 0 EMPTY, 1 REQ
(request), 2 RWD (request-with-data header) and 3 RSP (response). A RWD header
is followed by four data slots (one 64-byte line), and data slots carry no
format. The credit-buffer classes are REQ = 0, RWD = 1 and RSP = 2.

Each link keeps a count of data slots still owed. It is carried across beats
and flits and cleared by a link reset. Slots are classified as follows:

* Slot 0 of every flit is decoded as a header and is never counted as data.
* A slot from 1 to 14 is data of class RWD while the owed count is nonzero,
  and the count then decrements.
* Otherwise the slot is a header classed by its format.
* A RWD header, slot 0 included, adds four to the owed count and never
  replaces it.
* EMPTY slots are written nowhere.

A RWD header in slot 13 therefore owes slot 14 of its flit and slots 1 to 3 of
the link's next PAYLOAD flit in sequence order. Slot 0 of that flit is still a
header, and if it is a RWD header the owed count becomes 7. NOP flits carry no
slots and do not change the count. The classifier takes the flit type from the
header in beat 0 and ignores the slots of any flit that is not PAYLOAD.

Slots enter their class queue in flit order, with one exception. A RWD header
in slot 0 that finds k data slots still owed (k = 1 to 4) is written into the
RWD queue directly behind slot k of its own flit, which is the last data slot
of the earlier header. Each RWD message therefore leaves the queue as its
header followed by its own four data slots, and the crossbar finds message
boundaries by counting. Section 10.6 describes how the repack crossbar keeps
this order. For the case above, with RWD headers in slot 13 of flit n and in
slot 0 of flit n+1, the link's RWD queue takes the slots in the order given
below at every width.

=========  ==============  ============================
Position   Flit and slot   Content
=========  ==============  ============================
1          n, 13           header of line A
2          n, 14           line A, data slot 1
3 to 5     n+1, 1 to 3     line A, data slots 2 to 4
6          n+1, 0          header of line B
7 to 10    n+1, 4 to 7     line B, data slots 1 to 4
=========  ==============  ============================

8 Sequence tracking
===================

Each engine has one sequence tracker for its link. It keeps the expected
sequence number E (reset 0), the received and releasing state of the window
entries, and whether a NAK or replay is outstanding for E. The window has N
entries per link, and flit s uses entry s mod N. N is 32 at x16, 16 at x8 and
8 at x4.

A good sequenced flit (NOP or PAYLOAD) with sequence number s is judged by
d = (s - E) mod 1024 as the table below gives.

==================  ==========================================================
Distance            Action
==================  ==========================================================
d = 0               accepted in order (section 9). E advances past s and past
                    every following entry already received, and the ack
                    carries the new E - 1. A PAYLOAD flit whose entry is not
                    free is not accepted, see below.
0 < d < N           out of order. If its entry is free, the entry is marked
                    received and a PAYLOAD flit's beats are stored, else the
                    flit is dropped. If no NAK or replay is outstanding for
                    E, one is sent for E.
N <= d < 512        beyond the window, dropped. A standard replay from E is
                    requested if none is outstanding.
d >= 512            duplicate, dropped. Nothing is reported.
==================  ==========================================================

A bad flit of any type is dropped and counted, and a NAK or replay for E is sent
if none is outstanding. IDLE and type 3 flits are ignored. The outstanding
state clears when E advances.

An entry is free when it holds no received or stored flit, is not within
RELEASE_HOLD of its release (section 9), and the release pointer has passed
the flit that used it before. An in-order PAYLOAD flit that finds its entry
still held from an earlier release is dropped unaccepted. It reports no credit
return, and a standard replay from E is requested if none is outstanding. A NOP
accepted out of order marks its entry received with no beat stored. The entry
stays taken until the release pointer passes it and is then freed without a
release, so that no release reads rows left by an earlier flit.

A NAK is selective (it names E only) while at least REPLAY_THRESHOLD window
entries are free. With fewer free entries the tracker requests a standard
replay from E instead, because a selective NAK would have no room for the
flits that follow it during one round trip. Free entries are counted after
the store of the flit that causes the request.

The tracker sends one NAK or replay request per value of E. The transmit layer
must therefore restart a standard replay from its oldest unacknowledged flit
when its own replay timer expires, must keep at most 512 flits
unacknowledged, and must deliver acknowledgements, NAKs and replay requests to
its partner in order and without loss (section 18.4, findings 1 and 4, and
Kamenz-RXP Integration Notes, section 2).

The received credit return R of a NOP or PAYLOAD flit is reported to the
transmit layer exactly once, when the tracker first accepts the flit, either in
order or when its entry is first marked received out of order. Discarded,
duplicate, bad and IDLE flits report nothing. A flit held in the window and
later replayed is therefore not counted twice.

9 Replay window
===============

The window is 16 two-port 64x64 macros, and one row across all 16 holds one
beat. A link's rows start at a base row (0 at x16, 32l at x8 and 16l at x4 for
link l), and beat i of entry e is in row base + 2e + i. The window therefore
holds 32 flits at x16, 16 per link at x8 and 8 per link at x4.

The engine tags each beat with an action (0 drop, 1 bypass, 2 store). Beat 0
carries the action decided when it leaves the engine. Beat 1 carries the same
action, or drop when the verdict is bad, and the verdict itself. The window
obeys these rules:

* Bypass is used at x16 only, and only while no entry of the window is
  received, stored or within its hold after a release. The receive buffer
  classifies beat 0 before the verdict is known and holds its slots in the
  classifier output register for one cycle. Beat 1 follows in the next cycle.
  If it is a good bypass beat, the slots of both beats go on to the credit
  banks. Otherwise the slots of beat 0 are dropped and the link's owed count
  is restored to its value before beat 0.
* At x16 with a non-empty window, and always at x8 and x4, in-order PAYLOAD
  flits are stored and then released.
* A beat is stored only into a free entry. Beat 0 of a flit that later turns
  out bad is tagged store only when its entry is free, so it cannot overwrite
  a received, unreleased entry. Its row is left as written, and the entry
  stays free.
* Entries are released in sequence order, at most one per flit time
  (2 cycles at x16, 4 at x8, 8 at x4), as E advances. Each release is sent in
  the first cycle that these rules and the timing below allow, and the release
  pointer takes one cycle to pass each flit that stored nothing.
* An entry stays busy for RELEASE_HOLD = 12 link cycles after its release.
  A new store into the entry therefore cannot meet an unfinished read.

A release at x16 reads one beat per cycle. At x8 and x4 each link reads 8/L
slot positions per cycle (L links), 4 or 2 macro pairs, and the links are
staggered so that they read disjoint macro pairs in each cycle. Each macro pair
has a read row of its own for this. A release starts only on its link's turn
at the first group of positions, so that slots reach the classifier in flit
order. The classifier takes the macro outputs directly, with no read-data
register. Counted from the RTL, the reads of a release end within 3, 6 and 12
link cycles of the release reaching the receive buffer's pins at x16, x8 and
x4, which RELEASE_HOLD covers.

A release read reaches the beat-1 row 16/W link cycles after it starts, and a
row read in the cycle in which it is written returns the old data. The receive
buffer therefore requires a release to reach its pins no earlier than
16/W - 1 cycles before beat 1 of the same flit (0 at x16, 1 at x8, 3 at x4). The tracker raises release_valid no earlier than three cycles
after the cycle in which its flit's beat 1 is taken from the engine output, and
the top registers the release once, like the merged beat. A release therefore
reaches the receive buffer at least three cycles after its flit's beat 1, at
every width.

NOP and IDLE flits store no beat, so a backlog in the window drains during
their flit times. Release cannot outrun arrival at line rate.

10 Credit buffers
=================

10.1 Organization
-----------------

The credit buffers are 16 two-port 128x64 macros arranged as 8 banks of one
macro pair. A bank row holds one 128-bit slot, so the buffers hold 1,024 slots.
The write port runs on the link clock and the read port on the fabric clock.
The depth is the parameter CREDIT_DEPTH, 128 rows as built. The QSPLIT check
(sum at most 120) and the RSP queue of 128 - REQ_ROWS - RWD_ROWS rows assume
128 rows, so a smaller depth also needs a smaller default split and check.

Each link owns 8/L banks, listed below.

=======  ==================================================
Width    Banks of link l
=======  ==================================================
x16      0 to 7
x8       4l to 4l+3
x4       2l and 2l+1
=======  ==================================================

The three class queues of a link split each of its banks' rows by the
QSPLIT register. REQ takes REQ_ROWS rows from row 0, RWD takes RWD_ROWS rows
from row REQ_ROWS, and RSP takes the remaining CREDIT_DEPTH - REQ_ROWS -
RWD_ROWS rows. Slot k of a queue is written to bank (k mod 8/L) of the link at
the queue's row base plus ((k div 8/L) mod rows). A reader therefore finds the
next 8/L slots of one queue in distinct banks.

10.2 Bank writes
----------------

Slots of different classes in one beat can want the same bank, so a bank may
have to delay a slot. Each bank writes at most one slot per link cycle, the
oldest first, and among slots of one age REQ before RWD before RSP. A slot that
finds its bank free is written in the cycle in which its bank select and the
beat leave the repack crossbar's register. A slot that has to wait is copied
from that beat register into one of the bank's two slot registers. The pending
slot is the one the bank writes in the next cycle, chosen one cycle ahead, and
the spare slot becomes the pending slot in the cycle after. Only the current
beat therefore runs to all eight banks, and each bank picks each of its slots
from its eight positions. Order within a queue is kept, and the order between
queues is free.

Two slot registers are enough because no slot waits more than two cycles, which
is derived as follows. Let B = 8/L be the number of banks a link owns. The link
delivers at most B slots per cycle, one beat of at most eight slots at x16 and
B slot positions of a release at x8 and x4, and each queue deals its slots to
the link's banks in turn. A bank therefore takes at most one slot of each class
in a cycle. Any n consecutive slots of one queue put at most ceil(n/B) into one
bank. Over any W consecutive cycles the three queues of the link deliver at
most B*W slots, so one bank receives at most (B*W + 3(B - 1))/B = W + 3 - 3/B
of them. In a busy period of W cycles the bank writes W slots, so the slots
still waiting at the end of any cycle number at most the excess over W. Each
of them is older than any slot that arrives later, so it is written within
that many cycles. The result for each width is given below.

=======  ======  =======================  ==================  ============
Width    B       Slots into one bank in   Most slots waiting  Longest wait
                 any W cycles             at a cycle's end    (cycles)
=======  ======  =======================  ==================  ============
x16      8       at most W + 2            2                   2
x8       4       at most W + 2            2                   2
x4       2       at most W + 1            1                   1
=======  ======  =======================  ==================  ============

The banks never stall the window or the merge. With at most two slots waiting,
the pending and spare slots hold them all. Each bank carries an assertion that
fails if a second slot would be left over for the spare slot, which is the
case of a slot waiting for a third cycle.

10.3 Read side and crossbar credits
-----------------------------------

The read side sends up to eight slots per fabric cycle on crossbar lanes 0 to
7. Lane i carries only slots read from bank i, so its link is fixed by the
width (i div 8/L). Each bank is read at most once per cycle, and each queue is
read in slot order from its head bank towards the last bank of its link, with
no wrap within a cycle, so the slots of one queue sit on increasing lanes. A
slot is sent only against a crossbar credit. The crossbar credits are kept per
link and class. A credit return is registered, and its count (1 to 8) is
added to the read limit on its way to the allocator, so a returned credit can
be granted in the cycle after it arrives. The counter takes the return in the
same cycle, and each slot sent subtracts one. These counters are reset by a
fabric reset alone, because the crossbar grants its credits again after a
fabric reset, and they keep counting while a link's port is closed.

The crossbar port carries 8 slots per fabric cycle, or 8.8 slots per ns. At x16
a full load is 15 slots every 2 ns, or 7.5 slots per ns (6.82 per fabric
cycle), so the port as a whole has a margin of 17%. One queue has less, as
given below.

A credit comes back to the allocator 5 fabric cycles after the grant that used
it when the crossbar returns it in the cycle after the slot. The grant, the
read register, the port register, the crossbar's answer and the return
register take one cycle each. One queue with C credits therefore sends at
most C/5 slots per fabric cycle. The sustained rates of section 13 assume a
pool of 32 credits per link and class, which gives one queue up to 6.4 slots
per fabric cycle. That is enough for flits of mixed classes, but not for flits
full of one class at x16, which need 6.82 (section 13). Fewer than 32 credits
lower the x16 rate of mixed flits, as the runs of +test=workload in the table
below show.

=======================  ====================  ============================
Credits per link         x16_cycles_per_flit   Result of the run
and class
=======================  ====================  ============================
32 (bench default)       2.00                  passes
28 (+credit_grant=28)    2.05                  fails, falls behind the line
=======================  ====================  ============================

10.4 Credits released to the transmit layer
-------------------------------------------

The link domain takes the synchronized read count of each bank queue and forms
the number of slots drained since the previous link cycle from its three low
bits, because a count advances by at most two between link cycles. The counts
are summed per link and class and reported on tx_credit_valid and
tx_credit_count in each cycle in which any is nonzero. A field holds at most
15, and a larger sum is carried into the following cycles. Release stops at a
link reset and restarts as section 12.2 gives.

10.5 Selective macro enables
----------------------------

A credit-buffer write enables only the two macros of its bank, a credit-buffer
read only the banks granted in that cycle, and a release read at x8 and x4
only the macro pairs holding the slot positions read in that cycle. Macros not
touched by an access stay disabled. A window write enables all 16 macros for
beat 0 and 14 for beat 1, whose bytes 240 to 255 in macros 14 and 15 are not
stored. This carries over the selective access of Architectural Improvements
for Low-power Processor Cache, chapter 3 (Selective Word Reading), in which
only the part of a cache block that a request needs is activated.

10.6 Order of request-with-data headers
---------------------------------------

The repack crossbar gives each slot its rank in its queue for the cycle, and
the rank picks the bank (section 10.1). The classifier passes it the owed
count k found at a RWD header in slot 0 (three flops), a flag that the header
is to be placed behind them, a flag for each position that holds a RWD slot
other than that header, and the sums of those flags over each pair of
positions, over the first three of each four and over each four (27 flops).
The crossbar forms the count of each group from these sums and compares it
with k. It clears the counts, not the flags, when beat 0 of a bypass is
cancelled, so that its rank logic starts from flops. The header then takes
rank k, directly behind the k owed slots, which each move one rank ahead, and
the other slots keep their ranks. At x16 the owed slots lie in beat 0 with the
header, so this is a change of ranks within one cycle and nothing is held.

At x8 and x4 a link reads its flit in groups of B = 8/L positions in
consecutive cycles (section 9), and the owed slots can reach into the link's
next groups. The header is then held in a register and moves on with the link
until it meets a group in which the positions ahead of the last one hold the
rest of the owed slots. It is placed there at the group's last position, and
the slot found at that position, of any class, is held in turn. A held slot
other than the header is placed in the link's next group, at its last
position, and takes the first rank of its queue in that group. The last group
of every flit has its last position free (beat 1, position 7), so nothing is
held past the end of a flit. Only the header waits more than one group, and
only at x4 with 3 or 4 slots owed. The header in slot 0 never meets a held
slot, and nothing is held at x16. Assertions check all three.

The crossbar keeps one held slot for each group of positions, four registers
of 128 bits with their class, owed count and valid flag. A held slot goes to
the register of the group that its link reads in the next cycle (register j
serves positions 2j and 2j+1 at x4, and positions 2j to 2j+3 at x8). This
costs 512 data flops with four clock gates, 24 control flops, a choice of the
beat register's entry at the last position of each group (positions 1, 3, 5
and 7) between the slot and its group's register, and a choice of each
register's input among at most three sources. The credit banks and the read
side are unchanged.

The link still delivers at most B slots in a cycle, one per position of its
group, and every queue deals consecutive ranks to its banks in turn, so the
wait bound of section 10.2 holds as derived. At x16 no cycle is added. At x8
and x4 a held slot reaches its bank one link cycle later than it would
otherwise, and a held header at most two, never after the last group of its
flit, so the time to a flit's last slot is unchanged at every width.

11 Clock-domain crossings
=========================

Only counts that step by at most one per clock cross between the link and
fabric clocks. A multi-slot pointer would move by up to eight in one cycle and
could be captured between two Gray codes. Each queue keeps one write count and
one read count for each of its banks, advanced on the macro write and the macro
read. A bank takes at most one write per link cycle and serves at most one read
per fabric cycle, so each count steps by at most one. The counts are
free-running 8-bit Gray counters through two-flop synchronizers, and row
addresses stay local to each side and wrap at the queue's size. A bank
belongs to one link at any width, and 24 count pairs (8 banks by 3 classes)
serve all widths.

The crossings are listed below with the delay bound given to each. Each bound
is a set_max_delay that ignores clock latency, with the hold check removed.
Inside the receive buffer every crossing is bounded by the shorter period,
909 ps, because a fabric-clock count can step every 909 ps.

WIDTH and QSPLIT enter the link domain through one register stage beside
their users, one for the replay window, one for the credit release and one
for the classifier, the repack crossbar and the bank rows. A field changes
only while the link domain is held in reset, apart from the case at the end of
section 12.3, and that domain leaves reset at least two link cycles after the
field has crossed, so one stage is enough: in that case, too, a value caught
while it changes is used only until the link domain's reset, which follows
within three link cycles.
The crossing then ends in a register a short wire away, and the fan-out to
the 16 window macros' addresses and the bank rows has a whole link period.
The cfg_* outputs leave through fabric-clock registers of their own, which
can stand beside the west edge while the register block stands at the east
edge. They follow the register block one fabric cycle later, LINK_ENABLE
together with the fields, so a new WIDTH still reaches the engines before
LINK_ENABLE can release them. A link-clock stage there would not keep that
order.

At the top level the fields end the same way. The engines register WIDTH and
REPLAY_THRESHOLD at their pins, and WIDTH has one link-clock register stage
in each beat gather, one in the return merge beside the slot owner and one in
the link outputs, each decoded after its register. The decoded width's
fan-out to the gathers' byte selects and to the merge slices' owner copies
then has a whole link period, and the bound covers only the wire from the
receive buffer's pins to these registers. With the width decoded once at
the top and fanned out within the bound, flat timing of the routed levels
(run flat_timing_route_1) had read 536.8 ps over the bound at engine 3's
merge slice.

==========================  ===============  =======================  =======
Signals                     Direction        Scheme                   Bound
==========================  ===============  =======================  =======
write counts (24 x 8 bits)  link to fabric   Gray, two flops          909 ps
read counts (24 x 8 bits)   fabric to link   Gray, two flops          909 ps
link-reset status           link to fabric   two flops                909 ps
link-reset echo             fabric to link   two flops                909 ps
counter command             fabric to link   request, two flops       909 ps
counter acknowledge         link to fabric   two flops                909 ps
counter value               link to fabric   held until acknowledge   909 ps
configuration fields        fabric to link   static, one register     909 ps
                                             (section 12.3)
LINK_ENABLE, link_rst_n     into link        reset synchronizer       1000 ps
fabric_rst_n                into fabric      reset synchronizer       909 ps
==========================  ===============  =======================  =======

12 Clocks, resets and modes
===========================

12.1 Clocks and modes
---------------------

The two functional clocks are asynchronous to each other. The table below lists
them.

============  ========  ===============  ==========================================
Clock         Period    Source           Domain
============  ========  ===============  ==========================================
link_clk      1.000 ns  PHY, south edge  lane interface, unstripe, engines, merge,
                                         window, credit-buffer write side,
                                         transmit-layer outputs
fabric_clk    0.909 ns  switch, east     credit-buffer read side, crossbar port,
                        edge             AHB-Lite register block
============  ========  ===============  ==========================================

In the func mode both clocks run at these periods. In the shift mode both clock
pins carry the 100 MHz scan clock, scan_en and test_mode are 1, and only the
chains are timed. The SDC clock names are the port names in both modes.

12.2 Resets
-----------

Each domain has its own active-low reset pin, link_rst_n and fabric_rst_n. Every
flop resets synchronously, because no ASAP7 scan flop has an asynchronous
reset. The link-domain reset is the two-flop synchronized AND of link_rst_n and
LINK_ENABLE, and the fabric-domain reset is the synchronized fabric_rst_n. Both
synchronizers delay assertion and release by two cycles of their clock, and
test_mode forces the synchronized resets inactive. Partitions take the
synchronized resets on ports of the same names. No port accepts a transfer
while the logic behind it is in reset.

The receive buffer registers each reset once more before it reaches the
whole domain, because a reset that fans out to several thousand flops cannot
meet the 600 ps (link) and 470 ps (fabric) input budgets of section 15. The
registered reset asserts and releases one cycle of its clock after the
partition's reset pin, and test_mode holds it inactive. The registers that are
seen at the ports are divided as the table below gives, so that the ports
behave as if the whole partition took the pin's reset.

=============================  ==================  ============================
Registers                      Reset               Reason
=============================  ==================  ============================
merge and release valids,      pin                 a transfer in the first
status event inputs,                               cycle after a reset is
crossbar credit returns                            taken, and it reaches the
                                                   logic behind them one cycle
                                                   later, when that logic has
                                                   left reset
register block with its        pin                 an AHB-Lite transfer in the
AHB-Lite port and                                  first cycle after a reset
cfg_link_enable                                    is answered, and
                                                   LINK_ENABLE clears in the
                                                   reset's first cycle
tx_credit_valid and count,     pin or registered   nothing that the logic
xbar_slot_valid, xbar_flush,                       computes between the two
FLUSH_ACTIVE                                       resets leaves the partition
all others                     registered          the reset has a whole period
=============================  ==================  ============================

Seen at its ports, the receive buffer therefore takes a reset on the edge
that samples the pin, and its output valids and flush keep their reset values
for one cycle after the pin's reset ends. The link-reset status comes from the
registered reset, so it is set one link cycle after link_rst_n falls and is
held until two link cycles after it rises.

A link reset alone (link_rst_n low, or LINK_ENABLE cleared) keeps all
registers and the crossbar credit counters, clears the engines, the window, the
owed counts, the write side and the status counters, and closes the crossbar
port until after the link domain leaves reset. While the link-reset status is
set, the register block answers a counter read at once with 0. A counter read
already pending when a link reset starts ends with OKAY and data 0 once
LINK_IN_RESET is seen, or with the count taken before the reset if that
arrives first. The AHB-Lite port therefore never waits on a domain in reset.

A fabric reset alone clears LINK_ENABLE, which puts the link domain in reset
within three link cycles and holds it there until software sets LINK_ENABLE
again. WIDTH, REPLAY_THRESHOLD and QSPLIT keep their values unless the
link-reset status is set during the fabric reset (section 12.3). The
crossbar credit counters, the read side's queue rows and the rest of the
register block are cleared. The read counts are kept until the link reset
that follows, so that the link side never samples them in mid-jump while it
still releases credits. STATUS reports the link domain in reset from the
fabric reset on.

A reset of either domain flushes every credit queue. The link domain has one
reset, so every link is flushed at once and all four xbar_flush bits are
asserted together. The flush is driven by the link-reset status, a flag that is
set during a link-domain reset and for one link cycle after it, so that even a
one-cycle reset lasts longer than a fabric period. The flag reaches the fabric
clock through a two-flop synchronizer that a fabric reset does not clear. The
steps are listed below.

=============================  ==========  ====================================
Event                          Side        Action
=============================  ==========  ====================================
link-domain reset              link        write counts, row pointers and
                                           credit release cleared, status
                                           flag set
status seen set                fabric      no new grant from that cycle on,
                                           read counts, queue heads and
                                           write-count synchronizers cleared
                                           while it stays set
status seen set, 3 cycles on   fabric      xbar_flush asserted, after the
                                           slots already granted have left
status seen clear              fabric      grants resume REOPEN_CYCLES = 6
                                           fabric cycles later, flush_active
                                           falls a cycle after, and
                                           xbar_flush falls in the cycle in
                                           which the first new slot can
                                           appear
fabric reset                   fabric      port closed until the status has
                                           been seen set and then clear
link-reset echo seen set and   link        credit release restarts, with the
then clear                                 drained counts taken from zero
=============================  ==========  ====================================

The link side learns that the read counts have been cleared from the read
side's own view of the link reset. The fabric side registers its synchronized
status, holds it one fabric cycle longer than the status, and returns it as
the link-reset echo through a two-flop synchronizer. After a link reset the
link side releases nothing until it has seen the echo set and then clear.
Only a link reset sets the echo, and the read counts stay cleared while the
status is set and for the reopen delay after it falls, so the first drained
count is taken from zero. The extra cycle is there because two synchronizers
that resolve late can shorten the status to one fabric cycle, which the link
clock could miss, and credit release would then never restart. The reopening
of the port is not used for this, because it can belong to an earlier flush
that ended before the fabric side saw the new reset.

The protocol models of section 18 check the flush as built and its first
form. The first form restarted credit release on the first reopening seen
after the reset, and it fails when a second one-cycle link reset starts just
before the first flush ends (run status_first, section 18.4, finding 9). The
form built here, with the echo held one fabric cycle and the port reopened 6
fabric cycles after the status falls, passes its safety checks (run status)
and its progress check with fabric resets left out after power-on (run
status_progress). Without the hold on the echo the progress check fails. Finding 10
requires the first slot write after a link reset to come at least 2 link
cycles after the reset ends, which the pipeline ahead of the credit banks
exceeds.

12.3 Configuration lock
-----------------------

WIDTH, REPLAY_THRESHOLD, REQ_ROWS and RWD_ROWS can be written only while the
lock is open, which is while LINK_ENABLE is 0 and the synchronized link-reset
status is set. A write to them at any other time is ignored. A CTRL write that
sets LINK_ENABLE and new field values together takes the fields, because the
lock was open before the write, and locks them in the same cycle. The fields
therefore change only while the link domain is held in reset, apart from the
case at the end of this section. They cross to
the link clock as static signals, and their crossing is timed against the
909 ps bound of section 11 with no hold check. A WIDTH of 3 cannot be
written, and the link side would decode it as x4.

A fabric reset clears LINK_ENABLE in its first cycle, but the link domain
runs on until its reset synchronizer acts, which takes up to three link
cycles. The fields therefore take their defaults only in a cycle of the fabric
reset in which the link-reset status is set, as at a power-on reset that
meets interface section 6 or in a fabric
reset that begins while the link domain is in reset or lasts until the status
arrives, and a fabric reset that ends before the status arrives keeps them.
After a fabric reset no field changes except by a write with the lock open,
and no field changes while LINK_ENABLE is 1, so the link runs with the
configuration that software read back before it set LINK_ENABLE. The lock
opens on the status and not on STATUS.LINK_IN_RESET, which reads 1 from the
fabric reset on. A CTRL write made after a fabric reset but before the status
arrives therefore takes LINK_ENABLE and leaves the fields unchanged.

One case is left. The status stays set for about two link cycles and the
synchronizer after the link domain leaves reset, so a fabric reset that
begins in that time, after a link_rst_n pulse with LINK_ENABLE 1, loads the
defaults while the link domain runs. The link domain then runs with them for
up to three link cycles, until the cleared LINK_ENABLE resets it again.

A QSPLIT write is refused unless REQ_ROWS and RWD_ROWS are each at least 4
and their sum is at most 120. The register block checks this as bits [7:2] of
each field nonzero, bit 7 of both fields zero and no carry into bit 7 when the
low seven bits of the two fields and 7 are added. Together these are the same
rule, and this form keeps the write-data to read-data path short.

13 Latency and throughput
=========================

At x16, with no hole pending and an empty window, a flit's last slot must be
written into its class buffer at most 20 link cycles after the flit's first
lane word reaches the pins. The stages on that path are counted from the RTL
in the table below. The count is not a measurement. Beat 1 follows beat 0 by
one cycle, and the engine row counts from beat 0 in its input register to beat
1 in its output register.

====================================================  ============  ==========
Stage                                                 Level         Cycles
====================================================  ============  ==========
Lane input register                                   kamenz_rxp    1
Beat register (unstripe, no gather station)           kamenz_rxp    1
Engine input register, beat 0                         flit_engine   1
Engine, beat 0 in to beat 1 out                       flit_engine   7
Merge register                                        kamenz_rxp    1
Receive-buffer input register                         rx_buffer     1
Classifier output register                            rx_buffer     1
Bank select register                                  rx_buffer     1
Macro write, with up to two cycles of waiting         rx_buffer     1 to 3
(section 10.2)
Total                                                               15 to 17
====================================================  ============  ==========

The bound therefore holds with at least 3 cycles of margin. The top uses 3 of
the cycles, the engine 8 and the receive buffer at most 6. Only engine 0 runs
at x16. The beats of engines 3 and 2, at x8 and x4, also pass the merge
select's hold register (section 14.2), one cycle more. The order of
section 10.6 is decided within the bank select stage and adds no cycle.

The write into a class buffer cannot be seen at the ports. The testbench
therefore reports figure x16_latency_cycles from the first lane word at the
pins to the last slot of the flit at the crossbar port. That path adds the
Gray write-count crossing into the fabric clock, the read side's allocation
and macro read, the crossbar output register and any wait for a read turn or a
crossbar credit. The figure is an upper bound of the specified latency, not
the specified latency itself. +test=workload prints 28.89 cycles, which
exceeds the 20-cycle goal and does not show whether the bound above is met.
The bench does not judge this figure against the goal.

The sustained throughput is given below, with the credit pool of section
10.3.

=======  ==========================  =========================  =============
Width    Flit time per link          Slot positions read per    Port total
                                     link and cycle
=======  ==========================  =========================  =============
x16      2 link cycles               8                          1 beat/cycle
x8       4 link cycles               4                          1 beat/cycle
x4       8 link cycles               2                          1 beat/cycle
=======  ==========================  =========================  =============

One beat per link cycle is 1,024 Gb/s, the rate of sixteen lanes at 64 GT/s.

These are flit rates. Full flits of mixed classes reach the crossbar at them.
A class alone does so only while its queue holds the slots of one credit round
trip (about 28, 39 and 50 link cycles inside
the port at x16, x8 and x4, plus the partner's share), which the default split
gives only RWD at x8 and x4, and at x16 only with 40 crossbar credits per link
and class, because one queue drains at most C/5 slots per fabric cycle
(section 10.3).

The bench measures the rate at the crossbar port, with a crossbar that grants
32 credits per link and class and returns each credit in the cycle after its
slot. Each link's figure is the flit spacing at the pins plus the
least-squares growth of latency per flit over the measured flits, which follow
a warm-up of 96 flits at x16, 16 at x8 and 8 at x4. A run fails when that
growth exceeds three standard errors of the slope, which shows that the link
falls behind the line. Single delivery times scatter by a few cycles with the
read side's turns and the phase of the fabric clock, so over the 32 measured
flits of an x4 link the tolerance is a few hundredths of a cycle per flit. The
figure printed is the worst link.

The figures below are from the twelve bench runs at commit b38eb65, which
holds the fix of finding AR-8 and the free-entry count of section 8. Every run
passes.

====================  ===================  ===============
Figure                Run                  Value
====================  ===================  ===============
x16_cycles_per_flit   +test=workload       2.00
x16_latency_cycles    +test=workload       28.89
x8_cycles_per_flit    +test=x8_stream      4.00
x4_cycles_per_flit    +test=x4_phases      8.01
====================  ===================  ===============

The x4 figure exceeds 8 by less than its tolerance. In that run every measured
flit reaches the pins exactly 8 cycles after the one before, and the four links
give 8.0115, 7.9672, 8.0000 and 7.9917 cycles per flit within 0.0394, 0.0739,
0.0466 and 0.0504, so no link falls behind.

14 Floorplan
============

14.1 Outline
------------

The outline is a 5:1 strip between the PHY's lane interface on the south edge
and the transmit link layer on the north edge. The crossbar, AHB-Lite, the
fabric clock and the fabric reset connect on the east short edge, and the link
reset and the scan ports sit on the west edge, except the ports of the top's
fabric-clock chain, which sit on the east edge (section 16). The first
floorplan was sized from the planned cell counts and the engine's beat-hold
flops and redrawn from the first synthesis (section 14.8). The bands were
then sized again from the tracks that the power grid leaves and from the
crossings of the placed top (section 14.2). The outline is fixed at RTL
freeze: the die is 999.0 um wide and 199.8 um high (5:1), 199,600.2 um2,
which the top's sign-off configuration bounds as a goal on die_area_um2.
The regions are listed below.

================  ===========  =======================================  ==================
Region            Level        Place                                    Size (um)
================  ===========  =======================================  ==================
South band        kamenz_rxp   whole south edge                         999.0 x 37.8
u_engine3 to      flit_engine  west to east, above the south band       171.72 x 93.15
u_engine0                                                               each
North band        kamenz_rxp   north edge, west end to the receive      713.88 x 68.85
                               buffer
u_rx_buffer       rx_buffer    east end, above the south band           248.4 x 152.55
Top strip         kamenz_rxp   above the receive buffer                 248.4 x 9.45
East margin       kamenz_rxp   east edge, above the south band          36.50 x 162.0
Die               kamenz_rxp                                            999.0 x 199.8
================  ===========  =======================================  ==================

From south to north the die holds the south band, an engine and the north
band, 37.8 + 93.15 + 68.85 = 199.8 um, and the 5:1 ratio sets its width to
999.0 um. From west to east it holds a 5.616 um margin, the four engines with
a 5.4 um channel after each, the receive buffer and a 36.50 um east margin.
The engines stand at multiples of 0.432 um, so that their M3 and M5 pins fall
on the top's tracks and their edges on the site grid. The width beyond the
partitions goes to the east margin, not between the lanes and engine 0, so
that the x16 gather (section 14.3) is not lengthened. The
east margin holds the port buffers of the crossbar and AHB-Lite ports and the
fabric reset synchronizer. The receive buffer stands on the south band like
the engines and ends 9.45 um below the north edge. Channels between
partitions are 5.4 um, within the 12 um limit, and are kept free of logic by
placement blockages.

Utilization is standard-cell area over the core area less macros and their
keep-outs, 52% to start in both partitions. Partition cores are inset 1.08 um
from the outline.

14.2 Bands
----------

The top routes M1 to M7 and the partitions M1 to M6, and the partitions'
views block M1 to M6. The global router gives the tiles over an engine no
track on M7 either: a lone net from the south band to the north band over
engine 1 was routed 84 um around to the strip beside the engine's
obstruction (run kamenz_rxp_place_4). East-west wiring at the top therefore
runs in the bands, on the horizontal layers M2 (36 nm pitch), M4 (48 nm) and
M6 (64 nm), and north-south wiring crosses the engine row only in the west
margin and the channels.

Every band row has an M2 rail of each supply, tied to the M7 straps by via
stacks, and each stack puts a pad on M4 and on M6 at its rail's height that
takes two tracks of each. A strap pair crosses the bands every 11.85 um, so
an east-west wire passes the stacks of every strap column, and a band offers
only the tracks that are free at a column. With a stack on every rail, a
column kept 14.0 M4 and 7.1 M6 tracks per um of band height. Each rail now
kept one stack in three along its length through run kamenz_rxp_route_9,
and a column then kept 18.5 and 12.8; it now keeps one in two (section
14.6), which leaves about 17.4 and 11.4 by interpolation (not counted). The global router derates every layer by 25%. The tracks per
um of band height are given below, counted at one strap column of the placed
databases of runs kamenz_rxp_place_2 and kamenz_rxp_place_3.

=================  =====  ===============  ================  ================
Layer              Pitch  Between columns  Column, every     Column, one rail
                   (nm)                    rail stacked      in three stacked
=================  =====  ===============  ================  ================
M2                 36     22.3             22.3              22.3
M4                 48     20.8             14.0              18.5
M6                 64     15.6             7.1               12.8
All, derated 25%          44.0             32.6              40.2
=================  =====  ===============  ================  ================

The demand is the number of nets whose pins in a band lie on both sides of a
north-south cut, counted every 20 um on the placed top. Up to run
kamenz_rxp_place_4 synthesis mapped the merge select to an AO22 and an AO221
for each bit, each of which takes two engines, rather than to a chain of one
gate per engine. About two nets per merged bit therefore crossed the engine 1
to engine 0 boundary, and the north band carried about 2,250 nets there, not
the 1,040 of the merged beat alone.
The south band carries the x16 gather, the x8 and x4 lanes of engines 0 and 1
and the beat registers' inputs. The table below gives the widest crossing of
each band and its use of the derated tracks, for the first floorplan with its
grid and for the present one.

=====  ====================  =======  ===========  =========  ===========  =========
Band   Widest crossing       Nets     Before       Use        Now          Use
=====  ====================  =======  ===========  =========  ===========  =========
South  x = 560 to 580 um     1,218    29.16 um     128%       37.8 um      64%
                             (971)
North  engine 1 to engine 0  2,274    59.94 um     116%       68.85 um     80%
                             (2,214)
=====  ====================  =======  ===========  =========  ===========  =========

Before and Use before are for the crossings of run kamenz_rxp_place_2, and the
figures in parentheses are those of run kamenz_rxp_place_3, placed at a target
density of 0.30, to which Use now refers. The bands are sized for about 80%
use, because a band also carries the local wiring of its cells and the pin
escapes of the partitions' edges. The south band also holds the 1,024 lane
flops and the engines' beat registers.

The merge select is now a chain of kept modules (merge_stage), from engine 3
in the west to engine 0, one for each engine and 65-bit slice of its output.
Synthesis keeps each as one AND2 (engine 3) or AO21 per bit, so every
engine's beat joins the chain beside the engine and one net per merged bit
crosses each engine boundary. Each slice keeps its own copy of the engine's
owner bit, equal to the return merge's owner register in every cycle, and the
placement hook moves each copy to the centre of its slice. One copy per
engine fanned out to its 1,038 gates in 540 ps and left the merge paths at
-328.2 ps in placement. The crossings were not counted again on this
placement.

With 8 congestion iterations the global route left 3,272 overflowed tiles
in the bands of the first floorplan and 102 in those of the present one
(both in the record of run kamenz_rxp_place_3). With 20 iterations the
present floorplan has none in either band, and that route's report places
163 remaining tiles over engine 1, on one net of the link reset's fanout.
Every net with pins on both sides of the engine row now crosses in the west
margin or the channel nearest its driver, between a buffer at each mouth,
and the run between the two buffers is kept from the resizer. In run
kamenz_rxp_place_4 these are 17 nets (the link reset, scan_en, test_mode,
three width decodes and eleven transmit-layer outputs). Its global route
with 30 iterations left 15 overflow in all, each a tile of overflow 1 in
the north band just above engine 1's north edge, where the merge select
gathers that engine's beat, and none over the engines or in the south band.
In run kamenz_rxp_place_5 the merge select is the chain of merge stages, and
six nets cross the engine row (the link reset, scan_en, test_mode and the
three width decodes). Its global route with 30 iterations leaves no overflow
anywhere, with 1,946,149 um of wire against 2,720,864 um in run
kamenz_rxp_place_4.

The chain is registered once, between the stages of engines 2 and 1, in a
kept hold module for each slice (merge_hold). On the global route of run
kamenz_rxp_route_5, with the chain unregistered, the path from engine 2's
owner copy through the stages of engines 2, 1 and 0 to merge_beat[1008]
took 1,288 ps of data path in the 1,000 ps cycle (slack -393.5 ps), which
no routing can mend. Engines 3 and 2 take their turn in the owner's cycle,
and their beat waits one cycle in the hold register. Engines 1 and 0 take
their turn one cycle after the owner's cycle, since their owner copies load
the owner register rather than its next value. Each merged beat therefore
still comes from the one engine that owned its cycle. The hold register's
clock is gated: it runs in a cycle owned by engine 3 or 2 and in the cycle
after one, when it loads zero, so that it holds zero in the turns of
engines 1 and 0, and it is cleared while the link reset lasts. At x16 only
engine 0 runs, and its path keeps its latency.

14.3 Lanes
----------

The lanes are spread along the whole south edge at 62.44 um per lane, with
lane 0 at the east end. Lanes 0 and 1 lie under the east margin and the
receive buffer's east end, lanes 2 and 3 under the receive buffer and lane 4
under the east end of engine 0. The south band runs the whole length of the
die so that the top can register them and carry them west to engine 0. The
x16 unstripe has no pipeline station, so the wire from lane 15's register at
the west end to engine 0's beat register, up to about 700 um, must close in
one link cycle between two top-level registers. Section 13 leaves 3 cycles of
latency margin, one of which can take a station if flat timing requires it.

14.4 Engines
------------

An engine is 171.72 x 93.15 um, with a core of 169.56 x 90.99 um
(15,428 um2), which holds about 8,020 um2 of cells at 52%. Its first synthesis
gives 7,370 um2, and the swap of its 8,704 flops to scan flops adds about
635 um2 (0.073 um2 each), so the engine starts near 52%. This is an estimate
from synthesis. About 5,000 of the flops are the beat hold at x16.

Beat input pins (1,024, with in_valid, in_last, link_rst_n and link_clk near
the middle) are on the south edge, and beat output, tag, release,
transmit-layer, status, configuration and scan pins (about 1,150) on the north
edge. The beat buses use M5, which gives about 3,530 tracks along the edge, and
the other pins M3. Bit 0 of each beat bus is at the east end. Two spare groups
are placed beside the sequence tracker (section 17).

14.5 Receive buffer
-------------------

The receive buffer is 248.4 x 152.55 um, with a core of 246.24 x 150.39 um
(37,032 um2). It was 192.24 um wide (core 190.08 um, 28,586 um2) through
run rx_buffer_route_12, whose detailed route did not converge: 73,415
violations after three iterations, 90% of them on M2 to M4 in the band,
where the cells took 53 to 95% of the rows in 20 um squares after the tree
and the global route's repairs (66% of the level's free core). The engine,
at 55%, routes clean. The width grew by 130 x 0.432 = 56.16 um, so that the
receive buffer's pins stay on the top's tracks, and the top's east margin
gave it up (commit fddf685). The 16 window macros (8.36 x 28.0 um each) stand in one row along
its north edge and the 16 credit macros (8.36 x 33.6 um each) in one row along
its south edge. Rows stop 2.5 um beside a macro and 1 um above and below
it. Within a pair the pins of both macros face a shared pin channel, 4.0 um
wide in the window row and 5.0 um in the credit row, and pairs stand 0.5 um
apart. No row therefore stands in a channel, which every pin net of the pair
crowds. With shorter halos the 1 um channel rows took 217 buffers and tie
cells (run rx_buffer_route_5). The window row is
16 x 8.36 + 8 x 4.0 + 7 x 0.5 = 169.26 um long and the credit row
16 x 8.36 + 8 x 5.0 + 7 x 0.5 = 177.26 um. All signal pins are on M4 at
the macro's side, with the read data at one end of the pin edge and the
write data next to them (0.05 to 18.7 um of the credit macro's 33.6 um, and
0.1 to 13.4 um of the window macro's 28.0 um). Both rows turn that end
towards the band. The window row therefore keeps the library's orientation
(MY for the first macro of a pair and R0 for the second), and the credit row
is turned upside down (R180 and MX). In the library's orientation the credit
read data left their macros 25 to 34 um below the band and crowded M5 and M6
over the row (run rx_buffer_place_9). The macros
block only M1 to M4, so the nets of a pair (about 290) reach their pins on M3
in the channel and on M5 over the pair with a short M6 step. The 64
write-mask pins of each macro are on its write-enable net rather than on 64
tie cells, each of which would bring a net of its own into the channel. At
pitches of 36 nm on M3 and 48 nm on M5, a pair offers
4.0 x 27.8 + 20.72 x 20.8 = 542 vertical tracks, so its nets take 54% of them.
The channel alone offers 4.0 x (27.8 + 20.8) = 194, which is why the pairs'
backs are only 0.5 um apart. The credit channels are 1 um wider, because
with 4.0 um about 35 tracks of vertical overflow stayed in their mouths and
over the credit macros' band ends at x = 115 to 150 um, where the credit
read data turn north towards the crossbar, with or without the M5 straps over
the macros (run rx_buffer_route_5).

The window row stands 1 um from the east end of the core and the credit row
1 um from the west end. The window row therefore leaves a strip of
246.24 - 169.26 - 1.0 - 0.05 = 75.93 um at the west end (one site of margin
is kept for snapping), and the credit row one of
246.24 - 177.26 - 1.0 = 67.98 um at the east end. The west strip carries the
link-side pins that lie beside the window row south into the band, and the
east strip does the same for the crossbar pins beside the credit row. The
west strip offers 75.93 x (27.8 + 20.8) = 3,690 vertical tracks on M3 and M5,
and the east strip 67.98 x 48.6 = 3,304 (961 and 574 at the width of
192.24 um). Beside the window row the west strip is a
placement blockage, except for a 3.24 um column along the west edge for the
port buffers and a 1.0 um column for the rows' endcaps. Without it, the
merged beat's input register stands there beside its pins, and its 1,024
outputs run east over the window row, where only M5 and M6 are free. The east
strip holds standard cells in rows about 65 um long; at the width of
192.24 um they were 9.3 um long, and the crossbar output lanes described
below nearly filled them.

The rows leave a band of about 84.5 um between their keep-outs for the
classifier, repack crossbar, bank write logic, read side and register block,
so no net crosses a macro. With their keep-outs the rows take
(169.26 + 2 x 2.5) x 30.0 + (177.26 + 2 x 2.5) x 35.6 = 11,716 um2, and the
remaining 25,316 um2 of core (16,870 um2 at the width of 192.24 um), less
the west strip's blockage, hold the cells. The figures below up to run
rx_buffer_route_12 are those of the width of 192.24 um, where the remaining
16,870 um2 held about 8,772 um2 of cells at 52%. The
synthesis of section 14.8 with its flops swapped to scan flops gives
8,703 + 10,878 x 0.073 = 9,497 um2, or 56.3%, so the receive buffer starts
above the specification's 52%. Runs
rx_buffer_place_2 to rx_buffer_place_4 placed an earlier RTL at 52.8% to
53.3% of the free core by the floorplan check, with placement's buffers and
resizing included.

The merged beat, the tags, releases, status events, configuration and credit
release (1,166 pins) enter the west edge over the 55 um below its top, with
even beat bits and the other link-side pins on M4 (654) and odd beat bits on
M6 (512). There they meet the top's north band, which faces the upper 59.4 um
of the west edge. The window row's keep-out covers the upper 30.2 um of that
span, so about 640 of these nets enter beside the row and the other 525 enter
the band directly. The nets beside the row leave through the west strip,
where they take 67% of its vertical tracks, or eastward on M6 over the row
(437 tracks in 28 um). The link clock and reset enter just below the beat. The
crossbar slot data leave the lower 65% of the east edge on M4 and M6, about
370 of them beside the credit row and through the east strip, and the
crossbar tags and credits, AHB-Lite, fabric clock and fabric reset take the
east edge above them.

The 1,024 crossbar slot data registers, each with its output inverter, are
set in the row of their pin before global placement, in four lanes of
1.944 um that end 1.62 um from the east edge, and held there until global
placement ends. The port buffers are placed in the strip at the edge. The
long wire then runs from the macro's read data, which reaches the register
with over 450 ps of slack, and the output keeps its 409 ps budget with over
200 ps to spare (run rx_buffer_place_9). Left to the placer, whose nets on
both sides of such a register are two-pin nets, many registers stood half
way to the pin and missed the budget by up to 92.6 ps.

Global routing derates M2 to M6 by 0.30, 0.15, 0.20, 0 and 0.10 in place of
the platform's 0.25 on every layer. M5 and M6 are the only free layers over
the macro rows and carry no pin access. The global router counts only about
half of M5's tracks in a tile over a register file, although the macros
block nothing above M4, so M5 is not derated at all. The pin channels hold
no cells, so M3 is derated less than the platform's setting. As the router
counts them, a pair then offers about
4.0 x (27.8 x 0.85 + 20.8) + 16.72 x 20.8 / 2 = 352 vertical tracks at its
band end, and its nets take 82% of them. With these values the overflow
fell from 1,161 to 135 tracks after 20 extra iterations, most of it within
a tile or two of the rows' band ends, but it did not reach zero (run
rx_buffer_route_5). With the window strap gaps of section 14.6 and the
5.0 um credit channels it reached zero after 19 extra iterations (run
rx_buffer_route_6, commit 98737a0).

Each macro input needs 50 ps of hold at every corner (the register files'
Liberty). The clock pins of a register file lie at the end of its pin edge
away from the data, so in both rows they stand 27 to 33 um up the pin
channel from the band, where no row stands. The tree builder would set the
buffers of a macro tree beside them, in the rows' keep-out, where they
cannot be legalized (run rx_buffer_route_1). The 64 macro clock pins are
therefore taken off the clock nets while the tree is built. Afterwards each
pin gets a BUFx12 of its own in the band row at the mouth of its channel,
so that the channel wire carries one 25 fF pin. Its input is tapped from
the path of the nearest leaf buffer, at the stage whose arrival at SS, with
67 ps allowed for the buffer and the channel wire, comes nearest 30 ps
before the registers' mean arrival. The remaining hold is fixed with the
platform's delay cells, which the flow frees for this. Section 14.7 gives
the resulting arrivals.

14.6 Power grid
---------------

M8 and M9 carry power at the top. Partition grids end on M6, with M1 and M2
rails and M5 and M6 straps, and their supply pins are the M6 straps, which the
top reaches through M7 via stacks. Each rail is fed at bump sites on a 50 um
pitch, which are the power sources for IR-drop analysis. The static IR-drop
limit of 3% per rail is shared as 0.5% inside each partition and 2.5% at the
top, because the drops of the levels add. The limit applies at the SS corner,
where the supply is 0.63 V, so the shares are 3.2 mV in a partition and
15.8 mV at the top. Each SRAM macro counts at 2 mW, and the 32 macros draw
64 mW on about 0.02 mm2 of the receive buffer. Straps are to be widened or
bumps added over it if the IR-drop analysis shows the need, and the grid as
built has neither.

In the receive buffer the M5 straps stop short of the data-pin end of every
window macro (its lower 14.0 um, the data pins and 0.5 um), apart from the
strap pair nearest the macro's back. The router counts M5 as the only free
vertical layer over a macro, and the nets of the data pins turn north there
(run rx_buffer_route_5). The lower supply pins of a window macro therefore
meet one strap pair in place of three, and the upper pins keep all three.
The credit macros keep every strap. A static analysis with OpenROAD's
analyze_power_grid estimated the effect at SS with 2 mW per macro, the
cells' default activity and sources on the M6 straps (not the feed points
of section 14.6.1), on the placed cells of run rx_buffer_route_5. The table
below gives the worst drop at a macro. These are estimates, because the
register files are abstract models whose current enters at one point.

====================================  ==========  ==========  ===========
Grid                                  Window VDD  Window VSS  Credit
                                      (mV)        (mV)        (mV)
====================================  ==========  ==========  ===========
Every strap                           5.96        5.96        3.26
Window data-pin ends without straps   11.51       12.88       3.26
As built, back pair kept              9.15        9.50        3.26
====================================  ==========  ==========  ===========

Every figure exceeds the partition's share of 3.2 mV, the full grid's as
well, so the window macros need more supply vias over their upper half or a
wider strap pair at their backs before sign-off.

The receive buffer's grid therefore has six more M6 strap pairs over the
window row, each halfway between two pairs of the shared pitch, and keeps
the M5 gaps over the data pins. The same estimate on the placed cells of
rx_buffer_route_5, with sources where the top's M7 straps cross the M6
straps, gives 2.92 mV (VDD) and 2.89 mV (VSS) at a window macro, against
4.32 and 4.52 mV with the same sources and no extra pairs (run
partition_grid_1, estimates on the abstract macro model). The extra pairs
take 80 more M6 tracks. The level's feed points change with them and are
written again from the top's floorplan.

The engine's grid differs from the shared partition grid in its M5
straps, which are 0.216 um wide in place of 0.12 um at the same 5.4 um
pitch. Its sign-off run on flit_engine_eco_3 read 3.49 mV (VDD) and
3.48 mV (VSS) against the 3.15 mV share, at the input clock's buffers on
the south edge and the output stage's flops on the north edge. The same
analysis of the wider straps on the cells of that run gives 2.66 and
2.40 mV, and 2.33 and 2.52 mV with the straps half a pitch east, so the
choice keeps its margin wherever the cells fall between two straps (run
partition_grid_1, estimates). They take 128 more M5 tracks and add no via
stack. The M6 straps, the engine's supply pins, and its feed points are
unchanged. The engine rebuilt with this grid (run flit_engine_route_6)
signs off its static drop at 2.15 mV (0.341%) on VDD and 2.22 mV (0.352%)
on VSS, both at the south edge.

The receive buffer's feed points were written again from the top's
floorplan of run kamenz_rxp_route_8 for its extra M6 pairs: 544 vias a
rail, where there were 448.

The top's grid has M1 and M2 rails in the band rows and M7 strap pairs
(0.544 um straps, 0.224 um apart) every 11.85 um, which also meet the
partitions' M6 supply pins. The M7 pitch puts the first pair into the west
margin and the last into the east margin. A rail is tied to the straps of
its net by via stacks from M2 to M7, and every stack blocks two M4 and two
M6 tracks at its rail's height (section 14.2). Each rail keeps one stack in
two along its length and its first and last stack, and the columns kept are
offset from rail to rail, so that a rail is fed every 23.7 um, its ends lie
within 11.85 um of a stack, and a strap column blocks about half the tracks
that a stack on every rail would. Rails with two stacks or fewer keep them
all. Through run kamenz_rxp_route_9 each rail kept one stack in three
(35.6 um) and no rule held its ends: sign-off's static drop on that route
reached 150.9 mV (24.0%) at the east end of the rail at y = 190.35 um,
whose last stack stood 34 um before the rail's end beside the receive
buffer, and 20,552 cell pins on VDD stood over 2.5%, most of them in the
middle of a span in the south band between x = 400 and 700 um. The drop in
the middle of a span grows with the square of its length, so one stack in
two is expected to bring the worst span from about 45 mV to about 20 mV (an
estimate from that run's figures, not yet analysed).

Above M7 the top has M8 strap pairs (1.6 um straps, 0.8 um apart) every
25 um and M9 strap pairs of the same size every 50 um, the bump pitch. The
M9 straps are the top's supply pins. Their centres lie at x = 10.54 + 50k um
(VSS) and 12.94 + 50k um (VDD), k = 0 to 19, so 20 columns of each rail cross
the die, and the last 35 um at its east end have none.

14.6.1 Feed points for IR-drop analysis
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The bump sites of each rail form a 50 um square grid whose columns are the
rail's M9 straps. The die is 199.8 um high, which holds four rows of each
rail: VDD sites at y = 12.5, 62.5, 112.5 and 162.5 um, and VSS sites 25 um
further north, at 37.5 to 187.5 um. Each rail thus has 80 sites, and each
site's nearest site of the other rail is the one 25 um away on the other
strap of its pair. The receive buffer (x = 714.1 to 906.3 um) lies under
three columns of each rail. The specification states no bump size, so each
site is given as one point at the centre of its strap. A pad that met its
strap over a length would spread the current and lower the drop, so one
point per site is the pessimistic choice.

A partition has no bumps of its own. The top reaches every M6 supply strap
of a partition with a via from each M7 strap of the same net that crosses
it, so the partition is fed at those vias, and the drop from the bumps down
to them belongs to the top's share. The top's M7 pairs stand 11.852 um apart
and a partition's M6 pairs 5.4 um apart. The feed points are the via centres
in the first copy of each partition, in the partition's own coordinates. The
engines stand at other phases of the M7 pitch, so the points of u_engine1 to
u_engine3 lie 0.66, 1.32 and 1.98 um further west than those of u_engine0,
with the same spacing.

The feed points of each level are listed below. They are written by ``make
power-sources`` from the top's floorplan database (here the flow's database
of commit 7b60383) and are copied into the power sources of each level's
sign-off configuration. They must be written again when the top's grid or
the place of a partition changes.

===========  =====  ===============  =============================================
Level        Layer  Points per rail  Derived from
===========  =====  ===============  =============================================
kamenz_rxp   M9     80               20 M9 strap columns, 4 rows at a 50 um pitch
flit_engine  M6     238              14 M7 straps over u_engine0, 17 M6 straps
rx_buffer    M6     448              16 M7 straps over u_rx_buffer, 28 M6 straps
===========  =====  ===============  =============================================

Sign-off computes the drop at the power of a workload simulated on the final
netlist with extracted parasitics, so it can be run only on a routed level.
It has run on the engine (flit_engine_eco_3, on the shared grid, with the
figures above); the receive buffer and the top have no final database, and
their drop has not been analysed by sign-off. The grid check alone was run with these feed
points, from copies of the configurations that name earlier databases of
commit 7b60383. It passed on the placed receive buffer and the placed top.
On the engine's clock-tree database it found both rails fed and without
cut-off shapes, and 13,070 supply pins of the cells that the tree and repair
steps added on no net, which the final stage's global connection ties.

14.7 Clock trees
----------------

The link clock enters on the south edge between engines 1 and 2, and the top
tree balances it to the engines' and the receive buffer's clock pins, allowing
for each partition's insertion delay. The fabric clock enters on the east edge
and serves the receive buffer's read side and the register block. SRAM clock
pins are left out while the tree is built and join the register tree
afterwards.

In each engine the link clock enters at the middle of the south edge and
drives 848 registers, among them the four spare flops, and ten clock gates
directly. The gated nets and their registers are listed below.

====================================  ==========  =========
Gated clock                           Gate        Registers
====================================  ==========  =========
input_clk                             engine      1,024
u_beat_hold/slot_clk[0] to [4]        beat hold   1,024 each
u_output_stage/beat_clk               output      1,024
u_check_tree/stage_clk                check tree  380
u_crc_fixup/remainder_clk             CRC fixup   280
u_crc_fixup/mismatch_clk              CRC fixup   64
====================================  ==========  =========

The tree is built of BUFx12 (LVT) buffers on M4 to M6 and is planned with
the wire resistance of M5. The builder gives each gated net a tree of its
own and balances their latencies at the root. Hold is repaired after the
tree with an 8 ps margin, which covers the 4 to 6 ps by which flat timing
reads hold worse than the engine alone. The HB delay cells are freed for
that repair only.

A shift path runs from one flop's QN straight to the next flop's SI, and
its fast-corner delay (about 30 ps) leaves little above the SI hold time,
the hold uncertainty and the margin. Chains stitched by placement alone
hop between leaves of different gated trees at almost every flop, so the
capturing flop is often clocked later than the launching one. Once the tree
is built, every chain is therefore stitched again from its own domain's
flops, with its ports and length unchanged. The flops are dealt to the
chains by tree and location, neighbours in a chain share a leaf buffer,
and the chain steps from the leaf with the latest clock arrival to the
earliest. The flops nearest the scan_in and scan_out pins start and end
each chain. No chain ends on a synchronizer's first stage.

The run flit_engine_route_2 (commit d669fb2) measured the tree at the
engine's 8,740 registers after timing repair, with placement parasitics,
as listed below. These are estimates before routing.

======  ==============  ==============
Corner  Skew (ps)       Mean insertion
                        delay (ps)
======  ==============  ==============
SS      61              320
FF      52              193
======  ==============  ==============

In the receive buffer the link clock enters the west edge and drives 8,010
flops, 21 clock gates and 48 macro clock pins. The fabric clock enters the
east edge and drives 2,774 flops and the 16 read clocks of the credit
macros. The tree is built of the same BUFx12 buffers, without the tree
builder's clock-net repair, which inserts nothing here because no clock
wire approaches its 203 um limit. The macro clock pins are tapped as
section 14.5 describes.

The run rx_buffer_route_4 (commit 6761e68) measured the tree at the
registers after timing repair, with placement parasitics, as listed below.
These are estimates before routing.

============  ======  =========  ==============
Clock         Corner  Skew (ps)  Mean insertion
                                 delay (ps)
============  ======  =========  ==============
link_clk      SS      117        387
link_clk      FF      106        245
fabric_clk    SS      118        395
fabric_clk    FF      101        267
============  ======  =========  ==============

With the flow's clock wire model, the macro clock pins of that run led the
registers' mean arrival by -17.4 to 62.1 ps at SS and by -31.7 to 31.9 ps
at FF, over both clocks, so some macros are still clocked after the mean.
These figures rest on the register files' typical-only timing model and
are estimates. Hold repair after this tree added 1,880 delay cells, against
2,725 when each pair of macros had one buffer tapped one stage above the
leaves (run rx_buffer_route_3). The tree was built again with the corrected
scan restitch (run rx_buffer_route_5, commit 5a4e1ce), with the same macro
arrivals and 1,881 delay cells.

At the top the tree builder reads the engines' routed views, which give
their clock pins 232.8 to 304.6 ps of insertion delay at SS (views of
flit_engine_eco_1). The link clock's registers and clock gates lie in both
bands, and each band's are put behind a buffer of their own at the port,
so that each band gets a tree of its own, in which the tree builder
balances the gated trees against the registers. A single tree over both
bands drove north-band leaves from the south edge of the engine row, with
slews near 900 ps at global route (run kamenz_rxp_route_2). The tree
builder takes the band buffers for plain sinks, so once the tree is built
each engine pin gets delay buffers until the pin's arrival plus 268.7 ps,
the middle of the views' clock-tree path, meets the mean of the top's
registers. Run kamenz_rxp_route_4 measured this tree with placement
parasitics at 284.3 ps of skew and 1,042.8 ps of mean insertion at SS.
These are estimates before routing.

The receive buffer's placed view has no tree and gives 3.4 to 14.0 ns, so
its two clock pins are held out of the tree. Once the tree is built, each
of them is driven from its clock port by a chain of BUFx12 buffers, one
every 80 um, and buffers are added at the root of the rest of the tree
until the receive buffer's registers meet the mean of the top's. Their
arrival is taken as the chain's plus the delay of the receive buffer's
own tree in run rx_buffer_route_4 (387 ps link, 395 ps fabric at SS), an
estimate that its routed views will replace.

14.8 Cells per level
--------------------

The cells per level are given below with the specification's estimate, the
ceiling locked for each level and the first synthesis. The planned sizes are
corrected to the first-synthesis counts, and the floorplan of sections 14.1
to 14.5 was redrawn from them. No logic is added or removed to meet a size.

======================  ========  ========  ==========  =============  ======  ============
Level                   Estimate  Ceiling   First       Without        Flops   Area (um2)
                                            synthesis   buffers
======================  ========  ========  ==========  =============  ======  ============
flit_engine (each)      22,000    44,000    46,631      43,907         8,704   7,282
rx_buffer               18,000    36,000    64,060      58,884         11,541  8,448
kamenz_rxp own cells    14,000    28,000    18,977      18,145         6,517   2,832
======================  ========  ========  ==========  =============  ======  ============

The counts are those of the run first_synthesis (runs/), with the flow's own
settings at the SS corner, the engine and receive buffer at commit d31950c and
the top at 9a8042b with its partitions as black boxes. Area is standard cells
only. The engine and the receive buffer exceed their estimates, and the
receive buffer's count without buffers is 1.64 times its ceiling, above the 1.5
times that the size check allows. The engine's beat hold was expected to take
it over its estimate. In that run the largest cost in the receive buffer was
the write-data choice of each bank, 128 bits from any of 24 slot positions of
a history of three beats, which the slot-to-bank mapping forces. The receive
buffer's RTL has changed since that run (the window's read-data register and
part of the credit release were removed, its resets and static fields gained
a register stage, the AR-8 fix added the held slots of section 10.6, and the
banks now keep waiting slots in registers of their own, section 10.2). At
commit 320d93a it synthesizes to 66,268 cells, of which 5,534 are buffers,
with 10,878 flops and 8,703 um2 of standard cells (runs rx_buffer_place_8 and
rx_buffer_place_10).
Its 60,734 cells without buffers are 1.69 times the ceiling, still above the
1.5 times that the size check allows.

15 Partition port budgets
=========================

Every partition output comes from a register, and every input reaches a
register of the partition through a few gates at most (the merge action
decode, the engine's output handshake, the AHB-Lite address phase). The top
therefore takes the wire between levels. Budgets are in ps in the func mode,
counted from the mean clock arrival at the registers, with 30 ps setup and
8 ps hold uncertainty at all levels.

On the link clock the budget at each partition pin is 600 ps. The partition
keeps 1000 - 600 - 30 = 370 ps for its pin register's clock-to-output or setup
and the stub to the pin. The top keeps 600 ps for its own register, the band
wire and the repeaters. Every path between partitions on the link clock passes
a top register (merge, release, status and transmit-layer registers), because
an engine output budget and a receive-buffer input budget of 600 ps each would
leave the wire nothing. The merge select is registered between engines 2 and
1 (section 14.2), so that its longest wire runs from u_engine1's stages to
the merge register beside the receive buffer.

On the fabric clock the receive buffer sits against the east edge, and the top
adds only its port buffer and a short wire, for which it keeps 60 ps of the
top-level budget. The partition keeps 909 - 470 - 30 = 409 ps at the crossbar
pins and 909 - 515 - 30 = 364 ps at the AHB-Lite pins.

The budgets are listed below.

=====================================  ============  =========  =========
Pins                                   Clock         Input      Output
                                                     max / min  max / min
=====================================  ============  =========  =========
flit_engine in_*, out_ready, cfg_*,    link_clk      600 / 50
link_rst_n, scan_in
flit_engine outputs                    link_clk                 600 / 0
rx_buffer merge_*, release_*,          link_clk      600 / 50
status_event, link_rst_n
rx_buffer tx_credit_*, cfg_*           link_clk                 600 / 0
rx_buffer xbar_*, fabric_rst_n         fabric_clk    470 / 50   470 / 0
rx_buffer ahb_*                        fabric_clk    515 / 50   515 / 0
scan_en, test_mode, every level        both          0 / 0
kamenz_rxp phy_*                       link_clk      350 / 0
kamenz_rxp tx_*                        link_clk                 400 / 0
kamenz_rxp xbar_*                      fabric_clk    410 / 0    410 / 0
kamenz_rxp ahb_*                       fabric_clk    455 / 0    455 / 0
=====================================  ============  =========  =========

scan_en and test_mode are held by case analysis in both modes and are static
otherwise, so they take the whole period. The receive buffer's reset pins keep
the data budgets, because inside the partition they reach only the port
registers and a register of their own (section 12.2). The top's xbar_* and ahb_* inputs
have a minimum of 0 ps at its pins, so the top must give the rx_buffer inputs
at least 50 ps through its port buffer and, where that is short, through hold
buffers of its own. The cfg_* outputs cross to the link clock as static signals
(section 12.3). Top-level inputs are driven by BUFx2_ASAP7_75t_L, outputs
carry 4 fF, and each top-level port has a buffer in the top. Flat timing with
extracted parasitics across both levels is the final check of these budgets.

The partitions close their outputs against a 4 fF load. Every partition
output whose net at the top would exceed that load, and every partition scan
output, therefore drives one BUFx4 placed just outside the partition edge
beside its pin. The stub to the buffer is kept from the resizer, which
repeats the net beyond it. Run kamenz_rxp_place_5 places 1,202 of these
buffers.

The top's own timing script compares the top's share of every path through a
partition pin with these budgets, on the placed top with its placement
parasitics and ideal clocks. The figures of run kamenz_rxp_route_7 at SS,
with the merge select's hold register, are estimates and are listed below.

========================  ==========  =======  ===========================
Partition pins            Worst (ps)  Failing  Worst pin
========================  ==========  =======  ===========================
u_engine0 to u_engine3    +162.2      0
outputs
u_engine0, u_engine1      +207.9      0
inputs
u_engine2 inputs          +41.2       0
u_engine3 inputs          -65.2       1        link_rst_n
u_rx_buffer inputs        -88.6       97       xbar_credit_count[5]
u_rx_buffer outputs       -45.4       1,096    ahb_hreadyout
========================  ==========  =======  ===========================

On run kamenz_rxp_place_5, before the hold register, engine 3's beat passed
the merge stages of engines 2, 1 and 0 in one link cycle and its outputs
missed by 238.3 ps. The receive buffer's crossbar and AHB-Lite budgets
leave the top 60 ps (909 - 30 - 410 - 409) for the wire across the east
margin with its two buffers, and those wires take about 100 ps. The link
reset reaches engine 3 from its synchronizer in the middle of the die.
These paths are judged again by flat timing.

15.1 Flat timing
----------------

Flat timing times the top's netlist with the four engine copies and the
receive buffer linked as their own netlists, so that every path between the
levels is timed from register to register through both levels' cells, trees
and parasitics. It runs in OpenSTA, in one session for each mode and corner,
as listed below (``make flat-timing``).

=====  ======  =======  ===================================================
Mode   Corner  Check    Constraints
=====  ======  =======  ===================================================
func   SS      setup    the top's functional constraints
func   FF      hold     the top's functional constraints
shift  SS      setup    the top's shift constraints
shift  FF      hold     the top's shift constraints
=====  ======  =======  ===================================================

A session reads the LVT, RVT and SLVT Liberty files of its corner with the
typical views of the register files, the final netlist and SPEF of each
level, and the top's constraints of the mode, in which clocks are propagated.
The top's SPEF is read first, and each copy's SPEF follows under the copy's
instance path. A net that crosses a partition edge is one parasitic network
in OpenSTA, and each SPEF adds its side of it. Read in the other order, the
top's SPEF replaces the partition's side and the nets across the edges are
timed without their wires.

A session stops with exit status 2 when a Liberty file, netlist, SPEF or the
constraint file is missing or does not read, when a Liberty file is of
another corner, when an instance has no Liberty cell, or when a timed driver
has no parasitics or lacks some of its loads in its network. It ends with
status 1 when a slack is negative, and passes only on a PASS line at the end
of its summary. The summary gives the worst slack, total negative slack and
failing endpoints of each clock, the same for the paths between the clocks
under the bounds of section 11 (review findings AR-3 and AR-4), and the worst
path into and out of every copy, which is where the budgets of this section
are spent. ``make flat-timing-test`` gives a session five bad inputs and
passes only if each stops on its own ERROR line: a missing Liberty file,
Liberty files of the FF corner in a setup session, a missing SPEF, an engine
netlist with one unknown cell, and a receive-buffer SPEF cut down to one net.

Before routing, ``make flat-estimate FLAT_STAGE=3_place`` writes each level's
placed netlist and a SPEF of the placement estimate, and ``make flat-timing
FLAT_STAGE=3_place FLAT_CLOCKS=ideal`` times them with ideal clocks, because
the receive buffer and the top have no tree at that stage.

No level has been routed, so flat timing has not been run on extracted
parasitics. The run flat_timing_place_1 timed the placed levels of commit
7b60383 with the script of commit 2f7841c, on the placement estimate and
with ideal clocks. Its figures are estimates and are given below.

=============  ==========  ===========  =========  ==============================
Mode, check    Worst (ps)  Total (ps)   Failing    Worst path
=============  ==========  ===========  =========  ==============================
func, setup    -2,402.0    -195,142.4   2,039      scan_in[75] to a receive-buffer
                                                   scan flop
func, hold     +1.6        0            0          PHY lane input to its flop
shift, setup   -1,043.5    -16,251.8    57         configuration field to
                                                   u_engine3
shift, hold    +1.6        0            0          PHY lane input to its flop
=============  ==========  ===========  =========  ==============================

Of the 2,039 functional endpoints, 872 are on wires of the top that the
placed top leaves without repeaters: 57 from the scan inputs to the
partitions' first scan flops, 78 from their last scan flops to the scan
outputs, and 737 configuration fields from the receive buffer, which miss
their 1,000 ps bound by up to 1,043.5 ps. The paths inside the receive
buffer give -136.0 ps over 765 endpoints, as its own placed run does. The
others cross an edge: 230 from top registers into u_engine3, the worst from
the link-reset synchronizer (-148.5 ps), 152 between the receive buffer and
the crossbar and AHB-Lite ports (-255.2 ps), one from a top register to a
transmit-layer output (-70.9 ps), and 19 inside u_engine3 (-57.3 ps). The
first flop of those 19 (beat_data[1009]) ends scan chain 0, and the placed
netlist joins its output net to the port scan_out[0] without a port buffer,
so the top's wire adds to its load, which is 41.3 fF in u_engine3 against
30.0 fF in u_engine0. Four of the engine's scan outputs and six of the receive
buffer's are driven in this way. Between the clocks
the link-to-fabric paths meet their 909 ps bound by 640.4 ps or more at all
226 endpoints, and every failing fabric-to-link path is a configuration
field.

16 Scan and clock gating
========================

Every flop is a scan flop (ASAP7 SDFH). Chains are kept per clock domain, about
600 flops each, and each chain has a scan_in and scan_out port at each level.
The top passes the partitions' chains straight to its own ports. The chain
counts and their top-level ports are given below.

==============  ===========  =============  ====================================
Level           link_clk     fabric_clk     Top-level ports
==============  ===========  =============  ====================================
flit_engine     16           0              0 to 63, u_engine k at 16k to 16k+15
rx_buffer       12           4              64 to 79, fabric chains 76 to 79
kamenz_rxp own  11           1              80 to 90, fabric chain 91
Total                                       92 (TOP_SCAN_CHAINS)
==============  ===========  =============  ====================================

The top's own fabric-clock flops are the two stages of the fabric reset
synchronizer, and all its 6,515 other flops are on the link clock, 592 or 593
to a chain. The fabric reset synchronizer stands in the east margin beside
the receive buffer's fabric reset pin, and the ports of its chain (scan_in[91]
and scan_out[91]) sit on the east edge beside it. The link-clock chains start
and end on the west edge. The top's link-clock flops are ordered along a
tour that runs east along the north band and back west along the south band,
and they are dealt to the eleven chains in turn along it. Every chain
therefore starts at the west end of the north band beside its scan_in port
and ends at the west end of the south band beside its scan_out port, and
consecutive flops of a chain lie a few um apart. No chain ends on a
synchronizer's first stage. This order holds at placement; once the clock
tree is built, the chains of every level are stitched again by clock leaf as
section 14.7 describes, with the same ports and lengths. The SDFH QN output
inverts the chain wherever it is used. The scan ports are declared in the RTL at all levels, with outputs
tied low until the flow stitches the chains. scan_en and test_mode otherwise
reach only the clock gates and the reset synchronizers.

The partitions' chains pass through the top between the west edge and the
partitions' scan pins. A chain moves data only while scan_en is 1, in the
shift mode, where both clock pins carry the 10 ns scan clock. In the func
mode scan_en is 0 by case analysis, every scan flop takes its D input, no
value at a scan_in port is captured, and a scan_out port is read only while
shifting. The top's func constraints therefore cut setup from every scan_in
port and to every scan_out port and keep their hold checks, and the shift
mode times the same paths at 10 ns. The cut is sound only while each scan_in
port reaches nothing but its chain's first scan input, and every scan flop's
SE and every partition's scan_en pin follow scan_en without inversion. The
floorplan check holds every level to these rules, and fails on the flow's
test case scan_port_reach, which breaks each once. The flow's own constraints leave scan_en free, so they time
the scan ports as the shift mode does, over ten link periods for setup and
at the launch edge for hold.

The top's wire from port to pin and back was measured at SS on the
placement of run kamenz_rxp_place_5, with its repeaters and placement
parasitics. The outputs include the buffer that stands beside each partition
scan output (section 15). The partitions' share is the largest setup time at
their scan inputs and the largest clock-to-pin delay at their scan outputs,
at the lightest load of each table, in the placed views that this run read.
Both partitions were placed with the flow of commit 1aa3c44, and their views
have no clock tree, so both columns are estimates. The figures per chain
group, in ps, are listed below.

====================  ========  ===========  ===========  ===========  ===========
Chains                Clock     Top wire in  Top wire     Partition    Partition
                                             out          in           out
====================  ========  ===========  ===========  ===========  ===========
u_engine3 (48-63)     link      75 to 141    142 to 152   142          291
u_engine2 (32-47)     link      212 to 249   299 to 304   142          291
u_engine1 (16-31)     link      394 to 424   430 to 434   142          291
u_engine0 (0-15)      link      532 to 587   562 to 570   142          291
u_rx_buffer (64-75)   link      754 to 798   660 to 696   267          280
u_rx_buffer (76-79)   fabric    757 to 769   683 to 686   286          279
====================  ========  ===========  ===========  ===========  ===========

In the shift mode a chain meets its period when the budget outside the top's
port, the top's wire and the partition's share add up to no more than
10,000 - 30 ps. The longest, a receive-buffer link-clock input, takes
600 + 798 + 267 = 1,665 ps. The same wires could not close in the
func mode with the ports on the west edge. The 600 ps port budget leaves
1000 - 600 - 30 = 370 ps to the first register, about 310 um of wire at the
1.18 ps/um of these repeated wires (845 ps over 714 um in run
kamenz_rxp_place_4). A pipeline flop beside the partition pin would get
another 600 - 75 ps of wire. The chains of engines 0 and 1 and the receive
buffer's link-clock chains would therefore need such a flop at both ends, and
the receive buffer's fabric-clock chains two, to time a path that the func
mode never uses.

Clock gates are ICG cells behind the clock_gate wrapper with SE tied to
test_mode, and gated flops shift like the others in the shift mode.

17 Late change
==============

After sign-off, one erratum is expected for the sequence tracker: NOP flits stop
advancing the expected sequence number and are no longer acknowledged. It is
applied as an ECO on the signed-off engine database, and the engine's outline
and pins stay unchanged, so all four instances take it without re-placing the
top.

Four tracker terms change under that rule, and each is kept as a separate
named signal that the ECO can find. They are listed below.

=================  ========================================================
Signal             Meaning
=================  ========================================================
expected_advance   E advances past the accepted flit
ack_request        an acknowledgement is issued
received_set       the flit's window entry is marked received
store_tag          the store tag sent to the receive buffer
=================  ========================================================

Each term needs one two-input gate with the NOP decode. Two spare groups are
placed beside the tracker in each engine from the first placement, each with
an AND2, OR2, NAND2, NOR2, inverter, mux and two flops, inputs tied. The spare
gates are dont_touch. The spare flops are not, because a dont_touch flop stops
the clock tree builder.

18 Protocol model
=================

.. include:: protocol_model.rst

19 Testbench
============

The testbench kamenz_rxp_tb drives the port as up to four link partners, a
crossbar with its credits and an AHB-Lite master, and judges every port against
the reference model rxp_ref_pkg, which is written from this specification. The
model gives the verdict of every flit (sections 4 and 5), its slots in queue
order (section 7) and the tracker's decisions (section 8) in arrival order.
Where a decision depends on when an entry is released, the model accepts a NAK
and a standard replay alike, and after a store into an entry that may still be
releasing it checks only the invariants until the link is reset. The one
exception is an in-order PAYLOAD flit that arrives less than RELEASE_HOLD
cycles after E passed a stored PAYLOAD flit in its entry. That entry is then
either not yet released or within its hold at any release time, so the model
drops the flit and expects a standard replay from it.

The received credit return of each flit is its link's serial number multiplied
by 0x9E3B, modulo 2^16. The values of one link stay distinct, the links keep
apart, and every bit of tx_rx_credit toggles.

Every run begins with a power-on reset. Both reset pins are low from time
zero. link_rst_n is released on the first link edge after 16 fabric cycles,
and fabric_rst_n on the fabric edge that follows. Until that fabric edge the
testbench judges no port and holds the RTL assertions off ($assertoff),
because a gate-level run starts the flops, the macros and the testbench's own
variables at random or at all ones, and the registers hold defined values only
once the synchronized resets of section 12.2 have acted. All checks and
assertions are armed from that edge on, including those that judge the later
resets of runs link_reset and fabric_reset.

Run window_full also judges the choice between a NAK and a standard replay
exactly in one case. A PAYLOAD flit s is held back while the next PAYLOAD
flits are stored out of order, and a NAK for s is sent. The good copy of s
then takes E past all of them, NOP flits follow in order at one per flit
time, and the next flit fails FEC. The stored entries are still waiting for
the release pointer or within their hold, and the NOP entries have not yet
been passed by it, so fewer entries than REPLAY_THRESHOLD are free. Without
the NOP entries the count would reach the threshold. The run requires exactly
the NAK for s and then a standard replay from the failed flit. The cases are
listed below. At x8 both links run the case at once.

=======  =======  =============  ====  ================
Width    Entries  Stored flits   NOPs  REPLAY_THRESHOLD
=======  =======  =============  ====  ================
x8       16       s to s+5       3     10
x16      32       s to s+9       5     22
=======  =======  =============  ====  ================

The run then repeats the case with the free entries exactly at
REPLAY_THRESHOLD, where the failed flit must draw a NAK, and one below it,
where it must draw a standard replay. Entry 5 is free in the first case and
holds the last NOP in the second, and each case runs with and without a
one-cycle pause before the failed flit, at x8 (s to s+5, one NOP, thresholds
9 and 10) and at x16 (s to s+9, three NOPs, thresholds 19 and 20).

Run window_full also stores a PAYLOAD flit s in order behind 25 NOP flits
received out of order, so that E jumps past them, and brings PAYLOAD flit s+32
to the pins 15 cycles after s. Its beat 0 leaves the engine within the hold
of the release of s (section 9), so the run requires it to be dropped with a
standard replay from it.

Run fabric_reset checks that a fabric reset that finds the link domain
running keeps WIDTH, REPLAY_THRESHOLD and QSPLIT. The links run at x8 with
REPLAY_THRESHOLD 9 and QSPLIT 0x3010 (CTRL 0x0903) when a fabric reset of one
or two cycles arrives in traffic. Software then does one of the following
before the link-reset status has arrived:

* it writes CTRL 0x0903 up to 2 fabric cycles after the reset ends and
  reads it back at once,
* up to 4 cycles after the reset ends, it writes CTRL 0x0902 and QSPLIT
  0x3010 and reads both back with back-to-back transfers, and then writes
  CTRL 0x0903,
* it writes QSPLIT 0x3030 in the first cycle after a one-cycle reset, reads
  it back, and enables the link in the usual way once the status has arrived.

Every read-back must give the kept values. Once STATUS shows the link
running, and again after traffic, CTRL and QSPLIT must read 0x0903 and
0x3010. After the first two kinds, the RSP class is held at the crossbar
while the partners spend all their RSP credits. More slots then wait than the
default split gives RSP, and every slot must arrive intact once the class is
released. A fabric reset that finds the link domain already in reset must
load the defaults.

Either check can be run alone (+test=nak_room or +test=config_hold). Neither
is among the twelve runs.

Runs workload, x8_stream and x4_phases print, for each link, the port's own
part of the credit round trip over their measured flits. It is counted in
link cycles from a flit's first lane word at the pins to the tx_credit_count
that returns its last slot, with the crossbar of section 13 returning each
credit in the cycle after its slot. The bench does not judge these values.

19.1 Runs
---------

The twelve runs are selected by +test and listed below.

=================  ======  ======================================================
Run                Width   Stimulus
=================  ======  ======================================================
workload           x16     NOP and IDLE fillers, then 352 full flits (figures
                           x16_cycles_per_flit and x16_latency_cycles, credit
                           round trip)
x8_stream          x8      gaps that start flits in every merge phase, then 80
                           flits per link (figure x8_cycles_per_flit, credit
                           round trip)
x4_phases          x4      every merge phase, 44 flits per link (figure
                           x4_cycles_per_flit, credit round trip), then four
                           rounds of a corrected, an uncorrectable and a
                           CRC-failed flit and a lost window on every link,
                           with no PHY word between flits, and a link reset
                           that clears the counters
fec_crc            x16     one to three corrected bytes, uncorrectable and
                           CRC-failed flits, corrections in the header and the
                           CRC bytes, a replay that is bad again
replay_load        x16     flit 100 fails under full load, with order and
                           latency after the replay (figures replay_*)
window_full        x16,    a lost window, a window stored behind a hole with the
                   x8      next flit on an entry within its hold, a late NAK
                           that fills the window, an in-order flit within the
                           hold after E jumps, a threshold above the window,
                           a failure after E jumps with NOP entries taken, and
                           free entries at and one below the threshold
                           (nak_room)
rwd_cross          all     request-with-data lines across beats and flits, and
                           slot-0 headers with data owed
class_hold         x4      two classes held at the crossbar while the rest flow
link_reset         x16     link resets of 10 and 1 cycles in traffic, pairs of
                           one-cycle resets, counter reads across them, credit
                           audit
fabric_reset       all     fabric resets of 10, 2 and 1 cycles in traffic,
                           fields kept through the short ones with software's
                           writes and read-backs just after them, RSP queues
                           filled at the kept split, defaults after a reset
                           with the link domain in reset, credit audit
                           (config_hold)
registers          all     register map, refused writes, the lock, a counter
                           clear in traffic, width changes, a loss with the
                           threshold at the window size
random +seed=7     x16     random errors, repeats, IDLE and type 3 flits and NAK
                           delays over a sequence wrap, and a hole with a bad
                           and a good copy of a stored flit
=================  ======  ======================================================

19.2 Mutants
------------

The mutant check of the engine partition draws from its RTL alone and runs the
twelve runs with every engine instance changed. The top's check draws from the
whole design. Each draw is named below: engine for the engine partition's, top
for the top's, and seed 2 for the top's draw with seed 2. Mutants proved
equivalent, or set aside by the check's rule for register-file pins, are
replaced by new draws and not counted. The table below gives the mutants
caught at commit 45218b5 for the engine and at commit e2be655 for the top,
whose draw changed with the sequence tracker's text in 8619e22 and then
holds mutant 94. The frozen RTL had renumbered the top's draw: its 28, 95,
102 and 109 are the 26, 95, 103 and 109 of the earlier draw, with the same
text.

======  =========  =========  ==============================
Draw    All        Control    Survivors
======  =========  =========  ==============================
engine  30 of 30   20 of 20   none
top     29 of 30   16 of 20   28, 94, 95, 102 and 109
======  =========  =========  ==============================

The top's draw at the frozen RTL first left mutant 21 alive
(merge_stage.sv:35, an OR output of engine 0's merge stage stuck at 0, beat
bit 410). The testbench then wrote each slot's tag (uid, slot and link) into
bits 8 to 47 as plain values, and uid stays small, so slot bits 17 to 47
never took both values in the workload and x8_stream runs. The tag is now masked with the slot's own
random bits 48 to 87, which leaves no bit of slots 1 to 14 constant in any
run, and the x8_stream run catches mutant 21.

Engine mutant 16 (release_blocked stuck at 0 in sequence_tracker.sv) lets
release_valid rise one cycle after beat 1 enters the output register. The
release still reaches the receive buffer no earlier than 16/W - 1 cycles before
beat 1, which the receive buffer allows (interface, section 4), so the window
data stay intact. The release and the end of its hold come two cycles early,
however, and run window_full now catches the mutant with the in-order flit on
a held entry after E jumps, which it accepts.

The mutants listed below survive the twelve runs. For each, the change was
traced through the RTL by hand, and every run passes with and without it on
the mutant netlist of its draw. The reasons are reasoning from the RTL and
this specification, not proofs.

=============  =========================  ============================================
Mutant         Change                     Reason no port shows it
=============  =========================  ============================================
seed 2, 96     sequence_tracker.sv:298,   As engine 16 above, with the release one
               handed term stuck at 0 in  or two cycles earlier and after beat 1.
               engine 1                   Engine 1 runs only at x4, where no run
                                          places a flit at the end of a hold.
top 28         header_decode.sv:39,       The register's output is inverted on its own
               credit_raw[3] output       hold path too, so it toggles every cycle
               inverted in engine 2       after its load. Its one reader samples it
                                          two cycles after the load, which sees the
                                          loaded value.
seed 2, 92     sequence_tracker.sv:190,   As top 28. The reader samples it 2 or 4
               flit_is_payload output     cycles after the load at x8 and x4, and
               inverted in engine 3       engine 3 never runs at x16.
top 94         sequence_tracker.sv:374,   Under the mutant hold_valid shifts through a
               hold_valid not cleared by  link reset and drains within RELEASE_HOLD
               the link reset in engine   cycles of its start, while held is cleared.
               1                          A stale bit could only clear a held bit set
                                          by a release after the reset, and the first
                                          release comes later than that, since its
                                          flit must first pass the lanes, the engine's
                                          pipeline and the three cycles after beat 1
                                          (section 9). Before 8619e22 the busy count
                                          took each expiry, and the mutant changed it.
top 95         sequence_tracker.sv:166,   window_empty is used only to bypass at x16,
               window_empty inverted in   which engine 2 never runs.
               engine 2
top 102, 109   read_allocator.sv:158, a   The term matters only when one queue has a
               cover term stuck           head both at or before the bank it serves
                                          and after it, or a head before bank 0. A
                                          queue has one head bank among its link's
                                          banks.
seed 2, 0      beat_hold.sv:65, slot 4    The slot that write_slot names holds the
               written without a beat in  oldest of five beats, which has left the
               engine 3                   engine by the edge at which a new beat could
                                          first be written there. The extra write is
                                          never read.
seed 2, 28     credit_ram.sv:17, bank 1   The macro reads every fabric cycle, so
               low macro read in every    xbar_slot_data bits [191:128] change while
               cycle                      lane 1 is idle. The interface gives no value
                                          for the data of an idle lane, so no check of
                                          it can be written.
=============  =========================  ============================================
