// Checks that every acknowledge the bridge acts on carries the tag of its own request.
module tag_check (
  input logic acknowledge_final,
  input logic sample_tag,
  input logic request_tag
);

  always_comb begin
    assert (!acknowledge_final || sample_tag == request_tag);
  end

endmodule

bind apb_bridge tag_check u_tag_check (.*);
