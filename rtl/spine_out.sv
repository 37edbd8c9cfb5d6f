// Issue and outbound spine

module spine_out (
  input  logic clk,
  input  logic rst,
  input  logic test_mode,
  input  logic sample_valid,
  input  logic [59:0] sample_pos,
  input  logic [31:0] sample_tag,
  output logic [2:0] queue_free,
  output logic queue_empty,
  input  logic slot_free,
  output logic issue,
  output logic [31:0] issue_tag,
  input  logic [7:0] credit_return,
  input  logic cfg_req,
  input  logic [2:0] cfg_level,
  input  logic cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic bist_mode,
  input  logic bist_valid,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  input  logic bist_check,
  output logic ready,
  output logic [7:0] part_rst,
  output logic [7:0] smp_valid,
  output logic [7:0][59:0] smp_pos,
  output logic [7:0] part_cfg_req,
  output logic part_cfg_we,
  output logic [15:0] part_cfg_addr,
  output logic [31:0] part_cfg_wdata,
  output logic part_bist_mode,
  output logic part_bist_valid,
  output logic part_bist_we,
  output logic [7:0] part_bist_addr,
  output logic part_bist_data,
  output logic part_bist_check
);

  localparam int QUEUE_DEPTH = 5;

  // Issue queue
  logic [QUEUE_DEPTH-1:0][91:0] queue_entry;
  logic [2:0] head;
  logic [2:0] tail;
  logic [2:0] used;
  logic [2:0] used_next;
  logic push;
  logic pop;
  logic candidate_valid;
  logic [91:0] candidate;
  logic can_issue;

  // Credits
  logic [7:0][4:0] credit;
  logic [7:0][4:0] credit_next;
  logic [7:0] credit_ok;

  // Spine stages
  logic issue_valid;
  logic [59:0] issue_pos;
  logic stage_valid;
  logic [59:0] stage_pos;
  logic stage_cfg_req;
  logic [2:0] stage_cfg_level;
  logic stage_cfg_we;
  logic [15:0] stage_cfg_addr;
  logic [31:0] stage_cfg_wdata;
  logic stage_bist_mode;
  logic stage_bist_valid;
  logic stage_bist_we;
  logic [7:0] stage_bist_addr;
  logic stage_bist_data;
  logic stage_bist_check;
  logic stage_rst;

  assign queue_empty = used == 3'd0;

  // Issue the oldest sample when every partition and the realignment buffer have room
  assign can_issue = &credit_ok && slot_free;
  assign candidate_valid = !queue_empty || sample_valid;
  assign candidate = queue_empty ? {sample_pos, sample_tag} : queue_entry[head];
  assign issue = can_issue && candidate_valid;
  assign issue_tag = candidate[31:0];
  assign push = sample_valid && !(queue_empty && can_issue);
  assign pop = issue && !queue_empty;
  assign used_next = used + {2'b00, push} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      used <= '0;
      queue_free <= 3'(QUEUE_DEPTH);
    end else begin
      if (push) begin
        tail <= tail == 3'(QUEUE_DEPTH - 1) ? 3'd0 : tail + 3'd1;
      end
      if (pop) begin
        head <= head == 3'(QUEUE_DEPTH - 1) ? 3'd0 : head + 3'd1;
      end
      used <= used_next;
      queue_free <= 3'(QUEUE_DEPTH) - used_next;
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : gen_queue
    logic entry_clk;
    logic [91:0] stored;

    clock_gate u_queue_gate (
      .clk(clk),
      .enable(push && tail == 3'(entry)),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {sample_pos, sample_tag};
    end

    assign queue_entry[entry] = stored;
  end

  // Count free input FIFO entries of every partition
  always_comb begin
    for (int level = 0; level < hge_pkg::LEVELS; level++) begin
      credit_next[level] = credit[level] - {4'b0000, issue} + {4'b0000, credit_return[level]};
    end
  end

  always_ff @(posedge clk) begin
    for (int level = 0; level < hge_pkg::LEVELS; level++) begin
      if (rst) begin
        credit[level] <= 5'(hge_pkg::INFIFO_DEPTH);
        credit_ok[level] <= 1'b1;
      end else begin
        credit[level] <= credit_next[level];
        credit_ok[level] <= credit_next[level] != 5'd0;
      end
    end
  end

  // Issue register and first spine stage
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
      stage_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_pos <= candidate[91:32];
    stage_pos <= issue_pos;
  end

  // Second stage, one copy per partition. The keep attribute stops synthesis
  // from merging the identical copies back into one register with a long net.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      smp_valid <= '0;
    end else begin
      smp_valid <= {8{stage_valid}};
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    smp_pos <= {8{stage_pos}};
  end

  // Carry register access up the spine
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_cfg_req <= 1'b0;
      part_cfg_req <= '0;
    end else begin
      stage_cfg_req <= cfg_req;
      for (int level = 0; level < hge_pkg::LEVELS; level++) begin
        part_cfg_req[level] <= stage_cfg_req && stage_cfg_level == 3'(level);
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_cfg_level <= cfg_level;
    stage_cfg_we <= cfg_we;
    stage_cfg_addr <= cfg_addr;
    stage_cfg_wdata <= cfg_wdata;
    part_cfg_we <= stage_cfg_we;
    part_cfg_addr <= stage_cfg_addr;
    part_cfg_wdata <= stage_cfg_wdata;
  end

  // Carry BIST operations up the spine
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_bist_mode <= 1'b0;
      stage_bist_valid <= 1'b0;
      part_bist_mode <= 1'b0;
      part_bist_valid <= 1'b0;
    end else begin
      stage_bist_mode <= bist_mode;
      stage_bist_valid <= bist_valid;
      part_bist_mode <= stage_bist_mode;
      part_bist_valid <= stage_bist_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_bist_we <= bist_we;
    stage_bist_addr <= bist_addr;
    stage_bist_data <= bist_data;
    stage_bist_check <= bist_check;
    part_bist_we <= stage_bist_we;
    part_bist_addr <= stage_bist_addr;
    part_bist_data <= stage_bist_data;
    part_bist_check <= stage_bist_check;
  end

  // Carry the core reset to the partitions
  always_ff @(posedge clk) begin
    stage_rst <= rst;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    part_rst <= {8{stage_rst}};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= !stage_rst && part_rst == 8'd0;
    end
  end

endmodule
