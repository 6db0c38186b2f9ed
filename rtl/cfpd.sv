// Spatial-coherence power Doppler engine
module cfpd #(
  parameter int LANES = 4
) (
  input  logic        clk,
  // Each reset also enters the other clock domain as data, through a
  // synchronizer that clears that domain's side of the register handshake.
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [47:0] smp_data,
  input  logic        smp_frame_start,
  input  logic        smp_tile_start,

  output logic        coh_valid,
  input  logic        coh_ready,
  output logic [15:0] coh_value,
  output logic [15:0] coh_pixel,

  input  logic        ring_clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        ring_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        ring_in,
  output logic        ring_out,

  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  // The scan chains are stitched in the layout, which connects scan_in.
  input  logic [8:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]  scan_out
);

  localparam int UNITS = LANES == 4 ? 3 : 4;
  localparam int SLOTS = LANES == 4 ? 9 : LANES == 5 ? 10 : 12;
  localparam int CONVERTERS = LANES == 4 ? 1 : 2;

  assign scan_out = 9'd0;

  // Main reset
  logic main_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (main_rst_n)
  );

  // Configuration
  logic              enable;
  logic [1:0]        components;
  logic [2:0]        largest_lag;
  logic [47:0][31:0] coefficients;
  logic              idle;
  logic              marker_error;

  // Unit handshakes
  logic              ens_valid;
  logic [13:0]       ens_tile;
  logic              ens_release;
  logic [1:0]        ens_rd_en;
  logic [1:0][9:0]   ens_rd_addr;
  logic [1:0][23:0]  ens_rd_data;
  logic              flt_free;
  logic              flt_wr_en;
  logic [8:0]        flt_wr_addr;
  logic [23:0]       flt_wr_data;
  logic              flt_commit;
  logic [15:0]       flt_commit_pixel;
  logic              sum_valid;
  logic              sum_ready;
  logic [28:0]       sum_value;
  logic [4:0]        sum_lower;
  logic [4:0]        sum_upper;
  logic              sum_last;
  logic [15:0]       sum_pixel;
  logic              res_valid;
  logic              res_ready;
  logic [15:0]       res_value;
  logic [15:0]       res_pixel;
  logic              ingest_busy;
  logic              projector_busy;
  logic              correlator_busy;
  logic              normalizer_busy;
  logic              output_busy;

  assign idle = !enable && !ingest_busy && !projector_busy && !correlator_busy && !normalizer_busy && !output_busy;

  cfpd_ingest u_ingest (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .scan_en         (scan_en),
    .enable          (enable),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_data        (smp_data),
    .smp_frame_start (smp_frame_start),
    .smp_tile_start  (smp_tile_start),
    .ens_valid       (ens_valid),
    .ens_tile        (ens_tile),
    .ens_release     (ens_release),
    .ens_rd_en       (ens_rd_en),
    .ens_rd_addr     (ens_rd_addr),
    .ens_rd_data     (ens_rd_data),
    .marker_error    (marker_error),
    .busy            (ingest_busy)
  );

  cfpd_projector #(.UNITS(UNITS)) u_projector (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .scan_en          (scan_en),
    .components       (components),
    .coefficients     (coefficients),
    .ens_valid        (ens_valid),
    .ens_tile         (ens_tile),
    .ens_release      (ens_release),
    .ens_rd_en        (ens_rd_en),
    .ens_rd_addr      (ens_rd_addr),
    .ens_rd_data      (ens_rd_data),
    .flt_free         (flt_free),
    .flt_wr_en        (flt_wr_en),
    .flt_wr_addr      (flt_wr_addr),
    .flt_wr_data      (flt_wr_data),
    .flt_commit       (flt_commit),
    .flt_commit_pixel (flt_commit_pixel),
    .busy             (projector_busy)
  );

  cfpd_correlator #(.LANES(LANES), .SLOTS(SLOTS)) u_correlator (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .scan_en          (scan_en),
    .flt_free         (flt_free),
    .flt_wr_en        (flt_wr_en),
    .flt_wr_addr      (flt_wr_addr),
    .flt_wr_data      (flt_wr_data),
    .flt_commit       (flt_commit),
    .flt_commit_pixel (flt_commit_pixel),
    .sum_valid        (sum_valid),
    .sum_ready        (sum_ready),
    .sum_value        (sum_value),
    .sum_lower        (sum_lower),
    .sum_upper        (sum_upper),
    .sum_last         (sum_last),
    .sum_pixel        (sum_pixel),
    .busy             (correlator_busy)
  );

  cfpd_normalizer #(.CONVERTERS(CONVERTERS)) u_normalizer (
    .clk         (clk),
    .rst_n       (main_rst_n),
    .scan_en     (scan_en),
    .largest_lag (largest_lag),
    .sum_valid   (sum_valid),
    .sum_ready   (sum_ready),
    .sum_value   (sum_value),
    .sum_lower   (sum_lower),
    .sum_upper   (sum_upper),
    .sum_last    (sum_last),
    .sum_pixel   (sum_pixel),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_value   (res_value),
    .res_pixel   (res_pixel),
    .busy        (normalizer_busy)
  );

  cfpd_output u_output (
    .clk       (clk),
    .rst_n     (main_rst_n),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_value (res_value),
    .res_pixel (res_pixel),
    .coh_valid (coh_valid),
    .coh_ready (coh_ready),
    .coh_value (coh_value),
    .coh_pixel (coh_pixel),
    .busy      (output_busy)
  );

  // Register ring
  logic        request_toggle;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        answer_toggle;
  logic        answer_refused;
  logic [31:0] answer_data;

  cfpd_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .answer_toggle   (answer_toggle),
    .answer_refused  (answer_refused),
    .answer_data     (answer_data)
  );

  cfpd_registers u_registers (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .scan_en         (scan_en),
    .ring_rst_n      (ring_rst_n),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .answer_toggle   (answer_toggle),
    .answer_refused  (answer_refused),
    .answer_data     (answer_data),
    .enable          (enable),
    .components      (components),
    .largest_lag     (largest_lag),
    .coefficients    (coefficients),
    .idle            (idle),
    .marker_error    (marker_error)
  );

endmodule
