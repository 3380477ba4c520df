.. ==========================================================================
.. interface.rst : Kamenz-RXP ports, registers and access rules
.. ==========================================================================

=============================
Kamenz-RXP Interface
=============================

1 Conventions
=============

This document gives what is seen at the ports of kamenz_rxp, flit_engine and
rx_buffer and in the registers. Every port is active high unless its name ends
in _n. Per-link buses pack link k at the lowest bits first, for example
tx_ack_seq[10k +: 10]. Budgets are in ps in the func mode, counted from the mean
clock arrival at the registers, and are written max / min. Ports marked shift
are timed in the shift mode only. Every output is registered.

Sequence numbers are 10 bits. Link widths are coded 0 (four x4 links), 1 (two x8
links) and 2 (one x16 link). Classes are coded REQ 0, RWD 1 and RSP 2. Engine
beat actions are coded 0 drop, 1 bypass and 2 store.

2 kamenz_rxp
============

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports of the top are listed below.

============  =====  ===  ======  ======  =======================================
Name          Width  Dir  Clock   Budget  Meaning
============  =====  ===  ======  ======  =======================================
link_clk      1      in                   link clock from the PHY, 1.0 GHz
fabric_clk    1      in                   fabric clock, 1.1 GHz, asynchronous
                                          to link_clk
link_rst_n    1      in   async           link-domain reset
fabric_rst_n  1      in   async           fabric-domain reset
scan_en       1      in   shift           scan shift enable
test_mode     1      in   shift           holds clock gates open and the
                                          synchronized resets inactive
scan_in       92     in   shift           chain inputs (specification,
                                          section 16)
scan_out      92     out  shift           chain outputs
============  =====  ===  ======  ======  =======================================

2.2 PHY lanes
-------------

The lane ports are listed below. Lane l is on bits [64l +: 64] of phy_rx_data,
and lane byte j of a word is bits [8j +: 8], with byte 0 first in time. Only
the base lanes' valid and flit start are used (lane 0 at x16, lanes 0 and 8 at
x8, lanes 0, 4, 8 and 12 at x4). The valid and flit start inputs of every other
lane are never read.

==================  =====  ===  ========  ======  ================================
Name                Width  Dir  Clock     Budget  Meaning
==================  =====  ===  ========  ======  ================================
phy_rx_data         1,024  in   link_clk  350/0   lane words
phy_rx_valid        16     in   link_clk  350/0   lane word valid (invalid words
                                                  are skipped)
phy_rx_flit_start   16     in   link_clk  350/0   first lane word of a flit
==================  =====  ===  ========  ======  ================================

The byte order within a link is given in the specification, section 3. A flit
start inside a flit discards the partial flit, and nothing of it reaches the
credit buffers. Valid lane words outside a flit, from a reset or a flit's last
word until the next flit start, are ignored.

2.3 Transmit layer
------------------

The transmit-layer outputs are listed below. Each valid is a one-cycle pulse per
link, and each bus holds link k at the position given.

===================  =====  ===  ========  ======  ===================================
Name                 Width  Dir  Clock     Budget  Meaning
===================  =====  ===  ========  ======  ===================================
tx_ack_valid         4      out  link_clk  400/0   acknowledgement
tx_ack_seq           40     out  link_clk  400/0   [10k +: 10] every flit up to and
                                                   including this number is received
tx_nak_valid         4      out  link_clk  400/0   selective NAK
tx_nak_seq           40     out  link_clk  400/0   [10k +: 10] the one flit to resend
tx_replay_valid      4      out  link_clk  400/0   standard replay request
tx_replay_seq        40     out  link_clk  400/0   [10k +: 10] resend from this flit on
tx_credit_valid      4      out  link_clk  400/0   credits freed in the credit buffers
tx_credit_count      48     out  link_clk  400/0   [12k +: 12] = {RSP[3:0], RWD[3:0],
                                                   REQ[3:0]} slots drained by the
                                                   crossbar
tx_rx_credit_valid   4      out  link_clk  400/0   received credit return
tx_rx_credit         64     out  link_clk  400/0   [16k +: 16] = {byte 241, byte 240}
                                                   of the flit, unchanged
===================  =====  ===  ========  ======  ===================================

