module tx_gearbox (
  input  logic        clock,
  input  logic        root_clock,
  input  logic        reset_n,
  input  logic        launch_core_reset_n,
  input  logic        credit_reset_n,
  input  logic        link_run,
  input  logic        tx_train,
  input  logic        tx_div,
  input  logic        head_valid,
  input  logic [63:0] head_flit,
  input  logic        credit_add,
  output logic        pop,
  output logic        busy,
  output logic        launch_reset_n,
  output logic [32:0] launch_data
);

  logic        high_half_q;
  logic        load;
  logic        credit_take;
  logic        credit_add_q;
  logic [4:0]  owed_q;
  logic        training_q;
  logic [1:0]  link_cycle_q;
  logic        flit_valid_q;
  logic [63:0] flit_q;
  logic        credit_q;
  logic        marker;
  logic [31:0] lane_bits;

  // half select on the ungated branch: high when the next core cycle carries the rising-edge ui,
  // which is the cycle whose middle has the tx_clk rising edge
  always_ff @(posedge root_clock) begin
    if (!launch_core_reset_n) begin
      high_half_q <= 1'b1;
    end else begin
      high_half_q <= !tx_div;
    end
  end

  // a new link cycle is loaded in the edge that launches the falling-edge ui of the previous one
  assign load = !high_half_q;
  assign pop = load && !tx_train && head_valid;
  assign credit_take = load && !tx_train && (owed_q != 5'd0);

  // credits owed to the fpga, one per flit read out of the rx fifo; the read is registered first to keep
  // the fifo empty test out of the counter's path
  always_ff @(posedge clock) begin
    if (!credit_reset_n) begin
      credit_add_q <= 1'b0;
      owed_q <= 5'd0;
    end else begin
      credit_add_q <= credit_add;
      owed_q <= owed_q + {4'd0, credit_add_q} - {4'd0, credit_take};
    end
  end

  always_ff @(posedge clock) begin
    if (!credit_reset_n) begin
      credit_q <= 1'b0;
    end else if (load) begin
      credit_q <= credit_take;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      flit_valid_q <= 1'b0;
    end else if (load) begin
      flit_valid_q <= pop;
    end
  end

  // training follows the control while the link is stopped too, so that a training link's first link cycle after
  // the restart carries a marker
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      training_q <= 1'b0;
    end else if (load || !link_run) begin
      training_q <= tx_train;
    end
  end

  // link cycles since tx_clk started, on the ungated branch with the half select, so that the marker phase
  // follows tx_clk while the core gate is shut
  always_ff @(posedge root_clock) begin
    if (!reset_n) begin
      link_cycle_q <= 2'd0;
    end else if (load) begin
      link_cycle_q <= link_cycle_q + 2'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      flit_q <= '0;
    end else if (pop) begin
      flit_q <= head_flit;
    end
  end

  // training pattern: one marker in the rising-edge ui of every fourth link cycle
  assign marker = training_q && (link_cycle_q == 2'd0) && high_half_q;

  // launch values; idle when the gearbox is empty, because its gated flops may stop while the lanes run
  assign lane_bits = high_half_q ? flit_q[63:32] : flit_q[31:0];

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      launch_data[lane] = link_run && (marker || (flit_valid_q && lane_bits[lane]));
    end
    launch_data[32] = link_run && (marker || (high_half_q ? flit_valid_q : credit_q));
  end

  // the lane launch registers take the core reset only at an edge that would start a link cycle: a link cycle
  // whose upper half is on the lanes ends with its true lower half and credit bit, because its tx_clk rising
  // edge may already have passed when the reset arrives
  assign launch_reset_n = launch_core_reset_n || !high_half_q;

  assign busy = flit_valid_q || credit_q || credit_add_q || (owed_q != 5'd0) || training_q;

endmodule
