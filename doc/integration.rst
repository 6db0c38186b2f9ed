Integration notes
=================

``cfpd`` is delivered as one flat hard macro in two revisions. The base
revision ``cfpd`` has the coherence port on the east edge and closes to the
base port budgets. The revision ``cfpd_eco`` moves the coherence port to the
north edge for the top level's scan converter and closes to the narrower
budgets, and it was made from the routed base by a scripted ECO that changes
nothing else. This page is for the chip team that places, feeds and times
either of them. The ports and their behaviour are in "Interface of the
coherence engine", the floorplan in the specification (section "Floorplan"),
and the revision in "Revision with the coherence port on the north edge".

Views
-----

``make views`` builds the base's views into ``build/flow/final/`` and
``make eco-views`` the revision's into ``build/eco/final/``, each from the
committed sources (the revision's from the base's routed database, which make
builds first). Both folders hold the same files.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - database
     - ``final.odb`` and ``final.def`` one folder up
     - the routed layout with fillers, as signed off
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
     - extracted with the kit's maximum, nominal and minimum rules and its
       via resistances, as sign-off extracts them
   * - constraints
     - ``cfpd_func.sdc``, ``cfpd_shift.sdc``, ``cfpd_views.sdc``
     - the two modes as resolved on the final layout, and the one behind the
       Liberty views (the revision's carry its budgets)
   * - timing reports
     - ``final.setup.txt``, ``final.hold.txt``, ``final.limits.txt`` and
       ``final.endpoints.tsv`` in ``reports/`` one folder up
     - the worst paths, the limit checks and the slack at every endpoint in
       both modes at ss and ff, on the parasitics above

The Liberty views carry no driving cells and no derates, so the chip level
applies its own drive and on-chip variation. The SRAM timing inside them rests
on the macro's typical-only Liberty, derated by 10%, so figures that depend on
it are estimates.

Pins
----

Every pin is on a routing track. The base places its pins in rows:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - first pin centre (um)
     - pitch (um)
     - pins, in order
   * - west
     - met3
     - y = 1,044.82
     - 2.72
     - ``smp_valid``, ``smp_ready``, ``smp_frame_start``,
       ``smp_tile_start``, ``smp_data[0]`` to ``smp_data[47]``
   * - east
     - met3
     - y = 1,941.74
     - 2.72
     - ``coh_valid``, ``coh_ready``, ``coh_value[0]`` to ``coh_value[15]``,
       ``coh_pixel[0]`` to ``coh_pixel[15]``
   * - south
     - met2
     - x = 2,950.67
     - 14.26
     - ``scan_in[0]`` to ``scan_in[8]``, ``scan_en``, ``scan_mode``,
       ``rst_n``, ``ring_rst_n``, ``ring_in``, ``ring_out``, ``scan_out[0]``
       to ``scan_out[8]``
   * - south
     - met2
     - x = 1,466.71
     - 20.24
     - ``clk``, ``ring_clk``

The revision keeps every pin of the base in its shape and place except the 34
coherence pins, which stand on the north edge (y = 2,230.4 um) on met2, six
tracks (2.76 um) apart, in the free corner above the macro-free east column.
The handshake comes first from the west, then each field from bit 0 up. That
is the order in which the base's port buffers stand from south to north at the
east edge, so the wires from them turn the corner side by side and none
crosses another. met2 carries no supply there, while the met4 stripes cross
the column every 27 um.

.. list-table::
   :header-rows: 1

   * - pin
     - position, west to east
     - x of the centre (um)
     - layer
   * - ``coh_valid``
     - 0
     - 3,206.89
     - met2
   * - ``coh_ready``
     - 1
     - 3,209.65
     - met2
   * - ``coh_value[0]``
     - 2
     - 3,212.41
     - met2
   * - ``coh_value[1]``
     - 3
     - 3,215.17
     - met2
   * - ``coh_value[2]``
     - 4
     - 3,217.93
     - met2
   * - ``coh_value[3]``
     - 5
     - 3,220.69
     - met2
   * - ``coh_value[4]``
     - 6
     - 3,223.45
     - met2
   * - ``coh_value[5]``
     - 7
     - 3,226.21
     - met2
   * - ``coh_value[6]``
     - 8
     - 3,228.97
     - met2
   * - ``coh_value[7]``
     - 9
     - 3,231.73
     - met2
   * - ``coh_value[8]``
     - 10
     - 3,234.49
     - met2
   * - ``coh_value[9]``
     - 11
     - 3,237.25
     - met2
   * - ``coh_value[10]``
     - 12
     - 3,240.01
     - met2
   * - ``coh_value[11]``
     - 13
     - 3,242.77
     - met2
   * - ``coh_value[12]``
     - 14
     - 3,245.53
     - met2
   * - ``coh_value[13]``
     - 15
     - 3,248.29
     - met2
   * - ``coh_value[14]``
     - 16
     - 3,251.05
     - met2
   * - ``coh_value[15]``
     - 17
     - 3,253.81
     - met2
   * - ``coh_pixel[0]``
     - 18
     - 3,256.57
     - met2
   * - ``coh_pixel[1]``
     - 19
     - 3,259.33
     - met2
   * - ``coh_pixel[2]``
     - 20
     - 3,262.09
     - met2
   * - ``coh_pixel[3]``
     - 21
     - 3,264.85
     - met2
   * - ``coh_pixel[4]``
     - 22
     - 3,267.61
     - met2
   * - ``coh_pixel[5]``
     - 23
     - 3,270.37
     - met2
   * - ``coh_pixel[6]``
     - 24
     - 3,273.13
     - met2
   * - ``coh_pixel[7]``
     - 25
     - 3,275.89
     - met2
   * - ``coh_pixel[8]``
     - 26
     - 3,278.65
     - met2
   * - ``coh_pixel[9]``
     - 27
     - 3,281.41
     - met2
   * - ``coh_pixel[10]``
     - 28
     - 3,284.17
     - met2
   * - ``coh_pixel[11]``
     - 29
     - 3,286.93
     - met2
   * - ``coh_pixel[12]``
     - 30
     - 3,289.69
     - met2
   * - ``coh_pixel[13]``
     - 31
     - 3,292.45
     - met2
   * - ``coh_pixel[14]``
     - 32
     - 3,295.21
     - met2
   * - ``coh_pixel[15]``
     - 33
     - 3,297.97
     - met2

Placement and power
-------------------

The die is 3,329.48 by 2,230.4 um in both revisions. Samples enter on the west
edge, the coherence port leaves on the east edge level with the north SRAM row
(on the north edge above the east column in the revision), and the ring, scan
and reset pins are on the south edge under the macro-free east column. ``clk`` and ``ring_clk`` enter from the south edge between the middle
SRAMs of the south row, which keeps the clock trees short. Signal pins are on
met2 (south, and north in the revision) and met3 (west and east). Nothing of the block routes above met4
except its power.

The supplies ``VDD`` and ``VSS`` are met5 straps 3.2 um wide every 54.4 um,
running east to west across the whole die, and the pins are those straps. The
chip grid should join them at both ends. The IR-drop figure of the sign-off run
assumes those feed points, and adds 5 mW for each SRAM to its own power.

Clocks, resets and test
-----------------------

``clk`` runs at 82 MHz and ``ring_clk`` at 10 MHz with no phase relation. The
top must allow for the block's insertion delay, measured at the registers and
SRAMs without derates. The revision's clock trees are those of the base, cell
for cell.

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
port budgets count from the mean arrival at the port registers:

.. list-table::
   :header-rows: 1

   * - ports
     - base
     - revision
   * - ``smp_*`` inputs
     - 4.9 ns
     - 6.1 ns
   * - ``coh_valid``, ``coh_value*``, ``coh_pixel*`` outputs
     - 4.3 ns
     - 5.5 ns
   * - ``coh_ready`` input, ``smp_ready`` output
     - 4.9 ns, 4.3 ns
     - 4.9 ns, 4.3 ns
   * - ``ring_*``
     - 40 ns
     - 40 ns
   * - ``scan_*`` in shift mode
     - 20 ns
     - 20 ns Both resets need
four ``ring_clk`` cycles low with both clocks running.

Scan has nine chains. Chains 0 to 7 are on ``clk`` and chain 8 on
``ring_clk``. In shift mode both clocks run at 20 MHz with ``scan_mode`` and
``scan_en`` high, and the scan ports have 20 ns on each side. ``scan_mode`` must
be low in functional use, since it takes both resets straight from the pins.
