// Journal reference model

package wcj_model_pkg;

  // opcodes, status codes and registers
  localparam bit [3:0] OP_WRITE = 4'd1;
  localparam bit [3:0] OP_READ = 4'd2;
  localparam bit [3:0] OP_CFG_WR = 4'd3;
  localparam bit [3:0] OP_CFG_RD = 4'd4;

  localparam bit [3:0] ST_OK = 4'd0;
  localparam bit [3:0] ST_FRAMING = 4'd1;
  localparam bit [3:0] ST_BAD_REQUEST = 4'd2;
  localparam bit [3:0] ST_DISABLED = 4'd3;
  localparam bit [3:0] ST_REFUSED = 4'd4;
  localparam bit [3:0] ST_FATAL = 4'd5;

  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CTRL = 8'h01;
  localparam bit [7:0] REG_STATUS = 8'h02;
  localparam bit [7:0] REG_LOG_BASE = 8'h03;
  localparam bit [7:0] REG_LOG_SIZE = 8'h04;
  localparam bit [7:0] REG_AGE_LIMIT = 8'h05;
  localparam bit [7:0] REG_RUN_HOLD = 8'h06;
  localparam bit [7:0] REG_HEAD = 8'h07;
  localparam bit [7:0] REG_TAIL = 8'h08;
  localparam bit [7:0] REG_DURABLE = 8'h09;
  localparam bit [7:0] REG_WRITE_COUNT = 8'h0A;
  localparam bit [7:0] REG_READ_COUNT = 8'h0B;
  localparam bit [7:0] REG_RUN_COUNT = 8'h0C;
  localparam bit [7:0] REG_DESTAGE_COUNT = 8'h0D;
  localparam bit [7:0] REG_FORCED_COUNT = 8'h0E;
  localparam bit [7:0] REG_ERROR_COUNT = 8'h0F;

  localparam bit [63:0] ID_VALUE = 64'h0000_0000_5743_4A01;
  localparam bit [31:0] IDCODE_VALUE = 32'h15C7_A001;

  // header bits that the block ignores
  localparam bit [255:0] HEADER_IGNORED = {64'h0, 56'hFF_FFFF_FFFF_FFFF, 8'h0, 28'hFFF_FFFF, 36'h0, 28'hFFF_FFFF, 4'h0, 16'h0, 12'hFFF, 4'h0};

  // cycles after an AXI4 error beat at the port within which a new command may still pass
  localparam int FATAL_SLACK = 8;

  // kinds of CFG_RD expectation
  localparam int VALUE_EXACT = 0;
  localparam int VALUE_COUNTER = 1;
  localparam int VALUE_STATUS = 2;
  localparam int VALUE_POINTER = 3;
  localparam int VALUE_FORCED = 4;
  localparam int VALUE_RUNS = 5;
  localparam int VALUE_SECTORS = 6;
  localparam int VALUE_TAIL = 7;
  localparam int VALUE_SETTING = 8;

  // Cycles without an AXI4 transaction or a backend beat after which the tail has settled: it
  // moves one segment about every 8 cycles, so 64 segments take about 512
  localparam int TAIL_QUIET_CYCLES = 1024;

  // kinds of counter
  localparam int COUNT_WRITES = 0;
  localparam int COUNT_READS = 1;
  localparam int COUNT_ERRORS = 2;

  // error reporting shared by every part of the bench
  longint unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned error_limit = 20;
  bit quiet = 0;

  function automatic void fail(string text);
    errors++;
    if (!quiet) begin
      $display("ERROR cycle %0d: %s", cycle, text);
      if (errors >= error_limit) begin
        $display("BENCH FAIL: stopped after %0d errors", errors);
        $finish;
      end
    end
  endfunction

  function automatic string status_name(bit [3:0] status);
    case (status)
      ST_OK: return "OK";
      ST_FRAMING: return "FRAMING";
      ST_BAD_REQUEST: return "BAD_REQUEST";
      ST_DISABLED: return "DISABLED";
      ST_REFUSED: return "REFUSED";
      ST_FATAL: return "FATAL";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  function automatic string status_set(bit [7:0] allowed);
    string text = "";
    for (int i = 0; i < 8; i++) begin
      if (allowed[i]) begin
        text = (text == "") ? status_name(4'(i)) : {text, " or ", status_name(4'(i))};
      end
    end
    return text;
  endfunction

  // Mix 64 bits (splitmix64 finaliser)
  function automatic longint unsigned mix64(longint unsigned x);
    longint unsigned z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Build one payload beat of a sector from its LBA, write serial and beat index
  function automatic logic [255:0] payload(logic [35:0] lba, int unsigned serial, int beat);
    logic [255:0] data;
    longint unsigned word1;
    longint unsigned word2;
    longint unsigned word3;
    word1 = mix64({serial[27:0], lba} ^ longint'(beat));
    word2 = mix64(word1);
    word3 = mix64(word2);
    data[35:0] = lba;
    data[39:36] = beat[3:0];
    data[71:40] = serial;
    data[127:72] = word1[55:0];
    data[191:128] = word2;
    data[255:192] = word3;
    return data;
  endfunction

  // Recover LBA, serial and beat from a payload beat
  function automatic bit decode(logic [255:0] data, output logic [35:0] lba, output int unsigned serial, output int beat);
    lba = data[35:0];
    beat = int'(data[39:36]);
    serial = data[71:40];
    return data === payload(lba, serial, beat);
  endfunction

  function automatic string describe(logic [255:0] data);
    logic [35:0] lba;
    int unsigned serial;
    int beat;
    if (decode(data, lba, serial, beat)) begin
      return $sformatf("lba 0x%09h serial %0d beat %0d", lba, serial, beat);
    end
    return $sformatf("no payload beat (%h...)", data[255:192]);
  endfunction

  // One command packet, with its prediction and its response
  class wcj_cmd;
    bit [3:0] opcode;
    bit [15:0] tag;
    bit [3:0] count;
    bit [35:0] lba;
    bit [7:0] address;
    bit [63:0] data;
    int beats;
    int unsigned serial;
    bit [255:0] noise;

    bit [7:0] allowed;
    bit [3:0] status;
    bit malformed;
    bit deferred;
    int unsigned expect_serial[8];
    int value_kind;
    bit [63:0] value;
    bit must_idle;
    int unsigned overflows;
    int unsigned write_mark;
    bit enable_seen;
    bit tail_settled;
    int unsigned runs_seen;
    longint unsigned allocated_seen;
    longint unsigned processed_at;

    bit header_taken;
    longint unsigned header_at;
    bit done;
    bit [3:0] got_status;
    bit [7:0] got_coverage;
    bit [63:0] got_data;
    longint unsigned answered_at;
    longint unsigned finished_at;

    function new(bit [3:0] opcode, bit [15:0] tag);
      this.opcode = opcode;
      this.tag = tag;
      this.count = 0;
      this.lba = 0;
      this.address = 0;
      this.data = 0;
      this.beats = 1;
      this.serial = 0;
      this.noise = '0;
      this.allowed = 0;
      this.status = 0;
      this.malformed = 0;
      this.deferred = 0;
      this.header_taken = 0;
      this.header_at = 0;
      this.processed_at = 0;
      this.overflows = 0;
      this.tail_settled = 0;
      this.done = 0;
    endfunction

    function string name();
      case (opcode)
        OP_WRITE: return $sformatf("WRITE tag %0d lba 0x%09h count %0d serial %0d", tag, lba, count, serial);
        OP_READ: return $sformatf("READ tag %0d lba 0x%09h count %0d", tag, lba, count);
        OP_CFG_WR: return $sformatf("CFG_WR tag %0d reg 0x%02h data 0x%0h", tag, address, data);
        OP_CFG_RD: return $sformatf("CFG_RD tag %0d reg 0x%02h", tag, address);
        default: return $sformatf("opcode %0d tag %0d", opcode, tag);
      endcase
    endfunction

    function logic [255:0] header();
      logic [255:0] beat;
      beat = noise & HEADER_IGNORED;
      beat[3:0] = opcode;
      beat[31:16] = tag;
      beat[35:32] = count;
      beat[99:64] = lba;
      beat[135:128] = address;
      beat[255:192] = data;
      return beat;
    endfunction

    // Beat i of the packet, header first
    function logic [255:0] beat(int i);
      if (i == 0) begin
        return header();
      end
      return payload(lba + 36'((i - 1) / 16), serial, (i - 1) % 16);
    endfunction
  endclass

  // one log sector as the model allocated it, with what it held until the new write's AW
  typedef struct {
    bit [35:0] lba;
    int unsigned serial;
    bit [20:0] pointer;
    bit durable;
    bit issued;
    bit previous;
    bit [35:0] previous_lba;
    int unsigned previous_serial;
    bit previous_durable;
  } slot_t;

  // one AXI4 write burst that an accepted WRITE needs
  typedef struct {
    longint unsigned addr;
    int len;
    int unsigned serial;
  } burst_t;

  // one WRITE that took effect
  typedef struct {
    bit [35:0] lba;
    int count;
    int epoch;
  } write_t;

  // Reference model of the journal as seen at its ports
  class wcj_model;
    // Registers as the commands in flight will find them. A CFG_WR changes these from its last
    // beat, because every later command waits until it has taken effect.
    bit enable;
    bit [63:0] log_base;
    int log_size;
    bit [63:0] age_limit;
    bit [63:0] run_hold;
    bit [63:0] forced_seen;

    // Registers as a CFG_RD samples them. A CFG_WR takes effect when its response header is
    // formed, which the model learns from its status, so one answered FATAL changes nothing.
    bit formed_enable;
    bit [63:0] formed_log_base;
    int formed_log_size;
    bit [63:0] formed_age_limit;
    bit [63:0] formed_run_hold;

    // journal state
    bit [20:0] head;
    longint unsigned allocated;
    int epoch;
    bit fatal;
    longint unsigned fatal_at;
    bit fatal_answered;
    bit idle_known;
    bit bist_window;
    int unsigned write_mark;
    int unsigned unanswered;
    int unsigned writes_unanswered;
    int unsigned data_unanswered;
    longint unsigned port_active_at;
    longint unsigned data_header_at;
    int unsigned answered[3];
    int axi_outstanding;

    // sector data
    int unsigned newest[longint unsigned];
    int unsigned backend_last[longint unsigned];
    bit backend_seen[longint unsigned];
    int held;
    slot_t log_map[longint unsigned];
    burst_t bursts[$];
    write_t writes[int unsigned];

    // Write pieces of each chunk since the index was last known empty, by bucket and tag
    int unsigned chunk_pieces[int unsigned][int unsigned];
    bit aging_steady;

    // forced destages that the writes so far must have caused, and may have caused
    int unsigned forced_floor;
    int unsigned forced_ceiling;

    // backend counts since the last core reset, with a short history for counter reads
    int unsigned runs;
    int unsigned sectors;
    int unsigned sectors_sent;
    int unsigned runs_history[8];
    int unsigned sectors_history[8];

    // statistics
    int unsigned stat_writes;
    int unsigned stat_reads;
    int unsigned stat_sectors_written;
    int unsigned stat_read_sectors;
    int unsigned stat_read_covered;
    int unsigned stat_runs;
    int unsigned stat_run_sectors;

    function new();
      epoch = 0;
      held = 0;
      stat_writes = 0;
      stat_reads = 0;
      stat_sectors_written = 0;
      stat_read_sectors = 0;
      stat_read_covered = 0;
      stat_runs = 0;
      stat_run_sectors = 0;
      bist_window = 0;
      core_reset();
    endfunction

    // Clear the journal as a core reset does, keeping what the backend holds
    function void core_reset();
      enable = 0;
      log_base = 0;
      log_size = 20;
      age_limit = 4096;
      run_hold = 1024;
      forced_seen = 0;
      formed_enable = 0;
      formed_log_base = 0;
      formed_log_size = 20;
      formed_age_limit = 4096;
      formed_run_hold = 1024;
      head = 0;
      allocated = 0;
      epoch++;
      fatal = 0;
      fatal_at = 0;
      fatal_answered = 0;
      idle_known = 1;
      write_mark = 0;
      unanswered = 0;
      writes_unanswered = 0;
      data_unanswered = 0;
      port_active_at = 0;
      data_header_at = 0;
      answered[COUNT_WRITES] = 0;
      answered[COUNT_READS] = 0;
      answered[COUNT_ERRORS] = 0;
      axi_outstanding = 0;
      newest.delete();
      held = 0;
      log_map.delete();
      bursts.delete();
      runs = 0;
      sectors = 0;
      sectors_sent = 0;
      chunk_pieces.delete();
      aging_steady = 1;
      forced_floor = 0;
      forced_ceiling = 0;
      for (int i = 0; i < 8; i++) begin
        runs_history[i] = 0;
        sectors_history[i] = 0;
      end
    endfunction

    // Keep the backend counts of the last cycles
    function void tick(longint unsigned now);
      runs_history[now % 8] = runs;
      sectors_history[now % 8] = sectors;
    endfunction

    function int unsigned ring();
      return 1 << log_size;
    endfunction

    function int unsigned segment();
      return 1 << (log_size - 6);
    endfunction

    function bit [20:0] pointer_mask();
      return 21'((longint'(1) << (log_size + 1)) - 1);
    endfunction

    function longint unsigned base_sector();
      return longint'(log_base[39:12]) << 3;
    endfunction

    function void set_fatal(longint unsigned now);
      if (!fatal) begin
        fatal = 1;
        fatal_at = now;
        $display("NOTE cycle %0d: AXI4 SLVERR taken, the journal is fatal from now", now);
      end
    endfunction

    function bit fatal_certain(longint unsigned now);
      return fatal && now > fatal_at + FATAL_SLACK;
    endfunction

    function int held_sectors();
      return held;
    endfunction

    function bit backend_has(longint unsigned lba, int unsigned serial);
      return backend_seen.exists((lba << 28) | longint'(serial[27:0]));
    endfunction

    // Take the next log sectors after the head, and list the bursts that carry them
    function void allocate(wcj_cmd c);
      int unsigned offset;
      int unsigned skip;
      longint unsigned first;
      longint unsigned sector;
      int remaining;
      int piece;
      offset = int'(head) & (segment() - 1);
      if (offset + c.count > segment()) begin
        skip = segment() - offset;
        head = (head + 21'(skip)) & pointer_mask();
        allocated += skip;
      end
      first = base_sector() + longint'(head & 21'(ring() - 1));
      for (int i = 0; i < c.count; i++) begin
        slot_t slot;
        slot.previous = 0;
        slot.previous_lba = 0;
        slot.previous_serial = 0;
        slot.previous_durable = 0;

        // The block may still read the old content until it issues the new write
        if (log_map.exists(first + longint'(i))) begin
          slot = log_map[first + longint'(i)];
          slot.previous = 1;
          slot.previous_lba = slot.lba;
          slot.previous_serial = slot.serial;
          slot.previous_durable = slot.durable;
        end
        slot.lba = c.lba + 36'(i);
        slot.serial = c.serial;
        slot.pointer = (head + 21'(i)) & pointer_mask();
        slot.durable = 0;
        slot.issued = 0;
        log_map[first + longint'(i)] = slot;
      end
      sector = first;
      remaining = c.count;
      while (remaining > 0) begin
        burst_t burst;
        piece = 8 - int'(sector % 8);
        if (piece > remaining) begin
          piece = remaining;
        end
        burst.addr = sector << 9;
        burst.len = piece * 16 - 1;
        burst.serial = c.serial;
        bursts.push_back(burst);
        sector += longint'(piece);
        remaining -= piece;
      end
      head = (head + 21'(c.count)) & pointer_mask();
      allocated += c.count;
    endfunction

    // A chunk holds an index entry for certain while one of its sectors has its newest data short of the backend
    function bit chunk_held(longint unsigned chunk);
      for (int i = 0; i < 16; i++) begin
        longint unsigned sector;
        sector = (chunk << 4) + longint'(i);
        if (newest.exists(sector) && !(backend_last.exists(sector) && backend_last[sector] == newest[sector])) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Bound the forced destages of one insert by what its bucket may and must hold. A piece
    // adds at most two entries to its chunk (a split), so a chunk written in p pieces holds at
    // most 2p - 1, and each forced destage frees one way, so an insert forces at most as many
    // as it overflows by. Four other chunks still held fill the bucket for certain.
    function void bucket_insert(wcj_cmd c, longint unsigned chunk, bit certain_possible);
      int unsigned bucket;
      int unsigned own;
      int possible;
      int held_others;
      int added;
      int over;
      bucket = int'(chunk & 64'h1FF);
      own = int'(chunk >> 9);
      possible = 0;
      held_others = 0;
      added = 1;
      if (chunk_pieces.exists(bucket)) begin
        foreach (chunk_pieces[bucket][tag]) begin
          possible += (chunk_pieces[bucket][tag] >= 3) ? 4 : int'(2 * chunk_pieces[bucket][tag] - 1);
          if (tag == own) begin
            added = 2;
          end else if (chunk_held((longint'(tag) << 9) | longint'(bucket))) begin
            held_others++;
          end
        end
      end
      if (possible > 4) begin
        possible = 4;
      end
      over = possible + added - 4;
      if (over > 0) begin
        forced_ceiling += (over < added) ? over : added;
      end
      if (certain_possible && held_others >= 4) begin
        c.overflows++;
      end
      chunk_pieces[bucket][own] = (added == 2) ? chunk_pieces[bucket][own] + 1 : 1;
    endfunction

    // Enter a WRITE into the bucket view. An overflow counts as certain only where no entry of
    // the journal can be aged or in the gather: enabled with AGE_LIMIT and the 75% mark out of
    // reach (64 sectors of margin for writes taken before the insert), no change of CTRL or
    // AGE_LIMIT since the index was empty, and every earlier write answered, so that no bank
    // is stalled and each earlier forced run has been retired.
    function void view_write(wcj_cmd c);
      bit certain_possible;
      longint unsigned first;
      longint unsigned last;
      if (idle_known) begin
        chunk_pieces.delete();
        aging_steady = 1;
      end
      certain_possible = aging_steady && !fatal && writes_unanswered == 0 && allocated + 64 <= age_limit
                         && allocated + 64 <= longint'(3 * ring() / 4);
      first = longint'(c.lba) >> 4;
      last = (longint'(c.lba) + longint'(c.count) - 1) >> 4;
      for (longint unsigned chunk = first; chunk <= last; chunk++) begin
        bucket_insert(c, chunk, certain_possible);
      end
    endfunction

    // Record a WRITE's sectors as the newest data
    function void take_write(wcj_cmd c);
      write_t record;
      for (int i = 0; i < c.count; i++) begin
        longint unsigned sector;
        sector = longint'(c.lba) + longint'(i);
        if (!newest.exists(sector) || (backend_last.exists(sector) && backend_last[sector] == newest[sector])) begin
          held++;
        end
        newest[sector] = c.serial;
      end
      record.lba = c.lba;
      record.count = c.count;
      record.epoch = epoch;
      writes[c.serial] = record;
      stat_writes++;
      stat_sectors_written += c.count;
    endfunction

    function bit register_writable(bit [7:0] address);
      return address inside {REG_CTRL, REG_LOG_BASE, REG_LOG_SIZE, REG_AGE_LIMIT, REG_RUN_HOLD};
    endfunction

    // Apply an accepted CFG_WR
    function void apply_cfg_write(wcj_cmd c);
      case (c.address)
        REG_CTRL: begin
          enable = c.data[0];
          aging_steady = 0;
        end
        REG_LOG_BASE: begin
          log_base = c.data & 64'hFF_FFFF_F000;
          head = 0;
          allocated = 0;
          log_map.delete();
        end
        REG_LOG_SIZE: begin
          log_size = int'(c.data);
          head = 0;
          allocated = 0;
          log_map.delete();
        end
        REG_AGE_LIMIT: begin
          age_limit = c.data & 64'hF_FFFF;
          aging_steady = 0;
        end
        REG_RUN_HOLD: run_hold = c.data & 64'hFFFF;
        default: ;
      endcase
    endfunction

    // Take a CFG_WR into the registers that CFG_RD samples, once its response shows it took effect
    function void commit_cfg_write(wcj_cmd c);
      case (c.address)
        REG_CTRL: formed_enable = c.data[0];
        REG_LOG_BASE: formed_log_base = c.data & 64'hFF_FFFF_F000;
        REG_LOG_SIZE: formed_log_size = int'(c.data);
        REG_AGE_LIMIT: formed_age_limit = c.data & 64'hF_FFFF;
        REG_RUN_HOLD: formed_run_hold = c.data & 64'hFFFF;
        default: ;
      endcase
    endfunction

    // Drop the effect of a CFG_WR that was answered FATAL from what later commands find. Every
    // command formed after it is FATAL too, so the pointers are left as they are.
    function void restore_settings();
      enable = formed_enable;
      log_base = formed_log_base;
      log_size = formed_log_size;
      age_limit = formed_age_limit;
      run_hold = formed_run_hold;
    endfunction

    // Value that a CFG_RD of a writable register returns
    function bit [63:0] formed_register(bit [7:0] address);
      case (address)
        REG_CTRL: return {63'b0, formed_enable};
        REG_LOG_BASE: return formed_log_base;
        REG_LOG_SIZE: return 64'(formed_log_size);
        REG_AGE_LIMIT: return formed_age_limit;
        REG_RUN_HOLD: return formed_run_hold;
        default: return 0;
      endcase
    endfunction

    // Predict the response of a command once its last beat has been accepted
    function void process(wcj_cmd c, longint unsigned now);
      bit data_command;
      bit [3:0] status;
      int expected_beats;
      data_command = (c.opcode == OP_WRITE) || (c.opcode == OP_READ);
      expected_beats = (c.opcode == OP_WRITE) ? 1 + 16 * int'(c.count) : 1;
      c.processed_at = now;
      c.malformed = 0;
      c.deferred = 0;
      c.allowed = 0;
      c.must_idle = 0;
      c.write_mark = write_mark;
      c.enable_seen = enable;

      // Apply the checks in the specification's order
      if (!(c.opcode inside {OP_WRITE, OP_READ, OP_CFG_WR, OP_CFG_RD})) begin
        status = ST_BAD_REQUEST;
      end else if (data_command && (c.count == 0 || c.count > 8)) begin
        status = ST_BAD_REQUEST;
      end else if (c.beats != expected_beats) begin
        status = ST_FRAMING;
      end else if (fatal_certain(now)) begin
        status = ST_FATAL;
      end else if (data_command && !enable) begin
        status = ST_DISABLED;
      end else if (c.opcode == OP_CFG_WR && (!register_writable(c.address)
                   || (c.address == REG_LOG_SIZE && (c.data < 9 || c.data > 20)))) begin
        status = ST_BAD_REQUEST;
      end else if (c.opcode == OP_CFG_WR && c.address inside {REG_LOG_BASE, REG_LOG_SIZE}
                   && (enable || !idle_known)) begin
        status = ST_REFUSED;
        if (!enable && held == 0 && writes_unanswered == 0) begin
          c.allowed[ST_OK] = 1;
          c.deferred = 1;
        end
      end else begin
        status = ST_OK;
      end
      c.status = status;
      c.allowed[status] = 1;
      c.malformed = !(c.opcode inside {OP_WRITE, OP_READ, OP_CFG_WR, OP_CFG_RD})
                    || (data_command && (c.count == 0 || c.count > 8)) || c.beats != expected_beats;

      // Allow FATAL where the AXI4 error came just before
      if (fatal && !fatal_certain(now) && !c.malformed) begin
        c.allowed[ST_FATAL] = 1;
      end

      // Take the effect at once where it is certain
      if (status == ST_OK) begin
        case (c.opcode)
          OP_WRITE: begin
            allocate(c);
            view_write(c);
            take_write(c);
            write_mark++;
            idle_known = 0;
            writes_unanswered++;
            data_unanswered++;
          end
          OP_READ: begin
            data_unanswered++;
            for (int i = 0; i < 8; i++) begin
              longint unsigned sector;
              sector = longint'(c.lba) + longint'(i);
              c.expect_serial[i] = (i < c.count && newest.exists(sector)) ? newest[sector] : 0;
            end
            stat_reads++;
          end
          OP_CFG_WR: apply_cfg_write(c);
          OP_CFG_RD: predict_register(c, now);
          default: ;
        endcase
      end else if (status == ST_FATAL && c.opcode == OP_CFG_RD) begin
        predict_register(c, now);
      end
      unanswered++;
    endfunction

    // Predict what a CFG_RD returns
    function void predict_register(wcj_cmd c, longint unsigned now);
      bit quiet_before;
      quiet_before = (unanswered == 0);
      c.value_kind = VALUE_EXACT;
      c.value = 0;
      // The journal is idle only once every READ and WRITE ahead has been answered
      c.must_idle = idle_known && data_unanswered == 0;
      case (c.address)
        REG_ID: c.value = ID_VALUE;
        REG_CTRL: begin
          c.value_kind = VALUE_SETTING;
          c.value = {63'b0, enable};
        end
        REG_STATUS: c.value_kind = VALUE_STATUS;
        REG_LOG_BASE: begin
          c.value_kind = VALUE_SETTING;
          c.value = log_base;
        end
        REG_LOG_SIZE: begin
          c.value_kind = VALUE_SETTING;
          c.value = 64'(log_size);
        end
        REG_AGE_LIMIT: begin
          c.value_kind = VALUE_SETTING;
          c.value = age_limit;
        end
        REG_RUN_HOLD: begin
          c.value_kind = VALUE_SETTING;
          c.value = run_hold;
        end
        REG_HEAD: begin
          c.value = 64'(head);
          if (!quiet_before || fatal) begin
            c.value_kind = VALUE_POINTER;
          end
        end
        REG_DURABLE: begin
          c.value = 64'(head);
          if (!quiet_before || fatal) begin
            c.value_kind = VALUE_POINTER;
          end
        end
        REG_TAIL: begin
          c.value = 64'(head);
          if (!idle_known || fatal) begin
            c.value_kind = VALUE_TAIL;
            c.tail_settled = !fatal && data_unanswered == 0 && now >= port_active_at + longint'(TAIL_QUIET_CYCLES);
            c.runs_seen = runs;
            c.allocated_seen = allocated;
          end
        end
        REG_WRITE_COUNT: begin
          c.value_kind = VALUE_COUNTER;
          c.value = {32'(COUNT_WRITES), answered[COUNT_WRITES]};
        end
        REG_READ_COUNT: begin
          c.value_kind = VALUE_COUNTER;
          c.value = {32'(COUNT_READS), answered[COUNT_READS]};
        end
        REG_ERROR_COUNT: begin
          c.value_kind = VALUE_COUNTER;
          c.value = {32'(COUNT_ERRORS), answered[COUNT_ERRORS]};
        end
        REG_RUN_COUNT: begin
          c.value_kind = VALUE_RUNS;
          c.value = 64'(runs_history[(now - 4) % 8]);
        end
        REG_DESTAGE_COUNT: begin
          c.value_kind = VALUE_SECTORS;
          c.value = 64'(sectors_history[(now - 4) % 8]);
        end
        REG_FORCED_COUNT: begin
          c.value_kind = VALUE_FORCED;
          c.value = (64'(forced_floor) > forced_seen) ? 64'(forced_floor) : forced_seen;
        end
        default: c.value_kind = VALUE_EXACT;
      endcase
    endfunction

    // Whether a response may carry this status. Headers are formed in command order, so once one
    // has been answered FATAL every later one is, unless its opcode, count or length is bad.
    function bit status_allowed(wcj_cmd c, bit [3:0] status, longint unsigned now);
      bit [7:0] allowed;
      allowed = c.allowed;
      if (fatal && now > fatal_at && !c.malformed) begin
        allowed[ST_FATAL] = 1;
      end
      if (fatal_answered && !c.malformed) begin
        allowed = 8'(1) << ST_FATAL;
      end
      if (status > 7) begin
        return 0;
      end
      return allowed[status];
    endfunction

    // Check the value that a CFG_RD returned. Response counters are exact, since the block counts
    // a response as it is sent and so a CFG_RD sees every response ahead of its own. Run counters
    // lie between their values at the command's last beat and at its response, because the model
    // does not know when the register is read. Where no run ends in between, both bounds are
    // equal and the check is exact; otherwise the bound is all the model can know.
    function void check_register(wcj_cmd c, bit [63:0] got, bit [3:0] status, longint unsigned now);
      string what;
      what = c.name();

      // HEAD and DURABLE are free once fatal
      if (fatal && c.value_kind == VALUE_EXACT && c.address inside {REG_HEAD, REG_DURABLE}) begin
        c.value_kind = VALUE_POINTER;
      end
      case (c.value_kind)
        VALUE_EXACT: begin
          if (got !== c.value) begin
            fail($sformatf("%s returned 0x%0h, expected 0x%0h", what, got, c.value));
          end
        end
        // CTRL, LOG_BASE, LOG_SIZE, AGE_LIMIT and RUN_HOLD, as every CFG_WR ahead left them
        VALUE_SETTING: begin
          if (got !== formed_register(c.address)) begin
            fail($sformatf("%s returned 0x%0h, expected 0x%0h from the CFG_WRs answered OK ahead of it", what, got,
                           formed_register(c.address)));
          end
        end
        VALUE_POINTER: begin
          if (got > 64'(pointer_mask())) begin
            fail($sformatf("%s returned 0x%0h, beyond the pointer range of LOG_SIZE %0d", what, got, log_size));
          end
        end
        // WRITE_COUNT, READ_COUNT and ERROR_COUNT, exact
        VALUE_COUNTER: begin
          int kind;
          kind = int'(c.value[63:32]);
          if (got != 64'(answered[kind])) begin
            fail($sformatf("%s returned %0d, expected %0d from the responses ahead of it", what, got, answered[kind]));
          end
        end
        // RUN_COUNT, exact while no run ends at the backend around the command
        VALUE_RUNS: begin
          if (got < c.value || got > 64'(runs)) begin
            fail($sformatf("%s returned %0d, the backend accepted %0d to %0d runs meanwhile", what, got, c.value, runs));
          end
        end
        // DESTAGE_COUNT, counted by whole runs, exact while no run ends around the command
        VALUE_SECTORS: begin
          if (got < c.value || got > 64'(sectors)) begin
            fail($sformatf("%s returned %0d, the backend accepted runs of %0d to %0d sectors meanwhile", what, got,
                           c.value, sectors));
          end
        end
        // Exact where the bucket view is, as in a bucket overflowed once by a new tag while nothing ages
        VALUE_FORCED: begin
          if (got < c.value || got > 64'(forced_ceiling)) begin
            fail($sformatf("%s returned %0d, expected %0d to %0d forced destages", what, got, c.value, forced_ceiling));
          end else begin
            forced_seen = got;
          end
        end
        VALUE_STATUS: check_status_register(c, got, now);
        VALUE_TAIL: check_tail(c, got);
        default: ;
      endcase
    endfunction

    // A log sector is in use while its write is the newest of its LBA and has not reached the backend
    function bit sector_in_use(slot_t slot);
      return newest.exists(slot.lba) && newest[slot.lba] == slot.serial && !backend_has(slot.lba, slot.serial);
    endfunction

    // Check TAIL against the sectors in use, counted back from HEAD as it was at the CFG_RD. TAIL
    // never passes a sector in use. Once no READ or WRITE is in flight and the AXI4 and backend
    // ports have been quiet for TAIL_QUIET_CYCLES, with no write or run until the answer, TAIL
    // equals HEAD when no sector is in use, and otherwise lies in the segment of the oldest
    // sector in use, at or before it, because the tail moves by whole segments up to the head.
    function void check_tail(wcj_cmd c, bit [63:0] got);
      bit [20:0] mask;
      bit [20:0] head_then;
      bit [20:0] oldest;
      bit [20:0] segment_start;
      longint unsigned tail_back;
      longint unsigned oldest_back;
      longint unsigned limit_back;
      bit any;
      string what;
      what = c.name();
      mask = pointer_mask();
      if (got > 64'(mask)) begin
        fail($sformatf("%s returned 0x%0h, beyond the pointer range of LOG_SIZE %0d", what, got, log_size));
        return;
      end
      if (fatal) begin
        return;
      end
      head_then = c.value[20:0];

      // Find the oldest sector in use that was allocated before the CFG_RD
      any = 0;
      oldest = 0;
      oldest_back = 0;
      foreach (log_map[sector]) begin
        longint unsigned back;
        if (!sector_in_use(log_map[sector])) begin
          continue;
        end
        back = longint'((head_then - log_map[sector].pointer) & mask);
        if (back == 0 || back > longint'(ring())) begin
          continue;
        end
        if (!any || back > oldest_back) begin
          any = 1;
          oldest = log_map[sector].pointer;
          oldest_back = back;
        end
      end

      // Never past a sector in use, never a ring behind HEAD, and ahead of HEAD only by later writes
      tail_back = longint'((head_then - 21'(got)) & mask);
      if (tail_back > longint'(ring())) begin
        if (any || longint'((21'(got) - head_then) & mask) > allocated - c.allocated_seen) begin
          fail($sformatf("%s returned 0x%0h, outside the ring behind HEAD 0x%0h", what, got, head_then));
        end
        return;
      end
      if (any && tail_back < oldest_back) begin
        fail($sformatf("%s returned 0x%0h, past log sector 0x%0h, which is still in use (HEAD 0x%0h)", what, got,
                       oldest, head_then));
        return;
      end

      // Once settled, at most the rest of the oldest sector's segment behind it
      if (!c.tail_settled || runs != c.runs_seen || write_mark != c.write_mark) begin
        return;
      end
      if (!any) begin
        if (21'(got) != head_then) begin
          fail($sformatf("%s returned 0x%0h, expected 0x%0h: no log sector is in use and the ports have been quiet for %0d cycles",
                         what, got, head_then, TAIL_QUIET_CYCLES));
        end
        return;
      end
      segment_start = oldest & ~21'(segment() - 1);
      limit_back = longint'((head_then - segment_start) & mask);
      if (tail_back > limit_back) begin
        fail($sformatf("%s returned 0x%0h, expected 0x%0h to 0x%0h: the oldest log sector in use is 0x%0h and the ports have been quiet for %0d cycles",
                       what, got, segment_start, oldest, oldest, TAIL_QUIET_CYCLES));
      end
    endfunction

    function void check_status_register(wcj_cmd c, bit [63:0] got, longint unsigned now);
      string what;
      what = c.name();
      if (got[63:4] != 0) begin
        fail($sformatf("%s returned 0x%0h, bits 63:4 not zero", what, got));
      end
      if (got[2] && !bist_window) begin
        fail($sformatf("%s shows bist_busy while commands are accepted", what));
      end
      if (fatal_certain(c.processed_at) && !got[1]) begin
        fail($sformatf("%s shows no fatal after the AXI4 error", what));
      end
      if (!fatal && got[1]) begin
        fail($sformatf("%s shows fatal with no AXI4 error", what));
      end
      // A READ or WRITE taken after the CFG_RD may be in flight when STATUS is read
      if (c.must_idle && data_header_at < c.processed_at && !got[0]) begin
        fail($sformatf("%s shows busy in a journal that was idle and has taken no write since", what));
      end
      if (c.must_idle && data_header_at < c.processed_at && got[3]) begin
        fail($sformatf("%s shows log_full in an idle journal", what));
      end
      if (got[0] && !fatal && write_mark == c.write_mark) begin
        if (held > 0) begin
          fail($sformatf("%s shows idle while %0d sectors have not reached the backend", what, held));
        end
        if (!c.enable_seen && axi_outstanding > 0) begin
          fail($sformatf("%s shows idle while %0d AXI4 transactions are outstanding", what, axi_outstanding));
        end
      end
      if (got[0] && !enable && write_mark == c.write_mark && !fatal) begin
        idle_known = 1;
      end
    endfunction

    // Check the coverage of one sector of a READ
    function void check_coverage(wcj_cmd c, int i, bit covered);
      longint unsigned sector;
      int unsigned serial;
      sector = longint'(c.lba) + longint'(i);
      serial = c.expect_serial[i];
      stat_read_sectors++;
      if (covered) begin
        stat_read_covered++;
      end
      if (fatal) begin
        return;
      end
      if (covered && serial == 0) begin
        fail($sformatf("%s covers sector 0x%09h, which no write since the last core reset holds", c.name(), sector));
      end
      if (!covered && serial != 0 && !backend_has(sector, serial)) begin
        fail($sformatf("%s does not cover sector 0x%09h, whose newest write (serial %0d) has not reached the backend",
                       c.name(), sector, serial));
      end
    endfunction

    // Account for a response once it has been checked
    function void answer(wcj_cmd c, bit [3:0] status);
      if (unanswered > 0) begin
        unanswered--;
      end
      if (c.opcode == OP_WRITE && c.status == ST_OK && writes_unanswered > 0) begin
        writes_unanswered--;
      end
      if ((c.opcode == OP_WRITE || c.opcode == OP_READ) && c.status == ST_OK && data_unanswered > 0) begin
        data_unanswered--;
      end

      // A certain overflow has had its forced destage once the write is answered
      if (c.opcode == OP_WRITE && status == ST_OK && aging_steady) begin
        forced_floor += c.overflows;
      end
      if (status == ST_FATAL) begin
        fatal_answered = 1;
      end
      if (status != ST_OK) begin
        answered[COUNT_ERRORS]++;
      end else if (c.opcode == OP_WRITE) begin
        answered[COUNT_WRITES]++;
      end else if (c.opcode == OP_READ) begin
        answered[COUNT_READS]++;
      end
      if (c.deferred && status == ST_OK) begin
        if (held > 0 || writes_unanswered > 0) begin
          fail($sformatf("%s was accepted while the journal held %0d sectors", c.name(), held));
        end
        apply_cfg_write(c);
        idle_known = 1;
      end
      if (c.deferred && status == ST_REFUSED && idle_known) begin
        fail($sformatf("%s was refused in an idle journal", c.name()));
      end

      // Take a CFG_WR's effect as its header was formed
      if (c.opcode == OP_CFG_WR && status == ST_OK) begin
        commit_cfg_write(c);
      end else if (c.opcode == OP_CFG_WR && c.status == ST_OK && !c.deferred) begin
        restore_settings();
      end
    endfunction

    // Check an AW against the next burst that the accepted WRITEs need
    function bit check_aw(longint unsigned addr, int len, output int unsigned serial);
      burst_t burst;
      longint unsigned ring_start;
      longint unsigned ring_end;
      serial = 0;
      ring_start = base_sector() << 9;
      ring_end = ring_start + (longint'(ring()) << 9);
      if (addr % 512 != 0 || len > 127 || (len + 1) % 16 != 0) begin
        fail($sformatf("AW addr 0x%0h len %0d is not whole sectors of at most 4 KB", addr, len));
      end
      if ((addr % 4096) + longint'(len + 1) * 32 > 4096) begin
        fail($sformatf("AW addr 0x%0h len %0d crosses a 4 KB boundary", addr, len));
      end
      if (addr < ring_start || addr + longint'(len + 1) * 32 > ring_end) begin
        fail($sformatf("AW addr 0x%0h len %0d lies outside the log at 0x%0h to 0x%0h", addr, len, ring_start, ring_end));
      end
      if (bursts.size() == 0) begin
        fail($sformatf("AW addr 0x%0h len %0d, but no accepted WRITE needs a burst", addr, len));
        return 0;
      end
      burst = bursts.pop_front();
      serial = burst.serial;
      if (burst.addr != addr || burst.len != len) begin
        fail($sformatf("AW addr 0x%0h len %0d, expected addr 0x%0h len %0d for the write of serial %0d",
                       addr, len, burst.addr, burst.len, burst.serial));
        return 0;
      end
      for (int i = 0; i < (len + 1) / 16; i++) begin
        longint unsigned sector;
        sector = (addr >> 9) + longint'(i);
        if (log_map.exists(sector) && log_map[sector].serial == serial) begin
          log_map[sector].issued = 1;
          log_map[sector].previous = 0;
        end
      end
      return 1;
    endfunction

    // Check one W beat against the sector that the log holds there
    function void check_w(longint unsigned addr, logic [255:0] data);
      longint unsigned sector;
      int beat;
      sector = addr >> 9;
      beat = int'((addr >> 5) % 16);
      if (!log_map.exists(sector)) begin
        fail($sformatf("W beat at 0x%0h for a log sector that no write owns: %s", addr, describe(data)));
        return;
      end
      if (data !== payload(log_map[sector].lba, log_map[sector].serial, beat)) begin
        fail($sformatf("W beat at 0x%0h carries %s, expected lba 0x%09h serial %0d beat %0d",
                       addr, describe(data), log_map[sector].lba, log_map[sector].serial, beat));
      end
    endfunction

    // Mark the sectors of a burst durable once its B response has returned
    function void mark_durable(longint unsigned addr, int len, int unsigned serial);
      for (int i = 0; i < (len + 1) / 16; i++) begin
        longint unsigned sector;
        sector = (addr >> 9) + longint'(i);
        if (log_map.exists(sector) && log_map[sector].serial == serial) begin
          log_map[sector].durable = 1;
        end
      end
    endfunction

    // Check that an AR reads one whole sector of the log whose write is durable
    function void check_ar(longint unsigned addr, int len, bit id);
      longint unsigned sector;
      longint unsigned ring_start;
      ring_start = base_sector();
      sector = addr >> 9;
      if (addr % 512 != 0 || len != 15) begin
        fail($sformatf("AR id %0d addr 0x%0h len %0d is not one whole sector", id, addr, len));
        return;
      end
      if (sector < ring_start || sector >= ring_start + longint'(ring())) begin
        fail($sformatf("AR id %0d addr 0x%0h lies outside the log", id, addr));
      end
      if (!log_map.exists(sector)) begin
        fail($sformatf("AR id %0d addr 0x%0h reads a log sector that holds no write since the last reset or base change",
                       id, addr));
      end else if (log_map[sector].previous && !log_map[sector].issued) begin
        if (!log_map[sector].previous_durable) begin
          fail($sformatf("AR id %0d addr 0x%0h for lba 0x%09h serial %0d before the write's B response",
                         id, addr, log_map[sector].previous_lba, log_map[sector].previous_serial));
        end
      end else if (!log_map[sector].durable) begin
        fail($sformatf("AR id %0d addr 0x%0h for lba 0x%09h serial %0d before the write's B response",
                       id, addr, log_map[sector].lba, log_map[sector].serial));
      end
    endfunction

    // Take one backend run whose last beat the backend accepted
    function void backend_run(bit [35:0] lba, int count, int unsigned serials[32]);
      runs++;
      sectors += count;
      stat_runs++;
      stat_run_sectors += count;
      for (int i = 0; i < count; i++) begin
        longint unsigned sector;
        int unsigned serial;
        sector = longint'(lba) + longint'(i);
        serial = serials[i];
        if (!writes.exists(serial) || sector < longint'(writes[serial].lba)
            || sector >= longint'(writes[serial].lba) + longint'(writes[serial].count)) begin
          fail($sformatf("backend run at 0x%09h carries for sector 0x%09h the data of serial %0d, which wrote no such sector",
                         lba, sector, serial));
          continue;
        end
        if (writes[serial].epoch != epoch) begin
          fail($sformatf("backend run at 0x%09h carries sector 0x%09h serial %0d, written before the last core reset",
                         lba, sector, serial));
        end
        if (backend_last.exists(sector) && serial <= backend_last[sector]) begin
          if (serial == backend_last[sector]) begin
            fail($sformatf("sector 0x%09h reached the backend twice with serial %0d and no newer write between",
                           sector, serial));
          end else begin
            fail($sformatf("sector 0x%09h reached the backend with serial %0d after the newer serial %0d",
                           sector, serial, backend_last[sector]));
          end
          continue;
        end
        if (newest.exists(sector) && newest[sector] == serial) begin
          held--;
        end
        backend_last[sector] = serial;
        backend_seen[(sector << 28) | longint'(serial[27:0])] = 1;
      end
    endfunction

    // Every sector written since the last core reset holds its newest data at the backend
    function int check_final_image();
      int missing;
      missing = 0;
      foreach (newest[sector]) begin
        if (!backend_last.exists(sector) || backend_last[sector] != newest[sector]) begin
          missing++;
          if (missing <= 8) begin
            fail($sformatf("backend lacks sector 0x%09h serial %0d (holds %s)", sector, newest[sector],
                           backend_last.exists(sector) ? $sformatf("serial %0d", backend_last[sector]) : "nothing"));
          end
        end
      end
      if (missing > 8) begin
        fail($sformatf("backend lacks %0d sectors in all", missing));
      end
      return newest.size();
    endfunction
  endclass

endpackage
