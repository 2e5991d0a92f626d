// fakeram_256x64 model with a word clear for the testbench

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [63:0] mem [256];

  // Take the instance path without the escapes and the closing space that
  // some simulators print for the names of a flat netlist. The path is taken
  // before any local declaration, which would add a block to it.
  string path;

  initial begin
    path = $sformatf("%m");
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path[i] == "\\" || path[i] == " ") begin
        path = {path.substr(0, i - 1), path.substr(i + 1, path.len() - 1)};
      end
    end
  end

  // Match the path against the requested names by suffix, so that the names
  // serve in the RTL and in a flat netlist alike
  function automatic bit named_by_bench();
    foreach (wcj_macro_clear_pkg::names[i]) begin
      string name;
      name = wcj_macro_clear_pkg::names[i];
      if (path.len() >= name.len() && path.substr(path.len() - name.len(), path.len() - 1) == name) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Clear the word at the first edge after a request that names this
  // instance, and count the clear. The clear acts as a write of zeros at that
  // edge: a write of the word at the same edge overrides it, and a read of
  // the word at the same edge still returns the old data.
  int unsigned requests_seen = 0;

  always_ff @(posedge clk) begin
    if (wcj_macro_clear_pkg::requests != requests_seen) begin
      requests_seen <= wcj_macro_clear_pkg::requests;
      if (named_by_bench()) begin
        mem[wcj_macro_clear_pkg::word] <= '0;
        wcj_macro_clear_pkg::clears = wcj_macro_clear_pkg::clears + 1;
      end
    end

    // Write or read one word; rd_out holds through writes and idle cycles.
    // An unknown control spoils the whole array, so that four-state
    // simulation shows it.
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
