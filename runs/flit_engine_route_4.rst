==========================================
flit_engine routing 4
==========================================

1. Run
======

Commit 1aa3c44, from synthesis through detailed routing, fill, the final
report and GDS, 8 threads, in a worktree of that commit on a machine that
was running other flows. ``make grt-flit_engine`` was run first and judged,
then ``make route-flit_engine``. Every repair from placement on kept 20% of
the slew limit and 40 ps of setup in hand (section 4 of flit_engine_route_3).
The stage times are listed below.

===================  ==========  ==========
Stage                Time (min)  Peak (GB)
===================  ==========  ==========
Synthesis            4           0.8
Floorplan            3           0.8
Placement            20          1.2
Clock tree           6           1.3
Global route         18          2.3
Detailed route       125         21.5
Fill and report      8           2.2
===================  ==========  ==========

Synthesis gave 45,472 cells. The placer reports a design area of
8,537 um2 (55%).

2. Clock tree and global route
==============================

The tree and the restitch by clock leaf behaved as in flit_engine_route_2:

.. code-block:: text

   [INFO FLW-0795] scan restitch: link_clk, 8736 flops of 16 chains on 704 clock leaves
   [INFO FLW-0796] scan restitch: 699 hops between leaves, 0 of them into a later leaf
   [INFO RSZ-0032] Inserted 36 hold buffers.

Setup repair after the tree ended at +14.6 ps. Global routing reached zero
overflow with the layer adjustments of flit_engine_route_2, and its repair
buffered 157 nets for slew and met setup:

.. code-block:: text

   Total          2021285       1122862           55.55%             0 /  0 /  0
   [INFO RSZ-0038] Inserted 280 buffers in 157 nets.
       final |       0 |      24 |        5 |      0 |     3 |    +0.0% |   40.826 |        0.0 |        0.0 |      0 | scan_out[14]
   [INFO RSZ-0032] Inserted 3 hold buffers.

The global-route report gave a worst setup slack of +29.3 ps and a worst
slew slack of +64.3 ps.

3. Detailed route
=================

Detailed routing converged to zero violations in six iterations. The
counts per iteration are listed below.

=========  ==========  ==========
Iteration  Violations  Time (min)
=========  ==========  ==========
0          20,674      29
1          3,877       37
2          2,681       32
3          150         15
4          1           3
5          0           --
=========  ==========  ==========

The picture shows the routed block without its supply nets.

.. image:: images/flit_engine_route_4_routed.png

4. Final report
===============

The flow's final report at SS with its own extraction compares with
flit_engine_route_3 as follows.

==========================  ===================  ===================
Check                       flit_engine_route_3  flit_engine_route_4
==========================  ===================  ===================
Setup WNS                   -78.8 ps             -41.1 ps
Setup TNS                   -2,129 ps            -187 ps
Setup endpoints violated    98                   12
Hold violations             0                    0
Max slew violations         323, worst 423 ps    10, worst 343 ps
Max capacitance violations  0                    0
Router DRC                  0                    0
==========================  ===================  ===================

The worst path is the one of flit_engine_route_3. beat_last fans out
through the check tree's enable buffers to the CRC blocks, and the check
tree's gated clock reaches the capturing flop 56 ps before the register
tree reaches the launching one (293.5 against 349.4 ps):

.. code-block:: text

   349.41 ^ beat_last$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   561.21 ^ u_check_tree/place8959/Y (BUFx6f_ASAP7_75t_L)
   775.01 ^ u_check_tree/place8714/Y (BUFx6f_ASAP7_75t_R)
  1182.89 ^ u_check_tree/g_crc[7].u_block/_1273_/Y (XNOR2x1_ASAP7_75t_L)
  1274.72 ^ u_check_tree/crc_marginals[210]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  1293.52 ^ u_check_tree/crc_marginals[210]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -41.11   slack (VIOLATED)

