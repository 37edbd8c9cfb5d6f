// Register port, clk_reg side

module regport (
  input  logic clk_reg,
  input  logic reg_rst,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [23:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic host_req,
  output logic host_we,
  output logic [23:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic core_ack,
  input  logic [31:0] core_rdata
);

  logic ack_sync;

  // Request level
  always_ff @(posedge clk_reg) begin
    if (reg_rst) begin
      host_req <= 1'b0;
    end else begin
      host_req <= reg_req;
    end
  end

  // Capture the access as the request rises
  always_ff @(posedge clk_reg) begin
    if (reg_req && !host_req) begin
      host_we <= reg_we;
      host_addr <= reg_addr;
      host_wdata <= reg_wdata;
    end
  end

  // Acknowledge level from clk
  sync_2ff u_ack_sync (
    .clk(clk_reg),
    .rst(reg_rst),
    .d(core_ack),
    .q(ack_sync)
  );

  // Take the read data, held in clk, as the acknowledge rises
  always_ff @(posedge clk_reg) begin
    if (reg_rst) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= ack_sync;
      if (!ack_sync) begin
        reg_rdata <= '0;
      end else if (!reg_ack) begin
        reg_rdata <= core_rdata;
      end
    end
  end

endmodule
