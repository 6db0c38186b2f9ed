// Reset synchronizer: asynchronous assertion, two-stage release, scan bypass
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan bypass
  // A fixed cell keeps synthesis from merging the bypass into the reset
  // tree, so the tester reaches every reset pin from rst_n_in.
  sky130_fd_sc_hd__mux2_2 u_bypass (
    .A0 (stage[1]),
    .A1 (rst_n_in),
    .S  (scan_mode),
    .X  (rst_n_out)
  );

endmodule