A received credit return is reported exactly once per NOP or PAYLOAD flit, when
the flit is first accepted (in order, or by its first out-of-order store).
Duplicate, discarded, bad and IDLE flits report none. Between link resets, the
sum of all tx_credit_count fields of a link and class equals the number of
slots of that queue sent on the crossbar port. A count above 15 in one cycle is
reported over more than one cycle. After a link reset, tx_credit_valid stays 0
until the link domain has seen the read side's link-reset echo set and then
clear (specification, section 12.2), and slots sent shortly before the reset
may go unreported, because the link partner takes back its credits at a link
reset.

2.4 Crossbar port
-----------------

The crossbar port is listed below. Slot lane i uses bits [128i +: 128] of
xbar_slot_data and [2i +: 2] of the link and class buses.

===================  =====  ===  ==========  ======  ==================================
Name                 Width  Dir  Clock       Budget  Meaning
===================  =====  ===  ==========  ======  ==================================
xbar_slot_valid      8      out  fabric_clk  410/0   lane i carries a slot
xbar_slot_data       1,024  out  fabric_clk  410/0   slot, first byte in bits [7:0]
                                                     (slot 0 of a flit has bits
                                                     [127:112] zero)
xbar_slot_link       16     out  fabric_clk  410/0   link of the slot
xbar_slot_class      16     out  fabric_clk  410/0   class of the slot
xbar_flush           4      out  fabric_clk  410/0   per link, port closed for a flush,
                                                     so the crossbar drops any
                                                     partial message of that link
xbar_credit_valid    12     in   fabric_clk  410/0   bit 3*link + class, credit return
xbar_credit_count    48     in   fabric_clk  410/0   [4i +: 4] credits returned with
                                                     bit i, 1 to 8
===================  =====  ===  ==========  ======  ==================================

Lane i carries only slots of credit bank i, so its link is fixed by the width:
0 at x16, i div 4 at x8 and i div 2 at x4. A slot is sent only against a
crossbar credit of its link and class, and a returned credit can carry a slot
granted in the cycle after the return arrives. The specified rates assume the
crossbar credit pool of the specification, section 10.3. The slots of one
(link, class) queue leave in the order in which the flits were accepted and
the slots stood in them, with the one exception below. Within one cycle they
are on increasing lanes in that order, and slots of a later cycle follow those
of an earlier one. Slots of different queues have no order between them. In
each cycle the read side first serves the queue of a link whose head bank
comes first among the link's banks, the lower class on a tie, and keeps no
other share between them.

Every RWD message leaves its queue as the header followed by its own four data
slots, with no other slot of the queue between them. After a reset or a flush
of its link, the first RWD slot is a header, and so is every fifth one after
it, so the crossbar finds message boundaries by counting. A RWD header in
slot 0 that arrives while k data slots of an earlier header are still owed (k
= 1 to 4) leaves directly after slot k of its own flit, which is the last of
that data (specification, section 7). All other slots keep flit order.

All four xbar_flush bits rise and fall together. When a flush starts, the slots
already granted leave first, and xbar_flush rises no earlier than the cycle
after the last of them, so a slot and a flush never share a cycle. When the port reopens,
xbar_flush falls in the cycle in which the first new slot can appear.

2.5 AHB-Lite slave
------------------

The AHB-Lite port is listed below. It serves the registers of section 5.

===============  =====  ===  ==========  ======  ==========================
Name             Width  Dir  Clock       Budget  Meaning
===============  =====  ===  ==========  ======  ==========================
ahb_hsel         1      in   fabric_clk  455/0   slave select
ahb_haddr        12     in   fabric_clk  455/0   byte address
ahb_htrans       2      in   fabric_clk  455/0   transfer type
ahb_hwrite       1      in   fabric_clk  455/0   write
ahb_hsize        3      in   fabric_clk  455/0   transfer size, 2 only
ahb_hwdata       32     in   fabric_clk  455/0   write data
ahb_hready       1      in   fabric_clk  455/0   previous transfer done
ahb_hrdata       32     out  fabric_clk  455/0   read data
ahb_hreadyout    1      out  fabric_clk  455/0   transfer done
ahb_hresp        1      out  fabric_clk  455/0   0 OKAY, 1 ERROR
===============  =====  ===  ==========  ======  ==========================

Every input is driven by BUFx2_ASAP7_75t_L and every output carries 4 fF.

