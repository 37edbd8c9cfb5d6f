// Trilinear blend of the corner features

module lvl_blend (
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  input  logic [1:0] in_slot,
  input  logic [7:0][24:0] in_weight,
  input  logic [3:0][7:0][15:0] entry,

  output logic res_valid,
  output logic [31:0] res_feat
);

  // Every partial sum fits 32 bits because the weights add up to 2^24.
  logic [2:0] valid_d;
  logic [1:0][7:0][31:0] product_q;
  logic [1:0][1:0][31:0] half_q;
  logic [1:0][15:0] feature_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_d <= 3'd0;
      res_valid <= 1'b0;
    end else begin
      valid_d <= {valid_d[1:0], in_valid};
      res_valid <= valid_d[2];
    end
  end

  // Multiply each corner's features by its weight
  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int m = 0; m < 2; m++) begin
        for (int j = 0; j < 8; j++) begin
          logic signed [7:0] feature;
          feature = entry[in_slot][j][8 * m +: 8];
          product_q[m][j] <= 32'($signed({1'b0, in_weight[j]}) * feature);
        end
      end
    end
  end

  // Add the products in two groups of four
  always_ff @(posedge clk) begin
    if (valid_d[0]) begin
      for (int m = 0; m < 2; m++) begin
        for (int g = 0; g < 2; g++) begin
          half_q[m][g] <= product_q[m][4 * g] + product_q[m][4 * g + 1] + product_q[m][4 * g + 2] + product_q[m][4 * g + 3];
        end
      end
    end
  end

  // Round to the nearest 1/256 of a table feature
  always_ff @(posedge clk) begin
    if (valid_d[1]) begin
      for (int m = 0; m < 2; m++) begin
        feature_q[m] <= 16'((half_q[m][0] + half_q[m][1] + 32'h0000_8000) >> 16);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_d[2]) begin
      res_feat <= feature_q;
    end
  end

endmodule
