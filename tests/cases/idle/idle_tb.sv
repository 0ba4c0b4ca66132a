// Holds every interface of the block idle while both clocks run, for the activity of the power report.
`timescale 1ns/1ps

module idle_tb;

  // CLOCKS
  // Both take the port bench's shapes: the core period from +period_ns, the ring clock at 4 ns from an odd offset.
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  real  period_ns = 0.909;

  initial begin
    real high;
    real low;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin
    #(1.337);
    forever #(2.0) ring_clk = ~ring_clk;
  end

  // PORTS
  // Inputs stay at zero after reset, with the consumer of the writeback port ready, ring_id at the port bench's value
  // and scan_en low.
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  wire          dop_ready;
  wire          fill_ready;
  wire          op_valid;
  wire [511:0]  op_data;
  wire [1:0]    op_operand;
  wire [1:0]    op_beat;
  wire          op_last;
  wire [1:0]    op_format;
  wire [4:0]    op_dest;
  wire          wb_valid;
  wire [511:0]  wb_data;
  wire [11:0]   wb_tag;
  wire [1:0]    wb_beat;
  wire          wb_last;
  wire          ring_out_valid;
  wire [49:0]   ring_out_data;
  wire  [7:0]   scan_out;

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
    .ring_in_valid  (1'b0),
    .ring_in_data   (50'd0),
    .ring_id        (10'h15a),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // RESETS
  // Each reset is held for some edges of its own clock and released at a falling edge.
  initial begin
    repeat (16) @(negedge core_clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // WINDOW
  // The window opens at +from_ps, well after both resets, and lasts +cycles core periods. The simulator's activity
  // starts at the same time, so the run ends exactly at the window's end.
  longint from_ps = 200000;
  int     cycles = 5000;
  bit     in_window = 0;
  int     window_edges = 0;
  int     errors = 0;

  initial begin
    void'($value$plusargs("from_ps=%d", from_ps));
    void'($value$plusargs("cycles=%d", cycles));
    #(from_ps / 1000.0);
    if (rst_n !== 1'b1 || ring_rst_n !== 1'b1)
      $fatal(1, "idle: the window opens at %0d ps, before both resets have ended", from_ps);
    in_window = 1;
    #(cycles * period_ns);
    if (window_edges != cycles)
      errors++;
    if (errors != 0)
      $error("idle: %0d faults, %0d core edges in a window of %0d cycles", errors, window_edges, cycles);
    else
      $display("IDLE PASS window from %0d ps for %0d core cycles of %0.3f ns", from_ps, cycles, period_ns);
    $finish;
  end

  // CHECKS
  // With no traffic nothing may leave the block, and its ready outputs must be known.
  always @(posedge core_clk) begin
    if (in_window) begin
      window_edges++;
      if (op_valid !== 1'b0 || wb_valid !== 1'b0 || $isunknown({dop_ready, fill_ready})) begin
        errors++;
        if (errors <= 8)
          $display("idle: core edge %0d op_valid %b wb_valid %b dop_ready %b fill_ready %b", window_edges, op_valid,
                   wb_valid, dop_ready, fill_ready);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (in_window && ring_out_valid !== 1'b0) begin
      errors++;
      if (errors <= 8)
        $display("idle: ring_out_valid %b", ring_out_valid);
    end
  end

endmodule
