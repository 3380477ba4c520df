==========================================
rx_buffer floorplan 1
==========================================

1. Run
======

Commit a1f9287, outline 192.24 x 152.55 um. The run stopped at macro
placement, the step after the scan swap:

.. code-block:: text

   [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
   Error: 2_1_floorplan.sdc, 4852 STA-0562

2. Cause
========

The constraints bounded the crossings by the synchronizers' first stages
(``*_sync/stage1*``) and the configuration registers
(``*u_ahb_registers/cfg_*``). The scan swap after floorplan destroys each
DFFHQN and creates an SDFH of the same name, so the constraint objects went
with the old cells, and the floorplan's written constraints held
exceptions with empty endpoint lists:

.. code-block:: text

   set_max_delay -ignore_clock_latency\
       -from [get_clocks {link_clk}] 909.0000

Read again, such an exception would cover every path from the clock.

3. Fix
======

The four crossing bounds now name the two clocks (909 ps into the fabric
clock, 1000 ps into the link clock, no hold check between them). Every
crossing of the receive buffer enters a two-flop synchronizer, or is the
static configuration, and all of them take the receiving clock's period,
so the bound is the same. Only clocks and ports, which the swap keeps, are
named by the receive buffer's exceptions.
