// TILE READ SLOTS
// A tile read is started so that its request reaches the core domain in
// every phase of a crossing, and it must end after exactly the wait states
// that the issue rule gives. With fab_clk at four core cycles, a read that
// is not held raises its request and has its acknowledge taken on fabric
// edges 12 ns apart, so one or two more cycles of hold would not show. The
// sweep is therefore repeated with fab_clk at 4.5 ns, where the acknowledge
// of such a read comes less than a core cycle before the edge that takes it.
// Only the ports are watched, since the bench may not reach inside the
// block.
int read_lead = 9;                              // core cycles from a push to the request being seen

// Follows a read from its push to its end and returns the wait states that
// the issue rule gives, or -1. The bus must be idle when the read is pushed.
// A core edge within 20 ps of the fabric edge that it is counted from fails
// the run, because the order of such edges is the simulator's choice.
task automatic predict_read_waits(input int id, output int expected, output int seen_cycle);
  int  first;
  int  issue;
  real edge_time;

  expected = -1;
  seen_cycle = -1;
  wait (op_next > id);
  @(posedge fab_clk);
  #0.01;
  first = fab_cyc;
  if (ahb_hreadyout !== 1'b0) begin
    fail($sformatf("bench: read of %04h did not start its data phase", op_addr[id % OPS]));
    return;
  end

  // Request rises, core domain sees it two core edges later
  @(posedge fab_clk);
  edge_time = $realtime;
  @(posedge core_clk);
  if ($realtime - edge_time < 0.02) begin
    fail("bench: core edge within 20 ps of the fabric edge that raises the request");
    return;
  end
  @(posedge core_clk);
  #0.01;
  seen_cycle = core_cyc;

  // Issue and acknowledge
  issue = seen_cycle + 2;
  if (sb_aligned)
    while ((issue - sb_n0) % 25 >= 23 || (issue - sb_n0) % 25 <= 1)
      issue++;
  repeat (issue + 5 - seen_cycle)
    @(posedge core_clk);
  edge_time = $realtime;

  // Acknowledge taken at the next fabric edge, hreadyout two edges later
  @(posedge fab_clk);
  if ($realtime - edge_time < 0.02) begin
    fail("bench: fabric edge within 20 ps of the acknowledge edge");
    return;
  end
  repeat (2)
    @(posedge fab_clk);
  #0.01;
  expected = fab_cyc - first;
endtask

// Pushes a read, checks its data and its wait states, and returns the cycle
// in which its request reached the core domain.
task automatic timed_read(input logic [15:0] addr, input logic [31:0] value, input string what,
                          output int seen_cycle, input int soc_off = -1);
  int id;
  int expected;
  int phase;

  id = ahb_push(0, addr, 32'd0);
  op_soc_off[id % OPS] = soc_off;
  predict_read_waits(id, expected, seen_cycle);
  ahb_wait(id);
  phase = sb_aligned && seen_cycle >= sb_n0 ? (seen_cycle - sb_n0) % 25 : -1;
  if (op_err[id % OPS] !== 1'b0 || op_rdata[id % OPS] !== value)
    fail($sformatf("tile read %s: resp %b data %08h, expected %08h",
                   what, op_err[id % OPS], op_rdata[id % OPS], value));
  if (expected >= 0 && op_waits[id % OPS] != expected)
    fail($sformatf("tile read %s, seen in cycle %0d (phase %0d): %0d wait states, expected %0d",
                   what, seen_cycle, phase, op_waits[id % OPS], expected));
endtask

task automatic read_slot_sweep(output int fewest, output int most, output int reads);
  int          t;
  int          pushed;
  int          seen;
  int          phase;
  int          tries;
  logic [24:0] reached;
  int          id;
  logic [31:0] value;

  fewest = 1000;
  most = -1;
  reads = 0;
  reached = '0;
  for (int target = 0; target < 25; target++) begin
    t = target % TILES;
    value = shadow[t]['h40 + 8 * 4 + 2];
    tries = 0;
    while (!reached[target] && tries < 6) begin
      phase = -1;
      while (phase != target) begin
        @(posedge fab_clk);
        pushed = core_cyc;
        phase = (pushed + read_lead - sb_n0) % 25;
      end
      id = op_pushed;
      timed_read(cond_addr(t, 4, 2), value, $sformatf("with fab_clk at %0.1f ns", 2.0 * FAB_HALF + fab_slow), seen);
      read_lead = seen - pushed;
      reached[(seen - sb_n0) % 25] = 1;
      if (op_waits[id % OPS] < fewest)
        fewest = op_waits[id % OPS];
      if (op_waits[id % OPS] > most)
        most = op_waits[id % OPS];
      tries++;
      reads++;
    end
  end
  if (reached != '1)
    fail($sformatf("bench: tile read requests reached the core in phases %b only", reached));
endtask

task automatic test_read_slots();
  int fewest;
  int most;
  int reads;

  for (int t2 = 0; t2 < TILES; t2++)
    ahb_write(cond_addr(t2, 4, 2), 32'(t2 * 'h0101_0101) & tile_reg_mask('h40 + 8 * 4 + 2));
  read_slot_sweep(fewest, most, reads);
  $display("tile reads at every phase: %0d reads, %0d to %0d wait states", reads, fewest, most);
  if (most - fewest > 1)
    fail($sformatf("tile reads took %0d to %0d wait states over the phases of a crossing, one more than the fewest at most",
                   fewest, most));

  fab_slow = 0.5;
  read_slot_sweep(fewest, most, reads);
  $display("tile reads at every phase, fab_clk 4.5 ns: %0d reads, %0d to %0d wait states", reads, fewest, most);
  fab_slow = 0.0;
  wait_fab(2);
endtask

// WINDOW WRITE TIMING
// A window register written during a scan is seen by the pairs from some
// point of the scan on. The point is found on a tile of two types, whose 16
// pairs have falling masses, so the first pair that sees an opened window
// is the record's pair. The same tile then works on one type, and the window
// is opened where it lands after the last of the six pairs and before the
// algorithm bits are taken: that crossing must keep the closed window. The
// delay from the address phase to the register is kept for the enable test.
int land_delay = -1;                            // core cycles from the address phase to the register change
int push_delay = -1;                            // core cycles from a push to its address phase

task automatic window_crossing();
  int pt_a [4] = '{4000, 2000, 1000, 500};
  int pt_b [4] = '{1000, 990, 980, 970};
  for (int s = 0; s < 12; s++) begin
    obj_mem[s] = '0;
    if (s < 4) begin
      obj_mem[s][37 * 0 +: 37] = {1'b1, 3'(s), 4'($urandom), 8'd0, 9'd0, 12'(pt_a[s])};
      obj_mem[s][37 * 1 +: 37] = {1'b1, 3'(s + 1), 4'($urandom), 8'd64, 9'd0, 12'(pt_b[s])};
      obj_mem[s][37 * 2 +: 37] = {1'b1, 3'(s + 2), 4'($urandom), 8'(64 * s), 9'd0, 12'(pt_a[s])};
    end
  end
endtask

// Waits for a fabric edge where a push now would land at phase landing of a
// crossing (by the measured delays), and returns that crossing's number.
task automatic push_landing(input int landing, input logic [15:0] addr, input logic [31:0] data,
                            output int crossing, output int id);
  int land;
  do begin
    @(posedge fab_clk);
    #0.1;
    land = core_cyc + push_delay + land_delay;
  end while ((land - sb_n0) % 25 != landing % 25);
  crossing = (land - sb_n0 - landing) / 25;
  id = ahb_push(1, addr, data);
  ahb_wait(id);
endtask

task automatic wait_done(int crossing);
  while (done_k[crossing % RING] != crossing)
    @(posedge core_clk);
endtask

task automatic test_window_timing();
  int          c;
  int          id;
  int          pushed;
  int          start;
  int          crossing;
  int          split;
  int          tries;
  logic [ALTS-1:0] alive;

  stop_stream();
  window_crossing();
  drv_random = 0;
  drv_garbage = 1;
  drv_len = 1;
  drv_count = 1 << 20;
  drv_start = next_phase0(core_cyc + 2);

  for (int t = 0; t < TILES; t++) begin
    c = t % CONDITIONS;
    ahb_write(tile_addr(t, 1), 32'd0);
    ahb_write(tile_addr(t, 0), 32'h4);
    ahb_write(cond_addr(t, c, 0), 32'h0fff_0001);
    ahb_write(cond_addr(t, c, 1), 32'h00ff_0100);
    ahb_write(cond_addr(t, c, 2), 32'h0fff_0001);
    ahb_write(cond_addr(t, c, 3), 32'h00ff_0100);
    ahb_write(cond_addr(t, c, 4), 32'd1);
    ahb_write(cond_addr(t, c, 5), 32'h7ffff);
    ahb_write(cond_addr(t, c, 6), 32'd1);
    ahb_write(cond_addr(t, c, 7), 32'd0);
    ahb_write(tile_addr(t, 1), 32'd1 << c);

    // Calibration on two types, at a new phase until a split shows
    split = -1;
    tries = 0;
    while (split < 0 && tries < 8) begin
      ahb_write(cond_addr(t, c, 7), 32'd0);
      wait_core(60 + 4 * tries);
      @(posedge fab_clk);
      #0.1;
      pushed = core_cyc;
      id = ahb_push(1, cond_addr(t, c, 7), 32'hff_ffff);
      ahb_wait(id);
      start = op_start_core[id % OPS];
      push_delay = start - pushed;
      for (int m = (start - sb_n0) / 25 - 1; m <= (start - sb_n0) / 25 + 1; m++) begin
        wait_done(m);
        alive = done_alive[m % RING];
        if ($countones(alive) == 1 && alive[0] == 1'b0 && alive[1] == 1'b0) begin
          for (int a = 2; a < ALTS; a++)
            if (alive[a])
              split = a - 1;
          land_delay = sb_n0 + 25 * m + 30 + split - start;
        end
      end
      tries++;
    end
    if (split < 0) begin
      fail($sformatf("bench: no opened window landed within a scan of tile %0d", t));
      continue;
    end

    // One type: the window opens between the last pair and the algorithm bits
    ahb_write(tile_addr(t, 0), 32'ha);
    ahb_write(cond_addr(t, c, 7), 32'd0);
    wait_core(60);
    push_landing(38, cond_addr(t, c, 7), 32'hff_ffff, crossing, id);
    wait_done(crossing);
    if (!done_alive[crossing % RING][9])
      fail($sformatf("tile %0d of one type: MASS_MAX written %0d cycles after the sixth pair's compare changed crossing %0d (alternatives left %b)",
                     t, 38 - 35, crossing, done_alive[crossing % RING]));
    wait_core(30);
  end
  $display("window registers change %0d core cycles after the address phase", land_delay);
endtask

// ENABLE SAMPLE TIMING
// Every condition of every tile passes the live pair of the second
// programming, which is placed last in the scan. COND_ENABLE of one tile is
// written so that it lands in the middle of a scan. The enables are sampled
// before pair 0, so that crossing has no bit of the tile and the next one
// has all of them.
task automatic test_sample_timing();
  int          crossing;
  int          id;
  logic [35:0] objects_a [4];
  logic [35:0] objects_b [4];
  logic [CONDITIONS-1:0] bits;

  if (land_delay < 0) begin
    fail("bench: enable timing needs the measured write delay");
    return;
  end
  stop_stream();
  for (int t = 0; t < TILES; t++) begin
    ahb_write(tile_addr(t, 1), 32'd0);
    ahb_write(tile_addr(t, 0), 32'(edge_types[1][0] + 4 * edge_types[1][1]));
  end
  edge_objects(edge_live_a[1], 3, edge_limit[1][2], edge_limit[1][3], objects_a);
  edge_objects(edge_live_b[1], 3, edge_limit[1][6], edge_limit[1][7], objects_b);
  edge_crossing(0, 1, objects_a, objects_b);
  drv_random = 0;
  drv_garbage = 1;
  drv_len = 1;
  drv_count = 1 << 20;
  drv_start = next_phase0(core_cyc + 2);
  wait_core(60);

  for (int t = 0; t < TILES; t++) begin
    push_landing(34 + t % 8, tile_addr(t, 1), (32'd1 << CONDITIONS) - 1, crossing, id);
    wait_done(crossing);
    bits = got_alg[crossing % RING][t * CONDITIONS +: CONDITIONS];
    if (bits != 0)
      fail($sformatf("tile %0d: COND_ENABLE landing in the scan of crossing %0d gave it bits %b", t, crossing, bits));
    wait_done(crossing + 1);
    bits = got_alg[(crossing + 1) % RING][t * CONDITIONS +: CONDITIONS];
    if (bits != (1 << CONDITIONS) - 1)
      fail($sformatf("tile %0d: crossing %0d after the enable write has bits %b", t, crossing + 1, bits));
  end
  stop_stream();
  wait_core(100);
endtask

// QUAL_MIN SAMPLE TIMING
// The live pair of the enable test stays last in the scan. In each tile,
// qual_min of one leg of one condition is raised to 15, which the live
// object's quality fails, and later written back, each write landing in the
// middle of a scan. That crossing must keep the old cut for every pair, and
// the next one take the new cut.
task automatic test_quality_timing();
  int          crossing;
  int          id;
  int          c;
  int          word;
  logic [31:0] value [2];
  logic [CONDITIONS-1:0] all_bits;
  logic [CONDITIONS-1:0] expected [2];
  logic [CONDITIONS-1:0] bits;

  if (land_delay < 0) begin
    fail("bench: qual_min timing needs the measured write delay");
    return;
  end
  all_bits = (1 << CONDITIONS) - 1;
  drv_random = 0;
  drv_garbage = 1;
  drv_len = 1;
  drv_count = 1 << 20;
  drv_start = next_phase0(core_cyc + 2);
  wait_core(60);

  for (int t = 0; t < TILES; t++) begin
    c = (t + 4) % CONDITIONS;
    word = 'h40 + 8 * c + (t % 2 == 0 ? 0 : 2);
    value[0] = {4'hf, shadow[t][word][27:0]};
    value[1] = shadow[t][word];
    for (int step = 0; step < 2; step++) begin
      expected[0] = step == 0 ? all_bits : all_bits & ~(1 << c);
      expected[1] = step == 0 ? all_bits & ~(1 << c) : all_bits;
      push_landing(34 + (t + 3 * step) % 8, tile_addr(t, word), value[step], crossing, id);
      for (int n = 0; n < 2; n++) begin
        wait_done(crossing + n);
        bits = got_alg[(crossing + n) % RING][t * CONDITIONS +: CONDITIONS];
        if (bits != expected[n])
          fail($sformatf("tile %0d: qual_min %0d of word %02h landing in the scan of crossing %0d gave crossing %0d bits %b, expected %b",
                         t, value[step][31:28], word, crossing, crossing + n, bits, expected[n]));
      end
    end
  end
  stop_stream();
  wait_core(100);
endtask
