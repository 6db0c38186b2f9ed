// Clock rule of the SRAM macro pins, bound into every sram_512x32
module sram_clock_rule (
  input logic clk,
  input logic scan_en,
  input logic macro_clk,
  input logic select_n
);

  // Edge toggles
  // Each toggle is written by one clock only, so the comparison on the
  // falling edge sees both settled. Checking starts at the first rising edge
  // with a known csb0, since the wrapper's registers have no reset.
  logic tracking = 1'b0;
  logic access_toggle = 1'b0;
  logic passed_toggle = 1'b0;
  logic access_compared = 1'b0;
  logic passed_compared = 1'b0;
  logic select_known;

  assign select_known = select_n === 1'b0 || select_n === 1'b1;

  always @(posedge clk) begin
    if (select_known) begin
      tracking <= 1'b1;
    end
    if (tracking && !scan_en) begin
      select_defined: assert (select_known)
      else $error("sram clock rule: csb0 of %m is unknown at a clk edge");
      if (select_n == 1'b0) begin
        access_toggle <= !access_toggle;
      end
    end
  end

  // Every clk0 rise has csb0 low
  always @(posedge macro_clk) begin
    if (tracking && !scan_en) begin
      rise_selected: assert (select_n == 1'b0)
      else $error("sram clock rule: clk0 of %m rose with csb0 high");
      if (select_n == 1'b0) begin
        passed_toggle <= !passed_toggle;
      end
    end
  end

  // No edge with csb0 low is suppressed
  // Only the changes since the last falling edge are compared, so that each
  // missed edge is reported once.
  always @(negedge clk) begin
    access_compared <= access_toggle;
    passed_compared <= passed_toggle;
    if (tracking && !scan_en) begin
      access_passed: assert ((access_toggle ^ access_compared) == (passed_toggle ^ passed_compared))
      else $error("sram clock rule: clk0 of %m missed an edge with csb0 low");
    end
  end

endmodule

bind sram_512x32 sram_clock_rule u_clock_rule (
  .clk       (clk),
  .scan_en   (scan_en),
  .macro_clk (macro_clk),
  .select_n  (select_n)
);
