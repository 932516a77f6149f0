module reset_sync #(
  parameter bit ASSERT_AT_EDGE = 1'b1
) (
  input  logic clock,
  input  logic reset_n_async,
  output logic reset_n_sync
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clock or negedge reset_n_async) begin
    if (!reset_n_async) begin
      stage1_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
    end
  end

  // The input clears the first stage at once and the second stage takes it at the next edge, so every register of
  // the domain sees the assertion at one edge. A copy that must act before the next edge clears both stages, and
  // its registers may then take the assertion at different edges.
  if (ASSERT_AT_EDGE) begin : g_at_edge
    always_ff @(posedge clock) begin
      stage2_q <= stage1_q;
    end
  end else begin : g_at_once
    always_ff @(posedge clock or negedge reset_n_async) begin
      if (!reset_n_async) begin
        stage2_q <= 1'b0;
      end else begin
        stage2_q <= stage1_q;
      end
    end
  end

  assign reset_n_sync = stage2_q;

endmodule
