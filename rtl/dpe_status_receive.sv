// Status receiver in the pclk domain. It takes the held status on each new request and
// acknowledges it. While the core is in reset it shows the core's reset values and takes
// nothing, because the core may then change the held status under a transfer.
module dpe_status_receive (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_running,
  input  logic        request,
  input  logic [15:0] held_frames,
  input  logic        held_ready,
  output logic        acknowledge,
  output logic [15:0] frames,
  output logic        core_ready,
  output logic        frame_event
);

  logic        request_seen;
  logic        capture;
  logic        discarded;
  logic [15:0] frames_last;

  dpe_sync u_request_sync (
    .clk     (pclk),
    .data_in (request),
    .data_out(request_seen)
  );

  assign capture = request_seen != acknowledge;

  // The APB reset holds the acknowledge at 0, so the first request after it carries a count
  // from the start of that reset. That transfer is acknowledged without being taken
  // (discarded), and STATUS is reloaded from the next one.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      discarded <= 1'b0;
      frames <= '0;
      core_ready <= 1'b0;
    end else if (!core_running) begin
      frames <= '0;
      core_ready <= 1'b0;
    end else if (capture) begin
      acknowledge <= request_seen;
      discarded <= 1'b1;
      if (discarded) begin
        frames <= held_frames;
        core_ready <= held_ready;
      end
    end
  end

  // A frame count that changes while the core runs is a frame completion; the clear of a
  // core reset is not, and neither is the first count taken after an APB reset, which only
  // brings FRAMES back from 0 to the core's count. loaded marks that frames holds a taken
  // count, and primed that frames_last holds one as well.
  logic loaded;
  logic primed;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      frames_last <= '0;
      loaded <= 1'b0;
      primed <= 1'b0;
    end else begin
      frames_last <= frames;
      loaded <= loaded || (core_running && capture && discarded);
      primed <= loaded;
    end
  end

  assign frame_event = primed && core_running && (frames != frames_last);

endmodule
