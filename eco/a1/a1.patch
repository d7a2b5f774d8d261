--- a/rtl/hmc_regs.sv
+++ b/rtl/hmc_regs.sv
@@ -34,7 +34,8 @@
   input  logic [3:0]       frame_sent
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h484D4301;
+  // Revision A1: the low byte of ID is the revision
+  localparam logic [31:0] ID_VALUE = 32'h484D4302;
 
   assign hresp = 1'b0;
 
@@ -120,7 +121,8 @@
       hrdata <= '0;
       issued <= 1'b0;
     end else begin
-      ctrl_write <= take & hwrite & select_ctrl;
+      // CTRL is written only by a transfer that includes byte lane 0
+      ctrl_write <= take & hwrite & select_ctrl & (haddr[1:0] == 2'b00);
 
       if (ctrl_write) begin
         enable <= hwdata[0];
--- a/tb/hmc_tb.sv
+++ b/tb/hmc_tb.sv
@@ -17,7 +17,7 @@
   localparam logic [11:0] REG_CAP_FLAGS  = 12'h118;
   localparam logic [11:0] REG_FILL       = 12'h120;
   localparam logic [11:0] REG_FRAMES     = 12'h200;
-  localparam logic [31:0] ID_VALUE       = 32'h484D4301;
+  localparam logic [31:0] ID_VALUE       = 32'h484D4302;
 
   // Formats and limits
   localparam int PAYLOAD_BITS  = 63;
@@ -134,6 +134,7 @@
 
   // Reporting
   int errors = 0;
+  int error_limit = 20;
 
   function automatic void note(string text);
     $display("%10.3f ns  %s", $realtime, text);
@@ -147,7 +148,7 @@
   function automatic void fail(string text);
     errors++;
     $display("%10.3f ns  ERROR %s", $realtime, text);
-    if (errors >= 20) begin
+    if (errors >= error_limit) begin
       stop_run();
     end
   endfunction
@@ -1729,19 +1730,25 @@
     word_reset_release();
   endtask
 
-  // Pulse hresetn on hclk and read CTRL in the first cycle after it
-  task automatic hreset_pulse();
-    gap_saved = gap_percent;
-    gap_percent = 0;
+  // Pulse hresetn on hclk and start the queued transfers in the first
+  // cycle after it
+  task automatic hreset_run();
     @(negedge hclk);
     hsel = 1'b0;
     htrans = 2'b00;
     hresetn = 1'b0;
     repeat (3) @(negedge hclk);
     hresetn = 1'b1;
+    ahb_run(1'b1);
+  endtask
+
+  // Pulse hresetn on hclk and read CTRL in the first cycle after it
+  task automatic hreset_pulse();
+    gap_saved = gap_percent;
+    gap_percent = 0;
     op_clear();
     op_add(1'b0, REG_CTRL, '0, 3'd2);
-    ahb_run(1'b1);
+    hreset_run();
     if (op_rdata[0] !== 32'h1 || op_waits[0] != 0) begin
       fail($sformatf("CTRL read %08x just after hresetn, expected 1", op_rdata[0]));
     end else begin
@@ -2513,6 +2520,590 @@
     check_counters("registers end");
   endtask
 
+  // Revision cases
+
+  bit          op_checked [16];
+  bit          op_domain  [16];
+  logic [31:0] op_want    [16];
+  string       op_label   [16];
+  bit          enable_model = 1'b1;
+  string       case_label = "";
+  string       case_errors = "";
+  bit          case_resync = 1'b0;
+  bit          resync_value = 1'b1;
+  int          cases_run = 0;
+  int          cases_differ = 0;
+
+  function automatic string shape_name(logic [1:0] offset, logic [2:0] size);
+    case (size)
+      3'd0: return $sformatf("byte write at offset %0d", offset);
+      3'd1: return $sformatf("halfword write at offset %0d", offset);
+      default: return "word write";
+    endcase
+  endfunction
+
+  function automatic string idle_text(int cycles);
+    if (cycles == 1) begin
+      return "one idle cycle";
+    end
+    return $sformatf("%0d idle cycles", cycles);
+  endfunction
+
+  function automatic void op_mark(bit checked, bit domain, logic [31:0] want, string label);
+    op_checked[op_count - 1] = checked;
+    op_domain[op_count - 1] = domain;
+    op_want[op_count - 1] = want;
+    op_label[op_count - 1] = label;
+  endfunction
+
+  // Write CTRL with value on hwdata[0] and its complement on bit 0 of the
+  // other lanes, so that a strobe or a bit taken from the wrong lane shows
+  function automatic void ctrl_write(logic [1:0] offset, logic [2:0] size, bit value);
+    logic [31:0] data;
+    data = $urandom;
+    data[0] = value;
+    data[8] = ~value;
+    data[16] = ~value;
+    data[24] = ~value;
+    op_add(1'b1, REG_CTRL + 12'(offset), data, size);
+    op_mark(1'b0, 1'b0, '0, {"CTRL ", shape_name(offset, size)});
+    if (offset == 2'd0) begin
+      enable_model = value;
+    end
+  endfunction
+
+  function automatic void checked_read(logic [11:0] addr, logic [31:0] want, string label);
+    op_add(1'b0, addr, '0, 3'd2);
+    op_mark(1'b1, addr >= REG_EVENTS, want, label);
+  endfunction
+
+  function automatic void ctrl_read(string when);
+    checked_read(REG_CTRL, {31'h0, enable_model}, {"CTRL ", when});
+  endfunction
+
+  function automatic void ctrl_write_read(logic [1:0] offset, logic [2:0] size, bit value);
+    ctrl_write(offset, size, value);
+    ctrl_read({"after the ", shape_name(offset, size), " with hwdata[0]=", value ? "1" : "0"});
+  endfunction
+
+  function automatic void counter_read(logic [11:0] addr, string when);
+    logic [31:0] want;
+    void'(expected_counter(addr, want));
+    checked_read(addr, want, {counter_name(addr), " ", when});
+  endfunction
+
+  // A write clears the register whatever its size and offset
+  function automatic void domain_op(bit write, logic [11:0] addr, logic [2:0] size);
+    logic [11:0] word_addr;
+    word_addr = {addr[11:2], 2'b00};
+    op_add(write, addr, $urandom, size);
+    op_mark(1'b0, 1'b1, '0, {write ? "write of " : "read of ", counter_name(word_addr)});
+    if (write) begin
+      clear_count(word_addr);
+    end
+  endfunction
+
+  function automatic void case_begin(string label);
+    case_label = label;
+    case_errors = "";
+    case_resync = 1'b0;
+    cases_run++;
+  endfunction
+
+  // Run the queued transfers and keep what differs
+  task automatic case_run(input bit after_hreset, input bit domain_reset);
+    int last_read;
+    bit differs;
+    if (after_hreset) begin
+      hreset_run();
+    end else begin
+      ahb_run(1'b0);
+    end
+    last_read = -1;
+    differs = 1'b0;
+    for (int i = 0; i < op_count; i++) begin
+      if (op_checked[i] && op_rdata[i] !== op_want[i]) begin
+        case_errors = {case_errors, $sformatf("; %s read %08x, expected %08x", op_label[i], op_rdata[i], op_want[i])};
+        differs = 1'b1;
+      end
+      if (op_domain[i] && !domain_reset) begin
+        if (op_waits[i] == 0) begin
+          case_errors = {case_errors, $sformatf("; %s took no wait state", op_label[i])};
+        end
+      end else if (op_waits[i] != 0) begin
+        case_errors = {case_errors, $sformatf("; %s took %0d wait states", op_label[i], op_waits[i])};
+      end
+      if (op_addr[i][11:2] == REG_CTRL[11:2]) begin
+        if (!op_write[i]) begin
+          last_read = i;
+        end else if (op_addr[i][1:0] == 2'b00) begin
+          last_read = -1;
+        end
+      end
+    end
+    if (differs && last_read >= 0 && !$isunknown(op_rdata[last_read][0])) begin
+      case_resync = 1'b1;
+      resync_value = op_rdata[last_read][0];
+    end
+  endtask
+
+  // After a difference the model takes the last CTRL read, so that one
+  // wrong write does not fail every case after it
+  function automatic void case_end();
+    if (case_resync) begin
+      enable_model = resync_value;
+    end
+    if (case_errors != "") begin
+      cases_differ++;
+      fail({"revision: ", case_label, ":", case_errors.substr(1, case_errors.len() - 1)});
+    end
+  endfunction
+
+  task automatic ctrl_set(input bit value);
+    op_clear();
+    ctrl_write(2'd0, 3'd2, value);
+    case_run(1'b0, 1'b0);
+  endtask
+
+  // Cores must still be taken with enable at 1
+  task automatic expect_intake(input string label);
+    longint count_start;
+    wait_core(20);
+    count_start = cores_taken;
+    wait_core(100);
+    cases_run++;
+    if (cores_taken == count_start) begin
+      cases_differ++;
+      fail($sformatf("revision: %s: no core taken in 100 core cycles", label));
+    end else begin
+      note($sformatf("revision: %s: %0d cores taken in 100 core cycles", label, cores_taken - count_start));
+    end
+  endtask
+
+  task automatic test_revision();
+    logic [1:0]  shape_offset [7];
+    logic [2:0]  shape_size [7];
+    logic [11:0] clear_addr [5];
+    logic [2:0]  clear_size [5];
+    logic [11:0] word_addr;
+    logic [31:0] value;
+    int waits;
+
+    // A run against the other revision should list every case that differs
+    error_limit = 100;
+    ready_mode = READY_ALL;
+    gap_percent = 0;
+    hold_offers = 1'b0;
+    shape_offset = '{2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd2, 2'd0};
+    shape_size = '{3'd0, 3'd0, 3'd0, 3'd0, 3'd1, 3'd1, 3'd2};
+
+    // Identifier
+    note("revision: ID");
+    case_begin("ID");
+    op_clear();
+    checked_read(REG_ID, ID_VALUE, "ID");
+    ctrl_write(2'd0, 3'd2, 1'b1);
+    checked_read(REG_ID, ID_VALUE, "ID after a CTRL write");
+    ctrl_read("after the ID read");
+    case_run(1'b0, 1'b0);
+    case_end();
+    note($sformatf("revision: ID %08x, revision byte %02x", op_rdata[0], op_rdata[0][7:0]));
+
+    // Each size and offset alone, from both values of enable
+    note("revision: CTRL written alone in each size and offset");
+    for (int shape = 0; shape < 7; shape++) begin
+      for (int start = 0; start < 2; start++) begin
+        for (int bit_value = 0; bit_value < 2; bit_value++) begin
+          case_begin($sformatf("%s with hwdata[0]=%0d from enable=%0d",
+                               shape_name(shape_offset[shape], shape_size[shape]), bit_value, start));
+          if (enable_model != 1'(start)) begin
+            ctrl_set(1'(start));
+          end
+          op_clear();
+          ctrl_write(shape_offset[shape], shape_size[shape], 1'(bit_value));
+          ctrl_read("in the next cycle");
+          case_run(1'b0, 1'b0);
+          op_clear();
+          ctrl_read("after an idle cycle");
+          case_run(1'b0, 1'b0);
+          case_end();
+        end
+      end
+    end
+
+    // Back to back
+    note("revision: CTRL writes back to back");
+    case_begin("lane-0 writes back to back");
+    ctrl_set(1'b1);
+    op_clear();
+    ctrl_write(2'd0, 3'd0, 1'b0);
+    ctrl_write(2'd0, 3'd1, 1'b1);
+    ctrl_write(2'd0, 3'd2, 1'b0);
+    ctrl_read("in the next cycle");
+    ctrl_read("two cycles after");
+    case_run(1'b0, 1'b0);
+    case_end();
+
+    case_begin("word write then byte write at offset 2");
+    ctrl_set(1'b1);
+    op_clear();
+    ctrl_write(2'd0, 3'd2, 1'b0);
+    ctrl_write(2'd2, 3'd0, 1'b1);
+    ctrl_read("in the next cycle");
+    ctrl_read("two cycles after");
+    case_run(1'b0, 1'b0);
+    case_end();
+
+    case_begin("halfword write at offset 2 then byte write at offset 0");
+    ctrl_set(1'b0);
+    op_clear();
+    ctrl_write(2'd2, 3'd1, 1'b1);
+    ctrl_write(2'd0, 3'd0, 1'b0);
+    ctrl_read("in the next cycle");
+    ctrl_read("two cycles after");
+    case_run(1'b0, 1'b0);
+    case_end();
+
+    case_begin("byte write at offset 1, halfword at offset 2, byte at offset 3");
+    ctrl_set(1'b1);
+    op_clear();
+    ctrl_write(2'd1, 3'd0, 1'b0);
+    ctrl_write(2'd2, 3'd1, 1'b0);
+    ctrl_write(2'd3, 3'd0, 1'b0);
+    ctrl_read("in the next cycle");
+    ctrl_read("two cycles after");
+    case_run(1'b0, 1'b0);
+    case_end();
+
+    case_begin("lane-0 and narrow writes alternating");
+    ctrl_set(1'b0);
+    op_clear();
+    ctrl_write(2'd0, 3'd0, 1'b1);
+    ctrl_write(2'd3, 3'd0, 1'b0);
+    ctrl_write(2'd0, 3'd1, 1'b0);
+    ctrl_write(2'd1, 3'd0, 1'b1);
+    ctrl_read("in the next cycle");
+    ctrl_read("two cycles after");
+    case_run(1'b0, 1'b0);
+    case_end();
+
+    case_begin("writes and reads interleaved");
+    ctrl_set(1'b1);
+    op_clear();
+    ctrl_write_read(2'd2, 3'd0, 1'b0);
+    ctrl_write_read(2'd0, 3'd0, 1'b0);
+    ctrl_write_read(2'd2, 3'd1, 1'b1);
+    ctrl_write_read(2'd0, 3'd2, 1'b1);
+    case_run(1'b0, 1'b0);
+    case_end();
+
+    // Idle cycles between
+    note("revision: CTRL writes with idle cycles between");
+    for (int idle = 0; idle < 3; idle++) begin
+      case_begin({"byte write at offset 0, ", idle_text(idle + 1), ", byte write at offset 1"});
+      ctrl_set(1'b1);
+      op_clear();
+      ctrl_write(2'd0, 3'd0, 1'b0);
+      case_run(1'b0, 1'b0);
+      repeat (idle) @(posedge hclk);
+      op_clear();
+      ctrl_write(2'd1, 3'd0, 1'b1);
+      ctrl_read("in the next cycle");
+      ctrl_read("two cycles after");
+      case_run(1'b0, 1'b0);
+      case_end();
+
+      case_begin({"halfword write at offset 2, ", idle_text(idle + 1), ", byte write at offset 0"});
+      ctrl_set(1'b0);
+      op_clear();
+      ctrl_write(2'd2, 3'd1, 1'b1);
+      case_run(1'b0, 1'b0);
+      repeat (idle) @(posedge hclk);
+      op_clear();
+      ctrl_read("after the idle cycles");
+      ctrl_write_read(2'd0, 3'd0, 1'b1);
+      case_run(1'b0, 1'b0);
+      case_end();
+    end
+
+    // Wait states between
+    note("revision: CTRL writes around core and word register transfers");
+    case_begin("byte write at offset 0, CORES read, byte write at offset 2");
+    ctrl_set(1'b1);
+    op_clear();
+    ctrl_write(2'd0, 3'd0, 1'b0);
+    domain_op(1'b0, REG_CORES, 3'd2);
+    ctrl_write(2'd2, 3'd0, 1'b1);
+    ctrl_read("in the next cycle");
+    ctrl_read("two cycles after");
+    case_run(1'b0, 1'b0);
+    case_end();
+
+    case_begin("byte write at offset 3 held in its address phase by a FRAMES0 read");
+    ctrl_set(1'b1);
+    op_clear();
+    domain_op(1'b0, REG_FRAMES, 3'd2);
+    ctrl_write(2'd3, 3'd0, 1'b0);
+    ctrl_read("in the next cycle");
+    ctrl_read("two cycles after");
+    case_run(1'b0, 1'b0);
+    case_end();
+
+    case_begin("byte write at offset 0 held in its address phase by an EVENTS read");
+    ctrl_set(1'b1);
+    op_clear();
+    domain_op(1'b0, REG_EVENTS, 3'd2);
+    ctrl_write(2'd0, 3'd0, 1'b0);
+    ctrl_read("in the next cycle");
+    ctrl_read("two cycles after");
+    case_run(1'b0, 1'b0);
+    case_end();
+
+    case_begin("halfword write at offset 2, FRAMES1 clear, CTRL read");
+    ctrl_set(1'b1);
+    op_clear();
+    ctrl_write(2'd2, 3'd1, 1'b0);
+    domain_op(1'b1, REG_FRAMES + 12'h4, 3'd2);
+    ctrl_read("after the clear");
+    ctrl_read("two cycles after");
+    case_run(1'b0, 1'b0);
+    case_end();
+
+    case_begin("word write, CORES clear, byte write at offset 1");
+    ctrl_set(1'b1);
+    op_clear();
+    ctrl_write(2'd0, 3'd2, 1'b0);
+    domain_op(1'b1, REG_CORES + 12'h2, 3'd1);
+    ctrl_write(2'd1, 3'd0, 1'b1);
+    ctrl_read("in the next cycle");
+    ctrl_read("two cycles after");
+    case_run(1'b0, 1'b0);
+    case_end();
+
+    // First cycle after hresetn, from enable 0 so that the reset value shows
+    note("revision: CTRL writes in the first hclk cycle after hresetn");
+    for (int shape = 0; shape < 7; shape++) begin
+      case_begin({shape_name(shape_offset[shape], shape_size[shape]),
+                  " with hwdata[0]=0 in the first cycle after hresetn"});
+      ctrl_set(1'b0);
+      op_clear();
+      enable_model = 1'b1;
+      ctrl_write(shape_offset[shape], shape_size[shape], 1'b0);
+      ctrl_read("in the next cycle");
+      ctrl_read("two cycles after");
+      case_run(1'b1, 1'b0);
+      case_end();
+    end
+
+    case_begin("byte writes at offsets 3 and 0 in the first cycles after hresetn");
+    ctrl_set(1'b0);
+    op_clear();
+    enable_model = 1'b1;
+    ctrl_write(2'd3, 3'd0, 1'b0);
+    ctrl_write(2'd0, 3'd0, 1'b0);
+    ctrl_read("in the next cycle");
+    ctrl_read("two cycles after");
+    case_run(1'b1, 1'b0);
+    case_end();
+
+    case_begin("halfword write at offset 0 and byte write at offset 3 in the first cycles after hresetn");
+    ctrl_set(1'b0);
+    op_clear();
+    enable_model = 1'b1;
+    ctrl_write(2'd0, 3'd1, 1'b0);
+    ctrl_write(2'd3, 3'd0, 1'b1);
+    ctrl_read("in the next cycle");
+    ctrl_read("two cycles after");
+    case_run(1'b1, 1'b0);
+    case_end();
+
+    case_begin("byte write at offset 1 in the first cycle after hresetn, idle cycles, word write");
+    ctrl_set(1'b0);
+    op_clear();
+    enable_model = 1'b1;
+    ctrl_write(2'd1, 3'd0, 1'b0);
+    case_run(1'b1, 1'b0);
+    repeat (2) @(posedge hclk);
+    op_clear();
+    ctrl_read("after the idle cycles");
+    ctrl_write_read(2'd0, 3'd2, 1'b0);
+    case_run(1'b0, 1'b0);
+    case_end();
+
+    case_begin("CORES read in the first cycle after hresetn, then byte write at offset 2");
+    ctrl_set(1'b0);
+    op_clear();
+    enable_model = 1'b1;
+    domain_op(1'b0, REG_CORES, 3'd2);
+    ctrl_write(2'd2, 3'd0, 1'b0);
+    ctrl_read("in the next cycle");
+    ctrl_read("two cycles after");
+    case_run(1'b1, 1'b0);
+    case_end();
+
+    case_begin("byte write at offset 0 in the first cycle after hresetn, FRAMES3 clear, halfword at offset 2");
+    ctrl_set(1'b0);
+    op_clear();
+    enable_model = 1'b1;
+    ctrl_write(2'd0, 3'd0, 1'b0);
+    domain_op(1'b1, REG_FRAMES + 12'hD, 3'd0);
+    ctrl_write(2'd2, 3'd1, 1'b1);
+    ctrl_read("in the next cycle");
+    ctrl_read("two cycles after");
+    case_run(1'b1, 1'b0);
+    case_end();
+
+    // Narrow clears, the first in the first cycle after hresetn
+    note("revision: narrow writes clear RC registers");
+    ctrl_set(1'b1);
+    for (int n = 0; n < 8; n++) begin
+      push_random_event(0);
+    end
+    wait_drain("revision");
+    clear_addr = '{REG_EVENTS + 12'h2, REG_FRAMES + 12'h3, REG_FRAMES + 12'h5, REG_FRAMES + 12'h8,
+                   REG_FRAMES + 12'hC};
+    clear_size = '{3'd1, 3'd0, 3'd0, 3'd1, 3'd0};
+    for (int r = 0; r < 6; r++) begin
+      word_addr = (r == 0) ? REG_CORES : {clear_addr[r - 1][11:2], 2'b00};
+      void'(expected_counter(word_addr, value));
+      if (value == 32'h0) begin
+        fail($sformatf("revision: traffic left %s at 0", counter_name(word_addr)));
+      end
+    end
+
+    case_begin("byte write at offset 2 of CORES in the first cycle after hresetn");
+    op_clear();
+    enable_model = 1'b1;
+    domain_op(1'b1, REG_CORES + 12'h2, 3'd0);
+    counter_read(REG_CORES, "in the next cycle");
+    counter_read(REG_EVENTS, "after the CORES clear");
+    ctrl_read("after the CORES clear");
+    case_run(1'b1, 1'b0);
+    case_end();
+
+    for (int r = 0; r < 5; r++) begin
+      word_addr = {clear_addr[r][11:2], 2'b00};
+      case_begin($sformatf("%s of %s", shape_name(clear_addr[r][1:0], clear_size[r]), counter_name(word_addr)));
+      op_clear();
+      domain_op(1'b1, clear_addr[r], clear_size[r]);
+      counter_read(word_addr, "in the next cycle");
+      if (r < 4) begin
+        counter_read({clear_addr[r + 1][11:2], 2'b00}, {"after the ", counter_name(word_addr), " clear"});
+      end
+      case_run(1'b0, 1'b0);
+      case_end();
+    end
+
+    // Traffic, then each reset alone
+    note("revision: narrow CTRL writes during traffic");
+    ready_mode = READY_RANDOM;
+    ready_percent = 90;
+    gap_percent = 10;
+    start_feeding(0);
+    wait_ns(300.0);
+    case_begin("narrow writes with hwdata[0]=0 during traffic");
+    ctrl_set(1'b1);
+    op_clear();
+    ctrl_write_read(2'd1, 3'd0, 1'b0);
+    ctrl_write_read(2'd2, 3'd1, 1'b0);
+    domain_op(1'b0, REG_CORES, 3'd2);
+    ctrl_write_read(2'd3, 3'd0, 1'b0);
+    ctrl_write_read(2'd2, 3'd0, 1'b0);
+    case_run(1'b0, 1'b0);
+    case_end();
+    expect_intake("narrow writes during traffic");
+
+    note("revision: CTRL writes while the core domain is in reset");
+    wait_mid_event();
+    core_reset_assert();
+    repeat (4) @(posedge hclk);
+    expect_status(32'h1, "revision: core reset");
+    case_begin("CTRL writes during a core reset");
+    ctrl_set(1'b1);
+    op_clear();
+    ctrl_write_read(2'd3, 3'd0, 1'b0);
+    ctrl_write_read(2'd0, 3'd0, 1'b0);
+    domain_op(1'b1, REG_CORES + 12'h1, 3'd0);
+    ctrl_write_read(2'd2, 3'd1, 1'b1);
+    ctrl_write_read(2'd0, 3'd1, 1'b1);
+    ctrl_write_read(2'd1, 3'd0, 1'b0);
+    ctrl_write_read(2'd0, 3'd2, 1'b1);
+    case_run(1'b0, 1'b1);
+    case_end();
+    repeat (2) @(posedge hclk);
+    core_reset_release();
+    repeat (6) @(posedge hclk);
+    expect_status(32'h0, "revision: after core reset");
+    case_begin("byte write at offset 2 with hwdata[0]=0 after a core reset");
+    ctrl_set(1'b1);
+    op_clear();
+    ctrl_write(2'd2, 3'd0, 1'b0);
+    ctrl_read("in the next cycle");
+    ctrl_read("two cycles after");
+    case_run(1'b0, 1'b0);
+    case_end();
+    expect_intake("byte write at offset 2 after a core reset");
+
+    note("revision: CTRL writes while the word domain is in reset");
+    @(negedge word_clk);
+    word_reset_assert();
+    repeat (4) @(posedge hclk);
+    expect_status(32'h2, "revision: word reset");
+    case_begin("CTRL writes during a word reset");
+    ctrl_set(1'b1);
+    op_clear();
+    ctrl_write_read(2'd2, 3'd1, 1'b0);
+    domain_op(1'b1, REG_FRAMES + 12'hB, 3'd0);
+    ctrl_read("after the FRAMES2 clear");
+    ctrl_write_read(2'd0, 3'd0, 1'b0);
+    ctrl_write_read(2'd1, 3'd0, 1'b1);
+    ctrl_write_read(2'd0, 3'd1, 1'b1);
+    ctrl_write_read(2'd3, 3'd0, 1'b0);
+    ctrl_write_read(2'd0, 3'd2, 1'b1);
+    case_run(1'b0, 1'b1);
+    case_end();
+    wait_word(4);
+    word_reset_release();
+    case_begin("byte write at offset 3 with hwdata[0]=0 after a word reset");
+    ctrl_set(1'b1);
+    op_clear();
+    ctrl_write(2'd3, 3'd0, 1'b0);
+    ctrl_read("in the next cycle");
+    ctrl_read("two cycles after");
+    case_run(1'b0, 1'b0);
+    case_end();
+    expect_intake("byte write at offset 3 after a word reset");
+
+    note("revision: CTRL writes around hresetn during traffic");
+    case_begin("halfword write at offset 2 with hwdata[0]=0 before hresetn");
+    ctrl_set(1'b1);
+    op_clear();
+    ctrl_write(2'd2, 3'd1, 1'b0);
+    ctrl_read("in the next cycle");
+    case_run(1'b0, 1'b0);
+    case_end();
+    hreset_pulse();
+    case_begin("byte write at offset 1 with hwdata[0]=0 in the first cycle after hresetn during traffic");
+    op_clear();
+    enable_model = 1'b1;
+    ctrl_write(2'd1, 3'd0, 1'b0);
+    ctrl_read("in the next cycle");
+    domain_op(1'b0, REG_CORES, 3'd2);
+    ctrl_read("after a CORES read");
+    case_run(1'b1, 1'b0);
+    case_end();
+    expect_intake("byte write at offset 1 after hresetn");
+
+    // Drain with the intake on whatever the cases left
+    stop_feeding();
+    ready_mode = READY_ALL;
+    reg_write(REG_CTRL, 32'h1, waits);
+    enable_model = 1'b1;
+    wait_drain("revision");
+    check_counters("revision");
+    note($sformatf("revision: %0d cases, %0d differ", cases_run, cases_differ));
+  endtask
+
   // Hold events in the banks and the index, then drain them in test mode.
   // With the output stalled the builder holds events 0 and 1, the prefetch
   // queue the next 24 and the index macro the rest. Finishing event 0 moves
@@ -2777,6 +3368,7 @@
       "limits": test_limits();
       "resets": test_resets();
       "registers": test_registers();
+      "revision": test_revision();
       "testmode": test_testmode();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
