// AXI4 read arbiter

module wcj_axi_read_arb
  import wcj_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [1:0] req_valid,
  output logic [1:0] req_ready,
  input  logic [1:0][ADDR_W-1:0] req_addr,

  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [ADDR_W-1:0] axi_araddr,
  output logic [7:0] axi_arlen,
  output logic axi_arid,

  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [BEAT_W-1:0] axi_rdata,
  input  logic axi_rlast,
  input  logic [1:0] axi_rresp,
  input  logic axi_rid,

  output logic [1:0] r_valid,
  output logic [BEAT_W-1:0] r_data,
  output logic r_last,
  output logic r_error,
  output logic outstanding
);

  logic grant_one;
  logic [1:0] grant;
  logic r_valid_q;
  logic r_id_q;
  logic [1:0] r_resp_q;
  logic ar_taken;
  logic [7:0] in_flight;

  // Grant the free AR register, taking turns when both wait. The ID of the
  // last grant stays in axi_arid.
  assign grant_one = req_valid[1] && (!req_valid[0] || !axi_arid);
  assign grant[0] = !axi_arvalid && req_valid[0] && !grant_one;
  assign grant[1] = !axi_arvalid && grant_one;
  assign req_ready = grant;

  // AR port register
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_arvalid <= 1'b0;
      axi_arid <= 1'b0;
    end else if (|grant) begin
      axi_arvalid <= 1'b1;
      axi_arid <= grant[1];
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
    if (|grant) begin
      axi_araddr <= grant[1] ? req_addr[1] : req_addr[0];
    end
  end

  assign axi_arlen = 8'd15;

  // The R channel always has its buffer space reserved
  assign axi_rready = 1'b1;

  // R port register
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= axi_rvalid;
    end
    r_data <= axi_rdata;
    r_last <= axi_rlast;
    r_resp_q <= axi_rresp;
    r_id_q <= axi_rid;
  end

  assign r_valid[0] = r_valid_q && !r_id_q;
  assign r_valid[1] = r_valid_q && r_id_q;
  assign r_error = r_valid_q && r_resp_q != 2'b00;

  // Bursts between AR issue and the delivery of their last beat. The
  // accepted AR is registered first, so axi_arready meets one gate.
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_taken <= 1'b0;
      in_flight <= '0;
    end else begin
      ar_taken <= axi_arvalid && axi_arready;
      in_flight <= in_flight + 8'(ar_taken) - 8'(r_valid_q && r_last);
    end
  end

  assign outstanding = axi_arvalid || ar_taken || in_flight != '0;

endmodule
