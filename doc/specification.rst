Specification of the coherence engine
=====================================

``cfpd`` is the spatial-coherence power Doppler engine of a portable scanner's
receive ASIC. The beamformer's delay stage streams focused I/Q samples for 32
elements over a 16-frame ensemble, one tile of four pixels at a time. For every
pixel the engine removes one to three tissue components from each element's
slow-time vector, correlates the filtered elements at lags 1 to 6, normalizes
each pair by the two elements' energies and sums the averages of lags 1 to M
into one 16-bit coherence value, where the largest lag M (1 to 6) is a register
field. It is built in sky130 (sky130hd cells and
sky130_sram_2kbyte_1rw1r_32x512_8 macros) for a 100 MHz clock and is handed to
chip integration as one flat hard macro. The ports, the register ring and the
reset behaviour are given in "Interface of the coherence engine".

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - unit
     - module
     - job
   * - ingest
     - ``cfpd_ingest``
     - checks markers, numbers tiles and writes each beat's two samples into
       the ensemble half being filled (eight SRAMs, ``u_ens0`` to ``u_ens7``)
   * - clutter projector
     - ``cfpd_projector``, ``cfpd_projector_unit``
     - filters one element at a time in each unit and writes the filtered
       pixel into the filtered buffer
   * - correlation array
     - ``cfpd_correlator``, ``cfpd_lane``
     - holds the filtered buffer (``u_flt0``, ``u_flt1``) and the sample
       window, and accumulates one energy or pair sum per lane over 16 frames
   * - normalizer
     - ``cfpd_normalizer``
     - converts each energy to a reciprocal square root, scales every pair
       sum, averages per lag and sums the lags
   * - coherence output
     - ``cfpd_output``
     - skid buffer in front of the ``coh_*`` port
   * - register ring
     - ``cfpd_ring``, ``cfpd_registers``
     - serial access on ``ring_clk`` and the handshake into the ``clk``
       domain

Technology cells stay behind four wrappers: ``sram_512x32`` (the SRAM macro
with its input and read-capture registers), ``clock_gate``
(sky130_fd_sc_hd__sdlclkp), ``sync_cell`` (a chain of synchronizer flip-flops)
and ``reset_sync`` (a reset synchronizer with the scan-mode bypass).

Sizing
~~~~~~

The lane count ``LANES`` is the sizing parameter of the top module. The other
counts follow it.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cycles a pixel (K = 2)
     - projector units
     - window slots
     - rsqrt converters
   * - 4
     - 812
     - 3
     - 9
     - 1
   * - 5
     - 650
     - 4
     - 10
     - 2
   * - 6
     - 541
     - 4
     - 12
     - 2

Throughput is about 3,250 cycles a pixel divided by the lane count, so three
lanes would take about 1,083 cycles and miss the 820-cycle limit. Only 4 to 6
were synthesized, and four come nearest the planned size.

The plan estimated 38,000 cells. The block as built is larger: the flow's
netlist at ``LANES`` = 4 has 42,987 cells (42,977 standard cells and the ten
SRAMs), 13% over. Most of the excess is the projector, at about 18,400 cells
for its three units against 10,500 planned, because each unit's pipelined
complex multiplier takes eight 22x8 half products (about 2,500 cells) and its
48-to-1 coefficient select about 800. The correlation array with its window is
about 2,600 cells over its estimate. Trial synthesis at five and six lanes gave
52,551 and 55,800 cells, further from the estimate.

Ensemble buffer
---------------

The buffer has two halves of four SRAMs, and each half holds one tile. Half 0 is
``u_ens0`` to ``u_ens3`` and half 1 is ``u_ens4`` to ``u_ens7``. A sample of
pixel ``p``, element ``e`` and frame ``f`` is stored in SRAM
``4h + 2 p[1] + e[0]`` at address ``{p[0], e[4:1], f[3:0]}``, one sample in the
low 24 bits of a word. The two samples of a beat therefore go to different
SRAMs, and each element's slow-time vector is 16 consecutive words.

Ingest fills the halves in turn, starting with half 0 after reset. A completed
tile marks its half full together with its tile number. The projector empties
the halves in the same order and releases each when it has read all four
pixels. A dropped tile leaves its half empty, and the next tile reuses it. Each
macro is only written or only read in a given tile, so port 0 is enough. Port 1
is tied off (``csb1`` high, ``clk1`` low).

Every SRAM sits in ``sram_512x32`` with registers on its inputs and on the 24
used bits of ``dout0``. A request in cycle ``c`` reaches the macro at the end of
cycle ``c + 1``, its data appears after the falling edge in cycle ``c + 2``
and is captured at the end of that cycle, so the read data is valid in cycle
``c + 3`` and stays until the next read. The upper byte is never written
(``wmask0`` is 0111). The macro's ``clk0`` runs only in the cycles of an
access (section "Clock gating and power").

Clutter projector
-----------------

Each unit filters one element of one pixel at a time. It reads the element's 16
samples ``x[n]`` into a local buffer, projects them onto the K singular vectors
``u_k`` (K passes of 16 cycles, the first during the read) and then subtracts
the K components (16K cycles, one complex multiply-accumulate a cycle). The
filtered samples ``y[n]`` go to the filtered buffer of the pixel. A unit takes
32K cycles an element plus at most 8 cycles of fill and drain.

Elements are handed to the units in order, one a cycle, each to the
lowest-numbered free unit. The ensemble has two read ports, one for the
even-element SRAM and one for the odd-element SRAM of the pixel, so two units
can read in the same cycle. A unit holds its port for 16 reads, and among units
waiting for one port the lowest-numbered goes first. The filtered write port
takes one sample a cycle. Units compete for it when they issue the operation
that completes a frame, so writes never collide and no unit stalls. A unit in
the second half of its subtraction goes first, then the lowest-numbered one.
Reading and projection may run one pixel ahead, but no sample of the next pixel
is written until the current one is committed and the next filtered buffer is
free. The units' cycles a pixel, measured with the filtered buffer always free,
are below.

