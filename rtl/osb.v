// Tensor-core operand staging buffer.
module osb #(
    parameter NUM_BANKS = 8
) (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,

    input  wire         dop_valid,
    input  wire [63:0]  dop_data,
    output wire         dop_ready,

    input  wire         fill_valid,
    input  wire [511:0] fill_data,
    input  wire [63:0]  fill_byte_en,
    input  wire [11:0]  fill_tag,
    input  wire [1:0]   fill_row,
    input  wire         fill_last,
    output wire         fill_ready,

    output wire         op_valid,
    output wire [511:0] op_data,
    output wire [1:0]   op_operand,
    output wire [1:0]   op_beat,
    output wire         op_last,
    output wire [1:0]   op_format,
    output wire [4:0]   op_dest,

    input  wire         acc_valid,
    input  wire [255:0] acc_data,
    input  wire [4:0]   acc_dest,
    input  wire [2:0]   acc_beat,

    output wire         wb_valid,
    output wire [511:0] wb_data,
    output wire [11:0]  wb_tag,
    output wire [1:0]   wb_beat,
    output wire         wb_last,
    input  wire         wb_ready,

    input  wire         ring_in_valid,
    input  wire [49:0]  ring_in_data,
    input  wire [9:0]   ring_id,
    output wire         ring_out_valid,
    output wire [49:0]  ring_out_data,

    input  wire         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [7:0]   scan_in,         // chains are stitched by the flow
    // verilator lint_on UNUSEDSIGNAL
    output wire [7:0]   scan_out
);

    localparam ROT_W = $clog2(NUM_BANKS);
    localparam SEL_W = $clog2(4 * NUM_BANKS);

    genvar b;

    // RESETS
    wire rst;                            // core reset on core_clk
    wire ring_rst;                       // ring reset on ring_clk
    wire core_side_rst;                  // ring reset on core_clk

    osb_reset_sync u_core_reset (
        .clk      (core_clk),
        .rst_n_in (rst_n),
        .scan_en  (scan_en),
        .rst_out  (rst)
    );

    osb_reset_sync u_ring_reset (
        .clk      (ring_clk),
        .rst_n_in (ring_rst_n),
        .scan_en  (scan_en),
        .rst_out  (ring_rst)
    );

    osb_reset_sync u_ring_core_reset (
        .clk      (core_clk),
        .rst_n_in (ring_rst_n),
        .scan_en  (scan_en),
        .rst_out  (core_side_rst)
    );

    assign scan_out = 8'd0;

    // REGISTER RING AND REGISTERS
    wire        reg_valid;
    wire        reg_write;
    wire [3:0]  reg_addr;
    wire [31:0] reg_wdata;
    wire [31:0] reg_rdata;
    wire        reg_bad;
    wire [6:0]  error_set;
    wire        stage_done;
    wire        fill_taken;
    wire        writeback_done;
    wire [5:0]  occupied;
    wire [5:0]  held;
    wire        pause;

    osb_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst       (ring_rst),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_id        (ring_id),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .core_clk       (core_clk),
        .core_side_rst  (core_side_rst),
        .core_rst       (rst),
        .scan_en        (scan_en),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .reg_bad        (reg_bad)
    );

    osb_regs u_regs (
        .clk            (core_clk),
        .rst            (rst),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .reg_bad        (reg_bad),
        .error_set      (error_set),
        .stage_done     (stage_done),
        .fill_taken     (fill_taken),
        .writeback_done (writeback_done),
        .occupied       (occupied),
        .held           (held),
        .pause          (pause)
    );

    // FILL PATH
    wire                    f0_valid;
    wire                    f0_first;
    wire                    f0_last;
    wire [11:0]             f0_tag;
    // verilator lint_off UNUSEDSIGNAL
    wire [1:0]              f0_row;      // the fill path places the row itself
    // verilator lint_on UNUSEDSIGNAL
    wire                    f0_go;
    wire [4:0]              f0_slot;
    wire                    f0_drop;
    wire                    f0_done;
    wire                    f0_short;
    wire [NUM_BANKS-1:0]    bank_grant;
    wire [NUM_BANKS-1:0]    fill_ld_en;
    wire [NUM_BANKS*7-1:0]  fill_ld_addr;
    wire [NUM_BANKS*64-1:0] fill_ld_data;
    wire [NUM_BANKS*8-1:0]  fill_ld_mask;

    osb_fill #(
        .NUM_BANKS (NUM_BANKS)
    ) u_fill (
        .clk          (core_clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .fill_valid   (fill_valid),
        .fill_data    (fill_data),
        .fill_byte_en (fill_byte_en),
        .fill_tag     (fill_tag),
        .fill_row     (fill_row),
        .fill_last    (fill_last),
        .fill_ready   (fill_ready),
        .f0_valid     (f0_valid),
        .f0_first     (f0_first),
        .f0_last      (f0_last),
        .f0_tag       (f0_tag),
        .f0_row       (f0_row),
        .f0_go        (f0_go),
        .f0_slot      (f0_slot),
        .f0_drop      (f0_drop),
        .bank_grant   (bank_grant),
        .fill_ld_en   (fill_ld_en),
        .fill_ld_addr (fill_ld_addr),
        .fill_ld_data (fill_ld_data),
        .fill_ld_mask (fill_ld_mask),
        .f0_done      (f0_done),
        .f0_short     (f0_short)
    );

    // ACCUMULATOR PATH AND WRITEBACK QUEUE
    wire                    a0_valid;
    wire [4:0]              a0_dest;
    wire [2:0]              a0_beat;
    wire                    a0_write;
    wire                    a0_bf16;
    wire [NUM_BANKS-1:0]    acc_ld_en;
    wire [NUM_BANKS*7-1:0]  acc_ld_addr;
    wire [NUM_BANKS*64-1:0] acc_ld_data;
    wire                    wbq_push;
    wire [511:0]            x_data;
    wire [11:0]             wbq_tag;
    wire [1:0]              wbq_beat;
    wire                    wbq_last;
    wire [2:0]              wbq_free;

    osb_accum #(
        .NUM_BANKS (NUM_BANKS)
    ) u_accum (
        .clk         (core_clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .acc_valid   (acc_valid),
        .acc_data    (acc_data),
        .acc_dest    (acc_dest),
        .acc_beat    (acc_beat),
        .a0_valid    (a0_valid),
        .a0_dest     (a0_dest),
        .a0_beat     (a0_beat),
        .a0_write    (a0_write),
        .a0_bf16     (a0_bf16),
        .acc_ld_en   (acc_ld_en),
        .acc_ld_addr (acc_ld_addr),
        .acc_ld_data (acc_ld_data),
        .wbq_push    (wbq_push),
        .wbq_data    (x_data),
        .wbq_tag     (wbq_tag),
        .wbq_beat    (wbq_beat),
        .wbq_last    (wbq_last),
        .wbq_free    (wbq_free),
        .wb_valid    (wb_valid),
        .wb_data     (wb_data),
        .wb_tag      (wb_tag),
        .wb_beat     (wb_beat),
        .wb_last     (wb_last),
        .wb_ready    (wb_ready)
    );

    // RESIDENCY
    wire                 i_busy;
    wire                 i_done;
    wire                 op_grant;
    wire                 l_request;
    wire                 l_advance;
    wire [14:0]          l_slot;
    wire [3*ROT_W-1:0]   l_rot;
    wire [2:0]           l_transpose;
    wire [2:0]           l_fp32_transpose;
    wire [2:0]           l_zero;
    wire [2:0]           l_bf16;
    wire [5:0]           l_format;
    wire                 l_c_valid;
    wire [4:0]           d_entry;
    wire                 wb_idle;
    wire                 wb_done;
    wire                 wb_take;
    wire [4:0]           wb_take_slot;
    wire [ROT_W-1:0]     wb_take_rot;
    wire                 wb_take_two_rows;
    wire [11:0]          wb_take_tag;

    osb_residency #(
        .NUM_BANKS (NUM_BANKS)
    ) u_residency (
        .clk              (core_clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .dop_valid        (dop_valid),
        .dop_data         (dop_data),
        .dop_ready        (dop_ready),
        .pause            (pause),
        .f0_valid         (f0_valid),
        .f0_first         (f0_first),
        .f0_last          (f0_last),
        .f0_tag           (f0_tag),
        .f0_done          (f0_done),
        .f0_short         (f0_short),
        .f0_go            (f0_go),
        .f0_slot          (f0_slot),
        .f0_drop          (f0_drop),
        .a0_valid         (a0_valid),
        .a0_dest          (a0_dest),
        .a0_beat          (a0_beat),
        .a0_write         (a0_write),
        .a0_bf16          (a0_bf16),
        .i_busy           (i_busy),
        .i_done           (i_done),
        .op_grant         (op_grant),
        .l_request        (l_request),
        .l_advance        (l_advance),
        .l_slot           (l_slot),
        .l_rot            (l_rot),
        .l_transpose      (l_transpose),
        .l_fp32_transpose (l_fp32_transpose),
        .l_zero           (l_zero),
        .l_bf16           (l_bf16),
        .l_format         (l_format),
        .l_c_valid        (l_c_valid),
        .d_entry          (d_entry),
        .wb_idle          (wb_idle),
        .wb_done          (wb_done),
        .wb_take          (wb_take),
        .wb_take_slot     (wb_take_slot),
        .wb_take_rot      (wb_take_rot),
        .wb_take_two_rows (wb_take_two_rows),
        .wb_take_tag      (wb_take_tag),
        .error_set        (error_set),
        .stage_done       (stage_done),
        .fill_taken       (fill_taken),
        .writeback_done   (writeback_done),
        .occupied         (occupied),
        .held             (held)
    );

    // WRITEBACK ENGINE
    wire             wb_active;
    wire             wb_grant;
    wire [4:0]       wb_slot;
    wire [ROT_W-1:0] wb_rot;
    wire [1:0]       wb_read_beat;
    wire             wb_read_last;
    wire [11:0]      wb_read_tag;

    osb_writeback #(
        .NUM_BANKS (NUM_BANKS)
    ) u_writeback (
        .clk           (core_clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .take          (wb_take),
        .take_slot     (wb_take_slot),
        .take_rot      (wb_take_rot),
        .take_two_rows (wb_take_two_rows),
        .take_tag      (wb_take_tag),
        .grant         (wb_grant),
        .active        (wb_active),
        .idle          (wb_idle),
        .slot          (wb_slot),
        .rot           (wb_rot),
        .beat          (wb_read_beat),
        .last          (wb_read_last),
        .tag           (wb_read_tag),
        .done          (wb_done)
    );

    // ARBITER
    wire [NUM_BANKS-1:0]    ld_en;
    wire [NUM_BANKS*7-1:0]  ld_addr;
    wire [NUM_BANKS*64-1:0] ld_data;
    wire [NUM_BANKS*8-1:0]  ld_mask;

    osb_bank_arbiter #(
        .NUM_BANKS (NUM_BANKS)
    ) u_arbiter (
        .clk          (core_clk),
        .rst          (rst),
        .op_req       (i_busy | l_request),
        .wb_req       (wb_active),
        .wbq_free     (wbq_free),
        .wbq_push     (wbq_push),
        .wbq_pop      (wb_valid & wb_ready),
        .op_grant     (op_grant),
        .wb_grant     (wb_grant),
        .acc_ld_en    (acc_ld_en),
        .acc_ld_addr  (acc_ld_addr),
        .acc_ld_data  (acc_ld_data),
        .fill_ld_en   (fill_ld_en),
        .fill_ld_addr (fill_ld_addr),
        .fill_ld_data (fill_ld_data),
        .fill_ld_mask (fill_ld_mask),
        .bank_grant   (bank_grant),
        .ld_en        (ld_en),
        .ld_addr      (ld_addr),
        .ld_data      (ld_data),
        .ld_mask      (ld_mask)
    );

    // READ SEQUENCER
    wire [NUM_BANKS-1:0]   rd_en;
    wire [NUM_BANKS*7-1:0] rd_addr;
    wire [NUM_BANKS-1:0]   rd_zero;
    wire [32*SEL_W-1:0]    xbar_sel;
    wire                   x_en;

    osb_read_seq #(
        .NUM_BANKS (NUM_BANKS)
    ) u_read_seq (
        .clk              (core_clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .l_advance        (l_advance),
        .l_slot           (l_slot),
        .l_rot            (l_rot),
        .l_transpose      (l_transpose),
        .l_fp32_transpose (l_fp32_transpose),
        .l_zero           (l_zero),
        .l_bf16           (l_bf16),
        .l_format         (l_format),
        .l_c_valid        (l_c_valid),
        .d_entry          (d_entry),
        .op_grant         (op_grant),
        .i_busy           (i_busy),
        .i_done           (i_done),
        .wb_grant         (wb_grant),
        .wb_slot          (wb_slot),
        .wb_rot           (wb_rot),
        .wb_beat          (wb_read_beat),
        .wb_last          (wb_read_last),
        .wb_tag           (wb_read_tag),
        .rd_en            (rd_en),
        .rd_addr          (rd_addr),
        .rd_zero          (rd_zero),
        .xbar_sel         (xbar_sel),
        .x_en             (x_en),
        .op_valid         (op_valid),
        .op_operand       (op_operand),
        .op_beat          (op_beat),
        .op_last          (op_last),
        .op_format        (op_format),
        .op_dest          (op_dest),
        .wbq_push         (wbq_push),
        .wbq_tag          (wbq_tag),
        .wbq_beat         (wbq_beat),
        .wbq_last         (wbq_last)
    );

    // BANKS AND CROSSBAR
    wire [NUM_BANKS*64-1:0] q_data;

    generate
        for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_bank
            osb_bank u_bank (
                .clk     (core_clk),
                .rst     (rst),
                .scan_en (scan_en),
                .rd_en   (rd_en[b]),
                .rd_addr (rd_addr[7*b+6:7*b]),
                .rd_zero (rd_zero[b]),
                .q_data  (q_data[64*b+63:64*b]),
                .ld_en   (ld_en[b]),
                .ld_addr (ld_addr[7*b+6:7*b]),
                .ld_data (ld_data[64*b+63:64*b]),
                .ld_mask (ld_mask[8*b+7:8*b])
            );
        end
    endgenerate

    osb_crossbar #(
        .NUM_BANKS (NUM_BANKS)
    ) u_crossbar (
        .clk     (core_clk),
        .scan_en (scan_en),
        .q_data  (q_data),
        .sel     (xbar_sel),
        .x_en    (x_en),
        .x_data  (x_data)
    );

    assign op_data = x_data;

endmodule
