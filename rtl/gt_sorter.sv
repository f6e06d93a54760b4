// Type multiplexer and pruned bitonic network that keeps the four highest-pT words of one type a cycle.
module gt_sorter (
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   sort_valid,
  input  logic [1:0]             sort_type,
  input  logic [3:0][11:0][35:0] type_words,   // register files, type then slot
  output logic                   out_valid,
  output logic [1:0]             out_type,
  output logic [3:0][35:0]       out_words     // object 0 has the highest pT
);

  // A lane is {word, inverted slot}, so its sort key {pT, inverted slot} is lane[15:0]
  typedef logic [39:0] lane_t;

  function automatic logic [79:0] exchange(input lane_t first, input lane_t second);
    if (first[15:0] > second[15:0]) begin
      return {first, second};
    end
    return {second, first};
  endfunction

  function automatic lane_t pick(input logic [3:0] select, input lane_t a, input lane_t b, input lane_t c, input lane_t d);
    return ({40{select[0]}} & a) | ({40{select[1]}} & b) | ({40{select[2]}} & c) | ({40{select[3]}} & d);
  endfunction

  // Two levels on four lanes: (a, b) and (c, d) are exchanged, then the two higher lanes
  // are exchanged with each other and the two lower lanes with each other. All six
  // compares are made on the inputs and each output is a one-hot pick, so the two
  // levels cost one compare and one select in depth.
  function automatic logic [159:0] exchange_twice(input lane_t a, input lane_t b, input lane_t c, input lane_t d);
    logic       a_over_b;
    logic       c_over_d;
    logic       a_over_c;
    logic       a_over_d;
    logic       b_over_c;
    logic       b_over_d;
    logic [3:0] highest;
    logic [3:0] second;
    logic [3:0] third;
    logic [3:0] lowest;
    a_over_b = a[15:0] > b[15:0];
    c_over_d = c[15:0] > d[15:0];
    a_over_c = a[15:0] > c[15:0];
    a_over_d = a[15:0] > d[15:0];
    b_over_c = b[15:0] > c[15:0];
    b_over_d = b[15:0] > d[15:0];
    highest[0] = a_over_b & a_over_c & a_over_d;
    highest[1] = !a_over_b & b_over_c & b_over_d;
    highest[2] = !a_over_c & !b_over_c & c_over_d;
    highest[3] = !a_over_d & !b_over_d & !c_over_d;
    second[0] = a_over_b & (c_over_d ? !a_over_c : !a_over_d);
    second[1] = !a_over_b & (c_over_d ? !b_over_c : !b_over_d);
    second[2] = c_over_d & (a_over_b ? a_over_c : b_over_c);
    second[3] = !c_over_d & (a_over_b ? a_over_d : b_over_d);
    third[0] = !a_over_b & (c_over_d ? a_over_d : a_over_c);
    third[1] = a_over_b & (c_over_d ? b_over_d : b_over_c);
    third[2] = !c_over_d & (a_over_b ? !b_over_c : !a_over_c);
    third[3] = c_over_d & (a_over_b ? !b_over_d : !a_over_d);
    lowest[0] = !a_over_b & !a_over_c & !a_over_d;
    lowest[1] = a_over_b & !b_over_c & !b_over_d;
    lowest[2] = a_over_c & b_over_c & !c_over_d;
    lowest[3] = a_over_d & b_over_d & c_over_d;
    return {pick(highest, a, b, c, d), pick(second, a, b, c, d), pick(third, a, b, c, d), pick(lowest, a, b, c, d)};
  endfunction

  // Two levels on four lanes: (a, b) is exchanged, then its higher lane is merged with c
  // and its lower lane with d, keeping the higher of each. Compares as in exchange_twice.
  function automatic logic [79:0] exchange_merge(input lane_t a, input lane_t b, input lane_t c, input lane_t d);
    logic       a_over_b;
    logic       a_over_c;
    logic       a_over_d;
    logic       b_over_c;
    logic       b_over_d;
    logic [3:0] upper;
    logic [3:0] lower;
    a_over_b = a[15:0] > b[15:0];
    a_over_c = a[15:0] > c[15:0];
    a_over_d = a[15:0] > d[15:0];
    b_over_c = b[15:0] > c[15:0];
    b_over_d = b[15:0] > d[15:0];
    upper[0] = a_over_b & a_over_c;
    upper[1] = !a_over_b & b_over_c;
    upper[2] = a_over_b ? !a_over_c : !b_over_c;
    upper[3] = 1'b0;
    lower[0] = !a_over_b & a_over_d;
    lower[1] = a_over_b & b_over_d;
    lower[2] = 1'b0;
    lower[3] = a_over_b ? !b_over_d : !a_over_d;
    return {pick(upper, a, b, c, d), pick(lower, a, b, c, d)};
  endfunction

  // STAGE 1: LEVEL 1, TYPE MULTIPLEXER
  // Level 1 is built once per type, ahead of the multiplexer, because the register files
  // are stable while they are read and the select fans out to every lane bit. The select
  // tree then runs in parallel with the level-1 compare instead of in front of it.
  lane_t [3:0][11:0] lanes;
  lane_t [3:0][11:0] level1;
  lane_t [11:0]      selected;
  lane_t [11:0]      stage1;
  logic              stage1_valid;
  logic [1:0]        stage1_type;
  logic              stage1_clk;

  // Even pairs descending, odd pairs ascending, so each group of four is bitonic
  for (genvar kind = 0; kind < 4; kind++) begin : g_type
    for (genvar slot = 0; slot < 12; slot++) begin : g_slot
      assign lanes[kind][slot] = {type_words[kind][slot], ~4'(slot)};
    end
    for (genvar group = 0; group < 3; group++) begin : g_group
      assign {level1[kind][4*group], level1[kind][4*group+1]} = exchange(lanes[kind][4*group], lanes[kind][4*group+1]);
      assign {level1[kind][4*group+3], level1[kind][4*group+2]} = exchange(lanes[kind][4*group+2], lanes[kind][4*group+3]);
    end
  end

  assign selected = level1[sort_type];

  gt_clock_gate u_stage1_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (sort_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1 <= selected;
  end

  // STAGE 2: LEVELS 2 AND 3, GROUPS OF FOUR SORTED
  // Level 2 exchanges lanes (0, 2) and (1, 3), level 3 lanes (0, 1) and (2, 3)
  lane_t [11:0] level3;
  lane_t [11:0] stage2;
  logic         stage2_valid;
  logic [1:0]   stage2_type;
  logic         stage2_clk;

  for (genvar group = 0; group < 3; group++) begin : g_group
    assign {level3[4*group], level3[4*group+1], level3[4*group+2], level3[4*group+3]} =
      exchange_twice(stage1[4*group], stage1[4*group+2], stage1[4*group+1], stage1[4*group+3]);
  end

  gt_clock_gate u_stage2_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2 <= level3;
  end

  // STAGE 3: LEVELS 4 AND 5, TOP FOUR OF GROUPS 0 AND 1
  // Group 3 holds the four empty lanes. An empty lane has key zero and loses every
  // compare against a slot lane, so the merge of groups 2 and 3 is group 2 unchanged.
  // Level 4 keeps the higher of lanes i and 7 - i, level 5 exchanges (0, 2) and (1, 3).
  lane_t [3:0] level5;
  lane_t [3:0] merge_losers;   // lower half of each merge, not needed
  lane_t [3:0] stage3_merged;
  lane_t [3:0] stage3_carried;
  logic        stage3_valid;
  logic [1:0]  stage3_type;
  logic        stage3_clk;

  assign {level5[0], level5[2], merge_losers[0], merge_losers[1]} = exchange_twice(stage2[0], stage2[7], stage2[2], stage2[5]);
  assign {level5[1], level5[3], merge_losers[2], merge_losers[3]} = exchange_twice(stage2[1], stage2[6], stage2[3], stage2[4]);

  gt_clock_gate u_stage3_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_merged <= level5;
    stage3_carried <= stage2[11:8];
  end

  // STAGE 4: LEVELS 6 AND 7, TOP FOUR OF ALL LANES
  // Level 6 exchanges (0, 1) and (2, 3), level 7 keeps the higher of lane i and carried lane 3 - i
  lane_t [3:0] level7;
  lane_t [3:0] stage4;
  logic        stage4_valid;
  logic [1:0]  stage4_type;
  logic        stage4_clk;

  assign {level7[0], level7[1]} = exchange_merge(stage3_merged[0], stage3_merged[1], stage3_carried[3], stage3_carried[2]);
  assign {level7[2], level7[3]} = exchange_merge(stage3_merged[2], stage3_merged[3], stage3_carried[1], stage3_carried[0]);

  gt_clock_gate u_stage4_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4 <= level7;
  end

  // STAGE 5: LEVELS 8 AND 9, FINAL ORDER
  lane_t [3:0] level9;
  logic        stage5_clk;

  assign {level9[0], level9[1], level9[2], level9[3]} = exchange_twice(stage4[0], stage4[2], stage4[1], stage4[3]);

  gt_clock_gate u_stage5_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (stage4_valid),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    out_words[0] <= level9[0][39:4];
    out_words[1] <= level9[1][39:4];
    out_words[2] <= level9[2][39:4];
    out_words[3] <= level9[3][39:4];
  end

  // VALID AND TYPE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      out_valid <= 1'b0;
      stage1_type <= 2'd0;
      stage2_type <= 2'd0;
      stage3_type <= 2'd0;
      stage4_type <= 2'd0;
      out_type <= 2'd0;
    end else begin
      stage1_valid <= sort_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      out_valid <= stage4_valid;
      stage1_type <= sort_type;
      stage2_type <= stage1_type;
      stage3_type <= stage2_type;
      stage4_type <= stage3_type;
      out_type <= stage4_type;
    end
  end

endmodule
