// Azov-HGE testbench reference
`timescale 1ns/1ps

package hge_tb_pkg;

  import hge_pkg::*;

  localparam int TABLE_SIZE = 8192;
  localparam int GRID_WORDS = 8192;
  localparam int FEATURE_BITS = 288;

  // macro fault injection, matched against the model's own %m
  bit fault_enable = 1'b0;
  string fault_path = "";
  int fault_bit = 0;
  bit fault_value = 1'b0;

  // last macro written, recorded while write_trace is set
  bit write_trace = 1'b0;
  string write_path = "";
  int write_count = 0;

  // reference state
  logic [15:0] table_model [LEVELS][TABLE_SIZE];
  logic [31:0] grid_model [GRID_WORDS];
  logic [11:0] res_model [LEVELS];

  typedef struct {
    logic [15:0] id;
    logic [15:0] first;
    logic [15:0] count;
    logic [15:0] origin [3];
    logic [15:0] step [3];
  } ray_t;

  typedef struct {
    logic [12:0] index [8];
    logic [24:0] weight [8];
  } corners_t;

  // pack and unpack the ray port fields
  function automatic logic [143:0] ray_pack(ray_t ray);
    /* verilator no_inline_task */
    logic [143:0] data;
    data[15:0] = ray.id;
    data[31:16] = ray.first;
    data[47:32] = ray.count;
    data[63:48] = ray.origin[0];
    data[79:64] = ray.origin[1];
    data[95:80] = ray.origin[2];
    data[111:96] = ray.step[0];
    data[127:112] = ray.step[1];
    data[143:128] = ray.step[2];
    return data;
  endfunction

  function automatic ray_t ray_unpack(logic [143:0] data);
    /* verilator no_inline_task */
    ray_t ray;
    ray.id = data[15:0];
    ray.first = data[31:16];
    ray.count = data[47:32];
    ray.origin[0] = data[63:48];
    ray.origin[1] = data[79:64];
    ray.origin[2] = data[95:80];
    ray.step[0] = data[111:96];
    ray.step[1] = data[127:112];
    ray.step[2] = data[143:128];
    return ray;
  endfunction

  // march: position of sample i, 1 when inside the cube
  function automatic bit sample_position(ray_t ray, int i, output logic [59:0] pos);
    /* verilator no_inline_task */
    bit in_cube;
    in_cube = 1'b1;
    pos = '0;
    for (int axis = 0; axis < 3; axis++) begin
      longint p;
      p = (longint'(ray.origin[axis]) << 4) + longint'(i) * longint'($signed(ray.step[axis]));
      if (p < 0 || p >= (longint'(1) << 20))
        in_cube = 1'b0;
      pos[20*axis +: 20] = p[19:0];
    end
    return in_cube;
  endfunction

  // occupancy grid
  function automatic int grid_index(logic [59:0] pos);
    /* verilator no_inline_task */
    int cx;
    int cy;
    int cz;
    cx = pos[19:14];
    cy = pos[39:34];
    cz = pos[59:54];
    return cz * 4096 + cy * 64 + cx;
  endfunction

  function automatic bit grid_occupied(logic [59:0] pos);
    int g;
    g = grid_index(pos);
    return grid_model[g / 32][g % 32];
  endfunction

  // grid word of one cell
  function automatic int grid_word_of_cell(int cx, int cy, int cz);
    return (cz * 4096 + cy * 64 + cx) / 32;
  endfunction

  // hash of integer corner coordinates
  function automatic logic [12:0] hash_index(int x, int y, int z);
    /* verilator no_inline_task */
    longint unsigned hy;
    longint unsigned hz;
    longint unsigned h;
    hy = longint'(y) * 64'd2654435761;
    hz = longint'(z) * 64'd805459861;
    h = longint'(x) ^ hy ^ hz;
    return h[12:0];
  endfunction

  // folded bank of a table index
  function automatic logic [2:0] bank_of(logic [12:0] h);
    /* verilator no_inline_task */
    logic [2:0] bank;
    bank[0] = h[0];
    bank[1] = h[1] ^ h[4] ^ h[6] ^ h[8] ^ h[10] ^ h[12];
    bank[2] = h[2] ^ h[3] ^ h[5] ^ h[7] ^ h[9] ^ h[11];
    return bank;
  endfunction

  // scale one axis: cell coordinate and fraction
  function automatic void scale_axis(logic [19:0] p, logic [11:0] res, output int coord, output int fraction);
    /* verilator no_inline_task */
    logic [31:0] u;
    u = 32'(p) * 32'(res);
    coord = int'(u[31:20]);
    fraction = int'(u[19:12]);
  endfunction

  // corners, table indices and trilinear weights of one sample
  function automatic corners_t sample_corners(logic [59:0] pos, logic [11:0] res);
    /* verilator no_inline_task */
    corners_t result;
    int base [3];
    int fraction [3];
    for (int axis = 0; axis < 3; axis++)
      scale_axis(pos[20*axis +: 20], res, base[axis], fraction[axis]);
    for (int j = 0; j < 8; j++) begin
      int weight;
      int coord [3];
      weight = 1;
      for (int axis = 0; axis < 3; axis++) begin
        bit upper;
        upper = j[axis];
        coord[axis] = base[axis] + int'(upper);
        weight = weight * (upper ? fraction[axis] : 256 - fraction[axis]);
      end
      result.index[j] = hash_index(coord[0], coord[1], coord[2]);
      result.weight[j] = 25'(weight);
    end
    return result;
  endfunction

  // trilinear blend of two features
  function automatic logic [31:0] blend(corners_t corners, logic [15:0] entries [8]);
    /* verilator no_inline_task */
    logic [31:0] result;
    for (int m = 0; m < 2; m++) begin
      longint sum;
      longint rounded;
      sum = 0;
      for (int j = 0; j < 8; j++)
        sum += longint'(corners.weight[j]) * longint'($signed(entries[j][8*m +: 8]));
      rounded = (sum + 32768) >>> 16;
      result[16*m +: 16] = rounded[15:0];
    end
    return result;
  endfunction

  // features of one level from the reference table
  function automatic logic [31:0] level_features(int level, logic [59:0] pos);
    corners_t corners;
    logic [15:0] entries [8];
    corners = sample_corners(pos, res_model[level]);
    for (int j = 0; j < 8; j++)
      entries[j] = table_model[level][corners.index[j]];
    return blend(corners, entries);
  endfunction

  // the feature port word of one sample
  function automatic logic [FEATURE_BITS-1:0] feature_word(ray_t ray, int i, logic [59:0] pos);
    logic [FEATURE_BITS-1:0] word;
    for (int level = 0; level < LEVELS; level++)
      word[32*level +: 32] = level_features(level, pos);
    word[271:256] = ray.id;
    word[287:272] = ray.first + 16'(i);
    return word;
  endfunction

  // read slots a lone sample needs on its busiest bank
  function automatic int bank_load(corners_t corners);
    /* verilator no_inline_task */
    int worst;
    worst = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      int words [$];
      for (int j = 0; j < 8; j++) begin
        if (bank_of(corners.index[j]) == 3'(bank)) begin
          bit seen;
          seen = 1'b0;
          foreach (words[n])
            if (words[n] == int'(corners.index[j][12:5]))
              seen = 1'b1;
          if (!seen)
            words.push_back(int'(corners.index[j][12:5]));
        end
      end
      if (words.size() > worst)
        worst = words.size();
    end
    return worst;
  endfunction

  // clear the reference after BIST
  function automatic void clear_memories();
    for (int level = 0; level < LEVELS; level++)
      for (int h = 0; h < TABLE_SIZE; h++)
        table_model[level][h] = 16'h0000;
    for (int w = 0; w < GRID_WORDS; w++)
      grid_model[w] = 32'h0000_0000;
  endfunction

endpackage
