// DUT PORTS
logic                core_clk = 0;
logic                core_rst_n = 0;
logic                fab_clk = 0;
logic                ahb_hresetn = 0;
logic                scan_en = 0;
logic [16:0]         scan_in = '0;
logic [16:0]         scan_out;
logic [35:0]         obj_mu_data = '0;
logic                obj_mu_valid = 0;
logic                obj_mu_soc = 0;
logic [35:0]         obj_eg_data = '0;
logic                obj_eg_valid = 0;
logic                obj_eg_soc = 0;
logic [35:0]         obj_tau_data = '0;
logic                obj_tau_valid = 0;
logic                obj_tau_soc = 0;
logic [35:0]         obj_jet_data = '0;
logic                obj_jet_valid = 0;
logic                obj_jet_soc = 0;
logic [ALG_BITS-1:0] alg_bits;
logic                alg_valid;
logic                ro_valid;
logic                ro_first;
logic [63:0]         ro_data;
logic                ahb_hsel = 0;
logic [15:0]         ahb_haddr = '0;
logic [1:0]          ahb_htrans = '0;
logic                ahb_hwrite = 0;
logic [2:0]          ahb_hsize = 3'd2;
logic [31:0]         ahb_hwdata = '0;
logic                ahb_hready;
logic                ahb_hreadyout;
logic                ahb_hresp;
logic [31:0]         ahb_hrdata;

escallonia_gt dut (.*);

// CLOCKS
localparam real FAB_HALF = 2.0;
localparam real FAB_PHASE = 0.37;             // fab_clk edges never meet core_clk edges

real core_period = 1.0;
int  core_cyc = 0;
int  fab_cyc = 0;

initial begin
  if (!$value$plusargs("period_ns=%f", core_period))
    core_period = 1.0;
  forever #(core_period / 2.0) core_clk = ~core_clk;
end

// With fab_jitter set, every fabric period is stretched by a random 0 to
// 0.95 ns. A zero-delay simulation depends only on the order of the edges,
// so a fixed phase would give one count of core edges per fabric cycle and
// the crossings would never see the other. Fabric edges are kept 20 ps
// away from core edges, where the order would be the simulator's choice.
bit fab_jitter = 0;
real fab_slow = 0.0;                          // added to every fabric period without jitter

function automatic real fab_stretch();
  real stretch;
  real edge_time;
  real after_core;
  stretch = 0.01 * ($urandom % 96);
  edge_time = $realtime + FAB_HALF + stretch - core_period / 2.0;
  after_core = edge_time - core_period * $floor(edge_time / core_period);
  if (after_core < 0.02 || after_core > core_period - 0.02)
    stretch += 0.05;
  return stretch;
endfunction

initial begin
  #(FAB_PHASE);
  forever begin
    fab_clk = 1;
    #(FAB_HALF);
    fab_clk = 0;
    #(FAB_HALF + (fab_jitter ? fab_stretch() : fab_slow));
  end
end

always @(posedge core_clk)
  core_cyc <= core_cyc + 1;

always @(posedge fab_clk)
  fab_cyc <= fab_cyc + 1;
