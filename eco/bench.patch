--- a/tb/iba_model.sv
+++ b/tb/iba_model.sv
@@ -29,6 +29,11 @@
     return (a_inprof && !b_inprof) || (a_inprof == b_inprof && tag_older(a_tag, b_tag));
   endfunction
 
+  // equal keys go to the lower global VF index
+  function automatic bit key_index_before(bit a_inprof, int a_tag, int a_vf, bit b_inprof, int b_tag, int b_vf);
+    return key_before(a_inprof, a_tag, b_inprof, b_tag) || (a_inprof == b_inprof && a_tag == b_tag && a_vf < b_vf);
+  endfunction
+
   function automatic int inverse_used(int field);
     return field < INVERSE_MIN ? INVERSE_MIN : field;
   endfunction
@@ -399,6 +404,7 @@
     int doorbell_window;
     int order_slack;
     string order_error;
+    bit ties_by_index = 1;
     string drift_error;
     longint drift_lag_max;
     longint span_max;
@@ -1237,7 +1243,9 @@
           if (other.cycle <= made_by + order_slack) break;
           if (other.vf != v && other.class_known &&
               ((record.inprof && !other.inprof) ||
-               (record.inprof == other.inprof && record.tag_bounded && other.tag_bounded && record.tag_high < other.tag_low))) begin
+               (record.inprof == other.inprof && record.tag_bounded && other.tag_bounded && record.tag_high < other.tag_low) ||
+               (ties_by_index && record.inprof == other.inprof && record.tag_known && other.tag_known &&
+                record.tag_low == other.tag_low && v < other.vf))) begin
             order_error = $sformatf("VF %0d (%s tag %0d) granted at cycle %0d before VF %0d (%s tag %0d), keyed by cycle %0d",
                                     other.vf, class_name(other.inprof), other.tag, other.cycle,
                                     v, class_name(record.inprof), record.tag, made_by);
--- a/tb/iba_tb.sv
+++ b/tb/iba_tb.sv
@@ -1330,6 +1330,81 @@
     check_counters("after select order");
   endtask
 
+  // keys of one class and one finish tag in one shard and across shards, posted from the highest VF down:
+  // single credits grant them by class, then in the order of the global VF index
+  task automatic case_tied_tags();
+    int locals [4][$];
+    int vfs [$];
+    int inverses [$];
+    bit inprof [$];
+    int expected_inprof [$];
+    int expected_excess [$];
+    int expected [$];
+    int start;
+    int a;
+    int b;
+    int ties;
+
+    // in profile: five VFs in shard 1, three in shard 0, one each in shards 2 and 3 on local indices that
+    // shard 1 holds as well; excess: shards 0, 2 and 3
+    locals[0] = '{17, 5, 22};
+    locals[1] = '{9, 4, 17, 30, 6};
+    locals[2] = '{4};
+    locals[3] = '{9};
+    for (int s = 0; s < 4; s++)
+      for (int k = 0; k < locals[s].size(); k++) expected_inprof.push_back(vf_of(s, locals[s][k]));
+    locals[0] = '{3};
+    locals[1].delete();
+    locals[2] = '{12, 3, 25};
+    locals[3] = '{12, 40};
+    for (int s = 0; s < 4; s++)
+      for (int k = 0; k < locals[s].size(); k++) expected_excess.push_back(vf_of(s, locals[s][k]));
+    expected_inprof.sort();
+    expected_excess.sort();
+
+    // posted from the highest index down, so that the heaps and the selector see the ties in reverse
+    foreach (expected_inprof[i]) begin
+      vfs.push_front(expected_inprof[i]);
+      inprof.push_front(1);
+    end
+    foreach (expected_excess[i]) begin
+      vfs.push_front(expected_excess[i]);
+      inprof.push_front(0);
+    end
+    foreach (vfs[i]) inverses.push_back(1000);
+    expected = {expected_inprof, expected_excess};
+
+    key_single_grants(vfs, inverses, inprof);
+    start = grant_order.size();
+    for (int round = 0; round < vfs.size(); round++) begin
+      dma_budget = 1;
+      wait_cycles(30);
+    end
+    check(grant_order.size() - start == vfs.size(),
+          $sformatf("%0d grants for %0d tied keys", grant_order.size() - start, vfs.size()));
+
+    ties = 0;
+    for (int i = start + 1; i < grant_order.size(); i++) begin
+      a = grant_order[i - 1];
+      b = grant_order[i];
+      check(model.vf[a].tag_known && model.vf[b].tag_known, "model: key tags unknown");
+      if (model.vf[a].key_inprof == model.vf[b].key_inprof && model.vf[a].finish_tag == model.vf[b].finish_tag) ties++;
+      check(!key_index_before(model.vf[b].key_inprof, model.vf[b].finish_tag, b,
+                              model.vf[a].key_inprof, model.vf[a].finish_tag, a),
+            $sformatf("VF %0d (class %0d tag %0d) granted before VF %0d (class %0d tag %0d)", a,
+                      model.vf[a].key_inprof, model.vf[a].finish_tag, b, model.vf[b].key_inprof, model.vf[b].finish_tag));
+    end
+    check(ties == vfs.size() - 2, $sformatf("%0d tied neighbours in the grant order, expected %0d", ties, vfs.size() - 2));
+    for (int i = 0; i < expected.size() && start + i < grant_order.size(); i++) begin
+      if (grant_order[start + i] != expected[i]) begin
+        fail($sformatf("grant %0d of the tied keys went to VF %0d, expected VF %0d", i, grant_order[start + i], expected[i]));
+        break;
+      end
+    end
+    check_vtime("tied tags");
+    check_counters("after tied tags");
+  endtask
+
   task automatic case_len_fixed();
     int vf;
     logic [63:0] word;