3 flit_engine
=============

The engine runs on link_clk alone. Its ports are listed below. Inputs other
than out_ready are registered at the pin, and the engine never stalls its
input.

=====================  =====  ===  ========  ======  ==================================
Name                   Width  Dir  Clock     Budget  Meaning
=====================  =====  ===  ========  ======  ==================================
link_clk               1      in                     link clock
link_rst_n             1      in   link_clk  600/50  synchronized link-domain reset
scan_en                1      in   shift             scan shift enable
test_mode              1      in   shift             clock gates open
scan_in                16     in   shift             chain inputs
scan_out               16     out  shift             chain outputs
cfg_width              2      in   link_clk  600/50  link width, static
cfg_replay_threshold   6      in   link_clk  600/50  free entries below which a
                                                     standard replay replaces a NAK
in_valid               1      in   link_clk  600/50  beat present
in_last                1      in   link_clk  600/50  0 beat 0, 1 beat 1
in_beat                1,024  in   link_clk  600/50  beat as received
out_valid              1      out  link_clk  600/0   output beat present, held until
                                                     out_ready
out_ready              1      in   link_clk  600/50  merge slot for this engine
out_last               1      out  link_clk  600/0   0 beat 0, 1 beat 1
out_beat               1,024  out  link_clk  600/0   corrected beat
out_seq                10     out  link_clk  600/0   sequence number of the flit
out_action             2      out  link_clk  600/0   drop, bypass or store
out_good               1      out  link_clk  600/0   with beat 1, flit good (commit)
release_valid          1      out  link_clk  600/0   release a stored flit
release_seq            10     out  link_clk  600/0   flit to release
tx_ack_valid           1      out  link_clk  600/0   acknowledgement
tx_ack_seq             10     out  link_clk  600/0   new E - 1
tx_nak_valid           1      out  link_clk  600/0   selective NAK
tx_nak_seq             10     out  link_clk  600/0   E
tx_replay_valid        1      out  link_clk  600/0   standard replay request
tx_replay_seq          10     out  link_clk  600/0   E
tx_rx_credit_valid     1      out  link_clk  600/0   received credit return
tx_rx_credit           16     out  link_clk  600/0   R of the accepted flit
status_event           5      out  link_clk  600/0   one-cycle event pulses
=====================  =====  ===  ========  ======  ==================================

Beat 0 and then beat 1 of a flit enter at most one beat per cycle. A beat 0 that
follows a beat 0 replaces it, as the top's discard of a partial flit requires.
The corrected beats are loaded into the output register exactly 16/W cycles
apart (1 at x16, 2 at x8, 4 at x4), beat 0 first, and each is held until
out_ready. Beat 1 carries the action of beat 0, or drop when the verdict is
bad, and out_good. IDLE, type 3, NOP and bad flits leave with action 0 on both
beats and still use their merge slots. The cycles from beat 0 in the input
register to each beat in the output register are given below, counted from the
RTL.

=======  ======================  ======================
Width    Beat 0 in the output    Beat 1 in the output
         register                register
=======  ======================  ======================
x16      6                       7
x8       7                       9
x4       9                       13
=======  ======================  ======================

release_valid for a flit rises no earlier than three cycles after the cycle in
which out_ready takes its beat 1, and releases of one engine are at least one
flit time apart.

The status_event bits are listed below.

=====  ==================================================
Bit    Event
=====  ==================================================
0      corrected flit
1      FEC uncorrectable
2      CRC error (FEC correctable, CRC failed)
3      NAK sent
4      standard replay requested
=====  ==================================================

4 rx_buffer
===========

The receive buffer has ports on both clocks. They are listed below, with the
crossbar and AHB-Lite ports exactly as at the top (sections 2.4 and 2.5) but
with the partition budgets. Inputs reach a register within a few gates of the
pin.

=====================  =====  ===  ==========  ======  ===============================
Name                   Width  Dir  Clock       Budget  Meaning
=====================  =====  ===  ==========  ======  ===============================
link_clk               1      in                       link clock
fabric_clk             1      in                       fabric clock
link_rst_n             1      in   link_clk    600/50  synchronized link-domain reset
fabric_rst_n           1      in   fabric_clk  470/50  synchronized fabric reset
scan_en                1      in   shift               scan shift enable
test_mode              1      in   shift               clock gates open
scan_in                16     in   shift               chain inputs, 0 to 11 link,
                                                       12 to 15 fabric
