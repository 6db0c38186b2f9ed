// Correlation array with its filtered buffer.
// The projector fills the two filtered SRAMs with one pixel each, in turn,
// and we load their elements in the same order into a ring of window slots,
// one slot of 16 words at a time. The lanes work through the issue order in
// rounds of 16 cycles, and each slot is loaded again with the next element
// as soon as the round holding the last sum of its element has started.
// That is safe because the reload of frame n is requested after the round
// has read frame n, and both stop in the same cycles while the lanes wait.
module cfpd_correlator #(
  parameter int LANES = 4,
  parameter int SLOTS = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic        flt_free,
  input  logic        flt_wr_en,
  input  logic [8:0]  flt_wr_addr,
  input  logic [23:0] flt_wr_data,
  input  logic        flt_commit,
  input  logic [15:0] flt_commit_pixel,

  output logic        sum_valid,
  input  logic        sum_ready,
  output logic [28:0] sum_value,
  output logic [4:0]  sum_lower,
  output logic [4:0]  sum_upper,
  output logic        sum_last,
  output logic [15:0] sum_pixel,

  output logic        busy
);

  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(SLOTS - 1);

  // Buffer state
  logic [1:0] full;
  logic       write_buffer;
  logic       read_buffer;
  logic       buffer_done;
  logic [1:0] full_next;
  logic       write_buffer_next;

  always_comb begin
    full_next = full;
    if (buffer_done) begin
      full_next[read_buffer] = 1'b0;
    end
    if (flt_commit) begin
      full_next[write_buffer] = 1'b1;
    end
  end

  assign write_buffer_next = write_buffer ^ flt_commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= '0;
      write_buffer <= 1'b0;
      flt_free <= 1'b0;
    end else begin
      full <= full_next;
      write_buffer <= write_buffer_next;
      flt_free <= !full_next[write_buffer_next];
    end
  end

  // Committed pixel indices
  logic [1:0][15:0] commit_pixel;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_commit
    logic        commit_clk;
    logic [15:0] index;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (flt_commit && write_buffer == 1'(buffer)),
      .scan_en   (scan_en),
      .gated_clk (commit_clk)
    );

    always_ff @(posedge commit_clk) begin
      index <= flt_commit_pixel;
    end

    assign commit_pixel[buffer] = index;
  end

  // Element loader
  // occupied counts the slots that hold or are receiving an element that
  // has not been released yet. Releases count one cycle after the round
  // start, which keeps the start decision out of the count.
  logic                 load_active;
  logic [3:0]           load_frame;
  logic [4:0]           load_element;
  logic [SLOT_BITS-1:0] load_slot;
  logic [3:0]           occupied;
  logic [3:0]           occupied_left;
  logic                 load_request;
  logic                 load_last_frame;
  logic                 load_finishing;
  logic                 load_available;
  logic                 load_begin;
  logic                 start;
  logic [2:0]           released;
  logic [2:0]           released_last;
  logic                 stall;

  assign load_request = load_active && !stall;
  assign load_last_frame = load_active && load_frame == 4'd15;
  assign load_finishing = load_last_frame && !stall;
  assign buffer_done = load_finishing && load_element == 5'd31;

  // The lane wait arrives late in the cycle, so it only gates a decision
  // made from registers.
  always_comb begin
    if (!load_active) begin
      load_available = full[read_buffer];
    end else if (load_element == 5'd31) begin
      load_available = full[!read_buffer];
    end else begin
      load_available = 1'b1;
    end
  end

  assign load_begin = (!load_active || load_finishing) && load_available && occupied < 4'(SLOTS);
  assign occupied_left = occupied - 4'(released_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_frame <= '0;
      load_element <= '0;
      load_slot <= '0;
      read_buffer <= 1'b0;
      occupied <= '0;
      released_last <= '0;
    end else begin
      load_active <= load_begin || (load_active && !load_finishing);
      if (load_finishing || !load_active) begin
        load_frame <= 4'd0;
      end else if (load_request) begin
        load_frame <= load_frame + 4'd1;
      end
      if (buffer_done) begin
        read_buffer <= !read_buffer;
      end
      if (load_finishing) begin
        load_element <= load_element + 5'd1;
        load_slot <= load_slot == LAST_SLOT ? '0 : load_slot + SLOT_BITS'(1);
      end
      occupied <= load_begin ? occupied_left + 4'd1 : occupied_left;
      released_last <= start ? released : 3'd0;
    end
  end

  // Filtered SRAMs
  // A buffer is written only while it is not full and read only while it is,
  // so the projector and the loader never meet on one SRAM.
  logic [1:0]       buffer_write;
  logic [1:0]       buffer_request;
  logic [8:0]       read_address;
  logic [1:0][23:0] read_data;

  assign read_address = {load_element, load_frame};

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      buffer_write[buffer] = flt_wr_en && write_buffer == 1'(buffer);
      buffer_request[buffer] = buffer_write[buffer] || (load_request && read_buffer == 1'(buffer));
    end
  end

  sram_512x32 #(.DATA_BITS(24)) u_flt0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (buffer_request[0]),
    .write      (buffer_write[0]),
    .address    (buffer_write[0] ? flt_wr_addr : read_address),
    .write_data (flt_wr_data),
    .read_data  (read_data[0])
  );

  sram_512x32 #(.DATA_BITS(24)) u_flt1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (buffer_request[1]),
    .write      (buffer_write[1]),
    .address    (buffer_write[1] ? flt_wr_addr : read_address),
    .write_data (flt_wr_data),
    .read_data  (read_data[1])
  );

  // Read tags
  // The tags follow each read for the three cycles of the SRAM wrapper.
  // The tags, the decoded frame and the read word are clocked only while a
  // read is under way, and each is used only with its valid bit or a
  // written slot. The lane wait arrives late, so the enable leaves it out.
  logic [2:0]                   tag_valid;
  logic [2:0][SLOT_BITS-1:0]    tag_slot;
  logic [2:0][3:0]              tag_frame;
  logic [2:0]                   tag_buffer;
  logic                         read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], load_request};
    end
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (load_active || tag_valid != '0),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    tag_slot <= {tag_slot[1:0], load_slot};
    tag_frame <= {tag_frame[1:0], load_frame};
    tag_buffer <= {tag_buffer[1:0], read_buffer};
  end

  // Window write
  // The read word is registered once more before it fans out to every slot,
  // and the slot and frame are decoded in the same cycle.
  logic [SLOTS-1:0] write_slot;
  logic [15:0]      write_frame;
  logic [23:0]      write_data;
  logic [5:0]       loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      loaded <= '0;
    end else begin
      write_slot <= tag_valid[2] ? SLOTS'(1) << tag_slot[2] : '0;
      if (write_frame[15] && write_slot != '0) begin
        loaded <= loaded + 6'd1;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    write_frame <= 16'(1) << tag_frame[2];
    write_data <= read_data[tag_buffer[2]];
  end

  // Window
  logic [SLOTS-1:0][23:0] slot_word;
  logic                   frame_load;
  logic [3:0]             frame_next;

  cfpd_window #(.SLOTS(SLOTS)) u_window (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_slot  (write_slot),
    .write_frame (write_frame),
    .write_data  (write_data),
    .frame_load  (frame_load),
    .frame_next  (frame_next),
    .slot_word   (slot_word)
  );

  // Scheduler
  logic [LANES-1:0]                lane_enable;
  logic [LANES-1:0]                lane_final;
  logic [LANES-1:0][SLOT_BITS-1:0] lane_lower;
  logic [LANES-1:0][SLOT_BITS-1:0] lane_upper;
  logic                            frame_valid;
  logic                            frame_first;
  logic                            frame_last;
  logic                            pixel_open;
  logic                            pixel_parity;
  logic [LANES-1:0]                conflict;

  assign stall = |conflict;

  // The frame select moves only at a round start and while frames run, and
  // a round start always has a sum waiting for lane 0.
  assign frame_load = frame_valid || lane_enable[0];

  cfpd_correlator_schedule #(.LANES(LANES), .SLOTS(SLOTS)) u_schedule (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .commit       (flt_commit),
    .loaded       (loaded),
    .stall        (stall),
    .start        (start),
    .lane_enable  (lane_enable),
    .lane_final   (lane_final),
    .lane_lower   (lane_lower),
    .lane_upper   (lane_upper),
    .released     (released),
    .frame_next   (frame_next),
    .frame_valid  (frame_valid),
    .frame_first  (frame_first),
    .frame_last   (frame_last),
    .pixel_open   (pixel_open),
    .pixel_parity (pixel_parity)
  );

  // Lanes
  logic [LANES-1:0]       take;
  logic [LANES-1:0]       hold_valid;
  logic [LANES-1:0]       hold_final;
  logic [LANES-1:0]       hold_round;
  logic [LANES-1:0][28:0] hold_value;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cfpd_lane #(.SLOTS(SLOTS)) u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .start        (start),
      .enable       (lane_enable[lane]),
      .final_sum    (lane_final[lane]),
      .lower_select (SLOTS'(1) << lane_lower[lane]),
      .upper_select (SLOTS'(1) << lane_upper[lane]),
      .frame_valid  (frame_valid),
      .frame_first  (frame_first),
      .frame_last   (frame_last),
      .slot_word    (slot_word),
      .stall        (stall),
      .conflict     (conflict[lane]),
      .take         (take[lane]),
      .hold_valid   (hold_valid[lane]),
      .hold_final   (hold_final[lane]),
      .hold_round   (hold_round[lane]),
      .hold_value   (hold_value[lane])
    );
  end

  // Drain
  cfpd_correlator_drain #(.LANES(LANES)) u_drain (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pixel_open   (pixel_open),
    .pixel_parity (pixel_parity),
    .pixel_index  (commit_pixel[pixel_parity]),
    .hold_valid   (hold_valid),
    .hold_final   (hold_final),
    .hold_round   (hold_round),
    .hold_value   (hold_value),
    .take         (take),
    .sum_valid    (sum_valid),
    .sum_ready    (sum_ready),
    .sum_value    (sum_value),
    .sum_lower    (sum_lower),
    .sum_upper    (sum_upper),
    .sum_last     (sum_last),
    .sum_pixel    (sum_pixel)
  );

  // Busy
  // Pixels count from their commit until their last sum has been taken.
  logic [2:0] open_pixels;
  logic       pixel_drained;

  assign pixel_drained = sum_valid && sum_ready && sum_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_pixels <= '0;
      busy <= 1'b0;
    end else begin
      open_pixels <= open_pixels + 3'(flt_commit) - 3'(pixel_drained);
      busy <= open_pixels + 3'(flt_commit) - 3'(pixel_drained) != 3'd0;
    end
  end

  // Checks
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) flt_wr_en |-> !full[write_buffer]);
  assert property (@(posedge clk) disable iff (!rst_n) flt_commit |-> !full[write_buffer]);
  assert property (@(posedge clk) disable iff (!rst_n) occupied >= 4'(released_last));
  assert property (@(posedge clk) disable iff (!rst_n) !(flt_commit && open_pixels == 3'd7));
  /* verilator lint_on SYNCASYNCNET */

endmodule
