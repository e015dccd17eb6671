--- a/its_regs.sv
+++ b/its_regs.sv
@@ -170,17 +170,23 @@
   for (genvar i = 0; i < COUNT_EVENTS; i++) begin : g_counter
     logic [1:0] increment;
     logic       clear;
+    logic [32:0] sum;
 
     assign increment = {1'b0, pulse_lookup[i]} + {1'b0, pulse_command[i]} + {1'b0, pulse_pending[i]};
     assign clear = write_access & is_count & (reg_addr[4:2] == 3'(i));
+    assign sum = {1'b0, counter[i]} + 33'(increment);
 
+    // Error and drop counters stop at the top of the range, since software
+    // reads them as indicators. The traffic counters wrap.
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         counter[i] <= '0;
       end else if (clear) begin
         counter[i] <= '0;
+      end else if (i >= COUNT_RANGE_DROP && sum[32]) begin
+        counter[i] <= '1;
       end else begin
-        counter[i] <= counter[i] + 32'(increment);
+        counter[i] <= sum[31:0];
       end
     end
   end
