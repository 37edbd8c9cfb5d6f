// Return spine

module spine_ret (
  input  logic clk,
  input  logic rst,
  input  logic [7:0] res_valid_in,
  input  logic [7:0][31:0] res_feat_in,
  input  logic [7:0] credit_in,
  input  logic [7:0] cfg_ack_in,
  input  logic [7:0][15:0] cfg_rdata_in,
  input  logic [7:0][7:0] bist_fail_in,
  output logic [7:0] res_valid,
  output logic [7:0][31:0] res_feat,
  output logic [7:0] credit,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic [7:0][7:0] bist_fail
);

  logic [7:0] stage_res_valid;
  logic [7:0][31:0] stage_res_feat;
  logic [7:0] stage_credit;
  logic [7:0] stage_cfg_ack;
  logic [7:0][15:0] stage_cfg_rdata;
  logic [7:0][7:0] stage_bist_fail;
  logic [15:0] cfg_rdata_any;

  // First stage, one per partition
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_res_valid <= '0;
      stage_credit <= '0;
      stage_cfg_ack <= '0;
    end else begin
      stage_res_valid <= res_valid_in;
      stage_credit <= credit_in;
      stage_cfg_ack <= cfg_ack_in;
    end
  end

  always_ff @(posedge clk) begin
    stage_res_feat <= res_feat_in;
    stage_cfg_rdata <= cfg_rdata_in;
    stage_bist_fail <= bist_fail_in;
  end

  // Merge the register answers, one partition answers at a time
  always_comb begin
    cfg_rdata_any = '0;
    for (int level = 0; level < hge_pkg::LEVELS; level++) begin
      cfg_rdata_any = cfg_rdata_any | (stage_cfg_rdata[level] & {16{stage_cfg_ack[level]}});
    end
  end

  // Second stage
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= '0;
      credit <= '0;
      cfg_ack <= 1'b0;
    end else begin
      res_valid <= stage_res_valid;
      credit <= stage_credit;
      cfg_ack <= |stage_cfg_ack;
    end
  end

  always_ff @(posedge clk) begin
    res_feat <= stage_res_feat;
    cfg_rdata <= {16'd0, cfg_rdata_any};
    bist_fail <= stage_bist_fail;
  end

endmodule
