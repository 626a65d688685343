// ============================================================================
// ingress.sv : west link, skid buffer, tag lookup and issue
// ============================================================================

module ingress (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          in_valid,
  output logic          in_ready,
  input  logic          in_half,
  input  logic          in_op,
  input  logic [3:0]    in_clear_index,
  input  logic [23:0]   in_addr,
  input  logic [31:0]   in_cover,
  input  logic [767:0]  in_depth,

  input  logic [1:0]    mode,
  input  logic          lookup_enable,

  output logic          lookup_valid,
  output logic          issue_valid,
  output logic [23:0]   issue_addr,
  output logic          issue_op,
  output logic [3:0]    issue_clear_index,
  output logic          issue_way,
  output logic [1:0]    issue_mode,
  output logic [31:0]   issue_cover,
  output logic [767:0]  issue_depth,

  output logic          miss,
  output logic [23:0]   miss_addr,
  output logic [36:0]   miss_tag_word,

  output logic          tag_enable,
  output logic          tag_write,
  output logic [7:0]    tag_address,
  output logic [36:0]   tag_write_data,
  input  logic [36:0]   tag_read_data
);

  // ==========================================================================
  // Slot phase
  // ==========================================================================

  logic write_slot;

  // Even cycles are read slots and odd cycles write slots. An H0 is taken at
  // the edge that starts an even cycle, an H1 at the edge that starts an odd one.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= !write_slot;
    end
  end

  // ==========================================================================
  // Buffer state
  // ==========================================================================

  logic [1:0] occupied;
  logic [1:0] complete;
  logic       head;
  logic       tail;
  logic       expecting_h1;

  logic       h0_accept;
  logic       h1_accept;

  assign h0_accept = write_slot && in_ready && in_valid && !in_half;
  assign h1_accept = !write_slot && in_ready && in_valid && in_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= 2'b00;
      complete <= 2'b00;
      head <= 1'b0;
      tail <= 1'b0;
      expecting_h1 <= 1'b0;
    end else begin
      if (h0_accept) begin
        occupied[tail] <= 1'b1;
        complete[tail] <= 1'b0;
        tail <= !tail;
        expecting_h1 <= 1'b1;
      end
      if (h1_accept) begin
        complete[!tail] <= 1'b1;
        expecting_h1 <= 1'b0;
      end
      if (issue_valid) begin
        occupied[head] <= 1'b0;
        head <= !head;
      end
    end
  end

  // ==========================================================================
  // West link ready
  // ==========================================================================

  // in_ready for an H0 edge is decided in the read slot two edges before it,
  // while the head's tag is still being read. The head is assumed to hit only
  // when it was accepted at the edge just passed, or when its last lookup hit
  // and no miss or flush has run since. A head held behind a miss or a flush
  // may miss again on its repeated lookup, so in_ready stays low until it
  // issues and a stall never splits into two runs.
  logic ready_for_h0;
  logic ready_for_h1;
  logic head_fresh;
  logic head_hit;
  logic hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_fresh <= 1'b0;
    end else if (write_slot) begin
      head_fresh <= h0_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_hit <= 1'b0;
    end else if (write_slot) begin
      head_hit <= lookup_valid && lookup_enable && hit && !issue_valid;
    end else begin
      head_hit <= head_hit && lookup_enable;
    end
  end

  assign ready_for_h0 = lookup_enable && !(expecting_h1 && !h1_accept) && ((occupied == 2'b00) || ((head_fresh || head_hit) && (occupied != 2'b11)));
  assign ready_for_h1 = expecting_h1 || h0_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else if (write_slot) begin
      in_ready <= ready_for_h1;
    end else begin
      in_ready <= ready_for_h0;
    end
  end

  // ==========================================================================
  // Half storage
  // ==========================================================================

  // Halves are written whenever the link is ready and valid. A half of the
  // wrong kind lands in a free slot and is never marked, which discards it.
  logic [1:0]   h0_load;
  logic [1:0]   h1_load;
  logic [1:0]   h0_clock;
  logic [1:0]   h1_clock;

  // Parent of the slot gates, open while the link is ready
  logic slot_clock;

  clock_gate slot_gate (
    .clk         (clk),
    .enable      (in_ready),
    .test_enable (scan_en),
    .gated_clk   (slot_clock)
  );

  for (genvar entry = 0; entry < 2; entry++) begin : slot
    assign h0_load[entry] = write_slot && in_ready && in_valid && (tail == 1'(entry));
    assign h1_load[entry] = !write_slot && in_ready && in_valid && (tail != 1'(entry));

    clock_gate h0_gate (
      .clk         (slot_clock),
      .enable      (h0_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (h0_clock[entry])
    );

    clock_gate h1_gate (
      .clk         (slot_clock),
      .enable      (h1_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (h1_clock[entry])
    );

    logic [23:0]  h0_addr;
    logic         h0_op;
    logic [3:0]   h0_clear_index;
    logic [31:0]  h0_cover;
    logic [767:0] h0_depth;
    logic [31:0]  h1_cover;
    logic [767:0] h1_depth;

    always_ff @(posedge h0_clock[entry]) begin
      h0_addr <= in_addr;
      h0_op <= in_op;
      h0_clear_index <= in_clear_index;
      h0_cover <= in_cover;
      h0_depth <= in_depth;
    end

    always_ff @(posedge h1_clock[entry]) begin
      h1_cover <= in_cover;
      h1_depth <= in_depth;
    end
  end

  // ==========================================================================
  // Tag lookup
  // ==========================================================================

  // The head tile is looked up in every read slot until it issues, so a
  // lookup after a fill or a flush is simply the next one in order.
  logic        lookup_launch;
  logic [23:0] head_addr;
  logic [15:0] head_tag;
  logic [7:0]  head_set;

  assign head_addr = head ? slot[1].h0_addr : slot[0].h0_addr;
  assign head_tag = head_addr[23:8];
  assign head_set = head_addr[7:0];
  assign lookup_launch = !write_slot && lookup_enable && occupied[head];

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= lookup_launch;
    end
  end

  // ==========================================================================
  // Tag compare and issue
  // ==========================================================================

  // Tag word: way 0 valid, dirty, tag in bits 17:0, way 1 in bits 35:18,
  // bit 36 the least recently used way
  logic        hit_way_0;
  logic        hit_way_1;
  logic        tag_write_pending;
  logic [7:0]  tag_write_set;
  logic [36:0] tag_write_word;
  logic [36:0] current_word;
  logic [36:0] updated_word;

  assign hit_way_0 = tag_read_data[0] && (tag_read_data[17:2] == head_tag);
  assign hit_way_1 = tag_read_data[18] && (tag_read_data[35:20] == head_tag);
  assign hit = hit_way_0 || hit_way_1;

  assign issue_valid = write_slot && lookup_valid && lookup_enable && hit && complete[head];
  assign miss = write_slot && lookup_valid && lookup_enable && !hit;

  // The tile issued one slot earlier rewrites this set in the current cycle,
  // after this word was read, so its word replaces the one read.
  assign current_word = (tag_write_pending && (tag_write_set == head_set)) ? tag_write_word : tag_read_data;

  always_comb begin
    updated_word = current_word;
    if (hit_way_1) begin
      updated_word[19] = 1'b1;
      updated_word[36] = 1'b0;
    end else begin
      updated_word[1] = 1'b1;
      updated_word[36] = 1'b1;
    end
  end

  // ==========================================================================
  // Tag rewrite
  // ==========================================================================

  // Loaded at the end of the compare cycle and written in the next write slot
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write_pending <= 1'b0;
    end else if (write_slot) begin
      tag_write_pending <= issue_valid;
    end
  end

  // Loaded in every compare cycle, so that only the pending bit waits for the
  // compare result
  always_ff @(posedge clk) begin
    if (write_slot) begin
      tag_write_set <= head_set;
      tag_write_word <= updated_word;
    end
  end

  assign tag_write = write_slot && tag_write_pending;
  assign tag_enable = lookup_launch || tag_write;
  assign tag_address = write_slot ? tag_write_set : head_set;
  assign tag_write_data = tag_write_word;

  // ==========================================================================
  // Issue outputs
  // ==========================================================================

  assign miss_addr = head_addr;
  assign miss_tag_word = current_word;

  assign issue_addr = head_addr;
  assign issue_op = head ? slot[1].h0_op : slot[0].h0_op;
  assign issue_clear_index = head ? slot[1].h0_clear_index : slot[0].h0_clear_index;
  assign issue_way = hit_way_1;
  assign issue_mode = mode;

  // H0 of the head in the issue cycle, H1 of the tile just issued after it
  always_comb begin
    case ({write_slot, head})
      2'b10:   issue_cover = slot[0].h0_cover;
      2'b11:   issue_cover = slot[1].h0_cover;
      2'b01:   issue_cover = slot[0].h1_cover;
      default: issue_cover = slot[1].h1_cover;
    endcase
  end

  always_comb begin
    case ({write_slot, head})
      2'b10:   issue_depth = slot[0].h0_depth;
      2'b11:   issue_depth = slot[1].h0_depth;
      2'b01:   issue_depth = slot[0].h1_depth;
      default: issue_depth = slot[1].h1_depth;
    endcase
  end

endmodule
