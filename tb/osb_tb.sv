`timescale 1ns/1ps

module osb_tb;
  import osb_ref_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real  period_ns = 0.909;

  // PORTS
  logic         dop_valid = 1'b0;
  logic [63:0]  dop_data = '0;
  wire          dop_ready;
  logic         fill_valid = 1'b0;
  logic [511:0] fill_data = '0;
  logic [63:0]  fill_byte_en = '0;
  logic [11:0]  fill_tag = '0;
  logic [1:0]   fill_row = '0;
  logic         fill_last = 1'b0;
  wire          fill_ready;
  wire          op_valid;
  wire [511:0]  op_data;
  wire [1:0]    op_operand;
  wire [1:0]    op_beat;
  wire          op_last;
  wire [1:0]    op_format;
  wire [4:0]    op_dest;
  logic         acc_valid = 1'b0;
  logic [255:0] acc_data = '0;
  logic [4:0]   acc_dest = '0;
  logic [2:0]   acc_beat = '0;
  wire          wb_valid;
  wire [511:0]  wb_data;
  wire [11:0]   wb_tag;
  wire [1:0]    wb_beat;
  wire          wb_last;
  logic         wb_ready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [49:0]  ring_in_data = '0;
  logic [9:0]   ring_id = 10'h15a;
  wire          ring_out_valid;
  wire [49:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  osb dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .dop_valid      (dop_valid),
    .dop_data       (dop_data),
    .dop_ready      (dop_ready),
    .fill_valid     (fill_valid),
    .fill_data      (fill_data),
    .fill_byte_en   (fill_byte_en),
    .fill_tag       (fill_tag),
    .fill_row       (fill_row),
    .fill_last      (fill_last),
    .fill_ready     (fill_ready),
    .op_valid       (op_valid),
    .op_data        (op_data),
    .op_operand     (op_operand),
    .op_beat        (op_beat),
    .op_last        (op_last),
    .op_format      (op_format),
    .op_dest        (op_dest),
    .acc_valid      (acc_valid),
    .acc_data       (acc_data),
    .acc_dest       (acc_dest),
    .acc_beat       (acc_beat),
    .wb_valid       (wb_valid),
    .wb_data        (wb_data),
    .wb_tag         (wb_tag),
    .wb_beat        (wb_beat),
    .wb_last        (wb_last),
    .wb_ready       (wb_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_id        (ring_id),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN STATE
  string    test_name = "workload";
  int       seed = 1;
  osb_rng   rng;                        // tests and traffic
  osb_rng   drive_rng;                  // core-side drivers and the array's results
  osb_rng   ring_rng;                   // ring traffic
  osb_model model;
  osb_traffic traffic;
  longint   cycle = 0;
  longint   ring_cycle = 0;
  longint   last_progress = 0;
  bit       failed = 0;
  bit       watchdog_enable = 1;
  int       ops_sent = 0;
  logic [31:0] control_expect = 32'd0;

  osb_stage_exp stage_queue [$];
  osb_wb_exp    wb_queue [$];
  osb_acc_job   acc_jobs [$];
  int           fill_beat_index = 0;

  // TRAFFIC KNOBS
  int dop_idle_percent = 0;
  int fill_idle_percent = 0;
  int fill_lead = 2;
  int wb_ready_percent = 100;
  int acc_delay_min = 4;
  int acc_delay_max = 20;
  int acc_idle_percent = 0;
  bit acc_interleave = 1;
  int corner_percent = 25;
  bit check_dest = 0;
  int wb_wait_limit = 0;                // cycles from WRITEBACK to its first beat; 0 leaves it unchecked
  int wb_wait_worst = 0;
  bit contract_sender = 1;              // the drivers keep to the dispatch contract
  bit contract_checked = 1;             // a send past the contract's count fails the run
  bit beyond_contract = 0;              // a step past the contract on purpose: a reported breach or an allocation corner
  int fill_stalls = 0;                  // cycles with a fill beat offered and not taken
  int fill_stall_run = 0;
  int fill_stall_limit = 0;             // consecutive cycles a fill beat may wait at the port; 0 leaves it unchecked
  logic [11:0] wb_timed_tag = '0;       // WRITEBACK whose beats are timed against the operand stream
  bit     wb_timed = 0;
  int     wb_timed_beats = 0;
  longint wb_timed_last = -1;
  longint wb_timed_idle = 0;
  longint op_idle_cycles = 0;

  // TIMED RACES
  osb_op   op_timed = null;             // offered no earlier than op_timed_cycle
  longint  op_timed_cycle = 0;
  longint  op_timed_taken = -1;
  osb_fill fill_timed = null;           // first beat offered no earlier than fill_timed_cycle
  longint  fill_timed_cycle = 0;
  longint  fill_timed_taken = -1;
  logic [11:0] acc_paused_tag = '0;     // beat 7 of this tile waits while acc_paused is set
  bit          acc_paused = 0;

  // MEASUREMENTS
  int     probe_serial [int];
  int     latency_worst = 0;
  int     latency_count = 0;
  int     stream_first = -1;
  int     stream_last = -1;
  longint stream_start_cycle = -1;
  longint stream_end_cycle = -1;
  longint stream_beats = 0;
  int     beats_checked = 0;
  int     wb_beats_checked = 0;

  // PROBES
  // Only the probe bench fills these, from checkers that it binds into the design.
  int reset_checks = 0;
  int macro_probes [BANKS];
  int macro_reads [BANKS];
  int macro_reads_expected [BANKS];
  bit macro_reads_checked = 0;

  // RESET TRACKING
  bit core_in_reset = 1;
  int core_release_edges = 0;
  bit core_first_edge = 0;
  bit expect_ready_after_reset = 0;
  bit acc_probe_after_reset = 0;
  int core_resets = 0;
  bit ring_in_reset = 1;
  bit ring_reset_previous = 1;
  int ring_release_edges = 0;
  bit ring_first_cycle = 0;

  // FAILURE
  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1;
    $display("BENCH FAIL test %s cycle %0d time %0t: %s", test_name, cycle, $time, message);
    $error("osb_tb: %s", message);
    $finish;
  endfunction

  // CLOCKS
  initial begin
    real high;
    real low;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("core clock period %0.3f ns", period_ns);
    high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  // The ring clock starts at an odd offset so that its edges walk across the core cycle.
  initial begin
    #(1.337);
    forever #(2.0) ring_clk = ~ring_clk;
  end

  // CORE-SIDE AGENTS
  // Outputs are read at the rising edge before any flop of the block moves, and inputs change at the falling
  // edge, so no gated clock inside the block races the bench.
  logic         dop_valid_next = 1'b0;
  logic [63:0]  dop_data_next = '0;
  logic         fill_valid_next = 1'b0;
  logic [511:0] fill_data_next = '0;
  logic [63:0]  fill_byte_en_next = '0;
  logic [11:0]  fill_tag_next = '0;
  logic [1:0]   fill_row_next = '0;
  logic         fill_last_next = 1'b0;
  logic         acc_valid_next = 1'b0;
  logic [255:0] acc_data_next = '0;
  logic [4:0]   acc_dest_next = '0;
  logic [2:0]   acc_beat_next = '0;
  logic         wb_ready_next = 1'b0;
  bit           wb_pending = 0;
  bit           dop_took = 0;
  bit           fill_took = 0;
  bit           stray_acc_pending = 0;
  int           stray_acc_entry = 0;
  int           stray_acc_beat = 0;
  logic [511:0] wb_pending_data = '0;
  logic [15:0]  wb_pending_control = '0;
  real          core_rise_time = 0.0;
  // A stray accumulator beat timed from a ring request sent at a chosen phase of the core clock
  bit           stray_locked = 0;
  int           stray_locked_offset = 0;
  int           stray_locked_edges = 0;

  always @(negedge core_clk) begin
    dop_valid <= dop_valid_next;
    dop_data <= dop_data_next;
    fill_valid <= fill_valid_next;
    fill_data <= fill_data_next;
    fill_byte_en <= fill_byte_en_next;
    fill_tag <= fill_tag_next;
    fill_row <= fill_row_next;
    fill_last <= fill_last_next;
    acc_valid <= acc_valid_next;
    acc_data <= acc_data_next;
    acc_dest <= acc_dest_next;
    acc_beat <= acc_beat_next;
    wb_ready <= wb_ready_next;
  end

  always @(posedge core_clk) begin
    cycle++;
    core_rise_time = $realtime;
    dop_took = 0;
    fill_took = 0;
    // A netlist started from a random state has taken its reset only after the first edges.
    if (core_in_reset && cycle > 3) begin
      if (dop_ready !== 1'b0 || fill_ready !== 1'b0 || op_valid !== 1'b0 || wb_valid !== 1'b0)
        fail($sformatf("a ready or valid output is not low in reset: dop_ready %b fill_ready %b op_valid %b wb_valid %b",
                       dop_ready, fill_ready, op_valid, wb_valid));
      wb_pending = 0;
    end else if (core_in_reset)
      wb_pending = 0;
    else begin
      if (core_first_edge && expect_ready_after_reset) begin
        if (!dop_valid || !fill_valid)
          fail("the bench had no operation and fill beat waiting at the end of the core reset");
        if (dop_valid && dop_ready !== 1'b1)
          fail("dop_ready is low in the first cycle after the core reset ended");
        if (fill_valid && fill_ready !== 1'b1)
          fail("fill_ready is low in the first cycle after the core reset ended");
        expect_ready_after_reset = 0;
      end
      core_first_edge = 0;
      core_edge();
    end

    if (stray_locked) begin
      stray_locked_edges++;
      if (stray_locked_edges == stray_locked_offset + 1) begin
        stray_locked = 0;
        stray_acc_entry = 31;
        stray_acc_beat = 0;
        stray_acc_pending = 1;
      end
    end

    if (core_in_reset && rst_n === 1'b1) begin
      core_release_edges++;
      if (core_release_edges >= 2) begin
        core_in_reset = 0;
        core_first_edge = 1;
        // Reads made for beats that the reset dropped never reach a port, so both counts start again.
        foreach (macro_reads[b]) begin
          macro_reads[b] = 0;
          macro_reads_expected[b] = 0;
        end
      end
    end

    plan_core();

    if (watchdog_enable && core_busy() && cycle - last_progress > 4000)
      fail($sformatf("no progress for 4000 cycles: %0d ops, %0d fills, %0d tiles owed; %s", traffic.ops.size(),
                     traffic.fills.size(), acc_jobs.size(), waiting_for()));
  end

  function automatic bit core_busy();
    return traffic.ops.size() > 0 || traffic.fills.size() > 0 || stage_queue.size() > 0 || wb_queue.size() > 0
           || acc_jobs.size() > 0;
  endfunction

  function automatic string waiting_for();
    string text;
    text = "";
    if (contract_waiting)
      text = "the drivers hold back a send for the dispatch contract; ";
    text = {text, $sformatf("contract count %0d for operations, %0d for fills, fill_valid %b fill_ready %b; ",
                            contract_count(0, null, null), contract_count(1, null, null), fill_valid, fill_ready)};
    if (stage_queue.size() > 0)
      text = {text, $sformatf("STAGE serial %0d waits for beat %0d (%0d STAGEs expected)", stage_queue[0].serial,
                              stage_queue[0].beats_seen, stage_queue.size())};
    if (wb_queue.size() > 0)
      text = {text, $sformatf(" WRITEBACK serial %0d of %s waits for row %0d (%0d expected)", wb_queue[0].serial,
                              wb_queue[0].tile.name(), wb_queue[0].beats_seen, wb_queue.size())};
    return text;
  endfunction

  function automatic void core_edge();
    if ($isunknown({dop_ready, fill_ready, op_valid, wb_valid}))
      fail("a ready or valid output is unknown after reset");
    if (dop_valid && dop_ready) begin
      dop_took = 1;
      dop_taken();
    end
    if (fill_valid && fill_ready) begin
      fill_took = 1;
      fill_stall_run = 0;
      fill_taken();
    end else if (fill_valid) begin
      fill_stalls++;
      fill_stall_run++;
      if (fill_stall_limit > 0 && fill_stall_run > fill_stall_limit)
        fail($sformatf("a fill beat waited %0d cycles at the port while one tile drained", fill_stall_run));
    end else
      fill_stall_run = 0;
    if (op_valid)
      op_sampled();
    else
      op_idle_cycles++;
    wb_sampled();
  endfunction

  // DISPATCH CONTRACT
  // Copies counted toward the contract's 28. A fill counts from its first beat until the first operand beat of
  // its STAGE. A hold that an operation ends counts for that operation, and for fills until every STAGE and
  // WRITEBACK sent before that operation has sent its first beat.
  osb_fill counted_fills [$];
  osb_copy ended_holds [$];
  int      ended_by [$];
  bit      contract_waiting = 0;        // a driver is holding back a send for the count

  function automatic void count_copy(osb_copy copy, ref bit seen [int], ref int count);
    if (copy == null)
      return;
    if (seen.exists(copy.serial))
      return;
    seen[copy.serial] = 1;
    count++;
  endfunction

  // The count with op sent and the first beat of fill taken; either may be null.
  function automatic int contract_count(bit for_fill, osb_op op, osb_fill fill);
    bit      seen [int];
    int      count;
    osb_copy added [$];
    int      ended;
    count = 0;
    foreach (model.newest[t])
      if (model.newest[t].held)
        count_copy(model.newest[t], seen, count);
    foreach (counted_fills[k])
      count_copy(counted_fills[k].copy, seen, count);
    if (fill != null)
      count_copy(fill.copy, seen, count);
    if (for_fill)
      foreach (ended_holds[k])
        count_copy(ended_holds[k], seen, count);
    if (op != null) begin
      count += model.added_holds(op.word, added, ended);
      foreach (added[k])
        count_copy(added[k], seen, count);
    end
    return count;
  endfunction

  // An operation is also held back until the fills that it and the operations before it still need would fit,
  // because a fill that finds no room can stall a STAGE in the lookup for good.
  function automatic bit contract_allows(osb_op op, osb_fill fill);
    int owed;
    if (!contract_sender || beyond_contract)
      return 1;
    if (contract_count(0, op, fill) > HOLD_BOUND)
      return 0;
    if (fill != null && contract_count(1, op, fill) > HOLD_BOUND)
      return 0;
    owed = 0;
    if (op == null) begin
      // A fill running ahead leaves room for each operation before its STAGE, which still counts the holds it ends.
      int running;
      running = 0;
      foreach (traffic.ops[k])
        if (traffic.ops[k].serial <= fill.op_serial) begin
          osb_copy added [$];
          int      ended;
          int      adds;
          adds = model.added_holds(traffic.ops[k].word, added, ended) + added.size();
          if (running + adds > owed)
            owed = running + adds;
          running += adds - ended;
        end
      return contract_count(0, null, fill) + owed <= HOLD_BOUND;
    end
    foreach (traffic.fills[k])
      if (traffic.fills[k] != fill && traffic.fills[k].op_serial <= op.serial && !(k == 0 && fill_beat_index > 0))
        owed++;
    return owed == 0 || contract_count(1, op, fill) + owed <= HOLD_BOUND;
  endfunction

  function automatic void contract_breach(string what, int count);
    if (contract_checked && !beyond_contract)
      fail($sformatf("dispatch contract: %s makes the count %0d, more than %0d", what, count, HOLD_BOUND));
  endfunction

  function automatic void stage_streams(int serial);
    for (int k = counted_fills.size() - 1; k >= 0; k--)
      if (counted_fills[k].op_serial <= serial)
        counted_fills.delete(k);
  endfunction

  function automatic void drop_ended_holds();
    int oldest;
    oldest = traffic.op_serial;
    foreach (stage_queue[k])
      if (stage_queue[k].beats_seen == 0) begin
        oldest = stage_queue[k].serial;
        break;
      end
    foreach (wb_queue[k])
      if (wb_queue[k].beats_seen == 0) begin
        if (wb_queue[k].serial < oldest)
          oldest = wb_queue[k].serial;
        break;
      end
    for (int k = ended_by.size() - 1; k >= 0; k--)
      if (ended_by[k] <= oldest) begin
        ended_holds.delete(k);
        ended_by.delete(k);
      end
  endfunction

  // DECODED OPERATIONS
  function automatic void dop_taken();
    osb_op     op;
    osb_accept result;
    if (traffic.ops.size() == 0) begin
      fail("dop handshake with no operation presented");
      return;
    end
    op = traffic.ops.pop_front();
    ops_sent++;
    if (op == op_timed)
      op_timed_taken = cycle;
    last_progress = cycle;
    begin
      osb_copy held_before [$];
      int      count;
      foreach (model.newest[t])
        if (model.newest[t].held)
          held_before.push_back(model.newest[t]);
      count = contract_count(0, op, null);
      if (count > HOLD_BOUND)
        contract_breach($sformatf("operation serial %0d", op.serial), count);
      result = model.accept(op, cycle);
      foreach (held_before[k])
        if (!held_before[k].held) begin
          ended_holds.push_back(held_before[k]);
          ended_by.push_back(op.serial);
        end
    end
    if (model.last_note != "")
      fail(model.last_note);
    if (result.stage != null) begin
      result.stage.latency_probe = probe_serial.exists(op.serial);
      stage_queue.push_back(result.stage);
    end
    if (result.writeback != null) begin
      result.writeback.accept_cycle = cycle;
      wb_queue.push_back(result.writeback);
    end
    drop_ended_holds();
  endfunction

  // FILLS
  function automatic void fill_taken();
    osb_fill fill;
    if (traffic.fills.size() == 0) begin
      fail("fill handshake with no fill presented");
      return;
    end
    fill = traffic.fills[0];
    last_progress = cycle;
    if (fill_beat_index == 0 && fill == fill_timed)
      fill_timed_taken = cycle;
    if (fill_beat_index == 0) begin
      int count;
      count = contract_count(1, null, fill);
      if (count > HOLD_BOUND)
        contract_breach($sformatf("the first beat of the fill of tag %03h", fill.tag), count);
      counted_fills.push_back(fill);
      model.fill_started(fill);
    end
    fill_beat_index++;
    if (fill_beat_index == fill.beats()) begin
      model.fill_ended(fill);
      void'(traffic.fills.pop_front());
      fill_beat_index = 0;
    end
  endfunction

  // ARRAY PORT
  function automatic string lane_difference(logic [511:0] got, logic [511:0] want, logic [511:0] care);
    for (int l = 0; l < 32; l++)
      if (((got[16*l +: 16] ^ want[16*l +: 16]) & care[16*l +: 16]) != 0)
        return $sformatf("lane %0d is %04h, expected %04h", l, got[16*l +: 16], want[16*l +: 16]);
    return "no lane differs";
  endfunction

  function automatic void op_sampled();
    osb_stage_exp stage;
    int           operand;
    int           beat;
    osb_copy      copy;
    logic [511:0] want;
    logic [511:0] care;
    string        where;
    if (stage_queue.size() == 0) begin
      fail($sformatf("op beat with no STAGE expected (operand %0d beat %0d dest %0d)", op_operand, op_beat, op_dest));
      return;
    end
    stage = stage_queue[0];
    operand = stage.beats_seen / 4;
    beat = stage.beats_seen % 4;
    where = $sformatf("STAGE serial %0d operand %0d beat %0d", stage.serial, operand, beat);
    last_progress = cycle;
    if (op_operand !== operand[1:0] || op_beat !== beat[1:0])
      fail($sformatf("%s: op_operand %0d op_beat %0d", where, op_operand, op_beat));
    if (op_last !== (stage.beats_seen == 4 * stage.operands - 1))
      fail($sformatf("%s: op_last is %b", where, op_last));
    if (stage.source_format[operand] >= 0 && op_format !== stage.source_format[operand][1:0])
      fail($sformatf("%s: op_format %0d, expected %0d", where, op_format, stage.source_format[operand]));

    if (stage.beats_seen == 0) begin
      stage_streams(stage.serial);
      stage.dest_seen = op_dest;
      if (stage.latency_probe) begin
        int latency;
        latency = int'(cycle - stage.accept_cycle);
        latency_count++;
        if (latency > latency_worst)
          latency_worst = latency;
      end
      begin
        string verdict;
        verdict = model.place_dest(stage, op_dest);
        if (check_dest && verdict != "")
          fail($sformatf("%s: D was given entry %0d, but %s", where, op_dest, verdict));
      end
      foreach (stage.held_tiles[k])
        if (stage.held_tiles[k] != stage.dest && stage.held_tiles[k].entry == op_dest) begin
          fail($sformatf("%s: op_dest %0d is the entry of %s, which is held", where, op_dest, stage.held_tiles[k].name()));
        end
    end else if (op_dest !== stage.dest_seen[4:0])
      fail($sformatf("%s: op_dest changed from %0d to %0d within the STAGE", where, stage.dest_seen, op_dest));

    copy = stage.source_copy[operand];
    if (copy != null)
      if (!copy.tile_complete())
          fail($sformatf("%s: %s is read before all its results were written (%0d of 8 beats)", where, copy.name(),
                       copy.beats_in));
    read_beat(copy, stage.source_transpose[operand], beat, want, care);
    count_reads(beat_banks(copy, stage.source_transpose[operand], beat));
    if (((op_data ^ want) & care) != 0)
      fail($sformatf("%s reading %s%s: %s", where, copy == null ? "a missing source" : copy.name(),
                     stage.source_transpose[operand] ? " transposed" : "", lane_difference(op_data, want, care)));
    beats_checked++;

    if (stream_first >= 0 && stage.serial >= stream_first && stage.serial <= stream_last) begin
      if (stage.serial == stream_first && stage.beats_seen == 0)
        stream_start_cycle = cycle;
      stream_beats++;
      if (stage.serial == stream_last && stage.beats_seen == 4 * stage.operands - 1)
        stream_end_cycle = cycle;
    end

    stage.beats_seen++;
    if (stage.beats_seen == 1)
      drop_ended_holds();
    if (beat == 3)
      model.read_done(copy);
    if (stage.beats_seen == 4 * stage.operands) begin
      void'(stage_queue.pop_front());
      begin
        osb_acc_job job;
        job = new(stage.dest, stage.dest_seen, cycle + drive_rng.range(acc_delay_min, acc_delay_max));
        acc_jobs.push_back(job);
      end
    end
  endfunction

  // WRITEBACK PORT
  function automatic void wb_sampled();
    logic [15:0] control;
    control = {wb_tag, wb_beat, wb_last, wb_valid};
    if (wb_pending) begin
      if (wb_valid !== 1'b1 || wb_data !== wb_pending_data || control !== wb_pending_control)
        fail("a writeback beat changed or left before wb_ready took it");
    end
    wb_pending = 0;
    if (wb_valid !== 1'b1)
      return;
    if (!wb_ready) begin
      wb_pending = 1;
      wb_pending_data = wb_data;
      wb_pending_control = control;
      return;
    end
    last_progress = cycle;
    if (wb_queue.size() == 0) begin
      fail($sformatf("writeback beat with no WRITEBACK expected (tag %03h beat %0d)", wb_tag, wb_beat));
      return;
    end
    begin
      osb_wb_exp wb;
      logic [511:0] want;
      logic [511:0] care;
      logic [511:0] rows [4];
      logic [511:0] rows_care [4];
      int row;
      wb = wb_queue[0];
      row = wb.beats_seen;
      if (!wb.tile.tile_complete())
        fail($sformatf("WRITEBACK serial %0d sends %s before its results are in", wb.serial, wb.tile.name()));
      copy_rows(wb.tile, rows, rows_care);
      want = rows[row];
      care = rows_care[row];
      if (wb_tag !== wb.tile.tag || wb_beat !== row[1:0] || wb_last !== (row == wb.tile.rows() - 1))
        fail($sformatf("WRITEBACK serial %0d row %0d: tag %03h beat %0d last %b, expected tag %03h", wb.serial, row,
                       wb_tag, wb_beat, wb_last, wb.tile.tag));
      if (((wb_data ^ want) & care) != 0)
        fail($sformatf("WRITEBACK serial %0d of %s row %0d: %s", wb.serial, wb.tile.name(), row,
                       lane_difference(wb_data, want, care)));
      if (wb_timed && wb.tile.tag == wb_timed_tag) begin
        if (wb_timed_last >= 0 && cycle - wb_timed_last != 17)
          fail($sformatf("WRITEBACK serial %0d row %0d left %0d cycles after the row before, expected 17", wb.serial,
                         row, cycle - wb_timed_last));
        if (wb_timed_last >= 0 && op_idle_cycles - wb_timed_idle != 1)
          fail($sformatf("WRITEBACK serial %0d row %0d: %0d idle operand cycles since the row before, expected 1",
                         wb.serial, row, op_idle_cycles - wb_timed_idle));
        wb_timed_last = cycle;
        wb_timed_idle = op_idle_cycles;
        wb_timed_beats++;
      end
      if (row == 0) begin
        if (cycle - wb.accept_cycle > wb_wait_worst)
          wb_wait_worst = int'(cycle - wb.accept_cycle);
        if (wb_wait_limit > 0 && cycle - wb.accept_cycle > wb_wait_limit)
          fail($sformatf("WRITEBACK serial %0d sent its first row %0d cycles after it was taken, more than %0d",
                         wb.serial, cycle - wb.accept_cycle, wb_wait_limit));
      end
      wb_beats_checked++;
      count_reads('1);
      wb.beats_seen++;
      if (wb.beats_seen == 1)
        drop_ended_holds();
      if (wb.beats_seen == wb.tile.rows()) begin
        model.read_done(wb.tile);
        void'(wb_queue.pop_front());
      end
    end
  endfunction

  // MACRO READS
  function automatic void count_reads(logic [BANKS-1:0] banks);
    foreach (macro_reads_expected[b])
      if (banks[b])
        macro_reads_expected[b]++;
  endfunction

  // A bank's macro is read only for the operand beats and writeback rows that use it, so its count since the last
  // core reset must match theirs exactly.
  function automatic void check_macro_reads();
    foreach (macro_probes[b])
      if (macro_probes[b] != 1)
        fail($sformatf("bank %0d has %0d macro read probes, expected 1", b, macro_probes[b]));
    foreach (macro_reads[b])
      if (macro_reads[b] != macro_reads_expected[b])
        fail($sformatf("the macro of bank %0d was read %0d times since the last core reset, expected %0d from the beats and rows seen",
                       b, macro_reads[b], macro_reads_expected[b]));
  endfunction

  // DRIVERS
  function automatic void plan_core();
    contract_waiting = 0;
    plan_dop();
    plan_fill();
    plan_acc();
    wb_ready_next = drive_rng.chance(wb_ready_percent);
  endfunction

  function automatic void plan_dop();
    if (dop_valid && !dop_took) begin
      dop_valid_next = 1'b1;
      dop_data_next = dop_data;
      return;
    end
    dop_valid_next = 1'b0;
    dop_data_next = traffic.junk ? drive_rng.word64() : 64'd0;
    if (traffic.ops.size() == 0)
      return;
    if (traffic.ops[0] == op_timed && cycle < op_timed_cycle)
      return;
    if (traffic.ops[0].gap > 0) begin
      traffic.ops[0].gap--;
      return;
    end
    if (drive_rng.chance(dop_idle_percent))
      return;
    if (!contract_allows(traffic.ops[0], fill_valid && !fill_took && fill_beat_index == 0 ? traffic.fills[0] : null)) begin
      contract_waiting = 1;
      return;
    end
    dop_valid_next = 1'b1;
    dop_data_next = traffic.ops[0].word;
  endfunction

  function automatic int next_unsent();
    return traffic.ops.size() > 0 ? traffic.ops[0].serial : traffic.op_serial;
  endfunction

  function automatic void plan_fill();
    osb_fill fill;
    bit      holding;
    holding = fill_valid && !fill_took;
    if (holding) begin
      fill_valid_next = 1'b1;
      return;
    end
    fill_valid_next = 1'b0;
    if (traffic.junk) begin
      fill_data_next = drive_rng.wide();
      fill_byte_en_next = drive_rng.word64();
      fill_tag_next = 12'(drive_rng.next());
      fill_row_next = 2'(drive_rng.next());
      fill_last_next = drive_rng.chance(50);
    end
    if (traffic.fills.size() == 0)
      return;
    fill = traffic.fills[0];
    if (fill_beat_index == 0 && fill == fill_timed && cycle < fill_timed_cycle)
      return;
    if (fill_beat_index == 0 && fill.op_serial >= next_unsent() + fill_lead)
      return;
    if (drive_rng.chance(fill_idle_percent))
      return;
    // An offered operation that would leave no room for the fill is taken back, since the STAGE waiting in the
    // lookup may need this fill before the block takes another operation.
    if (fill_beat_index == 0 && !contract_allows(dop_valid_next ? traffic.ops[0] : null, fill)) begin
      contract_waiting = 1;
      if (!dop_valid_next || !contract_allows(null, fill))
        return;
      dop_valid_next = 1'b0;
      dop_data_next = traffic.junk ? drive_rng.word64() : 64'd0;
    end
    fill_valid_next = 1'b1;
    fill_data_next = fill.beat_data[fill_beat_index];
    fill_byte_en_next = fill.beat_enable[fill_beat_index];
    fill_row_next = fill.beat_row[fill_beat_index];
    fill_last_next = (fill_beat_index == fill.beats() - 1);
    // Only the first beat's tag counts, so the others carry noise.
    fill_tag_next = (fill_beat_index == 0 || !traffic.junk) ? fill.tag : 12'(drive_rng.next());
  endfunction

  function automatic bit acc_job_ready(osb_acc_job job);
    if (acc_paused && job.tile.tag == acc_paused_tag && job.next_beat == 7)
      return 0;
    return job.ready_cycle <= cycle;
  endfunction

  function automatic void plan_acc();
    int pick;
    acc_valid_next = 1'b0;
    if (traffic.junk) begin
      logic [511:0] noise;
      noise = drive_rng.wide();
      acc_data_next = noise[255:0];
      acc_dest_next = 5'(drive_rng.next());
      acc_beat_next = 3'(drive_rng.next());
    end
    if (stray_acc_pending && !core_in_reset) begin
      logic [511:0] noise;
      noise = drive_rng.wide();
      stray_acc_pending = 0;
      acc_valid_next = 1'b1;
      acc_data_next = noise[255:0];
      acc_dest_next = stray_acc_entry[4:0];
      acc_beat_next = stray_acc_beat[2:0];
      return;
    end
    if (core_first_edge && acc_probe_after_reset) begin
      acc_probe_after_reset = 0;
      acc_valid_next = 1'b1;
      acc_dest_next = 5'(drive_rng.next());
      acc_beat_next = 3'd0;
      model.status[ST_ACC_DROPPED] = 1;
      return;
    end
    if (core_in_reset || acc_jobs.size() == 0 || drive_rng.chance(acc_idle_percent))
      return;
    pick = -1;
    if (acc_interleave) begin
      int ready [$];
      foreach (acc_jobs[k])
        if (acc_job_ready(acc_jobs[k]))
          ready.push_back(k);
      if (ready.size() > 0)
        pick = ready[drive_rng.below(ready.size())];
    end else if (acc_job_ready(acc_jobs[0]))
      pick = 0;
    if (pick < 0)
      return;
    begin
      osb_acc_job   job;
      logic [255:0] data;
      job = acc_jobs[pick];
      for (int m = 0; m < 8; m++)
        data[32*m +: 32] = drive_rng.result(corner_percent);
      job.tile.store_beat(job.next_beat, data);
      acc_valid_next = 1'b1;
      acc_data_next = data;
      acc_dest_next = job.entry[4:0];
      acc_beat_next = job.next_beat[2:0];
      job.next_beat++;
      last_progress = cycle;
      if (job.next_beat == 8)
        acc_jobs.delete(pick);
    end
  endfunction

  // Sends one accumulator beat outside any job, for the contract cases.
  task automatic send_stray_acc(int entry, int beat);
    stray_acc_entry = entry;
    stray_acc_beat = beat;
    stray_acc_pending = 1;
    while (stray_acc_pending)
      @(posedge core_clk);
    repeat (3)
      @(posedge core_clk);
  endtask

  // CORE RESET
  task automatic core_reset_assert(real phase);
    @(posedge core_clk);
    #(phase);
    rst_n = 1'b0;
    core_in_reset = 1;
    core_release_edges = 0;
    core_resets++;
    traffic.ops.delete();
    traffic.fills.delete();
    stage_queue.delete();
    wb_queue.delete();
    acc_jobs.delete();
    probe_serial.delete();
    fill_beat_index = 0;
    dop_valid_next = 1'b0;
    fill_valid_next = 1'b0;
    acc_valid_next = 1'b0;
    dop_valid = 1'b0;
    fill_valid = 1'b0;
    acc_valid = 1'b0;
    model.reset();
    traffic.forget();
    counted_fills.delete();
    ended_holds.delete();
    ended_by.delete();
    control_expect = 32'd0;
  endtask

  task automatic core_reset_release(real phase);
    @(posedge core_clk);
    #(phase);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(int cycles);
    core_reset_assert(0.1 + 0.05 * rng.below(7));
    repeat (cycles)
      @(posedge core_clk);
    core_reset_release(0.2 + 0.05 * rng.below(4));
    wait (!core_in_reset);
    @(posedge core_clk);
  endtask

  // RING AGENT
  typedef struct {
    bit          write;
    logic [3:0]  address;
    logic [31:0] data;
    bit          force_now;
    bit          phase_lock;
    int          id;
  } ring_request_t;

  ring_request_t ring_requests [$];
  ring_request_t ring_current;
  int          ring_next_id = 0;
  int          ring_status_of [int];
  logic [31:0] ring_data_of [int];
  bit          ring_busy = 0;
  bit          ring_taken = 0;
  int          ring_traffic_percent = 0;
  int          ring_forwards = 0;
  bit          ring_request_first_cycle = 0;
  longint      ring_taken_cycle = 0;
  int          ring_dense = 0;                // ring cycles left in which every slot carries a packet

  // Packets decided one and two edges ago: kind 0 none or not for this node, 1 a request the node takes, 2 one that must
  // be answered BUSY in its own slot.
  bit          ring_sent_valid [2];
  logic [49:0] ring_sent_data [2];
  int          ring_sent_kind [2];
  int          ring_sent_id [2];
  logic        ring_in_valid_next = 1'b0;
  logic [49:0] ring_in_data_next = '0;

  always @(negedge ring_clk) begin
    ring_in_valid <= ring_in_valid_next;
    ring_in_data <= ring_in_data_next;
  end

  function automatic void ring_answer(int id, int status, logic [31:0] data);
    ring_status_of[id] = status;
    ring_data_of[id] = data;
  endfunction

  always @(posedge ring_clk) begin
    bit          out_valid;
    logic [49:0] out_data;
    bit          affected;
    ring_cycle++;
    out_valid = ring_out_valid;
    out_data = ring_out_data;
    affected = ring_in_reset || ring_reset_previous;
    if (affected) begin
      if (out_valid !== 1'b0 && ring_cycle > 2)
        fail("ring_out_valid is not low while the ring is in reset");
      if (ring_sent_valid[1] && ring_sent_kind[1] == 1 && ring_busy && ring_current.id == ring_sent_id[1]) begin
        ring_answer(ring_current.id, -1, '0);
        ring_busy = 0;
      end
    end else
      ring_check(out_valid, out_data);

    ring_reset_previous = ring_in_reset;
    if (ring_in_reset) begin
      if (ring_busy)
        ring_answer(ring_current.id, -1, '0);
      ring_busy = 0;
      if (ring_rst_n === 1'b1) begin
        ring_release_edges++;
        if (ring_release_edges >= 2) begin
          ring_in_reset = 0;
          ring_first_cycle = 1;
        end
      end
    end

    ring_sent_valid[1] = ring_sent_valid[0];
    ring_sent_data[1] = ring_sent_data[0];
    ring_sent_kind[1] = ring_sent_kind[0];
    ring_sent_id[1] = ring_sent_id[0];
    ring_plan();
    ring_first_cycle = 0;
  end

  function automatic void ring_check(bit out_valid, logic [49:0] out_data);
    bit          sent_valid;
    logic [49:0] sent;
    int          kind;
    sent_valid = ring_sent_valid[1];
    sent = ring_sent_data[1];
    kind = ring_sent_kind[1];
    if ($isunknown(out_valid))
      fail("ring_out_valid is unknown");
    if (sent_valid && kind == 0) begin
      if (!out_valid || out_data !== sent)
        fail($sformatf("ring packet %013h was not forwarded in the next cycle (out valid %b data %013h)", sent, out_valid, out_data));
      ring_forwards++;
      return;
    end
    if (sent_valid && kind == 2) begin
      logic [49:0] busy;
      busy = ring_packet(ring_id, KIND_RESPONSE, RS_BUSY, sent[35:32], 32'd0);
      if (!out_valid || out_data !== busy)
        fail($sformatf("request %013h met a busy node and was not answered BUSY in its slot (out valid %b data %013h)",
                       sent, out_valid, out_data));
      ring_answer(ring_sent_id[1], RS_BUSY, '0);
      return;
    end
    if (sent_valid && kind == 1) begin
      if (out_valid)
        fail($sformatf("the slot of request %013h did not leave empty (out %013h)", sent, out_data));
      ring_taken = 1;
      ring_taken_cycle = ring_cycle;
      return;
    end
    // The access and both synchronizers take well under 16 ring cycles, so by then the response is waiting and must
    // leave in the first empty slot.
    if (!out_valid && ring_busy && ring_taken && ring_cycle - ring_taken_cycle > 16)
      fail($sformatf("an empty slot left without the response, %0d ring cycles after the request was taken",
                     ring_cycle - ring_taken_cycle));
    if (!out_valid)
      return;
    if (out_data[49:40] !== ring_id || out_data[39:38] !== 2'(KIND_RESPONSE))
      fail($sformatf("ring packet %013h appeared in an empty slot and is no response of this node", out_data));
    else if (!ring_busy || !ring_taken)
      fail($sformatf("response %013h with no request in progress", out_data));
    else begin
      int status;
      status = int'(out_data[37:36]);
      if (out_data[35:32] !== ring_current.address)
        fail($sformatf("response %013h names address %0d, the request named %0d", out_data, out_data[35:32], ring_current.address));
      if (status == RS_BUSY)
        fail($sformatf("response %013h is BUSY for a request that the node took", out_data));
      if (status == RS_BAD_ADDRESS && ring_current.address <= 5)
        fail($sformatf("response %013h is BAD_ADDRESS for register %0d", out_data, ring_current.address));
      if (status == RS_OK && ring_current.address > 5)
        fail($sformatf("response %013h is OK for address %0d, which has no register", out_data, ring_current.address));
      if ((ring_current.write || status == RS_BAD_ADDRESS) && out_data[31:0] !== 32'd0)
        fail($sformatf("response %013h carries data where none is due", out_data));
      ring_answer(ring_current.id, status, out_data[31:0]);
      ring_busy = 0;
      ring_taken = 0;
    end
  endfunction

  function automatic void ring_plan();
    bit may_send;
    ring_in_valid_next = 1'b0;
    ring_in_data_next = traffic.junk ? 50'(ring_rng.word64()) : '0;
    ring_sent_valid[0] = 0;
    ring_sent_kind[0] = 0;
    ring_sent_id[0] = -1;
    may_send = ring_requests.size() > 0 && !ring_in_reset && (!ring_busy || ring_requests[0].force_now);
    if (ring_request_first_cycle)
      may_send = may_send && ring_first_cycle;
    // A locked request leaves only where the last core edge lies about half a period back, so that its access falls
    // on the same core cycle each time.
    if (may_send && ring_requests[0].phase_lock) begin
      real phase;
      phase = $realtime - core_rise_time;
      may_send = phase > 0.45 * period_ns && phase < 0.7 * period_ns;
      if (may_send) begin
        stray_locked_edges = 0;
        stray_locked = 1;
      end
    end
    if (may_send) begin
      ring_request_t request;
      request = ring_requests.pop_front();
      ring_request_first_cycle = 0;
      ring_in_valid_next = 1'b1;
      ring_in_data_next = ring_packet(ring_id, request.write ? KIND_WRITE : KIND_READ, ring_rng.below(4), request.address,
                                      request.write ? request.data : 32'd0);
      ring_sent_valid[0] = 1;
      ring_sent_data[0] = ring_in_data_next;
      ring_sent_id[0] = request.id;
      if (ring_busy)
        ring_sent_kind[0] = 2;
      else begin
        ring_sent_kind[0] = 1;
        ring_busy = 1;
        ring_taken = 0;
        ring_current = request;
      end
      return;
    end
    if (ring_dense > 0)
      ring_dense--;
    if (ring_dense > 0 || ring_rng.chance(ring_traffic_percent)) begin
      logic [9:0] node;
      int         kind;
      int         status;
      logic [3:0] address;
      node = 10'(ring_rng.next());
      kind = ring_rng.below(4);
      if (node == ring_id && kind <= 1)
        node = node ^ 10'h001;
      ring_in_valid_next = 1'b1;
      status = ring_rng.below(4);
      address = 4'(ring_rng.next());
      ring_in_data_next = ring_packet(node, kind, status, address, ring_rng.next());
      ring_sent_valid[0] = 1;
      ring_sent_data[0] = ring_in_data_next;
    end
  endfunction

  function automatic int ring_post(bit write, logic [3:0] address, logic [31:0] data, bit force_now = 0,
                                   bit phase_lock = 0);
    ring_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.force_now = force_now;
    request.phase_lock = phase_lock;
    request.id = ring_next_id++;
    ring_requests.push_back(request);
    return request.id;
  endfunction

  task automatic ring_wait(int id, output int status, output logic [31:0] read_data);
    int waited;
    waited = 0;
    while (!ring_status_of.exists(id)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 2000)
        fail($sformatf("ring request %0d got no response in 2000 ring cycles", id));
    end
    status = ring_status_of[id];
    read_data = ring_data_of[id];
  endtask

  task automatic ring_access(input bit write, input logic [3:0] address, input logic [31:0] data,
                             output int status, output logic [31:0] read_data);
    int id;
    id = ring_post(write, address, data);
    ring_wait(id, status, read_data);
    ring_status_of.delete(id);
    ring_data_of.delete(id);
  endtask

  task automatic ring_access_locked(input bit write, input logic [3:0] address, input logic [31:0] data,
                                    output int status, output logic [31:0] read_data);
    int id;
    id = ring_post(write, address, data, 0, 1);
    ring_wait(id, status, read_data);
    ring_status_of.delete(id);
    ring_data_of.delete(id);
  endtask

  task automatic ring_read_expect(logic [3:0] address, logic [31:0] want, logic [31:0] care, string where);
    int status;
    logic [31:0] value;
    ring_access(0, address, 32'd0, status, value);
    if (status != RS_OK)
      fail($sformatf("%s: ring read of register %0d answered status %0d", where, address, status));
    else if (((value ^ want) & care) != 0)
      fail($sformatf("%s: register %0d reads %08h, expected %08h", where, address, value, want));
  endtask

  task automatic ring_write_expect(logic [3:0] address, logic [31:0] data, int want_status, string where);
    int status;
    logic [31:0] value;
    ring_access(1, address, data, status, value);
    if (status != want_status)
      fail($sformatf("%s: ring write of register %0d answered status %0d, expected %0d", where, address, status, want_status));
  endtask

  task automatic ring_reset_assert();
    @(posedge ring_clk);
    #(0.7 + 0.1 * rng.below(10));
    ring_rst_n = 1'b0;
    ring_in_reset = 1;
    ring_release_edges = 0;
  endtask

  task automatic ring_reset_release();
    @(posedge ring_clk);
    #(1.1 + 0.1 * rng.below(5));
    ring_rst_n = 1'b1;
  endtask

  // WAITING
  task automatic wait_quiet(int idle_cycles = 40);
    int idle;
    idle = 0;
    while (idle < idle_cycles) begin
      @(posedge core_clk);
      if (core_busy() || dop_valid || fill_valid || acc_valid)
        idle = 0;
      else
        idle++;
    end
  endtask

  task automatic wait_program(int left = 0);
    while (traffic.ops.size() > left)
      @(posedge core_clk);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  // REGISTER CHECKS
  // Register checks run in a process of their own, so that the many places that ask for them stay small.
  string check_where = "";
  bit    check_request = 0;

  task automatic check_registers(string where);
    check_where = where;
    check_request = 1;
    wait (!check_request);
  endtask

  initial begin
    forever begin
      wait (check_request);
      read_registers(check_where);
      check_request = 0;
    end
  end

  task automatic read_registers(string where);
    int held;
    held = model.held_count();
    ring_read_expect(REG_STATUS, {25'd0, model.status}, '1, {where, ", STATUS"});
    ring_read_expect(REG_STAGES, model.stages, '1, {where, ", STAGES"});
    ring_read_expect(REG_FILLS, model.fills, '1, {where, ", FILLS"});
    ring_read_expect(REG_WRITEBACKS, model.writebacks, '1, {where, ", WRITEBACKS"});
    ring_read_expect(REG_CONTROL, control_expect, '1, {where, ", CONTROL"});
    if (model.alloc_exact)
      ring_read_expect(REG_OCCUPANCY, {18'd0, 6'(held), 2'd0, 6'(model.entries_used())}, '1, {where, ", OCCUPANCY"});
    else begin
      int status;
      logic [31:0] value;
      int low;
      low = held + model.unconsumed_fills();
      ring_access(0, REG_OCCUPANCY, 32'd0, status, value);
      if (status != RS_OK || value[31:14] != 0 || value[7:6] != 0 || value[13:8] != held
          || value[5:0] < low || value[5:0] > ENTRIES)
        fail($sformatf("%s, OCCUPANCY: status %0d value %08h, expected %0d held and %0d to 32 entries in use",
                       where, status, value, held, low));
    end
  endtask

  task automatic clear_status();
    ring_write_expect(REG_STATUS, 32'hffff_ffff, RS_OK, "clearing STATUS");
    model.status = '0;
  endtask

  // TESTS
  // Resident fragments streamed as full transposes, with the latency probes first.
  task automatic test_workload();
    logic [11:0] frags [12];
    logic [11:0] tiles [8];
    int          stream_stages;
    int          bits;
    traffic.junk = 0;
    ring_traffic_percent = 20;
    acc_delay_min = 6;
    acc_delay_max = 30;
    foreach (frags[k])
      frags[k] = 12'h100 + 12'(k);
    foreach (tiles[k])
      tiles[k] = 12'h200 + 12'(k);

    for (int k = 0; k < 4; k++)
      void'(traffic.push_stage(k % 3, 0, tiles[k], src(frags[3*k], 1, 0, 1), src(frags[3*k+1], 1, 1, 1), 1,
                       src(frags[3*k+2], 1, 0, 1), 0, k % 3));
    wait_quiet();

    for (int k = 0; k < 8; k++) begin
      osb_op op;
      logic [11:0] a;
      logic [11:0] b;
      logic [11:0] c;
      a = frags[rng.below(12)];
      b = frags[rng.below(12)];
      c = frags[rng.below(12)];
      op = traffic.push_stage(0, k % 2, tiles[k], src(a, 1, 1, 0), src(b, 1, 1, 0), 1, src(c, 1, 1, 0));
      probe_serial[op.serial] = 1;
      wait_quiet(20);
    end

    stream_stages = 600;
    for (int k = 0; k < stream_stages; k++) begin
      osb_op op;
      int in_format;
      logic [11:0] a;
      logic [11:0] b;
      logic [11:0] c;
      a = frags[rng.below(12)];
      b = frags[rng.below(12)];
      c = frags[rng.below(12)];
      in_format = rng.below(3);
      op = traffic.push_stage(in_format, rng.chance(25), tiles[k % 8], src(a, 1, 1, 0), src(b, 1, 1, 0), 1, src(c, 1, 1, 0));
      if (k == 16)
        stream_first = op.serial;
      if (k == stream_stages - 16)
        stream_last = op.serial;
    end
    wait_quiet();

    if (latency_count == 0 || stream_end_cycle < 0 || stream_start_cycle < 0)
      fail("the workload took no measurement");
    bits = int'((512 * stream_beats) / (stream_end_cycle - stream_start_cycle + 1));
    $display("FIGURE array_bits_per_cycle %0d", bits);
    $display("FIGURE operand_latency_cycles %0d", latency_worst);
    if (bits != 512)
      fail($sformatf("array port carried %0d beats in %0d cycles, %0d bits per cycle", stream_beats,
                     stream_end_cycle - stream_start_cycle + 1, bits));
    if (latency_worst > 6)
      fail($sformatf("operand latency %0d cycles, more than 6", latency_worst));

    // Writebacks in the stream: the operand stream must not starve them. Two STAGEs in the skid ahead (24 beats),
    // the 16-cycle wait and its grant, and the read pipeline with the queue come to about 50 cycles.
    wb_wait_limit = 64;
    for (int k = 0; k < 120; k++) begin
      logic [11:0] a;
      logic [11:0] b;
      logic [11:0] c;
      int in_format;
      a = frags[rng.below(12)];
      b = frags[rng.below(12)];
      c = frags[rng.below(12)];
      in_format = rng.below(3);
      void'(traffic.push_stage(in_format, rng.chance(25), tiles[k % 8], src(a, 1, 1, 0), src(b, 1, 0, 0), 1,
                               src(c, 1, 1, 0)));
      if (k % 3 == 2)
        void'(traffic.push_op(traffic.writeback_word(tiles[(k + 2) % 8], 1)));
    end
    wait_quiet();
    $display("longest wait of a WRITEBACK in the stream: %0d cycles", wb_wait_worst);
    wb_wait_limit = 0;

    // One WRITEBACK in a full stream. Each of its beats waits 16 cycles and is granted the next, so the rows leave
    // 17 cycles apart, with one gap in the operand stream between them.
    void'(traffic.push_stage(0, 0, 12'h2f0, src(frags[0], 1, 0, 0), src(frags[1], 1, 1, 0), 0, src(0, 0, 0, 0)));
    wait_quiet();
    wb_timed_tag = 12'h2f0;
    wb_timed = 1;
    for (int k = 0; k < 40; k++) begin
      logic [11:0] a;
      logic [11:0] b;
      logic [11:0] c;
      a = frags[rng.below(12)];
      b = frags[rng.below(12)];
      c = frags[rng.below(12)];
      void'(traffic.push_stage(rng.below(3), rng.chance(25), tiles[k % 8], src(a, 1, 1, 0), src(b, 1, 0, 0), 1,
                               src(c, 1, 1, 0)));
      if (k == 4)
        void'(traffic.push_op(traffic.writeback_word(12'h2f0, 0)));
    end
    wait_quiet();
    wb_timed = 0;
    if (wb_timed_beats != 4)
      fail($sformatf("the timed WRITEBACK sent %0d rows, expected 4", wb_timed_beats));

    foreach (tiles[k])
      void'(traffic.push_op(traffic.writeback_word(tiles[k], 0)));
    void'(traffic.push_op(traffic.release_all_word()));
    wait_quiet();
    model.alloc_exact = 0;
    check_registers("after the workload");
  endtask

  // Mixed traffic with back-pressure, within the dispatch contract.
  task automatic test_random();
    model.alloc_exact = 0;
    ring_traffic_percent = 30;
    dop_idle_percent = 15;
    fill_idle_percent = 20;
    wb_ready_percent = 55;
    acc_delay_min = 1;
    acc_delay_max = 40;
    acc_idle_percent = 15;
    corner_percent = 20;
    for (int k = 0; k < 800; k++) begin
      if (k % 50 == 0)
        fill_lead = rng.range(0, 4);
      traffic.random_op();
      if (traffic.ops.size() > 24)
        wait_program(12);
    end
    traffic.close();
    wait_quiet();
    check_registers("after random traffic");
  endtask

  // Back-to-back dependent accumulations on four interleaved tiles, one of them BF16.
  task automatic test_kloop();
    logic [11:0] chains [4];
    logic [11:0] weights [4];
    model.alloc_exact = 0;
    fill_lead = 3;
    acc_delay_min = 1;
    acc_delay_max = 24;
    foreach (chains[k])
      chains[k] = 12'h300 + 12'(k);
    foreach (weights[k]) begin
      weights[k] = 12'h380 + 12'(k);
      void'(traffic.push_stage(0, 0, 12'h3f0 + 12'(k), src(weights[k], 1, 0, 1), src(traffic.fresh_tag(), 0, 1, 1), 0, src(0, 0, 0, 0)));
    end
    for (int step = 0; step < 16; step++) begin
      for (int k = 0; k < 4; k++) begin
        source_t a;
        source_t b;
        if (rng.chance(50)) begin
          int pick;
          pick = rng.below(4);
          a = src(weights[pick], 1, rng.chance(50), 0);
        end else
          a = src(traffic.fresh_tag(), 0, rng.chance(50), 1);
        b = src(traffic.fresh_tag(), 0, rng.chance(50), 1);
        if (step == 0)
          void'(traffic.push_stage(k % 3, k == 3, chains[k], a, b, 0, src(0, 0, 0, 0)));
        else if (step == 7 && k == 1)
          // A new tile of the same tag while the last one is still owed results.
          void'(traffic.push_stage(0, 0, chains[k], a, b, 0, src(0, 0, 0, 0)));
        else
          void'(traffic.push_stage(k % 3, k == 3, chains[k], a, b, 1, src(chains[k], 0, rng.chance(50), 0)));
        if (step % 5 == 4 && k == 2)
          void'(traffic.push_op(traffic.writeback_word(chains[k], 1)));
      end
      if (traffic.ops.size() > 20)
        wait_program(8);
    end
    foreach (chains[k])
      void'(traffic.push_op(traffic.writeback_word(chains[k], 0)));
    for (int k = 0; k < 4; k++) begin
      void'(traffic.push_op(traffic.release_word(weights[k])));
      void'(traffic.push_op(traffic.release_word(12'h3f0 + 12'(k))));
    end
    wait_quiet();
    check_registers("after the K-loops");
  endtask

  // Fills that land while the array drains FP32 and BF16 tiles without a break.
  task automatic test_drain();
    logic [11:0] frags [6];
    model.alloc_exact = 0;
    acc_interleave = 0;
    acc_delay_min = 12;
    acc_delay_max = 12;
    fill_lead = 4;
    foreach (frags[k]) begin
      frags[k] = 12'h400 + 12'(k);
      void'(traffic.push_stage(0, 0, 12'h4f0, src(frags[k], 1, 0, 1), src(traffic.fresh_tag(), 0, 0, 1), 0, src(0, 0, 0, 0)));
    end
    wait_quiet();

    // With no tile draining and nothing to wait for, the fill port takes a beat every cycle
    fill_lead = 1000;
    fill_stalls = 0;
    void'(traffic.push_stage(1, 0, 12'h4f1, src(12'h4e0, 0, 0, 1), src(12'h4e1, 0, 1, 1), 1, src(12'h4e2, 0, 0, 1), 200, 1));
    wait_program(0);
    if (fill_stalls != 0)
      fail($sformatf("the fill port stalled %0d cycles with no tile draining and nothing to wait for", fill_stalls));
    wait_quiet();
    fill_lead = 4;
    fill_stall_limit = 2;
    for (int k = 0; k < 240; k++) begin
      source_t a;
      source_t b;
      int pick;
      int in_format;
      int style;
      pick = rng.below(6);
      a = src(frags[pick], 1, rng.chance(50), 0);
      if (rng.chance(60))
        b = src(traffic.fresh_tag(), 0, rng.chance(50), 1);
      else begin
        pick = rng.below(6);
        b = src(frags[pick], 1, rng.chance(50), 0);
      end
      in_format = rng.below(3);
      style = 1 + rng.below(2);
      void'(traffic.push_stage(in_format, (k / 6) % 2 == 1, 12'h480 + 12'(k % 10), a, b, 0, src(0, 0, 0, 0), 0, style));
      if (k % 30 == 29)
        void'(traffic.push_op(traffic.writeback_word(12'h480 + 12'(rng.below(10)), 1)));
      if (traffic.ops.size() > 24)
        wait_program(12);
    end
    wait_quiet();
    fill_stall_limit = 0;
    for (int k = 0; k < 10; k++)
      void'(traffic.push_op(traffic.writeback_word(12'h480 + 12'(k), 0)));
    void'(traffic.push_op(traffic.release_all_word()));
    wait_quiet();
    check_registers("after the drains");
  endtask

  // Core reset alone in mid-traffic, with an access on every port in the first cycle after it.
  task automatic test_core_reset();
    int status;
    logic [31:0] value;
    ring_traffic_percent = 25;
    dop_idle_percent = 10;
    fill_idle_percent = 10;
    wb_ready_percent = 70;
    for (int round = 0; round < 4; round++) begin
      logic [11:0] gone_tile;
      logic [11:0] gone_frag;
      bit          have_tile;
      bit          have_frag;
      model.alloc_exact = 0;
      fill_lead = 2;
      for (int k = 0; k < 60 + 20 * round; k++)
        traffic.random_op();
      wait_program(10 + rng.below(20));
      wait_cycles(rng.below(30));
      if (round == 1)
        ring_write_expect(REG_CONTROL, 32'd1, RS_OK, "setting PAUSE before a core reset");
      if (round == 1)
        control_expect = 32'd1;
      have_tile = traffic.tiles.size() > 0;
      have_frag = traffic.frags.size() > 0;
      gone_tile = have_tile ? traffic.tiles[0] : 12'h0;
      gone_frag = have_frag ? traffic.frags[0] : 12'h0;

      core_reset_assert(0.1 + 0.1 * rng.below(4));
      repeat (2 + rng.below(6))
        @(posedge core_clk);
      fill_lead = 1000;
      void'(traffic.push_stage(1, 0, 12'h777, src(12'h701, 0, 1, 1), src(12'h702, 1, 0, 1), 1, src(12'h701, 0, 0, 1)));
      traffic.frags.push_back(12'h702);
      traffic.tiles.push_back(12'h777);
      expect_ready_after_reset = 1;
      acc_probe_after_reset = 1;
      wait_cycles(2);
      core_reset_release(0.3);
      if (round == 2) begin
        ring_access(0, REG_STATUS, 32'd0, status, value);
        if (status != RS_OK && status != RS_CORE_RESET)
          fail($sformatf("ring read at the end of a core reset answered status %0d", status));
      end
      wait (!core_in_reset);
      wait_cycles(4);

      // The table was emptied, so copies from before the reset are gone.
      if (round == 3 && have_tile && !traffic.known(gone_tile))
        void'(traffic.push_op(traffic.writeback_word(gone_tile, 0)));
      if (round == 3 && have_frag && !traffic.known(gone_frag))
        void'(traffic.push_stage(0, 0, 12'h778, src(gone_frag, 0, 1, 0), src(12'h779, 0, 0, 1), 0, src(0, 0, 0, 0)));
      fill_lead = 2;
      for (int k = 0; k < 40; k++)
        traffic.random_op();
      traffic.close();
      wait_quiet();
      check_registers($sformatf("after core reset %0d", round));
    end
  endtask

  // Ring reset alone while the core runs and ring accesses are in flight.
  task automatic test_ring_reset();
    int status;
    logic [31:0] value;
    int writes_landed;
    model.alloc_exact = 0;
    ring_traffic_percent = 30;
    dop_idle_percent = 10;
    wb_ready_percent = 80;
    ring_write_expect(REG_CONTROL, 32'h0, RS_OK, "CONTROL");
    void'(traffic.push_op(traffic.writeback_word(12'h9ad, 0)));
    for (int round = 0; round < 6; round++) begin
      int cut;
      int first;
      for (int k = 0; k < 30; k++)
        traffic.random_op();
      wait_cycles(20 + rng.below(20));
      cut = ring_post(0, 4'(REG_STAGES), 32'd0);
      repeat (rng.below(8))
        @(posedge ring_clk);
      ring_reset_assert();
      repeat (1 + rng.below(4))
        @(posedge ring_clk);
      ring_requests.delete();
      ring_request_first_cycle = 1;
      first = ring_post(0, 4'(REG_STATUS), 32'd0);
      ring_reset_release();
      // The request cut by the reset either finished before it or was dropped.
      if (ring_status_of.exists(cut) && ring_status_of[cut] != RS_OK && ring_status_of[cut] != -1)
        fail($sformatf("a ring read cut by a ring reset answered status %0d", ring_status_of[cut]));
      ring_wait(first, status, value);
      if (status != RS_OK)
        fail($sformatf("the first ring request after a ring reset answered status %0d", status));
      else if (value[ST_WRITEBACK_MISSING] !== 1'b1)
        fail($sformatf("STATUS reads %08h after a ring reset, which lost WRITEBACK_MISSING", value));
      wait_cycles(60);
    end

    // Ring reset pulses shorter than a ring cycle, at several phases of a write of CONTROL. The write may or may not
    // land, but the first read after the reset must find it settled.
    writes_landed = 0;
    for (int round = 0; round < 12; round++) begin
      int cut;
      logic [31:0] first_value;
      for (int k = 0; k < 6; k++)
        traffic.random_op();
      cut = ring_post(1, 4'(REG_CONTROL), 32'd1);
      wait (ring_busy);
      #(2.3 + 0.9 * round);
      ring_rst_n = 1'b0;
      ring_in_reset = 1;
      ring_release_edges = 0;
      #(0.2 + 0.3 * (round % 4));
      ring_rst_n = 1'b1;
      wait (!ring_in_reset);
      if (ring_status_of.exists(cut) && ring_status_of[cut] != RS_OK && ring_status_of[cut] != -1)
        fail($sformatf("a ring write cut by a short ring reset answered status %0d", ring_status_of[cut]));
      ring_access(0, 4'(REG_CONTROL), 32'd0, status, first_value);
      if (status != RS_OK || first_value[31:1] != 0)
        fail($sformatf("CONTROL read after a short ring reset answered status %0d data %08h", status, first_value));
      wait_cycles(30);
      ring_read_expect(REG_CONTROL, first_value, '1, "CONTROL read again after a short ring reset");
      if (first_value[0]) begin
        writes_landed++;
        ring_write_expect(REG_CONTROL, 32'd0, RS_OK, "clearing PAUSE after a short ring reset");
      end
    end
    $display("writes cut by short ring resets: %0d landed, %0d dropped", writes_landed, 12 - writes_landed);

    // A STATUS write cut by a short ring reset may land before the reset, never after it. An
    // error that arrives once the reset has begun must therefore survive it.
    for (int round = 0; round < 24; round++) begin
      int cut;
      logic [31:0] after;
      wait_quiet(4);
      clear_status();
      cut = ring_post(1, 4'(REG_STATUS), 32'd1 << ST_ACC_DROPPED);
      wait (ring_busy);
      #(2.3 + 0.45 * round);
      ring_rst_n = 1'b0;
      ring_in_reset = 1;
      ring_release_edges = 0;
      stray_acc_entry = 31;
      stray_acc_beat = 0;
      stray_acc_pending = 1;
      #(0.2 + 0.3 * (round % 4));
      ring_rst_n = 1'b1;
      wait (!ring_in_reset);
      wait_cycles(10);
      ring_access(0, 4'(REG_STATUS), 32'd0, status, after);
      if (status != RS_OK || !after[ST_ACC_DROPPED])
        fail($sformatf("round %0d: an error set during a short ring reset was cleared by the cut STATUS write (status %0d, STATUS %08h)",
                       round, status, after));
      model.status[ST_ACC_DROPPED] = 1'b1;
    end

    traffic.close();
    wait_quiet();
    check_registers("after ring resets");
  endtask

  // Ring accesses: registers, BUSY, bad addresses, RW1C, PAUSE and core resets under a ring read.
  task automatic test_ring();
    int status;
    logic [31:0] value;
    bit last_kept;
    ring_traffic_percent = 40;
    check_registers("after reset");

    for (int address = 6; address < 16; address++) begin
      bit write;
      write = rng.chance(50);
      ring_access(write, 4'(address), rng.next(), status, value);
      if (status != RS_BAD_ADDRESS)
        fail($sformatf("address %0d answered status %0d, expected BAD_ADDRESS", address, status));
    end

    ring_write_expect(REG_CONTROL, 32'hffff_ffff, RS_OK, "CONTROL");
    ring_read_expect(REG_CONTROL, 32'd1, '1, "CONTROL keeps only PAUSE");
    control_expect = 32'd1;
    model.alloc_exact = 0;
    for (int k = 0; k < 10; k++)
      traffic.random_op();
    begin
      int sent;
      sent = ops_sent;
      watchdog_enable = 0;
      wait_cycles(300);
      if (ops_sent != sent)
        fail("an operation was taken while PAUSE was set");
      watchdog_enable = 1;
      last_progress = cycle;
    end
    ring_write_expect(REG_CONTROL, 32'd0, RS_OK, "CONTROL");
    control_expect = 32'd0;
    traffic.close();
    wait_quiet();

    ring_write_expect(REG_STAGES, 32'h1234_5678, RS_OK, "a write to STAGES");
    ring_write_expect(REG_OCCUPANCY, 32'hffff_ffff, RS_OK, "a write to OCCUPANCY");
    check_registers("after writes to read-only registers");

    // Two requests in adjacent slots: the second finds the node busy.
    for (int k = 0; k < 4; k++) begin
      int first;
      int second;
      logic [31:0] first_data;
      logic [31:0] second_data;
      int first_status;
      int second_status;
      first = ring_post(0, 4'(REG_STAGES), 32'd0);
      second = ring_post(k % 2, 4'(k), 32'hffff_ffff, 1);
      ring_wait(first, first_status, first_data);
      ring_wait(second, second_status, second_data);
      if (second_status != RS_BUSY)
        fail($sformatf("a request behind one in progress answered status %0d", second_status));
      if (first_status != RS_OK || first_data != model.stages)
        fail($sformatf("a request ahead of a BUSY one answered status %0d data %08h", first_status, first_data));
    end
    check_registers("after BUSY answers");

    // Errors, then clearing them one at a time
    void'(traffic.push_op(64'h0000_0000_0000_0000));
    void'(traffic.push_op(traffic.writeback_word(12'h9a9, 1)));
    void'(traffic.push_stage(1, 0, 12'h9b0, src(12'h9b1, 0, 0, 0), src(12'h9b2, 0, 1, 1), 0, src(0, 0, 0, 0)));
    void'(traffic.push_op(traffic.writeback_word(12'h9b0, 0)));
    wait_quiet();
    check_registers("after errors");
    ring_write_expect(REG_STATUS, 32'h0000_0004, RS_OK, "clearing BAD_OPCODE");
    model.status[ST_BAD_OPCODE] = 0;
    check_registers("after clearing BAD_OPCODE");
    ring_write_expect(REG_STATUS, 32'h0000_0000, RS_OK, "writing zero to STATUS");
    check_registers("after writing zero to STATUS");
    ring_write_expect(REG_STATUS, 32'h0000_0001, RS_OK, "clearing MISSING_SOURCE");
    model.status[ST_MISSING_SOURCE] = 0;
    check_registers("after clearing MISSING_SOURCE");
    void'(traffic.push_op(64'he000_0000_0000_0000));
    wait_quiet();
    clear_status();
    check_registers("after clearing STATUS");

    // A STATUS write in the cycle of a new error. At each offset one stray accumulator beat meets a read and then a
    // write of STATUS, both sent at the same phase of the core clock, so both accesses fall on the same core cycle.
    // An error that the read does not see yet is new to the write and must stay, so exactly one of them shows it.
    last_kept = 0;
    for (int offset = 0; offset < 20; offset++) begin
      bit seen;
      bit kept;
      clear_status();
      stray_locked_offset = offset;
      ring_access_locked(0, 4'(REG_STATUS), 32'd0, status, value);
      seen = value[ST_ACC_DROPPED];
      wait (!stray_locked && !stray_acc_pending);
      wait_cycles(8);
      ring_access_locked(1, 4'(REG_STATUS), 32'd1 << ST_ACC_DROPPED, status, value);
      if (status != RS_OK)
        fail($sformatf("a write of STATUS answered status %0d", status));
      wait (!stray_locked && !stray_acc_pending);
      wait_cycles(8);
      ring_access(0, 4'(REG_STATUS), 32'd0, status, value);
      kept = value[ST_ACC_DROPPED];
      if (seen == kept)
        fail($sformatf("an accumulator beat %0d core cycles after a STATUS request was %s", offset,
                       seen ? "seen by the read and kept by the write" : "lost between the read and the write"));
      if (offset == 0 && !seen)
        fail("the first offset of the STATUS sweep already falls after the access");
      last_kept = kept;
    end
    if (!last_kept)
      fail("the last offset of the STATUS sweep still falls before the access");
    model.status[ST_ACC_DROPPED] = 1;
    clear_status();
    check_registers("after the STATUS sweep");

    // A response that full slots hold back leaves in the first empty slot
    ring_traffic_percent = 0;
    for (int k = 0; k < 3; k++) begin
      int id;
      id = ring_post(0, 4'(REG_STAGES), 32'd0);
      wait (ring_busy && ring_taken);
      ring_dense = 20 + 7 * k;
      ring_wait(id, status, value);
      if (status != RS_OK || value != model.stages)
        fail($sformatf("a response held back by full slots answered status %0d data %08h", status, value));
    end
    ring_traffic_percent = 40;
    // The ring steps above moved no core work, so the watchdog starts afresh.
    last_progress = cycle;

    // A core reset as a ring read leaves, then at later moments
    void'(traffic.push_stage(0, 0, 12'h9c0, src(12'h9c1, 0, 0, 1), src(12'h9c2, 0, 0, 1), 0, src(0, 0, 0, 0)));
    void'(traffic.push_op(traffic.writeback_word(12'h9c0, 0)));
    wait_quiet();
    for (int k = 0; k < 8; k++) begin
      int id;
      int stages_before;
      stages_before = model.stages;
      @(posedge ring_clk);
      id = ring_post(0, 4'(REG_STAGES), 32'd0);
      if (k > 0)
        #(1.0 * rng.below(8 * k));
      core_reset_pulse(k == 0 ? 40 : 4 + rng.below(40));
      ring_wait(id, status, value);
      if (k == 0 && status != RS_CORE_RESET)
        fail($sformatf("a ring read that met a core reset at once answered status %0d", status));
      // An access made after the reset has ended reads the cleared counter.
      if (status == RS_OK && value != stages_before && value != 0)
        fail($sformatf("a ring read across a core reset answered OK with %08h, expected %08h or zero", value,
                       stages_before));
      if (status != RS_OK && status != RS_CORE_RESET)
        fail($sformatf("a ring read across a core reset answered status %0d", status));
      wait_cycles(8);
      check_registers("after a core reset under a ring read");
      void'(traffic.push_stage(0, 0, 12'h9c0, src(12'h9c1, 0, 0, 1), src(12'h9c2, 0, 0, 1), 0, src(0, 0, 0, 0)));
      void'(traffic.push_op(traffic.writeback_word(12'h9c0, 0)));
      wait_quiet();
    end

    // Requests made while the core stays in reset
    core_reset_assert(0.3);
    ring_access(1, REG_CONTROL, 32'd1, status, value);
    if (status != RS_CORE_RESET)
      fail($sformatf("a ring write during a core reset answered status %0d", status));
    ring_access(0, REG_STAGES, 32'd0, status, value);
    if (status != RS_CORE_RESET)
      fail($sformatf("a ring read during a core reset answered status %0d", status));
    core_reset_release(0.4);
    wait (!core_in_reset);
    check_registers("after ring accesses during a core reset");
  endtask

  // Every breach that the block can see, each followed by ordinary traffic.
  task automatic test_contract();
    int unknown [4];
    unknown = '{0, 5, 6, 7};

    // Missing sources stream zeros with the STAGE's in_format
    void'(traffic.push_stage(2, 0, 12'h501, src(12'h5a0, 0, 0, 0), src(12'h5a1, 0, 1, 1), 1, src(12'h5a2, 0, 1, 0)));
    void'(traffic.push_op(traffic.writeback_word(12'h501, 0)));
    wait_quiet();
    check_registers("after missing sources");
    clear_status();

    // WRITEBACK of a tag with no copy, and of one with only a fill not yet consumed
    fill_lead = 1000;
    void'(traffic.push_op(traffic.writeback_word(12'h5b0, 0)));
    void'(traffic.push_op(traffic.writeback_word(12'h5b1, 0), 40));
    void'(traffic.push_stage(2, 1, 12'h502, src(12'h5b1, 1, 0, 1), src(12'h5b1, 1, 1, 0), 0, src(0, 0, 0, 0)));
    void'(traffic.push_op(traffic.writeback_word(12'h502, 0)));
    void'(traffic.push_op(traffic.release_word(12'h5b1)));
    wait_quiet();
    fill_lead = 2;
    check_registers("after missing writebacks");
    clear_status();

    // Unknown opcodes and in_format 3 are dropped
    foreach (unknown[k]) begin
      logic [63:0] word;
      word = rng.word64();
      word[63:61] = 3'(unknown[k]);
      void'(traffic.push_op(word));
    end
    void'(traffic.push_op(stage_word(3, 0, 12'h503, src(12'h5c0, 0, 0, 0), src(12'h5c1, 0, 0, 0), 0, src(0, 0, 0, 0))));
    void'(traffic.push_stage(1, 0, 12'h504, src(12'h5c2, 0, 0, 1), src(12'h5c3, 0, 1, 1), 0, src(0, 0, 0, 0)));
    void'(traffic.push_op(traffic.writeback_word(12'h504, 0)));
    wait_quiet();
    check_registers("after unknown opcodes");
    clear_status();

    // Accumulator beats for entries that are not waiting for results
    void'(traffic.push_stage(0, 0, 12'h505, src(12'h5d0, 0, 0, 1), src(12'h5d1, 0, 0, 1), 0, src(0, 0, 0, 0)));
    wait_quiet();
    if (!model.newest.exists(12'h505))
      fail("the bench lost its own tile");
    else
      send_stray_acc(model.newest[12'h505].entry, 3);
    send_stray_acc(31, 0);
    model.status[ST_ACC_DROPPED] = 1;
    void'(traffic.push_op(traffic.writeback_word(12'h505, 0)));
    wait_quiet();
    check_registers("after stray accumulator beats");
    clear_status();

    // A short fill
    begin
      osb_fill fill;
      fill = traffic.make_fill(12'h5e0, traffic.op_serial, 1, 1);
      traffic.fills.push_back(fill);
      model.add_fill(fill);
      void'(traffic.push_op(stage_word(0, 0, 12'h506, src(12'h5e0, 0, 1, 1), src(12'h5e0, 0, 0, 1), 0, src(0, 0, 0, 0))));
      void'(traffic.push_stage(1, 1, 12'h507, src(12'h5e1, 0, 0, 1), src(12'h5e2, 0, 1, 1), 0, src(0, 0, 0, 0)));
      void'(traffic.push_op(traffic.writeback_word(12'h506, 0)));
      void'(traffic.push_op(traffic.writeback_word(12'h507, 0)));
      wait_quiet();
      check_registers("after a short fill");
      clear_status();
    end

    // Holds past the bound, then a full table
    core_reset_pulse(3);
    beyond_contract = 1;
    void'(traffic.push_stage(0, 0, 12'h5f0, src(12'h510, 1, 0, 1), src(12'h510, 1, 1, 1), 0, src(0, 0, 0, 0)));
    wait_quiet();
    for (int k = 0; k < 28; k++)
      void'(traffic.push_stage(0, k % 2, 12'h600 + 12'(k), src(12'h510, 1, 0, 0), src(12'h510, 1, 1, 0), 0, src(0, 0, 0, 0)));
    wait_quiet();

    // Exactly two entries not held: the fill is taken. Its STAGE follows late, so that its D is not yet counted.
    fill_lead = 1000;
    void'(traffic.push_stage(0, 0, 12'h650, src(12'h651, 0, 1, 1), src(12'h510, 1, 0, 0), 0, src(0, 0, 0, 0), 60));
    wait_quiet();
    fill_lead = 2;
    check_registers("after a fill met two entries not held");

    // Exactly one entry not held, the fragment just read, which the allocation order put in entry 1: the fill is
    // dropped.
    begin
      osb_fill fill;
      fill = traffic.make_fill(12'h652, -1000, 1);
      traffic.fills.push_back(fill);
      model.add_fill(fill);
    end
    wait_quiet();
    check_registers("after a fill met one entry not held");
    void'(traffic.push_stage(0, 0, 12'h653, src(12'h510, 1, 0, 0), src(12'h510, 1, 1, 0), 0, src(0, 0, 0, 0)));
    wait_quiet();
    check_registers("with 32 entries held");
    void'(traffic.push_stage(0, 0, 12'h640, src(12'h510, 1, 0, 0), src(12'h510, 1, 1, 0), 0, src(0, 0, 0, 0)));
    wait_quiet();
    begin
      osb_fill fill;
      fill = traffic.make_fill(12'h641, -1000, 0);
      traffic.fills.push_back(fill);
      model.add_fill(fill);
    end
    wait_quiet();
    check_registers("after a STAGE and a fill met a full table");

    // A tile written back without reuse becomes the one entry not held. The allocation order put it in entry 30, so
    // the only entry not held is high in the table.
    void'(traffic.push_op(traffic.writeback_word(12'h600, 0)));
    wait_quiet();
    if (!model.newest.exists(12'h600) || model.newest[12'h600].entry < 16)
      fail("the bench expected tile 600 in one of the upper entries");
    ring_write_expect(REG_STATUS, 32'd1 << ST_TABLE_FULL, RS_OK, "clearing TABLE_FULL");
    model.status[ST_TABLE_FULL] = 0;
    begin
      osb_fill fill;
      fill = traffic.make_fill(12'h654, -1000, 1);
      traffic.fills.push_back(fill);
      model.add_fill(fill);
    end
    wait_quiet();
    check_registers("after a fill met one upper entry not held");
    void'(traffic.push_op(traffic.writeback_word(12'h601, 1)));
    void'(traffic.push_op(traffic.release_all_word()));
    wait_quiet();
    void'(traffic.push_stage(1, 0, 12'h642, src(12'h643, 0, 0, 1), src(12'h644, 0, 1, 1), 0, src(0, 0, 0, 0)));
    void'(traffic.push_op(traffic.writeback_word(12'h642, 0)));
    wait_quiet();
    model.alloc_exact = 0;
    check_registers("after RELEASE_ALL");
    clear_status();
    beyond_contract = 0;

    // Ordinary traffic afterwards
    for (int k = 0; k < 60; k++)
      traffic.random_op();
    traffic.close();
    wait_quiet();
    check_registers("after the contract cases");
  endtask

  // Rounding corners through BF16 tiles, read back by writeback and as sources in both modes.
  task automatic test_bf16();
    logic [11:0] frag;
    model.alloc_exact = 0;
    corner_percent = 75;
    frag = 12'h700;
    void'(traffic.push_stage(0, 1, 12'h7f0, src(frag, 1, 0, 1), src(12'h701, 0, 1, 1), 0, src(0, 0, 0, 0)));
    for (int k = 0; k < 40; k++) begin
      logic [11:0] tile;
      logic [11:0] next;
      bit bf16;
      int in_format;
      tile = 12'h710 + 12'(k % 8);
      next = 12'h720 + 12'(k % 8);
      bf16 = (k % 4) != 3;
      in_format = rng.below(3);
      void'(traffic.push_stage(in_format, bf16, tile, src(frag, 1, rng.chance(50), 0), src(traffic.fresh_tag(), 0, 0, 1), 0,
                               src(0, 0, 0, 0)));
      void'(traffic.push_op(traffic.writeback_word(tile, 1)));
      void'(traffic.push_stage(0, 0, next, src(tile, 1, 0, 0), src(tile, 1, 1, 0), 1, src(tile, 1, rng.chance(50), 0)));
      void'(traffic.push_op(traffic.writeback_word(tile, 0)));
      void'(traffic.push_op(traffic.writeback_word(next, 0)));
      if (traffic.ops.size() > 20)
        wait_program(8);
    end
    void'(traffic.push_op(traffic.release_all_word()));
    wait_quiet();
    check_registers("after the BF16 corners");
  endtask

  // Directed cases from the design review and the interface's special cases.
  task automatic test_review();
    logic [11:0] t;

    // Every entry is written with full data first, so that the fills and tiles below land on old contents
    check_dest = 1;
    for (int k = 0; k < 8; k++) begin
      void'(traffic.push_stage(0, 0, 12'h800 + 12'(k), src(12'h810 + 12'(3 * k), 0, 0, 1),
                               src(12'h811 + 12'(3 * k), 0, 1, 1), 1, src(12'h812 + 12'(3 * k), 0, 0, 1), 0, 0));
      wait_quiet();
    end
    check_registers("with every entry written");
    for (int k = 0; k < 8; k++)
      void'(traffic.push_op(traffic.writeback_word(12'h800 + 12'(k), 0)));
    wait_quiet();

    // Fill bytes not enabled read as zero whatever the entry held before
    void'(traffic.push_stage(1, 0, 12'h840, src(12'h830, 1, 1, 1), src(12'h831, 0, 0, 1), 0, src(0, 0, 0, 0), 0, 2));
    wait_quiet();

    // A BF16 tile over old data reads zero in rows 2 and 3, in both modes
    void'(traffic.push_stage(2, 1, 12'h841, src(12'h830, 1, 0, 0), src(12'h830, 1, 1, 0), 0, src(0, 0, 0, 0)));
    void'(traffic.push_stage(0, 0, 12'h842, src(12'h841, 1, 0, 0), src(12'h841, 1, 1, 0), 1, src(12'h841, 1, 0, 0)));

    // An FP32 tile read transposed keeps the halves of each value together
    void'(traffic.push_stage(0, 0, 12'h843, src(12'h830, 1, 1, 0), src(12'h830, 1, 0, 0), 0, src(0, 0, 0, 0)));
    void'(traffic.push_stage(0, 0, 12'h844, src(12'h843, 1, 1, 0), src(12'h843, 1, 0, 0), 1, src(12'h843, 1, 1, 0)));
    for (int k = 0; k < 5; k++)
      void'(traffic.push_op(traffic.writeback_word(12'h840 + 12'(k), 0)));
    void'(traffic.push_op(traffic.release_word(12'h830)));
    wait_quiet();
    check_registers("after fills and tiles over old data");

    // A finished tile stays held until its writeback while fills run through the table
    core_reset_pulse(3);
    check_dest = 0;
    model.alloc_exact = 0;
    void'(traffic.push_stage(0, 0, 12'h848, src(12'h849, 0, 0, 1), src(12'h84a, 0, 1, 1), 0, src(0, 0, 0, 0)));
    wait_quiet();
    for (int k = 0; k < 24; k++)
      void'(traffic.push_stage(0, 1, 12'h850 + 12'(k % 2), src(traffic.fresh_tag(), 0, 0, 1),
                               src(traffic.fresh_tag(), 0, 1, 1), 1, src(traffic.fresh_tag(), 0, 0, 1)));
    void'(traffic.push_stage(0, 0, 12'h84b, src(12'h84c, 0, 0, 1), src(12'h84d, 0, 0, 1), 1, src(12'h848, 1, 1, 0)));
    void'(traffic.push_op(traffic.writeback_word(12'h848, 0)));
    void'(traffic.push_op(traffic.writeback_word(12'h84b, 0)));
    void'(traffic.push_op(traffic.release_word(12'h850)));
    void'(traffic.push_op(traffic.release_word(12'h851)));
    wait_quiet();
    check_registers("after a finished tile outlived the fills");

    // Two live copies of one tag: a new D while the last tile is still owed results
    acc_delay_min = 30;
    acc_delay_max = 60;
    t = 12'h860;
    void'(traffic.push_stage(0, 0, t, src(12'h861, 0, 0, 1), src(12'h862, 0, 0, 1), 0, src(0, 0, 0, 0)));
    void'(traffic.push_stage(0, 0, t, src(12'h863, 0, 0, 1), src(12'h864, 0, 0, 1), 1, src(t, 0, 0, 0)));
    void'(traffic.push_stage(0, 0, t, src(12'h865, 0, 0, 1), src(12'h866, 0, 0, 1), 1, src(t, 0, 1, 0)));
    void'(traffic.push_stage(0, 1, t, src(12'h867, 0, 0, 1), src(12'h868, 0, 0, 1), 0, src(0, 0, 0, 0)));
    void'(traffic.push_stage(0, 0, t, src(12'h869, 0, 0, 1), src(12'h86a, 0, 0, 1), 1, src(t, 0, 0, 0)));
    void'(traffic.push_op(traffic.writeback_word(t, 0)));
    wait_quiet();
    acc_delay_min = 4;
    acc_delay_max = 20;
    check_registers("after two live copies of one tag");

    // A D naming a tag whose fill for a later STAGE is already in the block
    fill_lead = 1000;
    void'(traffic.push_stage(0, 0, 12'h871, src(12'h872, 0, 0, 1), src(12'h873, 0, 0, 1), 0, src(0, 0, 0, 0)));
    wait_quiet();
    void'(traffic.push_stage(1, 0, 12'h870, src(12'h871, 1, 0, 0), src(12'h871, 1, 1, 0), 0, src(0, 0, 0, 0), 40));
    void'(traffic.push_stage(2, 0, 12'h875, src(12'h870, 1, 1, 1), src(12'h876, 0, 0, 1), 0, src(0, 0, 0, 0)));
    void'(traffic.push_stage(0, 0, 12'h877, src(12'h870, 0, 1, 0), src(12'h871, 0, 0, 0), 0, src(0, 0, 0, 0)));
    void'(traffic.push_op(traffic.writeback_word(12'h875, 0)));
    void'(traffic.push_op(traffic.writeback_word(12'h877, 0)));
    void'(traffic.push_op(traffic.release_all_word()));
    wait_quiet();
    check_registers("after a D over a fetched fill");

    // A refill of a tag whose fill is still FRESH, then one fill shared by A, B and C
    void'(traffic.push_stage(0, 0, 12'h880, src(12'h881, 0, 0, 1), src(12'h882, 0, 1, 1), 0, src(0, 0, 0, 0), 60));
    void'(traffic.push_stage(1, 0, 12'h883, src(12'h881, 0, 1, 1), src(12'h884, 0, 0, 1), 0, src(0, 0, 0, 0), 20));
    void'(traffic.push_stage(2, 1, 12'h885, src(12'h886, 0, 0, 1), src(12'h886, 0, 1, 1), 1, src(12'h886, 0, 1, 0)));
    void'(traffic.push_op(traffic.writeback_word(12'h880, 0)));
    void'(traffic.push_op(traffic.writeback_word(12'h883, 0)));
    void'(traffic.push_op(traffic.writeback_word(12'h885, 0)));
    wait_quiet();
    fill_lead = 2;
    check_registers("after a refill of a FRESH tag");

    // Refills of one tag walk its older copy up the table
    // Each fill is offered only after its STAGE is taken, so the STAGE waits in the lookup while the refill of 8f8 is
    // in flight and the older copy sits RESIDENT and replaceable beside it. The spacer takes the hole that the last
    // older copy left, which moves the next one up by an entry. Entry 1 holds the first spacer.
    begin
      osb_copy older;
      bit      visited [ENTRIES];
      core_reset_pulse(3);
      check_dest = 1;
      fill_lead = 0;
      foreach (visited[e])
        visited[e] = 0;
      void'(traffic.push_stage(0, 0, 12'h8f9, src(12'h8f8, 0, 0, 1), src(12'h8f8, 0, 1, 1), 0, src(0, 0, 0, 0), 0, 0));
      wait_quiet();
      for (int k = 1; k <= 28; k++) begin
        older = model.newest['h8f8];
        void'(traffic.push_stage(0, 0, 12'h8f9, src(traffic.fresh_tag(), 0, 0, 1), src(12'h8f8, 0, 1, 1), 0,
                                 src(0, 0, 0, 0), 0, 0));
        wait_quiet();
        if (older.entry >= 0)
          visited[older.entry] = 1;
      end
      fill_lead = 2;
      check_dest = 0;
      for (int e = 0; e <= 28; e++)
        if (!visited[e] && e != 1)
          fail($sformatf("refill walk: the older copy of 8f8 never sat in entry %0d", e));
      check_registers("after refills walked the table");
    end

    // Six fills far ahead of their operations with 26 copies held, so the last fill waits for an entry. This and the
    // replaced tile below are allocation corners past the contract's count.
    core_reset_pulse(3);
    beyond_contract = 1;
    model.alloc_exact = 0;
    void'(traffic.push_stage(0, 0, 12'h8f0, src(12'h890, 1, 0, 1), src(12'h891, 0, 0, 1), 0, src(0, 0, 0, 0)));
    for (int k = 0; k < 24; k++)
      void'(traffic.push_stage(0, 0, 12'h8a0 + 12'(k), src(12'h890, 1, 0, 0), src(12'h890, 1, 1, 0), 0, src(0, 0, 0, 0)));
    wait_quiet();
    fill_lead = 1000;
    void'(traffic.push_stage(0, 0, 12'h8d0, src(12'h8d1, 0, 0, 1), src(12'h8d2, 0, 1, 1), 1, src(12'h8d3, 0, 0, 1), 80));
    void'(traffic.push_stage(1, 1, 12'h8d4, src(12'h8d5, 0, 0, 1), src(12'h8d6, 0, 1, 1), 1, src(12'h8d7, 0, 0, 1)));
    void'(traffic.push_op(traffic.writeback_word(12'h8d0, 0)));
    void'(traffic.push_op(traffic.writeback_word(12'h8d4, 0)));
    wait_quiet();
    fill_lead = 2;
    check_registers("after fills ahead at the hold bound");

    // Fills during back-to-back tile drains
    acc_interleave = 0;
    acc_delay_min = 10;
    acc_delay_max = 10;
    for (int k = 0; k < 24; k++)
      void'(traffic.push_stage(0, k % 3 == 0, 12'h8e0 + 12'(k % 4), src(12'h890, 1, 1, 0), src(traffic.fresh_tag(), 0, 0, 1), 0,
                       src(0, 0, 0, 0), 0, 1));
    for (int k = 0; k < 4; k++)
      void'(traffic.push_op(traffic.writeback_word(12'h8e0 + 12'(k), 0)));
    void'(traffic.push_op(traffic.release_all_word()));
    wait_quiet();
    acc_interleave = 1;
    acc_delay_min = 4;
    acc_delay_max = 20;

    // WRITEBACK of a tile that a D has replaced: with 27 held and four fills FRESH, the only replaceable entry
    // is the tile's own, so the policy leaves the block no choice.
    core_reset_pulse(3);
    check_dest = 1;
    void'(traffic.push_stage(0, 0, 12'h8b0, src(12'h8b1, 1, 0, 1), src(12'h8b1, 1, 1, 1), 0, src(0, 0, 0, 0)));
    void'(traffic.push_op(traffic.writeback_word(12'h8b0, 0)));
    wait_quiet();
    for (int k = 0; k < 26; k++)
      void'(traffic.push_stage(0, 0, 12'h8c0 + 12'(k), src(12'h8b1, 1, 0, 0), src(12'h8b1, 1, 1, 0), 0, src(0, 0, 0, 0)));
    wait_quiet();
    fill_lead = 1000;
    void'(traffic.push_stage(0, 0, 12'h8e8, src(12'h8b1, 1, 0, 0), src(12'h8b1, 1, 1, 0), 0, src(0, 0, 0, 0), 80));
    // The model learns which copy the D replaced only from the first beat, so the WRITEBACK waits for it.
    void'(traffic.push_op(traffic.writeback_word(12'h8b0, 0), 40));
    for (int k = 0; k < 4; k++)
      void'(traffic.push_op(traffic.release_word(12'h8c0 + 12'(k))));
    void'(traffic.push_stage(1, 0, 12'h8e9, src(12'h8f1, 0, 0, 1), src(12'h8f2, 0, 1, 1), 1, src(12'h8f3, 0, 0, 1)));
    void'(traffic.push_stage(2, 0, 12'h8ea, src(12'h8f4, 0, 1, 1), src(12'h8b1, 1, 0, 0), 0, src(0, 0, 0, 0)));
    void'(traffic.push_op(traffic.writeback_word(12'h8e8, 0)));
    void'(traffic.push_op(traffic.writeback_word(12'h8e9, 0)));
    void'(traffic.push_op(traffic.writeback_word(12'h8ea, 0)));
    wait_quiet();
    fill_lead = 2;
    if (model.newest.exists(12'h8b0))
      fail("the bench expected the D to replace the only replaceable tile");
    check_registers("after a WRITEBACK of a replaced tile");
    void'(traffic.push_op(traffic.release_all_word()));
    wait_quiet();
    beyond_contract = 0;
    check_dest = 0;

    // Ready and valid while the core is in reset, and the first cycle after it
    model.alloc_exact = 0;
    for (int k = 0; k < 30; k++)
      traffic.random_op();
    wait_program(15);
    core_reset_assert(0.45);
    fill_lead = 1000;
    void'(traffic.push_stage(0, 0, 12'h8c0, src(12'h8c1, 0, 0, 1), src(12'h8c2, 0, 1, 1), 0, src(0, 0, 0, 0)));
    void'(traffic.push_op(traffic.writeback_word(12'h8c0, 0)));
    expect_ready_after_reset = 1;
    wait_cycles(5);
    core_reset_release(0.2);
    wait_quiet();
    fill_lead = 2;
    check_registers("after a core reset with accesses waiting");

    // A core reset during a ring read
    begin
      int id;
      int status;
      logic [31:0] value;
      id = ring_post(0, 4'(REG_FILLS), 32'd0);
      core_reset_pulse(40);
      ring_wait(id, status, value);
      if (status != RS_CORE_RESET && !(status == RS_OK && value == 2))
        fail($sformatf("a ring read across a core reset answered status %0d data %08h", status, value));
      check_registers("after a core reset during a ring read");
    end
  endtask

  // PROTOCOL CASES
  // Held FP32 tiles first_tile, first_tile + 1, ... made from one fragment that every STAGE reads with reuse. From an
  // empty table the fragment takes entry 0 and the tiles take entries 31 downwards. The last STAGE reads the fragment
  // without reuse, which leaves it replaceable, unless keep_fragment is set.
  task automatic hold_tiles(int count, logic [11:0] first_tile, logic [11:0] fragment, bit keep_fragment);
    for (int k = 0; k < count; k++) begin
      bit reuse;
      reuse = keep_fragment || k < count - 1;
      void'(traffic.push_stage(0, 0, first_tile + 12'(k), src(fragment, reuse, 0, k == 0), src(fragment, reuse, 1, k == 0),
                               0, src(0, 0, 0, 0), 0, 0));
    end
    wait_quiet();
  endtask

  task automatic expect_held(int count, string where);
    ring_read_expect(REG_OCCUPANCY, 32'(count) << 8, 32'h0000_3f00, {where, ", held entries"});
  endtask

  // Offers the operation and the first beat of the fill offset cycles apart. Both ports are idle by then.
  function automatic void plan_race(osb_op op, osb_fill fill, int offset);
    op_timed = op;
    op_timed_cycle = cycle + 30;
    op_timed_taken = -1;
    fill_timed = fill;
    fill_timed_cycle = op_timed_cycle + offset;
    fill_timed_taken = -1;
  endfunction

  function automatic void check_race(int offset, string where);
    if (op_timed_taken < 0 || fill_timed_taken < 0 || fill_timed_taken - op_timed_taken != offset)
      fail($sformatf("%s: the fill's first beat was taken %0d cycles after the operation, planned %0d", where,
                     fill_timed_taken - op_timed_taken, offset));
    op_timed = null;
    fill_timed = null;
  endfunction

  // A fill consumed with reuse by a STAGE whose D names the same tag. The fragment loses its hold with the newest
  // bit, so only the tile counts.
  task automatic protocol_supersede_hold();
    core_reset_pulse(3);
    fill_lead = 1000;
    void'(traffic.push_stage(0, 0, 12'h100, src(12'h100, 1, 0, 1), src(12'h100, 0, 1, 1), 0, src(0, 0, 0, 0), 40));
    wait_quiet();
    expect_held(1, "supersede_hold");
    check_registers("supersede_hold");
    void'(traffic.push_op(traffic.release_word(12'h100)));
    wait_quiet();
    expect_held(0, "supersede_hold after RELEASE");
    check_registers("supersede_hold after RELEASE");

    core_reset_pulse(3);
    hold_tiles(26, 12'h120, 12'h11f, 0);
    void'(traffic.push_stage(0, 0, 12'h101, src(12'h101, 1, 0, 1), src(12'h101, 0, 1, 1), 0, src(0, 0, 0, 0), 40));
    wait_quiet();
    expect_held(27, "supersede_hold with 26 tiles held");
    check_registers("supersede_hold with 26 tiles held");
    void'(traffic.push_op(traffic.release_word(12'h101)));
    wait_quiet();
    expect_held(26, "supersede_hold with 26 tiles held, after RELEASE");
    check_registers("supersede_hold with 26 tiles held, after RELEASE");
  endtask

  // 26 tiles held. Each STAGE reads one of them without reuse and takes a new D, so the held count stays at 26 at
  // every edge while they stream, and each fill brings the contract's count to 28.
  task automatic protocol_release_order();
    int status;
    logic [31:0] value;
    int samples;
    core_reset_pulse(3);
    fill_lead = 1000;
    hold_tiles(26, 12'h200, 12'h2ff, 0);
    for (int k = 0; k < 12; k++)
      void'(traffic.push_stage(k % 3, k % 2, 12'h240 + 12'(k), src(12'h280 + 12'(k), 0, 0, 1),
                               src(12'h280 + 12'(k), 0, 1, 1), 1, src(12'h200 + 12'(k), 0, k % 2, 0)));
    samples = 0;
    while (traffic.ops.size() > 0 || stage_queue.size() > 0) begin
      ring_access(0, REG_OCCUPANCY, 32'd0, status, value);
      if (status != RS_OK || value[13:8] != 6'd26)
        fail($sformatf("release_order: OCCUPANCY reads %08h (status %0d) while the STAGEs stream, expected 26 held",
                       value, status));
      if (stage_queue.size() > 0)
        samples++;
    end
    if (samples < 3)
      fail($sformatf("release_order: only %0d OCCUPANCY reads fell inside the stream", samples));
    wait_quiet();
    check_registers("release_order");
  endtask

  // 25 tiles held and tile t owing its last result. The STAGE binds its fill of x with reuse and waits at the lookup
  // for t. Its hold changes, and D = x, are made only when it leaves, so 26 are held throughout.
  task automatic protocol_hold_at_leave();
    int status;
    logic [31:0] value;
    core_reset_pulse(3);
    fill_lead = 1000;
    hold_tiles(25, 12'h300, 12'h3ff, 0);
    acc_paused_tag = 12'h320;
    acc_paused = 1;
    void'(traffic.push_stage(0, 0, 12'h320, src(12'h321, 0, 0, 1), src(12'h321, 0, 1, 1), 0, src(0, 0, 0, 0)));
    while (!model.newest.exists('h320) || model.newest['h320].beats_in < 7)
      @(posedge core_clk);

    void'(traffic.push_stage(1, 0, 12'h322, src(12'h322, 1, 0, 1), src(12'h322, 0, 1, 1), 1, src(12'h320, 0, 0, 0)));
    wait_program(0);
    while (traffic.fills.size() > 0)
      @(posedge core_clk);
    wait_cycles(20);
    for (int k = 0; k < 2; k++) begin
      ring_access(0, REG_OCCUPANCY, 32'd0, status, value);
      if (status != RS_OK || value[13:8] != 6'd26)
        fail($sformatf("hold_at_leave: OCCUPANCY reads %08h (status %0d) while the STAGE waits, expected 26 held",
                       value, status));
    end
    if (stage_queue.size() != 1 || stage_queue[0].beats_seen != 0)
      fail("hold_at_leave: the STAGE streamed before the last result of the tile it reads");
    acc_paused = 0;
    wait_quiet();
    expect_held(26, "hold_at_leave");
    check_registers("hold_at_leave");
  endtask

  // 21 tiles held. Six fills for the second and third STAGEs arrive before the first, which needs none, and the
  // contract's count is 28 at each STAGE. A RELEASE before each later STAGE makes room for its D.
  task automatic protocol_reserve();
    int sent;
    core_reset_pulse(3);
    hold_tiles(21, 12'h400, 12'h4ff, 0);
    fill_lead = 1000;
    sent = ops_sent;
    void'(traffic.push_stage(0, 0, 12'h440, src(12'h400, 1, 0, 0), src(12'h401, 1, 1, 0), 0, src(0, 0, 0, 0), 80));
    void'(traffic.push_op(traffic.release_word(12'h402)));
    void'(traffic.push_stage(1, 0, 12'h441, src(12'h450, 0, 0, 1), src(12'h451, 0, 1, 1), 1, src(12'h452, 0, 0, 1)));
    void'(traffic.push_op(traffic.release_word(12'h403)));
    void'(traffic.push_stage(2, 1, 12'h442, src(12'h453, 0, 1, 1), src(12'h454, 0, 0, 1), 1, src(12'h455, 0, 1, 1)));
    while (traffic.fills.size() > 2)
      @(posedge core_clk);
    if (ops_sent != sent)
      fail("reserve: the first STAGE was taken before four fills had run ahead of it");
    wait_quiet();
    expect_held(22, "reserve");
    check_registers("reserve");
  endtask

  // 29 held, then a STAGE with three fills. HOLD_LIMIT is set, the STAGE may wait for ever, and a core reset
  // recovers the block.
  task automatic protocol_hold_breach();
    core_reset_pulse(3);
    beyond_contract = 1;
    hold_tiles(29, 12'h500, 12'h5ff, 0);
    fill_lead = 1000;
    void'(traffic.push_stage(0, 0, 12'h540, src(12'h550, 0, 0, 1), src(12'h551, 0, 1, 1), 1, src(12'h552, 0, 0, 1)));
    wait_cycles(200);
    ring_read_expect(REG_STATUS, 32'd1 << ST_HOLD_LIMIT, '1, "hold_breach, STATUS with 29 held");

    core_reset_pulse(3);
    beyond_contract = 0;
    void'(traffic.push_stage(1, 0, 12'h541, src(12'h553, 0, 0, 1), src(12'h554, 0, 1, 1), 1, src(12'h553, 0, 1, 1)));
    void'(traffic.push_op(traffic.writeback_word(12'h541, 0)));
    wait_quiet();
    check_registers("hold_breach after the core reset");
  endtask

  // One FREE entry and four replaceable copies, with 27 tiles held. A STAGE takes its D as an unrelated fill starts,
  // and each step of the sweep moves the fill by one cycle from a fresh table.
  task automatic protocol_one_free();
    for (int offset = -4; offset <= 4; offset++) begin
      osb_op   stage;
      osb_copy tile;
      string   where;
      where = $sformatf("one_free, fill %0d cycles after the STAGE", offset);
      core_reset_pulse(3);
      fill_lead = 1000;
      hold_tiles(26, 12'h600, 12'h6ff, 0);
      void'(traffic.push_stage(0, 0, 12'h620, src(12'h630, 0, 0, 1), src(12'h631, 0, 1, 1), 1, src(12'h632, 0, 0, 1)));
      wait_quiet();

      stage = traffic.push_stage(0, 0, 12'h621, src(12'h600, 1, 0, 0), src(12'h600, 1, 1, 0), 0, src(0, 0, 0, 0));
      void'(traffic.push_op(traffic.writeback_word(12'h621, 0)));
      void'(traffic.push_stage(1, 0, 12'h622, src(12'h633, 0, 0, 1), src(12'h633, 0, 1, 1), 0, src(0, 0, 0, 0)));
      void'(traffic.push_op(traffic.writeback_word(12'h622, 0)));
      plan_race(stage, traffic.fills[traffic.fills.size() - 1], offset);
      while (op_timed_taken < 0)
        @(posedge core_clk);
      tile = model.newest['h621];
      wait_quiet();
      check_race(offset, where);
      $display("%s: D given entry %0d", where, tile.entry);
      check_registers(where);
    end
  endtask

  // The refill of x is consumed at the edge where D is given the entry of the older copy of x, the only replaceable
  // one. The new tile must keep that entry.
  task automatic protocol_dest_takes_old_copy();
    osb_copy old;
    osb_copy tile;
    core_reset_pulse(3);
    check_dest = 1;
    fill_lead = 1000;
    hold_tiles(25, 12'h700, 12'h7ff, 1);
    void'(traffic.push_stage(0, 0, 12'h720, src(12'h730, 0, 0, 1), src(12'h730, 0, 1, 1), 0, src(0, 0, 0, 0)));
    wait_quiet();
    old = model.newest['h730];

    void'(traffic.push_stage(1, 0, 12'h721, src(12'h730, 0, 1, 1), src(12'h730, 0, 0, 1), 0, src(0, 0, 0, 0), 40));
    void'(traffic.push_op(traffic.writeback_word(12'h721, 0)));
    void'(traffic.push_stage(2, 0, 12'h722, src(12'h731, 0, 0, 1), src(12'h732, 0, 1, 1), 1, src(12'h733, 0, 0, 1)));
    void'(traffic.push_op(traffic.writeback_word(12'h722, 0)));
    wait_program(2);
    tile = model.newest['h721];
    wait_quiet();
    check_dest = 0;
    if (tile.entry != old.entry)
      fail($sformatf("dest_takes_old_copy: D was given entry %0d, not the older copy's entry %0d", tile.entry, old.entry));
    check_registers("dest_takes_old_copy");
  endtask

  // A full table in which the older copy of x is the first replaceable entry. A fill starts as a STAGE consumes the
  // refill of x, swept as for one_free.
  task automatic protocol_fill_takes_old_copy();
    for (int offset = -4; offset <= 4; offset++) begin
      osb_op stage;
      string where;
      where = $sformatf("fill_takes_old_copy, fill %0d cycles after the STAGE", offset);
      core_reset_pulse(3);
      fill_lead = 1000;
      hold_tiles(25, 12'h800, 12'h8ff, 1);
      void'(traffic.push_stage(0, 0, 12'h820, src(12'h830, 0, 0, 1), src(12'h831, 0, 1, 1), 0, src(0, 0, 0, 0)));
      wait_quiet();

      stage = traffic.push_stage(1, 0, 12'h821, src(12'h830, 0, 1, 1), src(12'h830, 0, 0, 1), 0, src(0, 0, 0, 0));
      void'(traffic.push_op(traffic.writeback_word(12'h821, 0)));
      void'(traffic.push_stage(2, 0, 12'h822, src(12'h832, 0, 0, 1), src(12'h833, 0, 1, 1), 1, src(12'h834, 0, 0, 1)));
      void'(traffic.push_op(traffic.writeback_word(12'h822, 0)));
      plan_race(stage, traffic.fills[traffic.fills.size() - 1], offset);
      wait_quiet();
      check_race(offset, where);
      check_registers(where);
    end
  endtask

  // 27 held and no FREE entry. A WRITEBACK of the unheld fragment y meets the refill of y, which takes y's entry as
  // the first replaceable one. The WRITEBACK sends y's own rows or completes with WRITEBACK_MISSING, never the
  // refill's rows.
  task automatic protocol_writeback_refill();
    int sent;
    int missed;
    sent = 0;
    missed = 0;
    for (int offset = -4; offset <= 4; offset++) begin
      osb_op   writeback;
      osb_copy first;
      string   where;
      where = $sformatf("writeback_refill, refill %0d cycles after the WRITEBACK", offset);
      core_reset_pulse(3);
      fill_lead = 1000;
      hold_tiles(26, 12'h900, 12'h9ff, 1);
      void'(traffic.push_stage(0, 0, 12'h920, src(12'h930, 0, 0, 1), src(12'h931, 0, 1, 1), 0, src(0, 0, 0, 0)));
      wait_quiet();

      // Which of the two comes first is the race under test, so the model must not hand y's entry to the refill on
      // its own. A reader that only the model sees keeps y off its list of replaceable copies.
      first = model.newest['h930];
      first.reads_pending++;
      writeback = traffic.push_op(traffic.writeback_word(12'h930, 0));
      void'(traffic.push_stage(1, 0, 12'h921, src(12'h920, 0, 0, 1), src(12'h932, 0, 1, 1), 1, src(12'h930, 0, 0, 1)));
      plan_race(writeback, traffic.fills[traffic.fills.size() - 1], offset);
      wait_program(0);
      while (stage_queue.size() > 0)
        @(posedge core_clk);
      wait_cycles(40);
      check_race(offset, where);
      model.read_done(first);
      if (wb_queue.size() > 0 && wb_queue[0].tile == first) begin
        if (wb_queue[0].beats_seen != 0)
          fail($sformatf("%s: the WRITEBACK stopped after %0d rows", where, wb_queue[0].beats_seen));
        void'(wb_queue.pop_front());
        model.read_done(first);
        model.status[ST_WRITEBACK_MISSING] = 1;
        missed++;
      end else
        sent++;
      wait_quiet();
      check_registers(where);
    end
    $display("writeback_refill: %0d WRITEBACKs sent the fragment, %0d found it replaced", sent, missed);
    if (sent == 0 || missed == 0)
      fail("writeback_refill: the sweep did not cross the race between the WRITEBACK and the refill");
  endtask

  // The protocol models' counterexamples, each from a core reset.
  task automatic test_protocol();
    protocol_supersede_hold();
    protocol_release_order();
    protocol_hold_at_leave();
    protocol_reserve();
    protocol_hold_breach();
    // The policy corners need a table fuller than the contract allows.
    beyond_contract = 1;
    protocol_one_free();
    protocol_dest_takes_old_copy();
    protocol_fill_takes_old_copy();
    protocol_writeback_refill();
    beyond_contract = 0;
  endtask

  // CONTRACT BOUND
  bit old_contract = 0;                 // 26 tiles held, which only the contract before fills were counted allows

  // Tiles 100 and up are held, and the fragment they were made from is not. STAGE 140 waits behind its gap until the
  // fills of the later STAGEs have taken their entries, then the head, STAGE 141, reads tile 100 without reuse.
  // That hold still counts for the head, so the tiles, the fills and the two Ds make exactly 28.
  task automatic contract_bound_case(int later_fills, string where);
    int          tiles_held;
    int          fills_in;
    int          sent;
    longint      start;
    logic [11:0] head_dest;
    source_t     last_stage_b;
    tiles_held = old_contract ? 26 : HOLD_BOUND - 2 - later_fills;
    fills_in = later_fills < ENTRIES - tiles_held - 1 ? later_fills : ENTRIES - tiles_held - 1;
    head_dest = 12'h141;
    core_reset_pulse(3);
    check_dest = 1;
    fill_lead = 1000;
    hold_tiles(tiles_held, 12'h100, 12'h1ff, 0);
    expect_held(tiles_held, {where, ", before the STAGEs"});
    contract_sender = !old_contract;

    // Two STAGEs ahead of the fills
    sent = ops_sent;
    void'(traffic.push_stage(0, 0, 12'h140, src(12'h101, 1, 0, 0), src(12'h101, 1, 1, 0), 0, src(0, 0, 0, 0), 80));
    void'(traffic.push_stage(1, 1, head_dest, src(12'h100, 0, 1, 0), src(12'h102, 1, 0, 0), 1, src(12'h100, 0, 0, 0)));

    // Later STAGEs and their fills
    void'(traffic.push_op(traffic.release_word(12'h103)));
    void'(traffic.push_stage(2, 0, 12'h142, src(12'h150, 0, 0, 1), src(12'h151, 0, 1, 1), 1, src(12'h152, 0, 0, 1)));
    void'(traffic.push_op(traffic.release_word(12'h104)));
    last_stage_b = later_fills > 4 ? src(12'h154, 0, 0, 1) : src(12'h105, 1, 0, 0);
    void'(traffic.push_stage(0, 1, 12'h143, src(12'h153, 0, 1, 1), last_stage_b, 0, src(0, 0, 0, 0)));

    while (traffic.fills.size() > later_fills - fills_in && ops_sent == sent)
      @(posedge core_clk);
    if (ops_sent != sent)
      fail($sformatf("%s: STAGE 140 was taken before %0d fills had taken their entries", where, fills_in));

    // The head's D must be placed within a bound that covers the gap, both STAGEs and the pipeline.
    start = cycle;
    while (!model.newest.exists(int'(head_dest)) || model.newest[int'(head_dest)].entry < 0) begin
      @(posedge core_clk);
      if (cycle - start > 400) begin
        int status;
        logic [31:0] occupancy;
        logic [31:0] status_bits;
        string waiting;
        waiting = waiting_for();
        ring_access(0, REG_OCCUPANCY, 32'd0, status, occupancy);
        ring_access(0, REG_STATUS, 32'd0, status, status_bits);
        fail($sformatf("%s: the head STAGE got no entry for its D in 400 cycles, with %0d held, %0d entries in use and STATUS %08h; %s",
                       where, occupancy[13:8], occupancy[5:0], status_bits, waiting));
        return;
      end
    end
    $display("%s: %0d tiles held, head D in entry %0d, %0d cycles after the fills had their entries", where,
             tiles_held, model.newest[int'(head_dest)].entry, cycle - start);
    wait_quiet();
    check_dest = 0;
    contract_sender = 1;
    if (model.status != 0)
      fail($sformatf("%s: the model expects STATUS %02h within the contract", where, model.status));
    ring_read_expect(REG_STATUS, 32'd0, '1, {where, ", STATUS"});

    for (int k = 0; k < 4; k++)
      void'(traffic.push_op(traffic.writeback_word(12'h140 + 12'(k), 0)));
    void'(traffic.push_op(traffic.release_all_word()));
    wait_quiet();
    check_registers(where);
  endtask

  task automatic test_contract_bound();
    contract_bound_case(4, "contract_bound, four fills ahead");
    contract_bound_case(5, "contract_bound, five fills ahead");
  endtask

  // WATCHDOG
  // The bench uses no fork: Verilator 5.046 loses clock edges for other processes when a fork runs in the time
  // step of an edge.
  initial begin
    #(400_000.0);
    fail($sformatf("watchdog: test %s did not finish in 400 us", test_name));
  end

  // RUN
  // Each test has its own process, which keeps every compiled process small.
  bit test_start = 0;
  bit test_end = 0;

  initial begin wait (test_start); if (test_name == "workload") begin test_workload(); test_end = 1; end end
  initial begin wait (test_start); if (test_name == "random") begin test_random(); test_end = 1; end end
  initial begin wait (test_start); if (test_name == "kloop") begin test_kloop(); test_end = 1; end end
  initial begin wait (test_start); if (test_name == "drain") begin test_drain(); test_end = 1; end end
  initial begin wait (test_start); if (test_name == "core_reset") begin test_core_reset(); test_end = 1; end end
  initial begin wait (test_start); if (test_name == "ring_reset") begin test_ring_reset(); test_end = 1; end end
  initial begin wait (test_start); if (test_name == "ring") begin test_ring(); test_end = 1; end end
  initial begin wait (test_start); if (test_name == "contract") begin test_contract(); test_end = 1; end end
  initial begin wait (test_start); if (test_name == "bf16") begin test_bf16(); test_end = 1; end end
  initial begin wait (test_start); if (test_name == "review") begin test_review(); test_end = 1; end end
  initial begin wait (test_start); if (test_name == "protocol") begin test_protocol(); test_end = 1; end end
  initial begin wait (test_start); if (test_name == "contract_bound") begin test_contract_bound(); test_end = 1; end end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("old_contract=%d", old_contract));
    void'($value$plusargs("contract_check=%d", contract_checked));
    void'($value$plusargs("macro_reads=%d", macro_reads_checked));
    rng = new(64'(seed) * 64'd1000003 + 64'(test_name.len()) * 64'd7919 + 64'(test_name[0]));
    drive_rng = new(64'(seed) * 64'd7777 + 64'd17);
    ring_rng = new(64'(seed) * 64'd5555 + 64'd29);
    model = new();
    traffic = new(rng, model);
    ring_id = 10'(rng.next());
    foreach (ring_sent_valid[k]) begin
      ring_sent_valid[k] = 0;
      ring_sent_data[k] = '0;
      ring_sent_kind[k] = 0;
      ring_sent_id[k] = -1;
    end
    if (!(test_name inside {"workload", "random", "kloop", "drain", "core_reset", "ring_reset", "ring", "contract",
                            "bf16", "review", "protocol", "contract_bound"}))
      fail($sformatf("unknown test %s", test_name));

    repeat (6)
      @(posedge core_clk);
    #(0.3);
    rst_n = 1'b1;
    @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b1;
    wait (!core_in_reset && !ring_in_reset);
    repeat (4)
      @(posedge core_clk);

    test_start = 1;
    wait (test_end);

    if (core_busy())
      fail("work left over at the end of the test");
    if (macro_reads_checked)
      check_macro_reads();
    if (!failed) begin
      if (macro_reads_checked)
        $display("macro reads matched in %0d banks, %0d reset synchronizers checked", BANKS, reset_checks);
      $display("checked %0d operand beats, %0d writeback beats, %0d ring forwards, %0d core resets",
               beats_checked, wb_beats_checked, ring_forwards, core_resets);
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
