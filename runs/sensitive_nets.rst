Nets into asynchronous resets and the SRAMs
===========================================

Two kinds of net in the block can be upset by a switching neighbour: the nets
that carry ``rst_n`` and ``ring_rst_n`` to the RESET_B and SET_B pins of the
flops, and the nets into the ten SRAMs. The layout tool's repair counted 11
such nets after placement and 20 after global routing, but it gives counts
only, so no record said which nets they were or what protects them (the
messages are kept in ``tools/logs/sensitive_nets.txt``). The clock tree
builder gave the 25 upper nets of the two clock trees a non-default rule of
wider spacing (``CTS_NDR_0``), but no net of the two kinds has one, so each of
them is protected either by its function or by its coupling being small
enough.

``flow/sensitive_nets.tcl`` finds the nets by query on a final layout: every
net on a RESET_B or SET_B pin, every net of the buffer trees ahead of those
pins up to the first flop, port or cell with more than one input, and every
net on an SRAM input. For each net it reads the fanout, the routed length and
the driver cell, the wire and coupling capacitance from the maximum-rules SPEF,
the load pins' capacitance from the slow Liberty, and the slew and slack at the
pins from the flow's timer (setup at ss, hold at ff, functional and shift
modes). It writes ``build/sensitive_nets/base.tsv`` and ``eco.tsv``, one row
per net, worst coupling first, and fails if it finds no net of either kind, if
a net is missing from the SPEF, or if a net is over its limit.
``make sensitive-nets`` (``sensitive.mk``) runs it on both revisions.

Rules
-----

The coupling ratio is Cc / (Cwire + Cpins), with Cc the net's coupling
capacitance to switching neighbours and Cwire its whole wire capacitance (to
ground and to other nets) from the SPEF. Coupling to another net of the reset
trees is kept apart (column ``c_still_ff``), since those nets hold still in
operation. The gates of the loads are counted because the coupled charge is
shared with them. The table also keeps Cc / Cwire as extracted.

Synchronous SRAM inputs (``csb0``, ``web0``, ``addr0``, ``din0``, ``wmask0``
from their registers) are sampled at the clock edge, so a glitch on them is
harmless if it settles before the setup window, which the setup and hold checks
at ss and ff already cover. The remaining risk is crosstalk delay. The load
sets about half of an edge's 20 to 80% slew (0.69 RC against 1.39 RC), and a
neighbour switching the other way with a faster edge adds up to twice Cc
(Miller factor 3), so the extra delay is taken as the ratio times the slew at
the pin. It must fit in the pin's setup slack at ss and, as a speed-up, in its
hold slack at ff.

Resets, presets and their trees are static in function: they change only when
a reset is asserted or released. The risk is a bump. Charge sharing bounds it
at VDD times the ratio, with no help from the driver. A driver that holds the
net lets less through: an aggressor edge of T (0 to 100%, its fastest 20 to
80% slew over 0.6) lifts the net by at most R Cc VDD / T, where R is the
driver's holding resistance at ss, taken from its own output slew
(1.39 R C), plus the whole resistance of the wire. The bump is the smaller of
the two bounds, summed over the aggressors that the SPEF names. An aggressor
without a timed edge counts with 20 ps.

The limits come from the cells. Swept slowly in ngspice on the kit's netlists
and models, RESET_B of sdfrtp_1 and SET_B of sdfstp_1 flip their flop at
0.714 V of 1.60 V at ss and 100 C (0.45 VDD) and at 0.824 V of 1.95 V at ff
and -40 C (0.42 VDD). The inputs of the tree buffers (buf_2 to buf_12,
clkbuf_16) switch at 0.46 to 0.48 VDD at ss and 0.43 to 0.44 VDD at ff. A net
that stands low must therefore be lifted by 0.42 VDD, and one that stands high
pulled down by 0.52 VDD, before a flop or a buffer responds. In operation every
reset pin stands released (high), and so does every net of the trees, since
they hold no inverter. Each limit keeps about 0.71 of its distance: 0.37 VDD on a net
that stands high and 0.30 VDD on one that stands low. The 0.30 VDD also applies
to the SRAM clock nets (``clk0``), where a bump would be a false edge, and to
the tied SRAM inputs that every write samples (``din0[31:24]`` and
``wmask0``). Timed reset pins are also held to their recovery and removal
slack, and the SRAM clock nets to the worst slack of their SRAM's pins.

