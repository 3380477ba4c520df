==========================================
flit_engine routing 7
==========================================

1. Run
======

``make grt-flit_engine``, ``make route-flit_engine``, ``make
views-flit_engine`` (which runs the ECO stage) and ``make
signoff-flit_engine SIGNOFF_ARGS=--record``, each with
``FLOW_CORES=6``, in a clean worktree of commit 0e82038 on a new machine
with an empty build folder. The engine's flow files are those of
flit_engine_route_6 apart from the shared scan restitch (63f21e7), which
no longer ends a chain on a synchronizer's first stage; the level was
rebuilt from synthesis because the machine's build folder was gone.

2. Results
==========

======================================  ====================  ====================
Figure                                  flit_engine_route_6   flit_engine_route_7
======================================  ====================  ====================
Detailed route                          0 violations          0 violations
                                                              (4,051 s, 32.0 GB)
ECO's detailed route                    441 violations        441 violations
Final setup, SS                         -2.8 ps (3 of         -2.84 ps, TNS
                                        17,482 endpoints)     -6.22 ps
Sign-off                                SIGNOFF OPEN,         SIGNOFF OPEN,
                                        22 passed             22 passed
======================================  ====================  ====================

Sign-off opens the same three checks with the same figures: setup -2.8 ps
at 3 endpoints (``beat_last`` to ``u_check_tree/crc_marginals[163]``),
9 pins over the slew limit at SS (worst 384.1 ps at
``u_check_tree/g_crc[2].u_block/_2321_/A``) and 4 clock pins over 60 ps of
clock slew at TT (84.5 ps). Crossings, LVS, DRC, IR drop, routing, the 24
gate-level runs, the RTL comparison, bench, mutants and coverage pass.
``--record`` wrote ``runs/signoff.csv`` with the same figures as before
(no line changed). The rebuild repeats flit_engine_route_6 figure for figure.
