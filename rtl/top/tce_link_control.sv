// Link sequencer of one clock domain
module tce_link_control (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  input  logic peer_up_async,
  input  logic hold,
  output logic rst_n,
  output logic up,
  output logic running,
  output logic open,
  output logic fifo_rst_n
);

  typedef enum logic [1:0] {
    DOWN,
    READY,
    RUN,
    CLOSE
  } state_t;

  logic   peer_up;
  // Keep the encoding of the RTL
  (* fsm_encoding = "none" *)
  state_t state;
  state_t state_next;
  logic   peer_down_seen;
  logic   own_reset_seen;
  logic   pointers_clear;
  logic   pointers_cleared;
  logic   up_q;
  logic   running_q;

  // Synchronize the own reset
  tce_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_async_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_n)
  );

  // Synchronize the peer's up flag
  // This synchronizer is never cleared, so that a domain in reset still sees the true state of its peer.
  tce_sync #(
    .WIDTH (1)
  ) u_peer_up_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (peer_up_async),
    .q     (peer_up)
  );

  // Step through the restart sequence
  // A domain leaves RUN on its own reset, or when it sees the peer down (through CLOSE while a beat is held).
  // In DOWN it clears its FIFO pointers once it has seen the peer down, and a cycle later it may raise its up
  // flag (READY). A domain that was not reset itself waits in DOWN until the peer is up again, so that the peer
  // cannot miss its down phase. From READY it runs as soon as it sees the peer up.
  always_comb begin
    state_next = state;
    case (state)
      DOWN: begin
        if (pointers_cleared && (own_reset_seen || peer_up)) begin
          state_next = READY;
        end
      end
      READY: begin
        if (peer_up) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (!peer_up && hold) begin
          state_next = CLOSE;
        end else if (!peer_up) begin
          state_next = DOWN;
        end
      end
      CLOSE: begin
        if (!hold) begin
          state_next = DOWN;
        end
      end
      default: begin
        state_next = DOWN;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= DOWN;
      up_q      <= 1'b0;
      running_q <= 1'b0;
    end else begin
      state     <= state_next;
      up_q      <= state_next != DOWN;
      running_q <= state_next == RUN;
    end
  end

  // Record the own reset until the next run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_reset_seen <= 1'b1;
    end else if (state == RUN) begin
      own_reset_seen <= 1'b0;
    end
  end

  // Record the peer down since the last run
  // The record is kept through the own reset, because a domain that is reset before it runs has still seen its
  // peer down, and the peer may be waiting for it in READY. Should the peer run already, it sees this domain
  // go down well within the minimum reset length, so the own reset never ends on a stale sight of the peer up.
  always_ff @(posedge clk) begin
    if (state == RUN) begin
      peer_down_seen <= 1'b0;
    end else if (!peer_up) begin
      peer_down_seen <= 1'b1;
    end
  end

  // Clear the FIFO pointers
  // The up flag rises a cycle after the clear, so the peer never samples a pointer that is still moving.
  assign pointers_clear = state == DOWN && peer_down_seen;
  assign fifo_rst_n     = ~pointers_clear;

  always_ff @(posedge clk) begin
    pointers_cleared <= pointers_clear;
  end

  // Drive the flags to the peer and the ports
  // The own reset takes the up flag and the ports down at once, ahead of the registers.
  assign up      = up_q & rst_n;
  assign running = running_q;
  assign open    = running_q & rst_n & peer_up;

endmodule
