--- a/tb/jdec_tb.sv
+++ b/tb/jdec_tb.sv
@@ -55,7 +55,7 @@
 
   localparam logic [31:0] ID_VALUE = 32'h4A44_4543;
   localparam logic [31:0] ARITH_COND_RESET = 32'h0505_1010;
-  localparam logic [31:0] VERSION_VALUE = 32'h0001_0001;
+  localparam logic [31:0] VERSION_VALUE = 32'h0001_0002;
   localparam logic [31:0] ERROR_NUMBER_MASK = 32'h800F_FFFF;
 
   localparam int STATUS_BUSY = 0;
@@ -70,6 +70,8 @@
   localparam logic [31:0] CONTROL_SNAPSHOT = 32'h8;
 
   localparam logic [31:0] ERROR_CODE = 32'h1;
+  localparam logic [31:0] ERROR_EXTRA = 32'h20;
+  localparam logic [31:0] EXTRA_MASK = 32'h10;
 
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
@@ -77,7 +79,7 @@
   localparam int RW_COUNT = 8;
   localparam logic [11:0] RW_ADDRESS [RW_COUNT] = '{REG_IRQ_ENABLE, REG_SCAN_MODE, REG_MCU_COUNT, REG_RESTART_INTERVAL,
                                                     REG_COMPONENT0, REG_COMPONENT1, REG_COMPONENT2, REG_ARITH_COND};
-  localparam logic [31:0] RW_MASK [RW_COUNT] = '{32'h3, 32'hF, 32'hF_FFFF, 32'hFFFF, 32'h37, 32'h37, 32'h37, 32'hFFFF_FFFF};
+  localparam logic [31:0] RW_MASK [RW_COUNT] = '{32'h3, 32'h1F, 32'hF_FFFF, 32'hFFFF, 32'h37, 32'h37, 32'h37, 32'hFFFF_FFFF};
   localparam logic [31:0] RW_RESET [RW_COUNT] = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h1, 32'h1, 32'h1, ARITH_COND_RESET};
 
   // unlisted or write-only addresses one address bit away from VERSION, ERROR_BLOCKS, FIRST_ERROR and LAST_ERROR
@@ -225,6 +227,7 @@
   int stream_gap;
   int stream_sent;
   int stream_taken;
+  bit stream_held;
   longint first_beat_cycle;
 
   // output monitor state
@@ -746,6 +749,14 @@
     return shadow[register_index(address)];
   endfunction
 
