`timescale 1ns/1ps

// Quiet simulation model of the sky130 512x32 SRAM macro, with the kit model's cycle timing
module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout  wire        vccd1,
  inout  wire        vssd1,
`endif
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output reg  [31:0] dout1
);

  // Read data settles this long after the falling edge and turns unknown this
  // long after the next rising edge, as in the kit's model.
  localparam real READ_DELAY_NS = 3.0;
  localparam real HOLD_NS = 1.0;

  reg [31:0] memory [0:511];

  reg        port0_select;
  reg        port0_write;
  reg [3:0]  port0_mask;
  reg [8:0]  port0_address;
  reg [31:0] port0_data;
  reg        port1_select;
  reg [8:0]  port1_address;

  // dout is already unknown unless a read has driven it since the last
  // rising edge, so we schedule the unknown value only after a read. This
  // keeps the simulator's timed events to the reads.
  reg        port0_driven = 1'b0;
  reg        port1_driven = 1'b0;

  // Port 0 inputs
  always @(posedge clk0) begin
    port0_select <= !csb0;
    port0_write <= !web0;
    port0_mask <= wmask0;
    port0_address <= addr0;
    port0_data <= din0;
    if (port0_driven) begin
      dout0 <= #(HOLD_NS) 32'bx;
      port0_driven <= 1'b0;
    end
  end

  // Port 0 access
  always @(negedge clk0) begin
    if (port0_select && port0_write) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (port0_mask[byte_index]) begin
          memory[port0_address][8*byte_index +: 8] <= port0_data[8*byte_index +: 8];
        end
      end
    end
    if (port0_select && !port0_write) begin
      dout0 <= #(READ_DELAY_NS) memory[port0_address];
      port0_driven <= 1'b1;
    end
  end

  // Port 1 inputs
  always @(posedge clk1) begin
    port1_select <= !csb1;
    port1_address <= addr1;
    if (port1_driven) begin
      dout1 <= #(HOLD_NS) 32'bx;
      port1_driven <= 1'b0;
    end
  end

  // Port 1 read
  always @(negedge clk1) begin
    if (port1_select) begin
      dout1 <= #(READ_DELAY_NS) memory[port1_address];
      port1_driven <= 1'b1;
    end
  end

endmodule
