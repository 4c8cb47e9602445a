// Read return pipeline

module trf_read_return (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       slot_north,
  input  logic       slot_south,
  input  logic [1:0] slot_coarse,
  input  logic       slot_half,

  output logic       rd_enable,
  output logic       mo_enable,
  output logic [1:0] rd_coarse,
  output logic       mo_half,
  output logic       north_return_valid,
  output logic       south_return_valid
);

  // Stages E2 to E4
  logic [2:0] north_stage;
  logic [2:0] south_stage;
  logic [1:0] coarse_stage2;
  logic [1:0] coarse_stage3;
  logic [1:0] coarse_stage4;
  logic       half_stage2;
  logic       half_stage3;
  logic       half_stage4;

  // Track read slots to the rotator and the outputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      north_stage <= 3'b000;
      south_stage <= 3'b000;
      rd_enable <= 1'b0;
      mo_enable <= 1'b0;
      north_return_valid <= 1'b0;
      south_return_valid <= 1'b0;
    end else begin
      north_stage <= {north_stage[1:0], slot_north};
      south_stage <= {south_stage[1:0], slot_south};
      rd_enable <= north_stage[2];
      mo_enable <= south_stage[2];
      north_return_valid <= rd_enable;
      south_return_valid <= mo_enable;
    end
  end

  // Carry the coarse amount and the half
  always_ff @(posedge clk) begin
    coarse_stage2 <= slot_coarse;
    coarse_stage3 <= coarse_stage2;
    coarse_stage4 <= coarse_stage3;
    rd_coarse <= coarse_stage4;
    half_stage2 <= slot_half;
    half_stage3 <= half_stage2;
    half_stage4 <= half_stage3;
    mo_half <= half_stage4;
  end

endmodule
