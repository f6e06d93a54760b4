// Two-flop synchronizer for quasi-static and handshake bits.
module gt_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] capture;  // may go metastable

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture  <= RESET_VALUE;
      sync_out <= RESET_VALUE;
    end else begin
      capture  <= async_in;
      sync_out <= capture;
    end
  end

endmodule
