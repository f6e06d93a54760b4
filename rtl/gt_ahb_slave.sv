// AHB-Lite slave with the fabric registers and the fabric side of the core-domain crossing.
module gt_ahb_slave #(
  parameter int CONDITIONS = 12
) (
  input  logic        fab_clk,
  input  logic        ahb_hresetn,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // crossing to the core domain
  input  logic        core_in_reset,
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  localparam logic [31:0] ID_VALUE = {16'h4754, 8'(CONDITIONS), 8'd16};

  typedef enum logic [2:0] {
    IDLE,          // no data phase of this slave in progress
    ERROR_FIRST,   // ERROR, hreadyout low
    ERROR_SECOND,  // ERROR, hreadyout high
    CORE_START,    // core-domain transfer, req not yet raised
    CORE_WAIT      // req raised, waiting for ack
  } state_t;

  state_t      state;
  logic        ack_seen;
  logic        core_reset_seen;
  logic        taken;
  logic        size_or_align_error;
  logic        fabric_register;
  logic        raise_req;
  logic        core_read_done;
  logic [15:0] access_addr;
  logic        access_write;
  logic        rdata_load;
  logic [31:0] rdata_next;
  logic        rdata_clk;

  // SYNCHRONIZERS
  // Both reset to 1, so after ahb_hresetn no request is raised until the core
  // side is seen idle and out of reset.
  gt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (fab_clk),
    .rst_n    (ahb_hresetn),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  gt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk      (fab_clk),
    .rst_n    (ahb_hresetn),
    .async_in (core_in_reset),
    .sync_out (core_reset_seen)
  );

  // ADDRESS PHASE DECODE
  assign taken               = ahb_hreadyout & ahb_hsel & ahb_hready & ahb_htrans[1];
  assign size_or_align_error = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'b00);
  assign fabric_register     = (ahb_haddr[15:3] == 13'd0);

  // TRANSFER STATE
  always_ff @(posedge fab_clk) begin
    if (!ahb_hresetn) begin
      state         <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      req           <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          ahb_hresp <= 1'b0;
          if (taken & size_or_align_error) begin
            state         <= ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b1;
          end else if (taken & !fabric_register) begin
            state         <= CORE_START;
            ahb_hreadyout <= 1'b0;
          end else begin
            state <= IDLE;
          end
        end

        // An ack still high is the end of an earlier handshake, or the
        // synchronizers still hold their reset value.
        CORE_START: begin
          if (!ack_seen & core_reset_seen) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (!ack_seen) begin
            state <= CORE_WAIT;
            req   <= 1'b1;
          end
        end

        CORE_WAIT: begin
          if (ack_seen) begin
            state         <= IDLE;
            ahb_hreadyout <= 1'b1;
            req           <= 1'b0;
          end else if (core_reset_seen) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
            req       <= 1'b0;
          end
        end

        ERROR_FIRST: begin
          state         <= ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          state         <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
          req           <= 1'b0;
        end
      endcase
    end
  end

  // ADDRESS PHASE HOLD
  always_ff @(posedge fab_clk) begin
    if (taken) begin
      access_addr  <= ahb_haddr;
      access_write <= ahb_hwrite;
    end
  end

  // REQUEST HOLD
  // No reset, and loaded only as req rises, so a fabric reset cannot change
  // what the core side may still be sampling.
  assign raise_req = ahb_hresetn & (state == CORE_START) & !ack_seen & !core_reset_seen;

  always_ff @(posedge fab_clk) begin
    if (raise_req) begin
      req_write <= access_write;
      req_addr  <= access_addr;
      req_wdata <= ahb_hwdata;
    end
  end

  // READ DATA
  assign core_read_done = (state == CORE_WAIT) & ack_seen & !req_write;
  assign rdata_load     = (taken & !size_or_align_error & fabric_register & !ahb_hwrite) | core_read_done;

  always_comb begin
    if (core_read_done) begin
      rdata_next = ack_rdata;
    end else if (ahb_haddr[2]) begin
      rdata_next = {31'd0, core_reset_seen};
    end else begin
      rdata_next = ID_VALUE;
    end
  end

  gt_clock_gate u_rdata_gate (
    .clk         (fab_clk),
    .rst_n       (ahb_hresetn),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= rdata_next;
    end
  end

endmodule
