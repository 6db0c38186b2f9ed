// Port 0 of one 512x32 SRAM macro, with input and read capture registers
// The macro's clk0 passes only the rising edges at which the registered
// request holds csb0 low, with the high phase after each, so the macro draws
// no clock power between accesses. The input registers run on a second gate
// of the same cell, open while a request is pending or being cleared, and the
// read capture register on a third, open at the edge that takes dout0.
module sram_512x32 #(
  parameter int DATA_BITS = 24
) (
  input  logic                 clk,
  input  logic                 scan_en,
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

  // Clock gates
  // The macro clock opens on the registered request itself, not on request,
  // so that its gate and csb0 come from one flop. The input registers must
  // also load the edge that clears a request, which sets csb0 high again.
  logic input_enable;
  logic input_clk;
  logic macro_clk;
  logic capture_clk;

  assign input_enable = request || !select_n;

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (input_enable),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (!select_n),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  // Input registers
  // The chip select and write enable are stored inverted so that each flop
  // drives its macro pin directly. While the gate is shut select_n is high
  // and read_issued low, so the skipped loads would not change them, and the
  // other registers reach the macro only at an edge with csb0 low.
  always_ff @(posedge input_clk) begin
    select_n <= !request;
    write_n <= !write;
    address_q <= address;
    write_data_q <= write_data;
    read_issued <= request && !write;
  end

  assign macro_write_data = 32'(write_data_q);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (macro_clk),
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
  // dout0 is valid from the falling edge of the cycle after the macro samples
  // the read until shortly after the next clk0 edge that the gate passes, so
  // we load the capture register at the rising edge that ends the read cycle.
  always_ff @(posedge clk) begin
    read_capture <= read_issued;
  end

  always_ff @(posedge capture_clk) begin
    read_data <= macro_read_data[DATA_BITS-1:0];
  end

endmodule