@@ -1911,10 +1986,12 @@
     check_counters("after paired refill");
   endtask
 
-  // every VF of shard 3 keyed with no credit: the heap is full and a key waits in the insertion FIFO, so a VF whose
-  // bucket fills is not promoted, since its key would stay for good; once the other VFs drain it is served in full
+  // every VF of shard 3 keyed with no credit: the heap is full and one key waits in the insertion FIFO, which leaves
+  // room for a promotion, so a VF whose bucket fills is promoted and its in-profile key goes ahead of the excess keys
   task automatic case_promote_full_heap();
     int promoted;
+    int start;
+    int position;
     logic [63:0] word;
 
     reset_with_credits_held();
@@ -1930,21 +2007,146 @@
     tick_enable = 0;
     wait_cycles(16 * vfs_per_shard + 100);
     read_word(MEM_USAGE, promoted, word);
-    check(word[55] == 0 && word[54] == 1 && word[53] == 0,
-          $sformatf("usage word 0x%016x: promoted with the shard's heap full", word));
+    check(word[55] == 1 && word[54] == 1 && word[53] == 0,
+          $sformatf("usage word 0x%016x: not promoted with the shard's heap full", word));
     read_word(MEM_STATE, promoted, word);
-    check(word[38:23] == 6 * 1024, $sformatf("tokens %0d with the shard's heap full", word[38:23]));
+    check(word[38:23] == 6 * 1024 - 4096, $sformatf("tokens %0d after a promotion into the full heap", word[38:23]));
 
     // doorbells of keyed VFs still pass the admission
     for (int k = 0; k < 8; k++) post(k % 4, vf_of(3, k), 100);
     wait_accepted(400);
 
+    start = grant_order.size();
     dma_hold = 0;
     drain(4000, "promotion with the heap full");
+    position = position_in_order(promoted, start);
+    check(position >= start && position < start + 4,
+          $sformatf("promoted VF granted at %0d of the shard's grants", position - start));
     check(model.vf[promoted].grants == 3, $sformatf("%0d grants of the VF", model.vf[promoted].grants));
     check_counters("after a full heap");
   endtask
 
