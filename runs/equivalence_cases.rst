Planted cases of the equivalence check
======================================

The equivalence check proves the netlist equal to the RTL from reset, with the
SRAM macros compared at their pins. ``make check-equiv-bad`` plants a changed
gate in a copy of the netlist and must see the proof end NOT-EQUIVALENT
(exit 1) within its 600 s budget. Until now its one case changed the first
two-input NAND of the register ring, because planted gates in the correlator
and the coherence output unit ended undecided (see the recovery record). The
target now runs a second case in the datapath, so that the check is also seen
to fail away from the ring. Both cases run one after the other, each in its
own folder with its own result line, and the target fails if either passes or
ends undecided.

What was run
------------

Every run used the layout in ``build/hs_base``, the 10.0 ns trial layout of
the unchanged RTL, with the netlist written from its ``placed.odb`` and four
threads for the proof. The flow settings in the working tree differ from those
that built this layout, so make was given ``-o`` for the layout's
``placed.odb``, synthesized netlist and SRAM Liberty to keep it from building
the layout again::

    make -o build/hs_base/placed.odb -o build/hs_base/synth/cfpd.v \
        -o build/hs_base/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
        check-equiv-bad FLOW_BUILD=build/hs_base CHECKS_BUILD=build/eqcase/checks \
        EQUIV_THREADS=4 THREADS=4

``make check-equiv`` ran once on the same netlist, unchanged. The wall times
below are those of the proof alone. The whole ``check-equiv-bad`` target took
5 min 31 s for its two cases.

.. list-table::
   :header-rows: 1

   * - case
     - gate
     - unit
     - verdict
     - exit status
     - wall time
   * - ring
     - ``u_ring._130_``, nand2_1 made nor2_1
     - register ring
     - NOT-EQUIVALENT, at ``ring_out``
     - 1
     - 238 s
   * - datapath
     - ``u_ingest._0396_``, nand3_1 made nor3_1
     - ingest
     - NOT-EQUIVALENT, at ``addr0[4]`` of ``u_ens3``
     - 1
     - 90 s
   * - tried, not kept
     - ``u_ingest._0292_``, nand2_1 made nor2_1
     - ingest
     - NOT-EQUIVALENT, at ``web0`` of ``u_ens1``
     - 1
     - 106 s
   * - unchanged netlist
     - none
     - none
     - EQUIVALENT
     - 0
     - 13 s

The datapath case
-----------------

The path from ``beat_data`` to the SRAM wrappers' ``write_data_q`` holds only
buffers, so no logic gate on the write data can be changed. The address path
has gates. ``u_ingest._0396_`` is the three-input NAND of ``filling[0]``,
``!tile_start`` and ``beat_count[0]``, and gives bit 4 of the address of
``u_ens0`` to ``u_ens3`` while half 0 fills (``beat_index[0]`` in
``store_address``). As a NOR gate it holds that bit at 1, so the first beat of
a tile would be written to address 16 instead of 0. The proof found the
difference earlier than any beat. In its witness the sample port never takes a
beat. The wrapper's input registers have no reset, so the proof may start them
in any state after reset, and an open input gate loads the filling address
while the beat count is still 0. The pins then differ 22 frames (half periods
of clk) into the run, three clk cycles after the reset ends. A beat would be
reached only after a ring write sets ``enable``, which is about as deep as the
ring case (104 frames).

The first two-input NAND of ingest, ``u_ingest._0292_``, was tried first. It
decodes a store into half 0. As a NOR gate it requests a write into ``u_ens0``
to ``u_ens3`` in every cycle from the reset on, which shows at once in any run.
We kept the address gate instead, since it lies on the way from the beat count
to the SRAM address pins that the case is meant to cover.

Open points
-----------

The datapath case names its gate, since the first three-input NAND of ingest
(``u_ingest._0383_``, on ``beat_count[7]``) sets an address bit that changes
only after 128 beats. The name comes from this synthesis. The final layouts of
``build/hs_base`` and ``build/hs`` hold it too, as a nand3_1 with
``beat_count[0]`` on its input C, so the case also applies to the routed
netlist. A synthesis that renames the gates of ingest ends the target with
"the datapath case changed nothing", and the script then needs the new name.
In CI the second case adds about 1.5 minutes to ``ci-main`` at four threads.
