# cfpd_output.sv with coh_valid left out of the reset
/^ *coh_valid <= 1'b0;$/d
