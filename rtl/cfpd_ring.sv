// The ring side of the register access runs on ring_clk. It receives a
// request frame, holds it and announces it to the main domain with a toggle,
// waits for the answer toggle and sends the response frame. While the main
// domain is seen in reset, a request is answered at once with code 2, and a
// wait for an answer ends the same way.
module cfpd_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        ring_in,
  output logic        ring_out,

  output logic        request_toggle,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,

  input  logic        answer_toggle,
  input  logic        answer_refused,
  input  logic [31:0] answer_data
);

  localparam int REQUEST_BITS = 41;
  localparam int RESPONSE_BITS = 35;

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    WAIT,
    SEND
  } ring_state_t;

  // Main reset seen on ring_clk
  logic main_running;
  logic main_in_reset;

  sync_cell #(.STAGES(2)) u_main_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .clear (1'b0),
    .d     (rst_n),
    .q     (main_running)
  );

  assign main_in_reset = !main_running;

  // Answer toggle synchronizer
  logic answer_sync;

  sync_cell #(.STAGES(3)) u_answer_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .clear (main_in_reset),
    .d     (answer_toggle),
    .q     (answer_sync)
  );

  // Frame control
  ring_state_t              state;
  logic                     ring_in_q;
  logic [5:0]               bit_count;
  logic                     answer_seen;
  logic [RESPONSE_BITS-1:0] response;
  logic                     answer_arrived;

  assign answer_arrived = answer_sync != answer_seen;
  assign ring_out = response[RESPONSE_BITS-1];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      ring_in_q <= 1'b0;
      bit_count <= 6'd0;
      request_toggle <= 1'b0;
      answer_seen <= 1'b0;
      response <= '0;
    end else begin
      ring_in_q <= ring_in;

      unique case (state)
        IDLE: begin
          bit_count <= 6'd0;
          if (ring_in_q) begin
            state <= RECEIVE;
          end
        end

        RECEIVE: begin
          bit_count <= bit_count + 6'd1;
          if (bit_count == 6'(REQUEST_BITS - 1)) begin
            bit_count <= 6'd0;
            if (main_in_reset) begin
              response <= {1'b1, 2'd2, 32'd0};
              state <= SEND;
            end else begin
              state <= WAIT;
            end
          end
        end

        WAIT: begin
          if (main_in_reset) begin
            response <= {1'b1, 2'd2, 32'd0};
            state <= SEND;
          end else if (answer_arrived) begin
            response <= {1'b1, 1'b0, answer_refused, answer_data};
            state <= SEND;
          end
        end

        SEND: begin
          response <= {response[RESPONSE_BITS-2:0], 1'b0};
          bit_count <= bit_count + 6'd1;
          if (bit_count == 6'(RESPONSE_BITS - 1)) begin
            state <= IDLE;
          end
        end
      endcase

      // Handshake with the main domain
      // A synchronized main reset clears our side of the handshake, so a
      // request dropped by that reset is never executed after its release.
      if (main_in_reset) begin
        request_toggle <= 1'b0;
        answer_seen <= 1'b0;
      end else begin
        if (state == RECEIVE && bit_count == 6'(REQUEST_BITS - 1)) begin
          request_toggle <= !request_toggle;
        end
        if (state == WAIT && answer_arrived) begin
          answer_seen <= answer_sync;
        end
      end
    end
  end

  // Held request
  // The receive shift register is the held request. It shifts only while a
  // frame comes in, after the main domain has taken the previous request.
  logic                    receive_clk;
  logic [REQUEST_BITS-1:0] request;

  clock_gate u_receive_gate (
    .clk       (ring_clk),
    .enable    (state == RECEIVE),
    .scan_en   (scan_en),
    .gated_clk (receive_clk)
  );

  always_ff @(posedge receive_clk) begin
    request <= {request[REQUEST_BITS-2:0], ring_in_q};
  end

  assign request_write = request[40];
  assign request_address = request[39:32];
  assign request_data = request[31:0];

endmodule
