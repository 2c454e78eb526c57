// Simulation model of the ICGx2_ASAP7_75t_L integrated clock gate.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // ENABLE LATCH
  // Transparent while CLK is low, so the enable is stable for the whole high phase.
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
