`timescale 1ns/1ps

package link_bridge_bench;

  import link_bridge_tb_pkg::*;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_LINK_CTRL = 12'h004;
  localparam bit [11:0] ADDR_LINK_STATUS = 12'h008;
  localparam bit [11:0] ADDR_FLIT_ERROR = 12'h00C;
  localparam bit [11:0] ADDR_RUN_STATUS = 12'h080;

  function automatic bit [11:0] addr_port_status(int p);
    return 12'h010 + 12'(4 * p);
  endfunction

  function automatic bit [11:0] addr_lane_offset(int p, int w);
    return 12'h020 + 12'(16 * p + 4 * w);
  endfunction

  function automatic bit [11:0] addr_buffer_used(int d);
    return 12'h090 + 12'(4 * d);
  endfunction

  function automatic bit [11:0] addr_ratio(int x);
    return 12'h100 + 12'(4 * x);
  endfunction

  function automatic bit [11:0] addr_vtime(int x);
    return 12'h200 + 12'(4 * x);
  endfunction

  // the software, the run controller and the traffic generator of every run
  class sequences;

    virtual link_bridge_tb_if vif;

    function new(virtual link_bridge_tb_if bench_if);
      vif = bench_if;
    endfunction

    task automatic cycles(int count);
      repeat (count) @(posedge vif.core_clk);
    endtask

    task automatic set_halt(bit halt);
      @(posedge vif.core_clk);
      vif.run_halt <= halt;
      @(posedge vif.core_clk);
      @(posedge vif.core_clk);
      @(posedge vif.core_clk);
    endtask

    task automatic manual_ticks();
      @(posedge vif.core_clk);
      tick_period = 0;
      vif.run_tick <= 1'b0;
      @(posedge vif.core_clk);
    endtask

    task automatic auto_ticks(int period);
      @(posedge vif.core_clk);
      tick_count = 0;
      tick_period = period;
    endtask

    // one tick in the first cycle with run_halt at 0, then halted again; returns the sampling edge
    task automatic single_step(output real sample_time);
      @(posedge vif.core_clk);
      vif.run_tick <= 1'b1;
      vif.run_halt <= 1'b0;
      @(posedge vif.core_clk);
      sample_time = $realtime;
      vif.run_tick <= 1'b0;
      vif.run_halt <= 1'b1;
    endtask

    // a tick sampled at the given edge; V changes at the next edge
    task automatic tick_at(real sample_edge);
      while ($realtime + core_period < sample_edge - 0.01) begin
        @(posedge vif.core_clk);
      end
      vif.run_tick <= 1'b1;
      @(posedge vif.core_clk);
      if ($realtime < sample_edge - 0.01 || $realtime > sample_edge + 0.01) begin
        fail($sformatf("tick placed at %0.3f ns instead of %0.3f ns", $realtime, sample_edge));
      end
      vif.run_tick <= 1'b0;
    endtask

    // AHB-Lite master

    real ahb_start = 0.0;
    real ahb_end = 0.0;
    int ahb_data_cycles = 0;

    task automatic ahb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data, input bit [2:0] size,
                                input bit start_now, output bit [31:0] read_data, output bit error);
      int waits;
      bit error_first;
      if (!start_now) begin
        @(posedge vif.hclk);
      end
      vif.hsel <= 1'b1;
      vif.haddr <= address;
      vif.htrans <= 2'b10;
      vif.hwrite <= write;
      vif.hsize <= size;
      @(posedge vif.hclk);
      ahb_start = $realtime;
      waits = 0;
      while (!vif.hreadyout && vif.hresetn) begin
        @(posedge vif.hclk);
        waits++;
        if (waits > 100) begin
          fail("AHB address phase never accepted");
          break;
        end
      end
      vif.hsel <= 1'b0;
      vif.htrans <= 2'b00;
      vif.hwrite <= 1'b0;
      vif.hwdata <= data;
      error_first = 1'b0;
      waits = 0;
      ahb_data_cycles = 0;
      forever begin
        @(posedge vif.hclk);
        if (!vif.hresetn) begin
          read_data = '0;
          error = 1'b0;
          ahb_end = $realtime;
          return;
        end
        ahb_data_cycles++;
        if (vif.hreadyout) begin
          break;
        end
        error_first = vif.hresp;
        waits++;
        if (waits > 200) begin
          fail($sformatf("AHB transfer to %03h never completed", address));
          break;
        end
      end
      read_data = vif.hrdata;
      error = vif.hresp;
      ahb_end = $realtime;
      if (error && !error_first) begin
        fail($sformatf("AHB ERROR to %03h without its first cycle (hresp 1 with hreadyout 0)", address));
      end
      if (!error && error_first) begin
        fail($sformatf("AHB transfer to %03h ended OKAY after hresp 1", address));
      end
    endtask

    bit [31:0] link_ctrl = '0;
    bit [3:0] flit_error_expected = '0;
    bit [3:0] port_error_expected [PORTS];
    bit [PORTS-1:0] locked_expected = '0;

    // software view of the register writes that the model must follow
    function automatic void after_write(bit [11:0] address, bit [31:0] data);
      if (address >= 12'h100 && address < 12'h100 + 12'(4 * release_model::num_domains)) begin
        int x;
        x = int'((address - 12'h100) >> 2);
        if (!vif.run_halt || release_model::ticks_in_flight()) begin
          note($sformatf("RATIO%0d written while running", x));
        end
        release_model::set_ratio(x, int'(data[15:0]), int'(data[31:16]), ahb_end);
      end
      if (address == ADDR_LINK_CTRL) begin
        for (int p = 0; p < PORTS; p++) begin
          if (data[p] && !link_ctrl[p]) begin
            port_error_expected[p] = '0;
            locked_expected[p] = 1'b0;
            rx_drop_expected[p] = 1'b1;
            release_model::void_in_flight(4'(1 << p));
          end
        end
        link_ctrl = data & 32'h0000_0F0F;
      end
      if (address == ADDR_FLIT_ERROR) begin
        flit_error_expected &= ~data[3:0];
      end
    endfunction

    task automatic reg_write(input bit [11:0] address, input bit [31:0] data);
      bit [31:0] unused;
      bit error;
      ahb_transfer(1'b1, address, data, 3'd2, 1'b0, unused, error);
      if (error) begin
        fail($sformatf("AHB write of %08h to %03h got ERROR", data, address));
      end else begin
        check_wait_states(address);
        after_write(address, data);
      end
    endtask

    task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
      bit error;
      ahb_transfer(1'b0, address, '0, 3'd2, 1'b0, data, error);
      if (error) begin
        fail($sformatf("AHB read of %03h got ERROR", address));
      end else begin
        check_wait_states(address);
      end
    endtask

    // a read whose data phase carries other write data, which the slave must ignore
    task automatic reg_read_with_data(input bit [11:0] address, input bit [31:0] bus_data, output bit [31:0] data);
      bit error;
      ahb_transfer(1'b0, address, bus_data, 3'd2, 1'b0, data, error);
      if (error) begin
        fail($sformatf("AHB read of %03h with %08h on hwdata got ERROR", address, bus_data));
      end else begin
        check_wait_states(address);
      end
    endtask

    function automatic void check_wait_states(bit [11:0] address);
      if (ahb_data_cycles - 1 < 5 || ahb_data_cycles - 1 > 8) begin
        fail($sformatf("AHB transfer to %03h had %0d wait states, outside 5 to 8", address, ahb_data_cycles - 1));
      end
    endfunction

    task automatic reg_check(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask, input string what);
      bit [31:0] value;
      reg_read(address, value);
      if ((value & mask) != (expected & mask)) begin
        fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, value, expected, mask));
      end
    endtask

    task automatic reg_expect_error(input bit write, input bit [11:0] address, input bit [31:0] data, input bit [2:0] size,
                                    input string what);
      bit [31:0] value;
      bit error;
      bit value_error;
      ahb_transfer(write, address, data, size, 1'b0, value, error);
      if (!error) begin
        fail($sformatf("%s: %s of %03h (size %0d) got OKAY, expected ERROR", what, write ? "write" : "read", address, size));
        return;
      end
      // a bad RATIO value is found in the data phase, every other error in the address phase
      value_error = write && size == 3'd2 && address[1:0] == 2'b00 && address >= 12'h100
                    && address < 12'h100 + 12'(4 * release_model::num_domains) && vif.core_rst_n;
      if (ahb_data_cycles != (value_error ? 3 : 2)) begin
        fail($sformatf("%s: ERROR of %03h completed after %0d data-phase cycles, expected %0d", what, address,
                       ahb_data_cycles, value_error ? 3 : 2));
      end
    endtask

    // traffic

    function automatic int send(int src, int dst, int domain, int offset);
      int id;
      id = release_model::new_flit(src, dst, domain, 1'b0, offset);
      send_queue[src].push_back(id);
      return id;
    endfunction

    function automatic int send_absolute(int src, int dst, int domain, int stamp);
      int id;
      id = release_model::new_flit(src, dst, domain, 1'b1, stamp);
      send_queue[src].push_back(id);
      return id;
    endfunction

    bit traffic_on = 1'b0;
    int tick_period = 0;
    int tick_count = 0;
    bit [PORTS-1:0] traffic_sources = '1;
    bit [PORTS-1:0] traffic_dests = '1;
    int traffic_domain_first = 0;
    int traffic_domain_count = 4;
    bit traffic_permutation = 1'b0;
    int traffic_depth = 2;
    int traffic_serial [PORTS];

    task automatic traffic_process();
      forever begin
        repeat (4) @(posedge vif.core_clk);
        if (traffic_on) begin
          for (int p = 0; p < PORTS; p++) begin
            if (traffic_sources[p]) begin
              while (send_queue[p].size() < traffic_depth) begin
                int dst;
                if (traffic_permutation) begin
                  dst = (p + traffic_serial[p]) % PORTS;
                  while (!traffic_dests[dst]) begin
                    traffic_serial[p]++;
                    dst = (p + traffic_serial[p]) % PORTS;
                  end
                end else begin
                  dst = random_below(PORTS);
                  while (!traffic_dests[dst]) begin
                    dst = random_below(PORTS);
                  end
                end
                traffic_serial[p]++;
                void'(send(p, dst, traffic_domain_first + random_below(traffic_domain_count), 0));
              end
            end
          end
        end
      end
    endtask

    // automatic ticks; runs that place ticks by hand set tick_period to 0
    task automatic tick_process();
      forever begin
        @(posedge vif.core_clk);
        if (tick_period > 0) begin
          if (tick_count + 1 >= tick_period) begin
            tick_count = 0;
            vif.run_tick <= 1'b1;
          end else begin
            tick_count++;
            vif.run_tick <= 1'b0;
          end
        end
      end
    endtask

    function automatic void set_pace(real pace);
      for (int p = 0; p < PORTS; p++) begin
        fpga_pace_ns[p] = pace;
      end
    endfunction

    task automatic wait_queues_empty(real timeout);
      real limit;
      bit empty;
      limit = $realtime + timeout;
      do begin
        @(posedge vif.core_clk);
        empty = 1'b1;
        for (int p = 0; p < PORTS; p++) begin
          if (send_queue[p].size() > 0 && fpga_enabled[p]) begin
            empty = 1'b0;
          end
        end
      end while (!empty && $realtime < limit);
      if (!empty) begin
        fail("FPGA send queues did not empty");
      end
    endtask

    // flits still waiting in an enabled FPGA count as not delivered
    function automatic int undelivered();
      int count;
      count = release_model::outstanding();
      for (int p = 0; p < PORTS; p++) begin
        if (fpga_enabled[p] || fpga_force_send[p]) begin
          count += send_queue[p].size();
        end
      end
      return count;
    endfunction

    task automatic wait_delivered(real timeout);
      real limit;
      limit = $realtime + timeout;
      while ($realtime < limit && undelivered() > 0) begin
        cycles(16);
      end
      if (undelivered() > 0) begin
        fail($sformatf("%0d flits not delivered after %0.0f ns", undelivered(), timeout));
        release_model::report_outstanding(8);
      end
    endtask

    task automatic wait_ids(int ids [$], real timeout);
      real limit;
      bit done;
      limit = $realtime + timeout;
      do begin
        @(posedge vif.core_clk);
        done = 1'b1;
        foreach (ids[i]) begin
          if (release_model::flits[ids[i]].state == release_model::FLIT_SENT
              || release_model::flits[ids[i]].state == release_model::FLIT_QUEUED) begin
            done = 1'b0;
          end
        end
      end while (!done && $realtime < limit);
      if (!done) begin
        foreach (ids[i]) begin
          if (release_model::flits[ids[i]].state == release_model::FLIT_SENT
              || release_model::flits[ids[i]].state == release_model::FLIT_QUEUED) begin
            fail($sformatf("flit %0d (src %0d dst %0d) not delivered within %0.0f ns",
                           ids[i], release_model::flits[ids[i]].src, release_model::flits[ids[i]].dst, timeout));
          end
        end
      end
    endtask

    task automatic wait_planned(int id, real timeout);
      real limit;
      limit = $realtime + timeout;
      while (release_model::flits[id].t_planned < 0.0 && $realtime < limit) begin
        #0.5;
      end
      if (release_model::flits[id].t_planned < 0.0) begin
        fail($sformatf("flit %0d was never launched", id));
      end
    endtask

    task automatic wait_credits(real timeout);
      real limit;
      bit full;
      limit = $realtime + timeout;
      do begin
        cycles(8);
        full = 1'b1;
        for (int p = 0; p < PORTS; p++) begin
          if (fpga_link_up[p] && vif.rx_rst_n[p] && fpga_credits[p] != CREDITS) begin
            full = 1'b0;
          end
        end
      end while (!full && $realtime < limit);
    endtask

    task automatic wait_links_up(real timeout);
      real limit;
      limit = $realtime + timeout;
      while ($realtime < limit && !(fpga_link_up[0] && fpga_link_up[1] && fpga_link_up[2] && fpga_link_up[3])) begin
        cycles(4);
      end
      if (!(fpga_link_up[0] && fpga_link_up[1] && fpga_link_up[2] && fpga_link_up[3])) begin
        fail("tx_clk did not start on every port");
      end
    endtask

    // resets

    // the pins follow the requests at the next falling core_clk edge; the release is requested at a
    // rising hclk edge, so a transfer started with it has its address phase in the first hclk cycle.
    // A delayed reset is requested at a rising core_clk edge and reaches the pin that long after the next
    // falling edge. The models learn of it only then, because flits still leave in between.
    real release_request_time = 0.0;

    task automatic core_reset(int length_cycles, real delay = 0.0);
      if (delay > 0.0) begin
        core_reset_delay = delay;
        vif.core_rst_n = 1'b0;
        #(core_period / 2.0 + delay);
      end else begin
        #0.37;
        vif.core_rst_n = 1'b0;
      end
      for (int p = 0; p < PORTS; p++) begin
        core_reset_window[p] = 1'b1;
        port_error_expected[p] = '0;
      end
      release_model::core_reset_asserted();
      link_ctrl = '0;
      flit_error_expected = '0;
      repeat (length_cycles + 1) @(posedge vif.core_clk);
      core_reset_delay = 0.0;
      @(posedge vif.hclk);
      vif.core_rst_n = 1'b1;
      release_request_time = $realtime;
    endtask

    task automatic rx_reset(int p, real length);
      #0.21;
      vif.rx_rst_n[p] = 1'b0;
      release_model::void_in_flight(4'(1 << p));
      fpga_enabled[p] = 1'b0;
      rx_drop_expected[p] = 1'b1;
      port_error_expected[p] = '0;
      locked_expected[p] = 1'b0;
      #(length);
      vif.rx_rst_n[p] = 1'b1;
    endtask

    // training

    task automatic check_offsets(int p);
      bit [65:0] expected;
      bit [31:0] word;
      for (int lane = 0; lane < LANES; lane++) begin
        expected[2*lane +: 2] = 2'(expected_offset(p, lane));
      end
      for (int w = 0; w < 3; w++) begin
        reg_read(addr_lane_offset(p, w), word);
        if (w < 2 && word != expected[32*w +: 32]) begin
          fail($sformatf("LANE_OFFSET%0d_%0d reads %08h, expected %08h", p, w, word, expected[32*w +: 32]));
        end
        if (w == 2 && word != {30'b0, expected[65:64]}) begin
          fail($sformatf("LANE_OFFSET%0d_2 reads %08h, expected %08h", p, word, {30'b0, expected[65:64]}));
        end
      end
    endtask

    task automatic wait_locked(bit [3:0] mask, real timeout, output bit locked);
      bit [31:0] status;
      real limit;
      limit = $realtime + timeout;
      do begin
        reg_read(ADDR_LINK_STATUS, status);
      end while ((status[3:0] & mask) != mask && $realtime < limit);
      locked = (status[3:0] & mask) == mask;
    endtask

    bit check_idle_lock = 1'b0;

    task automatic train_links(bit [3:0] rx_mask, bit [3:0] tx_mask);
      bit locked;
      bit [31:0] value;
      // an enabled port would take the pattern's markers as flits, and training without the
      // pattern flags inconsistent periods, so an enabled link is restarted with an RX reset first
      for (int p = 0; p < PORTS; p++) begin
        if (rx_mask[p]) begin
          fpga_enabled[p] = 1'b0;
        end
        if (tx_mask[p]) begin
          tx_pattern_allowed[p] = 1'b1;
        end
      end
      cycles(12);
      for (int p = 0; p < PORTS; p++) begin
        if (rx_mask[p] && locked_expected[p]) begin
          rx_reset(p, 20.0);
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (rx_mask[p]) begin
          fpga_pattern[p] = 1'b1;
        end
      end
      cycles(12);
      if ((link_ctrl[3:0] & rx_mask) != 0) begin
        reg_write(ADDR_LINK_CTRL, link_ctrl & ~32'(rx_mask));
      end
      reg_write(ADDR_LINK_CTRL, link_ctrl | 32'(rx_mask) | (32'(tx_mask) << 8));
      if (tx_mask != 0) begin
        cycles(40);
        for (int p = 0; p < PORTS; p++) begin
          if (tx_mask[p]) begin
            tx_marker_count[p] = 0;
            tx_pattern_expected[p] = 1'b1;
          end
        end
      end
      if (rx_mask != 0) begin
        wait_locked(rx_mask, 2000.0, locked);
        if (!locked) begin
          fail($sformatf("RX training of ports %04b did not lock", rx_mask));
        end
        for (int p = 0; p < PORTS; p++) begin
          if (rx_mask[p]) begin
            reg_check(addr_port_status(p), 32'h10, 32'h1F, $sformatf("PORT_STATUS%0d after lock", p));
            check_offsets(p);
          end
        end
      end
      if (tx_mask != 0) begin
        cycles(100);
        for (int p = 0; p < PORTS; p++) begin
          if (tx_mask[p]) begin
            tx_pattern_expected[p] = 1'b0;
            if (tx_marker_count[p] < 8) begin
              fail($sformatf("TX training port %0d: %0d markers seen", p, tx_marker_count[p]));
            end
          end
        end
      end
      // training ends at least 8 link cycles after the last marker
      for (int p = 0; p < PORTS; p++) begin
        if (rx_mask[p]) begin
          fpga_pattern[p] = 1'b0;
        end
      end
      cycles(20);
      if (check_idle_lock) begin
        cycles(40);
        for (int p = 0; p < PORTS; p++) begin
          if (rx_mask[p]) begin
            reg_check(addr_port_status(p), 32'h10, 32'h1F, $sformatf("PORT_STATUS%0d with idle lanes before training ends", p));
          end
        end
      end
      reg_write(ADDR_LINK_CTRL, link_ctrl & ~(32'(rx_mask) | (32'(tx_mask) << 8)));
      for (int p = 0; p < PORTS; p++) begin
        if (rx_mask[p]) begin
          rx_drop_expected[p] = 1'b0;
          fpga_enabled[p] = 1'b1;
          locked_expected[p] = 1'b1;
        end
      end
      cycles(60);
      for (int p = 0; p < PORTS; p++) begin
        if (tx_mask[p]) begin
          tx_pattern_allowed[p] = 1'b0;
        end
      end
    endtask

    // bring-up

    task automatic set_ratios(int first, int count, int n, int m);
      bit was_halted;
      was_halted = vif.run_halt;
      if (!was_halted) begin
        set_halt(1'b1);
      end
      for (int x = first; x < first + count && x < release_model::num_domains; x++) begin
        reg_write(addr_ratio(x), {16'(m), 16'(n)});
      end
      if (!was_halted) begin
        set_halt(1'b0);
      end
    endtask

    task automatic power_up();
      bit [31:0] id;
      vif.rx_rst_n = '0;
      vif.core_rst_n = 1'b0;
      vif.hresetn = 1'b0;
      core_reset_window = '{1'b1, 1'b1, 1'b1, 1'b1};
      #40.3;
      vif.hresetn = 1'b1;
      vif.rx_rst_n = '1;
      #3.1;
      vif.core_rst_n = 1'b1;
      wait_links_up(600.0);
      reg_read(ADDR_ID, id);
      if (id[31:16] != 16'h4C42 || id[15:8] != 8'h01 || id[7:0] < 8 || id[7:0] > 24) begin
        fail($sformatf("ID reads %08h", id));
      end
      release_model::num_domains = int'(id[7:0]);
    endtask

    task automatic bring_up(bit [3:0] tx_mask);
      power_up();
      train_links(4'hF, tx_mask);
    endtask

    // pick to TX pins on an idle destination, for each destination and tx_clk phase at the pick
    real calibrated [PORTS][2];

    task automatic calibrate_latency();
      int ids [$];
      real sample_edge;
      real t_v;
      real smallest;
      real largest;
      int phase [PORTS];
      for (int d = 0; d < PORTS; d++) begin
        calibrated[d][0] = -1.0;
        calibrated[d][1] = -1.0;
      end
      manual_ticks();
      set_halt(1'b1);
      for (int round = 0; round < 4; round++) begin
        ids.delete();
        for (int p = 0; p < PORTS; p++) begin
          int id;
          id = send(p, (p + 1 + round) % PORTS, 0, -1);
          release_model::flits[id].window_exempt = 1'b1;
          release_model::flits[id].strict = 1'b0;
          ids.push_back(id);
        end
        cycles(80);
        while (vif.tx_clk[0] != round[0]) begin
          @(posedge vif.core_clk);
        end
        single_step(sample_edge);
        t_v = sample_edge + 2.0 * core_period;
        while ($realtime < t_v - 0.01) begin
          @(posedge vif.core_clk);
        end
        for (int d = 0; d < PORTS; d++) begin
          phase[d] = int'(vif.tx_clk[d]);
        end
        wait_ids(ids, 200.0);
        foreach (ids[i]) begin
          int d;
          d = release_model::flits[ids[i]].dst;
          if (release_model::flits[ids[i]].t_out > 0.0) begin
            calibrated[d][phase[d]] = release_model::flits[ids[i]].t_out - t_v;
          end
        end
      end
      smallest = 1.0e9;
      largest = 0.0;
      for (int d = 0; d < PORTS; d++) begin
        for (int ph = 0; ph < 2; ph++) begin
          if (calibrated[d][ph] >= 0.0) begin
            smallest = (calibrated[d][ph] < smallest) ? calibrated[d][ph] : smallest;
            largest = (calibrated[d][ph] > largest) ? calibrated[d][ph] : largest;
          end
        end
      end
      if (largest <= 0.0) begin
        fail("release latency could not be calibrated");
      end else begin
        release_model::latency_min = smallest - 0.5;
        release_model::latency_max = largest + 0.5;
        note($sformatf("pick to TX pins on an idle destination: %0.1f to %0.1f ns", smallest, largest));
      end
    endtask

    task automatic standard_start(int domains);
      bring_up(4'h0);
      set_halt(1'b1);
      set_ratios(0, domains, 1, 1);
      calibrate_latency();
      set_halt(1'b0);
      auto_ticks(18);
    endtask

    // end of every run: everything delivered, no leak, credits full, flags as expected

    task automatic finish_run();
      bit [31:0] value;
      traffic_on = 1'b0;
      wait_queues_empty(20000.0);
      if (tick_period == 0) begin
        auto_ticks(18);
      end
      set_halt(1'b0);
      wait_delivered(10000.0);
      wait_credits(2000.0);
      for (int p = 0; p < PORTS; p++) begin
        if (fpga_credits[p] != CREDITS && fpga_link_up[p]) begin
          fail($sformatf("port %0d ends with %0d credits", p, fpga_credits[p]));
        end
      end
      for (int d = 0; d < PORTS; d++) begin
        reg_check(addr_buffer_used(d), 32'h0, 32'hFFFF_FFFF, $sformatf("BUFFER_USED%0d at the end", d));
      end
      for (int p = 0; p < PORTS; p++) begin
        reg_check(addr_port_status(p), {27'b0, locked_expected[p], port_error_expected[p]}, 32'hFFFF_FFFF,
                  $sformatf("PORT_STATUS%0d at the end", p));
      end
      reg_check(ADDR_FLIT_ERROR, {28'b0, flit_error_expected}, 32'hFFFF_FFFF, "FLIT_ERROR at the end");
      $display("FIGURE cycles %0d", core_cycles);
      $display("summary %s: %0d flits created, %0d delivered, %0d checks failed",
               run_name, release_model::flits.size(), release_model::received_total, check_failures);
      finishing = 1'b1;
      if (check_failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d checks failed", check_failures);
      end
      $finish;
    endtask

    // tasks shared by the runs

    function automatic real floor_edge(real t);
      return $floor((t - core_period / 2.0) / core_period) * core_period + core_period / 2.0;
    endfunction

    function automatic real last_ui(int id);
      int p;
      p = release_model::flits[id].src;
      return release_model::flits[id].t_planned + rx_period_ns[p] / 2.0 * (1 + max_skew(p));
    endfunction

    task automatic wait_until(real t);
      while ($realtime < t - 0.01) begin
        @(posedge vif.core_clk);
      end
    endtask

    task automatic double_step();
      @(posedge vif.core_clk);
      vif.run_tick <= 1'b1;
      vif.run_halt <= 1'b0;
      @(posedge vif.core_clk);
      @(posedge vif.core_clk);
      vif.run_tick <= 1'b0;
      vif.run_halt <= 1'b1;
    endtask

    task automatic send_burst(int src, int dst, int domain, int count, output int ids [$]);
      for (int k = 0; k < count; k++) begin
        ids.push_back(send(src, dst, domain, 0));
      end
    endtask

    task automatic check_intervals(int port, int expected_count, string what);
      int count;
      real worst;
      count = tx_times[port].size();
      worst = 0.0;
      if (count != expected_count) begin
        fail($sformatf("%s: %0d flits left port %0d, expected %0d", what, count, port, expected_count));
      end
      for (int i = 1; i < count; i++) begin
        real gap;
        gap = tx_times[port][i] - tx_times[port][i-1];
        if (gap > worst) begin
          worst = gap;
        end
        if (gap > 2.0 * core_period + 0.01) begin
          fail($sformatf("%s: %0.1f core cycles between flits %0d and %0d at port %0d", what, gap / core_period, i - 1, i, port));
        end
      end
      note($sformatf("%s: %0d flits, longest gap %0.1f core cycles", what, count, worst / core_period));
    endtask

    task automatic check_vtimes(int count, string what);
      bit [31:0] value;
      for (int x = 0; x < count && x < release_model::num_domains; x++) begin
        reg_read(addr_vtime(x), value);
        if (value[9:0] != 10'(release_model::vu[x]) || value[31:16] != 16'(release_model::accumulator[x]) || value[15:10] != 0) begin
          fail($sformatf("%s: VTIME%0d reads V %0d A %0d, model V %0d A %0d", what, x, value[9:0], value[31:16],
                         release_model::vu[x] % 1024, release_model::accumulator[x]));
        end
      end
    endtask

    task automatic expect_buffers_empty(string what);
      for (int d = 0; d < PORTS; d++) begin
        reg_check(addr_buffer_used(d), 32'h0, 32'hFFFF_FFFF, $sformatf("%s: BUFFER_USED%0d", what, d));
      end
    endtask

    // the buffers are checked by the caller, since traffic may fill them once the links restart
    task automatic check_after_core_reset(int domains);
      reg_check(ADDR_LINK_CTRL, 32'h0, 32'hFFFF_FFFF, "LINK_CTRL after core reset");
      reg_check(ADDR_FLIT_ERROR, 32'h0, 32'hFFFF_FFFF, "FLIT_ERROR after core reset");
      reg_check(ADDR_LINK_STATUS, {28'b0, locked_expected}, 32'hFFFF_FFFF, "LINK_STATUS after core reset (training kept)");
      for (int p = 0; p < PORTS; p++) begin
        reg_check(addr_port_status(p), {27'b0, locked_expected[p], 4'b0}, 32'hFFFF_FFFF,
                  $sformatf("PORT_STATUS%0d after core reset", p));
      end
      for (int x = 0; x < domains; x++) begin
        reg_check(addr_ratio(x), 32'h0001_0000, 32'hFFFF_FFFF, $sformatf("RATIO%0d after core reset", x));
        reg_check(addr_vtime(x), 32'h0, 32'hFFFF_FFFF, $sformatf("VTIME%0d after core reset", x));
      end
    endtask

    // an access in the first hclk cycle after a reset ends; returns the response
    task automatic first_cycle_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                                      output bit [31:0] read_data, output bit error);
      ahb_transfer(write, address, data, 3'd2, 1'b1, read_data, error);
    endtask

    task automatic expect_quiet(real duration, string what);
      int flits_before [PORTS];
      for (int p = 0; p < PORTS; p++) begin
        flits_before[p] = tx_flit_total[p];
      end
      cycles(int'(duration / core_period));
      for (int p = 0; p < PORTS; p++) begin
        if (tx_flit_total[p] != flits_before[p]) begin
          fail($sformatf("%s: %0d flits left port %0d", what, tx_flit_total[p] - flits_before[p], p));
        end
        if (fpga_link_up[p] && fpga_credits[p] != CREDITS) begin
          fail($sformatf("%s: port %0d holds %0d credits", what, p, fpga_credits[p]));
        end
      end
    endtask

    // each lane alone carries the pattern, four ports at a time: every period breaks rule 1 and holds a
    // marker, so each lane by itself must set the flag. The ports stay in training with the pattern on.
    task automatic training_single_lanes();
      for (int p = 0; p < PORTS; p++) begin
        fpga_enabled[p] = 1'b0;
        fpga_pattern[p] = 1'b1;
      end
      for (int round = 0; 4 * round < LANES; round++) begin
        bit [3:0] ports;
        ports = '0;
        for (int p = 0; p < PORTS; p++) begin
          if (4 * round + p < LANES) begin
            lane_stuck[p] = ~(33'b1 << (4 * round + p));
            ports[p] = 1'b1;
          end
        end
        cycles(12);
        if ((link_ctrl[3:0] & ports) != 0) begin
          reg_write(ADDR_LINK_CTRL, link_ctrl & ~32'(ports));
        end
        reg_write(ADDR_LINK_CTRL, link_ctrl | 32'(ports));
        cycles(100);
        for (int p = 0; p < PORTS; p++) begin
          if (ports[p]) begin
            reg_check(addr_port_status(p), 32'h01, 32'h1F, $sformatf("PORT_STATUS%0d with lane %0d alone carrying the pattern",
                                                                    p, 4 * round + p));
          end
        end
      end
    endtask

    // training entered with idle lanes flags nothing. The pattern then begins with each port's earliest lane
    // one period late: its first period breaks rule 1, but the period before held no marker, so the port
    // locks without a flag. Each trial starts the pattern at another time in the transfer that enters
    // training, after leaving training unlocked so that markers ahead of it are dropped, not taken as flits.
    task automatic training_from_idle_lanes();
      bit locked;
      int earliest [PORTS];
      for (int p = 0; p < PORTS; p++) begin
        earliest[p] = 0;
        for (int lane = 1; lane < LANES; lane++) begin
          if (lane_skew[p][lane] < lane_skew[p][earliest[p]]) begin
            earliest[p] = lane;
          end
        end
        fpga_enabled[p] = 1'b0;
      end
      for (int trial = 0; trial < 8; trial++) begin
        reg_write(ADDR_LINK_CTRL, link_ctrl & ~32'hF);
        for (int p = 0; p < PORTS; p++) begin
          fpga_pattern[p] = 1'b0;
          lane_stuck[p] = '0;
          pattern_late[p] = 33'b1 << earliest[p];
        end
        if (trial == 0) begin
          cycles(20);
          reg_write(ADDR_LINK_CTRL, link_ctrl | 32'hF);
          cycles(100);
          for (int p = 0; p < PORTS; p++) begin
            reg_check(addr_port_status(p), 32'h00, 32'h1F, $sformatf("PORT_STATUS%0d in training with idle lanes", p));
            fpga_pattern[p] = 1'b1;
          end
        end else begin
          fork
            reg_write(ADDR_LINK_CTRL, link_ctrl | 32'hF);
            begin
              #(16.0 + 2.0 * trial);
              for (int p = 0; p < PORTS; p++) begin
                fpga_pattern[p] = 1'b1;
              end
            end
          join
        end
        wait_locked(4'hF, 2000.0, locked);
        if (!locked) begin
          fail($sformatf("trial %0d: RX training did not lock with a pattern that began after training was entered", trial));
        end
        for (int p = 0; p < PORTS; p++) begin
          reg_check(addr_port_status(p), 32'h10, 32'h1F,
                    $sformatf("trial %0d: PORT_STATUS%0d with a pattern that began after training was entered", trial, p));
          fpga_pattern[p] = 1'b0;
          pattern_late[p] = '0;
        end
        cycles(20);
        reg_write(ADDR_LINK_CTRL, link_ctrl & ~32'hF);
        if (trial < 7) begin
          reg_write(ADDR_LINK_CTRL, link_ctrl | 32'hF);
          for (int p = 0; p < PORTS; p++) begin
            lane_stuck[p] = 33'b1 << earliest[p];
            fpga_pattern[p] = 1'b1;
          end
          cycles(12);
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        rx_drop_expected[p] = 1'b0;
        fpga_enabled[p] = 1'b1;
        locked_expected[p] = 1'b1;
        check_offsets(p);
      end
    endtask

    // training, lane skews, training failures, training while halted, wake from idle

    task automatic run_training();
      int ids [$];
      random_skews(0);
      lane_skew[0][5] = 2;
      lane_skew[0][6] = 0;
      lane_skew[0][32] = 1;
      uniform_skews(1, 0);
      uniform_skews(2, 2);
      random_skews(3);
      lane_skew[3][0] = 1;
      lane_skew[3][32] = 2;
      power_up();
      check_idle_lock = 1'b1;
      train_links(4'hF, 4'hF);
      check_idle_lock = 1'b0;
      set_halt(1'b1);
      set_ratios(0, 4, 1, 1);
      calibrate_latency();
      set_halt(1'b0);
      auto_ticks(18);

      set_pace(6.0);
      traffic_on = 1'b1;
      cycles(800);
      traffic_on = 1'b0;
      wait_delivered(3000.0);

      training_single_lanes();
      training_from_idle_lanes();

      // a lane three UI late and a stuck lane never lock
      lane_skew[0][7] = 3;
      lane_stuck[3][20] = 1'b1;
      fpga_enabled[0] = 1'b0;
      fpga_enabled[3] = 1'b0;
      cycles(12);
      rx_reset(0, 20.0);
      rx_reset(3, 20.0);
      fpga_pattern[0] = 1'b1;
      fpga_pattern[3] = 1'b1;
      cycles(12);
      reg_write(ADDR_LINK_CTRL, link_ctrl | 32'h9);
      cycles(500);
      reg_check(ADDR_LINK_STATUS, 32'h0, 32'h9, "LINK_STATUS with broken lanes");
      reg_check(addr_port_status(0), 32'h01, 32'h1F, "PORT_STATUS0 with a lane three UI late");
      reg_check(addr_port_status(3), 32'h01, 32'h1F, "PORT_STATUS3 with a stuck lane");
      for (int w = 0; w < 3; w++) begin
        reg_check(addr_lane_offset(0, w), 32'h0, 32'hFFFF_FFFF, "LANE_OFFSET0 while unlocked");
        reg_check(addr_lane_offset(3, w), 32'h0, 32'hFFFF_FFFF, "LANE_OFFSET3 while unlocked");
      end

      // a lane with a second marker in each period breaks rule 1, even with a reference phase for every marker;
      // lane 0 is the first lane that the rule's check meets
      lane_skew[0][7] = 1;
      lane_skew[0][4] = 0;
      lane_skew[0][0] = 0;
      pattern_extra[0][0] = 1'b1;
      reg_write(ADDR_LINK_CTRL, link_ctrl & ~32'h1);
      reg_write(ADDR_LINK_CTRL, link_ctrl | 32'h1);
      cycles(500);
      reg_check(ADDR_LINK_STATUS, 32'h0, 32'h1, "LINK_STATUS with a lane showing two markers per period");
      reg_check(addr_port_status(0), 32'h01, 32'h1F, "PORT_STATUS0 with a lane showing two markers per period");
      pattern_extra[0] = '0;

      // offsets that change every third period restart the lock count without a flag; lock follows the last change
      skew_toggle_lane[0] = 6;
      skew_toggle_periods = 3;
      skew_toggle_count[0] = 0;
      reg_write(ADDR_LINK_CTRL, link_ctrl & ~32'h1);
      reg_write(ADDR_LINK_CTRL, link_ctrl | 32'h1);
      cycles(1000);
      reg_check(ADDR_LINK_STATUS, 32'h0, 32'h1, "LINK_STATUS with the offset of lane 6 changing every third period");
      reg_check(addr_port_status(0), 32'h00, 32'h1F, "PORT_STATUS0 with the offset of lane 6 changing every third period");
      skew_toggle_lane[0] = -1;
      note($sformatf("lane 6 of port 0 changed its skew %0d times, last at %0.1f ns, now %0d UI", skew_toggle_count[0],
                     skew_toggle_time[0], lane_skew[0][6]));
      if (skew_toggle_count[0] < 20) begin
        fail($sformatf("lane 6 of port 0 changed its skew only %0d times", skew_toggle_count[0]));
      end
      begin
        bit locked;
        wait_locked(4'b0001, 2000.0, locked);
        if (!locked) begin
          fail("port 0 did not lock after its lane offsets stopped changing");
        end
      end
      reg_check(addr_port_status(0), 32'h10, 32'h1F, "PORT_STATUS0 after the lane offsets stopped changing");
      check_offsets(0);

      // the port is left enabled and idle, so the next training starts with an RX reset
      fpga_pattern[0] = 1'b0;
      cycles(20);
      reg_write(ADDR_LINK_CTRL, link_ctrl & ~32'h1);
      locked_expected[0] = 1'b1;
      lane_stuck[3] = '0;
      train_links(4'b1001, 4'b0000);

      // training while halted, with the gates shut
      set_halt(1'b1);
      cycles(300);
      random_skews(1);
      random_skews(2);
      train_links(4'b0110, 4'b0110);
      set_halt(1'b0);
      traffic_on = 1'b1;
      cycles(600);
      traffic_on = 1'b0;
      wait_delivered(3000.0);

      // wake from idle with frame lane offsets of 0, 1 and 2 UI
      lane_skew[0][32] = 0;
      lane_skew[1][32] = 1;
      lane_skew[2][32] = 2;
      lane_skew[3][32] = 1;
      lane_skew[1][3] = 0;
      lane_skew[2][3] = 0;
      train_links(4'hF, 4'h0);
      for (int burst = 0; burst < 10; burst++) begin
        ids.delete();
        for (int p = 0; p < PORTS; p++) begin
          for (int k = 0; k < 3; k++) begin
            ids.push_back(send(p, random_below(PORTS), random_below(4), 0));
          end
        end
        wait_ids(ids, 600.0);
        cycles(40 + random_below(60));
      end

      // a flit with link active low in its own link cycle, while the RX clock still runs
      ids.delete();
      ids.push_back(send(2, 0, 1, 0));
      ids.push_back(send(2, 1, 1, 0));
      ids.push_back(send(2, 3, 1, 0));
      release_model::flits[ids[2]].active_low = 1'b1;
      wait_ids(ids, 600.0);
      port_error_expected[2][3] = 1'b1;
      reg_check(addr_port_status(2), 32'h18, 32'h1F, "PORT_STATUS2 after a flit with link active low");

      // flits without the link active lead: 7 link cycles after the last frame activity the RX clock still
      // runs and the flit is taken, 12 link cycles after it has stopped and the flit is dropped without a credit
      begin
        int last_active;
        int running;
        int stopped;
        last_active = send(2, 0, 1, 0);
        wait_planned(last_active, 200.0);
        running = send(2, 1, 1, 0);
        release_model::flits[running].no_lead = 1'b1;
        release_model::flits[running].active_low = 1'b1;
        release_model::flits[running].not_before = release_model::flits[last_active].t_planned + 6.5 * rx_period_ns[2];
        wait_planned(running, 200.0);
        fpga_force_send[2] = 1'b1;
        stopped = release_model::new_flit(2, 3, 1, 1'b0, 0);
        send_queue[2].push_back(stopped);
        release_model::flits[stopped].no_lead = 1'b1;
        release_model::flits[stopped].active_low = 1'b1;
        release_model::flits[stopped].force_drop = 1'b1;
        release_model::flits[stopped].not_before = release_model::flits[running].t_planned + 11.5 * rx_period_ns[2];
        wait_planned(stopped, 200.0);
        fpga_force_send[2] = 1'b0;
        if (release_model::flits[running].t_planned - release_model::flits[last_active].t_planned > 7.01 * rx_period_ns[2]
            || release_model::flits[stopped].t_planned - release_model::flits[running].t_planned > 12.01 * rx_period_ns[2]) begin
          fail("flits without the link active lead left the FPGA later than 7 and 12 link cycles after the last frame activity");
        end
        ids.delete();
        ids.push_back(last_active);
        ids.push_back(running);
        wait_ids(ids, 600.0);
        cycles(100);
        reg_check(addr_port_status(2), 32'h18, 32'h1F, "PORT_STATUS2 after flits without the link active lead");
      end

      // RX training entered while flits arrive: dropped without a flag, then the link restarts
      fpga_pace_ns[3] = 0.0;
      for (int k = 0; k < 40; k++) begin
        void'(send(3, random_below(PORTS), random_below(4), 0));
      end
      cycles(30);
      reg_write(ADDR_LINK_CTRL, link_ctrl | 32'h8);
      fpga_enabled[3] = 1'b0;
      fpga_pattern[3] = 1'b1;
      release_model::void_in_flight(4'b1000);
      cycles(100);
      // periods before the pattern arrives may flag bit 0 and the pattern locks again; the dropped flits set no flag
      reg_check(addr_port_status(3), 32'h00, 32'h0E, "PORT_STATUS3 after training entered under traffic");
      rx_reset(3, 24.0);
      train_links(4'b1000, 4'b0000);
      fpga_pace_ns[3] = 6.0;
    endtask

    // sustained workload, then a halted idle window with flits pending

    task automatic run_workload();
      real load_start;
      real load_end;
      real idle_start;
      real idle_end;
      real worst;
      bit [31:0] used;
      int used_total;
      int pending;
      int flits_before [PORTS];
      int credits_before [PORTS];
      for (int p = 0; p < PORTS; p++) begin
        random_skews(p);
      end
      bring_up(4'h0);
      set_halt(1'b1);
      for (int x = 0; x < release_model::num_domains; x++) begin
        reg_write(addr_ratio(x), (x % 4 == 3) ? {16'd3, 16'd2} : {16'd1, 16'd1});
      end
      calibrate_latency();
      set_halt(1'b0);
      auto_ticks(18);

      release_model::strict_default = 1'b0;
      set_pace(2.0);
      traffic_permutation = 1'b1;
      traffic_domain_first = 0;
      traffic_domain_count = release_model::num_domains;
      traffic_depth = 4;
      traffic_on = 1'b1;
      load_start = $realtime;
      window_reset(load_start + 600.0, load_start + 4600.0);
      cycles(4600);
      load_end = $realtime;

      // halt: stored flits stay, eligible ones drain, then nothing but the forwarded clocks runs
      traffic_on = 1'b0;
      @(posedge vif.core_clk);
      vif.run_halt <= 1'b1;
      wait_queues_empty(2000.0);
      cycles(100);
      while (release_model::eligible_outstanding($realtime) > 0) begin
        cycles(20);
      end
      cycles(200);
      pending = release_model::outstanding();
      used_total = 0;
      for (int d = 0; d < PORTS; d++) begin
        reg_read(addr_buffer_used(d), used);
        used_total += int'(used);
      end
      if (pending == 0 || used_total != pending) begin
        fail($sformatf("halted with %0d flits pending in the model, BUFFER_USED adds up to %0d", pending, used_total));
      end
      cycles(100);
      for (int p = 0; p < PORTS; p++) begin
        flits_before[p] = tx_flit_total[p];
        credits_before[p] = fpga_credits[p];
      end
      idle_start = $realtime;
      cycles(2000);
      idle_end = $realtime;
      for (int p = 0; p < PORTS; p++) begin
        if (tx_flit_total[p] != flits_before[p] || fpga_credits[p] != credits_before[p]) begin
          fail($sformatf("port %0d was not idle in the halted window", p));
        end
      end

      // RX: mean spacing of the flits an FPGA sent at full rate; TX: mean spacing over the gaps in
      // which the destination had an eligible flit stored, since the offered load equals the capacity
      worst = 0.0;
      for (int p = 0; p < PORTS; p++) begin
        real rx_interval;
        real tx_interval;
        real tx_plain;
        rx_interval = (rx_window_count[p] > 1) ? (rx_window_last[p] - rx_window_first[p]) / (rx_window_count[p] - 1) / core_period : 1.0e6;
        tx_plain = (tx_window_count[p] > 1) ? (tx_window_last[p] - tx_window_first[p]) / (tx_window_count[p] - 1) / core_period : 1.0e6;
        tx_interval = (tx_busy_gaps[p] > 0) ? tx_busy_time[p] / tx_busy_gaps[p] / core_period : 1.0e6;
        note($sformatf("port %0d: RX %0d flits, %0.4f cycles apart; TX %0d flits, %0.4f cycles apart, %0.4f over %0d gaps with work stored",
                       p, rx_window_count[p], rx_interval, tx_window_count[p], tx_plain, tx_interval, tx_busy_gaps[p]));
        worst = (rx_interval > worst) ? rx_interval : worst;
        worst = (tx_interval > worst) ? tx_interval : worst;
      end
      $display("FIGURE flit_interval_cycles %0.3f", worst);
      $display("FIGURE load_start_ns %0.1f", load_start);
      $display("FIGURE load_end_ns %0.1f", load_end);
      $display("FIGURE idle_start_ns %0.1f", idle_start);
      $display("FIGURE idle_end_ns %0.1f", idle_end);
      $display("FIGURE idle_pending_flits %0d", pending);
      traffic_permutation = 1'b0;
      set_pace(6.0);
    endtask

    // one domain to one destination, and the RX pins to buffer write latency

    task automatic measure_rx_to_buffer();
      int worst;
      manual_ticks();
      set_halt(1'b0);
      worst = 0;
      for (int p = 0; p < PORTS; p++) begin
        int d;
        int x;
        int latency;
        d = (p + 2) % PORTS;
        x = 4 + p;
        latency = 0;
        for (int offset = 18; offset >= 6; offset--) begin
          int id;
          int ids [$];
          real t_v;
          real sample_edge;
          real expected;
          real released;
          int phase;
          cycles(30);
          id = send(p, d, x, -1);
          wait_planned(id, 200.0);
          t_v = floor_edge(last_ui(id) + offset * core_period);
          sample_edge = t_v - 2.0 * core_period;
          if (sample_edge < $realtime + core_period) begin
            fail($sformatf("tick for the latency measurement of port %0d could not be placed", p));
            break;
          end
          tick_at(sample_edge);
          wait_until(t_v);
          phase = int'(vif.tx_clk[d]);
          ids.push_back(id);
          wait_ids(ids, 300.0);
          released = release_model::flits[id].t_out - t_v;
          expected = (calibrated[d][phase] >= 0.0) ? calibrated[d][phase] : release_model::latency_min + 0.5;
          if (released > expected + 0.01) begin
            latency = offset + 1;
            if (offset == 18) begin
              fail($sformatf("port %0d: flit %0d with last UI at %0.3f ns was not in the buffer %0d cycles later (released %0.1f ns after the edge, %0.1f when stored)",
                             p, id, last_ui(id), offset, released, expected));
            end
            break;
          end
          latency = offset;
        end
        note($sformatf("port %0d: RX pins to buffer write at most %0d core cycles", p, latency));
        worst = (latency > worst) ? latency : worst;
      end
      $display("FIGURE rx_to_buffer_cycles %0d", worst);
      auto_ticks(18);
    endtask

    task automatic run_stream_one_domain();
      int ids [$];
      real interval;
      uniform_skews(0, 0);
      random_skews(1);
      random_skews(2);
      uniform_skews(3, 0);
      lane_skew[3][32] = 2;
      lane_skew[3][9] = 2;
      standard_start(8);

      // steady stream, one source, one domain, one destination
      fpga_pace_ns[0] = 2.0;
      traffic_sources = 4'b0001;
      traffic_dests = 4'b0010;
      traffic_domain_first = 2;
      traffic_domain_count = 1;
      traffic_depth = 4;
      window_reset($realtime + 300.0, $realtime + 1300.0);
      traffic_on = 1'b1;
      cycles(1400);
      traffic_on = 1'b0;
      wait_delivered(3000.0);
      interval = (tx_window_count[1] > 1) ? (tx_window_last[1] - tx_window_first[1]) / (tx_window_count[1] - 1) / core_period : 1.0e6;
      $display("FIGURE stream_interval_cycles %0.3f", interval);
      if (interval > 2.02) begin
        fail($sformatf("one domain to one destination: %0.3f core cycles between flits", interval));
      end
      traffic_sources = '1;
      traffic_dests = '1;
      traffic_domain_first = 0;
      traffic_domain_count = 4;
      traffic_depth = 2;

      // a backlog of one list, then of both lists of the domain, must leave one flit per link cycle
      release_model::strict_default = 1'b0;
      manual_ticks();
      set_halt(1'b1);
      send_burst(0, 1, 3, 40, ids);
      wait_queues_empty(2000.0);
      cycles(100);
      begin
        real unused;
        single_step(unused);
      end
      cycles(4);
      send_burst(2, 1, 3, 40, ids);
      wait_queues_empty(2000.0);
      cycles(100);
      tx_times[1].delete();
      record_tx_times = 1'b1;
      double_step();
      wait_ids(ids, 2000.0);
      record_tx_times = 1'b0;
      check_intervals(1, 80, "backlog of one domain");
      release_model::strict_default = 1'b1;

      fifo_full_positions(0, 1, 1);
      measure_rx_to_buffer();
    endtask

    // one source fills its destination's buffer while halted. Its first flits carry a stamp each and the rest
    // one later stamp, so each single step releases one flit and frees one entry. The source's RX FIFO is then
    // read once and refilled, and stands full with link active high at each of its 16 positions in turn.
    task automatic fifo_full_positions(int source, int destination, int domain);
      int ids [$];
      int first;
      int single;
      bit [31:0] used;
      real limit;
      real unused;
      release_model::strict_default = 1'b0;
      manual_ticks();
      set_halt(1'b1);
      single = 24;
      first = int'(release_model::v_now(domain) % 1024) + 1;

      // 256 buffer entries, 2 in the input queue, 1 in the output register and 16 in the RX FIFO, then one
      // flit for each step and a few that keep the FPGA waiting with link active high
      for (int k = 0; k < 256 + 19 + single + 8; k++) begin
        ids.push_back(send_absolute(source, destination, domain, (first + ((k < single) ? k : single)) % 1024));
      end
      limit = $realtime + 3000.0;
      do begin
        cycles(100);
        reg_read(addr_buffer_used(destination), used);
      end while ((used != 256 || fpga_credits[source] != 0) && $realtime < limit);
      if (used != 256 || fpga_credits[source] != 0) begin
        fail($sformatf("BUFFER_USED%0d reads %0d and port %0d holds %0d credits, expected a full buffer and RX FIFO",
                       destination, used, source, fpga_credits[source]));
      end

      // a flit stamped first + k becomes eligible at the step that brings V to first + k + 2
      for (int step = 1; step < single; step++) begin
        single_step(unused);
        cycles(40);
        limit = $realtime + 200.0;
        while (fpga_credits[source] != 0 && $realtime < limit) begin
          @(posedge vif.core_clk);
        end
        if (fpga_credits[source] != 0 || send_queue[source].size() == 0) begin
          fail($sformatf("step %0d: port %0d holds %0d credits with %0d flits waiting, expected a full RX FIFO and flits waiting",
                         step, source, fpga_credits[source], send_queue[source].size()));
        end
        cycles(20);
      end
      set_halt(1'b0);
      auto_ticks(18);
      wait_ids(ids, 4000.0);
      reg_check(addr_buffer_used(destination), 32'd0, 32'hFFFF_FFFF, $sformatf("BUFFER_USED%0d after the RX FIFO positions", destination));
      release_model::strict_default = 1'b1;
    endtask

    // four sources to one destination until its buffer pair is full

    task automatic run_contention();
      int counts [PORTS];
      int per_source [PORTS];
      int full_port;
      bit [9:0] stamp;
      bit [31:0] used;
      real limit;
      for (int p = 0; p < PORTS; p++) begin
        random_skews(p);
      end
      standard_start(6);
      release_model::strict_default = 1'b0;
      set_halt(1'b1);

      // one stamp for every flit, so flits launched after the release still keep the stamp order
      counts = '{90, 100, 90, 90};
      stamp = 10'(release_model::v_now(5));
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < counts[p]; k++) begin
          void'(send_absolute(p, 2, 5, int'(stamp)));
        end
      end
      limit = $realtime + 4000.0;
      do begin
        cycles(150);
        reg_read(addr_buffer_used(2), used);
      end while (used != 256 && $realtime < limit);
      cycles(200);
      reg_check(addr_buffer_used(2), 32'd256, 32'hFFFF_FFFF, "BUFFER_USED2 with the buffer full");
      note($sformatf("flits sent with the buffer full: %0d %0d %0d %0d", rx_flit_total[0], rx_flit_total[1],
                     rx_flit_total[2], rx_flit_total[3]));

      // two flits beyond the credits meet a full RX FIFO, on a source that has spent all its credits
      full_port = -1;
      for (int p = PORTS - 1; p >= 0; p--) begin
        if (fpga_credits[p] == 0 && send_queue[p].size() > 0) begin
          full_port = p;
        end
      end
      if (full_port < 0) begin
        fail("no source has spent its credits with the buffer of destination 2 full");
        full_port = 1;
      end
      for (int k = 0; k < 2; k++) begin
        int id;
        id = release_model::new_flit(full_port, 0, 0, 1'b0, 0);
        release_model::flits[id].force_drop = 1'b1;
        send_queue[full_port].push_front(id);
      end
      fpga_force_send[full_port] = 1'b1;
      limit = $realtime + 200.0;
      while ($realtime < limit && (release_model::flits[release_model::flits.size() - 1].state == release_model::FLIT_QUEUED
                                   || release_model::flits[release_model::flits.size() - 2].state == release_model::FLIT_QUEUED)) begin
        cycles(2);
      end
      fpga_force_send[full_port] = 1'b0;
      cycles(60);
      port_error_expected[full_port][1] = 1'b1;
      reg_check(addr_port_status(full_port), 32'h12, 32'h1F, $sformatf("PORT_STATUS%0d after an RX FIFO overflow", full_port));

      // release: the sources are served in turn
      release_model::released_ids[2].delete();
      release_model::record_release = 1'b1;
      set_halt(1'b0);
      wait_delivered(8000.0);
      release_model::record_release = 1'b0;
      per_source = '{0, 0, 0, 0};
      for (int i = 0; i < 256 && i < release_model::released_ids[2].size(); i++) begin
        per_source[release_model::flits[release_model::released_ids[2][i]].src]++;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (per_source[p] < 48) begin
          fail($sformatf("source %0d had %0d of the first 256 flits stored for destination 2", p, per_source[p]));
        end
      end
      note($sformatf("first 256 stored flits by source: %0d %0d %0d %0d", per_source[0], per_source[1], per_source[2], per_source[3]));
      release_model::strict_default = 1'b1;

      fill_every_list(1);
    endtask

    // an odd count in every list of one destination fills the first SRAM of the pair while the second has
    // room; of two more flits on each list of stamp V + 1, the second needs the two-cycle append
    task automatic fill_every_list(int destination);
      int lists;
      int count [2 * MAX_DOMAINS];
      int longest;
      int ids [$];
      int flits_before;
      lists = 2 * release_model::num_domains;
      longest = 0;
      for (int list = 0; list < lists; list++) begin
        count[list] = 2 * (128 / lists + ((list < 128 % lists) ? 1 : 0)) - 1;
        longest = (count[list] > longest) ? count[list] : longest;
      end
      release_model::strict_default = 1'b0;
      set_halt(1'b1);
      set_ratios(0, release_model::num_domains, 1, 1);
      flits_before = tx_flit_total[destination];

      // stamps V and V + 1 wait while halted; each source sends the stamps of a domain in order
      for (int offset = 0; offset < 2; offset++) begin
        for (int k = 0; k < longest; k++) begin
          for (int x = 0; x < release_model::num_domains; x++) begin
            if (k < count[2 * x + offset]) begin
              ids.push_back(send((x + k) % PORTS, destination, x, offset));
            end
          end
        end
      end
      wait_queues_empty(4000.0);
      cycles(200);
      reg_check(addr_buffer_used(destination), 32'(256 - lists), 32'hFFFF_FFFF,
                $sformatf("BUFFER_USED%0d with an odd count in each of its %0d lists", destination, lists));

      for (int x = 0; x < release_model::num_domains; x++) begin
        for (int k = 0; k < 2; k++) begin
          ids.push_back(send((x + k) % PORTS, destination, x, 1));
        end
      end
      wait_queues_empty(2000.0);
      cycles(200);
      reg_check(addr_buffer_used(destination), 32'd256, 32'hFFFF_FFFF,
                $sformatf("BUFFER_USED%0d with two more flits on each list of stamp V + 1", destination));
      if (tx_flit_total[destination] != flits_before) begin
        fail($sformatf("%0d flits left port %0d before their stamps were eligible", tx_flit_total[destination] - flits_before,
                       destination));
      end

      set_halt(1'b0);
      wait_ids(ids, 8000.0);
      reg_check(addr_buffer_used(destination), 32'd0, 32'hFFFF_FFFF,
                $sformatf("BUFFER_USED%0d after the full pair drained", destination));
      release_model::strict_default = 1'b1;
    endtask

    // backlog order across both lists of a domain, and appends that meet pops on one list

    task automatic append_pop_windows();
      manual_ticks();
      set_halt(1'b0);
      for (int variant = 0; variant < 2; variant++) begin
        for (int k = -6; k <= 6; k++) begin
          int a;
          int b;
          int ids [$];
          bit [9:0] stamp;
          real t_v;
          a = send(0, 3, 4, -1);
          wait_planned(a, 200.0);
          cycles(60);
          stamp = release_model::flits[a].flit[56:47];
          b = send_absolute(1, 3, 4, (variant == 0) ? int'(stamp) : int'(stamp) + 2);
          wait_planned(b, 200.0);
          t_v = floor_edge(last_ui(b) + (15 - k) * core_period);
          if (t_v - 2.0 * core_period < $realtime + core_period) begin
            fail("append and pop window: tick could not be placed");
            continue;
          end
          tick_at(t_v - 2.0 * core_period);
          ids.push_back(a);
          if (variant == 0) begin
            ids.push_back(b);
          end
          wait_ids(ids, 300.0);
          if (variant == 1) begin
            cycles(30);
            if (release_model::flits[b].state != release_model::FLIT_SENT) begin
              fail($sformatf("flit %0d stamped two edges later left early", b));
            end
            tick_at(floor_edge($realtime) + 2.0 * core_period);
            cycles(20);
            tick_at(floor_edge($realtime) + 2.0 * core_period);
            ids.delete();
            ids.push_back(b);
            wait_ids(ids, 300.0);
          end
          cycles(20);
        end
      end
      expect_buffers_empty("after the append and pop windows");
      auto_ticks(18);
    endtask

    // two sources fill both stamp lists of one domain over two virtual edges, then the backlog leaves at full rate
    task automatic backlog_two_sources(int source_a, int source_b, int destination, int domain, int per_batch, string what);
      int ids [$];
      real unused;
      for (int batch = 0; batch < 2; batch++) begin
        for (int k = 0; k < per_batch; k++) begin
          ids.push_back(send(source_a, destination, domain, 0));
          ids.push_back(send(source_b, destination, domain, 0));
        end
        wait_queues_empty(2000.0);
        cycles(120);
        if (batch == 0) begin
          single_step(unused);
          cycles(4);
        end
      end
      tx_times[destination].delete();
      record_tx_times = 1'b1;
      double_step();
      wait_ids(ids, 3000.0);
      record_tx_times = 1'b0;
      check_intervals(destination, 4 * per_batch, what);
    endtask

    task automatic run_backlog_order();
      int ids [$];
      real unused;
      for (int p = 0; p < PORTS; p++) begin
        random_skews(p);
      end
      standard_start(8);
      release_model::strict_default = 1'b0;

      // three domains, both parities, four sources, one destination
      manual_ticks();
      set_halt(1'b1);
      for (int batch = 0; batch < 2; batch++) begin
        for (int p = 0; p < PORTS; p++) begin
          for (int k = 0; k < 8; k++) begin
            ids.push_back(send(p, 0, 5 + random_below(3), 0));
          end
        end
        wait_queues_empty(2000.0);
        cycles(120);
        if (batch == 0) begin
          single_step(unused);
          cycles(4);
        end
      end
      tx_times[0].delete();
      record_tx_times = 1'b1;
      double_step();
      wait_ids(ids, 3000.0);
      record_tx_times = 1'b0;
      check_intervals(0, 64, "backlog of three domains");

      // one domain, two sources, both lists deep
      backlog_two_sources(0, 2, 1, 6, 20, "backlog of one domain from two sources");

      // the same for domain 2, whose edges advance it on every tick
      backlog_two_sources(1, 3, 2, 2, 12, "backlog of domain 2 from two sources");
      release_model::strict_default = 1'b1;

      append_pop_windows();
    endtask

    // idle clock gates, seen at the pins

    // TX training on every port for 20 link cycles; returns the start of the write and each port's marker phase
    task automatic pattern_phases(output real start, output int phase [PORTS]);
      reg_write(ADDR_LINK_CTRL, link_ctrl | 32'h0F00);
      start = ahb_start;
      cycles(40);
      for (int p = 0; p < PORTS; p++) begin
        tx_marker_count[p] = 0;
        tx_marker_phase[p] = -1;
        tx_pattern_expected[p] = 1'b1;
      end
      cycles(40);
      for (int p = 0; p < PORTS; p++) begin
        tx_pattern_expected[p] = 1'b0;
        phase[p] = tx_marker_phase[p];
        if (tx_marker_count[p] < 4) begin
          fail($sformatf("TX training port %0d: %0d markers in 20 link cycles", p, tx_marker_count[p]));
        end
      end
      reg_write(ADDR_LINK_CTRL, link_ctrl & ~32'h0F00);
    endtask

    // The TX pattern's link cycles count from the first rising edge of tx_clk after its restart, so every pattern
    // run puts its markers on link cycles n with n mod 4 = 0, whether or not the partition's core clock gate was
    // shut between the runs. Of three pattern runs, the second gap is 150 link cycles longer than the first.
    task automatic pattern_restart_phase(bit halted);
      real start [3];
      int phase [3][PORTS];
      string state;
      state = halted ? "halted and idle" : "running";
      for (int p = 0; p < PORTS; p++) begin
        tx_pattern_allowed[p] = 1'b1;
      end
      repeat (40) @(posedge vif.hclk);
      pattern_phases(start[0], phase[0]);
      repeat (40) @(posedge vif.hclk);
      pattern_phases(start[1], phase[1]);
      repeat (115) @(posedge vif.hclk);
      pattern_phases(start[2], phase[2]);
      cycles(60);
      for (int p = 0; p < PORTS; p++) begin
        tx_pattern_allowed[p] = 1'b0;
      end

      for (int p = 0; p < PORTS; p++) begin
        for (int run = 0; run < 3; run++) begin
          if (phase[run][p] < 0) begin
            fail($sformatf("TX pattern of port %0d %s: run %0d showed no marker", p, state, run));
          end else if (phase[run][p] != 0) begin
            fail($sformatf("TX pattern of port %0d %s: run %0d has its markers on link cycles n = %0d mod 4 from the tx_clk restart, expected 0",
                           p, state, run, phase[run][p]));
          end
        end
      end
    endtask

    // A flit without the link active lead, long after the last frame bit, meets the shut RX gate: it is dropped
    // without a credit and flags st_rx_error[3]. A flit with the lead opens the gate again and is taken.
    task automatic rx_gate_idle();
      int probe [PORTS];
      int ids [$];
      for (int p = 0; p < PORTS; p++) begin
        fpga_force_send[p] = 1'b1;
        probe[p] = release_model::new_flit(p, (p + 1) % PORTS, p, 1'b0, -2);
        send_queue[p].push_back(probe[p]);
        release_model::flits[probe[p]].no_lead = 1'b1;
        release_model::flits[probe[p]].active_low = 1'b1;
        release_model::flits[probe[p]].force_drop = 1'b1;
      end
      for (int p = 0; p < PORTS; p++) begin
        wait_planned(probe[p], 200.0);
        fpga_force_send[p] = 1'b0;
      end
      cycles(100);
      for (int p = 0; p < PORTS; p++) begin
        port_error_expected[p][3] = 1'b1;
        reg_check(addr_port_status(p), 32'h18, 32'h1F,
                  $sformatf("PORT_STATUS%0d after a flit without the link active lead into the idle port", p));
      end
      for (int p = 0; p < PORTS; p++) begin
        ids.push_back(send(p, (p + 2) % PORTS, p, -2));
      end
      wait_ids(ids, 600.0);
      wait_credits(400.0);
      for (int p = 0; p < PORTS; p++) begin
        if (fpga_credits[p] != CREDITS) begin
          fail($sformatf("port %0d holds %0d credits after the RX gate check", p, fpga_credits[p]));
        end
      end
    endtask

    // halts at every cycle offset around flits crossing each boundary, of odd and even length

    task automatic run_halt_offsets();
      int lengths [8] = '{1, 2, 3, 4, 7, 8, 33, 34};
      for (int p = 0; p < PORTS; p++) begin
        random_skews(p);
      end
      standard_start(4);

      for (int i = 0; i < 48; i++) begin
        int ids [$];
        real t_halt;
        int offset;
        offset = i - 8;
        for (int p = 0; p < PORTS; p++) begin
          ids.push_back(send(p, (p + 1 + i) % PORTS, p, -2));
        end
        wait_planned(ids[0], 200.0);
        t_halt = floor_edge(last_ui(ids[0]) + offset * core_period);
        wait_until(t_halt - core_period);
        vif.run_halt <= 1'b1;
        repeat (lengths[i % 8]) @(posedge vif.core_clk);
        vif.run_halt <= 1'b0;
        wait_ids(ids, 600.0);
        wait_credits(400.0);
        for (int p = 0; p < PORTS; p++) begin
          if (fpga_credits[p] != CREDITS) begin
            fail($sformatf("halt at offset %0d for %0d cycles: port %0d holds %0d credits", offset, lengths[i % 8], p, fpga_credits[p]));
          end
        end
        cycles(10 + random_below(50));
      end

      // halts of random length under light traffic
      set_pace(6.0);
      traffic_on = 1'b1;
      for (int i = 0; i < 40; i++) begin
        cycles(10 + random_below(80));
        vif.run_halt <= 1'b1;
        repeat (1 + random_below(40)) @(posedge vif.core_clk);
        vif.run_halt <= 1'b0;
      end
      traffic_on = 1'b0;

      // the halts must have cost no virtual edge
      wait_delivered(3000.0);
      wait_credits(400.0);
      set_halt(1'b1);
      check_vtimes(4, "after the halts");

      // TX pattern phase halted and idle, with every partition gate shut, and running; the RX gate shut when idle
      cycles(200);
      pattern_restart_phase(1'b1);
      rx_gate_idle();
      set_halt(1'b0);
      pattern_restart_phase(1'b0);
    endtask

    // single-step against the same run without halts: identical release trace

    task automatic run_single_step();
      int pattern_dst [12][PORTS][2];
      int pattern_domain [12][PORTS][2];
      longint v_seen;
      int mismatches;
      int order_differences;
      for (int p = 0; p < PORTS; p++) begin
        random_skews(p);
      end
      standard_start(8);
      for (int j = 0; j < 12; j++) begin
        for (int p = 0; p < PORTS; p++) begin
          for (int k = 0; k < 2; k++) begin
            pattern_dst[j][p][k] = random_below(PORTS);
            pattern_domain[j][p][k] = random_below(8);
          end
        end
      end

      for (int phase = 1; phase <= 2; phase++) begin
        release_model::trace_phase = phase;
        if (phase == 2) begin
          manual_ticks();
          set_halt(1'b1);
        end
        v_seen = release_model::v_now(0);
        for (int j = 0; j < 12; j++) begin
          if (phase == 2) begin
            real unused;
            case (j % 3)
              0: single_step(unused);
              1: begin
                @(posedge vif.core_clk);
                vif.run_tick <= 1'b1;
                @(posedge vif.core_clk);
                vif.run_halt <= 1'b0;
                @(posedge vif.core_clk);
                vif.run_tick <= 1'b0;
                @(posedge vif.core_clk);
                vif.run_halt <= 1'b1;
              end
              default: begin
                @(posedge vif.core_clk);
                vif.run_tick <= 1'b1;
                vif.run_halt <= 1'b0;
                @(posedge vif.core_clk);
                vif.run_tick <= 1'b0;
                repeat (4) @(posedge vif.core_clk);
                vif.run_halt <= 1'b1;
              end
            endcase
          end
          while (release_model::v_now(0) == v_seen) begin
            @(posedge vif.core_clk);
          end
          v_seen = release_model::v_now(0);
          for (int p = 0; p < PORTS; p++) begin
            for (int k = 0; k < 2; k++) begin
              int id;
              id = send(p, pattern_dst[j][p][k], pattern_domain[j][p][k], 0);
              release_model::flits[id].tag = (j * PORTS + p) * 2 + k;
            end
          end
          if (phase == 2) begin
            cycles(30 + random_below(40));
          end
        end
        if (phase == 2) begin
          for (int j = 0; j < 3; j++) begin
            real unused;
            single_step(unused);
            cycles(40);
          end
        end
        wait_delivered(4000.0);
      end
      release_model::trace_phase = 0;

      mismatches = 0;
      order_differences = 0;
      for (int d = 0; d < PORTS; d++) begin
        if (release_model::trace_tag[1][d].size() != release_model::trace_tag[2][d].size()) begin
          fail($sformatf("single step: %0d flits left port %0d, %0d without halts", release_model::trace_tag[2][d].size(),
                         d, release_model::trace_tag[1][d].size()));
        end
        foreach (release_model::trace_tag[1][d][i]) begin
          int found;
          found = -1;
          foreach (release_model::trace_tag[2][d][k]) begin
            if (release_model::trace_tag[2][d][k] == release_model::trace_tag[1][d][i]) begin
              found = k;
            end
          end
          if (found < 0) begin
            fail($sformatf("single step: flit tag %0d missing at port %0d", release_model::trace_tag[1][d][i], d));
          end else begin
            if (release_model::trace_distance[2][d][found] != release_model::trace_distance[1][d][i]) begin
              mismatches++;
              fail($sformatf("single step: flit tag %0d left port %0d %0d edges after its stamp, %0d without halts",
                             release_model::trace_tag[1][d][i], d, release_model::trace_distance[2][d][found],
                             release_model::trace_distance[1][d][i]));
            end
            if (found != i) begin
              order_differences++;
            end
          end
        end
      end
      note($sformatf("single step: %0d edge mismatches, %0d flits in another position among flits whose order is free",
                     mismatches, order_differences));
    endtask

    // each reset alone in mid-traffic, each followed by an access in its first cycle

    task automatic run_reset_traffic();
      bit [31:0] value;
      bit error;
      int spare;
      for (int p = 0; p < PORTS; p++) begin
        random_skews(p);
      end
      standard_start(4);
      set_pace(6.0);
      traffic_on = 1'b1;
      cycles(400);

      // core reset of the minimum length, with a transfer during it and one in its first cycle
      // flits that arrive while V stands at 0 after the reset form a backlog, so they are not held to one edge
      release_model::strict_default = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        fpga_active_hold[p] = 1'b1;
      end
      // the reset lasts long enough for a transfer to meet it, so the next one starts in its first cycle
      fork
        core_reset(20);
        begin
          bit [31:0] data;
          bit err;
          #1.0;
          ahb_transfer(1'b0, ADDR_ID, '0, 3'd2, 1'b0, data, err);
          if (!err) begin
            fail("read during core reset got OKAY");
          end
        end
      join
      if (ahb_end > release_request_time + 0.01) begin
        fail("the transfer during core reset outlasted the reset");
      end
      first_cycle_access(1'b0, ADDR_ID, '0, value, error);
      if (!error) begin
        fail($sformatf("read in the first hclk cycle after core reset got OKAY (%08h); the AHB copy of the reset is still asserted", value));
      end
      reg_check(ADDR_ID, {16'h4C42, 8'h01, 8'(release_model::num_domains)}, 32'hFFFF_FFFF, "ID after core reset");
      check_after_core_reset(4);
      wait_links_up(800.0);
      for (int p = 0; p < PORTS; p++) begin
        fpga_active_hold[p] = 1'b0;
      end
      set_ratios(0, 4, 1, 1);
      cycles(600);
      release_model::strict_default = 1'b1;

      // full throughput after the reset
      release_model::strict_default = 1'b0;
      set_pace(2.0);
      traffic_permutation = 1'b1;
      cycles(600);
      traffic_permutation = 1'b0;
      set_pace(6.0);
      cycles(200);
      release_model::strict_default = 1'b1;

      // core reset while a transfer waits for the core side
      release_model::strict_default = 1'b0;
      fork
        begin
          bit [31:0] data;
          bit err;
          ahb_transfer(1'b0, addr_buffer_used(0), '0, 3'd2, 1'b0, data, err);
          if (!err) begin
            fail("core reset during a transfer in wait states: transfer ended OKAY");
          end
        end
        begin
          @(posedge vif.hclk);
          @(posedge vif.hclk);
          #3.0;
          core_reset(10);
        end
      join
      wait_links_up(800.0);
      set_ratios(0, 4, 1, 1);
      cycles(600);
      release_model::strict_default = 1'b1;

      // each RX reset alone; a flit in the first link cycle after it is dropped and flagged
      for (int p = 0; p < PORTS; p++) begin
        int first;
        int second;
        real released;
        fpga_active_hold[p] = 1'b1;
        second = release_model::new_flit(p, (p + 2) % PORTS, 0, 1'b0, 0);
        first = release_model::new_flit(p, (p + 1) % PORTS, 0, 1'b0, 0);
        send_queue[p].push_front(second);
        send_queue[p].push_front(first);
        fpga_force_send[p] = 1'b1;
        rx_reset(p, 24.0);
        released = $realtime;
        release_model::flits[second].not_before = released + 6.0 * rx_period_ns[p];
        while (release_model::flits[first].state == release_model::FLIT_QUEUED
               || release_model::flits[second].state == release_model::FLIT_QUEUED) begin
          #0.5;
        end
        fpga_force_send[p] = 1'b0;
        fpga_active_hold[p] = 1'b0;
        if (release_model::flits[first].t_first - released > 1.5 * rx_period_ns[p]) begin
          fail($sformatf("flit after the RX reset of port %0d was not sent in the first link cycle", p));
        end
        cycles(80);
        // the first flit may meet a shut RX gate and go unflagged, the second comes after a link active lead;
        // with the offsets cleared, a frame lane skewed by 1 UI also reads link active as low
        reg_check(addr_port_status(p), 32'h04, 32'h17, $sformatf("PORT_STATUS%0d after flits before retraining", p));
        reg_check(ADDR_LINK_STATUS, {28'b0, locked_expected}, 32'hF, $sformatf("LINK_STATUS after the RX reset of port %0d", p));
        cycles(100);
        train_links(4'(1 << p), 4'b0000);
      end
      cycles(300);

      // AHB reset in mid-transfer and in mid-traffic
      spare = release_model::num_domains - 1;
      set_halt(1'b1);
      fork
        begin
          bit [31:0] data;
          bit err;
          ahb_transfer(1'b1, addr_ratio(spare), 32'h0005_0003, 3'd2, 1'b0, data, err);
        end
        begin
          @(posedge vif.hclk);
          @(posedge vif.hclk);
          #2.5;
          vif.hresetn = 1'b0;
        end
      join
      vif.hsel <= 1'b0;
      vif.htrans <= 2'b00;
      repeat (3) @(posedge vif.hclk);
      if (vif.hreadyout !== 1'b1 || vif.hresp !== 1'b0) begin
        fail("hreadyout is not 1 with hresp 0 during the AHB reset");
      end
      repeat (8) @(posedge vif.hclk);
      vif.hresetn = 1'b1;
      first_cycle_access(1'b0, addr_ratio(spare), '0, value, error);
      if (error) begin
        note("read in the first hclk cycle after the AHB reset got ERROR");
      end else if (value != 32'h0001_0000 && value != 32'h0005_0003) begin
        fail($sformatf("read in the first hclk cycle after the AHB reset returned %08h, neither the old nor the new RATIO", value));
      end
      reg_read(addr_ratio(spare), value);
      if (value != 32'h0001_0000 && value != 32'h0005_0003) begin
        fail($sformatf("RATIO%0d reads %08h after a write cut by the AHB reset", spare, value));
      end
      release_model::set_ratio(spare, int'(value[15:0]), int'(value[31:16]), $realtime);

      repeat (3) @(posedge vif.hclk);
      #0.7;
      vif.hresetn = 1'b0;
      repeat (11) @(posedge vif.hclk);
      vif.hresetn = 1'b1;
      first_cycle_access(1'b1, addr_ratio(spare), 32'h0007_0007, value, error);
      reg_read(addr_ratio(spare), value);
      if (!error && value != 32'h0007_0007) begin
        fail($sformatf("write in the first hclk cycle after the AHB reset got OKAY but RATIO%0d reads %08h", spare, value));
      end
      if (error) begin
        note("write in the first hclk cycle after the AHB reset got ERROR");
      end
      release_model::set_ratio(spare, int'(value[15:0]), int'(value[31:16]), $realtime);
      for (int x = 0; x < 4; x++) begin
        reg_check(addr_ratio(x), 32'h0001_0001, 32'hFFFF_FFFF, $sformatf("RATIO%0d kept through the AHB reset", x));
      end
      reg_check(ADDR_LINK_CTRL, 32'h0, 32'hFFFF_FFFF, "LINK_CTRL kept through the AHB reset");
      set_halt(1'b0);
      cycles(300);
      tx_reset_phases();
      traffic_on = 1'b0;
    endtask

    // no more flits for this port, and those still waiting in the FPGAs are withdrawn
    function automatic void quiet_port(int port);
      traffic_dests = ~(4'(1) << port);
      for (int p = 0; p < PORTS; p++) begin
        int kept [$];
        foreach (send_queue[p][k]) begin
          if (release_model::flits[send_queue[p][k]].dst != port) begin
            kept.push_back(send_queue[p][k]);
          end
        end
        send_queue[p] = kept;
      end
    endfunction

    // TX training holds back every port's owed credits and queued flits while the FPGAs keep sending. Each FPGA
    // spends at least 8 credits, so after training every port sends a credit in each of the next 8 link cycles.
    task automatic owe_credits();
      real limit;
      bit spent;
      reg_write(ADDR_LINK_CTRL, link_ctrl | 32'h0000_0F00);
      limit = $realtime + 400.0;
      do begin
        cycles(4);
        spent = 1'b1;
        for (int p = 0; p < PORTS; p++) begin
          if (fpga_credits[p] > CREDITS - 8) begin
            spent = 1'b0;
          end
        end
      end while (!spent && $realtime < limit);
      if (!spent) begin
        fail("the FPGAs did not spend 8 credits each while the TX lanes trained");
      end
      // the last of those flits leave the RX FIFOs
      cycles(30);
      reg_write(ADDR_LINK_CTRL, link_ctrl & ~32'h0000_0F00);
    endtask

    // a link cycle with a credit on every port and a flit on every port but the quiet one; returns the start of
    // the link cycle after it
    task automatic owed_link_cycle(int quiet, real timeout, output real start);
      real limit;
      real first_edge;
      bit valid [PORTS];
      bit found;
      limit = $realtime + timeout;
      found = 1'b0;
      start = -1.0;
      while (!found && $realtime < limit) begin
        @(posedge vif.core_clk);
        if (vif.tx_clk == 4'b0000 && fpga_link_up[0] && fpga_link_up[1] && fpga_link_up[2] && fpga_link_up[3]) begin
          first_edge = $realtime;
          #0.05;
          for (int p = 0; p < PORTS; p++) begin
            valid[p] = tx_frame_level[p];
          end
          @(posedge vif.core_clk);
          #0.05;
          found = 1'b1;
          for (int p = 0; p < PORTS; p++) begin
            if (!tx_frame_level[p] || valid[p] != (p != quiet)) begin
              found = 1'b0;
            end
          end
        end
      end
      if (found) begin
        start = first_edge + 2.0 * core_period;
      end else begin
        fail($sformatf("no link cycle with a credit on every TX port and a flit on all but port %0d", quiet));
      end
    endtask

    // core reset at each phase of a link cycle, in core cycles from its tx_clk rising edge, with traffic between
    // the resets and an access in the first cycle after each. The link cycle carries a credit on every port, a
    // flit on three ports and a credit alone on the fourth, the quiet port, which changes from reset to reset.
    real reset_phases [8] = '{-0.375, -0.125, 0.125, 0.375, 0.625, 0.875, 1.125, 1.375};

    task automatic tx_reset_phases();
      int resets;
      int cut_resets;
      int cut_flits;
      int cut_credits;
      real worst;
      resets = 0;
      cut_resets = 0;
      cut_flits = 0;
      cut_credits = 0;
      worst = 0.0;
      release_model::strict_default = 1'b0;
      // four sources share three destinations, so each FPGA sends at most every 3 ns to keep the buffers from filling
      set_pace(3.0);
      traffic_permutation = 1'b1;
      traffic_on = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        tx_pattern_allowed[p] = 1'b1;
      end
      quiet_port(0);
      cycles(150);
      foreach (reset_phases[i]) begin
        bit covered;
        int quiet;
        covered = 1'b0;
        quiet = i % PORTS;
        for (int attempt = 0; attempt < 4 && !covered; attempt++) begin
          real start;
          real rise;
          real target;
          real fall_edge;
          real last_edge;
          bit carried [PORTS];
          int carried_count;
          bit [31:0] value;
          bit error;

          // the reset meets the second link cycle after the one found; its rising tx_clk edge is half a core cycle
          // after its launch
          owe_credits();
          owed_link_cycle(quiet, 400.0, start);
          if (start < 0.0) begin
            return;
          end
          rise = start + 2.5 * core_period;
          target = rise + reset_phases[i] * core_period;
          fall_edge = rise + $floor(reset_phases[i]) * core_period;
          fork
            begin
              wait_until(fall_edge - core_period / 2.0);
              if ($realtime < fall_edge - core_period / 2.0 - 0.01 || $realtime > fall_edge - core_period / 2.0 + 0.01) begin
                fail($sformatf("core reset requested at %0.3f ns instead of %0.3f ns", $realtime, fall_edge - core_period / 2.0));
              end
              core_reset(8 + resets % 4, target - fall_edge);
            end
            begin
              #(rise - core_period / 2.0 + 0.05 - $realtime);
              for (int p = 0; p < PORTS; p++) begin
                carried[p] = tx_frame_level[p];
              end
            end
          join
          resets++;
          carried_count = 0;
          for (int p = 0; p < PORTS; p++) begin
            carried_count += carried[p];
          end
          covered = !carried[quiet] && carried_count == PORTS - 1;

          // the links are down, so the next quiet port can be cleared of flits before they restart
          quiet_port(covered ? (i + 1) % PORTS : quiet);

          // an access in the first hclk cycle after the reset meets the AHB copy of the reset
          if (resets % 2 == 1) begin
            first_cycle_access(1'b0, ADDR_ID, '0, value, error);
          end else begin
            first_cycle_access(1'b1, addr_ratio(0), 32'h0003_0005, value, error);
          end
          if (!error) begin
            fail($sformatf("%s in the first hclk cycle after core reset %0d got OKAY", (resets % 2 == 1) ? "read" : "write", resets));
          end

          if (core_reset_time < target - 0.002 || core_reset_time > target + 0.002) begin
            fail($sformatf("core reset asserted at %0.3f ns instead of %0.3f ns", core_reset_time, target));
          end
          if (core_release_time - core_reset_time < 8.0 * core_period - 0.001) begin
            fail($sformatf("core reset %0d lasted %0.3f ns, less than 8 core cycles", resets, core_release_time - core_reset_time));
          end

          // a link cycle whose rising edge came before the reset ends with its falling edge and credit bit;
          // one whose rising edge had not come shows no edge, and the link cycle before it is the last
          last_edge = -1.0;
          for (int p = 0; p < PORTS; p++) begin
            real edge_time;
            real last_rise;
            last_rise = (reset_phases[i] > 0.0) ? rise : rise - 2.0 * core_period;
            edge_time = (tx_last_fall[p] > tx_last_rise[p]) ? tx_last_fall[p] : tx_last_rise[p];
            if (edge_time > core_reset_time && edge_time - core_reset_time > last_edge) begin
              last_edge = edge_time - core_reset_time;
            end
            if (reset_phases[i] > 0.0 && tx_last_valid[p] != carried[p]) begin
              fail($sformatf("core reset %0.3f ns after the tx_clk%0d rising edge: valid %0d at the last rising edge, expected %0d",
                             core_reset_time - rise, p, tx_last_valid[p], carried[p]));
            end
            if (tx_last_rise[p] < last_rise - 0.01 || tx_last_rise[p] > last_rise + 0.01
                || tx_last_fall[p] < last_rise + core_period - 0.01 || tx_last_fall[p] > last_rise + core_period + 0.01) begin
              fail($sformatf("core reset %0.3f ns from the tx_clk%0d rising edge: last edges at %0.3f and %0.3f ns, expected the link cycle from %0.3f ns whole",
                             core_reset_time - rise, p, tx_last_rise[p], tx_last_fall[p], last_rise));
            end else if (!tx_last_credit[p]) begin
              fail($sformatf("core reset %0.3f ns from the tx_clk%0d rising edge: credit bit of the link cycle from %0.3f ns lost at its falling edge",
                             core_reset_time - rise, p, last_rise));
            end
          end
          if (last_edge > worst) begin
            worst = last_edge;
          end
          if (reset_phases[i] > 0.0 && reset_phases[i] < 0.5) begin
            cut_resets++;
            cut_flits += carried_count;
            cut_credits += PORTS;
          end
          if (last_edge >= 0.0) begin
            note($sformatf("core reset %0d at %0.3f ns from the tx_clk rising edge, flits on %0d ports, a credit alone on port %0d: last tx_clk edge %0.3f ns after it",
                           resets, core_reset_time - rise, carried_count, quiet, last_edge));
          end else begin
            note($sformatf("core reset %0d at %0.3f ns from the tx_clk rising edge, flits on %0d ports, a credit alone on port %0d: no tx_clk edge after it",
                           resets, core_reset_time - rise, carried_count, quiet));
          end

          wait_links_up(800.0);
          if (resets % 2 == 0) begin
            reg_check(addr_ratio(0), 32'h0001_0000, 32'hFFFF_FFFF, "RATIO0 after a write in the first cycle after core reset");
          end
          set_ratios(0, 4, 1, 1);
        end
        if (!covered) begin
          fail($sformatf("no link cycle with a credit alone on port %0d and flits on the others for the core reset at %0.3f core cycles",
                         quiet, reset_phases[i]));
        end
      end
      note($sformatf("%0d core resets, %0d in the half core cycle after the tx_clk rising edge (%0d flits, %0d credits); last tx_clk edge at most %0.3f ns after core_rst_n fell, %0.3f ns over every core reset of the run",
                     resets, cut_resets, cut_flits, cut_credits, worst, tx_stop_worst));
      for (int p = 0; p < PORTS; p++) begin
        tx_pattern_allowed[p] = 1'b0;
      end
      traffic_dests = '1;
      traffic_permutation = 1'b0;
      set_pace(6.0);
      cycles(600);
      release_model::strict_default = 1'b1;
    endtask

    // each port's RX reset ends a different number of core cycles after the address phase of a PORT_STATUS read, so
    // the register block reads the status in each cycle around the end. The reset has cleared the flags and the lock.
    task automatic status_around_rx_reset_end(int first, int last);
      for (int p = 0; p < PORTS; p++) begin
        for (int offset = first; offset <= last; offset++) begin
          #0.21;
          vif.rx_rst_n[p] = 1'b0;
          release_model::void_in_flight(4'(1 << p));
          fpga_enabled[p] = 1'b0;
          rx_drop_expected[p] = 1'b1;
          port_error_expected[p] = '0;
          locked_expected[p] = 1'b0;
          cycles(24);
          fork
            reg_check(addr_port_status(p), 32'h0, 32'hFFFF_FFFF,
                      $sformatf("PORT_STATUS%0d with its RX reset released %0d core cycles after the address phase", p, offset));
            begin
              @(posedge vif.hclk);
              @(posedge vif.hclk);
              repeat (offset) @(posedge vif.core_clk);
              vif.rx_rst_n[p] = 1'b1;
            end
          join
        end
      end
    endtask

    // each reset alone while halted and idle, and with the RX gates shut

    task automatic run_reset_idle();
      int ids [$];
      bit [31:0] value;
      bit [31:0] used;
      int used_total;
      bit error;
      for (int p = 0; p < PORTS; p++) begin
        random_skews(p);
      end
      standard_start(4);
      set_pace(6.0);

      // move every RX FIFO pointer away from 0
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < 5; k++) begin
          void'(send(p, random_below(PORTS), random_below(4), 0));
        end
      end
      wait_delivered(2000.0);
      expect_buffers_empty("after the first flits");

      // core reset while halted with flits pending and every gate shut
      set_halt(1'b1);
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < 3; k++) begin
          void'(send(p, (p + 1) % PORTS, p, 0));
        end
      end
      wait_queues_empty(1000.0);
      cycles(300);
      used_total = 0;
      for (int d = 0; d < PORTS; d++) begin
        reg_read(addr_buffer_used(d), used);
        used_total += int'(used);
      end
      if (used_total != 12) begin
        fail($sformatf("halted with 12 flits pending, BUFFER_USED adds up to %0d", used_total));
      end
      cycles(100);

      // each FPGA holds one flit, sent in the first link cycle after tx_clk restarts
      ids.delete();
      for (int p = 0; p < PORTS; p++) begin
        fpga_active_hold[p] = 1'b1;
        ids.push_back(send(p, (p + 3) % PORTS, p, 0));
      end
      core_reset(8);
      first_cycle_access(1'b0, ADDR_ID, '0, value, error);
      if (!error) begin
        fail("read in the first hclk cycle after core reset got OKAY");
      end

      // the buffers are read before tx_clk restarts and the held flits arrive
      expect_buffers_empty("after core reset");
      if (fpga_link_up[0] || fpga_link_up[1] || fpga_link_up[2] || fpga_link_up[3]) begin
        fail("tx_clk restarted before the buffers were read after core reset");
      end
      check_after_core_reset(4);
      wait_links_up(800.0);
      cycles(8);
      for (int p = 0; p < PORTS; p++) begin
        fpga_active_hold[p] = 1'b0;
        if (release_model::flits[ids[p]].t_first < 0.0 || release_model::flits[ids[p]].t_first > fpga_restart_time[p] + 1.5 * rx_period_ns[p]) begin
          fail($sformatf("port %0d: the held flit was not sent in the first link cycle after tx_clk restarted", p));
        end
      end
      expect_quiet(300.0, "after a core reset while halted");
      set_ratios(0, 4, 1, 1);
      set_halt(1'b0);
      traffic_on = 1'b1;
      cycles(300);
      traffic_on = 1'b0;
      wait_delivered(3000.0);
      set_halt(1'b1);
      check_vtimes(4, "after a core reset while halted and the ratios written again");
      set_halt(1'b0);

      // RX reset while halted and idle, with the RX gate shut
      for (int p = 1; p <= 2; p++) begin
        for (int k = 0; k < 5; k++) begin
          void'(send(p, random_below(PORTS), random_below(4), 0));
        end
        wait_delivered(2000.0);
        set_halt(1'b1);
        cycles(200);
        rx_reset(p, 20.0);
        expect_quiet(200.0, $sformatf("after the RX reset of port %0d while halted", p));
        reg_check(addr_port_status(p), 32'h00, 32'h1F, $sformatf("PORT_STATUS%0d after its RX reset", p));
        train_links(4'(1 << p), 4'b0000);
        set_halt(1'b0);
        traffic_on = 1'b1;
        cycles(300);
        traffic_on = 1'b0;
        wait_delivered(3000.0);
      end

      // RX reset while running but idle
      cycles(200);
      rx_reset(3, 20.0);
      expect_quiet(200.0, "after the RX reset of port 3 while idle");
      train_links(4'b1000, 4'b0000);

      // status read in every core cycle around the end of an RX reset
      cycles(100);
      status_around_rx_reset_end(3, 11);
      train_links(4'hF, 4'b0000);

      // core reset while running but idle, RX gates shut
      cycles(300);
      core_reset(12);
      first_cycle_access(1'b0, ADDR_ID, '0, value, error);
      if (!error) begin
        fail("read in the first hclk cycle after core reset got OKAY");
      end
      check_after_core_reset(4);
      expect_buffers_empty("after core reset");
      wait_links_up(800.0);
      expect_quiet(200.0, "after a core reset while idle");
      set_ratios(0, 4, 1, 1);
      traffic_on = 1'b1;
      cycles(300);
      traffic_on = 1'b0;
      wait_delivered(3000.0);

      // core reset while port 1 trains and its FPGA still sends the pattern: the port stays
      // disabled and the markers are never taken as flits
      fpga_enabled[1] = 1'b0;
      rx_reset(1, 20.0);
      fpga_pattern[1] = 1'b1;
      cycles(12);
      reg_write(ADDR_LINK_CTRL, 32'h2);
      begin
        bit locked;
        wait_locked(4'b0010, 2000.0, locked);
        if (!locked) begin
          fail("port 1 did not lock before the core reset");
        end
      end
      core_reset(8);
      locked_expected[1] = 1'b1;
      wait_links_up(800.0);
      cycles(200);
      reg_check(ADDR_LINK_CTRL, 32'h0, 32'hFFFF_FFFF, "LINK_CTRL after a core reset during training");
      reg_check(addr_port_status(1), 32'h14, 32'h17, "PORT_STATUS1 with the pattern after a core reset ended training");
      reg_check(ADDR_FLIT_ERROR, 32'h0, 32'hFFFF_FFFF, "FLIT_ERROR with the pattern after a core reset ended training");
      expect_quiet(100.0, "pattern after a core reset ended training");
      port_error_expected[1] = 4'b0100;
      set_ratios(0, 4, 1, 1);
      train_links(4'b0010, 4'b0000);

      // AHB reset while halted and idle
      set_halt(1'b1);
      cycles(200);
      #0.9;
      vif.hresetn = 1'b0;
      repeat (10) @(posedge vif.hclk);
      vif.hresetn = 1'b1;
      first_cycle_access(1'b0, ADDR_ID, '0, value, error);
      if (!error && value != {16'h4C42, 8'h01, 8'(release_model::num_domains)}) begin
        fail($sformatf("read in the first hclk cycle after the AHB reset got OKAY with %08h", value));
      end
      if (error) begin
        note("read in the first hclk cycle after the AHB reset got ERROR");
      end
      reg_check(addr_ratio(0), 32'h0001_0001, 32'hFFFF_FFFF, "RATIO0 kept through the AHB reset");
      set_halt(1'b0);
    endtask

    // exact ratios against the reference model, halt and tick corner cases, RATIO errors

    task automatic run_ratio_rule();
      bit [31:0] value;
      for (int p = 0; p < PORTS; p++) begin
        random_skews(p);
      end
      standard_start(1);
      set_halt(1'b1);
      reg_write(addr_ratio(0), {16'd3, 16'd1});
      reg_write(addr_ratio(1), {16'd3, 16'd2});
      reg_write(addr_ratio(2), {16'd1, 16'd0});
      reg_write(addr_ratio(3), {16'd1, 16'd1});
      reg_write(addr_ratio(4), {16'd7, 16'd3});
      reg_write(addr_ratio(5), {16'd50000, 16'd40000});
      reg_write(addr_ratio(6), {16'd65535, 16'd65534});
      reg_write(addr_ratio(7), {16'd2, 16'd1});
      check_vtimes(8, "after the ratio writes");
      set_halt(1'b0);

      traffic_domain_first = 3;
      traffic_domain_count = 5;
      set_pace(8.0);
      traffic_on = 1'b1;
      for (int round = 0; round < 4; round++) begin
        real t_start;
        cycles(450);
        reg_read(addr_vtime(0), value);
        t_start = ahb_start;
        if (!release_model::vtime_seen(0, value, t_start - 4.0, ahb_end)) begin
          fail($sformatf("VTIME0 read while running: %08h matches no state of the transfer", value));
        end
        set_halt(1'b1);
        check_vtimes(8, $sformatf("halted after round %0d", round));
        set_halt(1'b0);
      end
      traffic_domain_first = 0;
      traffic_domain_count = 2;
      cycles(600);
      traffic_on = 1'b0;
      wait_delivered(4000.0);

      // domain 2 stopped (N = 0): flits already eligible leave, later stamps wait until a ratio that advances it
      begin
        int eligible [$];
        int waiting [$];
        set_halt(1'b1);
        for (int p = 0; p < PORTS; p++) begin
          eligible.push_back(send(p, (p + 1) % PORTS, 2, -300));
          eligible.push_back(send(p, (p + 1) % PORTS, 2, -2));
          waiting.push_back(send(p, (p + 2) % PORTS, 2, -1));
          waiting.push_back(send(p, (p + 2) % PORTS, 2, 0));
        end
        wait_ids(eligible, 600.0);
        set_halt(1'b0);
        cycles(500);
        foreach (waiting[i]) begin
          if (release_model::flits[waiting[i]].state != release_model::FLIT_SENT) begin
            fail($sformatf("flit %0d of domain 2 left while N[2] = 0 held V[2] one edge or less past its stamp", waiting[i]));
          end
        end
        set_halt(1'b1);
        check_vtimes(8, "domain 2 stopped under ticks");
        reg_write(addr_ratio(2), {16'd3, 16'd2});
        set_halt(1'b0);
        wait_ids(waiting, 1000.0);
        set_halt(1'b1);
        check_vtimes(8, "domain 2 advanced by 2/3");
        set_halt(1'b0);
      end

      // ticks while halted are ignored; a tick in the first cycle with run_halt at 0 is applied
      manual_ticks();
      set_halt(1'b1);
      @(posedge vif.core_clk);
      vif.run_tick <= 1'b1;
      @(posedge vif.core_clk);
      vif.run_tick <= 1'b0;
      cycles(4);
      check_vtimes(8, "after a tick while halted");
      @(posedge vif.core_clk);
      vif.run_tick <= 1'b1;
      @(posedge vif.core_clk);
      vif.run_tick <= 1'b0;
      vif.run_halt <= 1'b0;
      @(posedge vif.core_clk);
      vif.run_halt <= 1'b1;
      cycles(4);
      check_vtimes(8, "after a tick in the last halted cycle");
      for (int k = 0; k < 3; k++) begin
        real unused;
        single_step(unused);
        cycles(4);
        check_vtimes(8, "after a tick in the first running cycle");
      end

      // a read of RATIO with another valid ratio on hwdata is no write: value, accumulator and progress stay
      begin
        bit [31:0] read_value;
        bit [31:0] held;
        bit [31:0] other;
        for (int x = 0; x < release_model::num_domains; x++) begin
          held = {16'(release_model::ratio_m[x]), 16'(release_model::ratio_n[x])};
          other = (held == {16'd5, 16'd4}) ? {16'd1, 16'd1} : {16'd5, 16'd4};
          reg_read_with_data(addr_ratio(x), other, read_value);
          if (read_value != held) begin
            fail($sformatf("RATIO%0d read with %08h on hwdata returned %08h, expected %08h", x, other, read_value, held));
          end
        end
        for (int x = 0; x < release_model::num_domains; x++) begin
          held = {16'(release_model::ratio_m[x]), 16'(release_model::ratio_n[x])};
          reg_check(addr_ratio(x), held, 32'hFFFF_FFFF, $sformatf("RATIO%0d after reads with other write data", x));
        end
        check_vtimes(release_model::num_domains, "after RATIO reads with other write data");
        for (int k = 0; k < 3; k++) begin
          real unused;
          single_step(unused);
          cycles(4);
        end
        check_vtimes(release_model::num_domains, "ticks after RATIO reads with other write data");
      end

      // RATIO errors leave the register and the accumulator as they were
      reg_expect_error(1'b1, addr_ratio(3), 32'h0000_0000, 3'd2, "RATIO write with M = 0");
      reg_expect_error(1'b1, addr_ratio(3), 32'h0003_0005, 3'd2, "RATIO write with N > M");
      reg_check(addr_ratio(3), 32'h0001_0001, 32'hFFFF_FFFF, "RATIO3 after refused writes");
      reg_expect_error(1'b1, addr_ratio(0), 32'h0000_0001, 3'd2, "RATIO write with M = 0 and N = 1");
      check_vtimes(8, "after refused RATIO writes");

      // a write clears the accumulator and keeps V
      if (release_model::accumulator[0] == 0 && release_model::accumulator[4] == 0) begin
        note("accumulators of domains 0 and 4 are 0 before the rewrite");
      end
      reg_write(addr_ratio(0), {16'd3, 16'd1});
      reg_write(addr_ratio(4), {16'd7, 16'd3});
      check_vtimes(8, "after rewriting RATIO0 and RATIO4");
      auto_ticks(18);
      set_halt(1'b0);
    endtask

    // the register map and every ERROR case

    task automatic ahb_idle_transfer(bit [1:0] trans, bit select, bit not_ready, bit [11:0] address, bit [31:0] data, string what);
      @(posedge vif.hclk);
      vif.hsel <= select;
      vif.htrans <= trans;
      vif.hwrite <= 1'b1;
      vif.haddr <= address;
      vif.hsize <= 3'd2;
      vif.hready_override <= not_ready;
      @(posedge vif.hclk);
      vif.hsel <= 1'b0;
      vif.htrans <= 2'b00;
      vif.hwrite <= 1'b0;
      vif.hwdata <= data;
      vif.hready_override <= 1'b0;
      @(posedge vif.hclk);
      if (vif.hreadyout !== 1'b1 || vif.hresp !== 1'b0) begin
        fail($sformatf("%s: no zero-wait OKAY (hreadyout %b hresp %b)", what, vif.hreadyout, vif.hresp));
      end
      @(posedge vif.hclk);
    endtask

    task automatic ahb_write_then_read(bit [11:0] write_address, bit [31:0] data, bit [11:0] read_address, output bit [31:0] read_data);
      int waits;
      @(posedge vif.hclk);
      vif.hsel <= 1'b1;
      vif.htrans <= 2'b10;
      vif.hwrite <= 1'b1;
      vif.haddr <= write_address;
      vif.hsize <= 3'd2;
      @(posedge vif.hclk);
      vif.hwdata <= data;
      vif.hwrite <= 1'b0;
      vif.haddr <= read_address;
      waits = 0;
      do begin
        @(posedge vif.hclk);
        waits++;
      end while (!vif.hreadyout && waits < 200);
      if (vif.hresp) begin
        fail("pipelined write got ERROR");
      end
      vif.hsel <= 1'b0;
      vif.htrans <= 2'b00;
      waits = 0;
      do begin
        @(posedge vif.hclk);
        waits++;
      end while (!vif.hreadyout && waits < 200);
      if (vif.hresp) begin
        fail("pipelined read got ERROR");
      end
      read_data = vif.hrdata;
    endtask

    task automatic run_registers();
      bit [31:0] value;
      bit error;
      bit [31:0] id_value;
      bit [11:0] unmapped [$];
      bit [11:0] read_only [$];

      // every transfer gets ERROR while the core domain is in reset
      vif.rx_rst_n = '0;
      vif.core_rst_n = 1'b0;
      vif.hresetn = 1'b0;
      repeat (4) @(posedge vif.hclk);
      if (vif.hreadyout !== 1'b1 || vif.hresp !== 1'b0) begin
        fail("hreadyout is not 1 with hresp 0 during the AHB reset");
      end
      #1.3;
      vif.hresetn = 1'b1;
      vif.rx_rst_n = '1;
      repeat (4) @(posedge vif.hclk);
      reg_expect_error(1'b0, ADDR_ID, '0, 3'd2, "read while the core domain is in reset");
      reg_expect_error(1'b1, addr_ratio(0), 32'h0001_0001, 3'd2, "write while the core domain is in reset");
      @(posedge vif.hclk);
      vif.core_rst_n = 1'b1;
      first_cycle_access(1'b0, ADDR_ID, '0, value, error);
      if (!error) begin
        fail("read in the first hclk cycle after core reset got OKAY");
      end
      reg_read(ADDR_ID, id_value);
      if (id_value[31:16] != 16'h4C42 || id_value[15:8] != 8'h01 || id_value[7:0] < 8 || id_value[7:0] > 24) begin
        fail($sformatf("ID reads %08h", id_value));
      end
      release_model::num_domains = int'(id_value[7:0]);
      reg_check(addr_ratio(0), 32'h0001_0000, 32'hFFFF_FFFF, "RATIO0 after a write refused during reset");
      wait_links_up(800.0);

      // reset values
      reg_check(ADDR_LINK_CTRL, 32'h0, 32'hFFFF_FFFF, "LINK_CTRL reset value");
      reg_check(ADDR_LINK_STATUS, 32'h0, 32'hFFFF_FFFF, "LINK_STATUS reset value");
      reg_check(ADDR_FLIT_ERROR, 32'h0, 32'hFFFF_FFFF, "FLIT_ERROR reset value");
      reg_check(ADDR_RUN_STATUS, 32'h0, 32'hFFFF_FFFF, "RUN_STATUS reset value");
      for (int p = 0; p < PORTS; p++) begin
        reg_check(addr_port_status(p), 32'h0, 32'hFFFF_FFFF, $sformatf("PORT_STATUS%0d reset value", p));
        for (int w = 0; w < 3; w++) begin
          reg_check(addr_lane_offset(p, w), 32'h0, 32'hFFFF_FFFF, $sformatf("LANE_OFFSET%0d_%0d reset value", p, w));
        end
      end
      expect_buffers_empty("reset value");
      for (int x = 0; x < release_model::num_domains; x++) begin
        reg_check(addr_ratio(x), 32'h0001_0000, 32'hFFFF_FFFF, $sformatf("RATIO%0d reset value", x));
        reg_check(addr_vtime(x), 32'h0, 32'hFFFF_FFFF, $sformatf("VTIME%0d reset value", x));
      end

      // writes to read-only registers
      read_only.push_back(ADDR_ID);
      read_only.push_back(ADDR_LINK_STATUS);
      read_only.push_back(ADDR_RUN_STATUS);
      for (int p = 0; p < PORTS; p++) begin
        read_only.push_back(addr_port_status(p));
        read_only.push_back(addr_buffer_used(p));
        for (int w = 0; w < 3; w++) begin
          read_only.push_back(addr_lane_offset(p, w));
        end
      end
      for (int x = 0; x < release_model::num_domains; x++) begin
        read_only.push_back(addr_vtime(x));
      end
      foreach (read_only[i]) begin
        reg_expect_error(1'b1, read_only[i], 32'hFFFF_FFFF, 3'd2, "write to a read-only register");
      end
      reg_check(ADDR_ID, id_value, 32'hFFFF_FFFF, "ID after a refused write");
      reg_check(addr_vtime(0), 32'h0, 32'hFFFF_FFFF, "VTIME0 after a refused write");

      // unmapped addresses
      for (int p = 0; p < PORTS; p++) begin
        unmapped.push_back(addr_lane_offset(p, 3));
      end
      unmapped.push_back(12'h060);
      unmapped.push_back(12'h07C);
      unmapped.push_back(12'h084);
      unmapped.push_back(12'h08C);
      unmapped.push_back(12'h0A0);
      unmapped.push_back(12'h0FC);
      unmapped.push_back(addr_ratio(release_model::num_domains));
      unmapped.push_back(12'h1FC);
      unmapped.push_back(addr_vtime(release_model::num_domains));
      unmapped.push_back(12'h2FC);
      unmapped.push_back(12'h300);
      unmapped.push_back(12'h800);
      unmapped.push_back(12'hFFC);
      foreach (unmapped[i]) begin
        reg_expect_error(1'b0, unmapped[i], '0, 3'd2, "read of an unmapped address");
        reg_expect_error(1'b1, unmapped[i], 32'h0001_0001, 3'd2, "write to an unmapped address");
      end

      // every word of the 0x000 to 0x0FF page, so each address bit is seen on mapped and unmapped words
      for (int w = 0; w < 64; w++) begin
        bit mapped;
        bit [11:0] address;
        address = 12'(4 * w);
        mapped = (w <= 7) || (w >= 8 && w <= 23 && w % 4 != 3) || (w == 32) || (w >= 36 && w <= 39);
        if (mapped) begin
          reg_read(address, value);
        end else begin
          reg_expect_error(1'b0, address, '0, 3'd2, "read of an unmapped address in the first page");
          reg_expect_error(1'b1, address, 32'h0000_0F0F, 3'd2, "write to an unmapped address in the first page");
        end
      end
      reg_check(ADDR_LINK_CTRL, 32'h0, 32'hFFFF_FFFF, "LINK_CTRL after writes to unmapped words of the first page");
      reg_check(ADDR_FLIT_ERROR, 32'h0, 32'hFFFF_FFFF, "FLIT_ERROR after writes to unmapped words of the first page");

      // sizes other than a word and unaligned addresses
      for (int size = 0; size < 8; size++) begin
        if (size != 2) begin
          reg_expect_error(1'b0, ADDR_ID, '0, 3'(size), "read with a size other than 32 bits");
          reg_expect_error(1'b1, addr_ratio(1), 32'h0002_0001, 3'(size), "write with a size other than 32 bits");
        end
      end
      for (int offset = 1; offset < 4; offset++) begin
        reg_expect_error(1'b0, ADDR_ID + 12'(offset), '0, 3'd2, "unaligned read");
        reg_expect_error(1'b1, addr_ratio(1) + 12'(offset), 32'h0002_0001, 3'd2, "unaligned write");
      end
      reg_check(addr_ratio(1), 32'h0001_0000, 32'hFFFF_FFFF, "RATIO1 after refused writes");

      // RATIO values outside the rule
      reg_expect_error(1'b1, addr_ratio(2), 32'h0000_0000, 3'd2, "RATIO write with M = 0");
      reg_expect_error(1'b1, addr_ratio(2), 32'h0002_0003, 3'd2, "RATIO write with N > M");
      reg_check(addr_ratio(2), 32'h0001_0000, 32'hFFFF_FFFF, "RATIO2 after refused writes");

      // reserved bits, transfers that are not transfers, pipelined transfers
      reg_write(ADDR_LINK_CTRL, 32'hFFFF_F0F0);
      reg_check(ADDR_LINK_CTRL, 32'h0, 32'hFFFF_FFFF, "LINK_CTRL reserved bits");
      reg_check(ADDR_LINK_STATUS, 32'h0, 32'hFFFF_FFFF, "LINK_STATUS after a write of reserved bits");
      set_halt(1'b1);
      reg_check(ADDR_RUN_STATUS, 32'h1, 32'hFFFF_FFFF, "RUN_STATUS while halted");
      ahb_idle_transfer(2'b00, 1'b1, 1'b0, addr_ratio(1), 32'h0003_0003, "IDLE transfer");
      ahb_idle_transfer(2'b01, 1'b1, 1'b0, addr_ratio(1), 32'h0003_0003, "BUSY transfer");
      ahb_idle_transfer(2'b10, 1'b0, 1'b0, addr_ratio(1), 32'h0003_0003, "NONSEQ transfer with hsel low");
      ahb_idle_transfer(2'b10, 1'b1, 1'b1, addr_ratio(1), 32'h0003_0003, "NONSEQ transfer with hready low");
      reg_check(addr_ratio(1), 32'h0001_0000, 32'hFFFF_FFFF, "RATIO1 after transfers that must have no effect");
      ahb_write_then_read(addr_ratio(1), 32'h0004_0003, addr_ratio(1), value);
      if (value != 32'h0004_0003) begin
        fail($sformatf("read right behind a write of RATIO1 returned %08h", value));
      end
      release_model::set_ratio(1, 3, 4, $realtime);
      set_halt(1'b0);
      reg_check(ADDR_RUN_STATUS, 32'h0, 32'hFFFF_FFFF, "RUN_STATUS while running");

      // traffic with flits whose domain is out of range
      train_links(4'hF, 4'hF);
      set_halt(1'b1);
      set_ratios(0, 4, 1, 1);
      calibrate_latency();
      set_halt(1'b0);
      auto_ticks(18);
      for (int k = 0; k < 3; k++) begin
        void'(send(0, 1, release_model::num_domains, 0));
        void'(send(2, 3, 31, 0));
        void'(send(1, 2, k, 0));
      end
      flit_error_expected = 4'b0101;
      wait_delivered(2000.0);
      wait_credits(1000.0);
      reg_check(ADDR_FLIT_ERROR, 32'h5, 32'hFFFF_FFFF, "FLIT_ERROR after out-of-range domains");
      reg_write(ADDR_FLIT_ERROR, 32'h0);
      reg_check(ADDR_FLIT_ERROR, 32'h5, 32'hFFFF_FFFF, "FLIT_ERROR after writing 0");
      reg_write(ADDR_FLIT_ERROR, 32'h4);
      reg_check(ADDR_FLIT_ERROR, 32'h1, 32'hFFFF_FFFF, "FLIT_ERROR after clearing bit 2");

      // TX training holds released flits: port 2's TX queue fills to its 8 credits and the rest wait in
      // the release buffer; all leave intact and in order once training ends
      begin
        int ids [$];
        int flits_before;
        bit [31:0] used;
        tx_pattern_allowed[2] = 1'b1;
        reg_write(ADDR_LINK_CTRL, link_ctrl | 32'h400);
        cycles(40);
        set_halt(1'b1);
        flits_before = tx_flit_total[2];
        release_model::strict_default = 1'b0;
        for (int k = 0; k < 12; k++) begin
          ids.push_back(send((k % 3 == 2) ? 3 : k % 3, 2, k % 4, -2));
        end
        release_model::strict_default = 1'b1;
        wait_queues_empty(1000.0);
        cycles(300);
        if (tx_flit_total[2] != flits_before) begin
          fail($sformatf("%0d flits left port 2 during its TX training", tx_flit_total[2] - flits_before));
        end
        reg_read(addr_buffer_used(2), used);
        if (used != 4) begin
          fail($sformatf("BUFFER_USED2 reads %0d with 12 flits held by TX training and 8 TX queue credits, expected 4", used));
        end
        reg_write(ADDR_LINK_CTRL, link_ctrl & ~32'h400);
        wait_ids(ids, 600.0);
        cycles(60);
        tx_pattern_allowed[2] = 1'b0;
        set_halt(1'b0);
      end

      // TX training ends with flits queued on every port, and the first flit after the pattern leaves whole.
      // AHB writes keep to hclk edges, so each trial resumes from a halt one core cycle later than the one
      // before, which restarts the partition's clock at another point, and the write that ends the next
      // training meets another link cycle of the pattern
      for (int trial = 0; trial < 8; trial++) begin
        int ids [$];
        for (int p = 0; p < PORTS; p++) begin
          tx_pattern_allowed[p] = 1'b1;
        end
        reg_write(ADDR_LINK_CTRL, link_ctrl | 32'hF00);
        cycles(40);
        set_halt(1'b1);
        release_model::strict_default = 1'b0;
        for (int d = 0; d < PORTS; d++) begin
          ids.push_back(send((d + 1 + trial) % PORTS, d, trial % 4, -2));
          ids.push_back(send((d + 2 + trial) % PORTS, d, trial % 4, -2));
        end
        release_model::strict_default = 1'b1;
        wait_queues_empty(1000.0);
        cycles(150);
        reg_write(ADDR_LINK_CTRL, link_ctrl & ~32'hF00);
        wait_ids(ids, 600.0);
        cycles(60);
        for (int p = 0; p < PORTS; p++) begin
          tx_pattern_allowed[p] = 1'b0;
        end
        cycles(100 + trial);
        set_halt(1'b0);
      end

      // core reset while a write waits for the core side, asserted in the first, second and third cycle of its data phase
      for (int edges = 2; edges <= 4; edges++) begin
        fork
          begin
            bit [31:0] data;
            bit err;
            ahb_transfer(1'b1, addr_ratio(3), 32'h0005_0005, 3'd2, 1'b0, data, err);
            if (!err) begin
              fail($sformatf("core reset in cycle %0d of a write's data phase: transfer ended OKAY", edges - 1));
            end
          end
          begin
            repeat (edges) @(posedge vif.hclk);
            #2.2;
            core_reset(9);
          end
        join
        wait_links_up(800.0);
        reg_check(addr_ratio(3), 32'h0001_0000, 32'hFFFF_FFFF,
                  $sformatf("RATIO3 after a write cut by core reset in cycle %0d of its data phase", edges - 1));
      end
      set_ratios(0, 4, 1, 1);
    endtask

    // stamp wrap-around, late and future stamps, domains out of range

    task automatic run_stamps();
      int ids [$];
      int future [$];
      longint start;
      for (int p = 0; p < PORTS; p++) begin
        random_skews(p);
      end
      standard_start(8);

      // late stamps leave at once, future stamps wait; V is frozen while they are sent, and
      // each domain's late and future flits go to different destinations so no list holds both
      set_halt(1'b1);
      ids.push_back(send(0, 0, 4, -3));
      ids.push_back(send(1, 1, 5, -100));
      ids.push_back(send(2, 2, 6, -513));
      ids.push_back(send(3, 3, 7, -10));
      ids.push_back(send(3, 0, 3, 511));
      future.push_back(send(0, 1, 4, 20));
      future.push_back(send(1, 2, 5, -514));
      future.push_back(send(2, 3, 6, 2));
      foreach (ids[i]) begin
        release_model::flits[ids[i]].order_exempt = 1'b1;
      end
      foreach (future[i]) begin
        release_model::flits[future[i]].order_exempt = 1'b1;
      end
      wait_ids(ids, 600.0);
      cycles(300);
      foreach (future[i]) begin
        if (release_model::flits[future[i]].state != release_model::FLIT_SENT) begin
          fail($sformatf("future stamp: flit %0d left while halted", future[i]));
        end
      end

      // run virtual time around the 1024 wrap; ticks every 2 cycles while nothing else moves
      set_halt(1'b0);
      auto_ticks(2);
      start = release_model::v_now(0);
      while (release_model::v_now(0) < start + (1000 - start % 1024 + 1024) % 1024) begin
        cycles(16);
      end
      auto_ticks(18);
      traffic_domain_first = 0;
      traffic_domain_count = 4;
      set_pace(8.0);
      traffic_on = 1'b1;
      while (release_model::v_now(0) < start + (1000 - start % 1024 + 1024) % 1024 + 54) begin
        cycles(18);
      end
      traffic_on = 1'b0;
      wait_ids(future, 4000.0);
      note($sformatf("virtual time ran from %0d through the wrap to %0d", start % 1024, release_model::v_now(0) % 1024));

      // domains not below NUM_DOMAINS are dropped at the top's input, and their credits return
      for (int k = 0; k < 3; k++) begin
        void'(send(1, 0, release_model::num_domains, 0));
        void'(send(3, 2, 31, 0));
      end
      flit_error_expected = 4'b1010;
      wait_queues_empty(1000.0);
      wait_credits(1000.0);
      reg_check(ADDR_FLIT_ERROR, 32'hA, 32'hFFFF_FFFF, "FLIT_ERROR after out-of-range domains");
      reg_write(ADDR_FLIT_ERROR, 32'h2);
      reg_check(ADDR_FLIT_ERROR, 32'h8, 32'hFFFF_FFFF, "FLIT_ERROR after clearing bit 1");
    endtask

    // run selection, from +test=NAME

    task automatic run();
      int seed;
      real watchdog;
      for (int p = 0; p < PORTS; p++) begin
        port_error_expected[p] = '0;
        fpga_pattern[p] = 1'b0;
        fpga_enabled[p] = 1'b0;
        fpga_force_send[p] = 1'b0;
        fpga_active_hold[p] = 1'b0;
        fpga_linger[p] = 0;
        fpga_pace_ns[p] = 0.0;
        fpga_credits[p] = CREDITS;
        fpga_link_up[p] = 1'b0;
        fpga_restart_time[p] = 0.0;
        fpga_credit_errors[p] = 0;
        tx_pattern_allowed[p] = 1'b0;
        tx_pattern_expected[p] = 1'b0;
        tx_marker_count[p] = 0;
        tx_marker_phase[p] = -1;
        rx_drop_expected[p] = 1'b1;
        lane_stuck[p] = '0;
        pattern_extra[p] = '0;
        pattern_late[p] = '0;
        skew_toggle_lane[p] = -1;
        skew_toggle_count[p] = 0;
        traffic_serial[p] = 0;
        tx_flit_total[p] = 0;
        rx_flit_total[p] = 0;
      end
      vif.core_rst_n = 1'b0;
      vif.hresetn = 1'b0;
      vif.rx_rst_n = '0;
      vif.run_tick = 1'b0;
      vif.run_halt = 1'b0;
      vif.hsel = 1'b0;
      vif.haddr = '0;
      vif.htrans = 2'b00;
      vif.hwrite = 1'b0;
      vif.hsize = 3'd2;
      vif.hwdata = '0;
      vif.hready_override = 1'b0;
      release_model::model_init();
      if (!$value$plusargs("test=%s", run_name)) begin
        run_name = "workload";
      end
      if (!$value$plusargs("failure_limit=%d", failure_limit)) begin
        failure_limit = 25;
      end
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      random_seed(seed);
      for (int p = 0; p < PORTS; p++) begin
        random_skews(p);
      end
      watchdog = 80000.0;
      fork
        tick_process();
        traffic_process();
        begin
          #(watchdog);
          fail($sformatf("watchdog: run %s still going after %0.0f ns", run_name, watchdog));
          $display("BENCH FAIL watchdog");
          $finish;
        end
      join_none
      case (run_name)
        "training": run_training();
        "workload": run_workload();
        "stream_one_domain": run_stream_one_domain();
        "contention": run_contention();
        "backlog_order": run_backlog_order();
        "halt_offsets": run_halt_offsets();
        "single_step": run_single_step();
        "reset_traffic": run_reset_traffic();
        "tx_reset_phases": begin
          standard_start(4);
          tx_reset_phases();
        end
        "reset_idle": run_reset_idle();
        "ratio_rule": run_ratio_rule();
        "registers": run_registers();
        "stamps": run_stamps();
        default: begin
          fail($sformatf("unknown run %s", run_name));
          $display("BENCH FAIL");
          $finish;
        end
      endcase
      finish_run();
    endtask

  endclass

endpackage
