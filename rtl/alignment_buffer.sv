// Alignment buffer: 256 ck_adc cycles of the corrected stream in 16 macros.
module alignment_buffer (
  // CLOCKS AND RESET
  input  logic          ck_div2,
  input  logic          ck_read,          // gated ck_div4 from the aligner
  input  logic          rst,

  // WRITE SIDE
  input  logic [1023:0] buf_data,
  output logic [6:0]    write_row,

  // READ SIDE, ONE REQUEST PER GROUP
  input  logic [3:0]    read_valid,
  input  logic [7:0]    read_macro,       // [2*g +: 2]
  input  logic [27:0]   read_row,         // [7*g +: 7]
  input  logic [11:0]   read_byte,        // [3*g +: 3]
  output logic [31:0]   read_sample       // [8*g +: 8]
);

  logic [63:0] read_data [16];
  logic [1:0]  select_macro [4];
  logic [2:0]  select_byte [4];

  // WRITE ROW
  always_ff @(posedge ck_div2) begin
    if (rst) begin
      write_row <= '0;
    end else begin
      write_row <= write_row + 7'd1;
    end
  end

  // MACROS
  for (genvar g = 0; g < 4; g++) begin : gen_group
    for (genvar m = 0; m < 4; m++) begin : gen_macro
      sram_128x64_2clk u_sram (
        .wclk  (ck_div2),
        .wen   (1'b1),
        .waddr (write_row),
        .wdata (buf_data[256*g + 64*m +: 64]),
        .rclk  (ck_read),
        .ren   (read_valid[g] && (read_macro[2*g +: 2] == m)),
        .raddr (read_row[7*g +: 7]),
        .rdata (read_data[4*g + m])
      );
    end

    // BYTE SELECT
    always_ff @(posedge ck_read) begin
      if (read_valid[g]) begin
        select_macro[g] <= read_macro[2*g +: 2];
        select_byte[g] <= read_byte[3*g +: 3];
      end
    end

    assign read_sample[8*g +: 8] = read_data[4*g + select_macro[g]][8*select_byte[g] +: 8];
  end

endmodule
