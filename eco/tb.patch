--- a/tb/mir_engine_tb.sv
+++ b/tb/mir_engine_tb.sv
@@ -19,11 +19,13 @@
   localparam logic [7:0] AddrShift = 8'h0C;
   localparam logic [7:0] AddrStep = 8'h10;
   localparam logic [7:0] AddrIter = 8'h14;
-  localparam logic [31:0] IdFixed = 32'h4D49_0100;
+  localparam logic [31:0] IdFixed = 32'h4D49_0200;
   localparam logic [31:0] StepReset = 32'h0000_0110;
   localparam logic [31:0] IterReset = 32'h0000_0020;
   localparam logic [1:0] RespOkay = 2'b00;
   localparam logic [1:0] RespSlverr = 2'b10;
+  localparam logic [31:0] CtrlStart = 32'h0000_0001;
+  localparam logic [31:0] CtrlAbort = 32'h0000_0002;
 
   // STATUS bits
   localparam logic [4:0] StReady = 5'b00001;
@@ -48,14 +50,26 @@
   localparam int GroupTiming = 7;
   localparam int GroupReset = 8;
   localparam int GroupRun = 9;
-  localparam int Groups = 10;
+  localparam int GroupAbort = 10;
+  localparam int Groups = 11;
 
   // Reset kinds of the sweep
   localparam int KindCore = 0;
   localparam int KindAxi = 1;
   localparam int KindBoth = 2;
 
-  localparam int CaseSlots = 12;
+  // Abort timing
+  // The bench pins the word that an abort ends from the cycle in which the
+  // slave took the abort write. That word is the first whose res_valid rises
+  // eight or more clk edges after the accept edge, and the bench sees
+  // res_valid one sample later, so AbortLead is 9. AbortAim is the bench's own
+  // delay from queueing a write on a falling clk edge with aclk high to the
+  // sample point before the edge that takes it.
+  localparam int AbortLead = 9;
+  localparam int AbortAim = 4;
+  localparam logic [63:0] AbortBits = 64'h4080_0000_0000_0000;
+
+  localparam int CaseSlots = 20;
   localparam logic [63:0] Unset = 64'hA5A5_5A5A_C3C3_3C3C;
 
   // Ports
@@ -134,6 +148,8 @@
   // Run settings
   string test_name;
   string case_root;
+  string abort_root;
+  string abort_group;
   int seed;
   int max_errors;
   int watchdog_cycles;
@@ -274,6 +290,9 @@
   logic [63:0] case_words [CaseSlots][256];
   int case_words_count [CaseSlots];
   bit case_adjusted [CaseSlots];
+  logic [63:0] case_abort_words [CaseSlots][256];
+  int case_abort_count [CaseSlots];
+  bit case_in_abort_root [string];
   logic [63:0] file_tile [TileBeats];
   logic [63:0] file_window [WindowBeats];
   logic [31:0] file_config [5];
@@ -288,7 +307,7 @@
   endfunction
 
   function automatic string case_file(string name, string file);
-    return {case_root, "/", name, "/", file};
+    return {case_in_abort_root.exists(name) ? abort_root : case_root, "/", name, "/", file};
   endfunction
 
   function automatic int load_case(string name);
@@ -315,6 +334,7 @@
     slot = case_count;
     case_count++;
     case_names[slot] = name;
+    case_abort_count[slot] = 0;
     count = int'(file_expected[0]);
     verify(GroupCase, file_config[4] !== 32'hA5A5_5A5A && file_expected[0] !== Unset && count >= 1 && count <= 255,
            {"config.hex or expected.hex of ", name, " is short or has a bad count"});
@@ -336,6 +356,38 @@
     return slot;
   endfunction
 
