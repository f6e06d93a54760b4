// Scan shift of a pseudo-random pattern through every chain of the netlist at once.
`timescale 1ns / 1ps

module scan_flush_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 17;
`else
  localparam int CHAINS = 4;
`endif
  localparam int SAMPLES     = `SCAN_SAMPLES;  // at least twice the longest chain
  localparam int MIN_OVERLAP = 64;             // compared bits for a delay to count as seen
  localparam real CORE_HALF  = 5.0;
  localparam real FAB_HALF   = 8.0;

  // DEVICE UNDER TEST
  // Every other input is held at zero and the resets are held inactive.
  logic              core_clk = 1'b0;
  logic              fab_clk  = 1'b0;
  logic [CHAINS-1:0] core_in  = '0;
  logic [CHAINS-1:0] fab_in   = '0;
  logic [CHAINS-1:0] on_fab   = '0;
  wire  [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  for (genvar c = 0; c < CHAINS; c++) begin : g_in
    assign scan_in[c] = on_fab[c] ? fab_in[c] : core_in[c];
  end

`ifdef SCAN_TOP
  escallonia_gt dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fab_clk       (fab_clk),
    .ahb_hresetn   (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .obj_mu_data   (36'd0),
    .obj_mu_valid  (1'b0),
    .obj_mu_soc    (1'b0),
    .obj_eg_data   (36'd0),
    .obj_eg_valid  (1'b0),
    .obj_eg_soc    (1'b0),
    .obj_tau_data  (36'd0),
    .obj_tau_valid (1'b0),
    .obj_tau_soc   (1'b0),
    .obj_jet_data  (36'd0),
    .obj_jet_valid (1'b0),
    .obj_jet_soc   (1'b0),
    .alg_bits      (),
    .alg_valid     (),
    .ro_valid      (),
    .ro_first      (),
    .ro_data       (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    ()
  );
`else
  gt_tile dut (
    .core_clk  (core_clk),
    .rst_n     (1'b1),
    .bc_valid  (1'b0),
    .bc_type   (2'd0),
    .bc_data   (144'd0),
    .cfg_valid (1'b0),
    .cfg_write (1'b0),
    .cfg_addr  (8'd0),
    .cfg_wdata (32'd0),
    .tile_alg  (),
    .res_valid (),
    .res_data  (),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // CLOCKS
  // The two clocks differ in period and phase, so a chain that is driven
  // from the wrong clock cannot pass.
  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(1.5);
    forever #(FAB_HALF) fab_clk = ~fab_clk;
  end

  // SETTINGS
  int          expected [CHAINS];
  logic [31:0] state    [CHAINS];
  int          seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      int fab;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length)) begin
        $display("chain %0d: no expected length given", c);
        $fatal(1);
      end
      expected[c] = length;
      if ($value$plusargs($sformatf("fab%0d=%%d", c), fab)) begin
        on_fab[c] = fab != 0;
      end
      state[c] = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ (c * 32'h85ebca6b);
      if (state[c] == 0) begin
        state[c] = 1;
      end
    end
  end

  // PATTERN
  // A 32-bit xorshift for every chain, the same in every simulator. At each
  // falling edge the chain's output is sampled first and then its next input
  // bit is applied, so a chain of L flops shows input n at sample n + L.
  bit   [SAMPLES-1:0] pattern   [CHAINS];
  logic [SAMPLES-1:0] seen      [CHAINS];
  logic [SAMPLES-1:0] reference [CHAINS];
  int   core_count = 0;
  int   fab_count  = 0;

  function automatic logic [31:0] next_state(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  always @(negedge core_clk) begin
    if (core_count < SAMPLES) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (!on_fab[c]) begin
          seen[c][core_count] = scan_out[c];
          state[c] = next_state(state[c]);
          pattern[c][core_count] = state[c][0];
          core_in[c] <= state[c][0];
        end
      end
      core_count <= core_count + 1;
    end
  end

  always @(negedge fab_clk) begin
    if (fab_count < SAMPLES) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (on_fab[c]) begin
          seen[c][fab_count] = scan_out[c];
          state[c] = next_state(state[c]);
          pattern[c][fab_count] = state[c][0];
          fab_in[c] <= state[c][0];
        end
      end
      fab_count <= fab_count + 1;
    end
  end

  // CHECK
  // The delay seen is the smallest one at which the output repeats the
  // input, inverted or not, from that sample to the end.
  task automatic find_delay(input int c, output int delay, output bit inverted);
    delay = -1;
    inverted = 1'b0;
    for (int candidate = 1; candidate <= SAMPLES - MIN_OVERLAP && delay < 0; candidate++) begin
      for (int polarity = 0; polarity < 2 && delay < 0; polarity++) begin
        bit match;
        match = 1'b1;
        for (int n = candidate; n < SAMPLES && match; n++) begin
          if (seen[c][n] !== (pattern[c][n - candidate] ^ polarity[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          delay = candidate;
          inverted = polarity[0];
        end
      end
    end
  endtask

  // A two-state simulator has no unknown value. There the run is repeated
  // from other start states, and a bit after the fill that differs from the
  // first run's counts as unknown.
  initial begin
    int    failures;
    string dump;
    string first_run;
    bit    compare;

    failures = 0;
    wait (core_count == SAMPLES && fab_count == SAMPLES);
    if ($value$plusargs("dump=%s", dump)) begin
      $writememb(dump, seen);
    end
    compare = $value$plusargs("reference=%s", first_run);
    if (compare) begin
      $readmemb(first_run, reference);
    end

    for (int c = 0; c < CHAINS; c++) begin
      int    delay;
      bit    inverted;
      int    unknown;
      string clock;
      string length;
      string verdict;

      unknown = 0;
      for (int n = expected[c]; n < SAMPLES; n++) begin
        if ((seen[c][n] !== 1'b0 && seen[c][n] !== 1'b1) || (compare && seen[c][n] !== reference[c][n])) begin
          unknown++;
        end
      end
      find_delay(c, delay, inverted);

      verdict = "PASS";
      if (unknown > 0 && compare) begin
        verdict = $sformatf("FAIL (%0d bits after the chain filled differ from the first run)", unknown);
      end else if (unknown > 0) begin
        verdict = $sformatf("FAIL (%0d unknown bits after the chain filled)", unknown);
      end else if (delay < 0) begin
        verdict = "FAIL (the output never repeats the input)";
      end else if (delay != expected[c]) begin
        verdict = "FAIL (length differs)";
      end else if (inverted != expected[c][0]) begin
        verdict = inverted ? "FAIL (inverted, expected true)" : "FAIL (true, expected inverted)";
      end
      if (verdict != "PASS") begin
        failures++;
      end

      clock = "core_clk";
      if (on_fab[c]) begin
        clock = "fab_clk";
      end
      length = "none";
      if (delay >= 0) begin
        length = $sformatf("%0d", delay);
      end
      $display("chain %0d  %0s  length seen %0s  expected %0d  %0s", c, clock, length, expected[c], verdict);
    end
    $display("scan flush: %0d chains, %0d samples each, %0d failed", CHAINS, SAMPLES, failures);
    $finish;
  end

endmodule
