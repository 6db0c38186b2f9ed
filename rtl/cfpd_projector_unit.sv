// One projector unit filters one element of one pixel at a time. It reads the
// element's 16 samples into a local ring while the first projection pass runs on
// them as they arrive, does the other K-1 passes from the ring and then subtracts
// the K components frame by frame. One complex multiplier serves both steps: we
// register its half products and sum them into the accumulator in the next
// cycle, so one operation issues a cycle unless a port or the last component is
// not ready.
module cfpd_projector_unit (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        components,
  input  logic [47:0][31:0] coefficients,

  output logic              ready,
  input  logic              start,
  input  logic [4:0]        start_element,
  input  logic [1:0]        start_pixel,

  output logic              read_request,
  output logic              read_burst,
  output logic              read_port,
  input  logic              read_grant,
  output logic              read_enable,
  output logic [9:0]        read_address,
  input  logic [1:0][23:0]  read_data,
  output logic              reading,

  output logic              write_request,
  output logic [1:0]        write_pixel,
  output logic              write_finishing,
  input  logic              write_grant,
  output logic              write_enable,
  output logic [8:0]        write_address,
  output logic [23:0]       write_data,

  output logic              busy
);

  // The last projection pass reaches the component store seven cycles after its
  // last issue, and an operand is selected four cycles after its issue. The
  // first frame's last component therefore waits this many cycles.
  localparam logic [2:0] SETTLE = 3'd3;

  // Issue state
  logic       active;
  logic [4:0] element;
  logic [1:0] pixel;
  logic       subtract;
  logic [1:0] component;
  logic [3:0] frame;
  logic [2:0] settle;
  logic [4:0] output_element;

  logic [1:0] last_component;
  logic       pass_last;
  logic       frame_last;
  logic       issue;
  logic       last_issue;
  logic       first_op;
  logic       last_op;

  assign last_component = components - 2'd1;
  assign pass_last = component == last_component;
  assign frame_last = frame == 4'd15;

  assign read_request = active && !subtract && component == 2'd0 && frame == 4'd0;
  assign read_burst = active && !subtract && component == 2'd0 && frame != 4'd0;
  assign read_port = element[0];
  assign write_request = active && subtract && pass_last && settle == 3'd0;
  assign write_pixel = pixel;
  assign write_finishing = frame[3];

  always_comb begin
    if (!active) begin
      issue = 1'b0;
    end else if (read_request) begin
      issue = read_grant;
    end else if (subtract && pass_last) begin
      issue = write_grant;
    end else begin
      issue = 1'b1;
    end
  end

  assign last_issue = issue && subtract && pass_last && frame_last;
  assign ready = !active || last_issue;
  assign first_op = subtract ? component == 2'd0 : frame == 4'd0;
  assign last_op = subtract ? pass_last : frame_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      element <= '0;
      pixel <= '0;
      subtract <= 1'b0;
      component <= '0;
      frame <= '0;
    end else if (start) begin
      active <= 1'b1;
      element <= start_element;
      pixel <= start_pixel;
      subtract <= 1'b0;
      component <= '0;
      frame <= '0;
    end else if (last_issue) begin
      active <= 1'b0;
    end else if (issue && !subtract) begin
      frame <= frame + 4'd1;
      if (frame_last && pass_last) begin
        subtract <= 1'b1;
        component <= '0;
      end else if (frame_last) begin
        component <= component + 2'd1;
      end
    end else if (issue) begin
      if (pass_last) begin
        component <= '0;
        frame <= frame + 4'd1;
      end else begin
        component <= component + 2'd1;
      end
    end
  end

  // Wait for the last component
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
      output_element <= '0;
    end else if (issue && !subtract && frame_last && pass_last) begin
      settle <= SETTLE;
      output_element <= element;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  // Read latency stages
  logic [3:0]      lead_valid;
  logic [3:0]      lead_read;
  logic [3:0]      lead_subtract;
  logic [3:0]      lead_first;
  logic [3:0]      lead_last;
  logic [3:0][1:0] lead_component;
  logic [3:0][3:0] lead_frame;
  logic [2:0]      stage_valid;
  logic            pipeline_clk;

  // Each stage's tags are read only while its valid bit is set, so the tags
  // shift only while a valid bit may move. The valid bits stay on the free
  // clock.
  clock_gate u_pipeline_gate (
    .clk       (clk),
    .enable    (active || |lead_valid || |stage_valid[1:0]),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_valid <= '0;
    end else begin
      lead_valid <= {lead_valid[2:0], issue};
    end
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_read <= '0;
      lead_subtract <= '0;
      lead_first <= '0;
      lead_last <= '0;
      lead_component <= '0;
      lead_frame <= '0;
    end else begin
      lead_read <= {lead_read[2:0], !subtract && component == 2'd0};
      lead_subtract <= {lead_subtract[2:0], subtract};
      lead_first <= {lead_first[2:0], first_op};
      lead_last <= {lead_last[2:0], last_op};
      lead_component <= {lead_component[2:0], component};
      lead_frame <= {lead_frame[2:0], frame};
    end
  end

  assign read_enable = lead_valid[0] && lead_read[0];
  assign read_address = {pixel, element[4:1], lead_frame[0]};
  assign reading = read_request || read_burst || |(lead_valid & lead_read);

  // Sample buffer
  // Every access runs in frame order, so the buffer is a ring that we read at
  // its head and shift by one: the first pass shifts in the arriving samples,
  // the later passes and the subtraction rotate them.
  logic        [23:0] samples [16];
  logic        [23:0] arriving;
  logic        [23:0] sample;
  logic               sample_shift;
  logic               sample_clk;

  assign arriving = read_data[element[0]];
  assign sample = lead_read[3] ? arriving : samples[0];
  assign sample_shift = lead_valid[3] && (!lead_subtract[3] || lead_first[3]);

  clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (sample_shift),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    for (int i = 0; i < 15; i++) begin
      samples[i] <= samples[i + 1];
    end
    samples[15] <= sample;
  end

  // Operand select
  logic signed [21:0] component_re [3];
  logic signed [21:0] component_im [3];
  logic signed [21:0] operand_re;
  logic signed [21:0] operand_im;
  logic        [31:0] vector;
  logic        [23:0] original_op;
  logic               operand_clk;
  logic               original_op_clk;

  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (lead_valid[3]),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  // Only the first operation of each subtraction frame reads the sample back.
  clock_gate u_original_op_gate (
    .clk       (clk),
    .enable    (lead_valid[3] && lead_subtract[3] && lead_first[3]),
    .scan_en   (scan_en),
    .gated_clk (original_op_clk)
  );

  // The projection multiplies u by (x_im + j x_re), which gives the conjugate
  // product with its two parts swapped, so no operand needs a negation.
  always_ff @(posedge operand_clk) begin
    if (!lead_subtract[3]) begin
      operand_re <= 22'(signed'(sample[11:0]));
      operand_im <= 22'(signed'(sample[23:12]));
    end else if (lead_component[3] == 2'd0) begin
      operand_re <= component_re[0];
      operand_im <= component_im[0];
    end else if (lead_component[3] == 2'd1) begin
      operand_re <= component_re[1];
      operand_im <= component_im[1];
    end else begin
      operand_re <= component_re[2];
      operand_im <= component_im[2];
    end
  end

  always_ff @(posedge original_op_clk) begin
    original_op <= sample;
  end

  // Coefficient select
  always_ff @(posedge operand_clk) begin
    if (lead_component[3] == 2'd0) begin
      vector <= coefficients[lead_frame[3]];
    end else if (lead_component[3] == 2'd1) begin
      vector <= coefficients[6'd16 + 6'(lead_frame[3])];
    end else begin
      vector <= coefficients[6'd32 + 6'(lead_frame[3])];
    end
  end

  // Datapath stage control
  logic [2:0]      stage_subtract;
  logic [1:0]      stage_first;
  logic [2:0]      stage_last;
  logic [2:0][1:0] stage_component;
  logic [2:0][3:0] stage_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], lead_valid[3]};
    end
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_subtract <= '0;
      stage_first <= '0;
      stage_last <= '0;
      stage_component <= '0;
      stage_frame <= '0;
    end else begin
      stage_subtract <= {stage_subtract[1:0], lead_subtract[3]};
      stage_first <= {stage_first[0], lead_first[3]};
      stage_last <= {stage_last[1:0], lead_last[3]};
      stage_component <= {stage_component[1:0], lead_component[3]};
      stage_frame <= {stage_frame[1:0], lead_frame[3]};
    end
  end

  // Half products
  logic signed [15:0] vector_re;
  logic signed [15:0] vector_im;
  logic signed [8:0]  vector_re_low;
  logic signed [8:0]  vector_im_low;
  logic signed [7:0]  vector_re_high;
  logic signed [7:0]  vector_im_high;
  logic signed [29:0] half_rr_low;
  logic signed [29:0] half_rr_high;
  logic signed [29:0] half_ii_low;
  logic signed [29:0] half_ii_high;
  logic signed [29:0] half_ri_low;
  logic signed [29:0] half_ri_high;
  logic signed [29:0] half_ir_low;
  logic signed [29:0] half_ir_high;
  logic        [23:0] original_half;
  logic               product_clk;
  logic               original_half_clk;

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (stage_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  clock_gate u_original_half_gate (
    .clk       (clk),
    .enable    (stage_valid[0] && stage_subtract[0] && stage_first[0]),
    .scan_en   (scan_en),
    .gated_clk (original_half_clk)
  );

  assign vector_re = vector[31:16];
  assign vector_im = vector[15:0];
  assign vector_re_low = signed'({1'b0, vector_re[7:0]});
  assign vector_im_low = signed'({1'b0, vector_im[7:0]});
  assign vector_re_high = vector_re[15:8];
  assign vector_im_high = vector_im[15:8];

  always_ff @(posedge product_clk) begin
    half_rr_low <= operand_re * vector_re_low;
    half_rr_high <= operand_re * vector_re_high;
    half_ii_low <= operand_im * vector_im_low;
    half_ii_high <= operand_im * vector_im_high;
    half_ri_low <= operand_re * vector_im_low;
    half_ri_high <= operand_re * vector_im_high;
    half_ir_low <= operand_im * vector_re_low;
    half_ir_high <= operand_im * vector_re_high;
  end

  always_ff @(posedge original_half_clk) begin
    original_half <= original_op;
  end

  // Accumulate
  // A subtraction starts from x << 19 and a projection from zero, each with
  // the rounding half of its later shift added in.
  logic               accumulate_clk;
  logic signed [39:0] product_re;
  logic signed [39:0] product_im;
  logic signed [39:0] start_re;
  logic signed [39:0] start_im;
  logic signed [39:0] total_re;
  logic signed [39:0] total_im;

  clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  assign product_re = (40'(half_rr_high) <<< 8) + 40'(half_rr_low) - (40'(half_ii_high) <<< 8) - 40'(half_ii_low);
  assign product_im = (40'(half_ri_high) <<< 8) + 40'(half_ri_low) + (40'(half_ir_high) <<< 8) + 40'(half_ir_low);
  assign start_re = stage_subtract[1] ? {{9{original_half[23]}}, original_half[23:12], 1'b1, 18'd0} : 40'sd1024;
  assign start_im = stage_subtract[1] ? {{9{original_half[11]}}, original_half[11:0], 1'b1, 18'd0} : 40'sd1024;

  always_ff @(posedge accumulate_clk) begin
    total_re <= (stage_first[1] ? start_re : total_re) + product_re;
    total_im <= (stage_first[1] ? start_im : total_im) + product_im;
  end

  // Component store
  for (genvar k = 0; k < 3; k++) begin : g_component
    logic               component_clk;
    logic signed [21:0] stored_re;
    logic signed [21:0] stored_im;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_valid[2] && !stage_subtract[2] && stage_last[2] && stage_component[2] == 2'(k)),
      .scan_en   (scan_en),
      .gated_clk (component_clk)
    );

    // The subtraction accumulates c times u, so we keep -c.
    always_ff @(posedge component_clk) begin
      stored_re <= -total_im[32:11];
      stored_im <= -total_re[32:11];
    end

    assign component_re[k] = stored_re;
    assign component_im[k] = stored_im;
  end

  // Filtered sample
  logic signed [20:0] filtered_re;
  logic signed [20:0] filtered_im;
  logic        [11:0] limited_re;
  logic        [11:0] limited_im;

  assign filtered_re = total_re[39:19];
  assign filtered_im = total_im[39:19];

  always_comb begin
    if (filtered_re > 21'sd2047) begin
      limited_re = 12'h7ff;
    end else if (filtered_re < -21'sd2048) begin
      limited_re = 12'h800;
    end else begin
      limited_re = filtered_re[11:0];
    end
    if (filtered_im > 21'sd2047) begin
      limited_im = 12'h7ff;
    end else if (filtered_im < -21'sd2048) begin
      limited_im = 12'h800;
    end else begin
      limited_im = filtered_im[11:0];
    end
  end

  logic write_next;
  logic write_clk;

  assign write_next = stage_valid[2] && stage_subtract[2] && stage_last[2];

  // The projector reads the write address and data only with write_enable.
  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_next),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_next;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
    end else begin
      write_address <= {output_element, stage_frame[2]};
    end
  end

  always_ff @(posedge write_clk) begin
    write_data <= {limited_re, limited_im};
  end

  assign busy = active || |lead_valid || |stage_valid || write_enable;

endmodule
