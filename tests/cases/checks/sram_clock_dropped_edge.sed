# The clk0 gate stays shut for every access to address 0
/u_macro_gate/,/);/s/\.enable    (!select_n)/.enable    (!select_n \&\& address_q != 9'd0)/
