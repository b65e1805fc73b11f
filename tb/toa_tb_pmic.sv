// Model of the PMIC, whose pmic_ack follows pmic_req after a programmable delay.
module toa_tb_pmic (
  input  logic pclk,
  input  logic pmic_req,
  output logic pmic_ack
);

  localparam int SKEW_PS = 1300;     // answer lands between pclk edges

  int unsigned rise_delay = 40;      // pclk cycles from request to rail up
  int unsigned fall_delay = 20;      // pclk cycles from release to rail down

  int unsigned stable_cycles = 0;
  logic        request_seen = 1'b0;

  initial pmic_ack = 1'b0;

  // The answer follows the request level, so a request withdrawn before the delay runs out is never answered.
  always @(posedge pclk) begin
    if ((pmic_req === 1'b1) != request_seen) begin
      request_seen = (pmic_req === 1'b1);
      stable_cycles = 0;
    end else if (pmic_ack != request_seen) begin
      stable_cycles++;
      if (stable_cycles >= (request_seen ? rise_delay : fall_delay))
        pmic_ack <= #(SKEW_PS * 1ps) request_seen;
    end
  end

endmodule
