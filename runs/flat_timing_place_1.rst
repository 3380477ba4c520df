==========================================
Flat timing on placement 1
==========================================

1. Run
======

``make flat-estimate`` and ``make flat-timing FLAT_STAGE=3_place
FLAT_CLOCKS=ideal`` with the scripts of commit 2f7841c, on the placed
levels of commit 7b60383. The receive buffer and the top were placed for
this run with that commit's flow, 2 threads, in a working tree whose flow
files were those of the commit, and the top read the partitions' placed
abstracts. The engine's placed database
was the one of the same commit. Each level's netlist was written from its
placed database and its SPEF from the placement estimate, so every figure
below is an estimate. Clocks are ideal, because the receive buffer and the
top have no tree at that stage. Each of the four sessions took about five
minutes on one thread.

2. First attempt
================

The first pass gave -2,113.3 ps for func setup, and the receive buffer's own
paths, which miss by 136.0 ps in its placed run, all passed. Every session
had read the FF Liberty files. The recipe looped over the corners in the
shell, so make chose the Liberty files from the literal ``$corner``, which
never matched ``slow``. Commit 2f7841c expands the sessions in make and
makes each session refuse a standard-cell Liberty file of another corner,
with a bad-input case of its own. The figures of the first pass are
discarded.

3. Results
==========

Lines of the four summaries, shortened:

.. code-block:: text

   func  slow  clock    link_clk      worst   -2402.0  total  -122459.6  failing 984
   func  slow  clock    fabric_clk    worst   -2261.3  total   -30711.9  failing 318
   func  slow  crossing link_clk -> fabric_clk  worst 640.4  failing 0 of 226
   func  slow  crossing fabric_clk -> link_clk  worst -1043.5  total -41970.9  failing 737 of 2352
   func  fast  clock    link_clk      worst       1.6   fabric_clk  worst 11.8
   shift slow  crossing fabric_clk -> link_clk  worst -1043.5  total -16251.8  failing 57 of 398
   shift fast  clock    link_clk      worst       1.6   fabric_clk  worst 11.8

The failing functional endpoints were sorted by where their paths start and
end, in a separate session on the same inputs.

==============================================  =========  ==========
Paths                                           Endpoints  Worst (ps)
==============================================  =========  ==========
Configuration fields, receive buffer to link    737        -1,043.5
registers (1,000 ps bound)
Inside the receive buffer                       765        -136.0
Top registers into u_engine3                    230        -148.5
Receive buffer to crossbar output ports         96         -255.2
Partitions' last scan flops to scan outputs     78         -703.6
Scan inputs to the partitions' first scan       57         -2,402.0
flops
AHB-Lite inputs into the receive buffer         56         -79.3
Inside u_engine3                                19         -57.3
Top register to a transmit-layer output         1          -70.9
==============================================  =========  ==========

4. Diagnosis
============

The scan and configuration paths are single top-level nets without
repeaters over most of the die. The worst runs from the west-edge port
buffer to a scan flop inside the receive buffer:

.. code-block:: text

     1  167.8   53.0   41.7  643.5 v input1167/Y (BUFx8_ASAP7_75t_R)
              5820.3 1929.4 2572.9 v u_rx_buffer/u_slot_classifier/slot_data[275]$_DFF_P_/SI

and the configuration field reaches u_engine3 from the receive buffer's
output buffer in 1,613 ps. The placed top sees only the partitions'
abstracts at their pins, and its placement repair left these nets as they
are. Their fix belongs to the top's timing repair after the tree, which
was not run here.

The receive buffer's own paths give the -136.0 ps of its placed run, from
the same queue pointer's grant into the crossbar credit counters, which
shows that flat timing reads the partition's netlist and SPEF as its own
run does. The 19 paths inside u_engine3 start at beat_data[1009], the last
flop of scan chain 0. The placed netlist joins its output net straight to
the port:

.. code-block:: text

   assign scan_out[0] = _0022_;

so the top's wire to the scan output loads a functional path. The net
carries 41.3 fF in u_engine3 and 30.0 fF in u_engine0, and the same path
gives -57.3 ps in one copy and +14.4 ps in the other. The engine's own run
sees only the port's budgeted load. Four of the engine's 16 scan outputs
and six of the receive buffer's 16 are driven without a port buffer in this
way.

5. Not checked
==============

Clock trees, extracted parasitics, the routed levels and the propagated
mean-arrival budgets were not part of this run. Propagated clocks were tried
only on the engine's clock-tree database with its placement estimate, under
a one-copy wrapper written for that test and not kept. That session passed
the annotation check and counted the input budgets from the mean arrival of
345.2 ps at SS. Hold at +1.6 ps comes from
ideal clocks and says nothing about the trees. The register files have
typical views only, and the timing of their pins is an estimate.
