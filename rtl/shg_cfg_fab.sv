// Fabric side of the configuration and status crossings.
module shg_cfg_fab (
  input  logic fab_clk,
  input  logic fab_rst_n,               // fabric reset, assertion synchronized in the top

  // staged configuration and apply requests
  input  logic [8:0][3:0] route_staged,
  input  logic [7:0] enable_staged,
  input  logic [7:0][11:0] height_staged,
  input  logic [7:0][15:0] fill_staged,
  input  logic route_legal,
  input  logic apply_write,

  // state for the register file
  output logic apply_blocked,
  output logic core_ready,
  output logic apply_busy,
  output logic config_differs,
  output logic apply_done,
  output logic apply_error,
  output logic core_reset,
  output logic frame_error,
  output logic route_pending,
  output logic [7:0] lane_idle,
  output logic [7:0] lane_error,
  output logic [7:0][15:0] lane_sheets,

  // configuration crossing
  output logic cfg_req,
  output logic reset_seen,
  output logic [8:0][3:0] hold_route,
  output logic [7:0] hold_enable,
  output logic [7:0][11:0] hold_height,
  output logic [7:0][15:0] hold_fill,
  input  logic cfg_ack,                // core_clk
  input  logic core_ready_core,        // core_clk

  // status crossing
  input  logic sts_req,                // core_clk
  output logic sts_ack,
  input  logic sts_hold_pending,       // core_clk, stable while sts_req is high
  input  logic [7:0] sts_hold_idle,
  input  logic [7:0] sts_hold_error,
  input  logic [7:0][15:0] sts_hold_sheets
);

  typedef enum logic [2:0] {
    IDLE,
    ARM,
    LOAD,
    SEND,
    CLOSE
  } apply_state_t;

  apply_state_t state_q;
  logic req_q;
  logic resend_q;
  logic resend_active_q;
  logic ready_prev_q;
  logic reset_seen_q;
  logic differs_q;
  logic sts_ack_q;
  logic [7:0] error_seen_q;

  logic ack_sync;
  logic ready_sync;
  logic sts_req_sync;
  logic resend_go;
  logic start_go;
  logic go;
  logic sts_capture;

  // SYNCHRONIZERS
  shg_sync2 u_ack_sync (
    .clk (fab_clk),
    .d   (cfg_ack),
    .q   (ack_sync)
  );

  shg_sync2 u_ready_sync (
    .clk (fab_clk),
    .d   (core_ready_core),
    .q   (ready_sync)
  );

  shg_sync2 u_sts_req_sync (
    .clk (fab_clk),
    .d   (sts_req),
    .q   (sts_req_sync)
  );

  // APPLY HANDSHAKE
  assign core_ready = ready_sync;
  assign core_reset = ready_prev_q & ~ready_sync;
  assign apply_busy = (state_q != IDLE) | ack_sync;
  assign apply_blocked = apply_busy | ~ready_sync | resend_q;

  assign resend_go = resend_q & ready_sync & (state_q == IDLE) & ~ack_sync;
  assign start_go = apply_write & ready_sync & (state_q == IDLE);
  assign go = resend_go | start_go;
  assign apply_error = go & ~route_legal;
  assign apply_done = (state_q == CLOSE) & ~ack_sync & ready_sync;

  // A core reset abandons the apply at once and queues the staged
  // configuration for resending once the core is ready again.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      state_q <= IDLE;
      req_q <= 1'b0;
      resend_q <= 1'b0;
      resend_active_q <= 1'b0;
    end else if (!ready_sync) begin
      state_q <= IDLE;
      req_q <= 1'b0;
      resend_q <= resend_q | core_reset;
    end else begin
      case (state_q)
        IDLE: begin
          if (go & route_legal) begin
            state_q <= ARM;
          end
          if (resend_go) begin
            resend_q <= 1'b0;
          end
          resend_active_q <= resend_go;
        end
        ARM: begin
          if (!ack_sync) begin
            state_q <= LOAD;
          end
        end
        LOAD: begin
          req_q <= 1'b1;
          state_q <= SEND;
        end
        SEND: begin
          if (ack_sync) begin
            req_q <= 1'b0;
            state_q <= CLOSE;
          end
        end
        CLOSE: begin
          if (!ack_sync) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // The held copy changes only while the request and the synchronized
  // acknowledge are both low, and never during a fabric reset. A resend
  // always goes out with every lane off.
  always_ff @(posedge fab_clk) begin
    if (fab_rst_n & (state_q == ARM) & ~ack_sync & ready_sync) begin
      hold_route <= route_staged;
      hold_enable <= enable_staged & {8{~resend_active_q}};
      hold_height <= height_staged;
      hold_fill <= fill_staged;
    end
  end

  assign cfg_req = req_q;

  // CORE RESET HANDSHAKE
  // During a fabric reset the differs flag samples whether the core runs,
  // so a reset of both domains leaves it low. The previous-ready flag takes
  // the same sample, so the view of the core at the end of the reset is one:
  // if the core counted as ready then, a fall of CORE_READY after it is a
  // core reset, and otherwise the differs flag is low.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      ready_prev_q <= ready_sync;
      reset_seen_q <= 1'b0;
      differs_q <= ready_sync;
    end else begin
      ready_prev_q <= ready_sync;
      reset_seen_q <= ~ready_sync;
      if (apply_done) begin
        differs_q <= 1'b0;
      end
    end
  end

  assign reset_seen = reset_seen_q;
  assign config_differs = differs_q;

  // STATUS CAPTURE
  assign sts_capture = sts_req_sync & ~sts_ack_q;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      sts_ack_q <= 1'b0;
      route_pending <= 1'b0;
      lane_idle <= '0;
      lane_error <= '0;
      lane_sheets <= '0;
      error_seen_q <= '0;
    end else begin
      sts_ack_q <= sts_req_sync;
      if (sts_capture) begin
        route_pending <= sts_hold_pending;
        lane_idle <= sts_hold_idle;
        lane_error <= sts_hold_error;
        lane_sheets <= sts_hold_sheets;
      end
      error_seen_q <= lane_error;
    end
  end

  assign sts_ack = sts_ack_q;
  assign frame_error = |(lane_error & ~error_seen_q);

endmodule
