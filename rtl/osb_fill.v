// Fill skid, head beat and rotation of its words to the banks.
module osb_fill #(
    parameter NUM_BANKS = 8
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    scan_en,
    input  wire                    fill_valid,
    input  wire [511:0]            fill_data,
    input  wire [63:0]             fill_byte_en,
    input  wire [11:0]             fill_tag,
    input  wire [1:0]              fill_row,
    input  wire                    fill_last,
    output wire                    fill_ready,
    output wire                    f0_valid,
    output wire                    f0_first,
    output wire                    f0_last,
    output wire [11:0]             f0_tag,
    output wire [1:0]              f0_row,
    input  wire                    f0_go,
    input  wire [4:0]              f0_slot,
    input  wire                    f0_drop,
    input  wire [NUM_BANKS-1:0]    bank_grant,
    output wire [NUM_BANKS-1:0]    fill_ld_en,
    output wire [NUM_BANKS*7-1:0]  fill_ld_addr,
    output wire [NUM_BANKS*64-1:0] fill_ld_data,
    output wire [NUM_BANKS*8-1:0]  fill_ld_mask,
    output wire                    f0_done,
    output wire                    f0_short
);

    genvar i;
    genvar j;

    // INPUT BEAT
    // Disabled bytes are cleared on the way in, so a first beat can write its whole row. The words
    // are also rotated by 2 x row here, which leaves only the slot's rotation, none for eight banks,
    // between the head and the write registers.
    localparam WIDTH = 72 * NUM_BANKS + 15;

    wire [511:0]            byte_mask;
    wire [511:0]            masked_data = fill_data & byte_mask;
    wire [NUM_BANKS*64-1:0] rotated_data;
    wire [NUM_BANKS*8-1:0]  rotated_byte_en;
    wire [WIDTH-1:0]        beat_in = {fill_last, fill_row, fill_tag, rotated_byte_en, rotated_data};

    generate
        for (i = 0; i < 64; i = i + 1) begin : g_byte_mask
            assign byte_mask[8*i+7:8*i] = {8{fill_byte_en[i]}};
        end

        for (j = 0; j < NUM_BANKS; j = j + 1) begin : g_place
            // Word placed at this position, (position - 2 x row) mod NUM_BANKS; 8 and up means none.
            wire [3:0] word_table [0:3];
            wire [3:0] word = word_table[fill_row];

            for (i = 0; i < 4; i = i + 1) begin : g_word
                localparam integer WORD = (j + 2 * NUM_BANKS - 2 * i) % NUM_BANKS;
                assign word_table[i] = WORD[3:0];
            end

            assign rotated_data[64*j+63:64*j] = masked_data[64*word[2:0]+:64] & {64{~word[3]}};
            assign rotated_byte_en[8*j+7:8*j] = fill_byte_en[8*word[2:0]+:8] & {8{~word[3]}};
        end
    endgenerate

    // SKID
    // The spare entry fills only behind an occupied head, so fill_ready is just its free flag.
    reg              head_valid;
    reg              spare_free;
    reg  [WIDTH-1:0] head;
    reg  [WIDTH-1:0] spare;
    wire             head_clk;
    wire             spare_clk;
    wire             accept = fill_valid & fill_ready;
    wire             head_free = ~head_valid | f0_done;
    wire             load_head = head_free & (~spare_free | accept);
    wire             load_spare = spare_free & accept & ~head_free;

    always @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
            spare_free <= 1'b1;
        end else begin
            head_valid <= ~head_free | ~spare_free | accept;
            spare_free <= spare_free ? ~load_spare : head_free;
        end
    end

    osb_clock_gate u_head_gate (
        .clk     (clk),
        .en      (load_head),
        .test_en (scan_en),
        .gclk    (head_clk)
    );

    osb_clock_gate u_spare_gate (
        .clk     (clk),
        .en      (load_spare),
        .test_en (scan_en),
        .gclk    (spare_clk)
    );

    always @(posedge head_clk) begin
        head <= spare_free ? beat_in : spare;
    end

    always @(posedge spare_clk) begin
        spare <= beat_in;
    end

    assign fill_ready = spare_free & ~rst;

    wire [NUM_BANKS*64-1:0] head_data = head[NUM_BANKS*64-1:0];
    wire [NUM_BANKS*8-1:0]  head_byte_en = head[NUM_BANKS*72-1:NUM_BANKS*64];

    assign f0_valid = head_valid;
    assign f0_tag = head[WIDTH-4:WIDTH-15];
    assign f0_row = head[WIDTH-2:WIDTH-3];
    assign f0_last = head[WIDTH-1];

    // FILL PROGRESS
    reg  [NUM_BANKS-1:0] bank_done;
    reg  [3:0]           rows_seen;
    reg                  first_pending;
    wire [3:0]           row_select = 4'd1 << f0_row;
    wire [3:0]           rows_now = rows_seen | row_select;
    wire                 row_first = ~|(rows_seen & row_select);
    wire [NUM_BANKS-1:0] bank_needed;

    assign f0_done = head_valid & (f0_drop | (f0_go & (&(bank_done | bank_grant | ~bank_needed))));
    assign f0_short = f0_last & ~&rows_now;
    assign f0_first = first_pending;

    always @(posedge clk) begin
        if (rst) begin
            bank_done <= {NUM_BANKS{1'b0}};
            rows_seen <= 4'd0;
            first_pending <= 1'b1;
        end else if (f0_done) begin
            bank_done <= {NUM_BANKS{1'b0}};
            rows_seen <= f0_last ? 4'd0 : rows_now;
            first_pending <= f0_last;
        end else begin
            bank_done <= bank_done | bank_grant;
        end
    end

    // BANK WRITES
    // Bank j takes position (j - 8 x slot) mod NUM_BANKS of the head, and holds a word of the row
    // only where (j - 2R) mod NUM_BANKS is below 8.
    wire [6:0] row_address = {f0_slot, f0_row};
    wire [3:0] first_bank [0:127];       // bank of word 0, (2R) mod NUM_BANKS
    wire [3:0] slot_offset [0:31];       // (8 x slot) mod NUM_BANKS
    wire [3:0] base = first_bank[row_address];
    wire [3:0] offset = slot_offset[f0_slot];
    wire [63:0] head_word [0:15];        // positions past the last bank read zero
    wire [7:0]  head_word_en [0:15];

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_head_word
            if (i < NUM_BANKS) begin : g_position
                assign head_word[i] = head_data[64*i+63:64*i];
                assign head_word_en[i] = head_byte_en[8*i+7:8*i];
            end else begin : g_none
                assign head_word[i] = 64'd0;
                assign head_word_en[i] = 8'd0;
            end
        end

        for (i = 0; i < 128; i = i + 1) begin : g_first_bank
            localparam integer FIRST = (2 * i) % NUM_BANKS;
            assign first_bank[i] = FIRST[3:0];
        end

        for (i = 0; i < 32; i = i + 1) begin : g_slot_offset
            localparam integer OFFSET = (8 * i) % NUM_BANKS;
            assign slot_offset[i] = OFFSET[3:0];
        end

        for (j = 0; j < NUM_BANKS; j = j + 1) begin : g_bank
            wire [3:0]  back [0:15];     // (j - index) mod NUM_BANKS
            wire [15:0] holds_word;
            wire [3:0]  position = back[offset];

            for (i = 0; i < 16; i = i + 1) begin : g_back
                localparam integer BACK = (j + NUM_BANKS - i % NUM_BANKS) % NUM_BANKS;
                assign back[i] = BACK[3:0];
                assign holds_word[i] = BACK < 8;
            end

            assign bank_needed[j] = holds_word[base];
            assign fill_ld_en[j] = head_valid & f0_go & bank_needed[j] & ~bank_done[j];
            assign fill_ld_addr[7*j+6:7*j] = row_address;
            assign fill_ld_data[64*j+63:64*j] = head_word[position];
            assign fill_ld_mask[8*j+7:8*j] = head_word_en[position] | {8{row_first}};
        end
    endgenerate

endmodule
