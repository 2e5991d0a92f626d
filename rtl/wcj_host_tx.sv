// Host response queue and formatter

module wcj_host_tx
  import wcj_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic push,
  input  logic [3:0] push_opcode,
  input  logic [15:0] push_tag,
  input  logic [3:0] push_status,
  input  logic push_write,
  input  logic push_read,
  input  logic push_cfg,
  input  logic [1:0] push_banks,
  input  logic [7:0] push_addr,
  input  logic [63:0] push_value,
  output logic rsp_room,
  output logic cfg_room,
  output logic cfg_pending,

  output logic cfg_valid,
  output logic cfg_write,
  output logic [7:0] cfg_addr,
  output logic [63:0] cfg_value,
  input  logic [3:0] cfg_status,
  input  logic [63:0] cfg_data,

  input  logic write_durable,
  input  logic [1:0] insert_done,
  input  logic fatal,

  input  logic coverage_valid,
  output logic coverage_ready,
  input  logic [7:0] coverage,
  input  logic data_valid,
  output logic data_ready,
  input  logic [BEAT_W-1:0] data,

  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [BEAT_W-1:0] rsp_data,
  output logic rsp_last,

  output logic sent_valid,
  output logic [3:0] sent_opcode,
  output logic [3:0] sent_status,

  output logic quiet
);

  localparam int ENTRIES = 32;
  localparam int INDEX_W = $clog2(ENTRIES);
  localparam int CFG_ENTRIES = 4;

  typedef enum logic [1:0] {
    KIND_DONE,
    KIND_CFG,
    KIND_WRITE,
    KIND_READ
  } kind_t;

  typedef struct packed {
    kind_t kind;
    logic [3:0] opcode;
    logic [15:0] tag;
    logic [3:0] status;
    logic [1:0] banks;
  } entry_t;

  // Queue one entry per command in command order
  entry_t queue [ENTRIES];
  logic [INDEX_W:0] queue_tail;
  logic [INDEX_W:0] queue_head;
  logic [INDEX_W:0] queue_used;
  entry_t entry_in;
  entry_t entry;
  logic queue_valid;
  logic pop;

  always_comb begin
    entry_in.kind = push_write ? KIND_WRITE : (push_read ? KIND_READ : (push_cfg ? KIND_CFG : KIND_DONE));
    entry_in.opcode = push_opcode;
    entry_in.tag = push_tag;
    entry_in.status = push_status;
    entry_in.banks = push_banks;
  end

  assign queue_used = queue_tail - queue_head;
  assign queue_valid = queue_used != '0;
  assign entry = queue[queue_head[INDEX_W-1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_tail <= '0;
      queue_head <= '0;
      rsp_room <= 1'b0;
    end else begin
      queue_tail <= queue_tail + (INDEX_W+1)'(push);
      queue_head <= queue_head + (INDEX_W+1)'(pop);
      // Leave room for the three decisions that the count trails
      rsp_room <= queue_used <= (INDEX_W+1)'(ENTRIES - 3);
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(push && queue_used == (INDEX_W+1)'(ENTRIES)));

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_tail[INDEX_W-1:0]] <= entry_in;
    end
  end

  // Configuration accesses run when their response leaves, so that they see
  // every command ahead of them. Dispatch holds later commands while a CFG_WR
  // waits here, and for a few cycles after it, which covers the allocation
  // stages that read the configuration.
  localparam int CFG_SETTLE = 4;

  logic cfg_entry_valid;
  logic [2:0] cfg_count;
  logic cfg_pop;
  logic [2:0] cfg_writes;
  logic [CFG_SETTLE-1:0] cfg_settle;

  wcj_fifo #(
    .WIDTH(73),
    .DEPTH(CFG_ENTRIES)
  ) u_cfg (
    .clk(clk),
    .rst(rst),
    .push(push && push_cfg),
    .push_data({push_opcode == OP_CFG_WR, push_addr, push_value}),
    .full(),
    .pop(cfg_pop),
    .out_valid(cfg_entry_valid),
    .out_data({cfg_write, cfg_addr, cfg_value}),
    .count(cfg_count)
  );

  // Leave room for the two decisions that the count trails
  assign cfg_room = cfg_count <= 3'(CFG_ENTRIES - 2);
  assign cfg_pop = pop && entry.kind == KIND_CFG;
  assign cfg_valid = cfg_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_writes <= '0;
      cfg_settle <= '0;
      cfg_pending <= 1'b0;
    end else begin
      cfg_writes <= cfg_writes + 3'(push && push_cfg && push_opcode == OP_CFG_WR) - 3'(cfg_pop && cfg_write);
      cfg_settle <= {cfg_settle[CFG_SETTLE-2:0], cfg_pop && cfg_write};
      cfg_pending <= cfg_writes != '0 || cfg_settle != '0 || (push && push_cfg && push_opcode == OP_CFG_WR);
    end
  end

  // Count completions that write responses wait for
  logic [INDEX_W:0] durable_credit;
  logic [1:0][INDEX_W:0] insert_credit;
  logic write_ready;
  logic write_pop;

  assign write_ready = durable_credit != '0
                    && (!entry.banks[0] || insert_credit[0] != '0)
                    && (!entry.banks[1] || insert_credit[1] != '0);
  assign write_pop = pop && entry.kind == KIND_WRITE && !fatal;

  always_ff @(posedge clk) begin
    if (rst) begin
      durable_credit <= '0;
      insert_credit <= '0;
    end else begin
      durable_credit <= durable_credit + (INDEX_W+1)'(write_durable) - (INDEX_W+1)'(write_pop);
      for (int b = 0; b < 2; b++) begin
        insert_credit[b] <= insert_credit[b] + (INDEX_W+1)'(insert_done[b]) - (INDEX_W+1)'(write_pop && entry.banks[b]);
      end
    end
  end

  // Hold a configuration access for two cycles after any response leaves,
  // until the counters have taken that response
  logic [1:0] recent_pops;

  always_ff @(posedge clk) begin
    if (rst) begin
      recent_pops <= '0;
    end else begin
      recent_pops <= {recent_pops[0], pop};
    end
  end

  // Send the header of the entry at the head, then the read data behind it.
  // Once fatal, every entry is answered FATAL at once, apart from the
  // malformed ones. A read whose data has started still finishes, and what
  // the read engine returns later is dropped.
  logic out_ready;
  logic streaming;
  logic [7:0] beats_left;
  logic header_ready;
  logic [3:0] header_status;
  logic [7:0] header_coverage;
  logic [63:0] header_data;
  logic [7:0] header_beats;
  logic sink;
  logic out_valid;
  logic [BEAT_W-1:0] out_data;
  logic out_last;

  always_comb begin
    header_ready = 1'b0;
    header_status = entry.status;
    header_coverage = 8'd0;
    header_data = 64'd0;
    header_beats = 8'd0;
    case (entry.kind)
      KIND_CFG: begin
        header_ready = cfg_entry_valid && recent_pops == '0;
        header_status = cfg_status;
        header_data = cfg_data;
      end
      KIND_WRITE: begin
        header_ready = fatal || write_ready;
      end
      KIND_READ: begin
        header_ready = fatal || coverage_valid;
        header_coverage = fatal ? 8'd0 : coverage;
        header_beats = fatal ? 8'd0 : {4'($countones(coverage)), 4'd0};
      end
      default: begin
        header_ready = 1'b1;
      end
    endcase
    if (fatal && entry.status != ST_BAD_REQUEST && entry.status != ST_FRAMING) begin
      header_status = ST_FATAL;
    end
  end

  assign pop = !streaming && queue_valid && header_ready && out_ready;
  assign sink = fatal && !streaming;
  assign coverage_ready = sink || (pop && entry.kind == KIND_READ);
  assign data_ready = sink || (streaming && out_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      streaming <= 1'b0;
      beats_left <= '0;
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= pop;
      if (pop && header_beats != 8'd0) begin
        streaming <= 1'b1;
        beats_left <= header_beats;
      end else if (streaming && data_valid && out_ready) begin
        beats_left <= beats_left - 1'b1;
        streaming <= beats_left != 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    sent_opcode <= entry.opcode;
    sent_status <= header_status;
  end

  always_comb begin
    if (streaming) begin
      out_valid = data_valid;
      out_data = data;
      out_last = beats_left == 8'd1;
    end else begin
      out_valid = pop;
      out_data = '0;
      out_data[255:192] = header_data;
      out_data[39:32] = header_coverage;
      out_data[31:16] = entry.tag;
      out_data[7:4] = entry.opcode;
      out_data[3:0] = header_status;
      out_last = header_beats == 8'd0;
    end
  end

  // Report no response queued, streaming or waiting at the port, and no CFG_WR still settling
  assign quiet = !queue_valid && !streaming && !rsp_valid && !cfg_pending;

  wcj_skid #(
    .WIDTH(BEAT_W + 1)
  ) u_skid (
    .clk(clk),
    .rst(rst),
    .in_valid(out_valid),
    .in_ready(out_ready),
    .in_data({out_last, out_data}),
    .out_valid(rsp_valid),
    .out_ready(rsp_ready),
    .out_data({rsp_last, rsp_data})
  );

endmodule
