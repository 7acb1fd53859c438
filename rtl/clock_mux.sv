// Clock selector between the functional and the scan clock.
module clock_mux (
  input  logic ck_func,
  input  logic ck_test,
  input  logic select_test,
  output logic ck_out
);

  logic select_func;

  INVx2_ASAP7_75t_R u_select_inv (
    .A  (select_test),
    .Y  (select_func)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (ck_func),
    .A2 (select_func),
    .B1 (ck_test),
    .B2 (select_test),
    .Y  (ck_out)
  );

endmodule
