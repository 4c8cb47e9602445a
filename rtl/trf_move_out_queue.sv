// Move-out queue

module trf_move_out_queue (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         output_reset_n,
  input  logic         scan_en,

  input  logic         reserve,
  input  logic         fill,
  input  logic [511:0] fill_data,
  output logic         entry_free,
  output logic         entry_free_next,

  output logic         s_out_valid,
  input  logic         s_out_ready,
  output logic [511:0] s_out_data
);

  // The head entry is the s_out_data register itself, and three more entries
  // wait behind it in a ring.
  logic [2:0]   used;
  logic [2:0]   used_held;
  logic [2:0]   used_taken;
  logic [2:0]   used_next;
  logic [1:0]   waiting;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [1:0]   write_pointer_step;
  logic [1:0]   read_pointer_step;
  logic [511:0] entry0;
  logic [511:0] entry1;
  logic [511:0] entry2;
  logic [511:0] ring_head;
  logic         head_from_ring;
  logic         head_wanted;
  logic         ring_write_held;
  logic         ring_write_taken;
  logic         ring_read_held;
  logic         ring_read_taken;
  logic [1:0]   waiting_held;
  logic [1:0]   waiting_taken;
  logic         ring_write;
  logic         ring_read;
  logic         head_load;
  logic         head_clock;
  logic         entry0_clock;
  logic         entry1_clock;
  logic         entry2_clock;

  // s_out_ready arrives 550 ps into the cycle, so every next state is
  // prepared for both of its values and it selects among them last.

  // Count reserved and filled entries
  assign used_held = used + {2'b00, reserve};
  assign used_taken = used_held - {2'b00, s_out_valid};
  assign used_next = s_out_ready ? used_taken : used_held;
  assign entry_free = used != 3'd4;
  assign entry_free_next = s_out_ready ? (used_taken != 3'd4) : (used_held != 3'd4);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      used <= 3'd0;
    end else begin
      used <= used_next;
    end
  end

  // Route arriving data to the head or the ring
  // A held head stays closed unless it is empty, and a taken one is open.
  assign head_from_ring = waiting != 2'd0;
  assign head_wanted = head_from_ring | fill;
  assign ring_read_held = ~s_out_valid & head_from_ring;
  assign ring_read_taken = head_from_ring;
  assign ring_write_held = fill & (s_out_valid | head_from_ring);
  assign ring_write_taken = fill & head_from_ring;
  assign waiting_held = waiting + {1'b0, ring_write_held} - {1'b0, ring_read_held};
  assign waiting_taken = waiting + {1'b0, ring_write_taken} - {1'b0, ring_read_taken};
  assign ring_write = s_out_ready ? ring_write_taken : ring_write_held;
  assign ring_read = s_out_ready ? ring_read_taken : ring_read_held;
  assign head_load = s_out_ready ? head_wanted : (~s_out_valid & head_wanted);
  assign write_pointer_step = (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
  assign read_pointer_step = (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting <= 2'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      waiting <= s_out_ready ? waiting_taken : waiting_held;
      write_pointer <= ring_write ? write_pointer_step : write_pointer;
      read_pointer <= ring_read ? read_pointer_step : read_pointer;
    end
  end

  // Write ring entries
  trf_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (ring_write & (write_pointer == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (entry0_clock)
  );

  trf_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (ring_write & (write_pointer == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (entry1_clock)
  );

  trf_clock_gate u_entry2_gate (
    .clk         (clk),
    .enable      (ring_write & (write_pointer == 2'd2)),
    .test_enable (scan_en),
    .gated_clk   (entry2_clock)
  );

  always_ff @(posedge entry0_clock) begin
    entry0 <= fill_data;
  end

  always_ff @(posedge entry1_clock) begin
    entry1 <= fill_data;
  end

  always_ff @(posedge entry2_clock) begin
    entry2 <= fill_data;
  end

  // Load head entry
  always_comb begin
    case (read_pointer)
      2'd0:    ring_head = entry0;
      2'd1:    ring_head = entry1;
      default: ring_head = entry2;
    endcase
  end

  trf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    s_out_data <= head_from_ring ? ring_head : fill_data;
  end

  // Clear the data valid one stage ahead of the top logic's reset
  always_ff @(posedge clk) begin
    if (!output_reset_n) begin
      s_out_valid <= 1'b0;
    end else begin
      s_out_valid <= s_out_ready ? head_wanted : (s_out_valid | head_wanted);
    end
  end

endmodule
