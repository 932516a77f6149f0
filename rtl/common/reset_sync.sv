module reset_sync (
  input  logic clock,
  input  logic reset_n_async,
  output logic reset_n_sync
);

  logic stage1_q;
  logic stage2_q;

  // The input clears the first stage at once, and the second stage takes it at the next edge, so every register
  // of the domain sees the assertion at one edge; a second stage with a clear of its own would let registers
  // sample the assertion in their setup windows and take it at different edges. The release passes both stages.
  always_ff @(posedge clock or negedge reset_n_async) begin
    if (!reset_n_async) begin
      stage1_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    stage2_q <= stage1_q;
  end

  assign reset_n_sync = stage2_q;

endmodule
