// Two-flop reset synchronizer: cleared asynchronously, released on the second rising edge

module sync_2ff_clr (
  input  logic clk,
  input  logic clr_n,
  output logic q
);

  logic meta;

  always_ff @(posedge clk or negedge clr_n) begin
    if (!clr_n) begin
      meta <= 1'b0;
      q <= 1'b0;
    end else begin
      meta <= 1'b1;
      q <= meta;
    end
  end

endmodule
