// Port 0 of one 512x32 SRAM macro, with input and read capture registers
module sram_512x32 #(
  parameter int DATA_BITS = 24
) (
  input  logic                 clk,
  input  logic                 request,
  input  logic                 write,
  input  logic [8:0]           address,
  input  logic [DATA_BITS-1:0] write_data,
  output logic [DATA_BITS-1:0] read_data
);

  localparam logic [3:0] WRITE_MASK = {DATA_BITS > 24, DATA_BITS > 16, DATA_BITS > 8, 1'b1};

  logic                 select_n;
  logic                 write_n;
  logic [8:0]           address_q;
  logic [DATA_BITS-1:0] write_data_q;
  logic                 read_issued;
  logic                 read_capture;
  logic [31:0]          macro_write_data;
  // verilator lint_off UNUSEDSIGNAL
  // Only the DATA_BITS low bits of a word are ever written or read.
  logic [31:0]          macro_read_data;
  // verilator lint_on UNUSEDSIGNAL

  // Input registers
  // The chip select and write enable are stored inverted so that each flop
  // drives its macro pin directly.
  always_ff @(posedge clk) begin
    select_n <= !request;
    write_n <= !write;
    address_q <= address;
    write_data_q <= write_data;
    read_issued <= request && !write;
  end

  assign macro_write_data = 32'(write_data_q);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (WRITE_MASK),
    .addr0  (address_q),
    .din0   (macro_write_data),
    .dout0  (macro_read_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    // verilator lint_off PINCONNECTEMPTY
    .dout1  ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // Read capture
  // dout0 is valid only from the falling edge of the cycle after the macro
  // samples the read until shortly after the next rising edge, so we load
  // the capture register at exactly that rising edge and hold it otherwise.
  always_ff @(posedge clk) begin
    read_capture <= read_issued;
    if (read_capture) begin
      read_data <= macro_read_data[DATA_BITS-1:0];
    end
  end

endmodule
