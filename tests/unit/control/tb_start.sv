// Unit bench for the start and status transfers, with stand-ins for the datapath

module tb_start;

  localparam int LOAD_CYCLES = 20;
  localparam int ACCUM_CYCLES = 30;
  localparam int READOUT_CYCLES = 40;
  localparam int TARGET_X = 21;
  localparam int TARGET_Y = -35;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  logic core_rst_n;
  logic axi_rst_n;
  logic axi_rst_n_clk;
  logic core_rst_n_aclk;

  logic [7:0]  awaddr;
  logic        awvalid;
  logic        awready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready;
  logic [7:0]  araddr;
  logic        arvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready;

  logic         start_toggle;
  logic [7:0]   snap_shift_x;
  logic [7:0]   snap_shift_y;
  logic [4:0]   snap_step;
  logic [4:0]   snap_min_step;
  logic [7:0]   snap_iter_limit;
  logic         ack_toggle;
  logic         core_ready;
  logic         core_busy;
  logic         core_adjusted;
  logic         search_init;
  logic [7:0]   cfg_shift_x;
  logic [7:0]   cfg_shift_y;
  logic [4:0]   cfg_step;
  logic [4:0]   cfg_min_step;
  logic [7:0]   cfg_iter_limit;
  logic         search_adjusted;
  logic         search_decide;
  logic         search_done;
  logic         search_final;
  logic         load_start;
  logic         load_done;
  logic         accum_start;
  logic         accum_done;
  logic         readout_start;
  logic         entropy_done;
  logic         result_load;
  logic         result_taken;
  logic         en_load;
  logic         en_accum;
  logic         en_readout;
  logic         en_search;
  logic         en_stations;
  logic [223:0] scores;
  logic [63:0]  result_word;
  logic [2:0]   center_x;
  logic [2:0]   center_y;
  logic [95:0]  cfg_trial;
  logic [63:0]  res_data;
  logic         res_valid;
  logic         res_ready;

  // Clocks: aclk rises on every other clk edge
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #5;
      clk = 1'b1;
      aclk = ~aclk;
      #5;
      clk = 1'b0;
    end
  end

  // Search clock gated by its enable
  logic search_gate;
  logic search_clk;

  always @(clk or en_search) begin
    if (!clk) begin
      search_gate = en_search;
    end
  end

  assign search_clk = clk & search_gate;

  // Control units joined as in the top
  mir_reset_sync u_core_rst_sync (
    .clk(clk), .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n)
  );
  mir_reset_sync u_axi_rst_sync (
    .clk(aclk), .rst_n_in(aresetn), .test_mode(1'b0), .rst_n_out(axi_rst_n)
  );
  mir_reset_sync u_axi_rst_clk_sync (
    .clk(clk), .rst_n_in(aresetn), .test_mode(1'b0), .rst_n_out(axi_rst_n_clk)
  );
  mir_reset_sync u_core_rst_aclk_sync (
    .clk(aclk), .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n_aclk)
  );

  mir_axi_regs #(
    .TERMS(4)
  ) u_axi (
    .aclk(aclk), .axi_rst_n(axi_rst_n), .core_rst_n_aclk(core_rst_n_aclk),
    .s_axi_awaddr(awaddr), .s_axi_awvalid(awvalid), .s_axi_awready(awready),
    .s_axi_wdata(wdata), .s_axi_wstrb(wstrb), .s_axi_wvalid(wvalid), .s_axi_wready(wready),
    .s_axi_bresp(bresp), .s_axi_bvalid(bvalid), .s_axi_bready(bready),
    .s_axi_araddr(araddr), .s_axi_arvalid(arvalid), .s_axi_arready(arready),
    .s_axi_rdata(rdata), .s_axi_rresp(rresp), .s_axi_rvalid(rvalid), .s_axi_rready(rready),
    .start_toggle(start_toggle), .snap_shift_x(snap_shift_x), .snap_shift_y(snap_shift_y),
    .snap_step(snap_step), .snap_min_step(snap_min_step), .snap_iter_limit(snap_iter_limit),
    .ack_toggle(ack_toggle), .core_ready(core_ready), .core_busy(core_busy), .core_adjusted(core_adjusted)
  );

  mir_sequencer u_seq (
    .clk(clk), .rst_n(core_rst_n), .axi_rst_n_clk(axi_rst_n_clk),
    .start_toggle(start_toggle), .snap_shift_x(snap_shift_x), .snap_shift_y(snap_shift_y),
    .snap_step(snap_step), .snap_min_step(snap_min_step), .snap_iter_limit(snap_iter_limit),
    .ack_toggle(ack_toggle), .core_ready(core_ready), .core_busy(core_busy), .core_adjusted(core_adjusted),
    .search_init(search_init), .cfg_shift_x(cfg_shift_x), .cfg_shift_y(cfg_shift_y),
    .cfg_step(cfg_step), .cfg_min_step(cfg_min_step), .cfg_iter_limit(cfg_iter_limit),
    .search_adjusted(search_adjusted), .search_decide(search_decide), .search_done(search_done),
    .search_final(search_final), .load_start(load_start), .load_done(load_done),
    .accum_start(accum_start), .accum_done(accum_done), .readout_start(readout_start),
    .entropy_done(entropy_done), .result_load(result_load), .result_taken(result_taken),
    .en_load(en_load), .en_accum(en_accum), .en_readout(en_readout), .en_search(en_search),
    .en_stations(en_stations)
  );

  mir_search u_search (
    .clk(search_clk), .rst_n(core_rst_n), .init(search_init),
    .cfg_shift_x(cfg_shift_x), .cfg_shift_y(cfg_shift_y), .cfg_step(cfg_step),
    .cfg_min_step(cfg_min_step), .cfg_iter_limit(cfg_iter_limit),
    .decide(search_decide), .scores(scores), .done(search_done), .adjusted(search_adjusted),
    .is_final(search_final), .result_word(result_word), .center_x(center_x), .center_y(center_y),
    .cfg_trial(cfg_trial)
  );

  mir_result u_result (
    .clk(clk), .rst_n(core_rst_n), .load(result_load), .word(result_word),
    .res_data(res_data), .res_valid(res_valid), .res_ready(res_ready), .taken(result_taken)
  );

  // Stand-ins for the loader, neighborhood and entropy unit
  int load_count;
  int accum_count;
  int readout_count;

  function automatic int trial_score(input int t);
    int dx;
    int dy;
    int px;
    int py;
    dx = $signed(cfg_trial[12*t +: 6]);
    dy = $signed(cfg_trial[12*t+6 +: 6]);
    px = 16 * $signed(center_x) + dx;
    py = 16 * $signed(center_y) + dy;
    return -16 * ((px - TARGET_X) * (px - TARGET_X) + (py - TARGET_Y) * (py - TARGET_Y));
  endfunction

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_count <= 0;
      accum_count <= 0;
      readout_count <= 0;
      load_done <= 1'b0;
      accum_done <= 1'b0;
      entropy_done <= 1'b1;
      scores <= '0;
    end else begin
      load_done <= (load_count == 1);
      accum_done <= (accum_count == 1);
      if (load_start) begin
        load_count <= LOAD_CYCLES;
      end else if (load_count != 0) begin
        load_count <= load_count - 1;
      end
      if (accum_start) begin
        accum_count <= ACCUM_CYCLES;
      end else if (accum_count != 0) begin
        accum_count <= accum_count - 1;
      end
      if (readout_start) begin
        readout_count <= READOUT_CYCLES;
        entropy_done <= 1'b0;
      end else if (readout_count != 0) begin
        readout_count <= readout_count - 1;
        if (readout_count == 1) begin
          entropy_done <= 1'b1;
          for (int t = 0; t < 8; t++) begin
            scores[28*t +: 28] <= 28'(trial_score(t));
          end
        end
      end
    end
  end

  // Checks kept running in every test
  int passed;
  int failed;
  longint cycle;
  int commits;
  int inits;
  int results;
  int finals;
  int decide_cycle;
  int commit_offset;
  int copy_offset;
  int handshake_cycle;
  int accum_done_cycle;
  int last_result_cycle;
  int shortest_gap;
  int last_iteration;
  logic en_load_prev;
  logic en_accum_prev;
  logic en_readout_prev;
  logic en_search_prev;
  logic en_stations_prev;
  logic commit_prev;
  logic [33:0] cfg_prev;
  logic search_running;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL [%0d] %s", cycle, what);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    en_load_prev <= en_load;
    en_accum_prev <= en_accum;
    en_readout_prev <= en_readout;
    en_search_prev <= en_search;
    en_stations_prev <= en_stations;
    commit_prev <= u_seq.commit_q;
    cfg_prev <= {cfg_shift_x, cfg_shift_y, cfg_step, cfg_min_step, cfg_iter_limit};

    if (core_rst_n) begin
      // Enables lead each start pulse by a cycle
      if (load_start) check(en_load && en_load_prev, "en_load around load_start");
      if (search_init) check(en_search && en_search_prev, "en_search around search_init");
      if (search_decide) check(en_search && en_search_prev, "en_search around search_decide");
      if (accum_start) check(en_accum && en_accum_prev && en_stations && en_stations_prev, "en_accum around accum_start");
      if (readout_start) check(en_readout && en_readout_prev && en_stations && en_stations_prev, "en_readout around readout_start");

      // Enables cover each unit's work
      if (load_count != 0 || load_done) check(en_load, "en_load while loading");
      if (accum_count != 0 || accum_done) check(en_accum && en_stations, "en_accum while accumulating");
      if (readout_count != 0) check(en_readout && en_stations, "en_readout while reading out");
      if (search_running) check(en_search, "en_search while searching");

      // Commit counting
      if (u_seq.copy) begin
        copy_offset <= int'(cycle) - handshake_cycle - 1;
      end
      if (u_seq.commit_q && !commit_prev) begin
        commits <= commits + 1;
        commit_offset <= int'(cycle) - handshake_cycle - 1;
      end
      if (search_init) inits <= inits + 1;

      // Live configuration moves only at a commit
      if ({cfg_shift_x, cfg_shift_y, cfg_step, cfg_min_step, cfg_iter_limit} != cfg_prev) begin
        check(commit_prev, "live configuration changed outside a commit");
      end

      // Drain and search latency
      if (accum_done) accum_done_cycle <= int'(cycle);
      if (readout_start) check(int'(cycle) - accum_done_cycle == 12, $sformatf("readout_start %0d cycles after accum_done", int'(cycle) - accum_done_cycle));
      if (search_decide) decide_cycle <= int'(cycle);
      if (search_done && u_seq.state_q == u_seq.DECIDE_WAIT) check(int'(cycle) - decide_cycle <= 24, "decide within 24 cycles");

      // Result words
      if (res_valid && res_ready) begin
        results <= results + 1;
        last_result_cycle <= int'(cycle);
        if (last_iteration != 0 && int'(cycle) - last_result_cycle < shortest_gap) begin
          shortest_gap <= int'(cycle) - last_result_cycle;
        end
        if (res_data[55]) finals <= finals + 1;
        check(int'(res_data[54:47]) == last_iteration + 1, $sformatf("iteration %0d after %0d", res_data[54:47], last_iteration));
        last_iteration <= res_data[55] ? 0 : int'(res_data[54:47]);
      end
      if (core_busy) check(!core_ready, "ready while busy");
    end else begin
      last_iteration <= 0;
    end
  end

  // Clear pass length and reset release
  int raw_release_cycle;
  int release_cycle;
  logic core_rst_n_prev;
  logic core_ready_prev;

  always @(posedge rst_n) begin
    raw_release_cycle = int'(cycle);
  end

  always @(posedge clk) begin
    core_rst_n_prev <= core_rst_n;
    core_ready_prev <= core_ready;
    if (core_rst_n && !core_rst_n_prev) begin
      release_cycle <= int'(cycle);
      check(int'(cycle) - raw_release_cycle == 2, $sformatf("core reset released %0d edges after the pin", int'(cycle) - raw_release_cycle));
    end
    if (core_ready && !core_ready_prev && u_seq.state_q == u_seq.IDLE && !core_busy && release_cycle > 0 && int'(cycle) - release_cycle < 600) begin
      check(int'(cycle) - release_cycle == 520, $sformatf("ready %0d cycles after reset release", int'(cycle) - release_cycle));
    end
  end

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      search_running <= 1'b0;
    end else if (search_init || search_decide) begin
      search_running <= 1'b1;
    end else if (search_done) begin
      search_running <= 1'b0;
    end
  end

  // AXI master

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response);
    @(negedge aclk);
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = 4'hF;
    wvalid = 1'b1;
    do @(negedge aclk); while (!awready);
    @(negedge aclk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    response = bvalid ? bresp : 2'b11;
    bready = 1'b1;
    @(negedge aclk);
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge aclk);
    araddr = address;
    arvalid = 1'b1;
    do @(negedge aclk); while (!arready);
    @(negedge aclk);
    arvalid = 1'b0;
    data = rdata;
    rready = 1'b1;
    @(negedge aclk);
    rready = 1'b0;
  endtask

  task automatic wait_ready(input int limit);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      axi_read(8'h08, status);
      polls++;
    end while (!status[0] && polls < limit);
    check(status[0], "STATUS.READY returns");
  endtask

  task automatic configure(input int limit);
    logic [1:0] response;
    axi_write(8'h0C, 32'h0000_0000, response);
    axi_write(8'h10, 32'h0000_0110, response);
    axi_write(8'h14, 32'(limit), response);
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((core_busy || u_seq.state_q != u_seq.IDLE) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(!core_busy, "registration ends");
    repeat (10) @(negedge clk);
    check({en_load, en_accum, en_readout, en_search, en_stations} == 5'b0, "enables low when idle");
  endtask

  // One full registration from a start write, checked at the ports
  task automatic full_run(input string tag);
    logic [1:0] response;
    int commits_before;
    int finals_before;
    commits_before = commits;
    finals_before = finals;
    axi_write(8'h04, 32'h1, response);
    check(response == OKAY, {tag, " start accepted"});
    repeat (30) @(negedge clk);
    wait_idle(20000);
    repeat (10) @(negedge clk);
    check(commits == commits_before + 1, $sformatf("%s one commit (%0d)", tag, commits - commits_before));
    check(finals == finals_before + 1, {tag, " one final word"});
  endtask

  // One reset alone in one clk cycle of the transfer
  int commit_count_committed;

  task automatic reset_in_transfer(input bit axi_kind, input int offset, input bit toggle_after);
    logic [1:0] response;
    int commits_before;
    int inits_before;
    int finals_before;
    int results_before;
    bit committed;
    string tag;
    tag = $sformatf("%s reset at +%0d, toggle %0d", axi_kind ? "AXI" : "core", offset, toggle_after);
    wait_ready(2000);
    configure(2);

    // A spurious start after a reset shows only when the toggle is left at 1
    // on one side, so both values are tried.
    if (start_toggle == toggle_after) begin
      full_run({tag, " parity"});
      wait_ready(2000);
    end
    commits_before = commits;
    inits_before = inits;
    finals_before = finals;
    results_before = results;
    // Offset 0 is the cycle right after the handshake edge, where bvalid rises
    handshake_cycle = -1;
    copy_offset = -1;
    commit_offset = -1;
    fork
      axi_write(8'h04, 32'h1, response);
      begin
        do @(negedge clk); while (!bvalid);
        handshake_cycle = int'(cycle) - 1;
        repeat (offset) @(negedge clk);
        committed = (commits != commits_before) || u_seq.commit_q;
        if (axi_kind) begin
          aresetn = 1'b0;
          repeat (8) @(negedge clk);
          aresetn = 1'b1;
        end else begin
          rst_n = 1'b0;
          repeat (4) @(negedge clk);
          rst_n = 1'b1;
        end
      end
    join

    // Let a surviving registration finish and watch for a late start
    repeat (2000) @(negedge clk);
    wait_idle(20000);
    repeat (1000) @(negedge clk);

    check(commits - commits_before <= 1, {tag, " at most one commit"});
    check(inits - inits_before <= 1, {tag, " at most one init"});
    if (!committed) begin
      check(commits == commits_before, {tag, " no commit after the reset"});
      check(results == results_before, {tag, " no result without a commit"});
    end else if (axi_kind) begin
      check(finals == finals_before + 1, {tag, " committed run finishes"});
    end else begin
      check(finals == finals_before, {tag, " core reset abandons the run"});
    end
    if (committed) begin
      commit_count_committed++;
    end
    $display("%s: %0d commits, %0d words, copy at +%0d, commit at +%0d", tag,
             commits - commits_before, results - results_before, copy_offset, commit_offset);

    // The next start works
    wait_ready(2000);
    configure(2);
    full_run({tag, " next start"});
  endtask

  logic [1:0] response;
  logic [31:0] status;

  initial begin
    passed = 0;
    failed = 0;
    cycle = 0;
    commits = 0;
    inits = 0;
    results = 0;
    finals = 0;
    decide_cycle = 0;
    shortest_gap = 1000000;
    release_cycle = 0;
    raw_release_cycle = 0;
    accum_done_cycle = 0;
    last_iteration = 0;
    commit_count_committed = 0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
    res_ready = 1'b1;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;

    // A second pulse gives every clear a falling edge at its port, also where
    // a random start value hid the first one
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;

    // Clear pass: no start before 520 cycles
    repeat (100) @(negedge clk);
    axi_read(8'h08, status);
    check(status == 32'h0, $sformatf("STATUS in the clear pass %0h", status));
    axi_write(8'h04, 32'h1, response);
    check(response == SLVERR, "start in the clear pass");
    wait_ready(2000);
    check(commits == 0, "no commit from a refused start");

    // A converging registration with default configuration and back-pressure
    axi_write(8'h10, 32'h0000_0110, response);
    axi_write(8'h14, 32'h0000_0020, response);
    axi_write(8'h04, 32'h1, response);
    check(response == OKAY, "first start");
    axi_write(8'h04, 32'h1, response);
    check(response == SLVERR, "second start while pending");
    repeat (200) @(negedge clk);
    axi_read(8'h08, status);
    check(status == 32'h2, $sformatf("STATUS while busy %0h", status));
    axi_write(8'h04, 32'h1, response);
    check(response == SLVERR, "start while busy");
    res_ready = 1'b0;
    repeat (300) @(negedge clk);
    check(res_valid && u_seq.state_q == u_seq.RESULT_WAIT, "word waits with res_ready low");
    res_ready = 1'b1;
    wait_idle(20000);
    check(finals == 1, "first registration ends");
    check(u_search.shift_x_q == 7'sd21 && u_search.shift_y_q == -7'sd35, $sformatf("converged to (%0d, %0d)", u_search.shift_x_q, u_search.shift_y_q));
    check(commits == 1 && inits == 1, "one commit for one start");

    // Adjusted start reaches STATUS
    axi_write(8'h0C, 32'h0000_F350, response);
    axi_write(8'h10, 32'h0000_000C, response);
    axi_write(8'h14, 32'h0000_0001, response);
    full_run("adjusted");
    axi_read(8'h08, status);
    check(status == 32'h9, $sformatf("STATUS after an adjusted start %0h", status));

    // Each reset alone in each clk cycle of the start and status transfers
    for (int offset = 0; offset < 24; offset++) begin
      for (int toggle_after = 0; toggle_after < 2; toggle_after++) begin
        reset_in_transfer(1'b1, offset, 1'(toggle_after));
        reset_in_transfer(1'b0, offset, 1'(toggle_after));
      end
    end
    check(commit_count_committed > 0, "some resets came after the commit");

    // Both resets together
    wait_ready(2000);
    configure(2);
    axi_write(8'h04, 32'h1, response);
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    wait_ready(2000);
    configure(2);
    full_run("after both resets");

    // Cycles per iteration spent outside the stand-ins' own delays
    $display("control overhead per iteration: %0d cycles", shortest_gap - ACCUM_CYCLES - 12 - READOUT_CYCLES);
    $display("start: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "start bench failed");
    end
    $finish;
  end

endmodule
