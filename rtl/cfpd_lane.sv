// One correlation lane.
// For 16 cycles the lane takes frame n of two window slots, multiplies the
// pair as I_i*I_j + Q_i*Q_j and accumulates the result into a 29-bit sum.
// The finished sum waits in the accumulator until the holding register is
// free. If the next sum's first product arrives before that, every lane
// stops for as long as the conflict lasts.
module cfpd_lane #(
  parameter int SLOTS = 9
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   start,
  input  logic                   enable,
  input  logic                   final_sum,
  input  logic [SLOTS-1:0]       lower_select,
  input  logic [SLOTS-1:0]       upper_select,

  input  logic                   frame_valid,
  input  logic                   frame_first,
  input  logic                   frame_last,
  input  logic [SLOTS-1:0][23:0] slot_word,

  input  logic                   stall,
  output logic                   conflict,

  input  logic                   take,
  output logic                   hold_valid,
  output logic                   hold_final,
  output logic                   hold_round,
  output logic [28:0]            hold_value
);

  // Round descriptor
  logic             descriptor_clk;
  logic [SLOTS-1:0] lower_slot;
  logic [SLOTS-1:0] upper_slot;
  logic             enabled;
  logic             final_lane;
  logic             round;

  // Gates with reset flip-flops behind them open during reset, so that the
  // reset also acts where the simulator gives the reset net no falling edge.
  clock_gate u_descriptor_gate (
    .clk       (clk),
    .enable    (start || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      round <= 1'b0;
    end else begin
      enabled <= enable;
      round <= !round;
    end
  end

  always_ff @(posedge descriptor_clk) begin
    lower_slot <= lower_select;
    upper_slot <= upper_select;
    final_lane <= final_sum;
  end

  // Pair select
  logic [23:0] lower_word;
  logic [23:0] upper_word;

  always_comb begin
    lower_word = '0;
    upper_word = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      lower_word = lower_word | (slot_word[slot] & {24{lower_slot[slot]}});
      upper_word = upper_word | (slot_word[slot] & {24{upper_slot[slot]}});
    end
  end

  // Pipeline clock, stopped while any lane waits and while no frame of
  // ours is in the pipeline. Every reader of the pipeline's data is
  // qualified by the frame tokens, and outside a wait the clock stops only
  // when the tokens are clear and would load zeros again.
  logic pipeline_clk;
  logic pipeline_active;

  clock_gate u_pipeline_gate (
    .clk       (clk),
    .enable    ((!stall && pipeline_active) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  // Operands
  logic signed [11:0] lower_i;
  logic signed [11:0] lower_q;
  logic signed [11:0] upper_i;
  logic signed [11:0] upper_q;

  always_ff @(posedge pipeline_clk) begin
    lower_i <= lower_word[23:12];
    lower_q <= lower_word[11:0];
    upper_i <= upper_word[23:12];
    upper_q <= upper_word[11:0];
  end

  // Partial products
  // The lower operand is split into a signed upper half and an unsigned
  // lower half, each multiplied by the whole upper operand.
  logic signed [17:0] product_i_high;
  logic signed [17:0] product_i_low;
  logic signed [17:0] product_q_high;
  logic signed [17:0] product_q_low;

  always_ff @(posedge pipeline_clk) begin
    product_i_high <= 18'($signed(lower_i[11:6]) * upper_i);
    product_i_low <= 18'($signed({1'b0, lower_i[5:0]}) * upper_i);
    product_q_high <= 18'($signed(lower_q[11:6]) * upper_q);
    product_q_low <= 18'($signed({1'b0, lower_q[5:0]}) * upper_q);
  end

  // Product sum
  logic signed [24:0] product;

  always_ff @(posedge pipeline_clk) begin
    product <= ((25'(product_i_high) + 25'(product_q_high)) <<< 6) + 25'(product_i_low) + 25'(product_q_low);
  end

  // Frame tokens
  logic operand_valid;
  logic operand_first;
  logic operand_last;
  logic partial_valid;
  logic partial_first;
  logic partial_last;
  logic product_valid;
  logic product_first;
  logic product_last;

  assign pipeline_active = (frame_valid && enabled) || operand_valid || partial_valid || product_valid;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      operand_valid <= frame_valid && enabled;
      operand_first <= frame_first;
      operand_last <= frame_last;
      partial_valid <= operand_valid;
      partial_first <= operand_first;
      partial_last <= operand_last;
      product_valid <= partial_valid;
      product_first <= partial_first;
      product_last <= partial_last;
    end
  end

  // The final-lane and round flags are read by the drain long after the
  // next round has replaced the descriptor, so they follow the last frame.
  logic operand_final;
  logic operand_round;
  logic partial_final;
  logic partial_round;
  logic product_final;
  logic product_round;

  always_ff @(posedge pipeline_clk) begin
    operand_final <= final_lane;
    operand_round <= round;
    partial_final <= operand_final;
    partial_round <= operand_round;
    product_final <= partial_final;
    product_round <= partial_round;
  end

  // Accumulator
  logic               accumulate_clk;
  logic signed [28:0] sum;

  clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (product_valid && !stall),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    if (product_first) begin
      sum <= 29'(product);
    end else begin
      sum <= sum + 29'(product);
    end
  end

  // Finished sum
  logic done;
  logic done_final;
  logic done_round;
  logic handover;
  logic finish;

  assign finish = product_valid && product_last && !stall;
  assign handover = done && !hold_valid;
  assign conflict = product_valid && product_first && done && hold_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= finish || (done && !handover);
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      done_final <= product_final;
      done_round <= product_round;
    end
  end

  // Holding register
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (handover),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_value <= sum;
    hold_final <= done_final;
    hold_round <= done_round;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= handover || (hold_valid && !take);
    end
  end

  // Checks
  // A finished sum must leave the accumulator before the next sum's first
  // product replaces it.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) (product_valid && product_first && !stall) |-> (!done || handover));
  assert property (@(posedge clk) disable iff (!rst_n) take |-> hold_valid);
  assert property (@(posedge clk) disable iff (!rst_n) start |-> !stall && (!frame_valid || frame_last));
  /* verilator lint_on SYNCASYNCNET */

endmodule
