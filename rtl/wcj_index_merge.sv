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
  input  logic [1:0] op_way,
  input  logic [SEQ_W-1:0] op_seq,
  input  bucket_t op_bucket,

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
  logic [WAYS-1:0] retire_hit;
  logic accept;

  assign new_last = op_start + op_len_m1;
  assign new_at_segment_start = (op_ptr & seg_mask) == '0;
  assign new_end_ptr = op_ptr + PTR_W'(op_len_m1) + PTR_W'(1);
  assign new_ptr_high_prev = op_ptr[PTR_W-1:5] - 1'b1;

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
          && {1'b0, new_last} + 5'd1 == {1'b0, op_bucket[w].start}
          && new_end_ptr == op_bucket[w].ptr
          && (op_bucket[w].ptr & seg_mask) != '0;
      retire_hit[w] = op_bucket[w].valid && op_bucket[w].seq == op_seq && op_way == 2'(w);
    end
  end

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
  logic [PTR_W-1:0] s1_ptr;
  logic [1:0] s1_way;
  logic [SEQ_W-1:0] s1_seq;
  bucket_t s1_bucket;
  logic [WAYS-1:0] s1_covered;
  logic [WAYS-1:0] s1_contains;
  logic [WAYS-1:0] s1_cut_head;
  logic [WAYS-1:0] s1_cut_tail;
  logic [WAYS-1:0] s1_abut_left;
  logic [WAYS-1:0] s1_abut_right;
  logic [WAYS-1:0] s1_retire_hit;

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
    s1_ptr <= op_ptr;
    s1_way <= op_way;
    s1_seq <= op_seq;
    s1_bucket <= op_bucket;
    s1_covered <= covered;
    s1_contains <= contains;
    s1_cut_head <= cut_head;
    s1_cut_tail <= cut_tail;
    s1_abut_left <= abut_left;
    s1_abut_right <= abut_right;
    s1_retire_hit <= retire_hit;
  end

  assign stage1_set = s1_set;

  // stage 2 remainders of trimmed ways
  logic [3:0] head_len [WAYS];
  logic [4:0] head_offset [WAYS];
  logic [PTR_W-1:0] head_ptr [WAYS];
  logic [3:0] tail_len [WAYS];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      head_len[w] = s1_bucket[w].start + s1_bucket[w].len_m1 - s1_last - 4'd1;
      head_offset[w] = {1'b0, s1_last} + 5'd1 - {1'b0, s1_bucket[w].start};
      head_ptr[w] = s1_bucket[w].ptr + PTR_W'(head_offset[w]);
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
      if (s1_retire) begin
        if (s1_retire_hit[w]) begin
          new_bucket[w] = '0;
          changed[w] = 1'b1;
        end
      end else if (first_free[w]) begin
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

  // sequence counter
  logic commit_insert;

  assign commit_insert = s1_live && s1_insert && !overflow;
  assign stage1_write = s1_live && (s1_retire || !overflow);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_seq <= '0;
    end else if (commit_insert) begin
      next_seq <= next_seq + 1'b1;
    end
  end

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
  logic [1:0] s2_way;
  logic [SEQ_W-1:0] s2_seq;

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
    s2_way <= s1_way;
    s2_seq <= s1_seq;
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
  assign result_retire_info.way = s2_way;
  assign result_retire_info.seq = s2_seq;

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
