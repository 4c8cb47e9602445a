// Pending-write buffer

module trf_pending_write_buffer #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [1:0]  write_half_enable,
  input  logic [6:0]  write_word,
  input  logic [31:0] write_data,
  input  logic [1:0]  macro_half_enable,
  input  logic [6:0]  macro_word,
  input  logic [31:0] macro_data,
  input  logic [6:0]  read_word,
  input  logic        read_half,
  output logic        forward_hit,
  output logic [31:0] forward_data
);

  logic [DEPTH-1:0][1:0]  entry_half_enable;
  logic [DEPTH-1:0][6:0]  entry_word;
  logic [DEPTH-1:0][31:0] entry_data;
  logic [DEPTH-1:0]       entry_match;
  logic [DEPTH-1:0]       entry_youngest;
  logic                   younger_match;

  // The bank write register and the macro input register are the two
  // youngest entries, so only DEPTH-2 entries are stored here.
  assign entry_half_enable[0] = write_half_enable;
  assign entry_word[0] = write_word;
  assign entry_data[0] = write_data;
  assign entry_half_enable[1] = macro_half_enable;
  assign entry_word[1] = macro_word;
  assign entry_data[1] = macro_data;

  // Age stored entries one step per cycle
  for (genvar p = 2; p < DEPTH; p++) begin : g_entry
    logic [1:0]  half_enable;
    logic [6:0]  word;
    logic [31:0] data;
    logic        data_clk;

    trf_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (|entry_half_enable[p-1]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge clk) begin
      if (!reset_n)
        half_enable <= '0;
      else
        half_enable <= entry_half_enable[p-1];
    end

    always_ff @(posedge data_clk) begin
      word <= entry_word[p-1];
      data <= entry_data[p-1];
    end

    assign entry_half_enable[p] = half_enable;
    assign entry_word[p] = word;
    assign entry_data[p] = data;
  end

  // Compare every entry against the read word
  for (genvar p = 0; p < DEPTH; p++) begin : g_compare
    assign entry_match[p] = entry_half_enable[p][read_half] && (entry_word[p] == read_word);
  end

  // Pick the youngest match
  always_comb begin
    younger_match = 1'b0;
    for (int p = 0; p < DEPTH; p++) begin
      entry_youngest[p] = entry_match[p] && !younger_match;
      younger_match = younger_match || entry_match[p];
    end
  end

  assign forward_hit = |entry_match;

  always_comb begin
    forward_data = '0;
    for (int p = 0; p < DEPTH; p++) begin
      if (entry_youngest[p])
        forward_data = forward_data | entry_data[p];
    end
  end

endmodule
