# Library cells of the cfpd flow

# Scan flops, enable flops and inferred latches stay out of synthesis and repair: the scan step adds the scan flops itself.
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlclkp_*
}
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1

# Each flip-flop and its mux-D scan twin
set scan_pairs {
    sky130_fd_sc_hd__dfxtp sky130_fd_sc_hd__sdfxtp
    sky130_fd_sc_hd__dfxbp sky130_fd_sc_hd__sdfxbp
    sky130_fd_sc_hd__dfrtp sky130_fd_sc_hd__sdfrtp
    sky130_fd_sc_hd__dfrtn sky130_fd_sc_hd__sdfrtn
    sky130_fd_sc_hd__dfrbp sky130_fd_sc_hd__sdfrbp
    sky130_fd_sc_hd__dfstp sky130_fd_sc_hd__sdfstp
    sky130_fd_sc_hd__dfsbp sky130_fd_sc_hd__sdfsbp
    sky130_fd_sc_hd__dfbbp sky130_fd_sc_hd__sdfbbp
    sky130_fd_sc_hd__dfbbn sky130_fd_sc_hd__sdfbbn
}
