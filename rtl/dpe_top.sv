// Lempa-DPE top level. The input stage, line buffer, matching and fusion broadcast one fused
// cost vector per advance to the four path partitions, and the return side sums their path
// vectors into one disparity and confidence word per position. The APB register block runs
// on pclk and reaches the core through two request and acknowledge handshakes.
module dpe_top
  import dpe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [POSITION_BITS-1:0] tile_data,
  input  logic                     tile_valid,
  output logic                     tile_ready,
  output logic [15:0]              disp_data,
  output logic                     disp_valid,
  input  logic                     disp_ready,
  input  logic                     pclk,
  input  logic                     presetn,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,
  output logic                     irq,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [TOP_CHAINS-1:0]    scan_in,
  output logic [TOP_CHAINS-1:0]    scan_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic core_running;

  dpe_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_out_n(core_rst_n)
  );

  dpe_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .reset_in_n (presetn),
    .reset_out_n(apb_rst_n)
  );

  // The core reset also clears a pclk-domain synchronizer at once, so the register block
  // sees even the shortest core reset and knows when the core runs again.
  dpe_reset_sync u_core_reset_apb_sync (
    .clk        (pclk),
    .reset_in_n (rst_n),
    .reset_out_n(core_running)
  );

  // input stage, line buffer, matching, fusion and broadcast
  logic                        front_tile_ready;
  logic                        adv;
  logic [COST_VECTOR_BITS-1:0] fuse_cost;
  logic [7:0]                  fuse_grad_h;
  logic [7:0]                  fuse_grad_v;
  logic [TAG_BITS-1:0]         fuse_tag;
  logic                        fuse_real;
  logic                        frame_done;
  logic [PENALTY_BITS-1:0]     cfg_p1;
  logic [PENALTY_BITS-1:0]     cfg_p2;
  logic [SHIFT_BITS-1:0]       cfg_p2_shift;
  logic                        core_ready;
  logic                        output_room;
  logic                        bundle_load;
  logic [ROW_BITS-1:0]         bundle_rows;
  logic [GROUP_BITS-1:0]       bundle_groups;
  logic [PENALTY_BITS-1:0]     bundle_p1;
  logic [PENALTY_BITS-1:0]     bundle_p2;
  logic [SHIFT_BITS-1:0]       bundle_p2_shift;

  dpe_front u_front (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .tile_data      (tile_data),
    .tile_valid     (tile_valid),
    .tile_ready     (front_tile_ready),
    .output_room    (output_room),
    .bundle_load    (bundle_load),
    .bundle_rows    (bundle_rows),
    .bundle_groups  (bundle_groups),
    .bundle_p1      (bundle_p1),
    .bundle_p2      (bundle_p2),
    .bundle_p2_shift(bundle_p2_shift),
    .adv            (adv),
    .fuse_cost      (fuse_cost),
    .fuse_grad_h    (fuse_grad_h),
    .fuse_grad_v    (fuse_grad_v),
    .fuse_tag       (fuse_tag),
    .fuse_real      (fuse_real),
    .frame_done     (frame_done),
    .cfg_p1         (cfg_p1),
    .cfg_p2         (cfg_p2),
    .cfg_p2_shift   (cfg_p2_shift),
    .core_ready     (core_ready)
  );

  // no position is accepted while the core is in reset
  assign tile_ready = front_tile_ready && core_rst_n;

  // path partitions
  logic [PATH_VECTOR_BITS-1:0] path_left;
  logic [PATH_VECTOR_BITS-1:0] path_upleft;
  logic [PATH_VECTOR_BITS-1:0] path_up;
  logic [PATH_VECTOR_BITS-1:0] path_upright;
  logic [PATH_CHAINS-1:0]      scan_out_left;
  logic [PATH_CHAINS-1:0]      scan_out_upleft;
  logic [PATH_CHAINS-1:0]      scan_out_up;
  logic [PATH_CHAINS-1:0]      scan_out_upright;

  dpe_path u_path_left (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .strap_dir   (dpe_pkg::STRAP_LEFT),
    .adv         (adv),
    .fuse_cost   (fuse_cost),
    .fuse_grad_h (fuse_grad_h),
    .fuse_grad_v (fuse_grad_v),
    .fuse_tag    (fuse_tag),
    .cfg_p1      (cfg_p1),
    .cfg_p2      (cfg_p2),
    .cfg_p2_shift(cfg_p2_shift),
    .path_cost   (path_left),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0*PATH_CHAINS +: PATH_CHAINS]),
    .scan_out    (scan_out_left)
  );

  dpe_path u_path_upleft (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .strap_dir   (dpe_pkg::STRAP_UP_LEFT),
    .adv         (adv),
    .fuse_cost   (fuse_cost),
    .fuse_grad_h (fuse_grad_h),
    .fuse_grad_v (fuse_grad_v),
    .fuse_tag    (fuse_tag),
    .cfg_p1      (cfg_p1),
    .cfg_p2      (cfg_p2),
    .cfg_p2_shift(cfg_p2_shift),
    .path_cost   (path_upleft),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1*PATH_CHAINS +: PATH_CHAINS]),
    .scan_out    (scan_out_upleft)
  );

  dpe_path u_path_up (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .strap_dir   (dpe_pkg::STRAP_UP),
    .adv         (adv),
    .fuse_cost   (fuse_cost),
    .fuse_grad_h (fuse_grad_h),
    .fuse_grad_v (fuse_grad_v),
    .fuse_tag    (fuse_tag),
    .cfg_p1      (cfg_p1),
    .cfg_p2      (cfg_p2),
    .cfg_p2_shift(cfg_p2_shift),
    .path_cost   (path_up),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2*PATH_CHAINS +: PATH_CHAINS]),
    .scan_out    (scan_out_up)
  );

  dpe_path u_path_upright (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .strap_dir   (dpe_pkg::STRAP_UP_RIGHT),
    .adv         (adv),
    .fuse_cost   (fuse_cost),
    .fuse_grad_h (fuse_grad_h),
    .fuse_grad_v (fuse_grad_v),
    .fuse_tag    (fuse_tag),
    .cfg_p1      (cfg_p1),
    .cfg_p2      (cfg_p2),
    .cfg_p2_shift(cfg_p2_shift),
    .path_cost   (path_upright),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3*PATH_CHAINS +: PATH_CHAINS]),
    .scan_out    (scan_out_upright)
  );

  // return side
  dpe_back u_back (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .adv         (adv),
    .fuse_real   (fuse_real),
    .path_left   (path_left),
    .path_upleft (path_upleft),
    .path_up     (path_up),
    .path_upright(path_upright),
    .output_room (output_room),
    .disp_data   (disp_data),
    .disp_valid  (disp_valid),
    .disp_ready  (disp_ready)
  );

  // register block
  logic                    apply;
  logic [ROW_BITS-1:0]     rows;
  logic [GROUP_BITS-1:0]   groups;
  logic [PENALTY_BITS-1:0] p1;
  logic [PENALTY_BITS-1:0] p2;
  logic [SHIFT_BITS-1:0]   p2_shift;
  logic                    send_busy;
  logic [15:0]             status_frames;
  logic                    status_ready;
  logic                    frame_event;

  dpe_apb_regs u_apb_regs (
    .pclk       (pclk),
    .rst_n      (apb_rst_n),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq        (irq),
    .apply      (apply),
    .rows       (rows),
    .groups     (groups),
    .p1         (p1),
    .p2         (p2),
    .p2_shift   (p2_shift),
    .core_ready (status_ready),
    .send_busy  (send_busy),
    .frames     (status_frames),
    .frame_event(frame_event)
  );

  // configuration to the core
  logic config_request;
  logic config_acknowledge;
  logic config_valid;

  dpe_config_send u_config_send (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .core_running   (core_running),
    .apply          (apply),
    .rows           (rows),
    .groups         (groups),
    .p1             (p1),
    .p2             (p2),
    .p2_shift       (p2_shift),
    .acknowledge    (config_acknowledge),
    .request        (config_request),
    .bundle_valid   (config_valid),
    .bundle_rows    (bundle_rows),
    .bundle_groups  (bundle_groups),
    .bundle_p1      (bundle_p1),
    .bundle_p2      (bundle_p2),
    .bundle_p2_shift(bundle_p2_shift),
    .send_busy      (send_busy)
  );

  dpe_config_receive u_config_receive (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .request    (config_request),
    .bundle_valid(config_valid),
    .acknowledge(config_acknowledge),
    .bundle_load(bundle_load)
  );

  // status to the register block
  logic        status_request;
  logic        status_acknowledge;
  logic [15:0] held_frames;
  logic        held_ready;

  dpe_status_send u_status_send (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .frame_done (frame_done),
    .core_ready (core_ready),
    .acknowledge(status_acknowledge),
    .request    (status_request),
    .held_frames(held_frames),
    .held_ready (held_ready)
  );

  dpe_status_receive u_status_receive (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .core_running(core_running),
    .request     (status_request),
    .held_frames (held_frames),
    .held_ready  (held_ready),
    .acknowledge (status_acknowledge),
    .frames      (status_frames),
    .core_ready  (status_ready),
    .frame_event (frame_event)
  );

  // scan chains are stitched by scan insertion
  assign scan_out = '0;

endmodule
