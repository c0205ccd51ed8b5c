`timescale 1ns/1ps

module htf_reset_tb;

  localparam real CLK_PERIOD = 0.678;
  localparam real HCLK_PERIOD = 2.5;
  localparam real RESET_LOW = 4 * HCLK_PERIOD;
  localparam int CHECKED = 7;

  logic clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  logic stub_valid = 1'b0;
  logic stub_ready;
  logic [63:0] stub_data = '0;
  logic stub_last = 1'b0;
  logic track_valid;
  logic track_ready = 1'b1;
  logic [63:0] track_data;
  logic track_last;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic [37:0] scan_in = '0;
  logic [37:0] scan_out;

  // a single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(HCLK_PERIOD / 2) ahb_hclk = !ahb_hclk;

  htf_top dut (.*);

  // x monitor
  string names [CHECKED] = '{"stub_ready", "track_valid", "track_last", "ahb_hreadyout",
                             "ahb_hresp", "tile hit_valid", "tile hit_last"};
  int samples [CHECKED];
  int unknown [CHECKED];
  bit checking = 1'b0;
  string first_fault = "";

  function automatic void sample(int index, logic [7:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      unknown[index]++;
      if (first_fault == "")
        first_fault = $sformatf("%s is %b at %0.3f ns", names[index], value, $realtime);
    end
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      sample(0, stub_ready);
      sample(1, track_valid);
      sample(2, track_last);
      sample(5, dut.hit_valid);
      sample(6, dut.hit_last);
    end
  end

  always @(posedge ahb_hclk) begin
    if (checking) begin
      sample(3, ahb_hreadyout);
      sample(4, ahb_hresp);
    end
  end

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(posedge ahb_hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    do @(posedge ahb_hclk); while (ahb_hreadyout !== 1'b1);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    do @(posedge ahb_hclk); while (ahb_hreadyout !== 1'b1);
  endtask

  initial begin
    // both resets from power-up, for the shortest time allowed
    #(RESET_LOW);
    checking = 1'b1;
    #(HCLK_PERIOD / 4);
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    #(100 * CLK_PERIOD);

    // a commit, which wakes the core side
    ahb_write(12'h008, 32'd100);
    ahb_write(12'h004, 32'd1);
    #(400 * CLK_PERIOD);

    // the core alone, while the fabric side runs on
    rst_n = 1'b0;
    #(RESET_LOW);
    rst_n = 1'b1;
    #(400 * CLK_PERIOD);

    $display("signal            samples  unknown");
    for (int index = 0; index < CHECKED; index++)
      $display("%s%s %8d %8d", names[index], {(16 - names[index].len()){" "}}, samples[index],
               unknown[index]);
    if (first_fault != "") begin
      $display("CHECK reset FAIL: %s", first_fault);
      $error("unknown control output");
    end else begin
      $display("CHECK reset PASS");
    end
    $finish;
  end

endmodule
