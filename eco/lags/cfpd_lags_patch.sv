// Logic that the release 1.1 edit adds to a routed 1.0 layout. The edit script connects each input to the register of
// that name in the layout, or to the old data input of a register whose next state changes, and each output to the
// pin that it replaces. Synthesis of the 1.0 design spread idle over several nets, so it is formed again here.
module cfpd_lags_patch (
  // register requests
  input  logic       execute,
  input  logic       held_write,
  input  logic [7:0] held_address,
  input  logic [2:0] held_data,
  input  logic [2:0] largest_lag,
  output logic [2:0] largest_lag_next,

  // busy flags behind idle
  input  logic       enable,
  input  logic       ingest_in_tile,
  input  logic [1:0] ingest_half_full,
  input  logic       ingest_beat_offered,
  input  logic       ingest_ready_last,
  input  logic       ingest_smp_ready,
  input  logic       projector_busy,
  input  logic       correlator_busy,
  input  logic       normalizer_pixel_open,
  input  logic [2:0] energy_count,
  input  logic [3:0] converter_step,
  input  logic       converter_result_valid,
  input  logic [4:0] pair_count,
  input  logic       normalizer_head_valid,
  input  logic [1:0] operand_kind,
  input  logic [1:0] partial_kind,
  input  logic [1:0] product_kind,
  input  logic       normalizer_rho_valid,
  input  logic       normalizer_closing,
  input  logic       normalizer_totals_ready,
  input  logic       normalizer_result_pending,
  input  logic       normalizer_res_valid,
  input  logic       output_coh_valid,
  input  logic       output_skid_valid,

  // next states of 1.0 that change
  input  logic [2:0] answer_data_old,
  input  logic       answer_refused_old,
  input  logic       config_refused_old,
  input  logic       config_refused,
  output logic [2:0] answer_data_next,
  output logic       answer_refused_next,
  output logic       config_refused_next,

  // coherence sum
  input  logic [2:0] product_lag,
  input  logic       coherence_enable_old,
  output logic       coherence_enable
);

  // idle, as the top level forms it
  logic ingest_busy;
  logic normalizer_busy;
  logic idle;

  assign ingest_busy = ingest_in_tile || ingest_half_full != 2'b00 || (ingest_beat_offered && ingest_ready_last)
      || ingest_smp_ready;
  assign normalizer_busy = normalizer_pixel_open
      || energy_count != 3'd0
      || converter_step != 4'd0
      || converter_result_valid
      || pair_count != 5'd0
      || normalizer_head_valid
      || operand_kind != 2'd0
      || partial_kind != 2'd0
      || product_kind != 2'd0
      || normalizer_rho_valid
      || normalizer_closing
      || normalizer_totals_ready
      || normalizer_result_pending
      || normalizer_res_valid;
  assign idle = !enable && !ingest_busy && !projector_busy && !correlator_busy && !normalizer_busy
      && !(output_coh_valid || output_skid_valid);

  // LAGS
  logic lags_address;
  logic lags_value;
  logic lags_applies;
  logic write_lags;
  logic read_lags;

  assign lags_address = held_address == 8'h03;
  assign lags_value = held_data != 3'd0 && held_data != 3'd7;
  assign lags_applies = idle && lags_value;
  assign write_lags = execute && held_write && lags_address && lags_applies;
  assign read_lags = lags_address && !held_write;
  assign largest_lag_next = write_lags ? held_data : largest_lag;

  // Address 0x03 was unmapped, so 1.0 refused every access there and read it as 0.
  assign config_refused_next = write_lags ? config_refused : config_refused_old;
  assign answer_refused_next = answer_refused_old && !(lags_address && (!held_write || lags_applies));
  assign answer_data_next = answer_data_old | (read_lags ? largest_lag : 3'd0);

  // The coherence sum holds while the averages of lags above M go by.
  assign coherence_enable = coherence_enable_old && product_lag <= largest_lag;

endmodule
