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
  output logic [1:0]   crossing_type_a,  // type A of the crossing in flight
  output logic [1:0]   crossing_type_b,  // type B of the crossing in flight
  output logic         crossing_start    // the type 3 beat was on the pins in the previous cycle
);

  localparam logic [1:0] FIRST_TYPE = 2'd0;
  localparam logic [1:0] LAST_TYPE = 2'd3;

  // TYPE PAIR OF THE CROSSING
  // The capture compares the beats with a copy of TILE_TYPES that follows
  // the register a cycle behind and is frozen from the type 0 beat through
  // crossing_start, so that a write landing while a crossing is in flight
  // leaves that crossing on one pair, the scanner's pair list included.
  logic first_beat;
  logic frozen;
  logic load_a;
  logic load_b;

  assign first_beat = bc_valid & (bc_type == FIRST_TYPE);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frozen <= 1'b0;
      crossing_type_a <= 2'd0;
      crossing_type_b <= 2'd0;
    end else begin
      if (first_beat) begin
        frozen <= 1'b1;
      end else if (crossing_start) begin
        frozen <= 1'b0;
      end
      if (!first_beat && !frozen) begin
        crossing_type_a <= type_a;
        crossing_type_b <= type_b;
      end
    end
  end

  assign load_a = bc_type == crossing_type_a;
  assign load_b = bc_type == crossing_type_b;

  // OBJECT BANKS
  // Both banks are clocked in the beat cycles alone and take their own beat
  // by an enable. A gate per bank would put the type compare ahead of its
  // enable, whose clock arrives well ahead of the registers' mean, and the
  // pins' budget leaves too little of the cycle for that.
  logic beat_clk;

  gt_clock_gate u_beat_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (bc_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (load_a) begin
      objects_a <= bc_data;
    end
    if (load_b) begin
      objects_b <= bc_data;
    end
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
