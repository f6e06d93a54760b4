// One pair condition: leg cuts, delta-R and mass windows and the running best pair.
module gt_condition (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // crossing sample, one cycle before pair 0 is issued
  input  logic                  sample,
  input  logic                  enable,
  input  logic [3:0][11:0]      pt_a,
  input  logic [3:0][8:0]       eta_a,
  input  logic [3:0][3:0]       quality_a,
  input  logic [3:0][11:0]      pt_b,
  input  logic [3:0][8:0]       eta_b,
  input  logic [3:0][3:0]       quality_b,
  input  logic [11:0]           leg_a_pt_min,
  input  logic [11:0]           leg_a_pt_max,
  input  logic [3:0]            leg_a_qual_min,
  input  logic [8:0]            leg_a_eta_min,
  input  logic [8:0]            leg_a_eta_max,
  input  logic [11:0]           leg_b_pt_min,
  input  logic [11:0]           leg_b_pt_max,
  input  logic [3:0]            leg_b_qual_min,
  input  logic [8:0]            leg_b_eta_min,
  input  logic [8:0]            leg_b_eta_max,

  // windows
  input  logic [18:0]           dr2_min,
  input  logic [18:0]           dr2_max,
  input  logic [23:0]           mass_min,
  input  logic [23:0]           mass_max,

  // pair at the window compare
  input  logic                  one_type,
  input  logic                  pair_valid,
  input  logic [1:0]            pair_index_i,
  input  logic [1:0]            pair_index_j,
  input  logic [18:0]           pair_dr2,
  input  logic [23:0]           pair_mass,

  // pair at the running best
  input  logic                  loop_first,
  input  logic [23:0]           loop_mass,
  input  logic [17:0]           loop_tag,

  output logic                  hit,
  output logic [23:0]           best_mass,
  output logic [17:0]           best_tag
);

  function automatic logic leg_pass(
    input logic        [11:0] pt,
    input logic signed [8:0]  eta,
    input logic        [3:0]  quality,
    input logic        [11:0] pt_min,
    input logic        [11:0] pt_max,
    input logic        [3:0]  qual_min,
    input logic signed [8:0]  eta_min,
    input logic signed [8:0]  eta_max
  );
    leg_pass = (pt != 12'd0) & (pt >= pt_min) & (pt <= pt_max) & (eta >= eta_min) & (eta <= eta_max) & (quality >= qual_min);
  endfunction

  // LEG CUTS AND ENABLE, SAMPLED ONCE A CROSSING
  logic [3:0] leg_a_next;
  logic [3:0] leg_b_next;
  logic [3:0] leg_a;
  logic [3:0] leg_b;
  logic       enabled;
  logic       sample_clk;

  for (genvar o = 0; o < 4; o++) begin : g_leg
    assign leg_a_next[o] = leg_pass(pt_a[o], eta_a[o], quality_a[o], leg_a_pt_min, leg_a_pt_max, leg_a_qual_min, leg_a_eta_min, leg_a_eta_max);
    assign leg_b_next[o] = leg_pass(pt_b[o], eta_b[o], quality_b[o], leg_b_pt_min, leg_b_pt_max, leg_b_qual_min, leg_b_eta_min, leg_b_eta_max);
  end

  gt_clock_gate u_sample_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (sample),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      leg_a <= '0;
      leg_b <= '0;
    end else begin
      enabled <= enable;
      leg_a <= leg_a_next;
      leg_b <= leg_b_next;
    end
  end

  // WINDOW COMPARE
  logic legs_pass;
  logic dr2_inside;
  logic mass_inside;
  logic pass;

  assign legs_pass = (leg_a[pair_index_i] & leg_b[pair_index_j]) | (one_type & leg_a[pair_index_j] & leg_b[pair_index_i]);
  assign dr2_inside = (pair_dr2 >= dr2_min) & (pair_dr2 <= dr2_max);
  assign mass_inside = (pair_mass >= mass_min) & (pair_mass <= mass_max);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pass <= 1'b0;
    end else begin
      pass <= pair_valid & enabled & legs_pass & dr2_inside & mass_inside;
    end
  end

  // RUNNING BEST
  // Pair 0 of a crossing clears the hit, so the previous crossing's best is
  // replaced by the first passing pair whatever its mass.
  logic update;
  logic best_clk;

  assign update = pass & (loop_first | ~hit | (loop_mass > best_mass));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else begin
      hit <= pass | (hit & ~loop_first);
    end
  end

  gt_clock_gate u_best_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (update),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_mass <= loop_mass;
    best_tag <= loop_tag;
  end

endmodule
