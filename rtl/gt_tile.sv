// Condition tile: object capture, pair scan, pair arithmetic and the tile's conditions.
module gt_tile #(
  parameter int CONDITIONS = 9
) (
  input  logic                  core_clk,
  input  logic                  rst_n,

  // broadcast
  input  logic                  bc_valid,
  input  logic [1:0]            bc_type,
  input  logic [143:0]          bc_data,

  // configuration bus
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [7:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,

  // results
  output logic [CONDITIONS-1:0] tile_alg,
  output logic                  res_valid,
  output logic [15:0]           res_data,

  // test
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  localparam int COPIES = (CONDITIONS + 3) / 4;    // conditions served by one mass copy: at most 4

  // chains are stitched in the flow
  assign scan_out = '0;

  // RESET
  // The pin is registered once so that the top's long reset route and the
  // tile's own fan-out tree each get a full cycle.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // CONFIGURATION
  logic [1:0]                       type_a;
  logic [1:0]                       type_b;
  logic [CONDITIONS-1:0]            cond_enable;
  logic [CONDITIONS-1:0][11:0]      leg_a_pt_min;
  logic [CONDITIONS-1:0][11:0]      leg_a_pt_max;
  logic [CONDITIONS-1:0][3:0]       leg_a_qual_min;
  logic [CONDITIONS-1:0][8:0]       leg_a_eta_min;
  logic [CONDITIONS-1:0][8:0]       leg_a_eta_max;
  logic [CONDITIONS-1:0][11:0]      leg_b_pt_min;
  logic [CONDITIONS-1:0][11:0]      leg_b_pt_max;
  logic [CONDITIONS-1:0][3:0]       leg_b_qual_min;
  logic [CONDITIONS-1:0][8:0]       leg_b_eta_min;
  logic [CONDITIONS-1:0][8:0]       leg_b_eta_max;
  logic [CONDITIONS-1:0][18:0]      dr2_min;
  logic [CONDITIONS-1:0][18:0]      dr2_max;
  logic [CONDITIONS-1:0][23:0]      mass_min;
  logic [CONDITIONS-1:0][23:0]      mass_max;
  logic                             read_valid;
  logic [31:0]                      read_data;

  gt_tile_config #(.CONDITIONS(CONDITIONS)) u_config (
    .core_clk       (core_clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .type_a         (type_a),
    .type_b         (type_b),
    .cond_enable    (cond_enable),
    .leg_a_pt_min   (leg_a_pt_min),
    .leg_a_pt_max   (leg_a_pt_max),
    .leg_a_qual_min (leg_a_qual_min),
    .leg_a_eta_min  (leg_a_eta_min),
    .leg_a_eta_max  (leg_a_eta_max),
    .leg_b_pt_min   (leg_b_pt_min),
    .leg_b_pt_max   (leg_b_pt_max),
    .leg_b_qual_min (leg_b_qual_min),
    .leg_b_eta_min  (leg_b_eta_min),
    .leg_b_eta_max  (leg_b_eta_max),
    .dr2_min        (dr2_min),
    .dr2_max        (dr2_max),
    .mass_min       (mass_min),
    .mass_max       (mass_max),
    .read_valid     (read_valid),
    .read_data      (read_data)
  );

  // OBJECT CAPTURE
  logic [143:0] objects_a;
  logic [143:0] objects_b;
  logic [1:0]   crossing_type_a;
  logic [1:0]   crossing_type_b;
  logic         crossing_start;

  gt_tile_capture u_capture (
    .core_clk       (core_clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .bc_valid       (bc_valid),
    .bc_type        (bc_type),
    .bc_data        (bc_data),
    .type_a         (type_a),
    .type_b         (type_b),
    .objects_a      (objects_a),
    .objects_b      (objects_b),
    .crossing_type_a(crossing_type_a),
    .crossing_type_b(crossing_type_b),
    .crossing_start (crossing_start)
  );

  logic [3:0][11:0] pt_a;
  logic [3:0][8:0]  eta_a;
  logic [3:0][3:0]  quality_a;
  logic [3:0][11:0] pt_b;
  logic [3:0][8:0]  eta_b;
  logic [3:0][3:0]  quality_b;

  for (genvar o = 0; o < 4; o++) begin : g_object
    assign pt_a[o] = objects_a[36 * o +: 12];
    assign eta_a[o] = objects_a[36 * o + 12 +: 9];
    assign quality_a[o] = objects_a[36 * o + 29 +: 4];
    assign pt_b[o] = objects_b[36 * o +: 12];
    assign eta_b[o] = objects_b[36 * o + 12 +: 9];
    assign quality_b[o] = objects_b[36 * o + 29 +: 4];
  end

  // PAIR SCAN
  logic        one_type;
  logic        pair_valid;
  logic        pair_first;
  logic        pair_last;
  logic [1:0]  pair_index_i;
  logic [1:0]  pair_index_j;
  logic [35:0] object_i;
  logic [35:0] object_j;

  gt_pair_scanner u_scanner (
    .core_clk       (core_clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .crossing_start (crossing_start),
    .type_a         (crossing_type_a),
    .type_b         (crossing_type_b),
    .objects_a      (objects_a),
    .objects_b      (objects_b),
    .one_type       (one_type),
    .pair_valid     (pair_valid),
    .pair_first     (pair_first),
    .pair_last      (pair_last),
    .pair_index_i   (pair_index_i),
    .pair_index_j   (pair_index_j),
    .object_i       (object_i),
    .object_j       (object_j)
  );

  // PAIR ARITHMETIC
  logic        math_valid;
  logic        math_first;
  logic        math_last;
  logic [18:0] math_dr2;
  logic [23:0] math_mass;
  logic [17:0] math_tag;

  gt_pair_math u_math (
    .core_clk     (core_clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .pair_valid   (pair_valid),
    .pair_first   (pair_first),
    .pair_last    (pair_last),
    .pair_index_i (pair_index_i),
    .pair_index_j (pair_index_j),
    .object_i     (object_i),
    .object_j     (object_j),
    .valid        (math_valid),
    .first        (math_first),
    .last         (math_last),
    .dr2          (math_dr2),
    .mass         (math_mass),
    .tag          (math_tag)
  );

  // RUNNING-BEST FEED
  logic                    loop_first;
  logic                    loop_last;
  logic [COPIES-1:0][23:0] loop_mass;
  logic [17:0]             loop_tag;

  gt_loop_feed #(.COPIES(COPIES)) u_loop_feed (
    .core_clk   (core_clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .valid      (math_valid),
    .first      (math_first),
    .last       (math_last),
    .mass       (math_mass),
    .tag        (math_tag),
    .loop_first (loop_first),
    .loop_last  (loop_last),
    .loop_mass  (loop_mass),
    .loop_tag   (loop_tag)
  );

  // CONDITIONS
  logic [CONDITIONS-1:0]       hit;
  logic [CONDITIONS-1:0][23:0] best_mass;
  logic [CONDITIONS-1:0][17:0] best_tag;

  for (genvar c = 0; c < CONDITIONS; c++) begin : g_condition
    gt_condition u_condition (
      .core_clk       (core_clk),
      .rst_n          (reset_n),
      .scan_en        (scan_en),
      .sample         (crossing_start),
      .enable         (cond_enable[c]),
      .pt_a           (pt_a),
      .eta_a          (eta_a),
      .quality_a      (quality_a),
      .pt_b           (pt_b),
      .eta_b          (eta_b),
      .quality_b      (quality_b),
      .leg_a_pt_min   (leg_a_pt_min[c]),
      .leg_a_pt_max   (leg_a_pt_max[c]),
      .leg_a_qual_min (leg_a_qual_min[c]),
      .leg_a_eta_min  (leg_a_eta_min[c]),
      .leg_a_eta_max  (leg_a_eta_max[c]),
      .leg_b_pt_min   (leg_b_pt_min[c]),
      .leg_b_pt_max   (leg_b_pt_max[c]),
      .leg_b_qual_min (leg_b_qual_min[c]),
      .leg_b_eta_min  (leg_b_eta_min[c]),
      .leg_b_eta_max  (leg_b_eta_max[c]),
      .dr2_min        (dr2_min[c]),
      .dr2_max        (dr2_max[c]),
      .mass_min       (mass_min[c]),
      .mass_max       (mass_max[c]),
      .one_type       (one_type),
      .pair_valid     (math_valid),
      .pair_index_i   (math_tag[17:16]),
      .pair_index_j   (math_tag[15:14]),
      .pair_dr2       (math_dr2),
      .pair_mass      (math_mass),
      .loop_first     (loop_first),
      .loop_mass      (loop_mass[c / 4]),
      .loop_tag       (loop_tag),
      .hit            (hit[c]),
      .best_mass      (best_mass[c]),
      .best_tag       (best_tag[c])
    );
  end

  // RESULT
  gt_tile_result #(.CONDITIONS(CONDITIONS)) u_result (
    .core_clk   (core_clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .loop_last  (loop_last),
    .hit        (hit),
    .best_mass  (best_mass),
    .best_tag   (best_tag),
    .read_valid (read_valid),
    .read_data  (read_data),
    .tile_alg   (tile_alg),
    .res_valid  (res_valid),
    .res_data   (res_data)
  );

endmodule
