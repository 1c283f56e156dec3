--- a/rtl/mbist.sv
+++ b/rtl/mbist.sv
@@ -34,12 +34,14 @@
 
   state_t     state;
   logic [1:0] wait_count;
+  logic       rerun;
 
   // a_bist_en moves only after two idle cycles and is held two more before any access
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= OFF;
       wait_count <= '0;
+      rerun <= 1'b0;
       abort <= 1'b0;
       bist_mode <= '0;
       bist_start <= 1'b0;
@@ -81,6 +83,10 @@
           state <= RUN;
         end
         RUN: begin
+          // an exit during the test asks for a further test if MBIST is held at its end
+          if (!request) begin
+            rerun <= 1'b1;
+          end
           if (&bist_done) begin
             result <= {1'b1, |bist_fail, bist_fail};
             st_bist_done <= 1'b1;
@@ -90,9 +96,12 @@
         end
         HOLD: begin
           wait_count <= '0;
+          rerun <= 1'b0;
           if (!request) begin
             bist_mode <= '0;
             state <= LEAVE;
+          end else if (rerun) begin
+            state <= ENTER;
           end
         end
         LEAVE: begin
