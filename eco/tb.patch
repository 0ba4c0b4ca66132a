diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -32,9 +32,9 @@
     "data": [],
     "seconds": 40,
     "timescale": "1ns/1ps",
-    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=kloop", "+test=drain", "+test=core_reset",
-                 "+test=ring_reset", "+test=ring", "+test=contract", "+test=bf16", "+test=review",
-                 "+test=protocol", "+test=contract_bound"]
+    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=kloop", "+test=drain,stall_exact",
+                 "+test=core_reset,stall_core_reset", "+test=ring_reset,stall_ring_reset", "+test=ring,stall_control",
+                 "+test=contract,stall_limits", "+test=bf16", "+test=review", "+test=protocol", "+test=contract_bound"]
   },
   "spec": "doc/specification.rst",
   "model": "tb/osb_ref_pkg.sv",
diff -ru a/tb/osb_ref_pkg.sv b/tb/osb_ref_pkg.sv
--- a/tb/osb_ref_pkg.sv
+++ b/tb/osb_ref_pkg.sv
@@ -20,6 +20,7 @@
   localparam int ST_TABLE_FULL        = 4;
   localparam int ST_HOLD_LIMIT        = 5;
   localparam int ST_FILL_SHORT        = 6;
+  localparam int ST_HEAD_STALL        = 7;
 
   // REGISTERS
   localparam int REG_STATUS     = 0;
@@ -28,6 +29,7 @@
   localparam int REG_FILLS      = 3;
   localparam int REG_WRITEBACKS = 4;
   localparam int REG_OCCUPANCY  = 5;
+  localparam int REG_STALL_LIMIT = 6;
 
   // RING PACKETS
   localparam int KIND_READ     = 0;
@@ -283,6 +285,7 @@
     osb_copy     copy;
     bit          dropped;
     bit          started;
+    bit          ended;
 
     function new(int serial_number, logic [11:0] tag_value, int consumer);
       serial = serial_number;
@@ -290,6 +293,7 @@
       op_serial = consumer;
       dropped = 0;
       started = 0;
+      ended = 0;
       copy = new(serial_number, tag_value, 0, 0);
     endfunction
 
@@ -362,6 +366,7 @@
     osb_copy     dest;
     osb_copy     held_tiles [$];
     osb_copy     superseded [$];
+    osb_fill     fills [$];               // fills that its sources wait for
     longint      accept_cycle;
     bit          latency_probe;
     int          beats_seen;
@@ -424,6 +429,28 @@
     endfunction
   endclass
 
+  // OPERATIONS AT OR BEFORE L
+  class osb_head;
+    int          serial;
+    longint      taken;                   // edge of the dop handshake
+    bit          exact;                   // nothing was ahead of it, so it entered L at that edge
+    osb_fill     fills [$];
+
+    function new(int serial_number, longint cycle);
+      serial = serial_number;
+      taken = cycle;
+      exact = 0;
+    endfunction
+
+    // It cannot leave L before every fill that it reads has had its last beat taken.
+    function bit waiting();
+      foreach (fills[k])
+        if (!fills[k].ended)
+          return 1;
+      return 0;
+    endfunction
+  endclass
+
   // RESIDENCY MODEL
   // Operations are taken in program order, so every binding is decided when the decoded operation is accepted.
   // The entry table beside it follows the allocation policy and is exact only while the bench keeps the block
@@ -435,12 +462,20 @@
     osb_copy     entry_copy [ENTRIES];
     int          victim;
     bit          alloc_exact;
-    logic [6:0]  status;
+    logic [7:0]  status;
     int unsigned stages;
     int unsigned fills;
     int unsigned writebacks;
     int          serial;
     string       last_note;
+    logic [3:0]  stall_limit;
+    bit          stall_may;               // STATUS bit 7 may read 1 while status[7] is clear
+    osb_head     heads [$];               // taken and not yet seen to leave L
+    longint      left_take;               // taken edge of the last operation seen to leave, for one more edge
+    longint      count_low;               // wait count after the last edge, at least and at most
+    longint      count_high;
+    bit          stall_low;               // HEAD_STALL in the cycle after the last edge, at least and at most
+    bit          stall_high;
 
     function new();
       reset();
@@ -460,6 +495,85 @@
       writebacks = 0;
       serial = 1000;
       last_note = "";
