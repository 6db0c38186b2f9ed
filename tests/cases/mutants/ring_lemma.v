// Lemma of the ring proof: in the send state, with the main domain running, no answer is pending. The patch of
// ring_answer_seen changes the update of answer_seen only in that state, when the main domain runs and an answer has
// arrived, so where this lemma holds the patched ring takes every step that the RTL takes.
module ring_lemma (
  input [1:0] state,
  input       main_running,
  input       answer_sync,
  input       answer_seen
);

  localparam [1:0] SEND = 2'd3;

  always @* begin
    assert (!(state == SEND && main_running && answer_sync != answer_seen));
  end

endmodule
