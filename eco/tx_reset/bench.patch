diff -ruN a/tb/fpga_link.sv b/tb/fpga_link.sv
--- a/tb/fpga_link.sv
+++ b/tb/fpga_link.sv
@@ -260,9 +260,31 @@
     end
   endfunction
 
+  // after a core reset is asserted, tx_clk may only finish the link cycle whose rising edge came before it
+  function automatic void edge_in_core_reset(bit rising);
+    real since;
+    if (core_reset_time < 0.0 || core_release_time > core_reset_time) begin
+      return;
+    end
+    since = $realtime - core_reset_time;
+    if (since < 0.001) begin
+      return;
+    end
+    if (since > tx_stop_worst) begin
+      tx_stop_worst = since;
+    end
+    if (rising) begin
+      fail($sformatf("tx_clk%0d rose %0.3f ns after core reset was asserted", PORT, since));
+    end
+    if (since > 1.5 * core_period + 0.001) begin
+      fail($sformatf("tx_clk%0d edge %0.3f ns after core reset was asserted, later than 1.5 core cycles", PORT, since));
+    end
+  endfunction
+
   // the first edge after a stop ends the link reset; edges before the first core reset release
   // come from registers that the reset has not reached yet
   always @(posedge tx_clk) begin
+    edge_in_core_reset(1'b1);
     if (!fpga_link_up[PORT] && core_release_time >= 0.0) begin
       fpga_link_up[PORT] = 1'b1;
       fpga_restart_time[PORT] = $realtime;
@@ -277,11 +299,14 @@
     tx_valid = tx_frame;
     tx_rise_time = $realtime;
     last_tx_edge = $realtime;
+    tx_last_rise[PORT] = $realtime;
+    tx_last_valid[PORT] = tx_frame;
   end
 
   // every TX lane transition lies within 70 ps of the middle between two tx_clk edges
   always @(tx_data or tx_frame) begin
     real since_edge;
+    tx_frame_level[PORT] = tx_frame;
     since_edge = $realtime - last_tx_edge;
     if (fpga_link_up[PORT] && !core_reset_window[PORT] && (since_edge < core_period / 2.0 - 0.07 || since_edge > core_period / 2.0 + 0.07)) begin
       fail($sformatf("TX lanes of port %0d changed %0.3f ns after a tx_clk edge", PORT, since_edge));
@@ -289,7 +314,9 @@
   end
 
   always @(negedge tx_clk) begin
+    edge_in_core_reset(1'b0);
     last_tx_edge = $realtime;
+    tx_last_fall[PORT] = $realtime;
     if (fpga_link_up[PORT]) begin
       receive_link_cycle(tx_high, tx_valid, tx_data, tx_frame);
     end
diff -ruN a/tb/link_bridge_bench.sv b/tb/link_bridge_bench.sv
--- a/tb/link_bridge_bench.sv
+++ b/tb/link_bridge_bench.sv
@@ -432,12 +432,20 @@
     // resets
 
     // the pins follow the requests at the next falling core_clk edge; the release is requested at a
-    // rising hclk edge, so a transfer started with it has its address phase in the first hclk cycle
+    // rising hclk edge, so a transfer started with it has its address phase in the first hclk cycle.
+    // A delayed reset is requested at a rising core_clk edge and reaches the pin that long after the next
+    // falling edge. The models learn of it only then, because flits still leave in between.
     real release_request_time = 0.0;
 
-    task automatic core_reset(int length_cycles);
-      #0.37;
-      vif.core_rst_n = 1'b0;
+    task automatic core_reset(int length_cycles, real delay = 0.0);
+      if (delay > 0.0) begin
+        core_reset_delay = delay;
+        vif.core_rst_n = 1'b0;
+        #(core_period / 2.0 + delay);
+      end else begin
+        #0.37;
+        vif.core_rst_n = 1'b0;
+      end
       for (int p = 0; p < PORTS; p++) begin
         core_reset_window[p] = 1'b1;
         port_error_expected[p] = '0;
@@ -446,6 +454,7 @@
       link_ctrl = '0;
       flit_error_expected = '0;
       repeat (length_cycles + 1) @(posedge vif.core_clk);
+      core_reset_delay = 0.0;
       @(posedge vif.hclk);
       vif.core_rst_n = 1'b1;
       release_request_time = $realtime;
@@ -2111,9 +2120,155 @@
       reg_check(ADDR_LINK_CTRL, 32'h0, 32'hFFFF_FFFF, "LINK_CTRL kept through the AHB reset");
       set_halt(1'b0);
       cycles(300);
+      tx_reset_phases();
       traffic_on = 1'b0;
     endtask
 
+    // a rising core_clk edge that starts a link cycle carrying a flit on every port; returns its time
+    task automatic busy_link_cycle(real timeout, output real start);
+      real limit;
+      bit found;
+      limit = $realtime + timeout;
+      found = 1'b0;
+      start = -1.0;
+      while (!found && $realtime < limit) begin
+        @(posedge vif.core_clk);
+        if (vif.tx_clk == 4'b0000 && fpga_link_up[0] && fpga_link_up[1] && fpga_link_up[2] && fpga_link_up[3]) begin
+          start = $realtime;
+          #0.05;
+          found = tx_frame_level[0] && tx_frame_level[1] && tx_frame_level[2] && tx_frame_level[3];
+        end
+      end
+      if (!found) begin
+        fail("no link cycle with a flit on every TX port");
+      end
+    endtask
+
+    // core reset at each phase of a link cycle that carries flits, in core cycles from its tx_clk rising edge,
+    // with full traffic between the resets and an access in the first cycle after each
+    real reset_phases [8] = '{-0.375, -0.125, 0.125, 0.375, 0.625, 0.875, 1.125, 1.375};
+
+    task automatic tx_reset_phases();
+      int resets;
+      int cut_resets;
+      int cut_flits;
+      real worst;
+      resets = 0;
+      cut_resets = 0;
+      cut_flits = 0;
+      worst = 0.0;
+      release_model::strict_default = 1'b0;
+      set_pace(2.0);
+      traffic_permutation = 1'b1;
+      traffic_on = 1'b1;
+      foreach (reset_phases[i]) begin
+        bit covered;
+        covered = 1'b0;
+        for (int attempt = 0; attempt < 4 && !covered; attempt++) begin
+          real start;
+          real rise;
+          real target;
+          real fall_edge;
+          real last_edge;
+          bit carried [PORTS];
+          int carried_count;
+          bit [31:0] value;
+          bit error;
+
+          // the link cycle after a busy one; its rising tx_clk edge is half a core cycle after its launch
+          busy_link_cycle(2000.0, start);
+          if (start < 0.0) begin
+            return;
+          end
+          rise = start + 2.5 * core_period;
+          target = rise + reset_phases[i] * core_period;
+          fall_edge = rise + $floor(reset_phases[i]) * core_period;
+          fork
+            begin
+              wait_until(fall_edge - core_period / 2.0);
+              if ($realtime < fall_edge - core_period / 2.0 - 0.01 || $realtime > fall_edge - core_period / 2.0 + 0.01) begin
+                fail($sformatf("core reset requested at %0.3f ns instead of %0.3f ns", $realtime, fall_edge - core_period / 2.0));
+              end
+              core_reset(8 + resets % 4, target - fall_edge);
+            end
+            begin
+              #(rise - core_period / 2.0 + 0.05 - $realtime);
+              for (int p = 0; p < PORTS; p++) begin
+                carried[p] = tx_frame_level[p];
+              end
+            end
+          join
+          resets++;
+
+          // an access in the first hclk cycle after the reset meets the AHB copy of the reset
+          if (resets % 2 == 1) begin
+            first_cycle_access(1'b0, ADDR_ID, '0, value, error);
+          end else begin
+            first_cycle_access(1'b1, addr_ratio(0), 32'h0003_0005, value, error);
+          end
+          if (!error) begin
+            fail($sformatf("%s in the first hclk cycle after core reset %0d got OKAY", (resets % 2 == 1) ? "read" : "write", resets));
+          end
+
+          if (core_reset_time < target - 0.002 || core_reset_time > target + 0.002) begin
+            fail($sformatf("core reset asserted at %0.3f ns instead of %0.3f ns", core_reset_time, target));
+          end
+          if (core_release_time - core_reset_time < 8.0 * core_period - 0.001) begin
+            fail($sformatf("core reset %0d lasted %0.3f ns, less than 8 core cycles", resets, core_release_time - core_reset_time));
+          end
+
+          // a link cycle whose rising edge came before the reset ends with its falling edge
+          carried_count = 0;
+          last_edge = -1.0;
+          for (int p = 0; p < PORTS; p++) begin
+            real edge_time;
+            carried_count += carried[p];
+            edge_time = (tx_last_fall[p] > tx_last_rise[p]) ? tx_last_fall[p] : tx_last_rise[p];
+            if (edge_time > core_reset_time && edge_time - core_reset_time > last_edge) begin
+              last_edge = edge_time - core_reset_time;
+            end
+            if (reset_phases[i] > 0.0) begin
+              if (tx_last_rise[p] < rise - 0.01 || tx_last_rise[p] > rise + 0.01 || tx_last_fall[p] < rise + core_period - 0.01
+                  || tx_last_fall[p] > rise + core_period + 0.01 || tx_last_valid[p] != carried[p]) begin
+                fail($sformatf("core reset %0.3f ns after the tx_clk%0d rising edge: last edges at %0.3f and %0.3f ns with valid %0d, expected the link cycle from %0.3f ns whole with valid %0d",
+                               core_reset_time - rise, p, tx_last_rise[p], tx_last_fall[p], tx_last_valid[p], rise, carried[p]));
+              end
+            end
+          end
+          if (last_edge > worst) begin
+            worst = last_edge;
+          end
+          if (reset_phases[i] > 0.0 && reset_phases[i] < 0.5 && carried_count > 0) begin
+            cut_resets++;
+            cut_flits += carried_count;
+          end
+          covered = carried_count > 0;
+          if (last_edge >= 0.0) begin
+            note($sformatf("core reset %0d at %0.3f ns from the tx_clk rising edge, flits on %0d ports: last tx_clk edge %0.3f ns after it",
+                           resets, core_reset_time - rise, carried_count, last_edge));
+          end else begin
+            note($sformatf("core reset %0d at %0.3f ns from the tx_clk rising edge, flits on %0d ports: no tx_clk edge after it",
+                           resets, core_reset_time - rise, carried_count));
+          end
+
+          wait_links_up(800.0);
+          if (resets % 2 == 0) begin
+            reg_check(addr_ratio(0), 32'h0001_0000, 32'hFFFF_FFFF, "RATIO0 after a write in the first cycle after core reset");
+          end
+          set_ratios(0, 4, 1, 1);
+        end
+        if (!covered) begin
+          fail($sformatf("no flit on the TX lanes for the core reset at %0.3f core cycles", reset_phases[i]));
+        end
+      end
+      note($sformatf("%0d core resets, %0d in the half core cycle after the tx_clk rising edge of a link cycle with flits (%0d flits); last tx_clk edge at most %0.3f ns after core_rst_n fell, %0.3f ns over every core reset of the run",
+                     resets, cut_resets, cut_flits, worst, tx_stop_worst));
+      traffic_permutation = 1'b0;
+      set_pace(6.0);
+      cycles(600);
+      release_model::strict_default = 1'b1;
+    endtask
+
     // each port's RX reset ends a different number of core cycles after the address phase of a PORT_STATUS read, so
     // the register block reads the status in each cycle around the end. The reset has cleared the flags and the lock.
     task automatic status_around_rx_reset_end(int first, int last);
@@ -2906,6 +3061,10 @@
         "halt_offsets": run_halt_offsets();
         "single_step": run_single_step();
         "reset_traffic": run_reset_traffic();
+        "tx_reset_phases": begin
+          standard_start(4);
+          tx_reset_phases();
+        end
         "reset_idle": run_reset_idle();
         "ratio_rule": run_ratio_rule();
         "registers": run_registers();
diff -ruN a/tb/link_bridge_tb.sv b/tb/link_bridge_tb.sv
--- a/tb/link_bridge_tb.sv
+++ b/tb/link_bridge_tb.sv
@@ -53,7 +53,14 @@
     run_tick <= bench_if.run_tick;
     run_halt <= bench_if.run_halt;
     rx_rst_n <= bench_if.rx_rst_n;
+  end
+
+  // a core reset may be placed between the edges, core_reset_delay after this falling edge
+  always @(negedge core_clk) begin
     if (core_rst_n && !bench_if.core_rst_n) begin
+      if (core_reset_delay > 0.0) begin
+        #(core_reset_delay);
+      end
       core_reset_time = $realtime;
     end
     if (!core_rst_n && bench_if.core_rst_n) begin
diff -ruN a/tb/link_bridge_tb_pkg.sv b/tb/link_bridge_tb_pkg.sv
--- a/tb/link_bridge_tb_pkg.sv
+++ b/tb/link_bridge_tb_pkg.sv
@@ -98,8 +98,16 @@
   bit core_reset_window [PORTS] = '{1'b1, 1'b1, 1'b1, 1'b1};
   real core_release_time = -1.0;
   real core_reset_time = -1.0;
+  real core_reset_delay = 0.0;
   bit rx_drop_expected [PORTS];
 
+  // tx_clk edges and frame lane as each FPGA last saw them
+  real tx_last_rise [PORTS];
+  bit tx_last_valid [PORTS];
+  real tx_last_fall [PORTS];
+  bit tx_frame_level [PORTS];
+  real tx_stop_worst = 0.0;
+
   // throughput window, at the pins
   real measure_start = -1.0;
   real measure_end = -1.0;
diff -ruN a/tb/release_model.sv b/tb/release_model.sv
--- a/tb/release_model.sv
+++ b/tb/release_model.sv
@@ -307,6 +307,18 @@
     id = int'(flit[46:27]);
     received_total++;
     tx_history[port].push_back(t_out);
+    // the index spans both halves, so a flit with a wrong lower half is found by its upper half
+    if (id >= flits.size() || flit != flits[id].flit) begin
+      for (int low = 0; low < 32; low++) begin
+        int sent;
+        sent = {id[19:5], 5'(low)};
+        if (sent < flits.size() && flits[sent].state != FLIT_QUEUED && flits[sent].flit[63:32] == flit[63:32]) begin
+          fail($sformatf("TX port %0d: flit %0d arrived with lower half %08h instead of %08h",
+                         port, sent, flit[31:0], flits[sent].flit[31:0]));
+          return;
+        end
+      end
+    end
     if (id >= flits.size()) begin
       fail($sformatf("TX port %0d: unknown flit %016h", port, flit));
       return;
