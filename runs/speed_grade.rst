Release 3.0: 100 MHz speed grade
================================

Release 3.0 implements both revisions again at a 10.0 ns ``clk`` period from
the release 2.0 sources. These runs decided what the RTL and the flow had to
change. Each layout took about 2.5 minutes from synthesis to the final
database at eight threads. Slack is at ss in the functional mode, from the
flow's own timing unless a row names sign-off.

The trial at 10.0 ns
--------------------

The plan had read the final endpoint report of release 2.0 against a 10.0 ns
period and counted 585 failing endpoints, most of them in the multipliers of
the projector units, the lanes, the rsqrt converter and the pair scaling. That
report comes from a netlist synthesized and repaired for 12.195 ns, so we first
placed both netlists of the unchanged RTL at 10.0 ns on the release 2.0
floorplan, with scan flops, clock gates, 5% OCV and 0.37 ns of uncertainty in
the timing. ``make endpoint-groups`` counts the endpoints below zero by
register group, and a clock-gate enable below +0.9 ns counts as failing,
because the tree later reaches a gate up to about a nanosecond before its
registers.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells with the ten SRAMs
     - global placement
     - after placement repair
   * - synthesized for 12.195 ns (release 2.0)
     - 42,713
     - -2.226 ns, 181 endpoints (projector 82, correlator 56, normalizer 37,
       ingest 6)
     - +0.466 ns, none
   * - synthesized for 10.0 ns
     - 46,863
     - +0.479 ns, none
     - +0.627 ns, none

Both netlists meet the bar of -0.5 ns before the tree, and the one
synthesized for the period meets it without the placement repair. Synthesis
at 10.0 ns spends 4,150 cells (46,853 standard cells by sign-off's count,
against 42,703 in release 2.0, at LANES 4) and 3.5% of standard-cell area (522,174 against
504,714 um2) on faster adders and stronger cells. The worst enable of a clock
gate has +2.263 ns at placement and +1.511 ns after the tree, so no enable
comes near the +0.9 ns bar.

The groups that the plan named, by worst slack (ns):

.. list-table::
   :header-rows: 1

   * - group
     - 12.195 ns netlist, global placement
     - 12.195 ns netlist, placed
     - 10.0 ns netlist, placed
     - 10.0 ns netlist, routed
   * - projector half products ``half_rr_low`` / ``half_ri_low``
     - -0.282 / -0.280
     - +0.634 / +0.662
     - +0.638 / +0.693
     - +0.458 / +0.242
   * - projector accumulator ``total_re``
     - -0.289
     - +0.565
     - +0.795
     - +0.358
   * - lane first products ``product_i_high`` / ``product_q_high``
     - -0.662 / -0.642
     - +0.796 / +0.669
     - +0.892 / +1.016
     - +1.240 / +0.948
   * - lane second product ``product``
     - -0.502
     - +0.536
     - +0.973
     - +1.205
   * - lane accumulate ``sum``
     - +0.397
     - +0.604
     - +0.926
     - +0.990
   * - rsqrt partial products ``partial_low`` / ``partial_high``
     - -0.353 / -0.295
     - +0.631 / +0.575
     - +0.731 / +0.772
     - +0.323 / +0.406
   * - rsqrt factor
     - -0.215
     - +0.546
     - +0.698
     - +0.969
   * - pair scaling ``partial_high_low`` / ``product``
     - -0.357 / +0.146
     - +0.615 / +0.805
     - +0.804 / +1.137
     - +0.388 / +1.058
   * - lag totals
     - +0.497
     - +0.703
     - +1.384
     - +1.368
   * - coherence sum
     - +0.265
     - +0.603
     - +0.794
     - +1.263
   * - operand exponent
     - +0.308
     - +0.793
     - +0.722
     - +0.706

Every group named in the plan, both halves of each multiply included, has
positive slack once the netlist is synthesized for the period. We therefore
changed no RTL. A stage added to a multiply would cost latency in the cycle
budget and registers in the power goal, and the timing does not ask for it.
The pipeline and every cycle count of the specification stand, and the bench
measures them again at 10.0 ns in the recording run below.

Coherence port registers
------------------------

In both layouts of release 2.0 the placer left the coherence port and skid
registers near the normalizer, about 1.2 mm from the pins; in the unchanged
floorplan at 10.0 ns they stood at (2,005, 1,725) um on average. The
floorplan now keeps the 181 cells of ``cfpd_output`` in a region from (3,170,
2,000) to (3,310, 2,210) um, between the base's east pins and the revision's
north pins. A first region reaching down to y = 1,900 um let them settle at
its south-west corner, 300 um from the north pins, so the region was cut back
to the corner. The floorplan check holds every cell of the unit to the region.

.. list-table::
   :header-rows: 1

   * - layout
     - port registers, mean (um)
     - base ``coh_ready`` (ns)
     - revision ``coh_ready`` / outputs / samples (ns)
   * - no region
     - (2,005, 1,725)
     - not read
     - about -0.24, from the 82 MHz figure less 2.195 ns
   * - region (3,170, 2,000) to (3,310, 2,210)
     - in the corner
     - +1.232
     - +0.652 / +1.208 / +0.957

The revision's figures are the flow's final timing with the budgets counted
from the mean clock arrival as a number, as sign-off counts them.

Layout of ``cfpd_hs``
---------------------

