module htf_ahb_slave
  import htf_pkg::*;
(
  input  logic ahb_hclk,
  input  logic rst_n,
  input  logic core_reset_n,
  input  logic scan_en,

  input  logic ahb_hsel,
  input  logic [AHB_ADDR_WIDTH-1:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic commit_request,
  input  logic commit_acknowledge,
  output logic [STEP_WIDTH-1:0] committed_step,
  output logic [GAIN_ORDINALS*2*GAIN_WIDTH-1:0] committed_gains,
  output logic [CONFIG_TAG_WIDTH-1:0] committed_tag,

  output logic counter_request,
  output logic [2:0] counter_select,
  input  logic counter_acknowledge,
  input  logic [31:0] counter_value
);

  localparam int GAINS_WIDTH = GAIN_ORDINALS * 2 * GAIN_WIDTH;
  localparam logic [31:0] ID_VALUE = 32'h4854_4601;
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STEP = 10'h002;
  localparam logic [9:0] WORD_GAIN = 10'h008;
  localparam logic [9:0] WORD_COUNTER = 10'h010;
  localparam int COUNTERS = 5;

  // acknowledges from the core
  logic commit_acknowledge_sync;
  logic counter_acknowledge_sync;

  htf_sync u_commit_acknowledge_sync (
    .clk(ahb_hclk),
    .rst_n(rst_n),
    .d(commit_acknowledge),
    .q(commit_acknowledge_sync)
  );

  htf_sync u_counter_acknowledge_sync (
    .clk(ahb_hclk),
    .rst_n(rst_n),
    .d(counter_acknowledge),
    .q(counter_acknowledge_sync)
  );

  // A master on the same reset leaves it one edge before the slave, so its
  // first address phase can meet the slave's last reset edge. That transfer
  // is held for one wait state and then decoded as if it came at the next edge.
  logic reset_left;
  logic held_phase;
  logic [AHB_ADDR_WIDTH-1:0] held_address;
  logic held_write;
  logic [2:0] held_size;
  logic held_now;
  logic address_phase;
  logic readyout;

  always_ff @(posedge ahb_hclk) begin
    reset_left <= rst_n;
  end

  always_ff @(posedge ahb_hclk) begin
    if (!rst_n) begin
      held_phase <= address_phase;
      held_address <= ahb_haddr;
      held_write <= ahb_hwrite;
      held_size <= ahb_hsize;
    end
  end

  assign held_now = held_phase && rst_n && !reset_left;
  assign ahb_hreadyout = readyout && !held_now;
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout;

  // address decode
  logic take;
  logic [AHB_ADDR_WIDTH-1:0] address;
  logic write;
  logic [2:0] size;
  logic [9:0] word;
  logic is_id;
  logic is_control;
  logic is_step;
  logic is_gain;
  logic is_counter;
  logic mapped;
  logic access_error;
  logic commit_busy;
  logic commit_pending;
  logic commit_now;

  assign take = rst_n && (address_phase || held_now);
  assign address = held_now ? held_address : ahb_haddr;
  assign write = held_now ? held_write : ahb_hwrite;
  assign size = held_now ? held_size : ahb_hsize;
  assign word = address[AHB_ADDR_WIDTH-1:2];
  assign is_id = word == WORD_ID;
  assign is_control = word == WORD_CONTROL;
  assign is_step = word == WORD_STEP;
  assign is_gain = word[9:3] == WORD_GAIN[9:3];
  assign is_counter = word >= WORD_COUNTER && word < WORD_COUNTER + 10'(COUNTERS);
  assign mapped = address[1:0] == 2'b00 && (is_id || is_control || is_step || is_gain || is_counter);

  // a commit in its data phase counts as pending for the transfer behind it
  assign commit_busy = commit_pending || commit_now;

  // every write to CONTROL is refused while a commit is pending or the core is in reset,
  // because the write data arrives only after the response is chosen
  assign access_error = size != 3'd2
      || !mapped
      || (write && (is_id || is_counter))
      || (write && is_control && (commit_busy || !core_reset_n))
      || (!write && is_counter && !core_reset_n);

  // data phase
  logic write_phase;
  logic counter_wait;
  logic [9:0] phase_word;
  logic [31:0] counter_data;

  always_ff @(posedge ahb_hclk) begin
    if (!rst_n) begin
      readyout <= 1'b1;
      ahb_hresp <= 1'b0;
      write_phase <= 1'b0;
      counter_wait <= 1'b0;
    end else begin
      write_phase <= 1'b0;
      if (take) begin
        readyout <= !(access_error || is_counter);
        ahb_hresp <= access_error;
        write_phase <= write && !access_error;
        counter_wait <= is_counter && !access_error;
      end else if (!readyout && ahb_hresp) begin
        readyout <= 1'b1;
      end else if (counter_wait) begin
        if (!core_reset_n) begin
          counter_wait <= 1'b0;
          ahb_hresp <= 1'b1;
        end else if (counter_request && counter_acknowledge_sync) begin
          counter_wait <= 1'b0;
          readyout <= 1'b1;
        end
      end else begin
        readyout <= 1'b1;
        ahb_hresp <= 1'b0;
      end
    end
  end

  // registers without a reset take nothing from the bus in reset
  always_ff @(posedge ahb_hclk) begin
    if (take) phase_word <= word;
  end

  always_ff @(posedge ahb_hclk) begin
    if (rst_n && counter_wait && counter_request && counter_acknowledge_sync) counter_data <= counter_value;
  end

  // working registers
  logic [STEP_WIDTH-1:0] working_step;
  logic [GAINS_WIDTH-1:0] working_gains;

  always_ff @(posedge ahb_hclk) begin
    if (!rst_n) begin
      working_step <= '0;
      working_gains <= '0;
    end else if (write_phase) begin
      if (phase_word == WORD_STEP) working_step <= ahb_hwdata[STEP_WIDTH-1:0];
      for (int n = 0; n < GAIN_ORDINALS; n++) begin
        if (phase_word == WORD_GAIN + 10'(n)) begin
          working_gains[2*GAIN_WIDTH*n +: GAIN_WIDTH] <= ahb_hwdata[GAIN_WIDTH-1:0];
          working_gains[2*GAIN_WIDTH*n+GAIN_WIDTH +: GAIN_WIDTH] <= ahb_hwdata[16 +: GAIN_WIDTH];
        end
      end
    end
  end

  // commit
  logic committed_valid;
  logic load_owed;
  logic [CONFIG_TAG_WIDTH-1:0] commit_count;
  logic [CONFIG_TAG_WIDTH-1:0] completed_tag;
  logic committed_clk;

  // the port clears the synchronizer at once, so a write whose data phase is
  // cut by the fabric reset commits nothing
  assign commit_now = rst_n && write_phase && phase_word == WORD_CONTROL && ahb_hwdata[0];
  // the tag and the pending bit change in the same cycle; a commit written while the
  // acknowledge is still falling waits in load_owed for its request
  assign commit_pending = commit_request || (load_owed && committed_valid);

  // the committed copy has no reset, so a fabric reset never changes a set that the core is loading
  htf_clock_gate u_committed_clock_gate (
    .clk(ahb_hclk),
    .enable(commit_now),
    .test_enable(scan_en),
    .gated_clk(committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    committed_step <= working_step;
    committed_gains <= working_gains;
    committed_tag <= commit_count + CONFIG_TAG_WIDTH'(1);
  end

  // a core reset ends the handshake, and the copy is sent again once the core is out of reset
  always_ff @(posedge ahb_hclk) begin
    if (!rst_n) begin
      committed_valid <= 1'b0;
      load_owed <= 1'b0;
      commit_request <= 1'b0;
      commit_count <= '0;
      completed_tag <= '0;
    end else begin
      if (!core_reset_n) begin
        commit_request <= 1'b0;
        load_owed <= 1'b1;
      end else if (commit_request && commit_acknowledge_sync) begin
        commit_request <= 1'b0;
        completed_tag <= committed_tag;
      end else if (load_owed && committed_valid && !commit_request && !commit_acknowledge_sync) begin
        commit_request <= 1'b1;
        load_owed <= 1'b0;
      end
      if (commit_now) begin
        committed_valid <= 1'b1;
        load_owed <= 1'b1;
        commit_count <= commit_count + CONFIG_TAG_WIDTH'(1);
      end
    end
  end

  // counter read
  always_ff @(posedge ahb_hclk) begin
    if (!rst_n) begin
      counter_request <= 1'b0;
    end else if (!core_reset_n) begin
      counter_request <= 1'b0;
    end else if (counter_request && counter_acknowledge_sync) begin
      counter_request <= 1'b0;
    end else if (counter_wait && !counter_request && !counter_acknowledge_sync) begin
      counter_request <= 1'b1;
    end
  end

  always_ff @(posedge ahb_hclk) begin
    if (take && is_counter) counter_select <= 3'(word - WORD_COUNTER);
  end

  // read data
  always_comb begin
    ahb_hrdata = '0;
    if (phase_word == WORD_ID) begin
      ahb_hrdata = ID_VALUE;
    end else if (phase_word == WORD_CONTROL) begin
      ahb_hrdata[0] = commit_pending;
      ahb_hrdata[1] = committed_valid;
      ahb_hrdata[2] = !core_reset_n;
      ahb_hrdata[7:4] = completed_tag;
    end else if (phase_word == WORD_STEP) begin
      ahb_hrdata[STEP_WIDTH-1:0] = working_step;
    end else if (phase_word[9:3] == WORD_GAIN[9:3]) begin
      ahb_hrdata[GAIN_WIDTH-1:0] = working_gains[2*GAIN_WIDTH*phase_word[2:0] +: GAIN_WIDTH];
      ahb_hrdata[16 +: GAIN_WIDTH] = working_gains[2*GAIN_WIDTH*phase_word[2:0]+GAIN_WIDTH +: GAIN_WIDTH];
    end else begin
      ahb_hrdata = counter_data;
    end
  end

endmodule
