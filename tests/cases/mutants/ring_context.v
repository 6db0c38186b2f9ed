// Main side of the register handshake for the ring proof, with the input rules of the interface: each reset low for
// at least four ring_clk edges, both clocks running, and at least two clk edges to each ring_clk edge (eight at speed)
module ring_context (
  input         clk,
  input         ring_clk,
  input         rst_n,
  input         ring_rst_n,
  input         scan_mode,
  input         idle,
  input         marker_error,
  input         request_toggle,
  input         request_write,
  input  [7:0]  request_address,
  input  [31:0] request_data,
  input         any_refused,
  input  [31:0] any_data,
  output        answer_toggle,
  output        answer_refused,
  output [31:0] answer_data
);

  // Main side of the handshake
  // The held answer is free here, because both rings load the same value in the same step; this leaves the
  // configuration registers out of the proof.
  wire        main_rst_n;
  wire        enable;
  wire [1:0]  components;
  wire [1535:0] coefficients;
  wire        held_refused;
  wire [31:0] held_data;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (main_rst_n)
  );

  cfpd_registers u_registers (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .scan_en         (1'b0),
    .ring_rst_n      (ring_rst_n),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .answer_toggle   (answer_toggle),
    .answer_refused  (held_refused),
    .answer_data     (held_data),
    .enable          (enable),
    .components      (components),
    .coefficients    (coefficients),
    .idle            (idle),
    .marker_error    (marker_error)
  );

  assign answer_refused = any_refused;
  assign answer_data = any_data;

  // Input rules
  reg       started = 1'b0;
  reg       clk_last = 1'b0;
  reg       ring_clk_last = 1'b0;
  reg       rst_n_last = 1'b0;
  reg       ring_rst_n_last = 1'b0;
  reg [2:0] main_low_edges = 3'd0;
  reg [2:0] ring_low_edges = 3'd0;
  reg [1:0] clk_edges = 2'd0;

  wire clk_rise = clk && !clk_last;
  wire ring_rise = ring_clk && !ring_clk_last;

  always @($global_clock) begin
    started <= 1'b1;
    clk_last <= clk;
    ring_clk_last <= ring_clk;
    rst_n_last <= rst_n;
    ring_rst_n_last <= ring_rst_n;
    if (rst_n) begin
      main_low_edges <= 3'd0;
    end else if (ring_rise && main_low_edges != 3'd7) begin
      main_low_edges <= main_low_edges + 3'd1;
    end
    if (ring_rst_n) begin
      ring_low_edges <= 3'd0;
    end else if (ring_rise && ring_low_edges != 3'd7) begin
      ring_low_edges <= ring_low_edges + 3'd1;
    end
    if (ring_rise) begin
      clk_edges <= 2'd0;
    end else if (clk_rise && clk_edges != 2'd3) begin
      clk_edges <= clk_edges + 2'd1;
    end
  end

  always @* begin
    if (!started) begin
      assume (!rst_n && !ring_rst_n);
    end
    if (started && !rst_n_last && rst_n) begin
      assume (main_low_edges >= 3'd4);
    end
    if (started && !ring_rst_n_last && ring_rst_n) begin
      assume (ring_low_edges >= 3'd4);
    end
    if (started && ring_rise) begin
      assume (clk_edges >= 2'd2);
    end
  end

endmodule
