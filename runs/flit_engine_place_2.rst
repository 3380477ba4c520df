==========================================
flit_engine placement 2
==========================================

1. Run
======

Commit ffd4d86, outline 171.72 x 93.15 um, 8 threads, ``make
ci-flit_engine`` from synthesis through detailed placement and the placed
checks, then ``make check-floorplan-flit_engine``. Design area 8,233 um2,
53% of the core by the placer and 0.530 of the free core by the floorplan
check. The run took 39 minutes, of which timing-driven global placement
took about 15.

2. Timing
=========

Placed timing has ideal clocks and placement parasitics. The table
compares it with the first placement.

=======================  ============  ============  ==============
Run                      WNS SS (ps)   TNS SS (ps)   Hold FF (ps)
=======================  ============  ============  ==============
flit_engine_place_1      -120.2        -372,530      +14.7
flit_engine_place_2      +13.3         0             +14.7
=======================  ============  ============  ==============

The worst path now starts at ``link_rst_n``, whose 600 ps budget leaves
330 ps to reach the output stage through a buffer tree of fanout 42:

.. code-block:: text

   Startpoint: link_rst_n (input port clocked by link_clk)
   Endpoint: u_output_stage/out_action[1]$_SDFFE_PN0P_
        42   31.1  163.0  108.8  830.0 ^ place12047/Y (BUFx3_ASAP7_75t_R)
                                   13.3   slack (MET)

The tracker path of the first placement (link width to
``free_entries``) no longer fails. Ten pins remain up to 14 ps over the
320 ps slew limit, on the fan-out of ``in_beat[937]`` into the five hold
slots and the syndrome trees, for repair after the clock tree.

3. Congestion
=============

Global placement's routability passes ended with 4.1% of the routing
tiles overflowed (total 129.5), down from 7.2% at their start. A global
route of the placed database, before the clock tree and with the
platform's layer adjustment of 0.25, found no overflow on any layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              374232        251423           67.18%             0 /  0 /  0
   M3              550236        324132           58.91%             0 /  0 /  0
   M4              423732        226442           53.44%             0 /  0 /  0
   M5              406215         97812           24.08%             0 /  0 /  0
   M6              260030        110536           42.51%             0 /  0 /  0
   Total          2014445       1010345           50.16%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 683225 um

The placer's estimate was pessimistic. The congestion map shows the
densest region in the southern half, where the beat-hold slots and the
CRC and syndrome trees take the beat from the south pins. M5 carries a
quarter of its capacity, so the beat-in and beat-out pins on M5 leave
room for the clock tree.

.. image:: images/flit_engine_congestion.png

4. Checks
=========

Every placed check passed: constraints in the flow's, functional and
shift modes (no query without a match, no unconstrained endpoint outside
shift mode, no missing port delay), placement, supplies and the grid, and
the floorplan and scan targets:

.. code-block:: text

   check_placed: 3_place.odb with flit_engine.sdc passes
   check_placed: 3_place.odb with flit_engine.func.sdc passes
   note: constraints/flit_engine.shift.sdc: unconstrained endpoints are not judged in shift mode
   check_placed: 3_place.odb with flit_engine.shift.sdc passes
   utilization 0.530, target 0.45 to 0.62
   scan: link_clk, 16 chains of 544 to 544 flops
   check_floorplan: flit_engine in 3_place.odb meets its floorplan and scan targets

Both checks were seen to fail on bad inputs from the test cases of the
flow. A constraint file with a query that matches nothing and one with a
clock alone gave:

.. code-block:: text

   FAIL: tests/cases/flow/unmatched.sdc: 'get_pins u_sequence_tracker/expected_number_missing*/D' matches nothing
   FAIL: tests/cases/flow/unconstrained.sdc: Warning: There are 10884 unconstrained endpoints.

A copy of this database with one VDD pin disconnected and one port moved
off its edge gave:

.. code-block:: text

   FAIL: 1 supply pins are on no supply net: _1039_/VDD
   FAIL: port cfg_replay_threshold[0] is on the inside edge, planned north
