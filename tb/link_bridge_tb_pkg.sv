`timescale 1ns/1ps

package link_bridge_tb_pkg;

  localparam int PORTS = 4;
  localparam int LANES = 33;
  localparam int CREDITS = 16;
  localparam int MAX_DOMAINS = 32;

  string run_name = "";
  real core_period = 1.0;
  longint core_cycles = 0;
  int unsigned check_failures = 0;
  int unsigned failure_limit = 25;
  bit finishing = 1'b0;

  // checks

  // a run stops at the failure limit, so a broken design costs little time
  function automatic void fail(string message);
    check_failures++;
    $display("CHECK FAIL t=%0.3f ns %s: %s", $realtime, run_name, message);
    if (check_failures >= failure_limit && !finishing) begin
      finishing = 1'b1;
      $display("BENCH FAIL %0d checks failed, run stopped", check_failures);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("note t=%0.3f ns %s", $realtime, message);
  endfunction

  // xorshift generator, so runs repeat whatever $urandom is seeded with

  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_word() % limit);
  endfunction

  // link model settings, one entry per port

  real rx_period_ns [PORTS] = '{2.000, 1.998, 1.996, 1.994};
  real rx_phase_ns [PORTS] = '{0.13, 0.71, 1.29, 0.47};
  int lane_skew [PORTS][LANES];
  bit [LANES-1:0] lane_stuck [PORTS];

  // training faults: a second marker in the falling-edge ui of each marker link cycle, and a lane
  // whose skew alternates between 0 and 1 ui every few periods, changed half-way between markers
  bit [LANES-1:0] pattern_extra [PORTS];
  int skew_toggle_lane [PORTS] = '{-1, -1, -1, -1};
  int skew_toggle_periods = 3;
  int skew_toggle_count [PORTS];
  real skew_toggle_time [PORTS];

  // lanes that miss the first marker of the pattern, so the period in which the pattern begins lacks them
  bit [LANES-1:0] pattern_late [PORTS];

  bit fpga_pattern [PORTS];
  bit fpga_enabled [PORTS];
  bit fpga_force_send [PORTS];
  bit fpga_active_hold [PORTS];
  int fpga_linger [PORTS];
  real fpga_pace_ns [PORTS];
  int fpga_credits [PORTS];
  bit fpga_link_up [PORTS];
  real fpga_restart_time [PORTS];
  int fpga_credit_errors [PORTS];

  // flits waiting in each FPGA, as indexes into release_model::flits
  int send_queue [PORTS][$];

  // tx training expectations
  bit tx_pattern_allowed [PORTS];
  bit tx_pattern_expected [PORTS];
  int tx_marker_count [PORTS];
  int tx_marker_phase [PORTS];

  // reset bookkeeping the link models read
  bit core_reset_window [PORTS] = '{1'b1, 1'b1, 1'b1, 1'b1};
  real core_release_time = -1.0;
  real core_reset_time = -1.0;
  real core_reset_delay = 0.0;
  bit rx_drop_expected [PORTS];

  // tx_clk edges and frame lane as each FPGA last saw them
  real tx_last_rise [PORTS];
  bit tx_last_valid [PORTS];
  real tx_last_fall [PORTS];
  bit tx_last_credit [PORTS];
  bit tx_frame_level [PORTS];
  real tx_stop_worst = 0.0;

  // throughput window, at the pins
  real measure_start = -1.0;
  real measure_end = -1.0;
  int rx_window_count [PORTS];
  real rx_window_first [PORTS];
  real rx_window_last [PORTS];
  int tx_window_count [PORTS];
  real tx_window_first [PORTS];
  real tx_window_last [PORTS];
  int tx_busy_gaps [PORTS];
  real tx_busy_time [PORTS];

  // release times at each TX port, kept while a run asks for them
  bit record_tx_times = 1'b0;
  real tx_times [PORTS][$];
  int tx_flit_total [PORTS];
  int rx_flit_total [PORTS];

  function automatic void window_reset(real start_ns, real end_ns);
    measure_start = start_ns;
    measure_end = end_ns;
    for (int p = 0; p < PORTS; p++) begin
      rx_window_count[p] = 0;
      tx_window_count[p] = 0;
      rx_window_first[p] = 0.0;
      rx_window_last[p] = 0.0;
      tx_window_first[p] = 0.0;
      tx_window_last[p] = 0.0;
      tx_busy_gaps[p] = 0;
      tx_busy_time[p] = 0.0;
    end
  endfunction

  function automatic bit in_window(real t);
    return measure_start >= 0.0 && t >= measure_start && t <= measure_end;
  endfunction

  function automatic int max_skew(int port);
    int result;
    result = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_skew[port][lane] > result) begin
        result = lane_skew[port][lane];
      end
    end
    return result;
  endfunction

  // offset the port must store for a lane: skews are counted from the earliest even phase
  function automatic int expected_offset(int port, int lane);
    int smallest;
    smallest = 3;
    for (int l = 0; l < LANES; l++) begin
      if (lane_skew[port][l] < smallest) begin
        smallest = lane_skew[port][l];
      end
    end
    return (smallest >= 2) ? lane_skew[port][lane] - 2 : lane_skew[port][lane];
  endfunction

  function automatic void random_skews(int port);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_skew[port][lane] = random_below(3);
    end
  endfunction

  function automatic void uniform_skews(int port, int skew);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_skew[port][lane] = skew;
    end
  endfunction

endpackage