.. list-table::
   :header-rows: 1

   * - K
     - 3 units
     - 4 units
   * - 1
     - 523
     - 523
   * - 2
     - 715
     - 537
   * - 3
     - 1,048
     - 784

At K = 1 the filtered write port (512 samples a pixel plus about 11 cycles at
each pixel change) sets the rate, not the read ports.

Correlation array
-----------------

The filtered buffer has two SRAMs (``u_flt0``, ``u_flt1``), one pixel each, at
address ``{e[4:0], f[3:0]}``. The projector writes pixels into them in turn, and
the correlation array reads them in the same order. A buffer is free again once
the array has loaded its last element into the window.

A pixel needs 32 energies ``E_j`` and 171 pair sums ``P_ij`` (lags 1 to 6), 203
sums of 16 frames each. Sums are issued in order of the upper element: for
``j`` from 0 to 31 the energy ``E_j``, then the pairs ``(j-6, j)`` up to
``(j-1, j)`` whose lower element is at least 0. Every pair is therefore issued
after both of its energies, and the last sum of a pixel is ``(30, 31)``.

The ``LANES`` lanes run in step. In a round of 16 cycles each lane accumulates
one sum, one frame a cycle, so the next ``LANES`` sums in issue order are taken
by lanes 0, 1 and so on. Rounds continue across pixel boundaries. A round needs
at most seven consecutive elements, at any alignment and across a pixel
boundary, at four to six lanes. The window holds ``SLOTS`` element slots of 16
frames, used as a ring: elements load in order into slots taken in turn, so the
lower element of a pair at lag ``m`` sits ``m`` slots before the upper one. One slot at
a time fills from the filtered buffer, 16 words in 16 cycles, while a round
runs. A slot is released when the round with its element's last sum starts. It
can be reloaded at once, because the loader's reads stall in the same cycles as
the lanes, so frame ``n`` of the slot is rewritten only after the round has read
it. The next pixel's elements are prefetched into released slots, so the lanes
do not wait at a pixel boundary. A round that reaches into the next pixel
starts with fewer lanes only when that pixel has not been committed by the time
the round could start, so the last pixel before a pause always drains. In each
cycle of a round every lane reads frame ``n`` of its two slots through its pair
select. Between rounds the frame count holds, so the window's frame selects and
the pair selects stay still while the engine is idle. Operands are registered
after the select, the products take two pipeline stages, and the 29-bit
accumulate is a one-cycle loop. Each lane hands its finished sum to a holding register, and the
normalizer takes the held sums in issue order, one every four cycles at most.
A finished sum stays in its accumulator until the lane's holding register is
free, and while it waits every lane and the loader stop. The normalizer must
therefore take a round's sums within 16 cycles of their hand-over. Measured
with the normalizer always ready, a pixel takes 811.6 cycles at four lanes,
649.3 at five and 541.6 at six.

Normalizer
----------

An energy waits in a buffer of four entries for the reciprocal square root
converter (a table seed and two Newton steps on the converter's own 16x16
multiplier). A conversion takes 13 cycles, and its result ``(q_j, e_j)`` is
written into a 32-entry table one cycle later. A pair sum waits in a queue of
16 entries until both of its elements' results are in the table, and is then
scaled on a two-stage multiplier of its own and added to its lag's total.
``sum_ready`` is low while either the energy buffer or the pair queue is full.
After the last pair of a pixel the six lag averages run on the scaling
multiplier, and new pairs wait for about 14 cycles. Every lag is correlated and
averaged whatever M is, and averages of lags above M are left out of the sum,
so M does not change the cycles a pixel. Each lag total is cleared
as its average reads it. The table counts the results written, and the next
pixel's first result is written only after the current pixel's last pair has
read the table. An assertion in the queue stops simulation if it ever
overflows.

Queue depth
~~~~~~~~~~~

At four lanes a held sum reaches the normalizer every 4 cycles on average, and
an energy every 28 cycles (203 sums for 32 energies). A pair ``(j-m, j)``
arrives about 4m cycles after ``E_j`` and waits for ``r_j``, which is ready 14
cycles after ``E_j`` if the converter is free. In steady state at most 3 pairs
wait. At the start of a pixel the energies come closer together (``E_0`` to
``E_3`` within 24 cycles), the converter falls behind by up to two
conversions, and the backlog peaks at 5 pairs plus one in the issue register,
after which the converter catches up by 15 cycles an element. If the four held
sums of a round drain one a cycle, the peak is 7. Scaling takes two
multiplications, at most 2 cycles a pair, so the queue drains faster than it
fills. The 16 entries leave a margin of 9 over the worst peak. At six lanes one
converter would peak at 14 entries, and the second converter brings that back
to 6.

Arithmetic
----------

Every step is exact integer arithmetic on two's complement numbers. ``>>>`` is
an arithmetic shift right (rounding toward minus infinity), ``sat_n(v)`` limits
``v`` to the range of an ``n``-bit signed number, and ``round`` adds half of the
last kept bit before the shift. The reference model (``model/``) is the
executable form of this section and decides any doubt.

Projection
~~~~~~~~~~

Samples ``x[n]`` have 12-bit I and Q parts. Coefficients ``u_k[n]`` have
16-bit real and imaginary parts with 15 fraction bits. For each component
``k < K``:

