// Beat reader for a ring of 512-bit SRAM words

module wcj_word_reader #(
  parameter int ADDR_W = 8
) (
  input  logic clk,
  input  logic rst,

  input  logic read_slot,
  input  logic [ADDR_W:0] limit_word,
  output logic [ADDR_W+1:0] next_beat,

  output logic sram_read,
  output logic [ADDR_W-1:0] sram_addr,
  input  logic [511:0] rdata,

  output logic beat_valid,
  input  logic beat_ready,
  output logic [255:0] beat_data
);

  // Words are fetched ahead without a buffer of their own. The wrapper's read
  // register holds each word until the next one lands, and a word that lands
  // before the previous one was taken is fetched again.
  localparam int WORD_W = ADDR_W + 1;

  logic [WORD_W-1:0] fetch_word;
  logic [WORD_W-1:0] next_word;
  logic [WORD_W-1:0] next_word_after;
  logic [WORD_W-1:0] ahead;
  logic [ADDR_W+1:0] next_beat_after;
  logic fetch;
  logic push;
  logic lost;

  logic flight1_valid;
  logic flight2_valid;
  logic current_valid;
  logic [WORD_W-1:0] flight1_word;
  logic [WORD_W-1:0] flight2_word;
  logic [WORD_W-1:0] current_word;

  assign next_word = next_beat[ADDR_W+1:1];
  assign ahead = fetch_word - next_word;

  // Fetch at most two words past the one being taken
  assign fetch = read_slot && beat_ready && limit_word != fetch_word && ahead < WORD_W'(3);
  assign sram_read = fetch;
  assign sram_addr = fetch_word[ADDR_W-1:0];

  // Offer the next beat while its word sits in the read register
  assign beat_valid = current_valid && current_word == next_word;
  assign beat_data = next_beat[0] ? rdata[511:256] : rdata[255:0];
  assign push = beat_valid && beat_ready;
  assign next_beat_after = next_beat + (ADDR_W+2)'(push);
  assign next_word_after = next_beat_after[ADDR_W+1:1];

  // Detect a word overwritten before both its beats were taken
  assign lost = flight2_valid && current_valid && current_word == next_word_after && flight2_word != current_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_word <= '0;
      next_beat <= '0;
      flight1_valid <= 1'b0;
      flight2_valid <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      next_beat <= next_beat_after;
      if (lost) begin
        fetch_word <= next_word_after;
      end else if (fetch) begin
        fetch_word <= fetch_word + 1'b1;
      end
      flight1_valid <= fetch;
      flight2_valid <= flight1_valid;
      if (flight2_valid) begin
        current_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    flight1_word <= fetch_word;
    flight2_word <= flight1_word;
    if (flight2_valid) begin
      current_word <= flight2_word;
    end
  end

endmodule
