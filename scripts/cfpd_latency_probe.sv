// Cycle stamps of tile beats and coherence outputs, bound into cfpd
module cfpd_latency_probe #(
  parameter int TILE_BEATS = 1024
) (
  input logic        clk,
  input logic        smp_valid,
  input logic        smp_ready,
  input logic        smp_tile_start,
  input logic        coh_valid,
  input logic        coh_ready,
  input logic [15:0] coh_pixel,
  input logic [1:0]  components
);

  // Rising edges of clk since time 0, counted as the testbench counts them
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Sample beats
  // Tiles are numbered by their tile-start beats, as ingest numbers them
  // while enable stays set, so that the outputs' coh_pixel names the same
  // tile.
  int tile = -1;
  int beat = 0;

  always @(posedge clk) begin
    if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
      if (smp_tile_start === 1'b1) begin
        tile++;
        beat = 0;
        $display("latency: tile %0d first_beat %0d components %0d", tile, cycle, components);
      end else if (tile >= 0) begin
        beat++;
      end
      if (tile >= 0 && beat == TILE_BEATS - 1) begin
        $display("latency: tile %0d last_beat %0d", tile, cycle);
      end
    end
  end

  // Coherence outputs
  always @(posedge clk) begin
    if (coh_valid === 1'b1 && coh_ready === 1'b1) begin
      $display("latency: tile %0d pixel %0d output %0d", coh_pixel[15:2], coh_pixel[1:0], cycle);
    end
  end

endmodule

bind cfpd cfpd_latency_probe u_latency_probe (
  .clk            (clk),
  .smp_valid      (smp_valid),
  .smp_ready      (smp_ready),
  .smp_tile_start (smp_tile_start),
  .coh_valid      (coh_valid),
  .coh_ready      (coh_ready),
  .coh_pixel      (coh_pixel),
  .components     (components)
);
