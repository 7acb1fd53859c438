// One group's trim copies and serial frame sender.
module trim_lane
  import adccal_pkg::*;
(
  input  logic                  ck_div4,
  input  logic                  rst_n,
  input  logic                  cal_reset,
  input  logic                  skew_valid,
  input  logic [3:0]            skew_lane,
  input  logic [SKEW_WIDTH-1:0] skew_trim,
  output logic [LANES-1:0]      skew_busy,
  output logic                  trim_data,
  output logic                  trim_load,
  output logic                  busy
);

  localparam int FRAME_BITS = 4 + SKEW_WIDTH;

  logic [SKEW_WIDTH-1:0] copy [LANES];
  logic [LANES-1:0]      pending;
  logic [FRAME_BITS-1:0] shifter;
  logic [3:0]            bit_count;
  logic                  active;
  logic [3:0]            last_sent;      // also the sub-converter on the wire
  logic [LANES-1:0]      rotated;
  logic [3:0]            distance;
  logic                  found;
  logic [3:0]            next_lane;
  logic                  frame_end;
  logic                  start;
  logic [LANES-1:0]      start_mask;
  logic [LANES-1:0]      write_mask;
  logic [LANES-1:0]      wire_mask;

  // ROUND-ROBIN PICK
  assign rotated = (pending >> (last_sent + 4'd1)) | (pending << (4'd15 - last_sent));

  always_comb begin
    found = 1'b0;
    distance = 4'd0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (rotated[i]) begin
        found = 1'b1;
        distance = 4'(i);
      end
    end
  end

  assign next_lane = last_sent + 4'd1 + distance;
  assign frame_end = active & (bit_count == 4'(FRAME_BITS - 1));
  assign start = found & (~active | frame_end);

  // COPIES
  assign write_mask = skew_valid ? (LANES'(1) << skew_lane) : '0;

  always_ff @(posedge ck_div4) begin
    for (int k = 0; k < LANES; k++) begin
      if (!rst_n) begin
        copy[k] <= '0;
      end else if (write_mask[k]) begin
        copy[k] <= skew_trim;
      end
    end
  end

  // PENDING BITS
  // A trim written in the cycle its frame starts stays pending, so the new value
  // follows the frame that carries the old one.
  assign start_mask = start ? (LANES'(1) << next_lane) : '0;

  always_ff @(posedge ck_div4) begin
    if (!rst_n) begin
      pending <= '1;
    end else if (cal_reset) begin
      pending <= '1;
    end else begin
      pending <= (pending & ~start_mask) | write_mask;
    end
  end

  // FRAME SENDER
  always_ff @(posedge ck_div4) begin
    if (!rst_n) begin
      active <= 1'b0;
      bit_count <= '0;
      shifter <= '0;
      trim_load <= 1'b0;
      last_sent <= 4'd15;
    end else if (cal_reset) begin
      active <= 1'b0;
      bit_count <= '0;
      shifter <= '0;
      trim_load <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      bit_count <= '0;
      shifter <= {next_lane, copy[next_lane]};
      trim_load <= 1'b0;
      last_sent <= next_lane;
    end else begin
      active <= active & ~frame_end;
      bit_count <= bit_count + {3'd0, active};
      shifter <= shifter << 1;
      trim_load <= active & (bit_count == 4'(FRAME_BITS - 2));
    end
  end

  assign trim_data = shifter[FRAME_BITS-1];

  // BUSY
  assign wire_mask = active ? (LANES'(1) << last_sent) : '0;
  assign skew_busy = pending | wire_mask;
  assign busy = |skew_busy;

endmodule
