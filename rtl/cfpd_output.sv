// Coherence output: port registers with a skid register behind them.
// coh_ready only reaches flip-flop inputs here, and res_ready comes from a flip-flop,
// so neither side of the port sees a combinational path through this unit. A result that
// arrives while the port holds an untaken value waits in the skid register.
module cfpd_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [15:0] res_value,
  input  logic [15:0] res_pixel,
  output logic        coh_valid,
  input  logic        coh_ready,
  output logic [15:0] coh_value,
  output logic [15:0] coh_pixel,
  output logic        busy
);

  logic        skid_valid;
  logic [15:0] skid_value;
  logic [15:0] skid_pixel;
  logic        take;
  logic        port_free;

  assign res_ready = !skid_valid;
  assign take = res_valid && !skid_valid;
  assign port_free = !coh_valid || coh_ready;
  assign busy = coh_valid || skid_valid;

  // skid register, loaded whenever it is empty
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_value <= res_value;
      skid_pixel <= res_pixel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (port_free) begin
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coh_valid <= 1'b0;
      coh_value <= 16'd0;
      coh_pixel <= 16'd0;
    end else if (port_free) begin
      coh_valid <= skid_valid || take;
      if (skid_valid) begin
        coh_value <= skid_value;
        coh_pixel <= skid_pixel;
      end else if (take) begin
        coh_value <= res_value;
        coh_pixel <= res_pixel;
      end
    end
  end

endmodule
