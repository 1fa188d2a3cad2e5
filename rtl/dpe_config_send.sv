// Configuration sender in the pclk domain. A send copies the register values into the
// bundle and toggles the request, and the bundle then holds until the core's acknowledge
// comes back. A send is wanted after the register block leaves reset, on every APPLY and
// while the core is in reset, and starts only once no transfer is open and the core runs.
module dpe_config_send
  import dpe_pkg::*;
(
  input  logic                    pclk,
  input  logic                    rst_n,
  input  logic                    core_running,
  input  logic                    apply,
  input  logic [ROW_BITS-1:0]     rows,
  input  logic [GROUP_BITS-1:0]   groups,
  input  logic [PENALTY_BITS-1:0] p1,
  input  logic [PENALTY_BITS-1:0] p2,
  input  logic [SHIFT_BITS-1:0]   p2_shift,
  input  logic                    acknowledge,
  output logic                    request,
  output logic                    bundle_valid,
  output logic [ROW_BITS-1:0]     bundle_rows,
  output logic [GROUP_BITS-1:0]   bundle_groups,
  output logic [PENALTY_BITS-1:0] bundle_p1,
  output logic [PENALTY_BITS-1:0] bundle_p2,
  output logic [SHIFT_BITS-1:0]   bundle_p2_shift,
  output logic                    send_busy
);

  logic acknowledge_seen;
  logic transfer_open;
  logic send_wanted;
  logic start;
  logic reset_seen_n;
  logic running_seen;

  dpe_sync u_acknowledge_sync (
    .clk     (pclk),
    .data_in (acknowledge),
    .data_out(acknowledge_seen)
  );

  // Both resets are asserted asynchronously, so neither reaches the bundle's enable or the
  // request directly. Each is first taken by a flop, and bundle_valid is a second flop.
  always_ff @(posedge pclk) begin
    reset_seen_n <= rst_n;
    running_seen <= core_running;
  end

  // The core loads only while bundle_valid is high. A send starts only once bundle_valid has
  // been high for a cycle, so the core sees it rise before the request toggles.
  always_ff @(posedge pclk) begin
    bundle_valid <= reset_seen_n && running_seen;
  end

  assign transfer_open = request != acknowledge_seen;
  assign start = bundle_valid && send_wanted && !transfer_open;
  assign send_busy = send_wanted || transfer_open;

  // An APB reset returns the request to 0 one edge after bundle_valid falls, so the core
  // sees bundle_valid low first and takes that request edge for no send.
  always_ff @(posedge pclk) begin
    if (!reset_seen_n && !bundle_valid) begin
      request <= 1'b0;
    end else begin
      request <= request ^ start;
    end
    send_wanted <= (send_wanted && !start) || apply || !bundle_valid;
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      bundle_rows <= rows;
      bundle_groups <= groups;
      bundle_p1 <= p1;
      bundle_p2 <= p2;
      bundle_p2_shift <= p2_shift;
    end
  end

endmodule
