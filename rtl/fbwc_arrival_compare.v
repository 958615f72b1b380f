// ==========================================================================
// fbwc_arrival_compare.v : pixel key compare against other ports
// ==========================================================================
module fbwc_arrival_compare #(
  parameter PORT = 0
) (
  input  wire [3:0]     new_slice_select,
  input  wire [11:0]    new_signature,

  input  wire [2:0]     other_new_valid,
  input  wire [11:0]    other_new_slice_select,
  input  wire [35:0]    other_new_signature,

  input  wire [2303:0]  other_entry_signature,
  input  wire [191:0]   other_entry_valid,
  input  wire [47:0]    other_tail,
  input  wire [47:0]    other_newest,

  output wire [2:0]     wait_match,
  output wire [11:0]    wait_slot
);

  genvar j;
  genvar k;

  generate
    for (j = 0; j < 3; j = j + 1) begin : g_other

      wire [15:0] entry_hit;
      wire [3:0]  tail;
      wire [3:0]  newest;

      // ----------------------------------------------------------------------
      // Queued entries of the same slice
      // ----------------------------------------------------------------------

      // An entry popped on this edge still matches. Its slot is then saved
      // and released one edge later, together with every other pop.

      for (k = 0; k < 16; k = k + 1) begin : g_entry
        wire [11:0] signature = ({12{new_slice_select[0]}} & other_entry_signature[j*768 + ( 0+k)*12 +: 12])
                              | ({12{new_slice_select[1]}} & other_entry_signature[j*768 + (16+k)*12 +: 12])
                              | ({12{new_slice_select[2]}} & other_entry_signature[j*768 + (32+k)*12 +: 12])
                              | ({12{new_slice_select[3]}} & other_entry_signature[j*768 + (48+k)*12 +: 12]);
        wire        valid     = (new_slice_select[0] & other_entry_valid[j*64 +  0 + k])
                              | (new_slice_select[1] & other_entry_valid[j*64 + 16 + k])
                              | (new_slice_select[2] & other_entry_valid[j*64 + 32 + k])
                              | (new_slice_select[3] & other_entry_valid[j*64 + 48 + k]);
        assign entry_hit[k] = valid & (signature == new_signature);
      end

      // ----------------------------------------------------------------------
      // Same-edge append of a lower port
      // ----------------------------------------------------------------------

      // Other port j is port j + 1 from PORT upward, so j < PORT marks a
      // lower-numbered port, whose append on this edge counts as older and
      // takes the newest slot of its queue.
      wire lower_append = (j < PORT)
                        & other_new_valid[j]
                        & (|(other_new_slice_select[4*j +: 4] & new_slice_select));
      wire lower_hit    = lower_append & (other_new_signature[12*j +: 12] == new_signature);

      // ----------------------------------------------------------------------
      // Newest slot of the other queue
      // ----------------------------------------------------------------------

      assign tail = ({4{new_slice_select[0]}} & other_tail[16*j +  0 +: 4])
                  | ({4{new_slice_select[1]}} & other_tail[16*j +  4 +: 4])
                  | ({4{new_slice_select[2]}} & other_tail[16*j +  8 +: 4])
                  | ({4{new_slice_select[3]}} & other_tail[16*j + 12 +: 4]);

      assign newest = ({4{new_slice_select[0]}} & other_newest[16*j +  0 +: 4])
                    | ({4{new_slice_select[1]}} & other_newest[16*j +  4 +: 4])
                    | ({4{new_slice_select[2]}} & other_newest[16*j +  8 +: 4])
                    | ({4{new_slice_select[3]}} & other_newest[16*j + 12 +: 4]);

      assign wait_match[j]       = (|entry_hit) | lower_hit;
      assign wait_slot[4*j +: 4] = lower_append ? tail : newest;
    end
  endgenerate

endmodule
