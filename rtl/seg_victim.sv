module seg_victim #(
  parameter int PDJ_HISTORY = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    frame_start,
  input  logic                    prefetch_start,
  input  logic                    host_owns,
  input  logic [1:0]              cfg_source,
  input  logic [13:0]             cfg_pattern_last,
  input  logic [30:0]             cfg_victim_seed,
  input  logic [7:0]              host_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]              host_slice,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [63:0]             host_wdata,
  input  logic                    host_pattern_write,
  input  logic                    host_pattern_read,
  output logic                    prefetch_done,
  output logic [31:0]             pattern_rdata,
  output logic                    pattern_rvalid,
  output logic [PDJ_HISTORY+16:0] victim_window
);

  localparam int HISTORY = PDJ_HISTORY + 1;
  localparam logic [1:0] SOURCE_PATTERN = 2'd3;

  // source select, read at the frame start
  logic [1:0] source_q;
  logic [1:0] source;

  assign source = frame_start ? cfg_source : source_q;

  always_ff @(posedge clk) begin
    if (frame_start)
      source_q <= cfg_source;
  end

  // prbs generators, each holding its next bits lowest first
  logic [30:0] prbs_state;
  logic [15:0] prbs_bits [3];
  logic [30:0] prbs_next [3];

  for (genvar q = 0; q < 3; q++) begin : gen_prbs
    localparam int N = (q == 0) ? 7 : (q == 1) ? 15 : 31;
    localparam int TAP = (q == 0) ? 6 : (q == 1) ? 14 : 28;

    logic [N-1:0]  seed;
    logic [N-1:0]  current;
    logic [N+15:0] extended;

    // sixteen steps of b[m] = b[m-TAP] ^ b[m-N]
    function automatic logic [N+15:0] advance(input logic [N-1:0] start);
      logic [N+15:0] steps;
      steps[N-1:0] = start;
      for (int k = N; k < N + 16; k++) begin
        steps[k] = steps[k-TAP] ^ steps[k-N];
      end
      return steps;
    endfunction

    assign seed = (cfg_victim_seed[N-1:0] == '0) ? '1 : cfg_victim_seed[N-1:0];
    assign current = frame_start ? seed : prbs_state[N-1:0];
    assign extended = advance(current);

    assign prbs_bits[q] = extended[15:0];
    assign prbs_next[q] = 31'(extended[N+15:16]);
  end

  always_ff @(posedge clk) begin
    case (source)
      2'd0:
        prbs_state <= prbs_next[0];
      2'd1:
        prbs_state <= prbs_next[1];
      default:
        prbs_state <= prbs_next[2];
    endcase
  end

  // pattern SRAM
  logic        sram_read;
  logic [7:0]  sram_address;
  logic [63:0] sram_data;

  seg_sram_pattern u_pattern (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .host_owns   (host_owns),
    .host_addr   (host_addr),
    .host_slice  (host_slice[0]),
    .host_wdata  (host_wdata),
    .host_write  (host_pattern_write),
    .host_read   (host_pattern_read),
    .read        (sram_read),
    .address     (sram_address),
    .read_data   (sram_data),
    .host_rdata  (pattern_rdata),
    .host_rvalid (pattern_rvalid)
  );

  // pattern geometry, taken at the arm
  logic [7:0] last_word;
  logic [6:0] last_length;
  logic       single;

  always_ff @(posedge clk) begin
    if (prefetch_start) begin
      last_word <= cfg_pattern_last[13:6];
      last_length <= 7'(cfg_pattern_last[5:0]) + 7'd1;
      single <= cfg_pattern_last[13:6] == 8'd0;
    end
  end

  // word 0, read at address 0 and then doubled until it holds 33 to 64 bits
  logic        fetching;
  logic        building;
  logic        repeats;
  logic        built;
  logic [63:0] word0;
  logic [6:0]  word0_length;
  logic [6:0]  fetched_length;
  logic [6:0]  doubled_length;
  logic [63:0] doubled;

  assign repeats = single & last_length <= 7'd32;
  assign built = word0_length >= 7'd17;
  assign fetched_length = single ? last_length : 7'd64;
  assign doubled_length = {word0_length[5:0], 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      fetching <= 1'b0;
      building <= 1'b0;
      prefetch_done <= 1'b0;
    end else begin
      fetching <= prefetch_start;
      building <= (fetching & repeats) | (building & !built);
      prefetch_done <= (fetching & !repeats) | (building & built);
    end
  end

  always_ff @(posedge clk) begin
    if (fetching) begin
      word0 <= sram_data;
      word0_length <= fetched_length;
    end else if (building) begin
      word0 <= doubled;
      word0_length <= doubled_length;
    end
  end

  // The SRAM source runs from a frame start on the user pattern until the host takes the
  // SRAM back, and its flags stay clear otherwise.
  logic active;

  always_ff @(posedge clk) begin
    if (rst)
      active <= 1'b0;
    else if (frame_start)
      active <= cfg_source == SOURCE_PATTERN;
    else if (host_owns)
      active <= 1'b0;
  end

  // next chunk: word 0 from its register, or the head word from the SRAM
  logic        use_word0;
  logic        head_valid;
  logic        head_last;
  logic [63:0] head;
  logic        chunk_ready;
  logic [63:0] chunk;
  logic [6:0]  chunk_length;
  logic [6:0]  offset;
  logic        append;
  logic        pop;

  assign chunk_ready = use_word0 | head_valid;
  assign chunk = use_word0 ? word0 : head;
  assign chunk_length = use_word0 ? word0_length : (head_last ? last_length : 7'd64);
  assign append = active & chunk_ready & !offset[6];
  assign pop = append & !use_word0;

  always_ff @(posedge clk) begin
    if (frame_start)
      use_word0 <= single;
    else if (fetching)
      use_word0 <= 1'b1;
    else if (append)
      use_word0 <= single | (!use_word0 & head_last);
  end

  // SRAM words 1 to last_word in turn, one in flight at most, each read only when the head
  // will be free for it
  logic       start_fetch;
  logic       next_fetch;
  logic       fetch;
  logic       inflight;
  logic       inflight_last;
  logic [7:0] read_address;
  logic [7:0] address;
  logic       last;

  assign start_fetch = cfg_source == SOURCE_PATTERN & !single;
  assign next_fetch = active & !single & !inflight & (!head_valid | pop);
  assign fetch = frame_start ? start_fetch : next_fetch;
  assign address = frame_start ? 8'd1 : read_address;
  assign last = address == last_word;

  // The macro pins are driven without a register, so that word 1, read at edge 1, reaches
  // the head for the append at edge 3. One cycle later, patterns of 65 to 79 bits would run
  // the buffer dry.
  assign sram_read = prefetch_start | fetch;
  assign sram_address = prefetch_start ? 8'd0 : address;

  always_ff @(posedge clk) begin
    if (fetch)
      read_address <= last ? 8'd1 : address + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      inflight <= fetch;
      head_valid <= !frame_start & (inflight | (head_valid & !pop));
    end
  end

  always_ff @(posedge clk) begin
    inflight_last <= last;
  end

  always_ff @(posedge clk) begin
    if (inflight) begin
      head <= sram_data;
      head_last <= inflight_last;
    end
  end

  // bit buffer: offset counts the bits left after this cycle's 16, and a chunk is placed there
  logic [127:0] buffer;
  logic [127:0] remaining;
  logic [127:0] placed;
  logic [63:0]  above;
  logic [127:0] appended;

  assign remaining = {16'd0, buffer[127:16]};
  assign placed = {64'd0, chunk} << offset[5:0];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      above[i] = 6'(i) >= offset[5:0];
    end
  end

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      appended[i] = (append & (i >= 64 | above[i % 64])) ? placed[i] : remaining[i];
    end
  end

  // The copy of a short pattern is doubled through the append shifter, which is idle while
  // the channel arms, with word 0 as the chunk and its length as the offset.
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      doubled[i] = above[i] ? placed[i] : word0[i];
    end
  end

  // A frame starts with word 0, whose first 16 bits leave at once, so at most 48 bits are
  // left and the bits above them are not loaded.
  always_ff @(posedge clk) begin
    if (frame_start)
      buffer[47:0] <= word0[63:16];
    else
      buffer[47:0] <= appended[47:0];
    buffer[127:48] <= appended[127:48];
  end

  always_ff @(posedge clk) begin
    if (frame_start)
      offset <= word0_length - 7'd32;
    else if (fetching)
      offset <= fetched_length;
    else if (building)
      offset <= doubled_length;
    else
      offset <= offset - 7'd16 + (append ? chunk_length : 7'd0);
  end

  // victim window, edge 1
  logic [15:0] pattern_bits;
  logic [15:0] bits;

  assign pattern_bits = frame_start ? word0[15:0] : buffer[15:0];

  always_comb begin
    case (source)
      2'd0:
        bits = prbs_bits[0];
      2'd1:
        bits = prbs_bits[1];
      2'd2:
        bits = prbs_bits[2];
      default:
        bits = pattern_bits;
    endcase
  end

  always_ff @(posedge clk) begin
    victim_window[HISTORY+15:HISTORY] <= bits;
    victim_window[HISTORY-1:0] <= frame_start ? '0 : victim_window[HISTORY+15:16];
  end

endmodule
