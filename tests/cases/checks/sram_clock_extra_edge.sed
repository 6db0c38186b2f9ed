# The clk0 gate opens with the input registers, so it also passes the edge that clears a request
/u_macro_gate/,/);/s/\.enable    (!select_n)/.enable    (input_enable)/
