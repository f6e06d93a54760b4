// Pair register in front of the running-best loops, with one mass copy per group of conditions.
module gt_loop_feed #(
  parameter int COPIES = 3
) (
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     valid,
  input  logic                     first,
  input  logic                     last,
  input  logic [23:0]              mass,
  input  logic [17:0]              tag,
  output logic                     loop_first,
  output logic                     loop_last,
  output logic [COPIES-1:0][23:0]  loop_mass,
  output logic [17:0]              loop_tag
);

  // MARKERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      loop_first <= 1'b0;
      loop_last <= 1'b0;
    end else begin
      loop_first <= first;
      loop_last <= last;
    end
  end

  // TAG
  logic tag_clk;

  gt_clock_gate u_tag_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    loop_tag <= tag;
  end

  // MASS COPIES
  // Each copy drives the compare and select of a few conditions only. Every
  // copy has its own clock gate, so synthesis sees different clocks and can
  // not merge the copies into one register.
  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    logic        copy_clk;
    logic [23:0] copy_mass;

    gt_clock_gate u_gate (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .enable      (valid),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy_mass <= mass;
    end

    assign loop_mass[k] = copy_mass;
  end

endmodule
