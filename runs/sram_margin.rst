SRAM derates from the kit's flip-flops
======================================

The SRAM macro has Liberty data at tt, 1.8 V and 25 C only, and the
constraints derate it by 10% (late 1.10, early 0.90) in every scene. The kit's
flip-flops change far more between corners than that, so the SRAM paths of the
signed-off layouts were timed again with derates taken from the kit. Every
figure here rests on the typical SRAM model and is an estimate.

Derates
-------

``scripts/sram_derate.py`` reads dfxtp_1, dfxtp_2 and dfxtp_4 from the kit's
tt_025C_1v80, ss_100C_1v60 and ff_n40C_1v95 Liberty and evaluates clock to Q
and the setup and hold times of D at the SRAM's own table points (slews of
1.25 to 40 ps, loads of 1.7 to 27.6 fF). The kit's tables start at 10 ps, so
the smaller slews take that edge.

.. list-table::
   :header-rows: 1

   * - arc of dfxtp_1, _2, _4
     - tt value (ns)
     - ss / tt
     - ff / tt
   * - CLK to Q
     - 0.273 to 0.458
     - 1.896 to 2.089
     - 0.619 to 0.668
   * - setup of D
     - 0.047 to 0.119
     - 2.238 to 2.618
     - 0.516 to 0.658
   * - hold of D
     - -0.059 to -0.025
     - 1.801 to 2.554
     - 0.496 to 0.816

The largest ss/tt ratio of clock to Q, 2.089 (dfxtp_1 rising, at the
smallest slew and load), serves as the late SRAM derate at ss, and the smallest ff/tt
ratio, 0.619 (the same point), as the early SRAM derate at ff. They act on the
only delay arc of the macro, ``clk0`` to ``dout0``. A derate does not scale
timing checks, so the SRAM's setup time of 0.103 ns is scaled by the largest
setup ratio (2.618) to 0.270 ns at ss, and its hold time of -0.056 ns by the
smallest hold ratio at ff (0.496) to -0.028 ns. A negative hold time moves
towards zero at ff, which is why the smallest ratio is the unsafe one. The
SRAM's check tables are flat, so the growths of 0.167 ns and 0.028 ns are taken
off the slack of every path into the macros. Hold at ss and setup at ff keep the
typical checks, and the other derates stay as constrained (early 0.90 at ss,
late 1.10 at ff), all of which errs on the safe side.

Slack
-----

``make sram-margin`` and ``make sram-margin-eco`` (``flow/sram_margin.tcl``)
time the functional mode of each final layout on its extracted parasitics,
first as constrained, then at ss with the late derate and at ff with the early
one. Paths into the macros end at their port-0 address, data, write-enable
and chip-select pins. The mask pins are tied, which the script confirms
instead of timing them. Paths out of the macros start at the ``clk0`` pins and
end at the read registers. The script fails if a group has no timed path, as
``make sram-margin-bad`` shows with the read arcs disabled.

.. list-table::
   :header-rows: 1

   * - group
     - corner
     - check
     - as constrained (ns)
     - derived derates (ns)
   * - into the macros
     - ss
     - setup
     - +10.399
     - +10.232
   * - into the macros
     - ss
     - hold
     - +0.370
     - +0.370
   * - into the macros
     - ff
     - setup
     - +11.304
     - +11.304
   * - into the macros
     - ff
     - hold
     - +0.135
     - +0.107
   * - out of the macros
     - ss
     - setup
     - +4.218
     - +3.831
   * - out of the macros
     - ss
     - hold
     - +6.469
     - +6.469
   * - out of the macros
     - ff
     - setup
     - +4.992
     - +4.992
   * - out of the macros
     - ff
     - hold
     - +6.337
     - +6.226

No path goes negative. The base and the revision give the same figures to the
picosecond, since the revision changes no path to or from a macro. The worst
read path at ss (``u_correlator.u_flt1``, bit 21) now reads::

    6.098    6.098   clock clk (fall edge)
    3.312    9.410   clock network delay (propagated)
    0.818   10.227 v u_correlator.u_flt1.u_macro/dout0[21] (sky130_sram_2kbyte_1rw1r_32x512_8)
    0.359   10.586 v u_correlator.u_flt1._128_/X (sky130_fd_sc_hd__a22o_1)
           14.417   data required time
            3.831   slack (MET)

The read takes 0.818 ns instead of 0.431 ns. It would use up the slack only at
about 11.9 times the typical read delay of 0.392 ns. The closest figure is
hold into the macros at ff, on ``u_correlator.u_flt0`` address bit 7. It
holds as long as the macro's hold time at ff stays below +0.079 ns, which is
0.135 ns above the typical value.

The release 1.1 layouts were timed the same way (``make cfpd_lags-sram-margin``
and ``make cfpd_eco_lags-sram-margin``). Their edit touches no SRAM path, and
the rerouted neighbours move every figure by 5 ps or less: the worst read at ss
reads +3.833 ns with the derived derate, and hold into the macros at ff
+0.107 ns.

