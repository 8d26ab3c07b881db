// Control outputs of mir_engine stay known from reset on, starting from X
`timescale 1ns/1ps

module mir_engine_xprop_tb;

  localparam real CorePeriod = 8.695;
  localparam int CoreResetCycles = 4;
  localparam int AxiResetCycles = 4;
  localparam int IdleCycles = 600;

  logic        clk;
  logic        rst_n;
  logic        aclk;
  logic        aresetn;
  logic [63:0] sem_data;
  logic        sem_valid;
  wire         sem_ready;
  logic [63:0] ref_data;
  logic        ref_valid;
  wire         ref_ready;
  wire  [63:0] res_data;
  wire         res_valid;
  logic        res_ready;
  logic [7:0]  s_axi_awaddr;
  logic        s_axi_awvalid;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready;
  logic [7:0]  s_axi_araddr;
  logic        s_axi_arvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready;
  logic        scan_en;
  logic        test_mode;
  logic [11:0] scan_in;
  wire  [11:0] scan_out;

  mir_engine dut (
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  // aclk toggles on every rising edge of clk, so their rising edges align.
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(CorePeriod / 2);
      clk = 1'b1;
      aclk = ~aclk;
      #(CorePeriod / 2);
      clk = 1'b0;
    end
  end

  // Idle inputs
  // Data stays unknown throughout, and no valid or ready is ever raised.
  initial begin
    rst_n = 1'bx;
    aresetn = 1'bx;
    sem_data = 'x;
    sem_valid = 1'b0;
    ref_data = 'x;
    ref_valid = 1'b0;
    res_ready = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = 'x;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;
  end

  // Checks
  // Every control output is sampled at each falling edge of clk from the cycle
  // after the first reset assertion on.
  bit checking;
  int checked_cycles;
  int unknown_samples;
  int busy_in_reset;
  string first_problem;

  function automatic void note(string problem);
    if (first_problem == "")
      first_problem = $sformatf("%0.1f ns: %s", $realtime, problem);
  endfunction

  function automatic void check_known(string name, logic value);
    if ($isunknown(value)) begin
      unknown_samples++;
      note($sformatf("%s is %b", name, value));
    end
  endfunction

  function automatic void check_low(string name, logic value);
    if (value !== 1'b0) begin
      busy_in_reset++;
      note($sformatf("%s is %b in reset", name, value));
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      check_known("sem_ready", sem_ready);
      check_known("ref_ready", ref_ready);
      check_known("res_valid", res_valid);
      check_known("s_axi_awready", s_axi_awready);
      check_known("s_axi_wready", s_axi_wready);
      check_known("s_axi_bvalid", s_axi_bvalid);
      check_known("s_axi_arready", s_axi_arready);
      check_known("s_axi_rvalid", s_axi_rvalid);
      for (int i = 0; i < 12; i++)
        check_known($sformatf("scan_out[%0d]", i), scan_out[i]);
      if (rst_n === 1'b0) begin
        check_low("sem_ready", sem_ready);
        check_low("ref_ready", ref_ready);
        check_low("res_valid", res_valid);
      end
      if (aresetn === 1'b0) begin
        check_low("s_axi_awready", s_axi_awready);
        check_low("s_axi_wready", s_axi_wready);
        check_low("s_axi_arready", s_axi_arready);
        check_low("s_axi_bvalid", s_axi_bvalid);
        check_low("s_axi_rvalid", s_axi_rvalid);
      end
    end
  end

  // Resets at their minimum lengths
  // Each assertion comes just after a falling edge of clk that lies in the
  // first half of an aclk cycle, so aresetn spans exactly four aclk cycles.
  task automatic assert_resets(bit core, bit axi);
    @(negedge clk);
    while (aclk !== 1'b1)
      @(negedge clk);
    #1;
    if (core)
      rst_n = 1'b0;
    if (axi)
      aresetn = 1'b0;
    fork
      if (core) begin
        repeat (CoreResetCycles) @(negedge clk);
        #1 rst_n = 1'b1;
      end
      if (axi) begin
        repeat (2 * AxiResetCycles) @(negedge clk);
        #1 aresetn = 1'b1;
      end
    join
  endtask

  initial begin
    checking = 1'b0;
    checked_cycles = 0;
    unknown_samples = 0;
    busy_in_reset = 0;
    first_problem = "";

    repeat (4) @(posedge clk);
    fork
      assert_resets(1'b1, 1'b1);
      begin
        @(negedge clk);
        while (rst_n !== 1'b0)
          @(negedge clk);
        checking = 1'b1;
      end
    join
    repeat (IdleCycles) @(posedge clk);

    assert_resets(1'b1, 1'b0);
    repeat (IdleCycles) @(posedge clk);

    assert_resets(1'b0, 1'b1);
    repeat (IdleCycles) @(posedge clk);

    $display("FIGURE xprop_checked_cycles %0d", checked_cycles);
    $display("FIGURE xprop_unknown_samples %0d", unknown_samples);
    $display("FIGURE xprop_busy_in_reset %0d", busy_in_reset);
    if (unknown_samples != 0 || busy_in_reset != 0) begin
      $display("first problem at %s", first_problem);
      $error("control outputs unknown or busy in reset");
      $display("FAIL");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
