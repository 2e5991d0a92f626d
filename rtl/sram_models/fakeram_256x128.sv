// fakeram_256x128 simulation model

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [127:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [127:0] mem [256];

  // Write or read one word; rd_out holds through writes and idle cycles.
  // An unknown control spoils the whole array, so that four-state
  // simulation shows it.
  always_ff @(posedge clk) begin
    if ($isunknown(ce_in) || ce_in && ($isunknown(we_in) || $isunknown(addr_in))) begin
      for (int i = 0; i < 256; i++) begin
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