+  // While EXTRA_MASK is set, EXTRA alone leaves STATUS.ERROR as it is.
+  function automatic bit raises_error(input logic [31:0] flags);
+    if ((shadow_value(REG_SCAN_MODE) & EXTRA_MASK) != 0) begin
+      return (flags & ~ERROR_EXTRA) != 0;
+    end
+    return flags != 0;
+  endfunction
+
   task automatic write_check(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
     logic [1:0] response;
     bit completed;
@@ -1009,9 +1020,9 @@
     hold_index = 0;
     hold_left = 0;
     output_armed = 1'b1;
-    irq_must_be_low = !interrupt_enable[1] || (flags_expected == 0 && !error_left);
+    irq_must_be_low = !interrupt_enable[1] || (!raises_error(flags_expected) && !error_left);
     stream_port_closed = 1'b0;
-    stream_enable = 1'b1;
+    stream_enable = !stream_held;
     write_check(REG_CONTROL, CONTROL_START, OKAY);
   endtask
 
@@ -1057,7 +1068,7 @@
       fail($sformatf("%0d coefficient beats differ from the expected ones", mismatch_count));
     end
     wait_status(32'h3, 32'h2, "DONE");
-    error_seen = flags_expected != 0 || error_left;
+    error_seen = raises_error(flags_expected) || error_left;
     read_check(REG_STATUS, status);
     if (status[STATUS_ERROR] != error_seen || !status[STATUS_READY]) begin
       fail($sformatf("STATUS is 0x%02h after the scan, expected ERROR %0d and READY", status, error_seen));
@@ -1089,16 +1100,16 @@
     // A scan with errors leaves ERROR and its flags standing, so the next START must clear the flags alone.
     if (flags_expected != 0) begin
       write_check(REG_CONTROL, CONTROL_CLEAR_DONE, OKAY);
-      read_expect(REG_STATUS, 32'h1F, 32'h0C, OKAY);
+      read_expect(REG_STATUS, 32'h1F, {27'h0, 2'b01, error_seen, 2'b00}, OKAY);
       read_expect(REG_ERROR_FLAGS, 32'h3F, flags_expected, OKAY);
-      wait_irq(interrupt_enable[1], "after DONE alone is cleared");
+      wait_irq(interrupt_enable[1] && error_seen, "after DONE alone is cleared");
     end else begin
       write_check(REG_CONTROL, CONTROL_CLEAR_DONE | CONTROL_CLEAR_ERROR, OKAY);
       read_expect(REG_STATUS, 32'h1F, 32'h08, OKAY);
       read_expect(REG_ERROR_FLAGS, 32'h3F, 32'h0, OKAY);
       wait_irq(1'b0, "after DONE and ERROR are cleared");
     end
-    error_left = flags_expected != 0;
+    error_left = flags_expected != 0 && error_seen;
     output_armed = 1'b0;
     hold_total = 0;
   endtask
@@ -1705,6 +1716,261 @@
     $display("core reset sweep: %0d of 6 resets took the error block's beat 15 in their first cycles", taken);
   endtask
 
+  // release 1.5 revision
+  task automatic check_error(input bit expected, input string when);
+    logic [31:0] status;
+    logic [1:0] interrupt_enable;
+    read_check(REG_STATUS, status);
+    interrupt_enable = shadow_value(REG_IRQ_ENABLE);
+    if (status[STATUS_ERROR] != expected) begin
+      fail($sformatf("%s: STATUS is 0x%02h, expected ERROR %0d", when, status[4:0], expected));
+    end
+    if (irq != ((interrupt_enable[1] && expected) || (interrupt_enable[0] && status[STATUS_DONE]))) begin
+      fail($sformatf("%s: irq is %b with STATUS 0x%02h and IRQ_ENABLE %0d", when, irq, status[4:0], interrupt_enable));
+    end
+  endtask
+
+  // The stream is held back until the checks after START are done, so they see the scan before any of its data.
+  task automatic start_held(input int input_gap, input int output_gap, input logic [1:0] interrupt_enable);
+    stream_held = 1'b1;
+    start_scan(input_gap, output_gap, interrupt_enable);
+    stream_held = 1'b0;
+    read_expect(REG_STATUS, 32'h1, 32'h1, OKAY);
+    read_expect(REG_ERROR_FLAGS, 32'h3F, 32'h0, OKAY);
+    check_error(error_left, {"after the START of ", case_name});
+  endtask
+
+  // In mid-scan ERROR must keep its value, unless a flag of this scan may already have raised it.
+  task automatic play_checked(input string name, input logic [1:0] interrupt_enable);
+    bit error_at_end;
+    load_case(name);
+    program_case(1'b1);
+    start_held(15, 15, interrupt_enable);
+    stream_enable = 1'b1;
+    wait_output(expect_count / 2);
+    if (error_left || !raises_error(flags_expected)) begin
+      check_error(error_left, {"in the scan of ", name});
+    end
+    error_at_end = error_left || raises_error(flags_expected);
+    finish_scan(1'b1);
+    $display("case %s: EXTRA_MASK %0d, ERROR %0d at DONE", name, shadow_value(REG_SCAN_MODE) >> 4, error_at_end);
+  endtask
+
+  task automatic clear_error();
+    write_check(REG_CONTROL, CONTROL_CLEAR_ERROR, OKAY);
+    read_expect(REG_STATUS, 32'h1F, 32'h08, OKAY);
+    read_expect(REG_ERROR_FLAGS, 32'h3F, 32'h0, OKAY);
+    error_left = 1'b0;
+    check_error(1'b0, "after CLEAR_ERROR");
+  endtask
+
+  task automatic program_case_without(input logic [11:0] left_out);
+    for (int i = 0; i < axil_count; i++) begin
+      if (axil_words[i][43:32] != left_out) begin
+        write_check(axil_words[i][43:32], axil_words[i][31:0], OKAY);
+      end
+    end
+    check_registers($sformatf("after programming %s without 0x%03h", case_name, left_out));
+  endtask
+
+  // an empty interval before EOI and bytes after the last interval, each with the mask clear and set
+  task automatic test_r15_extra();
+    power_on(1'b0);
+    play_checked("r15_empty_interval", 2'b10);
+    clear_error();
+    play_checked("r15_empty_interval_mask", 2'b10);
+    clear_error();
+    play_checked("r15_extra_bytes", 2'b10);
+    clear_error();
+    play_checked("r15_extra_bytes_mask", 2'b10);
+    clear_error();
+  endtask
+
+  // No CLEAR_ERROR is written between the scans, only CLEAR_DONE.
+  task automatic test_r15_sequence();
+    power_on(1'b0);
+
+    // mask clear: ERROR and irq stay set across the START of a clean scan
+    play_checked("r15_extra_bytes", 2'b10);
+    play_checked("r15_clean", 2'b10);
+
+    // mask set: they stay clear
+    play_checked("r15_empty_interval_mask", 2'b10);
+    play_checked("r15_clean_mask", 2'b10);
+
+    // CODE with the mask set raises ERROR, which then stays through a START and a masked EXTRA
+    play_checked("r15_code_extra_mask", 2'b10);
+    play_checked("r15_extra_bytes_mask", 2'b10);
+    clear_error();
+    play_checked("r15_clean_mask", 2'b10);
+  endtask
+
+  // Writes while BUSY are made before any stream data, so a write that landed would decide the EXTRA outcome.
+  task automatic refuse_scan_mode(input string name, input logic [31:0] first, input logic [31:0] second);
+    load_case(name);
+    program_case(1'b1);
+    start_held(15, 15, 2'b10);
+    write_check(REG_SCAN_MODE, first, SLVERR);
+    write_check(REG_SCAN_MODE, second, SLVERR);
+    read_expect(REG_SCAN_MODE, 32'hFFFF_FFFF, shadow_value(REG_SCAN_MODE), OKAY);
+    read_expect(REG_STATUS, 32'h1, 32'h1, OKAY);
+    stream_enable = 1'b1;
+    finish_scan(1'b1);
+    read_expect(REG_SCAN_MODE, 32'hFFFF_FFFF, shadow_value(REG_SCAN_MODE), OKAY);
+    $display("case %s: SCAN_MODE 0x%02h kept through writes of 0x%02h and 0x%02h while BUSY", name,
+             shadow_value(REG_SCAN_MODE), first, second);
+  endtask
+
+  task automatic test_r15_scan_mode();
+    power_on(1'b0);
+    write_check(REG_SCAN_MODE, 32'h1F, OKAY);
+    read_expect(REG_SCAN_MODE, 32'hFFFF_FFFF, 32'h1F, OKAY);
+    write_check(REG_SCAN_MODE, 32'hFFFF_FFFF, OKAY);
+    for (int offset = 0; offset < 4; offset++) begin
+      read_expect(REG_SCAN_MODE + 12'(offset), 32'hFFFF_FFFF, 32'h1F, OKAY);
+    end
+    write_check(REG_SCAN_MODE, 32'hFFFF_FFEF, OKAY);
+    read_expect(REG_SCAN_MODE, 32'hFFFF_FFFF, 32'h0F, OKAY);
+    write_check(REG_SCAN_MODE, 32'h10, OKAY);
+    read_expect(REG_SCAN_MODE, 32'hFFFF_FFFF, 32'h10, OKAY);
+    check_registers("after the writes to SCAN_MODE");
+
+    refuse_scan_mode("r15_extra_bytes", 32'h10, 32'h12);
+    clear_error();
+    refuse_scan_mode("r15_extra_bytes_mask", 32'h02, 32'h0);
+    clear_error();
+  endtask
+
+  // The mask written before each reset decides the scan after it, which leaves SCAN_MODE unwritten.
+  task automatic test_r15_reset_ctrl();
+    power_on(1'b0);
+
+    // minimum length while idle, and a read in the first cycle after it
+    load_case("r15_empty_interval_mask");
+    program_case(1'b1);
+    pulse_reset(1'b0, 1'b1);
+    read_expect(REG_SCAN_MODE, 32'hFFFF_FFFF, 32'h10, OKAY);
+    read_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, OKAY);
+    check_registers("after a control reset with EXTRA_MASK set");
+    start_held(15, 15, 2'b10);
+    stream_enable = 1'b1;
+    finish_scan(1'b1);
+    clear_error();
+
+    // minimum length in a masked scan, and a refused write in the first cycle after it
+    load_case("r15_extra_bytes_mask");
+    program_case(1'b1);
+    start_scan(10, 10, 2'b10);
+    wait_output(expect_count / 4);
+    pulse_reset(1'b0, 1'b1);
+    write_check(REG_SCAN_MODE, 32'h02, SLVERR);
+    read_expect(REG_SCAN_MODE, 32'hFFFF_FFFF, 32'h12, OKAY);
+    read_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, OKAY);
+    check_registers("after a control reset in a masked scan");
+    write_check(REG_IRQ_ENABLE, 32'h2, OKAY);
+    finish_scan(1'b1);
+    $display("EXTRA_MASK kept through two control resets");
+  endtask
+
+  task automatic test_r15_reset_core();
+    logic [1:0] response;
+    logic [31:0] data;
+    bit completed;
+    power_on(1'b0);
+
+    // minimum length while idle, and a read in the first cycle after it
+    load_case("r15_empty_interval_mask");
+    program_case(1'b1);
+    pulse_reset(1'b1, 1'b0);
+    axil_read(REG_SCAN_MODE, data, response, completed);
+    if (!completed || data != 32'h0) begin
+      fail($sformatf("a read in the first cycle after the core reset returned 0x%08h", data));
+    end
+    wait_ready();
+    check_registers("after a core reset with EXTRA_MASK set");
+    program_case_without(REG_SCAN_MODE);
+    start_held(15, 15, 2'b10);
+    stream_enable = 1'b1;
+    finish_scan(1'b1);
+    clear_error();
+
+    // a long one in a masked scan, with accesses during it and a read in the first cycle after it
+    load_case("r15_empty_interval_mask");
+    program_case(1'b1);
+    start_scan(10, 10, 2'b10);
+    wait_output(expect_count / 3);
+    #(DRIVE_DELAY);
+    core_rst_n = 1'b0;
+    reset_side_effects(1'b1, 1'b0);
+    repeat (16) @(posedge core_clk);
+    read_expect(REG_STATUS, 32'h18, 32'h10, OKAY);
+    write_check(REG_SCAN_MODE, 32'h10, SLVERR);
+    read_expect(REG_SCAN_MODE, 32'hFFFF_FFFF, 32'h0, SLVERR);
+    @(posedge ctrl_clk);
+    #(DRIVE_DELAY);
+    core_rst_n = 1'b1;
+    axil_read(REG_SCAN_MODE, data, response, completed);
+    if (!completed || data != 32'h0) begin
+      fail($sformatf("a read in the first cycle after the long core reset returned 0x%08h", data));
+    end
+    repeat (100) @(posedge core_clk);
+    wait_ready();
+    check_registers("after a long core reset in a masked scan");
+    program_case_without(REG_SCAN_MODE);
+    start_held(15, 15, 2'b10);
+    stream_enable = 1'b1;
+    finish_scan(1'b1);
+    $display("EXTRA_MASK cleared by two core resets");
+  endtask
+
+  // VERSION is in the control domain, so it reads during a core reset as well.
+  task automatic test_r15_version();
+    power_on(1'b0);
+    for (int offset = 0; offset < 4; offset++) begin
+      read_expect(REG_VERSION + 12'(offset), 32'hFFFF_FFFF, VERSION_VALUE, OKAY);
+    end
+    write_read_only(REG_VERSION);
+    pulse_reset(1'b0, 1'b1);
+    read_expect(REG_VERSION, 32'hFFFF_FFFF, VERSION_VALUE, OKAY);
+    #(DRIVE_DELAY);
+    core_rst_n = 1'b0;
+    reset_side_effects(1'b1, 1'b0);
+    repeat (16) @(posedge core_clk);
+    read_expect(REG_VERSION, 32'hFFFF_FFFF, VERSION_VALUE, OKAY);
+    @(posedge ctrl_clk);
+    #(DRIVE_DELAY);
+    core_rst_n = 1'b1;
+    read_expect(REG_VERSION, 32'hFFFF_FFFF, VERSION_VALUE, OKAY);
+    wait_ready();
+    check_registers("after the VERSION reads");
+    $display("VERSION reads 0x%08h", VERSION_VALUE);
+  endtask
+
+  // Every part after the first starts from a power-on reset of both pins. They fall together a drive delay after a
+  // core edge and stay low until the power_on of the part releases them, as at time zero.
+  task automatic next_part(input string part);
+    $display("part %s", part);
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    core_rst_n = 1'b0;
+    ctrl_rst_n = 1'b0;
+  endtask
+
+  task automatic test_r15_function();
+    $display("part r15_extra");
+    test_r15_extra();
+    next_part("r15_sequence");
+    test_r15_sequence();
+    next_part("r15_scan_mode");
+    test_r15_scan_mode();
+    next_part("r15_reset_ctrl");
+    test_r15_reset_ctrl();
+    next_part("r15_reset_core");
+    test_r15_reset_core();
+    next_part("r15_version");
+    test_r15_version();
+  endtask
+
   initial begin
     core_cycle = 0;
     core_rst_n = 1'b0;
@@ -1715,6 +1981,7 @@
     ctrl_since_rise = 1000;
     checks_enabled = 1'b0;
     stream_enable = 1'b0;
+    stream_held = 1'b0;
     stream_valid = 1'b0;
     stream_sent = 0;
     stream_taken = 0;
@@ -1822,6 +2089,13 @@
       "reset_ctrl": test_reset_ctrl();
       "reset_both": test_reset_both();
       "error_report": test_error_report();
+      "r15_function": test_r15_function();
+      "r15_extra": test_r15_extra();
+      "r15_sequence": test_r15_sequence();
+      "r15_scan_mode": test_r15_scan_mode();
+      "r15_reset_ctrl": test_r15_reset_ctrl();
+      "r15_reset_core": test_r15_reset_core();
+      "r15_version": test_r15_version();
       default: fail("unknown test");
     endcase
     if (plan_count > 0) begin
