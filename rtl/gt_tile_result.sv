// Algorithm bits, choice of the tile's best record and the result lane.
module gt_tile_result #(
  parameter int CONDITIONS = 12
) (
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // running bests, final in the cycle after loop_last
  input  logic                        loop_last,
  input  logic [CONDITIONS-1:0]       hit,
  input  logic [CONDITIONS-1:0][23:0] best_mass,
  input  logic [CONDITIONS-1:0][17:0] best_tag,

  // configuration read data
  input  logic                        read_valid,
  input  logic [31:0]                 read_data,

  output logic [CONDITIONS-1:0]       tile_alg,
  output logic                        res_valid,
  output logic [15:0]                 res_data
);

  localparam int LEAVES = 16;
  localparam int NODE = 29;             // hit, mass, condition number

  function automatic logic [NODE-1:0] larger(
    input logic [NODE-1:0] lower,
    input logic [NODE-1:0] upper
  );
    // the lower condition number wins on equal masses
    if (upper[28:4] > lower[28:4]) begin
      larger = upper;
    end else begin
      larger = lower;
    end
  endfunction

  // SCHEDULE
  // step[0] is high in the cycle after the last pair reached the running
  // bests, and step[s] s cycles later.
  logic [6:0] step;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[5:0], loop_last};
    end
  end

  logic [3:0] level_clk;

  for (genvar l = 0; l < 4; l++) begin : g_level_gate
    gt_clock_gate u_gate (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .enable      (step[l]),
      .test_enable (scan_en),
      .gated_clk   (level_clk[l])
    );
  end

  // ALGORITHM BITS
  always_ff @(posedge level_clk[0]) begin
    if (!rst_n) begin
      tile_alg <= '0;
    end else begin
      tile_alg <= hit;
    end
  end

  // BEST RECORD TREE
  // Conditions without a hit enter as zero, so they lose to every hit and an
  // empty tile ends with the all-zero record.
  logic [LEAVES-1:0][NODE-1:0] leaf;
  logic [7:0][NODE-1:0]        level_one;
  logic [3:0][NODE-1:0]        level_two;
  logic [1:0][NODE-1:0]        level_three;
  logic [NODE-1:0]             winner;
  logic [17:0]                 winner_tag;
  logic [46:0]                 record;      // record bits 47:1

  for (genvar c = 0; c < LEAVES; c++) begin : g_leaf
    if (c < CONDITIONS) begin : g_used
      assign leaf[c] = hit[c] ? {1'b1, best_mass[c], 4'(c)} : '0;
    end else begin : g_unused
      assign leaf[c] = '0;
    end
  end

  always_ff @(posedge level_clk[0]) begin
    for (int n = 0; n < 8; n++) begin
      level_one[n] <= larger(leaf[2 * n], leaf[2 * n + 1]);
    end
  end

  always_ff @(posedge level_clk[1]) begin
    for (int n = 0; n < 4; n++) begin
      level_two[n] <= larger(level_one[2 * n], level_one[2 * n + 1]);
    end
  end

  always_ff @(posedge level_clk[2]) begin
    for (int n = 0; n < 2; n++) begin
      level_three[n] <= larger(level_two[2 * n], level_two[2 * n + 1]);
    end
  end

  // The pair tag is taken from the winner's own best register here. The
  // running bests of the next crossing change five cycles later at the earliest.
  assign winner = larger(level_three[0], level_three[1]);

  always_comb begin
    winner_tag = '0;
    for (int c = 0; c < CONDITIONS; c++) begin
      winner_tag = winner_tag | (best_tag[c] & {18{winner[3:0] == 4'(c)}});
    end
  end

  always_ff @(posedge level_clk[3]) begin
    if (winner[28]) begin
      record <= {1'b1, winner[3:0], winner_tag[17:14], winner[27:4], winner_tag[13:0]};
    end else begin
      record <= '0;
    end
  end

  // RESULT LANE
  logic read_second;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_second <= 1'b0;
    end else begin
      read_second <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= step[4] | step[5] | step[6] | read_valid | read_second;
      if (step[4]) begin
        res_data <= {record[14:0], 1'b0};
      end else if (step[5]) begin
        res_data <= record[30:15];
      end else if (step[6]) begin
        res_data <= record[46:31];
      end else if (read_valid) begin
        res_data <= read_data[15:0];
      end else if (read_second) begin
        res_data <= read_data[31:16];
      end else begin
        res_data <= '0;
      end
    end
  end

endmodule