.. code-block:: text

   acc_re = sum over n of ( u_re[n]*x_re[n] + u_im[n]*x_im[n] )     33 bits
   acc_im = sum over n of ( u_re[n]*x_im[n] - u_im[n]*x_re[n] )     33 bits
   c_re   = (acc_re + 2^10) >>> 11                                 22 bits, 4 fraction bits
   c_im   = (acc_im + 2^10) >>> 11

and for each frame ``n``:

.. code-block:: text

   d_re = (x_re[n] << 19) - sum over k of ( c_re*u_re[n] - c_im*u_im[n] )   40 bits
   d_im = (x_im[n] << 19) - sum over k of ( c_re*u_im[n] + c_im*u_re[n] )
   y_re = sat_12((d_re + 2^18) >>> 19)
   y_im = sat_12((d_im + 2^18) >>> 19)

No intermediate overflows at these widths. With all coefficients 0, ``y``
equals ``x``.

Correlation
~~~~~~~~~~~

.. code-block:: text

   P_ij = sum over n of ( y_re_i[n]*y_re_j[n] + y_im_i[n]*y_im_j[n] )   29 bits
   E_j  = P_jj                                                       0 to 2^27

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

For ``E = 0`` the result is ``q = 0``, ``e = 0``. Otherwise let ``L`` be the bit
length of ``E`` (1 to 28) and ``e = ceil(L/2)`` (1 to 14). The mantissa is
``F = E << (16 - 2e)`` when ``2e <= 16`` and ``F = E >> (2e - 16)`` otherwise,
so ``F`` lies in [2^14, 2^16) and ``f = F / 2^16`` in [0.25, 1).

The seed comes from a 32-entry table. When ``F[15]`` is 1 the index is
``16 + F[14:11]`` and the entry covers ``f`` in ``[0.5 + i/32, 0.5 + (i+1)/32)``
for ``i = F[14:11]``. Otherwise the index is ``F[13:10]`` and the entry covers
``[0.25 + i/64, 0.25 + (i+1)/64)``. Each entry is
``floor(2^14 / sqrt(m) + 0.5)``, where ``m`` is the middle of its interval.

Two Newton steps follow, each on unsigned integers. Over every mantissa ``q``
stays below 32768 and ``t`` below 16880, so neither limit below ever acts, and
assertions in the converter hold both facts.

.. code-block:: text

   s = (q*q) >> 14
   t = (F*s) >> 16
   v = 49152 - t, or 0 if t > 49152
   q = min((q*v) >> 15, 65535)

The result stands for ``1/sqrt(E) = q * 2^-(14+e)``.

Pair scaling and lag averages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a pair ``(i, j)`` with lag ``m = j - i``:

.. code-block:: text

   a   = (P_ij * q_i) >>> 14                                    29 bits
   b   = (a * q_j) >>> 14                                       30 bits
   rho = b << (16 - e_i - e_j)   if e_i + e_j <= 16
         b >>> (e_i + e_j - 16)  otherwise                     18 bits, 16 fraction bits

``rho`` is the normalized correlation of the pair. It lies in -81920 to 65543
(-1.25 to just over +1), because the truncations before the left shift matter
at energies below about 64. A pair with a zero energy gives 0 and still counts
in its lag's pair count.

.. code-block:: text

   S_m   = sum of rho over the 32 - m pairs of lag m               24 bits
   A_m   = (S_m * R_m) >>> 20,  R_m = floor(2^20 / (32 - m) + 0.5)
   C     = A_1 + A_2 + ... + A_M                                    16 fraction bits
   value = sat_16((C + 8) >>> 4)                                    12 fraction bits

``R_m`` is 33825, 34953, 36158, 37449, 38836 and 40330 for lags 1 to 6.
M is the LAGS register (reset value 6, which gives the sum of release 1.0). The
register is written only while the engine is idle, so every pixel of a tile is
summed with one M. The sum register simply holds while the averages of lags
above M go by. A sum of fewer averages is smaller in magnitude, so the
saturation of the six-lag sum covers every M.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - components K
     - projector (3 units)
     - correlation (4 lanes)
     - cycles a pixel
   * - 1
     - 512 (read limited)
     - 812
     - 812
   * - 2
     - about 720
     - 812
     - 812
   * - 3
     - about 1,060
     - 812
     - about 1,060

The sustained workload runs K = 2 with ``coh_ready`` high and prints
``FIGURE cycles_per_pixel N``, measured between the first and last coherence
outputs. At four lanes the limit is 820 cycles at K = 1 and 2, which is
122,000 pixels a second at 100 MHz (100,000 at the 82 MHz of releases 1.0 to
2.0), and 1,100 at K = 3. At five and six lanes the limits at K = 1 and 2 are
658 and 549 cycles, and 1,100 at K = 3. Each limit at K = 1 and 2 is 8 cycles
above the lanes' rate, so a single lost round a pixel (16 cycles, 828 at four
lanes) fails it. The testbench holds the block as built, at four lanes, and
does not hold the five- and six-lane limits. A tile takes 1,024 beats at
ingest against 3,248 cycles in the lanes, so samples are held off most of the
time.

The same run gives the windows over which power is measured. It prints
``FIGURE sustained_from_ns`` and ``FIGURE sustained_to_ns`` at the first and the
last coherence output, and ``FIGURE idle_from_ns`` and ``FIGURE idle_to_ns``
around the configuration that precedes the enable write, during which both
clocks run and ``enable`` is clear.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - domain
   * - ``clk``
     - 10.0 ns
     - 50 ns
     - every datapath register and all ten SRAMs
   * - ``ring_clk``
     - 100 ns
     - 50 ns
     - the ring receiver and transmitter and their side of the handshake

