Runs
====

One row for each run that decided something. Slack is at the slow corner in the
functional mode unless the record says otherwise. Figures before the clock tree
use ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
     - record
   * - trial synthesis, LANES 4 to 6
     - ``cdbcc95``
     - synthesis
     - met (estimate)
     - 0
     - not run
     - not run
     - not run
     - 42,711 cells at LANES 4
     - trial_synthesis.rst
   * - placed
     - ``e7a0ace``
     - detailed placement
     - +0.278
     - 0
     - +0.088
     - not run
     - not run
     - 48.8%, 54,213 cells
     - placed.rst
   * - routed
     - ``c6f33cc``
     - final layout, views
     - +0.064 (flow)
     - 0
     - +0.109
     - 0
     - 0 router
     - 49.5%, 59,744 cells
     - routed.rst
   * - sign-off 1
     - ``c6f33cc``
     - whole sign-off, FAIL (drc, lvs)
     - +1.857
     - 0
     - +0.088
     - 0
     - 3,663 cells missing in GDS
     - 49.5%
     - signoff.rst
   * - sign-off 2
     - ``9f6f40b``
     - whole sign-off, FAIL (drc)
     - +1.857
     - 0
     - +0.088
     - 0
     - 2 (npc.2)
     - 49.5%
     - signoff.rst
   * - sign-off 3
     - ``3a14cd0``
     - whole sign-off, PASS
     - +1.971
     - 0
     - +0.113
     - 0
     - 0
     - 49.5%, 59,455 cells
     - signoff.rst
   * - timer comparison
     - ``3a14cd0``
     - flow timing against sign-off 3, three flow settings
     - -2.853 gap as built, -0.126 plain
     - 0
     - +0.026 gap (ff)
     - 0
     - 0
     - 49.5%, 59,465 cells
     - timing.rst
   * - rebuilt base, timing group
     - ``3d39551``
     - final layout, sign-off timing group only
     - +1.000
     - 0
     - +0.097
     - 0
     - not run
     - 48.9%, 53,714 cells
     - timing.rst
   * - sign-off 4, clean
     - ``015fa0a``
     - make signoff, FAIL (antenna, record)
     - +1.000
     - 0
     - +0.097
     - 0
     - 0; 1 antenna net
     - 48.9%, 53,705 cells
     - signoff.rst
   * - sign-off 5, clean
     - ``241b936``
     - make signoff, PASS, own checks pass
     - +1.000
     - 0
     - +0.097
     - 0
     - 0
     - 48.9%, 53,705 cells
     - signoff.rst
   * - mutant proofs
     - ``cee78e1``
     - bench and mutants; three sequential proofs
     - not run
     - not run
     - not run
     - not run
     - not run
     - 27 of 30 caught, 3 proved equivalent
     - mutants.rst
   * - release run, both revisions
     - ``bd8ea2b``
     - make signoff with release bars, PASS for cfpd and cfpd_eco, own checks pass
     - +1.000
     - 0
     - +0.097
     - 0
     - 0
     - 48.9%; revision 50 cells added
     - release.rst
   * - lags layouts, first build
     - ``a95e6f7``
     - edit of both 1.0 layouts to final; own checks; scan check found the new register's nets written as a bus
     - not run
     - not run
     - not run
     - 0
     - 0
     - 62 cells added in each
     - lags.rst
   * - sign-off 6, ``cfpd_lags``
     - ``89b1086``
     - recording run, PASS, own checks pass
     - +0.992
     - 0
     - +0.098
     - 0
     - 0
     - 48.9%; 62 cells added (66 with diodes)
     - lags.rst
   * - sign-off 7, ``cfpd_eco_lags``
     - ``89b1086``
     - recording run, PASS, own checks pass
     - +0.992
     - 0
     - +0.098
     - 0
     - 0
     - 48.9%; 62 cells added (66 with diodes)
     - lags.rst
   * - release run 1.1, first
     - ``4eb71cb``
     - make signoff with release bars; PASS for cfpd_lags, stopped at its planted proof case
     - +0.992
     - 0
     - +0.098
     - 0
     - 0
     - 48.9%; 62 cells added
     - release.rst
   * - release run 1.1
     - ``00a9bea``
     - make signoff with release bars, PASS for cfpd_lags and cfpd_eco_lags; own checks pass but the revision's planted proof case
     - +0.992
     - 0
     - +0.098
     - 0
     - 0
     - 48.9%; 62 cells added in each
     - release.rst
   * - sign-off 8, ``cfpd_lags``
     - ``b7cc716``
     - recording run, PASS, power over the sustained window; idle run 8 beside it; own checks pass
     - +0.992
     - 0
     - +0.098
     - 0
     - 0
     - 48.9%; 127.6 mW sustained, 96.9 mW idle (50 mW adder in each)
     - power.rst
   * - sign-off 9, ``cfpd_eco_lags``
     - ``b7cc716``
     - recording run, PASS, power over the sustained window; idle run 9 beside it; own checks pass
     - +0.992
     - 0
     - +0.098
     - 0
     - 0
     - 48.9%; 127.6 mW sustained, 96.9 mW idle (50 mW adder in each)
     - power.rst
   * - release run 1.2, first
     - ``71b2d89``
     - make signoff with release bars, PASS for cfpd_lags and cfpd_eco_lags; own checks pass but the layout digests (1.0 revision GDS not built)
     - +0.992
     - 0
     - +0.098
     - 0
     - 0
     - 48.9%; 127.6 mW sustained, 96.9 mW idle
     - release.rst
   * - release run 1.2
     - ``8d3e28e``
     - make signoff with release bars, PASS for cfpd_lags and cfpd_eco_lags; every own check passes, four layouts match their digests
     - +0.992
     - 0
     - +0.098
     - 0
     - 0
     - 48.9%; 127.6 mW sustained, 96.9 mW idle
     - release.rst
   * - release 2.0 trials on the ungated RTL
     - ``2a28ccd``
     - placement and repair in scratch folders; placement repair off, slack for area, power recovery behind the tree
     - +0.455 to +1.420 (placement)
     - 0
     - not run
     - not run
     - not run
     - 8,284 to 8,334 rebuffer cells; cell area -0.5% at best
     - recovery.rst
   * - first gated layout, ``cfpd_lp``
     - ``ab473a5``
     - final layout and views; sign-off power, slack, clocks and electrical checks alone
     - +0.340
     - 0
     - +0.070
     - 0
     - 0 router
     - 49%; 103.46 mW sustained, 57.62 mW idle; revision +50 cells
     - recovery.rst
   * - slew aim 180 ps, ``cfpd_lp``
     - ``6403f7f``
     - final layout; sign-off power, slack and clocks checks alone; SRAM margin
     - +0.461
     - 0
     - +0.093
     - 0
     - 0 router
     - 49%; 103.40 mW sustained; SRAM hold at ff +0.079 ns derived
     - recovery.rst
   * - clk0 gates on one leaf, ``cfpd_lp``
     - ``c0af9f4``
     - final layout; sign-off power, slack and clocks checks alone; SRAM margin
     - +0.412
     - 0
     - +0.091
     - 0
     - 0 router
     - 49%; 103.54 mW sustained, 57.60 mW idle; SRAM hold at ff +0.350 ns derived
     - recovery.rst
   * - sign-off 10, ``cfpd_lp``
     - ``dfad5b6``
     - recording run, PASS (29 checks), power over the sustained window, goal met
     - +0.412
     - 0
     - +0.091
     - 0
     - 0
     - 48.8%; 42,703 cells in synthesis; 103.54 mW sustained (goal 105)
     - power.rst
   * - sign-off 11, ``cfpd_lp_idle``
     - ``dfad5b6``
     - recording run, PASS (29 checks), power over the idle window, goal met
     - +0.412
     - 0
     - +0.091
     - 0
     - 0
     - 48.8%; 57.60 mW idle (goal 70)
     - power.rst
   * - sign-off 12, ``cfpd_eco_lp``
     - ``dfad5b6``
     - recording run, PASS (30 checks), frozen tree; idle run 12 beside it (power and IR alone)
     - +0.412
     - 0
     - +0.091
     - 0
     - 0
     - 48.8%; 48 cells added; 103.54 mW sustained, 57.60 mW idle
     - power.rst
   * - sign-off 13, ``cfpd_lp``
     - ``e219c90``
     - recording run, PASS (29 checks), reset trees with twice the spacing and buf_16 drivers
     - +0.591
     - 0
     - +0.098
     - 0
     - 0
     - 48.9%; 103.68 mW sustained (goal 105)
     - recovery.rst
   * - sign-off 14, ``cfpd_lp_idle``
     - ``e219c90``
     - recording run, PASS (29 checks), power over the idle window
     - +0.591
     - 0
     - +0.098
     - 0
     - 0
     - 48.9%; 57.60 mW idle (goal 70)
     - recovery.rst
   * - sign-off 15, ``cfpd_eco_lp``
     - ``e219c90``
     - recording run, PASS (30 checks), frozen tree; idle run 15 beside it
     - +0.591
     - 0
     - +0.098
     - 0
     - 0
     - 48.9%; 48 cells added; 103.68 mW sustained, 57.60 mW idle
     - recovery.rst
   * - release run 2.0
     - ``8cf853d``
     - make signoff with release bars, PASS for cfpd_lp, cfpd_lp_idle and cfpd_eco_lp; every own check passes but the flow's timer against the revision's sign-off; both layouts match their digests
     - +0.591
     - 0
     - +0.098
     - 0
     - 0
     - 48.9%; 103.68 mW sustained, 57.60 mW idle
     - release.rst
   * - release run 2.0
     - ``d823b0c``
     - make signoff with release bars, PASS for cfpd_lp, cfpd_lp_idle and cfpd_eco_lp; every own check passes, both layouts match their digests
     - +0.591
     - 0
     - +0.098
     - 0
     - 0
     - 48.9%; 103.68 mW sustained, 57.60 mW idle
     - release.rst
   * - trial at 10.0 ns, netlist synthesized for 12.195 ns
     - ``ed2712e``
     - detailed placement
     - -2.226 at global placement, +0.466 placed
     - -34.089, then 0
     - +0.570
     - not run
     - not run
     - 42,713 cells in synthesis
     - speed_grade.rst
   * - trial at 10.0 ns, netlist synthesized for 10.0 ns, no coherence region
     - ``e3a555c``
     - final layout; power check alone
     - +0.802 placed, +0.584 final (flow)
     - 0
     - +0.103
     - not read
     - 0 router
     - 46,863 cells in synthesis; 115.69 mW sustained
     - speed_grade.rst
   * - ``cfpd_hs`` and ``cfpd_eco_hs``, coherence region in the north-east corner
     - ``5e8b768``
     - final layouts and views; sign-off's slack, electrical and clocks checks alone
     - +0.627 placed, +0.242 final (flow), +0.243 (sign-off)
     - 0
     - +0.109
     - 6 tracks at global route
     - 0 router
     - 49%; 48 cells added by the edit
     - speed_grade.rst
   * - sign-off 16, ``cfpd_hs``
     - ``5e8b768``
     - recording run, PASS (29 checks)
     - +0.243
     - 0
     - +0.109
     - 6 tracks at global route
     - 0
     - 46,853 cells in synthesis; 116.06 mW sustained (goal 120)
     - speed_grade.rst
   * - sign-off 17, ``cfpd_hs_idle``
     - ``5e8b768``
     - recording run, PASS (29 checks), power over the idle window
     - +0.243
     - 0
     - +0.109
     - 6 tracks at global route
     - 0
     - 58.83 mW idle (goal 70)
     - speed_grade.rst
   * - sign-off 18, ``cfpd_eco_hs``
     - ``5e8b768``
     - recording run, PASS (30 checks), frozen tree; idle run 18 beside it (power and IR alone)
     - +0.243
     - 0
     - +0.109
     - 6 tracks at global route
     - 0
     - 48 cells added; 116.07 mW sustained, 58.84 mW idle
     - speed_grade.rst
   * - latency through the block
     - ``98df465``
     - bench runs k1, workload and k3 on the RTL with a bound probe
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 5,174 cycles from a tile's first beat to its first output (sustained)
     - latency.rst
   * - release run 3.0
     - ``435dd27``
     - make signoff with release bars, PASS for cfpd_hs, cfpd_hs_idle and cfpd_eco_hs; every own check passes, both layouts match their digests
     - +0.243
     - 0
     - +0.109
     - 6 tracks at global route
     - 0
     - 49%; 116.06 mW sustained, 58.83 mW idle
     - release.rst
   * - whole sign-off at ``c334307``
     - ``c334307``
     - make signoff without release bars, PASS for cfpd_hs, cfpd_hs_idle and cfpd_eco_hs, both layouts match their digests; FAIL on the ring mutant proof's time-out (changed steps passed on its build afterwards)
     - +0.243
     - 0
     - +0.109
     - 6 tracks at global route
     - 0
     - 49%; the same layouts as release 3.0
     - release.rst
