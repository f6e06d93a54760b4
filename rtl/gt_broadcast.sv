// Broadcast register to the sixteen tiles, one type a cycle.
module gt_broadcast (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             sorted_valid,
  input  logic [1:0]       sorted_type,
  input  logic [3:0][35:0] sorted_words,
  output logic             bc_valid,
  output logic [1:0]       bc_type,
  output logic [143:0]     bc_data
);

  // These flops drive the tile pins directly. The flow builds their fan-out tree,
  // so nothing may be placed between them and the ports.
  logic data_clk;

  gt_clock_gate u_data_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (sorted_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bc_data <= sorted_words;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_type <= 2'd0;
    end else begin
      bc_valid <= sorted_valid;
      bc_type <= sorted_type;
    end
  end

endmodule
