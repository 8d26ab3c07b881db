// Histogram checks, bound into every mir_histogram of the RTL

// A readout read and a write of the same word on one edge return undefined
// data from the macro, and its model returns the old word, so no port shows a
// breach. The checks are armed by the first falling edge of rst_n, because
// the state is arbitrary until a reset has acted.
module mir_histogram_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       enable_q,
  input logic [1:0] issue_men_q,
  input logic [9:0] issue_bin_q,
  input logic       issue_clear_q,
  input logic       issue_valid,
  input logic       read_valid_q,
  input logic       capture_valid_q,
  input logic       write_fwd_q,
  input logic [1:0] write_men_q,
  input logic [8:0] write_addr_q
);

  bit armed;

  initial begin
    armed = 1'b0;
    @(negedge rst_n);
    armed = 1'b1;
  end

  no_readout_collision: assert property (@(posedge clk) disable iff (!rst_n || !armed)
    !(issue_clear_q && ((issue_men_q & write_men_q) != 2'b00) && (issue_bin_q[8:0] == write_addr_q)))
    else $error("no_readout_collision: readout read and write of word %0d on one edge", write_addr_q);

  enable_covers_pipeline: assert property (@(posedge clk) disable iff (!rst_n || !armed)
    enable_q || !(issue_valid || read_valid_q || capture_valid_q || write_fwd_q || (write_men_q != 2'b00)))
    else $error("enable_covers_pipeline: a stage holds a valid bit with its clock disabled");

endmodule

bind mir_histogram mir_histogram_checks u_checks (
  .clk             (clk),
  .rst_n           (rst_n),
  .enable_q        (enable_q),
  .issue_men_q     (issue_men_q),
  .issue_bin_q     (issue_bin_q),
  .issue_clear_q   (issue_clear_q),
  .issue_valid     (issue_valid),
  .read_valid_q    (read_valid_q),
  .capture_valid_q (capture_valid_q),
  .write_fwd_q     (write_fwd_q),
  .write_men_q     (write_men_q),
  .write_addr_q    (write_addr_q)
);
