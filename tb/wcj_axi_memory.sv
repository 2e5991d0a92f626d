// AXI4 memory for the log

module wcj_axi_memory
  import wcj_model_pkg::*;
  import wcj_bench_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [39:0] axi_awaddr,
  input  logic [7:0] axi_awlen,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic axi_wlast,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,

  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [39:0] axi_araddr,
  input  logic [7:0] axi_arlen,
  input  logic axi_arid,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [255:0] axi_rdata,
  output logic axi_rlast,
  output logic [1:0] axi_rresp,
  output logic axi_rid
);

  typedef struct {
    longint unsigned addr;
    int len;
    int unsigned serial;
    int done;
  } write_burst_t;

  typedef struct {
    logic [255:0] data;
    logic last;
  } write_beat_t;

  typedef struct {
    longint unsigned due;
    longint unsigned addr;
    int len;
    int unsigned serial;
    bit error;
  } response_t;

  typedef struct {
    longint unsigned due;
    longint unsigned addr;
    longint unsigned issued;
    int beat;
  } read_burst_t;

  logic [255:0] memory[longint unsigned];
  write_burst_t aw_queue[$];
  write_beat_t w_queue[$];
  response_t b_queue[$];
  read_burst_t r_queue0[$];
  read_burst_t r_queue1[$];
  longint unsigned b_last_due;
  longint unsigned r_last_due[2];
  int unsigned b_scheduled;
  int unsigned r_presented[2];
  bit r_error_now;

  initial begin
    axi_awready = 0;
    axi_wready = 0;
    axi_bvalid = 0;
    axi_bresp = 0;
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rdata = '0;
    axi_rlast = 0;
    axi_rresp = 0;
    axi_rid = 0;
    b_last_due = 0;
    r_last_due[0] = 0;
    r_last_due[1] = 0;
    b_scheduled = 0;
    r_presented[0] = 0;
    r_presented[1] = 0;
    r_error_now = 0;
  end

  // Return stored data, or a beat that decodes as no payload
  function automatic logic [255:0] read_memory(longint unsigned addr);
    if (memory.exists(addr >> 5)) begin
      return memory[addr >> 5];
    end
    return {8{32'hBADD_A7A0 ^ 32'(addr >> 5)}};
  endfunction

  function automatic longint unsigned latest(longint unsigned a, longint unsigned b);
    return (a > b) ? a : b;
  endfunction

  // Drop every outstanding transaction in reset
  task automatic clear();
    aw_queue.delete();
    w_queue.delete();
    b_queue.delete();
    r_queue0.delete();
    r_queue1.delete();
    b_last_due = 0;
    r_last_due[0] = 0;
    r_last_due[1] = 0;
  endtask

  // Write address and data, then a B response after the latency, in order
  always @(posedge clk) begin : write_side
    bit b_taken;
    if (!rst_n) begin
      clear();
      axi_awready <= 1;
      axi_wready <= 1;
      axi_bvalid <= 0;
      axi_bresp <= 0;
    end else begin
      if (axi_awvalid === 1'b1 && axi_awready) begin
        write_burst_t burst;
        burst.addr = 64'(axi_awaddr);
        burst.len = int'(axi_awlen);
        burst.done = 0;
        void'(model.check_aw(burst.addr, burst.len, burst.serial));
        if (trace) begin
          $display("TRACE %0d: AW 0x%0h len %0d", cycle, burst.addr, burst.len);
        end
        aw_queue.push_back(burst);
        model.axi_outstanding++;
        last_activity = cycle;
      end
      if (axi_wvalid === 1'b1 && axi_wready) begin
        write_beat_t beat;
        beat.data = axi_wdata;
        beat.last = axi_wlast;
        w_queue.push_back(beat);
        last_activity = cycle;
      end

      // Pair W beats with their bursts in AW order
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        write_burst_t burst;
        write_beat_t beat;
        longint unsigned addr;
        burst = aw_queue[0];
        beat = w_queue.pop_front();
        addr = burst.addr + longint'(burst.done) * 32;
        model.check_w(addr, beat.data);
        memory[addr >> 5] = beat.data;
        if (beat.last !== (burst.done == burst.len)) begin
          fail($sformatf("W beat %0d of the burst at 0x%0h len %0d has wlast %0b", burst.done, burst.addr, burst.len,
                         beat.last));
        end
        burst.done++;
        if (burst.done > burst.len) begin
          response_t response;
          response.due = latest(cycle + pick(b_latency_min, b_latency_max), b_last_due + 1);
          response.addr = burst.addr;
          response.len = burst.len;
          response.serial = burst.serial;
          response.error = (b_error_after >= 0 && b_scheduled == b_error_after);
          if (response.error) begin
            b_error_after = -1;
            $display("NOTE cycle %0d: the B response of the burst at 0x%0h will carry SLVERR", cycle, burst.addr);
          end
          b_scheduled++;
          b_last_due = response.due;
          b_queue.push_back(response);
          void'(aw_queue.pop_front());
        end else begin
          aw_queue[0] = burst;
        end
      end

      b_taken = 0;
      if (axi_bvalid && axi_bready === 1'b1) begin
        response_t response;
        response = b_queue.pop_front();
        if (trace) begin
          $display("TRACE %0d: B for 0x%0h", cycle, response.addr);
        end
        model.mark_durable(response.addr, response.len, response.serial);
        model.axi_outstanding--;
        last_activity = cycle;
        if (response.error) begin
          model.set_fatal(cycle);
        end
        b_taken = 1;
      end
      if (!axi_bvalid || b_taken) begin
        if (b_queue.size() > 0 && b_queue[0].due <= cycle && !chance(b_gap_pct)) begin
          axi_bvalid <= 1;
          axi_bresp <= b_queue[0].error ? 2'b10 : 2'b00;
        end else begin
          axi_bvalid <= 0;
          axi_bresp <= 0;
        end
      end
      axi_awready <= chance(aw_ready_pct);
      axi_wready <= chance(w_ready_pct);
    end
    w_mid_burst = (aw_queue.size() > 0 && aw_queue[0].done > 0) || w_queue.size() > 0;
  end

  // Read bursts of one sector, in order within an ID, interleaved between IDs at any beat
  always @(posedge clk) begin : read_side
    bit r_taken;
    if (!rst_n) begin
      r_queue0.delete();
      r_queue1.delete();
      r_last_due[0] = 0;
      r_last_due[1] = 0;
      axi_arready <= 1;
      axi_rvalid <= 0;
      axi_rlast <= 0;
      axi_rresp <= 0;
    end else begin
      if (axi_arvalid === 1'b1 && axi_arready) begin
        read_burst_t burst;
        bit id;
        id = axi_arid;
        model.check_ar(64'(axi_araddr), int'(axi_arlen), id);
        if (trace) begin
          $display("TRACE %0d: AR id %0d 0x%0h", cycle, id, axi_araddr);
        end
        burst.addr = 64'(axi_araddr);
        burst.issued = cycle;
        burst.beat = 0;
        burst.due = latest(cycle + pick(latency_min[id], latency_max[id]), r_last_due[id]);
        r_last_due[id] = burst.due;
        if (id) begin
          r_queue1.push_back(burst);
        end else begin
          r_queue0.push_back(burst);
        end
        model.axi_outstanding++;
        last_activity = cycle;
      end

      r_taken = 0;
      if (axi_rvalid && axi_rready === 1'b1) begin
        read_burst_t burst;
        burst = axi_rid ? r_queue1[0] : r_queue0[0];
        burst.beat++;
        if (r_error_now) begin
          model.set_fatal(cycle);
        end
        if (burst.beat == 16) begin
          int unsigned latency;
          latency = int'(cycle - burst.issued);
          if (!axi_rid) begin
            if (read_latency_min == 0 || latency < read_latency_min) begin
              read_latency_min = latency;
            end
            if (latency > read_latency_max) begin
              read_latency_max = latency;
            end
          end
          if (axi_rid) begin
            void'(r_queue1.pop_front());
          end else begin
            void'(r_queue0.pop_front());
          end
          model.axi_outstanding--;
        end else if (axi_rid) begin
          r_queue1[0] = burst;
        end else begin
          r_queue0[0] = burst;
        end
        last_activity = cycle;
        r_taken = 1;
      end

      // Present the next beat of an ID whose data is due
      if (!axi_rvalid || r_taken) begin
        bit ready0;
        bit ready1;
        bit id;
        read_burst_t burst;
        ready0 = r_queue0.size() > 0 && r_queue0[0].due <= cycle;
        ready1 = r_queue1.size() > 0 && r_queue1[0].due <= cycle;
        if ((ready0 || ready1) && !chance(r_gap_pct)) begin
          id = (ready0 && ready1) ? 1'($urandom) : ready1;
          burst = id ? r_queue1[0] : r_queue0[0];
          r_error_now = (r_error_after[id] >= 0 && r_presented[id] == r_error_after[id]);
          if (r_error_now) begin
            r_error_after[id] = -1;
            $display("NOTE cycle %0d: R beat of ID %0d at 0x%0h carries SLVERR", cycle, id, burst.addr);
          end
          r_presented[id]++;
          axi_rvalid <= 1;
          axi_rid <= id;
          axi_rdata <= read_memory(burst.addr + longint'(burst.beat) * 32);
          axi_rlast <= (burst.beat == 15);
          axi_rresp <= r_error_now ? 2'b10 : 2'b00;
        end else begin
          axi_rvalid <= 0;
          axi_rlast <= 0;
          axi_rresp <= 0;
          r_error_now = 0;
        end
      end
      axi_arready <= chance(ar_ready_pct);
    end
    r_mid_burst = (r_queue0.size() > 0 && r_queue0[0].beat > 0) || (r_queue1.size() > 0 && r_queue1[0].beat > 0);
  end

  // Transactions still open, for the end of a run
  function automatic int open_transactions();
    return aw_queue.size() + w_queue.size() + b_queue.size() + r_queue0.size() + r_queue1.size();
  endfunction

endmodule
