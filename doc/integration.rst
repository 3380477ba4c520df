.. ==========================================================================
.. integration.rst : Kamenz-RXP integration notes for the chip
.. ==========================================================================

==============================
Kamenz-RXP Integration Notes
==============================

1 Design
========

Kamenz-RXP is the receive port of one x16 CXL flit-mode link, hardened once
and placed sixteen times in the switch. It takes the PHY's sixteen lanes,
corrects, checks and sequences the flits, reports acknowledgements, NAKs,
replay requests and credits to the local transmit layer, and hands the
protocol slots to the crossbar from per-link, per-class credit buffers. The
ports, registers and transfer timing are given in Kamenz-RXP Interface, and
the design in Kamenz-RXP Receive Port Specification. The notes below give
what the blocks around the port and the software must do.

The port's place in the chip is summarized in the table below.

=====================  =====================================================
Item                   Value
=====================  =====================================================
Outline                999.0 x 199.8 um (5:1), fixed at RTL freeze
South edge             PHY lanes, link_clk between engines 1 and 2
North edge             transmit-layer outputs
East edge              crossbar port, AHB-Lite, fabric_clk, fabric_rst_n
West edge              scan ports
Routing                M1 to M7 inside the port, M8 and M9 for power
Power                  bump sites on a 50 um pitch over the port, static
                       IR drop of at most 3% per rail inside the port
=====================  =====================================================

2 Transmit layer
================

The tracker sends one NAK or standard-replay request for each value of its
expected sequence number, and it relies on the transmit layer for the rest of
the replay protocol. The rules that the transmit layer must follow are listed
below. The findings named are those of the specification's protocol model
(section 18.4).

====  ========================================  ==========================================
Rule  Requirement                               Reason
====  ========================================  ==========================================
T1    Keep a replay timer per link, and         A lost NAK, a replayed flit that is
      restart a standard replay from the        corrupted again, or a corrupted IDLE flit
      oldest unacknowledged flit when it        otherwise stops the link (finding 1).
      expires.
T2    Keep at most 512 flits unacknowledged     A stale copy that lags the expected number
      per link.                                 by more than 512 is taken for a new flit
                                                (finding 4).
T3    Ignore a NAK or replay request that       A corrupted IDLE flit makes the tracker
      names the next sequence number not yet    name its expected number, which the
      sent.                                     transmitter may not have sent yet.
T4    Carry acknowledgements, NAKs and replay   The tracker never repeats them, and the
      requests to the partner in order and      models assume a return path that neither
      without loss, under its own replay.       loses nor reorders.
T5    Return credits to the partner from        Only slots drained by the crossbar are
      tx_credit_valid and tx_credit_count.      counted, per link and class.
T6    Take tx_rx_credit as the partner's        It is reported once per accepted NOP or
      credit return for the local transmit      PAYLOAD flit and never for a replayed
      direction.                                copy.
T7    After a link reset, give the partner at   The partner's credits are set again by the
      most the slots of each queue, and expect  link reset, and slots drained just before
      no tx_credit_valid until the flush has    it may go unreported.
      ended.
====  ========================================  ==========================================

An acknowledgement covers every flit up to and including tx_ack_seq. A
tx_credit_count field holds at most 15 slots, and a larger sum arrives over
the following cycles. Every output is registered on link_clk with a budget of
400 ps, and every valid is a one-cycle pulse.

A queue holds REQ_ROWS, RWD_ROWS or the remaining rows of each of the link's
banks, 8/L banks for L links. The slots per link and class with the default
split (QSPLIT reset value, 128 rows per bank) are given below.

=======  =====  =====  =====
Width    REQ    RWD    RSP
=======  =====  =====  =====
x16      256    512    256
x8       128    256    128
x4       64     128    64
=======  =====  =====  =====

Flits of mixed classes reach the crossbar at the flit rate. A class alone does
so only while its queue holds the slots of one credit round trip, which
includes the partner's return of tx_credit_count (specification, section 13).
With the default split only RWD does so at x8 and x4, and REQ or RSP alone
keeps up with 112 slots per link at x4 and 192 at x8.

3 Crossbar
==========

The crossbar drains up to eight slots per fabric cycle against credits it
grants per link and class. The port has no ready input, so credits are the
only flow control. The rules that the crossbar must follow are listed below.

