# ----------------------------------------------------------------------------
# reference_model.patch  Reference counters follow each bank's decrement LFSR
# ----------------------------------------------------------------------------
--- a/tb/reference_model.sv
+++ b/tb/reference_model.sv
@@ -14,6 +14,9 @@
   localparam int BANK_WORDS    = 256;
   localparam int EPOCH_MINIMUM = 4096;
 
+  // Decrement generator of bank 0, and of bank b the same XOR b
+  localparam bit [7:0] DECREMENT_SEED = 8'hA5;
+
   typedef bit [34:0]  media_t;
   typedef bit [33:0]  host_line_t;
   typedef bit [18:0]  page_t;
@@ -234,11 +237,16 @@
   // Slots follow every sample that the bench sends at 1:1 sampling. A run at
   // the reset epoch length sees no tick; a run that shortens the epoch clears
   // ticks_followed, and a read may then be one halving below the model.
+  // Each bank's generator advances on every mismatch of a nonzero count, so
+  // a run that reads counts follows its samples from a core reset.
   class counter_model;
 
     bit [4:0] tag [BANKS][BANK_WORDS][4];
     int       count [BANKS][BANK_WORDS][4];
     bit       unknown [BANKS][BANK_WORDS][4];
+    bit [7:0] decrement_lfsr [BANKS];
+    int       decisions [BANKS];
+    int       refusals [BANKS];
     bit       ticks_followed;
 
     function new();
@@ -251,9 +259,27 @@
         count[bank][word][slot] = 0;
         unknown[bank][word][slot] = 0;
       end
+      foreach (decrement_lfsr[bank]) begin
+        decrement_lfsr[bank] = DECREMENT_SEED ^ 8'(bank);
+        decisions[bank] = 0;
+        refusals[bank] = 0;
+      end
       ticks_followed = 1;
     endfunction
 
+    // Bit 0 decides, then the generator shifts right with the feedback of
+    // x^8 + x^6 + x^5 + x^4 + 1 entering at bit 7
+    function bit decide(int bank);
+      bit [7:0] state;
+      state = decrement_lfsr[bank];
+      decrement_lfsr[bank] = {state[0] ^ state[2] ^ state[3] ^ state[4], state[7:1]};
+      decisions[bank]++;
+      if (!state[0]) begin
+        refusals[bank]++;
+      end
+      return state[0];
+    endfunction
+
     function void sample(page_t page);
       int bank;
       int word;
@@ -268,22 +294,27 @@
       end else if (count[bank][word][slot] == 0) begin
         tag[bank][word][slot] = page[18:14];
         count[bank][word][slot] = 1;
-      end else begin
+      end else if (decide(bank)) begin
         count[bank][word][slot]--;
       end
     endfunction
 
     // A sample and the offer it sends: the page after a match or a
-    // take-over if it is slow, else the owner, update only
+    // take-over if it is slow, else the owner, update only, when the
+    // decrement is allowed
     function void sample_listed(page_t page, bit slow, list_model list);
       page_t owner;
       bit    owned;
+      bit    allowed;
       owner = page;
       owner[18:14] = slot_tag(page);
       owned = (slot_tag(page) != page[18:14]) && (slot_count(page) != 0);
+      allowed = decrement_lfsr[page[3:0]][0];
       sample(page);
       if (owned) begin
-        list.offer(owner, slot_count(page), 1'b1);
+        if (allowed) begin
+          list.offer(owner, slot_count(page), 1'b1);
+        end
       end else if (slow) begin
         list.offer(page, slot_count(page), 1'b0);
       end
