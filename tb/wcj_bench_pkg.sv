// Testbench shared state

package wcj_bench_pkg;
  import wcj_model_pkg::*;

  wcj_model model;
  bit trace = 0;

  // commands waiting to be sent, and commands waiting for their response
  wcj_cmd send_queue[$];
  wcj_cmd answer_queue[$];

  // host stream knobs, in percent
  int host_gap_pct = 0;
  int rsp_ready_pct = 100;
  bit randomize_ignored = 1;

  // beat of a packet before which the host pauses, -1 for none
  int host_pause_beat = -1;

  // AXI4 memory knobs
  int aw_ready_pct = 100;
  int w_ready_pct = 100;
  int ar_ready_pct = 100;
  int r_gap_pct = 0;
  int b_gap_pct = 0;
  int latency_min[2] = '{100, 100};
  int latency_max[2] = '{150, 150};
  int b_latency_min = 100;
  int b_latency_max = 150;
  int b_error_after = -1;
  int r_error_after[2] = '{-1, -1};

  // backend knobs
  int be_ready_pct = 100;
  bit be_hold_enable = 0;
  bit [35:0] be_hold_lba = 0;
  bit be_holding = 0;
  bit be_last_waiting = 0;
  bit be_release = 0;
  bit be_release_armed = 0;
  longint unsigned be_release_beats = 0;
  int be_release_wait = 0;
  longint unsigned be_last_accepted_at = 0;

  // streams in the middle of a packet, for reset tests
  bit host_busy = 0;
  bit host_mid_packet = 0;
  bit rsp_mid_packet = 0;
  bit w_mid_burst = 0;
  bit r_mid_burst = 0;
  bit be_mid_run = 0;

  // activity counters, for progress and the throughput figure
  longint unsigned cmd_beats = 0;
  longint unsigned cmd_offered = 0;
  longint unsigned cmd_refused = 0;
  longint unsigned rsp_beats = 0;
  longint unsigned be_beats = 0;
  longint unsigned last_activity = 0;
  int unsigned read_latency_min = 0;
  int unsigned read_latency_max = 0;

  // time each sector reached the backend, for the throttled run's bound
  longint unsigned backend_time[longint unsigned];

  // next tag and write serial
  bit [15:0] next_tag = 0;
  int unsigned next_serial = 1;

  function automatic wcj_cmd new_cmd(bit [3:0] opcode);
    wcj_cmd c;
    c = new(opcode, next_tag);
    next_tag++;
    if (randomize_ignored) begin
      c.noise = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    return c;
  endfunction

  function automatic wcj_cmd make_write(bit [35:0] lba, int count);
    wcj_cmd c;
    c = new_cmd(OP_WRITE);
    c.lba = lba;
    c.count = 4'(count);
    c.beats = 1 + 16 * count;
    c.serial = next_serial;
    next_serial++;
    if (randomize_ignored) begin
      c.address = 8'($urandom);
      c.data = {$urandom, $urandom};
    end
    return c;
  endfunction

  function automatic wcj_cmd make_read(bit [35:0] lba, int count);
    wcj_cmd c;
    c = new_cmd(OP_READ);
    c.lba = lba;
    c.count = 4'(count);
    if (randomize_ignored) begin
      c.address = 8'($urandom);
      c.data = {$urandom, $urandom};
    end
    return c;
  endfunction

  function automatic wcj_cmd make_cfg_write(bit [7:0] address, bit [63:0] data);
    wcj_cmd c;
    c = new_cmd(OP_CFG_WR);
    c.address = address;
    c.data = data;
    if (randomize_ignored) begin
      c.count = 4'($urandom);
      c.lba = {$urandom, $urandom};
    end
    return c;
  endfunction

  function automatic wcj_cmd make_cfg_read(bit [7:0] address);
    wcj_cmd c;
    c = new_cmd(OP_CFG_RD);
    c.address = address;
    if (randomize_ignored) begin
      c.count = 4'($urandom);
      c.lba = {$urandom, $urandom};
      c.data = {$urandom, $urandom};
    end
    return c;
  endfunction

  function automatic void send(wcj_cmd c);
    send_queue.push_back(c);
  endfunction

  // Commands sent or waiting, and not yet answered
  function automatic int in_flight();
    return send_queue.size() + answer_queue.size();
  endfunction

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return $urandom_range(high, low);
  endfunction

  function automatic bit chance(int pct);
    return pct >= 100 || (pct > 0 && $urandom_range(99, 0) < pct);
  endfunction

endpackage
