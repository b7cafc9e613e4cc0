// Channel queue: two record entries in front of the merge
module tag_queue
  import mogote_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               rec_valid,
  input  logic [511:0]       rec_data,
  input  logic [4:0]         rec_len,
  output logic               rec_ready,

  input  logic               pop,
  output logic               push,
  output logic               write_slot,
  output logic               read_slot,
  output logic [1:0]         slot_valid,
  output logic [1:0][511:0]  slot_record,
  output logic [1:0][4:0]    slot_len,
  output logic [1:0]         slot_key
);

  logic [1:0] slot_load;
  logic [1:0] slot_clk;
  logic [1:0] valid_next;

  assign push = rec_valid & rec_ready;

  // Pointers and valid bits
  always_comb begin
    valid_next = slot_valid;
    if (pop) begin
      valid_next[read_slot] = 1'b0;
    end
    if (push) begin
      valid_next[write_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      rec_ready  <= 1'b0;
    end else begin
      slot_valid <= valid_next;
      write_slot <= write_slot ^ push;
      read_slot  <= read_slot ^ pop;
      rec_ready  <= ~&valid_next;
    end
  end

  // Entries
  // The channel field [63:62] is not stored, because the partition drives it as 0 and
  // the record select writes the channel number there.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [511:64] upper;
    logic [61:0]   lower;
    logic [4:0]    len;
    logic          key;

    assign slot_load[s] = push & (write_slot == 1'(s));

    clk_gate u_gate (
      .clk     (clk),
      .en      (slot_load[s]),
      .test_en (scan_en),
      .gclk    (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      upper       <= rec_data[511:64];
      lower       <= rec_data[61:0];
      len   <= rec_len;
      key   <= &rec_data[CHAN_LSB-1:MASK_LSB];
    end

    assign slot_record[s] = {upper, 2'b00, lower};
    assign slot_len[s]    = len;
    assign slot_key[s]    = key;
  end

endmodule
