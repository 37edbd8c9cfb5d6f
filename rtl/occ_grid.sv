// Occupancy grid

module occ_grid (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] func_ce,
  input  logic [7:0] func_addr,
  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [2:0] cfg_macro,
  input  logic [7:0] cfg_addr,
  input  logic [1:0] cfg_lane,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  input  logic bist_mode,
  input  logic bist_valid,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  input  logic bist_check,
  input  logic bist_clear,
  output logic [1023:0] rdata,
  output logic [7:0] fail
);

  logic [127:0] word;

  for (genvar macro = 0; macro < hge_pkg::GRID_BANKS; macro++) begin : gen_bank
    grid_bank u_bank (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .func_ce(func_ce[macro]),
      .func_addr(func_addr),
      .cfg_ce(cfg_req && cfg_macro == macro),
      .cfg_we(cfg_we),
      .cfg_addr(cfg_addr),
      .cfg_lane(cfg_lane),
      .cfg_wdata(cfg_wdata),
      .bist_mode(bist_mode),
      .bist_valid(bist_valid),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_check(bist_check),
      .bist_clear(bist_clear),
      .rdata(rdata[128 * macro +: 128]),
      .fail(fail[macro])
    );
  end

  // Register the addressed lane for the register port
  assign word = rdata[128 * cfg_macro +: 128];

  always_ff @(posedge clk) begin
    cfg_rdata <= word[32 * cfg_lane +: 32];
  end

endmodule
