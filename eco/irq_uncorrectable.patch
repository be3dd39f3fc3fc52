Release 1.2 change to the RTL, bench and model, against release 1.1 (56472f9ed3ee7e3ac666f867d04eceaadaf1d2a7).
Written by make eco-patch; make eco-source applies it to a copy of release 1.1.

diff --git a/design.json b/design.json
index c6ef033..656c2d8 100644
--- a/design.json
+++ b/design.json
@@ -64,6 +64,7 @@
       "+test=core_reset",
       "+test=cfg_reset",
       "+test=window",
+      "+test=log_full",
       "+test=random +seed=1",
       "+test=random +seed=2"
     ]
diff --git a/rtl/dse_core_status.sv b/rtl/dse_core_status.sv
index 2eba0cf..7e0c73d 100644
--- a/rtl/dse_core_status.sv
+++ b/rtl/dse_core_status.sv
@@ -43,7 +43,7 @@ module dse_core_status
     logic       drop_counted;
     logic       reread_counted;
     logic       base_uncorrectable;
-    logic       log_pushed;
+    logic       log_push;
     logic [3:0] outcome_count [4];
     logic [3:0] outcome_step [4];
     logic [31:0] codeword_count [4];
@@ -176,6 +176,7 @@ module dse_core_status
 
     // Log an uncorrectable line as the base passes it
     assign base_uncorrectable = (outcome_count[dse_pkg::OUTCOME_UNCORRECTABLE] != 4'd0);
+    assign log_push = base_move & base_uncorrectable;
 
     dse_line_log #(
         .DEPTH (16)
@@ -183,24 +184,26 @@ module dse_core_status
         .clk            (clk),
         .rst_n          (rst_n),
         .scan_en        (scan_en),
-        .push           (base_move & base_uncorrectable),
+        .push           (log_push),
         .push_line      (base_line),
         .pop            (pop_command),
         .clear_overflow (clear_command),
-        .pushed         (log_pushed),
+        .pushed         (),
         .head_line      (log_head),
         .count          (log_count),
         .overflow       (log_overflow)
     );
 
     // Set interrupt status on events, clear it on a write of ones, events first
+    // Every uncorrectable line sets bit 1, logged or not, so a full log still
+    // raises the interrupt.
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             irq_status <= 3'b100;
         end
         else begin
             irq_status <= (irq_status & ~({3{irq_clear_command}} & irq_clear_mask))
