// Configuration receiver in the clk domain. A new request loads the bundle and is
// acknowledged, but only while the sender's bundle_valid is high and only once it has been
// seen low since the core's own reset (armed). The sender drops bundle_valid in an APB
// reset and when it sees the core in reset, and raises it before its fresh send.
module dpe_config_receive (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic bundle_valid,
  output logic acknowledge,
  output logic bundle_load
);

  logic request_seen;
  logic valid_seen;
  logic armed;

  dpe_sync u_request_sync (
    .clk     (clk),
    .data_in (request),
    .data_out(request_seen)
  );

  dpe_sync u_valid_sync (
    .clk     (clk),
    .data_in (bundle_valid),
    .data_out(valid_seen)
  );

  assign bundle_load = rst_n && armed && valid_seen && (request_seen != acknowledge);

  // The acknowledge follows the request in reset too, so a request that was open when the
  // core reset came is closed without a load.
  always_ff @(posedge clk) begin
    acknowledge <= request_seen;
  end

  // A send that started in the pclk cycle in which the core reset came can arrive after the
  // core's release, before bundle_valid falls. armed keeps the core from loading it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!valid_seen) begin
      armed <= 1'b1;
    end
  end

endmodule
