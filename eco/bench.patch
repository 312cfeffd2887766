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
@@ -1228,7 +1233,9 @@
           if (other.cycle <= made_by + order_slack) break;
           if (other.vf != v && other.class_known &&
               ((record.inprof && !other.inprof) ||
-               (record.inprof == other.inprof && record.tag_bounded && other.tag_bounded && record.tag_high < other.tag_low))) begin
+               (record.inprof == other.inprof && record.tag_bounded && other.tag_bounded && record.tag_high < other.tag_low) ||
+               (record.inprof == other.inprof && record.tag_known && other.tag_known && record.tag_low == other.tag_low &&
+                v < other.vf))) begin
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
@@ -2698,6 +2773,7 @@
       "engine_starve": case_engine_starve();
       "backlog_overflow": case_backlog_overflow();
       "deep_order": case_deep_order();
+      "tied_tags": case_tied_tags();
       "shard_pressure": case_shard_pressure();
       "engine_rerun": case_engine_rerun();
       "engine_last_word": case_engine_last_word();
