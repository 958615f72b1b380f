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
  // section 2, with the grant step in three priority classes.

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

  localparam [1:0] HOLD_LIMIT = 2'd2;

  reg  [15:0] grant_pointer;
  reg  [7:0]  untaken;
  reg  [3:0]  hold;
  reg  [15:0] accept_pointer;
  wire [15:0] grant;
  wire [15:0] pointed;
  wire [15:0] first;

  genvar p;
  genvar s;

  generate

    // ------------------------------------------------------------------------
    // First choices
    // ------------------------------------------------------------------------

    // A slice's first choice is its round-robin choice, the first requester
    // at or after its pointer. Two slices with one first choice would lose a
    // grant between them, so the higher slice gives way.
    for (s = 0; s < 4; s = s + 1) begin : g_first
      assign pointed[4*s +: 4] = round_robin({request[12+s], request[8+s], request[4+s], request[s]},
                                             grant_pointer[4*s +: 4]);

      if (s == 0) begin : g_lowest
        assign first[3:0] = pointed[3:0];
      end else begin : g_higher
        wire [3:0] lower_pointed = pointed[3:0]
                                 | (s > 1 ? pointed[7:4]  : 4'd0)
                                 | (s > 2 ? pointed[11:8] : 4'd0);

        assign first[4*s +: 4] = pointed[4*s +: 4] & ~lower_pointed;
      end
    end

    // ------------------------------------------------------------------------
    // Grant, one per slice
    // ------------------------------------------------------------------------

    // Without a first choice, a slice grants the first requester at or after
    // its pointer that is no other slice's round-robin choice, and only if
    // there is none, its plain round-robin choice. A choice that lost the tie
    // is the first choice of a lower slice, so the other slices' round-robin
    // choices serve as their first choices here.
    //
    // The pointer moves one past the round-robin choice when the choice
    // accepts, and stays where it is otherwise, also when a grant of another
    // class is accepted, since that would move it past requesting ports.
    // Once the choice has gone untaken for HOLD_LIMIT cycles, the slice
    // grants only the choice until it is taken, which bounds the wait of
    // every request.
    for (s = 0; s < 4; s = s + 1) begin : g_grant
      wire [3:0] slice_request = {request[12+s], request[8+s], request[4+s], request[s]};
      wire [3:0] claimed       = (s != 0 ? pointed[3:0]   : 4'd0)
                               | (s != 1 ? pointed[7:4]   : 4'd0)
                               | (s != 2 ? pointed[11:8]  : 4'd0)
                               | (s != 3 ? pointed[15:12] : 4'd0);
      wire [3:0] free_request  = slice_request & ~claimed;
      wire [3:0] any_grant     = round_robin(slice_request, grant_pointer[4*s +: 4]);
      wire [3:0] free_grant    = round_robin(free_request, grant_pointer[4*s +: 4]);
      wire [3:0] other_grant   = (|free_request) ? free_grant : any_grant;
      wire [3:0] class_grant   = (|first[4*s +: 4]) ? first[4*s +: 4] : other_grant;
      wire [3:0] slice_grant   = hold[s] ? any_grant : class_grant;
      wire [3:0] slice_accept  = {accept[12+s], accept[8+s], accept[4+s], accept[s]};
      wire       choice_taken  = |(slice_accept & any_grant);

      assign grant[s]    = slice_grant[0];
      assign grant[4+s]  = slice_grant[1];
      assign grant[8+s]  = slice_grant[2];
      assign grant[12+s] = slice_grant[3];

      always @(posedge clk) begin
        if (reset) begin
          grant_pointer[4*s +: 4] <= 4'b0001;
        end else if (choice_taken) begin
          grant_pointer[4*s +: 4] <= {slice_accept[2:0], slice_accept[3]};
        end
      end

      // untaken cycles of the round-robin choice
      always @(posedge clk) begin
        if (reset) begin
          untaken[2*s +: 2] <= 2'd0;
          hold[s]           <= 1'b0;
        end else if (choice_taken) begin
          untaken[2*s +: 2] <= 2'd0;
          hold[s]           <= 1'b0;
        end else if (~hold[s] & (|slice_request)) begin
          untaken[2*s +: 2] <= untaken[2*s +: 2] + 2'd1;
          hold[s]           <= (untaken[2*s +: 2] == HOLD_LIMIT - 2'd1);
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
