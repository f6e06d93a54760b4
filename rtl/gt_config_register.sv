// Configuration register behind its own clock gate.
module gt_config_register #(
  parameter int WIDTH = 24
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;

  gt_clock_gate u_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= write_data;
    end
  end

endmodule
