// North port station

module trf_north_station (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          output_reset_n,
  input  logic          scan_en,

  input  logic          n_rd_valid,
  input  logic          n_rd_ready,
  input  logic [2:0]    n_rd_tile,
  input  logic          n_rd_column,
  input  logic [4:0]    n_rd_index,
  output logic [1023:0] n_rd_data,
  output logic          n_rd_data_valid,
  input  logic          n_wr_valid,
  input  logic          n_wr_ready,
  input  logic          n_wr_config,
  input  logic [2:0]    n_wr_tile,
  input  logic          n_wr_column,
  input  logic [4:0]    n_wr_index,
  input  logic [1023:0] n_wr_data,

  output logic          read_accept,
  output logic          write_accept,
  output logic          read_valid,
  output logic [2:0]    read_tile,
  output logic          read_column,
  output logic [4:0]    read_index,
  output logic          write_valid,
  output logic          write_config,
  output logic [2:0]    write_tile,
  output logic          write_column,
  output logic [4:0]    write_index,
  output logic [1023:0] write_data,

  input  logic          return_valid,
  input  logic [1023:0] return_slice
);

  logic write_data_clock;
  logic read_data_clock;
  logic read_data_load;

  assign read_accept = n_rd_valid & n_rd_ready;
  assign write_accept = n_wr_valid & n_wr_ready;

  // Register command valid bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= read_accept;
      write_valid <= write_accept;
    end
  end

  // Capture read command
  always_ff @(posedge clk) begin
    if (read_accept) begin
      read_tile <= n_rd_tile;
      read_column <= n_rd_column;
      read_index <= n_rd_index;
    end
  end

  // The arbiter takes the zeroing tile from write_tile, which is safe because
  // no write is accepted until the sequence has ended.
  always_ff @(posedge clk) begin
    if (write_accept) begin
      write_config <= n_wr_config;
      write_tile <= n_wr_tile;
      write_column <= n_wr_column;
      write_index <= n_wr_index;
    end
  end

  // Capture write slice
  trf_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_accept),
    .test_enable (scan_en),
    .gated_clk   (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    write_data <= n_wr_data;
  end

  // Load read slice output
  // Hold the slice while the output stage is in reset, because n_rd_data may
  // change only together with n_rd_data_valid.
  assign read_data_load = return_valid & output_reset_n;

  trf_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_data_load),
    .test_enable (scan_en),
    .gated_clk   (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    n_rd_data <= return_slice;
  end

  // Clear the data valid one stage ahead of the top logic's reset
  always_ff @(posedge clk) begin
    if (!output_reset_n) begin
      n_rd_data_valid <= 1'b0;
    end else begin
      n_rd_data_valid <= return_valid;
    end
  end

endmodule
