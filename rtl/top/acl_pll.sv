// PLL black box

(* blackbox *)
module acl_pll (
  input        ref_clk,
  input [11:0] div,
  output       clk_out,
  output       lock
);
endmodule
