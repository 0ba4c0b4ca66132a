`timescale 1ns/1ps

module xcheck_tb;

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(0.4545) core_clk = ~core_clk;

  initial begin
    #(1.3);
    forever #(2.0) ring_clk = ~ring_clk;
  end

  // PORTS
  // Every input and every register of the block starts unknown.
  logic         rst_n;
  logic         ring_rst_n;
  logic         dop_valid;
  logic [63:0]  dop_data;
  wire          dop_ready;
  logic         fill_valid;
  logic [511:0] fill_data;
  logic [63:0]  fill_byte_en;
  logic [11:0]  fill_tag;
  logic [1:0]   fill_row;
  logic         fill_last;
  wire          fill_ready;
  wire          op_valid;
  wire [511:0]  op_data;
  wire [1:0]    op_operand;
  wire [1:0]    op_beat;
  wire          op_last;
  wire [1:0]    op_format;
  wire [4:0]    op_dest;
  logic         acc_valid;
  logic [255:0] acc_data;
  logic [4:0]   acc_dest;
  logic [2:0]   acc_beat;
  wire          wb_valid;
  wire [511:0]  wb_data;
  wire [11:0]   wb_tag;
  wire [1:0]    wb_beat;
  wire          wb_last;
  logic         wb_ready;
  logic         ring_in_valid;
  logic [49:0]  ring_in_data;
  logic [9:0]   ring_id;
  wire          ring_out_valid;
  wire [49:0]   ring_out_data;
  logic         scan_en;
  logic [7:0]   scan_in;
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

  // CHECKS
  // Valid, ready and scan outputs must be known in every cycle once both resets have been applied. The fields that a
  // valid qualifies (operand, beat, last, format, dest, tag and the ring header) must be known whenever it is high.
  // Data buses carry no control and are left out.
  bit     checking = 0;
  bit     failed = 0;
  longint core_cycle = 0;
  int     op_beats = 0;
  int     wb_beats = 0;
  int     ring_responses = 0;

  task automatic fail(string message);
    if (!failed)
      $error("xcheck: %s", message);
    failed = 1;
  endtask

  always @(posedge core_clk) begin
    core_cycle++;
    if (checking) begin
      if ($isunknown({dop_ready, fill_ready, op_valid, wb_valid, scan_out}))
        fail($sformatf("core cycle %0d: dop_ready %b fill_ready %b op_valid %b wb_valid %b scan_out %b", core_cycle,
                       dop_ready, fill_ready, op_valid, wb_valid, scan_out));
      if (op_valid === 1'b1 && $isunknown({op_operand, op_beat, op_last, op_format, op_dest}))
        fail($sformatf("core cycle %0d: op beat with operand %b beat %b last %b format %b dest %b", core_cycle,
                       op_operand, op_beat, op_last, op_format, op_dest));
      if (wb_valid === 1'b1 && $isunknown({wb_tag, wb_beat, wb_last}))
        fail($sformatf("core cycle %0d: writeback beat with tag %b beat %b last %b", core_cycle, wb_tag, wb_beat,
                       wb_last));
      if (op_valid === 1'b1)
        op_beats++;
      if (wb_valid === 1'b1 && wb_ready === 1'b1)
        wb_beats++;
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_out_valid))
        fail($sformatf("ring_out_valid is %b", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data[49:32]))
        fail($sformatf("ring packet header %b", ring_out_data[49:32]));
      if (ring_out_valid === 1'b1 && ring_out_data[49:40] === ring_id && ring_out_data[39:38] === 2'd2)
        ring_responses++;
    end
  end

  // ARRAY
  // Returns eight accumulator beats to op_dest some cycles after the last beat of each STAGE.
  logic [4:0] tile_dest;
  logic [4:0] owed_dest [$];
  int         acc_wait = 0;
  int         acc_next = 0;

  always @(posedge core_clk) begin
    if (op_valid === 1'b1 && op_operand === 2'd0 && op_beat === 2'd0)
      tile_dest = op_dest;
    if (op_valid === 1'b1 && op_last === 1'b1) begin
      owed_dest.push_back(tile_dest);
      acc_wait = 6;
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      acc_valid <= 1'b0;
      if (acc_wait > 0)
        acc_wait--;
      else if (owed_dest.size() > 0) begin
        acc_valid <= 1'b1;
        acc_dest <= owed_dest[0];
        acc_beat <= 3'(acc_next);
        acc_data <= {8{32'h3f80_0000 + 32'(core_cycle)}};
        acc_next++;
        if (acc_next == 8) begin
          acc_next = 0;
          void'(owed_dest.pop_front());
        end
      end
      wb_ready <= core_cycle[1:0] != 2'd3;
    end
  end

  // DRIVERS
  function automatic logic [63:0] stage_word(int in_format, bit d_bf16, logic [11:0] d_tag, logic [14:0] a,
                                             logic [14:0] b, bit c_valid, logic [14:0] c);
    return {3'd1, 2'(in_format), c_valid, d_bf16, d_tag, c, b, a};
  endfunction

  // Source fields: tag, reuse, transpose, fill
  function automatic logic [14:0] source(logic [11:0] tag, bit reuse, bit transpose, bit fill);
    return {tag, reuse, transpose, fill};
  endfunction

  task automatic send_op(logic [63:0] word);
    @(negedge core_clk);
    dop_valid <= 1'b1;
    dop_data <= word;
    do
      @(posedge core_clk);
    while (dop_ready !== 1'b1);
    @(negedge core_clk);
    dop_valid <= 1'b0;
  endtask

  task automatic send_fill(logic [11:0] tag);
    for (int row = 0; row < 4; row++) begin
      @(negedge core_clk);
      fill_valid <= 1'b1;
      fill_data <= {16{32'(tag) * 32'h0101_0101 + 32'(row)}};
      fill_byte_en <= '1;
      fill_tag <= tag;
      fill_row <= 2'(row);
      fill_last <= row == 3;
      do
        @(posedge core_clk);
      while (fill_ready !== 1'b1);
    end
    @(negedge core_clk);
    fill_valid <= 1'b0;
  endtask

  task automatic ring_send(logic [9:0] node, logic [1:0] kind, logic [3:0] address, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {node, kind, 2'd0, address, data};
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    repeat (12)
      @(negedge ring_clk);
  endtask

  bit ring_send_done = 0;

  initial begin
    wait (checking);
    wait (core_cycle > 40);
    ring_send(10'h2a5, 2'd0, 4'd0, 32'd0);
    ring_send(10'h2a5, 2'd1, 4'd1, 32'd0);
    ring_send(10'h155, 2'd0, 4'd2, 32'd7);
    ring_send(10'h2a5, 2'd0, 4'd9, 32'd0);
    ring_send(10'h2a5, 2'd0, 4'd5, 32'd0);
    ring_send_done = 1;
  end

  // RUN
  initial begin
    #(2.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_id = 10'h2a5;
    @(negedge core_clk);
    dop_valid <= 1'b0;
    fill_valid <= 1'b0;
    acc_valid <= 1'b0;
    wb_ready <= 1'b0;
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    repeat (3)
      @(posedge ring_clk);
    checking = 1;
    repeat (2)
      @(negedge core_clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8)
      @(posedge core_clk);

    // Two filled sources into an FP32 tile, then its writeback
    send_fill(12'h101);
    send_fill(12'h102);
    send_op(stage_word(0, 0, 12'h201, source(12'h101, 1, 0, 1), source(12'h102, 0, 1, 1), 0, '0));
    repeat (40)
      @(posedge core_clk);
    send_op({3'd2, 1'b1, 48'd0, 12'h201});

    // A resident fragment, a new fill and the tile into a BF16 tile
    send_fill(12'h103);
    send_op(stage_word(1, 1, 12'h202, source(12'h101, 1, 1, 0), source(12'h103, 0, 0, 1), 1,
                       source(12'h201, 0, 1, 0)));
    repeat (40)
      @(posedge core_clk);
    send_op({3'd2, 1'b0, 48'd0, 12'h202});
    send_op({3'd6, 61'd0});
    send_op({3'd4, 61'd0});

    repeat (300)
      @(posedge core_clk);
    wait (ring_send_done);
    repeat (20)
      @(posedge core_clk);
    if (op_beats != 20)
      fail($sformatf("%0d operand beats, expected 20", op_beats));
    if (wb_beats != 6)
      fail($sformatf("%0d writeback beats, expected 6", wb_beats));
    if (ring_responses != 4)
      fail($sformatf("%0d ring responses, expected 4", ring_responses));
    if (!failed)
      $display("XCHECK PASS after %0d core cycles", core_cycle);
    $finish;
  end

  initial begin
    #(2000.0);
    fail("time-out");
    $finish;
  end

endmodule