Eight of the ten slew violations lie on the CRC and syndrome blocks of the
check tree and two on beat_hold scan inputs. The flow's final report has no
OCV derate, so the sign-off figures will be worse. The remaining
violations are left to the ECO stage on this database.

5. Sign-off
===========

``make signoff-flit_engine FLOW_CORES=4`` wrote the routed views, one
corner per session, and ran ``signoff run signoff/flit_engine.toml`` on
this database, before any ECO, in 83 minutes. It ended in SIGNOFF FAIL
with 18 checks passed:

.. code-block:: text

   SIGNOFF FAIL flit_engine (not signed off): 18 passed; failed: gatesim, equiv, rtl, power, ir, slack, electrical, record; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

The verdicts are listed below.

==============  ========  ==================================================
Check           Verdict   Finding
==============  ========  ==================================================
placement       PASS
size            PASS
structure       PASS
design          PASS
grid            PASS
lvs             PASS      metal and vias traced to the cells' pins (the kit
                          has no LVS deck)
crossings       PASS
routing         PASS
parasitics      PASS
corners         PASS
clocks          PASS
constrained     PASS
sdc             PASS
exceptions      PASS
bench           PASS      15 of 15, the engine's netlist in all four places
drc             PASS      36 of 180 windows, 16,088 markers in the 15 rules
                          that stock blocks break too
mutants         PASS
equiv           FAIL      48 of 8,736 registers differ from synthesis
rtl             FAIL      the same 48 registers differ from the RTL
gatesim         FAIL      0 of 24, every run stops in its first cycles
electrical      FAIL      10 slew pins over 320 ps, 6 scan_in ports reach a
                          flop with no buffer between
slack           FAIL      setup -41.1 ps (func, SS), 12 endpoints
power, ir       ERROR     the configuration named the corner 'slow'
record          ERROR     runs/signoff.csv holds no row for the engine
==============  ========  ==================================================

The equivalence failure is a fault of the flow. Every differing register
lies in the fan-out of beat_data[127] or beat_data[913]. In the routed
database the inverters that drive those bits to beat_hold and the check
tree take their input from the scan_out[14] and scan_out[1] nets, whose
drivers are the chains' new last flops:

.. code-block:: text

   _1943_/A net=net12063            (INVx2, drives beat_data[127] to 10 loads)
   load_slew12090/A net=scan_out[14] bterms=scan_out[14]
   load_slew12090/Y net=net12063

At placement both flops ended their chains, and a buffer on the old chain
end's QN net drove the scan_out port and the functional inverter alike.
The restitch after the tree moved that buffer's input to the new last
flop, and the functional load moved with it. From commit a36db7c the new
last flop takes over only the part of the path that serves the port
alone. A comparison of the functional driver of every cell input between
the placed database and the tree's database found these two inputs
changed with the old script, and none with the new one (8 swapped pins of
commutative gates aside). The engine has not been routed again with the
fix, so this database and the ECO run on it (flit_engine_eco_1) keep the
fault. The receive buffer's trees of rx_buffer_route_1 to 4 were built
with the old script as well.

Every gate-level run, on the synthesized netlist as on the final one,
starts from random register values and stops in its first cycles, before
the first reset has reached the receive buffer. RTL assertions
(repack_crossbar.sv:387, credit_release.sv:210, credit_read_side.sv:252)
and the testbench's check of idle-link outputs are armed from time zero:

.. code-block:: text

   [0] %Error: repack_crossbar.sv:387: Assertion failed in kamenz_rxp_tb.dut.u_rx_buffer.u_repack_crossbar: 'assert' failed.

They must wait for the first reset. The power corner is named SS from
commit 564fc95. A separate ``--only power,ir`` run with it reached the
workload on the final netlist, which failed with 13 errors from link
cycle 54 on, the first a NAK of flit 0 that the model does not expect.
A corrupted beat bit fails the CRC check, so the restitch fault would
cause this, but the run was not traced further.
