// ==========================================================================
// reset_x_tb.v : idle reset of fbwc_top with X checks on its outputs
// ==========================================================================
`timescale 1ns / 1ps

module reset_x_tb;

  // --------------------------------------------------------------------------
  // Run parameters
  // --------------------------------------------------------------------------

  real core_reset_ns;
  real ring_reset_ns;
  real window_ns;

  initial begin
    if (!$value$plusargs("core_reset_ns=%f", core_reset_ns)) core_reset_ns = 40.0;
    if (!$value$plusargs("ring_reset_ns=%f", ring_reset_ns)) ring_reset_ns = 40.0;
    if (!$value$plusargs("window_ns=%f", window_ns))         window_ns     = 100.0;
  end

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  // The ring clock is offset so that no edge of it meets a core edge or a
  // reset release.
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #3.7;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  initial begin
    #(core_reset_ns);
    core_rst_n = 1'b1;
  end

  initial begin
    #(ring_reset_ns);
    ring_rst_n = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Idle system
  // --------------------------------------------------------------------------

  wire         scan_en      = 1'b0;
  wire [22:0]  scan_in      = 23'd0;
  wire [175:0] quad_data    = 176'd0;
  wire         quad_valid   = 1'b0;
  wire         quad_urgent  = 1'b0;
  wire         flush_req    = 1'b0;
  wire         axi_awready  = 1'b1;
  wire         axi_wready   = 1'b1;
  wire         axi_bvalid   = 1'b0;
  wire [1:0]   axi_bid      = 2'd0;
  wire [1:0]   axi_bresp    = 2'd0;
  wire         ring_in_valid = 1'b0;
  wire [31:0]  ring_in_data = 32'd0;

  wire [22:0]  scan_out;
  wire         quad0_ready;
  wire         quad1_ready;
  wire         quad2_ready;
  wire         quad3_ready;
  wire         flush_done;
  wire         axi_awvalid;
  wire [1:0]   axi_awid;
  wire [39:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire [2:0]   axi_awsize;
  wire [1:0]   axi_awburst;
  wire [3:0]   axi_awcache;
  wire [2:0]   axi_awprot;
  wire         axi_wvalid;
  wire [255:0] axi_wdata;
  wire [31:0]  axi_wstrb;
  wire         axi_wlast;
  wire         axi_bready;
  wire         ring_out_valid;
  wire [31:0]  ring_out_data;

  fbwc_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .quad0_valid    (quad_valid),
    .quad0_ready    (quad0_ready),
    .quad0_data     (quad_data),
    .quad0_urgent   (quad_urgent),
    .quad1_valid    (quad_valid),
    .quad1_ready    (quad1_ready),
    .quad1_data     (quad_data),
    .quad1_urgent   (quad_urgent),
    .quad2_valid    (quad_valid),
    .quad2_ready    (quad2_ready),
    .quad2_data     (quad_data),
    .quad2_urgent   (quad_urgent),
    .quad3_valid    (quad_valid),
    .quad3_ready    (quad3_ready),
    .quad3_data     (quad_data),
    .quad3_urgent   (quad_urgent),
    .flush_req      (flush_req),
    .flush_done     (flush_done),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  localparam CONTROL = 0;
  localparam DATA    = 1;
  localparam SIGNALS = 128;

  string  names     [0:SIGNALS-1];
  string  qualifier [0:SIGNALS-1];
  integer kind      [0:SIGNALS-1];
  integer width     [0:SIGNALS-1];
  integer x_samples [0:SIGNALS-1];
  integer qualified [0:SIGNALS-1];
  integer x_bits    [0:SIGNALS-1];
  real    first_x   [0:SIGNALS-1];
  integer signal_count;
  integer samples;

  function automatic integer unknown_bits(input [1023:0] value, input integer bits);
    integer bit_index;
    begin
      unknown_bits = 0;
      for (bit_index = 0; bit_index < bits; bit_index = bit_index + 1) begin
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
          unknown_bits = unknown_bits + 1;
        end
      end
    end
  endfunction

  // One call per signal and sample, in the same order at every sample.
  // A data signal counts as qualified X when its valid is 1 (or unknown)
  // in the same sample.
  task automatic record(input string name, input integer signal_kind, input integer bits,
                        input [1023:0] value, input string valid_name, input valid);
    begin
      if (samples == 0) begin
        names[signal_count]     = name;
        qualifier[signal_count] = valid_name;
        kind[signal_count]      = signal_kind;
        width[signal_count]     = bits;
        x_samples[signal_count] = 0;
        qualified[signal_count] = 0;
        first_x[signal_count]   = -1.0;
      end
      x_bits[signal_count] = unknown_bits(value, bits);
      if (x_bits[signal_count] > 0) begin
        if (x_samples[signal_count] == 0) first_x[signal_count] = $realtime;
        x_samples[signal_count] = x_samples[signal_count] + 1;
        if (valid !== 1'b0) qualified[signal_count] = qualified[signal_count] + 1;
      end
      signal_count = signal_count + 1;
    end
  endtask

  `define CONTROL(label, signal) \
    record(label, CONTROL, $bits(signal), signal, "", 1'b1);
  `define DATA(label, signal, valid_label, valid) \
    record(label, DATA, $bits(signal), signal, valid_label, valid);

  // --------------------------------------------------------------------------
  // Signals checked
  // --------------------------------------------------------------------------

  task automatic sample_all;
    begin
      signal_count = 0;

      `CONTROL("quad0_ready", quad0_ready)
      `CONTROL("quad1_ready", quad1_ready)
      `CONTROL("quad2_ready", quad2_ready)
      `CONTROL("quad3_ready", quad3_ready)
      `CONTROL("flush_done", flush_done)
      `CONTROL("axi_awvalid", axi_awvalid)
      `CONTROL("axi_wvalid", axi_wvalid)
      `CONTROL("axi_bready", axi_bready)
      `CONTROL("ring_out_valid", ring_out_valid)

      `CONTROL("u_ingress.rst_n", dut.u_ingress.rst_n)
      `CONTROL("u_ingress.accept_enable", dut.u_ingress.accept_enable)
      `CONTROL("u_ingress.flush_complete", dut.u_ingress.flush_complete)
      `CONTROL("u_ingress.flush_pending", dut.u_ingress.flush_pending)
      `CONTROL("u_ingress.ingress_idle", dut.u_ingress.ingress_idle)
      `CONTROL("u_ingress.quad_count", dut.u_ingress.quad_count)
      `CONTROL("u_ingress.qbus0_valid", dut.u_ingress.qbus0_valid)
      `CONTROL("u_ingress.qbus1_valid", dut.u_ingress.qbus1_valid)
      `CONTROL("u_ingress.qbus2_valid", dut.u_ingress.qbus2_valid)
      `CONTROL("u_ingress.qbus3_valid", dut.u_ingress.qbus3_valid)

      `define SLICE_CONTROL(s) \
        `CONTROL(`"u_slice``s.rst_n`", dut.u_slice``s.rst_n) \
        `CONTROL(`"u_slice``s.qbus_credit`", dut.u_slice``s.qbus_credit) \
        `CONTROL(`"u_slice``s.ebus_request`", dut.u_slice``s.ebus_request) \
        `CONTROL(`"u_slice``s.ebus_credit`", dut.u_slice``s.ebus_credit) \
        `CONTROL(`"u_slice``s.ebus_valid`", dut.u_slice``s.ebus_valid) \
        `CONTROL(`"u_slice``s.evict_all`", dut.u_slice``s.evict_all) \
        `CONTROL(`"u_slice``s.slice_idle`", dut.u_slice``s.slice_idle)
      `SLICE_CONTROL(0)
      `SLICE_CONTROL(1)
      `SLICE_CONTROL(2)
      `SLICE_CONTROL(3)

      `DATA("axi_awid", axi_awid, "axi_awvalid", axi_awvalid)
      `DATA("axi_awaddr", axi_awaddr, "axi_awvalid", axi_awvalid)
      `DATA("axi_awlen", axi_awlen, "axi_awvalid", axi_awvalid)
      `DATA("axi_awsize", axi_awsize, "axi_awvalid", axi_awvalid)
      `DATA("axi_awburst", axi_awburst, "axi_awvalid", axi_awvalid)
      `DATA("axi_awcache", axi_awcache, "axi_awvalid", axi_awvalid)
      `DATA("axi_awprot", axi_awprot, "axi_awvalid", axi_awvalid)
      `DATA("axi_wdata", axi_wdata, "axi_wvalid", axi_wvalid)
      `DATA("axi_wstrb", axi_wstrb, "axi_wvalid", axi_wvalid)
      `DATA("axi_wlast", axi_wlast, "axi_wvalid", axi_wvalid)
      `DATA("ring_out_data", ring_out_data, "ring_out_valid", ring_out_valid)
      `DATA("scan_out", scan_out, "", 1'b0)

      `DATA("u_ingress.qbus0_data", dut.u_ingress.qbus0_data, "u_ingress.qbus0_valid", dut.u_ingress.qbus0_valid)
      `DATA("u_ingress.qbus1_data", dut.u_ingress.qbus1_data, "u_ingress.qbus1_valid", dut.u_ingress.qbus1_valid)
      `DATA("u_ingress.qbus2_data", dut.u_ingress.qbus2_data, "u_ingress.qbus2_valid", dut.u_ingress.qbus2_valid)
      `DATA("u_ingress.qbus3_data", dut.u_ingress.qbus3_data, "u_ingress.qbus3_valid", dut.u_ingress.qbus3_valid)

      `define SLICE_DATA(s) \
        `DATA(`"u_slice``s.ebus_data`", dut.u_slice``s.ebus_data, `"u_slice``s.ebus_valid`", dut.u_slice``s.ebus_valid) \
        `DATA(`"u_slice``s.ebus_strb`", dut.u_slice``s.ebus_strb, `"u_slice``s.ebus_valid`", dut.u_slice``s.ebus_valid) \
        `DATA(`"u_slice``s.ebus_tile`", dut.u_slice``s.ebus_tile, `"u_slice``s.ebus_valid`", dut.u_slice``s.ebus_valid) \
        `DATA(`"u_slice``s.ebus_last`", dut.u_slice``s.ebus_last, `"u_slice``s.ebus_valid`", dut.u_slice``s.ebus_valid)
      `SLICE_DATA(0)
      `SLICE_DATA(1)
      `SLICE_DATA(2)
      `SLICE_DATA(3)

      samples = samples + 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sampling and report
  // --------------------------------------------------------------------------

  // Samples fall a quarter period after a falling core edge, from the last
  // core cycle before the first release to the end of the window.
  real    first_sample_ns;
  real    last_sample_ns;
  integer index;
  integer control_count;
  integer control_failures;
  integer data_count;
  integer data_x;
  integer data_failures;
  string  status;

  initial begin
    samples = 0;
    #0.001;
    first_sample_ns = (core_reset_ns < ring_reset_ns ? core_reset_ns : ring_reset_ns) - 0.75;
    if (first_sample_ns < 0.25) first_sample_ns = 0.25;
    last_sample_ns  = (core_reset_ns > ring_reset_ns ? core_reset_ns : ring_reset_ns) + window_ns;
    $display("reset_x: core reset %0.1f ns, ring reset %0.1f ns, samples from %0.2f to %0.2f ns",
             core_reset_ns, ring_reset_ns, first_sample_ns, last_sample_ns);

    #(first_sample_ns - 0.001);
    while ($realtime <= last_sample_ns) begin
      sample_all;
      #1.0;
    end

    control_count    = 0;
    control_failures = 0;
    data_count       = 0;
    data_x           = 0;
    data_failures    = 0;
    for (index = 0; index < signal_count; index = index + 1) begin
      if (x_samples[index] == 0) begin
        status = "known";
      end else begin
        status = $sformatf("X in %0d of %0d samples, first at %0.2f ns, %0d of %0d bits X at the end",
                           x_samples[index], samples, first_x[index], x_bits[index], width[index]);
      end
      if (kind[index] == CONTROL) begin
        control_count = control_count + 1;
        if (x_samples[index] > 0) control_failures = control_failures + 1;
        $display("reset_x: %-4s control %-26s %4d  %s",
                 x_samples[index] > 0 ? "FAIL" : "ok", names[index], width[index], status);
      end else begin
        data_count = data_count + 1;
        if (x_samples[index] > 0) data_x = data_x + 1;
        if (qualified[index] > 0) begin
          data_failures = data_failures + 1;
          status = $sformatf("%s, %0d samples with %s not 0", status, qualified[index], qualifier[index]);
        end
        $display("reset_x: %-4s data    %-26s %4d  %s",
                 qualified[index] > 0 ? "FAIL" : (x_samples[index] > 0 ? "info" : "ok"),
                 names[index], width[index], status);
      end
    end

    $display("reset_x: %0d samples, %0d control signals with X: %0d, %0d data signals with X: %0d (%0d while valid)",
             samples, control_count, control_failures, data_count, data_x, data_failures);
    if (control_failures == 0 && data_failures == 0) begin
      $display("reset_x: RESULT PASS");
    end else begin
      $display("reset_x: RESULT FAIL");
    end
    $finish;
  end

endmodule
