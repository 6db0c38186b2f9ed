Latency through the block
=========================

We measured how long a tile takes from the sample port to the coherence port,
for the integration notes. The figures are clk cycles of RTL simulation with the
locked testbench unchanged, in the three throughput runs ``+test=k1``,
``+test=workload`` (K = 2) and ``+test=k3``. At the 100 MHz grade a cycle is
10.0 ns, so the ns column is the cycle count times 10.0. The netlists are proved
equivalent to the RTL from reset, so the layout takes the same cycles. No
gate-level run was made for this record.

How it was measured
-------------------

The probe ``scripts/cfpd_latency_probe.sv`` is bound into ``cfpd`` and changes
neither the design nor the testbench. It prints the cycle of each tile's first
beat (``smp_valid`` and ``smp_ready`` with ``smp_tile_start``), of its 1,024th
and last beat, and of every coherence output taken (``coh_valid`` and
``coh_ready``), together with the tile and pixel from ``coh_pixel``. The runs
were made at commit ``98df465`` with::

    make latency

The target runs the three tests in turn, keeps their logs in
``build/latency/`` and builds the table below with
``scripts/latency_report.py``. It fails when a run fails, when the testbench
does not end with ``BENCH PASS``, or when a probe line is missing or cannot be
read. The script also holds the probe's beat and output counts to those that
the testbench prints, and the mean output spacing to the testbench's
cycles-a-pixel figure. Each run took one to two seconds.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - K
     - tiles
     - measure
     - cycles
     - ns
   * - ``+test=k1``
     - 1
     - 2
     - first beat to first output
     - 2,471 to 4,695
     - 24,710 to 46,950
   * -
     -
     -
     - last beat to last output
     - 3,881 to 6,105
     - 38,810 to 61,050
   * -
     -
     -
     - output spacing (mean 811.6)
     - 807 to 815
     - 8,070 to 8,150
   * - ``+test=workload``
     - 2
     - 6
     - first beat to first output
     - 2,667 to 5,174
     - 26,670 to 51,740
   * -
     -
     -
     - last beat to last output
     - 4,077 to 6,584
     - 40,770 to 65,840
   * -
     -
     -
     - output spacing (mean 811.9)
     - 807 to 815
     - 8,070 to 8,150
   * - ``+test=k3``
     - 3
     - 2
     - first beat to first output
     - 3,008 to 6,174
     - 30,080 to 61,740
   * -
     -
     -
     - last beat to last output
     - 5,147 to 8,313
     - 51,470 to 83,130
   * -
     -
     -
     - output spacing (mean 1,050.3)
     - 1,028 to 1,067
     - 10,280 to 10,670

In every run the first tile reaches an idle block and gives the minimum. The
samples stream at one beat a cycle, so the last beat of a tile comes 1,023
cycles after its first. The second tile goes straight into the other ensemble
half and then waits behind all four pixels of the first tile, which gives the
maximum at K = 1 and K = 3. From the third tile on, intake waits until the
projector frees a half, and every such tile of the workload sees the same
5,174 cycles to its first output and 6,584 to its last. These are the figures
of a sustained stream.

Within each tile the outputs follow the same pattern of spacings: 811, 815
and 807 cycles at K = 1 and K = 2, where the lanes set the rate, and 1,067,
1,028 and 1,067 at K = 3, where the projector does. The step from one tile's
last output to the next tile's first is 815 cycles at K = 1 and K = 2 and 1,028
at K = 3. The means agree with the figures that the testbench prints (811.6,
811.9 and 1,050.3 cycles a pixel).
