Flow timing against sign-off
============================

The routed record of the layout of ``3a14cd0`` gave the flow's final setup WNS
as +0.064 ns and sign-off's as +1.971 ns, and the flow had added 1,582 hold
buffers and 2,351 tree buffers. The revision by ECO is judged on the flow's
timer before it is signed off, so the two must agree.

Comparison
----------

``flow/timing.tcl`` writes the flow's slack at every endpoint of a routed stage
for each scene, and ``scripts/compare_timing.py`` sets it against the sign-off
run's per-endpoint slack for the 20 worst endpoints of either side, for setup
and hold in both modes at ss and ff (``make check-timing``). On the routed
database of ``3a14cd0`` and its sign-off run 3:

.. list-table::
   :header-rows: 1

   * - flow setting
     - worst gap, func setup ss
     - worst gap, func hold ff
     - worst gap over all eight
   * - as built (the layout tool's sign-off forecast)
     - -2.853 ns
     - -0.262 ns
     - -2.853 ns
   * - plain tables and derates
     - -0.126 ns
     - +0.026 ns
     - -0.126 ns
   * - plain, via resistances as sign-off
     - -0.126 ns
     - +0.026 ns
     - -0.126 ns
   * - plain, ss loaded alone
     - -0.126 ns
     - not run
     - not run
   * - plain, sign-off's own SPEF read by the layout tool
     - -0.001 ns
     - not run
     - not run

A negative gap means the flow reads less slack than sign-off.

The first cause was the layout tool's forecast of another sign-off, which it
applies by default: late data at 1.15 times the tables wherever clock gates
stand, and coupling that delays late edges and hastens early ones twice over.
That alone made up 2.7 ns of the setup gap and drove most of the hold repair.
The layout steps now time by the Liberty tables and the constraints' 5% derates
alone (the setting is in ``tools/hooks/constraints.tcl``).

The rest was extraction. Via resistances and loading one corner at a time
changed nothing. With sign-off's own SPEF the layout tool agreed within 1 ps,
so the delay calculation matches and the parasitics differ: the layout tool's
extractor couples each wire to the pin shapes inside the cells and read about
a fifth more capacitance on short nets (median 1.19 times) than OpenROAD's
extractor with the kit's rules. The port budgets' reference to the mean arrival
was not a cause either, because the ``coh_ready`` endpoints showed the same gap
as the register-to-register paths.

The final layout is now extracted by OpenROAD with the kit's rules (maximum,
nominal and minimum) and the kit's via resistances (``flow/extract.tcl``), and
the flow's final timing and the hand-off SPEF and Liberty views read those
files. Repair on the routed database keeps the layout tool's extraction, which
reads setup about 0.1 ns worse and hold up to 0.03 ns better than sign-off at
the worst endpoints; its hold margin of 0.03 ns covers the latter.

Rebuilt base
------------

On the rebuilt base (layout of ``3d39551``) and a sign-off run of its timing
group::

    mode   corner        check  flow WNS signoff WNS worst gap  mean gap
    func   ss_100C_1v60  setup     1.000       1.000    -0.002    -0.001
    func   ss_100C_1v60  hold      0.370       0.370    +0.033    +0.006
    func   ff_n40C_1v95  setup     4.992       4.992    -0.000    -0.000
    func   ff_n40C_1v95  hold      0.097       0.097    +0.010    +0.004
    shift  ss_100C_1v60  setup    23.120      23.121    +0.001    +0.000
    shift  ss_100C_1v60  hold      0.370       0.370    +0.033    +0.006
    shift  ff_n40C_1v95  setup    23.895      23.895    -0.000    -0.000
    shift  ff_n40C_1v95  hold      0.097       0.097    +0.010    +0.004

Every worst gap is within 50 ps. The largest, 33 ps on hold at ss, is at
sample registers where the router's remaining extraction still counts. The
comparison fails on a planted gap of 0.1 ns at the flow's worst setup
endpoint (``make check-timing-bad``).

What the corrected timer changed
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (``3a14cd0``)
     - after (``3d39551``)
   * - clk tree buffers and inverters
     - 2,331
     - 1,430
   * - ring_clk tree buffers and inverters
     - 20
     - 17
   * - clk insertion delay at ss, tree builder (ns)
     - 3.008 to 3.185
     - 2.917 to 3.040
   * - clk insertion delay at ss, sign-off mean (ns)
     - 3.149
     - 3.063
   * - clk skew, sign-off (ns)
     - 0.396
     - 0.340
   * - hold buffers
     - 1,582
     - 25
   * - setup repair buffers
     - 10,433
     - 8,376
   * - cells without taps and fillers
     - 59,465
     - 53,714
   * - setup WNS at ss, sign-off (ns)
     - +1.971
     - +1.000
   * - hold WNS at ff, sign-off (ns)
     - +0.113
     - +0.097

The extra hold buffers and a third of the tree were repair that only the
forecast asked for, and they are gone. Setup now closes with 1.0 ns to spare
where it had 2.0 ns, because repair no longer works towards a 15% harsher
reading. The worst setup endpoints are now projector accumulators, and the
``coh_ready`` paths that were worst before have 2.63 ns, the sample inputs
3.83 ns and the coherence outputs 4.57 ns.

Port paths read the reference register's clock path differently in the two
timers (early derate with reconvergence credit in the flow's, late derate in
sign-off's), so the flow reads output ports about 0.14 ns worse and input
ports about 0.04 ns worse than sign-off. None of them is among the worst
endpoints, and the difference is on the safe side; ``runs/eco.rst`` gives the
figures.
