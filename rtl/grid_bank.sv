// Occupancy grid bank

module grid_bank (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic test_mode,
  input  logic func_ce,
  input  logic [7:0] func_addr,
  input  logic cfg_ce,
  input  logic cfg_we,
  input  logic [7:0] cfg_addr,
  input  logic [1:0] cfg_lane,
  input  logic [31:0] cfg_wdata,
  input  logic bist_mode,
  input  logic bist_valid,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  input  logic bist_check,
  input  logic bist_clear,
  output logic [127:0] rdata,
  output logic fail
);

  logic ce_next;
  logic we_next;
  logic [7:0] addr_next;
  logic [127:0] wdata_next;
  logic [127:0] merged;
  logic ce_q;
  logic we_q;
  logic [7:0] addr_q;
  logic [127:0] wdata_q;
  logic ce_pin;
  logic write_clk;
  logic read_q;
  logic read_clk;
  logic [127:0] macro_rdata;
  logic [2:0] check_q;
  logic [2:0] expect_q;
  logic mismatch;

  // Replace one lane of the word read before
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (cfg_lane == lane[1:0]) begin
        merged[32 * lane +: 32] = cfg_wdata;
      end else begin
        merged[32 * lane +: 32] = rdata[32 * lane +: 32];
      end
    end
  end

  // Select the owner of the macro pins
  always_comb begin
    if (bist_mode) begin
      ce_next = bist_valid;
      we_next = bist_we;
      addr_next = bist_addr;
      wdata_next = {128{bist_data}};
    end else begin
      ce_next = func_ce || cfg_ce;
      we_next = cfg_ce && cfg_we;
      addr_next = cfg_ce ? cfg_addr : func_addr;
      wdata_next = merged;
    end
  end

  // Pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= ce_next;
      we_q <= we_next;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr_next;
  end

  clock_gate u_write_gate (
    .clk(clk),
    .enable(ce_next && we_next),
    .test_mode(test_mode),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    wdata_q <= wdata_next;
  end

  // Hold the chip enable off during shift
  assign ce_pin = ce_q && !scan_en;

  sram_256x128 u_sram (
    .clk(clk),
    .ce(ce_pin),
    .we(we_q),
    .addr(addr_q),
    .wdata(wdata_q),
    .rdata(macro_rdata)
  );

  // Register the read data at the edge after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= ce_q && !we_q;
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_q),
    .test_mode(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

  // Compare BIST reads behind the read register
  always_ff @(posedge clk) begin
    if (rst) begin
      check_q <= '0;
    end else begin
      check_q <= {check_q[1:0], bist_mode && bist_valid && bist_check && !bist_we};
    end
  end

  always_ff @(posedge clk) begin
    expect_q <= {expect_q[1:0], bist_data};
  end

  assign mismatch = check_q[2] && rdata != {128{expect_q[2]}};

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
