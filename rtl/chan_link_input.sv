// PCS input registers at the partition pins
module chan_link_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] pcs_rx_data,
  input  logic [31:0]  pcs_rx_check,
  input  logic         pcs_rx_valid,
  output logic [127:0] in_data,
  output logic [31:0]  in_check,
  output logic         in_valid
);

  always_ff @(posedge clk) begin
    in_data  <= pcs_rx_data;
    in_check <= pcs_rx_check;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pcs_rx_valid;
    end
  end

endmodule
