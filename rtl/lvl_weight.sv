// Trilinear corner weights

module lvl_weight (
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  input  logic [1:0] in_slot,
  input  logic [2:0][7:0] in_frac,

  output logic out_valid,
  output logic [1:0] out_slot,
  output logic [7:0][24:0] out_weight
);

  logic [2:0] valid_d;
  logic [2:0][1:0] slot_d;

  logic [2:0][7:0] frac_q;
  logic [3:0][16:0] plane_q;
  logic [7:0] frac_z_q;
  logic [3:0][16:0] plane_d;
  logic [3:0][24:0] upper_q;

  // Follow the retired sample down the delay line
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_d <= 3'd0;
      out_valid <= 1'b0;
    end else begin
      valid_d <= {valid_d[1:0], in_valid};
      out_valid <= valid_d[2];
    end
  end

  always_ff @(posedge clk) begin
    slot_d <= {slot_d[1:0], in_slot};
    out_slot <= slot_d[2];
  end

  // Capture the fractions of the retired sample
  always_ff @(posedge clk) begin
    if (in_valid) begin
      frac_q <= in_frac;
    end
  end

  // Form the four x-y weights
  always_ff @(posedge clk) begin
    if (valid_d[0]) begin
      for (int i = 0; i < 4; i++) begin
        logic [8:0] weight_x;
        logic [8:0] weight_y;
        weight_x = (i & 1) != 0 ? {1'b0, frac_q[0]} : 9'd256 - {1'b0, frac_q[0]};
        weight_y = (i & 2) != 0 ? {1'b0, frac_q[1]} : 9'd256 - {1'b0, frac_q[1]};
        plane_q[i] <= weight_x * weight_y;
      end
      frac_z_q <= frac_q[2];
    end
  end

  // Scale by the upper z weight
  always_ff @(posedge clk) begin
    if (valid_d[1]) begin
      for (int i = 0; i < 4; i++) begin
        upper_q[i] <= plane_q[i] * frac_z_q;
      end
      plane_d <= plane_q;
    end
  end

  // Take the lower z weight as the remainder of 256
  always_ff @(posedge clk) begin
    if (valid_d[2]) begin
      for (int i = 0; i < 4; i++) begin
        out_weight[i] <= {plane_d[i], 8'd0} - upper_q[i];
        out_weight[i + 4] <= upper_q[i];
      end
    end
  end

endmodule
