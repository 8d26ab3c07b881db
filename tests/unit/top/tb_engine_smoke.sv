// Smoke testbench of mir_engine on one stored case (+case=DIR)
`timescale 1ns / 1ps

module tb_engine_smoke;

  localparam int TILE_BEATS = 512;
  localparam int WINDOW_BEATS = 648;
  localparam int MAX_WORDS = 256;
  localparam int CYCLE_LIMIT = 2000000;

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
  logic        res_ready = 1'b0;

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

  // Case
  logic [63:0] tile_beat [TILE_BEATS];
  logic [63:0] window_beat [WINDOW_BEATS];
  logic [31:0] config_value [5];
  logic [63:0] expected [MAX_WORDS + 1];
  string       case_dir;

  int errors = 0;
  int words = 0;
  int cycle = 0;
  int last_word_cycle = 0;
  bit finished = 1'b0;

  always @(posedge clk) begin
    cycle++;
  end

  // AXI
  // Inputs change on the falling edge of aclk, and ready and valid are
  // sampled there too, half a cycle before the rising edge that acts on them.
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response);
    @(negedge aclk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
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

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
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
    response = s_axi_rresp;
    @(negedge aclk);
    s_axi_rready = 1'b0;
  endtask

  // Streams, changed on the falling edge of clk
  task automatic drive_sem();
    int beat = 0;
    while (beat < TILE_BEATS) begin
      @(negedge clk);
      if (!sem_valid || sem_ready) begin
        sem_valid = ($urandom % 8) != 0;
      end
      sem_data = tile_beat[beat];
      if (sem_valid && sem_ready) begin
        beat++;
      end
    end
    @(negedge clk);
    sem_valid = 1'b0;
  endtask

  task automatic drive_ref();
    int beat = 0;
    while (beat < WINDOW_BEATS) begin
      @(negedge clk);
      if (!ref_valid || ref_ready) begin
        ref_valid = ($urandom % 8) != 0;
      end
      ref_data = window_beat[beat];
      if (ref_valid && ref_ready) begin
        beat++;
      end
    end
    @(negedge clk);
    ref_valid = 1'b0;
  endtask

  // Result words
  always @(posedge clk) begin
    if (res_valid && res_ready && !finished) begin
      if (words < expected[0] && res_data !== expected[words + 1]) begin
        $display("ERROR: word %0d is %h, expected %h", words, res_data, expected[words + 1]);
        errors++;
      end else begin
        $display("word %0d %h at cycle %0d (%0d after the last)", words, res_data, cycle, cycle - last_word_cycle);
      end
      last_word_cycle = cycle;
      words++;
      if (res_data[55]) begin
        finished = 1'b1;
      end
    end
  end

  initial begin
    logic [31:0] value;
    logic [1:0]  response;

    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/second";
    end
    $readmemh({case_dir, "/tile.hex"}, tile_beat);
    $readmemh({case_dir, "/window.hex"}, window_beat);
    $readmemh({case_dir, "/config.hex"}, config_value);
    $readmemh({case_dir, "/expected.hex"}, expected);
    $display("case %s: SHIFT %h STEP %h ITER %h, %0d words expected", case_dir, config_value[0],
             config_value[1], config_value[2], expected[0]);

    // Reset
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;

    axi_read(8'h00, value, response);
    $display("ID %h", value);
    if (value[31:8] != 24'h4D4901) begin
      $display("ERROR: ID %h", value);
      errors++;
    end

    // Ready after the clear pass
    value = '0;
    while (!value[0] && cycle < 5000) begin
      axi_read(8'h08, value, response);
    end
    $display("STATUS %h at cycle %0d", value, cycle);

    axi_write(8'h0C, config_value[0], response);
    axi_write(8'h10, config_value[1], response);
    axi_write(8'h14, config_value[2], response);
    axi_write(8'h04, 32'h1, response);
    if (response != 2'b00) begin
      $display("ERROR: start answered %b", response);
      errors++;
    end
    $display("start at cycle %0d", cycle);
    res_ready = 1'b1;

    fork
      drive_sem();
      drive_ref();
    join
    $display("streams loaded at cycle %0d", cycle);

    while (!finished && cycle < CYCLE_LIMIT) begin
      @(negedge clk);
    end
    repeat (40) @(negedge clk);
    axi_read(8'h08, value, response);
    $display("STATUS %h after the run", value);
    if (value[1:0] != 2'b01) begin
      $display("ERROR: not idle after the final word");
      errors++;
    end

    if (!finished || words != expected[0]) begin
      $display("ERROR: %0d words, %0d expected", words, expected[0]);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_engine_smoke %s", case_dir);
    end else begin
      $fatal(1, "FAIL tb_engine_smoke %s: %0d errors", case_dir, errors);
    end
    $finish;
  end

endmodule
