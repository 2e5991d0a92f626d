// Read engine: lookups, coverage, AR on ID 0 and assembly ring

module wcj_read
  import wcj_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [ADDR_W-13:0] log_page,
  input  logic [4:0] log_size,
  input  logic [PTR_W:0] head,
  input  logic [PTR_W:0] durable,

  input  logic cmd_valid,
  input  logic [LBA_W-1:0] cmd_lba,
  input  logic [3:0] cmd_count,
  input  logic [1:0] cmd_banks,
  output logic read_room,

  input  logic [1:0] lookup_valid,
  input  bank_rsp_t [1:0] lookup_rsp,

  output logic ar_valid,
  input  logic ar_ready,
  output logic [ADDR_W-1:0] ar_addr,

  input  logic r_valid,
  input  logic [BEAT_W-1:0] r_data,
  input  logic r_last,

  output logic coverage_valid,
  input  logic coverage_ready,
  output logic [7:0] coverage,

  output logic data_valid,
  input  logic data_ready,
  output logic [BEAT_W-1:0] data,

  output logic read_end,

  input  bist_t bist,
  output logic [1:0] bist_fail
);

  localparam int READS = 4;
  localparam int SLOT_W = $clog2(READS);
  localparam int SECTOR_BEATS = 16;
  localparam int RING_BEATS = 128;

  // Give each read a slot from dispatch to its last R beat
  logic [LBA_W-1:0] slot_lba [READS];
  logic [1:0] slot_pending [READS];
  logic [7:0] slot_coverage [READS];
  logic [7:0][1:0] slot_way [READS];
  logic [1:0][WAYS-1:0][PTR_W-1:0] slot_base [READS];
  logic [3:0] slot_count [READS];

  logic [SLOT_W:0] alloc_ptr;
  logic [SLOT_W:0] coverage_ptr;
  logic [SLOT_W:0] issue_ptr;
  logic [SLOT_W:0] done_ptr;
  logic [SLOT_W:0] release_ptr;
  logic [SLOT_W-1:0] alloc_slot;

  assign alloc_slot = alloc_ptr[SLOT_W-1:0];

  // Queue the slot of each lookup, per bank, in lookup order
  logic [1:0] lookup_slot_valid;
  logic [1:0][SLOT_W-1:0] lookup_slot;

  for (genvar b = 0; b < 2; b++) begin : g_lookup
    wcj_fifo #(
      .WIDTH(SLOT_W),
      .DEPTH(READS)
    ) u_slots (
      .clk(clk),
      .rst(rst),
      .push(cmd_valid && cmd_banks[b]),
      .push_data(alloc_slot),
      .full(),
      .pop(lookup_valid[b]),
      .out_valid(lookup_slot_valid[b]),
      .out_data(lookup_slot[b]),
      .count()
    );
  end

  // Register each returned bucket with what it is compared against
  logic [1:0] match_valid;
  logic [1:0][SLOT_W-1:0] match_slot;
  bucket_t [1:0] match_bucket;
  logic [1:0][TAG_W-1:0] match_tag;
  logic [1:0][7:0] match_sectors;
  logic [1:0][3:0] match_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= 2'b00;
    end else begin
      match_valid <= lookup_valid & lookup_slot_valid;
    end
  end

  // Carry into the set and tag for the chunk after the first
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      logic [LBA_W-1:0] lba;
      lba = slot_lba[lookup_slot[b]];
      match_slot[b] <= lookup_slot[b];
      match_bucket[b] <= lookup_rsp[b].bucket;
      match_first[b] <= lba[3:0];
      match_tag[b] <= (b == 0) ? lba[35:13] + TAG_W'(lba[4] && &lba[12:5]) : lba[35:13];
      for (int i = 0; i < 8; i++) begin
        logic next_chunk;
        next_chunk = 5'(lba[3:0]) + 5'(i) > 5'd15;
        match_sectors[b][i] <= 4'(i) < slot_count[lookup_slot[b]] && (lba[4] ^ next_chunk) == 1'(b);
      end
    end
  end

  // Find the way that holds each sector. Extents in a bucket never overlap,
  // so at most one way matches.
  logic [1:0][7:0] found;
  logic [1:0][7:0][1:0] found_way;
  logic [1:0][WAYS-1:0][PTR_W-1:0] found_base;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < WAYS; w++) begin
        found_base[b][w] = match_bucket[b][w].ptr - PTR_W'(match_bucket[b][w].start);
      end
      for (int i = 0; i < 8; i++) begin
        logic [3:0] offset;
        offset = match_first[b] + 4'(i);
        found[b][i] = 1'b0;
        found_way[b][i] = 2'd0;
        for (int w = 0; w < WAYS; w++) begin
          if (match_bucket[b][w].valid && match_bucket[b][w].tag == match_tag[b]
              && offset >= match_bucket[b][w].start
              && 5'(offset) <= 5'(match_bucket[b][w].start) + 5'(match_bucket[b][w].len_m1)) begin
            found[b][i] = match_sectors[b][i];
            found_way[b][i] = 2'(w);
          end
        end
      end
    end
  end

  // Fill the slot from dispatch and from each bucket
  always_ff @(posedge clk) begin
    for (int s = 0; s < READS; s++) begin
      if (cmd_valid && alloc_slot == SLOT_W'(s)) begin
        slot_lba[s] <= cmd_lba;
        slot_pending[s] <= cmd_banks;
        slot_coverage[s] <= '0;
        slot_count[s] <= cmd_count;
      end else begin
        for (int b = 0; b < 2; b++) begin
          if (match_valid[b] && match_slot[b] == SLOT_W'(s)) begin
            slot_pending[s][b] <= 1'b0;
            slot_base[s][b] <= found_base[b];
            for (int i = 0; i < 8; i++) begin
              if (match_sectors[b][i]) begin
                slot_coverage[s][i] <= found[b][i];
                slot_way[s][i] <= found_way[b][i];
              end
            end
          end
        end
      end
    end
  end

  // Pass coverage to the response side in read order
  logic [SLOT_W-1:0] coverage_slot;

  assign coverage_slot = coverage_ptr[SLOT_W-1:0];
  assign coverage_valid = coverage_ptr != alloc_ptr && slot_pending[coverage_slot] == 2'b00;
  assign coverage = slot_coverage[coverage_slot];

  // Pick the covered sectors of the oldest read one at a time
  logic [SLOT_W-1:0] issue_slot;
  logic issue_ready;
  logic [7:0] picked;
  logic [7:0] remaining;
  logic [7:0] pick;
  logic [2:0] pick_index;
  logic [4:0] pick_offset;
  logic pick_load;
  logic choice_valid;
  logic [SLOT_W-1:0] choice_slot;
  logic choice_bank;
  logic [1:0] choice_way;
  logic [3:0] choice_offset;
  logic choice_take;
  logic sector_valid;
  logic [PTR_W-1:0] sector_ptr;
  logic sector_take;

  assign issue_slot = issue_ptr[SLOT_W-1:0];
  assign issue_ready = issue_ptr != alloc_ptr && slot_pending[issue_slot] == 2'b00;
  assign remaining = slot_coverage[issue_slot] & ~picked;
  assign pick = remaining & (~remaining + 1'b1);
  assign pick_load = issue_ready && remaining != 8'd0 && !choice_valid;
  assign choice_take = choice_valid && !sector_valid;

  always_comb begin
    pick_index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (pick[i]) begin
        pick_index = 3'(i);
      end
    end
  end

  assign pick_offset = 5'(slot_lba[issue_slot][3:0]) + 5'(pick_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_ptr <= '0;
      picked <= '0;
      choice_valid <= 1'b0;
      sector_valid <= 1'b0;
    end else begin
      if (issue_ready && (remaining & ~pick) == 8'd0 && (remaining == 8'd0 || pick_load)) begin
        issue_ptr <= issue_ptr + 1'b1;
        picked <= '0;
      end else if (pick_load) begin
        picked <= picked | pick;
      end
      choice_valid <= pick_load || (choice_valid && !choice_take);
      sector_valid <= choice_take || (sector_valid && !sector_take);
    end
  end

  // Note the bank, way and offset of the sector, then form its log pointer.
  // Each stage loads only when empty, which is ample at one sector per R burst.
  always_ff @(posedge clk) begin
    if (pick_load) begin
      choice_slot <= issue_slot;
      choice_bank <= slot_lba[issue_slot][4] ^ pick_offset[4];
      choice_way <= slot_way[issue_slot][pick_index];
      choice_offset <= pick_offset[3:0];
    end
    if (choice_take) begin
      sector_ptr <= slot_base[choice_slot][choice_bank][choice_way] + PTR_W'(choice_offset);
    end
  end

  // Issue the AR once the sector is durable and ring space is reserved
  logic [7:0] ring_reserved;
  logic [7:0] ring_taken;
  logic space_ok;
  logic durable_ok;

  // Check durability one cycle after the sector is picked. The pointers only
  // move forward, so a check on older values is safe. This is the durability
  // test of the package for one sector, with the part that needs no sector
  // pointer formed a cycle ahead.
  logic sector_checked;
  logic [ADDR_W-13:0] base;
  logic [PTR_W:0] head_seen;
  logic [PTR_W:0] durable_seen;
  logic [PTR_W:0] ring;
  logic [PTR_W:0] wrap_mask;
  logic [PTR_W-1:0] ring_mask;
  logic [PTR_W:0] pending;
  logic [PTR_W-1:0] pending_head;
  logic [PTR_W-1:0] behind;
  logic [PTR_W:0] back;

  always_ff @(posedge clk) begin
    if (rst) begin
      sector_checked <= 1'b0;
    end else begin
      sector_checked <= sector_valid && !choice_take;
    end
    ring <= (PTR_W+1)'(1) << log_size;
    wrap_mask <= ((PTR_W+1)'(1) << (log_size + 5'd1)) - 1'b1;
    ring_mask <= PTR_W'(((PTR_W+1)'(1) << log_size) - 1'b1);
    head_seen <= head;
    durable_seen <= durable;
    pending <= ((head_seen - durable_seen) & wrap_mask) + 1'b1;
    pending_head <= head_seen[PTR_W-1:0];
    durable_ok <= back >= pending;
    base <= log_page;
  end

  // Measure from the head that pending was formed from
  assign behind = (pending_head - sector_ptr) & ring_mask;
  assign back = behind == '0 ? ring : {1'b0, behind};

  assign space_ok = 8'(ring_reserved - ring_taken) <= 8'(RING_BEATS - SECTOR_BEATS);
  assign sector_take = sector_valid && sector_checked && durable_ok && space_ok && !ar_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_valid <= 1'b0;
      ring_reserved <= '0;
    end else begin
      ar_valid <= sector_take || (ar_valid && !ar_ready);
      ring_reserved <= ring_reserved + (sector_take ? 8'(SECTOR_BEATS) : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (sector_take) begin
      ar_addr <= {base + (ADDR_W-12)'(sector_ptr[PTR_W-1:3]), sector_ptr[2:0], 9'd0};
    end
  end

  // Complete each read as its sectors arrive
  logic [3:0] arrived;
  logic [SLOT_W-1:0] done_slot;
  logic [3:0] done_need;
  logic done_now;

  // Count the covered sectors of every slot a cycle ahead. Coverage is final
  // long before its read can complete.
  logic [3:0] slot_need [READS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < READS; s++) begin
      slot_need[s] <= 4'($countones(slot_coverage[s]));
    end
  end

  assign done_slot = done_ptr[SLOT_W-1:0];
  assign done_need = slot_need[done_slot];
  assign done_now = done_ptr != issue_ptr && arrived >= done_need;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_ptr <= '0;
      arrived <= '0;
      read_end <= 1'b0;
    end else begin
      read_end <= done_now;
      if (done_now) begin
        done_ptr <= done_ptr + 1'b1;
      end
      arrived <= arrived + 4'(r_valid && r_last) - (done_now ? done_need : 4'd0);
    end
  end

  // Slots are released once both coverage and data are through. Room is
  // judged on the next pointers, so only the read at the parser and the one
  // in dispatch are not yet counted.
  logic [SLOT_W:0] alloc_next;
  logic [SLOT_W:0] release_next;

  assign alloc_next = alloc_ptr + (SLOT_W+1)'(cmd_valid);
  assign release_next = release_ptr + (SLOT_W+1)'(release_ptr != done_ptr && release_ptr != coverage_ptr);

  assert property (@(posedge clk) disable iff (rst) !(cmd_valid && (SLOT_W+1)'(alloc_ptr - release_ptr) == (SLOT_W+1)'(READS)));

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr <= '0;
      coverage_ptr <= '0;
      release_ptr <= '0;
      read_room <= 1'b0;
    end else begin
      alloc_ptr <= alloc_next;
      coverage_ptr <= coverage_ptr + (SLOT_W+1)'(coverage_valid && coverage_ready);
      release_ptr <= release_next;
      read_room <= (SLOT_W+1)'(alloc_next - release_next) <= (SLOT_W+1)'(READS - 2);
    end
  end

  // Alternate write and read cycles of the assembly SRAMs
  logic read_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= !read_slot;
    end
  end

  // Write R beats into the ring, beat 0 of a word in u_asm0 and beat 1 in u_asm1
  logic [7:0] ring_head;
  logic [7:0] ring_written;
  logic hold_valid;
  logic hold_half;
  logic [5:0] hold_addr;
  logic [BEAT_W-1:0] hold_data;
  logic direct;
  logic [1:0] half_write;
  logic [1:0][5:0] half_addr;
  logic [1:0][BEAT_W-1:0] half_data;
  logic ring_read;
  logic [5:0] ring_read_addr;
  logic [511:0] ring_rdata;

  assign direct = r_valid && !read_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_head <= '0;
      ring_written <= '0;
      hold_valid <= 1'b0;
    end else begin
      ring_head <= ring_head + 8'(r_valid);
      ring_written <= ring_written + 8'(direct) + 8'(hold_valid);
      hold_valid <= r_valid && read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid && read_slot) begin
      hold_half <= ring_head[0];
      hold_addr <= ring_head[6:1];
      hold_data <= r_data;
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (hold_valid && hold_half == 1'(h)) begin
        half_write[h] = 1'b1;
        half_addr[h] = hold_addr;
        half_data[h] = hold_data;
      end else begin
        half_write[h] = direct && ring_head[0] == 1'(h);
        half_addr[h] = half_write[h] ? ring_head[6:1] : ring_read_addr;
        half_data[h] = r_data;
      end
    end
  end

  wcj_sram_64x256 u_asm0 (
    .clk(clk),
    .rst(rst),
    .req(half_write[0] || ring_read),
    .write(half_write[0]),
    .addr(half_addr[0]),
    .wdata(half_data[0]),
    .rdata(ring_rdata[255:0]),
    .bist(bist),
    .bist_fail(bist_fail[0])
  );

  wcj_sram_64x256 u_asm1 (
    .clk(clk),
    .rst(rst),
    .req(half_write[1] || ring_read),
    .write(half_write[1]),
    .addr(half_addr[1]),
    .wdata(half_data[1]),
    .rdata(ring_rdata[511:256]),
    .bist(bist),
    .bist_fail(bist_fail[1])
  );

  wcj_word_reader #(
    .ADDR_W(6)
  ) u_reader (
    .clk(clk),
    .rst(rst),
    .read_slot(read_slot),
    .limit_word(ring_written[7:1]),
    .next_beat(ring_taken),
    .sram_read(ring_read),
    .sram_addr(ring_read_addr),
    .rdata(ring_rdata),
    .beat_valid(data_valid),
    .beat_ready(data_ready),
    .beat_data(data)
  );

endmodule
