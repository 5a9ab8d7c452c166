--- a/tb/kauri_tb.sv
+++ b/tb/kauri_tb.sv
@@ -22,6 +22,7 @@
     localparam logic [31:0] PIXEL_RESET    = 32'h2;
     localparam logic [31:0] MONITOR_ENABLE = 32'h4;
     localparam logic [31:0] MONITOR_SUPPLY = 32'h8;
+    localparam logic [31:0] MONITOR_SINGLE = 32'h20;
 
     localparam logic [31:0] IRQ_FRAME_DONE      = 32'h1;
     localparam logic [31:0] IRQ_FRAME_DISCARDED = 32'h2;
@@ -836,8 +837,9 @@
         expect_reg(SCORE_MIN, 32'h0000_4000, 32'h0000_FFFF, what);
     endtask
 
+    // Parts with single monitor conversions read version 0x02
     task automatic check_id(input logic [31:0] id, input string what);
-        if (id[31:16] != 16'h4B54 || id[7:0] != 8'h01 || !(id[15:8] inside {8'd12, 8'd16, 8'd18, 8'd24}))
+        if (id[31:16] != 16'h4B54 || id[7:0] != 8'h02 || !(id[15:8] inside {8'd12, 8'd16, 8'd18, 8'd24}))
             fail($sformatf("%s: ID reads %08h", what, id));
     endtask
 
