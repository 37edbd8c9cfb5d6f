// Reset X-propagation testbench
`timescale 1ns/1ps

module reset_xprop_tb;

  import hge_pkg::*;

  // run options
  int core_reset_cycles = 40;
  int reg_reset_cycles = 8;
  int run_cycles = 400;
  int reg_timeout = 200;
  int max_reports = 10;
  int max_violations = 100;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n;
  logic rst_reg_n;
  logic ray_valid = 1'b0;
  logic ray_ready;
  logic [143:0] ray_data = 'x;
  logic feat_valid;
  logic feat_ready = 1'b1;
  logic [287:0] feat_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'bx;
  logic [23:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = 'x;
  logic [SCAN_CHAINS-1:0] scan_out;

  azov_hge dut (
    .clk(clk),
    .rst_n(rst_n),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .feat_data(feat_data),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks stay low until clock_start_ns, so that a reset pulse can come and go before they run
  real clock_start_ns = 0.0;
  real stopped_reset_ns = 0.0;

  // 1.0 GHz core clock, 200 MHz register clock at an unrelated phase
  initial begin
    void'($value$plusargs("clock_start_ns=%f", clock_start_ns));
    #(clock_start_ns);
    forever #0.5 clk = ~clk;
  end

  initial begin
    void'($value$plusargs("clock_start_ns=%f", clock_start_ns));
    #(clock_start_ns + 1.3);
    forever #2.5 clk_reg = ~clk_reg;
  end

  // Count violations by output
  int core_edges = 0;
  int reg_edges = 0;
  int core_released = -1;
  int reg_released = -1;
  int violations = 0;
  int ray_ready_bad = 0;
  int feat_valid_bad = 0;
  int reg_ack_bad = 0;
  int reg_rdata_bad = 0;

  function automatic void report(string what);
    violations++;
    if (violations <= max_reports)
      $display("reset_xprop: %0.1f ns %s", $realtime, what);
  endfunction

  // Stop early once the outcome is clear, because an unknown design simulates slowly
  always @(violations)
    if (violations >= max_violations) begin
      $display("reset_xprop: stopped after %0d violations", violations);
      finish_run();
    end

  // Sample the core-side outputs half a cycle after each edge. From the fifth edge of the reset
  // both must be low, and after the reset they must be known.
  always @(negedge clk) begin
    if (core_edges >= 5 && (core_released < 0 || core_edges <= core_released)) begin
      if (ray_ready !== 1'b0) begin
        ray_ready_bad++;
        report($sformatf("ray_ready = %b in reset, edge %0d", ray_ready, core_edges));
      end
      if (feat_valid !== 1'b0) begin
        feat_valid_bad++;
        report($sformatf("feat_valid = %b in reset, edge %0d", feat_valid, core_edges));
      end
    end else if (core_released >= 0) begin
      if ($isunknown(ray_ready)) begin
        ray_ready_bad++;
        report($sformatf("ray_ready = %b, %0d cycles after reset", ray_ready, core_edges - core_released));
      end
      if ($isunknown(feat_valid)) begin
        feat_valid_bad++;
        report($sformatf("feat_valid = %b, %0d cycles after reset", feat_valid, core_edges - core_released));
      end
    end
  end

  // reg_ack is low from the fifth clk_reg edge of the reset, and known after it
  always @(negedge clk_reg) begin
    if (reg_edges >= 5 && (reg_released < 0 || reg_edges <= reg_released)) begin
      if (reg_ack !== 1'b0) begin
        reg_ack_bad++;
        report($sformatf("reg_ack = %b in reset, edge %0d", reg_ack, reg_edges));
      end
    end else if (reg_released >= 0) begin
      if ($isunknown(reg_ack)) begin
        reg_ack_bad++;
        report($sformatf("reg_ack = %b, %0d cycles after reset", reg_ack, reg_edges - reg_released));
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        reg_rdata_bad++;
        report($sformatf("reg_rdata = %h with reg_ack", reg_rdata));
      end
    end
  end

  always @(posedge clk) core_edges++;
  always @(posedge clk_reg) reg_edges++;

  // Note the edge from which each output stays known
  int ray_ready_known = -1;
  int feat_valid_known = -1;
  int reg_ack_known = -1;

  always @(negedge clk) begin
    ray_ready_known = $isunknown(ray_ready) ? -1 : ray_ready_known < 0 ? core_edges : ray_ready_known;
    feat_valid_known = $isunknown(feat_valid) ? -1 : feat_valid_known < 0 ? core_edges : feat_valid_known;
  end

  always @(negedge clk_reg)
    reg_ack_known = $isunknown(reg_ack) ? -1 : reg_ack_known < 0 ? reg_edges : reg_ack_known;

  // Core reset from power-up, a cycle count of 0 leaves it unasserted. With stopped_reset_ns both
  // resets are instead pulsed before the clocks start, and the stretched resets are taken to last ten
  // edges of each clock, so the outputs must be low from the fifth edge and known from the eleventh.
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("stopped_reset_ns=%f", stopped_reset_ns));
    if (stopped_reset_ns > 0.0) begin
      rst_n = 1'b1;
      #0.1 rst_n = 1'b0;
      #(stopped_reset_ns) rst_n = 1'b1;
      wait (core_edges >= 5);
      core_released = 10;
    end else begin
      rst_n = core_reset_cycles > 0 ? 1'b0 : 1'b1;
      if (core_reset_cycles > 0) begin
        repeat (core_reset_cycles) @(posedge clk);
        #0.2 rst_n = 1'b1;
      end
      core_released = core_edges;
    end
  end

  initial begin
    void'($value$plusargs("reg_reset_cycles=%d", reg_reset_cycles));
    void'($value$plusargs("stopped_reset_ns=%f", stopped_reset_ns));
    if (stopped_reset_ns > 0.0) begin
      rst_reg_n = 1'b1;
      #0.1 rst_reg_n = 1'b0;
      #(stopped_reset_ns) rst_reg_n = 1'b1;
      wait (reg_edges >= 5);
      reg_released = 10;
    end else begin
      rst_reg_n = reg_reset_cycles > 0 ? 1'b0 : 1'b1;
      if (reg_reset_cycles > 0) begin
        repeat (reg_reset_cycles) @(posedge clk_reg);
        #0.7 rst_reg_n = 1'b1;
      end
      reg_released = reg_edges;
    end
  end

  // Read STATUS once both resets are released, then idle
  logic [31:0] status = 'x;
  int waited = 0;
  bit acknowledged = 1'b0;

  initial begin
    void'($value$plusargs("run_cycles=%d", run_cycles));
    void'($value$plusargs("reg_timeout=%d", reg_timeout));
    if (stopped_reset_ns > 0.0)
      $display("reset_xprop: both resets low for %0.1f ns before the clocks start at %0.1f ns, run %0d clk cycles",
               stopped_reset_ns, clock_start_ns, run_cycles);
    else
      $display("reset_xprop: core reset %0d clk cycles, register reset %0d clk_reg cycles, run %0d clk cycles",
               core_reset_cycles, reg_reset_cycles, run_cycles);
    $display("reset_xprop: control outputs ray_ready, feat_valid, reg_ack; reg_rdata checked while reg_ack is high");
    wait (core_released >= 0 && reg_released >= 0 && core_edges >= core_released && reg_edges >= reg_released);

    @(posedge clk_reg);
    #0.3;
    reg_we = 1'b0;
    reg_addr = ADDR_STATUS;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < reg_timeout) begin
      @(posedge clk_reg);
      #0.3;
      waited++;
    end
    acknowledged = reg_ack === 1'b1;
    status = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    if (acknowledged)
      $display("reset_xprop: STATUS read acknowledged after %0d clk_reg cycles, %h", waited, status);
    else
      $display("reset_xprop: STATUS read not acknowledged within %0d clk_reg cycles", waited);

    repeat (run_cycles) @(posedge clk);
    #0.1;
    finish_run();
  end

  task automatic finish_run();
    if (!acknowledged)
      violations++;
    $display("reset_xprop: %0d clk and %0d clk_reg edges, unknown or wrong: ray_ready %0d, feat_valid %0d, reg_ack %0d, reg_rdata %0d",
             core_edges, reg_edges, ray_ready_bad, feat_valid_bad, reg_ack_bad, reg_rdata_bad);
    $display("reset_xprop: outputs at the end ray_ready=%b feat_valid=%b reg_ack=%b", ray_ready, feat_valid, reg_ack);
    $display("reset_xprop: known from clk edge %0d (ray_ready), %0d (feat_valid), clk_reg edge %0d (reg_ack), -1 for never",
             ray_ready_known, feat_valid_known, reg_ack_known);
    if (violations == 0)
      $display("RESET_XPROP PASS");
    else
      $display("RESET_XPROP FAIL (%0d)", violations);
    $finish;
  endtask

endmodule
