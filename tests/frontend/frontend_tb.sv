// ============================================================================
// frontend_tb.sv : directed bench of ingress, cache and register file
// ============================================================================

`timescale 1ps/1ps

module frontend_tb;

  localparam int HALF_PERIOD = 455;
  localparam int TILES = 3000;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  longint edge_count = 0;

  // Both clocks change in one step so that their rising edges coincide
  initial begin
    forever begin
      #HALF_PERIOD;
      clk = 1'b1;
      if (edge_count % 2 == 0) begin
        axi_clk = 1'b1;
      end
      #HALF_PERIOD;
      clk = 1'b0;
      if (edge_count % 2 == 1) begin
        axi_clk = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // ==========================================================================
  // Device
  // ==========================================================================

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_half = 1'b0;
  logic         in_op = 1'b0;
  logic [3:0]   in_clear_index = '0;
  logic [23:0]  in_addr = '0;
  logic [31:0]  in_cover = '0;
  logic [767:0] in_depth = '0;

  logic         out_valid;
  logic         out_half;
  logic [23:0]  out_addr;
  logic         out_spill;
  logic [1:0]   out_state;
  logic [3:0]   out_clear_index;
  logic [75:0]  out_plane0;
  logic [75:0]  out_plane1;
  logic [63:0]  out_select;
  logic [767:0] out_depth;
  logic [95:0]  out_byte_mask;

  logic         l2_req_valid;
  logic         l2_req_evict;
  logic [23:0]  l2_req_addr;
  logic [255:0] l2_req_data;
  logic         l2_req_credit = 1'b0;
  logic         l2_fill_valid = 1'b0;
  logic [23:0]  l2_fill_addr = '0;
  logic [255:0] l2_fill_data = '0;

  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [7:0]   axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [7:0]   axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic [31:0]  scan_out;

  menkar_zc dut (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (32'd0),
    .scan_out        (scan_out),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_half         (in_half),
    .in_op           (in_op),
    .in_clear_index  (in_clear_index),
    .in_addr         (in_addr),
    .in_cover        (in_cover),
    .in_depth        (in_depth),
    .out_valid       (out_valid),
    .out_half        (out_half),
    .out_addr        (out_addr),
    .out_spill       (out_spill),
    .out_state       (out_state),
    .out_clear_index (out_clear_index),
    .out_plane0      (out_plane0),
    .out_plane1      (out_plane1),
    .out_select      (out_select),
    .out_depth       (out_depth),
    .out_byte_mask   (out_byte_mask),
    .l2_req_valid    (l2_req_valid),
    .l2_req_evict    (l2_req_evict),
    .l2_req_addr     (l2_req_addr),
    .l2_req_data     (l2_req_data),
    .l2_req_credit   (l2_req_credit),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_addr    (l2_fill_addr),
    .l2_fill_data    (l2_fill_data),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp)
  );

  // ==========================================================================
  // Error count and watchdog
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR edge %0d: %s", edge_count, message);
    end
  endtask

  initial begin
    #(64'd2000000000);
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Reference state
  // ==========================================================================

  // Entries are tracked as the block forms them: clear (state 0) or a flat
  // plane (state 1) or uncompressed (state 3).
  logic [255:0] memory [logic [23:0]];
  logic [255:0] current [logic [23:0]];
  bit           dirty [logic [23:0]];
  logic [23:0]  clear_value [16];
  logic [1:0]   mode = 2'b11;

  function automatic logic [255:0] stored(input logic [23:0] address);
    if (current.exists(address)) begin
      return current[address];
    end
    if (memory.exists(address)) begin
      return memory[address];
    end
    return {250'd0, address[3:0], 2'd0};
  endfunction

  function automatic logic [23:0] decoded(input logic [255:0] entry);
    if (entry[1:0] == 2'd0) begin
      return clear_value[entry[5:2]];
    end
    if (entry[1:0] == 2'd1) begin
      return entry[29:6];
    end
    return 24'd0;
  endfunction

  // ==========================================================================
  // Tiles
  // ==========================================================================

  typedef enum int {CLEAR, FULL, PEEK, NOISE} kind_t;

  typedef struct {
    kind_t        kind;
    logic [23:0]  address;
    logic [3:0]   index;
    logic [23:0]  value;
    longint       edge_h0;
    longint       edge_h1;
    logic [255:0] entry;
    logic [23:0]  sample;
    logic [767:0] noise [2];
  } tile_t;

  tile_t expected [$];
  tile_t sent [$];
  int    results = 0;

  function automatic logic [23:0] pick_address();
    logic [7:0] sets [4] = '{8'h00, 8'h01, 8'h7f, 8'hff};
    return {12'h000, 4'($urandom_range(0, 4)), sets[$urandom_range(0, 3)]};
  endfunction

  // Apply a tile to the reference when its H0 is accepted
  task automatic account(inout tile_t tile);
    logic [255:0] previous;
    previous = stored(tile.address);
    tile.entry = '0;
    if (tile.kind == CLEAR) begin
      tile.entry[5:2] = tile.index;
      tile.sample = clear_value[tile.index];
    end else if (tile.kind == NOISE) begin
      tile.entry[1:0] = 2'd3;
      tile.sample = 24'd0;
    end else if (!mode[0]) begin
      tile.entry[1:0] = 2'd3;
      tile.sample = (tile.kind == FULL) ? tile.value : decoded(previous);
    end else if (tile.kind == FULL) begin
      tile.entry[1:0] = 2'd1;
      tile.entry[29:6] = tile.value;
      tile.sample = tile.value;
    end else if (previous[1:0] == 2'd3) begin
      tile.entry[1:0] = 2'd3;
      tile.sample = 24'd0;
    end else begin
      tile.entry[1:0] = 2'd1;
      tile.entry[29:6] = decoded(previous);
      tile.sample = decoded(previous);
    end
    current[tile.address] = tile.entry;
    dirty[tile.address] = 1'b1;
  endtask

  // ==========================================================================
  // West link driver
  // ==========================================================================

  tile_t  queue [$];
  bit     driving = 1'b0;
  bit     second_half = 1'b0;
  int     gap = 0;
  tile_t  active;
  bit     h0_parity_known = 1'b0;
  longint h0_parity = 0;
  longint run_first [$];
  longint run_last [$];

  task automatic present(input tile_t tile, input bit half);
    in_valid <= 1'b1;
    in_half <= half;
    in_op <= (tile.kind == CLEAR);
    in_clear_index <= tile.index;
    in_addr <= tile.address;
    in_cover <= (tile.kind == FULL || tile.kind == NOISE) ? 32'hffffffff : 32'd0;
    in_depth <= (tile.kind == FULL) ? {32{tile.value}} : ((tile.kind == NOISE) ? tile.noise[half] : {24{$urandom()}});
  endtask

  bit     driver_off = 1'b0;
  bit     steady = 1'b0;

  always @(posedge clk) begin
    // Runs of consecutive low H0 edges
    if (h0_parity_known && (edge_count % 2 == h0_parity) && !in_ready) begin
      if (run_last.size() > 0 && run_last[$] == edge_count - 2) begin
        run_last[$] = edge_count;
      end else begin
        run_first.push_back(edge_count);
        run_last.push_back(edge_count);
      end
    end
    if (driver_off) begin
      // link driven by the sequence
    end else begin

    if (in_valid && in_ready) begin
      if (!in_half) begin
        h0_parity_known = 1'b1;
        h0_parity = edge_count % 2;
        active.edge_h0 = edge_count;
        second_half = 1'b1;
      end else begin
        active.edge_h1 = edge_count;
        expected.push_back(active);
        second_half = 1'b0;
        driving = 1'b0;
      end
      in_valid <= 1'b0;
      gap = (!steady && $urandom_range(0, 9) == 0) ? $urandom_range(1, 3) : 0;
    end

    if (!in_valid || (in_valid && in_ready)) begin
      if (gap > 0) begin
        gap = gap - 1;
        in_valid <= 1'b0;
      end else if (driving && second_half) begin
        present(active, 1'b1);
      end else if (!driving && queue.size() > 0) begin
        active = queue.pop_front();
        driving = 1'b1;
        present(active, 1'b0);
      end
    end
    end
  end

  task automatic send(input kind_t kind, input logic [23:0] address);
    tile_t tile;
    tile.kind = kind;
    tile.address = address;
    tile.index = 4'($urandom_range(0, 15));
    tile.value = 24'($urandom());
    for (int half = 0; half < 2; half++) begin
      for (int word = 0; word < 24; word++) begin
        tile.noise[half][32 * word +: 32] = $urandom();
      end
    end
    queue.push_back(tile);
  endtask

  // ==========================================================================
  // Output checker
  // ==========================================================================

  bit     check_outputs = 1'b1;
  tile_t  result;
  bit     result_open = 1'b0;
  int     latency_max = 0;
  int     results_window = 0;
  longint window_first = 0;
  longint window_last = 0;

  always @(posedge clk) begin
    if (out_valid && check_outputs) begin
      if (!out_half) begin
        if (expected.size() == 0) begin
          fail("unexpected output beat");
        end else begin
          longint ready_point;
          longint wait_point;
          int     latency;
          result = expected.pop_front();
          account(result);
          result_open = 1'b1;
          // W counts only stalls that begin within 4 edges of the tile
          // being ready, since a later stall belongs to a younger tile.
          ready_point = result.edge_h0;
          if (result.edge_h1 - 1 > ready_point) begin
            ready_point = result.edge_h1 - 1;
          end
          while (run_first.size() > 0 && run_last[0] < ready_point - 4000) begin
            void'(run_first.pop_front());
            void'(run_last.pop_front());
          end
          wait_point = -1;
          foreach (run_first[index]) begin
            if (run_first[index] <= ready_point + 4 && run_first[index] < edge_count - 1) begin
              if (run_last[index] < edge_count - 1) begin
                wait_point = run_last[index];
              end else begin
                wait_point = run_first[index] + 2 * ((edge_count - 2 - run_first[index]) / 2);
              end
            end
          end
          if (wait_point > ready_point) begin
            ready_point = wait_point;
          end
          latency = int'(edge_count - 1 - ready_point);
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (latency > 13) begin
            fail($sformatf("latency %0d for tile %h", latency, result.address));
          end
        end
      end else if (!result_open) begin
        fail("H1 beat without H0 beat");
      end
      if (result_open) begin
        if (out_addr != result.address) begin
          fail($sformatf("out_addr %h, expected %h", out_addr, result.address));
        end
        if (out_state != result.entry[1:0]) begin
          fail($sformatf("out_state %0d, expected %0d for %h", out_state, result.entry[1:0], result.address));
        end
        if (out_spill != (result.entry[1:0] == 2'd3)) begin
          fail("out_spill wrong");
        end
        if (out_state == 2'd0 && out_clear_index != result.entry[5:2]) begin
          fail("out_clear_index wrong");
        end
        if (out_state == 2'd1 && out_plane0 != result.entry[81:6]) begin
          fail($sformatf("out_plane0 %h, expected %h for %h", out_plane0, result.entry[81:6], result.address));
        end
        if (result.kind == NOISE && out_depth != result.noise[out_half]) begin
          fail($sformatf("out_depth of a spilled tile %h differs from its input", result.address));
        end
        if (result.kind == NOISE && out_byte_mask != {96{1'b1}}) begin
          fail($sformatf("out_byte_mask %h of a fully covered spill", out_byte_mask));
        end
        if (out_state != 2'd3 && out_depth != {32{result.sample}}) begin
          fail($sformatf("out_depth %h, expected %h for %h", out_depth[23:0], result.sample, result.address));
        end
        if (out_half) begin
          result_open = 1'b0;
          results++;
        end else begin
          if (results_window == 0) begin
            window_first = edge_count;
          end
          window_last = edge_count;
          results_window++;
        end
      end
    end
  end

  // ==========================================================================
  // L2 model
  // ==========================================================================

  int          credits_held = 0;
  int          credit_delay [$];
  bit          fill_pending = 1'b0;
  int          fill_delay = 0;
  logic [23:0] fill_address;
  int          fills = 0;
  int          evicts = 0;
  bit          link_reset = 1'b0;

  always @(posedge clk) begin
    l2_req_credit <= 1'b0;
    l2_fill_valid <= 1'b0;

    if (link_reset) begin
      credits_held = 0;
      credit_delay.delete();
      fill_pending = 1'b0;
    end else begin
      if (l2_req_valid) begin
        credits_held++;
        if (credits_held > 2) begin
          fail("request sent without a credit");
        end
        credit_delay.push_back($urandom_range(1, 12));
        if (l2_req_evict) begin
          evicts++;
          if (!dirty.exists(l2_req_addr) || !dirty[l2_req_addr]) begin
            fail($sformatf("clean or unknown entry %h evicted", l2_req_addr));
          end else if (l2_req_data != current[l2_req_addr]) begin
            fail($sformatf("evicted entry %h wrong: %h", l2_req_addr, l2_req_data[81:0]));
          end
          memory[l2_req_addr] = l2_req_data;
          dirty[l2_req_addr] = 1'b0;
        end else begin
          fills++;
          if (fill_pending) begin
            fail("second fill request outstanding");
          end
          if (l2_req_data != '0) begin
            fail("fill request carries data");
          end
          fill_pending = 1'b1;
          fill_address = l2_req_addr;
          fill_delay = $urandom_range(2, 20);
        end
      end

      if (credit_delay.size() > 0) begin
        if (credit_delay[0] == 0) begin
          void'(credit_delay.pop_front());
          credits_held--;
          l2_req_credit <= 1'b1;
        end else begin
          credit_delay[0] = credit_delay[0] - 1;
        end
      end

      if (fill_pending) begin
        if (fill_delay == 0) begin
          fill_pending = 1'b0;
          l2_fill_valid <= 1'b1;
          l2_fill_addr <= fill_address;
          l2_fill_data <= memory.exists(fill_address) ? memory[fill_address] : {250'd0, fill_address[3:0], 2'd0};
        end else begin
          // A fill for another address must be dropped
          if (fill_delay == 1 && $urandom_range(0, 3) == 0) begin
            l2_fill_valid <= 1'b1;
            l2_fill_addr <= fill_address ^ 24'h000100;
            l2_fill_data <= {256{1'b1}};
          end
          fill_delay--;
        end
      end else if ($urandom_range(0, 200) == 0) begin
        // Stray fills use tags that no tile uses, since a fill that arrives
        // just after a request for its address is a valid fill
        l2_fill_valid <= 1'b1;
        l2_fill_addr <= {4'hf, pick_address()[19:0]};
        l2_fill_data <= {256{1'b1}};
      end
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  // Handshakes are judged from values sampled at the falling edge before each
  // rising edge, which avoids races between the bench and the device.
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int order;
    bit address_done;
    bit data_done;
    bit response;
    order = $urandom_range(0, 2);
    address_done = 1'b0;
    data_done = 1'b0;
    @(negedge axi_clk);
    axi_bready = 1'b1;
    if (order != 2) begin
      axi_awvalid = 1'b1;
      axi_awaddr = address;
    end
    if (order != 1) begin
      axi_wvalid = 1'b1;
      axi_wdata = data;
      axi_wstrb = strobe;
    end
    forever begin
      bit address_taken;
      bit data_taken;
      address_taken = axi_awvalid && axi_awready;
      data_taken = axi_wvalid && axi_wready;
      response = axi_bvalid;
      if (response && axi_bresp != 2'b00) begin
        fail("write response not OKAY");
      end
      @(posedge axi_clk);
      @(negedge axi_clk);
      if (response) begin
        break;
      end
      if (address_taken) begin
        axi_awvalid = 1'b0;
        address_done = 1'b1;
        if (order == 1) begin
          axi_wvalid = 1'b1;
          axi_wdata = data;
          axi_wstrb = strobe;
        end
      end
      if (data_taken) begin
        axi_wvalid = 1'b0;
        data_done = 1'b1;
        if (order == 2) begin
          axi_awvalid = 1'b1;
          axi_awaddr = address;
        end
      end
    end
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge axi_clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    forever begin
      bit address_taken;
      bit response;
      address_taken = axi_arvalid && axi_arready;
      response = axi_rvalid;
      data = axi_rdata;
      if (response && axi_rresp != 2'b00) begin
        fail("read response not OKAY");
      end
      @(posedge axi_clk);
      @(negedge axi_clk);
      if (address_taken) begin
        axi_arvalid = 1'b0;
      end
      if (response) begin
        break;
      end
    end
    axi_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== value) begin
      fail($sformatf("register %h read %h, expected %h", address, data, value));
    end
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (queue.size() == 0 && !driving && expected.size() == 0 && !result_open) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic flush_and_wait();
    logic [31:0] data;
    axi_write(8'h44, 32'd1, 4'b0001);
    axi_read(8'h48, data);
    if (!data[0]) begin
      fail("STATUS.flush busy low after a flush write");
    end
    do begin
      repeat (20) @(posedge axi_clk);
      axi_read(8'h48, data);
    end while (data[0]);
  endtask

  task automatic random_traffic(input int count, input int same_address_percent, input bit full_only = 1'b0);
    logic [23:0] previous;
    previous = pick_address();
    for (int index = 0; index < count; index++) begin
      int draw;
      logic [23:0] address;
      address = ($urandom_range(0, 99) < same_address_percent) ? previous : pick_address();
      previous = address;
      draw = $urandom_range(0, 9);
      send(full_only ? FULL : ((draw < 2) ? CLEAR : ((draw < 5) ? FULL : ((draw < 6) ? NOISE : PEEK))), address);
    end
  endtask

  // Offers one half from the falling edge and returns the edge that took it
  task automatic offer_half(input tile_t tile, input bit half, output longint taken);
    @(negedge clk);
    in_valid = 1'b1;
    in_half = half;
    in_op = (tile.kind == CLEAR);
    in_clear_index = tile.index;
    in_addr = tile.address;
    in_cover = 32'd0;
    in_depth = {24{$urandom()}};
    while (!in_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    taken = edge_count - 1;
    in_valid = 1'b0;
    if (!half) begin
      h0_parity_known = 1'b1;
      h0_parity = taken % 2;
    end
  endtask

  task automatic split_across_flush(input logic [23:0] address);
    tile_t       tile;
    logic [31:0] data;
    int          start_fills;
    wait_idle();
    start_fills = fills;
    driver_off = 1'b1;
    tile.kind = PEEK;
    tile.address = address;
    tile.index = 4'd0;
    tile.value = 24'd0;
    offer_half(tile, 1'b0, tile.edge_h0);
    axi_write(8'h44, 32'd1, 4'b0001);
    repeat (100) @(posedge clk);
    offer_half(tile, 1'b1, tile.edge_h1);
    expected.push_back(tile);
    do begin
      repeat (20) @(posedge axi_clk);
      axi_read(8'h48, data);
    end while (data[0]);
    driver_off = 1'b0;
    wait_idle();
    if (fills != start_fills + 1) begin
      fail("tile held across a flush was not fetched again");
    end
  endtask

  task automatic check_clean();
    foreach (dirty[address]) begin
      if (dirty[address]) begin
        fail($sformatf("entry %h still dirty after a flush", address));
      end
    end
  endtask

  initial begin
    logic [31:0] data;
    int          start_fills;

    for (int index = 0; index < 16; index++) begin
      clear_value[index] = '0;
    end

    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;

    // Register file
    $display("phase: %s at edge %0d", "Register file", edge_count);
    expect_register(8'h40, 32'h3);
    expect_register(8'h48, 32'h0);
    expect_register(8'h08, 32'h0);
    for (int index = 0; index < 16; index++) begin
      clear_value[index] = 24'($urandom());
      axi_write(8'(4 * index), {8'hff, clear_value[index]}, 4'b1111);
    end
    axi_write(8'h0c, 32'h00aabbcc, 4'b0010);
    clear_value[3][15:8] = 8'hbb;
    for (int index = 0; index < 16; index++) begin
      expect_register(8'(4 * index), {8'h00, clear_value[index]});
    end
    axi_write(8'h50, 32'hffffffff, 4'b1111);
    expect_register(8'h50, 32'h0);
    expect_register(8'h44, 32'h0);
    axi_write(8'h40, 32'h2, 4'b0000);
    expect_register(8'h40, 32'h3);

    // in_ready within 300 cycles of the reset
    $display("phase: %s at edge %0d", "in_ready within 300 cycles of the reset", edge_count);
    begin
      int cycles;
      cycles = 0;
      while (!in_ready && cycles < 400) begin
        @(posedge clk);
        cycles++;
      end
      if (cycles > 300) begin
        fail("in_ready not high within 300 cycles");
      end
    end

    // Back to back, different sets
    $display("phase: %s at edge %0d", "Back to back, different sets", edge_count);
    for (int index = 0; index < 8; index++) begin
      send(FULL, {16'h0001, 8'(index)});
    end
    wait_idle();
    start_fills = fills;
    for (int index = 0; index < 8; index++) begin
      send(PEEK, {16'h0001, 8'(index)});
    end
    wait_idle();
    if (fills != start_fills) begin
      fail("resident tiles fetched again");
    end

    // Sustained hits, one tile every 2 cycles
    steady = 1'b1;
    for (int index = 0; index < 64; index++) begin
      send((index % 3 == 0) ? PEEK : FULL, {16'h0001, 8'(index % 8)});
    end
    wait_idle();
    results_window = 0;
    for (int index = 0; index < 64; index++) begin
      send((index % 3 == 0) ? PEEK : FULL, {16'h0001, 8'(index % 8)});
    end
    wait_idle();
    steady = 1'b0;
    if (window_last - window_first != 2 * 63) begin
      fail($sformatf("64 resident tiles took %0d edges", window_last - window_first));
    end

    // Conflicts, forwarding, misses with held tiles
    $display("phase: %s at edge %0d", "Conflicts, forwarding, misses with held tiles", edge_count);
    random_traffic(TILES, 30);
    wait_idle();

    // Flush while idle, then every entry must have been written back
    $display("phase: %s at edge %0d", "Flush while idle, then every entry must have been written back", edge_count);
    flush_and_wait();
    check_clean();
    start_fills = fills;
    send(PEEK, {16'h0001, 8'd3});
    wait_idle();
    if (fills != start_fills + 1) begin
      fail("tile after a flush was not fetched");
    end

    // Flush under traffic
    $display("phase: %s at edge %0d", "Flush under traffic", edge_count);
    fork
      random_traffic(400, 30);
      begin
        repeat (200) @(posedge clk);
        flush_and_wait();
      end
    join
    wait_idle();
    flush_and_wait();
    check_clean();

    // Flush between the halves of a tile
    $display("phase: Flush between the halves of a tile at edge %0d", edge_count);
    send(FULL, {16'h0002, 8'h01});
    split_across_flush({16'h0002, 8'h01});

    // Compression disabled, sampled at issue
    $display("phase: %s at edge %0d", "Compression disabled, sampled at issue", edge_count);
    axi_write(8'h40, 32'h0, 4'b0001);
    mode = 2'b00;
    random_traffic(100, 20);
    wait_idle();
    axi_write(8'h40, 32'h3, 4'b0001);
    mode = 2'b11;
    random_traffic(200, 20);
    wait_idle();

    // Core reset in mid-traffic
    $display("phase: %s at edge %0d", "Core reset in mid-traffic", edge_count);
    random_traffic(200, 20);
    repeat (300) @(posedge clk);
    @(posedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    check_outputs = 1'b0;
    @(posedge clk);
    @(negedge clk);
    if (out_valid || l2_req_valid) begin
      fail("output valid three edges after a core reset");
    end
    link_reset = 1'b1;
    queue.delete();
    expected.delete();
    result_open = 1'b0;
    driving = 1'b0;
    in_valid <= 1'b0;
    h0_parity_known = 1'b0;
    run_first.delete();
    run_last.delete();
    current.delete();
    dirty.delete();
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    link_reset = 1'b0;
    check_outputs = 1'b1;
    // A lone H1 after the reset is discarded
    driver_off = 1'b1;
    @(posedge clk);
    in_valid <= 1'b1;
    in_half <= 1'b1;
    begin
      int cycles;
      cycles = 0;
      while (!(in_valid && in_ready) && cycles < 400) begin
        @(posedge clk);
        cycles++;
      end
      if (cycles > 300) begin
        fail("in_ready not high within 300 cycles of a core reset");
      end
    end
    in_valid <= 1'b0;
    driver_off = 1'b0;
    random_traffic(300, 30);
    wait_idle();
    expect_register(8'h40, 32'h3);

    // Register-file reset while the core runs
    $display("phase: %s at edge %0d", "Register-file reset while the core runs", edge_count);
    fork
      random_traffic(200, 30, 1'b1);
      begin
        repeat (100) @(posedge axi_clk);
        axi_rst_n <= 1'b0;
        repeat (4) @(posedge axi_clk);
        axi_rst_n <= 1'b1;
        @(posedge axi_clk);
        @(posedge axi_clk);
        @(posedge axi_clk);
        if (!axi_awready || !axi_arready || !axi_wready) begin
          fail("register port not ready 3 cycles after its reset");
        end
        // The cleared request bit must not look like a new flush
        axi_read(8'h48, data);
        if (data[0]) begin
          fail("register-file reset started a flush");
        end
      end
    join
    for (int index = 0; index < 16; index++) begin
      clear_value[index] = '0;
    end
    wait_idle();
    expect_register(8'h40, 32'h3);
    expect_register(8'h00, 32'h0);
    random_traffic(200, 30);
    wait_idle();
    flush_and_wait();
    check_clean();

    $display("FIGURE frontend_tiles %0d", results);
    $display("FIGURE frontend_latency_max %0d", latency_max);
    $display("FIGURE frontend_fills %0d", fills);
    $display("FIGURE frontend_evicts %0d", evicts);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
