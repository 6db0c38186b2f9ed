// Drain of the lanes' holding registers to the normalizer in issue order.
// Lanes hold the sums of a round in lane order, so we take lane 0 first and
// wrap after the last lane or after the final lane of a shortened round.
// Element numbers and the last-sum flag come from our own walk of the issue
// order, and the pixel index from a copy made when its first sum was issued.
module cfpd_correlator_drain #(
  parameter int LANES = 4,
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   pixel_open,
  input  logic                   pixel_parity,
  input  logic [15:0]            pixel_index,

  input  logic [LANES-1:0]       hold_valid,
  input  logic [LANES-1:0]       hold_final,
  input  logic [LANES-1:0]       hold_round,
  input  logic [LANES-1:0][28:0] hold_value,
  output logic [LANES-1:0]       take,

  output logic                   sum_valid,
  input  logic                   sum_ready,
  output logic [28:0]            sum_value,
  output logic [4:0]             sum_lower,
  output logic [4:0]             sum_upper,
  output logic                   sum_last,
  output logic [15:0]            sum_pixel
);

  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);

  // Pixel indices by buffer parity
  logic [1:0][15:0] pixel;

  for (genvar parity = 0; parity < 2; parity++) begin : g_pixel
    logic        pixel_clk;
    logic [15:0] index;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (pixel_open && pixel_parity == 1'(parity)),
      .scan_en   (scan_en),
      .gated_clk (pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
      index <= pixel_index;
    end

    assign pixel[parity] = index;
  end

  // Next lane
  logic [LANE_BITS-1:0] lane;
  logic                 load;

  assign load = hold_valid[lane] && (!sum_valid || sum_ready);

  always_comb begin
    take = '0;
    take[lane] = load;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane <= '0;
    end else if (load) begin
      lane <= lane == LAST_LANE || hold_final[lane] ? '0 : lane + LANE_BITS'(1);
    end
  end

  // Issue order
  logic [4:0] lower;
  logic [4:0] upper;
  logic       parity;
  logic       pixel_last;

  // verilator lint_off PINCONNECTEMPTY
  cfpd_correlator_order u_order (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (load),
    .lower       (lower),
    .upper       (upper),
    .lag         (),
    .parity      (parity),
    .upper_done  (),
    .pixel_first (),
    .pixel_last  (pixel_last)
  );
  // verilator lint_on PINCONNECTEMPTY

  // Output register
  logic output_clk;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    sum_value <= hold_value[lane];
    sum_lower <= lower;
    sum_upper <= upper;
    sum_pixel <= pixel[parity];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
    end else if (load) begin
      sum_valid <= 1'b1;
      sum_last <= pixel_last;
    end else if (sum_ready) begin
      sum_valid <= 1'b0;
    end
  end

  // Sums leave in issue order
  // Every lane flips its round flag at each round start, so a held sum of
  // the round being drained carries the flag that we expect.
  logic drain_round;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_round <= 1'b1;
    end else if (load && (lane == LAST_LANE || hold_final[lane])) begin
      drain_round <= !drain_round;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) load |-> hold_round[lane] == drain_round);
  /* verilator lint_on SYNCASYNCNET */

endmodule
