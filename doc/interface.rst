Interface of the coherence engine
=================================

The block ``cfpd`` takes focused I/Q samples from the delay stage, one tile of
four pixels at a time, and returns one 16-bit coherence value for every pixel.
It is configured through a serial register ring on its own clock. This page
gives what is seen at the ports and registers. The computation itself is in the
specification (section "Arithmetic").

Ports
-----

Every functional input reaches only flip-flop inputs, and every functional
output leaves a flip-flop, so no path runs from an input to an output.
``coh_ready`` is the one input with logic behind it: it drives the load enables
of the output registers and the skid buffer, because registering it first
would lose or repeat a value under the valid/ready rule.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - edge
     - meaning
   * - ``clk``
     - in
     - south
     - main clock, 100 MHz (10.0 ns) in release 3.0, 82 MHz (12.195 ns)
       before
   * - ``rst_n``
     - in
     - south
     - main reset, active low, asserted asynchronously
   * - ``smp_valid``
     - in
     - west
     - a sample beat is offered
   * - ``smp_ready``
     - out
     - west
     - the block takes the beat at this edge
   * - ``smp_data[47:0]``
     - in
     - west
     - two samples: even element in 23:0, odd element in 47:24, I above Q
   * - ``smp_frame_start``
     - in
     - west
     - first beat of a frame
   * - ``smp_tile_start``
     - in
     - west
     - first beat of a tile (also carries ``smp_frame_start``)
   * - ``coh_valid``
     - out
     - east
     - a coherence value is offered
   * - ``coh_ready``
     - in
     - east
     - the receiver takes it at this edge
   * - ``coh_value[15:0]``
     - out
     - east
     - coherence, signed, 12 fraction bits
   * - ``coh_pixel[15:0]``
     - out
     - east
     - pixel index: tile number in 15:2, pixel within the tile in 1:0
   * - ``ring_clk``
     - in
     - south
     - register ring clock, 10 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - south
     - ring reset, active low, asserted asynchronously, released on ``ring_clk``
   * - ``ring_in``
     - in
     - south
     - serial requests, sampled on the rising edge of ``ring_clk``
   * - ``ring_out``
     - out
     - south
     - serial responses, launched on the rising edge of ``ring_clk``
   * - ``scan_en``
     - in
     - south
     - scan shift enable (0 in functional use)
   * - ``scan_mode``
     - in
     - south
     - test mode, takes the resets straight from the pins (0 in functional use)
   * - ``scan_in[8:0]``
     - in
     - south
     - scan chain inputs (chain 8 is on ``ring_clk``)
   * - ``scan_out[8:0]``
     - out
     - south
     - scan chain outputs

Both handshakes follow the usual valid/ready rule. A transfer happens at a
rising edge of ``clk`` where valid and ready are both high. Once ``coh_valid``
is high, it and the data stay unchanged until the transfer. ``smp_ready`` may
fall without a transfer, and the source may change or withdraw an offered beat
at any time.

Sample stream
-------------

A sample is 24 bits: I in bits 23:12 and Q in bits 11:0, both two's complement.
A tile is 1,024 beats in the order frame (0 to 15), then pixel (0 to 3), then
beat (0 to 15). Beat ``b`` of a pixel carries elements ``2b`` (bits 23:0) and
``2b+1`` (bits 47:24). So ``smp_frame_start`` is high on beats 0, 64, 128 and
so on of a tile, and ``smp_tile_start`` on beat 0 only. Gaps between beats and
between tiles are free.

Markers are checked on every beat that is taken. A beat is a tile start when
both markers are high.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - beat taken
     - outcome
   * - tile start, no tile in progress
     - a new tile begins with this beat
   * - tile start, tile in progress
     - the partial tile is dropped, ``marker_error`` is set, a new tile begins
       with this beat
   * - no tile start, no tile in progress
     - the beat is discarded, ``marker_error`` is set
   * - ``smp_tile_start`` alone, tile in progress
     - the partial tile and the beat are dropped, ``marker_error`` is set
   * - within a tile, ``smp_frame_start`` not equal to (beat number mod 64 = 0)
     - the partial tile and the beat are dropped, ``marker_error`` is set
   * - within a tile, markers correct
     - the beat is stored; the 1,024th completes the tile

Every tile start takes the next tile number, whether or not its tile is
completed later, so a dropped tile leaves a gap in ``coh_pixel``. The number
counts from 0 at the first tile start after ``enable`` changes from 0 to 1,
and wraps after 16,383. A completed tile delivers its four pixels in order.

While ``enable`` is clear, a tile start within a tile in progress drops the
partial tile, sets ``marker_error`` and is itself discarded without taking a
number, and intake stops there.

``smp_ready`` is low while ``rst_n`` (or its synchronized release) holds the
main domain in reset, while no ensemble half is free for a new tile, and while
``enable`` is clear and no tile is in progress. When ``enable`` is cleared in
the middle of a tile, the tile is still taken whole.

``smp_ready`` comes from a flip-flop and cannot see the beat that may be taken
in the same cycle, so it is cautious. While the next beat would complete the
tile and the other half is full, it is high only every other cycle, because
that beat leaves no half free. Inside a tile with ``enable`` clear it is high
every other cycle, because any beat might end the tile. A clean stream is taken
at one beat a cycle up to the end of each tile.

Coherence output
----------------

One value leaves for each pixel of each completed tile, in pixel order. A low
``coh_ready`` stalls the engine back to ``smp_ready``, and no value is lost.
The value is a signed 16-bit number with 12 fraction bits (range -6 to +6).

Register ring
-------------

