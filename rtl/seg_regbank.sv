module seg_regbank #(
  parameter int PDJ_HISTORY = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          req,
  input  logic                          req_write,
  input  logic [15:0]                   req_addr,
  input  logic [31:0]                   req_wdata,
  input  logic                          req_size_ok,
  output logic                          ack,
  output logic                          ack_error,
  output logic [31:0]                   ack_rdata,
  input  logic [1:0]                    state,
  output logic                          arm_request,
  output logic                          stop_request,
  input  logic                          arm_done,
  output logic [1:0]                    cfg_source,
  output logic [13:0]                   cfg_pattern_last,
  output logic [30:0]                   cfg_victim_seed,
  output logic [30:0]                   cfg_aggressor_seed,
  output logic [30:0]                   cfg_jitter_seed,
  output logic [11:0]                   cfg_level_hi,
  output logic [11:0]                   cfg_level_lo,
  output logic [7:0]                    cfg_jit_offset,
  output logic [3:0]                    cfg_jit_shift,
  output logic [1:0]                    cfg_table_set,
  output logic [255:0]                  cfg_taps,
  output logic [8*(2**PDJ_HISTORY)-1:0] cfg_pdj,
  output logic [7:0]                    host_addr,
  output logic [2:0]                    host_slice,
  output logic [255:0]                  host_wdata,
  output logic [4:0]                    host_table_write,
  output logic [4:0]                    host_table_read,
  output logic                          host_pattern_write,
  output logic                          host_pattern_read,
  input  logic [31:0]                   table_rdata,
  input  logic                          table_rvalid,
  input  logic [31:0]                   pattern_rdata,
  input  logic                          pattern_rvalid
);

  localparam int PDJ_WORDS = 2**PDJ_HISTORY / 4;
  localparam logic [31:0] ID_VALUE = {24'h534547, 4'd1, 4'(PDJ_HISTORY)};
  localparam logic [1:0] STOPPED = 2'd0;

  // register word index, address bits 6:2
  localparam logic [4:0] WORD_ID = 5'd0;
  localparam logic [4:0] WORD_CTRL = 5'd1;
  localparam logic [4:0] WORD_STATUS = 5'd2;
  localparam logic [4:0] WORD_SOURCE = 5'd3;
  localparam logic [4:0] WORD_PATTERN_LAST = 5'd4;
  localparam logic [4:0] WORD_VICTIM_SEED = 5'd5;
  localparam logic [4:0] WORD_AGGRESSOR_SEED = 5'd6;
  localparam logic [4:0] WORD_JITTER_SEED = 5'd7;
  localparam logic [4:0] WORD_LEVELS = 5'd8;
  localparam logic [4:0] WORD_JITTER = 5'd9;
  localparam logic [4:0] WORD_TABLE_SET = 5'd10;
  localparam logic [4:0] WORD_TAPS = 5'd16;
  localparam logic [4:0] WORD_PDJ = 5'd24;

  // request synchronizer
  logic req_sync;

  seg_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // access sequence
  logic req_seen_low;
  logic start;
  logic decode;
  logic execute;
  logic waiting;
  logic needs_wait;
  logic done;
  logic complete;
  logic dropped;

  assign start = req_sync & req_seen_low & !decode & !execute & !waiting & !ack;
  assign done = arm_done | table_rvalid | pattern_rvalid;
  assign complete = (execute & !needs_wait) | (waiting & done);

  // an access whose req fell before it completed was abandoned by a fabric reset, and it is
  // finished without an ack so that it cannot answer the next transfer
  assign dropped = req_seen_low | !req_sync;

  // req must be seen low after a reset, so an access cut by the reset is never repeated
  always_ff @(posedge clk) begin
    if (rst) begin
      req_seen_low <= 1'b0;
      decode <= 1'b0;
      execute <= 1'b0;
      waiting <= 1'b0;
      ack <= 1'b0;
    end else begin
      req_seen_low <= !start & (req_seen_low | !req_sync);
      decode <= start;
      execute <= decode;
      waiting <= (execute & needs_wait) | (waiting & !done);
      ack <= (complete & !dropped) | (ack & req_sync);
    end
  end

  // held buses copied at the edge that first sees req
  logic        cmd_write;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        cmd_size_ok;

  always_ff @(posedge clk) begin
    if (start) begin
      cmd_write <= req_write;
      cmd_addr <= req_addr;
      cmd_wdata <= req_wdata;
      cmd_size_ok <= req_size_ok;
    end
  end

  // address decode
  logic [4:0] word;
  logic [2:0] slice;
  logic       register_space;
  logic       table_space;
  logic       pattern_space;
  logic [4:0] table_hit;
  logic       taps_hit;
  logic       pdj_hit;
  logic       register_hit;
  logic       mapped;
  logic       stopped;
  logic       read_only;
  logic       access_error;
  logic       write_ok;
  logic       read_ok;

  assign word = cmd_addr[6:2];
  assign slice = cmd_addr[4:2];
  assign register_space = cmd_addr[15:7] == 9'd0;
  assign pattern_space = cmd_addr[15:11] == 5'b01000;

  for (genvar g = 0; g < 5; g++) begin : gen_table_hit
    assign table_hit[g] = cmd_addr[15:11] == 5'(g + 2);
  end

  assign table_space = |table_hit;
  assign taps_hit = word[4:3] == WORD_TAPS[4:3];
  assign pdj_hit = word >= WORD_PDJ & word < WORD_PDJ + 5'(PDJ_WORDS);

  always_comb begin
    case (word)
      WORD_ID, WORD_CTRL, WORD_STATUS, WORD_SOURCE, WORD_PATTERN_LAST, WORD_VICTIM_SEED,
      WORD_AGGRESSOR_SEED, WORD_JITTER_SEED, WORD_LEVELS, WORD_JITTER, WORD_TABLE_SET:
        register_hit = 1'b1;
      default:
        register_hit = taps_hit | pdj_hit;
    endcase
  end

  assign mapped = (register_space & register_hit) | table_space | pattern_space;
  assign stopped = state == STOPPED;
  assign read_only = register_space & (word == WORD_ID | word == WORD_STATUS);

  always_comb begin
    access_error = !cmd_size_ok | cmd_addr[1:0] != 2'd0 | !mapped;
    if (cmd_write & read_only)
      access_error = 1'b1;
    if (cmd_write & register_space & word == WORD_PATTERN_LAST & !stopped)
      access_error = 1'b1;
    if ((table_space | pattern_space) & !stopped)
      access_error = 1'b1;
  end

  // the decode is registered, so that the write strobes and clock-gate enables start at flops
  logic access_error_q;

  always_ff @(posedge clk) begin
    if (decode)
      access_error_q <= access_error;
  end

  assign write_ok = execute & cmd_write & !access_error_q;
  assign read_ok = execute & !cmd_write & !access_error_q;

  // register write strobes
  logic register_write;
  logic arm_write;

  assign register_write = write_ok & register_space;
  assign arm_write = register_write & word == WORD_CTRL & cmd_wdata[0] & stopped;

  // requests to the sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      arm_request <= 1'b0;
      stop_request <= 1'b0;
    end else begin
      arm_request <= arm_write;
      stop_request <= register_write & word == WORD_CTRL & !cmd_wdata[0];
    end
  end

  // SRAM host access
  logic table_commit;

  assign table_commit = write_ok & slice == 3'd7;
  assign host_table_write = table_hit & {5{table_commit}};
  assign host_table_read = table_hit & {5{read_ok}};
  assign host_pattern_write = write_ok & pattern_space & cmd_addr[2];
  assign host_pattern_read = read_ok & pattern_space;
  assign host_addr = pattern_space ? cmd_addr[10:3] : {2'd0, cmd_addr[10:5]};
  assign host_slice = pattern_space ? {2'd0, cmd_addr[2]} : slice;
  assign needs_wait = arm_write | host_pattern_read | (|host_table_read);

  // staging slices 0 to 6
  logic [6:0]   stage_write;
  logic [223:0] staging;

  for (genvar k = 0; k < 7; k++) begin : gen_staging
    logic        gclk;
    logic [31:0] value;

    if (k == 0) begin : gen_shared
      assign stage_write[k] = write_ok & ((table_space & slice == 3'd0) | (pattern_space & !cmd_addr[2]));
    end else begin : gen_table_only
      assign stage_write[k] = write_ok & table_space & slice == 3'(k);
    end

    seg_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_write[k] | rst),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst)
        value <= 32'd0;
      else
        value <= cmd_wdata;
    end

    assign staging[32*k+:32] = value;
  end

  // the last slice of a word comes straight from the held write data, which stays put until
  // the next access, so the staging register has no slice 7
  assign host_wdata[31:0] = staging[31:0];
  assign host_wdata[63:32] = pattern_space ? cmd_wdata : staging[63:32];
  assign host_wdata[223:64] = staging[223:64];
  assign host_wdata[255:224] = cmd_wdata;

  // source select
  logic gclk_source;

  seg_clock_gate u_gate_source (
    .clk         (clk),
    .enable      ((register_write & word == WORD_SOURCE) | rst),
    .test_enable (scan_en),
    .gclk        (gclk_source)
  );

  always_ff @(posedge gclk_source) begin
    if (rst)
      cfg_source <= 2'd0;
    else
      cfg_source <= cmd_wdata[1:0];
  end

  // pattern length
  logic gclk_pattern_last;

  seg_clock_gate u_gate_pattern_last (
    .clk         (clk),
    .enable      ((register_write & word == WORD_PATTERN_LAST) | rst),
    .test_enable (scan_en),
    .gclk        (gclk_pattern_last)
  );

  always_ff @(posedge gclk_pattern_last) begin
    if (rst)
      cfg_pattern_last <= 14'd0;
    else
      cfg_pattern_last <= cmd_wdata[13:0];
  end

  // seeds
  logic gclk_victim_seed;
  logic gclk_aggressor_seed;
  logic gclk_jitter_seed;

  seg_clock_gate u_gate_victim_seed (
    .clk         (clk),
    .enable      ((register_write & word == WORD_VICTIM_SEED) | rst),
    .test_enable (scan_en),
    .gclk        (gclk_victim_seed)
  );

  always_ff @(posedge gclk_victim_seed) begin
    if (rst)
      cfg_victim_seed <= 31'd0;
    else
      cfg_victim_seed <= cmd_wdata[30:0];
  end

  seg_clock_gate u_gate_aggressor_seed (
    .clk         (clk),
    .enable      ((register_write & word == WORD_AGGRESSOR_SEED) | rst),
    .test_enable (scan_en),
    .gclk        (gclk_aggressor_seed)
  );

  always_ff @(posedge gclk_aggressor_seed) begin
    if (rst)
      cfg_aggressor_seed <= 31'd0;
    else
      cfg_aggressor_seed <= cmd_wdata[30:0];
  end

  seg_clock_gate u_gate_jitter_seed (
    .clk         (clk),
    .enable      ((register_write & word == WORD_JITTER_SEED) | rst),
    .test_enable (scan_en),
    .gclk        (gclk_jitter_seed)
  );

  always_ff @(posedge gclk_jitter_seed) begin
    if (rst)
      cfg_jitter_seed <= 31'd0;
    else
      cfg_jitter_seed <= cmd_wdata[30:0];
  end

  // levels
  logic gclk_levels;

  seg_clock_gate u_gate_levels (
    .clk         (clk),
    .enable      ((register_write & word == WORD_LEVELS) | rst),
    .test_enable (scan_en),
    .gclk        (gclk_levels)
  );

  always_ff @(posedge gclk_levels) begin
    if (rst) begin
      cfg_level_hi <= 12'd0;
      cfg_level_lo <= 12'd0;
    end else begin
      cfg_level_hi <= cmd_wdata[11:0];
      cfg_level_lo <= cmd_wdata[27:16];
    end
  end

  // jitter offset and shift
  logic gclk_jitter;

  seg_clock_gate u_gate_jitter (
    .clk         (clk),
    .enable      ((register_write & word == WORD_JITTER) | rst),
    .test_enable (scan_en),
    .gclk        (gclk_jitter)
  );

  always_ff @(posedge gclk_jitter) begin
    if (rst) begin
      cfg_jit_offset <= 8'd0;
      cfg_jit_shift <= 4'd0;
    end else begin
      cfg_jit_offset <= cmd_wdata[7:0];
      cfg_jit_shift <= cmd_wdata[11:8];
    end
  end

  // table set
  logic gclk_table_set;

  seg_clock_gate u_gate_table_set (
    .clk         (clk),
    .enable      ((register_write & word == WORD_TABLE_SET) | rst),
    .test_enable (scan_en),
    .gclk        (gclk_table_set)
  );

  always_ff @(posedge gclk_table_set) begin
    if (rst)
      cfg_table_set <= 2'd0;
    else
      cfg_table_set <= cmd_wdata[1:0];
  end

  // jitter taps, one bank per word
  for (genvar w = 0; w < 8; w++) begin : gen_taps
    logic        gclk;
    logic [31:0] value;

    seg_clock_gate u_gate (
      .clk         (clk),
      .enable      ((register_write & word == WORD_TAPS + 5'(w)) | rst),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst)
        value <= 32'd0;
      else
        value <= cmd_wdata;
    end

    assign cfg_taps[32*w+:32] = value;
  end

  // pattern-dependent delays, one bank per word
  for (genvar w = 0; w < PDJ_WORDS; w++) begin : gen_pdj
    logic        gclk;
    logic [31:0] value;

    seg_clock_gate u_gate (
      .clk         (clk),
      .enable      ((register_write & word == WORD_PDJ + 5'(w)) | rst),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst)
        value <= 32'd0;
      else
        value <= cmd_wdata;
    end

    assign cfg_pdj[32*w+:32] = value;
  end

  // register read
  logic [31:0] register_rdata;

  always_comb begin
    register_rdata = 32'd0;
    case (word)
      WORD_ID:
        register_rdata = ID_VALUE;
      WORD_CTRL:
        register_rdata[0] = !stopped;
      WORD_STATUS:
        register_rdata[1:0] = state;
      WORD_SOURCE:
        register_rdata[1:0] = cfg_source;
      WORD_PATTERN_LAST:
        register_rdata[13:0] = cfg_pattern_last;
      WORD_VICTIM_SEED:
        register_rdata[30:0] = cfg_victim_seed;
      WORD_AGGRESSOR_SEED:
        register_rdata[30:0] = cfg_aggressor_seed;
      WORD_JITTER_SEED:
        register_rdata[30:0] = cfg_jitter_seed;
      WORD_LEVELS:
        register_rdata = {4'd0, cfg_level_lo, 4'd0, cfg_level_hi};
      WORD_JITTER:
        register_rdata[11:0] = {cfg_jit_shift, cfg_jit_offset};
      WORD_TABLE_SET:
        register_rdata[1:0] = cfg_table_set;
      default:
        register_rdata = 32'd0;
    endcase
    for (int w = 0; w < 8; w++) begin
      if (word == WORD_TAPS + 5'(w))
        register_rdata = cfg_taps[32*w+:32];
    end
    for (int w = 0; w < PDJ_WORDS; w++) begin
      if (word == WORD_PDJ + 5'(w))
        register_rdata = cfg_pdj[32*w+:32];
    end
  end

  // response, held while ack is high
  always_ff @(posedge clk) begin
    if (complete) begin
      ack_error <= execute & access_error_q;
      ack_rdata <= execute ? register_rdata : (pattern_space ? pattern_rdata : table_rdata);
    end
  end

endmodule
