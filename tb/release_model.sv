`timescale 1ns/1ps

package release_model;

  import link_bridge_tb_pkg::*;

  localparam int FLIT_QUEUED = 0;
  localparam int FLIT_SENT = 1;
  localparam int FLIT_RECEIVED = 2;
  localparam int FLIT_VOIDED = 3;
  localparam int FLIT_DROP_EXPECTED = 4;

  typedef struct {
    int src;
    int dst;
    int domain;
    bit stamp_absolute;
    int stamp_value;
    bit [63:0] flit;
    longint stamp_u;
    longint v_release;
    real not_before;
    real t_planned;
    real t_first;
    real t_last;
    real t_out;
    int state;
    int epoch;
    bit strict;
    bit order_exempt;
    bit window_exempt;
    bit active_low;
    bit no_lead;
    bit force_drop;
    int tag;
    int trace_phase;
  } flit_record_t;

  flit_record_t flits [$];

  int num_domains = 16;
  int epoch = 0;

  // phase counters, as the interface specification states them
  int ratio_n [MAX_DOMAINS];
  int ratio_m [MAX_DOMAINS];
  int accumulator [MAX_DOMAINS];
  longint vu [MAX_DOMAINS];

  // every value each domain held, with the core edge that loaded it
  real history_time [MAX_DOMAINS][$];
  longint history_v [MAX_DOMAINS][$];
  int history_a [MAX_DOMAINS][$];

  bit tick_stage1 = 1'b0;
  int applied_ticks = 0;

  // pick to TX pins, measured on an idle destination at the start of each run
  real latency_min = 4.0;
  real latency_max = 14.0;
  real queue_tolerance = 2.0;
  bit strict_default = 1'b1;
  int trace_phase = 0;

  // order bookkeeping
  longint last_stamp [PORTS][MAX_DOMAINS];
  bit last_stamp_valid [PORTS][MAX_DOMAINS];
  int source_order [PORTS*PORTS*MAX_DOMAINS][$];

  // release trace per phase and destination: flit tag and virtual edges after its stamp
  int trace_tag [3][PORTS][$];
  int trace_distance [3][PORTS][$];

  int received_total = 0;

  // TX pin times of every flit at each port
  real tx_history [PORTS][$];

  // flits on their way to each destination, and whether the destination had work after its last flit
  int pending_ids [PORTS][$];
  bit next_gap_busy [PORTS];
  bit record_release = 1'b0;
  int released_ids [PORTS][$];

  function automatic void model_reset_state(real now);
    for (int x = 0; x < MAX_DOMAINS; x++) begin
      ratio_n[x] = 0;
      ratio_m[x] = 1;
      accumulator[x] = 0;
      vu[x] = ((vu[x] / 1024) + 2) * 1024;
      history_time[x].push_back(now);
      history_v[x].push_back(vu[x]);
      history_a[x].push_back(0);
    end
    for (int d = 0; d < PORTS; d++) begin
      for (int x = 0; x < MAX_DOMAINS; x++) begin
        last_stamp_valid[d][x] = 1'b0;
      end
    end
    tick_stage1 = 1'b0;
  endfunction

  function automatic void model_init();
    for (int x = 0; x < MAX_DOMAINS; x++) begin
      vu[x] = 0;
      history_time[x].delete();
      history_v[x].delete();
      history_a[x].delete();
    end
    model_reset_state(0.0);
  endfunction

  // called at every rising core_clk edge with the values the design samples there
  function automatic void sample(bit tick, bit halt, bit reset_n, real now);
    bit apply;
    if (!reset_n) begin
      bit changed;
      changed = 1'b0;
      for (int x = 0; x < MAX_DOMAINS; x++) begin
        if (vu[x] % 1024 != 0 || accumulator[x] != 0 || ratio_n[x] != 0 || ratio_m[x] != 1) begin
          changed = 1'b1;
        end
      end
      if (changed || tick_stage1) begin
        model_reset_state(now);
      end
      return;
    end
    // V and A take their new values one edge after the edge that samples the tick
    apply = tick_stage1;
    tick_stage1 = tick && !halt;
    if (apply) begin
      applied_ticks++;
      for (int x = 0; x < MAX_DOMAINS; x++) begin
        int sum;
        sum = accumulator[x] + ratio_n[x];
        if (sum >= ratio_m[x]) begin
          accumulator[x] = sum - ratio_m[x];
          vu[x]++;
        end else begin
          accumulator[x] = sum;
        end
        history_time[x].push_back(now);
        history_v[x].push_back(vu[x]);
        history_a[x].push_back(accumulator[x]);
      end
    end
  endfunction

  function automatic void set_ratio(int x, int n, int m, real now);
    ratio_n[x] = n;
    ratio_m[x] = m;
    accumulator[x] = 0;
    history_time[x].push_back(now);
    history_v[x].push_back(vu[x]);
    history_a[x].push_back(0);
  endfunction

  function automatic bit ticks_in_flight();
    return tick_stage1;
  endfunction

  function automatic longint v_at(int x, real t);
    for (int i = history_time[x].size() - 1; i >= 0; i--) begin
      if (history_time[x][i] <= t) begin
        return history_v[x][i];
      end
    end
    return history_v[x][0];
  endfunction

  function automatic real time_of_v(int x, longint value);
    for (int i = 0; i < history_time[x].size(); i++) begin
      if (history_v[x][i] >= value) begin
        return history_time[x][i];
      end
    end
    return -1.0;
  endfunction

  function automatic longint v_now(int x);
    return vu[x];
  endfunction

  // a VTIME read is right when it equals the state after one core edge inside the transfer
  function automatic bit vtime_seen(int x, bit [31:0] value, real t_start, real t_end);
    for (int i = history_time[x].size() - 1; i >= 0; i--) begin
      if (history_v[x][i] % 1024 == longint'(value[9:0]) && history_a[x][i] == int'(value[31:16])
          && value[15:10] == 0) begin
        if (history_time[x][i] <= t_end && (i == history_time[x].size() - 1 || history_time[x][i+1] >= t_start)) begin
          return 1'b1;
        end
      end
      if (history_time[x][i] < t_start) begin
        break;
      end
    end
    return 1'b0;
  endfunction

  // flits

  function automatic bit [26:0] payload_pattern(int id);
    bit [31:0] h;
    h = id * 32'h9E37_79B1;
    h ^= h >> 15;
    h *= 32'h85EB_CA6B;
    h ^= h >> 13;
    return h[26:0];
  endfunction

  function automatic int new_flit(int src, int dst, int domain, bit stamp_absolute, int stamp_value);
    flit_record_t record;
    record.src = src;
    record.dst = dst;
    record.domain = domain;
    record.stamp_absolute = stamp_absolute;
    record.stamp_value = stamp_value;
    record.flit = '0;
    record.stamp_u = 0;
    record.v_release = 0;
    record.not_before = 0.0;
    record.t_planned = -1.0;
    record.t_first = -1.0;
    record.t_last = -1.0;
    record.t_out = -1.0;
    record.state = FLIT_QUEUED;
    record.epoch = epoch;
    record.strict = strict_default;
    record.order_exempt = 1'b0;
    record.window_exempt = 1'b0;
    record.active_low = 1'b0;
    record.no_lead = 1'b0;
    record.force_drop = 1'b0;
    record.tag = flits.size();
    record.trace_phase = trace_phase;
    flits.push_back(record);
    return flits.size() - 1;
  endfunction

  function automatic int order_key(int src, int dst, int domain);
    return (src * PORTS + dst) * MAX_DOMAINS + domain;
  endfunction

  // the stamp is taken from the FPGA's copy of virtual time in the link cycle of the flit's first UI
  function automatic bit [63:0] launch(int id, real t_first, real t_last);
    flit_record_t record;
    bit [9:0] stamp;
    longint distance;
    record = flits[id];
    if (record.stamp_absolute) begin
      stamp = record.stamp_value[9:0];
    end else begin
      stamp = 10'(vu[record.domain % MAX_DOMAINS] + record.stamp_value);
    end
    distance = (vu[record.domain % MAX_DOMAINS] - longint'(stamp)) % 1024;
    if (distance < 0) begin
      distance += 1024;
    end
    if (distance <= 513) begin
      record.stamp_u = vu[record.domain % MAX_DOMAINS] - distance;
    end else begin
      record.stamp_u = vu[record.domain % MAX_DOMAINS] - distance + 1024;
    end
    record.flit = {2'(record.dst), 5'(record.domain), stamp, 20'(id), payload_pattern(id)};
    record.t_first = t_first;
    record.t_last = t_last;
    record.epoch = epoch;
    if (core_reset_window[record.src]) begin
      record.state = FLIT_VOIDED;
    end else if (rx_drop_expected[record.src] || record.force_drop || record.domain >= num_domains) begin
      record.state = FLIT_DROP_EXPECTED;
    end else begin
      record.state = FLIT_SENT;
      pending_ids[record.dst].push_back(id);
      if (!record.order_exempt) begin
        source_order[order_key(record.src, record.dst, record.domain)].push_back(id);
      end
    end
    flits[id] = record;
    return record.flit;
  endfunction

  function automatic void check_source_order(int id);
    int key;
    key = order_key(flits[id].src, flits[id].dst, flits[id].domain);
    while (source_order[key].size() > 0 && source_order[key][0] != id && flits[source_order[key][0]].state != FLIT_SENT) begin
      void'(source_order[key].pop_front());
    end
    if (source_order[key].size() == 0 || source_order[key][0] != id) begin
      int front;
      front = (source_order[key].size() > 0) ? source_order[key][0] : -1;
      fail($sformatf("per-source order: flit %0d (src %0d dst %0d domain %0d stamp %0d) left before flit %0d (stamp %0d)",
                     id, flits[id].src, flits[id].dst, flits[id].domain, flits[id].stamp_u % 1024, front,
                     (front >= 0) ? flits[front].stamp_u % 1024 : -1));
      return;
    end
    void'(source_order[key].pop_front());
  endfunction

  function automatic void flit_received(int port, bit [63:0] flit, real t_out);
    int id;
    int x;
    flit_record_t record;
    longint v_late;
    longint v_early;
    id = int'(flit[46:27]);
    received_total++;
    tx_history[port].push_back(t_out);
    // the index spans both halves, so a flit with a wrong lower half is found by its upper half
    if (id >= flits.size() || flit != flits[id].flit) begin
      for (int low = 0; low < 32; low++) begin
        int sent;
        sent = {id[19:5], 5'(low)};
        if (sent < flits.size() && flits[sent].state != FLIT_QUEUED && flits[sent].flit[63:32] == flit[63:32]) begin
          fail($sformatf("TX port %0d: flit %0d arrived with lower half %08h instead of %08h",
                         port, sent, flit[31:0], flits[sent].flit[31:0]));
          return;
        end
      end
    end
    if (id >= flits.size()) begin
      fail($sformatf("TX port %0d: unknown flit %016h", port, flit));
      return;
    end
    record = flits[id];
    if (flit != record.flit || record.state == FLIT_QUEUED) begin
      fail($sformatf("TX port %0d: flit %016h does not match flit %0d sent as %016h (state %0d)",
                     port, flit, id, record.flit, record.state));
      return;
    end
    if (port != record.dst) begin
      fail($sformatf("flit %0d for port %0d left on port %0d", id, record.dst, port));
    end
    if (record.state == FLIT_RECEIVED) begin
      fail($sformatf("flit %0d delivered twice (first at %0.3f ns)", id, record.t_out));
      return;
    end
    if (record.state == FLIT_DROP_EXPECTED) begin
      fail($sformatf("flit %0d from port %0d should have been dropped (domain %0d) but left on port %0d",
                     id, record.src, record.domain, port));
      return;
    end
    if (record.state == FLIT_VOIDED) begin
      if (record.epoch != epoch && fpga_link_up[port] && fpga_restart_time[port] > core_reset_time
          && t_out > fpga_restart_time[port]) begin
        fail($sformatf("flit %0d from before a core reset left port %0d after the link restarted", id, port));
      end
      flits[id].state = FLIT_RECEIVED;
      flits[id].t_out = t_out;
      return;
    end

    flits[id].state = FLIT_RECEIVED;
    flits[id].t_out = t_out;
    x = record.domain;
    drop_pending(port, id);
    next_gap_busy[port] = work_waiting(port, t_out - latency_min + 2.0);
    v_late = v_at(x, t_out - latency_min);
    v_early = v_at(x, t_out - latency_max - queue_tolerance);
    flits[id].v_release = v_late;

    if (!record.window_exempt) begin
      if (v_late - record.stamp_u < 2) begin
        fail($sformatf("flit %0d (domain %0d stamp %0d) released early: V was %0d at %0.3f ns, eligible from %0d",
                       id, x, record.stamp_u % 1024, v_late % 1024, t_out - latency_min, (record.stamp_u + 2) % 1024));
      end
      if (v_early - record.stamp_u > 513) begin
        fail($sformatf("flit %0d (domain %0d stamp %0d) released outside its window: V was %0d",
                       id, x, record.stamp_u % 1024, v_early % 1024));
      end
      // once eligible and stored, a flit may wait only while its destination releases others
      if (record.strict) begin
        real t_ready;
        real t_first_slot;
        int slots;
        int busy;
        t_ready = time_of_v(x, record.stamp_u + 2);
        if (t_ready < record.t_last + 18.0) begin
          t_ready = record.t_last + 18.0;
        end
        t_first_slot = t_ready + latency_max + 1.0;
        if (t_out > t_first_slot + 2.0) begin
          slots = int'($floor((t_out - t_first_slot) / 2.0));
          busy = 0;
          for (int i = tx_history[port].size() - 1; i >= 0 && tx_history[port][i] > t_first_slot; i--) begin
            busy++;
          end
          if (slots - busy > 1) begin
            fail($sformatf("flit %0d (src %0d dst %0d domain %0d stamp %0d) released late: eligible and stored from %0.1f ns (V %0d), at the TX pins %0.1f ns with %0d idle link cycles at port %0d in between (V then %0d)",
                           id, record.src, record.dst, x, record.stamp_u % 1024, t_ready, v_at(x, t_ready) % 1024, t_out,
                           slots - busy, port, v_early % 1024));
          end
        end
      end
    end

    if (!record.order_exempt) begin
      if (last_stamp_valid[port][x] && record.stamp_u < last_stamp[port][x]) begin
        fail($sformatf("domain order at port %0d: flit %0d stamped %0d left after a flit stamped %0d of domain %0d",
                       port, id, record.stamp_u % 1024, last_stamp[port][x] % 1024, x));
      end
      if (!last_stamp_valid[port][x] || record.stamp_u > last_stamp[port][x]) begin
        last_stamp[port][x] = record.stamp_u;
      end
      last_stamp_valid[port][x] = 1'b1;
      check_source_order(id);
    end

    if (record_release) begin
      released_ids[port].push_back(id);
    end

    if (record.trace_phase > 0) begin
      trace_tag[record.trace_phase][port].push_back(record.tag);
      trace_distance[record.trace_phase][port].push_back(int'(v_late - record.stamp_u));
    end
  endfunction

  // lower half of a launched flit with this upper half, preferring the one equal to seen; 0 if none has it
  function automatic bit lower_half(bit [31:0] high, bit [31:0] seen, output bit [31:0] low);
    bit found;
    found = 1'b0;
    low = '0;
    for (int i = 0; i < 32; i++) begin
      int id;
      id = {high[14:0], 5'(i)};
      if (id < flits.size() && flits[id].state != FLIT_QUEUED && flits[id].flit[63:32] == high) begin
        if (!found || flits[id].flit[31:0] == seen) begin
          low = flits[id].flit[31:0];
        end
        found = 1'b1;
      end
    end
    return found;
  endfunction

  function automatic void drop_pending(int dst, int id);
    for (int i = 0; i < pending_ids[dst].size(); i++) begin
      if (pending_ids[dst][i] == id) begin
        pending_ids[dst].delete(i);
        return;
      end
    end
  endfunction

  // a flit stored long enough to be written, and eligible at the given time
  function automatic bit work_waiting(int dst, real t);
    foreach (pending_ids[dst][i]) begin
      int j;
      longint distance;
      j = pending_ids[dst][i];
      distance = v_at(flits[j].domain, t) - flits[j].stamp_u;
      if (flits[j].state == FLIT_SENT && flits[j].t_last + 18.0 <= t && distance >= 2 && distance <= 513) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a reset may discard what is in flight: such flits may be lost, never duplicated
  function automatic void void_in_flight(bit [PORTS-1:0] sources);
    for (int id = 0; id < flits.size(); id++) begin
      if (flits[id].state == FLIT_SENT && sources[flits[id].src]) begin
        flits[id].state = FLIT_VOIDED;
      end
    end
  endfunction

  function automatic void core_reset_asserted();
    void_in_flight('1);
    epoch++;
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int d = 0; d < PORTS; d++) begin
      foreach (pending_ids[d][i]) begin
        if (flits[pending_ids[d][i]].state == FLIT_SENT) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // a flit that is eligible now and not yet at its TX pins
  function automatic int eligible_outstanding(real now);
    int count;
    count = 0;
    for (int d = 0; d < PORTS; d++) begin
      foreach (pending_ids[d][i]) begin
        int id;
        longint distance;
        id = pending_ids[d][i];
        distance = v_at(flits[id].domain, now) - flits[id].stamp_u;
        if (flits[id].state == FLIT_SENT && distance >= 2 && distance <= 513) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic void report_outstanding(int limit);
    int shown;
    shown = 0;
    for (int id = 0; id < flits.size() && shown < limit; id++) begin
      if (flits[id].state == FLIT_SENT) begin
        fail($sformatf("flit %0d lost: src %0d dst %0d domain %0d stamp %0d, last UI at %0.3f ns, V now %0d",
                       id, flits[id].src, flits[id].dst, flits[id].domain, flits[id].stamp_u % 1024,
                       flits[id].t_last, vu[flits[id].domain] % 1024));
        shown++;
      end
    end
  endfunction

endpackage
