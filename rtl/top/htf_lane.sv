module htf_lane
  import htf_pkg::*;
#(
  parameter int LANE = 0,
  localparam int RECORD_WIDTH = 59
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic go,
  input  logic half,
  input  logic closed,
  input  logic reserve_ok,

  output logic [3:0] table_index,
  input  logic [STORE_CANDIDATES-1:0] table_valid,
  input  logic [BIN_WIDTH+COLUMN_WIDTH-1:0] table_cell,
  input  logic [6:0] table_count,
  input  logic [5:0] table_last,

  output logic read_enable,
  output logic [5:0] read_addr,
  input  logic [63:0] read_data,

  output logic record_valid,
  output logic [RECORD_WIDTH-1:0] record,
  output logic done
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    RUN,
    FINISHED
  } state_t;

  state_t state;
  logic [2:0] slot;

  // record waiting for its slot
  logic rec_valid;
  logic [63:0] rec_data;
  logic [3:0] rec_entry;
  logic [6:0] rec_left;
  logic [2:0] rec_ordinal;
  logic [6:0] rec_count;
  logic [BIN_WIDTH+COLUMN_WIDTH-1:0] rec_cell;
  logic arriving;

  logic rec_first;
  logic rec_final;
  logic next_exists;
  logic issue;

  assign rec_first = rec_ordinal == 3'd0;
  assign rec_final = rec_left == 7'd1;
  assign next_exists = rec_entry != 4'd15 && table_valid[rec_entry + 1'b1];
  assign issue = state == RUN && rec_valid && slot == 3'(LANE) && (!rec_first || reserve_ok);

  // the table output follows this index one cycle late, well before the
  // entry is needed at the last record of the current candidate
  assign table_index = state == RUN ? rec_entry + 1'b1 : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) slot <= '0;
    else slot <= slot + 1'b1;
  end

  // walk state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      rec_valid <= 1'b0;
      read_enable <= 1'b0;
      arriving <= 1'b0;
    end else begin
      read_enable <= 1'b0;
      arriving <= read_enable;
      if (arriving) rec_valid <= 1'b1;

      case (state)
        IDLE: begin
          rec_valid <= 1'b0;
          if (go && closed) state <= LOAD;
        end

        LOAD: begin
          if (table_valid[0]) begin
            read_enable <= 1'b1;
            state <= RUN;
          end else begin
            state <= FINISHED;
          end
        end

        RUN: begin
          if (issue) begin
            rec_valid <= 1'b0;
            if (!rec_final || next_exists) read_enable <= 1'b1;
            else state <= FINISHED;
          end
        end

        FINISHED: begin
          if (!go) state <= IDLE;
        end
      endcase
    end
  end

  // cursor and record data
  logic data_clk;
  logic cursor_clk;

  htf_clock_gate u_data_gate (
    .clk(clk),
    .enable(arriving),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    rec_data <= read_data;
  end

  htf_clock_gate u_cursor_gate (
    .clk(clk),
    .enable(state == LOAD || issue),
    .test_enable(scan_en),
    .gated_clk(cursor_clk)
  );

  always_ff @(posedge cursor_clk) begin
    if (state == LOAD) begin
      rec_entry <= 4'd0;
      rec_left <= table_count;
      rec_ordinal <= 3'd0;
      rec_count <= table_count;
      rec_cell <= table_cell;
      read_addr <= table_last;
    end else if (issue && !rec_final) begin
      rec_left <= rec_left - 1'b1;
      if (rec_ordinal != 3'd7) rec_ordinal <= rec_ordinal + 1'b1;
      read_addr <= rec_data[55:50];
    end else if (issue) begin
      rec_entry <= rec_entry + 1'b1;
      rec_left <= table_count;
      rec_ordinal <= 3'd0;
      rec_count <= table_count;
      rec_cell <= table_cell;
      read_addr <= table_last;
    end
  end

  // slot output
  always_ff @(posedge clk) begin
    if (!rst_n) record_valid <= 1'b0;
    else record_valid <= issue;
  end

  logic record_clk;

  htf_clock_gate u_record_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= {3'(LANE), rec_entry, half, rec_first, rec_final, rec_ordinal, rec_count,
               rec_cell, rec_data[HIT_R_LSB +: R_WIDTH], rec_data[HIT_PHI_LSB +: PHI_WIDTH]};
  end

  assign done = state == FINISHED;

endmodule