-                        | {1'b0, log_pushed, copy_done};
+                        | {1'b0, log_push, copy_done};
         end
     end
 
diff --git a/tb/dse_tb.sv b/tb/dse_tb.sv
index 3837335..5402dd9 100644
--- a/tb/dse_tb.sv
+++ b/tb/dse_tb.sv
@@ -311,6 +311,20 @@ module dse_tb;
     bit edge_snooped = 0;
     longint edge_reread = -1;
 
+    // IRQ_STATUS clear placed next to the edge on which BASE_LINE passes a chosen line
+    localparam int CLEAR_OFF = 0;
+    localparam int CLEAR_HOLD = 1;
+    localparam int CLEAR_WATCH = 2;
+    localparam int CLEAR_RELEASE = 3;
+    localparam int CLEAR_DONE = 4;
+    int clear_state = CLEAR_OFF;
+    logic [31:0] clear_line = '0;
+    int clear_lag = 1;
+    int clear_offset = 0;
+    bit clear_held = 0;
+    longint clear_edge = -1;
+    longint clear_release = -1;
+
     // Beats returned ahead of their reads
     bit early_on = 0;
     bit early_driven = 0;
@@ -494,9 +508,13 @@ module dse_tb;
     task automatic advance_base();
         read_record record;
         int poisoned;
+        bit overflowed;
+        bit previous_overflowed;
         poisoned = 0;
+        previous_overflowed = 0;
         while (base < next_new && line_done.exists(base)) begin
             record = reads[line_last_read[base]];
+            overflowed = 0;
             expect_lines++;
             for (int b = 0; b < 2; b++) begin
                 for (int k = 0; k < 4; k++) begin
@@ -505,14 +523,19 @@ module dse_tb;
             end
             if (record.poison) begin
                 poisoned++;
+                expect_irq_uncorrectable = 1;
                 if (expect_log.size() < 16) begin
                     expect_log.push_back(base);
-                    expect_irq_uncorrectable = 1;
                 end else begin
                     expect_overflow = 1;
+                    overflowed = 1;
                     cover_case("log overflow");
+                    if (previous_overflowed) begin
+                        cover_case("overflowed uncorrectable lines in consecutive core cycles");
+                    end
                 end
             end
+            previous_overflowed = overflowed;
             base = base + 1;
         end
         if (poisoned >= 2) begin
@@ -620,6 +643,11 @@ module dse_tb;
             place_edge_reread(waiting);
         end
 
+        // Time a held write against a clear of IRQ_STATUS
+        if (clear_state != CLEAR_OFF) begin
+            place_irq_clear(waiting);
+        end
+
         // Hold each new read and return one beat before its transfer
         if (early_on && waiting && cmd_write === 1'b0 && !line_reads.exists(cmd_addr) && !early_seen.exists(cmd_addr)) begin
             hold_early_read();
@@ -675,6 +703,39 @@ module dse_tb;
         endcase
     endtask
 
+    // Hold the chosen line's write, then transfer it so that BASE_LINE passes the line next to the clear
+    // A clear of IRQ_STATUS acts on the second clk edge after the cfg_clk edge that takes the write. That edge is the one after the first clk edge that sees cfg_awready high, so the clear acts three edges after it. BASE_LINE passes a line on the edge after the line's write command transfer.
+    task automatic place_irq_clear(input bit waiting);
+        bit held;
+        held = waiting && cmd_write === 1'b1 && cmd_addr == clear_line;
+
+        // Take other commands a cycle after their offer, and keep the line's write waiting
+        if (clear_state == CLEAR_HOLD || clear_state == CLEAR_WATCH) begin
+            next_cmd_ready = waiting && !held;
+            if (held) begin
+                clear_held = 1;
+            end
+        end
+
+        // Work out the clear's edge and the transfer edge that puts the line's event next to it
+        if (clear_state == CLEAR_WATCH && cfg_awvalid === 1'b1 && cfg_awready === 1'b1 && cfg_awaddr == IRQ_STATUS) begin
+            clear_edge = cycle + 3;
+            clear_release = clear_edge - clear_offset - clear_lag;
+            clear_state = CLEAR_RELEASE;
+            if (!held || clear_release <= cycle) begin
+                fail($sformatf("cannot place the write of line %0h for a clear on edge %0d", clear_line, clear_edge));
+            end
+        end
+
+        // Release the write for the chosen edge
+        if (clear_state == CLEAR_RELEASE) begin
+            next_cmd_ready = held && cycle + 1 >= clear_release;
+            if (next_cmd_ready) begin
+                clear_state = CLEAR_DONE;
+            end
+        end
+    endtask
+
     // Drive a beat of an offered read that is not yet transferred
     task automatic hold_early_read();
         line_t line;
@@ -2461,6 +2522,163 @@ module dse_tb;
         pop_log();
     endtask
 
+    // Check UNCORRECTABLE, cfg_irq and the full log after a line found it full
+    // Only UNCORRECTABLE is enabled, and the engine is idle.
+    task automatic overflow_expect(input bit set, input logic [31:0] head, input string when);
+        logic [31:0] value;
+        string state;
+        state = "clear";
+        if (set) begin
+            state = "set";
+        end
+        reg_read(IRQ_STATUS, value);
+        if (value[1] !== set) begin
+            fail($sformatf("IRQ_STATUS reads %0h %s, expected UNCORRECTABLE %s", value, when, state));
+        end
+        wait_cycles(4);
+        if (cfg_irq !== set) begin
+            fail($sformatf("cfg_irq is %b %s with UNCORRECTABLE enabled alone", cfg_irq, when));
+        end
+        reg_expect(LOG_COUNT, 16, {"LOG_COUNT ", when});
+        reg_expect(LOG_HEAD, head, {"LOG_HEAD ", when});
+        reg_read(STATUS, value);
+        if (value[LOG_OVERFLOW_BIT] !== 1'b1) begin
+            fail($sformatf("STATUS reads %0h %s, expected LOG_OVERFLOW set", value, when));
+        end
+    endtask
+
+    // Clear UNCORRECTABLE next to the edge on which BASE_LINE passes an uncorrectable line that finds the log full
+    // The copy holds six lines with line 3 uncorrectable and late, and with pair set line 4 too. The clear lands offset edges after the event of the last of them.
+    task automatic placed_clear(input logic [31:0] first, input bit pair, input int offset, input logic [31:0] head);
+        logic [31:0] line;
+        logic [31:0] target;
+        longint deadline;
+        bit others_done;
+        bit set;
+        string placement;
+        string when;
+        string name;
+        line = first + 3;
+        target = pair ? line + 1 : line;
+        case (offset)
+            -1: placement = "one edge before";
+            0: placement = "on the edge on which";
+            default: placement = "one edge after";
+        endcase
+        when = $sformatf("after a clear %s BASE_LINE passed overflowed line %0h", placement, target);
+        name = {"IRQ_STATUS clear ", placement, " BASE_LINE passes an overflowed line"};
+        if (pair) begin
+            when = {when, ", the second in consecutive cycles"};
+            name = {name, " in consecutive cycles"};
+        end
+        $display("[%0d] IRQ_STATUS clear %s BASE_LINE passes line %0h", cycle, placement, target);
+        maker.force_bad[line] = 1;
+        if (pair) begin
+            maker.force_bad[line + 1] = 1;
+        end
+        slow_latency[line] = 80;
+        clear_line = line;
+        clear_lag = pair ? 2 : 1;
+        clear_offset = offset;
+        clear_held = 0;
+        clear_state = CLEAR_HOLD;
+        copy_begin(first, first + 6, 13, 0);
+
+        // Wait for the line's write with every other line written
+        deadline = cycle + 3000;
+        forever begin
+            others_done = 1;
+            for (logic [31:0] address = first; address < first + 6; address++) begin
+                if (address != line && !line_done.exists(address)) begin
+                    others_done = 0;
+                end
+            end
+            if (clear_held && others_done && window_base == line) begin
+                break;
+            end
+            if (cycle > deadline) begin
+                fail($sformatf("the write of line %0h never waited at BASE_LINE", line));
+                break;
+            end
+            @(posedge clk);
+        end
+
+        // Clear and let the engine finish
+        clear_state = CLEAR_WATCH;
+        reg_write(IRQ_STATUS, 32'h2);
+        wait_idle(2000);
+        if (clear_state != CLEAR_DONE || !base_arrival.exists(target + 1)) begin
+            fail($sformatf("the write of line %0h was never released for the clear", line));
+        end else if (base_arrival[target + 1] + offset != clear_edge) begin
+            fail($sformatf("BASE_LINE passed line %0h on edge %0d with the clear on edge %0d, expected %0d edges apart", target, base_arrival[target + 1], clear_edge, offset));
+        end else begin
+            cover_case(name);
+        end
+        clear_state = CLEAR_OFF;
+
+        // Expect each event to win over a clear on its own edge
+        set = (offset <= 0);
+        expect_irq_uncorrectable = set;
+        overflow_expect(set, head, when);
+        copy_check(0, 1);
+    endtask
+
+    // Set UNCORRECTABLE for lines that find the log full, with clears on and next to their edges
+    task automatic test_log_full();
+        logic [31:0] first;
+        logic [31:0] head;
+        power_up();
+        maker.mix = '{20, 80, 0, 0, 0, 0, 0};
+        returns_scattered(3, 8);
+        reg_write(IRQ_ENABLE, 32'h2);
+
+        // Fill the log
+        first = 32'h0700_0000;
+        head = first + 2;
+        for (int i = 0; i < 16; i++) begin
+            maker.force_bad[head + i] = 1;
+        end
+        copy_begin(first, first + 20, 5, 1);
+        wait_idle(5000);
+        copy_check(0, 1);
+        reg_expect(LOG_COUNT, 16, "LOG_COUNT with sixteen lines logged");
+        status_expect(idle_status(), "with sixteen lines logged");
+
+        // Clear IRQ_STATUS, then copy one more uncorrectable line
+        reg_write(IRQ_STATUS, 32'h7);
+        expect_irq_uncorrectable = 0;
+        expect_irq_core_reset = 0;
+        reg_expect(IRQ_STATUS, 0, "IRQ_STATUS after a write of ones");
+        wait_cycles(4);
+        if (cfg_irq !== 1'b0) begin
+            fail("cfg_irq high after UNCORRECTABLE was cleared");
+        end
+        first = 32'h0710_0000;
+        maker.force_bad[first + 3] = 1;
+        copy_begin(first, first + 8, 9, 0);
+        wait_idle(5000);
+        overflow_expect(1, head, $sformatf("after line %0h found the log full", first + 3));
+        copy_check(0, 1);
+
+        // Place the clear on the overflowed line's edge and one edge either side
+        placed_clear(32'h0720_0000, 0, 0, head);
+        placed_clear(32'h0730_0000, 0, 1, head);
+        placed_clear(32'h0740_0000, 0, -1, head);
+
+        // Pass two overflowed lines in consecutive cycles, with the clear on the second's edge
+        placed_clear(32'h0750_0000, 1, 0, head);
+
+        pop_log();
+        clear_all();
+        status_expect(idle_status(), "after CLEAR_COUNTERS");
+        require_case("log overflow");
+        require_case("overflowed uncorrectable lines in consecutive core cycles");
+        require_case("IRQ_STATUS clear on the edge on which BASE_LINE passes an overflowed line");
+        require_case("IRQ_STATUS clear one edge after BASE_LINE passes an overflowed line");
+        require_case("IRQ_STATUS clear one edge before BASE_LINE passes an overflowed line");
+        require_case("IRQ_STATUS clear on the edge on which BASE_LINE passes an overflowed line in consecutive cycles");
+    endtask
+
     // Reset the core alone in mid-traffic
     task automatic test_core_reset();
         logic [31:0] value;
@@ -3263,6 +3481,7 @@ module dse_tb;
             "stalls": test_stalls();
             "snoop": test_snoop();
             "phases": test_phases();
+            "log_full": test_log_full();
             "core_reset": test_core_reset();
             "cfg_reset": test_cfg_reset();
             "window": test_window();
