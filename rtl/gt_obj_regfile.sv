// Register file of the twelve slots of one object type, one clock gate a word.
module gt_obj_regfile (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [11:0]      word_enable,
  input  logic [35:0]      write_data,
  output logic [11:0][35:0] words
);

  // Every slot is rewritten before the sorter reads it, so the words need no reset
  for (genvar slot = 0; slot < 12; slot++) begin : g_word
    logic        word_clk;
    logic [35:0] word;

    gt_clock_gate u_gate (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .enable      (word_enable[slot]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_data;
    end

    assign words[slot] = word;
  end

endmodule