Release 2.0
-----------

In release 2.0 each macro's ``clk0`` comes from its own clock gate, and the
wrapper's input registers from a second gate on the same leaf (run record
"Layouts of release 2.0"). ``flow/sram_margin.tcl`` now also fails when hold
into the macros at ff with the derived derates is under +0.05 ns, and lists
each macro's ``clk0`` against its input registers' clock, taken from the two
clock network delays of the worst hold path into its pins.
``make sram-margin-bad`` plants a second case, in which one ``clk0`` gate
takes 0.3 ns at every corner, and the report must name the hold miss.

.. list-table:: ``cfpd_lp`` (commit ``c0af9f4``)
   :header-rows: 1

   * - group
     - corner
     - check
     - as constrained (ns)
     - derived derates (ns)
   * - into the macros
     - ss
     - setup
     - +9.823
     - +9.656
   * - into the macros
     - ss
     - hold
     - +1.083
     - +1.083
   * - into the macros
     - ff
     - setup
     - +11.078
     - +11.078
   * - into the macros
     - ff
     - hold
     - +0.378
     - +0.350
   * - out of the macros
     - ss
     - setup
     - +5.460
     - +5.063
   * - out of the macros
     - ss
     - hold
     - +5.558
     - +5.558
   * - out of the macros
     - ff
     - setup
     - +5.388
     - +5.388
   * - out of the macros
     - ff
     - hold
     - +6.077
     - +5.968

``clk0`` leads its input registers' clock by 0.24 to 0.42 ns at ss and 0.09
to 0.14 ns at ff on every macro, so data leaves the input registers after the
macro has sampled the last access. That is what lifts hold into the macros at
ff from +0.107 ns in release 1.2 to +0.350 ns. The read path starts at the same
earlier ``clk0`` and gains 1.2 ns at ss. At the derived derate the read takes
about 0.84 ns instead of 0.44 ns, and it would use up the slack only at about 14.7
times the typical read delay. Hold into the macros holds as long as the
macro's hold time at ff stays below +0.322 ns.

On the layout of commit ``e219c90``, whose reset trees take twice the
spacing and stronger drivers, hold into the macros at ff reads +0.353 ns and
the read path +5.060 ns, with ``clk0`` 0.089 to 0.158 ns ahead at ff.
``cfpd_eco_lp`` gives the same figures to the picosecond, since the revision
changes no path to or from a macro, and ``clk0`` leads the input registers by
the same 0.087 to 0.421 ns. In the recording run the late ``clk0`` case failed to
plant its fault: the annotation named no scene, which a session with several
scenes refuses (STA-0103), so the report stood unchanged and the bad case
failed. The case now gives the gate 0.6 ns in every scene, 0.3 ns being close
to the gate's own delay at ss, and the report fails at -0.154 ns of hold and
names the miss.

Release 3.0 at 10.0 ns
----------------------

At 10.0 ns the read data has a half period of 5.0 ns from the falling edge to
its capture register. ``make sram-margin`` and ``make sram-margin-eco`` on the
layouts of commit ``5e8b768`` give the same figures on both revisions, since
the revision changes no path to or from a macro:

.. list-table::
   :header-rows: 1

   * - path
     - corner
     - check
     - as constrained (ns)
     - derived derates (ns)
   * - into the macros (worst, address)
     - ff
     - hold
     - +0.385
     - +0.357
   * - into the macros (worst, address)
     - ss
     - setup
     - +7.713
     - +7.546
   * - out of the macros (read data)
     - ss
     - setup
     - +4.325
     - +3.925
   * - out of the macros (read data)
     - ff
     - hold
     - +5.031
     - +4.921

``clk0`` leads its input registers' clock by 0.286 to 0.373 ns at ss and
0.100 to 0.135 ns at ff on every macro. The shorter period takes 1.1 ns off
the read path against release 2.0 (+5.060 ns at 12.195 ns), and hold into the
macros stays above the +0.05 ns bar by 0.31 ns.

What was not checked
--------------------

The timing is the flow's timer, not a sign-off run. The shift mode was not
timed again. It has the same tree, uncertainty and derates, so its hold into
the macros equals the functional mode's (+0.135 ns at ff in the flow's
endpoint report), the read paths gain the longer half period on both checks,
and its setup on these paths is at least 23 ns. The SRAM's minimum pulse width (0.978 ns, typical) was not scaled.
At 2.089 times it would take about 1.07 ns off the 5.042 ns pulse-width slack
of the specification, which is arithmetic and was not run. The slew at
``dout0`` is left at its typical value (0.003 ns on the worst path), and
doubling it moves the next gate by about 1 ps. A macro's read and write
circuits need not scale as a flip-flop does, so the derates remain estimates
until an SRAM model at ss and ff is available.
