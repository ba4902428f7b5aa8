module seg_channel #(
  parameter int PDJ_HISTORY = 2
) (
  input  logic         clk_smp,
  input  logic         smp_rst_n,
  input  logic         clk_fab,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         frame_sync,
  output logic [255:0] dac_data,
  output logic         dac_marker,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  scan_out
);

  localparam int PDJ_BITS = 8 * 2**PDJ_HISTORY;
  localparam int GROUPS = 4;

  // scan chains are stitched in the layout flow
  assign scan_out = 32'd0;

  // sample-domain reset
  logic rst_n;
  logic rst;

  seg_reset_sync u_smp_reset (
    .clk       (clk_smp),
    .rst_in_n  (smp_rst_n),
    .rst_out_n (rst_n)
  );

  assign rst = ~rst_n;

  // host interface
  logic        req;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_size_ok;
  logic        ack;
  logic        ack_error;
  logic [31:0] ack_rdata;

  seg_ahb_slave u_ahb_slave (
    .clk_fab       (clk_fab),
    .ahb_hresetn   (ahb_hresetn),
    .smp_rst_n     (smp_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_size_ok   (req_size_ok),
    .ack           (ack),
    .ack_error     (ack_error),
    .ack_rdata     (ack_rdata)
  );

  // registers
  logic [1:0]          state;
  logic                arm_request;
  logic                stop_request;
  logic                arm_done;
  logic [1:0]          cfg_source;
  logic [13:0]         cfg_pattern_last;
  logic [30:0]         cfg_victim_seed;
  logic [30:0]         cfg_aggressor_seed;
  logic [30:0]         cfg_jitter_seed;
  logic [11:0]         cfg_level_hi;
  logic [11:0]         cfg_level_lo;
  logic [7:0]          cfg_jit_offset;
  logic [3:0]          cfg_jit_shift;
  logic [1:0]          cfg_table_set;
  logic [255:0]        cfg_taps;
  logic [PDJ_BITS-1:0] cfg_pdj;
  logic [7:0]          host_addr;
  logic [2:0]          host_slice;
  logic [255:0]        host_wdata;
  logic [4:0]          host_table_write;
  logic [4:0]          host_table_read;
  logic                host_pattern_write;
  logic                host_pattern_read;
  logic [31:0]         table_rdata;
  logic                table_rvalid;
  logic [31:0]         pattern_rdata;
  logic                pattern_rvalid;

  seg_regbank #(
    .PDJ_HISTORY (PDJ_HISTORY)
  ) u_regbank (
    .clk                (clk_smp),
    .rst                (rst),
    .scan_en            (scan_en),
    .req                (req),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .req_size_ok        (req_size_ok),
    .ack                (ack),
    .ack_error          (ack_error),
    .ack_rdata          (ack_rdata),
    .state              (state),
    .arm_request        (arm_request),
    .stop_request       (stop_request),
    .arm_done           (arm_done),
    .cfg_source         (cfg_source),
    .cfg_pattern_last   (cfg_pattern_last),
    .cfg_victim_seed    (cfg_victim_seed),
    .cfg_aggressor_seed (cfg_aggressor_seed),
    .cfg_jitter_seed    (cfg_jitter_seed),
    .cfg_level_hi       (cfg_level_hi),
    .cfg_level_lo       (cfg_level_lo),
    .cfg_jit_offset     (cfg_jit_offset),
    .cfg_jit_shift      (cfg_jit_shift),
    .cfg_table_set      (cfg_table_set),
    .cfg_taps           (cfg_taps),
    .cfg_pdj            (cfg_pdj),
    .host_addr          (host_addr),
    .host_slice         (host_slice),
    .host_wdata         (host_wdata),
    .host_table_write   (host_table_write),
    .host_table_read    (host_table_read),
    .host_pattern_write (host_pattern_write),
    .host_pattern_read  (host_pattern_read),
    .table_rdata        (table_rdata),
    .table_rvalid       (table_rvalid),
    .pattern_rdata      (pattern_rdata),
    .pattern_rvalid     (pattern_rvalid)
  );

  // channel state and frame timing
  logic prefetch_start;
  logic prefetch_done;
  logic frame_start;
  logic host_owns;
  logic out_valid;

  seg_sequencer u_sequencer (
    .clk            (clk_smp),
    .rst            (rst),
    .frame_sync     (frame_sync),
    .arm_request    (arm_request),
    .stop_request   (stop_request),
    .prefetch_done  (prefetch_done),
    .state          (state),
    .prefetch_start (prefetch_start),
    .arm_done       (arm_done),
    .frame_start    (frame_start),
    .host_owns      (host_owns),
    .out_valid      (out_valid),
    .dac_marker     (dac_marker)
  );

  // sources, edge 1
  logic [PDJ_HISTORY+16:0] victim_window;
  logic [19:0]             aggressor_window;
  logic                    aggressor_valid;

  seg_victim #(
    .PDJ_HISTORY (PDJ_HISTORY)
  ) u_victim (
    .clk                (clk_smp),
    .rst                (rst),
    .scan_en            (scan_en),
    .frame_start        (frame_start),
    .prefetch_start     (prefetch_start),
    .host_owns          (host_owns),
    .cfg_source         (cfg_source),
    .cfg_pattern_last   (cfg_pattern_last),
    .cfg_victim_seed    (cfg_victim_seed),
    .host_addr          (host_addr),
    .host_slice         (host_slice),
    .host_wdata         (host_wdata[63:0]),
    .host_pattern_write (host_pattern_write),
    .host_pattern_read  (host_pattern_read),
    .prefetch_done      (prefetch_done),
    .pattern_rdata      (pattern_rdata),
    .pattern_rvalid     (pattern_rvalid),
    .victim_window      (victim_window)
  );

  seg_aggressor u_aggressor (
    .clk                (clk_smp),
    .rst                (rst),
    .frame_start        (frame_start),
    .cfg_aggressor_seed (cfg_aggressor_seed),
    .window             (aggressor_window),
    .window_valid       (aggressor_valid)
  );

  // jitter delay, edge 4, one copy for each half of a lane group
  logic [GROUPS*20-1:0] delay;
  logic [GROUPS*4-1:0]  whole;

  seg_jitter #(
    .COPIES (2 * GROUPS)
  ) u_jitter (
    .clk             (clk_smp),
    .frame_start     (frame_start),
    .cfg_jitter_seed (cfg_jitter_seed),
    .cfg_taps        (cfg_taps),
    .cfg_jit_offset  (cfg_jit_offset),
    .cfg_jit_shift   (cfg_jit_shift),
    .delay           (delay),
    .whole           (whole)
  );

  // crosstalk tables, edge 4, and sum, edge 6
  logic [5*256-1:0] table_words;
  logic [32*11-1:0] crosstalk;

  seg_xtalk_tables u_xtalk_tables (
    .clk              (clk_smp),
    .rst              (rst),
    .scan_en          (scan_en),
    .host_owns        (host_owns),
    .window           (aggressor_window),
    .window_valid     (aggressor_valid),
    .cfg_table_set    (cfg_table_set),
    .host_addr        (host_addr[5:0]),
    .host_slice       (host_slice),
    .host_wdata       (host_wdata),
    .host_table_write (host_table_write),
    .host_table_read  (host_table_read),
    .words            (table_words),
    .table_rdata      (table_rdata),
    .table_rvalid     (table_rvalid)
  );

  seg_xtalk_sum u_xtalk_sum (
    .clk   (clk_smp),
    .words (table_words),
    .sums  (crosstalk)
  );

  // levels and delta are registered together, then copied beside each lane group, so that
  // a level write reaches every lane whole at one cycle boundary
  logic signed [11:0] level_hi;
  logic signed [11:0] level_lo;
  logic signed [12:0] delta;

  always_ff @(posedge clk_smp) begin
    level_hi <= cfg_level_hi;
    level_lo <= cfg_level_lo;
    delta <= 13'(signed'(cfg_level_hi)) - 13'(signed'(cfg_level_lo));
  end

  // lanes, eight to a group
  for (genvar k = 0; k < GROUPS; k++) begin : gen_group
    seg_lane_group #(
      .GROUP       (k),
      .PDJ_HISTORY (PDJ_HISTORY)
    ) u_group (
      .clk       (clk_smp),
      .rst       (rst),
      .out_valid (out_valid),
      .delay     (delay[20*k+:20]),
      .whole     (whole[4*k+:4]),
      .victim    (victim_window[4*k+:PDJ_HISTORY+5]),
      .cfg_pdj   (cfg_pdj),
      .level_hi  (level_hi),
      .level_lo  (level_lo),
      .delta     (delta),
      .crosstalk (crosstalk[88*k+:88]),
      .samples   (dac_data[64*k+:64])
    );
  end

endmodule
