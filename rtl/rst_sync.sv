// Reset synchronizers

module rst_sync (
  input  logic clk,
  input  logic clk_reg,
  input  logic rst_n,
  input  logic rst_reg_n,
  input  logic test_mode,
  output logic core_rst,
  output logic reg_rst,
  output logic reg_rst_core
);

  logic rst_n_sync;
  logic [2:0] core_count;
  logic core_rst_q;
  logic rst_reg_n_sync;
  logic [1:0] reg_count;
  logic reg_rst_q;
  logic reg_rst_sync;

  // Core reset, asserted asynchronously by the pin, released through the synchronizer and stretched to
  // eight cycles, so that any pulse resets, with or without a running clock
  sync_2ff_clr u_core_sync (
    .clk(clk),
    .clr_n(rst_n),
    .q(rst_n_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      core_count <= '0;
    end else if (core_count != 3'd7) begin
      core_count <= core_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    core_rst_q <= !rst_n_sync || core_count != 3'd7;
  end

  assign core_rst = test_mode ? !rst_n : core_rst_q;

  // Register-domain reset, asserted and released the same way, stretched to four cycles
  sync_2ff_clr u_reg_sync (
    .clk(clk_reg),
    .clr_n(rst_reg_n),
    .q(rst_reg_n_sync)
  );

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n_sync) begin
      reg_count <= '0;
    end else if (reg_count != 2'd3) begin
      reg_count <= reg_count + 2'd1;
    end
  end

  always_ff @(posedge clk_reg) begin
    reg_rst_q <= !rst_reg_n_sync || reg_count != 2'd3;
  end

  assign reg_rst = test_mode ? !rst_reg_n : reg_rst_q;

  // Stretched register reset seen in clk
  sync_2ff u_reg_to_core (
    .clk(clk),
    .rst(1'b0),
    .d(reg_rst_q),
    .q(reg_rst_sync)
  );

  assign reg_rst_core = test_mode ? !rst_reg_n : reg_rst_sync;

endmodule
