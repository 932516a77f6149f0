`timescale 1ns/1ps

module fpga_link #(
  parameter int PORT = 0
) (
  output logic        rx_clk,
  output logic [31:0] rx_data,
  output logic        rx_frame,
  input  logic        rx_rst_n,
  input  logic        tx_clk,
  input  logic [31:0] tx_data,
  input  logic        tx_frame,
  input  logic        core_rst_n
);

  import link_bridge_tb_pkg::*;

  // send side state
  logic [LANES-1:0] ui_history [4];
  logic [LANES-1:0] rise_ui;
  logic [LANES-1:0] fall_ui;
  int link_cycle = 0;
  int active_run = 0;
  int pattern_markers = 0;
  int linger_left = 0;
  real pace_next = 0.0;
  bit rx_reset_seen = 1'b0;

  // receive side state
  logic [31:0] tx_high = '0;
  logic tx_valid = 1'b0;
  real tx_rise_time = 0.0;
  real last_tx_edge = -100.0;
  int tx_cycle = 0;
  int last_marker = -1;
  real lane_change_time = -100.0;
  bit lanes_parked = 1'b0;
  real parked_change_time = -1.0;

  function automatic bit head_wanted(real now);
    int id;
    if (send_queue[PORT].size() == 0 || !fpga_link_up[PORT] || !rx_rst_n || fpga_pattern[PORT]) begin
      return 1'b0;
    end
    if (!fpga_enabled[PORT] && !fpga_force_send[PORT]) begin
      return 1'b0;
    end
    id = send_queue[PORT][0];
    return now >= release_model::flits[id].not_before;
  endfunction

  function automatic bit head_launchable(real now);
    if (!fpga_force_send[PORT] && fpga_credits[PORT] <= 0) begin
      return 1'b0;
    end
    return fpga_pace_ns[PORT] <= 0.0 || now >= pace_next - 0.001;
  endfunction

  // one link cycle of the FPGA's transmitter: ideal UIs before lane skew
  function automatic void build_link_cycle(real t_rise, real half_period);
    bit wanted;
    bit launch;
    bit active;
    int id;
    bit [63:0] flit;
    link_cycle++;
    rise_ui = '0;
    fall_ui = '0;

    if (!rx_rst_n) begin
      rx_reset_seen = 1'b1;
      fpga_credits[PORT] = CREDITS;
    end else if (rx_reset_seen) begin
      rx_reset_seen = 1'b0;
      fpga_credits[PORT] = CREDITS;
    end

    // a forwarded clock silent for 3 link cycles is a core reset
    if (fpga_link_up[PORT] && t_rise - last_tx_edge > 6.0) begin
      fpga_link_up[PORT] = 1'b0;
      active_run = 0;
      linger_left = 0;
      if (!core_reset_window[PORT]) begin
        fail($sformatf("tx_clk%0d stopped outside a core reset (last edge %0.3f ns)", PORT, last_tx_edge));
      end
      if (tx_clk !== 1'b0) begin
        fail($sformatf("tx_clk%0d stopped at 1", PORT));
      end
      if (tx_data !== '0 || tx_frame !== 1'b0) begin
        fail($sformatf("TX lanes of port %0d not held at 0 while tx_clk is stopped", PORT));
      end
    end

    if (fpga_pattern[PORT]) begin
      active_run = 0;
      if (link_cycle % 4 == 0) begin
        rise_ui = (pattern_markers == 0) ? ~pattern_late[PORT] : '1;
        fall_ui = pattern_extra[PORT];
        pattern_markers++;
      end
      // no marker is within 3 ui here, so the change neither repeats nor skips one
      if (link_cycle % (4 * skew_toggle_periods) == 2 && skew_toggle_lane[PORT] >= 0) begin
        lane_skew[PORT][skew_toggle_lane[PORT]] = (lane_skew[PORT][skew_toggle_lane[PORT]] == 0) ? 1 : 0;
        skew_toggle_count[PORT]++;
        skew_toggle_time[PORT] = t_rise;
      end
      return;
    end
    pattern_markers = 0;

    // a flit marked no_lead goes without the link active lead, which breaks the FPGA's rule on purpose
    wanted = head_wanted(t_rise);
    launch = wanted && (active_run >= 4 || release_model::flits[send_queue[PORT][0]].no_lead) && head_launchable(t_rise);
    active = wanted || fpga_active_hold[PORT] || linger_left > 0;

    if (wanted && !launch) begin
      id = send_queue[PORT][0];
      if (release_model::flits[id].t_planned < 0.0 && active_run < 4) begin
        release_model::flits[id].t_planned = t_rise + 2.0 * half_period * (4 - active_run);
      end
    end

    if (launch) begin
      id = send_queue[PORT].pop_front();
      if (!fpga_force_send[PORT]) begin
        fpga_credits[PORT]--;
      end
      if (fpga_pace_ns[PORT] > 0.0) begin
        pace_next = (pace_next < t_rise - fpga_pace_ns[PORT]) ? t_rise + fpga_pace_ns[PORT] : pace_next + fpga_pace_ns[PORT];
      end
      flit = release_model::launch(id, t_rise, t_rise + half_period * (1 + max_skew(PORT)));
      if (release_model::flits[id].t_planned < 0.0) begin
        release_model::flits[id].t_planned = t_rise;
      end
      rise_ui = {1'b1, flit[63:32]};
      fall_ui = {active && !release_model::flits[id].active_low, flit[31:0]};
      linger_left = fpga_linger[PORT];
      rx_flit_total[PORT]++;
      if (in_window(t_rise)) begin
        if (rx_window_count[PORT] == 0) begin
          rx_window_first[PORT] = t_rise;
        end
        rx_window_last[PORT] = t_rise;
        rx_window_count[PORT]++;
      end
    end else begin
      fall_ui = {active, 32'b0};
      if (linger_left > 0 && !wanted) begin
        linger_left--;
      end
    end
    active_run = fall_ui[32] ? active_run + 1 : 0;
  endfunction

  // lane i shows the ideal UI from skew[i] UIs earlier
  function automatic logic [LANES-1:0] skewed_lanes();
    logic [LANES-1:0] result;
    for (int lane = 0; lane < LANES; lane++) begin
      result[lane] = ui_history[lane_skew[PORT][lane] & 3][lane];
    end
    return result & ~lane_stuck[PORT];
  endfunction

  // transmitter: data change in the middle between rx_clk edges, so they are centre aligned
  initial begin
    real half;
    real t0;
    longint slot;
    logic [LANES-1:0] lanes;
    rx_clk = 1'b0;
    rx_data = '0;
    rx_frame = 1'b0;
    for (int i = 0; i < 4; i++) begin
      ui_history[i] = '0;
    end
    #0.001;
    half = rx_period_ns[PORT] / 2.0;
    t0 = 2.0 * half + rx_phase_ns[PORT];
    slot = 0;
    forever begin
      real t_launch;
      real t_edge;
      t_launch = t0 + slot * half - half / 2.0;
      t_edge = t0 + slot * half;
      if (t_launch > $realtime) begin
        #(t_launch - $realtime);
      end
      if (slot % 2 == 0) begin
        build_link_cycle(t_edge, half);
        ui_history[3] = ui_history[2];
        ui_history[2] = ui_history[1];
        ui_history[1] = ui_history[0];
        ui_history[0] = rise_ui;
      end else begin
        ui_history[3] = ui_history[2];
        ui_history[2] = ui_history[1];
        ui_history[1] = ui_history[0];
        ui_history[0] = fall_ui;
      end
      lanes = skewed_lanes();
      rx_data = lanes[31:0];
      rx_frame = lanes[32];
      if (t_edge > $realtime) begin
        #(t_edge - $realtime);
      end
      rx_clk = (slot % 2 == 0);
      slot++;
    end
  end

  // receiver: upper half and valid on the rising tx_clk edge, lower half and credit on the falling edge
  function automatic void receive_link_cycle(logic [31:0] high, logic valid, logic [31:0] low, logic credit);
    bit marker;
    marker = valid && high == '1 && low == '0 && !credit;
    tx_cycle++;

    if (tx_pattern_expected[PORT]) begin
      if (marker) begin
        if (last_marker >= 0 && tx_cycle - last_marker != 4) begin
          fail($sformatf("TX training port %0d: marker %0d link cycles after the previous one", PORT, tx_cycle - last_marker));
        end
        last_marker = tx_cycle;
        tx_marker_count[PORT]++;
        tx_marker_phase[PORT] = tx_cycle % 4;
      end else if (valid || credit || high != '0 || low != '0) begin
        fail($sformatf("TX training port %0d: link cycle %08h_%08h valid %0d credit %0d is not the pattern",
                       PORT, high, low, valid, credit));
      end
      return;
    end
    last_marker = -1;
    if (marker && tx_pattern_allowed[PORT]) begin
      tx_marker_count[PORT]++;
      return;
    end

    if (!valid && !credit && (high != '0 || low != '0)) begin
      fail($sformatf("TX port %0d: idle link cycle with data lanes %08h_%08h", PORT, high, low));
    end
    if (credit && rx_rst_n && fpga_link_up[PORT]) begin
      fpga_credits[PORT]++;
      if (fpga_credits[PORT] > CREDITS) begin
        fpga_credit_errors[PORT]++;
        fail($sformatf("port %0d holds %0d credits, more than %0d", PORT, fpga_credits[PORT], CREDITS));
      end
    end
    if (valid) begin
      tx_flit_total[PORT]++;
      if (record_tx_times) begin
        tx_times[PORT].push_back(tx_rise_time);
      end
      // a gap counts for throughput when the destination had an eligible flit stored
      if (in_window(tx_rise_time)) begin
        if (tx_window_count[PORT] == 0) begin
          tx_window_first[PORT] = tx_rise_time;
        end else if (release_model::next_gap_busy[PORT]) begin
          tx_busy_gaps[PORT]++;
          tx_busy_time[PORT] += tx_rise_time - tx_window_last[PORT];
        end
        tx_window_last[PORT] = tx_rise_time;
        tx_window_count[PORT]++;
      end
      release_model::flit_received(PORT, {high, low}, tx_rise_time);
    end
  endfunction

  // after a core reset is asserted, tx_clk may only finish the link cycle whose rising edge came before it
  function automatic void edge_in_core_reset(bit rising);
    real since;
    if (core_reset_time < 0.0 || core_release_time > core_reset_time) begin
      return;
    end
    since = $realtime - core_reset_time;
    if (since < 0.001) begin
      return;
    end
    if (since > tx_stop_worst) begin
      tx_stop_worst = since;
    end
    if (rising) begin
      fail($sformatf("tx_clk%0d rose %0.3f ns after core reset was asserted", PORT, since));
    end
    if (since > 1.5 * core_period + 0.001) begin
      fail($sformatf("tx_clk%0d edge %0.3f ns after core reset was asserted, later than 1.5 core cycles", PORT, since));
    end
  endfunction

  // the first edge after a stop ends the link reset; edges before the first core reset release
  // come from registers that the reset has not reached yet
  always @(posedge tx_clk) begin
    edge_in_core_reset(1'b1);
    if (lanes_parked) begin
      lanes_parked = 1'b0;
      if (parked_change_time >= 0.0 && parked_change_time < $realtime - core_period / 2.0 - 0.07) begin
        fail($sformatf("TX lanes of port %0d changed at %0.3f ns while tx_clk was stopped", PORT, parked_change_time));
      end
    end
    if (!fpga_link_up[PORT] && core_release_time >= 0.0) begin
      fpga_link_up[PORT] = 1'b1;
      fpga_restart_time[PORT] = $realtime;
      // n of the TX pattern counts from this edge: link cycle 0 is received at the falling edge that follows
      tx_cycle = -1;
      last_marker = -1;
      fpga_credits[PORT] = CREDITS;
      core_reset_window[PORT] = 1'b0;
      if ($realtime < core_release_time + 144.0) begin
        fail($sformatf("tx_clk%0d restarted %0.3f ns after core reset release, before the restart hold of 128 + 16 cycles",
                       PORT, $realtime - core_release_time));
      end
    end
    tx_high = tx_data;
    tx_valid = tx_frame;
    tx_rise_time = $realtime;
    last_tx_edge = $realtime;
    tx_last_rise[PORT] = $realtime;
    tx_last_valid[PORT] = tx_frame;
  end

  // every TX lane transition lies within 70 ps of the middle between two tx_clk edges
  always @(tx_data or tx_frame) begin
    real since_edge;
    tx_frame_level[PORT] = tx_frame;
    lane_change_time = $realtime;
    if (lanes_parked && parked_change_time < 0.0) begin
      parked_change_time = $realtime;
    end
    since_edge = $realtime - last_tx_edge;
    if (fpga_link_up[PORT] && !core_reset_window[PORT] && (since_edge < core_period / 2.0 - 0.07 || since_edge > core_period / 2.0 + 0.07)) begin
      fail($sformatf("TX lanes of port %0d changed %0.3f ns after a tx_clk edge", PORT, since_edge));
    end
  end

  always @(negedge tx_clk) begin
    edge_in_core_reset(1'b0);
    last_tx_edge = $realtime;
    tx_last_fall[PORT] = $realtime;
    tx_last_credit[PORT] = tx_frame;
    if (fpga_link_up[PORT]) begin
      receive_link_cycle(tx_high, tx_valid, tx_data, tx_frame);
    end
  end

  task automatic wait_until(real t);
    if (t > $realtime) begin
      #(t - $realtime);
    end
  endtask

  // after a core reset the lower half and credit bit of a link cycle whose tx_clk rising edge has passed stay on
  // the lanes from their launch to the next edge that would start a link cycle, and every lane is 0 from that
  // edge until tx_clk restarts. Transitions may lie 70 ps either side of those edges. A tx_clk edge at the
  // assertion itself comes before the reset, so the edges of that time step are taken first.
  always @(negedge core_rst_n) begin
    real asserted;
    real rise;
    real launch;
    real zero;
    bit [31:0] expected;
    asserted = $realtime;
    #0.01;
    if (fpga_link_up[PORT] && $realtime - last_tx_edge < core_period + 0.02) begin
      rise = tx_rise_time;
      launch = rise + core_period / 2.0;
      zero = rise + 1.5 * core_period;
      if (asserted - rise < 1.5 * core_period) begin
        wait_until(zero - 0.07);
        if (lane_change_time > launch + 0.07) begin
          fail($sformatf("TX lanes of port %0d changed at %0.3f ns, after the launch of the last lower half at %0.3f ns and before the next edge that would start a link cycle at %0.3f ns",
                         PORT, lane_change_time, launch, zero));
        end
        expected = '0;
        if (tx_valid && tx_high != '1) begin
          if (!release_model::lower_half(tx_high, tx_data, expected)) begin
            expected = tx_data;
          end
        end
        if (tx_data !== expected) begin
          fail($sformatf("TX port %0d: data lanes hold %08h from %0.3f to %0.3f ns, through the last tx_clk edge, instead of the lower half %08h",
                         PORT, tx_data, launch, zero, expected));
        end
      end else begin
        zero = rise + 3.5 * core_period;
      end
      wait_until(zero + 0.07);
      if (tx_data !== '0 || tx_frame !== 1'b0) begin
        fail($sformatf("TX lanes of port %0d read %08h with frame %0d at %0.3f ns, 70 ps after the next edge that would start a link cycle",
                       PORT, tx_data, tx_frame, $realtime));
      end
      lanes_parked = 1'b1;
      parked_change_time = -1.0;
    end
  end

endmodule
