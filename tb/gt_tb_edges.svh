// WINDOW EDGES
// Every condition of every tile gets the same windows, so that one crossing
// probes all 144 compares of a kind at once. A probe crossing holds one live
// pair, with one value on the edge of its window (the pair passes) or one
// step outside it (the pair fails), and every other value inside. The other
// objects of both types fail their legs by eta, and the live objects take
// each of the four sorted places in turn, since every place has compares of
// its own. The two programmings have complementary bits where the windows
// allow it, so a bit stuck at either value changes some limit. qual_min of
// each leg is probed the same way, with the live object's quality equal to
// it (the pair passes) or one below (the pair fails).
localparam int EDGE_FIELDS = 14;
localparam int EDGE_PROBES = 88;
localparam int EDGE_SHAPES = 512 * 129;          // delta-eta by delta-phi

// pt_a min and max, eta_a min and max, pt_b, eta_b, dr2 and mass limits, qual_min of a and b
int edge_limit [2][EDGE_FIELDS] = '{
  '{677, 3418, -171, 170, 819, 3276, -205, 204, 5537, 21969, 1418661, 6969946, 10, 6},
  '{1370, 2725, -86, 85, 1228, 2867, -52, 51, 2645, 10852, 2775642, 9807269, 5, 9}
};
int edge_types [2][2] = '{'{1, 2}, '{3, 0}};

function automatic logic [31:0] edge_register(int v, int r);
  case (r)
    0: return {4'(edge_limit[v][12]), 12'(edge_limit[v][1]), 4'd0, 12'(edge_limit[v][0])};
    1: return {7'd0, 9'(edge_limit[v][3]), 7'd0, 9'(edge_limit[v][2])};
    2: return {4'(edge_limit[v][13]), 12'(edge_limit[v][5]), 4'd0, 12'(edge_limit[v][4])};
    3: return {7'd0, 9'(edge_limit[v][7]), 7'd0, 9'(edge_limit[v][6])};
    default: return 32'(edge_limit[v][4 + r]);
  endcase
endfunction

