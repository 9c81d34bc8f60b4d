// ============================================================================
// itx_regs.sv
// Register port, register map and core counters
// ============================================================================

module itx_regs (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        core_cfg_valid,
  output logic [4:0]  core_cfg,
  input  logic        ev_tu_in,
  input  logic        ev_beat_in,
  input  logic        ev_beat_out,
  input  logic        ev_stall,
  input  logic        busy,
  input  logic        ev_parity_err,
  input  logic        ev_len_err
);

  // --------------------------------------------------------------------------
  // Map
  // --------------------------------------------------------------------------
  localparam logic [5:0]  ADDR_ID           = 6'h00;
  localparam logic [5:0]  ADDR_CTRL         = 6'h01;
  localparam logic [5:0]  ADDR_STATUS       = 6'h02;
  localparam logic [5:0]  ADDR_SNAP         = 6'h03;
  localparam logic [5:0]  ADDR_TU_COUNT     = 6'h04;
  localparam logic [5:0]  ADDR_BEATS_IN     = 6'h05;
  localparam logic [5:0]  ADDR_BEATS_OUT    = 6'h06;
  localparam logic [5:0]  ADDR_STALL_CYCLES = 6'h07;
  localparam logic [5:0]  ADDR_BUSY_CYCLES  = 6'h08;
  localparam logic [5:0]  ADDR_ERRORS       = 6'h09;

  localparam logic [31:0] ID_VALUE          = 32'h4954_5831;
  localparam logic [4:0]  CTRL_RESET        = 5'h1E;

  // ==========================================================================
  // core_clk domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  logic [31:0]      tu_count_q;
  logic [31:0]      beats_in_q;
  logic [31:0]      beats_out_q;
  logic [31:0]      stall_cycles_q;
  logic [31:0]      busy_cycles_q;
  logic [15:0]      parity_errors_q;
  logic [15:0]      length_errors_q;
  logic [5:0][31:0] core_counts;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tu_count_q      <= '0;
      beats_in_q      <= '0;
      beats_out_q     <= '0;
      stall_cycles_q  <= '0;
      busy_cycles_q   <= '0;
      parity_errors_q <= '0;
      length_errors_q <= '0;
    end else begin
      if (ev_tu_in) begin
        tu_count_q <= tu_count_q + 32'd1;
      end
      if (ev_beat_in) begin
        beats_in_q <= beats_in_q + 32'd1;
      end
      if (ev_beat_out) begin
        beats_out_q <= beats_out_q + 32'd1;
      end
      if (ev_stall) begin
        stall_cycles_q <= stall_cycles_q + 32'd1;
      end
      if (busy) begin
        busy_cycles_q <= busy_cycles_q + 32'd1;
      end

      // Error counts saturate
      if (ev_parity_err && (parity_errors_q != 16'hFFFF)) begin
        parity_errors_q <= parity_errors_q + 16'd1;
      end
      if (ev_len_err && (length_errors_q != 16'hFFFF)) begin
        length_errors_q <= length_errors_q + 16'd1;
      end
    end
  end

  assign core_counts[0] = tu_count_q;
  assign core_counts[1] = beats_in_q;
  assign core_counts[2] = beats_out_q;
  assign core_counts[3] = stall_cycles_q;
  assign core_counts[4] = busy_cycles_q;
  assign core_counts[5] = {length_errors_q, parity_errors_q};

  // ==========================================================================
  // Crossings
  // ==========================================================================
  logic             cfg_ready;
  logic [4:0]       ctrl_q;
  logic             ctrl_write;
  logic             ctrl_done;
  logic             xfer_busy;
  logic             core_alive;
  logic             snap_request;
  logic             snap_drop;
  logic             snap_done;
  logic [5:0][31:0] snap_data;

  itx_cdc u_cdc (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_ready      (cfg_ready),
    .cfg_ctrl       (ctrl_q),
    .cfg_ctrl_write (ctrl_write),
    .cfg_ctrl_done  (ctrl_done),
    .cfg_xfer_busy  (xfer_busy),
    .cfg_core_alive (core_alive),
    .cfg_snap_write (snap_request),
    .cfg_snap_drop  (snap_drop),
    .cfg_snap_done  (snap_done),
    .cfg_snap_data  (snap_data),
    .core_cfg_valid (core_cfg_valid),
    .core_cfg       (core_cfg),
    .core_counts    (core_counts)
  );

  // ==========================================================================
  // cfg_clk domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_CTRL,
    ACCESS_SNAP,
    ACCESS_ACK
  } access_state_t;

  access_state_t    state_q;
  logic             ack_q;
  logic [31:0]      rdata_q;
  logic [5:0][31:0] snap_q;
  logic [31:0]      read_data;
  logic             access_start;
  logic             snap_write;
  logic             snap_now;
  logic             ctrl_finish;
  logic             snap_finish;

  // Accesses wait until the crossings have settled after a cfg reset.
  assign access_start = (state_q == ACCESS_IDLE) & cfg_ready & reg_req;
  assign ctrl_write   = access_start & reg_we & (reg_addr == ADDR_CTRL);
  assign snap_write   = access_start & reg_we & (reg_addr == ADDR_SNAP);

  // A core in reset answers neither crossing, so these accesses end at once.
  assign snap_now     = snap_write & ~core_alive;
  assign snap_request = snap_write & core_alive;
  assign ctrl_finish  = (state_q == ACCESS_CTRL) & (ctrl_done | ~core_alive);
  assign snap_finish  = (state_q == ACCESS_SNAP) & (snap_done | ~core_alive);
  assign snap_drop    = (state_q == ACCESS_SNAP) & ~snap_done & ~core_alive;

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------
  always_comb begin
    case (reg_addr)
      ADDR_ID:           read_data = ID_VALUE;
      ADDR_CTRL:         read_data = {27'd0, ctrl_q};
      ADDR_STATUS:       read_data = {30'd0, ~core_alive, xfer_busy};
      ADDR_TU_COUNT:     read_data = snap_q[0];
      ADDR_BEATS_IN:     read_data = snap_q[1];
      ADDR_BEATS_OUT:    read_data = snap_q[2];
      ADDR_STALL_CYCLES: read_data = snap_q[3];
      ADDR_BUSY_CYCLES:  read_data = snap_q[4];
      ADDR_ERRORS:       read_data = snap_q[5];
      default:           read_data = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state_q <= ACCESS_IDLE;
      ack_q   <= 1'b0;
      rdata_q <= '0;
    end else begin
      case (state_q)
        ACCESS_IDLE: begin
          if (access_start) begin
            if (ctrl_write && core_alive) begin
              state_q <= ACCESS_CTRL;
            end else if (snap_request) begin
              state_q <= ACCESS_SNAP;
            end else begin
              state_q <= ACCESS_ACK;
              ack_q   <= 1'b1;
            end
            if (!reg_we) begin
              rdata_q <= read_data;
            end
          end
        end
        ACCESS_CTRL: begin
          if (ctrl_finish) begin
            state_q <= ACCESS_ACK;
            ack_q   <= 1'b1;
          end
        end
        ACCESS_SNAP: begin
          if (snap_finish) begin
            state_q <= ACCESS_ACK;
            ack_q   <= 1'b1;
          end
        end
        default: begin
          if (!reg_req) begin
            state_q <= ACCESS_IDLE;
            ack_q   <= 1'b0;
          end
        end
      endcase
    end
  end

  // The acknowledge is gated with the reset so that it falls at the
  // assertion, not at the next clock edge.
  assign reg_ack   = ack_q & cfg_rst_n;
  assign reg_rdata = rdata_q;

  // --------------------------------------------------------------------------
  // CTRL
  // --------------------------------------------------------------------------
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ctrl_q <= CTRL_RESET;
    end else if (ctrl_write) begin
      ctrl_q <= reg_wdata[4:0];
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot registers
  // --------------------------------------------------------------------------
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      snap_q <= '0;
    end else if (snap_now || snap_drop) begin
      snap_q <= '0;
    end else if (snap_done) begin
      snap_q <= snap_data;
    end
  end

  logic unused_wdata;
  assign unused_wdata = ^reg_wdata[31:5];

endmodule
