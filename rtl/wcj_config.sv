// Configuration registers and counters

module wcj_config
  import wcj_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [7:0] cfg_addr,
  input  logic [63:0] cfg_value,
  output logic [3:0] cfg_status,
  output logic [63:0] cfg_data,

  input  logic accepted_rw,
  input  logic sent_valid,
  input  logic [3:0] sent_opcode,
  input  logic [3:0] sent_status,
  input  logic run_sent,
  input  logic sector_sent,
  input  logic forced,
  input  logic fatal_set,

  input  logic index_empty,
  input  logic window_empty,
  input  logic gather_empty,
  input  logic axi_busy,
  input  logic [PTR_W:0] head,
  input  logic [PTR_W:0] tail,
  input  logic [PTR_W:0] durable,
  input  logic bist_busy,
  input  logic log_wait,

  output logic enable,
  output logic [ADDR_W-1:0] log_base,
  output logic [4:0] log_size,
  output logic [PTR_W-1:0] seg_mask,
  output logic [PTR_W-1:0] age_limit,
  output logic [15:0] run_hold,
  output logic fatal,
  output logic idle,
  output logic log_reset
);

  localparam logic [63:0] BLOCK_ID = 64'h0000_0000_5743_4A01;

  logic [27:0] base_page;
  logic log_full;
  logic [31:0] write_count;
  logic [31:0] read_count;
  logic [31:0] run_count;
  logic [31:0] destage_count;
  logic [31:0] forced_count;
  logic [31:0] error_count;

  assign log_base = {base_page, 12'd0};

  // Judge a configuration access in the stated order of checks
  logic writable;
  logic size_bad;
  logic layout;
  logic apply;

  assign writable = cfg_addr == REG_CTRL || cfg_addr == REG_LOG_BASE || cfg_addr == REG_LOG_SIZE
                 || cfg_addr == REG_AGE_LIMIT || cfg_addr == REG_RUN_HOLD;
  assign size_bad = cfg_addr == REG_LOG_SIZE && (cfg_value < 64'd9 || cfg_value > 64'd20);
  assign layout = cfg_addr == REG_LOG_BASE || cfg_addr == REG_LOG_SIZE;

  always_comb begin
    cfg_status = ST_OK;
    apply = 1'b0;
    if (fatal) begin
      cfg_status = ST_FATAL;
    end else if (cfg_write) begin
      if (!writable || size_bad) begin
        cfg_status = ST_BAD_REQUEST;
      end else if (layout && (enable || !idle)) begin
        cfg_status = ST_REFUSED;
      end else begin
        apply = cfg_valid;
      end
    end
  end

  // Select the value for CFG_RD
  always_comb begin
    cfg_data = 64'd0;
    if (!cfg_write) begin
      case (cfg_addr)
        REG_ID: cfg_data = BLOCK_ID;
        REG_CTRL: cfg_data = 64'(enable);
        REG_STATUS: cfg_data = 64'({log_full, bist_busy, fatal, idle});
        REG_LOG_BASE: cfg_data = 64'(log_base);
        REG_LOG_SIZE: cfg_data = 64'(log_size);
        REG_AGE_LIMIT: cfg_data = 64'(age_limit);
        REG_RUN_HOLD: cfg_data = 64'(run_hold);
        REG_HEAD: cfg_data = 64'(head);
        REG_TAIL: cfg_data = 64'(tail);
        REG_DURABLE: cfg_data = 64'(durable);
        REG_WRITE_COUNT: cfg_data = 64'(write_count);
        REG_READ_COUNT: cfg_data = 64'(read_count);
        REG_RUN_COUNT: cfg_data = 64'(run_count);
        REG_DESTAGE_COUNT: cfg_data = 64'(destage_count);
        REG_FORCED_COUNT: cfg_data = 64'(forced_count);
        REG_ERROR_COUNT: cfg_data = 64'(error_count);
        default: cfg_data = 64'd0;
      endcase
    end
  end

  // Write the writable registers
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      base_page <= '0;
      log_size <= 5'd20;
      age_limit <= PTR_W'(4096);
      run_hold <= 16'd1024;
      log_reset <= 1'b0;
    end else begin
      log_reset <= apply && layout;
      if (apply) begin
        case (cfg_addr)
          REG_CTRL: enable <= cfg_value[0];
          REG_LOG_BASE: base_page <= cfg_value[39:12];
          REG_LOG_SIZE: log_size <= cfg_value[4:0];
          REG_AGE_LIMIT: age_limit <= cfg_value[PTR_W-1:0];
          REG_RUN_HOLD: run_hold <= cfg_value[15:0];
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    seg_mask <= PTR_W'((21'(1) << (log_size - 5'd6)) - 1'b1);
  end

  // Count READ and WRITE commands accepted and not yet answered, since an
  // MBIST start must not race a lookup that is still queued
  logic answered_rw;
  logic [5:0] pending_rw;

  assign answered_rw = sent_valid && (sent_opcode == OP_READ || sent_opcode == OP_WRITE);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_rw <= '0;
    end else begin
      pending_rw <= pending_rw + 6'(accepted_rw) - 6'(answered_rw);
    end
  end

  // Keep the status bits
  always_ff @(posedge clk) begin
    if (rst) begin
      fatal <= 1'b0;
      idle <= 1'b0;
      log_full <= 1'b0;
    end else begin
      fatal <= fatal || fatal_set;
      idle <= index_empty && window_empty && gather_empty && !axi_busy && head == tail && tail == durable && pending_rw == '0;
      log_full <= log_wait;
    end
  end

  // Count responses as they leave
  logic sent_ok;
  logic sent_error;
  logic [2:0] destage_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      destage_event <= '0;
    end else begin
      destage_event <= {run_sent, sector_sent, forced};
    end
  end

  // Add the sectors of a run when its last beat is taken, as RUN_COUNT does
  logic [5:0] run_sectors;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_sectors <= '0;
    end else if (destage_event[2]) begin
      run_sectors <= '0;
    end else begin
      run_sectors <= run_sectors + 6'(destage_event[1]);
    end
  end

  assign sent_ok = sent_valid && sent_status == ST_OK;
  assign sent_error = sent_valid && sent_status != ST_OK;

  // Decode each response a cycle before it is counted
  logic write_sent;
  logic read_sent;
  logic error_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_sent <= 1'b0;
      read_sent <= 1'b0;
      error_sent <= 1'b0;
    end else begin
      write_sent <= sent_ok && sent_opcode == OP_WRITE;
      read_sent <= sent_ok && sent_opcode == OP_READ;
      error_sent <= sent_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= '0;
      read_count <= '0;
      run_count <= '0;
      destage_count <= '0;
      forced_count <= '0;
      error_count <= '0;
    end else begin
      write_count <= write_count + 32'(write_sent);
      read_count <= read_count + 32'(read_sent);
      run_count <= run_count + 32'(destage_event[2]);
      destage_count <= destage_count + (destage_event[2] ? 32'(run_sectors) + 32'(destage_event[1]) : 32'd0);
      forced_count <= forced_count + 32'(destage_event[0]);
      error_count <= error_count + 32'(error_sent);
    end
  end

endmodule
