// Host command driver and response checker

module wcj_host_agent
  import wcj_model_pkg::*;
  import wcj_bench_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  output logic host_cmd_valid,
  input  logic host_cmd_ready,
  output logic [255:0] host_cmd_data,
  output logic host_cmd_last,

  input  logic host_rsp_valid,
  output logic host_rsp_ready,
  input  logic [255:0] host_rsp_data,
  input  logic host_rsp_last
);

  wcj_cmd current;
  int beat_index;
  bit in_reset;
  int refused_run;

  wcj_cmd answering;
  int beats_left;
  int sector_index;
  int sector_beat;

  initial begin
    host_cmd_valid = 0;
    host_cmd_data = '0;
    host_cmd_last = 0;
    host_rsp_ready = 0;
    current = null;
    beat_index = 0;
    in_reset = 0;
    refused_run = 0;
    answering = null;
    beats_left = 0;
    sector_index = 0;
    sector_beat = 0;
  end

  // Offer the next beat of the next command
  always @(posedge clk) begin : command
    bit taken;
    taken = 0;
    if (!rst_n) begin
      if (!in_reset) begin
        current = null;
        host_cmd_valid <= 0;
      end
      in_reset = 1;
    end else begin
      in_reset = 0;
      if (host_cmd_valid && host_cmd_ready && current != null) begin
        taken = 1;
        if (beat_index == 0) begin
          current.header_taken = 1;
          current.header_at = cycle;
        end
        cmd_beats++;
        last_activity = cycle;
        if (beat_index == current.beats - 1) begin
          model.process(current, cycle);
          if (trace) begin
            $display("TRACE %0d: command %s, predicted %s", cycle, current.name(), status_set(current.allowed));
          end
          answer_queue.push_back(current);
          current = null;
        end else begin
          beat_index++;
        end
      end
    end

    if (current == null && send_queue.size() > 0) begin
      current = send_queue.pop_front();
      beat_index = 0;
    end

    // Hold an offered beat until it is taken, so gaps fall only between beats
    host_busy = (current != null);
    host_mid_packet = (current != null && beat_index > 0);
    if (current == null) begin
      host_cmd_valid <= 0;
    end else if (!host_cmd_valid || taken || (in_reset && beat_index == 0)) begin
      if ((chance(host_gap_pct) || (host_pause_beat > 0 && beat_index >= host_pause_beat)) && !in_reset) begin
        host_cmd_valid <= 0;
      end else begin
        host_cmd_valid <= 1;
        host_cmd_data <= current.beat(beat_index);
        host_cmd_last <= (beat_index == current.beats - 1);
      end
    end
  end

  // Count the cycles in which a beat was offered
  always @(posedge clk) begin : offered
    if (rst_n && host_cmd_valid) begin
      cmd_offered++;
      if (host_cmd_ready !== 1'b1) begin
        cmd_refused++;
        refused_run++;
      end else begin
        if (trace && refused_run > 0 && current != null) begin
          $display("TRACE %0d: host held off %0d cycles at beat %0d of %s", cycle, refused_run, beat_index, current.name());
        end
        refused_run = 0;
      end
    end
  end

  // Check one response header against the oldest command
  function automatic void check_header(logic [255:0] data, logic last);
    wcj_cmd c;
    bit [3:0] status;
    bit [7:0] coverage;
    bit [255:0] reserved;
    int covered;
    if (answer_queue.size() == 0) begin
      fail($sformatf("response header %h with no command waiting for one", data[63:0]));
      return;
    end
    c = answer_queue.pop_front();
    status = data[3:0];
    coverage = data[39:32];
    c.got_status = status;
    c.got_coverage = coverage;
    c.got_data = data[255:192];
    c.answered_at = cycle;
    if (trace) begin
      $display("TRACE %0d: response %s: %s coverage 0x%02h data 0x%0h", cycle, c.name(), status_name(status),
               coverage, data[255:192]);
    end

    // Check the header fields
    if (data[7:4] !== c.opcode || data[31:16] !== c.tag) begin
      fail($sformatf("response opcode %0d tag %0d, expected the response of %s", data[7:4], data[31:16], c.name()));
    end
    reserved = data;
    reserved[7:0] = 0;
    reserved[31:16] = 0;
    reserved[39:32] = 0;
    reserved[255:192] = 0;
    if (reserved != 0) begin
      fail($sformatf("response to %s has reserved bits set: %h", c.name(), data));
    end
    if (!model.status_allowed(c, status, cycle)) begin
      fail($sformatf("%s answered %s, expected %s", c.name(), status_name(status), status_set(c.allowed)));
    end

    // Check coverage and register data
    covered = 0;
    if (c.opcode == OP_READ && status == ST_OK) begin
      for (int i = 0; i < 8; i++) begin
        if (i >= c.count) begin
          if (coverage[i]) begin
            fail($sformatf("%s covers sector %0d beyond its count", c.name(), i));
          end
        end else begin
          model.check_coverage(c, i, coverage[i]);
          covered += int'(coverage[i]);
        end
      end
    end else if (coverage != 0) begin
      fail($sformatf("%s answered %s with coverage 0x%02h", c.name(), status_name(status), coverage));
    end
    if (c.opcode == OP_CFG_RD && (status == ST_OK || status == ST_FATAL)) begin
      model.check_register(c, data[255:192], status, cycle);
    end else if (data[255:192] != 0) begin
      fail($sformatf("%s answered with data 0x%0h", c.name(), data[255:192]));
    end

    beats_left = 16 * covered;
    if (last !== (beats_left == 0)) begin
      fail($sformatf("response header of %s has last %0b with %0d data beats to follow", c.name(), last, beats_left));
    end
    if (beats_left == 0) begin
      c.finished_at = cycle;
      c.done = 1;
      model.answer(c, status);
    end else begin
      answering = c;
      sector_index = 0;
      while (!coverage[sector_index]) begin
        sector_index++;
      end
      sector_beat = 0;
    end
  endfunction

  // Check one data beat of a read response
  function automatic void check_data(logic [255:0] data, logic last);
    logic [255:0] expected;
    longint unsigned sector;
    sector = longint'(answering.lba) + longint'(sector_index);
    expected = payload(36'(sector), answering.expect_serial[sector_index], sector_beat);
    if (data !== expected && !model.fatal) begin
      fail($sformatf("%s sector 0x%09h beat %0d carries %s, expected serial %0d", answering.name(), sector, sector_beat,
                     describe(data), answering.expect_serial[sector_index]));
    end
    beats_left--;
    if (last !== (beats_left == 0)) begin
      fail($sformatf("%s data beat has last %0b with %0d beats to follow", answering.name(), last, beats_left));
    end
    sector_beat++;
    if (sector_beat == 16 && beats_left > 0) begin
      sector_beat = 0;
      sector_index++;
      while (sector_index < 8 && !answering.got_coverage[sector_index]) begin
        sector_index++;
      end
    end
    if (beats_left == 0) begin
      answering.finished_at = cycle;
      answering.done = 1;
      model.answer(answering, answering.got_status);
      answering = null;
    end
  endfunction

  // Take response beats with random backpressure
  always @(posedge clk) begin : response
    if (!rst_n) begin
      answering = null;
      host_rsp_ready <= 1;
    end else begin
      if (host_rsp_valid === 1'b1 && host_rsp_ready) begin
        rsp_beats++;
        last_activity = cycle;
        if (answering == null) begin
          check_header(host_rsp_data, host_rsp_last);
        end else begin
          check_data(host_rsp_data, host_rsp_last);
        end
      end
      host_rsp_ready <= chance(rsp_ready_pct);
    end
    rsp_mid_packet = (answering != null);
  end

endmodule
