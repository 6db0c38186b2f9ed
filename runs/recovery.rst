Layouts of release 2.0
======================

Release 2.0 builds both revisions again from the gated RTL. These runs decided
the flow's power steps, the clock tree's bound and the structure of the SRAM
clocks. Each layout run took about 1.5 minutes from synthesis to repair at
eight threads. Power is sign-off's power check alone on the final layout (about
five minutes), and slack and clock figures are sign-off's slack and clocks
checks alone, so none of these is a whole sign-off. Power figures hold the
50 mW SRAM allowance.

Power recovery on the release 1.1 netlist
-----------------------------------------

The power record put 8,376 ``rebuffer`` cells at 7.09 mW, most of them on paths
with slack to spare. Three trials on the ungated RTL of commit ``2a28ccd``, in
scratch folders, looked for the cause before any setting went into the flow.

.. list-table::
   :header-rows: 1

   * - trial
     - ``rebuffer`` cells after global placement
     - setup at placement (ns)
     - what it showed
   * - flow as in release 1.0
     - 8,322
     - +1.156
     - the buffers come from the limit repair inside timing-driven placement
       (+6.32% of cell area in its first pass), not from setup repair
   * - placement's own repair switched off
     - 7,546
     - +1.420
     - detailed placement's limit repair puts nearly all of them back
   * - slack given for area and power in placement and repair
     - 8,334
     - +0.573
     - slack is spent, area and buffers stay
   * - power-recovering repair behind the tree
     - 8,284
     - +0.455
     - cell area down 0.5%, combinational power down about 1%

Most of these buffers serve slew and capacitance limits, as the record
suspected, so rank 3 is worth well under its 1.8 mW floor on this netlist. The
flow keeps the power-recovering repair behind the tree, since it costs no
limit, with a setup margin of 0.3 ns, the port buffers and SRAM interface cells
left out, and hold repaired after it in both modes. The other two settings
were dropped.

Gated layouts
-------------

.. list-table::
   :header-rows: 1

   * - layout
     - commit
     - setup / hold (ns)
     - clock-pin slew at tt
     - port skew at ss
     - hold into SRAMs at ff, derived
     - sustained / idle (mW)
   * - first gated layout, library's slew aim (162.8 ps)
     - ``ab473a5``
     - +0.340 / +0.070
     - 124.5 ps
     - 0.191 ns
     - not run
     - 103.46 / 57.62
   * - slew aim 180 ps at ss
     - ``6403f7f``
     - +0.461 / +0.093
     - 121.0 ps
     - 0.200 ns
     - +0.079 ns
     - 103.40 / not run
   * - clk0 gates on their input gates' leaf
     - ``c0af9f4``
     - +0.412 / +0.091
     - 119.8 ps
     - 0.226 ns
     - +0.350 ns
     - 103.54 / 57.60

The first gated layout met both power goals at once, 103.46 mW against 105 and
57.62 mW against 70. Its worst setup path ran between two gated groups of a
projector unit, with the launch clock 0.32 ns later than the capture clock,
since the tree builder balances gated branches coarsely.

The clock tree's leaves are bounded by the slew at the clock pins. The first
layout read 124.5 ps at tt at its worst pin against the bar of 150 ps, for the
library's aim of 162.8 ps at ss, so an aim of 180 ps keeps the worst pin near
140 ps at tt. The tree came out with 1,482 buffers on ``clk`` (1,427 before)
and 1,073 leaves (1,098), and power moved by 0.06 mW. The clock gates' own
small groups, not the slew, set most leaves, so rank 4 gained nothing that
could be measured. The setting stays, because it holds the worst pin at ss to
180 ps (194.8 before) and setup improved by 0.12 ns.

The SRAM margin run on that layout found each macro's ``clk0`` 0.11 to 0.14 ns
after its input registers' clock at ff, and hold into the macros at ff with
the derived derates down to +0.079 ns (+0.107 in release 1.2). The gates stood
side by side in front of ``clk0``, but the tree builder drove the input gate
early, to balance the 36 registers behind it, and the ``clk0`` gate as a plain
sink. After the tree, the flow now moves each ``clk0`` gate onto its input
gate's leaf. ``clk0`` then leads the input registers by their own branch,
0.09 to 0.14 ns at ff and 0.24 to 0.42 ns at ss, hold into the macros is
+0.350 ns and the read path gains 0.77 ns (+5.063 ns at ss with the derates).

The revision, made by the north-pin script on the first gated layout, added 50
cells and moved, resized or removed none.

Equivalence check's planted case
--------------------------------

With the gated RTL, the planted case of the equivalence proof, the netlist's
first two-input NAND turned into a NOR, ended undecided after the 600 s budget
(exit 2) instead of on a difference. That gate sits in the correlator, and a
NAND of the coherence output unit did the same: both differences show only
after whole pixels, which the search does not reach, and 14 register bits of
the normalizer's partial products have no partner. The case now changes the
first NAND of the register ring, whose difference shows within one ring frame,
and the proof ends NOT-EQUIVALENT (exit 1) in 3.5 minutes. The proof of the
unchanged netlist ends EQUIVALENT as before.

Recording run
-------------

