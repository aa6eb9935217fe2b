diff --git a/doc/integration.rst b/doc/integration.rst
index ca9c6d7..15c6c58 100644
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -161,8 +161,10 @@ What the L1 must do
 - Take requests whenever it likes. ``l1req_ready`` may change in any cycle, and the block holds its
   request until it is taken.
 
-In this revision ``l1req_sector`` is ``4'b1111`` for all loads. A later revision can send the
-touched sectors with loads under a control bit, once the L1 supports it.
+``l1req_sector`` is ``4'b1111`` for every load while ``CONTROL.LOAD_SECTOR`` is 0, which is its
+value after reset. Software sets the bit only for an L1 that takes sector masks on loads, and the
+line loads then carry the sectors that their lanes touch. The L1 still answers with the whole line.
+The base revision, before the second ECO, had no such bit and always sent ``4'b1111``.
 
 
 What the register file must do
diff --git a/doc/interface.rst b/doc/interface.rst
index eb9ee9f..ba9c5a8 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -126,7 +126,8 @@ Every output comes straight from a register. Lane *i* of a per-lane bus sits at
    * - ``l1req_sector``
      - out
      - 4
-     - 32-byte sectors touched by a store, ``4'b1111`` for a load
+     - 32-byte sectors touched by a store, or by a load while ``CONTROL.LOAD_SECTOR`` is 1, and
+       ``4'b1111`` for a load while it is 0
    * - ``l1req_data``
      - out
      - 1024
@@ -447,8 +448,9 @@ and to unused indices are ignored.
      - Field
    * - ``CONTROL``
      - 0
-     - ``LOAD_SECTOR``, reserved for the load sector mask. It reads 0 and ignores writes in this
-       revision.
+     - ``LOAD_SECTOR``, line loads carry the sectors that their lanes touch in ``l1req_sector``
+       while it is 1, and ``4'b1111`` while it is 0. The block uses no word of a returned line
+       outside those sectors. The bit must stay 0 unless the L1 takes sector masks on loads.
    * - ``CONTROL``
      - 1
      - ``COUNT_ENABLE``, the four counters count while it is 1
@@ -568,6 +570,15 @@ address or resource, and says where the order is free.
        line, and may come before or after beats of later requests.
    * - configuration write against operations in flight
      - A write affects all requests accepted after it and no request accepted before it.
+   * - ``LOAD_SECTOR`` written while line loads wait
+     - A load's sector mask is chosen when its line group issues and takes its entry in the L1
+       request queue. A write issues in cycle 2 at the earliest, counted from its own transfer,
+       and the bit takes its new value at the end of the cycle in which the write issues, so every
+       line group that issues from the next cycle on follows it. Line requests of earlier loads
+       have all been allocated by then and keep the mask they were given, whether they still wait
+       in the queue or are on the port. For example, when a four-line load is followed by a write
+       that sets the bit while ``l1req_ready`` is low, the load's four requests still leave with
+       ``4'b1111`` after the write, and the line requests of the next load carry their sectors.
    * - configuration read against operations in flight
      - A read returns the state after all earlier requests have issued. ``CREDITS`` includes every
        ``wb_credit`` pulse sampled at or before the edge that ends the seventh cycle before the
diff --git a/doc/specification.rst b/doc/specification.rst
index 95e3b82..cf9bfa9 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -218,7 +218,8 @@ credits) and a free request-queue entry. It allocates the pending entry, whose i
 ``addr[6:2]`` and the byte offset ``addr[1:0]``) and the register-array entry (warp, register, size,
 sign). It reserves one credit and allocates a request-queue entry with its descriptor (load, id, the
 leader's line and sector mask ``4'b1111``). The touched sectors are computed as well, for the second
