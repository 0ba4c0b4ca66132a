// Accumulator capture, BF16 conversion, bank write mapping and writeback queue.
module osb_accum #(
    parameter NUM_BANKS = 8
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    scan_en,
    input  wire                    acc_valid,
    input  wire [255:0]            acc_data,
    input  wire [4:0]              acc_dest,
    input  wire [2:0]              acc_beat,
    output reg                     a0_valid,
    output reg  [4:0]              a0_dest,
    output reg  [2:0]              a0_beat,
    input  wire                    a0_write,
    input  wire                    a0_bf16,
    output wire [NUM_BANKS-1:0]    acc_ld_en,
    output wire [NUM_BANKS*7-1:0]  acc_ld_addr,
    output wire [NUM_BANKS*64-1:0] acc_ld_data,
    input  wire                    wbq_push,
    input  wire [511:0]            wbq_data,
    input  wire [11:0]             wbq_tag,
    input  wire [1:0]              wbq_beat,
    input  wire                    wbq_last,
    output wire [2:0]              wbq_free,
    output wire                    wb_valid,
    output wire [511:0]            wb_data,
    output wire [11:0]             wb_tag,
    output wire [1:0]              wb_beat,
    output wire                    wb_last,
    input  wire                    wb_ready
);

    genvar i;
    genvar j;

    // A0 CAPTURE
    reg  [255:0] a0_data;
    wire         a0_clk;

    always @(posedge clk) begin
        if (rst) begin
            a0_valid <= 1'b0;
        end else begin
            a0_valid <= acc_valid;
        end
    end

    osb_clock_gate u_a0_gate (
        .clk     (clk),
        .en      (acc_valid),
        .test_en (scan_en),
        .gclk    (a0_clk)
    );

    always @(posedge a0_clk) begin
        a0_data <= acc_data;
        a0_dest <= acc_dest;
        a0_beat <= acc_beat;
    end

    // BF16 CONVERSION
    wire [127:0] bf16_data;              // result m in lane m

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_round
            osb_bf16_round u_round (
                .fp32 (a0_data[32*i+31:32*i]),
                .bf16 (bf16_data[16*i+15:16*i])
            );
        end
    endgenerate

    // BANK WRITES
    // Both formats are mapped in parallel and a0_bf16 selects at the end, because it comes late from
    // the table lookup. An FP32 beat fills half a row and a BF16 beat a quarter row.
    wire [6:0] fp32_row = {a0_dest, a0_beat[2:1]};
    wire [6:0] bf16_row = {a0_dest, 1'b0, a0_beat[2]};
    wire [3:0] first_bank [0:127];       // bank of word 0, (2R) mod NUM_BANKS
    wire [3:0] fp32_base = first_bank[fp32_row];
    wire [3:0] bf16_base = first_bank[bf16_row];
    wire [6:0] row_address = a0_bf16 ? bf16_row : fp32_row;

    generate
        for (i = 0; i < 128; i = i + 1) begin : g_first_bank
            localparam integer FIRST = (2 * i) % NUM_BANKS;
            assign first_bank[i] = FIRST[3:0];
        end

        for (j = 0; j < NUM_BANKS; j = j + 1) begin : g_bank
            // Word of the row held by this bank; 8 and up means none.
            wire [3:0] back [0:15];      // (j - index) mod NUM_BANKS
            wire [3:0] fp32_word = back[fp32_base];
            wire [3:0] bf16_word = back[bf16_base];

            for (i = 0; i < 16; i = i + 1) begin : g_back
                localparam integer BACK = (j + NUM_BANKS - i % NUM_BANKS) % NUM_BANKS;
                assign back[i] = BACK[3:0];
            end

            wire        fp32_hit = ~fp32_word[3] & (fp32_word[2] == a0_beat[0]);
            wire        bf16_hit = ~bf16_word[3] & (bf16_word[2:1] == a0_beat[1:0]);
            wire [63:0] fp32_data = a0_data[64*fp32_word[1:0]+:64];
            wire [63:0] bf16_word_data = bf16_word[0] ? bf16_data[127:64] : bf16_data[63:0];

            assign acc_ld_en[j] = a0_valid & a0_write & (a0_bf16 ? bf16_hit : fp32_hit);
            assign acc_ld_addr[7*j+6:7*j] = row_address;
            assign acc_ld_data[64*j+63:64*j] = a0_bf16 ? bf16_word_data : fp32_data;
        end
    endgenerate

    // WRITEBACK QUEUE
    // Entry 0 is the head and drives the port, and a pop moves every entry down by one.
    localparam WIDTH = 527;

    reg  [3:0]       queue_valid;
    wire [WIDTH-1:0] queue_word [0:3];
    wire [WIDTH-1:0] push_word = {wbq_last, wbq_beat, wbq_tag, wbq_data};
    wire             pop = wb_valid & wb_ready;
    wire [4:0]       occupied = {1'b0, queue_valid};
    wire [3:0]       kept = pop ? occupied[4:1] : occupied[3:0];
    wire [3:0]       take_push = {4{wbq_push}} & ~kept & {kept[2:0], 1'b1};
    wire [3:0]       take_next = {4{pop}} & occupied[4:1];

    always @(posedge clk) begin
        if (rst) begin
            queue_valid <= 4'd0;
        end else begin
            queue_valid <= kept | take_push;
        end
    end

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_entry
            reg  [WIDTH-1:0] entry;
            wire             entry_clk;

            osb_clock_gate u_gate (
                .clk     (clk),
                .en      (take_push[i] | take_next[i]),
                .test_en (scan_en),
                .gclk    (entry_clk)
            );

            if (i < 3) begin : g_shift
                always @(posedge entry_clk) begin
                    entry <= take_next[i] ? queue_word[i+1] : push_word;
                end
            end else begin : g_top
                always @(posedge entry_clk) begin
                    entry <= push_word;
                end
            end

            assign queue_word[i] = entry;
        end
    endgenerate

    assign wbq_free[2] = ~queue_valid[0];
    assign wbq_free[1] = queue_valid[0] & ~queue_valid[2];
    assign wbq_free[0] = (queue_valid[0] & ~queue_valid[1]) | (queue_valid[2] & ~queue_valid[3]);

    assign wb_valid = queue_valid[0] & ~rst;
    assign wb_data = queue_word[0][511:0];
    assign wb_tag = queue_word[0][523:512];
    assign wb_beat = queue_word[0][525:524];
    assign wb_last = queue_word[0][526];

endmodule
