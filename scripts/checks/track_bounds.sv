module htf_track_rate_bounds #(
  parameter int OFFER_CYCLES = 4
) (
  input logic clk,
  input logic rst_n,
  input logic track_ready,
  input logic track_valid,
  input logic [6:0] buffer_words
);

  // A word is offered on the ports OFFER_CYCLES after its write at the
  // earliest (Interface, Track link), and one cycle less after it is first
  // held in the track buffer. A word must be taken in every cycle whose
  // track_ready has stayed high since the buffer held words that many
  // cycles before.
  int ready_cycles = 0;
  logic [OFFER_CYCLES-2:0] held = '0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      ready_cycles = 0;
      held = '0;
    end else begin
      ready_cycles = (track_ready === 1'b1) ? ready_cycles + 1 : 0;
      if (ready_cycles >= OFFER_CYCLES && held[OFFER_CYCLES-2])
        assert (track_valid === 1'b1)
          else $error("bound track_rate: no word taken by %m after %0d cycles of track_ready, with words in the track buffer %0d cycles before",
                      ready_cycles, OFFER_CYCLES - 1);
      held = {held[OFFER_CYCLES-3:0], (buffer_words != '0) === 1'b1};
    end
  end

endmodule
