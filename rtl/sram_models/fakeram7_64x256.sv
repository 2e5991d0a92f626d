// fakeram7_64x256 simulation model

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [255:0] mem [64];

  // Write or read one word; rd_out holds through writes and idle cycles.
  // An unknown control spoils the whole array, so that four-state
  // simulation shows it.
  always_ff @(posedge clk) begin
    if ($isunknown(ce_in) || ce_in && ($isunknown(we_in) || $isunknown(addr_in))) begin
      for (int i = 0; i < 64; i++) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
