module rx_fifo (
  input  logic        write_clock,
  input  logic        write_reset_n,
  input  logic        write_enable,
  input  logic [63:0] write_data,
  output logic        full,
  input  logic        read_clock,
  input  logic        read_sync_clock,
  input  logic        read_reset_n,
  input  logic        read_enable,
  output logic [63:0] read_data,
  output logic        not_empty,
  input  logic        test_enable
);

  logic [15:0][63:0] entry_q;
  logic [4:0]        write_binary_q;
  logic [4:0]        write_gray_q;
  logic [4:0]        write_binary_next;
  logic [4:0]        read_gray_write_side;
  logic [4:0]        read_binary_q;
  logic [4:0]        read_gray_q;
  logic [4:0]        read_binary_next;
  logic [15:0]       read_select_q;
  logic [4:0]        write_gray_read_side;
  logic [15:0]       entry_enable;
  logic [15:0]       entry_clock;

  // write side, gated rx_clk
  assign write_binary_next = write_binary_q + 5'd1;

  always_ff @(posedge write_clock) begin
    if (!write_reset_n) begin
      write_binary_q <= 5'd0;
      write_gray_q <= 5'd0;
    end else if (write_enable) begin
      write_binary_q <= write_binary_next;
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // One gate per entry, since an entry loads once in 16 writes. Entries have no reset, and their gates take no
  // reset term: a write-side reset must not change an entry that the read side may be reading in the same moment,
  // since the two sides leave an rx reset at different times.
  for (genvar index = 0; index < 16; index++) begin : gen_entry
    assign entry_enable[index] = write_enable && (write_binary_q[3:0] == 4'(index));

    clock_gate u_gate (
      .clock       (write_clock),
      .enable      (entry_enable[index]),
      .test_enable (test_enable),
      .gated_clock (entry_clock[index])
    );

    always_ff @(posedge entry_clock[index]) begin
      entry_q[index] <= write_data;
    end
  end

  sync_2ff #(
    .WIDTH (5)
  ) u_read_pointer_sync (
    .clock    (write_clock),
    .reset_n  (write_reset_n),
    .async_in (read_gray_q),
    .sync_out (read_gray_write_side)
  );

  // full when the pointers differ in the two top bits only
  assign full = (write_gray_q == {~read_gray_write_side[4:3], read_gray_write_side[2:0]});

  // read side, gated core_clk; its synchronizer runs on the ungated branch
  assign read_binary_next = read_binary_q + 5'd1;

  always_ff @(posedge read_clock) begin
    if (!read_reset_n) begin
      read_binary_q <= 5'd0;
      read_gray_q <= 5'd0;
    end else if (read_enable) begin
      read_binary_q <= read_binary_next;
      read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // one-hot copy of the read address keeps the read multiplexer shallow
  always_ff @(posedge read_clock) begin
    if (!read_reset_n) begin
      read_select_q <= 16'd1;
    end else if (read_enable) begin
      read_select_q <= {read_select_q[14:0], read_select_q[15]};
    end
  end

  sync_2ff #(
    .WIDTH (5)
  ) u_write_pointer_sync (
    .clock    (read_sync_clock),
    .reset_n  (read_reset_n),
    .async_in (write_gray_q),
    .sync_out (write_gray_read_side)
  );

  assign not_empty = (read_gray_q != write_gray_read_side);

  // entries are stable here: an entry is written two synchronizer stages before its pointer is seen
  always_comb begin
    read_data = '0;
    for (int index = 0; index < 16; index++) begin
      read_data = read_data | (entry_q[index] & {64{read_select_q[index]}});
    end
  end

endmodule