-ECO.
+ECO, which puts them in the descriptor instead while ``CONTROL.LOAD_SECTOR`` is set. The select sits
+at allocation, so a later write of the bit leaves the entries already in the queue as they are.
 
 A store group needs a free request-queue entry and, in the base revision, at least one credit (none
 after the first ECO). It allocates the entry with its descriptor (store, id 0, line, and the OR of
@@ -1024,6 +1025,11 @@ at three credits and checks that a shared load, an atomic and a configuration re
 two credits and issue on the third pulse, that stores issue with none, and that a global load over
 32 lines completes with three. The patched netlist is proven equivalent to the patched RTL.
 
-The second ECO will make bit 0 of the control register (``LOAD_SECTOR``) writable. When it is set,
-line loads will carry the touched-sector mask in ``l1req_sector`` instead of ``4'b1111``. The issue
-stage already computes that mask, and the change is one flop and a 4-bit select.
+The second ECO makes bit 0 of the control register (``LOAD_SECTOR``) a flop, cleared by reset,
+readable and writable. While it is set, line loads carry the touched-sector mask in ``l1req_sector``
+instead of ``4'b1111``. The issue stage already computes that mask, and the change is the flop in
+the configuration registers, its read-back and a 4-bit select on the descriptor that the issue stage
+writes into the request queue. The bit stays clear until software sets it, because the L1's support
+for sector masks on loads is not yet approved. Its test plan reads the bit back after reset and
+after writes, checks the sector masks of line loads with the bit clear and set, and sets it while
+the line requests of an earlier load wait in the request queue.
diff --git a/model/lsu_model_pkg.sv b/model/lsu_model_pkg.sv
index 00e70fe..6775068 100644
--- a/model/lsu_model_pkg.sv
+++ b/model/lsu_model_pkg.sv
@@ -461,6 +461,7 @@ package lsu_model_pkg;
 
     // Configuration state in program order
     bit count_enable;
+    bit load_sector;
     logic [2:0] status;
     count_range_t instructions;
     count_range_t passes;
@@ -478,6 +479,9 @@ package lsu_model_pkg;
     longint control_write_edge;
     longint now;
 
+    // LOAD_SECTOR as the requests accepted so far leave it, which is what their line groups see
+    bit accepted_load_sector;
+
     // Program order
     int next_seq;
     lsu_request pending [$];
@@ -519,6 +523,8 @@ package lsu_model_pkg;
 
     function void clear_state();
       count_enable = 0;
+      load_sector = 0;
+      accepted_load_sector = 0;
       status = '0;
       instructions = '{0, 0};
       passes = '{0, 0};
@@ -654,6 +660,7 @@ package lsu_model_pkg;
       end
       if (request.op == OP_CONFIG_WRITE && request.address[0][6:2] == REG_CONTROL) begin
         control_write_edge = edge_number;
+        accepted_load_sector = request.data[0][0];
       end
       pending.push_back(request);
       advance();
@@ -671,17 +678,17 @@ package lsu_model_pkg;
       expected.size = request.size;
       expected.sign = is_signed_load(request.op);
       expected.origin = request.describe();
-      expected.sector = expected.store ? 4'b0000 : 4'b1111;
+      expected.sector = expected.store || accepted_load_sector ? 4'b0000 : 4'b1111;
       for (int lane = 0; lane < LANES; lane++) begin
         if (group[lane]) begin
           logic [4:0] slot = request.address[lane][6:2];
           logic [1:0] offset = request.address[lane][1:0];
           expected.slot[lane] = slot;
           expected.offset[lane] = offset;
+          if (expected.store || accepted_load_sector) expected.sector[slot[4:3]] = 1;
           if (expected.store) begin
             logic [3:0] bytes = access_bytes(request.size, offset);
             logic [31:0] value = placed_data(request.size, request.data[lane]);
-            expected.sector[slot[4:3]] = 1;
             for (int b = 0; b < 4; b++) begin
               if (bytes[b]) begin
                 expected.data[32*slot + 8*b +: 8] = value[8*b +: 8];
@@ -823,6 +830,7 @@ package lsu_model_pkg;
       case (index)
         REG_CONTROL: begin
           count_enable = value[1];
+          load_sector = value[0];
           control_write_edge = now;
         end
         REG_STATUS: begin
@@ -837,7 +845,7 @@ package lsu_model_pkg;
       count_range_t result = '{0, 0};
       case (index)
         REG_ID:              result = '{ID_VALUE, ID_VALUE};
-        REG_CONTROL:         result = '{{30'd0, count_enable, 1'b0}, {30'd0, count_enable, 1'b0}};
+        REG_CONTROL:         result = '{{count_enable, load_sector}, {count_enable, load_sector}};
         REG_STATUS:          result = '{status, status};
         REG_INSTRUCTIONS:    result = instructions;
         REG_PASSES:          result = passes;
diff --git a/rtl/top/config_registers.sv b/rtl/top/config_registers.sv
index 11ff343..beb7b40 100644
--- a/rtl/top/config_registers.sv
+++ b/rtl/top/config_registers.sv
@@ -11,6 +11,7 @@ module config_registers
   output logic [DATA_W-1:0]   read_data,
 
   input  logic [CREDIT_W-1:0] credits,
+  output logic                load_sector,
 
   input  logic                unexpected_id,
   input  logic                bad_op,
@@ -34,7 +35,6 @@ module config_registers
   logic [31:0]         line_requests;
 
   // CONTROL
-  // Bit 0 is kept for the load sector select and has no flop in this revision.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       count_enable <= 1'b0;
@@ -43,6 +43,14 @@ module config_registers
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      load_sector <= 1'b0;
+    end else if (write && index == CFG_CONTROL) begin
+      load_sector <= write_data[0];
+    end
+  end
+
   // STATUS, write one to clear
   // A new event wins over a clear in the same cycle so that it is never lost.
   assign status_set   = {cas_order, bad_op, unexpected_id};
@@ -98,7 +106,7 @@ module config_registers
   always_comb begin
     case (index)
       CFG_ID:              read_data = ID_VALUE;
-      CFG_CONTROL:         read_data = {30'd0, count_enable, 1'b0};
+      CFG_CONTROL:         read_data = {30'd0, count_enable, load_sector};
       CFG_STATUS:          read_data = {{(DATA_W - STATUS_W){1'b0}}, status};
       CFG_CREDITS:         read_data = {{(DATA_W - CREDIT_W){1'b0}}, credits};
       CFG_INSTRUCTIONS:    read_data = instructions_next;
diff --git a/rtl/top/issue_stage.sv b/rtl/top/issue_stage.sv
index 7be12a1..d37e92a 100644
--- a/rtl/top/issue_stage.sv
+++ b/rtl/top/issue_stage.sv
@@ -523,10 +523,14 @@ module issue_stage
     end
   end
 
+  // The sector mask is chosen here, when the entry is allocated, so a write of LOAD_SECTOR
+  // leaves the loads already in the request queue as they are.
+  logic load_sector;
+
   assign rq_alloc        = head_line_group;
   assign rq_alloc_store  = instruction.global_store;
   assign rq_alloc_id     = instruction.global_store ? '0 : pt_free_id;
-  assign rq_alloc_sector = instruction.global_store ? touched_sectors : 4'b1111;
+  assign rq_alloc_sector = (instruction.global_store | load_sector) ? touched_sectors : 4'b1111;
 
   // Configuration registers
   logic [DATA_W-1:0] config_value;
@@ -539,6 +543,7 @@ module issue_stage
     .write_data         (lane_data[0][2:0]),
     .read_data          (config_value),
     .credits            (credit_q),
+    .load_sector        (load_sector),
     .unexpected_id      (status_unexpected_id),
     .bad_op             (instruction_done & instruction.reserved),
     .cas_order          (instruction_done & instruction.cas_out_of_order),
diff --git a/tb/README.rst b/tb/README.rst
index fcf13ef..456a317 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -7,7 +7,9 @@ RTL and on a netlist. Every request that the block accepts is handed to the refe
 requests at the L1 port in their order, and the configuration register values. The model does not follow
 the pipeline cycle by cycle. Beats of shared loads, atomics, configuration reads and empty global loads
 come back in program order, while line returns come back in the order the L1 answers, so we match a line
-return by its warp, register and lanes.
+return by its warp, register and lanes. The sector mask of a line load is fixed when its line group
+issues, which follows every earlier request, so the model takes ``LOAD_SECTOR`` in the order in which
+requests are accepted.
 
 Around the block sit two small models. The L1 model keeps a memory image of every line, answers loads
 after a random latency and in random order, toggles ``l1req_ready`` at random and can hold its responses
@@ -69,7 +71,9 @@ Each run is one ``+test=`` value. The clock period comes from ``+period_ns`` (0.
    * - ``global_loads``
      - Coalesced and 32-line loads in every size and sign, out-of-order responses, ``l1req_ready``
        toggled at random (R4), back-to-back responses that fill the response buffer, held responses,
-       more lines than the pending table holds, and an empty mask.
+       more lines than the pending table holds, and an empty mask. Loads over one, two, three and four
+       sectors with ``LOAD_SECTOR`` set and clear, with stores in between, and ``LOAD_SECTOR`` set and
+       cleared while the four line requests of a load wait for the L1.
    * - ``global_stores``
      - Coalesced stores at a line a cycle while ``l1req_ready`` falls for several cycles (R5), byte
        merging within a line (R1), stores followed by loads of the same line, and an empty mask.
@@ -84,7 +88,8 @@ Each run is one ``+test=`` value. The clock period comes from ``+period_ns`` (0.
        line request goes out) and without (R3), and random traffic. Random traffic with four credits and
        the counter saturating at 127.
    * - ``config``
-     - Every register index after reset, the reserved CONTROL bit, writes to read-only registers, every
+     - Every register index after reset, both CONTROL bits read back after each write with a line load
+       behind it, ``LOAD_SECTOR`` cleared by a reset, writes to read-only registers, every
        reserved operation (BAD_OP), an unexpected and a repeated L1 id (UNEXPECTED_ID), two broken CAS
        pairs (CAS_ORDER), RW1C clearing, the event counters, and config writes ordered against requests
        in flight. Then every register index again after a reset that comes with all three STATUS flags
@@ -124,7 +129,7 @@ Each run is one ``+test=`` value. The clock period comes from ``+period_ns`` (0.
        return may not start in the cycle in which the credit is added).
    * - ``random`` with ``+seed=1`` and ``+seed=2``
      - Random legal traffic of every kind, with random L1 and register file behaviour, checked against
-       the model.
+       the model. Its CONTROL writes set ``LOAD_SECTOR`` at random.
 
 Figures
 -------
@@ -248,6 +253,16 @@ that change in a copy of the first ECO's sources (``git apply``), and the ``cred
 It does: three line requests of the held 32-line load go out instead of one, and the beats that follow
 find the register file's single entry taken and leave fewer than two credits unused.
 
+With the second ECO, ``CONTROL.LOAD_SECTOR`` is a flop, and while it is set line loads carry the sectors
+of their lanes. Every run with CONTROL writes then fails on RTL without the second ECO (the base
+revision or the first ECO alone), where the bit reads 0 and loads keep ``4'b1111``: ``workload``,
+``global_loads``, ``credits``, ``config``, ``reset`` and both ``random`` runs.
+``tests/cases/eco2_sector_at_output_mutant.patch`` makes the second ECO's block choose the mask when a
+request leaves the queue instead of when it enters it. The four-line load queued across the write then
+fails ``global_loads``, and ``workload`` and both ``random`` runs fail as well.
+
+Every run also passes at 16 lanes a pass (``make lanes16``) on the sources of either ECO.
+
 Running
 -------
 
diff --git a/tb/appledore_lsu_tb.sv b/tb/appledore_lsu_tb.sv
index b545e40..4552534 100644
--- a/tb/appledore_lsu_tb.sv
+++ b/tb/appledore_lsu_tb.sv
@@ -288,6 +288,22 @@ module appledore_lsu_tb;
       end
     endfunction
 
+    // All lanes on one line, over a given number of sectors picked at random
+    function void place_sectors(lsu_request request, logic [32:0] line, int sector_count);
+      int sectors [4] = '{0, 1, 2, 3};
+      for (int index = 3; index > 0; index--) begin
+        int other = pick(0, index);
+        int value = sectors[index];
+        sectors[index] = sectors[other];
+        sectors[other] = value;
+      end
+      for (int lane = 0; lane < LANES; lane++) begin
+        int slot = 8 * sectors[lane % sector_count] + pick(0, 7);
+        int offset = pick(0, 3);
+        request.address[lane] = global_address(line, slot, offset);
+      end
+    endfunction
+
     // Lane i in line i
     function void place_scattered(lsu_request request, logic [32:0] lines [$]);
       for (int lane = 0; lane < LANES; lane++) begin
@@ -1289,6 +1305,55 @@ module appledore_lsu_tb;
       send(request);
     end
     drain();
+
+    // Loads over one to four sectors with LOAD_SECTOR set and clear. Stores carry their sectors either
+    // way.
+    l1_ready_percent = 70;
+    l1_latency_max = 20;
+    for (int setting = 1; setting >= 0; setting--) begin
+      send(stimulus.config_write(REG_CONTROL, 32'(setting)));
+      for (int count = 1; count <= 4; count++) begin
+        repeat (3) begin
+          lsu_request request = stimulus.any_request(stimulus.either(OP_LOAD_GLOBAL, OP_LOAD_GLOBAL_SIGNED));
+          request.mask = '1;
+          stimulus.place_sectors(request, lines[stimulus.pick(0, 47)], count);
+          send(request);
+        end
+      end
+      repeat (6) begin
+        lsu_request load = stimulus.any_request(stimulus.either(OP_LOAD_GLOBAL, OP_LOAD_GLOBAL_SIGNED));
+        lsu_request store = stimulus.any_request(OP_STORE_GLOBAL);
+        stimulus.place_global(load, lines, 3);
+        stimulus.place_global(store, lines, 3);
+        send(load);
+        send(store);
+      end
+    end
+    drain();
+
+    // LOAD_SECTOR written while the line requests of a four-line load wait for the L1. They keep the
+    // mask they were given at issue, and the load after the write follows the new value.
+    for (int setting = 1; setting >= 0; setting--) begin
+      lsu_request earlier = stimulus.new_request(OP_LOAD_GLOBAL, SIZE_WORD, '1);
+      lsu_request later = stimulus.new_request(OP_LOAD_GLOBAL, SIZE_WORD, '1);
+      int beats = beats_total;
+      int lines_before = line_requests_total;
+      for (int lane = 0; lane < LANES; lane++) begin
+        earlier.address[lane] = stimulus.random_global_address(lines[lane % 4]);
+      end
+      stimulus.place_sectors(later, lines[4], 2);
+      l1_ready_percent = 0;
+      send(earlier);
+      send(stimulus.config_write(REG_CONTROL, 32'(setting)));
+      send(stimulus.config_read(REG_CONTROL));
+      send(later);
+      while (beats_total == beats) tick();
+      if (line_requests_total != lines_before || l1req_valid !== 1'b1) begin
+        report("the line requests of the four-line load did not wait while LOAD_SECTOR was written");
+      end
+      l1_ready_percent = 100;
+      drain();
+    end
     sync();
   endtask
 
@@ -1591,19 +1656,31 @@ module appledore_lsu_tb;
     for (int index = 0; index < 32; index++) send(stimulus.config_read(index));
     drain();
 
-    // CONTROL keeps COUNT_ENABLE alone; LOAD_SECTOR is reserved and reads 0
-    send(stimulus.config_write(REG_CONTROL, 32'hFFFF_FFFF));
+    // CONTROL reads back both of its bits, and line loads follow LOAD_SECTOR
+    for (int value = 0; value < 4; value++) begin
+      lsu_request request = stimulus.new_request(OP_LOAD_GLOBAL, SIZE_WORD, '1);
+      stimulus.place_global(request, lines, 3);
+      request.label = $sformatf("CONTROL written with %0d", value);
+      send(stimulus.config_write(REG_CONTROL, value == 3 ? 32'hFFFF_FFFF : 32'(value)));
+      send(stimulus.config_read(REG_CONTROL));
+      send(request);
+    end
+    send(stimulus.config_write(REG_CONTROL, 32'h0));
     send(stimulus.config_read(REG_CONTROL));
+    drain();
+
+    // Reset clears LOAD_SECTOR
     send(stimulus.config_write(REG_CONTROL, 32'h1));
     send(stimulus.config_read(REG_CONTROL));
+    drain();
+    reset_block(3);
+    send(stimulus.config_read(REG_CONTROL));
     begin
       lsu_request request = stimulus.new_request(OP_LOAD_GLOBAL, SIZE_WORD, '1);
-      stimulus.place_global(request, lines, 3);
-      request.label = "sector mask with LOAD_SECTOR written";
+      stimulus.place_sectors(request, lines[0], 1);
+      request.label = "first load after reset";
       send(request);
     end
-    send(stimulus.config_write(REG_CONTROL, 32'h0));
-    send(stimulus.config_read(REG_CONTROL));
 
     // Read-only registers ignore writes
     for (int index = 0; index < 12; index++) begin