Port 1 of every SRAM is unused. The script checks that ``csb1`` is tied high
and ``clk1`` low, and then counts a glitch on ``clk1``, ``csb1`` or ``addr1``
as harmless, since no read can start on that port.

A first version of the check judged every reset net by charge sharing against
0.30 VDD and took a non-default rule as protection by itself. It failed 11
nets on both 1.0 layouts. The standing level, the holding driver and the
quiet neighbours were added after that run, and a rule now counts only where
the net's bump is under its limit.

Results
-------

Both 1.0 revisions give the same 793 nets with the same figures, because the
revision changed no net of either kind. Every SRAM input has a net of its own.
The worst figures below are the charge-sharing ratios, and the last column
counts the nets over their limit under the rules above.

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - rule
     - worst ratio
     - least slack left after crosstalk
     - over
   * - on RESET_B (2,421 pins) or SET_B (4 pins)
     - 175
     - bump, recovery and removal
     - 0.699 (``net12613``)
     - 2.808 ns setup, 0.629 ns hold
     - 1
   * - reset trees ahead of those pins
     - 28
     - bump, recovery and removal
     - 0.593 (``net12602``)
     - 2.821 ns setup, 0.610 ns hold
     - 0
   * - SRAM clock ``clk0``
     - 10
     - bump, SRAM slack
     - 0.203
     - 4.209 ns setup, 0.133 ns hold
     - 0
   * - SRAM chip select ``csb0``
     - 10
     - crosstalk delay
     - 0.131
     - 10.782 ns setup, 0.162 ns hold
     - 0
   * - SRAM write enable ``web0``
     - 10
     - crosstalk delay
     - 0.559
     - 10.426 ns setup, 0.162 ns hold
     - 0
   * - SRAM address ``addr0``
     - 90
     - crosstalk delay
     - 0.521
     - 10.324 ns setup, 0.125 ns hold
     - 0
   * - SRAM data ``din0[23:0]``
     - 240
     - crosstalk delay
     - 0.320
     - 10.340 ns setup, 0.136 ns hold
     - 0
   * - SRAM inputs tied, ``din0[31:24]`` and ``wmask0``
     - 120
     - bump
     - 0.109
     - untimed
     - 0
   * - SRAM port 1, tied off
     - 110
     - harmless, port held off
     - 0.092
     - untimed
     - 0

The largest crosstalk delay on an SRAM input is 0.281 ns against a setup slack
above 10 ns, and the tightest hold is ``u_correlator.u_flt0.address_q[8]``,
which keeps 0.125 ns after its crosstalk speed-up. The synchronous SRAM inputs
and the SRAM clocks are therefore protected by timing.

Nets over the limit and their protection
----------------------------------------

