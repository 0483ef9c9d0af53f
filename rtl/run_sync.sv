// Run signal of a reset domain, asserted and released on clock edges.
module run_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic run
);

  logic first_stage;
  logic second_stage;

  // Neither flop has an asynchronous clear, so run only changes on an edge and a register that
  // takes it as a synchronous reset never sees its D change between edges.
  always_ff @(posedge clk) begin
    first_stage  <= rst_n_in;
    second_stage <= first_stage;
  end

  assign run = second_stage;

endmodule
