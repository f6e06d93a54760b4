// Behavioural model of the ASAP7 integrated clock gate, which Yosys cannot build from its Liberty state table.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // The assignment is blocking because Verilator runs a latch as
  // combinational logic, where a non-blocking one stops the build (COMBDLY).
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
