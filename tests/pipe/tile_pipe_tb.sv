// ============================================================================
// tile_pipe_tb.sv : unit bench of the tile pipe
// ============================================================================

`timescale 1ps/1ps

module tile_pipe_tb;

  // ==========================================================================
  // Clock, reset and DUT
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #455 clk = ~clk;

  logic          issue_valid;
  logic [23:0]   issue_addr;
  logic          issue_op;
  logic [3:0]    issue_clear_index;
  logic          issue_way;
  logic [1:0]    issue_mode;
  logic [31:0]   issue_cover;
  logic [767:0]  issue_depth;
  logic          entry_read;
  logic [7:0]    entry_read_set;
  logic          entry_read_way;
  logic [255:0]  entry_read_data;
  logic          entry_write;
  logic [7:0]    entry_write_set;
  logic          entry_write_way;
  logic [255:0]  entry_write_data;
  logic [383:0]  clear_values;
  logic          pipe_busy;
  logic          out_valid;
  logic          out_half;
  logic [23:0]   out_addr;
  logic          out_spill;
  logic [1:0]    out_state;
  logic [3:0]    out_clear_index;
  logic [75:0]   out_plane0;
  logic [75:0]   out_plane1;
  logic [63:0]   out_select;
  logic [767:0]  out_depth;
  logic [95:0]   out_byte_mask;

  tile_pipe dut (.*, .scan_en(1'b0), .lookup_valid(issue_valid));

  // ==========================================================================
  // Entry SRAM, read before write
  // ==========================================================================

  logic [255:0] entry_memory [2][256];

  always_ff @(posedge clk) begin
    if (entry_read) begin
      entry_read_data <= entry_memory[entry_read_way][entry_read_set];
    end
    if (entry_write) begin
      entry_memory[entry_write_way][entry_write_set] <= entry_write_data;
    end
  end

  // ==========================================================================
  // Reference model
  // ==========================================================================

  typedef struct {
    logic [23:0]  addr;
    logic         way;
    logic         op;
    logic [3:0]   clear_index;
    logic [1:0]   mode;
    logic [63:0]  coverage;
    logic [23:0]  depth [64];
  } tile_t;

  typedef struct {
    logic [23:0]  addr;
    logic [221:0] entry;
    logic         spill;
    logic [23:0]  merged [64];
    logic [191:0] byte_mask;
    int           issue_cycle;
  } result_t;

  logic [221:0] model_entry [2][256];
  logic [23:0]  clear_table [16];

  int rule_count [7];
  int b_out_of_range;

  function automatic longint predict(longint anchor, longint dx, longint dy, int k);
    return (4 * anchor + (k % 8) * dx + (k / 8) * dy + 2) >>> 2;
  endfunction

  function automatic logic [23:0] decode_sample(logic [221:0] entry, int k);
    logic [75:0] plane;
    longint      value;
    if (entry[1:0] == 2'd0) begin
      return clear_table[entry[5:2]];
    end
    if (entry[1:0] == 2'd3) begin
      return 24'd0;
    end
    plane = (entry[1:0] == 2'd2 && entry[158 + k]) ? entry[157:82] : entry[81:6];
    value = predict(longint'(plane[23:0]), longint'($signed(plane[49:24])), longint'($signed(plane[75:50])), k);
    return value[23:0];
  endfunction

  function automatic logic [75:0] plane_field(longint anchor, longint dx, longint dy);
    logic [63:0] a;
    logic [63:0] x;
    logic [63:0] y;
    a = anchor;
    x = dx;
    y = dy;
    return {y[25:0], x[25:0], a[23:0]};
  endfunction

  function automatic result_t process(tile_t tile);
    result_t      result;
    logic [221:0] old_entry;
    logic [23:0]  s [64];
    longint       a_anchor;
    longint       a_dx;
    longint       a_dy;
    longint       b_anchor;
    longint       b_dx;
    longint       b_dy;
    logic [63:0]  match_a;
    logic [63:0]  match_b;
    logic         full;
    logic         prev_spill;
    logic [1:0]   state;
    logic [75:0]  plane0;
    logic [75:0]  plane1;
    logic [63:0]  select;
    logic [3:0]   index;
    longint       p;
    int           rule;

    old_entry = model_entry[tile.way][tile.addr[7:0]];
    prev_spill = old_entry[1:0] == 2'd3;
    full = &tile.coverage;

    // decode and merge
    for (int k = 0; k < 64; k++) begin
      if (tile.op) begin
        s[k] = clear_table[tile.clear_index];
      end else if (tile.coverage[k]) begin
        s[k] = tile.depth[k];
      end else begin
        s[k] = decode_sample(old_entry, k);
      end
    end

    // candidates
    a_anchor = longint'(s[0]);
    a_dx = longint'(s[4]) - longint'(s[0]);
    a_dy = longint'(s[32]) - longint'(s[0]);
    b_dx = longint'(s[63]) - longint'(s[59]);
    b_dy = longint'(s[63]) - longint'(s[31]);
    b_anchor = (4 * longint'(s[63]) - 7 * b_dx - 7 * b_dy + 1) >>> 2;
    if (!tile.op && (b_anchor < 0 || b_anchor > 64'd16777215)) begin
      b_out_of_range++;
    end
    for (int k = 0; k < 64; k++) begin
      p = predict(a_anchor, a_dx, a_dy, k);
      match_a[k] = p >= 0 && p < 64'd16777216 && p == longint'(s[k]);
      p = predict(b_anchor, b_dx, b_dy, k);
      match_b[k] = b_anchor >= 0 && b_anchor < 64'd16777216 && p >= 0 && p < 64'd16777216 && p == longint'(s[k]);
    end

    // rules
    plane0 = '0;
    plane1 = '0;
    select = '0;
    index = '0;
    if (tile.op) begin
      state = 2'd0;
      index = tile.clear_index;
      rule = 0;
    end else if (!tile.mode[0]) begin
      state = 2'd3;
      rule = 1;
    end else if (prev_spill && !full) begin
      state = 2'd3;
      rule = 2;
    end else if (&match_a) begin
      state = 2'd1;
      plane0 = plane_field(a_anchor, a_dx, a_dy);
      rule = 3;
    end else if (&match_b) begin
      state = 2'd1;
      plane0 = plane_field(b_anchor, b_dx, b_dy);
      rule = 4;
    end else if (tile.mode[1] && &(match_a | match_b)) begin
      state = 2'd2;
      plane0 = plane_field(a_anchor, a_dx, a_dy);
      plane1 = plane_field(b_anchor, b_dx, b_dy);
      select = ~match_a;
      rule = 5;
    end else begin
      state = 2'd3;
      rule = 6;
    end
    rule_count[rule]++;

    result.addr = tile.addr;
    result.entry = {select, plane1, plane0, index, state};
    result.spill = state == 2'd3;
    result.merged = s;
    for (int k = 0; k < 64; k++) begin
      if (!result.spill) begin
        result.byte_mask[3*k +: 3] = 3'b000;
      end else if (!tile.op && prev_spill && !full) begin
        result.byte_mask[3*k +: 3] = {3{tile.coverage[k]}};
      end else begin
        result.byte_mask[3*k +: 3] = 3'b111;
      end
    end
    model_entry[tile.way][tile.addr[7:0]] = result.entry;
    return result;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  localparam int ADDRESSES = 6;

  logic [23:0] address_pool [ADDRESSES];
  logic        way_pool [ADDRESSES];
  longint      scene_anchor [ADDRESSES][2];
  longint      scene_dx [ADDRESSES][2];
  longint      scene_dy [ADDRESSES][2];
  logic [63:0] scene_mask [ADDRESSES];

  result_t expected [$];
  int      cycle;
  int      errors;
  int      tiles_out;
  int      distance_count [6];
  int      last_issue_slot [ADDRESSES];

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic longint random_range(longint low, longint high);
    return low + longint'($urandom % 32'(high - low + 1));
  endfunction

  task automatic new_scene(int n);
    for (int p = 0; p < 2; p++) begin
      scene_anchor[n][p] = random_range(64'd1048576, 64'd15728640);
      if ($urandom % 4 == 0) begin
        scene_dx[n][p] = random_range(-64'd200000, 64'd200000);
        scene_dy[n][p] = random_range(-64'd200000, 64'd200000);
      end else begin
        scene_dx[n][p] = random_range(-64'd40, 64'd40);
        scene_dy[n][p] = random_range(-64'd40, 64'd40);
      end
    end
    case ($urandom % 3)
      0: scene_mask[n] = '0;
      1: scene_mask[n] = {$urandom, $urandom};
      default: scene_mask[n] = 64'hFFFF_FFFF_0000_0000;
    endcase
    // defining samples of A on plane 0, of B on plane 1
    scene_mask[n][0] = 1'b0;
    scene_mask[n][4] = 1'b0;
    scene_mask[n][32] = 1'b0;
    if (scene_mask[n] != '0) begin
      scene_mask[n][63] = 1'b1;
      scene_mask[n][59] = 1'b1;
      scene_mask[n][31] = 1'b1;
    end
  endtask

  function automatic tile_t make_tile(int n);
    tile_t  tile;
    int     plane;
    longint value;
    tile.addr = address_pool[n];
    tile.way = way_pool[n];
    tile.op = ($urandom % 10) == 0;
    tile.clear_index = 4'($urandom);
    case ($urandom % 8)
      0: tile.mode = 2'd0;
      1: tile.mode = 2'd1;
      2: tile.mode = 2'd2;
      default: tile.mode = 2'd3;
    endcase
    case ($urandom % 6)
      0: tile.coverage = '0;
      1: tile.coverage = {$urandom, $urandom} & {$urandom, $urandom};
      2: tile.coverage = {$urandom, $urandom};
      default: tile.coverage = '1;
    endcase
    for (int k = 0; k < 64; k++) begin
      plane = scene_mask[n][k];
      value = predict(scene_anchor[n][plane], scene_dx[n][plane], scene_dy[n][plane], k);
      if (value < 0) begin
        value = 0;
      end
      if (value > 64'd16777215) begin
        value = 64'd16777215;
      end
      tile.depth[k] = value[23:0];
    end
    if ($urandom % 5 == 0) begin
      tile.depth[$urandom % 64] = 24'($urandom);
    end
    return tile;
  endfunction

  // Inputs change on the falling edge, clear of the sampling edge.
  task automatic idle_slot();
    issue_valid = 1'b0;
    @(negedge clk);
    @(negedge clk);
  endtask

  task automatic issue(int n);
    tile_t   tile;
    result_t result;
    int      slot;
    tile = make_tile(n);
    slot = cycle / 2;
    if (last_issue_slot[n] >= 0 && slot - last_issue_slot[n] <= 5) begin
      distance_count[slot - last_issue_slot[n]]++;
    end
    last_issue_slot[n] = slot;
    result = process(tile);
    result.issue_cycle = cycle;
    expected.push_back(result);
    issue_valid       = 1'b1;
    issue_addr        = tile.addr;
    issue_op          = tile.op;
    issue_clear_index = tile.clear_index;
    issue_way         = tile.way;
    issue_mode        = tile.mode;
    issue_cover       = tile.coverage[31:0];
    for (int i = 0; i < 32; i++) begin
      issue_depth[24*i +: 24] = tile.depth[i];
    end
    @(negedge clk);
    issue_valid       = 1'b0;
    issue_addr        = 24'($urandom);
    issue_op          = 1'($urandom);
    issue_cover       = tile.coverage[63:32];
    for (int i = 0; i < 32; i++) begin
      issue_depth[24*i +: 24] = tile.depth[32 + i];
    end
    @(negedge clk);
  endtask

  // ==========================================================================
  // Output check
  // ==========================================================================

  logic [767:0] last_depth;
  logic [95:0]  last_mask;
  logic [23:0]  last_addr;
  logic [221:0] last_entry;
  logic         last_half;
  logic         last_spill;
  result_t      current;

  function automatic logic [221:0] out_entry();
    return {out_select, out_plane1, out_plane0, out_clear_index, out_state};
  endfunction

  always @(posedge clk) begin
    if (!rst && out_valid) begin
      if (!out_half) begin
        if (expected.size() == 0) begin
          $display("BENCH FAIL unexpected beat at cycle %0d", cycle);
          errors++;
        end else begin
          current = expected.pop_front();
          if (cycle - current.issue_cycle != 12) begin
            $display("BENCH FAIL latency %0d for tile issued at %0d", cycle - current.issue_cycle, current.issue_cycle);
            errors++;
          end
        end
      end
      if (out_addr != current.addr || out_entry() != current.entry || out_spill != current.spill) begin
        $display("BENCH FAIL encoding at cycle %0d addr %h: got %h expected %h", cycle, out_addr, out_entry(), current.entry);
        errors++;
      end
      if (out_byte_mask != current.byte_mask[96*out_half +: 96]) begin
        $display("BENCH FAIL byte mask at cycle %0d: got %h expected %h", cycle, out_byte_mask, current.byte_mask[96*out_half +: 96]);
        errors++;
      end
      for (int i = 0; i < 32; i++) begin
        if ((!out_spill || out_byte_mask[3*i]) && out_depth[24*i +: 24] != current.merged[32*out_half + i]) begin
          $display("BENCH FAIL sample %0d of half %0d at cycle %0d: got %h expected %h", i, out_half, cycle, out_depth[24*i +: 24], current.merged[32*out_half + i]);
          errors++;
        end
      end
      if (!out_half && (!entry_write || entry_write_data != {34'd0, current.entry} || entry_write_set != current.addr[7:0])) begin
        $display("BENCH FAIL entry write at cycle %0d", cycle);
        errors++;
      end
      tiles_out += out_half;
    end
    if (!rst && !out_valid && cycle > 20) begin
      if (out_depth != last_depth || out_byte_mask != last_mask || out_addr != last_addr || out_entry() != last_entry || out_half != last_half || out_spill != last_spill) begin
        $display("BENCH FAIL output changed while out_valid low at cycle %0d", cycle);
        errors++;
      end
    end
    if (!rst && entry_write && entry_read) begin
      $display("BENCH FAIL entry read and write in one cycle at %0d", cycle);
      errors++;
    end
    last_depth <= out_depth;
    last_mask  <= out_byte_mask;
    last_addr  <= out_addr;
    last_entry <= out_entry();
    last_half  <= out_half;
    last_spill <= out_spill;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int tiles_in;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if ($test$plusargs("trace")) begin
      $dumpfile("build/pipe/trace.vcd");
      $dumpvars(0, tile_pipe_tb);
    end
    issue_valid = 1'b0;
    issue_addr = '0;
    issue_op = 1'b0;
    issue_clear_index = '0;
    issue_way = 1'b0;
    issue_mode = 2'd3;
    issue_cover = '0;
    issue_depth = '0;
    errors = 0;
    tiles_out = 0;
    tiles_in = 0;
    cycle = 0;

    for (int n = 0; n < 16; n++) begin
      clear_table[n] = 24'($urandom);
      clear_values[24*n +: 24] = clear_table[n];
    end

    // two addresses share a set in different ways, two share set and way
    // numbers with nothing else in flight
    address_pool[0] = 24'h12_3405;  way_pool[0] = 1'b0;
    address_pool[1] = 24'h56_7805;  way_pool[1] = 1'b1;
    address_pool[2] = 24'h9A_BC09;  way_pool[2] = 1'b0;
    address_pool[3] = 24'hDE_F0C8;  way_pool[3] = 1'b1;
    address_pool[4] = 24'h13_5709;  way_pool[4] = 1'b1;
    address_pool[5] = 24'h24_684D;  way_pool[5] = 1'b0;
    for (int n = 0; n < ADDRESSES; n++) begin
      new_scene(n);
      last_issue_slot[n] = -100;
    end

    // random entries of every state, with the reserved bits set
    for (int w = 0; w < 2; w++) begin
      for (int s = 0; s < 256; s++) begin
        model_entry[w][s] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        entry_memory[w][s] = {34'h3_FFFF_FFFF, model_entry[w][s]};
      end
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (cycle % 2 == 1) begin
      @(negedge clk);
    end

    // same address at each distance, with idle slots and with other tiles
    for (int d = 1; d <= 6; d++) begin
      for (int r = 0; r < 4; r++) begin
        issue(0);
        for (int k = 1; k < d; k++) begin
          if (r % 2 == 0) begin
            idle_slot();
          end else begin
            issue(k % 5 + 1);
          end
        end
        issue(0);
        repeat (8) idle_slot();
      end
    end

    // A, B, C, D, A and same-address chains at full rate
    for (int r = 0; r < 20; r++) begin
      issue(0);
      issue(1);
      issue(2);
      issue(3);
      issue(0);
    end
    for (int r = 0; r < 40; r++) begin
      issue(2);
    end

    // random traffic
    for (int r = 0; r < 3000; r++) begin
      if ($urandom % 50 == 0) begin
        new_scene($urandom % ADDRESSES);
      end
      if ($urandom % 6 == 0) begin
        idle_slot();
      end else begin
        issue($urandom % ((r % 400 < 200) ? 2 : ADDRESSES));
      end
    end

    repeat (20) idle_slot();
    if (pipe_busy) begin
      $display("BENCH FAIL pipe busy after drain");
      errors++;
    end
    if (expected.size() != 0) begin
      $display("BENCH FAIL %0d results missing", expected.size());
      errors++;
    end
    $display("rules: clear %0d, disabled %0d, kept spilled %0d, A %0d, B %0d, two planes %0d, spill %0d",
             rule_count[0], rule_count[1], rule_count[2], rule_count[3], rule_count[4], rule_count[5], rule_count[6]);
    $display("B anchor out of range: %0d", b_out_of_range);
    $display("same-address distances: 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d", distance_count[1], distance_count[2], distance_count[3], distance_count[4], distance_count[5]);
    $display("tiles out %0d", tiles_out);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd50_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