====  ========================================  ==========================================
Rule  Requirement                               Reason
====  ========================================  ==========================================
X1    Grant at least 32 and at most 1,023       A credit comes back to the port's
      credits per link and class, and return    allocator 5 fabric cycles after the grant
      each credit in the fabric cycle after     that used it. The x16 rate of flits of
      its slot arrives.                         mixed classes is measured with 32, and
                                                flits full of one class need 40
                                                (specification, section 13). The port's
                                                credit counters are 10 bits wide.
X2    Return at most 8 credits per link and     xbar_credit_count carries 1 to 8 for each
      class in one cycle.                       asserted bit of xbar_credit_valid.
X3    After a fabric reset, grant the whole     The port's credit counters are cleared by
      pool again, with the first credits        the fabric reset. Credits sampled on the
      sampled no earlier than the second        edge that first sees fabric_rst_n high and
      fabric edge after the edge that first     on the edge after it are ignored.
      samples fabric_rst_n high.
X4    Keep the credits through a link reset.    The port's counters are cleared only by a
                                                fabric reset. Slots already granted leave
                                                before xbar_flush rises, and their credits
                                                come back by the normal return.
X5    Count the RWD data slots after each RWD   Data slots carry no format, so message
      header per link, four per header, to      boundaries can be found only by counting.
      find message boundaries.
X6    On xbar_flush of a link, drop any         The rest of a message that was cut by the
      partial message of that link and clear    flush never comes.
      its count.
====  ========================================  ==========================================

Counting alone holds in every case. A RWD header in slot 0 of a flit can stand
between the data slots of a RWD header near the end of the previous flit
(specification, section 7), and the port then writes it to the queue behind
the data still owed, so every RWD message leaves the port as a header and
four data slots (specification, section 10.6).

Lane i carries only slots of credit bank i, so its link follows from the
width. Slots of one link and class arrive in order, on increasing lanes within
a cycle. The crossbar port is timed with 410 ps in and out on fabric_clk.

4 PHY
=====

The port reads only the base lane's valid and flit start for each link, so
the PHY must deliver the lanes of a link already aligned. The rules are listed
below.

====  ========================================  ==========================================
Rule  Requirement                               Reason
====  ========================================  ==========================================
P1    Deskew and descramble the lanes, and      Lane words are taken on the base lane's
      give every lane of a link its word in     valid alone.
      the same cycle.
P2    Drive phy_rx_valid and phy_rx_flit_start  The other twelve lanes' valid and flit
      on the base lanes (lane 0 at x16, lanes   start inputs are never read.
      0 and 8 at x8, lanes 0, 4, 8 and 12 at
      x4).
P3    Assert flit start with the first lane     A flit start inside a flit discards the
      word of every flit.                       partial flit.
P4    Put the earliest byte of a lane word in   The unstripe takes byte 0 first.
      bits [7:0].
====  ========================================  ==========================================

The lanes are timed with 350 ps of input delay on link_clk. Their pins are
spread along the south edge at 56.95 um per lane, with lane 0 at the east end.

5 Software
==========

Configuration and status sit behind AHB-Lite on fabric_clk. WIDTH,
REPLAY_THRESHOLD and QSPLIT can be written only while LINK_ENABLE is 0 and
the port has seen its link domain in reset. After a fabric reset that status
arrives a few cycles after LINK_ENABLE has cleared, and a field write made
before it is ignored, so the sequence reads the fields back. No field
changes after the read-back of step 2, so the link runs with the fields read
back. The sequence to bring a link up is given below.

======  ====================================================================
Step    Action
======  ====================================================================
1       Write CTRL with LINK_ENABLE 0 and the wanted WIDTH and
        REPLAY_THRESHOLD, and write QSPLIT.
2       Read CTRL and QSPLIT back, and repeat step 1 until they hold the
        written values.
3       Write CTRL with LINK_ENABLE 1 and the same fields.
4       Read STATUS until LINK_IN_RESET is 0. The crossbar port opens when
        FLUSH_ACTIVE falls, 7 fabric cycles after LINK_IN_RESET falls.
======  ====================================================================

To change the width or the queue split, software writes CTRL with
LINK_ENABLE 0, reads STATUS until LINK_IN_RESET is 1, and then follows the
sequence above. The link partner must be brought down with the link, because
the link reset flushes every queue of every link.

