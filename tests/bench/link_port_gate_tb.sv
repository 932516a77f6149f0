`timescale 1ns/1ps

module link_port_gate_tb;

  localparam int LANES = 33;
  localparam int CREDITS = 16;
  localparam int QUEUE_CREDITS = 8;

  logic        core_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic [31:0] rx_data = '0;
  logic        rx_frame = 1'b0;
  logic        tx_clk;
  logic [31:0] tx_data;
  logic        tx_frame;
  logic        up_valid;
  logic [63:0] up_flit;
  logic        up_ready = 1'b1;
  logic        dn_valid = 1'b0;
  logic [63:0] dn_flit = '0;
  logic        dn_credit;
  logic        core_run = 1'b1;
  logic        cfg_rx_train = 1'b0;
  logic        cfg_tx_train = 1'b0;
  logic        st_rx_locked;
  logic [3:0]  st_rx_error;
  logic [65:0] st_lane_offset;
  logic [3:0]  scan_out;

  string       run_name = "status_retrain";
  string       phase = "power-up";
  int          failures = 0;
  bit          checking = 1'b0;

  link_port dut (
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .rx_data        (rx_data),
    .rx_frame       (rx_frame),
    .tx_clk         (tx_clk),
    .tx_data        (tx_data),
    .tx_frame       (tx_frame),
    .up_valid       (up_valid),
    .up_flit        (up_flit),
    .up_ready       (up_ready),
    .dn_valid       (dn_valid),
    .dn_flit        (dn_flit),
    .dn_credit      (dn_credit),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_run       (core_run),
    .cfg_rx_train   (cfg_rx_train),
    .cfg_tx_train   (cfg_tx_train),
    .st_rx_locked   (st_rx_locked),
    .st_rx_error    (st_rx_error),
    .st_lane_offset (st_lane_offset),
    .scan_clk       (scan_clk),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  function automatic void fail(string message);
    failures++;
    $display("CHECK FAIL t=%0.3f ns %s (%s): %s", $realtime, run_name, phase, message);
    if (failures >= 20) begin
      $display("BENCH FAIL %0d checks failed, run stopped", failures);
      $finish;
    end
  endfunction

  // clocks
  real core_period = 1.0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // fpga transmitter

  int               lane_skew [LANES];
  logic [LANES-1:0] ui_history [4];
  bit               pattern_on = 1'b0;
  bit               fpga_up = 1'b0;
  bit               fpga_enabled = 1'b0;
  int               fpga_credits = CREDITS;
  int               link_cycle = 0;
  int               active_run = 0;
  int               rx_sent = 0;
  logic [63:0]      send_queue [$];
  logic [63:0]      up_expected [$];
  real              last_tx_edge = -100.0;

  task automatic next_link_cycle(output logic [LANES-1:0] rise_ui, output logic [LANES-1:0] fall_ui);
    bit wanted;
    logic [63:0] flit;
    rise_ui = '0;
    fall_ui = '0;
    link_cycle++;

    if (!rx_rst_n) begin
      fpga_credits = CREDITS;
    end
    if (fpga_up && $realtime - last_tx_edge > 6.0) begin
      fpga_up = 1'b0;
    end

    if (pattern_on) begin
      active_run = 0;
      if (link_cycle % 4 == 0) begin
        rise_ui = '1;
      end
      return;
    end

    wanted = send_queue.size() > 0 && fpga_up && fpga_enabled && fpga_credits > 0 && rx_rst_n;
    if (wanted && active_run >= 4) begin
      flit = send_queue.pop_front();
      up_expected.push_back(flit);
      fpga_credits--;
      rx_sent++;
      rise_ui = {1'b1, flit[63:32]};
      fall_ui = {1'b1, flit[31:0]};
    end else begin
      fall_ui[32] = wanted;
    end
    active_run = fall_ui[32] ? active_run + 1 : 0;
  endtask

  function automatic logic [LANES-1:0] skewed_lanes();
    logic [LANES-1:0] lanes;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes[lane] = ui_history[lane_skew[lane]][lane];
    end
    return lanes;
  endfunction

  function automatic void shift_in(logic [LANES-1:0] ui);
    logic [LANES-1:0] lanes;
    ui_history[3] = ui_history[2];
    ui_history[2] = ui_history[1];
    ui_history[1] = ui_history[0];
    ui_history[0] = ui;
    lanes = skewed_lanes();
    rx_data = lanes[31:0];
    rx_frame = lanes[32];
  endfunction

  // data change half-way between rx_clk edges; rx_clk runs slightly fast against core_clk
  initial begin
    logic [LANES-1:0] rise_ui;
    logic [LANES-1:0] fall_ui;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_skew[lane] = 0;
    end
    for (int slot = 0; slot < 4; slot++) begin
      ui_history[slot] = '0;
    end
    #0.37;
    forever begin
      next_link_cycle(rise_ui, fall_ui);
      shift_in(rise_ui);
      #0.499;
      rx_clk = 1'b1;
      #0.499;
      shift_in(fall_ui);
      #0.499;
      rx_clk = 1'b0;
      #0.499;
    end
  end

  // fpga receiver: upper half and valid at the rising tx_clk edge, lower half and credit at the falling one

  logic [31:0]      tx_high;
  logic             tx_valid;
  logic [63:0]      tx_expected [$];
  bit               tx_pattern_allowed = 1'b0;
  int               tx_markers = 0;

  always @(posedge tx_clk) begin
    if (!fpga_up) begin
      fpga_up = 1'b1;
      fpga_credits = CREDITS;
    end
    last_tx_edge = $realtime;
    tx_high = tx_data;
    tx_valid = tx_frame;
  end

  always @(negedge tx_clk) begin
    last_tx_edge = $realtime;
    if (tx_pattern_allowed && tx_valid && tx_high == '1 && tx_data == '0 && !tx_frame) begin
      tx_markers++;
    end else if (fpga_up && tx_valid) begin
      if (tx_expected.size() == 0) begin
        fail($sformatf("tx flit %08h_%08h not sent by the top", tx_high, tx_data));
      end else begin
        if ({tx_high, tx_data} !== tx_expected[0]) begin
          fail($sformatf("tx flit %08h_%08h, expected %016h", tx_high, tx_data, tx_expected[0]));
        end
        void'(tx_expected.pop_front());
      end
    end
    if (fpga_up && tx_frame && rx_rst_n) begin
      fpga_credits++;
      if (fpga_credits > CREDITS) begin
        fail($sformatf("fpga holds %0d credits", fpga_credits));
      end
    end
  end

  // link cycle n counts from the first tx_clk rising edge after each restart; a marker is a link cycle whose
  // rising-edge ui is 1 and whose falling-edge ui is 0 on all 33 lanes
  real         tx_last_rise = -100.0;
  int          tx_link_cycle = 0;
  logic [32:0] tx_rise_lanes = '0;
  bit          phase_checking = 1'b0;
  int          phase_markers = 0;
  bit          restart_marker_due = 1'b0;

  always @(posedge tx_clk) begin
    if ($realtime - tx_last_rise > 5.0) begin
      tx_link_cycle = 0;
    end else begin
      tx_link_cycle++;
    end
    tx_last_rise = $realtime;
    tx_rise_lanes = {tx_frame, tx_data};
  end

  always @(negedge tx_clk) begin
    if (restart_marker_due && tx_link_cycle == 0) begin
      restart_marker_due = 1'b0;
      if (tx_rise_lanes !== '1 || {tx_frame, tx_data} !== '0) begin
        fail($sformatf("link cycle 0 after the tx_clk restart is %09h_%09h, not a marker, with cfg_tx_train set",
                       tx_rise_lanes, {tx_frame, tx_data}));
      end
    end
    if (phase_checking && tx_rise_lanes === '1 && {tx_frame, tx_data} === '0) begin
      phase_markers++;
      if (tx_link_cycle % 4 != 0) begin
        fail($sformatf("tx marker in link cycle %0d after the tx_clk restart (n mod 4 = %0d)", tx_link_cycle,
                       tx_link_cycle % 4));
      end
    end
  end

  // top side: takes every offered flit, sends against the tx queue credits

  int queue_credits = QUEUE_CREDITS;
  int tx_pushed = 0;
  int unsent_flits = 0;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      queue_credits = QUEUE_CREDITS;
    end else if (dn_credit === 1'b1) begin
      queue_credits++;
      if (queue_credits > QUEUE_CREDITS) begin
        fail("dn_credit beyond the tx queue depth");
      end
    end
    if (checking && up_valid === 1'b1 && up_ready) begin
      if (up_expected.size() == 0) begin
        unsent_flits++;
        fail($sformatf("up flit %016h not sent by the fpga%s", up_flit, repeat_note(up_flit)));
      end else begin
        if (up_flit !== up_expected[0]) begin
          fail($sformatf("up flit %016h, expected %016h", up_flit, up_expected[0]));
        end
        void'(up_expected.pop_front());
      end
    end
  end

  function automatic logic [63:0] flit_value(int number, bit down);
    logic [31:0] high;
    logic [31:0] low;
    high = 32'(number) * 32'h9E37_79B1 ^ {16'h5A3C, 16'(down)};
    low = ~(32'(number) * 32'h85EB_CA6B);
    return {high, low};
  endfunction

  function automatic string repeat_note(logic [63:0] flit);
    for (int number = 0; number < rx_sent; number++) begin
      if (flit == flit_value(number, 1'b0)) begin
        return $sformatf(", flit %0d since power-up delivered a second time", number + 1);
      end
    end
    return "";
  endfunction

  task automatic send_down(int count);
    for (int k = 0; k < count; k++) begin
      while (queue_credits == 0) begin
        @(negedge core_clk);
      end
      dn_flit = flit_value(tx_pushed, 1'b1);
      dn_valid = 1'b1;
      tx_expected.push_back(dn_flit);
      queue_credits--;
      tx_pushed++;
      @(negedge core_clk);
      dn_valid = 1'b0;
      dn_flit = '0;
      @(negedge core_clk);
    end
  endtask

  // both directions at once, then wait until every flit and credit is back
  task automatic traffic(int up_count, int down_count);
    real limit;
    for (int k = 0; k < up_count; k++) begin
      send_queue.push_back(flit_value(rx_sent + k, 1'b0));
    end
    send_down(down_count);
    limit = $realtime + 2000.0;
    while ((send_queue.size() != 0 || up_expected.size() != 0 || tx_expected.size() != 0 ||
            fpga_credits != CREDITS || queue_credits != QUEUE_CREDITS) && $realtime < limit) begin
      @(negedge core_clk);
    end
    if ($realtime >= limit) begin
      fail($sformatf("traffic stuck: %0d to send, %0d up and %0d down in flight, %0d fpga credits, %0d queue credits",
                     send_queue.size(), up_expected.size(), tx_expected.size(), fpga_credits, queue_credits));
    end
    cycles(40);
  endtask

  // status outputs, every core cycle: the offsets of the present training while locked, else 0

  logic [65:0] offsets_expected = '0;
  logic        locked_last = 1'b0;
  int          locked_rises = 0;
  int          locked_falls = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      if (st_rx_locked === 1'b1) begin
        if (st_lane_offset !== offsets_expected) begin
          fail($sformatf("st_lane_offset %017h while locked, expected %017h", st_lane_offset, offsets_expected));
        end
      end else if (st_rx_locked === 1'b0) begin
        if (st_lane_offset !== '0) begin
          fail($sformatf("st_lane_offset %017h while not locked", st_lane_offset));
        end
      end else begin
        fail("st_rx_locked unknown");
      end
      if (st_rx_locked === 1'b1 && locked_last === 1'b0) begin
        locked_rises++;
      end
      if (st_rx_locked === 1'b0 && locked_last === 1'b1) begin
        locked_falls++;
      end
      locked_last = st_rx_locked;
    end
  end

  task automatic wait_locked(logic level, real timeout);
    real limit;
    limit = $realtime + timeout;
    while (st_rx_locked !== level && $realtime < limit) begin
      @(negedge core_clk);
    end
    if (st_rx_locked !== level) begin
      fail($sformatf("st_rx_locked not %0d after %0.0f ns", level, timeout));
    end
  endtask

  task automatic wait_link_up();
    real limit;
    limit = $realtime + 500.0;
    while (!fpga_up && $realtime < limit) begin
      @(negedge core_clk);
    end
    if (!fpga_up) begin
      fail("tx_clk did not start");
    end
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    #10.0;
    checking = 1'b1;
    #40.0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    #20.0;
    @(negedge core_clk);
    rx_rst_n = 1'b1;
    wait_link_up();
    cycles(20);
  endtask

  // skew sets: set 0 gives lane i (i mod 3) ui, set 1 ((2i + 2) mod 3) ui, so every lane moves
  function automatic int skew_of(int set, int lane);
    if (set == 0) begin
      return lane % 3;
    end
    return (2 * lane + 2) % 3;
  endfunction

  // the fpga sends the pattern only after the port has left its last lock, and stops it before training ends
  task automatic train(int set);
    phase = $sformatf("training with skew set %0d", set);
    fpga_enabled = 1'b0;
    @(negedge core_clk);
    cfg_rx_train = 1'b1;
    wait_locked(1'b0, 200.0);
    cycles(10);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_skew[lane] = skew_of(set, lane);
      offsets_expected[2 * lane +: 2] = 2'(lane_skew[lane]);
    end
    pattern_on = 1'b1;
    wait_locked(1'b1, 2000.0);
    pattern_on = 1'b0;
    cycles(40);
    if (st_rx_error !== 4'd0) begin
      fail($sformatf("st_rx_error %04b after training", st_rx_error));
    end
    @(negedge core_clk);
    cfg_rx_train = 1'b0;
    cycles(40);
    fpga_enabled = 1'b1;
    phase = $sformatf("locked on skew set %0d", set);
  endtask

  task automatic expect_changes(int rises, int falls);
    if (locked_rises != rises || locked_falls != falls) begin
      fail($sformatf("st_rx_locked rose %0d and fell %0d times, expected %0d and %0d", locked_rises, locked_falls,
                     rises, falls));
    end
  endtask

  // lock, traffic, and a second training on other skews without a reset
  task automatic run_status_retrain();
    power_up();
    train(0);
    traffic(24, 12);
    train(1);
    traffic(24, 12);
    expect_changes(2, 1);
  endtask

  // a core reset keeps the lock, which reaches the status again after the reset; an rx reset clears it
  task automatic run_status_resets();
    power_up();
    train(1);
    traffic(8, 4);

    phase = "core reset";
    fpga_enabled = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cycles(20);
    core_rst_n = 1'b1;
    wait_link_up();
    wait_locked(1'b1, 100.0);
    cycles(20);
    fpga_enabled = 1'b1;
    phase = "after core reset";
    traffic(8, 4);

    phase = "rx reset";
    fpga_enabled = 1'b0;
    @(negedge core_clk);
    rx_rst_n = 1'b0;
    cycles(20);
    rx_rst_n = 1'b1;
    cycles(20);
    if (st_rx_locked !== 1'b0) begin
      fail("st_rx_locked kept through an rx reset");
    end
    train(0);
    traffic(8, 4);
    expect_changes(3, 2);
  endtask

  // a full rx fifo behind a stalled top, then a full tx queue behind tx training; no flit may change while it waits
  task automatic run_queues_full();
    int taken;
    power_up();
    train(0);

    phase = "rx fifo full";
    @(negedge core_clk);
    up_ready = 1'b0;
    for (int k = 0; k < 24; k++) begin
      send_queue.push_back(flit_value(rx_sent + k, 1'b0));
    end
    cycles(150);
    if (up_expected.size() != CREDITS + 1 || fpga_credits != 0) begin
      fail($sformatf("%0d flits held and %0d credits left behind a stalled top, expected 17 and 0", up_expected.size(),
                     fpga_credits));
    end
    cycles(100);
    @(negedge core_clk);
    up_ready = 1'b1;
    traffic(0, 0);

    phase = "tx queue full";
    @(negedge core_clk);
    cfg_tx_train = 1'b1;
    tx_pattern_allowed = 1'b1;
    cycles(40);
    taken = tx_markers;
    send_down(QUEUE_CREDITS);
    cycles(150);
    if (tx_expected.size() != QUEUE_CREDITS || queue_credits != 0) begin
      fail($sformatf("%0d flits sent and %0d queue credits back in tx training", QUEUE_CREDITS - tx_expected.size(),
                     queue_credits));
    end
    if (tx_markers - taken < 15) begin
      fail($sformatf("%0d tx markers in 166 cycles of tx training", tx_markers - taken));
    end
    @(negedge core_clk);
    cfg_tx_train = 1'b0;
    traffic(0, 0);
    tx_pattern_allowed = 1'b0;
    traffic(8, 8);
  endtask

  // tx training episodes of a halted partition, whose core gate is shut between them
  task automatic tx_pattern_episode(int link_cycles);
    int taken;
    @(negedge core_clk);
    taken = phase_markers;
    cfg_tx_train = 1'b1;
    cycles(2 * link_cycles);
    cfg_tx_train = 1'b0;
    cycles(20);
    if (phase_markers - taken < link_cycles / 4 - 1) begin
      fail($sformatf("%0d tx markers in %0d link cycles of tx training", phase_markers - taken, link_cycles));
    end
  endtask

  task automatic run_tx_marker_phase();
    core_run = 1'b0;
    tx_pattern_allowed = 1'b1;
    phase_checking = 1'b1;
    power_up();

    phase = "halted, first episode";
    cycles(603);
    tx_pattern_episode(24);
    phase = "halted, second episode";
    cycles(417);
    tx_pattern_episode(31);

    phase = "core reset";
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cycles(20);
    core_rst_n = 1'b1;
    wait_link_up();
    phase = "halted after a core reset";
    cycles(511);
    tx_pattern_episode(20);
    phase = "halted, episode after a short idle";
    cycles(213);
    tx_pattern_episode(22);

    phase = "tx training set in the restart hold";
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cycles(8);
    core_rst_n = 1'b1;
    cycles(60);
    cfg_tx_train = 1'b1;
    restart_marker_due = 1'b1;
    wait_link_up();
    cycles(48);
    cfg_tx_train = 1'b0;
    cycles(20);
    if (restart_marker_due) begin
      fail("no link cycle after the tx_clk restart");
    end

    phase = "running";
    core_run = 1'b1;
    cycles(301);
    tx_pattern_episode(25);
    if (phase_markers < 25) begin
      fail($sformatf("%0d tx markers in five episodes", phase_markers));
    end
  endtask

  // an rx reset at a random phase once 20 flits have passed, so both rx fifo pointers stand at 20
  int split_variant = 0;
  int splits = 0;

  task automatic rx_reset_after_traffic(int variant, int set);
    int delay_ps;
    train(set);
    traffic(20, 0);
    phase = $sformatf("rx reset, split variant %0d", variant);
    split_variant = variant;
    delay_ps = $urandom_range(1, 999);
    @(negedge core_clk);
    #(delay_ps / 1000.0);
    rx_rst_n = 1'b0;
    cycles(20);
    split_variant = 0;
    @(negedge core_clk);
    rx_rst_n = 1'b1;
    cycles(40);
    if (up_expected.size() != 0) begin
      fail($sformatf("%0d flits lost at the rx reset", up_expected.size()));
    end
  endtask

  task automatic run_rx_reset_split();
    power_up();
    for (int trial = 0; trial < 4; trial++) begin
      rx_reset_after_traffic(1 + trial % 2, trial % 2);
    end
    train(0);
    traffic(8, 4);
`ifdef INTERNAL_NETS
    $display("note: %0d of 4 rx resets reached the read side between core edges and were split", splits);
