// Age scanner

module wcj_age_scan
  import wcj_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic [PTR_W:0] head,
  input  logic [PTR_W:0] tail,
  input  logic [4:0] log_size,
  input  logic [PTR_W-1:0] age_limit,
  input  logic pressure,

  output logic [1:0] scan_valid,
  input  logic [1:0] scan_ready,
  output logic [1:0][SET_W-1:0] scan_set,
  input  logic [1:0] scan_rsp_valid,
  input  bank_rsp_t [1:0] scan_rsp,

  input  logic [1:0] force_valid,
  input  logic [1:0][SET_W-1:0] force_set,

  input  logic [1:0] change_valid,
  input  change_t [1:0] change,

  output logic offer_valid,
  input  logic offer_ready,
  output extent_t offer,
  output logic offer_force
);

  typedef enum logic [2:0] {
    PICK,
    REQUEST,
    WAIT,
    EVALUATE,
    OLDEST,
    OFFER
  } state_t;

  function automatic logic named(input loc_t loc, input logic [1:0] valid, input change_t [1:0] info);
    return valid[loc.bank] && info[loc.bank].set == loc.set && info[loc.bank].ways[loc.way];
  endfunction

  state_t state;
  logic turn;
  logic [1:0][SET_W-1:0] sweep_set;
  logic [1:0] force_pending;
  logic [1:0][SET_W-1:0] force_set_q;

  logic bank_q;
  logic [SET_W-1:0] set_q;
  logic scan_forced;
  bucket_t bucket;
  logic [WAYS-1:0] way_live;
  logic [WAYS-1:0] cand;
  logic [WAYS-1:0][PTR_W:0] back_q;

  logic [1:0] change_q_valid;
  change_t [1:0] change_q;
  logic enable_q;
  logic [PTR_W-1:0] head_q;
  logic [PTR_W-1:0] tail_q;
  logic [PTR_W-1:0] age_limit_q;
  logic pressure_q;
  logic [PTR_W:0] ring;
  logic [PTR_W-1:0] ring_mask;
  logic [PTR_W-1:0] segment_mask;

  logic offer_valid_q;
  extent_t offer_q;
  logic offer_force_q;

  logic [WAYS-1:0] kill_ways;
  logic [WAYS-1:0] aged;
  logic [WAYS-1:0][PTR_W:0] back;
  logic [WAYS-1:0] oldest;
  logic [WAYS-1:0] cand_live;
  logic [WAYS-1:0] cand_pick;
  logic [1:0] way_pick;
  logic slot_free;
  logic abandon;
  logic request_taken;

  // Register the change broadcasts
  always_ff @(posedge clk) begin
    if (rst) begin
      change_q_valid <= '0;
    end else begin
      change_q_valid <= change_valid;
    end
    change_q <= change;
  end

  // Register the log state and the masks from the log size
  always_ff @(posedge clk) begin
    enable_q <= enable;
    head_q <= head[PTR_W-1:0];
    tail_q <= tail[PTR_W-1:0];
    age_limit_q <= age_limit;
    pressure_q <= pressure;
    ring <= (PTR_W+1)'(1) << log_size;
    ring_mask <= PTR_W'(((PTR_W+1)'(1) << log_size) - 1'b1);
    segment_mask <= PTR_W'(((PTR_W+1)'(1) << log_size) - 1'b1) & ~PTR_W'(((PTR_W+1)'(1) << (log_size - 5'd6)) - 1'b1);
  end

  // Ways of the held bucket named by a change
  assign kill_ways = (change_q_valid[bank_q] && change_q[bank_q].set == set_q) ? change_q[bank_q].ways : '0;

  // Age of each way behind the head
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [PTR_W-1:0] distance;
      logic in_tail_segment;
      distance = (head_q - bucket[w].ptr) & ring_mask;
      back[w] = (distance == '0) ? ring : {1'b0, distance};
      in_tail_segment = ((bucket[w].ptr ^ tail_q) & segment_mask) == '0;
      aged[w] = back[w] > {1'b0, age_limit_q} || (pressure_q && in_tail_segment) || !enable_q;
    end
  end

  // Oldest valid way, for a forced scan
  always_comb begin
    logic low_pair;
    logic high_pair;
    logic [PTR_W:0] low_back;
    logic [PTR_W:0] high_back;
    low_pair = back_q[1] > back_q[0];
    high_pair = back_q[3] > back_q[2];
    low_back = low_pair ? back_q[1] : back_q[0];
    high_back = high_pair ? back_q[3] : back_q[2];
    oldest = '0;
    if (high_back > low_back) begin
      oldest[{1'b1, high_pair}] = 1'b1;
    end else begin
      oldest[{1'b0, low_pair}] = 1'b1;
    end
  end

  // Next candidate to offer
  assign cand_live = cand & ~kill_ways;
  assign cand_pick = cand_live & ~(cand_live << 1) & ~(cand_live << 2) & ~(cand_live << 3);

  always_comb begin
    way_pick = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (cand_pick[w]) begin
        way_pick = 2'(w);
      end
    end
  end

  assign slot_free = !offer_valid_q || offer_ready;
  assign abandon = !scan_forced && |force_pending;
  assign request_taken = (state == REQUEST) && scan_ready[bank_q];

  // Scan requests
  assign scan_valid[0] = (state == REQUEST) && !bank_q;
  assign scan_valid[1] = (state == REQUEST) && bank_q;
  assign scan_set[0] = set_q;
  assign scan_set[1] = set_q;

  // Scan sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= PICK;
      turn <= 1'b0;
      sweep_set <= '0;
      bank_q <= 1'b0;
      scan_forced <= 1'b0;
      cand <= '0;
      way_live <= '0;
    end else begin
      case (state)
        PICK: begin
          state <= REQUEST;
          if (force_pending[0]) begin
            bank_q <= 1'b0;
            set_q <= force_set_q[0];
            scan_forced <= 1'b1;
          end else if (force_pending[1]) begin
            bank_q <= 1'b1;
            set_q <= force_set_q[1];
            scan_forced <= 1'b1;
          end else begin
            bank_q <= turn;
            set_q <= sweep_set[turn];
            scan_forced <= 1'b0;
          end
        end
        REQUEST: begin
          if (request_taken) begin
            state <= WAIT;
            if (!scan_forced) begin
              sweep_set[bank_q] <= sweep_set[bank_q] + 1'b1;
              turn <= !bank_q;
            end
          end
        end
        WAIT: begin
          if (scan_rsp_valid[bank_q]) begin
            state <= EVALUATE;
            bucket <= scan_rsp[bank_q].bucket;
            for (int w = 0; w < WAYS; w++) begin
              way_live[w] <= scan_rsp[bank_q].bucket[w].valid && !kill_ways[w];
            end
          end
        end
        EVALUATE: begin
          if (abandon) begin
            state <= PICK;
          end else if (scan_forced) begin
            state <= OLDEST;
          end else begin
            state <= OFFER;
          end
          way_live <= way_live & ~kill_ways;
          cand <= way_live & aged & ~kill_ways;
          for (int w = 0; w < WAYS; w++) begin
            back_q[w] <= (way_live[w] && !kill_ways[w]) ? back[w] : '0;
          end
        end
        OLDEST: begin
          state <= OFFER;
          way_live <= way_live & ~kill_ways;
          cand <= oldest & way_live & ~kill_ways;
        end
        OFFER: begin
          if (abandon || cand_live == '0 || (slot_free && cand_live == cand_pick)) begin
            state <= PICK;
          end
          if (slot_free) begin
            cand <= cand_live & ~cand_pick;
          end else begin
            cand <= cand_live;
          end
        end
        default: begin
          state <= PICK;
        end
      endcase
    end
  end

  // Force requests wait for their scan
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        force_pending[b] <= 1'b0;
      end else if (force_valid[b]) begin
        force_pending[b] <= 1'b1;
      end else if (request_taken && scan_forced && bank_q == 1'(b)) begin
        force_pending[b] <= 1'b0;
      end
      if (force_valid[b]) begin
        force_set_q[b] <= force_set[b];
      end
    end
  end

  // Offer register
  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid_q <= 1'b0;
    end else if (state == OFFER && !abandon && slot_free && cand_live != '0) begin
      offer_valid_q <= 1'b1;
    end else if (offer_ready || named(offer_q.loc, change_q_valid, change_q)) begin
      offer_valid_q <= 1'b0;
    end
    if (state == OFFER && slot_free && cand_live != '0) begin
      offer_q.lba <= {bucket[way_pick].tag, set_q, bank_q, bucket[way_pick].start};
      offer_q.len_m1 <= bucket[way_pick].len_m1;
      offer_q.ptr <= bucket[way_pick].ptr;
      offer_q.seq <= bucket[way_pick].seq;
      offer_q.loc.bank <= bank_q;
      offer_q.loc.set <= set_q;
      offer_q.loc.way <= way_pick;
      offer_force_q <= scan_forced;
    end
  end

  assign offer_valid = offer_valid_q;
  assign offer = offer_q;
  assign offer_force = offer_force_q;

endmodule
