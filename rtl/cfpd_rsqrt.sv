// Reciprocal square root of one energy E, as q and e with 1/sqrt(E) = q * 2^-(14+e).
// We normalize E to a 16-bit mantissa F, take a seed from a 32-entry table and run two
// Newton steps on one 16x16 multiplier whose partial products are registered, so each
// multiplication takes two cycles and a conversion takes thirteen from acceptance to result.
// The result is held until it is taken, and a new energy can be accepted in the same cycle.
module cfpd_rsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        energy_valid,
  output logic        energy_ready,
  input  logic [27:0] energy,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [14:0] result_scale,
  output logic [3:0]  result_exponent,
  output logic        busy
);

  localparam logic [3:0] STEP_IDLE = 4'd0;
  localparam logic [3:0] STEP_SEED = 4'd1;
  localparam logic [3:0] STEP_LAST = 4'd13;

  function automatic logic [14:0] seed(input logic [4:0] index);
    case (index)
      5'd0:    seed = 15'd32268;
      5'd1:    seed = 15'd31332;
      5'd2:    seed = 15'd30474;
      5'd3:    seed = 15'd29682;
      5'd4:    seed = 15'd28949;
      5'd5:    seed = 15'd28268;
      5'd6:    seed = 15'd27632;
      5'd7:    seed = 15'd27038;
      5'd8:    seed = 15'd26481;
      5'd9:    seed = 15'd25956;
      5'd10:   seed = 15'd25462;
      5'd11:   seed = 15'd24994;
      5'd12:   seed = 15'd24552;
      5'd13:   seed = 15'd24132;
      5'd14:   seed = 15'd23733;
      5'd15:   seed = 15'd23354;
      5'd16:   seed = 15'd22817;
      5'd17:   seed = 15'd22155;
      5'd18:   seed = 15'd21548;
      5'd19:   seed = 15'd20988;
      5'd20:   seed = 15'd20470;
      5'd21:   seed = 15'd19988;
      5'd22:   seed = 15'd19539;
      5'd23:   seed = 15'd19119;
      5'd24:   seed = 15'd18725;
      5'd25:   seed = 15'd18354;
      5'd26:   seed = 15'd18004;
      5'd27:   seed = 15'd17674;
      5'd28:   seed = 15'd17361;
      5'd29:   seed = 15'd17064;
      5'd30:   seed = 15'd16782;
      default: seed = 15'd16514;
    endcase
  endfunction

  logic [3:0]  step;
  logic        result_free;
  logic        accept;
  logic        finish;

  assign result_free = !result_valid || result_ready;
  assign energy_ready = (step == STEP_IDLE) || (step == STEP_LAST && result_free);
  assign accept = energy_valid && energy_ready;
  assign finish = step == STEP_LAST && result_free;
  assign busy = step != STEP_IDLE || result_valid;

  // normalization
  logic [3:0]  energy_exponent;
  logic [43:0] energy_wide;
  logic [15:0] energy_mantissa;

  always_comb begin
    energy_exponent = 4'd0;
    for (int pair = 0; pair < 14; pair++) begin
      if (energy[2*pair+:2] != 2'b00) begin
        energy_exponent = 4'(pair + 1);
      end
    end
  end

  assign energy_wide = {energy, 16'd0};
  assign energy_mantissa = energy_wide[{1'b0, energy_exponent, 1'b0} + 6'd15 -: 16];

  // mantissa, exponent and zero flag, loaded once per conversion
  logic        operand_clk;
  logic [15:0] mantissa;
  logic [3:0]  exponent;
  logic        zero;

  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    mantissa <= energy_mantissa;
    exponent <= energy_exponent;
    zero <= energy_exponent == 4'd0;
  end

  // step sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
    end else if (accept) begin
      step <= STEP_SEED;
    end else if (finish) begin
      step <= STEP_IDLE;
    end else if (step != STEP_IDLE && step != STEP_LAST) begin
      step <= step + 4'd1;
    end
  end

  // multiplier, partial products registered on the even steps
  // Only the products of steps 2 to 12 are read, at the odd step after each.
  // Holding them through step 13 keeps the result steady while it waits.
  logic        partial_clk;
  logic [15:0] factor;
  logic [15:0] other_factor;
  logic [14:0] scale;
  logic [23:0] partial_low;
  logic [23:0] partial_high;
  logic [31:0] product;

  assign other_factor = (step == 4'd4 || step == 4'd10) ? mantissa : {1'b0, scale};

  clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (step != STEP_IDLE && !step[0]),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_low <= factor * other_factor[7:0];
    partial_high <= factor * other_factor[15:8];
  end

  assign product = {8'd0, partial_low} + {partial_high, 8'd0};

  // Newton step: s = (q*q) >> 14, t = (F*s) >> 16, q = (q*(49152 - t)) >> 15.
  // We form q*(49152 - t) as (3q << 14) - q*t, which is the same integer. Over every
  // mantissa q stays below 2^15 and t below 16,900, so the specification's clamps
  // (v = 0 for t > 49152, q at most 65535) can never act and are left out.
  logic [31:0] correction;
  logic [31:0] corrected;
  logic [14:0] next_scale;
  logic [14:0] seed_scale;

  assign seed_scale = seed(mantissa[15] ? {1'b1, mantissa[14:11]} : {1'b0, mantissa[13:10]});

  assign correction = {2'd0, scale, 15'd0} + {3'd0, scale, 14'd0};
  assign corrected = correction - product;
  assign next_scale = 15'(corrected >> 15);

  // The odd steps from 3 take the product of the two cycles before: s at 3 and 9,
  // t at 5 and 11, and the new q at 7 and 13. The factor is read only on the even
  // step after each load.
  logic factor_clk;
  logic scale_clk;

  clock_gate u_factor_gate (
    .clk       (clk),
    .enable    (step[0] && step < 4'd12),
    .scan_en   (scan_en),
    .gated_clk (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    case (step)
      STEP_SEED: begin
        factor <= {1'b0, seed_scale};
      end
      4'd3, 4'd9: begin
        factor <= product[29:14];
      end
      4'd7: begin
        factor <= {1'b0, next_scale};
      end
      default: begin
        factor <= product[31:16];
      end
    endcase
  end

  // scale
  clock_gate u_scale_gate (
    .clk       (clk),
    .enable    (step == STEP_SEED || step == 4'd7),
    .scan_en   (scan_en),
    .gated_clk (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale <= step == STEP_SEED ? seed_scale : next_scale;
  end

  // result, held until taken
  logic result_clk;

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_scale <= zero ? 15'd0 : next_scale;
    result_exponent <= zero ? 4'd0 : exponent;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      if (finish) begin
        result_valid <= 1'b1;
      end else if (result_ready) begin
        result_valid <= 1'b0;
      end
      if (!zero && (step == 4'd3 || step == 4'd9)) begin
        square_width: assert (product[31:30] == 2'b00);
      end
      if (!zero && (step == 4'd5 || step == 4'd11)) begin
        correction_positive: assert (product[31:16] < 16'd49152);
      end
      if (!zero && (step == 4'd7 || step == STEP_LAST)) begin
        scale_width: assert (corrected[31:30] == 2'b00);
      end
    end
  end

endmodule
