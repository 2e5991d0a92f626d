// Scan shift bench of the netlist

module scan_tb;

  localparam realtime SHIFT_PERIOD = 10ns;
  localparam int CHAINS = 16;

  // Past its length, each chain delivers this many checked bits
  localparam int CHECKED_BITS = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic host_cmd_valid = 1'b0;
  logic host_cmd_ready;
  logic [255:0] host_cmd_data = '0;
  logic host_cmd_last = 1'b0;
  logic host_rsp_valid;
  logic host_rsp_ready = 1'b0;
  logic [255:0] host_rsp_data;
  logic host_rsp_last;
  logic axi_awvalid;
  logic axi_awready = 1'b0;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic axi_wvalid;
  logic axi_wready = 1'b0;
  logic [255:0] axi_wdata;
  logic axi_wlast;
  logic axi_bvalid = 1'b0;
  logic axi_bready;
  logic [1:0] axi_bresp = '0;
  logic axi_arvalid;
  logic axi_arready = 1'b0;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_arid;
  logic axi_rvalid = 1'b0;
  logic axi_rready;
  logic [255:0] axi_rdata = '0;
  logic axi_rlast = 1'b0;
  logic [1:0] axi_rresp = '0;
  logic axi_rid = 1'b0;
  logic be_valid;
  logic be_ready = 1'b0;
  logic [255:0] be_data;
  logic be_last;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  wcj_top dut (.*);

  int length [CHAINS];
  int inversions [CHAINS];
  bit listed [CHAINS];
  bit sent [CHAINS][$];
  int first_known [CHAINS];
  int matched [CHAINS];
  int mismatched [CHAINS];
  int unchained = -1;
  int errors = 0;

  // Read the length and inversions of each chain, as traced in the layout
  task automatic read_chains();
    string path;
    string line;
    int file;
    int chain;
    int flops;
    int count;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_tb: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_tb: cannot open %s", path);
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "unchained %d", count) == 1) begin
        unchained = count;
        continue;
      end
      if ($sscanf(line, "%d %d %d", chain, flops, count) != 3 || chain < 0 || chain >= CHAINS) begin
        $fatal(1, "scan_tb: bad line in %s: %s", path, line);
      end
      length[chain] = flops;
      inversions[chain] = count;
      listed[chain] = 1'b1;
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++) begin
      if (!listed[k]) begin
        $fatal(1, "scan_tb: chain %0d is missing from %s", k, path);
      end
    end
    if (unchained != 0) begin
      errors++;
      $display("scan_tb: ERROR %0d scan flops lie on no chain", unchained);
    end
    $display("scan_tb: read %0d chains from %s", CHAINS, path);
  endtask

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  initial begin
    int longest;
    int shifts;
    int expected;

    read_chains();
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      longest = length[k] > longest ? length[k] : longest;
      first_known[k] = -1;
    end
    shifts = longest + CHECKED_BITS;
    $display("scan_tb: test_mode and scan_en high, shifting %0d cycles of %0.1f ns", shifts, SHIFT_PERIOD / 1ns);

    // Present a random bit on each chain before every rising edge, and look at scan_out after it
    // The first bits go in at time 0, ahead of the first rising edge.
    for (int shift = 0; shift <= shifts; shift++) begin
      if (shift > 0) begin
        @(negedge clk);
      end
      for (int k = 0; k < CHAINS; k++) begin
        if (shift == 0 || length[k] <= 0) continue;

        // A chain holds unknown values from power-up until its first bit arrives
        if ($isunknown(scan_out[k])) begin
          if (shift >= length[k]) begin
            mismatched[k]++;
          end
          continue;
        end
        if (first_known[k] < 0) begin
          first_known[k] = shift;
        end
        if (shift < length[k]) begin
          mismatched[k]++;
          continue;
        end

        // Each inversion on the way flips the bit that went in length shifts ago
        expected = sent[k][shift - length[k]] ^ inversions[k][0];
        if (scan_out[k] === expected[0]) begin
          matched[k]++;
        end else begin
          mismatched[k]++;
        end
      end
      if (shift < shifts) begin
        for (int k = 0; k < CHAINS; k++) begin
          scan_in[k] = $urandom_range(1);
          sent[k].push_back(scan_in[k]);
        end
      end
      if (shift > 0 && shift % 500 == 0) begin
        $display("scan_tb: %0d shifts", shift);
      end
    end

    // Judge each chain; one that the layout breaks has no flops
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] > 0 && first_known[k] == length[k] && mismatched[k] == 0 && matched[k] == shifts - length[k] + 1) begin
        $display("scan_tb: chain %0d PASS, %0d flops, first bit out after %0d shifts, %0s, %0d bits matched",
                 k, length[k], first_known[k], inversions[k][0] ? "inverted" : "not inverted", matched[k]);
      end else begin
        errors++;
        $display("scan_tb: chain %0d FAIL, %0d flops, first bit out after %0s shifts, %0d bits matched, %0d wrong",
                 k, length[k], first_known[k] < 0 ? "no" : $sformatf("%0d", first_known[k]), matched[k], mismatched[k]);
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("scan_tb: %0d errors", errors);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
