// Request window and bank grant

module lvl_window
  import hge_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_mode,

  input  logic in_valid,
  output logic in_ready,
  input  logic [7:0][2:0] in_bank,
  input  logic [7:0][7:0] in_word,
  input  logic [7:0][1:0] in_lane,
  input  logic [2:0][7:0] in_frac,

  output logic [BANKS-1:0] read_valid,
  output logic [BANKS-1:0][7:0] read_word,

  output logic [3:0][7:0] serve_late,
  output logic copy_valid,
  output logic [1:0] copy_slot,
  output logic [3:0][7:0][2:0] slot_bank,
  output logic [3:0][7:0][1:0] slot_lane,

  output logic exit_valid,
  output logic [1:0] exit_slot,
  output logic [2:0][7:0] exit_frac
);

  // Slot order and occupancy
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;
  logic [3:0] valid;
  logic [3:0][7:0] pending;
  logic enter;

  // Request fields, loaded once per sample
  logic [3:0][7:0][2:0] bank_q;
  logic [3:0][7:0][7:0] word_q;
  logic [3:0][7:0][1:0] lane_q;
  logic [3:0][2:0][7:0] frac_q;

  // Same bank and word, between any two requests in the window
  logic [3:0][7:0][3:0][7:0] related;
  logic [3:0][27:0] conflict_q;

  // Grant terms
  logic [BANKS-1:0][3:0][7:0] request;
  logic [BANKS-1:0][3:0] any;
  logic [BANKS-1:0][3:0] blocked;
  logic [BANKS-1:0][3:0][7:0] grant;
  logic [3:0][7:0] granted;
  logic [3:0][7:0] served;
  logic [3:0][3:0] older;
  logic [3:0] clean;

  // Delay lines to the gather
  logic [3:0][7:0] serve_d1;
  logic [3:0][7:0] serve_d2;
  logic [2:0] copy_d;
  logic [2:0][1:0] copy_slot_d;

  // Index of request pair (j, k), j < k, within one sample
  function automatic int pair_index(int j, int k);
    return j * (15 - j) / 2 + (k - j - 1);
  endfunction

  assign slot_bank = bank_q;
  assign slot_lane = lane_q;

  // Rank the slots by age from the head
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int s = 0; s < 4; s++) begin
        logic [1:0] age_t;
        logic [1:0] age_s;
        age_t = 2'(t) - head;
        age_s = 2'(s) - head;
        older[t][s] = (age_t < age_s);
      end
    end
  end

  // Grant the oldest request of each bank, lowest corner first
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < 4; s++) begin
        for (int j = 0; j < 8; j++) begin
          request[b][s][j] = pending[s][j] & (bank_q[s][j] == 3'(b));
        end
        any[b][s] = |request[b][s];
      end

      for (int s = 0; s < 4; s++) begin
        blocked[b][s] = 1'b0;
        for (int t = 0; t < 4; t++) begin
          blocked[b][s] = blocked[b][s] | (any[b][t] & older[t][s]);
        end
        for (int j = 0; j < 8; j++) begin
          grant[b][s][j] = request[b][s][j] & ~blocked[b][s] & ~|(request[b][s] & ((8'd1 << j) - 8'd1));
        end
      end

      read_valid[b] = |any[b];
      read_word[b] = 8'd0;
      for (int s = 0; s < 4; s++) begin
        for (int j = 0; j < 8; j++) begin
          read_word[b] = read_word[b] | ({8{grant[b][s][j]}} & word_q[s][j]);
        end
      end
    end
  end

  // Serve every pending request that shares a granted word
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 8; j++) begin
        granted[s][j] = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          granted[s][j] = granted[s][j] | grant[b][s][j];
        end
      end
    end

    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 8; j++) begin
        logic hit;
        hit = granted[s][j];
        for (int t = 0; t < 4; t++) begin
          for (int k = 0; k < 8; k++) begin
            hit = hit | (granted[t][k] & related[t][k][s][j]);
          end
        end
        served[s][j] = pending[s][j] & hit;
      end
    end
  end

  // Retire the oldest sample once none of its requests conflict. The oldest
  // sample wins every bank it asks for, so all its pending requests are
  // served in this cycle unless two of them need different words of one bank.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic clash;
      clash = 1'b0;
      for (int j = 0; j < 7; j++) begin
        for (int k = j + 1; k < 8; k++) begin
          clash = clash | (pending[s][j] & pending[s][k] & conflict_q[s][pair_index(j, k)]);
        end
      end
      clean[s] = ~clash;
    end
  end

  assign exit_valid = valid[head] & clean[head];
  assign exit_slot = head;
  assign exit_frac = frac_q[head];

  // A slot freed in this cycle can take the next sample
  assign in_ready = ~count[2] | exit_valid;
  assign enter = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
      valid <= 4'd0;
      pending <= '0;
    end else begin
      pending <= pending & ~served;
      if (exit_valid) begin
        valid[head] <= 1'b0;
        head <= head + 2'd1;
      end
      if (enter) begin
        valid[tail] <= 1'b1;
        pending[tail] <= 8'hff;
        tail <= tail + 2'd1;
      end
      count <= count + 3'(enter) - 3'(exit_valid);
    end
  end

  // Time service and field copies to the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      serve_d1 <= '0;
      serve_d2 <= '0;
      serve_late <= '0;
      copy_d <= 3'd0;
    end else begin
      serve_d1 <= served;
      serve_d2 <= serve_d1;
      serve_late <= serve_d2;
      copy_d <= {copy_d[1:0], enter};
    end
  end

  always_ff @(posedge clk) begin
    copy_slot_d <= {copy_slot_d[1:0], tail};
  end

  assign copy_valid = copy_d[2];
  assign copy_slot = copy_slot_d[2];

  // Load a slot's fields and its own conflict pairs
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic load;
    logic gated_clk;

    assign load = enter & (tail == 2'(s));

    clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_mode(test_mode),
      .gated_clk(gated_clk)
    );

    logic [7:0][2:0] bank_r;
    logic [7:0][7:0] word_r;
    logic [7:0][1:0] lane_r;
    logic [2:0][7:0] frac_r;
    logic [27:0] same_r;
    logic [27:0] conflict_r;

    // The gate is the only load enable. In test mode it is open and the
    // slot loads every cycle, which only scan capture can see.
    always_ff @(posedge gated_clk) begin
      bank_r <= in_bank;
      word_r <= in_word;
      lane_r <= in_lane;
      frac_r <= in_frac;
      for (int j = 0; j < 7; j++) begin
        for (int k = j + 1; k < 8; k++) begin
          same_r[pair_index(j, k)] <= (in_bank[j] == in_bank[k]) & (in_word[j] == in_word[k]);
          conflict_r[pair_index(j, k)] <= (in_bank[j] == in_bank[k]) & (in_word[j] != in_word[k]);
        end
      end
    end

    assign bank_q[s] = bank_r;
    assign word_q[s] = word_r;
    assign lane_q[s] = lane_r;
    assign frac_q[s] = frac_r;
    assign conflict_q[s] = conflict_r;

    for (genvar j = 0; j < 8; j++) begin : g_row
      for (genvar k = 0; k < 8; k++) begin : g_col
        if (j < k) begin : g_upper
          assign related[s][j][s][k] = same_r[pair_index(j, k)];
        end else if (j > k) begin : g_lower
          assign related[s][j][s][k] = same_r[pair_index(k, j)];
        end else begin : g_self
          assign related[s][j][s][k] = 1'b0;
        end
      end
    end
  end

  // Compare a new sample with every stored slot
  logic [3:0][7:0][7:0] match;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int j = 0; j < 8; j++) begin
        for (int k = 0; k < 8; k++) begin
          match[t][j][k] = (in_bank[j] == bank_q[t][k]) & (in_word[j] == word_q[t][k]);
        end
      end
    end
  end

  // Keep the relation of each slot pair, refreshed when either slot loads
  for (genvar s = 0; s < 4; s++) begin : g_first
    for (genvar t = s + 1; t < 4; t++) begin : g_second
      logic load;
      logic gated_clk;
      logic [7:0][7:0] pair_q;

      assign load = enter & ((tail == 2'(s)) | (tail == 2'(t)));

      clock_gate u_gate (
        .clk(clk),
        .enable(load),
        .test_mode(test_mode),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        for (int j = 0; j < 8; j++) begin
          for (int k = 0; k < 8; k++) begin
            pair_q[j][k] <= (tail == 2'(s)) ? match[t][j][k] : match[s][k][j];
          end
        end
      end

      for (genvar j = 0; j < 8; j++) begin : g_row
        for (genvar k = 0; k < 8; k++) begin : g_col
          assign related[s][j][t][k] = pair_q[j][k];
          assign related[t][k][s][j] = pair_q[j][k];
        end
      end
    end
  end

endmodule
