# Settings of the cfpd revision with the coherence port on the north edge

# Port budgets
set sample_input_budget 6.1
set coherence_output_budget 5.5

# Coherence pins on the north edge, west to east: port, position, x of the pin's centre in um, layer
# The top takes the bus at the north edge above the east column, where its scan converter will stand. The handshake
# stands at the west end, then coh_value and coh_pixel from bit 0 up, which is the order in which the old port buffers
# stand from south to north at the east edge, so the new wires from them to the pins turn the north-east corner side by
# side and need not cross. The pins stand six met2 tracks (2.76 um) apart, the east one 21 um inside the
# core's east edge. They are on met2 because no supply runs on it there, while the met4 stripes cross the column every
# 27 um.
set north_pins {
    coh_valid       0 3206.89 met2
    coh_ready       1 3209.65 met2
    coh_value[0]    2 3212.41 met2
    coh_value[1]    3 3215.17 met2
    coh_value[2]    4 3217.93 met2
    coh_value[3]    5 3220.69 met2
    coh_value[4]    6 3223.45 met2
    coh_value[5]    7 3226.21 met2
    coh_value[6]    8 3228.97 met2
    coh_value[7]    9 3231.73 met2
    coh_value[8]   10 3234.49 met2
    coh_value[9]   11 3237.25 met2
    coh_value[10]  12 3240.01 met2
    coh_value[11]  13 3242.77 met2
    coh_value[12]  14 3245.53 met2
    coh_value[13]  15 3248.29 met2
    coh_value[14]  16 3251.05 met2
    coh_value[15]  17 3253.81 met2
    coh_pixel[0]   18 3256.57 met2
    coh_pixel[1]   19 3259.33 met2
    coh_pixel[2]   20 3262.09 met2
    coh_pixel[3]   21 3264.85 met2
    coh_pixel[4]   22 3267.61 met2
    coh_pixel[5]   23 3270.37 met2
    coh_pixel[6]   24 3273.13 met2
    coh_pixel[7]   25 3275.89 met2
    coh_pixel[8]   26 3278.65 met2
    coh_pixel[9]   27 3281.41 met2
    coh_pixel[10]  28 3284.17 met2
    coh_pixel[11]  29 3286.93 met2
    coh_pixel[12]  30 3289.69 met2
    coh_pixel[13]  31 3292.45 met2
    coh_pixel[14]  32 3295.21 met2
    coh_pixel[15]  33 3297.97 met2
}

# Port buffers
# Each coherence port gets a new buffer at its pin, and the old port buffer at the east edge stays where it is.
set port_buffer_cell sky130_fd_sc_hd__buf_2
