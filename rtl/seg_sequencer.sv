module seg_sequencer (
  input  logic       clk,
  input  logic       rst,
  input  logic       frame_sync,
  input  logic       arm_request,
  input  logic       stop_request,
  input  logic       prefetch_done,
  output logic [1:0] state,
  output logic       prefetch_start,
  output logic       arm_done,
  output logic       frame_start,
  output logic       host_owns,
  output logic       out_valid,
  output logic       dac_marker
);

  localparam logic [1:0] STOPPED = 2'd0;
  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] RUNNING = 2'd2;

  // launch edge of a frame's first sample
  localparam int OUTPUT_EDGE = 10;

  // frame sync capture, edge 0
  logic sync_sampled;

  always_ff @(posedge clk) begin
    sync_sampled <= frame_sync;
  end

  // a stop wins over a frame sync in the same cycle
  logic valid_next;

  assign frame_start = sync_sampled & (state == ARMED | state == RUNNING) & !stop_request;
  assign valid_next = frame_start | (state == RUNNING & !stop_request);

  // channel state and arming
  logic arming;

  assign host_owns = state == STOPPED & !arming;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STOPPED;
      arming <= 1'b0;
      prefetch_start <= 1'b0;
      arm_done <= 1'b0;
    end else begin
      prefetch_start <= arm_request;
      arming <= arm_request | (arming & !prefetch_done);
      arm_done <= prefetch_done;
      if (stop_request)
        state <= STOPPED;
      else if (prefetch_done)
        state <= ARMED;
      else if (frame_start)
        state <= RUNNING;
    end
  end

  // valid and marker chains, edges 1 to 9
  logic [OUTPUT_EDGE-2:0] valid_chain;
  logic [OUTPUT_EDGE-2:0] marker_chain;

  always_ff @(posedge clk) begin
    if (rst | stop_request) begin
      valid_chain <= '0;
      marker_chain <= '0;
    end else begin
      valid_chain <= {valid_chain[OUTPUT_EDGE-3:0], valid_next};
      marker_chain <= {marker_chain[OUTPUT_EDGE-3:0], frame_start};
    end
  end

  assign out_valid = valid_chain[OUTPUT_EDGE-2];

  // marker output register, edge 10
  always_ff @(posedge clk) begin
    if (rst)
      dac_marker <= 1'b0;
    else
      dac_marker <= marker_chain[OUTPUT_EDGE-2];
  end

endmodule
