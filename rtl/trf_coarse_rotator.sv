// Coarse rotator

module trf_coarse_rotator (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out,

  input  logic [1023:0] wr_north_data,
  input  logic [511:0]  wr_south_data,
  input  logic          wr_from_south,
  input  logic [1:0]    wr_coarse,
  input  logic          wr_enable,
  output logic [255:0]  wr_group0,
  output logic [255:0]  wr_group1,
  output logic [255:0]  wr_group2,
  output logic [255:0]  wr_group3,

  input  logic [255:0]  rd_group0,
  input  logic [255:0]  rd_group1,
  input  logic [255:0]  rd_group2,
  input  logic [255:0]  rd_group3,
  input  logic [1:0]    rd_coarse,
  input  logic          rd_enable,
  input  logic          mo_enable,
  input  logic          mo_half,
  output logic [1023:0] rd_slice,
  output logic [511:0]  mo_data
);

  logic          reset_n;
  logic [1023:0] write_source;
  logic [1023:0] write_moved;
  logic [1023:0] read_pre;
  logic [1023:0] read_moved;
  logic          write_clock;
  logic          read_clock;
  logic          move_out_clock;

  // Chains are stitched after synthesis
  assign scan_out = 4'b0000;

  // Register partition reset
  // The rotator holds no control state. Its own reset copy only keeps the
  // data registers from loading while this level is in reset.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Select write source
  // A move-in carries two groups, so each appears twice across the slice.
  assign write_source = wr_from_south ? {wr_south_data, wr_south_data} : wr_north_data;

  // Move write groups
  always_comb begin
    case (wr_coarse)
      2'd0:    write_moved = write_source;
      2'd1:    write_moved = {write_source[767:0], write_source[1023:768]};
      2'd2:    write_moved = {write_source[511:0], write_source[1023:512]};
      default: write_moved = {write_source[255:0], write_source[1023:256]};
    endcase
  end

  // Load write groups
  trf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_enable & reset_n),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    wr_group0 <= write_moved[255:0];
    wr_group1 <= write_moved[511:256];
    wr_group2 <= write_moved[767:512];
    wr_group3 <= write_moved[1023:768];
  end

  // Move read groups
  assign read_pre = {rd_group3, rd_group2, rd_group1, rd_group0};

  always_comb begin
    case (rd_coarse)
      2'd0:    read_moved = read_pre;
      2'd1:    read_moved = {read_pre[255:0], read_pre[1023:256]};
      2'd2:    read_moved = {read_pre[511:0], read_pre[1023:512]};
      default: read_moved = {read_pre[767:0], read_pre[1023:768]};
    endcase
  end

  // Load read slice
  trf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_enable & reset_n),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    rd_slice <= read_moved;
  end

  // Load move-out half
  trf_clock_gate u_move_out_gate (
    .clk         (clk),
    .enable      (mo_enable & reset_n),
    .test_enable (scan_en),
    .gated_clk   (move_out_clock)
  );

  always_ff @(posedge move_out_clock) begin
    mo_data <= mo_half ? read_moved[1023:512] : read_moved[511:0];
  end

endmodule