scan_out               16     out  shift               chain outputs
merge_valid            1      in   link_clk    600/50  merged beat present
merge_link             2      in   link_clk    600/50  link of the beat
merge_last             1      in   link_clk    600/50  0 beat 0, 1 beat 1
merge_beat             1,024  in   link_clk    600/50  corrected beat
merge_seq              10     in   link_clk    600/50  sequence number
merge_action           2      in   link_clk    600/50  drop, bypass or store
merge_good             1      in   link_clk    600/50  with beat 1, flit good
release_valid          4      in   link_clk    600/50  per link, release a flit
release_seq            40     in   link_clk    600/50  [10k +: 10] flit to release
status_event           20     in   link_clk    600/50  [5k +: 5] engine events
cfg_link_enable        1      out  link_clk    600/0   LINK_ENABLE (the top holds the
                                                       link domain in reset while 0)
cfg_width              2      out  link_clk    600/0   WIDTH, static
cfg_replay_threshold   6      out  link_clk    600/0   REPLAY_THRESHOLD, static
tx_credit_valid        4      out  link_clk    600/0   as at the top
tx_credit_count        48     out  link_clk    600/0   as at the top
xbar_slot_valid        8      out  fabric_clk  470/0   as at the top
xbar_slot_data         1,024  out  fabric_clk  470/0   as at the top
xbar_slot_link         16     out  fabric_clk  470/0   as at the top
xbar_slot_class        16     out  fabric_clk  470/0   as at the top
xbar_flush             4      out  fabric_clk  470/0   as at the top
xbar_credit_valid      12     in   fabric_clk  470/50  as at the top
xbar_credit_count      48     in   fabric_clk  470/50  as at the top
ahb_* inputs                  in   fabric_clk  515/50  as at the top
ahb_* outputs                 out  fabric_clk  515/0   as at the top
=====================  =====  ===  ==========  ======  ===============================

The cfg_* outputs come from fabric_clk registers and are static in the link
domain, which is held in reset whenever they can change, except for up to
three link cycles in the case of specification 12.3. Their budget is
therefore against link_clk. All three follow the register block one fabric
cycle later, and cfg_link_enable clears in the first cycle of a fabric reset.
cfg_width and cfg_replay_threshold change only while cfg_link_enable is 0.

The receive buffer acts on link_rst_n and fabric_rst_n on the edge that
samples them, and an input transfer in the first cycle after either ends is
taken. Its logic behind the port registers leaves reset one cycle later, so
tx_credit_valid and xbar_slot_valid stay 0 and xbar_flush stays 1 for one cycle
more after its reset pin rises (specification, section 12.2).

The merged beats of one link arrive 16/W cycles apart, beat 0 first, and a
beat with merge_action bypass occurs at x16 only, with its beat 1 in the next
cycle. release_valid[k] for a flit must arrive no earlier than 16/W - 1 cycles
before that flit's beat 1 on merge_* (0 at x16, 1 at x8, 3 at x4), because the
release read reaches the beat-1 row 16/W cycles after it starts.
Releases of one link must be at least one flit time apart. The top delivers
every release at least three cycles after its flit's beat 1.

5 Registers
===========

5.1 Map
-------

The registers are listed below. Only word transfers (HSIZE = 2) are served.

============================  ==============  ======  ======================================
Offset                        Name            Access  Content
============================  ==============  ======  ======================================
0x000                         CTRL            rw      enable, width, replay threshold
0x004                         QSPLIT          rw      credit-buffer rows per class
0x008                         STATUS          ro      reset and flush state
0x00C                         COUNTER_CLEAR   wo      clears counters, reads 0
0x040 + 4*(5*link + event)    COUNTER         ro      32-bit event counter, 20 in all
                                                      (0x040 to 0x08C)
any other                     (unmapped)              reads 0, writes ignored, OKAY
============================  ==============  ======  ======================================

Reserved bits read 0 and ignore writes. A write to STATUS or to a COUNTER is
ignored with an OKAY response.

5.2 CTRL
--------

The CTRL fields are listed below.

