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
  output logic [1:0]   crossing_type_a,  // type A of the crossing in flight, taken at its type 0 beat
  output logic [1:0]   crossing_type_b,  // type B of the crossing in flight, taken at its type 0 beat
  output logic         crossing_start    // the type 3 beat was on the pins in the previous cycle
);

  localparam logic [1:0] FIRST_TYPE = 2'd0;
  localparam logic [1:0] LAST_TYPE = 2'd3;

  // TYPE PAIR OF THE CROSSING
  // TILE_TYPES is taken once a crossing, at its type 0 beat. That beat is
  // compared with the register as it stands, the later beats and the pair
  // scanner with the copy, so that a write landing while the crossing is in
  // flight gives the whole crossing either the old pair or the new one.
  logic       first_beat;
  logic [3:0] match_a;   // a beat of type t is the crossing's type A
  logic [3:0] match_b;

  assign first_beat = bc_valid & (bc_type == FIRST_TYPE);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      crossing_type_a <= 2'd0;
      crossing_type_b <= 2'd0;
    end else if (first_beat) begin
      crossing_type_a <= type_a;
      crossing_type_b <= type_b;
    end
  end

  // The beat type only selects among matches decoded from registers, since
  // the pins leave little of the cycle to the clock gates' enables.
  always_comb begin
    match_a[0] = (type_a == FIRST_TYPE);
    match_b[0] = (type_b == FIRST_TYPE);
    for (int t = 1; t < 4; t++) begin
      match_a[t] = (crossing_type_a == 2'(t));
      match_b[t] = (crossing_type_b == 2'(t));
    end
  end

  logic load_a;
  logic load_b;
  logic clk_a;
  logic clk_b;

  assign load_a = bc_valid & match_a[bc_type];
  assign load_b = bc_valid & match_b[bc_type];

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
