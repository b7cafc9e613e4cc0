// Trigger qualification: pin register, mask and match, arm and software trigger
module tag_trigger (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [7:0] trig_in,

  // Settings and commands, already in clk_core
  input  logic [7:0] trig_mask,
  input  logic [7:0] trig_match,
  input  logic       cmd_arm,
  input  logic       cmd_disarm,
  input  logic       cmd_sw_trig,
  input  logic       cfg_reset,

  // Window state from the ring
  input  logic       window_busy,

  output logic       armed,
  output logic       fire
);

  logic [7:0] trig_q;
  logic       match;
  logic       armed_now;
  logic       fire_now;

  // Pin register, the first of the four cycles to protection
  always_ff @(posedge clk) begin
    trig_q <= trig_in;
  end

  assign match     = (trig_mask != 8'd0) && (((trig_q ^ trig_match) & trig_mask) == 8'd0);
  assign armed_now = (armed || cmd_arm) && !cmd_disarm;
  assign fire_now  = armed_now && !window_busy && !fire && (match || cmd_sw_trig);

  // A busy window leaves the trigger armed, so it fires once the window is drained
  always_ff @(posedge clk) begin
    if (!rst_n || cfg_reset) begin
      armed <= 1'b0;
      fire  <= 1'b0;
    end else begin
      armed <= armed_now && !fire_now;
      fire  <= fire_now;
    end
  end

endmodule
