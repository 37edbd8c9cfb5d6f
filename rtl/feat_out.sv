// Feature port

module feat_out (
  input  logic clk,
  input  logic rst,
  input  logic test_mode,
  input  logic present,
  input  logic [287:0] head,
  input  logic feat_ready,
  output logic feat_valid,
  output logic [287:0] feat_data,
  output logic pop,
  output logic release_slot
);

  logic feat_clk;

  assign pop = present && (!feat_valid || feat_ready);
  assign release_slot = feat_valid && feat_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      feat_valid <= 1'b0;
    end else begin
      feat_valid <= pop || (feat_valid && !feat_ready);
    end
  end

  clock_gate u_feat_gate (
    .clk(clk),
    .enable(pop),
    .test_mode(test_mode),
    .gated_clk(feat_clk)
  );

  always_ff @(posedge feat_clk) begin
    feat_data <= head;
  end

endmodule
