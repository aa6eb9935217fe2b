diff --git a/doc/design_review.rst b/doc/design_review.rst
index 0713c70..90e7309 100644
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -118,9 +118,10 @@ which found five more cases.
        overflow the smaller register-file buffer.
      - The threshold of three credits applies to each operation that reserves a beat,
        configuration reads included.
-     - ``test=credits`` of the ECO revision, in which a configuration read, an atomic and shared
-       and global loads each wait with two credits and issue on the third
-       (``scripts/run_eco_bench.sh``, and the bench of the ECO revision's sign-off)
+     - an assertion in the issue stage on every reservation, and ``test=credits`` of this
+       revision, in which a configuration read, an atomic and shared and global loads each wait
+       with two credits and issue on the third (``scripts/run_eco_bench.sh``, and the bench of the
+       ECO revision's sign-off)
    * - S2
      - A two-entry input queue with a registered ``req_ready`` accepted only one request every other
        cycle.
diff --git a/doc/integration.rst b/doc/integration.rst
index 305836e..ca9c6d7 100644
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -175,5 +175,7 @@ What the register file must do
 - Accept beats in the order they come. Shared loads, atomics and configuration reads return in
   request order, while a global load returns one beat for each line in the L1's response order.
 
-A planned change of the block lets it work with a register file that has two fewer buffer entries.
-Until then the block issues any operation while at least one credit is available.
+The block reserves a beat only while at least three credits are available, so at least two of the
+credits given are always unused. A register file with two fewer buffer entries can therefore keep
+giving one credit for each of its former entries, and it must give at least three. The base
+revision, before the first ECO, issued any operation while at least one credit was available.
diff --git a/doc/interface.rst b/doc/interface.rst
index 0e85be3..eb9ee9f 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -164,15 +164,18 @@ Request
    in a cycle when the input queue will have a free entry after the previous cycle and the block is
    out of reset. It is also held low in the cycle after a line return was refused the issue slot,
    so that a buffered response is never held back for long (*Appledore-LSU specification*, section
-   Line returns). Full-word shared loads and stores without conflicts are accepted at one a cycle
-   while credits are available.
+   Line returns). Full-word shared stores without conflicts are accepted at one a cycle, and so
+   are such loads while at least three credits are available.
 
 Writeback
    A beat is one cycle with ``wb_valid`` high. There is no ready signal, and the register file must
    take every beat. The block starts with no credits, adds one at each edge at which ``wb_credit``
    is 1, and uses one for each beat it will send. The register file must therefore send one credit
-   for each entry it frees and must not have more than 127 credits outstanding. Beats can follow
-   each other in consecutive cycles.
+   for each entry it frees and must not have more than 127 credits outstanding. An operation that
+   returns a beat issues only while at least three credits are available (see Ordering and shared
+   resources), so the register file must give at least three, and at least two of the credits
+   given are always unused.
+   Beats can follow each other in consecutive cycles.
 
 L1 request
    The block holds ``l1req_valid`` and all ``l1req_*`` fields unchanged from the cycle in which
@@ -475,9 +478,9 @@ Timing
 
 Cycle 0 is the cycle of a request's transfer. A shared load without conflicts has ``wb_valid`` high
 in cycle 7, and the limit is 8 cycles, plus one for each further conflict way. This holds when no
-earlier request still has passes to issue in cycle 2 and a credit is available. Line returns never
-delay it. Each pass of an earlier request that is still issuing adds a cycle, and the cycle
-after an atomic or sub-word store pass carries no SRAM pass.
+earlier request still has passes to issue in cycle 2 and at least three credits are available.
+Line returns never delay it. Each pass of an earlier request that is still issuing adds a cycle,
+and the cycle after an atomic or sub-word store pass carries no SRAM pass.
 
 The block accepts one request a cycle and issues one pass a cycle. A shared instruction takes one
 pass for each conflict way, atomics and sub-word stores take two cycles a pass, and a global
@@ -592,10 +595,18 @@ address or resource, and says where the order is free.
        therefore counts as not outstanding, but once the id has been given to a new load the block
        cannot tell, so the L1 must not repeat a response.
    * - credits running out
-     - In this revision every operation waits at issue while no credit is available, configuration
-       writes and stores included, and a global load also waits before each line. Nothing is
-       dropped. Requests behind it wait in the input queue, and ``req_ready`` falls when the queue
-       is full. Line returns of earlier loads still go out.
+     - An operation that returns a beat (a shared or global load, an atomic or a configuration
+       read, empty masks included) waits at issue while fewer than three credits are available.
+       Beats already reserved and not yet sent are not available, so after the reservation at
+       least two credits are left. The check is made at every reservation. A shared load or an
+       atomic reserves its beat at its first pass and then issues its further passes without
+       waiting, while a global load checks before each line group and can stop between two of its
+       lines. Stores, shared and global, never wait for credits, but they still wait behind an
+       earlier request that does. A ``CAS_OPERAND``, a configuration write and a reserved
+       operation wait while no credit is available. Nothing is dropped. Requests behind a waiting
+       one stay in the input queue, and ``req_ready`` falls when the queue is full. Line returns of
+       earlier loads still go out. The base revision, before the first ECO, made every operation
+       wait only while no credit was available.
    * - more than 127 credits
      - The counter stays at 127 and the extra credits are lost. This is a protocol error of the
        register file.
diff --git a/doc/specification.rst b/doc/specification.rst
index 2ccecb8..95e3b82 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -212,17 +212,19 @@ Global accesses
 For global loads and stores the leader is the lowest pending lane, and the group holds all pending
 lanes with the leader's line (``line_eq``). One group is issued a cycle.
 
-A load group needs a free pending-table entry, one credit and a free request-queue entry. It
-allocates the pending entry, whose index becomes ``l1req_id``, and writes the lane scatter map (for
-each lane a valid bit, the word slot ``addr[6:2]`` and the byte offset ``addr[1:0]``) and the
-register-array entry (warp, register, size, sign). It reserves one credit and allocates a
-request-queue entry with its descriptor (load, id, the leader's line and sector mask ``4'b1111``).
-The touched sectors are computed as well, for the second ECO.
-
-A store group needs a free request-queue entry and, in the base revision, at least one credit. It
-allocates the entry with its descriptor (store, id 0, line, and the OR of the group's sectors
-``addr[6:5]``, decoded) and sends an alignment pass whose hit bits are the group. The aligned data
-and byte enables come back from the partitions four cycles later and fill that entry's data slot.
+A load group needs a free pending-table entry, a credit (three after the first ECO, see Writeback
+credits) and a free request-queue entry. It allocates the pending entry, whose index becomes
+``l1req_id``, and writes the lane scatter map (for each lane a valid bit, the word slot
+``addr[6:2]`` and the byte offset ``addr[1:0]``) and the register-array entry (warp, register, size,
+sign). It reserves one credit and allocates a request-queue entry with its descriptor (load, id, the
+leader's line and sector mask ``4'b1111``). The touched sectors are computed as well, for the second
+ECO.
+
+A store group needs a free request-queue entry and, in the base revision, at least one credit (none
+after the first ECO). It allocates the entry with its descriptor (store, id 0, line, and the OR of
+the group's sectors ``addr[6:5]``, decoded) and sends an alignment pass whose hit bits are the
+group. The aligned data and byte enables come back from the partitions four cycles later and fill
+that entry's data slot.
 
 Request queue
 -------------
@@ -245,6 +247,14 @@ configuration read and an empty-mask global load reserve at their first pass, an
 reserves one for each line group. Which operations wait for credits is given in *Appledore-LSU
 interface*, section Ordering and shared resources. The counter saturates at 127.
 
+The check is ``credit_ok`` in front of ``head_go``. In the base revision every operation waits
+while the counter is zero, except the later passes of a shared instruction that has started and
+already holds its beat. The first ECO changes only this term. For an operation that reserves a
+beat the counter is compared with three, stores (pass kinds STORE, STORE_RMW and ALIGN) pass at
+any count, and the other operations keep the check against zero. The started term stays, and
+since every line group of a global load reserves, a global load is checked again before each
+group.
+
 Line returns
 ------------
 
@@ -1003,16 +1013,16 @@ partitions, the macro placement and the clock tree as they are. New flops join a
 leaf and are stitched into an existing scan chain by the script. The spine's low cell density
 leaves room to place and route them next to the logic they change.
 
-The first ECO is for a register file with two fewer buffer entries. It will change the credit check
-in the issue stage so that an operation that reserves a beat waits while fewer than three credits
-are available, counting beats already reserved. This applies to loads, atomics and configuration
-reads alike, and to each line group of a global load, because a configuration read fills a
-register-file entry like any load. Stores will not wait for credits. The change is a 7-bit
-compare and a select, well under the limit. Its test plan runs the bench on the patched RTL with
-the register file model at three credits and checks that a shared load, an atomic and a
-configuration read each wait with two credits and issue on the third pulse, that stores issue with
-none, and that a global load over 32 lines completes with three. The patched netlist is proven
-equivalent to the patched RTL.
+The first ECO is for a register file with two fewer buffer entries. In the ECO revision the credit
+check in the issue stage makes an operation that reserves a beat wait while fewer than three credits
+are available, counting beats already reserved, so two credits are always left over for the entries
+that the register file lost. This applies to loads, atomics and configuration reads alike, and to
+each line group of a global load, because a configuration read fills a register-file entry like any
+load. Stores do not wait for credits. The change is a 7-bit compare and a select and adds no flop,
+well under the limit. Its test plan runs the bench on the patched RTL with the register file model
+at three credits and checks that a shared load, an atomic and a configuration read each wait with
+two credits and issue on the third pulse, that stores issue with none, and that a global load over
+32 lines completes with three. The patched netlist is proven equivalent to the patched RTL.
 
 The second ECO will make bit 0 of the control register (``LOAD_SECTOR``) writable. When it is set,
 line loads will carry the touched-sector mask in ``l1req_sector`` instead of ``4'b1111``. The issue
diff --git a/model/lsu_model_pkg.sv b/model/lsu_model_pkg.sv
index 02c8c72..00e70fe 100644
--- a/model/lsu_model_pkg.sv
+++ b/model/lsu_model_pkg.sv
@@ -7,6 +7,9 @@ package lsu_model_pkg;
   localparam int WORDS = 16384;
   localparam int CREDIT_LIMIT = 127;
 
+  // An op that reserves a beat issues only with this many credits available
+  localparam int CREDIT_THRESHOLD = 3;
+
   // Request operations
   localparam logic [4:0] OP_LOAD_SHARED        = 5'h00;
   localparam logic [4:0] OP_STORE_SHARED       = 5'h01;
@@ -170,6 +173,12 @@ package lsu_model_pkg;
     return -1;
   endfunction
 
+  // A reservation leaves at least CREDIT_THRESHOLD - 1 credits unused, and the credits given since
+  // reset therefore cover the beats sent with that many to spare
+  function automatic bit beat_within_credits(longint beats, longint credits);
+    return beats + longint'(CREDIT_THRESHOLD - 1) <= credits;
+  endfunction
+
   function automatic int ones(logic [31:0] lanes);
     int count = 0;
     for (int lane = 0; lane < LANES; lane++) count += int'(lanes[lane]);
@@ -976,7 +985,9 @@ package lsu_model_pkg;
         if (!credits_checked) return "";
         range.low = credits_low - reserved_beats;
         range.high = credits_high - reserved_beats;
-        if (range.low < 0) range.low = 0;
+
+        // The read waits for its own credits like a load
+        if (range.low < CREDIT_THRESHOLD) range.low = CREDIT_THRESHOLD;
         if (range.low > CREDIT_LIMIT) range.low = CREDIT_LIMIT;
         if (range.high > CREDIT_LIMIT) range.high = CREDIT_LIMIT;
       end
diff --git a/rtl/top/issue_stage.sv b/rtl/top/issue_stage.sv
index fe97624..7be12a1 100644
--- a/rtl/top/issue_stage.sv
+++ b/rtl/top/issue_stage.sv
@@ -273,6 +273,7 @@ module issue_stage
   logic                group_started_q;
   logic                sram_busy_q;
   logic                return_open_q;
+  logic                store_op;
   logic                credit_ok;
   logic                bubble_ok;
   logic                resource_ok;
@@ -288,7 +289,17 @@ module issue_stage
   assign issue_enable = rst_q1_n & rst_q2_n;
   assign global_op    = instruction.global_load | instruction.global_store;
 
-  assign credit_ok   = (credit_q != '0) | (started_q & ~global_op);
+  // Credit check
+  // An op that reserves a beat waits while fewer than three credits are left, which keeps two in
+  // hand for a register file with two fewer buffer entries. A global load checks again before
+  // every line group, since each group reserves a beat. Stores never wait, and CAS operands,
+  // config writes and reserved ops still wait for one credit.
+  localparam logic [CREDIT_W-1:0] BEAT_CREDITS = CREDIT_W'(3);
+
+  assign store_op  = instruction.kind inside {PASS_STORE, PASS_STORE_RMW, PASS_ALIGN};
+  assign credit_ok = (instruction.reserves_beat ? credit_q >= BEAT_CREDITS : credit_q != '0)
+                   | store_op | (started_q & ~global_op);
+
   assign bubble_ok   = ~(sram_busy_q & instruction.sram_pass);
   assign resource_ok = ~(global_op & pending_any)
                      | (rq_free & (pt_free_valid | instruction.global_store));
@@ -441,7 +452,7 @@ module issue_stage
 
   // Writeback credits
   // A beat is reserved at the first pass of a shared load, an atomic or a config read, and at
-  // every line group of a global load. Every op waits while no credit is left.
+  // every line group of a global load.
   // The pulse is sampled by a register that leaves reset with the first stage. A pulse counts
   // from the edge after the one that first samples rst_n high, and it is added a cycle later.
   logic reserve;
@@ -467,7 +478,8 @@ module issue_stage
   // Head held for this cycle only
   // A head that does not issue keeps its credits, so with a pulse in flight the next cycle's
   // credit check sees credit_up. The read-modify-write bubble lasts one cycle.
-  assign credit_ok_up = (credit_up != '0) | (started_q & ~global_op);
+  assign credit_ok_up = (instruction.reserves_beat ? credit_up >= BEAT_CREDITS : credit_up != '0)
+                      | store_op | (started_q & ~global_op);
   assign head_waits_one_cycle = compared & ~line_group_op & resource_ok
                               & (credit_pulse_q ? credit_ok_up : credit_ok);
 
@@ -748,8 +760,8 @@ module issue_stage
         else $error("SRAM pass in the cycle after a read-modify-write pass");
       assert (!(compared && group_done != (remaining == '0)))
         else $error("group completion disagrees with the retired lanes");
-      assert (!(reserve && credit_q == '0))
-        else $error("credit reserved while none was left");
+      assert (!(reserve && credit_q < BEAT_CREDITS))
+        else $error("beat reserved with fewer than three credits left");
       assert (!(pt_alloc && !pt_free_valid))
         else $error("pending entry allocated while none was free");
       assert (!(rq_alloc && !rq_free))
diff --git a/tb/README.rst b/tb/README.rst
index 61a75d2..fcf13ef 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -11,16 +11,19 @@ return by its warp, register and lanes.
 
 Around the block sit two small models. The L1 model keeps a memory image of every line, answers loads
 after a random latency and in random order, toggles ``l1req_ready`` at random and can hold its responses
-or send a response with an id of our choosing. The register file model hands out a given number of
-credits after reset and returns one some cycles after each beat. Everything is sampled and driven at the
-falling clock edge, so the bench never races the block's rising edge.
+or send a response with an id of our choosing. The register file model has a given number of buffer
+entries and hands out two credits more than that after reset, because the block always leaves two
+credits unused. Each beat takes an entry, which is freed some cycles later with one credit. Everything is
+sampled and driven at the falling clock edge, so the bench never races the block's rising edge.
 
 Checks
 ------
 
 Besides the data of every beat and line request, the bench checks these rules on every cycle:
 
-* no beat arrives beyond the credits counted since reset,
+* every beat finds a free register file entry, and the credits counted since reset exceed the beats by at
+  least two,
+* a ``CREDITS`` read returns at least three, because the read itself waits for three credits,
 * an L1 request stays valid and unchanged until it is taken, and no load id is reused while outstanding,
 * ``req_ready`` and ``l1rsp_ready`` are low from the first edge that samples ``rst_n`` low until the
   second edge after release, and ``req_ready`` is high after that second edge,
@@ -71,10 +74,15 @@ Each run is one ``+test=`` value. The clock period comes from ``+period_ns`` (0.
      - Coalesced stores at a line a cycle while ``l1req_ready`` falls for several cycles (R5), byte
        merging within a line (R1), stores followed by loads of the same line, and an empty mask.
    * - ``credits``
-     - Credit pulses around the end of reset, of which only those from the second edge on count (R6).
-       Nothing issues without a credit, stores included. Empty-mask loads, atomics and config reads take
-       one credit each. A 32-line load with two credits (R3), traffic with three credits and with one,
-       and the counter saturating at 127.
+     - Credit pulses around the end of reset, of which only those from the second edge on count (R6): two
+       of them hold the loads back and a third lets one through. With no credit, shared and global stores
+       issue while a load waits through one and two credits and issues on the third. An atomic, a config
+       read and empty and one-line loads each wait with two credits and issue on the third. A
+       ``CAS_OPERAND``, a config write and a reserved operation each wait for one credit. With three
+       credits (one register file entry): empty-mask requests, loads back to back, a 32-pass atomic and
+       an 8-way conflict with one beat in flight, a 32-line load with the L1 holding its responses (one
+       line request goes out) and without (R3), and random traffic. Random traffic with four credits and
+       the counter saturating at 127.
    * - ``config``
      - Every register index after reset, the reserved CONTROL bit, writes to read-only registers, every
        reserved operation (BAD_OP), an unexpected and a repeated L1 id (UNEXPECTED_ID), two broken CAS
@@ -164,8 +172,8 @@ response's time and the read's issue are not tied.
 Coverage and mutants
 --------------------
 
-The figures below come from the coverage and mutants groups of the sign-off command, run from the
-repository root at each level::
+The figures below were taken on the base revision, before the ECOs. They come from the coverage and
+mutants groups of the sign-off command, run from the repository root at each level::
 
     signoff run signoff/appledore_lsu.toml -j 3 --only coverage,mutants --out DIR
     signoff run signoff/bank_partition.toml -j 3 --only coverage,mutants --out DIR
@@ -226,6 +234,20 @@ kill them.
 The compare-and-swap case of review finding R7 at 16 lanes a pass runs in ``make lanes16``, outside the
 signed-off bench.
 
+ECO revision
+------------
+
+The bench checks the ECO revision. There an operation that reserves a beat waits while fewer than three
+credits are available, and stores never wait (*Appledore-LSU interface*, section Ordering and shared
+resources). On the base revision's RTL the ``credits`` run fails, because loads issue there with one or
+two credits and stores wait for one.
+
+A credit check that compares with three only at an instruction's first reservation lets the later line
+groups of a global load go out with one credit. ``tests/cases/eco1_first_reservation_mutant.patch`` makes
+that change in a copy of the first ECO's sources (``git apply``), and the ``credits`` run must then fail.
+It does: three line requests of the held 32-line load go out instead of one, and the beats that follow
+find the register file's single entry taken and leave fewer than two credits unused.
+
 Running
 -------
 
diff --git a/tb/appledore_lsu_tb.sv b/tb/appledore_lsu_tb.sv
index 8af02b9..b545e40 100644
--- a/tb/appledore_lsu_tb.sv
+++ b/tb/appledore_lsu_tb.sv
@@ -104,6 +104,7 @@ module appledore_lsu_tb;
   int         lanes_per_pass = 32;
 
   wire register_file_credit;
+  int  register_file_full_beats;
   logic forced_credit = 0;
   assign wb_credit = register_file_credit | forced_credit;
 
@@ -136,6 +137,7 @@ module appledore_lsu_tb;
     .rst_n              (rst_n),
     .wb_valid           (wb_valid),
     .wb_credit          (register_file_credit),
+    .full_beats         (register_file_full_beats),
     .entries            (rf_entries),
     .first_credit_delay (rf_first_delay),
     .delay_min          (rf_delay_min),
@@ -470,6 +472,7 @@ module appledore_lsu_tb;
 
   // Counts and figures
   longint counted_credits = 0;
+  int     full_beats_seen = 0;
   longint credit_history [64];
   longint beats_since_reset = 0;
   bit     credit_saturated = 0;
@@ -581,6 +584,12 @@ module appledore_lsu_tb;
       saturated_reserved = model.reserved_beats;
     end
 
+    // The register file had room for every beat so far
+    if (register_file_full_beats != full_beats_seen) begin
+      report($sformatf("a beat found all %0d register file entries taken", rf_entries));
+      full_beats_seen = register_file_full_beats;
+    end
+
     // Writeback beat present after this edge
     if (judging) begin
       if ($isunknown(wb_valid)) report("wb_valid is unknown");
@@ -614,9 +623,9 @@ module appledore_lsu_tb;
     beats_total++;
     beats_since_reset++;
     last_progress_edge = edge_number;
-    if (beats_since_reset > counted_credits) begin
-      report($sformatf("%s is beat %0d since reset but only %0d credits were given", beat.describe(),
-                       beats_since_reset, counted_credits));
+    if (!beat_within_credits(beats_since_reset, counted_credits)) begin
+      report($sformatf("%s is beat %0d since reset but only %0d credits were given, fewer than %0d to spare",
+                       beat.describe(), beats_since_reset, counted_credits, CREDIT_THRESHOLD - 1));
     end
     if (model.match_line_beat(beat, problem, response_edge)) begin
       int return_wait = int'(beat_edge - response_edge);
@@ -1370,48 +1379,120 @@ module appledore_lsu_tb;
     sync();
   endtask
 
-  // Credit rules: few credits, the first credits after reset, empty masks
+  // Credit rules: the threshold, the first credits after reset, stores without credits, empty masks
   task automatic test_credits();
     int rows [$];
     logic [32:0] lines [$];
     int beats;
+    lsu_request waiting [$];
     stimulus.row_list(rows, 0, 8);
     stimulus.line_list(lines, 40);
 
-    // Pulses one and two edges after release count, earlier ones do not
+    // Pulses one and two edges after release count, earlier ones do not. Two credits hold the loads
+    // back and a third lets exactly one through.
     while (!judging || in_reset || edge_number < release_edge + 2) tick();
     initialise_rows(rows);
     beats = beats_total;
     repeat (3) send(stimulus.conflict_free_load(rows, 0));
+    expect_quiet(60, "loads issued with the two credits counted after reset");
+    force_pulses = 1;
     tick(60);
-    if (beats_total - beats != 2) begin
-      report($sformatf("%0d beats with two credits counted after reset, expected 2", beats_total - beats));
+    if (beats_total - beats != 1) begin
+      report($sformatf("%0d beats on the third credit after reset, expected 1", beats_total - beats));
     end
     rf_hold = 0;
     drain();
-    begin
-      lsu_request request = stimulus.config_read(REG_CREDITS);
-      send(request);
-      drain();
-    end
+    send(stimulus.config_read(REG_CREDITS));
+    drain();
 
-    // No credit, no issue, stores included
+    // Stores issue without a credit, and a load waits through one and two
     forced_offsets.delete();
-    rf_entries = 0;
+    rf_entries = 8;
     rf_hold = 1;
     reset_block(3);
     begin
-      lsu_request store = stimulus.new_request(OP_STORE_GLOBAL, SIZE_WORD, '1);
-      lsu_request load = stimulus.conflict_free_load(rows, 0);
-      stimulus.place_global(store, lines, 2);
-      send(store);
+      lsu_request global_store = stimulus.new_request(OP_STORE_GLOBAL, SIZE_WORD, '1);
+      lsu_request load = stimulus.new_request(OP_LOAD_SHARED, SIZE_WORD, '1);
+      int base = accepted_total;
+      stimulus.place_global(global_store, lines, 2);
+      send(global_store);
+      repeat (6) begin
+        lsu_request store = stimulus.any_request(OP_STORE_SHARED);
+        store.mask |= 32'h1;
+        stimulus.place_random_shared(store, rows, stimulus.pick(1, 32));
+        send(store);
+        for (int lane = 0; lane < LANES; lane++) load.address[lane] = store.address[lane];
+      end
       send(load);
-      expect_quiet(50, "requests issued without a credit");
+      beats = beats_total;
+      for (int cycle = 0; cycle < 300; cycle++) begin
+        if (accepted_total - base == 8 && model.expected_lines.size() == 0) break;
+        tick();
+      end
+      if (accepted_total - base != 8 || model.expected_lines.size() != 0) begin
+        report($sformatf("stores waited for credits: %0d of 8 requests taken, %0d L1 store requests left",
+                         accepted_total - base, model.expected_lines.size()));
+      end
+      expect_quiet(20, "load issued without a credit");
+      for (int credits = 1; credits < CREDIT_THRESHOLD; credits++) begin
+        force_pulses = 1;
+        expect_quiet(30, $sformatf("load issued with %0d credits", credits));
+      end
       force_pulses = 1;
       tick(30);
-      rf_hold = 0;
-      drain();
+      if (beats_total - beats != 1) report("the load did not issue on the third credit");
+    end
+
+    // Each op that reserves a beat waits with two credits and issues on the third
+    waiting.push_back(stimulus.new_request(stimulus.random_atomic(), SIZE_WORD, '1));
+    stimulus.place_random_shared(waiting[0], rows, 4);
+    waiting.push_back(stimulus.config_read(REG_CREDITS));
+    waiting.push_back(stimulus.new_request(OP_LOAD_SHARED_SIGNED, SIZE_HALF, '0));
+    waiting.push_back(stimulus.new_request(OP_LOAD_GLOBAL, SIZE_WORD, '1));
+    stimulus.place_global(waiting[3], lines, 1);
+    waiting.push_back(stimulus.new_request(OP_LOAD_GLOBAL_SIGNED, SIZE_BYTE, '0));
+    foreach (waiting[index]) begin
+      beats = beats_total;
+      send(waiting[index]);
+      expect_quiet(30, $sformatf("%s issued with two credits", op_name(waiting[index].op)));
+      force_pulses = 1;
+      tick(40);
+      if (beats_total - beats != 1) begin
+        report($sformatf("%s did not issue on the third credit", op_name(waiting[index].op)));
+      end
+    end
+    rf_hold = 0;
+    drain();
+
+    // CAS operands, config writes and reserved ops wait for one credit
+    for (int kind = 0; kind < 3; kind++) begin
+      lsu_request request;
+      int base;
+      case (kind)
+        0: request = stimulus.new_request(OP_CAS_OPERAND, SIZE_WORD, '1);
+        1: request = stimulus.config_write(REG_CONTROL, 32'h0);
+        default: request = stimulus.new_request(5'h05, SIZE_WORD, '1);
+      endcase
+      if (kind != 1) stimulus.place_conflict_free(request, rows);
+      rf_hold = 1;
+      reset_block(3);
+      base = accepted_total;
+      send(request);
+      repeat (5) begin
+        lsu_request store = stimulus.new_request(OP_STORE_SHARED, SIZE_WORD, '1);
+        stimulus.place_conflict_free(store, rows);
+        send(store);
+      end
+      tick(40);
+      if (accepted_total - base == 6) report($sformatf("%s issued without a credit", op_name(request.op)));
+      force_pulses = 1;
+      for (int cycle = 0; cycle < 60 && accepted_total - base < 6; cycle++) tick();
+      if (accepted_total - base != 6) begin
+        report($sformatf("%s did not issue on the first credit", op_name(request.op)));
+      end
     end
+    rf_hold = 0;
+    drain();
 
     // Empty masks return one beat and take one credit each
     rf_entries = 1;
@@ -1431,38 +1512,55 @@ module appledore_lsu_tb;
       drain();
     end
 
-    // A 32-line load with two credits
-    rf_entries = 2;
-    l1_ready_percent = 50;
-    l1_latency_min = 1;
-    l1_latency_max = 20;
-    reset_block(3);
-    repeat (3) begin
-      lsu_request request = stimulus.new_request(OP_LOAD_GLOBAL, stimulus.random_size(), '1);
-      stimulus.place_scattered(request, lines);
-      send(request);
+    // Three credits keep one beat in flight: loads back to back, a multi-pass atomic, conflicts
+    initialise_rows(rows);
+    repeat (24) send(stimulus.conflict_free_load(rows, 0));
+    begin
+      lsu_request atomic = stimulus.new_request(OP_ATOMIC_ADD, SIZE_WORD, '1);
+      lsu_request conflicted = stimulus.new_request(OP_LOAD_SHARED, SIZE_WORD, '1);
+      logic [39:0] address = stimulus.shared_address(stimulus.pick(0, 31), stimulus.random_row(rows), 0);
+      for (int lane = 0; lane < LANES; lane++) atomic.address[lane] = address;
+      stimulus.place_conflicts(conflicted, 8, rows);
+      send(atomic);
+      send(stimulus.conflict_free_load(rows, 0));
+      send(conflicted);
+      send(stimulus.config_read(REG_CREDITS));
     end
     drain();
 
-    // The same with an L1 that sits on its responses for a while
+    // A 32-line load with three credits and an L1 that holds its responses: one line group goes out
+    // and the next waits for its credit
+    l1_ready_percent = 50;
+    l1_latency_min = 1;
+    l1_latency_max = 20;
     l1_hold = 1;
     begin
       lsu_request request = stimulus.new_request(OP_LOAD_GLOBAL_SIGNED, SIZE_HALF, '1);
+      int lines_before = line_requests_total;
       stimulus.place_scattered(request, lines);
       send(request);
       send(stimulus.conflict_free_load(rows, 0));
+      tick(80);
+      if (line_requests_total - lines_before != 1) begin
+        report($sformatf("%0d line requests went out with three credits and no response, expected 1",
+                         line_requests_total - lines_before));
+      end
     end
-    tick(80);
     l1_hold = 0;
     drain();
 
-    // Random traffic with three credits, then one
-    rf_entries = 3;
-    reset_block(3);
-    initialise_rows(rows);
+    // The same without holding
+    repeat (3) begin
+      lsu_request request = stimulus.new_request(OP_LOAD_GLOBAL, stimulus.random_size(), '1);
+      stimulus.place_scattered(request, lines);
+      send(request);
+    end
+    drain();
+
+    // Random traffic with three credits, then four
     repeat (150) send_random(rows, lines, 8, 0);
     drain();
-    rf_entries = 1;
+    rf_entries = 2;
     rf_delay_max = 20;
     reset_block(3);
     initialise_rows(rows);
@@ -2257,13 +2355,15 @@ module appledore_lsu_tb;
     l1_reorder = 0;
     stream_wait = 0;
 
-    // Two credits in all, both held by the register file after reset. The line load takes one, the
-    // shared load the other, and each beat gives its credit back to the register file.
-    rf_entries = 2;
+    // Two credits more than the block keeps, all held by the register file after reset. The block is
+    // kept one credit short of the threshold, so the line load and then the shared load each issue on
+    // a credit let through, and each beat gives its credit back to the register file.
+    rf_entries = CREDIT_THRESHOLD + 1;
     rf_delay_min = 1;
     rf_delay_max = 1;
     rf_hold = 1;
     reset_block(3);
+    repeat (CREDIT_THRESHOLD - 1) release_credit();
 
     for (int offer = -4; offer <= 2; offer++) begin
       lsu_request load;
@@ -2409,7 +2509,7 @@ module appledore_lsu_tb;
 
     // Settings that must hold from the first reset
     if (test_name == "credits") begin
-      rf_entries = 0;
+      rf_entries = 8;
       rf_hold = 1;
       forced_offsets = '{-1, 0, 1, 2};
     end
diff --git a/tb/lsu_register_file_model.sv b/tb/lsu_register_file_model.sv
index 5e7c360..ef8d25f 100644
--- a/tb/lsu_register_file_model.sv
+++ b/tb/lsu_register_file_model.sv
@@ -6,6 +6,7 @@ module lsu_register_file_model (
   input  logic rst_n,
   input  logic wb_valid,
   output logic wb_credit,
+  output int   full_beats,
 
   input  int   entries,
   input  int   first_credit_delay,
@@ -15,7 +16,11 @@ module lsu_register_file_model (
   input  int   seed
 );
 
-  longint due [$];
+  // The block keeps two credits in hand, so the file grants two more than it has entries
+  localparam int EXTRA_CREDITS = 2;
+
+  longint granted [$];
+  longint occupied [$];
   int initial_left;
   bit released;
   longint edge_number;
@@ -33,8 +38,17 @@ module lsu_register_file_model (
     return low + int'(next_random() % 32'(high - low + 1));
   endfunction
 
+  function automatic int earliest(longint times [$]);
+    int found = -1;
+    foreach (times[index]) begin
+      if (found < 0 || times[index] < times[found]) found = index;
+    end
+    return found;
+  endfunction
+
   initial begin
     wb_credit = 0;
+    full_beats = 0;
     initial_left = 0;
     released = 0;
     edge_number = 0;
@@ -49,27 +63,35 @@ module lsu_register_file_model (
     pulse = 0;
 
     if (!rst_n) begin
-      due.delete();
-      initial_left = entries;
+      granted.delete();
+      occupied.delete();
+      initial_left = entries + EXTRA_CREDITS;
       released = 0;
     end else begin
       if (!released) begin
         released = 1;
-        due.delete();
-        for (int index = 0; index < initial_left; index++) due.push_back(edge_number + first_credit_delay);
+        granted.delete();
+        for (int index = 0; index < initial_left; index++) granted.push_back(edge_number + first_credit_delay);
         initial_left = 0;
       end
 
-      // Each beat takes an entry, freed some cycles later
-      if (wb_valid === 1'b1) due.push_back(edge_number + 1 + longint'(pick(delay_min, delay_max)));
+      // Each beat takes an entry until its credit goes back
+      if (wb_valid === 1'b1) begin
+        if (occupied.size() >= entries) full_beats++;
+        occupied.push_back(edge_number + 1 + longint'(pick(delay_min, delay_max)));
+      end
 
-      if (!hold && due.size() > 0) begin
-        int earliest = 0;
-        foreach (due[index]) begin
-          if (due[index] < due[earliest]) earliest = index;
-        end
-        if (due[earliest] <= edge_number + 1) begin
-          due.delete(earliest);
+      // One pulse a cycle, for the earliest grant or freed entry
+      if (!hold) begin
+        int grant = earliest(granted);
+        int entry = earliest(occupied);
+        if (entry >= 0 && (grant < 0 || occupied[entry] < granted[grant])) begin
+          if (occupied[entry] <= edge_number + 1) begin
+            occupied.delete(entry);
+            pulse = 1;
+          end
+        end else if (grant >= 0 && granted[grant] <= edge_number + 1) begin
+          granted.delete(grant);
           pulse = 1;
         end
       end
