Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults that they could show. A second round of cases (R1 to R4) came later
from a reading of the plan and the requirements. Every finding below changed
the specification or was answered there. The last two columns name the bench run
(``test=NAME`` in ``design.json``), assertion or flow run that covers it, and
its result in the bench and the passing sign-off runs (sign-off 5 of the base
and the release run of both revisions in the runs table).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 24 14 14

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - DR1
     - Sums issued by lower element send pair (0,6) long before ``E_6``. Up to
       27 pairs wait for their second energy, a short queue fills and the
       lanes deadlock (20 entries or fewer), or run at 904 cycles a pixel.
     - serious
     - Sums are issued by upper element (``E_j``, then ``(j-6, j)`` to
       ``(j-1, j)``). The queue depth of 16 comes from the cycle model in the
       specification ("Queue depth").
     - ``test=workload`` (cycles a pixel at most 820), the normalizer's
       queue-overflow assertion in every run
     - 811.9 cycles a pixel; the assertion never fired
   * - DR2
     - A reset of one domain alone leaves the ring handshake toggles out of
       step. The other side then executes a half-reset request, replays a
       dropped write or completes a read with stale data.
     - serious
     - Either reset clears both sides of the handshake through a synchronizer
       on the other clock. Held fields have no reset.
     - ``test=ring_reset``, ``test=main_reset`` (each reset at every cycle of
       a write and a read handshake)
     - pass at all 63 offsets of each handshake
   * - DR3
     - A two-flop release of ``ring_rst_n`` loses the first two bits of a
       frame that starts on the first ``ring_clk`` edge after release. The
       ring has no ready, so the rest is misframed.
     - serious
     - ``ring_rst_n`` resets the ring domain directly and is timed as an input
       with the ring budget. Only its path into ``clk`` is synchronized.
     - ``test=ring_reset`` (frame on the first edge), recovery and removal in
       sign-off timing
     - pass; recovery and removal met (removal +0.50 ns at ff)
   * - DR4
     - All lanes finish a sum in the same cycle every 16 cycles, not one every
       four cycles.
     - minor
     - A holding register for each lane, drained in issue order.
     - lane overwrite assertion in the correlator, ``test=workload``
     - assertion never fired; 811.9 cycles a pixel
   * - DR5
     - At the start of a pixel three units queue for one ensemble read port,
       which gives about 720 cycles a pixel at K = 2 rather than 683.
     - minor
     - Two read ports (even and odd element SRAM) serve two units in the same
       cycle. Fill and drain at most 8 cycles an element.
     - ``test=workload`` at K = 2, ``test=k3`` prints its cycles a pixel
     - 811.9 at K = 2; K = 3 gives 1,050.3
   * - DR6
     - Three lanes give 1,083 cycles a pixel. At five and six lanes nine
       slots, one converter and one read port limit the rate.
     - minor
     - ``LANES`` 4 to 6 only, with slots, projector units and converters from
       the sizing table.
     - trial-synthesis record in the runs
     - LANES 4 chosen (42,711 cells; 52,551 at 5, 55,800 at 6)
   * - DR7
     - One normalizer multiplier for conversion and scaling needs 988 cycles
       a pixel against 812.
     - minor
     - The converter and the pair scaling each have a multiplier.
     - ``test=workload``
     - 811.9 cycles a pixel
   * - DR8
     - A write of K = 0 while stopped leaves the units without output, and the
       engine never stops again.
     - minor
     - K takes only 1 to 3. A write of 0 is refused and sets
       ``config_refused``.
     - ``test=config``
     - pass
   * - DR9
     - The locked size bar is 76,000 cells, twice the planned 38,000.
     - serious as raised
     - No change. The bar is a ceiling against a runaway netlist. The size is
       set by choosing ``LANES`` nearest 38,000 at trial synthesis.
     - trial-synthesis record, sign-off size check
     - size check passed (42,977 of at most 114,000)
   * - DR10
     - Sign-off adds the 5 mW per SRAM to the macro's own Liberty power, so IR
       drop is judged at up to 7.3 mW a macro.
     - minor
     - No change. The figure is conservative, and the runs say so.
     - the ``ir`` check of every full sign-off run
     - passed, 0.34% at the strap ends
   * - DR11
     - The revision's budgets and 300-cell cap are not locked, and the
       crossing data paths have no bound.
     - minor
     - The revision's configuration narrows the ``smp_*`` and ``coh_*``
       budgets. The crossing data paths get a maximum delay of one ``clk``
       period.
     - the revision's sign-off run, the ``constrained`` and ``crossings``
       checks
     - constrained and crossings passed in the sign-off runs of both
       revisions
   * - DR12
     - The unused port's ``clk1`` and ``addr1[1:0]`` pins lie on the macro's
       far long edge, which meets the core boundary when a row is flush with
       it, so their tie cells cannot be placed.
     - minor
     - Macro rows stand about 20 um in from the core edge. ``csb1`` is tied
       high and ``clk1`` low.
     - floorplan check in CI, structure and routing checks
     - floorplan check passed on the final layout; structure and routing passed
   * - R1
     - The asynchronous assertion of one domain's reset clears the toggle
       synchronizers in the other domain, and the write strobe there ends
       inside the setup window of K's flip-flops. K can load one bit and not
       the other (0 or 3 from 1 and 2).
     - serious
     - The other domain's reset is synchronized on assertion too and used as
       a synchronous clear. The toggles have three stages against the reset's
       two, so the clear arrives first.
     - ``test=ring_reset`` (value is old or new, never torn); the structure
       is checked by ``crossings``
     - pass; crossings passed (8 of 8)
   * - R2
     - "Stopped" was undefined. New coefficients could reach pixels that were
       taken before ``enable`` was cleared.
     - serious
     - The engine is idle when ``enable`` is clear and every pixel taken has
       left. ``idle`` is a status bit and the only unlock for K and the
       coefficients.
     - ``test=config``
     - pass
   * - R3
     - Reset left K at 0, the value that a write may not set, and an enable
       without configuration started a projector with no passes.
     - serious
     - K resets to 1. With the coefficients at 0 the projector then passes
       samples through.
     - ``test=config`` (enable without configuration)
     - pass
   * - R4
     - The pixel index had no origin and shifted by four after a dropped
       tile.
     - serious
     - Tiles are numbered at ingest, dropped ones included, and the number
       travels with the tile. It restarts at 0 when ``enable`` is set.
     - ``test=markers``, ``test=config``
     - pass