With the region the layout reached these slacks at its steps:

.. list-table::
   :header-rows: 1

   * - step
     - setup (ns)
     - hold (ns)
   * - global placement
     - +0.479
     - +0.425
   * - detailed placement with repair
     - +0.627
     - +0.575
   * - clock tree
     - +0.463
     - +0.350
   * - global route with repair
     - +0.190
     - +0.450
   * - routed and repaired
     - -0.010
     - +0.413
   * - final timing, each corner alone on extracted parasitics
     - +0.242
     - +0.109 at ff
   * - sign-off's slack check (``--only slack,electrical,clocks``)
     - +0.243
     - +0.109

The layout steps keep a small setup margin in hand and read the routed wires a
little worse, hence the -0.010 ns. The worst paths at every step are the
projector's half products, from an operand register through a 24-bit array
of full adders, and the rsqrt and pair-scaling partial products. The tree has
1,372 cells on ``clk``, an insertion delay of 3.051 ns on average at ss and a
skew of 0.074 ns at the port registers (``runs/clock_cfpd_hs.txt``). The
revision's edit added 34 port buffers and 14 slew buffers, 48 cells, with no
diode, and moved or resized nothing.

Reset recovery
--------------

The main reset leaves its synchronizer as one register and reaches every
reset pin of the ``clk`` domain through the protected reset tree. At 10.0 ns
the worst recovery check has +2.452 ns at ss (``u_registers`` coefficient
words) and the worst removal check +0.697 ns at ff, in the flow's final
timing of both revisions, against +5.7 ns of recovery at 82 MHz. The
sensitive-net check of the recording run found every reset net protected on
both layouts.

Port reading of the layout steps
--------------------------------

The layout steps hold both corners in one session, so their repair counts the
port budgets from the register clock pin nearest the mean, and their timer
adds that pin's clock derates. At 10.0 ns this reads the ports lower than
sign-off does:

.. list-table::
   :header-rows: 1

   * - path
     - layout steps (ns)
     - final timing, mean as a number (ns)
   * - base ``coh_ready``
     - +0.962
     - +1.232
   * - base ``smp_ready``
     - +1.906
     - +1.965
   * - revision ``coh_ready``
     - +0.471
     - +0.652
   * - revision ``smp_tile_start`` (6.1 ns)
     - +0.777
     - +0.957
   * - revision ``coh_valid`` (5.5 ns)
     - +1.168
     - +1.208

This costs nothing in either revision. In the base every port path reads
above +0.9 ns in the steps, far above the 0.05 ns that setup repair keeps in
hand, so the reading puts no cell on a port path. The revision's edit repairs
only slew and capacitance on the changed nets, never timing, so the reading
decides nothing there. The layout steps are therefore left as they are.

Antenna loads on clock nets
---------------------------

The router's antenna repair adds ``antload*`` cells, buffers with open outputs,
beside long nets. In release 2.0 two of them sat on clock nets. A query of the
final ``cfpd_hs`` finds 34, every one on a signal net driven by a repair buffer
or a logic cell, and none on a net of either clock tree. None needs replacing,
and the revision adds none.

Recording run
-------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``5e8b768``, with an empty build folder, took 122 minutes at eight threads. It
rebuilt both layouts equal to the digests recorded from the layouts above, and
ended ``make signoff: both release 3.0 layouts and every own check passed``.
The verdicts read (excerpts in ``runs/signoff_cfpd_hs.txt`` and beside it)::

    SIGNOFF PASS cfpd_hs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cfpd_hs_idle: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cfpd_eco_hs: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PARTIAL cfpd_eco_hs_idle (not signed off): 2 passed; not applicable: record; not run: ...

The last is the revision's idle run, which runs the power and IR checks alone
by design. The figures that it wrote to ``runs/signoff.csv`` are the reference
of the release run.

.. list-table::
   :header-rows: 1

   * - item
     - ``cfpd_hs``
     - ``cfpd_eco_hs``
   * - setup and hold, worst of both modes and corners
     - +0.243 ns, +0.109 ns at ff
     - the same
   * - sustained and idle power
     - 116.06 mW, 58.83 mW (``cfpd_hs_idle``)
     - 116.07 mW, 58.84 mW (power and IR alone)
   * - IR drop at sustained power
     - 0.409% (7.36 mV)
     - 0.409%
   * - cycles a pixel (k1, workload, k3)
     - 811.6, 811.9, 1,050.3
     - the same
   * - coverage, mutants
     - 99.6% lines, 99.3% branches; 27 of 30, 19 of 20
     - the same
   * - clock-pin slew at tt, port-register skew at ss
     - 122.2 ps, 0.112 ns
     - the same tree
   * - change count of the edit, frozen check
     - not applicable
     - 48 cells added, nothing else changed; frozen passed
   * - flow's timer against sign-off, 20 worst endpoints
     - within 1 ps
     - within 1 ps
   * - SRAM margins, sensitive nets, scan, four-state reset, proofs
     - every own check passed
     - every own check passed

The surviving mutants are those of release 2.0 (7, 23, 24 and 108), each with
its proof case, and the proofs ended equivalent (``ring_answer_seen`` in
383 s of its 1,200 s). Mutant 108, ``|stage_valid[1:0]`` of a projector
unit's pipeline-gate enable stuck at 1, is still left undecided by the
command's own proof, as in release 2.0.
