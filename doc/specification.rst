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
kamenz_rxp     top                 lane registers, unstripe, return merge,
                                   transmit-layer output registers, reset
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
engines in fixed turns. The receive buffer commits a flit's slots only on a
good verdict, either straight from the merge (bypass) or from the replay window
in sequence order.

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
beat 1 carries the credit return, CRC and FEC bytes.

3 Lane interface and unstripe
=============================

A link of W lanes with base lane B carries flit byte b on lane B + (b mod W) as
that lane's flit byte q = b div W. Lane flit byte q is in the flit's valid lane
word (q div 8), counting from 0 at flit start, at bits [8*(q mod 8) +: 8] of
the word. Byte 0 of a lane word is the earliest in time. The top uses only the base
lane's valid and flit start, because the lanes of one link arrive deskewed. A
flit start inside a flit discards the partial flit.

Lanes are registered at the pins (one cycle) and unstriped into one beat
register per engine (one cycle). The widths are summarized in the table below.

=======  =====  ===========  ==========  ===============  ==================
Width    Links  Base lanes   Engines     Valid cycles     Engine beat rate
                                         per flit
=======  =====  ===========  ==========  ===============  ==================
x16      1      0            0           2                1 per cycle
x8       2      0, 8         0, 2        4                1 per 2 cycles
x4       4      0, 4, 8, 12  0, 1, 2, 3  8                1 per 4 cycles
=======  =====  ===========  ==========  ===============  ==================

Link k is on engine k at x4. At x8, link 0 is on engine 0 and link 1 on
engine 2. At x16 engine 0 takes all sixteen lanes every cycle, so lanes 4 to 15
are gathered from the west along the south band (section 14).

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
slots and do not change the count.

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
                    carries the new E - 1.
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

A NAK is selective (it names E only) while at least REPLAY_THRESHOLD window
entries are free. With fewer free entries the tracker requests a standard
replay from E instead, because a selective NAK would have no room for the
flits that follow it during one round trip.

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
carries a tentative action and beat 1 the final action with the verdict. The
window obeys these rules:

* Bypass is used at x16 only, and only while the window holds no received or
  releasing entry. Beat 0 is staged in the receive buffer, and on a good
  beat 1 the flit goes straight to classification.
* At x16 with a non-empty window, and always at x8 and x4, in-order PAYLOAD
  flits are stored and then released.
* A beat is stored only into a free entry. Beat 0 of a flit that later turns
  out bad is tagged store only when its entry is free. It cannot overwrite a
  received, unreleased entry.
* Entries are released in sequence order, at most one per flit time
  (2 cycles at x16, 4 at x8, 8 at x4), as E advances.
* An entry stays busy for RELEASE_HOLD = 12 link cycles after its release.
  The release reads both rows of the entry within that time at all widths,
  and a new store into the entry cannot meet an unfinished read.

A release at x16 reads one beat per cycle. At x8 and x4 each link reads 8/L
slot positions per cycle (L links), 4 or 2 macro pairs, and the links are
staggered so that they read disjoint macro pairs in each cycle. Each macro
has a read address of its own for this. A flit at x4 therefore takes eight read
cycles, which RELEASE_HOLD covers.

NOP and IDLE flits store no beat, so a backlog in the window drains during
their flit times. Release cannot outrun arrival at line rate.

10 Credit buffers
=================

10.1 Organization
-----------------

The credit buffers are 16 two-port 128x64 macros arranged as 8 banks of one
macro pair. A bank row holds one 128-bit slot, so the buffers hold 1,024 slots.
The write port runs on the link clock and the read port on the fabric clock.
The depth is the parameter CREDIT_DEPTH, 128 rows as built, and 64 to 128 rows
are acceptable after trial synthesis without change to the sustained rate.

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

10.2 Write buffers
------------------

Slots of different classes in one beat can want the same bank, so each bank
has a first-in first-out write buffer of WRITE_BUFFER_DEPTH = 4 slots. Order
within a queue is kept, and the order between queues is free.

The depth is derived as follows. Let B = 8/L be the number of banks a link
owns. The link delivers at most B slots per cycle, one beat at x16 and B slot
positions of a release at x8 and x4. Any n consecutive slots of one queue put at
most ceil(n/B) <= (n + B - 1)/B writes into one bank. Over any W cycles the
three queues of the link deliver at most B*W slots, so one bank receives at
most W + 3 - 3/B writes and retires W. Taking W as the length of the bank's
busy period, the slots waiting at once, including those arriving in the current
cycle, number at most (W + 3 - 3/B) - (W - 1). The result for each width is
given below.

=======  ======  =======================  ==================  =========
Width    B       Writes to one bank in    Most slots waiting  Depth
                 any W cycles             at once
