// Sampler and stretcher of the asynchronous core reset pin.
module gt_reset_sync #(
  parameter int STRETCH = 16
) (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  localparam int COUNT_WIDTH = $clog2(STRETCH + 1);

  logic                   sample_first;   // may go metastable
  logic                   sample_second;
  logic [COUNT_WIDTH-1:0] remaining;

  // PIN SAMPLING
  // These flops produce the reset, so they have none themselves.
  always_ff @(posedge clk) begin
    sample_first  <= async_rst_n;
    sample_second <= sample_first;
  end

  // STRETCH COUNTER
  always_ff @(posedge clk) begin
    if (!sample_second) begin
      remaining <= COUNT_WIDTH'(STRETCH - 1);
    end else if (remaining != '0) begin
      remaining <= remaining - 1'b1;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    rst_n <= sample_second & (remaining == '0);
  end

endmodule
