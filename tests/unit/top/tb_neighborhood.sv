// Loader and neighborhood testbench, every center against a pixel-array model
`timescale 1ns / 1ps

module tb_neighborhood;

  localparam int TILE = 64;
  localparam int WINDOW = 72;
  localparam int PIXELS = TILE * TILE;
  localparam int PHASE_LIMIT = PIXELS + 64 + 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  // Streams
  logic [63:0] sem_data = '0;
  logic        sem_valid = 1'b0;
  logic        sem_ready;
  logic [63:0] ref_data = '0;
  logic        ref_valid = 1'b0;
  logic        ref_ready;

  logic        load_start = 1'b0;
  logic        load_done;
  logic        accum_start = 1'b0;
  logic [2:0]  center_x = '0;
  logic [2:0]  center_y = '0;

  logic        loader_tile_we;
  logic [8:0]  loader_tile_addr;
  logic [63:0] loader_tile_wdata;
  logic [2:0]  loader_win_we;
  logic [8:0]  loader_win_addr;
  logic [63:0] loader_win_wdata;

  logic        neigh_tile_re;
  logic [8:0]  neigh_tile_addr;
  logic [2:0]  neigh_win_re;
  logic [8:0]  neigh_win_addr [3];
  logic [63:0] tile_rdata;
  logic [63:0] win_rdata [3];

  logic        bc_valid;
  logic [79:0] bc_data;
  logic        accum_done;

  mir_loader u_loader (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (load_start),
    .sem_data   (sem_data),
    .sem_valid  (sem_valid),
    .sem_ready  (sem_ready),
    .ref_data   (ref_data),
    .ref_valid  (ref_valid),
    .ref_ready  (ref_ready),
    .done       (load_done),
    .tile_we    (loader_tile_we),
    .tile_addr  (loader_tile_addr),
    .tile_wdata (loader_tile_wdata),
    .win_we     (loader_win_we),
    .win_addr   (loader_win_addr),
    .win_wdata  (loader_win_wdata)
  );

  mir_sram_sp512x64 u_tile_mem (
    .clk       (clk),
    .test_mode (1'b0),
    .men       (loader_tile_we | neigh_tile_re),
    .wen       (loader_tile_we),
    .ren       (neigh_tile_re),
    .addr      (loader_tile_we ? loader_tile_addr : neigh_tile_addr),
    .din       (loader_tile_wdata),
    .dout      (tile_rdata)
  );

  for (genvar m = 0; m < 3; m++) begin : g_win
    mir_sram_sp512x64 u_win_mem (
      .clk       (clk),
      .test_mode (1'b0),
      .men       (loader_win_we[m] | neigh_win_re[m]),
      .wen       (loader_win_we[m]),
      .ren       (neigh_win_re[m]),
      .addr      (loader_win_we[m] ? loader_win_addr : neigh_win_addr[m]),
      .din       (loader_win_wdata),
      .dout      (win_rdata[m])
    );
  end

  mir_neighborhood u_neigh (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (accum_start),
    .center_x   (center_x),
    .center_y   (center_y),
    .tile_re    (neigh_tile_re),
    .tile_addr  (neigh_tile_addr),
    .tile_rdata (tile_rdata),
    .win_re     (neigh_win_re),
    .win_addr0  (neigh_win_addr[0]),
    .win_addr1  (neigh_win_addr[1]),
    .win_addr2  (neigh_win_addr[2]),
    .win_rdata0 (win_rdata[0]),
    .win_rdata1 (win_rdata[1]),
    .win_rdata2 (win_rdata[2]),
    .bc_valid   (bc_valid),
    .bc_data    (bc_data),
    .done       (accum_done)
  );

  // Images
  logic [7:0] tile_pixel [TILE][TILE];
  logic [7:0] window_pixel [WINDOW][WINDOW];

  int errors = 0;
  int load_done_count = 0;
  int words_seen;
  int bubbles;
  int phase_cycles;
  int worst_cycles = 0;
  int worst_bubbles = 0;
  bit phase_open = 1'b0;
  bit phase_started = 1'b0;
  int signed cx_now;
  int signed cy_now;

  function automatic logic [79:0] expected_word(int index, int signed cx, int signed cy);
    int x;
    int y;
    logic [79:0] word;
    x = index % TILE;
    y = index / TILE;
    word[7:0] = tile_pixel[y][x];
    for (int dy = -1; dy <= 1; dy++) begin
      for (int dx = -1; dx <= 1; dx++) begin
        word[8 * (3 * (dy + 1) + dx + 1) + 8 +: 8] = window_pixel[y + 4 + cy + dy][x + 4 + cx + dx];
      end
    end
    return word;
  endfunction

  task automatic randomize_images(int pattern);
    for (int y = 0; y < TILE; y++) begin
      for (int x = 0; x < TILE; x++) begin
        tile_pixel[y][x] = (pattern == 0) ? 8'($urandom) : 8'(x + 64 * (y % 4));
      end
    end
    for (int r = 0; r < WINDOW; r++) begin
      for (int c = 0; c < WINDOW; c++) begin
        window_pixel[r][c] = (pattern == 0) ? 8'($urandom) : 8'(c + 3 * r);
      end
    end
  endtask

  // Streams with random gaps
  // Stimulus changes on the falling edge, so a beat is counted when valid and
  // ready are both high half a cycle before the rising edge that takes it.
  task automatic drive_sem();
    int beat = 0;
    while (beat < PIXELS / 8) begin
      @(negedge clk);
      if (!sem_valid || sem_ready) begin
        sem_valid = ($urandom % 4) != 0;
      end
      for (int p = 0; p < 8; p++) begin
        sem_data[8 * p +: 8] = tile_pixel[(8 * beat + p) / TILE][(8 * beat + p) % TILE];
      end
      if (sem_valid && sem_ready) begin
        beat++;
      end
    end
    @(negedge clk);
    sem_valid = 1'b0;
  endtask

  task automatic drive_ref();
    int beat = 0;
    while (beat < WINDOW * WINDOW / 8) begin
      @(negedge clk);
      if (!ref_valid || ref_ready) begin
        ref_valid = ($urandom % 3) != 0;
      end
      for (int p = 0; p < 8; p++) begin
        ref_data[8 * p +: 8] = window_pixel[(8 * beat + p) / WINDOW][(8 * beat + p) % WINDOW];
      end
      if (ref_valid && ref_ready) begin
        beat++;
      end
    end
    @(negedge clk);
    ref_valid = 1'b0;
  endtask

  task automatic load_images();
    load_done_count = 0;
    @(negedge clk);
    load_start = 1'b1;
    @(negedge clk);
    load_start = 1'b0;
    fork
      drive_sem();
      drive_ref();
    join
    repeat (20) @(negedge clk);
    if (load_done_count != 1) begin
      $display("ERROR: load done seen %0d times", load_done_count);
      errors++;
    end
    // Extra beats after a full load must wait
    sem_valid = 1'b1;
    ref_valid = 1'b1;
    repeat (20) begin
      @(negedge clk);
      if (sem_ready || ref_ready) begin
        $display("ERROR: ready outside the load phase");
        errors++;
      end
    end
    sem_valid = 1'b0;
    ref_valid = 1'b0;
  endtask

  task automatic run_center(int signed cx, int signed cy);
    @(negedge clk);
    cx_now = cx;
    cy_now = cy;
    center_x = 3'(cx);
    center_y = 3'(cy);
    accum_start = 1'b1;
    words_seen = 0;
    bubbles = 0;
    phase_cycles = 0;
    phase_open = 1'b1;
    phase_started = 1'b0;
    @(negedge clk);
    accum_start = 1'b0;
    while (phase_open && phase_cycles < 2 * PIXELS) begin
      @(negedge clk);
    end
    if (words_seen != PIXELS) begin
      $display("ERROR: center (%0d, %0d): %0d words", cx, cy, words_seen);
      errors++;
    end
    if (phase_cycles > PHASE_LIMIT) begin
      $display("ERROR: center (%0d, %0d): %0d cycles", cx, cy, phase_cycles);
      errors++;
    end
    if (phase_cycles > worst_cycles) begin
      worst_cycles = phase_cycles;
    end
    if (bubbles > worst_bubbles) begin
      worst_bubbles = bubbles;
    end
    repeat (5) @(negedge clk);
  endtask

  // Monitor
  always @(posedge clk) begin
    if (load_done) begin
      load_done_count++;
    end
    if (phase_open) begin
      phase_cycles++;
      if (bc_valid) begin
        phase_started = 1'b1;
        if (bc_data !== expected_word(words_seen, cx_now, cy_now)) begin
          if (errors < 10) begin
            $display("ERROR: center (%0d, %0d) pixel %0d: %h, expected %h", cx_now, cy_now, words_seen, bc_data,
                   expected_word(words_seen, cx_now, cy_now));
          end
          errors++;
        end
        words_seen++;
      end else if (phase_started && !accum_done) begin
        bubbles++;
      end
      if (accum_done) begin
        if (!bc_valid || words_seen != PIXELS) begin
          $display("ERROR: done off the last word");
          errors++;
        end
        phase_open = 1'b0;
      end
    end else if (bc_valid) begin
      $display("ERROR: broadcast word outside the phase");
      errors++;
    end
  end

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int image = 0; image < 3; image++) begin
      randomize_images(int'(image == 1));
      load_images();
      for (int cy = -3; cy <= 3; cy++) begin
        for (int cx = -3; cx <= 3; cx++) begin
          run_center(cx, cy);
        end
      end
      $display("image %0d done, errors %0d", image, errors);
    end
    $display("FIGURE neighborhood_cycles %0d", worst_cycles);
    $display("FIGURE neighborhood_bubbles %0d", worst_bubbles);
    if (errors == 0) begin
      $display("PASS tb_neighborhood");
    end else begin
      $fatal(1, "FAIL tb_neighborhood: %0d errors", errors);
    end
    $finish;
  end

endmodule
