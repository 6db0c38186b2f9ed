// Proof top of the SRAM clock rule: one wrapper in functional mode, every other input free
module sram_clock_proof (
  input  logic        clk,
  input  logic        request,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [23:0] write_data,
  output logic [23:0] read_data
);

  sram_512x32 #(.DATA_BITS(24)) u_sram (
    .clk        (clk),
    .scan_en    (1'b0),
    .request    (request),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
