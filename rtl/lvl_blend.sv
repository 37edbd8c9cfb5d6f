// Trilinear blend of the corner features

module lvl_blend (
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  input  logic [1:0] in_slot,
  input  logic [2:0][7:0] in_frac,
  input  logic [3:0][7:0][15:0] entry,

  output logic res_valid,
  output logic [31:0] res_feat
);

  // The last entries of a retired sample land four cycles after it leaves
  // the window, so its slot and fractions wait in this line.
  logic [3:0] wait_valid;
  logic [3:0][1:0] wait_slot;
  logic [3:0][2:0][7:0] wait_frac;

  logic [2:0] stage_valid;
  logic [2:0][7:0] difference_frac;
  logic [1:0][7:0] x_frac;
  logic [7:0] y_frac;

  // Corner differences, line, plane and sum. Every stored value is the exact
  // value in its own width, so each stage works modulo its result width.
  logic [1:0][7:0] base_q;
  logic [1:0][8:0] diff_x_q;
  logic [1:0][8:0] diff_y_q;
  logic [1:0][8:0] diff_z_q;
  logic [1:0][9:0] diff_xy_q;
  logic [1:0][9:0] diff_xz_q;
  logic [1:0][9:0] diff_yz_q;
  logic [1:0][10:0] diff_xyz_q;
  logic [1:0][15:0] line_q;
  logic [1:0][16:0] line_y_q;
  logic [1:0][16:0] line_z_q;
  logic [1:0][17:0] line_yz_q;
  logic [1:0][23:0] plane_q;
  logic [1:0][24:0] plane_z_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid <= 4'd0;
      stage_valid <= 3'd0;
      res_valid <= 1'b0;
    end else begin
      wait_valid <= {wait_valid[2:0], in_valid};
      stage_valid <= {stage_valid[1:0], wait_valid[3]};
      res_valid <= stage_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    wait_slot <= {wait_slot[2:0], in_slot};
    wait_frac <= {wait_frac[2:0], in_frac};
  end

  // Form the finite differences of the corner features
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      logic signed [10:0] v [8];
      for (int j = 0; j < 8; j++) begin
        v[j] = 11'($signed(entry[wait_slot[3]][j][8 * m +: 8]));
      end
      base_q[m] <= 8'(v[0]);
      diff_x_q[m] <= 9'(v[1] - v[0]);
      diff_y_q[m] <= 9'(v[2] - v[0]);
      diff_z_q[m] <= 9'(v[4] - v[0]);
      diff_xy_q[m] <= 10'(v[3] - v[2] - v[1] + v[0]);
      diff_xz_q[m] <= 10'(v[5] - v[4] - v[1] + v[0]);
      diff_yz_q[m] <= 10'(v[6] - v[4] - v[2] + v[0]);
      diff_xyz_q[m] <= 11'(v[7] - v[6] - v[5] + v[4] - v[3] + v[2] + v[1] - v[0]);
    end
    difference_frac <= wait_frac[3];
  end

  // Interpolate along x, scale 2^8
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      logic signed [8:0] fx;
      fx = $signed({1'b0, difference_frac[0]});
      line_q[m] <= {base_q[m], 8'd0} + 16'($signed(diff_x_q[m]) * fx);
      line_y_q[m] <= {diff_y_q[m], 8'd0} + 17'($signed(diff_xy_q[m]) * fx);
      line_z_q[m] <= {diff_z_q[m], 8'd0} + 17'($signed(diff_xz_q[m]) * fx);
      line_yz_q[m] <= {diff_yz_q[m], 8'd0} + 18'($signed(diff_xyz_q[m]) * fx);
    end
    x_frac <= {difference_frac[2], difference_frac[1]};
  end

  // Interpolate along y, scale 2^16
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      logic signed [8:0] fy;
      fy = $signed({1'b0, x_frac[0]});
      plane_q[m] <= {line_q[m], 8'd0} + 24'($signed(line_y_q[m]) * fy);
      plane_z_q[m] <= {line_z_q[m], 8'd0} + 25'($signed(line_yz_q[m]) * fy);
    end
    y_frac <= x_frac[1];
  end

  // Interpolate along z, scale 2^24, and round into the output register
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      logic signed [8:0] fz;
      logic [31:0] sum;
      fz = $signed({1'b0, y_frac});
      sum = {plane_q[m], 8'd0} + 32'($signed(plane_z_q[m]) * fz) + 32'h0000_8000;
      res_feat[16 * m +: 16] <= 16'(sum >> 16);
    end
  end

endmodule
