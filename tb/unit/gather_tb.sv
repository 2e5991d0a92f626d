// Read arbiter and gather unit testbench

module gather_tb;
  import wcj_pkg::*;

  parameter int MEMBERS = 32;

  localparam int RUN_MAX = 32;
  localparam int RUN_MEMBERS = 12;
  localparam logic [ADDR_W-1:0] LOG_BASE = 40'h12_3450_0000;
  localparam int LOG_SIZE = 12;
  localparam int RING = 1 << LOG_SIZE;

  // test knobs
  int cycles = 60000;
  int seed = 1;
  int latency_min = 100;
  int latency_max = 150;
  int backend_percent = 70;
  int run_gap = 40;
  int change_permille = 2;
  int read_percent = 1;
  int error_percent = 0;
  int single_sector = 0;
  int min_rate = 0;
  int near_percent = 30;
  int trace_cycles = 0;

  logic clk = 1'b0;
  logic rst = 1'b1;
  bit running = 1'b0;
  int cycle = 0;
  int errors = 0;

  // arbiter ports
  logic [1:0] req_valid;
  logic [1:0] req_ready;
  logic [1:0][ADDR_W-1:0] req_addr;
  logic axi_arvalid;
  logic axi_arready;
  logic [ADDR_W-1:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_arid;
  logic axi_rvalid;
  logic axi_rready;
  logic [BEAT_W-1:0] axi_rdata;
  logic axi_rlast;
  logic [1:0] axi_rresp;
  logic axi_rid;
  logic [1:0] r_valid;
  logic [BEAT_W-1:0] r_data;
  logic r_last;
  logic r_error;
  logic outstanding;

  // gather ports
  logic [PTR_W:0] head;
  logic [PTR_W:0] durable;
  logic member_valid;
  logic member_ready;
  member_t member;
  extent_t held_query;
  logic held_by_gather;
  logic [1:0] change_valid;
  change_t [1:0] change;
  logic be_valid;
  logic be_ready;
  logic [BEAT_W-1:0] be_data;
  logic be_last;
  logic [1:0] retire_valid;
  logic [1:0] retire_ready;
  retire_t [1:0] retire;
  logic [1:0] retire_done;
  retire_t [1:0] retire_done_info;
  logic gather_start;
  logic gather_end;
  logic run_sent;
  logic sector_sent;
  logic empty;
  bist_t bist;
  logic [7:0] bist_fail;

  always #1 clk = !clk;

  wcj_axi_read_arb u_arb (
    .clk(clk),
    .rst(rst),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_addr(req_addr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arid(axi_arid),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rlast(axi_rlast),
    .axi_rresp(axi_rresp),
    .axi_rid(axi_rid),
    .r_valid(r_valid),
    .r_data(r_data),
    .r_last(r_last),
    .r_error(r_error),
    .outstanding(outstanding)
  );

  wcj_gather #(
    .MEMBERS(MEMBERS)
  ) u_gather (
    .clk(clk),
    .rst(rst),
    .log_base(LOG_BASE),
    .log_size(5'(LOG_SIZE)),
    .head(head),
    .durable(durable),
    .member_valid(member_valid),
    .member_ready(member_ready),
    .member(member),
    .held_query(held_query),
    .held_by_gather(held_by_gather),
    .change_valid(change_valid),
    .change(change),
    .ar_valid(req_valid[1]),
    .ar_ready(req_ready[1]),
    .ar_addr(req_addr[1]),
    .r_valid(r_valid[1]),
    .r_data(r_data),
    .r_last(r_last),
    .be_valid(be_valid),
    .be_ready(be_ready),
    .be_data(be_data),
    .be_last(be_last),
    .retire_valid(retire_valid),
    .retire_ready(retire_ready),
    .retire(retire),
    .retire_done(retire_done),
    .retire_done_info(retire_done_info),
    .gather_start(gather_start),
    .gather_end(gather_end),
    .run_sent(run_sent),
    .sector_sent(sector_sent),
    .empty(empty),
    .bist(bist),
    .bist_fail(bist_fail)
  );

  // Log image: every beat is a function of its byte address
  function automatic logic [BEAT_W-1:0] image(logic [ADDR_W-1:0] addr);
    logic [BEAT_W-1:0] beat;
    for (int k = 0; k < 8; k++) begin
      logic [31:0] word;
      word = 32'(addr >> 5) * 32'h9E37_79B1 + 32'(k) * 32'h85EB_CA6B;
      beat[k*32 +: 32] = word ^ {word[15:0], word[31:16]};
    end
    return beat;
  endfunction

  function automatic logic [ADDR_W-1:0] sector_addr(logic [PTR_W-1:0] ptr, int sector);
    return LOG_BASE + (ADDR_W'((int'(ptr) + sector) % RING) << 9);
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("  cycle %0d: %s", cycle, text);
    end
  endtask

  // members of the model, by acceptance order
  typedef struct {
    member_t m;
    int accept_cycle;
    int run;
    int mark_cycle;
    int sent_cycle;
    int retire_cycle;
    int done_cycle;
  } record_t;
  record_t records [$];
  int first_open = 0;

  // runs made by the window model, and the next one being offered
  member_t offer_q [$];
  int runs_made = 0;
  int runs_sent_seen = 0;
  int sectors_sent_seen = 0;
  int run_sent_pulses = 0;
  int sector_sent_pulses = 0;
  int starts = 0;
  int ends = 0;
  int gather_start_pulses = 0;
  int gather_end_pulses = 0;
  int accepted = 0;
  int in_run = 0;
  logic [LBA_W-1:0] next_lba = 36'h0_0100_0000;
  int held_samples = 0;
  int held_overlaps = 0;
  extent_t query_d1 = '0;
  int last_accept = -10;
  int marked_retired = 0;

  // backend stream check
  int be_record = 0;
  int be_sector = 0;
  int be_beat = -1;
  int be_left = 0;
  int be_run_first = 0;

  // AXI slave
  typedef struct {
    logic id;
    logic [ADDR_W-1:0] addr;
    int ready_at;
    int beat;
    logic [1:0] resp;
  } burst_t;
  burst_t bursts [2][$];
  int last_ready [2];
  int r_beats_inflight = 0;

  // ID 0 reads
  logic [ADDR_W-1:0] read_q [$];
  logic [1:0] read_resp_q [$];
  int read_beat = 0;
  int reads_done = 0;
  int errors_sent = 0;
  int errors_seen = 0;

  // retire ports of the banks
  typedef struct {
    retire_t info;
    int due;
  } done_t;
  done_t done_q [2][$];
  int retires_seen = 0;

  // durable pointer lag behind the head
  int durable_lag = 100;

  // throughput window
  int measure_from = 0;
  int measure_sectors = 0;

  // The retire that a member must send: its sectors and their log place
  function automatic retire_t retire_of(member_t m);
    retire_t info;
    info.set = m.extent.lba[12:5];
    info.tag = m.extent.lba[LBA_W-1:13];
    info.start = m.extent.lba[3:0];
    info.len_m1 = m.extent.len_m1;
    info.ptr = m.extent.ptr;
    return info;
  endfunction

  function automatic int find_record(logic bank, retire_t info, bit want_retired);
    for (int k = first_open; k < records.size(); k++) begin
      if (records[k].m.extent.lba[4] == bank && retire_of(records[k].m) == info) begin
        if ((records[k].retire_cycle >= 0) == want_retired) begin
          return k;
        end
      end
    end
    return -1;
  endfunction

  // Two extents share a sector
  function automatic bit overlaps(extent_t a, extent_t b);
    return a.lba <= b.lba + LBA_W'(b.len_m1) && b.lba <= a.lba + LBA_W'(a.len_m1);
  endfunction

  // A query near a member: the member, part of it, its neighbour in the
  // chunk, the same offsets in the next chunk, or anywhere
  function automatic extent_t near_query(member_t m);
    extent_t q;
    int first;
    int last;
    int start;
    q = m.extent;
    first = int'(m.extent.lba[3:0]);
    last = first + int'(m.extent.len_m1);
    case ($urandom_range(0, 4))
      0: begin
      end
      1: begin
        start = int'($urandom_range(first, last));
        q.lba[3:0] = 4'(start);
        q.len_m1 = 4'($urandom_range(0, 15 - start));
      end
      2: begin
        if (last < 15) begin
          q.lba[3:0] = 4'(last + 1);
          q.len_m1 = 4'($urandom_range(0, 14 - last));
        end else if (first > 0) begin
          start = int'($urandom_range(0, first - 1));
          q.lba[3:0] = 4'(start);
          q.len_m1 = 4'(first - 1 - start);
        end
      end
      3: begin
        q.lba[LBA_W-1:4] = ($urandom_range(0, 1) == 0) ? q.lba[LBA_W-1:4] + 1'b1 : q.lba[LBA_W-1:4] - 1'b1;
      end
      default: begin
        q.lba = {$urandom_range(0, 15), $urandom};
        q.len_m1 = 4'($urandom_range(0, 15 - int'(q.lba[3:0])));
      end
    endcase
    return q;
  endfunction

  // Build one run of contiguous members behind the head
  task automatic make_run();
    int members;
    int total;
    logic [LBA_W-1:0] lba;
    members = 1 + int'($urandom_range(0, RUN_MEMBERS - 1));
    if ($urandom_range(0, 2) != 0) begin
      members = 1 + int'($urandom_range(0, 1));
    end
    total = 0;
    lba = next_lba;
    for (int k = 0; k < members; k++) begin
      member_t m;
      int len;
      int loc;
      int ptr;
      len = single_sector != 0 ? 1 : 1 + int'($urandom_range(0, 15));
      if (len > 16 - int'(lba[3:0])) begin
        len = 16 - int'(lba[3:0]);
      end
      if (total + len > RUN_MAX) begin
        break;
      end
      loc = int'($urandom_range(0, 2047));
      if (int'($urandom_range(0, 99)) < near_percent) begin
        ptr = (int'(head[PTR_W-1:0]) - len - int'($urandom_range(0, 400))) & (RING - 1);
      end else begin
        ptr = (int'(head[PTR_W-1:0]) - len - 1200 - int'($urandom_range(0, 800))) & (RING - 1);
      end
      if (ptr + len > RING) begin
        ptr = RING - len;
      end
      m.extent.lba = lba;
      m.extent.len_m1 = 4'(len - 1);
      m.extent.ptr = PTR_W'(ptr);
      m.extent.seq = SEQ_W'($urandom_range(0, 4095));
      m.extent.loc = loc_t'(loc);
      m.first = k == 0;
      m.last = 1'b0;
      total += len;
      m.run_count = 6'(total);
      lba += LBA_W'(len);
      offer_q.push_back(m);
    end
    offer_q[offer_q.size() - 1].last = 1'b1;
    next_lba = lba + LBA_W'($urandom_range(1, 4000));
    runs_made++;
  endtask

  logic [1:0] change_d1 = '0;
  change_t [1:0] change_info_d1 = '0;

  // One cycle of the models and checks
  task automatic step();
    logic [1:0] next_change_valid;
    change_t [1:0] next_change;
    bit took_last_cycle;

    took_last_cycle = last_accept == cycle - 1;

    if (cycle < trace_cycles) begin
      $display("  trace %0d: member %b/%b ar %b/%b r %b%b be %b/%b retire %b/%b done %b", cycle, member_valid, member_ready, axi_arvalid, axi_arready, axi_rvalid, axi_rid, be_valid, be_ready, retire_valid, retire_ready, retire_done);
    end

    // members taken by the gather
    if (member_valid && member_ready) begin
      record_t r;
      r.m = member;
      r.accept_cycle = cycle;
      r.run = runs_sent_seen;
      r.mark_cycle = -1;
      if (change_d1[member.extent.loc.bank] && change_info_d1[member.extent.loc.bank].set == member.extent.loc.set && change_info_d1[member.extent.loc.bank].ways[member.extent.loc.way]) begin
        r.mark_cycle = cycle - 1;
      end
      r.sent_cycle = -1;
      r.retire_cycle = -1;
      r.done_cycle = -1;
      records.push_back(r);
      accepted++;
      last_accept = cycle;
      void'(offer_q.pop_front());
      in_run = !member.last;
    end else if (member_valid && !member.first) begin
      fail("the gather paused in the middle of a run");
    end
    if (gather_start) begin
      gather_start_pulses++;
    end
    // A member ends, in member order, once its retire has been written back
    if (gather_end) begin
      gather_end_pulses++;
      if (gather_end_pulses > gather_start_pulses) begin
        fail("gather_end ahead of gather_start");
      end else if (records[gather_end_pulses - 1].done_cycle < 0 || records[gather_end_pulses - 1].done_cycle >= cycle) begin
        fail($sformatf("gather_end for member lba %09x before its retire was written back", records[gather_end_pulses - 1].m.extent.lba));
      end
    end

    // changes mark the members they name, from the cycle after them
    for (int k = first_open; k < records.size(); k++) begin
      loc_t loc;
      loc = records[k].m.extent.loc;
      if (records[k].mark_cycle < 0 && change_valid[loc.bank] && change[loc.bank].set == loc.set && change[loc.bank].ways[loc.way]) begin
        records[k].mark_cycle = cycle;
      end
    end

    // Held query answer, a cycle after the query: a member shares a sector
    // with it from the cycle after its acceptance up to its retire's
    // write-back. A member taken in the query's own cycle is not compared,
    // and the window never takes one then, so that cycle is not checked.
    if (!took_last_cycle) begin
      bit held;
      held = 1'b0;
      for (int k = first_open; k < records.size(); k++) begin
        if (records[k].accept_cycle < cycle - 1 && (records[k].done_cycle < 0 || records[k].done_cycle >= cycle)
            && overlaps(records[k].m.extent, query_d1)) begin
          held = 1'b1;
        end
      end
      held_samples++;
      held_overlaps += int'(held);
      if (held && !held_by_gather) begin
        fail($sformatf("lba %09x count %0d overlaps a member, but held_by_gather is low", query_d1.lba, query_d1.len_m1 + 1));
      end
      if (!held && held_by_gather) begin
        fail($sformatf("lba %09x count %0d overlaps no member, but held_by_gather is high", query_d1.lba, query_d1.len_m1 + 1));
      end
    end
    query_d1 = held_query;

    // backend stream against the log image
    if (be_valid && be_ready) begin
      if (be_left == 0) begin
        logic [BEAT_W-1:0] expected;
        int k;
        if (be_record >= records.size() || !records[be_record].m.first) begin
          fail("header without its run");
        end else begin
          k = be_record;
          while (!records[k].m.last && k + 1 < records.size()) begin
            k++;
          end
          if (!records[k].m.last) begin
            fail("header before the run's last member");
          end
          expected = '0;
          expected[LBA_W-1:0] = records[be_record].m.extent.lba;
          expected[69:64] = records[k].m.run_count;
          if (be_data != expected) begin
            fail($sformatf("run header %h, expected lba %09x count %0d", be_data[127:0], records[be_record].m.extent.lba, records[k].m.run_count));
          end
          be_left = int'(records[k].m.run_count) * 16;
          be_run_first = be_record;
          be_sector = 0;
          be_beat = 0;
        end
        if (be_last) begin
          fail("be_last on a header");
        end
      end else begin
        logic [ADDR_W-1:0] addr;
        addr = sector_addr(records[be_record].m.extent.ptr, be_sector) + ADDR_W'(32 * be_beat);
        if (be_data != image(addr)) begin
          fail($sformatf("backend beat %0d of sector %0d of lba %09x differs from the log", be_beat, be_sector, records[be_record].m.extent.lba));
        end
        be_left--;
        if (be_last != (be_left == 0)) begin
          fail("be_last out of place");
        end
        be_beat++;
        if (be_beat == 16) begin
          be_beat = 0;
          sectors_sent_seen++;
          measure_sectors++;
          be_sector++;
          if (be_sector == int'(records[be_record].m.extent.len_m1) + 1) begin
            be_sector = 0;
            be_record++;
          end
        end
        if (be_left == 0) begin
          runs_sent_seen++;
          for (int k = be_run_first; k < be_record; k++) begin
            records[k].sent_cycle = cycle;
          end
        end
      end
    end
    if (run_sent) begin
      run_sent_pulses++;
    end
    if (sector_sent) begin
      sector_sent_pulses++;
    end

    // retires of every member of the runs that have left, marked or not
    for (int b = 0; b < 2; b++) begin
      if (retire_valid[b] && retire_ready[b]) begin
        int k;
        done_t d;
        k = find_record(1'(b), retire[b], 1'b0);
        retires_seen++;
        if (k < 0) begin
          fail($sformatf("retire of bank %0d set %02x tag %06x start %0d count %0d ptr %05x that no member holds", b,
                         retire[b].set, retire[b].tag, retire[b].start, retire[b].len_m1 + 1, retire[b].ptr));
        end else begin
          records[k].retire_cycle = cycle;
          if (records[k].sent_cycle < 0) begin
            fail("retire before the run left");
          end
          marked_retired += int'(records[k].mark_cycle >= 0);
        end
        d.info = retire[b];
        d.due = cycle + 4 + int'($urandom_range(0, 3));
        if (done_q[b].size() > 0 && done_q[b][done_q[b].size() - 1].due >= d.due) begin
          d.due = done_q[b][done_q[b].size() - 1].due + 1;
        end
        done_q[b].push_back(d);
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (retire_done[b]) begin
        int k;
        k = find_record(1'(b), retire_done_info[b], 1'b1);
        if (k >= 0) begin
          records[k].done_cycle = cycle;
        end
      end
    end
    for (int b = 0; b < 2; b++) begin
      retire_done[b] <= 1'b0;
      if (done_q[b].size() > 0 && done_q[b][0].due <= cycle + 1) begin
        done_t d;
        d = done_q[b].pop_front();
        retire_done[b] <= 1'b1;
        retire_done_info[b] <= d.info;
      end
      retire_ready[b] <= $urandom_range(0, 9) < 7;
    end

    // close records whose retire is written back and whose end has passed
    while (first_open < records.size() && records[first_open].done_cycle >= 0 && first_open < gather_end_pulses) begin
      first_open++;
    end

    // AXI slave: address channel
    if (axi_arvalid && axi_arready) begin
      burst_t burst;
      int id;
      id = int'(axi_arid);
      burst.id = axi_arid;
      burst.addr = axi_araddr;
      burst.beat = 0;
      burst.resp = (id == 0 && int'($urandom_range(0, 99)) < error_percent) ? 2'b10 : 2'b00;
      burst.ready_at = cycle + latency_min + int'($urandom_range(0, latency_max - latency_min));
      if (burst.ready_at <= last_ready[id]) begin
        burst.ready_at = last_ready[id] + 1;
      end
      last_ready[id] = burst.ready_at;
      if (axi_arlen != 8'd15) begin
        fail("arlen is not 15");
      end
      if (id == 1) begin
        int k;
        logic [PTR_W-1:0] ptr;
        ptr = PTR_W'((axi_araddr - LOG_BASE) >> 9);
        if (axi_araddr[8:0] != '0) begin
          fail("gather AR not sector aligned");
        end
        if (!is_durable(head, durable, 5'(LOG_SIZE), ptr, 5'd1)) begin
          fail($sformatf("gather AR of sector %0x before it is durable", ptr));
        end
      end
      bursts[id].push_back(burst);
    end
    axi_arready <= $urandom_range(0, 9) < 7;

    // AXI slave: read data, the two IDs interleaved at any beat
    begin
      bit ready0;
      bit ready1;
      int id;
      ready0 = bursts[0].size() > 0 && bursts[0][0].ready_at <= cycle;
      ready1 = bursts[1].size() > 0 && bursts[1][0].ready_at <= cycle;
      axi_rvalid <= 1'b0;
      if ((ready0 || ready1) && $urandom_range(0, 9) < 9) begin
        id = (ready0 && ready1) ? int'($urandom_range(0, 1)) : (ready1 ? 1 : 0);
        axi_rvalid <= 1'b1;
        axi_rid <= 1'(id);
        axi_rdata <= image(bursts[id][0].addr + ADDR_W'(32 * bursts[id][0].beat));
        axi_rlast <= bursts[id][0].beat == 15;
        axi_rresp <= bursts[id][0].resp;
        if (bursts[id][0].resp != 2'b00) begin
          errors_sent++;
        end
        bursts[id][0].beat++;
        if (bursts[id][0].beat == 16) begin
          void'(bursts[id].pop_front());
        end
      end
    end
    if (!axi_rready) begin
      fail("rready low");
    end
    if ((bursts[0].size() > 0 || bursts[1].size() > 0) && !outstanding) begin
      fail($sformatf("outstanding low with a burst under way (%0d and %0d bursts, %0d counted)", bursts[0].size(), bursts[1].size(), u_arb.in_flight));
    end

    // ID 0 reads
    if (req_valid[0] && req_ready[0]) begin
      read_q.push_back(req_addr[0]);
      req_valid[0] <= 1'b0;
    end else if (!req_valid[0] && cycle < cycles && read_q.size() < 8 && int'($urandom_range(0, 999)) < read_percent * 10) begin
      req_valid[0] <= 1'b1;
      req_addr[0] <= LOG_BASE + (ADDR_W'($urandom_range(0, 65535)) << 9);
    end
    if (r_valid[0]) begin
      if (read_q.size() == 0) begin
        fail("ID 0 beat without a read");
      end else begin
        if (r_data != image(read_q[0] + ADDR_W'(32 * read_beat))) begin
          fail("ID 0 beat differs from memory");
        end
        if (r_last != (read_beat == 15)) begin
          fail("ID 0 rlast out of place");
        end
        read_beat++;
        if (read_beat == 16) begin
          read_beat = 0;
          void'(read_q.pop_front());
          reads_done++;
        end
      end
    end
    if (r_error) begin
      errors_seen++;
    end

    // window model: runs follow with gaps
    if (offer_q.size() == 0 && cycle < cycles && int'($urandom_range(0, run_gap)) == 0) begin
      make_run();
    end
    if (offer_q.size() > 0) begin
      member_valid <= 1'b1;
      member <= offer_q[0];
    end else begin
      member_valid <= 1'b0;
    end

    // random changes, mostly naming held members
    next_change_valid = '0;
    next_change = '0;
    if (int'($urandom_range(0, 999)) < change_permille && records.size() > first_open) begin
      int k;
      loc_t loc;
      k = first_open + int'($urandom_range(0, records.size() - first_open - 1));
      loc = records[k].m.extent.loc;
      next_change_valid[loc.bank] = 1'b1;
      next_change[loc.bank].set = loc.set;
      next_change[loc.bank].ways = 4'b0001 << loc.way;
    end
    change_d1 = change_valid;
    change_info_d1 = change;
    change_valid <= next_change_valid;
    change <= next_change;

    // held queries: near a member still in the gather, near a recent one, or anywhere
    begin
      int pick;
      pick = -1;
      if ($urandom_range(0, 3) != 0 && records.size() > first_open) begin
        pick = first_open + int'($urandom_range(0, records.size() - first_open - 1));
      end else if (records.size() > 0) begin
        pick = records.size() - 1 - int'($urandom_range(0, records.size() > 40 ? 39 : records.size() - 1));
      end
      held_query <= (pick >= 0) ? near_query(records[pick].m) : '0;
    end

    // backend readiness in stretches
    if ((cycle / 500) % 4 == 3) begin
      be_ready <= $urandom_range(0, 99) < 10;
    end else begin
      be_ready <= int'($urandom_range(0, 99)) < backend_percent;
    end

    // log head, and a durable pointer that trails it by a changing lag
    if (cycle % 3 == 0) begin
      head <= head + 1'b1;
    end
    if (cycle % 500 == 0) begin
      durable_lag = int'($urandom_range(0, 1000));
    end
    if (int'(head - durable) > durable_lag && $urandom_range(0, 1) == 0) begin
      durable <= durable + 1'b1;
    end
  endtask

  always @(posedge clk) begin
    if (running) begin
      cycle++;
      step();
    end
  end

  initial begin
    bit drained;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("latency_min=%d", latency_min));
    void'($value$plusargs("latency_max=%d", latency_max));
    void'($value$plusargs("backend=%d", backend_percent));
    void'($value$plusargs("gap=%d", run_gap));
    void'($value$plusargs("change=%d", change_permille));
    void'($value$plusargs("reads=%d", read_percent));
    void'($value$plusargs("error=%d", error_percent));
    void'($value$plusargs("single=%d", single_sector));
    void'($value$plusargs("min_rate=%d", min_rate));
    void'($value$plusargs("near=%d", near_percent));
    void'($value$plusargs("trace=%d", trace_cycles));
    void'($urandom(seed));
    $display("gather unit bench: %0d members, seed %0d, %0d cycles, latency %0d to %0d", MEMBERS, seed, cycles, latency_min, latency_max);

    last_ready[0] = 0;
    last_ready[1] = 0;
    head = (PTR_W+1)'(RING / 2 + 100);
    durable = (PTR_W+1)'(RING / 2);
    member_valid = 1'b0;
    member = '0;
    held_query = '0;
    change_valid = '0;
    change = '0;
    be_ready = 1'b0;
    retire_ready = '0;
    retire_done = '0;
    retire_done_info = '0;
    req_valid = '0;
    req_addr = '0;
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rlast = 1'b0;
    axi_rresp = '0;
    axi_rid = 1'b0;
    bist = '0;

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    running = 1'b1;

    while (cycle < cycles) begin
      @(negedge clk);
      if (cycle % 20000 == 0) begin
        $display("  cycle %0d: %0d runs made, %0d sent, %0d sectors sent, %0d reads", cycle, runs_made, runs_sent_seen, sectors_sent_seen, reads_done);
      end
      if (cycle == cycles / 4) begin
        measure_from = cycle;
        measure_sectors = 0;
      end
    end
    $display("  FIGURE gather_sectors_per_kcycle %0d", measure_sectors * 1000 / (cycles - measure_from));
    if (measure_sectors * 1000 / (cycles - measure_from) < min_rate) begin
      fail($sformatf("%0d sectors per 1000 cycles, below %0d", measure_sectors * 1000 / (cycles - measure_from), min_rate));
    end
    $display("  draining");
    drained = 1'b0;
    while (!drained && cycle < cycles + 40000) begin
      @(negedge clk);
      drained = offer_q.size() == 0 && !member_valid && empty && !outstanding && first_open == records.size() && bursts[0].size() == 0 && read_q.size() == 0;
    end
    if (!drained) begin
      fail($sformatf("did not drain: %0d of %0d members open, empty %b, outstanding %b", records.size() - first_open, records.size(), empty, outstanding));
    end
    repeat (4) @(negedge clk);
    if (gather_start_pulses != accepted || gather_end_pulses != accepted) begin
      fail($sformatf("%0d members, %0d gather_start and %0d gather_end pulses", accepted, gather_start_pulses, gather_end_pulses));
    end
    if (run_sent_pulses != runs_sent_seen || sector_sent_pulses != sectors_sent_seen) begin
      fail($sformatf("%0d runs and %0d sectors sent, %0d run_sent and %0d sector_sent pulses", runs_sent_seen, sectors_sent_seen, run_sent_pulses, sector_sent_pulses));
    end
    if (errors_seen != errors_sent) begin
      fail($sformatf("%0d error beats sent, %0d r_error pulses", errors_sent, errors_seen));
    end
    for (int k = 0; k < records.size(); k++) begin
      if (records[k].retire_cycle < 0) begin
        fail($sformatf("member lba %09x never retired", records[k].m.extent.lba));
      end
    end
    $display("  %0d cycles, %0d runs, %0d members, %0d sectors, %0d retires, %0d reads", cycle, runs_sent_seen, accepted, sectors_sent_seen, retires_seen, reads_done);
    $display("  %0d retires of members named by a change, %0d of %0d held queries overlapped a member", marked_retired, held_overlaps, held_samples);
    if (errors == 0 && runs_sent_seen > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("  %0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #(64'd2 * 64'd3000000);
    $display("  watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
