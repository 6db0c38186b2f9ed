// Ingest checks the markers of every beat taken from the sample port, numbers
// the tiles and writes each beat's two samples into the ensemble half being
// filled. The projector reads a full half through two read ports until it
// releases it, and the halves are filled and emptied in turn. smp_ready is
// decided a cycle ahead, so we lower it whenever the beat that may be taken
// in this cycle could end the tile and leave no room for the next one.
module cfpd_ingest (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,

  input  logic             smp_valid,
  output logic             smp_ready,
  input  logic [47:0]      smp_data,
  input  logic             smp_frame_start,
  input  logic             smp_tile_start,

  output logic             ens_valid,
  output logic [13:0]      ens_tile,
  input  logic             ens_release,
  input  logic [1:0]       ens_rd_en,
  input  logic [1:0][9:0]  ens_rd_addr,
  output logic [1:0][23:0] ens_rd_data,

  output logic             marker_error,
  output logic             busy
);

  localparam int LAST_BEAT = 1023;

  // Sample port registers
  logic        beat_offered;
  logic        ready_last;
  logic        beat_taken;
  logic [47:0] beat_data;
  logic        beat_frame_start;
  logic        beat_tile_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_offered <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      beat_offered <= smp_valid;
      ready_last <= smp_ready;
    end
  end

  assign beat_taken = beat_offered && ready_last;

  always_ff @(posedge clk) begin
    beat_data <= smp_data;
    beat_frame_start <= smp_frame_start;
    beat_tile_start <= smp_tile_start;
  end

  // Marker check
  logic       in_tile;
  logic [9:0] beat_count;
  logic       tile_start;
  logic       beat_fits;
  logic       beat_store;
  logic       tile_done;
  logic       tile_end;
  logic [9:0] beat_index;

  // With enable clear, a tile start inside a tile ends intake instead of
  // opening a new tile, so it is dropped like any other misplaced marker.
  assign tile_start = beat_taken && beat_tile_start && beat_frame_start && (enable || !in_tile);
  assign beat_fits = in_tile && !beat_tile_start && (beat_frame_start == (beat_count[5:0] == 6'd0));
  assign beat_store = tile_start || (beat_taken && beat_fits);
  assign tile_done = beat_taken && beat_fits && (beat_count == 10'(LAST_BEAT));
  assign tile_end = tile_done || (beat_taken && in_tile && !tile_start && !beat_fits);
  assign beat_index = tile_start ? 10'd0 : beat_count;

  // Tile and half state
  logic             write_half;
  logic             read_half;
  logic [1:0]       half_full;
  logic [13:0]      next_tile;
  logic             enable_last;
  logic             enable_rise;
  logic [13:0]      tile_number;
  logic             in_tile_next;
  logic [9:0]       beat_count_next;
  logic             write_half_next;
  logic [1:0]       half_full_next;

  assign enable_rise = enable && !enable_last;
  assign tile_number = enable_rise ? 14'd0 : next_tile;

  always_comb begin
    in_tile_next = in_tile;
    beat_count_next = beat_count;
    write_half_next = write_half;
    half_full_next = half_full;

    if (tile_start) begin
      in_tile_next = 1'b1;
      beat_count_next = 10'd1;
    end else if (tile_end) begin
      in_tile_next = 1'b0;
      beat_count_next = 10'd0;
    end else if (beat_store) begin
      beat_count_next = beat_count + 10'd1;
    end

    if (tile_done) begin
      half_full_next[write_half] = 1'b1;
      write_half_next = !write_half;
    end

    if (ens_release) begin
      half_full_next[read_half] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_tile <= 1'b0;
      beat_count <= 10'd0;
      write_half <= 1'b0;
      read_half <= 1'b0;
      half_full <= 2'b00;
      next_tile <= 14'd0;
      enable_last <= 1'b0;
      marker_error <= 1'b0;
    end else begin
      in_tile <= in_tile_next;
      beat_count <= beat_count_next;
      write_half <= write_half_next;
      half_full <= half_full_next;
      enable_last <= enable;
      marker_error <= (beat_taken && !beat_store) || (tile_start && in_tile);

      if (ens_release) begin
        read_half <= !read_half;
      end

      release_of_full_half: assert (!ens_release || ens_valid);
      read_of_full_half: assert (ens_rd_en == 2'b00 || ens_valid);
      store_into_free_half: assert (!beat_store || !half_full[write_half]);

      if (tile_start) begin
        next_tile <= tile_number + 14'd1;
      end else if (enable_rise) begin
        next_tile <= 14'd0;
      end
    end
  end

  // Tile numbers of the halves
  logic [1:0][13:0] half_tile;

  for (genvar half = 0; half < 2; half++) begin : g_half_tile
    logic        tile_clk;
    logic [13:0] number;

    clock_gate u_tile_gate (
      .clk       (clk),
      .enable    (tile_start && write_half == 1'(half)),
      .scan_en   (scan_en),
      .gated_clk (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      number <= tile_number;
    end

    assign half_tile[half] = number;
  end

  assign ens_valid = half_full[read_half];
  assign ens_tile = half_tile[read_half];

  // Sample port ready
  // The beat that may be taken at the end of this cycle is not seen yet, so
  // we assume the worst of it: it may complete the tile (only if the count
  // says so) or drop it, and either needs a free half and a set enable.
  logic half_free_next;
  logic other_half_free_next;
  logic ready_next;

  assign half_free_next = !half_full_next[write_half_next];
  assign other_half_free_next = !half_full_next[!write_half_next];

  always_comb begin
    if (smp_ready) begin
      if (in_tile_next) begin
        ready_next = enable && (beat_count_next != 10'(LAST_BEAT) || other_half_free_next);
      end else begin
        ready_next = enable && half_free_next;
      end
    end else begin
      ready_next = in_tile_next || (enable && half_free_next);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= ready_next;
    end
  end

  assign busy = in_tile || half_full != 2'b00 || beat_taken || smp_ready;

  // Ensemble SRAM requests
  // Half h is addressed by ingest while it fills and by the projector while
  // it is full, so the address select needs no beat information.
  logic [8:0]       store_address;
  logic [1:0]       filling;
  logic [7:0]       ram_request;
  logic [7:0]       ram_write;
  logic [7:0][8:0]  ram_address;
  logic [7:0][23:0] ram_write_data;
  logic [7:0][23:0] ram_read_data;

  assign store_address = {beat_index[4], beat_index[3:0], beat_index[9:6]};
  assign filling[0] = !write_half && !half_full[0];
  assign filling[1] = write_half && !half_full[1];

  for (genvar ram = 0; ram < 8; ram++) begin : g_ram_port
    localparam int HALF = ram / 4;
    localparam int PAIR = (ram / 2) % 2;
    localparam int PORT = ram % 2;

    logic store;
    logic read;

    assign store = beat_store && write_half == 1'(HALF) && beat_index[5] == 1'(PAIR);
    assign read = ens_rd_en[PORT] && read_half == 1'(HALF) && ens_rd_addr[PORT][9] == 1'(PAIR);
    assign ram_request[ram] = store || read;
    assign ram_write[ram] = store;
    assign ram_address[ram] = filling[HALF] ? store_address : ens_rd_addr[PORT][8:0];
    assign ram_write_data[ram] = beat_data[24*PORT +: 24];
  end

  // Ensemble buffer
  sram_512x32 #(.DATA_BITS(24)) u_ens0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (ram_request[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data[0]),
    .read_data  (ram_read_data[0])
  );

  sram_512x32 #(.DATA_BITS(24)) u_ens1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (ram_request[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data[1]),
    .read_data  (ram_read_data[1])
  );

  sram_512x32 #(.DATA_BITS(24)) u_ens2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (ram_request[2]),
    .write      (ram_write[2]),
    .address    (ram_address[2]),
    .write_data (ram_write_data[2]),
    .read_data  (ram_read_data[2])
  );

  sram_512x32 #(.DATA_BITS(24)) u_ens3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (ram_request[3]),
    .write      (ram_write[3]),
    .address    (ram_address[3]),
    .write_data (ram_write_data[3]),
    .read_data  (ram_read_data[3])
  );

  sram_512x32 #(.DATA_BITS(24)) u_ens4 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (ram_request[4]),
    .write      (ram_write[4]),
    .address    (ram_address[4]),
    .write_data (ram_write_data[4]),
    .read_data  (ram_read_data[4])
  );

  sram_512x32 #(.DATA_BITS(24)) u_ens5 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (ram_request[5]),
    .write      (ram_write[5]),
    .address    (ram_address[5]),
    .write_data (ram_write_data[5]),
    .read_data  (ram_read_data[5])
  );

  sram_512x32 #(.DATA_BITS(24)) u_ens6 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (ram_request[6]),
    .write      (ram_write[6]),
    .address    (ram_address[6]),
    .write_data (ram_write_data[6]),
    .read_data  (ram_read_data[6])
  );

  sram_512x32 #(.DATA_BITS(24)) u_ens7 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (ram_request[7]),
    .write      (ram_write[7]),
    .address    (ram_address[7]),
    .write_data (ram_write_data[7]),
    .read_data  (ram_read_data[7])
  );

  // Read data select
  // The select follows each read through the three cycles of the SRAM and
  // then holds, so the data stays until the port's next read like the SRAM's.
  logic [1:0] port_pending;
  logic       select_clk;

  clock_gate u_select_gate (
    .clk       (clk),
    .enable    (|ens_rd_en || |port_pending),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  for (genvar port = 0; port < 2; port++) begin : g_read_port
    logic [1:0] read_pending;
    logic [1:0] select_issued;
    logic [1:0] select_waiting;
    logic [1:0] select;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pending <= 2'b00;
      end else begin
        read_pending <= {read_pending[0], ens_rd_en[port]};
      end
    end

    assign port_pending[port] = |read_pending;

    always_ff @(posedge select_clk) begin
      select_issued <= {read_half, ens_rd_addr[port][9]};
      select_waiting <= select_issued;
      if (read_pending[1]) begin
        select <= select_waiting;
      end
    end

    assign ens_rd_data[port] = ram_read_data[{select, 1'(port)}];
  end

endmodule
