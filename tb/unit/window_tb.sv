// Age scanner and window unit testbench

module window_tb;
  import wcj_pkg::*;

  parameter int DEPTH = 64;

  localparam int GATHER_MEMBERS = 48;
  localparam int GATHER_SLOTS = 64;
  localparam int RUN_MAX = 32;
  localparam int RUN_MEMBERS = 12;
  localparam int HOLD_STEPS = 9;
  localparam int FORCE_BOUND = 1000;

  // Hold-bound run: RUN_HOLD values and the cycles from the ninth tick to
  // the run's first member. The latency was measured in this bench as seven
  // cycles (one to see age 9, then search compare, pick, walk start, read,
  // check and emit), so a lone entry's first member comes between 8P + 8 and
  // 9P + 7 cycles after its insert.
  localparam int BOUND_HOLDS [6] = '{0, 8, 9, 64, 100, 1024};
  localparam int RELEASE_LATENCY = 7;

  // test knobs
  int cycles = 40000;
  int seed = 1;
  int hold = 600;
  int change_percent = 6;
  int create_percent = 30;
  int force_percent = 1;
  int age_limit_cfg = 300;
  int drain_limit = 200000;
  int trace_cycles = 0;
  bit hold_bound_run = 1'b0;
  int bound_entries = 6;

  logic clk = 1'b0;
  logic rst = 1'b1;
  bit running = 1'b0;
  int cycle = 0;
  int errors = 0;

  // scanner ports
  logic enable;
  logic [PTR_W:0] head;
  logic [PTR_W:0] tail;
  logic [4:0] log_size;
  logic [PTR_W-1:0] age_limit;
  logic pressure;
  logic [1:0] scan_valid;
  logic [1:0] scan_ready;
  logic [1:0][SET_W-1:0] scan_set;
  logic [1:0] scan_rsp_valid;
  bank_rsp_t [1:0] scan_rsp;
  logic [1:0] force_valid;
  logic [1:0][SET_W-1:0] force_set;
  logic [1:0] change_valid;
  change_t [1:0] change;
  logic offer_valid;
  logic offer_ready;
  extent_t offer;
  logic offer_force;
  logic forced;

  // window ports
  logic [15:0] run_hold;
  extent_t held_query;
  logic held_by_gather;
  logic member_valid;
  logic member_ready;
  member_t member;
  logic empty;

  always #1 clk = !clk;

  wcj_age_scan u_scan (
    .clk(clk),
    .rst(rst),
    .enable(enable),
    .head(head),
    .tail(tail),
    .log_size(log_size),
    .age_limit(age_limit),
    .pressure(pressure),
    .scan_valid(scan_valid),
    .scan_ready(scan_ready),
    .scan_set(scan_set),
    .scan_rsp_valid(scan_rsp_valid),
    .scan_rsp(scan_rsp),
    .force_valid(force_valid),
    .force_set(force_set),
    .change_valid(change_valid),
    .change(change),
    .offer_valid(offer_valid),
    .offer_ready(offer_ready),
    .offer(offer),
    .offer_force(offer_force)
  );

  wcj_window #(
    .DEPTH(DEPTH)
  ) u_window (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .run_hold(run_hold),
    .offer_valid(offer_valid),
    .offer_ready(offer_ready),
    .offer(offer),
    .offer_force(offer_force),
    .held_query(held_query),
    .held_by_gather(held_by_gather),
    .change_valid(change_valid),
    .change(change),
    .member_valid(member_valid),
    .member_ready(member_ready),
    .member(member),
    .empty(empty),
    .forced_new(forced)
  );

  // index model: extents never overlap, and an extent moves to another way
  // when a change splits or rewrites it
  entry_t bucket_model [2][256][4];
  int unsigned version [2][256][4];
  int unsigned next_version = 1;
  logic [SEQ_W-1:0] next_seq [2];
  int last_change [2048];
  int unsigned dead_version [2048][2];
  logic [SEQ_W-1:0] dead_seq [2048][2];
  int dead_cycle [2048][2];

  // reference window: live versions and the cycle each went in
  int window_in [int unsigned];
  int unsigned window_loc [int unsigned];
  bit emitted [int unsigned];
  int forced_at [int unsigned];

  // accepted offers on their way into the window
  typedef struct {
    int unsigned id;
    int loc;
    int accept_cycle;
    bit killed;
    bit dup;
    bit held;
    bit forced_offer;
    extent_t extent;
  } pending_t;
  pending_t pending_q [$];

  // gather model: a slot holds a member from its acceptance until its
  // retire has been written back, as the design's member table does
  bit held_valid [GATHER_SLOTS];
  extent_t held_extent [GATHER_SLOTS];
  bit held_match [GATHER_SLOTS];
  bit slot_busy [GATHER_SLOTS];
  int slot_free_at [GATHER_SLOTS];
  int free_next [$];
  typedef struct {
    int unsigned id;
    int slot;
    extent_t extent;
    int accept_cycle;
    bit marked;
    bit run_end;
  } held_t;
  held_t gather_q [$];
  held_t run_q [$];
  held_t retire_q [$];
  int gather_count = 0;
  bit gather_in_run = 1'b0;
  int run_release [$];

  // run framing
  logic [LBA_W:0] run_next_lba;
  int run_total = 0;
  int run_members = 0;
  int runs_seen = 0;
  int members_seen = 0;
  int forced_seen = 0;
  int longest_wait = 0;
  int full_runs = 0;
  int widest_run = 0;
  int marked_retired = 0;
  int refused_overlap = 0;
  int moves = 0;
  int splits = 0;
  int grows = 0;

  // scan responses
  int scan_due [2];
  logic [SET_W-1:0] scan_due_set [2];

  // hold-bound run: one scan request let through at a time, and the
  // cycles of the insert, the first tick after it and the release
  bit [1:0] scan_pulse = '0;
  int ticks_seen = 0;
  int last_tick = -1;
  int bound_insert = -1;
  int bound_first_tick = -1;
  int bound_release = -1;

  function automatic int loc_index(loc_t loc);
    return int'(loc);
  endfunction

  function automatic loc_t make_loc(int bank, int set, int way);
    loc_t loc;
    loc.bank = 1'(bank);
    loc.set = SET_W'(set);
    loc.way = 2'(way);
    return loc;
  endfunction

  function automatic logic [LBA_W-1:0] extent_lba(int bank, int set, int way);
    return {bucket_model[bank][set][way].tag, SET_W'(set), 1'(bank), bucket_model[bank][set][way].start};
  endfunction

  function automatic bit overlaps(extent_t a, extent_t b);
    return a.lba <= b.lba + LBA_W'(b.len_m1) && b.lba <= a.lba + LBA_W'(a.len_m1);
  endfunction

  // The gather holds a member that shares a sector with the extent
  function automatic bit held_overlap(extent_t e);
    bit found;
    found = 1'b0;
    for (int i = 0; i < GATHER_SLOTS; i++) begin
      found |= held_valid[i] && overlaps(held_extent[i], e);
    end
    return found;
  endfunction

  // A way of the set holds one of the sectors first to last of the tag
  function automatic bit set_holds(int bank, int set, logic [TAG_W-1:0] tag, int first, int last, int skip);
    bit found;
    found = 1'b0;
    for (int w = 0; w < 4; w++) begin
      entry_t e;
      e = bucket_model[bank][set][w];
      found |= w != skip && e.valid && e.tag == tag && int'(e.start) <= last && first <= int'(e.start) + int'(e.len_m1);
    end
    return found;
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("  cycle %0d: %s", cycle, text);
    end
  endtask

  // Find the version of a (loc, seq) pair that a member names
  function automatic int unsigned lookup(loc_t loc, logic [SEQ_W-1:0] seq, output int died);
    int index;
    index = loc_index(loc);
    died = -1;
    if (bucket_model[loc.bank][loc.set][loc.way].valid && bucket_model[loc.bank][loc.set][loc.way].seq == seq) begin
      return version[loc.bank][loc.set][loc.way];
    end
    for (int k = 0; k < 2; k++) begin
      if (dead_version[index][k] != 0 && dead_seq[index][k] == seq) begin
        died = dead_cycle[index][k];
        return dead_version[index][k];
      end
    end
    return 0;
  endfunction

  // Retire a version or change it: the old one dies in this cycle
  task automatic kill_version(int bank, int set, int way);
    int index;
    index = loc_index(make_loc(bank, set, way));
    dead_version[index][1] = dead_version[index][0];
    dead_seq[index][1] = dead_seq[index][0];
    dead_cycle[index][1] = dead_cycle[index][0];
    dead_version[index][0] = version[bank][set][way];
    dead_seq[index][0] = bucket_model[bank][set][way].seq;
    dead_cycle[index][0] = cycle + 1;
    last_change[index] = cycle + 1;
  endtask

  // Write a new version of an extent into a way
  task automatic new_version(int bank, int set, int way, logic [TAG_W-1:0] tag, int first, int last, logic [PTR_W-1:0] ptr);
    bucket_model[bank][set][way].valid = 1'b1;
    bucket_model[bank][set][way].tag = tag;
    bucket_model[bank][set][way].start = 4'(first);
    bucket_model[bank][set][way].len_m1 = 4'(last - first);
    bucket_model[bank][set][way].ptr = ptr;
    bucket_model[bank][set][way].seq = next_seq[bank];
    next_seq[bank] = next_seq[bank] + 1'b1;
    version[bank][set][way] = next_version;
    next_version++;
  endtask

  // A retire written back: every way that maps the member's sectors to the
  // same log sectors loses them, and info is the change it broadcasts.
  task automatic retire_model(extent_t m, output change_t info);
    int bank;
    int set;
    int s;
    int e;
    bank = int'(m.lba[4]);
    set = int'(m.lba[12:5]);
    s = int'(m.lba[3:0]);
    e = s + int'(m.len_m1);
    info.set = SET_W'(set);
    info.ways = '0;
    for (int w = 0; w < 4; w++) begin
      entry_t x;
      int a;
      int b;
      x = bucket_model[bank][set][w];
      a = int'(x.start);
      b = a + int'(x.len_m1);
      if (!x.valid || x.tag != m.lba[LBA_W-1:13] || x.ptr - PTR_W'(x.start) != m.ptr - PTR_W'(s) || b < s || a > e) begin
        continue;
      end
      if (a < s && b > e) begin
        fail($sformatf("retire of lba %09x lies strictly inside bank %0d set %02x way %0d", m.lba, bank, set, w));
        continue;
      end
      kill_version(bank, set, w);
      info.ways[w] = 1'b1;
      if (a >= s && b <= e) begin
        bucket_model[bank][set][w].valid = 1'b0;
      end else if (a >= s) begin
        new_version(bank, set, w, x.tag, e + 1, b, x.ptr + PTR_W'(e + 1 - a));
      end else begin
        new_version(bank, set, w, x.tag, a, s - 1, x.ptr);
      end
    end
  endtask

  // A change to a valid way, as an insert makes it: a removal, a rewrite in
  // place, a rewrite that lands in another way, a split whose right part
  // lands in another way, or a growth to the right. Only the way that held
  // the extent is named, since ways only added are not.
  task automatic random_change(int bank, int set, int way, output change_t info);
    entry_t x;
    int first;
    int last;
    int other;
    int third;
    x = bucket_model[bank][set][way];
    first = int'(x.start);
    last = first + int'(x.len_m1);
    other = -1;
    third = -1;
    for (int w = 3; w >= 0; w--) begin
      if (w != way && !bucket_model[bank][set][w].valid) begin
        third = other;
        other = w;
      end
    end
    info.set = SET_W'(set);
    info.ways = 4'b0001 << way;
    kill_version(bank, set, way);
    case ($urandom_range(0, 5))
      0, 1: begin
        bucket_model[bank][set][way].valid = 1'b0;
      end
      2: begin
        if (other >= 0) begin
          bucket_model[bank][set][way].valid = 1'b0;
          new_version(bank, set, other, x.tag, first, last, head[PTR_W-1:0]);
          moves++;
        end else begin
          new_version(bank, set, way, x.tag, first, last, head[PTR_W-1:0]);
        end
      end
      3: begin
        if (last - first >= 2 && third >= 0) begin
          int middle;
          middle = first + 1 + int'($urandom_range(0, last - first - 2));
          new_version(bank, set, way, x.tag, first, middle - 1, x.ptr);
          new_version(bank, set, other, x.tag, middle + 1, last, x.ptr + PTR_W'(middle + 1 - first));
          new_version(bank, set, third, x.tag, middle, middle, head[PTR_W-1:0]);
          splits++;
        end else begin
          new_version(bank, set, way, x.tag, first, last, head[PTR_W-1:0]);
        end
      end
      4: begin
        if (last < 15 && !set_holds(bank, set, x.tag, last + 1, last + 1, way)) begin
          new_version(bank, set, way, x.tag, first, last + 1, x.ptr);
          grows++;
        end else begin
          new_version(bank, set, way, x.tag, first, last, head[PTR_W-1:0]);
        end
      end
      default: begin
        new_version(bank, set, way, x.tag, first, last, head[PTR_W-1:0]);
      end
    endcase
  endtask

  // Compare the window's live entries with the reference, and its order
  task automatic check_window();
    int live_count;
    logic [LBA_W-1:0] previous;
    bit seen_free;
    live_count = 0;
    seen_free = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (!u_window.occupied[i]) begin
        seen_free = 1'b1;
        continue;
      end
      if (seen_free) begin
        fail($sformatf("window entry %0d occupied above a free one", i));
      end
      if (i > 0 && u_window.occupied[i-1] && u_window.entry[i].lba < previous) begin
        fail($sformatf("window entry %0d out of LBA order", i));
      end
      previous = u_window.entry[i].lba;
      if (u_window.live[i]) begin
        int died;
        int unsigned id;
        live_count++;
        id = lookup(u_window.entry[i].loc, u_window.entry[i].seq, died);
        if (id == 0 || !window_in.exists(id)) begin
          fail($sformatf("window holds loc %03x seq %0d that the reference does not", u_window.entry[i].loc, u_window.entry[i].seq));
        end
      end
    end
    if (live_count != window_in.num()) begin
      fail($sformatf("window holds %0d live entries, reference %0d", live_count, window_in.num()));
    end
  endtask

  // Remove versions from the reference that a change named a cycle ago
  task automatic apply_kills(logic [1:0] valid, change_t [1:0] info);
    int unsigned ids [$];
    foreach (window_in[id]) begin
      loc_t loc;
      loc = loc_t'(window_loc[id]);
      if (valid[loc.bank] && info[loc.bank].set == loc.set && info[loc.bank].ways[loc.way]) begin
        ids.push_back(id);
      end
    end
    foreach (ids[k]) begin
      window_in.delete(ids[k]);
    end
  endtask

  logic [1:0] change_d1;
  change_t [1:0] change_info_d1;
  logic [1:0] change_d2;
  change_t [1:0] change_info_d2;

  // One cycle of the models and checks
  task automatic step();
    int died;
    int unsigned id;
    logic [1:0] next_change_valid;
    change_t [1:0] next_change;
    bit [1:0] bank_busy;
    bit inserted;

    check_window();
    if (u_window.tick) begin
      ticks_seen++;
      last_tick = cycle;
      if (bound_insert >= 0 && bound_first_tick < 0 && cycle > bound_insert) begin
        bound_first_tick = cycle;
      end
    end
    if (cycle < trace_cycles) begin
      $display("  trace %0d: scan %b/%b rsp %b scanner %0d offer %b/%b window %0d member %b/%b occupied %b live %b", cycle, scan_valid, scan_ready, scan_rsp_valid, u_scan.state, offer_valid, offer_ready, u_window.state, member_valid, member_ready, u_window.occupied, u_window.live);
    end

    // compare cycle of pending offers: duplicate and held checks
    foreach (pending_q[k]) begin
      if (pending_q[k].accept_cycle == cycle - 1) begin
        pending_q[k].held = held_overlap(pending_q[k].extent);
        refused_overlap += int'(pending_q[k].held);
        foreach (window_in[other]) begin
          if (window_loc[other] == pending_q[k].loc) begin
            pending_q[k].dup = 1'b1;
          end
        end
        if (last_change[pending_q[k].loc] == cycle) begin
          pending_q[k].killed = 1'b1;
        end
      end
    end

    // first member offered after the hold-bound entry went in
    if (hold_bound_run && member_valid && member.first && bound_insert >= 0 && bound_release < 0) begin
      bound_release = cycle;
    end

    // member taken by the gather model
    if (member_valid && member_ready) begin
      loc_t loc;
      int index;
      held_t h;
      loc = member.extent.loc;
      index = loc_index(loc);
      members_seen++;
      id = lookup(loc, member.extent.seq, died);
      if (id == 0) begin
        fail($sformatf("member loc %03x seq %0d was never in the index", loc, member.extent.seq));
      end else begin
        if (died >= 0 && cycle > died + 1) begin
          fail($sformatf("member loc %03x seq %0d sent %0d cycles after its change", loc, member.extent.seq, cycle - died));
        end
        if (emitted.exists(id)) begin
          fail($sformatf("member loc %03x seq %0d sent twice", loc, member.extent.seq));
        end
        emitted[id] = 1'b1;
        if (window_in.exists(id)) begin
          if (cycle - window_in[id] > longest_wait) begin
            longest_wait = cycle - window_in[id];
          end
          window_in.delete(id);
        end else if (died < 0) begin
          fail($sformatf("member loc %03x seq %0d was not in the reference window", loc, member.extent.seq));
        end
        if (forced_at.exists(id)) begin
          forced_seen++;
          forced_at.delete(id);
        end
      end

      // run framing
      if (member.first != (run_members == 0)) begin
        fail("first flag out of place");
      end
      if (!member.first && {1'b0, member.extent.lba} != run_next_lba) begin
        fail($sformatf("member lba %09x does not continue the run at %09x", member.extent.lba, run_next_lba));
      end
      run_total += int'(member.extent.len_m1) + 1;
      run_members++;
      run_next_lba = {1'b0, member.extent.lba} + (LBA_W+1)'(member.extent.len_m1) + 1'b1;
      if (int'(member.run_count) != run_total) begin
        fail($sformatf("run_count %0d, sectors so far %0d", member.run_count, run_total));
      end
      if (run_total > RUN_MAX) begin
        fail($sformatf("run of %0d sectors", run_total));
      end
      if (run_members > RUN_MEMBERS) begin
        fail($sformatf("run of %0d members", run_members));
      end

      // the gather holds the member until its retire, and no two members
      // that it holds share a sector
      h.id = id;
      h.extent = member.extent;
      h.accept_cycle = cycle;
      h.marked = last_change[index] == cycle - 1;
      h.run_end = 1'b0;
      if (held_overlap(member.extent)) begin
        fail($sformatf("member lba %09x count %0d overlaps a member that the gather holds", member.extent.lba, member.extent.len_m1 + 1));
      end
      h.slot = -1;
      for (int i = 0; i < GATHER_SLOTS && h.slot < 0; i++) begin
        if (!slot_busy[i] && slot_free_at[i] < cycle) begin
          h.slot = i;
        end
      end
      slot_busy[h.slot] = 1'b1;
      held_valid[h.slot] <= 1'b1;
      held_extent[h.slot] <= member.extent;
      run_q.push_back(h);
      gather_count++;
      if (member.last) begin
        runs_seen++;
        if (run_total == RUN_MAX) begin
          full_runs++;
        end
        if (run_members > widest_run) begin
          widest_run = run_members;
        end
        run_members = 0;
        run_total = 0;
        run_q[run_q.size() - 1].run_end = 1'b1;
        foreach (run_q[k]) begin
          gather_q.push_back(run_q[k]);
        end
        run_q.delete();
        run_release.push_back(cycle + 20 + int'($urandom_range(0, 200)));
        gather_in_run = 1'b0;
      end else begin
        gather_in_run = 1'b1;
      end
    end else if (member_valid && !member.first) begin
      fail("member waits in the middle of a run");
    end

    // mark held members named by a change in this cycle
    for (int b = 0; b < 2; b++) begin
      if (change_valid[b]) begin
        foreach (gather_q[k]) begin
          loc_t loc;
          loc = gather_q[k].extent.loc;
          if (loc.bank == 1'(b) && loc.set == change[b].set && change[b].ways[loc.way]) begin
            gather_q[k].marked = 1'b1;
          end
        end
        foreach (run_q[k]) begin
          loc_t loc;
          loc = run_q[k].extent.loc;
          if (loc.bank == 1'(b) && loc.set == change[b].set && change[b].ways[loc.way]) begin
            run_q[k].marked = 1'b1;
          end
        end
      end
    end

    // offers taken by the window
    if (offer_valid && offer_ready) begin
      pending_t p;
      id = lookup(offer.loc, offer.seq, died);
      p.id = id;
      p.loc = loc_index(offer.loc);
      p.accept_cycle = cycle;
      p.killed = last_change[loc_index(offer.loc)] >= cycle - 1;
      p.dup = 1'b0;
      p.held = 1'b0;
      p.forced_offer = offer_force;
      p.extent = offer;
      if (id == 0) begin
        fail($sformatf("offer loc %03x seq %0d was never in the index", offer.loc, offer.seq));
      end else if (died >= 0 && cycle > died + 1) begin
        fail($sformatf("offer loc %03x seq %0d made %0d cycles after its change", offer.loc, offer.seq, cycle - died));
      end
      if (offer.lba != extent_lba(offer.loc.bank, offer.loc.set, offer.loc.way) && died < 0) begin
        fail("offer LBA differs from the index");
      end
      pending_q.push_back(p);
    end

    // kills take effect a cycle after the change
    apply_kills(change_d1, change_info_d1);

    // shift cycle of pending offers
    inserted = 1'b0;
    while (pending_q.size() > 0 && pending_q[0].accept_cycle <= cycle - 2) begin
      pending_t p;
      p = pending_q.pop_front();
      if (!p.killed && !p.dup && !p.held) begin
        if (emitted.exists(p.id)) begin
          fail("offer of a version already sent was inserted");
        end
        window_in[p.id] = cycle;
        window_loc[p.id] = p.loc;
        inserted = 1'b1;
      end
      if (p.forced_offer && !p.killed && !p.held && window_in.exists(p.id) && !forced_at.exists(p.id)) begin
        forced_at[p.id] = cycle;
      end
    end

    // the insert is two cycles after the offer handshake
    if (hold_bound_run) begin
      if (inserted != u_window.insert_go) begin
        fail($sformatf("window insert %0d, offer handshake two cycles before %0d", u_window.insert_go, inserted));
      end
      if (inserted) begin
        bound_insert = cycle;
      end
    end

    // starvation and forced bounds
    foreach (window_in[wid]) begin
      if (cycle - window_in[wid] > hold * HOLD_STEPS / 8 + hold / 8 + DEPTH * 100 + 400) begin
        fail($sformatf("entry loc %03x waited %0d cycles in the window", window_loc[wid], cycle - window_in[wid]));
        window_in[wid] = cycle;
      end
    end
    foreach (forced_at[fid]) begin
      if (!window_in.exists(fid)) begin
        forced_at.delete(fid);
      end else if (cycle - forced_at[fid] > FORCE_BOUND) begin
        fail($sformatf("forced entry loc %03x waited %0d cycles", window_loc[fid], cycle - forced_at[fid]));
        forced_at.delete(fid);
      end
    end

    // runs leave the gather model in order, then their members retire
    if (run_release.size() > 0 && cycle >= run_release[0]) begin
      bit done;
      void'(run_release.pop_front());
      done = 1'b0;
      while (!done && gather_q.size() > 0) begin
        held_t h;
        h = gather_q.pop_front();
        done = h.run_end;
        retire_q.push_back(h);
      end
    end

    // members whose retire was written back in the cycle before leave now
    foreach (free_next[k]) begin
      held_valid[free_next[k]] <= 1'b0;
      slot_busy[free_next[k]] = 1'b0;
      slot_free_at[free_next[k]] = cycle;
    end
    free_next.delete();

    // changes for the next cycle: retires first, then random rewrites
    next_change_valid = '0;
    next_change = '0;
    bank_busy = '0;
    for (int k = 0; k < retire_q.size(); k++) begin
      held_t h;
      int bank;
      h = retire_q[k];
      bank = int'(h.extent.lba[4]);
      if (bank_busy[bank]) begin
        continue;
      end
      bank_busy[bank] = 1'b1;
      retire_model(h.extent, next_change[bank]);
      next_change_valid[bank] = next_change[bank].ways != '0;
      marked_retired += int'(h.marked);
      free_next.push_back(h.slot);
      gather_count--;
      retire_q.delete(k);
      k--;
    end

    for (int b = 0; b < 2; b++) begin
      int set;
      int way;
      set = int'($urandom_range(0, 255));
      way = int'($urandom_range(0, 3));
      if (bank_busy[b] || !enable) begin
        continue;
      end

      // now and then change the place of a member that the gather holds
      if (gather_q.size() > 0 && $urandom_range(0, 7) == 0) begin
        loc_t loc;
        loc = gather_q[$urandom_range(0, gather_q.size() - 1)].extent.loc;
        if (loc.bank == 1'(b)) begin
          set = int'(loc.set);
          way = int'(loc.way);
        end
      end
      if (bucket_model[b][set][way].valid && int'($urandom_range(0, 99)) < change_percent) begin
        next_change_valid[b] = 1'b1;
        random_change(b, set, way, next_change[b]);
      end else if (!bucket_model[b][set][way].valid && int'($urandom_range(0, 99)) < create_percent) begin
        logic [3:0] start;
        logic [3:0] len_m1;
        logic [TAG_W-1:0] tag;
        case ($urandom_range(0, 3))
          0: begin
            tag = TAG_W'(way + 1);
            start = 4'd0;
            len_m1 = 4'd15;
          end
          1: begin
            tag = TAG_W'(way + 1);
            start = 4'($urandom_range(0, 15));
            len_m1 = 4'($urandom_range(0, 15 - int'(start)));
          end
          2: begin
            tag = '0;
            start = 4'(4 * way);
            len_m1 = 4'd3;
          end
          default: begin
            tag = '0;
            start = 4'(4 * way + int'($urandom_range(0, 3)));
            len_m1 = 4'($urandom_range(0, 4 * way + 3 - int'(start)));
          end
        endcase
        if (!set_holds(b, set, tag, int'(start), int'(start) + int'(len_m1), -1)) begin
          new_version(b, set, way, tag, int'(start), int'(start) + int'(len_m1), head[PTR_W-1:0]);
        end
      end
    end

    change_d1 = change_valid;
    change_info_d1 = change;
    change_valid <= next_change_valid;
    change <= next_change;

    // scan port of each bank: takes a scan at random, answers three cycles later
    for (int b = 0; b < 2; b++) begin
      if (scan_valid[b] && scan_ready[b]) begin
        scan_due[b] = cycle + 3;
        scan_due_set[b] = scan_set[b];
      end
    end
    for (int b = 0; b < 2; b++) begin
      bank_rsp_t rsp;
      rsp.set = scan_due_set[b];
      for (int w = 0; w < 4; w++) begin
        rsp.bucket[w] = bucket_model[b][scan_due_set[b]][w];
      end
      scan_rsp[b] <= rsp;
      scan_rsp_valid[b] <= scan_due[b] == cycle + 1;
      scan_ready[b] <= hold_bound_run ? scan_pulse[b] : ($urandom_range(0, 3) != 0);
      scan_pulse[b] = 1'b0;
    end

    // force a full bucket now and then
    force_valid <= '0;
    for (int b = 0; b < 2; b++) begin
      int set;
      set = int'($urandom_range(0, 255));
      if (enable && int'($urandom_range(0, 999)) < force_percent * 10) begin
        bit full;
        full = 1'b1;
        for (int w = 0; w < 4; w++) begin
          full &= bucket_model[b][set][w].valid;
        end
        if (full) begin
          force_valid[b] <= 1'b1;
          force_set[b] <= SET_W'(set);
        end
      end
    end

    // gather model readiness
    member_ready <= hold_bound_run || gather_in_run || (GATHER_MEMBERS - gather_count >= RUN_MAX);

    // the log head moves on
    if (cycle % 2 == 0) begin
      head <= head + 1'b1;
    end
  endtask

  // The gather answers a query in the next cycle
  always @(posedge clk) begin
    for (int i = 0; i < GATHER_SLOTS; i++) begin
      held_match[i] <= overlaps(held_extent[i], held_query);
    end
  end

  always_comb begin
    held_by_gather = 1'b0;
    for (int i = 0; i < GATHER_SLOTS; i++) begin
      held_by_gather |= held_valid[i] && held_match[i];
    end
  end

  // Models and checks run with the design's own clock edge
  always @(posedge clk) begin
    if (running) begin
      cycle++;
      step();
    end
  end

  // Wait for a number of age ticks of the window
  task automatic wait_ticks(int count);
    int target;
    target = ticks_seen + count;
    while (ticks_seen < target) begin
      @(negedge clk);
    end
  endtask

  // Release bound of RUN_HOLD: one lone entry at a time, with the gather
  // always ready. Each entry goes in at a chosen distance from the next tick
  // (1 to P cycles), so that both ends of the bound are reached. The run
  // must be released between 8P + 1 and 9P cycles after the insert, plus the
  // fixed latency from the ninth tick to the first member.
  task automatic hold_bound();
    int latency;
    int serial;
    latency = -1;
    serial = 0;
    foreach (BOUND_HOLDS[h]) begin
      int period;
      int low;
      int high;
      int shortest;
      int longest;
      bit first_phase;
      bit last_phase;
      period = (BOUND_HOLDS[h] <= 8) ? 1 : (BOUND_HOLDS[h] + 7) / 8;
      low = 8 * period + 1 + RELEASE_LATENCY;
      high = 9 * period + RELEASE_LATENCY;
      shortest = -1;
      longest = -1;
      first_phase = 1'b0;
      last_phase = 1'b0;

      // Change the hold time with the window empty, then let the counter
      // reload with the new period
      run_hold = 16'(BOUND_HOLDS[h]);
      hold = BOUND_HOLDS[h];
      wait_ticks(2);

      for (int k = 0; k < bound_entries; k++) begin
        int phase;
        int start;
        int timeout;
        int bank;
        int set;
        int wait_cycles;
        int reached;

        // Wait until the window, the gather and the scanner are quiet
        timeout = cycle + 2000;
        while (!(window_in.num() == 0 && empty && pending_q.size() == 0 && !offer_valid && gather_count == 0
                 && run_release.size() == 0 && retire_q.size() == 0 && scan_valid != '0) && cycle < timeout) begin
          @(negedge clk);
        end
        if (cycle >= timeout) begin
          fail($sformatf("hold %0d entry %0d: window or gather not quiet", BOUND_HOLDS[h], k));
          return;
        end

        // Place the insert at the chosen distance from the next tick
        phase = 1 + (k * (period - 1) + (bound_entries - 1) / 2) / (bound_entries - 1);
        start = cycle;
        if (latency >= 0) begin
          int insert_cycle;
          insert_cycle = cycle + latency;
          while ((insert_cycle + phase - last_tick) % period != 0) begin
            insert_cycle++;
          end
          start = insert_cycle - latency;
          while (cycle < start) begin
            @(negedge clk);
          end
        end

        // Put one aged extent in the bucket that the scanner asks for, and let
        // that request through
        bank = scan_valid[1] ? 1 : 0;
        set = int'(scan_set[bank]);
        serial++;
        new_version(bank, set, 0, TAG_W'(serial), 0, 3, head[PTR_W-1:0] - PTR_W'(1000));
        scan_pulse[bank] = 1'b1;
        bound_insert = -1;
        bound_first_tick = -1;
        bound_release = -1;

        // Wait for the insert, then for the release
        timeout = start + 100;
        while (bound_insert < 0 && cycle < timeout) begin
          @(negedge clk);
        end
        if (bound_insert < 0) begin
          fail($sformatf("hold %0d entry %0d: the offer was not inserted", BOUND_HOLDS[h], k));
          return;
        end
        if (latency < 0) begin
          latency = bound_insert - start;
        end
        timeout = bound_insert + high + 2 * period + 50;
        while (bound_release < 0 && cycle < timeout) begin
          @(negedge clk);
        end
        reached = bound_first_tick - bound_insert;
        if (bound_release < 0) begin
          fail($sformatf("hold %0d entry %0d: not released %0d cycles after its insert, bound %0d to %0d",
                         BOUND_HOLDS[h], k, cycle - bound_insert, low, high));
          return;
        end

        // Check the release against the bound
        wait_cycles = bound_release - bound_insert;
        $display("    hold %0d entry %0d: insert at cycle %0d, first tick %0d cycles later, released after %0d cycles",
                 BOUND_HOLDS[h], k, bound_insert, reached, wait_cycles);
        if (wait_cycles < low || wait_cycles > high) begin
          fail($sformatf("hold %0d entry %0d: released %0d cycles after its insert, bound %0d to %0d",
                         BOUND_HOLDS[h], k, wait_cycles, low, high));
        end
        if (shortest < 0 || wait_cycles < shortest) begin
          shortest = wait_cycles;
        end
        if (wait_cycles > longest) begin
          longest = wait_cycles;
        end
        first_phase |= reached == 1;
        last_phase |= reached == period;
      end

      $display("  hold %0d, P %0d: %0d entries released %0d to %0d cycles after insert, bound %0d to %0d",
               BOUND_HOLDS[h], period, bound_entries, shortest, longest, low, high);

      // Both ends of the tick phase must have been tried
      if (!first_phase || !last_phase) begin
        fail($sformatf("hold %0d: inserts missed a tick phase end (1 %0d, P %0d)", BOUND_HOLDS[h], first_phase, last_phase));
      end
    end
  endtask

  initial begin
    bit drained;
    int drain_end;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("hold=%d", hold));
    void'($value$plusargs("change=%d", change_percent));
    void'($value$plusargs("force=%d", force_percent));
    void'($value$plusargs("trace=%d", trace_cycles));
    void'($value$plusargs("holdbound=%d", hold_bound_run));
    void'($value$plusargs("entries=%d", bound_entries));
    if (hold_bound_run && bound_entries < 2) begin
      fail("the release bound needs two entries a value at least, for both tick phase ends");
      bound_entries = 2;
    end
    if (hold_bound_run) begin
      change_percent = 0;
      create_percent = 0;
      force_percent = 0;
      drain_limit = 5000;
    end
    void'($urandom(seed));
    if (hold_bound_run) begin
      $display("window unit bench: depth %0d, seed %0d, release bound of RUN_HOLD, %0d entries a value", DEPTH, seed, bound_entries);
    end else begin
      $display("window unit bench: depth %0d, seed %0d, %0d cycles, hold %0d", DEPTH, seed, cycles, hold);
    end

    for (int b = 0; b < 2; b++) begin
      next_seq[b] = '0;
      scan_due[b] = -10;
      scan_due_set[b] = '0;
      for (int s = 0; s < 256; s++) begin
        for (int w = 0; w < 4; w++) begin
          bucket_model[b][s][w] = '0;
          version[b][s][w] = 0;
        end
      end
    end
    for (int i = 0; i < GATHER_SLOTS; i++) begin
      held_valid[i] = 1'b0;
      held_extent[i] = '0;
      slot_busy[i] = 1'b0;
      slot_free_at[i] = -10;
    end
    for (int i = 0; i < 2048; i++) begin
      last_change[i] = -100;
      for (int k = 0; k < 2; k++) begin
        dead_version[i][k] = 0;
        dead_seq[i][k] = '0;
        dead_cycle[i][k] = 0;
      end
    end
    change_d1 = '0;
    change_info_d1 = '0;
    enable = 1'b1;
    head = '0;
    tail = '0;
    log_size = 5'd20;
    age_limit = PTR_W'(age_limit_cfg);
    pressure = 1'b0;
    scan_ready = '0;
    scan_rsp_valid = '0;
    scan_rsp = '0;
    force_valid = '0;
    force_set = '0;
    change_valid = '0;
    change = '0;
    run_hold = 16'(hold);
    member_ready = 1'b0;

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    running = 1'b1;

    // traffic or the hold bound, then a drain with the journal disabled
    if (hold_bound_run) begin
      hold_bound();
    end else begin
      while (cycle < cycles) begin
        @(negedge clk);
        if (cycle % 10000 == 0) begin
          $display("  cycle %0d: %0d runs, %0d members, %0d forced, longest wait %0d", cycle, runs_seen, members_seen, forced_seen, longest_wait);
        end
      end
    end
    $display("  draining with the journal disabled");
    enable = 1'b0;
    drained = 1'b0;
    drain_end = cycle + drain_limit;
    while (!drained && cycle < drain_end) begin
      bit index_empty;
      @(negedge clk);
      index_empty = 1'b1;
      for (int b = 0; b < 2; b++) begin
        for (int s = 0; s < 256; s++) begin
          for (int w = 0; w < 4; w++) begin
            index_empty &= !bucket_model[b][s][w].valid;
          end
        end
      end
      drained = index_empty && empty && gather_count == 0 && !offer_valid;
    end
    if (!drained) begin
      fail("the index did not drain");
    end
    $display("  %0d cycles, %0d runs, %0d members, %0d forced, longest wait %0d", cycle, runs_seen, members_seen, forced_seen, longest_wait);
    $display("  %0d runs of %0d sectors, widest run %0d members", full_runs, RUN_MAX, widest_run);
    $display("  %0d offers refused for a held overlap, %0d retires of members named by a change, %0d moves, %0d splits, %0d growths",
             refused_overlap, marked_retired, moves, splits, grows);
    if (errors == 0 && runs_seen > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("  %0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #(64'd2 * 64'd5000000);
    $display("  watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
