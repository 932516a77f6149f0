module link_port (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [31:0] rx_data,
  input  logic        rx_frame,
  output logic        tx_clk,
  output logic [31:0] tx_data,
  output logic        tx_frame,
  output logic        up_valid,
  output logic [63:0] up_flit,
  input  logic        up_ready,
  input  logic        dn_valid,
  input  logic [63:0] dn_flit,
  output logic        dn_credit,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_run,
  input  logic        cfg_rx_train,
  input  logic        cfg_tx_train,
  output logic        st_rx_locked,
  output logic [3:0]  st_rx_error,
  output logic [65:0] st_lane_offset,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic        core_root;
  logic        core_gated;
  logic        core_gate_enable;
  logic        rx_root;
  logic        rx_gated;
  logic        rx_gate_enable;
  logic        core_reset_n;
  logic        launch_core_reset_n;
  logic        rx_reset_core_n;
  logic        read_reset_n;
  logic        fifo_read_reset_n;
  logic        rx_reset_n;
  logic        write_reset_n;

  logic        rx_train;
  logic        tx_train;
  logic        link_run;
  logic        link_receive;
  logic        train_request;
  logic        link_running;
  logic        capture_open;

  logic [32:0] lane_clock;
  logic [32:0] lane_in;
  logic [32:0] rise_raw;
  logic [32:0] fall_raw;
  logic [32:0] pair_rise;
  logic [32:0] pair_fall;

  logic        training;
  logic        training_entry;
  logic        inconsistent;
  logic        locked;
  logic        rx_enable;
  logic [65:0] lane_offset;
  logic        assembled_valid;
  logic        assembled_active;
  logic [63:0] assembled_flit;
  logic        fifo_write;
  logic        fifo_full;
  logic [3:0]  rx_error;
  logic        fifo_read;
  logic        fifo_not_empty;
  logic [63:0] fifo_data;
  logic        status_pending;

  logic        head_valid;
  logic [63:0] head_flit;
  logic        pop;
  logic        queue_busy;
  logic        gearbox_busy;
  logic        tx_div;
  logic        launch_reset_n;
  logic [32:0] launch_data;
  logic [32:0] tx_lane;

  // clock roots and gates
  clock_mux u_core_clk_mux (
    .functional_clock (core_clk),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .clock            (core_root)
  );

  clock_gate u_core_gate (
    .clock       (core_root),
    .enable      (core_gate_enable),
    .test_enable (scan_en),
    .gated_clock (core_gated)
  );

  clock_mux u_rx_clk_mux (
    .functional_clock (rx_clk),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .clock            (rx_root)
  );

  clock_gate u_rx_gate (
    .clock       (rx_root),
    .enable      (rx_gate_enable),
    .test_enable (scan_en),
    .gated_clock (rx_gated)
  );

  // resets
  reset_sync u_core_reset_sync (
    .clock         (core_root),
    .reset_n_async (core_rst_n),
    .reset_n_sync  (core_reset_n)
  );

  // The TX launch registers, the half select and the forwarded clock must take the core reset before the next
  // tx_clk rising edge, so their copy is asserted at once. Taken at different edges, it still leaves each link
  // cycle whole or absent at the pins, because tx_clk follows half a core cycle after the lanes.
  reset_sync #(
    .ASSERT_AT_EDGE (1'b0)
  ) u_launch_reset_sync (
    .clock         (core_root),
    .reset_n_async (core_rst_n),
    .reset_n_sync  (launch_core_reset_n)
  );

  reset_sync u_rx_reset_core_sync (
    .clock         (core_root),
    .reset_n_async (rx_rst_n),
    .reset_n_sync  (rx_reset_core_n)
  );

  reset_sync u_rx_reset_sync (
    .clock         (rx_root),
    .reset_n_async (rx_rst_n),
    .reset_n_sync  (rx_reset_n)
  );

  assign read_reset_n = core_reset_n && rx_reset_core_n;

  // After a core reset the FIFO's read side stays in reset until the link restart hold releases the write side:
  // the write pointer's own reset reaches the read side through two crossings, which a short core reset can outlast.
  assign fifo_read_reset_n = read_reset_n && link_receive;

  // core-side control and gate enable
  core_control u_core_control (
    .clock          (core_root),
    .reset_n        (core_reset_n),
    .rx_reset_n     (rx_reset_core_n),
    .core_run       (core_run),
    .cfg_rx_train   (cfg_rx_train),
    .cfg_tx_train   (cfg_tx_train),
    .fifo_not_empty (fifo_not_empty),
    .rx_busy        (up_valid),
    .tx_busy        (queue_busy || gearbox_busy),
    .status_pending (status_pending),
    .rx_train       (rx_train),
    .tx_train       (tx_train),
    .link_run       (link_run),
    .link_receive   (link_receive),
    .gate_enable    (core_gate_enable)
  );

  // rx-side control and gate enable
  rx_control u_rx_control (
    .clock              (rx_root),
    .reset_n            (rx_reset_n),
    .train_async        (rx_train),
    .link_receive_async (link_receive),
    .frame_rise_raw     (rise_raw[32]),
    .frame_fall_raw     (fall_raw[32]),
    .training           (training),
    .train_request      (train_request),
    .link_running       (link_running),
    .write_reset_n      (write_reset_n),
    .gate_enable        (rx_gate_enable),
    .capture_open       (capture_open)
  );

  // ddr capture; the frame lane runs on the ungated branch because it opens the gate
  assign lane_in = {rx_frame, rx_data};
  assign lane_clock = {rx_root, {32{rx_gated}}};

  lane_capture u_rx_lane [32:0] (
    .clock     (lane_clock),
    .reset_n   (rx_reset_n),
    .lane_in   (lane_in),
    .rise_raw  (rise_raw),
    .fall_raw  (fall_raw),
    .pair_rise (pair_rise),
    .pair_fall (pair_fall)
  );

  rx_training u_rx_training (
    .clock          (rx_gated),
    .reset_n        (rx_reset_n),
    .train_request  (train_request),
    .link_running   (link_running),
    .pair_rise      (pair_rise),
    .pair_fall      (pair_fall),
    .training       (training),
    .training_entry (training_entry),
    .inconsistent   (inconsistent),
    .locked         (locked),
    .rx_enable      (rx_enable),
    .lane_offset    (lane_offset),
    .test_enable    (scan_en)
  );

  rx_deskew u_rx_deskew (
    .clock       (rx_gated),
    .reset_n     (rx_reset_n),
    .pair_rise   (pair_rise),
    .pair_fall   (pair_fall),
    .lane_offset (lane_offset),
    .flit_valid  (assembled_valid),
    .link_active (assembled_active),
    .flit        (assembled_flit)
  );

  rx_write_control u_rx_write_control (
    .clock          (rx_gated),
    .reset_n        (write_reset_n),
    .flit_valid     (assembled_valid),
    .link_active    (assembled_active),
    .capture_open   (capture_open),
    .training       (training),
    .training_entry (training_entry),
    .inconsistent   (inconsistent),
    .rx_enable      (rx_enable),
    .fifo_full      (fifo_full),
    .fifo_write     (fifo_write),
    .error          (rx_error)
  );

  rx_fifo u_rx_fifo (
    .write_clock     (rx_gated),
    .write_reset_n   (write_reset_n),
    .write_enable    (fifo_write),
    .write_data      (assembled_flit),
    .full            (fifo_full),
    .read_clock      (core_gated),
    .read_sync_clock (core_root),
    .read_reset_n    (fifo_read_reset_n),
    .read_enable     (fifo_read),
    .read_data       (fifo_data),
    .not_empty       (fifo_not_empty),
    .test_enable     (scan_en)
  );

  rx_output u_rx_output (
    .clock          (core_gated),
    .reset_n        (core_reset_n),
    .fifo_not_empty (fifo_not_empty),
    .fifo_data      (fifo_data),
    .up_ready       (up_ready),
    .fifo_read      (fifo_read),
    .up_valid       (up_valid),
    .up_flit        (up_flit)
  );

  link_status u_link_status (
    .clock          (core_root),
    .gated_clock    (core_gated),
    .reset_n        (read_reset_n),
    .locked_rx      (locked),
    .error_rx       (rx_error),
    .lane_offset_rx (lane_offset),
    .pending        (status_pending),
    .st_rx_locked   (st_rx_locked),
    .st_rx_error    (st_rx_error),
    .st_lane_offset (st_lane_offset),
    .test_enable    (scan_en)
  );

  // tx path
  tx_queue u_tx_queue (
    .clock       (core_gated),
    .reset_n     (core_reset_n),
    .dn_valid    (dn_valid),
    .dn_flit     (dn_flit),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_flit   (head_flit),
    .dn_credit   (dn_credit),
    .busy        (queue_busy),
    .test_enable (scan_en)
  );

  tx_gearbox u_tx_gearbox (
    .clock               (core_gated),
    .root_clock          (core_root),
    .reset_n             (core_reset_n),
    .launch_core_reset_n (launch_core_reset_n),
    .credit_reset_n      (read_reset_n),
    .link_run            (link_run),
    .tx_train            (tx_train),
    .tx_div              (tx_div),
    .head_valid          (head_valid),
    .head_flit           (head_flit),
    .credit_add          (fifo_read),
    .pop                 (pop),
    .busy                (gearbox_busy),
    .launch_reset_n      (launch_reset_n),
    .launch_data         (launch_data)
  );

  tx_clock_divider u_tx_clk_div (
    .clock  (core_root),
    .run    (link_run),
    .tx_div (tx_div)
  );

  lane_launch u_tx_lane [32:0] (
    .clock       (core_root),
    .reset_n     (launch_reset_n),
    .launch_data (launch_data),
    .lane_out    (tx_lane)
  );

  // forwarded clock: same launch structure on the falling edge, one core cycle behind the divider
  lane_launch #(
    .FALLING_EDGE (1'b1)
  ) u_tx_clk_out (
    .clock       (core_root),
    .reset_n     (launch_core_reset_n),
    .launch_data (tx_div),
    .lane_out    (tx_clk)
  );

  assign tx_data = tx_lane[31:0];
  assign tx_frame = tx_lane[32];

  // scan chains are stitched by the flow
  assign scan_out = 4'd0;

endmodule