The ring master sends a request frame on ``ring_in`` and the block answers with
a response frame on ``ring_out``. Both lines idle low and send the most
significant bit first, one bit for each rising edge of ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - frame
     - bits
     - fields in order
   * - request
     - 42
     - start (1), write (1 for a write), address (8), data (32, any value for
       a read)
   * - response
     - 35
     - start (1), code (2), data (32, the register for a read, 0 for a write)

The response's start bit comes at most 8 ``ring_clk`` edges after the edge
that took the last request bit (5 is typical). ``ring_in`` is not sampled
while a request is answered: it is sampled again from the first ``ring_clk``
edge after the one that launched the last response bit, and the master's next
start bit may come from that edge on, and not before. A response never comes
without a request.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - code
     - meaning
   * - 0
     - done
   * - 1
     - refused: the write was not applied (read-only or unmapped address, a
       locked register while the engine is not idle, a component count of 0,
       or a largest lag of 0 or 7); a read of an unmapped address returns data
       0 with this code
   * - 2
     - the main domain is in reset: the request was dropped, and data is 0

Registers
---------

Registers are 32 bits wide. Unused bits read as 0 and are ignored on a write.
``rst_n`` sets every register to its reset value, and ``ring_rst_n`` changes
none of them.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 12 46

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CONTROL
     - rw
     - 0
     - bit 0 ``enable``: take tiles while set
   * - 0x01
     - COMPONENTS
     - rw, locked
     - 1
     - bits 1:0 number of tissue components K, 1 to 3
   * - 0x02
     - STATUS
     - ro, w1c
     - 0x1
     - bit 0 ``idle`` (read-only), bit 1 ``marker_error``, bit 2
       ``config_refused``
   * - 0x03
     - LAGS
     - rw, locked
     - 6
     - bits 2:0 largest lag M, 1 to 6: the coherence value sums the lag
       averages of lags 1 to M
   * - 0x40 + 16k + n
     - COEFFICIENT
     - rw, locked
     - 0
     - element n (0 to 15) of singular vector k (0 to 2): real part in bits
       31:16, imaginary part in bits 15:0, each signed with 15 fraction bits

``idle`` is set when ``enable`` is clear and every pixel of every tile that was
taken has left on the coherence port, with no tile in progress. Locked
registers take a write only while ``idle`` is set. A refused write leaves the
register unchanged, sets ``config_refused`` and answers code 1. A write of 0 to
COMPONENTS, a write of 0 or 7 in bits 2:0 of LAGS, and a write to an unmapped
or read-only address, are refused in the same way. Only bits 2:0 of a LAGS
write are looked at, so 0x0000000B sets M to 3. A read of an unmapped address
answers code 1 with data 0 and sets no flag. A write to STATUS is always taken
(code 0), and its bit 0 is ignored. Writing 1 to bit 1 or bit 2 of STATUS
clears that flag. Writes to CONTROL are always taken. STATUS follows the engine
within two ``clk`` cycles.

After reset K is 1, M is 6 and every coefficient is 0, so an engine that is
enabled without configuration passes its samples through the projector
unchanged and sums all six lags.

Addresses 0x04 to 0x3F and 0x70 to 0xFF are unmapped. Release 1.0 had no
LAGS register: address 0x03 was unmapped there, a read answered code 1 with
data 0 and a write was refused. A master can read 0x03 to tell the releases
apart.

Requests to one address are executed in the order the master sends them, since
only one request is outstanding at a time. A flag that is set by the engine in
the same cycle as a write clears it stays set.

Resets
------

The two resets are independent. Either may be asserted at any time, and each
must be held for its minimum length with both clocks running. ``ring_clk`` may
stop at any time outside a reset.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - reset
     - minimum low time
     - what it does
   * - ``rst_n``
     - 4 ``ring_clk`` cycles (400 ns)
     - clears the whole main domain: configuration, sample intake, the
       pipeline and the output. Ensemble and filtered data in the SRAMs are
       not cleared but are never read again. The ring side of the register
       handshake is cleared too, and a request that is waiting for its answer
       is answered with code 2.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (400 ns)
     - clears the ring domain (receiver, response, ``ring_out`` low) and the
       main domain's side of the register handshake. Configuration and the
       pipeline keep running.

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``clk``, so ``smp_ready`` is low at the first three ``clk``
edges after the release and can rise after that. The ring side sees the
release through two stages on ``ring_clk``: a request whose last bit is taken
up to the second ``ring_clk`` edge after ``rst_n`` rises may still be answered
with code 2, and is then dropped.

``ring_rst_n`` must be released on a rising edge of ``ring_clk`` within the
ring port budget. A request frame whose start bit comes on the first
``ring_clk`` edge after the release is taken whole.

A reset of one domain never tears a register write in the other. A request
that the main domain had already seen before ``ring_rst_n`` reached it is
executed whole, and one that it had not seen is dropped. The master must send
again any request whose response it did not receive. A request is never
executed twice, and a read never completes with stale data. A re-sent write
acts again, so a master reads STATUS before it re-sends a clear.

In scan mode (``scan_mode`` high) both resets reach their flip-flops straight
from the pins.

Clock gating
------------

Release 2.0 gates clocks inside the block and changes nothing at the ports.
The pins, the port timing, the register map and every value and handshake
described above are those of release 1.1.

Each SRAM's ``clk0`` toggles only in the cycles in which its port 0 is
accessed. Between accesses the macro's input pins hold their last values with
``csb0`` high, and ``dout0`` holds the last word read. A power or IR analysis
at chip level should therefore take the macros' clock activity from simulation
rather than assume a ``clk0`` edge in every cycle. In shift mode every clock gate is open,
as before. The power figures of both revisions are in the integration notes
(section "Power").
