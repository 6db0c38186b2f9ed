Power
=====

Release 3.0: 100 MHz grade
--------------------------

Release 3.0 runs the release 2.0 RTL at 10.0 ns, with a netlist synthesized
for that period and new layouts of both revisions. Every figure is at tt,
1.80 V and 25 C, from sign-off's power check in the recording runs at commit
``5e8b768`` (sign-offs 16 to 18 and the revision's idle run), with the
activity of the final netlist's ``test=workload`` run at 10.0 ns over the
windows that the bench prints. The tables come from
``scripts/power_breakdown.py`` (``make power-tables``), and glitches are not
counted. Each total holds the 50 mW of the plan's 5 mW for each SRAM.

.. list-table::
   :header-rows: 1

   * - window
     - goal at 100 MHz
     - ``cfpd_hs``
     - ``cfpd_eco_hs``
     - ``cfpd_lp``, release 2.0 at 82 MHz
   * - sustained imaging
     - at most 120 mW (70 own)
     - 116.06 mW (66.06 own)
     - 116.07 mW (66.07 own)
     - 103.68 mW (53.68 own)
   * - idle, clocks running
     - at most 70 mW (20 own)
     - 58.83 mW (8.83 own)
     - 58.84 mW (8.84 own), no goal
     - 57.60 mW (7.60 own)
   * - energy a pixel while imaging, own estimate
     - none
     - 536 nJ (811.9 cycles of 10.0 ns)
     - 536 nJ
     - 531 nJ (811.9 cycles of 12.195 ns)
   * - IR drop, worst rail, sustained and idle
     - at most 3%
     - 0.409% (7.36 mV), 0.220% (3.97 mV)
     - 0.409% (7.36 mV)
     - 0.363%, 0.219%

The same work a pixel costs about the same energy, so the block's own power
grows with the rate. Release 2.0's 53.68 mW at 100/82 of its pixel rate would
be 65.47 mW, and the layout at 10.0 ns measures 66.06 mW. The 0.59 mW beyond
the scaling is what the shorter period costs, by kind:

.. list-table::
   :header-rows: 1

   * - kind
     - release 2.0 (mW)
     - scaled to 100 MHz (mW)
     - release 3.0 (mW)
     - beyond the scaling (mW)
   * - combinational cells
     - 20.33 (38,859 cells)
     - 24.79
     - 25.34 (42,067 cells)
     - +0.55
   * - flip-flops
     - 16.72
     - 20.39
     - 20.63
     - +0.24
   * - clock tree, gated subtrees
     - 5.53
     - 6.74
     - 6.95
     - +0.21
   * - clock tree, ungated part
     - 4.74 (429 cells)
     - 5.78
     - 5.41 (228 cells)
     - -0.37
   * - clock gates
     - 1.06
     - 1.29
     - 1.30
     - +0.01
   * - SRAMs, Liberty power
     - 5.31
     - 6.48
     - 6.43
     - -0.05
   * - total
     - 53.69
     - 65.47
     - 66.06
     - +0.59

Synthesis for 10.0 ns adds 3,208 combinational cells, and they take the
largest share. The flip-flops and the gated subtrees grow a little more than
the rate, and the part of the tree above the gates less, since the tree was
built again with 228 cells there against 429. No pipeline register was added (run record "Release
3.0: 100 MHz speed grade"). Idle power is mostly the free-running part of the
tree and the ungated registers, and grows from 7.60 to 8.83 mW, close to the
rate.

.. include:: power/cfpd_hs_sustained.rst

The idle tables are in ``runs/power/cfpd_hs_idle.rst``, and the revision's in
``runs/power/cfpd_eco_hs_sustained.rst`` and
``runs/power/cfpd_eco_hs_idle.rst``. The revision's 48 added cells draw
0.01 mW.

Release 2.0: power recovery
---------------------------

Release 2.0 gates the SRAM clocks and the datapath registers and rebuilds both
revisions (specification, section "Clock gating and power"). Every figure below
is at tt, 1.80 V and 25 C, from sign-off's power check on the routed netlist
with its extracted parasitics and the activity of the final netlist's
``test=workload`` run, over the windows that the bench prints. The tables come
from ``scripts/power_breakdown.py`` (``make power-tables``), and glitches are
not counted. Each total holds the 50 mW of the plan's 5 mW for each SRAM.

.. list-table::
   :header-rows: 1

   * - window
     - goal
     - ``cfpd_lp``, release 2.0
     - ``cfpd_eco_lp``, release 2.0
     - release 1.2 baseline
   * - sustained imaging
     - at most 105 mW
     - 103.68 mW (53.68 own)
     - 103.68 mW (53.68 own)
     - 127.63 mW (77.63 own)
   * - idle, clocks running
     - at most 70 mW
     - 57.60 mW (7.60 own)
     - 57.60 mW (7.60 own), no goal
     - 96.9 mW (46.9 own)

IR drop at the sustained power is 0.363% (6.53 mV) on the worst rail of
``cfpd_lp`` against the 3% limit, fed at the ends of the met5 straps, and the same on ``cfpd_eco_lp``. The revision's 50 added cells at the
coherence port draw under 0.01 mW, so both layouts give the same figures to the hundredth of a milliwatt.

Sustained power
~~~~~~~~~~~~~~~

The projector (21.19 mW with its share of the repair buffers) now leads,
followed by the correlation array (12.36 mW) and the clock trees (10.27 mW).
The ten SRAMs take 5.31 mW of their own Liberty power, against 22.84 mW in
release 1.2, and every ``clk0`` edge in the window carries an access.

.. include:: power/cfpd_lp_sustained.rst

The revision's tables are in ``runs/power/cfpd_eco_lp_sustained.rst``.

Idle power
~~~~~~~~~~

With ``enable`` clear nothing is accessed. The SRAMs draw 0.18 mW of leakage
and the combinational logic 0.01 mW. What remains is the part of the clock
trees above the gates (4.74 mW), the 361 gates themselves (0.80 mW) and the
clock pins of the registers that stay on the free clock (1.86 mW with the
flip-flops' leakage): the port registers, synchronizers, the ring domain, the
handshake and the state of each unit. The gated subtrees draw 0.01 mW. In
release 1.2 the same window took 46.9 mW of the block's own estimate, 22.8 mW
of it in the SRAMs. IR drop at idle is 0.219% (3.94 mV) on ``cfpd_lp``.

.. include:: power/cfpd_lp_idle.rst

What each rank saved
~~~~~~~~~~~~~~~~~~~~

The block's own estimate while imaging fell by 23.95 mW, from 77.63 to
53.68 mW (tables of the second recording run, commit ``e219c90``). The split below compares the kinds of the two power tables, so it
takes each rank's share as the change of the kinds that it acts on.

.. list-table::
   :header-rows: 1
   :widths: 6 34 16 16 28

   * - rank
     - change
     - estimate (1.2)
     - measured
     - by
   * - 1
     - SRAM clocks gated by the registered request
     - 17.5 mW
     - 17.53 mW
     - SRAM Liberty power, 22.84 to 5.31 mW
   * - 2
     - clock gates on datapath registers, frame count held between rounds
     - up to 6.7 mW
     - 6.1 mW
     - flip-flops 20.94 to 16.72 mW and clock trees 12.47 to 10.27 mW, less
       0.30 mW for the 64 added gates (0.76 to 1.06 mW); the SRAM wrappers'
       own registers are in it too
   * - 3
     - power-recovering repair behind the tree
     - 1.8 to 3.7 mW
     - 0.30 mW
     - combinational cells 20.63 to 20.33 mW, the 73 stronger reset drivers
       included; ``rebuffer`` cells 7.09 to 6.93 mW
   * - 4
     - leaves bounded by the clock-pin slew
     - 1 to 2 mW
     - under 0.1 mW
     - the trial of runs/recovery.rst, 103.46 to 103.40 mW

Rank 1 met its estimate to the tenth of a milliwatt, since the SRAM Liberty
charges a cycle's ``clk0`` energy on each edge whatever ``csb0`` is, and the
gate now passes exactly the access edges. Rank 2 came close to its upper bound
because the gates also stop registers that were counted as changing on more
than a quarter of their edges (the projector units' pipeline while idle, the
lanes' pipelines between rounds). Rank 3 fell short: most ``rebuffer`` cells
serve the slew and capacitance limits, not setup, and the pass that hands
slack back can only size them down (run record "Layouts of release 2.0"). The
hold buffers that repair adds after it (206 cells) draw 0.02 mW. Rank 4 found
no larger leaves to build, because the 360 gates' own groups, not the slew,
set most of them.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The SRAM Liberty is typical only, so the SRAM figures are estimates. Glitch
power is left out, since the activity comes from a simulation without cell
delays. The figures rest on one workload. The split by rank is read from the
kinds of the two tables, not from separate layouts for each rank.


Release 1.2: the release 1.1 layouts
------------------------------------

Until release 1.1 the power check of sign-off took the whole ``test=workload``
run, 684.8 us, of which the configuration through the ring takes 407 us with the
engine idle and the 24 pixels about 228 us. Its 108.2 mW was therefore a blend of
idle and imaging power, and it held the chip plan's 5 mW for each SRAM on top of
the macros' own Liberty power. The bench now prints the two windows (specification,
section "Throughput"), and the two release 1.1 configurations measure power over the sustained window. Two further
configurations, ``cfpd_lags_idle`` and ``cfpd_eco_lags_idle``, run the power
and IR checks alone over the idle window. The layouts are those of release 1.1,
unchanged.

Every figure below is at tt, 1.80 V and 25 C, on the routed netlist with its
extracted parasitics and the activity of the final netlist's workload run. The
tables come from ``scripts/power_breakdown.py`` on the sign-off output of each
run (``make power-tables``), and glitches are not counted. The script stops on
any line that it cannot read (``make power-tables-bad`` plants one), on a
netlist that does not match the power table, and on a sum more than 0.5% away
from the reported power.

.. list-table::
   :header-rows: 1

   * - window
     - from (ns)
     - to (ns)
     - ``cfpd_lags``
     - ``cfpd_eco_lags``
   * - whole run, release 1.1 (sign-offs 6 and 7)
     - 0
     - 684,763
     - 108.2 mW
     - 108.2 mW
   * - sustained imaging (sign-offs 8 and 9)
     - 448,465
     - 676,201
     - 127.6 mW
     - 127.6 mW
   * - idle, clocks running (idle runs 8 and 9)
     - 878
     - 407,623
     - 96.9 mW
     - 96.9 mW

Each of these totals holds 50 mW of the plan's adder. Without it the block's own
estimate is 77.6 mW sustained and 46.9 mW idle, of which the ten SRAMs take
22.8 mW in both. IR drop at the sustained power, adder included, is 0.409%
(7.37 mV) on the worst rail of ``cfpd_lags`` against the 3% limit, fed at the
ends of the met5 straps, and the same on ``cfpd_eco_lags``. Idle, the drop is 0.333% (6.00 mV) on
both.

Sustained power, release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload runs K = 2 with ``coh_ready`` high and gives one pixel every 812
cycles. In the sustained window the projector (22.7 mW with its share of the
repair buffers) and the ensemble buffer with its eight SRAMs (21.1 mW) lead,
followed by the correlation array (12.7 mW) and the clock trees (12.5 mW).
The SRAMs draw the same in the sustained and the idle window, because the SRAM
Liberty charges 27.6 pJ on every ``clk0`` cycle whether ``csb0`` is low or high,
and the SRAM clocks are not gated. In the window the ensemble SRAMs are accessed
on 11 to 14% of their clock edges and the filtered SRAMs on 60 to 63%.

.. include:: power/cfpd_lags_sustained.rst

The revision's tables are in ``runs/power/cfpd_eco_lags_sustained.rst``.
They differ from the base's only by the revision's 50 more cells at the
coherence port (34 ``eco_port`` buffers and 16 repair buffers), which draw
under 0.01 mW together, so both layouts give 127.6 mW and 96.9 mW.

Idle power, release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

With ``enable`` clear nothing is accessed, and the combinational logic draws
0.5 mW. What remains is clocked: the SRAMs (22.8 mW), the flip-flops' clock pins
(12.3 mW) and the clock trees (10.7 mW, of which 9.4 mW are the ungated part).

.. include:: power/cfpd_lags_idle.rst

Recovery plan
~~~~~~~~~~~~~

No design change is made in this release. The causes below are ranked by their
estimated saving in the sustained window, from the tables above. Each estimate
leaves out the power of what the change adds (about 2.6 uW for each clock gate,
from the 297 gates of the layout), and the first two also save power when idle.

.. list-table::
   :header-rows: 1
   :widths: 4 26 14 56

   * - rank
     - cause
     - estimated saving
     - cost
   * - 1
     - The SRAM clocks run on every cycle, and each edge costs as much as an
       access. 144,547 of 186,730 edges in the window carry no access.
     - 17.5 mW sustained (22.6% of the estimate), 22.6 mW idle
     - One clock gate with a test enable for each SRAM (ten cells, about
       190 um2 as sdlclkp_1), enabled by
       the wrapper's request register, so the gate passes exactly the edges on
       which ``csb0`` is low. The gate adds its delay to the SRAM clock, which
       moves the read data later and takes that from the read path's margin
       (+3.831 ns with the derates of the run record "SRAM paths with derates
       from the kit's flip-flops"), so the SRAM clock pins must be balanced
       again. The clock tree changes, so this is a new implementation or an
       ECO without a frozen clock tree. Scan is unaffected, since the gates
       open in shift mode. The bench must also assert that no SRAM edge with
       ``csb0`` low is suppressed, and the SRAM model must hold ``dout0``
       between clocked edges, as the macro does.
   * - 2
     - 1,515 flip-flops in 34 groups sit under no clock gate although their
       outputs change on fewer than a quarter of the clock edges (the
       normalizer's 257, the correlator's 115 and the ingest wrappers' 61
       each, among others).
     - 6.7 mW sustained; idle, with the projector units' registers gated
       as well, up to 14.8 mW
     - Load enables in the RTL of those registers, so that synthesis gives each
       enable group a clock gate, about 34 gates (about 640 um2) and their
       enable logic. The
       tree builder balances gated branches against free ones only coarsely,
       so skew must be met again, and each gate's enable path must meet setup
       at ss. The registers stay in
       their chains. The bench, coverage and mutants run again, and the
       equivalence proof covers the gated registers as it does today. This is
       a new implementation from the changed RTL.
   * - 3
     - Repair buffers on paths with slack to spare: 8,376 ``rebuffer`` cells
       take 7.09 mW, and 4,665 of them (3.68 mW) sit on paths with more than
       4 ns of setup slack at ss, 1,981 more (1.84 mW) at 2 to 4 ns.
     - 1.8 to 3.7 mW
     - A repair pass that removes or downsizes buffers where slack allows
       (power recovery in the layout tool's timing repair), then detailed
       placement and routing again, so the worst setup slack (+0.992 ns today)
       and the slew and capacitance limits must be met again. Many of these
       buffers may have been placed for slew or fanout rather than timing,
       which only such a pass can show, so the lower figure is the likelier.
       Gates that repair upsized cannot be told from those synthesized at
       that size in the netlist, so their share is not estimated. The same
       pass would size them down where slack allows.
       No RTL or scan change. A new implementation, or an ECO with the
       placement unfrozen.
   * - 4
     - The clock trees draw 12.5 mW, 9.4 mW of it in the ungated part, and
       52% of the buffers' switching power is in the wires. 628 leaf buffers
       drive 9 to 16 clock pins each and take 4.77 mW.
     - about 1 to 2 mW (an estimate, not derived from the tables)
     - Larger leaf clusters and fewer, shorter branches in the tree builder's
       settings, after the gating of ranks 1 and 2 has taken its leaves out.
       Skew and clock slew must be met again at both corners. Part of this
       saving overlaps rank 2, whose figure already counts the leaf buffers'
       share of the registers that it gates.

Ranks 1 and 2 together would take the sustained estimate from 77.6 mW to about
53 mW, and the idle estimate from 46.9 mW to between 10 and 18 mW, depending on
how many of the projector's registers get an enable. The plan's 5 mW for
each SRAM is an allowance for the supply grid, so it stays in the IR check and
is not part of any saving. The next release carries out the plan against a
power goal.

What was not checked in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM Liberty is typical only, so the SRAM figures are estimates, and the
power of an SRAM edge without access rests on that Liberty alone. Glitch power
is left out, since the activity comes from a simulation without cell delays.
The savings are estimates from one window of one workload, and the costs in
timing and area are judged from this layout's reports, not from a trial
implementation. The register estimate of rank 2 is an upper bound: a register
can load without its output changing, and a module's group can hold registers
of different load rates. The three projector units change on 25 to 28% of the
edges in the sustained window, just above the limit of the estimate, and are
left out of its sustained figure. The nine frame counters of the correlation
window count on every cycle, idle too, and take about 0.19 mW. The slack bins
of rank 3 are timed with the typical SRAM Liberty, as sign-off times them.
