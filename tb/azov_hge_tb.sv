// Azov-HGE top testbench
`timescale 1ns/1ps

module azov_hge_tb;

  import hge_pkg::*;
  import hge_tb_pkg::*;

  localparam int GRACE = 5;
  localparam int RESET_EDGES = 3;
  localparam int REG_TIMEOUT = 400;

  // clocks and ports
  real period_ns = 1.0;
  real reg_period_ns = 5.0;
  real reg_phase_ns = 1.3;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_reg_n = 1'b0;
  logic ray_valid = 1'b0;
  logic ray_ready;
  logic [143:0] ray_data = '0;
  logic feat_valid;
  logic feat_ready = 1'b0;
  logic [FEATURE_BITS-1:0] feat_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [23:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  azov_hge dut (
    .clk(clk),
    .rst_n(rst_n),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .feat_data(feat_data),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, with clk held low from its next fall while clk_stopped is set
  bit clk_stopped = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!clk_stopped || clk)
        clk = ~clk;
    end
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    reg_phase_ns = 0.2 + real'($urandom_range(4600)) / 1000.0;
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  // errors and end of run
  int errors = 0;
  string test_name = "workload";
  longint cycle = 0;

  int max_errors = 20;
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0t ps, cycle %0d: %s", $time, cycle, message);
  endfunction

  always @(errors)
    if (errors >= max_errors && !finished)
      finish_run();

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // watchdog
  initial begin
    #(600000.0);
    fail("watchdog expired");
    finish_run();
  end

  // reference of the control state
  bit checking = 1'b0;
  bit pause_closed = 1'b1;
  bit bist_closed = 1'b0;
  bit error_model = 1'b0;
  bit bist_done_model = 1'b0;
  int core_resets = 0;
  longint reset_edge = -100;
  bit reset_low = 1'b0;
  bit reset_fell = 1'b0;
  int reset_low_from = 0;
  int reset_low_worst = 0;

  // ray source, expected samples and feature port policy
  ray_t ray_q [$];
  ray_t ray_offered;
  logic [FEATURE_BITS-1:0] expected_q [$];
  longint accept_q [$];
  int latency_q [$];
  int latency_plan_q [$];
  longint pushed = 0;
  longint popped = 0;
  int ready_percent = 100;
  int ray_percent = 100;
  longint stall_until = 0;
  bit stall_hold = 1'b0;
  bit hold_pending = 1'b0;
  logic [FEATURE_BITS-1:0] hold_data;
  longint first_out = -1;
  longint last_out = -1;
  longint window_start = -1;
  longint window_cycles = 0;
  int window_count = 0;
  int latency_max = 0;
  int latency_last = 0;

  // expected samples of one accepted ray
  function automatic void accept_ray(ray_t ray, longint at);
    for (int i = 0; i < int'(ray.count); i++) begin
      logic [59:0] pos;
      if (!sample_position(ray, i, pos))
        break;
      if (grid_occupied(pos)) begin
        expected_q.push_back(feature_word(ray, i, pos));
        accept_q.push_back(at);
        latency_q.push_back(latency_plan_q.size() > 0 ? latency_plan_q.pop_front() : -1);
        pushed++;
      end
    end
  endfunction

  function automatic string word_diff(logic [FEATURE_BITS-1:0] actual, logic [FEATURE_BITS-1:0] expected);
    string text;
    text = "";
    for (int level = 0; level < LEVELS; level++)
      if (actual[32*level +: 32] !== expected[32*level +: 32])
        text = {text, $sformatf(" level %0d %08x/%08x", level, actual[32*level +: 32], expected[32*level +: 32])};
    if (actual[287:256] !== expected[287:256])
      text = {text, $sformatf(" tag %08x/%08x", actual[287:256], expected[287:256])};
    return text;
  endfunction

  // catch every fall of the core reset pin, even one between two clock edges
  always @(negedge rst_n)
    reset_fell = 1'b1;

  // core cycle: reset, ray port, feature port
  always @(posedge clk) begin
    bit in_grace;
    cycle = cycle + 1;

    // start the reset at the first edge after the fall of rst_n
    if (reset_fell || !rst_n && !reset_low) begin
      reset_edge = cycle;
      reset_low_from = 0;
      checking = 1'b1;
    end
    reset_low = !rst_n || reset_fell;
    reset_fell = 1'b0;
    in_grace = cycle >= reset_edge && cycle <= reset_edge + GRACE;

    // Count the edges from the fall until ray_ready and feat_valid are low. A level seen at edge k was
    // driven before it, so the outputs are low from edge k at the earliest. The first reset of a run is
    // left out because gate-level flip-flops start at random.
    if (cycle >= reset_edge && cycle <= reset_edge + GRACE + 1 && (ray_ready || feat_valid))
      reset_low_from = int'(cycle - reset_edge) + 1;
    if (cycle == reset_edge + GRACE + 1) begin
      if (checking && core_resets > 0 && reset_low_from > RESET_EDGES)
        fail($sformatf("ray_ready or feat_valid high after clk edge %0d from the fall of rst_n", RESET_EDGES));
      else if (checking && reset_low_from > 0)
        $display("%s: ray_ready and feat_valid low from clk edge %0d after the fall of rst_n", test_name,
                 reset_low_from);
      if (reset_low_from > reset_low_worst)
        reset_low_worst = reset_low_from;
      expected_q.delete();
      accept_q.delete();
      latency_q.delete();
      latency_plan_q.delete();
      popped = pushed;
      pause_closed = 1'b1;
      bist_closed = 1'b0;
      error_model = 1'b0;
      bist_done_model = 1'b0;
      for (int level = 0; level < LEVELS; level++)
        res_model[level] = 12'h000;
      hold_pending = 1'b0;
      core_resets++;
    end

    // check the feature port
    if (checking) begin
      if (feat_valid && expected_q.size() == 0 && !in_grace)
        fail($sformatf("feat_valid high with no sample outstanding (tag %08x)", feat_data[287:256]));
      if (!in_grace && hold_pending && !feat_valid)
        fail("feat_valid withdrawn before the transfer");
      if (!in_grace && hold_pending && feat_valid && feat_data !== hold_data)
        fail("feat_data changed during a stall");
      if (feat_valid && feat_ready && expected_q.size() > 0) begin
        logic [FEATURE_BITS-1:0] expected;
        longint accepted;
        int planned;
        expected = expected_q.pop_front();
        accepted = accept_q.pop_front();
        planned = latency_q.pop_front();
        popped++;
        if (feat_data !== expected)
          fail($sformatf("sample %0d (ray %04x step %04x):%s", popped, expected[271:256], expected[287:272],
                         word_diff(feat_data, expected)));
        latency_last = int'(cycle - accepted);
        if (planned >= 0 && latency_last != planned)
          fail($sformatf("sample %0d (ray %04x step %04x) left %0d cycles after its ray, expected %0d",
                         popped, expected[271:256], expected[287:272], latency_last, planned));
        if (first_out < 0)
          first_out = cycle;
        last_out = cycle;
        if (window_start == 0)
          window_start = cycle;
        if (window_start > 0 && cycle < window_start + window_cycles)
          window_count++;
      end
      if (!in_grace && (pause_closed || bist_closed) && ray_ready)
        fail($sformatf("ray_ready high while the port must be closed (pause %0d, bist %0d)", pause_closed, bist_closed));
      if (!in_grace && reset_low && cycle > reset_edge + GRACE && (ray_ready || feat_valid))
        fail("ray_ready or feat_valid high during core reset");
    end
    hold_pending = feat_valid && !feat_ready;
    hold_data = feat_data;

    // accept and offer rays
    if (ray_valid && ray_ready) begin
      if (checking)
        accept_ray(ray_offered, cycle);
      ray_valid <= 1'b0;
    end
    if ((!ray_valid || ray_ready) && ray_q.size() > 0 && $urandom_range(99) < ray_percent) begin
      ray_offered = ray_q.pop_front();
      ray_valid <= 1'b1;
      ray_data <= ray_pack(ray_offered);
    end

    // drive feat_ready
    if (stall_hold || cycle < stall_until)
      feat_ready <= 1'b0;
    else
      feat_ready <= $urandom_range(99) < ready_percent;
  end

  // register port checks: no acknowledge without a request
  bit reg_busy = 1'b0;
  bit reg_checking = 1'b0;
  longint reg_reset_edge = -100;
  bit reg_reset_low = 1'b0;
  bit reg_reset_fell = 1'b0;
  int reg_resets = 0;
  longint reg_cycle = 0;

  // catch every fall of rst_reg_n, even one between two clk_reg edges
  always @(negedge rst_reg_n) begin
    reg_reset_fell = 1'b1;
    reg_resets++;
  end

  always @(posedge clk_reg) begin
    reg_cycle = reg_cycle + 1;
    if (reg_reset_fell || !rst_reg_n && !reg_reset_low) begin
      reg_reset_edge = reg_cycle;
      reg_checking = 1'b1;
    end
    reg_reset_low = !rst_reg_n || reg_reset_fell;
    reg_reset_fell = 1'b0;
    if (reg_checking && reg_cycle > reg_reset_edge + GRACE && !reg_busy && reg_ack)
      fail("reg_ack high with no request");
  end

  // one register access; done is 0 when a register reset abandoned it
  longint reg_pushed_at_request;
  longint reg_popped_at_ack;
  realtime reg_ack_time;
  event reg_request_raised;

  task automatic handshake(input bit we, input logic [23:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata, output bit done);
    int waited;
    int resets;
    done = 1'b0;
    rdata = '0;

    // wait for an idle handshake outside reset
    waited = 0;
    @(posedge clk_reg);
    while (!rst_reg_n || reg_ack) begin
      @(posedge clk_reg);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail("reg_ack stuck high before a request");
        return;
      end
    end

    // raise the request
    @(negedge clk_reg);
    reg_busy = 1'b1;
    reg_addr = addr;
    reg_we = we;
    reg_wdata = wdata;
    reg_req = 1'b1;
    reg_pushed_at_request = pushed;
    resets = reg_resets;
    -> reg_request_raised;

    // wait for the acknowledge, which needs both synchronizers
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited <= 2 && reg_ack && rst_reg_n)
        fail($sformatf("reg_ack high %0d clk_reg edges after the request to %06x", waited, addr));
      if (!rst_reg_n || reg_resets != resets) begin
        @(negedge clk_reg);
        reg_req = 1'b0;
        reg_busy = 1'b0;
        return;
      end
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for address %06x", addr));
        reg_req = 1'b0;
        reg_busy = 1'b0;
        return;
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    reg_ack_time = $realtime;
    reg_popped_at_ack = popped;
    done = 1'b1;
    if (we && rdata !== 32'h0)
      fail($sformatf("reg_rdata %08x after a write to %06x", rdata, addr));

    // lower the request and hold until the acknowledge falls
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_addr = 24'($urandom);
    reg_we = 1'($urandom_range(1));
    reg_wdata = $urandom;
    waited = 0;
    while (1) begin
      @(posedge clk_reg);
      if (!rst_reg_n || reg_resets != resets)
        break;
      if (!reg_ack)
        break;
      if (reg_rdata !== rdata)
        fail($sformatf("reg_rdata changed from %08x to %08x while reg_ack was high", rdata, reg_rdata));
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail("reg_ack stuck high after the request fell");
        break;
      end
    end
    reg_busy = 1'b0;
  endtask

  // one register host serves every access, so the handshake is built once
  typedef struct {
    bit we;
    logic [23:0] addr;
    logic [31:0] wdata;
  } request_t;

  request_t request_q [$];
  int requests_issued = 0;
  int requests_completed = 0;
  logic [31:0] host_rdata;
  bit host_done;

  initial begin
    forever begin
      request_t request;
      wait (request_q.size() > 0);
      request = request_q.pop_front();
      handshake(request.we, request.addr, request.wdata, host_rdata, host_done);
      requests_completed++;
    end
  end

  task automatic reg_access(input bit we, input logic [23:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int ticket;
    request_t request;
    request.we = we;
    request.addr = addr;
    request.wdata = wdata;
    requests_issued++;
    ticket = requests_issued;
    request_q.push_back(request);
    wait (requests_completed >= ticket);
    rdata = host_rdata;
    done = host_done;
  endtask

  task automatic reg_write(logic [23:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit done;
    reg_access(1'b1, addr, data, rdata, done);
    if (!done)
      fail($sformatf("write to %06x abandoned", addr));
  endtask

  task automatic reg_read(logic [23:0] addr, output logic [31:0] data);
    bit done;
    reg_access(1'b0, addr, 32'($urandom), data, done);
    if (!done)
      fail($sformatf("read of %06x abandoned", addr));
  endtask

  task automatic reg_expect(logic [23:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: %06x reads %08x, expected %08x", what, addr, data, expected));
  endtask

  // status with the bits the reference knows
  task automatic status_read(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
    if (status[31:6] !== '0)
      fail($sformatf("STATUS %08x has unused bits set", status));
    if (status[1] !== error_model)
      fail($sformatf("STATUS error %0d, expected %0d", status[1], error_model));
    if (reg_popped_at_ack < reg_pushed_at_request && status[0])
      fail("STATUS idle high while samples were outstanding");
  endtask

  task automatic status_expect(logic [31:0] expected, string what);
    logic [31:0] status;
    status_read(status);
    if (status !== expected)
      fail($sformatf("%s: STATUS %08x, expected %08x", what, status, expected));
  endtask

  // pause, and wait for idle
  task automatic set_pause(bit value);
    if (!value)
      pause_closed = 1'b0;
    reg_write(ADDR_CTRL, {31'h0, value});
    if (value)
      pause_closed = 1'b1;
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int n = 0; n < 2000; n++) begin
      status_read(status);
      if (status[0] && status[5])
        return;
    end
    fail("idle never rose");
  endtask

  // register access that must be refused
  task automatic refused(bit we, logic [23:0] addr, logic [31:0] wdata, string what);
    logic [31:0] rdata;
    bit done;
    reg_access(we, addr, wdata, rdata, done);
    if (!done)
      fail($sformatf("%s: refused access not acknowledged", what));
    if (rdata !== 32'h0)
      fail($sformatf("%s: refused access read %08x", what, rdata));
    error_model = 1'b1;
  endtask

  // table, grid and resolution access through the reference
  function automatic logic [23:0] table_address(int level, int h);
    return ADDR_TABLE + 24'(level * 65536 + h);
  endfunction

  task automatic table_write(int level, int h, logic [15:0] entry);
    reg_write(table_address(level, h), {16'($urandom), entry});
    table_model[level][h] = entry;
  endtask

  task automatic table_check(int level, int h);
    reg_expect(table_address(level, h), {16'h0, table_model[level][h]}, $sformatf("TABLE[%0d][%04x]", level, h));
  endtask

  task automatic grid_write(int w, logic [31:0] data);
    reg_write(ADDR_GRID + 24'(w), data);
    grid_model[w] = data;
  endtask

  task automatic grid_check(int w);
    reg_expect(ADDR_GRID + 24'(w), grid_model[w], $sformatf("GRID[%04x]", w));
  endtask

  task automatic res_write(int level, logic [11:0] res);
    reg_write(ADDR_RES + 24'(level), {20'($urandom), res});
    res_model[level] = res;
  endtask

  task automatic res_check(int level);
    reg_expect(ADDR_RES + 24'(level), {20'h0, res_model[level]}, $sformatf("RES[%0d]", level));
  endtask

  task automatic load_workload_resolutions();
    for (int level = 0; level < LEVELS; level++)
      res_write(level, 12'(16 << level));
  endtask

  // BIST from start to done, with its cycle count
  int bist_runs = 0;

  task automatic run_bist(logic [7:0] grid_fail, logic [31:0] low_fail, logic [31:0] high_fail, bit refuse_during);
    logic [31:0] status;
    realtime start_time;
    int cycles;
    bit any_fail;
    bit done;

    set_pause(1'b1);
    wait_idle();
    bist_closed = 1'b1;
    reg_write(ADDR_CTRL, 32'h3);
    start_time = reg_ack_time;
    bist_done_model = 1'b0;
    if (refuse_during) begin
      refused(1'b1, table_address($urandom_range(7), $urandom_range(8191)), $urandom, "table write during BIST");
      refused(1'b0, table_address($urandom_range(7), $urandom_range(8191)), $urandom, "table read during BIST");
      refused(1'b1, ADDR_GRID + 24'($urandom_range(8191)), $urandom, "grid write during BIST");
      reg_expect(ADDR_CTRL, 32'h1, "CTRL during BIST");
    end
    done = 1'b0;
    for (int n = 0; n < 400 && !done; n++) begin
      status_read(status);
      if (status[3]) begin
        done = 1'b1;
      end else if (status[2] !== 1'b1 || status[0] !== 1'b0) begin
        fail($sformatf("STATUS %08x while BIST runs, expected bist_busy and not idle", status));
      end
    end
    if (!done) begin
      fail("bist_done never set");
      return;
    end
    cycles = int'((reg_ack_time - start_time) / period_ns + 0.5);
    bist_runs++;
    $display("%s: BIST done in %0d cycles", test_name, cycles);
    if (bist_runs == 1)
      $display("FIGURE bist_cycles %0d", cycles);
    if (cycles > 6000)
      fail($sformatf("BIST took %0d cycles, over 6000", cycles));
    any_fail = grid_fail != 0 || low_fail != 0 || high_fail != 0;
    if (status !== {26'h0, 1'b1, any_fail, 1'b1, 1'b0, error_model, 1'b1})
      fail($sformatf("STATUS %08x at bist_done", status));
    bist_closed = 1'b0;
    bist_done_model = 1'b1;
    clear_memories();
    reg_expect(ADDR_BIST_GRID, {24'h0, grid_fail}, "BIST_GRID");
    reg_expect(ADDR_BIST_LO, low_fail, "BIST_LO");
    reg_expect(ADDR_BIST_HI, high_fail, "BIST_HI");
  endtask

  // first reset of every run, with a request in the first cycle after
  task automatic start_run();
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (12) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (3) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    $display("%s: reset released, clk_reg phase %0.3f ns", test_name, reg_phase_ns);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after reset");
    wait_idle();
    status_expect(32'h21, "STATUS after reset");
    for (int level = 0; level < LEVELS; level++)
      res_check(level);
    $display("%s: BIST", test_name);
    run_bist(8'h0, 32'h0, 32'h0, 1'b0);
  endtask

  // wait until every expected sample has left, and every queued ray too unless paused
  task automatic drain(int limit, bit samples_only = 1'b0);
    longint start;
    start = cycle;
    while ((ray_q.size() > 0 || ray_valid) && !samples_only || expected_q.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("drain stuck: %0d rays queued, %0d samples missing", ray_q.size(), expected_q.size()));
        return;
      end
    end
    repeat (8) @(posedge clk);
  endtask

  // ray builders
  function automatic ray_t make_ray(int id, int first, int count, int ox, int oy, int oz, int sx, int sy, int sz);
    ray_t ray;
    ray.id = 16'(id);
    ray.first = 16'(first);
    ray.count = 16'(count);
    ray.origin[0] = 16'(ox);
    ray.origin[1] = 16'(oy);
    ray.origin[2] = 16'(oz);
    ray.step[0] = 16'(sx);
    ray.step[1] = 16'(sy);
    ray.step[2] = 16'(sz);
    return ray;
  endfunction

  function automatic int signed_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // a ray of the sustained workload, origins in units of 2^-16
  function automatic ray_t workload_ray(int id);
    return make_ray(id, $urandom_range(65535), 64,
                    $urandom_range(8191), 30 * 1024 + $urandom_range(4095), 30 * 1024 + $urandom_range(4095),
                    signed_range(3072, 4095), signed_range(-256, 255), signed_range(-256, 255));
  endfunction

  task automatic load_workload_grid();
    for (int cz = 28; cz < 36; cz++)
      for (int cy = 28; cy < 36; cy++)
        grid_write(grid_word_of_cell(0, cy, cz), 32'hFFFF_FFFF);
  endtask

  // occupy the grid words under the samples of planned rays
  task automatic load_ray_grid(ray_t rays [$]);
    foreach (rays[r])
      for (int i = 0; i < int'(rays[r].count); i++) begin
        logic [59:0] pos;
        int w;
        if (!sample_position(rays[r], i, pos))
          break;
        w = grid_index(pos) / 32;
        if (grid_model[w] != 32'hFFFF_FFFF)
          grid_write(w, 32'hFFFF_FFFF);
      end
  endtask

  // load random entries under the samples of planned rays, coarse levels first
  task automatic load_tables(ray_t rays [$], int per_level [LEVELS]);
    bit loaded [LEVELS][int];
    int count [LEVELS];
    int total;
    total = 0;
    foreach (rays[r]) begin
      for (int i = 0; i < int'(rays[r].count); i++) begin
        logic [59:0] pos;
        if (!sample_position(rays[r], i, pos))
          break;
        for (int level = 0; level < LEVELS; level++) begin
          corners_t corners;
          if (count[level] >= per_level[level])
            continue;
          corners = sample_corners(pos, res_model[level]);
          for (int j = 0; j < 8; j++) begin
            int h;
            h = int'(corners.index[j]);
            if (!loaded[level].exists(h) && count[level] < per_level[level]) begin
              loaded[level][h] = 1'b1;
              count[level]++;
              total++;
              table_write(level, h, 16'($urandom));
            end
          end
        end
      end
    end
    $display("%s: %0d table entries loaded", test_name, total);
  endtask

  // rate over a window that opens at the next sample out
  task automatic open_window(int cycles);
    window_cycles = cycles;
    window_count = 0;
    window_start = 0;
  endtask

  function automatic int window_rate();
    return int'((longint'(window_count) * 1000) / window_cycles);
  endfunction

  // send rays back to back, every sample checked
  task automatic send(ray_t rays [$]);
    foreach (rays[r])
      ray_q.push_back(rays[r]);
  endtask

  // workload: sustained rate and power activity
  task automatic test_workload();
    ray_t rays [$];
    int budget [LEVELS];
    int rate;

    $display("workload: loading resolutions, grid and tables");
    load_workload_resolutions();
    load_workload_grid();
    for (int n = 0; n < 44; n++)
      rays.push_back(workload_ray(n));
    budget = '{64, 40, 24, 16, 8, 8, 8, 8};
    load_tables(rays, budget);
    set_pause(1'b0);

    $display("workload: %0d rays of 64 samples", rays.size());
    open_window(2500);
    send(rays);
    drain(20000);
    rate = window_rate();
    $display("workload: %0d samples in a window of %0d cycles", window_count, window_cycles);
    $display("FIGURE samples_per_kcycle %0d", rate);
    if (rate < 700)
      fail($sformatf("sustained rate %0d samples per 1,000 cycles, under 700", rate));
    set_pause(1'b1);
    wait_idle();
    status_expect(32'h29, "STATUS after the workload");
  endtask

  // peak rate, then empty rays, rays leaving the cube and the step index wrap
  task automatic test_peak();
    ray_t rays [$];
    int budget [LEVELS];
    int ox;
    int oy;
    int oz;
    int rate;

    $display("peak: loading");
    load_workload_resolutions();
    load_workload_grid();
    ox = $urandom_range(8191);
    oy = 31 * 1024 + $urandom_range(1023);
    oz = 33 * 1024 + $urandom_range(1023);
    for (int n = 0; n < 20; n++)
      rays.push_back(make_ray(n, n * 64, 64, ox, oy, oz, 0, 0, 0));
    budget = '{8, 8, 8, 8, 8, 8, 8, 8};
    load_tables(rays, budget);
    set_pause(1'b0);

    $display("peak: rays of step 0");
    open_window(1000);
    send(rays);
    drain(5000);
    rate = window_rate();
    $display("peak: %0d samples in %0d cycles", window_count, window_cycles);
    $display("FIGURE peak_samples_per_kcycle %0d", rate);
    if (rate < 990)
      fail($sformatf("peak rate %0d samples per 1,000 cycles, under 990", rate));

    $display("peak: empty rays, rays leaving the cube, step index wrap");
    set_pause(1'b1);
    wait_idle();
    grid_write(grid_word_of_cell(32, 31, 31), 32'hFFFF_FFFF);
    grid_write(grid_word_of_cell(0, 0, 31), 32'hFFFF_FFFF);
    grid_write(grid_word_of_cell(32, 0, 31), 32'hFFFF_FFFF);
    grid_write(grid_word_of_cell(0, 31, 63), 32'hFFFF_FFFF);
    grid_write(grid_word_of_cell(32, 31, 63), 32'hFFFF_FFFF);
    grid_write(grid_word_of_cell(32, 32, 32), $urandom);
    grid_write(grid_word_of_cell(32, 32, 33), 32'h0000_0000);
    rays.delete();
    rays.push_back(make_ray(100, 7, 0, 1000, 31 * 1024, 31 * 1024, 100, 0, 0));
    rays.push_back(make_ray(101, 9, 64, 16'hF000, 31 * 1024 + 77, 31 * 1024 + 500, 3000, 0, 0));
    rays.push_back(make_ray(102, 0, 0, 1000, 31 * 1024, 31 * 1024, 100, 0, 0));
    rays.push_back(make_ray(103, 300, 64, 16'h0800, 31 * 1024 + 9, 31 * 1024 + 900, -2000, 0, 0));
    rays.push_back(make_ray(104, 0, 64, 5000, 16'h0100, 31 * 1024 + 3, 0, -300, 0));
    rays.push_back(make_ray(105, 0, 64, 40000, 31 * 1024 + 10, 16'hFF00, 0, 0, 1000));
    rays.push_back(make_ray(106, 16'hFFF0, 32, 1000, 31 * 1024 + 200, 31 * 1024 + 200, 2000, 50, -60));
    rays.push_back(make_ray(107, 1, 64, 16'hFFFF, 31 * 1024, 31 * 1024, 1, 0, 0));
    rays.push_back(make_ray(108, 2, 1, 100, 31 * 1024, 31 * 1024, 0, 0, 0));
    rays.push_back(make_ray(109, 3, 0, 100, 31 * 1024, 31 * 1024, 0, 0, 0));
    rays.push_back(make_ray(110, 4, 64, 32 * 1024 + 100, 32 * 1024 + 5, 32 * 1024 + 700, 4000, 0, 0));
    rays.push_back(make_ray(111, 5, 64, 32 * 1024 + 100, 32 * 1024 + 5, 33 * 1024 + 700, 4000, 0, 0));
    rays.push_back(make_ray(112, 6, 3, 1000, 31 * 1024, 31 * 1024, 0, 0, 0));
    budget = '{4, 4, 4, 4, 4, 4, 4, 4};
    load_tables(rays, budget);
    set_pause(1'b0);
    send(rays);
    drain(5000);
    set_pause(1'b1);
    wait_idle();
  endtask

  // lone samples, one at a time
  task automatic lone_ray(int ox, int oy, int oz, int load_level);
    ray_t rays [$];
    logic [59:0] pos;
    int budget [LEVELS];
    int w;
    int g;
    int load;
    rays.push_back(make_ray($urandom_range(65535), $urandom_range(65535), 1, ox, oy, oz,
                            $urandom_range(65535), $urandom_range(65535), $urandom_range(65535)));
    void'(sample_position(rays[0], 0, pos));
    g = grid_index(pos);
    w = g / 32;
    if (!grid_model[w][g % 32])
      grid_write(w, $urandom | (32'h1 << (g % 32)));
    if (load_level >= 0) begin
      budget = '{0, 0, 0, 0, 0, 0, 0, 0};
      budget[load_level] = 8;
      load_tables(rays, budget);
    end
    load = 0;
    for (int level = 0; level < LEVELS; level++)
      if (bank_load(sample_corners(pos, res_model[level])) > load)
        load = bank_load(sample_corners(pos, res_model[level]));
    // expect one cycle for every read beyond the first on the busiest bank
    latency_plan_q.push_back(24 + load);
    set_pause(1'b0);
    send(rays);
    drain(500);
    $display("latency: %0d cycles, at most %0d reads on one bank", latency_last, load);
    if (latency_last > latency_max)
      latency_max = latency_last;
    set_pause(1'b1);
    wait_idle();
  endtask

  // origin (in units of 2^-16) inside cell c at resolution res
  function automatic int cell_origin(int c, int res);
    int low;
    int high;
    low = ((c << 16) + res - 1) / res;
    high = (((c + 1) << 16) + res - 1) / res - 1;
    return low + int'($urandom_range(high - low));
  endfunction

  // result cycle of every sample at one level, samples arriving one a cycle from cycle 0
  function automatic void window_results(logic [59:0] positions [$], logic [11:0] res, ref int results [$]);
    int count;
    int bank [][8];
    int word [][8];
    bit served [][8];
    bit granted [];
    int next;
    int oldest;

    count = positions.size();
    bank = new[count];
    word = new[count];
    served = new[count];
    granted = new[count];
    foreach (positions[n]) begin
      corners_t corners;
      corners = sample_corners(positions[n], res);
      for (int j = 0; j < 8; j++) begin
        bank[n][j] = int'(bank_of(corners.index[j]));
        word[n][j] = int'(corners.index[j][12:5]);
        served[n][j] = 1'b0;
      end
      granted[n] = 1'b0;
    end

    next = 0;
    oldest = 0;
    for (int c = 0; oldest < count && c < 1000; c++) begin
      // take the next sample into a free slot
      if (next < count && next <= c && next - oldest < 4)
        next++;

      // grant the oldest request of every bank, and merge its word
      for (int b = 0; b < BANKS; b++) begin
        int chosen;
        chosen = -1;
        for (int n = oldest; n < next && chosen < 0; n++)
          for (int j = 0; j < 8 && chosen < 0; j++)
            if (!served[n][j] && bank[n][j] == b)
              chosen = word[n][j];
        for (int n = oldest; n < next; n++)
          for (int j = 0; j < 8; j++)
            if (!served[n][j] && bank[n][j] == b && word[n][j] == chosen)
              served[n][j] = 1'b1;
      end
      for (int n = oldest; n < next; n++) begin
        granted[n] = 1'b1;
        for (int j = 0; j < 8; j++)
          if (!served[n][j])
            granted[n] = 1'b0;
      end

      // leave in order, one a cycle
      if (oldest < next && granted[oldest]) begin
        results.push_back(c + 8);
        oldest++;
      end
    end
  endfunction

  // 1 when every corner's bank holds another word of the same sample
  function automatic bit every_corner_shared(corners_t corners);
    for (int j = 0; j < 8; j++) begin
      bit shared;
      shared = 1'b0;
      for (int k = 0; k < 8; k++)
        if (bank_of(corners.index[k]) == bank_of(corners.index[j]) &&
            corners.index[k][12:5] != corners.index[j][12:5])
          shared = 1'b1;
      if (!shared)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // one ray of up to 16 occupied samples, each checked to the cycle
  task automatic burst_ray(ray_t ray);
    logic [59:0] positions [$];
    int latest [$];

    for (int i = 0; i < int'(ray.count); i++) begin
      logic [59:0] pos;
      int g;
      if (!sample_position(ray, i, pos)) begin
        fail("burst ray leaves the cube");
        return;
      end
      g = grid_index(pos);
      if (!grid_model[g / 32][g % 32])
        grid_write(g / 32, grid_model[g / 32] | $urandom | (32'h1 << (g % 32)));
      positions.push_back(pos);
      latest.push_back(0);
    end

    // take each sample's cycle at the port from its slowest level
    for (int level = 0; level < LEVELS; level++) begin
      int results [$];
      window_results(positions, res_model[level], results);
      foreach (results[n])
        if (results[n] > latest[n])
          latest[n] = results[n];
    end
    foreach (latest[n])
      latency_plan_q.push_back(17 + latest[n]);

    set_pause(1'b0);
    send('{ray});
    drain(500);
    $display("latency: burst of %0d samples, first %0d, last %0d cycles", positions.size(), 17 + latest[0],
             17 + latest[latest.size() - 1]);
    set_pause(1'b1);
    wait_idle();
  endtask

  task automatic test_latency();
    int found;
    logic [59:0] pos;

    $display("latency: loading");
    load_workload_resolutions();

    $display("latency: random positions");
    for (int n = 0; n < 10; n++)
      lone_ray($urandom_range(65535), $urandom_range(65535), $urandom_range(65535), -1);
    $display("latency: random positions, at most %0d cycles", latency_max);

    $display("latency: cell (1,1,3) at levels 0 and 3");
    lone_ray(cell_origin(1, 16), cell_origin(1, 16), cell_origin(3, 16), 0);
    lone_ray(cell_origin(1, 128), cell_origin(1, 128), cell_origin(3, 128), 3);

    $display("latency: cells with four reads on each of two banks");
    found = 0;
    for (int n = 0; n < 400000 && found < 4; n++) begin
      int level;
      int origin [3];
      ray_t ray;
      level = 4 + found;
      for (int axis = 0; axis < 3; axis++)
        origin[axis] = $urandom_range(65535);
      ray = make_ray(0, 0, 1, origin[0], origin[1], origin[2], 0, 0, 0);
      void'(sample_position(ray, 0, pos));
      if (bank_load(sample_corners(pos, res_model[level])) == 4) begin
        $display("latency: level %0d origin %04x %04x %04x", level, origin[0], origin[1], origin[2]);
        lone_ray(origin[0], origin[1], origin[2], level);
        found++;
      end
    end
    if (found < 4)
      fail("no cell with four reads on each of two banks found");
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > 28)
      fail($sformatf("lone sample latency %0d, over 28", latency_max));

    $display("latency: a pair in cell (1,1,3), the second one cycle after the first");
    burst_ray(make_ray(4010, 0, 2, cell_origin(1, 16), cell_origin(1, 16), cell_origin(3, 16), 0, 0, 0));

    // Hold every other level at resolution 1, whose one cell puts a single read on each bank, so the
    // level under test alone sets the timing and a lost merge there shows at the port.
    $display("latency: pairs and runs of up to 16 samples, one level at a time");
    for (int level = 0; level < LEVELS; level++)
      res_write(level, 12'd1);
    for (int level = 0; level < LEVELS; level++) begin
      res_write(level, 12'(16 << level));
      for (int n = 0; n < 7; n++) begin
        int origin [3];
        int step [3];
        int size;
        ray_t ray;
        logic [59:0] pos;

        // find a start cell with four reads on a bank, or with every corner on a bank read twice
        for (int tries = 0; tries < 2000; tries++) begin
          corners_t corners;
          for (int axis = 0; axis < 3; axis++)
            origin[axis] = $urandom_range(2048, 63487);
          ray = make_ray(0, 0, 1, origin[0], origin[1], origin[2], 0, 0, 0);
          void'(sample_position(ray, 0, pos));
          corners = sample_corners(pos, res_model[level]);
          if (n >= 1 && n <= 4 ? bank_load(corners) == 4 : every_corner_shared(corners))
            break;
        end

        // step a quarter cell at most, within 1,024 units
        size = n < 6 ? 0 : (16384 >> level) < 1024 ? 16384 >> level : 1024;
        for (int axis = 0; axis < 3; axis++)
          step[axis] = signed_range(-size, size);
        // vary the run length, so that every slot meets every read of a four-read bank
        burst_ray(make_ray(4100 + 10 * level + n, $urandom_range(65535), n == 0 ? 2 : n <= 4 ? 12 + n : 16,
                           origin[0], origin[1], origin[2], step[0], step[1], step[2]));
      end
      res_write(level, 12'd1);
    end
  endtask

  // dense entries that bring every bit of every corner from every bank lane to the port
  task automatic test_gather();
    int points [$][3];
    bit taken [4 * BANKS];
    logic [12:0] indices [$];
    ray_t rays [$];

    $display("gather: resolution 256 at every level, a lattice point on every lane of every bank");
    for (int level = 0; level < LEVELS; level++)
      res_write(level, 12'd256);
    for (int cz = 2; cz < 4; cz++)
      for (int cy = 2; cy < 4; cy++)
        grid_write(grid_word_of_cell(0, cy, cz), 32'hFFFF_FFFF);

    // pick the points among the corners of cells 0 to 127 in x and 8 to 15 in y and z
    while (indices.size() < 4 * BANKS) begin
      int x;
      int y;
      int z;
      logic [12:0] h;
      x = $urandom_range(1, 127);
      y = $urandom_range(9, 15);
      z = $urandom_range(9, 15);
      h = hash_index(x, y, z);
      if (!taken[{bank_of(h), h[4:3]}]) begin
        taken[{bank_of(h), h[4:3]}] = 1'b1;
        indices.push_back(h);
        points.push_back('{x, y, z});
      end
    end

    // set every bit below the two signs, and the signs at random
    foreach (indices[n])
      for (int level = 0; level < LEVELS; level++)
        table_write(level, int'(indices[n]), 16'($urandom) | 16'h7F7F);

    // place one sample in each of the eight cells around every point, away from the cell edges
    foreach (points[p])
      for (int j = 0; j < 8; j++) begin
        int origin [3];
        for (int axis = 0; axis < 3; axis++)
          origin[axis] = ((points[p][axis] - int'(j[axis])) << 8) + $urandom_range(64, 192);
        rays.push_back(make_ray(5000 + rays.size(), $urandom_range(65535), 1, origin[0], origin[1], origin[2],
                                $urandom_range(65535), $urandom_range(65535), $urandom_range(65535)));
      end
    rays.push_back(rays[0]);

    // send a prime number of samples four times, so every sample passes through every slot of up to four
    set_pause(1'b0);
    $display("gather: %0d samples, four passes", 4 * rays.size());
    for (int pass = 0; pass < 4; pass++)
      send(rays);
    drain(5000);
    set_pause(1'b1);
    wait_idle();
  endtask

  // back-pressure and refusals under a stalled feature port
  task automatic test_backpressure();
    ray_t rays [$];
    int budget [LEVELS];
    logic [31:0] status;
    int h;
    int level;
    longint stall_start;

    $display("backpressure: loading");
    load_workload_resolutions();
    load_workload_grid();
    for (int n = 0; n < 18; n++)
      rays.push_back(workload_ray(n));
    budget = '{8, 8, 8, 8, 4, 4, 4, 4};
    load_tables(rays, budget);
    level = $urandom_range(7);
    h = $urandom_range(8191);
    table_write(level, h, 16'($urandom) | 16'h0101);
    set_pause(1'b0);

    $display("backpressure: random and long stalls");
    ready_percent = 55;
    ray_percent = 80;
    send(rays[0:9]);
    for (int n = 0; n < 3; n++) begin
      repeat ($urandom_range(100, 300)) @(posedge clk);
      stall_until = cycle + $urandom_range(40, 300);
    end
    drain(30000);
    ready_percent = 100;
    ray_percent = 100;

    $display("backpressure: feat_ready low for 20,000 cycles");
    stall_hold = 1'b1;
    stall_start = cycle;
    send(rays[10:17]);
    repeat (200) @(posedge clk);
    set_pause(1'b1);
    status_read(status);
    if (status[0])
      fail("idle high with samples held at the feature port");
    refused(1'b1, table_address(level, h), $urandom, "table write while stalled");
    status_read(status);
    refused(1'b0, table_address(level, h), $urandom, "table read while stalled");
    refused(1'b1, ADDR_RES + 24'($urandom_range(7)), $urandom, "resolution write while stalled");
    refused(1'b1, ADDR_GRID + 24'($urandom_range(8191)), $urandom, "grid write while stalled");
    refused(1'b0, ADDR_GRID + 24'(grid_word_of_cell(0, 30, 30)), $urandom, "grid read while stalled");
    refused(1'b1, ADDR_CTRL, 32'h3, "BIST start under traffic");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after a refused BIST start");
    status_read(status);
    if (status[2])
      fail("bist_busy after a refused start");
    reg_write(ADDR_STATUS, 32'h2);
    error_model = 1'b0;
    status_read(status);
    if (reg_popped_at_ack >= reg_pushed_at_request)
      fail("the stall ended before the refusals were checked");
    while (cycle < stall_start + 20000)
      @(posedge clk);
    status_read(status);
    if (status[0])
      fail("idle high at the end of the stall");
    stall_hold = 1'b0;
    drain(20000, 1'b1);
    wait_idle();
    status_expect(32'h29, "STATUS after the stall");
    table_check(level, h);
    for (int k = 0; k < LEVELS; k++)
      res_check(k);
    grid_check(grid_word_of_cell(0, 30, 30));

    $display("backpressure: rays held by the pause");
    set_pause(1'b0);
    drain(20000);
    set_pause(1'b1);
    wait_idle();
  endtask

  // register map, read-back and refusals while not paused
  task automatic test_registers();
    int w;
    int word;
    logic [31:0] data;

    $display("registers: control and status");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL");
    status_expect(32'h29, "STATUS");
    reg_write(ADDR_BIST_GRID, 32'hFFFF_FFFF);
    reg_write(ADDR_BIST_LO, 32'hFFFF_FFFF);
    reg_write(ADDR_BIST_HI, 32'hFFFF_FFFF);
    reg_expect(ADDR_BIST_GRID, 32'h0, "BIST_GRID after a write");
    reg_expect(ADDR_BIST_LO, 32'h0, "BIST_LO after a write");
    reg_expect(ADDR_BIST_HI, 32'h0, "BIST_HI after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFD);
    status_expect(32'h29, "STATUS after writing read-only bits");

    $display("registers: resolutions");
    for (int level = 0; level < LEVELS; level++) begin
      data = $urandom;
      reg_write(ADDR_RES + 24'(level), data | 32'hFFFF_F000);
      res_model[level] = data[11:0];
    end
    for (int level = 0; level < LEVELS; level++)
      res_check(level);
    for (int level = 0; level < LEVELS; level++)
      res_write(level, 12'($urandom));
    for (int level = 0; level < LEVELS; level++)
      res_check(level);

    $display("registers: grid words");
    w = $urandom_range(2047) * 4;
    for (int n = 0; n < 4; n++)
      grid_write(w + n, $urandom);
    grid_write(w + 1, $urandom);
    for (int n = 0; n < 4; n++)
      grid_check(w + n);
    for (int n = 0; n < 8; n++)
      grid_write(n * 1024 + $urandom_range(1023), $urandom);
    for (int n = 0; n < 8192; n += 1023)
      grid_check(n);
    grid_check(8191);

    $display("registers: table entries");
    word = $urandom_range(255);
    for (int n = 0; n < 32; n++)
      table_write(3, word * 32 + n, 16'($urandom));
    table_write(3, word * 32 + 5, 16'($urandom));
    for (int n = 0; n < 32; n++)
      table_check(3, word * 32 + n);
    for (int level = 0; level < LEVELS; level++)
      table_write(level, 8191, 16'($urandom));
    for (int level = 0; level < LEVELS; level++)
      table_write(level, 0, 16'($urandom));
    for (int level = 0; level < LEVELS; level++) begin
      table_check(level, 8191);
      table_check(level, 0);
    end

    $display("registers: unlisted addresses");
    reg_write(24'h000005, $urandom);
    reg_write(24'h000010, $urandom);
    reg_write(24'h012000, $urandom);
    reg_write(24'h102000, $urandom);
    reg_write(24'h17FFFF, $urandom);
    reg_write(24'h180000, $urandom);
    reg_write(24'h080000, $urandom);
    reg_expect(24'h000005, 32'h0, "unlisted 000005");
    reg_expect(24'h000007, 32'h0, "unlisted 000007");
    reg_expect(24'h000010, 32'h0, "unlisted 000010");
    reg_expect(24'h00FFFF, 32'h0, "unlisted 00FFFF");
    reg_expect(24'h012000, 32'h0, "unlisted 012000");
    reg_expect(24'h102000, 32'h0, "unlisted 102000");
    reg_expect(24'h17FFFF, 32'h0, "unlisted 17FFFF");
    reg_expect(24'h180000, 32'h0, "unlisted 180000");
    reg_expect(24'hFFFFFF, 32'h0, "unlisted FFFFFF");
    grid_check(0);
    grid_check(8191);
    table_check(0, 0);
    table_check(7, 8191);
    for (int level = 0; level < LEVELS; level++)
      res_check(level);
    status_expect(32'h29, "STATUS after unlisted accesses");

    $display("registers: refusals while not paused");
    set_pause(1'b0);
    repeat (20) @(posedge clk);
    refused(1'b1, ADDR_RES + 24'(2), $urandom, "resolution write while not paused");
    status_expect(32'h2B, "STATUS after a refusal");
    refused(1'b0, table_address(3, word * 32), $urandom, "table read while not paused");
    refused(1'b1, table_address(3, word * 32), $urandom, "table write while not paused");
    refused(1'b1, ADDR_GRID + 24'(w), $urandom, "grid write while not paused");
    reg_write(ADDR_STATUS, 32'h1);
    status_expect(32'h2B, "STATUS after writing 1 to idle");
    reg_write(ADDR_STATUS, 32'h2);
    error_model = 1'b0;
    status_expect(32'h29, "STATUS after clearing error");
    refused(1'b1, ADDR_CTRL, 32'h2, "BIST start with pause written 0");
    pause_closed = 1'b0;
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after a refused start");
    status_expect(32'h2B, "STATUS after a refused start");
    reg_write(ADDR_STATUS, 32'h2);
    error_model = 1'b0;
    set_pause(1'b1);
    res_check(2);
    table_check(3, word * 32);
    grid_check(w);
    status_expect(32'h29, "STATUS at the end");
  endtask

  // BIST with a stuck bit in one bank and then in one grid macro
  task automatic test_bist();
    int level;
    int h;
    int w;
    string bank_path;
    string grid_path;
    logic [31:0] low;
    logic [31:0] high;

    $display("bist: finding the macros behind one entry and one grid word");
    level = $urandom_range(7);
    h = $urandom_range(8191);
    write_count = 0;
    write_trace = 1'b1;
    table_write(level, h, 16'h1234);
    write_trace = 1'b0;
    bank_path = write_path;
    if (write_count != 1)
      fail($sformatf("table write reached %0d macro writes, expected 1", write_count));
    w = $urandom_range(8191);
    write_count = 0;
    write_trace = 1'b1;
    grid_write(w, 32'h8000_0001);
    write_trace = 1'b0;
    grid_path = write_path;
    if (write_count != 1)
      fail($sformatf("grid write reached %0d macro writes, expected 1", write_count));
    $display("bist: level %0d bank %0d is %s", level, bank_of(13'(h)), bank_path);
    $display("bist: grid macro %0d is %s", w / 1024, grid_path);

    $display("bist: stuck bit in level %0d bank %0d", level, bank_of(13'(h)));
    fault_path = bank_path;
    fault_bit = $urandom_range(63);
    fault_value = 1'($urandom_range(1));
    fault_enable = 1'b1;
    low = '0;
    high = '0;
    if (level < 4)
      low[8 * level + int'(bank_of(13'(h)))] = 1'b1;
    else
      high[8 * (level - 4) + int'(bank_of(13'(h)))] = 1'b1;
    run_bist(8'h0, low, high, 1'b1);
    reg_write(ADDR_STATUS, 32'h2);
    error_model = 1'b0;

    $display("bist: stuck bit in every macro");
    fault_every = 1'b1;
    fault_bit = $urandom_range(127);
    fault_value = 1'($urandom_range(1));
    run_bist(8'hFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 1'b0);
    fault_every = 1'b0;
    fault_enable = 1'b0;

    $display("bist: clean pass clears every fail bit at its start");
    run_bist(8'h0, 32'h0, 32'h0, 1'b0);
    table_check(level, h);
    grid_check(w);
    table_check($urandom_range(7), $urandom_range(8191));

    $display("bist: stuck bit in grid macro %0d", w / 1024);
    fault_path = grid_path;
    fault_bit = $urandom_range(127);
    fault_value = 1'($urandom_range(1));
    fault_enable = 1'b1;
    run_bist(8'(1 << (w / 1024)), 32'h0, 32'h0, 1'b0);
    fault_enable = 1'b0;

    $display("bist: core reset clears the fail bits");
    core_reset_pulse(3.5);
    repeat (GRACE + 2) @(posedge clk);
    wait_idle();
    bist_reset_expect("a core reset");
  endtask

  // check STATUS, the fail registers and CTRL after a core reset
  task automatic bist_reset_expect(string what);
    status_expect(32'h21, {"STATUS after ", what});
    reg_expect(ADDR_BIST_GRID, 32'h0, {"BIST_GRID after ", what});
    reg_expect(ADDR_BIST_LO, 32'h0, {"BIST_LO after ", what});
    reg_expect(ADDR_BIST_HI, 32'h0, {"BIST_HI after ", what});
    reg_expect(ADDR_CTRL, 32'h1, {"CTRL after ", what});
  endtask

  // drop rst_n for width ns at a phase away from the clock edge
  task automatic core_reset_pulse(real width);
    real offset;
    @(posedge clk);
    offset = 0.05 + real'($urandom_range(900)) / 1000.0;
    while (offset + width / period_ns - $floor(offset + width / period_ns) < 0.05 ||
           offset + width / period_ns - $floor(offset + width / period_ns) > 0.95)
      offset = 0.05 + real'($urandom_range(900)) / 1000.0;
    #(offset * period_ns);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  // drop rst_n for width ns, strictly between two rising clk edges
  task automatic core_reset_between_edges(real width);
    real offset;
    realtime edge_time;
    @(posedge clk);
    edge_time = $realtime;
    offset = 0.03 + real'($urandom_range(1000)) / 1000.0 * (period_ns - 0.06 - width);
    #(offset);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
    if ($realtime - edge_time > period_ns - 0.029)
      fail($sformatf("pulse of %0.3f ns at %0.3f ns after an edge reaches the next edge", width, offset));
  endtask

  // drop rst_n for width ns while clk is held low
  task automatic core_reset_clock_stopped(real width);
    @(negedge clk);
    clk_stopped = 1'b1;
    #(2.3 * period_ns);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
    #(2.3 * period_ns);
    clk_stopped = 1'b0;
  endtask

  task automatic reload_and_resume();
    load_workload_resolutions();
    set_pause(1'b0);
  endtask

  // placement of a core reset pulse
  typedef enum {PULSE_OFF_EDGE, PULSE_BETWEEN_EDGES, PULSE_CLOCK_STOPPED} pulse_t;

  // core reset alone: pulses in mid-traffic, around accesses and during BIST
  task automatic test_core_reset();
    ray_t rays [$];
    int budget [LEVELS];
    real widths [$];
    pulse_t placements [$];
    logic [31:0] data;
    logic [31:0] status;
    int level;
    int h;

    $display("core_reset: loading");
    load_workload_resolutions();
    load_workload_grid();
    for (int n = 0; n < 6; n++)
      rays.push_back(workload_ray(n));
    budget = '{8, 8, 8, 8, 4, 4, 4, 4};
    load_tables(rays, budget);
    level = $urandom_range(7);
    h = $urandom_range(8191);
    table_write(level, h, 16'($urandom));
    set_pause(1'b0);

    // every pulse resets, wherever it falls
    widths = '{0.5, 1.5, 2.5, 12.0, 0.05, 0.9, real'($urandom_range(50, 900)) / 1000.0,
               real'($urandom_range(50, 900)) / 1000.0, real'($urandom_range(50, 900)) / 1000.0};
    placements = '{PULSE_OFF_EDGE, PULSE_OFF_EDGE, PULSE_OFF_EDGE, PULSE_OFF_EDGE, PULSE_BETWEEN_EDGES,
                   PULSE_BETWEEN_EDGES, PULSE_BETWEEN_EDGES, PULSE_BETWEEN_EDGES, PULSE_CLOCK_STOPPED};
    foreach (widths[n]) begin
      int outstanding;
      case (placements[n])
        PULSE_OFF_EDGE: $display("core_reset: pulse of %0.1f ns in mid-traffic", widths[n]);
        PULSE_BETWEEN_EDGES:
          $display("core_reset: pulse of %0d ps between two clk edges in mid-traffic", int'(widths[n] * 1000.0));
        PULSE_CLOCK_STOPPED:
          $display("core_reset: pulse of %0d ps with clk stopped in mid-traffic", int'(widths[n] * 1000.0));
      endcase
      rays.delete();
      for (int r = 0; r < 4; r++)
        rays.push_back(workload_ray(1000 + 10 * n + r));
      send(rays);
      repeat ($urandom_range(20, 100)) @(posedge clk);
      refused(1'b0, table_address(level, h), $urandom, "table read in traffic");
      outstanding = expected_q.size();
      if (outstanding == 0)
        fail("no sample in flight at the pulse");
      case (placements[n])
        PULSE_OFF_EDGE: core_reset_pulse(widths[n]);
        PULSE_BETWEEN_EDGES: core_reset_between_edges(widths[n]);
        PULSE_CLOCK_STOPPED: core_reset_clock_stopped(widths[n]);
      endcase

      // offer a ray and raise a table read in the first cycle after
      @(negedge clk);
      ray_q.push_front(workload_ray(2000 + n));
      reg_read(table_address(level, h), data);
      repeat (GRACE + 2) @(posedge clk);
      $display("core_reset: %0d samples were in flight at the pulse", outstanding);
      if (data !== {16'h0, table_model[level][h]})
        fail($sformatf("table read across a core reset gave %08x, expected %04x", data, table_model[level][h]));
      reg_expect(ADDR_CTRL, 32'h1, "CTRL after a core reset");
      wait_idle();
      status_expect(32'h21, "STATUS after a core reset");
      for (int k = 0; k < LEVELS; k++)
        res_check(k);
      table_check(level, h);
      reload_and_resume();
      drain(20000);
      reg_write(ADDR_STATUS, 32'h2);
      error_model = 1'b0;
    end

    $display("core_reset: rst_n 0 to 5 ns after an acknowledge");
    set_pause(1'b1);
    wait_idle();
    for (int n = 0; n < 4; n++) begin
      logic [15:0] entry;
      real delay;
      entry = 16'($urandom);
      delay = real'($urandom_range(5000)) / 1000.0;
      fork
        begin
          @(reg_request_raised);
          while (!reg_ack)
            @(posedge clk_reg);
          #(delay);
          rst_n = 1'b0;
          #(1.5 + real'($urandom_range(30000)) / 1000.0);
          rst_n = 1'b1;
        end
        begin
          if (n % 2 == 0)
            table_write(level, h, entry);
          else
            table_check(level, h);
        end
      join
      table_check(level, h);
      wait_idle();
    end
    status_expect(32'h21, "STATUS after resets around accesses");

    $display("core_reset: rst_n while an access is pending");
    for (int n = 0; n < 2; n++) begin
      real delay;
      delay = real'($urandom_range(20000)) / 1000.0;
      fork
        begin
          @(reg_request_raised);
          #(delay);
          rst_n = 1'b0;
          #(3.0 + real'($urandom_range(20000)) / 1000.0);
          rst_n = 1'b1;
        end
        begin
          if (n % 2 == 0)
            table_write(level, h ^ (n * 8), 16'($urandom));
          else
            table_check(level, h);
        end
      join
      table_check(level, h ^ (n * 8));
      wait_idle();
    end

    // Make every macro fail while BIST runs, so the abort has fail bits to clear. The stuck bit is
    // removed before the reads because the aborted BIST leaves the macros undefined anyway.
    $display("core_reset: pulse between two clk edges during BIST, every macro failing");
    bist_closed = 1'b1;
    fault_bit = $urandom_range(63);
    fault_value = 1'($urandom_range(1));
    fault_every = 1'b1;
    fault_enable = 1'b1;
    reg_write(ADDR_CTRL, 32'h3);
    status = '0;
    for (int n = 0; n < 400 && !status[4]; n++)
      status_read(status);
    if (status[2] !== 1'b1 || status[4] !== 1'b1)
      fail($sformatf("STATUS %08x before the pulse, expected bist_busy and bist_fail", status));
    core_reset_between_edges(real'($urandom_range(50, 900)) / 1000.0);
    fault_enable = 1'b0;
    fault_every = 1'b0;
    repeat (GRACE + 2) @(posedge clk);
    wait_idle();
    bist_reset_expect("a pulse between clk edges during BIST");

    $display("core_reset: reset during BIST");
    bist_closed = 1'b1;
    reg_write(ADDR_CTRL, 32'h3);
    repeat ($urandom_range(300, 1500)) @(posedge clk);
    core_reset_pulse(6.5);
    repeat (GRACE + 2) @(posedge clk);
    wait_idle();
    status_expect(32'h21, "STATUS after a reset during BIST");
    reg_expect(ADDR_BIST_LO, 32'h0, "BIST_LO after a reset during BIST");
    run_bist(8'h0, 32'h0, 32'h0, 1'b0);

    $display("core_reset: checked traffic after the resets");
    load_workload_resolutions();
    rays.delete();
    for (int n = 0; n < 3; n++)
      rays.push_back(workload_ray(3000 + n));
    load_ray_grid(rays);
    budget = '{8, 8, 8, 8, 4, 4, 4, 4};
    load_tables(rays, budget);
    set_pause(1'b0);
    send(rays);
    drain(20000);
    $display("core_reset: ray_ready and feat_valid low from clk edge %0d after the fall of rst_n at worst",
             reset_low_worst);
  endtask

  int reg_low_worst = 0;

  // Keep a STATUS read requested after its acknowledge and pulse rst_reg_n between two clk_reg edges.
  // The old acknowledge must be gone from the third to the fifth edge after the fall, and the held
  // request is then taken as a new access once the stretched reset ends, so it is acknowledged again.
  task automatic reg_reset_held_read(real width, logic [31:0] expected);
    int waited;
    int last_high;
    int again;
    bit was_low;

    // raise the read once the host is idle
    wait (request_q.size() == 0 && !reg_busy);
    @(negedge clk_reg);
    reg_busy = 1'b1;
    reg_addr = ADDR_STATUS;
    reg_we = 1'b0;
    reg_wdata = $urandom;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail("no reg_ack for the held STATUS read");
        reg_req = 1'b0;
        reg_busy = 1'b0;
        return;
      end
    end while (!reg_ack);
    if (reg_rdata !== expected)
      fail($sformatf("held STATUS read gave %08x, expected %08x", reg_rdata, expected));

    // pulse 200 ps after the next edge, ending at least 400 ps before the one after
    @(posedge clk_reg);
    #0.2;
    rst_reg_n = 1'b0;
    #(width);
    rst_reg_n = 1'b1;

    // sample reg_ack after each of the first five edges after the fall
    last_high = 0;
    for (int k = 1; k <= 5; k++) begin
      @(posedge clk_reg);
      @(negedge clk_reg);
      if (reg_ack)
        last_high = k;
    end
    if (last_high >= RESET_EDGES)
      fail($sformatf("reg_ack high after clk_reg edge %0d from a %0d ps pulse of rst_reg_n", last_high,
                     int'(width * 1000.0)));
    if (last_high + 1 > reg_low_worst)
      reg_low_worst = last_high + 1;

    // hold the request until it is acknowledged again
    again = 0;
    was_low = last_high < 5;
    for (int k = 6; k <= 40 && again == 0; k++) begin
      @(posedge clk_reg);
      @(negedge clk_reg);
      if (!reg_ack) begin
        was_low = 1'b1;
      end else if (was_low) begin
        again = k;
        if (reg_rdata !== expected)
          fail($sformatf("held STATUS read acknowledged again with %08x, expected %08x", reg_rdata, expected));
      end
    end
    if (again == 0)
      fail($sformatf("STATUS read held across a %0d ps pulse of rst_reg_n not acknowledged again",
                     int'(width * 1000.0)));
    if (last_high < 5)
      $display("reg_reset: %0d ps pulse, reg_ack low from clk_reg edge %0d, up again at edge %0d for the held read",
               int'(width * 1000.0), last_high + 1, again);

    // end the handshake
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail("reg_ack stuck high after the held read fell");
        break;
      end
    end while (reg_ack);
    reg_busy = 1'b0;
  endtask

  // register reset alone: around an access at every clk offset, and in mid-traffic
  task automatic test_reg_reset();
    ray_t rays [$];
    int budget [LEVELS];
    int level;
    int h;
    logic [31:0] data;
    logic [31:0] status;

    $display("reg_reset: loading");
    load_workload_resolutions();
    load_workload_grid();
    level = $urandom_range(7);
    h = $urandom_range(8191);
    for (int n = 0; n < 4; n++)
      table_write(level, (h & ~24) | (n * 8), 16'($urandom));

    $display("reg_reset: rst_reg_n around a table write");
    for (int n = 0; n < 24; n++) begin
      logic [15:0] entry_before;
      logic [15:0] entry_after;
      bit done;
      real delay;
      entry_before = table_model[level][h];
      entry_after = entry_before ^ 16'($urandom_range(1, 65535));
      delay = real'(2 * n) + real'($urandom_range(1999)) / 1000.0;
      fork
        begin
          @(reg_request_raised);
          #(delay);
          rst_reg_n = 1'b0;
          #(2.0 + real'($urandom_range(25000)) / 1000.0);
          rst_reg_n = 1'b1;
        end
        begin
          reg_access(1'b1, table_address(level, h), {16'h0, entry_after}, data, done);
        end
      join
      reg_read(table_address(level, h), data);
      if (done && data !== {16'h0, entry_after})
        fail($sformatf("acknowledged write lost across a register reset: %08x, expected %04x", data, entry_after));
      else if (data !== {16'h0, entry_before} && data !== {16'h0, entry_after})
        fail($sformatf("entry reads %08x across a register reset, expected %04x or %04x", data, entry_before, entry_after));
      table_model[level][h] = data[15:0];
      table_check(level, h ^ (8 << (n % 2)));
    end
    table_write(level, h, 16'($urandom));
    repeat (100) @(posedge clk);
    table_check(level, h);
    status_expect(32'h29, "STATUS after register resets");

    $display("reg_reset: rst_reg_n between two clk_reg edges with an acknowledged read held");
    reg_reset_held_read(0.1, 32'h29);
    reg_reset_held_read(reg_period_ns - 0.6, 32'h29);
    for (int n = 0; n < 4; n++)
      reg_reset_held_read(real'($urandom_range(100, int'(reg_period_ns * 1000.0) - 600)) / 1000.0, 32'h29);
    $display("reg_reset: reg_ack low from clk_reg edge %0d after the fall of rst_reg_n at worst", reg_low_worst);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after register resets between edges");
    status_expect(32'h29, "STATUS after register resets between edges");

    $display("reg_reset: rst_reg_n in mid-traffic");
    rays.delete();
    for (int n = 0; n < 8; n++)
      rays.push_back(workload_ray(n));
    budget = '{8, 8, 8, 8, 4, 4, 4, 4};
    load_tables(rays, budget);
    set_pause(1'b0);
    send(rays);
    for (int n = 0; n < 4; n++) begin
      bit done;
      real delay;
      delay = real'($urandom_range(40000)) / 1000.0;
      fork
        begin
          @(reg_request_raised);
          #(delay);
          rst_reg_n = 1'b0;
          #(1.0 + real'($urandom_range(30000)) / 1000.0);
          rst_reg_n = 1'b1;
        end
        begin
          if (n % 2 == 0)
            reg_access(1'b0, ADDR_STATUS, 32'h0, data, done);
          else
            reg_access(1'b1, ADDR_CTRL, 32'h0, data, done);
        end
      join
      reg_expect(ADDR_CTRL, 32'h0, "CTRL after a register reset");
    end
    drain(20000);
    set_pause(1'b1);
    wait_idle();
    for (int k = 0; k < LEVELS; k++)
      res_check(k);
    status_expect(32'h29, "STATUS at the end");
  endtask

  // eight-cell strides at resolution 512
  task automatic test_stride();
    ray_t rays [$];
    int budget [LEVELS];
    int rate;
    longint start_count;

    $display("stride: loading");
    for (int level = 0; level < LEVELS; level++)
      res_write(level, 12'd512);
    for (int cz = 30; cz < 34; cz++)
      for (int cy = 30; cy < 32; cy++) begin
        grid_write(grid_word_of_cell(0, cy, cz), 32'hFFFF_FFFF);
        grid_write(grid_word_of_cell(32, cy, cz), 32'hFFFF_FFFF);
      end
    for (int n = 0; n < 16; n++)
      rays.push_back(make_ray(n, 0, 64, $urandom_range(4095), 30 * 1024 + $urandom_range(2047),
                              30 * 1024 + $urandom_range(4095), 16384, 0, 0));
    budget = '{8, 8, 8, 8, 8, 8, 8, 8};
    load_tables(rays, budget);
    set_pause(1'b0);

    $display("stride: %0d rays along x", rays.size());
    start_count = popped;
    first_out = -1;
    send(rays);
    drain(20000);
    rate = int'(((popped - start_count) * 1000) / (last_out - first_out + 1));
    $display("stride: %0d samples in %0d cycles", popped - start_count, last_out - first_out + 1);
    $display("FIGURE stride_samples_per_kcycle %0d", rate);
    set_pause(1'b1);
    wait_idle();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    feat_ready = 1'b1;
    start_run();
    case (test_name)
      "workload": test_workload();
      "peak": test_peak();
      "latency": begin
        test_latency();
        test_gather();
      end
      "backpressure": test_backpressure();
      "registers": test_registers();
      "bist": test_bist();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "stride": test_stride();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (expected_q.size() != 0)
      fail($sformatf("%0d samples never left the feature port", expected_q.size()));
    $display("%s: %0d samples checked", test_name, popped);
    finish_run();
  end

endmodule
