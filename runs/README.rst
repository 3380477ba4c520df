==========================================
Implementation runs
==========================================

1. Runs
=======

Every run that decided something has a record beside this file. Each ran
the flow of its commit, and its record gives the thread count and whether
the working tree was a clean export of that commit.
Timing is at SS with ideal clocks and placement parasitics, hold at FF, so
every figure before routing is an estimate. Area is standard-cell area as
the placer reports it, and utilization is over the free core.

The table lists the runs in order.

=========================  ========  ===============  ==========  ==========  ==========  ==========  =====  ===================
Run                        Commit    Stage reached    WNS (ps)    TNS (ps)    Hold (ps)   Overflow    DRC    Area (um2)
=========================  ========  ===============  ==========  ==========  ==========  ==========  =====  ===================
first_synthesis            d31950c   synthesis        --          --          --          --          --     see record
flit_engine_place_1        d31950c   placement        -120.2      -372,530    +14.7       3.4% (gp)   --     8,331 (54%)
rx_buffer_floorplan_1      a1f9287   floorplan        --          --          --          --          --     --
flit_engine_place_2        ffd4d86   placement        +13.3       0           +14.7       0 (grt)     --     8,233 (53%)
rx_buffer_floorplan_2      2342626   floorplan        --          --          --          --          --     --
rx_buffer_place_1          2342626   placement        -184.9      -171,733    -13.4       20.3% (gp)  --     17,645 (62%)
kamenz_rxp_place_1         4f9c538   global place,    --          --          --          39.6% (gp)  --     --
                                     stopped
kamenz_rxp_place_2         48ce760   placement        -624.3      -2,780      +1.6        581k (grt)  --     6,060 (9%)
rx_buffer_place_2          583fe15   placement        -289.5      -12,242     -3.0        19.7% (gp)  --     17,661 (62%)
rx_buffer_place_3          c78c11e   placement        -115.4      -10,249     -6.4        23,443      --     17,697 (62%)
                                                                                          (grt)
rx_buffer_place_4          9ea8a7c   placement        -78.4       -2,454      -0.3        19.4% (gp)  --     17,748 (62%)
flit_engine_route_1        ca1212f   detailed route,  -43.5       -758.7      +3.8        0 (grt)     4,114  8,938 (58%)
                                     database lost
rx_buffer_place_5          74b3503   placement        -136.0      -38,243     +1.7        --          --     18,327 (64%)
kamenz_rxp_place_3         27bc213   placement,       -15.6       -15.6       +1.6        178 (grt)   --     6,200 (6%)
                                     global route
rx_buffer_place_6          d87e975   placement,       -117.8      -17,855     -3.9        58,511      --     --
                                     legalization                                         (grt 0)
                                     failed
rx_buffer_place_7          c8fb48e   placement,       -413.0      -102,047    -4.8        9,694       --     --
                                     legalization                                         (grt)
                                     failed
rx_buffer_place_8          320d93a   placement        -92.6       -4,095      -4.3        11,201      --     18,225 (64%)
                                                                                          (grt)
kamenz_rxp_place_4         a175517   placement,       +41.5       0           +1.7        15 (grt)    --     6,852 (6.5%)
                                     global route
kamenz_rxp_place_5         ba942bb   placement,       -0.1        -0.1        +1.6        0 (grt)     --     5,426 (5.2%)
                                     global route
flit_engine_route_2        efe0e72   detailed route,  +0.5 (grt)  0           +8.4        0 (grt)     3,746  8,491 (55%)
                                     2 iterations
flat_timing_place_1        2f7841c   flat, placed     -2,402.0    -195,142    +1.6        --          --     --
                                     levels
rx_buffer_place_9          8636e43   placement        -85.0       -4,990      -3.7        1,848       --     18,236 (64%)
                                                                                          (grt)
rx_buffer_place_10         e11313f   placement        -4.4        -8          -3.5        --          --     18,239 (64%)
rx_buffer_route_1          1aa3c44   clock tree,      -4.4        -8          -3.5        --          --     18,239 (64%)
                                     legalization
                                     failed
rx_buffer_route_2          6761e68   clock tree,      --          --          --          --          --     --
                           (earlier  repair crashed
                           hook)
rx_buffer_route_3          6761e68   clock tree,      -12.6       -27.6       +8.0        --          --     18,863 (66%)
                           (earlier  global route
                           hook)     stopped
rx_buffer_route_4          6761e68   clock tree,      -21.1       -192.3      +7.6        1,161       --     18,786 (66%)
                                     global route                                         (grt, it.
                                     stopped                                              20)
flit_engine_route_3        efe0e72   detailed route,  -78.8       -2,129      met         0 (grt)     0      --
                                     fill, GDS
flit_engine_route_4        1aa3c44   detailed route,  -41.1       -187        +7.2        0 (grt)     0      8,537 (55%)
                                     fill, GDS,
                                     sign-off
