Integration notes
=================

``cfpd`` is delivered as one flat hard macro in two revisions. The base
revision has the coherence port on the east edge and closes to the base port
budgets. The revision moves the coherence port to the north edge for the top
level's scan converter and closes to the narrower budgets, and it is made from
the routed base by a scripted ECO that changes nothing else. This page is for
the chip team that places, feeds and times either of them. The ports and their
behaviour are in "Interface of the coherence engine", the floorplan in the
specification (section "Floorplan"), and the revision in "Revision with the
coherence port on the north edge".

Release 3.0 is the 100 MHz speed grade: ``clk`` at 10.0 ns, a new
implementation of both revisions from the release 2.0 RTL, ``cfpd_hs`` (base)
and ``cfpd_eco_hs`` (revision). Its ports, pins, outline, register map and port
budgets in ns are those of release 2.0, so a top level built around a release
2.0 view takes the release 3.0 view in its place, but every cell and the clock
trees are new. What changes for integration is below under "Release 3.0".

Views
-----

``make views`` builds the base's views into ``build/hs/final/`` and
``make eco-views`` the revision's into ``build/eco_hs/final/``, each from the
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
     - outline, pins and obstructions on met1 to met5 over the whole block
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
     - ``final.slow.setup.txt``, ``final.slow.hold.txt``,
       ``final.slow.limits.txt``, the same for ``fast``, and
       ``final.endpoints.tsv`` in ``reports/`` one folder up
     - the worst paths, the limit checks and the slack at every endpoint in
       both modes at ss and ff, each corner timed alone on the parasitics
       above

The block carries no metal fill, since its final stage places standard-cell
fillers only, and its density was not checked. The fill over the block is made
at chip level in the chip's GDS, around the block's own shapes of ``cfpd.gds``,
and the chip's density check covers it there: the abstract blocks met1 to met5
over the whole block, so a fill step that reads only the abstract leaves the
block empty.

The Liberty views carry no driving cells and no derates, so the chip level
applies its own drive and on-chip variation. The SRAM timing inside them rests
on the macro's typical-only Liberty, so figures that depend on it are
estimates. The constraints derate the SRAMs by 10% in the layouts' own timing,
and the views leave that derate out with the others.

The SRAM macros have Liberty data at tt, 1.8 V and 25 C only, and the
constraints derate them by just 10%. Every path into and out of the macros
is therefore also timed with derates from the kit's flip-flops: 2.089 on the
read delay at ss, 0.619 at ff, and the macro's setup and hold times grown by
0.167 ns at ss and 0.028 ns at ff. On ``cfpd_hs`` and ``cfpd_eco_hs`` the
worst slacks are +3.925 ns on the read data at ss, in its 5.0 ns half period,
and +0.357 ns hold into the macros at ff (run record "SRAM derates from the
kit's flip-flops", section "Release 3.0 at 10.0 ns"). These are estimates.
An SRAM model at ss and ff can be judged against them: its read delay may
grow by about 3.9 ns over the derived figure, and its hold time at ff by
about 0.3 ns.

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

Power
-----

The figures below are those of the release 3.0 layouts at tt, 1.80 V and 25 C,
from the sign-off command's power check on the routed netlist with extracted
parasitics and the activity of the bench's workload (K = 2, ``coh_ready``
high) at 10.0 ns. Sustained power is taken from the first to the last
coherence output, while the engine turns out one pixel every 812 cycles. Idle
power is taken while both clocks run with ``enable`` clear and the
configuration is written through the ring. Both layouts give the same figures
within 0.01 mW.

.. list-table::
   :header-rows: 1

   * - state
     - SRAMs (Liberty)
     - logic and clock trees
     - block (Liberty estimate)
     - with 5 mW for each SRAM
     - goal
     - IR drop, worst rail
   * - sustained imaging
     - 6.43 mW
     - 59.63 mW
     - 66.06 mW
     - 116.06 mW
     - at most 120 mW
     - 0.409% (7.4 mV)
   * - idle, clocks running
     - 0.18 mW
     - 8.65 mW
     - 8.83 mW
     - 58.83 mW
     - at most 70 mW
     - 0.220% (4.0 mV)

The SRAM Liberty is typical only, and charges a cycle's clock energy on every
``clk0`` edge. Since release 2.0 passes ``clk0`` only on access cycles, the
SRAMs' own power follows their accesses: the two filtered SRAMs, accessed on
60 to 63% of the cycles while imaging, take 3.42 mW, and the eight ensemble
SRAMs 3.02 mW. Idle, the SRAMs draw only leakage. Release 1.2 measured 22.8 mW
in the SRAMs in both states. The chip plan's 5 mW for each SRAM is an
allowance for the supply grid, not a measured figure, so the IR-drop column
includes it. The IR limit is 3% per rail. Idle, most of what remains is the
clock tree above the clock gates (5.41 mW). The breakdown by unit and kind,
and what each step of the recovery saved, are in the run record "Power".

Clocks, resets and test
-----------------------

``clk`` runs at 100 MHz and ``ring_clk`` at 10 MHz with no phase relation. The
top must allow for the block's insertion delay, measured at the registers and
SRAMs without derates. The revision's clock trees are those of the base, cell
for cell.

.. list-table::
   :header-rows: 1

   * - clock
     - ss, min / mean / max (ns)
     - ff, min / mean / max (ns)
   * - ``clk``
     - 2.374 / 3.051 / 3.180
     - 0.908 / 1.148 / 1.199
   * - ``ring_clk``
     - 1.675 / 1.700 / 1.735
     - 0.596 / 0.620 / 0.646

