// ==========================================================================
// reset_x_map.v : yosys techmap of Liberty storage onto reset_x cells
// ==========================================================================

module \$_DFF_P_ (input D, input C, output Q);
  reset_x_flop _TECHMAP_REPLACE_ (.clock(C), .d(D), .q(Q));
endmodule

module \$_DFF_N_ (input D, input C, output Q);
  reset_x_flop _TECHMAP_REPLACE_ (.clock(~C), .d(D), .q(Q));
endmodule

module \$_DLATCH_P_ (input E, input D, output Q);
  reset_x_latch _TECHMAP_REPLACE_ (.open(E), .d(D), .q(Q));
endmodule

module \$_DLATCH_N_ (input E, input D, output Q);
  reset_x_latch _TECHMAP_REPLACE_ (.open(~E), .d(D), .q(Q));
endmodule

module \$_DFFSR_PPP_ (input C, input S, input R, input D, output Q);
  reset_x_flop_set_reset _TECHMAP_REPLACE_ (.clock(C), .set(S), .reset(R), .d(D), .q(Q));
endmodule
