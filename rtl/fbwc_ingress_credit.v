// ==========================================================================
// fbwc_ingress_credit.v : slice input FIFO credit counters
// ==========================================================================
module fbwc_ingress_credit (
  input  wire       clk,
  input  wire       reset,

  input  wire [3:0] credit_return,
  input  wire [3:0] credit_take,

  output wire [3:0] credit_available,
  output wire       credits_full
);

  localparam [3:0] FIFO_DEPTH = 4'd12;

  reg [3:0] returned;

  always @(posedge clk) begin
    if (reset) begin
      returned <= 4'd0;
    end else begin
      returned <= credit_return;
    end
  end

  wire [3:0] slice_full;

  genvar s;

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice

      reg  [3:0] count;
      reg        available;

      // The take comes late from the allocator, so both outcomes are
      // prepared and the take only selects.
      wire [3:0] count_plus = count + {3'd0, returned[s]};

      always @(posedge clk) begin
        if (reset) begin
          count     <= FIFO_DEPTH;
          available <= 1'b1;
        end else if (credit_take[s]) begin
          count     <= count_plus - 4'd1;
          available <= count_plus > 4'd1;
        end else begin
          count     <= count_plus;
          available <= count_plus != 4'd0;
        end
      end

      assign credit_available[s] = available;
      assign slice_full[s]       = (count == FIFO_DEPTH);
    end
  endgenerate

  assign credits_full = &slice_full;

endmodule
