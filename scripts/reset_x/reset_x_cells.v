// ==========================================================================
// reset_x_cells.v : X-pessimistic storage primitives and ICG models
// ==========================================================================
`timescale 1ns / 1ps

// --------------------------------------------------------------------------
// Primitives
// --------------------------------------------------------------------------

// Rising-edge flop. A clock edge from or to X keeps the state only where D
// equals it, and any combination left out of the table gives X.
primitive reset_x_flop_table (q, clock, d);
  output q;
  input  clock, d;
  reg    q;
  table
  // clock  d  : q : q+
     (01)   0  : ? : 0 ;
     (01)   1  : ? : 1 ;
     (0x)   0  : 0 : 0 ;
     (0x)   1  : 1 : 1 ;
     (x1)   0  : 0 : 0 ;
     (x1)   1  : 1 : 1 ;
     (?0)   ?  : ? : - ;
     (1x)   ?  : ? : - ;
     0      *  : ? : - ;
     1      *  : ? : - ;
     x      (?0) : 0 : - ;
     x      (?1) : 1 : - ;
  endtable
endprimitive

// Latch, transparent while open is 1
primitive reset_x_latch_table (q, open, d);
  output q;
  input  open, d;
  reg    q;
  table
  // open  d : q : q+
     1     0 : ? : 0 ;
     1     1 : ? : 1 ;
     0     ? : ? : - ;
     x     0 : 0 : 0 ;
     x     1 : 1 : 1 ;
  endtable
endprimitive

// Rising-edge flop with active-high set and reset, reset dominant
primitive reset_x_flop_set_reset_table (q, clock, set, reset, d);
  output q;
  input  clock, set, reset, d;
  reg    q;
  table
  // clock  set  reset  d : q : q+
     ?      ?    1      ? : ? : 0 ;
     ?      1    0      ? : ? : 1 ;
     ?      x    0      ? : 1 : 1 ;
     ?      0    x      ? : 0 : 0 ;
     (01)   0    0      0 : ? : 0 ;
     (01)   0    0      1 : ? : 1 ;
     (0x)   0    0      0 : 0 : 0 ;
     (0x)   0    0      1 : 1 : 1 ;
     (x1)   0    0      0 : 0 : 0 ;
     (x1)   0    0      1 : 1 : 1 ;
     (?0)   0    0      ? : ? : - ;
     (1x)   0    0      ? : ? : - ;
     0      0    0      * : ? : - ;
     1      0    0      * : ? : - ;
     x      0    0      (?0) : 0 : - ;
     x      0    0      (?1) : 1 : - ;
     ?      (?0) 0      ? : ? : - ;
     ?      0    (?0)   ? : ? : - ;
  endtable
endprimitive

// --------------------------------------------------------------------------
// Storage cells for the techmap of the Liberty models
// --------------------------------------------------------------------------

// The 10 ps clock-to-output delay lets every zero-delay clock buffer and
// clock gate settle before any flop output moves, so flops behind clock
// trees of different depth still sample the values of the previous cycle.
module reset_x_flop (
  input  wire clock,
  input  wire d,
  output wire q
);
  reset_x_flop_table #(0.010) state (q, clock, d);
endmodule

module reset_x_latch (
  input  wire open,
  input  wire d,
  output wire q
);
  reset_x_latch_table #(0.010) state (q, open, d);
endmodule

module reset_x_flop_set_reset (
  input  wire clock,
  input  wire set,
  input  wire reset,
  input  wire d,
  output wire q
);
  reset_x_flop_set_reset_table #(0.010) state (q, clock, set, reset, d);
endmodule

// --------------------------------------------------------------------------
// Clock gates
// --------------------------------------------------------------------------

// The Liberty statetable of the ICG is not read by yosys. The latch is
// transparent while CLK is low and has no delay, so GCLK rises together
// with the ungated clock.
module reset_x_clock_gate (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);
  wire enable;
  wire open;
  wire enable_latched;

  or  (enable, ENA, SE);
  not (open, CLK);
  reset_x_latch_table state (enable_latched, open, enable);
  and (GCLK, CLK, enable_latched);
endmodule
