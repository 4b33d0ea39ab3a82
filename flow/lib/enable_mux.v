// Enable flops as a plain flop behind a multiplexer cell, which ABC keeps whole.
module \$_DFFE_PN0P_ (input D, input C, input R, input E, output Q);
  wire next;
  sg13g2_mux2_1 enable_mux (.A0(Q), .A1(D), .S(E), .X(next));
  \$_DFF_PN0_ _TECHMAP_REPLACE_ (.D(next), .C(C), .R(R), .Q(Q));
endmodule

module \$_DFFE_PN1P_ (input D, input C, input R, input E, output Q);
  wire next;
  sg13g2_mux2_1 enable_mux (.A0(Q), .A1(D), .S(E), .X(next));
  \$_DFF_PN1_ _TECHMAP_REPLACE_ (.D(next), .C(C), .R(R), .Q(Q));
endmodule
