// Unit testbench of the lane histogram, marginal and readout paths
`timescale 1ns/1ps

module mir_lane_unit_tb;

  localparam int Items = 1056;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        bc_valid = 1'b0;
  logic [79:0] bc_data = '0;
  logic [11:0] cfg_trial0 = '0;
  logic [11:0] cfg_trial1 = '0;
  logic [11:0] cfg_next1 = '0;
  logic [1:0]  rq_valid = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [1:0]  ro_valid;
  logic [15:0] ro_data0;
  logic [15:0] ro_data1;
  logic [1:0]  scan_out;

  mir_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .bc_valid   (bc_valid),
    .bc_data    (bc_data),
    .cfg_trial0 (cfg_trial0),
    .cfg_trial1 (cfg_trial1),
    .rq_valid   (rq_valid),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .ro_valid   (ro_valid),
    .ro_data0   (ro_data0),
    .ro_data1   (ro_data1),
    .scan_out   (scan_out)
  );

  always #4.3475 clk = ~clk;

  // Golden counts
  int joint [2][1024];
  int marg [2][32];
  int item [2];
  int errors = 0;
  int cycle = 0;
  int pixels = 0;
  int same_bin [5];

  // Expected returns, indexed by the cycle they are due in
  logic [1:0]  due_valid [int];
  logic [15:0] due_data0 [int];
  logic [15:0] due_data1 [int];

  always @(posedge clk) cycle <= cycle + 1;

  function automatic int sample_bin(logic [79:0] data, logic [11:0] cfg);
    int dx;
    int dy;
    int bx;
    int by;
    int fx;
    int fy;
    int p [2][2];
    int sum;
    dx = int'($signed(cfg[5:0]));
    dy = int'($signed(cfg[11:6]));
    bx = (dx <= 0) ? -1 : 0;
    by = (dy <= 0) ? -1 : 0;
    fx = dx - 16 * bx;
    fy = dy - 16 * by;
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        int k;
        k = 3 * (by + j + 1) + (bx + i + 1);
        p[i][j] = int'(data[8*k+8 +: 8]);
      end
    end
    sum = (16 - fy) * ((16 - fx) * p[0][0] + fx * p[1][0])
        + fy * ((16 - fx) * p[0][1] + fx * p[1][1]);
    return 32 * int'(data[7:3]) + (sum >> 11);
  endfunction

  function automatic int random_offset();
    case ($urandom_range(3))
      0: return -16;
      1: return 0;
      2: return 16;
      default: return int'($urandom_range(32)) - 16;
    endcase
  endfunction

  function automatic logic [11:0] random_cfg();
    return {6'(random_offset()), 6'(random_offset())};
  endfunction

  // With trial 0 at (+16, +16) its sample is neighbor 8 alone, so the bench
  // can aim its bins. Trial 1 samples a random offset.
  function automatic logic [79:0] word_for_bin(int bin);
    logic [79:0] data;
    data = 80'({$urandom, $urandom, $urandom});
    data[7:0] = {5'(bin >> 5), 3'($urandom_range(7))};
    data[79:72] = {5'(bin), 3'($urandom_range(7))};
    return data;
  endfunction

  task automatic clear_golden();
    for (int t = 0; t < 2; t++) begin
      for (int b = 0; b < 1024; b++) joint[t][b] = 0;
      for (int b = 0; b < 32; b++) marg[t][b] = 0;
    end
  endtask

  task automatic send(logic [79:0] data);
    int bin;
    @(negedge clk);
    cfg_trial1 = cfg_next1;
    bc_valid = 1'b1;
    bc_data = data;
    for (int t = 0; t < 2; t++) begin
      bin = sample_bin(data, t == 0 ? cfg_trial0 : cfg_trial1);
      joint[t][bin]++;
      marg[t][bin % 32]++;
    end
    pixels++;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      bc_valid = 1'b0;
      bc_data = 80'({$urandom, $urandom, $urandom});
      rq_valid = 2'b00;
    end
  endtask

  task automatic send_bin(int bin, int gap);
    send(word_for_bin(bin));
    if (gap > 0) idle(gap);
  endtask

  // Broadcast patterns
  task automatic accumulate(int words);
    int bin;
    int a;
    int b;
    int c;
    int set [4];
    int sent;
    int mode;
    sent = 0;
    while (sent < words) begin
      // The offset may change with any word, since the lane takes it again
      // with every word.
      cfg_next1 = random_cfg();
      mode = int'($urandom_range(5));
      case (mode)
        0: begin
          bin = int'($urandom_range(1023));
          repeat ($urandom_range(40, 1)) begin
            send_bin(bin, 0);
            sent++;
          end
        end
        1: begin
          for (int distance = 1; distance <= 4; distance++) begin
            a = int'($urandom_range(1023));
            send_bin(a, 0);
            for (int k = 1; k < distance; k++) send_bin((a + 1 + k) % 1024, 0);
            send_bin(a, 0);
            sent += distance + 1;
            same_bin[distance]++;
          end
        end
        2: begin
          for (int k = 0; k < 4; k++) set[k] = int'($urandom_range(1023));
          repeat (24) begin
            send_bin(set[$urandom_range(3)], 0);
            sent++;
          end
        end
        3: begin
          a = int'($urandom_range(1023));
          for (int gap = 0; gap <= 3; gap++) begin
            send_bin(a, gap);
            send_bin(a, 0);
            sent += 2;
          end
        end
        4: begin
          b = int'($urandom_range(1023));
          c = b ^ 512;
          repeat (16) begin
            send_bin($urandom_range(1) ? b : c, int'($urandom_range(1)));
            sent++;
          end
        end
        default: begin
          repeat (32) begin
            send_bin(int'($urandom_range(1023)), $urandom_range(3) == 0 ? 1 : 0);
            sent++;
          end
        end
      endcase
    end
    @(negedge clk);
    bc_valid = 1'b0;
  endtask

  // Readout
  // Every request is due back exactly five cycles later, and the bench
  // clears its own count as it is read.
  task automatic expect_item(int t, int due);
    int value;
    if (item[t] < 1024) begin
      value = joint[t][item[t]];
      joint[t][item[t]] = 0;
    end else begin
      value = marg[t][item[t] - 1024];
      marg[t][item[t] - 1024] = 0;
    end
    if (!due_valid.exists(due)) begin
      due_valid[due] = 2'b00;
      due_data0[due] = 16'd0;
      due_data1[due] = 16'd0;
    end
    due_valid[due][t] = 1'b1;
    if (t == 0) due_data0[due] = 16'(value);
    else due_data1[due] = 16'(value);
    item[t] = (item[t] + 1) % Items;
  endtask

  task automatic read_all(int density);
    int left [2];
    logic [1:0] request;
    left[0] = Items;
    left[1] = Items;
    while (left[0] > 0 || left[1] > 0) begin
      @(negedge clk);
      bc_valid = 1'b0;
      for (int t = 0; t < 2; t++) begin
        request[t] = (left[t] > 0) && ($urandom_range(99) < density);
        if (request[t]) begin
          expect_item(t, cycle + 5);
          left[t]--;
        end
      end
      rq_valid = request;
    end
    idle(8);
  endtask

  // Output check in every cycle
  always @(negedge clk) begin
    logic [1:0]  want_valid;
    logic [15:0] want_data0;
    logic [15:0] want_data1;
    want_valid = 2'b00;
    want_data0 = 16'd0;
    want_data1 = 16'd0;
    if (due_valid.exists(cycle)) begin
      want_valid = due_valid[cycle];
      want_data0 = due_data0[cycle];
      want_data1 = due_data1[cycle];
      due_valid.delete(cycle);
      due_data0.delete(cycle);
      due_data1.delete(cycle);
    end
    if (rst_n && (ro_valid !== want_valid
                  || (want_valid[0] && ro_data0 !== want_data0)
                  || (want_valid[1] && ro_data1 !== want_data1))) begin
      errors++;
      if (errors <= 10) begin
        $display("cycle %0d: ro_valid %b data %h %h, expected %b %h %h",
                 cycle, ro_valid, ro_data0, ro_data1, want_valid, want_data0, want_data1);
      end
    end
    if (scan_out !== 2'b00) begin
      errors++;
    end
  end

  // Reset, then the clear pass
  // Random words and requests during the clear pass must leave no trace.
  task automatic reset_lane();
    @(negedge clk);
    rst_n = 1'b0;
    bc_valid = 1'b0;
    rq_valid = 2'b00;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (500) begin
      @(negedge clk);
      bc_valid = 1'($urandom_range(1));
      bc_data = 80'({$urandom, $urandom, $urandom});
      rq_valid = 2'($urandom_range(3));
    end
    idle(20);
    clear_golden();
    item[0] = 0;
    item[1] = 0;
  endtask

  task automatic run_pass(int words, int density);
    int bin;
    cfg_trial0 = {6'd16, 6'd16};
    cfg_next1 = random_cfg();
    bin = int'($urandom_range(1023));
    repeat (700) send_bin(bin, 0);
    accumulate(words);
    idle(8);
    read_all(density);
  endtask

  initial begin
    int seed;
    int words;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("words=%d", words)) words = 3000;
    void'($urandom(seed));
    clear_golden();
    for (int distance = 1; distance <= 4; distance++) same_bin[distance] = 0;

    // A falling edge before the first clock edge resets every flop.
    #1;
    rst_n = 1'b0;
    reset_lane();
    run_pass(words, 100);
    run_pass(words, 60);

    // Reset with words still in the pipeline and counts in the macros
    accumulate(words / 2);
    reset_lane();
    run_pass(words, 80);

    idle(10);
    $display("pixels %0d, same bin 1..4 apart %0d %0d %0d %0d",
             pixels, same_bin[1], same_bin[2], same_bin[3], same_bin[4]);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL: %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("FAIL: watchdog");
    $finish;
  end

endmodule