The earliest ``clk`` sinks are the 360 clock gates, reached 1.947 to 2.731 ns
after the port at ss. With the 5% derates the ``clk`` latency spans 2.256 to
3.339 ns at ss. The 87 ``clk`` port registers arrive at 2.974 ns on average at
ss and 1.129 ns at ff, with 0.074 and 0.046 ns of skew
(``runs/clock_cfpd_hs.txt``).

The port budgets count from the mean clock arrival over every register of the
clock, with the SRAMs and clock gates left out, as sign-off measures it:
3.05 ns at ss and 1.15 ns at ff for ``clk``, 1.70 and 0.62 ns for
``ring_clk`` (the table's ``clk`` means also hold the ten SRAM clock pins,
which move them by less than 1 ps). The port registers are clocked about
0.08 ns before that reference at ss and 0.02 ns at ff.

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
     - 20 ns

Each delay carries that mean as a number at each corner. The resolved
constraints in the hand-off state it at ss, and sign-off and the final timing
reports read it at every corner. The layout steps, which hold both corners in
one session, count from the register clock pin nearest the mean. The layout
tool times that pin's path with the clock derates, and so read the port paths
up to 0.27 ns below sign-off, on the safe side; at 10.0 ns no port path comes
near the repair's margin in those steps, so the reading adds no cell (run
record "Release 3.0: 100 MHz speed grade"). In the revision at ss the
coherence outputs keep +1.208 ns of setup slack at 5.5 ns, the sample inputs
+0.957 ns at 6.1 ns and ``coh_ready`` +0.652 ns, by the flow's final timing.

Both resets need four ``ring_clk`` cycles low with both clocks running.

Scan has nine chains. Chains 0 to 7 are on ``clk`` and chain 8 on
``ring_clk``. In shift mode both clocks run at 20 MHz with ``scan_mode`` and
``scan_en`` high, and the scan ports have 20 ns on each side. ``scan_mode`` must
be low in functional use, since it takes both resets straight from the pins.

Release 3.0
-----------

Release 3.0 is a speed grade, not a new function. For the chip team the
differences from release 2.0 (82 MHz) are these.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0, 82 MHz
     - release 3.0, 100 MHz
   * - ``clk`` period
     - 12.195 ns
     - 10.0 ns
   * - pixels a second at K = 2 (811.9 cycles a pixel)
     - about 101,000
     - about 123,000
   * - port budgets
     - 4.9 ns in, 4.3 ns out; revision 6.1 and 5.5 ns
     - the same in ns, so the block keeps 4.73 ns of a sample input's
       10.0 ns (3.53 ns in the revision)
   * - latency, a tile's first beat to its first output (sustained)
     - 5,174 cycles, 63.1 us
     - 5,174 cycles, 51.7 us
   * - sustained power, 5 mW a SRAM included
     - 103.68 mW
     - 116.06 mW (own estimate 66.06 mW)
   * - idle power
     - 57.60 mW
     - 58.83 mW (own estimate 8.83 mW)
   * - ``clk`` insertion delay at ss, mean
     - 3.256 ns
     - 3.051 ns
   * - standard cells in synthesis (sign-off's count)
     - 42,703
     - 46,853, synthesized for the shorter period

The pins, the outline, the register map, the scan chains and the clock gating
are those of release 2.0, so a top level built around a release 2.0 view
takes the release 3.0 view in its place, with the new Liberty views and
clock latencies. The cycle counts do not change, because the RTL is the same:
only the netlist, synthesized for 10.0 ns, and the layout are new. The
coherence port and skid registers now stand in the north-east corner next to
the pins of both revisions. The latency through the block in cycles is in
the run record "Latency through the block". Energy a pixel while imaging is
536 nJ of the block's own estimate (942 nJ with the 5 mW a SRAM),
against 531 nJ (1,027 nJ) at 82 MHz: the same work a pixel costs about the
same energy, and power grows with the rate.

Release 2.0
-----------

Release 2.0 keeps the function, ports, pins, outline and budgets of release
1.1 and recovers power by clock gating (specification, section "Clock gating
and power"). For the chip team the changes are these.

- Each SRAM's ``clk0`` toggles only on the cycles on which the macro is
  accessed, so no clock edge reaches an idle macro. Between accesses the
  macro's inputs hold their last values with ``csb0`` high, and ``dout0``
  holds its last read word. A chip-level power or IR analysis that assumes an
  SRAM clock edge every cycle overstates the block's SRAM power.
- Datapath registers of every unit load through clock gates that open only
  when the registers are needed. While ``enable`` is clear and the
  configuration is written through the ring, nearly the whole tree below the
  gates stands still.
- The clock trees are new. The insertion delays and port-register arrivals
  under "Clocks, resets and test" are those of ``cfpd_lp``, and the revision
  keeps its base's trees cell for cell.
- Scan is unchanged for the tester: every clock gate opens in shift mode, and
  the gated registers stay in the same nine chains.

Release 1.1
-----------

Release 1.1 adds the LAGS register (address 0x03, rw, locked while the engine
is not idle, reset value 6). Bits 2:0 hold the largest lag M, 1 to 6, and the
coherence value sums the lag averages of lags 1 to M. With M = 6 every output
equals that of release 1.0, and the cycles a pixel do not change. "Interface of
the coherence engine" gives the full register map.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x03
     - LAGS
     - rw, locked
     - 6
     - bits 2:0 largest lag M, 1 to 6; a write of 0 or 7 in bits 2:0 is
       refused as a write of 0 to COMPONENTS is

A master that read 0x03 under release 1.0 got code 1 with data 0, and a write
there was refused. Under release 1.1 a read gives code 0 with M, and a write
while idle with 1 to 6 in bits 2:0 is taken.

The release 1.1 layouts ``cfpd_lags`` and ``cfpd_eco_lags`` were made by a
functional ECO on the routed 1.0 layouts. They rebuild and sign off from their
own commit, and this tree builds release 2.0 alone.
