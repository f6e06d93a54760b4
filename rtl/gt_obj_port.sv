// Object port register and the slot write into its register file.
module gt_obj_port (
  input  logic        core_clk,
  input  logic [35:0] obj_data,
  input  logic        obj_valid,
  input  logic        obj_soc,
  input  logic        slot_take,      // the registered word belongs to a slot
  input  logic [3:0]  slot_number,
  output logic        port_valid,
  output logic        port_soc,
  output logic [11:0] word_enable,
  output logic [35:0] write_data
);

  // PORT REGISTER
  // No reset: the crossing timer ignores these flops while the core is in reset.
  logic [35:0] port_data;

  always_ff @(posedge core_clk) begin
    port_data <= obj_data;
    port_valid <= obj_valid;
    port_soc <= obj_soc;
  end

  // SLOT WRITE
  // A word with valid low is written as zero, so every slot is rewritten each crossing.
  assign write_data = port_valid ? port_data : '0;

  always_comb begin
    for (int slot = 0; slot < 12; slot++) begin
      word_enable[slot] = slot_take && (slot_number == 4'(slot));
    end
  end

endmodule
