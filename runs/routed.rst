Run ``routed``: clock trees, routing and repair to the final layout
===================================================================

The placed block of commit ``c6f33cc`` went through the clock trees, global
and detailed routing, repair on the routed database, fill and the GDS merge
(``make views``, about 4 minutes from placement at eight threads).

The first clock tree had an insertion delay of 5.5 ns on ``clk`` with 18
levels. The clock pins sat at the south-east corner, about 5.3 mm of wire from
the farthest sink, and the tree used only clkbuf_16 stages at 0.3 to 0.45 ns
each at the slow corner. ``clk`` and ``ring_clk`` were moved to the 40 um gap
between the middle SRAMs of the south row, and the tree builder was given
inverters and buffers of drives 2 to 16. The skew bound, slew aim and clustering changed
nothing. The same tree now has::

    [INFO CTS-0901]  Latency 3138.8 - 3316.3 ps, skew 177.5 ps, largest slew at a register 169.6 ps
    [INFO GRT-0096] Total  4289228  454023  10.59%  0 / 0 / 0
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns, ss)
     - hold WNS (ns, ff)
     - notes
   * - placed
     - +0.738
     - +0.083
     - utilization 48.9%
   * - clock trees
     - +0.019
     - +0.072
     - 2,461 tree buffers, shift hold +0.067
   * - global route, repaired
     - +0.438
     - +0.099
     - overflow 0, usage 10.6%
   * - routed and repaired (extracted)
     - +0.064
     - +0.109
     - 0 router violations
   * - final
     - 
     - 
     - 59,744 cells, 49.5% utilization, 3.22 m of wire, 80 diodes, 1,775
       hold buffers

These are the flow's own figures, about 2 ns more pessimistic on setup than
the sign-off command's. The first timing run of the sign-off command failed
``electrical``: 134 pins over the 1.0 ns slew limit, all on the ``scan_en``
tree, worst 2.46 ns::

    fail slew/func/ss_100C_1v60: 134 pins over; worst rebuffer546/A 2.457 ns (at most 1)

The case analysis on ``scan_en`` hides those nets' slew from the layout's
repair. The flow now lifts it for the slew and capacitance repair alone, with
20% margin, and keeps it for setup and hold repair, since a free ``scan_en``
made setup repair chase shift paths at -11.8 ns. A hold buffer 415 um from its
load (91.6 fF against 81.5) is fixed by the repair stage on the routed
database, and ``coh_ready`` got its port buffer. The next timing run passed
slack, electrical, clocks, sdc, constrained and exceptions.

The four-state check of the placed netlist then showed ``scan_out`` unknown
after reset, because six chains ended on flops without a reset. Chains now end
only on flops with a reset, and the check passes on the final netlist.
