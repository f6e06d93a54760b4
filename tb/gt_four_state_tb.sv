module gt_four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // PARAMETERS
  localparam int  CONDITIONS = 9;
  localparam int  ALG_BITS = 16 * CONDITIONS;
  localparam int  CORE_CHECK_FROM = 12;         // core outputs at their reset values 12 cycles after core_rst_n falls
  localparam int  FIRST_SOC = 780;              // core cycle of the first soc
  localparam int  LAST_CYCLE = FIRST_SOC + 25 + 56 + 17 + 40;
  localparam logic [31:0] ID_VALUE = {16'h4754, 8'(CONDITIONS), 8'd16};

  `include "gt_tb_harness.svh"

  // RESULT
  int errors = 0;
  int core_checked = 0;
  int fab_checked = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("FAIL %s", message);
  endtask

  task automatic finish_run();
    $display("checked the core outputs in %0d cycles and the AHB outputs in %0d fabric cycles", core_checked, fab_checked);
    if (errors > 20)
      $display("%0d more failures not shown", errors - 20);
    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  endtask

  // RESETS
  // Each at its minimum: core_rst_n low at two core edges, ahb_hresetn at one
  // fabric edge. The early-release options let go of a reset before its
  // clock has sampled it.
  string early_release = "";

  initial begin
    void'($value$plusargs("early_release=%s", early_release));
    fork
      begin
        if (early_release == "core")
          #0.2;
        else
          #2.0;
        core_rst_n = 1'b1;
      end
      begin
        if (early_release == "fabric")
          #0.2;
        else
          #(FAB_PHASE + 2.0);
        ahb_hresetn = 1'b1;
      end
    join
  end

  // X AND Z CHECKS
  bit bus_used = 0;                             // a transfer has started

  function automatic bit unknown(input logic [143:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic check_port(input string port, input logic [143:0] value);
    if (unknown(value))
      fail($sformatf("%s unknown at %0.3f ns: %h", port, $realtime, value));
  endtask

  always @(negedge core_clk) begin
    check_port("scan_out", scan_out);
    if (scan_out !== 17'd0)
      fail($sformatf("scan_out %h at %0.3f ns, expected 0", scan_out, $realtime));
    if (core_cyc >= CORE_CHECK_FROM) begin
      core_checked++;
      check_port("alg_valid", alg_valid);
      check_port("alg_bits", alg_bits);
      check_port("ro_valid", ro_valid);
      check_port("ro_first", ro_first);
      check_port("ro_data", ro_data);
    end
  end

  always @(negedge fab_clk) begin
    if (ahb_hresetn === 1'b1 || early_release == "fabric") begin
      fab_checked++;
      check_port("ahb_hreadyout", ahb_hreadyout);
      check_port("ahb_hresp", ahb_hresp);
      check_port("ahb_hrdata", ahb_hrdata);
      if (!bus_used && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0))
        fail($sformatf("AHB outputs at %0.3f ns: hreadyout %b hresp %b hrdata %h, expected 1, 0 and 0",
                       $realtime, ahb_hreadyout, ahb_hresp, ahb_hrdata));
    end
  end

  // Values in reset, before any crossing and any transfer
  always @(negedge core_clk) begin
    if (core_cyc >= CORE_CHECK_FROM && core_cyc < FIRST_SOC
        && (alg_valid !== 1'b0 || alg_bits !== '0 || ro_valid !== 1'b0 || ro_first !== 1'b0 || ro_data !== '0))
      fail($sformatf("core outputs at %0.3f ns: alg_valid %b alg_bits %h ro_valid %b ro_first %b ro_data %h, expected all low",
                     $realtime, alg_valid, alg_bits, ro_valid, ro_first, ro_data));
  end

  // CROSSING RESULTS
  // Condition 0 of tile 0 (bit 0) passes only with two muons, condition 0 of
  // tile 3 (bit 27) with a muon and a jet.
  int alg_pulses = 0;
  int headers = 0;

  always @(negedge core_clk) begin : results
    int rel;
    rel = core_cyc - FIRST_SOC;
    if (alg_valid === 1'b1) begin
      alg_pulses++;
      if (rel != 50 + 25 * (alg_pulses - 1))
        fail($sformatf("alg_valid in cycle %0d after the first soc", rel));
      if (alg_pulses == 1 && alg_bits !== ((144'd1 << 27) | 144'd1))
        fail($sformatf("alg_bits of crossing 0: %h, expected bits 0 and 27", alg_bits));
      if (alg_pulses == 2 && alg_bits !== (144'd1 << 27))
        fail($sformatf("alg_bits of crossing 1: %h, expected bit 27", alg_bits));
    end
    if (ro_first === 1'b1) begin
      headers++;
      if (rel != 56 + 25 * (headers - 1) || ro_data[59:48] !== 12'(headers - 1))
        fail($sformatf("readout header %h in cycle %0d after the first soc", ro_data, rel));
    end
  end

  // AHB MASTER
  // One transfer at a time, driven at the falling edge of fab_clk.
  assign ahb_hready = 1'b1;                     // no other slave on the bus

  task automatic ahb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic resp, output logic [31:0] rdata);
    @(negedge fab_clk);
    bus_used = 1;
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'd2;
    ahb_hwrite = write;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'd0;
    while (ahb_hreadyout !== 1'b1)
      @(negedge fab_clk);
    resp = ahb_hresp;
    rdata = ahb_hrdata;
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic        resp;
    logic [31:0] rdata;
    ahb_transfer(1'b1, addr, wdata, resp, rdata);
    if (resp !== 1'b0)
      fail($sformatf("write %04h got resp %b", addr, resp));
  endtask

  task automatic ahb_read_check(input logic [15:0] addr, input logic [31:0] expected);
    logic        resp;
    logic [31:0] rdata;
    ahb_transfer(1'b0, addr, 32'd0, resp, rdata);
    if (resp !== 1'b0 || rdata !== expected)
      fail($sformatf("read %04h: resp %b data %h, expected 0 and %h", addr, resp, rdata, expected));
  endtask

  function automatic logic [15:0] cond_addr(input int tile, input int condition, input int register);
    return 16'h4000 + 16'(tile * 'h400) + 16'(4 * ('h40 + 8 * condition + register));
  endfunction

  task automatic program_open(input int tile);
    ahb_write(cond_addr(tile, 0, 0), 32'h0fff_0000);
    ahb_write(cond_addr(tile, 0, 1), 32'h00ff_0100);
    ahb_write(cond_addr(tile, 0, 2), 32'h0fff_0000);
    ahb_write(cond_addr(tile, 0, 3), 32'h00ff_0100);
    ahb_write(cond_addr(tile, 0, 5), 32'h0007_ffff);
    ahb_write(cond_addr(tile, 0, 7), 32'h00ff_ffff);
    ahb_write(16'h4004 + 16'(tile * 'h400), 32'd1);
  endtask

  // Idle for a few hundred cycles, then tile 0 (mu-mu) and tile 3 (mu-jet)
  // each get one open condition
  initial begin
    while (core_cyc < 300)
      @(posedge core_clk);
    ahb_read_check(16'h0000, ID_VALUE);
    ahb_read_check(16'h0004, 32'd0);
    ahb_read_check(16'h0108, 32'd0);
    ahb_write(16'h4c00, 32'hc);
    program_open(0);
    program_open(3);
    ahb_read_check(cond_addr(3, 0, 1), 32'h00ff_0100);
    if (core_cyc >= FIRST_SOC)
      fail($sformatf("programming ended in core cycle %0d, after the first soc", core_cyc));
  end

  // OBJECTS
  // Two crossings: three muons and four jets, then one muon and two jets.
  function automatic logic [35:0] object_word(input int pt, input int eta, input int phi, input int tag);
    return {3'(tag), 4'(tag + 1), 8'(phi), 9'(eta), 12'(pt)};
  endfunction

  always @(negedge core_clk) begin : object_driver
    int rel;
    int k;
    int slot;
    bit soc;
    bit muon;
    bit jet;
    rel = core_cyc - FIRST_SOC;
    k = rel / 25;
    slot = rel % 25;
    soc = rel >= 0 && rel < 50 && slot == 0;
    muon = rel >= 0 && rel < 50 && slot < (k == 0 ? 3 : 1);
    jet = rel >= 0 && rel < 50 && slot < (k == 0 ? 4 : 2);
    obj_mu_soc <= soc;
    obj_eg_soc <= soc;
    obj_tau_soc <= soc;
    obj_jet_soc <= soc;
    obj_mu_valid <= muon;
    obj_mu_data <= muon ? object_word(120 + 70 * slot + k, 30 * slot - 40, 60 * slot + 7 * k, slot) : '0;
    obj_jet_valid <= jet;
    obj_jet_data <= jet ? object_word(400 - 50 * slot, 100 - 45 * slot, 200 + 20 * slot, slot + 3) : '0;
  end

  // END OF RUN
  initial begin
    while (core_cyc < LAST_CYCLE)
      @(posedge core_clk);
    if (alg_pulses < 2 || headers < 2)
      fail($sformatf("the crossings gave %0d algorithm words and %0d readout headers, expected at least 2", alg_pulses, headers));
    finish_run();
  end

  initial begin
    #(2.0 * LAST_CYCLE);
    fail("watchdog: the run did not end");
    finish_run();
  end

endmodule
