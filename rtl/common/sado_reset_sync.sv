// Reset synchronizer

module sado_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] stage_q;

  // Sample the reset pin
  generate
    if (ASYNC_ASSERT) begin : g_async
      always_ff @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
          stage_q <= 2'b00;
        end else begin
          stage_q <= {stage_q[0], 1'b1};
        end
      end
    end else begin : g_sync
      always_ff @(posedge clk) begin
        stage_q <= {stage_q[0], reset_in_n};
      end
    end
  endgenerate

  // Pass the pin in test mode so that scan data never resets the logic
  assign reset_out_n = test_mode ? reset_in_n : stage_q[1];

endmodule