=======  ======  =======================  ==================  =========
x16      8       at most W + 2            3                   4
x8       4       at most W + 2            3                   4
x4       2       at most W + 1            2                   4
=======  ======  =======================  ==================  =========

The buffer does not fill, and the write side does not stall the window or the
merge.

10.3 Read side and crossbar credits
-----------------------------------

The read side sends up to eight slots per fabric cycle on crossbar lanes 0 to 7.
Each bank is read at most once per cycle, each queue is read in slot order, and
a slot is sent only against a crossbar credit. The crossbar credits are kept
per link and class. A credit return adds its count (1 to 8), and each slot sent
subtracts one. These counters are reset by a fabric reset alone, because the
crossbar grants its credits again after a fabric reset, and they keep counting
while a link's port is closed.

The crossbar port carries 8 slots per fabric cycle, or 8.8 slots per ns. At x16
a full load is 15 slots every 2 ns, or 7.5 slots per ns, so the port has a
margin of 17%.

10.4 Credits released to the transmit layer
-------------------------------------------

The link domain derives, per link and class, the number of slots the crossbar
has drained from the synchronized read counts, and reports them on
tx_credit_valid and tx_credit_count in each cycle in which any is nonzero.

10.5 Selective macro enables
----------------------------

A credit-buffer write enables only the two macros of its bank, and a release
read at x8 and x4 enables only the macro pairs holding the slot positions read
in that cycle. Macros not touched by an access stay disabled. This carries
over the selective access of Architectural Improvements for Low-power Processor
Cache, chapter 3 (Selective Word Reading), in which only the part of a cache
block that a request needs is activated.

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

==========================  ===============  =======================  =======
Signals                     Direction        Scheme                   Bound
==========================  ===============  =======================  =======
write counts (24 x 8 bits)  link to fabric   Gray, two flops          909 ps
read counts (24 x 8 bits)   fabric to link   Gray, two flops          1000 ps
link-reset status           link to fabric   two flops                909 ps
flush handshake             fabric to link   two flops                1000 ps
flush handshake             link to fabric   two flops                909 ps
counter request and clear   fabric to link   request, two flops       1000 ps
counter acknowledge         link to fabric   two flops                909 ps
counter value               link to fabric   held until acknowledge   909 ps
configuration fields        fabric to link   static (section 12.3)    1000 ps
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

A reset of either domain flushes all credit queues by a handshake between the
domains:

#. The read side closes the crossbar port. xbar_slot_valid is held 0,
   xbar_flush is asserted and credit release to the transmit layer stops.
#. Both sides clear their counts and synchronizer stages.
#. The port reopens only after each side has seen the other side's reset end.

No count changes while the other side is open. Because the link domain has one
reset, all links are affected and all four xbar_flush bits are asserted
together. The crossbar drops any partial message of a link whose xbar_flush is
asserted.

A link reset alone (link_rst_n low, or LINK_ENABLE cleared) keeps all
registers and the crossbar credit counters, clears the engines, the window, the
owed counts, the write side and the status counters, and closes the crossbar
port until the link domain leaves reset. While the synchronized link-reset
status is set, the register block answers a counter read at once with 0, and a
counter read already pending when a link reset starts ends at once with 0. The
AHB-Lite port therefore never waits on a domain in reset.

A fabric reset alone returns all registers to their defaults, which clears
LINK_ENABLE and so holds the link domain in reset until software sets it again.
The crossbar credit counters, the read side and the register block are cleared.

12.3 Configuration lock
-----------------------

WIDTH, REPLAY_THRESHOLD, REQ_ROWS and RWD_ROWS take effect only while
LINK_ENABLE is 0 and the link domain reports reset (STATUS.LINK_IN_RESET = 1).
A write to them at any other time is ignored. A CTRL write that sets
LINK_ENABLE and new field values together takes the fields, because the lock
condition held before the write, and locks them in the same cycle. The fields
therefore cross to the link clock as static signals, and their crossing is
timed against a bound of one link period with no hold check.

13 Latency and throughput
=========================

At x16, with no hole pending and an empty window, a flit's last slot is written
into its class buffer at most 20 link cycles after the flit's first lane word
reaches the pins. The allocation is given below.

=================================================  ============  ======
Stage                                              Level         Cycles
=================================================  ============  ======
Lane input register                                kamenz_rxp    1
x16 gather and unstripe                            kamenz_rxp    1
Second beat behind the first                       link          1
Engine, input register to verdict with beat 1      flit_engine   8
Return merge into the receive-buffer input         kamenz_rxp    1
register
Classify, repack, write buffer and macro write     rx_buffer     6
Margin, of which one cycle may become a gather                   2
station
Total                                                            20
=================================================  ============  ======

