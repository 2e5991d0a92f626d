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
  logic [255:0] memory_rdata;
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
    .axi_rdata(memory_rdata),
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
  event dr_update_next;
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

  localparam real TCK_HALF_NS = 20.0;

  // A test can stretch one low phase of TCK to place a later Update-DR fall on a chosen clk
  // edge. The TAP keeps its state while TCK is low, as IEEE 1149.1 requires.
  real tck_stretch_ns = 0.0;

  initial begin
    real low_ns;
    tck = 0;
    #7.3;
    forever begin
      low_ns = TCK_HALF_NS + tck_stretch_ns;
      tck_stretch_ns = 0.0;
      #(low_ns);
      tck = 1;
      #(TCK_HALF_NS);
      tck = 0;
    end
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

  // Note the last clock edge at which the command port was open
  longint unsigned ready_last_high;

  always @(posedge clk) begin : ready_last
    if (host_cmd_ready === 1'b1) begin
      ready_last_high <= cycle;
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

  // Note the last cycle with an AXI4 transaction open or a beat offered on the AXI4 or backend ports
  always @(posedge clk) begin : port_activity
    if (!rst_n || model.axi_outstanding != 0 || axi_awvalid === 1'b1 || axi_wvalid === 1'b1 || axi_bvalid === 1'b1
        || axi_arvalid === 1'b1 || axi_rvalid === 1'b1 || be_valid === 1'b1) begin
      model.port_active_at = cycle;
    end
  end

  // Note the last cycle in which the block took the header of a READ or WRITE
  bit header_next = 1;

  always @(posedge clk) begin : header_watch
    if (!rst_n) begin
      header_next = 1;
    end else if (host_cmd_valid === 1'b1 && host_cmd_ready === 1'b1) begin
      if (header_next && host_cmd_data[3:0] inside {OP_WRITE, OP_READ}) begin
        model.data_header_at = cycle;
      end
      header_next = host_cmd_last;
    end
  end

  // Count read addresses of host reads
  longint unsigned host_ar_count = 0;

  always @(posedge clk) begin : host_ar
    if (axi_arvalid === 1'b1 && axi_arready && axi_arid === 1'b0) begin
      host_ar_count++;
    end
  end

  // Liveness bounds. A command that has become the oldest unanswered one, and a journal whose
  // enable has been cleared, wait at most for what the specification lets the journal wait on:
  // two passes of the age scan (3,600 cycles each), a bank's repeated forced request (2,048),
  // twice nine eighths of RUN_HOLD in the window, four AXI4 latencies, two 129-beat responses,
  // the tail's walk over 64 segments (512), and the backend taking every sector held in the
  // journal plus what may stand ahead of them: the gather ring (64 sectors), one run being
  // released (32) and the read assembly ring (16). Each such sector costs 17 backend beats
  // (data and a run header at worst) or 16 R beats, whichever is slower at the ready rates
  // allowed, and 8 cycles of release and retire. 2,000 cycles cover the polling and registers.
  int bound_be_pct = 100;
  int bound_r_pct = 100;
  int bound_rsp_pct = 100;
  int bound_latency = 150;
  int bound_hold = 1024;

  function automatic longint unsigned liveness_bound(int held);
    longint unsigned per_sector;
    longint unsigned backend;
    longint unsigned reads;
    backend = 17 * 100 / longint'(bound_be_pct);
    reads = 16 * 100 / longint'(bound_r_pct);
    per_sector = ((backend > reads) ? backend : reads) + 8;
    return 2 * 3600 + 2048 + 2 * (9 * longint'(bound_hold) / 8) + 4 * longint'(bound_latency)
           + 2 * 129 * 100 / longint'(bound_rsp_pct) + 512 + 2000 + (longint'(held) + 64 + 32 + 16) * per_sector;
  endfunction

  // Fail when the oldest unanswered command waits longer than its bound. Its wait starts when it
  // becomes the oldest: at its first offer, or at the response of the command ahead of it.
  // Cycles in which the test pauses the backend do not count.
  bit liveness_on = 0;
  bit backend_paused = 0;
  wcj_cmd oldest_watched = null;
  longint unsigned oldest_waited = 0;
  longint unsigned oldest_bound = 0;
  bit oldest_reported = 0;

  always @(posedge clk) begin : response_watch
    wcj_cmd oldest;
    oldest = null;
    if (answer_queue.size() > 0) begin
      oldest = answer_queue[0];
    end else if (u_host.current != null) begin
      oldest = u_host.current;
    end else if (send_queue.size() > 0) begin
      oldest = send_queue[0];
    end
    if (oldest != oldest_watched || !liveness_on) begin
      oldest_watched = oldest;
      oldest_waited = 0;
      oldest_bound = liveness_bound(model.held_sectors());
      oldest_reported = 0;
    end else if (oldest != null && !backend_paused) begin
      oldest_waited++;
      if (oldest_waited > oldest_bound && !oldest_reported) begin
        fail($sformatf("%s has waited %0d cycles as the oldest command without a response, over the bound of %0d",
                       oldest.name(), oldest_waited, oldest_bound));
        dump_state();
        oldest_reported = 1;
      end
    end
  end

  // Host stimulus tasks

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

    // Announce the Update-DR fall of TCK, half a TCK period ahead
    -> dr_update_next;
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
    mbist_every_macro();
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

  // Requests that meet at MBIST starts and at a full bucket

  // Tag k of bank 0, set 0x42, offset 0
  function automatic bit [35:0] set_42_lba(int tag);
    return {23'(tag), 8'h42, 1'b0, 4'h0};
  endfunction

  // The bank asks again for its forced destage every 2,048 cycles while the insert waits, so a
  // hold of 5,000 cycles after the fifth write spans two repeated requests.
  localparam int FORCED_HOLD_CYCLES = 5000;

  // Read every statistics counter, which the model checks exactly at a quiet point
  task automatic read_counters();
    bit [63:0] value;
    for (bit [7:0] r = REG_WRITE_COUNT; r <= REG_ERROR_COUNT; r++) begin
      cfg_read(r, value);
    end
  endtask

  // Overflow bank 0, set 0x42 with a fifth tag while the backend holds the forced run
  task automatic forced_once();
    wcj_cmd writes[4];
    wcj_cmd blocked;
    bit [63:0] value;
    bit [63:0] forced;
    longint unsigned start;
    setup_log(12, 40'hC_0000_0000, 20'hF_FFFF, 64);
    be_ready_pct = 0;
    $display("PROGRESS %s: tags 1 to 4 fill bank 0 set 0x42 with the backend held", test_name);
    for (int k = 0; k < 4; k++) begin
      writes[k] = make_write(set_42_lba(k + 1), 1);
      send(writes[k]);
    end
    wait_all(4000);
    blocked = make_write(set_42_lba(5), 1);
    send(blocked);
    start = cycle;
    while (blocked.processed_at == 0 && cycle < start + 200) begin
      @(posedge clk);
    end

    // Hold the forced run at the backend
    tick(FORCED_HOLD_CYCLES);
    if (blocked.done || model.runs != 0) begin
      fail($sformatf("the case was not set up: %s answered %0b, %0d runs at the backend, after %0d cycles with the backend held",
                     blocked.name(), blocked.done, model.runs, FORCED_HOLD_CYCLES));
    end
    $display("PROGRESS %s: %s waited %0d cycles for its forced destage, backend released", test_name, blocked.name(),
             cycle - blocked.processed_at);
    be_ready_pct = 100;
    wait_done(blocked, 4000);
    expect_status(blocked, ST_OK);
    if (!model.backend_has(longint'(writes[0].lba), writes[0].serial)) begin
      fail($sformatf("the forced destage for %s did not send the oldest entry, %s", blocked.name(), writes[0].name()));
    end
    for (int k = 1; k < 4; k++) begin
      if (backend_time.exists(longint'(writes[k].lba))) begin
        fail($sformatf("the forced destage for %s also sent %s", blocked.name(), writes[k].name()));
      end
    end

    // Count one forced destage and one run
    cfg_read(REG_FORCED_COUNT, forced);
    if (forced != 1) begin
      fail($sformatf("FORCED_COUNT is %0d after one forced destage of a full bucket", forced));
    end
    cfg_read(REG_RUN_COUNT, value);
    if (value != 1) begin
      fail($sformatf("RUN_COUNT is %0d after one forced run", value));
    end
    read_counters();
    $display("PROGRESS %s: FORCED_COUNT %0d and RUN_COUNT %0d after one forced run", test_name, forced, value);

    // Drain the rest as aged entries, which adds runs and no forced destage
    drain(40000);
    read_counters();
  endtask

  // Raise MBIST_CTRL.run, check that the start is refused, and wait until no March runs
  task automatic mbist_refused(string what);
    bit [25:0] status;
    longint unsigned start;
    tap_mbist_run(1);
    tap_mbist_status(status);
    if (status[0] || status[1] || !status[3]) begin
      fail($sformatf("MBIST start with %s was not refused: %s", what, mbist_text(status)));
    end else begin
      $display("PROGRESS %s: MBIST start with %s refused: %s", test_name, what, mbist_text(status));
    end
    start = cycle;
    while (status[0]) begin
      tap_mbist_status(status);
      if (cycle > start + 20000) begin
        fail($sformatf("MBIST still busy 20000 cycles after the start with %s", what));
        break;
      end
    end
  endtask

  // Once the traffic has gone, the same start is taken. Abort it by clearing run, which also
  // leaves refused clear, so the next case's refusal is its own.
  task automatic mbist_taken_once_idle(string what);
    bit [25:0] status;
    check_disabled_idle();
    tap_mbist_run(1);
    wait_bist_busy();
    abort_watch = 1;
    tap_mbist_run(0);
    abort_at = dr_update_cycle;
    check_reopen("run was cleared");
    tap_mbist_status(status);
    if (status[3] || status[1]) begin
      fail($sformatf("MBIST start in the idle journal after the case with %s: %s", what, mbist_text(status)));
    end
  endtask

  // Check that the journal is disabled and idle before a start
  task automatic check_disabled_idle();
    bit [63:0] value;
    cfg_read(REG_STATUS, value);
    if (value != 64'h1) begin
      fail($sformatf("STATUS is 0x%0h before the MBIST start, expected 0x1 (disabled and idle)", value));
    end
    tap_mbist_run(0);
  endtask

  // Start with only a CFG_RD response waiting for the host
  task automatic mbist_response_waiting();
    wcj_cmd ahead;
    check_disabled_idle();
    rsp_ready_pct = 0;
    tick(2);
    ahead = make_cfg_read(REG_ID);
    send(ahead);
    wait_sent();
    tick(40);
    mbist_refused("a CFG_RD response held by the host");
    rsp_ready_pct = 100;
    wait_done(ahead, 20000);
    mbist_taken_once_idle("a CFG_RD response held by the host");
  endtask

  // Start with a WRITE partly sent, the host pausing after five payload beats
  task automatic mbist_partial_packet();
    wcj_cmd write;
    longint unsigned beats_before;
    longint unsigned start;
    check_disabled_idle();
    host_pause_beat = 6;
    beats_before = cmd_beats;
    write = make_write(36'h0_0012_3500, 1);
    send(write);
    start = cycle;
    while (cmd_beats < beats_before + 6 && cycle < start + 2000) begin
      @(posedge clk);
    end
    tick(40);
    if (write.processed_at != 0 || cmd_beats != beats_before + 6) begin
      fail($sformatf("the case was not set up: %0d beats of %s taken", cmd_beats - beats_before, write.name()));
    end
    mbist_refused("a WRITE packet partly received");
    host_pause_beat = -1;
    wait_done(write, 20000);
    expect_status(write, ST_DISABLED);
    mbist_taken_once_idle("a WRITE packet partly received");
  endtask

  // Measure the clock edges from the Update-DR fall of TCK to the edge that takes a start, on a
  // start in the quiet journal. Clearing run then aborts it and leaves refused clear.
  task automatic measure_start_delay(output int delay);
    bit [25:0] status;
    tap_mbist_run(1);
    wait_bist_busy();
    delay = int'(ready_last_high - dr_update_cycle);
    abort_watch = 1;
    tap_mbist_run(0);
    abort_at = dr_update_cycle;
    check_reopen("run was cleared");
    tap_mbist_status(status);
    if (status[0] || status[1] || status[3]) begin
      fail($sformatf("MBIST status after the aborted start that measures the start delay: %s", mbist_text(status)));
    end
    if (delay < 1 || delay > 8) begin
      fail($sformatf("MBIST start taken %0d clock edges after the Update-DR fall of TCK, the case needs 1 to 8", delay));
    end
  endtask

  // Offer c so that the block takes its first beat lead edges before the edge that would take the
  // start, delay edges after the coming Update-DR fall. Edges are labelled as dr_update_cycle
  // labels them, so the fall's label is the first rising edge after it.
  task automatic send_before_update(wcj_cmd c, int delay, int lead);
    real update_at;
    real first_fall;
    real next_fall;
    real period;
    longint unsigned update_edge;
    longint unsigned send_edge;
    @(dr_update_next);
    update_at = $realtime + TCK_HALF_NS;

    // Measure the clock as simulated, since the time precision rounds its half period
    @(negedge clk);
    first_fall = $realtime;
    @(negedge clk);
    next_fall = $realtime;
    period = next_fall - first_fall;
    update_edge = cycle + longint'($floor((update_at - next_fall - period / 2.0) / period)) + 1;

    // The host agent offers a queued beat on the next rising edge, and the block takes it on the one after
    send_edge = update_edge + longint'(delay - lead - 1);
    while (cycle < send_edge) begin
      @(negedge clk);
    end
    send(c);
  endtask

  // Start MBIST with a command's first beat taken lead edges before the start edge, so that at
  // that edge the beat waits to be parsed (lead 1) or its command has just been received. The host
  // holds the responses, so the interface is busy at the start edge for every lead.
  task automatic mbist_first_beat(int lead, bit write);
    wcj_cmd c;
    bit [25:0] status;
    longint unsigned expected;
    longint unsigned start;
    int delay;
    string what;
    measure_start_delay(delay);
    rsp_ready_pct = 0;
    tick(2);
    if (write) begin
      c = make_write(36'h0_0012_3600, 1);
    end else begin
      c = make_cfg_read(REG_STATUS);
    end
    fork
      send_before_update(c, delay, lead);
    join_none
    tap_mbist_run(1);
    expected = dr_update_cycle + longint'(delay - lead);
    what = $sformatf("the first beat of %s taken at start edge minus %0d", c.name(), lead);
    if (c.header_at != expected) begin
      fail($sformatf("the case was not set up: %s taken at edge %0d, expected edge %0d (start delay %0d from edge %0d)",
                     c.name(), c.header_at, expected, delay, dr_update_cycle));
    end
    tap_mbist_status(status);
    if (status[0] || status[1] || !status[3]) begin
      fail($sformatf("MBIST start with %s was not refused: %s", what, mbist_text(status)));
    end else begin
      $display("PROGRESS %s: MBIST start with %s refused: %s", test_name, what, mbist_text(status));
    end

    // Take the response, then clear run and wait for the port, aborting a start that was taken
    rsp_ready_pct = 100;
    wait_done(c, 20000);
    expect_status(c, write ? ST_DISABLED : ST_OK);
    tap_mbist_run(0);
    start = cycle;
    while (host_cmd_ready !== 1'b1 && cycle < start + 4000) begin
      @(posedge clk);
    end
  endtask

  // Start with a header beat taken by the block in the cycles just before the start edge
  task automatic mbist_unparsed_beat();
    check_disabled_idle();
    mbist_first_beat(1, 0);
    mbist_first_beat(2, 0);
    mbist_first_beat(3, 0);
    mbist_first_beat(1, 1);
  endtask

  // Start while a WRITE waits behind a CTRL write that enables the journal. The two CFG_RD
  // responses fill the response path, so the CTRL write cannot complete and the WRITE stays inside
  // the block with its payload staged, where a March would overwrite it.
  task automatic mbist_waiting_write();
    wcj_cmd ahead[2];
    wcj_cmd enable;
    wcj_cmd write;
    wcj_cmd read;
    bit [63:0] value;
    longint unsigned beats_before;
    longint unsigned log_sector;
    string state;
    int wrong;
    setup_log(12, 40'h6_0000_0000, 20'hF_FFFF, 64);
    cfg_write(REG_CTRL, 0, ST_OK);
    check_disabled_idle();
    log_sector = model.base_sector() + longint'(model.head);

    // Queue the commands back to back with the responses held
    rsp_ready_pct = 0;
    tick(2);
    beats_before = cmd_beats;
    ahead[0] = make_cfg_read(REG_ID);
    ahead[1] = make_cfg_read(REG_ID);
    enable = make_cfg_write(REG_CTRL, 1);
    write = make_write(36'h0_0012_3400, 1);
    send(ahead[0]);
    send(ahead[1]);
    send(enable);
    send(write);
    tick(1000);
    state = "not started";
    if (write.processed_at != 0) begin
      state = "taken whole";
    end else if (write.header_taken) begin
      state = "partly taken";
    end
    $display("PROGRESS %s: %0d command beats taken with the responses held, %s %s", test_name, cmd_beats - beats_before,
             write.name(), state);
    mbist_refused("a WRITE waiting behind a CTRL write that enables the journal");

    // Take the responses, then the WRITE's payload must be in the log as sent
    rsp_ready_pct = 100;
    wait_all(20000);
    expect_status(ahead[0], ST_OK);
    expect_status(ahead[1], ST_OK);
    expect_status(enable, ST_OK);
    expect_status(write, ST_OK);
    wrong = 0;
    for (int b = 0; b < 16; b++) begin
      longint unsigned address;
      address = (log_sector << 4) + longint'(b);
      if (!u_axi.memory.exists(address) || u_axi.memory[address] !== payload(write.lba, write.serial, b)) begin
        wrong++;
      end
    end
    if (wrong != 0) begin
      fail($sformatf("%s answered %s with %0d of 16 beats in the log at 0x%0h not as sent", write.name(),
                     status_name(write.got_status), wrong, log_sector << 9));
    end

    // Read it back; the host agent checks every data beat against the payload
    read = make_read(write.lba, 1);
    run_cmd(read);
    expect_status(read, ST_OK);
    if (read.got_coverage != 8'h01) begin
      fail($sformatf("%s has coverage 0x%02h after %s, expected 0x01", read.name(), read.got_coverage, write.name()));
    end
    $display("PROGRESS %s: %s answered %s, %0d of 16 log beats not as sent, read back with coverage 0x%02h", test_name,
             write.name(), status_name(write.got_status), wrong, read.got_coverage);
    read_counters();
    drain(40000);
    mbist_taken_once_idle("a WRITE waiting behind a CTRL write");
  endtask

  task automatic test_hazard();
    host_gap_pct = 0;
    rsp_ready_pct = 100;
    latency_min = '{20, 20};
    latency_max = '{40, 40};
    b_latency_min = 20;
    b_latency_max = 40;

    // Let every case report on a faulty block, since the W and read data checks fail by the beat
    error_limit = 80;
    forced_once();
    mbist_response_waiting();
    mbist_partial_packet();
    mbist_unparsed_beat();
    mbist_waiting_write();
    read_counters();
  endtask

  // MBIST start against a one-beat command on the edges around the start edge

  // host_cmd_ready and host_cmd_valid by edge label while a start is watched
  bit race_watch = 0;
  bit race_ready[longint unsigned];
  bit race_valid[longint unsigned];

  // Sample on the falling edge of clk, where cycle already holds the label of the next rising edge
  always @(negedge clk) begin : race_monitor
    if (race_watch) begin
      race_ready[cycle] = host_cmd_ready === 1'b1;
      race_valid[cycle] = host_cmd_valid === 1'b1;
    end
  end

  // A March C- makes ten passes over 256 words at one access a cycle, and the index clear follows
  localparam int RACE_CLOSED_MIN = 2560;
  localparam int RACE_CLOSED_MAX = 6000;

  // Number an edge from the Update-DR fall, edge 1 being the first after it, and 0 for none
  function automatic longint race_edge(longint unsigned label, longint unsigned first);
    return (label == 0) ? 0 : longint'(label - first) + 1;
  endfunction

  // Describe where the command port closed and reopened
  function automatic string race_port_text(int closed, longint unsigned closed_from, longint unsigned reopened,
                                           longint unsigned last, longint unsigned first);
    if (closed == 0) begin
      return $sformatf("host_cmd_ready high on edges 1 to %0d", race_edge(last, first));
    end
    if (reopened == 0) begin
      return $sformatf("host_cmd_ready low on %0d edges from edge %0d and still low on edge %0d, the last one watched",
                       closed, race_edge(closed_from, first), race_edge(last, first));
    end
    return $sformatf("host_cmd_ready low on %0d edges from edge %0d, high again on edge %0d", closed,
                     race_edge(closed_from, first), race_edge(reopened, first));
  endfunction

  // One case: after a core reset, raise run with a one-beat command offered from edge k, where
  // edge 1 is the first rising edge of clk after the Update-DR fall of TCK. A start is decided on
  // edge 3 and checked again on edge 4 with the port closed, so a beat taken on edges 1 to 3 must
  // make it refused, and a beat offered later must wait for the March and the index clear.
  task automatic mbist_race_case(int kind, int k);
    wcj_cmd c;
    bit [63:0] age;
    bit [63:0] value;
    bit [25:0] status;
    bit [25:0] expected_status;
    bit [3:0] expected;
    bit previous;
    longint unsigned first;
    longint unsigned label;
    longint unsigned closed_from;
    longint unsigned reopened;
    longint unsigned taken_edge;
    longint unsigned last_edge;
    int closed;
    int falls;
    string what;
    string port;

    // Start disabled and idle, with MBIST_STATUS cleared by the reset and run low
    core_reset(4, null, $sformatf("before start race case %0d at edge %0d", kind, k));
    host_gap_pct = 0;
    host_pause_beat = -1;
    rsp_ready_pct = 100;
    check_disabled_idle();

    // Build the command
    age = 64'(20'h0_0A00 + 20'(16 * kind + k));
    case (kind)
      0: c = make_cfg_read(REG_STATUS);
      1: c = make_cfg_write(REG_AGE_LIMIT, age);
      default: c = make_write(36'h0_0012_3700 + 36'(16 * k), 1);
    endcase
    what = $sformatf("%s offered from edge %0d", c.name(), k);
    expected = (kind == 2) ? ST_DISABLED : ST_OK;
    expected_status = (k <= 3) ? 26'h8 : 26'h2;

    // Raise run and offer the beat from edge k
    race_ready.delete();
    race_valid.delete();
    fork
      begin
        @(dr_update_next);
        race_watch = 1;
      end
      send_before_update(c, k - 1, 0);
    join_none
    tap_mbist_run(1);
    first = dr_update_cycle;
    wait_done(c, 20000);
    tap_mbist_status(status);
    race_watch = 0;
    if (!race_valid.exists(first + longint'(k) - 2) || race_valid[first + longint'(k) - 2]
        || !race_valid[first + longint'(k) - 1]) begin
      fail($sformatf("the case was not set up: %s was not first offered on edge %0d", what, k));
    end

    // Find where the command port closed and reopened
    closed = 0;
    falls = 0;
    closed_from = 0;
    reopened = 0;
    previous = 1;
    for (label = first; race_ready.exists(label); label++) begin
      if (!race_ready[label]) begin
        closed++;
        if (previous) begin
          falls++;
          if (falls == 1) begin
            closed_from = label;
          end
        end
      end else if (!previous && reopened == 0) begin
        reopened = label;
      end
      previous = race_ready[label];
    end
    port = race_port_text(closed, closed_from, reopened, label - 1, first);

    // Check host_cmd_ready around the start
    if (k <= 2 && closed != 0) begin
      fail($sformatf("%s: %s, expected high throughout for a refused start", what, port));
    end
    if (k == 3 && (closed != 1 || closed_from != first + 3)) begin
      fail($sformatf("%s: %s, expected low on edge 4 alone", what, port));
    end
    if (k >= 4) begin
      if (falls != 1 || closed_from != first + 3 || reopened == 0
          || reopened - closed_from < longint'(RACE_CLOSED_MIN) || reopened - closed_from > longint'(RACE_CLOSED_MAX)) begin
        fail($sformatf("%s: %s, falling %0d times, expected low from edge 4 for %0d to %0d edges", what, port, falls,
                       RACE_CLOSED_MIN, RACE_CLOSED_MAX));
      end
    end

    // Check the edges that took the command
    taken_edge = (k <= 3) ? first + longint'(k) - 1 : reopened;
    if (c.header_at != taken_edge) begin
      fail($sformatf("%s taken on edge %0d, expected edge %0d", what, race_edge(c.header_at, first),
                     race_edge(taken_edge, first)));
    end
    last_edge = c.header_at + ((kind == 2) ? 16 : 0) + ((kind == 2 && k == 3) ? 1 : 0);
    if (kind == 2 && c.processed_at != last_edge) begin
      fail($sformatf("%s: last payload beat taken on edge %0d, expected edge %0d", what, race_edge(c.processed_at, first),
                     race_edge(last_edge, first)));
    end

    // Check the response and MBIST_STATUS
    if (!c.done || c.got_status != expected) begin
      fail($sformatf("%s answered %s, expected %s", what, c.done ? status_name(c.got_status) : "nothing",
                     status_name(expected)));
    end
    if (kind == 0 && c.got_data != 64'h1) begin
      fail($sformatf("%s returned STATUS 0x%0h, expected 0x1 (idle, bist_busy clear)", what, c.got_data));
    end
    if (status != expected_status) begin
      fail($sformatf("%s: MBIST_STATUS %s, expected %s", what, mbist_text(status), mbist_text(expected_status)));
    end
    if (kind == 1) begin
      cfg_read(REG_AGE_LIMIT, value);
      if (value != age) begin
        fail($sformatf("%s: AGE_LIMIT reads 0x%0h after the CFG_WR", what, value));
      end
    end
    $display("PROGRESS %s: %s taken on edge %0d, answered %s on edge %0d, %s: %s", test_name, what,
             race_edge(c.header_at, first), c.done ? status_name(c.got_status) : "nothing", race_edge(c.answered_at, first),
             port, mbist_text(status));
  endtask

  // Sweep edges 1 to 6 for a CFG_RD of STATUS, a CFG_WR of AGE_LIMIT and a one-sector WRITE header
  task automatic test_mbist_race();
    host_gap_pct = 0;
    rsp_ready_pct = 100;

    // Let every case report on a faulty block
    error_limit = 80;
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 1; k <= 6; k++) begin
        mbist_race_case(kind, k);
      end
    end
    tap_mbist_run(0);
  endtask

  // MBIST clear around the March's last access

  // The March starts on the edge where host_cmd_ready first reads low and makes its 2,560
  // accesses one a cycle, the last on edge 2,560. A clear reaches the core on the third or
  // fourth edge after its fall, so a fall before edge 2,555 reaches it two edges before the last
  // access at the latest and one before edge 2,560 two edges after it at the earliest. A fall
  // between them may end the March either way.
  localparam int MARCH_LAST_ACCESS = 2560;
  localparam int END_ABORT_LAST = MARCH_LAST_ACCESS - 5;
  localparam int END_COMPLETE_FIRST = MARCH_LAST_ACCESS;
  localparam int COMPLETE_REOPEN_EDGE = 270;
  localparam int END_OFFSETS[8] = '{2553, 2555, 2556, 2557, 2558, 2559, 2560, 2562};

  int end_aborts;
  int end_completions;

  // Find the time of the rising clk edge with the label given, on the clock as simulated
  task automatic edge_time(longint unsigned label, output real at, output real period);
    real first_fall;
    @(negedge clk);
    first_fall = $realtime;
    @(negedge clk);
    period = $realtime - first_fall;

    // At a falling edge, cycle holds the label of the next rising edge
    at = $realtime + period / 2.0 + real'(longint'(label) - longint'(cycle)) * period;
  endtask

  // Clear run with the Update-DR fall just before the edge given. The scan takes six TCK falls
  // from Run-Test/Idle, so a low phase of TCK is stretched to put the sixth where it is needed.
  task automatic tap_clear_before(longint unsigned label);
    real at;
    real period;
    real fall_at;
    bit [63:0] unused;
    if (tap_instruction != 4'b1000 || !tap_idle) begin
      fail("the clear of run needs MBIST_CTRL selected and the TAP in Run-Test/Idle");
    end
    edge_time(label, at, period);

    // Fall 0.4 of a period ahead of the edge, clear of both clk edges
    fall_at = at - 0.4 * period;
    do begin
      @(negedge tck);
    end while (fall_at - $realtime >= 14.0 * TCK_HALF_NS);
    if (fall_at - $realtime < 12.0 * TCK_HALF_NS) begin
      fail($sformatf("the clear of run before edge %0d is due %0.1f ns after the TCK fall, too soon for a DR scan", label,
                     fall_at - $realtime));
    end
    tck_stretch_ns = fall_at - $realtime - 12.0 * TCK_HALF_NS;
    tap_dr(1, 0, unused);
  endtask

  // Assert trst_n just before the edge given
  task automatic trst_before(longint unsigned label);
    real at;
    real period;
    edge_time(label, at, period);
    #(at - 0.4 * period - $realtime);
    tap_trst(30);
  endtask

  // One case: start a March in the idle journal, then clear run or assert trst_n with the fall
  // just before edge offset of the March, and check the outcome against the rule that applies
  task automatic mbist_end_case(int offset, bit by_trst);
    bit [25:0] status;
    bit [25:0] expected;
    longint unsigned fall;
    longint unsigned cleared_at;
    longint unsigned start;
    longint edge_count;
    int bound;
    bit completed;
    string how;
    string what;
    string outcome;
    how = by_trst ? "trst_n" : "the clear of run";
    what = $sformatf("%s falling before edge %0d of the March", how, offset);

    // Start the March and note the edge where it closed the command port
    tap_mbist_run(1);
    wait_bist_busy();
    fall = ready_last_high + 1;
    abort_watch = 1;

    // Clear run or reset the TAP
    if (by_trst) begin
      trst_before(fall + longint'(offset));
      cleared_at = trst_fall_cycle;
    end else begin
      tap_clear_before(fall + longint'(offset));
      cleared_at = dr_update_cycle;
    end
    if (cleared_at != fall + longint'(offset)) begin
      fail($sformatf("the case was not set up: %s fell before edge %0d of the March", what, cleared_at - fall));
    end

    // Wait for the command port, then read the outcome
    start = cycle;
    while (abort_watch && cycle < start + 4000) begin
      @(posedge clk);
    end
    if (abort_watch) begin
      fail($sformatf("host_cmd_ready still low 4000 cycles after %s", what));
      abort_watch = 0;
    end
    edge_count = longint'(reopened_at) - longint'(cleared_at) + 1;
    tap_mbist_status(status);
    completed = status[1];
    outcome = completed ? "completed" : "aborted";
    bound = completed ? COMPLETE_REOPEN_EDGE : ABORT_REOPEN_EDGE;
    expected = completed ? 26'h2 : 26'h0;
    if (completed) begin
      end_completions++;
    end else begin
      end_aborts++;
    end
    $display("PROGRESS %s: %s: %s, host_cmd_ready high again on edge %0d after the fall (bound %0d): %s", test_name, what,
             outcome, edge_count, bound, mbist_text(status));

    // Check the outcome against its rule
    if (status != expected) begin
      fail($sformatf("%s: MBIST_STATUS %s, expected %s for a March %s on good SRAMs", what, mbist_text(status),
                     mbist_text(expected), outcome));
    end
    if (completed && offset <= END_ABORT_LAST) begin
      fail($sformatf("%s reached the core during the March's accesses, yet the March completed", what));
    end
    if (!completed && offset >= END_COMPLETE_FIRST) begin
      fail($sformatf("%s reached the core after the March's last access, yet the March was aborted", what));
    end
    if (edge_count > longint'(bound)) begin
      fail($sformatf("host_cmd_ready first high on clock edge %0d after %s, later than edge %0d for a March %s",
                     edge_count, what, bound, outcome));
    end
  endtask

  // Sweep the clear of run over the end of the March, then trst_n once on each side
  task automatic test_mbist_end();
    host_gap_pct = 0;
    rsp_ready_pct = 100;

    // Let every case report on a faulty block
    error_limit = 80;
    end_aborts = 0;
    end_completions = 0;
    check_disabled_idle();
    foreach (END_OFFSETS[i]) begin
      mbist_end_case(END_OFFSETS[i], 0);
    end
    mbist_end_case(END_ABORT_LAST - 2, 1);
    mbist_end_case(END_COMPLETE_FIRST + 2, 1);
    $display("PROGRESS %s: %0d Marches aborted and %0d completed by clears around the last access", test_name, end_aborts,
             end_completions);
    if (end_aborts == 0 || end_completions == 0) begin
      fail($sformatf("clears around the March's last access gave %0d aborts and %0d completed Marches, and both must occur",
                     end_aborts, end_completions));
    end
  endtask

  // Every macro written and read by the March

  // Instance of each macro, by its fail bit less 4, as the end of its path
  localparam string MACRO_NAMES[22] = '{
    "u_append.u_stage0.u_macro", "u_append.u_stage1.u_macro", "u_append.u_stage2.u_macro", "u_append.u_stage3.u_macro",
    "u_bank0.u_way0.u_macro", "u_bank0.u_way1.u_macro", "u_bank0.u_way2.u_macro", "u_bank0.u_way3.u_macro",
    "u_bank1.u_way0.u_macro", "u_bank1.u_way1.u_macro", "u_bank1.u_way2.u_macro", "u_bank1.u_way3.u_macro",
    "u_read.u_asm0.u_macro", "u_read.u_asm1.u_macro",
    "u_gather.g_ring[0].u_gather.u_macro", "u_gather.g_ring[1].u_gather.u_macro", "u_gather.g_ring[2].u_gather.u_macro",
    "u_gather.g_ring[3].u_gather.u_macro", "u_gather.g_ring[4].u_gather.u_macro", "u_gather.g_ring[5].u_gather.u_macro",
    "u_gather.g_ring[6].u_gather.u_macro", "u_gather.g_ring[7].u_gather.u_macro"
  };

  // Clear one word in each macro of a set, through the macro models
  task automatic clear_macro_word(bit [21:0] macros, int word);
    wcj_macro_clear_pkg::names.delete();
    for (int macro = 0; macro < 22; macro++) begin
      if (macros[macro]) begin
        wcj_macro_clear_pkg::names.push_back(MACRO_NAMES[macro]);
      end
    end
    wcj_macro_clear_pkg::word = word;
    wcj_macro_clear_pkg::clears = 0;
    wcj_macro_clear_pkg::requests++;
    @(posedge clk);
    @(negedge clk);
    if (wcj_macro_clear_pkg::clears != wcj_macro_clear_pkg::names.size()) begin
      fail($sformatf("%0d macro models cleared word %0d, expected %0d: the bench needs its own macro models, which take the clears",
                     wcj_macro_clear_pkg::clears, word, wcj_macro_clear_pkg::names.size()));
    end
  endtask

  // Word 40 lies in every macro, the 64-word ones included. Element 1 (up r0, w1) writes its ones
  // 337 cycles into the March and element 2 (up r1, w0) reads them at 848, so clearing the word
  // halfway, 592 cycles after the start, leaves a read of ones that finds zeros. A macro whose
  // write data kept one value through the March would find its own zeros and pass.
  localparam int MACRO_WORD = 40;
  localparam int MACRO_CLEAR_CYCLE = 592;

  // Five Marches, each clearing the word in the macros whose number plus one has that bit set, so
  // that every macro shows its own fail bit in its own pattern of Marches and no other
  task automatic mbist_every_macro();
    bit [25:0] status;
    bit [21:0] cleared;
    longint unsigned start;
    longint unsigned fall;
    $display("PROGRESS %s: a word of every macro cleared between the March's write and read of ones", test_name);
    cfg_write(REG_CTRL, 0, ST_OK);
    check_disabled_idle();
    for (int pass = 0; pass < 5; pass++) begin
      cleared = 0;
      for (int macro = 0; macro < 22; macro++) begin
        cleared[macro] = ((macro + 1) >> pass) & 1;
      end
      tap_mbist_run(1);
      wait_bist_busy();
      fall = ready_last_high + 1;
      while (cycle < fall + longint'(MACRO_CLEAR_CYCLE)) begin
        @(negedge clk);
      end
      clear_macro_word(cleared, MACRO_WORD);
      start = cycle;
      do begin
        tap_mbist_status(status);
        if (cycle > start + 40000) begin
          fail($sformatf("MBIST not done 40000 cycles after the start: %s", mbist_text(status)));
          break;
        end
      end while (!status[1] || status[0]);
      if (status != {cleared, 4'b0110}) begin
        fail($sformatf("MBIST with word %0d cleared in macros 0x%06h gave %s, expected fail bits 0x%06h", MACRO_WORD,
                       cleared, mbist_text(status), cleared));
      end else begin
        $display("PROGRESS %s: March %0d failed in exactly the cleared macros: %s", test_name, pass, mbist_text(status));
      end
      tap_mbist_run(0);
      start = cycle;
      while (host_cmd_ready !== 1'b1 && cycle < start + 4000) begin
        @(posedge clk);
      end
    end
  endtask

  // Log tail against the read and gather counters, the pressure segment, and a two-bank commit

  // Wait until no READ or WRITE is in flight and the AXI4 and backend ports have been quiet for
  // long enough that the tail has settled
  task automatic wait_settled(int bound);
    longint unsigned start;
    start = cycle;
    while (in_flight() != 0 || model.data_unanswered != 0
           || cycle < model.port_active_at + longint'(TAIL_QUIET_CYCLES) + 2) begin
      @(posedge clk);
      if (cycle > start + longint'(bound)) begin
        fail($sformatf("the ports were not quiet for %0d cycles within %0d cycles", TAIL_QUIET_CYCLES, bound));
        return;
      end
    end
  endtask

  // Read HEAD and TAIL once settled; the model checks TAIL against the oldest sector in use
  task automatic settled_pointers(string when);
    bit [63:0] head;
    bit [63:0] tail;
    wait_settled(40000);
    cfg_read(REG_HEAD, head);
    cfg_read(REG_TAIL, tail);
    $display("PROGRESS %s: %s: HEAD 0x%0h TAIL 0x%0h, %0d sectors not at the backend", test_name, when, head, tail,
             model.held_sectors());
  endtask

  // Set the bounds from the knobs of a directed case
  task automatic directed_bounds();
    bound_be_pct = 100;
    bound_r_pct = 100;
    bound_rsp_pct = 100;
    bound_latency = latency_max[1] > b_latency_max ? latency_max[1] : b_latency_max;
    bound_hold = int'(model.run_hold);
  endtask

  // READs end past the tail's mark while a gather member waits at the held backend: the backend
  // holds the first write's run, a rewrite leaves segment 0 without live data, 128 uncovered
  // READs end, then the backend is released and 70 writes wrap the log of 512 sectors
  localparam int TAIL_WRAP_WRITES = 70;
  int tail_read_count = 128;

  task automatic tail_reads();
    wcj_cmd first;
    wcj_cmd rewrite;
    wcj_cmd reads[$];
    bit [63:0] value;
    longint unsigned start;
    int runs_before;
    $display("PROGRESS %s: %0d READs end while a gather member waits at the held backend", test_name,
             tail_read_count);
    setup_log(9, 40'hA_0000_0000, 4, 4);
    runs_before = model.runs;
    be_ready_pct = 0;
    first = make_write(36'h100, 8);
    run_cmd(first);
    start = cycle;
    while (be_valid !== 1'b1) begin
      @(posedge clk);
      if (cycle > start + 8000) begin
        fail($sformatf("the run of %s did not reach the backend within 8000 cycles", first.name()));
        break;
      end
    end
    rewrite = make_write(36'h100, 8);
    run_cmd(rewrite);
    cfg_read(REG_TAIL, value);
    $display("PROGRESS %s: %s in the gather, %s answered, TAIL 0x%0h", test_name, first.name(), rewrite.name(), value);
    for (int i = 0; i < tail_read_count; i++) begin
      reads.push_back(make_read(36'h9000, 1));
      send(reads[i]);
    end
    wait_all(20000);
    foreach (reads[i]) begin
      expect_status(reads[i], ST_OK);
      if (reads[i].got_coverage != 0) begin
        fail($sformatf("%s covers a sector that no write holds", reads[i].name()));
      end
    end
    cfg_read(REG_TAIL, value);
    if (model.runs == runs_before) begin
      $display("PROGRESS %s: %0d READs answered with the backend held, TAIL 0x%0h", test_name, tail_read_count, value);
    end else begin
      fail("the case was not set up: a run reached the held backend");
    end

    // Release the backend and let the held runs go, then wrap the log
    be_ready_pct = 100;
    directed_bounds();
    liveness_on = 1;
    settled_pointers("held runs sent and retired");
    $display("PROGRESS %s: %0d writes of 8 sectors wrap the log", test_name, TAIL_WRAP_WRITES);
    for (int i = 0; i < TAIL_WRAP_WRITES; i++) begin
      send(make_write(36'h2000 + 36'(16 * i), 8));
      while (send_queue.size() > 2) begin
        @(posedge clk);
      end
    end
    wait_all(int'(liveness_bound(512)));
    settled_pointers("after the log wrapped");
    drain(int'(liveness_bound(model.held_sectors())));
    liveness_on = 0;
  endtask

  // Gather members end past the tail's mark while a READ waits for its data. Responses leave in
  // order and a CFG_WR behind the READ waits for it, so everything is set up before the READ: with
  // the backend held, AGE_LIMIT 195 sends the READ's extent alone into the gather, then AGE_LIMIT
  // 0 ages 200 one-sector extents, each its own run. The READ's data is then held back and the
  // backend released: the READ's extent leaves first, its retire frees segment 0 so that the
  // tail decides to leave it, and the 200 runs pass through the gather before the data returns.
  // The gather ring holds 64 sectors, so 136 to 200 of them start after the tail decides.
  localparam int TAIL_READ_HOLD = 12000;
  int tail_member_count = 200;

  task automatic tail_gathers();
    wcj_cmd fill;
    wcj_cmd read;
    wcj_cmd writes[$];
    longint unsigned start;
    longint unsigned ar_before;
    bit [63:0] value;
    int delivered;
    int runs_before;
    $display("PROGRESS %s: %0d gather members end while a READ waits %0d cycles for its data", test_name,
             tail_member_count, TAIL_READ_HOLD);
    setup_log(9, 40'hA_0010_0000, 20'hF_FFFF, 4);
    runs_before = model.runs;
    directed_bounds();
    be_ready_pct = 0;
    fill = make_write(36'h5000, 8);
    send(fill);
    for (int i = 0; i < tail_member_count; i++) begin
      writes.push_back(make_write(36'h6000 + 36'(32 * i), 1));
      send(writes[i]);
      while (send_queue.size() > 2) begin
        @(posedge clk);
      end
    end
    wait_all(20000);

    // Age the READ's extent alone, then the rest behind it
    cfg_write(REG_AGE_LIMIT, 64'(tail_member_count + 5), ST_OK);
    tick(2 * SWEEP_CYCLES);
    cfg_write(REG_AGE_LIMIT, 0, ST_OK);
    tick(SWEEP_CYCLES);
    if (model.runs != runs_before) begin
      fail("the case was not set up: a run reached the held backend");
    end

    // Hold the READ's data back, then release the backend
    latency_min[0] = TAIL_READ_HOLD;
    latency_max[0] = TAIL_READ_HOLD;
    ar_before = host_ar_count;
    read = make_read(36'h5000, 1);
    send(read);
    start = cycle;
    while (host_ar_count == ar_before && cycle < start + 2000) begin
      @(posedge clk);
    end

    // The memory takes the latency in the cycle of the handshake, which this one may precede
    tick(2);
    latency_min[0] = 20;
    latency_max[0] = 40;
    if (host_ar_count == ar_before) begin
      fail($sformatf("%s issued no read of the log", read.name()));
    end
    be_ready_pct = 100;
    start = cycle;
    delivered = 0;
    while (delivered < tail_member_count && cycle < start + 8000) begin
      @(posedge clk);
      delivered = 0;
      foreach (writes[i]) begin
        delivered += int'(model.backend_has(writes[i].lba, writes[i].serial));
      end
    end
    if (delivered < tail_member_count || !model.backend_has(36'h5000, fill.serial) || read.done) begin
      fail($sformatf("the case was not set up: %0d of %0d writes and %0d of 1 extent of the READ at the backend, %s answered %0b",
                     delivered, tail_member_count, model.backend_has(36'h5000, fill.serial), read.name(), read.done));
    end
    $display("PROGRESS %s: %s and %0d one-sector runs sent while %s waits for its data", test_name, fill.name(),
             delivered, read.name());

    // The READ looked up before the retire, so it returns the journal's data
    wait_done(read, TAIL_READ_HOLD + 2000);
    expect_status(read, ST_OK);
    if (read.got_coverage != 8'h01) begin
      fail($sformatf("%s has coverage 0x%02h, expected 0x01 from its lookup before the retire", read.name(),
                     read.got_coverage));
    end
    liveness_on = 1;
    settled_pointers("READ answered");
    cfg_read(REG_STATUS, value);
    drain(int'(liveness_bound(model.held_sectors())));
    liveness_on = 0;
  endtask

  // Under pressure the scanner offers the tail's segment only. With the tail in segment 0 of a
  // log of 512 sectors, unaged entries in segment 8 (pointer bit 6 set) stay in the journal, and
  // once the tail moves into segment 8 the log is below three quarters full. The four victims
  // fill every way of bucket 0 of bank 1, so each way's segment compare meets one of them
  // whatever the order of allocation.
  task automatic tail_pressure();
    wcj_cmd pin;
    wcj_cmd victims[4];
    longint unsigned start;
    $display("PROGRESS %s: a log of 512 sectors three quarters full, tail in segment 0, four unaged entries in segment 8",
             test_name);
    setup_log(9, 40'hA_0020_0000, 20'hF_FFFF, 16);
    directed_bounds();
    be_ready_pct = 0;
    pin = make_write(36'h0_0031_0000, 1);
    send(pin);

    // Seven fillers skip to segment 1 and end at sector 64, the victims take sectors 64 to 67,
    // forty more fillers start at 72 and end at 392
    for (int i = 0; i < 47; i++) begin
      if (i == 7) begin
        foreach (victims[k]) begin
          victims[k] = make_write(36'h0_0033_0010 + 36'(k) * 36'h2000, 1);
          send(victims[k]);
        end
      end
      send(make_write(36'h0_0032_0000, 8));
      while (send_queue.size() > 2) begin
        @(posedge clk);
      end
    end
    wait_all(20000);
    if (model.head != 21'd392) begin
      fail($sformatf("the case was not set up: HEAD 0x%0h, expected 0x188", model.head));
    end
    foreach (victims[k]) begin
      longint unsigned sector = model.base_sector() + 64 + longint'(k);
      if (!model.log_map.exists(sector) || model.log_map[sector].serial != victims[k].serial) begin
        fail($sformatf("the case was not set up: %s is not at log sector %0d", victims[k].name(), 64 + k));
      end
    end

    // Hold the tail's run at the backend for more than two scans of every bucket, then release it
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
    tick(SWEEP_CYCLES);
    foreach (victims[k]) begin
      if (model.backend_has(longint'(victims[k].lba), victims[k].serial)) begin
        fail($sformatf("%s reached the backend, though it has not aged and lay outside the tail's segment while the log was 75%% full",
                       victims[k].name()));
      end
    end
    settled_pointers("tail in the victims' segment");
    drain(int'(liveness_bound(model.held_sectors())));
  endtask

  // A WRITE that crosses from a stalled bank 0 into bank 1 waits in the parser for both
  task automatic commit_two_banks();
    wcj_cmd writes[4];
    wcj_cmd blocked;
    wcj_cmd reads[4];
    wcj_cmd crossing;
    wcj_cmd check;
    bit [63:0] value;
    int runs_before;
    $display("PROGRESS %s: a WRITE across banks 0 and 1 behind a full bucket of bank 0", test_name);
    setup_log(12, 40'hC_0000_0000, 20'hF_FFFF, 64);
    runs_before = model.runs;
    be_ready_pct = 0;
    for (int k = 0; k < 4; k++) begin
      writes[k] = make_write(set_42_lba(k + 1), 1);
      send(writes[k]);
    end
    wait_all(4000);
    blocked = make_write(set_42_lba(5), 1);
    send(blocked);
    for (int k = 0; k < 4; k++) begin
      reads[k] = make_read(set_42_lba(1), 1);
      send(reads[k]);
    end
    crossing = make_write(36'h0_0012_340C, 8);
    send(crossing);
    tick(3000);
    if (blocked.done || crossing.done || reads[0].done || model.runs != runs_before) begin
      fail($sformatf("with the backend held, %s answered %0b, the READs behind it %0b, %s %0b, %0d runs",
                     blocked.name(), blocked.done, reads[0].done, crossing.name(), crossing.done,
                     model.runs - runs_before));
    end

    // Release the forced run; everything is answered in order
    be_ready_pct = 100;
    wait_all(8000);
    foreach (writes[k]) begin
      expect_status(writes[k], ST_OK);
    end
    expect_status(blocked, ST_OK);
    expect_status(crossing, ST_OK);
    foreach (reads[k]) begin
      expect_status(reads[k], ST_OK);
      if (reads[k].got_coverage != 0) begin
        fail($sformatf("%s behind %s has coverage 0x%02h, though the forced destage retired its extent first",
                       reads[k].name(), blocked.name(), reads[k].got_coverage));
      end
    end
    if (!model.backend_has(longint'(writes[0].lba), writes[0].serial)) begin
      fail($sformatf("the forced destage for %s did not send the oldest entry, %s", blocked.name(), writes[0].name()));
    end
    cfg_read(REG_FORCED_COUNT, value);
    if (value != 1) begin
      fail($sformatf("FORCED_COUNT is %0d after one forced destage", value));
    end
    check = make_read(crossing.lba, 8);
    run_cmd(check);
    if (check.got_coverage != 8'hFF) begin
      fail($sformatf("%s after %s has coverage 0x%02h", check.name(), crossing.name(), check.got_coverage));
    end
    check = make_read(blocked.lba, 1);
    run_cmd(check);
    if (check.got_coverage != 8'h01) begin
      fail($sformatf("%s after %s has coverage 0x%02h", check.name(), blocked.name(), check.got_coverage));
    end
    $display("PROGRESS %s: %s answered after the forced destage, %s answered and read back", test_name, blocked.name(),
             crossing.name());
    drain(40000);
  endtask

  task automatic test_tail();
    string only;
    host_gap_pct = 0;
    rsp_ready_pct = 100;
    latency_min = '{20, 20};
    latency_max = '{40, 40};
    b_latency_min = 20;
    b_latency_max = 40;
    if (!$value$plusargs("case=%s", only)) begin
      only = "";
    end

    // Counts past the mark, which 128 or more expose; fewer serve as a control
    void'($value$plusargs("tail_reads=%d", tail_read_count));
    void'($value$plusargs("tail_members=%d", tail_member_count));
    if (only == "" || only == "reads") tail_reads();
    if (only == "" || only == "gathers") tail_gathers();
    if (only == "" || only == "pressure") tail_pressure();
    if (only == "" || only == "commit") commit_two_banks();
  endtask

  // Seeded random traffic on every port

  // Extremes of one seed's port conditions
  int random_be_low;
  int random_rsp_low;
  int random_slow_read;
  int random_pause_high;
  int random_hold_high;
  bit random_phases_on = 0;

  // Draw ordinary backpressure and latency on every port
  task automatic random_ports();
    host_gap_pct = pick(0, 30);
    rsp_ready_pct = pick(random_rsp_low, 100);
    aw_ready_pct = pick(40, 100);
    w_ready_pct = pick(40, 100);
    ar_ready_pct = pick(40, 100);
    r_gap_pct = pick(0, 40);
    b_gap_pct = pick(0, 40);
    for (int id = 0; id < 2; id++) begin
      latency_min[id] = pick(10, 120);
      latency_max[id] = latency_min[id] + pick(0, 100);
    end
    b_latency_min = pick(10, 120);
    b_latency_max = b_latency_min + pick(0, 100);
    be_ready_pct = pick(random_be_low, 100);
  endtask

  // Change the conditions every few hundred to few thousand cycles, now and then pausing the
  // backend or slowing the host reads' data
  task automatic random_phases();
    while (random_phases_on) begin
      int kind;
      int length;
      random_ports();
      kind = pick(0, 99);
      length = pick(300, 3000);
      if (kind < 15) begin
        be_ready_pct = 0;
        backend_paused = 1;
        length = pick(500, random_pause_high);
      end else if (kind < 30) begin
        latency_min[0] = pick(800, random_slow_read);
        latency_max[0] = latency_min[0] + pick(0, 200);
      end
      for (int i = 0; i < length && random_phases_on; i++) begin
        @(posedge clk);
      end
      backend_paused = 0;
    end
  endtask

  function automatic bit [63:0] random_age(int ring);
    case (pick(0, 3))
      0: return 64'(pick(0, 16));
      1: return 64'(ring / 8);
      2: return 64'(ring / 2);
      default: return 64'h F_FFFF;
    endcase
  endfunction

  // One seed: a log of 2^9 to 2^12 sectors, 300 to 600 commands over a hot range, bucket
  // overflows, bursts of READs, register reads, AGE_LIMIT and RUN_HOLD rewritten, enable
  // cleared and set again, then a read back and a drain
  task automatic random_seed(int seed);
    int log_size;
    int commands;
    int span;
    int age;
    int hold;
    bit [35:0] hot;
    bit [39:0] base;
    longint unsigned start;
    core_reset(4, null, $sformatf("for seed %0d", seed));
    void'($urandom(seed));
    log_size = pick(9, 12);
    base = {8'(pick(1, 255)), 12'(pick(0, 4092)), 20'h0};
    age = int'(random_age(1 << log_size));
    random_hold_high = chance(50) ? pick(16, 128) : pick(128, 1024);
    hold = pick(4, random_hold_high);
    random_be_low = chance(40) ? pick(15, 40) : pick(40, 100);
    random_rsp_low = pick(30, 100);
    random_slow_read = pick(1000, 3000);
    random_pause_high = pick(600, 4000);
    commands = pick(300, 600);
    case (pick(0, 2))
      0: span = 40;
      1: span = 300;
      default: span = 3000;
    endcase
    hot = {4'(pick(0, 14)), $urandom} & ~36'hF;
    bound_be_pct = random_be_low;
    bound_r_pct = 60;
    bound_rsp_pct = random_rsp_low;
    bound_latency = random_slow_read + 200;
    bound_hold = random_hold_high;
    random_ports();
    setup_log(log_size, base, age, hold);
    $display("PROGRESS %s: seed %0d: %0d commands over 0x%0h sectors from lba 0x%09h, backend ready from %0d%%, host responses from %0d%%, pauses up to %0d cycles, host reads up to %0d cycles",
             test_name, seed, commands, span, hot, random_be_low, random_rsp_low, random_pause_high,
             random_slow_read + 200);

    // Traffic with the conditions changing underneath
    liveness_on = 1;
    random_phases_on = 1;
    fork
      random_phases();
    join_none
    start = cycle;
    for (int i = 0; i < commands; i++) begin
      int kind;
      kind = pick(0, 99);
      if (kind < 40) begin
        send(make_write(hot + 36'(pick(0, span)), chance(60) ? pick(1, 2) : pick(3, 8)));
      end else if (kind < 43) begin
        overflow_bucket(hot + 36'(16 * pick(0, span / 16)), pick(0, 3));
      end else if (kind < 67) begin
        send(make_read(hot + 36'(pick(0, span)), pick(1, 8)));
      end else if (kind < 69) begin
        int reads;
        reads = pick(20, 160);
        for (int k = 0; k < reads; k++) begin
          send(make_read(chance(50) ? hot + 36'(pick(0, span)) : random_lba(1), 1));
          while (send_queue.size() > 6) begin
            @(posedge clk);
          end
        end
      end else if (kind < 82) begin
        send(make_cfg_read(chance(30) ? REG_TAIL : 8'(pick(0, 15))));
      end else if (kind < 86) begin
        send(make_cfg_write(REG_AGE_LIMIT, random_age(1 << log_size)));
      end else if (kind < 90) begin
        send(make_cfg_write(REG_RUN_HOLD, 64'(pick(4, random_hold_high))));
      end else if (kind < 91) begin
        send(make_cfg_write(REG_LOG_SIZE, 64'(pick(9, 12))));
      end else if (kind < 93) begin
        send(make_cfg_write(REG_CTRL, 0));
        for (int k = pick(0, 3); k > 0; k--) begin
          send(chance(50) ? make_write(hot + 36'(pick(0, span)), 1) : make_read(hot + 36'(pick(0, span)), 1));
        end
        send(make_cfg_write(REG_CTRL, 1));
      end else begin
        send(make_write(random_lba(8), pick(1, 8)));
      end
      while (send_queue.size() > 6) begin
        @(posedge clk);
      end
      if (i % 100 == 99) begin
        $display("PROGRESS %s: seed %0d: %0d commands sent by cycle %0d, %0d sectors not at the backend", test_name, seed,
                 i + 1, cycle, model.held_sectors());
      end
    end
    wait_sent();
    random_phases_on = 0;
    @(posedge clk);
    random_ports();
    backend_paused = 0;
    wait_all(int'(liveness_bound(int'(1 << log_size))));
    $display("PROGRESS %s: seed %0d: traffic answered in %0d cycles, %0d writes, %0d reads, %0d runs", test_name, seed,
             cycle - start, model.stat_writes, model.stat_reads, model.stat_runs);

    // Read back what is held, then drain to idle within the bound
    if (model.newest.size() <= 800) begin
      read_back_all();
    end
    drain(int'(liveness_bound(model.held_sectors())));
    liveness_on = 0;
  endtask

  task automatic test_random();
    string list;
    int seeds[$];
    int seed;
    int value;
    if ($value$plusargs("seeds=%s", list)) begin
      value = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list[i] == ":") begin
          seeds.push_back(value);
          value = 0;
        end else begin
          value = 10 * value + int'(list[i] - "0");
        end
      end
    end else if ($value$plusargs("seed=%d", seed)) begin
      seeds.push_back(seed);
    end else begin
      seeds.push_back(1);
    end
    max_cycles = cycle + 800000 * longint'(seeds.size());
    foreach (seeds[i]) begin
      random_seed(seeds[i]);
      $display("PROGRESS %s: seed %0d done at cycle %0d with %0d errors so far", test_name, seeds[i], cycle, errors);
    end
  endtask

  // Cases decided in the interface specification: a READ against an AXI4 read error, and
  // back-to-back READs against retires in one bank

  // Record every response packet at the port by tag. The host agent stops checking read data
  // once the journal is fatal, and these cases need it checked exactly after the error too.
  bit record_on = 0;
  bit record_in_packet = 0;
  int record_tag = 0;
  int record_headers[int];
  bit [3:0] record_status[int];
  bit [7:0] record_coverage[int];
  longint unsigned record_header_at[int];
  longint unsigned record_end_at[int];
  int record_beats[int];
  logic [255:0] record_data[longint];

  function automatic void record_clear();
    record_headers.delete();
    record_status.delete();
    record_coverage.delete();
    record_header_at.delete();
    record_end_at.delete();
    record_beats.delete();
    record_data.delete();
  endfunction

  always @(posedge clk) begin : record_responses
    if (!rst_n) begin
      record_in_packet = 0;
    end else if (host_rsp_valid === 1'b1 && host_rsp_ready) begin
      if (!record_in_packet) begin
        record_tag = int'(host_rsp_data[31:16]);
        if (record_on) begin
          record_headers[record_tag] = record_headers.exists(record_tag) ? record_headers[record_tag] + 1 : 1;
          record_status[record_tag] = host_rsp_data[3:0];
          record_coverage[record_tag] = host_rsp_data[39:32];
          record_header_at[record_tag] = cycle;
          record_end_at[record_tag] = cycle;
          record_beats[record_tag] = 0;
        end
      end else if (record_on && record_beats.exists(record_tag)) begin
        if (record_beats[record_tag] < 256) begin
          record_data[(longint'(record_tag) << 8) | longint'(record_beats[record_tag])] = host_rsp_data;
        end
        record_beats[record_tag]++;
        record_end_at[record_tag] = cycle;
      end
      record_in_packet = (host_rsp_last !== 1'b1);
    end
  end

  function automatic string record_text(wcj_cmd c);
    int tag;
    tag = int'(c.tag);
    if (!record_headers.exists(tag)) begin
      return "no response";
    end
    return $sformatf("%s with coverage 0x%02h and %0d data beats", status_name(record_status[tag]), record_coverage[tag],
                     record_beats[tag]);
  endfunction

  // Count the recorded data beats of a READ that differ from the data as written
  function automatic int record_wrong_beats(wcj_cmd c);
    int tag;
    int beat;
    int wrong;
    tag = int'(c.tag);
    beat = 0;
    wrong = 0;
    for (int i = 0; i < int'(c.count); i++) begin
      if (record_coverage[tag][i]) begin
        for (int b = 0; b < 16; b++) begin
          longint key;
          key = (longint'(tag) << 8) | longint'(beat);
          if (!record_data.exists(key) || record_data[key] !== payload(c.lba + 36'(i), c.expect_serial[i], b)) begin
            wrong++;
          end
          beat++;
        end
      end
    end
    return wrong + ((record_beats[tag] > beat) ? record_beats[tag] - beat : 0);
  endfunction

  // Check that a command was answered exactly once, with the status given and, unless OK, no data
  function automatic bit expect_answer(string what, wcj_cmd c, bit [3:0] status);
    int tag;
    tag = int'(c.tag);
    if (!record_headers.exists(tag)) begin
      fail($sformatf("%s: %s has no response, expected %s", what, c.name(), status_name(status)));
      return 0;
    end
    if (record_headers[tag] != 1) begin
      fail($sformatf("%s: %s answered %0d times", what, c.name(), record_headers[tag]));
      return 0;
    end
    if (record_status[tag] != status || (status != ST_OK && (record_beats[tag] != 0 || record_coverage[tag] != 0))) begin
      string expected;
      expected = status_name(status);
      if (status != ST_OK) begin
        expected = {expected, " with no data beats"};
      end
      fail($sformatf("%s: %s answered %s, expected %s", what, c.name(), record_text(c), expected));
      return 0;
    end
    return 1;
  endfunction

  // Check a READ answered OK with the coverage given and every beat as written
  function automatic void expect_read(string what, wcj_cmd c, bit [7:0] coverage);
    int wrong;
    if (!expect_answer(what, c, ST_OK)) begin
      return;
    end
    if (record_coverage[int'(c.tag)] != coverage) begin
      fail($sformatf("%s: %s answered %s, expected coverage 0x%02h", what, c.name(), record_text(c), coverage));
      return;
    end
    wrong = record_wrong_beats(c);
    if (wrong != 0 || record_beats[int'(c.tag)] != 16 * $countones(coverage)) begin
      fail($sformatf("%s: %s answered %s, %0d of them not as written", what, c.name(), record_text(c), wrong));
    end
  endfunction

  // Read data that carries an error response reaches the block inverted. The memory returns
  // the correct data with its error, which would hide a READ sent OK with that data.
  bit corrupt_error_beats = 0;

  initial begin : corrupt_option
    if ($test$plusargs("corrupt_error_beats")) begin
      corrupt_error_beats = 1;
    end
  end

  assign axi_rdata = (corrupt_error_beats && axi_rresp !== 2'b00) ? ~memory_rdata : memory_rdata;

  // A READ whose own AXI4 read returns an error, with commands queued behind it and more sent
  // after the error. With lead set, a READ ahead of it has sent its OK header and is still
  // streaming its data to a slow host when the error arrives.
  task automatic read_error(bit lead, int error_beat);
    string what;
    wcj_cmd ahead;
    wcj_cmd target;
    wcj_cmd behind[$];
    wcj_cmd later[$];
    int sent;
    int answered;
    int presented;
    longint unsigned start;
    what = lead ? "read error behind a streaming READ" : "read error on a lone READ";
    $display("PROGRESS %s: %s, error on beat %0d of the READ's data", test_name, what, error_beat);
    latency_min = '{40, 40};
    latency_max = '{60, 60};
    b_latency_min = 40;
    b_latency_max = 60;
    rsp_ready_pct = 100;
    corrupt_error_beats = 1;
    setup_log(12, 40'hB_0000_0000, 20'hF_FFFF, 1024);
    run_cmd(make_write(36'h5_0010, 2));
    run_cmd(make_write(36'h5_0040, 2));
    wait_all(20000);

    // Send the READ ahead and wait for its OK header, so that its data streams to a slow host
    record_clear();
    record_on = 1;
    sent = 0;
    presented = int'(u_axi.r_presented[0]);
    if (lead) begin
      rsp_ready_pct = 10;
      ahead = make_read(36'h5_0010, 2);
      send(ahead);
      sent++;
      start = cycle;
      while (!record_headers.exists(int'(ahead.tag)) && cycle < start + 4000) begin
        @(posedge clk);
      end
    end

    // Queue the target and the commands behind it, with the error armed on the target's data
    r_error_after[0] = presented + (lead ? 32 : 0) + error_beat;
    target = make_read(36'h5_0040, 2);
    send(target);
    behind.push_back(make_write(36'h5_0080, 1));
    behind.push_back(make_read(36'h5_0040, 1));
    behind.push_back(make_cfg_read(REG_ID));
    behind.push_back(make_cfg_write(REG_RUN_HOLD, 64));
    foreach (behind[i]) begin
      send(behind[i]);
    end
    sent += 1 + behind.size();
    wait_all(20000);
    if (!model.fatal) begin
      fail($sformatf("%s: the armed error response was never returned", what));
    end

    // Send more commands once the error has been taken
    tick(2 * FATAL_SLACK);
    later.push_back(make_write(36'h5_00C0, 1));
    later.push_back(make_read(36'h5_0010, 2));
    later.push_back(make_cfg_read(REG_STATUS));
    later.push_back(make_cfg_write(REG_CTRL, 1));
    foreach (later[i]) begin
      send(later[i]);
    end
    sent += later.size();
    wait_all(20000);
    tick(20);
    rsp_ready_pct = 100;

    // Check each response against the specification's outcome
    if (lead) begin
      expect_read(what, ahead, 8'h03);
      if (record_headers.exists(int'(ahead.tag))
          && !(record_header_at[int'(ahead.tag)] < model.fatal_at && record_end_at[int'(ahead.tag)] > model.fatal_at)) begin
        fail($sformatf("%s: the READ ahead sent its header at cycle %0d and its last beat at cycle %0d, not around the error at cycle %0d, so the case was not exercised",
                       what, record_header_at[int'(ahead.tag)], record_end_at[int'(ahead.tag)], model.fatal_at));
      end
    end
    if (expect_answer(what, target, ST_FATAL)) begin
      $display("PROGRESS %s: %s answered FATAL with no data, error at cycle %0d, header at cycle %0d", test_name,
               target.name(), model.fatal_at, record_header_at[int'(target.tag)]);
    end else if (record_headers.exists(int'(target.tag)) && record_status[int'(target.tag)] == ST_OK) begin
      $display("PROGRESS %s: %s sent its OK header at cycle %0d, error at cycle %0d, %0d of %0d data beats not as written",
               test_name, target.name(), record_header_at[int'(target.tag)], model.fatal_at, record_wrong_beats(target),
               record_beats[int'(target.tag)]);
    end
    foreach (behind[i]) begin
      void'(expect_answer($sformatf("%s, command queued behind it", what), behind[i], ST_FATAL));
    end
    foreach (later[i]) begin
      void'(expect_answer($sformatf("%s, command after it", what), later[i], ST_FATAL));
    end
    answered = 0;
    foreach (record_headers[tag]) begin
      answered += record_headers[tag];
    end
    if (answered != sent) begin
      fail($sformatf("%s: %0d response headers for %0d commands", what, answered, sent));
    end
    record_on = 0;
    core_reset(4, null, $sformatf("after the %s", what));
    corrupt_error_beats = $test$plusargs("corrupt_error_beats");
  endtask

  task automatic case_read_error();
    read_error(0, 31);
    read_error(1, 0);
  endtask

  // Every address without a register reads OK with data 0
  task automatic case_unmapped();
    wcj_cmd reads[$];
    int wrong;
    rsp_ready_pct = 50;
    for (int address = 16; address < 256; address++) begin
      reads.push_back(make_cfg_read(8'(address)));
      send(reads[reads.size() - 1]);
    end
    wait_all(20000);
    rsp_ready_pct = 100;
    wrong = 0;
    foreach (reads[i]) begin
      if (!reads[i].done || reads[i].got_status != ST_OK || reads[i].got_data != 0) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("%s answered %s with data 0x%0h, expected OK with data 0 for an address with no register",
                         reads[i].name(), reads[i].done ? status_name(reads[i].got_status) : "nothing",
                         reads[i].got_data));
        end
      end
    end
    $display("PROGRESS %s: %0d CFG_RDs of addresses 0x10 to 0xFF, %0d not answered OK with data 0", test_name,
             reads.size(), wrong);
  endtask

  // CFG_WRs with every bit set outside the register's field, read back against the field widths of the specification
  task automatic fields_check(bit [7:0] address, bit [63:0] data, bit [3:0] status, bit [63:0] expected, string what);
    bit [63:0] value;
    wcj_cmd c;
    c = make_cfg_write(address, data);
    run_cmd(c);
    if (!c.done || c.got_status != status) begin
      fail($sformatf("fields: %s: CFG_WR of 0x%016h answered %s, the specification gives %s", what, data,
                     c.done ? status_name(c.got_status) : "nothing", status_name(status)));
    end
    cfg_read(address, value);
    if (value != expected) begin
      fail($sformatf("fields: %s: CFG_RD after a CFG_WR of 0x%016h gave 0x%016h, the specification gives 0x%016h", what,
                     data, value, expected));
    end
  endtask

  task automatic case_fields();
    if (!model.idle_known || model.enable) begin
      drain(40000);
    end
    fields_check(REG_LOG_BASE, '1, ST_OK, 64'h00FF_FFFF_F000, "LOG_BASE, bits 39:12");
    fields_check(REG_LOG_BASE, 64'hA5A5_0012_3456_7FFF, ST_OK, 64'h0012_3456_7000, "LOG_BASE, bits 39:12");
    fields_check(REG_AGE_LIMIT, '1, ST_OK, 64'hF_FFFF, "AGE_LIMIT, bits 19:0");
    fields_check(REG_AGE_LIMIT, 64'h8000_0000_0010_0123, ST_OK, 64'h123, "AGE_LIMIT, bits 19:0");
    fields_check(REG_RUN_HOLD, '1, ST_OK, 64'hFFFF, "RUN_HOLD, bits 15:0");
    fields_check(REG_RUN_HOLD, 64'h0000_0001_0001_0200, ST_OK, 64'h200, "RUN_HOLD, bits 15:0");
    fields_check(REG_LOG_SIZE, 64'hC, ST_OK, 64'hC, "LOG_SIZE");
    fields_check(REG_LOG_SIZE, 64'h1_0000_000B, ST_BAD_REQUEST, 64'hC, "LOG_SIZE, checked on its whole value");
    fields_check(REG_CTRL, 64'hFFFF_FFFF_FFFF_FFFE, ST_OK, 64'h0, "CTRL, bit 0");
    fields_check(REG_CTRL, '1, ST_OK, 64'h1, "CTRL, bit 0");
    fields_check(REG_CTRL, 64'hFFFF_FFFF_FFFF_FFFE, ST_OK, 64'h0, "CTRL, bit 0");
    $display("PROGRESS %s: 11 CFG_WRs with bits outside their fields, each read back", test_name);
    core_reset(4, null, "after the case fields");
  endtask

  // AGE_LIMIT at its boundary: 37 WRITEs of 8 sectors fill the first 296 sectors of a log of 512, one extent in each
  // segment of 8, under the 384 at which the 75% rule ages TAIL's segment. The first extent is then 296 sectors behind
  // the head, so AGE_LIMIT 296 ages nothing and 295 ages that extent alone, one run.
  task automatic case_age_range();
    int limits[2] = '{296, 295};
    int expected[2] = '{0, 1};
    bit [63:0] runs_before;
    bit [63:0] runs_after;
    foreach (limits[k]) begin
      setup_log(9, 40'h5A_0000_0000, limits[k], 64);
      cfg_read(REG_RUN_COUNT, runs_before);
      for (int i = 0; i < 37; i++) begin
        send(make_write(36'h2_0000_0000 + 36'(k * 4096) + 36'(8 * i), 8));
      end
      wait_all(40000);
      tick(20000);
      cfg_read(REG_RUN_COUNT, runs_after);
      $display("PROGRESS %s: AGE_LIMIT %0d, 296 sectors written to a log of 512, %0d runs in the 20000 cycles after",
               test_name, limits[k], runs_after - runs_before);
      if (runs_after - runs_before != 64'(expected[k])) begin
        fail($sformatf("age range: AGE_LIMIT %0d with the first extent 296 sectors behind the head gave %0d runs, not %0d",
                       limits[k], runs_after - runs_before, expected[k]));
      end
    end
    drain(60000);
  endtask

  // Commands around an AXI4 error, with the status that each must get and, for a CFG_RD, its value
  localparam int FATAL_LOG_SIZE = 12;
  localparam bit [63:0] FATAL_AGE_LIMIT = 64'hF_FFFF;
  localparam bit [63:0] FATAL_RUN_HOLD = 64'd512;

  wcj_cmd fatal_commands[$];
  bit [3:0] fatal_status[$];
  wcj_cmd fatal_reads[$];
  bit [63:0] fatal_values[$];

  function automatic void fatal_expect(wcj_cmd c, bit [3:0] status);
    send(c);
    fatal_commands.push_back(c);
    fatal_status.push_back(status);
  endfunction

  function automatic void fatal_read(bit [7:0] address, bit [63:0] value);
    wcj_cmd c;
    c = make_cfg_read(address);
    fatal_expect(c, ST_FATAL);
    fatal_reads.push_back(c);
    fatal_values.push_back(value);
  endfunction

  // Queue a WRITE, a READ of held sectors, CFG_WRs that must change nothing with CFG_RDs of
  // their registers, and commands with a bad opcode, count or length. The fatal check comes
  // before the register, refusal and LOG_SIZE checks, so those CFG_WRs are FATAL too.
  function automatic void fatal_mix(bit [35:0] lba, int round);
    wcj_cmd c;
    fatal_expect(make_write(lba + 36'h40, 2), ST_FATAL);
    fatal_expect(make_read(lba, 2), ST_FATAL);
    fatal_expect(make_cfg_write(REG_CTRL, 0), ST_FATAL);
    fatal_read(REG_CTRL, 1);
    fatal_expect(make_cfg_write(REG_AGE_LIMIT, 64'h123 + 64'(round)), ST_FATAL);
    fatal_expect(make_cfg_write(REG_RUN_HOLD, 64'd77 + 64'(round)), ST_FATAL);
    fatal_expect(make_cfg_write(REG_LOG_SIZE, 9), ST_FATAL);
    fatal_expect(make_cfg_write(REG_LOG_SIZE, 30), ST_FATAL);
    fatal_expect(make_cfg_write(REG_HEAD, 5), ST_FATAL);
    fatal_expect(framed(4'd9, 1, 1), ST_BAD_REQUEST);
    fatal_expect(framed(OP_READ, 0, 1), ST_BAD_REQUEST);
    fatal_expect(framed(OP_WRITE, 1, 5), ST_FRAMING);
    c = framed(OP_CFG_WR, 1, 2);
    c.data = 0;
    fatal_expect(c, ST_FRAMING);
    fatal_read(REG_CTRL, 1);
    fatal_read(REG_AGE_LIMIT, FATAL_AGE_LIMIT);
    fatal_read(REG_RUN_HOLD, FATAL_RUN_HOLD);
    fatal_read(REG_LOG_SIZE, 64'(FATAL_LOG_SIZE));
    fatal_read(8'h80, 0);
    fatal_read(REG_ID, ID_VALUE);
  endfunction

  // Check every queued command's answer and every CFG_RD's value
  function automatic void fatal_check(string what);
    int wrong;
    wrong = 0;
    foreach (fatal_commands[i]) begin
      if (!expect_answer(what, fatal_commands[i], fatal_status[i])) begin
        wrong++;
      end
    end
    foreach (fatal_reads[i]) begin
      if (fatal_reads[i].done && fatal_reads[i].got_data != fatal_values[i]) begin
        fail($sformatf("%s: %s returned 0x%0h, expected 0x%0h as no CFG_WR answered FATAL takes effect", what,
                       fatal_reads[i].name(), fatal_reads[i].got_data, fatal_values[i]));
        wrong++;
      end
    end
    $display("PROGRESS %s: %s: %0d commands answered, %0d not as the fatal rule gives", test_name, what,
             fatal_commands.size(), wrong);
    fatal_commands.delete();
    fatal_status.delete();
    fatal_reads.delete();
    fatal_values.delete();
  endfunction

  // Wait for the armed error response to be taken at the port
  task automatic wait_fatal(string what, int bound);
    longint unsigned start;
    start = cycle;
    while (!model.fatal && cycle < start + longint'(bound)) begin
      @(posedge clk);
    end
    if (!model.fatal) begin
      fail($sformatf("%s: the armed error response was never returned", what));
    end
  endtask

  // A WRITE whose B response carries SLVERR, with the host holding host_rsp_ready low from before
  // the error until well after it. A CFG_RD's header and a READ's OK header ahead of the WRITE
  // are formed and held by then, so both keep OK and the READ sends all its data as written.
  task automatic fatal_write_error();
    string what;
    wcj_cmd ahead;
    wcj_cmd read;
    longint unsigned beats_before;
    what = "B SLVERR with the responses held";
    $display("PROGRESS %s: %s", test_name, what);
    latency_min = '{40, 40};
    latency_max = '{60, 60};
    b_latency_min = 40;
    b_latency_max = 60;
    rsp_ready_pct = 100;
    setup_log(FATAL_LOG_SIZE, 40'hC_0000_0000, int'(FATAL_AGE_LIMIT), int'(FATAL_RUN_HOLD));
    run_cmd(make_write(36'h6_0010, 2));
    wait_all(20000);
    record_clear();
    record_on = 1;

    // Hold the responses and let the two ahead form theirs
    rsp_ready_pct = 0;
    tick(2);
    beats_before = rsp_beats;
    ahead = make_cfg_read(REG_AGE_LIMIT);
    read = make_read(36'h6_0010, 2);
    send(ahead);
    send(read);
    tick(400);
    if (host_rsp_valid !== 1'b1 || host_rsp_data[31:16] !== ahead.tag) begin
      fail($sformatf("%s: the case was not set up: the response of %s is not offered 400 cycles after it was sent", what,
                     ahead.name()));
    end

    // Send the WRITE with its error armed and the mix behind it, then more once the error is taken
    b_error_after = int'(u_axi.b_scheduled);
    fatal_expect(make_write(36'h6_0100, 1), ST_FATAL);
    fatal_mix(36'h6_0010, 0);
    wait_fatal(what, 4000);
    tick(2 * FATAL_SLACK);
    fatal_mix(36'h6_0010, 1);
    tick(300);
    if (rsp_beats != beats_before) begin
      fail($sformatf("%s: the case was not set up: the host took %0d response beats while it held them", what,
                     rsp_beats - beats_before));
    end

    // Take the responses and check each
    rsp_ready_pct = 100;
    wait_all(20000);
    if (expect_answer(what, ahead, ST_OK) && ahead.got_data != FATAL_AGE_LIMIT) begin
      fail($sformatf("%s: %s returned 0x%0h, expected 0x%0h", what, ahead.name(), ahead.got_data, FATAL_AGE_LIMIT));
    end
    expect_read(what, read, 8'h03);
    fatal_check(what);
    record_on = 0;
    core_reset(4, null, $sformatf("after the %s", what));
  endtask

  // A READ whose AXI4 read returns SLVERR on its first beat, with the mix queued behind it and
  // sent again after the error, while the host takes every response at once
  task automatic fatal_read_error();
    string what;
    what = "R SLVERR with the responses taken";
    $display("PROGRESS %s: %s", test_name, what);
    latency_min = '{40, 40};
    latency_max = '{60, 60};
    b_latency_min = 40;
    b_latency_max = 60;
    rsp_ready_pct = 100;
    corrupt_error_beats = 1;
    setup_log(FATAL_LOG_SIZE, 40'hC_1000_0000, int'(FATAL_AGE_LIMIT), int'(FATAL_RUN_HOLD));
    run_cmd(make_write(36'h6_0210, 2));
    run_cmd(make_write(36'h6_0240, 1));
    wait_all(20000);
    record_clear();
    record_on = 1;
    r_error_after[0] = int'(u_axi.r_presented[0]);
    fatal_expect(make_read(36'h6_0240, 1), ST_FATAL);
    fatal_mix(36'h6_0210, 0);
    wait_fatal(what, 4000);
    wait_all(20000);
    tick(2 * FATAL_SLACK);
    fatal_mix(36'h6_0210, 1);
    wait_all(20000);
    fatal_check(what);
    record_on = 0;
    core_reset(4, null, $sformatf("after the %s", what));
    corrupt_error_beats = $test$plusargs("corrupt_error_beats");
  endtask

  task automatic case_fatal();
    fatal_write_error();
    fatal_read_error();
  endtask

  // A WRITE in the flood is answered within 300 cycles of being queued: two one-beat READs
  // ahead of it (each held at most 16 cycles by the read engine's four slots), its 17 beats,
  // 16 cycles for a place in the bank queue behind four lookups, 40 to stage and issue the
  // burst, the bench's B latency of at most 150 and 8 for the commit and the response.
  localparam int FLOOD_INTERVAL = 2000;
  localparam int FLOOD_INTERVALS = 10;
  localparam int FLOOD_PRELOAD = 48;
  localparam int FLOOD_WRITE_BOUND = 300;

  // While sectors wait, the backend takes a beat at least every 6,500 cycles: the bench's
  // margin on the scanner's 3,600-cycle age check, 9P + 12 for the release at RUN_HOLD 64,
  // the AXI4 read latency of at most 150 and the first sector's beats at the slow backend.
  localparam int FLOOD_DESTAGE_GAP = SWEEP_CYCLES + 500;

  // A retire's wait in the bank is not seen at the ports, so this case checks what follows
  // from it: WRITEs keep their bound, TAIL moves and runs keep reaching the backend.
  task automatic case_read_flood();
    wcj_cmd writes[$];
    wcj_cmd reads[$];
    wcj_cmd tails[$];
    longint unsigned queued_at[$];
    longint unsigned start;
    longint unsigned reads_before;
    longint unsigned be_before;
    longint unsigned quiet_since;
    int longest_quiet;
    int slowest;
    int flood_reads;
    int flood_runs;
    int runs_before;
    int advances;
    latency_min = '{100, 100};
    latency_max = '{150, 150};
    b_latency_min = 100;
    b_latency_max = 150;
    rsp_ready_pct = 100;
    be_ready_pct = 100;
    setup_log(10, 40'hB_4000_0000, 20'hF_FFFF, 64);

    // Hold 384 sectors in bank 0, one extent in each of 48 sets, in log order
    $display("PROGRESS %s: %0d extents of 8 sectors held in bank 0", test_name, FLOOD_PRELOAD);
    for (int i = 0; i < FLOOD_PRELOAD; i++) begin
      send(make_write(36'h1_0000 + 36'(32 * i), 8));
      while (send_queue.size() > 4) begin
        @(posedge clk);
      end
    end
    wait_all(40000);

    // Age everything, with a slow backend so that runs retire all through the flood
    be_ready_pct = 40;
    cfg_write(REG_AGE_LIMIT, 0, ST_OK);
    $display("PROGRESS %s: one-beat READs to bank 0 every cycle for %0d cycles, a WRITE every %0d", test_name,
             FLOOD_INTERVAL * FLOOD_INTERVALS, FLOOD_INTERVAL);
    record_clear();
    record_on = 1;
    reads_before = model.stat_reads;
    runs_before = int'(model.runs);
    be_before = be_beats;
    longest_quiet = 0;
    start = cycle;
    quiet_since = start;
    for (int k = 0; k < FLOOD_INTERVALS; k++) begin
      wcj_cmd write;
      wcj_cmd read;
      wcj_cmd tail;
      bit [35:0] lba;

      // Write a fresh sector or rewrite a held one, read it back, and read TAIL
      lba = (k % 2 == 0) ? 36'h3_0000 + 36'(64 * k) : 36'h1_0000 + 36'(32 * ((7 * k) % FLOOD_PRELOAD)) + 36'd3;
      write = make_write(lba, 1);
      read = make_read(lba, 1);
      tail = make_cfg_read(REG_TAIL);
      queued_at.push_back(cycle);
      send(write);
      send(read);
      send(tail);
      writes.push_back(write);
      reads.push_back(read);
      tails.push_back(tail);
      while (cycle < start + longint'(FLOOD_INTERVAL * (k + 1))) begin
        while (send_queue.size() < 2) begin
          send(make_read(36'h9_0000_0000 + 36'(32 * pick(0, 255)) + 36'(pick(0, 15)), 1));
        end
        @(posedge clk);

        // Time the longest stretch without a backend beat while sectors wait for destage
        if (be_beats != be_before || model.held_sectors() == 0) begin
          be_before = be_beats;
          quiet_since = cycle;
        end else if (int'(cycle - quiet_since) > longest_quiet) begin
          longest_quiet = int'(cycle - quiet_since);
          if (longest_quiet == FLOOD_DESTAGE_GAP + 1) begin
            fail($sformatf("read flood: no backend beat for %0d cycles while %0d sectors wait for destage",
                           FLOOD_DESTAGE_GAP, model.held_sectors()));
          end
        end
      end
      $display("PROGRESS %s: flood %0d of %0d cycles, %0d READs, %0d runs at the backend, %0d sectors held", test_name,
               cycle - start, FLOOD_INTERVAL * FLOOD_INTERVALS, model.stat_reads - reads_before,
               int'(model.runs) - runs_before, model.held_sectors());
    end
    flood_reads = int'(model.stat_reads - reads_before);
    flood_runs = int'(model.runs) - runs_before;
    wait_all(20000);

    // Check each WRITE, the READ behind it, the runs and the tail
    slowest = 0;
    foreach (writes[i]) begin
      int took;
      if (!expect_answer("read flood", writes[i], ST_OK)) begin
        continue;
      end
      took = int'(record_header_at[int'(writes[i].tag)] - queued_at[i]);
      slowest = (took > slowest) ? took : slowest;
      if (took > FLOOD_WRITE_BOUND) begin
        fail($sformatf("read flood: %s answered %0d cycles after it was queued, bound %0d", writes[i].name(), took,
                       FLOOD_WRITE_BOUND));
      end
      if (reads[i].expect_serial[0] != writes[i].serial) begin
        fail($sformatf("read flood: the model expects serial %0d for %s behind %s", reads[i].expect_serial[0],
                       reads[i].name(), writes[i].name()));
      end
      expect_read("read flood, READ behind a WRITE", reads[i], 8'h01);
    end
    advances = 0;
    foreach (tails[i]) begin
      void'(expect_answer("read flood", tails[i], ST_OK));
      if (i > 0 && tails[i].got_data != tails[i - 1].got_data) begin
        advances++;
      end
    end
    $display("PROGRESS %s: TAIL read 0x%0h at the flood's start and 0x%0h at its end, moved in %0d of %0d intervals",
             test_name, tails[0].got_data, tails[tails.size() - 1].got_data, advances, tails.size() - 1);
    if (advances == 0) begin
      fail($sformatf("read flood: TAIL stayed at 0x%0h through %0d cycles of READs while runs retired", tails[0].got_data,
                     FLOOD_INTERVAL * FLOOD_INTERVALS));
    end
    if (flood_runs == 0) begin
      fail("read flood: no run reached the backend during the flood, so the case was not exercised");
    end
    $display("PROGRESS %s: %0d READs in %0d cycles, %0d runs at the backend, slowest WRITE %0d cycles, longest backend pause with sectors held %0d cycles",
             test_name, flood_reads, FLOOD_INTERVAL * FLOOD_INTERVALS, flood_runs, slowest, longest_quiet);
    record_on = 0;
    be_ready_pct = 100;
    drain(60000);
  endtask

  // Each case starts from a core reset and reports its own verdict
  task automatic run_case(string name);
    int errors_before;
    errors_before = errors;
    $display("PROGRESS %s: case %s", test_name, name);
    case (name)
      "error": case_read_error();
      "flood": case_read_flood();
      "unmapped": case_unmapped();
      "fields": case_fields();
      "age_range": case_age_range();
      "fatal": case_fatal();
      default: fail($sformatf("unknown case %s", name));
    endcase
    if (errors == errors_before) begin
      $display("CASE %s PASS", name);
    end else begin
      $display("CASE %s FAIL: %0d errors", name, errors - errors_before);
    end
    if (model.fatal || !model.idle_known) begin
      core_reset(4, null, $sformatf("after the case %s", name));
    end
  endtask

  // Call run_case from one place, since the simulator copies the whole case list into each call
  task automatic test_cases();
    string only;
    string names[$];
    error_limit = 200;
    if ($value$plusargs("case=%s", only)) begin
      names.push_back(only);
    end else begin
      names = '{"error", "flood", "unmapped", "fields", "age_range", "fatal"};
    end
    foreach (names[i]) begin
      run_case(names[i]);
    end
  endtask

  // Run selection

  // Each test runs in a process of its own, started when the count of started tests changes
  localparam string TEST_NAMES[17] = '{"workload", "index", "rewrite", "throttle", "disable", "mbist", "reset", "stress",
                                       "review", "window", "log", "hazard", "tail", "random", "cases", "mbist_race",
                                       "mbist_end"};

  int test_started = 0;
  bit test_done = 0;

  initial begin : run_workload
    forever begin
      @(test_started);
      if (test_name == "workload") begin
        test_workload();
        test_done = 1;
      end
    end
  end

  initial begin : run_index
    forever begin
      @(test_started);
      if (test_name == "index") begin
        test_index();
        test_done = 1;
      end
    end
  end

  initial begin : run_rewrite
    forever begin
      @(test_started);
      if (test_name == "rewrite") begin
        test_rewrite();
        test_done = 1;
      end
    end
  end

  initial begin : run_throttle
    forever begin
      @(test_started);
      if (test_name == "throttle") begin
        test_throttle();
        test_done = 1;
      end
    end
  end

  initial begin : run_disable
    forever begin
      @(test_started);
      if (test_name == "disable") begin
        test_disable();
        test_done = 1;
      end
    end
  end

  initial begin : run_mbist
    forever begin
      @(test_started);
      if (test_name == "mbist") begin
        test_mbist();
        test_done = 1;
      end
    end
  end

  initial begin : run_reset
    forever begin
      @(test_started);
      if (test_name == "reset") begin
        test_reset();
        test_done = 1;
      end
    end
  end

  initial begin : run_stress
    forever begin
      @(test_started);
      if (test_name == "stress") begin
        test_stress();
        test_done = 1;
      end
    end
  end

  initial begin : run_review
    forever begin
      @(test_started);
      if (test_name == "review") begin
        test_review();
        test_done = 1;
      end
    end
  end

  initial begin : run_window
    forever begin
      @(test_started);
      if (test_name == "window") begin
        test_window();
        test_done = 1;
      end
    end
  end

  initial begin : run_log
    forever begin
      @(test_started);
      if (test_name == "log") begin
        test_log();
        test_done = 1;
      end
    end
  end

  initial begin : run_hazard
    forever begin
      @(test_started);
      if (test_name == "hazard") begin
        test_hazard();
        test_done = 1;
      end
    end
  end

  initial begin : run_tail
    forever begin
      @(test_started);
      if (test_name == "tail") begin
        test_tail();
        test_done = 1;
      end
    end
  end

  initial begin : run_random
    forever begin
      @(test_started);
      if (test_name == "random") begin
        test_random();
        test_done = 1;
      end
    end
  end

  initial begin : run_cases
    forever begin
      @(test_started);
      if (test_name == "cases") begin
        test_cases();
        test_done = 1;
      end
    end
  end

  initial begin : run_mbist_race
    forever begin
      @(test_started);
      if (test_name == "mbist_race") begin
        test_mbist_race();
        test_done = 1;
      end
    end
  end

  initial begin : run_mbist_end
    forever begin
      @(test_started);
      if (test_name == "mbist_end") begin
        test_mbist_end();
        test_done = 1;
      end
    end
  end

  // Watchdog budget of one test, in cycles
  function automatic longint unsigned test_cycles(string name);
    case (name)
      "workload": return 80000;
      "mbist": return 700000;
      "log": return 400000;
      "review": return 600000;
      "tail": return 400000;
      default: return 150000;
    endcase
  endfunction

  // Prepare the next test of a list: a core reset clears the journal and the model, and every
  // knob goes back to its start. The TAP keeps its state. The stall watch restarts, since a test
  // of the TAP alone can leave the ports quiet for longer than its limit.
  task automatic next_test();
    core_reset(4, null, "before the next test");
    last_activity = cycle;
    host_gap_pct = 0;
    rsp_ready_pct = 100;
    host_pause_beat = -1;
    aw_ready_pct = 100;
    w_ready_pct = 100;
    ar_ready_pct = 100;
    r_gap_pct = 0;
    b_gap_pct = 0;
    latency_min = '{100, 100};
    latency_max = '{150, 150};
    b_latency_min = 100;
    b_latency_max = 150;
    be_ready_pct = 100;
    be_release = 0;
    be_release_armed = 0;
    liveness_on = 0;
    backend_paused = 0;
    guard_on = 0;
    watch_ar_on = 0;
    abort_watch = 0;
    bound_be_pct = 100;
    bound_r_pct = 100;
    bound_rsp_pct = 100;
    bound_latency = 150;
    bound_hold = 1024;
    stall_limit = 30000;
  endtask

  initial begin : main
    int seed;
    string list;
    string tests[$];
    bit known;
    bit fixed_watchdog;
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
    test_done = 0;

    // Take the tests of +test, a list separated by commas, run one after another
    if (!$value$plusargs("test=%s", list)) begin
      list = "workload";
    end
    tests.push_back("");
    for (int i = 0; i < list.len(); i++) begin
      if (list[i] == ",") begin
        tests.push_back("");
      end else begin
        tests[tests.size() - 1] = {tests[tests.size() - 1], list.substr(i, i)};
      end
    end
    test_name = tests[0];
    known = 1;
    foreach (tests[i]) begin
      if (!(tests[i] inside {TEST_NAMES})) begin
        fail($sformatf("unknown test %s", tests[i]));
        known = 0;
      end
    end
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    max_cycles = test_cycles(tests[0]);
    fixed_watchdog = $value$plusargs("max_cycles=%d", max_cycles);
    if (fixed_watchdog) begin
      $display("PROGRESS %s: watchdog at %0d cycles", test_name, max_cycles);
    end
    $display("PROGRESS %s: start, clock period %0.4f ns", test_name, period_ns);

    power_on();
    for (int i = 0; i < tests.size() && known; i++) begin
      if (i > 0) begin
        test_name = tests[i];
        $display("PROGRESS %s: start, test %0d of %0d", test_name, i + 1, tests.size());
        next_test();
        if (!fixed_watchdog) begin
          max_cycles = cycle + test_cycles(test_name);
        end
      end
      test_done = 0;
      test_started++;
      wait (test_done);
      wait_all(20000);
    end
    $display("PROGRESS %s: %0d commands, %0d command beats, %0d response beats, %0d backend beats, %0d cycles", list,
             next_tag, cmd_beats, rsp_beats, be_beats, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, list);
    end
    $finish;
  end

endmodule
