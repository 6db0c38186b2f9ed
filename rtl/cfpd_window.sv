// Sample window: element slots of 16 frames, written one word at a time
module cfpd_window #(
  parameter int SLOTS = 9
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [SLOTS-1:0]       write_slot,
  input  logic [15:0]            write_frame,
  input  logic [23:0]            write_data,
  input  logic                   frame_load,
  input  logic [3:0]             frame_next,
  output logic [SLOTS-1:0][23:0] slot_word
);

  logic [3:0] frame [SLOTS];
  logic       frame_clk;

  clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (frame_load),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [15:0][23:0] sample;

    // Words
    for (genvar index = 0; index < 16; index++) begin : g_frame
      logic        word_clk;
      logic [23:0] word;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (write_slot[slot] && write_frame[index]),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= write_data;
      end

      assign sample[index] = word;
    end

    // Frame select
    // Each slot keeps its own copy of the frame number, so that no single
    // register drives the select lines of every slot.
    always_ff @(posedge frame_clk) begin
      frame[slot] <= frame_next;
    end

    assign slot_word[slot] = sample[frame[slot]];
  end

endmodule
