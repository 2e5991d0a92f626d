// Memory BIST bench of the netlist, through the TAP

module mbist_tb;

  localparam realtime CLK_PERIOD = 0.9009ns;
  localparam realtime TCK_PERIOD = 40ns;
  localparam logic [31:0] IDCODE = 32'h15C7_A001;

  // MBIST_STATUS fields
  localparam logic [25:0] DONE = 26'b0010;
  localparam logic [25:0] FAIL = 26'b0100;

  // Index clear after a reset or a March, in clk cycles, with margin
  localparam int CLEAR_LIMIT = 300;
  localparam int POLL_LIMIT = 20;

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
  logic [1:0] axi_bresp = '0;
  logic axi_arvalid;
  logic axi_arready = 1'b0;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_arid;
  logic axi_rvalid = 1'b0;
  logic axi_rready;
  logic [255:0] axi_rdata = '0;
  logic axi_rlast = 1'b0;
  logic [1:0] axi_rresp = '0;
  logic axi_rid = 1'b0;
  logic be_valid;
  logic be_ready = 1'b0;
  logic [255:0] be_data;
  logic be_last;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  wcj_top dut (.*);

  int errors = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Report a failed check
  task automatic check(input logic ok, input string what);
    if (ok !== 1'b1) begin
      errors++;
      $display("mbist_tb: ERROR %s at %0.1f ns", what, $realtime / 1ns);
    end
  endtask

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

  // Shift the instruction register from Run-Test/Idle and back
  task automatic shift_ir(input logic [3:0] value);
    logic unused;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, value[i], unused);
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
    logic [31:0] unused;
    shift_ir(4'b1000);
    shift_dr(1, {31'b0, value}, unused);
  endtask

  task automatic read_status(output logic [25:0] status);
    logic [31:0] captured;
    shift_ir(4'b1001);
    shift_dr(26, '0, captured);
    status = captured[25:0];
  endtask

  // Reset the core and the TAP, and wait for the index clear that follows
  task automatic reset_all();
    int cycles;
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (10) @(posedge clk);
    trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    cycles = 0;
    while (host_cmd_ready !== 1'b1 && cycles < CLEAR_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    check(host_cmd_ready === 1'b1, $sformatf("host_cmd_ready not high %0d cycles after reset", CLEAR_LIMIT));
    $display("mbist_tb: reset, host_cmd_ready high after %0d cycles", cycles);
  endtask

  // Hold one bit of one SRAM's read data, as a stuck cell would
  // The SRAM is named by its fail bit in MBIST_STATUS.
  task automatic stick(input int sram);
    case (sram)
      15: force dut.\u_bank1.u_way3.u_macro .rd_out[40] = 1'b0;
      23: force dut.\u_gather.g_ring[5].u_gather.u_macro .rd_out[100] = 1'b1;
      default: $fatal(1, "mbist_tb: no stuck bit for status bit %0d", sram);
    endcase
  endtask

  task automatic unstick(input int sram);
    case (sram)
      15: release dut.\u_bank1.u_way3.u_macro .rd_out[40];
      23: release dut.\u_gather.g_ring[5].u_gather.u_macro .rd_out[100];
      default: $fatal(1, "mbist_tb: no stuck bit for status bit %0d", sram);
    endcase
  endtask

  // Reset, read IDCODE, run March C- on all SRAMs and judge MBIST_STATUS
  task automatic march(input string label, input logic [25:0] expected);
    logic [31:0] captured;
    logic [25:0] status;
    int polls;
    realtime start;

    reset_all();
    tap_idle(1);
    shift_dr(32, '0, captured);
    $display("mbist_tb: %s: IDCODE %08h", label, captured);
    check(captured === IDCODE, $sformatf("IDCODE %08h, not %08h", captured, IDCODE));

    start = $realtime;
    set_run(1'b1);
    polls = 0;
    do begin
      tap_idle(20);
      read_status(status);
      polls++;
    end while (!(status[1] === 1'b1 && status[0] === 1'b0) && polls < POLL_LIMIT);
    $display("mbist_tb: %s: MBIST_STATUS %07h after %0d polls, %0.2f us", label, status, polls,
             ($realtime - start) / 1us);
    check(status === expected, $sformatf("%s: MBIST_STATUS %07h, not %07h", label, status, expected));
    check(host_cmd_ready === 1'b1, $sformatf("%s: host_cmd_ready low after the March", label));
    set_run(1'b0);
  endtask

  initial begin
    march("good SRAMs", DONE);

    stick(23);
    march("gather 5 bit 100 stuck at 1", DONE | FAIL | 26'd1 << 23);
    unstick(23);

    stick(15);
    march("index bank 1 way 3 bit 40 stuck at 0", DONE | FAIL | 26'd1 << 15);
    unstick(15);

    if (errors == 0) begin
      $display("MBIST PASS");
    end else begin
      $display("mbist_tb: %0d errors", errors);
      $display("MBIST FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #500us;
    $display("mbist_tb: watchdog expired");
    $display("MBIST FAIL");
    $finish;
  end

endmodule
