// March C- controller

module bist_ctrl (
  input  logic clk,
  input  logic rst,
  input  logic start,
  output logic busy,
  output logic done,
  output logic clear,
  output logic mode,
  output logic op_valid,
  output logic op_we,
  output logic [7:0] op_addr,
  output logic op_data,
  output logic op_check
);

  // Cycles allowed for the last reads to reach every fail bit
  localparam int DRAIN = 32;

  logic running;
  logic [2:0] element;
  logic [7:0] address;
  logic phase;
  logic [5:0] drain_count;
  logic pair;
  logic down;
  logic element_end;
  logic next_we;
  logic next_data;

  // Element 0 writes, element 5 reads, elements 1 to 4 read then write
  assign pair = element != 3'd0 && element != 3'd5;
  assign down = element == 3'd3 || element == 3'd4;
  assign element_end = down ? address == 8'd0 : address == 8'd255;

  // Decode the operation of this cycle
  always_comb begin
    case (element)
      3'd0: begin
        next_we = 1'b1;
        next_data = 1'b0;
      end
      3'd1, 3'd3: begin
        next_we = phase;
        next_data = phase;
      end
      3'd2, 3'd4: begin
        next_we = phase;
        next_data = !phase;
      end
      default: begin
        next_we = 1'b0;
        next_data = 1'b0;
      end
    endcase
  end

  // Step through the elements
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      clear <= 1'b0;
      mode <= 1'b0;
      op_valid <= 1'b0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
      drain_count <= '0;
    end else begin
      clear <= start && !busy;
      if (start && !busy) begin
        running <= 1'b1;
        busy <= 1'b1;
        done <= 1'b0;
        mode <= 1'b1;
        element <= '0;
        address <= '0;
        phase <= 1'b0;
        drain_count <= 6'(DRAIN - 1);
      end else if (running) begin
        op_valid <= 1'b1;
        if (pair && !phase) begin
          phase <= 1'b1;
        end else begin
          phase <= 1'b0;
          if (element_end) begin
            element <= element + 3'd1;
            address <= element == 3'd2 || element == 3'd3 ? 8'd255 : 8'd0;
            running <= element != 3'd5;
          end else if (down) begin
            address <= address - 8'd1;
          end else begin
            address <= address + 8'd1;
          end
        end
      end else if (busy) begin
        op_valid <= 1'b0;
        if (drain_count == 6'd0) begin
          busy <= 1'b0;
          mode <= 1'b0;
          done <= 1'b1;
        end else begin
          drain_count <= drain_count - 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    op_we <= next_we;
    op_addr <= address;
    op_data <= next_data;
    op_check <= !next_we;
  end

endmodule
