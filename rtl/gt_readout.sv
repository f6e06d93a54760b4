// Readout of a crossing: capture of the tiles' record beats, then the header and sixteen records.
module gt_readout (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         readout_strobe,   // record beat 0 is on the result lanes
  input  logic [255:0] res_data,         // tile t in bits 16t+15 : 16t
  input  logic [3:0]   align_error,
  output logic         ro_valid,
  output logic         ro_first,
  output logic [63:0]  ro_data
);

  // SEQUENCE
  // Step 1 and 2 take beats 1 and 2, step 3 builds the header, steps 4 to 19 the records.
  logic [4:0]  step;
  logic [11:0] crossing;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      step <= 5'd0;
    end else if (readout_strobe) begin
      step <= 5'd1;
    end else if (step == 5'd19) begin
      step <= 5'd0;
    end else if (step != 5'd0) begin
      step <= step + 5'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      crossing <= 12'd0;
    end else if (step == 5'd19) begin
      crossing <= crossing + 12'd1;
    end
  end

  // RECORD BEATS
  logic [2:0]   beat_enable;
  logic [2:0]   beat_clk;
  logic [255:0] beat0_data;
  logic [255:0] beat1_data;
  logic [255:0] beat2_data;

  assign beat_enable[0] = readout_strobe;
  assign beat_enable[1] = (step == 5'd1);
  assign beat_enable[2] = (step == 5'd2);

  for (genvar beat = 0; beat < 3; beat++) begin : g_beat
    gt_clock_gate u_gate (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .enable      (beat_enable[beat]),
      .test_enable (scan_en),
      .gated_clk   (beat_clk[beat])
    );
  end

  always_ff @(posedge beat_clk[0]) begin
    beat0_data <= res_data;
  end

  always_ff @(posedge beat_clk[1]) begin
    beat1_data <= res_data;
  end

  always_ff @(posedge beat_clk[2]) begin
    beat2_data <= res_data;
  end

  // HEADER AND RECORDS
  logic [15:0] hit_mask;
  logic [3:0]  tile;
  logic [47:0] record;
  logic [63:0] header;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      hit_mask[index] = beat2_data[16*index+15];
    end
  end

  assign tile = 4'(step - 5'd4);
  assign record = {beat2_data[16*tile +: 16], beat1_data[16*tile +: 16], beat0_data[16*tile +: 16]};
  assign header = {4'd0, crossing, hit_mask, align_error, 28'd0};

  // OUTPUT REGISTERS
  // The gate stays open for one cycle after the last record so the port returns to zero.
  logic output_clk;

  gt_clock_gate u_output_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      ((step != 5'd0) || ro_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
      ro_first <= 1'b0;
      ro_data <= 64'd0;
    end else if (step == 5'd3) begin
      ro_valid <= 1'b1;
      ro_first <= 1'b1;
      ro_data <= header;
    end else if (step >= 5'd4) begin
      ro_valid <= 1'b1;
      ro_first <= 1'b0;
      ro_data <= {tile, crossing, record};
    end else begin
      ro_valid <= 1'b0;
      ro_first <= 1'b0;
      ro_data <= 64'd0;
    end
  end

endmodule
