module escallonia_gt_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // PARAMETERS
  localparam int CONDITIONS = 9;
  localparam int TILES = 16;
  localparam int ALG_BITS = TILES * CONDITIONS;
  localparam logic [31:0] ID_VALUE = {16'h4754, 8'(CONDITIONS), 8'd16};
  localparam logic [15:0] SOME_TILES = 16'h9249; // tiles 0, 3, 6, 9, 12, 15: one-type and two-type pairs of every type

  `include "gt_tb_harness.svh"

  // RESULT
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  task automatic finish_run();
    $display("checked %0d crossings, %0d with two allowed results; longest AHB wait: write %0d, read %0d fabric cycles",
             sb_crossings_checked, sb_alternatives, ahb_max_write_waits, ahb_max_read_waits);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  `include "gt_tb_model.svh"
  `include "gt_tb_check.svh"
  `include "gt_tb_ahb.svh"

  // WATCHDOG
  real watchdog_ns = 400000.0;

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: run did not end within %0.0f ns", watchdog_ns));
    finish_run();
  end

  // CORE RESET EDGES
  int core_rise_fab = 0;                        // fabric cycle in which core_rst_n rose

  always @(core_rst_n) begin
    if (core_rst_n === 1'b1)
      core_rise_fab = fab_cyc;
  end

  // COMMON STEPS
  task automatic wait_core(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_fab(int n);
    repeat (n) @(posedge fab_clk);
  endtask

  // Waits until a transfer pushed now is shown in fabric cycle target or later.
  task automatic wait_fab_cycle(int target);
    do begin
      @(posedge fab_clk);
      #0.1;
    end while (fab_cyc < target);
  endtask

  // Returns once a core-domain access may start: 12 fabric cycles after core_rst_n rises.
  task automatic wait_core_access();
    while (core_rst_n !== 1'b1 || core_cyc <= core_rst_start + core_rst_len)
      @(posedge core_clk);
    wait_fab_cycle(core_rise_fab + 12);
  endtask

  task automatic core_reset(int len);
    core_rst_start = core_cyc + 1;
    core_rst_len = len;
    wait_core(len + 2);
  endtask

  function automatic int next_phase0(int from);
    int rel;
    rel = from - sb_n0;
    if (!sb_aligned)
      return from;
    return sb_n0 + ((rel + 24) / 25) * 25;
  endfunction

  // Settles a tile write cut by a fabric reset from the value read back.
  task automatic settle_pending(int t, int word, logic [31:0] old_value, logic [31:0] new_value);
    logic [31:0] rdata;
    ahb_read(tile_addr(t, word), rdata);
    if (rdata !== old_value && rdata !== (new_value & tile_reg_mask(word)))
      fail($sformatf("tile %0d word %02h holds %08h after a cut write, expected %08h or %08h",
                     t, word, rdata, old_value, new_value & tile_reg_mask(word)));
    shadow[t][word] = rdata;
    cfg_pend_valid = 0;
  endtask

  function automatic logic [31:0] expected_reg(logic [15:0] addr);
    if (addr == 16'h0000)
      return ID_VALUE;
    if (addr == 16'h0100)
      return {28'd0, sb_align};
    if (addr == 16'h0104)
      return sb_drop;
    if (is_tile_addr(addr))
      return shadow[addr_tile(addr)][addr_word(addr)];
    return 32'd0;
  endfunction

  // Startup checks: ID in the first fabric cycle out of reset, the core
  // domain still in reset, then the first access that may complete.
  task automatic startup();
    logic [31:0] rdata;
    int          id;
    id = ahb_push(0, 16'h0000, 32'd0);
    ahb_wait(id);
    if (op_err[id] !== 1'b0 || op_rdata[id] !== ID_VALUE || op_waits[id] != 0 || op_start_fab[id] != 1)
      fail($sformatf("ID in the first fabric cycle: resp %b data %08h waits %0d cycle %0d",
                     op_err[id], op_rdata[id], op_waits[id], op_start_fab[id]));
    if (op_rdata[id][15:8] != CONDITIONS) begin
      fail($sformatf("ID gives %0d conditions, bench has %0d", op_rdata[id][15:8], CONDITIONS));
      finish_run();
    end
    // From power-up the core domain is in reset only 10 edges after the pin is
    // sampled low, and the fabric sees it two fabric edges later.
    while (core_cyc < 20)
      @(posedge core_clk);
    ahb_read_check(16'h0004, 32'd1, "STATUS in core reset");
    ahb_expect_error(0, 16'h0100, 32'd0, 3'd2, "core access in core reset");
    wait_core_access();
    ahb_read_check(16'h0004, 32'd0, "STATUS");
    ahb_read_check(16'h0100, 32'd0, "ALIGN_ERROR");
    ahb_read_check(16'h0104, 32'd0, "DROP_COUNT");
    ahb_read_check(16'h0108, 32'd0, "CROSSING before alignment");
  endtask

  // DIRECTED CONFIGURATION
  function automatic logic [31:0] random_pt_window();
    int low;
    int high;
    int level;
    low = ($urandom % 4 == 0) ? 0 : $urandom % 120;
    high = ($urandom % 3 == 0) ? 4095 : low + 100 + $urandom % 900;
    level = ($urandom % 3 == 0) ? $urandom % 16 : 0;
    return {4'(level), 12'(high), 4'd0, 12'(low)};
  endfunction

  function automatic logic [31:0] random_eta_window();
    int low;
    int high;
    low = ($urandom % 3 == 0) ? -256 : -($urandom % 150);
    high = ($urandom % 3 == 0) ? 255 : $urandom % 150;
    return {7'd0, 9'(high), 7'd0, 9'(low)};
  endfunction

  task automatic program_condition(int t, int c);
    int dr2_min;
    int mass_min;
    dr2_min = ($urandom % 2) ? 0 : $urandom % 3000;
    mass_min = ($urandom % 2) ? 0 : $urandom % 20000;
    ahb_write(cond_addr(t, c, 0), random_pt_window());
    ahb_write(cond_addr(t, c, 1), random_eta_window());
    ahb_write(cond_addr(t, c, 2), random_pt_window());
    ahb_write(cond_addr(t, c, 3), random_eta_window());
    ahb_write(cond_addr(t, c, 4), dr2_min);
    ahb_write(cond_addr(t, c, 5), ($urandom % 3 == 0) ? 32'h7ffff : dr2_min + 2000 + $urandom % 80000);
    ahb_write(cond_addr(t, c, 6), mass_min);
    ahb_write(cond_addr(t, c, 7), ($urandom % 3 == 0) ? 32'hff_ffff : mass_min + $urandom % 3000000);
  endtask

  task automatic program_open(int t, int c);
    ahb_write(cond_addr(t, c, 0), 32'h0fff_0000);
    ahb_write(cond_addr(t, c, 1), 32'h00ff_0100);
    ahb_write(cond_addr(t, c, 2), 32'h0fff_0000);
    ahb_write(cond_addr(t, c, 3), 32'h00ff_0100);
    ahb_write(cond_addr(t, c, 4), 32'd0);
    ahb_write(cond_addr(t, c, 5), 32'h7ffff);
    ahb_write(cond_addr(t, c, 6), 32'd0);
    ahb_write(cond_addr(t, c, 7), 32'hff_ffff);
  endtask

  // Every type pair once, with conditions 0 and the last enabled and the rest
  // left disabled for the tests that rewrite them under traffic. Only the
  // tiles in the mask get thresholds, which keeps the runs short.
  task automatic program_directed(logic [15:0] tiles);
    for (int t = 0; t < TILES; t++) begin
      ahb_write(tile_addr(t, 0), {28'd0, 2'(t / 4), 2'(t % 4)});
      if (tiles[t]) begin
        program_condition(t, 0);
        program_condition(t, CONDITIONS - 1);
      end
      ahb_write(tile_addr(t, 1), (32'd1 << (CONDITIONS - 1)) | 32'd1);
    end
  endtask

  task automatic start_random_stream(int from);
    drv_random = 1;
    drv_garbage = 1;
    drv_count = 1 << 20;
    drv_start = next_phase0(from);
  endtask

  task automatic stop_stream();
    drv_start = -1;
  endtask

  task automatic check_crossing_register();
    int          id;
    int          low;
    int          high;
    logic [31:0] value;
    id = ahb_push(0, 16'h0108, 32'd0);
    low = (core_cyc - sb_n0) / 25;
    ahb_wait(id);
    high = (core_cyc - sb_n0) / 25;
    value = op_rdata[id % OPS];
    if (op_err[id % OPS] !== 1'b0 || value[16] !== 1'b1 || value[31:17] != 0
        || int'(value[11:0]) < (low - 1) % 4096 || int'(value[11:0]) > high % 4096)
      fail($sformatf("CROSSING read %08h, expected aligned and crossing %0d to %0d", value, low - 1, high));
  endtask

  // VECTOR CASES
  logic [31:0] meta [3];
  logic [47:0] cfg_mem [8192];

  // Writes of a case, pipelined on the bus. Only used before the first soc,
  // because the scoreboard follows one pending tile write at a time.
  task automatic ahb_write_list(int writes);
    int first;
    int last;
    for (int i = 0; i < writes; i += OPS / 2) begin
      first = -1;
      for (int j = i; j < writes && j < i + OPS / 2; j++) begin
        last = ahb_push(1, cfg_mem[j][47:32], cfg_mem[j][31:0]);
        if (first < 0)
          first = last;
      end
      ahb_wait(last);
      for (int id = first; id <= last; id++)
        if (op_err[id % OPS] !== 1'b0)
          fail($sformatf("AHB: write %04h = %08h got ERROR", op_addr[id % OPS], op_wdata[id % OPS]));
    end
  endtask

  // Release 1.1's vectors (tests/cases) carry noise in bits that release 1.1
  // ignores, bits 31:28 of LEG_A_PT and LEG_B_PT among them. Release 1.2 reads
  // those bits as qual_min, so they are cleared here, which keeps release 1.1's
  // selection. Release 1.2's vectors (tests/release_1.2) are written as they stand.
  task automatic load_case(input string folder, output int writes, output int crossings);
    int    fd;
    string dir;
    dir = {folder, "/"};
    foreach (meta[i])
      meta[i] = 32'hffff_ffff;
    fd = $fopen({dir, "meta.hex"}, "r");
    if (fd == 0) begin
      fail({"missing vector case ", dir});
      finish_run();
    end
    $fclose(fd);
    $readmemh({dir, "meta.hex"}, meta);
    if (meta[0] != CONDITIONS) begin
      fail($sformatf("%smeta.hex gives CONDITIONS %0d, bench has %0d", dir, meta[0], CONDITIONS));
      finish_run();
    end
    writes = meta[1];
    crossings = meta[2];
    if (writes > 8192 || crossings > MAX_CROSSINGS || crossings < 1) begin
      fail($sformatf("%smeta.hex: %0d writes and %0d crossings are out of range", dir, writes, crossings));
      finish_run();
    end
    if (writes > 0)
      $readmemh({dir, "config.hex"}, cfg_mem, 0, writes - 1);
    if (folder.substr(0, 10) == "tests/cases")
      for (int w = 0; w < writes; w++)
        if (is_tile_addr(cfg_mem[w][47:32]) && is_leg_pt_word(addr_word(cfg_mem[w][47:32])))
          cfg_mem[w][31:28] = 4'd0;
    $readmemh({dir, "objects.hex"}, obj_mem, 0, crossings * 12 - 1);
    $readmemh({dir, "alg.hex"}, vec_alg, 0, crossings - 1);
    $readmemh({dir, "readout.hex"}, vec_ro, 0, crossings * 17 - 1);
  endtask

  // A case after the first of a run starts from a core reset at the minimum length.
  task automatic run_case(input string folder, input bit workload, input bit after_reset = 0);
    int writes;
    int crossings;
    int end_cycle;
    int checked;
    if (after_reset) begin
      stop_stream();
      core_reset(2);
      wait_core_access();
    end
    load_case(folder, writes, crossings);
    if (!after_reset)
      startup();
    checked = sb_crossings_checked;
    ahb_write_list(writes);
    vec_n = crossings;
    drv_random = 0;
    drv_garbage = !workload;
    drv_len = crossings;
    drv_count = crossings;
    measure = workload;
    drv_start = core_cyc + 4;
    wait_core(30);

    // Status reads while the crossings run
    end_cycle = drv_start + 25 * crossings + 80;
    while (core_cyc + 200 < end_cycle) begin
      check_crossing_register();
      ahb_read_check(16'h0100, 32'd0, "ALIGN_ERROR");
      ahb_read_check(16'h0104, 32'd0, "DROP_COUNT");
      wait_core(100);
    end
    while (core_cyc < end_cycle)
      @(posedge core_clk);
    if (sb_crossings_checked - checked < crossings)
      fail($sformatf("only %0d of %0d crossings were checked", sb_crossings_checked - checked, crossings));

    if (workload) begin
      $display("FIGURE cycles_per_crossing %0d", max_alg_gap);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
      if (alg_pulses < crossings || latency_max < 0)
        fail($sformatf("workload measured %0d algorithm words for %0d crossings", alg_pulses, crossings));
    end
  endtask

  // CORE RESET IN TRAFFIC
  task automatic test_core_reset();
    int          id [5];
    logic [31:0] old_value;
    int          rise;
    int          low_from;
    logic        err;
    logic [31:0] rdata;

    startup();
    program_directed(SOME_TILES);
    start_random_stream(core_cyc + 2);
    wait_core(150);

    // Give the status registers something to lose
    force_soc_cycle[0] = next_phase0(core_cyc + 10) + 15;
    force_soc_mask[0] = 4'b1000;
    drv_extra[1] = 25'h0001000;
    wait_core(100);
    drv_extra[1] = '0;
    wait_core(60);
    ahb_read_check(16'h0100, 32'd8, "ALIGN_ERROR before core reset");
    ahb_read_check(16'h0104, sb_drop, "DROP_COUNT before core reset");
    if (sb_drop == 0)
      fail("bench: no drops counted before the core reset");

    // Reset while a tile read waits, with more transfers queued behind it
    old_value = shadow[3][8'h40];
    id[0] = ahb_push(0, cond_addr(3, 0, 0), 32'd0);
    low_from = core_cyc + 11;
    core_rst_start = low_from;
    core_rst_len = 120;
    rise = low_from + 120;
    stop_stream();
    force_soc_cycle[1] = rise + 23;
    force_soc_mask[1] = 4'b1111;
    drv_start = rise + 24;
    id[1] = ahb_push(0, 16'h0000, 32'd0);
    id[2] = ahb_push(0, 16'h0004, 32'd0);
    id[3] = ahb_push(1, tile_addr(2, 1), 32'hfff);
    id[4] = ahb_push(0, tile_addr(3, 0), 32'd0);
    for (int i = 0; i < 5; i++)
      ahb_wait(id[i]);
    if (!(op_err[id[0]] === 1'b1 || (op_err[id[0]] === 1'b0 && op_rdata[id[0]] === old_value)))
      fail($sformatf("tile read cut by core reset: resp %b data %08h", op_err[id[0]], op_rdata[id[0]]));
    if (op_err[id[1]] !== 1'b0 || op_rdata[id[1]] !== ID_VALUE || op_waits[id[1]] != 0)
      fail($sformatf("ID in core reset: resp %b data %08h waits %0d", op_err[id[1]], op_rdata[id[1]], op_waits[id[1]]));
    if (op_err[id[2]] !== 1'b0 || op_rdata[id[2]] !== 32'd1)
      fail($sformatf("STATUS in core reset: resp %b data %08h", op_err[id[2]], op_rdata[id[2]]));
    if (op_err[id[3]] !== 1'b1)
      fail("tile write in core reset got OKAY");
    if (op_err[id[4]] !== 1'b1)
      fail("tile read in core reset got OKAY");
    ahb_expect_error(0, 16'h0108, 32'd0, 3'd2, "CROSSING in core reset");
    ahb_expect_error(1, 16'h0104, 32'd0, 3'd2, "DROP_COUNT in core reset");

    // Registers after the reset
    wait_core_access();
    ahb_read_check(16'h0004, 32'd0, "STATUS after core reset");
    ahb_read_check(16'h0100, 32'd0, "ALIGN_ERROR after core reset");
    ahb_read_check(16'h0104, 32'd0, "DROP_COUNT after core reset");
    for (int t = 0; t < TILES; t++) begin
      ahb_read_check(tile_addr(t, 0), 32'd0, "TILE_TYPES after core reset");
      ahb_read_check(tile_addr(t, 1), 32'd0, "COND_ENABLE after core reset");
    end
    for (int r = 0; r < 8; r++) begin
      ahb_read_check(cond_addr(3, 0, r), 32'd0, "condition register after core reset");
      ahb_read_check(cond_addr(12, CONDITIONS - 1, r), 32'd0, "condition register after core reset");
    end
    if (!sb_aligned || sb_n0 != rise + 24)
      fail($sformatf("bench: alignment at %0d, expected %0d", sb_n0, rise + 24));
    check_crossing_register();

    // Program again under traffic
    program_directed(SOME_TILES);
    wait_core(200);

    // Access start against the release of a short core reset
    for (int len = 2; len <= 8; len += 6) begin
      core_reset(len);
      while (core_rst_n !== 1'b1)
        @(posedge core_clk);
      wait_fab_cycle(core_rise_fab + 5);
      ahb_expect_error(0, 16'h0100, 32'd0, 3'd2, "core access starting 6 fabric cycles after core reset");
      wait_fab_cycle(core_rise_fab + 12);
      ahb_access(0, 16'h0100, 32'd0, err, rdata);
      if (err !== 1'b0 || rdata !== 32'd0)
        fail($sformatf("core access 12 fabric cycles after core reset: resp %b data %08h", err, rdata));
      ahb_read_check(16'h0004, 32'd0, "STATUS");
      wait_core(100);
    end
    program_directed(16'h8001);
    wait_core(300);
  endtask

  // FABRIC RESET IN TRAFFIC
  // A reset cuts a transfer in each of its cycles. The next transfer starts
  // in the first cycle with ahb_hresetn high.
  task automatic test_fabric_reset();
    int          write_waits;
    int          read_waits;
    int          id;
    int          t;
    int          t2;
    int          word;
    int          word2;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value2;
    logic [31:0] rdata;

    startup();
    program_directed(16'h0021);
    start_random_stream(core_cyc + 2);

    id = ahb_push(1, cond_addr(5, 3, 0), 32'h0123_0045);
    ahb_wait(id);
    write_waits = op_waits[id % OPS];
    id = ahb_push(0, cond_addr(5, 3, 0), 32'd0);
    ahb_wait(id);
    read_waits = op_waits[id % OPS];
    $display("write %0d, read %0d wait cycles", write_waits, read_waits);

    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 1; k <= (pass == 0 ? write_waits : read_waits) + 2; k++) begin
        t = (k + pass * 7) % TILES;
        word = 'h40 + 8 * (1 + k % (CONDITIONS - 2)) + k % 8;
        t2 = (t + 5) % TILES;
        word2 = 'h40 + 8 * (1 + (k + 3) % (CONDITIONS - 2)) + (k + 1) % 8;
        old_value = shadow[t][word];
        new_value = $urandom;
        id = ahb_push(pass == 0, tile_addr(t, word), new_value);
        op_fab_rst_off[id % OPS] = k;
        op_fab_rst_len[id % OPS] = 1;
        ahb_wait(id);
        while (fab_rst_at >= 0 || fab_rst_left > 0)
          @(posedge fab_clk);

        // First transfer after the reset, then the cut register
        value2 = $urandom & tile_reg_mask(word2);
        if (k % 2 == 0) begin
          ahb_write(tile_addr(t2, word2), value2);
          ahb_read_check(tile_addr(t2, word2), value2, "register written first after ahb_hresetn");
        end else begin
          ahb_read_check(tile_addr(t2, word2), shadow[t2][word2], "register read first after ahb_hresetn");
        end
        if (pass == 0 && !op_aborted[id % OPS])
          ahb_read_check(tile_addr(t, word), shadow[t][word], "register of a write ended before ahb_hresetn");
        else if (pass == 0)
          settle_pending(t, word, old_value, new_value);
        else if (!op_aborted[id % OPS] && (op_err[id % OPS] !== 1'b0 || op_rdata[id % OPS] !== old_value))
          fail($sformatf("read ended before ahb_hresetn returned %08h, expected %08h", op_rdata[id % OPS], old_value));
      end
    end

    // Both resets at their minimum in each cycle of a write and a read
    for (int pass = 0; pass < 2; pass++)
      for (int k = 1; k <= (pass == 0 ? write_waits : read_waits) + 2; k++) begin
        id = ahb_push(pass == 0, cond_addr(k % TILES, 2, 0), $urandom);
        op_fab_rst_off[id % OPS] = k;
        op_fab_rst_len[id % OPS] = 1;
        op_core_rst_off[id % OPS] = 4 * k;
        op_core_rst_len[id % OPS] = 2;
        ahb_wait(id);
        while (fab_rst_at >= 0 || fab_rst_left > 0)
          @(posedge fab_clk);
        ahb_read_check(16'h0000, ID_VALUE, "ID first after both resets");
        wait_core_access();
        ahb_read_check(cond_addr(k % TILES, 2, 0), 32'd0, "register after both resets");
        new_value = $urandom & 32'h0fff_0fff;
        ahb_write(cond_addr(k % TILES, 2, 0), new_value);
        ahb_read_check(cond_addr(k % TILES, 2, 0), new_value, "register written after both resets");
      end

    // Registers kept through the fabric resets
    program_directed(SOME_TILES);
    for (int i = 0; i < 20; i++) begin
      id = ahb_push(0, tile_addr(i % TILES, 1), 32'd0);
      op_fab_rst_off[id % OPS] = 1 + i % 6;
      op_fab_rst_len[id % OPS] = 1 + i % 3;
      ahb_wait(id);
      while (fab_rst_at >= 0 || fab_rst_left > 0)
        @(posedge fab_clk);
    end
    for (int t3 = 0; t3 < TILES; t3++) begin
      ahb_read_check(tile_addr(t3, 0), shadow[t3][0], "TILE_TYPES kept through ahb_hresetn");
      ahb_read_check(tile_addr(t3, 1), shadow[t3][1], "COND_ENABLE kept through ahb_hresetn");
      if (SOME_TILES[t3])
        for (int r = 0; r < 8; r++)
          ahb_read_check(cond_addr(t3, 0, r), shadow[t3]['h40 + r], "condition register kept through ahb_hresetn");
    end

    // The same with a jittered fabric clock
    test_hold_sweep(write_waits + 3, 6);
    test_first_access(20);
    for (int t3 = 0; t3 < TILES; t3++) begin
      ahb_read_check(tile_addr(t3, 0), shadow[t3][0], "TILE_TYPES after the jittered resets");
      ahb_read_check(tile_addr(t3, 1), shadow[t3][1], "COND_ENABLE after the jittered resets");
    end
    wait_core(200);
  endtask

  function automatic int random_cut_word();
    return 'h40 + 8 * (1 + $urandom % (CONDITIONS - 2)) + $urandom % 8;
  endfunction

  // HOLDING REGISTERS UNDER A FABRIC RESET
  // A write to a disabled condition is cut by a one-cycle ahb_hresetn at each
  // fabric edge from its address phase to past its end, with the fabric
  // period jittered. The write before it and the one started in the first
  // cycle after the release go to two other registers, so an address or value
  // taken from the wrong transfer shows in one of the three read-backs.
  task automatic test_hold_sweep(int edges, int rounds);
    int          t [3];
    int          word [3];
    logic [15:0] addr [3];
    logic [31:0] value [3];
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    int          id_cut;
    int          id_next;
    int          kept;
    int          taken;
    int          ended;
    int          next_waits;

    kept = 0;
    taken = 0;
    ended = 0;
    next_waits = 0;
    fab_jitter = 1;
    for (int round = 0; round < rounds; round++)
      for (int k = 1; k <= edges; k++) begin
        for (int i = 0; i < 3; i++) begin
          do begin
            t[i] = $urandom % TILES;
            word[i] = random_cut_word();
            addr[i] = tile_addr(t[i], word[i]);
          end while ((i > 0 && addr[i] == addr[0]) || (i > 1 && addr[i] == addr[1]));
          value[i] = $urandom;
        end
        old_value = shadow[t[1]][word[1]];
        new_value = value[1] & tile_reg_mask(word[1]);
        if (new_value == old_value)
          new_value[0] = !new_value[0];
        value[1][0] = new_value[0];

        ahb_write(addr[0], value[0]);
        id_cut = ahb_push(1, addr[1], value[1]);
        op_fab_rst_off[id_cut % OPS] = k;
        op_fab_rst_len[id_cut % OPS] = 1;
        id_next = ahb_push(1, addr[2], value[2]);
        op_min_resets[id_next % OPS] = fab_resets + 1;
        ahb_wait(id_next);
        if (op_err[id_next % OPS] !== 1'b0 || op_start_fab[id_next % OPS] != fab_release)
          fail($sformatf("write after ahb_hresetn at edge %0d: resp %b, started in fabric cycle %0d, release in %0d",
                         k, op_err[id_next % OPS], op_start_fab[id_next % OPS], fab_release));
        if (op_waits[id_next % OPS] > next_waits)
          next_waits = op_waits[id_next % OPS];

        ahb_read(addr[1], rdata);
        if (rdata === new_value)
          taken++;
        else if (rdata === old_value)
          kept++;
        else
          fail($sformatf("tile %0d word %02h holds %08h after ahb_hresetn at edge %0d of its write, expected %08h or %08h",
                         t[1], word[1], rdata, k, old_value, new_value));
        if (!op_aborted[id_cut % OPS]) begin
          ended++;
          if (rdata !== new_value)
            fail($sformatf("tile %0d word %02h holds %08h after a write that ended OKAY, expected %08h",
                           t[1], word[1], rdata, new_value));
        end
        shadow[t[1]][word[1]] = rdata;
        ahb_read_check(addr[0], shadow[t[0]][word[0]], "written before the cut write");
        ahb_read_check(addr[2], shadow[t[2]][word[2]], "written first after ahb_hresetn");
      end
    fab_jitter = 0;
    $display("ahb_hresetn in a write, %0d cases: %0d kept the old value, %0d took the new one (%0d ended before the reset); the next write waited at most %0d cycles",
             rounds * edges, kept, taken, ended, next_waits);
  endtask

  // FIRST ACCESS AFTER A FABRIC RESET
  // The core runs and only ahb_hresetn is pulsed, for one cycle, 0 to 5
  // fabric cycles after the last transfer ended, while its acknowledge may
  // still be on its way back. A tile write or read starts in the first cycle
  // with ahb_hresetn high, or behind one or two STATUS reads.
  task automatic test_first_access(int rounds);
    int          kind;
    int          t;
    int          word;
    logic [31:0] value;
    int          id [3];
    int          ops;
    int          waits [2];

    waits = '{0, 0};
    fab_jitter = 1;
    for (int n = 0; n < rounds; n++) begin
      kind = n % 4;
      t = $urandom % TILES;
      word = random_cut_word();
      value = $urandom;
      ops = kind == 3 ? 3 : kind == 2 ? 2 : 1;

      @(posedge fab_clk);
      #0.1;
      fab_rst_at = fab_cyc + $urandom % 6;
      fab_rst_at_len = 1;
      for (int i = 0; i < ops - 1; i++)
        id[i] = ahb_push(0, 16'h0004, 32'd0);
      id[ops - 1] = ahb_push(kind % 2 == 0, tile_addr(t, word), value);
      for (int i = 0; i < ops; i++)
        op_min_resets[id[i] % OPS] = fab_resets + 1;
      ahb_wait(id[ops - 1]);

      if (op_start_fab[id[0] % OPS] != fab_release)
        fail($sformatf("bench: first transfer after ahb_hresetn started in fabric cycle %0d, release in %0d",
                       op_start_fab[id[0] % OPS], fab_release));
      for (int i = 0; i < ops - 1; i++)
        if (op_err[id[i] % OPS] !== 1'b0 || op_rdata[id[i] % OPS] !== 32'd1)
          fail($sformatf("STATUS in cycle %0d after ahb_hresetn: resp %b data %08h, expected 1",
                         i + 1, op_err[id[i] % OPS], op_rdata[id[i] % OPS]));
      if (op_err[id[ops - 1] % OPS] !== 1'b0)
        fail($sformatf("tile %s in cycle %0d after ahb_hresetn got ERROR",
                       kind % 2 == 0 ? "write" : "read", ops));
      else if (kind % 2 == 1 && op_rdata[id[ops - 1] % OPS] !== shadow[t][word])
        fail($sformatf("tile read in cycle %0d after ahb_hresetn returned %08h, expected %08h",
                       ops, op_rdata[id[ops - 1] % OPS], shadow[t][word]));
      if (op_waits[id[ops - 1] % OPS] > waits[kind % 2])
        waits[kind % 2] = op_waits[id[ops - 1] % OPS];
      if (op_waits[id[ops - 1] % OPS] > (kind % 2 == 0 ? 6 : 10))
        fail($sformatf("tile %s in cycle %0d after ahb_hresetn took %0d wait states",
                       kind % 2 == 0 ? "write" : "read", ops, op_waits[id[ops - 1] % OPS]));
      if (kind % 2 == 0)
        ahb_read_check(tile_addr(t, word), value & tile_reg_mask(word), "written first after ahb_hresetn");
    end
    fab_jitter = 0;
    $display("first access after ahb_hresetn, %0d cases: at most %0d wait states for a write, %0d for a read",
             rounds, waits[0], waits[1]);
  endtask

  // CORE RESET SWEEP
  // Core reset pulses from the minimum up, at every core cycle offset from
  // the address phase of a write or a read to past its end.
  task automatic test_reset_sweep(bit write);
    int          lengths [5] = '{2, 3, 4, 5, 8};
    int          waits;
    int          id;
    int          t;
    logic [15:0] addr;
    logic [31:0] value;
    logic [31:0] next_value;
    int          okay_count;
    int          error_count;

    startup();
    start_random_stream(core_cyc + 2);
    addr = cond_addr(0, 0, 0);
    value = 32'h0aaa_0555;
    ahb_write(addr, value);
    id = ahb_push(write, addr, value);
    ahb_wait(id);
    waits = op_waits[id % OPS];
    okay_count = 0;
    error_count = 0;

    // Every offset at the minimum length. The longer pulses take every third
    // offset, which still meets each of the four core cycles within a fabric
    // cycle, because the internal reset is stretched and the pin length
    // only moves its end.
    for (int l = 0; l < 5; l++)
      for (int off = 0; off <= 4 * (waits + 3); off += l == 0 ? stride : 3 * stride) begin
        id = ahb_push(write, addr, write ? $urandom : 32'd0);
        op_core_rst_off[id % OPS] = off;
        op_core_rst_len[id % OPS] = lengths[l];
        ahb_wait(id);
        if (op_err[id % OPS] === 1'b1)
          error_count++;
        else
          okay_count++;
        if (!write && op_err[id % OPS] === 1'b0 && op_rdata[id % OPS] !== value)
          fail($sformatf("read ended OKAY under a %0d-cycle core reset at offset %0d with %08h, expected %08h",
                         lengths[l], off, op_rdata[id % OPS], value));
        while (core_cyc < core_rst_start + core_rst_len)
          @(posedge core_clk);
        wait_core_access();
        ahb_read_check(addr, 32'd0, $sformatf("after a %0d-cycle core reset at offset %0d", lengths[l], off));
        t = (l * 5 + off) % TILES;
        addr = cond_addr(t, off % CONDITIONS, off % 8);
        next_value = $urandom & tile_reg_mask(addr_word(addr));
        ahb_write(addr, next_value);
        ahb_read_check(addr, next_value, "written after core reset");
        value = next_value;
      end
    $display("core reset sweep: %0d transfers ended OKAY, %0d with ERROR", okay_count, error_count);
    if (!write && error_count == 0)
      fail("bench: no read of the sweep met the core reset");
  endtask

  // ERRORS AND LIMITS
  task automatic test_errors();
    logic [15:0] unmapped [12] = '{16'h0008, 16'h00fc, 16'h010c, 16'h0110, 16'h0200, 16'h2000,
                                   16'h3ffc, 16'h8000, 16'hfffc, 16'h4008, 16'h40fc, 16'h47fc};
    int          id;
    int          first;
    logic [31:0] rdata;
    logic [31:0] value;
    logic        err;

    startup();

    // Register widths, each write followed by its read on a pipelined bus.
    // The ones stay in tile 9, whose other conditions are never enabled.
    first = -1;
    for (int word = 0; word < 'h40 + 8 * CONDITIONS + 8; word++) begin
      if (tile_reg_mask(word) != 0 || word % 7 == 0) begin
        id = ahb_push(1, tile_addr(9, word), 32'hffff_ffff);
        if (first < 0)
          first = id;
        id = ahb_push(0, tile_addr(9, word), 32'd0);
      end
    end
    ahb_wait(id);
    for (int i = first; i <= id; i += 2)
      if (op_err[i % OPS] !== 1'b0 || op_err[(i + 1) % OPS] !== 1'b0
          || op_rdata[(i + 1) % OPS] !== tile_reg_mask(addr_word(op_addr[i % OPS])))
        fail($sformatf("AHB: all ones at %04h read back %08h with resp %b %b", op_addr[i % OPS],
                       op_rdata[(i + 1) % OPS], op_err[i % OPS], op_err[(i + 1) % OPS]));
    // Every tile: types, enables and one register of each kind of one
    // condition, with condition numbers in turn, each write followed by its read
    first = -1;
    for (int t = 0; t < TILES; t++)
      for (int word = 0; word < 6; word++) begin
        int a;
        a = word < 2 ? word : 'h40 + 8 * (t % CONDITIONS) + 2 * (word - 2) + (t / 2) % 2;
        id = ahb_push(1, tile_addr(t, a), word == 0 ? 32'(t % 15 + 1) : $urandom);
        if (first < 0)
          first = id;
        id = ahb_push(0, tile_addr(t, a), 32'd0);
      end
    ahb_wait(id);
    for (int i = first; i <= id; i += 2)
      if (op_err[i % OPS] !== 1'b0 || op_err[(i + 1) % OPS] !== 1'b0
          || op_rdata[(i + 1) % OPS] !== (op_wdata[i % OPS] & tile_reg_mask(addr_word(op_addr[i % OPS]))))
        fail($sformatf("AHB: %08h written at %04h read back %08h with resp %b %b", op_wdata[i % OPS],
                       op_addr[i % OPS], op_rdata[(i + 1) % OPS], op_err[i % OPS], op_err[(i + 1) % OPS]));

    unmapped[9] = tile_addr(4, 2);
    unmapped[10] = tile_addr(7, 'h3f);
    unmapped[11] = tile_addr(15, 'h40 + 8 * CONDITIONS);
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hffff_ffff);
      ahb_read_check(unmapped[i], 32'd0, "unmapped");
    end
    ahb_access(1, 16'h0000, 32'd0, err, rdata);
    ahb_access(1, 16'h0004, 32'hffff_ffff, err, rdata);
    ahb_access(1, 16'h0108, 32'hffff_ffff, err, rdata);
    ahb_read_check(16'h0000, ID_VALUE, "ID after a write");
    ahb_read_check(16'h0004, 32'd0, "STATUS after a write");
    ahb_read_check(16'h0108, 32'd0, "CROSSING after a write");

    // Bad size and misaligned address
    ahb_write(tile_addr(6, 'h41), 32'h0011_0022);
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        ahb_expect_error(1, tile_addr(6, 'h41), 32'hffff_ffff, 3'(size), "bad size");
        ahb_expect_error(0, 16'h0000, 32'd0, 3'(size), "bad size on ID");
      end
    for (int low = 1; low < 4; low++) begin
      ahb_expect_error(1, tile_addr(6, 'h41) + 16'(low), 32'hffff_ffff, 3'd2, "misaligned");
      ahb_expect_error(0, 16'h0004 + 16'(low), 32'd0, 3'd2, "misaligned");
    end
    ahb_read_check(tile_addr(6, 'h41), 32'h0011_0022, "after refused writes");

    // IDLE, BUSY, unselected and not-ready transfers do nothing
    for (int i = 0; i < 4; i++) begin
      id = ahb_push(1, tile_addr(6, 'h41), 32'hffff_ffff, 3'd2, i == 0 ? 2'd0 : 2'd1);
      if (i == 2) begin
        op_trans[id % OPS] = 2'd2;
        op_sel[id % OPS] = 0;
      end
      if (i == 3) begin
        op_trans[id % OPS] = 2'd2;
        op_ghost[id % OPS] = 1;
      end
      ahb_wait(id);
    end
    ahb_read_check(tile_addr(6, 'h41), 32'h0011_0022, "after IDLE, BUSY and unselected writes");

    // Back to back: pipelined transfers of each kind
    first = ahb_push(0, 16'h0000, 32'd0);
    void'(ahb_push(1, tile_addr(6, 'h42), 32'h0033_0044));
    void'(ahb_push(0, tile_addr(6, 'h42), 32'd0));
    void'(ahb_push(0, 16'h0004, 32'd0, 3'd1));
    void'(ahb_push(0, tile_addr(6, 'h41), 32'd0));
    void'(ahb_push(1, 16'h0002, 32'd0));
    void'(ahb_push(0, 16'h0000, 32'd0));
    id = ahb_push(1, tile_addr(6, 'h42), 32'h0055_0066, 3'd2, 2'd3);
    ahb_wait(id);
    if (op_rdata[first % OPS] !== ID_VALUE || op_rdata[(first + 2) % OPS] !== 32'h0033_0044
        || op_err[(first + 3) % OPS] !== 1'b1 || op_rdata[(first + 4) % OPS] !== 32'h0011_0022
        || op_err[(first + 5) % OPS] !== 1'b1 || op_rdata[(first + 6) % OPS] !== ID_VALUE)
      fail("pipelined transfers returned wrong data or response");
    for (int i = 0; i < 8; i++)
      if (i != 3 && i != 5 && op_err[(first + i) % OPS] !== 1'b0)
        fail($sformatf("pipelined transfer %0d got ERROR", i));
    ahb_read_check(tile_addr(6, 'h42), 32'h0055_0066, "SEQ write");

    // Alignment errors: a wrong phase on one port, then ports late by one and two
    program_directed(16'h0201);
    start_random_stream(core_cyc + 2);
    wait_core(100);
    force_soc_cycle[0] = next_phase0(core_cyc + 5) + 17;
    force_soc_mask[0] = 4'b0010;
    wait_core(80);
    ahb_read_check(16'h0100, 32'h2, "ALIGN_ERROR after soc at phase 17 on eg");
    ahb_write(16'h0100, 32'h1);
    ahb_read_check(16'h0100, 32'h2, "ALIGN_ERROR after clearing mu");
    ahb_write(16'h0100, 32'hffff_fff2);
    ahb_read_check(16'h0100, 32'h0, "ALIGN_ERROR after clearing eg");
    wait_core(60);

    stop_stream();
    wait_core(30);
    drv_delay[2] = 1;
    drv_delay[3] = 2;
    drv_random_pct = 95;
    start_random_stream(core_cyc + 2);
    wait_core(250);
    drv_random_pct = 60;
    stop_stream();
    wait_core(30);
    drv_delay[2] = 0;
    drv_delay[3] = 0;
    ahb_read_check(16'h0100, 32'hc, "ALIGN_ERROR with tau late by one and jet by two");
    if (sb_drop[31:24] == 0 || sb_drop[23:16] == 0)
      fail("bench: late ports dropped nothing");
    ahb_read_check(16'h0104, sb_drop, "DROP_COUNT of the late ports");
    ahb_write(16'h0100, 32'hc);
    ahb_write(16'h0104, 32'd0);
    ahb_read_check(16'h0104, 32'd0, "DROP_COUNT after write");
    ahb_read_check(16'h0100, 32'd0, "ALIGN_ERROR after write");

    // Thirteenth objects and words in every dropped phase, up to saturation
    drv_extra[0] = 25'h1fff000;
    drv_extra[1] = 25'h0001000;
    drv_extra[3] = 25'h1000000;
    start_random_stream(core_cyc + 2);
    wait_core(25 * 22);
    drv_extra[0] = '0;
    drv_extra[1] = '0;
    drv_extra[3] = '0;
    wait_core(30);
    if (sb_drop[7:0] != 8'hff)
      fail("bench: mu drops did not saturate");
    ahb_read(16'h0104, rdata);
    if (rdata !== sb_drop)
      fail($sformatf("DROP_COUNT %08h, expected %08h", rdata, sb_drop));
    ahb_read(16'h0104, value);
    $display("DROP_COUNT read twice: %08h then %08h", rdata, value);
    ahb_write(16'h0104, 32'h1234_5678);
    ahb_read_check(16'h0104, 32'd0, "DROP_COUNT after write");
    check_crossing_register();
    wait_core(100);
  endtask

  // EARLY ACCESS AND ENABLE TIMING
  task automatic test_early();
    int          id;
    int          t;
    logic [31:0] value;
    int          phase;
    int          seen;
    int          offsets [$];

    // Tile registers before any soc, and a read that spans the first soc
    startup();
    for (int t = 0; t < TILES; t += 5) begin
      value = $urandom & 32'h0fff_0fff;
      ahb_write(cond_addr(t, 1, 0), value);
      ahb_read_check(cond_addr(t, 1, 0), value, "before any soc");
    end
    stop_stream();
    drv_random = 1;
    drv_garbage = 1;
    drv_count = 6;
    // The read's request reaches the core about 6 cycles after its address
    // phase and the read ends at most 36 cycles after it, so the first soc
    // is placed in every cycle up to 40 (before the request, at the slot
    // decision, in each beat and after the acknowledge). Two later ones
    // check that nothing is left over. Each read must end after exactly the
    // wait states of the issue rule, which holds no read before alignment.
    for (int off = 0; off <= 40; off += stride)
      offsets.push_back(off);
    offsets.push_back(60);
    offsets.push_back(100);
    foreach (offsets[n]) begin
      int off;
      off = offsets[n];
      stop_stream();
      core_reset(2);
      wait_core_access();
      value = $urandom & 32'h00ff_ffff;
      ahb_write(cond_addr(off % TILES, 2, 6), value);
      drv_start = -1;
      timed_read(cond_addr(off % TILES, 2, 6), value, $sformatf("spanning the first soc at offset %0d", off),
                 seen, off);
      while (!sb_aligned)
        @(posedge core_clk);
    end
    wait_core(100);

    // Enable written in each cycle of a scan. Pair (0, 0) has the largest
    // mass, so a scan that saw the enable only from a later pair would
    // report another pair.
    core_reset(2);
    wait_core_access();
    for (int k = 0; k < 2; k++)
      for (int s = 0; s < 12; s++) begin
        obj_mem[k * 12 + s] = '0;
        if (s < 4) begin
          obj_mem[k * 12 + s][37 * 0 +: 37] = {1'b1, 3'(s), 4'(s + 1), 8'd0, 9'd0, 12'(900 - 100 * s - k)};
          obj_mem[k * 12 + s][37 * 2 +: 37] = {1'b1, 3'(s + 2), 4'(s + 5), 8'd64, 9'd100, 12'(800 - 90 * s)};
          obj_mem[k * 12 + s][37 * 3 +: 37] = {1'b1, 3'(s + 4), 4'(s + 9), 8'd32, s == 0 ? 9'd120 : 9'd0, 12'(700 - 80 * s)};
        end
      end
    ahb_write(tile_addr(4, 0), 32'h8);
    program_open(4, 3);
    ahb_write(tile_addr(15, 0), 32'hf);
    program_open(15, 7);
    drv_random = 0;
    drv_garbage = 1;
    drv_len = 2;
    drv_count = 1 << 20;
    drv_start = core_cyc + 2;
    wait_core(100);
    // Each phase is taken once. Tile 4 (two types, 16 pairs) takes the even
    // phases and tile 15 (one type, 6 pairs) the odd ones, so the enable
    // lands in every cycle of a crossing, around the sample edge included.
    for (int target = 0; target < 25; target++) begin
      t = target % 2 == 0 ? 4 : 15;
      ahb_write(tile_addr(t, 1), 32'd0);
      wait_core(60);
      phase = -1;
      while (phase != target) begin
        @(posedge fab_clk);
        phase = (core_cyc - sb_n0) % 25;
      end
      id = ahb_push(1, tile_addr(t, 1), t == 4 ? 32'h8 : 32'h80);
      ahb_wait(id);
      wait_core(40);
    end
    wait_core(100);

    test_first_soc();
  endtask

  // FIRST CROSSING AFTER A CORE RESET
  // Object words with valid high and soc low arrive from the reset up to the
  // first soc, and an soc in cycle R + 23 is ignored. The first soc comes a
  // number of idle cycles after R + 24, the first cycle in which one is taken.
  // Where the idle time allows, the status registers are read before it, and
  // with the longest one condition 0 of tile 0 (mu-mu after reset) is opened
  // so that the first crossing has bits and a record.
  task automatic test_first_soc();
    int          idle [5] = '{0, 1, 37, 110, 413};
    logic [15:0] status_words [2] = '{16'h0108, 16'h0104};
    int          rise;
    int          first;
    int          id;
    logic [31:0] value;

    for (int n = 0; n < 5; n++) begin
      stop_stream();
      core_reset(2);
      rise = core_rst_start + core_rst_len;
      first = rise + 24 + idle[n];
      loose_from = core_cyc;
      loose_to = first - 1;
      force_soc_cycle[2] = rise + 23;
      force_soc_mask[2] = 4'b1111;
      drv_random = 1;
      drv_garbage = 1;
      drv_count = 3;
      drv_start = first;

      if (idle[n] >= 100) begin
        wait_core_access();
        if (idle[n] >= 400) begin
          ahb_write(cond_addr(0, 0, 0), 32'h0fff_0000);
          ahb_write(cond_addr(0, 0, 1), 32'h00ff_0100);
          ahb_write(cond_addr(0, 0, 2), 32'h0fff_0000);
          ahb_write(cond_addr(0, 0, 3), 32'h00ff_0100);
          ahb_write(cond_addr(0, 0, 5), 32'h7ffff);
          ahb_write(cond_addr(0, 0, 7), 32'hff_ffff);
          ahb_write(tile_addr(0, 1), 32'd1);
        end
        foreach (status_words[i]) begin
          id = ahb_push(0, status_words[i], 32'd0);
          ahb_wait(id);
          if (core_cyc >= first)
            fail($sformatf("bench: read of %04h ended after the first soc", status_words[i]));
          if (op_err[id % OPS] !== 1'b0 || op_rdata[id % OPS] !== 32'd0)
            fail($sformatf("%04h before the first soc, %0d cycles after reset: resp %b data %08h, expected 0",
                           status_words[i], core_cyc - rise, op_err[id % OPS], op_rdata[id % OPS]));
        end
      end

      while (core_cyc < first + 25 * 3 + 80)
        @(posedge core_clk);
      if (!sb_aligned || sb_n0 != first)
        fail($sformatf("bench: aligned in cycle %0d, first soc in %0d", sb_n0, first));
      if (first_alg_cycle != first + 50)
        fail($sformatf("first alg_valid after %0d idle cycles in cycle %0d, expected %0d",
                       idle[n], first_alg_cycle, first + 50));
      if (first_ro_cycle != first + 56 || first_ro_word[59:48] !== 12'd0)
        fail($sformatf("first readout after %0d idle cycles in cycle %0d with header %h, expected cycle %0d and crossing 0",
                       idle[n], first_ro_cycle, first_ro_word, first + 56));
      wait_core_access();
      ahb_read_check(16'h0100, 32'd0, "ALIGN_ERROR after an soc in cycle R + 23");
      ahb_read_check(16'h0104, 32'd0, "DROP_COUNT after words before the first soc");
      ahb_read(16'h0108, value);
      if (value !== {15'd0, 1'b1, 4'd0, 12'((core_cyc - first) / 25)}
          && value !== {15'd0, 1'b1, 4'd0, 12'((core_cyc - first) / 25 - 1)})
        fail($sformatf("CROSSING %08h, %0d cycles after the first soc", value, core_cyc - first));
    end
    loose_from = -1;
    loose_to = -1;
    force_soc_cycle[2] = -1;
  endtask

  // EVERY TILE REGISTER
  function automatic logic [31:0] scramble(int a, int b);
    logic [31:0] x;
    x = 32'(a) * 32'h9e37_79b1 + 32'(b) * 32'h85eb_ca77 + 32'h2c1b_3c6d;
    x = x ^ (x >> 15);
    x = x * 32'h297a_2d39;
    x = x ^ (x >> 12);
    x = x * 32'h1656_67b1;
    return x ^ (x >> 16);
  endfunction

  // Values from fixed formulas, so that every run sees the same programming.
  // Each field of a register kind takes a distinct value in every condition
  // of every tile (index CONDITIONS * t + c), because the multipliers are
  // prime to the moduli. Above 9 conditions a tile the eta fields repeat,
  // since their modulus is 150. qual_min takes each of its 16 values on both
  // legs, nine times over. Bits outside the fields are written with noise.
  function automatic logic [31:0] write_all_value(int t, int word);
    int          index;
    logic [31:0] noise;
    int          low;
    int          high;
    int          level;
    logic [31:0] value;
    noise = scramble(t, word);
    if (word == 0)
      return 32'(t) | (noise & ~tile_reg_mask(0));
    if (word == 1)
      return 32'((t * 37 + 5) % 512) | (noise & ~tile_reg_mask(1));
    index = CONDITIONS * t + (word - 'h40) / 8;
    case ((word - 'h40) % 8)
      0, 2: begin
        low = ((word - 'h40) % 8 == 0) ? (index * 37) % 300 : (index * 53 + 17) % 300;
        high = low + 280 + int'(noise % 400);
        level = ((word - 'h40) % 8 == 0) ? (index * 5 + 3) % 16 : (index * 11 + 6) % 16;
        value = {4'(level), 12'(high), 4'd0, 12'(low)};
      end
      1, 3: begin
        low = ((word - 'h40) % 8 == 1) ? (index * 29) % 150 - 160 : (index * 71 + 5) % 150 - 160;
        high = low + 170 + int'(noise % 150);
        value = {7'd0, 9'(high > 255 ? 255 : high), 7'd0, 9'(low)};
      end
      4:       value = 32'((index * 97) % 5000);
      5:       value = 32'(20000 + (index * 389) % 50000);
      6:       value = 32'((index * 7919) % 1000000);
      default: value = 32'(5000000 + (index * 104729) % 10000000);
    endcase
    return value | (noise & ~tile_reg_mask(word));
  endfunction

  function automatic logic [36:0] write_all_object(int k, int kind, int s);
    logic [31:0] roll;
    logic [31:0] upper;
    logic [35:0] o;
    roll = scramble(k * 64 + kind * 16 + s, 1);
    upper = scramble(k, s);
    o = {upper[3:0], scramble(s, k)};
    if (roll[5:0] < 3)
      o[11:0] = 12'd0;
    else if (roll[5:0] < 5)
      o[11:0] = 12'hfff;
    else
      o[11:0] = 12'(1 + roll[31:16] % 700);
    if (roll[11:6] < 2)
      o[20:12] = 9'h100;
    else if (roll[11:6] < 4)
      o[20:12] = 9'h0ff;
    else
      o[20:12] = 9'($signed(32'(roll[27:12] % 261)) - 130);

    // half of quality 15, so that conditions with high qual_min on both legs fire too
    if (upper[9] == 1'b0)
      o[32:29] = 4'hf;
    return {roll[15:12] < 11, o};
  endfunction

  // Every register of every tile is written with its own value, then all are
  // read back, so a write that also lands in another register, or misses its
  // own, shows. The first register of each condition is written again after
  // the last, so that no register is written last in its condition. The
  // values are a working programming: every tile has its own type pair and
  // every condition its own windows. Crossings then run with every condition
  // enabled, and with alternate conditions enabled on other type pairs.
  task automatic test_write_all();
    localparam int CROSSINGS = 48;
    logic [15:0] writes [$];
    logic [15:0] reads [$];
    logic [15:0] addr [$];
    int          first;
    int          last;
    int          undecided;
    string       names;

    startup();
    for (int t = 0; t < TILES; t++) begin
      for (int word = 0; word < 'h40 + 8 * CONDITIONS; word++)
        if (tile_reg_mask(word) != 0) begin
          writes.push_back(tile_addr(t, word));
          reads.push_back(tile_addr(t, word));
          if (word >= 'h40 && (word - 'h40) % 8 == 7)
            writes.push_back(tile_addr(t, word - 7));
        end
    end

    for (int pass = 0; pass < 2; pass++) begin
      addr = pass == 0 ? writes : reads;
      for (int i = 0; i < addr.size(); i += OPS / 2) begin
        first = -1;
        for (int j = i; j < addr.size() && j < i + OPS / 2; j++) begin
          last = ahb_push(pass == 0, addr[j], write_all_value(addr_tile(addr[j]), addr_word(addr[j])));
          if (first < 0)
            first = last;
        end
        ahb_wait(last);
        for (int id = first; id <= last; id++)
          if (op_err[id % OPS] !== 1'b0)
            fail($sformatf("AHB: %s %04h got ERROR", pass == 0 ? "write" : "read", op_addr[id % OPS]));
          else if (pass == 1 && op_rdata[id % OPS] !== (op_wdata[id % OPS] & tile_reg_mask(addr_word(op_addr[id % OPS]))))
            fail($sformatf("tile %0d word %02h read back %08h after every register was written, expected %08h",
                           addr_tile(op_addr[id % OPS]), addr_word(op_addr[id % OPS]), op_rdata[id % OPS],
                           op_wdata[id % OPS] & tile_reg_mask(addr_word(op_addr[id % OPS]))));
      end
    end
    $display("%0d tile registers written and read back", reads.size());

    // Every condition enabled
    for (int k = 0; k < CROSSINGS; k++)
      for (int s = 0; s < 12; s++)
        for (int kind = 0; kind < 4; kind++)
          obj_mem[k * 12 + s][37 * kind +: 37] = write_all_object(k, kind, s);
    for (int t = 0; t < TILES; t++)
      ahb_write(tile_addr(t, 1), (32'd1 << CONDITIONS) - 1);
    for (int b = 0; b < ALG_BITS; b++) begin
      bit_ones[b] = 0;
      bit_zeros[b] = 0;
    end
    count_from = 0;
    count_to = CROSSINGS - 1;
    drv_random = 0;
    drv_garbage = 1;
    drv_len = CROSSINGS;
    drv_count = CROSSINGS;
    drv_start = core_cyc + 4;
    wait_core(25 * CROSSINGS + 80);
    undecided = 0;
    names = "";
    for (int b = 0; b < ALG_BITS; b++)
      if (bit_ones[b] == 0 || bit_zeros[b] == 0) begin
        undecided++;
        names = {names, $sformatf(" %0d.%0d (%0d set)", b / CONDITIONS, b % CONDITIONS, bit_ones[b])};
      end
    if (undecided > 0)
      fail($sformatf("bench: %0d conditions, given as tile.condition, kept one value over %0d crossings:%s",
                     undecided, CROSSINGS, names));

    // Alternate conditions on one type, then the others on a pair of two
    // types, so that every tile also scans the six pairs of one type
    for (int group = 0; group < 2; group++) begin
      for (int t = 0; t < TILES; t++) begin
        ahb_write(tile_addr(t, 0), group == 0 ? 32'(5 * (t % 4)) : 32'(1 + t % 3));
        ahb_write(tile_addr(t, 1), (t + group) % 2 == 0 ? 32'h155 : 32'h0aa);
      end
      drv_count = 12;
      drv_start = next_phase0(core_cyc + 2);
      wait_core(25 * 12 + 80);
    end
    if (sb_crossings_checked < CROSSINGS + 24)
      fail($sformatf("bench: %0d crossings checked", sb_crossings_checked));
  endtask

  `include "gt_tb_edges.svh"
  `include "gt_tb_timing.svh"

  // EQUIVALENT MUTANTS
  // Mutants that no input sequence can show at the ports, with the reason.
  //
  // rtl/gt_carry_save.sv:50, level[3491] stuck at 0 in 'b & c' of the mass
  // product tree (drawn in tile 14). The bit is level[2][11][7], weight 7 of
  // the carry row that g_level[1].g_group[5] makes. That row is built from
  // product rows 21 to 26 of gt_pair_math only, and row k is the pT product
  // shifted left by k, so each of its bits below weight 22 is zero for every
  // input. A bit that is always zero cannot show a stuck-at-0 fault.

  // RUN SELECTION
  string test_name;
  int    stride = 1;                            // offset step of the sweeps

  initial begin
    for (int r = 0; r < RING; r++) begin
      exp_k[r] = -1;
      done_k[r] = -1;
    end
    shadow_clear();
    fab_was_reset = 1;
    ahb_debug = $test$plusargs("debug");
    reset_debug = $test$plusargs("reset_debug");
    if (!$value$plusargs("stride=%d", stride) || stride < 1)
      stride = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, core_clk %0.3f ns, fab_clk %0.1f ns", test_name, core_period, 2.0 * FAB_HALF);
    case (test_name)
      "workload":     watchdog_ns = 300000.0;
      "reset_write",
      "reset_read":   watchdog_ns = 1500000.0;
      default:        watchdog_ns = 600000.0;
    endcase
    // The workload is release 1.2's, with quality cuts. Release 1.1's workload
    // follows its absent objects, and release 1.2's quality case its uneven legs.
    case (test_name)
      "workload":     run_case("tests/release_1.2/workload", 1);
      "absent": begin
        run_case("tests/cases/absent", 0);
        run_case("tests/cases/workload", 0, 1);
      end
      "random":       run_case("tests/cases/random", 0);
      "uneven": begin
        run_case("tests/cases/uneven", 0);
        run_case("tests/release_1.2/quality", 0, 1);
      end
      "extremes": begin
        run_case("tests/cases/extremes", 0);
        test_edges_variant(0);
        test_edges_variant(1);
        test_window_timing();
        test_sample_timing();
        test_quality_timing();
        test_reset_values();
      end
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "reset_write":  test_reset_sweep(1);
      "reset_read":   test_reset_sweep(0);
      "errors": begin
        test_errors();
        test_read_slots();
      end
      "early":        test_early();
      "write_all":    test_write_all();
      default:        fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