=======  ==================  =======  ==================================================
Bits     Field               Default  Meaning
=======  ==================  =======  ==================================================
[0]      LINK_ENABLE         0        1 releases the link domain from reset, and 0 holds
                                      it in reset
[2:1]    WIDTH               2        0 x4, 1 x8, 2 x16 (a write of 3 leaves WIDTH
                                      unchanged)
[13:8]   REPLAY_THRESHOLD    6        fewest free window entries for a selective NAK
=======  ==================  =======  ==================================================

LINK_ENABLE is written by every CTRL write and cleared in the first cycle of a
fabric reset. WIDTH and REPLAY_THRESHOLD are written only while the lock is
open, which is while LINK_ENABLE is 0 and the synchronized link-reset status
is set before the write. A CTRL write that opens the link and changes the
fields in one transfer takes the fields, because the lock was open, and closes
the lock in the same cycle. A threshold above the window entries per link (32,
16 or 8) turns every NAK into a standard replay.

WIDTH, REPLAY_THRESHOLD and QSPLIT take their defaults only in a cycle of a
fabric reset in which the link-reset status is set, as at a power-on reset
that meets section 6 or in a fabric reset that begins while the link domain
is in reset or lasts until the status arrives. A fabric reset that ends before the status arrives keeps them.
After a fabric reset no field changes except by a write with the lock open,
and no field changes while LINK_ENABLE is 1. STATUS.LINK_IN_RESET reads 1 from
the fabric reset on, before that status arrives, so a field write made in that
gap is ignored. Software can confirm a field write by reading CTRL or QSPLIT
back, and the link runs with the fields read back before LINK_ENABLE is set.

5.3 QSPLIT
----------

The QSPLIT fields are listed below. They set the rows of every bank given to
each class queue, the same for every link.

=======  ==========  =======  =========================================================
Bits     Field       Default  Meaning
=======  ==========  =======  =========================================================
[7:0]    REQ_ROWS    32       rows for REQ, from row 0
[15:8]   RWD_ROWS    64       rows for RWD, from row REQ_ROWS
=======  ==========  =======  =========================================================

RSP takes the remaining 128 - REQ_ROWS - RWD_ROWS rows. A write whose
REQ_ROWS + RWD_ROWS exceeds 120, or with either field below 4, is refused and
leaves both fields unchanged, so every queue keeps at least 4 rows and RSP at
least 8. QSPLIT is written only while the lock of section 5.2 is open, and a
fabric reset keeps it or loads its defaults as it does WIDTH.

5.4 STATUS
----------

The STATUS fields are listed below. STATUS is answered at once in every state.

=======  ================  ======  =====================================================
Bits     Field             Reset   Meaning
=======  ================  ======  =====================================================
[0]      LINK_IN_RESET     1       the link domain is in reset (set one link
                                   cycle after the reset starts, held two link
                                   cycles past its end and synchronized to
                                   fabric_clk), or a fabric reset has cleared
                                   LINK_ENABLE and the link reset that follows has
                                   not yet been seen
[1]      FLUSH_ACTIVE      1       the crossbar port is closed for a flush
=======  ================  ======  =====================================================

FLUSH_ACTIVE is 1 from a fabric reset, and from the cycle after LINK_IN_RESET
rises, until 7 fabric cycles after LINK_IN_RESET falls.

5.5 Counters
------------

COUNTER i, at offset 0x040 + 4i with i = 5*link + event, counts the
status_event pulses of its link and event (section 3). The counters live in the
link domain, are cleared by a link reset, and wrap at 2^32. A read crosses to
the link domain by a request and acknowledge handshake, and HREADYOUT is low
until the value returns. Writing 1 to bit i of COUNTER_CLEAR clears counter i
through the same handshake, and a clear waiting beside a read is performed
first, so a counter read that follows a clear returns the count after the
clear. A COUNTER_CLEAR write while LINK_IN_RESET is 1 is ignored, because the
link reset holds the counters cleared.

5.6 Responses
-------------

The responses are listed below.

=========================================  ==================================
Transfer                                   Response
=========================================  ==================================
IDLE or BUSY, or HSEL low                  OKAY, no wait
HSIZE other than 2                         two-cycle ERROR, nothing written
write to a register                        OKAY, no wait (a COUNTER_CLEAR
                                           write while LINK_IN_RESET = 1 is
                                           ignored)
