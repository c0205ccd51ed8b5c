module htf_hit_store
  import htf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic hit_valid,
  input  logic hit_last,
  input  logic [HIT_WIDTH-1:0] hit_data,

  input  logic read_half,
  input  logic release_half,
  output logic [1:0] closed,
  output logic [TILE_DROP_WIDTH-1:0] read_tile_drops,
  output logic [STORE_DROP_WIDTH-1:0] read_store_drops,

  input  logic [3:0] table_index,
  output logic [STORE_CANDIDATES-1:0] table_valid,
  output logic [BIN_WIDTH+COLUMN_WIDTH-1:0] table_cell,
  output logic [6:0] table_count,
  output logic [5:0] table_last,

  input  logic read_enable,
  input  logic [5:0] read_addr,
  output logic [63:0] read_data
);

  localparam int CELL_WIDTH = BIN_WIDTH + COLUMN_WIDTH;
  localparam int COUNT_WIDTH = 7;
  localparam int ADDR_WIDTH = 6;

  // input register
  logic in_valid;
  logic in_last;
  logic [HIT_WIDTH-1:0] in_data;
  logic [COUNT_WIDTH-1:0] write_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= hit_valid;
      in_last <= hit_last;
    end
  end

  // A record that reaches a full half is dropped unread, so the data loads
  // only for trailers and for records that can still find room. The count
  // only grows until a trailer clears it, and that trailer may sit in the
  // input register as the record arrives.
  logic in_clk;

  htf_clock_gate u_in_gate (
    .clk(clk),
    .enable(hit_valid && (hit_last || !write_count[COUNT_WIDTH-1] || (in_valid && in_last))),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= hit_data;
  end

  // per-half state
  logic write_half;
  logic [1:0][STORE_CANDIDATES-1:0] entry_valid;
  logic [1:0][STORE_DROP_WIDTH-1:0] store_drops;
  logic [1:0][TILE_DROP_WIDTH-1:0] tile_drops;

  // Packed, since each half is written on its own gated clock: an unpacked
  // array written from two clocks reads as one memory with two write clocks.
  logic [1:0][STORE_CANDIDATES-1:0][CELL_WIDTH-1:0] entry_cell;
  logic [1:0][STORE_CANDIDATES-1:0][COUNT_WIDTH-1:0] entry_count;
  logic [1:0][STORE_CANDIDATES-1:0][ADDR_WIDTH-1:0] entry_last;

  // table match
  logic [CELL_WIDTH-1:0] in_cell;
  logic [1:0][STORE_CANDIDATES-1:0] active_valid;
  logic [1:0][STORE_CANDIDATES-1:0] match_half;
  logic [1:0][STORE_CANDIDATES-1:0] free_half;
  logic [1:0][STORE_CANDIDATES-1:0] allocate_half;
  logic [STORE_CANDIDATES-1:0] match;
  logic [ADDR_WIDTH-1:0] prev_addr;
  logic [ADDR_WIDTH-1:0] next_addr;
  logic is_record;
  logic has_room;
  logic hit_any;
  logic accept;

  assign in_cell = in_data[CELL_WIDTH-1:0];
  assign is_record = in_valid && !in_last;
  assign has_room = !write_count[COUNT_WIDTH-1];
  assign next_addr = write_count[ADDR_WIDTH-1:0];

  // Both halves are compared against valid bits that already carry the
  // write half, so the half select stays out of the compare path.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < STORE_CANDIDATES; i++) begin
        match_half[h][i] = active_valid[h][i] && entry_cell[h][i] == in_cell;
      end
    end
  end

  // entries fill in order, so the first free one follows the last valid one
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      free_half[h][0] = write_half == h && !entry_valid[h][0];
      for (int i = 1; i < STORE_CANDIDATES; i++) begin
        free_half[h][i] = write_half == h && !entry_valid[h][i] && entry_valid[h][i-1];
      end
    end
  end

  assign match = match_half[0] | match_half[1];
  assign hit_any = |match;

  assign accept = is_record && has_room && (hit_any || !entry_valid[write_half][STORE_CANDIDATES-1]);

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      allocate_half[h] = (is_record && has_room && !hit_any) ? free_half[h] : '0;
    end
  end

  always_comb begin
    prev_addr = '0;
    for (int i = 0; i < STORE_CANDIDATES; i++) begin
      if (match[i]) prev_addr |= entry_last[write_half][i];
    end
  end

  // candidate tables
  // The gate of a half opens for every record that has room. The matching
  // entry and the first free one are both written, so the entry selects do
  // not wait for the match of the whole table. A free entry written beside a
  // match stays invalid and is written again when it is allocated.
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic half_clk;

    htf_clock_gate u_gate (
      .clk(clk),
      .enable(is_record && has_room && write_half == h),
      .test_enable(scan_en),
      .gated_clk(half_clk)
    );

    for (genvar i = 0; i < STORE_CANDIDATES; i++) begin : g_entry
      always_ff @(posedge half_clk) begin
        if (match_half[h][i] || free_half[h][i]) begin
          entry_cell[h][i] <= in_cell;
          entry_count[h][i] <= match_half[h][i] ? entry_count[h][i] + 1'b1 : COUNT_WIDTH'(1);
          entry_last[h][i] <= next_addr;
        end
      end
    end
  end

  // counts, drops and half switching
  logic write_half_next;
  logic [1:0][STORE_CANDIDATES-1:0] valid_next;

  always_comb begin
    write_half_next = write_half;
    if (in_valid && in_last) write_half_next = !write_half;

    valid_next = entry_valid;
    for (int h = 0; h < 2; h++) begin
      if (release_half && read_half == h) valid_next[h] = '0;
      else valid_next[h] = entry_valid[h] | allocate_half[h];
    end
  end

  // a drop is counted one cycle late, which is still before the half closes
  logic dropped;
  logic dropped_half;

  always_ff @(posedge clk) begin
    if (!rst_n) dropped <= 1'b0;
    else dropped <= is_record && !accept;
    dropped_half <= write_half;
  end

  // The valid bits and the record count change only with a record that has
  // room, a trailer, a release or the reset. Between those the active bits
  // still equal the valid bits of the write half, so holding them is the
  // same as loading them.
  logic valid_clk;

  htf_clock_gate u_valid_gate (
    .clk(clk),
    .enable((in_valid && (in_last || has_room)) || release_half || !rst_n),
    .test_enable(scan_en),
    .gated_clk(valid_clk)
  );

  // The record count serves only the half being written. The next half
  // cannot receive records before it has been released, so the count
  // restarts at each tile trailer.
  always_ff @(posedge valid_clk) begin
    if (!rst_n || (in_valid && in_last)) write_count <= '0;
    else if (accept) write_count <= write_count + 1'b1;
  end

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      active_valid <= '0;
    end else begin
      entry_valid <= valid_next;
      for (int h = 0; h < 2; h++) begin
        active_valid[h] <= write_half_next == h ? valid_next[h] : '0;
      end
    end
  end

  // half status, changed by trailers and releases
  logic status_clk;

  htf_clock_gate u_status_gate (
    .clk(clk),
    .enable((in_valid && in_last) || release_half || !rst_n),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      write_half <= 1'b0;
      tile_drops <= '0;
      closed <= '0;
    end else begin
      write_half <= write_half_next;
      for (int h = 0; h < 2; h++) begin
        if (release_half && read_half == h) begin
          closed[h] <= 1'b0;
        end else if (write_half == h && in_valid && in_last) begin
          tile_drops[h] <= in_data[TILE_DROP_WIDTH-1:0];
          closed[h] <= 1'b1;
        end
      end
    end
  end

  // drop counts
  logic drop_clk;

  htf_clock_gate u_drop_gate (
    .clk(clk),
    .enable(dropped || release_half || !rst_n),
    .test_enable(scan_en),
    .gated_clk(drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    if (!rst_n) begin
      store_drops <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (release_half && read_half == h) store_drops[h] <= '0;
        if (dropped && dropped_half == h && store_drops[h] != '1) begin
          store_drops[h] <= store_drops[h] + 1'b1;
        end
      end
    end
  end

  // record memory
  logic write_enable;
  logic [6:0] write_addr;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) write_enable <= 1'b0;
    else write_enable <= accept;
  end

  // the memory takes address and data only with write_enable, which follows
  // an accepted record
  logic write_clk;

  htf_clock_gate u_write_gate (
    .clk(clk),
    .enable(is_record && has_room),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= {write_half, next_addr};
    write_data <= {7'd0, hit_any, prev_addr, in_data};
  end

  htf_sram_hit u_sram (
    .clk(clk),
    .read_enable(read_enable),
    .read_addr({read_half, read_addr}),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data(write_data),
    .write_mask('1)
  );

  // table read for the lane
  always_ff @(posedge clk) begin
    table_valid <= entry_valid[read_half];
    table_cell <= entry_cell[read_half][table_index];
    table_count <= entry_count[read_half][table_index];
    table_last <= entry_last[read_half][table_index];
  end

  assign read_tile_drops = tile_drops[read_half];
  assign read_store_drops = store_drops[read_half];

endmodule
