// Log space: head, tail and live entries of each segment

module wcj_log_space
  import wcj_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [4:0] log_size,
  input  logic log_reset,

  input  logic [3:0] alloc_count,
  output logic alloc_ok,
  output logic [PTR_W:0] alloc_end,
  output logic [PTR_W-1:0] alloc_pos,

  input  logic alloc_push,
  input  logic [PTR_W:0] push_end,
  input  logic [1:0] push_banks,

  input  logic [1:0] insert_done,
  input  logic [1:0] delta_valid,
  input  live_delta_t [1:0][WAYS-1:0] delta,

  input  logic [PTR_W:0] durable,
  input  logic read_start,
  input  logic read_end,
  input  logic gather_start,
  input  logic gather_end,

  output logic [PTR_W:0] head,
  output logic [PTR_W:0] tail,
  output logic pressure,
  output logic index_empty
);

  localparam int PW = PTR_W + 1;
  localparam int COUNT_W = 12;
  localparam int PENDING_DEPTH = 4;

  // Derive the ring geometry
  logic [PW-1:0] ring;
  logic [PW-1:0] ring_mask;
  logic [PW-1:0] wrap_mask;
  logic [PW-1:0] segment_low;
  logic [PTR_W-1:0] segment_bits;
  logic [PW-1:0] pressure_level;

  always_ff @(posedge clk) begin
    segment_bits <= PTR_W'(((PW'(1) << log_size) - 1'b1) & ~((PW'(1) << (log_size - 5'd6)) - 1'b1));
    ring <= PW'(1) << log_size;
    pressure_level <= (PW'(1) << log_size) - (PW'(1) << (log_size - 5'd2));
    ring_mask <= (PW'(1) << log_size) - 1'b1;
    wrap_mask <= (PW'(1) << (log_size + 5'd1)) - 1'b1;
    segment_low <= (PW'(1) << (log_size - 5'd6)) - 1'b1;
  end

  function automatic logic [5:0] segment_of(input logic [PW-1:0] ptr, input logic [4:0] size);
    return 6'(ptr >> (size - 5'd6));
  endfunction

  // Skip to the next segment when the write does not fit, with every sum
  // formed side by side
  logic [PW-1:0] head_last;
  logic head_fits;
  logic [PW-1:0] head_top;
  logic [PW-1:0] start_next;
  logic [PW-1:0] end_next;
  logic [PW-1:0] tail_floor;
  logic [PW-1:0] used_after;
  logic [2:0] pending_count;
  logic pending_room;

  // Take the count and the durable pointer through a register first. Both
  // come from other units and change long before they are needed here.
  logic [3:0] count;
  logic [PW-1:0] durable_seen;

  always_ff @(posedge clk) begin
    count <= alloc_count;
    durable_seen <= durable;
  end

  assign head_last = (head + PW'(count) - 1'b1) & wrap_mask;
  assign head_fits = (head_last & ~segment_low) == (head & ~segment_low);
  assign head_top = head | segment_low;
  assign start_next = head_fits ? head : ((head_top + 1'b1) & wrap_mask);
  assign end_next = head_fits ? ((head + PW'(count)) & wrap_mask) : ((head_top + PW'(count) + 1'b1) & wrap_mask);

  always_ff @(posedge clk) begin
    alloc_end <= end_next;
    alloc_pos <= PTR_W'(start_next & ring_mask);
  end

  // Check space up to the start of the tail's segment
  assign tail_floor = tail & ~segment_low;
  assign used_after = (alloc_end - tail_floor) & wrap_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ok <= 1'b0;
    end else begin
      alloc_ok <= used_after <= ring && pending_room;
    end
  end

  // Move the head at each write's dispatch
  always_ff @(posedge clk) begin
    if (rst || log_reset) begin
      head <= '0;
    end else if (alloc_push) begin
      head <= push_end;
    end
  end

  // Track writes allocated and not yet in the index
  logic pending_valid;
  logic [PW+1:0] pending_data;
  logic pending_pop;
  logic [PTR_W:0] pending_end;
  logic [1:0] pending_banks;
  logic [2:0] insert_credit [2];
  logic [PW-1:0] indexed;

  assign pending_end = pending_data[PW+1:2];
  assign pending_banks = pending_data[1:0];
  assign pending_pop = pending_valid
                    && (!pending_banks[0] || insert_credit[0] != '0)
                    && (!pending_banks[1] || insert_credit[1] != '0);
  // Leave room for the three decisions that the count trails
  assign pending_room = pending_count <= 3'(PENDING_DEPTH - 3);

  wcj_fifo #(
    .WIDTH(PW + 2),
    .DEPTH(PENDING_DEPTH)
  ) u_pending (
    .clk(clk),
    .rst(rst || log_reset),
    .push(alloc_push),
    .push_data({push_end, push_banks}),
    .full(),
    .pop(pending_pop),
    .out_valid(pending_valid),
    .out_data(pending_data),
    .count(pending_count)
  );

  always_ff @(posedge clk) begin
    if (rst || log_reset) begin
      insert_credit[0] <= '0;
      insert_credit[1] <= '0;
      indexed <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        insert_credit[b] <= insert_credit[b] + 3'(insert_done[b]) - 3'(pending_pop && pending_banks[b]);
      end
      if (pending_pop) begin
        indexed <= pending_end;
      end
    end
  end

  // Take -1 in the old segment and +1 in the new one for each changed way
  typedef struct packed {
    logic down;
    logic [5:0] down_seg;
    logic up;
    logic [5:0] up_seg;
  } way_term_t;

  way_term_t [1:0][WAYS-1:0] term_in;
  way_term_t [1:0][WAYS-1:0] term;
  logic terms_busy;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < WAYS; w++) begin
        logic [5:0] old_seg;
        logic [5:0] new_seg;
        logic same;
        old_seg = segment_of(PW'(delta[b][w].old_ptr), log_size);
        new_seg = segment_of(PW'(delta[b][w].new_ptr), log_size);
        same = delta[b][w].old_valid && delta[b][w].new_valid
            && ((delta[b][w].old_ptr ^ delta[b][w].new_ptr) & segment_bits) == '0;
        term_in[b][w].down = delta_valid[b] && delta[b][w].old_valid && !same;
        term_in[b][w].down_seg = old_seg;
        term_in[b][w].up = delta_valid[b] && delta[b][w].new_valid && !same;
        term_in[b][w].up_seg = new_seg;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      term <= '0;
      terms_busy <= 1'b0;
    end else begin
      term <= term_in;
      terms_busy <= delta_valid != 2'b00;
    end
  end

  // Decode each term to its segment, then count the terms of every segment
  logic [2*WAYS-1:0][SEGMENTS-1:0] up_hit;
  logic [2*WAYS-1:0][SEGMENTS-1:0] down_hit;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < WAYS; w++) begin
        up_hit[b*WAYS+w] = term[b][w].up ? (SEGMENTS'(1) << term[b][w].up_seg) : '0;
        down_hit[b*WAYS+w] = term[b][w].down ? (SEGMENTS'(1) << term[b][w].down_seg) : '0;
      end
    end
  end

  logic [COUNT_W-1:0] live [SEGMENTS];
  logic [SEGMENTS-1:0] live_zero;

  for (genvar k = 0; k < SEGMENTS; k++) begin : g_segment
    logic [3:0] ups;
    logic [3:0] downs;

    always_comb begin
      ups = '0;
      downs = '0;
      for (int t = 0; t < 2 * WAYS; t++) begin
        ups = ups + 4'(up_hit[t][k]);
        downs = downs + 4'(down_hit[t][k]);
      end
    end

    assign live_zero[k] = live[k] == '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        live[k] <= '0;
      end else begin
        live[k] <= live[k] + COUNT_W'(ups) - COUNT_W'(downs);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      index_empty <= 1'b1;
    end else begin
      index_empty <= &live_zero && !terms_busy;
    end
  end

  // Count reads and gather members in flight
  logic [7:0] reads_started;
  logic [7:0] reads_ended;
  logic [7:0] gathers_started;
  logic [7:0] gathers_ended;

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_started <= '0;
      reads_ended <= '0;
      gathers_started <= '0;
      gathers_ended <= '0;
    end else begin
      reads_started <= reads_started + 8'(read_start);
      reads_ended <= reads_ended + 8'(read_end);
      gathers_started <= gathers_started + 8'(gather_start);
      gathers_ended <= gathers_ended + 8'(gather_end);
    end
  end

  // Find the position that no write still needs
  logic [PW-1:0] limit;
  logic [PW-1:0] segment_end;
  logic [5:0] tail_segment;
  logic tail_segment_free;
  logic quiet;

  always_ff @(posedge clk) begin
    limit <= ((head - durable_seen) & wrap_mask) > ((head - indexed) & wrap_mask) ? durable_seen : indexed;
    segment_end <= ((tail | segment_low) + 1'b1) & wrap_mask;
    tail_segment <= segment_of(tail, log_size);
    tail_segment_free <= live_zero[tail_segment];
    quiet <= !terms_busy;
  end

  // Aim at the end of the tail's segment, or at the limit within it
  logic [PW-1:0] target;
  logic target_ok;
  logic [PW-1:0] target_next;

  assign target_next = ((limit - tail) & wrap_mask) >= ((segment_end - tail) & wrap_mask) ? segment_end : limit;

  always_ff @(posedge clk) begin
    target <= target_next;
    target_ok <= target_next != tail && tail_segment_free && quiet;
  end

  // Move the tail once every read and gather member that started before the
  // decision has its data. Stage values trail the tail by three cycles, so
  // the state machine waits four after each move.
  typedef enum logic [1:0] {
    TAIL_SETTLE,
    TAIL_READY,
    TAIL_WAIT
  } tail_state_t;

  tail_state_t tail_state;
  logic [1:0] settle;
  logic [PW-1:0] tail_target;
  logic [7:0] reads_mark;
  logic [7:0] gathers_mark;
  logic reads_reached;
  logic gathers_reached;
  logic reads_done;
  logic gathers_done;
  logic drained;

  // The counters wrap, and fewer than 128 are ever in flight, so an end count
  // reads as at or past its mark from the cycle it reaches it. Hold each
  // counter's result once reached: while the other waits, this one can run
  // 128 or more past its mark and would read as behind it again.
  assign reads_reached = 8'(reads_ended - reads_mark) < 8'd128;
  assign gathers_reached = 8'(gathers_ended - gathers_mark) < 8'd128;
  assign drained = (reads_done || reads_reached) && (gathers_done || gathers_reached);

  always_ff @(posedge clk) begin
    if (rst || log_reset) begin
      tail <= '0;
      tail_state <= TAIL_SETTLE;
      settle <= '0;
    end else begin
      case (tail_state)
        TAIL_SETTLE: begin
          settle <= settle + 1'b1;
          if (settle == 2'd3) begin
            tail_state <= TAIL_READY;
          end
        end
        TAIL_READY: begin
          if (target_ok) begin
            tail_state <= TAIL_WAIT;
          end
        end
        default: begin
          if (drained) begin
            tail <= tail_target;
            tail_state <= TAIL_SETTLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (tail_state == TAIL_READY) begin
      tail_target <= target;
      reads_mark <= reads_started;
      gathers_mark <= gathers_started;
    end
  end

  // Remember each counter that has reached its mark during the wait
  always_ff @(posedge clk) begin
    if (rst || log_reset || tail_state != TAIL_WAIT) begin
      reads_done <= 1'b0;
      gathers_done <= 1'b0;
    end else begin
      reads_done <= reads_done || reads_reached;
      gathers_done <= gathers_done || gathers_reached;
    end
  end

  // Raise pressure at three quarters of the ring
  always_ff @(posedge clk) begin
    if (rst) begin
      pressure <= 1'b0;
    end else begin
      pressure <= ((head - tail) & wrap_mask) >= pressure_level;
    end
  end

endmodule
