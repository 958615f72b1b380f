// ==========================================================================
// fbwc_allocator.v : one-iteration round-robin port to slice matching
// ==========================================================================
module fbwc_allocator (
  input  wire        clk,
  input  wire        reset,
  input  wire [15:0] request,
  output wire [15:0] accept
);

  // request and accept are indexed 4 * port + slice.
  // Request, grant and accept follow the one-iteration iSLIP scheme of
  // "Research on Scheduling Algorithms Based on Priority Input Queuing",
  // section 2.

  // first requester at or after the one-hot pointer
  function [3:0] round_robin;
    input [3:0] candidate;
    input [3:0] pointer;
    integer i;
    begin
      for (i = 0; i < 4; i = i + 1) begin
        round_robin[i] = candidate[i]
                       & ( pointer[i]
                         | (pointer[(i+3)%4] & ~candidate[(i+3)%4])
                         | (pointer[(i+2)%4] & ~candidate[(i+2)%4] & ~candidate[(i+3)%4])
                         | (pointer[(i+1)%4] & ~candidate[(i+1)%4] & ~candidate[(i+2)%4] & ~candidate[(i+3)%4]));
      end
    end
  endfunction

  reg  [15:0] grant_pointer;
  reg  [15:0] accept_pointer;
  wire [15:0] grant;

  genvar p;
  genvar s;

  generate

    // ------------------------------------------------------------------------
    // Grant, one per slice
    // ------------------------------------------------------------------------

    for (s = 0; s < 4; s = s + 1) begin : g_grant
      wire [3:0] slice_request = {request[12+s], request[8+s], request[4+s], request[s]};
      wire [3:0] slice_grant   = round_robin(slice_request, grant_pointer[4*s +: 4]);
      wire [3:0] slice_accept  = {accept[12+s], accept[8+s], accept[4+s], accept[s]};

      assign grant[s]    = slice_grant[0];
      assign grant[4+s]  = slice_grant[1];
      assign grant[8+s]  = slice_grant[2];
      assign grant[12+s] = slice_grant[3];

      // pointer moves one past the granted port only when it accepts
      always @(posedge clk) begin
        if (reset) begin
          grant_pointer[4*s +: 4] <= 4'b0001;
        end else if (|slice_accept) begin
          grant_pointer[4*s +: 4] <= {slice_accept[2:0], slice_accept[3]};
        end
      end
    end

    // ------------------------------------------------------------------------
    // Accept, one per port
    // ------------------------------------------------------------------------

    for (p = 0; p < 4; p = p + 1) begin : g_accept
      wire [3:0] port_accept = round_robin(grant[4*p +: 4], accept_pointer[4*p +: 4]);

      assign accept[4*p +: 4] = port_accept;

      always @(posedge clk) begin
        if (reset) begin
          accept_pointer[4*p +: 4] <= 4'b0001;
        end else if (|port_accept) begin
          accept_pointer[4*p +: 4] <= {port_accept[2:0], port_accept[3]};
        end
      end
    end

  endgenerate

endmodule
