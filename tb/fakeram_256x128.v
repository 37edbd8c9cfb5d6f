// 256x128 macro model
`timescale 1ns/1ps

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);

  output reg [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  reg [127:0] mem [0:255];
  reg [127:0] word;
  string path;

  initial path = $sformatf("%m");

  // read before write, output held while ce_in is low
  always @(posedge clk) begin
    if (ce_in) begin
      word = mem[addr_in];
      if (hge_tb_pkg::fault_enable && (hge_tb_pkg::fault_every || hge_tb_pkg::fault_path == path))
        word[hge_tb_pkg::fault_bit % 128] = hge_tb_pkg::fault_value;
      rd_out <= word;
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (hge_tb_pkg::write_trace) begin
          hge_tb_pkg::write_path = path;
          hge_tb_pkg::write_count = hge_tb_pkg::write_count + 1;
        end
      end
    end
  end

endmodule
