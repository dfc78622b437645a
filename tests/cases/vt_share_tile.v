module rib_tile (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  TAPCELL_ASAP7_75t_SL tap_0 ();
  TAPCELL_ASAP7_75t_SL tap_1 ();
  BUFx2_ASAP7_75t_SL u_buffer_0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inverter_0 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_buffer_1 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u_inverter_1 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L u_buffer_2 (.A(n4), .Y(y));
endmodule
