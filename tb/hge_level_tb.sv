// Partition testbench
`timescale 1ns/1ps

module hge_level_tb;

  import hge_pkg::*;
  import hge_tb_pkg::*;

  localparam int CREDITS = INFIFO_DEPTH;

  // clock and ports
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic smp_valid = 1'b0;
  logic [59:0] smp_pos = '0;
  logic smp_credit;
  logic res_valid;
  logic [31:0] res_feat;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic bist_mode = 1'b0;
  logic bist_valid = 1'b0;
  logic bist_we = 1'b0;
  logic [7:0] bist_addr = '0;
  logic bist_data = 1'b0;
  logic bist_check = 1'b0;
  logic [BANKS-1:0] bist_fail;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_LEVEL-1:0] scan_in = '0;
  logic [SCAN_LEVEL-1:0] scan_out;

  hge_level dut (
    .clk(clk),
    .rst(rst),
    .smp_valid(smp_valid),
    .smp_pos(smp_pos),
    .smp_credit(smp_credit),
    .res_valid(res_valid),
    .res_feat(res_feat),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // error count and end of run
  int errors = 0;
  string test_name = "basic";

  int max_errors = 20;
  bit finished = 1'b0;

  task automatic fail(string message);
    if (finished)
      return;
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= max_errors)
      finish_run();
  endtask

  task automatic finish_run();
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // watchdog
  initial begin
    #(400000.0 * period_ns);
    fail("watchdog expired");
    finish_run();
  end

  // sample source and result checker
  longint cycle = 0;
  bit checking = 1'b0;
  logic [59:0] source_q [$];
  bit lone_q [$];
  logic [31:0] expected_q [$];
  longint sent_q [$];
  int latency_q [$];
  int sent = 0;
  int returned = 0;
  int results = 0;
  int source_percent = 100;
  longint first_result = -1;
  longint last_result = -1;
  int latency_max = 0;
  bit rst_last = 1'b1;
  bit cfg_busy = 1'b0;
  logic [BANKS-1:0] fail_expected = '0;
  bit fail_known = 1'b0;
  bit reset_edge = 1'b0;
  longint flush_at = -1;

  // window reference, which times every result
  typedef struct {
    longint number;
    longint ready;
    longint entry;
    logic [7:0][12:0] index;
    logic [7:0][2:0] bank;
    logic [7:0] waiting;
    longint last_grant;
    longint leave;
  } window_sample_t;

  typedef struct {
    longint number;
    longint entry;
    longint last_grant;
    longint due;
  } window_result_t;

  window_sample_t window_q [$];
  window_result_t due_q [$];
  longint last_leave = -1;
  longint window_number = 0;
  int merged_reads = 0;
  int merged_lanes = 0;
  int held_reads = 0;
  int merged_pairs [4][4];

  // queue a sample that can reach the window in cycle ready
  function automatic void window_enter(corners_t corners, longint ready);
    window_sample_t sample;
    sample.number = window_number;
    sample.ready = ready;
    sample.entry = -1;
    for (int j = 0; j < 8; j++) begin
      sample.index[j] = corners.index[j];
      sample.bank[j] = bank_of(corners.index[j]);
    end
    sample.waiting = '1;
    sample.last_grant = -1;
    sample.leave = -1;
    window_q.push_back(sample);
  endfunction

  // grant, merge and retire as the window does in cycle now
  function automatic void window_step(longint now);
    int occupied;
    for (int bank = 0; bank < BANKS; bank++) begin
      int oldest;
      int corner;
      logic [7:0] word;

      // find the oldest waiting request on this bank
      oldest = -1;
      corner = -1;
      for (int n = 0; n < window_q.size() && oldest < 0; n++)
        if (window_q[n].entry >= 0 && window_q[n].entry <= now)
          for (int j = 0; j < 8 && oldest < 0; j++)
            if (window_q[n].waiting[j] && window_q[n].bank[j] == 3'(bank)) begin
              oldest = n;
              corner = j;
            end
      if (oldest < 0)
        continue;

      // serve every waiting request for the same word
      word = window_q[oldest].index[corner][12:5];
      for (int n = oldest; n < window_q.size(); n++) begin
        bit merged;
        bit other_lane;
        bit held;
        merged = 1'b0;
        other_lane = 1'b0;
        held = 1'b0;
        if (window_q[n].entry < 0 || window_q[n].entry > now)
          continue;
        for (int j = 0; j < 8; j++) begin
          if (window_q[n].waiting[j] && window_q[n].bank[j] == 3'(bank)) begin
            if (window_q[n].index[j][12:5] == word) begin
              window_q[n].waiting[j] = 1'b0;
              merged = 1'b1;
              if (window_q[n].index[j] != window_q[oldest].index[corner])
                other_lane = 1'b1;
            end else begin
              held = 1'b1;
            end
          end
        end
        if (n != oldest && merged) begin
          merged_reads++;
          if (other_lane)
            merged_lanes++;
          merged_pairs[window_q[oldest].number % 4][window_q[n].number % 4]++;
        end
        if (n != oldest && held)
          held_reads++;
      end
    end

    // note the last grant of each sample
    foreach (window_q[n])
      if (window_q[n].waiting == '0 && window_q[n].last_grant < 0)
        window_q[n].last_grant = now;

    // leave in order, one a cycle, result eight cycles after leaving
    for (int n = 0; n < window_q.size(); n++) begin
      window_result_t result;
      if (window_q[n].leave >= 0)
        continue;
      if (window_q[n].last_grant < 0)
        break;
      window_q[n].leave = window_q[n].last_grant > last_leave ? window_q[n].last_grant : last_leave + 1;
      last_leave = window_q[n].leave;
      result.number = window_q[n].number;
      result.entry = window_q[n].entry;
      result.last_grant = window_q[n].last_grant;
      result.due = window_q[n].leave + 8;
      due_q.push_back(result);
    end

    // free the slots of samples that have left
    while (window_q.size() > 0 && window_q[0].leave >= 0 && window_q[0].leave < now)
      void'(window_q.pop_front());

    // admit the next sample into a slot free in the next cycle
    occupied = 0;
    foreach (window_q[n]) begin
      if (window_q[n].entry >= 0 && (window_q[n].leave < 0 || window_q[n].leave > now))
        occupied++;
      if (window_q[n].entry < 0) begin
        if (occupied < 4 && window_q[n].ready <= now + 1)
          window_q[n].entry = now + 1;
        break;
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;

    // apply reset: results and credits in flight are dropped once the registered reset acts
    if (rst && !rst_last)
      flush_at = cycle + 2;
    rst_last = rst;
    reset_edge = flush_at >= 0 && cycle < flush_at;
    if (cycle == flush_at) begin
      expected_q.delete();
      sent_q.delete();
      latency_q.delete();
      window_q.delete();
      due_q.delete();
      last_leave = -1;
      window_number = 0;
      sent = 0;
      returned = 0;
    end

    // step the window reference
    window_step(cycle);

    // check results in order
    if (checking && res_valid) begin
      if (expected_q.size() == 0) begin
        fail($sformatf("res_valid with no sample outstanding (res_feat %08x)", res_feat));
      end else begin
        logic [31:0] expected;
        longint sent_cycle;
        int latency_limit;
        expected = expected_q.pop_front();
        sent_cycle = sent_q.pop_front();
        latency_limit = latency_q.pop_front();
        if (due_q.size() == 0) begin
          fail($sformatf("result %0d in cycle %0d before the reference's last grant", results, cycle));
        end else begin
          window_result_t reference;
          reference = due_q.pop_front();
          if (cycle != reference.due)
            fail($sformatf("sample %0d: res_valid in cycle %0d, expected %0d (window entry %0d, last grant %0d)",
                           reference.number, cycle, reference.due, reference.entry, reference.last_grant));
        end
        if (res_feat !== expected)
          fail($sformatf("result %0d: res_feat %08x, expected %08x", results, res_feat, expected));
        if (latency_limit > 0 && cycle - sent_cycle != latency_limit)
          fail($sformatf("lone sample latency %0d, expected %0d", cycle - sent_cycle, latency_limit));
        if (latency_limit > 0 && int'(cycle - sent_cycle) > latency_max)
          latency_max = int'(cycle - sent_cycle);
        if (first_result < 0)
          first_result = cycle;
        last_result = cycle;
        results++;
      end
    end

    // no completion without a request, fail bits steady outside BIST
    if (checking && !reset_edge && cfg_ack && !cfg_busy)
      fail("cfg_ack with no request outstanding");
    if (checking && fail_known && !reset_edge && !bist_mode && bist_fail !== fail_expected)
      fail($sformatf("bist_fail %02x outside BIST, expected %02x", bist_fail, fail_expected));

    // count credits
    if (checking && smp_credit) begin
      returned++;
      if (returned > sent)
        fail($sformatf("credit %0d returned for %0d samples", returned, sent));
    end

    // offer the next sample within the credit limit
    smp_valid <= 1'b0;
    if (!rst && !reset_edge && source_q.size() > 0 && sent - returned < CREDITS && $urandom_range(99) < source_percent) begin
      logic [59:0] pos;
      bit lone;
      corners_t corners;
      pos = source_q.pop_front();
      lone = lone_q.pop_front();
      corners = sample_corners(pos, res_model[0]);
      smp_valid <= 1'b1;
      smp_pos <= pos;
      expected_q.push_back(level_features(0, pos));
      sent_q.push_back(cycle + 1);
      latency_q.push_back(lone ? 12 + bank_load(corners) : 0);
      window_enter(corners, cycle + 6);
      window_number++;
      sent++;
    end
  end

  // table and resolution access
  task automatic cfg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int wait_cycles;
    @(negedge clk);
    cfg_busy = 1'b1;
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    @(negedge clk);
    cfg_req = 1'b0;
    cfg_we = 1'($urandom_range(1));
    cfg_addr = 16'($urandom);
    cfg_wdata = $urandom;
    wait_cycles = 0;
    @(posedge clk);
    while (!cfg_ack) begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 100) begin
        fail($sformatf("no cfg_ack for address %04x", addr));
        rdata = '0;
        cfg_busy = 1'b0;
        return;
      end
    end
    rdata = cfg_rdata;
    if (we && rdata !== 32'h0)
      fail($sformatf("cfg_rdata %08x after a write", rdata));
    @(posedge clk);
    if (cfg_ack)
      fail("cfg_ack longer than one cycle");
    cfg_busy = 1'b0;
  endtask

  task automatic table_write(int h, logic [15:0] entry);
    logic [31:0] rdata;
    cfg_access(1'b1, 16'(h), {16'($urandom), entry}, rdata);
    table_model[0][h] = entry;
  endtask

  task automatic table_check(int h);
    logic [31:0] rdata;
    cfg_access(1'b0, 16'(h) | (16'($urandom) & 16'h6000), 32'($urandom), rdata);
    if (rdata !== {16'h0, table_model[0][h]})
      fail($sformatf("table entry %04x reads %08x, expected %04x", h, rdata, table_model[0][h]));
  endtask

  task automatic resolution_write(logic [11:0] res);
    logic [31:0] rdata;
    cfg_access(1'b1, 16'h8000, {20'($urandom), res}, rdata);
    res_model[0] = res;
  endtask

  task automatic resolution_check();
    logic [31:0] rdata;
    cfg_access(1'b0, 16'h8000 | 16'($urandom_range(32767)), 32'($urandom), rdata);
    if (rdata !== {20'h0, res_model[0]})
      fail($sformatf("resolution reads %08x, expected %03x", rdata, res_model[0]));
  endtask

  // wait until every sample has returned its result and credit
  task automatic drain();
    int wait_cycles;
    wait_cycles = 0;
    while (source_q.size() > 0 || expected_q.size() > 0 || returned != sent) begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 20000) begin
        fail($sformatf("drain stuck: %0d queued, %0d results and %0d credits missing",
                       source_q.size(), expected_q.size(), sent - returned));
        return;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  // load random entries under every corner of the planned samples
  task automatic load_corners(logic [59:0] positions [$]);
    bit loaded [int];
    foreach (positions[n]) begin
      corners_t corners;
      corners = sample_corners(positions[n], res_model[0]);
      for (int j = 0; j < 8; j++) begin
        int h;
        h = int'(corners.index[j]);
        if (!loaded.exists(h)) begin
          loaded[h] = 1'b1;
          table_write(h, 16'($urandom));
        end
      end
    end
  endtask

  // wait until the reference window is empty
  task automatic window_wait();
    int wait_cycles;
    wait_cycles = 0;
    while (source_q.size() > 0 || window_q.size() > 0) begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 1000) begin
        fail("window reference never empties");
        return;
      end
    end
  endtask

  bit merge_seen [4][8][4][8];

  // count the merges of a burst that decide a result cycle and are not yet seen
  function automatic int new_merges(logic [59:0] positions [$], logic [11:0] res, int first_slot, bit mark);
    int due [4];
    int skipped [4];
    merge_t merges [$];
    merge_t unused [$];
    int count;

    count = 0;
    burst_timing(positions, res, '{-1, -1, -1, -1}, due, merges);
    foreach (merges[m]) begin
      int older;
      int younger;
      older = (first_slot + merges[m].older) % 4;
      younger = (first_slot + merges[m].younger) % 4;
      if (!merge_seen[older][merges[m].older_corner][younger][merges[m].younger_corner]) begin
        burst_timing(positions, res, merges[m], skipped, unused);
        if (skipped != due) begin
          count++;
          if (mark)
            merge_seen[older][merges[m].older_corner][younger][merges[m].younger_corner] = 1'b1;
        end
      end
    end
    return count;
  endfunction

  // timed bursts of up to four samples, each sent once the window is empty
  task automatic window_bursts(int count);
    logic [11:0] sizes [$];
    logic [11:0] res;
    logic [59:0] history [$];
    int loads [5];
    int pairs;
    int paired;
    int seen;

    merged_reads = 0;
    merged_lanes = 0;
    held_reads = 0;
    merged_pairs = '{default: '{default: 0}};
    merge_seen = '{default: '{default: '{default: '{default: 1'b0}}}};
    loads = '{default: 0};
    paired = 0;
    sizes = '{12'd16, 12'd64, 12'd256, 12'd1024, 12'd2048, 12'd4095};
    for (int burst = 0; burst < count; burst++) begin
      logic [59:0] positions [$];
      int first_slot;
      int found;

      // change the resolution every few bursts, with nothing in flight
      if (burst % 32 == 0) begin
        drain();
        res = $urandom_range(3) == 0 ? 12'($urandom_range(16, 4095)) : sizes[$urandom_range(sizes.size() - 1)];
        resolution_write(res);
      end

      // prefer a burst whose result cycles depend on a merge not yet seen
      first_slot = int'((window_number + source_q.size()) % 4);
      found = 0;
      for (int candidate = 0; candidate < 6 && found == 0; candidate++) begin
        build_burst(res, history, positions);
        found = new_merges(positions, res, first_slot, 1'b0);
      end
      foreach (positions[n]) begin
        corners_t corners;
        corners = sample_corners(positions[n], res);
        loads[bank_load(corners)]++;
        paired += int'(shares_word(corners));
        history.push_back(positions[n]);
      end

      // load fresh entries now and then, which needs an empty partition
      if (burst % 8 == 0) begin
        drain();
        load_corners(positions);
      end else begin
        window_wait();
      end

      // send it back to back when a merge decides it, else with random gaps
      if (found > 0) begin
        source_percent = 100;
        void'(new_merges(positions, res, first_slot, 1'b1));
      end else begin
        source_percent = $urandom_range(1) ? 100 : $urandom_range(30, 90);
      end
      foreach (positions[n]) begin
        source_q.push_back(positions[n]);
        lone_q.push_back(1'b0);
      end
      if (burst % 200 == 199)
        $display("%s: %0d timed bursts, %0d reads shared across samples", test_name, burst + 1, merged_reads);
    end
    drain();
    source_percent = 100;

    // every kind of sharing must have happened
    pairs = 0;
    seen = 0;
    for (int older = 0; older < 4; older++)
      for (int younger = 0; younger < 4; younger++) begin
        if (merged_pairs[older][younger] > 0)
          pairs++;
        for (int k = 0; k < 8; k++)
          for (int j = 0; j < 8; j++)
            seen += merge_seen[older][k][younger][j];
      end
    $display("%s: %0d shared reads (%0d on another lane), %0d requests held behind an older sample",
             test_name, merged_reads, merged_lanes, held_reads);
    for (int older = 0; older < 4; older++)
      $display("%s: reads of slot %0d shared with slots 0 to 3: %0d %0d %0d %0d", test_name, older,
               merged_pairs[older][0], merged_pairs[older][1], merged_pairs[older][2], merged_pairs[older][3]);
    $display("%s: samples with one, two and four reads on a bank: %0d, %0d, %0d; %0d with two corners on one word",
             test_name, loads[1], loads[2], loads[4], paired);
    $display("%s: slot pairs sharing a read: %0d of 12; %0d slot and corner pairs whose merge decides a result cycle",
             test_name, pairs, seen);
    if (merged_reads == 0 || merged_lanes == 0 || held_reads == 0 || loads[2] == 0 || loads[4] == 0 || paired == 0 || pairs < 12)
      fail("timed bursts missed a kind of sharing");
  endtask

  // March C- on every bank
  task automatic march(logic [BANKS-1:0] expected_fail);
    @(negedge clk);
    bist_mode = 1'b1;
    repeat (4) @(posedge clk);
    if (bist_fail !== '0)
      fail($sformatf("bist_fail %02x not cleared as bist_mode rose", bist_fail));
    for (int element = 0; element < 6; element++) begin
      for (int n = 0; n < 256; n++) begin
        int word;
        bit down;
        down = element == 3 || element == 4;
        word = down ? 255 - n : n;
        if (element != 0) begin
          bit value;
          value = element == 2 || element == 4;
          @(negedge clk);
          bist_valid = 1'b1;
          bist_we = 1'b0;
          bist_addr = 8'(word);
          bist_data = value;
          bist_check = 1'b1;
        end
        if (element != 5) begin
          bit value;
          value = element == 1 || element == 3;
          @(negedge clk);
          bist_valid = 1'b1;
          bist_we = 1'b1;
          bist_addr = 8'(word);
          bist_data = value;
          bist_check = 1'b0;
        end
      end
    end
    @(negedge clk);
    bist_valid = 1'b0;
    bist_check = 1'b0;
    repeat (12) @(posedge clk);
    if (bist_fail !== expected_fail)
      fail($sformatf("bist_fail %02x, expected %02x", bist_fail, expected_fail));
    fail_expected = expected_fail;
    fail_known = 1'b1;
    @(negedge clk);
    bist_mode = 1'b0;
    repeat (2) @(posedge clk);
    for (int h = 0; h < TABLE_SIZE; h++)
      table_model[0][h] = 16'h0000;
  endtask

  // reset and clear the banks
  task automatic start_run();
    rst = 1'b1;
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);
    checking = 1'b1;
    res_model[0] = 12'h000;
    $display("%s: reset done, running March C-", test_name);
    march('0);
  endtask

  // lone samples: latency by the bank load of each
  task automatic lone_samples(logic [11:0] res, int count, int wanted_load);
    logic [59:0] positions [$];
    int tries;
    resolution_write(res);
    tries = 0;
    while (positions.size() < count && tries < 200000) begin
      logic [59:0] pos;
      pos = random_position();
      tries++;
      if (wanted_load == 0 || bank_load(sample_corners(pos, res)) == wanted_load)
        positions.push_back(pos);
    end
    if (positions.size() < count)
      fail($sformatf("no position with bank load %0d at resolution %0d", wanted_load, res));
    load_corners(positions);
    foreach (positions[n]) begin
      source_q.push_back(positions[n]);
      lone_q.push_back(1'b1);
      drain();
    end
  endtask

  // streamed samples at one resolution
  task automatic stream(logic [11:0] res, logic [59:0] positions [$], int percent);
    resolution_write(res);
    resolution_check();
    load_corners(positions);
    source_percent = percent;
    foreach (positions[n]) begin
      source_q.push_back(positions[n]);
      lone_q.push_back(1'b0);
    end
    drain();
    source_percent = 100;
  endtask

  // basic: access, lone latency, every resolution size
  task automatic test_basic();
    logic [11:0] sizes [$];
    logic [59:0] positions [$];
    int word;

    $display("basic: table and resolution read-back");
    resolution_check();
    resolution_write(12'($urandom));
    resolution_check();
    word = $urandom_range(255);
    for (int lane = 0; lane < 4; lane++)
      for (int bank = 0; bank < 8; bank++)
        table_write(word * 32 + lane * 8 + bank, 16'($urandom));
    for (int n = 0; n < 32; n++)
      table_check(word * 32 + n);
    for (int n = 0; n < 24; n++)
      table_write($urandom_range(TABLE_SIZE - 1), 16'($urandom));
    for (int n = 0; n < 24; n++)
      table_check($urandom_range(TABLE_SIZE - 1));

    $display("basic: lone samples");
    lone_samples(12'd16, 6, 0);
    lone_samples(12'd2048, 8, 1);
    lone_samples(12'd2048, 4, 2);
    lone_samples(12'd1024, 4, 4);
    lone_samples(12'd0, 1, 0);
    $display("basic: lone latency at most %0d cycles", latency_max);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > 16)
      fail($sformatf("lone latency %0d over 16", latency_max));

    $display("basic: timed bursts");
    window_bursts(800);

    $display("basic: random positions at every resolution size");
    sizes = '{12'd0, 12'd1, 12'd2, 12'd3, 12'd5, 12'd8, 12'd15, 12'd31, 12'd64, 12'd127, 12'd255,
              12'd256, 12'd511, 12'd512, 12'd1000, 12'd1024, 12'd2047, 12'd2048, 12'd3001, 12'd4095};
    foreach (sizes[s]) begin
      positions.delete();
      for (int n = 0; n < 6; n++)
        positions.push_back(random_position());
      positions.push_back({20'hFFFFF, 20'hFFFFF, 20'hFFFFF});
      positions.push_back(60'h0);
      stream(sizes[s], positions, 70);
    end
    table_check($urandom_range(TABLE_SIZE - 1));
  endtask

  // stream: dense traffic, shared cells and the peak rate
  task automatic test_stream();
    logic [59:0] positions [$];
    logic [59:0] base;
    int count;
    longint cycles;

    $display("stream: timed bursts");
    window_bursts(800);

    $display("stream: random positions, random gaps");
    for (int n = 0; n < 96; n++)
      positions.push_back(random_position());
    stream(12'd700, positions, 60);

    $display("stream: neighbouring samples, back to back");
    positions.delete();
    base = random_position();
    for (int n = 0; n < 160; n++) begin
      logic [59:0] pos;
      pos = base;
      pos[19:0] = base[19:0] + 20'(n * 700);
      pos[39:20] = base[39:20] + 20'(n * 90);
      pos[59:40] = base[59:40] - 20'(n * 130);
      positions.push_back(pos);
    end
    stream(12'd256, positions, 100);

    $display("stream: peak rate in one cell");
    positions.delete();
    resolution_write(12'd64);
    base = cell_position($urandom_range(62), $urandom_range(62), $urandom_range(62), 12'd64);
    for (int n = 0; n < 400; n++) begin
      logic [59:0] pos;
      pos = base;
      pos[11:0] = 12'($urandom);
      pos[31:20] = 12'($urandom);
      pos[51:40] = 12'($urandom);
      positions.push_back(pos);
    end
    count = results;
    first_result = -1;
    stream(12'd64, positions, 100);
    cycles = last_result - first_result + 1;
    $display("stream: %0d samples in %0d cycles", results - count, cycles);
    $display("FIGURE peak_samples_per_kcycle %0d", (longint'(results - count) * 1000) / cycles);
    if ((results - count) * 1000 < cycles * 990)
      fail($sformatf("peak rate %0d samples in %0d cycles", results - count, cycles));
  endtask

  // bist: a stuck bit in one bank, then a clean pass
  task automatic test_bist();
    logic [31:0] rdata;
    int h;
    int bank;

    $display("bist: finding the macro of one bank");
    h = $urandom_range(TABLE_SIZE - 1);
    bank = int'(bank_of(13'(h)));
    @(posedge clk);
    write_trace = 1'b1;
    write_count = 0;
    table_write(h, 16'h5a5a);
    write_trace = 1'b0;
    if (write_count != 1) begin
      fail($sformatf("table write reached %0d macro writes, expected 1", write_count));
      return;
    end
    $display("bist: bank %0d is %s", bank, write_path);

    $display("bist: stuck bit in bank %0d", bank);
    fault_path = write_path;
    fault_bit = $urandom_range(63);
    fault_value = $urandom_range(1);
    fault_enable = 1'b1;
    march(8'(1 << bank));
    fault_enable = 1'b0;

    $display("bist: clean pass");
    march('0);
    for (int n = 0; n < 8; n++)
      table_check($urandom_range(TABLE_SIZE - 1));
    table_check(h);

    test_scan();
  endtask

  // write every entry of one word through the register port
  task automatic word_write(int word);
    for (int n = 0; n < 32; n++)
      table_write(word * 32 + n, 16'($urandom));
  endtask

  task automatic word_check(int word);
    for (int n = 0; n < 32; n++)
      table_check(word * 32 + n);
  endtask

  // one BIST write of every bit of a word in all banks
  task automatic bist_write(int word, bit value);
    @(negedge clk);
    bist_mode = 1'b1;
    @(negedge clk);
    bist_valid = 1'b1;
    bist_we = 1'b1;
    bist_addr = 8'(word);
    bist_data = value;
    bist_check = 1'b0;
    @(negedge clk);
    bist_valid = 1'b0;
    bist_we = 1'b0;
    repeat (4) @(negedge clk);
    bist_mode = 1'b0;
    repeat (2) @(posedge clk);
  endtask

  // shift: no table write or BIST write reaches a bank while scan_en is high
  task automatic test_scan();
    int h;
    int cfg_word;
    int bist_word;

    $display("scan: loading two words");
    h = $urandom_range(TABLE_SIZE - 1);
    cfg_word = h / 32;
    bist_word = (cfg_word + $urandom_range(1, 255)) % 256;
    word_write(cfg_word);
    word_write(bist_word);

    // Ignore the outputs from here to the reset, because a netlist with stitched
    // chains shifts every flip-flop while scan_en is high.
    $display("scan: table write and BIST write with scan_en high");
    @(negedge clk);
    checking = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    repeat (2) @(negedge clk);
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = 16'(h);
    cfg_wdata = {16'h0, ~table_model[0][h]};
    @(negedge clk);
    cfg_req = 1'b0;
    repeat (20) @(negedge clk);
    bist_write(bist_word, 1'b1);

    // flush chains of up to 350 flip-flops, then reset
    repeat (400) @(negedge clk);
    scan_en = 1'b0;
    test_mode = 1'b0;
    @(negedge clk);
    rst = 1'b1;
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);
    res_model[0] = 12'h000;
    fail_expected = '0;
    checking = 1'b1;

    $display("scan: both words unchanged");
    word_check(cfg_word);
    word_check(bist_word);

    $display("scan: table write and BIST write after scan_en falls");
    table_write(h, ~table_model[0][h]);
    table_check(h);
    bist_write(bist_word, 1'b1);
    for (int n = 0; n < 32; n++)
      table_model[0][bist_word * 32 + n] = 16'hFFFF;
    word_check(bist_word);
    word_check(cfg_word);
  endtask

  // reset: mid-traffic, then the table is kept and the resolution cleared
  task automatic test_reset();
    logic [59:0] positions [$];
    int kept [$];

    for (int n = 0; n < 3; n++) begin
      $display("reset: traffic, reset at a random cycle (%0d)", n);
      positions.delete();
      for (int m = 0; m < 64; m++)
        positions.push_back(random_position());
      resolution_write(12'd300 + 12'(n * 700));
      load_corners(positions);
      foreach (positions[m]) begin
        source_q.push_back(positions[m]);
        lone_q.push_back(1'b0);
      end
      repeat ($urandom_range(5, 40)) @(posedge clk);
      @(negedge clk);
      rst = 1'b1;
      source_q.delete();
      lone_q.delete();
      repeat ($urandom_range(1, 4)) @(posedge clk);
      @(negedge clk);
      rst = 1'b0;
      res_model[0] = 12'h000;
      repeat ($urandom_range(0, 2)) @(posedge clk);

      $display("reset: resolution cleared, table kept");
      resolution_check();
      for (int m = 0; m < 6; m++) begin
        corners_t corners;
        corners = sample_corners(positions[$urandom_range(63)], 12'd300 + 12'(n * 700));
        table_check(int'(corners.index[m]));
      end

      $display("reset: traffic after reset");
      positions.delete();
      for (int m = 0; m < 40; m++)
        positions.push_back(random_position());
      stream(12'd333, positions, 100);
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    start_run();
    case (test_name)
      "basic": test_basic();
      "stream": test_stream();
      "bist": test_bist();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    $display("%s: %0d results checked", test_name, results);
    finish_run();
  end

endmodule
