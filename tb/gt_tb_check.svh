// CORE RESET DRIVER
// The power-up reset is held for 16 cycles, so that the first core-domain
// access of the startup checks still falls within 6 fabric cycles of its end.
int core_rst_start = 0;
int core_rst_len = 16;

always @(negedge core_clk)
  core_rst_n = !(core_cyc >= core_rst_start && core_cyc < core_rst_start + core_rst_len);

// OBJECT DRIVER
// Crossing k of the stream starts in cycle drv_start + 25k, shifted by the
// port's own delay. Words come from obj_mem, or from the generator.
localparam int MAX_CROSSINGS = 4096;

logic [147:0] obj_mem [MAX_CROSSINGS * 12];
int           drv_start = -1;
int           drv_count = 0;
int           drv_len = 1;                    // distinct crossings in obj_mem, repeated
bit           drv_random = 0;
int           drv_random_pct = 60;            // chance of a valid word in a slot
bit           drv_garbage = 0;                // random data under valid low
int           drv_delay [4] = '{0, 0, 0, 0};
logic [24:0]  drv_extra [4] = '{0, 0, 0, 0};   // phases 12..24 with a valid word
int           force_soc_cycle [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
logic [3:0]   force_soc_mask [8];
int           loose_from = -1;                // valid words with soc low on every port, from this cycle
int           loose_to = -1;                  // to this one

function automatic logic [35:0] random_object();
  logic [35:0] o;
  int          roll;
  o = {$urandom, $urandom};
  roll = $urandom % 20;
  if (roll == 0)
    o[11:0] = 12'd0;
  else if (roll == 1)
    o[11:0] = 12'hfff;
  else
    o[11:0] = 12'($urandom % 700);
  roll = $urandom % 20;
  if (roll == 0)
    o[20:12] = 9'h100;
  else if (roll == 1)
    o[20:12] = 9'h0ff;
  else
    o[20:12] = 9'($signed($urandom % 241) - 120);
  return o;
endfunction

always @(negedge core_clk) begin : object_driver
  logic [35:0] data [4];
  logic        valid [4];
  logic        soc [4];
  logic [147:0] line;
  int          rel;
  int          k;
  int          phase;
  for (int t = 0; t < 4; t++) begin
    data[t] = 36'd0;
    valid[t] = 0;
    soc[t] = 0;
    if (drv_start >= 0) begin
      rel = core_cyc - drv_delay[t] - drv_start;
      if (rel >= 0 && rel < 25 * drv_count) begin
        k = rel / 25;
        phase = rel % 25;
        if (phase < 12) begin
          soc[t] = phase == 0;
          if (drv_random) begin
            valid[t] = ($urandom % 100) < drv_random_pct;
            data[t] = random_object();
          end else begin
            line = obj_mem[(k % drv_len) * 12 + phase];
            valid[t] = line[37 * t + 36];
            data[t] = line[37 * t +: 36];
          end
        end else if (drv_extra[t][phase]) begin
          valid[t] = 1;
          data[t] = random_object();
          data[t][11:0] = 12'd1 + 12'($urandom % 4000);
        end
      end
    end
    if (!valid[t] && core_cyc >= loose_from && core_cyc <= loose_to) begin
      valid[t] = 1;
      data[t] = random_object();
      data[t][11:0] = 12'd1 + 12'($urandom % 4000);
    end
    for (int f = 0; f < 8; f++)
      if (force_soc_cycle[f] == core_cyc && force_soc_mask[f][t])
        soc[t] = 1;
    if (!valid[t] && drv_garbage)
      data[t] = {$urandom, $urandom};
  end
  obj_mu_data = data[0];
  obj_mu_valid = valid[0];
  obj_mu_soc = soc[0];
  obj_eg_data = data[1];
  obj_eg_valid = valid[1];
  obj_eg_soc = soc[1];
  obj_tau_data = data[2];
  obj_tau_valid = valid[2];
  obj_tau_soc = soc[2];
  obj_jet_data = data[3];
  obj_jet_valid = valid[3];
  obj_jet_soc = soc[3];
end

// SCOREBOARD
// The block's behaviour is rebuilt from the pins as the block sees them at
// each rising edge of core_clk: reset, alignment, slots, drops and errors.
localparam int RING = 4;
localparam int DONT_CARE_CYCLES = 12;         // synchronizer and reset pipeline before the outputs clear

int          sb_resets = 0;
bit          reset_debug = 0;
bit          sb_in_reset = 0;
int          sb_last_low = -1000;
int          sb_dont_care_until = 0;
bit          sb_aligned = 0;
int          sb_n0 = 0;
logic [3:0]  sb_align = 4'd0;
logic [31:0] sb_drop = 32'd0;
logic [3:0]  align_history [8];
logic [35:0] cap [4][12];
logic [ALG_BITS-1:0] last_alg = '0;
int          sb_crossings_checked = 0;
int          first_alg_cycle = -1;            // first alg_valid and ro_valid since the last core reset
int          first_ro_cycle = -1;
logic [63:0] first_ro_word;
int          sb_alternatives = 0;
int          model_notes = 0;

// Expected results: the old registers (0), the pending write for the whole
// scan (1), and a pending window write seen from pair s on (s + 1).
localparam int ALTS = 17;

logic [ALG_BITS-1:0] exp_alg [RING][ALTS];
logic [63:0]         exp_ro [RING][ALTS][17];
logic [ALTS-1:0]     exp_alive [RING];
logic [35:0]         exp_objs [RING][4][4];
int                  exp_k [RING];
bit                  exp_file [RING];
bit                  exp_reported [RING];
logic [ALTS-1:0]     done_alive [RING];       // alternatives left after the last readout word
int                  done_k [RING];
logic [ALG_BITS-1:0] got_alg [RING];

// Vector case expectations
int           vec_n = 0;
logic [ALG_BITS-1:0] vec_alg [MAX_CROSSINGS];
logic [63:0]  vec_ro [MAX_CROSSINGS * 17];

// Measurement
bit measure = 0;
int soc_queue [$];
int last_alg_valid = -1;
int max_alg_gap = 0;
int latency_max = -1;
int latency_min = 1 << 30;
int alg_pulses = 0;

// Bit counts over crossings count_from to count_to
int count_from = -1;
int count_to = -1;
int bit_ones [ALG_BITS];
int bit_zeros [ALG_BITS];

function automatic bit core_ready_at(int c);
  return c >= sb_last_low + 1 + 24;
endfunction

function automatic bit pend_is_window();
  return cfg_pend_valid && cfg_pend_addr >= 'h40 && cfg_pend_addr < 'h40 + 8 * CONDITIONS
         && (cfg_pend_addr - 'h40) % 8 >= 4;
endfunction

task automatic sb_compute(int r, bit keep_old = 0);
  logic [CONDITIONS-1:0] talg;
  logic [47:0]          rec;
  int                   k;
  int                   alts;
  int                   tile;
  k = exp_k[r];
  for (int t = 0; t < TILES && !keep_old; t++) begin
    tile_eval(t, 0, exp_objs[r], talg, rec);
    exp_alg[r][0][t * CONDITIONS +: CONDITIONS] = talg;
    exp_ro[r][0][t + 1] = {4'(t), 12'(k), rec};
    exp_ro[r][0][0][32 + t] = rec[47];
  end
  exp_ro[r][0][0][63:48] = {4'd0, 12'(k)};
  exp_ro[r][0][0][31:0] = 32'd0;

  // Only the tile of the pending write differs between the alternatives
  alts = !cfg_pend_valid ? 1 : pend_is_window() ? ALTS : 2;
  tile = cfg_pend_tile;
  for (int a = 1; a < alts; a++) begin
    exp_alg[r][a] = exp_alg[r][0];
    exp_ro[r][a] = exp_ro[r][0];
    tile_eval(tile, 1, exp_objs[r], talg, rec, a - 1);
    exp_alg[r][a][tile * CONDITIONS +: CONDITIONS] = talg;
    exp_ro[r][a][tile + 1] = {4'(tile), 12'(k), rec};
    exp_ro[r][a][0][32 + tile] = rec[47];
  end
  exp_alive[r] = ALTS'((64'd1 << alts) - 1);
