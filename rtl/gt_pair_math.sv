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

  // STAGE 1: DIFFERENCES AND PT PRODUCT IN CARRY-SAVE FORM
  logic signed [9:0]        eta_forward;
  logic signed [9:0]        eta_backward;
  logic        [7:0]        phi_difference;
  logic        [8:0]        eta_delta_next;
  logic        [7:0]        phi_delta_next;
  logic        [11:0][23:0] pt_rows;
  logic        [23:0]       pt_sum_next;
  logic        [23:0]       pt_carry_next;
  logic        [8:0]        eta_delta;
  logic        [7:0]        phi_delta;
  logic        [23:0]       pt_sum;
  logic        [23:0]       pt_carry;
  logic        [17:0]       tag_1;

  assign eta_forward = eta_i - eta_j;
  assign eta_backward = eta_j - eta_i;
  assign eta_delta_next = eta_forward[9] ? eta_backward[8:0] : eta_forward[8:0];

  // shorter arc: a difference above half a turn is measured the other way
  assign phi_difference = phi_i - phi_j;
  assign phi_delta_next = (phi_difference[7] & (|phi_difference[6:0])) ? (8'd0 - phi_difference) : phi_difference;

  for (genvar k = 0; k < 12; k++) begin : g_pt_row
    assign pt_rows[k] = pt_j[k] ? (24'(pt_i) << k) : 24'd0;
  end

  gt_carry_save #(.WIDTH(24), .ROWS(12)) u_pt_tree (
    .rows  (pt_rows),
    .sum   (pt_sum_next),
    .carry (pt_carry_next)
  );

  always_ff @(posedge stage_clk[1]) begin
    eta_delta <= eta_delta_next;
    phi_delta <= phi_delta_next;
    pt_sum <= pt_sum_next;
    pt_carry <= pt_carry_next;
    tag_1 <= pair_tag;
  end

  // STAGE 2: TABLE LOOKUPS, SQUARE TERMS, PT PRODUCT
  // Each square is kept as three small products of its upper and lower
  // digits, because eta_delta also drives the whole cosh table.
  logic        [27:0] cosh_next;
  logic signed [11:0] cos_next;
  logic        [27:0] cosh_value;
  logic signed [11:0] cos_value;
  logic        [7:0]  eta_high_square;
  logic        [9:0]  eta_cross;
  logic        [9:0]  eta_low_square;
  logic        [7:0]  phi_high_square;
  logic        [8:0]  phi_cross;
  logic        [7:0]  phi_low_square;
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
    eta_high_square <= eta_delta[8:5] * eta_delta[8:5];
    eta_cross <= eta_delta[8:5] * eta_delta[4:0];
    eta_low_square <= eta_delta[4:0] * eta_delta[4:0];
    phi_high_square <= phi_delta[7:4] * phi_delta[7:4];
    phi_cross <= phi_delta[7:4] * phi_delta[3:0];
    phi_low_square <= phi_delta[3:0] * phi_delta[3:0];
    pt_product_2 <= pt_sum + pt_carry;
    tag_2 <= tag_1;
  end

  // STAGE 3: MASS FACTOR AND DELTA-R SQUARED
  logic [5:0][18:0] square_rows;
  logic [18:0]      dr2_sum;
  logic [18:0]      dr2_carry;
  logic [27:0]      factor;
  logic [18:0]      dr2_3;
  logic [23:0]      pt_product_3;
  logic [17:0]      tag_3;

  assign square_rows[0] = {1'b0, eta_high_square, 10'b0};
  assign square_rows[1] = {3'b0, eta_cross, 6'b0};
  assign square_rows[2] = {9'b0, eta_low_square};
  assign square_rows[3] = {3'b0, phi_high_square, 8'b0};
  assign square_rows[4] = {5'b0, phi_cross, 5'b0};
  assign square_rows[5] = {11'b0, phi_low_square};

  gt_carry_save #(.WIDTH(19), .ROWS(6)) u_dr2_tree (
    .rows  (square_rows),
    .sum   (dr2_sum),
    .carry (dr2_carry)
  );

  always_ff @(posedge stage_clk[3]) begin
    factor <= cosh_value - {{16{cos_value[11]}}, cos_value};
    dr2_3 <= dr2_sum + dr2_carry;
    pt_product_3 <= pt_product_2;
    tag_3 <= tag_2;
  end

  // STAGE 4: MASS PRODUCT IN CARRY-SAVE FORM
  logic [27:0][51:0] product_rows;
  logic [51:0]       product_sum_next;
  logic [51:0]       product_carry_next;
  logic [51:0]       product_sum;
  logic [51:0]       product_carry;
  logic [18:0]       dr2_4;
  logic [17:0]       tag_4;

  for (genvar k = 0; k < 28; k++) begin : g_product_row
    assign product_rows[k] = factor[k] ? (52'(pt_product_3) << k) : 52'd0;
  end

  gt_carry_save #(.WIDTH(52), .ROWS(28)) u_product_tree (
    .rows  (product_rows),
    .sum   (product_sum_next),
    .carry (product_carry_next)
  );

  always_ff @(posedge stage_clk[4]) begin
    product_sum <= product_sum_next;
    product_carry <= product_carry_next;
    dr2_4 <= dr2_3;
    tag_4 <= tag_3;
  end

  // STAGE 5: PRODUCT AND SCALING
  logic [51:0] product;
  logic [41:0] product_scaled;
  logic [18:0] dr2_5;
  logic [17:0] tag_5;

  assign product = product_sum + product_carry;

  always_ff @(posedge stage_clk[5]) begin
    product_scaled <= product[51:10];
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
