module gt_tile_tb;

  localparam int CONDITIONS      = 9;
  localparam int MAX_WRITES      = 1024;
  localparam int MAX_CROSSINGS   = 640;
  localparam int PERIOD          = 25;
  localparam int RING            = 64;       // scoreboard depth in cycles
  localparam int RESET_CYCLES    = 10;
  localparam int MID_RESET       = 4;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int SHOWN_ERRORS    = 40;

  // DEVICE UNDER TEST
  logic                  core_clk;
  logic                  rst_n;
  logic                  bc_valid;
  logic [1:0]            bc_type;
  logic [143:0]          bc_data;
  logic                  cfg_valid;
  logic                  cfg_write;
  logic [7:0]            cfg_addr;
  logic [31:0]           cfg_wdata;
  logic [CONDITIONS-1:0] tile_alg;
  logic                  res_valid;
  logic [15:0]           res_data;
  logic [3:0]            scan_out;

  gt_tile dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .bc_valid  (bc_valid),
    .bc_type   (bc_type),
    .bc_data   (bc_data),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .tile_alg  (tile_alg),
    .res_valid (res_valid),
    .res_data  (res_data),
    .scan_en   (1'b0),
    .scan_in   (4'b0000),
    .scan_out  (scan_out)
  );

  // VECTORS
  logic [31:0]  meta       [3];
  // one bit above each line's width marks an entry that no file line filled
  logic [40:0]  config_mem [MAX_WRITES];
  logic [144:0] beat_mem   [4*MAX_CROSSINGS];
  logic [16:0]  alg_mem    [MAX_CROSSINGS];
  logic [48:0]  record_mem [MAX_CROSSINGS];
  logic [40:0]  switch_mem [MAX_CROSSINGS];
  logic         switched   [256];
  logic [40:0]  types_mem  [MAX_CROSSINGS];
  logic [16:0]  alg_old_mem    [MAX_CROSSINGS];
  logic [48:0]  record_old_mem [MAX_CROSSINGS];
  int           writes_total;
  int           crossings_total;
  logic         switch_case;
  int           switch_writes;
  logic         types_case;
  int           types_writes;

  // SCOREBOARD
  logic                  lane_due   [RING];
  logic [15:0]           lane_data  [RING];
  logic                  alg_due    [RING];
  logic [CONDITIONS-1:0] alg_value  [RING];
  logic [CONDITIONS-1:0] alg_expected;
  logic                  alg_either [RING];   // alg_old holds the result with the old type pair
  logic [CONDITIONS-1:0] alg_old    [RING];
  logic [1:0]            lane_either [RING];  // 1 a record beat with lane_old beside it, 3 the last one
  logic [15:0]           lane_old    [RING];
  logic [1:0]            pair_match;          // bit 0 the crossing matches the new type pair so far, bit 1 the old
  int                    took_new;
  int                    took_old;
  int                    took_alike;
  logic [31:0]           shadow     [256];
  logic                  programmed;
  int                    cycle;
  int                    judge_from;
  int                    errors;
  int                    lane_checks;
  int                    record_beats;
  int                    read_beats;
  int                    alg_updates;
  int                    read_pointer;
  int                    rewrite_pointer;
  logic [15:0]           lane_kind  [RING];   // bit 0 record beat, bit 1 read beat
  logic                  timing_on;
  int                    timing_count;
  int                    timing_phase;         // phase of this crossing's timed write, -1 for none
  int                    timing_cond;
  logic [7:0]            timing_addr;
  logic [31:0]           timing_value;
  logic                  timing_clears;
  int                    timed_clears;

  // HELPERS
  function automatic logic [31:0] field_mask(input logic [7:0] addr);
    int offset;
    if (addr == 8'h00) begin
      return 32'h0000_000F;
    end
    if (addr == 8'h01) begin
      return 32'((64'd1 << CONDITIONS) - 1);
    end
    if (int'(addr) >= 'h40 && int'(addr) < 'h40 + 8 * CONDITIONS) begin
      offset = (int'(addr) - 'h40) % 8;
      case (offset)
        0, 2:    return 32'hFFFF_0FFF;
        1, 3:    return 32'h01FF_01FF;
        4, 5:    return 32'h0007_FFFF;
        default: return 32'h00FF_FFFF;
      endcase
    end
    return 32'h0;
  endfunction

  function automatic bit leg_pt_address(input logic [7:0] addr);
    return int'(addr) >= 'h40 && int'(addr) < 'h40 + 8 * CONDITIONS && (int'(addr) - 'h40) % 8 inside {0, 2};
  endfunction

  function automatic logic [7:0] unmapped_address(input int n);
    case (n % 4)
      0:       return 8'h02;
      1:       return 8'h3F;
      2:       return 8'(8'h40 + 8 * CONDITIONS);
      default: return 8'hFF;
    endcase
  endfunction

  function automatic bit read_phase(input int phase);
    // read beats fall at phase + 3 and + 4, clear of the record beats at phases 8 to 10
    case (phase)
      1, 3, 8, 10, 12, 14, 16, 18, 20, 22: return 1'b1;
      default:                              return 1'b0;
    endcase
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic drive_idle();
    logic [31:0] noise [5];
    foreach (noise[i]) noise[i] = $urandom;
    bc_valid  = 1'b0;
    bc_type   = noise[4][1:0];
    bc_data   = {noise[0], noise[1], noise[2], noise[3], noise[4][31:16]};
    cfg_valid = 1'b0;
    cfg_write = noise[4][2];
    cfg_addr  = noise[4][15:8];
    cfg_wdata = noise[3] ^ noise[1];
  endtask

  task automatic clear_scoreboard();
    foreach (lane_due[i]) begin
      lane_due[i]  = 1'b0;
      lane_data[i] = 16'h0;
      lane_kind[i] = 16'h0;
      alg_due[i]   = 1'b0;
      alg_value[i] = '0;
      alg_either[i]  = 1'b0;
      alg_old[i]     = '0;
      lane_either[i] = 2'b00;
      lane_old[i]    = 16'h0;
    end
    alg_expected = '0;
    pair_match   = 2'b00;
  endtask

  task automatic expect_lane(input int at, input logic [15:0] data, input int kind);
    int slot;
    slot = at % RING;
    if (lane_due[slot]) begin
      fail($sformatf("bench schedules two result beats in cycle %0d", at));
    end
    lane_due[slot]  = 1'b1;
    lane_data[slot] = data;
    lane_kind[slot] = 16'(kind);
  endtask

  task automatic expect_alg(input int at, input logic [CONDITIONS-1:0] value);
    alg_due[at % RING]   = 1'b1;
    alg_value[at % RING] = value;
  endtask

  // tile_alg and the three record beats of the crossing must all come from one type pair
  task automatic expect_either(input int at, input logic [CONDITIONS-1:0] alg, input logic [CONDITIONS-1:0] alg_before,
                               input logic [47:0] record, input logic [47:0] record_before);
    expect_alg(at, alg);
    alg_either[at % RING] = 1'b1;
    alg_old[at % RING]    = alg_before;
    for (int beat = 0; beat < 3; beat++) begin
      expect_lane(at + 4 + beat, record[16 * beat +: 16], 1);
      lane_either[(at + 4 + beat) % RING] = beat == 2 ? 2'b11 : 2'b01;
      lane_old[(at + 4 + beat) % RING]    = record_before[16 * beat +: 16];
    end
  endtask

  // CYCLE
  // Outputs of cycle n are judged at the falling edge inside cycle n, and inputs for
  // cycle n are driven right after, so they are registered at edge n + 1.
  task automatic next_cycle();
    int            slot;
    logic          due;
    logic [15:0]   data;
    @(negedge core_clk);
    cycle++;
    slot = cycle % RING;
    if (alg_due[slot]) begin
      alg_expected  = alg_value[slot];
      if (alg_either[slot]) begin
        pair_match = {tile_alg === alg_old[slot], tile_alg === alg_value[slot]};
        if (pair_match == 2'b10) begin
          alg_expected = alg_old[slot];
        end
        if (pair_match == 2'b00 && cycle >= judge_from) begin
          fail($sformatf("tile_alg %h is neither the new type pair's %h nor the old pair's %h", tile_alg,
                         alg_value[slot], alg_old[slot]));
        end
      end
      alg_due[slot]    = 1'b0;
      alg_either[slot] = 1'b0;
      alg_updates++;
    end
    due  = lane_due[slot];
    data = due ? lane_data[slot] : 16'h0;
    if (due && lane_either[slot] != 2'b00) begin
      pair_match &= {res_data === lane_old[slot], res_data === lane_data[slot]};
      if (pair_match == 2'b10) begin
        data = lane_old[slot];
      end
    end
    if (cycle >= judge_from) begin
      if (tile_alg !== alg_expected) begin
        fail($sformatf("tile_alg %h, expected %h", tile_alg, alg_expected));
      end
      if (res_valid !== due || res_data !== data) begin
        fail($sformatf("result lane valid %b data %h, expected valid %b data %h (%s)", res_valid, res_data,
                       due, data, lane_kind[slot] == 1 ? "record beat" : lane_kind[slot] == 2 ? "read beat" : "idle"));
      end
      if (due && lane_either[slot] == 2'b11) begin
        case (pair_match)
          2'b01:   took_new++;
          2'b10:   took_old++;
          2'b11:   took_alike++;
          default: fail("crossing in flight during a TILE_TYPES write matches neither type pair");
        endcase
      end
      lane_checks++;
      if (due && lane_kind[slot] == 1) begin
        record_beats++;
      end
      if (due && lane_kind[slot] == 2) begin
        read_beats++;
      end
    end
    lane_due[slot]    = 1'b0;
    lane_kind[slot]   = 16'h0;
    lane_either[slot] = 2'b00;
    drive_idle();
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  // CONFIGURATION ACCESSES
  task automatic issue_write(input logic [7:0] addr, input logic [31:0] data);
    cfg_valid    = 1'b1;
    cfg_write    = 1'b1;
    cfg_addr     = addr;
    cfg_wdata    = data;
    shadow[addr] = data & field_mask(addr);
  endtask

  task automatic issue_read(input logic [7:0] addr);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr  = addr;
    expect_lane(cycle + 3, shadow[addr][15:0], 2);
    expect_lane(cycle + 4, shadow[addr][31:16], 2);
  endtask

  task automatic write_config();
    for (int w = 0; w < writes_total; w++) begin
      issue_write(config_mem[w][39:32], config_mem[w][31:0]);
      next_cycle();
    end
    programmed = 1'b1;
    idle_cycles(3);
  endtask

  task automatic read_back_config();
    for (int w = 0; w < writes_total; w++) begin
      issue_read(config_mem[w][39:32]);
      idle_cycles(2);
    end
    for (int n = 0; n < 4; n++) begin
      issue_read(unmapped_address(n));
      idle_cycles(2);
    end
    idle_cycles(3);
  endtask

  task automatic read_all();
    for (int a = 0; a < 256; a++) begin
      issue_read(8'(a));
      idle_cycles(2);
    end
    idle_cycles(3);
  endtask

  task automatic write_all(input logic [31:0] pattern, input logic address_salt);
    for (int a = 0; a < 256; a++) begin
      issue_write(8'(a), address_salt ? pattern ^ {4{8'(a)}} : pattern);
      next_cycle();
    end
    idle_cycles(3);
  endtask

  // RESET
  // The tile is reset one edge after it sees rst_n low, so the two cycles from the
  // first low cycle are not judged; every result due after them is dropped.
  task automatic start_reset();
    rst_n      = 1'b0;
    judge_from = cycle + 2;
    clear_scoreboard();
    foreach (shadow[a]) shadow[a] = 32'h0;
    programmed = 1'b0;
  endtask

  task automatic reset_tile(input int low_cycles);
    start_reset();
    idle_cycles(low_cycles);
    rst_n = 1'b1;
  endtask

  // WRITE TIMING
  // With every condition open and one pair in the crossing, a register of
  // condition 1 to 7 is written so that it changes one edge before, at or
  // one edge after the edge that samples it: the leg cuts and enables at
  // B + 2, the windows at the compare of the pair, B + 9 + k. The value
  // written fails the pair, so only a change before the edge clears the
  // condition's bit. The register is written back in phase 24. The last two
  // targets are qual_min of LEG_A_PT and LEG_B_PT, written one above the
  // quality of the leg's object with the pT window open, so that only the
  // quality cut fails the pair. An object of quality 15 cannot fail it, and
  // such a write must change nothing.
  task automatic plan_timing(input int k);
    int          type_a;
    int          type_b;
    int          index_a;
    int          index_b;
    int          target;
    int          variant;
    logic [35:0] word;
    timing_phase = -1;
    if (!timing_on || k < 1) begin
      return;
    end
    type_a  = int'(shadow[0][1:0]);
    type_b  = int'(shadow[0][3:2]);
    index_a = -1;
    index_b = -1;
    for (int o = 0; o < 4; o++) begin
      word = beat_mem[4 * k + type_a][36 * o +: 36];
      if (word[11:0] != 0) index_a = index_a < 0 ? o : 4;
      word = beat_mem[4 * k + type_b][36 * o +: 36];
      if (word[11:0] != 0) index_b = index_b < 0 ? o : 4;
    end
    if (type_a == type_b || index_a < 0 || index_a > 3 || index_b < 0 || index_b > 3 || 4 * index_a + index_b > 10) begin
      return;
    end

    // 56 condition registers, the enable and two qual_min fields, each one edge before, at and after
    target  = (timing_count / 3) % 59;
    variant = timing_count % 3;
    timing_clears = variant == 0;
    if (target == 56) begin
      timing_cond  = 1 + (timing_count / 177) % 7;
      timing_addr  = 8'h01;
      timing_value = field_mask(8'h01) & ~(32'd1 << timing_cond);
    end else if (target > 56) begin
      timing_cond  = 1 + (timing_count / 177) % 7;
      timing_addr  = 8'('h40 + 8 * timing_cond + (target == 57 ? 0 : 2));
      word         = beat_mem[4 * k + (target == 57 ? type_a : type_b)][36 * (target == 57 ? index_a : index_b) +: 36];
      timing_value = {word[32:29] == 4'hF ? 4'hF : word[32:29] + 4'd1, 12'hFFF, 4'hF, 12'h000};
      timing_clears = variant == 0 && word[32:29] != 4'hF;
    end else begin
      timing_cond = 1 + target / 8;
      timing_addr = 8'('h40 + 8 * timing_cond + target % 8);
      case (target % 8)
        0, 2:    timing_value = 32'h0000_0FFF;
        1, 3:    timing_value = 32'h0100_00FF;
        4:       timing_value = 32'h0007_FFFF;
        6:       timing_value = 32'h00FF_FFFF;
        default: timing_value = 32'h0;
      endcase
    end
    if (target >= 56 || target % 8 < 4) begin
      timing_phase = 2 + variant;
    end else begin
      timing_phase = 9 + 4 * index_a + index_b + variant;
    end
    if (timing_clears) begin
      timed_clears++;
    end
    timing_count++;
  endtask

  // SWITCHED CUTS
  // In a case with switch.hex, crossing j takes line j - 1, a new LEG_x_PT word.
  // The writes step through every cycle from the sample of crossing j - 1 to
  // the one before the sample of crossing j: phases 3 to 24 of crossing j - 1,
  // then phases 0 to 2 of crossing j. Every pair of crossing j - 1 must see the
  // old cut, since the file gives each crossing its own programming.
  function automatic bit switch_due(input int k, input int phase, output int line);
    int slot;
    line = -1;
    if (!switch_case || k < 0) begin
      return 1'b0;
    end
    if (k + 1 < crossings_total) begin
      slot = k % 25;
      if (slot < 22 && phase == 3 + slot) begin
        line = k;
      end
    end
    if (k >= 1) begin
      slot = (k - 1) % 25;
      if (slot >= 22 && phase == slot - 22) begin
        line = k - 1;
      end
    end
    return line >= 0;
  endfunction

  // SWITCHED TYPE PAIRS
  // In a case with types.hex, crossing j takes line j - 1, a TILE_TYPES word in
  // bits 31:0 and in bits 39:32 the phase of crossing j in which the register
  // first holds it, 0 (the type 0 beat) to 4 (crossing_start). A write changes
  // the register two edges after it is issued, so landings 0 and 1 are issued in
  // phases 23 and 24 of crossing j - 1.
  function automatic bit types_due(input int k, input int phase, output int line);
    line = -1;
    if (!types_case || k < 0) begin
      return 1'b0;
    end
    if (k + 1 < crossings_total && types_mem[k][39:32] < 2 && phase == 23 + int'(types_mem[k][39:32])) begin
      line = k;
    end
    if (k >= 1 && types_mem[k - 1][39:32] >= 2 && phase == int'(types_mem[k - 1][39:32]) - 2) begin
      line = k - 1;
    end
    return line >= 0;
  endfunction

  // CROSSINGS
  // A crossing takes 25 cycles: beats of types 0 to 3 in phases 0 to 3, reads between
  // the record beats, a rewrite of a programmed register with its own value in phase 5
  // and a write to an unmapped address in phase 24. It stops before phase stop_phase.
  task automatic run_crossing(input int k, input logic zero_result, input int stop_phase);
    logic [47:0]           record;
    logic [7:0]            addr;
    logic [CONDITIONS-1:0] alg;
    logic [31:0]           restore;
    int                    written;
    int                    line;
    written = -1;
    plan_timing(k);
    for (int phase = 0; phase < stop_phase && phase < PERIOD; phase++) begin
      if (k >= 0 && phase < 4) begin
        bc_valid = 1'b1;
        bc_type  = 2'(phase);
        bc_data  = beat_mem[4 * k + phase][143:0];
      end
      if (k >= 0 && phase == 3) begin
        record = zero_result ? 48'h0 : record_mem[k][47:0];
        alg    = zero_result ? '0 : alg_mem[k][CONDITIONS-1:0];
        if (timing_phase >= 0 && timing_clears) begin
          alg[timing_cond] = 1'b0;
        end
        if (types_case && !zero_result) begin
          expect_either(cycle + 26, alg, alg_old_mem[k][CONDITIONS-1:0], record, record_old_mem[k][47:0]);
        end else begin
          expect_alg(cycle + 26, alg);
          expect_lane(cycle + 30, record[15:0], 1);
          expect_lane(cycle + 31, record[31:16], 1);
          expect_lane(cycle + 32, record[47:32], 1);
        end
      end
      if (switch_due(k, phase, line)) begin
        issue_write(switch_mem[line][39:32], switch_mem[line][31:0]);
        written = int'(switch_mem[line][39:32]);
        switch_writes++;
      end else if (types_due(k, phase, line)) begin
        issue_write(8'h00, types_mem[line][31:0]);
        written = 0;
        types_writes++;
      end else if (phase == timing_phase) begin
        restore = shadow[timing_addr];
        issue_write(timing_addr, timing_value);
        written = int'(timing_addr);
      end else if (phase == 24 && timing_phase >= 0) begin
        issue_write(timing_addr, restore);
        written = int'(timing_addr);
      end else if (read_phase(phase) && read_pointer != written) begin
        // a read right after a write of its own register is left out, since its value is not specified
        issue_read(8'(read_pointer));
        read_pointer = (read_pointer + 1) % 256;
        written = -1;
      end else if (phase == 5 && programmed && writes_total > 0) begin
        // a switched register is written with the value it holds now
        addr = config_mem[rewrite_pointer][39:32];
        issue_write(addr, switched[addr] ? shadow[addr] : config_mem[rewrite_pointer][31:0]);
        written = int'(addr);
        rewrite_pointer = (rewrite_pointer + 1) % writes_total;
      end else if (phase == 24) begin
        addr = unmapped_address(k + 4);
        issue_write(addr, $urandom);
        written = -1;
      end else begin
        written = -1;
      end
      next_cycle();
    end
  endtask

  task automatic run_crossings(input int first, input int last);
    for (int k = first; k <= last; k++) begin
      run_crossing(k, 1'b0, PERIOD);
    end
  endtask

  task automatic drain();
    run_crossing(-1, 1'b0, PERIOD);
    run_crossing(-1, 1'b0, PERIOD);
  endtask

  // RUNS
  // Release 1.1's vectors (tests/cases) carry noise in bits that release 1.1
  // ignores, bits 31:28 of LEG_A_PT and LEG_B_PT among them. Release 1.2 reads
  // those bits as qual_min, so they are cleared here, which keeps release 1.1's
  // selection. Release 1.2's vectors (tests/release_1.2) are written as they stand.
  task automatic load_case(input string folder);
    int fd;
    foreach (meta[i]) meta[i] = 32'h0;
    $readmemh({folder, "/meta.hex"}, meta);
    writes_total    = int'(meta[1]);
    crossings_total = int'(meta[2]);
    if (meta[0] != 32'(CONDITIONS)) begin
      fail($sformatf("%s: meta.hex gives %0d conditions, the bench has %0d", folder, meta[0], CONDITIONS));
      writes_total    = 0;
      crossings_total = 0;
      return;
    end
    if (writes_total > MAX_WRITES || crossings_total > MAX_CROSSINGS || crossings_total < 1) begin
      fail($sformatf("%s: %0d writes and %0d crossings do not fit the bench", folder, writes_total, crossings_total));
      writes_total    = 0;
      crossings_total = 0;
      return;
    end
    foreach (config_mem[i]) config_mem[i] = {1'b1, 40'h0};
    foreach (beat_mem[i]) beat_mem[i] = {1'b1, 144'h0};
    foreach (alg_mem[i]) alg_mem[i] = {1'b1, 16'h0};
    foreach (record_mem[i]) record_mem[i] = {1'b1, 48'h0};
    $readmemh({folder, "/config.hex"}, config_mem, 0, writes_total - 1);
    $readmemh({folder, "/beats.hex"}, beat_mem, 0, 4 * crossings_total - 1);
    $readmemh({folder, "/alg.hex"}, alg_mem, 0, crossings_total - 1);
    $readmemh({folder, "/record.hex"}, record_mem, 0, crossings_total - 1);
    if (folder.substr(0, 10) == "tests/cases") begin
      for (int w = 0; w < writes_total; w++) begin
        if (leg_pt_address(config_mem[w][39:32])) begin
          config_mem[w][31:28] = 4'h0;
        end
      end
    end

    // LEG_x_PT words that change before each crossing
    foreach (switched[a]) switched[a] = 1'b0;
    switch_case = 1'b0;
    fd = $fopen({folder, "/switch.hex"}, "r");
    if (fd != 0) begin
      $fclose(fd);
      switch_case = 1'b1;
      foreach (switch_mem[i]) switch_mem[i] = {1'b1, 40'h0};
      $readmemh({folder, "/switch.hex"}, switch_mem, 0, crossings_total - 2);
      for (int j = 0; j < crossings_total - 1; j++) begin
        if (switch_mem[j][40] || !leg_pt_address(switch_mem[j][39:32])) begin
          fail($sformatf("%s/switch.hex: line %0d missing or not a LEG_x_PT write", folder, j + 1));
          crossings_total = 0;
          return;
        end
        switched[switch_mem[j][39:32]] = 1'b1;
      end
    end

    // TILE_TYPES words that change in each crossing's broadcast, and the results with the pair before
    types_case = 1'b0;
    fd = $fopen({folder, "/types.hex"}, "r");
    if (fd != 0) begin
      $fclose(fd);
      types_case = 1'b1;
      switched[8'h00] = 1'b1;
      foreach (types_mem[i]) types_mem[i] = {1'b1, 40'h0};
      foreach (alg_old_mem[i]) alg_old_mem[i] = {1'b1, 16'h0};
      foreach (record_old_mem[i]) record_old_mem[i] = {1'b1, 48'h0};
      $readmemh({folder, "/types.hex"}, types_mem, 0, crossings_total - 2);
      $readmemh({folder, "/alg_old.hex"}, alg_old_mem, 0, crossings_total - 1);
      $readmemh({folder, "/record_old.hex"}, record_old_mem, 0, crossings_total - 1);
      for (int j = 0; j < crossings_total - 1; j++) begin
        if (types_mem[j][40] || types_mem[j][39:32] > 8'd4) begin
          fail($sformatf("%s/types.hex: line %0d missing or landing outside phases 0 to 4", folder, j + 1));
          crossings_total = 0;
          return;
        end
      end
      for (int k = 0; k < crossings_total; k++) begin
        if (alg_old_mem[k][16] || record_old_mem[k][48]) begin
          fail($sformatf("%s: crossing %0d missing from alg_old.hex or record_old.hex", folder, k));
          crossings_total = 0;
          return;
        end
      end
    end

    // a missing or short file leaves marked entries
    for (int w = 0; w < writes_total; w++) begin
      if (config_mem[w][40]) begin
        fail($sformatf("%s/config.hex: line %0d missing", folder, w + 1));
      end
    end
    for (int k = 0; k < crossings_total; k++) begin
      if (beat_mem[4 * k][144] || beat_mem[4 * k + 1][144] || beat_mem[4 * k + 2][144] || beat_mem[4 * k + 3][144]
          || alg_mem[k][16] || record_mem[k][48]) begin
        fail($sformatf("%s: crossing %0d missing from beats.hex, alg.hex or record.hex", folder, k));
        crossings_total = 0;
        return;
      end
    end
    $display("case %s: %0d writes, %0d crossings", folder, writes_total, crossings_total);
  endtask

  task automatic case_run();
    write_config();
    read_back_config();
    run_crossings(0, crossings_total - 1);
    drain();
  endtask

  // Every qual_min value on both legs of every condition, each leg with its
  // own value, and ones in bits 15:12, which read as zero.
  task automatic quality_read_back();
    logic [3:0] level_a;
    logic [3:0] level_b;
    for (int q = 0; q < 16; q++) begin
      for (int c = 0; c < CONDITIONS; c++) begin
        level_a = 4'(q + c);
        level_b = 4'(q + 3 * c + 7);
        issue_write(8'('h40 + 8 * c), {level_a, 12'($urandom), 4'hF, 12'($urandom)});
        next_cycle();
        issue_write(8'('h42 + 8 * c), {level_b, 12'($urandom), 4'hF, 12'($urandom)});
        next_cycle();
      end
      idle_cycles(1);
      for (int c = 0; c < CONDITIONS; c++) begin
        issue_read(8'('h40 + 8 * c));
        idle_cycles(2);
        issue_read(8'('h42 + 8 * c));
        idle_cycles(2);
      end
    end
    idle_cycles(3);
  endtask

  task automatic registers_run();
    read_all();
    write_all(32'hFFFF_FFFF, 1'b0);
    read_all();
    write_all(32'hA5C3_5A3C, 1'b1);
    read_all();
    write_all(32'h0000_0000, 1'b0);
    read_all();
    quality_read_back();
    write_config();
    read_back_config();
    run_crossings(0, 5);
    drain();
  endtask

  task automatic reset_run();
    int first;
    int cuts;
    write_config();
    read_back_config();

    // the reset must clear qual_min, so some must be set before it
    cuts = 0;
    for (int c = 0; c < CONDITIONS; c++) begin
      cuts += shadow['h40 + 8 * c][31:28] != 4'h0;
      cuts += shadow['h42 + 8 * c][31:28] != 4'h0;
    end
    if (cuts == 0) begin
      fail("bench: the reset run's case sets no qual_min");
    end

    // reset in the middle of a scan, while a read is in flight
    first = 4;
    while (first < crossings_total - 10 && alg_mem[first - 1] == 16'h0) first++;
    $display("reset in the scan of crossing %0d and in the record beats of crossing %0d", first, first + 3);
    run_crossings(0, first - 1);
    run_crossing(first, 1'b0, 12);
    reset_tile(MID_RESET);

    // first cycle after the reset: a write, then every register reads its reset value
    next_cycle();
    issue_write(8'h00, 32'hFFFF_FFFE);
    next_cycle();
    idle_cycles(3);
    read_all();

    // a crossing with every condition disabled, then the programming again
    run_crossing(first, 1'b1, PERIOD);
    drain();
    write_config();
    read_back_config();
    run_crossings(first + 1, first + 3);

    // reset while the record beats are on the lane
    run_crossing(first + 4, 1'b0, 9);
    reset_tile(MID_RESET);
    idle_cycles(2);
    write_config();
    run_crossings(first + 5, first + 6);

    // reset with the last pair inside the pair arithmetic, which must not
    // come out as a record after the reset
    run_crossing(first + 7, 1'b0, 21);
    reset_tile(MID_RESET);
    idle_cycles(2);
    write_config();
    run_crossings(first + 8, first + 9);
    drain();
  endtask

  // MAIN
  real   period_ns;
  string test;
  string cases [];

  always @(posedge core_clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog: no end after %0d cycles", WATCHDOG_CYCLES);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    period_ns       = 1.0;
    test            = "workload";
    core_clk        = 1'b0;
    rst_n           = 1'b0;
    cycle           = 0;
    judge_from      = 2;
    errors          = 0;
    lane_checks     = 0;
    record_beats    = 0;
    read_beats      = 0;
    alg_updates     = 0;
    read_pointer    = 0;
    rewrite_pointer = 0;
    timing_count    = 0;
    timed_clears    = 0;
    timing_phase    = -1;
    switch_writes   = 0;
    switch_case     = 1'b0;
    types_writes    = 0;
    types_case      = 1'b0;
    took_new        = 0;
    took_old        = 0;
    took_alike      = 0;
    programmed      = 1'b0;
    writes_total    = 0;
    crossings_total = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    timing_on = 1'b0;
    clear_scoreboard();
    foreach (shadow[a]) shadow[a] = 32'h0;
    drive_idle();

    fork
      forever begin
        #(period_ns / 2.0);
        core_clk = ~core_clk;
      end
    join_none

    // A run may hold several cases, each from its own reset. Release 1.2's
    // cases join the runs of release 1.1's that are nearest in kind. Sign-off
    // takes twelve runs at most, so the type pair case runs within tables, and
    // types_switch runs it alone.
    case (test)
      "workload": cases = '{"tests/cases/tile_workload", "tests/release_1.2/tile_quality"};
      "onetype":  cases = '{"tests/cases/tile_onetype", "tests/release_1.2/tile_quality_onetype"};
      "random":   cases = '{"tests/cases/tile_random", "tests/release_1.2/tile_legacy"};
      "tables":   cases = '{"tests/cases/tile_tables", "tests/release_1.2/tile_switch",
                            "tests/release_1.2/tile_types_switch"};
      "types_switch": cases = '{"tests/release_1.2/tile_types_switch"};
      "regs":     cases = '{"tests/cases/tile_workload"};
      "reset":    cases = '{"tests/release_1.2/tile_quality"};
      "extremes": cases = '{"tests/cases/tile_extremes", "tests/cases/tile_extremes2"};
      "ties":     cases = '{"tests/cases/tile_ties", "tests/cases/tile_ties2"};
      default:    cases = '{{"tests/cases/tile_", test}};
    endcase

    foreach (cases[n]) begin
      load_case(cases[n]);
      if (crossings_total > 0) begin
        if (n > 0) begin
          start_reset();
        end
        rewrite_pointer = 0;
        switch_writes   = 0;
        types_writes    = 0;
        took_new        = 0;
        took_old        = 0;
        took_alike      = 0;
        timing_on       = cases[n] == "tests/cases/tile_tables";
        idle_cycles(RESET_CYCLES);
        rst_n = 1'b1;
        idle_cycles(2);
        case (test)
          "regs":  registers_run();
          "reset": reset_run();
          default: case_run();
        endcase
        if (switch_case && switch_writes != crossings_total - 1) begin
          fail($sformatf("%s: %0d of %0d switched cuts written", cases[n], switch_writes, crossings_total - 1));
        end
        if (types_case) begin
          $display("%s: %0d TILE_TYPES writes; crossings with the new pair %0d, with the old %0d, alike with both %0d",
                   cases[n], types_writes, took_new, took_old, took_alike);
          if (types_writes != crossings_total - 1 || took_new + took_old + took_alike != crossings_total) begin
            fail($sformatf("%s: %0d of %0d type pairs written, %0d of %0d crossings match a pair", cases[n],
                           types_writes, crossings_total - 1, took_new + took_old + took_alike, crossings_total));
          end
        end
        timing_on = 1'b0;
      end
    end

    $display("test %s: %0d cycles, %0d lane cycles judged, %0d record beats, %0d read beats, %0d tile_alg updates, %0d timed writes (%0d that clear a bit)",
             test, cycle, lane_checks, record_beats, read_beats, alg_updates, timing_count, timed_clears);
    if (test == "tables" && timing_count < 3 * 59) begin
      fail($sformatf("only %0d timed writes", timing_count));
    end
    if (record_beats == 0 || read_beats == 0 || alg_updates == 0) begin
      fail("nothing was judged");
    end
    if (errors > 0) begin
      $error("%0d mismatches", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