function automatic logic [35:0] make_object(int pt, int eta, int phi);
  logic [6:0] extra;
  extra = 7'($urandom);
  return {extra, 8'(phi), 9'(eta), 12'(pt)};
endfunction

function automatic int random_in(int low, int high);
  return low + int'($urandom % (high - low + 1));
endfunction

// Live pair of probe field f, on the edge or one step outside it. The
// returned flag is low only if no such pair exists. The qualities of the
// pair are set last, at or above qual_min (at most 14, which a cut of 15
// fails) unless qual_min is the probed field. Every delta-eta and
// delta-phi is tried from a random start, and the pT pair is solved for
// each, because random draws of the whole pair seldom hit an exact mass
// limit and missed it on some seeds.
function automatic bit edge_pair(int v, int f, bit outside, output logic [35:0] a, output logic [35:0] b);
  int          lim [EDGE_FIELDS];
  int          low [6];                       // pt_a, eta_a, pt_b, eta_b, dr2 and mass windows
  int          high [6];
  int          found [6];
  int          start;
  int          shape;
  int          deta;
  int          dphi;
  int          sign;
  int          eta_low;
  int          eta_high;
  int          pt_span;
  int          pt_offset;
  int          pt_a_low;
  int          pt_a_high;
  int          pt_a;
  int          pt_b;
  int          eta_a;
  int          phi_a;
  longint      factor;
  longint      product_low;
  longint      product_high;
  logic [18:0] dr2;
  logic [23:0] mass;
  bit          ok;
  lim = edge_limit[v];

  // Windows, the probed one pinned to its edge
  for (int w = 0; w < 6; w++) begin
    low[w] = lim[2 * w];
    high[w] = lim[2 * w + 1];
  end
  if (f < 12) begin
    low[f / 2] = f % 2 ? lim[f] + outside : lim[f] - outside;
    high[f / 2] = low[f / 2];
  end

  start = int'($urandom % EDGE_SHAPES);
  for (int step = 0; step < EDGE_SHAPES; step++) begin
    shape = (start + step) % EDGE_SHAPES;
    deta = shape / 129;
    dphi = shape % 129;
    if (deta * deta + dphi * dphi < low[4] || deta * deta + dphi * dphi > high[4])
      continue;
    factor = longint'(cosh_table[deta]) - longint'(cos_table[dphi]);
    if (factor <= 0)
      continue;

    // Eta of a for which eta of b lands in its window
    sign = random_in(0, 1) ? 1 : -1;
    eta_low = low[1] > low[3] - sign * deta ? low[1] : low[3] - sign * deta;
    eta_high = high[1] < high[3] - sign * deta ? high[1] : high[3] - sign * deta;
    if (eta_low > eta_high) begin
      sign = -sign;
      eta_low = low[1] > low[3] - sign * deta ? low[1] : low[3] - sign * deta;
      eta_high = high[1] < high[3] - sign * deta ? high[1] : high[3] - sign * deta;
      if (eta_low > eta_high)
        continue;
    end

    // pT products whose mass falls in the mass window
    product_low = (longint'(low[5]) * 1024 + factor - 1) / factor;
    product_high = (longint'(high[5]) * 1024 + 1023) / factor;
    if (longint'(high[0]) * high[2] < product_low || longint'(low[0]) * low[2] > product_high)
      continue;

    pt_span = high[2] - low[2] + 1;
    pt_offset = random_in(0, pt_span - 1);
    for (int i = 0; i < pt_span; i++) begin
      pt_b = low[2] + (pt_offset + i) % pt_span;
      pt_a_low = int'((product_low + pt_b - 1) / pt_b);
      pt_a_high = int'(product_high / pt_b);
      pt_a_low = pt_a_low > low[0] ? pt_a_low : low[0];
      pt_a_high = pt_a_high < high[0] ? pt_a_high : high[0];
      if (pt_a_low > pt_a_high)
        continue;
      pt_a = random_in(pt_a_low, pt_a_high);
      eta_a = random_in(eta_low, eta_high);
      phi_a = random_in(0, 255);
      a = make_object(pt_a, eta_a, phi_a);
      b = make_object(pt_b, eta_a + sign * deta, (phi_a + (random_in(0, 1) ? dphi : 256 - dphi)) % 256);
      pair_math(a, b, dr2, mass);

      // The probed value sits on its edge, and every other value is inside its window
      found = '{int'(a[11:0]), int'($signed(a[20:12])), int'(b[11:0]), int'($signed(b[20:12])), int'(dr2), int'(mass)};
      ok = mass != 24'hff_ffff;
      for (int w = 0; w < 6; w++)
        ok &= found[w] >= low[w] && found[w] <= high[w];
      if (ok) begin
        a[32:29] = 4'(f == 12 ? lim[12] - outside : random_in(lim[12], 14));
        b[32:29] = 4'(f == 13 ? lim[13] - outside : random_in(lim[13], 14));
        return 1;
      end
    end
  end
  return 0;
endfunction

// Four objects of one type with the live one at sorted place live_place; the
// others fail the leg by eta, below or above its window.
task automatic edge_objects(input logic [35:0] live, input int live_place, input int eta_min, input int eta_max,
                            output logic [35:0] objects [4]);
  int pt;
  pt = live[11:0];
  for (int o = 0; o < 4; o++) begin
    if (o == live_place) begin
      objects[o] = live;
    end else begin
      objects[o] = make_object(o < live_place ? pt + 7 * (live_place - o) : pt - 7 * (o - live_place),
                               o % 2 ? eta_min - 20 - o : eta_max + 20 + o, random_in(0, 255));
      objects[o][32:29] = 4'($urandom);
    end
  end
endtask

// Crossing k of obj_mem from the objects of the tile's two types
task automatic edge_crossing(int k, int v, logic [35:0] objects_a [4], logic [35:0] objects_b [4]);
  int places [$];
  int type_a;
  int type_b;
  type_a = edge_types[v][0];
  type_b = edge_types[v][1];
  for (int s = 0; s < 12; s++)
    obj_mem[k * 12 + s] = '0;
  for (int kind = 0; kind < 4; kind++) begin
    places.delete();
    for (int s = 0; s < 12; s++)
      places.push_back(s);
    places.shuffle();
    for (int o = 0; o < 4; o++)
      if (kind == type_a)
        obj_mem[k * 12 + places[o]][37 * kind +: 37] = {1'b1, objects_a[o]};
      else if (kind == type_b)
        obj_mem[k * 12 + places[o]][37 * kind +: 37] = {1'b1, objects_b[o]};
      else
        obj_mem[k * 12 + places[o]][37 * kind +: 37] = {1'($urandom), random_object()};
  end
endtask

// Writes queued on the bus, OPS / 2 at a time. No crossing may hold objects
// meanwhile, because the scoreboard follows one pending tile write only.
task automatic ahb_write_batch(logic [15:0] addr [$], logic [31:0] data [$]);
  int first;
  int last;
  for (int i = 0; i < addr.size(); i += OPS / 2) begin
    first = -1;
    for (int j = i; j < addr.size() && j < i + OPS / 2; j++) begin
      last = ahb_push(1, addr[j], data[j]);
      if (first < 0)
        first = last;
    end
    ahb_wait(last);
    for (int id = first; id <= last; id++)
      if (op_err[id % OPS] !== 1'b0)
        fail($sformatf("AHB: write %04h = %08h got ERROR", op_addr[id % OPS], op_wdata[id % OPS]));
  end
endtask

task automatic edge_program(int v);
  logic [15:0] addr [$];
  logic [31:0] data [$];
  for (int t = 0; t < TILES; t++) begin
    addr.push_back(tile_addr(t, 0));
    data.push_back(32'(edge_types[v][0] + 4 * edge_types[v][1]));
    for (int c = 0; c < CONDITIONS; c++)
      for (int r = 0; r < 8; r++) begin
        addr.push_back(cond_addr(t, c, r));
        data.push_back(edge_register(v, r));
      end
    addr.push_back(tile_addr(t, 1));
    data.push_back((32'd1 << CONDITIONS) - 1);
  end
  ahb_write_batch(addr, data);
endtask

// A live pair of each programming that every condition passes
logic [35:0] edge_live_a [2];
logic [35:0] edge_live_b [2];

task automatic test_edges_variant(int v);
  logic [35:0] a;
  logic [35:0] b;
  logic [35:0] objects_a [4];
  logic [35:0] objects_b [4];
  int          f;
  int          place_a;
  int          place_b;
  bit          outside;
  int          passing;
  int          first_checked;
  int          k;

  edge_program(v);

  // Leg probes: 8 limits, 4 places, on and outside the edge. Then the two
  // dr2 and the two mass limits, and qual_min of each leg at 4 places.
  passing = 0;
  k = 0;
  for (int probe = 0; probe < EDGE_PROBES; probe++) begin
    if (probe < 64) begin
      f = probe / 8;
      place_a = f < 4 ? (probe / 2) % 4 : (probe / 2 + 1) % 4;
      place_b = f < 4 ? (probe / 2 + 3) % 4 : (probe / 2) % 4;
    end else if (probe < 72) begin
      f = 8 + (probe - 64) / 2;
      place_a = probe % 4;
      place_b = (probe + 2) % 4;
    end else begin
      f = 12 + (probe - 72) / 8;
      place_a = f == 12 ? (probe / 2) % 4 : (probe / 2 + 1) % 4;
      place_b = f == 12 ? (probe / 2 + 3) % 4 : (probe / 2) % 4;
    end
    outside = probe % 2;
    if (!edge_pair(v, f, outside, a, b)) begin
      fail($sformatf("bench: no live pair for limit %0d of programming %0d (%s)", f, v, outside ? "outside" : "on the edge"));
      continue;
    end
    edge_objects(a, place_a, edge_limit[v][2], edge_limit[v][3], objects_a);
    edge_objects(b, place_b, edge_limit[v][6], edge_limit[v][7], objects_b);
    if (!outside) begin
      passing++;
      if (f == 0) begin
        edge_live_a[v] = a;
        edge_live_b[v] = b;
      end
    end
    edge_crossing(k, v, objects_a, objects_b);
    k++;
  end

  first_checked = sb_crossings_checked;
  drv_random = 0;
  drv_garbage = 1;
  drv_len = k;
  drv_count = k;
  drv_start = next_phase0(core_cyc + 2);
  wait_core(25 * k + 80);
  if (sb_crossings_checked - first_checked < k)
    fail($sformatf("bench: %0d of %0d probe crossings checked", sb_crossings_checked - first_checked, k));
  $display("window edges, programming %0d: %0d probe crossings, %0d on an edge", v, k, passing);
endtask

// REGISTER RESET
// Every tile register holds a value other than zero, and every qual_min too,
// then a core reset must clear each one, clock gated or not.
task automatic test_reset_values();
  logic [15:0] addr [$];
  int          first;
  int          last;
  int          zero;

  // qual_min where the earlier tests left it at zero
  stop_stream();
  for (int t = 0; t < TILES; t++)
    for (int word = 'h40; word < 'h40 + 8 * CONDITIONS; word++)
      if (is_leg_pt_word(word) && shadow[t][word][31:28] == 4'd0)
        ahb_write(tile_addr(t, word), {4'(1 + (t + word) % 15), shadow[t][word][27:0]});

  zero = 0;
  for (int t = 0; t < TILES; t++)
    for (int word = 0; word < 'h40 + 8 * CONDITIONS; word++)
      if (tile_reg_mask(word) != 0) begin
        addr.push_back(tile_addr(t, word));
        if (shadow[t][word] == 0 || (is_leg_pt_word(word) && shadow[t][word][31:28] == 4'd0))
          zero++;
      end
  if (zero > 0)
    fail($sformatf("bench: %0d tile registers or qual_min fields hold zero before the core reset", zero));

  core_reset(2);
  wait_core_access();
  for (int i = 0; i < addr.size(); i += OPS / 2) begin
    first = -1;
    for (int j = i; j < addr.size() && j < i + OPS / 2; j++) begin
      last = ahb_push(0, addr[j], 32'd0);
      if (first < 0)
        first = last;
    end
    ahb_wait(last);
    for (int id = first; id <= last; id++)
      if (op_err[id % OPS] !== 1'b0 || op_rdata[id % OPS] !== 32'd0)
        fail($sformatf("tile %0d word %02h after a core reset: resp %b data %08h, expected 0",
                       addr_tile(op_addr[id % OPS]), addr_word(op_addr[id % OPS]), op_err[id % OPS], op_rdata[id % OPS]));
  end
  $display("%0d tile registers read as zero after the core reset", addr.size());
endtask