endtask

function automatic bit objects_absent(int r);
  for (int t = 0; t < 4; t++)
    for (int o = 0; o < 4; o++)
      if (exp_objs[r][t][o][11:0] != 0)
        return 0;
  return 1;
endfunction

// A tile write presented while a crossing is still scanning may land in its
// scan, so that crossing's expectation is widened. Its old result stays, as
// it was taken before any later write ended. A crossing that already has
// alternatives for an earlier write is left as it is.
task automatic sb_widen();
  for (int r = 0; r < RING; r++)
    if (exp_k[r] >= 0 && !exp_file[r] && core_cyc < sb_n0 + 25 * exp_k[r] + 47 && exp_alive[r] == ALTS'(1)
        && !objects_absent(r)) begin
      sb_compute(r, 1);
      sb_alternatives++;
    end
endtask

task automatic sb_expect(int k);
  logic [35:0]          slots [12];
  logic [35:0]          top [4];
  int                   r;
  r = k % RING;
  for (int t = 0; t < 4; t++) begin
    for (int s = 0; s < 12; s++)
      slots[s] = cap[t][s];
    sort_top4(slots, top);
    for (int o = 0; o < 4; o++)
      exp_objs[r][t][o] = top[o];
  end

  exp_k[r] = k;
  sb_compute(r);
  if (cfg_pend_valid)
    sb_alternatives++;
  exp_file[r] = 0;
  exp_reported[r] = 0;

  // File expectations replace the model for the crossings of a case
  if (k < vec_n) begin
    if (exp_alg[r][0] !== vec_alg[k] && model_notes < 10) begin
      model_notes++;
      $display("NOTE: bench model and alg.hex differ in crossing %0d: model %h file %h", k, exp_alg[r][0], vec_alg[k]);
    end
    for (int w = 0; w < 17; w++)
      if (exp_ro[r][0][w] !== vec_ro[k * 17 + w] && model_notes < 10) begin
        model_notes++;
        $display("NOTE: bench model and readout.hex differ in crossing %0d word %0d: model %h file %h",
                 k, w, exp_ro[r][0][w], vec_ro[k * 17 + w]);
      end
    exp_alg[r][0] = vec_alg[k];
    for (int w = 0; w < 17; w++)
      exp_ro[r][0][w] = vec_ro[k * 17 + w];
    exp_alive[r] = ALTS'(1);
    exp_file[r] = 1;
  end