A fabric reset and a link reset do the following.

=========================  ==================================  ==================================
Item                       Fabric reset                        Link reset alone
=========================  ==================================  ==================================
LINK_ENABLE                cleared, and the link domain        kept
                           enters reset within three link
                           cycles
Configuration fields       kept, or the defaults (x16, 6, 32   kept
                           and 64 rows) if the link-reset
                           status is set during the reset
Event counters             cleared by the link reset that      cleared
                           follows
Credit queues              flushed on every link               flushed on every link
Crossbar credit counters   cleared, the crossbar grants        kept
                           its pool again
STATUS                     LINK_IN_RESET and FLUSH_ACTIVE      LINK_IN_RESET reads 1 during
                           read 1 until the link is enabled    the reset, and FLUSH_ACTIVE
                           again                               until the port reopens
AHB-Lite                   OKAY with no wait, COUNTER reads    served, COUNTER reads give 0
                           give 0                              at once
Software                   runs the enable sequence again      nothing, the port reopens
                                                               by itself
=========================  ==================================  ==================================

6 Clocks and resets
===================

The two functional clocks are asynchronous to each other, and each reset is
synchronized inside the port. The clock and reset pins are listed below.

=============  ==================================================================
Pin            Requirement
=============  ==================================================================
link_clk       1.0 GHz from the PHY, 100 MHz scan clock in the shift mode
fabric_clk     1.1 GHz, asynchronous to link_clk, 100 MHz scan clock in the
               shift mode
link_rst_n     asynchronous, active low. The link domain is reset by it or by
               LINK_ENABLE = 0.
fabric_rst_n   asynchronous, active low. At power-on it stays low for the
               least length of interface section 6.
test_mode      1 in the shift mode. It holds the clock gates open and the
               synchronized resets inactive.
scan_en        1 in the shift mode
=============  ==================================================================

Every flop resets synchronously. Each reset acts and releases on the second
edge of its own clock after the first edge that samples the change at the
pin, and a transfer in the first cycle after the release is taken normally.
No port accepts a transfer while the logic behind it is in reset.

7 Scan
======

Every flop is a scan flop, and chains are kept per clock. The top has 92
scan_in and scan_out ports, which carry the chains listed below.

==============  ==========  ==========  =========================================
Level           link_clk    fabric_clk  Top-level ports
==============  ==========  ==========  =========================================
flit_engine     16 each     0           0 to 63, u_engine k at 16k to 16k+15
rx_buffer       12          4           64 to 79, fabric chains 76 to 79
kamenz_rxp own  11          1           80 to 91
==============  ==========  ==========  =========================================

The top's own chains are not yet as listed. Its placement stitches 7
link-clock chains on ports 80 to 86 and one fabric-clock chain on port 87, and
ports 88 to 91 carry no chain, with scan_out tied low (design review, finding
AR-6, open). The scan flop's QN output inverts the chain wherever it is used,
so the inversion of each chain must be taken from the stitched netlist. Chains
are shifted at 100 MHz with scan_en and test_mode at 1. No shift simulation
through the chains has been run yet.

8 Hand-off views
================

The Makefile builds the views of each level from the checkout. The views and
whether the Makefile has a target for them yet are listed below. The partition
views come from placed databases with estimated parasitics, and those of
rx_buffer rest on the register files' typical-only timing views, so any timing
taken from them is an estimate.

==================================  =======================================  ===========
View                                Source                                   Target
==================================  =======================================  ===========
Netlist after synthesis             make synth-LEVEL, every level            exists
LEF of a placed partition           make abstract-LEVEL                      exists
Liberty, slow and fast, placed      make abstract-LEVEL                      exists
Liberty, typical, placed            named in the top's sign-off              planned
                                    configuration
SDC by level and mode               constraints/, func and shift             in the
                                                                             checkout
Port budgets                        Kamenz-RXP Receive Port Specification,   in the
                                    section 15                               checkout
Routed netlist, SPEF, LEF, Liberty  routing of each level                    planned
GDS of each partition and the top   routing and finishing of each level      planned
ECO'd engine database and patch     ECO of the engine                        planned
==================================  =======================================  ===========

So far the engine has been placed and routed globally, the receive buffer has
been taken through its floorplan, and the top has not been placed. No view is
from a signed-off design.
