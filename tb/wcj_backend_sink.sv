// Backend stream sink

module wcj_backend_sink
  import wcj_model_pkg::*;
  import wcj_bench_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic be_valid,
  output logic be_ready,
  input  logic [255:0] be_data,
  input  logic be_last
);

  bit in_run;
  bit [35:0] run_lba;
  int run_count;
  int beat_index;
  bit run_held;
  int unsigned serials[32];

  initial begin
    in_run = 0;
    run_lba = 0;
    run_count = 0;
    beat_index = 0;
    run_held = 0;
    be_ready = 0;
    for (int i = 0; i < 32; i++) begin
      serials[i] = 0;
    end
  end

  // Check the header of a run
  function automatic void start_run(logic [255:0] data, logic last);
    bit [255:0] reserved;
    run_lba = data[35:0];
    run_count = int'(data[69:64]);
    reserved = data;
    reserved[35:0] = 0;
    reserved[69:64] = 0;
    if (reserved != 0) begin
      fail($sformatf("backend run header %h has reserved bits set", data));
    end
    if (run_count < 1 || run_count > 32) begin
      fail($sformatf("backend run header at lba 0x%09h has count %0d", run_lba, run_count));
      run_count = 32;
    end
    if (last) begin
      fail($sformatf("backend run header at lba 0x%09h carries be_last", run_lba));
    end
    in_run = 1;
    beat_index = 1;
    run_held = be_hold_enable && be_hold_lba >= run_lba && be_hold_lba < run_lba + 36'(run_count);
    if (run_held) begin
      be_holding = 1;
      be_release = 0;
      be_release_armed = 0;
    end
  endfunction

  // Check one data beat, and end the run at its last beat
  function automatic void take_beat(logic [255:0] data, logic last);
    int sector;
    int beat;
    logic [35:0] lba;
    int unsigned serial;
    int decoded_beat;
    sector = (beat_index - 1) / 16;
    beat = (beat_index - 1) % 16;
    if (beat == 15) begin
      model.sectors_sent++;
    end
    if (!decode(data, lba, serial, decoded_beat) || lba != run_lba + 36'(sector) || decoded_beat != beat) begin
      fail($sformatf("backend run at lba 0x%09h, sector %0d beat %0d carries %s", run_lba, sector, beat, describe(data)));
    end else if (beat == 0) begin
      serials[sector] = serial;
    end else if (serial != serials[sector]) begin
      fail($sformatf("backend run at lba 0x%09h, sector %0d mixes serials %0d and %0d", run_lba, sector,
                     serials[sector], serial));
    end
    if (last !== (beat_index == 16 * run_count)) begin
      fail($sformatf("backend run at lba 0x%09h count %0d has be_last %0b on beat %0d", run_lba, run_count, last,
                     beat_index));
    end
    beat_index++;
    if (last === 1'b1 || beat_index > 16 * run_count) begin
      if (beat_index > 16 * run_count) begin
        if (trace) begin
          $display("TRACE %0d: backend run lba 0x%09h count %0d, first serial %0d", cycle, run_lba, run_count, serials[0]);
        end
        model.backend_run(run_lba, run_count, serials);
        for (int i = 0; i < run_count; i++) begin
          backend_time[longint'(run_lba) + longint'(i)] = cycle;
        end
      end
      be_last_accepted_at = cycle;
      if (run_held) begin
        be_holding = 0;
        run_held = 0;
      end
      in_run = 0;
    end
  endfunction

  always @(posedge clk) begin : sink
    if (!rst_n) begin
      in_run = 0;
      run_held = 0;
      be_holding = 0;
      be_ready <= 1;
    end else begin
      if (be_valid === 1'b1 && be_ready) begin
        be_beats++;
        last_activity = cycle;
        if (!in_run) begin
          start_run(be_data, be_last);
        end else begin
          take_beat(be_data, be_last);
        end
      end

      // Release a held last beat once the host has sent a given number of beats, and a delay after that
      if (run_held && be_release_armed && !be_release && cmd_beats >= be_release_beats) begin
        if (be_release_wait > 0) begin
          be_release_wait--;
        end else begin
          be_release = 1;
          be_release_armed = 0;
        end
      end

      // Hold the last beat of a run that holds the watched LBA until the test releases it
      be_ready <= chance(be_ready_pct) && !(run_held && in_run && beat_index == 16 * run_count && !be_release);
    end
    be_mid_run = in_run;
    be_last_waiting = rst_n && run_held && in_run && beat_index == 16 * run_count && be_valid === 1'b1;
  end

endmodule
