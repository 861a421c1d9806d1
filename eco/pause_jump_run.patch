--- a/tb/README.rst
+++ b/tb/README.rst
@@ -189,7 +189,7 @@ idle_data     lane L is skewed by L mod 8 words, so that its frames start at
               ``FRAMES`` of every lane and all counters of lanes 10, 15, 21
               and 29.
 stale_tags    case A: an orbit of 18 BXs (``BX_LAST`` 17) from a load of 0,
-              with ``RELEASE_OFFSET`` 2 and lanes up to 5 words apart, and an
+              with ``RELEASE_OFFSET`` 2 and lanes up to 11 words apart, and an
               offset write 14 cycles before the strobe of BX 15, so that BXs
               15, 16 and 17 are held. BX 16 carries BX 0's tag and BX 17 a tag
               inside Align's window. Case B: the LHC orbit, with the strobes
@@ -199,7 +199,19 @@ stale_tags    case A: an orbit of 18 BXs (``BX_LAST`` 17) from a load of 0,
               Header sums carry the BX number, every histogram is checked, and
               while the strobes pause every lane's ``MODULE_SUM`` of one or
               two partitions must show a BX that was released, never a frame
-              of a held or paused BX.
+              of a held or paused BX. Case C: an orbit of 17 BXs (``BX_LAST``
+              16), whose BX 16 carries BX 0's tag, with the strobes of BX 14
+              to 16 left out and ``BX_LOAD`` = 0 written 58 cycles before the
+              strobe of BX 0 that resumes. Case D: the LHC orbit with the
+              strobes of BX 35 to 39 left out while the front ends' numbering
+              jumps after BX 39 to 1589, and again to 1271, so that the
+              frames of BX 37 to 39 carry the tags of the first BXs after the
+              jump. After C and D the strobes run for two BXs and pause again,
+              and ``MODULE_SUM`` of four lanes must not show a frame sent in
+              the first pause. The leads leave the first header after each
+              clearing release 12 to 27 cycles after it, since one that comes
+              sooner can meet the full buffer that the pause left, and whether
+              it is dropped then depends on the synchronizers.
 ============  ==================================================================
 
 Checks in every run
@@ -303,6 +315,16 @@ releases from the strobes that it counts in ``BX_SKIPPED``. A lane that
 leaves Run does so at the first such step after word 7 or at the timeout, and
 the model pops its next words from then on.
 
+A release clears the buffers of the lanes in Align after a move of the tag by
+other than one step, or after more than 32 cycles without a release or a step
+of the tag. A held BX steps the tag in the cycle after its release cycle, and
+the runs write ``BX_LOAD`` so early in a pause that its step leaves the pause
+in force. The model pops every word that arrived by that release, one a
+cycle from R, and a header that arrives within 2.5 cycles before R is an
+error of the stimulus, since the design may or may not count it among the
+words that its buffer shows at R. A lane whose lock is still open at such a
+release after a pause is cleared the same way.
+
 The write side still finds its buffer full in Align, in the pauses of
 ``stale_tags``, but by then the read side has already popped the entry at the
 write index, so those runs do not show whether the entry gates stay shut in a
--- a/tb/tcb_tb.sv
+++ b/tb/tcb_tb.sv
@@ -2130,6 +2130,35 @@ module tcb_tb #(
     end
   endtask
 
