// Corner hash and bank mapping

module lvl_hash (
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  output logic in_ready,
  input  logic [2:0][11:0] in_cell,
  input  logic [2:0][7:0] in_frac,

  output logic out_valid,
  input  logic out_ready,
  output logic [7:0][2:0] out_bank,
  output logic [7:0][7:0] out_word,
  output logic [7:0][1:0] out_lane,
  output logic [2:0][7:0] out_frac
);

  // Low 13 bits of the hash primes
  localparam logic [12:0] PRIME_Y = 13'd6577;
  localparam logic [12:0] PRIME_Z = 13'd6037;

  logic load;
  logic [1:0][12:0] term_x;
  logic [1:0][12:0] term_y;
  logic [1:0][12:0] term_z;

  assign in_ready = ~out_valid | out_ready;
  assign load = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (in_ready) begin
      out_valid <= in_valid;
    end
  end

  // Register the per-axis terms of both corner rows
  always_ff @(posedge clk) begin
    if (load) begin
      term_x[0] <= {1'b0, in_cell[0]};
      term_x[1] <= {1'b0, in_cell[0]} + 13'd1;
      term_y[0] <= {1'b0, in_cell[1]} * PRIME_Y;
      term_y[1] <= ({1'b0, in_cell[1]} + 13'd1) * PRIME_Y;
      term_z[0] <= {1'b0, in_cell[2]} * PRIME_Z;
      term_z[1] <= ({1'b0, in_cell[2]} + 13'd1) * PRIME_Z;
      out_frac <= in_frac;
    end
  end

  // Combine the terms and fold the bank
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [12:0] index;
      index = term_x[j & 1] ^ term_y[(j >> 1) & 1] ^ term_z[(j >> 2) & 1];
      out_bank[j][0] = index[0];
      out_bank[j][1] = index[1] ^ index[4] ^ index[6] ^ index[8] ^ index[10] ^ index[12];
      out_bank[j][2] = index[2] ^ index[3] ^ index[5] ^ index[7] ^ index[9] ^ index[11];
      out_word[j] = index[12:5];
      out_lane[j] = index[4:3];
    end
  end

endmodule
