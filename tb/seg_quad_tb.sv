`timescale 1ns / 1ps

module seg_quad_tb;

  localparam int CHANNELS = 4;
  // frame sync sampled at the top's port to the edge that launches the first sample on a
  // channel's dac_data: the top's capture flop and the block's 10
  localparam int LATENCY = 11;
  // the stand-in registers the marker and the samples once more before dac_out and the probe
  localparam int RETIME = 1;
  localparam int PDJ_HISTORY = 2;
  localparam int PDJ_WORDS = (1 << PDJ_HISTORY) / 4;
  localparam logic [31:0] ID_VALUE = 32'h5345_4732;
  localparam real FAB_PERIOD = 4.0;
  localparam int STOP_MARGIN = 192;
  localparam int WORKLOAD_CYCLES = 4096;
  localparam int TRANSFER_TIMEOUT = 200;
  localparam real RESET_PULSE_NS = 0.35;
  // A transfer to a sample domain held in reset ends by this clk_fab edge after it is accepted, or
  // after smp_rst_n falls if that is later.
  localparam int HELD_ERROR_EDGES = 4;

  // register map of one channel
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] SOURCE = 16'h000C;
  localparam logic [15:0] PATTERN_LAST = 16'h0010;
  localparam logic [15:0] VICTIM_SEED = 16'h0014;
  localparam logic [15:0] AGGRESSOR_SEED = 16'h0018;
  localparam logic [15:0] JITTER_SEED = 16'h001C;
  localparam logic [15:0] LEVELS = 16'h0020;
  localparam logic [15:0] JITTER = 16'h0024;
  localparam logic [15:0] TABLE_SET = 16'h0028;
  localparam logic [15:0] TAPS = 16'h0040;
  localparam logic [15:0] PDJ = 16'h0060;

  localparam int STOPPED = 0;
  localparam int ARMED = 1;
  localparam int RUNNING = 2;

  localparam bit READ = 1'b0;
  localparam bit WRITE = 1'b1;

  typedef enum int {OUTCOME_MAP, OUTCOME_ERROR, OUTCOME_EITHER, OUTCOME_DROPPED, OUTCOME_DROPPED_OR_MAP} outcome_t;
  typedef enum int {RESULT_OKAY, RESULT_ERROR, RESULT_DROPPED} result_t;

  // ports
  logic clk_smp = 1'b0;
  logic clk_fab = 1'b0;
  logic smp_rst_n = 1'b1;
  logic ahb_hresetn = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [17:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic frame_sync = 1'b0;
  logic [3:0] dac_out;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  seg_quad dut (
    .clk_smp(clk_smp),
    .smp_rst_n(smp_rst_n),
    .clk_fab(clk_fab),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .frame_sync(frame_sync),
    .dac_out(dac_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks and run selection
  real smp_period = 1.0;
  real fab_phase = 0.3;
  real watchdog_ns = 200000.0;
  bit smp_clock_on = 1'b1;
  string test_name = "";
  int smp_edge = 0;
  int fab_edge = 0;

  // output checker state, one entry per channel
  bit output_check = 1'b0;
  bit frame_active [CHANNELS];
  int frame_now [CHANNELS];
  int frame_cycle [CHANNELS];
  int frames_started [CHANNELS];
  int pending_sync_edge [CHANNELS][$];
  int pending_sync_frame [CHANNELS][$];
  bit stop_pending [CHANNELS];
  bit stopped_in_frame [CHANNELS];
  int first_sample_edge [CHANNELS];
  int cut_edge = -1;
  bit measuring = 1'b0;
  longint delivered_samples = 0;
  int measured_cycles = 0;
  int latency_seen = -1;
  int compared_cycles = 0;
  int frames_checked = 0;
  int channel_skew = 0;
  int sync_first_low [int];
  int sync_first_high [int];

  // frame sync plan
  int planned_edge [$];
  int planned_base [$];
  int sync_decided = 0;
  int next_sync_edge = -1;

  // bus state
  bit monitor_enable = 1'b0;
  bit monitor_data_phase = 1'b0;
  bit monitor_read = 1'b0;
  bit error_first_cycle = 1'b0;
  bit hresetn_low_seen = 1'b0;
  bit bus_hold = 1'b0;

  event bus_data_phase;
  realtime bus_continue_time = -1.0;
  bit bus_busy = 1'b0;
  int transfers = 0;
  result_t last_result = RESULT_OKAY;
  bit request_pending = 1'b0;
  bit request_write;
  logic [17:0] request_address;
  logic [31:0] request_data;
  logic [2:0] request_size;
  outcome_t request_outcome;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    void'($value$plusargs("period_ns=%f", smp_period));
    select_run_settings();
    fork
      // a stopped clk_smp stays low and restarts on the same grid
      forever #(smp_period / 2.0) clk_smp = !clk_smp && smp_clock_on;
      begin
        #(fab_phase);
        forever #(FAB_PERIOD / 2.0) clk_fab = ~clk_fab;
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
      end
    join_none
    run_test();
  end

  always @(posedge clk_smp)
    smp_edge++;

  // clk_fab phases are kept off the clk_smp edges and quarter points
  task automatic select_run_settings();
    case (test_name)
      "workload":          begin fab_phase = 0.30; watchdog_ns = 150000.0; end
      "frames":            begin fab_phase = 0.15; watchdog_ns = 150000.0; end
      "patterns":          begin fab_phase = 0.25; watchdog_ns = 150000.0; end
      "host":              begin fab_phase = 0.40; watchdog_ns = 100000.0; end
      "scan":              begin fab_phase = 0.10; watchdog_ns = 20000.0; end
      "sample_reset":      begin fab_phase = 0.35; watchdog_ns = 150000.0; end
      "smp_clock_stopped": begin fab_phase = 0.20; watchdog_ns = 20000.0; end
      default:             watchdog_ns = 1000.0;
    endcase
  endtask

  task automatic run_test();
    $display("run %s, clk_smp %0.3f ns, clk_fab %0.1f ns", test_name, smp_period, FAB_PERIOD);
    case (test_name)
      "workload":          run_workload();
      "frames":            run_frames();
      "patterns":          run_patterns();
      "host":              run_host();
      "scan":              run_scan();
      "sample_reset":      run_sample_reset();
      "smp_clock_stopped": run_smp_clock_stopped();
      default:             fail({"unknown run '", test_name, "', give +test=NAME"});
    endcase
    $display("checked %0d channel frames, %0d channel cycles against the model, %0d bus transfers",
             frames_checked, compared_cycles, transfers);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic fail(string message);
    $display("BENCH FAIL: %s (%0.3f ns, clk_smp edge %0d, clk_fab edge %0d)", message, $realtime, smp_edge, fab_edge);
    $error("%s", message);
    $finish;
  endtask

  function automatic logic [17:0] channel_address(int channel, logic [15:0] address);
    return {2'(channel), address};
  endfunction

  // case files from tests/cases/generate_quad.py
  logic [47:0] host_writes [0:8191];
  logic [63:0] frame_records [0:255];
  logic [255:0] expected [0:32767];
  int section_start [0:63];
  int frame_total = 0;

  task automatic load_case(string name, int sections, int frames);
    string path;
    int index;
    int words;

    host_writes[0] = '0;
    frame_records[0] = '0;
    expected[0] = '0;

    path = {"tests/cases/", name, ".writes"};
    $readmemh(path, host_writes);
    if (host_writes[0] !== {16'hFFFE, 32'(sections)})
      fail({path, " is missing or does not hold the sections this run plays"});
    index = 1;
    for (int section = 0; section < sections; section++) begin
      section_start[section] = index;
      while (host_writes[index][47:32] !== 16'hFFFF) begin
        index++;
        if (index >= $size(host_writes))
          fail({path, " ends inside a section"});
      end
      index++;
    end

    path = {"tests/cases/", name, ".frames"};
    $readmemh(path, frame_records);
    if (frame_records[0] !== {32'h5345_4746, 32'(frames)} || frame_records[frames + 1] !== frame_records[0])
      fail({path, " is missing, short, or does not hold the frames this run starts"});
    frame_total = frames;

    path = {"tests/cases/", name, ".expect"};
    $readmemh(path, expected);
    words = int'(expected[0][31:0]);
    if (expected[0][255:224] !== 32'h5345_4745 || words + 2 > $size(expected) || expected[words + 1] !== expected[0])
      fail({path, " is missing or short"});
    for (int frame = 0; frame < frames; frame++)
      if (frame_offset(frame) + frame_stride(frame) > words || frame_length(frame) > frame_stride(frame))
        fail($sformatf("%s: frame %0d lies outside the expected words", path, frame));
  endtask

  function automatic int frame_offset(int frame);
    return int'(frame_records[frame + 1][63:40]);
  endfunction

  function automatic int frame_stride(int frame);
    return int'(frame_records[frame + 1][39:24]);
  endfunction

  function automatic int frame_length(int frame);
    return int'(frame_records[frame + 1][15:0]);
  endfunction

  function automatic logic [255:0] expected_word(int frame, int cycle);
    return expected[1 + frame_offset(frame) + cycle];
  endfunction

  task automatic play_section(int section, int channel);
    for (int index = section_start[section]; host_writes[index][47:32] !== 16'hFFFF; index++)
      host_transfer(WRITE, channel_address(channel, host_writes[index][47:32]), host_writes[index][31:0]);
  endtask

  // register and SRAM shadows for read-back
  int channel_state [CHANNELS];
  logic [31:0] register_shadow [CHANNELS][0:31];
  logic [255:0] staging [CHANNELS];
  logic [7:0] staging_known [CHANNELS];
  logic [255:0] table_shadow [CHANNELS][0:4][0:63];
  bit table_known [CHANNELS][0:4][0:63];
  logic [63:0] pattern_shadow [CHANNELS][0:255];
  bit pattern_known [CHANNELS][0:255];

  function automatic logic [31:0] register_mask(logic [15:0] address);
    if (address >= TAPS && address < TAPS + 16'd32)
      return 32'hFFFF_FFFF;
    if (address >= PDJ && address < PDJ + 16'(4 * PDJ_WORDS))
      return 32'hFFFF_FFFF;
    case (address)
      ID, STATUS:     return 32'hFFFF_FFFF;
      CTRL:           return 32'h0000_0001;
      SOURCE:         return 32'h0000_0003;
      PATTERN_LAST:   return 32'h0000_3FFF;
      VICTIM_SEED, AGGRESSOR_SEED, JITTER_SEED:
                      return 32'h7FFF_FFFF;
      LEVELS:         return 32'h0FFF_0FFF;
      JITTER:         return 32'h0000_0FFF;
      TABLE_SET:      return 32'h0000_0003;
      default:        return 32'h0;
    endcase
  endfunction

  function automatic bit is_table(logic [15:0] address);
    return address >= 16'h1000 && address < 16'h3800;
  endfunction

  function automatic bit is_pattern(logic [15:0] address);
    return address >= 16'h4000 && address < 16'h4800;
  endfunction

  function automatic logic [15:0] table_address(int table_number, int word, int slice);
    return 16'(32'h1000 + 32'h800 * table_number + 32 * word + 4 * slice);
  endfunction

  function automatic logic [15:0] pattern_address(int word, int slice);
    return 16'(32'h4000 + 8 * word + 4 * slice);
  endfunction

  function automatic bit refused_by_map(bit write, logic [17:0] full_address, logic [2:0] size);
    int channel;
    logic [15:0] address;

    channel = int'(full_address[17:16]);
    address = full_address[15:0];
    if (size != 3'd2 || address[1:0] != 2'b00)
      return 1'b1;
    if (is_table(address) || is_pattern(address))
      return channel_state[channel] != STOPPED;
    if (register_mask(address) == 32'h0)
      return 1'b1;
    if (write && (address == ID || address == STATUS))
      return 1'b1;
    if (write && address == PATTERN_LAST)
      return channel_state[channel] != STOPPED;
    return 1'b0;
  endfunction

  task automatic shadow_write(logic [17:0] full_address, logic [31:0] data);
    int channel;
    logic [15:0] address;
    int table_number;
    int word;
    int slice;

    channel = int'(full_address[17:16]);
    address = full_address[15:0];
    if (address == CTRL) begin
      if (!data[0])
        channel_state[channel] = STOPPED;
      else if (channel_state[channel] == STOPPED)
        channel_state[channel] = ARMED;
    end
    else if (is_table(address)) begin
      table_number = (int'(address) - 32'h1000) >> 11;
      word = int'(address[10:5]);
      slice = int'(address[4:2]);
      if (slice < 7) begin
        staging[channel][32 * slice +: 32] = data;
        staging_known[channel][slice] = 1'b1;
      end
      else begin
        if (staging_known[channel][6:0] != 7'h7F)
          fail("testbench commits a table word whose staged slices it does not know");
        table_shadow[channel][table_number][word] = {data, staging[channel][223:0]};
        table_known[channel][table_number][word] = 1'b1;
      end
    end
    else if (is_pattern(address)) begin
      word = int'(address[10:3]);
      if (!address[2]) begin
        staging[channel][31:0] = data;
        staging_known[channel][0] = 1'b1;
      end
      else begin
        if (!staging_known[channel][0])
          fail("testbench commits a pattern word whose staged slice it does not know");
        pattern_shadow[channel][word] = {data, staging[channel][31:0]};
        pattern_known[channel][word] = 1'b1;
        // whether the last slice enters the staging register is left open
        staging_known[channel][1] = 1'b0;
      end
    end
    else
      register_shadow[channel][address[6:2]] = data & register_mask(address);
  endtask

  function automatic logic [31:0] expected_read(logic [17:0] full_address);
    int channel;
    logic [15:0] address;

    channel = int'(full_address[17:16]);
    address = full_address[15:0];
    if (address == ID)
      return ID_VALUE;
    if (address == CTRL)
      return {31'b0, channel_state[channel] != STOPPED};
    if (address == STATUS)
      return 32'(channel_state[channel]);
    if (is_table(address))
      return table_shadow[channel][(int'(address) - 32'h1000) >> 11][address[10:5]][32 * address[4:2] +: 32];
    if (is_pattern(address))
      return pattern_shadow[channel][address[10:3]][32 * address[2] +: 32];
    return register_shadow[channel][address[6:2]];
  endfunction

  function automatic bit shadow_known(logic [17:0] full_address);
    int channel;
    logic [15:0] address;

    channel = int'(full_address[17:16]);
    address = full_address[15:0];
    if (is_table(address))
      return table_known[channel][(int'(address) - 32'h1000) >> 11][address[10:5]];
    if (is_pattern(address))
      return pattern_known[channel][address[10:3]];
    return 1'b1;
  endfunction

  task automatic clear_shadow_by_sample_reset();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int index = 0; index < 32; index++)
        register_shadow[channel][index] = '0;
      staging[channel] = '0;
      staging_known[channel] = '1;
      channel_state[channel] = STOPPED;
    end
    planned_edge.delete();
    planned_base.delete();
    next_sync_edge = -1;
  endtask

  // AHB-Lite monitor
  always @(posedge clk_fab) begin
    fab_edge++;
    hresetn_low_seen = !ahb_hresetn;
    if (!ahb_hresetn) begin
      monitor_data_phase = 1'b0;
      error_first_cycle = 1'b0;
    end
    else if (ahb_hready === 1'b1) begin
      monitor_data_phase = ahb_hsel && ahb_htrans[1];
      monitor_read = !ahb_hwrite;
    end
  end

  // ahb_hready is the bus copy of ahb_hreadyout, driven mid-cycle to keep zero-delay netlists free of races
  always @(negedge clk_fab) begin
    #(0.5);
    ahb_hready = (ahb_hreadyout !== 1'b0) && !bus_hold;
  end

  always @(negedge clk_fab)
    if (monitor_enable)
      check_bus_cycle();

  task automatic check_bus_cycle();
    if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata}))
      fail($sformatf("ahb_hreadyout %b, ahb_hresp %b or ahb_hrdata %h unknown", ahb_hreadyout, ahb_hresp, ahb_hrdata));
    if (error_first_cycle && !(ahb_hresp && ahb_hreadyout))
      fail("ERROR response without its second cycle");
    if (!error_first_cycle && ahb_hresp && ahb_hreadyout)
      fail("ERROR response without its first cycle");
    if (!monitor_data_phase && (!ahb_hreadyout || ahb_hresp))
      fail("ahb_hreadyout low or ahb_hresp high outside a data phase");
    if (ahb_hrdata != 32'h0 && !(monitor_data_phase && monitor_read && ahb_hreadyout && !ahb_hresp))
      fail($sformatf("ahb_hrdata is %h outside the last cycle of an OKAY read", ahb_hrdata));
    error_first_cycle = ahb_hresp && !ahb_hreadyout;
  endtask

  // AHB-Lite master, which drives the inverted address in every cycle without an address phase
  task automatic bus_transfer(input bit write, input logic [17:0] address, input logic [31:0] data,
                              input logic [2:0] size, output result_t result, output logic [31:0] read_data);
    int waits;

    read_data = 'x;
    if ($realtime != bus_continue_time)
      @(negedge clk_fab);
    bus_busy = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;

    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = ~address;
    ahb_hwrite = !write;
    ahb_hsize = 3'd0;
    ahb_hwdata = write ? data : 32'hDEAD_BEEF ^ {address[15:0], address[15:0]};
    if (hresetn_low_seen) begin
      result = RESULT_DROPPED;
      bus_continue_time = $realtime;
      bus_busy = 1'b0;
      return;
    end
    if (!monitor_data_phase)
      fail($sformatf("address phase of %h not accepted with the bus idle", address));
    -> bus_data_phase;

    waits = 0;
    forever begin
      if (hresetn_low_seen) begin
        result = RESULT_DROPPED;
        break;
      end
      if (scan_en) begin
        waits++;
        @(negedge clk_fab);
        continue;
      end
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail($sformatf("ahb_hreadyout or ahb_hresp unknown during the transfer to %h", address));
      if (ahb_hreadyout && !ahb_hresp) begin
        result = RESULT_OKAY;
        read_data = ahb_hrdata;
        break;
      end
      if (ahb_hreadyout && ahb_hresp)
        fail($sformatf("ERROR to %h without its first cycle", address));
      if (ahb_hresp) begin
        @(negedge clk_fab);
        if (hresetn_low_seen) begin
          result = RESULT_DROPPED;
          break;
        end
        if (!(ahb_hresp && ahb_hreadyout))
          fail($sformatf("ERROR to %h without its second cycle", address));
        result = RESULT_ERROR;
        break;
      end
      waits++;
      if (waits > TRANSFER_TIMEOUT)
        fail($sformatf("no response to the transfer to %h in %0d clk_fab cycles", address, TRANSFER_TIMEOUT));
      @(negedge clk_fab);
    end
    bus_continue_time = $realtime;
    bus_busy = 1'b0;
  endtask

  function automatic string result_name(result_t result);
    case (result)
      RESULT_OKAY:  return "OKAY";
      RESULT_ERROR: return "ERROR";
      default:      return "no response";
    endcase
  endfunction

  // one process serves every host transfer, because Verilator inlines a task at each call
  task automatic host_transfer(bit write, logic [17:0] address, logic [31:0] data = 32'h0,
                               outcome_t outcome = OUTCOME_MAP, logic [2:0] size = 3'd2);
    request_write = write;
    request_address = address;
    request_data = data;
    request_size = size;
    request_outcome = outcome;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  task automatic host_write(logic [17:0] address, logic [31:0] data);
    host_transfer(WRITE, address, data);
  endtask

  task automatic host_read(logic [17:0] address);
    host_transfer(READ, address);
  endtask

  initial
    forever begin
      wait (request_pending);
      serve_transfer();
      request_pending = 1'b0;
    end

  task automatic serve_transfer();
    result_t result;
    result_t wanted;
    logic [31:0] read_data;
    logic [31:0] expected_data;
    bit good;

    wanted = refused_by_map(request_write, request_address, request_size) ? RESULT_ERROR : RESULT_OKAY;
    bus_transfer(request_write, request_address, request_data, request_size, result, read_data);
    last_result = result;
    transfers++;
    case (request_outcome)
      OUTCOME_MAP:            good = result == wanted;
      OUTCOME_ERROR:          good = result == RESULT_ERROR;
      OUTCOME_EITHER:         good = result == RESULT_ERROR || result == wanted;
      OUTCOME_DROPPED:        good = result == RESULT_DROPPED;
      OUTCOME_DROPPED_OR_MAP: good = result == RESULT_DROPPED || result == wanted;
      default:                good = 1'b0;
    endcase
    if (!good)
      fail($sformatf("%s %h (size %0d) ended with %s", request_write ? "write to" : "read of", request_address,
                     request_size, result_name(result)));
    if (result != RESULT_OKAY)
      return;
    if (request_write)
      shadow_write(request_address, request_data);
    else begin
      if (!shadow_known(request_address))
        fail($sformatf("testbench reads SRAM address %h that it never wrote", request_address));
      expected_data = expected_read(request_address);
      if (read_data !== expected_data)
        fail($sformatf("read of %h returned %h, expected %h", request_address, read_data, expected_data));
    end
  endtask

  task automatic bus_at_this_edge();
    bus_continue_time = $realtime;
  endtask

  // Frame sync driver. Every channel that is armed or running takes the sync and runs frame
  // base + channel of the case.
  always @(negedge clk_smp) begin
    logic sync;
    sync = 1'b0;
    sync_decided = smp_edge + 1;
    if (planned_edge.size() != 0) begin
      if (planned_edge[0] < sync_decided)
        fail("a frame sync was planned for an edge that has passed");
      if (planned_edge[0] == sync_decided) begin
        sync = 1'b1;
        if (planned_base[0] >= 0)
          for (int channel = 0; channel < CHANNELS; channel++)
            if (channel_state[channel] != STOPPED) begin
              pending_sync_edge[channel].push_back(sync_decided);
              pending_sync_frame[channel].push_back(planned_base[0] + channel);
            end
        void'(planned_edge.pop_front());
        void'(planned_base.pop_front());
      end
    end
    frame_sync = sync;
  end

  // frames run back to back, each frame sync one frame length after the previous one
  task automatic start_frames(int sync);
    int base;
    int edge_number;
    int length;

    base = CHANNELS * sync;
    if (base + CHANNELS > frame_total)
      fail($sformatf("testbench starts frame sync %0d with %0d frames in the case", sync, frame_total));
    edge_number = next_sync_edge >= 0 ? next_sync_edge : sync_decided + 1;
    if (edge_number <= sync_decided)
      fail($sformatf("testbench fell behind frame sync %0d", sync));
    planned_edge.push_back(edge_number);
    planned_base.push_back(base);
    length = frame_length(base);
    for (int channel = 1; channel < CHANNELS; channel++)
      if (frame_length(base + channel) < length)
        length = frame_length(base + channel);
    next_sync_edge = edge_number + length;
    wait (smp_edge >= edge_number);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channel_state[channel] == ARMED)
        channel_state[channel] = RUNNING;
  endtask

  task automatic ignored_frame_sync();
    int edge_number;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channel_state[channel] != STOPPED)
        fail("testbench plans an ignored frame sync with a channel armed");
    edge_number = sync_decided + 1;
    planned_edge.push_back(edge_number);
    planned_base.push_back(-1);
    wait (smp_edge >= edge_number + LATENCY + RETIME + 4);
  endtask

  // output checker
  always @(negedge clk_smp)
    if (output_check) begin
      if (cut_edge >= 0 && smp_edge >= cut_edge) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          frame_active[channel] = 1'b0;
          pending_sync_edge[channel].delete();
          pending_sync_frame[channel].delete();
        end
        cut_edge = -1;
      end
      if (measuring)
        measured_cycles++;
      for (int channel = 0; channel < CHANNELS; channel++)
        check_output_cycle(channel);
    end

  task automatic check_output_cycle(int channel);
    logic [255:0] samples;
    logic marker;
    int launch;
    int sync_edge;
    int latency;

    samples = seg_quad_probe::sample_word[channel];
    marker = dac_out[channel];
    launch = smp_edge - RETIME;
    if ($isunknown({marker, samples}))
      fail($sformatf("channel %0d: dac_out or the retimed samples unknown", channel));

    // a stop clears the pipeline, so frame syncs accepted just before it never show
    while (stop_pending[channel] && pending_sync_edge[channel].size() != 0
           && launch - pending_sync_edge[channel][0] > LATENCY) begin
      void'(pending_sync_edge[channel].pop_front());
      void'(pending_sync_frame[channel].pop_front());
    end

    if (marker) begin
      if (stopped_in_frame[channel])
        fail($sformatf("dac_out[%0d] rose after the stop had cleared the channel", channel));
      if (pending_sync_edge[channel].size() == 0)
        fail($sformatf("dac_out[%0d] high with no frame sync pending", channel));
      sync_edge = pending_sync_edge[channel].pop_front();
      frame_now[channel] = pending_sync_frame[channel].pop_front();
      latency = launch - sync_edge;
      if (latency != LATENCY)
        fail($sformatf("channel %0d: frame %0d started %0d cycles after its frame sync, expected %0d",
                       channel, frame_now[channel], latency, LATENCY));
      latency_seen = latency;
      note_first_sample(sync_edge, launch);
      first_sample_edge[channel] = launch;
      frame_active[channel] = 1'b1;
      frame_cycle[channel] = 0;
      frames_started[channel]++;
      frames_checked++;
    end
    else if (!stop_pending[channel] && pending_sync_edge[channel].size() != 0
             && launch - pending_sync_edge[channel][0] >= LATENCY)
      fail($sformatf("no dac_out[%0d] %0d cycles after the frame sync of frame %0d", channel, LATENCY,
                     pending_sync_frame[channel][0]));

    if (frame_active[channel])
      compare_frame_cycle(channel, samples);
    else if (samples != '0)
      fail($sformatf("channel %0d: samples are %h while no frame runs", channel, samples));
  endtask

  // first-sample edges of the channels that took one frame sync
  function automatic void note_first_sample(int sync_edge, int launch);
    if (!sync_first_low.exists(sync_edge)) begin
      sync_first_low[sync_edge] = launch;
      sync_first_high[sync_edge] = launch;
    end
    if (launch < sync_first_low[sync_edge])
      sync_first_low[sync_edge] = launch;
    if (launch > sync_first_high[sync_edge])
      sync_first_high[sync_edge] = launch;
    if (sync_first_high[sync_edge] - sync_first_low[sync_edge] > channel_skew)
      channel_skew = sync_first_high[sync_edge] - sync_first_low[sync_edge];
  endfunction

  task automatic compare_frame_cycle(int channel, logic [255:0] samples);
    logic [255:0] want;
    bit past_end;
    int frame;
    int first;

    frame = frame_now[channel];
    if (frame < 0)
      return;
    past_end = frame_cycle[channel] >= frame_length(frame);
    want = past_end ? '0 : expected_word(frame, frame_cycle[channel]);
    if (stop_pending[channel] && samples == '0 && !dac_out[channel] && (past_end || samples != want)) begin
      frame_active[channel] = 1'b0;
      stopped_in_frame[channel] = 1'b1;
      return;
    end
    if (past_end)
      fail($sformatf("channel %0d: frame %0d ran past its %0d expected cycles", channel, frame, frame_length(frame)));
    if (samples != want) begin
      first = 0;
      for (int sample = 31; sample >= 0; sample--)
        if (samples[8 * sample +: 8] != want[8 * sample +: 8])
          first = sample;
      fail($sformatf("channel %0d frame %0d cycle %0d: sample %0d is %0d, the model gives %0d\n  samples %h\n  model   %h",
                     channel, frame, frame_cycle[channel], first, $signed(samples[8 * first +: 8]),
                     $signed(want[8 * first +: 8]), samples, want));
    end
    frame_cycle[channel]++;
    compared_cycles++;
    if (measuring)
      delivered_samples += 32;
  endtask

  // common steps
  task automatic wait_smp(int cycles);
    repeat (cycles) @(negedge clk_smp);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(negedge clk_fab);
  endtask

  task automatic at_smp_quarter();
    @(posedge clk_smp);
    #(smp_period / 4.0);
  endtask

  task automatic release_resets();
    smp_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    clear_shadow_by_sample_reset();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int table_number = 0; table_number < 5; table_number++)
        for (int word = 0; word < 64; word++)
          table_known[channel][table_number][word] = 1'b0;
      for (int word = 0; word < 256; word++)
        pattern_known[channel][word] = 1'b0;
    end
    repeat (2) @(negedge clk_fab);
    monitor_enable = 1'b1;
    ahb_hresetn = 1'b1;
    at_smp_quarter();
    output_check = 1'b1;
    smp_rst_n = 1'b1;
    wait_fab(2);
  endtask

  task automatic bring_up();
    release_resets();
    for (int channel = 0; channel < CHANNELS; channel++)
      host_read(channel_address(channel, ID));
  endtask

  // the stand-in shows the cleared outputs one edge after the channel
  task automatic assert_sample_reset();
    smp_rst_n = 1'b0;
    cut_edge = smp_edge + 1 + RETIME;
    clear_shadow_by_sample_reset();
  endtask

  task automatic arm(int channel);
    if (channel_state[channel] != STOPPED)
      fail($sformatf("testbench arms channel %0d, which is not stopped", channel));
    host_write(channel_address(channel, CTRL), 32'h1);
  endtask

  task automatic stop_channels(logic [CHANNELS-1:0] channels);
    for (int channel = 0; channel < CHANNELS; channel++)
      stop_pending[channel] |= channels[channel];
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channels[channel])
        host_write(channel_address(channel, CTRL), 32'h0);
    wait_smp(LATENCY + RETIME + 4);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channels[channel]) begin
        if (frame_active[channel] || pending_sync_edge[channel].size() != 0)
          fail($sformatf("channel %0d still carries samples after its stop (frame %0d cycle %0d, %0d syncs pending)",
                         channel, frame_now[channel], frame_cycle[channel], pending_sync_edge[channel].size()));
        stop_pending[channel] = 1'b0;
        stopped_in_frame[channel] = 1'b0;
      end
  endtask

  // frame syncs on every edge while the stop writes are on their way, so that one of them falls in
  // the cycle in which each stop takes effect
  task automatic stop_in_frame_syncs(int sync);
    logic [CHANNELS-1:0] running;
    wait (smp_edge >= next_sync_edge - STOP_MARGIN);
    next_sync_edge = -1;
    for (int channel = 0; channel < CHANNELS; channel++)
      running[channel] = channel_state[channel] != STOPPED;
    fork
      stop_channels(running);
      while (channel_state[0] != STOPPED || channel_state[1] != STOPPED || channel_state[2] != STOPPED
             || channel_state[3] != STOPPED)
        start_frames(sync);
    join
    if (planned_edge.size() != 0)
      fail("frame syncs still planned after the stop");
  endtask

  task automatic run_to_stop_point();
    logic [CHANNELS-1:0] running;
    wait (smp_edge >= next_sync_edge - STOP_MARGIN);
    for (int channel = 0; channel < CHANNELS; channel++)
      running[channel] = channel_state[channel] != STOPPED;
    stop_channels(running);
    next_sync_edge = -1;
  endtask

  task automatic read_registers(int channel);
    host_read(channel_address(channel, ID));
    host_read(channel_address(channel, CTRL));
    host_read(channel_address(channel, STATUS));
    for (logic [15:0] address = SOURCE; address <= TABLE_SET; address += 16'd4)
      host_read(channel_address(channel, address));
    for (int word = 0; word < 8; word++)
      host_read(channel_address(channel, TAPS + 16'(4 * word)));
    for (int word = 0; word < PDJ_WORDS; word++)
      host_read(channel_address(channel, PDJ + 16'(4 * word)));
  endtask

  function automatic logic [31:0] sram_data(int channel, int memory, int word, int slice, int round);
    logic [31:0] mixed;
    mixed = 32'(memory) * 32'h9E37_79B9 + 32'(word) * 32'h85EB_CA6B + 32'(slice) * 32'hC2B2_AE35
            + 32'(round) * 32'h27D4_EB2F + 32'(channel) * 32'h1656_67B1;
    return mixed ^ (mixed >> 15);
  endfunction

  task automatic write_table_word(int channel, int table_number, int word, int round);
    for (int slice = 0; slice < 8; slice++)
      host_write(channel_address(channel, table_address(table_number, word, slice)),
                 sram_data(channel, table_number, word, slice, round));
  endtask

  task automatic read_table_word(int channel, int table_number, int word);
    for (int slice = 0; slice < 8; slice++)
      host_read(channel_address(channel, table_address(table_number, word, slice)));
  endtask

  task automatic write_pattern_word(int channel, int word, int round);
    host_write(channel_address(channel, pattern_address(word, 0)), sram_data(channel, 5, word, 0, round));
    host_write(channel_address(channel, pattern_address(word, 1)), sram_data(channel, 5, word, 1, round));
  endtask

  task automatic read_pattern_word(int channel, int word);
    host_read(channel_address(channel, pattern_address(word, 0)));
    host_read(channel_address(channel, pattern_address(word, 1)));
  endtask

  task automatic wait_frames_started(int count);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channel_state[channel] != STOPPED)
        wait (frames_started[channel] >= count);
  endtask

  // runs

  task automatic run_workload();
    int start_edge;
    real start_ns;

    load_case("quad_workload", CHANNELS, CHANNELS);
    bring_up();
    for (int channel = 0; channel < CHANNELS; channel++)
      play_section(channel, channel);
    for (int channel = 0; channel < CHANNELS; channel++)
      arm(channel);
    start_frames(0);
    wait_frames_started(1);
    start_edge = smp_edge;
    start_ns = $realtime;
    measuring = 1'b1;
    wait (smp_edge > start_edge + WORKLOAD_CYCLES);
    measuring = 1'b0;
    if (measured_cycles != WORKLOAD_CYCLES)
      fail($sformatf("measured %0d cycles instead of %0d", measured_cycles, WORKLOAD_CYCLES));
    if (delivered_samples % longint'(measured_cycles) == 0)
      $display("FIGURE samples_per_cycle %0d", delivered_samples / longint'(measured_cycles));
    else
      $display("FIGURE samples_per_cycle %0.3f", real'(delivered_samples) / real'(measured_cycles));
    $display("FIGURE latency_cycles %0d", latency_seen);
    $display("FIGURE channel_skew_cycles %0d", channel_skew);
    $display("FIGURE workload_start_ns %0d", int'(start_ns));
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    stop_channels('1);
  endtask

  task automatic run_frames();
    localparam int SYNCS = 6;

    load_case("quad_frames", CHANNELS + 1, CHANNELS * SYNCS);
    bring_up();
    for (int channel = 0; channel < CHANNELS; channel++)
      play_section(channel, channel);
    ignored_frame_sync();

    // channel 3 still stopped at the first frame sync, and armed during that frame
    for (int channel = 0; channel < 3; channel++)
      arm(channel);
    start_frames(0);
    arm(3);
    host_read(channel_address(3, STATUS));
    host_read(channel_address(0, STATUS));

    // frame syncs on consecutive edges
    start_frames(1);
    start_frames(2);
    start_frames(3);
    start_frames(4);

    // channel 2 takes a new source and seeds from the next frame sync, and channel 1 stops
    play_section(CHANNELS, 2);
    stop_channels(4'b0010);
    start_frames(5);

    // refused SRAM writes to running channels between accesses to the stopped one
    host_transfer(WRITE, channel_address(0, table_address(1, 4, 7)), 32'h8181_8181);
    host_write(channel_address(1, table_address(1, 4, 7)), sram_data(1, 1, 4, 7, 1));
    host_transfer(WRITE, channel_address(3, pattern_address(0, 1)), 32'h0F0F_0F0F);
    host_read(channel_address(1, table_address(1, 4, 7)));
    run_to_stop_point();
    ignored_frame_sync();
    host_read(channel_address(2, SOURCE));
    host_read(channel_address(3, STATUS));
  endtask

  task automatic run_patterns();
    localparam int ROUNDS = 14;

    load_case("quad_patterns", CHANNELS * (ROUNDS + 1), CHANNELS * (2 * ROUNDS + 1));
    bring_up();
    for (int channel = 0; channel < CHANNELS; channel++)
      play_section(channel, channel);

    // each round gives every channel its own pattern length or PRBS with a zero seed
    for (int round = 0; round < ROUNDS; round++) begin
      for (int channel = 0; channel < CHANNELS; channel++)
        play_section(CHANNELS * (round + 1) + channel, channel);
      for (int channel = 0; channel < CHANNELS; channel++)
        arm(channel);
      start_frames(2 * round);
      start_frames(2 * round + 1);
      if (round < ROUNDS - 1)
        run_to_stop_point();
    end
    stop_in_frame_syncs(2 * ROUNDS);
    ignored_frame_sync();
  endtask

  task automatic write_channel_registers(int channel);
    host_write(channel_address(channel, SOURCE), 32'(channel));
    host_write(channel_address(channel, PATTERN_LAST), 32'h0000_1000 + 32'(channel) * 32'h0111);
    host_write(channel_address(channel, VICTIM_SEED), 32'h1111_1111 * 32'(channel + 1));
    host_write(channel_address(channel, AGGRESSOR_SEED), 32'h0246_8ACE + 32'(channel) * 32'h0101_0101);
    host_write(channel_address(channel, JITTER_SEED), ~(32'h0246_8ACE + 32'(channel)));
    host_write(channel_address(channel, LEVELS), {4'h0, 12'(-100 * channel - 50), 4'h0, 12'(100 * channel + 50)});
    host_write(channel_address(channel, JITTER), 32'h0000_0100 * 32'(channel) + 32'(17 * channel + 3));
    host_write(channel_address(channel, TABLE_SET), 32'(3 - channel));
    for (int word = 0; word < 8; word++)
      host_write(channel_address(channel, TAPS + 16'(4 * word)), sram_data(channel, 7, word, 0, 0));
    for (int word = 0; word < PDJ_WORDS; word++)
      host_write(channel_address(channel, PDJ + 16'(4 * word)), sram_data(channel, 8, word, 0, 0));
  endtask

  task automatic idle_and_busy_transfers(int channel);
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_haddr = channel_address(channel, LEVELS);
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_htrans = 2'b00;
    @(negedge clk_fab);
    ahb_hwdata = 32'h0123_0456;
    ahb_htrans = 2'b01;
    @(negedge clk_fab);
    ahb_hwdata = 32'h0789_0ABC;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    wait_fab(1);
    host_read(channel_address(channel, LEVELS));
  endtask

  // another slave's wait state holds ahb_hready low under the address phase of a transfer to a channel
  task automatic held_hready_transfer(int channel);
    @(negedge clk_fab);
    bus_hold = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = channel_address(channel, VICTIM_SEED);
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_htrans = 2'b10;
    wait_fab(3);
    bus_hold = 1'b0;
    bus_at_this_edge();
    host_write(channel_address(channel, VICTIM_SEED), 32'h1357_9BDF ^ 32'(channel));
    host_read(channel_address(channel, VICTIM_SEED));
  endtask

  // fabric reset during a transfer that may or may not complete first, then a read at the release edge
  task automatic fabric_reset_during(logic [17:0] address, int delay, logic [17:0] next_address);
    fork
      host_transfer(READ, address, 32'h0, OUTCOME_DROPPED_OR_MAP);
      begin
        @(bus_data_phase);
        wait_fab(delay);
        ahb_hresetn = 1'b0;
      end
    join
    @(negedge clk_fab);
    ahb_hresetn = 1'b1;
    bus_at_this_edge();
    host_read(next_address);
  endtask

  task automatic refused_accesses(int channel);
    logic [15:0] unmapped [6] = '{16'h002C, 16'h003C, PDJ + 16'(4 * PDJ_WORDS), 16'h0FFC, 16'h3800, 16'h4800};
    foreach (unmapped[index]) begin
      host_transfer(READ, channel_address(channel, unmapped[index]));
      host_transfer(WRITE, channel_address(channel, unmapped[index]), 32'hFFFF_FFFF);
    end
    host_transfer(WRITE, channel_address(channel, LEVELS), 32'h07FF_0800, OUTCOME_MAP, 3'd1);
    host_transfer(READ, channel_address(channel, ID), 32'h0, OUTCOME_MAP, 3'd3);
    host_transfer(READ, channel_address(channel, LEVELS + 16'd2));
    host_transfer(WRITE, channel_address(channel, ID), 32'h0);
    host_transfer(WRITE, channel_address(channel, STATUS), 32'h2);
    host_read(channel_address(channel, LEVELS));
  endtask

  task automatic run_host();
    bring_up();

    // distinct registers in every channel, read back channel after channel
    for (int channel = 0; channel < CHANNELS; channel++)
      write_channel_registers(channel);
    for (logic [15:0] address = ID; address <= TABLE_SET; address += 16'd4)
      for (int channel = 0; channel < CHANNELS; channel++)
        host_read(channel_address(channel, address));
    for (int word = 0; word < 8; word++)
      for (int channel = 0; channel < CHANNELS; channel++)
        host_read(channel_address(channel, TAPS + 16'(4 * word)));
    for (int channel = 0; channel < CHANNELS; channel++)
      host_read(channel_address(channel, PDJ));

    // SRAM words staged in all four channels at once, so that each staging register holds its own
    for (int slice = 0; slice < 7; slice++)
      for (int channel = 0; channel < CHANNELS; channel++)
        host_write(channel_address(channel, table_address(channel, 9, slice)), sram_data(channel, channel, 9, slice, 1));
    for (int channel = 0; channel < CHANNELS; channel++)
      host_write(channel_address(channel, table_address(channel, 9, 7)), sram_data(channel, channel, 9, 7, 1));
    for (int channel = 0; channel < CHANNELS; channel++)
      host_write(channel_address(channel, table_address(4 - channel, 9, 7)), sram_data(channel, 4 - channel, 9, 7, 2));
    for (int channel = 0; channel < CHANNELS; channel++)
      write_pattern_word(channel, 17 + channel, 1);
    for (int slice = 0; slice < 8; slice++)
      for (int channel = 0; channel < CHANNELS; channel++) begin
        host_read(channel_address(channel, table_address(channel, 9, slice)));
        host_read(channel_address(channel, table_address(4 - channel, 9, slice)));
      end
    for (int channel = 0; channel < CHANNELS; channel++)
      read_pattern_word(channel, 17 + channel);

    // refused in every channel
    for (int channel = 0; channel < CHANNELS; channel++)
      refused_accesses(channel);

    // ERROR from one channel between OKAY transfers to the others
    arm(2);
    for (int round = 0; round < 3; round++) begin
      host_transfer(WRITE, channel_address(2, table_address(round, 9, 7)), 32'h8080_8080);
      host_write(channel_address(1, LEVELS), 32'h0100_0200 + 32'(round));
      host_transfer(READ, channel_address(3, 16'h0030));
      host_read(channel_address(1, LEVELS));
      host_transfer(WRITE, channel_address(0, JITTER), 32'h0000_0F00, OUTCOME_MAP, 3'd1);
      host_read(channel_address(2, STATUS));
      host_transfer(READ, channel_address(2, pattern_address(18, 1)));
      host_transfer(WRITE, channel_address(3, ID), 32'h0);
      host_read(channel_address(0, JITTER));
      host_transfer(WRITE, channel_address(2, PATTERN_LAST), 32'h5);
      host_read(channel_address(3, table_address(3, 9, 2)));
    end
    stop_channels(4'b0100);
    read_table_word(2, 2, 9);
    read_pattern_word(2, 19);
    host_read(channel_address(2, PATTERN_LAST));

    // IDLE, BUSY, and a wait state from another slave
    for (int channel = 0; channel < CHANNELS; channel++) begin
      idle_and_busy_transfers(channel);
      held_hready_transfer(channel);
    end

    // fabric reset in mid-transfer, then a read of another channel at the release edge
    for (int delay = 0; delay < 8; delay++)
      fabric_reset_during(channel_address(delay % CHANNELS, delay % 2 == 0 ? LEVELS : ID), delay,
                          channel_address((delay + delay / CHANNELS) % CHANNELS, VICTIM_SEED));
    for (int delay = 0; delay < 4; delay++)
      fabric_reset_during(channel_address(3 - delay, table_address(3 - delay, 9, 3)), delay + 1,
                          channel_address(delay, table_address(delay, 9, 5)));

    // a write at the release edge
    @(negedge clk_fab);
    ahb_hresetn = 1'b0;
    wait_fab(2);
    ahb_hresetn = 1'b1;
    bus_at_this_edge();
    host_write(channel_address(3, LEVELS), 32'h0456_0789);
    host_read(channel_address(3, LEVELS));
    host_read(channel_address(0, LEVELS));
  endtask

  // a write accepted at the given clk_fab edge after smp_rst_n rises
  task automatic release_sample_reset_with(int edges, logic [17:0] address, logic [31:0] data, outcome_t outcome);
    @(negedge clk_fab);
    fork
      begin
        #(0.5);
        smp_rst_n = 1'b1;
      end
      begin
        wait_fab(edges - 1);
        bus_at_this_edge();
        host_transfer(WRITE, address, data, outcome);
      end
    join
  endtask

  task automatic read_sram_samples();
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int table_number = 0; table_number < 5; table_number++)
        host_read(channel_address(channel, table_address(table_number, (channel << 4) | 5, 7 - table_number)));
    read_pattern_word(3, 6);
  endtask

  task automatic run_sample_reset();
    bit pending;

    load_case("quad_sample_reset", 2 * CHANNELS, 2 * CHANNELS);
    bring_up();
    for (int channel = 0; channel < CHANNELS; channel++)
      play_section(channel, channel);
    for (int channel = 0; channel < CHANNELS; channel++)
      arm(channel);
    start_frames(0);
    wait_frames_started(1);
    wait_smp(150);

    // sample reset in mid-frame with a write to one channel waiting
    fork
      host_transfer(WRITE, channel_address(1, VICTIM_SEED), 32'h1234_5678, OUTCOME_ERROR);
      begin
        @(bus_data_phase);
        at_smp_quarter();
        assert_sample_reset();
      end
    join
    for (int channel = 0; channel < CHANNELS; channel++)
      host_transfer(READ, channel_address(channel, ID), 32'h0, OUTCOME_ERROR);
    host_transfer(WRITE, channel_address(3, LEVELS), 32'h0123_0456, OUTCOME_ERROR);
    ignored_frame_sync();

    // first edge after the release: still inside the ERROR window
    release_sample_reset_with(1, channel_address(2, LEVELS), 32'h0111_0222, OUTCOME_ERROR);
    wait_fab(2);
    for (int channel = 0; channel < CHANNELS; channel++)
      read_registers(channel);
    read_sram_samples();
    ignored_frame_sync();

    // second edge after the release: the window ends here, either outcome is taken
    for (int slice = 0; slice < 7; slice++)
      host_write(channel_address(1, table_address(1, 5, slice)), sram_data(1, 1, 5, slice, 6));
    at_smp_quarter();
    assert_sample_reset();
    wait_smp(10);
    release_sample_reset_with(2, channel_address(0, LEVELS), 32'h0333_0444, OUTCOME_EITHER);
    host_read(channel_address(0, LEVELS));

    // staged slices were cleared by the reset
    host_write(channel_address(1, table_address(1, 5, 7)), sram_data(1, 1, 5, 7, 6));
    read_table_word(1, 1, 5);

    // third edge after the release: the first access after the window
    at_smp_quarter();
    assert_sample_reset();
    wait_smp(10);
    release_sample_reset_with(3, channel_address(3, PDJ), 32'h8040_2010, OUTCOME_MAP);
    host_read(channel_address(3, PDJ));

    // short resets while a write waits, which must never be repeated after the release
    for (int offset = 0; offset < 4; offset++) begin
      fork
        host_transfer(WRITE, channel_address(offset, LEVELS), 32'h0300_0400 + 32'(offset), OUTCOME_EITHER);
        begin
          @(bus_data_phase);
          repeat (3 * offset) @(posedge clk_smp);
          at_smp_quarter();
          pending = bus_busy;
          assert_sample_reset();
          #(smp_period * 1.5);
          smp_rst_n = 1'b1;
        end
      join
      if (pending && last_result != RESULT_ERROR)
        fail("a write pending at the sample reset did not end with ERROR");
      wait_fab(3);
      host_read(channel_address(offset, LEVELS));
      host_read(channel_address(offset, CTRL));
    end

    // the channels run again after the reset
    for (int channel = 0; channel < CHANNELS; channel++)
      play_section(CHANNELS + channel, channel);
    for (int channel = 0; channel < CHANNELS; channel++)
      arm(channel);
    start_frames(1);
    run_to_stop_point();
  endtask

  task automatic stop_smp_clock();
    @(negedge clk_smp);
    smp_clock_on = 1'b0;
  endtask

  // the sample domain leaves reset at the second clk_smp edge after the restart
  task automatic start_smp_clock();
    smp_clock_on = 1'b1;
    repeat (2) @(posedge clk_smp);
  endtask

  task automatic pulse_sample_reset();
    assert_sample_reset();
    #(RESET_PULSE_NS);
    smp_rst_n = 1'b1;
  endtask

  task automatic end_by(int deadline);
    wait (!bus_busy || fab_edge > deadline);
    if (bus_busy)
      fail($sformatf("transfer to %h still waits at clk_fab edge %0d with the sample domain held in reset",
                     request_address, deadline));
  endtask

  task automatic held_transfer(bit write, logic [17:0] address, logic [31:0] data = 32'h0);
    fork
      host_transfer(write, address, data, OUTCOME_ERROR);
      begin
        @(bus_data_phase);
        end_by(fab_edge + HELD_ERROR_EDGES);
      end
    join
  endtask

  // smp_rst_n is pulsed, or only released, with clk_smp stopped, and a write is accepted at the
  // given clk_fab edge after it rises
  task automatic release_while_stopped(bit pulse, int edges, logic [17:0] address);
    @(negedge clk_fab);
    fork
      begin
        #(0.5);
        if (pulse)
          pulse_sample_reset();
        else
          smp_rst_n = 1'b1;
      end
      begin
        wait_fab(edges - 1);
        bus_at_this_edge();
        held_transfer(WRITE, address, 32'h0555_0666);
      end
    join
  endtask

  // a transfer accepted at the given clk_fab edge after the sample domain leaves reset
  task automatic restart_with(int edges, logic [17:0] address, outcome_t outcome);
    start_smp_clock();
    if (clk_fab)
      @(negedge clk_fab);
    wait_fab(edges - 1);
    bus_at_this_edge();
    if (outcome == OUTCOME_ERROR)
      held_transfer(READ, address);
    else
      host_transfer(READ, address, 32'h0, outcome);
  endtask

  task automatic run_smp_clock_stopped();
    int deadline;

    release_resets();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      host_write(channel_address(channel, LEVELS), 32'h0123_0456 + 32'(channel));
      host_read(channel_address(channel, LEVELS));
    end

    // a write waits for the stopped sample domain until a reset pulse ends it
    stop_smp_clock();
    fork
      host_transfer(WRITE, channel_address(2, VICTIM_SEED), 32'h1234_5678, OUTCOME_ERROR);
      begin
        @(bus_data_phase);
        wait_fab(8);
        if (!bus_busy)
          fail("a write was answered with clk_smp stopped and the sample domain out of reset");
        #(0.5);
        deadline = fab_edge + HELD_ERROR_EDGES;
        pulse_sample_reset();
        end_by(deadline);
      end
    join

    // pulses with a write at each of the first three edges after the release, then more traffic
    for (int edges = 1; edges <= 3; edges++)
      release_while_stopped(1'b1, edges, channel_address(edges, LEVELS));
    wait_fab(25);
    for (int channel = 0; channel < CHANNELS; channel++)
      held_transfer(READ, channel_address(channel, ID));
    held_transfer(READ, channel_address(1, LEVELS));
    held_transfer(WRITE, channel_address(3, CTRL), 32'h1);
    held_transfer(WRITE, channel_address(0, table_address(1, 2, 7)), 32'h1111_2222);
    held_transfer(READ, channel_address(2, pattern_address(3, 0)));
    held_transfer(WRITE, channel_address(1, 16'h002C), 32'h0);
    restart_with(1, channel_address(3, ID), OUTCOME_ERROR);
    wait_fab(2);
    for (int channel = 0; channel < CHANNELS; channel++)
      read_registers(channel);

    // reset asserted with clk_smp running and released after it stopped
    host_write(channel_address(1, LEVELS), 32'h0777_0888);
    at_smp_quarter();
    assert_sample_reset();
    wait_smp(3);
    stop_smp_clock();
    held_transfer(READ, channel_address(1, LEVELS));
    release_while_stopped(1'b0, 1, channel_address(0, LEVELS));
    held_transfer(READ, channel_address(2, ID));
    restart_with(2, channel_address(3, ID), OUTCOME_EITHER);
    host_read(channel_address(1, LEVELS));

    // served from the third edge after the sample domain leaves reset
    stop_smp_clock();
    release_while_stopped(1'b1, 2, channel_address(2, TABLE_SET));
    restart_with(3, channel_address(1, ID), OUTCOME_MAP);
    for (int channel = 0; channel < CHANNELS; channel++)
      host_write(channel_address(channel, LEVELS), 32'h0999_0AAA - 32'(channel));
    for (int channel = 0; channel < CHANNELS; channel++)
      read_registers(channel);
  endtask

  // select flops shifted to the given channel, and the response that the port must then show
  task automatic shift_select(logic [1:0] channel, bit readyout);
    @(negedge clk_fab);
    scan_in[0] = channel[1];
    @(negedge clk_fab);
    scan_in[0] = channel[0];
    @(negedge clk_fab);
    if (ahb_hreadyout !== readyout || ahb_hresp !== 1'b0)
      fail($sformatf("select flops shifted to channel %0d, ahb_hreadyout %b and ahb_hresp %b", channel,
                     ahb_hreadyout, ahb_hresp));
  endtask

  // The top's own chain heads are seen through the function: in shift the frame-sync flop takes
  // scan_in[1], and the decoder's select flops shift scan_in[0] under a transfer that waits.
  task automatic run_scan();
    int deadline;

    bring_up();
    for (int channel = 0; channel < CHANNELS; channel++)
      arm(channel);

    // frame_sync is ignored in shift
    wait_fab(1);
    monitor_enable = 1'b0;
    @(negedge clk_smp);
    scan_en = 1'b1;
    planned_edge.push_back(sync_decided + 1);
    planned_base.push_back(-1);
    wait_smp(LATENCY + RETIME + 4);

    // scan_in[1] starts the armed channels, whose registers the open clock gates have overwritten
    scan_in[1] = 1'b1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      pending_sync_edge[channel].push_back(smp_edge + 1);
      pending_sync_frame[channel].push_back(-1);
      channel_state[channel] = RUNNING;
    end
    @(negedge clk_smp);
    scan_in[1] = 1'b0;
    wait_smp(LATENCY + RETIME + 4);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (frames_started[channel] != 1)
        fail($sformatf("channel %0d did not start on scan_in[1] in shift", channel));

    // the sample reset is held while scan_en falls
    at_smp_quarter();
    assert_sample_reset();
    wait_smp(3);
    at_smp_quarter();
    scan_en = 1'b0;
    wait_smp(2);
    at_smp_quarter();
    smp_rst_n = 1'b1;
    wait_fab(3);
    monitor_enable = 1'b1;
    for (int channel = 0; channel < CHANNELS; channel++)
      read_registers(channel);

    // a write to channel 2 waits on the stopped clk_smp while the select flops move off it and back
    stop_smp_clock();
    fork
      host_transfer(WRITE, channel_address(2, LEVELS), 32'h0321_0654, OUTCOME_ERROR);
      begin
        @(bus_data_phase);
        wait_fab(3);
        bus_hold = 1'b1;
        monitor_enable = 1'b0;
        scan_en = 1'b1;
        shift_select(2'd3, 1'b1);
        shift_select(2'd2, 1'b0);
        shift_select(2'd1, 1'b1);
        shift_select(2'd0, 1'b1);
        shift_select(2'd2, 1'b0);
        scan_en = 1'b0;
        bus_hold = 1'b0;
        wait_fab(2);
        monitor_enable = 1'b1;
        #(0.5);
        deadline = fab_edge + HELD_ERROR_EDGES;
        pulse_sample_reset();
        end_by(deadline);
      end
    join
    restart_with(3, channel_address(1, ID), OUTCOME_MAP);
    read_registers(2);
  endtask

endmodule