+  // every VF of shard 2 keyed with no credit, five of them in profile. Two VFs are promoted into the full heap in
+  // turn, and single credits on the in-profile keys carry both promotion keys in, so that each leaves one key more
+  // in the insertion FIFO; with three keys waiting, a third VF whose bucket covers its grant is refused
+  task automatic case_promote_queue_bound();
+    int first;
+    int second;
+    int refused;
+    logic [63:0] word;
+
+    reset_with_credits_held();
+    first = vf_of(2, 200);
+    second = vf_of(2, 201);
+    refused = vf_of(2, 202);
+    for (int k = 0; k < 5; k++) begin
+      set_config(vf_of(2, k), 1, 65535);
+      set_config(vf_of(2, k), 2, 65535);
+    end
+
+    // one grant length each, so that their buckets fill while they stay excess; far tags of both classes
+    for (int k = 200; k < 203; k++) begin
+      set_config(vf_of(2, k), 0, 65535);
+      set_config(vf_of(2, k), 1, 1024);
+      set_config(vf_of(2, k), 2, 8192);
+      set_config(vf_of(2, k), 3, 65535);
+    end
+    for (int k = vfs_per_shard - 1; k >= 5; k--) post(k % 4, vf_of(2, k), k >= 200 && k < 203 ? 4096 : 64 + k);
+    wait_accepted(4000);
+    tick_interval = 8;
+    tick_enable = 1;
+    while (ticks_now() < 10) @(posedge clk);
+    tick_enable = 0;
+    wait_cycles(20);
+    for (int k = 0; k < 5; k++) post(k % 4, vf_of(2, k), 3 * 4096);
+    wait_accepted(400);
+    wait_cycles(40);
+
+    // the first promotion, with the 256th key in the FIFO; two credits carry both keys in
+    post(0, first, 4096);
+    wait_accepted();
+    wait_cycles(20);
+    for (int i = 0; i < 2; i++) begin
+      dma_budget = 1;
+      wait_cycles(30);
+    end
+
+    // the second, with two keys in the FIFO; three credits carry it in and leave three keys waiting
+    post(1, second, 4096);
+    wait_accepted();
+    wait_cycles(20);
+    for (int i = 0; i < 3; i++) begin
+      dma_budget = 1;
+      wait_cycles(30);
+    end
+    for (int k = 0; k < 5; k++)
+      check(model.vf[vf_of(2, k)].grants == 1,
+            $sformatf("%0d grants of in-profile VF %0d before the third promotion", model.vf[vf_of(2, k)].grants, vf_of(2, k)));
+
+    post(2, refused, 4096);
+    wait_accepted();
+    wait_cycles(40);
+    for (int i = 0; i < 2; i++) begin
+      read_word(MEM_USAGE, i == 0 ? first : second, word);
+      check(word[55] == 1 && word[54] == 1 && word[53] == 0,
+            $sformatf("usage word 0x%016x of VF %0d: not promoted into the full heap", word, i == 0 ? first : second));
+    end
+    read_word(MEM_USAGE, refused, word);
+    check(word[55] == 0 && word[54] == 1,
+          $sformatf("usage word 0x%016x of VF %0d: promoted with three keys in the FIFO", word, refused));
+    read_word(MEM_STATE, refused, word);
+    check(word[38:23] == 8192, $sformatf("tokens %0d of VF %0d with three keys in the FIFO", word[38:23], refused));
+
+    dma_hold = 0;
+    drain(4000, "promotion at the FIFO bound");
+    check(model.vf[first].grants == 2 && model.vf[second].grants == 2,
+          $sformatf("%0d and %0d grants of the paired VFs", model.vf[first].grants, model.vf[second].grants));
+    check(model.vf[refused].grants == 2, $sformatf("%0d grants of VF %0d", model.vf[refused].grants, refused));
+    check_counters("after the FIFO bound");
+  endtask
+
+  // every VF of shard 3 keyed as excess with no credit: local indices 0 to 127 hold one late key each, their tags
+  // in a scrambled order, and 128 to 255 hold eight grant lengths at the smallest increment. The late keys fill the
+  // heap's last level, and each new key of the upper group rides a removal down to them, where a late key of a
+  // lower index must stay below it
+  task automatic case_heap_tag_order();
+    int late;
+    int rounds;
+    int start;
+    int last_early;
+    int first_late;
+    int local_index;
+
+    reset_with_credits_held();
+    late = vfs_per_shard / 2;
+    rounds = 8;
+    for (int k = 0; k < late; k++) set_config(vf_of(3, k), 3, 65535 - 64 * ((k * 37) % late));
+    for (int k = 0; k < late; k++) post(k % 4, vf_of(3, k), GRANT_MAX);
+    wait_accepted(2000);
+    for (int k = late; k < vfs_per_shard; k++) post(k % 4, vf_of(3, k), rounds * GRANT_MAX);
+    wait_accepted(2000);
+    wait_cycles(40);
+
+    start = grant_order.size();
+    dma_hold = 0;
+    drain(8000, "late keys below the upper group");
+    check(grant_order.size() - start == late + rounds * (vfs_per_shard - late),
+          $sformatf("%0d grants for %0d keys", grant_order.size() - start, late + rounds * (vfs_per_shard - late)));
+
+    // every late key goes after the last key of the upper group
+    last_early = -1;
+    first_late = -1;
+    for (int i = start; i < grant_order.size(); i++) begin
+      local_index = grant_order[i] / shards;
+      if (local_index >= late) last_early = i;
+      else if (first_late < 0) first_late = i;
+    end
+    check(first_late > last_early, $sformatf("a late key granted at %0d, before the upper group's last grant at %0d",
+                                             first_late - start, last_early - start));
+    check_vtime("late keys below the upper group");
+    check_counters("after late keys below the upper group");
+  endtask
+
   // two VFs whose buckets fill while their excess keys wait: one with a backlog of two grant lengths is promoted,
   // one with less is not, and its key waits for its excess turn behind eight rivals' keys
   task automatic case_promote_refused();
