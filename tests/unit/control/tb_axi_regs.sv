// Unit bench for the AXI slave: registers, strobes, errors, start and resets

module tb_axi_regs;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        clk;
  logic        aclk;
  logic        aresetn;
  logic        axi_rst_n;
  logic        core_rst_n_aclk;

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

  logic        start_toggle;
  logic [7:0]  snap_shift_x;
  logic [7:0]  snap_shift_y;
  logic [4:0]  snap_step;
  logic [4:0]  snap_min_step;
  logic [7:0]  snap_iter_limit;
  logic        ack_toggle;
  logic        core_ready;
  logic        core_busy;
  logic        core_adjusted;

  int passed;
  int failed;

  mir_reset_sync u_axi_rst_sync (
    .clk      (aclk),
    .rst_n_in (aresetn),
    .test_mode(1'b0),
    .rst_n_out(axi_rst_n)
  );

  mir_axi_regs #(
    .TERMS(4)
  ) u_dut (
    .aclk           (aclk),
    .axi_rst_n      (axi_rst_n),
    .core_rst_n_aclk(core_rst_n_aclk),
    .s_axi_awaddr   (awaddr),
    .s_axi_awvalid  (awvalid),
    .s_axi_awready  (awready),
    .s_axi_wdata    (wdata),
    .s_axi_wstrb    (wstrb),
    .s_axi_wvalid   (wvalid),
    .s_axi_wready   (wready),
    .s_axi_bresp    (bresp),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (bready),
    .s_axi_araddr   (araddr),
    .s_axi_arvalid  (arvalid),
    .s_axi_arready  (arready),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (rready),
    .start_toggle   (start_toggle),
    .snap_shift_x   (snap_shift_x),
    .snap_shift_y   (snap_shift_y),
    .snap_step      (snap_step),
    .snap_min_step  (snap_min_step),
    .snap_iter_limit(snap_iter_limit),
    .ack_toggle     (ack_toggle),
    .core_ready     (core_ready),
    .core_busy      (core_busy),
    .core_adjusted  (core_adjusted)
  );

  // aclk rises on every other clk edge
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

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Handshake readies are never high in reset
  always @(posedge aclk) begin
    if (!axi_rst_n && (awready || wready || arready || bvalid || rvalid)) begin
      failed++;
      $display("FAIL channel active in AXI reset");
    end
  end

  // Master
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    @(negedge aclk);
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    do @(negedge aclk); while (!awready);
    check(wready, "wready with awready");
    @(negedge aclk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    check(bvalid, "write answered in the next cycle");
    bready = 1'b1;
    response = bresp;
    @(negedge aclk);
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge aclk);
    araddr = address;
    arvalid = 1'b1;
    do @(negedge aclk); while (!arready);
    @(negedge aclk);
    arvalid = 1'b0;
    check(rvalid, "read answered in the next cycle");
    rready = 1'b1;
    data = rdata;
    response = rresp;
    @(negedge aclk);
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input logic [1:0] response,
                             input string tag);
    logic [31:0] data;
    logic [1:0] got;
    axi_read(address, data, got);
    check(data == value, $sformatf("%s read %02h = %08h, expected %08h", tag, address, data, value));
    check(got == response, $sformatf("%s read %02h response %0d", tag, address, got));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] response, input string tag);
    logic [1:0] got;
    axi_write(address, data, strobe, got);
    check(got == response, $sformatf("%s write %02h response %0d", tag, address, got));
  endtask

  task automatic settle();
    repeat (4) @(negedge aclk);
  endtask

  logic        toggle_before;
  logic [1:0]  write_response;
  logic [1:0]  read_response;
  logic [31:0] read_data;

  initial begin
    passed = 0;
    failed = 0;
    aresetn = 1'b0;
    core_rst_n_aclk = 1'b0;
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
    ack_toggle = 1'b0;
    core_ready = 1'b0;
    core_busy = 1'b0;
    core_adjusted = 1'b0;
    repeat (5) @(negedge aclk);
    aresetn = 1'b1;
    core_rst_n_aclk = 1'b1;
    settle();

    // Reset values
    expect_read(8'h00, 32'h4D49_0104, OKAY, "reset");
    expect_read(8'h04, 32'h0, OKAY, "reset");
    expect_read(8'h08, 32'h0, OKAY, "reset");
    expect_read(8'h0C, 32'h0, OKAY, "reset");
    expect_read(8'h10, 32'h0110, OKAY, "reset");
    expect_read(8'h14, 32'h20, OKAY, "reset");
    expect_read(8'h18, 32'h0, SLVERR, "reset");
    expect_read(8'hFC, 32'h0, SLVERR, "reset");
    expect_read(8'h13, 32'h0110, OKAY, "low address bits");

    // Full writes and reserved bits
    expect_write(8'h0C, 32'hFFFF_ABCD, 4'hF, OKAY, "full");
    expect_read(8'h0C, 32'h0000_ABCD, OKAY, "full");
    expect_write(8'h10, 32'hFFFF_FFFF, 4'hF, OKAY, "full");
    expect_read(8'h10, 32'h0000_1F1F, OKAY, "full");
    expect_write(8'h14, 32'hFFFF_FF07, 4'hF, OKAY, "full");
    expect_read(8'h14, 32'h0000_0007, OKAY, "full");

    // Byte strobes
    expect_write(8'h0C, 32'h0000_1200, 4'b0010, OKAY, "strobe");
    expect_read(8'h0C, 32'h0000_12CD, OKAY, "strobe");
    expect_write(8'h0C, 32'h0000_0034, 4'b0001, OKAY, "strobe");
    expect_read(8'h0C, 32'h0000_1234, OKAY, "strobe");
    expect_write(8'h10, 32'h0000_0508, 4'b0010, OKAY, "strobe");
    expect_read(8'h10, 32'h0000_051F, OKAY, "strobe");
    expect_write(8'h10, 32'h0000_0008, 4'b0001, OKAY, "strobe");
    expect_read(8'h10, 32'h0000_0508, OKAY, "strobe");
    expect_write(8'h14, 32'h0000_0099, 4'b1110, OKAY, "strobe");
    expect_read(8'h14, 32'h0000_0007, OKAY, "strobe");
    expect_write(8'h0F, 32'h0000_0056, 4'b0001, OKAY, "low address bits");
    expect_read(8'h0C, 32'h0000_1256, OKAY, "low address bits");

    // Read-only and unmapped addresses
    expect_write(8'h00, 32'hFFFF_FFFF, 4'hF, OKAY, "ID write");
    expect_read(8'h00, 32'h4D49_0104, OKAY, "ID write");
    expect_write(8'h08, 32'hFFFF_FFFF, 4'hF, OKAY, "STATUS write");
    expect_read(8'h08, 32'h0, OKAY, "STATUS write");
    expect_write(8'h18, 32'hFFFF_FFFF, 4'hF, SLVERR, "unmapped");
    expect_write(8'h80, 32'hFFFF_FFFF, 4'hF, SLVERR, "unmapped");
    expect_read(8'h0C, 32'h0000_1256, OKAY, "unmapped write");

    // Start while not ready
    toggle_before = start_toggle;
    expect_write(8'h04, 32'h1, 4'h1, SLVERR, "start not ready");
    check(start_toggle == toggle_before, "start not ready keeps toggle");
    expect_write(8'h04, 32'h0, 4'hF, OKAY, "CTRL zero");
    expect_write(8'h04, 32'h1, 4'hE, OKAY, "START strobed off");
    check(start_toggle == toggle_before, "CTRL without start keeps toggle");

    // Start accepted, snapshot taken
    core_ready = 1'b1;
    settle();
    expect_read(8'h08, 32'h1, OKAY, "ready");
    expect_write(8'h04, 32'h1, 4'h1, OKAY, "start");
    check(start_toggle != toggle_before, "start flips toggle");
    check(snap_shift_x == 8'h56 && snap_shift_y == 8'h12, "snapshot shift");
    check(snap_step == 5'h08 && snap_min_step == 5'h05 && snap_iter_limit == 8'h07, "snapshot step and limit");
    expect_read(8'h08, 32'h4, OKAY, "pending");
    expect_write(8'h04, 32'h1, 4'h1, SLVERR, "start while pending");
    expect_write(8'h0C, 32'h0000_0000, 4'hF, OKAY, "config while pending");
    check(snap_shift_x == 8'h56, "snapshot steady");

    // Acknowledge and busy
    core_ready = 1'b0;
    core_busy = 1'b1;
    core_adjusted = 1'b1;
    ack_toggle = start_toggle;
    @(posedge aclk);
    #1;
    check(u_dut.start_pending, "pending one edge after the acknowledge");
    @(posedge aclk);
    #1;
    check(!u_dut.start_pending, "pending clears two edges after the acknowledge");
    settle();
    expect_read(8'h08, 32'h0A, OKAY, "busy");
    expect_write(8'h04, 32'h1, 4'h1, SLVERR, "start while busy");
    core_busy = 1'b0;
    core_ready = 1'b1;
    settle();
    expect_read(8'h08, 32'h09, OKAY, "ready adjusted");

    // Core reset clears the transfer end, not the registers
    expect_write(8'h04, 32'h1, 4'h1, OKAY, "start before core reset");
    check(start_toggle != ack_toggle, "outstanding before core reset");
    core_rst_n_aclk = 1'b0;
    ack_toggle = 1'b0;
    core_ready = 1'b0;
    core_adjusted = 1'b0;
    #1;
    check(start_toggle == 1'b0, "core reset clears toggle");
    expect_read(8'h08, 32'h10, OKAY, "core reset");
    expect_write(8'h04, 32'h1, 4'h1, SLVERR, "start in core reset");
    expect_read(8'h0C, 32'h0, OKAY, "core reset keeps registers");
    expect_read(8'h14, 32'h07, OKAY, "core reset keeps registers");
    core_ready = 1'b1;
    settle();
    expect_write(8'h04, 32'h1, 4'h1, SLVERR, "start in core reset though ready");
    core_rst_n_aclk = 1'b1;
    settle();
    expect_read(8'h08, 32'h1, OKAY, "after core reset");

    // Write and read of one register in the same cycle
    expect_write(8'h14, 32'h11, 4'h1, OKAY, "same cycle setup");
    @(negedge aclk);
    awaddr = 8'h14;
    wdata = 32'h22;
    wstrb = 4'h1;
    awvalid = 1'b1;
    wvalid = 1'b1;
    araddr = 8'h14;
    arvalid = 1'b1;
    do @(negedge aclk); while (!awready);
    check(arready, "both taken in one cycle");
    @(negedge aclk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    check(bvalid && rvalid, "both answered");
    check(rdata == 32'h11, $sformatf("same cycle read %08h returns the old value", rdata));
    bready = 1'b1;
    rready = 1'b1;
    @(negedge aclk);
    bready = 1'b0;
    rready = 1'b0;
    expect_read(8'h14, 32'h22, OKAY, "same cycle write lands");

    // A held response blocks the next write
    @(negedge aclk);
    awaddr = 8'h14;
    wdata = 32'h33;
    wstrb = 4'h1;
    awvalid = 1'b1;
    wvalid = 1'b1;
    do @(negedge aclk); while (!awready);
    @(negedge aclk);
    wdata = 32'h44;
    repeat (4) begin
      check(!awready && bvalid, "no write while the response waits");
      @(negedge aclk);
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    @(negedge aclk);
    bready = 1'b0;
    expect_read(8'h14, 32'h33, OKAY, "held response");

    // AXI reset during a write response and a read
    @(negedge aclk);
    awaddr = 8'h0C;
    wdata = 32'h7777;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    araddr = 8'h00;
    arvalid = 1'b1;
    do @(negedge aclk); while (!awready);
    @(negedge aclk);
    check(bvalid && rvalid, "responses waiting before reset");
    aresetn = 1'b0;
    #1;
    check(!bvalid && !rvalid && !awready && !arready, "reset drops the channels");
    repeat (6) @(negedge aclk);
    check(!awready && !wready && !arready, "no ready in reset with requests held");
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    aresetn = 1'b1;
    settle();
    expect_read(8'h0C, 32'h0, OKAY, "AXI reset restores defaults");
    expect_read(8'h10, 32'h0110, OKAY, "AXI reset restores defaults");
    expect_read(8'h14, 32'h20, OKAY, "AXI reset restores defaults");

    // AXI reset while a start is outstanding
    expect_write(8'h04, 32'h1, 4'h1, OKAY, "start before AXI reset");
    aresetn = 1'b0;
    #1;
    check(start_toggle == 1'b0, "AXI reset clears the toggle");
    repeat (4) @(negedge aclk);
    aresetn = 1'b1;
    settle();
    expect_read(8'h08, 32'h1, OKAY, "after AXI reset");

    $display("axi_regs: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "AXI bench failed");
    end
    $finish;
  end

endmodule