On the 1.0 layouts one net is over its limit: ``net12613``, a 307 um branch of
the main domain's tree to ``u_projector``, whose driver (buf_12) holds it too
weakly to lower the charge-sharing bound of 0.699 VDD. Eight more reset nets
come within 0.8 of the limit, and a new route beside them could push them
over. The release 1.1 edit protects all nine: it gives them twice the layers'
own spacing (a non-default rule made by the edit script) and routes them again
(``eco/lags/patch.tcl``, nets taken from this check's table of the 1.0 layout).
A first try with twice the width and three times the spacing, on the nets above
0.8 of a 0.30 limit, made the longest ones longer and raised four of them, so
the narrower rule stayed.

.. list-table::
   :header-rows: 1

   * - net
     - place in the tree
     - reset pins behind it
     - 1.0: length (um), bump (VDD)
     - 1.1 base layout: length (um), bump (VDD)
   * - ``net12613``
     - main domain, branch to ``u_projector``
     - 13
     - 307.5, 0.699
     - 313.1, 0.179
   * - ``net12604``
     - main domain trunk
     - 2,372
     - 295.7, 0.362
     - 342.3, 0.188
   * - ``net11537``
     - main domain branch
     - 329
     - 260.2, 0.358
     - 332.8, 0.200
   * - ``net7278``
     - main domain branch
     - 32
     - 150.1, 0.351
     - 228.7, 0.157
   * - ``net7378``
     - main domain branch
     - 480
     - 357.5, 0.335
     - 400.3, 0.220
   * - ``net12615``
     - ``rst_n`` into the reset synchronizer
     - 2 (the synchronizer)
     - 520.6, 0.317
     - 622.7, 0.252
   * - ``net12422``
     - ``ring_rst_n`` trunk
     - 51
     - 337.4, 0.311
     - 364.8, 0.291
   * - ``net12608``
     - main domain trunk
     - 2,372
     - 315.3, 0.308
     - 342.0, 0.321
   * - ``net12444``
     - ``ring_rst_n`` trunk
     - 51
     - 346.0, 0.305
     - 424.2, 0.295

On the release 1.1 base layout every reset net is under its limit, the worst
being ``net12608`` at 0.321 VDD against 0.37. Even by the first version's rule
(charge sharing against 0.30 VDD) only that net would remain over. The
revision's release 1.1 layout gives the same nets and figures (see "What was
run"). The SRAM nets were left as they were, since timing covers them.

Reset synchronizer and scan bypass
----------------------------------

``reset_sync`` asserts asynchronously, so it does not filter a bump. A bump on
``rst_n`` ahead of it (``net12615``) clears both stages, and the whole main
domain then goes through a clean reset that ends on the second ``clk`` edge. A
bump behind it, on the trunk or a branch, clears only the flops that it reaches
and releases them without regard to ``clk``. That leaves the domain in a mixed
state, so the trees behind the synchronizer are the nets that matter most. The
synchronizer's value is the release, which sign-off times as recovery and
removal from its second stage.

In shift mode the bypass mux passes ``rst_n`` straight to the tree, so the
tester controls every reset pin. In functional mode both of its data inputs
are high outside reset, so a bump on ``scan_mode`` changes nothing on the tree.
Only in the two ``clk`` cycles of a release do the inputs differ. ``ring_rst_n``
resets the ring domain directly, with no synchronizer, so its tree has no
filter at all.

What was run
------------

On the final layouts in the build folder, with four threads. On each 1.0
revision (``make sensitive-nets``) the check fails on ``net12613``::

    check: 203 async nets
    check: 590 macro nets
    check: worst bump 0.699 VDD on net12613, limits 0.30 and 0.37 (standing high)
    check: 1 failures in limit

On each release 1.1 layout (``make cfpd_lags-sensitive``,
``make cfpd_eco_lags-sensitive``) it passes::

    check: worst bump 0.559 VDD on net10357, limits 0.30 and 0.37 (standing high)
    check: every sensitive net of final is protected

The worst figure there is an SRAM write enable, which timing covers. The bad
case (``make sensitive-nets-bad``) runs the base under limits of 0.05 and must
fail and name the least disturbed reset net above that limit (``net11524`` at
0.051), which passes under the normal limits. Each run takes about 10 s. The
capacitances of four nets were checked against a separate reading of the SPEF,
which also showed that each coupling is listed under both of its nets.

Not checked
-----------

No timing with crosstalk was run (the timer counts coupling as ground), and the
bump bounds are not a noise analysis of waveforms: they take every aggressor
at its fastest edge and in the same direction at the same instant. The holding
resistance from the driver's output slew includes the driver's own internal
slew, so it reads high, which errs on the safe side. The extraction grounds
coupling under 0.1 fF between two nets, so a few long nets (``net7442``,
176 um) read no coupling at all. The SRAM clock threshold and the SRAM's own
input stages are not modelled, and the SRAM Liberty is typical only. The clock
tree between its rule-protected upper nets and the SRAM leaf nets, the
``scan_mode`` net and the synchronizer's output into the bypass mux are not
listed. The layout tool's 11 and 20 cannot be matched net by net, because it
does not name them.

Release 2.0
-----------

The new implementation gives no net a non-default rule, and the check of the
recording run (commit ``dfad5b6``) fails on three nets of the reset trees on
both revisions, each a single hop between two tree buffers:

.. list-table::
   :header-rows: 1

   * - net
     - wire (um)
     - coupling / wire (fF)
     - bump
     - bound
   * - ``net1235``
     - 234.5
     - 23.56 / 41.44
     - 0.495 VDD
     - 0.37
   * - ``net7215``
     - 213.0
     - 21.95 / 39.51
     - 0.470 VDD
     - 0.37
   * - ``net13695``
     - 25.3
     - 2.76 / 4.79
     - 0.394 VDD
     - 0.37

Setup and hold slack on each covers its crosstalk delay many times over. A
trial that gave all 216 nets of the reset trees twice the spacing before
global routing brought ``net1235`` to 0.299 VDD but left ``net7215`` at 0.415
and ``net10128`` at 0.509 VDD, so spacing alone is not enough. A second trial
also gave the 73 buffers that drive reset-tree nets longer than 100 um a
buf_16, which lowers the holding resistance behind each long net, and every
net then passed. Neither trial is in the flow of the recorded layouts, so the
item is open until a layout with the fix is signed off.
