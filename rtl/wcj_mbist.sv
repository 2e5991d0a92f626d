// March C- controller

module wcj_mbist
  import wcj_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic run,
  input  logic start_allowed,

  output bist_t bist,
  input  logic [21:0] bist_fail,

  output logic clear_request,
  input  logic clear_busy,
  output logic bist_hold,
  output logic bist_busy,
  output logic done,
  output logic fail,
  output logic refused
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    MARCH,
    DRAIN,
    CLEAR_WAIT,
    CLEAR_RUN
  } state_t;

  state_t state;
  logic run_sync;
  logic run_last;
  logic run_rise;
  logic [2:0] element;
  logic [7:0] address;
  logic second;
  logic [2:0] drain_count;
  logic single;
  logic down;
  logic last_address;
  logic op_write;
  logic op_pattern;
  logic op_done;
  logic sel_q;
  logic req_q;
  logic write_q;
  logic [7:0] addr_q;
  logic pattern_q;
  logic check_q;
  logic clear_q;
  logic clear_late;

  // Bring the run bit over from tck
  wcj_sync u_run_sync (
    .clk(clk),
    .d(run),
    .q(run_sync)
  );

  // Detect a start command. The last value follows the run bit through a
  // core reset too, so that a run bit held across the reset is no new rise.
  always_ff @(posedge clk) begin
    run_last <= run_sync;
  end

  assign run_rise = run_sync && !run_last;

  // Decode the operation of the March element: w0; up r0,w1; up r1,w0;
  // down r0,w1; down r1,w0; r0
  assign single = element == 3'd0 || element == 3'd5;
  assign down = element == 3'd3 || element == 3'd4;
  assign last_address = address == (down ? 8'd0 : 8'd255);
  assign op_write = single ? element == 3'd0 : second;
  assign op_pattern = element[0] ? op_write : element != 3'd0 && !op_write;
  assign op_done = single || second;

  // Sequence the March, then the index clear. A start that passes its first
  // check closes the command port for one cycle and is checked again, because
  // a beat taken on the first check's edge is not yet seen by it.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      bist_hold <= 1'b0;
      bist_busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      refused <= 1'b0;
      clear_request <= 1'b0;
      sel_q <= 1'b0;
      req_q <= 1'b0;
      check_q <= 1'b0;
      clear_q <= 1'b0;
      clear_late <= 1'b0;
    end else begin
      clear_q <= 1'b0;
      clear_late <= clear_q;
      clear_request <= 1'b0;

      // Clear fail two cycles after done, with the SRAM fail bits, so that
      // the TAP never sees an old done beside a new fail
      if (clear_late) begin
        fail <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (run_rise && start_allowed) begin
            state <= CHECK;
            bist_hold <= 1'b1;
          end else if (run_rise) begin
            refused <= 1'b1;
          end
        end
        CHECK: begin
          if (start_allowed) begin
            state <= MARCH;
            element <= 3'd0;
            address <= 8'd0;
            second <= 1'b0;
            bist_busy <= 1'b1;
            done <= 1'b0;
            refused <= 1'b0;
            sel_q <= 1'b1;
            clear_q <= 1'b1;
          end else begin
            state <= IDLE;
            bist_hold <= 1'b0;
            refused <= 1'b1;
          end
        end
        MARCH: begin
          if (!run_sync) begin
            state <= CLEAR_WAIT;
            clear_request <= 1'b1;
            sel_q <= 1'b0;
            req_q <= 1'b0;
            check_q <= 1'b0;
          end else begin
            req_q <= 1'b1;
            write_q <= op_write;
            addr_q <= address;
            pattern_q <= op_pattern;
            check_q <= !op_write;
            second <= !op_done;
            if (op_done && !last_address) begin
              address <= down ? address - 8'd1 : address + 8'd1;
            end else if (op_done && element == 3'd5) begin
              state <= DRAIN;
              drain_count <= 3'd0;
            end else if (op_done) begin
              element <= element + 3'd1;
              address <= element == 3'd2 || element == 3'd3 ? 8'd255 : 8'd0;
            end
          end
        end
        // Set fail two cycles ahead of done. Each crosses into tck on its
        // own synchroniser within one core period, so fail has landed
        // before any tck edge can see done.
        DRAIN: begin
          req_q <= 1'b0;
          check_q <= 1'b0;
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd5) begin
            fail <= |bist_fail;
          end
          if (drain_count == 3'd7) begin
            state <= CLEAR_WAIT;
            clear_request <= 1'b1;
            sel_q <= 1'b0;
            done <= 1'b1;
          end
        end
        CLEAR_WAIT: begin
          if (clear_busy) begin
            state <= CLEAR_RUN;
          end
        end
        // CLEAR_RUN
        default: begin
          if (!clear_busy) begin
            state <= IDLE;
            bist_hold <= 1'b0;
            bist_busy <= 1'b0;
          end
        end
      endcase
      if (run_rise && state != IDLE) begin
        refused <= 1'b1;
      end
    end
  end

  assign bist = '{
    sel: sel_q,
    req: req_q,
    write: write_q,
    addr: addr_q,
    pattern: pattern_q,
    check: check_q,
    clear: clear_q
  };

  // Result held while done is set
  assert property (@(posedge clk) disable iff (rst) done |-> $stable(fail));
  assert property (@(posedge clk) disable iff (rst) done |-> $stable(bist_fail));

endmodule