The modes are ``func`` and ``shift``. In shift mode the tester drives both
clocks at 20 MHz and holds ``scan_mode`` and ``scan_en`` high. Scan is full
scan with mux-D flip-flops in nine chains, eight on ``clk`` and one on
``ring_clk``. ``scan_en`` drives the test enable of every clock gate.

Register handshake
~~~~~~~~~~~~~~~~~~

A ring request (write flag, address, data) is held in the ring domain and
announced by a toggle. The main domain samples the toggle through three
flip-flops, executes the request when the synchronized toggle differs from its
seen flag, and answers with a held code and read data announced by a toggle
back, which the ring domain samples through three flip-flops. The held fields
have no reset and are stable for at least two cycles of the sampling clock
before their toggle is seen. Their paths into the other domain are bounded to
one ``clk`` period.

Each reset also clears the other domain's side of the handshake. Its assertion
reaches the other domain through a two-stage synchronizer and acts there as a
synchronous clear of the toggle synchronizers, the seen flags and the outgoing
toggle. Because the toggles have one stage more than these reset
synchronizers, the clear always arrives before the toggle change that the reset
causes at its source. A strobe in the other domain therefore never ends
asynchronously, and no register write can be torn. While the ring domain sees
the main domain in reset it answers every request with code 2 and sends
nothing across. A clear that arrives while the ring side waits for an answer
also ends the wait with code 2.

The main domain is reset by ``rst_n`` through ``reset_sync`` (asynchronous
assertion, two-stage release). The ring domain is reset by ``ring_rst_n``
directly, because the ring has no ready signal and a frame that starts on the
first ``ring_clk`` edge after the release must be taken whole. Its release is
timed against ``ring_clk`` with the ring port budget. In scan mode
``reset_sync`` passes ``rst_n`` straight through. The main domain therefore
leaves reset at the second ``clk`` edge after ``rst_n`` rises in functional use,
and as ``rst_n`` rises in scan mode, two edges earlier. The minimum reset lengths
(four ``ring_clk`` cycles each) cover the two-stage synchronizers on both
clocks with a cycle to spare.

Configuration
~~~~~~~~~~~~~

Configuration (``enable``, K, the largest lag M and the coefficients) lives in
the ``clk`` domain and is cleared by ``rst_n``. K resets to 1 and M to 6. K, M
and the coefficients can be written only while the engine is idle, which makes
every tile of a run use one configuration. Clearing ``enable`` stops intake at the next tile boundary, and
the pixels already taken are delivered before ``idle`` rises.

Clock trees
~~~~~~~~~~~

Both clocks enter on the south edge between the middle SRAMs of the south row,
and each drives a tree of plain inverters and buffers (``inv_*`` and ``buf_*``,
drives 2 to 16). ``clk`` reaches every register and SRAM of the main domain
and 360 clock gates. Most gates are clocked ahead of the registers, and their
own subtrees make up the difference. The ``clk0`` gate and the input gate of
each SRAM wrapper are the exception: they stand beside the macro's ``clk0`` pin
and share one leaf (section "Clock gating and power"). ``ring_clk`` has one clock gate.

The clkbuf and clkinv cells are left out because their stages are slower at
the slow corner. When every cell of the built tree is replaced by the clock
cell of nearest drive resistance at ss, on the same wires, the mean insertion
delay of ``clk`` at ss grows from 3.063 to 3.548 ns, the largest from 3.178 to
3.786 ns and the skew from 0.339 to 0.630 ns. On ``ring_clk`` the mean grows
from 1.304 to 1.413 ns. A tree built from clock cells would be sized for them,
so these figures give the cost of the cells and not that of a rebuilt tree.

The figures below are those of the base layout of sign-off 5 in the runs
table (commit ``241b936``). They come from before release 2.0, which adds 64
clock gates and builds the tree again, and in that layout the 296 gates of
``clk`` were clocked 0.6 to 1.1 ns before the mean arrival at the registers at
ss. Parasitics were extracted by the kit's
maximum rules at ss (ss_100C_1v60) and its minimum rules at ff (ff_n40C_1v95).
Arrival times are those of the rising clock edge at the clock pins, without the
5% derates for on-chip variation. The timing checks add these on top, and the
row "latency with derates" shows the range that they give. Insertion delay and
skew count the registers and SRAMs, since the clock gates are early on
purpose. Levels count the buffers, inverters and clock gates between the port
and a register or SRAM. The port registers are those that the ``smp_*``,
``coh_*`` and ``ring_*`` ports reach, or are driven by, through logic alone,
including the registers whose reset ``ring_rst_n`` drives. The slew is the
largest at any pin of the tree, on buffers, inverters, clock gates and clock
pins. The clock report script of the flow (``flow/clock_report.tcl``) measures
every figure from a saved layout and its parasitics.

.. list-table::
   :header-rows: 1
   :widths: 34 19 19 14 14

   * - figure
     - ``clk`` at ss
     - ``clk`` at ff
     - ``ring_clk`` at ss
     - ``ring_clk`` at ff
   * - sinks
     - 12,851
     - 12,851
     - 93
     - 93
   * - registers, clock gates, SRAM clock pins
     - 12,545, 296, 10
     - 12,545, 296, 10
     - 92, 1, 0
     - 92, 1, 0
   * - levels, fewest to most
     - 11 to 14
     - 11 to 14
     - 5 to 6
     - 5 to 6
   * - buffers and inverters
     - 1,430
     - 1,430
     - 17
     - 17
   * - insertion delay, min / mean / max (ns)
     - 2.838 / 3.063 / 3.178
     - 1.069 / 1.153 / 1.197
     - 1.288 / 1.304 / 1.317
     - 0.464 / 0.473 / 0.482
   * - skew (ns)
     - 0.339
     - 0.128
     - 0.030
     - 0.019
   * - arrival at the clock gates (ns)
     - 1.915 to 2.470
     - 0.740 to 0.931
     - 0.588
     - 0.213
   * - port registers
     - 87
     - 87
     - 51
     - 51
   * - skew at the port registers (ns)
     - 0.279
     - 0.103
     - 0.006
     - 0.005
   * - largest distance of a port register from their mean (ns)
     - 0.145
     - 0.056
     - 0.003
     - 0.003
   * - latency with derates, early min to late max (ns)
     - 2.697 to 3.336
     - 1.016 to 1.257
     - 1.223 to 1.383
     - 0.441 to 0.507
   * - largest slew (ns)
     - 0.386
     - 0.168
     - 0.272
     - 0.130
   * - duty cycle at the sinks (%)
     - 49.17 to 52.42
     - 49.63 to 50.64
     - 49.88 to 49.97
     - 49.97 to 50.01

