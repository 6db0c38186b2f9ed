Release runs
============

A release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout
with an empty build folder. The sign-off command then runs under the release
bars, which compare the figures with ``runs/signoff.csv`` and allow no open
item, and every own check runs on each final layout.

Release 3.0
-----------

The release run of release 3.0 started from a clean checkout of commit
``435dd27`` beside the main one, with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release THREADS=8``. It synthesized the release 2.0 RTL for
10.0 ns, laid out ``cfpd_hs``, made ``cfpd_eco_hs`` from it by the north-pin
edit, ran the sign-off command on ``cfpd_hs``, ``cfpd_hs_idle`` and
``cfpd_eco_hs`` under the release bars and the revision's idle power run,
then every own check, and held both layouts to ``runs/layout_digests.txt``.
The commits after the recording run's ``5e8b768`` changed the records, the
documents, the tools' notes and the equivalence check's planted cases, and no
input of a layout. The run took 123 minutes and ended ``make signoff: both
release 3.0 layouts and every own check passed``.

.. list-table::
   :header-rows: 1

   * - check
     - ``cfpd_hs`` (and ``cfpd_hs_idle``)
     - ``cfpd_eco_hs``
   * - sign-off under the release bars
     - SIGNOFF PASS, 30 checks each
     - SIGNOFF PASS, 31 checks
   * - record check against ``runs/signoff.csv``
     - 24 of 24 within 2%, each
     - 25 of 25 within 2%
   * - power while imaging, idle
     - 116.06 mW, 58.83 mW
     - 116.07 mW, 58.84 mW (power and IR alone)
   * - setup, hold
     - +0.243 ns, +0.109 ns
     - the same
   * - change count, frozen tree
     - not applicable
     - 48 cells, frozen passed
   * - layouts against their digests
     - GDS and DEF equal
     - GDS and DEF equal
   * - proofs: final netlist against the RTL, planted ring and datapath gates
     - equivalent; both planted gates found
     - equivalent, and equal to the base's netlist
   * - mutant proof cases
     - all equivalent, planted ones refused; ``ring_answer_seen`` 904 s of
       its 1,200 s
     - the same RTL

The sign-off runs read::

    SIGNOFF PASS cfpd_hs: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cfpd_hs_idle: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cfpd_eco_hs: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PARTIAL cfpd_eco_hs_idle (not signed off): 2 passed; not run: ...

The idle run of the revision runs power and IR alone and so ends PARTIAL by
design. The power tables and pictures that the run wrote are equal to the
committed ones.

Whole sign-off at c334307
-------------------------

A whole ``make signoff`` without flags started at 20:48 from a clean checkout
of commit ``c334307`` beside the main one, with an empty build folder, an
empty ``HOME`` and ``THREADS`` at its default of 8. The commits after
``435dd27`` had changed only documents. It ended at 00:43, after 235 minutes,
with ``make signoff: FAILED``:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - sign-off of ``cfpd_hs``, ``cfpd_hs_idle``, ``cfpd_eco_hs``
     - SIGNOFF PASS, 30, 30 and 31 checks; ``record`` 24, 24 and 25 of theirs
       within 2%; drc took 3,219, 3,561 and 3,056 s (the whole runs 54 to 60
       minutes each)
   * - the revision's idle power run
     - power and ir passed (PARTIAL by design)
   * - layouts against their digests, power tables, pictures
     - all four files equal; tables and pictures equal to the committed ones
   * - mutant proofs
     - FAILED: ``ring_answer_seen`` undecided at its 1,200 s time-out (abc pdr
       in its frame 371); ``ingest_tile_gate`` and ``normalizer_exponent``
       equivalent before it. Make stopped the group there, so
       ``projector_pipeline_gate``, ``projector_stage_component`` and the five
       planted cases did not run
   * - every other own check
     - passed, each planted case found

The output also held the findings of two planted-fault runs as ``check: ...
FAILED`` lines: ``sensitive-nets-bad`` (221 nets over its planted limit of
0.05, among them ``net24``, ``net225``, ``net1213`` and ``net1217``) and
``eco-check-bad`` (``coh_value[3]`` and ``coh_value[4]`` swapped, ``smp_valid``
moved), each followed by its target's line that the planted faults were
found. They were not faults of the layouts; those runs now write their
findings to a file beside their log.

