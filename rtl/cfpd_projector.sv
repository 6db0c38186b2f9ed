// The clutter projector hands the elements of each tile to its units in order
// and shares the two ensemble read ports and the filtered write port among them.
// Reading may run one pixel ahead of writing, so the units keep working across a
// pixel boundary, but every pixel is written whole and committed before the next
// one is written. A tile's half is released once its last read has returned.
module cfpd_projector #(
  parameter int UNITS = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        components,
  input  logic [47:0][31:0] coefficients,

  input  logic              ens_valid,
  input  logic [13:0]       ens_tile,
  output logic              ens_release,
  output logic [1:0]        ens_rd_en,
  output logic [1:0][9:0]   ens_rd_addr,
  input  logic [1:0][23:0]  ens_rd_data,

  input  logic              flt_free,
  output logic              flt_wr_en,
  output logic [8:0]        flt_wr_addr,
  output logic [23:0]       flt_wr_data,
  output logic              flt_commit,
  output logic [15:0]       flt_commit_pixel,

  output logic              busy
);

  logic [UNITS-1:0]            unit_ready;
  logic [UNITS-1:0]            unit_start;
  logic [UNITS-1:0]            read_request;
  logic [UNITS-1:0]            read_burst;
  logic [UNITS-1:0]            read_port;
  logic [UNITS-1:0]            read_grant;
  logic [UNITS-1:0]            read_enable;
  logic [UNITS-1:0][9:0]       read_address;
  logic [UNITS-1:0]            reading;
  logic [UNITS-1:0]            write_request;
  logic [UNITS-1:0][1:0]       write_pixel;
  logic [UNITS-1:0]            write_finishing;
  logic [UNITS-1:0]            write_grant;
  logic [UNITS-1:0]            write_enable;
  logic [UNITS-1:0][8:0]       write_address;
  logic [UNITS-1:0][23:0]      write_data;
  logic [UNITS-1:0]            unit_busy;

  // Tile intake and element hand-over
  logic        tile_active;
  logic        tile_dispatched;
  logic        tile_sequence;
  logic [13:0] tile;
  logic [1:0]  read_pixel;
  logic [4:0]  read_element;
  logic        take_tile;
  logic        dispatch;
  logic        release_tile;

  // ens_valid still shows the released half during the pulse.
  assign take_tile = !tile_active && !ens_release && ens_valid;
  assign dispatch = tile_active && !tile_dispatched && |unit_ready;
  assign release_tile = tile_active && tile_dispatched && !(|reading);
  assign unit_start = dispatch ? unit_ready & (~unit_ready + 1'b1) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_active <= 1'b0;
      tile_dispatched <= 1'b0;
      tile_sequence <= 1'b0;
      tile <= '0;
      read_pixel <= '0;
      read_element <= '0;
    end else if (take_tile) begin
      tile_active <= 1'b1;
      tile_dispatched <= 1'b0;
      tile_sequence <= !tile_sequence;
      tile <= ens_tile;
      read_pixel <= '0;
      read_element <= '0;
    end else if (release_tile) begin
      tile_active <= 1'b0;
    end else if (dispatch) begin
      read_element <= read_element + 5'd1;
      if (read_element == 5'd31) begin
        read_pixel <= read_pixel + 2'd1;
        tile_dispatched <= read_pixel == 2'd3;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ens_release <= 1'b0;
    end else begin
      ens_release <= release_tile;
    end
  end

  // Ensemble read ports
  logic [UNITS-1:0] even_request;
  logic [UNITS-1:0] odd_request;
  logic             even_busy;
  logic             odd_busy;
  logic [UNITS-1:0] even_grant;
  logic [UNITS-1:0] odd_grant;

  assign even_request = read_request & ~read_port;
  assign odd_request = read_request & read_port;
  assign even_busy = |(read_burst & ~read_port);
  assign odd_busy = |(read_burst & read_port);
  assign even_grant = even_busy ? '0 : even_request & (~even_request + 1'b1);
  assign odd_grant = odd_busy ? '0 : odd_request & (~odd_request + 1'b1);
  assign read_grant = even_grant | odd_grant;

  always_comb begin
    ens_rd_en = '0;
    ens_rd_addr = '0;
    for (int u = 0; u < UNITS; u++) begin
      if (read_enable[u]) begin
        ens_rd_en[read_port[u]] = 1'b1;
        ens_rd_addr[read_port[u]] = ens_rd_addr[read_port[u]] | read_address[u];
      end
    end
  end

  // Filtered pixel opening and write grant
  logic             write_open;
  logic [1:0]       open_pixel;
  logic [13:0]      open_tile;
  logic             open_sequence;
  logic [8:0]       write_count;
  logic             open_next;
  logic             last_write;
  logic [UNITS-1:0] write_eligible;
  logic [UNITS-1:0] write_preferred;

  // flt_free still shows the committed buffer during the pulse. A new tile's
  // first pixel opens only once intake holds that tile, which gives us its
  // number for the commit.
  assign open_next = !write_open && !flt_commit && flt_free && (open_pixel != 2'd0 || tile_sequence != open_sequence);
  assign last_write = flt_wr_en && write_count == 9'd511;

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      write_eligible[u] = write_open && write_request[u] && write_pixel[u] == open_pixel;
    end
  end

  // Units in the second half of their subtraction go first. This keeps the
  // units out of step, so fewer of them want the port at the same time.
  assign write_preferred = write_eligible & write_finishing;
  assign write_grant = |write_preferred ? write_preferred & (~write_preferred + 1'b1) : write_eligible & (~write_eligible + 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_open <= 1'b0;
      open_pixel <= '0;
      open_tile <= '0;
      open_sequence <= 1'b0;
    end else if (open_next) begin
      write_open <= 1'b1;
      if (open_pixel == 2'd0) begin
        open_tile <= tile;
      end
    end else if (last_write) begin
      write_open <= 1'b0;
      open_pixel <= open_pixel + 2'd1;
      if (open_pixel == 2'd3) begin
        open_sequence <= !open_sequence;
      end
    end
  end

  // Filtered write port
  logic [8:0]  merged_address;
  logic [23:0] merged_data;

  always_comb begin
    merged_address = '0;
    merged_data = '0;
    for (int u = 0; u < UNITS; u++) begin
      merged_address = merged_address | (write_address[u] & {9{write_enable[u]}});
      merged_data = merged_data | (write_data[u] & {24{write_enable[u]}});
    end
  end

  logic flt_write_clk;
  logic flt_commit_clk;

  // The filtered buffer takes the address and data only with flt_wr_en, and
  // the correlator reads the pixel number only with flt_commit.
  clock_gate u_flt_write_gate (
    .clk       (clk),
    .enable    (|write_enable),
    .scan_en   (scan_en),
    .gated_clk (flt_write_clk)
  );

  clock_gate u_flt_commit_gate (
    .clk       (clk),
    .enable    (last_write),
    .scan_en   (scan_en),
    .gated_clk (flt_commit_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flt_wr_en <= 1'b0;
      write_count <= '0;
      flt_commit <= 1'b0;
    end else begin
      flt_wr_en <= |write_enable;
      write_count <= write_count + 9'(flt_wr_en);
      flt_commit <= last_write;
    end
  end

  always_ff @(posedge flt_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      flt_wr_addr <= '0;
    end else begin
      flt_wr_addr <= merged_address;
    end
  end

  always_ff @(posedge flt_write_clk) begin
    flt_wr_data <= merged_data;
  end

  always_ff @(posedge flt_commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      flt_commit_pixel <= '0;
    end else begin
      flt_commit_pixel <= {open_tile, open_pixel};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= tile_active || |unit_busy || flt_wr_en || flt_commit;
    end
  end

  // Units
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    cfpd_projector_unit u_unit (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .components      (components),
      .coefficients    (coefficients),
      .ready           (unit_ready[u]),
      .start           (unit_start[u]),
      .start_element   (read_element),
      .start_pixel     (read_pixel),
      .read_request    (read_request[u]),
      .read_burst      (read_burst[u]),
      .read_port       (read_port[u]),
      .read_grant      (read_grant[u]),
      .read_enable     (read_enable[u]),
      .read_address    (read_address[u]),
      .read_data       (ens_rd_data),
      .reading         (reading[u]),
      .write_request   (write_request[u]),
      .write_pixel     (write_pixel[u]),
      .write_finishing (write_finishing[u]),
      .write_grant     (write_grant[u]),
      .write_enable    (write_enable[u]),
      .write_address   (write_address[u]),
      .write_data      (write_data[u]),
      .busy            (unit_busy[u])
    );
  end

  // Port sharing checks
  logic [UNITS-1:0] even_reads;
  logic [UNITS-1:0] odd_reads;

  assign even_reads = read_enable & ~read_port;
  assign odd_reads = read_enable & read_port;

  // The disable of these checks reads rst_n as a plain signal.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) (write_enable & (write_enable - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (even_reads & (even_reads - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (odd_reads & (odd_reads - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) !flt_wr_en || write_open);
  /* verilator lint_on SYNCASYNCNET */

endmodule
