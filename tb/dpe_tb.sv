`timescale 1ns / 1ps

// Self-checking testbench of dpe_top against the reference model's words in tests/cases
module dpe_tb;

  // case memory
  localparam int SLOTS = 4;
  localparam int MAX_POSITIONS = 16384;
  localparam int MAX_FRAMES = 256;
  localparam int MAX_FAILURES = 12;

  // stream geometry
  localparam int POSITIONS_PER_ROW = 512;
  localparam int CENTRE_LAG = 2576;

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_FRAME = 12'h008;
  localparam logic [11:0] ADDRESS_PENALTY = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h014;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4450_4501;
  localparam logic [31:0] FRAME_DEFAULT = 32'h0009_0C28;
  localparam logic [31:0] PENALTY_DEFAULT = 32'h0002_6008;
  localparam logic [31:0] PENALTY_BEFORE_RESETS = 32'h0002_6021;

  // clocks and reset lengths
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.3;
  localparam real APB_DRIVE_NS = 1.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int LONG_APB_RESET_CYCLES = 40;

  // traffic patterns of the source and the sink
  localparam int TRAFFIC_FULL = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_TWO_OF_THREE = 2;
  localparam int TRAFFIC_TOGGLE = 3;
  localparam int TRAFFIC_BURSTS = 4;
  localparam int TRAFFIC_OFF = 5;
  localparam int TRAFFIC_MODES = 6;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [39:0] tile_data = '0;
  logic tile_valid = 1'b0;
  logic tile_ready;
  logic [15:0] disp_data;
  logic disp_valid;
  logic disp_ready = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [dpe_pkg::TOP_CHAINS-1:0] scan_in = '0;
  logic [dpe_pkg::TOP_CHAINS-1:0] scan_out;

  dpe_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tile_data   (tile_data),
    .tile_valid  (tile_valid),
    .tile_ready  (tile_ready),
    .disp_data   (disp_data),
    .disp_valid  (disp_valid),
    .disp_ready  (disp_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run options
  string test_name = "workload";
  int seed = 1;
  real clk_period_ns = 1.0;
  int failures = 0;

  // cases
  logic [39:0] stimulus [SLOTS * MAX_POSITIONS];
  logic [15:0] expected [SLOTS * MAX_POSITIONS];
  logic [31:0] case_info [4];
  string case_name [SLOTS];
  logic [31:0] case_frame [SLOTS];
  logic [31:0] case_penalty [SLOTS];
  int case_positions [SLOTS];
  int case_rows [SLOTS];
  int slots_used = 0;

  // source state
  int source_queue [$];
  int source_slot = -1;
  int source_serial = 0;
  int source_index = 0;
  int source_mode = TRAFFIC_FULL;
  int source_duty = 128;
  int source_burst_left = 0;
  logic source_burst_on = 1'b1;
  logic [31:0] source_random = 32'h1234_5678;
  longint positions_accepted = 0;

  // sink state
  int check_queue [$];
  int check_slot = -1;
  int check_serial = 0;
  int check_index = 0;
  int frames_checked = 0;
  int sink_mode = TRAFFIC_FULL;
  int sink_duty = 128;
  int sink_burst_left = 0;
  logic sink_burst_on = 1'b1;
  logic [31:0] sink_random = 32'h8765_4321;
  logic hold_pending = 1'b0;
  logic [15:0] held_data = '0;
  logic reset_seen = 1'b0;
  longint outputs_received = 0;

  // per-frame records, by serial number
  int frame_serials = 0;
  longint first_accept [MAX_FRAMES];
  longint third_accept [MAX_FRAMES];
  longint last_accept [MAX_FRAMES];
  longint last_output [MAX_FRAMES];

  // test state
  longint clk_cycle = 0;
  int apb_reset_edges = 0;
  int core_reset_edges = 0;
  logic powered_up = 1'b0;
  logic [31:0] test_random = 32'h0BAD_5EED;
  logic traffic_shuffle_on = 1'b0;
  logic outputs_undefined = 1'b0;
  real core_release_ns = 0.0;
  logic ready_awaited = 1'b0;
  logic apb_reset_met = 1'b0;

  // APB side records, in pclk edges
  longint pclk_cycle = 0;
  logic irq_seen = 1'b0;
  longint irq_rise_cycle = -1;
  longint clear_cycles [$];
  int status_frames_seen = -1;

  // failure report
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $fatal(1, "too many failures");
    end
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int random_below(int limit);
    test_random = xorshift(test_random);
    return int'(test_random % limit);
  endfunction

  // traffic decision for one cycle
  function automatic logic traffic_step(input int mode, input int duty, input logic [31:0] random_value,
                                        input longint cycle, inout int burst_left, inout logic burst_on);
    case (mode)
      TRAFFIC_FULL: return 1'b1;
      TRAFFIC_RANDOM: return int'(random_value[15:8]) < duty;
      TRAFFIC_TWO_OF_THREE: return cycle % 3 != 2;
      TRAFFIC_TOGGLE: return cycle[0];
      TRAFFIC_BURSTS: begin
        if (burst_left == 0) begin
          burst_on = !burst_on;
          burst_left = 1 + int'(random_value[21:16]);
        end
        burst_left--;
        return burst_on;
      end
      default: return 1'b0;
    endcase
  endfunction

  // cases
  task automatic load_case(input string name, output int slot);
    slot = slots_used;
    if (slot >= SLOTS) begin
      fail("no case slot left");
      return;
    end
    slots_used++;
    case_info[2] = '0;
    $readmemh({"tests/cases/", name, ".cfg.hex"}, case_info);
    $readmemh({"tests/cases/", name, ".in.hex"}, stimulus, slot * MAX_POSITIONS);
    $readmemh({"tests/cases/", name, ".out.hex"}, expected, slot * MAX_POSITIONS);
    case_name[slot] = name;
    case_frame[slot] = case_info[0];
    case_penalty[slot] = case_info[1];
    case_positions[slot] = int'(case_info[2]);
    case_rows[slot] = int'(case_info[0][11:0]);
    if (case_info[2] == 0 || case_info[2] > MAX_POSITIONS) begin
      fail($sformatf("case %s has %0d positions", name, case_info[2]));
    end
    if (case_info[3] != dpe_pkg::CANDIDATES) begin
      fail($sformatf("case %s was made for %0d candidates, the design has %0d", name, case_info[3],
                     dpe_pkg::CANDIDATES));
    end
    if (case_positions[slot] != case_rows[slot] * int'(case_info[0][19:16]) * POSITIONS_PER_ROW) begin
      fail($sformatf("case %s: position count does not match FRAME", name));
    end
  endtask

  // frame queueing
  task automatic queue_frame(input int slot, output int serial);
    serial = frame_serials;
    frame_serials++;
    if (serial >= MAX_FRAMES) begin
      fail("too many frames");
      return;
    end
    first_accept[serial] = -1;
    third_accept[serial] = -1;
    last_accept[serial] = -1;
    last_output[serial] = -1;
    source_queue.push_back(serial * SLOTS + slot);
    check_queue.push_back(serial * SLOTS + slot);
  endtask

  function automatic void abort_traffic();
    source_queue.delete();
    source_slot = -1;
    check_queue.delete();
    check_slot = -1;
    hold_pending = 1'b0;
  endfunction

  function automatic void report_mismatch(int slot, int index, logic [15:0] got, logic [15:0] want);
    int rows;
    logic signed [9:0] got_disparity;
    logic signed [9:0] want_disparity;
    rows = case_rows[slot];
    got_disparity = got[9:0];
    want_disparity = want[9:0];
    fail($sformatf("%s output %0d (group %0d row %0d column %0d tile %0d): expected 0x%04h (disparity %0d conf %0d), got 0x%04h (disparity %0d conf %0d)",
                   case_name[slot], index, index / (POSITIONS_PER_ROW * rows), index / POSITIONS_PER_ROW % rows,
                   index / 4 % 128, index % 4, want, want_disparity, want[15:10], got, got_disparity,
                   got[15:10]));
  endfunction

  // output check
  function automatic void check_output(logic [15:0] word);
    int item;
    logic [15:0] want;
    if (check_slot < 0) begin
      if (check_queue.size() == 0) begin
        fail($sformatf("output 0x%04h with no frame expected", word));
        return;
      end
      item = check_queue.pop_front();
      check_slot = item % SLOTS;
      check_serial = item / SLOTS;
      check_index = 0;
    end
    want = expected[check_slot * MAX_POSITIONS + check_index];
    if (word !== want) begin
      report_mismatch(check_slot, check_index, word, want);
    end
    check_index++;
    outputs_received++;
    if (check_index == case_positions[check_slot]) begin
      last_output[check_serial] = clk_cycle;
      frames_checked++;
      check_slot = -1;
    end
  endfunction

  // clocks
  initial begin
    forever begin
      #(clk_period_ns / 2.0);
      clk = !clk;
    end
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = !pclk;
    end
  end

  // core-side source, sink and protocol checks
  always @(posedge clk) begin
    clk_cycle++;

    // nothing offered or accepted in reset; the flops start unknown at power-up
    if (!rst_n) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (!rst_n && (powered_up || core_reset_edges >= 2)) begin
      if (tile_ready) begin
        fail("tile_ready high during core reset");
      end
      if (disp_valid) begin
        fail("disp_valid high during core reset");
      end
    end

    // The register block sees the core's release two pclk edges late and starts its send two
    // edges after that, so tile_ready cannot rise sooner than four pclk periods after it. With
    // the register block out of reset and a 1 ns clk, it rises within seven.
    if (rst_n && tile_ready && $realtime - core_release_ns < 4.0 * PCLK_PERIOD_NS) begin
      fail($sformatf("tile_ready high %0.1f ns after the core reset ended, before a configuration could arrive",
                     $realtime - core_release_ns));
    end
    if (rst_n && tile_ready) begin
      ready_awaited = 1'b0;
    end
    if (rst_n && ready_awaited && !apb_reset_met && powered_up && clk_period_ns <= 1.0
        && $realtime - core_release_ns > 7.0 * PCLK_PERIOD_NS) begin
      fail($sformatf("tile_ready still low %0.1f ns after the core reset ended, with the register block out of reset",
                     $realtime - core_release_ns));
      ready_awaited = 1'b0;
    end

    // tile stream
    if (tile_valid && tile_ready && source_slot >= 0) begin
      if (source_index == 0) begin
        first_accept[source_serial] = clk_cycle;
      end
      if (source_index == 2) begin
        third_accept[source_serial] = clk_cycle;
      end
      last_accept[source_serial] = clk_cycle;
      source_index++;
      positions_accepted++;
      if (source_index == case_positions[source_slot]) begin
        source_slot = -1;
      end
    end
    if (source_slot < 0 && source_queue.size() > 0) begin
      source_slot = source_queue[0] % SLOTS;
      source_serial = source_queue[0] / SLOTS;
      source_index = 0;
      void'(source_queue.pop_front());
    end
    source_random = xorshift(source_random);
    if (source_slot >= 0 && traffic_step(source_mode, source_duty, source_random, clk_cycle, source_burst_left,
                                         source_burst_on)) begin
      tile_valid <= 1'b1;
      tile_data <= stimulus[source_slot * MAX_POSITIONS + source_index];
    end else begin
      tile_valid <= 1'b0;
      tile_data <= {source_random[7:0], source_random};
    end

    // disparity stream
    if (disp_valid && disp_ready) begin
      if (!rst_n) begin
        fail("disparity transfer during core reset");
      end
      if (!outputs_undefined) begin
        check_output(disp_data);
      end
    end
    if (hold_pending && rst_n && !reset_seen && !outputs_undefined) begin
      if (!disp_valid) begin
        fail("disp_valid fell before its transfer");
      end else if (disp_data !== held_data) begin
        fail($sformatf("disp_data changed from 0x%04h to 0x%04h before its transfer", held_data, disp_data));
      end
    end
    hold_pending = disp_valid && !disp_ready && rst_n;
    held_data = disp_data;
    reset_seen = 1'b0;
    sink_random = xorshift(sink_random);
    disp_ready <= traffic_step(sink_mode, sink_duty, sink_random, clk_cycle, sink_burst_left, sink_burst_on);
  end

  always @(posedge rst_n) begin
    core_release_ns = $realtime;
  end

  // whether an APB reset meets a core reset or the seven pclk periods after it
  always @(negedge rst_n) begin
    ready_awaited = 1'b1;
    apb_reset_met = !presetn;
  end

  always @(negedge presetn) begin
    apb_reset_met = 1'b1;
  end

  // STATUS.FRAMES starts again from 0 after either reset
  int reset_events = 0;

  always @(negedge rst_n or negedge presetn) begin
    reset_events++;
    status_frames_seen = -1;
  end

  // STATUS reads after the last APB reset, with the edge that completes each
  real apb_release_ns = 0.0;
  real status_read_ns [$];
  logic [31:0] status_read_data [$];

  always @(posedge presetn) begin
    apb_release_ns = $realtime;
    status_read_ns.delete();
    status_read_data.delete();
  end

  // APB-side checks
  always @(posedge pclk) begin
    pclk_cycle++;
    if (presetn && apb_psel && apb_penable && apb_pready && !apb_pwrite
        && apb_paddr[11:2] == ADDRESS_STATUS[11:2]) begin
      status_read_ns.push_back($realtime);
      status_read_data.push_back(apb_prdata);
    end

    // edges at which a clearing write to IRQ_STATUS completes, and the first edge that shows irq high
    if (presetn && apb_psel && apb_penable && apb_pready && apb_pwrite && apb_paddr[11:2] == ADDRESS_IRQ_STATUS[11:2]
        && apb_pwdata[0]) begin
      clear_cycles.push_back(pclk_cycle);
    end
    if (irq && !irq_seen) begin
      irq_rise_cycle = pclk_cycle;
    end
    irq_seen = irq;

    if (!presetn) begin
      apb_reset_edges++;
    end else begin
      apb_reset_edges = 0;
    end

    // the first edge of a reset may still show the old flops
    if (apb_reset_edges >= 2) begin
      if (apb_pready) begin
        fail("apb_pready high during APB reset");
      end
      if (apb_pslverr) begin
        fail("apb_pslverr high during APB reset");
      end
      if (irq) begin
        fail("irq high during APB reset");
      end
    end
    if (presetn && apb_pready && !(apb_psel && apb_penable)) begin
      fail("apb_pready high outside an access");
    end
  end

  // APB master: signals change 1 ns after an edge and are read there, so no edge ever races them
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, input int allowed_waits);
    int waits;
    string kind;
    kind = write ? "write" : "read";
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    waits = 0;
    while (!apb_pready && waits <= 64) begin
      waits++;
      @(posedge pclk);
      #(APB_DRIVE_NS);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    if (waits < 1 || waits > allowed_waits) begin
      fail($sformatf("APB %s of 0x%03h took %0d wait states", kind, address, waits));
    end
  endtask

  // Every STATUS read is one cycle's value, so the frame count read never goes back while
  // neither domain is reset.
  function automatic void check_status_read(logic [31:0] data, int resets_before);
    if (reset_events != resets_before) begin
      return;
    end
    if (status_frames_seen > int'(data[31:16])) begin
      fail($sformatf("STATUS.FRAMES read %0d after %0d with no reset between", data[31:16], status_frames_seen));
    end
    status_frames_seen = int'(data[31:16]);
  endfunction

  // accesses back to back: each setup phase follows the last cycle of the access before it
  task automatic apb_back_to_back(input int count, input logic write [8], input logic [11:0] address [8],
                                  input logic [31:0] data [8], output logic [31:0] read_data [8],
                                  output logic error [8]);
    int waits;
    @(posedge pclk);
    for (int k = 0; k < count; k++) begin
      #(APB_DRIVE_NS);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write[k];
      apb_paddr = address[k];
      apb_pwdata = data[k];
      @(posedge pclk);
      #(APB_DRIVE_NS);
      apb_penable = 1'b1;
      waits = 0;
      while (!apb_pready && waits <= 64) begin
        waits++;
        @(posedge pclk);
        #(APB_DRIVE_NS);
      end
      read_data[k] = apb_prdata;
      error[k] = apb_pslverr;
      if (waits != 1) begin
        fail($sformatf("APB access %0d of a back-to-back sequence took %0d wait states", k, waits));
      end
      @(posedge pclk);
    end
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_access(1'b1, address, data, ignored, error, 1);
    if (error) begin
      fail($sformatf("APB write of 0x%08h to 0x%03h gave apb_pslverr", data, address));
    end
  endtask

  task automatic apb_write_error(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_access(1'b1, address, data, ignored, error, 1);
    if (!error) begin
      fail($sformatf("APB write of 0x%08h to 0x%03h completed without apb_pslverr", data, address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    int resets_before;
    resets_before = reset_events;
    apb_access(1'b0, address, '0, data, error, 1);
    if (error) begin
      fail($sformatf("APB read of 0x%03h gave apb_pslverr", address));
    end
    if (address[11:2] == ADDRESS_STATUS[11:2]) begin
      check_status_read(data, resets_before);
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] want);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== want) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, want));
    end
  endtask

  task automatic apb_expect_error(input logic [11:0] address);
    logic [31:0] data;
    logic error;
    apb_access(1'b0, address, '0, data, error, 1);
    if (!error || data !== 0) begin
      fail($sformatf("read of 0x%03h gave 0x%08h and apb_pslverr %0b, expected 0 with apb_pslverr", address, data,
                     error));
    end
  endtask

  // Accesses back to back, where data holds a write's data or a read's expected value. A
  // write must be seen by the read in the very next access.
  task automatic apb_back_to_back_expect(input int count, input logic write [8], input logic [11:0] address [8],
                                         input logic [31:0] data [8], input logic want_error [8]);
    logic [31:0] read_data [8];
    logic error [8];
    apb_back_to_back(count, write, address, data, read_data, error);
    for (int k = 0; k < count; k++) begin
      if (error[k] !== want_error[k]) begin
        fail($sformatf("back-to-back access %0d to 0x%03h: apb_pslverr %0b", k, address[k], error[k]));
      end
      if (!write[k] && !want_error[k] && read_data[k] !== data[k]) begin
        fail($sformatf("back-to-back access %0d: 0x%03h reads 0x%08h, expected 0x%08h", k, address[k], read_data[k],
                       data[k]));
      end
    end
  endtask

  // irq is registered, so it follows a register write one pclk edge after the write completes
  task automatic expect_irq_after_write(input logic want, input string what);
    if (irq !== !want) begin
      fail($sformatf("irq %0b at the edge of the write that %s", irq, what));
    end
    @(posedge pclk);
    #(APB_DRIVE_NS);
    if (irq !== want) begin
      fail($sformatf("irq %0b one pclk edge after the write that %s", irq, what));
    end
  endtask

  // the first access after presetn rises, with its setup phase after the next pclk edge
  task automatic apb_expect_after_reset(input logic [11:0] address, input logic [31:0] want);
    logic [31:0] data;
    logic error;
    apb_access(1'b0, address, '0, data, error, 1);
    if (error || data !== want) begin
      fail($sformatf("first access after reset: 0x%03h reads 0x%08h (apb_pslverr %0b), expected 0x%08h", address,
                     data, error, want));
    end
  endtask

  // configuration
  task automatic wait_configured();
    logic [31:0] status;
    int settled;
    int polls;
    settled = 0;
    polls = 0;
    while (settled < 2 && polls < 400) begin
      apb_read(ADDRESS_STATUS, status);
      polls++;
      if (status[0] && !status[1]) begin
        settled++;
        repeat (12) @(posedge pclk);
      end else begin
        settled = 0;
      end
    end
    if (settled < 2) begin
      fail($sformatf("the core did not take its configuration: STATUS 0x%08h", status));
    end
  endtask

  task automatic wait_send_done();
    logic [31:0] status;
    int polls;
    status = 32'h2;
    polls = 0;
    while (status[1] && polls < 200) begin
      apb_read(ADDRESS_STATUS, status);
      polls++;
    end
    if (status[1]) begin
      fail("SEND_BUSY did not clear");
    end
  endtask

  task automatic write_configuration(input int slot);
    apb_write(ADDRESS_FRAME, case_frame[slot]);
    apb_write(ADDRESS_PENALTY, case_penalty[slot]);
    apb_write(ADDRESS_CTRL, 32'h1);
  endtask

  task automatic configure(input int slot);
    write_configuration(slot);
    wait_configured();
  endtask

  // waiting on the core side
  task automatic wait_frames(input int count, input int limit_cycles);
    longint start;
    start = clk_cycle;
    while (frames_checked < count && clk_cycle - start < limit_cycles) begin
      @(negedge clk);
    end
    if (frames_checked < count) begin
      fail($sformatf("%0d of %0d frames checked after %0d cycles (%0d positions in, %0d outputs)", frames_checked,
                     count, limit_cycles, positions_accepted, outputs_received));
    end
  endtask

  // The skid buffer may take two positions of a frame during the flush of the one before, so only
  // the third accepted position shows that the frame has started and taken its configuration.
  task automatic wait_started(input int serial, input int limit_cycles);
    longint start;
    start = clk_cycle;
    while (third_accept[serial] < 0 && clk_cycle - start < limit_cycles) begin
      @(negedge clk);
    end
    if (third_accept[serial] < 0) begin
      fail($sformatf("frame %0d did not start in %0d cycles", serial, limit_cycles));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // a random point inside a clk cycle, never on an edge
  task automatic wait_clk_phase();
    @(posedge clk);
    #(clk_period_ns * (0.1 + 0.07 * real'(random_below(10))));
  endtask

  task automatic set_traffic(input int source_pattern, input int sink_pattern);
    source_mode = source_pattern;
    sink_mode = sink_pattern;
    source_duty = 64 + random_below(160);
    sink_duty = 64 + random_below(160);
  endtask

  // traffic that changes pattern every few hundred cycles
  task automatic shuffle_traffic();
    int length;
    while (traffic_shuffle_on) begin
      source_mode = random_below(TRAFFIC_MODES - 1);
      sink_mode = random_below(TRAFFIC_MODES);
      source_duty = 32 + random_below(200);
      sink_duty = 32 + random_below(200);
      length = 100 + random_below(700);
      while (traffic_shuffle_on && length > 0) begin
        @(negedge clk);
        length--;
      end
    end
  endtask

  task automatic check_frame_gap(input int earlier, input int later);
    if (third_accept[later] >= 0 && third_accept[later] - last_accept[earlier] < CENTRE_LAG) begin
      fail($sformatf("frame %0d took its third position %0d cycles after the last of frame %0d, inside the flush",
                     later, third_accept[later] - last_accept[earlier], earlier));
    end
  endtask

  task automatic expect_quiet(input int count);
    longint outputs;
    outputs = outputs_received;
    repeat (count) begin
      @(negedge clk);
      if (disp_valid) begin
        fail("disp_valid high with every frame delivered");
        break;
      end
    end
    if (outputs_received != outputs) begin
      fail("outputs after the last expected frame");
    end
  endtask

  task automatic expect_frames_counted(input int count);
    logic [31:0] status;
    int polls;
    polls = 0;
    status = '0;
    while (polls < 20) begin
      apb_read(ADDRESS_STATUS, status);
      if (int'(status[31:16]) == count) begin
        break;
      end
      polls++;
    end
    if (int'(status[31:16]) != count) begin
      fail($sformatf("STATUS.FRAMES reads %0d, expected %0d", status[31:16], count));
    end
  endtask

  // Every STATUS read that completes eight pclk cycles or more after an APB reset's release
  // shows the core's status: CORE_READY and the frame count.
  task automatic expect_status_reloaded(input int count);
    int late;
    late = 0;
    foreach (status_read_ns[k]) begin
      if (status_read_ns[k] - apb_release_ns < 8.0 * PCLK_PERIOD_NS) begin
        continue;
      end
      late++;
      if (!status_read_data[k][0] || int'(status_read_data[k][31:16]) != count) begin
        fail($sformatf("STATUS reads 0x%08h %0.1f ns after an APB reset's release, expected CORE_READY and FRAMES %0d",
                       status_read_data[k], status_read_ns[k] - apb_release_ns, count));
      end
    end
    if (late == 0) begin
      fail("no STATUS read eight pclk cycles or more after the APB reset's release");
    end
  endtask

  // resets
  task automatic pulse_core_reset(input int cycles);
    rst_n = 1'b0;
    reset_seen = 1'b1;
    abort_traffic();
    #(clk_period_ns * real'(cycles));
    rst_n = 1'b1;
  endtask

  // a frame queued during the reset is offered at its release
  task automatic pulse_core_reset_with_frame(input int cycles, input int slot);
    int serial;
    rst_n = 1'b0;
    reset_seen = 1'b1;
    abort_traffic();
    queue_frame(slot, serial);
    #(clk_period_ns * real'(cycles));
    rst_n = 1'b1;
  endtask

  // the bench's own APB master is reset too, and tries an access that must not complete
  task automatic pulse_apb_reset(input int cycles);
    presetn = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDRESS_ID;
    #(PCLK_PERIOD_NS);
    apb_penable = 1'b1;
    #(PCLK_PERIOD_NS * real'(cycles - 1));
    presetn = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // both resets at once, as at power-up, between the parts of one run
  task automatic restart();
    wait_clk_phase();
    fork
      pulse_core_reset(int'(2.0 * PCLK_PERIOD_NS / clk_period_ns));
      pulse_apb_reset(APB_RESET_CYCLES);
    join
    apb_expect_after_reset(ADDRESS_ID, ID_VALUE);
  endtask

  task automatic pulse_both_resets(input real core_delay_ns, input real apb_delay_ns);
    fork
      begin
        #(core_delay_ns);
        pulse_core_reset(CORE_RESET_CYCLES);
      end
      begin
        #(apb_delay_ns);
        pulse_apb_reset(APB_RESET_CYCLES);
      end
    join
  endtask

  // The sink has stopped inside the frame's input: the FIFO is full, the input stage holds, and
  // real positions fill the pipeline, because outputs have come and many more are due.
  task automatic expect_full_stall();
    logic [15:0] held;
    held = disp_data;
    repeat (8) begin
      @(negedge clk);
      if (!disp_valid || disp_data !== held || tile_ready || !tile_valid) begin
        fail($sformatf("no full stall before the core reset: disp_valid %0b, tile_ready %0b, tile_valid %0b",
                       disp_valid, tile_ready, tile_valid));
        break;
      end
    end
    if (check_slot < 0 || check_index == 0 || check_index + 64 > case_positions[check_slot]) begin
      fail($sformatf("no real positions in flight before the core reset: %0d outputs of the frame delivered",
                     check_index));
    end
  endtask

  task automatic expect_register_defaults();
    apb_expect(ADDRESS_FRAME, FRAME_DEFAULT);
    apb_expect(ADDRESS_PENALTY, PENALTY_DEFAULT);
    apb_expect(ADDRESS_IRQ_ENABLE, 32'h0);
    apb_expect(ADDRESS_CTRL, 32'h0);
    apb_expect(ADDRESS_ID, ID_VALUE);
  endtask

  // An APB reset that ends 3 ns after the edge e0, with a read of ID whose setup phase starts
  // after edge setup_edge (-2 holds the access phase through the release). Whatever the
  // access's start, apb_pready must first be high after e3, the third edge after the rise.
  task automatic apb_access_at_release(input int setup_edge);
    logic ready_seen;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES - 2) @(posedge pclk);
    ready_seen = 1'b0;
    for (int edge_index = -2; edge_index <= 5 && !ready_seen; edge_index++) begin
      @(posedge pclk);
      #(APB_DRIVE_NS);
      if (apb_pready !== (edge_index == 3)) begin
        fail($sformatf("access set up after edge %0d of an APB reset's end: apb_pready %0b after edge %0d", setup_edge,
                       apb_pready, edge_index));
      end
      if (apb_pready) begin
        ready_seen = 1'b1;
        if (apb_prdata !== ID_VALUE || apb_pslverr) begin
          fail($sformatf("access set up after edge %0d of an APB reset's end read 0x%08h (apb_pslverr %0b)",
                         setup_edge, apb_prdata, apb_pslverr));
        end
      end
      if (edge_index == setup_edge) begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = ADDRESS_ID;
      end
      if (edge_index == setup_edge + 1) begin
        apb_penable = 1'b1;
      end
      if (edge_index == 0) begin
        #(3.0 - APB_DRIVE_NS);
        presetn = 1'b1;
      end
    end
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wait_frame_done_then_clear();
    logic [31:0] data;
    int polls;
    polls = 0;
    data = '0;
    while (!data[0] && polls < 20) begin
      apb_read(ADDRESS_IRQ_STATUS, data);
      polls++;
    end
    if (!data[0]) begin
      fail("IRQ_STATUS.FRAME_DONE not set after a frame");
    end
    apb_write(ADDRESS_IRQ_STATUS, 32'h1);
    apb_expect(ADDRESS_IRQ_STATUS, 32'h0);
  endtask

  // Clearing writes to IRQ_STATUS, back to back, around the completion of the frame just
  // delivered, with IRQ_ENABLE set, starting lead pclk edges later. irq shows the edge that set
  // FRAME_DONE two edges later. The set must happen even where a clearing write completes at
  // that very edge (met), and FRAME_DONE must read 1 afterwards exactly when no clearing write
  // completed after the set.
  localparam int CLEARING_WRITES = 5;

  task automatic clear_around_completion(input longint start_cycle, input int lead, output logic met);
    logic write [8];
    logic [11:0] address [8];
    logic [31:0] data [8];
    logic [31:0] read_data [8];
    logic error [8];
    longint set_cycle;
    for (int k = 0; k < CLEARING_WRITES; k++) begin
      write[k] = 1'b1;
      address[k] = ADDRESS_IRQ_STATUS;
      data[k] = 32'h1;
    end
    clear_cycles.delete();
    repeat (lead) @(posedge pclk);
    apb_back_to_back(CLEARING_WRITES, write, address, data, read_data, error);
    met = 1'b0;
    if (irq_rise_cycle < start_cycle) begin
      fail("FRAME_DONE was not set by a frame's completion met by clearing writes");
      return;
    end
    set_cycle = irq_rise_cycle - 2;
    foreach (clear_cycles[k]) begin
      met |= clear_cycles[k] == set_cycle;
    end
    if (set_cycle >= clear_cycles[$]) begin
      apb_expect(ADDRESS_IRQ_STATUS, 32'h1);
      apb_write(ADDRESS_IRQ_STATUS, 32'h1);
    end else begin
      apb_expect(ADDRESS_IRQ_STATUS, 32'h0);
    end
  endtask

  // A send that meets the start of a frame. FRAME of slot plus one group is sent by an APPLY
  // write while slot's own FRAME is in the core, and the frame's first position is offered delay
  // clk cycles after the write. The frame must run wholly with one of the two: with the earlier
  // it ends after slot's positions, and with the later it runs on through a second copy of them
  // as its next group, whose outputs repeat slot's because groups share no state.
  task automatic send_meets_frame_start(input int slot, input int delay, output int outcome);
    int serial;
    int done;
    longint start;
    configure(slot);
    apb_write(ADDRESS_FRAME, case_frame[slot] + 32'h0001_0000);
    done = frames_checked;
    apb_write(ADDRESS_CTRL, 32'h1);
    wait_cycles(delay);
    queue_frame(slot, serial);

    // the earlier FRAME ends the frame and flushes, which lowers tile_ready
    start = clk_cycle;
    while (!(source_slot < 0 && source_queue.size() == 0) && clk_cycle - start < 20000) begin
      @(negedge clk);
    end
    wait_cycles(4);
    if (tile_ready) begin
      outcome = 1;
      queue_frame(slot, serial);
      wait_frames(done + 2, 40000);
    end else begin
      outcome = 0;
      wait_frames(done + 1, 40000);
    end
    expect_quiet(100);
  endtask

  // both resets at their minimum length from power-up, together
  task automatic power_up();
    #(0.2);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        // Together with presetn, the core's reset also covers two pclk cycles, so the
        // register block's request is cleared before the core leaves reset.
        #((clk_period_ns * real'(CORE_RESET_CYCLES) > 2.0 * PCLK_PERIOD_NS)
          ? clk_period_ns * real'(CORE_RESET_CYCLES) : 2.0 * PCLK_PERIOD_NS);
        rst_n = 1'b1;
        powered_up = 1'b1;
      end
      begin
        #(PCLK_PERIOD_NS * real'(APB_RESET_CYCLES));
        presetn = 1'b1;
      end
    join
    apb_expect_after_reset(ADDRESS_ID, ID_VALUE);
  endtask

  // frames that follow each other, each configured while the one before runs
  task automatic run_sequence(input int slots [$], input int limit_cycles);
    int serial;
    int first;
    int previous;
    int done;
    done = frames_checked;
    configure(slots[0]);
    queue_frame(slots[0], first);
    previous = first;
    for (int k = 1; k < slots.size(); k++) begin
      wait_started(previous, limit_cycles);
      configure(slots[k]);
      queue_frame(slots[k], serial);
      previous = serial;
    end
    wait_frames(done + slots.size(), limit_cycles * slots.size());
    for (int k = first + 1; k < first + slots.size(); k++) begin
      check_frame_gap(k - 1, k);
    end
  endtask

  // test: sustained workload
  task automatic test_workload();
    int slot;
    int serial;
    longint span;
    longint figure;
    load_case("workload", slot);
    configure(slot);
    set_traffic(TRAFFIC_FULL, TRAFFIC_FULL);
    queue_frame(slot, serial);
    wait_frames(1, 40000);
    span = last_accept[serial] - first_accept[serial] + 1;
    figure = (1000 * longint'(case_positions[slot])) / span;
    $display("FIGURE positions_per_kcycle %0d", figure);
    $display("FIGURE cycles %0d", last_output[serial] - first_accept[serial] + 1);
    if (figure != 1000) begin
      fail($sformatf("%0d positions took %0d cycles", case_positions[slot], span));
    end
    expect_quiet(200);
    expect_frames_counted(1);
    apb_expect(ADDRESS_IRQ_STATUS, 32'h1);
  endtask

  // test: random gaps on the tile stream and back-pressure on the disparity stream
  task automatic test_stalls();
    int slot_stalls;
    int slot_b;
    int serial;
    load_case("stalls", slot_stalls);
    load_case("frame_b", slot_b);
    configure(slot_stalls);
    traffic_shuffle_on = 1'b1;
    fork
      shuffle_traffic();
    join_none
    queue_frame(slot_stalls, serial);
    wait_started(serial, 4000);
    configure(slot_b);
    queue_frame(slot_b, serial);
    wait_frames(2, 120000);
    traffic_shuffle_on = 1'b0;
    check_frame_gap(serial - 1, serial);
    set_traffic(TRAFFIC_FULL, TRAFFIC_FULL);
    expect_quiet(300);
    expect_frames_counted(2);
  endtask

  // test: frames back to back, then one after an idle gap
  task automatic test_frames();
    int slot_a;
    int slot_b;
    int slot_decoy;
    int first;
    int second;
    int third;
    int low;
    int high;
    int trials;
    int outcome_low;
    int outcome_high;
    load_case("frame_a", slot_a);
    load_case("frame_b", slot_b);
    load_case("straps_b", slot_decoy);
    set_traffic(TRAFFIC_FULL, TRAFFIC_FULL);
    configure(slot_a);
    queue_frame(slot_a, first);
    queue_frame(slot_b, second);

    // two bundles inside the first frame: only the later one counts
    wait_started(first, 3000);
    configure(slot_decoy);
    configure(slot_b);
    apb_expect(ADDRESS_FRAME, case_frame[slot_b]);
    apb_expect(ADDRESS_PENALTY, case_penalty[slot_b]);
    wait_frames(2, 40000);
    check_frame_gap(first, second);
    if (third_accept[second] - last_accept[first] > CENTRE_LAG + 200) begin
      fail($sformatf("the flush between two frames took %0d cycles", third_accept[second] - last_accept[first]));
    end

    // idle gap
    expect_quiet(3000);
    if (!tile_ready) begin
      fail("tile_ready low in an idle engine");
    end
    expect_frames_counted(2);

    set_traffic(TRAFFIC_RANDOM, TRAFFIC_RANDOM);
    configure(slot_a);
    queue_frame(slot_a, third);
    wait_frames(3, 40000);
    set_traffic(TRAFFIC_FULL, TRAFFIC_FULL);
    expect_quiet(300);
    expect_frames_counted(3);

    // a send that meets a frame's start, by bisection over the delay from the APPLY write to
    // the first position: the earliest delay must give the earlier FRAME, the latest the later
    low = 0;
    high = 40;
    trials = 2;
    send_meets_frame_start(slot_a, low, outcome_low);
    send_meets_frame_start(slot_a, high, outcome_high);
    if (outcome_low != 0 || outcome_high != 1) begin
      fail($sformatf("a send met the frame start with outcomes %0d at delay %0d and %0d at delay %0d", outcome_low,
                     low, outcome_high, high));
    end else begin
      while (high - low > 1) begin
        int middle;
        int outcome;
        middle = (low + high) / 2;
        send_meets_frame_start(slot_a, middle, outcome);
        trials++;
        if (outcome == 0) begin
          low = middle;
        end else begin
          high = middle;
        end
      end
      $display("a send APPLY'd %0d clk cycles before the first position took effect from the next frame, %0d cycles before from the same",
               low, high);
    end
    expect_frames_counted(3 + trials);
  endtask

  // test: tile borders, group changes, a flat frame and winners at both ends
  task automatic test_borders();
    int slots [$];
    int slot;
    load_case("border", slot);
    slots.push_back(slot);
    load_case("flat", slot);
    slots.push_back(slot);
    load_case("low_end", slot);
    slots.push_back(slot);
    load_case("high_end", slot);
    slots.push_back(slot);
    set_traffic(TRAFFIC_FULL, TRAFFIC_RANDOM);
    run_sequence(slots, 60000);
    expect_quiet(300);
    expect_frames_counted(4);
  endtask

  // test: textured frames in which every path shows
  task automatic test_straps();
    int slots [$];
    int slot;
    load_case("straps_a", slot);
    slots.push_back(slot);
    load_case("straps_b", slot);
    slots.push_back(slot);
    load_case("frame_r", slot);
    slots.push_back(slot);
    set_traffic(TRAFFIC_FULL, TRAFFIC_FULL);
    run_sequence(slots, 40000);
    expect_quiet(300);
    expect_frames_counted(3);
  endtask

  // test: each reset alone and both together, in mid-traffic and in a configuration transfer
  task automatic test_resets();
    int slot_a;
    int slot_r;
    int serial;
    int done;
    logic [31:0] status;
    load_case("frame_a", slot_a);
    load_case("frame_r", slot_r);

    // APB reset alone in mid-traffic: the core finishes its frame with the configuration it has
    configure(slot_r);
    set_traffic(TRAFFIC_RANDOM, TRAFFIC_RANDOM);
    queue_frame(slot_r, serial);
    wait_cycles(500 + random_below(4000));
    wait_clk_phase();
    pulse_apb_reset(APB_RESET_CYCLES);
    apb_expect_after_reset(ADDRESS_FRAME, FRAME_DEFAULT);
    apb_expect(ADDRESS_IRQ_STATUS, 32'h0);
    expect_register_defaults();

    // accesses that meet the end of an APB reset: held through it, set up in the cycle of the
    // rise, and set up one cycle later
    apb_access_at_release(-2);
    apb_access_at_release(0);
    apb_access_at_release(1);
    wait_frames(1, 40000);
    expect_frames_counted(1);
    configure(slot_r);
    queue_frame(slot_r, serial);
    wait_frames(2, 40000);
    expect_frames_counted(2);

    // APB reset in the middle of a configuration transfer, at two points
    for (int step = 0; step < 2; step++) begin
      write_configuration(step == 0 ? slot_a : slot_r);
      #(1.0 + PCLK_PERIOD_NS * real'(step));
      pulse_apb_reset(APB_RESET_CYCLES);
      apb_expect_after_reset(ADDRESS_PENALTY, PENALTY_DEFAULT);
      expect_register_defaults();
      configure(slot_a);
      done = frames_checked;
      queue_frame(slot_a, serial);
      wait_frames(done + 1, 40000);
    end

    // core reset alone in mid-traffic, once with the output stalled and the FIFO full; neither
    // the frame cut short nor the clear of STATUS.FRAMES sets FRAME_DONE
    for (int step = 0; step < 2; step++) begin
      wait_frame_done_then_clear();
      done = frames_checked;
      if (step == 0) begin
        set_traffic(TRAFFIC_FULL, TRAFFIC_FULL);
      end else begin
        set_traffic(TRAFFIC_RANDOM, TRAFFIC_RANDOM);
      end
      queue_frame(slot_a, serial);
      wait_cycles(2700 + random_below(2500));
      if (step == 0) begin
        sink_mode = TRAFFIC_OFF;
        wait_cycles(40 + random_below(200));
        expect_full_stall();
      end
      wait_clk_phase();
      pulse_core_reset(CORE_RESET_CYCLES);
      apb_read(ADDRESS_STATUS, status);
      queue_frame(slot_a, serial);
      set_traffic(TRAFFIC_RANDOM, TRAFFIC_RANDOM);
      repeat (20) @(posedge pclk);
      apb_expect(ADDRESS_IRQ_STATUS, 32'h0);
      wait_frames(done + 1, 40000);
      expect_frames_counted(1);
      apb_expect(ADDRESS_FRAME, case_frame[slot_a]);
    end

    // core reset as a frame ends: the engine counts the frame as tile_ready rises after the
    // flush, and the reset follows before the count can reach STATUS, so FRAME_DONE may or may
    // not be set; the next frame must run as usual
    set_traffic(TRAFFIC_FULL, TRAFFIC_FULL);
    wait_frame_done_then_clear();
    done = frames_checked;
    queue_frame(slot_a, serial);
    wait_frames(done + 1, 40000);
    while (!tile_ready) begin
      @(negedge clk);
    end
    wait_cycles(random_below(3));
    pulse_core_reset(CORE_RESET_CYCLES);
    apb_read(ADDRESS_IRQ_STATUS, status);
    $display("core reset as a frame ended: IRQ_STATUS 0x%08h", status);
    apb_write(ADDRESS_IRQ_STATUS, 32'h1);
    wait_configured();
    apb_expect(ADDRESS_STATUS, 32'h0000_0001);
    queue_frame(slot_a, serial);
    wait_frames(done + 2, 40000);
    expect_frames_counted(1);

    // core reset with a frame queued during it, which starts once the configuration is back
    done = frames_checked;
    queue_frame(slot_a, serial);
    wait_cycles(1000 + random_below(3000));
    wait_clk_phase();
    pulse_core_reset_with_frame(CORE_RESET_CYCLES, slot_a);
    apb_read(ADDRESS_STATUS, status);
    wait_frames(done + 1, 40000);
    expect_frames_counted(1);

    // both together, at once and staggered; registers are back to defaults
    for (int step = 0; step < 2; step++) begin
      done = frames_checked;
      set_traffic(TRAFFIC_RANDOM, TRAFFIC_RANDOM);
      queue_frame(step == 0 ? slot_a : slot_r, serial);
      wait_cycles(500 + random_below(5000));
      wait_clk_phase();
      if (step == 0) begin
        pulse_both_resets(0.0, 0.0);
      end else begin
        pulse_both_resets(3.7 + real'(random_below(25)), 0.0);
      end
      apb_expect_after_reset(ADDRESS_FRAME, FRAME_DEFAULT);
      expect_register_defaults();
      apb_expect(ADDRESS_IRQ_STATUS, 32'h0);
      configure(step == 0 ? slot_r : slot_a);
      queue_frame(step == 0 ? slot_r : slot_a, serial);
      wait_frames(done + 1, 40000);
      expect_frames_counted(1);
    end
    set_traffic(TRAFFIC_FULL, TRAFFIC_FULL);
    expect_quiet(300);
  endtask

  // test: a core reset in each clk cycle of one configuration transfer
  task automatic test_reset_sweep();
    int slots [2];
    int serial;
    int done;
    int span;
    int met_count;
    longint start;
    logic [31:0] status;
    load_case("frame_a", slots[0]);
    load_case("frame_r", slots[1]);
    configure(slots[0]);

    // length of one transfer, from the APPLY write to a STATUS read without SEND_BUSY
    write_configuration(slots[1]);
    start = clk_cycle;
    status = 32'h2;
    while (status[1] && clk_cycle - start < 2000) begin
      apb_read(ADDRESS_STATUS, status);
    end
    span = int'(clk_cycle - start);
    if (status[1]) begin
      fail("SEND_BUSY did not clear");
    end
    if (span > 120) begin
      span = 120;
    end
    $display("sweeping the core reset over %0d clk cycles after the APPLY write", span);
    wait_configured();

    // each frame's completion also meets clearing writes to IRQ_STATUS
    apb_write(ADDRESS_IRQ_STATUS, 32'h1);
    apb_write(ADDRESS_IRQ_ENABLE, 32'h1);
    met_count = 0;

    set_traffic(TRAFFIC_FULL, TRAFFIC_FULL);
    for (int step = 0; step < span; step++) begin
      int slot;
      longint start_cycle;
      logic met;
      slot = slots[step % 2];
      done = frames_checked;
      start_cycle = pclk_cycle;
      write_configuration(slot);
      #(0.1 + clk_period_ns * real'(step));
      pulse_core_reset_with_frame(CORE_RESET_CYCLES, slot);
      apb_read(ADDRESS_STATUS, status);
      wait_frames(done + 1, 20000);
      clear_around_completion(start_cycle, step % 3, met);
      met_count += int'(met);
      if (failures > 0) begin
        $display("sweep step %0d failed", step);
        break;
      end
    end
    $display("a clearing write completed at the edge that set FRAME_DONE in %0d of %0d frames", met_count, span);
    if (met_count == 0 && failures == 0) begin
      fail("no clearing write met the set of FRAME_DONE");
    end
    expect_quiet(300);
    wait_configured();
    expect_frames_counted(1);
  endtask

  // test: registers, errors, interrupt and requests that meet
  task automatic test_registers();
    int slot_a;
    int slot_b;
    int slot_r;
    int serial;
    int done;
    int polls;
    logic [31:0] status;
    load_case("frame_a", slot_a);
    load_case("frame_b", slot_b);
    load_case("frame_r", slot_r);

    // reset values, and the defaults reach the core
    apb_expect(ADDRESS_ID, ID_VALUE);
    apb_expect(ADDRESS_CTRL, 32'h0);
    apb_expect(ADDRESS_FRAME, FRAME_DEFAULT);
    apb_expect(ADDRESS_PENALTY, PENALTY_DEFAULT);
    apb_expect(ADDRESS_IRQ_STATUS, 32'h0);
    apb_expect(ADDRESS_IRQ_ENABLE, 32'h0);
    wait_configured();
    apb_expect(ADDRESS_STATUS, 32'h0000_0001);
    if (irq) begin
      fail("irq high after reset");
    end

    // fields and ignored bits
    apb_write(ADDRESS_FRAME, 32'hFFFF_FFFF);
    apb_expect(ADDRESS_FRAME, 32'h000F_0FFF);
    apb_write(ADDRESS_FRAME, 32'h0001_000B);
    apb_expect(ADDRESS_FRAME, 32'h0001_000B);
    apb_write(ADDRESS_PENALTY, 32'hFFFF_FFFF);
    apb_expect(ADDRESS_PENALTY, 32'h0007_FFFF);
    apb_write(ADDRESS_PENALTY, 32'h0000_0000);
    apb_expect(ADDRESS_PENALTY, 32'h0000_0000);
    apb_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_expect(ADDRESS_IRQ_ENABLE, 32'h0000_0001);
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_0000);
    apb_expect(ADDRESS_IRQ_ENABLE, 32'h0000_0000);
    apb_write(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDRESS_IRQ_STATUS, 32'h0);
    apb_write(ADDRESS_CTRL, 32'h0);
    apb_expect(ADDRESS_CTRL, 32'h0);

    // address bits 1:0 are ignored
    apb_expect(12'h003, ID_VALUE);
    apb_write(12'h00B, 32'h0002_000C);
    apb_expect(12'h009, 32'h0002_000C);
    apb_write(12'h00E, 32'h0001_2003);
    apb_expect(ADDRESS_PENALTY, 32'h0001_2003);

    // errors change nothing
    apb_write_error(ADDRESS_FRAME, 32'h0001_000A);
    apb_write_error(ADDRESS_FRAME, 32'h0001_0000);
    apb_write_error(ADDRESS_FRAME, 32'h0000_000B);
    apb_write_error(ADDRESS_FRAME, 32'hFFF0_FFFF);
    apb_expect(ADDRESS_FRAME, 32'h0002_000C);
    apb_write_error(ADDRESS_ID, 32'h0);
    apb_expect(ADDRESS_ID, ID_VALUE);
    apb_write_error(ADDRESS_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDRESS_STATUS, 32'h0000_0001);
    apb_expect_error(12'h01C);
    apb_expect_error(12'h020);
    apb_expect_error(12'h100);
    apb_expect_error(12'h800);
    apb_expect_error(12'hFFC);
    apb_write_error(12'h01C, 32'hFFFF_FFFF);
    apb_write_error(12'hFFC, 32'hFFFF_FFFF);
    apb_expect(ADDRESS_PENALTY, 32'h0001_2003);
    apb_expect(ADDRESS_IRQ_ENABLE, 32'h0);

    // accesses back to back on one address
    begin
      logic write [8];
      logic [11:0] address [8];
      logic [31:0] data [8];
      logic want_error [8];
      write = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
      address = '{ADDRESS_FRAME, ADDRESS_FRAME, ADDRESS_FRAME, ADDRESS_FRAME, ADDRESS_PENALTY, ADDRESS_PENALTY,
                  ADDRESS_PENALTY, ADDRESS_IRQ_ENABLE};
      data = '{32'h0003_0010, 32'h0003_0010, 32'h0001_0005, 32'h0003_0010, 32'h0001_2003, 32'h0004_0506,
               32'h0004_0506, 32'h0000_0001};
      want_error = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      apb_back_to_back_expect(8, write, address, data, want_error);
      write = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
      address = '{ADDRESS_IRQ_ENABLE, ADDRESS_IRQ_ENABLE, ADDRESS_IRQ_ENABLE, ADDRESS_FRAME, ADDRESS_PENALTY,
                  ADDRESS_FRAME, ADDRESS_PENALTY, ADDRESS_STATUS};
      data = '{32'h0000_0001, 32'h0000_0000, 32'h0000_0000, 32'h0002_000C, 32'h0001_2003, 32'h0002_000C,
               32'h0001_2003, 32'h0000_0001};
      want_error = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      apb_back_to_back_expect(8, write, address, data, want_error);
    end

    // frame completion, FRAME_DONE and irq, with a write and no APPLY while the frame runs
    apb_write(ADDRESS_IRQ_ENABLE, 32'h1);
    configure(slot_a);
    set_traffic(TRAFFIC_FULL, TRAFFIC_FULL);
    queue_frame(slot_a, serial);
    wait_started(serial, 4000);
    apb_write(ADDRESS_FRAME, case_frame[slot_b]);
    apb_write(ADDRESS_PENALTY, case_penalty[slot_b]);
    apb_expect(ADDRESS_FRAME, case_frame[slot_b]);
    apb_expect(ADDRESS_PENALTY, case_penalty[slot_b]);
    apb_write(ADDRESS_FRAME, case_frame[slot_a]);
    apb_write(ADDRESS_PENALTY, case_penalty[slot_a]);
    wait_frames(1, 40000);
    polls = 0;
    while (!irq && polls < 100) begin
      @(posedge pclk);
      #(APB_DRIVE_NS);
      polls++;
    end
    if (!irq) begin
      fail("irq did not rise after a frame");
    end
    apb_expect(ADDRESS_STATUS, 32'h0001_0001);
    begin
      logic write [8];
      logic [11:0] address [8];
      logic [31:0] data [8];
      logic want_error [8];
      write = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      address = '{ADDRESS_IRQ_STATUS, ADDRESS_IRQ_STATUS, ADDRESS_IRQ_STATUS, ADDRESS_ID, ADDRESS_ID, ADDRESS_ID,
                  ADDRESS_ID, ADDRESS_ID};
      data = '{32'h1, 32'h0, 32'h1, ID_VALUE, ID_VALUE, ID_VALUE, ID_VALUE, ID_VALUE};
      want_error = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      apb_back_to_back_expect(3, write, address, data, want_error);
    end
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0);
    expect_irq_after_write(1'b0, "cleared IRQ_ENABLE");
    apb_expect(ADDRESS_IRQ_STATUS, 32'h1);
    apb_write(ADDRESS_IRQ_ENABLE, 32'h1);
    expect_irq_after_write(1'b1, "set IRQ_ENABLE with FRAME_DONE set");
    apb_write(ADDRESS_IRQ_STATUS, 32'h1);
    expect_irq_after_write(1'b0, "cleared FRAME_DONE");
    apb_expect(ADDRESS_IRQ_STATUS, 32'h0);

    // a long core reset: registers kept, STATUS shows the core away, a send waits for it
    wait_clk_phase();
    rst_n = 1'b0;
    reset_seen = 1'b1;
    abort_traffic();
    repeat (14) @(posedge pclk);
    apb_read(ADDRESS_STATUS, status);
    if (status[0] !== 1'b0 || status[31:16] !== 16'h0) begin
      fail($sformatf("STATUS 0x%08h during a long core reset", status));
    end
    apb_expect(ADDRESS_FRAME, case_frame[slot_a]);
    apb_expect(ADDRESS_PENALTY, case_penalty[slot_a]);
    apb_write(ADDRESS_CTRL, 32'h1);
    apb_read(ADDRESS_STATUS, status);
    if (status[1:0] !== 2'b10) begin
      fail($sformatf("STATUS 0x%08h during a core reset with a send waiting", status));
    end
    wait_clk_phase();
    rst_n = 1'b1;
    apb_read(ADDRESS_STATUS, status);
    wait_configured();
    apb_expect(ADDRESS_STATUS, 32'h0000_0001);
    apb_expect(ADDRESS_IRQ_STATUS, 32'h0);
    apb_write(ADDRESS_IRQ_STATUS, 32'h1);
    done = frames_checked;
    queue_frame(slot_a, serial);
    wait_frames(done + 1, 40000);

    // writes after APPLY, which at this clock ratio land once the transfer is over: a write alone sends nothing
    write_configuration(slot_r);
    apb_write(ADDRESS_FRAME, case_frame[slot_b]);
    apb_write(ADDRESS_PENALTY, case_penalty[slot_b]);
    apb_expect(ADDRESS_FRAME, case_frame[slot_b]);
    apb_expect(ADDRESS_PENALTY, case_penalty[slot_b]);
    wait_configured();
    done = frames_checked;
    queue_frame(slot_r, serial);
    wait_frames(done + 1, 40000);

    // a core reset holds a transfer; APPLY and writes meet it, and the latest values arrive
    write_configuration(slot_a);
    #(0.3);
    rst_n = 1'b0;
    reset_seen = 1'b1;
    abort_traffic();
    apb_read(ADDRESS_STATUS, status);
    if (!status[1]) begin
      fail($sformatf("STATUS 0x%08h: SEND_BUSY clear with a transfer held by a core reset", status));
    end
    apb_write(ADDRESS_FRAME, case_frame[slot_b]);
    apb_write(ADDRESS_PENALTY, case_penalty[slot_b]);
    apb_expect(ADDRESS_FRAME, case_frame[slot_b]);
    apb_write(ADDRESS_CTRL, 32'h1);
    apb_write(ADDRESS_CTRL, 32'h1);
    wait_clk_phase();
    rst_n = 1'b1;
    wait_configured();
    done = frames_checked;
    queue_frame(slot_b, serial);
    wait_frames(done + 1, 40000);

    // APPLY and writes that meet a running transfer, with no reset
    apb_write(ADDRESS_FRAME, case_frame[slot_r]);
    apb_write(ADDRESS_PENALTY, case_penalty[slot_r]);
    apb_write(ADDRESS_CTRL, 32'h1);
    apb_write(ADDRESS_FRAME, case_frame[slot_a]);
    apb_write(ADDRESS_PENALTY, case_penalty[slot_a]);
    apb_write(ADDRESS_CTRL, 32'h1);
    wait_configured();
    done = frames_checked;
    queue_frame(slot_a, serial);
    wait_frames(done + 1, 40000);
    expect_quiet(300);
    expect_frames_counted(2);

    // test_mode in operation opens every clock gate, so the stream is undefined until a core
    // reset, which alone restores the core; the register block keeps its values. It is raised
    // during a full output stall, because with advances the pipeline's extra steps trip the
    // previous-row store's access assertion in the RTL.
    set_traffic(TRAFFIC_FULL, TRAFFIC_FULL);
    done = frames_checked;
    queue_frame(slot_a, serial);
    wait_cycles(3000 + random_below(2000));
    sink_mode = TRAFFIC_OFF;
    wait_cycles(40 + random_below(100));
    expect_full_stall();
    outputs_undefined = 1'b1;
    test_mode = 1'b1;
    wait_cycles(100 + random_below(200));
    test_mode = 1'b0;
    wait_cycles(20);
    wait_clk_phase();
    pulse_core_reset(CORE_RESET_CYCLES);
    outputs_undefined = 1'b0;
    sink_mode = TRAFFIC_RANDOM;
    apb_expect(ADDRESS_FRAME, case_frame[slot_a]);
    apb_expect(ADDRESS_PENALTY, case_penalty[slot_a]);
    queue_frame(slot_a, serial);
    wait_frames(done + 1, 40000);
    set_traffic(TRAFFIC_FULL, TRAFFIC_FULL);
    expect_quiet(300);
    expect_frames_counted(1);
  endtask

  // test: the configuration crossing with a core clock slower than pclk
  // The core then loads a bundle several pclk cycles after the request, so register writes that
  // follow APPLY land inside the transfer and would show if the bundle did not hold.
  task automatic test_crossing();
    int slot_a;
    int slot_b;
    int serial;
    longint start;
    longint single;
    longint triple;
    logic [31:0] status;
    load_case("frame_a", slot_a);
    load_case("frame_b", slot_b);
    wait_configured();
    set_traffic(TRAFFIC_FULL, TRAFFIC_FULL);

    // A is sent, and B's values are written while A is in transfer
    write_configuration(slot_a);
    apb_write(ADDRESS_FRAME, case_frame[slot_b]);
    apb_write(ADDRESS_PENALTY, case_penalty[slot_b]);
    apb_read(ADDRESS_STATUS, status);
    if (!status[1]) begin
      fail($sformatf("STATUS 0x%08h: the writes did not meet the transfer", status));
    end
    wait_configured();
    apb_expect(ADDRESS_FRAME, case_frame[slot_b]);
    apb_expect(ADDRESS_PENALTY, case_penalty[slot_b]);
    queue_frame(slot_a, serial);
    wait_frames(1, 40000);

    // APPLY alone then sends B as the registers hold it
    apb_write(ADDRESS_CTRL, 32'h1);
    wait_configured();
    queue_frame(slot_b, serial);
    wait_frames(2, 40000);
    expect_quiet(300);
    expect_frames_counted(2);

    // Three APPLY writes inside one transfer give one further send, so SEND_BUSY stays set
    // for about two transfers: one send alone is timed first.
    start = pclk_cycle;
    apb_write(ADDRESS_CTRL, 32'h1);
    wait_send_done();
    single = pclk_cycle - start;
    start = pclk_cycle;
    apb_write(ADDRESS_CTRL, 32'h1);
    apb_write(ADDRESS_CTRL, 32'h1);
    apb_write(ADDRESS_CTRL, 32'h1);
    wait_send_done();
    triple = pclk_cycle - start;
    $display("SEND_BUSY cleared %0d pclk cycles after one APPLY and %0d after three", single, triple);
    if (2 * triple < 3 * single || 2 * triple > 5 * single) begin
      fail($sformatf("three APPLY writes in one transfer kept SEND_BUSY %0d pclk cycles, one alone %0d", triple,
                     single));
    end
  endtask

  // test: an APB reset alone after the core has counted a frame. The registers return to their
  // defaults and FRAME_DONE, which only a frame's completion sets, must stay clear while the
  // first status transfer brings STATUS.FRAMES back to the core's count.
  task automatic test_apb_reset_status();
    int slot_a;
    int serial;
    logic [31:0] data;
    load_case("frame_a", slot_a);
    configure(slot_a);
    set_traffic(TRAFFIC_FULL, TRAFFIC_FULL);
    queue_frame(slot_a, serial);
    wait_frames(1, 40000);
    expect_frames_counted(1);
    wait_frame_done_then_clear();
    pulse_apb_reset(APB_RESET_CYCLES);
    apb_expect_after_reset(ADDRESS_IRQ_STATUS, 32'h0);
    for (int k = 0; k < 8; k++) begin
      apb_read(ADDRESS_IRQ_STATUS, data);
      if (data !== 32'h0) begin
        fail($sformatf("IRQ_STATUS reads 0x%08h after an APB reset alone, with no frame completed", data));
        break;
      end
    end
    expect_frames_counted(1);
    expect_status_reloaded(1);
  endtask

  // The register block leaves an APB reset at the second pclk edge after presetn rises, and its
  // request then crosses two clk stages, so tile_ready stays low until then from a core reset
  // that the APB reset meets.
  task automatic expect_not_ready_before_defaults();
    logic watching;
    watching = 1'b1;
    fork
      begin
        @(negedge presetn);
        @(posedge presetn);
        repeat (2) @(posedge pclk);
        repeat (2) @(posedge clk);
        watching = 1'b0;
      end
      begin
        while (watching) begin
          @(negedge clk);
          if (rst_n && tile_ready) begin
            fail($sformatf("tile_ready high %0.1f ns after rst_n rose, with presetn %0b, before the register defaults could arrive",
                           $realtime - core_release_ns, presetn));
            break;
          end
        end
      end
    join
  endtask

  // test: an APB reset that meets the end of a core reset, with P1 = 33 sent before both. The
  // first frame must wait for the defaults that the register block sends after its own reset.
  // That frame has the default size and is offered frame_a, which has the default penalties. It
  // stalls after frame_a's eleven rows, and its outputs up to then, in rows 0 to 5, are
  // frame_a's. The next pass's core reset ends it.
  task automatic test_config_after_resets();
    real offsets [7];
    int slot_a;
    longint outputs;
    longint start;
    offsets = '{-6.0, -2.0, 2.0, 6.0, 10.0, 14.0, 18.0};
    load_case("frame_a", slot_a);
    wait_configured();
    set_traffic(TRAFFIC_FULL, TRAFFIC_FULL);
    for (int step = 0; step < 2 * 7; step++) begin
      real offset;
      offset = offsets[step / 2];

      // one or two sends, so the handshake is left at either level
      apb_write(ADDRESS_PENALTY, PENALTY_BEFORE_RESETS);
      for (int send = 0; send <= step % 2; send++) begin
        apb_write(ADDRESS_CTRL, 32'h1);
        wait_send_done();
      end

      // core reset with a frame offered from its start, APB reset offset from its end
      @(posedge pclk);
      #(real'(random_below(10)));
      wait_clk_phase();
      fork
        pulse_core_reset_with_frame(CORE_RESET_CYCLES, slot_a);
        begin
          #(clk_period_ns * real'(CORE_RESET_CYCLES) + offset);
          pulse_apb_reset(APB_RESET_CYCLES);
        end
        expect_not_ready_before_defaults();
      join

      // first row of outputs
      outputs = outputs_received;
      start = clk_cycle;
      while (outputs_received - outputs < POSITIONS_PER_ROW && clk_cycle - start < 6000) begin
        @(negedge clk);
      end
      if (outputs_received - outputs < POSITIONS_PER_ROW) begin
        fail($sformatf("%0d outputs in the first frame after an APB reset %0.1f ns from a core reset's end",
                       outputs_received - outputs, offset));
      end
    end

    // end the last frame
    wait_clk_phase();
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_configured();
    expect_quiet(100);
  endtask

  // test: a frame that completes inside an APB reset. STATUS.FRAMES must go from 0 to the core's
  // count with no older count between, and FRAME_DONE must stay clear. The last two steps set
  // IRQ_ENABLE in the first access after the release.
  task automatic test_apb_reset_frames();
    int raise_points [6];
    int slot_a;
    int serial;
    int count;
    int done;
    longint start;
    longint release_cycle;
    logic reloaded;
    logic [31:0] data;
    logic write [8];
    logic [11:0] address [8];
    logic [31:0] zeros [8];
    logic [31:0] read_data [8];
    logic error [8];
    raise_points = '{1, 10, 20, 38, 1, 38};
    for (int k = 0; k < 8; k++) begin
      write[k] = 1'b0;
      address[k] = ADDRESS_STATUS;
      zeros[k] = '0;
    end
    load_case("frame_a", slot_a);
    configure(slot_a);
    set_traffic(TRAFFIC_FULL, TRAFFIC_FULL);
    done = frames_checked;
    queue_frame(slot_a, serial);
    wait_frames(done + 1, 40000);
    count = 1;
    for (int step = 0; step < 6; step++) begin
      logic enable_first;
      enable_first = step >= 4;
      if (step > 0) begin
        configure(slot_a);
      end
      expect_frames_counted(count);
      repeat (30) @(posedge pclk);

      // sink stopped with 12 outputs to come; disp_ready falls one edge after the mode changes
      done = frames_checked;
      queue_frame(slot_a, serial);
      start = clk_cycle;
      while (!(check_slot >= 0 && check_serial == serial && check_index >= case_positions[slot_a] - 13)
             && clk_cycle - start < 20000) begin
        @(negedge clk);
      end
      sink_mode = TRAFFIC_OFF;
      wait_cycles(30);
      if (check_slot < 0 || check_serial != serial) begin
        fail("the frame ended before the APB reset");
      end else begin
        $display("step %0d: %0d outputs to come, disp_ready raised %0d pclk cycles into the APB reset", step,
                 case_positions[slot_a] - check_index, raise_points[step]);
      end

      // completion inside the reset
      fork
        pulse_apb_reset(LONG_APB_RESET_CYCLES);
        begin
          #(PCLK_PERIOD_NS * real'(raise_points[step]));
          sink_mode = TRAFFIC_FULL;
        end
      join
      release_cycle = pclk_cycle;
      count++;
      if (frames_checked != done + 1) begin
        fail("the frame's last output did not leave during the APB reset");
      end

      // STATUS.FRAMES from the release, back to back, because an older count may show for only
      // a few pclk cycles
      if (enable_first) begin
        apb_write(ADDRESS_IRQ_ENABLE, 32'h1);
      end
      reloaded = 1'b0;
      for (int run = 0; run < 2; run++) begin
        apb_back_to_back(5, write, address, zeros, read_data, error);
        for (int k = 0; k < 5; k++) begin
          check_status_read(read_data[k], reset_events);
          if (int'(read_data[k][31:16]) == count) begin
            reloaded = 1'b1;
          end else if (read_data[k][31:16] != 16'h0) begin
            fail($sformatf("STATUS.FRAMES reads %0d in read %0d after an APB reset in which frame %0d completed, expected 0 or %0d",
                           read_data[k][31:16], 5 * run + k, count, count));
          end
        end
      end
      if (!reloaded) begin
        fail($sformatf("STATUS.FRAMES not reloaded with %0d in ten reads after an APB reset", count));
      end
      expect_status_reloaded(count);

      // FRAME_DONE and irq
      if (!enable_first) begin
        apb_write(ADDRESS_IRQ_ENABLE, 32'h1);
      end
      repeat (30) @(posedge pclk);
      apb_read(ADDRESS_IRQ_STATUS, data);
      if (data !== 32'h0) begin
        fail($sformatf("IRQ_STATUS reads 0x%08h after an APB reset in which a frame completed", data));
      end
      if (irq_rise_cycle > release_cycle) begin
        fail($sformatf("irq rose %0d pclk cycles after the release of an APB reset in which a frame completed",
                       irq_rise_cycle - release_cycle));
      end
    end
    expect_quiet(300);
  endtask

  // watchdog
  task automatic watchdog(input real limit_ns);
    #(limit_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns (%0d positions in, %0d outputs)", test_name,
                   limit_ns, positions_accepted, outputs_received));
    $fatal(1, "watchdog");
  endtask

  initial begin
    real limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("core_period_ns=%f", clk_period_ns));
    test_random = xorshift(32'h9E37_79B9 ^ seed);
    source_random = xorshift(32'h1234_5678 ^ (seed << 8));
    sink_random = xorshift(32'h8765_4321 ^ (seed << 16));
    case (test_name)
      "workload": limit_ns = 60_000.0;
      "stalls": limit_ns = 200_000.0;
      "reset_sweep": limit_ns = 1_500_000.0;
      "config_after_resets": limit_ns = 150_000.0;
      "apb_reset_frames": limit_ns = 150_000.0;
      "apb_resets": limit_ns = 300_000.0;
      default: limit_ns = 400_000.0;
    endcase
    fork
      watchdog(limit_ns * clk_period_ns);
    join_none

    power_up();
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "frames": test_frames();
      "borders": test_borders();
      "straps": test_straps();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "registers": test_registers();
      "crossing": test_crossing();
      "apb_reset_status": test_apb_reset_status();
      "config_after_resets": test_config_after_resets();
      "apb_reset_frames": test_apb_reset_frames();
      "apb_resets": begin
        test_apb_reset_status();
        restart();
        test_apb_reset_frames();
        restart();
        test_config_after_resets();
      end
      default: fail({"unknown test ", test_name});
    endcase

    $display("test %s: %0d positions accepted, %0d outputs checked, %0d frames, %0d clk cycles", test_name,
             positions_accepted, outputs_received, frames_checked, clk_cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
