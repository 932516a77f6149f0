module rx_training (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        train_request,
  input  logic        link_running,
  input  logic [32:0] pair_rise,
  input  logic [32:0] pair_fall,
  output logic        training,
  output logic        training_entry,
  output logic        inconsistent,
  output logic        locked,
  output logic        rx_enable,
  output logic [65:0] lane_offset,
  input  logic        test_enable
);

  logic             training_q;
  logic             training_exit;
  logic             searching;
  logic [1:0]       cycle_q;
  logic             period_valid_q;
  logic [32:0][1:0] marker_count_q;
  logic [32:0][2:0] marker_phase_q;
  logic [32:0][1:0] count_base;
  logic [32:0][1:0] marker_count_next;
  logic [32:0][2:0] marker_phase_next;
  logic             all_single;
  logic             any_marker;
  logic [7:0]       phase_mask;
  logic             snapshot_valid_q;
  logic             snapshot_single_q;
  logic             snapshot_marked_q;
  logic [7:0]       snapshot_mask_q;
  logic [32:0][2:0] snapshot_phase_q;
  logic [3:0]       reference_hit;
  logic             reference;
  logic             evaluate_q;
  logic             consistent_q;
  logic             marked_q;
  logic             previous_marked_q;
  logic             reference_q;
  logic [32:0][1:0] offset_candidate;
  logic             offsets_equal;
  logic [3:0]       lock_count_q;
  logic             locked_q;
  logic             rx_enable_q;
  logic [1:0]       enable_wait_q;
  logic [32:0][1:0] lane_offset_q;
  logic             search_enable;
  logic             search_clock;

  assign training_entry = train_request && !training_q;
  assign training_exit = !train_request && training_q;
  assign searching = training_q && !locked_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      training_q <= 1'b0;
    end else begin
      training_q <= train_request;
    end
  end

  // The search, lock and offset registers change only while training and at its entry, whose edge also clears
  // the flags left from the last training.
  assign search_enable = !reset_n || train_request || training_q;

  clock_gate u_gate (
    .clock       (clock),
    .enable      (search_enable),
    .test_enable (test_enable),
    .gated_clock (search_clock)
  );

  // free-running link-cycle counter of the newest pair
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      cycle_q <= 2'd0;
    end else begin
      cycle_q <= cycle_q + 2'd1;
    end
  end

  // markers per lane over one four-cycle period: count 0, 1 or 2 (two or more) and phase 2*cycle + falling slot
  always_comb begin
    for (int lane = 0; lane < 33; lane++) begin
      if (cycle_q == 2'd0) begin
        count_base[lane] = 2'd0;
      end else begin
        count_base[lane] = marker_count_q[lane];
      end

      if (pair_rise[lane] && pair_fall[lane]) begin
        marker_count_next[lane] = 2'd2;
      end else if (pair_rise[lane] || pair_fall[lane]) begin
        marker_count_next[lane] = (count_base[lane] == 2'd0) ? 2'd1 : 2'd2;
      end else begin
        marker_count_next[lane] = count_base[lane];
      end

      if (pair_rise[lane] || pair_fall[lane]) begin
        marker_phase_next[lane] = {cycle_q, !pair_rise[lane]};
      end else begin
        marker_phase_next[lane] = marker_phase_q[lane];
      end
    end
  end

  always_ff @(posedge search_clock) begin
    if (!reset_n) begin
      marker_count_q <= '0;
      marker_phase_q <= '0;
    end else if (searching) begin
      marker_count_q <= marker_count_next;
      marker_phase_q <= marker_phase_next;
    end
  end

  // a period counts only when training covered all four of its cycles
  always_ff @(posedge search_clock) begin
    if (!reset_n) begin
      period_valid_q <= 1'b0;
    end else if (!training_q) begin
      period_valid_q <= 1'b0;
    end else if (cycle_q == 2'd0) begin
      period_valid_q <= 1'b1;
    end
  end

  always_comb begin
    all_single = 1'b1;
    any_marker = 1'b0;
    phase_mask = '0;
    for (int lane = 0; lane < 33; lane++) begin
      all_single = all_single && (marker_count_q[lane] == 2'd1);
      any_marker = any_marker || (marker_count_q[lane] != 2'd0);
      phase_mask = phase_mask | (8'd1 << marker_phase_q[lane]);
    end
  end

  // stage 1, in the cycle after the period: snapshot
  always_ff @(posedge search_clock) begin
    if (!reset_n) begin
      snapshot_valid_q <= 1'b0;
      snapshot_single_q <= 1'b0;
      snapshot_marked_q <= 1'b0;
      snapshot_mask_q <= '0;
      snapshot_phase_q <= '0;
    end else if (!searching) begin
      snapshot_valid_q <= 1'b0;
    end else if (cycle_q == 2'd0) begin
      snapshot_valid_q <= period_valid_q;
      snapshot_single_q <= all_single;
      snapshot_marked_q <= any_marker;
      snapshot_mask_q <= phase_mask;
      snapshot_phase_q <= marker_phase_q;
    end
  end

  // reference phase e: the even phase whose window e, e+1, e+2 holds the mask, with e or e+1 hit
  always_comb begin
    reference_hit[0] = ((snapshot_mask_q & 8'b1111_1000) == 8'd0) && (snapshot_mask_q[0] || snapshot_mask_q[1]);
    reference_hit[1] = ((snapshot_mask_q & 8'b1110_0011) == 8'd0) && (snapshot_mask_q[2] || snapshot_mask_q[3]);
    reference_hit[2] = ((snapshot_mask_q & 8'b1000_1111) == 8'd0) && (snapshot_mask_q[4] || snapshot_mask_q[5]);
    reference_hit[3] = ((snapshot_mask_q & 8'b0011_1110) == 8'd0) && (snapshot_mask_q[6] || snapshot_mask_q[7]);
    reference = reference_hit[1] || reference_hit[3];
  end

  // stage 2: bit 1 of e, which is all the offsets need, and consistency
  always_ff @(posedge search_clock) begin
    if (!reset_n) begin
      evaluate_q <= 1'b0;
      consistent_q <= 1'b0;
      marked_q <= 1'b0;
      previous_marked_q <= 1'b0;
      reference_q <= 1'b0;
    end else if (!searching) begin
      evaluate_q <= 1'b0;
      marked_q <= 1'b0;
      previous_marked_q <= 1'b0;
    end else if (cycle_q == 2'd1) begin
      evaluate_q <= snapshot_valid_q;
      consistent_q <= snapshot_single_q && (reference_hit != 4'd0);
      marked_q <= snapshot_valid_q && snapshot_marked_q;
      previous_marked_q <= marked_q;
      reference_q <= reference;
    end
  end

  // offset = (phase - e) mod 8, which is 0, 1 or 2 once the mask fits the window
  for (genvar lane = 0; lane < 33; lane++) begin : g_offset
    assign offset_candidate[lane] = {snapshot_phase_q[lane][1] ^ reference_q, snapshot_phase_q[lane][0]};
  end

  assign offsets_equal = (offset_candidate == lane_offset_q);
  // the first period of the pattern may catch only the lanes ahead of the period edge, so an error needs
  // markers in this period and the one before
  assign inconsistent = searching && (cycle_q == 2'd2) && evaluate_q && !consistent_q && marked_q && previous_marked_q;

  // stage 3: lock after eight consecutive consistent periods with equal offsets
  always_ff @(posedge search_clock) begin
    if (!reset_n) begin
      lock_count_q <= 4'd0;
      locked_q <= 1'b0;
      lane_offset_q <= '0;
    end else if (training_entry) begin
      lock_count_q <= 4'd0;
      locked_q <= 1'b0;
    end else if (searching && (cycle_q == 2'd2) && evaluate_q) begin
      if (!consistent_q) begin
        lock_count_q <= 4'd0;
      end else begin
        lane_offset_q <= offset_candidate;
        if (offsets_equal && (lock_count_q != 4'd0)) begin
          lock_count_q <= lock_count_q + 4'd1;
        end else begin
          lock_count_q <= 4'd1;
        end
        if (offsets_equal && (lock_count_q == 4'd7)) begin
          locked_q <= 1'b1;
        end
      end
    end
  end

  // flits are taken only after training has locked and ended. A core reset also ends training, through
  // its reset of cfg_rx_train, and must not enable the port. Its rx copy (link_running) and the training
  // request cross in separate synchronizers and may arrive one edge apart, so the enable waits two edges
  // and is dropped if link_running falls meanwhile.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      enable_wait_q <= 2'd0;
    end else if (training_entry || !link_running) begin
      enable_wait_q <= 2'd0;
    end else if (training_exit) begin
      enable_wait_q <= {1'b0, locked_q};
    end else begin
      enable_wait_q <= {enable_wait_q[0], 1'b0};
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      rx_enable_q <= 1'b0;
    end else if (training_entry) begin
      rx_enable_q <= 1'b0;
    end else if (enable_wait_q[1] && link_running) begin
      rx_enable_q <= 1'b1;
    end
  end

  // also keeps the gate open and flits out until the enable decision is made
  assign training = training_q || train_request || (enable_wait_q != 2'd0);
  assign locked = locked_q;
  assign rx_enable = rx_enable_q;
  assign lane_offset = lane_offset_q;

endmodule