The trees are built from these cells.

.. list-table::
   :header-rows: 1

   * - cell
     - ``clk``
     - ``ring_clk``
   * - sky130_fd_sc_hd__inv_2
     - 62
     - 1
   * - sky130_fd_sc_hd__inv_4
     - 154
     - 0
   * - sky130_fd_sc_hd__inv_6
     - 123
     - 0
   * - sky130_fd_sc_hd__inv_8
     - 366
     - 0
   * - sky130_fd_sc_hd__inv_12
     - 102
     - 2
   * - sky130_fd_sc_hd__inv_16
     - 23
     - 5
   * - sky130_fd_sc_hd__buf_2
     - 26
     - 0
   * - sky130_fd_sc_hd__buf_4
     - 42
     - 0
   * - sky130_fd_sc_hd__buf_6
     - 244
     - 0
   * - sky130_fd_sc_hd__buf_8
     - 49
     - 0
   * - sky130_fd_sc_hd__buf_12
     - 172
     - 7
   * - sky130_fd_sc_hd__buf_16
     - 67
     - 2
   * - total
     - 1,430
     - 17

The rise and fall delays of the tree differ, so the high phase at a sink is
not exactly half the period. At ss the high phase of ``clk`` lies between 5.996
and 6.392 ns, and the narrowest low phase is 5.803 ns, at a coefficient
register behind its word's clock gate. The largest minimum pulse width that
the Liberty data give for a ``clk`` sink is 0.978 ns, at the SRAM clock pins.
It comes from the SRAM's typical-only Liberty, so it is an estimate. The
flip-flops and clock gates need less. With the derates, the timer's worst
pulse-width slack at ss is 5.042 ns on ``clk`` (low phase at an SRAM) and
49.440 ns on ``ring_clk`` (low phase, against 0.586 ns). Every register, SRAM
and clock-gate clock pin is checked. The clock gates are checked on their low
phase only, because their Liberty data give no limit for the high phase.

Clock gating and power
----------------------

Release 2.0 stops the clocks of the SRAMs and of the datapath registers in the
cycles where they would load nothing new, to bring down the block's power while
imaging and while idle. The function, the cycles a pixel, the ports and the
outline are those of release 1.1. Every gate is a ``clock_gate``
(sky130_fd_sc_hd__sdlclkp_2, a latch-based gate) with ``scan_en`` on its test
enable, so every gate is open in shift mode. Gated registers stay in their scan chains.

SRAM clocks
~~~~~~~~~~~

Each ``sram_512x32`` wrapper drives its macro and its own registers through
three gates on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - gate
     - enable
     - clocks
   * - ``u_macro_gate``
     - ``!select_n``
     - the macro's ``clk0``
   * - ``u_input_gate``
     - ``request || !select_n``
     - ``select_n``, ``write_n``, ``address_q``, ``write_data_q``,
       ``read_issued``
   * - ``u_capture_gate``
     - ``read_capture``
     - ``read_data``

``select_n`` is the registered request, and its flop drives ``csb0``. Taking
the macro's enable from that flop, and not from ``request``, lets the gate pass
exactly the rising edges at which the macro samples ``csb0`` low, each with the
whole high phase after it, so the access on the following falling edge still
happens. The wrapper must keep this rule:

   Every rising edge of ``clk0`` comes with ``csb0`` low, and no ``clk`` edge
   at which ``csb0`` is low is kept from ``clk0``.

The input registers also have to load at the edge that ends a request and sets
``csb0`` high again, which is why their enable includes ``!select_n``. While
their gate is shut ``select_n`` is already high and ``read_issued`` low, so a
skipped load would change nothing that the macro sees. ``read_capture`` stays
on the free clock, because it is the enable of the capture gate. With
``clk0`` stopped, ``dout0`` holds the last word read until the next access.

Take a single read requested in cycle ``c``. The input gate passes the edges at
the end of cycles ``c`` and ``c + 1``, ``clk0`` rises only at the end of cycle
``c + 1``, where the macro samples the read, and the capture gate passes the
edge at the end of cycle ``c + 2``. The timing of "Ensemble buffer" is
unchanged.

The rule is checked in two ways. ``rtl/checks/sram_clock_rule.sv`` is bound
into every wrapper (it is not synthesized), and ``make check-sram-clock`` runs
all twelve runs of the testbench on the RTL with it. ``make prove-sram-clock``
proves the rule for all inputs on one wrapper with ``scan_en`` low
(``scripts/sram_clock.sby``). Two planted wrappers must fail both checks
(``make check-sram-clock-bad`` and ``make prove-sram-clock-bad``): one whose
``clk0`` gate drops every access to address 0, and one whose ``clk0`` gate
opens on the input enable and so passes the edge that ends a request.

