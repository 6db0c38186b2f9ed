// Planted false lemma: it claims that no answer is ever pending in the wait state while the main domain runs, which
// every answered request breaks. Its proof must end refuted.
module ring_lemma_false (
  input [1:0] state,
  input       main_running,
  input       answer_sync,
  input       answer_seen
);

  localparam [1:0] WAIT = 2'd2;

  always @* begin
    assert (!(state == WAIT && main_running && answer_sync != answer_seen));
  end

endmodule
