// Ray marcher

module marcher (
  input  logic clk,
  input  logic rst,
  input  logic ray_held,
  input  logic [143:0] ray,
  output logic ray_take,
  input  logic [2:0] queue_free,
  output logic [7:0] grid_ce,
  output logic [7:0] grid_addr,
  input  logic [1023:0] grid_rdata,
  output logic sample_valid,
  output logic [59:0] sample_pos,
  output logic [31:0] sample_tag,
  output logic busy
);

  // Ray fields
  logic [15:0] ray_id;
  logic [15:0] ray_first;
  logic [15:0] ray_count;
  logic [2:0][15:0] ray_origin;
  logic [2:0][15:0] ray_step;

  assign ray_id = ray[15:0];
  assign ray_first = ray[31:16];
  assign ray_count = ray[47:32];
  assign ray_origin = ray[95:48];
  assign ray_step = ray[143:96];

  // Step register and look-ahead accumulators
  logic active;
  logic fresh;
  logic last;
  logic [2:0][19:0] position;
  logic [2:0][21:0] ahead;
  logic [2:0][21:0] beyond;
  logic [2:0][15:0] step;
  logic [15:0] remaining;
  logic [15:0] step_index;
  logic [15:0] current_id;

  logic [2:0][21:0] start_ahead;
  logic [2:0][21:0] start_beyond;
  logic [2:0][21:0] next_beyond;
  logic ahead_inside;
  logic go_on;
  logic load;
  logic fresh_next;
  logic [3:0] in_flight;
  logic room;
  logic [10:0] word_next;

  // Pipeline behind the step register
  logic s2_valid;
  logic [59:0] s2_pos;
  logic [31:0] s2_tag;
  logic [9:0] s2_select;
  logic s3_valid;
  logic [59:0] s3_pos;
  logic [31:0] s3_tag;
  logic [127:0] s3_bit;
  logic [7:0] s3_macro;
  logic [7:0] macro_hit;
  logic hit;

  // Form the first three positions of a new ray and the next look-ahead
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      start_ahead[axis] = {2'b00, ray_origin[axis], 4'b0000} + {{6{ray_step[axis][15]}}, ray_step[axis]};
      start_beyond[axis] = {2'b00, ray_origin[axis], 4'b0000} + {{5{ray_step[axis][15]}}, ray_step[axis], 1'b0};
      next_beyond[axis] = beyond[axis] + {{6{step[axis][15]}}, step[axis]};
    end
  end

  assign ahead_inside = ahead[0][21:20] == 2'b00 && ahead[1][21:20] == 2'b00 && ahead[2][21:20] == 2'b00;
  assign go_on = active && !last && ahead_inside;

  // Step only while the issue queue can take every sample in flight
  assign in_flight = {3'b000, fresh} + {3'b000, s2_valid} + {3'b000, s3_valid} + {3'b000, sample_valid};
  assign room = in_flight < {1'b0, queue_free};

  assign load = room && !go_on && ray_held;
  assign ray_take = load;
  assign fresh_next = room && (go_on || (ray_held && ray_count != 16'd0));

  // Address the grid from the next step
  always_comb begin
    if (go_on) begin
      word_next = {ahead[2][19:14], ahead[1][19:15]};
    end else begin
      word_next = {ray_origin[2][15:10], ray_origin[1][15:11]};
    end
  end

  assign grid_addr = word_next[7:0];
  assign grid_ce = fresh_next ? 8'd1 << word_next[10:8] : 8'd0;

  // Control state
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      fresh <= 1'b0;
    end else begin
      fresh <= fresh_next;
      if (room && !go_on) begin
        active <= ray_held && ray_count != 16'd0;
      end
    end
  end

  // Step or load the accumulators. Keep two positions ahead of the step
  // register, so that the stepping loop holds one adder with only the load
  // select behind it and the cube test and grid address come from registers.
  always_ff @(posedge clk) begin
    if (room && go_on) begin
      for (int axis = 0; axis < 3; axis++) begin
        position[axis] <= ahead[axis][19:0];
        ahead[axis] <= beyond[axis];
        beyond[axis] <= next_beyond[axis];
      end
      remaining <= remaining - 16'd1;
      last <= remaining == 16'd1;
      step_index <= step_index + 16'd1;
    end else if (load) begin
      for (int axis = 0; axis < 3; axis++) begin
        position[axis] <= {ray_origin[axis], 4'b0000};
        ahead[axis] <= start_ahead[axis];
        beyond[axis] <= start_beyond[axis];
      end
      step <= ray_step;
      remaining <= ray_count - 16'd1;
      last <= ray_count == 16'd1;
      step_index <= ray_first;
      current_id <= ray_id;
    end
  end

  // Carry the sample while the grid is read
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= fresh;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_pos <= position;
    s2_tag <= {step_index, current_id};
    s2_select <= {position[2][19:17], position[1][14], position[0][19:14]};
    s3_pos <= s2_pos;
    s3_tag <= s2_tag;
    s3_bit <= 128'd1 << s2_select[6:0];
    s3_macro <= 8'd1 << s2_select[9:7];
  end

  // Select the cell bit from the read registers
  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      macro_hit[macro] = s3_macro[macro] && |(grid_rdata[128 * macro +: 128] & s3_bit);
    end
  end

  assign hit = |macro_hit;

  // Drop decision
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= s3_valid && hit;
    end
  end

  always_ff @(posedge clk) begin
    sample_pos <= s3_pos;
    sample_tag <= s3_tag;
  end

  assign busy = active || fresh || s2_valid || s3_valid || sample_valid;

endmodule
