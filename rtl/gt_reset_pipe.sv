// Core reset pipeline from the reset synchronizer to the tiles and the top's core registers.
module gt_reset_pipe #(
  parameter int DEPTH = 7
) (
  input  logic core_clk,
  input  logic sync_rst_n,      // from gt_reset_sync
  output logic rst_n,           // last stage, to the top's core registers
  output logic tile_rst_n,      // one stage earlier, to the tiles, which register it once
  output logic core_in_reset    // copy of the last stage, high in reset
);

  // These flops carry the reset, so they have none themselves. A plain shift keeps the
  // entry into reset and the release on the same edge for every receiver.
  logic [DEPTH-2:0] stage;

  assign tile_rst_n = stage[DEPTH-2];

  always_ff @(posedge core_clk) begin
    stage <= {stage[DEPTH-3:0], sync_rst_n};
    rst_n <= stage[DEPTH-2];
    core_in_reset <= !stage[DEPTH-2];
  end

endmodule
