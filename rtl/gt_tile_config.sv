// Tile configuration registers, bus decode and read-back.
module gt_tile_config #(
  parameter int CONDITIONS = 12
) (
  input  logic                             core_clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // configuration bus
  input  logic                             cfg_valid,
  input  logic                             cfg_write,
  input  logic [7:0]                       cfg_addr,
  input  logic [31:0]                      cfg_wdata,

  // tile settings
  output logic [1:0]                       type_a,
  output logic [1:0]                       type_b,
  output logic [CONDITIONS-1:0]            cond_enable,
  output logic [CONDITIONS-1:0][11:0]      leg_a_pt_min,
  output logic [CONDITIONS-1:0][11:0]      leg_a_pt_max,
  output logic [CONDITIONS-1:0][3:0]       leg_a_qual_min,
  output logic [CONDITIONS-1:0][8:0]       leg_a_eta_min,
  output logic [CONDITIONS-1:0][8:0]       leg_a_eta_max,
  output logic [CONDITIONS-1:0][11:0]      leg_b_pt_min,
  output logic [CONDITIONS-1:0][11:0]      leg_b_pt_max,
  output logic [CONDITIONS-1:0][3:0]       leg_b_qual_min,
  output logic [CONDITIONS-1:0][8:0]       leg_b_eta_min,
  output logic [CONDITIONS-1:0][8:0]       leg_b_eta_max,
  output logic [CONDITIONS-1:0][18:0]      dr2_min,
  output logic [CONDITIONS-1:0][18:0]      dr2_max,
  output logic [CONDITIONS-1:0][23:0]      mass_min,
  output logic [CONDITIONS-1:0][23:0]      mass_max,

  // read data, valid in the cycle after the access was decoded
  output logic                             read_valid,
  output logic [31:0]                      read_data
);

  localparam logic [7:0] ADDR_TILE_TYPES  = 8'h00;
  localparam logic [7:0] ADDR_COND_ENABLE = 8'h01;
  localparam int         FIRST_CONDITION  = 8;      // cfg_addr[7:3] of condition 0

  // register offsets within a condition
  localparam int LEG_A_PT  = 0;
  localparam int LEG_A_ETA = 1;
  localparam int LEG_B_PT  = 2;
  localparam int LEG_B_ETA = 3;
  localparam int DR2_MIN   = 4;
  localparam int DR2_MAX   = 5;
  localparam int MASS_MIN  = 6;
  localparam int MASS_MAX  = 7;

  // BUS INPUT REGISTERS
  // The address is held in one copy per group of four conditions, so that no
  // copy drives more than a few hundred decode and multiplexer inputs. Each
  // copy has its own clock gate, which also keeps synthesis from merging them.
  localparam int GROUPS = (CONDITIONS + 3) / 4;

  logic                   access;
  logic                   access_write;
  logic [GROUPS-1:0][7:0] access_addr;
  logic [31:0]            access_data;
  logic                   data_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access <= cfg_valid;
      access_write <= cfg_write;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_address
    logic       address_clk;
    logic [7:0] address;

    gt_clock_gate u_gate (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .enable      (cfg_valid),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= cfg_addr;
    end

    assign access_addr[g] = address;
  end

  gt_clock_gate u_data_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (cfg_valid & cfg_write),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    access_data <= cfg_wdata;
  end

  // DECODE
  logic                          write_strobe;
  logic                          write_types;
  logic                          write_enable;
  logic [CONDITIONS-1:0]         condition_selected;
  logic [CONDITIONS-1:0][7:0]    write_condition;

  assign write_strobe = access & access_write;
  assign write_types = write_strobe & (access_addr[0] == ADDR_TILE_TYPES);
  assign write_enable = write_strobe & (access_addr[0] == ADDR_COND_ENABLE);

  for (genvar c = 0; c < CONDITIONS; c++) begin : g_decode
    assign condition_selected[c] = (access_addr[c / 4][7:3] == 5'(FIRST_CONDITION + c));
    for (genvar r = 0; r < 8; r++) begin : g_offset
      assign write_condition[c][r] = write_strobe & condition_selected[c] & (access_addr[c / 4][2:0] == 3'(r));
    end
  end

  // TILE REGISTERS
  gt_config_register #(.WIDTH(4)) u_tile_types (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (write_types),
    .write_data (access_data[3:0]),
    .value      ({type_b, type_a})
  );

  gt_config_register #(.WIDTH(CONDITIONS)) u_cond_enable (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (write_enable),
    .write_data (access_data[CONDITIONS-1:0]),
    .value      (cond_enable)
  );

  // CONDITION REGISTERS
  for (genvar c = 0; c < CONDITIONS; c++) begin : g_condition
    gt_config_register #(.WIDTH(28)) u_leg_a_pt (
      .core_clk   (core_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (write_condition[c][LEG_A_PT]),
      .write_data ({access_data[31:28], access_data[27:16], access_data[11:0]}),
      .value      ({leg_a_qual_min[c], leg_a_pt_max[c], leg_a_pt_min[c]})
    );

    gt_config_register #(.WIDTH(18)) u_leg_a_eta (
      .core_clk   (core_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (write_condition[c][LEG_A_ETA]),
      .write_data ({access_data[24:16], access_data[8:0]}),
      .value      ({leg_a_eta_max[c], leg_a_eta_min[c]})
    );

    gt_config_register #(.WIDTH(28)) u_leg_b_pt (
      .core_clk   (core_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (write_condition[c][LEG_B_PT]),
      .write_data ({access_data[31:28], access_data[27:16], access_data[11:0]}),
      .value      ({leg_b_qual_min[c], leg_b_pt_max[c], leg_b_pt_min[c]})
    );

    gt_config_register #(.WIDTH(18)) u_leg_b_eta (
      .core_clk   (core_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (write_condition[c][LEG_B_ETA]),
      .write_data ({access_data[24:16], access_data[8:0]}),
      .value      ({leg_b_eta_max[c], leg_b_eta_min[c]})
    );

    gt_config_register #(.WIDTH(19)) u_dr2_min (
      .core_clk   (core_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (write_condition[c][DR2_MIN]),
      .write_data (access_data[18:0]),
      .value      (dr2_min[c])
    );

    gt_config_register #(.WIDTH(19)) u_dr2_max (
      .core_clk   (core_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (write_condition[c][DR2_MAX]),
      .write_data (access_data[18:0]),
      .value      (dr2_max[c])
    );

    gt_config_register #(.WIDTH(24)) u_mass_min (
      .core_clk   (core_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (write_condition[c][MASS_MIN]),
      .write_data (access_data[23:0]),
      .value      (mass_min[c])
    );

    gt_config_register #(.WIDTH(24)) u_mass_max (
      .core_clk   (core_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (write_condition[c][MASS_MAX]),
      .write_data (access_data[23:0]),
      .value      (mass_max[c])
    );
  end

  // READ MULTIPLEXER
  // Each condition's word is masked by its own select and the results are
  // ORed, so the choice is an AND-OR tree rather than a priority chain.
  logic [CONDITIONS-1:0][7:0][31:0] condition_word;
  logic [CONDITIONS-1:0][31:0]      condition_read;
  logic [CONDITIONS:0][31:0]        read_collect;
  logic [31:0]                      tile_word;

  always_comb begin
    tile_word = '0;
    if (access_addr[0] == ADDR_TILE_TYPES) begin
      tile_word[3:0] = {type_b, type_a};
    end
    if (access_addr[0] == ADDR_COND_ENABLE) begin
      tile_word[CONDITIONS-1:0] = cond_enable;
    end
  end

  assign read_collect[0] = tile_word;

  for (genvar c = 0; c < CONDITIONS; c++) begin : g_word
    assign condition_word[c][LEG_A_PT] = {leg_a_qual_min[c], leg_a_pt_max[c], 4'b0, leg_a_pt_min[c]};
    assign condition_word[c][LEG_A_ETA] = {7'b0, leg_a_eta_max[c], 7'b0, leg_a_eta_min[c]};
    assign condition_word[c][LEG_B_PT] = {leg_b_qual_min[c], leg_b_pt_max[c], 4'b0, leg_b_pt_min[c]};
    assign condition_word[c][LEG_B_ETA] = {7'b0, leg_b_eta_max[c], 7'b0, leg_b_eta_min[c]};
    assign condition_word[c][DR2_MIN] = {13'b0, dr2_min[c]};
    assign condition_word[c][DR2_MAX] = {13'b0, dr2_max[c]};
    assign condition_word[c][MASS_MIN] = {8'b0, mass_min[c]};
    assign condition_word[c][MASS_MAX] = {8'b0, mass_max[c]};
    assign condition_read[c] = condition_word[c][access_addr[c / 4][2:0]] & {32{condition_selected[c]}};
    assign read_collect[c + 1] = read_collect[c] | condition_read[c];
  end

  // READ DATA REGISTER
  logic read_strobe;
  logic read_clk;

  assign read_strobe = access & ~access_write;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_strobe;
    end
  end

  gt_clock_gate u_read_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (read_strobe),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_collect[CONDITIONS];
  end

endmodule
