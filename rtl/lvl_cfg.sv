// Table and resolution access

module lvl_cfg
  import hge_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_mode,

  input  logic req,
  input  logic we,
  input  logic resolution_sel,
  input  logic [12:0] index,
  input  logic [15:0] wdata,

  output logic ack,
  output logic [31:0] rdata,
  output logic [11:0] resolution,

  output logic [BANKS-1:0] bank_valid,
  output logic bank_we,
  output logic [7:0] bank_word,
  output logic [63:0] bank_wdata,
  input  logic [BANKS-1:0][63:0] bank_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    WRITE
  } state_t;

  state_t state;
  logic [1:0] wait_count;
  logic write_q;
  logic [2:0] bank_q;
  logic [7:0] word_q;
  logic [1:0] lane_q;
  logic [15:0] wdata_q;
  logic [63:0] merged_q;
  logic [63:0] merged_next;
  logic [63:0] word_data;
  logic resolution_load;
  logic [2:0] bank_next;

  // Fold the index into a bank as the window does
  assign bank_next[0] = index[0];
  assign bank_next[1] = index[1] ^ index[4] ^ index[6] ^ index[8] ^ index[10] ^ index[12];
  assign bank_next[2] = index[2] ^ index[3] ^ index[5] ^ index[7] ^ index[9] ^ index[11];

  assign word_data = bank_rdata[bank_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ack <= 1'b0;
      rdata <= 32'd0;
      wait_count <= 2'd0;
    end else begin
      ack <= 1'b0;
      case (state)
        IDLE: begin
          if (req & resolution_sel) begin
            ack <= 1'b1;
            rdata <= we ? 32'd0 : {20'd0, resolution};
          end else if (req) begin
            state <= READ;
          end
        end
        READ: begin
          wait_count <= 2'd0;
          state <= WAIT;
        end
        WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            state <= write_q ? WRITE : IDLE;
            if (~write_q) begin
              ack <= 1'b1;
              rdata <= {16'd0, word_data[16 * lane_q +: 16]};
            end
          end
        end
        WRITE: begin
          ack <= 1'b1;
          rdata <= 32'd0;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the request fields
  always_ff @(posedge clk) begin
    if ((state == IDLE) & req) begin
      write_q <= we;
      bank_q <= bank_next;
      word_q <= index[12:5];
      lane_q <= index[4:3];
      wdata_q <= wdata;
    end
  end

  // Replace one lane of the word read back
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      merged_next[16 * lane +: 16] = (lane_q == 2'(lane)) ? wdata_q : word_data[16 * lane +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if ((state == WAIT) & (wait_count == 2'd2)) begin
      merged_q <= merged_next;
    end
  end

  // Issue the read, then the write, to the bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_valid[b] = ((state == READ) | (state == WRITE)) & (bank_q == 3'(b));
    end
  end

  assign bank_we = (state == WRITE);
  assign bank_word = word_q;
  assign bank_wdata = merged_q;

  // Keep the level resolution behind its own clock gate
  logic resolution_clk;

  assign resolution_load = rst | (req & we & resolution_sel & (state == IDLE));

  clock_gate u_resolution_gate (
    .clk(clk),
    .enable(resolution_load),
    .test_mode(test_mode),
    .gated_clk(resolution_clk)
  );

  always_ff @(posedge resolution_clk) begin
    if (rst) begin
      resolution <= 12'd0;
    end else if (resolution_load) begin
      resolution <= wdata[11:0];
    end
  end

endmodule
