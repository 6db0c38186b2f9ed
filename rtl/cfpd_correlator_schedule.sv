// Round scheduler of the correlation lanes.
// We walk the issue order one sum a cycle and collect the next round's sums,
// with the window slots of their elements, while the current round runs.
// The round starts when its last element is in the window, and a round that
// reaches the end of the last committed pixel starts with the lanes it has.
// While the lanes wait for a holding register, the frame count stands still.
module cfpd_correlator_schedule #(
  parameter int LANES = 4,
  parameter int SLOTS = 9,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                commit,
  input  logic [5:0]                          loaded,
  input  logic                                stall,

  output logic                                start,
  output logic [LANES-1:0]                    lane_enable,
  output logic [LANES-1:0]                    lane_final,
  output logic [LANES-1:0][SLOT_BITS-1:0]     lane_lower,
  output logic [LANES-1:0][SLOT_BITS-1:0]     lane_upper,
  output logic [2:0]                          released,

  output logic [3:0]                          frame_next,
  output logic                                frame_valid,
  output logic                                frame_first,
  output logic                                frame_last,

  output logic                                pixel_open,
  output logic                                pixel_parity
);

  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(SLOTS - 1);
  localparam int COUNT_BITS = $clog2(LANES + 1);

  // Committed pixels not yet walked to their last sum
  logic [1:0] pending;
  logic       fill;
  logic       fill_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending + 2'(commit) - 2'(fill_last);
    end
  end

  // Issue order
  logic [4:0] upper;
  logic [2:0] lag;
  logic       parity;
  logic       upper_done;
  logic       pixel_first;
  logic       pixel_last;

  // verilator lint_off PINCONNECTEMPTY
  cfpd_correlator_order u_order (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (fill),
    .lower       (),
    .upper       (upper),
    .lag         (lag),
    .parity      (parity),
    .upper_done  (upper_done),
    .pixel_first (pixel_first),
    .pixel_last  (pixel_last)
  );
  // verilator lint_on PINCONNECTEMPTY

  // Window slots of the two elements
  // Elements enter the window in order and the slots are used in turn, so
  // the slot of the upper element steps by one whenever the upper element
  // does, and the lower element lies lag slots before it.
  logic [SLOT_BITS-1:0] upper_slot;
  logic [SLOT_BITS-1:0] lower_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_slot <= '0;
    end else if (fill && upper_done) begin
      upper_slot <= upper_slot == LAST_SLOT ? '0 : upper_slot + SLOT_BITS'(1);
    end
  end

  always_comb begin
    if (upper_slot >= SLOT_BITS'(lag)) begin
      lower_slot = upper_slot - SLOT_BITS'(lag);
    end else begin
      lower_slot = upper_slot + SLOT_BITS'(SLOTS) - SLOT_BITS'(lag);
    end
  end

  // Elements whose last sum this is
  // Element j-6 goes with (j-6, j), elements 25 to 30 go with their pair
  // with 31, and 31 itself goes with (30, 31).
  logic [1:0] release_count;

  assign release_count = 2'(lag == 3'd6 || (upper == 5'd31 && lag != 3'd0)) + 2'(pixel_last);

  // Next round
  logic [COUNT_BITS-1:0]             filled;
  logic [LANES-1:0][SLOT_BITS-1:0]   next_lower;
  logic [LANES-1:0][SLOT_BITS-1:0]   next_upper;
  logic [2:0]                        next_released;
  logic [5:0]                        needed;
  logic                              ready;

  assign fill = !start && filled != COUNT_BITS'(LANES) && pending != 2'd0;
  assign fill_last = fill && pixel_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
      next_released <= '0;
      needed <= '0;
    end else if (start) begin
      filled <= '0;
      next_released <= '0;
    end else if (fill) begin
      filled <= filled + COUNT_BITS'(1);
      next_released <= next_released + 3'(release_count);
      needed <= {parity, upper};
    end
  end

  // A lane's slots load while it is the next to fill. No round can start
  // then, because the round is neither full nor the last one, so the
  // enable needs no part of the start decision.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_next
    logic slot_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (filled == COUNT_BITS'(lane) && pending != 2'd0),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      next_lower[lane] <= lower_slot;
      next_upper[lane] <= upper_slot;
    end
  end

  // The highest element of a round is the upper element of its last sum.
  // It has arrived when the loaded count is past it, taken modulo 64
  // because the window never spans more than two pixels.
  assign ready = 6'(loaded - needed - 6'd1) < 6'd32;

  // Round start
  logic [3:0] frame;

  assign start = filled != '0 && (filled == COUNT_BITS'(LANES) || pending == 2'd0) && ready && !stall && (!frame_valid || frame == 4'd15);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_enable[lane] = filled > COUNT_BITS'(lane);
      lane_final[lane] = filled == COUNT_BITS'(lane + 1);
    end
  end

  assign lane_lower = next_lower;
  assign lane_upper = next_upper;
  assign released = next_released;

  // Frame counter
  // The count holds between rounds, so that the window's frame selects and
  // the lanes' pair selects stay still while the engine is idle.
  always_comb begin
    if (start) begin
      frame_next = 4'd0;
    end else if (stall || !frame_valid) begin
      frame_next = frame;
    end else begin
      frame_next = frame + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
      frame_valid <= 1'b0;
      frame_first <= 1'b0;
      frame_last <= 1'b0;
    end else if (!stall) begin
      frame <= frame_next;
      frame_valid <= start || (frame_valid && frame != 4'd15);
      frame_first <= start;
      frame_last <= frame_valid && frame == 4'd14;
    end
  end

  // Pixel index hand-off to the drain
  assign pixel_open = fill && pixel_first && lag == 3'd0;
  assign pixel_parity = parity;

  // Checks
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !(commit && pending == 2'd3 && !fill_last));
  /* verilator lint_on SYNCASYNCNET */

endmodule
