// The main-domain side of the register access holds the configuration and
// status registers. A request announced by the ring's toggle is captured in
// one cycle and executed in the next, and its answer (code and read data) is
// held and announced by a toggle back. While the ring domain is seen in reset
// no request is taken and the answer toggle stays cleared.
module cfpd_registers (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              ring_rst_n,

  input  logic              request_toggle,
  input  logic              request_write,
  input  logic [7:0]        request_address,
  input  logic [31:0]       request_data,

  output logic              answer_toggle,
  output logic              answer_refused,
  output logic [31:0]       answer_data,

  output logic              enable,
  output logic [1:0]        components,
  output logic [2:0]        largest_lag,
  output logic [47:0][31:0] coefficients,
  input  logic              idle,
  input  logic              marker_error
);

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] COMPONENTS = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] LAGS = 8'h03;

  // Ring reset seen on clk
  logic ring_running;
  logic ring_in_reset;

  sync_cell #(.STAGES(2)) u_ring_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (1'b0),
    .d     (ring_rst_n),
    .q     (ring_running)
  );

  assign ring_in_reset = !ring_running;

  // Request toggle synchronizer
  logic request_sync;
  logic request_seen;
  logic capture;
  logic execute;

  sync_cell #(.STAGES(3)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (ring_in_reset),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign capture = request_sync != request_seen && !ring_in_reset;

  // Request capture
  logic        capture_clk;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_data;

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    held_write <= request_write;
    held_address <= request_address;
    held_data <= request_data;
  end

  // Address decode
  logic coefficient_address;
  logic control_address;
  logic components_address;
  logic status_address;
  logic lags_address;
  logic write_applies;
  logic write_refused;
  logic read_refused;
  logic write_control;
  logic write_components;
  logic write_lags;
  logic write_status;
  logic write_coefficient;

  assign coefficient_address = held_address[7:6] == 2'b01 && held_address[5:4] != 2'b11;
  assign control_address = held_address == CONTROL;
  assign components_address = held_address == COMPONENTS;
  assign status_address = held_address == STATUS;
  assign lags_address = held_address == LAGS;

  // Locked registers take a write only while idle, K only from 1 to 3 and M only from 1 to 6
  always_comb begin
    write_applies = control_address || status_address;
    if (components_address) begin
      write_applies = idle && held_data[1:0] != 2'd0;
    end else if (lags_address) begin
      write_applies = idle && held_data[2:0] != 3'd0 && held_data[2:0] != 3'd7;
    end else if (coefficient_address) begin
      write_applies = idle;
    end
  end

  assign write_refused = held_write && !write_applies;
  assign read_refused = !(control_address || components_address || status_address || lags_address || coefficient_address);
  assign write_control = execute && held_write && control_address;
  assign write_status = execute && held_write && status_address;
  assign write_components = execute && held_write && components_address && write_applies;
  assign write_lags = execute && held_write && lags_address && write_applies;
  assign write_coefficient = execute && held_write && coefficient_address && write_applies;

  // Control and status
  logic status_marker_error;
  logic status_config_refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      execute <= 1'b0;
      answer_toggle <= 1'b0;
      enable <= 1'b0;
      components <= 2'd1;
      largest_lag <= 3'd6;
      status_marker_error <= 1'b0;
      status_config_refused <= 1'b0;
    end else begin
      execute <= capture;

      // A request seen before the ring reset arrived is still executed, but
      // its answer toggle is held cleared with the rest of the handshake.
      if (ring_in_reset) begin
        request_seen <= 1'b0;
        answer_toggle <= 1'b0;
      end else begin
        if (capture) begin
          request_seen <= request_sync;
        end
        if (execute) begin
          answer_toggle <= !answer_toggle;
        end
      end

      if (write_control) begin
        enable <= held_data[0];
      end
      if (write_components) begin
        components <= held_data[1:0];
      end
      if (write_lags) begin
        largest_lag <= held_data[2:0];
      end

      if (marker_error) begin
        status_marker_error <= 1'b1;
      end else if (write_status && held_data[1]) begin
        status_marker_error <= 1'b0;
      end

      if (execute && write_refused) begin
        status_config_refused <= 1'b1;
      end else if (write_status && held_data[2]) begin
        status_config_refused <= 1'b0;
      end
    end
  end

  // Coefficient store
  // The gates also open during reset. A simulator that starts the reset
  // already low gives these flip-flops no reset edge, and a closed gate
  // would then leave them at their start values.
  for (genvar word = 0; word < 48; word++) begin : g_coefficient
    logic        word_clk;
    logic [31:0] value;

    clock_gate u_word_gate (
      .clk       (clk),
      .enable    ((write_coefficient && held_address[5:0] == 6'(word)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else begin
        value <= held_data;
      end
    end

    assign coefficients[word] = value;
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (coefficient_address) begin
      read_value = coefficients[held_address[5:0]];
    end else if (control_address) begin
      read_value[0] = enable;
    end else if (components_address) begin
      read_value[1:0] = components;
    end else if (lags_address) begin
      read_value[2:0] = largest_lag;
    end else if (status_address) begin
      read_value[2:0] = {status_config_refused, status_marker_error, idle};
    end
  end

  // Answer
  logic answer_clk;

  clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (execute),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_refused <= held_write ? write_refused : read_refused;
    answer_data <= held_write ? 32'd0 : read_value;
  end

endmodule
