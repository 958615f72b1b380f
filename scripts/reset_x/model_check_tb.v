// ==========================================================================
// model_check_tb.v : X behavior of the generated ASAP7 cell models
// ==========================================================================
`timescale 1ns / 1ps

module model_check_tb;

  integer failures = 0;
  integer checks   = 0;

  task automatic expect_value(input string name, input actual, input expected);
    begin
      checks = checks + 1;
      if (actual !== expected) begin
        failures = failures + 1;
        $display("model_check: FAIL %-44s %b, expected %b", name, actual, expected);
      end else begin
        $display("model_check: ok   %-44s %b", name, actual);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Combinational cells
  // --------------------------------------------------------------------------

  // AO22 wired as a mux: Y = select ? a : b
  reg  select, a, b;
  wire select_n;
  wire mux_y;
  INVx1_ASAP7_75t_R mux_invert (.A(select), .Y(select_n));
  AO22x1_ASAP7_75t_R mux (.A1(select), .A2(a), .B1(select_n), .B2(b), .Y(mux_y));

  reg  nand_a, nand_b;
  wire nand_y;
  NAND2xp5_ASAP7_75t_L nand_gate (.A(nand_a), .B(nand_b), .Y(nand_y));

  reg  xor_a, xor_b;
  wire xor_y;
  XOR2xp5_ASAP7_75t_R xor_gate (.A(xor_a), .B(xor_b), .Y(xor_y));

  // --------------------------------------------------------------------------
  // Storage cells
  // --------------------------------------------------------------------------

  reg  flop_clock = 1'b0;
  reg  flop_d, scan_enable, scan_d;
  wire plain_qn;
  wire scan_qn;
  DFFHQNx1_ASAP7_75t_R plain_flop (.CLK(flop_clock), .D(flop_d), .QN(plain_qn));
  SDFHx1_ASAP7_75t_R scan_flop (.CLK(flop_clock), .D(flop_d), .SE(scan_enable), .SI(scan_d), .QN(scan_qn));

  reg  latch_clock = 1'b0;
  reg  latch_d;
  wire latch_q;
  DHLx1_ASAP7_75t_R latch (.CLK(latch_clock), .D(latch_d), .Q(latch_q));

  reg  gate_clock = 1'b0;
  reg  gate_enable = 1'b0;
  reg  gate_scan = 1'b0;
  wire gated;
  ICGx1_ASAP7_75t_R clock_gate (.CLK(gate_clock), .ENA(gate_enable), .SE(gate_scan), .GCLK(gated));

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  initial begin
    #1;
    expect_value("flop starts at X", plain_qn, 1'bx);
    expect_value("scan flop starts at X", scan_qn, 1'bx);
    expect_value("latch starts at X", latch_q, 1'bx);

    select = 1'bx; a = 1'b1; b = 1'b0; #1;
    expect_value("AO22 mux, X select, inputs differ", mux_y, 1'bx);
    select = 1'b1; #1;
    expect_value("AO22 mux, select 1", mux_y, 1'b1);
    nand_a = 1'b0; nand_b = 1'bx; #1;
    expect_value("NAND2 with 0 and X", nand_y, 1'b1);
    nand_a = 1'b1; #1;
    expect_value("NAND2 with 1 and X", nand_y, 1'bx);
    xor_a = 1'b1; xor_b = 1'bx; #1;
    expect_value("XOR2 with X", xor_y, 1'bx);

    flop_d = 1'b1; scan_enable = 1'b0; scan_d = 1'bx; #1;
    flop_clock = 1'b1; #1; flop_clock = 1'b0; #1;
    expect_value("flop takes D on a rising edge", plain_qn, 1'b0);
    expect_value("scan flop takes D with SE 0, SI X", scan_qn, 1'b0);
    flop_d = 1'b0; #1;
    flop_clock = 1'bx; #1; flop_clock = 1'b0; #1;
    expect_value("flop, X clock pulse, D differs", plain_qn, 1'bx);
    flop_d = 1'b1; #1; flop_clock = 1'b1; #1; flop_clock = 1'b0; #1;
    flop_clock = 1'bx; #1; flop_clock = 1'b0; #1;
    expect_value("flop, X clock pulse, D equal", plain_qn, 1'b0);
    scan_enable = 1'bx; scan_d = 1'b0; #1;
    flop_clock = 1'b1; #1; flop_clock = 1'b0; #1;
    expect_value("scan flop, X SE, D and SI differ", scan_qn, 1'bx);
    flop_d = 1'bx; #1;
    flop_clock = 1'b1; #1; flop_clock = 1'b0; #1;
    expect_value("flop takes X D", plain_qn, 1'bx);

    latch_d = 1'b1; latch_clock = 1'b1; #1; latch_clock = 1'b0; #1;
    expect_value("latch holds after closing", latch_q, 1'b1);
    latch_d = 1'b0; latch_clock = 1'bx; #1;
    expect_value("latch, X enable, D differs", latch_q, 1'bx);
    latch_clock = 1'b0; #1;

    gate_enable = 1'bx; #1; gate_clock = 1'b1; #1;
    expect_value("ICG, X enable", gated, 1'bx);
    gate_clock = 1'b0; gate_enable = 1'b0; #1; gate_clock = 1'b1; #1;
    expect_value("ICG, enable 0", gated, 1'b0);
    gate_enable = 1'b1; #1;
    expect_value("ICG, enable rises while CLK high", gated, 1'b0);
    gate_clock = 1'b0; #1; gate_clock = 1'b1; #1;
    expect_value("ICG, enable 1", gated, 1'b1);
    gate_enable = 1'b0; #1;
    expect_value("ICG, enable falls while CLK high", gated, 1'b1);
    gate_clock = 1'b0; gate_scan = 1'b1; #1; gate_clock = 1'b1; #1;
    expect_value("ICG, SE 1", gated, 1'b1);
    gate_clock = 1'b0; gate_scan = 1'bx; #1; gate_clock = 1'b1; #1;
    expect_value("ICG, X SE", gated, 1'bx);

    $display("model_check: %0d checks, %0d failed", checks, failures);
    $display("model_check: RESULT %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