@@ -1591,6 +1593,420 @@
         expect_irq(1'b0, "no conversion while off");
     endtask
 
+    // Single conversions
+
+    // Edges are numbered from the release of rst_n, as for
+    // edges_since_release, and also across the holds of clk below: edge
+    // base_edge came at base_time, and the clock has run freely since
+    int  base_edge = 0;
+    real base_time = 0.0;
+    int  irq_rise_edges [$];
+
+    function automatic real edge_at(input int edge_number);
+        return base_time + (edge_number - base_edge) * clk_period;
+    endfunction
+
+    function automatic int nearest_edge(input real moment);
+        return base_edge + $rtoi($floor((moment - base_time) / clk_period + 0.5));
+    endfunction
+
+    function automatic int current_edge();
+        return base_edge + $rtoi($floor(($realtime - base_time) / clk_period + 0.001));
+    endfunction
+
+    task automatic wait_edge(input int edge_number);
+        if (edge_at(edge_number) + 1.0 > $realtime)
+            #(edge_at(edge_number) + 1.0 - $realtime);
+    endtask
+
+    always @(posedge irq)
+        irq_rise_edges.push_back(nearest_edge($realtime));
+
+    localparam real FORTIETH_EDGE = SPI_HALF + 39.0 * 2.0 * SPI_HALF;
+    localparam int  HOLD_EDGES = 16;
+    localparam int  CLEAR_AFTER = 32;
+    localparam int  MIDWAY = 48;
+
+    // Time from the 40th SCLK edge of a write to the clk edge it lands on,
+    // measured by find_write_lead
+    real write_lead = 0.0;
+    int  conversions = 0;
+
+    // Writes a register so that its 40th SCLK edge comes lead_ns before clk
+    // edge target_edge. A conversion takes 107 edges and a write 2 us, so two
+    // writes within one conversion need clk held. When the transfer cannot
+    // start early enough, the low phase 16 edges ahead of the target is
+    // stretched by the shortfall while the transfer shifts. The edges after
+    // it keep the period, and the write lands as it would with clk running
+    // freely. clk_half is changed a quarter period away from the clk edges.
+    task automatic write_at_edge(input logic [6:0] address, input logic [31:0] value, input int target_edge,
+                                 input real lead_ns);
+        real start;
+        real hold;
+        real half;
+        if (target_edge - current_edge() <= HOLD_EDGES) begin
+            fail($sformatf("write aimed at edge %0d asked for on edge %0d", target_edge, current_edge()));
+            return;
+        end
+        start = edge_at(target_edge) - lead_ns - FORTIETH_EDGE;
+        if (start >= $realtime) begin
+            #(start - $realtime);
+            reg_write(address, value);
+        end else begin
+            hold = $realtime - start;
+            fork
+                reg_write(address, value);
+                begin
+                    #(edge_at(target_edge - HOLD_EDGES) + clk_period / 4.0 - $realtime);
+                    base_time = edge_at(target_edge - HOLD_EDGES + 1) + hold;
+                    base_edge = target_edge - HOLD_EDGES + 1;
+                    half = clk_half;
+                    clk_half = half + hold;
+                    #(clk_period / 2.0);
+                    clk_half = half;
+                end
+            join
+        end
+    endtask
+
+    // First edge 8n + phase that a write started now reaches without a hold
+    function automatic int reachable_edge(input int phase);
+        int edge_number;
+        edge_number = current_edge() + HOLD_EDGES + 1;
+        while (edge_number % 8 != phase || edge_at(edge_number) - write_lead - FORTIETH_EDGE < $realtime)
+            edge_number = edge_number + 1;
+        return edge_number;
+    endfunction
+
+    // The controller looks at monitor_enable on edges 8n + 2, as it stood
+    // before the edge. A write that lands on 8n + 1 starts a conversion on
+    // the next edge, and the conversion ends 107 edges later, on 8n + 5.
+    task automatic start_conversions(input logic [31:0] value, output int end_edge);
+        int landing;
+        landing = reachable_edge(1);
+        write_at_edge(CONTROL, value, landing, write_lead);
+        end_edge = landing + 108;
+    endtask
+
+    task automatic clear_after(input int end_edge, input string what);
+        write_at_edge(IRQ_STATUS, IRQ_MONITOR_DONE, end_edge + CLEAR_AFTER, write_lead);
+        wait_edge(end_edge + CLEAR_AFTER + 2);
+        if (irq !== 1'b0)
+            fail($sformatf("%s: irq is %b after monitor_done was cleared on edge %0d", what, irq,
+                           end_edge + CLEAR_AFTER));
+    endtask
+
+    task automatic expect_monitor(input logic supply, input string what);
+        expect_reg(MONITOR, {8'd0, conversions[7:0], 1'b1, 2'b00, supply, supply ? 12'hA5C : 12'h5A3},
+                   32'hFFFF_FFFF, what);
+    endtask
+
+    // MONITOR holds still for two conversion times
+    task automatic expect_stopped(input logic supply, input string what);
+        int quiet_until;
+        expect_monitor(supply, what);
+        quiet_until = current_edge() + 2 * MONITOR_CYCLES;
+        wait_edge(quiet_until);
+        expect_monitor(supply, {what, ", two conversion times later"});
+    endtask
+
+    task automatic expect_rises(input int mark, input int expected [$], input string what);
+        string got;
+        string wanted;
+        got = "";
+        wanted = "";
+        for (int k = mark; k < irq_rise_edges.size(); k++)
+            got = {got, $sformatf(" %0d", irq_rise_edges[k])};
+        foreach (expected[k])
+            wanted = {wanted, $sformatf(" %0d", expected[k])};
+        if (got != wanted)
+            fail($sformatf("%s: irq rose on edges%s, expected%s", what, got == "" ? " none" : got,
+                           wanted == "" ? " none" : wanted));
+    endtask
+
+    // Clearing writes swept in 1 ns steps across the end of continuous
+    // conversions, from 60 ns ahead of it to none, as in the monitor run:
+    // before the end (b) irq dips, on its edge (S) monitor_done stays set,
+    // after it (a) irq falls. The leads of the S steps span one clk period,
+    // and the middle one is taken for every write that must land on an edge.
+    task automatic find_write_lead();
+        int first_end;
+        int end_edge;
+        int window_count;
+        real window_sum;
+        real window_first;
+        real window_last;
+        real write_start;
+        string outcome;
+        string sorted;
+        int before_count;
+        int after_count;
+        reg_write(CONTROL, MONITOR_ENABLE);
+        first_end = -1;
+        for (int wait_step = 0; wait_step < 1000 && first_end < 0; wait_step++) begin
+            #(2.0);
+            if (irq_rise_edges.size() != 0 && irq === 1'b1)
+                first_end = irq_rise_edges[irq_rise_edges.size() - 1] - 1;
+        end
+        if (first_end < 0) begin
+            fail("continuous conversions: irq did not rise within 2 us");
+            return;
+        end
+        if (first_end % 8 != 5)
+            fail($sformatf("continuous conversions: the first ended on edge %0d", first_end));
+
+        end_edge = first_end;
+        outcome = "";
+        window_count = 0;
+        window_sum = 0.0;
+        window_first = 0.0;
+        window_last = 0.0;
+        for (int lead = 60; lead >= 0; lead--) begin
+            while (end_edge - current_edge() <= HOLD_EDGES || edge_at(end_edge) - lead - FORTIETH_EDGE < $realtime)
+                end_edge = end_edge + MONITOR_CYCLES;
+            write_start = $realtime;
+            write_at_edge(IRQ_STATUS, IRQ_MONITOR_DONE, end_edge, lead);
+            wait_edge(end_edge + 4);
+            if (irq === 1'b1 && irq_fall_time < write_start) begin
+                outcome = {outcome, "S"};
+                if (window_count == 0)
+                    window_first = lead;
+                window_last = lead;
+                window_sum = window_sum + lead;
+                window_count = window_count + 1;
+            end else if (irq === 1'b1)
+                outcome = {outcome, "b"};
+            else if (irq === 1'b0)
+                outcome = {outcome, "a"};
+            else
+                outcome = {outcome, "?"};
+        end
+        $display("clearing write swept from 60 to 0 ns ahead of the end of a conversion: %s", outcome);
+
+        before_count = 0;
+        after_count = 0;
+        for (int k = 0; k < outcome.len(); k++) begin
+            before_count = before_count + (outcome[k] == "b");
+            after_count = after_count + (outcome[k] == "a");
+        end
+        sorted = "";
+        for (int k = 0; k < outcome.len(); k++)
+            sorted = {sorted, k < before_count ? "b" : k < before_count + window_count ? "S" : "a"};
+        if (outcome != sorted || before_count == 0 || after_count == 0 || window_count == 0)
+            fail("no clear landing window for writes at the end of a conversion");
+        else begin
+            write_lead = window_sum / window_count;
+            if (window_count < clk_period - 1.0 || window_count > clk_period + 1.0)
+                fail($sformatf("writes land on one edge for %0d ns of lead, the clk period is %0.3f ns",
+                               window_count, clk_period));
+            $display("writes land on the end edge with their 40th SCLK edge %0.0f to %0.0f ns ahead, lead %0.1f ns",
+                     window_last, window_first, write_lead);
+        end
+
+        // Stopped between an end and the next start
+        while (end_edge + 2 - current_edge() <= HOLD_EDGES
+               || edge_at(end_edge + 2) - write_lead - FORTIETH_EDGE < $realtime)
+            end_edge = end_edge + MONITOR_CYCLES;
+        write_at_edge(CONTROL, 32'd0, end_edge + 2, write_lead);
+        conversions = (end_edge - first_end) / MONITOR_CYCLES + 1;
+        expect_stopped(1'b0, "continuous conversions stopped");
+    endtask
+
+    // An IRQ_STATUS clear aimed at the end of a single conversion, or at the
+    // edge before or after it, with monitor_done set from before
+    task automatic clear_near_end(input int shift, output string outcome);
+        int end_edge;
+        real write_start;
+        start_conversions(MONITOR_SINGLE | MONITOR_ENABLE, end_edge);
+        write_start = $realtime;
+        write_at_edge(IRQ_STATUS, IRQ_MONITOR_DONE, end_edge + shift, write_lead);
+        wait_edge(end_edge + 4);
+        conversions = conversions + 1;
+        if (irq === 1'b1 && irq_fall_time < write_start)
+            outcome = "S";
+        else if (irq === 1'b1)
+            outcome = "b";
+        else if (irq === 1'b0)
+            outcome = "a";
+        else
+            outcome = "?";
+    endtask
+
+    // A write of monitor_single and monitor_enable aimed at the edge on which
+    // a single conversion ends and clears monitor_enable, or at the edge
+    // before or after it. Before it the write changes nothing, and the
+    // conversion is the only one. On the edge the write wins, as it does
+    // after it, and one more conversion ends 112 edges later.
+    task automatic write_near_end(input int shift, input string what, output int rises);
+        int end_edge;
+        int mark;
+        int expected [$];
+        mark = irq_rise_edges.size();
+        start_conversions(MONITOR_SINGLE | MONITOR_ENABLE, end_edge);
+        write_at_edge(CONTROL, MONITOR_SINGLE | MONITOR_ENABLE, end_edge + shift, write_lead);
+        expected.push_back(end_edge + 1);
+        clear_after(end_edge, what);
+        conversions = conversions + 1;
+        if (shift >= 0) begin
+            end_edge = end_edge + MONITOR_CYCLES;
+            expected.push_back(end_edge + 1);
+            clear_after(end_edge, what);
+            conversions = conversions + 1;
+        end
+        expect_reg(CONTROL, MONITOR_SINGLE, 32'h2F, {what, ", CONTROL afterwards"});
+        expect_stopped(1'b0, what);
+        rises = irq_rise_edges.size() - mark;
+        expect_rises(mark, expected, what);
+    endtask
+
+    // One single conversion for one enabling write
+    task automatic single_conversion(input logic supply, input string what);
+        logic [31:0] mode;
+        int end_edge;
+        int mark;
+        mode = supply ? MONITOR_SINGLE | MONITOR_SUPPLY : MONITOR_SINGLE;
+        mark = irq_rise_edges.size();
+        start_conversions(mode | MONITOR_ENABLE, end_edge);
+        clear_after(end_edge, what);
+        conversions = conversions + 1;
+        expect_reg(CONTROL, mode, 32'h2F, {what, ", CONTROL after the conversion"});
+        expect_stopped(supply, what);
+        expect_rises(mark, '{end_edge + 1}, what);
+    endtask
+
+    // Conversions started with first_value, of which earlier ones end and are
+    // cleared before CONTROL is written with second_value 48 edges ahead of
+    // the end of the next, which must be the last
+    task automatic last_conversion(input logic [31:0] first_value, input int earlier,
+                                   input logic [31:0] second_value, input logic [31:0] control_after,
+                                   input string what);
+        int end_edge;
+        int mark;
+        int expected [$];
+        mark = irq_rise_edges.size();
+        start_conversions(first_value, end_edge);
+        for (int k = 0; k < earlier; k++) begin
+            expected.push_back(end_edge + 1);
+            clear_after(end_edge, what);
+            end_edge = end_edge + MONITOR_CYCLES;
+        end
+        write_at_edge(CONTROL, second_value, end_edge - MIDWAY, write_lead);
+        expected.push_back(end_edge + 1);
+        clear_after(end_edge, what);
+        conversions = conversions + earlier + 1;
+        expect_reg(CONTROL, control_after, 32'h2F, {what, ", CONTROL after the last conversion"});
+        expect_stopped(1'b0, what);
+        expect_rises(mark, expected, what);
+    endtask
+
+    // Conversions started with first_value, and with CONTROL written with
+    // second_value 48 edges ahead of the first end unless it is 0. Three ends
+    // are cleared and must come 112 edges apart; then CONTROL is read, and
+    // the conversions are stopped two edges after an end, before the next
+    // start.
+    task automatic continuous_run(input logic [31:0] first_value, input logic [31:0] second_value,
+                                  input string what);
+        int first_end;
+        int end_edge;
+        int mark;
+        int expected [$];
+        mark = irq_rise_edges.size();
+        start_conversions(first_value, first_end);
+        if (second_value != 32'd0)
+            write_at_edge(CONTROL, second_value, first_end - MIDWAY, write_lead);
+        end_edge = first_end;
+        for (int k = 0; k < 3; k++) begin
+            expected.push_back(end_edge + 1);
+            clear_after(end_edge, what);
+            end_edge = end_edge + MONITOR_CYCLES;
+        end
+        expected.push_back(end_edge + 1);
+        expect_reg(CONTROL, MONITOR_ENABLE, 32'h2F, {what, ", CONTROL while conversions run"});
+
+        while (end_edge + 2 - current_edge() <= HOLD_EDGES
+               || edge_at(end_edge + 2) - write_lead - FORTIETH_EDGE < $realtime)
+            end_edge = end_edge + MONITOR_CYCLES;
+        write_at_edge(CONTROL, 32'd0, end_edge + 2, write_lead);
+        conversions = conversions + (end_edge - first_end) / MONITOR_CYCLES + 1;
+        reg_write(IRQ_STATUS, IRQ_MONITOR_DONE);
+        expect_irq(1'b0, {what, ", monitor_done cleared after the stop"});
+        expect_stopped(1'b0, what);
+        expect_rises(mark, expected, what);
+    endtask
+
+    task automatic run_monitor_single();
+        logic [31:0] value;
+        string outcome;
+        string step_outcome;
+        int rises [3];
+        bring_up();
+        base_edge = 0;
+        base_time = release_edge;
+        reg_read(ID, value);
+        check_id(value, "ID after reset");
+        expect_reg(CONTROL, 32'd0, 32'hFFFF_FFFF, "reset value");
+        reg_write(IRQ_ENABLE, IRQ_MONITOR_DONE);
+
+        // monitor_single alone starts nothing
+        reg_write(CONTROL, MONITOR_SINGLE);
+        expect_reg(CONTROL, MONITOR_SINGLE, 32'hFFFF_FFFF, "monitor_single written alone");
+        #(2 * MONITOR_CYCLES * clk_period);
+        expect_reg(MONITOR, 32'd0, 32'hFFFF_FFFF, "monitor_single written alone");
+        expect_irq(1'b0, "monitor_single written alone");
+        reg_write(CONTROL, 32'd0);
+
+        // Landing edge of a write, from continuous conversions
+        find_write_lead();
+
+        // The W1C rule at the end of a single conversion, for writes placed
+        // as the CONTROL writes below are, with clk held
+        outcome = "";
+        for (int shift = -1; shift <= 1; shift++) begin
+            clear_near_end(shift, step_outcome);
+            outcome = {outcome, step_outcome};
+        end
+        $display("clears aimed at the edge before, on and after the end of a single conversion: %s", outcome);
+        if (outcome != "bSa")
+            fail("a clear on the end edge of a single conversion does not land as the calibration gives");
+        expect_stopped(1'b0, "after the clears at the end of single conversions");
+
+        // A CONTROL write on the edge of the clear
+        write_near_end(-1, "monitor_enable written on the edge before the clear", rises[0]);
+        write_near_end(0, "monitor_enable written on the edge of the clear", rises[1]);
+        write_near_end(1, "monitor_enable written on the edge after the clear", rises[2]);
+        $display("monitor_enable written on the edge before, on and after the clear: irq rose %0d, %0d and %0d times",
+                 rises[0], rises[1], rises[2]);
+
+        // One conversion and one irq for each enabling write
+        single_conversion(1'b0, "single temperature conversion");
+        single_conversion(1'b1, "single supply conversion");
+        single_conversion(1'b0, "single temperature conversion after a supply one");
+
+        // Writes during a single conversion; the soft resets reach neither
+        // CONTROL nor the monitor
+        last_conversion(MONITOR_SINGLE | MONITOR_ENABLE, 0,
+                        MONITOR_SINGLE | MONITOR_ENABLE | MATCHER_RESET | PIXEL_RESET,
+                        MONITOR_SINGLE | MATCHER_RESET | PIXEL_RESET,
+                        "monitor_enable written again during a single conversion");
+        reg_write(CONTROL, MONITOR_SINGLE);
+        last_conversion(MONITOR_SINGLE | MONITOR_ENABLE, 0, MONITOR_SINGLE, MONITOR_SINGLE,
+                        "monitor_enable cleared during a single conversion");
+
+        // Mode changes during a conversion
+        last_conversion(MONITOR_ENABLE, 1, MONITOR_SINGLE | MONITOR_ENABLE, MONITOR_SINGLE,
+                        "monitor_single set during continuous conversions");
+        continuous_run(MONITOR_SINGLE | MONITOR_ENABLE, MONITOR_ENABLE,
+                       "monitor_single cleared during a single conversion");
+
+        // Continuous conversions after single ones
+        continuous_run(MONITOR_ENABLE, 32'd0, "continuous conversions after single ones");
+
+        // rst_n clears monitor_single
+        reg_write(CONTROL, MONITOR_SINGLE);
+        bring_up();
+        expect_reg(CONTROL, 32'd0, 32'hFFFF_FFFF, "after rst_n");
+    endtask
+
     // Run selection
 
     function automatic real run_budget_us(input string name);
@@ -1601,6 +2017,7 @@
             "collisions": return 4000.0;
             "spi": return 3000.0;
             "monitor": return 1000.0;
+            "monitor_single": return 2000.0;
             default: return 100.0;
         endcase
     endfunction
@@ -1614,6 +2031,7 @@
             "collisions": run_collisions();
             "spi": run_spi();
             "monitor": run_monitor();
+            "monitor_single": run_monitor_single();
             default: fail($sformatf("no test named %s", name));
         endcase
     endtask
--- a/tb/reset_xcheck_tb.sv
+++ b/tb/reset_xcheck_tb.sv
@@ -186,8 +186,9 @@
         register_read(STATUS, status_value);
         repeat (50) @(posedge clk);
 
-        if (id_value[31:16] !== 16'h4B54 || id_value[7:0] !== 8'h01)
-            $error("ID read 0x%08h, expected 0x4B54_LL01", id_value);
+        // Parts with single monitor conversions read version 0x02
+        if (id_value[31:16] !== 16'h4B54 || id_value[7:0] !== 8'h02)
+            $error("ID read 0x%08h, expected 0x4B54_LL02", id_value);
         if (status_value !== 32'd0)
             $error("STATUS read 0x%08h, expected 0 with the chip idle", status_value);
         if (res_clk_edges < IDLE_CYCLES / 2)
@@ -195,7 +196,7 @@
 
         $display("ID 0x%08h, STATUS 0x%08h, %0d res_clk edges, %0d unknown output samples, %0d idle value errors",
                  id_value, status_value, res_clk_edges, unknown_count, value_count);
-        if (unknown_count == 0 && value_count == 0 && id_value[31:16] === 16'h4B54 && id_value[7:0] === 8'h01
+        if (unknown_count == 0 && value_count == 0 && id_value[31:16] === 16'h4B54 && id_value[7:0] === 8'h02
                 && status_value === 32'd0 && res_clk_edges >= IDLE_CYCLES / 2)
             $display("XCHECK PASS");
         else
