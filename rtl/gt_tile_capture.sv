// Object registers loaded from the broadcast beats of the tile's two types.
module gt_tile_capture (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bc_valid,
  input  logic [1:0]   bc_type,
  input  logic [143:0] bc_data,
  input  logic [1:0]   type_a,
  input  logic [1:0]   type_b,
  output logic [143:0] objects_a,
  output logic [143:0] objects_b,
  output logic         crossing_start    // the type 3 beat was on the pins in the previous cycle
);

  localparam logic [1:0] LAST_TYPE = 2'd3;

  logic load_a;
  logic load_b;
  logic clk_a;
  logic clk_b;

  assign load_a = bc_valid & (bc_type == type_a);
  assign load_b = bc_valid & (bc_type == type_b);

  // OBJECT BANKS
  gt_clock_gate u_gate_a (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (load_a),
    .test_enable (scan_en),
    .gated_clk   (clk_a)
  );

  gt_clock_gate u_gate_b (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (load_b),
    .test_enable (scan_en),
    .gated_clk   (clk_b)
  );

  always_ff @(posedge clk_a) begin
    objects_a <= bc_data;
  end

  always_ff @(posedge clk_b) begin
    objects_b <= bc_data;
  end

  // SCHEDULE START
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      crossing_start <= 1'b0;
    end else begin
      crossing_start <= bc_valid & (bc_type == LAST_TYPE);
    end
  end

endmodule
