// Index bank unit testbench

`timescale 1ps/1ps

module index_bank_tb;
  import wcj_pkg::*;

  localparam int SEG_BITS = 6;
  localparam int SEG_SIZE = 1 << SEG_BITS;
  localparam int RING_SIZE = SEG_SIZE * SEGMENTS;
  localparam int RANDOM_CYCLES = 40000;

  typedef struct packed {
    bank_req_t req;
    logic [31:0] cycle;
  } ordered_t;

  typedef struct packed {
    retire_t retire;
    logic [31:0] due;
  } scheduled_t;

  // clock and design
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [PTR_W-1:0] seg_mask = PTR_W'(SEG_SIZE - 1);
  logic clear_start = 1'b0;
  logic clear_busy;
  logic req_valid = 1'b0;
  logic req_ready;
  bank_req_t req = '0;
  logic insert_done;
  logic lookup_valid;
  bank_rsp_t lookup_rsp;
  logic retire_valid = 1'b0;
  logic retire_ready;
  retire_t retire = '0;
  logic retire_done;
  retire_t retire_done_info;
  logic scan_valid = 1'b0;
  logic scan_ready;
  logic [SET_W-1:0] scan_set = '0;
  logic scan_rsp_valid;
  bank_rsp_t scan_rsp;
  logic force_valid;
  logic [SET_W-1:0] force_set;
  logic change_valid;
  change_t change;
  logic delta_valid;
  live_delta_t [WAYS-1:0] delta;
  bist_t bist = '0;
  logic [WAYS-1:0] bist_fail;

  always #450 clk = ~clk;

  wcj_index_bank #(
    .BANK(1'b0)
  ) u_dut (
    .clk(clk),
    .rst(rst),
    .seg_mask(seg_mask),
    .clear_start(clear_start),
    .clear_busy(clear_busy),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req(req),
    .insert_done(insert_done),
    .lookup_valid(lookup_valid),
    .lookup_rsp(lookup_rsp),
    .retire_valid(retire_valid),
    .retire_ready(retire_ready),
    .retire(retire),
    .retire_done(retire_done),
    .retire_done_info(retire_done_info),
    .scan_valid(scan_valid),
    .scan_ready(scan_ready),
    .scan_set(scan_set),
    .scan_rsp_valid(scan_rsp_valid),
    .scan_rsp(scan_rsp),
    .force_valid(force_valid),
    .force_set(force_set),
    .change_valid(change_valid),
    .change(change),
    .delta_valid(delta_valid),
    .delta(delta),
    .bist(bist),
    .bist_fail(bist_fail)
  );

  // reference state
  entry_t ref_bucket [256][WAYS];
  int unsigned sector_map [256][bit [26:0]];
  int seg_ref [int];
  int seg_dut [int];
  logic [SEQ_W-1:0] ref_seq = '0;

  // traffic queues
  bank_req_t ordered_pending [$];
  retire_t retire_pending [$];
  logic [SET_W-1:0] scan_pending [$];
  scheduled_t retire_scheduled [$];
  ordered_t ordered_accepted [$];
  retire_t retire_accepted [$];
  logic [SET_W-1:0] scan_accepted [$];
  logic ordered_fired = 1'b0;
  logic retire_fired = 1'b0;
  logic scan_fired = 1'b0;
  logic clear_request = 1'b0;

  // observations
  int cycle = 0;
  int errors = 0;
  int last_progress = 0;
  int insert_done_cycles [$];
  int retire_done_cycles [$];
  int lookup_cycles [$];
  int scan_cycles [$];
  int force_cycles [$];
  int ordered_fire_cycles [$];
  int retire_fire_cycles [$];
  int scan_fire_cycles [$];
  int inserts = 0;
  int lookups = 0;
  int retires = 0;
  int retire_hits = 0;
  int scans = 0;
  int forces = 0;
  int merges = 0;
  int splits = 0;
  bit auto_destage = 1'b1;
  int write_op_reads [$];
  bit write_op_insert [$];
  int last_read = -10;
  int odd_starts = 0;
  int wb_cycle [$];
  int wb_set [$];
  bit wb_insert [$];
  int insert_insert_2 = 0;
  int last_force_cycle = -1;
  int last_force_insert = -1;
  bit retired_since_force = 1'b0;
  int insert_insert_4 = 0;
  int insert_retire_2 = 0;
  int retire_insert_2 = 0;
  int dropped_inserts = 0;
  int dropped_retires = 0;
  int retire_trims = 0;
  int retire_wide = 0;

  // generator state
  int log_head = 0;
  logic [TAG_W-1:0] last_tag [256];
  int last_end [256];

  function automatic void fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endfunction

  function automatic int entry_last(input entry_t e);
    return int'(e.start) + int'(e.len_m1);
  endfunction

  function automatic entry_t make_entry(input logic [TAG_W-1:0] tag, input int first, input int last,
                                        input logic [PTR_W-1:0] ptr, input logic [SEQ_W-1:0] seq);
    entry_t e;
    e.valid = 1'b1;
    e.tag = tag;
    e.start = 4'(first);
    e.len_m1 = 4'(last - first);
    e.ptr = ptr;
    e.seq = seq;
    return e;
  endfunction

  function automatic int segment_of(input logic [PTR_W-1:0] ptr);
    return int'(ptr) >> SEG_BITS;
  endfunction

  // An entry and a retire place the same sector at the same log sector
  function automatic bit aligned(input entry_t e, input retire_t r);
    return e.ptr - PTR_W'(e.start) == r.ptr - PTR_W'(r.start);
  endfunction

  function automatic retire_t retire_of(input int set, input entry_t e);
    retire_t r;
    r.set = SET_W'(set);
    r.tag = e.tag;
    r.start = e.start;
    r.len_m1 = e.len_m1;
    r.ptr = e.ptr;
    return r;
  endfunction

  // Plan an insert on a bucket. Returns 0 when the result needs more than
  // four ways, and counts merges and splits when asked to.
  function automatic bit plan_insert(input entry_t old [WAYS], input bank_req_t r,
                                     input logic [SEQ_W-1:0] seq, output entry_t result [WAYS],
                                     input bit count_events);
    int s;
    int e;
    int merged_first;
    int merged_last;
    logic [PTR_W-1:0] merged_ptr;
    bit keep [WAYS];
    entry_t piece [WAYS];
    bit has_split;
    entry_t split_piece;
    int used;
    int placed;
    bit merged;
    int left_way;
    int right_way;
    int merged_way;
    s = int'(r.start);
    e = s + int'(r.len_m1);
    merged_first = s;
    merged_last = e;
    merged_ptr = r.ptr;
    has_split = 1'b0;
    split_piece = '0;
    merged = 1'b0;
    left_way = -1;
    right_way = -1;
    for (int w = 0; w < WAYS; w++) begin
      keep[w] = old[w].valid;
      piece[w] = old[w];
      if (old[w].valid && old[w].tag == r.tag) begin
        int a;
        int b;
        a = int'(old[w].start);
        b = entry_last(old[w]);
        if (b < s || a > e) begin
          if (b + 1 == s && old[w].ptr + PTR_W'(old[w].len_m1) + PTR_W'(1) == r.ptr
              && (r.ptr & seg_mask) != 0) begin
            keep[w] = 1'b0;
            merged_first = a;
            merged_ptr = old[w].ptr;
            merged = 1'b1;
            left_way = w;
          end else if (e + 1 == a && r.ptr + PTR_W'(r.len_m1) + PTR_W'(1) == old[w].ptr
                       && (old[w].ptr & seg_mask) != 0) begin
            keep[w] = 1'b0;
            merged_last = b;
            merged = 1'b1;
            right_way = w;
          end
        end else begin
          bit left;
          bit right;
          left = a < s;
          right = b > e;
          if (left) begin
            piece[w] = make_entry(r.tag, a, s - 1, old[w].ptr, seq);
          end else if (right) begin
            piece[w] = make_entry(r.tag, e + 1, b, old[w].ptr + PTR_W'(e + 1 - a), seq);
          end else begin
            keep[w] = 1'b0;
          end
          if (left && right) begin
            has_split = 1'b1;
            split_piece = make_entry(r.tag, e + 1, b, old[w].ptr + PTR_W'(e + 1 - a), seq);
          end
        end
      end
    end
    used = 1 + int'(has_split);
    for (int w = 0; w < WAYS; w++) begin
      used += int'(keep[w]);
    end
    for (int w = 0; w < WAYS; w++) begin
      result[w] = '0;
    end
    if (used > WAYS) begin
      return 1'b0;
    end
    // A merged entry stays in the way of the entry it grew from. Otherwise
    // the new entry takes the first free way and a split remainder the next.
    merged_way = left_way >= 0 ? left_way : right_way;
    placed = 0;
    for (int w = 0; w < WAYS; w++) begin
      if (keep[w]) begin
        result[w] = piece[w];
      end else if (w == merged_way) begin
        result[w] = make_entry(r.tag, merged_first, merged_last, merged_ptr, seq);
      end else if (merged_way < 0 && placed == 0) begin
        result[w] = make_entry(r.tag, merged_first, merged_last, merged_ptr, seq);
        placed = 1;
      end else if (merged_way < 0 && placed == 1 && has_split) begin
        result[w] = split_piece;
        placed = 2;
      end
    end
    if (count_events) begin
      merges += int'(merged);
      splits += int'(has_split);
    end
    return 1'b1;
  endfunction

  // sector map, kept apart from the entry model
  function automatic void map_write(input int set, input logic [TAG_W-1:0] tag, input int offset,
                                    input logic [PTR_W-1:0] ptr);
    bit [26:0] key;
    key = {tag, 4'(offset)};
    if (sector_map[set].exists(key)) begin
      seg_ref[segment_of(PTR_W'(sector_map[set][key]))]--;
    end
    sector_map[set][key] = 32'(ptr);
    if (!seg_ref.exists(segment_of(ptr))) begin
      seg_ref[segment_of(ptr)] = 0;
    end
    seg_ref[segment_of(ptr)]++;
  endfunction

  function automatic void map_remove(input int set, input entry_t e, input int first, input int last);
    for (int offset = first; offset <= last; offset++) begin
      bit [26:0] key;
      key = {e.tag, 4'(offset)};
      if (!sector_map[set].exists(key)) begin
        fail($sformatf("retired entry of set %0d holds sector %0d that no write left there", set, offset));
      end else begin
        if (sector_map[set][key] != 32'(e.ptr + PTR_W'(offset - int'(e.start)))) begin
          fail($sformatf("retired entry of set %0d maps sector %0d to a stale pointer", set, offset));
        end
        seg_ref[segment_of(PTR_W'(sector_map[set][key]))]--;
        sector_map[set].delete(key);
      end
    end
  endfunction

  // Check that a bucket maps exactly the sectors of the sector map
  function automatic void check_sectors(input int set);
    bit [26:0] seen [$];
    int held;
    held = 0;
    for (int w = 0; w < WAYS; w++) begin
      entry_t e;
      e = ref_bucket[set][w];
      if (!e.valid) begin
        if (e != '0) begin
          fail($sformatf("set %0d way %0d is invalid but not zero", set, w));
        end
        continue;
      end
      if (entry_last(e) > 15) begin
        fail($sformatf("set %0d way %0d runs past its chunk", set, w));
      end
      if (segment_of(e.ptr) != segment_of(e.ptr + PTR_W'(e.len_m1))) begin
        fail($sformatf("set %0d way %0d spans two log segments", set, w));
      end
      for (int offset = int'(e.start); offset <= entry_last(e); offset++) begin
        bit [26:0] key;
        key = {e.tag, 4'(offset)};
        foreach (seen[i]) begin
          if (seen[i] == key) begin
            fail($sformatf("set %0d: two ways hold sector %0d", set, offset));
          end
        end
        seen.push_back(key);
        held++;
        if (!sector_map[set].exists(key)) begin
          fail($sformatf("set %0d way %0d holds sector %0d that no write left there", set, w, offset));
        end else if (sector_map[set][key] != 32'(e.ptr + PTR_W'(offset - int'(e.start)))) begin
          fail($sformatf("set %0d way %0d maps sector %0d to %0h, newest write is at %0h", set, w, offset,
                         e.ptr + PTR_W'(offset - int'(e.start)), sector_map[set][key]));
        end
      end
    end
    if (held != sector_map[set].num()) begin
      fail($sformatf("set %0d holds %0d sectors, %0d were written", set, held, sector_map[set].num()));
    end
  endfunction

  // Compare the write-back outputs with the change the reference made
  function automatic void check_write_back(input int set, input entry_t old_ways [WAYS], input entry_t new_ways [WAYS]);
    logic [WAYS-1:0] ways;
    ways = '0;
    if (!change_valid || !delta_valid) begin
      fail("write-back without change_valid and delta_valid");
    end
    if (change.set !== SET_W'(set)) begin
      fail($sformatf("change names set %0d, write-back is to set %0d", change.set, set));
    end
    for (int w = 0; w < WAYS; w++) begin
      bit differs;
      differs = old_ways[w] != new_ways[w];
      ways[w] = differs && old_ways[w].valid;
      if (delta[w].old_valid !== (differs && old_ways[w].valid) || delta[w].new_valid !== (differs && new_ways[w].valid)) begin
        fail($sformatf("set %0d way %0d: delta valid bits %0b%0b, expected %0b%0b", set, w,
                       delta[w].old_valid, delta[w].new_valid, differs && old_ways[w].valid, differs && new_ways[w].valid));
      end
      if (delta[w].old_valid && (delta[w].old_ptr !== old_ways[w].ptr || delta[w].old_count !== 5'(old_ways[w].len_m1) + 5'd1)) begin
        fail($sformatf("set %0d way %0d: delta old side wrong", set, w));
      end
      if (delta[w].new_valid && (delta[w].new_ptr !== new_ways[w].ptr || delta[w].new_count !== 5'(new_ways[w].len_m1) + 5'd1)) begin
        fail($sformatf("set %0d way %0d: delta new side wrong", set, w));
      end
    end
    if (change.ways !== ways) begin
      fail($sformatf("set %0d: change names ways %4b, expected %4b", set, change.ways, ways));
    end
  endfunction

  // Sum the deltas, as the log space unit does
  function automatic void add_deltas();
    for (int w = 0; w < WAYS; w++) begin
      int segment;
      if (delta[w].old_valid) begin
        segment = segment_of(delta[w].old_ptr);
        if (!seg_dut.exists(segment)) begin
          seg_dut[segment] = 0;
        end
        seg_dut[segment] = seg_dut[segment] - int'(delta[w].old_count);
      end
      if (delta[w].new_valid) begin
        segment = segment_of(delta[w].new_ptr);
        if (!seg_dut.exists(segment)) begin
          seg_dut[segment] = 0;
        end
        seg_dut[segment] = seg_dut[segment] + int'(delta[w].new_count);
      end
    end
  endfunction

  function automatic void check_live();
    for (int segment = 0; segment < RING_SIZE / SEG_SIZE; segment++) begin
      int expected;
      int summed;
      expected = seg_ref.exists(segment) ? seg_ref[segment] : 0;
      summed = seg_dut.exists(segment) ? seg_dut[segment] : 0;
      if (expected != summed) begin
        fail($sformatf("segment %0d: deltas sum to %0d live sectors, %0d are live", segment, summed, expected));
      end
    end
  endfunction

  function automatic void check_bucket(input string what, input bank_rsp_t rsp);
    for (int w = 0; w < WAYS; w++) begin
      if (rsp.bucket[w] !== ref_bucket[rsp.set][w]) begin
        fail($sformatf("%s of set %0d way %0d: got %016h, expected %016h", what, rsp.set, w,
                       rsp.bucket[w], ref_bucket[rsp.set][w]));
      end
    end
  endfunction

  // apply an insert at its write-back
  function automatic void apply_insert(input bank_req_t r);
    entry_t old_ways [WAYS];
    entry_t new_ways [WAYS];
    int set;
    set = int'(r.set);
    old_ways = ref_bucket[set];
    if (!plan_insert(old_ways, r, ref_seq, new_ways, 1'b1)) begin
      fail($sformatf("insert to set %0d written back, but it needs more than four ways", set));
      return;
    end
    check_write_back(set, old_ways, new_ways);
    ref_bucket[set] = new_ways;
    ref_seq = ref_seq + 1'b1;
    for (int offset = int'(r.start); offset <= int'(r.start) + int'(r.len_m1); offset++) begin
      map_write(set, r.tag, offset, r.ptr + PTR_W'(offset - int'(r.start)));
    end
    check_sectors(set);
    inserts++;
  endfunction

  // Apply a retire at its write-back. Every way that maps the retired
  // sectors to the same log sectors loses them, and nothing else changes.
  function automatic void apply_retire(input retire_t r);
    entry_t old_ways [WAYS];
    entry_t new_ways [WAYS];
    int set;
    int s;
    int e;
    int ways_hit;
    set = int'(r.set);
    s = int'(r.start);
    e = s + int'(r.len_m1);
    old_ways = ref_bucket[set];
    new_ways = old_ways;
    ways_hit = 0;
    for (int w = 0; w < WAYS; w++) begin
      entry_t old;
      int a;
      int b;
      old = old_ways[w];
      a = int'(old.start);
      b = entry_last(old);
      if (!old.valid || old.tag != r.tag || !aligned(old, r) || b < s || a > e) begin
        continue;
      end
      if (a < s && b > e) begin
        fail($sformatf("retire of set %0d lies strictly inside way %0d", set, w));
        continue;
      end
      ways_hit++;
      retire_trims += int'(a < s || b > e);
      if (a >= s && b <= e) begin
        map_remove(set, old, a, b);
        new_ways[w] = '0;
      end else if (a >= s) begin
        map_remove(set, old, a, e);
        new_ways[w] = make_entry(old.tag, e + 1, b, old.ptr + PTR_W'(e + 1 - a), ref_seq);
      end else begin
        map_remove(set, old, s, b);
        new_ways[w] = make_entry(old.tag, a, s - 1, old.ptr, ref_seq);
      end
    end
    retire_hits += int'(ways_hit > 0);
    retire_wide += int'(ways_hit > 1);
    check_write_back(set, old_ways, new_ways);
    ref_bucket[set] = new_ways;
    ref_seq = ref_seq + 1'b1;
    check_sectors(set);
    retires++;
  endfunction

  // checker, on the rising edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      if (insert_done || retire_done || lookup_valid || scan_rsp_valid || force_valid || change_valid) begin
        fail("pulse during reset");
      end
    end else begin
      // control outputs are known
      if ($isunknown({clear_busy, req_ready, insert_done, lookup_valid, retire_ready, retire_done, scan_ready,
                      scan_rsp_valid, force_valid, change_valid, delta_valid, bist_fail})) begin
        fail("control output unknown");
      end

      // write-back
      if (insert_done && retire_done) begin
        fail("two write-backs in one cycle");
      end
      if ((change_valid || delta_valid) && !insert_done && !retire_done) begin
        fail("change or delta without a write-back");
      end
      if (insert_done) begin
        insert_done_cycles.push_back(cycle);
        if (ordered_accepted.size() == 0 || ordered_accepted[0].req.lookup) begin
          fail("insert_done with no insert at the head of the ordered requests");
        end else begin
          ordered_t head;
          head = ordered_accepted.pop_front();
          count_hazards(int'(head.req.set), 1'b1);
          apply_insert(head.req);
        end
        last_progress = cycle;
      end
      if (retire_done) begin
        retire_done_cycles.push_back(cycle);
        if (retire_accepted.size() == 0) begin
          fail("retire_done with no retire accepted");
        end else begin
          retire_t expected;
          expected = retire_accepted.pop_front();
          if (retire_done_info !== expected) begin
            fail("retire_done_info does not match the retire");
          end
          count_hazards(int'(expected.set), 1'b0);
          retired_since_force |= expected.set == force_set;
          apply_retire(expected);
        end
        last_progress = cycle;
      end
      if (insert_done || retire_done) begin
        add_deltas();
        check_live();
      end

      // responses
      if (lookup_valid) begin
        lookup_cycles.push_back(cycle);
        if (ordered_accepted.size() == 0 || !ordered_accepted[0].req.lookup) begin
          fail("lookup response with no lookup at the head of the ordered requests");
        end else if (ordered_accepted[0].req.set !== lookup_rsp.set) begin
          fail("lookup response for the wrong set");
          void'(ordered_accepted.pop_front());
        end else begin
          check_bucket("lookup", lookup_rsp);
          void'(ordered_accepted.pop_front());
          lookups++;
        end
        last_progress = cycle;
      end
      if (scan_rsp_valid) begin
        scan_cycles.push_back(cycle);
        if (scan_accepted.size() == 0) begin
          fail("scan response with no scan accepted");
        end else begin
          if (scan_accepted[0] !== scan_rsp.set) begin
            fail("scan response for the wrong set");
          end
          check_bucket("scan", scan_rsp);
          void'(scan_accepted.pop_front());
          scans++;
        end
        last_progress = cycle;
      end

      // full bucket
      if (force_valid) begin
        force_cycles.push_back(cycle);
        forces++;
        if (ordered_accepted.size() == 0 || ordered_accepted[0].req.lookup) begin
          fail("force_valid with no insert waiting");
        end else begin
          entry_t unused [WAYS];
          if (ordered_accepted[0].req.set !== force_set) begin
            fail($sformatf("force_set %0d, waiting insert is to set %0d", force_set, ordered_accepted[0].req.set));
          end
          if (plan_insert(ref_bucket[force_set], ordered_accepted[0].req, ref_seq, unused, 1'b0)) begin
            fail($sformatf("force_valid for set %0d, but the waiting insert fits", force_set));
          end
          if (int'(ordered_accepted[0].cycle) == last_force_insert && !retired_since_force
              && cycle - last_force_cycle != 2048) begin
            fail($sformatf("force repeated after %0d cycles with no retire to set %0d", cycle - last_force_cycle, force_set));
          end
          last_force_cycle = cycle;
          last_force_insert = int'(ordered_accepted[0].cycle);
          retired_since_force = 1'b0;
        end
        if (auto_destage) begin
          schedule_destage(int'(force_set));
        end
      end

      // handshakes
      ordered_fired <= req_valid && req_ready;
      retire_fired <= retire_valid && retire_ready;
      scan_fired <= scan_valid && scan_ready;
      if (req_valid && req_ready) begin
        ordered_accepted.push_back({req, 32'(cycle)});
        ordered_fire_cycles.push_back(cycle);
      end
      if (retire_valid && retire_ready) begin
        retire_accepted.push_back(retire);
        retire_fire_cycles.push_back(cycle);
      end
      if (scan_valid && scan_ready) begin
        scan_accepted.push_back(scan_set);
        scan_fire_cycles.push_back(cycle);
      end
      if (clear_busy && (req_ready || retire_ready || scan_ready)) begin
        fail("ready while the clear runs");
      end
    end
  end

  // Watch the way SRAM accesses. No read may come an odd number of cycles
  // after the read of an insert or retire in flight, and each write must come
  // five cycles after the read of its operation.
  always @(posedge clk) begin
    if (!rst && !clear_busy) begin
      while (write_op_reads.size() > 0 && cycle - write_op_reads[0] > 5) begin
        void'(write_op_reads.pop_front());
        void'(write_op_insert.pop_front());
      end

      // inserts dropped behind a full bucket never write
      if (u_dut.squash) begin
        for (int i = write_op_reads.size() - 1; i >= 0; i--) begin
          if (write_op_insert[i] && cycle - write_op_reads[i] < 5) begin
            write_op_reads.delete(i);
            write_op_insert.delete(i);
          end
        end
      end
      if (u_dut.sram_req && !u_dut.sram_write) begin
        foreach (write_op_reads[i]) begin
          if ((cycle - write_op_reads[i]) % 2 == 1) begin
            fail($sformatf("read %0d cycles after an insert or retire read", cycle - write_op_reads[i]));
          end
        end
        if (cycle - last_read == 1) begin
          odd_starts++;
        end
        last_read = cycle;
        if (u_dut.op0.insert || u_dut.op0.retire) begin
          write_op_reads.push_back(cycle);
          write_op_insert.push_back(u_dut.op0.insert);
        end
      end
      if (u_dut.sram_req && u_dut.sram_write) begin
        bit found;
        found = 1'b0;
        foreach (write_op_reads[i]) begin
          found |= cycle - write_op_reads[i] == 5;
        end
        if (!found) begin
          fail("write with no insert or retire read five cycles before");
        end
      end
    end
  end

  // Count the hazards that the traffic reached
  function automatic void count_hazards(input int set, input bit insert);
    for (int i = 0; i < wb_cycle.size(); i++) begin
      if (wb_cycle[i] == cycle - 2 && wb_set[i] == set) begin
        insert_insert_2 += int'(wb_insert[i] && insert);
        insert_retire_2 += int'(wb_insert[i] && !insert);
        retire_insert_2 += int'(!wb_insert[i] && insert);
      end
      if (wb_cycle[i] == cycle - 4 && wb_set[i] == set && wb_insert[i] && insert) begin
        bit between;
        between = 1'b0;
        foreach (wb_cycle[j]) begin
          between |= wb_cycle[j] == cycle - 2 && wb_set[j] != set;
        end
        insert_insert_4 += int'(between);
      end
    end
    wb_cycle.push_back(cycle);
    wb_set.push_back(set);
    wb_insert.push_back(insert);
    if (wb_cycle.size() > 3) begin
      void'(wb_cycle.pop_front());
      void'(wb_set.pop_front());
      void'(wb_insert.pop_front());
    end
  endfunction

  // Destage the oldest entry of a full bucket after a short delay. The
  // stalled insert holds every ordered request of the bank until a retire to
  // its set is written back, so when no other retire to the set is on its
  // way this one comes before every insert in flight, and it may take an
  // entry that those inserts meet.
  function automatic void schedule_destage(input int set);
    int oldest;
    int clean;
    logic [SEQ_W-1:0] age;
    logic [SEQ_W-1:0] clean_age;
    oldest = -1;
    clean = -1;
    age = '0;
    clean_age = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (ref_bucket[set][w].valid && (oldest < 0 || ref_seq - ref_bucket[set][w].seq > age)) begin
        oldest = w;
        age = ref_seq - ref_bucket[set][w].seq;
      end
      if (ref_bucket[set][w].valid && !meets_insert(retire_of(set, ref_bucket[set][w]))
          && (clean < 0 || ref_seq - ref_bucket[set][w].seq > clean_age)) begin
        clean = w;
        clean_age = ref_seq - ref_bucket[set][w].seq;
      end
    end
    if (clean < 0 && !retire_outstanding(set)) begin
      clean = oldest;
    end
    if (clean >= 0) begin
      scheduled_t item;
      item.retire = retire_of(set, ref_bucket[set][clean]);
      item.due = 32'(cycle + 3 + int'($urandom_range(0, 40)));
      retire_scheduled.push_back(item);
    end
  endfunction

  function automatic bit retire_outstanding(input int set);
    bit found;
    found = retire_valid && retire.set == SET_W'(set);
    foreach (retire_scheduled[i]) begin
      found |= retire_scheduled[i].retire.set == SET_W'(set);
    end
    foreach (retire_pending[i]) begin
      found |= retire_pending[i].set == SET_W'(set);
    end
    foreach (retire_accepted[i]) begin
      found |= retire_accepted[i].set == SET_W'(set);
    end
    return found;
  endfunction

  // The log never gives a sector that a run has read to a new write before
  // the run's retire, and a released entry grows only to the right. Traffic
  // that breaks this is dropped: an insert at the log alignment of a retire
  // still to be written back that starts before the retire's range ends, or
  // a retire that meets such an insert.
  function automatic bit clashes(input bank_req_t q, input retire_t r);
    return !q.lookup && q.set == r.set && q.tag == r.tag && q.ptr - PTR_W'(q.start) == r.ptr - PTR_W'(r.start)
        && q.start <= r.start + r.len_m1;
  endfunction

  function automatic bit meets_retire(input bank_req_t q);
    bit found;
    found = retire_valid && clashes(q, retire);
    foreach (retire_scheduled[i]) begin
      found |= clashes(q, retire_scheduled[i].retire);
    end
    foreach (retire_pending[i]) begin
      found |= clashes(q, retire_pending[i]);
    end
    foreach (retire_accepted[i]) begin
      found |= clashes(q, retire_accepted[i]);
    end
    return found;
  endfunction

  function automatic bit meets_insert(input retire_t r);
    bit found;
    found = req_valid && clashes(req, r);
    foreach (ordered_pending[i]) begin
      found |= clashes(ordered_pending[i], r);
    end
    foreach (ordered_accepted[i]) begin
      found |= clashes(ordered_accepted[i].req, r);
    end
    return found;
  endfunction

  // driver, on the falling edge
  task automatic tick();
    @(negedge clk);
    for (int i = 0; i < retire_scheduled.size(); i++) begin
      if (int'(retire_scheduled[i].due) <= cycle) begin
        retire_pending.push_back(retire_scheduled[i].retire);
        retire_scheduled.delete(i);
        i--;
      end
    end
    if (!req_valid || ordered_fired) begin
      req_valid = ordered_pending.size() > 0;
      if (req_valid) begin
        req = ordered_pending.pop_front();
      end
    end
    if (!retire_valid || retire_fired) begin
      retire_valid = retire_pending.size() > 0;
      if (retire_valid) begin
        retire = retire_pending.pop_front();
      end
    end
    if (!scan_valid || scan_fired) begin
      scan_valid = scan_pending.size() > 0;
      if (scan_valid) begin
        scan_set = scan_pending.pop_front();
      end
    end
    ordered_fired = 1'b0;
    retire_fired = 1'b0;
    scan_fired = 1'b0;
    clear_start = clear_request;
    clear_request = 1'b0;
    if (cycle - last_progress > 6000 && (ordered_accepted.size() > 0 || retire_accepted.size() > 0
                                         || scan_accepted.size() > 0)) begin
      fail("no progress for 6000 cycles");
      last_progress = cycle;
    end
  endtask

  task automatic ticks(input int count);
    repeat (count) begin
      tick();
    end
  endtask

  function automatic bit idle();
    return ordered_pending.size() == 0 && retire_pending.size() == 0 && scan_pending.size() == 0
        && retire_scheduled.size() == 0 && ordered_accepted.size() == 0 && retire_accepted.size() == 0
        && scan_accepted.size() == 0 && !req_valid && !retire_valid && !scan_valid;
  endfunction

  task automatic wait_idle();
    int start;
    start = cycle;
    while (!idle()) begin
      tick();
      if (cycle - start > 20000) begin
        fail("bank did not drain");
        return;
      end
    end
    ticks(8);
  endtask

  // requests
  function automatic bank_req_t insert_req(input int set, input logic [TAG_W-1:0] tag, input int first,
                                           input int count, input int ptr);
    bank_req_t r;
    r.lookup = 1'b0;
    r.set = SET_W'(set);
    r.tag = tag;
    r.start = 4'(first);
    r.len_m1 = 4'(count - 1);
    r.ptr = PTR_W'(ptr);
    return r;
  endfunction

  function automatic bank_req_t lookup_req(input int set);
    bank_req_t r;
    r = '0;
    r.lookup = 1'b1;
    r.set = SET_W'(set);
    return r;
  endfunction

  // Take log space as the append unit does, never across a segment
  function automatic int allocate(input int count);
    int ptr;
    if ((log_head % SEG_SIZE) + count > SEG_SIZE) begin
      log_head = (log_head / SEG_SIZE + 1) * SEG_SIZE % RING_SIZE;
    end
    ptr = log_head;
    log_head = (log_head + count) % RING_SIZE;
    return ptr;
  endfunction

  function automatic void push_insert(input int set, input logic [TAG_W-1:0] tag, input int first,
                                      input int count, input int ptr);
    if (meets_retire(insert_req(set, tag, first, count, ptr))) begin
      dropped_inserts++;
      return;
    end
    ordered_pending.push_back(insert_req(set, tag, first, count, ptr));
    last_tag[set] = tag;
    last_end[set] = first + count - 1;
  endfunction

  function automatic void push_write(input int set, input logic [TAG_W-1:0] tag, input int first,
                                     input int count);
    push_insert(set, tag, first, count, allocate(count));
  endfunction

  function automatic void push_lookup(input int set);
    ordered_pending.push_back(lookup_req(set));
  endfunction

  function automatic void push_retire(input retire_t r);
    if (meets_insert(r)) begin
      dropped_retires++;
      return;
    end
    retire_pending.push_back(r);
  endfunction

  // retire of the entry that a way holds now
  function automatic void push_retire_way(input int set, input int way);
    push_retire(retire_of(set, ref_bucket[set][way]));
  endfunction

  // A log place far from the test's ring, which no entry is aligned with
  function automatic retire_t misplaced(input retire_t r);
    r.ptr[PTR_W-1] = !r.ptr[PTR_W-1];
    return r;
  endfunction

  function automatic void push_scan(input int set);
    scan_pending.push_back(SET_W'(set));
  endfunction

  function automatic int valid_ways(input int set);
    int count;
    count = 0;
    for (int w = 0; w < WAYS; w++) begin
      count += int'(ref_bucket[set][w].valid);
    end
    return count;
  endfunction

  function automatic int find_way(input int set, input logic [TAG_W-1:0] tag, input int offset);
    for (int w = 0; w < WAYS; w++) begin
      if (ref_bucket[set][w].valid && ref_bucket[set][w].tag == tag
          && offset >= int'(ref_bucket[set][w].start) && offset <= entry_last(ref_bucket[set][w])) begin
        return w;
      end
    end
    return -1;
  endfunction

  function automatic void expect_equal(input string what, input int got, input int expected);
    if (got != expected) begin
      fail($sformatf("%s: %0d, expected %0d", what, got, expected));
    end
  endfunction

  // clear the index
  task automatic run_clear();
    int busy;
    busy = 0;
    clear_request = 1'b1;
    tick();
    tick();
    while (clear_busy) begin
      busy++;
      tick();
    end
    expect_equal("clear cycles", busy, CLEAR_CYCLES);
    for (int set = 0; set < 256; set++) begin
      for (int w = 0; w < WAYS; w++) begin
        ref_bucket[set][w] = '0;
      end
      sector_map[set].delete();
    end
    seg_ref.delete();
    seg_dut.delete();
    tick();
  endtask

  // scan every set and compare
  task automatic scan_all();
    for (int set = 0; set < 256; set++) begin
      push_scan(set);
    end
    wait_idle();
    check_live();
  endtask

  // latency at an idle bank
  task automatic test_latency();
    int fire;
    $display("test latency");
    push_write(10, 23'h100, 0, 4);
    wait_idle();
    fire = ordered_fire_cycles[$];
    expect_equal("insert write-back after the request", insert_done_cycles[$] - fire, 5);
    expect_equal("insert read in the request's cycle", last_read, fire);
    push_lookup(10);
    wait_idle();
    expect_equal("lookup response after the request", lookup_cycles[$] - ordered_fire_cycles[$], 3);
    push_scan(10);
    wait_idle();
    expect_equal("scan response after the request", scan_cycles[$] - scan_fire_cycles[$], 3);
    push_retire_way(10, 0);
    wait_idle();
    expect_equal("retire write-back after the request", retire_done_cycles[$] - retire_fire_cycles[$], 5);
    expect_equal("retired way", int'(ref_bucket[10][0].valid), 0);
  endtask

  // inserts to one bucket two and four cycles apart
  task automatic test_back_to_back();
    int done;
    $display("test back-to-back inserts X,X and X,Y,X");
    push_write(20, 23'h200, 0, 4);
    push_write(20, 23'h200, 2, 4);
    push_write(20, 23'h200, 6, 2);
    push_write(20, 23'h200, 1, 1);
    wait_idle();
    done = insert_done_cycles.size();
    expect_equal("X,X spacing", insert_done_cycles[done - 3] - insert_done_cycles[done - 4], 2);
    expect_equal("X,X,X spacing", insert_done_cycles[done - 1] - insert_done_cycles[done - 2], 2);

    push_write(30, 23'h300, 4, 8);
    push_write(31, 23'h310, 0, 2);
    push_write(30, 23'h300, 6, 2);
    push_write(31, 23'h310, 1, 3);
    push_write(30, 23'h300, 0, 5);
    wait_idle();
    done = insert_done_cycles.size();
    for (int i = done - 4; i < done; i++) begin
      expect_equal("X,Y,X spacing", insert_done_cycles[i] - insert_done_cycles[i - 1], 2);
    end

    push_write(32, 23'h320, 0, 3);
    push_lookup(32);
    push_write(32, 23'h320, 3, 3);
    push_lookup(32);
    push_write(33, 23'h330, 0, 3);
    push_write(32, 23'h320, 1, 1);
    push_lookup(32);
    wait_idle();
  endtask

  // retire and insert to one bucket, both orders
  task automatic test_retire_race();
    int way;
    retire_t snapshot;
    $display("test retire against insert, both orders");
    push_write(40, 23'h400, 0, 8);
    push_write(41, 23'h410, 0, 8);
    wait_idle();

    // An insert splits the entry, then the retire reads. The split's right
    // part lands in another way and loses its sectors too.
    snapshot = retire_of(40, ref_bucket[40][find_way(40, 23'h400, 0)]);
    push_write(40, 23'h400, 2, 2);
    tick();
    push_retire(snapshot);
    wait_idle();
    expect_equal("insert before retire", retire_done_cycles[$] - insert_done_cycles[$], 2);
    expect_equal("retire after a split leaves the new write alone", valid_ways(40), 1);
    expect_equal("new write kept", int'(find_way(40, 23'h400, 2) >= 0), 1);

    // retire reads first, then an insert rewrites the same LBA
    way = find_way(41, 23'h410, 0);
    push_retire_way(41, way);
    tick();
    push_write(41, 23'h410, 0, 8);
    wait_idle();
    expect_equal("retire before insert", insert_done_cycles[$] - retire_done_cycles[$], 2);
    expect_equal("rewrite after a retire stays", valid_ways(41), 1);

    // retire of an untouched entry beside an insert
    push_write(42, 23'h420, 0, 2);
    push_write(42, 23'h420, 8, 2);
    wait_idle();
    way = find_way(42, 23'h420, 0);
    snapshot = retire_of(42, ref_bucket[42][way]);
    push_write(42, 23'h420, 12, 2);
    tick();
    push_retire(snapshot);
    push_lookup(42);
    wait_idle();
    expect_equal("untouched entry retired", valid_ways(42), 2);

    // retire from another log place
    push_retire(misplaced(retire_of(42, ref_bucket[42][find_way(42, 23'h420, 8)])));
    wait_idle();
    expect_equal("retire from another log place leaves the entry", valid_ways(42), 2);

    // a rewrite before the retire keeps the new data
    push_write(44, 23'h440, 0, 8);
    wait_idle();
    snapshot = retire_of(44, ref_bucket[44][find_way(44, 23'h440, 0)]);
    push_write(44, 23'h440, 0, 8);
    wait_idle();
    push_retire(snapshot);
    push_lookup(44);
    wait_idle();
    expect_equal("retire after a rewrite of every sector", valid_ways(44), 1);
  endtask

  // A merged entry keeps its way, and the retire of its older part trims it
  task automatic test_retire_merged();
    int old_way;
    retire_t snapshot;
    $display("test merged entry against the retire of its older part");
    log_head = 20 * SEG_SIZE;
    push_write(43, 23'h431, 0, 4);
    push_write(43, 23'h432, 0, 4);
    push_write(43, 23'h430, 0, 4);
    wait_idle();
    old_way = find_way(43, 23'h430, 0);
    snapshot = retire_of(43, ref_bucket[43][old_way]);
    push_retire_way(43, find_way(43, 23'h431, 0));
    wait_idle();
    push_write(43, 23'h430, 4, 2);
    wait_idle();
    expect_equal("free ways before the merged entry's way", int'(!ref_bucket[43][0].valid && old_way > 0), 1);
    expect_equal("merged entry keeps the way", find_way(43, 23'h430, 5), old_way);
    expect_equal("merged entry covers both writes", find_way(43, 23'h430, 0), old_way);
    push_retire(snapshot);
    push_lookup(43);
    wait_idle();
    expect_equal("older part retired", find_way(43, 23'h430, 3), -1);
    expect_equal("newer part stays in the way", find_way(43, 23'h430, 4), old_way);
    expect_equal("newer part keeps its length", int'(ref_bucket[43][old_way].len_m1), 1);
  endtask

  // merges and segment boundaries
  task automatic test_segments();
    int ptr;
    $display("test merges and segment boundaries");
    log_head = SEG_SIZE - 6;
    push_write(50, 23'h500, 0, 2);
    push_write(50, 23'h500, 2, 2);
    wait_idle();
    expect_equal("sequential writes in one segment", valid_ways(50), 1);
    push_write(50, 23'h500, 4, 2);
    push_write(50, 23'h500, 6, 2);
    wait_idle();
    expect_equal("writes across a segment boundary", valid_ways(50), 2);
    expect_equal("later range starts its segment", int'(ref_bucket[50][find_way(50, 23'h500, 6)].ptr) % SEG_SIZE, 0);

    // merge where the pointer carries out of its low five bits
    log_head = 3 * SEG_SIZE + 30;
    push_write(57, 23'h570, 0, 2);
    push_write(57, 23'h570, 2, 3);
    wait_idle();
    expect_equal("merge across a pointer carry", valid_ways(57), 1);

    // a range that ends a segment and one that starts the next, both crafted
    ptr = 5 * SEG_SIZE;
    push_insert(51, 23'h510, 0, 4, ptr - 4);
    push_insert(51, 23'h510, 4, 4, ptr);
    wait_idle();
    expect_equal("crafted ranges across a boundary", valid_ways(51), 2);

    // merge on both sides at once
    push_insert(52, 23'h520, 0, 3, 7 * SEG_SIZE + 4);
    push_insert(52, 23'h520, 6, 3, 7 * SEG_SIZE + 10);
    push_insert(52, 23'h520, 3, 3, 7 * SEG_SIZE + 7);
    wait_idle();
    expect_equal("three ranges merged", valid_ways(52), 1);

    // merge with the next range only
    push_insert(53, 23'h530, 8, 4, 9 * SEG_SIZE + 20);
    push_insert(53, 23'h530, 5, 3, 9 * SEG_SIZE + 17);
    wait_idle();
    expect_equal("merged with the next range", valid_ways(53), 1);
    push_insert(53, 23'h530, 2, 3, 9 * SEG_SIZE + 14);
    wait_idle();
    expect_equal("merged again", valid_ways(53), 1);

    // no merge with the next range when it starts a segment
    push_insert(54, 23'h540, 8, 4, 11 * SEG_SIZE);
    push_insert(54, 23'h540, 4, 4, 11 * SEG_SIZE - 4);
    wait_idle();
    expect_equal("next range starts a segment", valid_ways(54), 2);

    // pointer not contiguous
    push_write(55, 23'h550, 0, 2);
    push_write(56, 23'h560, 0, 2);
    push_write(55, 23'h550, 2, 2);
    wait_idle();
    expect_equal("pointers apart", valid_ways(55), 2);
  endtask

  // full buckets
  task automatic test_overflow();
    int lookup_before;
    int retire_before;
    int scan_before;
    int force_before;
    $display("test full buckets");
    for (int i = 0; i < 4; i++) begin
      push_write(60, 23'h600 + 23'(i), 0, 4);
      push_write(61, 23'h610, 4 * i, 3);
    end
    wait_idle();
    expect_equal("full bucket", valid_ways(60), 4);

    // hold the destage back while lookups wait
    auto_destage = 1'b0;
    lookup_before = lookups;
    force_before = forces;
    push_write(60, 23'h6F0, 0, 4);
    push_lookup(62);
    ticks(30);
    expect_equal("force for the full bucket", forces - force_before, 1);
    expect_equal("lookup held behind the stalled insert", lookups - lookup_before, 0);
    retire_before = retires;
    scan_before = scans;
    push_retire_way(61, find_way(61, 23'h610, 0));
    push_scan(60);
    push_scan(61);
    ticks(30);
    expect_equal("retire during the stall", retires - retire_before, 1);
    expect_equal("scans during the stall", scans - scan_before, 2);
    expect_equal("lookup still held", lookups - lookup_before, 0);
    auto_destage = 1'b1;
    schedule_destage(60);
    wait_idle();
    expect_equal("lookup after the stall", lookups - lookup_before, 1);

    // split of a middle entry in a bucket with three ways used
    push_write(63, 23'h630, 0, 16);
    push_write(63, 23'h631, 0, 4);
    push_write(63, 23'h632, 0, 4);
    wait_idle();
    force_before = forces;
    push_write(63, 23'h630, 6, 2);
    push_lookup(63);
    wait_idle();
    expect_equal("split needs a fourth way", forces - force_before, 1);

    // repeat the force when no retire arrives
    auto_destage = 1'b0;
    force_before = forces;
    push_write(61, 23'h610, 13, 2);
    push_write(61, 23'h611, 0, 2);
    push_write(61, 23'h612, 0, 2);
    ticks(2100);
    expect_equal("forces without a retire", forces - force_before, 2);
    if (forces - force_before == 2) begin
      expect_equal("force repeat interval", force_cycles[$] - force_cycles[$ - 1], 2048);
    end
    auto_destage = 1'b1;
    schedule_destage(61);
    wait_idle();
  endtask

  // random traffic on a few hot buckets
  function automatic void random_insert(input int set);
    logic [TAG_W-1:0] tag;
    int first;
    int count;
    int mode;
    int way;
    tag = 23'h7000 + 23'(set * 4) + 23'($urandom_range(0, 1));
    if ($urandom_range(0, 9) == 0) begin
      tag = 23'h7000 + 23'(set * 4) + 23'd2;
    end
    mode = $urandom_range(0, 9);
    way = $urandom_range(0, WAYS - 1);
    if (mode < 4 && last_end[set] < 15 && last_tag[set] != '0) begin
      tag = last_tag[set];
      first = last_end[set] + 1;
      count = $urandom_range(1, 16 - first < 8 ? 16 - first : 8);
      push_write(set, tag, first, count);
    end else if (mode == 4 && ref_bucket[set][way].valid) begin
      entry_t e;
      e = ref_bucket[set][way];
      push_write(set, e.tag, int'(e.start), int'(e.len_m1) + 1);
    end else if (mode == 5 && ref_bucket[set][way].valid && ref_bucket[set][way].start > 0) begin
      entry_t e;
      int room;
      e = ref_bucket[set][way];
      count = $urandom_range(1, int'(e.start) < 4 ? int'(e.start) : 4);
      room = int'(e.ptr) % SEG_SIZE;
      if (room >= count) begin
        push_insert(set, e.tag, int'(e.start) - count, count, int'(e.ptr) - count);
      end else begin
        push_write(set, e.tag, int'(e.start) - count, count);
      end
    end else if (mode == 6 && ref_bucket[set][way].valid && entry_last(ref_bucket[set][way]) < 15) begin
      entry_t e;
      int room;
      e = ref_bucket[set][way];
      first = entry_last(e) + 1;
      count = $urandom_range(1, 16 - first < 4 ? 16 - first : 4);
      room = SEG_SIZE - (int'(e.ptr) % SEG_SIZE) - int'(e.len_m1) - 1;
      if (room >= count) begin
        push_insert(set, e.tag, first, count, int'(e.ptr) + int'(e.len_m1) + 1);
      end else begin
        push_write(set, e.tag, first, count);
      end
    end else begin
      first = $urandom_range(0, 15);
      count = $urandom_range(1, 16 - first < 8 ? 16 - first : 8);
      push_write(set, tag, first, count);
    end
  endfunction

  task automatic test_random();
    int hot [4];
    int insert_rate;
    int lookup_rate;
    $display("test random traffic for %0d cycles", RANDOM_CYCLES);
    for (int i = 0; i < 4; i++) begin
      hot[i] = 100 + 7 * i;
    end
    for (int t = 0; t < RANDOM_CYCLES; t++) begin
      int set;
      if (t % 2000 == 0) begin
        insert_rate = $urandom_range(10, 90);
        lookup_rate = $urandom_range(5, 40);
      end
      set = $urandom_range(0, 9) == 0 ? $urandom_range(0, 255) : hot[$urandom_range(0, t % 4000 < 2000 ? 1 : 3)];
      if (ordered_pending.size() < 3) begin
        if ($urandom_range(1, 100) <= insert_rate) begin
          random_insert(set);
        end else if ($urandom_range(1, 100) <= lookup_rate) begin
          push_lookup(set);
        end
      end
      if (retire_pending.size() < 2 && $urandom_range(1, 100) <= 12 && !(u_dut.stalled && force_set == SET_W'(set))) begin
        int way;
        way = $urandom_range(0, WAYS - 1);
        if (ref_bucket[set][way].valid) begin
          retire_t r;
          r = retire_of(set, ref_bucket[set][way]);
          push_retire($urandom_range(0, 7) == 0 ? misplaced(r) : r);
        end else if ($urandom_range(0, 3) == 0) begin
          retire_t r;
          r.set = SET_W'(set);
          r.tag = 23'h7000 + 23'(set * 4) + 23'($urandom_range(0, 1));
          r.start = 4'($urandom_range(0, 15));
          r.len_m1 = 4'($urandom_range(0, 15 - int'(r.start)));
          r.ptr = PTR_W'($urandom_range(0, RING_SIZE - 1));
          push_retire(misplaced(r));
        end
      end
      if (scan_pending.size() < 2 && $urandom_range(1, 100) <= 8) begin
        push_scan(set);
      end
      tick();
      if (t % 10000 == 9999) begin
        $display("  %0d cycles: %0d inserts, %0d lookups, %0d retires (%0d hits), %0d scans, %0d forces, %0d merges, %0d splits",
                 t + 1, inserts, lookups, retires, retire_hits, scans, forces, merges, splits);
      end
    end
    wait_idle();
  endtask

  // main sequence
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("index bank unit test, seed %0d", seed);
    for (int set = 0; set < 256; set++) begin
      last_tag[set] = '0;
      last_end[set] = 15;
    end
    ticks(4);
    rst = 1'b0;
    ticks(2);
    $display("test clear");
    run_clear();
    test_latency();
    test_back_to_back();
    test_retire_race();
    test_retire_merged();
    test_segments();
    test_overflow();
    test_random();
    $display("test clear during a run");
    run_clear();
    push_write(100, 23'h123, 0, 4);
    push_lookup(100);
    wait_idle();
    test_random();
    $display("test final scan of every set");
    scan_all();
    $display("%0d inserts, %0d lookups, %0d retires (%0d hits), %0d scans, %0d forces, %0d merges, %0d splits",
             inserts, lookups, retires, retire_hits, scans, forces, merges, splits);
    $display("same bucket: %0d insert pairs 2 cycles apart, %0d 4 apart with another between, %0d insert then retire, %0d retire then insert",
             insert_insert_2, insert_insert_4, insert_retire_2, retire_insert_2);
    $display("%0d reads one cycle after another", odd_starts);
    $display("retires: %0d trimmed a way, %0d changed more than one way", retire_trims, retire_wide);
    $display("%0d inserts and %0d retires dropped that reuse the log place of a retire", dropped_inserts, dropped_retires);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2000000000;
    $display("watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