+      stall_limit = 4'd12;
+      stall_may = 0;
+      heads.delete();
+      left_take = -1;
+      count_low = 0;
+      count_high = 0;
+      stall_low = 0;
+      stall_high = 0;
+    endfunction
+
+    // HEAD STALL
+    // Model rule: the wait counter counts the cycles in which the operation in L stays there, one cycle late. For
+    // an operation that enters L at edge E and waits, the count after edge E+k is k-1. HEAD_STALL is a count at or
+    // above 2^(STALL_LIMIT+4) with STALL_LIMIT not 0, and STATUS bit 7 takes it at the next edge, so the bit reads 1
+    // from edge E+limit+2 on and 0 after edge E+limit+1.
+    // The ports show an operation entering L only when it is taken with nothing ahead of it, and leaving L only by
+    // its first beat, so the model keeps the count between two bounds and knows bit 7 while they agree.
+    function void head_taken(osb_op op, osb_accept result, longint cycle);
+      osb_head head;
+      head = new(op.serial, cycle);
+      if (result.stage != null)
+        head.fills = result.stage.fills;
+      heads.push_back(head);
+    endfunction
+
+    // A first beat shows that the operation and every one before it have left L.
+    function void head_left(int serial_number);
+      while (heads.size() > 0 && heads[0].serial <= serial_number) begin
+        left_take = heads[0].taken;
+        void'(heads.pop_front());
+      end
+    endfunction
+
+    // A write of STATUS bit 7 at this edge; HEAD_STALL of the cycle before still sets it.
+    function void head_clear();
+      status[ST_HEAD_STALL] = 0;
+      stall_may = 0;
+    endfunction
+
+    function bit head_known();
+      return status[ST_HEAD_STALL] == stall_may;
+    endfunction
+
+    // Called at every core edge out of reset, after the edge's port events and register writes.
+    function void head_step(longint cycle);
+      longint limit_cycles;
+      longint top;
+      if (stall_low)
+        status[ST_HEAD_STALL] = 1;
+      if (stall_high)
+        stall_may = 1;
+
+      count_low = 0;
+      count_high = 0;
+      if (heads.size() > 0) begin
+        if (heads[0].taken == cycle)
+          heads[0].exact = 1;
+        count_high = cycle - heads[0].taken - 1;
+        if (heads[0].exact && heads[0].waiting())
+          count_low = count_high;
+      end
+      if (left_take >= 0 && cycle - left_take - 1 > count_high)
+        count_high = cycle - left_take - 1;
+      left_take = -1;
+      top = (longint'(1) << 20) - 1;
+      if (count_low < 0)
+        count_low = 0;
+      if (count_high < 0)
+        count_high = 0;
+      if (count_low > top)
+        count_low = top;
+      if (count_high > top)
+        count_high = top;
+
+      limit_cycles = longint'(1) << (stall_limit + 4);
+      stall_low = stall_limit != 0 && count_low >= limit_cycles;
+      stall_high = stall_limit != 0 && count_high >= limit_cycles;
+      if (status[ST_HEAD_STALL])
+        stall_may = 1;
     endfunction
 
     function int next_serial();
@@ -608,6 +722,7 @@
     endfunction
 
     function void fill_ended(osb_fill fill);
+      fill.ended = 1;
       if (fill.copy.row_known != 4'hf)
         status[ST_FILL_SHORT] = 1;
     endfunction
@@ -834,6 +949,7 @@
             fill.copy.newest = 1;
             newest[int'(source_tag)] = fill.copy;
             bound[i] = fill.copy;
+            stage.fills.push_back(fill);
           end
         end else begin
           logic [11:0] source_tag;
diff -ru a/tb/osb_tb.sv b/tb/osb_tb.sv
--- a/tb/osb_tb.sv
+++ b/tb/osb_tb.sv
@@ -91,6 +91,7 @@
 
   // RUN STATE
   string    test_name = "workload";
+  string    test_parts [$];             // +test= names, run one after another
   int       seed = 1;
   osb_rng   rng;                        // tests and traffic
   osb_rng   drive_rng;                  // core-side drivers and the array's results
@@ -140,6 +141,7 @@
   osb_op   op_timed = null;             // offered no earlier than op_timed_cycle
   longint  op_timed_cycle = 0;
   longint  op_timed_taken = -1;
+  longint  op_timed_first = -1;         // edge of its first operand beat
   osb_fill fill_timed = null;           // first beat offered no earlier than fill_timed_cycle
   longint  fill_timed_cycle = 0;
   longint  fill_timed_taken = -1;
@@ -233,6 +235,8 @@
   logic [511:0] wb_pending_data = '0;
   logic [15:0]  wb_pending_control = '0;
   real          core_rise_time = 0.0;
+  longint       core_rise_ps = 0;
+  longint       core_period_ps = 909;
   // A stray accumulator beat timed from a ring request sent at a chosen phase of the core clock
   bit           stray_locked = 0;
   int           stray_locked_offset = 0;
@@ -257,6 +261,8 @@
   always @(posedge core_clk) begin
     cycle++;
     core_rise_time = $realtime;
+    core_rise_ps = core_edge_ps(cycle);
+    core_period_ps = core_edge_ps(2) - core_edge_ps(1);
     dop_took = 0;
     fill_took = 0;
     // A netlist started from a random state has taken its reset only after the first edges.
@@ -280,6 +286,7 @@
       core_first_edge = 0;
       core_edge();
     end
+    ring_crossing_edge();
 
     if (stray_locked) begin
       stray_locked_edges++;
@@ -488,6 +495,7 @@
       if (count > HOLD_BOUND)
         contract_breach($sformatf("operation serial %0d", op.serial), count);
       result = model.accept(op, cycle);
+      model.head_taken(op, result, cycle);
       foreach (held_before[k])
         if (!held_before[k].held) begin
           ended_holds.push_back(held_before[k]);
@@ -568,6 +576,9 @@
 
     if (stage.beats_seen == 0) begin
       stage_streams(stage.serial);
+      model.head_left(stage.serial);
+      if (op_timed != null && stage.serial == op_timed.serial)
+        op_timed_first = cycle;
       stage.dest_seen = op_dest;
       if (stage.latency_probe) begin
         int latency;
@@ -678,6 +689,7 @@
         wb_timed_beats++;
       end
       if (row == 0) begin
+        model.head_left(wb.serial);
         if (cycle - wb.accept_cycle > wb_wait_worst)
           wb_wait_worst = int'(cycle - wb.accept_cycle);
         if (wb_wait_limit > 0 && cycle - wb.accept_cycle > wb_wait_limit)
@@ -925,6 +937,7 @@
     logic [31:0] data;
     bit          force_now;
     bit          phase_lock;
+    longint      plan_ps;                     // sent only from the ring edge at this time; 0 for any
     int          id;
   } ring_request_t;
 
@@ -941,6 +954,143 @@
   longint      ring_taken_cycle = 0;
   int          ring_dense = 0;                // ring cycles left in which every slot carries a packet
 
+  // RING CROSSING
+  // The node raises its request flop at the ring edge after the one that took the packet (R1), and two core flops
+  // synchronize it. The access is made in the cycle after the second core edge that follows R1, so a read returns
+  // the registers as they stand after that edge and a write takes effect at the next one. A core edge at the same
+  // instant as R1 still samples the old request. The bench follows this for each request, and the head-stall tests
+  // confirm it at the ports through the edge at which a write of PAUSE lowers dop_ready.
+  ring_request_t crossing;
+  bit          crossing_valid = 0;
+  longint      crossing_r1_ps = 0;
+  int          crossing_edges = 0;
+  longint      sample_of [int];               // core edge after which a request's access saw the registers
+  bit          status7_of [int];              // STATUS bit 7 that the model gives for that edge
+  bit          status7_known_of [int];
+  longint      pause_edge = -1;               // edge at which a watched write of PAUSE took effect
+  bit          pause_level = 0;
+  bit          pause_watch = 0;
+
+  // Edge times come from the edge counts and the clock generators above, because $realtime may keep whole
+  // nanoseconds only.
+  function automatic longint core_edge_ps(longint edge_number);
+    longint high_ps;
+    longint low_ps;
+    high_ps = $rtoi(period_ns * 500.0 + 0.5);
+    low_ps = $rtoi((period_ns - high_ps / 1000.0) * 1000.0 + 0.5);
+    return low_ps + (edge_number - 1) * (low_ps + high_ps);
+  endfunction
+
+  function automatic longint ring_edge_ps(longint edge_number);
+    return 3337 + (edge_number - 1) * 4000;
+  endfunction
+
+  function automatic void crossing_cut();
+    crossing_valid = 0;
+    if (!crossing.write)
+      return;
+    if (crossing.address == REG_STALL_LIMIT && crossing.data[3:0] != model.stall_limit)
+      fail("a ring reset cut a write of STALL_LIMIT, so the bench cannot tell whether it landed");
+    if (crossing.address == REG_STATUS && crossing.data[ST_HEAD_STALL] && model.stall_may)
+      fail("a ring reset cut a write of STATUS bit 7, so the bench cannot tell whether it landed");
+  endfunction
+
+  // Called at every core edge, after the port events of the edge.
+  function automatic void ring_crossing_edge();
+    bit sample;
+    bit effect;
+    if (crossing_valid && ring_in_reset)
+      crossing_cut();
+    sample = 0;
+    effect = 0;
+    if (crossing_valid && core_rise_ps > crossing_r1_ps) begin
+      crossing_edges++;
+      sample = crossing_edges == 2;
+      effect = crossing_edges == 3;
+    end
+
+    if (!core_in_reset) begin
+      if (effect && crossing.write && crossing.address == REG_STATUS && crossing.data[ST_HEAD_STALL])
+        model.head_clear();
+      if (effect && crossing.write && crossing.address == REG_STALL_LIMIT)
+        model.stall_limit = crossing.data[3:0];
+      if (effect && crossing.write && crossing.address == REG_CONTROL && pause_watch) begin
+        pause_edge = cycle;
+        pause_level = crossing.data[0];
+      end
+      model.head_step(cycle);
+      // The skid is empty while PAUSE is watched, and each watched write changes it, so dop_ready turns over
+      // exactly between the first and the second edge after the write.
+      if (pause_edge >= 0 && cycle == pause_edge + 1 && dop_ready !== pause_level)
+        fail($sformatf("dop_ready is %b at the first edge after a write of PAUSE=%0d took effect", dop_ready, pause_level));
+      if (pause_edge >= 0 && cycle == pause_edge + 2) begin
+        if (dop_ready !== !pause_level)
+          fail($sformatf("dop_ready is %b two edges after a write of PAUSE=%0d took effect", dop_ready, pause_level));
+        pause_edge = -1;
+      end
+    end
+
+    if (sample) begin
+      sample_of[crossing.id] = cycle;
+      status7_of[crossing.id] = model.status[ST_HEAD_STALL];
+      status7_known_of[crossing.id] = model.head_known();
+    end
+    if (effect)
+      crossing_valid = 0;
+  endfunction
+
+  // Core edge after which a request sent from the ring edge at plan_ps sees the registers: the packet is driven at
+  // the next falling edge and taken one ring cycle after plan_ps, and R1 follows a ring cycle later.
+  function automatic longint ring_sample_edge(longint plan_ps);
+    return cycle + (plan_ps + 2 * ring_period_ps - core_rise_ps) / core_period_ps + 2;
+  endfunction
+
+  // The first ring edge, two or more ahead, whose request sees the registers after edge earliest or later, with R1
+  // at least 50 ps from a core edge.
+  function automatic longint ring_plan_edge(longint earliest, output longint sample);
+    longint plan;
+    longint phase;
+    plan = ring_rise_ps + 2 * ring_period_ps;
+    while (1) begin
+      phase = (plan + 2 * ring_period_ps - core_rise_ps) % core_period_ps;
+      sample = ring_sample_edge(plan);
+      if (sample >= earliest && phase >= 50 && phase <= core_period_ps - 50)
+        return plan;
+      plan += ring_period_ps;
+    end
+  endfunction
+
+  task automatic read_status_expect(string where);
+    int id;
+    int status;
+    logic [31:0] value;
+    id = ring_post(0, 4'(REG_STATUS), 32'd0);
+    ring_wait(id, status, value);
+    ring_status_of.delete(id);
+    ring_data_of.delete(id);
+    if (status != RS_OK)
+      fail($sformatf("%s: ring read of register %0d answered status %0d", where, REG_STATUS, status));
+    else
+      status_compare(id, value, where);
+  endtask
+
+  // Bits 6:0 as the model holds them now, bit 7 as the model gave it for the edge that the read saw.
+  function automatic void status_compare(int id, logic [31:0] value, string where);
+    logic [31:0] want;
+    if (!status7_known_of.exists(id)) begin
+      fail($sformatf("%s: the bench did not follow the access of the read", where));
+      return;
+    end
+    if (!status7_known_of[id])
+      fail($sformatf("%s: the model cannot tell STATUS bit 7 at edge %0d", where, sample_of[id]));
+    want = {24'd0, status7_of[id], model.status[6:0]};
+    if (value !== want)
+      fail($sformatf("%s: register %0d reads %08h, expected %08h", where, REG_STATUS, value, want));
+    status7_of.delete(id);
+    status7_known_of.delete(id);
+    sample_of.delete(id);
+  endfunction
+
   // Packets decided one and two edges ago: kind 0 none or not for this node, 1 a request the node takes, 2 one that must
   // be answered BUSY in its own slot.
   bit          ring_sent_valid [2];
@@ -960,11 +1110,16 @@
     ring_data_of[id] = data;
   endfunction
 
+  longint      ring_rise_ps = 0;
+  longint      ring_period_ps = 4000;
+
   always @(posedge ring_clk) begin
     bit          out_valid;
     logic [49:0] out_data;
     bit          affected;
     ring_cycle++;
+    ring_rise_ps = ring_edge_ps(ring_cycle);
+    ring_period_ps = ring_edge_ps(2) - ring_edge_ps(1);
     out_valid = ring_out_valid;
     out_data = ring_out_data;
     affected = ring_in_reset || ring_reset_previous;
@@ -1029,6 +1184,10 @@
         fail($sformatf("the slot of request %013h did not leave empty (out %013h)", sent, out_data));
       ring_taken = 1;
       ring_taken_cycle = ring_cycle;
+      crossing = ring_current;
+      crossing_valid = 1;
+      crossing_r1_ps = ring_rise_ps;
+      crossing_edges = 0;
       return;
     end
     // The access and both synchronizers take well under 16 ring cycles, so by then the response is waiting and must
@@ -1049,9 +1208,9 @@
         fail($sformatf("response %013h names address %0d, the request named %0d", out_data, out_data[35:32], ring_current.address));
       if (status == RS_BUSY)
         fail($sformatf("response %013h is BUSY for a request that the node took", out_data));
-      if (status == RS_BAD_ADDRESS && ring_current.address <= 5)
+      if (status == RS_BAD_ADDRESS && ring_current.address <= 6)
         fail($sformatf("response %013h is BAD_ADDRESS for register %0d", out_data, ring_current.address));
-      if (status == RS_OK && ring_current.address > 5)
+      if (status == RS_OK && ring_current.address > 6)
         fail($sformatf("response %013h is OK for address %0d, which has no register", out_data, ring_current.address));
       if ((ring_current.write || status == RS_BAD_ADDRESS) && out_data[31:0] !== 32'd0)
         fail($sformatf("response %013h carries data where none is due", out_data));
@@ -1069,6 +1228,11 @@
     ring_sent_kind[0] = 0;
     ring_sent_id[0] = -1;
     may_send = ring_requests.size() > 0 && !ring_in_reset && (!ring_busy || ring_requests[0].force_now);
+    if (ring_requests.size() > 0 && ring_requests[0].plan_ps > 0) begin
+      if (ring_rise_ps > ring_requests[0].plan_ps)
+        fail($sformatf("a ring request planned for %0d ps was not sent then", ring_requests[0].plan_ps));
+      may_send = may_send && ring_rise_ps == ring_requests[0].plan_ps;
+    end
     if (ring_request_first_cycle)
       may_send = may_send && ring_first_cycle;
     // A locked request leaves only where the last core edge lies about half a period back, so that its access falls
@@ -1123,13 +1287,14 @@
   endfunction
 
   function automatic int ring_post(bit write, logic [3:0] address, logic [31:0] data, bit force_now = 0,
-                                   bit phase_lock = 0);
+                                   bit phase_lock = 0, longint plan_ps = 0);
     ring_request_t request;
     request.write = write;
     request.address = address;
     request.data = data;
     request.force_now = force_now;
     request.phase_lock = phase_lock;
+    request.plan_ps = plan_ps;
     request.id = ring_next_id++;
     ring_requests.push_back(request);
     return request.id;
@@ -1243,11 +1408,12 @@
   task automatic read_registers(string where);
     int held;
     held = model.held_count();
-    ring_read_expect(REG_STATUS, {25'd0, model.status}, '1, {where, ", STATUS"});
+    read_status_expect({where, ", STATUS"});
     ring_read_expect(REG_STAGES, model.stages, '1, {where, ", STAGES"});
     ring_read_expect(REG_FILLS, model.fills, '1, {where, ", FILLS"});
     ring_read_expect(REG_WRITEBACKS, model.writebacks, '1, {where, ", WRITEBACKS"});
     ring_read_expect(REG_CONTROL, control_expect, '1, {where, ", CONTROL"});
+    ring_read_expect(REG_STALL_LIMIT, 32'(model.stall_limit), '1, {where, ", STALL_LIMIT"});
     if (model.alloc_exact)
       ring_read_expect(REG_OCCUPANCY, {18'd0, 6'(held), 2'd0, 6'(model.entries_used())}, '1, {where, ", OCCUPANCY"});
     else begin
@@ -1265,7 +1431,7 @@
 
   task automatic clear_status();
     ring_write_expect(REG_STATUS, 32'hffff_ffff, RS_OK, "clearing STATUS");
-    model.status = '0;
+    model.status[6:0] = '0;
   endtask
 
   // TESTS
@@ -1680,7 +1846,7 @@
     ring_traffic_percent = 40;
     check_registers("after reset");
 
-    for (int address = 6; address < 16; address++) begin
+    for (int address = 7; address < 16; address++) begin
       bit write;
       write = rng.chance(50);
       ring_access(write, 4'(address), rng.next(), status, value);
@@ -1688,6 +1854,14 @@
         fail($sformatf("address %0d answered status %0d, expected BAD_ADDRESS", address, status));
     end
 
+    // STALL_LIMIT keeps bits 3:0
+    for (int value = 0; value < 16; value++) begin
+      ring_write_expect(REG_STALL_LIMIT, {28'hfff_ffff, 4'(value)}, RS_OK, "STALL_LIMIT");
+      ring_read_expect(REG_STALL_LIMIT, 32'(value), '1, "STALL_LIMIT keeps only bits 3:0");
+    end
+    ring_write_expect(REG_STALL_LIMIT, (rng.next() & 32'hffff_fff0) | 32'd12, RS_OK, "STALL_LIMIT");
+    ring_read_expect(REG_STALL_LIMIT, 32'd12, '1, "STALL_LIMIT back at 12");
+
     ring_write_expect(REG_CONTROL, 32'hffff_ffff, RS_OK, "CONTROL");
     ring_read_expect(REG_CONTROL, 32'd1, '1, "CONTROL keeps only PAUSE");
     control_expect = 32'd1;
@@ -2612,6 +2786,455 @@
     contract_bound_case(5, "contract_bound, five fills ahead");
   endtask
 
+  // HEAD STALL
+  // A STAGE whose only source waits for a fill that is held back, taken at edge entry with nothing ahead of it.
+  task automatic stall_begin(longint entry, output logic [11:0] dest);
+    osb_op       op;
+    logic [11:0] source;
+    source = traffic.fresh_tag();
+    dest = traffic.fresh_tag();
+    op = traffic.push_stage(0, 0, dest, src(source, 0, 0, 1), src(source, 0, 1, 1), 0, src(0, 0, 0, 0));
+    fill_timed = traffic.fills[traffic.fills.size() - 1];
+    fill_timed_cycle = 64'h7fff_ffff_ffff_ffff;
+    op_timed = op;
+    op_timed_cycle = entry - 1;
+    op_timed_taken = -1;
+    watchdog_enable = 0;
+    while (cycle <= entry)
+      @(posedge core_clk);
+    if (op_timed_taken != entry)
+      fail($sformatf("the stalled STAGE was taken at edge %0d, planned for %0d", op_timed_taken, entry));
+  endtask
+
+  // The fill comes at last, and the tile that the STAGE made is written back.
+  task automatic stall_end(logic [11:0] dest);
+    fill_timed_cycle = cycle;
+    void'(traffic.push_op(traffic.writeback_word(dest, 0)));
+    wait_quiet();
+    watchdog_enable = 1;
+    last_progress = cycle;
+  endtask
+
+  task automatic stall_wait_until(longint last);
+    while (cycle <= last)
+      @(posedge core_clk);
+  endtask
+
+  // Posts a read of STATUS for its planned ring edge, late enough for the response timer of the ring agent.
+  task automatic stall_post_read(longint plan, longint sample, output int id);
+    stall_wait_until(sample - 200);
+    id = ring_post(0, 4'(REG_STATUS), 32'd0, 0, 0, plan);
+  endtask
+
+  task automatic stall_limit_write(int limit);
+    ring_write_expect(REG_STALL_LIMIT, 32'(limit), RS_OK, "STALL_LIMIT");
+  endtask
+
+  // A read sent from its planned ring edge must see the registers after edge sample.
+  task automatic stall_read_check(int id, longint sample, bit want, string where);
+    int status;
+    logic [31:0] value;
+    ring_wait(id, status, value);
+    ring_status_of.delete(id);
+    ring_data_of.delete(id);
+    if (status != RS_OK)
+      fail($sformatf("%s: ring read answered status %0d", where, status));
+    else if (!sample_of.exists(id) || sample_of[id] != sample)
+      fail($sformatf("%s: the read saw the registers after edge %0d, planned after %0d", where,
+                     sample_of.exists(id) ? sample_of[id] : -1, sample));
+    else if (value[ST_HEAD_STALL] !== want)
+      fail($sformatf("%s: STATUS is %08h after edge %0d", where, value, sample));
+    else
+      status_compare(id, value, where);
+  endtask
+
+  task automatic stall_status_expect(bit want, string where);
+    int id;
+    int status;
+    logic [31:0] value;
+    id = ring_post(0, 4'(REG_STATUS), 32'd0);
+    ring_wait(id, status, value);
+    ring_status_of.delete(id);
+    ring_data_of.delete(id);
+    if (status != RS_OK)
+      fail($sformatf("%s: ring read answered status %0d", where, status));
+    else if (value[ST_HEAD_STALL] !== want)
+      fail($sformatf("%s: STATUS reads %08h, expected bit 7 %b", where, value, want));
+    else
+      status_compare(id, value, where);
+  endtask
+
+  // One wait at a limit, read after edge E0 + limit + offset, where E0 is the edge that took the STAGE.
+  task automatic stall_exact_case(int limit, int offset, string where);
+    longint limit_cycles;
+    longint plan;
+    longint sample;
+    longint entry;
+    logic [11:0] dest;
+    int id;
+    if (model.stall_limit != limit)
+      stall_limit_write(limit);
+    limit_cycles = longint'(1) << (limit + 4);
+    plan = ring_plan_edge(cycle + 8 + limit_cycles + offset, sample);
+    entry = sample - limit_cycles - offset;
+    stall_begin(entry, dest);
+    stall_post_read(plan, sample, id);
+    stall_read_check(id, sample, offset >= 2, $sformatf("%s, limit %0d, read after E0 + %0d", where, limit_cycles,
+                                                         limit_cycles + offset));
+    stall_end(dest);
+    stall_status_expect(1, {where, ", after the wait"});
+    clear_status();
+  endtask
+
+  // Every stall part starts from a core reset with calm traffic.
+  task automatic stall_setup();
+    dop_idle_percent = 0;
+    fill_idle_percent = 0;
+    fill_lead = 2;
+    wb_ready_percent = 100;
+    acc_idle_percent = 0;
+    ring_traffic_percent = 20;
+    traffic.close();
+    wait_quiet();
+    core_reset_pulse(4);
+    check_registers("before the head-stall cases");
+  endtask
+
+  // STATUS bit 7 at its exact edge, at short limits and at the default one
+  task automatic test_stall_exact();
+    stall_setup();
+    for (int offset = -1; offset <= 3; offset++)
+      stall_exact_case(1, offset, "short limit");
+    for (int limit = 2; limit <= 3; limit++)
+      for (int offset = 1; offset <= 2; offset++)
+        stall_exact_case(limit, offset, "short limit");
+    for (int offset = 1; offset <= 2; offset++)
+      stall_exact_case(12, offset, "default limit");
+    check_registers("after the exact head-stall cases");
+  endtask
+
+  // Limit 0, limits written during a wait, and writes of 1 to bit 7
+  task automatic test_stall_limits();
+    longint entry;
+    logic [11:0] dest;
+    stall_setup();
+
+    // Limit 0 turns the report off for a wait twice as long as the default limit, and a limit written then
+    // reports at once if the count has passed it.
+    stall_limit_write(0);
+    entry = cycle + 6;
+    stall_begin(entry, dest);
+    stall_wait_until(entry + 140_000);
+    stall_status_expect(0, "limit 0, 140000 cycles into a wait");
+    stall_limit_write(15);
+    stall_status_expect(0, "limit 15 written 140000 cycles into a wait");
+    stall_limit_write(12);
+    stall_status_expect(1, "limit 12 written 140000 cycles into a wait");
+    stall_end(dest);
+    clear_status();
+    stall_status_expect(0, "after a wait at limit 0");
+
+    // A lower limit written before the count reaches it sets the bit at its own edge.
+    for (int offset = 1; offset <= 2; offset++) begin
+      longint read_plan;
+      longint read_sample;
+      longint write_plan;
+      longint write_sample;
+      int     write_id;
+      int     read_id;
+      stall_limit_write(12);
+      read_plan = ring_plan_edge(cycle + 8 + 256 + offset, read_sample);
+      entry = read_sample - 256 - offset;
+      write_plan = ring_plan_edge(entry + 40, write_sample);
+      stall_begin(entry, dest);
+      write_id = ring_post(1, 4'(REG_STALL_LIMIT), 32'd4, 0, 0, write_plan);
+      read_id = ring_post(0, 4'(REG_STATUS), 32'd0, 0, 0, read_plan);
+      begin
+        int status;
+        logic [31:0] value;
+        ring_wait(write_id, status, value);
+        ring_status_of.delete(write_id);
+        ring_data_of.delete(write_id);
+        if (status != RS_OK)
+          fail($sformatf("a write of STALL_LIMIT during a wait answered status %0d", status));
+        if (!sample_of.exists(write_id) || sample_of[write_id] != write_sample)
+          fail("a write of STALL_LIMIT was not made at its planned edge");
+      end
+      stall_read_check(read_id, read_sample, offset >= 2, $sformatf("limit 4 written at E0 + %0d, read after E0 + %0d",
+                                                                     write_sample + 1 - entry, 256 + offset));
+      stall_end(dest);
+      clear_status();
+    end
+
+    // A write of 1 to bit 7 does not clear it while the wait goes on, and does once the wait has ended.
+    stall_limit_write(1);
+    entry = cycle + 6;
+    stall_begin(entry, dest);
+    stall_wait_until(entry + 100);
+    stall_status_expect(1, "100 cycles into a wait at limit 1");
+    ring_write_expect(REG_STATUS, 32'h0000_0080, RS_OK, "STATUS bit 7 during a wait");
+    stall_status_expect(1, "after a write of 1 to bit 7 during a wait");
+    clear_status();
+    stall_status_expect(1, "after clearing STATUS during a wait");
+    stall_end(dest);
+    stall_status_expect(1, "after the wait ended");
+    ring_write_expect(REG_STATUS, 32'h0000_0080, RS_OK, "STATUS bit 7 after the wait");
+    stall_status_expect(0, "after a write of 1 to bit 7 once the wait ended");
+
+    // The ports do not show the edge at which the STAGE leaves L, but it comes a fixed number of edges before the
+    // first operand beat. At limit 1 the bit is set exactly when the STAGE leaves at E0+33 or later, so fills
+    // released around that edge pin the distance. The tile is written back only after the read, because the
+    // WRITEBACK would wait at L for the results.
+    begin
+      longint beat_low;
+      longint beat_high;
+      bit     seen_last;
+      bit     seen_after;
+      beat_low = -1000;
+      beat_high = 1000;
+      for (int trial = 0; trial < 40 && beat_low != beat_high; trial++) begin
+        int status;
+        logic [31:0] value;
+        entry = cycle + 6;
+        stall_begin(entry, dest);
+        fill_timed_cycle = entry + 20 + trial % 6;
+        wait_quiet();
+        ring_access(0, 4'(REG_STATUS), 32'd0, status, value);
+        if (status != RS_OK)
+          fail($sformatf("a read of STATUS after a timed fill answered status %0d", status));
+        if (value[ST_HEAD_STALL] && op_timed_first - entry - 33 < beat_high)
+          beat_high = op_timed_first - entry - 33;
+        if (!value[ST_HEAD_STALL] && op_timed_first - entry - 32 > beat_low)
+          beat_low = op_timed_first - entry - 32;
+        if (beat_low > beat_high)
+          fail($sformatf("waits at limit 1 put the edge at which the STAGE leaves L %0d to %0d edges before its first beat",
+                         beat_low, beat_high));
+        void'(traffic.push_op(traffic.writeback_word(dest, 0)));
+        wait_quiet();
+        ring_write_expect(REG_STATUS, 32'h0000_0080, RS_OK, "STATUS bit 7 after a timed fill");
+        watchdog_enable = 1;
+        last_progress = cycle;
+      end
+      if (beat_low != beat_high)
+        fail($sformatf("40 waits at limit 1 left the edge at which the STAGE leaves L %0d to %0d edges before its first beat",
+                       beat_low, beat_high));
+
+      // A write of 1 to bit 7 at the edge after the STAGE leaves meets the last cycle of HEAD_STALL, so the bit
+      // stays set. One edge later the write clears it. Fills released at several distances before the write give
+      // both cases.
+      seen_last = 0;
+      seen_after = 0;
+      for (int trial = 0; trial < 40 && !(seen_last && seen_after); trial++) begin
+        longint plan;
+        longint sample;
+        longint leave;
+        int     id;
+        int     status;
+        logic [31:0] value;
+        entry = cycle + 6;
+        stall_begin(entry, dest);
+        stall_wait_until(entry + 60);
+        plan = ring_plan_edge(cycle + 20, sample);
+        fill_timed_cycle = sample + 1 - 8 - trial % 6;
+        id = ring_post(1, 4'(REG_STATUS), 32'h0000_0080, 0, 0, plan);
+        ring_wait(id, status, value);
+        ring_status_of.delete(id);
+        ring_data_of.delete(id);
+        if (status != RS_OK || !sample_of.exists(id) || sample_of[id] != sample)
+          fail("a write of STATUS bit 7 at the end of a wait was not made at its planned edge");
+        wait_quiet();
+        leave = op_timed_first - beat_low;
+        ring_access(0, 4'(REG_STATUS), 32'd0, status, value);
+        if (status != RS_OK || value[ST_HEAD_STALL] !== (sample + 1 <= leave + 1))
+          fail($sformatf("a write of 1 to bit 7 at edge %0d, the STAGE leaving L at %0d: STATUS reads %08h", sample + 1, leave,
+                         value));
+        seen_last |= sample + 1 == leave + 1;
+        seen_after |= sample + 1 == leave + 2;
+        void'(traffic.push_op(traffic.writeback_word(dest, 0)));
+        wait_quiet();
+        ring_write_expect(REG_STATUS, 32'h0000_0080, RS_OK, "STATUS bit 7 after a wait");
+        watchdog_enable = 1;
+        last_progress = cycle;
+      end
+      if (!(seen_last && seen_after))
+        fail("no write of bit 7 fell on the last cycle of HEAD_STALL and on the cycle after it");
+
+      // A lower limit written at the edge at which the STAGE leaves L meets the last count of the wait, which has
+      // passed it, so the bit is set at the next edge. One edge later the count has restarted.
+      seen_last = 0;
+      seen_after = 0;
+      for (int trial = 0; trial < 40 && !(seen_last && seen_after); trial++) begin
+        longint plan;
+        longint sample;
+        longint leave;
+        int     id;
+        int     status;
+        logic [31:0] value;
+        stall_limit_write(12);
+        entry = cycle + 6;
+        stall_begin(entry, dest);
+        stall_wait_until(entry + 60);
+        plan = ring_plan_edge(cycle + 20, sample);
+        fill_timed_cycle = sample + 1 - 7 - trial % 6;
+        id = ring_post(1, 4'(REG_STALL_LIMIT), 32'd1, 0, 0, plan);
+        ring_wait(id, status, value);
+        ring_status_of.delete(id);
+        ring_data_of.delete(id);
+        if (status != RS_OK || !sample_of.exists(id) || sample_of[id] != sample)
+          fail("a write of STALL_LIMIT at the end of a wait was not made at its planned edge");
+        wait_quiet();
+        leave = op_timed_first - beat_low;
+        ring_access(0, 4'(REG_STATUS), 32'd0, status, value);
+        if (status != RS_OK || value[ST_HEAD_STALL] !== (sample + 1 <= leave))
+          fail($sformatf("limit 1 written at edge %0d, the STAGE leaving L at %0d: STATUS reads %08h", sample + 1, leave,
+                         value));
+        seen_last |= sample + 1 == leave;
+        seen_after |= sample + 1 == leave + 1;
+        void'(traffic.push_op(traffic.writeback_word(dest, 0)));
+        wait_quiet();
+        ring_write_expect(REG_STATUS, 32'h0000_0080, RS_OK, "STATUS bit 7 after a wait");
+        watchdog_enable = 1;
+        last_progress = cycle;
+      end
+      if (!(seen_last && seen_after))
+        fail("no write of a lower limit fell on the last cycle of a wait and on the cycle after it");
+    end
+    stall_limit_write(12);
+    check_registers("after the head-stall limits");
+  endtask
+
+  // Whole-word writes of CONTROL pause and resume the port while the head waits at the default limit.
+  task automatic test_stall_control();
+    stall_setup();
+    for (int offset = 1; offset <= 2; offset++) begin
+      longint plan;
+      longint sample;
+      longint entry;
+      logic [11:0] dest;
+      int id;
+      logic [31:0] words [4];
+      plan = ring_plan_edge(cycle + 8 + 65536 + offset, sample);
+      entry = sample - 65536 - offset;
+      stall_begin(entry, dest);
+      wait_cycles(1000);
+      words = '{32'd1, 32'd0, 32'hffff_ffff, 32'd0};
+      pause_watch = 1;
+      foreach (words[k]) begin
+        pause_edge = -1;
+        ring_write_expect(REG_CONTROL, words[k], RS_OK, "CONTROL during a wait");
+        control_expect = {31'd0, words[k][0]};
+        wait_cycles(4);
+        if (pause_edge != -1)
+          fail("a write of CONTROL during a wait was not followed by dop_ready");
+        ring_read_expect(REG_CONTROL, control_expect, '1, "CONTROL during a wait");
+        wait_cycles(1000);
+      end
+      pause_watch = 0;
+      stall_post_read(plan, sample, id);
+      stall_read_check(id, sample, offset >= 2, $sformatf("CONTROL written during the wait, read after E0 + %0d",
+                                                          65536 + offset));
+      stall_end(dest);
+      clear_status();
+    end
+    check_registers("after CONTROL during waits");
+  endtask
+
+  // A core reset in mid-wait, a ring access in the first cycle after it, and a new wait at the default limit
+  task automatic test_stall_core_reset();
+    stall_setup();
+    for (int round = 0; round < 2; round++) begin
+      longint entry;
+      longint plan;
+      longint sample;
+      logic [11:0] dest;
+      int id;
+      int status;
+      logic [31:0] value;
+      stall_limit_write(1);
+      entry = cycle + 6;
+      stall_begin(entry, dest);
+      stall_wait_until(entry + 100);
+      stall_status_expect(1, "before a core reset in mid-wait");
+
+      core_reset_assert(0.3);
+      watchdog_enable = 1;
+      last_progress = cycle;
+      wait_cycles(3);
+      plan = ring_plan_edge(cycle + 4, sample);
+      id = ring_post(0, 4'(round == 0 ? REG_STALL_LIMIT : REG_STATUS), 32'd0, 0, 0, plan);
+      // The release edge that the bench counts second is the last one in reset, so edge sample ends the reset.
+      do begin
+        @(posedge core_clk);
+        #(0.3);
+      end while (cycle < sample - 2);
+      if (cycle != sample - 2)
+        fail("the core reset could not be released in time for the planned ring access");
+      rst_n = 1'b1;
+      ring_wait(id, status, value);
+      ring_status_of.delete(id);
+      ring_data_of.delete(id);
+      if (status != RS_OK)
+        fail($sformatf("a ring access in the first cycle after a core reset answered status %0d", status));
+      else if (!sample_of.exists(id) || sample_of[id] != sample)
+        fail("a ring access planned for the first cycle after a core reset missed it");
+      else if (round == 0 && value != 32'd12)
+        fail($sformatf("STALL_LIMIT reads %08h in the first cycle after a core reset", value));
+      else if (round == 1 && value != 32'd0)
+        fail($sformatf("STATUS reads %08h in the first cycle after a core reset", value));
+      else if (round == 1)
+        status_compare(id, value, "first cycle after a core reset");
+      check_registers("after a core reset in mid-wait");
+
+      plan = ring_plan_edge(cycle + 8 + 65536 + 1 + round, sample);
+      entry = sample - 65536 - 1 - round;
+      stall_begin(entry, dest);
+      stall_post_read(plan, sample, id);
+      stall_read_check(id, sample, round == 1, $sformatf("a new wait after a core reset, read after E0 + %0d",
+                                                         65536 + 1 + round));
+      stall_end(dest);
+      clear_status();
+    end
+    check_registers("after core resets in mid-wait");
+  endtask
+
+  // A ring reset in mid-wait changes neither the wait nor STALL_LIMIT.
+  task automatic test_stall_ring_reset();
+    stall_setup();
+    stall_limit_write(5);
+    for (int offset = 1; offset <= 2; offset++) begin
+      longint plan;
+      longint sample;
+      longint entry;
+      logic [11:0] dest;
+      int first;
+      int id;
+      int status;
+      logic [31:0] value;
+      plan = ring_plan_edge(cycle + 8 + 512 + offset, sample);
+      entry = sample - 512 - offset;
+      stall_begin(entry, dest);
+      wait_cycles(20);
+      ring_reset_assert();
+      repeat (1 + rng.below(3))
+        @(posedge ring_clk);
+      ring_request_first_cycle = 1;
+      first = ring_post(0, 4'(REG_STALL_LIMIT), 32'd0);
+      ring_reset_release();
+      ring_wait(first, status, value);
+      ring_status_of.delete(first);
+      ring_data_of.delete(first);
+      if (status != RS_OK || value != 32'd5)
+        fail($sformatf("the first ring read after a ring reset in mid-wait answered status %0d, STALL_LIMIT %08h", status,
+                       value));
+      stall_post_read(plan, sample, id);
+      stall_read_check(id, sample, offset >= 2, $sformatf("a ring reset in mid-wait, read after E0 + %0d", 512 + offset));
+      stall_end(dest);
+      clear_status();
+    end
+    check_registers("after ring resets in mid-wait");
+    stall_limit_write(12);
+  endtask
+
   // WATCHDOG
   // The bench uses no fork: Verilator 5.046 loses clock edges for other processes when a fork runs in the time
   // step of an edge.
@@ -2638,8 +3261,27 @@
   initial begin wait (test_start); if (test_name == "protocol") begin test_protocol(); test_end = 1; end end
   initial begin wait (test_start); if (test_name == "contract_bound") begin test_contract_bound(); test_end = 1; end end
 
+  // A second name in +test= runs after the first, in the same run.
+  bit stall_start = 0;
+
+  initial begin wait (stall_start); if (test_name == "stall_exact") begin test_stall_exact(); test_end = 1; end end
+  initial begin wait (stall_start); if (test_name == "stall_limits") begin test_stall_limits(); test_end = 1; end end
+  initial begin wait (stall_start); if (test_name == "stall_control") begin test_stall_control(); test_end = 1; end end
+  initial begin wait (stall_start); if (test_name == "stall_core_reset") begin test_stall_core_reset(); test_end = 1; end end
+  initial begin wait (stall_start); if (test_name == "stall_ring_reset") begin test_stall_ring_reset(); test_end = 1; end end
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    begin
+      int start;
+      start = 0;
+      for (int k = 0; k <= test_name.len(); k++)
+        if (k == test_name.len() || test_name[k] == ",") begin
+          test_parts.push_back(test_name.substr(start, k - 1));
+          start = k + 1;
+        end
+      test_name = test_parts[0];
+    end
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("old_contract=%d", old_contract));
     void'($value$plusargs("contract_check=%d", contract_checked));
@@ -2659,6 +3301,9 @@
     if (!(test_name inside {"workload", "random", "kloop", "drain", "core_reset", "ring_reset", "ring", "contract",
                             "bf16", "review", "protocol", "contract_bound"}))
       fail($sformatf("unknown test %s", test_name));
+    if (test_parts.size() > 2 || (test_parts.size() == 2 && !(test_parts[1] inside {"stall_exact", "stall_limits",
+        "stall_control", "stall_core_reset", "stall_ring_reset"})))
+      fail("a second +test= name must be one head-stall test");
 
     repeat (6)
       @(posedge core_clk);
@@ -2673,6 +3318,12 @@
 
     test_start = 1;
     wait (test_end);
+    if (test_parts.size() == 2) begin
+      test_end = 0;
+      test_name = test_parts[1];
+      stall_start = 1;
+      wait (test_end);
+    end
 
     if (core_busy())
       fail("work left over at the end of the test");