flit_engine_eco_1          0e26034   ECO, final       -34.4       -68.8       met         --          0      8,537 (55%)
                                     report
flit_engine_gatesim_1      454b114   gate-level       --          --          --          --          --     --
                                     simulation
flit_engine_route_5        2e15430   detailed route,  -21.6       -78.3       +5.9        0 (grt)     0      8,533 (55%)
                                     fill, GDS
flit_engine_eco_2          6350b0c   ECO, final       +9.7        0           +8.3        --          0      8,547 (55%)
                                     report
rx_buffer_route_5          7d203c7   clock tree,      -21.1       -192.3      +7.6        155         --     18,786 (66%)
                           (tree at  global route                                         (grt, it.
                           5a4e1ce)  stopped                                              30)
rx_buffer_route_6          98737a0   clock tree,      -13.3       -136.2      +5.1        0 (grt,     --     18,680 (65%)
                                     global route                                         it. 19)
kamenz_rxp_route_1         0b11047   clock tree,      -83.9       -7,484      +8.1        0 (grt)     --     --
                                     global route
                                     stopped
kamenz_rxp_route_2         0b11047   global route,    -877.7      -264,463    -182.1      0 (grt)     --     --
                                     detailed route   (grt)       (grt)       (grt)
                                     stopped
kamenz_rxp_route_3         759c870   clock tree,      -767.0      -434,538    -192.7      0 (grt)     --     --
                                     global route     (grt)       (grt)       (grt)
kamenz_rxp_route_4         35ebdd8   clock tree       -100.0      -100        +8.0        --          --     --
flit_engine_eco_3          a20c7f2   ECO, final       +9.7        0           +8.3        --          0      8,547 (55%)
                                     report,
                                     sign-off
rx_buffer_route_7          3f04386   global route,    -196.4      -92,580     -197.3      0 (grt,     --     --
                                     no repair        (grt)       (grt)       (grt)       it. 17)
rx_buffer_route_8          8433882   global route,    --          --          --          --          --     --
                                     legalization
                                     failed
kamenz_rxp_route_5         2156721   global route,    -393.5      -140,579    -85.5       0 (grt)     --     --
                                     detailed route   (grt)       (grt)       (grt)
                                     killed
kamenz_rxp_route_6         2156721   detailed route,  --          --          --          --          18936  --
                                     stopped after
                                     one iteration
rx_buffer_route_9          618486b   global route,    --          --          --          0 (grt)     --     --
                                     repair stopped
kamenz_rxp_route_7         6ebc567   global route     -233.3      -1,503      -64.0       0 (grt,     --     --
                                                      (grt)       (grt)       (grt)       it. 17)
rx_buffer_route_10         6630739   global route,    -28.6       --          --          0 (first    --     --
                                     repair, second   (repair)                            route)
                                     route; database
                                     lost
partition_grid_1           bb3dc0a   floorplan,       --          --          --          --          --     --
                                     IR estimate
kamenz_rxp_route_8         b571d97   global route     -105.4      -3,012      -58.9       0 (grt)     --     --
                                                      (grt)       (grt)       (grt)
flit_engine_route_6        831ad51   ECO, final,      -2.8        -6.2        +8.6        0 (grt)     441    8,462 (55%)
                                     sign-off
rx_buffer_route_11         831ad51   global route,    -246.7      -97,132     -178.4      0 (second   --     18,666 (65%)
                                     repair, second   (grt)       (grt)       (grt)       route)
                                     route
rx_buffer_route_12         f2e523a   detailed route   -385.4      -126,411    -101.1      0 (grt)     73415  18,911 (66%)
                                     (bounded), GDS,  (final)     (final)     (final)
                                     sign-off
kamenz_rxp_route_9         f2e523a   detailed route   -893.2      -993,823    -22.3       0 (grt)     21075  101,415 (51%)
                                     (bounded), GDS,  (final)     (final)     (final)
                                     sign-off
                                     stopped
flat_timing_route_1        8bf7745   flat timing,     -536.8      -114,235    -104.0      --          --     --
                                     routed levels
rx_buffer_route_13         13e5a59   clock tree,      -154.4      --          --          57,765      --     18,890 (51%)
                                     global route                                         (grt, it.
                                     stopped                                              20)
kamenz_rxp_route_10        9dba079   clock tree,      -571.6      --          -53.6       0 (grt,     --     --
                           (tree     global route;    (tree)                  (tree)      first
                           hook)     machine shut                                         pass)
                                     down
rx_buffer_route_14         0e82038   clock tree,      -4.8        -17.3       +8.0        1,271       --     18,721 (51%)
                                     global route     (tree)      (tree)      (tree)      (grt, it.
                                     stopped                                              50)
