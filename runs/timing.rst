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

Release 2.0: the port reference registers
-----------------------------------------

The recording run of ``e219c90`` failed ``check-timing`` and
``eco-check-timing`` on hold at ss into the sample-port registers: the flow
read ``u_ingest.beat_data[5]`` at +0.548 ns and sign-off at +0.441 ns, the
same 0.106 ns on every sample input. The port delays count from the register
whose clock arrival lies nearest the mean, and ``flow/timing.tcl`` read the
constraints before the parasitics, with ss and ff in one session, so it chose
that register on arrivals without wire delays and over both corners. Timed
again on the same routed database and SPEF:

.. list-table::
   :header-rows: 1

   * - flow timing session
     - reference register at ss
     - hold at ``beat_data[5]`` at ss
   * - ss and ff, constraints before parasitics (as recorded)
     - ``u_registers.g_coefficient[5].value[0]``
     - +0.548 ns
   * - ss alone, constraints before parasitics
     - ``u_registers.g_coefficient[10].value[18]``
     - +0.572 ns
   * - ss alone, constraints read again after the parasitics
     - ``u_projector.g_unit[2].u_unit.samples[3][7]``
     - +0.441 ns
   * - sign-off
     - ``u_projector.g_unit[2].u_unit.samples[2][17]``
     - +0.441 ns

``flow/timing.tcl`` now times one corner in a session of its own and reads
both modes' constraints again once the parasitics are in, as sign-off does.
The layout steps are unchanged, so the layouts and their digests are too. On
the layouts of ``e219c90`` and their sign-off runs 13 and 15, the base now
agrees everywhere (``make check-timing``)::

    mode   corner        check  flow WNS signoff WNS worst gap  mean gap
    func   ss_100C_1v60  setup     0.590       0.591    -0.003    -0.001
    func   ss_100C_1v60  hold      0.441       0.441    +0.001    -0.000
    func   ff_n40C_1v95  setup     5.386       5.386    -0.000    -0.000
    func   ff_n40C_1v95  hold      0.098       0.098    +0.000    +0.000
    shift  ss_100C_1v60  setup    24.361      24.362    -0.001    -0.001
    shift  ss_100C_1v60  hold      0.441       0.441    +0.001    -0.000
    shift  ff_n40C_1v95  setup    24.288      24.289    -0.000    -0.000
    shift  ff_n40C_1v95  hold      0.098       0.098    +0.000    +0.000

and its planted gap of 0.1 ns still fails it (``make check-timing-bad``).

The revision still fails, now on setup at ff at three coherence outputs
(``coh_pixel[1]``: +5.091 ns in the flow, +5.182 ns in sign-off, a gap of
-0.091 ns; the worst setup at ff is +4.851 ns in both). Two causes add up:

- At ff, dozens of registers lie within 20 fs of the mean arrival (12,548
  sinks, mean 1.200531 ns), so the two tools pick different ones as the
  reference (the flow ``samples[12][6]`` of a projector unit, sign-off
  ``u_normalizer.g_table[31].entry[15]``), and the clock tree that the
  reference shares with each launching register differs.
- The two timers time the reference register's clock path differently. With
  sign-off's own port delays applied in the flow (``make
  eco-timing-signoff-ports``, a diagnosis and no check), ``coh_pixel[0]``
  reads +5.083 ns in the flow and +5.147 ns in sign-off: the flow's timer
  takes the reference register's path as a capture clock, with the early
  derate and 0.056 ns of reconvergence credit (13.335 ns), and sign-off's
  takes its late arrival without credit (13.456 ns).

The flow is the more pessimistic of the two on these paths, which have over
5 ns of slack, so it hides no miss from its own repair; but the gap is over
the comparison's 50 ps, and ``eco-check-timing`` stays a listed miss. The
same difference holds on every output port of both revisions, in both
checks: the flow reads setup and hold at the outputs 0.25 ns below sign-off
at ss and 0.09 ns below at ff (``coh_``, ``smp_ready``, ``scan_out``), and at
``ring_out`` 0.08 and 0.02 ns below. On the base none of them is among the
20 worst endpoints.

