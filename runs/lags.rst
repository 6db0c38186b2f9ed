Release 1.1: the LAGS register by functional ECO
================================================

Release 1.1 makes the largest lag of the coherence sum a register field (LAGS
at 0x03, reset value 6). The 1.0 layouts of both revisions are signed off and
frozen, so the change went in as a script on each routed database:
``cfpd_lags`` from ``cfpd`` and ``cfpd_eco_lags`` from ``cfpd_eco``. The
changed sources are ``eco/lags.patch``, which make applied to a copy in
``build/lags/src`` until release 1.2 made them the main sources.

The changed cone
----------------

Two changes of the RTL reach the layout. The register block gains LAGS, its
decode, the refusal of 0 and 7, the read-back and the new answers at 0x03. The
normalizer's coherence sum holds while the averages of lags above M go by,
which in the RTL is one more term in the enable of its clock gate. The logic
that joins the 1.0 registers to the new behaviour is a small module
(``eco/lags/cfpd_lags_patch.sv``), synthesized with the cells and rules
of the 1.0 netlist. Synthesis of the 1.0 design had spread ``idle`` over
several nets inside the register block, so the module forms it again from the
busy flags of the units. The edit (``eco/lags/patch.tcl``) finds every
register that the module reads by its RTL name and rewires six pins of the 1.0
layout:

.. list-table::
   :header-rows: 1

   * - pin
     - old net becomes
     - why
   * - ``u_registers.answer_data[0..2]`` D
     - input of the patch
     - a read of 0x03 now answers M
   * - ``u_registers.answer_refused`` D
     - input of the patch
     - 0x03 is no longer refused
   * - ``u_registers.status_config_refused`` D
     - input of the patch
     - a taken LAGS write no longer sets the flag
   * - ``u_normalizer.u_coherence_gate.u_cell`` GATE
     - input of the patch
     - the sum holds for lags above M

Cells
-----

Both revisions got the same edit, cell for cell, since the changed logic lies
far from the moved coherence pins. The register bits each take the nearest of
the 348 leaf buffers of ``clk`` that have no clock gate above them, and a
multiplexer holds their value, so no clock gate was added. They take the reset
and scan enable of COMPONENTS (the synchronized main reset) and were stitched
into scan chain 2, the nearest ``clk`` chain, ahead of a flop whose scan input
came straight from another ``clk`` flop.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - LAGS register (sdfrtp_1 for bit 0, sdfstp_1 for bits 1 and 2)
     - 3
   * - patch logic (or4, nor4, a22o, a21o, maj3 and others)
     - 35
   * - repair buffers on the changed nets (buf_1 to buf_6)
     - 24
   * - antenna diodes placed by the router
     - 4
   * - added in all
     - 66
   * - moved, resized, removed
     - 0

.. list-table::
   :header-rows: 1

   * - register bit
     - leaf buffer
     - scan
   * - ``largest_lag[0]``
     - ``clkbuf_leaf_162_clk``, 20.6 um away
     - chain 2, after ``u_projector.g_unit[0].u_unit.vector[24]``
   * - ``largest_lag[1]``
     - ``clkbuf_leaf_162_clk``, 22.5 um away
     - chain 2, after ``largest_lag[0]``
   * - ``largest_lag[2]``
     - ``clkbuf_leaf_162_clk``, 22.6 um away
     - chain 2, after ``largest_lag[1]``, ahead of
       ``u_projector.g_unit[0].u_unit.total_im[9]``

Slew repair ran on the changed nets alone, with every other net and cell set
dont_touch, since the inputs of the recomputed ``idle`` come from five units
across the die. The same stage gave nine reset nets a double-spacing rule and
routed them again (run record "Nets into asynchronous resets and the SRAMs").
Detailed routing loaded the untouched wires and ended with no violation, and
OpenROAD's antenna check then listed no pin.

.. image:: lags_registers.png
   :width: 400

The picture shows 240 um around the new register of ``cfpd_lags``, with the
added cells drawn solid (``make lags-picture``).

Paths through the changed logic
-------------------------------

