Revision by ECO: coherence port on the north edge
=================================================

The revision moves the 34 coherence pins (``coh_valid``, ``coh_ready``,
``coh_value[15:0]``, ``coh_pixel[15:0]``) from the east edge, where they stood
on met3 between y = 1941.6 and 2031.7 um, to the north edge above the
macro-free east column, and times the block at the narrowed budgets (6.1 ns in
on ``smp_*``, 5.5 ns out on the coherence outputs, 4.9 ns on ``coh_ready``).
``make eco-final`` ran the edit on the routed base of commit ``e70dc52``. Every other pin,
every register and the clock trees stay as they were.

The pins stand on met2, six tracks (2.76 um) apart, from x = 3206.89 um
(``coh_valid``) to 3297.97 um (``coh_pixel[15]``). The handshake is at the west
end and each field follows from bit 0 up, which is the order in which the old
port buffers stand from south to north at the east edge, so the new wires turn
the corner side by side. met2 was taken because no supply runs on it there,
while the met4 stripes cross the column every 27 um.

Cause and fix
-------------

Each port got a new buf_2 in the top row under its pin, and the old port
buffers stayed where they were. The old output buffers (buf_1) then drove up to
390 um of new wire. Slew and capacitance repair ran on the changed nets alone,
with every other net and cell set dont_touch for the call, and at global route
it found 16 drivers over the slew limit less its 20% margin. It put one buf_2
beside each of them::

    [INFO RSZ-0034] Found 16 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0038] Inserted 16 buffers in 16 nets.

Detailed routing loaded the untouched wires and ended with no violation. It
bridged 15 antenna violations on its own (GRT-0302), and OpenROAD's antenna
check, which the antenna step runs as the base's does, then listed no pin, so
no diode was added.

Change count
------------

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - what
   * - added
     - 50
     - 34 port buffers at the new pins, 16 slew buffers beside old port
       buffers, all buf_2
   * - moved
     - 0
     -
   * - resized
     - 0
     -
   * - removed
     - 0
     -

``make eco-count`` and the sign-off ``frozen`` check agree (cells_added 50,
cells_moved, cells_resized and cells_removed 0, nets_rerouted 93). Fillers are
counted apart: 474,304 of the 474,337 stand where they stood in the base.
``frozen`` passed ports, logic, clock_tree, outline and placement with no
exception listed, so the configuration needs no ``except`` entry.

Timing of the moved interface
-----------------------------

