// Serial writer of the skew trims, one lane per group.
module trim_writer
  import adccal_pkg::*;
(
  input  logic                         ck_div4,
  input  logic                         sync_rst_n,
  input  logic                         cal_reset,
  input  logic [GROUPS-1:0]            skew_valid,
  input  logic [4*GROUPS-1:0]          skew_lane,
  input  logic [SKEW_WIDTH*GROUPS-1:0] skew_trim,
  output logic [LANES*GROUPS-1:0]      skew_busy,
  output logic [GROUPS-1:0]            trim_data,
  output logic [GROUPS-1:0]            trim_load,
  output logic                         trim_busy
);

  logic              rst_n;
  logic [GROUPS-1:0] lane_busy;
  logic [GROUPS-1:0] lane_load;

  // RESET INPUT REGISTER
  always_ff @(posedge ck_div4) begin
    rst_n <= sync_rst_n;
  end

  // LANES
  for (genvar g = 0; g < GROUPS; g++) begin : g_lane
    trim_lane u_lane (
      .ck_div4    (ck_div4),
      .rst_n      (rst_n),
      .cal_reset  (cal_reset),
      .skew_valid (skew_valid[g]),
      .skew_lane  (skew_lane[4*g +: 4]),
      .skew_trim  (skew_trim[SKEW_WIDTH*g +: SKEW_WIDTH]),
      .skew_busy  (skew_busy[LANES*g +: LANES]),
      .trim_data  (trim_data[g]),
      .trim_load  (lane_load[g]),
      .busy       (lane_busy[g])
    );
  end

  // A frame cut by reset ends without its load, because the lanes clear one edge
  // after the input register.
  assign trim_load = lane_load & {GROUPS{rst_n}};
  assign trim_busy = |lane_busy;

endmodule
