// Register slave of one partition on the ck_div4 bus from the decoder.
module part_regs
  import adccal_pkg::*;
(
  input  logic                               ck_div4,
  input  logic                               rst,

  // BUS
  input  logic                               reg_valid,
  input  logic                               reg_write,
  input  logic [7:0]                         reg_addr,
  input  logic [15:0]                        reg_wdata,
  output logic                               reg_rvalid,
  output logic [15:0]                        reg_rdata,

  // COEFFICIENTS
  input  logic [LANES-1:0][OFFSET_WIDTH-1:0] offset_coef,
  input  logic [LANES-1:0][GAIN_WIDTH-1:0]   gain_coef,
  input  logic [LANES-1:0][SKEW_WIDTH-1:0]   skew_coef,

  // WRITES TO THE BANK
  output logic                               write_any,
  output logic                               write_offset,
  output logic                               write_gain,
  output logic                               write_skew,
  output logic [3:0]                         write_lane,
  output logic [COEF_WIDTH_MAX-1:0]          write_data,
  output logic                               cal_reset,
  output logic [MU_WIDTH-1:0]                mu_offset,
  output logic [MU_WIDTH-1:0]                mu_gain,
  output logic [MU_WIDTH-1:0]                mu_skew
);

  localparam logic [3:0] PAGE_OFFSET = 4'h0;
  localparam logic [3:0] PAGE_GAIN = 4'h1;
  localparam logic [3:0] PAGE_SKEW = 4'h2;
  localparam logic [7:0] ADDR_MU = 8'h30;
  localparam logic [7:0] ADDR_CAL_CMD = 8'h31;
  localparam logic [3*MU_WIDTH-1:0] MU_RESET = 12'h999;

  logic                    valid_q;
  logic                    write_q;
  logic [7:0]              addr_q;
  logic [3*MU_WIDTH-1:0]   wdata_q;   // the map uses no data bit above MU
  logic [3:0]              page;
  logic                    read;
  logic [3*MU_WIDTH-1:0]   mu_q;
  logic [15:0]             read_value;

  // INPUT STAGE
  always_ff @(posedge ck_div4) begin
    valid_q <= reg_valid & ~rst;
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata[3*MU_WIDTH-1:0];
  end

  // DECODE
  assign page = addr_q[7:4];
  assign write_any = valid_q & write_q;
  assign write_offset = write_any & (page == PAGE_OFFSET);
  assign write_gain = write_any & (page == PAGE_GAIN);
  assign write_skew = write_any & (page == PAGE_SKEW);
  assign write_lane = addr_q[3:0];
  assign write_data = wdata_q[COEF_WIDTH_MAX-1:0];
  assign cal_reset = write_any & (addr_q == ADDR_CAL_CMD) & wdata_q[0];
  assign read = valid_q & ~write_q;

  // MU
  always_ff @(posedge ck_div4) begin
    if (rst) begin
      mu_q <= MU_RESET;
    end else if (write_any && addr_q == ADDR_MU) begin
      mu_q <= wdata_q;
    end
  end

  assign mu_offset = mu_q[MU_WIDTH-1:0];
  assign mu_gain = mu_q[2*MU_WIDTH-1:MU_WIDTH];
  assign mu_skew = mu_q[3*MU_WIDTH-1:2*MU_WIDTH];

  // READ
  // Coefficients are read from the accumulators before the edge that applies a
  // pending update, so a read that meets an update returns the old value.
  always_comb begin
    case (page)
      PAGE_OFFSET: read_value = 16'(signed'(offset_coef[addr_q[3:0]]));
      PAGE_GAIN:   read_value = 16'(signed'(gain_coef[addr_q[3:0]]));
      PAGE_SKEW:   read_value = 16'(signed'(skew_coef[addr_q[3:0]]));
      default:     read_value = (addr_q == ADDR_MU) ? 16'(mu_q) : 16'h0000;
    endcase
  end

  always_ff @(posedge ck_div4) begin
    reg_rvalid <= read & ~rst;
    if (read) begin
      reg_rdata <= read_value;
    end else begin
      reg_rdata <= 16'h0000;
    end
  end

endmodule
