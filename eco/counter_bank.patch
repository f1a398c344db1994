# ----------------------------------------------------------------------------
# counter_bank.patch  Mismatch decrement gated by a per-bank LFSR
# ----------------------------------------------------------------------------
--- a/rtl/counter_bank.sv
+++ b/rtl/counter_bank.sv
@@ -354,6 +354,26 @@
     .out (decrement_enable)
   );
 
+  // Decrement gate
+  // The generator advances on every applied mismatch of a nonzero count,
+  // allowed or refused, and bit 0 before the advance decides.
+  localparam logic [7:0] LFSR_SEED = 8'hA5 ^ {4'd0, BANK_INDEX};
+
+  logic [7:0]      decrement_lfsr;
+  logic            lfsr_feedback;
+  (* keep *) logic decrement_allowed;
+
+  assign lfsr_feedback     = decrement_lfsr[0] ^ decrement_lfsr[2] ^ decrement_lfsr[3] ^ decrement_lfsr[4];
+  assign decrement_allowed = decrement_enable & decrement_lfsr[0];
+
+  always_ff @(posedge bank_clk) begin
+    if (reset) begin
+      decrement_lfsr <= LFSR_SEED;
+    end else if (op_apply & decrement_enable) begin
+      decrement_lfsr <= {lfsr_feedback, decrement_lfsr[7:1]};
+    end
+  end
+
   logic [9:0] count_next;
   logic [4:0] tag_next;
 
@@ -365,7 +385,7 @@
       end
     end else if (count_zero) begin
       count_next = 10'd1;
-    end else if (decrement_enable) begin
+    end else if (decrement_allowed) begin
       count_next = count - 10'd1;
     end
   end
@@ -410,8 +430,8 @@
   logic [OFFER_BITS-1:0] offer_second;
   logic [1:0]            offer_fill;
 
-  assign offer_push = op_apply & (((tag_match | count_zero) & op_slow) | decrement_enable);
-  assign offer_new  = {decrement_enable, tag_next, op_slot, op_word, BANK_INDEX, count_next};
+  assign offer_push = op_apply & (((tag_match | count_zero) & op_slow) | decrement_allowed);
+  assign offer_new  = {decrement_allowed, tag_next, op_slot, op_word, BANK_INDEX, count_next};
   assign offer_full = (offer_fill == 2'd2);
 
   // offer_ready is a register in counter_collect and crosses a long wire,
