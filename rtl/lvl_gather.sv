// Lane select into the reassembly slots

module lvl_gather
  import hge_pkg::*;
(
  input  logic clk,
  input  logic test_mode,

  input  logic [BANKS-1:0][63:0] bank_rdata,
  input  logic [3:0][7:0] serve,

  input  logic copy_valid,
  input  logic [1:0] copy_slot,
  input  logic [3:0][7:0][2:0] slot_bank,
  input  logic [3:0][7:0][1:0] slot_lane,

  output logic [3:0][7:0][15:0] entry
);

  // Sources are numbered 4 bank + lane
  logic [4 * BANKS - 1:0][15:0] source;

  assign source = bank_rdata;

  // Decode the selects of the slot being copied
  logic [7:0][4 * BANKS - 1:0] copy_select;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      copy_select[j] = '0;
      copy_select[j][{slot_bank[copy_slot][j], slot_lane[copy_slot][j]}] = 1'b1;
    end
  end

  // Registers behind a clock gate load without an enable of their own. In
  // test mode they load every cycle, which only scan capture can see.
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic copy;
    logic copy_clk;
    logic [7:0][4 * BANKS - 1:0] select_r;

    // Copy the selects once the slot's earlier occupant has been gathered
    assign copy = copy_valid & (copy_slot == 2'(s));

    clock_gate u_copy_gate (
      .clk(clk),
      .enable(copy),
      .test_mode(test_mode),
      .gated_clk(copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      select_r <= copy_select;
    end

    // Pick each corner's lane with its one-hot select
    for (genvar j = 0; j < 8; j++) begin : g_corner
      logic entry_clk;
      logic [15:0] picked;
      logic [15:0] entry_r;

      clock_gate u_entry_gate (
        .clk(clk),
        .enable(serve[s][j]),
        .test_mode(test_mode),
        .gated_clk(entry_clk)
      );

      always_comb begin
        picked = 16'd0;
        for (int i = 0; i < 4 * BANKS; i++) begin
          picked = picked | ({16{select_r[j][i]}} & source[i]);
        end
      end

      always_ff @(posedge entry_clk) begin
        entry_r <= picked;
      end

      assign entry[s][j] = entry_r;
    end
  end

endmodule
