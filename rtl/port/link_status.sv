module link_status (
  input  logic        clock,
  input  logic        gated_clock,
  input  logic        reset_n,
  input  logic        locked_rx,
  input  logic [3:0]  error_rx,
  input  logic [65:0] lane_offset_rx,
  output logic        pending,
  output logic        st_rx_locked,
  output logic [3:0]  st_rx_error,
  output logic [65:0] st_lane_offset,
  input  logic        test_enable
);

  logic        locked_sync;
  logic        st_rx_locked_q;
  logic [65:0] st_lane_offset_q;
  logic        offset_enable;
  logic        offset_clock;

  sync_2ff #(
    .WIDTH (1)
  ) u_locked_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .async_in (locked_rx),
    .sync_out (locked_sync)
  );

  // each error flag is sticky on the rx side, so the bits cross independently
  sync_2ff #(
    .WIDTH (4)
  ) u_error_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .async_in (error_rx),
    .sync_out (st_rx_error)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      st_rx_locked_q <= 1'b0;
    end else begin
      st_rx_locked_q <= locked_sync;
    end
  end

  // Offsets are static on the rx side while locked. They are taken, or cleared, in the same edge as the locked
  // flag, so their gate opens only for the edge that changes that flag.
  assign offset_enable = !reset_n || pending;

  clock_gate u_gate (
    .clock       (gated_clock),
    .enable      (offset_enable),
    .test_enable (test_enable),
    .gated_clock (offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    if (!reset_n) begin
      st_lane_offset_q <= '0;
    end else if (locked_sync) begin
      st_lane_offset_q <= lane_offset_rx;
    end else begin
      st_lane_offset_q <= '0;
    end
  end

  // opens the gate for the edge that updates the offsets
  assign pending = (locked_sync != st_rx_locked_q);

  assign st_rx_locked = st_rx_locked_q;
  assign st_lane_offset = st_lane_offset_q;

endmodule