A trial on the same routed databases tested the budgets written as numbers.
In a scratch checkout of ``8da756a``, the four constraint files took the mean
clock arrival of each clock at the corner in session
(``mean_clock_arrival``), and not a reference pin. Each input delay became
its budget plus that mean, and each output delay its budget less the mean.
Sign-off timed both layouts with them (``--only slack``, runs
``trial_numeric_base`` and ``trial_numeric_eco``, both passed). The flow
timed them one corner a session. The two timers then agreed within 3 ps on
both revisions, in both modes and at both corners:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - reference pin, as released
     - numeric mean
   * - revision, worst setup at ff (``coh_pixel[1]``)
     - +4.851 ns (``beat_frame_start``)
     - +4.911 ns
   * - revision, coherence outputs, setup at ss
     - +2.815 ns
     - +2.652 ns
   * - base, coherence outputs, setup / hold at ss
     - +4.899 / +1.424 ns
     - +4.736 / +1.261 ns
   * - both, hold at ss (worst endpoint)
     - +0.441 ns
     - +0.463 ns
   * - comparison with the flow, worst gap
     - -0.091 ns (revision)
     - -0.003 ns (both)

With a reference pin, sign-off times every ``clk`` output port 0.163 ns more
optimistically at ss and 0.06 ns at ff (``ring_out`` 0.07 and 0.03 ns), in
setup and in hold alike. The
budgets are met either way. Writing them as numbers would close the
comparison, but a flow session that holds both corners has one set of
constraints for each mode, and so one mean. The layout steps would need one
mode for each corner (``func`` and ``shift`` at ss and at ff), and the
layouts, their recording runs and a release run would all have to be made
again. This trial changed no file of the flow.

Adopted with the layouts kept
-----------------------------

A session of the layout steps holds both corners, and there a reference
register is still needed; every session that holds one corner can take the
number. The constraints now do both (commit ``d823b0c``). Where the session
holds one corner, ``mean_clock_arrival`` answers with a number, and each delay
carries it. Where it holds several, ``mean_clock_arrival`` refuses and the
delays count from ``at_mean_arrival``'s register as before. Before the tree the
mean is 0 in both forms. The layout steps therefore see the constraints they
saw before. Synthesis, placement and both final layouts rebuilt equal to
their recorded digests (``make check-layouts``). Sign-off and the flow's final
timing, views and margin runs each hold one corner, and so read the number.
``flow/timing.tcl`` now times one mode at one corner a session, since a
second mode's scene would make two means.

Sign-off's timing, constrained, sdc, clocks, exceptions, corners, electrical
and parasitics checks passed on both layouts with these constraints (runs
``num_base`` and ``num_eco``, ``--only``). Their main figures equal those of
the recording runs (setup +0.591 ns, hold +0.098 ns, 56,895 endpoints, 20
exceptions). Hold at ss in both modes went from +0.441 to +0.463 ns at the
sample inputs. At ss the coherence outputs went to +4.736 ns setup and +1.261
ns hold on the base, and to +2.652 ns setup on the revision. Both comparisons
with the flow's timer now pass::

    mode   corner        check  flow WNS signoff WNS worst gap  mean gap   (revision)
    func   ss_100C_1v60  setup     0.590       0.591    -0.003    -0.001
    func   ss_100C_1v60  hold      0.463       0.463    +0.001    +0.000
    func   ff_n40C_1v95  setup     4.911       4.911    -0.000    -0.000
    func   ff_n40C_1v95  hold      0.098       0.098    +0.000    +0.000
    shift  ss_100C_1v60  setup    24.361      24.362    -0.001    -0.001
    shift  ss_100C_1v60  hold      0.475       0.475    +0.001    +0.000
    shift  ff_n40C_1v95  setup    24.288      24.289    -0.000    -0.000
    shift  ff_n40C_1v95  hold      0.098       0.098    +0.000    +0.000

The base reads the same, with +5.386 ns of setup at ff. The planted gap of
0.1 ns still fails the base's comparison. The repair of the layout steps
still reads the ports from the reference register, and so stays up to 0.25 ns
below sign-off on the output ports, on the safe side.

