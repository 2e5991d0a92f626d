// Control outputs known after reset

`timescale 1ns / 1ps

module xcheck_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic host_cmd_valid = 1'b0;
  logic host_cmd_ready;
  logic [255:0] host_cmd_data = '0;
  logic host_cmd_last = 1'b0;
  logic host_rsp_valid;
  logic host_rsp_ready = 1'b1;
  logic [255:0] host_rsp_data;
  logic host_rsp_last;
  logic axi_awvalid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic axi_wvalid;
  logic [255:0] axi_wdata;
  logic axi_wlast;
  logic axi_bready;
  logic axi_arvalid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_arid;
  logic axi_rready;
  logic be_valid;
  logic [255:0] be_data;
  logic be_last;
  logic tdo;
  logic [15:0] scan_out;
  int errors = 0;
  bit checking = 1'b0;

  wcj_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .host_cmd_valid(host_cmd_valid),
    .host_cmd_ready(host_cmd_ready),
    .host_cmd_data(host_cmd_data),
    .host_cmd_last(host_cmd_last),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(host_rsp_ready),
    .host_rsp_data(host_rsp_data),
    .host_rsp_last(host_rsp_last),
    .axi_awvalid(axi_awvalid),
    .axi_awready(1'b1),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_wvalid(axi_wvalid),
    .axi_wready(1'b1),
    .axi_wdata(axi_wdata),
    .axi_wlast(axi_wlast),
    .axi_bvalid(1'b0),
    .axi_bready(axi_bready),
    .axi_bresp(2'b00),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b1),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arid(axi_arid),
    .axi_rvalid(1'b0),
    .axi_rready(axi_rready),
    .axi_rdata('0),
    .axi_rlast(1'b0),
    .axi_rresp(2'b00),
    .axi_rid(1'b0),
    .be_valid(be_valid),
    .be_ready(1'b1),
    .be_data(be_data),
    .be_last(be_last),
    .tck(tck),
    .trst_n(trst_n),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #0.45045 clk = ~clk;
  always #20 tck = ~tck;

  // Flag any control output that is not 0 or 1
  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("xcheck: at time %0t %s is unknown", $time, name);
      end
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      check("host_cmd_ready", host_cmd_ready);
      check("host_rsp_valid", host_rsp_valid);
      check("host_rsp_last", host_rsp_last);
      check("axi_awvalid", axi_awvalid);
      check("axi_wvalid", axi_wvalid);
      check("axi_wlast", axi_wlast);
      check("axi_bready", axi_bready);
      check("axi_arvalid", axi_arvalid);
      check("axi_arid", axi_arid);
      check("axi_rready", axi_rready);
      check("be_valid", be_valid);
      check("be_last", be_last);
      check("tdo", tdo);
      check("scan_out", ^scan_out);
    end
  end

  // Send one CFG_RD of STATUS once the ports open
  task automatic read_status();
    host_cmd_data = '0;
    host_cmd_data[3:0] = 4'd4;
    host_cmd_data[31:16] = 16'h0001;
    host_cmd_data[135:128] = 8'h02;
    host_cmd_valid = 1'b1;
    host_cmd_last = 1'b1;
    do @(posedge clk); while (!host_cmd_ready);
    #0.1;
    host_cmd_valid = 1'b0;
    host_cmd_last = 1'b0;
  endtask

  initial begin
    #0.2;
    rst_n = 1'b0;
    $display("xcheck: reset asserted");
    repeat (100) @(posedge clk);
    #0.1;
    trst_n = 1'b1;
    checking = 1'b1;
    $display("xcheck: checking control outputs while in reset");
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    $display("xcheck: reset released, waiting for the index clear");
    repeat (400) @(posedge clk);
    $display("xcheck: host_cmd_ready is %b after the clear", host_cmd_ready);
    read_status();
    repeat (100) @(posedge clk);
    if (errors == 0 && host_cmd_ready === 1'b1) begin
      $display("XCHECK PASS");
    end else begin
      $error("xcheck: %0d unknown control output samples, host_cmd_ready %b", errors, host_cmd_ready);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