+  // Skews of up to 11 words. The first header after a clearing release comes 12 to 27 cycles
+  // after it, since one that comes sooner may meet the full buffer that the pause left, and
+  // whether it is dropped then depends on the synchronizers.
+  int stale_skews [8] = '{0, 1, 2, 3, 8, 9, 10, 11};
+
+  // MODULE_SUM of every lane of a partition after a pause, which must never show the sum of a
+  // frame sent while the strobes paused
+  task automatic check_no_sums(input int partition, input int sent_in_pause [$]);
+    int data;
+    bit predicted;
+    for (int l = 0; l < 4; l++) begin
+      cfg_read(hop_of_partition(partition), 12'h120 + l, data, predicted);
+      if (data inside {sent_in_pause})
+        model.fail($sformatf("MODULE_SUM of lane %0d reads %0d, the sum of a frame sent in the pause", 4 * partition + l,
+                             data));
+    end
+  endtask
+
+  // The strobes resume at period P for two BXs and pause again for seven, during which
+  // MODULE_SUM of the partition's lanes must not show a frame sent in the first pause. The
+  // strobe that resumes then takes a BX_LOAD written 60 cycles before it.
+  task automatic check_after_resume(input int p, input int partition, input int sent_in_pause [$]);
+    for (int k = p + 2; k <= p + 8; k++) strobe_paused[k] = 1'b1;
+    wait_cycle(release_cycle(p + 1) + 40);
+    check_no_sums(partition, sent_in_pause);
+    wait_cycle(strobe_cycle(p + 9) - 60);
+    cfg_write(0, 12'h002, plan.bx_number(p + 9));
+  endtask
+
   task automatic run_stale_tags();
     int q;
     int h;
@@ -2171,10 +2200,50 @@ module tcb_tb #(
       wait_cycle(release_cycle(resume) + 40);
       allowed.push_back(plan.bx_number(resume) % 256);
       check_sums(pause % PARTITIONS, allowed);
-      allowed.delete(0);
       resume = resume + pause + 1;
     end
-    wait_cycle(release_cycle(resume + 3) + HIST_FIRST + 28 + 2);
+
+    // Case C: an orbit of 17 BXs (BX_LAST 16), whose BX 16 carries BX 0's tag. The strobes
+    // of BX 14, 15 and 16 are left out, and BX_LOAD = 0 is written 58 cycles before the strobe
+    // of BX 0 that resumes.
+    q = resume + 6;
+    plan.last(q + 1, 16);
+    plan.load(q + 1, 0);
+    plan.last(q + 30, 3563);
+    plan.load(q + 30, 30);
+    plan.load(q + 40, 1589);
+    plan.load(q + 55, 30);
+    plan.load(q + 65, 1271);
+    write_at_strobe(q, 12'h003, 16);
+    cfg_write(0, 12'h002, 0);
+    if (plan.bx_number(q + 18) != 0) model.stimulus($sformatf("period %0d carries BX %0d, not 0", q + 18, plan.bx_number(q + 18)));
+    for (int p = q + 15; p <= q + 17; p++) strobe_paused[p] = 1'b1;
+    wait_cycle(strobe_cycle(q + 18) - 58);
+    cfg_write(0, 12'h002, 0);
+    check_after_resume(q + 18, 2, '{14, 15, 16});
+
+    // Case D: the LHC orbit from BX 30, the strobes of BX 35 to 39 left out, and the front
+    // ends' numbering jumping after BX 39 to 1589, whose tag BX 37 carries. BX_LOAD is
+    // written 60 cycles before the strobe that resumes. Then the same pause with a jump to
+    // 1271, whose tag BX 39 carries.
+    write_at_strobe(q + 28, 12'h003, 3563);
+    wait_cycle(strobe_cycle(q + 29) + 3);
+    cfg_write(0, 12'h002, 30);
+    for (int jump = 0; jump < 2; jump++) begin
+      int first;
+      first = q + 30 + 25 * jump;
+      if (plan.bx_number(first + 5) != 35 || plan.bx_number(first + 10) != (jump == 0 ? 1589 : 1271))
+        model.stimulus($sformatf("case D from period %0d does not carry the planned numbers", first));
+      for (int p = first + 5; p <= first + 9; p++) strobe_paused[p] = 1'b1;
+      wait_cycle(strobe_cycle(first + 10) - 60);
+      cfg_write(0, 12'h002, plan.bx_number(first + 10));
+      check_after_resume(first + 10, jump == 0 ? 0 : 5, '{35, 36, 37, 38, 39});
+      if (jump == 0) begin
+        wait_cycle(strobe_cycle(first + 24) + 3);
+        cfg_write(0, 12'h002, 30);
+      end
+    end
+    wait_cycle(release_cycle(q + 80) + HIST_FIRST + 28 + 2);
     finish_run();
   endtask
 
@@ -2280,7 +2349,7 @@ module tcb_tb #(
       "stale_tags": begin
         offset_base = 2;
         first_number = 0;
-        foreach (skew_words[l]) skew_words[l] = l % 6;
+        foreach (skew_words[l]) skew_words[l] = stale_skews[l % 8];
         watchdog_cycles = 60000;
       end
       default: ;
