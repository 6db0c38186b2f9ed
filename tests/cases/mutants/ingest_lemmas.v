// Facts of the ensemble halves that the tile-number proof needs, checked along with it
module ingest_lemmas (
  input [1:0]  half_full,
  input        read_half,
  input        write_half,
  input        in_tile,
  input        smp_ready,
  input        tile_active,
  input        ens_release,
  input [13:0] number_gold,
  input [13:0] number_gate
);

  // Half 0 is waiting for the projector, or being filled
  wire waiting = half_full[0] && !(read_half == 1'b0 && (tile_active || ens_release));
  wire filling = in_tile && write_half == 1'b0;

  always @* begin
    if (half_full == 2'b00 || half_full == 2'b11) begin
      assert (read_half == write_half);
    end else begin
      assert (half_full[read_half] && write_half != read_half);
    end
    if (tile_active) begin
      assert (half_full[read_half]);
    end
    if (ens_release) begin
      assert (!tile_active && half_full[read_half]);
    end
    if (in_tile) begin
      assert (!half_full[write_half]);
    end
    if (smp_ready && !in_tile) begin
      assert (!half_full[write_half]);
    end
    if (waiting || filling) begin
      assert (number_gold == number_gate);
    end
  end

endmodule
