// Write fine rotator

module trf_write_fine_rotator (
  input  logic [2:0]   fine,
  input  logic [255:0] own_group,
  input  logic [223:0] previous_lanes,
  output logic [255:0] bank_lanes
);

  logic [479:0] window;

  // Pre-lanes 1 to 7 of the previous quadrant sit below this group
  assign window = {own_group, previous_lanes};

  for (genvar k = 0; k < 8; k++) begin : g_bank
    assign bank_lanes[32*k +: 32] = window[32*(k + 7 - int'(fine)) +: 32];
  end

endmodule