The ring proof then changed: its lemma, that in the send state with the main
domain running no answer is pending, is proved on the RTL alone and then
assumed in the comparison (``tests/cases/mutants/README.rst``). Each group of
own checks now runs all of its targets after a failure. On the same build
folder, with the commit that made those changes, ``make --keep-going
THREADS=4 prove-mutants prove-mutants-bad sensitive-nets-bad eco-check-bad``
ended with exit 0::

    ring_answer_seen: equivalent (rtl/cfpd_ring.sv; cfpd_ring; abc pdr, lemma assumed; lemma ring_lemma proved by abc pdr in 43 s; 61 s), expected equivalent
    projector_pipeline_gate: equivalent (...; smtbmc z3, depth 10; 279 s), expected equivalent
    projector_stage_component: equivalent (...; smtbmc z3, depth 10; 147 s), expected equivalent
    ring_answer_code: different (rtl/cfpd_ring.sv; cfpd_ring; abc pdr; 43 s), expected different
    ring_answer_code_lemma: different (...; lemma ring_lemma proved by abc pdr in 62 s; 120 s), expected different
    ring_answer_seen_false_lemma: lemma refuted (...; lemma ring_lemma_false refuted by abc pdr in 30 s; 30 s), expected lemma refuted
    sensitive-nets-bad: as planted, the check failed under a limit of 0.05, on 221 nets, net6454 among them (findings in build/sensitive_nets/bad.findings)
    eco-check-bad: as planted, the check found every fault of the case (findings in build/eco_hs/logs/check_pins_bad.findings)

and every other mutant case ended as expected. Then, at commit ``93b87a8``
and on the same build folder, every group of own checks that ``make signoff``
runs after its sign-off runs ran in its order, each as ``make --keep-going
THREADS=8`` with the group's targets, from a shell loop that was not
committed. Every group passed, with every planted case found, in 41
minutes; the output held no ``check: ... FAILED`` line, and the power tables
were equal to the committed ones. The whole ``make signoff``, with its
sign-off runs, was not run again after these changes.

Release 2.0
-----------

The release run of release 2.0 starts from a clean checkout with an empty
build folder, synthesizes the gated RTL, lays out ``cfpd_lp`` and makes
``cfpd_eco_lp`` from it by the north-pin edit, runs the sign-off command on
``cfpd_lp``, ``cfpd_lp_idle`` and ``cfpd_eco_lp`` under the release bars and
the revision's idle power run, then every own check, and holds both layouts to
``runs/layout_digests.txt``.

The first release run, of commit ``418a2b9``, began at 06:56. Its sign-off of
``cfpd_lp`` passed under the release bars with 30 checks, ``record`` 24 of 24
figures within 2% of ``runs/signoff.csv``. During the sign-off of
``cfpd_lp_idle`` the machine's disk filled with the build folders of earlier
runs and trials, the command stopped in its ``macros`` and ``grid`` checks
with a traceback, and ``make signoff`` ended without a verdict. No figure of
that run stands. The old folders were removed (95 GB free), and a second run
of the same commit started at 07:36 on a new empty build folder.

