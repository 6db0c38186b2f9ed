Run ``placed``: first layout through detailed placement
========================================================

The RTL of commit ``cdbcc95`` went through synthesis, the floorplan, the grid,
scan insertion, global placement with stitching and detailed placement
(``make ci-flow``, 72 s from a clean build folder, eight threads). Timing is at
the slow corner with ideal clocks, 5% OCV, 10% on the SRAMs, the 0.37 ns setup
uncertainty and the scan flops and clock gates in place.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 42,987 (12,637 registers)
   * - placed cells without taps
     - 54,213, 647,463 um2
   * - core
     - 3,309.2 x 2,208.6 um
   * - utilization after placement
     - 48.8%
   * - func setup WNS, TNS
     - +0.278 ns, 0
   * - shift setup WNS
     - +22.98 ns
   * - hold WNS
     - +0.088 ns
   * - scan chains
     - 8 on ``clk``, 1 of 92 flops on ``ring_clk``
   * - SRAM read capture distance
     - median 12.5 um, worst 18 um from each ``dout0`` pin

The worst path is inside a projector unit, from a half product to the
accumulator::

    Startpoint: u_projector.g_unit[2].u_unit.half_rr_low[0]$_DFF_P_
    Endpoint: u_projector.g_unit[2].u_unit.total_re[26]$_DFF_P_
                                       -11.060   data arrival time
                                         0.278   slack (MET)

The early sign-off check (``--early`` on the placed DEF) passed lock, sdc,
constrained, exceptions and taps. The placed timing is within the 0.6 ns bar
for this stage, so no RTL change was made for it. The layout shows the
correlation array and normalizer settling by the filtered SRAMs' south pins
rather than in the east column that the plan drew. The placer's result was
kept because the data flow pulls them there. Paths that are tight after
the clock tree (ensemble read data to the projector across the band, the
coefficient select) are followed in the next run.