The gate in front of ``clk0`` delays the macro's clock by a gate's delay, about
as much as the hold margin that the macro inputs had at ff before gating (run
record "SRAM derates from the kit's flip-flops"). We keep that margin by
structure. The input registers run on a
gate of the same cell, and the layout fixes the wrapper's gates side by side in
front of the macro's ``clk0`` pin before global placement. The tree builder
drives the input gate early, to balance the registers behind it, and would
drive the ``clk0`` gate as a plain sink, so after the tree the flow moves the
``clk0`` gate onto the input gate's leaf. The macro's clock then leads its
input registers by their own branch. Hold into the macros
at ff with the derived SRAM derates must be at least +0.05 ns. The SRAM margin
run (``make sram-margin`` on the base, ``make sram-margin-eco`` on the revision)
fails below that and lists each macro's ``clk0`` against its input registers'
clock at ss and ff. Its planted case in ``make sram-margin-bad`` slows one
``clk0`` gate by 0.3 ns.

Datapath gates
~~~~~~~~~~~~~~

Release 2.0 adds 34 gates to the datapath, on registers that load on few of the
edges. Every enable is either the exact load condition, or a wider one under
which an extra load holds a value that nothing reads. The pipeline tags, for
example, are read only under their valid bits, which stay on the free clock.
An enable stuck at 1 therefore changes only the power.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - module
     - gates
     - registers, and when their gate is open
   * - ``cfpd_projector_unit``
     - 6 each
     - pipeline tags, while the unit is active or a valid bit is set in its
       first stages; operands and coefficient word, with an operation in
       the last lead stage; products, with an operation in the first datapath
       stage; the two copies of the original sample, at the first operation of
       each subtraction frame; write address and data, at a filtered sample
   * - ``cfpd_projector``
     - 2
     - filtered write address and data, with a unit's write; commit pixel,
       with the last write of a pixel
   * - ``cfpd_ingest``
     - 1
     - read data select, while an ensemble read is requested or under way
   * - ``cfpd_correlator``
     - 1
     - read tags, write frame and write data, while a slot loads or a read tag
       is valid
   * - ``cfpd_window``
     - 1
     - frame selects of the slots, while a round runs or a sum waits for
       lane 0, which covers every round start
   * - ``cfpd_correlator_schedule``
     - 4
     - next slots of each lane, while that lane is the next to fill
   * - ``cfpd_normalizer``
     - 4
     - operand, partial product and product stages of the scaling
       multiplier, each while an operation enters it; ``rho``, at the second
       multiplication of a pair
   * - ``cfpd_rsqrt``
     - 3
     - partial products on the even steps, the factor on the odd steps below
       12, the scale at the seed and at step 7

Each lane's existing pipeline gate now also shuts while no frame token is in
the lane's pipeline, and the schedule's frame count holds between rounds
(it moves only at a round start and while a round runs with no lane waiting),
so the frame selects stop while the engine is idle.

A few groups are never gated:

* the synchronizer chains (``sync_cell``) and the reset synchronizers
  (``reset_sync``),
* the ring domain and the registers of the register handshake on both sides,
* every port register of the ``smp_*``, ``coh_*`` and ``ring_*`` ports.

A load enable on a handshake register would bypass the synchronous clear that
a reset of the other domain sends, and a stale toggle could then replay a write
or complete a read with stale data. An enable derived from a synchronizer's
input would put an asynchronous signal into a gate's latch, and a reset
synchronizer behind a gate whose enable is held in reset would never release.
A gate in front of a port register adds its delay to that register's clock,
against the skew limit at the port registers, and the revision's frozen clock
tree cannot make up for it.

Power
~~~~~

Power is measured at tt by the sign-off power check, with the activity of the
``workload`` run over the two windows that it prints (section "Throughput"):
sustained imaging from the first to the last coherence output, and idle while
the configuration is written through the ring before the enable write. The
figure ``power_mw`` holds the block's own Liberty estimate plus 5 mW for each
of the ten SRAMs (50 mW), the allowance of the IR budget.

.. list-table::
   :header-rows: 1

   * - window
     - ``power_mw``
     - block's own estimate
   * - sustained imaging
     - at most 120 mW (105 mW at 82 MHz)
     - at most 70 mW (55 mW at 82 MHz)
   * - idle
     - at most 70 mW
     - at most 20 mW

Gating alone was estimated to fall just short of the sustained goal. After
setup repair behind the clock tree, the layout therefore runs a repair pass
that hands slack beyond 0.3 ns back as smaller cells and fewer buffers. The port buffers and the SRAM interface
cells stay out of that pass, since they carry the port budgets and the margins
at the macros, and hold is repaired again in both modes after it.

Four sign-off configurations cover the power of both revisions.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - configuration
     - run
     - power goal
   * - ``cfpd_hs``
     - whole sign-off of the base, sustained window
     - sustained
   * - ``cfpd_hs_idle``
     - whole sign-off of the base, idle window
     - idle
   * - ``cfpd_eco_hs``
     - whole sign-off of the revision, sustained window
     - sustained
   * - ``cfpd_eco_hs_idle``
     - power and IR checks of the revision, idle window
     - none, the figure is recorded

The idle run of the base is a whole sign-off, because its limits include the
base's goals on throughput and outline, which only a whole run measures. The
revision differs from the base at idle only by its port cells, so its idle
figure is recorded without a goal.

Floorplan
---------

The outline is a 3:2 rectangle sized at RTL freeze for 48% utilization,
counting standard cells (with their scan twins), taps and macros over the core.
Its figures are fixed in the flow's settings, together with the ten SRAM
corners and the pin rows, so a later netlist change moves no macro or pin.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 3,329.48 by 2,230.4 um (7.426 mm2, aspect 1.493)
   * - core
     - (10.12, 10.88) to (3,319.36, 2,219.52) um, 3,309.24 by 2,208.64 um
   * - standard cells with scan twins
     - 585,241 um2
   * - ten SRAMs (683.1 by 416.54 um each)
     - 2,845,385 um2, 39% of the core
   * - taps (0.46 um every 14 um of each row, both sides)
     - 1.6% of the rows outside the SRAMs