`endif
  endtask

`ifdef INTERNAL_NETS
  // A core reset of 8 cycles whose crossings take their bounds, which an rtl simulation never shows. core_rst_n
  // falls 60 ps before a core edge, within the clear-to-output and setup time of u_core_reset_sync's second stage,
  // which takes it one edge later. The link_receive_q fall reaches u_link_receive_sync, and the reset write pointer
  // reaches u_write_pointer_sync, 1 ns after the launching edge, and an rx_clk edge comes 20 ps before the first
  // of these arrivals, so the reset pointer reaches the read side as late as the bounds allow.
  bit         crossing_delays = 1'b0;
  real        receive_change = -100.0;
  logic       receive_last = 1'b0;
  logic       receive_old;
  logic       receive_late;
  real        pointer_change = -100.0;
  logic [4:0] pointer_last = '0;
  logic [4:0] pointer_old;
  logic [4:0] pointer_late;
  int         receive_holds = 0;
  int         pointer_holds = 0;
  real        crossing_ns = 1.0;
  real        setup_ns = 0.05;

  always @(dut.u_core_control.link_receive_q) begin
    receive_old = receive_last;
    receive_last = dut.u_core_control.link_receive_q;
    receive_change = $realtime;
  end

  always @(dut.u_rx_fifo.write_gray_q) begin
    pointer_old = pointer_last;
    pointer_last = dut.u_rx_fifo.write_gray_q;
    pointer_change = $realtime;
  end

  // a first stage whose edge comes before the new value, or within its setup time after it, takes the old one
  always @(posedge dut.rx_root) begin
    if (crossing_delays && $realtime > receive_change && $realtime <= receive_change + crossing_ns + setup_ns) begin
      receive_holds++;
      receive_late = dut.u_rx_control.u_link_receive_sync.reset_n ? receive_old : 1'b0;
      #0.001;
      force dut.u_rx_control.u_link_receive_sync.stage1_q = receive_late;
      @(negedge dut.rx_root);
      release dut.u_rx_control.u_link_receive_sync.stage1_q;
    end
  end

  always @(posedge dut.core_root) begin
    if (crossing_delays && $realtime > pointer_change && $realtime <= pointer_change + crossing_ns + setup_ns) begin
      pointer_holds++;
      pointer_late = dut.u_rx_fifo.u_write_pointer_sync.reset_n ? pointer_old : 5'd0;
      #0.001;
      force dut.u_rx_fifo.u_write_pointer_sync.stage1_q = pointer_late;
      @(negedge dut.core_root);
      release dut.u_rx_fifo.u_write_pointer_sync.stage1_q;
    end
  end

  real core_rise = 0.0;
  real rx_rise = 0.0;
  real rx_rise_before = 0.0;

  always @(posedge core_clk) begin
    core_rise = $realtime;
  end

  always @(posedge rx_clk) begin
    rx_rise_before = rx_rise;
    rx_rise = $realtime;
  end

  // an rx_clk edge that precedes a core edge by about 20 ps sets the time of the reset; rx_clk drifts by 4 ps a cycle
  task automatic core_reset_at_bounds();
    longint core_ps;
    longint core_period_ps;
    longint rx_ps;
    longint rx_period_ps;
    longint edge_ps;
    longint fall_ps;
    @(posedge rx_clk);
    @(posedge rx_clk);
    rx_period_ps = longint'($realtime * 1000.0) - longint'(rx_rise_before * 1000.0);
    rx_ps = longint'($realtime * 1000.0) + 8 * rx_period_ps;
    core_ps = longint'(core_rise * 1000.0);
    core_period_ps = longint'(core_period * 1000.0);
    edge_ps = core_ps + ((rx_ps - core_ps) / core_period_ps + 1) * core_period_ps;
    while (edge_ps - rx_ps < 17 || edge_ps - rx_ps > 23) begin
      rx_ps += rx_period_ps;
      edge_ps = core_ps + ((rx_ps - core_ps) / core_period_ps + 1) * core_period_ps;
    end
    fall_ps = edge_ps - 3 * core_period_ps - 60;
    #((fall_ps - longint'($realtime * 1000.0)) / 1000.0);
    crossing_delays = 1'b1;
    receive_holds = 0;
    pointer_holds = 0;
    core_rst_n = 1'b0;
    force dut.u_core_reset_sync.stage2_q = 1'b1;
    @(posedge dut.core_root);
    @(negedge dut.core_root);
    release dut.u_core_reset_sync.stage2_q;
    #(8.0 * core_period - core_period / 2.0 - 0.06);
    core_rst_n = 1'b1;
  endtask

  task automatic run_core_reset_crossings();
    power_up();
    train(0);
    traffic(6, 4);
    phase = "core reset at the crossing bounds, fifo pointers at 6";
    unsent_flits = 0;
    core_reset_at_bounds();
    wait_link_up();
    cycles(20);
    crossing_delays = 1'b0;
    if (receive_holds == 0 || pointer_holds == 0) begin
      fail($sformatf("crossing model held the receive level at %0d and the write pointer at %0d edges",
                     receive_holds, pointer_holds));
    end
    if (unsent_flits != 0) begin
      fail($sformatf("%0d flits delivered after the core reset that the fpga did not send after it", unsent_flits));
    end
    $display("note: the crossing model held u_link_receive_sync at %0d rx edges and u_write_pointer_sync at %0d %s",
             receive_holds, pointer_holds, "core edges");
    phase = "traffic after the core reset";
    traffic(8, 4);
  endtask