@@ -2812,6 +3014,184 @@
     check_counters("after software near head");
   endtask
 
+  // share of a VF's committed rate over a number of its refills from now, in percent
+  task automatic committed_share(input int vf, input int rate, input int burst, input int refills, input string what,
+                                 output int figure);
+    longint start_ticks;
+    longint start_bytes;
+    longint window_ticks;
+    longint window_bytes;
+    start_ticks = ticks_now();
+    start_bytes = model.vf[vf].granted;
+    while (ticks_now() < start_ticks + refills * (burst / rate)) @(posedge clk);
+    window_ticks = ticks_now() - start_ticks;
+    window_bytes = model.vf[vf].granted - start_bytes;
+    figure = int'(window_bytes * 100 / (longint'(rate) * window_ticks));
+    $display("%s: VF %0d received %0d bytes in %0d ticks at %0d bytes per tick, %0d%%", what, vf, window_bytes,
+             window_ticks, rate, figure);
+  endtask
+
+  // review item E1: shard 1 holds a key of each of its VFs at the largest excess inverse, and every other VF of the
+  // block an excess key at the smallest, so the shard's heap stays full and its excess root wins about one pick in
+  // 770 by the weights. VF 21 meets every condition of the committed-rate guarantee; its keys wait in the FIFO for
+  // those picks
+  task automatic case_rare_pick_rate();
+    int committed;
+    int rate;
+    int burst;
+    longint refill_ticks;
+    longint start_cycle;
+    longint start_grants;
+    longint start_own;
+    longint start_block;
+    longint shard_picks;
+    int figure;
+
+    committed = vf_of(1, 5);
+    rate = 120;
+    burst = 65535;
+    refill_ticks = burst / rate;
+    check(longint'(burst) * 5 >= longint'(rate) * 2048 + 2 * GRANT_MAX * 5,
+          "bench: burst below the committed-rate condition at one tick in five cycles");
+    set_config(committed, 1, rate);
+    set_config(committed, 2, burst);
+    for (int k = 0; k < vfs_per_shard; k++) set_config(vf_of(1, k), 3, 65535);
+    tick_interval = 5;
+    tick_enable = 1;
+
+    // the shard's first keys are short and of staggered lengths, so that its tags spread over one increment of
+    // 8,191 and its picks come one per round of the other VFs, whose 4 KB keys move by 32
+    dma_hold = 1;
+    for (int k = 0; k < vfs_per_shard; k++) if (vf_of(1, k) != committed) post(k % 4, vf_of(1, k), 16 * (k + 1));
+    for (int v = 0; v < VFS; v++) if (v % shards != 1) post(v % 4, v, 1048575);
+    wait_accepted(8000);
+    for (int k = 0; k < vfs_per_shard; k++) if (vf_of(1, k) != committed) post(k % 4, vf_of(1, k), 1048575);
+    wait_accepted(8000);
+    while (ticks_now() < refill_ticks + 16) @(posedge clk);
+
+    // a full bucket and a standing backlog; one refill passes before the measured run
+    post(0, committed, 1048575);
+    post(1, committed, 1048575);
+    wait_accepted();
+    dma_hold = 0;
+    while (ticks_now() < 2 * refill_ticks + 16) @(posedge clk);
+    start_cycle = cycle;
+    start_grants = grants_per_shard[1];
+    start_own = model.vf[committed].grants;
+    start_block = grants_seen;
+    committed_share(committed, rate, burst, 10, "rare picks", figure);
+    shard_picks = grants_per_shard[1] - start_grants - (model.vf[committed].grants - start_own);
+    $display("rare picks: %0d grants of the block and %0d of shard 1's other VFs in %0d cycles, one in %0d",
+             grants_seen - start_block, shard_picks, cycle - start_cycle, (cycle - start_cycle) / (shard_picks + 1));
+    $display("FIGURE e1_committed_rate_pct %0d", figure);
+    check(figure >= 95, $sformatf("VF %0d received %0d%% of its committed rate in a rarely picked shard", committed, figure));
+    tick_enable = 0;
+  endtask
+
+  // review item E2: shards 2 and 3 hold 100 excess keys each and are picked in turn, and VF 22 of shard 2 meets every
+  // condition of the committed-rate guarantee. Its share is taken over three refills, then over ten after doorbells
+  // of three idle VFs of shard 2, whose keys stay in the FIFO while every removal carries one in and its grant re-keys
+  task automatic case_held_queue_rate();
+    int committed;
+    int rate;
+    int burst;
+    longint refill_ticks;
+    longint start_cycle;
+    longint start_grants [2];
+    int share_before;
+    int figure;
+
+    committed = vf_of(2, 5);
+    rate = 120;
+    burst = 65535;
+    refill_ticks = burst / rate;
+    check(longint'(burst) * 5 >= longint'(rate) * 2048 + 2 * GRANT_MAX * 5,
+          "bench: burst below the committed-rate condition at one tick in five cycles");
+    set_config(committed, 1, rate);
+    set_config(committed, 2, burst);
+    set_config(committed, 3, 65535);
+    tick_interval = 5;
+    tick_enable = 1;
+
+    dma_hold = 1;
+    for (int s = 2; s < 4; s++) for (int k = 8; k < 108; k++) post(k % 4, vf_of(s, k), 1048575);
+    wait_accepted(4000);
+    while (ticks_now() < refill_ticks + 16) @(posedge clk);
+    post(0, committed, 1048575);
+    post(1, committed, 1048575);
+    wait_accepted();
+    dma_hold = 0;
+    while (ticks_now() < 2 * refill_ticks + 16) @(posedge clk);
+    committed_share(committed, rate, burst, 3, "before the idle VFs", share_before);
+
+    // three idle VFs of shard 2 backlogged in one cycle
+    for (int h = 0; h < 3; h++) post(h, vf_of(2, 200 + h), 1048575);
+    wait_accepted();
+    start_cycle = cycle;
+    start_grants = '{grants_per_shard[2], grants_per_shard[3]};
+    committed_share(committed, rate, burst, 10, "after the idle VFs", figure);
+    $display("held queue: shards 2 and 3 granted %0d and %0d times in %0d cycles", grants_per_shard[2] - start_grants[0],
+             grants_per_shard[3] - start_grants[1], cycle - start_cycle);
+    $display("FIGURE e2_committed_rate_pct %0d", figure);
+    check(figure >= 95, $sformatf("VF %0d received %0d%% of its committed rate after three idle VFs of its shard",
+                                  committed, figure));
+    tick_enable = 0;
+  endtask
+
+  // review item E5: nine VFs of shard 2 with committed rates are promoted while credits are held, so that each is
+  // paired, then shards 2 and 3 with 100 excess keys each are picked in turn while the buckets refill. A FIFO that
+  // overflows loses or repeats a key, which the model refuses as a grant beyond a backlog or the drain finds as
+  // bytes left. The frozen design leaves equal keys in any order, so ties are not judged here
+  task automatic case_paired_queue_overflow();
+    int paired;
+    int errors_before;
+    bit overflow;
+    longint start_cycle;
+    longint start_grants;
+    longint committed_grants;
+    logic [63:0] word;
+
+    model.ties_by_index = 0;
+    errors_before = errors;
+    for (int k = 1; k <= 9; k++) begin
+      set_config(vf_of(2, k), 1, 120);
+      set_config(vf_of(2, k), 2, 65535);
+      set_config(vf_of(2, k), 3, 65535);
+    end
+    tick_interval = 5;
+    tick_enable = 1;
+    dma_hold = 1;
+    for (int k = 1; k <= 9; k++) post(k % 4, vf_of(2, k), 128 * GRANT_MAX);
+    for (int s = 2; s < 4; s++) for (int k = 20; k < 120; k++) post(k % 4, vf_of(s, k), 64 * GRANT_MAX);
+    wait_accepted(4000);
+
+    // two scrub walks once the buckets cover a grant length
+    while (ticks_now() < GRANT_MAX / 120 + 2 * 2048 / 5 + 16) @(posedge clk);
+    paired = 0;
+    for (int k = 1; k <= 9; k++) begin
+      read_word(MEM_USAGE, vf_of(2, k), word);
+      if (word[55]) paired++;
+    end
+    $display("paired queue: %0d of nine VFs paired before the credits flow", paired);
+
+    start_cycle = cycle;
+    start_grants = grants_per_shard[2];
+    committed_grants = 0;
+    for (int k = 1; k <= 9; k++) committed_grants -= model.vf[vf_of(2, k)].grants;
+    dma_hold = 0;
+    wait_cycles(12000);
+    for (int k = 1; k <= 9; k++) committed_grants += model.vf[vf_of(2, k)].grants;
+    $display("paired queue: shard 2 granted %0d times in %0d cycles, %0d of them to the nine VFs",
+             grants_per_shard[2] - start_grants, cycle - start_cycle, committed_grants);
+    tick_enable = 0;
+    drain(40000, "paired queue");
+    overflow = errors != errors_before;
+    $display("FIGURE e5_fifo_overflow %0d", overflow);
+    check(paired == 9, $sformatf("%0d of nine VFs paired before the credits flowed", paired));
+    model.ties_by_index = 1;
+    check_counters("after the paired queue");
+  endtask
+
   task automatic run_case(input string name);
     ticks_at_case = ticks;
     case (name)
@@ -2835,6 +3215,8 @@
       "paired_excess_first": case_paired_excess_first();
       "paired_refill": case_paired_refill();
       "promote_full_heap": case_promote_full_heap();
+      "promote_queue_bound": case_promote_queue_bound();
+      "heap_tag_order": case_heap_tag_order();
       "promote_refused": case_promote_refused();
       "grant_beyond_backlog": case_grant_beyond_backlog();
       "usage_bits": case_usage_bits();
@@ -2846,11 +3228,15 @@
       "engine_starve": case_engine_starve();
       "backlog_overflow": case_backlog_overflow();
       "deep_order": case_deep_order();
+      "tied_tags": case_tied_tags();
       "shard_pressure": case_shard_pressure();
       "engine_rerun": case_engine_rerun();
       "engine_first_run": case_engine_first_run();
       "engine_last_word": case_engine_last_word();
       "software_near_head": case_software_near_head();
+      "rare_pick_rate": case_rare_pick_rate();
+      "held_queue_rate": case_held_queue_rate();
+      "paired_queue_overflow": case_paired_queue_overflow();
       default: fail($sformatf("unknown case %s", name));
     endcase
   endtask