The core area follows from (cells + SRAMs x (1 - tap share)) / (0.48 - tap
share), which is 7.31 mm2, and a 3:2 rectangle of that area on the site and row
grid is 3,309.24 by 2,208.64 um. A 10 um margin gives the die. With the fixed
core the floorplan step reports a starting utilization of 47.9%, and the
floorplan check reports the utilization of each saved step (48.9% placed).

.. code-block:: text

   north   E0(MY) E1(R0)   E2(MY) E3(R0)        | east column
           ----------------------------------------+ (coh_* pins,
   west    projector  registers   F0(MY) F1(R0)    |  north part)
   smp_*              correlator, normalizer       |
           ----------------------------------------+
   south   E4(R180) E5(MX)  E6(R180) E7(MX)        | ring, scan, resets
                     clk, ring_clk between E5, E6

The ensemble halves form a north row (``u_ens0`` to ``u_ens3``) and a south row
(``u_ens4`` to ``u_ens7``), with their port-0 pins facing the band between them.
Port 0's pins lie on one long edge and one short edge near a corner, so each
pair is mirrored about a 60 um channel that both pairs' short-edge pins share,
and the pairs stand 40 um apart. The columns start 20 um in from the west core
edge, which leaves an east column of about 397 um free of macros. The rows stand
20 um in from the north and south core edges, because the unused port's
``clk1`` and ``addr1[1:0]`` pins lie on the far long edge and need room for
their tie cells and for full rows with taps. Each row's top edge sits 0.8 um
above a multiple of 6.9 um, where the macro pins meet the routing tracks. The
filtered SRAMs (``u_flt0`` in MY, ``u_flt1`` in R0) stand in the middle of the
1,335 um band, under the two eastern ensemble columns, with at least 150 um of
rows above and below them. Every macro has a 3 um halo.

Each SRAM's input registers and read-capture registers are placed in the rows
at its port-0 pins before global placement, and its wrapper's three clock gates
side by side in front of ``clk0``. Read data appears about 0.5 ns after
the falling edge and leaves half a period, and ``dout0`` may drive 27.6 fF at
most, so the capture registers stand within 18 um of their pins (12.5 um on
median) and load each ``dout0`` with at most 4.9 fF.

Samples enter on the west edge, level with the band's middle, on met3. The
coherence port leaves on the east edge level with the north row, on met3. The
ring, scan and reset pins sit on the south edge under the east column, and the
two clocks enter from the south edge in the gap between the middle SRAMs of the
south row, on met2. The west and east pins stand 2.72 um apart, the south pins
14.26 um and the two clocks 20.24 um, every pin on a routing track.

The coherence output unit (its port and skid registers and their logic) is kept
in a region of the macro-free north-east corner, from (3,170, 2,000) to
(3,310, 2,210) um. That corner lies between the base's east pins (y from 1,942
um) and the revision's north pins (x about 3,210 um), so ``coh_ready`` and the
outputs are short reaches in both revisions, and the normalizer's result
travels to the skid register from a register of its own. Without the region
the placer pulled these registers toward the normalizer, about 1.2 mm from the
pins.

Signals route on met1 to met4. The grid has met1 rails, met4 stripes 1.6 um wide
every 54.28 um and met5 straps 3.2 um wide every 54.4 um that run the full
width of the die, with the supply pins on met5. Each SRAM keeps its own met4
ring, which the met5 straps cross and join. The chip grid feeds the straps at
their east and west ends, and the IR-drop analysis uses those feed points. It
counts 5 mW for each SRAM on top of the macro's own Liberty power, so the
figure is conservative.

RTL freeze
----------

The RTL is frozen at commit ``cdbcc95``, after the first full pass to GDS and
sign-off showed no change that the RTL must make. At freeze the synthesized
netlist has 42,987 cells (12,637 registers) and 3,351,563 um2 of cell area, of
which 506,178 um2 are standard cells and 2,845,385 um2 the ten SRAMs. The
outline of the floorplan section was derived from this netlist and is fixed
from then on. Any later RTL change needs a reason from a report, a review or a
failing test, named in its commit. Release 2.0 changes the RTL to gate clocks
for power (section "Clock gating and power") inside the same outline. Its
netlist has 42,713 cells (12,640 registers and 361 clock gates), against 42,862
in release 1.1.

