module latency_monitor #(
  parameter int ALG_BITS = 144
) (
  input logic                core_clk,
  input int                  core_cyc,
  input logic [3:0]          soc,
  input logic                alg_valid,
  input logic [ALG_BITS-1:0] alg_bits
);

  // EXPECTED WORDS
  localparam int MAX_CROSSINGS = 4096;

  string               case_dir;
  logic [31:0]         meta [3];
  logic [ALG_BITS-1:0] expected [MAX_CROSSINGS];
  int                  crossings = 0;

  initial begin
    int fd;
    if (!$value$plusargs("latency_case=%s", case_dir))
      case_dir = "tests/cases/workload";
    fd = $fopen({case_dir, "/alg.hex"}, "r");
    if (fd == 0)
      $fatal(1, "latency monitor: no %s/alg.hex", case_dir);
    $fclose(fd);
    meta[2] = 0;
    $readmemh({case_dir, "/meta.hex"}, meta);
    crossings = meta[2];
    if (crossings < 1 || crossings > MAX_CROSSINGS)
      $fatal(1, "latency monitor: %s/meta.hex gives %0d crossings", case_dir, crossings);
    $readmemh({case_dir, "/alg.hex"}, expected, 0, crossings - 1);
    $display("LATENCY case %s, %0d crossings", case_dir, crossings);
  end

  // CROSSINGS
  // Slot 0 of a crossing is the cycle in which every port shows its soc.
  // Each alg_valid closes the oldest open crossing. Pulses before the first
  // crossing (the netlist's start state, before reset has acted) and after
  // the last (the crossing timer keeps running) are not counted.
  int first_cycle [$];
  int crossing = 0;

  always @(posedge core_clk) begin
    int    start;
    string word;
    if (&soc)
      first_cycle.push_back(core_cyc);
    if (alg_valid === 1'b1) begin
      if (first_cycle.size() > 0) begin
        start = first_cycle.pop_front();
        word = crossing < crossings && alg_bits === expected[crossing] ? "match" : "differs";
        $display("LATENCY crossing %0d first_object %0d alg_valid %0d latency %0d word %s",
                 crossing, start, core_cyc, core_cyc - start, word);
        if (crossing < crossings && alg_bits !== expected[crossing])
          $display("LATENCY crossing %0d alg_bits %h expected %h", crossing, alg_bits, expected[crossing]);
        crossing++;
      end else if (crossing > 0 && crossing < crossings) begin
        $display("LATENCY alg_valid in cycle %0d before crossing %0d started", core_cyc, crossing);
      end
    end
  end

  final
    $display("LATENCY end with %0d crossings closed, %0d open", crossing, first_cycle.size());

endmodule

bind escallonia_gt_tb latency_monitor #(
  .ALG_BITS (ALG_BITS)
) u_latency_monitor (
  .core_clk  (core_clk),
  .core_cyc  (core_cyc),
  .soc       ({obj_jet_soc, obj_tau_soc, obj_eg_soc, obj_mu_soc}),
  .alg_valid (alg_valid),
  .alg_bits  (alg_bits)
);
