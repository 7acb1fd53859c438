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

  // READ REQUEST, ONE TAP PER GROUP
  input  logic [6:0]           write_row,
  output logic                 request_pending,
  output logic                 request_issue,
  output logic [3:0]           request_valid,
  output logic [7:0]           request_macro,  // [2*g +: 2]
  output logic [27:0]          request_row,    // [7*g +: 7]
  output logic [11:0]          request_byte,   // [3*g +: 3]
  output logic [5:0]           request_position,
  output logic [REF_WIDTH-1:0] request_ref
);

  logic                 valid_in;
  logic                 first_in;
  logic [REF_WIDTH-1:0] data_in;
  logic                 usable_in;
  logic [7:0]           latency_in;
  logic                 restart;
  logic                 anchored;
  logic [7:0]           elapsed;
  logic                 wait_over;
  logic [7:0]           cycle_now;
  logic                 div4_edge;

  logic                 word_used;
  logic [5:0]           word_position;
  logic                 word_last;      // word_position is 63
  logic [7:0]           word_instant;   // ck_adc cycle modulo 256
  logic [REF_WIDTH-1:0] word_ref;
  logic [5:0]           tap_position [4];
  logic [7:0]           tap_cycle [4];
  logic [6:0]           ready_row;
  logic [6:0]           row_lead;

  assign restart = rst || cal_reset || ref_latency_load;
  assign div4_edge = (phase == 2'd3);

  // INPUT FLOPS
  // The window and REF_LATENCY are sampled with the pins, so that FREEZE, the wait and
  // the instant are all judged at the word's own capture edge, also when that edge
  // loads a new REF_LATENCY.
  always_ff @(posedge ck_adc) begin
    valid_in <= ref_valid;
    first_in <= ref_first;
    data_in <= ref_data;
    usable_in <= wait_over && !restart && !freeze;
    latency_in <= ref_latency;
  end

  // WAIT AFTER REF_FIRST
  // The count starts one edge after the ref_first capture and is sampled one edge
  // before a word's capture, so REF_LATENCY + 11 here means more than REF_LATENCY + 12
  // cycles between the two captures.
  assign wait_over = anchored && ({1'b0, elapsed} >= {1'b0, ref_latency} + 9'd11);

  always_ff @(posedge ck_adc) begin
    if (restart) begin
      anchored <= 1'b0;
    end else if (valid_in && first_in) begin
      anchored <= 1'b1;
    end
  end

  // Only the first ref_first after a restart starts the count. The ADC flags position 0
  // of every sweep, and those later words re-anchor the instant but keep the wait over.
  always_ff @(posedge ck_adc) begin
    if (rst || (valid_in && first_in && !anchored)) begin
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
      word_last <= 1'b0;
      word_instant <= '0;
    end else if (valid_in && first_in) begin
      word_position <= '0;
      word_last <= 1'b0;
      word_instant <= cycle_now - latency_in;
    end else if (valid_in) begin
      word_position <= word_position + 6'd1;
      word_last <= word_position == 6'd62;
      word_instant <= word_instant + 8'd16 + {7'd0, word_last};
    end
  end

  always_ff @(posedge ck_adc) begin
    if (valid_in) begin
      word_ref <= data_in;
    end
  end

  always_ff @(posedge ck_adc) begin
    word_used <= valid_in && usable_in && !rst && !cal_reset;
  end

  // TAPS PER GROUP
  // Group p mod 4 reads the word's own sample, the group after it position p + 1 and
  // the group before it position p - 1. Positions 63 and 0 cross into the next and the
  // previous cycle.
  for (genvar g = 0; g < 4; g++) begin : gen_tap
    logic [1:0] offset;

    assign offset = 2'(g) - word_position[1:0];

    always_comb begin
      tap_position[g] = word_position;
      tap_cycle[g] = word_instant;
      if (offset == 2'd1) begin
        tap_position[g] = word_position + 6'd1;
        tap_cycle[g] = word_instant + {7'd0, word_last};
      end else if (offset == 2'd3) begin
        tap_position[g] = word_position - 6'd1;
        tap_cycle[g] = word_instant - {7'd0, word_position == 6'd0};
      end
    end

    always_ff @(posedge ck_adc) begin
      if (word_used) begin
        request_valid[g] <= offset != 2'd2;
        request_macro[2*g +: 2] <= {tap_cycle[g][0], tap_position[g][5]};
        request_row[7*g +: 7] <= tap_cycle[g][7:1];
        request_byte[3*g +: 3] <= tap_position[g][4:2];
      end
    end
  end

  // READ REQUEST
  // A request is issued at a ck_div4 edge once the row of its latest sample is written
  // before the read edge that follows. A lead above 119 rows means an instant still
  // ahead of the write row, and the request waits.
  always_ff @(posedge ck_adc) begin
    if (word_used) begin
      request_position <= word_position;
      request_ref <= word_ref;
      ready_row <= word_instant[7:1] + {6'd0, word_last && word_instant[0]} - 7'd3;
    end
  end

  assign row_lead = write_row - ready_row;
  assign request_issue = request_pending && (row_lead >= 7'd2) && (row_lead <= 7'd119);

  always_ff @(posedge ck_adc) begin
    if (rst || cal_reset) begin
      request_pending <= 1'b0;
    end else if (word_used) begin
      request_pending <= 1'b1;
    end else if (div4_edge && request_issue) begin
      request_pending <= 1'b0;
    end
  end

endmodule
