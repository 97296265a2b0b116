// Oldest or youngest of a set of entries
module slice_age_select
  import slice_pkg::*;
#(
  parameter bit PICK_YOUNGEST = 1'b0
) (
  input  logic [ENTRIES-1:0]              candidates,
  input  logic [ENTRIES-1:0][ENTRIES-1:0] older,
  output logic [ENTRIES-1:0]              pick
);

  // older[i][j] is set when entry j is older than entry i
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [ENTRIES-1:0] beaten_by;
      for (int j = 0; j < ENTRIES; j++) begin
        beaten_by[j] = PICK_YOUNGEST ? older[j][i] : older[i][j];
      end
      pick[i] = candidates[i] & ~|(candidates & beaten_by);
    end
  end

endmodule
