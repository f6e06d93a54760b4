// AHB-LITE MASTER
// Transfers wait in a ring and are pipelined as AHB-Lite allows. All fabric
// inputs of the block, the fabric reset included, are driven from here at
// the falling edge of fab_clk.
localparam int OPS = 1024;
localparam int AHB_TIMEOUT = 100;             // fabric cycles in one data phase

logic        op_write [OPS];
logic [15:0] op_addr [OPS];
logic [31:0] op_wdata [OPS];
logic [2:0]  op_size [OPS];
logic [1:0]  op_trans [OPS];
logic        op_sel [OPS];
logic        op_ghost [OPS];                  // shown while another slave holds hready low
int          op_core_rst_off [OPS];
int          op_core_rst_len [OPS];
int          op_fab_rst_off [OPS];
int          op_fab_rst_len [OPS];
int          op_soc_off [OPS];
int          op_min_resets [OPS];             // held back until this many fabric resets have begun
logic        op_done [OPS];
logic        op_err [OPS];
logic        op_aborted [OPS];
logic [31:0] op_rdata [OPS];
int          op_waits [OPS];
int          op_start_fab [OPS];
int          op_start_core [OPS];
int          op_resets [OPS];

int op_pushed = 0;
int op_next = 0;
int ap_op = -1;
int dp_op = -1;
bit dp_first = 0;
bit err_first = 0;
bit fab_was_reset = 0;
bit hready_low = 0;
int fab_rst_left = 0;
int fab_rst_at = -1;
int fab_rst_at_len = 0;
int fab_resets = 0;
int fab_release = -1;                         // first fabric cycle with ahb_hresetn high after a reset
int ahb_max_write_waits = 0;
int ahb_max_read_waits = 0;
bit align_clear_pend = 0;
bit ahb_debug = 0;
int align_clear_cycle = -1000;

assign ahb_hready = hready_low ? 1'b0 : ahb_hreadyout;

function automatic int ahb_push(bit write, logic [15:0] addr, logic [31:0] wdata,
                                logic [2:0] size = 3'd2, logic [1:0] trans = 2'd2);
  int i;
  i = op_pushed % OPS;
  op_write[i] = write;
  op_addr[i] = addr;
  op_wdata[i] = wdata;
  op_size[i] = size;
  op_trans[i] = trans;
  op_sel[i] = 1;
  op_ghost[i] = 0;
  op_core_rst_off[i] = -1;
  op_core_rst_len[i] = 0;
  op_fab_rst_off[i] = -1;
  op_fab_rst_len[i] = 0;
  op_soc_off[i] = -1;
  op_min_resets[i] = 0;
  op_done[i] = 0;
  op_err[i] = 0;
  op_aborted[i] = 0;
  op_rdata[i] = 32'd0;
  op_waits[i] = 0;
  op_pushed++;
  return op_pushed - 1;
endfunction

task automatic ahb_wait(int id);
  while (!op_done[id % OPS])
    @(posedge fab_clk);
endtask

function automatic bit op_is_access(int i);
  return op_sel[i] && op_trans[i][1] && !op_ghost[i];
endfunction

function automatic bit op_is_legal(int i);
  return op_is_access(i) && op_size[i] == 3'd2 && op_addr[i][1:0] == 2'b00;
endfunction

task automatic ahb_drive_idle();
  ahb_hsel = 0;
  ahb_htrans = 2'd0;
  ahb_hwrite = 0;
  ahb_hsize = 3'd2;
endtask

