`timescale 1ns/1ps

// Self-checking top-level testbench of the coherence engine
module cfpd_tb;
  import cfpd_tb_pkg::*;

  localparam real RING_PERIOD_NS = 100.0;
  localparam real RING_INPUT_DELAY_NS = 5.0;
  localparam real RESET_MIN_NS = 400.0;
  localparam int RESPONSE_WINDOW = 8;
  localparam int ERROR_LIMIT = 20;
  localparam int OUTPUT_PATIENCE = 20000;
  localparam int IDLE_POLLS = 8;

  // Clocks
  real clk_period_ns = 12.195;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // clk_edges_left counts the rising edges still to give, and -1 lets clk run
  int clk_edges_left = -1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      if (clk) begin
        clk = 1'b0;
      end else if (clk_edges_left != 0) begin
        clk = 1'b1;
        if (clk_edges_left > 0) begin
          clk_edges_left--;
        end
      end
    end
  end

  initial begin
    #(23.0);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Design under test
  // Both resets go from unknown to low at time 0, so that the asynchronous
  // resets in the design see a falling edge before the first clock edge.
  logic        rst_n;
  logic        ring_rst_n;
  logic        smp_valid = 1'b0;
  logic [47:0] smp_data = '0;
  logic        smp_frame_start = 1'b0;
  logic        smp_tile_start = 1'b0;
  logic        coh_ready = 1'b0;
  logic        ring_in = 1'b0;
  logic        scan_mode = 1'b0;
  wire         smp_ready;
  wire         coh_valid;
  wire  [15:0] coh_value;
  wire  [15:0] coh_pixel;
  wire         ring_out;
  wire  [8:0]  scan_out;

  // Both resets fall just after time 0, ahead of the first clock edge, so
  // that the reset nets see a falling edge from any start state.
  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  cfpd dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_data        (smp_data),
    .smp_frame_start (smp_frame_start),
    .smp_tile_start  (smp_tile_start),
    .coh_valid       (coh_valid),
    .coh_ready       (coh_ready),
    .coh_value       (coh_value),
    .coh_pixel       (coh_pixel),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .scan_en         (1'b0),
    .scan_mode       (scan_mode),
    .scan_in         (9'd0),
    .scan_out        (scan_out)
  );

  // Errors and the verdict
  int errors = 0;

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
    if (errors == ERROR_LIMIT) begin
      $display("stopping after %0d errors", ERROR_LIMIT);
      finish_bench();
    end
  endfunction

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Sample driver
  // Beats leave the stream queue in order. A random share of cycles offers
  // nothing, and while nothing is offered the data may be scrambled, since
  // the engine must ignore it.
  logic [49:0] stream[$];
  logic [49:0] offered_beat;
  bit          offering = 1'b0;
  bit          stream_flush = 1'b0;
  bit          scramble_idle = 1'b0;
  int          gap_percent = 0;
  longint      beats_taken = 0;

  always @(posedge clk) begin
    if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
      beats_taken++;
      offering = 1'b0;
    end

    if (stream_flush) begin
      stream.delete();
      offering = 1'b0;
      stream_flush = 1'b0;
    end

    if (!offering && stream.size() > 0) begin
      offered_beat = stream.pop_front();
      offering = 1'b1;
    end

    if (offering && $urandom_range(99) >= gap_percent) begin
      smp_valid <= 1'b1;
      {smp_tile_start, smp_frame_start, smp_data} <= offered_beat;
    end else begin
      smp_valid <= 1'b0;
      if (scramble_idle) begin
        {smp_tile_start, smp_frame_start, smp_data} <= {$urandom, $urandom};
      end
    end
  end

  // Waits until 'count' beats have been taken in all, failing when none is
  // taken for OUTPUT_PATIENCE cycles
  task automatic wait_beats_taken(input longint count);
    longint last_count = beats_taken;
    int quiet = 0;

    while (beats_taken < count) begin
      @(posedge clk);
      if (beats_taken != last_count) begin
        last_count = beats_taken;
        quiet = 0;
      end else if (++quiet > OUTPUT_PATIENCE) begin
        fail($sformatf("%0d of %0d beats taken", beats_taken, count));
        return;
      end
    end
  endtask

  function automatic bit stream_done();
    return stream.size() == 0 && !offering;
  endfunction

  task automatic flush_stream();
    stream_flush = 1'b1;
    while (stream_flush) begin
      @(posedge clk);
    end
  endtask

  // Waits until every beat has been taken, failing when none is taken for
  // OUTPUT_PATIENCE cycles
  task automatic wait_stream_done();
    longint last_count = beats_taken;
    int quiet = 0;

    while (!stream_done()) begin
      @(posedge clk);
      if (beats_taken != last_count) begin
        last_count = beats_taken;
        quiet = 0;
      end else if (++quiet > OUTPUT_PATIENCE) begin
        fail($sformatf("%0d beats still waiting at the sample port", stream.size() + int'(offering)));
        return;
      end
    end
  endtask

  // Coherence monitor and scoreboard
  logic [31:0] expected_outputs[$];
  longint      outputs_taken = 0;
  int          outputs_checked = 0;
  int          ready_percent = 100;
  bit          ready_hold = 1'b0;
  longint      first_output_cycle = 0;
  longint      last_output_cycle = 0;
  realtime     first_output_at = 0;
  realtime     last_output_at = 0;
  int          measured_outputs = 0;

  function automatic void check_output(input logic [31:0] seen);
    logic [31:0] wanted;

    outputs_taken++;
    if (measured_outputs == 0) begin
      first_output_cycle = cycle;
      first_output_at = $realtime;
    end
    last_output_cycle = cycle;
    last_output_at = $realtime;
    measured_outputs++;

    if (expected_outputs.size() == 0) begin
      fail($sformatf("unexpected output: pixel %0d value 0x%04h", seen[31:16], seen[15:0]));
      return;
    end
    wanted = expected_outputs.pop_front();
    if (seen !== wanted) begin
      fail($sformatf("output %0d: pixel %0d value 0x%04h, expected pixel %0d value 0x%04h",
                     outputs_checked, seen[31:16], seen[15:0], wanted[31:16], wanted[15:0]));
    end
    outputs_checked++;
  endfunction

  always @(posedge clk) begin
    if (coh_valid === 1'b1 && coh_ready === 1'b1) begin
      check_output({coh_pixel, coh_value});
    end
    coh_ready <= !ready_hold && $urandom_range(99) < ready_percent;
  end

  // Waits for the first 'count' outputs of the case, failing when none
  // arrives for OUTPUT_PATIENCE cycles
  task automatic wait_outputs_checked(input int count);
    int last_count = outputs_checked;
    int quiet = 0;

    while (outputs_checked < count) begin
      @(posedge clk);
      if (outputs_checked != last_count) begin
        last_count = outputs_checked;
        quiet = 0;
      end else if (++quiet > OUTPUT_PATIENCE) begin
        fail($sformatf("%0d of %0d outputs arrived", outputs_checked, count));
        return;
      end
    end
  endtask

  // Port rules
  // The checks start with the first release of both resets. smp_ready may
  // rise from the third clk edge after rst_n is released, so it must still be
  // low at the first three edges.
  bit checks_on = 1'b0;
  int edges_since_release = 0;

  always @(posedge clk) begin
    if (checks_on) begin
      if ($isunknown({smp_ready, coh_valid})) begin
        fail($sformatf("smp_ready %b coh_valid %b", smp_ready, coh_valid));
      end else if (!rst_n || edges_since_release < 3) begin
        if (smp_ready !== 1'b0) begin
          fail("smp_ready is high while the main domain is in reset");
        end
        if (coh_valid !== 1'b0) begin
          fail("coh_valid is high while the main domain is in reset");
        end
      end
    end
    edges_since_release = !rst_n ? 0 : edges_since_release < 3 ? edges_since_release + 1 : 3;
  end

  always @(negedge rst_n) begin
    if (checks_on) begin
      #1;
      if (smp_ready !== 1'b0 || coh_valid !== 1'b0) begin
        fail("rst_n did not clear smp_ready and coh_valid at once");
      end
    end
  end

  property output_held;
    @(posedge clk) disable iff (!rst_n || !checks_on)
      coh_valid && !coh_ready |=> coh_valid && $stable(coh_value) && $stable(coh_pixel);
  endproperty

  property output_known;
    @(posedge clk) disable iff (!checks_on)
      coh_valid |-> !$isunknown({coh_value, coh_pixel});
  endproperty

  assert property (output_held)
    else fail("coh_valid fell or coh_value/coh_pixel changed while coh_ready was low");

  assert property (output_known)
    else fail("coh_value or coh_pixel is unknown while coh_valid is high");

  // Ring master
  // Bits go out on ring_in shortly after each rising edge of ring_clk and are
  // read from ring_out at the falling edge. Any rising edge of ring_out that
  // the master is not waiting for is a response without a request.
  typedef struct {
    bit          answered;
    logic [1:0]  code;
    logic [31:0] data;
  } ring_answer_t;

  event ring_last_bit;
  bit   ring_listening = 1'b0;
  bit   ring_responding = 1'b0;
  bit   ring_busy = 1'b0;
  real  response_delay_ns = 0.0;

  task automatic ring_send(input logic write, input logic [7:0] address, input logic [31:0] data,
                           output ring_answer_t answer, input bit start_now = 1'b0,
                           input int window = RESPONSE_WINDOW);
    ring_busy = 1'b1;
    ring_transfer(write, address, data, answer, start_now, window);
    ring_busy = 1'b0;
  endtask

  task automatic ring_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                           output ring_answer_t answer, input bit start_now = 1'b0,
                           input int window = RESPONSE_WINDOW);
    logic [41:0] frame;
    logic [33:0] response;
    bit          started;
    real         last_bit_at;

    ring_responding = 1'b0;
    answer.answered = 1'b0;
    answer.code = 2'bxx;
    answer.data = 'x;
    frame = {1'b1, write, address, data};

    for (int index = 41; index >= 0; index--) begin
      if (!(start_now && index == 41)) begin
        @(posedge ring_clk);
        #(RING_INPUT_DELAY_NS);
      end
      if (!ring_rst_n) begin
        ring_in = 1'b0;
        return;
      end
      ring_in = frame[index];
    end
    last_bit_at = $realtime;
    ->ring_last_bit;

    @(posedge ring_clk);
    ring_listening = 1'b1;
    #(RING_INPUT_DELAY_NS);
    ring_in = 1'b0;

    started = 1'b0;
    for (int wait_cycle = 0; wait_cycle <= window && !started; wait_cycle++) begin
      @(negedge ring_clk);
      if (!ring_rst_n) begin
        ring_listening = 1'b0;
        return;
      end
      started = ring_out === 1'b1;
    end
    if (!started) begin
      ring_listening = 1'b0;
      return;
    end
    response_delay_ns = $realtime - last_bit_at;
    ring_responding = 1'b1;

    for (int index = 33; index >= 0; index--) begin
      @(negedge ring_clk);
      if (!ring_rst_n) begin
        ring_listening = 1'b0;
        return;
      end
      response[index] = ring_out;
    end

    @(negedge ring_clk);
    ring_listening = 1'b0;
    if (ring_rst_n && ring_out !== 1'b0) begin
      fail("ring_out is not low after a response");
    end
    answer.answered = 1'b1;
    answer.code = response[33:32];
    answer.data = response[31:0];
  endtask

  always @(negedge ring_clk) begin
    if (checks_on) begin
      if ($isunknown(ring_out)) begin
        fail("ring_out is unknown");
      end else if (!ring_rst_n && ring_out) begin
        fail("ring_out is high while ring_rst_n is low");
      end else if (ring_out && !ring_listening) begin
        fail("response on ring_out without a request");
      end
    end
  end

  always @(negedge ring_rst_n) begin
    if (checks_on) begin
      #1;
      if (ring_out !== 1'b0) begin
        fail("ring_rst_n did not clear ring_out at once");
      end
    end
  end

  // Register access
  logic [31:0] register_shadow[256];

  function automatic void shadow_reset();
    foreach (register_shadow[address]) begin
      register_shadow[address] = 32'h0;
    end
    register_shadow[COMPONENTS] = 32'h1;
    register_shadow[LAGS] = 32'(MAX_LAG);
  endfunction

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data,
                           input logic [1:0] code = CODE_DONE);
    ring_answer_t answer;

    ring_send(1'b1, address, data, answer);
    if (!answer.answered) begin
      fail($sformatf("no response to the write of 0x%08h to 0x%02h", data, address));
    end else if (answer.code !== code || answer.data !== 32'h0) begin
      fail($sformatf("write of 0x%08h to 0x%02h answered code %0d data 0x%08h, expected code %0d data 0",
                     data, address, answer.code, answer.data, code));
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data,
                          input logic [1:0] code = CODE_DONE);
    ring_answer_t answer;

    ring_send(1'b0, address, 32'h0, answer);
    data = answer.data;
    if (!answer.answered) begin
      fail($sformatf("no response to the read of 0x%02h", address));
    end else if (answer.code !== code) begin
      fail($sformatf("read of 0x%02h answered code %0d, expected %0d", address, answer.code, code));
    end
  endtask

  task automatic reg_check(input logic [7:0] address, input logic [31:0] wanted,
                           input logic [31:0] mask = 32'hffff_ffff, input logic [1:0] code = CODE_DONE);
    logic [31:0] data;

    reg_read(address, data, code);
    if ((data & mask) !== (wanted & mask)) begin
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, wanted, mask));
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;

    for (int poll = 0; poll < IDLE_POLLS; poll++) begin
      reg_read(STATUS, status);
      if (status[0] === 1'b1) begin
        return;
      end
    end
    fail($sformatf("STATUS idle still clear after %0d reads", IDLE_POLLS));
  endtask

  // Resets
  // rst_n is asserted and released at any time. ring_rst_n is released a
  // little after a rising edge of ring_clk, as the ring master's own flop
  // would release it.
  real main_reset_at = 1.0;
  real ring_reset_at = 1.0;

  task automatic assert_main_reset();
    rst_n = 1'b0;
    main_reset_at = $realtime;
  endtask

  task automatic release_main_reset(input real low_ns = RESET_MIN_NS);
    if ($realtime < main_reset_at + low_ns) begin
      #(main_reset_at + low_ns - $realtime);
    end
    rst_n = 1'b1;
  endtask

  task automatic assert_ring_reset();
    ring_rst_n = 1'b0;
    ring_reset_at = $realtime;
  endtask

  task automatic release_ring_reset(input real low_ns = RESET_MIN_NS);
    do begin
      @(posedge ring_clk);
    end while ($realtime + RING_INPUT_DELAY_NS < ring_reset_at + low_ns);
    #(RING_INPUT_DELAY_NS);
    ring_rst_n = 1'b1;
  endtask

  // Both resets from time 0, released together after low_ns
  task automatic power_up(input real low_ns);
    shadow_reset();
    release_ring_reset(low_ns);
    rst_n = 1'b1;
    checks_on = 1'b1;
  endtask

  // Cases
  string cases_folder = "tests/cases/";

  function automatic bench_case load_case(input string name);
    bench_case loaded = new(name, cases_folder);

    if (!loaded.load()) begin
      fail(loaded.problem);
      finish_bench();
    end
    return loaded;
  endfunction

  // A case's beats with its outputs at the largest lag M
  function automatic bench_case load_lag_case(input string name, input int largest_lag);
    bench_case loaded = load_case(name);

    if (largest_lag != MAX_LAG && !loaded.load_expected($sformatf("%slags/expected_m%0d.hex", cases_folder, largest_lag))) begin
      fail(loaded.problem);
      finish_bench();
    end
    return loaded;
  endfunction

  // Writes the component count and the coefficient words that differ from
  // the registers. Runs that are not about the configuration write only the
  // words that K uses, which saves ring time, since the others have no effect.
  task automatic configure(input bench_case source, input bit used_only = 1'b0);
    int words;

    if (register_shadow[COMPONENTS] !== 32'(source.components)) begin
      reg_write(COMPONENTS, 32'(source.components));
      register_shadow[COMPONENTS] = 32'(source.components);
    end
    words = used_only ? 16 * source.components : COEFFICIENT_WORDS;
    for (int word = 0; word < words; word++) begin
      if (register_shadow[COEFFICIENT + word] !== source.coefficient[word]) begin
        reg_write(COEFFICIENT + 8'(word), source.coefficient[word]);
        register_shadow[COEFFICIENT + word] = source.coefficient[word];
      end
    end
  endtask

  task automatic set_enable(input bit enable);
    reg_write(CONTROL, 32'(enable));
    register_shadow[CONTROL] = 32'(enable);
  endtask

  function automatic void offer_beats(input bench_case source, input int first, input int count);
    for (int index = first; index < first + count; index++) begin
      stream.push_back(source.beats[index]);
    end
  endfunction

  function automatic void expect_outputs(input bench_case source, input int first, input int count);
    for (int index = first; index < first + count; index++) begin
      expected_outputs.push_back(source.expected[index]);
    end
  endfunction

  function automatic void measure_start();
    measured_outputs = 0;
    outputs_checked = 0;
  endfunction

  // Waits until every expected output has been taken, failing when none
  // arrives for OUTPUT_PATIENCE cycles
  task automatic wait_outputs();
    longint last_count = outputs_taken;
    int quiet = 0;

    while (expected_outputs.size() > 0) begin
      @(posedge clk);
      if (outputs_taken != last_count) begin
        last_count = outputs_taken;
        quiet = 0;
      end else if (ready_hold) begin
        quiet = 0;
      end else if (++quiet > OUTPUT_PATIENCE) begin
        fail($sformatf("%0d outputs missing, the next is pixel %0d value 0x%04h",
                       expected_outputs.size(), expected_outputs[0][31:16], expected_outputs[0][15:0]));
        expected_outputs.delete();
      end
    end
  endtask

  task automatic run_case(input bench_case source);
    measure_start();
    expect_outputs(source, 0, source.expected.size());
    offer_beats(source, 0, source.beats.size());
    wait_outputs();
  endtask

  function automatic real cycles_per_pixel();
    if (measured_outputs < 2) begin
      fail("fewer than two outputs to measure the rate");
      return 0.0;
    end
    return real'(last_output_cycle - first_output_cycle) / real'(measured_outputs - 1);
  endfunction

  // Stops intake, waits for the outputs and for idle
  task automatic stop_engine();
    set_enable(1'b0);
    wait_outputs();
    wait_idle();
  endtask

  // Sustained workload and the other component counts
  // The workload also gives the windows for power. The engine is idle while
  // it is configured, and sustained from its first output to its last.
  task automatic test_throughput(input string case_name, input string figure, input real limit,
                                 input bit power_windows = 1'b0);
    bench_case source = load_case(case_name);
    realtime   idle_from;
    realtime   idle_to;

    power_up(800.0);
    idle_from = $realtime;
    configure(source);
    idle_to = $realtime;
    set_enable(1'b1);
    run_case(source);
    $display("FIGURE %s %0.1f", figure, cycles_per_pixel());
    if (power_windows) begin
      $display("FIGURE sustained_from_ns %0.3f", first_output_at);
      $display("FIGURE sustained_to_ns %0.3f", last_output_at);
      $display("FIGURE idle_from_ns %0.3f", idle_from);
      $display("FIGURE idle_to_ns %0.3f", idle_to);
    end
    if (cycles_per_pixel() > limit) begin
      fail($sformatf("%0.1f cycles a pixel, limit %0.1f", cycles_per_pixel(), limit));
    end
    reg_check(STATUS, 32'h0, STATUS_MARKER_ERROR | STATUS_CONFIG_REFUSED);
  endtask

  // Random gaps and back-pressure
  // After the fourth output coh_ready is held low until intake has stopped,
  // which must happen within a bounded number of beats.
  task automatic test_backpressure();
    bench_case source = load_case("workload_k2");
    localparam int STALL_AFTER[2] = '{4, 10};
    longint beats_at_stall;
    int low_cycles;
    int stall_cycles;

    power_up(800.0);
    configure(source);
    set_enable(1'b1);

    gap_percent = 30;
    ready_percent = 55;
    scramble_idle = 1'b1;
    measure_start();
    expect_outputs(source, 0, source.expected.size());
    offer_beats(source, 0, source.beats.size());

    fork
      wait_outputs();
      // Two long stalls, so that the backlog behind each holds pixels with
      // low and with high index bits.
      foreach (STALL_AFTER[stall]) begin
        wait_outputs_checked(STALL_AFTER[stall]);
        ready_hold = 1'b1;
        beats_at_stall = beats_taken;
        low_cycles = 0;
        stall_cycles = 0;
        while (low_cycles < 2000 && !stream_done()) begin
          @(posedge clk);
          low_cycles = smp_ready === 1'b0 ? low_cycles + 1 : 0;
          if (++stall_cycles > 40000) begin
            fail("intake neither stopped nor ran out while coh_ready was held low");
            break;
          end
        end
        if (beats_taken - beats_at_stall > 3 * TILE_BEATS) begin
          fail($sformatf("%0d beats taken while coh_ready was held low", beats_taken - beats_at_stall));
        end
        $display("coh_ready held low for %0d cycles, %0d beats taken meanwhile",
                 stall_cycles, beats_taken - beats_at_stall);
        ready_hold = 1'b0;
      end
    join
  endtask

  // Marker errors and the sticky flag
  task automatic test_markers();
    bench_case source = load_case("markers");

    power_up(800.0);
    configure(source);
    set_enable(1'b1);
    run_case(source);
    reg_check(STATUS, STATUS_MARKER_ERROR, STATUS_MARKER_ERROR | STATUS_CONFIG_REFUSED);
    reg_write(STATUS, STATUS_CONFIG_REFUSED);
    reg_check(STATUS, STATUS_MARKER_ERROR, STATUS_MARKER_ERROR | STATUS_CONFIG_REFUSED);
    reg_write(STATUS, STATUS_MARKER_ERROR);
    reg_check(STATUS, 32'h0, STATUS_MARKER_ERROR | STATUS_CONFIG_REFUSED);
  endtask

  // Register behaviour
  task automatic test_config();
    bench_case passthrough = load_case("passthrough");
    bench_case workload = load_case("workload_k2");
    logic [7:0] unmapped[6] = '{8'h04, 8'h10, 8'h3f, 8'h70, 8'h80, 8'hff};
    longint first_beat;
    int stop_beat;

    power_up(800.0);

    // reset values of every register
    reg_check(CONTROL, 32'h0);
    reg_check(COMPONENTS, 32'h1);
    reg_check(STATUS, STATUS_IDLE);
    reg_check(LAGS, 32'(MAX_LAG));
    for (int word = 0; word < COEFFICIENT_WORDS; word++) begin
      reg_check(COEFFICIENT + 8'(word), 32'h0);
    end
    foreach (unmapped[index]) begin
      reg_check(unmapped[index], 32'h0, 32'hffff_ffff, CODE_REFUSED);
    end

    // enabled without configuration
    set_enable(1'b1);
    reg_check(STATUS, 32'h0, STATUS_IDLE);
    run_case(passthrough);
    stop_engine();

    // refused writes while idle
    reg_write(COMPONENTS, 32'h0, CODE_REFUSED);
    reg_check(COMPONENTS, 32'h1);
    reg_check(STATUS, STATUS_IDLE | STATUS_CONFIG_REFUSED);
    reg_write(STATUS, STATUS_CONFIG_REFUSED);
    reg_check(STATUS, STATUS_IDLE);
    reg_write(8'h70, 32'hffff_ffff, CODE_REFUSED);
    reg_check(8'h70, 32'h0, 32'hffff_ffff, CODE_REFUSED);
    reg_check(STATUS, STATUS_IDLE | STATUS_CONFIG_REFUSED);
    reg_write(STATUS, STATUS_CONFIG_REFUSED);

    // a tile still runs after the refused component count
    set_enable(1'b1);
    check_first_tile(passthrough);
    stop_engine();

    // unused bits
    reg_write(CONTROL, 32'hffff_fffe);
    reg_check(CONTROL, 32'h0);
    reg_write(COMPONENTS, 32'hffff_fffe);
    reg_check(COMPONENTS, 32'h2);
    register_shadow[COMPONENTS] = 32'h2;

    // locked registers while running
    configure(workload, 1'b1);
    set_enable(1'b1);
    stop_beat = 2 * TILE_BEATS + 517;
    first_beat = beats_taken;
    measure_start();
    expect_outputs(workload, 0, 3 * TILE_PIXELS);
    offer_beats(workload, 0, stop_beat);
    reg_write(COMPONENTS, 32'h3, CODE_REFUSED);
    reg_check(COMPONENTS, 32'h2);
    reg_check(STATUS, STATUS_CONFIG_REFUSED, STATUS_IDLE | STATUS_CONFIG_REFUSED);
    reg_write(COEFFICIENT + 8'd5, ~register_shadow[COEFFICIENT + 5], CODE_REFUSED);
    reg_check(COEFFICIENT + 8'd5, register_shadow[COEFFICIENT + 5]);
    reg_write(STATUS, STATUS_CONFIG_REFUSED);
    reg_check(STATUS, 32'h0, STATUS_IDLE | STATUS_CONFIG_REFUSED);

    // enable cleared in the middle of the third tile, with the stream paused
    wait_stream_done();
    set_enable(1'b0);
    offer_beats(workload, stop_beat, workload.beats.size() - stop_beat);

    // idle stays clear while the last output is held back
    wait_outputs_checked(3 * TILE_PIXELS - 1);
    ready_hold = 1'b1;
    reg_check(STATUS, 32'h0, STATUS_IDLE);
    reg_check(STATUS, 32'h0, STATUS_IDLE);
    ready_hold = 1'b0;
    wait_outputs();
    wait_idle();
    repeat (500) @(posedge clk);
    if (beats_taken - first_beat != 3 * TILE_BEATS) begin
      fail($sformatf("%0d beats taken after enable was cleared in the third tile, expected %0d",
                     beats_taken - first_beat, 3 * TILE_BEATS));
    end
    flush_stream();

    // locked registers take writes again, and tiles count from 0
    reg_write(COMPONENTS, 32'h1);
    reg_check(COMPONENTS, 32'h1);
    reg_write(COMPONENTS, 32'h2);
    set_enable(1'b1);
    check_first_tile(workload);
    stop_engine();
    reg_check(STATUS, STATUS_IDLE);
  endtask

  // Zero energies and extreme values
  task automatic test_edge_values();
    bench_case zero_energy = load_case("zero_energy");
    bench_case extremes = load_case("extremes");

    power_up(800.0);
    configure(zero_energy, 1'b1);
    set_enable(1'b1);
    run_case(zero_energy);
    stop_engine();
    configure(extremes, 1'b1);
    set_enable(1'b1);
    run_case(extremes);
  endtask

  // Largest lag
  // The passthrough case runs at every M, which is changed while the engine is
  // idle between runs. Its uniform and alternating pixels step with M.
  localparam string LAGS_CASE = "passthrough";
  localparam real RATE_LIMIT = 820.0;

  task automatic set_largest_lag(input int largest_lag);
    reg_write(LAGS, 32'(largest_lag));
    register_shadow[LAGS] = 32'(largest_lag);
    reg_check(LAGS, 32'(largest_lag));
  endtask

  task automatic test_lags();
    bench_case source;

    power_up(800.0);
    reg_check(LAGS, 32'(MAX_LAG));
    for (int largest_lag = 1; largest_lag <= MAX_LAG; largest_lag++) begin
      source = load_lag_case(LAGS_CASE, largest_lag);
      configure(source);
      set_largest_lag(largest_lag);
      reg_check(STATUS, STATUS_IDLE);
      set_enable(1'b1);
      run_case(source);
      $display("M = %0d: %0.1f cycles a pixel", largest_lag, cycles_per_pixel());
      if (cycles_per_pixel() > RATE_LIMIT) begin
        fail($sformatf("%0.1f cycles a pixel at M = %0d, limit %0.1f", cycles_per_pixel(), largest_lag, RATE_LIMIT));
      end
      stop_engine();
    end
    reg_check(STATUS, STATUS_IDLE);
    reg_check(COMPONENTS, 32'h1);
  endtask

  // LAGS as a register: refused values, the lock, unused bits and both resets
  task automatic test_lags_config();
    bench_case at_six = load_lag_case(LAGS_CASE, MAX_LAG);
    bench_case at_four = load_lag_case(LAGS_CASE, 4);
    bench_case at_one = load_lag_case(LAGS_CASE, 1);
    logic [31:0] refused[4] = '{32'h0, 32'h7, 32'hffff_fff8, 32'h0000_000f};

    power_up(800.0);
    reg_check(LAGS, 32'(MAX_LAG));

    // values 0 and 7 in bits 2:0
    foreach (refused[index]) begin
      reg_write(LAGS, refused[index], CODE_REFUSED);
      reg_check(LAGS, 32'(MAX_LAG));
      reg_check(STATUS, STATUS_IDLE | STATUS_CONFIG_REFUSED);
      reg_write(STATUS, STATUS_CONFIG_REFUSED);
    end

    // unused bits, and no effect on the neighbouring registers
    reg_write(LAGS, 32'h0000_000b);
    reg_check(LAGS, 32'h3);
    reg_write(LAGS, 32'hffff_fffa);
    reg_check(LAGS, 32'h2);
    reg_check(STATUS, STATUS_IDLE);
    reg_check(COMPONENTS, 32'h1);
    reg_write(COMPONENTS, 32'h3);
    reg_check(LAGS, 32'h2);
    reg_write(COMPONENTS, 32'h1);

    // locked while a tile runs, and while the last output is held back
    set_largest_lag(4);
    set_enable(1'b1);
    measure_start();
    expect_outputs(at_four, 0, at_four.expected.size());
    offer_beats(at_four, 0, at_four.beats.size());
    wait_outputs_checked(1);
    reg_write(LAGS, 32'h2, CODE_REFUSED);
    reg_check(LAGS, 32'h4);
    reg_check(STATUS, STATUS_CONFIG_REFUSED, STATUS_IDLE | STATUS_CONFIG_REFUSED);
    reg_write(STATUS, STATUS_CONFIG_REFUSED);
    wait_stream_done();
    set_enable(1'b0);
    wait_outputs_checked(at_four.expected.size() - 1);
    ready_hold = 1'b1;
    reg_write(LAGS, 32'h1, CODE_REFUSED);
    reg_check(LAGS, 32'h4);
    reg_check(STATUS, STATUS_CONFIG_REFUSED, STATUS_IDLE | STATUS_CONFIG_REFUSED);
    ready_hold = 1'b0;
    wait_outputs();
    wait_idle();
    reg_write(STATUS, STATUS_CONFIG_REFUSED);

    // taken again once idle
    set_largest_lag(1);
    set_enable(1'b1);
    check_first_tile(at_one);
    stop_engine();

    // ring_rst_n keeps M and rst_n sets it back to 6
    assert_ring_reset();
    release_ring_reset();
    reg_check(LAGS, 32'h1);
    assert_main_reset();
    release_main_reset();
    shadow_reset();
    reg_check(LAGS, 32'(MAX_LAG));
    set_enable(1'b1);
    check_first_tile(at_six);
    stop_engine();
    reg_check(STATUS, STATUS_IDLE);
  endtask

  // Handshake sweeps
  // An access is cut by a reset of minimum length asserted 'offset' clk
  // cycles after the master has put the last request bit on ring_in. The
  // offsets run from there to one ring_clk cycle past the start of the
  // response, measured on an undisturbed access, which covers the whole
  // crossing in both directions. When ring_rst_n is part of the reset, the
  // caller starts the next frame on the first ring_clk edge after the release.
  localparam logic [7:0] SWEEP_REGISTER = COEFFICIENT + 8'h17;

  int sweep_offsets = 0;

  task automatic measure_sweep();
    real longest;

    reg_write(SWEEP_REGISTER, register_shadow[SWEEP_REGISTER]);
    longest = response_delay_ns;
    reg_check(SWEEP_REGISTER, register_shadow[SWEEP_REGISTER]);
    if (response_delay_ns > longest) begin
      longest = response_delay_ns;
    end
    sweep_offsets = int'($ceil((longest + RING_PERIOD_NS) / clk_period_ns));
    $display("response %0.1f ns after the last request bit, sweeping %0d clk offsets", longest, sweep_offsets + 1);
  endtask

  task automatic cut_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            input int offset, input bit main_reset, input bit ring_reset,
                            output ring_answer_t answer);
    fork
      ring_send(write, address, data, answer);
      begin
        @(ring_last_bit);
        repeat (offset) @(negedge clk);
        if (main_reset) begin
          assert_main_reset();
        end
        if (ring_reset) begin
          assert_ring_reset();
          release_ring_reset();
          rst_n = 1'b1;
        end else begin
          release_main_reset();
        end
      end
    join
  endtask

  function automatic bit answer_is(input ring_answer_t answer, input logic [1:0] code, input logic [31:0] data);
    return answer.answered && answer.code === code && answer.data === data;
  endfunction

  function automatic string answer_text(input ring_answer_t answer);
    if (!answer.answered) begin
      return "no response";
    end
    return $sformatf("code %0d data 0x%08h", answer.code, answer.data);
  endfunction

  // ring_rst_n alone: the register holds the old or the new value, the next
  // access completes once, and a cut read never answers with other data
  task automatic sweep_ring_reset();
    ring_answer_t answer;
    ring_answer_t next;
    logic [31:0] old_value;
    logic [31:0] new_value;

    measure_sweep();
    for (int offset = 0; offset <= sweep_offsets; offset++) begin
      old_value = register_shadow[SWEEP_REGISTER];
      new_value = {8'(offset), 8'ha5, 16'($urandom)};
      cut_access(1'b1, SWEEP_REGISTER, new_value, offset, 1'b0, 1'b1, answer);
      ring_send(1'b0, SWEEP_REGISTER, 32'h0, next, 1'b1);
      if (answer.answered && !answer_is(answer, CODE_DONE, 32'h0)) begin
        fail($sformatf("write cut by ring_rst_n at offset %0d answered %s", offset, answer_text(answer)));
      end
      if (!answer_is(next, CODE_DONE, old_value) && !answer_is(next, CODE_DONE, new_value)) begin
        fail($sformatf("read after a write cut by ring_rst_n at offset %0d: %s, expected data 0x%08h or 0x%08h",
                       offset, answer_text(next), old_value, new_value));
      end
      if (next.answered) begin
        register_shadow[SWEEP_REGISTER] = next.data;
      end

      new_value = {8'(offset), 8'h5a, 16'($urandom)};
      cut_access(1'b0, SWEEP_REGISTER, 32'h0, offset, 1'b0, 1'b1, answer);
      ring_send(1'b1, SWEEP_REGISTER, new_value, next, 1'b1);
      if (answer.answered && !answer_is(answer, CODE_DONE, register_shadow[SWEEP_REGISTER])) begin
        fail($sformatf("read cut by ring_rst_n at offset %0d answered %s, register holds 0x%08h",
                       offset, answer_text(answer), register_shadow[SWEEP_REGISTER]));
      end
      if (!answer_is(next, CODE_DONE, 32'h0)) begin
        fail($sformatf("write after a read cut by ring_rst_n at offset %0d: %s", offset, answer_text(next)));
      end
      register_shadow[SWEEP_REGISTER] = new_value;
    end
    reg_check(SWEEP_REGISTER, register_shadow[SWEEP_REGISTER]);
  endtask

  // rst_n alone: every cut access is answered with code 2 or done, a cut
  // write is never executed after the release, and a cut read of
  // COMPONENTS answers its reset value 1, never the data of an earlier read
  task automatic sweep_main_reset();
    ring_answer_t answer;
    ring_answer_t next;
    logic [31:0] value;

    measure_sweep();
    for (int offset = 0; offset <= sweep_offsets; offset++) begin
      value = {8'(offset), 8'hc3, 16'($urandom)};
      cut_access(1'b1, SWEEP_REGISTER, value, offset, 1'b1, 1'b0, answer);
      if (!answer_is(answer, CODE_DONE, 32'h0) && !answer_is(answer, CODE_IN_RESET, 32'h0)) begin
        fail($sformatf("write cut by rst_n at offset %0d answered %s", offset, answer_text(answer)));
      end
      ring_send(1'b0, SWEEP_REGISTER, 32'h0, next);
      if (!answer_is(next, CODE_DONE, 32'h0)) begin
        fail($sformatf("read after a write cut by rst_n at offset %0d: %s, expected data 0", offset, answer_text(next)));
      end

      cut_access(1'b0, COMPONENTS, 32'h0, offset, 1'b1, 1'b0, answer);
      if (!answer_is(answer, CODE_DONE, 32'h1) && !answer_is(answer, CODE_IN_RESET, 32'h0)) begin
        fail($sformatf("read of COMPONENTS cut by rst_n at offset %0d answered %s", offset, answer_text(answer)));
      end
    end
    shadow_reset();
    reg_check(COMPONENTS, 32'h1);
    reg_check(SWEEP_REGISTER, 32'h0);
  endtask

  // Both resets together: nothing survives, and the first frame is taken
  task automatic sweep_both_resets();
    ring_answer_t answer;
    ring_answer_t next;

    measure_sweep();
    for (int offset = 0; offset <= sweep_offsets; offset++) begin
      cut_access(1'b1, SWEEP_REGISTER, {8'(offset), 8'h99, 16'($urandom)}, offset, 1'b1, 1'b1, answer);
      ring_send(1'b0, SWEEP_REGISTER, 32'h0, next, 1'b1);
      if (answer.answered && !answer_is(answer, CODE_DONE, 32'h0) && !answer_is(answer, CODE_IN_RESET, 32'h0)) begin
        fail($sformatf("write cut by both resets at offset %0d answered %s", offset, answer_text(answer)));
      end
      if (!answer_is(next, CODE_DONE, 32'h0)) begin
        fail($sformatf("read after both resets at offset %0d: %s, expected data 0", offset, answer_text(next)));
      end
    end
    shadow_reset();
  endtask

  // ring_rst_n cuts a read while samples and outputs flow
  task automatic ring_reset_in_traffic(input int delay_cycles);
    ring_answer_t answer;

    repeat (delay_cycles) @(negedge clk);
    fork
      ring_send(1'b0, COMPONENTS, 32'h0, answer);
      begin
        repeat (200 + $urandom_range(500)) @(negedge clk);
        assert_ring_reset();
        release_ring_reset();
      end
    join
    ring_send(1'b0, COMPONENTS, 32'h0, answer, 1'b1);
    if (!answer_is(answer, CODE_DONE, register_shadow[COMPONENTS])) begin
      fail($sformatf("read after ring_rst_n in traffic: %s", answer_text(answer)));
    end
  endtask

  task automatic test_ring_reset();
    bench_case source = load_case("k1");

    power_up(800.0);
    sweep_ring_reset();

    configure(source, 1'b1);
    set_enable(1'b1);
    measure_start();
    expect_outputs(source, 0, source.expected.size());
    offer_beats(source, 0, source.beats.size());
    fork
      wait_outputs();
      begin
        ring_reset_in_traffic(100);
        ring_reset_in_traffic(1500);
        ring_reset_in_traffic(3000);
      end
    join
    for (int word = 0; word < COEFFICIENT_WORDS; word += 5) begin
      reg_check(COEFFICIENT + 8'(word), register_shadow[COEFFICIENT + word]);
    end
    reg_check(COMPONENTS, register_shadow[COMPONENTS]);
    reg_check(CONTROL, 32'h1);
    reg_check(STATUS, 32'h0, STATUS_MARKER_ERROR | STATUS_CONFIG_REFUSED);
  endtask

  // rst_n alone
  task automatic test_main_reset();
    bench_case source = load_case("workload_k2");
    ring_answer_t answer;
    longint first_beat;

    power_up(800.0);
    configure(source, 1'b1);
    set_enable(1'b1);

    // in the third tile, which only starts once outputs are flowing; the
    // first beat of the new run then waits at the port, so it is offered on
    // the first cycle that smp_ready allows
    measure_start();
    expect_outputs(source, 0, source.expected.size());
    offer_beats(source, 0, source.beats.size());
    wait_beats_taken(2 * TILE_BEATS + 300);
    repeat ($urandom_range(100)) @(negedge clk);
    if (outputs_checked == 0) begin
      fail("no output yet when rst_n was asserted in mid-traffic");
    end
    assert_main_reset();
    expected_outputs.delete();
    flush_stream();
    offer_beats(source, 0, 2 * TILE_BEATS);
    release_main_reset(RESET_MIN_NS + real'($urandom_range(150)));
    shadow_reset();

    // a ring access right after the release, and the reset values
    reg_check(COMPONENTS, 32'h1);
    reg_check(CONTROL, 32'h0);
    reg_check(STATUS, STATUS_IDLE);
    reg_check(COEFFICIENT + 8'd1, 32'h0);

    // a new run of two tiles after reconfiguration
    first_beat = beats_taken;
    configure(source, 1'b1);
    set_enable(1'b1);
    measure_start();
    expect_outputs(source, 0, 2 * TILE_PIXELS);
    wait_outputs();
    stop_engine();
    if (beats_taken - first_beat != 2 * TILE_BEATS) begin
      fail($sformatf("%0d beats taken in the run after rst_n, expected %0d", beats_taken - first_beat, 2 * TILE_BEATS));
    end

    // requests while the main domain is held in reset
    assert_main_reset();
    ring_send(1'b1, SWEEP_REGISTER, 32'h1234_5678, answer);
    if (!answer_is(answer, CODE_IN_RESET, 32'h0)) begin
      fail($sformatf("write while rst_n is low: %s, expected code 2", answer_text(answer)));
    end
    ring_send(1'b0, COMPONENTS, 32'h0, answer);
    if (!answer_is(answer, CODE_IN_RESET, 32'h0)) begin
      fail($sformatf("read while rst_n is low: %s, expected code 2", answer_text(answer)));
    end
    release_main_reset();
    shadow_reset();
    reg_check(SWEEP_REGISTER, 32'h0);

    sweep_main_reset();
  endtask

  // Random traffic: a case with random gaps and stalls, cut after a random
  // time with a ring read in flight
  task automatic random_traffic(input bench_case source);
    ring_answer_t answer;

    set_enable(1'b1);
    gap_percent = 40;
    ready_percent = 50;
    scramble_idle = 1'b1;
    expect_outputs(source, 0, source.expected.size());
    offer_beats(source, 0, source.beats.size());
    repeat ($urandom_range(7000)) @(posedge clk);
    fork
      ring_send(1'b0, 8'($urandom_range(2)), 32'h0, answer);
    join_none
    repeat ($urandom_range(4000)) @(negedge clk);
  endtask

  task automatic clear_traffic();
    expected_outputs.delete();
    flush_stream();
    gap_percent = 0;
    ready_percent = 100;
    scramble_idle = 1'b0;
  endtask

  task automatic wait_ring_free();
    while (ring_busy) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic check_first_tile(input bench_case source);
    measure_start();
    expect_outputs(source, 0, TILE_PIXELS);
    offer_beats(source, 0, TILE_BEATS);
    wait_outputs();
  endtask

  // Reset release in both modes
  // clk stops low before rst_n rises, and once a read waits in the ring it gives one edge at a
  // time until the response starts. The main domain leaves reset at the second clk edge after
  // the release in functional use and at the release itself in scan mode, so in scan mode the
  // read takes exactly two edges fewer.
  localparam int PAUSED_WINDOW = 200;
  localparam int EDGE_LIMIT = 16;

  task automatic count_release_edges(input bit test_mode, output int edges);
    ring_answer_t answer;

    scan_mode = test_mode;
    assert_main_reset();
    #(RESET_MIN_NS);
    @(negedge clk);
    clk_edges_left = 0;
    release_main_reset();
    shadow_reset();
    edges = 0;
    fork
      ring_send(1'b0, COMPONENTS, 32'h0, answer, 1'b0, PAUSED_WINDOW);
      begin
        @(ring_last_bit);
        repeat (4) @(posedge ring_clk);
        while (!ring_responding && edges < EDGE_LIMIT) begin
          clk_edges_left = 1;
          edges++;
          repeat (6) @(posedge ring_clk);
        end
        clk_edges_left = -1;
      end
    join
    if (!answer_is(answer, CODE_DONE, 32'h1)) begin
      fail($sformatf("read of COMPONENTS after a release with scan_mode %0d: %s", test_mode, answer_text(answer)));
    end
  endtask

  task automatic test_release_edges();
    int functional_edges;
    int scan_edges;

    count_release_edges(1'b0, functional_edges);
    count_release_edges(1'b1, scan_edges);
    scan_mode = 1'b0;
    $display("read answered after %0d clk edges in functional use, %0d in scan mode", functional_edges, scan_edges);
    if (scan_edges + 2 != functional_edges) begin
      fail($sformatf("release in scan mode took %0d clk edges against %0d in functional use, expected two fewer",
                     scan_edges, functional_edges));
    end
  endtask

  // Both resets at their minimum length, alone and together
  task automatic test_resets();
    bench_case source = load_case("passthrough");

    power_up(RESET_MIN_NS);
    set_enable(1'b1);
    check_first_tile(source);
    stop_engine();

    // both together, asserted just after a ring_clk edge so that the low
    // time is exactly the minimum
    random_traffic(source);
    @(posedge ring_clk);
    #(RING_INPUT_DELAY_NS);
    assert_main_reset();
    assert_ring_reset();
    clear_traffic();
    release_ring_reset();
    rst_n = 1'b1;
    wait_ring_free();
    shadow_reset();
    set_enable(1'b1);
    check_first_tile(source);
    stop_engine();

    // rst_n alone
    random_traffic(source);
    assert_main_reset();
    clear_traffic();
    release_main_reset();
    wait_ring_free();
    shadow_reset();
    set_enable(1'b1);
    check_first_tile(source);
    stop_engine();

    // ring_rst_n alone, with the stream and outputs checked throughout
    set_enable(1'b1);
    measure_start();
    gap_percent = 20;
    ready_percent = 70;
    expect_outputs(source, 0, source.expected.size());
    offer_beats(source, 0, source.beats.size());
    fork
      wait_outputs();
      ring_reset_in_traffic($urandom_range(4000));
    join
    stop_engine();
    gap_percent = 0;
    ready_percent = 100;

    test_release_edges();
    sweep_both_resets();
    set_enable(1'b1);
    check_first_tile(source);
  endtask

  // Run selection
  // Watchdog limits are about 2.5 times the simulated time of each run
  function automatic real watchdog_ns(input string name);
    case (name)
      "config", "resets": return 4.0e6;
      "ring_reset", "main_reset": return 6.0e6;
      default: return 2.5e6;
    endcase
  endfunction

  string test_name = "workload";
  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("cases=%s", cases_folder) && cases_folder.len() > 0
        && cases_folder.getc(cases_folder.len() - 1) != "/") begin
      cases_folder = {cases_folder, "/"};
    end
    void'($urandom(seed));
    shadow_reset();

    fork
      begin
        #(watchdog_ns(test_name));
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns(test_name)));
        finish_bench();
      end
    join_none

    case (test_name)
      "workload": test_throughput("workload_k2", "cycles_per_pixel", 820.0, 1'b1);
      "k1": test_throughput("k1", "cycles_per_pixel_k1", 820.0);
      "k3": test_throughput("k3", "cycles_per_pixel_k3", 1100.0);
      "backpressure": test_backpressure();
      "markers": test_markers();
      "config": test_config();
      "zero_energy": test_edge_values();
      "ring_reset": test_ring_reset();
      "main_reset": test_main_reset();
      "resets": test_resets();
      "lags": test_lags();
      "lags_config": test_lags_config();
      default: fail({"unknown test ", test_name});
    endcase

    repeat (20) @(posedge clk);
    if (expected_outputs.size() != 0) begin
      fail($sformatf("%0d expected outputs never arrived", expected_outputs.size()));
    end
    $display("test %s: %0d clk cycles, %0d beats, %0d outputs", test_name, cycle, beats_taken, outputs_taken);
    finish_bench();
  end

endmodule