``make cfpd_lags-changed-paths`` times the rewired pins, the new register and
the scan pin after it on the 1.0 layout and on the changed one, on their
extracted parasitics (``eco/lags/timing.tcl``). Worst slack in the functional
mode, base revision:

.. list-table::
   :header-rows: 1

   * - endpoint
     - 1.0 setup ss / hold ff (ns)
     - 1.1 setup ss / hold ff (ns)
   * - ``answer_data[0..2]`` D
     - +4.582 / +0.396
     - +3.626 / +0.455
   * - ``answer_refused`` D
     - +4.986 / +0.504
     - +3.923 / +0.464
   * - ``status_config_refused`` D
     - +5.361 / +0.300
     - +3.923 / +0.344
   * - coherence clock gate, GATE
     - +9.270 / +0.595
     - +4.896 / +0.828
   * - ``largest_lag[0..2]`` D
     -
     - +3.896 / +0.322
   * - scan input after the register (shift mode)
     - +48.203 / +0.156
     - +48.037 / +0.241

Every changed path keeps more than 3.6 ns of setup at ss and more than 0.2 ns
of hold at ff. The setup slack fell by up to 1.06 ns on the register answers
and by 4.37 ns on the clock gate, whose enable now also comes from the register
block 1.3 mm away, and hold grew where the new logic adds delay. The revision's
release 1.1 layout gives the same figures to the picosecond.

Sign-off
--------

Recording runs of both layouts at commit ``89b1086`` (sign-offs 6 and 7 in the
runs table) gave SIGNOFF PASS with 30 checks each, and ``runs/signoff.csv``
holds their figures. ``runs/signoff_cfpd_lags.txt`` and
``runs/signoff_cfpd_eco_lags.txt`` keep their verdict lines.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cfpd_lags``
     - ``cfpd_eco_lags``
   * - setup, hold (worst of both modes and corners)
     - +0.992 ns, +0.098 ns
     - +0.992 ns, +0.098 ns
   * - frozen ports, pins, clock tree, outline, placement
     - 0 changes each (3 new sinks allowed by ``except``)
     - 0 changes each (3 new sinks allowed by ``except``)
   * - cells added, moved, resized, removed
     - 62, 0, 0, 0
     - 62, 0, 0, 0
   * - nets rerouted
     - 502
     - 502
   * - equiv (against the synthesized changed RTL), rtl
     - 12,640 registers proved; 11,403 proved and the rest on random cycles
     - the same
   * - mutants, coverage
     - 27 of 30 and 20 of 20 caught; 99.6% lines, 99.3% branches
     - the same
   * - IR drop, power
     - 0.344%, 108.2 mW
     - 0.344%, 108.2 mW

Sign-off counts 62 added cells, and the layout 66: the four antenna diodes that
the router placed are not counted as logic. The own checks of ``make signoff``
passed on both: the pin check against the 1.0 layout and its planted move, the
proof against the changed RTL and against the 1.0 netlist (found different),
the four-state reset check, the scan shift through all nine chains at their new
lengths, the sensitive nets, the SRAM margins and the flow's timer against
sign-off.

Runs
----

The first build wrote the new register's outputs as nets with plain brackets,
so the netlist writer made them a bus (``wire [2:0] \u_registers.largest_lag``)
and the scan check traced chain 2 as empty::

    scan: chain 2 on clk: 0 flops in the netlist, walking one out after 1572 cycles, 0 of 0 bits wrong
    SCAN FAIL (1 of 9 chains)

The shift itself took 1,572 cycles, three more than 1.0, so the chain was
whole and only its tracing failed. The edit now escapes the brackets as the
1.0 netlist does, and the chain reads 1,572 flops with no wrong bit. The
sign-off run that had started on the first build was stopped, and the
recording runs (sign-offs 6 and 7) ran on the rebuilt layouts. The layouts
come out identical at four and eight threads.

What was not run
----------------

The patch logic was not compared with the synthesized changed RTL gate by
gate. Both layouts were proved equal to the changed RTL as wholes instead, by
the proof of the base and by sign-off's equivalence check.
