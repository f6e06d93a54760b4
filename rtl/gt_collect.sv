// Algorithm word: collect register and output registers.
module gt_collect #(
  parameter int CONDITIONS = 12
) (
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       collect_strobe,   // tile_alg holds the crossing's bits
  input  logic [16*CONDITIONS-1:0]   tile_alg,
  output logic [16*CONDITIONS-1:0]   alg_bits,
  output logic                       alg_valid
);

  // COLLECT REGISTER
  logic [16*CONDITIONS-1:0] collected;
  logic                     collected_valid;
  logic                     collect_clk;

  gt_clock_gate u_collect_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (collect_strobe),
    .test_enable (scan_en),
    .gated_clk   (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    collected <= tile_alg;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      collected_valid <= 1'b0;
    end else begin
      collected_valid <= collect_strobe;
    end
  end

  // OUTPUT REGISTERS
  logic output_clk;

  gt_clock_gate u_output_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (collected_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      alg_bits <= '0;
    end else begin
      alg_bits <= collected;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      alg_valid <= 1'b0;
    end else begin
      alg_valid <= collected_valid;
    end
  end

endmodule
