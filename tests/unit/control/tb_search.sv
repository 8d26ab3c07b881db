// Unit bench for the search: start rules, trial layout and decisions

module tb_search;

  logic         clk;
  logic         rst_n;
  logic         init;
  logic [7:0]   cfg_shift_x;
  logic [7:0]   cfg_shift_y;
  logic [4:0]   cfg_step;
  logic [4:0]   cfg_min_step;
  logic [7:0]   cfg_iter_limit;
  logic         decide;
  logic [223:0] scores;
  logic         done;
  logic         adjusted;
  logic         is_final;
  logic [63:0]  result_word;
  logic [2:0]   center_x;
  logic [2:0]   center_y;
  logic [95:0]  cfg_trial;

  int passed;
  int failed;

  mir_search u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .init          (init),
    .cfg_shift_x   (cfg_shift_x),
    .cfg_shift_y   (cfg_shift_y),
    .cfg_step      (cfg_step),
    .cfg_min_step  (cfg_min_step),
    .cfg_iter_limit(cfg_iter_limit),
    .decide        (decide),
    .scores        (scores),
    .done          (done),
    .adjusted      (adjusted),
    .is_final      (is_final),
    .result_word   (result_word),
    .center_x      (center_x),
    .center_y      (center_y),
    .cfg_trial     (cfg_trial)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Reference trial layout
  function automatic int clamp48(input int value);
    if (value > 48) begin
      return 48;
    end
    if (value < -48) begin
      return -48;
    end
    return value;
  endfunction

  function automatic int floor16(input int value);
    if (value >= 0) begin
      return value / 16;
    end
    return -((-value + 15) / 16);
  endfunction

  function automatic logic [95:0] reference_trials(input int sx, input int sy, input int step, output bit clamped);
    int direction_x [8] = '{1, -1, 0, 0, 1, -1, 1, -1};
    int direction_y [8] = '{0, 0, -1, 1, -1, 1, 1, -1};
    int cx;
    int cy;
    int px;
    int py;
    logic [95:0] word;
    cx = floor16(sx + 8);
    cy = floor16(sy + 8);
    clamped = 1'b0;
    for (int t = 0; t < 8; t++) begin
      px = clamp48(sx + direction_x[t] * step);
      py = clamp48(sy + direction_y[t] * step);
      if ((px != sx + direction_x[t] * step) || (py != sy + direction_y[t] * step)) begin
        clamped = 1'b1;
      end
      word[12*t +: 12] = {6'(py - 16 * cy), 6'(px - 16 * cx)};
    end
    return word;
  endfunction

  function automatic int signed_field(input logic [63:0] word, input int low, input int width);
    logic [63:0] shifted;
    shifted = word >> low;
    if (shifted[width-1]) begin
      return int'(shifted & ((64'd1 << width) - 64'd1)) - (1 << width);
    end
    return int'(shifted & ((64'd1 << width) - 64'd1));
  endfunction

  // Drivers
  task automatic start(input int sx, input int sy, input int step, input int min_step, input int limit);
    int cycles;
    @(negedge clk);
    cfg_shift_x = 8'(sx);
    cfg_shift_y = 8'(sy);
    cfg_step = 5'(step);
    cfg_min_step = 5'(min_step);
    cfg_iter_limit = 8'(limit);
    init = 1'b1;
    @(negedge clk);
    init = 1'b0;
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
    end
    check(cycles <= 24, $sformatf("init took %0d cycles", cycles));
  endtask

  task automatic run_decide(input int trial_scores [8]);
    int cycles;
    @(negedge clk);
    for (int t = 0; t < 8; t++) begin
      scores[28*t +: 28] = 28'(trial_scores[t]);
    end
    decide = 1'b1;
    @(negedge clk);
    decide = 1'b0;
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
    end
    check(cycles <= 24, $sformatf("decide took %0d cycles", cycles));
  endtask

  // Start rules against the table
  task automatic check_rules(input int sx, input int sy, input int step, input int min_step, input int limit,
                             input int exp_sx, input int exp_sy, input int exp_step, input int exp_min,
                             input int exp_limit, input bit exp_adjusted);
    string tag;
    bit clamped;
    tag = $sformatf("rules (%0d,%0d,%0d,%0d,%0d)", sx, sy, step, min_step, limit);
    start(sx, sy, step, min_step, limit);
    check(u_dut.shift_x_q == 7'(exp_sx), {tag, " shift x"});
    check(u_dut.shift_y_q == 7'(exp_sy), {tag, " shift y"});
    check(u_dut.step_q == 5'(exp_step), {tag, " step"});
    check(u_dut.min_step_q == 5'(exp_min), {tag, " min step"});
    check(u_dut.limit_q == 8'(exp_limit), {tag, " limit"});
    check(adjusted == exp_adjusted, {tag, " adjusted"});
    check(is_final == 1'b0, {tag, " final cleared"});
    check($signed(center_x) == 3'(floor16(exp_sx + 8)), {tag, " center x"});
    check($signed(center_y) == 3'(floor16(exp_sy + 8)), {tag, " center y"});
    check(cfg_trial == reference_trials(exp_sx, exp_sy, exp_step, clamped), {tag, " trials"});
  endtask

  // One decision against expected fields
  task automatic check_word(input string tag, input int score, input int sx, input int sy, input int step,
                            input int iteration, input bit last, input int reason);
    check(signed_field(result_word, 0, 28) == score, $sformatf("%s score %0d", tag, signed_field(result_word, 0, 28)));
    check(signed_field(result_word, 28, 7) == sx, $sformatf("%s shift x %0d", tag, signed_field(result_word, 28, 7)));
    check(signed_field(result_word, 35, 7) == sy, $sformatf("%s shift y %0d", tag, signed_field(result_word, 35, 7)));
    check(int'(result_word[46:42]) == step, $sformatf("%s step %0d", tag, result_word[46:42]));
    check(int'(result_word[54:47]) == iteration, $sformatf("%s iteration %0d", tag, result_word[54:47]));
    check(result_word[55] == last, $sformatf("%s final", tag));
    check(int'(result_word[63:56]) == reason, $sformatf("%s reason %02h", tag, result_word[63:56]));
    check(is_final == last, $sformatf("%s final output", tag));
  endtask

  // Reference search for the random run
  int ref_sx;
  int ref_sy;
  int ref_step;
  int ref_min;
  int ref_limit;
  int ref_iteration;
  int ref_score;
  bit ref_adjusted;

  function automatic logic [63:0] reference_decide(input int trial_scores [8], output bit last);
    int direction_x [8] = '{1, -1, 0, 0, 1, -1, 1, -1};
    int direction_y [8] = '{0, 0, -1, 1, -1, 1, 1, -1};
    int best;
    bit moved;
    bit halved;
    bit ended_min;
    bit ended_limit;
    bit clamped;
    logic [95:0] unused;
    logic [7:0] reason;
    best = 0;
    for (int t = 1; t < 8; t++) begin
      if (trial_scores[t] > trial_scores[best]) begin
        best = t;
      end
    end
    unused = reference_trials(ref_sx, ref_sy, ref_step, clamped);
    moved = (ref_iteration == 1) || (trial_scores[best] > ref_score);
    ended_min = !moved && (ref_step / 2 < ref_min);
    halved = !moved && !ended_min;
    ended_limit = !ended_min && (ref_iteration == ref_limit);
    if (moved) begin
      ref_sx = clamp48(ref_sx + direction_x[best] * ref_step);
      ref_sy = clamp48(ref_sy + direction_y[best] * ref_step);
      ref_score = trial_scores[best];
    end
    if (halved) begin
      ref_step = ref_step / 2;
    end
    last = ended_min || ended_limit;
    reason = {2'b00, clamped, ref_adjusted, ended_limit, ended_min, halved, moved};
    reference_decide = {reason, last, 8'(ref_iteration), 5'(ref_step), 7'(ref_sy), 7'(ref_sx), 28'(trial_scores[best])};
    ref_iteration++;
  endfunction

  int scores_a [8];
  int seed;

  initial begin
    passed = 0;
    failed = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    rst_n = 1'b0;
    init = 1'b0;
    decide = 1'b0;
    scores = '0;
    cfg_shift_x = '0;
    cfg_shift_y = '0;
    cfg_step = '0;
    cfg_min_step = '0;
    cfg_iter_limit = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Start rules, the specification's example first
    check_rules(80, -13, 12, 0, 20, 48, -8, 8, 1, 20, 1);
    check_rules(0, 0, 16, 1, 32, 0, 0, 16, 1, 32, 0);
    check_rules(0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1);
    check_rules(-128, 127, 31, 31, 255, -48, 48, 16, 16, 255, 1);
    check_rules(-13, 13, 4, 2, 5, -12, 12, 4, 2, 5, 1);
    check_rules(-12, 12, 4, 2, 5, -12, 12, 4, 2, 5, 0);
    check_rules(7, -7, 3, 3, 1, 6, -6, 2, 2, 1, 1);
    check_rules(48, -48, 16, 8, 10, 48, -48, 16, 8, 10, 0);
    check_rules(8, -8, 16, 4, 10, 0, 0, 16, 4, 10, 1);
    check_rules(-49, 49, 1, 1, 1, -48, 48, 1, 1, 1, 1);
    check_rules(5, 0, 1, 2, 3, 5, 0, 1, 1, 3, 1);
    check_rules(0, 0, 17, 0, 7, 0, 0, 16, 1, 7, 1);
    check_rules(-8, 9, 8, 8, 2, -8, 8, 8, 8, 2, 1);
    check_rules(127, -127, 2, 1, 1, 48, -48, 2, 1, 1, 1);
    check_rules(-1, 1, 2, 1, 4, 0, 0, 2, 1, 4, 1);

    // Trial layout at shift (48, -8) step 8, worked by hand
    start(48, -8, 8, 1, 20);
    check(cfg_trial == {6'(-16), 6'(-8), 6'(0), 6'(0), 6'(0), 6'(-8), 6'(-16), 6'(0),
                        6'(0), 6'(0), 6'(-16), 6'(0), 6'(-8), 6'(-8), 6'(-8), 6'(0)},
          "layout at (48,-8) step 8");
    check(center_x == 3'd3 && center_y == 3'd0, "center at (48,-8)");

    // First iteration moves even on a poor score, then equal scores halve
    start(0, 0, 16, 1, 10);
    scores_a = '{-1000, -1000, -1000, -500, -1000, -1000, -1000, -1000};
    run_decide(scores_a);
    check_word("first", -500, 0, 16, 16, 1, 0, 8'h01);
    scores_a = '{-500, -500, -500, -500, -500, -500, -500, -500};
    run_decide(scores_a);
    check_word("equal", -500, 0, 16, 8, 2, 0, 8'h02);

    // A tie between better trials goes to the lower index
    scores_a = '{-900, -900, -900, -900, -900, -100, -100, -900};
    run_decide(scores_a);
    check_word("tie", -100, -8, 24, 8, 3, 0, 8'h01);
    scores_a = '{-50, -50, -50, -50, -50, -50, -50, -50};
    run_decide(scores_a);
    check_word("tie at 0", -50, 0, 24, 8, 4, 0, 8'h01);

    // Extremes of the signed score
    start(0, 0, 4, 1, 10);
    scores_a = '{-134217728, -134217728, 134217727, -1, 0, 0, -134217728, 134217727};
    run_decide(scores_a);
    check_word("extremes", 134217727, 0, -4, 4, 1, 0, 8'h01);

    // Minimum step ends the run
    start(0, 0, 8, 4, 20);
    scores_a = '{-10, -20, -30, -40, -50, -60, -70, -80};
    run_decide(scores_a);
    check_word("min 1", -10, 8, 0, 8, 1, 0, 8'h01);
    scores_a = '{-10, -10, -10, -10, -10, -10, -10, -10};
    run_decide(scores_a);
    check_word("min 2", -10, 8, 0, 4, 2, 0, 8'h02);
    run_decide(scores_a);
    check_word("min 3", -10, 8, 0, 4, 3, 1, 8'h04);

    // Iteration limit, with adjusted and clamped flags (47 rounds to 32)
    start(47, 0, 16, 1, 2);
    scores_a = '{-5, -6, -7, -8, -9, -10, -11, -12};
    run_decide(scores_a);
    check_word("limit 1", -5, 48, 0, 16, 1, 0, 8'h11);
    scores_a = '{-5, -6, -7, -8, -9, -10, -11, -12};
    run_decide(scores_a);
    check_word("limit 2", -5, 48, 0, 8, 2, 1, 8'h3A);

    start(-48, -48, 16, 16, 1);
    scores_a = '{-9, -9, -9, -9, -9, -9, -9, -3};
    run_decide(scores_a);
    check_word("limit 1 of 1", -3, -48, -48, 16, 1, 1, 8'h29);

    // Clamped trial that wins keeps the shift at the edge
    start(-40, 40, 8, 1, 20);
    scores_a = '{-9, -9, -9, -9, -9, -1, -9, -9};
    run_decide(scores_a);
    check_word("clamp", -1, -48, 48, 8, 1, 0, 8'h01);
    scores_a = '{-9, -9, -9, -9, -9, 0, -9, -9};
    run_decide(scores_a);
    check_word("clamp at edge", 0, -48, 48, 8, 2, 0, 8'h21);

    // Random runs against the reference
    for (int run = 0; run < 300; run++) begin
      int sx;
      int sy;
      int step;
      int min_step;
      int limit;
      bit last;
      bit clamped;
      logic [63:0] expected;
      sx = $urandom % 256;
      sy = $urandom % 256;
      step = $urandom % 32;
      min_step = $urandom % 32;
      limit = $urandom % 12;
      start(sx, sy, step, min_step, limit);
      ref_sx = u_dut.shift_x_q;
      ref_sx = (ref_sx > 63) ? ref_sx - 128 : ref_sx;
      ref_sy = u_dut.shift_y_q;
      ref_sy = (ref_sy > 63) ? ref_sy - 128 : ref_sy;
      ref_step = u_dut.step_q;
      ref_min = u_dut.min_step_q;
      ref_limit = u_dut.limit_q;
      ref_adjusted = adjusted;
      ref_iteration = 1;
      ref_score = 0;
      last = 1'b0;
      while (!last) begin
        for (int t = 0; t < 8; t++) begin
          scores_a[t] = -int'($urandom % 64);
        end
        expected = reference_decide(scores_a, last);
        run_decide(scores_a);
        check(result_word == expected, $sformatf("random run %0d word %h against %h", run, result_word, expected));
        check(cfg_trial == reference_trials(ref_sx, ref_sy, ref_step, clamped), $sformatf("random run %0d trials", run));
      end
    end

    $display("search: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "search bench failed");
    end
    $finish;
  end

endmodule
