// One step of the compaction network: a word whose shift has this step's bit set moves down by 2^STEP
module chan_compact_step #(
  parameter int STEP = 0
) (
  input  logic [13:0][31:0] in_words,
  input  logic [13:0]       in_present,
  input  logic [13:0][3:0]  in_shift,
  output logic [13:0][31:0] out_words,
  output logic [13:0]       out_present,
  output logic [13:0][3:0]  out_shift
);

  localparam int DISTANCE = 1 << STEP;

  logic [13:0][31:0] upper_words;
  logic [13:0]       upper_present;
  logic [13:0][3:0]  upper_shift;

  // Words DISTANCE places above, zero past the top
  assign upper_words   = in_words >> (32 * DISTANCE);
  assign upper_present = in_present >> DISTANCE;
  assign upper_shift   = in_shift >> (4 * DISTANCE);

  // Shifting by the low bits first never lands two present words on one place
  always_comb begin
    for (int i = 0; i < 14; i++) begin
      if (upper_present[i] && upper_shift[i][STEP]) begin
        out_words[i]   = upper_words[i];
        out_shift[i]   = upper_shift[i];
        out_present[i] = 1'b1;
      end else begin
        out_words[i]   = in_words[i];
        out_shift[i]   = in_shift[i];
        out_present[i] = in_present[i] && !in_shift[i][STEP];
      end
    end
  end

endmodule
