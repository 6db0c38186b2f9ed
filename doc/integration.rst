Integration notes
=================

``cfpd`` is delivered as one flat hard macro. This page is for the chip team
that places it, feeds it and times it. The ports and their behaviour are in
"Interface of the coherence engine", and the floorplan in the specification
(section "Floorplan").

Views
-----

``make views`` builds every view from the committed sources into
``build/flow/final/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``cfpd.gds``
     - cells, SRAMs and wiring merged; pin shapes on the pin and label
       purposes
   * - abstract
     - ``cfpd.lef``
     - outline, pins and obstructions on met1 to met5
   * - timing
     - ``cfpd_slow.lib``, ``cfpd_typical.lib``, ``cfpd_fast.lib``
     - one corner each (ss 100 C 1.60 V, tt 25 C 1.80 V, ff -40 C 1.95 V),
       each written in a session of its own
   * - netlist
     - ``cfpd.v``
     - the routed netlist in full (scan flops and chains, clock trees and
       gates, repair and hold buffers, antenna diodes, tie cells); only taps
       and fillers are left out
   * - parasitics
     - ``cfpd_slow.spef``, ``cfpd_typical.spef``, ``cfpd_fast.spef``
     - extracted with the maximum, nominal and minimum RC rules
   * - constraints
     - ``cfpd_func.sdc``, ``cfpd_shift.sdc``, ``cfpd_views.sdc``
     - the two modes as read by the layout, and the one behind the Liberty
       views

The Liberty views carry no driving cells and no derates, so the chip level
applies its own drive and on-chip variation. The SRAM timing inside them rests
on the macro's typical-only Liberty, derated by 10%, so figures that depend on
it are estimates.

Placement and power
-------------------

The die is 3,329.48 by 2,230.4 um. Samples enter on the west edge, the
coherence port leaves on the east edge level with the north SRAM row, and the
ring, scan and reset pins are on the south edge under the macro-free east
column. ``clk`` and ``ring_clk`` enter from the south edge between the middle
SRAMs of the south row, which keeps the clock trees short. Signal pins are on
met2 (south) and met3 (west and east). Nothing of the block routes above met4
except its power.

The supplies ``VDD`` and ``VSS`` are met5 straps 3.2 um wide every 54.4 um,
running east to west across the whole die, and the pins are those straps. The
chip grid should join them at both ends. The IR-drop figure of the sign-off run
assumes those feed points, and adds 5 mW for each SRAM to its own power.

Clocks, resets and test
-----------------------

``clk`` runs at 82 MHz and ``ring_clk`` at 10 MHz with no phase relation. The
top must allow for the block's insertion delay, measured at the registers and
SRAMs without derates:

.. list-table::
   :header-rows: 1

   * - clock
     - ss, min / mean / max (ns)
     - ff, min / mean / max (ns)
   * - ``clk``
     - 2.838 / 3.063 / 3.178
     - 1.069 / 1.153 / 1.197
   * - ``ring_clk``
     - 1.288 / 1.304 / 1.317
     - 0.464 / 0.473 / 0.482

With the 5% derates the ``clk`` latency spans 2.697 to 3.336 ns at ss. The
port budgets (4.9 ns in and 4.3 ns out on ``smp_*`` and ``coh_*``, 40 ns on
``ring_*``) count from the mean arrival at the port registers. Both resets need
four ``ring_clk`` cycles low with both clocks running.

Scan has nine chains. Chains 0 to 7 are on ``clk`` and chain 8 on
``ring_clk``. In shift mode both clocks run at 20 MHz with ``scan_mode`` and
``scan_en`` high, and the scan ports have 20 ns on each side. ``scan_mode`` must
be low in functional use, since it takes both resets straight from the pins.
