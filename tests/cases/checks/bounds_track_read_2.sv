// htf_track_out with reads held back at two words queued or in flight,
// which leaves a bubble in the track link at full rate
module htf_track_out
  import htf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic start,
  input  logic complete,
  output logic reserve_ok,

  input  logic track_write,
  input  logic [63:0] track_word,

  input  logic trailer_write,
  input  logic [8:0] trailer_kept,
  input  logic [8:0] trailer_dropped,
  input  logic [TILE_DROP_WIDTH-1:0] trailer_tile_drops,
  input  logic [STORE_DROP_WIDTH-1:0] trailer_store_drops,
  input  logic [7:0] trailer_number,
  input  logic trailer_aborted,
  input  logic trailer_half,
  input  logic [CONFIG_TAG_WIDTH-1:0] trailer_tag,

  output logic track_valid,
  input  logic track_ready,
  output logic [63:0] track_data,
  output logic track_last
);

  // A start reaches the reserved count three cycles after the lane decided
  // it, so up to three more starts can pass the flag unseen. The limit keeps
  // room for them, for the new candidate and for the trailer.
  localparam int RESERVE_LIMIT = 5;

  // buffer pointers and reservations
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] reserved;
  logic [6:0] occupied;
  logic [7:0] available;
  logic [7:0] tracks;
  logic read_enable;

  // A read frees its entry, because the word moves on into the output
  // queue. The queue and the output register hold at most four words
  // outside the buffer and take no part in the count.
  assign occupied = write_pointer - read_pointer;
  assign available = 8'(TRACK_ENTRIES) - occupied - reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      reserved <= '0;
      reserve_ok <= 1'b0;
      tracks <= '0;
    end else begin
      if (track_write || trailer_write) write_pointer <= write_pointer + 1'b1;
      if (read_enable) read_pointer <= read_pointer + 1'b1;
      reserved <= reserved + start - complete;
      reserve_ok <= available >= 8'(RESERVE_LIMIT);
      if (trailer_write) tracks <= '0;
      else if (track_write) tracks <= tracks + 1'b1;
    end
  end

  // buffer memory
  logic [63:0] trailer_word;
  logic [TRACK_ENTRIES-1:0] last_flag;
  logic [63:0] read_data;

  assign trailer_word = {2'b00, trailer_tag, trailer_half, trailer_aborted, trailer_number, tracks,
                         trailer_store_drops, trailer_tile_drops, trailer_dropped, trailer_kept};

  logic flag_clk;

  htf_clock_gate u_flag_gate (
    .clk(clk),
    .enable(track_write || trailer_write),
    .test_enable(scan_en),
    .gated_clk(flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    last_flag[write_pointer[5:0]] <= trailer_write;
  end

  htf_sram_track u_sram (
    .clk(clk),
    .read_enable(read_enable),
    .read_addr(read_pointer[5:0]),
    .read_data(read_data),
    .write_enable(track_write || trailer_write),
    .write_addr(write_pointer[5:0]),
    .write_data(trailer_write ? trailer_word : track_word),
    .write_mask('1)
  );

  // output queue
  // Three words cover a read in flight while the output register waits, so
  // the read does not depend on track_ready in the same cycle. The words
  // stay where they are written and a head pointer moves. The ring has four
  // slots so that the 2-bit pointers wrap by themselves and every pointer
  // value names a slot; at most three of them are full.
  logic [1:0] queue_count;
  // packed, since each slot is written on its own gated clock
  logic [3:0][63:0] queue_data;
  logic [3:0] queue_last;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic in_flight;
  logic flight_last;
  logic load;
  logic track_valid_q;

  assign read_enable = occupied != '0 && {1'b0, queue_count} + in_flight < 3'd2;
  assign load = queue_count != '0 && (!track_valid_q || track_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      in_flight <= read_enable;
      queue_count <= queue_count + in_flight - load;
      if (load) queue_head <= queue_head + 2'd1;
      if (in_flight) queue_tail <= queue_tail + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    flight_last <= last_flag[read_pointer[5:0]];
  end

  for (genvar i = 0; i < 4; i++) begin : g_slot
    logic slot_clk;

    htf_clock_gate u_gate (
      .clk(clk),
      .enable(in_flight && queue_tail == i),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      queue_data[i] <= read_data;
      queue_last[i] <= flight_last;
    end
  end

  // output register
  // Every track link output comes from a flop, and track_valid from one
  // gated by the reset, as stub_ready is: it falls as soon as the port does,
  // power-up included, and does not wait for a clk edge. track_ready reaches
  // the count, the head pointer, the valid flop and the gate of the data
  // register, and never the select or the input of the data bits.
  logic output_clk;

  htf_clock_gate u_output_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    track_data <= queue_data[queue_head];
  end

  assign track_valid = track_valid_q && rst_n;

  // track_last is a control output, so it is known from reset on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid_q <= 1'b0;
      track_last <= 1'b0;
    end else begin
      track_valid_q <= queue_count != '0 || (track_valid_q && !track_ready);
      if (load) track_last <= queue_last[queue_head];
    end
  end

endmodule
