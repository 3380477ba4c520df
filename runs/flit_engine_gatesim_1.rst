==========================================
flit_engine gate-level simulation 1
==========================================

1. Run
======

The sign-off gate-level check (``signoff run --only gatesim``, signoff 1.6d,
3 threads) was run at commit 454b114 on the engine's synthesized netlist and
on the routed database of flit_engine_route_4. The configuration was
signoff/flit_engine.toml with its files pointed at those two databases and
nothing else changed. The synthesized netlist is that of the engine's RTL at
this commit, since its synthesis stamp equals the digest of the synthesis
inputs here. The routed database is the one of flit_engine_route_4 (1aa3c44),
which differs from the RTL in 48 registers (flit_engine_route_4, section 5).

Every item runs one of the twelve runs of section 19.1 of the specification
from three random starts and from all ones. The four engine instances are
the netlist, and the rest of the port is RTL.

2. Cause
========

The engine's first full sign-off run stopped every item at time zero or in
the first cycles, before the first reset had reached the receive buffer. Its
logs show RTL assertions of the receive buffer and the bench's own check of
idle links:

.. code-block:: text

   [0] %Error: repack_crossbar.sv:387: Assertion failed in kamenz_rxp_tb.dut.u_rx_buffer.u_repack_crossbar: 'assert' failed.
   [0] %Error: credit_release.sv:210: Assertion failed in kamenz_rxp_tb.dut.u_rx_buffer.u_rx_control.u_credit_release.unnamedblk15.unnamedblk16: 'assert' failed.
   ERROR 0.0 ns link cycle 1: transmit-layer output of idle link 3
   [1000] %Error: credit_read_side.sv:252: Assertion failed in kamenz_rxp_tb.dut.u_rx_buffer.u_credit_read_side: 'assert' failed.

Each of these assertions is guarded by the synchronized reset of its domain,
which a random start sets high until the synchronizer has sampled the pin, so
it judges random state. The transmit-layer monitor and the crossbar model
judged the ports from the first edge in the same way. On RTL every flop starts
at zero, which hid both.

3. Fix
======

The bench turns the assertions off at time zero and on again, and starts
judging the transmit-layer and crossbar ports, on the fabric edge that
releases fabric_rst_n at the end of the power-on reset. Both pins have then
been low for 16 fabric cycles. The later resets of runs link_reset and
fabric_reset are judged as before. The arrival-phase counts of x8_stream and
x4_phases and the fabric reset age were left to the random start and now
start at zero. Section 19 of the specification describes the power-on reset.

4. Results
==========

The items before and after the fix are compared below.

==================  =====================  =====================
Netlist             Before (route_4 run)   After (454b114)
==================  =====================  =====================
synthesized         0 of 12                12 of 12
final               0 of 12                0 of 12
==================  =====================  =====================

On the synthesized netlist all 48 simulations end with BENCH PASS and give
the figures of the RTL bench (x16 2.00, x8 3.99 and x4 8.05 cycles per flit,
x16 latency 28.89 cycles, replay latency 55.42 cycles).

On the final netlist every run now passes the power-on reset and fails later,
in the same way from all four starts, on a NAK that the model does not expect
for one of the first flits, followed by credit returns out of the model's
order:

.. code-block:: text

   ERROR 61.0 ns link cycle 62: link 0 NAK for 4, the model expected none
   ERROR 65.0 ns link cycle 66: link 0 credit return 539d out of the model's order
   BENCH FAIL 13 errors, first: link 0 NAK for 4, the model expected none

This is what the corrupted bits beat_data[127] and [913] of that database
would cause through the CRC check, as in the workload run of its power check.
It was not traced to those bits here. The final items are to be run again on
the next routed database.

5. Receive buffer and top
=========================

The same check was run on the synthesized netlists of the receive buffer and
of the top, made by ``make synth-rx_buffer`` and ``make synth-kamenz_rxp``
at 454b114 (3 threads). The receive buffer used
signoff/rx_buffer.toml as it stands. The top used signoff/kamenz_rxp.toml with
the Liberty and LEF views of both partitions taken from their placed
abstracts, because neither partition has routed views yet, and the top's
netlist simulates both partitions as RTL. Neither level is routed, so their
final items could not run and fail. The results are listed below.

==========  ===========  ===========  ===========================
Level       Synthesized  Final        Simulations
==========  ===========  ===========  ===========================
rx_buffer   12 of 12     not run      48 pass, figures as on RTL
kamenz_rxp  12 of 12     not run      48 pass, figures as on RTL
==========  ===========  ===========  ===========================

6. RTL checks
=============

The RTL bench, mutants and coverage of the top were run again at 454b114
with 3 threads. Every figure is that of 564fc95. The results are compared
below.

=====================  ================  ====================
Figure                 564fc95           454b114
=====================  ================  ====================
bench runs             12 pass           12 pass
x16 cycles per flit    2.00              2.00
x8 cycles per flit     3.99              3.99
x4 cycles per flit     8.05              8.05
x16 latency (cycles)   28.89             28.89
mutants, all           29 of 30          29 of 30
mutants, control       17 of 20          17 of 20
line coverage          100%              100% (1,413)
branch coverage        99.8%             99.8% (492 of 493)
=====================  ================  ====================

The survivors are the four of section 19.2 of the specification, under the
numbers 28, 95, 102 and 109 of this draw. The lock check found no locked
limits to compare with and was not judged.
