Revision with the coherence port on the north edge
==================================================

The top level moves the scan converter, which takes the coherence bus, to the
block's north side and tightens the budgets of both streaming ports. The
revision serves that floorplan (``cfpd_eco_hs`` in release 3.0, made from the
base ``cfpd_hs``). It has the same RTL, the same clock trees and the same
placement as the base, and differs only in
where the 34 coherence pins stand and in the buffers that drive them. Both
revisions are delivered, because the top's floorplan still waits for its
neighbour's approval.

What moved
----------

``coh_valid``, ``coh_ready``, ``coh_value[15:0]`` and ``coh_pixel[15:0]`` move
from the east edge (met3, y from 1,941.74 to 2,031.5 um) to the north edge, in
the free corner above the macro-free east column, on met2 from x = 3,206.89 to
3,297.97 um. The order, west to east, is the handshake and then each field from
bit 0 up (the integration notes give every pin). Every other pin keeps its
shape and place.

The registers behind the port do not move. Since release 3.0 the base keeps
them in the north-east corner between both pin groups (section "Floorplan" of
the specification), so the new pins are about 150 um from them instead of
about 1.2 mm. Each coherence port gets a new
buf_2 in the top row under its pin, driven by the base's port buffer at the
east edge, and 16 of those old buffers, which now see up to 390 um of wire,
get a buf_2 beside them to keep their slew in the limit.

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - added: port buffers at the new pins
     - 34
   * - added: slew buffers beside old port buffers
     - 16
   * - moved, resized or removed
     - 0
   * - clock tree cells added, moved or resized
     - 0

The requirement allows 300 changed cells, counted over added, moved, resized
and removed cells together, and the revision used 50 in release 1.0. On the
release 2.0 base the same script adds the 34 port buffers and 14 slew buffers,
48 cells by sign-off's count, and the router's antenna repair 2 diodes; no
cell moves or changes size, and the frozen check finds the clock tree
unchanged. On the release 3.0 base it adds 34 port buffers and 14 slew
buffers, 48 cells, and no diode.

Budgets
-------

The revision counts its budgets as the base does, in both modes, from the
mean clock arrival over every register of the clock, SRAMs and clock gates
left out: 3.05 ns at ss and 1.15 ns at ff for ``clk`` (integration notes,
section "Clocks, resets and test"). ``smp_*`` inputs get 6.1 ns where the
base has 4.9 ns, and the coherence outputs 5.5 ns where the base has 4.3 ns.
``coh_ready`` keeps 4.9 ns, because the top gives it no new figure, and every
other port, the uncertainty, the derates and the corners stay as in the base.
The revision's constraints (``eco/cfpd_eco_func.sdc`` and
``eco/cfpd_eco_shift.sdc``) read the base's and set those delays again.

At ss the coherence outputs keep 2.83 ns of slack at 5.5 ns, the sample inputs
2.67 ns at 6.1 ns and ``coh_ready`` 2.10 ns, by the sign-off timing of the
release 1.0 revision in ``runs/eco.rst``. In release 2.0 the coherence outputs
keep 2.815 ns at ss against a reference register (sign-off 15), and
2.652 ns against the mean arrival as a number, as the constraints state it
since commit ``d823b0c``. At 10.0 ns the same budgets leave less: the flow's
final timing of the release 3.0 revision reads +1.208 ns on the coherence
outputs, +0.957 ns on the sample inputs and +0.652 ns on ``coh_ready`` at ss,
where a 10.0 ns reading of the release 2.0 revision, with its port registers
1 mm away, gave -0.24 ns on ``coh_ready``.

How it is made
--------------

The revision is a script on the base's routed database, in saved stages under
``build/eco_hs``:

#. ``eco/pins.tcl`` places the pins of the settings, adds a port buffer at
   each, repairs slew and capacitance on the changed nets alone with every
   other net and cell held, and routes the changed nets globally with their
   old wires removed.
#. ``eco/route.tcl`` routes them in detail, with every other wire kept.
#. ``eco/antenna.tcl`` checks antennas as sign-off counts them and puts a
   diode beside each listed pin, as the base's antenna stage does.
#. ``eco/final.tcl`` puts the fillers back.

New cells are legalized with every base cell locked, so nothing of the base
moves. ``make eco-views`` builds the base if needed, runs these stages and
writes the revision's views. ``make eco-count`` prints the change count by
kind, ``make eco-check`` holds the pins to the settings and the base, and
``make eco-equiv`` proves the revision's netlist equal to the base's and to
the RTL. Release 1.0 of both revisions signs off from its own commit
(``bd8ea2b``), and later commits rebuild the same two layouts from the 1.0 RTL
that make derives for them.

Release 1.1
-----------

Release 1.1 adds the LAGS register to the revision in the same way as to the
base: ``eco/lags/patch.tcl`` edits the revision's routed database into
``cfpd_eco_lags``, and the stages above route, repair antennas and fill it.
The coherence pins, their buffers and budgets stay as described here, and the
edit touches no net of the coherence port. The run record "Release 1.1: the
LAGS register by functional ECO" gives the cells and paths of both edits.
