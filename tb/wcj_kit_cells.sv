// Kit cell models for the bench build

// Latch the enable while the clock is low, as the kit's clock gate does
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule

module BUFx2_ASAP7_75t_L (
  output logic Y,
  input  logic A
);
  assign Y = A;
endmodule