Release 3.0, the 100 MHz grade, keeps the release 2.0 RTL. Synthesized for the
10.0 ns period, the netlist has 46,863 cells (the same 12,640 registers) and
522,174 um2 of standard cells, 3.5% more area than at 12.195 ns, because
synthesis picks faster adders and stronger cells. Placed, that netlist meets
10.0 ns at ss by +0.64 ns before the clock tree, and the multiplier and
accumulate groups that a 10.0 ns reading of the release 2.0 layout counted as
failing all have positive slack (runs record "Release 3.0: 100 MHz speed
grade"). No stage is added, so the pipeline, every cycle count of the
throughput and queue-depth sections and the queue's overflow assertion stand as
they are.

Unit interfaces
---------------

All units run on ``clk`` and are reset by the synchronized ``rst_n``
(asynchronous, active low). Handshakes inside the block follow the valid/ready
rule of the ports.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - signal
     - from
     - meaning
   * - ``ens_valid``
     - ingest
     - the half at the read pointer holds a complete tile
   * - ``ens_tile[13:0]``
     - ingest
     - that tile's number
   * - ``ens_release``
     - projector
     - one-cycle pulse: the projector has read the whole half
   * - ``ens_rd_en[1:0]``
     - projector
     - read request on port 0 (even elements) and port 1 (odd elements)
   * - ``ens_rd_addr[1:0][9:0]``
     - projector
     - ``{p[1:0], e[4:1], f[3:0]}`` for each port
   * - ``ens_rd_data[1:0][23:0]``
     - ingest
     - read data, valid three cycles after the request
   * - ``flt_free``
     - correlator
     - the filtered buffer at the write pointer may be written
   * - ``flt_wr_en``, ``flt_wr_addr[8:0]``, ``flt_wr_data[23:0]``
     - projector
     - one filtered sample, at ``{e[4:0], f[3:0]}``
   * - ``flt_commit``, ``flt_commit_pixel[15:0]``
     - projector
     - one-cycle pulse after the last write of a pixel, with its index
   * - ``sum_valid``, ``sum_ready``
     - correlator, normalizer
     - one finished sum, in issue order
   * - ``sum_value[28:0]``, ``sum_lower[4:0]``, ``sum_upper[4:0]``
     - correlator
     - the sum and its elements (equal for an energy)
   * - ``sum_last``, ``sum_pixel[15:0]``
     - correlator
     - the last sum of the pixel, and the pixel index
   * - ``res_valid``, ``res_ready``, ``res_value[15:0]``, ``res_pixel[15:0]``
     - normalizer, output
     - one coherence value
   * - ``busy``
     - every unit
     - the unit holds or processes data that has not left the block

Verification
------------

The reference model in ``model/`` computes every step of "Arithmetic" for any
tile and configuration. It writes the test cases in ``tests/cases/`` that the
testbench reads: the sample beats with their markers, the configuration and the
expected coherence values with their pixel indices. The testbench in ``tb/``
checks every output against them, in order, and its own scoreboard checks the
handshake rules, the register behaviour and the resets of "Interface of the
coherence engine". The cases in ``tests/cases/lags/`` hold the expected values
of one stream at M = 1 to 5, and the ``lags`` run sets M between tiles to each
value from 1 to 6 in turn.

Four of the thirty mutants drawn over all modules survived the testbench. One
of them is now caught by a check of the ``resets`` run, and the other three are
proved equivalent to the RTL at the ports of the module that holds them. With
the LAGS register the draw gives the same three survivors, and their proofs
hold on the changed RTL as well.
``make prove-mutants`` runs the proofs, and ``make prove-mutants-bad`` shows
each of them refusing a planted change that a port can see.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - mutant
     - result
     - reason
   * - ingest: the tile-number gate of half 0 also loads on tile starts into
       half 1
     - equivalent, proof ``ingest_tile_gate`` (k-induction on smtbmc with z3,
       depth 6, 3 s)
     - A tile can start in half 1 only while half 1 is free, and by then the
       projector has taken the number of half 0. If it was idle when half 0
       filled, it takes the number in the next cycle, the first one in which
       a tile start can follow. If it was busy with half 1, it takes the
       number one cycle after releasing half 1, a cycle before ingest can take
       a beat for it. The proof compares ``cfpd`` with every unit but ingest
       and the projector's control cut out, and checks the order of the
       halves along with it.
   * - normalizer: bit 4 of the product exponent inverted
     - equivalent, proof ``normalizer_exponent`` (k-induction on smtbmc with
       z3, depth 20, 80 to 100 s)
     - The exponent passes that register twice, once after each
       multiplication, so the two inversions cancel modulo 32, and the
       exponent is read nowhere else. The proof holds ``scan_en`` low as in
       functional use. With it high the lag totals would also load the unused
       products and show the mutant.
   * - reset synchronizer: the scan bypass select inverted
     - caught by ``test=resets``
     - The run stops ``clk`` before ``rst_n`` rises and counts the ``clk``
       edges that a register read then needs, in functional use and in scan
       mode (9 and 7). It demands two fewer in scan mode, and the mutant gives
       7 and 9.
   * - ring: ``state == WAIT`` also true in the send state when an answer
       toggles
     - equivalent under the reset rules of the interface, proof
       ``ring_answer_seen`` (abc pdr, a lemma proved on the RTL and then
       assumed, about one minute)
     - The answer toggle moves in the send state only after a main reset,
       whose synchronous clear reaches the seen flag one ``ring_clk`` edge
       first. The proof compares ``cfpd_ring`` with the main side of the
       handshake (``reset_sync``, ``cfpd_registers``) around it, each reset
       low for four ``ring_clk`` edges and two ``clk`` edges to each
       ``ring_clk`` edge. A main reset too short for the ring to see would let
       the toggle move unseen. The lemma, that in the send state with the main
       domain running no answer is pending, is proved first on the RTL alone
       in the same surroundings; the comparison then assumes it.

Every proof starts both copies from all zeros and then takes any inputs, so
resets may come at any time, within the rules above for the ring. The units that a proof cuts out give both copies
the same free outputs and have their inputs compared, and every signal of the
same name must agree in the two copies except those that the mutant itself
changes. A proof that ends without a verdict within 20 minutes fails.

The clock gates of release 2.0 add enables whose stuck mutants change only the
power, which no run of the testbench can see. On the release 2.0 RTL the
sign-off command's mutants check caught 27 of the 30 mutants over all modules
and 19 of the 20 in control logic. The survivors were the ingest tile-number
gate and the ring's ``state == WAIT`` compare, whose proofs are above, the lost
reset of ``stage_component`` in a projector unit, and the term
``|stage_valid[1:0]`` of the projector unit's pipeline gate enable stuck at 1,
which the command's own proof left undecided. The last two are answered by
mutant proof cases of their own in ``tests/cases/mutants/``, run by ``make
prove-mutants`` like the others.
