// Logic that the leg quality cut adds to the routed tile of release 1.1,
// between the registers that the splice finds or adds. Register outputs come
// from the scan flops' QN pins, so each register input below is the inverse
// of the register's value. The splice (splice.tcl) maps this module onto the
// kit's cells and connects its ports to the tile's nets by register name.
module gt_tile_qual_glue #(
  parameter int CONDITIONS = 9,
  parameter int GROUPS = 3
) (
  // reset_n register, and the added access_data[31:28] registers
  input  logic                          reset_n_qn,
  input  logic [3:0]                    access_data_qn,

  // address registers, one copy for each group of four conditions
  input  logic [GROUPS-1:0][7:0]        address_qn,

  // added qual_min registers: value[27:24] of LEG_A_PT and LEG_B_PT
  input  logic [CONDITIONS-1:0][3:0]    qual_min_a_qn,
  input  logic [CONDITIONS-1:0][3:0]    qual_min_b_qn,

  // quality of the four captured objects of each leg's type
  input  logic [3:0][3:0]               quality_a_qn,
  input  logic [3:0][3:0]               quality_b_qn,

  // inputs of the leg registers as release 1.1 computes them
  input  logic [CONDITIONS-1:0][3:0]    leg_a_d,
  input  logic [CONDITIONS-1:0][3:0]    leg_b_d,

  // result lane: step[6:4] and read_second of gt_tile_result, read_valid of
  // gt_tile_config, the added read_data[31:28] registers, and the inputs of
  // res_data[15:12] as release 1.1 computes them
  input  logic [2:0]                    step_qn,
  input  logic                          read_valid_qn,
  input  logic                          read_second_qn,
  input  logic [3:0]                    read_data_qn,
  input  logic [3:0]                    res_data_d,

  // inputs of the added registers, and of the leg registers with the cut
  output logic [3:0]                    qual_min_d,
  output logic [CONDITIONS-1:0][3:0]    leg_a_cut_d,
  output logic [CONDITIONS-1:0][3:0]    leg_b_cut_d,
  output logic [3:0]                    read_data_d,
  output logic [3:0]                    res_data_read_d
);

  localparam int FIRST_CONDITION = 8;      // address[7:3] of condition 0
  localparam int LEG_A_PT        = 0;
  localparam int LEG_B_PT        = 2;

  // WRITE DATA WITH THE SYNCHRONOUS RESET
  assign qual_min_d = ~access_data_qn & {4{~reset_n_qn}};

  // QUALITY CUT ON EACH LEG REGISTER
  // Inverting both sides of an unsigned compare reverses it: quality is at
  // least qual_min exactly when qual_min's inverse is at least quality's.
  for (genvar c = 0; c < CONDITIONS; c++) begin : g_condition
    for (genvar o = 0; o < 4; o++) begin : g_object
      assign leg_a_cut_d[c][o] = leg_a_d[c][o] & (qual_min_a_qn[c] >= quality_a_qn[o]);
      assign leg_b_cut_d[c][o] = leg_b_d[c][o] & (qual_min_b_qn[c] >= quality_b_qn[o]);
    end
  end

  // READ-BACK OF BITS 31:28
  logic [CONDITIONS-1:0]      select_a;
  logic [CONDITIONS-1:0]      select_b;
  logic [CONDITIONS:0][3:0]   read_collect;

  assign read_collect[0] = 4'b0;

  for (genvar c = 0; c < CONDITIONS; c++) begin : g_read
    assign select_a[c] = (~address_qn[c / 4] == {5'(FIRST_CONDITION + c), 3'(LEG_A_PT)});
    assign select_b[c] = (~address_qn[c / 4] == {5'(FIRST_CONDITION + c), 3'(LEG_B_PT)});
    assign read_collect[c + 1] = read_collect[c] | ({4{select_a[c]}} & ~qual_min_a_qn[c]) | ({4{select_b[c]}} & ~qual_min_b_qn[c]);
  end

  assign read_data_d = read_collect[CONDITIONS];

  // SECOND READ BEAT
  // The result lane carries read_data[31:16] in the cycle after a read's
  // first beat, when no record step comes first (gt_tile_result). Release
  // 1.1's read_data[31:28] are zero, so its res_data[15:12] take nothing in
  // that beat; the added registers are ORed in.
  logic second_beat;

  assign second_beat = ~reset_n_qn & (&step_qn) & read_valid_qn & ~read_second_qn;
  assign res_data_read_d = res_data_d | ({4{second_beat}} & ~read_data_qn);

endmodule
