// Index merge stages

module wcj_index_merge
  import wcj_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [PTR_W-1:0] seg_mask,

  input  logic op_valid,
  input  logic op_insert,
  input  logic op_retire,
  input  logic [SET_W-1:0] op_set,
  input  logic [TAG_W-1:0] op_tag,
  input  logic [3:0] op_start,
  input  logic [3:0] op_len_m1,
  input  logic [PTR_W-1:0] op_ptr,
  input  bucket_t op_bucket,
  input  logic [3:0] early_start,
  input  logic [3:0] early_len_m1,
  input  logic [PTR_W-1:0] early_ptr,

  output logic stage1_write,
  output logic [SET_W-1:0] stage1_set,

  output logic squash,
  output logic result_valid,
  output logic result_insert,
  output logic result_retire,
  output logic result_write,
  output logic [SET_W-1:0] result_set,
  output bucket_t result_bucket,
  output retire_t result_retire_info,
  output change_t change,
  output live_delta_t [WAYS-1:0] delta
);

  // stage 1 classification
  logic [3:0] new_last;
  logic [4:0] new_after;
  logic new_at_segment_start;
  logic [PTR_W-1:0] new_end_ptr;
  logic [PTR_W-6:0] new_ptr_high_prev;
  logic [3:0] way_last [WAYS];
  logic [5:0] way_end_low [WAYS];
  logic [WAYS-1:0] same;
  logic [WAYS-1:0] touches;
  logic [WAYS-1:0] covered;
  logic [WAYS-1:0] contains;
  logic [WAYS-1:0] cut_head;
  logic [WAYS-1:0] cut_tail;
  logic [WAYS-1:0] ptr_follows;
  logic [WAYS-1:0] abut_left;
  logic [WAYS-1:0] abut_right;
  logic [3:0] base_low;
  logic base_borrow;
  logic [PTR_W-5:0] op_high_prev;
  logic [PTR_W-5:0] op_high_next;
  logic [4:0] way_base_low [WAYS];
  logic [PTR_W-5:0] way_base_high [WAYS];
  logic [WAYS-1:0] aligned;
  logic [WAYS-1:0] op_mask;
  logic retire_split;
  logic accept;

  // Form the sums of the request a cycle ahead, from the operation that
  // reaches stage 1 next, so that no carry chain of the request lies in
  // series with the compare after the read
  always_ff @(posedge clk) begin
    new_last <= early_start + early_len_m1;
    new_after <= {1'b0, early_start} + {1'b0, early_len_m1} + 5'd1;
    new_end_ptr <= early_ptr + PTR_W'(early_len_m1) + PTR_W'(1);
    new_ptr_high_prev <= early_ptr[PTR_W-1:5] - 1'b1;
    base_low <= early_ptr[3:0] - early_start;
    base_borrow <= early_ptr[3:0] < early_start;
    op_high_prev <= early_ptr[PTR_W-1:4] - 1'b1;
    op_high_next <= early_ptr[PTR_W-1:4] + 1'b1;
  end

  assign new_at_segment_start = (op_ptr & seg_mask) == '0;

  // Compare way ptr + length with op_ptr without a 20-bit carry after the
  // read. The low five bits are added, and the high bits are compared with
  // op_ptr or op_ptr less one, which depend on the request alone.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_end_low[w] = {1'b0, op_bucket[w].ptr[4:0]} + {2'b0, op_bucket[w].len_m1} + 6'd1;
      if (way_end_low[w][5]) begin
        ptr_follows[w] = way_end_low[w][4:0] == op_ptr[4:0] && op_bucket[w].ptr[PTR_W-1:5] == new_ptr_high_prev;
      end else begin
        ptr_follows[w] = way_end_low[w][4:0] == op_ptr[4:0] && op_bucket[w].ptr[PTR_W-1:5] == op_ptr[PTR_W-1:5];
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_last[w] = op_bucket[w].start + op_bucket[w].len_m1;
      same[w] = op_bucket[w].valid && op_bucket[w].tag == op_tag;
      touches[w] = op_bucket[w].start <= new_last && op_start <= way_last[w];
      covered[w] = same[w] && touches[w] && op_start <= op_bucket[w].start && way_last[w] <= new_last;
      contains[w] = same[w] && op_start > op_bucket[w].start && new_last < way_last[w];
      cut_head[w] = same[w] && touches[w] && op_start <= op_bucket[w].start && new_last < way_last[w];
      cut_tail[w] = same[w] && touches[w] && op_start > op_bucket[w].start && way_last[w] <= new_last;
      abut_left[w] = same[w]
          && {1'b0, way_last[w]} + 5'd1 == {1'b0, op_start}
          && ptr_follows[w]
          && !new_at_segment_start;
      abut_right[w] = same[w]
          && new_after == {1'b0, op_bucket[w].start}
          && new_end_ptr == op_bucket[w].ptr
          && (op_bucket[w].ptr & seg_mask) != '0;
    end
  end

  // A way is aligned with a retire when it maps every sector to the log
  // sector that the run read, that is ptr - start is equal. Compare without
  // a 20-bit carry after the read: the low four bits of op_ptr - op_start
  // are added to the way's start, and the high bits are compared with
  // op_ptr's, less or plus one.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_base_low[w] = {1'b0, base_low} + {1'b0, op_bucket[w].start};
      if (way_base_low[w][4] && !base_borrow) begin
        way_base_high[w] = op_high_next;
      end else if (!way_base_low[w][4] && base_borrow) begin
        way_base_high[w] = op_high_prev;
      end else begin
        way_base_high[w] = op_ptr[PTR_W-1:4];
      end
      aligned[w] = op_bucket[w].ptr[3:0] == way_base_low[w][3:0] && op_bucket[w].ptr[PTR_W-1:4] == way_base_high[w];
    end
  end

  // A retire acts only on aligned ways, trims them like an insert and never
  // merges or splits. A way that holds the range on both sides is left.
  assign op_mask = op_retire ? aligned : '1;
  assign retire_split = op_retire && |(contains & aligned);

  // Drop an insert behind an insert that found its bucket full, because
  // ordered requests may not pass it.
  assign accept = op_valid && !(op_insert && squash);

  // stage-1 register
  logic s1_valid;
  logic s1_insert;
  logic s1_retire;
  logic [SET_W-1:0] s1_set;
  logic [TAG_W-1:0] s1_tag;
  logic [3:0] s1_start;
  logic [3:0] s1_last;
  logic [3:0] s1_len_m1;
  logic [PTR_W-1:0] s1_ptr;
  bucket_t s1_bucket;
  logic [WAYS-1:0] s1_covered;
  logic [WAYS-1:0] s1_contains;
  logic [WAYS-1:0] s1_cut_head;
  logic [WAYS-1:0] s1_cut_tail;
  logic [WAYS-1:0] s1_abut_left;
  logic [WAYS-1:0] s1_abut_right;
  logic s1_retire_split;
  logic [4:0] s1_head_offset [WAYS];

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    s1_insert <= op_insert;
    s1_retire <= op_retire;
    s1_set <= op_set;
    s1_tag <= op_tag;
    s1_start <= op_start;
    s1_last <= new_last;
    s1_len_m1 <= op_len_m1;
    s1_ptr <= op_ptr;
    s1_bucket <= op_bucket;
    s1_covered <= covered & op_mask;
    s1_contains <= contains & {WAYS{!op_retire}};
    s1_cut_head <= cut_head & op_mask;
    s1_cut_tail <= cut_tail & op_mask;
    s1_abut_left <= abut_left & {WAYS{!op_retire}};
    s1_abut_right <= abut_right & {WAYS{!op_retire}};
    s1_retire_split <= retire_split;
    for (int w = 0; w < WAYS; w++) begin
      s1_head_offset[w] <= new_after - {1'b0, op_bucket[w].start};
    end
  end

  assign stage1_set = s1_set;

  // Stage 2 remainders of trimmed ways. The head remainder's offset into
  // the way comes from stage 1, so that only the pointer sum is left here.
  logic [3:0] head_len [WAYS];
  logic [PTR_W-1:0] head_ptr [WAYS];
  logic [3:0] tail_len [WAYS];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      head_len[w] = s1_bucket[w].start + s1_bucket[w].len_m1 - s1_last - 4'd1;
      head_ptr[w] = s1_bucket[w].ptr + PTR_W'(s1_head_offset[w]);
      tail_len[w] = s1_start - s1_bucket[w].start - 4'd1;
    end
  end

  // stage 2 free ways and overflow
  logic s1_live;
  logic [WAYS-1:0] removed;
  logic [WAYS-1:0] kept;
  logic [WAYS-1:0] free;
  logic [WAYS-1:0] first_free;
  logic [WAYS-1:0] second_free;
  logic [WAYS-1:0] merged_way;
  logic split;
  logic [2:0] kept_count;
  logic overflow;

  assign s1_live = s1_valid && !(s1_insert && squash);

  always_comb begin
    kept_count = '0;
    for (int w = 0; w < WAYS; w++) begin
      removed[w] = s1_covered[w] || s1_abut_left[w] || s1_abut_right[w];
      kept[w] = s1_bucket[w].valid && !removed[w];
      kept_count = kept_count + 3'(kept[w]);
    end
  end

  assign free = ~kept;
  assign first_free = free & (~free + 1'b1);
  assign second_free = (free & ~first_free) & (~(free & ~first_free) + 1'b1);
  assign split = |s1_contains;
  assign overflow = kept_count == 3'd4 || (kept_count == 3'd3 && split);

  // Keep a merged entry in the way of the entry it grew from, so that its
  // location stays the same where it can
  always_comb begin
    if (|s1_abut_left) begin
      merged_way = s1_abut_left;
    end else if (|s1_abut_right) begin
      merged_way = s1_abut_right;
    end else begin
      merged_way = first_free;
    end
  end

  // stage 2 merged and split entries
  logic [3:0] left_start;
  logic [PTR_W-1:0] left_ptr;
  logic [3:0] right_start;
  logic [3:0] right_len_m1;
  logic [3:0] contain_head_len;
  logic [PTR_W-1:0] contain_head_ptr;
  logic [3:0] merged_start;
  logic [3:0] merged_last;
  logic [PTR_W-1:0] merged_ptr;
  logic [SEQ_W-1:0] next_seq;
  entry_t merged_entry;
  entry_t remainder_entry;

  always_comb begin
    left_start = '0;
    left_ptr = '0;
    right_start = '0;
    right_len_m1 = '0;
    contain_head_len = '0;
    contain_head_ptr = '0;
    for (int w = 0; w < WAYS; w++) begin
      left_start = left_start | ({4{s1_abut_left[w]}} & s1_bucket[w].start);
      left_ptr = left_ptr | ({PTR_W{s1_abut_left[w]}} & s1_bucket[w].ptr);
      right_start = right_start | ({4{s1_abut_right[w]}} & s1_bucket[w].start);
      right_len_m1 = right_len_m1 | ({4{s1_abut_right[w]}} & s1_bucket[w].len_m1);
      contain_head_len = contain_head_len | ({4{s1_contains[w]}} & head_len[w]);
      contain_head_ptr = contain_head_ptr | ({PTR_W{s1_contains[w]}} & head_ptr[w]);
    end
  end

  assign merged_start = |s1_abut_left ? left_start : s1_start;
  assign merged_ptr = |s1_abut_left ? left_ptr : s1_ptr;
  assign merged_last = |s1_abut_right ? right_start + right_len_m1 : s1_last;

  assign merged_entry.valid = 1'b1;
  assign merged_entry.tag = s1_tag;
  assign merged_entry.start = merged_start;
  assign merged_entry.len_m1 = merged_last - merged_start;
  assign merged_entry.ptr = merged_ptr;
  assign merged_entry.seq = next_seq;

  assign remainder_entry.valid = 1'b1;
  assign remainder_entry.tag = s1_tag;
  assign remainder_entry.start = s1_last + 4'd1;
  assign remainder_entry.len_m1 = contain_head_len;
  assign remainder_entry.ptr = contain_head_ptr;
  assign remainder_entry.seq = next_seq;

  // stage 2 new bucket
  bucket_t new_bucket;
  logic [WAYS-1:0] changed;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      new_bucket[w] = s1_bucket[w];
      changed[w] = 1'b0;
      if (s1_insert && merged_way[w]) begin
        new_bucket[w] = merged_entry;
        changed[w] = 1'b1;
      end else if (split && second_free[w]) begin
        new_bucket[w] = remainder_entry;
        changed[w] = 1'b1;
      end else if (s1_cut_head[w]) begin
        new_bucket[w].start = s1_last + 4'd1;
        new_bucket[w].len_m1 = head_len[w];
        new_bucket[w].ptr = head_ptr[w];
        new_bucket[w].seq = next_seq;
        changed[w] = 1'b1;
      end else if (s1_cut_tail[w] || s1_contains[w]) begin
        new_bucket[w].len_m1 = tail_len[w];
        new_bucket[w].seq = next_seq;
        changed[w] = 1'b1;
      end else if (!kept[w]) begin
        new_bucket[w] = '0;
        changed[w] = s1_bucket[w].valid;
      end
    end
  end

  // sequence counter, advanced at every write-back
  assign stage1_write = s1_live && (s1_retire || !overflow);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_seq <= '0;
    end else if (stage1_write) begin
      next_seq <= next_seq + 1'b1;
    end
  end

  // A retire never finds its range strictly inside an aligned way, because
  // an entry grows only to the right once its run has been released
  assert property (@(posedge clk) disable iff (rst) s1_live && s1_retire |-> !s1_retire_split);

  // stage-2 register
  logic s2_valid;
  logic s2_write;
  logic s2_squash;
  logic s2_insert;
  logic s2_retire;
  logic [SET_W-1:0] s2_set;
  bucket_t s2_bucket;
  logic [WAYS-1:0] s2_changed;
  logic [WAYS-1:0] s2_old_valid;
  logic [PTR_W-1:0] s2_old_ptr [WAYS];
  logic [3:0] s2_old_len_m1 [WAYS];
  logic [TAG_W-1:0] s2_tag;
  logic [3:0] s2_start;
  logic [3:0] s2_len_m1;
  logic [PTR_W-1:0] s2_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_write <= 1'b0;
      s2_squash <= 1'b0;
    end else begin
      s2_valid <= s1_live;
      s2_write <= stage1_write;
      s2_squash <= s1_live && s1_insert && overflow;
    end
  end

  always_ff @(posedge clk) begin
    s2_insert <= s1_insert;
    s2_retire <= s1_retire;
    s2_set <= s1_set;
    s2_bucket <= new_bucket;
    s2_changed <= changed;
    s2_tag <= s1_tag;
    s2_start <= s1_start;
    s2_len_m1 <= s1_len_m1;
    s2_ptr <= s1_ptr;
    for (int w = 0; w < WAYS; w++) begin
      s2_old_valid[w] <= s1_bucket[w].valid;
      s2_old_ptr[w] <= s1_bucket[w].ptr;
      s2_old_len_m1[w] <= s1_bucket[w].len_m1;
    end
  end

  // write-back
  assign squash = s2_squash;
  assign result_valid = s2_valid;
  assign result_insert = s2_insert;
  assign result_retire = s2_retire;
  assign result_write = s2_write;
  assign result_set = s2_set;
  assign result_bucket = s2_bucket;

  assign result_retire_info.set = s2_set;
  assign result_retire_info.tag = s2_tag;
  assign result_retire_info.start = s2_start;
  assign result_retire_info.len_m1 = s2_len_m1;
  assign result_retire_info.ptr = s2_ptr;

  assign change.set = s2_set;
  assign change.ways = s2_changed & s2_old_valid;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      delta[w].old_valid = s2_changed[w] && s2_old_valid[w];
      delta[w].old_ptr = s2_old_ptr[w];
      delta[w].old_count = 5'(s2_old_len_m1[w]) + 5'd1;
      delta[w].new_valid = s2_changed[w] && s2_bucket[w].valid;
      delta[w].new_ptr = s2_bucket[w].ptr;
      delta[w].new_count = 5'(s2_bucket[w].len_m1) + 5'd1;
    end
  end

endmodule
