// ==========================================================================
// fbwc_tb_ring_master.sv : register ring master and ring checks
// ==========================================================================
`timescale 1ns/1ps

module fbwc_tb_ring_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        in_valid,
  output logic [31:0] in_data,
  input  logic        out_valid,
  input  logic [31:0] out_data
);

  localparam int TIMEOUT_CYCLES = 24;
  localparam int QUIET_CYCLES   = 4;
  localparam int EXECUTE_LIMIT  = 16;
  localparam int FORWARD_MIN    = 2;

  int          errors = 0;
  longint      cycle = 0;
  bit          busy = 1'b0;
  int          quiet = QUIET_CYCLES;
  int          edges_in_reset = 0;
  bit          powered_up = 1'b0;

  // --------------------------------------------------------------------------
  // Input frame tracking
  // --------------------------------------------------------------------------
  bit          input_previous = 1'b0;
  bit          input_second = 1'b0;
  logic [31:0] input_header;
  longint      input_header_cycle;
  bit          input_header_ignored;

  // Frame on the ring, at most one
  bit          expecting = 1'b0;
  logic [31:0] expect_header;
  logic [31:0] expect_word;
  longint      expect_cycle;

  // Output frame assembly
  bit          output_second = 1'b0;
  logic [31:0] output_header;
  longint      output_cycle;
  bit          returned = 1'b0;
  logic [31:0] returned_header;
  logic [31:0] returned_word;
  longint      returned_latency;

  initial begin
    in_valid = 1'b0;
    in_data = '0;
  end

  // Repeats of one kind of error are counted but printed ten times only.
  int          error_kinds [string];

  function automatic void fail(input string message);
    string kind;
    kind = message.substr(0, 27);
    if (!error_kinds.exists(kind)) error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] <= 10) $display("ERROR %0t ring: %s", $realtime, message);
    errors++;
  endfunction

  function automatic logic [31:0] expected_header(input logic [31:0] header);
    if (header[30]) return header;
    if (header[29:24] != 0) return {header[31:30], header[29:24] - 6'd1, header[23:0]};
    return {header[31], 1'b1, header[29:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    bit in_reset;
    cycle++;
    in_reset = !rst_n || quiet > 0;
    if (!rst_n) quiet = QUIET_CYCLES;
    else if (quiet > 0) quiet--;

    // Words driven into the node
    if (in_valid && !input_previous) begin
      input_header = in_data;
      input_header_cycle = cycle;
      input_header_ignored = in_reset;
      input_second = 1'b1;
    end else if (in_valid && input_second) begin
      if (!input_header_ignored && !in_reset) begin
        if (expecting) fail("frame sent while another frame is on the ring");
        expecting = 1'b1;
        expect_header = input_header;
        expect_word = in_data;
        expect_cycle = input_header_cycle;
      end
      input_second = 1'b0;
    end else begin
      input_second = 1'b0;
    end
    input_previous = in_valid;

    // Node output. A flop output changes on an edge, so the edge that first
    // samples ring_rst_n low may still see ring_out_valid high. Before the
    // first reset has been released no output is judged.
    if (!rst_n) edges_in_reset++;
    else edges_in_reset = 0;
    if (rst_n && in_reset) powered_up = 1'b1;
    if (in_reset) begin
      if (out_valid && powered_up && (rst_n || edges_in_reset > 1)) begin
        fail($sformatf("ring_out_valid high %s", !rst_n ? $sformatf("on edge %0d after ring_rst_n fell (word %08h)", edges_in_reset, out_data) :
                       $sformatf("on edge %0d after ring_rst_n rose (must stay 0 for %0d)", QUIET_CYCLES - quiet, QUIET_CYCLES)));
      end
      output_second = 1'b0;
      expecting = 1'b0;
    end else if (output_second) begin
      output_second = 1'b0;
      if (!out_valid) begin
        fail($sformatf("frame header %08h left without its data word on the next cycle", output_header));
      end else if (!expecting) begin
        fail($sformatf("unexpected frame %08h %08h on ring_out", output_header, out_data));
      end else begin
        longint latency;
        latency = output_cycle - 1 - expect_cycle;
        if (output_header != expected_header(expect_header)) begin
          fail($sformatf("frame %08h returned with header %08h, expected %08h", expect_header, output_header,
                         expected_header(expect_header)));
        end
        if ((expect_header[30] || expect_header[29:24] != 0 || expect_header[31]) && out_data != expect_word) begin
          fail($sformatf("frame %08h data word %08h returned as %08h", expect_header, expect_word, out_data));
        end
        if (latency < FORWARD_MIN) begin
          fail($sformatf("frame %08h left %0d cycles after it arrived, minimum %0d", expect_header, latency, FORWARD_MIN));
        end
        if (!expect_header[30] && expect_header[29:24] == 0 && latency > EXECUTE_LIMIT) begin
          fail($sformatf("executed frame %08h took %0d cycles, limit %0d", expect_header, latency, EXECUTE_LIMIT));
        end
        expecting = 1'b0;
        returned = 1'b1;
        returned_header = output_header;
        returned_word = out_data;
        returned_latency = latency;
      end
    end else if (out_valid) begin
      output_second = 1'b1;
      output_header = out_data;
      output_cycle = cycle;
    end
  end

  // --------------------------------------------------------------------------
  // Master
  // --------------------------------------------------------------------------
  // Frames are sent by one process and requested through these variables,
  // so that the frame sequence exists once however often it is called.
  bit          request_pending = 1'b0;
  bit          request_raw = 1'b0;
  logic [31:0] request_header;
  logic [31:0] request_word;
  bit          request_may_vanish;
  logic [32:0] raw_words [$];
  bit          result_back;
  logic [31:0] result_header;
  logic [31:0] result_word;
  fbwc_tb_pkg::fbwc_random idle_rng = new(64'h53);
  fbwc_tb_pkg::fbwc_random word_rng = new(64'h54);

  // Words are driven on the falling edge, half a cycle before the node
  // samples them.
  initial begin
    forever begin
      longint start;
      wait (request_pending);
      @(negedge clk);
      while (!rst_n || quiet > 0) @(negedge clk);
      if (request_raw) begin
        foreach (raw_words[i]) begin
          in_valid = raw_words[i][32];
          in_data = raw_words[i][31:0];
          @(negedge clk);
        end
        in_valid = 1'b0;
        repeat (TIMEOUT_CYCLES) @(posedge clk);
      end else begin
        returned = 1'b0;
        in_valid = 1'b1;
        in_data = request_header;
        @(negedge clk);
        in_data = request_word;
        @(negedge clk);
        in_valid = 1'b0;
        in_data = idle_rng.next();
        start = cycle;
        result_back = 1'b0;
        while (cycle - start < TIMEOUT_CYCLES && rst_n) begin
          @(posedge clk);
          if (returned) begin
            result_back = 1'b1;
            break;
          end
        end
        result_header = returned_header;
        result_word = returned_word;
        if (!result_back) begin
          if (expecting && rst_n && !request_may_vanish) begin
            fail($sformatf("frame %08h %08h did not return within %0d cycles", request_header, request_word, TIMEOUT_CYCLES));
          end
          expecting = 1'b0;
        end
        returned = 1'b0;
      end
      request_pending = 1'b0;
    end
  end

  // One frame. A frame that may be discarded (core reset) is allowed to
  // time out; any other frame must return.
  task automatic frame(input logic [31:0] header, input logic [31:0] word, input bit may_vanish,
                       output bit came_back, output logic [31:0] header_back, output logic [31:0] word_back);
    while (busy) @(posedge clk);
    busy = 1'b1;
    request_header = header;
    request_word = word;
    request_may_vanish = may_vanish;
    request_raw = 1'b0;
    request_pending = 1'b1;
    wait (!request_pending);
    came_back = result_back;
    header_back = result_header;
    word_back = result_word;
    busy = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value, input bit may_vanish,
                                output bit done);
    logic [31:0] header_back;
    logic [31:0] word_back;
    frame({1'b1, 1'b0, 6'd0, 16'd0, address}, value, may_vanish, done, header_back, word_back);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value, input bit may_vanish,
                               output bit done);
    logic [31:0] header_back;
    frame({1'b0, 1'b0, 6'd0, 16'd0, address}, word_rng.next(), may_vanish, done, header_back, value);
  endtask

  // Raw words, one a cycle; a zero valid bit leaves a gap.
  task automatic send_raw(input logic [32:0] words [$]);
    while (busy) @(posedge clk);
    busy = 1'b1;
    raw_words = words;
    request_raw = 1'b1;
    request_pending = 1'b1;
    wait (!request_pending);
    busy = 1'b0;
  endtask

endmodule