+  // Word k of abort.hex ends the run whose abort makes decision k the last
+  function automatic int load_abort_case(string name);
+    int slot;
+    int count;
+    logic [63:0] word;
+    logic [63:0] ending;
+    case_in_abort_root[name] = 1'b1;
+    slot = load_case(name);
+    if (slot < 0 || case_abort_count[slot] != 0) return slot;
+    if (!file_exists(case_file(name, "abort.hex"))) begin
+      fail(GroupCase, {"missing abort.hex of case ", name, " in ", abort_root});
+      stop_requested = 1'b1;
+      return -1;
+    end
+    foreach (file_expected[index]) file_expected[index] = Unset;
+    $readmemh(case_file(name, "abort.hex"), file_expected);
+    count = int'(file_expected[0]);
+    verify(GroupCase, count == case_words_count[slot],
+           $sformatf("abort.hex of %s gives %0d words for %0d iterations", name, count, case_words_count[slot]));
+    if (count != case_words_count[slot]) count = 0;
+    for (int index = 1; index <= count; index++) begin
+      word = file_expected[index];
+      ending = case_words[slot][index - 1] | AbortBits;
+      case_abort_words[slot][index - 1] = word;
+      verify(GroupCase, word === ending,
+             $sformatf("%s abort word %0d (0x%016h) is not word %0d with the final flag and reason bit 6 (0x%016h)",
+                       name, index, word, index, ending));
+    end
+    case_abort_count[slot] = count;
+    return slot;
+  endfunction
+
   // Stream sources
   logic [63:0] sem_queue [$];
   logic [63:0] ref_queue [$];
@@ -405,6 +457,18 @@
   bit result_waiting;
   logic [63:0] result_waiting_data;
 
+  // Abort bookkeeping
+  // abort_cycle is the accept cycle of the first abort written after the
+  // open registration's start, abort_maybe_cycle that of an abort write that
+  // an AXI reset met in its accept cycle.
+  logic [63:0] armed_abort_words [$];
+  logic [63:0] abort_words [$];
+  int abort_cycle;
+  int abort_maybe_cycle;
+  int abort_end_word;
+  bit abort_toggle;
+  int axi_parity;
+
   // Reset bookkeeping
   bit core_judged;
   bit core_out_of_reset;
@@ -418,6 +482,8 @@
     armed_name = case_names[slot];
     armed_adjusted = case_adjusted[slot];
     armed_floor_word = 0;
+    armed_abort_words.delete();
+    for (int index = 0; index < case_abort_count[slot]; index++) armed_abort_words.push_back(case_abort_words[slot][index]);
   endfunction
 
   function automatic void arm_nothing();
@@ -425,6 +491,7 @@
     armed_name = "no case";
     armed_adjusted = 1'b0;
     armed_floor_word = 0;
+    armed_abort_words.delete();
   endfunction
 
   function automatic void open_load_phase();
@@ -440,6 +507,11 @@
     current_adjusted = armed_adjusted;
     floor_word = armed_floor_word;
     armed_floor_word = 0;
+    abort_words = armed_abort_words;
+    armed_abort_words.delete();
+    abort_cycle = -1;
+    abort_maybe_cycle = -1;
+    abort_end_word = 0;
     registration_open = expected_words.size() != 0;
     words_taken = 0;
     word_valid_cycles.delete();
@@ -460,6 +532,8 @@
     sem_allowed = 0;
     ref_allowed = 0;
     expected_words.delete();
+    abort_cycle = -1;
+    abort_maybe_cycle = -1;
     registration_open = 1'b0;
     load_complete = 1'b0;
     result_waiting = 1'b0;
@@ -674,6 +748,13 @@
   endfunction
 
   // AXI monitor
+  // Every abort written after a start reaches the core after that start's
+  // commit, because the slave takes writes at most every third aclk cycle.
+  function automatic void note_abort();
+    if (rst_n) abort_toggle = ~abort_toggle;
+    if (registration_open && abort_cycle < 0) abort_cycle = cycle;
+  endfunction
+
   function automatic void accept_write();
     write_record_t record;
     logic [5:0] word;
@@ -690,6 +771,7 @@
       fail(GroupRun, "a start write was queued without a stated response");
     if (word >= 6'd3 && word <= 6'd5) model_write(s_axi_awaddr, s_axi_wdata, s_axi_wstrb);
     if (record.start && write_current.expect_kind == ExpectOkay) open_load_phase();
