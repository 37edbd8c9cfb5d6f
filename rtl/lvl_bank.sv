// Table bank with test collar

module lvl_bank (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic test_mode,

  input  logic read_valid,
  input  logic [7:0] read_word,

  input  logic cfg_valid,
  input  logic cfg_we,
  input  logic [7:0] cfg_word,
  input  logic [63:0] cfg_wdata,

  input  logic bist_mode,
  input  logic bist_valid,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  input  logic bist_check,
  input  logic bist_clear,

  output logic [63:0] rdata,
  output logic fail
);

  logic ce_next;
  logic we_next;
  logic [7:0] addr_next;
  logic [63:0] wdata_next;
  logic wdata_load;

  logic ce_q;
  logic we_q;
  logic [7:0] addr_q;
  logic [63:0] wdata_q;
  logic [63:0] rd_out;
  logic read_taken;

  logic [2:0] check_d;
  logic [2:0] expect_d;

  // Select BIST, register port or window ahead of the pin registers
  always_comb begin
    if (bist_mode) begin
      ce_next = bist_valid;
      we_next = bist_valid & bist_we;
      addr_next = bist_addr;
      wdata_next = {64{bist_data}};
    end else if (cfg_valid) begin
      ce_next = 1'b1;
      we_next = cfg_we;
      addr_next = cfg_word;
      wdata_next = cfg_wdata;
    end else begin
      ce_next = read_valid;
      we_next = 1'b0;
      addr_next = read_word;
      wdata_next = cfg_wdata;
    end
  end

  assign wdata_load = we_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
      read_taken <= 1'b0;
    end else begin
      ce_q <= ce_next;
      we_q <= we_next;
      read_taken <= ce_q & ~we_q & ~scan_en;
    end
  end

  // Load the address every cycle, because the macro ignores it without ce
  always_ff @(posedge clk) begin
    addr_q <= addr_next;
  end

  // Load write data only for writes
  logic wdata_clk;

  clock_gate u_wdata_gate (
    .clk(clk),
    .enable(wdata_load),
    .test_mode(test_mode),
    .gated_clk(wdata_clk)
  );

  // A write loads we_q at the same edge, so an open gate in test mode is harmless
  always_ff @(posedge wdata_clk) begin
    wdata_q <= wdata_next;
  end

  // Hold the macro off during scan shift
  sram_256x64 u_sram (
    .clk(clk),
    .ce(ce_q & ~scan_en),
    .we(we_q),
    .addr(addr_q),
    .wdata(wdata_q),
    .rdata(rd_out)
  );

  // Capture read data at the edge after every read. The register has no
  // enable mux, so only wire sits between the macro output and its D pin.
  // Without the gate it loads every cycle, which is still correct because
  // every user samples it only in the cycle after a read.
  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk(clk),
    .enable(read_taken),
    .test_mode(test_mode),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= rd_out;
  end

  // Compare BIST reads behind the read register
  always_ff @(posedge clk) begin
    if (rst) begin
      check_d <= 3'd0;
      fail <= 1'b0;
    end else begin
      check_d <= {check_d[1:0], bist_mode & bist_valid & ~bist_we & bist_check};
      if (bist_clear) begin
        fail <= 1'b0;
      end else if (check_d[2] & (rdata != {64{expect_d[2]}})) begin
        fail <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    expect_d <= {expect_d[1:0], bist_data};
  end

endmodule
