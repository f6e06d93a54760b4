// Six-stage pair arithmetic giving delta-R squared and half the mass squared.
module gt_pair_math (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // pair from the scanner
  input  logic        pair_valid,
  input  logic        pair_first,
  input  logic        pair_last,
  input  logic [1:0]  pair_index_i,
  input  logic [1:0]  pair_index_j,
  input  logic [35:0] object_i,
  input  logic [35:0] object_j,

  // result, six cycles later
  output logic        valid,
  output logic        first,
  output logic        last,
  output logic [18:0] dr2,
  output logic [23:0] mass,
  output logic [17:0] tag              // indices, qualities and flags in record order
);

  localparam int STAGES = 6;

  // CONTROL PIPELINE
  logic [STAGES:1] valid_stage;
  logic [STAGES:1] first_stage;
  logic [STAGES:1] last_stage;
  logic [STAGES:1] stage_load;
  logic [STAGES:1] stage_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
      first_stage <= '0;
      last_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[STAGES-1:1], pair_valid};
      first_stage <= {first_stage[STAGES-1:1], pair_first};
      last_stage <= {last_stage[STAGES-1:1], pair_last};
    end
  end

  assign stage_load = {valid_stage[STAGES-1:1], pair_valid};

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage_gate
    gt_clock_gate u_gate (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .enable      (stage_load[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  assign valid = valid_stage[STAGES];
  assign first = first_stage[STAGES];
  assign last = last_stage[STAGES];

  // OBJECT FIELDS
  logic        [11:0] pt_i;
  logic        [11:0] pt_j;
  logic signed [8:0]  eta_i;
  logic signed [8:0]  eta_j;
  logic        [7:0]  phi_i;
  logic        [7:0]  phi_j;
  logic        [17:0] pair_tag;

  assign pt_i = object_i[11:0];
  assign pt_j = object_j[11:0];
  assign eta_i = object_i[20:12];
  assign eta_j = object_j[20:12];
  assign phi_i = object_i[28:21];
  assign phi_j = object_j[28:21];
  assign pair_tag = {pair_index_i, pair_index_j, object_i[32:29], object_j[32:29], object_i[35:33], object_j[35:33]};

  // STAGE 1: DIFFERENCES AND PT PARTIAL PRODUCTS
  logic signed [9:0]  eta_forward;
  logic signed [9:0]  eta_backward;
  logic        [7:0]  phi_difference;
  logic        [8:0]  eta_delta_next;
  logic        [7:0]  phi_delta_next;
  logic        [8:0]  eta_delta;
  logic        [7:0]  phi_delta;
  logic        [17:0] pt_high;
  logic        [17:0] pt_low;
  logic        [17:0] tag_1;

  assign eta_forward = eta_i - eta_j;
  assign eta_backward = eta_j - eta_i;
  assign eta_delta_next = eta_forward[9] ? eta_backward[8:0] : eta_forward[8:0];

  // shorter arc: a difference above half a turn is measured the other way
  assign phi_difference = phi_i - phi_j;
  assign phi_delta_next = (phi_difference[7] & (|phi_difference[6:0])) ? (8'd0 - phi_difference) : phi_difference;

  always_ff @(posedge stage_clk[1]) begin
    eta_delta <= eta_delta_next;
    phi_delta <= phi_delta_next;
    pt_high <= pt_i * pt_j[11:6];
    pt_low <= pt_i * pt_j[5:0];
    tag_1 <= pair_tag;
  end

  // STAGE 2: TABLE LOOKUPS, SQUARES, PT PRODUCT
  logic        [27:0] cosh_next;
  logic signed [11:0] cos_next;
  logic        [27:0] cosh_value;
  logic signed [11:0] cos_value;
  logic        [17:0] eta_square;
  logic        [14:0] phi_square;
  logic        [23:0] pt_product_2;
  logic        [17:0] tag_2;

  gt_cosh_table u_cosh_table (
    .index (eta_delta),
    .value (cosh_next)
  );

  gt_cos_table u_cos_table (
    .index (phi_delta),
    .value (cos_next)
  );

  always_ff @(posedge stage_clk[2]) begin
    cosh_value <= cosh_next;
    cos_value <= cos_next;
    eta_square <= eta_delta * eta_delta;
    phi_square <= phi_delta * phi_delta;
    pt_product_2 <= {pt_high, 6'b0} + {6'b0, pt_low};
    tag_2 <= tag_1;
  end

  // STAGE 3: MASS FACTOR AND DELTA-R SQUARED
  logic [27:0] factor;
  logic [18:0] dr2_3;
  logic [23:0] pt_product_3;
  logic [17:0] tag_3;

  always_ff @(posedge stage_clk[3]) begin
    factor <= cosh_value - {{16{cos_value[11]}}, cos_value};
    dr2_3 <= {1'b0, eta_square} + {4'b0, phi_square};
    pt_product_3 <= pt_product_2;
    tag_3 <= tag_2;
  end

  // STAGE 4: PARTIAL PRODUCTS
  // The 24 x 28 bit product is split into four 24 x 7 bit partial products,
  // so that each stage holds one short carry-save tree and one carry chain.
  logic [3:0][30:0] partial;
  logic [18:0]      dr2_4;
  logic [17:0]      tag_4;

  always_ff @(posedge stage_clk[4]) begin
    for (int p = 0; p < 4; p++) begin
      partial[p] <= pt_product_3 * factor[7 * p +: 7];
    end
    dr2_4 <= dr2_3;
    tag_4 <= tag_3;
  end

  // STAGE 5: PRODUCT SUM AND SCALING
  logic [51:0] product_sum;
  logic [41:0] product_scaled;
  logic [18:0] dr2_5;
  logic [17:0] tag_5;

  assign product_sum = {21'b0, partial[0]} + {14'b0, partial[1], 7'b0} + {7'b0, partial[2], 14'b0} + {partial[3], 21'b0};

  always_ff @(posedge stage_clk[5]) begin
    product_scaled <= product_sum[51:10];
    dr2_5 <= dr2_4;
    tag_5 <= tag_4;
  end

  // STAGE 6: SATURATION
  always_ff @(posedge stage_clk[6]) begin
    mass <= (|product_scaled[41:24]) ? 24'hFF_FFFF : product_scaled[23:0];
    dr2 <= dr2_5;
    tag <= tag_5;
  end

endmodule
