// REFERENCE TABLES
localparam real PI = 3.14159265358979323846;

int unsigned cosh_table [0:511];
int          cos_table [0:128];

initial begin
  for (int k = 0; k < 512; k++)
    cosh_table[k] = $rtoi($floor(1024.0 * $cosh(2.0 * PI * k / 256.0) + 0.5));
  for (int k = 0; k < 129; k++)
    cos_table[k] = $rtoi($floor(1024.0 * $cos(2.0 * PI * k / 256.0) + 0.5));
end

// REGISTER SHADOW
// Tile registers by word address, as last written with an OKAY response.
logic [31:0] shadow [TILES][256];

function automatic logic [31:0] tile_reg_mask(int a);
  int r;
  if (a == 0)
    return 32'h0000_000f;
  if (a == 1)
    return (32'd1 << CONDITIONS) - 1;
  if (a < 'h40 || a >= 'h40 + 8 * CONDITIONS)
    return 32'd0;
  r = (a - 'h40) % 8;
  case (r)
    0, 2:    return 32'hffff_0fff;
    1, 3:    return 32'h01ff_01ff;
    4, 5:    return 32'h0007_ffff;
    default: return 32'h00ff_ffff;
  endcase
endfunction

function automatic bit is_tile_addr(logic [15:0] addr);
  return addr[15:14] == 2'b01;
endfunction

function automatic bit is_core_addr(logic [15:0] addr);
  return is_tile_addr(addr) || addr == 16'h0100 || addr == 16'h0104 || addr == 16'h0108;
endfunction

function automatic int addr_tile(logic [15:0] addr);
  return (addr - 16'h4000) >> 10;
endfunction

function automatic int addr_word(logic [15:0] addr);
  return addr[9:2];
endfunction

function automatic void shadow_clear();
  for (int t = 0; t < TILES; t++)
    for (int a = 0; a < 256; a++)
      shadow[t][a] = 32'd0;
endfunction

// Pending tile write: the one the bus carries now, or one cut by a fabric reset.
bit          cfg_pend_valid;
int          cfg_pend_tile;
int          cfg_pend_addr;
logic [31:0] cfg_pend_data;

function automatic logic [31:0] cfg_value(int t, int a, bit use_pend);
  if (use_pend && cfg_pend_valid && cfg_pend_tile == t && cfg_pend_addr == a)
    return cfg_pend_data & tile_reg_mask(a);
  return shadow[t][a];
endfunction

// OBJECT ARITHMETIC
function automatic bit leg_pass(logic [35:0] o, logic [31:0] pt_reg, logic [31:0] eta_reg);
  logic [11:0]        pt;
  logic signed [8:0]  eta;
  logic signed [8:0]  eta_min;
  logic signed [8:0]  eta_max;
  pt = o[11:0];
  eta = o[20:12];
  eta_min = eta_reg[8:0];
  eta_max = eta_reg[24:16];
  if (pt == 0)
    return 0;
  if (pt < pt_reg[11:0] || pt > pt_reg[27:16])
    return 0;
  if (o[32:29] < pt_reg[31:28])                 // qual_min
    return 0;
  return eta >= eta_min && eta <= eta_max;
endfunction

function automatic bit is_leg_pt_word(int a);
  return a >= 'h40 && a < 'h40 + 8 * CONDITIONS && (a - 'h40) % 8 inside {0, 2};
endfunction

function automatic void pair_math(input logic [35:0] a, input logic [35:0] b,
                                  output logic [18:0] dr2, output logic [23:0] mass);
  int          eta_a;
  int          eta_b;
  int          deta;
  int          d;
  int          dphi;
  longint      product;
  longint      factor;
  longint      scaled;
  eta_a = $signed(a[20:12]);
  eta_b = $signed(b[20:12]);
  deta = eta_a > eta_b ? eta_a - eta_b : eta_b - eta_a;
  d = (int'(a[28:21]) - int'(b[28:21])) & 255;
  dphi = d <= 128 ? d : 256 - d;
  dr2 = 19'(deta * deta + dphi * dphi);
  product = longint'(a[11:0]) * longint'(b[11:0]);
  factor = longint'(cosh_table[deta]) - longint'(cos_table[dphi]);
  scaled = (product * factor) >>> 10;
  mass = scaled > 64'hff_ffff ? 24'hff_ffff : 24'(scaled);
endfunction

// SORTER
// Top four of twelve slots by pT, lower slot first on equal pT.
function automatic void sort_top4(input logic [35:0] slots [12], output logic [35:0] top [4]);
  bit taken [12];
  int best;
  for (int s = 0; s < 12; s++)
    taken[s] = 0;
  for (int o = 0; o < 4; o++) begin
    best = -1;
    for (int s = 0; s < 12; s++)
      if (!taken[s] && (best < 0 || slots[s][11:0] > slots[best][11:0]))
        best = s;
    taken[best] = 1;
    top[o] = slots[best];
  end
endfunction

// TILE
// With a split, a pending write to a window register is seen by the pairs
// from that scan position on, and the sampled registers keep their old values.
function automatic void tile_eval(input int t, input bit use_pend, input logic [35:0] objs [4][4],
                                  output logic [CONDITIONS-1:0] alg, output logic [47:0] rec,
                                  input int split = 0);
  int              type_a;
  int              type_b;
  logic [31:0]     enable;
  bit              pass_a [CONDITIONS][4];
  bit              pass_b [CONDITIONS][4];
  bit              has [CONDITIONS];
  logic [23:0]     best_mass [CONDITIONS];
  int              best_i [CONDITIONS];
  int              best_j [CONDITIONS];
  int              pair_i [16];
  int              pair_j [16];
  int              pairs;
  logic [35:0]     obj_i;
  logic [35:0]     obj_j;
  logic [18:0]     dr2;
  logic [23:0]     mass;
  bit              legs;
  bit              sampled_pend;
  bit              window_pend;
  int              base;
  int              win;
  sampled_pend = use_pend && split == 0;
  type_a = cfg_value(t, 0, sampled_pend) & 3;
  type_b = (cfg_value(t, 0, sampled_pend) >> 2) & 3;
  enable = cfg_value(t, 1, sampled_pend);

  for (int c = 0; c < CONDITIONS; c++) begin
    base = 'h40 + 8 * c;
    has[c] = 0;
    best_mass[c] = 0;
    best_i[c] = 0;
    best_j[c] = 0;
    for (int o = 0; o < 4; o++) begin
      pass_a[c][o] = leg_pass(objs[type_a][o], cfg_value(t, base + 0, sampled_pend), cfg_value(t, base + 1, sampled_pend));
      pass_b[c][o] = leg_pass(objs[type_b][o], cfg_value(t, base + 2, sampled_pend), cfg_value(t, base + 3, sampled_pend));
    end
  end

  pairs = 0;
  if (type_a != type_b) begin
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++) begin
        pair_i[pairs] = i;
        pair_j[pairs] = j;
        pairs++;
      end
  end else begin
    for (int i = 0; i < 4; i++)
      for (int j = i + 1; j < 4; j++) begin
        pair_i[pairs] = i;
        pair_j[pairs] = j;
        pairs++;
      end
  end

  for (int p = 0; p < pairs; p++) begin
    obj_i = objs[type_a][pair_i[p]];
    obj_j = objs[type_b][pair_j[p]];
    pair_math(obj_i, obj_j, dr2, mass);
    window_pend = use_pend && p >= split;
    for (int c = 0; c < CONDITIONS; c++) begin
      base = 'h40 + 8 * c;
      if (type_a != type_b)
        legs = pass_a[c][pair_i[p]] && pass_b[c][pair_j[p]];
      else
        legs = (pass_a[c][pair_i[p]] && pass_b[c][pair_j[p]]) || (pass_a[c][pair_j[p]] && pass_b[c][pair_i[p]]);
      if (enable[c] && legs
          && dr2 >= cfg_value(t, base + 4, window_pend) && dr2 <= cfg_value(t, base + 5, window_pend)
          && mass >= cfg_value(t, base + 6, window_pend) && mass <= cfg_value(t, base + 7, window_pend)) begin
        if (!has[c] || mass > best_mass[c]) begin
          best_mass[c] = mass;
          best_i[c] = pair_i[p];
          best_j[c] = pair_j[p];
        end
        has[c] = 1;
      end
    end
  end

  win = -1;
  for (int c = 0; c < CONDITIONS; c++) begin
    alg[c] = has[c];
    if (has[c] && (win < 0 || best_mass[c] > best_mass[win]))
      win = c;
  end

  rec = 48'd0;
  if (win >= 0) begin
    obj_i = objs[type_a][best_i[win]];
    obj_j = objs[type_b][best_j[win]];
    rec = {1'b1, 4'(win), 2'(best_i[win]), 2'(best_j[win]), best_mass[win],
           obj_i[32:29], obj_j[32:29], obj_i[35:33], obj_j[35:33], 1'b0};
  end
endfunction