Both layouts are timed at the revision's budgets. The flow's figures come from
``make eco-timing`` on the parasitics of the flow's extraction, and the
sign-off figures from ``signoff run --only timing`` (the base with the
revision's constraints in a scratch configuration). Slack in ns, setup at ss
and hold at ff, functional mode.

.. list-table::
   :header-rows: 1

   * - paths
     - flow, base
     - flow, revision
     - sign-off, base
     - sign-off, revision
   * - coherence outputs at 5.5 ns, setup
     - +3.369
     - +2.691
     - +3.512
     - +2.834
   * - coherence outputs, hold
     - +0.403
     - +0.568
     - +0.479
     - +0.643
   * - samples in at 6.1 ns, setup
     - +2.631
     - +2.631
     - +2.668
     - +2.668
   * - samples in, hold
     - +0.108
     - +0.108
     - +0.098
     - +0.098
   * - ``coh_ready`` at 4.9 ns, setup
     - +2.633
     - +2.062
     - +2.671
     - +2.100
   * - ``coh_ready``, hold
     - +0.287
     - +0.428
     - +0.277
     - +0.417
   * - whole block, setup / hold
     - +1.000 / +0.097
     - +1.000 / +0.097
     - +1.000 / +0.097
     - +1.000 / +0.097

The flow reads the coherence outputs 0.14 ns worse than sign-off in both
layouts, and the sample inputs and ``coh_ready`` 0.04 ns worse. The port
delays count from a register clock pin near the mean arrival, and the two
timers time that pin's clock path differently: for ``coh_value[12]`` the
flow's timer takes its reference register with the early derate and credits
reconvergence (2.944 + 0.131 ns), while sign-off's takes its own reference
register with the late derate and no credit (3.216 ns). The flow is thus on
the safe side at the ports, and the worst endpoints of the whole block still
agree within 33 ps (``make eco-check-timing``).

The worst coherence output is ``coh_value[12]`` in both layouts. Its path now
passes the old port buffer, a slew buffer and the new port buffer, which costs
0.68 ns. The sign-off timing run of the revision passed all eight checks
(parasitics, electrical, corners, slack, constrained, clocks, exceptions,
sdc), and its resolved constraints hold one delay each way on every port::

    set_input_delay 6.100000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [...] [get_ports {smp_valid}]
    set_output_delay 5.500000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [...] [get_ports {coh_valid}]
    set_input_delay 4.900000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [...] [get_ports {coh_ready}]

Checks
------

The pin check (``make eco-check``) holds the 34 coherence pins to the order
and places of the settings and the other 80 pins to the base, and it found
all four faults planted by ``tests/cases/eco_pin_faults.tcl``
(``make eco-check-bad``). The equivalence checker proved the revision's final netlist equal to
the base's final netlist register by register from any common state, scan
included, and equal to the RTL by the base's proof in functional mode. A NAND
gate turned into a NOR gate was found as a difference. The sign-off routing
check passed (0 router violations, 3.13 m of wire), and so did antenna,
placement, macros and grid.

.. image:: eco_corner.png
   :width: 300

The picture shows the north-east corner of the revision from x = 3120 um and
y = 1900 um, with the added cells in orange: the port buffers in the top row
under the pins and the slew buffers beside the old port buffers at the east
edge.

Whole sign-off runs
-------------------

The first whole run of ``signoff run signoff/cfpd_eco.toml``, on the revision
built from the base of ``d5a8ba8`` (the same layouts as the clean build of
``cd6c61a``), passed 30 checks and failed only ``record``, because no figures
of ``cfpd_eco`` had been recorded yet. It passed DRC and LVS, the power and IR
checks (108.1 mW, 0.344% drop fed at the strap ends), the bench, coverage and
mutants, equiv and rtl, crossings, and the frozen check::

    PASS  frozen       5 of 5 items passed
    PASS  goals        7 of 7 items passed
    figures: ... eco_changed_cells=50

A release run compares its figures with the record and refuses to write
them, so a run with ``--record`` of its own wrote the revision's figures to
``runs/signoff.csv`` before the release run.
The recording run gave SIGNOFF PASS with 30 checks, and the release run of
``bd8ea2b`` (``runs/release.rst``) then passed the revision's whole sign-off
under the release bars with 31 checks, together with the pin check, the
change count, both equivalence proofs, the four-state reset check, the scan
shift and the timer comparison on its final layout. Nothing of the revision
is open.

Release 2.0
-----------

The same script (``eco/pins.tcl`` and the steps after it) made
``cfpd_eco_lp`` from the routed ``cfpd_lp`` in about 2.5 minutes. It added
the 34 port buffers and 14 slew buffers, and the router's antenna repair 2
diodes; sign-off's frozen check counts 48 cells added and none moved,
resized or removed, and finds the ports, logic, clock tree, outline and
placement unchanged (sign-off 15, commit ``e219c90``; sign-off 12 of
``dfad5b6`` counted the same)::

    PASS  frozen       5 of 5 items passed
    PASS  goals        8 of 8 items passed
    figures: ... eco_changed_cells=48

The pin check, the change count, the equivalence with the RTL and with the
base and its planted gate, the four-state reset check and the scan shift
passed on it. The coherence outputs keep 2.815 ns of slack at ss against
5.5 ns. The comparison of the flow's timer with sign-off failed on it as on
the base (run record "Layouts of release 2.0", section "Recording run").
