`timescale 1ps/1ps

// RESET WINDOW CHECK
// The synthesized netlist runs in four states. A reset's asynchronous assertion that lands inside a
// core_clk edge's window is modelled by making the synchronizer's asynchronous flops unknown from
// 10 ps before that edge to 10 ps after it, so every register that takes the synchronized reset
// into its next state takes X there. The clocked copy, where the netlist has one, samples its first
// stage at that edge as a synchronizer stage does, and is settled to 0 or 1 for the next cycle;
// the settling itself is not modelled.
//
// The ring clock is asynchronous to core_clk, so the core edge at which a ring access is made
// depends on their phase. Each trial starts the request at one of PHASES phases of core_clk at
// the ring edge (the ring edge 0 to 40 ps after a quarter of the core period), so that for each
// phase the sweep below lands the reset on the access edge.
//
// Core reset: STALL_LIMIT (12 after reset) is read over the ring, and the core reset lands on each
// of the core edges 1 to LAST after the ring edge that takes the request, at each phase, with the
// copy settling to 0 and to 1. The response must be
// known and either OK with 12 or CORE_RESET with zero data, and after the reset STALL_LIMIT must
// read 12 and STATUS 0.
//
// Ring reset: 5 is written to STALL_LIMIT over the ring, and the ring reset lands on each of those
// core edges. Afterwards STALL_LIMIT must read a whole 12 or 5 and STATUS 0.
//
// The names of the synchronizer flops come from reset_window_names.svh, which
// scripts/reset_window_names.py writes from the netlist.
`include "reset_window_names.svh"

