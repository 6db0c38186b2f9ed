`timescale 1ns/1ps

// Four-state check that no control signal of cfpd is unknown after reset
module cfpd_xprop_tb;

  localparam real CLK_PERIOD_NS = 10.0;
  localparam real RING_PERIOD_NS = 100.0;
  localparam real RING_INPUT_DELAY_NS = 5.0;
  localparam real RESET_MIN_NS = 400.0;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_OUTPUTS = 64;
  localparam int CYCLE_LIMIT = 20000;
  localparam int ERROR_LIMIT = 20;

  // Clocks
  // ring_clk rises at 50 ns and every 100 ns after, so that a reset asserted just after one
  // rising edge and released just after the fourth one is low for exactly the minimum.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = !clk;
  always #(RING_PERIOD_NS / 2.0) ring_clk = !ring_clk;

  // Design under test
  logic        rst_n;
  logic        ring_rst_n;
  logic        smp_valid;
  logic [47:0] smp_data;
  logic        smp_frame_start;
  logic        smp_tile_start;
  logic        coh_ready;
  logic        ring_in;
  logic        scan_en;
  logic        scan_mode;
  logic [8:0]  scan_in;
  wire         smp_ready;
  wire         coh_valid;
  wire  [15:0] coh_value;
  wire  [15:0] coh_pixel;
  wire         ring_out;
  wire  [8:0]  scan_out;

  cfpd dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_data        (smp_data),
    .smp_frame_start (smp_frame_start),
    .smp_tile_start  (smp_tile_start),
    .coh_valid       (coh_valid),
    .coh_ready       (coh_ready),
    .coh_value       (coh_value),
    .coh_pixel       (coh_pixel),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Errors
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("xprop: %s", message);
      $error("%s", message);
    end
  endfunction

  // Watched signals
  // The ports are watched in every run. A netlist has lost the names of the unit handshakes, so
  // they are watched in the RTL only.
  bit watching = 1'b0;
  longint cycle = 0;
  longint watched_edges = 0;

`define WATCH(signal) watch(`"signal`", $bits(signal), 32'(signal))

  // Each signal is reported at its first unknown value and counted after that
  int unknown_edges[string];

  function automatic void watch(input string name, input int width, input logic [31:0] value);
    string bits = "";

    if ($isunknown(value)) begin
      if (!unknown_edges.exists(name)) begin
        unknown_edges[name] = 0;
        for (int index = width - 1; index >= 0; index--) begin
          bits = {bits, $sformatf("%b", value[index])};
        end
        fail($sformatf("%s is %s at %0.1f ns, in cycle %0d", name, bits, $realtime, cycle));
      end
      unknown_edges[name]++;
    end
  endfunction

  // Values are taken at the falling edge of clk, where they hold what the next rising edge sees,
  // so that a netlist without delays gives no race with its own flip-flops.
  always @(negedge clk) begin
    if (watching) begin
      watched_edges++;
      `WATCH(smp_ready);
      `WATCH(coh_valid);
      `WATCH(ring_out);
      `WATCH(scan_out);
`ifndef NETLIST
      `WATCH(dut.ens_valid);
      `WATCH(dut.ens_release);
      `WATCH(dut.ens_rd_en);
      `WATCH(dut.flt_free);
      `WATCH(dut.flt_wr_en);
      `WATCH(dut.flt_commit);
      `WATCH(dut.sum_valid);
      `WATCH(dut.sum_ready);
      `WATCH(dut.sum_last);
      `WATCH(dut.res_valid);
      `WATCH(dut.res_ready);
      `WATCH(dut.ingest_busy);
      `WATCH(dut.projector_busy);
      `WATCH(dut.correlator_busy);
      `WATCH(dut.normalizer_busy);
      `WATCH(dut.output_busy);
      `WATCH(dut.idle);
      `WATCH(dut.enable);
      `WATCH(dut.request_toggle);
      `WATCH(dut.answer_toggle);
      `WATCH(dut.u_projector.unit_ready);
      `WATCH(dut.u_projector.unit_busy);
      `WATCH(dut.u_correlator.tag_valid);
      `WATCH(dut.u_correlator.frame_valid);
      `WATCH(dut.u_correlator.hold_valid);
      `WATCH(dut.u_normalizer.converter_energy_valid);
      `WATCH(dut.u_normalizer.converter_energy_ready);
      `WATCH(dut.u_normalizer.converter_result_valid);
      `WATCH(dut.u_normalizer.converter_result_ready);
      `WATCH(dut.u_normalizer.head_valid);
      `WATCH(dut.u_normalizer.head_ready);
      `WATCH(dut.u_normalizer.rho_valid);
      `WATCH(dut.u_normalizer.totals_ready);
      `WATCH(dut.u_output.skid_valid);
`endif
    end
  end

  always @(negedge ring_clk) begin
    if (watching) begin
      watch("ring_out at ring_clk", 1, 32'(ring_out));
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Test case
  string       case_folder;
  logic [31:0] counts[2];
  logic [49:0] beats[MAX_BEATS];
  logic [31:0] expected[MAX_OUTPUTS];
  int          beat_count;
  int          output_count;

  task automatic load_case();
    if (!$value$plusargs("case=%s", case_folder)) begin
      case_folder = "tests/cases/passthrough";
    end
    $readmemh({case_folder, "/count.hex"}, counts);
    if ($isunknown({counts[0], counts[1]}) || counts[0] > MAX_BEATS || counts[1] > MAX_OUTPUTS) begin
      $fatal(1, "%s/count.hex is missing or out of range", case_folder);
    end
    beat_count = int'(counts[0]);
    output_count = int'(counts[1]);
    $readmemh({case_folder, "/beats.hex"}, beats, 0, beat_count - 1);
    $readmemh({case_folder, "/expected.hex"}, expected, 0, output_count - 1);
    if ($isunknown(beats[beat_count - 1]) || $isunknown(expected[output_count - 1])) begin
      $fatal(1, "%s holds fewer beats or outputs than count.hex says", case_folder);
    end
  endtask

  // Ring master
  // Bits go out shortly after each rising edge of ring_clk and are read at the falling edge.
  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [41:0] frame;
    logic [33:0] response;
    bit          started;

    frame = {1'b1, 1'b1, address, data};
    for (int index = 41; index >= 0; index--) begin
      @(posedge ring_clk);
      #(RING_INPUT_DELAY_NS);
      ring_in = frame[index];
    end
    @(posedge ring_clk);
    #(RING_INPUT_DELAY_NS);
    ring_in = 1'b0;

    started = 1'b0;
    for (int wait_cycle = 0; wait_cycle <= 8 && !started; wait_cycle++) begin
      @(negedge ring_clk);
      started = ring_out === 1'b1;
    end
    if (!started) begin
      fail($sformatf("no response to the write of 0x%08h to 0x%02h", data, address));
      return;
    end
    for (int index = 33; index >= 0; index--) begin
      @(negedge ring_clk);
      response[index] = ring_out;
    end
    if (response !== 34'h0) begin
      fail($sformatf("write of 0x%08h to 0x%02h answered code %b data 0x%08h", data, address,
                     response[33:32], response[31:0]));
    end
  endtask

  // Sample stream
  // A beat stays offered until it is taken. A quarter of the cycles offer nothing, and then the
  // data and markers are unknown, since the engine must not look at them.
  int  next_beat = 0;
  bit  streaming = 1'b0;

  always @(posedge clk) begin
    if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
      next_beat++;
    end
    if (streaming && next_beat < beat_count && $urandom_range(3) != 0) begin
      smp_valid <= 1'b1;
      {smp_tile_start, smp_frame_start, smp_data} <= beats[next_beat];
    end else begin
      smp_valid <= 1'b0;
      {smp_tile_start, smp_frame_start, smp_data} <= 'x;
    end
  end

  // Coherence outputs
  int outputs_seen = 0;

  always @(posedge clk) begin
    if (watching && coh_valid === 1'b1 && coh_ready === 1'b1) begin
      if (outputs_seen >= output_count) begin
        fail($sformatf("unexpected output: pixel %0d value 0x%04h", coh_pixel, coh_value));
      end else if ({coh_pixel, coh_value} !== expected[outputs_seen]) begin
        fail($sformatf("output %0d: pixel %0d value 0x%04h, expected pixel %0d value 0x%04h", outputs_seen,
                       coh_pixel, coh_value, expected[outputs_seen][31:16], expected[outputs_seen][15:0]));
      end
      outputs_seen++;
    end
    coh_ready <= streaming ? $urandom_range(9) < 7 : 1'b0;
  end

  // Run
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_case();

    // The design's own assertions wait for the resets, since before them every value is unknown.
    $assertoff(0, dut);

    // Every input is unknown until both resets fall just after the first ring_clk edge, and the
    // resets rise together after exactly their minimum length.
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    smp_valid = 1'bx;
    coh_ready = 1'bx;
    ring_in = 1'bx;
    scan_in = 'x;
    scan_en = 1'bx;
    scan_mode = 1'bx;
    @(posedge ring_clk);
    #(RING_INPUT_DELAY_NS);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;

    // At 10.0 ns a clk edge falls in this same instant and may still see the unknown state, so the
    // assertions start one nanosecond later, with the reset length unchanged.
    #1.0;
    $asserton(0, dut);

    #(RESET_MIN_NS - 1.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    watching = 1'b1;
    $display("xprop: resets released at %0.1f ns", $realtime);

    ring_write(8'h00, 32'h1);
    streaming = 1'b1;
    while (outputs_seen < output_count && cycle < CYCLE_LIMIT) begin
      @(posedge clk);
    end
    if (outputs_seen < output_count) begin
      fail($sformatf("%0d of %0d outputs after %0d cycles", outputs_seen, output_count, cycle));
    end

    streaming = 1'b0;
    repeat (200) @(posedge clk);
    foreach (unknown_edges[name]) begin
      $display("xprop: %s unknown at %0d of %0d edges", name, unknown_edges[name], watched_edges);
    end
    $display("xprop: %0d clk edges watched, %0d beats taken, %0d outputs", watched_edges, next_beat, outputs_seen);
    if (errors == 0 && watched_edges > 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
