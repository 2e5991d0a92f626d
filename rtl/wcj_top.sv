// Write-coalescing journal

module wcj_top
  import wcj_pkg::*;
#(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic clk,
  input  logic rst_n,

  input  logic host_cmd_valid,
  output logic host_cmd_ready,
  input  logic [255:0] host_cmd_data,
  input  logic host_cmd_last,

  output logic host_rsp_valid,
  input  logic host_rsp_ready,
  output logic [255:0] host_rsp_data,
  output logic host_rsp_last,

  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [39:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [255:0] axi_wdata,
  output logic axi_wlast,
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [1:0] axi_bresp,

  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [39:0] axi_araddr,
  output logic [7:0] axi_arlen,
  output logic axi_arid,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic axi_rlast,
  input  logic [1:0] axi_rresp,
  input  logic axi_rid,

  output logic be_valid,
  input  logic be_ready,
  output logic [255:0] be_data,
  output logic be_last,

  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);
  // Synchronise the core reset
  logic rst_sync_n;
  logic rst;

  wcj_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_sync_n(rst_sync_n)
  );

  // Hold the core reset one cycle past the synchroniser's release. The
  // synchroniser's output drives only this gate and the port gates, so the
  // wide reset fan-out stays off the port paths.
  logic rst_hold;

  always_ff @(posedge clk) begin
    rst_hold <= !rst_sync_n;
  end

  assign rst = rst_hold || !rst_sync_n;

  // Clear the index after reset, then open the ports
  typedef enum logic [1:0] {
    INIT_CLEAR,
    INIT_BUSY,
    INIT_WAIT,
    INIT_OPEN
  } init_state_t;

  init_state_t init_state;
  logic [1:0] clear_busy;
  logic clear_request;
  logic clear_start;
  logic ports_open;
  logic port_gate;
  logic cmd_gate;
  logic bist_hold;
  logic bist_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_state <= INIT_CLEAR;
      ports_open <= 1'b0;
    end else begin
      case (init_state)
        INIT_CLEAR: begin
          init_state <= INIT_BUSY;
        end
        INIT_BUSY: begin
          if (clear_busy != 2'b00) begin
            init_state <= INIT_WAIT;
          end
        end
        INIT_WAIT: begin
          if (clear_busy == 2'b00) begin
            init_state <= INIT_OPEN;
            ports_open <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign clear_start = init_state == INIT_CLEAR || clear_request;

  // Handshake outputs fall with rst_n itself, through the synchroniser's
  // asynchronous clear, and stay low until the index clear has finished
  assign port_gate = rst_sync_n && ports_open;
  assign cmd_gate = port_gate && !bist_hold;

  // Configuration
  logic enable;
  logic [ADDR_W-1:0] log_base;
  logic [4:0] log_size;
  logic [PTR_W-1:0] seg_mask;
  logic [PTR_W-1:0] age_limit;
  logic [15:0] run_hold;
  logic fatal;
  logic idle;
  logic log_reset;

  // Parse and dispatch commands
  logic rx_cmd_ready;
  logic [4:0] stage_room;
  logic stage_valid;
  logic [BEAT_W-1:0] stage_data;
  logic [3:0] alloc_count;
  logic alloc_ok;
  logic [PTR_W:0] alloc_end;
  logic [PTR_W-1:0] alloc_pos;
  logic log_wait;
  logic [1:0] bank_req_valid;
  logic [1:0] bank_req_ready;
  bank_req_t [1:0] bank_req;
  logic rsp_room;
  logic cfg_room;
  logic cfg_pending;
  logic write_room;
  logic read_room;
  logic dispatch_valid;
  logic [3:0] dispatch_opcode;
  logic [15:0] dispatch_tag;
  logic [3:0] dispatch_status;
  logic dispatch_write;
  logic dispatch_read;
  logic dispatch_cfg;
  logic dispatch_cfg_write;
  logic [7:0] dispatch_cfg_addr;
  logic [63:0] dispatch_cfg_value;
  logic [1:0] dispatch_banks;
  logic [LBA_W-1:0] dispatch_lba;
  logic [3:0] dispatch_count;
  logic [PTR_W-1:0] dispatch_pos;
  logic [PTR_W:0] dispatch_end;
  logic commit_write;
  logic [1:0] commit_banks;
  logic commit_fresh;
  logic rx_quiet;

  wcj_host_rx u_host_rx (
    .clk(clk),
    .rst(rst),
    .cmd_valid(host_cmd_valid && cmd_gate),
    .cmd_ready(rx_cmd_ready),
    .cmd_data(host_cmd_data),
    .cmd_last(host_cmd_last),
    .enable(enable),
    .fatal(fatal),
    .stage_room(stage_room),
    .stage_valid(stage_valid),
    .stage_data(stage_data),
    .alloc_count(alloc_count),
    .alloc_ok(alloc_ok),
    .alloc_end(alloc_end),
    .alloc_pos(alloc_pos),
    .log_wait(log_wait),
    .bank_req_valid(bank_req_valid),
    .bank_req_ready(bank_req_ready),
    .bank_req(bank_req),
    .rsp_room(rsp_room),
    .cfg_room(cfg_room),
    .cfg_pending(cfg_pending),
    .write_room(write_room),
    .read_room(read_room),
    .dispatch_valid(dispatch_valid),
    .dispatch_opcode(dispatch_opcode),
    .dispatch_tag(dispatch_tag),
    .dispatch_status(dispatch_status),
    .dispatch_write(dispatch_write),
    .dispatch_read(dispatch_read),
    .dispatch_cfg(dispatch_cfg),
    .dispatch_cfg_write(dispatch_cfg_write),
    .dispatch_cfg_addr(dispatch_cfg_addr),
    .dispatch_cfg_value(dispatch_cfg_value),
    .dispatch_banks(dispatch_banks),
    .dispatch_lba(dispatch_lba),
    .dispatch_count(dispatch_count),
    .dispatch_pos(dispatch_pos),
    .dispatch_end(dispatch_end),
    .commit_write(commit_write),
    .commit_banks(commit_banks),
    .commit_fresh(commit_fresh),
    .quiet(rx_quiet)
  );

  assign host_cmd_ready = rx_cmd_ready && cmd_gate;

  // Append writes to the log
  logic aw_valid;
  logic w_valid;
  logic b_ready;
  logic [PTR_W:0] durable;
  logic write_durable;
  logic b_error;
  logic write_busy;
  bist_t bist;
  logic [3:0] stage_bist_fail;

  wcj_append u_append (
    .clk(clk),
    .rst(rst),
    .log_page(log_base[ADDR_W-1:12]),
    .log_reset(log_reset),
    .stage_valid(stage_valid),
    .stage_data(stage_data),
    .stage_room(stage_room),
    .cmd_valid(dispatch_valid),
    .cmd_write(dispatch_write),
    .cmd_pos(dispatch_pos),
    .cmd_end(dispatch_end),
    .cmd_count(dispatch_count),
    .write_room(write_room),
    .aw_valid(aw_valid),
    .aw_ready(axi_awready && port_gate),
    .aw_addr(axi_awaddr),
    .aw_len(axi_awlen),
    .w_valid(w_valid),
    .w_ready(axi_wready && port_gate),
    .w_data(axi_wdata),
    .w_last(axi_wlast),
    .b_valid(axi_bvalid && port_gate),
    .b_ready(b_ready),
    .b_resp(axi_bresp),
    .durable(durable),
    .write_durable(write_durable),
    .b_error(b_error),
    .outstanding(write_busy),
    .bist(bist),
    .bist_fail(stage_bist_fail)
  );

  assign axi_awvalid = aw_valid && port_gate;
  assign axi_wvalid = w_valid && port_gate;
  assign axi_bready = b_ready && port_gate;

  // Index banks
  logic [1:0] insert_done;
  logic [1:0] lookup_valid;
  bank_rsp_t [1:0] lookup_rsp;
  logic [1:0] retire_valid;
  logic [1:0] retire_ready;
  retire_t [1:0] retire;
  logic [1:0] retire_done;
  retire_t [1:0] retire_done_info;
  logic [1:0] scan_valid;
  logic [1:0] scan_ready;
  logic [1:0][SET_W-1:0] scan_set;
  logic [1:0] scan_rsp_valid;
  bank_rsp_t [1:0] scan_rsp;
  logic [1:0] force_valid;
  logic [1:0][SET_W-1:0] force_set;
  logic [1:0] change_valid;
  change_t [1:0] change;
  logic [1:0] delta_valid;
  live_delta_t [1:0][WAYS-1:0] delta;
  logic [1:0][WAYS-1:0] bank_bist_fail;

  wcj_index_bank #(
    .BANK(1'b0)
  ) u_bank0 (
    .clk(clk),
    .rst(rst),
    .seg_mask(seg_mask),
    .clear_start(clear_start),
    .clear_busy(clear_busy[0]),
    .req_valid(bank_req_valid[0]),
    .req_ready(bank_req_ready[0]),
    .req(bank_req[0]),
    .insert_done(insert_done[0]),
    .lookup_valid(lookup_valid[0]),
    .lookup_rsp(lookup_rsp[0]),
    .retire_valid(retire_valid[0]),
    .retire_ready(retire_ready[0]),
    .retire(retire[0]),
    .retire_done(retire_done[0]),
    .retire_done_info(retire_done_info[0]),
    .scan_valid(scan_valid[0]),
    .scan_ready(scan_ready[0]),
    .scan_set(scan_set[0]),
    .scan_rsp_valid(scan_rsp_valid[0]),
    .scan_rsp(scan_rsp[0]),
    .force_valid(force_valid[0]),
    .force_set(force_set[0]),
    .change_valid(change_valid[0]),
    .change(change[0]),
    .delta_valid(delta_valid[0]),
    .delta(delta[0]),
    .bist_hold(bist_hold),
    .bist(bist),
    .bist_fail(bank_bist_fail[0])
  );

  wcj_index_bank #(
    .BANK(1'b1)
  ) u_bank1 (
    .clk(clk),
    .rst(rst),
    .seg_mask(seg_mask),
    .clear_start(clear_start),
    .clear_busy(clear_busy[1]),
    .req_valid(bank_req_valid[1]),
    .req_ready(bank_req_ready[1]),
    .req(bank_req[1]),
    .insert_done(insert_done[1]),
    .lookup_valid(lookup_valid[1]),
    .lookup_rsp(lookup_rsp[1]),
    .retire_valid(retire_valid[1]),
    .retire_ready(retire_ready[1]),
    .retire(retire[1]),
    .retire_done(retire_done[1]),
    .retire_done_info(retire_done_info[1]),
    .scan_valid(scan_valid[1]),
    .scan_ready(scan_ready[1]),
    .scan_set(scan_set[1]),
    .scan_rsp_valid(scan_rsp_valid[1]),
    .scan_rsp(scan_rsp[1]),
    .force_valid(force_valid[1]),
    .force_set(force_set[1]),
    .change_valid(change_valid[1]),
    .change(change[1]),
    .delta_valid(delta_valid[1]),
    .delta(delta[1]),
    .bist_hold(bist_hold),
    .bist(bist),
    .bist_fail(bank_bist_fail[1])
  );

  // Serve reads
  logic [1:0] arb_req_valid;
  logic [1:0] arb_req_ready;
  logic [1:0][ADDR_W-1:0] arb_req_addr;
  logic [1:0] r_valid;
  logic [BEAT_W-1:0] r_data;
  logic r_last;
  logic r_error;
  logic read_busy;
  logic [PTR_W:0] head;
  logic [PTR_W:0] tail;
  logic coverage_valid;
  logic coverage_ready;
  logic [7:0] coverage;
  logic data_valid;
  logic data_ready;
  logic [BEAT_W-1:0] data;
  logic read_end;
  logic signed [3:0] reads_ahead;
  logic read_complete;
  logic [1:0] assembly_bist_fail;

  wcj_read u_read (
    .clk(clk),
    .rst(rst),
    .log_page(log_base[ADDR_W-1:12]),
    .log_size(log_size),
    .head(head),
    .durable(durable),
    .cmd_valid(dispatch_read),
    .cmd_lba(dispatch_lba),
    .cmd_count(dispatch_count),
    .cmd_banks(dispatch_banks),
    .read_room(read_room),
    .lookup_valid(lookup_valid),
    .lookup_rsp(lookup_rsp),
    .ar_valid(arb_req_valid[0]),
    .ar_ready(arb_req_ready[0]),
    .ar_addr(arb_req_addr[0]),
    .r_valid(r_valid[0]),
    .r_data(r_data),
    .r_last(r_last),
    .coverage_valid(coverage_valid),
    .coverage_ready(coverage_ready && read_complete),
    .coverage(coverage),
    .data_valid(data_valid),
    .data_ready(data_ready),
    .data(data),
    .read_end(read_end),
    .bist(bist),
    .bist_fail(assembly_bist_fail)
  );

  // Hold a READ's coverage back from the response until all its data has
  // arrived. An AXI4 read error makes the journal fatal before then, so the
  // READ is answered FATAL and an OK header is never followed by bad data.
  // Reads end and give their coverage in dispatch order, so the head's read
  // has ended when more reads have ended than given their coverage. A READ
  // without covered sectors has no data and is not held.
  assign read_complete = reads_ahead > 4'sd0 || coverage == 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_ahead <= '0;
    end else begin
      reads_ahead <= reads_ahead + 4'(read_end) - 4'(coverage_valid && coverage_ready && read_complete);
    end
  end

  // Configuration registers
  logic cfg_valid;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [63:0] cfg_value;
  logic [3:0] cfg_status;
  logic [63:0] cfg_data;
  logic sent_valid;
  logic [3:0] sent_opcode;
  logic [3:0] sent_status;
  logic run_sent;
  logic sector_sent;
  logic forced;
  logic index_empty;
  logic window_empty;
  logic gather_empty;

  wcj_config u_config (
    .clk(clk),
    .rst(rst),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_value(cfg_value),
    .cfg_status(cfg_status),
    .cfg_data(cfg_data),
    .accepted_rw(dispatch_valid && (dispatch_opcode == OP_READ || dispatch_opcode == OP_WRITE)),
    .sent_valid(sent_valid),
    .sent_opcode(sent_opcode),
    .sent_status(sent_status),
    .run_sent(run_sent),
    .sector_sent(sector_sent),
    .forced(forced),
    .fatal_set(b_error || r_error),
    .index_empty(index_empty),
    .window_empty(window_empty),
    .gather_empty(gather_empty),
    .axi_busy(write_busy || read_busy),
    .head(head),
    .tail(tail),
    .durable(durable),
    .bist_busy(bist_busy),
    .log_wait(log_wait),
    .enable(enable),
    .log_base(log_base),
    .log_size(log_size),
    .seg_mask(seg_mask),
    .age_limit(age_limit),
    .run_hold(run_hold),
    .fatal(fatal),
    .idle(idle),
    .log_reset(log_reset)
  );

  // Send responses
  logic rsp_valid;
  logic tx_quiet;

  wcj_host_tx u_host_tx (
    .clk(clk),
    .rst(rst),
    .push(dispatch_valid),
    .push_opcode(dispatch_opcode),
    .push_tag(dispatch_tag),
    .push_status(dispatch_status),
    .push_write(dispatch_write),
    .push_read(dispatch_read),
    .push_cfg(dispatch_cfg),
    .push_banks(dispatch_banks),
    .push_addr(dispatch_cfg_addr),
    .push_value(dispatch_cfg_value),
    .rsp_room(rsp_room),
    .cfg_room(cfg_room),
    .cfg_pending(cfg_pending),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_value(cfg_value),
    .cfg_status(cfg_status),
    .cfg_data(cfg_data),
    .write_durable(write_durable),
    .insert_done(insert_done),
    .fatal(fatal),
    .coverage_valid(coverage_valid && read_complete),
    .coverage_ready(coverage_ready),
    .coverage(coverage),
    .data_valid(data_valid),
    .data_ready(data_ready),
    .data(data),
    .rsp_valid(rsp_valid),
    .rsp_ready(host_rsp_ready && port_gate),
    .rsp_data(host_rsp_data),
    .rsp_last(host_rsp_last),
    .sent_valid(sent_valid),
    .sent_opcode(sent_opcode),
    .sent_status(sent_status),
    .quiet(tx_quiet)
  );

  assign host_rsp_valid = rsp_valid && port_gate;

  // Track log space
  logic pressure;
  logic gather_start;
  logic gather_end;

  wcj_log_space u_log_space (
    .clk(clk),
    .rst(rst),
    .log_size(log_size),
    .log_reset(log_reset),
    .alloc_count(alloc_count),
    .alloc_ok(alloc_ok),
    .alloc_end(alloc_end),
    .alloc_pos(alloc_pos),
    .alloc_push(dispatch_write),
    .push_end(dispatch_end),
    .push_banks(dispatch_banks),
    .insert_done(insert_done),
    .delta_valid(delta_valid),
    .delta(delta),
    .durable(durable),
    .read_start(dispatch_read),
    .read_end(read_end),
    .gather_start(gather_start),
    .gather_end(gather_end),
    .head(head),
    .tail(tail),
    .pressure(pressure),
    .index_empty(index_empty)
  );

  // Destage aged extents
  logic offer_valid;
  logic offer_ready;
  extent_t offer;
  logic offer_force;
  extent_t held_query;
  logic held_by_gather;
  logic member_valid;
  logic member_ready;
  member_t member;
  logic be_valid_raw;
  logic [7:0] gather_bist_fail;

  wcj_age_scan u_age_scan (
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
    .DEPTH(WINDOW_DEPTH)
  ) u_window (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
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
    .empty(window_empty),
    .forced_new(forced)
  );

  wcj_gather u_gather (
    .clk(clk),
    .rst(rst),
    .log_base(log_base),
    .log_size(log_size),
    .head(head),
    .durable(durable),
    .member_valid(member_valid),
    .member_ready(member_ready),
    .member(member),
    .held_query(held_query),
    .held_by_gather(held_by_gather),
    .change_valid(change_valid),
    .change(change),
    .ar_valid(arb_req_valid[1]),
    .ar_ready(arb_req_ready[1]),
    .ar_addr(arb_req_addr[1]),
    .r_valid(r_valid[1]),
    .r_data(r_data),
    .r_last(r_last),
    .be_valid(be_valid_raw),
    .be_ready(be_ready && port_gate),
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
    .empty(gather_empty),
    .bist(bist),
    .bist_fail(gather_bist_fail)
  );

  assign be_valid = be_valid_raw && port_gate;

  // Arbitrate the AXI4 read port
  logic arvalid_raw;
  logic rready_raw;

  wcj_axi_read_arb u_axi_read_arb (
    .clk(clk),
    .rst(rst),
    .req_valid(arb_req_valid),
    .req_ready(arb_req_ready),
    .req_addr(arb_req_addr),
    .axi_arvalid(arvalid_raw),
    .axi_arready(axi_arready && port_gate),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arid(axi_arid),
    .axi_rvalid(axi_rvalid && port_gate),
    .axi_rready(rready_raw),
    .axi_rdata(axi_rdata),
    .axi_rlast(axi_rlast),
    .axi_rresp(axi_rresp),
    .axi_rid(axi_rid),
    .r_valid(r_valid),
    .r_data(r_data),
    .r_last(r_last),
    .r_error(r_error),
    .outstanding(read_busy)
  );

  assign axi_arvalid = arvalid_raw && port_gate;
  assign axi_rready = rready_raw && port_gate;

  // Test access port and memory BIST
  wcj_test u_test (
    .clk(clk),
    .rst(rst),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .start_allowed(!enable && idle && ports_open && rx_quiet && tx_quiet),
    .bist(bist),
    .bist_fail({gather_bist_fail, assembly_bist_fail, bank_bist_fail[1], bank_bist_fail[0], stage_bist_fail}),
    .clear_request(clear_request),
    .clear_busy(clear_busy != 2'b00),
    .bist_hold(bist_hold),
    .bist_busy(bist_busy)
  );

  // Tie scan_out, since the chains are stitched after synthesis
  assign scan_out = 16'd0;

  // Index commit latency. A write meets no contention when, in the cycle
  // after its last beat is accepted, that beat has reached the parser with
  // nothing queued ahead of it, the write is good, log space is available,
  // the response and write queues have room, no CFG_WR waits to take effect,
  // the request register of every bank that it inserts into is free or holds
  // a lookup being taken, and those banks have no insert or retire in flight
  // and take none in that cycle. Its last insert must then be written back
  // within 8 cycles of the last beat, unless the bucket is full and a forced
  // destage is asked for. The parser ends a two-bank write only when both
  // banks have room, so each bank's timer starts only when both are free.
  logic last_accepted;
  logic [1:0][2:0] bank_busy;
  logic [1:0][2:0] commit_timer;
  logic [1:0] bank_free;
  logic uncontended;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_accepted <= 1'b0;
    end else begin
      last_accepted <= host_cmd_valid && host_cmd_ready && host_cmd_last;
    end
  end

  assign uncontended = last_accepted && commit_fresh && commit_write && alloc_ok && rsp_room && write_room
                    && !(dispatch_valid && dispatch_cfg_write) && !cfg_pending;

  for (genvar b = 0; b < 2; b++) begin : g_commit
    logic taking;
    logic start;
    logic stop;

    assign taking = (bank_req_valid[b] && bank_req_ready[b] && !bank_req[b].lookup) || (retire_valid[b] && retire_ready[b]);
    assign bank_free[b] = (!bank_req_valid[b] || bank_req_ready[b]) && bank_busy[b] == 3'd0 && !taking;
    assign start = uncontended && commit_banks[b] && (bank_free | ~commit_banks) == 2'b11;
    assign stop = insert_done[b] || force_valid[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_busy[b] <= '0;
        commit_timer[b] <= '0;
      end else begin
        bank_busy[b] <= bank_busy[b]
                      + 3'(bank_req_valid[b] && bank_req_ready[b] && !bank_req[b].lookup)
                      + 3'(retire_valid[b] && retire_ready[b])
                      - 3'(insert_done[b])
                      - 3'(retire_done[b]);
        if (start) begin
          commit_timer[b] <= 3'd7;
        end else if (stop) begin
          commit_timer[b] <= 3'd0;
        end else if (commit_timer[b] != 3'd0) begin
          commit_timer[b] <= commit_timer[b] - 1'b1;
        end
      end
    end

    assert property (@(posedge clk) disable iff (rst) !(commit_timer[b] == 3'd1 && !stop));
  end

  // Retire wait. Lookups and inserts take a bank ahead of its retires, but at
  // most four READs are in flight, so a waiting retire is taken within 32
  // cycles.
  for (genvar b = 0; b < 2; b++) begin : g_retire_wait
    logic [5:0] waited;

    always_ff @(posedge clk) begin
      if (rst || !retire_valid[b] || retire_ready[b]) begin
        waited <= '0;
      end else begin
        waited <= waited + 1'b1;
      end
    end

    assert property (@(posedge clk) disable iff (rst) waited <= 6'd32);
  end

endmodule
