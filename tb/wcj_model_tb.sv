// Reference model self-test

module wcj_model_tb;
  import wcj_model_pkg::*;

  wcj_model model;
  int unsigned failures;
  int unsigned cases;
  bit [15:0] tag;
  int unsigned serial;

  // Compare the model's error count over one step with what the step should give
  function automatic void expect_errors(int unsigned errors_before, int unsigned count, string what);
    cases++;
    if (errors - errors_before != count) begin
      failures++;
      $display("MODEL FAIL: %s gave %0d errors, expected %0d", what, errors - errors_before, count);
    end else begin
      $display("MODEL ok: %s", what);
    end
  endfunction

  function automatic void expect_true(bit condition, string what);
    cases++;
    if (!condition) begin
      failures++;
      $display("MODEL FAIL: %s", what);
    end else begin
      $display("MODEL ok: %s", what);
    end
  endfunction

  function automatic wcj_cmd command(bit [3:0] opcode, bit [35:0] lba, int count);
    wcj_cmd c;
    c = new(opcode, tag);
    tag++;
    c.lba = lba;
    c.count = 4'(count);
    c.beats = (opcode == OP_WRITE) ? 1 + 16 * count : 1;
    if (opcode == OP_WRITE) begin
      c.serial = serial;
      serial++;
    end
    return c;
  endfunction

  function automatic wcj_cmd config_command(bit [3:0] opcode, bit [7:0] address, bit [63:0] data);
    wcj_cmd c;
    c = new(opcode, tag);
    tag++;
    c.address = address;
    c.data = data;
    return c;
  endfunction

  // Process a command and answer it with the predicted status
  function automatic wcj_cmd run(wcj_cmd c, longint unsigned now);
    model.process(c, now);
    model.answer(c, c.status);
    return c;
  endfunction

  // Deliver the newest data of the sectors of a write to the backend
  function automatic void deliver(bit [35:0] lba, int count, int unsigned write_serial);
    int unsigned serials[32];
    for (int i = 0; i < count; i++) begin
      serials[i] = write_serial;
    end
    model.backend_run(lba, count, serials);
  endfunction

  initial begin
    wcj_cmd c;
    wcj_cmd w1;
    wcj_cmd w2;
    wcj_cmd w3;
    wcj_cmd r;
    int unsigned errors_before;
    int unsigned aw_serial;
    logic [35:0] lba;
    int unsigned decoded_serial;
    int beat;
    failures = 0;
    cases = 0;
    tag = 0;
    serial = 1;
    quiet = 1;
    model = new();

    // Payload encoding
    expect_true(decode(payload(36'h1_2345_6789, 77, 9), lba, decoded_serial, beat)
                && lba == 36'h1_2345_6789 && decoded_serial == 77 && beat == 9, "a payload beat decodes to its LBA, serial and beat");
    expect_true(!decode(payload(36'h1_2345_6789, 77, 9) ^ (256'b1 << 200), lba, decoded_serial, beat),
                "a payload beat with one bit flipped does not decode");

    // Status rules, in the specification's order
    expect_true(run(command(4'd0, 0, 1), 10).status == ST_BAD_REQUEST, "opcode 0 is BAD_REQUEST");
    expect_true(run(command(OP_READ, 0, 9), 11).status == ST_BAD_REQUEST, "READ of 9 sectors is BAD_REQUEST");
    c = command(OP_WRITE, 0, 0);
    c.beats = 7;
    expect_true(run(c, 12).status == ST_BAD_REQUEST, "WRITE of 0 sectors with a wrong length is BAD_REQUEST");
    c = command(OP_WRITE, 0, 2);
    c.beats = 20;
    expect_true(run(c, 13).status == ST_FRAMING, "WRITE of 2 sectors in 20 beats is FRAMING");
    expect_true(run(command(OP_WRITE, 0, 2), 14).status == ST_DISABLED, "WRITE while disabled is DISABLED");
    expect_true(run(config_command(OP_CFG_WR, REG_HEAD, 1), 15).status == ST_BAD_REQUEST,
                "CFG_WR to HEAD is BAD_REQUEST");
    expect_true(run(config_command(OP_CFG_WR, REG_LOG_SIZE, 21), 16).status == ST_BAD_REQUEST,
                "LOG_SIZE 21 is BAD_REQUEST");
    expect_true(run(config_command(OP_CFG_WR, REG_LOG_SIZE, 10), 17).status == ST_OK,
                "LOG_SIZE 10 in an idle, disabled journal is OK");
    expect_true(run(config_command(OP_CFG_WR, REG_LOG_BASE, 64'h12_3456_7ABC), 18).status == ST_OK,
                "LOG_BASE in an idle, disabled journal is OK");
    expect_true(model.log_base == 64'h12_3456_7000, "LOG_BASE keeps bits 39:12");
    expect_true(run(config_command(OP_CFG_WR, REG_CTRL, 1), 19).status == ST_OK, "CTRL enable is OK");
    expect_true(run(config_command(OP_CFG_WR, REG_LOG_BASE, 0), 20).status == ST_REFUSED,
                "LOG_BASE while enabled is REFUSED");

    // Allocation within segments of 16 sectors, split at 4 KB
    w1 = run(command(OP_WRITE, 36'h100, 5), 30);
    w2 = run(command(OP_WRITE, 36'h105, 5), 31);
    expect_true(model.head == 10, "two writes of 5 sectors leave the head at 10");
    w3 = run(command(OP_WRITE, 36'h200, 8), 32);
    expect_true(model.head == 24 && model.allocated == 24, "a write of 8 that does not fit skips to the next segment");
    expect_true(model.bursts.size() == 4, "the three writes need four bursts");
    errors_before = errors;
    void'(model.check_aw(64'h12_3456_7000, 79, aw_serial));
    void'(model.check_aw(64'h12_3456_7A00, 47, aw_serial));
    void'(model.check_aw(64'h12_3456_8000, 31, aw_serial));
    expect_errors(errors_before, 0, "AWs at the predicted addresses pass, split at the 4 KB boundary");
    errors_before = errors;
    void'(model.check_aw(64'h12_3456_A000, 127, aw_serial));
    expect_errors(errors_before, 1, "an AW at the wrong address is caught");

    // W data against the log
    errors_before = errors;
    model.check_w(64'h12_3456_7000 + 32 * 3, payload(36'h100, w1.serial, 3));
    expect_errors(errors_before, 0, "a W beat with the sector's data passes");
    errors_before = errors;
    model.check_w(64'h12_3456_7000 + 32 * 3, payload(36'h101, w1.serial, 3));
    expect_errors(errors_before, 1, "a W beat with another sector's data is caught");

    // Reads of the log only after the B response
    errors_before = errors;
    model.check_ar(64'h12_3456_7000, 15, 0);
    expect_errors(errors_before, 1, "an AR before the B response is caught");
    model.mark_durable(64'h12_3456_7000, 79, w1.serial);
    errors_before = errors;
    model.check_ar(64'h12_3456_7200, 15, 1);
    expect_errors(errors_before, 0, "an AR after the B response passes");
    errors_before = errors;
    model.check_ar(64'h12_3456_F000, 15, 1);
    expect_errors(errors_before, 1, "an AR of a sector that holds no write is caught");

    // Coverage of a READ
    r = run(command(OP_READ, 36'h0FE, 4), 40);
    errors_before = errors;
    model.check_coverage(r, 0, 0);
    model.check_coverage(r, 2, 1);
    expect_errors(errors_before, 0, "no coverage of an unwritten sector and coverage of a held one pass");
    errors_before = errors;
    model.check_coverage(r, 1, 1);
    expect_errors(errors_before, 1, "coverage of an unwritten sector is caught");
    errors_before = errors;
    model.check_coverage(r, 3, 0);
    expect_errors(errors_before, 1, "no coverage of a held sector not at the backend is caught");

    // Check that runs carry newer data only, once per write
    errors_before = errors;
    deliver(36'h100, 5, w1.serial);
    expect_errors(errors_before, 0, "a run with the newest data passes");
    errors_before = errors;
    model.check_coverage(r, 3, 0);
    expect_errors(errors_before, 0, "no coverage of a sector whose data reached the backend passes");
    errors_before = errors;
    deliver(36'h101, 2, w1.serial);
    expect_errors(errors_before, 2, "sectors sent twice without a newer write are caught");
    errors_before = errors;
    deliver(36'h105, 1, w1.serial);
    expect_errors(errors_before, 1, "a run carrying data of a write that did not write that sector is caught");
    c = run(command(OP_WRITE, 36'h102, 1), 50);
    errors_before = errors;
    deliver(36'h102, 1, c.serial);
    deliver(36'h102, 1, w1.serial);
    expect_errors(errors_before, 1, "older data after newer is caught");

    // The final image
    deliver(36'h105, 5, w2.serial);
    errors_before = errors;
    void'(model.check_final_image());
    expect_errors(errors_before, 8, "the final image misses the 8 sectors of 0x200");
    deliver(36'h200, 8, w3.serial);
    errors_before = errors;
    void'(model.check_final_image());
    expect_errors(errors_before, 0, "the final image is complete");

    // STATUS reads
    c = config_command(OP_CFG_RD, REG_STATUS, 0);
    model.process(c, 60);
    errors_before = errors;
    model.check_register(c, 64'h1, ST_OK, 61);
    expect_errors(errors_before, 0, "STATUS idle with every sector at the backend passes");
    w1 = run(command(OP_WRITE, 36'h300, 1), 62);
    c = config_command(OP_CFG_RD, REG_STATUS, 0);
    model.process(c, 63);
    errors_before = errors;
    model.check_register(c, 64'h1, ST_OK, 64);
    expect_errors(errors_before, 1, "STATUS idle while a sector is held is caught");

    // Counters lie between their values at the command and at the response
    c = config_command(OP_CFG_RD, REG_WRITE_COUNT, 0);
    model.process(c, 70);
    errors_before = errors;
    model.check_register(c, 64'(model.answered[COUNT_WRITES]), ST_OK, 71);
    expect_errors(errors_before, 0, "WRITE_COUNT equal to the writes answered passes");
    errors_before = errors;
    model.check_register(c, 64'(model.answered[COUNT_WRITES] + 1), ST_OK, 71);
    model.check_register(c, 64'(model.answered[COUNT_WRITES] - 1), ST_OK, 71);
    expect_errors(errors_before, 2, "WRITE_COUNT above or below the writes answered is caught");

    // FORCED_COUNT from the bucket view: four tags fill bank 0 set 0x42, a fifth overflows it
    model.core_reset();
    void'(run(config_command(OP_CFG_WR, REG_LOG_SIZE, 12), 80));
    void'(run(config_command(OP_CFG_WR, REG_AGE_LIMIT, 20'hF_FFFF), 81));
    void'(run(config_command(OP_CFG_WR, REG_CTRL, 1), 82));
    for (int k = 1; k <= 4; k++) begin
      void'(run(command(OP_WRITE, {23'(k), 8'h42, 1'b0, 4'h0}, 1), 82 + k));
    end
    c = config_command(OP_CFG_RD, REG_FORCED_COUNT, 0);
    model.process(c, 90);
    errors_before = errors;
    model.check_register(c, 0, ST_OK, 91);
    expect_errors(errors_before, 0, "FORCED_COUNT 0 with four tags in a bucket passes");
    errors_before = errors;
    model.check_register(c, 1, ST_OK, 91);
    expect_errors(errors_before, 1, "FORCED_COUNT 1 with four tags in a bucket is caught");
    w1 = command(OP_WRITE, {23'd5, 8'h42, 1'b0, 4'h0}, 1);
    model.process(w1, 92);
    expect_true(model.forced_ceiling == 1 && w1.overflows == 1, "a fifth tag overflows the bucket for certain");
    c = config_command(OP_CFG_RD, REG_FORCED_COUNT, 0);
    model.process(c, 93);
    errors_before = errors;
    model.check_register(c, 1, ST_OK, 94);
    expect_errors(errors_before, 0, "FORCED_COUNT 1 while the fifth write waits passes");
    model.answer(w1, ST_OK);
    c = config_command(OP_CFG_RD, REG_FORCED_COUNT, 0);
    model.process(c, 95);
    errors_before = errors;
    model.check_register(c, 0, ST_OK, 96);
    model.check_register(c, 3, ST_OK, 96);
    expect_errors(errors_before, 2, "FORCED_COUNT 0 or 3 after the fifth write's answer is caught");
    errors_before = errors;
    model.check_register(c, 1, ST_OK, 96);
    expect_errors(errors_before, 0, "FORCED_COUNT 1 after the fifth write's answer passes");
    void'(run(command(OP_WRITE, {23'd6, 8'h43, 1'b0, 4'h0}, 1), 97));
    c = config_command(OP_CFG_RD, REG_FORCED_COUNT, 0);
    model.process(c, 98);
    errors_before = errors;
    model.check_register(c, 2, ST_OK, 99);
    expect_errors(errors_before, 1, "FORCED_COUNT 2 after a write to another bucket is caught");

    // RUN_COUNT at a quiet point, exact
    deliver({23'd1, 8'h42, 1'b0, 4'h0}, 1, w1.serial - 4);
    for (longint unsigned t = 100; t < 110; t++) begin
      model.tick(t);
    end
    c = config_command(OP_CFG_RD, REG_RUN_COUNT, 0);
    model.process(c, 110);
    errors_before = errors;
    model.check_register(c, 1, ST_OK, 111);
    expect_errors(errors_before, 0, "RUN_COUNT 1 after one run passes");
    errors_before = errors;
    model.check_register(c, 0, ST_OK, 111);
    model.check_register(c, 2, ST_OK, 111);
    expect_errors(errors_before, 2, "RUN_COUNT 0 or 2 after one run is caught");

    // DESTAGE_COUNT counts whole runs, so a run's sectors sent before its last beat do not count
    model.sectors_sent += 3;
    c = config_command(OP_CFG_RD, REG_DESTAGE_COUNT, 0);
    model.process(c, 112);
    errors_before = errors;
    model.check_register(c, 1, ST_OK, 113);
    expect_errors(errors_before, 0, "DESTAGE_COUNT 1 after a run of one sector passes");
    errors_before = errors;
    model.check_register(c, 4, ST_OK, 113);
    expect_errors(errors_before, 1, "DESTAGE_COUNT with the sectors of a run still on the backend is caught");

    // A fatal journal answers FATAL after the slack
    model.set_fatal(100);
    c = command(OP_WRITE, 36'h400, 1);
    model.process(c, 100 + FATAL_SLACK + 1);
    expect_true(c.status == ST_FATAL && c.allowed == 8'(1 << ST_FATAL), "a WRITE after the AXI4 error is FATAL only");
    c = config_command(OP_CFG_RD, REG_CTRL, 0);
    model.process(c, 100 + FATAL_SLACK + 2);
    expect_true(c.status == ST_FATAL && c.value == 1, "a CFG_RD after the AXI4 error is FATAL with the value");
    c = command(4'd7, 0, 1);
    model.process(c, 100 + FATAL_SLACK + 3);
    expect_true(c.status == ST_BAD_REQUEST, "a bad opcode after the AXI4 error is BAD_REQUEST");

    // Check that data written before a core reset never reaches the backend after it
    model.core_reset();
    errors_before = errors;
    deliver(36'h300, 1, w1.serial);
    expect_errors(errors_before, 1, "data written before the core reset reaching the backend after it is caught");

    if (failures == 0) begin
      $display("MODEL PASS: %0d cases", cases);
    end else begin
      $display("MODEL FAIL: %0d of %0d cases", failures, cases);
    end
    $finish;
  end

endmodule
