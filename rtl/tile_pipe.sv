// ============================================================================
// tile_pipe.sv : tile pipeline from input register to output register
// ============================================================================

module tile_pipe (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // issue
  input  logic          lookup_valid,
  input  logic          issue_valid,
  input  logic [23:0]   issue_addr,
  input  logic          issue_op,
  input  logic [3:0]    issue_clear_index,
  input  logic          issue_way,
  input  logic [1:0]    issue_mode,
  input  logic [31:0]   issue_cover,
  input  logic [767:0]  issue_depth,

  // entry SRAM access
  output logic          entry_read,
  output logic [7:0]    entry_read_set,
  output logic          entry_read_way,
  input  logic [255:0]  entry_read_data,
  output logic          entry_write,
  output logic [7:0]    entry_write_set,
  output logic          entry_write_way,
  output logic [255:0]  entry_write_data,
  input  logic [383:0]  clear_values,
  output logic          pipe_busy,

  // east output
  output logic          out_valid,
  output logic          out_half,
  output logic [23:0]   out_addr,
  output logic          out_spill,
  output logic [1:0]    out_state,
  output logic [3:0]    out_clear_index,
  output logic [75:0]   out_plane0,
  output logic [75:0]   out_plane1,
  output logic [63:0]   out_select,
  output logic [767:0]  out_depth,
  output logic [95:0]   out_byte_mask
);

  typedef struct packed {
    logic [23:0] addr;
    logic        way;
    logic        op;
    logic [3:0]  clear_index;
    logic [1:0]  mode;
  } tile_t;

  // ==========================================================================
  // Stage valid bits
  // ==========================================================================

  // A tile fills two consecutive cycles of every stage, H0 then H1. Each
  // stage has a half group, loaded with both halves. Fields of the whole tile
  // are loaded with H0 alone and held for two cycles, so they are registered
  // only every other stage, where a stage needs them.
  logic in_valid_q;
  logic lk_valid_q;
  logic pc_valid_q;
  logic dec_valid_q;
  logic mrg_valid_q;
  logic pair_valid_q;
  logic pd_valid_q;
  logic fpc_valid_q;
  logic evl_valid_q;
  logic gather_valid_q;
  logic fit_valid_q;
  logic out_valid_q;
  logic hold_valid_q;

  logic in_half_q;
  logic lk_half_q;
  logic pc_half_q;
  logic dec_half_q;
  logic mrg_half_q;
  logic pair_half_q;
  logic pd_half_q;
  logic fpc_half_q;
  logic evl_half_q;
  logic gather_half_q;
  logic fit_half_q;
  logic out_half_q;

  logic in_load;

  assign in_load = issue_valid | (in_valid_q & ~in_half_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q     <= 1'b0;
      lk_valid_q     <= 1'b0;
      pc_valid_q     <= 1'b0;
      dec_valid_q    <= 1'b0;
      mrg_valid_q    <= 1'b0;
      pair_valid_q   <= 1'b0;
      pd_valid_q     <= 1'b0;
      fpc_valid_q    <= 1'b0;
      evl_valid_q    <= 1'b0;
      gather_valid_q <= 1'b0;
      fit_valid_q    <= 1'b0;
      out_valid_q    <= 1'b0;
      hold_valid_q   <= 1'b0;
    end else begin
      in_valid_q     <= in_load;
      lk_valid_q     <= in_valid_q;
      pc_valid_q     <= lk_valid_q;
      dec_valid_q    <= pc_valid_q;
      mrg_valid_q    <= dec_valid_q;
      pair_valid_q   <= mrg_valid_q;
      pd_valid_q     <= pair_valid_q;
      fpc_valid_q    <= pd_valid_q;
      evl_valid_q    <= fpc_valid_q;
      gather_valid_q <= evl_valid_q;
      fit_valid_q    <= gather_valid_q;
      out_valid_q    <= fit_valid_q;
      hold_valid_q   <= out_valid_q;
    end
  end

  assign pipe_busy = in_valid_q | lk_valid_q | pc_valid_q | dec_valid_q
                   | mrg_valid_q | pair_valid_q | pd_valid_q | fpc_valid_q
                   | evl_valid_q | gather_valid_q | fit_valid_q | out_valid_q
                   | hold_valid_q;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic in_clk;
  logic lk_clk;
  logic pc_clk;
  logic dec_clk;
  logic mrg_clk;
  logic pair_clk;
  logic pd_clk;
  logic fpc_clk;
  logic evl_clk;
  logic gather_clk;
  logic fit_clk;
  logic out_clk;
  logic hold_clk;

  logic in_tile_clk;
  logic pc_tile_clk;
  logic dec_tile_clk;
  logic mrg_tile_clk;
  logic pd_tile_clk;
  logic fpc_tile_clk;
  logic evl_tile_clk;
  logic gather_tile_clk;
  logic fit_tile_clk;
  logic out_tile_clk;
  logic hold_load;

  // Stage classes. Each class gate is open whenever one of its stage gates
  // may be: issue_valid implies lookup_valid, and every other stage gate
  // opens on the valid flag of the stage before it.
  logic front_clk;
  logic back_clk;
  logic front_on;
  logic back_on;

  assign front_on = lookup_valid | in_valid_q | lk_valid_q | pc_valid_q | dec_valid_q | mrg_valid_q | pair_valid_q;
  assign back_on  = pd_valid_q | fpc_valid_q | evl_valid_q | gather_valid_q | fit_valid_q | out_valid_q;

  clock_gate u_front_gate (.clk(clk), .enable(front_on), .test_enable(scan_en), .gated_clk(front_clk));
  clock_gate u_back_gate  (.clk(clk), .enable(back_on),  .test_enable(scan_en), .gated_clk(back_clk));

  // half groups
  clock_gate u_in_gate     (.clk(front_clk), .enable(in_load),        .test_enable(scan_en), .gated_clk(in_clk));
  clock_gate u_lk_gate     (.clk(front_clk), .enable(in_valid_q),     .test_enable(scan_en), .gated_clk(lk_clk));
  clock_gate u_pc_gate     (.clk(front_clk), .enable(lk_valid_q),     .test_enable(scan_en), .gated_clk(pc_clk));
  clock_gate u_dec_gate    (.clk(front_clk), .enable(pc_valid_q),     .test_enable(scan_en), .gated_clk(dec_clk));
  clock_gate u_mrg_gate    (.clk(front_clk), .enable(dec_valid_q),    .test_enable(scan_en), .gated_clk(mrg_clk));
  clock_gate u_pair_gate   (.clk(front_clk), .enable(mrg_valid_q),    .test_enable(scan_en), .gated_clk(pair_clk));
  clock_gate u_pd_gate     (.clk(front_clk), .enable(pair_valid_q),   .test_enable(scan_en), .gated_clk(pd_clk));
  clock_gate u_fpc_gate    (.clk(back_clk),  .enable(pd_valid_q),     .test_enable(scan_en), .gated_clk(fpc_clk));
  clock_gate u_evl_gate    (.clk(back_clk),  .enable(fpc_valid_q),    .test_enable(scan_en), .gated_clk(evl_clk));
  clock_gate u_gather_gate (.clk(back_clk),  .enable(evl_valid_q),    .test_enable(scan_en), .gated_clk(gather_clk));
  clock_gate u_fit_gate    (.clk(back_clk),  .enable(gather_valid_q), .test_enable(scan_en), .gated_clk(fit_clk));
  clock_gate u_out_gate    (.clk(back_clk),  .enable(fit_valid_q),    .test_enable(scan_en), .gated_clk(out_clk));
  clock_gate u_hold_gate   (.clk(back_clk),  .enable(hold_load),      .test_enable(scan_en), .gated_clk(hold_clk));

  // tile groups
  clock_gate u_in_tile_gate     (.clk(front_clk), .enable(issue_valid),                     .test_enable(scan_en), .gated_clk(in_tile_clk));
  clock_gate u_pc_tile_gate     (.clk(front_clk), .enable(lk_valid_q & ~lk_half_q),         .test_enable(scan_en), .gated_clk(pc_tile_clk));
  clock_gate u_dec_tile_gate    (.clk(front_clk), .enable(pc_valid_q & ~pc_half_q),         .test_enable(scan_en), .gated_clk(dec_tile_clk));
  clock_gate u_mrg_tile_gate    (.clk(front_clk), .enable(dec_valid_q & ~dec_half_q),       .test_enable(scan_en), .gated_clk(mrg_tile_clk));
  clock_gate u_pd_tile_gate     (.clk(front_clk), .enable(pair_valid_q & ~pair_half_q),     .test_enable(scan_en), .gated_clk(pd_tile_clk));
  clock_gate u_fpc_tile_gate    (.clk(back_clk),  .enable(pd_valid_q & ~pd_half_q),         .test_enable(scan_en), .gated_clk(fpc_tile_clk));
  clock_gate u_evl_tile_gate    (.clk(back_clk),  .enable(fpc_valid_q & ~fpc_half_q),       .test_enable(scan_en), .gated_clk(evl_tile_clk));
  clock_gate u_gather_tile_gate (.clk(back_clk),  .enable(evl_valid_q & ~evl_half_q),       .test_enable(scan_en), .gated_clk(gather_tile_clk));
  clock_gate u_fit_tile_gate    (.clk(back_clk),  .enable(gather_valid_q & ~gather_half_q), .test_enable(scan_en), .gated_clk(fit_tile_clk));
  clock_gate u_out_tile_gate    (.clk(back_clk),  .enable(fit_valid_q & ~fit_half_q),       .test_enable(scan_en), .gated_clk(out_tile_clk));

  // ==========================================================================
  // IN: input register, entry read
  // ==========================================================================

  logic [767:0] in_depth_q;
  logic [31:0]  in_cover_q;
  tile_t        in_tile_q;

  always_ff @(posedge in_clk) begin
    in_half_q  <= ~issue_valid;
    in_depth_q <= issue_depth;
    in_cover_q <= issue_cover;
  end

  always_ff @(posedge in_tile_clk) begin
    in_tile_q.addr        <= issue_addr;
    in_tile_q.way         <= issue_way;
    in_tile_q.op          <= issue_op;
    in_tile_q.clear_index <= issue_clear_index;
    in_tile_q.mode        <= issue_mode;
  end

  assign entry_read     = in_valid_q & ~in_half_q;
  assign entry_read_set = in_tile_q.addr[7:0];
  assign entry_read_way = in_tile_q.way;

  // ==========================================================================
  // LK: entry select, clear value, forwarding match
  // ==========================================================================

  // An older tile of the same entry d slots ahead is found at LK and serves
  // this tile as follows, in the stages of this tile's H0.
  //
  //   d   found in   samples at MRG from   result state taken between
  //   1   DEC        PD                    GATHER to FIT
  //   2   PAIR       EVL                   FPC to EVL
  //   3   FPC        FIT                   PAIR to PD
  //   4   GATHER     HOLD                  DEC to MRG
  //   5   OUT        new entry at LK       new entry at LK
  //
  // Rows 1 to 4 are for an older write. The youngest older tile wins; when it
  // is a clear, this tile takes the clear's entry at LK, as in row 5.

  logic [767:0] lk_depth_q;
  logic [31:0]  lk_cover_q;

  // A clear ignores coverage, so it is dropped here for both halves.
  always_ff @(posedge lk_clk) begin
    lk_half_q  <= in_half_q;
    lk_depth_q <= in_depth_q;
    lk_cover_q <= in_cover_q & {32{~in_tile_q.op}};
  end

  // Older tiles of the same entry, one to five slots ahead, have their H0 in
  // DEC, PAIR, FPC, GATHER and OUT. Their tile fields are in the PC, MRG, PD
  // and EVL registers, which hold them through the following stage.
  tile_t       pc_tile_q;
  tile_t       mrg_tile_q;
  tile_t       pd_tile_q;
  tile_t       evl_tile_q;
  logic [23:0] out_addr_q;
  logic        out_way_q;
  logic [5:1]  lk_match;

  assign lk_match[1] = dec_valid_q & ~dec_half_q
                     & (pc_tile_q.addr[7:0] == in_tile_q.addr[7:0]) & (pc_tile_q.way == in_tile_q.way);
  assign lk_match[2] = pair_valid_q & ~pair_half_q
                     & (mrg_tile_q.addr[7:0] == in_tile_q.addr[7:0]) & (mrg_tile_q.way == in_tile_q.way);
  assign lk_match[3] = fpc_valid_q & ~fpc_half_q
                     & (pd_tile_q.addr[7:0] == in_tile_q.addr[7:0]) & (pd_tile_q.way == in_tile_q.way);
  assign lk_match[4] = gather_valid_q & ~gather_half_q
                     & (evl_tile_q.addr[7:0] == in_tile_q.addr[7:0]) & (evl_tile_q.way == in_tile_q.way);
  assign lk_match[5] = out_valid_q & ~out_half_q
                     & (out_addr_q[7:0] == in_tile_q.addr[7:0]) & (out_way_q == in_tile_q.way);

  // The tile five slots ahead is writing its entry in this cycle, after this
  // tile read the SRAM, so its new entry replaces the word read.
  logic [221:0] out_entry;
  logic [221:0] lk_entry;
  logic [3:0]   lk_clear_index;
  logic [23:0]  lk_clear_value;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] lk_entry_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // A clear's result is its entry, state 0 and a clear index, and not the
  // clear value that it looked up. When the youngest older tile of the same
  // entry one to four slots ahead is a clear, this tile takes that entry in
  // place of the samples of forwarding and looks the clear value up here, as
  // for an entry read from the SRAM, so that a CLEAR_VALUE write completed
  // between the two tiles is seen.
  //
  // The older tiles hold the same stage registers one cycle earlier, while
  // this tile's H0 is in IN: their H0 is then in PC, MRG, PD and EVL. The
  // match, and the index that this tile looks up when it does not take the
  // SRAM word, are found there and registered, so that at LK the SRAM to
  // clear-value path keeps one 2:1 mux, selected by a register, ahead of the
  // lookup, as for a clear's own index.
  logic [4:1]   in_match;
  logic         in_older_clear;
  logic [3:0]   in_older_index;
  logic         lk_older_clear;
  logic         lk_index_held;
  logic [3:0]   lk_held_index;

  assign in_match[1] = pc_valid_q & ~pc_half_q
                     & (pc_tile_q.addr[7:0] == in_tile_q.addr[7:0]) & (pc_tile_q.way == in_tile_q.way);
  assign in_match[2] = mrg_valid_q & ~mrg_half_q
                     & (mrg_tile_q.addr[7:0] == in_tile_q.addr[7:0]) & (mrg_tile_q.way == in_tile_q.way);
  assign in_match[3] = pd_valid_q & ~pd_half_q
                     & (pd_tile_q.addr[7:0] == in_tile_q.addr[7:0]) & (pd_tile_q.way == in_tile_q.way);
  assign in_match[4] = evl_valid_q & ~evl_half_q
                     & (evl_tile_q.addr[7:0] == in_tile_q.addr[7:0]) & (evl_tile_q.way == in_tile_q.way);

  always_comb begin
    in_older_clear = 1'b0;
    in_older_index = evl_tile_q.clear_index;
    if (in_match[1]) begin
      in_older_clear = pc_tile_q.op;
      in_older_index = pc_tile_q.clear_index;
    end else if (in_match[2]) begin
      in_older_clear = mrg_tile_q.op;
      in_older_index = mrg_tile_q.clear_index;
    end else if (in_match[3]) begin
      in_older_clear = pd_tile_q.op;
      in_older_index = pd_tile_q.clear_index;
    end else if (in_match[4]) begin
      in_older_clear = evl_tile_q.op;
    end
  end

  // Loaded with both halves; the values loaded with H0 are used at LK.
  always_ff @(posedge lk_clk) begin
    lk_older_clear <= in_older_clear;
    lk_index_held  <= in_tile_q.op | in_older_clear;
    lk_held_index  <= in_tile_q.op ? in_tile_q.clear_index : in_older_index;
  end

  assign lk_entry_word  = entry_read_data;
  assign lk_entry       = lk_match[5] ? out_entry : lk_entry_word[221:0];
  assign lk_clear_index = lk_index_held ? lk_held_index : lk_entry[5:2];
  assign lk_clear_value = clear_values[24*lk_clear_index +: 24];

  // ==========================================================================
  // PC: decode precompute
  // ==========================================================================

  logic [767:0] pc_depth_q;
  logic [31:0]  pc_cover_q;
  logic [4:1]   pc_forward_q;
  logic         pc_prev_spill_q;
  logic [1:0]   pc_state_q;
  logic [23:0]  pc_clear_q;
  logic [75:0]  pc_plane0_q;
  logic [75:0]  pc_plane1_q;
  logic [63:0]  pc_select_q;

  always_ff @(posedge pc_clk) begin
    pc_half_q  <= lk_half_q;
    pc_depth_q <= lk_depth_q;
    pc_cover_q <= lk_cover_q;
  end

  // A clear decodes as state 0 with its own clear index, and a tile behind an
  // older clear as state 0 with that clear's index. Neither takes anything by
  // forwarding, and the entry of a clear is not a spill.
  always_ff @(posedge pc_tile_clk) begin
    pc_tile_q       <= in_tile_q;
    pc_forward_q    <= lk_match[4:1] & {4{~lk_index_held}};
    pc_prev_spill_q <= (lk_entry[1:0] == 2'd3) & ~lk_older_clear;
    pc_state_q      <= lk_entry[1:0] & {2{~lk_index_held}};
    pc_clear_q      <= lk_clear_value;
    pc_plane0_q     <= lk_entry[81:6];
    pc_plane1_q     <= lk_entry[157:82];
    pc_select_q     <= lk_entry[221:158];
  end

  logic [1:0][3:0][25:0] pc_row;
  logic [1:0][3:0][25:0] dec_row_q;
  logic [1:0][3:0][25:0] pc_column;

  plane_terms #(.WIDTH(26)) u_decode_terms_0 (
    .half      (pc_half_q),
    .base      ({pc_plane0_q[23:0], 2'b10}),
    .dx        (pc_plane0_q[49:24]),
    .dy        (pc_plane0_q[75:50]),
    .first_row (dec_row_q[0]),
    .row       (pc_row[0]),
    .column    (pc_column[0])
  );

  plane_terms #(.WIDTH(26)) u_decode_terms_1 (
    .half      (pc_half_q),
    .base      ({pc_plane1_q[23:0], 2'b10}),
    .dx        (pc_plane1_q[49:24]),
    .dy        (pc_plane1_q[75:50]),
    .first_row (dec_row_q[1]),
    .row       (pc_row[1]),
    .column    (pc_column[1])
  );

  // ==========================================================================
  // DEC: 32 decode lanes, covered samples taken
  // ==========================================================================

  logic [767:0]          dec_depth_q;
  logic [31:0]           dec_cover_q;
  logic [31:0]           dec_select_q;
  logic [1:0][3:0][25:0] dec_column_q;
  logic                  dec_use_plane_q;
  logic [23:0]           dec_fill_q;

  always_ff @(posedge dec_clk) begin
    dec_half_q   <= pc_half_q;
    dec_depth_q  <= pc_depth_q;
    dec_cover_q  <= pc_cover_q;
    dec_select_q <= (pc_half_q ? pc_select_q[63:32] : pc_select_q[31:0]) & {32{pc_state_q == 2'd2}};
  end

  // A lane reads plane 0's terms only in states one and two planes, and plane
  // 1's only in state two planes, so each pair loads only then. The H1 rows
  // are made from the H0 rows of the same tile, which the same state loaded.
  logic dec_plane_0_clk;
  logic dec_plane_1_clk;

  clock_gate u_dec_plane_0_gate (
    .clk         (front_clk),
    .enable      (pc_valid_q & ((pc_state_q == 2'd1) | (pc_state_q == 2'd2))),
    .test_enable (scan_en),
    .gated_clk   (dec_plane_0_clk)
  );

  clock_gate u_dec_plane_1_gate (
    .clk         (front_clk),
    .enable      (pc_valid_q & (pc_state_q == 2'd2)),
    .test_enable (scan_en),
    .gated_clk   (dec_plane_1_clk)
  );

  logic [3:0][25:0] dec_row_0_q;
  logic [3:0][25:0] dec_row_1_q;
  logic [3:0][25:0] dec_column_0_q;
  logic [3:0][25:0] dec_column_1_q;

  always_ff @(posedge dec_plane_0_clk) begin
    dec_row_0_q    <= pc_row[0];
    dec_column_0_q <= pc_column[0];
  end

  always_ff @(posedge dec_plane_1_clk) begin
    dec_row_1_q    <= pc_row[1];
    dec_column_1_q <= pc_column[1];
  end

  assign dec_row_q    = {dec_row_1_q, dec_row_0_q};
  assign dec_column_q = {dec_column_1_q, dec_column_0_q};

  always_ff @(posedge dec_tile_clk) begin
    dec_use_plane_q <= pc_state_q[0] ^ pc_state_q[1];
    dec_fill_q      <= pc_clear_q & {24{pc_state_q == 2'd0}};
  end

  logic [1:0][7:0][25:0] dec_column;
  logic [767:0]          dec_merged;

  for (genvar p = 0; p < 2; p++) begin : g_decode_column
    assign dec_column[p][0] = '0;
    assign dec_column[p][1] = dec_column_q[p][0];
    assign dec_column[p][2] = {dec_column_q[p][0][24:0], 1'b0};
    assign dec_column[p][3] = dec_column_q[p][1];
    assign dec_column[p][4] = {dec_column_q[p][0][23:0], 2'b00};
    assign dec_column[p][5] = dec_column_q[p][2];
    assign dec_column[p][6] = {dec_column_q[p][1][24:0], 1'b0};
    assign dec_column[p][7] = dec_column_q[p][3];
  end

  for (genvar i = 0; i < 32; i++) begin : g_decode
    decode_lane u_lane (
      .row_a     (dec_row_q[0][i/8]),
      .column_a  (dec_column[0][i%8]),
      .row_b     (dec_row_q[1][i/8]),
      .column_b  (dec_column[1][i%8]),
      .select    (dec_select_q[i]),
      .use_plane (dec_use_plane_q),
      .fill      (dec_fill_q),
      .covered   (dec_cover_q[i]),
      .depth     (dec_depth_q[24*i +: 24]),
      .merged    (dec_merged[24*i +: 24])
    );
  end

  // ==========================================================================
  // MRG: forwarded samples of an older tile
  // ==========================================================================

  logic [767:0] mrg_depth_q;
  logic [31:0]  mrg_cover_q;
  logic [3:1]   mrg_forward_q;
  logic         mrg_prev_spill_q;
  logic         out_spill_q;

  always_ff @(posedge mrg_clk) begin
    mrg_half_q  <= dec_half_q;
    mrg_depth_q <= dec_merged;
    mrg_cover_q <= dec_cover_q;
  end

  // The result state of the tile four slots ahead is in the output register
  // while this tile's H0 leaves DEC, and so on for three, two and one slots.
  logic mrg_forward_4_q;

  always_ff @(posedge mrg_tile_clk) begin
    mrg_tile_q       <= pc_tile_q;
    mrg_forward_q    <= pc_forward_q[3:1];
    mrg_forward_4_q  <= pc_forward_q[4];
    mrg_prev_spill_q <= pc_forward_q[4] ? out_spill_q : pc_prev_spill_q;
  end

  // One westbound bus per sample. Each source column puts its half on the bus
  // under its select, and the youngest older tile, nearest to MRG, wins.
  logic [767:0] pd_depth_q;
  logic [767:0] evl_depth_q;
  logic [767:0] fit_depth_q;
  logic [767:0] hold_depth_q;
  logic [767:0] mrg_merged;

  // The selects are held in one copy for each group of eight samples. A
  // single select register reached all 768 lanes through a three-level
  // buffer tree and set the worst setup path of the routed layout (run
  // eco_reroute). keep stops synthesis from merging the copies again.
  for (genvar g = 0; g < 4; g++) begin : g_select
    logic [3:1] forward_q;
    logic       forward_any_q;

    (* keep *) always_ff @(posedge mrg_tile_clk) begin
      forward_q     <= pc_forward_q[3:1];
      forward_any_q <= |pc_forward_q;
    end

    for (genvar i = 8*g; i < 8*g + 8; i++) begin : g_merge
      logic [23:0] bus_3;
      logic [23:0] bus_2;
      logic [23:0] bus_1;

      assign bus_3 = forward_q[3] ? fit_depth_q[24*i +: 24] : hold_depth_q[24*i +: 24];
      assign bus_2 = forward_q[2] ? evl_depth_q[24*i +: 24] : bus_3;
      assign bus_1 = forward_q[1] ? pd_depth_q[24*i +: 24] : bus_2;
      assign mrg_merged[24*i +: 24] = (forward_any_q & ~mrg_cover_q[i]) ? bus_1 : mrg_depth_q[24*i +: 24];
    end
  end

  // ==========================================================================
  // PAIR: merged H0 waits for H1
  // ==========================================================================

  logic [767:0] pair_depth_q;
  logic [31:0]  pair_cover_q;

  always_ff @(posedge pair_clk) begin
    pair_half_q  <= mrg_half_q;
    pair_depth_q <= mrg_merged;
    pair_cover_q <= mrg_cover_q;
  end

  // ==========================================================================
  // PD: plane derivation, H0 in PD and H1 in PAIR
  // ==========================================================================

  logic [31:0] pd_cover_q;
  logic [2:1]  pd_forward_q;
  logic        pd_prev_spill_q;

  always_ff @(posedge pd_clk) begin
    pd_half_q  <= pair_half_q;
    pd_depth_q <= pair_depth_q;
    pd_cover_q <= pair_cover_q;
  end

  always_ff @(posedge pd_tile_clk) begin
    pd_tile_q       <= mrg_tile_q;
    pd_forward_q    <= mrg_forward_q[2:1];
    pd_prev_spill_q <= mrg_forward_q[3] ? out_spill_q : mrg_prev_spill_q;
  end

  logic [75:0] pd_plane_a;
  logic [75:0] pd_plane_b;

  // s(x,y) of H0 is sample 8y + x of PD, of H1 sample 8(y - 4) + x of PAIR
  plane_derive u_plane_derive (
    .s00     (pd_depth_q[24*0 +: 24]),
    .s40     (pd_depth_q[24*4 +: 24]),
    .s73     (pd_depth_q[24*31 +: 24]),
    .s04     (pair_depth_q[24*0 +: 24]),
    .s37     (pair_depth_q[24*27 +: 24]),
    .s77     (pair_depth_q[24*31 +: 24]),
    .plane_a (pd_plane_a),
    .plane_b (pd_plane_b)
  );

  // ==========================================================================
  // FPC: fitter precompute for both candidates
  // ==========================================================================

  logic [767:0] fpc_depth_q;
  logic [31:0]  fpc_cover_q;
  logic [75:0]  fpc_plane_a_q;
  logic [75:0]  fpc_plane_b_q;

  always_ff @(posedge fpc_clk) begin
    fpc_half_q  <= pd_half_q;
    fpc_depth_q <= pd_depth_q;
    fpc_cover_q <= pd_cover_q;
  end

  always_ff @(posedge fpc_tile_clk) begin
    fpc_plane_a_q <= pd_plane_a;
    fpc_plane_b_q <= pd_plane_b;
  end

  logic [1:0][3:0][29:0] fpc_row;
  logic [1:0][3:0][29:0] evl_row_q;
  logic [1:0][3:0][29:0] fpc_column;

  plane_terms #(.WIDTH(30)) u_fit_terms_a (
    .half      (fpc_half_q),
    .base      ({4'd0, fpc_plane_a_q[23:0], 2'b10}),
    .dx        ({{4{fpc_plane_a_q[49]}}, fpc_plane_a_q[49:24]}),
    .dy        ({{4{fpc_plane_a_q[75]}}, fpc_plane_a_q[75:50]}),
    .first_row (evl_row_q[0]),
    .row       (fpc_row[0]),
    .column    (fpc_column[0])
  );

  plane_terms #(.WIDTH(30)) u_fit_terms_b (
    .half      (fpc_half_q),
    .base      ({4'd0, fpc_plane_b_q[23:0], 2'b10}),
    .dx        ({{4{fpc_plane_b_q[49]}}, fpc_plane_b_q[49:24]}),
    .dy        ({{4{fpc_plane_b_q[75]}}, fpc_plane_b_q[75:50]}),
    .first_row (evl_row_q[1]),
    .row       (fpc_row[1]),
    .column    (fpc_column[1])
  );

  // ==========================================================================
  // EVL: 64 lanes, both candidates on a half
  // ==========================================================================

  logic [31:0]           evl_cover_q;
  logic                  evl_forward_q;
  logic                  evl_prev_spill_q;
  logic [1:0][3:0][29:0] evl_column_q;

  always_ff @(posedge evl_clk) begin
    evl_half_q   <= fpc_half_q;
    evl_depth_q  <= fpc_depth_q;
    evl_cover_q  <= fpc_cover_q;
    evl_row_q    <= fpc_row;
    evl_column_q <= fpc_column;
  end

  always_ff @(posedge evl_tile_clk) begin
    evl_tile_q       <= pd_tile_q;
    evl_forward_q    <= pd_forward_q[1];
    evl_prev_spill_q <= pd_forward_q[2] ? out_spill_q : pd_prev_spill_q;
  end

  logic [1:0][7:0][29:0] evl_column;
  logic [31:0]           evl_match_a;
  logic [31:0]           evl_match_b;

  for (genvar p = 0; p < 2; p++) begin : g_fit_column
    assign evl_column[p][0] = '0;
    assign evl_column[p][1] = evl_column_q[p][0];
    assign evl_column[p][2] = {evl_column_q[p][0][28:0], 1'b0};
    assign evl_column[p][3] = evl_column_q[p][1];
    assign evl_column[p][4] = {evl_column_q[p][0][27:0], 2'b00};
    assign evl_column[p][5] = evl_column_q[p][2];
    assign evl_column[p][6] = {evl_column_q[p][1][28:0], 1'b0};
    assign evl_column[p][7] = evl_column_q[p][3];
  end

  for (genvar i = 0; i < 32; i++) begin : g_fit
    fit_lane u_lane (
      .row_a    (evl_row_q[0][i/8]),
      .column_a (evl_column[0][i%8]),
      .row_b    (evl_row_q[1][i/8]),
      .column_b (evl_column[1][i%8]),
      .sample   (evl_depth_q[24*i +: 24]),
      .match_a  (evl_match_a[i]),
      .match_b  (evl_match_b[i])
    );
  end

  // ==========================================================================
  // GATHER: match bits of H0, then of H1
  // ==========================================================================

  logic [767:0] gather_depth_q;
  logic [31:0]  gather_cover_q;
  logic [31:0]  gather_match_a_q;
  logic [31:0]  gather_match_b_q;
  logic [75:0]  gather_plane_a_q;
  logic [75:0]  gather_plane_b_q;

  always_ff @(posedge gather_clk) begin
    gather_half_q    <= evl_half_q;
    gather_depth_q   <= evl_depth_q;
    gather_cover_q   <= evl_cover_q;
    gather_match_a_q <= evl_match_a;
    gather_match_b_q <= evl_match_b;
  end

  // The candidate planes skip EVL: FPC holds them until this tile's H0 leaves
  // EVL, and GATHER holds them through FIT.
  always_ff @(posedge gather_tile_clk) begin
    gather_plane_a_q <= fpc_plane_a_q;
    gather_plane_b_q <= fpc_plane_b_q;
  end

  // ==========================================================================
  // FIT: fit or spill, H0 in FIT and H1 in GATHER
  // ==========================================================================

  logic [31:0] fit_cover_q;
  logic [31:0] fit_match_a_q;
  logic [31:0] fit_match_b_q;
  tile_t       fit_tile_q;
  logic        fit_prev_spill_q;

  always_ff @(posedge fit_clk) begin
    fit_half_q    <= gather_half_q;
    fit_depth_q   <= gather_depth_q;
    fit_cover_q   <= gather_cover_q;
    fit_match_a_q <= gather_match_a_q;
    fit_match_b_q <= gather_match_b_q;
  end

  always_ff @(posedge fit_tile_clk) begin
    fit_tile_q       <= evl_tile_q;
    fit_prev_spill_q <= evl_forward_q ? out_spill_q : evl_prev_spill_q;
  end

  logic [1:0]  fit_state;
  logic [3:0]  fit_clear_index;
  logic [75:0] fit_plane0;
  logic [75:0] fit_plane1;
  logic [63:0] fit_select;
  logic        fit_spill;
  logic        fit_partial;

  fit_decide u_fit_decide (
    .match_a         ({gather_match_a_q, fit_match_a_q}),
    .match_b         ({gather_match_b_q, fit_match_b_q}),
    .covered         ({gather_cover_q, fit_cover_q}),
    .clear           (fit_tile_q.op),
    .clear_index     (fit_tile_q.clear_index),
    .mode            (fit_tile_q.mode),
    .prev_spill      (fit_prev_spill_q),
    .plane_a         (gather_plane_a_q),
    .plane_b         (gather_plane_b_q),
    .state           (fit_state),
    .new_clear_index (fit_clear_index),
    .plane0          (fit_plane0),
    .plane1          (fit_plane1),
    .select          (fit_select),
    .spill           (fit_spill),
    .partial         (fit_partial)
  );

  // Byte mask of the beat: the H0 beat takes the new decision, the H1 beat
  // the one already in the output register.
  logic        out_partial_q;
  logic        mask_spill;
  logic        mask_partial;
  logic [95:0] fit_byte_mask;

  assign mask_spill   = fit_half_q ? out_spill_q : fit_spill;
  assign mask_partial = fit_half_q ? out_partial_q : fit_partial;

  for (genvar i = 0; i < 32; i++) begin : g_byte_mask
    assign fit_byte_mask[3*i +: 3] = {3{mask_spill & (~mask_partial | fit_cover_q[i])}};
  end

  // ==========================================================================
  // OUT: output register, entry write
  // ==========================================================================

  logic [767:0] out_depth_q;
  logic [95:0]  out_byte_mask_q;
  logic [1:0]   out_state_q;
  logic [3:0]   out_clear_index_q;
  logic [75:0]  out_plane0_q;
  logic [75:0]  out_plane1_q;
  logic [63:0]  out_select_q;

  always_ff @(posedge out_clk) begin
    out_half_q      <= fit_half_q;
    out_depth_q     <= fit_depth_q;
    out_byte_mask_q <= fit_byte_mask;
  end

  always_ff @(posedge out_tile_clk) begin
    out_addr_q        <= fit_tile_q.addr;
    out_way_q         <= fit_tile_q.way;
    out_spill_q       <= fit_spill;
    out_partial_q     <= fit_partial;
    out_state_q       <= fit_state;
    out_clear_index_q <= fit_clear_index;
    out_plane0_q      <= fit_plane0;
    out_plane1_q      <= fit_plane1;
    out_select_q      <= fit_select;
  end

  assign out_valid       = out_valid_q;
  assign out_half        = out_half_q;
  assign out_addr        = out_addr_q;
  assign out_spill       = out_spill_q;
  assign out_state       = out_state_q;
  assign out_clear_index = out_clear_index_q;
  assign out_plane0      = out_plane0_q;
  assign out_plane1      = out_plane1_q;
  assign out_select      = out_select_q;
  assign out_depth       = out_depth_q;
  assign out_byte_mask   = out_byte_mask_q;

  assign out_entry = {out_select_q, out_plane1_q, out_plane0_q, out_clear_index_q, out_state_q};

  assign entry_write      = out_valid_q & ~out_half_q;
  assign entry_write_set  = out_addr_q[7:0];
  assign entry_write_way  = out_way_q;
  assign entry_write_data = {34'd0, out_entry};

  // ==========================================================================
  // HOLD: each half one more cycle, source at four slots
  // ==========================================================================

  // HOLD is read only by a tile that takes forwarded samples from four slots
  // ahead. Its H0 is in DEC when the older H0 leaves OUT, and in MRG when the
  // older H1 does.
  assign hold_load = out_valid_q & ((dec_valid_q & ~dec_half_q & pc_forward_q[4])
                   | (mrg_valid_q & ~mrg_half_q & mrg_forward_4_q));

  always_ff @(posedge hold_clk) begin
    hold_depth_q <= out_depth_q;
  end

endmodule
