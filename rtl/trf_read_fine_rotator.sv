// Read fine rotator

module trf_read_fine_rotator (
  input  logic [2:0]   fine,
  input  logic [255:0] own_banks,
  input  logic [223:0] next_banks,
  output logic [255:0] pre_group
);

  logic [479:0] window;

  // Banks 8 to 14 of the window belong to the next quadrant
  assign window = {next_banks, own_banks};

  for (genvar k = 0; k < 8; k++) begin : g_lane
    assign pre_group[32*k +: 32] = window[32*(k + int'(fine)) +: 32];
  end

endmodule
