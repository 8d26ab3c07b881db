// Cycle figures of mir_engine at its ports (+case=DIR, +NAME=VALUE overrides an expectation)
`timescale 1ns / 1ps

module tb_port_timing;

  localparam realtime CLK_PERIOD = 8.7;
  localparam realtime ACLK_PERIOD = 17.4;
  localparam int TILE_BEATS = 512;
  localparam int WINDOW_BEATS = 648;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int STALL_CYCLES = 300;
  localparam int SEM_DELAY = 200;
  localparam int QUIET_CYCLES = 40;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] SHIFT = 8'h0C;
  localparam logic [7:0] STEP = 8'h10;
  localparam logic [7:0] ITER = 8'h14;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Start configurations
  // The shift (x -16, y 24) is a multiple of 8. A start step of 12 is rounded
  // down to 8, so STEP_ROUNDED sets ADJUSTED and STEP_EXACT clears it.
  localparam logic [31:0] SHIFT_VALUE = 32'h18F0;
  localparam logic [31:0] STEP_EXACT = 32'h0108;
  localparam logic [31:0] STEP_ROUNDED = 32'h010C;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  // aclk rises on every other rising edge of clk
  initial begin
    #4.35;
    forever begin
      clk = ~clk;
      #4.35;
    end
  end

  initial begin
    #4.35;
    forever begin
      aclk = ~aclk;
      #8.7;
    end
  end

  logic [63:0] sem_data = '0;
  logic        sem_valid = 1'b0;
  logic        sem_ready;
  logic [63:0] ref_data = '0;
  logic        ref_valid = 1'b0;
  logic        ref_ready;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_ready = 1'b1;

  logic [7:0]  s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [7:0]  s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;

  logic [11:0] scan_out;

  mir_engine u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .sem_data      (sem_data),
    .sem_valid     (sem_valid),
    .sem_ready     (sem_ready),
    .ref_data      (ref_data),
    .ref_valid     (ref_valid),
    .ref_ready     (ref_ready),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (12'h000),
    .scan_out      (scan_out)
  );

  logic [63:0] tile_beat [TILE_BEATS];
  logic [63:0] window_beat [WINDOW_BEATS];
  string       case_dir;
  int          errors = 0;

  // Port events
  // Every time is that of the rising edge on which the event happens, and a
  // time of -1 means that the event has not happened.
  realtime     write_time = -1;
  realtime     read_time = -1;
  realtime     sem_last_beat = -1;
  realtime     ref_last_beat = -1;
  int          sem_beats = 0;
  int          ref_beats = 0;
  bit          final_taken = 1'b0;
  realtime     sem_ready_rise [$];
  realtime     ref_ready_rise [$];
  realtime     res_valid_rise [$];
  realtime     word_moved [$];
  realtime     read_log_time [$];
  logic [31:0] read_log_value [$];

  always @(posedge aclk) begin
    if (s_axi_rvalid && s_axi_rready) begin
      read_log_time.push_back(read_time);
      read_log_value.push_back(s_axi_rdata);
    end
    if (s_axi_arvalid && s_axi_arready) begin
      read_time = $realtime;
    end
    if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
      write_time = $realtime;
    end
  end

  always @(posedge clk) begin
    if (sem_valid && sem_ready) begin
      sem_beats++;
      if (sem_beats == TILE_BEATS) begin
        sem_last_beat = $realtime;
      end
    end
    if (ref_valid && ref_ready) begin
      ref_beats++;
      if (ref_beats == WINDOW_BEATS) begin
        ref_last_beat = $realtime;
      end
    end
    if (res_valid && res_ready) begin
      word_moved.push_back($realtime);
      if (res_data[55]) begin
        final_taken = 1'b1;
      end
    end
  end

  always @(posedge sem_ready) sem_ready_rise.push_back($realtime);
  always @(posedge ref_ready) ref_ready_rise.push_back($realtime);
  always @(posedge res_valid) res_valid_rise.push_back($realtime);

  initial begin
    #(WATCHDOG_CYCLES * CLK_PERIOD);
    $display("FAIL watchdog: no end after %0d clk cycles", WATCHDOG_CYCLES);
    $fatal(1, "FAIL tb_port_timing: watchdog");
  end

  // Checks
  function automatic int expected(input string name, input int value);
    int given;
    if ($value$plusargs({name, "=%d"}, given)) begin
      return given;
    end
    return value;
  endfunction

  function automatic void check(input string name, input int measured, input int expected_value);
    $display("MEASURE %s %0d", name, measured);
    if (measured != expected_value) begin
      $display("FAIL %s: measured %0d, expected %0d", name, measured, expected_value);
      errors++;
    end
  endfunction

  function automatic void require(input bit condition, input string message);
    if (!condition) begin
      $display("FAIL %s", message);
      errors++;
    end
  endfunction

  // Number of the later rising edge when the earlier one is edge 0, -1 if
  // either has not happened
  function automatic int edges(input realtime from, input realtime to, input realtime period);
    if (from < 0 || to < 0) begin
      return -1;
    end
    return $rtoi((to - from) / period + 0.5);
  endfunction

  function automatic realtime nth(input realtime times [$], input int index);
    return (index < times.size()) ? times[index] : -1;
  endfunction

  // AXI
  // Inputs change on the falling edge of aclk, half a cycle before the rising
  // edge that acts on them.
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    @(negedge aclk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (!(s_axi_awready && s_axi_wready)) begin
      @(negedge aclk);
    end
    @(negedge aclk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (!s_axi_bvalid) begin
      @(negedge aclk);
    end
    response = s_axi_bresp;
    @(negedge aclk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge aclk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    while (!s_axi_arready) begin
      @(negedge aclk);
    end
    @(negedge aclk);
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) begin
      @(negedge aclk);
    end
    data = s_axi_rdata;
    @(negedge aclk);
    s_axi_rready = 1'b0;
  endtask

  // Reads of STATUS with arvalid and rready held high throughout, which the
  // slave takes every third aclk edge
  task automatic status_burst(input int delay, input int reads);
    repeat (delay) @(negedge aclk);
    s_axi_araddr = STATUS;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    repeat (reads) begin
      do @(negedge aclk); while (!s_axi_arready);
    end
    @(negedge aclk);
    s_axi_arvalid = 1'b0;
    @(negedge aclk);
    s_axi_rready = 1'b0;
  endtask

  // Release aresetn halfway between a falling and a rising edge of aclk, and
  // count aclk rising edges after it, the first one being edge 1, up to the
  // edge at whose end the offered request's ready is first high.
  task automatic release_axi_reset(input bit write, output int edge_count);
    @(negedge aclk);
    @(negedge clk);
    aresetn = 1'b1;
    edge_count = 0;
    do begin
      @(negedge aclk);
      edge_count++;
    end while (!(write ? s_axi_awready : s_axi_arready) && edge_count < 20);
  endtask

  task automatic wait_ready();
    logic [31:0] value = '0;
    while (!value[0]) begin
      axi_read(STATUS, value);
    end
  endtask

  task automatic configure(input logic [31:0] step, input logic [31:0] iterations);
    logic [1:0] response;
    axi_write(SHIFT, SHIFT_VALUE, 4'hF, response);
    axi_write(STEP, step, 4'hF, response);
    axi_write(ITER, iterations, 4'hF, response);
  endtask

  // Streams, changed on the falling edge of clk, valid high from the start
  task automatic drive_sem(input int delay);
    int beat = 0;
    repeat (delay + 1) @(negedge clk);
    while (beat < TILE_BEATS) begin
      sem_data = tile_beat[beat];
      sem_valid = 1'b1;
      if (sem_ready) begin
        beat++;
      end
      @(negedge clk);
    end
    sem_valid = 1'b0;
  endtask

  task automatic drive_ref();
    int beat = 0;
    @(negedge clk);
    while (beat < WINDOW_BEATS) begin
      ref_data = window_beat[beat];
      ref_valid = 1'b1;
      if (ref_ready) begin
        beat++;
      end
      @(negedge clk);
    end
    ref_valid = 1'b0;
  endtask

  // Start, with an optional burst of STATUS reads beside it
  task automatic start_run(input int read_delay, input int sem_delay);
    logic [1:0] response;
    write_time = -1;
    sem_last_beat = -1;
    ref_last_beat = -1;
    sem_beats = 0;
    ref_beats = 0;
    final_taken = 1'b0;
    sem_ready_rise.delete();
    ref_ready_rise.delete();
    res_valid_rise.delete();
    word_moved.delete();
    read_log_time.delete();
    read_log_value.delete();
    fork
      axi_write(CTRL, 32'h1, 4'hF, response);
      if (read_delay > 0) begin
        status_burst(read_delay, 4);
      end
      drive_sem(sem_delay);
      drive_ref();
    join
    require(response == OKAY, $sformatf("start answered %b", response));
  endtask

  task automatic wait_final();
    while (!final_taken) begin
      @(negedge clk);
    end
  endtask

  // STATUS reads after starts, by aclk edge from the accepting edge
  localparam int LAST_EDGE = 12;
  bit          status_covered [LAST_EDGE + 1];
  logic [31:0] status_read [LAST_EDGE + 1];
  bit          status_new_adjusted [LAST_EDGE + 1];

  task automatic collect_status(input bit new_adjusted);
    for (int read = 0; read < read_log_time.size(); read++) begin
      int edge_number = edges(write_time, read_log_time[read], ACLK_PERIOD);
      $display("STATUS read on edge %0d after the start: %h", edge_number, read_log_value[read]);
      if (edge_number >= 0 && edge_number <= LAST_EDGE) begin
        require(!status_covered[edge_number], $sformatf("two STATUS reads on edge %0d", edge_number));
        status_covered[edge_number] = 1'b1;
        status_read[edge_number] = read_log_value[read];
        status_new_adjusted[edge_number] = new_adjusted;
      end
    end
  endtask

  // First edge from which every read shows the new state. A read that shows
  // the new state before an earlier read showing the old one fails the check.
  function automatic int first_new_edge(input string name, input bit pending);
    int first = LAST_EDGE + 1;
    bit seen_old = 1'b0;
    for (int edge_number = LAST_EDGE; edge_number >= 0; edge_number--) begin
      if (status_covered[edge_number]) begin
        logic [31:0] value = status_read[edge_number];
        bit is_new = pending ? (!value[2] && value[1]) : (value[3] == status_new_adjusted[edge_number]);
        if (is_new && !seen_old) begin
          first = edge_number;
        end
        require(!(is_new && seen_old), $sformatf("%s: edge %0d shows the new state after an old one", name,
                                                 edge_number));
        seen_old |= !is_new;
      end
    end
    return first;
  endfunction

  initial begin
    logic [31:0] value;
    logic [31:0] idle_status;
    logic [1:0]  response;
    int          edge_count;
    int          terms;
    int          iteration;
    int          rises;

    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/second";
    end
    $readmemh({case_dir, "/tile.hex"}, tile_beat);
    $readmemh({case_dir, "/window.hex"}, window_beat);

    // AXI reset released with a read of ID offered
    repeat (6) @(negedge aclk);
    s_axi_araddr = ID;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    release_axi_reset(1'b0, edge_count);
    check("axi_first_edge", edge_count, expected("axi_first_edge", 3));
    @(negedge aclk);
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) begin
      @(negedge aclk);
    end
    value = s_axi_rdata;
    @(negedge aclk);
    s_axi_rready = 1'b0;

    $display("ID %h", value);
    require(value[31:8] == 24'h4D4902, $sformatf("ID %h", value));
    terms = int'(value[7:0]);
    require(terms != 0, "ID reads TERMS 0");
    iteration = (terms == 0) ? 0 : (8448 + terms - 1) / terms;

    // AXI reset released with a write of ID offered
    @(negedge clk);
    aresetn = 1'b0;
    repeat (6) @(negedge aclk);
    s_axi_awaddr = ID;
    s_axi_wdata = '0;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    release_axi_reset(1'b1, edge_count);
    check("axi_first_write_edge", edge_count, expected("axi_first_write_edge", 3));
    @(negedge aclk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (!s_axi_bvalid) begin
      @(negedge aclk);
    end
    @(negedge aclk);
    s_axi_bready = 1'b0;

    // Registration 1: unadjusted, both words taken at once
    configure(STEP_EXACT, 32'd2);
    wait_ready();
    start_run(0, 0);
    wait_final();
    check("start_to_ready_sem", edges(write_time, nth(sem_ready_rise, 0), CLK_PERIOD),
          expected("start_to_ready_sem", expected("start_to_ready", 9)));
    check("start_to_ready_ref", edges(write_time, nth(ref_ready_rise, 0), CLK_PERIOD),
          expected("start_to_ready_ref", expected("start_to_ready", 9)));
    require(ref_last_beat > sem_last_beat, "registration 1: the window did not end the load");
    check("load_to_word1", edges(ref_last_beat, nth(res_valid_rise, 0), CLK_PERIOD),
          expected("load_to_word1", 4141 + iteration));
    check("word_spacing", edges(nth(res_valid_rise, 0), nth(res_valid_rise, 1), CLK_PERIOD),
          expected("word_spacing", 4141 + iteration));

    // Registration 2: adjusted, word 1 held back
    configure(STEP_ROUNDED, 32'd2);
    wait_ready();
    @(negedge clk);
    res_ready = 1'b0;
    start_run(2, 0);
    collect_status(1'b1);
    while (res_valid_rise.size() == 0) begin
      @(negedge clk);
    end
    repeat (STALL_CYCLES) @(negedge clk);
    res_ready = 1'b1;
    wait_final();
    check("stall_to_next", edges(nth(word_moved, 0), nth(res_valid_rise, 1), CLK_PERIOD),
          expected("stall_to_next", 4140 + iteration));

    // Registration 3: unadjusted, the tile ends the load
    configure(STEP_EXACT, 32'd1);
    wait_ready();
    start_run(3, SEM_DELAY);
    collect_status(1'b0);
    wait_final();
    require(sem_last_beat > ref_last_beat, "registration 3: the tile did not end the load");
    check("load_to_word1_sem_last", edges(sem_last_beat, nth(res_valid_rise, 0), CLK_PERIOD),
          expected("load_to_word1_sem_last", 4141 + iteration));

    // Registration 4: adjusted
    configure(STEP_ROUNDED, 32'd1);
    wait_ready();
    start_run(4, 0);
    collect_status(1'b1);
    wait_final();

    for (int edge_number = 3; edge_number <= 10; edge_number++) begin
      require(status_covered[edge_number], $sformatf("no STATUS read on edge %0d", edge_number));
    end
    check("status_pending_clear", first_new_edge("status_pending_clear", 1'b1),
          expected("status_pending_clear", 6));
    check("status_adjusted", first_new_edge("status_adjusted", 1'b0), expected("status_adjusted", 8));

    // Registration 5: adjusted, ended by the core reset
    configure(STEP_ROUNDED, 32'd1);
    wait_ready();
    start_run(0, 0);
    repeat (1000) @(negedge clk);
    axi_read(STATUS, value);
    require(value[1] && value[3], $sformatf("STATUS %h before the core reset, BUSY and ADJUSTED expected", value));
    @(negedge clk);
    rst_n = 1'b0;
    axi_read(STATUS, value);
    axi_write(CTRL, 32'h1, 4'hF, response);
    @(negedge clk);
    rst_n = 1'b1;
    $display("STATUS %h in the core reset, start answered %b", value, response);
    check("core_reset_ready", int'(value[0]), expected("core_reset_ready", 0));
    check("core_reset_busy", int'(value[1]), expected("core_reset_busy", 0));
    check("core_reset_adjusted", int'(value[3]), expected("core_reset_adjusted", 0));
    check("core_reset_flag", int'(value[4]), expected("core_reset_flag", 1));
    check("core_reset_start_slverr", int'(response == SLVERR), expected("core_reset_start_slverr", 1));

    // CTRL writes that start nothing
    wait_ready();
    axi_read(STATUS, idle_status);
    rises = sem_ready_rise.size();
    axi_write(CTRL, 32'hFFFF_FFFC, 4'hF, response);
    repeat (QUIET_CYCLES) @(negedge clk);
    axi_read(STATUS, value);
    check("ctrl_no_bits_okay", int'(response == OKAY), expected("ctrl_no_bits_okay", 1));
    check("ctrl_no_bits_started", int'(value != idle_status || sem_ready_rise.size() != rises),
          expected("ctrl_no_bits_started", 0));

    axi_write(CTRL, 32'h1, 4'b1110, response);
    repeat (QUIET_CYCLES) @(negedge clk);
    axi_read(STATUS, value);
    check("ctrl_no_strobe0_okay", int'(response == OKAY), expected("ctrl_no_strobe0_okay", 1));
    check("ctrl_no_strobe0_started", int'(value != idle_status || sem_ready_rise.size() != rises),
          expected("ctrl_no_strobe0_started", 0));

    if (errors == 0) begin
      $display("PASS tb_port_timing %s", case_dir);
    end else begin
      $fatal(1, "FAIL tb_port_timing %s: %0d checks failed", case_dir, errors);
    end
    $finish;
  end

endmodule
