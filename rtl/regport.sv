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
  logic [1:0] req_low;
  logic capture;

  // Acknowledge level from clk
  sync_2ff u_ack_sync (
    .clk(clk_reg),
    .rst(reg_rst),
    .d(core_ack),
    .q(ack_sync)
  );

  // Track the request low on the last two edges
  always_ff @(posedge clk_reg) begin
    if (reg_rst) begin
      req_low <= 2'b11;
    end else begin
      req_low <= {req_low[0], !host_req};
    end
  end

  // Forward a request only after three low edges and a low acknowledge. The gap
  // covers an acknowledge pulse of an abandoned access and the synchronizer
  // delay of a short rst_reg_n pulse.
  assign capture = reg_req && !host_req && &req_low && !ack_sync && !reg_rst;

  always_ff @(posedge clk_reg) begin
    if (reg_rst) begin
      host_req <= 1'b0;
    end else if (!reg_req) begin
      host_req <= 1'b0;
    end else if (capture) begin
      host_req <= 1'b1;
    end
  end

  // Capture the access with the request
  always_ff @(posedge clk_reg) begin
    if (capture) begin
      host_we <= reg_we;
      host_addr <= reg_addr;
      host_wdata <= reg_wdata;
    end
  end

  // Raise the acknowledge only while the host still requests
  always_ff @(posedge clk_reg) begin
    if (reg_rst) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (!ack_sync) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (!reg_ack && host_req && reg_req) begin
      reg_ack <= 1'b1;
      reg_rdata <= core_rdata;
    end
  end

endmodule