read of CTRL, QSPLIT, STATUS,              OKAY, no wait
COUNTER_CLEAR or an unmapped address
read of a COUNTER, link domain running     OKAY after the handshake
read of a COUNTER, LINK_IN_RESET = 1       OKAY, no wait, data 0
=========================================  ==================================

6 Resets at the ports
=====================

No port accepts a transfer while the logic behind it is in reset, and a transfer
in the first cycle after a reset ends is taken normally. The link-domain reset
is the AND of link_rst_n and LINK_ENABLE. Each domain's reset acts and releases
on the second edge of its own clock after the first edge that samples the change
of the pin or the enable. At power-on, fabric_rst_n must stay low, with both
clocks running, until at least 8 fabric cycles after link_clk first samples
link_rst_n low. A shorter power-on reset leaves WIDTH, REPLAY_THRESHOLD and
QSPLIT undefined. The table below gives what each interface does.

==================  ===================================  ===================================
Interface           Link-domain reset                    Fabric reset
==================  ===================================  ===================================
phy_*               ignored                              ignored (the link domain is held in
                                                         reset by LINK_ENABLE = 0)
tx_*                all valids 0                         all valids 0 once LINK_ENABLE = 0
                                                         has put the link domain in reset
xbar_slot_valid     0                                    0
xbar_flush          1 on every link                      1 on every link
xbar_credit_*       counted                              ignored, counters cleared
AHB-Lite            served, COUNTER reads give 0         HREADYOUT 1 and HRESP OKAY,
                    at once, COUNTER_CLEAR ignored       transfers ignored, LINK_ENABLE
                                                         cleared, other fields kept
                                                         unless the link-reset status
                                                         is set during the reset
                                                         (section 5.2)
==================  ===================================  ===================================

After a fabric reset, the link domain enters reset within three link cycles
of LINK_ENABLE clearing and stays there until software writes LINK_ENABLE = 1.
The crossbar port reopens 6 fabric cycles after LINK_IN_RESET falls, so
xbar_flush stays 1 until then. Credit release on tx_credit_* restarts only
after the link domain has seen the read side's link-reset echo set and then
clear.

7 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome is fixed
as the table below gives. Order is free where the table says so.

=========================================  ==================================================
Requests                                   Outcome
=========================================  ==================================================
counter increment and COUNTER_CLEAR in     the counter becomes 1, so no event is lost
one link cycle
write to WIDTH, REPLAY_THRESHOLD or        the fields are unchanged, while LINK_ENABLE in the
QSPLIT while the lock is closed            same CTRL write is taken. This includes a write
                                           after a fabric reset made before the link-reset
                                           status arrives.
loading of the defaults in a fabric        the write is taken if the lock is open, and the
reset and a field write in one cycle       defaults load again in any later cycle of the
                                           reset
slots of several classes of one link       all are written, one per link cycle, the
for one bank in one cycle                  older slot first and REQ, RWD, RSP within one
                                           age. Order within a queue is kept, and order
                                           between queues is free.
register write followed at once by a       the read returns the written value
read of the same register
COUNTER_CLEAR and a counter read           the clear is performed first
waiting together
window write and window read of one row    the read returns the old data. The tracker's
in one cycle                               RELEASE_HOLD of 12 cycles keeps a store out of a
                                           releasing entry, so this does not occur in
                                           operation.
RWD header in slot 0 while data slots of   the header leaves after the owed data slots,
an earlier header are owed                 which are slots 1 to k of its flit, and before
                                           its own four data slots
crossbar credit return and slot send on    both are counted, so the credit count rises by
one queue in one cycle                     the returned count and falls by the slots sent
status read while LINK_IN_RESET = 1        answered at once with the reset value (STATUS
                                           gives its live state, a COUNTER gives 0)
counter read pending when a link reset     ends with OKAY and data 0 once LINK_IN_RESET is
starts                                     seen, or with the count taken before the reset
                                           if that arrives first
credit return while a link's port is       counted, and the credits are used when the
closed                                     port reopens
two links releasing in one cycle           each reads its own macro pairs, which never
(x8, x4)                                   coincide
bypass and release at x16                  do not meet: bypass is used only while the
                                           window holds no entry
=========================================  ==================================================
