// Host command parser and dispatch

module wcj_host_rx
  import wcj_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [BEAT_W-1:0] cmd_data,
  input  logic cmd_last,

  input  logic enable,
  input  logic fatal,

  input  logic [4:0] stage_room,
  output logic stage_valid,
  output logic [BEAT_W-1:0] stage_data,

  output logic [3:0] alloc_count,
  input  logic alloc_ok,
  input  logic [PTR_W:0] alloc_end,
  input  logic [PTR_W-1:0] alloc_pos,
  output logic log_wait,

  output logic [1:0] bank_req_valid,
  input  logic [1:0] bank_req_ready,
  output bank_req_t [1:0] bank_req,

  input  logic rsp_room,
  input  logic cfg_room,
  input  logic cfg_pending,
  input  logic write_room,
  input  logic read_room,

  output logic dispatch_valid,
  output logic [3:0] dispatch_opcode,
  output logic [15:0] dispatch_tag,
  output logic [3:0] dispatch_status,
  output logic dispatch_write,
  output logic dispatch_read,
  output logic dispatch_cfg,
  output logic dispatch_cfg_write,
  output logic [7:0] dispatch_cfg_addr,
  output logic [63:0] dispatch_cfg_value,
  output logic [1:0] dispatch_banks,
  output logic [LBA_W-1:0] dispatch_lba,
  output logic [3:0] dispatch_count,
  output logic [PTR_W-1:0] dispatch_pos,
  output logic [PTR_W:0] dispatch_end,

  output logic commit_write,
  output logic [1:0] commit_banks,
  output logic commit_fresh,

  output logic quiet
);

  // Buffer the command stream
  logic beat_valid;
  logic beat_ready;
  logic beat_last;
  logic [BEAT_W-1:0] beat_data;

  wcj_skid #(
    .WIDTH(BEAT_W + 1)
  ) u_skid (
    .clk(clk),
    .rst(rst),
    .in_valid(cmd_valid),
    .in_ready(cmd_ready),
    .in_data({cmd_last, cmd_data}),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data({beat_last, beat_data})
  );

  // Mark a beat that reached the parser straight from the port
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_fresh <= 1'b0;
    end else begin
      commit_fresh <= cmd_valid && cmd_ready && (!beat_valid || beat_ready);
    end
  end

  // Decode the beat as a header
  logic [3:0] header_opcode;
  logic [15:0] header_tag;
  logic [3:0] header_count;
  logic [LBA_W-1:0] header_lba;
  logic header_sized;
  logic header_count_ok;
  logic header_bad;

  assign header_opcode = beat_data[3:0];
  assign header_tag = beat_data[31:16];
  assign header_count = beat_data[35:32];
  assign header_lba = beat_data[99:64];
  assign header_sized = header_opcode == OP_WRITE || header_opcode == OP_READ;
  assign header_count_ok = header_count != 4'd0 && header_count <= 4'd8;
  assign header_bad = header_opcode == 4'd0 || header_opcode > OP_CFG_RD || (header_sized && !header_count_ok);

  // Hold the command being received
  logic in_payload;
  logic [3:0] cmd_opcode;
  logic [15:0] cmd_tag;
  logic [3:0] cmd_count;
  logic [LBA_W-1:0] cmd_lba;
  logic [7:0] cmd_reg;
  logic [63:0] cmd_value;
  logic cmd_bad;
  logic cmd_staged;
  logic [7:0] beats_left;

  // Judge the command that ends with this beat
  logic ending;
  logic [3:0] end_opcode;
  logic [15:0] end_tag;
  logic end_bad;
  logic end_length_ok;
  logic [3:0] end_status;
  logic end_ok;
  logic end_write;
  logic end_read;
  logic end_cfg;

  assign ending = beat_valid && beat_last;
  assign end_opcode = in_payload ? cmd_opcode : header_opcode;
  assign end_tag = in_payload ? cmd_tag : header_tag;
  assign end_bad = in_payload ? cmd_bad : header_bad;
  assign end_length_ok = in_payload ? (cmd_opcode == OP_WRITE && beats_left == 8'd1) : header_opcode != OP_WRITE;

  // Apply the outcome checks in their stated order
  always_comb begin
    if (end_bad) begin
      end_status = ST_BAD_REQUEST;
    end else if (!end_length_ok) begin
      end_status = ST_FRAMING;
    end else if (fatal) begin
      end_status = ST_FATAL;
    end else if ((end_opcode == OP_WRITE || end_opcode == OP_READ) && !enable) begin
      end_status = ST_DISABLED;
    end else begin
      end_status = ST_OK;
    end
  end

  assign end_ok = end_status == ST_OK;
  assign end_write = end_ok && end_opcode == OP_WRITE;
  assign end_read = end_ok && end_opcode == OP_READ;
  assign end_cfg = (end_ok || end_status == ST_FATAL) && (end_opcode == OP_CFG_WR || end_opcode == OP_CFG_RD);

  // Split the write at its chunk boundary while the payload arrives
  logic [4:0] write_span;
  logic write_cross;
  logic [4:0] write_first;
  logic [1:0] write_banks;
  logic [SET_W-1:0] set_bank0;
  logic [TAG_W-1:0] tag_bank0;
  logic [PTR_W-1:0] pos_second;
  bank_req_t write_part0;
  bank_req_t write_part1;
  bank_req_t [1:0] write_req;

  assign write_span = 5'(cmd_lba[3:0]) + 5'(cmd_count);
  assign write_cross = write_span > 5'd16;

  always_ff @(posedge clk) begin
    write_first <= write_cross ? 5'd16 - 5'(cmd_lba[3:0]) : 5'(cmd_count);
    write_banks <= write_cross ? 2'b11 : (cmd_lba[4] ? 2'b10 : 2'b01);
    set_bank0 <= cmd_lba[12:5] + SET_W'(cmd_lba[4]);
    tag_bank0 <= cmd_lba[35:13] + TAG_W'(cmd_lba[4] && &cmd_lba[12:5]);
    pos_second <= alloc_pos + PTR_W'(write_first);
  end

  always_comb begin
    write_part0 = '0;
    write_part0.start = cmd_lba[3:0];
    write_part0.len_m1 = 4'(write_first - 5'd1);
    write_part0.ptr = alloc_pos;
    write_part1 = '0;
    write_part1.start = 4'd0;
    write_part1.len_m1 = 4'(5'(cmd_count) - write_first - 5'd1);
    write_part1.ptr = pos_second;
    write_part0.set = cmd_lba[12:5];
    write_part0.tag = cmd_lba[35:13];
    if (cmd_lba[4]) begin
      write_part1.set = set_bank0;
      write_part1.tag = tag_bank0;
      write_req[1] = write_part0;
      write_req[0] = write_part1;
    end else begin
      write_part1.set = cmd_lba[12:5];
      write_part1.tag = cmd_lba[35:13];
      write_req[0] = write_part0;
      write_req[1] = write_part1;
    end
  end

  // Form the lookups of a read from its header
  logic [1:0] read_banks;
  bank_req_t [1:0] read_req;

  assign read_banks = (5'(header_lba[3:0]) + 5'(header_count) > 5'd16) ? 2'b11 : (header_lba[4] ? 2'b10 : 2'b01);

  always_comb begin
    read_req = '0;
    read_req[0].lookup = 1'b1;
    read_req[0].set = header_lba[12:5] + SET_W'(header_lba[4]);
    read_req[0].tag = header_lba[35:13] + TAG_W'(header_lba[4] && &header_lba[12:5]);
    read_req[1].lookup = 1'b1;
    read_req[1].set = header_lba[12:5];
    read_req[1].tag = header_lba[35:13];
  end

  // Check room in every queue the command feeds
  logic [1:0] bank_room;
  logic cfg_hazard;
  logic end_stall;
  logic header_stall;
  logic stall;
  logic fire;

  assign bank_room = ~bank_req_valid | bank_req_ready;

  // Hold a command behind a CFG_WR that has not yet taken effect
  assign cfg_hazard = (dispatch_valid && dispatch_cfg_write) || cfg_pending;

  assign end_stall = cfg_hazard
                  || !rsp_room
                  || (end_cfg && !cfg_room)
                  || (end_write && (!alloc_ok || !write_room || (write_banks & ~bank_room) != 2'b00))
                  || (end_read && (!read_room || (read_banks & ~bank_room) != 2'b00));

  // Reserve staging space for a whole write at its header
  assign header_stall = !in_payload && header_opcode == OP_WRITE && !header_bad && stage_room < 5'(header_count);

  assign stall = ending ? end_stall : header_stall;
  assign beat_ready = !stall;
  assign fire = beat_valid && !stall;

  // Report a parser with no beat waiting, no packet partly received and nothing in dispatch
  assign quiet = !beat_valid && !in_payload && !dispatch_valid;

  // Report a write that waits for log space, and the commit for the latency check
  assign log_wait = ending && end_write && !alloc_ok;
  assign commit_write = ending && end_write;
  assign commit_banks = write_banks;

  // Stage the payload of a well-formed write, up to its stated length
  assign stage_valid = fire && in_payload && cmd_staged && beats_left != 8'd0;
  assign stage_data = beat_data;
  assign alloc_count = cmd_count;

  // Count the payload
  always_ff @(posedge clk) begin
    if (rst) begin
      in_payload <= 1'b0;
      beats_left <= '0;
      cmd_staged <= 1'b0;
    end else if (fire) begin
      if (beat_last) begin
        in_payload <= 1'b0;
      end else if (!in_payload) begin
        in_payload <= 1'b1;
        cmd_staged <= header_opcode == OP_WRITE && !header_bad;
        beats_left <= (header_opcode == OP_WRITE && !header_bad) ? {header_count, 4'd0} : 8'd0;
      end else if (beats_left != 8'd0) begin
        beats_left <= beats_left - 1'b1;
      end
    end
  end

  // Keep the header of a multi-beat command
  always_ff @(posedge clk) begin
    if (fire && !in_payload) begin
      cmd_opcode <= header_opcode;
      cmd_tag <= header_tag;
      cmd_count <= header_count;
      cmd_lba <= header_lba;
      cmd_reg <= beat_data[135:128];
      cmd_value <= beat_data[255:192];
      cmd_bad <= header_bad;
    end
  end

  // Load the bank request registers
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_req_valid <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (fire && ending && ((end_write && write_banks[b]) || (end_read && read_banks[b]))) begin
          bank_req_valid[b] <= 1'b1;
        end else if (bank_req_ready[b]) begin
          bank_req_valid[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (fire && ending && end_write && write_banks[b]) begin
        bank_req[b] <= write_req[b];
      end else if (fire && ending && end_read && read_banks[b]) begin
        bank_req[b] <= read_req[b];
      end
    end
  end

  // Load the dispatch register
  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_valid <= 1'b0;
      dispatch_write <= 1'b0;
      dispatch_read <= 1'b0;
      dispatch_cfg <= 1'b0;
      dispatch_cfg_write <= 1'b0;
    end else begin
      dispatch_valid <= fire && ending;
      dispatch_write <= fire && ending && end_write;
      dispatch_read <= fire && ending && end_read;
      dispatch_cfg <= fire && ending && end_cfg;
      dispatch_cfg_write <= fire && ending && end_opcode == OP_CFG_WR;
    end
  end

  always_ff @(posedge clk) begin
    if (fire && ending) begin
      dispatch_opcode <= end_opcode;
      dispatch_tag <= end_tag;
      dispatch_status <= end_status;
      dispatch_cfg_addr <= in_payload ? cmd_reg : beat_data[135:128];
      dispatch_cfg_value <= in_payload ? cmd_value : beat_data[255:192];
      dispatch_banks <= end_write ? write_banks : read_banks;
      dispatch_lba <= in_payload ? cmd_lba : header_lba;
      dispatch_count <= in_payload ? cmd_count : header_count;
      dispatch_pos <= alloc_pos;
      dispatch_end <= alloc_end;
    end
  end

endmodule