module reset_window_tb;

  localparam int RING_PS = 4000;
  localparam int LAST = 24;
  localparam int PHASES = 4;
  localparam logic [9:0] NODE = 10'd37;
  localparam logic [3:0] ADDR_STATUS = 4'd0;
  localparam logic [3:0] ADDR_STALL_LIMIT = 4'd6;
  localparam logic [1:0] OK = 2'd0;
  localparam logic [1:0] CORE_RESET = 2'd2;

  int core_ps = 909;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [49:0] ring_in_data = '0;

  wire         dop_ready;
  wire         fill_ready;
  wire         op_valid;
  wire [511:0] op_data;
  wire [1:0]   op_operand;
  wire [1:0]   op_beat;
  wire         op_last;
  wire [1:0]   op_format;
  wire [4:0]   op_dest;
  wire         wb_valid;
  wire [511:0] wb_data;
  wire [11:0]  wb_tag;
  wire [1:0]   wb_beat;
  wire         wb_last;
  wire         ring_out_valid;
  wire [49:0]  ring_out_data;
  wire [7:0]   scan_out;

  osb dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .dop_valid      (1'b0),
    .dop_data       (64'd0),
    .dop_ready      (dop_ready),
    .fill_valid     (1'b0),
    .fill_data      (512'd0),
    .fill_byte_en   (64'd0),
    .fill_tag       (12'd0),
    .fill_row       (2'd0),
    .fill_last      (1'b0),
    .fill_ready     (fill_ready),
    .op_valid       (op_valid),
    .op_data        (op_data),
    .op_operand     (op_operand),
    .op_beat        (op_beat),
    .op_last        (op_last),
    .op_format      (op_format),
    .op_dest        (op_dest),
    .acc_valid      (1'b0),
    .acc_data       (256'd0),
    .acc_dest       (5'd0),
    .acc_beat       (3'd0),
    .wb_valid       (wb_valid),
    .wb_data        (wb_data),
    .wb_tag         (wb_tag),
    .wb_beat        (wb_beat),
    .wb_last        (wb_last),
    .wb_ready       (1'b1),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_id        (NODE),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // The ring clock's edges keep at least 60 ps from the core clock's over the run.
  initial begin
    void'($value$plusargs("core_ps=%d", core_ps));
    forever begin
      #(core_ps / 2) core_clk = 1'b1;
      #(core_ps - core_ps / 2) core_clk = 1'b0;
    end
  end

  initial begin
    #1733;
    forever begin
      ring_clk = 1'b1;
      #(RING_PS / 2) ring_clk = 1'b0;
      #(RING_PS / 2);
    end
  end

  // PHASE
  // The request goes out at the falling ring edge after the one at which core_clk's last rising
  // edge lies 0 to 40 ps past a quarter of its period times the phase.
  realtime last_core_edge = 0.0;

  always @(posedge core_clk)
    last_core_edge = $realtime;

  task automatic wait_phase(input int phase);
    realtime target;
    realtime offset;
    target = phase * core_ps / PHASES;
    forever begin
      @(negedge ring_clk);
      offset = $realtime - last_core_edge;
      if (offset >= target && offset < target + 40)
        break;
    end
  endtask

  // RESPONSES
  int          failures = 0;
  bit          watching = 0;
  int          responses = 0;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  string       trial = "reset";

  function automatic void fail(string message);
    failures++;
    $display("RESET WINDOW FAIL %s: %s", trial, message);
  endfunction

  always @(posedge ring_clk) begin
    #1;
    if (watching) begin
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)
        fail("ring_out_valid is unknown");
      else if (ring_out_valid && ring_out_data[39:38] === 2'd2) begin
        if (^ring_out_data === 1'bx)
          fail($sformatf("a response with unknown bits, %b", ring_out_data));
        responses++;
        response_status = ring_out_data[37:36];
        response_data = ring_out_data[31:0];
      end
    end
  end

  // RING REQUESTS
  // A request is driven for one ring cycle after a falling edge, and taken at the next rising edge.
  task automatic send(input bit write, input logic [3:0] addr, input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {NODE, 1'b0, write, 2'd0, addr, data};
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic read(input logic [3:0] addr, output logic [1:0] status, output logic [31:0] data);
    int earlier;
    earlier = responses;
    send(1'b0, addr, 32'd0);
    repeat (40) begin
      @(posedge ring_clk);
      #2;
      if (responses != earlier)
        break;
    end
    if (responses == earlier) begin
      fail($sformatf("no response to a read of address %0d", addr));
      status = 2'bxx;
      data = 'x;
    end else begin
      status = response_status;
      data = response_data;
    end
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  // Started beside send, the reset lands on core edge k after the ring edge that takes the request
  // (edge 0 is the first core edge after it): its pin falls 10 ps before that edge, and the
  // synchronizer's asynchronous flops are unknown from then until 10 ps after it.
  task automatic land_reset(input bit core, input int k, input bit settle);
    @(negedge ring_clk);
    @(posedge ring_clk);
    @(posedge core_clk);
    repeat (k - 1) @(posedge core_clk);
    #(core_ps - 10);
    if (core) begin
      rst_n = 1'b0;
      `CORE_SYNC_X
    end else begin
      ring_rst_n = 1'b0;
      `RING_SYNC_X
    end
    #20;
    if (core) begin
      `CORE_SYNC_RELEASE
      if (settle) begin
        `CORE_COPY_SETTLE(1'b1)
      end else begin
        `CORE_COPY_SETTLE(1'b0)
      end
    end else begin
      `RING_SYNC_RELEASE
      if (settle) begin
        `RING_COPY_SETTLE(1'b1)
      end else begin
        `RING_COPY_SETTLE(1'b0)
      end
    end
    @(posedge core_clk);
    #10;
    if (core) begin
      `CORE_COPY_RELEASE
    end else begin
      `RING_COPY_RELEASE
    end
  endtask

  task automatic check_after(input string what, input logic [31:0] limit_a, input logic [31:0] limit_b);
    logic [1:0]  status;
    logic [31:0] data;
    read(ADDR_STALL_LIMIT, status, data);
    if (status !== OK || (data !== limit_a && data !== limit_b))
      fail($sformatf("%s STALL_LIMIT reads status %b data %h", what, status, data));
    read(ADDR_STATUS, status, data);
    if (status !== OK || data !== 32'd0)
      fail($sformatf("%s STATUS reads status %b data %h", what, status, data));
  endtask

  int core_trials = 0;
  int ring_trials = 0;

  initial begin
    reset_both();
    watching = 1;
    check_after("after the first reset", 32'd12, 32'd12);

    // CORE RESET UNDER A READ
    for (int phase = 0; phase < PHASES; phase++)
    for (int edge_index = 1; edge_index <= LAST; edge_index++)
      for (int settle = 0; settle < 2; settle++) begin
        int earlier;
        trial = $sformatf("core reset at phase %0d, edge %0d, copy settles to %0d", phase, edge_index, settle);
        reset_both();
        wait_phase(phase);
        earlier = responses;
        fork
          send(1'b0, ADDR_STALL_LIMIT, 32'd0);
          land_reset(1'b1, edge_index, settle[0]);
        join
        repeat (30) @(posedge ring_clk);
        #2;
        if (responses != earlier + 1)
          fail($sformatf("%0d responses to the read", responses - earlier));
        else if (!((response_status === OK && response_data === 32'd12) ||
                   (response_status === CORE_RESET && response_data === 32'd0)))
          fail($sformatf("the read is answered with status %b data %h", response_status, response_data));
        rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
        check_after("after the core reset,", 32'd12, 32'd12);
        core_trials++;
      end

    // RING RESET UNDER A WRITE
    for (int phase = 0; phase < PHASES; phase++)
    for (int edge_index = 1; edge_index <= LAST; edge_index++)
      for (int settle = 0; settle < 2; settle++) begin
        int earlier;
        trial = $sformatf("ring reset at phase %0d, edge %0d, copy settles to %0d", phase, edge_index, settle);
        reset_both();
        wait_phase(phase);
        earlier = responses;
        fork
          send(1'b1, ADDR_STALL_LIMIT, 32'd5);
          land_reset(1'b0, edge_index, settle[0]);
        join
        repeat (4) @(posedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (6) @(posedge ring_clk);
        #2;
        if (responses != earlier && response_status !== OK)
          fail($sformatf("the write is answered with status %b", response_status));
        check_after("after the ring reset,", 32'd12, 32'd5);
        ring_trials++;
      end

    if (failures == 0)
      $display("RESET WINDOW PASS: %0d core reset and %0d ring reset trials at core_clk %0d ps",
               core_trials, ring_trials, core_ps);
    else
      $error("RESET WINDOW FAIL: %0d failures", failures);
    $finish;
  end

endmodule
