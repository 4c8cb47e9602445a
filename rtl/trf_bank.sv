// Tile register bank

module trf_bank #(
  parameter int PENDING_DEPTH = 6
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [4:0]  bank_id,
  input  logic        rd_valid,
  input  logic [2:0]  rd_tile,
  input  logic        rd_column,
  input  logic [4:0]  rd_index,
  input  logic [5:0]  rd_extent,
  input  logic        rd_load,
  output logic [31:0] read_result,
  output logic [31:0] read_data,
  input  logic        wr_valid,
  input  logic [2:0]  wr_tile,
  input  logic        wr_column,
  input  logic [4:0]  wr_index,
  input  logic [5:0]  wr_extent,
  input  logic [1:0]  wr_half,
  input  logic        wr_zero,
  input  logic [31:0] wr_lane_data
);

  logic [4:0]  read_lane;
  logic [4:0]  read_row;
  logic [6:0]  read_word;
  logic        read_enable;
  logic [6:0]  read_word_e3;
  logic        read_half_e3;
  logic        read_active_e3;
  logic [63:0] macro_read_data;
  logic [31:0] macro_half_data;
  logic        forward_hit;
  logic [31:0] forward_data;
  logic        read_clk;

  logic [4:0]  write_lane;
  logic [4:0]  write_row;
  logic        write_active;
  logic [1:0]  write_half_enable_next;
  logic [6:0]  write_word_next;
  logic [31:0] write_data_next;
  logic [1:0]  write_half_enable;
  logic [6:0]  write_word;
  logic [31:0] write_data;
  logic        write_clk;
  logic [1:0]  macro_half_enable;
  logic [6:0]  macro_word;
  logic [31:0] macro_data;
  logic        macro_clk;

  // Decode read address, cycle 2
  assign read_lane = bank_id - rd_index;
  assign read_row = rd_column ? read_lane : rd_index;
  assign read_word = {rd_tile, read_row[4:1]};
  assign read_enable = rd_valid && ({1'b0, read_lane} < rd_extent);

  // Keep a copy of the macro address for the compare
  always_ff @(posedge clk) begin
    read_word_e3 <= read_word;
    read_half_e3 <= read_row[0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      read_active_e3 <= 1'b0;
    else
      read_active_e3 <= read_enable;
  end

  // Each write carries one element or a zero word, so the element is repeated
  // on both halves of the macro data and the mask picks the half.
  trf_sram_128x64 u_sram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_word),
    .read_data     (macro_read_data),
    .write_enable  (|macro_half_enable),
    .write_address (macro_word),
    .write_data    ({macro_data, macro_data}),
    .write_mask    ({{32{macro_half_enable[1]}}, {32{macro_half_enable[0]}}})
  );

  // Compare with pending writes
  trf_pending_write_buffer #(
    .DEPTH (PENDING_DEPTH)
  ) u_pending (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .write_half_enable (write_half_enable),
    .write_word        (write_word),
    .write_data        (write_data),
    .macro_half_enable (macro_half_enable),
    .macro_word        (macro_word),
    .macro_data        (macro_data),
    .read_word         (read_word_e3),
    .read_half         (read_half_e3),
    .forward_hit       (forward_hit),
    .forward_data      (forward_data)
  );

  // Select half, forward and zero, cycle 3
  assign macro_half_data = read_half_e3 ? macro_read_data[63:32] : macro_read_data[31:0];

  always_comb begin
    read_result = '0;
    if (read_active_e3)
      read_result = forward_hit ? forward_data : macro_half_data;
  end

  // Register the bank output
  trf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_result;
  end

  // Decode write, cycle 3
  assign write_lane = bank_id - wr_index;
  assign write_row = wr_column ? write_lane : wr_index;
  assign write_active = ({1'b0, write_lane} < wr_extent) && wr_half[write_lane[4]];

  always_comb begin
    write_half_enable_next = 2'b00;
    write_word_next = {wr_tile, write_row[4:1]};
    write_data_next = wr_lane_data;
    if (wr_valid && wr_zero) begin
      write_half_enable_next = 2'b11;
      write_word_next = {wr_tile, wr_index[3:0]};
      write_data_next = '0;
    end
    else if (wr_valid && write_active) begin
      write_half_enable_next = write_row[0] ? 2'b10 : 2'b01;
    end
  end

  // Register the write, youngest pending entry
  trf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (|write_half_enable_next),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      write_half_enable <= 2'b00;
    else
      write_half_enable <= write_half_enable_next;
  end

  always_ff @(posedge write_clk) begin
    write_word <= write_word_next;
    write_data <= write_data_next;
  end

  // Register the macro inputs
  trf_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (|write_half_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      macro_half_enable <= 2'b00;
    else
      macro_half_enable <= write_half_enable;
  end

  always_ff @(posedge macro_clk) begin
    macro_word <= write_word;
    macro_data <= write_data;
  end

endmodule
