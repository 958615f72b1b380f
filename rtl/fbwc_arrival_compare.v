// ==========================================================================
// fbwc_arrival_compare.v : pixel key compare against other ports
// ==========================================================================
module fbwc_arrival_compare #(
  parameter PORT = 0
) (
  input  wire [3:0]     new_slice_select,
  input  wire [21:0]    new_key,

  input  wire [2:0]     other_new_valid,
  input  wire [11:0]    other_new_slice_select,
  input  wire [65:0]    other_new_key,

  input  wire [4223:0]  other_entry_key,
  input  wire [191:0]   other_entry_valid,
  input  wire [47:0]    other_tail,

  output wire [2:0]     wait_match,
  output wire [11:0]    wait_slot
);

  genvar j;
  genvar k;

  generate
    for (j = 0; j < 3; j = j + 1) begin : g_other

      wire [15:0] entry_hit;
      wire [3:0]  tail;

      // ----------------------------------------------------------------------
      // Queued entries of the same slice
      // ----------------------------------------------------------------------

      // An entry popped on this edge still matches. Its slot is then saved
      // and released one edge later, together with every other pop.

      for (k = 0; k < 16; k = k + 1) begin : g_entry
        wire [21:0] key   = ({22{new_slice_select[0]}} & other_entry_key[j*1408 + ( 0+k)*22 +: 22])
                          | ({22{new_slice_select[1]}} & other_entry_key[j*1408 + (16+k)*22 +: 22])
                          | ({22{new_slice_select[2]}} & other_entry_key[j*1408 + (32+k)*22 +: 22])
                          | ({22{new_slice_select[3]}} & other_entry_key[j*1408 + (48+k)*22 +: 22]);
        wire        valid = (new_slice_select[0] & other_entry_valid[j*64 +  0 + k])
                          | (new_slice_select[1] & other_entry_valid[j*64 + 16 + k])
                          | (new_slice_select[2] & other_entry_valid[j*64 + 32 + k])
                          | (new_slice_select[3] & other_entry_valid[j*64 + 48 + k]);
        assign entry_hit[k] = valid & (key == new_key);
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
      wire lower_hit    = lower_append & (other_new_key[22*j +: 22] == new_key);

      // ----------------------------------------------------------------------
      // Slot to wait for
      // ----------------------------------------------------------------------

      assign tail = ({4{new_slice_select[0]}} & other_tail[16*j +  0 +: 4])
                  | ({4{new_slice_select[1]}} & other_tail[16*j +  4 +: 4])
                  | ({4{new_slice_select[2]}} & other_tail[16*j +  8 +: 4])
                  | ({4{new_slice_select[3]}} & other_tail[16*j + 12 +: 4]);

      // A single match names its own slot. Two or more matches, which only
      // repeats of one key on the other port give, wait for the newest slot,
      // which is younger than all of them.
      wire [3:0] hit_slot;
      wire       hit_many;

      assign hit_slot[0] = |(entry_hit & 16'hAAAA);
      assign hit_slot[1] = |(entry_hit & 16'hCCCC);
      assign hit_slot[2] = |(entry_hit & 16'hF0F0);
      assign hit_slot[3] = |(entry_hit & 16'hFF00);
      assign hit_many    = |(entry_hit & (entry_hit - 16'd1));

      assign wait_match[j]       = (|entry_hit) | lower_hit;
      assign wait_slot[4*j +: 4] = lower_hit ? tail : hit_many ? tail - 4'd1 : hit_slot;
    end
  endgenerate

endmodule
