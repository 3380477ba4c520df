==========================================
First synthesis of every level
==========================================

1. Result
=========

Each level was synthesized with the flow's settings (Yosys with the slang
front end, hierarchy kept, SS corner, LVT first and RVT for the clock
gates, DFFHQx4 barred so that every register maps to DFFHQN). The engine
and the receive buffer ran at commit d31950c and the top at 9a8042b, where
the partitions are black boxes.

The counts below are Yosys's own (``synth_stat.txt``). Area is standard
cells only, before the scan swap, and the receive buffer's 32 register
files (8,070 um2) are left out of it.

=============  ========  =========  ========  ===========  ==============
Level          Cells     Buffers    Flops     Area (um2)   Ceiling
=============  ========  =========  ========  ===========  ==============
flit_engine    46,631    2,724      8,704     7,282        44,000
rx_buffer      64,060    5,176      11,541    8,448        36,000
kamenz_rxp     18,977    832        6,517     2,832        28,000
=============  ========  =========  ========  ===========  ==============

The engine holds 43,907 cells without buffers, just under its ceiling. The
receive buffer holds 58,884 without buffers, which is 1.64 times its
ceiling and above the 1.5 times that the size check allows. Its largest
modules by flops are the repack crossbar (3,301), the credit read side
(1,162), the slot classifier (1,116), the replay window (1,100) and the
merge register (1,085).

2. Outlines
===========

The outlines were redrawn from these figures. After the scan swap
(SDFHx1 is 0.073 um2 larger than DFFHQNx1) the engine needs about
8,000 um2 of cells and the receive buffer about 9,290 um2. At 52% of the
free core this gives the sizes below. The receive buffer keeps its width,
which its two rows of 16 macros set, and grows in height. The top then
follows as a 5:1 strip.

=============  ==================  ==========================================
Level          Die (um)            Derivation
=============  ==================  ==========================================
flit_engine    171.72 x 93.15      15,420 um2 of core at 52%
rx_buffer      192.24 x 152.55     17,710 um2 free core beside 10,874 um2 of
                                   macros with their 1 um keep-outs
kamenz_rxp     911.25 x 182.25     5.4 um margins and channels, south band
                                   29.16 um, north band 59.94 um
=============  ==================  ==========================================

The north band is wider than the 38 um that its tracks need, because the
receive buffer's height fixes the die's height and the 5:1 ratio its width.
