// Decoder of the configuration requests, top registers and partition register bus.
module cfg_decoder
  import adccal_pkg::*;
(
  input  logic                 ck_div4,
  input  logic                 sync_rst_n,

  // CONFIGURATION LINK
  input  logic                 cfg_in_valid,
  output logic                 cfg_in_ready,
  input  logic [31:0]          cfg_in_data,
  output logic                 cfg_out_valid,
  input  logic                 cfg_out_ready,
  output logic [31:0]          cfg_out_data,

  // PARTITION REGISTER BUS
  output logic [GROUPS-1:0]    reg_valid,
  output logic                 reg_write,
  output logic [7:0]           reg_addr,
  output logic [15:0]          reg_wdata,
  input  logic [GROUPS-1:0]    reg_rvalid,
  input  logic [16*GROUPS-1:0] reg_rdata,

  // CALIBRATION CONTROL
  output logic                 freeze,
  output logic                 cal_reset,
  output logic [7:0]           ref_latency,
  output logic                 ref_latency_load,
  input  logic                 aligned,
  input  logic                 trim_busy
);

  localparam logic [1:0]  OP_WRITE = 2'd1;
  localparam logic [1:0]  OP_READ = 2'd2;
  localparam logic [3:0]  TARGET_ALL = 4'd4;
  localparam logic [3:0]  TARGET_TOP = 4'd8;
  localparam logic [7:0]  ADDR_ID = 8'h00;
  localparam logic [7:0]  ADDR_CTRL = 8'h01;
  localparam logic [7:0]  ADDR_REF_LATENCY = 8'h02;
  localparam logic [7:0]  ADDR_STATUS = 8'h03;
  localparam logic [7:0]  ADDR_CAL_CMD = 8'h31;
  localparam logic [15:0] ID_VALUE = 16'hAC01;

  logic        rst_n;
  logic        ready;
  logic        accept;
  logic        request_valid;
  logic [1:0]  request_op;
  logic [3:0]  request_target;
  logic [7:0]  request_addr;
  logic [15:0] request_data;
  logic        waiting;
  logic        is_write;
  logic        is_read;
  logic        to_top;
  logic        to_group;
  logic        to_all;
  logic        refuse;
  logic        execute;
  logic        group_read;
  logic        read_return;
  logic [15:0] top_rdata;
  logic [15:0] response_data;
  logic        push;
  logic [31:0] push_data;
  logic        pop;
  logic        slot0_valid;
  logic        slot1_valid;
  logic [31:0] slot1_data;
  logic        slot1_valid_next;
  logic        request_valid_next;
  logic        waiting_next;
  logic        cal_reset_stage;

  // RESET INPUT REGISTER
  always_ff @(posedge ck_div4) begin
    rst_n <= sync_rst_n;
  end

  // REQUEST
  // Ready and valid are masked with the reset register, so the link is closed in
  // every cycle of reset and open in the first cycle after it.
  assign cfg_in_ready = ready & rst_n;
  assign accept = cfg_in_valid & cfg_in_ready;

  always_ff @(posedge ck_div4) begin
    if (accept) begin
      request_op <= cfg_in_data[31:30];
      request_target <= cfg_in_data[27:24];
      request_addr <= cfg_in_data[23:16];
      request_data <= cfg_in_data[15:0];
    end
  end

  // DECODE
  assign is_write = (request_op == OP_WRITE);
  assign is_read = (request_op == OP_READ);
  assign to_top = (request_target == TARGET_TOP);
  assign to_group = (request_target[3:2] == 2'd0);
  assign to_all = (request_target == TARGET_ALL);

  always_comb begin
    refuse = 1'b0;
    if (!is_write && !is_read) begin
      refuse = 1'b1;
    end
    if (!to_top && !to_group && !to_all) begin
      refuse = 1'b1;
    end
    if (to_all && is_read) begin
      refuse = 1'b1;
    end
    if (to_top && request_addr > ADDR_STATUS) begin
      refuse = 1'b1;
    end
    if ((to_group || to_all) && request_addr > ADDR_CAL_CMD) begin
      refuse = 1'b1;
    end
    if (to_top && is_write && (request_addr == ADDR_ID || request_addr == ADDR_STATUS)) begin
      refuse = 1'b1;
    end
    if (to_top && is_write && request_addr == ADDR_REF_LATENCY && request_data > 16'(REF_LATENCY_MAX)) begin
      refuse = 1'b1;
    end
  end

  assign execute = request_valid & ~refuse;
  assign group_read = execute & to_group & is_read;
  assign read_return = waiting & reg_rvalid[request_target[1:0]];

  // TOP REGISTERS
  // The aligner and the trim writer act on cal_reset at the edge that samples it,
  // a partition one edge after it samples the bus, so cal_reset leaves one edge
  // after the CAL_CMD write.
  always_ff @(posedge ck_div4) begin
    if (!rst_n) begin
      freeze <= 1'b1;
      ref_latency <= '0;
      ref_latency_load <= 1'b0;
      cal_reset_stage <= 1'b0;
      cal_reset <= 1'b0;
    end else begin
      if (execute && to_top && is_write && request_addr == ADDR_CTRL) begin
        freeze <= request_data[0];
      end
      if (execute && to_top && is_write && request_addr == ADDR_REF_LATENCY) begin
        ref_latency <= request_data[7:0];
      end
      ref_latency_load <= execute & to_top & is_write & (request_addr == ADDR_REF_LATENCY);
      cal_reset_stage <= execute & to_top & is_write & (request_addr == ADDR_CTRL) & request_data[1];
      cal_reset <= cal_reset_stage;
    end
  end

  always_comb begin
    case (request_addr)
      ADDR_ID: top_rdata = ID_VALUE;
      ADDR_CTRL: top_rdata = {15'd0, freeze};
      ADDR_REF_LATENCY: top_rdata = {8'd0, ref_latency};
      ADDR_STATUS: top_rdata = {14'd0, trim_busy, aligned};
      default: top_rdata = '0;
    endcase
  end

  // PARTITION REGISTER BUS
  always_ff @(posedge ck_div4) begin
    if (!rst_n) begin
      reg_valid <= '0;
    end else if (execute && to_top && is_write && request_addr == ADDR_CTRL && request_data[1]) begin
      reg_valid <= '1;
    end else if (execute && to_all) begin
      reg_valid <= '1;
    end else if (execute && to_group) begin
      reg_valid <= GROUPS'(1) << request_target[1:0];
    end else begin
      reg_valid <= '0;
    end
  end

  always_ff @(posedge ck_div4) begin
    if (execute && to_top) begin
      reg_write <= 1'b1;
      reg_addr <= ADDR_CAL_CMD;
      reg_wdata <= 16'd1;
    end else if (execute) begin
      reg_write <= is_write;
      reg_addr <= request_addr;
      reg_wdata <= request_data;
    end
  end

  // RESPONSE
  always_comb begin
    if (read_return) begin
      response_data = reg_rdata[16*request_target[1:0] +: 16];
    end else if (execute && to_top && is_read) begin
      response_data = top_rdata;
    end else begin
      response_data = '0;
    end
  end

  assign push = (request_valid & ~group_read) | read_return;
  assign push_data = {request_op, refuse, 1'b0, request_target, request_addr, response_data};

  // RESPONSE SLOTS
  // A request is taken only while the second slot is free, so its response always
  // finds room.
  assign cfg_out_valid = slot0_valid & rst_n;
  assign pop = cfg_out_valid & cfg_out_ready;
  assign slot1_valid_next = (slot0_valid & slot1_valid & ~pop) | (push & ((slot0_valid & ~pop) | slot1_valid));

  always_ff @(posedge ck_div4) begin
    if (!rst_n) begin
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
      cfg_out_data <= '0;
    end else begin
      slot0_valid <= (slot0_valid & ~pop) | slot1_valid | push;
      slot1_valid <= slot1_valid_next;
      if ((pop || !slot0_valid) && (slot1_valid || push)) begin
        cfg_out_data <= slot1_valid ? slot1_data : push_data;
      end
    end
  end

  always_ff @(posedge ck_div4) begin
    if (push) begin
      slot1_data <= push_data;
    end
  end

  // BUSY AND READY
  assign request_valid_next = accept;
  assign waiting_next = group_read | (waiting & ~read_return);

  always_ff @(posedge ck_div4) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      waiting <= 1'b0;
      ready <= 1'b1;
    end else begin
      request_valid <= request_valid_next;
      waiting <= waiting_next;
      ready <= ~request_valid_next & ~waiting_next & ~slot1_valid_next;
    end
  end

endmodule