The testbench reports this latency to the crossbar port (figure
x16_latency_cycles), which adds the clock crossing and the read side to the path
above and so bounds it from above.

The sustained throughput is given below. It is measured at the crossbar port
with the crossbar returning credits at full rate (figures x16_cycles_per_flit
and x4_cycles_per_flit), and it holds for any CREDIT_DEPTH from 64 to 128.

=======  ==========================  =========================  =============
Width    Flit time per link          Slot positions read per    Port total
                                     link and cycle
=======  ==========================  =========================  =============
x16      2 link cycles               8                          1 beat/cycle
x8       4 link cycles               4                          1 beat/cycle
x4       8 link cycles               2                          1 beat/cycle
=======  ==========================  =========================  =============

One beat per link cycle is 1,024 Gb/s, the rate of sixteen lanes at 64 GT/s.

14 Floorplan
============

14.1 Outline
------------

The outline is a 5:1 strip between the PHY's lane interface on the south edge
and the transmit link layer on the north edge. The crossbar and AHB-Lite connect
on the east short edge, and the scan ports sit on the west edge. The sizes below
are the first floorplan, derived from the planned cell counts and from the
engine's beat-hold flops. It is redrawn from the first synthesis, and the
outline is fixed at RTL freeze.

================  ===========  =======================================  ==================
Region            Level        Place                                    First size (um)
================  ===========  =======================================  ==================
South band        kamenz_rxp   whole south edge                         725 x 29
u_engine3 to      flit_engine  west to east, above the south band       128 x 74 each
u_engine0
North band        kamenz_rxp   north edge, west end to the receive      545 x 38
                               buffer
u_rx_buffer       rx_buffer    east end, south band to north edge       180 x 114
Die               kamenz_rxp                                            725 x 145
================  ===========  =======================================  ==================

Utilization is standard-cell area over the core area less macros and their
halos, 52% to start in both partitions. Channels between partitions are at most
12 um and hold no logic. With four engines of 128 um and the receive buffer of
180 um, the four channels west of the receive buffer are about 8 um each. The
bands and an engine take 141 um of the 145 um height, which leaves about 4 um
for the channels between the engines and the bands.

14.2 Bands
----------

The top routes M1 to M7 and the partitions M1 to M6, so the top can cross a
partition only on M7, which runs north to south. East-west buses at the top
therefore run in bands on M4 (48 nm pitch) and M6 (64 nm pitch), which together
give 36.5 tracks per um of band height. The bands are sized for 75% use of those
tracks, as the table below derives.

===========  ==============================================  =====  ========
Band         Widest crossing                                 Nets   Height
===========  ==============================================  =====  ========
South        x16 gather of lanes 4 to 15 at the engine 1     792    29 um
             to engine 0 boundary
North        merged return beat with link, last, sequence,   1,040  38 um
             action and good
===========  ==============================================  =====  ========

The north band has room for one merged bus only, so the merge select must be
placed along the band, with each engine's output joining the bus at its own
position. Four separate engine buses would need about three times the tracks at
the engine 1 to engine 0 boundary. The south band also holds the 1,024 lane
flops and the beat registers. Band heights are confirmed from the global-route
congestion map of the first top placement.

14.3 Lanes
----------

The lanes are spread along the south edge at the PHY's pitch, about 45 um per
lane, with lane 0 at the east end. Lanes 0 to 3 therefore lie under the receive
buffer, and the south band runs the whole length of the die so that the top can
register them and carry them west to engine 0. The x16 gather from lane 15 at
the west end to engine 0 spans about 450 um, for which one margin cycle of the
latency budget may become a pipeline station.

14.4 Engines
------------

An engine is about 128 x 74 um (9,500 um2). At 52% it holds about 4,900 um2 of
cells, of which the beat hold at x16 (about 5,000 scan flops) takes about
1,800 um2. The engine is sized from these flops rather than from its cell
estimate. Beat input pins (about 1,100) are on the south edge and beat output,
acknowledgement and status pins (about 1,200) on the north edge, on M5 with M3
where M5 is full. M5 gives about 2,670 tracks along a 128 um edge. Two spare
groups are placed beside the sequence tracker (section 17).

14.5 Receive buffer
-------------------

The receive buffer is about 180 x 114 um (20,500 um2). The 16 window macros
(8.36 x 28.0 um each) stand in one row along its north edge and the 16 credit
macros (8.36 x 33.6 um each) in one row along its south edge. Each row is
133.8 um of macros, and the remaining 46 um give one pin channel of about
5.8 um to each of the eight macro pairs. The macros alternate R0 and MY, so
the pins of both macros of a pair face the shared channel. All signal pins are
on M4 at the macro's side, and the macros block only M1 to M4, so the nets of a
pair (about 290 with the write masks tied) leave on M3 in the channel and M5
over the macros.

