// First-in first-out buffer of the normalizer, entries loaded through clock gates
module cfpd_normalizer_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 38
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head_data,
  output logic                       empty,
  output logic                       full
);

  // DEPTH must be a power of two, since the pointers wrap by overflow.
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [WIDTH-1:0]        entry [DEPTH];

  // storage
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == POINTER_BITS'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[index] = value;
  end

  assign head_data = entry[read_pointer];

  // pointers and fill level
  assign empty = count == '0;
  assign full = count == (POINTER_BITS + 1)'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
      push_into_full: assert (!push || !full);
      pop_from_empty: assert (!pop || !empty);
    end
  end

endmodule
