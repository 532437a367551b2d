module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= !reset_n_in;
    reset_out <= stage1;
  end

endmodule
