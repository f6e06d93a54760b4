// Crossing timer: phase, one-time alignment, port status and the schedule strobes.
module gt_crossing_timer (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [3:0]  port_valid,          // port registers of mu, eg, tau, jet
  input  logic [3:0]  port_soc,
  output logic        slot_take,           // the port registers hold a slot of a crossing
  output logic [3:0]  slot_number,
  output logic        sort_valid,          // cycles 13 to 16 of a crossing
  output logic [1:0]  sort_type,
  output logic        collect_strobe,      // cycle 48
  output logic        readout_strobe,      // cycle 52
  output logic        aligned,
  output logic [4:0]  next_phase,          // phase of the next cycle
  output logic [3:0]  align_error,
  input  logic [3:0]  align_error_clear,
  output logic [31:0] drop_count,
  input  logic        drop_count_clear,
  output logic [11:0] crossing_number
);

  localparam logic [4:0] LAST_PHASE = 5'd24;

  logic [4:0] word_phase;     // phase of the cycle whose words are in the port registers
  logic [4:0] cycle_phase;
  logic [1:0] crossing_age;   // crossings begun since alignment, saturating at 3
  logic       align_now;
  logic [4:0] slot_phase;

  function automatic logic [4:0] advance(input logic [4:0] phase);
    if (phase == LAST_PHASE) begin
      return 5'd0;
    end
    return phase + 5'd1;
  endfunction

  // ALIGNMENT AND SLOTS
  // The first soc is seen one cycle after it was on the pins, so that cycle is phase 0
  assign align_now = !aligned && (port_soc != 4'b0000);
  assign slot_phase = align_now ? 5'd0 : word_phase;
  assign slot_take = (aligned || align_now) && (slot_phase < 5'd12);
  assign slot_number = slot_phase[3:0];

  // PHASE COUNTERS
  // All three run from the end of reset, so next_phase is defined before alignment.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      word_phase <= 5'd0;
      cycle_phase <= 5'd1;
      next_phase <= 5'd2;
    end else if (align_now) begin
      aligned <= 1'b1;
      word_phase <= 5'd1;
      cycle_phase <= 5'd2;
      next_phase <= 5'd3;
    end else begin
      word_phase <= advance(word_phase);
      cycle_phase <= advance(cycle_phase);
      next_phase <= advance(next_phase);
    end
  end

  // CROSSING NUMBER
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      crossing_age <= 2'd0;
      crossing_number <= 12'd0;
    end else if (aligned && (cycle_phase == LAST_PHASE)) begin
      if (crossing_age != 2'd3) begin
        crossing_age <= crossing_age + 2'd1;
      end
      crossing_number <= crossing_number + 12'd1;
    end
  end

  // SCHEDULE STROBES
  // Registered one cycle ahead. The age check keeps a strobe off until the crossing that
  // it belongs to has begun, one crossing back for the algorithm word and two for readout.
  logic sort_next;

  assign sort_next = aligned && (cycle_phase >= 5'd12) && (cycle_phase <= 5'd15);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sort_valid <= 1'b0;
      sort_type <= 2'd0;
      collect_strobe <= 1'b0;
      readout_strobe <= 1'b0;
    end else begin
      sort_valid <= sort_next;
      if (sort_next) begin
        sort_type <= cycle_phase[1:0];
      end
      collect_strobe <= aligned && (cycle_phase == 5'd22) && (crossing_age >= 2'd1);
      readout_strobe <= aligned && (cycle_phase == 5'd1) && (crossing_age >= 2'd2);
    end
  end

  // ALIGNMENT ERRORS
  // A soc and a clear in the same cycle leave the bit set.
  logic [3:0] late_soc;

  assign late_soc = (aligned && (word_phase != 5'd0)) ? port_soc : 4'b0000;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      align_error <= 4'b0000;
    end else begin
      align_error <= (align_error & ~align_error_clear) | late_soc;
    end
  end

  // DROP COUNTERS
  // A drop in the cycle of a clear is counted after the clear.
  for (genvar port = 0; port < 4; port++) begin : g_drop
    logic       dropped;
    logic [7:0] count;

    assign dropped = aligned && port_valid[port] && (word_phase >= 5'd12);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        count <= 8'd0;
      end else if (drop_count_clear) begin
        count <= {7'd0, dropped};
      end else if (dropped && (count != 8'hff)) begin
        count <= count + 8'd1;
      end
    end

    assign drop_count[8*port+7:8*port] = count;
  end

endmodule
