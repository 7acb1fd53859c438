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

  assign write_row = '0;
  assign read_sample = '0;

endmodule
