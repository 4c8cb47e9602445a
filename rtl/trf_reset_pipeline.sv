// Reset pipeline

module trf_reset_pipeline (
  input  logic clk,
  input  logic rst_n,
  output logic reset_stage1_n,
  output logic reset_stage2_n,
  output logic reset_stage3_n
);

  // Stage 1 clears the ready and valid outputs, stage 2 resets the top logic
  // and feeds the partitions, and stage 3 releases the readies once every
  // partition has left reset.
  always_ff @(posedge clk) begin
    reset_stage1_n <= rst_n;
    reset_stage2_n <= reset_stage1_n;
    reset_stage3_n <= reset_stage2_n;
  end

endmodule
