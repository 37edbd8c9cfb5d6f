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

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic copy;
    logic copy_clk;
    logic [7:0][2:0] bank_r;
    logic [7:0][1:0] lane_r;

    // Copy the slot's selects once its earlier occupant has been gathered
    assign copy = copy_valid & (copy_slot == 2'(s));

    clock_gate u_copy_gate (
      .clk(clk),
      .enable(copy),
      .test_mode(test_mode),
      .gated_clk(copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (copy) begin
        bank_r <= slot_bank[s];
        lane_r <= slot_lane[s];
      end
    end

    // Pick each corner's lane from its bank's read register
    for (genvar j = 0; j < 8; j++) begin : g_corner
      logic entry_clk;
      logic [63:0] word;
      logic [15:0] entry_r;

      clock_gate u_entry_gate (
        .clk(clk),
        .enable(serve[s][j]),
        .test_mode(test_mode),
        .gated_clk(entry_clk)
      );

      assign word = bank_rdata[bank_r[j]];

      always_ff @(posedge entry_clk) begin
        if (serve[s][j]) begin
          entry_r <= word[16 * lane_r[j] +: 16];
        end
      end

      assign entry[s][j] = entry_r;
    end
  end

endmodule
