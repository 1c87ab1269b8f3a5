module sync_cell #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              data_in,
  output logic              data_out,
  output logic [COPIES-1:0] copies
);

  logic first_stage;

  // two plain flops with no reset, so an asserting edge is retimed before it clears anything
  // The copies are second stages beside data_out, each loaded from the first stage, so every copy
  // changes on the same edge as data_out and can be placed near the logic that it serves.
  always_ff @(posedge clk) begin
    first_stage <= data_in;
    data_out    <= first_stage;
    copies      <= {COPIES{first_stage}};
  end

endmodule
