// Position scaling to the level grid

module lvl_scale (
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  output logic in_ready,
  input  logic [59:0] in_pos,
  input  logic [11:0] resolution,

  output logic out_valid,
  input  logic out_ready,
  output logic [2:0][11:0] out_cell,
  output logic [2:0][7:0] out_frac
);

  logic part_valid;
  logic part_ready;
  logic part_load;
  logic [2:0][2:0][23:0] part;
  logic stage_ready;
  logic out_load;

  // Advance each stage when the next one is free or moving
  assign stage_ready = ~out_valid | out_ready;
  assign part_ready = ~part_valid | stage_ready;
  assign in_ready = part_ready;
  assign part_load = in_valid & part_ready;
  assign out_load = part_valid & stage_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (part_ready) begin
        part_valid <= in_valid;
      end
      if (stage_ready) begin
        out_valid <= part_valid;
      end
    end
  end

  // Multiply by four-bit slices of the resolution
  always_ff @(posedge clk) begin
    if (part_load) begin
      for (int a = 0; a < 3; a++) begin
        for (int s = 0; s < 3; s++) begin
          part[a][s] <= in_pos[20 * a +: 20] * resolution[4 * s +: 4];
        end
      end
    end
  end

  // Add the slices and split cell and fraction
  always_ff @(posedge clk) begin
    if (out_load) begin
      for (int a = 0; a < 3; a++) begin
        {out_cell[a], out_frac[a]} <= 20'(({8'd0, part[a][0]} + {4'd0, part[a][1], 4'd0} + {part[a][2], 8'd0}) >> 12);
      end
    end
  end

endmodule
