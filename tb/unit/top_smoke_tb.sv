// Journal top-level smoke bench

module top_smoke_tb;
  import wcj_pkg::*;

  localparam realtime CLK_PERIOD = 0.9009ns;
  localparam int WATCHDOG_CYCLES = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic host_cmd_valid = 1'b0;
  logic host_cmd_ready;
  logic [255:0] host_cmd_data = '0;
  logic host_cmd_last = 1'b0;
  logic host_rsp_valid;
  logic host_rsp_ready = 1'b0;
  logic [255:0] host_rsp_data;
  logic host_rsp_last;

  logic axi_awvalid;
  logic axi_awready = 1'b0;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic axi_wvalid;
  logic axi_wready = 1'b0;
  logic [255:0] axi_wdata;
  logic axi_wlast;
  logic axi_bvalid = 1'b0;
  logic axi_bready;
  logic [1:0] axi_bresp = 2'b00;
  logic axi_arvalid;
  logic axi_arready = 1'b0;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_arid;
  logic axi_rvalid = 1'b0;
  logic axi_rready;
  logic [255:0] axi_rdata = '0;
  logic axi_rlast = 1'b0;
  logic [1:0] axi_rresp = 2'b00;
  logic axi_rid = 1'b0;

  logic be_valid;
  logic be_ready = 1'b0;
  logic [255:0] be_data;
  logic be_last;

  logic tdo;
  logic [15:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;

  wcj_top #(
    .WINDOW_DEPTH(64)
  ) dut (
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
    .tck(1'b0),
    .trst_n(1'b0),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  int errors = 0;
  longint cycle = 0;
  int stall_percent = 0;
  int axi_latency = 40;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input logic ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 20) begin
        $display("top_smoke_tb: ERROR %s at cycle %0d", what, cycle);
      end
    end
  endtask

  // Name the sector, beat and version in every beat
  function automatic logic [255:0] beat_of(input longint lba, input int beat, input int version);
    return {8{32'(lba) ^ (32'(version) << 16) ^ (32'(beat) << 12) ^ 32'h5A00_0000}};
  endfunction

  // Keep the newest version of every sector written
  int version_of [longint];
  int next_version = 1;

  // Drive the host command stream
  typedef struct {
    logic [255:0] data;
    logic last;
  } beat_t;

  beat_t cmd_queue [$];
  longint beats_accepted = 0;
  longint last_accept = 0;

  always @(posedge clk) begin
    if (host_cmd_valid && host_cmd_ready) begin
      void'(cmd_queue.pop_front());
      beats_accepted <= beats_accepted + 1;
      last_accept <= cycle;
    end
    if (host_cmd_valid && !host_cmd_ready) begin
      host_cmd_valid <= 1'b1;
    end else if (cmd_queue.size() != 0 && $urandom_range(99) >= stall_percent) begin
      host_cmd_valid <= 1'b1;
      host_cmd_data <= cmd_queue[0].data;
      host_cmd_last <= cmd_queue[0].last;
    end else begin
      host_cmd_valid <= 1'b0;
    end
  end

  // Check responses in command order
  typedef struct {
    logic [15:0] tag;
    logic [3:0] opcode;
    logic [3:0] status;
    logic check_cov;
    logic [7:0] cov;
    logic check_value;
    logic [63:0] value;
    logic [255:0] beats [$];
    longint lba;
    int versions [8];
  } expect_t;

  expect_t expect_queue [$];
  logic [255:0] rsp_beats [$];
  int responses = 0;
  logic [63:0] last_value;

  always @(posedge clk) begin
    host_rsp_ready <= $urandom_range(99) >= stall_percent;
    if (host_rsp_valid && host_rsp_ready) begin
      rsp_beats.push_back(host_rsp_data);
      if (host_rsp_last) begin
        check_response();
        rsp_beats.delete();
      end
    end
  end

  task automatic check_response();
    expect_t e;
    logic [255:0] header;
    header = rsp_beats[0];
    if (expect_queue.size() == 0) begin
      check(1'b0, "response with nothing expected");
      return;
    end
    e = expect_queue.pop_front();
    responses++;
    last_value = header[255:192];
    check(header[31:16] == e.tag, $sformatf("tag %h, expected %h", header[31:16], e.tag));
    check(header[7:4] == e.opcode, $sformatf("tag %h opcode %h", e.tag, header[7:4]));
    check(header[3:0] == e.status, $sformatf("tag %h status %0d, expected %0d", e.tag, header[3:0], e.status));
    if (e.check_cov) begin
      check(header[39:32] == e.cov, $sformatf("tag %h coverage %b, expected %b", e.tag, header[39:32], e.cov));
    end else if (e.opcode == OP_READ) begin
      // Destage may have taken any sector, so check the data that is covered
      for (int s = 0; s < 8; s++) begin
        if (header[32+s]) begin
          check(e.versions[s] != 0, $sformatf("tag %h covers sector %0d never written", e.tag, s));
          for (int k = 0; k < 16; k++) begin
            e.beats.push_back(beat_of(e.lba + s, k, e.versions[s]));
          end
        end
      end
    end
    if (e.check_value) begin
      check(header[255:192] == e.value, $sformatf("tag %h value %h, expected %h", e.tag, header[255:192], e.value));
    end
    check(rsp_beats.size() == e.beats.size() + 1, $sformatf("tag %h length %0d, expected %0d", e.tag, rsp_beats.size(), e.beats.size() + 1));
    for (int i = 0; i < e.beats.size() && i + 1 < rsp_beats.size(); i++) begin
      check(rsp_beats[i+1] == e.beats[i], $sformatf("tag %h data beat %0d", e.tag, i));
    end
  endtask

  // Build commands
  int next_tag = 1;

  function automatic logic [255:0] header_of(input logic [3:0] opcode, input int tag, input int count, input longint lba);
    logic [255:0] h;
    h = '0;
    h[3:0] = opcode;
    h[31:16] = 16'(tag);
    h[35:32] = 4'(count);
    h[99:64] = 36'(lba);
    return h;
  endfunction

  task automatic expect_plain(input int tag, input logic [3:0] opcode, input logic [3:0] status);
    expect_t e;
    e.tag = 16'(tag);
    e.opcode = opcode;
    e.status = status;
    e.check_cov = 1'b0;
    e.cov = '0;
    e.check_value = 1'b0;
    e.value = '0;
    expect_queue.push_back(e);
  endtask

  // Send a write of count sectors, expecting status
  task automatic write_cmd(input longint lba, input int count, input logic [3:0] status);
    int tag;
    int version;
    beat_t b;
    tag = next_tag++;
    version = next_version++;
    b.data = header_of(OP_WRITE, tag, count, lba);
    b.last = 1'b0;
    cmd_queue.push_back(b);
    for (int s = 0; s < count; s++) begin
      for (int k = 0; k < 16; k++) begin
        b.data = beat_of(lba + s, k, version);
        b.last = s == count - 1 && k == 15;
        cmd_queue.push_back(b);
      end
      if (status == ST_OK) begin
        version_of[lba + s] = version;
      end
    end
    expect_plain(tag, OP_WRITE, status);
  endtask

  // Send a read and expect the newest data of the covered sectors. With
  // check_cov clear any coverage is taken, since destage may have run.
  task automatic read_cmd(input longint lba, input int count, input logic [7:0] cov, input logic [3:0] status,
                          input logic check_cov = 1'b1);
    int tag;
    beat_t b;
    expect_t e;
    tag = next_tag++;
    b.data = header_of(OP_READ, tag, count, lba);
    b.last = 1'b1;
    cmd_queue.push_back(b);
    e.tag = 16'(tag);
    e.opcode = OP_READ;
    e.status = status;
    e.check_cov = check_cov;
    e.cov = cov;
    e.check_value = 1'b0;
    e.value = '0;
    e.lba = lba;
    for (int s = 0; s < 8; s++) begin
      e.versions[s] = s < count && version_of.exists(lba + s) ? version_of[lba + s] : 0;
    end
    for (int s = 0; s < count; s++) begin
      if (check_cov && cov[s]) begin
        for (int k = 0; k < 16; k++) begin
          e.beats.push_back(beat_of(lba + s, k, version_of[lba + s]));
        end
      end
    end
    expect_queue.push_back(e);
  endtask

  task automatic cfg_cmd(input logic write, input logic [7:0] addr, input logic [63:0] value,
                         input logic [3:0] status, input logic check_value, input logic [63:0] expected);
    int tag;
    beat_t b;
    expect_t e;
    tag = next_tag++;
    b.data = header_of(write ? OP_CFG_WR : OP_CFG_RD, tag, 0, 0);
    b.data[135:128] = addr;
    b.data[255:192] = value;
    b.last = 1'b1;
    cmd_queue.push_back(b);
    e.tag = 16'(tag);
    e.opcode = write ? OP_CFG_WR : OP_CFG_RD;
    e.status = status;
    e.check_cov = 1'b0;
    e.cov = '0;
    e.check_value = check_value;
    e.value = expected;
    expect_queue.push_back(e);
  endtask

  task automatic raw_cmd(input logic [255:0] header, input int length, input logic [3:0] status);
    beat_t b;
    for (int i = 0; i < length; i++) begin
      b.data = i == 0 ? header : beat_of(0, i, 0);
      b.last = i == length - 1;
      cmd_queue.push_back(b);
    end
    expect_plain(int'(header[31:16]), header[3:0], status);
  endtask

  task automatic wait_responses(input string what);
    longint start;
    start = cycle;
    while ((expect_queue.size() != 0 || cmd_queue.size() != 0) && cycle - start < 100000) begin
      @(posedge clk);
    end
    check(expect_queue.size() == 0, $sformatf("%s: %0d responses missing", what, expect_queue.size()));
    $display("top_smoke_tb: %s done, %0d responses, %0d errors, cycle %0d", what, responses, errors, cycle);
  endtask

  // Poll STATUS until the journal is idle
  task automatic wait_idle(input string what);
    longint start;
    logic idle;
    start = cycle;
    idle = 1'b0;
    while (!idle && cycle - start < 200000) begin
      cfg_cmd(1'b0, REG_STATUS, '0, ST_OK, 1'b0, '0);
      wait_responses("status poll");
      idle = last_value[0];
      repeat (500) @(posedge clk);
    end
    check(idle, $sformatf("%s: journal not idle", what));
    $display("top_smoke_tb: %s idle at cycle %0d", what, cycle);
  endtask

  // Model the AXI4 memory, one beat of 32 bytes per entry
  logic [255:0] memory [longint];

  typedef struct {
    longint addr;
    int beats;
    logic id;
    longint due;
  } burst_t;

  burst_t aw_queue [$];
  logic [255:0] w_queue [$];
  logic w_last_queue [$];
  longint b_due [$];
  logic [1:0] b_resp_queue [$];
  logic fail_next_b = 1'b0;
  burst_t ar_queue [$];
  int r_beat = 0;
  int bursts_written = 0;

  always @(posedge clk) begin
    axi_awready <= $urandom_range(99) >= stall_percent;
    axi_wready <= $urandom_range(99) >= stall_percent;
    axi_arready <= $urandom_range(99) >= stall_percent;
    if (axi_awvalid && axi_awready) begin
      burst_t a;
      a.addr = longint'(axi_awaddr);
      a.beats = int'(axi_awlen) + 1;
      a.id = 1'b0;
      a.due = 0;
      check(axi_awaddr[8:0] == 9'd0, "AW address not sector aligned");
      check(axi_awlen <= 8'd127, "AW length above 127");
      check(int'(axi_awaddr[11:0]) + (int'(axi_awlen) + 1) * 32 <= 4096, "AW crosses 4 KB");
      aw_queue.push_back(a);
    end
    if (axi_wvalid && axi_wready) begin
      w_queue.push_back(axi_wdata);
      w_last_queue.push_back(axi_wlast);
    end
    // Write each burst once its address and all its beats are in
    if (aw_queue.size() != 0 && w_queue.size() >= aw_queue[0].beats) begin
      for (int i = 0; i < aw_queue[0].beats; i++) begin
        memory[(aw_queue[0].addr >> 5) + i] = w_queue.pop_front();
        check(w_last_queue.pop_front() == (i == aw_queue[0].beats - 1), "W last misplaced");
      end
      void'(aw_queue.pop_front());
      b_due.push_back(cycle + axi_latency + longint'($urandom_range(20)));
      b_resp_queue.push_back(fail_next_b ? 2'b10 : 2'b00);
      fail_next_b = 1'b0;
      bursts_written++;
    end
    if (axi_bvalid && axi_bready) begin
      void'(b_due.pop_front());
      void'(b_resp_queue.pop_front());
    end
    axi_bvalid <= rst_n && b_due.size() != 0 && b_due[0] <= cycle;
    axi_bresp <= b_resp_queue.size() != 0 ? b_resp_queue[0] : 2'b00;
  end

  always @(posedge clk) begin
    if (axi_arvalid && axi_arready) begin
      burst_t a;
      a.addr = longint'(axi_araddr);
      a.beats = int'(axi_arlen) + 1;
      a.id = axi_arid;
      a.due = cycle + axi_latency + longint'($urandom_range(20));
      check(axi_arlen == 8'd15, "AR length not one sector");
      ar_queue.push_back(a);
    end
    if (axi_rvalid && axi_rready) begin
      r_beat = r_beat + 1;
      if (axi_rlast) begin
        void'(ar_queue.pop_front());
        r_beat = 0;
      end
    end
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
    end else if (axi_rvalid && !axi_rready) begin
      axi_rvalid <= 1'b1;
    end else if (ar_queue.size() != 0 && ar_queue[0].due <= cycle && $urandom_range(99) >= stall_percent) begin
      longint key;
      key = (ar_queue[0].addr >> 5) + longint'(r_beat);
      axi_rvalid <= 1'b1;
      axi_rdata <= memory.exists(key) ? memory[key] : '0;
      axi_rlast <= r_beat == ar_queue[0].beats - 1;
      axi_rid <= ar_queue[0].id;
    end else begin
      axi_rvalid <= 1'b0;
    end
  end

  // Take backend runs
  logic [255:0] backend [longint];
  logic run_open = 1'b0;
  longint run_lba;
  int run_count;
  int run_beat;
  int runs = 0;

  always @(posedge clk) begin
    be_ready <= $urandom_range(99) >= stall_percent;
    if (be_valid && be_ready) begin
      if (!run_open) begin
        run_lba = longint'(be_data[35:0]);
        run_count = int'(be_data[69:64]);
        run_beat = 0;
        run_open = 1'b1;
        check(run_count >= 1 && run_count <= 32, "run count out of range");
        check(!be_last, "run without data");
      end else begin
        backend[run_lba * 16 + longint'(run_beat)] = be_data;
        run_beat++;
        check(be_last == (run_beat == run_count * 16), "backend last misplaced");
        if (be_last) begin
          run_open = 1'b0;
          runs++;
        end
      end
    end
  end

  // Compare the backend with the reference for every sector written
  task automatic check_backend(input string what);
    int sectors;
    int bad;
    sectors = 0;
    bad = 0;
    foreach (version_of[lba]) begin
      for (int k = 0; k < 16; k++) begin
        if (!backend.exists(lba * 16 + k) || backend[lba * 16 + k] != beat_of(lba, k, version_of[lba])) begin
          bad++;
        end
      end
      sectors++;
    end
    check(bad == 0, $sformatf("%s: %0d backend beats differ", what, bad));
    $display("top_smoke_tb: %s: %0d sectors compared with the backend, %0d runs", what, sectors, runs);
  endtask

  // Pull rst_n in the middle of a cycle, check the handshakes fall at once,
  // and drop everything in flight on the bench side as well
  task automatic core_reset(input string what);
    #(CLK_PERIOD / 3);
    rst_n = 1'b0;
    #(CLK_PERIOD / 10);
    check(!host_cmd_ready && !host_rsp_valid && !axi_awvalid && !axi_wvalid && !axi_bready
          && !axi_arvalid && !axi_rready && !be_valid, $sformatf("%s: handshake high after rst_n fell", what));
    cmd_queue.delete();
    expect_queue.delete();
    rsp_beats.delete();
    aw_queue.delete();
    w_queue.delete();
    w_last_queue.delete();
    b_due.delete();
    b_resp_queue.delete();
    ar_queue.delete();
    r_beat = 0;
    run_open = 1'b0;
    version_of.delete();
    host_cmd_valid = 1'b0;
    repeat (10) begin
      @(posedge clk);
      check(!host_cmd_ready && !host_rsp_valid && !axi_awvalid && !axi_wvalid && !axi_bready
            && !axi_arvalid && !axi_rready && !be_valid, $sformatf("%s: handshake high in reset", what));
    end
    rst_n = 1'b1;
    $display("top_smoke_tb: %s released at cycle %0d", what, cycle);
  endtask

  // Stop a hung run
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("top_smoke_tb: watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

  logic [7:0] full8 = 8'hFF;
  longint burst_start;
  longint burst_beats;

  initial begin
    if ($value$plusargs("stall=%d", stall_percent)) begin
      $display("top_smoke_tb: stalls on %0d%% of cycles", stall_percent);
    end
    if ($value$plusargs("latency=%d", axi_latency)) begin
      $display("top_smoke_tb: AXI4 latency %0d to %0d cycles", axi_latency, axi_latency + 20);
    end
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    check(!host_cmd_ready && !axi_awvalid && !axi_arvalid && !be_valid && !host_rsp_valid, "handshake high in reset");
    while (!host_cmd_ready) begin
      @(posedge clk);
      check(!axi_rready || host_cmd_ready, "rready before the ports open");
    end
    $display("top_smoke_tb: ports open at cycle %0d", cycle);

    // Identify and enable
    cfg_cmd(1'b0, REG_ID, '0, ST_OK, 1'b1, 64'h0000_0000_5743_4A01);
    cfg_cmd(1'b0, REG_LOG_SIZE, '0, ST_OK, 1'b1, 64'd20);
    cfg_cmd(1'b1, REG_CTRL, 64'd1, ST_OK, 1'b0, '0);
    write_cmd(36'h100, 1, ST_OK);
    read_cmd(36'h100, 1, 8'h01, ST_OK);
    wait_responses("first write and read");

    // Write across chunks and 4 KB pages, then read the ranges back
    write_cmd(36'h10E, 4, ST_OK);
    write_cmd(36'h2005, 8, ST_OK);
    write_cmd(36'h37FF, 3, ST_OK);
    write_cmd(36'h40, 8, ST_OK);
    write_cmd(36'h1FFE, 4, ST_OK);
    read_cmd(36'h1FFC, 8, 8'h3C, ST_OK);
    read_cmd(36'h10E, 4, 8'h0F, ST_OK);
    read_cmd(36'h2005, 8, full8, ST_OK);
    read_cmd(36'h37FF, 3, 8'h07, ST_OK);
    read_cmd(36'h3C, 8, 8'hF0, ST_OK);
    wait_responses("chunk and page crossings");

    // Overlap writes, where the later header wins
    write_cmd(36'h2003, 4, ST_OK);
    read_cmd(36'h2000, 8, 8'hFB, ST_OK);
    write_cmd(36'h2006, 1, ST_OK);
    read_cmd(36'h2004, 4, 8'h0F, ST_OK);
    write_cmd(36'h2000, 8, ST_OK);
    read_cmd(36'h2000, 8, full8, ST_OK);
    wait_responses("overlaps");

    // Send malformed commands
    raw_cmd(header_of(OP_WRITE, next_tag++, 2, 36'h500), 17, ST_FRAMING);
    raw_cmd(header_of(OP_WRITE, next_tag++, 1, 36'h500), 18, ST_FRAMING);
    raw_cmd(header_of(4'd9, next_tag++, 1, 36'h500), 3, ST_BAD_REQUEST);
    raw_cmd(header_of(OP_READ, next_tag++, 0, 36'h500), 1, ST_BAD_REQUEST);
    raw_cmd(header_of(OP_READ, next_tag++, 9, 36'h500), 1, ST_BAD_REQUEST);
    raw_cmd(header_of(OP_READ, next_tag++, 1, 36'h500), 2, ST_FRAMING);
    read_cmd(36'h500, 2, 8'h00, ST_OK);
    cfg_cmd(1'b1, REG_LOG_BASE, 64'h1000, ST_REFUSED, 1'b0, '0);
    cfg_cmd(1'b1, REG_STATUS, 64'h1, ST_BAD_REQUEST, 1'b0, '0);
    cfg_cmd(1'b1, REG_LOG_SIZE, 64'd8, ST_BAD_REQUEST, 1'b0, '0);
    cfg_cmd(1'b0, REG_WRITE_COUNT, '0, ST_OK, 1'b1, 64'd9);
    wait_responses("malformed commands");

    // Write back to back with stalls off
    stall_percent = 0;
    burst_start = cycle;
    burst_beats = beats_accepted;
    for (int i = 0; i < 120; i++) begin
      write_cmd(36'h10000 + 36'(i * 17), 1, ST_OK);
    end
    wait_responses("back-to-back writes");
    $display("top_smoke_tb: %0d command beats accepted in %0d cycles", beats_accepted - burst_beats, last_accept + 1 - burst_start);
    burst_start = cycle;
    burst_beats = beats_accepted;
    for (int i = 0; i < 24; i++) begin
      write_cmd(36'h20000 + 36'(i * 21), 8, ST_OK);
    end
    wait_responses("back-to-back 4 KB writes");
    $display("top_smoke_tb: %0d command beats accepted in %0d cycles", beats_accepted - burst_beats, last_accept + 1 - burst_start);
    void'($value$plusargs("stall=%d", stall_percent));
    read_cmd(36'h10000 + 36'(7 * 17), 1, 8'h01, ST_OK);
    read_cmd(36'h20000 + 36'(5 * 21), 8, full8, ST_OK);
    wait_responses("read of a burst write");

    // Disable and drain
    cfg_cmd(1'b1, REG_CTRL, 64'd0, ST_OK, 1'b0, '0);
    write_cmd(36'h700, 1, ST_DISABLED);
    read_cmd(36'h100, 1, 8'h00, ST_DISABLED);
    wait_responses("disable");
    wait_idle("first drain");
    check_backend("first drain");
    cfg_cmd(1'b0, REG_HEAD, '0, ST_OK, 1'b0, '0);
    wait_responses("head");

    // Change the log layout while idle, to a 512-sector ring that wraps
    cfg_cmd(1'b1, REG_LOG_SIZE, 64'd9, ST_OK, 1'b0, '0);
    cfg_cmd(1'b1, REG_LOG_BASE, 64'h12_3450_0000, ST_OK, 1'b0, '0);
    cfg_cmd(1'b0, REG_HEAD, '0, ST_OK, 1'b1, 64'd0);
    cfg_cmd(1'b1, REG_AGE_LIMIT, 64'd64, ST_OK, 1'b0, '0);
    cfg_cmd(1'b1, REG_RUN_HOLD, 64'd64, ST_OK, 1'b0, '0);
    cfg_cmd(1'b1, REG_CTRL, 64'd1, ST_OK, 1'b0, '0);
    wait_responses("new layout");
    for (int i = 0; i < 300; i++) begin
      longint lba;
      lba = 36'h8000 + longint'($urandom_range(255));
      write_cmd(lba, 1 + $urandom_range(3), ST_OK);
      if (i % 10 == 9) begin
        read_cmd(36'h8000 + longint'($urandom_range(255)), 1 + $urandom_range(7), 8'h00, ST_OK, 1'b0);
      end
      if (i % 25 == 24) begin
        wait_responses("wrap writes");
      end
    end
    wait_responses("wrap writes");

    // Disable and drain again
    cfg_cmd(1'b1, REG_CTRL, 64'd0, ST_OK, 1'b0, '0);
    wait_responses("second disable");
    wait_idle("second drain");
    check_backend("second drain");

    // Make the journal fatal with an error response
    cfg_cmd(1'b1, REG_CTRL, 64'd1, ST_OK, 1'b0, '0);
    write_cmd(36'h9000, 2, ST_OK);
    wait_responses("write before the error");
    fail_next_b = 1'b1;
    write_cmd(36'h9100, 1, ST_FATAL);
    write_cmd(36'h9200, 1, ST_FATAL);
    read_cmd(36'h9000, 2, 8'h00, ST_FATAL);
    cfg_cmd(1'b1, REG_CTRL, 64'd0, ST_FATAL, 1'b0, '0);
    cfg_cmd(1'b0, REG_CTRL, '0, ST_FATAL, 1'b1, 64'd1);
    wait_responses("fatal");
    cfg_cmd(1'b0, REG_STATUS, '0, ST_FATAL, 1'b0, '0);
    wait_responses("fatal status");
    check(last_value[1], "STATUS.fatal clear");

    // Reset the core in mid-traffic, then send a command in the first open cycle
    for (int i = 0; i < 20; i++) begin
      write_cmd(36'hA000 + 36'(i * 16), 2, ST_FATAL);
    end
    repeat (150) @(posedge clk);
    core_reset("core reset");
    cfg_cmd(1'b0, REG_STATUS, '0, ST_OK, 1'b1, 64'd1);
    while (!host_cmd_ready) begin
      @(posedge clk);
    end
    @(posedge clk);
    check(cmd_queue.size() == 0, "command not taken in the first open cycle");
    cfg_cmd(1'b1, REG_CTRL, 64'd1, ST_OK, 1'b0, '0);
    write_cmd(36'hB000, 3, ST_OK);
    read_cmd(36'hB000, 3, 8'h07, ST_OK);
    wait_responses("after core reset");

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("top_smoke_tb: %0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
