// Memory BIST fault bench of the RTL

module mbist_fault_tb;

  localparam realtime CLK_PERIOD = 0.9009ns;
  localparam realtime TCK_PERIOD = 40ns;
  localparam logic [31:0] IDCODE = 32'h15C7_A001;

  // MBIST_STATUS fields
  localparam logic [25:0] DONE = 26'b0010;
  localparam logic [25:0] FAIL = 26'b0100;

  // Index clear after a reset or a March, in clk cycles, with margin
  localparam int CLEAR_LIMIT = 300;
  localparam int POLL_LIMIT = 20;

  // Wait for the start of a March, in clk cycles
  localparam int ELEMENT_LIMIT = 2000;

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

  // Start trst_n high, so that the first reset is an edge that the TAP sees
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  wcj_top dut (.*);

  int errors = 0;
  int corrupted = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Report a failed check
  task automatic check(input logic ok, input string what);
    if (ok !== 1'b1) begin
      errors++;
      $display("mbist_fault_tb: ERROR %s at %0.1f ns", what, $realtime / 1ns);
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
    $display("mbist_fault_tb: reset, host_cmd_ready high after %0d cycles", cycles);
  endtask

  // Invert one bit of one word of one macro's array. The macro is named by
  // its fail bit in MBIST_STATUS.
  task automatic flip(input int sram, input int word, input int bit_index);
    case (sram)
      4: dut.u_append.u_stage0.u_macro.mem[word][bit_index] = ~dut.u_append.u_stage0.u_macro.mem[word][bit_index];
      5: dut.u_append.u_stage1.u_macro.mem[word][bit_index] = ~dut.u_append.u_stage1.u_macro.mem[word][bit_index];
      6: dut.u_append.u_stage2.u_macro.mem[word][bit_index] = ~dut.u_append.u_stage2.u_macro.mem[word][bit_index];
      7: dut.u_append.u_stage3.u_macro.mem[word][bit_index] = ~dut.u_append.u_stage3.u_macro.mem[word][bit_index];
      8: dut.u_bank0.u_way0.u_macro.mem[word][bit_index] = ~dut.u_bank0.u_way0.u_macro.mem[word][bit_index];
      9: dut.u_bank0.u_way1.u_macro.mem[word][bit_index] = ~dut.u_bank0.u_way1.u_macro.mem[word][bit_index];
      10: dut.u_bank0.u_way2.u_macro.mem[word][bit_index] = ~dut.u_bank0.u_way2.u_macro.mem[word][bit_index];
      11: dut.u_bank0.u_way3.u_macro.mem[word][bit_index] = ~dut.u_bank0.u_way3.u_macro.mem[word][bit_index];
      12: dut.u_bank1.u_way0.u_macro.mem[word][bit_index] = ~dut.u_bank1.u_way0.u_macro.mem[word][bit_index];
      13: dut.u_bank1.u_way1.u_macro.mem[word][bit_index] = ~dut.u_bank1.u_way1.u_macro.mem[word][bit_index];
      14: dut.u_bank1.u_way2.u_macro.mem[word][bit_index] = ~dut.u_bank1.u_way2.u_macro.mem[word][bit_index];
      15: dut.u_bank1.u_way3.u_macro.mem[word][bit_index] = ~dut.u_bank1.u_way3.u_macro.mem[word][bit_index];
      16: dut.u_read.u_asm0.u_macro.mem[word][bit_index] = ~dut.u_read.u_asm0.u_macro.mem[word][bit_index];
      17: dut.u_read.u_asm1.u_macro.mem[word][bit_index] = ~dut.u_read.u_asm1.u_macro.mem[word][bit_index];
      18: dut.u_gather.g_ring[0].u_gather.u_macro.mem[word][bit_index] = ~dut.u_gather.g_ring[0].u_gather.u_macro.mem[word][bit_index];
      19: dut.u_gather.g_ring[1].u_gather.u_macro.mem[word][bit_index] = ~dut.u_gather.g_ring[1].u_gather.u_macro.mem[word][bit_index];
      20: dut.u_gather.g_ring[2].u_gather.u_macro.mem[word][bit_index] = ~dut.u_gather.g_ring[2].u_gather.u_macro.mem[word][bit_index];
      21: dut.u_gather.g_ring[3].u_gather.u_macro.mem[word][bit_index] = ~dut.u_gather.g_ring[3].u_gather.u_macro.mem[word][bit_index];
      22: dut.u_gather.g_ring[4].u_gather.u_macro.mem[word][bit_index] = ~dut.u_gather.g_ring[4].u_gather.u_macro.mem[word][bit_index];
      23: dut.u_gather.g_ring[5].u_gather.u_macro.mem[word][bit_index] = ~dut.u_gather.g_ring[5].u_gather.u_macro.mem[word][bit_index];
      24: dut.u_gather.g_ring[6].u_gather.u_macro.mem[word][bit_index] = ~dut.u_gather.g_ring[6].u_gather.u_macro.mem[word][bit_index];
      25: dut.u_gather.g_ring[7].u_gather.u_macro.mem[word][bit_index] = ~dut.u_gather.g_ring[7].u_gather.u_macro.mem[word][bit_index];
      default: $fatal(1, "mbist_fault_tb: no macro for status bit %0d", sram);
    endcase
  endtask

  // Cycle of the access to an address in a March element, counted from the
  // start of the March. The March presents one access a cycle: w0, then up
  // (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), and r0.
  function automatic int access_cycle(input int element, input int address, input bit second);
    int element_start[6] = '{0, 256, 768, 1280, 1792, 2304};
    int position;
    position = (element == 3 || element == 4) ? 255 - address : address;
    if (element == 0 || element == 5) begin
      return element_start[element] + position;
    end
    return element_start[element] + 2 * position + int'(second);
  endfunction

  // Corrupt the word halfway between its write in one element and its read
  // in the next, timed from the fall of host_cmd_ready at the start, so that
  // the bench needs no signal inside the March controller
  task automatic corrupt_before(input int element, input int sram, input int word, input int bit_index);
    int written;
    int read;
    int cycles;
    written = access_cycle(element - 1, word, element - 1 != 0);
    read = access_cycle(element, word, 1'b0);
    if (read - written < 40) begin
      $fatal(1, "mbist_fault_tb: word %0d is written %0d cycles before element %0d reads it, too close to aim between",
             word, read - written, element);
    end
    cycles = 0;
    while (host_cmd_ready !== 1'b0 && cycles < ELEMENT_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (host_cmd_ready !== 1'b0) begin
      check(1'b0, "host_cmd_ready did not fall at the MBIST start");
      return;
    end
    repeat ((written + read) / 2) @(negedge clk);
    flip(sram, word, bit_index);
    corrupted++;
    $display("mbist_fault_tb: fail bit %0d: word %0d bit %0d inverted %0d cycles into the March, after its write at %0d and before element %0d reads it at %0d",
             sram, word, bit_index, (written + read) / 2, written, element, read);
  endtask

  // Run March C- on all SRAMs and judge MBIST_STATUS, after a reset unless
  // asked not to. Element 0 corrupts nothing.
  task automatic march(input string label, input bit reset, input int element, input int sram, input int word,
                       input int bit_index, input logic [25:0] expected);
    logic [31:0] captured;
    logic [25:0] status;
    int polls;
    int corrupted_before;
    realtime start;

    if (reset) begin
      reset_all();
      tap_idle(1);
      shift_dr(32, '0, captured);
      check(captured === IDCODE, $sformatf("IDCODE %08h, not %08h", captured, IDCODE));
    end

    corrupted_before = corrupted;
    if (element != 0) begin
      fork
        corrupt_before(element, sram, word, bit_index);
      join_none
    end

    start = $realtime;
    set_run(1'b1);
    polls = 0;
    do begin
      tap_idle(20);
      read_status(status);
      polls++;
    end while (!(status[1] === 1'b1 && status[0] === 1'b0) && polls < POLL_LIMIT);
    wait fork;
    $display("mbist_fault_tb: %s: MBIST_STATUS %07h after %0d polls, %0.2f us", label, status, polls,
             ($realtime - start) / 1us);
    check(status === expected, $sformatf("%s: MBIST_STATUS %07h, not %07h", label, status, expected));
    check(host_cmd_ready === 1'b1, $sformatf("%s: host_cmd_ready low after the March", label));
    if (element != 0) begin
      check(corrupted == corrupted_before + 1, $sformatf("%s: the word was not corrupted", label));
    end
    set_run(1'b0);
  endtask

  // One corrupted word: the March must fail with exactly that fail bit
  task automatic fault(input string label, input int element, input int sram, input int word, input int bit_index);
    march(label, 1'b1, element, sram, word, bit_index, DONE | FAIL | (26'd1 << sram));
  endtask

  initial begin
    $display("mbist_fault_tb: control, no corruption");
    march("good SRAMs", 1'b1, 0, 0, 0, 0, DONE);

    // Every macro in turn, each corrupted before one of the five read elements
    fault("staging 0, 256x128", 1, 4, 100, 3);
    fault("staging 1, 256x128", 2, 5, 150, 64);
    fault("staging 2, 256x128", 3, 6, 60, 127);
    fault("staging 3, 256x128", 4, 7, 200, 10);
    fault("index bank 0 way 0, 256x64", 5, 8, 30, 0);
    fault("index bank 0 way 1, 256x64", 1, 9, 222, 63);
    fault("index bank 0 way 2, 256x64", 2, 10, 17, 31);
    fault("index bank 0 way 3, 256x64", 3, 11, 128, 40);
    fault("index bank 1 way 0, 256x64", 4, 12, 90, 5);
    fault("index bank 1 way 1, 256x64", 5, 13, 250, 50);
    fault("index bank 1 way 2, 256x64", 1, 14, 45, 12);
    fault("index bank 1 way 3, 256x64", 2, 15, 200, 40);
    fault("read assembly 0, 64x256", 3, 16, 10, 255);
    fault("read assembly 1, 64x256", 4, 17, 20, 128);
    fault("gather 0, 256x128", 5, 18, 77, 1);
    fault("gather 1, 256x128", 1, 19, 8, 100);
    fault("gather 2, 256x128", 2, 20, 240, 127);
    fault("gather 3, 256x128", 3, 21, 3, 0);
    fault("gather 4, 256x128", 4, 22, 180, 77);
    fault("gather 5, 256x128", 5, 23, 100, 100);
    fault("gather 6, 256x128", 1, 24, 66, 66);
    fault("gather 7, 256x128", 2, 25, 131, 13);

    // A start clears the fail bits of the March before, without a reset between
    $display("mbist_fault_tb: control, a new start after the failed March");
    march("good SRAMs after a failed March", 1'b0, 0, 0, 0, 0, DONE);

    if (errors == 0 && corrupted == 22) begin
      $display("MBIST_FAULT PASS");
    end else begin
      $display("mbist_fault_tb: %0d errors, %0d of 22 words corrupted", errors, corrupted);
      $display("MBIST_FAULT FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000us;
    $display("mbist_fault_tb: watchdog expired");
    $display("MBIST_FAULT FAIL");
    $finish;
  end

endmodule
