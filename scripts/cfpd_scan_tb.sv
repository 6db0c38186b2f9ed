`timescale 1ns/1ps

// Scan shift through every chain of a stitched cfpd netlist
module cfpd_scan_tb;

  localparam real PERIOD_NS = 50.0;
  localparam int CHAINS = 9;
  localparam int ZEROS = 16;
  localparam int RANDOM_BITS = 512;
  localparam int PATTERN_BITS = 2 * ZEROS + 1 + RANDOM_BITS;
  localparam int REPORTED_MISMATCHES = 5;

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = !clk;
  always #(PERIOD_NS / 2.0) ring_clk = !ring_clk;

  // Design under test
  // The functional inputs stay unknown, since shifting must not depend on them.
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;
  wire         smp_ready;
  wire         coh_valid;
  wire  [15:0] coh_value;
  wire  [15:0] coh_pixel;
  wire         ring_out;

  cfpd dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .smp_valid       (1'bx),
    .smp_ready       (smp_ready),
    .smp_data        (48'bx),
    .smp_frame_start (1'bx),
    .smp_tile_start  (1'bx),
    .coh_valid       (coh_valid),
    .coh_ready       (1'bx),
    .coh_value       (coh_value),
    .coh_pixel       (coh_pixel),
    .ring_clk        (ring_clk),
    .ring_rst_n      (1'b1),
    .ring_in         (1'bx),
    .ring_out        (ring_out),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Chain lengths from the netlist
  logic [31:0] lengths[CHAINS];
  string       lengths_file;
  int          longest = 0;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "no +lengths=FILE");
    end
    $readmemh(lengths_file, lengths);
    foreach (lengths[chain]) begin
      if ($isunknown(lengths[chain])) begin
        $fatal(1, "%s does not hold %0d lengths", lengths_file, CHAINS);
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
  end

  // Patterns
  // Each chain gets a walking one between runs of zeros, then random bits. The delay at which the
  // walking one leaves is the length measured by flushing, and every later bit must leave exactly
  // the netlist's chain length after it entered.
  bit   shifted_in[CHAINS][$];
  logic shifted_out[CHAINS][$];

  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < longest + PATTERN_BITS; index++) begin
        shifted_in[chain].push_back(index < 2 * ZEROS + 1 ? index == ZEROS : 1'($urandom));
      end
    end
  endfunction

  // Shift
  // At each falling edge we read scan_out, which holds what the last rising edge shifted out,
  // and then drive the next bit, so the bit driven at edge n leaves at edge n + length.
  task automatic shift();
    for (int index = 0; index < longest + PATTERN_BITS; index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain].push_back(scan_out[chain]);
        scan_in[chain] = shifted_in[chain][index];
      end
    end
  endtask

  // Compare
  int failed_chains = 0;

  function automatic void check_chain(input int chain);
    int length = lengths[chain];
    int measured = -1;
    int mismatches = 0;
    int compared = 0;
    string clock_name = chain == CHAINS - 1 ? "ring_clk" : "clk";

    for (int index = 0; index < shifted_out[chain].size() && measured < 0; index++) begin
      if (shifted_out[chain][index] === 1'b1) begin
        measured = index - ZEROS;
      end
    end

    if (length > 0) begin
      for (int index = length; index < shifted_out[chain].size(); index++) begin
        compared++;
        if (shifted_out[chain][index] !== shifted_in[chain][index - length]) begin
          if (mismatches < REPORTED_MISMATCHES) begin
            $display("scan: chain %0d: bit %0d came out as %b, shifted in as %b", chain, index - length,
                     shifted_out[chain][index], shifted_in[chain][index - length]);
          end
          mismatches++;
        end
      end
    end

    $display("scan: chain %0d on %s: %0d flops in the netlist, walking one out after %0d cycles, %0d of %0d bits wrong",
             chain, clock_name, length, measured, mismatches, compared);
    if (length == 0 || measured != length || mismatches > 0 || compared < PATTERN_BITS) begin
      failed_chains++;
      $error("chain %0d does not shift", chain);
    end
  endfunction

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #1;
    make_patterns();
    shift();
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL (%0d of %0d chains)", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
