// Core side of the register crossing, with the tile configuration bus and read return.
module gt_cfg_bridge #(
  parameter int CONDITIONS = 12
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // crossing from the fabric domain
  input  logic         req,
  input  logic         req_write,
  input  logic [15:0]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic         ack,
  output logic [31:0]  ack_rdata,

  // crossing timer and status
  input  logic         aligned,
  input  logic [4:0]   next_phase,
  input  logic [3:0]   align_error,
  output logic [3:0]   align_error_clear,
  input  logic [31:0]  drop_count,
  output logic         drop_count_clear,
  input  logic [11:0]  crossing_number,

  // tile configuration bus and result lanes
  output logic [15:0]  cfg_valid,
  output logic         cfg_write,
  output logic [7:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [15:0]  res_valid,
  input  logic [255:0] res_data
);

  localparam logic [15:0] ADDR_ALIGN_ERROR = 16'h0100;
  localparam logic [15:0] ADDR_DROP_COUNT  = 16'h0104;
  localparam logic [15:0] ADDR_CROSSING    = 16'h0108;

  typedef enum logic [1:0] {
    IDLE,   // waiting for req
    SLOT,   // tile read waiting for a free lane slot
    BEATS,  // tile read issued, waiting for its two beats
    DONE    // waiting for req low
  } state_t;

  state_t      state;
  logic        req_seen;
  logic        accept;
  logic        tile_access;
  logic        slot_free;
  logic [3:0]  tile;
  logic [2:0]  beat;
  logic [15:0] lane;
  logic [31:0] register_data;
  logic        bus_clk;

  // REQUEST SYNCHRONIZER
  // Resets to 1, so the state machine leaves DONE only on a req seen low.
  gt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .async_in (req),
    .sync_out (req_seen)
  );

  // DECODE
  assign accept      = (state == IDLE) & req_seen;
  assign tile_access = (req_addr[15:14] == 2'b01);

  always_comb begin
    case (req_addr)
      ADDR_ALIGN_ERROR: register_data = {28'd0, align_error};
      ADDR_DROP_COUNT:  register_data = drop_count;
      ADDR_CROSSING:    register_data = {15'd0, aligned, 4'd0, crossing_number};
      default:          register_data = '0;
    endcase
  end

  // A read whose beats would meet the record beats of phases 2 to 4 waits.
  assign slot_free = !aligned | ((next_phase >= 5'd2) & (next_phase <= 5'd22));

  assign lane = res_data[16 * tile +: 16];

  // HANDSHAKE AND ACCESS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state             <= DONE;
      ack               <= 1'b0;
      beat              <= '0;
      cfg_valid         <= '0;
      align_error_clear <= '0;
      drop_count_clear  <= 1'b0;
    end else begin
      cfg_valid         <= '0;
      align_error_clear <= '0;
      drop_count_clear  <= 1'b0;
      case (state)
        IDLE: begin
          if (req_seen & tile_access & req_write) begin
            cfg_valid[req_addr[13:10]] <= 1'b1;
            ack                        <= 1'b1;
            state                      <= DONE;
          end else if (req_seen & tile_access) begin
            state <= SLOT;
          end else if (req_seen) begin
            if (req_write & (req_addr == ADDR_ALIGN_ERROR)) begin
              align_error_clear <= req_wdata[3:0];
            end
            drop_count_clear <= req_write & (req_addr == ADDR_DROP_COUNT);
            ack              <= 1'b1;
            state            <= DONE;
          end
        end

        // A req that falls here was dropped by a fabric reset. The beats of
        // a dropped read still arrive, but no new req can be seen before
        // they end, because the fabric keeps req low for three of its cycles.
        SLOT: begin
          if (!req_seen) begin
            state <= IDLE;
          end else if (slot_free) begin
            cfg_valid[tile] <= 1'b1;
            beat            <= '0;
            state           <= BEATS;
          end
        end

        BEATS: begin
          beat <= beat + 1'b1;
          if (!req_seen) begin
            state <= IDLE;
          end else if (beat == 3'd4) begin
            ack   <= 1'b1;
            state <= DONE;
          end
        end

        DONE: begin
          if (!req_seen) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          ack   <= 1'b0;
          state <= DONE;
        end
      endcase
    end
  end

  // CONFIGURATION BUS
  gt_clock_gate u_bus_gate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .enable      (accept & tile_access),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
      cfg_addr  <= '0;
      cfg_wdata <= '0;
      tile      <= '0;
    end else begin
      cfg_write <= req_write;
      cfg_addr  <= req_addr[9:2];
      cfg_wdata <= req_wdata;
      tile      <= req_addr[13:10];
    end
  end

  // READ DATA
  // No reset, so a core reset cannot change the data under an ack that the
  // fabric side has already seen.
  always_ff @(posedge core_clk) begin
    if (accept & !tile_access & !req_write) begin
      ack_rdata <= register_data;
    end
    if ((state == BEATS) & (beat == 3'd3)) begin
      ack_rdata[15:0] <= lane;
    end
    if ((state == BEATS) & (beat == 3'd4)) begin
      ack_rdata[31:16] <= lane;
    end
  end

endmodule
