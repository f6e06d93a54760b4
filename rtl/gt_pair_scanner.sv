// Pair scanner issuing one pair of objects a cycle for sixteen cycles.
module gt_pair_scanner (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         crossing_start,
  input  logic [1:0]   type_a,           // the crossing's type pair, as the capture took it
  input  logic [1:0]   type_b,
  input  logic [143:0] objects_a,
  input  logic [143:0] objects_b,
  output logic         one_type,         // type A equals type B, sampled with pair 0
  output logic         pair_valid,
  output logic         pair_first,
  output logic         pair_last,
  output logic [1:0]   pair_index_i,
  output logic [1:0]   pair_index_j,
  output logic [35:0]  object_i,
  output logic [35:0]  object_j
);

  localparam int ONE_TYPE_PAIRS = 6;

  // SLOT COUNTER
  logic       active;
  logic [3:0] count;
  logic       issue;
  logic [3:0] slot;
  logic       slot_one_type;

  assign issue = crossing_start | active;
  assign slot = crossing_start ? 4'd0 : count;
  assign slot_one_type = crossing_start ? (type_a == type_b) : one_type;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= 4'd0;
      one_type <= 1'b0;
    end else begin
      if (crossing_start) begin
        one_type <= (type_a == type_b);
      end
      if (issue) begin
        active <= (slot != 4'd15);
        count <= slot + 4'd1;
      end
    end
  end

  // PAIR ORDER
  logic       slot_valid;
  logic [1:0] index_i;
  logic [1:0] index_j;

  always_comb begin
    slot_valid = 1'b1;
    index_i = slot[3:2];
    index_j = slot[1:0];
    if (slot_one_type) begin
      slot_valid = (slot < 4'(ONE_TYPE_PAIRS));
      case (slot[2:0])
        3'd0: begin
          index_i = 2'd0;
          index_j = 2'd1;
        end
        3'd1: begin
          index_i = 2'd0;
          index_j = 2'd2;
        end
        3'd2: begin
          index_i = 2'd0;
          index_j = 2'd3;
        end
        3'd3: begin
          index_i = 2'd1;
          index_j = 2'd2;
        end
        3'd4: begin
          index_i = 2'd1;
          index_j = 2'd3;
        end
        default: begin
          index_i = 2'd2;
          index_j = 2'd3;
        end
      endcase
    end
  end

  // PAIR REGISTER
  logic load;
  logic pair_clk;

  assign load = issue & slot_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      pair_valid <= load;
      pair_first <= issue & (slot == 4'd0);
      pair_last <= issue & (slot == 4'd15);
    end
  end

  gt_clock_gate u_pair_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_index_i <= index_i;
    pair_index_j <= index_j;
    object_i <= objects_a[36 * index_i +: 36];
    object_j <= objects_b[36 * index_j +: 36];
  end

endmodule
