// Reset bridge for the core, lite and receive clock domains.
//
// The lite and receive domains enter reset at once on their raw port and leave it only after
// the core side has acknowledged its flush (or the core is itself in reset). The core keeps a
// grant flop for each peer and the peer takes it through a plain two-flop synchronizer, which
// is the only path from its raw reset to its domain reset. The core reset is deferred: a raw
// core reset first takes both peers into their core-down mode, and the core domain enters
// reset only when both have acknowledged or are in reset. With test_mode set every domain
// reset is its raw port.
module reset_ctrl (
  input  logic core_clk,
  input  logic lite_clk,
  input  logic rx_clk,
  input  logic core_rst_n,
  input  logic lite_rst_n,
  input  logic rx_rst_n,
  input  logic test_mode,

  output logic core_domain_rst_n,
  output logic core_rx_down,
  input  logic core_rx_down_ack,
  output logic core_rx_flush,
  output logic core_lite_down,
  input  logic core_lite_down_ack,

  output logic lite_domain_rst_n,
  output logic lite_core_down,
  input  logic lite_core_down_ack,

  output logic rx_domain_rst_n,
  output logic rx_core_down,
  input  logic rx_core_down_ack,
  output logic rx_write_clear
);

  logic core_request;
  logic lite_acked;
  logic rx_acked;
  logic request_pending;
  logic core_notify;
  logic core_hold;
  logic lite_ack_cleared;
  logic rx_ack_cleared;
  logic requested;
  logic peers_clear;
  logic peers_ready;
  logic lite_grant;
  logic lite_down_seen;
  logic rx_grant;
  logic rx_down_seen;
  logic [3:0] rx_settle;
  logic [3:0] request_age;
  logic       request_aged;

  logic lite_released;
  logic lite_core_raw;
  logic lite_core_notified;

  logic rx_released;
  logic rx_started;
  logic rx_core_raw;
  logic rx_core_notified;

  // Core side synchronizers. They have no reset because the deferral runs while the raw core
  // reset is low, and their inputs are defined in every reset state.
  sync_2ff u_core_request (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (!core_rst_n),
    .sync_out (core_request)
  );

  sync_2ff u_core_lite_down (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (!lite_released),
    .sync_out (core_lite_down)
  );

  sync_2ff u_core_rx_down (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (!rx_released),
    .sync_out (core_rx_down)
  );

  sync_2ff u_core_lite_ack (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (lite_core_down_ack),
    .sync_out (lite_acked)
  );

  sync_2ff u_core_rx_ack (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (rx_core_down_ack),
    .sync_out (rx_acked)
  );

  // Core deferral
  // A peer acknowledge counts only after it has been seen low since the last core reset, so a
  // late acknowledge of the previous core reset cannot start the next one early. The notify
  // request to the peers waits for the same condition to keep the handshake four-phase.
  // A core reset asserted again right after a release finds the peers still acknowledging, so a
  // request that has waited 15 cycles counts their acknowledges as seen low. A peer that had left
  // core-down in between would have shown a low acknowledge by then.
  assign requested = request_pending || core_request;
  assign request_aged = request_age == 4'd15;
  assign peers_clear = lite_ack_cleared && rx_ack_cleared;
  assign peers_ready = (core_lite_down || (lite_acked && lite_ack_cleared))
                    && (core_rx_down || (rx_acked && rx_ack_cleared));

  // With all three raw resets low the peers count as acknowledged, so the core goes into reset
  // at once. This also settles the deferral from an unknown power-up state, since these flops
  // have no reset of their own.
  always_ff @(posedge core_clk) begin
    if (core_request && core_lite_down && core_rx_down) begin
      core_hold <= 1'b1;
      core_notify <= 1'b1;
      request_pending <= 1'b0;
      request_age <= 4'd0;
      lite_ack_cleared <= 1'b0;
      rx_ack_cleared <= 1'b0;
    end else if (core_hold) begin
      core_hold <= core_request;
      core_notify <= core_request;
      request_pending <= 1'b0;
      request_age <= 4'd0;
      lite_ack_cleared <= 1'b0;
      rx_ack_cleared <= 1'b0;
    end else begin
      core_hold <= core_notify && peers_ready;
      core_notify <= core_notify || (requested && peers_clear);
      request_pending <= requested;
      request_age <= requested ? request_age + 4'(!request_aged) : 4'd0;
      lite_ack_cleared <= lite_ack_cleared || !lite_acked || request_aged;
      rx_ack_cleared <= rx_ack_cleared || !rx_acked || request_aged;
    end
  end

  assign core_domain_rst_n = test_mode ? core_rst_n : !core_hold;

  // Peer grants
  // A grant rises once the core has flushed its side of a peer that is down, or while the
  // core is held, and stays high until the core sees that peer go down again. The peer holds
  // its reset until the synchronized grant arrives, so a late acknowledge cannot release it.
  always_ff @(posedge core_clk) begin
    lite_down_seen <= core_lite_down;
    rx_down_seen <= core_rx_down;
    if (core_lite_down && !lite_down_seen) begin
      lite_grant <= 1'b0;
    end else begin
      lite_grant <= lite_grant || core_hold || core_lite_down_ack;
    end
    if (core_rx_down && !rx_down_seen) begin
      rx_grant <= 1'b0;
    end else begin
      rx_grant <= rx_grant || core_hold || core_rx_down_ack;
    end
    rx_settle <= {rx_settle[2:0], core_rx_down};
  end

  // The receive FIFO read side stays idle from the core reset request until the receive side
  // has left its core-down mode, because the write pointer may be cleared in that time. After
  // a receive reset it stays idle four more cycles, because the write pointer is cleared only
  // in the first rx_clk cycle after release and needs up to three core cycles to arrive.
  assign core_rx_flush = core_rx_down || (rx_settle != 4'd0) || core_request || core_notify || rx_acked;

  // Lite side
  sync_2ff #(.RESET_VALUE(1'b1)) u_lite_core_raw (
    .clk      (lite_clk),
    .rst_n    (lite_rst_n),
    .async_in (!core_rst_n),
    .sync_out (lite_core_raw)
  );

  sync_2ff #(.RESET_VALUE(1'b1)) u_lite_core_notified (
    .clk      (lite_clk),
    .rst_n    (lite_rst_n),
    .async_in (core_notify),
    .sync_out (lite_core_notified)
  );

  sync_2ff u_lite_release (
    .clk      (lite_clk),
    .rst_n    (lite_rst_n),
    .async_in (lite_grant),
    .sync_out (lite_released)
  );

  assign lite_core_down = lite_core_raw || lite_core_notified;
  assign lite_domain_rst_n = test_mode ? lite_rst_n : lite_released;

  // Receive side
  sync_2ff #(.RESET_VALUE(1'b1)) u_rx_core_raw (
    .clk      (rx_clk),
    .rst_n    (rx_rst_n),
    .async_in (!core_rst_n),
    .sync_out (rx_core_raw)
  );

  sync_2ff #(.RESET_VALUE(1'b1)) u_rx_core_notified (
    .clk      (rx_clk),
    .rst_n    (rx_rst_n),
    .async_in (core_notify),
    .sync_out (rx_core_notified)
  );

  sync_2ff u_rx_release (
    .clk      (rx_clk),
    .rst_n    (rx_rst_n),
    .async_in (rx_grant),
    .sync_out (rx_released)
  );

  always_ff @(posedge rx_clk) begin
    rx_started <= rx_released;
  end

  assign rx_core_down = rx_core_raw || rx_core_notified;
  assign rx_domain_rst_n = test_mode ? rx_rst_n : rx_released;

  // The write pointer is cleared only while the core side cannot read: in the first cycle
  // after release, while the core still flushes, and in core-down mode. It is left alone
  // during the reset itself, because the core may still be reading until it sees rx down.
  assign rx_write_clear = rx_released && (rx_core_down || !rx_started);

endmodule
