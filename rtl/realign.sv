// Realignment buffer

module realign (
  input  logic clk,
  input  logic rst,
  input  logic test_mode,
  input  logic issue,
  input  logic [31:0] issue_tag,
  input  logic [7:0] res_valid,
  input  logic [7:0][31:0] res_feat,
  input  logic pop,
  output logic slot_free,
  output logic slots_clear,
  output logic present,
  output logic [287:0] head
);

  localparam int DEPTH = hge_pkg::REALIGN_DEPTH;

  // Storage, one FIFO per level and one for the tags
  logic [DEPTH-1:0][287:0] slot_word;

  // Pointers and counts
  logic [7:0][DEPTH-1:0] level_write;
  logic [7:0][4:0] level_count;
  logic [7:0][4:0] level_count_next;
  logic [7:0] level_present;
  logic [DEPTH-1:0] tag_write;
  logic [4:0] tag_count;
  logic [4:0] tag_count_next;
  logic tag_present;
  logic [DEPTH-1:0] read;
  logic [4:0] reserved;
  logic [4:0] reserved_next;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : gen_slot
    logic tag_clk;
    logic [31:0] tag;

    // Write the tag at issue
    clock_gate u_tag_gate (
      .clk(clk),
      .enable(issue && tag_write[slot]),
      .test_mode(test_mode),
      .gated_clk(tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= issue_tag;
    end

    assign slot_word[slot][287:256] = tag;

    // Write each level's results in arrival order
    for (genvar level = 0; level < 8; level++) begin : gen_level
      logic level_clk;
      logic [31:0] feature;

      clock_gate u_entry_gate (
        .clk(clk),
        .enable(res_valid[level] && level_write[level][slot]),
        .test_mode(test_mode),
        .gated_clk(level_clk)
      );

      always_ff @(posedge level_clk) begin
        feature <= res_feat[level];
      end

      assign slot_word[slot][32 * level +: 32] = feature;
    end
  end

  // Count the entries of every FIFO
  always_comb begin
    for (int level = 0; level < 8; level++) begin
      level_count_next[level] = level_count[level] + {4'b0000, res_valid[level]} - {4'b0000, pop};
    end
  end

  assign tag_count_next = tag_count + {4'b0000, issue} - {4'b0000, pop};

  // Advance the one-hot pointers and the counts
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int level = 0; level < 8; level++) begin
        level_write[level] <= DEPTH'(1);
        level_count[level] <= '0;
        level_present[level] <= 1'b0;
      end
      tag_write <= DEPTH'(1);
      tag_count <= '0;
      tag_present <= 1'b0;
      read <= DEPTH'(1);
    end else begin
      for (int level = 0; level < 8; level++) begin
        if (res_valid[level]) begin
          level_write[level] <= {level_write[level][DEPTH-2:0], level_write[level][DEPTH-1]};
        end
        level_count[level] <= level_count_next[level];
        level_present[level] <= level_count_next[level] != 5'd0;
      end
      if (issue) begin
        tag_write <= {tag_write[DEPTH-2:0], tag_write[DEPTH-1]};
      end
      tag_count <= tag_count_next;
      tag_present <= tag_count_next != 5'd0;
      if (pop) begin
        read <= {read[DEPTH-2:0], read[DEPTH-1]};
      end
    end
  end

  assign present = &level_present && tag_present;

  // Select the oldest sample
  always_comb begin
    head = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head = head | (slot_word[slot] & {288{read[slot]}});
    end
  end

  // Reserve a slot at issue and free it when the sample moves to the output
  // buffer, whose two entries come on top of the slots.
  assign reserved_next = reserved + {4'b0000, issue} - {4'b0000, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      slot_free <= 1'b1;
    end else begin
      reserved <= reserved_next;
      slot_free <= reserved_next != 5'(DEPTH);
    end
  end

  assign slots_clear = reserved == 5'd0;

endmodule
