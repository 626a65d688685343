// ============================================================================
// miss_engine.sv : miss, flush and tag invalidation sequencer
// ============================================================================

module miss_engine (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          miss,
  input  logic [23:0]   miss_addr,
  input  logic [36:0]   miss_tag_word,
  input  logic          pipe_busy,
  output logic          lookup_enable,

  input  logic          flush_request,
  output logic          flush_busy,
  output logic          miss_pending,

  output logic          tag_enable,
  output logic          tag_write,
  output logic [7:0]    tag_address,
  output logic [36:0]   tag_write_data,
  input  logic [36:0]   tag_read_data,

  output logic          entry_read,
  output logic          entry_write,
  output logic [7:0]    entry_set,
  output logic          entry_way,
  output logic [255:0]  entry_write_data,
  input  logic [255:0]  entry_read_data,

  output logic          l2_req_valid,
  output logic          l2_req_evict,
  output logic [23:0]   l2_req_addr,
  output logic [255:0]  l2_req_data,
  input  logic          l2_req_credit,
  input  logic          l2_fill_valid,
  input  logic [23:0]   l2_fill_addr,
  input  logic [255:0]  l2_fill_data
);

  typedef enum logic [3:0] {
    IDLE,
    SWEEP,
    DRAIN,
    TAG_READ,
    TAG_CHECK,
    EVICT_READ,
    EVICT_CAPTURE,
    EVICT_SEND,
    TAG_CLEAR,
    FILL_SEND,
    FILL_WAIT,
    INSTALL
  } engine_state_t;

  engine_state_t state;
  logic          flushing;
  logic          flush_acknowledge;
  logic          flush_pending;
  logic [7:0]    set;
  logic [15:0]   tag;
  logic          way;
  logic [36:0]   word;
  logic [1:0]    credits;
  logic [255:0]  link_data;

  // ==========================================================================
  // Flush handshake
  // ==========================================================================

  // flush_request is high for one axi_clk cycle (two clk cycles) for each new
  // flush. The acknowledge follows it one cycle behind, so that its rising
  // edge is seen exactly once. A register-file reset only lowers it.
  always_ff @(posedge clk) begin
    flush_acknowledge <= flush_request;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending <= 1'b0;
    end else if (flush_request && !flush_acknowledge) begin
      flush_pending <= 1'b1;
    end else if ((state == IDLE) && flush_pending) begin
      flush_pending <= 1'b0;
    end
  end

  assign flush_busy = flush_pending || flushing;
  assign miss_pending = !flushing && (state != IDLE) && (state != SWEEP);
  assign lookup_enable = (state == IDLE) && !flush_pending;

  // ==========================================================================
  // Victim and request decode
  // ==========================================================================

  logic        valid_0;
  logic        dirty_0;
  logic [15:0] tag_0;
  logic        valid_1;
  logic        dirty_1;
  logic [15:0] tag_1;
  logic        least_recent;
  logic        victim;
  logic        victim_dirty;
  logic        credit_free;
  logic        sending;
  logic        fill_match;
  logic        fill_valid_q;
  logic [23:0] fill_addr_q;
  logic        credit_q;
  logic [15:0] evict_tag;

  assign valid_0 = word[0];
  assign dirty_0 = word[1];
  assign tag_0 = word[17:2];
  assign valid_1 = word[18];
  assign dirty_1 = word[19];
  assign tag_1 = word[35:20];
  assign least_recent = word[36];

  assign victim = !valid_0 ? 1'b0 : (!valid_1 ? 1'b1 : least_recent);
  assign victim_dirty = victim ? (valid_1 && dirty_1) : (valid_0 && dirty_0);
  assign evict_tag = way ? tag_1 : tag_0;

  assign credit_free = credits != 2'd0;
  assign sending = credit_free && ((state == EVICT_SEND) || (state == FILL_SEND));
  assign fill_match = fill_valid_q && (fill_addr_q == {tag, set});

  // Link inputs go straight to registers. Credits and fills that were on
  // the link before a core reset can arrive during the sweep and are dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      fill_valid_q <= l2_fill_valid;
      credit_q <= l2_req_credit && (state != SWEEP);
    end
  end

  always_ff @(posedge clk) begin
    fill_addr_q <= l2_fill_addr;
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SWEEP;
      flushing <= 1'b0;
      set <= 8'd0;
    end else begin
      case (state)
        // The head's address and tag word are taken in every idle cycle, so
        // that the late miss decision drives only the state bits.
        IDLE: begin
          set <= miss_addr[7:0];
          tag <= miss_addr[23:8];
          word <= miss_tag_word;
          if (flush_pending) begin
            state <= DRAIN;
            flushing <= 1'b1;
          end else if (miss) begin
            state <= DRAIN;
          end
        end

        SWEEP: begin
          set <= set + 8'd1;
          if (set == 8'd255) begin
            state <= IDLE;
          end
        end

        DRAIN: begin
          if (!pipe_busy) begin
            if (flushing) begin
              state <= TAG_READ;
              set <= 8'd0;
            end else begin
              way <= victim;
              if (victim_dirty) begin
                state <= EVICT_READ;
              end else begin
                state <= FILL_SEND;
              end
            end
          end
        end

        TAG_READ: begin
          state <= TAG_CHECK;
        end

        TAG_CHECK: begin
          word <= tag_read_data;
          if (tag_read_data[0] && tag_read_data[1]) begin
            way <= 1'b0;
            state <= EVICT_READ;
          end else if (tag_read_data[18] && tag_read_data[19]) begin
            way <= 1'b1;
            state <= EVICT_READ;
          end else begin
            state <= TAG_CLEAR;
          end
        end

        EVICT_READ: begin
          state <= EVICT_CAPTURE;
        end

        EVICT_CAPTURE: begin
          state <= EVICT_SEND;
        end

        EVICT_SEND: begin
          if (credit_free) begin
            if (!flushing) begin
              state <= FILL_SEND;
            end else if (!way && valid_1 && dirty_1) begin
              way <= 1'b1;
              state <= EVICT_READ;
            end else begin
              state <= TAG_CLEAR;
            end
          end
        end

        TAG_CLEAR: begin
          set <= set + 8'd1;
          if (set == 8'd255) begin
            state <= IDLE;
            flushing <= 1'b0;
          end else begin
            state <= TAG_READ;
          end
        end

        FILL_SEND: begin
          if (credit_free) begin
            state <= FILL_WAIT;
          end
        end

        FILL_WAIT: begin
          if (fill_match) begin
            state <= INSTALL;
          end
        end

        INSTALL: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 2'd2;
    end else begin
      credits <= credits + {1'b0, credit_q} - {1'b0, sending};
    end
  end

  // ==========================================================================
  // L2 requests
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_req_valid <= 1'b0;
      l2_req_evict <= 1'b0;
    end else begin
      l2_req_valid <= sending;
      if (sending) begin
        l2_req_evict <= state == EVICT_SEND;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sending) begin
      l2_req_addr <= (state == EVICT_SEND) ? {evict_tag, set} : {tag, set};
    end
  end

  // One register holds the evicted entry, the zero word of a fill request and
  // the fill, since the three never overlap. While a fill is awaited the data
  // pins are loaded in every cycle, and loading stops in the cycle after the
  // matching fill, when its address has been compared.
  logic link_load;
  logic link_clock;

  assign link_load = (state == EVICT_CAPTURE) || ((state == FILL_SEND) && credit_free) || ((state == FILL_WAIT) && !fill_match);

  clock_gate link_gate (
    .clk         (clk),
    .enable      (link_load),
    .test_enable (scan_en),
    .gated_clk   (link_clock)
  );

  always_ff @(posedge link_clock) begin
    if (state == EVICT_CAPTURE) begin
      link_data <= entry_read_data;
    end else if (state == FILL_WAIT) begin
      link_data <= l2_fill_data;
    end else begin
      link_data <= 256'd0;
    end
  end

  assign l2_req_data = link_data;

  // ==========================================================================
  // Memory ports
  // ==========================================================================

  // Installed way: valid, clean, most recently used
  logic [36:0] installed_word;

  always_comb begin
    installed_word = word;
    if (way) begin
      installed_word[35:18] = {tag, 1'b0, 1'b1};
      installed_word[36] = 1'b0;
    end else begin
      installed_word[17:0] = {tag, 1'b0, 1'b1};
      installed_word[36] = 1'b1;
    end
  end

  assign tag_enable = (state == SWEEP) || (state == TAG_READ) || (state == TAG_CLEAR) || (state == INSTALL);
  assign tag_write = (state == SWEEP) || (state == TAG_CLEAR) || (state == INSTALL);
  assign tag_address = set;
  assign tag_write_data = (state == INSTALL) ? installed_word : 37'd0;

  assign entry_read = state == EVICT_READ;
  assign entry_write = state == INSTALL;
  assign entry_set = set;
  assign entry_way = way;
  assign entry_write_data = link_data;

endmodule
