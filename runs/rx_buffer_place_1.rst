==========================================
rx_buffer placement 1
==========================================

1. Run
======

Commit ffd4d86 with the grid scripts of 2342626, outline 192.24 x
152.55 um, through detailed placement. Design area 17,645 um2 with the
macros (62% by the placer), 0.522 of the free core by the floorplan check.
Global placement ended its routability passes with 20.3% of the tiles
overflowed (total 2,779), so the band between the macro rows is the next
thing to route globally. The placed checks passed in all three modes.

2. Timing
=========

Placed timing has ideal clocks and placement parasitics.

==============  ===========  ============  ============
Group           WNS (ps)     TNS (ps)      Hold FF (ps)
==============  ===========  ============  ============
link_clk        -133.0       -121,466      -13.4
fabric_clk      -184.9       -50,267       +14.5
crossings       -79.2        --            --
==============  ===========  ============  ============

Both clock groups are led by the synchronous resets. ``link_rst_n`` takes
eight buffers (470 ps) to reach the counter handshake's synchronizer
after its 600 ps budget, and ``fabric_rst_n`` with 470 ps reaches
``u_ahb_registers/clear_pending`` 185 ps late. A partition-wide reset
cannot meet a data budget, so either the reset is registered once more
inside the partition or its budget is re-derived. The crossing group
is the static width field, which reaches the write addresses of all 16
window macros within its 1,000 ps bound only 79 ps late. Hold at FF
misses by 13 ps at macro inputs before the clock tree, as expected.

3. Not done
===========

The floorplan check found the keep-out attribute unset on every macro
(``set_macro_halo`` is read by the macro placer only) and took scan
chains for forks where a flop feeds a macro input. Both faults were in
the check, which now tests the rows' keep-out and ignores macro pins other
than scan inputs; it was not run again on this database.
