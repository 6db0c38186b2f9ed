// Normalizer: we turn each pixel's 32 energies and 171 pair sums into one coherence value.
// Energies pass through a short buffer to the reciprocal square root converters, whose
// results fill a 32-entry table in element order. Pair sums wait in a 16-entry queue until
// the table holds both of their elements, then take two multiplications on the scaling
// multiplier and are added to their lag's total. After the pixel's last pair the same
// multiplier forms the six lag averages, and those of lags 1 to M are summed, rounded and
// saturated.
module cfpd_normalizer #(
  parameter int CONVERTERS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  largest_lag,
  input  logic        sum_valid,
  output logic        sum_ready,
  input  logic [28:0] sum_value,
  input  logic [4:0]  sum_lower,
  input  logic [4:0]  sum_upper,
  input  logic        sum_last,
  input  logic [15:0] sum_pixel,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [15:0] res_value,
  output logic [15:0] res_pixel,
  output logic        busy
);

  localparam int ENERGY_DEPTH = 4;
  localparam int PAIR_DEPTH = 16;
  localparam int PAIR_WIDTH = 38;
  localparam int TURN_BITS = CONVERTERS > 1 ? $clog2(CONVERTERS) : 1;

  typedef enum logic [1:0] {
    OP_NONE,
    OP_FIRST,
    OP_SECOND,
    OP_AVERAGE
  } operation_t;

  // R_m = floor(2^20 / (32 - m) + 0.5)
  function automatic logic [15:0] lag_reciprocal(input logic [2:0] lag);
    case (lag)
      3'd1:    lag_reciprocal = 16'd33825;
      3'd2:    lag_reciprocal = 16'd34953;
      3'd3:    lag_reciprocal = 16'd36158;
      3'd4:    lag_reciprocal = 16'd37449;
      3'd5:    lag_reciprocal = 16'd38836;
      default: lag_reciprocal = 16'd40330;
    endcase
  endfunction

  // input steering
  logic       is_energy;
  logic [4:0] sum_distance;
  logic       sum_take;
  logic       energy_push;
  logic       pair_push;
  logic       energy_empty;
  logic       energy_full;
  logic       pair_empty;
  logic       pair_full;

  assign is_energy = sum_lower == sum_upper;
  assign sum_distance = sum_upper - sum_lower;
  assign sum_ready = !energy_full && !pair_full;
  assign sum_take = sum_valid && sum_ready;
  assign energy_push = sum_take && is_energy;
  assign pair_push = sum_take && !is_energy;

  // pixel index of the last pair
  logic        last_pixel_clk;
  logic [15:0] last_pixel;

  clock_gate u_last_pixel_gate (
    .clk       (clk),
    .enable    (pair_push && sum_last),
    .scan_en   (scan_en),
    .gated_clk (last_pixel_clk)
  );

  always_ff @(posedge last_pixel_clk) begin
    last_pixel <= sum_pixel;
  end

  // energy buffer
  logic        energy_pop;
  logic [27:0] energy_head;

  cfpd_normalizer_fifo #(
    .DEPTH (ENERGY_DEPTH),
    .WIDTH (28)
  ) u_energy_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (energy_push),
    .push_data (sum_value[27:0]),
    .pop       (energy_pop),
    .head_data (energy_head),
    .empty     (energy_empty),
    .full      (energy_full)
  );

  // converters, used in turn
  logic [CONVERTERS-1:0] converter_energy_valid;
  logic [CONVERTERS-1:0] converter_energy_ready;
  logic [CONVERTERS-1:0] converter_result_valid;
  logic [CONVERTERS-1:0] converter_result_ready;
  logic [CONVERTERS-1:0] converter_busy;
  logic [14:0]           converter_scale [CONVERTERS];
  logic [3:0]            converter_exponent [CONVERTERS];
  logic [TURN_BITS-1:0]  dispatch_turn;
  logic [TURN_BITS-1:0]  write_turn;
  logic                  table_write;

  for (genvar converter = 0; converter < CONVERTERS; converter++) begin : g_converter
    assign converter_energy_valid[converter] = !energy_empty && dispatch_turn == TURN_BITS'(converter);
    assign converter_result_ready[converter] = table_write && write_turn == TURN_BITS'(converter);

    cfpd_rsqrt u_rsqrt (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .energy_valid    (converter_energy_valid[converter]),
      .energy_ready    (converter_energy_ready[converter]),
      .energy          (energy_head),
      .result_valid    (converter_result_valid[converter]),
      .result_ready    (converter_result_ready[converter]),
      .result_scale    (converter_scale[converter]),
      .result_exponent (converter_exponent[converter]),
      .busy            (converter_busy[converter])
    );
  end

  assign energy_pop = |(converter_energy_valid & converter_energy_ready);

  if (CONVERTERS > 1) begin : g_turns
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dispatch_turn <= '0;
        write_turn <= '0;
      end else begin
        if (energy_pop) begin
          dispatch_turn <= dispatch_turn == TURN_BITS'(CONVERTERS - 1) ? '0 : dispatch_turn + 1'b1;
        end
        if (table_write) begin
          write_turn <= write_turn == TURN_BITS'(CONVERTERS - 1) ? '0 : write_turn + 1'b1;
        end
      end
    end
  end else begin : g_single
    assign dispatch_turn = '0;
    assign write_turn = '0;
  end

  // Result table. Results arrive in element order, so a count of the results written
  // for the table's pixel tells which pairs can go. The first result of a new pixel
  // waits until every pair of the old pixel has read the table, which can only matter
  // when the output is stalled.
  logic [5:0]  converted;
  logic        new_pixel;
  logic        table_pixel;
  logic        issue_pixel;
  logic        done_pixel;
  logic [4:0]  write_element;
  logic [18:0] table_entry [32];
  logic [4:0]  read_element;
  logic [14:0] read_scale;
  logic [3:0]  read_exponent;

  assign new_pixel = converted == 6'd32;
  assign table_write = converter_result_valid[write_turn] && (!new_pixel || done_pixel != table_pixel);
  assign write_element = new_pixel ? 5'd0 : converted[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      converted <= 6'd32;
      table_pixel <= 1'b0;
    end else if (table_write) begin
      converted <= new_pixel ? 6'd1 : converted + 6'd1;
      table_pixel <= table_pixel ^ new_pixel;
    end
  end

  for (genvar element = 0; element < 32; element++) begin : g_table
    logic        entry_clk;
    logic [18:0] entry;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (table_write && write_element == 5'(element)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {converter_exponent[write_turn], converter_scale[write_turn]};
    end

    assign table_entry[element] = entry;
  end

  assign read_scale = table_entry[read_element][14:0];
  assign read_exponent = table_entry[read_element][18:15];

  // pending pairs
  logic                  pair_pop;
  logic [PAIR_WIDTH-1:0] pair_head;

  cfpd_normalizer_fifo #(
    .DEPTH (PAIR_DEPTH),
    .WIDTH (PAIR_WIDTH)
  ) u_pair_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (pair_push),
    .push_data ({sum_value, sum_upper, sum_distance[2:0], sum_last}),
    .pop       (pair_pop),
    .head_data (pair_head),
    .empty     (pair_empty),
    .full      (pair_full)
  );

  // issue register
  logic        head_clk;
  logic        head_valid;
  logic [28:0] head_value;
  logic [4:0]  head_upper;
  logic [4:0]  head_lower;
  logic [2:0]  head_lag;
  logic        head_last;
  logic        head_ready;
  logic        issue;
  logic        closing;
  logic        second_due;
  logic        average_issue;

  assign pair_pop = (!head_valid || issue) && !pair_empty;

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (pair_pop),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_value <= pair_head[37:9];
    head_upper <= pair_head[8:4];
    head_lower <= pair_head[8:4] - {2'd0, pair_head[3:1]};
    head_lag <= pair_head[3:1];
    head_last <= pair_head[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (pair_pop) begin
      head_valid <= 1'b1;
    end else if (issue) begin
      head_valid <= 1'b0;
    end
  end

  // A pair goes when the table holds its upper element, and never in a cycle whose
  // multiplier slot belongs to the second multiplication of the pair issued three cycles
  // earlier. After the pixel's last pair nothing goes until the lag averages have started.
  assign head_ready = head_valid && issue_pixel == table_pixel && converted > {1'b0, head_upper};
  assign issue = head_ready && !closing && !second_due;

  // scaling multiplier stages
  operation_t         operand_kind;
  logic signed [29:0] multiplicand;
  logic [15:0]        factor;
  logic [4:0]         operand_exponent;
  logic [4:0]         operand_upper;
  logic [2:0]         operand_lag;
  logic               operand_last;
  operation_t         partial_kind;
  logic [22:0]        partial_low_low;
  logic [22:0]        partial_low_high;
  logic signed [22:0] partial_high_low;
  logic signed [22:0] partial_high_high;
  logic [4:0]         partial_exponent;
  logic [4:0]         partial_upper;
  logic [2:0]         partial_lag;
  logic               partial_last;
  operation_t         product_kind;
  logic signed [31:0] product;
  logic [4:0]         product_exponent;
  logic [4:0]         product_upper;
  logic [2:0]         product_lag;
  logic               product_last;
  logic [2:0]         finish_lag;
  logic signed [23:0] selected_total;

  assign second_due = product_kind == OP_FIRST;
  assign average_issue = finish_lag != 3'd0;
  assign read_element = second_due ? product_upper : head_lower;

  // scaling multiplier: operands
  // Each stage of the multiplier loads only behind an operation, and a stage
  // loaded without one is never read, since every reader is qualified by the
  // stage's kind.
  logic operand_load;
  logic operand_clk;

  assign operand_load = second_due || average_issue || issue;

  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (operand_load),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_kind <= OP_NONE;
    end else if (second_due) begin
      operand_kind <= OP_SECOND;
    end else if (average_issue) begin
      operand_kind <= OP_AVERAGE;
    end else if (issue) begin
      operand_kind <= OP_FIRST;
    end else begin
      operand_kind <= OP_NONE;
    end
  end

  always_ff @(posedge operand_clk) begin
    multiplicand <= 30'($signed(head_value));
    factor <= {1'b0, read_scale};
    operand_exponent <= {1'b0, read_exponent};
    operand_upper <= head_upper;
    operand_lag <= head_lag;
    operand_last <= head_last;
    if (second_due) begin
      multiplicand <= product[29:0];
      operand_exponent <= product_exponent + {1'b0, read_exponent};
      operand_lag <= product_lag;
      operand_last <= product_last;
    end else if (average_issue) begin
      multiplicand <= 30'(selected_total);
      factor <= lag_reciprocal(finish_lag);
      operand_lag <= finish_lag;
    end
  end

  // scaling multiplier: partial products of the operand halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_kind <= OP_NONE;
    end else begin
      partial_kind <= operand_kind;
    end
  end

  logic partial_clk;

  clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (operand_kind != OP_NONE),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_low_low <= multiplicand[14:0] * factor[7:0];
    partial_low_high <= multiplicand[14:0] * factor[15:8];
    partial_high_low <= $signed(multiplicand[29:15]) * $signed({1'b0, factor[7:0]});
    partial_high_high <= $signed(multiplicand[29:15]) * $signed({1'b0, factor[15:8]});
    partial_exponent <= operand_exponent;
    partial_upper <= operand_upper;
    partial_lag <= operand_lag;
    partial_last <= operand_last;
  end

  // scaling multiplier: product
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_kind <= OP_NONE;
    end else begin
      product_kind <= partial_kind;
    end
  end

  // Only bits 45:14 of the product are ever used, and only those are kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] product_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product_sum = {23'd0, partial_low_low}
                     + {15'd0, partial_low_high, 8'd0}
                     + {{8{partial_high_low[22]}}, partial_high_low, 15'd0}
                     + {partial_high_high, 23'd0};

  logic product_clk;

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (partial_kind != OP_NONE),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= product_sum[45:14];
    product_exponent <= partial_exponent;
    product_upper <= partial_upper;
    product_lag <= partial_lag;
    product_last <= partial_last;
  end

  // Pair correlation rho = b << (16 - e_i - e_j), or b >>> (e_i + e_j - 16), with
  // b = product >>> 14. We shift {b, 14 zeros} right by e_i + e_j - 2 instead, which
  // covers both directions. A pair with a zero energy has a zero product.
  logic signed [45:0] product_masked;
  logic signed [23:0] product_shifted;
  logic               rho_valid;
  logic signed [23:0] rho;
  logic [2:0]         rho_lag;
  logic               rho_last;

  assign product_masked = {product, 14'd0};
  assign product_shifted = 24'(product_masked >>> (product_exponent - 5'd2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rho_valid <= 1'b0;
    end else begin
      rho_valid <= product_kind == OP_SECOND;
    end
  end

  logic rho_clk;

  clock_gate u_rho_gate (
    .clk       (clk),
    .enable    (product_kind == OP_SECOND),
    .scan_en   (scan_en),
    .gated_clk (rho_clk)
  );

  always_ff @(posedge rho_clk) begin
    rho <= product_shifted;
    rho_lag <= product_lag;
    rho_last <= product_last;
  end

  // lag totals, cleared as the lag averages read them
  logic signed [23:0] lag_total [6];
  logic [2:0]         total_lag;
  logic signed [23:0] total_next;

  assign total_lag = average_issue ? finish_lag : rho_lag;

  always_comb begin
    selected_total = lag_total[0];
    for (int lag = 2; lag <= 6; lag++) begin
      if (total_lag == 3'(lag)) begin
        selected_total = lag_total[lag-1];
      end
    end
  end

  assign total_next = average_issue ? 24'sd0 : selected_total + rho;

  // The gates open during reset too, as the coefficient store's do.
  for (genvar lag = 1; lag <= 6; lag++) begin : g_total
    logic               total_clk;
    logic signed [23:0] total;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (((rho_valid || average_issue) && total_lag == 3'(lag)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (total_clk)
    );

    always_ff @(posedge total_clk or negedge rst_n) begin
      if (!rst_n) begin
        total <= 24'sd0;
      end else begin
        total <= total_next;
      end
    end

    assign lag_total[lag-1] = total;
  end

  // closing sequence of a pixel
  logic totals_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= 1'b0;
      totals_ready <= 1'b0;
      finish_lag <= 3'd0;
    end else begin
      if (issue && head_last) begin
        closing <= 1'b1;
      end else if (finish_lag == 3'd6) begin
        closing <= 1'b0;
      end
      if (rho_valid && rho_last) begin
        totals_ready <= 1'b1;
      end else if (finish_lag == 3'd1) begin
        totals_ready <= 1'b0;
      end
      if (average_issue) begin
        finish_lag <= finish_lag == 3'd6 ? 3'd0 : finish_lag + 3'd1;
      end else if (totals_ready && !res_valid) begin
        finish_lag <= 3'd1;
      end
      average_slot_free: assert (!average_issue || (!second_due && !rho_valid));
    end
  end

  // pixel parity at issue and at the last table read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pixel <= 1'b1;
      done_pixel <= 1'b1;
    end else begin
      if (issue && head_last) begin
        issue_pixel <= !issue_pixel;
      end
      if (second_due && product_last) begin
        done_pixel <= !done_pixel;
      end
      first_product_width: assert (!second_due || product[31:29] == {3{product[29]}});
      average_product_width: assert (product_kind != OP_AVERAGE || product[31:25] == {7{product[25]}});
    end
  end

  // sum of the lag averages A_m = (S_m * R_m) >>> 20 up to the largest lag M
  // The sum holds while the averages of lags above M go by. M is written only while idle, so it is steady
  // while a pixel's averages are summed, and lag 1 always counts since M is at least 1.
  logic               coherence_clk;
  logic signed [22:0] coherence_sum;
  logic               result_pending;

  clock_gate u_coherence_gate (
    .clk       (clk),
    .enable    (product_kind == OP_AVERAGE && product_lag <= largest_lag),
    .scan_en   (scan_en),
    .gated_clk (coherence_clk)
  );

  always_ff @(posedge coherence_clk) begin
    coherence_sum <= (product_lag == 3'd1 ? 23'sd0 : coherence_sum) + 23'($signed(product[25:6]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
    end else begin
      result_pending <= product_kind == OP_AVERAGE && product_lag == 3'd6;
    end
  end

  // result, rounded to 12 fraction bits and saturated
  logic               result_clk;
  logic signed [18:0] coherence_rounded;
  logic [15:0]        coherence_value;

  assign coherence_rounded = 19'((coherence_sum + 23'sd8) >>> 4);

  always_comb begin
    if (coherence_rounded > 19'sd32767) begin
      coherence_value = 16'h7fff;
    end else if (coherence_rounded < -19'sd32768) begin
      coherence_value = 16'h8000;
    end else begin
      coherence_value = coherence_rounded[15:0];
    end
  end

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_pending),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_value <= coherence_value;
    res_pixel <= last_pixel;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (result_pending) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  // busy from the first sum of a pixel until its result has left
  logic pixel_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_open <= 1'b0;
    end else begin
      if (sum_take) begin
        pixel_open <= !sum_last;
      end
      energy_range: assert (!energy_push || sum_value <= 29'd134217728);
      pair_lag_range: assert (!pair_push || (sum_distance >= 5'd1 && sum_distance <= 5'd6));
      last_pair_order: assert (!(sum_take && sum_last) || (sum_lower == 5'd30 && sum_upper == 5'd31));
    end
  end

  assign busy = pixel_open
             || !energy_empty
             || |converter_busy
             || !pair_empty
             || head_valid
             || operand_kind != OP_NONE
             || partial_kind != OP_NONE
             || product_kind != OP_NONE
             || rho_valid
             || closing
             || totals_ready
             || result_pending
             || res_valid;

endmodule
