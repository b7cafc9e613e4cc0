// Record select: the merged entry of the eight queue entries, registered
module tag_select (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   merged,
  input  logic [3:0][1:0]        pick_entry,
  input  logic [1:0]             pick_chan,
  input  logic [3:0][1:0][511:0] slot_record,
  input  logic [3:0][1:0][4:0]   slot_len,
  input  logic [3:0][1:0]        slot_key,

  output logic                   sel_valid,
  output logic [511:0]           sel_record,
  output logic [4:0]             sel_len,
  output logic                   sel_key,
  output logic [1:0]             sel_chan
);

  import mogote_pkg::*;

  logic [511:0] record_next;
  logic [4:0]   len_next;
  logic         key_next;
  logic         sel_clk;

  // AND-OR of the one-hot entry pick
  always_comb begin
    record_next = '0;
    len_next    = '0;
    key_next    = 1'b0;
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 2; s++) begin
        record_next = record_next | ({512{pick_entry[c][s]}} & slot_record[c][s]);
        len_next    = len_next | ({5{pick_entry[c][s]}} & slot_len[c][s]);
        key_next    = key_next | (pick_entry[c][s] & slot_key[c][s]);
      end
    end
    record_next[CHAN_LSB+1:CHAN_LSB] = pick_chan;
  end

  clk_gate u_gate (
    .clk     (clk),
    .en      (merged),
    .test_en (scan_en),
    .gclk    (sel_clk)
  );

  always_ff @(posedge sel_clk) begin
    sel_record <= record_next;
    sel_len    <= len_next;
    sel_key    <= key_next;
  end

  assign sel_chan = sel_record[CHAN_LSB+1:CHAN_LSB];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
    end else begin
      sel_valid <= merged;
    end
  end

endmodule
