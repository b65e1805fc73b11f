// AND clamp of one solver output bus on the always-on isolation enable.
module toa_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             isolate,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  assign data_out = data_in & {WIDTH{~isolate}};

endmodule