+    if (word == 6'd1 && s_axi_wstrb[0] && s_axi_wdata[1] && !s_axi_wdata[0]) note_abort();
     write_clock[record.id] = cycle;
     write_pending.push_back(record);
   endfunction
@@ -738,6 +820,7 @@
     bit expected_bvalid;
     bit expected_rvalid;
     aclk_edges++;
+    axi_parity = cycle % 2;
     if (random_traffic || settling) return;
 
     // own reset
@@ -870,13 +953,33 @@
   endfunction
 
   // Core-side monitor
+  function automatic logic [63:0] abort_ending(int index, logic [63:0] word);
+    return index <= abort_words.size() ? abort_words[index - 1] : word | AbortBits;
+  endfunction
+
   function automatic void take_word();
     logic [63:0] expected;
     int index;
     int gap;
+    bit ended;
     expected = expected_words.pop_front();
     words_taken++;
     index = words_taken;
+
+    // abort, certain or perhaps dropped by an AXI reset
+    ended = abort_cycle >= 0 && word_valid_cycle - abort_cycle >= AbortLead;
+    if (!ended && abort_maybe_cycle >= 0 && word_valid_cycle - abort_maybe_cycle >= AbortLead) begin
+      ended = res_data === abort_ending(index, expected);
+      if (ended) $display("ABORT %s: the abort write that met an AXI reset was taken", current_name);
+      else $display("ABORT %s: the abort write that met an AXI reset was dropped", current_name);
+      abort_maybe_cycle = -1;
+    end
+    if (ended) begin
+      expected = abort_ending(index, expected);
+      abort_end_word = index;
+      $display("ABORT %s: word %0d ends the run", current_name, index);
+    end
+
     if (index == floor_word) begin
       verify(GroupResult, res_data[63:28] === expected[63:28] && $signed(res_data[27:0]) > $signed(expected[27:0]),
              $sformatf("%s word %0d: expected 0x%016h with a score above %0d, seen 0x%016h with score %0d",
@@ -907,6 +1010,7 @@
     end
     word_valid_cycles.push_back(word_valid_cycle);
     previous_take_cycle = cycle;
+    if (ended) expected_words.delete();
     if (expected_words.size() == 0) registration_open = 1'b0;
   endfunction
 
@@ -975,6 +1079,7 @@
           fail(GroupReset, "sem_ready, ref_ready or res_valid high while rst_n is low");
       end
       if (core_out_of_reset || !core_judged) abandon_registration();
+      abort_toggle = 1'b0;
       core_judged = 1'b1;
       core_out_of_reset = 1'b0;
       result_waiting = 1'b0;
@@ -1282,15 +1387,18 @@
 
   // Registration
   int start_edge;
+  int start_cycle;
+  logic [31:0] start_data;
 
   task automatic start_registration(string where);
     int start_id;
     int status_id;
     bit completed;
     logic [31:0] status;
-    start_id = queue_write(AddrCtrl, 32'h1, 4'hF, ExpectOkay);
+    start_id = queue_write(AddrCtrl, start_data, 4'hF, ExpectOkay);
     wait_write(start_id, completed);
     start_edge = completed ? write_edge[start_id] : -1;
+    start_cycle = completed ? write_clock[start_id] : -1;
     status_id = queue_read(AddrStatus);
     wait_read(status_id, status, completed);
     if (completed && start_edge >= 0 && read_edge[status_id] - start_edge <= 3)
@@ -2140,6 +2248,324 @@
     pulse_resets(1'b1, 1'b0, 4, 0);
   endtask
 
+  // Abort tests
+  // Each group starts from both resets with the bench's knobs at their
+  // defaults, since it runs after the test that the run is named after.
+  task automatic abort_settle();
+    int ready_cycle;
+    res_ready_percent = 100;
+    hold_for_word.delete();
+    final_hold = 0;
+    result_hold = 1'b0;
+    final_status_check = 1'b0;
+    stream_gap_percent = 0;
+    stream_junk = 1'b0;
+    bready_percent = 100;
+    rready_percent = 100;
+    start_data = CtrlStart;
+    drain_axi();
+    @(negedge clk);
+    pulse_resets(1'b1, 1'b1, 4, 8);
+    read_id();
+    wait_until_ready("before the abort tests", 1200, ready_cycle);
+  endtask
+
+  // The slave must ignore the data above bit 1 and the strobes above byte 0
+  task automatic send_abort(string where, output int accepted);
+    int id;
+    bit completed;
+    id = queue_write(AddrCtrl, ($urandom & 32'hFFFF_FFFC) | CtrlAbort, 4'($urandom) | 4'h1);
+    wait_write(id, completed);
+    accepted = write_clock.exists(id) ? write_clock[id] : -1;
+    verify(GroupAbort, completed, {where, ": the abort write got no response"});
+  endtask
+
+  // Abort taken in bench cycle target, which must be a cycle that ends on an
+  // aclk edge
+  task automatic aim_abort(string where, int target, output int accepted);
+    int id;
+    bit completed;
+    until_cycle(target - AbortAim);
+    id = queue_write(AddrCtrl, CtrlAbort, 4'h1);
+    wait_write(id, completed);
+    accepted = write_clock.exists(id) ? write_clock[id] : -1;
+    verify(GroupAbort, accepted == target, $sformatf("%s: abort write taken in cycle %0d, aimed at %0d", where, accepted, target));
+  endtask
+
+  // end_word 0 expects no abort, -1 either no abort or word 1
+  task automatic finish_abort(string name, string where, int end_word);
+    finish_case(name);
+    if (end_word < 0)
+      verify(GroupAbort, abort_end_word <= 1,
+             $sformatf("%s: word %0d ended the run by abort, expected word 1 or none", where, abort_end_word));
+    else
+      verify(GroupAbort, abort_end_word == end_word,
+             $sformatf("%s: word %0d ended the run by abort, expected %0d (0 for none)", where, abort_end_word, end_word));
+  endtask
+
+  // Abort in each phase of a registration
+  task automatic run_abort_phases();
+    string name;
+    string where;
+    string phases [3] = '{"load", "accumulation", "readout"};
+    int slot;
+    int accepted;
+    int target;
+    int end_word;
+    int limit;
+    int ready_cycle;
+    int start_id;
+    int abort_id;
+    bit completed;
+    bit sides [2];
+    logic [7:0] others [7] = '{AddrId, AddrStatus, AddrShift, AddrStep, AddrIter, 8'h18, 8'hFF};
+    abort_settle();
+    name = "abort_long";
+    slot = load_abort_case(name);
+    void'(load_abort_case("abort_short"));
+    if (slot < 0) return;
+
+    // load, accumulation and readout of iteration 1
+    foreach (phases[phase]) begin
+      where = {"abort in ", phases[phase]};
+      begin_case(name, 1'b1, 1'b1);
+      case (phase)
+        0: begin
+          limit = cycle + 400;
+          while (sem_load_count < 100 && cycle < limit) @(negedge clk);
+        end
+        1: begin
+          wait_load(where);
+          until_cycle(load_done_cycle + 2000);
+        end
+        default: begin
+          wait_load(where);
+          until_cycle(load_done_cycle + BroadcastWords + 80 + readout_cycles / 2);
+        end
+      endcase
+      send_abort(where, accepted);
+      if (phase == 0) verify(GroupAbort, !load_complete, {where, ": the load was complete before the abort was taken"});
+      finish_abort(name, where, 1);
+    end
+
+    // decision of word 2
+    // Holding word 1 for one cycle moves word 2 by one cycle against aclk, so
+    // the two registrations meet the boundary from both sides.
+    sides = '{1'b0, 1'b0};
+    for (int trial = 0; trial < 2; trial++) begin
+      hold_for_word[1] = trial;
+      begin_case(name, 1'b1, 1'b1);
+      limit = cycle + IterationLimit + readout_cycles + 2000;
+      while (words_taken == 0 && registration_open && cycle < limit) @(negedge clk);
+      target = previous_take_cycle + iteration_cycles - AbortLead;
+      end_word = 2;
+      if (target % 2 != axi_parity) begin
+        target++;
+        end_word = 3;
+      end
+      where = $sformatf("abort %0d cycles before word 2", previous_take_cycle + iteration_cycles - target);
+      aim_abort(where, target, accepted);
+      finish_abort(name, where, end_word);
+      sides[end_word - 2] = 1'b1;
+    end
+    hold_for_word.delete();
+    verify(GroupAbort, sides[0] && sides[1], "the decision of word 2 was not met from both sides");
+
+    // while word 1 waits for res_ready
+    where = "abort while word 1 waits";
+    hold_for_word[1] = 400;
+    begin_case(name, 1'b1, 1'b1);
+    limit = cycle + IterationLimit + readout_cycles + 2000;
+    while (!(result_waiting && words_taken == 0 && result_valid_cycles >= 100) && cycle < limit) @(negedge clk);
+    send_abort(where, accepted);
+    verify(GroupAbort, result_waiting && words_taken == 0, {where, ": word 1 no longer waited when the abort was taken"});
+    finish_abort(name, where, 2);
+    hold_for_word.delete();
+
+    // start and abort as fast as the slave takes writes
+    where = "abort right after the start";
+    push_case_streams(name);
+    write_register(AddrShift, case_config[slot][0]);
+    write_register(AddrStep, case_config[slot][1]);
+    write_register(AddrIter, case_config[slot][2]);
+    wait_until_ready({where, ": before start"}, 1200, ready_cycle);
+    arm_case(slot);
+    start_id = queue_write(AddrCtrl, CtrlStart, 4'hF, ExpectOkay);
+    abort_id = queue_write(AddrCtrl, CtrlAbort, 4'h1);
+    wait_write(start_id, completed);
+    wait_write(abort_id, completed);
+    if (write_clock.exists(start_id) && write_clock.exists(abort_id))
+      verify(GroupAbort, write_clock[abort_id] - write_clock[start_id] == 6,
+             $sformatf("%s: start and abort taken %0d cycles apart, expected 6", where, write_clock[abort_id] - write_clock[start_id]));
+    else
+      fail(GroupAbort, {where, ": the start or the abort was not taken"});
+    finish_abort(name, where, 1);
+
+    // both bits in one write, an abort without byte 0, and bit 1 written to
+    // every other register
+    where = "start and abort in one write";
+    start_data = CtrlStart | CtrlAbort;
+    begin_case("abort_short", 1'b1, 1'b1);
+    start_data = CtrlStart;
+    wait_load(where);
+    clocks(500);
+    write_register(AddrCtrl, CtrlStart | CtrlAbort, 4'hF, ExpectSlverr);
+    write_register(AddrCtrl, CtrlAbort, 4'hE);
+    write_register(AddrCtrl, 32'hFFFF_FFFE, 4'hE);
+    foreach (others[index]) write_register(others[index], CtrlAbort);
+    finish_abort("abort_short", where, 0);
+  endtask
+
+  // Aborts to drop, and resets around the abort
+  task automatic run_abort_dropped();
+    string where;
+    int accepted;
+    int assert_cycle;
+    int release_cycle;
+    int ready_cycle;
+    int limit;
+    int id;
+    abort_settle();
+    void'(load_abort_case("abort_short"));
+    void'(load_abort_case("abort_long"));
+
+    // idle, in core reset and in the clear pass
+    send_abort("abort while idle", accepted);
+    @(negedge clk);
+    rst_n = 1'b0;
+    flush_streams();
+    assert_cycle = cycle;
+    clocks(4);
+    send_abort("abort in core reset", accepted);
+    verify(GroupAbort, accepted < assert_cycle + 30, "abort in core reset: the write was taken too late");
+    until_cycle(assert_cycle + 30);
+    rst_n = 1'b1;
+    release_cycle = cycle;
+    until_cycle(release_cycle + 100);
+    check_status("abort in the clear pass", StReady | StBusy | StCoreReset, 5'b0);
+    send_abort("abort in the clear pass", accepted);
+    verify(GroupAbort, accepted < release_cycle + ClearCycles, "abort in the clear pass: the write was taken after the clear pass");
+    begin_case("abort_short", 1'b1, 1'b1);
+    finish_abort("abort_short", "registration after aborts while idle, in reset and clearing", 0);
+
+    // after the final decision, and the next registration
+    where = "abort while the final word waits";
+    final_hold = 300;
+    begin_case("abort_short", 1'b1, 1'b1);
+    limit = cycle + 2 * (IterationLimit + readout_cycles) + 2000;
+    while (!(result_waiting && expected_words.size() == 1 && result_valid_cycles >= 50) && cycle < limit) @(negedge clk);
+    send_abort(where, accepted);
+    verify(GroupAbort, result_waiting && expected_words.size() == 1, {where, ": the final word did not wait for the abort"});
+    final_hold = 0;
+    finish_abort("abort_short", where, 0);
+    begin_case("abort_short", 1'b1, 1'b1);
+    finish_abort("abort_short", "registration after an abort that came after the final decision", 0);
+
+    // AXI reset during a run with the abort toggle at 1
+    @(negedge clk);
+    pulse_resets(1'b1, 1'b0, 4, 0);
+    wait_until_ready("after core reset", 1200, ready_cycle);
+    where = "abort before the AXI reset";
+    begin_case("abort_long", 1'b1, 1'b1);
+    wait_load(where);
+    send_abort(where, accepted);
+    finish_abort("abort_long", where, 1);
+    verify(GroupAbort, abort_toggle, "the abort toggle does not stand at 1 before the AXI reset");
+    final_hold = 300;
+    begin_case("abort_short", 1'b1, 1'b1);
+    wait_load("abort_short");
+    until_cycle(load_done_cycle + 1000);
+    axi_reset_checked("AXI reset with the abort toggle at 1");
+    final_hold = 0;
+    finish_abort("abort_short", "AXI reset with the abort toggle at 1", 0);
+
+    // core reset with the toggle at 1, then with the abort flag set
+    begin_case("abort_short", 1'b1, 1'b1);
+    wait_load("abort_short");
+    until_cycle(load_done_cycle + 1000);
+    verify(GroupAbort, abort_toggle, "the abort toggle does not stand at 1 before the core reset");
+    @(negedge clk);
+    pulse_resets(1'b1, 1'b0, 4, 0);
+    wait_until_ready("after core reset with the abort toggle at 1", 1200, ready_cycle);
+    where = "abort before a core reset";
+    begin_case("abort_short", 1'b1, 1'b1);
+    wait_load(where);
+    until_cycle(load_done_cycle + 1000);
+    send_abort(where, accepted);
+    clocks(40);
+    @(negedge clk);
+    pulse_resets(1'b1, 1'b0, 5, 0);
+    wait_until_ready({where, ": after core reset"}, 1200, ready_cycle);
+    begin_case("abort_short", 1'b1, 1'b1);
+    finish_abort("abort_short", "registration after core resets", 0);
+
+    // AXI reset in the cycle that takes an abort write
+    // Asserted before the accept edge the reset may drop the abort, and just
+    // after it the abort stands.
+    for (int trial = 0; trial < 2; trial++) begin
+      if (trial == 0) where = "AXI reset before the abort's accept edge";
+      else where = "AXI reset just after the abort's accept edge";
+      begin_case("abort_short", 1'b1, 1'b1);
+      wait_load(where);
+      until_cycle(load_done_cycle + 1000);
+      id = queue_write(AddrCtrl, CtrlAbort, 4'hF);
+      limit = cycle + 40;
+      while (s_axi_awready !== 1'b1 && cycle < limit) @(negedge clk);
+      verify(GroupAbort, s_axi_awready === 1'b1 && aclk, {where, ": awready did not rise"});
+      @(negedge clk);
+      if (trial == 1) @(negedge clk);
+      aresetn = 1'b0;
+      if (trial == 0) abort_maybe_cycle = cycle + 1;
+      clocks(8);
+      aresetn = 1'b1;
+      clocks(12);
+      check_status({where, ": after AXI reset"}, StReady | StBusy | StPending | StCoreReset, StBusy);
+      finish_abort("abort_short", where, trial == 0 ? -1 : 1);
+    end
+
+    // the engine still works
+    where = "abort after the AXI resets";
+    begin_case("abort_short", 1'b1, 1'b1);
+    wait_load(where);
+    until_cycle(load_done_cycle + 1000);
+    send_abort(where, accepted);
+    finish_abort("abort_short", where, 1);
+    begin_case("abort_short", 1'b1, 1'b1);
+    finish_abort("abort_short", "registration after the AXI resets", 0);
+  endtask
+
+  // Aborts at random points of random registrations
+  // Some land after the final word, so the next registration also shows
+  // that the flag they leave is cleared by the commit.
+  task automatic run_abort_random(int count);
+    string name;
+    string where;
+    int slot;
+    int span;
+    int target;
+    int accepted;
+    abort_settle();
+    for (int index = 0; index < count; index++) begin
+      name = $sformatf("random_%0d", $urandom_range(7));
+      slot = load_abort_case(name);
+      if (slot < 0) return;
+      res_ready_percent = $urandom_range(1) ? 100 : 40 + $urandom_range(50);
+      begin_case(name, 1'b1, 1'b1);
+      span = WindowBeats + 200 + case_words_count[slot] * (iteration_cycles + 100);
+      target = start_cycle + $urandom_range(span);
+      while (cycle < target && registration_open) @(negedge clk);
+      where = $sformatf("%s, abort %0d cycles after the start", name, cycle - start_cycle);
+      send_abort(where, accepted);
+      finish_case(name);
+      if (abort_end_word != 0)
+        $display("ABORT RANDOM %s, res_ready %0d%%: word %0d of %0d ended the run", where, res_ready_percent,
+                 abort_end_word, case_words_count[slot]);
+      else
+        $display("ABORT RANDOM %s, res_ready %0d%%: the abort came after the final decision", where, res_ready_percent);
+    end
+    res_ready_percent = 100;
+  endtask
+
   // Main
   string case_list [$];
 
@@ -2176,6 +2602,7 @@
     group_names[GroupTiming] = "timing";
     group_names[GroupReset] = "reset";
     group_names[GroupRun] = "run";
+    group_names[GroupAbort] = "abort";
     foreach (checks[group]) checks[group] = 0;
     foreach (failures[group]) failures[group] = 0;
     cycle = 0;
@@ -2248,11 +2675,20 @@
     read_stall = 0;
     same_cycle_hits = 0;
     start_edge = 0;
+    start_cycle = -1;
+    start_data = CtrlStart;
+    abort_cycle = -1;
+    abort_maybe_cycle = -1;
+    abort_end_word = 0;
+    abort_toggle = 1'b0;
+    axi_parity = 0;
     model_reset();
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
+    if (!$value$plusargs("abort_cases=%s", abort_root)) abort_root = "eco/abort_cases";
+    if (!$value$plusargs("abort=%s", abort_group)) abort_group = "none";
     if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 10;
     void'($urandom(seed));
     case (test_name)
@@ -2270,7 +2706,15 @@
       "test_mode": watchdog_cycles = 110000;
       default: watchdog_cycles = 1000;
     endcase
-    $display("RUN test %s seed %0d clk period %0.3f ns, cases from %s", test_name, seed, period_ns, case_root);
+    case (abort_group)
+      "none": ;
+      "phases": watchdog_cycles += 200000;
+      "dropped": watchdog_cycles += 250000;
+      "random": watchdog_cycles += 300000;
+      default: fail(GroupRun, {"unknown abort group ", abort_group});
+    endcase
+    $display("RUN test %s seed %0d clk period %0.3f ns, cases from %s, abort group %s", test_name, seed, period_ns,
+             case_root, abort_group);
     start_jitter = test_name != "workload";
 
     case (test_name)
@@ -2319,6 +2763,12 @@
     endcase
     foreach (case_list[index]) run_case(case_list[index]);
     if (test_name == "workload") report_iteration_time();
+    case (abort_group)
+      "phases": run_abort_phases();
+      "dropped": run_abort_dropped();
+      "random": run_abort_random(8);
+      default: ;
+    endcase
 
     // quiet tail
     clocks(64);
