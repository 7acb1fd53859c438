// Reference word capture, position and instant counting, and the wait after ref_first.
module ref_capture
  import adccal_pkg::*;
(
  input  logic                 ck_adc,
  input  logic [1:0]           phase,
  input  logic                 rst,

  // CONTROL
  input  logic                 freeze,
  input  logic                 cal_reset,
  input  logic [7:0]           ref_latency,
  input  logic                 ref_latency_load,
  output logic                 aligned,

  // REFERENCE PINS
  input  logic                 ref_valid,
  input  logic                 ref_first,
  input  logic [REF_WIDTH-1:0] ref_data,

  // WORD TO THE READ PIPELINE
  input  logic [6:0]           write_row,
  output logic                 word_pending,
  output logic                 word_issue,
  output logic [5:0]           word_position,
  output logic [7:0]           word_instant,   // ck_adc cycle modulo 256
  output logic [REF_WIDTH-1:0] word_ref
);

  logic                 valid_in;
  logic                 first_in;
  logic [REF_WIDTH-1:0] data_in;
  logic                 usable_in;
  logic                 restart;
  logic                 anchored;
  logic [7:0]           elapsed;
  logic                 wait_over;
  logic [7:0]           cycle_now;
  logic [6:0]           latest_row;
  logic [6:0]           row_lead;
  logic                 div4_edge;

  assign restart = rst || cal_reset || ref_latency_load;
  assign div4_edge = (phase == 2'd3);

  // INPUT FLOPS
  // The window is sampled with the pins, so that FREEZE and the wait are judged at the
  // word's own capture edge.
  always_ff @(posedge ck_adc) begin
    valid_in <= ref_valid;
    first_in <= ref_first;
    data_in <= ref_data;
    usable_in <= wait_over && !restart && !freeze;
  end

  // WAIT AFTER REF_FIRST
  // elapsed reads t - t_first - 1 after edge t, so a word captured at t_cap is used
  // when t_cap - t_first is more than REF_LATENCY + 12.
  assign wait_over = anchored && ({1'b0, elapsed} >= {1'b0, ref_latency} + 9'd11);

  always_ff @(posedge ck_adc) begin
    if (restart) begin
      anchored <= 1'b0;
    end else if (valid_in && first_in) begin
      anchored <= 1'b1;
    end
  end

  always_ff @(posedge ck_adc) begin
    if (rst || (valid_in && first_in)) begin
      elapsed <= '0;
    end else if (elapsed != 8'hff) begin
      elapsed <= elapsed + 8'd1;
    end
  end

  always_ff @(posedge ck_adc) begin
    aligned <= wait_over && !restart;
  end

  // POSITION AND INSTANT
  // The cycle now being captured lies three rows ahead of the buffer's write row,
  // because a sample reaches its macro 7 or 8 edges after its capture.
  assign cycle_now = {write_row + 7'd3, phase[0]};

  always_ff @(posedge ck_adc) begin
    if (rst) begin
      word_position <= '0;
      word_instant <= '0;
    end else if (valid_in && first_in) begin
      word_position <= '0;
      word_instant <= cycle_now - ref_latency;
    end else if (valid_in) begin
      word_position <= word_position + 6'd1;
      word_instant <= word_instant + ((word_position == 6'd63) ? 8'd17 : 8'd16);
    end
  end

  always_ff @(posedge ck_adc) begin
    if (valid_in) begin
      word_ref <= data_in;
    end
  end

  // HAND-OVER TO CK_DIV4
  // A word is issued at a ck_div4 edge once the row of its latest sample is written
  // before the read edge that follows. A lead above 119 rows means an instant still
  // ahead of the write row, and the word waits.
  assign latest_row = word_instant[7:1] + {6'd0, (word_position == 6'd63) && word_instant[0]};
  assign row_lead = write_row + 7'd3 - latest_row;
  assign word_issue = word_pending && (row_lead >= 7'd2) && (row_lead <= 7'd119);

  always_ff @(posedge ck_adc) begin
    if (rst || cal_reset) begin
      word_pending <= 1'b0;
    end else if (valid_in) begin
      word_pending <= usable_in && !first_in;
    end else if (div4_edge && word_issue) begin
      word_pending <= 1'b0;
    end
  end

endmodule
