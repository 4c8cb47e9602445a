// Behavioural model of fakeregfile_128x64

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];
  logic [63:0] read_word;
  logic [63:0] read_unknown;
  logic [63:0] unknown_now;
  realtime     read_time;
  realtime     write_time;
  logic [6:0]  read_address;
  logic        write_seen;
  logic [6:0]  write_address;
  logic [63:0] write_mask;

  initial begin
    read_time = -1.0;
    write_time = -1.0;
    write_seen = 1'b0;
    read_unknown = '0;
  end

  // Read port. The bookkeeping is blocking so that whichever clock process
  // runs second in a time step sees the other and marks a collision.
  always @(posedge rclk) begin
    if (ren_in) begin
      read_time = $realtime;
      read_address = raddr_in;
      unknown_now = '0;
      if (write_time == read_time && write_seen && write_address == raddr_in)
        unknown_now = write_mask;
      read_word <= memory[raddr_in];
      read_unknown <= unknown_now;
    end
  end

  // Write through the mask
  always @(posedge wclk) begin
    write_time = $realtime;
    write_seen = wen_in;
    write_address = waddr_in;
    write_mask = wmask_in;
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (read_time == write_time && read_address == waddr_in) begin
        unknown_now = unknown_now | wmask_in;
        read_unknown <= unknown_now;
      end
    end
  end

  // Show collided bits as unknown
  for (genvar n = 0; n < 64; n++) begin : g_bit
    assign rdata_out[n] = read_unknown[n] ? 1'bx : read_word[n];
  end

endmodule
