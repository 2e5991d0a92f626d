// Append: staging FIFO, AXI4 write and durable pointer

module wcj_append
  import wcj_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [ADDR_W-13:0] log_page,
  input  logic log_reset,

  input  logic stage_valid,
  input  logic [BEAT_W-1:0] stage_data,
  output logic [4:0] stage_room,

  input  logic cmd_valid,
  input  logic cmd_write,
  input  logic [PTR_W-1:0] cmd_pos,
  input  logic [PTR_W:0] cmd_end,
  input  logic [3:0] cmd_count,
  output logic write_room,

  output logic aw_valid,
  input  logic aw_ready,
  output logic [ADDR_W-1:0] aw_addr,
  output logic [7:0] aw_len,

  output logic w_valid,
  input  logic w_ready,
  output logic [BEAT_W-1:0] w_data,
  output logic w_last,

  input  logic b_valid,
  output logic b_ready,
  input  logic [1:0] b_resp,

  output logic [PTR_W:0] durable,
  output logic write_durable,
  output logic b_error,
  output logic outstanding,

  input  bist_t bist,
  output logic [3:0] bist_fail
);

  localparam int WRITES = 16;
  localparam int INDEX_W = $clog2(WRITES);

  // Alternate write and read cycles of the staging SRAMs
  logic read_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= !read_slot;
    end
  end

  // Track staging pointers, in beats with a wrap bit. The room is judged on
  // the current pointers, one beat short for the beat being written.
  logic [9:0] stage_head;
  logic [9:0] stage_commit;
  logic [9:0] stage_taken;
  logic [9:0] stage_head_next;
  logic [9:0] stage_used;

  assign stage_head_next = (cmd_valid && !cmd_write) ? stage_commit : stage_head + 10'(stage_valid);
  assign stage_used = stage_head - stage_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_head <= '0;
      stage_commit <= '0;
      stage_room <= 5'd31;
    end else begin
      stage_head <= stage_head_next;
      if (cmd_valid && cmd_write) begin
        stage_commit <= stage_head;
      end
      stage_room <= stage_used > 10'd510 ? 5'd0 : 5'((10'd510 - stage_used) >> 4);
    end
  end

  // Hold a beat that arrives in a read cycle until the next write cycle. The
  // next beat goes to the other pair of SRAMs, so the two never meet.
  logic hold_valid;
  logic hold_pair;
  logic [7:0] hold_addr;
  logic [BEAT_W-1:0] hold_data;
  logic direct;

  assign direct = stage_valid && !read_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= stage_valid && read_slot;
    end
  end

  // Capture every beat of a read cycle, so that the late stage_valid drives
  // no wide load enable
  always_ff @(posedge clk) begin
    if (read_slot) begin
      hold_pair <= stage_head[0];
      hold_addr <= stage_head[8:1];
      hold_data <= stage_data;
    end
  end

  // Store beat 0 of a word in u_stage0 and u_stage1, beat 1 in u_stage2 and u_stage3
  logic stage_read;
  logic [7:0] stage_read_addr;
  logic [511:0] stage_rdata;
  logic [1:0] pair_write;
  logic [1:0][7:0] pair_addr;
  logic [1:0][BEAT_W-1:0] pair_data;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (hold_valid && hold_pair == 1'(p)) begin
        pair_write[p] = 1'b1;
        pair_addr[p] = hold_addr;
        pair_data[p] = hold_data;
      end else begin
        pair_write[p] = direct && stage_head[0] == 1'(p);
        pair_addr[p] = pair_write[p] ? stage_head[8:1] : stage_read_addr;
        pair_data[p] = stage_data;
      end
    end
  end

  wcj_sram_256x128 u_stage0 (
    .clk(clk),
    .rst(rst),
    .req(pair_write[0] || stage_read),
    .write(pair_write[0]),
    .addr(pair_addr[0]),
    .wdata(pair_data[0][127:0]),
    .rdata(stage_rdata[127:0]),
    .bist(bist),
    .bist_fail(bist_fail[0])
  );

  wcj_sram_256x128 u_stage1 (
    .clk(clk),
    .rst(rst),
    .req(pair_write[0] || stage_read),
    .write(pair_write[0]),
    .addr(pair_addr[0]),
    .wdata(pair_data[0][255:128]),
    .rdata(stage_rdata[255:128]),
    .bist(bist),
    .bist_fail(bist_fail[1])
  );

  wcj_sram_256x128 u_stage2 (
    .clk(clk),
    .rst(rst),
    .req(pair_write[1] || stage_read),
    .write(pair_write[1]),
    .addr(pair_addr[1]),
    .wdata(pair_data[1][127:0]),
    .rdata(stage_rdata[383:256]),
    .bist(bist),
    .bist_fail(bist_fail[2])
  );

  wcj_sram_256x128 u_stage3 (
    .clk(clk),
    .rst(rst),
    .req(pair_write[1] || stage_read),
    .write(pair_write[1]),
    .addr(pair_addr[1]),
    .wdata(pair_data[1][255:128]),
    .rdata(stage_rdata[511:384]),
    .bist(bist),
    .bist_fail(bist_fail[3])
  );

  // Read staged beats up to the committed pointer
  logic beat_valid;
  logic beat_ready;
  logic [BEAT_W-1:0] beat_data;

  wcj_word_reader #(
    .ADDR_W(8)
  ) u_reader (
    .clk(clk),
    .rst(rst),
    .read_slot(read_slot),
    .limit_word(stage_commit[9:1]),
    .next_beat(stage_taken),
    .sram_read(stage_read),
    .sram_addr(stage_read_addr),
    .rdata(stage_rdata),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data)
  );

  // Keep each write from dispatch to its last B response
  logic [PTR_W:0] write_stop [WRITES];
  logic [PTR_W-1:0] write_pos [WRITES];
  logic [3:0] write_count [WRITES];
  logic [3:0] write_first [WRITES];
  logic [INDEX_W:0] write_tail;
  logic [INDEX_W:0] aw_index;
  logic [INDEX_W:0] b_index;
  logic [INDEX_W:0] write_used;
  logic [3:0] cmd_first;
  logic [PTR_W-1:0] aw_pos;
  logic [3:0] aw_count;
  logic [3:0] aw_first;
  logic [3:0] b_count;
  logic [3:0] b_first;

  assign cmd_first = (4'd8 - 4'(cmd_pos[2:0])) < cmd_count ? 4'd8 - 4'(cmd_pos[2:0]) : cmd_count;
  assign write_used = write_tail - b_index;
  assign outstanding = write_used != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_tail <= '0;
      write_room <= 1'b0;
    end else begin
      write_tail <= write_tail + (INDEX_W+1)'(cmd_valid && cmd_write);
      // Leave room for the three decisions that the count trails
      write_room <= write_used <= (INDEX_W+1)'(WRITES - 3);
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(cmd_valid && cmd_write && write_used == (INDEX_W+1)'(WRITES)));

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_write) begin
      write_stop[write_tail[INDEX_W-1:0]] <= cmd_end;
      write_pos[write_tail[INDEX_W-1:0]] <= cmd_pos;
      write_count[write_tail[INDEX_W-1:0]] <= cmd_count;
      write_first[write_tail[INDEX_W-1:0]] <= cmd_first;
    end
  end

  assign aw_pos = write_pos[aw_index[INDEX_W-1:0]];
  assign aw_count = write_count[aw_index[INDEX_W-1:0]];
  assign aw_first = write_first[aw_index[INDEX_W-1:0]];
  assign b_count = write_count[b_index[INDEX_W-1:0]];
  assign b_first = write_first[b_index[INDEX_W-1:0]];

  // AW, first stage: one burst per 4 KB page. A second burst is loaded just
  // as the first leaves this register, so it starts where the first ends.
  logic burst_valid;
  logic burst_second;
  logic [PTR_W-1:0] burst_pos;
  logic [3:0] burst_sectors;
  logic burst_take;
  logic address_valid;
  logic address_take;
  logic aw_in_ready;
  logic wlen_full;

  assign burst_take = burst_valid && !address_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_index <= '0;
      burst_valid <= 1'b0;
      burst_second <= 1'b0;
    end else if (!burst_valid || burst_take) begin
      burst_valid <= aw_index != write_tail;
      if (aw_index != write_tail) begin
        if (!burst_second && aw_first != aw_count) begin
          burst_second <= 1'b1;
        end else begin
          burst_second <= 1'b0;
          aw_index <= aw_index + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!burst_valid || burst_take) begin
      burst_pos <= burst_second ? burst_pos + PTR_W'(burst_sectors) : aw_pos;
      burst_sectors <= burst_second ? aw_count - aw_first : aw_first;
    end
  end

  // Form the byte address in a register of its own ahead of the AW buffer.
  // Each stage loads only when empty, which is ample for one burst per page.
  logic [ADDR_W-1:0] address;
  logic [3:0] address_sectors;
  logic [ADDR_W-13:0] base;

  assign address_take = address_valid && aw_in_ready && !wlen_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= burst_take || (address_valid && !address_take);
    end
  end

  // Copy the log page, which is static while writes are in flight
  always_ff @(posedge clk) begin
    base <= log_page;
    if (burst_take) begin
      address <= {base + (ADDR_W-12)'(burst_pos[PTR_W-1:3]), burst_pos[2:0], 9'd0};
      address_sectors <= burst_sectors;
    end
  end

  wcj_skid #(
    .WIDTH(ADDR_W + 8)
  ) u_aw_skid (
    .clk(clk),
    .rst(rst),
    .in_valid(address_take),
    .in_ready(aw_in_ready),
    .in_data({address, {address_sectors, 4'hF} - 8'h10}),
    .out_valid(aw_valid),
    .out_ready(aw_ready),
    .out_data({aw_addr, aw_len})
  );

  // Send each W burst after its AW
  logic wlen_valid;
  logic [7:0] wlen_head;
  logic wlen_pop;
  logic w_active;
  logic [7:0] w_left;
  logic [7:0] w_left_now;
  logic w_in_ready;
  logic w_push;
  logic w_end;

  wcj_fifo #(
    .WIDTH(8),
    .DEPTH(4)
  ) u_wlen (
    .clk(clk),
    .rst(rst),
    .push(address_take),
    .push_data({address_sectors, 4'h0}),
    .full(wlen_full),
    .pop(wlen_pop),
    .out_valid(wlen_valid),
    .out_data(wlen_head),
    .count()
  );

  // Keep w_last known while no burst is queued, for four-state simulation
  assign w_left_now = w_active ? w_left : (wlen_valid ? wlen_head : 8'd0);
  assign beat_ready = w_in_ready && (w_active || wlen_valid);
  assign w_push = beat_valid && beat_ready;
  assign w_end = w_left_now == 8'd1;
  assign wlen_pop = w_push && !w_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_active <= 1'b0;
      w_left <= '0;
    end else if (w_push) begin
      w_active <= !w_end;
      w_left <= w_left_now - 1'b1;
    end
  end

  wcj_skid #(
    .WIDTH(BEAT_W + 1)
  ) u_w_skid (
    .clk(clk),
    .rst(rst),
    .in_valid(w_push),
    .in_ready(w_in_ready),
    .in_data({w_end, beat_data}),
    .out_valid(w_valid),
    .out_ready(w_ready),
    .out_data({w_last, w_data})
  );

  // Take B responses in issue order
  logic b_seen;
  logic [1:0] b_seen_resp;
  logic b_second;
  logic b_retire;
  logic b_failed;

  wcj_skid #(
    .WIDTH(2)
  ) u_b_skid (
    .clk(clk),
    .rst(rst),
    .in_valid(b_valid),
    .in_ready(b_ready),
    .in_data(b_resp),
    .out_valid(b_seen),
    .out_ready(1'b1),
    .out_data(b_seen_resp)
  );

  assign b_retire = b_seen && (b_second || b_first == b_count);

  // A write with an error response is never reported durable, so its
  // response waits until fatal turns it away. The pointer still moves, so
  // that no read waits for it forever.
  always_ff @(posedge clk) begin
    if (rst) begin
      b_index <= '0;
      b_second <= 1'b0;
      b_failed <= 1'b0;
      write_durable <= 1'b0;
      b_error <= 1'b0;
    end else begin
      write_durable <= b_retire && !b_failed && b_seen_resp == 2'b00;
      b_error <= b_seen && b_seen_resp != 2'b00;
      if (b_retire) begin
        b_index <= b_index + 1'b1;
        b_second <= 1'b0;
        b_failed <= 1'b0;
      end else if (b_seen) begin
        b_second <= 1'b1;
        b_failed <= b_seen_resp != 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || log_reset) begin
      durable <= '0;
    end else if (b_retire) begin
      durable <= write_stop[b_index[INDEX_W-1:0]];
    end
  end

endmodule
