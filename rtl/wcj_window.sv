// Destage window and run builder

module wcj_window
  import wcj_pkg::*;
#(
  parameter int DEPTH = 64
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [15:0] run_hold,

  input  logic offer_valid,
  output logic offer_ready,
  input  extent_t offer,
  input  logic offer_force,

  output extent_t held_query,
  input  logic held_by_gather,

  input  logic [1:0] change_valid,
  input  change_t [1:0] change,

  output logic member_valid,
  input  logic member_ready,
  output member_t member,

  output logic empty,
  output logic forced_new
);

  localparam int RUN_MAX = 32;
  localparam int RUN_MEMBERS = 12;
  localparam logic [3:0] AGE_EXPIRED = 4'd9;

  typedef enum logic [3:0] {
    IDLE,
    INSERT_COMPARE,
    INSERT_SHIFT,
    SEARCH_COMPARE,
    SEARCH_PICK,
    WALK_START,
    WALK_READ,
    WALK_CHECK,
    EMIT
  } state_t;

  // Each bit ORed with every bit below it
  function automatic logic [DEPTH-1:0] prefix_or(input logic [DEPTH-1:0] value);
    logic [DEPTH-1:0] result;
    result = value;
    for (int span = 1; span < DEPTH; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  function automatic logic [DEPTH-1:0] lowest(input logic [DEPTH-1:0] value);
    return value & ~(prefix_or(value) << 1);
  endfunction

  function automatic logic named(input loc_t loc, input logic [1:0] valid, input change_t [1:0] info);
    return valid[loc.bank] && info[loc.bank].set == loc.set && info[loc.bank].ways[loc.way];
  endfunction

  state_t state;
  state_t state_next;

  extent_t pending;
  logic pending_force;
  logic pending_live;
  logic pending_dup;
  logic pending_held;

  extent_t [DEPTH-1:0] entry;
  extent_t [DEPTH-1:0] entry_d;
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_clk;

  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] live;
  logic [DEPTH-1:0] forced;
  logic [DEPTH-1:0] in_run;
  logic [DEPTH-1:0] above;
  logic [DEPTH-1:0][3:0] age;

  logic [DEPTH-1:0] occupied_next;
  logic [DEPTH-1:0] live_next;
  logic [DEPTH-1:0] forced_next;
  logic [DEPTH-1:0] in_run_next;
  logic [DEPTH-1:0][3:0] age_next;

  logic [1:0] change_q_valid;
  change_t [1:0] change_q;

  logic [LBA_W-1:0] sweep;
  logic [LBA_W:0] run_end;
  logic [5:0] run_sectors;
  logic [3:0] run_members;
  logic [5:0] emit_sectors;
  logic trigger_release;
  logic trigger_forced;
  logic trigger_expired;
  logic dirty;
  logic dirty_next;
  logic first;
  logic ready_q;
  logic shift_phase;
  logic [13:0] tick_count;

  logic [LBA_W-1:0] front_lba;
  logic [3:0] front_len_m1;
  logic front_usable;

  logic [LBA_W-1:0] key;
  logic [DEPTH-1:0] at_or_above;
  logic [DEPTH-1:0] from_below;
  logic [DEPTH-1:0] new_slot;
  logic [DEPTH-1:0] kill;
  logic [DEPTH-1:0] dup;
  logic [DEPTH-1:0] compare;
  logic [DEPTH-1:0] dead;
  logic [DEPTH-1:0] expired;
  logic [DEPTH-1:0] run_low;
  logic [DEPTH-1:0] run_front;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] remove_source;
  logic [DEPTH-1:0] remove_span;
  logic [DEPTH-1:0] candidates;
  logic [DEPTH-1:0] after_sweep;
  logic [DEPTH-1:0] pick;
  logic [DEPTH-1:0] run_set;
  logic run_clear;

  extent_t read_entry;
  logic read_live;
  logic next_alive;
  logic insert_go;
  logic remove_go;
  logic dup_mark;
  logic new_live;
  logic any_forced;
  logic any_expired;
  logic window_full;
  logic want_search;
  logic tick;
  logic [13:0] tick_period;
  logic joins;
  logic [6:0] grown;
  logic extend;
  logic extend_more;
  logic accept;
  logic member_take;
  logic [LBA_W-1:0] member_end;

  // Register the change broadcasts
  always_ff @(posedge clk) begin
    if (rst) begin
      change_q_valid <= '0;
    end else begin
      change_q_valid <= change_valid;
    end
    change_q <= change;
  end

  // Compare every entry against the offer or the sweep point
  assign key = (state == SEARCH_COMPARE) ? sweep : pending.lba;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      compare[i] = entry[i].lba >= key;
      kill[i] = named(entry[i].loc, change_q_valid, change_q);
      dup[i] = occupied[i] && live[i] && entry[i].loc == pending.loc;
      expired[i] = age[i] == AGE_EXPIRED;
    end
  end

  // Hold the comparison for the cycle after it
  always_ff @(posedge clk) begin
    above <= compare;
  end

  assign dead = occupied & ~live;
  assign at_or_above = above | ~occupied;
  assign from_below = {at_or_above[DEPTH-2:0], 1'b0};
  assign new_slot = at_or_above & ~from_below;

  // Read port for the walk and the members
  assign run_low = in_run & ~(in_run << 1);
  assign run_front = ~in_run & (in_run << 1);
  assign read_select = (state == WALK_READ) ? run_front : run_low;

  always_comb begin
    read_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_entry = read_entry | ({$bits(extent_t){read_select[i]}} & entry[i]);
    end
  end

  assign read_live = |(read_select & live);
  assign next_alive = |((run_low << 1) & in_run & live & ~kill);

  // Triggers for a release
  assign any_forced = |(occupied & live & forced);
  assign any_expired = |(occupied & live & expired);
  assign window_full = occupied[DEPTH-1];
  assign want_search = any_forced || any_expired || window_full || dirty_next;

  // Age ticks, one eighth of the hold time rounded up
  assign tick_period = 14'((17'(run_hold) + 17'd7) >> 3);
  assign tick = tick_count == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_count <= '0;
    end else if (tick) begin
      tick_count <= (tick_period == '0) ? '0 : tick_period - 1'b1;
    end else begin
      tick_count <= tick_count - 1'b1;
    end
  end

  // Start of a run, from the sweep point or the oldest claim
  always_comb begin
    if (trigger_forced) begin
      candidates = occupied & live & forced;
    end else if (trigger_expired) begin
      candidates = occupied & live & expired;
    end else begin
      candidates = occupied & live;
    end
    after_sweep = candidates & above;
    pick = (|after_sweep) ? lowest(after_sweep) : lowest(candidates);
  end

  // Check the entry after the run. A chunk holds four extents at most, so a
  // run of 32 sectors never has more than 12 members; the cap only makes
  // that bound local, for the gather's room check.
  assign joins = front_usable && !run_end[LBA_W] && front_lba == run_end[LBA_W-1:0];
  assign grown = 7'(run_sectors) + 7'(front_len_m1) + 7'd1;
  assign extend = joins && grown <= 7'(RUN_MAX) && run_members < 4'(RUN_MEMBERS);
  assign extend_more = extend && grown < 7'(RUN_MAX) && run_members < 4'(RUN_MEMBERS - 1);

  // Offer handshake and member handshake
  assign accept = offer_valid && ready_q;
  assign member_valid = (state == EMIT) && (!first || read_live);
  assign member_take = member_valid && member_ready;
  assign member_end = read_entry.lba + LBA_W'(read_entry.len_m1) + 1'b1;

  assign member.extent = read_entry;
  assign member.first = first;
  assign member.last = !next_alive;
  assign member.run_count = emit_sectors + 6'(read_entry.len_m1) + 6'd1;

  // Insert, removal and run marking for this cycle
  assign insert_go = (state == INSERT_SHIFT) && pending_live && !pending_dup && !pending_held;
  assign dup_mark = (state == INSERT_SHIFT) && pending_live && pending_dup && pending_force;

  // Count a forced offer once it gives the window a new forced entry. A
  // re-offer of an entry that is already forced, gathered or dead is not a
  // new forced destage.
  assign forced_new = (insert_go && pending_force) || (dup_mark && |(dup & ~forced));

  assign new_live = !named(pending.loc, change_q_valid, change_q);
  assign remove_go = (state == IDLE) ? |dead : member_take;
  assign remove_source = (state == EMIT) ? in_run : dead;
  assign remove_span = prefix_or(remove_source);

  always_comb begin
    run_set = '0;
    run_clear = 1'b0;
    case (state)
      SEARCH_PICK: begin
        run_set = pick;
      end
      WALK_START: begin
        run_clear = !read_live;
      end
      WALK_CHECK: begin
        if (extend) begin
          run_set = run_front;
        end
        run_clear = !(trigger_release || joins);
      end
      EMIT: begin
        run_clear = (first && !read_live) || (member_take && member.last);
      end
      default: begin
        run_clear = 1'b0;
      end
    endcase
  end

  // Per-entry flags, shifted with their entries
  always_comb begin
    logic [DEPTH-1:0] live_kept;
    logic [DEPTH-1:0] forced_kept;
    logic [DEPTH-1:0] in_run_kept;
    logic [DEPTH-1:0][3:0] age_kept;
    live_kept = live & ~kill;
    forced_kept = forced | ({DEPTH{dup_mark}} & dup);
    in_run_kept = run_clear ? '0 : (in_run | run_set);
    for (int i = 0; i < DEPTH; i++) begin
      age_kept[i] = (tick && age[i] != AGE_EXPIRED) ? age[i] + 1'b1 : age[i];
    end

    if (insert_go) begin
      occupied_next = (from_below & (occupied << 1)) | new_slot | (~at_or_above & occupied);
      live_next = (from_below & (live_kept << 1)) | (new_slot & {DEPTH{new_live}}) | (~at_or_above & live_kept);
      forced_next = (from_below & (forced_kept << 1)) | (new_slot & {DEPTH{pending_force}}) | (~at_or_above & forced_kept);
      in_run_next = (from_below & (in_run_kept << 1)) | (~at_or_above & in_run_kept);
      for (int i = 0; i < DEPTH; i++) begin
        if (!at_or_above[i]) begin
          age_next[i] = age_kept[i];
        end else if (from_below[i]) begin
          age_next[i] = age_kept[i-1];
        end else begin
          age_next[i] = '0;
        end
      end
    end else if (remove_go) begin
      occupied_next = (remove_span & (occupied >> 1)) | (~remove_span & occupied);
      live_next = (remove_span & (live_kept >> 1)) | (~remove_span & live_kept);
      forced_next = (remove_span & (forced_kept >> 1)) | (~remove_span & forced_kept);
      in_run_next = (remove_span & (in_run_kept >> 1)) | (~remove_span & in_run_kept);
      for (int i = 0; i < DEPTH; i++) begin
        if (!remove_span[i] || i == DEPTH - 1) begin
          age_next[i] = age_kept[i];
        end else begin
          age_next[i] = age_kept[i+1];
        end
      end
    end else begin
      occupied_next = occupied;
      live_next = live_kept;
      forced_next = forced_kept;
      in_run_next = in_run_kept;
      age_next = age_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
      live <= '0;
      forced <= '0;
      in_run <= '0;
      age <= '0;
    end else begin
      occupied <= occupied_next;
      live <= live_next;
      forced <= forced_next;
      in_run <= in_run_next;
      age <= age_next;
    end
  end

  // Entry data, one clock gate per entry. The shift direction comes from a
  // flop of its own, so the wide select settles early, and the gate enable
  // carries the late decision.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (i == 0) begin : g_bottom
      assign entry_d[i] = shift_phase ? pending : entry[i+1];
    end else if (i == DEPTH - 1) begin : g_top
      assign entry_d[i] = (from_below[i] || !shift_phase) ? entry[i-1] : pending;
    end else begin : g_middle
      assign entry_d[i] = !shift_phase ? entry[i+1] : (from_below[i] ? entry[i-1] : pending);
    end

    assign entry_load[i] = (insert_go && at_or_above[i]) || (remove_go && remove_span[i] && i != DEPTH - 1);

    wcj_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    extent_t data;

    always_ff @(posedge entry_clk[i]) begin
      data <= entry_d[i];
    end

    assign entry[i] = data;
  end

  // Pending offer
  always_ff @(posedge clk) begin
    if (accept) begin
      pending <= offer;
      pending_force <= offer_force;
    end
    if (rst) begin
      pending_live <= 1'b0;
    end else if (accept) begin
      pending_live <= !named(offer.loc, change_q_valid, change_q);
    end else if (state == INSERT_COMPARE) begin
      pending_live <= pending_live && !named(pending.loc, change_q_valid, change_q);
    end
    if (state == INSERT_COMPARE) begin
      pending_dup <= |dup;
      pending_held <= held_by_gather;
    end
  end

  // Ask the gather about an offer in the cycle it is taken, and take the
  // answer in the compare cycle
  assign held_query = offer;

  // Sequencer
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = INSERT_COMPARE;
        end else if (!(|dead) && want_search) begin
          state_next = SEARCH_COMPARE;
        end
      end
      INSERT_COMPARE: begin
        state_next = INSERT_SHIFT;
      end
      INSERT_SHIFT: begin
        state_next = accept ? INSERT_COMPARE : IDLE;
      end
      SEARCH_COMPARE: begin
        state_next = SEARCH_PICK;
      end
      SEARCH_PICK: begin
        state_next = (|candidates) ? WALK_START : IDLE;
      end
      WALK_START: begin
        state_next = read_live ? WALK_READ : IDLE;
      end
      WALK_READ: begin
        state_next = WALK_CHECK;
      end
      WALK_CHECK: begin
        if (extend_more) begin
          state_next = WALK_READ;
        end else if (trigger_release || joins) begin
          state_next = EMIT;
        end else begin
          state_next = IDLE;
        end
      end
      EMIT: begin
        if (run_clear) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_comb begin
    dirty_next = dirty;
    if (insert_go || (member_take && member.last)) begin
      dirty_next = 1'b1;
    end else if (state == SEARCH_COMPARE) begin
      dirty_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      shift_phase <= 1'b0;
      dirty <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      state <= state_next;
      shift_phase <= state_next == INSERT_SHIFT;
      dirty <= dirty_next;
      ready_q <= !want_search && ((state_next == IDLE && !occupied_next[DEPTH-1]) || (state_next == INSERT_SHIFT && !occupied_next[DEPTH-2]));
    end
  end

  assign offer_ready = ready_q;

  // Release kind, fixed when the search starts
  always_ff @(posedge clk) begin
    if (state == SEARCH_COMPARE) begin
      trigger_forced <= any_forced;
      trigger_expired <= any_expired;
      trigger_release <= any_forced || any_expired || window_full;
    end
  end

  // Walk bookkeeping
  always_ff @(posedge clk) begin
    if (state == WALK_START) begin
      run_end <= {1'b0, read_entry.lba} + LBA_W'(read_entry.len_m1) + 1'b1;
      run_sectors <= 6'(read_entry.len_m1) + 6'd1;
      run_members <= 4'd1;
    end else if (state == WALK_CHECK && extend) begin
      run_end <= run_end + LBA_W'(front_len_m1) + 1'b1;
      run_sectors <= 6'(grown);
      run_members <= run_members + 1'b1;
    end
    if (state == WALK_READ) begin
      front_lba <= read_entry.lba;
      front_len_m1 <= read_entry.len_m1;
      front_usable <= |(read_select & occupied & live);
    end
  end

  // Emission bookkeeping and the sweep point
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep <= '0;
      first <= 1'b0;
      emit_sectors <= '0;
    end else if (state == WALK_CHECK) begin
      first <= 1'b1;
      emit_sectors <= '0;
    end else if (member_take) begin
      first <= 1'b0;
      emit_sectors <= member.run_count;
      if (member.last) begin
        sweep <= member_end;
      end
    end
  end

  assign empty = (state == IDLE) && !occupied[0];

  // The gather takes a run without a pause once its first member is in
  assert property (@(posedge clk) disable iff (rst) member_valid && !member.first |-> member_ready);

  // The gather answers a held query for the members it held before the
  // offer's cycle, so no member may enter it in that cycle
  assert property (@(posedge clk) disable iff (rst) !(accept && member_take));

  // An offer is accepted only with room for it
  assert property (@(posedge clk) disable iff (rst) insert_go |-> !occupied[DEPTH-1]);

endmodule
