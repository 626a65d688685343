// ============================================================================
// menkar_zc.sv : depth-compression and fast-clear codec, top level
// ============================================================================

module menkar_zc (
  // clocks, resets and test
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  // west link
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_half,
  input  logic         in_op,
  input  logic [3:0]   in_clear_index,
  input  logic [23:0]  in_addr,
  input  logic [31:0]  in_cover,
  input  logic [767:0] in_depth,

  // east output
  output logic         out_valid,
  output logic         out_half,
  output logic [23:0]  out_addr,
  output logic         out_spill,
  output logic [1:0]   out_state,
  output logic [3:0]   out_clear_index,
  output logic [75:0]  out_plane0,
  output logic [75:0]  out_plane1,
  output logic [63:0]  out_select,
  output logic [767:0] out_depth,
  output logic [95:0]  out_byte_mask,

  // east L2 link
  output logic         l2_req_valid,
  output logic         l2_req_evict,
  output logic [23:0]  l2_req_addr,
  output logic [255:0] l2_req_data,
  input  logic         l2_req_credit,
  input  logic         l2_fill_valid,
  input  logic [23:0]  l2_fill_addr,
  input  logic [255:0] l2_fill_data,

  // north register port
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset;
  logic axi_reset;

  reset_sync core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  reset_sync axi_reset_sync (
    .clk       (axi_clk),
    .reset_n   (axi_rst_n),
    .scan_mode (scan_mode),
    .reset     (axi_reset)
  );

  // The register port's handshake takes axi_rst_n at the first edge that
  // samples it low, in scan mode as in function.
  logic axi_port_reset;

  assign axi_port_reset = !axi_rst_n;

  // Chains are stitched by the flow after synthesis
  assign scan_out = 32'd0;

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic [383:0] clear_values;
  logic [1:0]   mode;
  logic         flush_request;
  logic         flush_busy;
  logic         miss_pending;
  logic         stat_clear;
  logic [31:0]  stat_tiles;
  logic [31:0]  stat_spills;

  register_file registers (
    .clk           (axi_clk),
    .rst           (axi_reset),
    .port_rst      (axi_port_reset),
    .scan_en       (scan_en),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr[7:2]),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr[7:2]),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .clear_values  (clear_values),
    .mode          (mode),
    .flush_request (flush_request),
    .flush_busy    (flush_busy),
    .miss_pending  (miss_pending),
    .stat_clear    (stat_clear),
    .stat_tiles    (stat_tiles),
    .stat_spills   (stat_spills)
  );

  // ==========================================================================
  // Ingress and tag lookup
  // ==========================================================================

  logic          lookup_enable;
  logic          lookup_valid;
  logic          issue_valid;
  logic [23:0]   issue_addr;
  logic          issue_op;
  logic [3:0]    issue_clear_index;
  logic          issue_way;
  logic [1:0]    issue_mode;
  logic [31:0]   issue_cover;
  logic [767:0]  issue_depth;
  logic          miss;
  logic [23:0]   miss_addr;
  logic [36:0]   miss_tag_word;

  logic          lookup_tag_enable;
  logic          lookup_tag_write;
  logic [7:0]    lookup_tag_address;
  logic [36:0]   lookup_tag_write_data;
  logic          engine_tag_enable;
  logic          engine_tag_write;
  logic [7:0]    engine_tag_address;
  logic [36:0]   engine_tag_write_data;
  logic [63:0]   tag_word;

  ingress ingress (
    .clk               (clk),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_half           (in_half),
    .in_op             (in_op),
    .in_clear_index    (in_clear_index),
    .in_addr           (in_addr),
    .in_cover          (in_cover),
    .in_depth          (in_depth),
    .mode              (mode),
    .lookup_enable     (lookup_enable),
    .lookup_valid      (lookup_valid),
    .issue_valid       (issue_valid),
    .issue_addr        (issue_addr),
    .issue_op          (issue_op),
    .issue_clear_index (issue_clear_index),
    .issue_way         (issue_way),
    .issue_mode        (issue_mode),
    .issue_cover       (issue_cover),
    .issue_depth       (issue_depth),
    .miss              (miss),
    .miss_addr         (miss_addr),
    .miss_tag_word     (miss_tag_word),
    .tag_enable        (lookup_tag_enable),
    .tag_write         (lookup_tag_write),
    .tag_address       (lookup_tag_address),
    .tag_write_data    (lookup_tag_write_data),
    .tag_read_data     (tag_word[36:0])
  );

  // ==========================================================================
  // Miss, flush and invalidation
  // ==========================================================================

  logic          pipe_busy;
  logic          engine_entry_read;
  logic          engine_entry_write;
  logic [7:0]    engine_entry_set;
  logic          engine_entry_way;
  logic [255:0]  engine_entry_write_data;
  logic [255:0]  entry_word;

  miss_engine engine (
    .clk              (clk),
    .rst              (core_reset),
    .scan_en          (scan_en),
    .miss             (miss),
    .miss_addr        (miss_addr),
    .miss_tag_word    (miss_tag_word),
    .pipe_busy        (pipe_busy),
    .lookup_enable    (lookup_enable),
    .flush_request    (flush_request),
    .flush_busy       (flush_busy),
    .miss_pending     (miss_pending),
    .tag_enable       (engine_tag_enable),
    .tag_write        (engine_tag_write),
    .tag_address      (engine_tag_address),
    .tag_write_data   (engine_tag_write_data),
    .tag_read_data    (tag_word[36:0]),
    .entry_read       (engine_entry_read),
    .entry_write      (engine_entry_write),
    .entry_set        (engine_entry_set),
    .entry_way        (engine_entry_way),
    .entry_write_data (engine_entry_write_data),
    .entry_read_data  (entry_word),
    .l2_req_valid     (l2_req_valid),
    .l2_req_evict     (l2_req_evict),
    .l2_req_addr      (l2_req_addr),
    .l2_req_data      (l2_req_data),
    .l2_req_credit    (l2_req_credit),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_addr     (l2_fill_addr),
    .l2_fill_data     (l2_fill_data)
  );

  // ==========================================================================
  // Tag RAM
  // ==========================================================================

  // The engine owns the port only after the pipe has drained, so the last
  // tag rewrite of an issued tile has always landed before it takes over.
  tag_ram tag_ram (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (engine_tag_enable || lookup_tag_enable),
    .write       (engine_tag_enable ? engine_tag_write : lookup_tag_write),
    .address     (engine_tag_enable ? engine_tag_address : lookup_tag_address),
    .write_data  ({27'd0, engine_tag_enable ? engine_tag_write_data : lookup_tag_write_data}),
    .read_data   (tag_word)
  );

  // ==========================================================================
  // Tile pipe
  // ==========================================================================

  logic          pipe_entry_read;
  logic [7:0]    pipe_entry_read_set;
  logic          pipe_entry_read_way;
  logic          pipe_entry_write;
  logic [7:0]    pipe_entry_write_set;
  logic          pipe_entry_write_way;
  logic [255:0]  pipe_entry_write_data;

  tile_pipe pipe (
    .clk               (clk),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .lookup_valid      (lookup_valid),
    .issue_valid       (issue_valid),
    .issue_addr        (issue_addr),
    .issue_op          (issue_op),
    .issue_clear_index (issue_clear_index),
    .issue_way         (issue_way),
    .issue_mode        (issue_mode),
    .issue_cover       (issue_cover),
    .issue_depth       (issue_depth),
    .entry_read        (pipe_entry_read),
    .entry_read_set    (pipe_entry_read_set),
    .entry_read_way    (pipe_entry_read_way),
    .entry_read_data   (entry_word),
    .entry_write       (pipe_entry_write),
    .entry_write_set   (pipe_entry_write_set),
    .entry_write_way   (pipe_entry_write_way),
    .entry_write_data  (pipe_entry_write_data),
    .clear_values      (clear_values),
    .pipe_busy         (pipe_busy),
    .out_valid         (out_valid),
    .out_half          (out_half),
    .out_addr          (out_addr),
    .out_spill         (out_spill),
    .out_state         (out_state),
    .out_clear_index   (out_clear_index),
    .out_plane0        (out_plane0),
    .out_plane1        (out_plane1),
    .out_select        (out_select),
    .out_depth         (out_depth),
    .out_byte_mask     (out_byte_mask)
  );

  // ==========================================================================
  // Compression statistics
  // ==========================================================================

  statistics statistics (
    .clk           (clk),
    .rst           (core_reset),
    .out_valid     (out_valid),
    .out_half      (out_half),
    .out_spill     (out_spill),
    .clear_request (stat_clear),
    .tiles         (stat_tiles),
    .spills        (stat_spills)
  );

  // ==========================================================================
  // Entry RAMs
  // ==========================================================================

  // The pipe reads in even and writes in odd cycles, and the engine uses the
  // port only while the pipe is empty, so the strobes never coincide.
  logic [7:0]   entry_address;
  logic [3:0]   entry_enable;
  logic [3:0]   entry_write;
  logic [255:0] entry_write_data;
  logic [127:0] entry_read_data [4];
  logic         read_way;

  assign entry_address = pipe_entry_write ? pipe_entry_write_set : (pipe_entry_read ? pipe_entry_read_set : engine_entry_set);
  assign entry_write_data = engine_entry_write ? engine_entry_write_data : pipe_entry_write_data;

  for (genvar bank = 0; bank < 4; bank++) begin : entry_bank
    localparam logic WAY = 1'(bank % 2);

    assign entry_write[bank] = (pipe_entry_write && (pipe_entry_write_way == WAY)) || (engine_entry_write && (engine_entry_way == WAY));
    assign entry_enable[bank] = entry_write[bank] || (pipe_entry_read && (pipe_entry_read_way == WAY)) || (engine_entry_read && (engine_entry_way == WAY));
  end

  entry_ram entry_ram_0 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (entry_enable[0]),
    .write       (entry_write[0]),
    .address     (entry_address),
    .write_data  (entry_write_data[127:0]),
    .read_data   (entry_read_data[0])
  );

  entry_ram entry_ram_1 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (entry_enable[1]),
    .write       (entry_write[1]),
    .address     (entry_address),
    .write_data  (entry_write_data[127:0]),
    .read_data   (entry_read_data[1])
  );

  entry_ram entry_ram_2 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (entry_enable[2]),
    .write       (entry_write[2]),
    .address     (entry_address),
    .write_data  (entry_write_data[255:128]),
    .read_data   (entry_read_data[2])
  );

  entry_ram entry_ram_3 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (entry_enable[3]),
    .write       (entry_write[3]),
    .address     (entry_address),
    .write_data  (entry_write_data[255:128]),
    .read_data   (entry_read_data[3])
  );

  // Way multiplexers
  always_ff @(posedge clk) begin
    read_way <= pipe_entry_read ? pipe_entry_read_way : engine_entry_way;
  end

  assign entry_word[127:0] = read_way ? entry_read_data[1] : entry_read_data[0];
  assign entry_word[255:128] = read_way ? entry_read_data[3] : entry_read_data[2];

endmodule