`endif

  // core and rx resets asserted and released at random phases, then a new training and traffic
  task automatic run_reset_edges();
    int delay_ps;
    power_up();
    train(0);
    traffic(8, 4);
    phase = "resets at random phases";
    fpga_enabled = 1'b0;
    for (int trial = 0; trial < 16; trial++) begin
      delay_ps = $urandom_range(1, 2999);
      #(delay_ps / 1000.0);
      if (trial % 3 == 1) begin
        core_rst_n = 1'b0;
      end else begin
        rx_rst_n = 1'b0;
      end
      delay_ps = $urandom_range(4000, 30000);
      #(delay_ps / 1000.0);
      core_rst_n = 1'b1;
      rx_rst_n = 1'b1;
      cycles(200);
    end
    wait_link_up();
    train(1);
    traffic(8, 4);
  endtask

`ifdef INTERNAL_NETS
  // every synchronized reset copy changes only in the time step of a rising edge of its own clock
  real core_root_edge = -1.0;
  real rx_root_edge = -1.0;
  int  copy_changes = 0;

  always @(posedge dut.core_root) begin
    core_root_edge = $realtime;
  end

  always @(posedge dut.rx_root) begin
    rx_root_edge = $realtime;
  end

  function automatic void check_copy(string name, real clock_edge, logic value);
    if (value === 1'bx || $realtime == 0.0) begin
      return;
    end
    copy_changes++;
    if ($realtime != clock_edge) begin
      fail($sformatf("%s changed to %0d %0.3f ns after the last rising edge of its clock", name, value,
                     $realtime - clock_edge));
    end
  endfunction

  always @(dut.u_core_reset_sync.reset_n_sync) begin
    check_copy("u_core_reset_sync.reset_n_sync", core_root_edge, dut.u_core_reset_sync.reset_n_sync);
  end

  always @(dut.u_rx_reset_core_sync.reset_n_sync) begin
    check_copy("u_rx_reset_core_sync.reset_n_sync", core_root_edge, dut.u_rx_reset_core_sync.reset_n_sync);
  end

  always @(dut.u_rx_reset_sync.reset_n_sync) begin
    check_copy("u_rx_reset_sync.reset_n_sync", rx_root_edge, dut.u_rx_reset_sync.reset_n_sync);
  end

  // A read-side reset copy that changes between core edges can reach the read pointer and the write pointer
  // synchronizer on either side of an edge, which an rtl simulation never shows. The split is modelled by
  // holding one group at its value for one more edge, and only where the copy changes between edges.
  logic [4:0]  held_binary;
  logic [4:0]  held_gray;
  logic [15:0] held_select;
  logic [4:0]  held_stage1;
  logic [4:0]  held_stage2;

  always @(negedge dut.read_reset_n) begin
    if (split_variant != 0 && $realtime != core_root_edge) begin
      splits++;
      if (split_variant == 1) begin
        held_binary = dut.u_rx_fifo.read_binary_q;
        held_gray = dut.u_rx_fifo.read_gray_q;
        held_select = dut.u_rx_fifo.read_select_q;
        force dut.u_rx_fifo.read_binary_q = held_binary;
        force dut.u_rx_fifo.read_gray_q = held_gray;
        force dut.u_rx_fifo.read_select_q = held_select;
        @(posedge dut.core_root);
        @(negedge dut.core_root);
        release dut.u_rx_fifo.read_binary_q;
        release dut.u_rx_fifo.read_gray_q;
        release dut.u_rx_fifo.read_select_q;
      end else begin
        held_stage1 = dut.u_rx_fifo.u_write_pointer_sync.stage1_q;
        held_stage2 = dut.u_rx_fifo.u_write_pointer_sync.stage2_q;
        force dut.u_rx_fifo.u_write_pointer_sync.stage1_q = held_stage1;
        force dut.u_rx_fifo.u_write_pointer_sync.stage2_q = held_stage2;
        @(posedge dut.core_root);
        @(negedge dut.core_root);
        release dut.u_rx_fifo.u_write_pointer_sync.stage1_q;
        release dut.u_rx_fifo.u_write_pointer_sync.stage2_q;
      end
    end
  end
`endif

`ifdef INTERNAL_NETS
  // gate activity, from the gated clock nets of the rtl. The nets are reached by name, which the flattened
  // design of the mutant runs does not have, so only make check-gates defines INTERNAL_NETS.

  bit       counting = 1'b0;
  int       search_edges = 0;
  int       offset_edges = 0;
  int       entry_edges [16];
  int       slot_edges [8];

  always @(posedge dut.u_rx_training.search_clock) begin
    if (counting) begin
      search_edges++;
    end
  end

  always @(posedge dut.u_link_status.offset_clock) begin
    if (counting) begin
      offset_edges++;
    end
  end

  int       core_gated_edges = 0;

  always @(posedge dut.core_gated) begin
    if (counting) begin
      core_gated_edges++;
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry_edges
    always @(posedge dut.u_rx_fifo.entry_clock[entry]) begin
      if (counting) begin
        entry_edges[entry]++;
      end
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot_edges
    always @(posedge dut.u_tx_queue.entry_clock[slot]) begin
      if (counting) begin
        slot_edges[slot]++;
      end
    end
  end

  int rx_window_start = 0;
  int tx_window_start = 0;
  int rises_window_start = 0;
  int falls_window_start = 0;

  task automatic open_window();
    search_edges = 0;
    offset_edges = 0;
    foreach (entry_edges[entry]) begin
      entry_edges[entry] = 0;
    end
    foreach (slot_edges[slot]) begin
      slot_edges[slot] = 0;
    end
    rx_window_start = rx_sent;
    tx_window_start = tx_pushed;
    rises_window_start = locked_rises;
    falls_window_start = locked_falls;
    counting = 1'b1;
  endtask

  // every flit since the write-side reset takes the next fifo entry, every push since the core reset the next
  // queue entry
  task automatic close_window(bit training);
    int writes [16];
    int pushes [8];
    int changes;
    counting = 1'b0;
    foreach (writes[entry]) begin
      writes[entry] = 0;
    end
    foreach (pushes[slot]) begin
      pushes[slot] = 0;
    end
    for (int number = rx_window_start; number < rx_sent; number++) begin
      writes[number % 16]++;
    end
    for (int number = tx_window_start; number < tx_pushed; number++) begin
      pushes[number % 8]++;
    end
    foreach (writes[entry]) begin
      if (entry_edges[entry] != writes[entry]) begin
        fail($sformatf("rx fifo entry %0d clocked %0d times for %0d writes", entry, entry_edges[entry], writes[entry]));
      end
    end
    foreach (pushes[slot]) begin
      if (slot_edges[slot] != pushes[slot]) begin
        fail($sformatf("tx queue entry %0d clocked %0d times for %0d pushes", slot, slot_edges[slot], pushes[slot]));
      end
    end
    changes = locked_rises - rises_window_start + locked_falls - falls_window_start;
    if (offset_edges != changes) begin
      fail($sformatf("status offset clock took %0d edges for %0d changes of st_rx_locked", offset_edges, changes));
    end
    if (training && search_edges == 0) begin
      fail("search clock took no edge in training");
    end
    if (!training && search_edges != 0) begin
      fail($sformatf("search clock took %0d edges outside training", search_edges));
    end
  endtask

  // no reset inside a window, whose ends are quiet
  task automatic run_gate_activity();
    power_up();
    open_window();
    train(0);
    close_window(1'b1);
    open_window();
    traffic(40, 20);
    close_window(1'b0);
    open_window();
    train(1);
    close_window(1'b1);
    open_window();
    traffic(21, 11);
    close_window(1'b0);

    phase = "halted and idle";
    core_run = 1'b0;
    cycles(200);
    core_gated_edges = 0;
    counting = 1'b1;
    cycles(300);
    counting = 1'b0;
    if (core_gated_edges != 0) begin
      fail($sformatf("core gate took %0d edges in 300 core cycles halted and idle, expected 0", core_gated_edges));
    end
    core_run = 1'b1;
    cycles(4);
    traffic(8, 4);
  endtask
`endif

  initial begin
    void'($value$plusargs("test=%s", run_name));
    fork
      begin
        #20000.0;
        fail("watchdog");
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none
    if (run_name == "status_retrain") begin
      run_status_retrain();
    end else if (run_name == "status_resets") begin
      run_status_resets();
    end else if (run_name == "queues_full") begin
      run_queues_full();
    end else if (run_name == "tx_marker_phase") begin
      run_tx_marker_phase();
    end else if (run_name == "rx_reset_split") begin
      run_rx_reset_split();
    end else if (run_name == "reset_edges") begin
      run_reset_edges();
`ifdef INTERNAL_NETS
    end else if (run_name == "gate_activity") begin
      run_gate_activity();
    end else if (run_name == "core_reset_crossings") begin
      run_core_reset_crossings();
`endif
    end else begin
      fail($sformatf("unknown test %s", run_name));
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish;
  end

endmodule
