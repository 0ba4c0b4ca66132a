// Operand beat sequencing, bank read addresses and the control of the Q and X stages.
module osb_read_seq #(
    parameter NUM_BANKS = 8,
    parameter ROT_W = $clog2(NUM_BANKS),
    parameter SEL_W = $clog2(4 * NUM_BANKS)
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   scan_en,

    input  wire                   l_advance,
    input  wire [14:0]            l_slot,
    input  wire [3*ROT_W-1:0]     l_rot,
    input  wire [2:0]             l_transpose,
    input  wire [2:0]             l_fp32_transpose,
    input  wire [2:0]             l_zero,
    input  wire [2:0]             l_bf16,
    input  wire [5:0]             l_format,
    input  wire                   l_c_valid,
    input  wire [4:0]             d_entry,
    input  wire                   op_grant,
    output reg                    i_busy,
    output wire                   i_done,

    input  wire                   wb_grant,
    input  wire [4:0]             wb_slot,
    input  wire [ROT_W-1:0]       wb_rot,
    input  wire [1:0]             wb_beat,
    input  wire                   wb_last,
    input  wire [11:0]            wb_tag,

    output wire [NUM_BANKS-1:0]   rd_en,
    output wire [NUM_BANKS*7-1:0] rd_addr,
    output wire [NUM_BANKS-1:0]   rd_zero,

    output reg  [32*SEL_W-1:0]    xbar_sel,
    output wire                   x_en,

    output wire                   op_valid,
    output reg  [1:0]             op_operand,
    output reg  [1:0]             op_beat,
    output reg                    op_last,
    output reg  [1:0]             op_format,
    output reg  [4:0]             op_dest,

    output reg                    wbq_push,
    output reg  [11:0]            wbq_tag,
    output reg  [1:0]             wbq_beat,
    output reg                    wbq_last
);

    localparam integer BANKS_VALUE = NUM_BANKS;
    localparam integer TWO_BANKS_VALUE = 2 * NUM_BANKS;
    localparam [5:0] BANKS = BANKS_VALUE[5:0];
    localparam [5:0] TWO_BANKS = TWO_BANKS_VALUE[5:0];

    genvar b;
    genvar l;

    // Reduces a value below 3 x NUM_BANKS modulo NUM_BANKS.
    function [3:0] wrap;
        input [5:0] value;
        // verilator lint_off UNUSEDSIGNAL
        reg   [5:0] reduced;
        // verilator lint_on UNUSEDSIGNAL
        begin
            if (value >= TWO_BANKS) begin
                reduced = value - TWO_BANKS;
            end else if (value >= BANKS) begin
                reduced = value - BANKS;
            end else begin
                reduced = value;
            end
            wrap = reduced[3:0];
        end
    endfunction

    // I STAGE REGISTERS
    reg  [1:0]         i_source;
    reg  [1:0]         i_beat;
    reg                i_c_valid;
    reg  [4:0]         i_dest;
    reg  [14:0]        i_slot;
    reg  [3*ROT_W-1:0] i_rot;
    reg  [2:0]         i_transpose;
    reg  [2:0]         i_fp32_transpose;
    reg  [2:0]         i_zero;
    reg  [2:0]         i_bf16;
    reg  [5:0]         i_format;

    // BEAT TO ISSUE
    // The first beat of an operation comes straight from the L registers, so that the macros
    // sample its address two edges after the operation is taken.
    reg  [4:0]       issue_slot;
    reg  [ROT_W-1:0] issue_rot;
    reg              issue_transpose;
    reg              issue_fp32_transpose;
    reg              issue_zero;
    reg              issue_bf16;
    reg  [1:0]       issue_format;
    wire [1:0]       issue_source = i_busy ? i_source : 2'd0;
    wire [1:0]       issue_beat = i_busy ? i_beat : 2'd0;
    wire [4:0]       issue_dest = i_busy ? i_dest : d_entry;
    wire             issue_last = i_busy & (i_beat == 2'd3) & (i_source == (i_c_valid ? 2'd2 : 2'd1));
    wire             op_issue = l_advance | (i_busy & op_grant);

    always @(*) begin
        if (!i_busy) begin
            issue_slot = l_slot[4:0];
            issue_rot = l_rot[ROT_W-1:0];
            issue_transpose = l_transpose[0];
            issue_fp32_transpose = l_fp32_transpose[0];
            issue_zero = l_zero[0];
            issue_bf16 = l_bf16[0];
            issue_format = l_format[1:0];
        end else if (i_source == 2'd0) begin
            issue_slot = i_slot[4:0];
            issue_rot = i_rot[ROT_W-1:0];
            issue_transpose = i_transpose[0];
            issue_fp32_transpose = i_fp32_transpose[0];
            issue_zero = i_zero[0];
            issue_bf16 = i_bf16[0];
            issue_format = i_format[1:0];
        end else if (i_source == 2'd1) begin
            issue_slot = i_slot[9:5];
            issue_rot = i_rot[2*ROT_W-1:ROT_W];
            issue_transpose = i_transpose[1];
            issue_fp32_transpose = i_fp32_transpose[1];
            issue_zero = i_zero[1];
            issue_bf16 = i_bf16[1];
            issue_format = i_format[3:2];
        end else begin
            issue_slot = i_slot[14:10];
            issue_rot = i_rot[3*ROT_W-1:2*ROT_W];
            issue_transpose = i_transpose[2];
            issue_fp32_transpose = i_fp32_transpose[2];
            issue_zero = i_zero[2];
            issue_bf16 = i_bf16[2];
            issue_format = i_format[5:4];
        end
    end

    assign i_done = i_busy & op_grant & issue_last;

    // SEQUENCING
    wire i_step_clk;
    wire i_load_clk;

    always @(posedge clk) begin
        if (rst) begin
            i_busy <= 1'b0;
        end else if (l_advance) begin
            i_busy <= 1'b1;
        end else if (i_done) begin
            i_busy <= 1'b0;
        end
    end

    osb_clock_gate u_i_step_gate (
        .clk     (clk),
        .en      (op_issue),
        .test_en (scan_en),
        .gclk    (i_step_clk)
    );

    always @(posedge i_step_clk) begin
        if (l_advance) begin
            i_source <= 2'd0;
            i_beat <= 2'd1;
        end else begin
            i_beat <= i_beat + 2'd1;
            if (i_beat == 2'd3) begin
                i_source <= i_source + 2'd1;
            end
        end
    end

    osb_clock_gate u_i_load_gate (
        .clk     (clk),
        .en      (l_advance),
        .test_en (scan_en),
        .gclk    (i_load_clk)
    );

    always @(posedge i_load_clk) begin
        i_c_valid <= l_c_valid;
        i_dest <= d_entry;
        i_slot <= l_slot;
        i_rot <= l_rot;
        i_transpose <= l_transpose;
        i_fp32_transpose <= l_fp32_transpose;
        i_zero <= l_zero;
        i_bf16 <= l_bf16;
        i_format <= l_format;
    end

    // BANK READ PORTS
    // Bank b holds word w of row R when b = (w + 2R) mod NUM_BANKS. Its offset from the beat's
    // first bank gives the word in a normal read and row and word pair in a transposed one.
    generate
        for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_port
            localparam integer BASE_VALUE = b + 2 * NUM_BANKS;
            localparam [5:0] BASE = BASE_VALUE[5:0];

            wire [5:0] op_raw = BASE - {3'd0, issue_beat, 1'b0} - {{(6-ROT_W){1'b0}}, issue_rot};
            wire [3:0] op_offset = wrap(op_raw);
            wire       op_used = op_offset < 4'd8;
            wire [1:0] op_row = issue_transpose ? op_offset[2:1] : issue_beat;
            wire       op_zero = issue_zero | (issue_bf16 & op_row[1]);
            wire [5:0] wb_raw = BASE - {3'd0, wb_beat, 1'b0} - {{(6-ROT_W){1'b0}}, wb_rot};
            wire [3:0] wb_offset = wrap(wb_raw);
            wire       wb_used = wb_offset < 4'd8;

            assign rd_en[b] = (op_issue & op_used & ~op_zero) | (wb_grant & wb_used);
            assign rd_addr[7*b+6:7*b] = wb_grant ? {wb_slot, wb_beat} : {issue_slot, op_row};
            assign rd_zero[b] = op_issue & ~wb_grant & op_zero;
        end
    endgenerate

    // M STAGE
    reg              m_op_valid;
    reg              m_wb_valid;
    reg              m_transpose;
    reg              m_fp32_transpose;
    reg  [1:0]       m_beat;
    reg  [ROT_W-1:0] m_rot;
    reg  [1:0]       m_operand;
    reg              m_last;
    reg  [1:0]       m_format;
    reg  [4:0]       m_dest;
    reg  [11:0]      m_wb_tag;
    wire             m_clk;

    always @(posedge clk) begin
        if (rst) begin
            m_op_valid <= 1'b0;
            m_wb_valid <= 1'b0;
        end else begin
            m_op_valid <= op_issue;
            m_wb_valid <= wb_grant;
        end
    end

    osb_clock_gate u_m_gate (
        .clk     (clk),
        .en      (op_issue | wb_grant),
        .test_en (scan_en),
        .gclk    (m_clk)
    );

    always @(posedge m_clk) begin
        m_transpose <= ~wb_grant & issue_transpose;
        m_fp32_transpose <= ~wb_grant & issue_fp32_transpose;
        m_beat <= wb_grant ? wb_beat : issue_beat;
        m_rot <= wb_grant ? wb_rot : issue_rot;
        m_operand <= issue_source;
        m_last <= wb_grant ? wb_last : issue_last;
        m_format <= issue_format;
        m_dest <= issue_dest;
        m_wb_tag <= wb_tag;
    end

    // CROSSBAR SELECTS
    // Normal reads take word w of the row, transposed 16-bit reads lane c of word 2j + c/4 of
    // row r, and transposed FP32 tiles value c of word 2j + c/2 of row r, for output lane l.
    wire [32*SEL_W-1:0] sel_next;

    generate
        for (l = 0; l < 32; l = l + 1) begin : g_select
            localparam integer NORMAL_WORD = l / 4;
            localparam integer NORMAL_LANE = l % 4;
            localparam integer T16_WORD = l / 16 + 2 * (l % 4);
            localparam integer T16_LANE = (l / 4) % 4;
            localparam integer T32_WORD = l / 16 + 2 * ((l % 8) / 2);
            localparam integer T32_LANE = 2 * ((l / 8) % 2) + l % 2;
            localparam [3:0] NW = NORMAL_WORD[3:0];
            localparam [1:0] NL = NORMAL_LANE[1:0];
            localparam [3:0] TW = T16_WORD[3:0];
            localparam [1:0] TL = T16_LANE[1:0];
            localparam [3:0] FW = T32_WORD[3:0];
            localparam [1:0] FL = T32_LANE[1:0];

            wire [3:0] word = m_fp32_transpose ? FW : m_transpose ? TW : NW;
            wire [1:0] lane = m_fp32_transpose ? FL : m_transpose ? TL : NL;
            wire [5:0] raw = {2'd0, word} + {3'd0, m_beat, 1'b0} + {{(6-ROT_W){1'b0}}, m_rot};
            // verilator lint_off UNUSEDSIGNAL
            wire [3:0] bank = wrap(raw);         // bit 3 is used from 9 banks on
            // verilator lint_on UNUSEDSIGNAL

            assign sel_next[SEL_W*l+SEL_W-1:SEL_W*l] = {bank[SEL_W-3:0], lane};
        end
    endgenerate

    // Q STAGE
    reg        q_op_valid;
    reg        q_wb_valid;
    reg  [1:0] q_operand;
    reg  [1:0] q_beat;
    reg        q_last;
    reg  [1:0] q_format;
    reg  [4:0] q_dest;
    reg  [11:0] q_wb_tag;
    wire       q_clk;

    always @(posedge clk) begin
        if (rst) begin
            q_op_valid <= 1'b0;
            q_wb_valid <= 1'b0;
        end else begin
            q_op_valid <= m_op_valid;
            q_wb_valid <= m_wb_valid;
        end
    end

    osb_clock_gate u_q_gate (
        .clk     (clk),
        .en      (m_op_valid | m_wb_valid),
        .test_en (scan_en),
        .gclk    (q_clk)
    );

    always @(posedge q_clk) begin
        xbar_sel <= sel_next;
        q_operand <= m_operand;
        q_beat <= m_beat;
        q_last <= m_last;
        q_format <= m_format;
        q_dest <= m_dest;
        q_wb_tag <= m_wb_tag;
    end

    assign x_en = q_op_valid | q_wb_valid;

    // X STAGE
    reg  x_op_valid;
    wire x_op_clk;
    wire x_wb_clk;

    always @(posedge clk) begin
        if (rst) begin
            x_op_valid <= 1'b0;
            wbq_push <= 1'b0;
        end else begin
            x_op_valid <= q_op_valid;
            wbq_push <= q_wb_valid;
        end
    end

    assign op_valid = x_op_valid & ~rst;

    osb_clock_gate u_x_op_gate (
        .clk     (clk),
        .en      (q_op_valid),
        .test_en (scan_en),
        .gclk    (x_op_clk)
    );

    always @(posedge x_op_clk) begin
        op_operand <= q_operand;
        op_beat <= q_beat;
        op_last <= q_last;
        op_format <= q_format;
        op_dest <= q_dest;
    end

    osb_clock_gate u_x_wb_gate (
        .clk     (clk),
        .en      (q_wb_valid),
        .test_en (scan_en),
        .gclk    (x_wb_clk)
    );

    always @(posedge x_wb_clk) begin
        wbq_tag <= q_wb_tag;
        wbq_beat <= q_beat;
        wbq_last <= q_last;
    end

endmodule