``make signoff SIGNOFF_FLAGS=--record`` at commit ``dfad5b6`` took 109
minutes. The sign-off command gave SIGNOFF PASS for ``cfpd_lp`` (29 checks),
``cfpd_lp_idle`` (29) and ``cfpd_eco_lp`` (30, frozen included), and the
revision's idle run passed power and IR. The run ended ``make signoff:
FAILED`` on these own checks:

- ``sensitive-nets-base`` and ``sensitive-nets-eco``: three nets of the reset
  trees over the bump bound for nets that stand high (0.37 of VDD)::

      check: limit FAILED: net1235 (tree): bump 0.495 VDD over 0.37, needs a non-default rule
      check: limit FAILED: net7215 (tree): bump 0.470 VDD over 0.37, needs a non-default rule
      check: limit FAILED: net13695 (tree): bump 0.394 VDD over 0.37, needs a non-default rule

  Release 1.1 gave nine such nets twice the spacing in its edit, which the new
  implementation does not do. A trial in a scratch folder gave all 216 nets of
  the reset trees twice the spacing before global routing: setup rose to
  +0.577 ns at ss in the flow's timer, and two nets stayed over the bound
  (``net7215`` at 0.415, ``net10128`` at 0.509). The bound depends on the
  driver's holding resistance as well as the coupling (3.7 kOhm behind the
  clkbuf_4 of ``net7215``), so a second trial also gave the 73 buffers that
  drive reset-tree nets longer than 100 um a buf_16. The check then passed on
  every net (``every sensitive net of final is protected``, 217 reset nets),
  with setup +0.590 ns and hold +0.098 ns in the flow's timer. Both trials ran
  after the recording run, in scratch folders, and neither is in the flow of
  the recorded and released layouts, so the item stays open until a layout
  with the fix is signed off.
- ``check-timing`` and ``eco-check-timing``: the flow's timer reads hold at ss
  into the sample-port registers up to 0.122 ns better than sign-off
  (``u_ingest.beat_data[5]``: +0.584 ns against +0.440 ns), against the 50 ps
  tolerance. Setup on the same port paths reads 0.159 ns worse in the flow,
  so the flow counts the sample ports' budget from a later reference. The
  port budgets count from the register whose clock arrival lies nearest the
  mean: sign-off times one corner a session and picks
  ``u_correlator.u_window.g_slot[4].g_frame[11].word[21]`` at ss, while the
  flow's session holds ss and ff and picks
  ``u_registers.g_coefficient[5].value[0]``, nearest the mean over both. A
  trial that timed each corner in a session of its own closed the gap at ff
  (from +0.012 ns to 0) but left +0.143 ns at ss, where the shift mode's
  scenes sit in the same session, so the item stays open.
- ``sram-margin-bad``: its late ``clk0`` case did not plant the fault (run
  record "SRAM derates from the kit's flip-flops"). Corrected after the run.
- ``power-tables``: its prerequisites named the revision's folder before make
  had read it. Corrected after the run, and the tables of ``runs/power.rst``
  come from this run's outputs.

Every other own check passed: the SRAM clock rule and its proof with their
planted cases, the five mutant proofs and their five planted counterparts,
the floorplan and scan targets, the equivalence of both final netlists with
the RTL and of the revision with the base, with their planted gates, the
four-state reset check, the scan shift through nine chains, the SRAM margin
run on both layouts, the pin check and change count of the revision, and the
layout digests.

Second recording run
--------------------

The reset trees now take twice the spacing on all 216 nets and a buf_16 on
the 73 drivers of nets longer than 100 um (commit ``e219c90``). The layouts
were built again and ``make signoff SIGNOFF_FLAGS=--record`` ran at that
commit. The sign-off command gave SIGNOFF PASS for ``cfpd_lp`` (29 checks,
103.68 mW, setup +0.591 ns, hold +0.098 ns), ``cfpd_lp_idle`` (29, 57.60 mW)
and ``cfpd_eco_lp`` (30, 48 cells added, tree frozen), and the revision's
idle run passed power and IR at 57.60 mW. The stronger reset drivers and
their rule cost 0.14 mW while imaging (103.54 mW in the first run).

Every own check passed but one: the comparison of the flow's timer with
sign-off (``check-timing`` and ``eco-check-timing``), where hold at ss into
the sample-port registers now reads +0.106 ns apart (``beat_data[5]``,
+0.463 ns in the flow against +0.441 ns in sign-off's worst; tolerance
0.05 ns). The sensitive-net check passes on both revisions (``every
sensitive net of final is protected``) and still fails under its planted
limit of 0.05. Hold into the SRAMs at ff is +0.353 ns with the derived
derates and the read path +5.060 ns at ss, with ``clk0`` 0.089 to 0.158 ns
ahead of the input registers at ff. The SRAM clock rule and its proof, the
five mutant proofs and their planted counterparts, the floorplan and scan
targets (48.9%), both equivalence proofs and their planted gates, the
four-state reset check and the scan shift on both final netlists, the pin
check and change count, the layout digests and the power tables passed. The
run took 106 minutes and ended ``make signoff: FAILED`` on the timer
comparison alone.
