// Neighbour link select

module trf_link_select (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         odd_quadrant,
  input  logic [223:0] write_lanes,
  input  logic         write_load,
  input  logic [223:0] read_banks,
  input  logic         read_load,
  input  logic [223:0] vlink_in,
  input  logic [223:0] hlink_in,
  output logic [223:0] vlink_out,
  output logic [223:0] hlink_out,
  output logic [223:0] next_banks,
  output logic [223:0] previous_lanes
);

  logic vlink_clk;
  logic hlink_clk;

  // Route inputs by strap
  assign next_banks = odd_quadrant ? hlink_in : vlink_in;
  assign previous_lanes = odd_quadrant ? vlink_in : hlink_in;

  // Register the vertical link output
  trf_clock_gate u_vlink_gate (
    .clk         (clk),
    .enable      (odd_quadrant ? read_load : write_load),
    .test_enable (scan_en),
    .gated_clk   (vlink_clk)
  );

  always_ff @(posedge vlink_clk) begin
    vlink_out <= odd_quadrant ? read_banks : write_lanes;
  end

  // Register the horizontal link output
  trf_clock_gate u_hlink_gate (
    .clk         (clk),
    .enable      (odd_quadrant ? write_load : read_load),
    .test_enable (scan_en),
    .gated_clk   (hlink_clk)
  );

  always_ff @(posedge hlink_clk) begin
    hlink_out <= odd_quadrant ? write_lanes : read_banks;
  end

endmodule