endtask

task automatic sb_check_alg(int c, int k, logic [ALG_BITS-1:0] bits);
  int r;
  r = k % RING;
  if (exp_k[r] != k) begin
    fail($sformatf("bench: no expectation for crossing %0d", k));
    return;
  end
  got_alg[r] = bits;
  for (int a = 0; a < ALTS; a++)
    if (bits !== exp_alg[r][a])
      exp_alive[r][a] = 0;
  if (k >= count_from && k <= count_to)
    for (int b = 0; b < ALG_BITS; b++)
      if (bits[b] === 1'b1)
        bit_ones[b]++;
      else
        bit_zeros[b]++;
  if (exp_alive[r] == '0 && !exp_reported[r]) begin
    exp_reported[r] = 1;
    fail($sformatf("alg_bits of crossing %0d in cycle %0d: got %h expected %h", k, c, bits, exp_alg[r][0]));
  end
  sb_crossings_checked++;
endtask

task automatic sb_check_ro(int c, int k, int w, logic [63:0] data);
  int          r;
  logic [63:0] mask;
  bit          align_ok;
  r = k % RING;
  if (exp_k[r] != k) begin
    fail($sformatf("bench: no readout expectation for crossing %0d", k));
    return;
  end
  mask = 64'hffff_ffff_ffff_ffff;
  if (w == 0 && !exp_file[r]) begin
    mask[31:28] = 4'd0;

    // ALIGN_ERROR as it stands when the header is built, give or take the
    // few cycles that the port registers and the timer take
    align_ok = align_clear_pend || c - align_clear_cycle < 12;
    for (int h = 0; h < 8; h++)
      if (data[31:28] === align_history[h])
        align_ok = 1;
    if (!align_ok && !exp_reported[r]) begin
      exp_reported[r] = 1;
      fail($sformatf("readout header of crossing %0d in cycle %0d: ALIGN_ERROR field %h, expected %h",
                     k, c, data[31:28], sb_align));
    end
  end
  for (int a = 0; a < ALTS; a++)
    if ((data & mask) !== (exp_ro[r][a][w] & mask))
      exp_alive[r][a] = 0;
  if (w == 16) begin
    done_alive[r] = exp_alive[r];
    done_k[r] = k;
  end
  if (exp_alive[r] == '0 && !exp_reported[r]) begin
    exp_reported[r] = 1;
    fail($sformatf("ro_data word %0d of crossing %0d in cycle %0d: got %h expected %h",
                   w, k, c, data, exp_ro[r][0][w]));
  end
endtask

always @(posedge core_clk) begin : scoreboard
  int          c;
  logic        rst;
  logic [35:0] data [4];
  logic        valid [4];
  logic        soc [4];
  bit          any_soc;
  int          rel;
  int          phase;
  int          k;
  bit          alg_due;
  bit          ro_due;
  int          ro_k;
  int          ro_w;
  c = core_cyc;
  rst = core_rst_n;
  data[0] = obj_mu_data;
  data[1] = obj_eg_data;
  data[2] = obj_tau_data;
  data[3] = obj_jet_data;
  valid[0] = obj_mu_valid;
  valid[1] = obj_eg_valid;
  valid[2] = obj_tau_valid;
  valid[3] = obj_jet_valid;
  soc[0] = obj_mu_soc;
  soc[1] = obj_eg_soc;
  soc[2] = obj_tau_soc;
  soc[3] = obj_jet_soc;
  any_soc = soc[0] || soc[1] || soc[2] || soc[3];

  // Reset
  if (!rst) begin
    if (!sb_in_reset) begin
      if (reset_debug)
        $display("core_rst_n low from cycle %0d", c);
      sb_resets++;
      sb_dont_care_until = c + DONT_CARE_CYCLES;
    end
    sb_in_reset = 1;
    sb_last_low = c;
    sb_aligned = 0;
    sb_align = 4'd0;
    sb_drop = 32'd0;
    last_alg = '0;
    shadow_clear();
    cfg_pend_valid = 0;
    first_alg_cycle = -1;
    first_ro_cycle = -1;
    for (int r = 0; r < RING; r++) begin
      exp_k[r] = -1;
      done_k[r] = -1;
    end
  end else if (sb_in_reset && core_ready_at(c)) begin
    if (reset_debug)
      $display("core domain out of reset in cycle %0d (core_rst_n high from %0d)", c, sb_last_low + 1);
    sb_in_reset = 0;
  end

  // Alignment, slots, errors and drops
  if (rst && !sb_in_reset && !sb_aligned && any_soc) begin
    sb_aligned = 1;
    sb_n0 = c;
    if (reset_debug)
      $display("aligned in cycle %0d", c);
  end
  if (sb_aligned) begin
    rel = c - sb_n0;
    phase = rel % 25;
    k = rel / 25;
    for (int t = 0; t < 4; t++) begin
      if (soc[t] && phase != 0)
        sb_align[t] = 1;
      if (valid[t] && phase >= 12 && sb_drop[8 * t +: 8] != 8'hff)
        sb_drop[8 * t +: 8] = sb_drop[8 * t +: 8] + 8'd1;
      if (phase < 12)
        cap[t][phase] = valid[t] ? data[t] : 36'd0;
    end
    if (phase == 23)
      sb_expect(k);
    if (measure && soc[0] && soc[1] && soc[2] && soc[3] && phase == 0)
      soc_queue.push_back(c);
  end
  for (int h = 7; h > 0; h--)
    align_history[h] = align_history[h - 1];
  align_history[0] = sb_align;

  // Outputs
  if (rst && c >= sb_dont_care_until && first_alg_cycle < 0 && alg_valid !== 1'b0)
    first_alg_cycle = c;
  if (rst && c >= sb_dont_care_until && first_ro_cycle < 0 && ro_valid !== 1'b0) begin
    first_ro_cycle = c;
    first_ro_word = ro_data;
  end
  if (measure && alg_valid === 1'b1) begin
    alg_pulses++;
    if (last_alg_valid >= 0 && c - last_alg_valid > max_alg_gap)
      max_alg_gap = c - last_alg_valid;
    last_alg_valid = c;
    if (soc_queue.size() > 0) begin
      if (c - soc_queue[0] > latency_max)
        latency_max = c - soc_queue[0];
      if (c - soc_queue[0] < latency_min)
        latency_min = c - soc_queue[0];
      void'(soc_queue.pop_front());
    end
  end

  if (c >= sb_dont_care_until) begin
    alg_due = 0;
    ro_due = 0;
    ro_k = 0;
    ro_w = 0;
    if (sb_aligned) begin
      rel = c - sb_n0;
      alg_due = rel >= 50 && (rel - 50) % 25 == 0;
      ro_due = rel >= 56 && (rel - 56) % 25 < 17;
      ro_k = (rel - 56) / 25;
      ro_w = (rel - 56) % 25;
    end
    if (alg_valid !== alg_due)
      fail($sformatf("alg_valid %b in cycle %0d, expected %b", alg_valid, c, alg_due));
    if (alg_due) begin
      sb_check_alg(c, (rel - 50) / 25, alg_bits);
      last_alg = alg_bits;
    end else if (alg_bits !== last_alg) begin
      fail($sformatf("alg_bits changed to %h in cycle %0d without alg_valid (held %h)", alg_bits, c, last_alg));
      last_alg = alg_bits;
    end
    if (ro_valid !== ro_due || ro_first !== (ro_due && ro_w == 0))
      fail($sformatf("ro_valid %b ro_first %b in cycle %0d, expected %b %b",
                     ro_valid, ro_first, c, ro_due, ro_due && ro_w == 0));
    if (ro_due)
      sb_check_ro(c, ro_k, ro_w, ro_data);
    else if (ro_data !== 64'd0)
      fail($sformatf("ro_data %h in cycle %0d outside a readout", ro_data, c));
  end
end
