// Unit testbench of the entropy datapath and the readout scheduler

module tb_entropy #(
  parameter int TERMS = 4
);

  localparam int TRIALS = 8;
  localparam int ITEMS = 1056;
  localparam int REQUESTS = TRIALS * ITEMS;
  localparam int COUNTS = 4097;
  localparam int SETS = 6;
  localparam int RANDOM_PRODUCTS = 20000;
  localparam int MESSAGE_LIMIT = 10;
  localparam int NLOGN_LATENCY = 1;
  localparam int MUL_LATENCY = 2;
  localparam int DONE_LATENCY = 7;
  localparam int SET_CYCLE_LIMIT = 20 * REQUESTS / TERMS;
  localparam int RUN_LIMIT_NS = 10_000_000;

  logic clk;
  logic rst_n;
  int   cycle;
  int   passed;
  int   failed;
  int   errors;

  // Vectors
  logic [15:0] expected_log2 [COUNTS];
  logic [28:0] expected_term [COUNTS];
  logic [12:0] set_items [SETS * REQUESTS];
  logic [27:0] expected_score [SETS * TRIALS + 1];

  // Term chain
  logic        chain_valid;
  logic [12:0] chain_n;
  logic [2:0]  chain_trial;
  logic        chain_marginal;
  logic        log_valid;
  logic [12:0] log_n;
  logic [15:0] log_value;
  logic [2:0]  log_trial;
  logic        log_marginal;
  logic        chain_out_valid;
  logic [28:0] chain_product;
  logic [3:0]  chain_tag;

  // Multiplier alone
  logic        mul_valid;
  logic [15:0] mul_multiplicand;
  logic [12:0] mul_multiplier;
  logic [3:0]  mul_tag;
  logic        mul_out_valid;
  logic [28:0] mul_product;
  logic [3:0]  mul_out_tag;

  // Readout and entropy
  logic         start;
  logic [7:0]   rq_valid;
  logic         busy;
  logic         clear;
  logic [7:0]   item_valid;
  logic [127:0] item_data;
  logic [223:0] score;
  logic         done;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  initial begin
    #(RUN_LIMIT_NS);
    $display("FAIL time-out at %0d ns", RUN_LIMIT_NS);
    $fatal(1, "tb_entropy time-out");
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= MESSAGE_LIMIT) begin
      $display("MISMATCH cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic close_test(input string name, input int error_base);
    if (errors == error_base) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d mismatches)", name, errors - error_base);
    end
  endtask

  mir_nlogn u_nlogn (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (chain_valid),
    .n            (chain_n),
    .in_trial     (chain_trial),
    .in_marginal  (chain_marginal),
    .out_valid    (log_valid),
    .out_n        (log_n),
    .log2n        (log_value),
    .out_trial    (log_trial),
    .out_marginal (log_marginal)
  );

  mir_booth_mul u_chain_mul (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (log_valid),
    .multiplicand (log_value),
    .multiplier   (log_n),
    .in_tag       ({log_marginal, log_trial}),
    .out_valid    (chain_out_valid),
    .product      (chain_product),
    .out_tag      (chain_tag)
  );

  mir_booth_mul u_mul (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (mul_valid),
    .multiplicand (mul_multiplicand),
    .multiplier   (mul_multiplier),
    .in_tag       (mul_tag),
    .out_valid    (mul_out_valid),
    .product      (mul_product),
    .out_tag      (mul_out_tag)
  );

  mir_readout #(.TERMS(TERMS)) u_readout (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .rq_valid (rq_valid),
    .busy     (busy)
  );

  mir_entropy #(.TERMS(TERMS)) u_entropy (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .item_valid (item_valid),
    .item_data  (item_data),
    .score      (score),
    .done       (done)
  );

  // Term chain checker
  // Inputs and outputs are sampled at the falling edge, so an item seen at
  // the input in cycle c must leave the log2 stage in c + 1 and the
  // multiplier in c + 3.
  int          chain_sent;
  int          log_seen;
  int          term_seen;
  logic [12:0] sent_n [COUNTS];
  logic [3:0]  sent_tag [COUNTS];
  int          sent_cycle [COUNTS];

  always @(negedge clk) begin
    if (rst_n && chain_valid) begin
      sent_n[chain_sent] = chain_n;
      sent_tag[chain_sent] = {chain_marginal, chain_trial};
      sent_cycle[chain_sent] = cycle;
      chain_sent++;
    end
    if (rst_n && log_valid === 1'b1) begin
      if (log_seen >= chain_sent) begin
        fail("log2 stage output without input");
      end else begin
        if (log_value !== expected_log2[sent_n[log_seen]]) begin
          fail($sformatf("log2 of %0d is %0d, expected %0d", sent_n[log_seen], log_value, expected_log2[sent_n[log_seen]]));
        end
        if (log_n !== sent_n[log_seen] || {log_marginal, log_trial} !== sent_tag[log_seen]) begin
          fail($sformatf("log2 stage count or tag of item %0d", log_seen));
        end
        if (cycle - sent_cycle[log_seen] != NLOGN_LATENCY) begin
          fail($sformatf("log2 stage latency %0d", cycle - sent_cycle[log_seen]));
        end
      end
      log_seen++;
    end else if (log_valid !== 1'b0) begin
      fail("log2 stage valid unknown");
    end
    if (rst_n && chain_out_valid === 1'b1) begin
      if (term_seen >= chain_sent) begin
        fail("term output without input");
      end else begin
        if (chain_product !== expected_term[sent_n[term_seen]]) begin
          fail($sformatf("term of %0d is %0d, expected %0d", sent_n[term_seen], chain_product, expected_term[sent_n[term_seen]]));
        end
        if (chain_tag !== sent_tag[term_seen]) begin
          fail($sformatf("term tag of item %0d", term_seen));
        end
        if (cycle - sent_cycle[term_seen] != NLOGN_LATENCY + MUL_LATENCY) begin
          fail($sformatf("term latency %0d", cycle - sent_cycle[term_seen]));
        end
      end
      term_seen++;
    end else if (chain_out_valid !== 1'b0) begin
      fail("term valid unknown");
    end
  end

  // Multiplier checker
  int          mul_sent;
  int          mul_seen;
  logic [28:0] mul_expected [RANDOM_PRODUCTS];
  logic [3:0]  mul_sent_tag [RANDOM_PRODUCTS];
  int          mul_sent_cycle [RANDOM_PRODUCTS];

  always @(negedge clk) begin
    if (rst_n && mul_valid) begin
      mul_expected[mul_sent] = 29'(mul_multiplicand) * 29'(mul_multiplier);
      mul_sent_tag[mul_sent] = mul_tag;
      mul_sent_cycle[mul_sent] = cycle;
      mul_sent++;
    end
    if (rst_n && mul_out_valid === 1'b1) begin
      if (mul_seen >= mul_sent) begin
        fail("product without input");
      end else begin
        if (mul_product !== mul_expected[mul_seen] || mul_out_tag !== mul_sent_tag[mul_seen]) begin
          fail($sformatf("product %0d of item %0d, expected %0d", mul_product, mul_seen, mul_expected[mul_seen]));
        end
        if (cycle - mul_sent_cycle[mul_seen] != MUL_LATENCY) begin
          fail($sformatf("multiplier latency %0d", cycle - mul_sent_cycle[mul_seen]));
        end
      end
      mul_seen++;
    end else if (mul_out_valid !== 1'b0) begin
      fail("product valid unknown");
    end
  end

  // Readout checker
  // The reference follows start from the previous cycle: the first requests
  // appear the cycle after start, TERMS a cycle, request q to trial q mod 8.
  logic model_busy;
  int   model_next;
  int   readout_runs;
  int   readout_cycles;
  int   trial_requests [TRIALS];

  always @(negedge clk) begin
    logic [7:0] expected_mask;
    int         batch;
    if (rst_n) begin
      expected_mask = '0;
      batch = 0;
      if (model_busy) begin
        batch = (REQUESTS - model_next < TERMS) ? REQUESTS - model_next : TERMS;
        for (int i = 0; i < batch; i++) begin
          expected_mask[(model_next + i) % TRIALS] = 1'b1;
        end
      end
      if (rq_valid !== expected_mask || busy !== model_busy) begin
        fail($sformatf("readout rq_valid %b busy %b, expected %b %b", rq_valid, busy, expected_mask, model_busy));
      end
      if (model_busy) begin
        readout_cycles++;
        for (int j = 0; j < TRIALS; j++) begin
          trial_requests[j] += int'(expected_mask[j]);
        end
        model_next += batch;
        model_busy = model_next < REQUESTS;
        if (!model_busy) begin
          readout_runs++;
        end
      end else if (start) begin
        model_next = 0;
        model_busy = 1'b1;
      end
    end
  end

  // Entropy monitor
  // done must stay low while items are left, rise exactly DONE_LATENCY cycles
  // after the last item is at the input, and find the scores already final.
  logic         entropy_watch;
  logic         items_left;
  int           last_item_cycle;
  int           done_cycle;
  logic [7:0]   requests_seen;
  logic [223:0] score_at_done;

  always @(negedge clk) begin
    requests_seen <= rq_valid;
    if (rst_n && item_valid != '0) begin
      last_item_cycle = cycle;
    end
    if (rst_n && entropy_watch) begin
      if (done !== 1'b0 && done !== 1'b1) begin
        fail("done unknown");
      end
      if (done === 1'b1 && items_left) begin
        fail("done before the last item");
      end
      if (done === 1'b1 && done_cycle < 0) begin
        done_cycle = cycle;
        score_at_done = score;
      end
      if (done === 1'b1 && score !== score_at_done) begin
        fail("score changed while done");
      end
    end
  end

  // Drivers
  // Inputs change 1 ns after the rising edge and are checked at the falling
  // edge, so no driver races the design.
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic idle_inputs();
    chain_valid = 1'b0;
    chain_n = '0;
    chain_trial = '0;
    chain_marginal = 1'b0;
    mul_valid = 1'b0;
    mul_multiplicand = '0;
    mul_multiplier = '0;
    mul_tag = '0;
    start = 1'b0;
    clear = 1'b0;
    item_valid = '0;
    item_data = '0;
  endtask

  task automatic run_chain();
    int next_count;
    int base;
    base = errors;
    next_count = 0;
    while (next_count < COUNTS) begin
      next_cycle();
      chain_trial = 3'($urandom);
      chain_marginal = 1'($urandom);
      if ($urandom_range(0, 5) != 0) begin
        chain_valid = 1'b1;
        chain_n = 13'(next_count);
        next_count++;
      end else begin
        chain_valid = 1'b0;
        chain_n = 13'($urandom);
      end
    end
    next_cycle();
    chain_valid = 1'b0;
    repeat (6) next_cycle();
    if (log_seen != COUNTS || term_seen != COUNTS) begin
      fail($sformatf("term chain returned %0d and %0d of %0d", log_seen, term_seen, COUNTS));
    end
    close_test("log2 and term of every count 0 to 4096", base);
  endtask

  task automatic run_products();
    int base;
    base = errors;
    for (int i = 0; i < RANDOM_PRODUCTS; i++) begin
      next_cycle();
      mul_valid = 1'b1;
      mul_tag = 4'($urandom);
      case (i)
        0: begin
          mul_multiplicand = 16'hffff;
          mul_multiplier = 13'h1fff;
        end
        1: begin
          mul_multiplicand = 16'hffff;
          mul_multiplier = 13'h1555;
        end
        2: begin
          mul_multiplicand = 16'h8000;
          mul_multiplier = 13'h0aaa;
        end
        3: begin
          mul_multiplicand = 16'h0000;
          mul_multiplier = 13'h1fff;
        end
        default: begin
          mul_multiplicand = 16'($urandom);
          mul_multiplier = 13'($urandom);
        end
      endcase
    end
    next_cycle();
    mul_valid = 1'b0;
    repeat (4) next_cycle();
    if (mul_seen != RANDOM_PRODUCTS) begin
      fail($sformatf("multiplier returned %0d of %0d", mul_seen, RANDOM_PRODUCTS));
    end
    close_test("multiplier on full-range operands", base);
  endtask

  // One histogram set through the entropy unit. Items come from the readout
  // scheduler one cycle after its requests, or from a random source that
  // gives at most TERMS trials a cycle with gaps between. Sets 0 and 2 also
  // pulse start in the second and in the last cycle of the readout, which
  // must be ignored.
  task automatic run_set(input int set, input bit from_readout, input bit clear_with_item);
    int  next_item [TRIALS];
    int  delivered;
    int  base;
    int  chosen;
    int  offset;
    int  set_cycles;
    logic [7:0] valid_bits;
    string source;
    base = errors;
    delivered = 0;
    for (int j = 0; j < TRIALS; j++) begin
      next_item[j] = 0;
    end

    next_cycle();
    clear = 1'b1;
    items_left = 1'b1;
    done_cycle = -1;
    entropy_watch = 1'b0;
    if (!clear_with_item) begin
      next_cycle();
      clear = 1'b0;
      entropy_watch = 1'b1;
      if (from_readout) begin
        start = 1'b1;
        next_cycle();
        start = 1'b0;
      end
    end

    set_cycles = 0;
    while (delivered < REQUESTS) begin
      set_cycles++;
      if (set_cycles > SET_CYCLE_LIMIT) begin
        fail($sformatf("set %0d: %0d of %0d items delivered", set, delivered, REQUESTS));
        break;
      end
      if (from_readout) begin
        valid_bits = requests_seen;
      end else begin
        valid_bits = '0;
        chosen = 0;
        if ($urandom_range(0, 4) != 0) begin
          offset = $urandom_range(0, TRIALS - 1);
          for (int i = 0; i < TRIALS; i++) begin
            if (chosen < TERMS && next_item[(i + offset) % TRIALS] < ITEMS && $urandom_range(0, 2) != 0) begin
              valid_bits[(i + offset) % TRIALS] = 1'b1;
              chosen++;
            end
          end
        end
      end
      for (int j = 0; j < TRIALS; j++) begin
        item_data[16*j +: 16] = 16'($urandom);
        if (valid_bits[j]) begin
          item_data[16*j +: 16] = {3'($urandom), set_items[set * REQUESTS + j * ITEMS + next_item[j]]};
          next_item[j]++;
          delivered++;
        end
      end
      item_valid = valid_bits;
      if (from_readout && set == 0 && delivered == TERMS) begin
        start = 1'b1;
      end
      if (from_readout && set == 2 && delivered < REQUESTS && REQUESTS - delivered <= TERMS) begin
        start = 1'b1;
      end
      next_cycle();
      start = 1'b0;
      if (clear_with_item) begin
        clear = 1'b0;
        entropy_watch = 1'b1;
      end
    end
    item_valid = '0;
    next_cycle();
    items_left = 1'b0;

    repeat (DONE_LATENCY + 4) next_cycle();
    if (done_cycle < 0) begin
      fail($sformatf("set %0d: no done", set));
    end else if (done_cycle - last_item_cycle != DONE_LATENCY) begin
      fail($sformatf("set %0d: done %0d cycles after the last item", set, done_cycle - last_item_cycle));
    end
    for (int j = 0; j < TRIALS; j++) begin
      if (score[28*j +: 28] !== expected_score[set * TRIALS + j]) begin
        fail($sformatf("set %0d trial %0d score %0d, expected %0d", set, j, $signed(score[28*j +: 28]), $signed(expected_score[set * TRIALS + j])));
      end
    end
    if (done !== 1'b1) begin
      fail($sformatf("set %0d: done did not hold", set));
    end
    source = from_readout ? "from the readout scheduler" : "from a random source";
    if (clear_with_item) begin
      source = {source, ", first item with clear"};
    end
    close_test($sformatf("set %0d %s", set, source), base);
  endtask

  initial begin
    string vectors;
    int base;
    cycle = 0;
    passed = 0;
    failed = 0;
    errors = 0;
    chain_sent = 0;
    log_seen = 0;
    term_seen = 0;
    mul_sent = 0;
    mul_seen = 0;
    model_busy = 1'b0;
    model_next = 0;
    readout_runs = 0;
    readout_cycles = 0;
    entropy_watch = 1'b0;
    items_left = 1'b0;
    done_cycle = -1;
    for (int j = 0; j < TRIALS; j++) begin
      trial_requests[j] = 0;
    end

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    $readmemh({vectors, "/log2n.hex"}, expected_log2);
    $readmemh({vectors, "/term.hex"}, expected_term);
    $readmemh({vectors, "/items.hex"}, set_items);
    $readmemh({vectors, "/score.hex"}, expected_score);
    if (expected_score[SETS * TRIALS] !== 28'(SETS) || expected_term[COUNTS - 1] !== 29'd201326592) begin
      $fatal(1, "vectors in %s do not match this testbench", vectors);
    end
    $display("tb_entropy TERMS=%0d", TERMS);

    idle_inputs();
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    base = errors;
    if (score !== '0 || done !== 1'b0 || rq_valid !== '0 || busy !== 1'b0 || log_valid !== 1'b0 || mul_out_valid !== 1'b0) begin
      fail("outputs after reset");
    end
    close_test("outputs in reset", base);
    @(negedge clk);
    rst_n = 1'b1;

    run_chain();
    run_products();

    for (int set = 0; set < SETS; set++) begin
      run_set(set, 1'b1, 1'b0);
    end
    for (int set = 0; set < SETS; set++) begin
      run_set(set, 1'b0, set == 1);
    end

    base = errors;
    if (readout_runs != SETS || readout_cycles != SETS * ((REQUESTS + TERMS - 1) / TERMS)) begin
      fail($sformatf("readout: %0d runs in %0d cycles", readout_runs, readout_cycles));
    end
    for (int j = 0; j < TRIALS; j++) begin
      if (trial_requests[j] != SETS * ITEMS) begin
        fail($sformatf("readout: trial %0d got %0d requests", j, trial_requests[j]));
      end
    end
    close_test($sformatf("readout: %0d cycles a run, %0d requests a trial, start while busy ignored", (REQUESTS + TERMS - 1) / TERMS, ITEMS), base);

    $display("tb_entropy TERMS=%0d: %0d tests, %0d mismatches", TERMS, passed + failed, errors);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("tb_entropy failed");
    end
    $finish;
  end

endmodule
