// Position in the issue order of a pixel's sums
module cfpd_correlator_order (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       advance,
  output logic [4:0] lower,
  output logic [4:0] upper,
  output logic [2:0] lag,
  output logic       parity,
  output logic       upper_done,
  output logic       pixel_first,
  output logic       pixel_last
);

  logic [2:0] pairs;

  // Block j holds E_j, then (j-6, j) up to (j-1, j), so the lag counts down
  // from the block's pair count to 1.
  assign pairs = upper < 5'd6 ? upper[2:0] : 3'd6;
  assign lower = upper - 5'(lag);
  assign upper_done = lag == 3'd1 || (lag == 3'd0 && pairs == 3'd0);
  assign pixel_first = upper == 5'd0;
  assign pixel_last = upper == 5'd31 && lag == 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper <= '0;
      lag <= '0;
      parity <= 1'b0;
    end else if (advance) begin
      if (upper_done) begin
        upper <= upper + 5'd1;
        lag <= '0;
        if (upper == 5'd31) begin
          parity <= !parity;
        end
      end else if (lag == 3'd0) begin
        lag <= pairs;
      end else begin
        lag <= lag - 3'd1;
      end
    end
  end

endmodule
