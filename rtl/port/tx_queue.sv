module tx_queue (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        dn_valid,
  input  logic [63:0] dn_flit,
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_flit,
  output logic        dn_credit,
  output logic        busy,
  input  logic        test_enable
);

  logic             dn_valid_q;
  logic [63:0]      dn_flit_q;
  logic [7:0][63:0] entry_q;
  logic [2:0]       write_pointer_q;
  logic [7:0]       read_select_q;
  logic [3:0]       count_q;
  logic             push;
  logic             dn_credit_q;
  logic [7:0]       entry_enable;
  logic [7:0]       entry_clock;

  // input register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      dn_valid_q <= 1'b0;
      dn_flit_q <= '0;
    end else begin
      dn_valid_q <= dn_valid;
      dn_flit_q <= dn_flit;
    end
  end

  // the top sends only against a queue credit; a flit beyond it is dropped
  assign push = dn_valid_q && (count_q != 4'd8);
  assign head_valid = (count_q != 4'd0);

  // one gate per entry: an entry loads once in 16 cycles at full load
  for (genvar index = 0; index < 8; index++) begin : gen_entry
    assign entry_enable[index] = !reset_n || (push && (write_pointer_q == 3'(index)));

    clock_gate u_gate (
      .clock       (clock),
      .enable      (entry_enable[index]),
      .test_enable (test_enable),
      .gated_clock (entry_clock[index])
    );

    always_ff @(posedge entry_clock[index]) begin
      if (!reset_n) begin
        entry_q[index] <= '0;
      end else begin
        entry_q[index] <= dn_flit_q;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer_q <= 3'd0;
      read_select_q <= 8'd1;
      count_q <= 4'd0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 3'd1;
      end
      if (pop) begin
        read_select_q <= {read_select_q[6:0], read_select_q[7]};
      end
      if (push && !pop) begin
        count_q <= count_q + 4'd1;
      end else if (pop && !push) begin
        count_q <= count_q - 4'd1;
      end
    end
  end

  // one-hot read select keeps the head multiplexer shallow
  always_comb begin
    head_flit = '0;
    for (int index = 0; index < 8; index++) begin
      head_flit = head_flit | (entry_q[index] & {64{read_select_q[index]}});
    end
  end

  // one credit back to the top per entry moved into the gearbox
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      dn_credit_q <= 1'b0;
    end else begin
      dn_credit_q <= pop;
    end
  end

  assign dn_credit = dn_credit_q;
  assign busy = dn_valid_q || head_valid;

endmodule
