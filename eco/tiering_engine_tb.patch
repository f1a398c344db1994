# ----------------------------------------------------------------------------
# tiering_engine_tb.patch  Late-change run and model-based decrement checks
# ----------------------------------------------------------------------------
--- a/tb/tiering_engine_tb.sv
+++ b/tb/tiering_engine_tb.sv
@@ -1359,6 +1359,203 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // late_change: mismatches decrement when the bank's generator allows
+  // --------------------------------------------------------------------------
+  // Bank b starts from 8'hA5 ^ b. After a core reset banks 0 and 2 therefore
+  // allow their first decrement and bank 0 refuses its second, bank 1
+  // refuses its first two, and bank 3 refuses its first and allows its
+  // second.
+  task automatic run_late_change();
+    page_t     owners [$];
+    page_t     fresh [$];
+    page_t     page;
+    page_t     refused_owner;
+    page_t     refused_peer;
+    page_t     allowed_owner;
+    page_t     allowed_peer;
+    page_t     fast_owner;
+    page_t     halved_owner;
+    bit [4:0]  tag;
+    int        count;
+    int        first_word;
+    int        second_word;
+    int        slot;
+    int        other_slot;
+    int        spare_slot;
+    start_run();
+    counting_samples = 1'b1;
+
+    // Two owners in each of two words of every bank, and a spare slot
+    for (int bank = 0; bank < 16; bank++) begin
+      first_word = random_below(256);
+      second_word = (first_word + 1 + random_below(255)) % 256;
+      slot = random_below(4);
+      other_slot = (slot + 1 + random_below(3)) % 4;
+      spare_slot = (slot + 1) % 4;
+      if (spare_slot == other_slot) begin
+        spare_slot = (spare_slot + 1) % 4;
+      end
+      owners.push_back(counter_page(bank, first_word, slot, 1 + random_below(31)));
+      owners.push_back(counter_page(bank, first_word, other_slot, 1 + random_below(31)));
+      owners.push_back(counter_page(bank, second_word, slot, 1 + random_below(31)));
+      owners.push_back(counter_page(bank, second_word, other_slot, 1 + random_below(31)));
+      fresh.push_back(counter_page(bank, first_word, spare_slot, 1 + random_below(31)));
+    end
+    foreach (owners[index]) begin
+      send_many(4'd0, owners[index], 16 + random_below(16));
+    end
+    wait_sent();
+
+    // Eight rivals for every owner, one bank after another, with matches
+    // and take-overs of the spare slot between them
+    for (int round = 0; round < 8; round++) begin
+      for (int index = 0; index < 4; index++) begin
+        for (int bank = 0; bank < 16; bank++) begin
+          send(4'd0, {rival_page(owners[4 * bank + index]), 15'($urandom)});
+          if (index == round % 4) begin
+            send(4'd0, {owners[4 * bank + index], 15'($urandom)});
+          end
+          if (index == 3) begin
+            page = fresh[bank];
+            page[18:14] = 5'(1 + random_below(31));
+            send(4'd0, {page, 15'($urandom)});
+          end
+        end
+      end
+    end
+    wait_sent();
+    drain(2000);
+    for (int bank = 0; bank < 16; bank++) begin
+      if (counters.refusals[bank] == 0 || counters.refusals[bank] == counters.decisions[bank]) begin
+        fail($sformatf("bench: bank %0d refused %0d of %0d decrements", bank, counters.refusals[bank], counters.decisions[bank]));
+      end
+    end
+    foreach (owners[index]) begin
+      counter_expect(owners[index]);
+    end
+    foreach (fresh[index]) begin
+      counter_expect(fresh[index]);
+    end
+    register_expect(REG_STAT_DROPS, 32'h0, 32'hFFFF_FFFF);
+    check_statistics(1'b1);
+
+    // Leave the low two bits of banks 0 to 3 off their seeds, so that a
+    // generator that misses the reset shows in the cases below
+    for (int bank = 0; bank < 4; bank++) begin
+      while (counters.decrement_lfsr[bank][1:0] == 2'(bank ^ 1)) begin
+        send(4'd0, {rival_page(owners[4 * bank]), 15'($urandom)});
+        wait_sent();
+      end
+    end
+    drain(200);
+    counter_expect(owners[0]);
+    counter_expect(owners[4]);
+    counter_expect(owners[8]);
+    counter_expect(owners[12]);
+
+    // Core reset with every bank clock gated
+    pulse_reset(1'b1, 1'b0, 40.0, 0.0);
+    counting_samples = 1'b1;
+    listing = 1'b1;
+    refused_owner = counter_page(1, random_below(256), random_below(4), 1 + random_below(31));
+    refused_peer = counter_page(4, random_below(256), random_below(4), 1 + random_below(31));
+    allowed_owner = counter_page(0, random_below(256), random_below(4), 1 + random_below(31));
+    allowed_peer = counter_page(6, random_below(256), random_below(4), 1 + random_below(31));
+    fast_owner = counter_page(2, random_below(256), random_below(2), 0);
+    send_many(4'd0, refused_owner, 12);
+    wait_sent();
+    wait_cycles(24);
+    send_many(4'd0, refused_peer, 12);
+    wait_sent();
+    wait_cycles(24);
+    send_many(4'd0, allowed_owner, 9);
+    wait_sent();
+    wait_cycles(24);
+    send_many(4'd0, allowed_peer, 9);
+    send_many(4'd0, fast_owner, 5);
+    wait_sent();
+    drain(200);
+    check_list("before the mismatches");
+
+    // Refused: the count stays and no offer moves the owner behind its peer
+    send(4'd0, {rival_page(refused_owner), 15'($urandom)});
+    wait_sent();
+    drain(200);
+    counter_read(refused_owner, tag, count);
+    if (tag != refused_owner[18:14] || count != 12) begin
+      fail($sformatf("refused mismatch left %s at tag %0d count %0d, expected tag %0d count 12", page_text(refused_owner), tag, count, refused_owner[18:14]));
+    end
+    check(counters.check_read(refused_owner, tag, count));
+    check_window_entry(0, refused_owner, 12);
+    check_window_entry(1, refused_peer, 12);
+
+    // Allowed: one less, offered as an update that moves the owner down
+    send(4'd0, {rival_page(allowed_owner), 15'($urandom)});
+    wait_sent();
+    drain(200);
+    counter_read(allowed_owner, tag, count);
+    if (tag != allowed_owner[18:14] || count != 8) begin
+      fail($sformatf("allowed mismatch left %s at tag %0d count %0d, expected tag %0d count 8", page_text(allowed_owner), tag, count, allowed_owner[18:14]));
+    end
+    check(counters.check_read(allowed_owner, tag, count));
+    check_window_entry(2, allowed_peer, 9);
+    check_window_entry(3, allowed_owner, 8);
+
+    // An allowed decrement of a fast page offers an update only, which
+    // leaves the page unlisted, and bank 0 refuses its second mismatch
+    send(4'd0, {rival_page(fast_owner), 15'($urandom)});
+    send(4'd0, {rival_page(allowed_owner), 15'($urandom)});
+    wait_sent();
+    drain(200);
+    counter_expect(fast_owner);
+    counter_read(allowed_owner, tag, count);
+    if (tag != allowed_owner[18:14] || count != 8) begin
+      fail($sformatf("second mismatch of bank 0 left %s at tag %0d count %0d, expected tag %0d count 8", page_text(allowed_owner), tag, count, allowed_owner[18:14]));
+    end
+    check_window_entry(3, allowed_owner, 8);
+    check_window_entry(4, '0, -1);
+    check_list("after the mismatches");
+    register_expect(REG_STAT_DROPS, 32'h0, 32'hFFFF_FFFF);
+    check_statistics(1'b1);
+    listing = 1'b0;
+
+    // A refused mismatch is the first update of a held word after a tick,
+    // and the word is halved all the same
+    pulse_reset(1'b1, 1'b0, 40.0, 0.0);
+    register_write(REG_EPOCH_LENGTH, 32'(EPOCH_MINIMUM));
+    counting_samples = 1'b1;
+    counters.ticks_followed = 1'b0;
+    halved_owner = counter_page(3, random_below(256), random_below(4), 1 + random_below(31));
+    send_many(4'd0, halved_owner, 100);
+    wait_sent();
+    wait_cycles(int'(init_cycle + EPOCH_MINIMUM + 40 - cycle));
+    send(4'd0, {rival_page(halved_owner), 15'($urandom)});
+    wait_sent();
+    drain(200);
+    counter_read(halved_owner, tag, count);
+    if (tag != halved_owner[18:14] || count != 50) begin
+      fail($sformatf("refused mismatch after a tick left %s at tag %0d count %0d, expected tag %0d count 50", page_text(halved_owner), tag, count, halved_owner[18:14]));
+    end
+    send(4'd0, {rival_page(halved_owner), 15'($urandom)});
+    wait_sent();
+    drain(200);
+    counter_read(halved_owner, tag, count);
+    if (tag != halved_owner[18:14] || count != 49) begin
+      fail($sformatf("allowed mismatch after a tick left %s at tag %0d count %0d, expected tag %0d count 49", page_text(halved_owner), tag, count, halved_owner[18:14]));
+    end
+    register_expect(REG_STAT_DROPS, 32'h0, 32'hFFFF_FFFF);
+    check_statistics(1'b1);
+  endtask
+
+  // A page of the same counter slot under another tag
+  function automatic page_t rival_page(page_t page);
+    page_t rival;
+    rival = page;
+    rival[18:14] = page[18:14] ^ 5'(1 + random_below(31));
+    return rival;
+  endfunction
+
+  // --------------------------------------------------------------------------
   // Steps common to several runs
   // --------------------------------------------------------------------------
   function automatic page_t counter_page(int bank, int word, int slot, int tag);
@@ -1560,7 +1757,7 @@
     counter_expect(rival);
     counter_expect(second);
     counter_expect(counter_page(random_below(16), random_below(256), random_below(4), random_below(32)));
-    check_window_entry(0, first, first_count - rival_count);
+    check_window_entry(0, first, counters.slot_count(first));
     check_window_entry(1, second, second_count);
     check_window_entry(2, '0, -1);
     check_statistics(1'b1);
@@ -3334,6 +3531,7 @@
       "uniform":           run_uniform();
       "hotpage":           run_hotpage();
       "swap_traffic":      run_swap_traffic();
+      "late_change":       run_late_change();
       "resets":            run_resets();
       "registers":         run_registers();
       "errors":            run_errors();
