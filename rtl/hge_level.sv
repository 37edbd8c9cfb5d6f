// Hash-grid level partition

module hge_level
  import hge_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic smp_valid,
  input  logic [59:0] smp_pos,
  output logic smp_credit,

  output logic res_valid,
  output logic [31:0] res_feat,

  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic bist_mode,
  input  logic bist_valid,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  input  logic bist_check,
  output logic [BANKS-1:0] bist_fail,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_LEVEL-1:0] scan_in,
  output logic [SCAN_LEVEL-1:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  logic unused;
  assign unused = ^{cfg_addr[14:13], cfg_wdata[31:16], scan_in};

  // Register the reset like every other port. A sample or request is then
  // taken from the second cycle in which rst is low.
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Port registers
  logic smp_valid_q;
  logic [59:0] smp_pos_q;
  logic cfg_req_q;
  logic cfg_we_q;
  logic [13:0] cfg_addr_q;
  logic [15:0] cfg_wdata_q;
  logic bist_mode_q;
  logic bist_mode_d;
  logic bist_valid_q;
  logic bist_we_q;
  logic [7:0] bist_addr_q;
  logic bist_data_q;
  logic bist_check_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      smp_valid_q <= 1'b0;
      cfg_req_q <= 1'b0;
      bist_mode_q <= 1'b0;
      bist_mode_d <= 1'b0;
      bist_valid_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      cfg_req_q <= cfg_req;
      bist_mode_q <= bist_mode;
      bist_mode_d <= bist_mode_q;
      bist_valid_q <= bist_valid;
    end
  end

  always_ff @(posedge clk) begin
    smp_pos_q <= smp_pos;
    cfg_we_q <= cfg_we;
    cfg_addr_q <= {cfg_addr[15], cfg_addr[12:0]};
    cfg_wdata_q <= cfg_wdata[15:0];
    bist_we_q <= bist_we;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
    bist_check_q <= bist_check;
  end

  // Input FIFO
  logic fifo_valid;
  logic fifo_ready;
  logic [59:0] fifo_pos;

  lvl_infifo u_infifo (
    .clk(clk),
    .rst(rst_q),
    .test_mode(test_mode),
    .in_valid(smp_valid_q),
    .in_pos(smp_pos_q),
    .out_valid(fifo_valid),
    .out_pos(fifo_pos),
    .out_ready(fifo_ready),
    .credit(smp_credit)
  );

  // Scale and hash
  logic [11:0] resolution;
  logic scale_valid;
  logic scale_ready;
  logic [2:0][11:0] cell_coord;
  logic [2:0][7:0] position_frac;

  lvl_scale u_scale (
    .clk(clk),
    .rst(rst_q),
    .in_valid(fifo_valid),
    .in_ready(fifo_ready),
    .in_pos(fifo_pos),
    .resolution(resolution),
    .out_valid(scale_valid),
    .out_ready(scale_ready),
    .out_cell(cell_coord),
    .out_frac(position_frac)
  );

  logic hash_valid;
  logic hash_ready;
  logic [7:0][2:0] hash_bank;
  logic [7:0][7:0] hash_word;
  logic [7:0][1:0] hash_lane;
  logic [2:0][7:0] hash_frac;

  lvl_hash u_hash (
    .clk(clk),
    .rst(rst_q),
    .in_valid(scale_valid),
    .in_ready(scale_ready),
    .in_cell(cell_coord),
    .in_frac(position_frac),
    .out_valid(hash_valid),
    .out_ready(hash_ready),
    .out_bank(hash_bank),
    .out_word(hash_word),
    .out_lane(hash_lane),
    .out_frac(hash_frac)
  );

  // Window
  logic [BANKS-1:0] read_valid;
  logic [BANKS-1:0][7:0] read_word;
  logic [3:0][7:0] serve;
  logic copy_valid;
  logic [1:0] copy_slot;
  logic [3:0][7:0][2:0] slot_bank;
  logic [3:0][7:0][1:0] slot_lane;
  logic exit_valid;
  logic [1:0] exit_slot;
  logic [2:0][7:0] exit_frac;

  lvl_window u_window (
    .clk(clk),
    .rst(rst_q),
    .test_mode(test_mode),
    .in_valid(hash_valid),
    .in_ready(hash_ready),
    .in_bank(hash_bank),
    .in_word(hash_word),
    .in_lane(hash_lane),
    .in_frac(hash_frac),
    .read_valid(read_valid),
    .read_word(read_word),
    .serve_late(serve),
    .copy_valid(copy_valid),
    .copy_slot(copy_slot),
    .slot_bank(slot_bank),
    .slot_lane(slot_lane),
    .exit_valid(exit_valid),
    .exit_slot(exit_slot),
    .exit_frac(exit_frac)
  );

  // Register port access
  logic [BANKS-1:0] cfg_bank_valid;
  logic cfg_bank_we;
  logic [7:0] cfg_bank_word;
  logic [63:0] cfg_bank_wdata;
  logic [BANKS-1:0][63:0] bank_rdata;

  lvl_cfg u_cfg (
    .clk(clk),
    .rst(rst_q),
    .test_mode(test_mode),
    .req(cfg_req_q),
    .we(cfg_we_q),
    .resolution_sel(cfg_addr_q[13]),
    .index(cfg_addr_q[12:0]),
    .wdata(cfg_wdata_q),
    .ack(cfg_ack),
    .rdata(cfg_rdata),
    .resolution(resolution),
    .bank_valid(cfg_bank_valid),
    .bank_we(cfg_bank_we),
    .bank_word(cfg_bank_word),
    .bank_wdata(cfg_bank_wdata),
    .bank_rdata(bank_rdata)
  );

  // Banks
  logic bist_clear;

  assign bist_clear = bist_mode_q & ~bist_mode_d;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    lvl_bank u_bank (
      .clk(clk),
      .rst(rst_q),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .read_valid(read_valid[b]),
      .read_word(read_word[b]),
      .cfg_valid(cfg_bank_valid[b]),
      .cfg_we(cfg_bank_we),
      .cfg_word(cfg_bank_word),
      .cfg_wdata(cfg_bank_wdata),
      .bist_mode(bist_mode_q),
      .bist_valid(bist_valid_q),
      .bist_we(bist_we_q),
      .bist_addr(bist_addr_q),
      .bist_data(bist_data_q),
      .bist_check(bist_check_q),
      .bist_clear(bist_clear),
      .rdata(bank_rdata[b]),
      .fail(bist_fail[b])
    );
  end

  // Gather and blend
  logic [3:0][7:0][15:0] entry;

  lvl_gather u_gather (
    .clk(clk),
    .test_mode(test_mode),
    .bank_rdata(bank_rdata),
    .serve(serve),
    .copy_valid(copy_valid),
    .copy_slot(copy_slot),
    .slot_bank(slot_bank),
    .slot_lane(slot_lane),
    .entry(entry)
  );

  lvl_blend u_blend (
    .clk(clk),
    .rst(rst_q),
    .in_valid(exit_valid),
    .in_slot(exit_slot),
    .in_frac(exit_frac),
    .entry(entry),
    .res_valid(res_valid),
    .res_feat(res_feat)
  );

endmodule
