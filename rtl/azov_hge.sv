// Azov-HGE top

module azov_hge (
  input  logic clk,
  input  logic rst_n,
  input  logic ray_valid,
  output logic ray_ready,
  input  logic [143:0] ray_data,
  output logic feat_valid,
  input  logic feat_ready,
  output logic [287:0] feat_data,
  input  logic clk_reg,
  input  logic rst_reg_n,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [23:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [hge_pkg::SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [hge_pkg::SCAN_CHAINS-1:0] scan_out
);

  localparam int SCAN_LEVEL = hge_pkg::SCAN_LEVEL;
  localparam int SCAN_PARTITIONS = hge_pkg::LEVELS * hge_pkg::SCAN_LEVEL;

  // Resets
  logic core_rst;
  logic reg_rst;
  logic reg_rst_core;
  logic ready;
  logic [7:0] part_rst;

  // Rays and marcher
  logic port_open;
  logic ray_accept;
  logic ray_held;
  logic [143:0] ray;
  logic ray_take;
  logic [7:0] march_ce;
  logic [7:0] march_addr;
  logic march_busy;
  logic sample_valid;
  logic [59:0] sample_pos;
  logic [31:0] sample_tag;

  // Issue and realignment
  logic [2:0] queue_free;
  logic queue_empty;
  logic slot_free;
  logic slots_clear;
  logic issue;
  logic [31:0] issue_tag;
  logic present;
  logic [287:0] head;
  logic pop;

  // Register access
  logic host_req;
  logic host_we;
  logic [23:0] host_addr;
  logic [31:0] host_wdata;
  logic core_ack;
  logic [31:0] core_rdata;
  logic ray_hold;
  logic grid_req;
  logic grid_we;
  logic [2:0] grid_macro;
  logic [7:0] grid_addr;
  logic [1:0] grid_lane;
  logic [31:0] grid_wdata;
  logic [31:0] grid_rdata;
  logic [1023:0] grid_words;
  logic cfg_req;
  logic [2:0] cfg_level;
  logic cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  // BIST
  logic bist_start;
  logic bist_busy;
  logic bist_done;
  logic bist_clear;
  logic bist_mode;
  logic bist_valid;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_data;
  logic bist_check;
  logic [7:0] grid_fail;
  logic [7:0][7:0] level_fail;

  // Partition ports
  logic [7:0] smp_valid;
  logic [7:0][59:0] smp_pos;
  logic [7:0] part_cfg_req;
  logic part_cfg_we;
  logic [15:0] part_cfg_addr;
  logic [31:0] part_cfg_wdata;
  logic part_bist_mode;
  logic part_bist_valid;
  logic part_bist_we;
  logic [7:0] part_bist_addr;
  logic part_bist_data;
  logic part_bist_check;
  logic [7:0] part_res_valid;
  logic [7:0][31:0] part_res_feat;
  logic [7:0] part_credit;
  logic [7:0] part_cfg_ack;
  logic [7:0][31:0] part_cfg_rdata;
  logic [7:0][15:0] part_cfg_entry;
  logic [7:0][hge_pkg::BANKS-1:0] part_bist_fail;
  logic [7:0] res_valid;
  logic [7:0][31:0] res_feat;
  logic [7:0] credit_return;

  rst_sync u_rst_sync (
    .clk(clk),
    .clk_reg(clk_reg),
    .rst_n(rst_n),
    .rst_reg_n(rst_reg_n),
    .test_mode(test_mode),
    .core_rst(core_rst),
    .reg_rst(reg_rst),
    .reg_rst_core(reg_rst_core)
  );

  // Ray port and marcher
  assign port_open = ready && !ray_hold;

  ray_in u_ray_in (
    .clk(clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .port_open(port_open),
    .take(ray_take),
    .accept(ray_accept),
    .held(ray_held),
    .ray(ray)
  );

  marcher u_marcher (
    .clk(clk),
    .rst(core_rst),
    .ray_held(ray_held),
    .ray(ray),
    .ray_take(ray_take),
    .queue_free(queue_free),
    .grid_ce(march_ce),
    .grid_addr(march_addr),
    .grid_rdata(grid_words),
    .sample_valid(sample_valid),
    .sample_pos(sample_pos),
    .sample_tag(sample_tag),
    .busy(march_busy)
  );

  occ_grid u_occ_grid (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .func_ce(march_ce),
    .func_addr(march_addr),
    .cfg_req(grid_req),
    .cfg_we(grid_we),
    .cfg_macro(grid_macro),
    .cfg_addr(grid_addr),
    .cfg_lane(grid_lane),
    .cfg_wdata(grid_wdata),
    .cfg_rdata(grid_rdata),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .rdata(grid_words),
    .fail(grid_fail)
  );

  // Issue and spine
  spine_out u_spine_out (
    .clk(clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .sample_valid(sample_valid),
    .sample_pos(sample_pos),
    .sample_tag(sample_tag),
    .queue_free(queue_free),
    .queue_empty(queue_empty),
    .slot_free(slot_free),
    .issue(issue),
    .issue_tag(issue_tag),
    .credit_return(credit_return),
    .cfg_req(cfg_req),
    .cfg_level(cfg_level),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .ready(ready),
    .part_rst(part_rst),
    .smp_valid(smp_valid),
    .smp_pos(smp_pos),
    .part_cfg_req(part_cfg_req),
    .part_cfg_we(part_cfg_we),
    .part_cfg_addr(part_cfg_addr),
    .part_cfg_wdata(part_cfg_wdata),
    .part_bist_mode(part_bist_mode),
    .part_bist_valid(part_bist_valid),
    .part_bist_we(part_bist_we),
    .part_bist_addr(part_bist_addr),
    .part_bist_data(part_bist_data),
    .part_bist_check(part_bist_check)
  );

  // Take the lower half of each partition's answer. A table entry or a
  // resolution never sets the upper half, so it stays off the spine.
  always_comb begin
    for (int level = 0; level < hge_pkg::LEVELS; level++) begin
      part_cfg_entry[level] = part_cfg_rdata[level][15:0];
    end
  end

  spine_ret u_spine_ret (
    .clk(clk),
    .rst(core_rst),
    .res_valid_in(part_res_valid),
    .res_feat_in(part_res_feat),
    .credit_in(part_credit),
    .cfg_ack_in(part_cfg_ack),
    .cfg_rdata_in(part_cfg_entry),
    .bist_fail_in(part_bist_fail),
    .res_valid(res_valid),
    .res_feat(res_feat),
    .credit(credit_return),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .bist_fail(level_fail)
  );

  // Realignment and feature port
  realign u_realign (
    .clk(clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .issue(issue),
    .issue_tag(issue_tag),
    .res_valid(res_valid),
    .res_feat(res_feat),
    .pop(pop),
    .slot_free(slot_free),
    .slots_clear(slots_clear),
    .present(present),
    .head(head)
  );

  feat_out u_feat_out (
    .clk(clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .present(present),
    .head(head),
    .feat_ready(feat_ready),
    .feat_valid(feat_valid),
    .feat_data(feat_data),
    .pop(pop)
  );

  // Register port
  regport u_regport (
    .clk_reg(clk_reg),
    .reg_rst(reg_rst),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .host_req(host_req),
    .host_we(host_we),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata)
  );

  regfile u_regfile (
    .clk(clk),
    .core_rst(core_rst),
    .reg_rst_core(reg_rst_core),
    .host_req(host_req),
    .host_we(host_we),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .ready(ready),
    .ray_ready(ray_ready),
    .ray_accept(ray_accept),
    .ray_held(ray_held),
    .march_busy(march_busy),
    .queue_empty(queue_empty),
    .slots_clear(slots_clear),
    .feat_valid(feat_valid),
    .ray_hold(ray_hold),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .grid_fail(grid_fail),
    .level_fail(level_fail),
    .grid_req(grid_req),
    .grid_we(grid_we),
    .grid_macro(grid_macro),
    .grid_addr(grid_addr),
    .grid_lane(grid_lane),
    .grid_wdata(grid_wdata),
    .grid_rdata(grid_rdata),
    .cfg_req(cfg_req),
    .cfg_level(cfg_level),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // Memory self-test
  bist_ctrl u_bist_ctrl (
    .clk(clk),
    .rst(core_rst),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .clear(bist_clear),
    .mode(bist_mode),
    .op_valid(bist_valid),
    .op_we(bist_we),
    .op_addr(bist_addr),
    .op_data(bist_data),
    .op_check(bist_check)
  );

  // Partitions, level 0 the coarsest
  hge_level u_level0 (
    .clk(clk),
    .rst(part_rst[0]),
    .smp_valid(smp_valid[0]),
    .smp_pos(smp_pos[0]),
    .smp_credit(part_credit[0]),
    .res_valid(part_res_valid[0]),
    .res_feat(part_res_feat[0]),
    .cfg_req(part_cfg_req[0]),
    .cfg_we(part_cfg_we),
    .cfg_addr(part_cfg_addr),
    .cfg_wdata(part_cfg_wdata),
    .cfg_ack(part_cfg_ack[0]),
    .cfg_rdata(part_cfg_rdata[0]),
    .bist_mode(part_bist_mode),
    .bist_valid(part_bist_valid),
    .bist_we(part_bist_we),
    .bist_addr(part_bist_addr),
    .bist_data(part_bist_data),
    .bist_check(part_bist_check),
    .bist_fail(part_bist_fail[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0 * SCAN_LEVEL +: SCAN_LEVEL]),
    .scan_out(scan_out[0 * SCAN_LEVEL +: SCAN_LEVEL])
  );

  hge_level u_level1 (
    .clk(clk),
    .rst(part_rst[1]),
    .smp_valid(smp_valid[1]),
    .smp_pos(smp_pos[1]),
    .smp_credit(part_credit[1]),
    .res_valid(part_res_valid[1]),
    .res_feat(part_res_feat[1]),
    .cfg_req(part_cfg_req[1]),
    .cfg_we(part_cfg_we),
    .cfg_addr(part_cfg_addr),
    .cfg_wdata(part_cfg_wdata),
    .cfg_ack(part_cfg_ack[1]),
    .cfg_rdata(part_cfg_rdata[1]),
    .bist_mode(part_bist_mode),
    .bist_valid(part_bist_valid),
    .bist_we(part_bist_we),
    .bist_addr(part_bist_addr),
    .bist_data(part_bist_data),
    .bist_check(part_bist_check),
    .bist_fail(part_bist_fail[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1 * SCAN_LEVEL +: SCAN_LEVEL]),
    .scan_out(scan_out[1 * SCAN_LEVEL +: SCAN_LEVEL])
  );

  hge_level u_level2 (
    .clk(clk),
    .rst(part_rst[2]),
    .smp_valid(smp_valid[2]),
    .smp_pos(smp_pos[2]),
    .smp_credit(part_credit[2]),
    .res_valid(part_res_valid[2]),
    .res_feat(part_res_feat[2]),
    .cfg_req(part_cfg_req[2]),
    .cfg_we(part_cfg_we),
    .cfg_addr(part_cfg_addr),
    .cfg_wdata(part_cfg_wdata),
    .cfg_ack(part_cfg_ack[2]),
    .cfg_rdata(part_cfg_rdata[2]),
    .bist_mode(part_bist_mode),
    .bist_valid(part_bist_valid),
    .bist_we(part_bist_we),
    .bist_addr(part_bist_addr),
    .bist_data(part_bist_data),
    .bist_check(part_bist_check),
    .bist_fail(part_bist_fail[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2 * SCAN_LEVEL +: SCAN_LEVEL]),
    .scan_out(scan_out[2 * SCAN_LEVEL +: SCAN_LEVEL])
  );

  hge_level u_level3 (
    .clk(clk),
    .rst(part_rst[3]),
    .smp_valid(smp_valid[3]),
    .smp_pos(smp_pos[3]),
    .smp_credit(part_credit[3]),
    .res_valid(part_res_valid[3]),
    .res_feat(part_res_feat[3]),
    .cfg_req(part_cfg_req[3]),
    .cfg_we(part_cfg_we),
    .cfg_addr(part_cfg_addr),
    .cfg_wdata(part_cfg_wdata),
    .cfg_ack(part_cfg_ack[3]),
    .cfg_rdata(part_cfg_rdata[3]),
    .bist_mode(part_bist_mode),
    .bist_valid(part_bist_valid),
    .bist_we(part_bist_we),
    .bist_addr(part_bist_addr),
    .bist_data(part_bist_data),
    .bist_check(part_bist_check),
    .bist_fail(part_bist_fail[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3 * SCAN_LEVEL +: SCAN_LEVEL]),
    .scan_out(scan_out[3 * SCAN_LEVEL +: SCAN_LEVEL])
  );

  hge_level u_level4 (
    .clk(clk),
    .rst(part_rst[4]),
    .smp_valid(smp_valid[4]),
    .smp_pos(smp_pos[4]),
    .smp_credit(part_credit[4]),
    .res_valid(part_res_valid[4]),
    .res_feat(part_res_feat[4]),
    .cfg_req(part_cfg_req[4]),
    .cfg_we(part_cfg_we),
    .cfg_addr(part_cfg_addr),
    .cfg_wdata(part_cfg_wdata),
    .cfg_ack(part_cfg_ack[4]),
    .cfg_rdata(part_cfg_rdata[4]),
    .bist_mode(part_bist_mode),
    .bist_valid(part_bist_valid),
    .bist_we(part_bist_we),
    .bist_addr(part_bist_addr),
    .bist_data(part_bist_data),
    .bist_check(part_bist_check),
    .bist_fail(part_bist_fail[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4 * SCAN_LEVEL +: SCAN_LEVEL]),
    .scan_out(scan_out[4 * SCAN_LEVEL +: SCAN_LEVEL])
  );

  hge_level u_level5 (
    .clk(clk),
    .rst(part_rst[5]),
    .smp_valid(smp_valid[5]),
    .smp_pos(smp_pos[5]),
    .smp_credit(part_credit[5]),
    .res_valid(part_res_valid[5]),
    .res_feat(part_res_feat[5]),
    .cfg_req(part_cfg_req[5]),
    .cfg_we(part_cfg_we),
    .cfg_addr(part_cfg_addr),
    .cfg_wdata(part_cfg_wdata),
    .cfg_ack(part_cfg_ack[5]),
    .cfg_rdata(part_cfg_rdata[5]),
    .bist_mode(part_bist_mode),
    .bist_valid(part_bist_valid),
    .bist_we(part_bist_we),
    .bist_addr(part_bist_addr),
    .bist_data(part_bist_data),
    .bist_check(part_bist_check),
    .bist_fail(part_bist_fail[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5 * SCAN_LEVEL +: SCAN_LEVEL]),
    .scan_out(scan_out[5 * SCAN_LEVEL +: SCAN_LEVEL])
  );

  hge_level u_level6 (
    .clk(clk),
    .rst(part_rst[6]),
    .smp_valid(smp_valid[6]),
    .smp_pos(smp_pos[6]),
    .smp_credit(part_credit[6]),
    .res_valid(part_res_valid[6]),
    .res_feat(part_res_feat[6]),
    .cfg_req(part_cfg_req[6]),
    .cfg_we(part_cfg_we),
    .cfg_addr(part_cfg_addr),
    .cfg_wdata(part_cfg_wdata),
    .cfg_ack(part_cfg_ack[6]),
    .cfg_rdata(part_cfg_rdata[6]),
    .bist_mode(part_bist_mode),
    .bist_valid(part_bist_valid),
    .bist_we(part_bist_we),
    .bist_addr(part_bist_addr),
    .bist_data(part_bist_data),
    .bist_check(part_bist_check),
    .bist_fail(part_bist_fail[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[6 * SCAN_LEVEL +: SCAN_LEVEL]),
    .scan_out(scan_out[6 * SCAN_LEVEL +: SCAN_LEVEL])
  );

  hge_level u_level7 (
    .clk(clk),
    .rst(part_rst[7]),
    .smp_valid(smp_valid[7]),
    .smp_pos(smp_pos[7]),
    .smp_credit(part_credit[7]),
    .res_valid(part_res_valid[7]),
    .res_feat(part_res_feat[7]),
    .cfg_req(part_cfg_req[7]),
    .cfg_we(part_cfg_we),
    .cfg_addr(part_cfg_addr),
    .cfg_wdata(part_cfg_wdata),
    .cfg_ack(part_cfg_ack[7]),
    .cfg_rdata(part_cfg_rdata[7]),
    .bist_mode(part_bist_mode),
    .bist_valid(part_bist_valid),
    .bist_we(part_bist_we),
    .bist_addr(part_bist_addr),
    .bist_data(part_bist_data),
    .bist_check(part_bist_check),
    .bist_fail(part_bist_fail[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7 * SCAN_LEVEL +: SCAN_LEVEL]),
    .scan_out(scan_out[7 * SCAN_LEVEL +: SCAN_LEVEL])
  );

  // Top chains are stitched after placement
  assign scan_out[hge_pkg::SCAN_CHAINS-1:SCAN_PARTITIONS] = '0;

endmodule
