==========================================
flit_engine ECO 4
==========================================

1. Run
======

A second ECO round (``flow/flit_engine/eco2.tcl``) on the routed database
of flit_engine_route_7, 8 threads, run by the flow's ``run`` target in the
engine's worktree, followed by the flow's final report and GDS
(``do-6_report do-gds``) and the ECO stage's timing script
(``ECO_TITLE=final``); then ``make signoff-flit_engine FLOW_CORES=6
SIGNOFF_ARGS=--record`` (which writes the views per corner first) in a
clean worktree of commit 1d3dc28. ``make eco-flit_engine`` runs the same
steps after the first round since 797da29. The results of the first round
(6_eco.odb and its extraction 6_eco_after.spef) are those of
flit_engine_route_7; the stage stamp was recorded again for the new
stage inputs.

2. Diagnosis
============

Sign-off of flit_engine_route_7 left three checks open, and the ECO
stage's timing script on the same database (own extraction) read the same
figures, so the flow's extraction could guide the repair:

- Clock slew at TT, 84.5 ps at 4 pins: all four on one leaf net,
  ``clknet_leaf_92_u_beat_hold\/slot_clk\[0\]``. Three of its registers
  stand within 18 um of the leaf buffer at (101.8, 40.0) um, the fourth,
  ``u_beat_hold/g_slot[0].slot_data[68]``, at (157.4, 27.5) um, so the
  leaf spans 96 um.
- Slew, 9 pins over 320 ps at SS: three nets. ``net11331``, from a
  BUFx16f long-wire buffer at (79.4, 6.2) um to 11 loads up to 50 um away,
  was routed on M2 and M3 alone (about 127 um), 371 ps at the five
  ``slot_data[555]`` inputs; ``u_check_tree/net11317``, from a BUFx12f to
  an XNOR 70 um away, 384.1 ps; ``net11355``, a scan input 57 um from its
  BUFx2, 336.8 ps.
- Setup, -2.8 ps at 3 endpoints (``u_check_tree/crc_marginals``).
- The first round's detailed route stopped at 441 violations for its last
  eight iterations (spacing and shorts on M1 to M4, 195 of them against a
  supply net), on 160 signal nets.

3. The round
============

1. Register clock pins more than 40 um from their leaf buffer move to the
   nearest leaf of the same gated clock (same root, same inversions) whose
   buffer stands within half the distance. Clock-gate pins stay, since
   their branch would follow. 5 moved (``slot_data[68]`` and four
   ``u_output_stage/out_beat`` registers).
2. Each net with a pin over the slew limit on the extraction is split: its
   loads beyond 25 um from the driver get a BUFx6f halfway between the
   driver and their centre (3 nets).
3. ``repair_design`` and ``repair_timing`` (setup margin 20 ps, hold at the
   flow's margin) with the extraction for every net left alone.
4. The changed nets and the 160 signal nets of the first round's
   violations lose their wires and are routed again.

A first try without step 2 (commit 797da29) left the same pins over the
limit: ``repair_design`` estimates a net it changes from placement, which
reads these nets short, and the router laid them again as before (11 pins
over at SS, worst 382.6 ps); setup +6.9 ps, 0 route violations.

4. Results
==========

======================================  ====================  ====================
Figure                                  flit_engine_route_7   flit_engine_eco_4
======================================  ====================  ====================
Cells changed                           133 (first round)     5 clock pins moved,
                                                              7 new or resized
Nets routed again                       224                   179
ECO detailed route                      441 violations        0 violations (6
                                        after 13 iterations   iterations, 21.7 min,
                                                              24.8 GB peak)
Setup, SS, flow's extraction            -2.8 ps (3            +14.5 ps
                                        endpoints)
Hold, SS / FF, flow's extraction        +15.7 / +8.6 ps       +16.9 / +8.6 ps
Slew violations, SS / FF                9 / 8                 0 / 0
Design area                             8,479 um2 (55%)       8,480 um2 (55%)
Sign-off                                SIGNOFF OPEN,         SIGNOFF PASS,
                                        22 passed             25 passed
======================================  ====================  ====================

Sign-off (``signoff run signoff/flit_engine.toml -j 6 --record``,
1,408 s): every check passes; not applicable: lock (no lock outside the
project in a worktree), frozen, macros, antenna, rebuilt, levels, goals,
faults, record. Its own figures: setup +14.5 ps (SS), hold +8.6 ps (FF),
worst slew 319.4 ps against 320 ps at
``u_check_tree/g_crc[6].u_block/_1270_/A`` (0.6 ps to spare, at SS; 314.5
ps at TT), worst clock slew 36.6 ps at TT (limit 60), port skew 32.7 ps at
SS (limit 50), static IR drop 0.341% on VDD and 0.352% on VSS (limit 0.5%),
29.1 mW, DRC on 36 of the die's 180 windows with 18,905 markers in the 14
rules that stock blocks break too, LVS by metal trace (the kit has no LVS
deck). A first sign-off run on the same database failed only on the three
pending rows of the open items, under which nothing failed any more; they
were removed (1d3dc28). ``--record`` renewed ``runs/signoff.csv``: setup
slack 0.014537 ns (was -0.002843), cell area 8,431.0 um2, wirelength
593,196 um, 29.0996 mW.

Own scripts on the same database: scan flush of the routed netlist
(``make scan-shift-flit_engine SCAN_STAGE=6_final``) SCAN_SHIFT PASS, 16
chains of 546 flops; clock tree (``make skew-flit_engine``, extracted
parasitics) link_clk skew 66.5 ps and mean insertion 326.1 ps at SS, 48.6
and 184.1 ps at FF, over 8,740 registers.

Weakness: the worst slew passes by 0.6 ps, on a net of the CRC tree that
this round did not touch.

.. image:: images/flit_engine_eco_4_routed.png
