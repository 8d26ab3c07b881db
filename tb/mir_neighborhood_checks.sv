// Neighborhood check, bound into mir_neighborhood of the RTL

// The search keeps every center within -3 to +3 tiles. The check is armed by
// the first falling edge of rst_n, because the state is arbitrary until a
// reset has acted.
module mir_neighborhood_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       start,
  input logic [2:0] center_x,
  input logic [2:0] center_y
);

  bit armed;

  initial begin
    armed = 1'b0;
    @(negedge rst_n);
    armed = 1'b1;
  end

  center_in_range: assert property (@(posedge clk) disable iff (!rst_n || !armed)
    !start || ((center_x != 3'b100) && (center_y != 3'b100)))
    else $error("center_in_range: start with center (%0d, %0d)", $signed(center_x), $signed(center_y));

endmodule

bind mir_neighborhood mir_neighborhood_checks u_checks (
  .clk      (clk),
  .rst_n    (rst_n),
  .start    (start),
  .center_x (center_x),
  .center_y (center_y)
);