The second release run of ``418a2b9`` was stopped by hand seven minutes in,
during its sign-off of ``cfpd_lp``, so that the fix of the reset trees could
land first (run record "Layouts of release 2.0", section "Second recording
run"). The layouts changed with it and were recorded again at ``e219c90``, so
release 2.0 had no release run yet.

The third release run, of commit ``8cf853d`` (the layouts of ``e219c90``; the
commits between them changed only the flow's timing report, the records and
the documents), started at 10:20 on a new clean checkout beside the main one
with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release THREADS=8``,
and ended after 112 minutes with ``make signoff: FAILED`` on one own check,
the comparison of the flow's timer with the revision's sign-off:

.. list-table::
   :header-rows: 1

   * - step
     - ``cfpd_lp``
     - ``cfpd_eco_lp``
   * - sign-off command, release bars
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
   * - record check against ``runs/signoff.csv``
     - 24 of 24 within 2%
     - 24 of 24 within 2%
   * - power goal over the sustained window, IR drop
     - 103.68 mW (goal 105), 0.363%
     - 103.68 mW (goal 105), 0.363%
   * - idle window
     - ``cfpd_lp_idle`` SIGNOFF PASS, 30 passed, record 24 of 24;
       57.60 mW (goal 70), 0.219%
     - power and ir passed, 57.60 mW, 0.219% (no goal)
   * - setup at ss, hold at ff (sign-off)
     - +0.591 ns, +0.098 ns
     - +0.591 ns, +0.098 ns
   * - frozen against ``cfpd_lp``, change count
     - not applicable
     - 5 of 5 passed, 48 cells added (sign-off's count; 50 with the two
       diodes in the project's count)
   * - pin check against the base, and its planted faults
     - not applicable
     - passed; every planted fault found
   * - proof against the RTL, and its planted changed gate
     - equivalent; gate found (exit 1)
     - equivalent, and equivalent to the base; gate found
   * - SRAM clock rule, by the bench with assertions and by proof, and the
       planted dropped and extra edges
     - passed in all 12 runs; proved; both planted edges refused
     - (RTL)
   * - four-state reset check, scan shift through all nine chains
     - passed, passed (planted broken chain found)
     - passed, passed
   * - SRAM margins with the derived derates (hold at ff, read at ss), and the
       planted cases
     - +0.353 ns, +5.060 ns; both planted layouts refused
     - +0.353 ns, +5.060 ns
   * - sensitive nets
     - every sensitive net protected (planted limit fails)
     - every sensitive net protected
   * - flow's timer against sign-off, and its planted gap
     - within 3 ps; gap found
     - FAILED: setup at ff at ``coh_pixel[1]`` 0.091 ns below sign-off
   * - layout digests, and the planted moved point
     - both files equal; moved point found
     - both files equal
   * - mutants proofs, floorplan, power tables
     - passed (planted cases refused)
     - (RTL)

The three sign-off runs read::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS cfpd_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS cfpd_lp_idle: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS cfpd_eco_lp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PARTIAL cfpd_eco_lp_idle (not signed off): 2 passed; not run: ...

and the one failed own check::

    func   ff_n40C_1v95  setup     4.851       4.851    -0.091    -0.012  coh_pixel[1]
    FAILED: make eco-check eco-check-bad eco-count eco-check-timing
    make signoff: FAILED

The failed line of that group is ``eco-check-timing``; the pin check, its
planted faults and the change count in it passed. Its cause, which lies in
the two timers' reading of the port reference register and not in the
layout, is in the run record "Flow timing against sign-off" (section
"Release 2.0: the port reference registers"). Every sign-off check of
release 2.0 passed under the release bars, with both power goals met; the
release stays open on that own check.

The release run of commit ``d823b0c``, after the port budgets were set to
count from the mean clock arrival as a number in every session that holds
one corner (run record "Flow timing against sign-off", section "Adopted with
the layouts kept"), started at 12:50 on a new clean checkout beside the main
one with an empty build folder. It ended after 123 minutes with ``make
signoff: both release 2.0 layouts and every own check passed``:

.. list-table::
   :header-rows: 1

   * - step
     - ``cfpd_lp``
     - ``cfpd_eco_lp``
   * - sign-off command, release bars
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
   * - record check against ``runs/signoff.csv``
     - 24 of 24 within 2%
     - 25 of 25 within 2%
   * - power goal over the sustained window, IR drop
     - 103.68 mW (goal 105), 0.363%
     - 103.68 mW (goal 105), 0.363%
   * - idle window
     - ``cfpd_lp_idle`` SIGNOFF PASS, 30 passed, record 24 of 24;
       57.60 mW (goal 70), 0.219%
     - power and ir passed, 57.60 mW, 0.219% (no goal)
   * - setup at ss, hold at ff and at ss (sign-off)
     - +0.591 ns, +0.098 ns, +0.463 ns
     - +0.591 ns, +0.098 ns, +0.463 ns
   * - frozen against ``cfpd_lp``, change count
     - not applicable
     - 5 of 5 passed, 48 cells added (50 in the project's count, with two
       diodes)
   * - flow's timer against sign-off, and its planted gap
     - within 3 ps; gap found
     - within 3 ps (worst setup at ff +4.911 ns at ``coh_pixel[1]`` in both)
   * - every other own check
     - passed as in the run of ``8cf853d``, planted cases refused
     - passed as in the run of ``8cf853d``
   * - layout digests, and the planted moved point
     - both files equal; moved point found
     - both files equal

The sign-off runs read::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS cfpd_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS cfpd_lp_idle: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS cfpd_eco_lp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PARTIAL cfpd_eco_lp_idle (not signed off): 2 passed; not run: ...
    make signoff: both release 2.0 layouts and every own check passed

The layouts and every recorded figure are those of the recording runs of
``e219c90``. The constraints changed only the port paths, which read 0.16 ns
lower at ss at the outputs and 0.02 ns higher in hold at the sample inputs.
The power tables by slack (``runs/power``) moved 16 cells between two slack
bins. The ``ring_answer_seen`` proof case took 629 s of its 1,200.

Release 1.2
-----------

Release 1.2 changes no layout. Its release run starts from a clean checkout,
derives the 1.0 RTL from the main sources, lays out both 1.0 revisions, edits
them into the two release 1.1 layouts, runs the sign-off command on
``cfpd_lags`` and ``cfpd_eco_lags`` under the release bars with power over the
sustained window, the idle power runs and every own check, and holds all four
layouts to ``runs/layout_digests.txt``.

The first release run, of commit ``71b2d89``, passed everything but one own
check and ended ``make signoff: FAILED``. The layout digest check listed only
the base's two files, because its prerequisites were read before the other
layouts' folders were set, and a clean build does not otherwise write the 1.0
revision's GDS, which the digests name::

    layouts: build/flow/final/cfpd.gds equals the recorded layout
    layouts: build/flow/final.def equals the recorded layout
    layouts: FAILED, build/eco/final/cfpd.gds: missing

The check moved to a file that make reads last (commit ``8d3e28e``). On the
same clean build it then wrote that GDS and found all eight files equal to
their digests, and its planted moved point failed as it should.

The second release run, of commit ``8d3e28e`` on a new clean checkout, passed
in 92 minutes and ended ``make signoff: both release 1.1 layouts and every own
check passed``.

.. list-table::
   :header-rows: 1

   * - step
     - ``cfpd_lags``
     - ``cfpd_eco_lags``
   * - sign-off command, release bars
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
   * - record check against ``runs/signoff.csv``
     - 25 of 25 within 2%
     - 25 of 25 within 2%
   * - power over the sustained window, IR drop
     - 127.6 mW (77.6 mW without the adder), 0.409%
     - 127.6 mW (77.6 mW without the adder), 0.409%
   * - idle power run, IR drop
     - 96.9 mW (46.9 mW without the adder), 0.333%
     - 96.9 mW (46.9 mW without the adder), 0.333%
   * - pin check against the 1.0 layout, and its planted move
     - passed; move found
     - passed; move found
   * - proof against the changed RTL, and its planted changed gate
     - equivalent; gate found (exit 1)
     - equivalent; gate found (exit 1)
   * - four-state reset check, scan shift through all nine chains
     - passed, passed
     - passed, passed
   * - sensitive nets, SRAM margins
     - every sensitive net protected; SRAM paths met with the derived derates
     - the same
   * - flow's timer against sign-off, and its planted gap
     - within 32 ps; gap found
     - within 32 ps

All four layouts, the 1.0 base and revision and both release 1.1 layouts,
matched ``runs/layout_digests.txt``, and the planted moved point was found. The
digests leave out the dates that the GDS writer stamps in its library and cell
records, which differ on every build, so the GDS files are byte-identical to
release 1.1 apart from those dates, and the DEF files apart from comments. The
verdict lines of the two sign-off runs read::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS cfpd_lags: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS cfpd_eco_lags: 31 passed; not applicable: rebuilt, levels, faults

The idle runs take no release bars, since they run two checks alone, and end
SIGNOFF PARTIAL with power and ir passed.

Release 1.1
-----------

The release run of release 1.1 ran on a clean checkout of commit ``00a9bea``.
It synthesized the RTL, laid out both 1.0 revisions to their final databases,
applied ``eco/lags.patch`` to a copy and synthesized the changed RTL, made both
release 1.1 layouts by the edit and built their views, then ran the sign-off
command on ``cfpd_lags`` and ``cfpd_eco_lags`` under the release bars and every
own check on each.

.. list-table::
   :header-rows: 1

   * - step
     - ``cfpd_lags``
     - ``cfpd_eco_lags``
   * - sign-off command, release bars
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
   * - record check against ``runs/signoff.csv``
     - 21 of 21 within 2%
     - 21 of 21 within 2%
   * - frozen against the 1.0 layout, change count
     - 0 changes, 62 cells added
     - 0 changes, 62 cells added
   * - pin check against the 1.0 layout, and its planted move
     - passed; move found
     - passed; move found
   * - proof against the changed RTL, and of the 1.0 netlist against it
     - equivalent; five differing points named, then out of budget
     - equivalent; out of budget with no difference named (FAILED)
   * - four-state reset check, scan shift through all nine chains
     - passed, passed
     - passed, passed
   * - sensitive nets, SRAM margins
     - every net protected; SRAM paths met with the derived derates
     - the same
   * - flow's timer against sign-off
     - within 32 ps at the worst endpoints
     - within 32 ps at the worst endpoints

The verdict lines of the two sign-off runs read::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cfpd_lags: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cfpd_eco_lags: 31 passed; not applicable: rebuilt, levels, faults

The sign-off runs gave setup +0.992 ns and hold +0.098 ns on both layouts, 0
DRC markers, clean LVS and antennas, 0.344% IR drop and 108.2 mW. The final
DEF files of both layouts are byte for byte those of the recording runs
(sign-offs 6 and 7), apart from their header lines.

A first release run, of commit ``4eb71cb``, gave SIGNOFF PASS for
``cfpd_lags`` under the release bars, but its planted proof case stopped the
own checks: the proof of the 1.0 netlist against the changed RTL named five
points that differ and then ran out of its wall budget on the registers that
the 1.0 netlist lacks, and ended inconclusive, where the case had asked for an
outright difference. That run was stopped before the revision's sign-off. The
case now also passes on differing points named before the budget ran out
(``6b0cdfe``), and ``make signoff`` runs each layout's checks on past a
failure, so that every one reports.

Every other own check passed, and so did the planted cases of the sensitive
nets and of the scan shift. The target ended with ``make signoff: FAILED``, on
the revision's planted proof case alone. That case proves the 1.0 revision's
netlist against the changed RTL and must see the proof refuse it with a
difference. The proof did refuse it (it ended inconclusive, exit 2, so the
check failed as it should), but in its 600 s wall budget it named no differing
point, which the case demands. On the recording build, with four threads, the
same case ended on an outright difference (exit 1), and the base's case named
five differing points in this run. The revision's planted case is therefore
not reliable at eight threads within its budget, and stays open. A rerun of
that case alone in the same checkout, with a budget of 1,800 s
(``EQUIV_BUDGET_S=1800`` on the command line, not part of the release run),
ended inconclusive in the same way.

The whole run took 95 minutes: about 20 for the layouts and views of both
revisions and both release 1.1 layouts, 36 and 34 for the two sign-off runs,
and the rest for the own checks.

Later commits change only records and documents.

Release 1.0
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
``bd8ea2b``, with an empty build folder. It synthesized the RTL, laid out the
base to GDS and views, built the revision from the base's routed database,
ran the sign-off command on each configuration under the release bars (which
compare the figures with ``runs/signoff.csv`` and allow no open item), and ran
every own check on each final layout.

.. list-table::
   :header-rows: 1

   * - step
     - base ``cfpd``
     - revision ``cfpd_eco``
   * - sign-off command, release bars
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed (frozen and the change-count goal included)
   * - record check against ``runs/signoff.csv``
     - 20 of 20 figures within 2%
     - within 2%
   * - lock check
     - passed
     - passed
   * - floorplan and scan targets, or pin check
     - passed (48.9%, nine chains)
     - passed (34 north pins in order, 80 kept); planted faults found
   * - four-state reset check on the final netlist
     - passed
     - passed
   * - scan shift through all nine chains on the final netlist
     - passed
     - passed
   * - flow's timer against sign-off, and its planted gap
     - within 33 ps; gap found
     - within 33 ps at the worst endpoints
   * - change count, equivalence with the base and the RTL
     -
     - 50 added, 0 moved, resized or removed; equal to the base and to the RTL, planted gate found

The base's run gave setup +1.000 ns and hold +0.097 ns, 0 DRC markers, clean
LVS and antennas, 0.344% IR drop fed at the strap ends, 108.1 mW, 99.6% of
lines and 99.3% of branches covered and 27 of 30 mutants caught (the other
three are proved equivalent in ``runs/mutants.rst``). ``runs/signoff_cfpd.txt``
and ``runs/signoff_cfpd_eco.txt`` keep verdict lines of the recording runs,
whose figures this run matched.

The whole run took 80 minutes: about 6 for the base's layout and views, 2 for
the revision's stages and views, 34 and 33 for the two sign-off runs, and the
rest for the own checks. The make target ended with::

    make signoff: both revisions and every own check passed
