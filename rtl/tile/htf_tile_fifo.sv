module htf_tile_fifo
  import htf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic write_low,
  input  logic write_high,
  input  logic [BIN_WIDTH-1:0] bin_low,
  input  logic [BIN_WIDTH-1:0] bin_high,
  input  logic [HIT_WIDTH-HIT_INDEX_LSB-1:0] fields,
  input  logic read,
  output logic nonempty,
  output logic [BIN_WIDTH-1:0] head_bin,
  output logic [HIT_WIDTH-HIT_INDEX_LSB-1:0] head_fields,
  output logic [1:0] drops
);

  localparam int POINTER_WIDTH = $clog2(COLUMN_FIFO_DEPTH);
  localparam int ENTRY_WIDTH = HIT_WIDTH - HIT_INDEX_LSB + BIN_WIDTH;
  localparam logic [POINTER_WIDTH:0] DEPTH = (POINTER_WIDTH + 1)'(COLUMN_FIFO_DEPTH);

  logic [POINTER_WIDTH:0] count;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COLUMN_FIFO_DEPTH-1:0][ENTRY_WIDTH-1:0] entries;

  // admission
  // both writes are judged against the entries free at the start of the cycle,
  // so a read in the same cycle does not make room for them
  logic accept_first;
  logic accept_second;
  logic [BIN_WIDTH-1:0] first_bin;

  assign accept_first = (write_low || write_high) && count < DEPTH;
  assign accept_second = write_low && write_high && count < DEPTH - 1'b1;
  assign first_bin = write_low ? bin_low : bin_high;
  assign drops = 2'(write_low) + 2'(write_high) - 2'(accept_first) - 2'(accept_second);

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      count <= count + (POINTER_WIDTH + 1)'(accept_first) + (POINTER_WIDTH + 1)'(accept_second)
             - (POINTER_WIDTH + 1)'(read);
      write_pointer <= write_pointer + POINTER_WIDTH'(accept_first) + POINTER_WIDTH'(accept_second);
      read_pointer <= read_pointer + POINTER_WIDTH'(read);
    end
  end

  assign nonempty = count != 0;

  // storage, one clock gate an entry
  for (genvar slot = 0; slot < COLUMN_FIFO_DEPTH; slot++) begin : g_entry
    logic take_first;
    logic take_second;
    logic entry_clk;
    logic [ENTRY_WIDTH-1:0] entry;

    assign take_first = accept_first && write_pointer == POINTER_WIDTH'(slot);
    assign take_second = accept_second && write_pointer + 1'b1 == POINTER_WIDTH'(slot);

    htf_clock_gate u_clock_gate (
      .clk(clk),
      .enable(take_first || take_second),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {fields, take_first ? first_bin : bin_high};
    end

    assign entries[slot] = entry;
  end

  assign {head_fields, head_bin} = entries[read_pointer];

endmodule
