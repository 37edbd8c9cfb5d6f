// Register file, clk side

module regfile (
  input  logic clk,
  input  logic core_rst,
  input  logic reg_rst_core,
  input  logic host_req,
  input  logic host_we,
  input  logic [23:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic core_ack,
  output logic [31:0] core_rdata,
  input  logic ready,
  input  logic ray_ready,
  input  logic ray_accept,
  input  logic ray_held,
  input  logic march_busy,
  input  logic queue_empty,
  input  logic slots_clear,
  input  logic feat_valid,
  output logic ray_hold,
  output logic bist_start,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic [7:0] grid_fail,
  input  logic [63:0] level_fail,
  output logic grid_req,
  output logic grid_we,
  output logic [2:0] grid_macro,
  output logic [7:0] grid_addr,
  output logic [1:0] grid_lane,
  output logic [31:0] grid_wdata,
  input  logic [31:0] grid_rdata,
  output logic cfg_req,
  output logic [2:0] cfg_level,
  output logic cfg_we,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic cfg_ack,
  input  logic [31:0] cfg_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    CTRL_WAIT,
    GRID_READ,
    GRID_WRITE,
    LEVEL_WAIT
  } state_t;

  // Handshake, reset by the register domain only
  logic req_sync;
  logic pending;
  logic accept;
  logic complete;
  logic access_we;
  logic [2:0] access_level;
  logic [12:0] access_index;
  logic [31:0] access_wdata;

  // Access engine, reset by the core
  state_t state;
  logic [2:0] wait_count;
  logic start;
  logic done;
  logic [31:0] done_rdata;
  logic pause;
  logic pause_next;
  logic error;
  logic idle;
  logic allowed;

  // Address decode, registered with the copy
  logic is_ctrl;
  logic is_status;
  logic is_bist_grid;
  logic is_bist_lo;
  logic is_bist_hi;
  logic is_res;
  logic is_grid;
  logic is_table;
  logic is_gated;
  logic [31:0] status;
  logic [31:0] plain_rdata;

  // Synchronize the request level
  sync_2ff u_req_sync (
    .clk(clk),
    .rst(reg_rst_core),
    .d(host_req),
    .q(req_sync)
  );

  // Copy the access once the engine is free, and use only the copy
  assign accept = req_sync && !pending && !core_ack && state == IDLE;

  always_ff @(posedge clk) begin
    if (accept) begin
      access_we <= host_we;
      access_index <= host_addr[12:0];
      access_wdata <= host_wdata;
      is_ctrl <= host_addr == hge_pkg::ADDR_CTRL;
      is_status <= host_addr == hge_pkg::ADDR_STATUS;
      is_bist_grid <= host_addr == hge_pkg::ADDR_BIST_GRID;
      is_bist_lo <= host_addr == hge_pkg::ADDR_BIST_LO;
      is_bist_hi <= host_addr == hge_pkg::ADDR_BIST_HI;
      is_res <= host_addr[23:3] == hge_pkg::ADDR_RES[23:3];
      access_level <= host_addr[23:3] == hge_pkg::ADDR_RES[23:3] ? host_addr[2:0] : host_addr[18:16];
      is_grid <= host_addr[23:13] == hge_pkg::ADDR_GRID[23:13];
      is_table <= host_addr[23:19] == hge_pkg::ADDR_TABLE[23:19] && host_addr[15:13] == 3'd0;
    end
  end

  // Drop an access whose request falls before it is done, so that an
  // abandoned access is never acknowledged
  assign complete = done && pending && req_sync;

  always_ff @(posedge clk) begin
    if (reg_rst_core) begin
      pending <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      if (accept) begin
        pending <= 1'b1;
      end else if (done || !req_sync) begin
        pending <= 1'b0;
      end
      if (complete) begin
        core_ack <= 1'b1;
      end else if (!req_sync) begin
        core_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      core_rdata <= done_rdata;
    end
  end

  assign is_gated = is_res || is_grid || is_table;

  // Block state
  always_ff @(posedge clk) begin
    if (core_rst) begin
      idle <= 1'b0;
    end else begin
      idle <= !ray_held && !ray_accept && !march_busy && queue_empty && slots_clear && !feat_valid && !bist_busy;
    end
  end

  assign allowed = pause && idle && !ray_ready;
  assign status = {26'd0, ready, |grid_fail || |level_fail, bist_done, bist_busy, error, idle};

  always_comb begin
    if (access_we) begin
      plain_rdata = '0;
    end else if (is_ctrl) begin
      plain_rdata = {31'd0, pause};
    end else if (is_status) begin
      plain_rdata = status;
    end else if (is_bist_grid) begin
      plain_rdata = {24'd0, grid_fail};
    end else if (is_bist_lo) begin
      plain_rdata = level_fail[31:0];
    end else if (is_bist_hi) begin
      plain_rdata = level_fail[63:32];
    end else begin
      plain_rdata = '0;
    end
  end

  // Finish the access
  assign start = state == IDLE && pending && req_sync && ready && !core_rst;

  always_comb begin
    done = 1'b0;
    done_rdata = '0;
    case (state)
      IDLE: begin
        done = start && !(is_gated && allowed) && !(is_ctrl && access_we && access_wdata[1]);
        done_rdata = is_gated ? 32'd0 : plain_rdata;
      end
      CTRL_WAIT: begin
        done = wait_count == 3'd0;
      end
      GRID_READ: begin
        done = wait_count == 3'd0 && !access_we;
        done_rdata = grid_rdata;
      end
      GRID_WRITE: begin
        done = wait_count == 3'd0;
      end
      LEVEL_WAIT: begin
        done = cfg_ack;
        done_rdata = access_we ? 32'd0 : cfg_rdata;
      end
      default: begin
        done = 1'b0;
      end
    endcase
  end

  // Pause is written by every CTRL write
  assign pause_next = start && is_ctrl && access_we ? access_wdata[0] : pause;
  assign ray_hold = pause_next || bist_start || bist_busy;

  // Run the access
  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= IDLE;
      wait_count <= '0;
      pause <= 1'b1;
      error <= 1'b0;
      bist_start <= 1'b0;
      grid_req <= 1'b0;
      grid_we <= 1'b0;
      cfg_req <= 1'b0;
    end else begin
      pause <= pause_next;
      bist_start <= 1'b0;
      grid_req <= 1'b0;
      grid_we <= 1'b0;
      cfg_req <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            if (is_gated && !allowed) begin
              error <= 1'b1;
            end else if (is_ctrl && access_we && access_wdata[1]) begin
              state <= CTRL_WAIT;
              wait_count <= 3'd2;
            end else if (is_status && access_we && access_wdata[1]) begin
              error <= 1'b0;
            end else if (is_grid) begin
              state <= GRID_READ;
              wait_count <= 3'd4;
              grid_req <= 1'b1;
            end else if (is_res || is_table) begin
              state <= LEVEL_WAIT;
              cfg_req <= 1'b1;
            end
          end
        end
        CTRL_WAIT: begin
          if (wait_count != 3'd0) begin
            wait_count <= wait_count - 3'd1;
          end else begin
            state <= IDLE;
            if (pause && idle && !ray_ready) begin
              bist_start <= 1'b1;
            end else begin
              error <= 1'b1;
            end
          end
        end
        GRID_READ: begin
          if (wait_count != 3'd0) begin
            wait_count <= wait_count - 3'd1;
          end else if (access_we) begin
            state <= GRID_WRITE;
            wait_count <= 3'd1;
            grid_req <= 1'b1;
            grid_we <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        GRID_WRITE: begin
          if (wait_count != 3'd0) begin
            wait_count <= wait_count - 3'd1;
          end else begin
            state <= IDLE;
          end
        end
        LEVEL_WAIT: begin
          if (cfg_ack) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Fields of the copied access
  assign grid_macro = access_index[12:10];
  assign grid_addr = access_index[9:2];
  assign grid_lane = access_index[1:0];
  assign grid_wdata = access_wdata;
  assign cfg_level = access_level;
  assign cfg_we = access_we;
  assign cfg_addr = is_res ? 16'h8000 : {3'd0, access_index};
  assign cfg_wdata = is_res ? {20'd0, access_wdata[11:0]} : {16'd0, access_wdata[15:0]};

endmodule
