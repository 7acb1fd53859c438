// Integrated clock gate of the kit, with enable and test enable.
module clock_gate (
  input  logic ck_in,
  input  logic enable,
  input  logic test_enable,
  output logic ck_out
);

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (ck_in),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (ck_out)
  );

endmodule
