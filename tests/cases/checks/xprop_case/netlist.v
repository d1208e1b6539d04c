// Reset case of the four-state check: busy holds itself and has no reset term
module xprop_case (core_clk, core_rst_n, scan_en, test_mode, scan_in, scan_out, in_valid, out_valid, busy);
  input core_clk;
  input core_rst_n;
  input scan_en;
  input test_mode;
  input scan_in;
  output scan_out;
  input in_valid;
  output out_valid;
  output busy;
  wire valid_next;
  wire valid_qn;
  wire busy_next;
  wire busy_qn;

  AND2x2_ASAP7_75t_L valid_gate (.A(in_valid), .B(core_rst_n), .Y(valid_next));
  SDFHx1_ASAP7_75t_L valid_reg (.CLK(core_clk), .D(valid_next), .SE(scan_en), .SI(scan_in), .QN(valid_qn));
  INVx1_ASAP7_75t_L valid_out (.A(valid_qn), .Y(out_valid));
  OR2x2_ASAP7_75t_L busy_gate (.A(in_valid), .B(busy), .Y(busy_next));
  SDFHx1_ASAP7_75t_L busy_reg (.CLK(core_clk), .D(busy_next), .SE(scan_en), .SI(valid_qn), .QN(busy_qn));
  INVx1_ASAP7_75t_L busy_out (.A(busy_qn), .Y(busy));
  assign scan_out = busy_qn;
  TAPCELL_ASAP7_75t_L tap_0 ();
  DECAPx2b_ASAP7_75t_L decap_0 ();
  FILLERxp5_ASAP7_75t_L fill_0 ();
endmodule
