// Bank quadrant

module trf_quadrant #(
  parameter int PENDING_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [1:0]   quadrant_id,
  input  logic         rd_valid,
  input  logic [2:0]   rd_tile,
  input  logic         rd_column,
  input  logic [4:0]   rd_index,
  input  logic [5:0]   rd_extent,
  input  logic         wr_valid,
  input  logic [2:0]   wr_tile,
  input  logic         wr_column,
  input  logic [4:0]   wr_index,
  input  logic [5:0]   wr_extent,
  input  logic [1:0]   wr_half,
  input  logic         wr_zero,
  input  logic [255:0] wr_group,
  output logic [255:0] rd_group,
  input  logic [223:0] vlink_in,
  output logic [223:0] vlink_out,
  input  logic [223:0] hlink_in,
  output logic [223:0] hlink_out
);

  logic         reset_n;

  logic         rd_valid_e2;
  logic [2:0]   rd_tile_e2;
  logic         rd_column_e2;
  logic [4:0]   rd_index_e2;
  logic [5:0]   rd_extent_e2;
  logic         rd_valid_e3;
  logic [2:0]   rd_fine_e3;
  logic         rd_valid_e4;
  logic [2:0]   rd_fine_e4;

  logic         wr_valid_e2;
  logic [2:0]   wr_tile_e2;
  logic         wr_column_e2;
  logic [4:0]   wr_index_e2;
  logic [5:0]   wr_extent_e2;
  logic [1:0]   wr_half_e2;
  logic         wr_zero_e2;
  logic         wr_valid_e3;
  logic [2:0]   wr_tile_e3;
  logic         wr_column_e3;
  logic [4:0]   wr_index_e3;
  logic [5:0]   wr_extent_e3;
  logic [1:0]   wr_half_e3;
  logic         wr_zero_e3;
  logic [255:0] wr_group_e3;
  logic         wr_group_clk;

  logic [255:0] bank_result;
  logic [255:0] bank_data;
  logic [255:0] bank_lanes;
  logic [223:0] next_banks;
  logic [223:0] previous_lanes;
  logic [255:0] pre_group;
  logic         rd_group_clk;

  // Stop a buffer shorter than the forwarding window
  if (PENDING_DEPTH < 3 || PENDING_DEPTH > 6) begin : g_depth_check
    always_comb begin
      assert (PENDING_DEPTH >= 3 && PENDING_DEPTH <= 6);
    end
  end

  // Scan chains are stitched after synthesis
  assign scan_out = 4'b0000;

  // Register reset once more
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Register the read command
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_valid_e2 <= 1'b0;
      rd_valid_e3 <= 1'b0;
      rd_valid_e4 <= 1'b0;
    end
    else begin
      rd_valid_e2 <= rd_valid;
      rd_valid_e3 <= rd_valid_e2;
      rd_valid_e4 <= rd_valid_e3;
    end
  end

  always_ff @(posedge clk) begin
    rd_tile_e2 <= rd_tile;
    rd_column_e2 <= rd_column;
    rd_index_e2 <= rd_index;
    rd_extent_e2 <= rd_extent;
    rd_fine_e3 <= rd_index_e2[2:0];
    rd_fine_e4 <= rd_fine_e3;
  end

  // Register the write command and delay it to the data
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_valid_e2 <= 1'b0;
      wr_valid_e3 <= 1'b0;
    end
    else begin
      wr_valid_e2 <= wr_valid;
      wr_valid_e3 <= wr_valid_e2;
    end
  end

  always_ff @(posedge clk) begin
    wr_tile_e2 <= wr_tile;
    wr_column_e2 <= wr_column;
    wr_index_e2 <= wr_index;
    wr_extent_e2 <= wr_extent;
    wr_half_e2 <= wr_half;
    wr_zero_e2 <= wr_zero;
    wr_tile_e3 <= wr_tile_e2;
    wr_column_e3 <= wr_column_e2;
    wr_index_e3 <= wr_index_e2;
    wr_extent_e3 <= wr_extent_e2;
    wr_half_e3 <= wr_half_e2;
    wr_zero_e3 <= wr_zero_e2;
  end

  // Register the write pre-group
  trf_clock_gate u_wr_group_gate (
    .clk         (clk),
    .enable      (wr_valid_e2),
    .test_enable (scan_en),
    .gated_clk   (wr_group_clk)
  );

  always_ff @(posedge wr_group_clk) begin
    wr_group_e3 <= wr_group;
  end

  // Exchange with the neighbours
  trf_link_select u_link_select (
    .clk            (clk),
    .scan_en        (scan_en),
    .odd_quadrant   (quadrant_id[0]),
    .write_lanes    (wr_group[255:32]),
    .write_load     (wr_valid_e2),
    .read_banks     (bank_result[223:0]),
    .read_load      (rd_valid_e3),
    .vlink_in       (vlink_in),
    .hlink_in       (hlink_in),
    .vlink_out      (vlink_out),
    .hlink_out      (hlink_out),
    .next_banks     (next_banks),
    .previous_lanes (previous_lanes)
  );

  // Rotate write lanes onto banks
  trf_write_fine_rotator u_write_rotator (
    .fine           (wr_index_e3[2:0]),
    .own_group      (wr_group_e3),
    .previous_lanes (previous_lanes),
    .bank_lanes     (bank_lanes)
  );

  // Instance the banks
  for (genvar k = 0; k < 8; k++) begin : g_bank
    trf_bank #(
      .PENDING_DEPTH (PENDING_DEPTH)
    ) u_bank (
      .clk          (clk),
      .reset_n      (reset_n),
      .scan_en      (scan_en),
      .bank_id      ({quadrant_id, 3'(k)}),
      .rd_valid     (rd_valid_e2),
      .rd_tile      (rd_tile_e2),
      .rd_column    (rd_column_e2),
      .rd_index     (rd_index_e2),
      .rd_extent    (rd_extent_e2),
      .rd_load      (rd_valid_e3),
      .read_result  (bank_result[32*k +: 32]),
      .read_data    (bank_data[32*k +: 32]),
      .wr_valid     (wr_valid_e3),
      .wr_tile      (wr_tile_e3),
      .wr_column    (wr_column_e3),
      .wr_index     (wr_index_e3),
      .wr_extent    (wr_extent_e3),
      .wr_half      (wr_half_e3),
      .wr_zero      (wr_zero_e3),
      .wr_lane_data (bank_lanes[32*k +: 32])
    );
  end

  // Rotate banks onto read lanes
  trf_read_fine_rotator u_read_rotator (
    .fine       (rd_fine_e4),
    .own_banks  (bank_data),
    .next_banks (next_banks),
    .pre_group  (pre_group)
  );

  // Register the read pre-group
  trf_clock_gate u_rd_group_gate (
    .clk         (clk),
    .enable      (rd_valid_e4),
    .test_enable (scan_en),
    .gated_clk   (rd_group_clk)
  );

  always_ff @(posedge rd_group_clk) begin
    rd_group <= pre_group;
  end

endmodule
