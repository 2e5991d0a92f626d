// Journal types and sizes

package wcj_pkg;

  // sizes
  localparam int LBA_W = 36;
  localparam int PTR_W = 20;
  localparam int SEQ_W = 12;
  localparam int TAG_W = 23;
  localparam int SET_W = 8;
  localparam int WAYS = 4;
  localparam int SEGMENTS = 64;
  localparam int BEAT_W = 256;
  localparam int WORD_W = 512;
  localparam int ADDR_W = 40;
  localparam int CLEAR_CYCLES = 256;

  // command opcodes
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_CFG_WR = 4'd3;
  localparam logic [3:0] OP_CFG_RD = 4'd4;

  // response status codes
  localparam logic [3:0] ST_OK = 4'd0;
  localparam logic [3:0] ST_FRAMING = 4'd1;
  localparam logic [3:0] ST_BAD_REQUEST = 4'd2;
  localparam logic [3:0] ST_DISABLED = 4'd3;
  localparam logic [3:0] ST_REFUSED = 4'd4;
  localparam logic [3:0] ST_FATAL = 4'd5;

  // configuration register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_LOG_BASE = 8'h03;
  localparam logic [7:0] REG_LOG_SIZE = 8'h04;
  localparam logic [7:0] REG_AGE_LIMIT = 8'h05;
  localparam logic [7:0] REG_RUN_HOLD = 8'h06;
  localparam logic [7:0] REG_HEAD = 8'h07;
  localparam logic [7:0] REG_TAIL = 8'h08;
  localparam logic [7:0] REG_DURABLE = 8'h09;
  localparam logic [7:0] REG_WRITE_COUNT = 8'h0A;
  localparam logic [7:0] REG_READ_COUNT = 8'h0B;
  localparam logic [7:0] REG_RUN_COUNT = 8'h0C;
  localparam logic [7:0] REG_DESTAGE_COUNT = 8'h0D;
  localparam logic [7:0] REG_FORCED_COUNT = 8'h0E;
  localparam logic [7:0] REG_ERROR_COUNT = 8'h0F;

  // one index entry, as stored in a way
  typedef struct packed {
    logic valid;
    logic [TAG_W-1:0] tag;
    logic [3:0] start;
    logic [3:0] len_m1;
    logic [PTR_W-1:0] ptr;
    logic [SEQ_W-1:0] seq;
  } entry_t;

  typedef entry_t [WAYS-1:0] bucket_t;

  // place of an entry in the index
  typedef struct packed {
    logic bank;
    logic [SET_W-1:0] set;
    logic [1:0] way;
  } loc_t;

  // ordered request to one bank: an insert or a lookup, in command order
  typedef struct packed {
    logic lookup;
    logic [SET_W-1:0] set;
    logic [TAG_W-1:0] tag;
    logic [3:0] start;
    logic [3:0] len_m1;
    logic [PTR_W-1:0] ptr;
  } bank_req_t;

  // bucket as seen by a lookup or a scan at stage 1, after forwarding
  typedef struct packed {
    logic [SET_W-1:0] set;
    bucket_t bucket;
  } bank_rsp_t;

  // retire of one destaged run member: the sectors it sent and their log place
  typedef struct packed {
    logic [SET_W-1:0] set;
    logic [TAG_W-1:0] tag;
    logic [3:0] start;
    logic [3:0] len_m1;
    logic [PTR_W-1:0] ptr;
  } retire_t;

  // ways of one bucket that a write-back changed or removed
  typedef struct packed {
    logic [SET_W-1:0] set;
    logic [WAYS-1:0] ways;
  } change_t;

  // old and new contents of one way at a write-back, for the live counts
  typedef struct packed {
    logic old_valid;
    logic [PTR_W-1:0] old_ptr;
    logic [4:0] old_count;
    logic new_valid;
    logic [PTR_W-1:0] new_ptr;
    logic [4:0] new_count;
  } live_delta_t;

  // aged extent offered to the window, or one member of a released run
  typedef struct packed {
    logic [LBA_W-1:0] lba;
    logic [3:0] len_m1;
    logic [PTR_W-1:0] ptr;
    logic [SEQ_W-1:0] seq;
    loc_t loc;
  } extent_t;

  typedef struct packed {
    extent_t extent;
    logic first;
    logic last;
    logic [5:0] run_count;
  } member_t;

  // broadcast from the memory BIST controller to every SRAM wrapper
  typedef struct packed {
    logic sel;
    logic req;
    logic write;
    logic [7:0] addr;
    logic pattern;
    logic check;
    logic clear;
  } bist_t;

  // log range [ptr, ptr + count) lies below the durable pointer
  function automatic logic is_durable(
    input logic [PTR_W:0] head,
    input logic [PTR_W:0] durable,
    input logic [4:0] log_size,
    input logic [PTR_W-1:0] ptr,
    input logic [4:0] count
  );
    logic [PTR_W:0] ring;
    logic [PTR_W:0] pending;
    logic [PTR_W:0] back;
    ring = (PTR_W+1)'(1) << log_size;
    pending = (head - durable) & ((ring << 1) - 1'b1);
    back = ({1'b0, head[PTR_W-1:0]} - {1'b0, ptr}) & (ring - 1'b1);
    if (back == '0) begin
      back = ring;
    end
    return back >= pending + (PTR_W+1)'(count);
  endfunction

endpackage
