module htf_feeder
  import htf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic stub_valid,
  output logic stub_ready,
  input  logic [63:0] stub_data,
  input  logic stub_last,

  input  logic cfg_loaded,
  input  logic [STEP_WIDTH-1:0] cfg_step,
  input  logic [GAIN_ORDINALS*2*GAIN_WIDTH-1:0] cfg_gains,
  input  logic [CONFIG_TAG_WIDTH-1:0] cfg_tag,

  output logic spine_valid,
  output logic [1:0] spine_cmd,
  output logic [INDEX_WIDTH-1:0] spine_index,
  output logic [PHI_WIDTH-1:0] spine_phi,
  output logic [R_WIDTH-1:0] spine_r,
  output logic [LAYER_WIDTH-1:0] spine_layer,
  output logic [RTERM_WIDTH-1:0] spine_rterm,

  output logic event_valid,
  output logic [7:0] event_number,
  output logic [8:0] event_kept,
  output logic [8:0] event_dropped,
  output logic event_aborted,
  output logic [CONFIG_TAG_WIDTH-1:0] event_tag,
  output logic [STEP_WIDTH-1:0] event_step,
  output logic [GAIN_ORDINALS*2*GAIN_WIDTH-1:0] event_gains,
  input  logic half_free,
  input  logic trailers_done
);

  localparam int GAINS_WIDTH = GAIN_ORDINALS * 2 * GAIN_WIDTH;
  localparam int STORED_WIDTH = STUB_RTERM_LSB;
  localparam int PRODUCT_WIDTH = R_WIDTH + STEP_WIDTH;
  localparam logic [8:0] DROPPED_MAX = '1;

  // stub link, where the ports only reach the input register and the ready logic
  logic stub_ready_q;
  logic accept;
  logic ready_next;
  logic ready_open;
  logic ready_buffer;
  logic [1:0] buffer_busy;
  logic [1:0] buffer_complete;
  logic release_buffer;
  logic read_buffer;

  assign stub_ready = stub_ready_q && rst_n;
  assign accept = stub_valid && stub_ready;

  // the buffer released in this cycle is seen as busy, which costs one cycle of ready
  always_comb begin
    if (accept && stub_last) ready_next = !buffer_busy[!ready_buffer];
    else if (accept) ready_next = 1'b1;
    else ready_next = ready_open || !buffer_busy[ready_buffer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stub_ready_q <= 1'b0;
      ready_open <= 1'b0;
      ready_buffer <= 1'b0;
    end else begin
      stub_ready_q <= ready_next && cfg_loaded;
      if (accept) begin
        ready_open <= !stub_last;
        if (stub_last) ready_buffer <= !ready_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_busy <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (release_buffer && read_buffer == 1'(b)) buffer_busy[b] <= 1'b0;
        else if (accept && ready_buffer == 1'(b)) buffer_busy[b] <= 1'b1;
      end
    end
  end

  logic in_valid;
  logic in_last;
  logic in_first;
  logic in_buffer;
  logic [STORED_WIDTH-1:0] in_word;

  // configuration per buffer, taken as the first word leaves the input register
  for (genvar b = 0; b < 2; b++) begin : g_config
    logic capture;
    logic gated_clk;
    logic [STEP_WIDTH-1:0] step;
    logic [GAINS_WIDTH-1:0] gains;
    logic [CONFIG_TAG_WIDTH-1:0] tag;

    assign capture = in_valid && in_first && in_buffer == 1'(b);

    htf_clock_gate u_clock_gate (
      .clk(clk),
      .enable(capture),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      step <= cfg_step;
      gains <= cfg_gains;
      tag <= cfg_tag;
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) in_valid <= 1'b0;
    else in_valid <= accept;
    in_last <= stub_last;
    in_first <= !ready_open;
    in_buffer <= ready_buffer;
    in_word <= stub_data[STORED_WIDTH-1:0];
  end

  // stub limit and drop counts
  logic drop_mode;
  logic keep;
  logic [8:0] link_kept;
  logic [8:0] link_dropped;
  logic [8:0] kept_next;
  logic [8:0] dropped_base;
  logic [8:0] dropped_next;

  assign keep = !drop_mode && (in_first || !link_kept[8]);
  assign kept_next = (in_first ? 9'd0 : link_kept) + 9'(keep);
  assign dropped_base = in_first ? 9'd0 : link_dropped;
  assign dropped_next = (!keep && dropped_base != DROPPED_MAX) ? dropped_base + 9'd1 : dropped_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_mode <= 1'b1;
      link_kept <= '0;
      link_dropped <= '0;
    end else if (in_valid) begin
      link_kept <= kept_next;
      link_dropped <= dropped_next;
      if (in_last) drop_mode <= 1'b0;
    end
  end

  logic [8:0] buffer_kept [2];
  logic [8:0] buffer_dropped [2];
  logic [1:0] buffer_aborted;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (in_valid && in_last && in_buffer == 1'(b)) begin
        buffer_kept[b] <= kept_next;
        buffer_dropped[b] <= dropped_next;
        buffer_aborted[b] <= drop_mode;
      end
    end
  end

  // link stage
  logic link_write;
  logic link_finish;
  logic link_buffer;
  logic [7:0] link_addr;
  logic [STORED_WIDTH-1:0] link_word;
  logic [STEP_WIDTH-1:0] link_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_write <= 1'b0;
      link_finish <= 1'b0;
    end else begin
      link_write <= in_valid && keep;
      link_finish <= in_valid && in_last;
    end
    link_buffer <= in_buffer;
  end

  // Address, word and step go on only towards a buffer write, so each stage
  // loads them with the write of the stage before. The buffer flag also
  // marks a finished buffer and loads in every cycle.
  logic link_clk;

  htf_clock_gate u_link_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_addr <= in_first ? 8'd0 : link_kept[7:0];
    link_word <= in_word;
    // the buffer's copy is written at this same edge for a first word
    if (in_first) link_step <= cfg_step;
    else link_step <= in_buffer ? g_config[1].step : g_config[0].step;
  end

  // partial products, split on the step so that each stage stays shallow
  localparam int STEP_LOW = STEP_WIDTH / 2;
  localparam int STEP_HIGH = STEP_WIDTH - STEP_LOW;

  logic partial_write;
  logic partial_finish;
  logic partial_buffer;
  logic [7:0] partial_addr;
  logic [STORED_WIDTH-1:0] partial_word;
  logic [R_WIDTH+STEP_LOW-1:0] partial_low;
  logic [R_WIDTH+STEP_HIGH-1:0] partial_high;
  logic [R_WIDTH-1:0] link_r;

  assign link_r = link_word[STUB_R_LSB +: R_WIDTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_write <= 1'b0;
      partial_finish <= 1'b0;
    end else begin
      partial_write <= link_write;
      partial_finish <= link_finish;
    end
    partial_buffer <= link_buffer;
  end

  logic partial_clk;

  htf_clock_gate u_partial_gate (
    .clk(clk),
    .enable(link_write),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_addr <= link_addr;
    partial_word <= link_word;
    partial_low <= link_r * link_step[STEP_LOW-1:0];
    partial_high <= link_r * link_step[STEP_WIDTH-1 -: STEP_HIGH];
  end

  // product stage
  logic product_write;
  logic product_finish;
  logic product_buffer;
  logic [7:0] product_addr;
  logic [STORED_WIDTH-1:0] product_word;
  logic [RTERM_WIDTH-1:0] product_rterm;
  logic [PRODUCT_WIDTH-1:0] product;

  assign product = (PRODUCT_WIDTH'(partial_high) << STEP_LOW) + PRODUCT_WIDTH'(partial_low);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_write <= 1'b0;
      product_finish <= 1'b0;
    end else begin
      product_write <= partial_write;
      product_finish <= partial_finish;
    end
    product_buffer <= partial_buffer;
  end

  logic product_clk;

  htf_clock_gate u_product_gate (
    .clk(clk),
    .enable(partial_write),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_addr <= partial_addr;
    product_word <= partial_word;
    product_rterm <= product[RTERM_SHIFT +: RTERM_WIDTH];
  end

  // pass sequencer
  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_PASS1,
    SEQ_WAIT,
    SEQ_PASS2,
    SEQ_END
  } seq_state_t;

  seq_state_t seq_state;
  seq_state_t seq_state_next;
  logic [7:0] seq_index;
  logic [7:0] seq_index_next;
  logic [7:0] seq_last_index;
  logic seq_empty;
  logic [7:0] event_count;

  logic issue;
  logic [1:0] issue_cmd;
  logic issue_read;
  logic issue_descriptor;
  logic start_empty;

  assign start_empty = buffer_kept[read_buffer] == 9'd0;

  always_comb begin
    seq_state_next = seq_state;
    seq_index_next = seq_index;
    issue = 1'b0;
    issue_cmd = CMD_CLEAR;
    issue_read = 1'b0;
    issue_descriptor = 1'b0;
    release_buffer = 1'b0;

    case (seq_state)
      SEQ_IDLE: begin
        if (buffer_complete[read_buffer]) begin
          issue = 1'b1;
          issue_cmd = CMD_CLEAR;
          seq_index_next = '0;
          seq_state_next = start_empty ? SEQ_WAIT : SEQ_PASS1;
        end
      end

      SEQ_PASS1: begin
        issue = 1'b1;
        issue_cmd = CMD_PASS1;
        issue_read = 1'b1;
        seq_index_next = seq_index + 8'd1;
        if (seq_index == seq_last_index) begin
          seq_index_next = '0;
          seq_state_next = SEQ_WAIT;
        end
      end

      SEQ_WAIT: begin
        if (trailers_done && half_free) begin
          issue = 1'b1;
          issue_descriptor = 1'b1;
          if (seq_empty) begin
            issue_cmd = CMD_END;
            release_buffer = 1'b1;
            seq_state_next = SEQ_IDLE;
          end else begin
            issue_cmd = CMD_PASS2;
            issue_read = 1'b1;
            seq_index_next = 8'd1;
            seq_state_next = seq_last_index == 8'd0 ? SEQ_END : SEQ_PASS2;
          end
        end
      end

      SEQ_PASS2: begin
        issue = 1'b1;
        issue_cmd = CMD_PASS2;
        issue_read = 1'b1;
        seq_index_next = seq_index + 8'd1;
        if (seq_index == seq_last_index) seq_state_next = SEQ_END;
      end

      SEQ_END: begin
        issue = 1'b1;
        issue_cmd = CMD_END;
        release_buffer = 1'b1;
        seq_state_next = SEQ_IDLE;
      end

      default: seq_state_next = SEQ_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_state <= SEQ_IDLE;
      seq_index <= '0;
      read_buffer <= 1'b0;
      event_count <= '0;
      buffer_complete <= '0;
    end else begin
      seq_state <= seq_state_next;
      seq_index <= seq_index_next;
      if (release_buffer) read_buffer <= !read_buffer;
      if (issue_descriptor) event_count <= event_count + 8'd1;
      for (int b = 0; b < 2; b++) begin
        if (release_buffer && read_buffer == 1'(b)) buffer_complete[b] <= 1'b0;
        else if (product_finish && product_buffer == 1'(b)) buffer_complete[b] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seq_state == SEQ_IDLE) begin
      seq_empty <= start_empty;
      seq_last_index <= 8'(buffer_kept[read_buffer] - 9'd1);
    end
  end

  // event descriptor
  logic descriptor_clk;

  htf_clock_gate u_descriptor_clock_gate (
    .clk(clk),
    .enable(issue_descriptor),
    .test_enable(scan_en),
    .gated_clk(descriptor_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) event_valid <= 1'b0;
    else event_valid <= issue_descriptor;
  end

  always_ff @(posedge descriptor_clk) begin
    event_number <= event_count;
    event_kept <= buffer_kept[read_buffer];
    event_dropped <= buffer_dropped[read_buffer];
    event_aborted <= buffer_aborted[read_buffer];
    event_tag <= read_buffer ? g_config[1].tag : g_config[0].tag;
    event_step <= read_buffer ? g_config[1].step : g_config[0].step;
    event_gains <= read_buffer ? g_config[1].gains : g_config[0].gains;
  end

  // stub buffers, written by the link and read by the sequencer
  logic [1:0] sram_enable;
  logic [1:0] sram_write;
  logic [7:0] sram_addr [2];
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        sram_enable[b] <= (product_write && product_buffer == 1'(b)) || (issue_read && read_buffer == 1'(b));
        sram_write[b] <= product_write && product_buffer == 1'(b);
      end
    end
    for (int b = 0; b < 2; b++) begin
      sram_addr[b] <= (product_write && product_buffer == 1'(b)) ? product_addr : seq_index;
    end
  end

  logic wdata_clk;

  htf_clock_gate u_wdata_gate (
    .clk(clk),
    .enable(product_write),
    .test_enable(scan_en),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    sram_wdata <= {(64 - STUB_RTERM_LSB - RTERM_WIDTH)'(0), product_rterm, product_word};
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    htf_sram_stub u_stub_buffer (
      .clk(clk),
      .enable(sram_enable[b]),
      .write(sram_write[b]),
      .addr(sram_addr[b]),
      .wdata(sram_wdata),
      .rdata(sram_rdata[b])
    );
  end

  // commands, aligned with the read data
  logic issue_valid;
  logic [1:0] issue_cmd_q;
  logic [INDEX_WIDTH-1:0] issue_index;
  logic issue_buffer;
  logic read_valid;
  logic [1:0] read_cmd;
  logic [INDEX_WIDTH-1:0] read_index;
  logic read_from;
  logic [63:0] stub_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      read_valid <= 1'b0;
      spine_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
      read_valid <= issue_valid;
      spine_valid <= read_valid;
    end
    issue_cmd_q <= issue_cmd;
    issue_index <= seq_index;
    issue_buffer <= read_buffer;
    read_cmd <= issue_cmd_q;
    read_index <= issue_index;
    read_from <= issue_buffer;
    spine_cmd <= read_cmd;
    spine_index <= read_index;
  end

  assign stub_word = sram_rdata[read_from];

  always_ff @(posedge clk) begin
    spine_phi <= stub_word[STUB_PHI_LSB +: PHI_WIDTH];
    spine_r <= stub_word[STUB_R_LSB +: R_WIDTH];
    spine_layer <= stub_word[STUB_LAYER_LSB +: LAYER_WIDTH];
    spine_rterm <= stub_word[STUB_RTERM_LSB +: RTERM_WIDTH];
  end

endmodule
