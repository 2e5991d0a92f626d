// Destage gather and backend stream

module wcj_gather
  import wcj_pkg::*;
#(
  parameter int MEMBERS = 32,
  parameter int RUNS = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic [ADDR_W-1:0] log_base,
  input  logic [4:0] log_size,
  input  logic [PTR_W:0] head,
  input  logic [PTR_W:0] durable,

  input  logic member_valid,
  output logic member_ready,
  input  member_t member,

  input  extent_t held_query,
  output logic held_by_gather,

  // change broadcasts, which the gather does not use
  input  logic [1:0] change_valid,
  input  change_t [1:0] change,

  output logic ar_valid,
  input  logic ar_ready,
  output logic [ADDR_W-1:0] ar_addr,
  input  logic r_valid,
  input  logic [BEAT_W-1:0] r_data,
  input  logic r_last,

  output logic be_valid,
  input  logic be_ready,
  output logic [BEAT_W-1:0] be_data,
  output logic be_last,

  output logic [1:0] retire_valid,
  input  logic [1:0] retire_ready,
  output retire_t [1:0] retire,
  input  logic [1:0] retire_done,
  input  retire_t [1:0] retire_done_info,

  output logic gather_start,
  output logic gather_end,
  output logic run_sent,
  output logic sector_sent,
  output logic empty,

  input  bist_t bist,
  output logic [7:0] bist_fail
);

  localparam int RUN_MEMBERS = 12;
  localparam int SLOTS = 64;
  localparam int MI = $clog2(MEMBERS);
  localparam int RI = $clog2(RUNS);
  localparam int RETIRE_DEPTH = 4;

  function automatic logic [MI-1:0] member_step(input logic [MI-1:0] index);
    return (index == MI'(MEMBERS - 1)) ? '0 : index + 1'b1;
  endfunction

  // member table
  logic [MEMBERS-1:0] m_valid;
  logic [MEMBERS-1:0] m_run_last;
  logic [MEMBERS-1:0][LBA_W-1:0] m_lba;
  logic [MEMBERS-1:0][PTR_W-1:0] m_ptr;
  logic [MEMBERS-1:0][3:0] m_len_m1;

  // The sectors that a member sent and the log place they came from
  function automatic retire_t member_retire(input logic [MI-1:0] index);
    retire_t info;
    info.set = m_lba[index][12:5];
    info.tag = m_lba[index][LBA_W-1:13];
    info.start = m_lba[index][3:0];
    info.len_m1 = m_len_m1[index];
    info.ptr = m_ptr[index];
    return info;
  endfunction

  logic [MI-1:0] m_head;
  logic [MI-1:0] m_tail;
  logic [MI:0] m_count;
  logic [MI:0] m_count_next;
  logic in_run;
  logic in_run_next;
  logic ready_q;
  logic accept;
  logic head_free;

  // run slots
  logic [RUNS-1:0][LBA_W-1:0] run_lba;
  logic [RUNS-1:0][5:0] run_count;
  logic [RUNS-1:0] run_complete;
  logic [RI-1:0] run_head;
  logic [RI-1:0] run_tail;
  logic [RI:0] run_used;
  logic [RI:0] run_used_next;

  // read requests
  logic [MI-1:0] ar_index;
  logic [3:0] ar_sector;
  logic [MI:0] ar_members;
  logic cand_valid;
  logic cand_last;
  logic cand_checked;
  logic cand_ok;
  logic [PTR_W-1:0] cand_ptr;
  logic [ADDR_W-1:0] cand_addr;
  logic [PTR_W:0] head_q;
  logic [PTR_W:0] durable_q;
  logic [PTR_W-1:0] ring_mask;
  logic [6:0] slots_used;
  logic cand_load;
  logic ar_issue;

  // ring writes
  logic odd;
  logic [9:0] write_beat;
  logic hold_valid;
  logic [9:0] hold_beat;
  logic [BEAT_W-1:0] hold_data;
  logic [10:0] written_beats;
  logic direct;
  logic [1:0][BEAT_W-1:0] write_half;

  // ring reads
  logic [9:0] read_word;
  logic [1:0][1:0] group_pipe;
  logic [1:0] group_ready;
  logic read_issue;
  logic read_group;
  logic [10:0] take_beat;
  logic take_group;
  logic take;
  logic take_free;
  logic [7:0][127:0] rdata;
  logic [7:0] sram_req;
  logic [7:0] sram_write;
  logic [7:0][7:0] sram_addr;

  // backend stream
  logic need_header;
  logic [9:0] run_left;
  logic push;
  logic push_header;
  logic [BEAT_W-1:0] push_data;
  logic push_last;
  logic push_sector_end;
  logic out_valid;
  logic out_last;
  logic out_sector_end;
  logic [BEAT_W-1:0] out_data;
  logic skid_valid;
  logic skid_last;
  logic skid_sector_end;
  logic [BEAT_W-1:0] skid_data;
  logic out_move;
  logic sent;

  // retires
  logic [MI-1:0] retire_index;
  logic [RI+MI:0] runs_to_retire;
  logic walk;
  logic walk_step;
  logic walk_bank;
  logic [1:0] retire_slot_free;
  logic [1:0][RETIRE_DEPTH-1:0][MI-1:0] retire_fifo;
  logic [1:0][1:0] retire_fifo_in;
  logic [1:0][1:0] retire_fifo_out;
  logic [1:0][2:0] retire_fifo_count;
  logic [1:0] retire_push;

  // Member acceptance. A run is taken only with room for its largest size,
  // 12 members, so once its first member is in the rest follow without a
  // pause, and a change cannot drop a member between release and entry.
  assign accept = member_valid && ready_q;
  assign member_ready = ready_q;
  assign head_free = m_count != '0 && !m_valid[m_head];
  assign m_count_next = m_count + (MI+1)'(accept) - (MI+1)'(head_free);
  assign in_run_next = accept ? !member.last : in_run;
  assign run_used_next = run_used + (RI+1)'(accept && member.first) - (RI+1)'(push_header);

  always_ff @(posedge clk) begin
    if (rst) begin
      m_head <= '0;
      m_tail <= '0;
      m_count <= '0;
      in_run <= 1'b0;
      ready_q <= 1'b0;
      run_used <= '0;
      run_head <= '0;
      run_tail <= '0;
    end else begin
      m_count <= m_count_next;
      in_run <= in_run_next;
      run_used <= run_used_next;
      ready_q <= in_run_next || ((MI+1)'(MEMBERS) - m_count_next >= (MI+1)'(RUN_MEMBERS) && run_used_next < (RI+1)'(RUNS));
      if (accept) begin
        m_tail <= member_step(m_tail);
      end
      if (head_free) begin
        m_head <= member_step(m_head);
      end
      if (accept && member.last) begin
        run_tail <= run_tail + 1'b1;
      end
      if (push_header) begin
        run_head <= run_head + 1'b1;
      end
    end
  end

  // Member fields
  always_ff @(posedge clk) begin
    if (accept) begin
      m_lba[m_tail] <= member.extent.lba;
      m_ptr[m_tail] <= member.extent.ptr;
      m_len_m1[m_tail] <= member.extent.len_m1;
      m_run_last[m_tail] <= member.last;
    end
    if (accept && member.first) begin
      run_lba[run_tail] <= member.extent.lba;
    end
    if (accept && member.last) begin
      run_count[run_tail] <= member.run_count;
    end
  end

  // Member state: held from acceptance until its retire is written back
  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid <= '0;
      run_complete <= '0;
    end else begin
      if (accept) begin
        m_valid[m_tail] <= 1'b1;
      end
      for (int b = 0; b < 2; b++) begin
        if (retire_done[b]) begin
          m_valid[retire_fifo[b][retire_fifo_out[b]]] <= 1'b0;
        end
      end
      if (accept && member.first) begin
        run_complete[run_tail] <= 1'b0;
      end
      if (accept && member.last) begin
        run_complete[run_tail] <= 1'b1;
      end
    end
  end

  // Held query: a member not yet retired shares a sector with the extent.
  // An extent never leaves its chunk, so the chunk and the offset ranges
  // decide. The window presents its offer in the cycle that it takes it and
  // samples the answer in the next, so each member's compare is registered
  // and only the OR of the valid ones falls in the window's cycle. No member
  // is taken in the cycle of an offer, so the registered compare sees every
  // member that is valid in the next.
  logic [3:0] query_last;
  logic [MEMBERS-1:0] overlap;
  logic [MEMBERS-1:0] overlap_q;

  assign query_last = held_query.lba[3:0] + held_query.len_m1;

  always_comb begin
    for (int i = 0; i < MEMBERS; i++) begin
      logic [3:0] member_last;
      member_last = m_lba[i][3:0] + m_len_m1[i];
      overlap[i] = m_lba[i][LBA_W-1:4] == held_query.lba[LBA_W-1:4]
                && m_lba[i][3:0] <= query_last
                && held_query.lba[3:0] <= member_last;
    end
  end

  always_ff @(posedge clk) begin
    overlap_q <= overlap;
  end

  assign held_by_gather = |(overlap_q & m_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_start <= 1'b0;
    end else begin
      gather_start <= accept;
    end
  end

  // Next sector to read from the log, in member order. Its durability and
  // address are registered a cycle after it is picked.
  assign cand_load = !cand_valid && ar_members != '0;
  assign cand_last = ar_sector == m_len_m1[ar_index];
  assign ar_issue = cand_checked && cand_ok && !ar_valid;

  always_ff @(posedge clk) begin
    head_q <= head;
    durable_q <= durable;
    cand_ok <= is_durable(head_q, durable_q, log_size, cand_ptr, 5'd1) && slots_used < 7'(SLOTS);
    cand_addr <= log_base + (ADDR_W'(cand_ptr) << 9);
  end

  always_ff @(posedge clk) begin
    ring_mask <= PTR_W'(((PTR_W+1)'(1) << log_size) - 1'b1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_index <= '0;
      ar_sector <= '0;
      ar_members <= '0;
      cand_valid <= 1'b0;
      cand_checked <= 1'b0;
      ar_valid <= 1'b0;
    end else begin
      cand_checked <= cand_valid && !ar_issue;
      ar_members <= ar_members + (MI+1)'(accept) - (MI+1)'(cand_load && cand_last);
      if (cand_load) begin
        cand_valid <= 1'b1;
        if (cand_last) begin
          ar_sector <= '0;
          ar_index <= member_step(ar_index);
        end else begin
          ar_sector <= ar_sector + 1'b1;
        end
      end else if (ar_issue) begin
        cand_valid <= 1'b0;
      end
      if (ar_issue) begin
        ar_valid <= 1'b1;
      end else if (ar_ready) begin
        ar_valid <= 1'b0;
      end
    end
    if (cand_load) begin
      cand_ptr <= (m_ptr[ar_index] + PTR_W'(ar_sector)) & ring_mask;
    end
    if (ar_issue) begin
      ar_addr <= cand_addr;
    end
  end

  // Ring space: one slot of 16 beats for each read issued
  always_ff @(posedge clk) begin
    if (rst) begin
      slots_used <= '0;
    end else begin
      slots_used <= slots_used + 7'(ar_issue) - 7'(read_issue && read_word[2:0] == 3'd7);
    end
  end

  // Write phase: a beat arriving in an odd cycle waits one cycle
  assign direct = r_valid && !odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      odd <= 1'b0;
      write_beat <= '0;
      hold_valid <= 1'b0;
      written_beats <= '0;
    end else begin
      odd <= !odd;
      hold_valid <= r_valid && odd;
      if (r_valid) begin
        write_beat <= write_beat + 1'b1;
      end
      written_beats <= written_beats + 11'(direct) + 11'(hold_valid);
    end
    hold_beat <= write_beat;
    hold_data <= r_data;
  end

  assign write_half[0] = (hold_valid && !hold_beat[0]) ? hold_data : r_data;
  assign write_half[1] = (hold_valid && hold_beat[0]) ? hold_data : r_data;

  // Read phase: a word is read once written, into a group whose held word
  // is gone by the time the new one lands
  assign read_group = read_word[0];
  assign take_group = take_beat[1];
  assign take_free = take && take_beat[0] && take_group == read_group;
  assign read_issue = odd && read_word != written_beats[10:1] && group_pipe[read_group] == '0 && (!group_ready[read_group] || take_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_word <= '0;
      group_pipe <= '0;
      group_ready <= '0;
    end else begin
      if (read_issue) begin
        read_word <= read_word + 1'b1;
      end
      for (int g = 0; g < 2; g++) begin
        group_pipe[g] <= {group_pipe[g][0], read_issue && read_group == 1'(g)};
        if (group_pipe[g][1]) begin
          group_ready[g] <= 1'b1;
        end else if (take && take_beat[0] && take_group == 1'(g)) begin
          group_ready[g] <= 1'b0;
        end
      end
    end
  end

  // Ring macros: group = word bit 0, macro pair within a group = beat half
  for (genvar k = 0; k < 8; k++) begin : g_ring
    localparam logic GROUP = 1'(k / 4);
    localparam logic HALF = 1'((k / 2) % 2);
    localparam int PART = k % 2;
    logic write_direct;
    logic write_held;

    assign write_direct = direct && write_beat[1] == GROUP && write_beat[0] == HALF;
    assign write_held = hold_valid && hold_beat[1] == GROUP && hold_beat[0] == HALF;
    assign sram_write[k] = write_direct || write_held;
    assign sram_req[k] = sram_write[k] || (read_issue && read_group == GROUP);
    assign sram_addr[k] = write_held ? hold_beat[9:2] : (write_direct ? write_beat[9:2] : read_word[8:1]);

    wcj_sram_256x128 u_gather (
      .clk(clk),
      .rst(rst),
      .req(sram_req[k]),
      .write(sram_write[k]),
      .addr(sram_addr[k]),
      .wdata(write_half[HALF][PART*128 +: 128]),
      .rdata(rdata[k]),
      .bist(bist),
      .bist_fail(bist_fail[k])
    );
  end

  // Beats into the backend stream: a header, then the run's sectors
  assign take = !skid_valid && !need_header && group_ready[take_group];
  assign push_header = !skid_valid && need_header && run_used != '0 && run_complete[run_head];
  assign push = push_header || take;
  assign push_last = !need_header && run_left == 10'd1;
  assign push_sector_end = !need_header && take_beat[3:0] == 4'd15;

  always_comb begin
    if (need_header) begin
      push_data = '0;
      push_data[LBA_W-1:0] = run_lba[run_head];
      push_data[69:64] = run_count[run_head];
    end else begin
      push_data = {rdata[{take_group, take_beat[0], 1'b1}], rdata[{take_group, take_beat[0], 1'b0}]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      need_header <= 1'b1;
      take_beat <= '0;
      run_left <= '0;
    end else if (push_header) begin
      need_header <= 1'b0;
      run_left <= {run_count[run_head], 4'd0};
    end else if (take) begin
      take_beat <= take_beat + 1'b1;
      run_left <= run_left - 1'b1;
      need_header <= run_left == 10'd1;
    end
  end

  // Output register and skid entry. The skid entry takes the pushed beat
  // whenever it is empty, so only the output register's select sees be_ready.
  assign out_move = !out_valid || be_ready;
  assign sent = out_valid && be_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_move) begin
        out_valid <= skid_valid || push;
      end
      if (skid_valid) begin
        skid_valid <= !out_move;
      end else begin
        skid_valid <= push && !out_move;
      end
    end
    if (out_move) begin
      out_data <= skid_valid ? skid_data : push_data;
      out_last <= skid_valid ? skid_last : push_last;
      out_sector_end <= skid_valid ? skid_sector_end : push_sector_end;
    end
    if (!skid_valid) begin
      skid_data <= push_data;
      skid_last <= push_last;
      skid_sector_end <= push_sector_end;
    end
  end

  assign be_valid = out_valid;
  assign be_data = out_data;
  assign be_last = out_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_sent <= 1'b0;
      sector_sent <= 1'b0;
    end else begin
      run_sent <= sent && out_last;
      sector_sent <= sent && out_sector_end;
    end
  end

  // Members that have left the table. A retire acts on the log place that
  // the run read, so the log sectors stay in use until it is written back.
  always_ff @(posedge clk) begin
    if (rst) begin
      gather_end <= 1'b0;
    end else begin
      gather_end <= head_free;
    end
  end

  // Retire walk over every member of the runs that have left. Chunk bit 0
  // of the member's LBA is its bank.
  assign walk = runs_to_retire != '0;
  assign walk_bank = m_lba[retire_index][4];
  assign retire_slot_free[0] = (!retire_valid[0] || retire_ready[0]) && retire_fifo_count[0] != 3'(RETIRE_DEPTH);
  assign retire_slot_free[1] = (!retire_valid[1] || retire_ready[1]) && retire_fifo_count[1] != 3'(RETIRE_DEPTH);
  assign walk_step = walk && retire_slot_free[walk_bank];
  assign retire_push[0] = walk_step && !walk_bank;
  assign retire_push[1] = walk_step && walk_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_index <= '0;
      runs_to_retire <= '0;
      retire_valid <= '0;
      retire_fifo_in <= '0;
      retire_fifo_out <= '0;
      retire_fifo_count <= '0;
    end else begin
      runs_to_retire <= runs_to_retire + (RI+MI+1)'(run_sent) - (RI+MI+1)'(walk_step && m_run_last[retire_index]);
      if (walk_step) begin
        retire_index <= member_step(retire_index);
      end
      for (int b = 0; b < 2; b++) begin
        if (retire_push[b]) begin
          retire_valid[b] <= 1'b1;
          retire_fifo[b][retire_fifo_in[b]] <= retire_index;
          retire_fifo_in[b] <= retire_fifo_in[b] + 1'b1;
        end else if (retire_ready[b]) begin
          retire_valid[b] <= 1'b0;
        end
        if (retire_done[b]) begin
          retire_fifo_out[b] <= retire_fifo_out[b] + 1'b1;
        end
        retire_fifo_count[b] <= retire_fifo_count[b] + 3'(retire_push[b]) - 3'(retire_done[b]);
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (retire_push[b]) begin
        retire[b] <= member_retire(retire_index);
      end
    end
  end

  // Retires complete in the order each bank took them
  for (genvar b = 0; b < 2; b++) begin : g_retire_check
    assert property (@(posedge clk) disable iff (rst) retire_done[b] |-> retire_fifo_count[b] != '0 && retire_done_info[b] == member_retire(retire_fifo[b][retire_fifo_out[b]]));
  end

  assign empty = m_count == '0 && run_used == '0 && !cand_valid && !ar_valid && slots_used == '0 && !out_valid && !skid_valid && retire_valid == '0;

endmodule