task automatic ahb_present(int i, int c);
  ahb_hsel = op_sel[i];
  ahb_haddr = op_addr[i];
  ahb_htrans = op_trans[i];
  ahb_hwrite = op_write[i];
  ahb_hsize = op_size[i];
  op_start_fab[i] = c;
  op_start_core[i] = core_cyc;
  op_resets[i] = sb_resets;

  // Hooks placed relative to this address phase
  if (op_core_rst_off[i] >= 0) begin
    core_rst_start = core_cyc + 1 + op_core_rst_off[i];
    core_rst_len = op_core_rst_len[i];
  end
  if (op_fab_rst_off[i] > 0) begin
    fab_rst_at = c + op_fab_rst_off[i];
    fab_rst_at_len = op_fab_rst_len[i];
  end
  if (op_soc_off[i] >= 0)
    drv_start = core_cyc + 1 + op_soc_off[i];

  if (op_is_legal(i) && op_write[i]) begin
    if (is_tile_addr(op_addr[i])) begin
      cfg_pend_valid = 1;
      cfg_pend_tile = addr_tile(op_addr[i]);
      cfg_pend_addr = addr_word(op_addr[i]);
      cfg_pend_data = op_wdata[i];
      if (sb_aligned)
        sb_widen();
    end
    if (op_addr[i] == 16'h0100)
      align_clear_pend = 1;
  end
endtask

task automatic ahb_complete(int i, logic resp, logic [31:0] rdata);
  op_done[i] = 1;
  op_err[i] = resp;
  op_rdata[i] = rdata;
  if (!op_is_access(i) && (resp || op_waits[i] != 0))
    fail($sformatf("AHB: IDLE, BUSY or unselected transfer to %04h answered with resp %0d after %0d waits",
                   op_addr[i], resp, op_waits[i]));
  if (op_is_access(i) && !resp) begin
    if (op_write[i] && op_waits[i] > ahb_max_write_waits)
      ahb_max_write_waits = op_waits[i];
    if (!op_write[i] && op_waits[i] > ahb_max_read_waits)
      ahb_max_read_waits = op_waits[i];
  end
  if (op_is_legal(i) && op_write[i]) begin
    if (!resp && sb_resets == op_resets[i]) begin
      if (is_tile_addr(op_addr[i]))
        shadow[addr_tile(op_addr[i])][addr_word(op_addr[i])] = op_wdata[i] & tile_reg_mask(addr_word(op_addr[i]));
      if (op_addr[i] == 16'h0100)
        sb_align = sb_align & ~op_wdata[i][3:0];
      if (op_addr[i] == 16'h0104)
        sb_drop = 32'd0;
    end
    if (is_tile_addr(op_addr[i]))
      cfg_pend_valid = 0;
    if (op_addr[i] == 16'h0100) begin
      align_clear_pend = 0;
      align_clear_cycle = core_cyc;
    end
  end
endtask

// A transfer cut by a fabric reset. A cut tile write stays pending until the
// test reads the register back and settles it.
task automatic ahb_abort(int i);
  op_done[i] = 1;
  op_aborted[i] = 1;
  if (op_is_legal(i) && op_write[i] && op_addr[i] == 16'h0100) begin
    align_clear_pend = 0;
    align_clear_cycle = core_cyc;
  end
endtask

always @(negedge fab_clk) begin : ahb_master
  int        c;
  logic      ready;
  logic      resp;
  logic [31:0] rdata;
  logic      bus_ready;
  c = fab_cyc;
  if (fab_rst_at == c) begin
    fab_rst_left = fab_rst_at_len;
    fab_rst_at = -1;
    fab_resets++;
  end

  if (fab_rst_left > 0) begin
    fab_rst_left--;
    ahb_hresetn = 0;
    if (dp_op >= 0)
      ahb_abort(dp_op);
    if (ap_op >= 0)
      ahb_abort(ap_op);
    dp_op = -1;
    ap_op = -1;
    err_first = 0;
    hready_low = 0;
    ahb_drive_idle();
    fab_was_reset = 1;
  end else begin
    ahb_hresetn = 1;
    ready = ahb_hreadyout;
    resp = ahb_hresp;
    rdata = ahb_hrdata;

    // Output values right after reset
    if (fab_was_reset && (ready !== 1'b1 || resp !== 1'b0 || rdata !== 32'd0))
      fail($sformatf("AHB: after ahb_hresetn hreadyout %b hresp %b hrdata %08h, expected 1, 0, 0",
                     ready, resp, rdata));
    if (fab_was_reset)
      fab_release = c;
    fab_was_reset = 0;

    if (dp_op >= 0 && dp_first) begin
      ahb_hwdata = op_write[dp_op] ? op_wdata[dp_op] : $urandom;
      dp_first = 0;
    end

    // Response protocol
    if (dp_op < 0 && (ready !== 1'b1 || resp !== 1'b0))
      fail($sformatf("AHB: hreadyout %b hresp %b with no transfer in its data phase (fabric cycle %0d)",
                     ready, resp, c));
    if (err_first && !(resp === 1'b1 && ready === 1'b1))
      fail($sformatf("AHB: second cycle of ERROR shows hreadyout %b hresp %b", ready, resp));
    if (!err_first && resp === 1'b1 && ready === 1'b1)
      fail("AHB: ERROR response without its first cycle");
    if (ready === 1'bx || resp === 1'bx)
      fail("AHB: unknown hreadyout or hresp");

    // Address phase
    if (ap_op < 0 && op_next < op_pushed && !(op_ghost[op_next % OPS] && dp_op >= 0)
        && fab_resets >= op_min_resets[op_next % OPS]) begin
      ap_op = op_next % OPS;
      op_next++;
      ahb_present(ap_op, c);
    end else if (ap_op < 0) begin
      ahb_drive_idle();
    end
    hready_low = ap_op >= 0 && op_ghost[ap_op];
    bus_ready = hready_low ? 1'b0 : ready;

    // End of this cycle
    if (bus_ready) begin
      if (dp_op >= 0)
        ahb_complete(dp_op, resp, rdata);
      dp_op = -1;
      if (ap_op >= 0 && !op_ghost[ap_op]) begin
        dp_op = ap_op;
        dp_first = 1;
      end else if (ap_op >= 0) begin
        op_done[ap_op] = 1;
      end
      ap_op = -1;
    end else if (hready_low) begin
      op_done[ap_op] = 1;
      ap_op = -1;
    end else if (dp_op >= 0) begin
      op_waits[dp_op]++;
      if (op_waits[dp_op] > AHB_TIMEOUT) begin
        fail($sformatf("AHB: transfer to %04h (%s) did not end within %0d fabric cycles, bus hangs",
                       op_addr[dp_op], op_write[dp_op] ? "write" : "read", AHB_TIMEOUT));
        finish_run();
      end
    end
    err_first = resp === 1'b1 && ready === 1'b0;
  end
  if (ahb_debug)
    $display("%0t fab %0d: hresetn %b hsel %b htrans %0d haddr %04h hreadyout %b hresp %b hrdata %08h ap %0d dp %0d next %0d pushed %0d",
             $realtime, c, ahb_hresetn, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hreadyout, ahb_hresp, ahb_hrdata,
             ap_op, dp_op, op_next, op_pushed);
end

// TRANSFER TASKS
task automatic ahb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                          output logic err, output logic [31:0] rdata);
  int id;
  id = ahb_push(write, addr, wdata);
  ahb_wait(id);
  err = op_err[id % OPS];
  rdata = op_rdata[id % OPS];
endtask

task automatic ahb_write(input logic [15:0] addr, input logic [31:0] wdata);
  logic        err;
  logic [31:0] rdata;
  ahb_access(1, addr, wdata, err, rdata);
  if (err !== 1'b0)
    fail($sformatf("AHB: write %04h = %08h got ERROR", addr, wdata));
endtask

task automatic ahb_read(input logic [15:0] addr, output logic [31:0] rdata);
  logic err;
  ahb_access(0, addr, 32'd0, err, rdata);
  if (err !== 1'b0)
    fail($sformatf("AHB: read %04h got ERROR", addr));
endtask

task automatic ahb_read_check(input logic [15:0] addr, input logic [31:0] expected, input string what = "");
  logic [31:0] rdata;
  ahb_read(addr, rdata);
  if (rdata !== expected)
    fail($sformatf("AHB: read %04h %s returned %08h, expected %08h", addr, what, rdata, expected));
endtask

task automatic ahb_expect_error(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                input logic [2:0] size = 3'd2, input string what = "");
  int id;
  id = ahb_push(write, addr, wdata, size);
  ahb_wait(id);
  if (op_err[id % OPS] !== 1'b1)
    fail($sformatf("AHB: %s %04h size %0d (%s) got OKAY, expected ERROR",
                   write ? "write" : "read", addr, size, what));
endtask

function automatic logic [15:0] tile_addr(int t, int word);
  return 16'h4000 + 16'(t * 'h400) + 16'(word * 4);
endfunction

function automatic logic [15:0] cond_addr(int t, int c, int r);
  return tile_addr(t, 'h40 + 8 * c + r);
endfunction