flit_engine_route_7        0e82038   ECO, final,      -2.8        -6.2        +8.6        0 (grt)     441    8,479 (55%)
                                     sign-off
kamenz_rxp_route_11        07e2766   global route     -721.5      -1,181,985  -49.9       0 (grt,     --     --
                                     with repair      (grt,       (grt,       (grt,       it. 16)
                                                      repaired)   repaired)   repaired)
kamenz_rxp_route_12        ba84ae4   global route     -780.8      -1,137,294  -56.7       0 (grt,     --     --
                                     with repair      (grt,       (grt,       (grt,       it. 16)
                                                      repaired)   repaired)   repaired)
rx_buffer_route_15         49d1ea4   clock tree,      -65.0       -7,570      --          --          --     18,584 (50%)
                                     legalization
                                     failed
flit_engine_eco_4          1d3dc28   second ECO,      +14.5       0           +8.6        --          0      8,480 (55%)
                                     final, sign-off
                                     (PASS)
rx_buffer_route_16         380af5d   clock tree,      -39.6       -44,675     +8.0        2 (grt,     --     18,585 (50%)
                                     global route     (tree)      (tree)      (tree)      it. 50)
rx_buffer_route_17         2104e5d   global route     -39.6       -44,675     +8.0        57 (grt,    --     18,585 (50%)
                                     stopped          (tree)      (tree)      (tree)      it. 50)
rx_buffer_route_18         1422865   detailed route,  -80.2       -12,475     -11.7       0 (grt)     2,819  18,607 (50%)
                                     stopped in       (grt)       (grt)       (grt)                          (tree)
                                     iteration 7
                                     (memory)
flit_engine_route_8        4408d0b   detailed route   -18.7       -107.5      +0.6        0 (grt)     0      8,462 (55%)
rx_buffer_route_19         4408d0b   detailed route,  -80.2       -12,475     -11.7       0 (grt)     300    18,607 (50%)
                                     not ended        (grt)       (grt)       (grt)                   (it.   (tree)
                                     (it. 15)                                                         14)
rx_buffer_route_20         9e1bc37   global route     -225.5      -55,885     -52.9       0 (grt)     --     18,705 (51%)
                                                      (grt)       (grt)       (grt)
flit_engine_route_9        e453872,  ECO, four        +1.7        0           +8.5        0 (grt)     0      8,604 (56%)
                           862e8bc   rounds, signed
                                     off
rx_buffer_route_21         10fafb6   global route,    -18.8       --          +8.0        4,459       --     --
                                     stopped          (tree)                  (tree)      (grt it.
                                                                                          20)
rx_buffer_route_22         031f536,  detailed route,  -160.6      -10,334     -30.9       0 (grt)     --     --
                           0912587   lost with the    (grt)       (grt)       (grt)
                                     machine
rx_buffer_route_23         45218b5,  detailed route,  -160.6      -10,334     -30.9       0 (grt)     --     --
                           491f7cf   first round      (grt)       (grt)       (grt)
                                     lost with the
                                     machine
rx_buffer_route_24         a951bf6   detailed route,  -225.1      -52,303     -33.0       0 (grt)     6791   --
                           (route    first round      (routed,    (routed,    (routed,                (rd.
                           4d8b3b5)  (it. 0 to 3),    first       first       first                   2)
                                     round 2          round)      round)      round)
rx_buffer_route_25         2bd478b   global route     -35.2       --          --          0 (grt)     --     --
                                     (repairs         (tree)
                                     running)
rx_buffer_route_26         590d4fc,  detailed route,  -160.6      -10,334     -30.9       0 (grt)     547    --
                           838bf98   round 1 (not     (grt,       (grt,       (grt,                   (rd.
                                     finished)        repaired)   repaired)   repaired)               1)
=========================  ========  ===============  ==========  ==========  ==========  ==========  =====  ===================

The figures of flit_engine_route_1 come from the flow's final report after
two iterations of detailed routing, and those of flit_engine_route_3 and 4
from their final reports after a converged detailed route, both with the flow's own
extraction at SS, and their DRC counts are the router's. Hold of
flit_engine_route_3 and flit_engine_eco_1 is given as met, since their
reports list no hold violation; that of flit_engine_route_4 was read at FF
with extracted parasitics by the ECO stage's timing script. Overflow marked (gp) is global placement's own estimate of the routing
tiles overflowed. Overflow marked (grt) is the total of a global route of
the placed database. The top's timing covers only paths between its own
registers and ports, because the partitions' placed abstracts have no clock
trees. WNS, TNS and hold marked (grt) come from the flow's report after
global routing, before any repair of that stage; those marked (grt, repaired) from the same report written after the stage's repair. Those marked (routed) come from the flow's final report on a detailed route that still has violations, shorts among them, and are estimates. The flat run's figures come from the placed netlists of every level
linked at the top with placement-estimate parasitics and ideal clocks.
