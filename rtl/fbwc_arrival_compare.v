// ==========================================================================
// fbwc_arrival_compare.v : pixel key compare against other ports
// ==========================================================================
module fbwc_arrival_compare #(
  parameter PORT = 0
) (
  input  wire [3:0]     new_slice_select,
  input  wire [23:0]    compare_select,
  input  wire [21:0]    new_key,

  input  wire [2:0]     other_new_valid,
  input  wire [11:0]    other_new_slice_select,
  input  wire [65:0]    other_new_key,

  input  wire [4223:0]  other_entry_key,
  input  wire [191:0]   other_entry_valid,
  input  wire [47:0]    other_tail,

  output wire [47:0]    match_entry,
  output wire [2:0]     match_append,
  output wire [11:0]    match_tail
);

  genvar j;
  genvar k;

  generate
    for (j = 0; j < 3; j = j + 1) begin : g_other

      // ----------------------------------------------------------------------
      // Queued entries of the same slice
      // ----------------------------------------------------------------------

      // An entry popped on this edge still matches. Its slot is then saved
      // and released one edge later, together with every other pop.

      for (k = 0; k < 16; k = k + 1) begin : g_entry
        wire [3:0]  select = compare_select[4*(2*j + k/8) +: 4];
        wire [21:0] key    = ({22{select[0]}} & other_entry_key[j*1408 + ( 0+k)*22 +: 22])
                           | ({22{select[1]}} & other_entry_key[j*1408 + (16+k)*22 +: 22])
                           | ({22{select[2]}} & other_entry_key[j*1408 + (32+k)*22 +: 22])
                           | ({22{select[3]}} & other_entry_key[j*1408 + (48+k)*22 +: 22]);
        wire        valid  = (select[0] & other_entry_valid[j*64 +  0 + k])
                           | (select[1] & other_entry_valid[j*64 + 16 + k])
                           | (select[2] & other_entry_valid[j*64 + 32 + k])
                           | (select[3] & other_entry_valid[j*64 + 48 + k]);
        assign match_entry[16*j + k] = valid & (key == new_key);
      end

      // ----------------------------------------------------------------------
      // Same-edge append of a lower port
      // ----------------------------------------------------------------------

      // Other port j is port j + 1 from PORT upward, so j < PORT marks a
      // lower-numbered port, whose append on this edge counts as older and
      // takes the tail slot of its queue.
      wire lower_append = (j < PORT)
                        & other_new_valid[j]
                        & (|(other_new_slice_select[4*j +: 4] & new_slice_select));

      assign match_append[j] = lower_append & (other_new_key[22*j +: 22] == new_key);

      // ----------------------------------------------------------------------
      // Tail of the other queue
      // ----------------------------------------------------------------------

      assign match_tail[4*j +: 4] = ({4{new_slice_select[0]}} & other_tail[16*j +  0 +: 4])
                                  | ({4{new_slice_select[1]}} & other_tail[16*j +  4 +: 4])
                                  | ({4{new_slice_select[2]}} & other_tail[16*j +  8 +: 4])
                                  | ({4{new_slice_select[3]}} & other_tail[16*j + 12 +: 4]);
    end
  endgenerate

endmodule
