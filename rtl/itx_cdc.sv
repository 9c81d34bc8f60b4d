// ============================================================================
// itx_cdc.sv
// Configuration and counter snapshot crossings
// ============================================================================

module itx_cdc (
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,
  input  logic             core_clk,
  input  logic             core_rst_n,

  // cfg_clk domain
  output logic             cfg_ready,
  input  logic [4:0]       cfg_ctrl,
  input  logic             cfg_ctrl_write,
  output logic             cfg_ctrl_done,
  output logic             cfg_xfer_busy,
  output logic             cfg_core_alive,
  input  logic             cfg_snap_write,
  input  logic             cfg_snap_drop,
  output logic             cfg_snap_done,
  output logic [5:0][31:0] cfg_snap_data,

  // core_clk domain
  output logic             core_cfg_valid,
  output logic [4:0]       core_cfg,
  input  logic [5:0][31:0] core_counts
);

  localparam logic [4:0] CTRL_RESET = 5'h1E;

  // --------------------------------------------------------------------------
  // Crossing levels
  // --------------------------------------------------------------------------
  logic            xfer_req_q;
  logic [4:0]      xfer_data_q;
  logic            snap_req_q;
  logic            echo_q;

  logic            core_xfer_ack_q;
  logic            core_snap_ack_q;
  logic            core_valid_q;
  logic            core_alive_q;
  logic [5:0][31:0] core_hold_q;

  logic            cfg_xfer_ack;
  logic            cfg_snap_ack;
  logic            cfg_core_valid;
  logic            cfg_alive;

  logic            core_xfer_req;
  logic            core_snap_req;
  logic            core_echo;

  // --------------------------------------------------------------------------
  // Synchronizers into cfg_clk
  // --------------------------------------------------------------------------
  itx_sync u_xfer_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_xfer_ack_q),
    .q     (cfg_xfer_ack)
  );

  itx_sync u_snap_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_snap_ack_q),
    .q     (cfg_snap_ack)
  );

  itx_sync u_valid_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_valid_q),
    .q     (cfg_core_valid)
  );

  itx_sync u_alive_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_alive_q),
    .q     (cfg_alive)
  );

  // --------------------------------------------------------------------------
  // Synchronizers into core_clk
  // --------------------------------------------------------------------------
  itx_sync u_xfer_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (xfer_req_q),
    .q     (core_xfer_req)
  );

  itx_sync u_snap_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (snap_req_q),
    .q     (core_snap_req)
  );

  itx_sync u_echo_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (echo_q),
    .q     (core_echo)
  );

  // ==========================================================================
  // cfg_clk domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Settling after reset
  // --------------------------------------------------------------------------
  // The synchronizers restart from 0 in reset, so nothing acts on their
  // outputs until both stages have been loaded again.
  logic [1:0] cfg_settle_q;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_settle_q <= 2'b00;
    end else begin
      cfg_settle_q <= {cfg_settle_q[0], 1'b1};
    end
  end

  assign cfg_ready = cfg_settle_q[1];

  // --------------------------------------------------------------------------
  // Core state seen from cfg_clk
  // --------------------------------------------------------------------------
  // The echo returns the synchronized alive level to the core, which arms
  // its crossings only once the echo has gone low and high again.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      echo_q <= 1'b0;
    end else begin
      echo_q <= cfg_alive;
    end
  end

  assign cfg_core_alive = cfg_alive;

  // --------------------------------------------------------------------------
  // Configuration request
  // --------------------------------------------------------------------------
  logic xfer_pending_q;
  logic xfer_sent_q;
  logic xfer_idle;
  logic xfer_need;
  logic xfer_start;
  logic xfer_end;

  // A new request waits for the acknowledge of the last one to fall.
  assign xfer_idle  = ~xfer_req_q & ~cfg_xfer_ack;
  assign xfer_need  = xfer_pending_q | ~cfg_core_valid;
  assign xfer_start = cfg_ready & xfer_idle & xfer_need;
  assign xfer_end   = xfer_req_q & cfg_xfer_ack;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      xfer_req_q     <= 1'b0;
      xfer_pending_q <= 1'b1;
      xfer_sent_q    <= 1'b0;
    end else begin
      if (xfer_start) begin
        xfer_req_q <= 1'b1;
      end else if (xfer_end) begin
        xfer_req_q <= 1'b0;
      end

      // A write taken in the cycle of a start is not in that transfer, so
      // the write wins and the next start carries it.
      if (cfg_ctrl_write) begin
        xfer_pending_q <= 1'b1;
        xfer_sent_q    <= 1'b0;
      end else if (xfer_start) begin
        xfer_pending_q <= 1'b0;
        xfer_sent_q    <= 1'b1;
      end else if (xfer_end) begin
        xfer_sent_q    <= 1'b0;
      end
    end
  end

  // Held data, loaded with the request. It has no reset, so that a cfg
  // reset cannot change it while the core captures it.
  always_ff @(posedge cfg_clk) begin
    if (xfer_start) begin
      xfer_data_q <= cfg_ctrl;
    end
  end

  // End of a transfer started after the last write
  assign cfg_ctrl_done = xfer_end & xfer_sent_q;
  assign cfg_xfer_busy = xfer_need | xfer_req_q | cfg_xfer_ack;

  // --------------------------------------------------------------------------
  // Snapshot request
  // --------------------------------------------------------------------------
  logic snap_pending_q;
  logic snap_own_q;
  logic snap_start;
  logic snap_end;

  assign snap_start = cfg_ready & ~snap_req_q & ~cfg_snap_ack & snap_pending_q;
  assign snap_end   = snap_req_q & cfg_snap_ack;

  // A dropped snapshot still completes its handshake, but its data is not
  // delivered.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      snap_req_q     <= 1'b0;
      snap_pending_q <= 1'b0;
      snap_own_q     <= 1'b0;
    end else begin
      if (snap_start) begin
        snap_req_q <= 1'b1;
      end else if (snap_end) begin
        snap_req_q <= 1'b0;
      end

      if (cfg_snap_write) begin
        snap_pending_q <= 1'b1;
      end else if (cfg_snap_drop || snap_start) begin
        snap_pending_q <= 1'b0;
      end

      if (cfg_snap_drop) begin
        snap_own_q <= 1'b0;
      end else if (snap_start) begin
        snap_own_q <= 1'b1;
      end else if (snap_end) begin
        snap_own_q <= 1'b0;
      end
    end
  end

  // Holding registers, stable while the acknowledge is high
  assign cfg_snap_done = snap_end & snap_own_q;
  assign cfg_snap_data = core_hold_q;

  // ==========================================================================
  // core_clk domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Reset handshake
  // --------------------------------------------------------------------------
  // After a core reset, alive stays low until the echo shows that the cfg
  // side has seen it low, and the crossings arm once the echo is high again.
  // Any CTRL write that the cfg side acknowledged at once while alive read
  // low is then older than every request the core can capture.
  logic [1:0] core_settle_q;
  logic       core_armed_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_settle_q <= 2'b00;
      core_alive_q  <= 1'b0;
      core_armed_q  <= 1'b0;
    end else begin
      core_settle_q <= {core_settle_q[0], 1'b1};
      if (core_settle_q[1] && !core_echo) begin
        core_alive_q <= 1'b1;
      end
      if (core_alive_q && core_echo) begin
        core_armed_q <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration capture
  // --------------------------------------------------------------------------
  // Requests are acknowledged from alive on but captured only once armed,
  // on a rising edge. A request already high when the core arms is answered
  // without capture, and the cfg side sends again because valid is low.
  // The acknowledge rises one cycle after the capture, because the input
  // stage gives a TU the value of the cycle before its acceptance. A TU
  // accepted after reg_ack then takes the new value at any ratio of the
  // clock periods.
  logic capture;
  logic core_xfer_seen_q;

  assign capture = core_armed_q & core_xfer_req & ~core_xfer_seen_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_xfer_seen_q <= 1'b0;
      core_xfer_ack_q  <= 1'b0;
      core_valid_q     <= 1'b0;
      core_cfg         <= CTRL_RESET;
    end else begin
      core_xfer_seen_q <= core_alive_q & core_xfer_req;
      core_xfer_ack_q  <= core_alive_q & core_xfer_req & core_xfer_seen_q;
      if (capture) begin
        core_valid_q <= 1'b1;
        core_cfg     <= xfer_data_q;
      end
    end
  end

  // Low from the assertion of the reset on
  assign core_cfg_valid = core_valid_q & core_rst_n;

  // --------------------------------------------------------------------------
  // Counter copy
  // --------------------------------------------------------------------------
  // The holding registers have no reset, so that a reset cannot change them
  // while the cfg side samples them. A request pending over a core reset is
  // answered once armed, with counts taken after the release.
  logic copy;

  assign copy = core_armed_q & core_snap_req & ~core_snap_ack_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_snap_ack_q <= 1'b0;
    end else begin
      core_snap_ack_q <= core_armed_q & core_snap_req;
    end
  end

  always_ff @(posedge core_clk) begin
    if (copy) begin
      core_hold_q <= core_counts;
    end
  end

endmodule
