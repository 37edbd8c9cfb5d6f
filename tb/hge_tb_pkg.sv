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

  // stuck bit in every macro at once, with fault_enable
  bit fault_every = 1'b0;

  // random position in the cube
  function automatic logic [59:0] random_position();
    /* verilator no_inline_task */
    return {20'($urandom), 20'($urandom), 20'($urandom)};
  endfunction

  // position inside cell (cx, cy, cz) at resolution res
  function automatic logic [59:0] cell_position(int cx, int cy, int cz, logic [11:0] res);
    /* verilator no_inline_task */
    logic [59:0] pos;
    int coord [3];
    coord[0] = cx;
    coord[1] = cy;
    coord[2] = cz;
    for (int axis = 0; axis < 3; axis++) begin
      longint low;
      longint high;
      low = ((longint'(coord[axis]) << 20) + res - 1) / res;
      high = ((longint'(coord[axis] + 1) << 20) + res - 1) / res - 1;
      pos[20*axis +: 20] = 20'(low + longint'($urandom) % (high - low + 1));
    end
    return pos;
  endfunction

  // position with a corner on table index target, random if none is found
  function automatic logic [59:0] position_on_index(logic [12:0] target, logic [11:0] res);
    /* verilator no_inline_task */
    for (int tries = 0; tries < 4000; tries++) begin
      int corner;
      int coord [3];
      int x;
      corner = $urandom_range(7);
      coord[1] = $urandom_range(int'(res) - 1);
      coord[2] = $urandom_range(int'(res) - 1);
      x = int'(target ^ hash_index(0, coord[1] + corner / 2 % 2, coord[2] + corner / 4));
      coord[0] = x - corner % 2;
      if (coord[0] >= 0 && coord[0] < int'(res))
        return cell_position(coord[0], coord[1], coord[2], res);
    end
    return random_position();
  endfunction

  // random position whose busiest bank needs load reads
  function automatic logic [59:0] position_with_load(int load, logic [11:0] res);
    /* verilator no_inline_task */
    logic [59:0] pos;
    for (int tries = 0; tries < 4000; tries++) begin
      pos = random_position();
      if (bank_load(sample_corners(pos, res)) == load)
        return pos;
    end
    return pos;
  endfunction

  // two corners of a sample on one bank word, so one read serves both
  function automatic bit shares_word(corners_t corners);
    /* verilator no_inline_task */
    logic [2:0] bank [8];
    for (int j = 0; j < 8; j++)
      bank[j] = bank_of(corners.index[j]);
    for (int j = 0; j < 8; j++)
      for (int k = j + 1; k < 8; k++)
        if (bank[j] == bank[k] && corners.index[j][12:5] == corners.index[k][12:5])
          return 1'b1;
    return 1'b0;
  endfunction

  // Search y and z only, because corners (x, y, z) and (x, y + 1, z + 1)
  // differ by the same index step as (x, y + 1, z) and (x, y, z + 1).
  function automatic logic [59:0] position_with_pair(logic [11:0] res);
    /* verilator no_inline_task */
    for (int tries = 0; tries < 4000; tries++) begin
      int cy;
      int cz;
      logic [12:0] step;
      cy = $urandom_range(int'(res) - 1);
      cz = $urandom_range(int'(res) - 1);
      step = hash_index(0, cy, cz) ^ hash_index(0, cy + 1, cz + 1);
      if (step == 13'h00 || step == 13'h0C || step == 13'h12 || step == 13'h1E)
        return cell_position($urandom_range(int'(res) - 1), cy, cz, res);
    end
    return random_position();
  endfunction

  // distinct words that a sample reads on one bank, in grant order
  function automatic int bank_reads(corners_t corners, int bank, output int first_corner [4]);
    /* verilator no_inline_task */
    int reads;
    reads = 0;
    for (int j = 0; j < 8; j++) begin
      if (int'(bank_of(corners.index[j])) == bank) begin
        bit seen;
        seen = 1'b0;
        for (int k = 0; k < j; k++)
          if (int'(bank_of(corners.index[k])) == bank && corners.index[k][12:5] == corners.index[j][12:5])
            seen = 1'b1;
        if (!seen) begin
          first_corner[reads] = j;
          reads++;
        end
      end
    end
    return reads;
  endfunction

  // burst sample that shares banks and words with an earlier one
  function automatic logic [59:0] shared_position(logic [59:0] earlier, logic [11:0] res);
    /* verilator no_inline_task */
    corners_t corners;
    int coord [3];
    int fraction [3];
    int corner;
    logic [12:0] target;

    for (int axis = 0; axis < 3; axis++)
      scale_axis(earlier[20*axis +: 20], res, coord[axis], fraction[axis]);
    corners = sample_corners(earlier, res);
    corner = $urandom_range(7);

    case ($urandom_range(9))
      0, 1: return cell_position(coord[0], coord[1], coord[2], res);
      2, 3, 4: begin
        for (int axis = 0; axis < 3; axis++) begin
          coord[axis] = coord[axis] + int'($urandom_range(2)) - 1;
          if (coord[axis] < 0)
            coord[axis] = 0;
          if (coord[axis] >= int'(res))
            coord[axis] = int'(res) - 1;
        end
        return cell_position(coord[0], coord[1], coord[2], res);
      end
      5, 6: begin
        // same bank and word, another lane
        case ($urandom_range(2))
          0: target = corners.index[corner] ^ 13'h0C;
          1: target = corners.index[corner] ^ 13'h12;
          default: target = corners.index[corner] ^ 13'h1E;
        endcase
        return position_on_index(target, res);
      end
      7: begin
        // same bank, another word
        do
          target = 13'($urandom);
        while (bank_of(target) != bank_of(corners.index[corner]) || target[12:5] == corners.index[corner][12:5]);
        return position_on_index(target, res);
      end
      8: return position_with_load($urandom_range(1) ? 4 : 2, res);
      default: return position_with_pair(res);
    endcase
  endfunction

  // Pick a sample that joins one of the older sample's reads on its busiest
  // bank and needs more reads there than its distance. A missed merge then
  // delays its last grant past the in-order exit, so the result comes late.
  function automatic logic [59:0] joining_position(logic [59:0] older, int distance, logic [11:0] res);
    /* verilator no_inline_task */
    corners_t corners;
    int first_corner [4];
    int unused [4];
    int busiest;
    int reads;
    int read;
    int best;
    logic [12:0] target;
    logic [59:0] pos;
    logic [59:0] best_pos;

    // choose the shared read, one the younger sample can still join
    corners = sample_corners(older, res);
    busiest = 0;
    reads = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      int count;
      count = bank_reads(corners, bank, unused);
      if (count > reads || (count == reads && $urandom_range(1))) begin
        busiest = bank;
        reads = count;
      end
    end
    reads = bank_reads(corners, busiest, first_corner);
    read = reads - 1 > distance ? $urandom_range(distance, reads - 1) : reads - 1;
    target = corners.index[first_corner[read]];
    if ($urandom_range(1))
      target = target ^ ($urandom_range(1) ? 13'h0C : 13'h12);

    // keep the candidate with the most reads on that bank
    best = 0;
    best_pos = random_position();
    for (int tries = 0; tries < 200 && best <= distance; tries++) begin
      int count;
      pos = position_on_index(target, res);
      count = bank_reads(sample_corners(pos, res), busiest, unused);
      if (count > best) begin
        best = count;
        best_pos = pos;
      end
    end
    return best_pos;
  endfunction

  // a younger request served by an older grant, by window slot and corner
  typedef struct {
    int older;
    int older_corner;
    int younger;
    int younger_corner;
  } merge_t;

  // Replay a burst sent back to back into an empty window, leaving out one
  // merge, and give each result cycle counted from the first entry.
  function automatic void burst_timing(logic [59:0] positions [$], logic [11:0] res, merge_t skip,
                                       output int due [4], output merge_t merges [$]);
    /* verilator no_inline_task */
    logic [12:0] index [4][8];
    logic [2:0] bank_q [4][8];
    logic [7:0] waiting [4];
    int last_grant [4];
    int leave;
    int left;

    merges.delete();
    foreach (positions[n]) begin
      corners_t corners;
      corners = sample_corners(positions[n], res);
      for (int j = 0; j < 8; j++) begin
        index[n][j] = corners.index[j];
        bank_q[n][j] = bank_of(corners.index[j]);
      end
      waiting[n] = '1;
      last_grant[n] = -1;
    end

    // sample n enters in cycle n
    left = positions.size();
    for (int now = 0; now < 40 && left > 0; now++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        int oldest;
        int corner;
        oldest = -1;
        corner = -1;
        for (int n = 0; n < positions.size() && n <= now && oldest < 0; n++)
          for (int j = 0; j < 8 && oldest < 0; j++)
            if (waiting[n][j] && bank_q[n][j] == 3'(bank)) begin
              oldest = n;
              corner = j;
            end
        if (oldest < 0)
          continue;
        for (int n = oldest; n < positions.size() && n <= now; n++)
          for (int j = 0; j < 8; j++)
            if (waiting[n][j] && bank_q[n][j] == 3'(bank) && index[n][j][12:5] == index[oldest][corner][12:5]
                && !(n == oldest && j == corner)) begin
              merge_t merge;
              merge = '{oldest, corner, n, j};
              if (merge != skip) begin
                waiting[n][j] = 1'b0;
                merges.push_back(merge);
              end
            end
        waiting[oldest][corner] = 1'b0;
      end
      foreach (positions[n])
        if (waiting[n] == '0 && last_grant[n] < 0) begin
          last_grant[n] = now;
          left--;
        end
    end

    // leave in order
    leave = -1;
    foreach (positions[n]) begin
      leave = last_grant[n] > leave ? last_grant[n] : leave + 1;
      due[n] = leave + 8;
    end
  endfunction

  // one burst of up to four samples that share banks and words
  function automatic void build_burst(logic [11:0] res, logic [59:0] history [$], output logic [59:0] positions [$]);
    /* verilator no_inline_task */
    int size;
    bit joining;

    // many bursts end on a sample that joins the first one's reads
    positions.delete();
    joining = res >= 512 && $urandom_range(3) != 0;
    size = joining ? $urandom_range(2, 4) : $urandom_range(9) < 4 ? 4 : $urandom_range(1, 4);
    case (joining ? 0 : $urandom_range(3))
      0: positions.push_back(position_with_load($urandom_range(3) == 0 ? 2 : 4, res));
      1: positions.push_back(position_with_load(2, res));
      2: positions.push_back(position_with_pair(res));
      default: positions.push_back(random_position());
    endcase
    while (positions.size() < size - int'(joining))
      positions.push_back(shared_position(positions[$urandom_range(positions.size() - 1)], res));
    if (joining)
      positions.push_back(joining_position(positions[0], size - 1, res));

    // Move some samples into the cell of the sample four earlier, which held
    // the same window slot, to expose relations left from that sample.
    for (int n = 0; n < size; n++) begin
      if (history.size() + n >= 4 && $urandom_range(4) == 0) begin
        logic [59:0] previous;
        int coord [3];
        int fraction [3];
        previous = n >= 4 ? positions[n - 4] : history[history.size() + n - 4];
        for (int axis = 0; axis < 3; axis++)
          scale_axis(previous[20*axis +: 20], res, coord[axis], fraction[axis]);
        positions[n] = cell_position(coord[0], coord[1], coord[2], res);
      end
    end
  endfunction

endpackage