Release 1.1: the LAGS register
------------------------------

The change that makes the largest lag a register field was reviewed before
design work by one reviewer who had only the specification, the interface and
the change. The rows below are that review's findings. Bench runs are those of
the changed sources, which the main tree holds from release 1.2, and the
sign-off runs are those of the release 1.1 layouts in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 24 14 14

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - L1
     - A new register hung on the nearest clock leaf may sit behind a clock
       gate, such as a coefficient word's. A write of 3 then answers code 0,
       but the register never sees an edge, reads back 6 and every pixel is
       summed at M = 6. Only the edited netlist shows it.
     - serious
     - The edit takes the nearest leaf buffer of ``clk`` that has no clock
       gate above it, and each bit holds its value through a load
       multiplexer.
     - equivalence of both edited netlists with the changed RTL (clock gates
       proved as enables), every bench run in gate-level simulation of both
       (sign-off ``gatesim``)
     - equivalent; gate-level runs pass
   * - L2
     - The nearest scan chain may be the ``ring_clk`` chain. A ``clk`` flop
       behind a ``ring_clk`` flop then misses hold in shift, since ``clk``
       arrives 0.68 to 1.76 ns later.
     - medium
     - The edit stitches the register into a ``clk`` chain, ahead of a flop
       whose scan input comes straight from another ``clk`` flop.
     - scan shift simulation through all nine chains of both edited
       netlists, shift-mode hold in sign-off
     - pass
   * - L3
     - "A write of 0 or 7 is refused" did not say whether the word or the
       field is meant. Read as the word, 0x00000008 sets M = 0 and every value
       becomes 0.
     - medium
     - Only bits 2:0 are looked at, and a field of 0 or 7 is refused. The
       code table names the new refusal.
     - ``test=lags_config`` (0x7, 0xF, 0xFFFFFFF8 refused; 0xB reads 3,
       0xFFFFFFFA reads 2)
     - pass
   * - L4
     - Address 0x03 changes meaning. A 1.0 master reading it gets code 0 and
       data 6 in place of code 1 and 0, and a stray write while idle now
       changes every later pixel without a flag.
     - medium
     - The interface lists the unmapped addresses and tells how to tell the
       releases apart. The bench's probe of an unmapped address moved to
       0x04.
     - ``test=config``, ``test=lags_config``
     - pass
   * - L5
     - Only the change note defined M. The arithmetic, the configuration, the
       model and the case format still assumed six lags, so a normalizer that
       ignores M passed every 1.0 case.
     - medium
     - M is in the arithmetic and configuration of the specification, the
       register table, the model and the cases (expected values for M = 1 to
       5).
     - ``test=lags`` (M = 1 to 6, changed between tiles), the model's tests,
       mutants of the changed RTL
     - pass
   * - L6
     - The edited layouts cannot be proved against the 1.0 RTL, and no change
       count was named.
     - medium
     - The changed sources are a patch applied to a copy, the proof runs
       against that copy, and each revision's edit is counted against its own
       1.0 layout.
     - ``make cfpd_lags-equiv`` and ``cfpd_eco_lags-equiv``, sign-off
       ``equiv``, ``frozen`` and the change-count goal
     - equivalent; 62 cells added in each revision by sign-off's count
       (66 with the router's antenna diodes), none moved or resized
   * - L7
     - The reset of the new register was not named. On ``ring_rst_n`` a ring
       reset would set M back to 6, which the interface forbids.
     - low
     - The register takes the reset of COMPONENTS, the synchronized main
       reset, with the scan-mode bypass.
     - ``test=lags_config`` (``ring_rst_n`` keeps M, ``rst_n`` sets 6),
       the four-state check of both edited netlists
     - pass

Release 2.0: power recovery
---------------------------

The clock gating and the power-recovering repair of release 2.0 change the
RTL, the clock tree and the layout flow. The plan's release 2.0 section was
reviewed against the requirements, the locked limits, the power record of
release 1.2 and the sources of the SRAM wrapper, the clock gate and the SRAM
model before design work. The rows below are the findings, and the
specification's section "Clock gating and power" holds the fixes. Bench runs
and proofs are those of the release 2.0 RTL, and the layout results are those
of the recording runs (sign-offs 13 to 15 in the table of runs).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 24 14 14

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - P1
     - The idle configurations were to run only the power and IR checks.
       Their limits include the base's, whose goals on
       ``bench_cycles_per_pixel``, ``die_area_um2`` and ``die_aspect`` come
       from checks that such a run leaves out. The goals check then fails, a
       partial run never ends in a pass, and the idle goal is never part of
       one.
     - serious
     - ``cfpd_lp_idle`` is a whole sign-off run of the base over the idle
       window, inside ``make signoff``. The revision's idle power is a power
       and IR run of ``cfpd_eco_lp_idle``, recorded without a goal, and no
       locked limits file names it.
     - the whole ``cfpd_lp_idle`` run of ``make signoff``, ending SIGNOFF
       PASS with its goals item at ``power_mw`` at most 70
     - sign-off 14: ``cfpd_lp_idle`` SIGNOFF PASS, 29 checks, goals item
       ``power_mw`` 57.60 (at most 70); the revision's idle run 57.60 mW
   * - P2
     - Gating every register that loads on few edges takes in the
       synchronizers, the reset synchronizers, the ring domain and the port
       registers. A gated handshake register keeps a stale toggle through a
       reset of one domain (a write replayed, a stale read), an enable from a
       synchronizer's input puts an asynchronous signal into a gate's latch,
       a gated reset synchronizer whose enable is held in reset never
       releases, and a gate in front of a port register adds its delay
       against the skew limit at the port registers, which the revision's
       frozen tree cannot retune.
     - serious
     - Datapath registers only. Synchronizers, reset synchronizers, the ring
       domain, the handshake registers and every port register stay ungated.
     - the ``crossings`` check with the crossing entries of release 1.2;
       ``test=ring_reset``, ``test=main_reset`` and ``test=resets`` on the RTL
       and both netlists (sign-off ``gatesim``); skew at the port registers at
       ss and ff on both revisions
     - crossing entries unchanged; sign-offs 13 to 15: ``crossings`` 8 of 8,
       ``gatesim`` 24 of 24 (all twelve runs on both netlists), port register
       skew 0.208 ns at ss, 0.113 ns at tt, 0.083 ns at ff (at most 0.5)
   * - P3
     - The thinnest hold margin of the block is into the SRAM inputs at ff
       (``u_correlator.u_flt0`` address bit 7, +0.135 ns as constrained and
       +0.107 ns with the derived derates in the run record "SRAM derates from
       the kit's flip-flops"). A clock gate in front of ``clk0``
       takes about that much, and the tree builder sees only the gate's input
       as a sink.
     - serious
     - Balance by structure. The wrapper's input registers run on a gate of
       the same cell, the layout fixes the wrapper's gates side by side in
       front of ``clk0``, so both clocks leave one leaf, and hold at the macro
       pins must be at least +0.05 ns at ff with the derived derates.
     - ``make sram-margin`` and ``make sram-margin-eco`` (hold into the
       macros at ff, read setup at ss, each ``clk0`` against its input
       registers' clock at ss and ff); ``make sram-margin-bad`` with one
       ``clk0`` gate 0.3 ns slower
     - ``cfpd_lp``: hold into the macros at ff +0.353 ns derived, read at
       ss +5.060 ns, ``clk0`` 0.089 to 0.158 ns ahead of the input registers
       at ff; planted late ``clk0`` refused. ``cfpd_eco_lp``: the same figures.
   * - P4
     - The new enables each give a stuck mutant that changes only power. The
       bench is locked, so no test can be added, and two such survivors would
       miss the bar of 26 of 30. The rule that no SRAM edge with ``csb0`` low
       is suppressed cannot go into the locked bench either, and an RTL
       assertion cannot catch a mutant, because the command mutates and
       simulates the RTL without assertions.
     - serious
     - Each enable is written so that an unneeded load holds a value that
       nothing reads, which the command's proof can then show equivalent. A
       survivor gets a mutant proof case, as the release 1.0 survivors have.
       The SRAM clock rule is checked by ``rtl/checks/sram_clock_rule.sv`` in
       the project's own bench runs on the RTL and by a proof on one wrapper.
     - ``make check-sram-clock`` (all twelve runs), ``make prove-sram-clock``,
       and their planted cases ``make check-sram-clock-bad`` and ``make
       prove-sram-clock-bad`` (a dropped access edge, an extra edge); the
       sign-off ``mutants`` check on the changed RTL before layout, at 26 of
       30 and 14 of 20 or better with no gate-enable survivor; ``make
       prove-mutants``
     - rule holds in 12 of 12 runs and in the proof, both planted cases fail
       both checks; mutants 27 of 30 and 19 of 20, with one gate-enable
       survivor (``|stage_valid[1:0]`` of the projector unit's pipeline gate
       stuck at 1, left undecided by the command's proof). Both have proof cases
       (``projector_pipeline_gate``, ``projector_stage_component``), which
       end equivalent, and their planted counterparts are refused
   * - P5
     - Ranks 1 and 2 of the recovery plan in the run record "Power of the
       release 1.1 layouts" come to about 53 mW against the 55 mW of the
       block's own estimate, and rank 2 is an upper bound. The ungated groups
       of P2 and the power of the gates, their enables and the hold buffers
       take most of the rest.
     - minor
     - The power-recovering repair is a required step of the layout. After
       setup repair behind the clock tree it hands slack beyond 0.3 ns back as
       smaller cells and fewer buffers.
     - the sustained ``power_mw`` of ``cfpd_lp`` and ``cfpd_eco_lp``
     - 103.68 mW on both (goal 105); the pass itself saved 0.30 mW (run
       record "Power")
   * - P6
     - Larger leaf clusters press the clock-pin slew at tt and the skew limit
       at the port registers.
     - minor
     - The size of the leaves is bounded by the slew at the clock pins at tt
       and by the skew limit at the port registers.
     - slew and port register skew items of both revisions
     - clock-pin slew at tt 120.2 ps (at most 150), port register skew
       0.208 ns at ss (at most 0.5), on both revisions
   * - P7
     - Removing buffers after hold repair shortens short paths, and hold at
       ff had +0.097 ns in sign-off 5.
     - minor
     - Hold is repaired again in both modes after the pass, and the port
       buffers and the SRAM interface cells stay out of it.
     - hold items at ss and ff in both modes, on both revisions
     - hold +0.098 ns at ff in both modes on both revisions (+0.463 ns at
       ss; +0.441 ns with the port budgets against a reference register)

Release 3.0: 100 MHz speed grade
--------------------------------

The plan's release 3.0 section was reviewed against the requirements, the
locked limits of the grade and, as evidence, the released sources, the
specification and the final endpoint reports of release 2.0. The reviewer
checked the port budgets at 10.0 ns, the revision's ``coh_ready`` figure, the
SRAM read and hold margins and the power scaling and found them consistent.
The rows below are the faults that the review showed. The trial and the
layouts are in the run record "Release 3.0: 100 MHz speed grade".

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 24 14 14

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - S1
     - Both halves of each multiply fail at 10.0 ns on the release 2.0
       layout (projector -1.53 and -1.04 ns, lane -1.35 and -1.00 ns, rsqrt
       -1.61 and -0.98 ns, pair scaling -1.34 and -0.16 ns), so one added
       register per multiply cannot close them.
     - serious
     - A cut on both sides of each multiply, or a new stage with the existing
       register moved, if placed timing at 10.0 ns asks for it. Those figures
       come from a netlist synthesized and repaired for 12.195 ns. The same
       RTL synthesized for 10.0 ns meets the period at placement, so no stage
       was added.
     - synthesis at 10.0 ns and placed slow-corner timing before the tree,
       by register group, both halves of each multiply; sign-off's slack
       check on the routed layout
     - placed +0.627 ns with no failing endpoint (the 12.195 ns netlist:
       181 below zero before placement repair, none after); worst multiply
       half +0.242 ns routed; sign-off setup +0.243 ns
   * - S2
     - Paths with no multiplier fail too: the lane's 29-bit accumulate
       (-0.46 ns), the lag totals (-0.46 ns), the coherence sum (-0.58 ns)
       and the operand exponent (-0.74 ns), and no added stage applies to a
       loop.
     - serious
     - RTL for the loops if placed timing at 10.0 ns asks for it. With the
       netlist synthesized for the period every one of them has slack, so
       the loops stay as they are.
     - placed and routed slow-corner timing of the lane sum, lag total,
       coherence sum and operand exponent groups
     - placed +0.926, +1.384, +0.794 and +0.722 ns; routed +0.990, +1.368,
       +1.263 and +0.706 ns
   * - S3
     - Added stages lengthen the projector's cycle count an element (10.7
       cycles a pixel for each cycle at K = 3, limit 1,100) and the rsqrt
       conversion, which can outgrow its step counter and the 16-entry
       pending-pair queue.
     - serious
     - At most 4 added cycles an element, or overlap of one element's drain
       with the next one's first pass, and the queue and converter count from
       the cycle model. Release 3.0 adds no stage, so the model and every
       count stand, and the queue's overflow assertion stays.
     - the k1, workload and k3 bench runs at 10.0 ns against 811.6, 811.9 and
       1,050.3 cycles a pixel; the overflow assertion in the project's bench
       runs with assertions (``make check-sram-clock``)
     - 811.6, 811.9 and 1,050.3 cycles a pixel at 10.0 ns in the recording
       and release runs, the same as release 2.0; the assertion held in all
       twelve bench runs of ``make check-sram-clock``
   * - S4
     - Placement times ideal clocks, so the -0.5 ns bar cannot see clock-gate
       enables, which lose up to 1.34 ns once the tree reaches a gate before
       its registers.
     - minor
     - Gate enables are held to +0.9 ns at placement and read again after the
       tree.
     - ``make endpoint-groups`` on the placed layout (enables below +0.9 ns
       count as failing); the gate enables of the final timing; sign-off's
       gating items at ss
     - worst enable +2.263 ns placed, +1.511 ns after the tree
