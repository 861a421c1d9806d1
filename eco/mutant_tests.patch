--- a/rtl/cell_convert.sv
+++ b/rtl/cell_convert.sv
@@ -325,6 +325,30 @@
     control_enable |-> pipe_root_enable
   );
 
+  // The root gate is closed in the cycle after one in which the pipe held no
+  // cell, loaded none, had none due and saw no rst at the pin
+  logic pipe_idle;
+  logic pipe_idle_before = 1'b0;
+
+  assign pipe_idle = !rst_early && !(|load_window_next) && !(|slot_load) && (slot_valid == 4'd0)
+    && !a_valid && !b_valid && !c_valid && !d_valid;
+
+  always_ff @(posedge clk) begin
+    pipe_idle_before <= pipe_idle;
+  end
+
+  pipe_root_closed : assert property (
+    @(posedge clk) disable iff (!checks_armed)
+    pipe_idle_before |-> !pipe_root_enable
+  );
+
+  // The control gate is closed while the pipe holds no cell and none arrives
+  pipe_control_closed : assert property (
+    @(posedge clk) disable iff (!checks_armed)
+    !rst && !(|load_window) && !(|slot_load) && (slot_valid == 4'd0) && !slots_busy
+      && !a_valid && !b_valid && !c_valid && !d_valid && !cell_valid |-> !control_enable
+  );
+
   // A cell loaded into a slot needs the control gate open, or it is lost
   pipe_load_clocked : assert property (
     @(posedge clk) disable iff (!checks_armed)
--- a/rtl/hist_bank.sv
+++ b/rtl/hist_bank.sv
@@ -300,6 +300,12 @@
   update_before_readout : assert property (@(posedge clk) disable iff (!reset_seen || rst)
     !(update_valid && readout_begun[update_ram]) && !(write_valid && readout_begun[write_ram]));
 
+  // A RAM is read only for an update of it, or for the readout of it once written
+  for (genvar ram = 0; ram < 2; ram++) begin : g_read_check
+    ram_read_needed : assert property (@(posedge clk) disable iff (!reset_seen || rst)
+      read_enable[ram] |-> (update_valid && update_ram == 1'(ram)) || (readout_read && readout_ram == 1'(ram) && dirty[ram]));
+  end
+
   // The bank group's gate is closed only where no register or RAM here would change
   bank_gate_held : assert property (@(posedge clk) disable iff (!reset_seen)
     !bank_enable |-> !rst && !busy && dirty_next == dirty);
--- a/rtl/lane_rx.sv
+++ b/rtl/lane_rx.sv
@@ -444,4 +444,25 @@
     data_word |-> $past(input_enable)
   );
 
+  // The payload of an idle frame clocks no data bit, in the input register or
+  // in an entry. The frame kind is followed from the pins rather than from
+  // data_frame, so that a fault there shows.
+  logic idle_frame_at_pin = 1'b0;
+
+  always_ff @(posedge write_clk) begin
+    if (lane_frame) begin
+      idle_frame_at_pin <= (lane_data[31:30] != 2'b10);
+    end
+  end
+
+  idle_input_unclocked : assert property (
+    @(posedge write_clk) disable iff (!write_checks_armed)
+    idle_frame_at_pin && !lane_frame |-> !input_enable
+  );
+
+  idle_entry_unclocked : assert property (
+    @(posedge write_clk) disable iff (!write_checks_armed)
+    idle_frame_at_pin && !frame_in |-> !data_word
+  );
+
 endmodule
--- a/rtl/port_regs.sv
+++ b/rtl/port_regs.sv
@@ -365,6 +365,19 @@
     (cfg_in_ready || packet_enable || (|table_lane_write) || (|gain_write)) |-> config_root_enable
   );
 
+  // Step 2 holds until the cycle after the reply leaves. A step that fell
+  // back while the reply waits for the ring would read the register again.
+  logic reply_ready_before = 1'b0;
+
+  always_ff @(posedge clk) begin
+    reply_ready_before <= !rst && (mode == READ_REPLY) && reply_ready;
+  end
+
+  reply_step_held : assert property (
+    @(posedge clk) disable iff (!checks_armed)
+    reply_ready_before |-> reply_ready
+  );
+
   // No control register would change while its gate is closed
   control_held : assert property (
     @(posedge clk) disable iff (!checks_armed)
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -468,23 +468,51 @@
 lanes 8 and 15 also use the upper entries in ``lanes``. One of the
 partition's, the unpacker's root gate closed during ``rst``, is caught since
 the ``rst`` of ``idle_data`` lasts one cycle and meets partitions that read
-idle headers. The survivors left cannot be caught at the ports:
+idle headers. The survivors left cannot be caught at the ports. The clock
+inverted at the clock gate of lane 0's first entry group, and ``scan_clk``
+inverted at lane 1's clock mux, stay untested, as for lane 1 above. The other
+four only give registers or a RAM edges that change nothing at the ports, and
+each of them now fails an assertion in the design, which the RTL runs
+evaluate. The pipe's mutant was listed here as its root gate's enable, while
+the draw's text names the control gate below it, so the table has both:
 
-- RAM 0 of bank 1 read in every cycle. The readout loads only the data of a
-  RAM that an update has written, and the add stage only the data of an
-  update's read, so the extra reads are never used. Applied by hand to every
-  bank, it passes all ten runs.
-- The reply step of ``u_port_6`` falling back to 0 while a read reply waits
-  for the ring. The reply then leaves up to two cycles later and reads the
-  register again, and the interface fixes neither. Applied by hand to every
-  partition, it passes all ten runs.
-- The clock inverted at the clock gate of lane 0's first entry group, and
-  ``scan_clk`` inverted at lane 1's clock mux, as for lane 1 above.
-- The enable of a conversion pipe's root gate stuck at 1, and lane 1's
-  ``data_frame_next`` stuck at 1. Both only clock registers more often: a
-  root gate may be open at any edge, and the data bits of idle payload words
-  are never read. The second is what the bound checks of the lane_rx unit
-  test look for.
+=================================================  ===========================================
+Mutant                                             Assertion that fails, and where
+=================================================  ===========================================
+RAM 0 of bank 1 read whenever the readout selects  ``ram_read_needed`` in ``hist_bank``: a RAM
+RAM 0, because its read enable takes the readout   is read only for an update of it, or for the
+as active (the draw names the net by its other     readout of it once written. Every run fails
+name, ``u_clear_gate.enable``)                     in the first cycles after ``rst``.
+the reply step of ``u_port_6`` falling from 2 to   ``reply_step_held`` in ``port_regs``: step 2
+0 in a read reply, at the edge at which the reply  holds until the cycle after the reply leaves.
+leaves or while it waits for the ring              Every run fails at its first read of
+                                                   partition 6.
+the enable of a conversion pipe's root gate stuck  ``pipe_root_closed`` in ``cell_convert``: the
+at 1                                               root gate is closed in the cycle after one in
+                                                   which the pipe held no cell, loaded none, had
+                                                   none due and saw no ``rst`` at the pin. Every
+                                                   run fails right after ``rst``.
+the enable of pipe 0's control gate stuck at 1,    ``pipe_control_closed`` in ``cell_convert``:
+below its root gate (the draw's text is ``'rst ||  the control gate is closed while the pipe
+(|load_window)' stuck at 1``)                      holds no cell and none arrives, and
+                                                   ``pipe_root_open``, since the root gate is
+                                                   closed then. Every run fails right after
+                                                   ``rst``.
+lane 1's ``data_frame_next`` stuck at 1            ``idle_input_unclocked`` in ``lane_rx``: the
+                                                   payload of an idle frame clocks no data bit
+                                                   of the input register, with the frame kind
+                                                   followed from the pins as the bound checks
+                                                   do. Every run fails on the first idle frame.
+=================================================  ===========================================
+
+The sign-off's mutant check reads the RTL through Yosys without its
+assertions and simulates that, so the four still count as survivors in its
+draw. ``make eco-mutant-kills`` applies each mutant of the table by hand to
+the patched sources (``tests/cases/mutant_*.patch``), in bank 1,
+``u_port_6``, pipes 1 and 0 and lane 1 of every partition, and runs
+``idle``. It fails unless ``idle`` passes without a mutant and stops on the
+mutant's own assertion with each of them. The same assertions also stop
+every other run on each mutant.
 
 The ten runs reach 99.8% of the top's lines and 99.3% of its branches, and
 100% of the partition's lines and 99.4% of its branches, with the same