The rows leave a band of about 52 um between them for the classifier, repack
crossbar, write buffers, read side and register block, so no net crosses a
macro. The core less macros is about 12,300 um2, which at 52% holds about
6,400 um2 of cells. The merged beat enters the west edge beside the window row,
and the crossbar port leaves the east edge beside the credit row.

Each macro input needs about 50 ps of hold at every corner. The macros' clock
pins are tapped early from the register tree, and the remaining hold is fixed
with the platform's delay cells, which the flow frees for this.

14.6 Power grid
---------------

M8 and M9 carry power at the top. Partition grids end on M6, with M1 and M2
rails and M5 and M6 straps, and their supply pins are the M6 straps, which the
top reaches through M7 via stacks. Each rail is fed at bump sites on a 50 um
pitch, which are the power sources for IR-drop analysis. The static IR-drop
limit of 3% per rail is shared as 0.5% inside each partition and 2.5% at the
top, because the drops of the levels add. Each SRAM macro counts at 2 mW, and
the 32 macros draw 64 mW on about 0.02 mm2 of the receive buffer, and straps are
widened or bumps added over it.

14.7 Clock trees
----------------

The link clock enters on the south edge between engines 1 and 2, and the top
tree balances it to the engines' and the receive buffer's clock pins, allowing
for each partition's insertion delay. The fabric clock enters on the east edge
and serves the receive buffer's read side and the register block. SRAM clock
pins are left out while the tree is built and join the register tree
afterwards.

14.8 Cells per level
--------------------

The planned cells per level are given below with the ceiling locked for each
level. The figures are corrected after the first synthesis, and no logic is
added or removed to meet them.

==========================  ===========  ========  ================
Level                       Estimate     Ceiling   First synthesis
==========================  ===========  ========  ================
flit_engine (each)          22,000       44,000    pending
rx_buffer                   18,000       36,000    pending
kamenz_rxp own cells        14,000       28,000    pending
==========================  ===========  ========  ================

The engine's beat hold makes it likely to exceed its estimate.

15 Partition port budgets
=========================

Every partition pin is registered on the partition side, by an input register or
an output register right at the pin, so the top takes the wire between levels.
Budgets are in ps in the func mode, counted from the mean clock arrival at the
registers, with 30 ps setup and 8 ps hold uncertainty at all levels.

On the link clock the budget at each partition pin is 600 ps. The partition
keeps 1000 - 600 - 30 = 370 ps for its pin register's clock-to-output or setup
and the stub to the pin. The top keeps 600 ps for its own register, the band
wire and the repeaters. The longest such wire runs from u_engine3's north edge
to the merge register beside the receive buffer, about 480 um.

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
link_rst_n
flit_engine outputs                    link_clk                 600 / 0
rx_buffer merge_*, release_*,          link_clk      600 / 50
status_event, link_rst_n
rx_buffer tx_credit_*, cfg_*           link_clk                 600 / 0
rx_buffer xbar_*, fabric_rst_n         fabric_clk    470 / 50   470 / 0
rx_buffer ahb_*                        fabric_clk    515 / 50   515 / 0
kamenz_rxp phy_*                       link_clk      350 / 0
kamenz_rxp tx_*                        link_clk                 400 / 0
kamenz_rxp xbar_*                      fabric_clk    410 / 0    410 / 0
kamenz_rxp ahb_*                       fabric_clk    455 / 0    455 / 0
=====================================  ============  =========  =========

The top's xbar_* and ahb_* inputs have a minimum of 0 ps at its pins, so the
top must give the rx_buffer inputs at least 50 ps through its port buffer and,
where that is short, through hold buffers of its own. The cfg_* outputs cross to
the link clock as static signals (section 12.3). Top-level inputs are driven
by BUFx2_ASAP7_75t_L, outputs carry 4 fF, and each top-level port has a
buffer in the top. Flat timing with extracted parasitics across both levels is
the final check of these budgets.

16 Scan and clock gating
========================

Every flop is a scan flop (ASAP7 SDFH). Chains are kept per clock domain, about
600 flops each, and each chain has a scan_in and scan_out port at each level.
The chain counts are given below.

==============  ===========  =============  ===============
Level           link_clk     fabric_clk     Top-level ports
==============  ===========  =============  ===============
flit_engine     16           0              64 (four copies)
rx_buffer       12           4              16
kamenz_rxp own  7            1              8
Total                                       88
==============  ===========  =============  ===============

No chain ends on a synchronizer's first stage. The SDFH QN output inverts the
chain wherever it is used. The scan ports are declared in the RTL at all
levels, with outputs tied low until the flow stitches the chains. scan_en and
test_mode otherwise reach only the clock gates and the reset synchronizers.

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
