# Settings of the release 1.1 edit, which adds the LAGS register to a routed 1.0 layout

# Inputs of the patch logic that read a register of the 1.0 layout: patch port, register as the RTL names it
set patch_registers {
    execute                   u_registers.execute
    held_write                u_registers.held_write
    held_address              u_registers.held_address
    held_data                 u_registers.held_data
    enable                    u_registers.enable
    ingest_in_tile            u_ingest.in_tile
    ingest_half_full          u_ingest.half_full
    ingest_beat_offered       u_ingest.beat_offered
    ingest_ready_last         u_ingest.ready_last
    ingest_smp_ready          u_ingest.smp_ready
    projector_busy            u_projector.busy
    correlator_busy           u_correlator.busy
    normalizer_pixel_open     u_normalizer.pixel_open
    energy_count              u_normalizer.u_energy_buffer.count
    converter_step            u_normalizer.g_converter[0].u_rsqrt.step
    converter_result_valid    u_normalizer.g_converter[0].u_rsqrt.result_valid
    pair_count                u_normalizer.u_pair_queue.count
    normalizer_head_valid     u_normalizer.head_valid
    operand_kind              u_normalizer.operand_kind
    partial_kind              u_normalizer.partial_kind
    product_kind              u_normalizer.product_kind
    normalizer_rho_valid      u_normalizer.rho_valid
    normalizer_closing        u_normalizer.closing
    normalizer_totals_ready   u_normalizer.totals_ready
    normalizer_result_pending u_normalizer.result_pending
    normalizer_res_valid      u_normalizer.res_valid
    output_coh_valid          u_output.coh_valid
    output_skid_valid         u_output.skid_valid
    config_refused            u_registers.status_config_refused
    product_lag               u_normalizer.product_lag
}

# Pins whose old net becomes a patch input and which the patch output then drives: old port, new port, register or
# cell, pin
set patch_rewired {
    answer_data_old      answer_data_next      u_registers.answer_data            D
    answer_refused_old   answer_refused_next   u_registers.answer_refused         D
    config_refused_old   config_refused_next   u_registers.status_config_refused  D
    coherence_enable_old coherence_enable      u_normalizer.u_coherence_gate.u_cell GATE
}

# The new register: its name, width, reset value and the register whose reset and scan enable it shares. It holds
# its value through the patch's load multiplexer, so it needs no clock gate.
set new_register u_registers.largest_lag
set new_register_width 3
set new_register_reset 6
set new_register_like u_registers.components
set new_register_cells {0 sky130_fd_sc_hd__sdfrtp_1 1 sky130_fd_sc_hd__sdfstp_1}

# Reset nets whose bump on the 1.0 layout exceeds this share of their limit get twice the layers' spacing, which
# leaves less of their capacitance to switching neighbours.
set sensitive_share 0.8
set sensitive_rule {-spacing *2}
