// Journal top-level testbench

module wcj_tb;
  import wcj_model_pkg::*;
  import wcj_bench_pkg::*;

  // clocks, resets and test access
  logic clk;
  logic rst_n;
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  real period_ns;

  // host streams
  logic host_cmd_valid;
  logic host_cmd_ready;
  logic [255:0] host_cmd_data;
  logic host_cmd_last;
  logic host_rsp_valid;
  logic host_rsp_ready;
  logic [255:0] host_rsp_data;
  logic host_rsp_last;

  // AXI4 master
  logic axi_awvalid;
  logic axi_awready;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic axi_wvalid;
  logic axi_wready;
  logic [255:0] axi_wdata;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_arid;
  logic axi_rvalid;
  logic axi_rready;
  logic [255:0] axi_rdata;
  logic axi_rlast;
  logic [1:0] axi_rresp;
  logic axi_rid;

  // backend stream
  logic be_valid;
  logic be_ready;
  logic [255:0] be_data;
  logic be_last;

  // scan, held off
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  wcj_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .host_cmd_valid(host_cmd_valid),
    .host_cmd_ready(host_cmd_ready),
    .host_cmd_data(host_cmd_data),
    .host_cmd_last(host_cmd_last),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(host_rsp_ready),
    .host_rsp_data(host_rsp_data),
    .host_rsp_last(host_rsp_last),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arid(axi_arid),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rlast(axi_rlast),
    .axi_rresp(axi_rresp),
    .axi_rid(axi_rid),
    .be_valid(be_valid),
    .be_ready(be_ready),
    .be_data(be_data),
    .be_last(be_last),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  wcj_host_agent u_host (
    .clk(clk),
    .rst_n(rst_n),
    .host_cmd_valid(host_cmd_valid),
    .host_cmd_ready(host_cmd_ready),
    .host_cmd_data(host_cmd_data),
    .host_cmd_last(host_cmd_last),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(host_rsp_ready),
    .host_rsp_data(host_rsp_data),
    .host_rsp_last(host_rsp_last)
  );

  wcj_axi_memory u_axi (
    .clk(clk),
    .rst_n(rst_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arid(axi_arid),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rlast(axi_rlast),
    .axi_rresp(axi_rresp),
    .axi_rid(axi_rid)
  );

  wcj_backend_sink u_backend (
    .clk(clk),
    .rst_n(rst_n),
    .be_valid(be_valid),
    .be_ready(be_ready),
    .be_data(be_data),
    .be_last(be_last)
  );

  // First clock edge after the rise of rst_n that can move a beat, and the
  // latest edge after an MBIST abort by which the command port is open again
  localparam int PORTS_OPEN_EDGE = 262;
  localparam int ABORT_REOPEN_EDGE = 263;

  // Time for the age scanner to visit every bucket of both banks (3,600 cycles), with margin
  localparam int SWEEP_CYCLES = 6000;

  string test_name;
  longint unsigned max_cycles;
  longint unsigned stall_limit;
  int closed_cycles;
  bit ports_open;
  longint unsigned ports_opened_at;
  bit [3:0] tap_instruction;
  bit tap_idle;
  longint unsigned step_fall_cycle;
  longint unsigned dr_update_cycle;
  longint unsigned trst_fall_cycle;
  longint unsigned ready_high_cycles;
  longint unsigned capture_ready_high;

  // Run the core clock at the period given, and TCK at 25 MHz
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9009;
    end
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    tck = 0;
    #7.3;
    forever #20 tck = ~tck;
  end

  // Count cycles
  always @(posedge clk) begin : count_cycles
    cycle <= cycle + 1;
    if (model != null) begin
      model.tick(cycle);
    end
  end

  // Check every handshake output of the block
  function automatic void check_handshakes_low(string when);
    if (host_cmd_ready !== 1'b0) fail($sformatf("host_cmd_ready is %b %s", host_cmd_ready, when));
    if (host_rsp_valid !== 1'b0) fail($sformatf("host_rsp_valid is %b %s", host_rsp_valid, when));
    if (axi_awvalid !== 1'b0) fail($sformatf("axi_awvalid is %b %s", axi_awvalid, when));
    if (axi_wvalid !== 1'b0) fail($sformatf("axi_wvalid is %b %s", axi_wvalid, when));
    if (axi_bready !== 1'b0) fail($sformatf("axi_bready is %b %s", axi_bready, when));
    if (axi_arvalid !== 1'b0) fail($sformatf("axi_arvalid is %b %s", axi_arvalid, when));
    if (axi_rready !== 1'b0) fail($sformatf("axi_rready is %b %s", axi_rready, when));
    if (be_valid !== 1'b0) fail($sformatf("be_valid is %b %s", be_valid, when));
  endfunction

  function automatic void check_handshakes_known();
    if ($isunknown({host_cmd_ready, host_rsp_valid, axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready, be_valid})) begin
      fail($sformatf("a handshake output is unknown: host_cmd_ready %b host_rsp_valid %b axi_awvalid %b axi_wvalid %b axi_bready %b axi_arvalid %b axi_rready %b be_valid %b",
                     host_cmd_ready, host_rsp_valid, axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready, be_valid));
    end
  endfunction

  // Keep every port closed in reset and through the index clear, then open exactly on time
  always @(posedge clk) begin : port_monitor
    if (!rst_n) begin
      check_handshakes_low("while rst_n is low");
      closed_cycles = 0;
      ports_open = 0;
    end else if (!ports_open) begin
      closed_cycles++;
      if (closed_cycles < PORTS_OPEN_EDGE) begin
        check_handshakes_low($sformatf("on clock edge %0d after rst_n rose, before the index clear has finished", closed_cycles));
      end
      if (host_cmd_ready === 1'b1) begin
        ports_open = 1;
        ports_opened_at = cycle;
      end
      if (closed_cycles == PORTS_OPEN_EDGE && (host_cmd_ready !== 1'b1 || axi_rready !== 1'b1)) begin
        fail($sformatf("host_cmd_ready %b and axi_rready %b on clock edge %0d after rst_n rose, where the ports open",
                       host_cmd_ready, axi_rready, closed_cycles));
      end
    end else begin
      check_handshakes_known();
    end
  end

  // Time the reopening of the command port after an MBIST abort
  bit abort_watch = 0;
  longint unsigned abort_at = 0;
  longint unsigned reopened_at = 0;

  always @(posedge clk) begin : abort_monitor
    if (abort_watch && host_cmd_ready === 1'b1) begin
      reopened_at = cycle;
      abort_watch = 0;
    end
  end

  // Count the cycles in which the command port is open, for the MBIST checks
  always @(posedge clk) begin : ready_count
    if (host_cmd_ready === 1'b1) begin
      ready_high_cycles <= ready_high_cycles + 1;
    end
  end

  // Stop a run that overstays or stalls
  always @(posedge clk) begin : watchdog
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: the run has taken %0d cycles", cycle));
      dump_state();
      $display("BENCH FAIL: watchdog in test %s", test_name);
      $finish;
    end
    if (in_flight() > 0 && cycle > last_activity + stall_limit) begin
      fail($sformatf("watchdog: %0d commands outstanding and no handshake on any port for %0d cycles", in_flight(),
                     stall_limit));
      dump_state();
      $display("BENCH FAIL: stall in test %s", test_name);
      $finish;
    end
  end

  function automatic void dump_state();
    $display("STATE cycle %0d: %0d commands to send, %0d waiting for a response", cycle, send_queue.size(),
             answer_queue.size());
    if (answer_queue.size() > 0) begin
      $display("STATE oldest unanswered: %s, last beat at cycle %0d", answer_queue[0].name(), answer_queue[0].processed_at);
    end
    $display("STATE host_cmd_ready %b, AXI transactions outstanding %0d, bursts expected %0d, sectors held %0d",
             host_cmd_ready, model.axi_outstanding, model.bursts.size(), model.held_sectors());
    $display("STATE command beats %0d, response beats %0d, backend beats %0d, runs %0d", cmd_beats, rsp_beats, be_beats,
             model.stat_runs);
  endfunction

  // Host helpers

  task automatic tick(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_done(wcj_cmd c, int bound);
    longint unsigned start;
    start = cycle;
    while (!c.done) begin
      @(posedge clk);
      if (cycle > start + longint'(bound)) begin
        fail($sformatf("no response to %s within %0d cycles", c.name(), bound));
        return;
      end
    end
  endtask

  task automatic wait_all(int bound);
    longint unsigned start;
    start = cycle;
    while (in_flight() > 0) begin
      @(posedge clk);
      if (cycle > start + longint'(bound)) begin
        fail($sformatf("%0d commands still unanswered after %0d cycles", in_flight(), bound));
        return;
      end
    end
  endtask

  task automatic run_cmd(wcj_cmd c);
    send(c);
    wait_done(c, 40000);
  endtask

  task automatic expect_status(wcj_cmd c, bit [3:0] status);
    if (c.done && c.got_status != status) begin
      fail($sformatf("%s answered %s, the test needs %s", c.name(), status_name(c.got_status), status_name(status)));
    end
  endtask

  task automatic cfg_write(bit [7:0] address, bit [63:0] data, bit [3:0] status);
    wcj_cmd c;
    c = make_cfg_write(address, data);
    run_cmd(c);
    expect_status(c, status);
  endtask

  task automatic cfg_read(bit [7:0] address, output bit [63:0] value);
    wcj_cmd c;
    c = make_cfg_read(address);
    run_cmd(c);
    value = c.got_data;
  endtask

  // Drain the journal to idle with enable cleared, then check the backend image
  task automatic drain(int bound);
    bit [63:0] value;
    longint unsigned start;
    int checked;
    wait_all(60000);
    cfg_write(REG_CTRL, 0, ST_OK);
    start = cycle;
    forever begin
      cfg_read(REG_STATUS, value);
      if (value[0]) begin
        break;
      end
      if (cycle > start + longint'(bound)) begin
        fail($sformatf("journal not idle %0d cycles after enable was cleared, %0d sectors not at the backend", bound,
                       model.held_sectors()));
        dump_state();
        break;
      end
      tick(100);
    end
    $display("PROGRESS %s: drained to idle in %0d cycles", test_name, cycle - start);

    // Read the pointers, which the model expects equal to its head
    cfg_read(REG_HEAD, value);
    cfg_read(REG_TAIL, value);
    cfg_read(REG_DURABLE, value);
    checked = model.check_final_image();
    if (u_axi.open_transactions() != 0) begin
      fail($sformatf("the journal is idle with %0d AXI4 transactions open", u_axi.open_transactions()));
    end
    if (model.bursts.size() != 0) begin
      fail($sformatf("the journal is idle and %0d write bursts were never issued", model.bursts.size()));
    end
    $display("PROGRESS %s: backend image checked, %0d sectors written since the last core reset", test_name, checked);
  endtask

  // Set up the log in a disabled, idle journal, draining it first where needed
  task automatic setup_log(int size, bit [39:0] base, int age, int hold);
    if (!model.idle_known || model.enable) begin
      drain(40000);
    end
    cfg_write(REG_LOG_BASE, 64'(base), ST_OK);
    cfg_write(REG_LOG_SIZE, 64'(size), ST_OK);
    cfg_write(REG_AGE_LIMIT, 64'(age), ST_OK);
    cfg_write(REG_RUN_HOLD, 64'(hold), ST_OK);
    cfg_write(REG_CTRL, 1, ST_OK);
    $display("PROGRESS %s: log of 2^%0d sectors at 0x%0h, AGE_LIMIT %0d, RUN_HOLD %0d, enabled", test_name, size, base,
             age, hold);
  endtask

  // Read back every sector written since the last core reset
  task automatic read_back_all();
    bit seen[longint unsigned];
    int reads;
    reads = 0;
    foreach (model.newest[sector]) begin
      longint unsigned group;
      group = sector & ~longint'(7);
      if (!seen.exists(group)) begin
        seen[group] = 1;
        send(make_read(36'(group), 8));
        reads++;
        if (send_queue.size() > 8) begin
          while (send_queue.size() > 2) begin
            @(posedge clk);
          end
        end
      end
    end
    wait_all(60000);
    $display("PROGRESS %s: read back %0d groups of 8 sectors", test_name, reads);
  endtask

  function automatic bit [35:0] random_lba(int count);
    bit [35:0] lba;
    lba = {4'($urandom), $urandom};
    if (lba > 36'hF_FFFF_FFFF - 36'(count)) begin
      lba = lba - 36'h100;
    end
    return lba;
  endfunction

  // Wait until the host agent has sent everything queued
  task automatic wait_sent();
    while (send_queue.size() > 0 || host_busy) begin
      @(posedge clk);
    end
  endtask

  // Resets

  task automatic wait_ports_open(wcj_cmd first);
    longint unsigned start;
    start = cycle;
    while (!ports_open) begin
      @(posedge clk);
      if (cycle > start + 400) begin
        fail("host_cmd_ready still low 400 cycles after rst_n rose");
        return;
      end
    end
    if (first != null) begin
      wait_done(first, 4000);
      if (first.header_at != ports_opened_at) begin
        fail($sformatf("the command offered through reset was taken at cycle %0d, the port opened at cycle %0d",
                       first.header_at, ports_opened_at));
      end
    end
  endtask

  // Assert rst_n between clock edges, hold it, release it and wait for the ports
  task automatic core_reset(int hold_cycles, wcj_cmd first, string why);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    $display("PROGRESS %s: rst_n asserted %s", test_name, why);
    #(period_ns * 0.1);
    check_handshakes_low("right after rst_n fell");

    // Drop what the host, the NoC port and the backend had in progress
    send_queue.delete();
    answer_queue.delete();
    model.core_reset();
    be_hold_enable = 0;
    b_error_after = -1;
    r_error_after = '{-1, -1};
    if (first != null) begin
      send(first);
    end
    repeat (hold_cycles) @(posedge clk);
    #(period_ns * 0.45);
    rst_n = 1;
    wait_ports_open(first);
    $display("PROGRESS %s: ports open on clock edge %0d after rst_n rose", test_name, closed_cycles);
  endtask

  // Power on with both resets low. They start high for 1 ps so that they fall:
  // a simulator runs an asynchronous clear only on the reset's edge, where
  // silicon clears while the reset is low, so without the edge the reset
  // synchroniser and the TAP would keep their random start until the first
  // clock edge.
  task automatic power_on();
    rst_n = 1;
    trst_n = 1;
    #0.001;
    rst_n = 0;
    trst_n = 0;
    tms = 1;
    tdi = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    repeat (8) @(posedge clk);
    trst_n = 1;
    #(period_ns * 0.4);
    rst_n = 1;
    wait_ports_open(null);
  endtask

  // Test access port

  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    step_fall_cycle = cycle;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset_by_tms();
    bit unused;
    for (int i = 0; i < 5; i++) begin
      tap_step(1, 0, unused);
    end
    tap_step(0, 0, unused);
    tap_instruction = 4'b0001;
    tap_idle = 1;
  endtask

  // Leave Test-Logic-Reset for Run-Test/Idle after a TAP reset
  task automatic tap_to_idle();
    bit unused;
    if (!tap_idle) begin
      tap_step(0, 0, unused);
      tap_idle = 1;
    end
  endtask

  // Reset the TAP by trst_n between TCK edges
  task automatic tap_trst(real low_ns);
    trst_n = 0;
    trst_fall_cycle = cycle;
    #(low_ns);
    trst_n = 1;
    tap_instruction = 4'b0001;
    tap_idle = 0;
  endtask

  // Shift an instruction from Run-Test/Idle and return there
  task automatic tap_ir(bit [3:0] code);
    bit unused;
    bit [3:0] captured;
    tap_to_idle();
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    if (captured[1:0] !== 2'b01) begin
      fail($sformatf("TAP Capture-IR gave %b, IEEE 1149.1 needs the two low bits 01", captured));
    end
    tap_instruction = code;
  endtask

  // Shift a data register from Run-Test/Idle and return there
  task automatic tap_dr(int bits, bit [63:0] data_in, output bit [63:0] data_out);
    bit unused;
    data_out = 0;
    tap_to_idle();
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    capture_ready_high = ready_high_cycles;
    tap_step(0, 0, unused);
    for (int i = 0; i < bits; i++) begin
      bit out_bit;
      tap_step(i == bits - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
    end
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);

    // The register updates on the falling edge of TCK in Update-DR
    dr_update_cycle = step_fall_cycle;
  endtask

  task automatic tap_select(bit [3:0] code);
    if (tap_instruction != code) begin
      tap_ir(code);
    end
  endtask

  task automatic tap_check_idcode(string when);
    bit [63:0] value;
    tap_dr(32, 0, value);
    if (value[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %s is 0x%08h, expected 0x%08h", when, value[31:0], IDCODE_VALUE));
    end
  endtask

  task automatic tap_mbist_run(bit run);
    bit [63:0] unused;
    tap_select(4'b1000);
    tap_dr(1, 64'(run), unused);
  endtask

  task automatic tap_mbist_status(output bit [25:0] status);
    bit [63:0] value;
    tap_select(4'b1001);
    tap_dr(26, 0, value);
    status = value[25:0];
  endtask

  function automatic string mbist_text(bit [25:0] status);
    return $sformatf("busy %0b done %0b fail %0b refused %0b fail bits 0x%06h", status[0], status[1], status[2], status[3],
                     status[25:4]);
  endfunction

  // Sustained workload

  bit [35:0] workload_base;
  int workload_block;
  int workload_phase;
  int workload_index;
  int workload_lag_blocks;

  function automatic wcj_cmd workload_read();
    int low;
    int high;
    low = 8 * (workload_block - workload_lag_blocks);
    if (low < 0) begin
      low = 0;
    end
    high = 8 * workload_block + 7;
    return make_read(workload_base + 36'(pick(low, high)), 1);
  endfunction

  // Each sector is written once in the first pass and again one lag later, with a read after every eight writes
  function automatic wcj_cmd workload_next();
    wcj_cmd c;
    case (workload_phase)
      0: begin
        c = make_write(workload_base + 36'(8 * workload_block + workload_index), 1);
        workload_index++;
        if (workload_index == 8) begin
          workload_index = 0;
          workload_phase = 1;
        end
      end
      1: begin
        c = workload_read();
        if (workload_block >= workload_lag_blocks) begin
          workload_phase = 2;
        end else begin
          workload_phase = 0;
          workload_block++;
        end
      end
      2: begin
        c = make_write(workload_base + 36'(8 * (workload_block - workload_lag_blocks) + workload_index), 1);
        workload_index++;
        if (workload_index == 8) begin
          workload_index = 0;
          workload_phase = 3;
        end
      end
      default: begin
        c = workload_read();
        workload_phase = 0;
        workload_block++;
      end
    endcase
    return c;
  endfunction

  task automatic workload_feed();
    while (send_queue.size() < 6) begin
      send(workload_next());
    end
  endtask

  task automatic test_workload();
    int window;
    int log_size;
    int age;
    longint unsigned start;
    longint unsigned beats_before;
    longint unsigned offered_before;
    longint unsigned refused_before;
    longint unsigned beats;
    longint unsigned figure;
    bit [63:0] value;
    if (!$value$plusargs("window=%d", window)) begin
      window = 8000;
    end
    log_size = 10;
    age = 256;
    workload_lag_blocks = 8;
    workload_base = 36'h1_2340_0000;
    workload_block = 0;
    workload_phase = 0;
    workload_index = 0;

    // Set the workload's conditions
    host_gap_pct = 0;
    rsp_ready_pct = 100;
    latency_min = '{100, 100};
    latency_max = '{150, 150};
    b_latency_min = 100;
    b_latency_max = 150;
    be_ready_pct = 100;
    setup_log(log_size, 40'h5A_0000_0000, age, 512);
    $display("PROGRESS %s: 512 B writes, each sector written twice %0d writes apart, one 512 B read per 8 writes, AXI4 latency 100 to 150 cycles",
             test_name, 2 * 8 * workload_lag_blocks);

    // Run until destage, retires and log reuse are under way
    start = cycle;
    while (model.allocated < (1 << log_size) + 64 || model.stat_runs == 0) begin
      workload_feed();
      @(posedge clk);
      if (cycle > start + 60000) begin
        fail($sformatf("the log has not wrapped within 60000 cycles (%0d sectors allocated, %0d runs)", model.allocated,
                       model.stat_runs));
        return;
      end
    end
    $display("PROGRESS %s: log wrapped at cycle %0d, %0d runs and %0d sectors destaged so far", test_name, cycle,
             model.stat_runs, model.stat_run_sectors);

    // Measure command beats with the host offering every cycle
    start = cycle;
    beats_before = cmd_beats;
    offered_before = cmd_offered;
    refused_before = cmd_refused;
    $display("FIGURE workload_window_start_ns %0d", longint'($realtime));
    while (cycle < start + longint'(window)) begin
      workload_feed();
      @(posedge clk);
    end
    beats = cmd_beats - beats_before;
    figure = beats * 1000 / longint'(window);
    $display("FIGURE workload_window_end_ns %0d", longint'($realtime));
    $display("PROGRESS %s: %0d command beats accepted in %0d cycles, beats offered in %0d of them, held off in %0d",
             test_name, beats, window, cmd_offered - offered_before, cmd_refused - refused_before);
    if (cmd_offered - offered_before < longint'(window) - 2) begin
      fail("the host did not offer a beat in every cycle of the measured window");
    end
    $display("FIGURE cmd_beats_per_kcycle %0d", figure);
    if (figure < 990) begin
      $display("NOTE %s: %0d command beats per 1000 cycles is below the goal of 990", test_name, figure);
    end

    // Stop, drain and check
    wait_all(60000);
    cfg_read(REG_WRITE_COUNT, value);
    cfg_read(REG_READ_COUNT, value);
    cfg_read(REG_ERROR_COUNT, value);
    cfg_read(REG_FORCED_COUNT, value);
    drain(40000);
    cfg_read(REG_RUN_COUNT, value);
    cfg_read(REG_DESTAGE_COUNT, value);
    $display("PROGRESS %s: %0d writes of %0d sectors, %0d reads with %0d of %0d sectors covered", test_name,
             model.stat_writes, model.stat_sectors_written, model.stat_reads, model.stat_read_covered,
             model.stat_read_sectors);
    $display("PROGRESS %s: %0d runs carried %0d sectors (%0d%% of those written), the log wrapped %0d times", test_name,
             model.stat_runs, model.stat_run_sectors, 100 * model.stat_run_sectors / model.stat_sectors_written,
             model.allocated >> log_size);
    $display("PROGRESS %s: read hit latency AR to last R beat %0d to %0d cycles", test_name, read_latency_min,
             read_latency_max);
  endtask

  // Back-to-back inserts to one bucket

  function automatic wcj_cmd chunk_command(bit [35:0] chunk, int read_pct);
    int offset;
    int count;
    offset = pick(0, 15);
    count = pick(1, 8);
    if (offset + count > 16) begin
      count = 16 - offset;
    end
    if (chance(read_pct)) begin
      return make_read(chunk + 36'(offset), count);
    end
    return make_write(chunk + 36'(offset), count);
  endfunction

  // Fill the bucket of chunk with four single sectors of other tags, then one more that cannot fit
  task automatic overflow_bucket(bit [35:0] chunk, int round);
    for (int k = 1; k <= 5; k++) begin
      send(make_write(chunk + 36'(8192 * (k + 5 * round)) + 36'(pick(0, 15)), 1));
    end
  endtask

  task automatic test_index();
    bit [35:0] x;
    bit [35:0] y;
    bit [35:0] z;
    bit [63:0] value;
    x = 36'h0_0123_4560;
    y = x + 36'd32;
    z = x + 36'd16;
    host_gap_pct = 0;
    rsp_ready_pct = 100;
    latency_min = '{20, 20};
    latency_max = '{40, 40};
    b_latency_min = 20;
    b_latency_max = 40;
    setup_log(20, 40'h0, 20'hF_FFFF, 64);

    // Send back to back to one bucket (X, X, X)
    $display("PROGRESS %s: X,X: 48 commands to one chunk, back to back", test_name);
    for (int i = 0; i < 48; i++) begin
      send(chunk_command(x, 25));
    end
    wait_all(40000);
    read_back_all();

    // Put an unrelated insert between (X, Y, X and X, Z, X)
    $display("PROGRESS %s: X,Y,X and X,Z,X: 96 commands alternating chunks", test_name);
    for (int i = 0; i < 96; i++) begin
      bit [35:0] other;
      other = (i < 48) ? y : z;
      send(chunk_command((i % 2 == 0) ? x : other, 20));
    end
    wait_all(40000);
    read_back_all();

    // Queue inserts behind a write that waits for a forced destage
    for (int round = 0; round < 3; round++) begin
      $display("PROGRESS %s: round %0d of inserts queued behind a full bucket", test_name, round);
      overflow_bucket(x, round);
      for (int i = 0; i < 12; i++) begin
        case (round)
          0: send(chunk_command(x, 15));
          1: send(chunk_command((i % 2 == 0) ? x : y, 15));
          default: send(chunk_command((i % 2 == 0) ? x : z, 15));
        endcase
      end
      wait_all(40000);
    end
    read_back_all();

    // Writes across a chunk boundary make one insert in each bank
    $display("PROGRESS %s: writes across chunk boundaries", test_name);
    for (int i = 0; i < 24; i++) begin
      int offset;
      offset = pick(9, 15);
      send(make_write(((i % 2 == 0) ? x : y) + 36'(offset), pick(17 - offset, 8)));
      if (i % 3 == 0) begin
        send(make_read(x + 36'(pick(8, 15)), 8));
      end
    end
    wait_all(40000);

    // Let entries age so that retires meet inserts in the same buckets
    $display("PROGRESS %s: retires among inserts, AGE_LIMIT 24", test_name);
    cfg_write(REG_AGE_LIMIT, 24, ST_OK);
    cfg_write(REG_RUN_HOLD, 16, ST_OK);
    for (int i = 0; i < 120; i++) begin
      bit [35:0] chunk;
      chunk = (i % 3 == 0) ? x : ((i % 3 == 1) ? y : z);
      send(chunk_command(chunk, 20));
    end
    wait_all(60000);
    read_back_all();
    cfg_read(REG_FORCED_COUNT, value);
    if (value == 0) begin
      fail("FORCED_COUNT is 0 after writes to a full bucket");
    end
    $display("PROGRESS %s: %0d forced destages", test_name, value);
    drain(40000);
  endtask

  // Rewrites around a run's last beat, and the log ring

  task automatic test_rewrite();
    int offsets_before;
    int offsets_after;
    int offsets_same;
    int low;
    int high;
    int sectors;
    bit [35:0] lba;
    bit [35:0] targets[$];
    host_gap_pct = 0;
    rsp_ready_pct = 100;
    latency_min = '{20, 20};
    latency_max = '{40, 40};
    b_latency_min = 20;
    b_latency_max = 40;
    setup_log(12, 40'h3_0000_0000, 8, 16);

    // Rewrite a sector while the last beat of its run is held, then release it around the rewrite's last beat
    offsets_before = 0;
    offsets_after = 0;
    offsets_same = 0;
    low = 1000;
    high = -1000;
    for (int d = -12; d <= 15; d++) begin
      wcj_cmd rewrite;
      longint unsigned start;
      int achieved;
      bit [35:0] target;
      target = 36'h2_0000_0000 + 36'(64 * (d + 12));
      targets.push_back(target);
      send(make_write(target, 1));
      send(make_write(36'h7_0000_0000 + 36'(256 * (d + 12)), 8));
      send(make_write(36'h7_0000_0080 + 36'(256 * (d + 12)), 2));
      be_hold_lba = target;
      be_hold_enable = 1;
      be_release = 0;
      start = cycle;
      while (!be_last_waiting) begin
        @(posedge clk);
        if (cycle > start + 8000) begin
          break;
        end
      end
      if (!be_last_waiting) begin
        fail($sformatf("the run holding lba 0x%09h did not reach the backend within 8000 cycles", target));
        be_hold_enable = 0;
        continue;
      end
      wait_sent();
      rewrite = make_write(target, 1);

      // The held beat is taken about one cycle after its release
      be_release_beats = cmd_beats + 17 + longint'((d < 1) ? d - 1 : 0);
      be_release_wait = (d > 1) ? d - 1 : 0;
      be_release_armed = 1;
      send(rewrite);
      while (be_holding) begin
        @(posedge clk);
      end
      be_hold_enable = 0;
      while (rewrite.processed_at == 0) begin
        @(posedge clk);
      end
      achieved = int'(longint'(be_last_accepted_at) - longint'(rewrite.processed_at));
      if (trace) begin
        $display("TRACE %0d: rewrite offset %0d asked, header at %0d, last beat at %0d, run's last beat at %0d", cycle, d,
                 rewrite.header_at, rewrite.processed_at, be_last_accepted_at);
      end
      if (achieved < 0) offsets_before++;
      if (achieved > 0) offsets_after++;
      if (achieved == 0) offsets_same++;
      if (achieved < low) low = achieved;
      if (achieved > high) high = achieved;
    end
    wait_all(40000);
    $display("PROGRESS %s: run's last backend beat from %0d to %0d cycles after the rewrite's last beat (%0d before, %0d same cycle, %0d after)",
             test_name, low, high, offsets_before, offsets_same, offsets_after);
    if (offsets_before == 0 || offsets_after == 0) begin
      fail("the rewrites did not fall on both sides of the run's last backend beat");
    end
    foreach (targets[i]) begin
      send(make_read(targets[i], 1));
    end
    wait_all(40000);

    // Sequential writes across segment boundaries and the ring end, until the log has wrapped twice
    setup_log(9, 40'h3_1000_0000, 48, 32);
    $display("PROGRESS %s: sequential writes from lba 0x100 over a log of 512 sectors", test_name);
    lba = 36'h100;
    sectors = 0;
    while (model.allocated < 2 * 512 + 24) begin
      int count;
      count = chance(80) ? pick(1, 3) : pick(4, 8);
      send(make_write(lba, count));
      lba += 36'(count);
      sectors += count;
      if (sectors % 8 < count) begin
        send(make_read(lba - 36'(pick(1, 40)), pick(1, 8)));
      end
      while (send_queue.size() > 3) begin
        @(posedge clk);
      end
    end
    wait_all(40000);
    $display("PROGRESS %s: %0d sectors written up to lba 0x%0h, %0d sectors allocated with skips", test_name, sectors, lba,
             model.allocated);
    read_back_all();
    drain(40000);
  endtask

  // Throttled backend over the whole LBA range

  typedef struct {
    wcj_cmd write;
    longint unsigned alloc_end;
    longint unsigned aged_at;
    bit reported;
  } waiting_t;

  task automatic test_throttle();
    int writes;
    int ring_sectors;
    longint unsigned bound;
    longint unsigned worst;
    int checked;
    int sent;
    longint unsigned start;
    waiting_t waiting[$];
    wcj_cmd pending_process[$];
    if (!$value$plusargs("writes=%d", writes)) begin
      writes = 200;
    end
    if (!$value$plusargs("be_ready=%d", be_ready_pct)) begin
      be_ready_pct = 70;
    end
    host_gap_pct = 0;
    rsp_ready_pct = 100;
    latency_min = '{40, 40};
    latency_max = '{80, 80};
    b_latency_min = 40;
    b_latency_max = 80;
    setup_log(9, 40'h4_0000_0000, 32, 64);
    ring_sectors = 512;

    // A sector that has aged waits at most for a full log to pass the throttled backend
    bound = longint'(ring_sectors) * 17 * 100 / longint'(be_ready_pct) + 64 + 4 * 80 + 2048;
    $display("PROGRESS %s: %0d writes at random LBAs, backend ready %0d%% of cycles, wait bound %0d cycles after aging",
             test_name, writes, be_ready_pct, bound);
    worst = 0;
    checked = 0;
    sent = 0;
    start = cycle;
    forever begin
      bit aged_waiting;
      if (sent < writes && send_queue.size() < 2) begin
        wcj_cmd c;
        int count;
        count = pick(1, 8);
        c = make_write(random_lba(count), count);
        send(c);
        pending_process.push_back(c);
        sent++;
      end
      @(posedge clk);

      // Follow each write from its last beat to its aging and its arrival at the backend
      while (pending_process.size() > 0 && pending_process[0].processed_at != 0) begin
        waiting_t item;
        item.write = pending_process.pop_front();
        item.alloc_end = model.allocated;
        item.aged_at = 0;
        item.reported = 0;
        if (item.write.status == ST_OK) begin
          waiting.push_back(item);
        end
      end
      aged_waiting = 0;
      for (int k = 0; k < waiting.size(); k++) begin
        if (waiting[k].aged_at == 0 && model.allocated >= waiting[k].alloc_end + model.age_limit) begin
          waiting[k].aged_at = cycle;
        end
        if (waiting[k].aged_at != 0) begin
          aged_waiting = 1;
          if (!waiting[k].reported && cycle > waiting[k].aged_at + bound) begin
            fail($sformatf("%s has waited %0d cycles since it aged", waiting[k].write.name(), cycle - waiting[k].aged_at));
            waiting[k].reported = 1;
          end
        end
      end
      while (waiting.size() > 0) begin
        bit delivered;
        longint unsigned arrived;
        delivered = 1;
        arrived = 0;
        for (int k = 0; k < waiting[0].write.count; k++) begin
          longint unsigned sector;
          sector = longint'(waiting[0].write.lba) + longint'(k);
          if (!model.backend_has(sector, waiting[0].write.serial)) begin
            delivered = 0;
          end else if (backend_time[sector] > arrived) begin
            arrived = backend_time[sector];
          end
        end
        if (!delivered) begin
          break;
        end
        if (waiting[0].aged_at != 0 && arrived > waiting[0].aged_at) begin
          if (arrived - waiting[0].aged_at > worst) begin
            worst = arrived - waiting[0].aged_at;
          end
          if (arrived - waiting[0].aged_at > bound) begin
            fail($sformatf("%s reached the backend %0d cycles after it aged, over the bound of %0d",
                           waiting[0].write.name(), arrived - waiting[0].aged_at, bound));
          end
          checked++;
        end
        void'(waiting.pop_front());
      end

      // The head stops with the traffic, so the youngest writes are left to the drain
      if (sent >= writes && send_queue.size() == 0 && pending_process.size() == 0 && !aged_waiting) begin
        break;
      end
      if (cycle > start + 200000) begin
        fail("the throttled run did not finish within 200000 cycles");
        break;
      end
    end
    $display("PROGRESS %s: %0d aged writes reached the backend, the longest after %0d cycles (bound %0d)", test_name,
             checked, worst, bound);
    if (checked == 0) begin
      fail("no write aged and reached the backend during traffic");
    end
    drain(60000);
    $display("PROGRESS %s: %0d runs carried %0d sectors, the log wrapped %0d times", test_name, model.stat_runs,
             model.stat_run_sectors, model.allocated >> 9);
  endtask

  // Disable with data held, refusals, drain and base change

  task automatic test_disable();
    bit [63:0] value;
    wcj_cmd c;
    wcj_cmd writes_before[$];
    host_gap_pct = 10;
    rsp_ready_pct = 80;
    latency_min = '{20, 20};
    latency_max = '{60, 60};
    b_latency_min = 20;
    b_latency_max = 60;

    // Registers out of reset
    cfg_read(REG_ID, value);
    cfg_read(REG_CTRL, value);
    cfg_read(REG_STATUS, value);
    cfg_read(REG_LOG_BASE, value);
    cfg_read(REG_LOG_SIZE, value);
    cfg_read(REG_AGE_LIMIT, value);
    cfg_read(REG_RUN_HOLD, value);
    cfg_read(REG_HEAD, value);
    cfg_read(REG_TAIL, value);
    cfg_read(REG_DURABLE, value);
    for (bit [7:0] r = REG_WRITE_COUNT; r <= REG_ERROR_COUNT; r++) begin
      cfg_read(r, value);
    end

    // Disabled out of reset
    c = make_write(36'h55, 2);
    run_cmd(c);
    expect_status(c, ST_DISABLED);
    c = make_read(36'h55, 2);
    run_cmd(c);
    expect_status(c, ST_DISABLED);

    setup_log(12, 40'h12_3456_7000, 20'hF_FFFF, 64);

    // Hold data behind a stalled backend, then clear enable in the middle of a stream of writes
    $display("PROGRESS %s: writes with enable cleared among them", test_name);
    be_ready_pct = 0;
    for (int i = 0; i < 24; i++) begin
      send(make_write(36'h8000 + 36'(16 * i), pick(1, 8)));
    end
    send(make_read(36'h8000, 8));
    c = make_cfg_write(REG_CTRL, 0);
    send(c);
    for (int i = 0; i < 4; i++) begin
      writes_before.push_back(make_write(36'h9000 + 36'(16 * i), 2));
      send(writes_before[i]);
    end
    send(make_read(36'h8000, 8));
    wait_all(40000);
    foreach (writes_before[i]) begin
      expect_status(writes_before[i], ST_DISABLED);
    end

    // Refuse a base or size change while data is held
    $display("PROGRESS %s: LOG_BASE and LOG_SIZE refused while data is held", test_name);
    cfg_write(REG_LOG_BASE, 64'h20_0000_0000, ST_REFUSED);
    cfg_write(REG_LOG_SIZE, 10, ST_REFUSED);
    cfg_write(REG_LOG_SIZE, 21, ST_BAD_REQUEST);
    cfg_read(REG_STATUS, value);
    if (value[0]) begin
      fail("STATUS shows idle while the journal holds data");
    end
    cfg_read(REG_LOG_BASE, value);
    cfg_read(REG_LOG_SIZE, value);
    if (model.held_sectors() == 0) begin
      fail("the journal held no data when LOG_BASE was refused");
    end

    // Drain while disabled, which ages every entry
    be_ready_pct = 100;
    drain(40000);

    // Change base and size once idle
    $display("PROGRESS %s: base and size change in an idle journal", test_name);
    cfg_write(REG_LOG_BASE, 64'h21_2000_0ABC, ST_OK);
    cfg_read(REG_LOG_BASE, value);
    cfg_read(REG_HEAD, value);
    cfg_read(REG_TAIL, value);
    cfg_read(REG_DURABLE, value);
    cfg_write(REG_LOG_SIZE, 8, ST_BAD_REQUEST);
    cfg_write(REG_LOG_SIZE, 10, ST_OK);
    cfg_read(REG_LOG_SIZE, value);
    cfg_write(REG_AGE_LIMIT, 200, ST_OK);
    cfg_write(REG_RUN_HOLD, 32, ST_OK);
    cfg_write(REG_ID, 1, ST_BAD_REQUEST);
    cfg_write(REG_STATUS, 1, ST_BAD_REQUEST);
    cfg_write(REG_HEAD, 1, ST_BAD_REQUEST);
    cfg_write(REG_WRITE_COUNT, 1, ST_BAD_REQUEST);
    cfg_write(8'h10, 1, ST_BAD_REQUEST);
    cfg_write(8'hFF, 1, ST_BAD_REQUEST);
    cfg_write(REG_CTRL, 1, ST_OK);
    cfg_write(REG_LOG_BASE, 64'h30_0000_0000, ST_REFUSED);
    cfg_write(REG_LOG_SIZE, 0, ST_BAD_REQUEST);

    // Resume traffic over the same LBAs at the new base
    $display("PROGRESS %s: traffic at the new base", test_name);
    for (int i = 0; i < 60; i++) begin
      if (chance(30)) begin
        send(make_read(36'h8000 + 36'(pick(0, 400)), pick(1, 8)));
      end else begin
        send(make_write(36'h8000 + 36'(pick(0, 400)), pick(1, 8)));
      end
      if (i % 10 == 5) begin
        send(make_cfg_read(REG_HEAD));
        send(make_cfg_read(REG_WRITE_COUNT));
      end
    end
    wait_all(40000);
    for (bit [7:0] r = REG_ID; r <= REG_ERROR_COUNT; r++) begin
      cfg_read(r, value);
    end
    read_back_all();
    drain(40000);
  endtask

  // MBIST through the test access port

  task automatic test_mbist();
    bit [63:0] value;
    bit [25:0] status;
    longint unsigned start;
    longint unsigned busy_seen;
    longint unsigned march_cycles;
    bit previous_busy;
    longint unsigned previous_ready_high;
    host_gap_pct = 0;
    latency_min = '{20, 20};
    latency_max = '{40, 40};
    b_latency_min = 20;
    b_latency_max = 40;

    // IDCODE after the TAP reset, BYPASS, and a TMS reset
    $display("PROGRESS %s: IDCODE, BYPASS and Capture-IR", test_name);
    tap_reset_by_tms();
    tap_check_idcode("after Test-Logic-Reset");
    tap_ir(4'b1111);
    tap_dr(8, 64'hA5, value);
    if (value[7:0] !== 8'h4A) begin
      fail($sformatf("BYPASS shifted 0xA5 out as 0x%02h, expected 0x4A", value[7:0]));
    end
    tap_ir(4'b0001);
    tap_check_idcode("after selecting IDCODE");

    // Refuse a start while enabled with data held
    setup_log(12, 40'h6_0000_0000, 20'hF_FFFF, 64);
    for (int i = 0; i < 16; i++) begin
      send(make_write(36'hA000 + 36'(16 * i), pick(1, 8)));
    end
    wait_all(20000);
    $display("PROGRESS %s: MBIST start with data held", test_name);
    tap_mbist_run(0);
    tap_mbist_run(1);
    tap_mbist_status(status);
    if (!status[3] || status[0]) begin
      fail($sformatf("MBIST started with data held: %s", mbist_text(status)));
    end
    cfg_read(REG_STATUS, value);
    read_back_all();
    tap_mbist_run(0);

    // Refuse a start while disabled with data still held behind a stalled backend
    be_ready_pct = 0;
    cfg_write(REG_CTRL, 0, ST_OK);
    tap_mbist_run(1);
    tap_mbist_status(status);
    if (status[0] || !status[3]) begin
      fail($sformatf("MBIST started while disabled with data held: %s", mbist_text(status)));
    end
    if (model.held_sectors() == 0) begin
      fail("the journal held no data when MBIST was refused");
    end
    tap_mbist_run(0);
    be_ready_pct = 100;
    drain(40000);

    // Refuse a start while a READ sent next to the CTRL write is unanswered, in both orders
    mbist_behind_read(0);
    mbist_behind_read(1);

    // Run the March to completion
    $display("PROGRESS %s: MBIST start in a disabled, idle journal", test_name);
    tap_trst(50);
    tap_mbist_run(1);
    start = cycle;
    busy_seen = 0;
    previous_busy = 0;
    forever begin
      tap_mbist_status(status);
      if (status[0] && busy_seen == 0) begin
        busy_seen = cycle;
      end

      // Between two captures that both show busy, MBIST ran throughout
      if (status[0] && previous_busy && capture_ready_high != previous_ready_high) begin
        fail("host_cmd_ready was high while MBIST ran");
      end
      previous_busy = status[0];
      previous_ready_high = capture_ready_high;
      if (status[1] && !status[0]) begin
        break;
      end
      if (cycle > start + 300000) begin
        fail($sformatf("MBIST not done after 300000 cycles: %s", mbist_text(status)));
        break;
      end
    end
    march_cycles = cycle - start;
    $display("PROGRESS %s: MBIST done after about %0d cycles: %s", test_name, march_cycles, mbist_text(status));
    if (busy_seen == 0 && march_cycles > 4000) begin
      fail("MBIST_STATUS never showed busy");
    end
    if (status[2] || status[25:4] != 0) begin
      fail($sformatf("MBIST failed: %s", mbist_text(status)));
    end
    start = cycle;
    while (host_cmd_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle > start + 2000) begin
        fail("host_cmd_ready still low 2000 cycles after MBIST was done");
        break;
      end
    end
    cfg_read(REG_STATUS, value);
    tap_mbist_run(0);

    // Traffic after a completed March
    cfg_write(REG_CTRL, 1, ST_OK);
    for (int i = 0; i < 24; i++) begin
      send(make_write(36'hB000 + 36'(pick(0, 200)), pick(1, 8)));
      send(make_read(36'hA000 + 36'(pick(0, 300)), pick(1, 8)));
    end
    wait_all(20000);
    drain(40000);

    // Abort a March by a TAP reset
    $display("PROGRESS %s: MBIST aborted by trst_n", test_name);
    tap_mbist_run(1);
    wait_bist_busy();
    start = cycle;
    while (cycle < start + march_cycles / 3) begin
      @(posedge clk);
    end
    if (host_cmd_ready !== 1'b0) begin
      fail("MBIST ended before it could be aborted");
    end
    #13.7;
    abort_watch = 1;
    tap_trst(30);
    abort_at = trst_fall_cycle;
    if (host_cmd_ready !== 1'b0) begin
      fail("host_cmd_ready is high right after the MBIST abort");
    end
    tap_check_idcode("right after trst_n");
    check_reopen("trst_n fell");
    cfg_read(REG_STATUS, value);
    march_leftovers();
    cfg_write(REG_CTRL, 1, ST_OK);
    for (int i = 0; i < 40; i++) begin
      send(make_write(36'hC000 + 36'(pick(0, 300)), pick(1, 8)));
      send(make_read(36'hC000 + 36'(pick(0, 300)), pick(1, 8)));
    end
    wait_all(20000);
    read_back_all();
    march_leftovers();
    drain(40000);

    // Abort a March by clearing run
    $display("PROGRESS %s: MBIST aborted by clearing run", test_name);
    tap_mbist_run(1);
    wait_bist_busy();
    start = cycle;
    while (cycle < start + 1000) begin
      @(posedge clk);
    end
    if (host_cmd_ready !== 1'b0) begin
      fail("MBIST ended before it could be aborted");
    end
    abort_watch = 1;
    tap_mbist_run(0);
    abort_at = dr_update_cycle;
    check_reopen("run was cleared");
    tap_mbist_status(status);
    if (status[1:0] != 2'b00) begin
      fail($sformatf("MBIST_STATUS after the abort by run: %s", mbist_text(status)));
    end
    march_leftovers();
    cfg_write(REG_CTRL, 1, ST_OK);
    for (int i = 0; i < 20; i++) begin
      send(make_write(36'hC800 + 36'(pick(0, 300)), pick(1, 8)));
      send(make_read(36'hC800 + 36'(pick(0, 300)), pick(1, 8)));
    end
    wait_all(20000);
    read_back_all();
    drain(40000);
  endtask

  // A READ and a CTRL write that clears enable, back to back in an empty journal, and an MBIST start
  // while the host holds the responses. A CFG_RD goes first, so that with two responses held in the
  // response path the READ's response is still queued inside the block. With the CTRL write first,
  // the CTRL write takes effect and only the unanswered READ keeps the journal from idle. With the
  // READ first, the CTRL write waits behind the READ's response. Either way the start is refused.
  task automatic mbist_behind_read(bit ctrl_first);
    wcj_cmd ahead;
    wcj_cmd read;
    wcj_cmd ctrl;
    bit [25:0] status;
    longint unsigned ready_before;
    longint unsigned watch_from;
    longint unsigned start_at;
    $display("PROGRESS %s: MBIST start with a READ unanswered, %s", test_name,
             ctrl_first ? "CTRL write then READ" : "READ then CTRL write");
    cfg_write(REG_CTRL, 1, ST_OK);
    tap_mbist_run(0);
    rsp_ready_pct = 0;
    tick(2);

    // Queue the responses and leave them with the block
    ahead = make_cfg_read(REG_ID);
    read = make_read(36'h0_00AB_0000 + 36'(pick(0, 64)), pick(1, 8));
    ctrl = make_cfg_write(REG_CTRL, 0);
    send(ahead);
    if (ctrl_first) begin
      send(ctrl);
      send(read);
    end else begin
      send(read);
      send(ctrl);
    end
    wait_sent();
    tick(40);

    // Start MBIST through the TAP, then read the status with the responses still held
    tap_mbist_run(1);
    start_at = dr_update_cycle;
    ready_before = ready_high_cycles;
    watch_from = cycle;
    tap_mbist_status(status);
    if (read.answered_at != 0 || read.processed_at == 0 || read.processed_at >= start_at) begin
      fail($sformatf("the case was not set up: %s accepted at cycle %0d and answered at cycle %0d, run rose at cycle %0d",
                     read.name(), read.processed_at, read.answered_at, start_at));
    end
    if (status[0] || status[1] || !status[3]) begin
      fail($sformatf("MBIST start with %s unanswered was not refused: %s", read.name(), mbist_text(status)));
    end
    if (ready_high_cycles - ready_before < cycle - watch_from) begin
      fail("host_cmd_ready fell after the MBIST start that should have been refused");
    end

    // Take the responses, then the same start in the idle journal is accepted
    rsp_ready_pct = 100;
    wait_all(4000);
    expect_status(read, ctrl_first ? ST_DISABLED : ST_OK);
    expect_status(ctrl, ST_OK);
    $display("PROGRESS %s: refused with %s answered %0d cycles after run rose: %s", test_name, read.name(),
             read.answered_at - start_at, mbist_text(status));
    tap_mbist_run(0);
    tap_mbist_run(1);
    wait_bist_busy();
    abort_watch = 1;
    tap_mbist_run(0);
    abort_at = dr_update_cycle;
    check_reopen("run was cleared");
    tap_mbist_status(status);
    if (status[3] || status[1]) begin
      fail($sformatf("MBIST start once every response was taken: %s", mbist_text(status)));
    end
  endtask

  // Check that the command port reopens within the synchroniser, drain and index clear time of an abort
  task automatic check_reopen(string how);
    longint unsigned start;
    longint unsigned edge_count;
    start = cycle;
    while (abort_watch) begin
      @(posedge clk);
      if (cycle > start + 4000) begin
        fail($sformatf("host_cmd_ready still low 4000 cycles after %s during MBIST", how));
        abort_watch = 0;
        return;
      end
    end
    // The monitor reads the cycle count before the edge that it samples
    edge_count = reopened_at - abort_at + 1;
    $display("PROGRESS %s: command port open on clock edge %0d after %s during MBIST", test_name, edge_count, how);
    if (edge_count > longint'(ABORT_REOPEN_EDGE)) begin
      fail($sformatf("host_cmd_ready first high on clock edge %0d after %s during MBIST, later than edge %0d", edge_count,
                     how, ABORT_REOPEN_EDGE));
    end
  endtask

  // Wait until the core shows MBIST running by closing the command port
  task automatic wait_bist_busy();
    longint unsigned start;
    start = cycle;
    while (host_cmd_ready !== 1'b0) begin
      @(posedge clk);
      if (cycle > start + 4000) begin
        fail("host_cmd_ready stayed high after an MBIST start");
        return;
      end
    end
  endtask

  // Read the tags that solid March patterns would leave, in every bucket of both banks
  task automatic march_leftovers();
    bit [63:0] value;
    bit was_enabled;
    was_enabled = model.enable;
    if (!was_enabled) begin
      cfg_write(REG_CTRL, 1, ST_OK);
    end
    for (int bucket = 0; bucket < 512; bucket++) begin
      for (int half = 0; half < 2; half++) begin
        send(make_read({23'h7F_FFFF, 13'(16 * bucket + 8 * half)}, 8));
        send(make_read({23'h00_0000, 13'(16 * bucket + 8 * half)} + 36'h1_0000_0000, 8));
      end
      while (send_queue.size() > 8) begin
        @(posedge clk);
      end
    end
    wait_all(40000);
    if (!was_enabled) begin
      cfg_write(REG_CTRL, 0, ST_OK);
    end
    $display("PROGRESS %s: 2048 reads over every bucket found no March pattern", test_name);
  endtask

  // Resets in mid-packet

  task automatic reset_traffic(int size);
    for (int i = 0; i < 12; i++) begin
      send(make_write(36'hD000 + 36'(pick(0, 100)), size));
      send(make_read(36'hD000 + 36'(pick(0, 100)), 8));
    end
  endtask

  task automatic reset_when(string stream, int hold);
    longint unsigned start;
    bit hit;
    start = cycle;
    hit = 0;
    while (!hit) begin
      @(posedge clk);
      case (stream)
        "host_cmd": hit = host_mid_packet;
        "host_rsp": hit = rsp_mid_packet;
        "axi_w": hit = w_mid_burst;
        "axi_r": hit = r_mid_burst;
        default: hit = be_mid_run;
      endcase
      if (cycle > start + 20000) begin
        fail($sformatf("the %s stream never was in the middle of a packet", stream));
        break;
      end
    end
    core_reset(hold, make_cfg_read(REG_ID), $sformatf("in the middle of a %s packet", stream));
  endtask

  task automatic test_reset();
    string streams[5];
    streams = '{"host_cmd", "host_rsp", "axi_w", "axi_r", "backend"};
    latency_min = '{30, 30};
    latency_max = '{60, 60};
    b_latency_min = 30;
    b_latency_max = 60;
    foreach (streams[k]) begin
      host_gap_pct = 0;
      rsp_ready_pct = 100;
      w_ready_pct = 100;
      r_gap_pct = 0;
      be_ready_pct = 100;
      setup_log(10, 40'h7_0000_0000 + 40'(k) * 40'h10_0000, 4, 8);
      case (streams[k])
        "host_cmd": host_gap_pct = 30;
        "host_rsp": rsp_ready_pct = 25;
        "axi_w": w_ready_pct = 20;
        "axi_r": r_gap_pct = 60;
        default: be_ready_pct = 15;
      endcase
      reset_traffic(8);
      reset_when(streams[k], 2 + 5 * k);
    end

    // Traffic after the last reset, then trst_n alone in the middle of traffic
    host_gap_pct = 10;
    rsp_ready_pct = 70;
    w_ready_pct = 80;
    r_gap_pct = 10;
    be_ready_pct = 70;
    setup_log(10, 40'h7_8000_0000, 16, 32);
    for (int i = 0; i < 40; i++) begin
      send(make_write(36'hE000 + 36'(pick(0, 200)), pick(1, 8)));
      send(make_read(36'hE000 + 36'(pick(0, 200)), pick(1, 8)));
    end
    tick(1500);
    $display("PROGRESS %s: trst_n asserted during traffic", test_name);
    #3.1;
    tap_trst(57);
    tap_check_idcode("in the first TCK cycles after trst_n");
    wait_all(40000);
    read_back_all();
    drain(40000);
  endtask

  // Bucket overflow, AXI4 errors, framing, bad requests and backpressure

  function automatic wcj_cmd framed(bit [3:0] opcode, int count, int beats);
    wcj_cmd c;
    if (opcode == OP_WRITE) begin
      c = make_write(36'hF000 + 36'(pick(0, 64)), count);
    end else begin
      c = new_cmd(opcode);
      c.lba = 36'hF000 + 36'(pick(0, 64));
      c.count = 4'(count);
      c.address = REG_CTRL;
      c.data = 1;
    end
    c.count = 4'(count);
    c.beats = beats;
    return c;
  endfunction

  task automatic random_traffic(int commands, bit [35:0] base, int span);
    for (int i = 0; i < commands; i++) begin
      int kind;
      kind = pick(0, 99);
      if (kind < 55) begin
        send(make_write(base + 36'(pick(0, span)), pick(1, 8)));
      end else if (kind < 90) begin
        send(make_read(base + 36'(pick(0, span)), pick(1, 8)));
      end else begin
        send(make_cfg_read(8'(pick(0, 15))));
      end
      while (send_queue.size() > 6) begin
        @(posedge clk);
      end
    end
  endtask

  task automatic test_stress();
    bit [63:0] value;
    wcj_cmd c;
    host_gap_pct = 0;
    rsp_ready_pct = 100;
    latency_min = '{20, 20};
    latency_max = '{50, 50};
    b_latency_min = 20;
    b_latency_max = 50;
    setup_log(11, 40'h8_0000_0000, 20'hF_FFFF, 64);

    // Framing errors and bad requests among good commands
    $display("PROGRESS %s: bad framing and bad requests", test_name);
    random_traffic(10, 36'hF000, 64);
    send(framed(OP_WRITE, 2, 20));
    send(framed(OP_WRITE, 2, 40));
    send(framed(OP_WRITE, 1, 1));
    send(framed(OP_READ, 1, 3));
    send(framed(OP_CFG_RD, 1, 2));
    send(framed(OP_CFG_WR, 1, 2));
    random_traffic(6, 36'hF000, 64);
    send(framed(4'd0, 1, 1));
    send(framed(4'd5, 1, 3));
    send(framed(4'd15, 1, 1));
    send(framed(OP_WRITE, 0, 1));
    send(framed(OP_WRITE, 0, 17));
    send(framed(OP_WRITE, 9, 145));
    send(framed(OP_WRITE, 12, 1));
    send(framed(OP_READ, 0, 1));
    send(framed(OP_READ, 9, 1));
    send(framed(OP_READ, 15, 4));
    send(make_cfg_write(REG_LOG_SIZE, 22));
    send(make_cfg_write(REG_LOG_SIZE, 12));
    send(make_cfg_write(REG_DESTAGE_COUNT, 0));
    random_traffic(10, 36'hF000, 64);
    wait_all(40000);
    cfg_read(REG_ERROR_COUNT, value);
    read_back_all();

    // A bucket that overflows forces a destage
    $display("PROGRESS %s: bucket overflow", test_name);
    for (int round = 0; round < 4; round++) begin
      overflow_bucket(36'h2_0000_0100 + 36'(32 * round), 0);
      send(make_read(36'h2_0000_0100 + 36'(32 * round) + 36'(8192 * 5), 8));
    end
    wait_all(40000);
    cfg_read(REG_FORCED_COUNT, value);
    if (value == 0) begin
      fail("FORCED_COUNT is 0 after writes to full buckets");
    end
    read_back_all();

    // Backpressure on every interface
    $display("PROGRESS %s: backpressure on every interface", test_name);
    host_gap_pct = 40;
    rsp_ready_pct = 40;
    aw_ready_pct = 50;
    w_ready_pct = 50;
    ar_ready_pct = 40;
    r_gap_pct = 40;
    b_gap_pct = 40;
    be_ready_pct = 30;
    cfg_write(REG_AGE_LIMIT, 64, ST_OK);
    cfg_write(REG_RUN_HOLD, 40, ST_OK);
    random_traffic(160, 36'h3000, 300);
    wait_all(60000);
    read_back_all();
    drain(60000);
    host_gap_pct = 0;
    rsp_ready_pct = 100;
    aw_ready_pct = 100;
    w_ready_pct = 100;
    ar_ready_pct = 100;
    r_gap_pct = 0;
    b_gap_pct = 0;
    be_ready_pct = 100;

    // An error on a B response
    $display("PROGRESS %s: SLVERR on a B response", test_name);
    cfg_write(REG_AGE_LIMIT, 64, ST_OK);
    cfg_write(REG_CTRL, 1, ST_OK);
    b_error_after = int'(u_axi.b_scheduled) + 6;
    for (int round = 0; round < 10 && !model.fatal; round++) begin
      random_traffic(10, 36'h4000, 200);
      wait_all(40000);
    end
    if (!model.fatal) begin
      fail("the B error was never sent");
    end
    fatal_checks();
    core_reset(6, make_cfg_read(REG_STATUS), "after the B SLVERR");
    cfg_read(REG_ERROR_COUNT, value);

    // An error on a read hit's R beat
    $display("PROGRESS %s: SLVERR on an R beat of ID 0", test_name);
    setup_log(11, 40'h8_0000_0000, 20'hF_FFFF, 64);
    for (int i = 0; i < 8; i++) begin
      send(make_write(36'h5000 + 36'(8 * i), 8));
    end
    wait_all(20000);
    r_error_after[0] = int'(u_axi.r_presented[0]) + 37;
    for (int i = 0; i < 8; i++) begin
      send(make_read(36'h5000 + 36'(8 * i), 8));
    end
    random_traffic(12, 36'h5000, 64);
    wait_all(40000);
    if (!model.fatal) begin
      fail("the R error of ID 0 was never sent");
    end
    fatal_checks();
    core_reset(3, make_cfg_read(REG_ID), "after the R SLVERR");

    // An error on a destage gather's R beat
    $display("PROGRESS %s: SLVERR on an R beat of ID 1", test_name);
    setup_log(11, 40'h8_1000_0000, 16, 16);
    r_error_after[1] = int'(u_axi.r_presented[1]) + 20;
    for (int round = 0; round < 20 && !model.fatal; round++) begin
      random_traffic(10, 36'h6000, 400);
      wait_all(40000);
    end
    if (!model.fatal) begin
      fail("the R error of ID 1 was never sent");
    end
    fatal_checks();
    core_reset(4, make_cfg_read(REG_STATUS), "after the gather SLVERR");
    setup_log(11, 40'h8_2000_0000, 40, 32);
    random_traffic(40, 36'h7000, 200);
    wait_all(40000);
    read_back_all();
    drain(40000);
  endtask

  // Check that every command after an AXI4 error is answered FATAL, and that CFG_RD still reads
  task automatic fatal_checks();
    bit [63:0] value;
    wcj_cmd c;
    tick(2 * FATAL_SLACK);
    c = make_write(36'h100, 1);
    run_cmd(c);
    expect_status(c, ST_FATAL);
    c = make_read(36'h100, 1);
    run_cmd(c);
    expect_status(c, ST_FATAL);
    cfg_read(REG_ID, value);
    cfg_read(REG_STATUS, value);
    c = make_cfg_write(REG_CTRL, 0);
    run_cmd(c);
    expect_status(c, ST_FATAL);
    cfg_read(REG_CTRL, value);
    c = framed(4'd9, 1, 1);
    run_cmd(c);
    expect_status(c, ST_BAD_REQUEST);
    c = framed(OP_WRITE, 1, 5);
    run_cmd(c);
    expect_status(c, ST_FRAMING);
    cfg_read(REG_ERROR_COUNT, value);
    $display("PROGRESS %s: commands after the SLVERR answered FATAL", test_name);
  endtask

  // Cases from the second review

  task automatic test_review();
    bit [63:0] value;
    wcj_cmd c;
    wcj_cmd early;
    wcj_cmd older;
    wcj_cmd newer;
    wcj_cmd reads[$];
    int held_across;
    host_gap_pct = 0;
    rsp_ready_pct = 100;
    latency_min = '{20, 20};
    latency_max = '{40, 40};
    b_latency_min = 20;
    b_latency_max = 40;
    setup_log(12, 40'h9_0000_0000, 20'hF_FFFF, 32);

    // A WRITE whose last beat comes early leaves the old data
    $display("PROGRESS %s: WRITE with an early last beat", test_name);
    run_cmd(make_write(36'h1_0000, 4));
    early = make_write(36'h1_0000, 4);
    early.beats = 1 + 16 * 2 + 3;
    send(early);
    c = make_read(36'h1_0000, 4);
    send(c);
    wait_all(20000);
    expect_status(early, ST_FRAMING);
    if (c.got_coverage[3:0] != 4'hF) begin
      fail("the sectors of the framed WRITE lost their old data");
    end
    early = make_write(36'h1_0002, 2);
    early.beats = 1 + 16;
    send(early);
    send(make_write(36'h1_0003, 1));
    send(make_read(36'h1_0000, 4));
    wait_all(20000);

    // A READ just before a WRITE of the same LBA sees the old data, just after the new
    $display("PROGRESS %s: READ, WRITE, READ of one LBA back to back", test_name);
    for (int i = 0; i < 6; i++) begin
      bit [35:0] lba;
      lba = 36'h2_0000 + 36'(32 * i);
      run_cmd(make_write(lba, 8));
      older = make_read(lba + 36'(i % 4), 4);
      send(older);
      send(make_write(lba + 36'(i % 3), 1 + i % 5));
      newer = make_read(lba, 8);
      send(newer);
      wait_all(20000);
      if (older.got_coverage[3:0] != 4'hF || newer.got_coverage != 8'hFF) begin
        fail("a READ next to a WRITE of the same LBA lost coverage");
      end
    end

    // A READ behind a WRITE that waits on a full bucket sees the new data
    $display("PROGRESS %s: READ behind a WRITE that waits for a forced destage", test_name);
    for (int k = 0; k < 4; k++) begin
      run_cmd(make_write(36'h3_0040 + 36'(8192 * k) + 36'(k), 1));
    end
    c = make_write(36'h3_0040 + 36'(8192 * 4) + 36'd7, 1);
    send(c);
    newer = make_read(36'h3_0040 + 36'(8192 * 4) + 36'd7, 1);
    send(newer);
    for (int k = 0; k < 4; k++) begin
      send(make_read(36'h3_0040 + 36'(8192 * k) + 36'(k), 1));
    end
    wait_all(20000);
    if (newer.got_coverage[0] != 1) begin
      fail("the READ behind the waiting WRITE missed its data");
    end

    // A READ keeps its log pointer while the full log destages and retires the extent
    $display("PROGRESS %s: READs holding log pointers while the log fills and retires them", test_name);
    setup_log(9, 40'h9_1000_0000, 20'hF_FFFF, 16);
    latency_min = '{1500, 60};
    latency_max = '{1700, 100};
    b_latency_min = 40;
    b_latency_max = 80;
    for (int i = 0; i < 46; i++) begin
      send(make_write(36'h4_0000 + 36'(16 * i), 8));
    end
    for (int i = 0; i < 4; i++) begin
      c = make_read(36'h4_0000 + 36'(16 * i), 8);
      reads.push_back(c);
      send(c);
    end
    for (int i = 46; i < 72; i++) begin
      send(make_write(36'h4_0000 + 36'(16 * i), 8));
    end
    wait_all(60000);
    held_across = 0;
    foreach (reads[i]) begin
      for (int s = 0; s < 8; s++) begin
        longint unsigned sector;
        sector = longint'(reads[i].lba) + longint'(s);
        if (reads[i].got_coverage[s] && backend_time.exists(sector) && backend_time[sector] < reads[i].finished_at) begin
          held_across++;
        end
      end
    end
    $display("PROGRESS %s: %0d covered sectors reached the backend before their READ had its data", test_name,
             held_across);
    if (held_across == 0) begin
      fail("no READ held a log pointer across the destage of its extent");
    end
    latency_min = '{20, 20};
    latency_max = '{40, 40};
    read_back_all();
    drain(60000);

    // A core reset during MBIST leaves no March pattern as data
    $display("PROGRESS %s: core reset during MBIST", test_name);
    tap_mbist_run(0);
    tap_mbist_run(1);
    wait_bist_busy();
    tick(pick(300, 1500));
    if (host_cmd_ready !== 1'b0) begin
      fail("MBIST ended before the core reset");
    end
    core_reset(8, make_cfg_read(REG_STATUS), "during MBIST");
    tick(3000);
    if (model.runs != 0) begin
      fail("the backend received a run after the core reset during MBIST");
    end
    cfg_read(REG_STATUS, value);
    march_leftovers();
    cfg_write(REG_CTRL, 0, ST_OK);
    tick(2000);
    cfg_read(REG_STATUS, value);
    if (model.runs != 0) begin
      fail("the backend received a run after the core reset during MBIST");
    end
    tap_mbist_run(0);
    setup_log(10, 40'h9_2000_0000, 32, 32);
    random_traffic(40, 36'h5_0000, 200);
    wait_all(40000);
    read_back_all();
    drain(40000);

    // A rewrite of an aged extent in the cycle the scanner offers it
    rewrite_in_transit();
  endtask

  // Rewrite of an aged extent in the cycle the scanner offers it to the window

  // Watch the read port for the destage read of one log address
  bit watch_ar_on = 0;
  bit [39:0] watch_ar_addr = 0;
  longint unsigned watch_ar_at = 0;

  always @(posedge clk) begin : ar_watch
    if (watch_ar_on && watch_ar_at == 0 && axi_arvalid === 1'b1 && axi_arready && axi_arid === 1'b1
        && axi_araddr == watch_ar_addr) begin
      watch_ar_at = cycle;
    end
  end

  // Both extents lie in bank 0, set 40, which the scanner reaches about 80 bucket visits after the
  // index clear, well after they are written. The one ahead takes way 0 and is offered first, so
  // the target in way 1 waits in the scanner while the window takes the first. Fillers and the
  // last write use other buckets.
  localparam bit [35:0] OFFER_AHEAD = 36'h0_0246_A500;
  localparam bit [35:0] OFFER_LBA = 36'h0_0246_8500;
  localparam bit [35:0] OFFER_FILL_WIDE = 36'h0_0357_9A10;
  localparam bit [35:0] OFFER_FILL_SINGLE = 36'h0_0357_9C00;
  localparam bit [35:0] OFFER_REUSE = 36'h0_0468_AE10;
  localparam bit [39:0] OFFER_BASE = 40'h9_3000_0000;

  // RUN_HOLD that keeps a window entry past the log's wrap (9 eighths of it, 9,216 cycles)
  localparam int OFFER_HOLD = 8192;

  // Cycles from queueing a command to the acceptance of its last beat, for 129 beats
  localparam int OFFER_LEAD = 129;

  // The target's destage read follows its offer by a few tens of cycles at RUN_HOLD 8: the wait
  // behind the first offer, the window's take and insert, nine eighths of RUN_HOLD, the run walk
  // and the gather's AR. A rewrite's bucket write falls 7 cycles after its last beat (at most 8 by
  // the commit latency). The sweep puts that write from OFFER_SWEEP_LOW to OFFER_SWEEP_HIGH
  // cycles before the calibrated read, which spans the target's way from the bank to the window.
  localparam int OFFER_SWEEP_LOW = 10;
  localparam int OFFER_SWEEP_HIGH = 45;

  // Replay from a core reset: two 1-sector writes to one bucket, aged at once, an 8-sector
  // rewrite of the second whose last beat is accepted on a chosen cycle, a rewrite of the first,
  // then writes that wrap the log of 512 sectors, so that the next write after them covers both
  // first log sectors
  task automatic offer_replay(int hold, int rewrite_end, output longint unsigned ar_at,
                              output longint unsigned first_done);
    wcj_cmd first;
    wcj_cmd target;
    wcj_cmd rewrite;
    wcj_cmd reuse;
    longint unsigned base;
    core_reset(4, null, rewrite_end == 0 ? "for the calibration replay" :
                        $sformatf("for a replay with the rewrite ending %0d cycles after the ports opened", rewrite_end));
    base = ports_opened_at;
    @(negedge clk);
    watch_ar_addr = OFFER_BASE + 40'd512;
    watch_ar_at = 0;
    watch_ar_on = 1;
    send(make_cfg_write(REG_LOG_BASE, 64'(OFFER_BASE)));
    send(make_cfg_write(REG_LOG_SIZE, 9));
    send(make_cfg_write(REG_AGE_LIMIT, 0));
    send(make_cfg_write(REG_RUN_HOLD, 64'(hold)));
    send(make_cfg_write(REG_CTRL, 1));
    first = make_write(OFFER_AHEAD, 1);
    send(first);
    target = make_write(OFFER_LBA, 1);
    send(target);

    // Without a rewrite, wait for the target's destage read
    if (rewrite_end == 0) begin
      while (watch_ar_at == 0 && cycle < base + 8000) begin
        @(posedge clk);
      end
    end else begin
      watch_ar_on = 0;
      rewrite = make_write(OFFER_LBA, 8);
      while (cycle < base + longint'(rewrite_end - OFFER_LEAD)) begin
        @(negedge clk);
      end
      send(rewrite);
      while (rewrite.processed_at == 0) begin
        @(posedge clk);
      end
      if (rewrite.processed_at != base + longint'(rewrite_end)) begin
        fail($sformatf("the rewrite's last beat was accepted %0d cycles after the ports opened, planned %0d",
                       rewrite.processed_at - base, rewrite_end));
      end

      // Empty segment 0, then wide writes and single sectors in alternate segments up to segment
      // 63, then a write that wraps onto both first log sectors in segment 0
      send(make_write(OFFER_AHEAD, 1));
      for (int i = 0; i < 61; i++) begin
        send((i % 2 == 0) ? make_write(OFFER_FILL_WIDE, 8) : make_write(OFFER_FILL_SINGLE, 1));
        while (send_queue.size() > 2) begin
          @(posedge clk);
        end
      end
      reuse = make_write(OFFER_REUSE, 8);
      send(reuse);
      wait_all(20000);
      if (((model.head - 21'd8) & 21'h1FF) != 0) begin
        fail($sformatf("%s did not take log sector 0 (HEAD 0x%0h after it)", reuse.name(), model.head));
      end

      // Let the window release what it holds
      cfg_write(REG_RUN_HOLD, 8, ST_OK);
    end
    watch_ar_on = 0;
    ar_at = (watch_ar_at == 0) ? 0 : watch_ar_at - base;
    first_done = first.answered_at - base;
    drain(40000);
  endtask

  task automatic rewrite_in_transit();
    longint unsigned ar_at;
    longint unsigned first_done;
    longint unsigned replay_ar_at;
    longint unsigned replay_first_done;
    host_gap_pct = 0;
    rsp_ready_pct = 100;
    be_ready_pct = 100;
    latency_min = '{30, 30};
    latency_max = '{30, 30};
    b_latency_min = 30;
    b_latency_max = 30;
    $display("PROGRESS %s: rewrite of an aged extent in the cycle the scanner offers it", test_name);

    // Calibrate: with RUN_HOLD 8 the target leaves the window nine cycles after it enters, and
    // its destage read shows when the scanner offered it
    offer_replay(8, 0, ar_at, first_done);
    if (ar_at == 0) begin
      fail("the target extent was never destaged in the calibration replay");
      return;
    end
    $display("PROGRESS %s: calibration: the target's destage read left %0d cycles after the ports opened", test_name,
             ar_at);

    // Sweep the rewrite across the offer, each from the same reset, with the log wrapped after it
    for (int lead = OFFER_SWEEP_LOW; lead <= OFFER_SWEEP_HIGH; lead++) begin
      offer_replay(OFFER_HOLD, int'(ar_at) - 7 - lead, replay_ar_at, replay_first_done);
      if (replay_first_done != first_done) begin
        fail($sformatf("the replay diverged before the rewrite: the first write was answered %0d cycles after the ports opened, %0d in the calibration",
                       replay_first_done, first_done));
      end
    end

    // The calibration must repeat exactly, or the sweep did not aim at the offer
    offer_replay(8, 0, replay_ar_at, replay_first_done);
    if (replay_ar_at != ar_at || replay_first_done != first_done) begin
      fail($sformatf("the calibration replay did not repeat: destage read at %0d, first answer at %0d",
                     replay_ar_at, replay_first_done));
    end
    $display("PROGRESS %s: %0d replays put the rewrite's bucket write %0d to %0d cycles before the destage read",
             test_name, OFFER_SWEEP_HIGH - OFFER_SWEEP_LOW + 1, OFFER_SWEEP_LOW, OFFER_SWEEP_HIGH);
  endtask

  // Destage choices: the oldest entry of a full bucket, and entries held in the window

  // Leave the oldest entry of a bucket in way 3, more than 128 sectors behind the head, then overflow the bucket
  task automatic forced_oldest();
    bit [35:0] chunk;
    wcj_cmd oldest;
    wcj_cmd newer[3];
    wcj_cmd blocked;
    chunk = 36'h0_0012_3400;
    $display("PROGRESS %s: forced destage of the oldest entry of a full bucket", test_name);
    for (int k = 0; k < 4; k++) begin
      wcj_cmd c;
      c = make_write(chunk + 36'(8192 * k), 1);
      run_cmd(c);
      oldest = c;
    end

    // Rewrite the first three entries, which take back their own ways
    for (int k = 0; k < 3; k++) begin
      newer[k] = make_write(chunk + 36'(8192 * k), 1);
      run_cmd(newer[k]);
    end

    // Move the head about 160 sectors on, in other buckets
    for (int i = 0; i < 20; i++) begin
      send(make_write(36'h0_0050_0000 + 36'(32 * i), 8));
    end
    wait_all(20000);
    blocked = make_write(chunk + 36'(8192 * 4), 1);
    run_cmd(blocked);
    expect_status(blocked, ST_OK);
    if (!model.backend_has(longint'(oldest.lba), oldest.serial)) begin
      fail($sformatf("the forced destage for %s did not send the bucket's oldest entry, %s", blocked.name(), oldest.name()));
    end
    for (int k = 0; k < 3; k++) begin
      if (backend_time.exists(longint'(newer[k].lba))) begin
        fail($sformatf("the forced destage for %s sent %s, which is not the bucket's oldest entry", blocked.name(),
                       newer[k].name()));
      end
    end
  endtask

  // Keep entries in the window across scans, split some of them, then release them all
  task automatic held_entries();
    bit [35:0] bucket[4];
    wcj_cmd fillers[$];
    wcj_cmd single;
    longint unsigned start;
    for (int k = 0; k < 4; k++) begin
      bucket[k] = 36'h0_0088_0010 + 36'(32 * k);
    end

    // Put k older entries ahead of the wide extent of bucket k, so that it takes way k
    setup_log(12, 40'hA_1000_0000, 32, 16);
    $display("PROGRESS %s: wide extents in ways 0 to 3 of four buckets in bank 1", test_name);
    for (int k = 1; k < 4; k++) begin
      for (int j = 0; j < k; j++) begin
        wcj_cmd c;
        c = make_write(bucket[k] + 36'(8192 * (j + 1)), 1);
        fillers.push_back(c);
        send(c);
      end
    end
    for (int k = 0; k < 4; k++) begin
      send(make_write(bucket[k], 8));
    end
    wait_all(20000);

    // Let the older entries age and leave, which frees the ways below each wide extent
    start = cycle;
    foreach (fillers[i]) begin
      while (!model.backend_has(longint'(fillers[i].lba), fillers[i].serial) && cycle <= start + 20000) begin
        @(posedge clk);
      end
      if (!model.backend_has(longint'(fillers[i].lba), fillers[i].serial)) begin
        fail($sformatf("%s did not reach the backend within 20000 cycles after it aged", fillers[i].name()));
      end
    end
    tick(500);

    // Age everything and hold it, with the single sector in the window's bottom entry
    cfg_write(REG_RUN_HOLD, 32000, ST_OK);
    cfg_write(REG_AGE_LIMIT, 0, ST_OK);
    $display("PROGRESS %s: entries held in the window while the scanner offers them again", test_name);
    single = make_write(36'h0_0077_0813, 1);
    run_cmd(single);
    tick(2 * SWEEP_CYCLES + 1000);

    // Split each wide extent while the window holds it
    $display("PROGRESS %s: writes split the extents that the window holds", test_name);
    for (int k = 0; k < 4; k++) begin
      send(make_write(bucket[k] + 36'd2, 2));
    end
    wait_all(20000);
    tick(SWEEP_CYCLES + 1000);

    // Release everything with the backend stalled, so that no retire drops a copy first. The
    // window counts the wait in eighths of RUN_HOLD, and the eighth under way keeps its old length.
    be_ready_pct = 0;
    start = cycle;
    cfg_write(REG_RUN_HOLD, 8, ST_OK);
    tick(4500);
    be_ready_pct = 100;
    while (model.held_sectors() > 0) begin
      @(posedge clk);
      if (cycle > start + 40000) begin
        fail($sformatf("%0d sectors not at the backend 40000 cycles after RUN_HOLD was lowered from 32000",
                       model.held_sectors()));
        break;
      end
    end
    $display("PROGRESS %s: every held entry reached the backend once", test_name);
  endtask

  task automatic test_window();
    host_gap_pct = 0;
    rsp_ready_pct = 100;
    latency_min = '{20, 20};
    latency_max = '{40, 40};
    b_latency_min = 20;
    b_latency_max = 40;
    setup_log(12, 40'hA_0000_0000, 20'hF_FFFF, 64);
    forced_oldest();
    drain(40000);
    held_entries();
    drain(40000);
  endtask

  // Live counts of every segment, and the tail's segment at three quarters full

  task automatic test_log();
    wcj_cmd pin;
    wcj_cmd middle;
    longint unsigned start;
    host_gap_pct = 0;
    rsp_ready_pct = 100;
    latency_min = '{20, 20};
    latency_max = '{40, 40};
    b_latency_min = 20;
    b_latency_max = 40;

    // Each write fills one segment and adds an entry in each bank in the same cycle
    setup_log(9, 40'hB_0000_0000, 96, 16);
    $display("PROGRESS %s: writes across a chunk boundary filling every segment, three times over", test_name);
    for (int i = 0; i < 3 * 64; i++) begin
      send(make_write(36'h0_0060_0000 + 36'(16 * pick(0, 4095)) + 36'(pick(9, 15)), 8));
      while (send_queue.size() > 4) begin
        @(posedge clk);
      end
    end
    wait_all(60000);

    // Writes of every size, with reads
    $display("PROGRESS %s: writes of 1 to 8 sectors with reads over the same log", test_name);
    for (int i = 0; i < 240; i++) begin
      bit [35:0] lba;
      lba = 36'h0_0060_0000 + 36'(pick(0, 4000));
      send(make_write(lba, pick(1, 8)));
      if (i % 4 == 0) begin
        send(make_read(36'h0_0060_0000 + 36'(pick(0, 4000)), pick(1, 8)));
      end
      while (send_queue.size() > 4) begin
        @(posedge clk);
      end
    end
    wait_all(60000);
    read_back_all();
    drain(40000);

    // Pin the tail in segment 0, leave one sector in segment 32 and fill the log to 75%
    setup_log(14, 40'hB_1000_0000, 20'hF_FFFF, 64);
    $display("PROGRESS %s: LOG_SIZE 14 filled to three quarters with the tail held in segment 0", test_name);
    be_ready_pct = 0;
    pin = make_write(36'h0_0070_0000, 1);
    send(pin);
    while (model.allocated < 8192) begin
      send(make_write(36'h0_0071_0000, 8));
      while (send_queue.size() > 2) begin
        @(posedge clk);
      end
    end
    wait_sent();
    middle = make_write(36'h0_0072_0000, 1);
    send(middle);
    wait_sent();
    $display("PROGRESS %s: %s placed at log sector %0d", test_name, middle.name(), model.allocated - 1);
    while (model.allocated < 12288 + 64) begin
      send(make_write(36'h0_0071_0000, 8));
      while (send_queue.size() > 2) begin
        @(posedge clk);
      end
    end
    wait_all(20000);

    // Let the scanner pass every bucket while the backend holds the tail's run
    tick(2 * SWEEP_CYCLES);
    be_ready_pct = 100;
    start = cycle;
    while (!model.backend_has(longint'(pin.lba), pin.serial)) begin
      @(posedge clk);
      if (cycle > start + 4000) begin
        fail($sformatf("%s in the tail's segment did not reach the backend with the log 75%% full", pin.name()));
        break;
      end
    end
    $display("PROGRESS %s: the tail's segment destaged at 75%% full, %0d cycles after the backend was released", test_name,
             cycle - start);
    tick(1000);
    if (backend_time.exists(longint'(middle.lba))) begin
      fail($sformatf("%s reached the backend, though it has not aged and lies outside the tail's segment", middle.name()));
    end
    drain(60000);

    // Hold a run's retire at the backend while the log wraps onto its segment
    retire_held_wrap();
  endtask

  // Fail on an AXI4 write burst into a guarded range of log sectors
  bit guard_on = 0;
  longint unsigned guard_low = 0;
  longint unsigned guard_high = 0;

  always @(posedge clk) begin : aw_guard
    if (guard_on && axi_awvalid === 1'b1 && axi_awready) begin
      longint unsigned first;
      longint unsigned last;
      first = longint'(axi_awaddr) >> 9;
      last = first + longint'(axi_awlen) / 16;
      if (first <= guard_high && last >= guard_low) begin
        fail($sformatf("AW addr 0x%0h len %0d writes log sectors that a run on the backend read, before the backend took the run's last beat",
                       axi_awaddr, axi_awlen));
      end
    end
  end

  // An 8-sector write fills segment 0 of a 512-sector log and goes to the backend, which holds
  // the run's last beat. A rewrite then leaves segment 0 without live data, and writes move the
  // head around the ring until a third write of the same sectors, at the same log place, is due
  // in segment 0. Until the run's retire those sectors must not be written, and once it is
  // released every READ and the backend must end with the third write's data.
  task automatic retire_held_wrap();
    bit [35:0] lba;
    wcj_cmd held;
    wcj_cmd rewrite;
    wcj_cmd third;
    wcj_cmd read;
    longint unsigned start;
    longint unsigned released_at;
    int unsigned held_place;
    int unsigned third_place;
    longint gap;
    lba = 36'h0_0081_2340;
    host_gap_pct = 0;
    rsp_ready_pct = 100;
    be_ready_pct = 100;
    latency_min = '{20, 20};
    latency_max = '{40, 40};
    b_latency_min = 20;
    b_latency_max = 40;
    setup_log(9, 40'hB_2000_0000, 0, 8);
    $display("PROGRESS %s: run held at the backend while the log wraps onto its segment", test_name);

    // Send the run and hold its last beat
    be_hold_lba = lba;
    be_hold_enable = 1;
    be_release = 0;
    be_release_armed = 0;
    held = make_write(lba, 8);
    run_cmd(held);
    held_place = int'((model.head - 21'd8) & 21'h1FF);
    start = cycle;
    while (!be_last_waiting) begin
      @(posedge clk);
      if (cycle > start + 8000) begin
        fail($sformatf("the run of %s did not reach the backend within 8000 cycles", held.name()));
        be_hold_enable = 0;
        return;
      end
    end
    guard_low = model.base_sector() + longint'(held_place);
    guard_high = guard_low + 7;
    guard_on = 1;

    // Stop aging, rewrite the sectors, then fill segments 2 to 63 with writes that replace each other
    cfg_write(REG_AGE_LIMIT, 20'hF_FFFF, ST_OK);
    rewrite = make_write(lba, 8);
    run_cmd(rewrite);
    for (int i = 0; i < 62; i++) begin
      send((i % 2 == 0) ? make_write(36'h0_0091_0000, 8) : make_write(36'h0_0092_0000, 1));
      while (send_queue.size() > 2) begin
        @(posedge clk);
      end
    end
    third = make_write(lba, 8);
    send(third);
    wait_sent();
    third_place = int'((model.head - 21'd8) & 21'h1FF);
    if (third_place != held_place || !be_holding) begin
      fail($sformatf("the case was not set up: %s at log sector %0d, the held run's at %0d, backend %s", third.name(),
                     third_place, held_place, be_holding ? "holding" : "released"));
    end
    $display("PROGRESS %s: %s is due at log sector %0d, the held run's, while the backend holds the run", test_name,
             third.name(), third_place);

    // Release the run after a while, then read the sectors back
    tick(1500);
    released_at = cycle;
    be_release = 1;
    while (be_holding) begin
      @(posedge clk);
    end
    guard_on = 0;
    be_hold_enable = 0;
    wait_done(third, 8000);
    gap = longint'(third.answered_at) - longint'(be_last_accepted_at);
    $display("PROGRESS %s: %s answered %0d cycles %s the backend took the held run's last beat", test_name,
             third.name(), (gap < 0) ? -gap : gap, (gap < 0) ? "before" : "after");
    read = make_read(lba, 8);
    run_cmd(read);
    if (read.got_coverage != 8'hFF) begin
      fail($sformatf("%s after the held run's retire has coverage 0x%02h", read.name(), read.got_coverage));
    end
    drain(40000);
  endtask

  // Run selection

  // Each test runs in a process of its own
  bit test_running = 0;
  bit test_done = 0;

  initial begin : run_workload
    wait (test_running);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin : run_index
    wait (test_running);
    if (test_name == "index") begin
      test_index();
      test_done = 1;
    end
  end

  initial begin : run_rewrite
    wait (test_running);
    if (test_name == "rewrite") begin
      test_rewrite();
      test_done = 1;
    end
  end

  initial begin : run_throttle
    wait (test_running);
    if (test_name == "throttle") begin
      test_throttle();
      test_done = 1;
    end
  end

  initial begin : run_disable
    wait (test_running);
    if (test_name == "disable") begin
      test_disable();
      test_done = 1;
    end
  end

  initial begin : run_mbist
    wait (test_running);
    if (test_name == "mbist") begin
      test_mbist();
      test_done = 1;
    end
  end

  initial begin : run_reset
    wait (test_running);
    if (test_name == "reset") begin
      test_reset();
      test_done = 1;
    end
  end

  initial begin : run_stress
    wait (test_running);
    if (test_name == "stress") begin
      test_stress();
      test_done = 1;
    end
  end

  initial begin : run_review
    wait (test_running);
    if (test_name == "review") begin
      test_review();
      test_done = 1;
    end
  end

  initial begin : run_window
    wait (test_running);
    if (test_name == "window") begin
      test_window();
      test_done = 1;
    end
  end

  initial begin : run_log
    wait (test_running);
    if (test_name == "log") begin
      test_log();
      test_done = 1;
    end
  end

  initial begin : run_unknown
    wait (test_running);
    if (!(test_name inside {"workload", "index", "rewrite", "throttle", "disable", "mbist", "reset", "stress", "review",
                            "window", "log"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1;
    end
  end

  initial begin : main
    int seed;
    model = new();
    rst_n = 0;
    trst_n = 0;
    tms = 1;
    tdi = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    closed_cycles = 0;
    ports_open = 0;
    ports_opened_at = 0;
    tap_instruction = 4'b0001;
    tap_idle = 0;
    ready_high_cycles = 0;
    capture_ready_high = 0;
    stall_limit = 30000;
    test_running = 0;
    test_done = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    case (test_name)
      "workload": max_cycles = 80000;
      "mbist": max_cycles = 700000;
      "log": max_cycles = 400000;
      "review": max_cycles = 600000;
      default: max_cycles = 150000;
    endcase
    if ($value$plusargs("max_cycles=%d", max_cycles)) begin
      $display("PROGRESS %s: watchdog at %0d cycles", test_name, max_cycles);
    end
    $display("PROGRESS %s: start, clock period %0.4f ns", test_name, period_ns);

    power_on();
    test_running = 1;
    wait (test_done);
    wait_all(20000);
    $display("PROGRESS %s: %0d commands, %0d command beats, %0d response beats, %0d backend beats, %0d cycles", test_name,
             next_tag, cmd_beats, rsp_beats, be_beats, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  end

endmodule
