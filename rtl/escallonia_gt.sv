// Escallonia-GT: object ports, sorter, broadcast to sixteen condition tiles, algorithm word and readout.
module escallonia_gt (
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         ahb_hresetn,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,

  // object ports, west
  input  logic [35:0]  obj_mu_data,
  input  logic         obj_mu_valid,
  input  logic         obj_mu_soc,
  input  logic [35:0]  obj_eg_data,
  input  logic         obj_eg_valid,
  input  logic         obj_eg_soc,
  input  logic [35:0]  obj_tau_data,
  input  logic         obj_tau_valid,
  input  logic         obj_tau_soc,
  input  logic [35:0]  obj_jet_data,
  input  logic         obj_jet_valid,
  input  logic         obj_jet_soc,

  // algorithm word and readout, east
  output logic [143:0] alg_bits,
  output logic         alg_valid,
  output logic         ro_valid,
  output logic         ro_first,
  output logic [63:0]  ro_data,

  // AHB-Lite slave, north
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  localparam int CONDITIONS = 9;    // must match the default of gt_tile
  localparam int TILES = 16;

  // chains are stitched in the flow
  assign scan_out = '0;

  // CORE RESET
  // With the pin high from cycle R the synchronizer output rises at edge R + 18 and the
  // pipeline adds 7 edges, so the core leaves reset at edge R + 25 and an soc on the pins
  // in cycle R + 24 is the first one taken. STRETCH and DEPTH change together.
  logic sync_rst_n;
  logic rst_n;
  logic tile_rst_n;
  logic core_in_reset;

  gt_reset_sync #(
    .STRETCH (16)
  ) u_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .rst_n       (sync_rst_n)
  );

  gt_reset_pipe #(
    .DEPTH (7)
  ) u_reset_pipe (
    .core_clk      (core_clk),
    .sync_rst_n    (sync_rst_n),
    .rst_n         (rst_n),
    .tile_rst_n    (tile_rst_n),
    .core_in_reset (core_in_reset)
  );

  // OBJECT PORTS AND REGISTER FILES
  logic [3:0][35:0]       obj_data;
  logic [3:0]             obj_valid;
  logic [3:0]             obj_soc;
  logic [3:0]             port_valid;
  logic [3:0]             port_soc;
  logic                   slot_take;
  logic [3:0]             slot_number;
  logic [3:0][11:0][35:0] type_words;

  assign obj_data = {obj_jet_data, obj_tau_data, obj_eg_data, obj_mu_data};
  assign obj_valid = {obj_jet_valid, obj_tau_valid, obj_eg_valid, obj_mu_valid};
  assign obj_soc = {obj_jet_soc, obj_tau_soc, obj_eg_soc, obj_mu_soc};

  for (genvar kind = 0; kind < 4; kind++) begin : g_type
    logic [11:0] word_enable;
    logic [35:0] write_data;

    gt_obj_port u_port (
      .core_clk    (core_clk),
      .obj_data    (obj_data[kind]),
      .obj_valid   (obj_valid[kind]),
      .obj_soc     (obj_soc[kind]),
      .slot_take   (slot_take),
      .slot_number (slot_number),
      .port_valid  (port_valid[kind]),
      .port_soc    (port_soc[kind]),
      .word_enable (word_enable),
      .write_data  (write_data)
    );

    gt_obj_regfile u_regfile (
      .core_clk    (core_clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .word_enable (word_enable),
      .write_data  (write_data),
      .words       (type_words[kind])
    );
  end

  // CROSSING TIMER
  logic        sort_valid;
  logic [1:0]  sort_type;
  logic        collect_strobe;
  logic        readout_strobe;
  logic        aligned;
  logic [4:0]  next_phase;
  logic [3:0]  align_error;
  logic [3:0]  align_error_clear;
  logic [31:0] drop_count;
  logic        drop_count_clear;
  logic [11:0] crossing_number;

  gt_crossing_timer u_timer (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .port_valid        (port_valid),
    .port_soc          (port_soc),
    .slot_take         (slot_take),
    .slot_number       (slot_number),
    .sort_valid        (sort_valid),
    .sort_type         (sort_type),
    .collect_strobe    (collect_strobe),
    .readout_strobe    (readout_strobe),
    .aligned           (aligned),
    .next_phase        (next_phase),
    .align_error       (align_error),
    .align_error_clear (align_error_clear),
    .drop_count        (drop_count),
    .drop_count_clear  (drop_count_clear),
    .crossing_number   (crossing_number)
  );

  // SORTER AND BROADCAST
  logic             sorted_valid;
  logic [1:0]       sorted_type;
  logic [3:0][35:0] sorted_words;
  logic             bc_valid;
  logic [1:0]       bc_type;
  logic [143:0]     bc_data;

  gt_sorter u_sorter (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .sort_valid (sort_valid),
    .sort_type  (sort_type),
    .type_words (type_words),
    .out_valid  (sorted_valid),
    .out_type   (sorted_type),
    .out_words  (sorted_words)
  );

  gt_broadcast u_broadcast (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sorted_valid (sorted_valid),
    .sorted_type  (sorted_type),
    .sorted_words (sorted_words),
    .bc_valid     (bc_valid),
    .bc_type      (bc_type),
    .bc_data      (bc_data)
  );

  // CONFIGURATION CROSSING
  logic         req;
  logic         req_write;
  logic [15:0]  req_addr;
  logic [31:0]  req_wdata;
  logic         ack;
  logic [31:0]  ack_rdata;
  logic [15:0]  cfg_valid;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [15:0]  res_valid;
  logic [255:0] res_data;

  gt_ahb_slave #(
    .CONDITIONS (CONDITIONS)
  ) u_ahb_slave (
    .fab_clk       (fab_clk),
    .ahb_hresetn   (ahb_hresetn),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .core_in_reset (core_in_reset),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata)
  );

  gt_cfg_bridge #(
    .CONDITIONS (CONDITIONS)
  ) u_cfg_bridge (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .req               (req),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .ack               (ack),
    .ack_rdata         (ack_rdata),
    .aligned           (aligned),
    .next_phase        (next_phase),
    .align_error       (align_error),
    .align_error_clear (align_error_clear),
    .drop_count        (drop_count),
    .drop_count_clear  (drop_count_clear),
    .crossing_number   (crossing_number),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .res_valid         (res_valid),
    .res_data          (res_data)
  );

  // CONDITION TILES
  // Each core scan chain enters its tile's first chain and runs through the other three.
  logic [TILES*CONDITIONS-1:0] tile_alg;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic [3:0] tile_scan_out;

    gt_tile u_tile (
      .core_clk  (core_clk),
      .rst_n     (tile_rst_n),
      .bc_valid  (bc_valid),
      .bc_type   (bc_type),
      .bc_data   (bc_data),
      .cfg_valid (cfg_valid[tile]),
      .cfg_write (cfg_write),
      .cfg_addr  (cfg_addr),
      .cfg_wdata (cfg_wdata),
      .tile_alg  (tile_alg[CONDITIONS*tile +: CONDITIONS]),
      .res_valid (res_valid[tile]),
      .res_data  (res_data[16*tile +: 16]),
      .scan_en   (scan_en),
      .scan_in   ({tile_scan_out[2:0], scan_in[tile]}),
      .scan_out  (tile_scan_out)
    );
  end

  // ALGORITHM WORD AND READOUT
  gt_collect #(
    .CONDITIONS (CONDITIONS)
  ) u_collect (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .collect_strobe (collect_strobe),
    .tile_alg       (tile_alg),
    .alg_bits       (alg_bits),
    .alg_valid      (alg_valid)
  );

  gt_readout u_readout (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .readout_strobe (readout_strobe),
    .res_data       (res_data),
    .align_error    (align_error),
    .ro_valid       (ro_valid),
    .ro_first       (ro_first),
    .ro_data        (ro_data)
  );

endmodule
