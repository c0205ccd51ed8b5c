module htf_trailer_interval (
  input logic clk,
  input logic rst_n,
  input logic stub_valid,
  input logic track_valid,
  input logic track_ready,
  input logic track_last
);

  // The interval between two trailers taken on the track link, counted only
  // while the stub source offered a word and the sink was ready in every
  // cycle, so that neither side of the bench stretched it. Each new longest
  // interval is printed.
  longint cycle = 0;
  longint last_trailer = -1;
  longint longest = 0;
  bit unbroken = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      last_trailer = -1;
      unbroken = 1'b0;
    end else begin
      if (stub_valid !== 1'b1 || track_ready !== 1'b1) unbroken = 1'b0;
      if (track_valid === 1'b1 && track_ready === 1'b1 && track_last === 1'b1) begin
        if (last_trailer >= 0 && unbroken && cycle - last_trailer > longest) begin
          longest = cycle - last_trailer;
          $display("trailer interval %0d cycles at cycle %0d", longest, cycle);
        end
        last_trailer = cycle;
        unbroken = 1'b1;
      end
    end
  end

endmodule
