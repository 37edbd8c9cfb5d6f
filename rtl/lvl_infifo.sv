// Level input FIFO

module lvl_infifo
  import hge_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_mode,

  input  logic in_valid,
  input  logic [59:0] in_pos,

  output logic out_valid,
  output logic [59:0] out_pos,
  input  logic out_ready,

  output logic credit
);

  // The head register plus the ring make up the INFIFO_DEPTH entries.
  localparam int RING = INFIFO_DEPTH - 1;

  logic head_valid;
  logic [59:0] head_pos;
  logic [59:0] ring [RING];
  logic [3:0] write_ptr;
  logic [3:0] read_ptr;
  logic [3:0] ring_count;
  logic ring_empty;
  logic pop;
  logic head_take;
  logic ring_write;
  logic ring_read;
  logic head_load;
  logic [59:0] head_next;

  assign ring_empty = (ring_count == 4'd0);

  // Present the head, or the input register when nothing is stored
  assign out_valid = head_valid | in_valid;
  assign out_pos = head_valid ? head_pos : in_pos;
  assign pop = out_valid & out_ready;
  assign head_take = pop & head_valid;

  // Route the input to the ring, the head or straight through
  assign ring_read = head_take & ~ring_empty;
  assign ring_write = in_valid & head_valid & (~head_take | ~ring_empty);
  assign head_load = ring_read | (in_valid & head_valid & head_take & ring_empty) | (in_valid & ~head_valid & ~out_ready);
  assign head_next = ring_read ? ring[read_ptr] : in_pos;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      write_ptr <= 4'd0;
      read_ptr <= 4'd0;
      ring_count <= 4'd0;
      credit <= 1'b0;
    end else begin
      credit <= pop;

      if (head_load) begin
        head_valid <= 1'b1;
      end else if (head_take) begin
        head_valid <= 1'b0;
      end

      if (ring_write) begin
        write_ptr <= (write_ptr == 4'(RING - 1)) ? 4'd0 : write_ptr + 4'd1;
      end
      if (ring_read) begin
        read_ptr <= (read_ptr == 4'(RING - 1)) ? 4'd0 : read_ptr + 4'd1;
      end
      ring_count <= ring_count + 4'(ring_write) - 4'(ring_read);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_pos <= head_next;
    end
  end

  // Store ring entries under their own clock gates
  for (genvar i = 0; i < RING; i++) begin : g_entry
    logic load;
    logic gated_clk;

    assign load = ring_write & (write_ptr == 4'(i));

    clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_mode(test_mode),
      .gated_clk(gated_clk)
    );

    logic [59:0] entry;

    // The gate is the only load enable, so test mode loads every entry
    always_ff @(posedge gated_clk) begin
      entry <= in_pos;
    end

    assign ring[i] = entry;
  end

endmodule
