// Test controller and SRAM wrapper unit bench

module test_tb;
  import wcj_pkg::*;

  localparam realtime CLK_PERIOD = 0.9009ns;
  localparam realtime TCK_PERIOD = 40ns;
  localparam int CLEAR_DELAY = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic start_allowed = 1'b0;
  bist_t bist;
  logic [21:0] bist_fail;
  logic clear_request;
  logic clear_busy = 1'b0;
  logic bist_busy;

  logic func_req = 1'b0;
  logic func_write = 1'b0;
  logic [7:0] func_addr = '0;
  logic [255:0] func_wdata = '0;
  logic [127:0] staging_rdata;
  logic [63:0] index_rdata;
  logic [255:0] assembly_rdata;

  int errors = 0;
  int clear_requests = 0;
  int clears_done = 0;
  int march_accesses = 0;
  int cycle = 0;
  int busy_rise = 0;
  int march_cycles = 0;
  int busy_cycles = 0;
  logic clear_started = 1'b0;
  int clear_wait = 0;
  int clear_left = 0;
  logic bist_busy_last = 1'b0;
  logic done_last = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  wcj_test u_test (
    .clk(clk),
    .rst(rst),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .start_allowed(start_allowed),
    .bist(bist),
    .bist_fail(bist_fail),
    .clear_request(clear_request),
    .clear_busy(clear_busy),
    .bist_busy(bist_busy)
  );

  // SRAM wrappers in the order of the fail bits
  for (genvar i = 0; i < 4; i++) begin : g_staging
    logic [127:0] rdata;
    wcj_sram_256x128 u_sram (
      .clk(clk),
      .rst(rst),
      .req(func_req),
      .write(func_write),
      .addr(func_addr),
      .wdata(func_wdata[127:0]),
      .rdata(rdata),
      .bist(bist),
      .bist_fail(bist_fail[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_index
    logic [63:0] rdata;
    wcj_sram_256x64 u_sram (
      .clk(clk),
      .rst(rst),
      .req(func_req),
      .write(func_write),
      .addr(func_addr),
      .wdata(func_wdata[63:0]),
      .rdata(rdata),
      .bist(bist),
      .bist_fail(bist_fail[4 + i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_assembly
    logic [255:0] rdata;
    wcj_sram_64x256 u_sram (
      .clk(clk),
      .rst(rst),
      .req(func_req),
      .write(func_write),
      .addr(func_addr[5:0]),
      .wdata(func_wdata),
      .rdata(rdata),
      .bist(bist),
      .bist_fail(bist_fail[12 + i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_gather
    logic [127:0] rdata;
    wcj_sram_256x128 u_sram (
      .clk(clk),
      .rst(rst),
      .req(func_req),
      .write(func_write),
      .addr(func_addr),
      .wdata(func_wdata[127:0]),
      .rdata(rdata),
      .bist(bist),
      .bist_fail(bist_fail[14 + i])
    );
  end

  assign staging_rdata = g_staging[0].rdata;
  assign index_rdata = g_index[0].rdata;
  assign assembly_rdata = g_assembly[0].rdata;

  // Report a failed check
  task automatic check(input logic ok, input string what);
    if (!ok) begin
      errors++;
      $display("test_tb: ERROR %s at %0t", what, $time);
    end
  endtask

  // Answer each clear request as an index bank does
  always @(posedge clk) begin
    if (rst) begin
      clear_wait <= 0;
    end else if (clear_request) begin
      clear_wait <= CLEAR_DELAY;
    end else if (clear_wait != 0) begin
      clear_wait <= clear_wait - 1;
    end
    if (rst) begin
      clear_busy <= 1'b0;
    end else if (clear_wait == 1) begin
      clear_busy <= 1'b1;
      clear_left <= CLEAR_CYCLES;
    end else if (clear_busy) begin
      clear_left <= clear_left - 1;
    end
    if (clear_busy && clear_left == 1) begin
      clear_busy <= 1'b0;
      clears_done++;
    end
  end

  // Watch the handshakes with the core
  always @(posedge clk) begin
    bist_busy_last <= bist_busy;
    done_last <= u_test.done;
    if (clear_request && !rst) begin
      clear_requests++;
      clear_started <= 1'b0;
    end else if (clear_busy) begin
      clear_started <= 1'b1;
    end
    if (bist.sel && bist.req) begin
      march_accesses++;
    end
    cycle++;
    if (bist_busy && !bist_busy_last) begin
      busy_rise = cycle;
    end
    if (u_test.done && !done_last) begin
      march_cycles = cycle - busy_rise;
    end
    if (!bist_busy && bist_busy_last) begin
      busy_cycles = cycle - busy_rise;
    end
    if (!rst) begin
      check(!(bist.sel && !bist_busy), "BIST select without bist_busy");
      check(!(bist_busy_last && !bist_busy && (clear_busy || !clear_started)),
            "bist_busy fell before the index clear finished");
    end
  end

  // Clock the test access port once
  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD / 2);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_PERIOD / 2);
    tck = 1'b0;
  endtask

  task automatic tap_idle(input int cycles);
    logic unused;
    repeat (cycles) tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (5) tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  // Shift the instruction register from Run-Test/Idle and back
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic unused;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, value[i], captured[i]);
    end
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  // Shift a data register of length bits from Run-Test/Idle and back
  task automatic shift_dr(input int length, input logic [31:0] value, output logic [31:0] captured);
    logic unused;
    captured = '0;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, value[i], captured[i]);
    end
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic set_run(input logic value);
    logic [3:0] ir_captured;
    logic [31:0] unused;
    shift_ir(4'b1000, ir_captured);
    shift_dr(1, {31'b0, value}, unused);
  endtask

  task automatic read_status(output logic [25:0] status);
    logic [3:0] ir_captured;
    logic [31:0] captured;
    shift_ir(4'b1001, ir_captured);
    shift_dr(26, '0, captured);
    status = captured[25:0];
  endtask

  // Poll MBIST_STATUS until busy has cleared
  task automatic wait_not_busy(output logic [25:0] status);
    int polls = 0;
    do begin
      tap_idle(20);
      read_status(status);
      polls++;
    end while (status[0] && polls < 200);
    check(!status[0], "MBIST still busy after 200 polls");
  endtask

  task automatic wait_element(input logic [2:0] element);
    while (u_test.u_mbist.element != element) begin
      @(posedge clk);
    end
  endtask

  // Present one functional access from this falling edge to the next
  task automatic access(input logic write, input logic [7:0] addr, input logic [255:0] data);
    @(negedge clk);
    func_req = 1'b1;
    func_write = write;
    func_addr = addr;
    func_wdata = data;
  endtask

  task automatic access_idle();
    @(negedge clk);
    func_req = 1'b0;
    func_write = 1'b0;
  endtask

  // Check read latency and hold of every wrapper kind
  task automatic check_wrappers();
    logic [255:0] a;
    logic [255:0] x;
    logic [255:0] y;
    a = {8{$urandom()}};
    x = {8{$urandom()}};
    y = ~x;
    access(1'b1, 8'd3, a);
    access(1'b1, 8'd5, x);
    access(1'b0, 8'd3, '0);
    access(1'b0, 8'd5, '0);
    access(1'b1, 8'd5, y);
    access_idle();
    check(staging_rdata == a[127:0] && index_rdata == a[63:0] && assembly_rdata == a,
          "read of address 3 not on rdata three cycles after it");
    @(negedge clk);
    check(staging_rdata == x[127:0] && index_rdata == x[63:0] && assembly_rdata == x,
          "read of address 5 not on rdata three cycles after it");
    repeat (4) @(negedge clk);
    check(staging_rdata == x[127:0] && index_rdata == x[63:0] && assembly_rdata == x,
          "rdata did not hold through a write and idle cycles");
    access(1'b0, 8'd5, '0);
    access_idle();
    check(staging_rdata == x[127:0] && index_rdata == x[63:0] && assembly_rdata == x,
          "rdata changed in the first cycle after the read");
    @(negedge clk);
    check(staging_rdata == x[127:0] && index_rdata == x[63:0] && assembly_rdata == x,
          "rdata changed in the second cycle after the read");
    @(negedge clk);
    check(staging_rdata == y[127:0] && index_rdata == y[63:0] && assembly_rdata == y,
          "write of address 5 not read back three cycles after the read");
    check(bist_fail == '0, "functional accesses set a fail flag");
  endtask

  initial begin
    logic [3:0] ir_captured;
    logic [31:0] captured;
    logic [25:0] status;
    int requests;
    int clears;

    // Reset both domains, with an edge on trst_n
    #1ns;
    trst_n = 1'b0;
    repeat (10) @(posedge clk);
    trst_n = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    tap_idle(1);

    // Read IDCODE, selected by Test-Logic-Reset
    shift_dr(32, '0, captured);
    $display("test_tb: IDCODE %08h", captured);
    check(captured == 32'h15C7_A001, "IDCODE after trst_n");
    tap_reset();
    shift_dr(32, '0, captured);
    check(captured == 32'h15C7_A001, "IDCODE after Test-Logic-Reset by tms");

    // Check the instruction capture and BYPASS
    shift_ir(4'b1111, ir_captured);
    check(ir_captured == 4'b0001, "Capture-IR value");
    shift_dr(8, 32'h0000_00A5, captured);
    check(captured[7:0] == 8'h4A, "BYPASS is not one stage");
    shift_ir(4'b0000, ir_captured);
    shift_dr(8, 32'h0000_00A5, captured);
    check(captured[7:0] == 8'h4A, "unused code 0000 is not BYPASS");
    $display("test_tb: TAP instructions checked");

    // Check the functional path of the wrappers
    check_wrappers();
    $display("test_tb: wrapper read latency and hold checked");

    // Refuse a start while the journal is busy
    start_allowed = 1'b0;
    set_run(1'b1);
    tap_idle(4);
    read_status(status);
    $display("test_tb: refused start, status %07h", status);
    check(status[3:0] == 4'b1000, "refused start not reported");
    check(!bist_busy && clear_requests == 0, "refused start started MBIST");
    set_run(1'b0);

    // Run March C- on all SRAMs
    start_allowed = 1'b1;
    march_accesses = 0;
    set_run(1'b1);
    wait_not_busy(status);
    $display("test_tb: March complete, status %07h, %0d accesses, done after %0d cycles, bist_busy for %0d",
             status, march_accesses, march_cycles, busy_cycles);
    check(status == 26'b0010, "March on good SRAMs did not pass");
    check(march_accesses == 2560, "March C- over 256 words is not 2,560 accesses");
    check(march_cycles == 2568, "done not 2,568 cycles after bist_busy");
    check(clear_requests == 1 && clears_done == 1, "no single index clear after the March");
    $display("FIGURE mbist_march_cycles %0d", march_cycles);
    set_run(1'b0);

    // Hold bit 17 of index bank 1 way 2 at 0
    force g_index[6].u_sram.u_macro.rd_out[17] = 1'b0;
    set_run(1'b1);
    wait_not_busy(status);
    release g_index[6].u_sram.u_macro.rd_out[17];
    $display("test_tb: stuck-at-0 in index bank 1 way 2, status %07h", status);
    check(status == (26'b0110 | 26'd1 << 14), "stuck bit not reported on bit 14 alone");
    set_run(1'b0);

    // Hold bit 200 of read assembly 1 at 1
    force g_assembly[1].u_sram.u_macro.rd_out[200] = 1'b1;
    set_run(1'b1);
    wait_not_busy(status);
    release g_assembly[1].u_sram.u_macro.rd_out[200];
    $display("test_tb: stuck-at-1 in read assembly 1, status %07h", status);
    check(status == (26'b0110 | 26'd1 << 17), "stuck bit not reported on bit 17 alone");
    set_run(1'b0);

    // Abort with trst_n in the third March element
    requests = clear_requests;
    clears = clears_done;
    set_run(1'b1);
    wait_element(3'd2);
    trst_n = 1'b0;
    #(TCK_PERIOD);
    trst_n = 1'b1;
    repeat (5) @(posedge clk);
    check(!bist.sel, "BIST select still on after trst_n");
    check(bist_busy, "bist_busy fell before the index clear");
    check(clear_requests == requests + 1, "no clear request after the trst_n abort");
    wait (!bist_busy);
    check(clears_done == clears + 1, "bist_busy fell before the clear finished");
    tap_idle(1);
    shift_dr(32, '0, captured);
    check(captured == 32'h15C7_A001, "IDCODE not selected after trst_n");
    read_status(status);
    $display("test_tb: aborted by trst_n, status %07h", status);
    check(status[1:0] == 2'b00, "aborted March shows busy or done");

    // Abort by clearing run in the fifth element
    requests = clear_requests;
    set_run(1'b1);
    wait_element(3'd4);
    set_run(1'b0);
    wait (!bist_busy);
    check(clear_requests == requests + 1, "no clear request after the run abort");
    read_status(status);
    $display("test_tb: aborted by run, status %07h", status);
    check(status[1:0] == 2'b00, "aborted March shows busy or done");

    // Reset the core in mid-March with run held high
    requests = clear_requests;
    set_run(1'b1);
    wait_element(3'd1);
    @(negedge clk);
    rst = 1'b1;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    check(!bist.sel && !bist_busy, "core reset did not abort MBIST");
    repeat (3000) @(posedge clk);
    check(!bist_busy && clear_requests == requests, "held run bit restarted MBIST after a core reset");
    read_status(status);
    check(status[1:0] == 2'b00, "status not cleared by the core reset");
    set_run(1'b0);
    set_run(1'b1);
    wait_not_busy(status);
    $display("test_tb: restart after core reset, status %07h", status);
    check(status == 26'b0010, "March after core reset did not pass");
    set_run(1'b0);

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("test_tb: %0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #1ms;
    $display("test_tb: watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
