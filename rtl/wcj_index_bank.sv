// Index bank

module wcj_index_bank
  import wcj_pkg::*;
#(
  parameter logic BANK = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic [PTR_W-1:0] seg_mask,

  input  logic clear_start,
  output logic clear_busy,

  input  logic req_valid,
  output logic req_ready,
  input  bank_req_t req,
  output logic insert_done,
  output logic lookup_valid,
  output bank_rsp_t lookup_rsp,

  input  logic retire_valid,
  output logic retire_ready,
  input  retire_t retire,
  output logic retire_done,
  output retire_t retire_done_info,

  input  logic scan_valid,
  output logic scan_ready,
  input  logic [SET_W-1:0] scan_set,
  output logic scan_rsp_valid,
  output bank_rsp_t scan_rsp,

  output logic force_valid,
  output logic [SET_W-1:0] force_set,

  output logic change_valid,
  output change_t change,
  output logic delta_valid,
  output live_delta_t [WAYS-1:0] delta,

  input  logic bist_hold,
  input  bist_t bist,
  output logic [WAYS-1:0] bist_fail
);

  localparam int QUEUE_DEPTH = 4;
  localparam int FORCE_TIMEOUT_W = 11;

  // operation on its way from the read to stage 1
  typedef struct packed {
    logic insert;
    logic lookup;
    logic retire;
    logic scan;
    logic [SET_W-1:0] set;
    logic [TAG_W-1:0] tag;
    logic [3:0] start;
    logic [3:0] len_m1;
    logic [PTR_W-1:0] ptr;
  } op_t;

  logic squash;
  logic stage1_write;
  logic [SET_W-1:0] stage1_set;
  logic result_valid;
  logic result_insert;
  logic result_retire;
  logic result_write;
  logic [SET_W-1:0] result_set;
  bucket_t result_bucket;

  logic op0_valid;
  logic op1_valid;
  logic op2_valid;
  logic op3_valid;
  op_t op0;
  op_t op1;
  op_t op2;
  op_t op3;

  // ordered request queue
  bank_req_t queue [QUEUE_DEPTH];
  logic [2:0] queue_head;
  logic [2:0] queue_issue;
  logic [2:0] queue_tail;
  logic [2:0] queue_head_next;
  logic [2:0] queue_tail_next;
  logic [2:0] queue_used_next;
  logic queue_push;
  logic queue_waiting;
  logic [1:0] queue_pops;
  bank_req_t ordered;

  assign queue_push = req_valid && req_ready;
  assign queue_waiting = queue_issue != queue_tail;
  assign ordered = queue_waiting ? queue[queue_issue[1:0]] : req;

  // clear
  logic [SET_W-1:0] clear_set;
  logic clear_last;

  assign clear_last = &clear_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy <= 1'b0;
      clear_set <= '0;
    end else begin
      clear_busy <= clear_start || (clear_busy && !clear_last);
      clear_set <= clear_busy ? clear_set + 1'b1 : '0;
    end
  end

  // slot control
  logic stalled;
  logic clearing;
  logic slot_open;
  logic ordered_issue;
  logic retire_issue;
  logic scan_issue;
  logic read_now;

  // Present no read one, three or five cycles after the read of an insert or
  // retire. Its write would meet the read, or stage 1 could not see its
  // result. Any cycle is open while no insert or retire is in flight. The
  // BIST hold closes the slots a cycle before the BIST takes the SRAMs, and
  // it is a plain register, so the scanner and the bank see one value.
  assign clearing = clear_start || clear_busy;
  assign slot_open = !(op1_valid && (op1.insert || op1.retire))
                  && !(op3_valid && (op3.insert || op3.retire))
                  && !result_valid
                  && !clearing
                  && !bist_hold;

  assign ordered_issue = slot_open && !stalled && (queue_waiting || queue_push);
  assign retire_ready = slot_open && !ordered_issue;
  assign retire_issue = retire_valid && retire_ready;
  assign scan_ready = slot_open && !ordered_issue && !retire_valid;
  assign scan_issue = scan_valid && scan_ready;
  assign read_now = ordered_issue || retire_issue || scan_issue;
  assign op0_valid = read_now;

  // Select the read. A scan carries the retire's extent, which it ignores.
  always_comb begin
    op0 = '0;
    if (ordered_issue) begin
      op0.insert = !ordered.lookup;
      op0.lookup = ordered.lookup;
      op0.set = ordered.set;
      op0.tag = ordered.tag;
      op0.start = ordered.start;
      op0.len_m1 = ordered.len_m1;
      op0.ptr = ordered.ptr;
    end else begin
      op0.retire = retire_issue;
      op0.scan = scan_issue;
      op0.set = retire_issue ? retire.set : scan_set;
      op0.tag = retire.tag;
      op0.start = retire.start;
      op0.len_m1 = retire.len_m1;
      op0.ptr = retire.ptr;
    end
  end

  // queue pointers
  assign queue_pops = 2'(result_write && result_insert) + 2'(op3_valid && op3.lookup && !squash);
  assign queue_head_next = queue_head + 3'(queue_pops);
  assign queue_tail_next = queue_tail + 3'(queue_push);
  assign queue_used_next = queue_tail_next - queue_head_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_issue <= '0;
      queue_tail <= '0;
      req_ready <= 1'b0;
    end else begin
      queue_head <= queue_head_next;
      queue_tail <= queue_tail_next;
      req_ready <= queue_used_next < 3'(QUEUE_DEPTH) && !clear_start && !(clear_busy && !clear_last);
      if (squash) begin
        queue_issue <= queue_head;
      end else if (ordered_issue) begin
        queue_issue <= queue_issue + 1'b1;
      end
    end
  end

  // Write the free tail slot in every cycle, so that the queue does not
  // wait for req_valid.
  always_ff @(posedge clk) begin
    if (req_ready) begin
      queue[queue_tail[1:0]] <= req;
    end
  end

  // Drop ordered requests behind an insert that found its bucket full on the
  // way to stage 1. They stay in the queue and are read again after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      op1_valid <= 1'b0;
      op2_valid <= 1'b0;
      op3_valid <= 1'b0;
    end else begin
      op1_valid <= op0_valid;
      op2_valid <= op1_valid && !(squash && (op1.insert || op1.lookup));
      op3_valid <= op2_valid && !(squash && (op2.insert || op2.lookup));
    end
  end

  always_ff @(posedge clk) begin
    op1 <= op0;
    op2 <= op1;
    op3 <= op2;
  end

  // Choose the forwarding source one cycle early, so that each select of
  // the 256-bit stage-1 multiplexer comes straight from a flop. The result
  // in stage 2 moves to the stage-2 register, and the stage-2 register to
  // the write register.
  logic write_valid;
  logic [SET_W-1:0] write_set;
  bucket_t write_bucket;
  logic stage2_match;
  logic write_match;
  logic forward_stage2;
  logic forward_write;
  logic forward_read;

  assign stage2_match = stage1_write && stage1_set == op2.set;
  assign write_match = result_write ? result_set == op2.set : write_valid && write_set == op2.set;

  always_ff @(posedge clk) begin
    forward_stage2 <= stage2_match;
    forward_write <= !stage2_match && write_match;
    forward_read <= !stage2_match && !write_match;
  end

  // write register
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else if (clearing) begin
      write_valid <= 1'b0;
    end else if (result_write) begin
      write_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (result_write) begin
      write_set <= result_set;
      write_bucket <= result_bucket;
    end
  end

  // stage-1 bucket
  bucket_t read_bucket;
  bucket_t stage1_bucket;

  assign stage1_bucket = ({$bits(bucket_t){forward_stage2}} & result_bucket)
                       | ({$bits(bucket_t){forward_write}} & write_bucket)
                       | ({$bits(bucket_t){forward_read}} & read_bucket);

  // lookup and scan responses
  assign lookup_valid = op3_valid && op3.lookup && !squash;
  assign lookup_rsp.set = op3.set;
  assign lookup_rsp.bucket = stage1_bucket;
  assign scan_rsp_valid = op3_valid && op3.scan;
  assign scan_rsp.set = op3.set;
  assign scan_rsp.bucket = stage1_bucket;

  // merge stages
  wcj_index_merge u_merge (
    .clk(clk),
    .rst(rst),
    .seg_mask(seg_mask),
    .op_valid(op3_valid && (op3.insert || op3.retire)),
    .op_insert(op3.insert),
    .op_retire(op3.retire),
    .op_set(op3.set),
    .op_tag(op3.tag),
    .op_start(op3.start),
    .op_len_m1(op3.len_m1),
    .op_ptr(op3.ptr),
    .op_bucket(stage1_bucket),
    .early_start(op2.start),
    .early_len_m1(op2.len_m1),
    .early_ptr(op2.ptr),
    .stage1_write(stage1_write),
    .stage1_set(stage1_set),
    .squash(squash),
    .result_valid(result_valid),
    .result_insert(result_insert),
    .result_retire(result_retire),
    .result_write(result_write),
    .result_set(result_set),
    .result_bucket(result_bucket),
    .result_retire_info(retire_done_info),
    .change(change),
    .delta(delta)
  );

  // write-back effects
  assign insert_done = result_write && result_insert;
  assign retire_done = result_valid && result_retire;
  assign change_valid = result_write;
  assign delta_valid = result_write;

  // Hold ordered requests after a full bucket until a retire to its set is
  // written back, and ask for the forced destage again every 2048 cycles.
  logic [FORCE_TIMEOUT_W-1:0] stall_cycles;
  logic stall_retry;
  logic stall_timeout;

  assign stall_retry = stalled && result_valid && result_retire && result_set == force_set;
  assign stall_timeout = stalled && &stall_cycles && !stall_retry;

  always_ff @(posedge clk) begin
    if (rst) begin
      stalled <= 1'b0;
      force_valid <= 1'b0;
      force_set <= '0;
      stall_cycles <= '0;
    end else begin
      stalled <= squash || (stalled && !stall_retry);
      force_valid <= squash || stall_timeout;
      if (squash) begin
        force_set <= result_set;
      end
      if (squash || !stalled) begin
        stall_cycles <= '0;
      end else begin
        stall_cycles <= stall_cycles + 1'b1;
      end
    end
  end

  // way SRAMs
  logic sram_req;
  logic sram_write;
  logic [SET_W-1:0] sram_addr;

  assign sram_req = read_now || result_write || clear_busy;
  assign sram_write = result_write || clear_busy;

  always_comb begin
    if (clear_busy) begin
      sram_addr = clear_set;
    end else if (result_write) begin
      sram_addr = result_set;
    end else begin
      sram_addr = op0.set;
    end
  end

  wcj_sram_256x64 u_way0 (
    .clk(clk),
    .rst(rst),
    .req(sram_req),
    .write(sram_write),
    .addr(sram_addr),
    .wdata(clear_busy ? 64'd0 : result_bucket[0]),
    .rdata(read_bucket[0]),
    .bist(bist),
    .bist_fail(bist_fail[0])
  );

  wcj_sram_256x64 u_way1 (
    .clk(clk),
    .rst(rst),
    .req(sram_req),
    .write(sram_write),
    .addr(sram_addr),
    .wdata(clear_busy ? 64'd0 : result_bucket[1]),
    .rdata(read_bucket[1]),
    .bist(bist),
    .bist_fail(bist_fail[1])
  );

  wcj_sram_256x64 u_way2 (
    .clk(clk),
    .rst(rst),
    .req(sram_req),
    .write(sram_write),
    .addr(sram_addr),
    .wdata(clear_busy ? 64'd0 : result_bucket[2]),
    .rdata(read_bucket[2]),
    .bist(bist),
    .bist_fail(bist_fail[2])
  );

  wcj_sram_256x64 u_way3 (
    .clk(clk),
    .rst(rst),
    .req(sram_req),
    .write(sram_write),
    .addr(sram_addr),
    .wdata(clear_busy ? 64'd0 : result_bucket[3]),
    .rdata(read_bucket[3]),
    .bist(bist),
    .bist_fail(bist_fail[3])
  );

endmodule
