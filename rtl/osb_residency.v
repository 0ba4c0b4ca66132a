// Decoded-operation skid, table lookup and the 32-entry residency table.
module osb_residency #(
    parameter NUM_BANKS = 8,
    parameter ROT_W = $clog2(NUM_BANKS)
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               scan_en,

    input  wire               dop_valid,
    input  wire [63:0]        dop_data,
    output wire               dop_ready,
    input  wire               pause,

    input  wire               f0_valid,
    input  wire               f0_first,
    input  wire               f0_last,
    input  wire [11:0]        f0_tag,
    input  wire               f0_done,
    input  wire               f0_short,
    output wire               f0_go,
    output wire [4:0]         f0_slot,
    output wire               f0_drop,

    input  wire               a0_valid,
    input  wire [4:0]         a0_dest,
    input  wire [2:0]         a0_beat,
    output wire               a0_write,
    output wire               a0_bf16,

    input  wire               i_busy,
    input  wire               i_done,
    input  wire               op_grant,
    output wire               l_request,          // a STAGE in L asks for the read ports
    output wire               l_advance,          // it leaves L and its first beat is issued
    output wire [14:0]        l_slot,
    output wire [3*ROT_W-1:0] l_rot,
    output wire [2:0]         l_transpose,
    output wire [2:0]         l_fp32_transpose,
    output wire [2:0]         l_zero,
    output wire [2:0]         l_bf16,
    output wire [5:0]         l_format,
    output wire               l_c_valid,
    output wire [4:0]         d_entry,

    input  wire               wb_idle,
    input  wire               wb_done,
    output wire               wb_take,
    output wire [4:0]         wb_take_slot,
    output wire [ROT_W-1:0]   wb_take_rot,
    output wire               wb_take_two_rows,
    output wire [11:0]        wb_take_tag,

    output reg  [6:0]         error_set,
    output reg                stage_done,
    output reg                fill_taken,
    output reg                writeback_done,
    output reg  [5:0]         occupied,
    output reg  [5:0]         held
);

    genvar e;
    genvar s;

    // ENCODINGS
    // Bit 2 of a state code is the newest bit, which only RESIDENT and ACC entries carry.
    localparam [2:0] FREE = 3'd0;
    localparam [2:0] FILLING = 3'd1;
    localparam [2:0] FRESH = 3'd2;
    localparam [2:0] STALE = 3'd3;
    localparam [2:0] RESIDENT = 3'd4;
    localparam [2:0] ACC = 3'd5;

    localparam [2:0] OP_STAGE = 3'd1;
    localparam [2:0] OP_WRITEBACK = 3'd2;
    localparam [2:0] OP_RELEASE = 3'd3;
    localparam [2:0] OP_RELEASE_ALL = 3'd4;

    localparam [5:0] MAX_HELD = 6'd28;

    function [31:0] lowest_one;
        input [31:0] vector;
        integer i;
        reg seen;
        begin
            seen = 1'b0;
            for (i = 0; i < 32; i = i + 1) begin
                lowest_one[i] = vector[i] & ~seen;
                seen = seen | vector[i];
            end
        end
    endfunction

    function [31:0] highest_one;
        input [31:0] vector;
        integer i;
        reg seen;
        begin
            seen = 1'b0;
            for (i = 31; i >= 0; i = i - 1) begin
                highest_one[i] = vector[i] & ~seen;
                seen = seen | vector[i];
            end
        end
    endfunction

    function [4:0] encode;
        input [31:0] one_hot;
        integer i;
        begin
            encode = 5'd0;
            for (i = 0; i < 32; i = i + 1) begin
                encode = encode | (one_hot[i] ? i[4:0] : 5'd0);
            end
        end
    endfunction

    // Bank rotation of an entry's rows, (8 x entry) mod NUM_BANKS.
    function [ROT_W-1:0] rotation;
        input [31:0] one_hot;
        integer i;
        // verilator lint_off UNUSEDSIGNAL
        integer value;
        // verilator lint_on UNUSEDSIGNAL
        begin
            rotation = {ROT_W{1'b0}};
            for (i = 0; i < 32; i = i + 1) begin
                value = (8 * i) % NUM_BANKS;
                rotation = rotation | (one_hot[i] ? value[ROT_W-1:0] : {ROT_W{1'b0}});
            end
        end
    endfunction

    function [5:0] count_ones;
        input [31:0] vector;
        integer i;
        begin
            count_ones = 6'd0;
            for (i = 0; i < 32; i = i + 1) begin
                count_ones = count_ones + {5'd0, vector[i]};
            end
        end
    endfunction

    // TABLE VIEW
    wire [32*12-1:0] entry_tag;
    wire [32*3-1:0]  entry_state;
    wire [31:0]      entry_hold;
    wire [31:0]      entry_acc_open;
    wire [31:0]      entry_tile;
    wire [31:0]      entry_bf16;
    wire [31:0]      is_free;
    wire [31:0]      is_pending;          // FILLING or FRESH
    wire [31:0]      is_fresh;
    wire [31:0]      is_stale;
    wire [31:0]      is_resident;
    wire [31:0]      is_acc;
    wire [31:0]      is_newest;

    generate
        for (e = 0; e < 32; e = e + 1) begin : g_view
            wire [2:0] state = entry_state[3*e+2:3*e];
            assign is_free[e] = state == FREE;
            assign is_pending[e] = (state == FILLING) | (state == FRESH);
            assign is_fresh[e] = state == FRESH;
            assign is_stale[e] = state == STALE;
            assign is_resident[e] = state == RESIDENT;
            assign is_acc[e] = state == ACC;
            assign is_newest[e] = state[2];
        end
    endgenerate

    // D STAGE SKID
    // An operation goes straight into L when L is free and nothing waits, else into the skid. Both
    // skid entries load from the pins, and the head is picked by the read pointer.
    reg  [63:0] skid_entry0;
    reg  [63:0] skid_entry1;
    reg         skid_write_ptr;
    reg         skid_read_ptr;
    reg  [1:0]  skid_count;
    reg         dop_ready_reg;
    wire        skid_clk0;
    wire        skid_clk1;
    wire        dop_take = dop_valid & dop_ready;
    wire        skid_any = skid_count != 2'd0;
    wire [63:0] skid_head = skid_read_ptr ? skid_entry1 : skid_entry0;
    wire        l_free;
    wire        skid_pop = l_free & skid_any;
    wire        skid_push = dop_take & ~(l_free & ~skid_any);
    wire [1:0]  skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

    assign dop_ready = dop_ready_reg & ~rst;

    // The ready register is set during reset so that the first cycle after it takes an operation.
    always @(posedge clk) begin
        if (rst) begin
            skid_write_ptr <= 1'b0;
            skid_read_ptr <= 1'b0;
            skid_count <= 2'd0;
            dop_ready_reg <= 1'b1;
        end else begin
            skid_write_ptr <= skid_write_ptr ^ skid_push;
            skid_read_ptr <= skid_read_ptr ^ skid_pop;
            skid_count <= skid_count_next;
            dop_ready_reg <= ~pause & (skid_count_next != 2'd2);
        end
    end

    osb_clock_gate u_skid_gate0 (
        .clk     (clk),
        .en      (skid_push & ~skid_write_ptr),
        .test_en (scan_en),
        .gclk    (skid_clk0)
    );

    osb_clock_gate u_skid_gate1 (
        .clk     (clk),
        .en      (skid_push & skid_write_ptr),
        .test_en (scan_en),
        .gclk    (skid_clk1)
    );

    always @(posedge skid_clk0) begin
        skid_entry0 <= dop_data;
    end

    always @(posedge skid_clk1) begin
        skid_entry1 <= dop_data;
    end

    // L STAGE REGISTERS
    reg                l_valid;
    reg                l_hits_valid;      // the hits below were looked up for the operation in L
    reg  [63:0]        l_op;
    reg  [31:0]        l_bind;            // entries the operation reads, or RELEASE names
    reg  [31:0]        l_hold;            // hold of each bound entry after the operation
    reg  [31:0]        l_consume;         // FRESH entries that become RESIDENT
    reg  [31:0]        l_lose;            // entries that lose the newest bit
    reg                l_wait;
    reg  [2:0]         l_missing;
    reg  [14:0]        l_slot_reg;
    reg  [3*ROT_W-1:0] l_rot_reg;
    reg  [2:0]         l_tile;
    reg  [2:0]         l_tile_bf16;

    // LOOKUP
    // The operation in L is looked up every cycle, straight from its register, so its hits are at
    // most one cycle old. The table changes that such hits can miss are handled where they are used.
    wire [2:0]  lookup_opcode = l_op[63:61];
    wire        lookup_stage = lookup_opcode == OP_STAGE;
    wire        lookup_writeback = lookup_opcode == OP_WRITEBACK;
    wire        lookup_release = lookup_opcode == OP_RELEASE;
    wire        lookup_c = lookup_stage & l_op[58];
    wire [11:0] lookup_tag_a = l_op[14:3];
    wire [11:0] lookup_tag_b = l_op[29:18];
    wire [11:0] lookup_tag_c = l_op[44:33];
    wire [11:0] lookup_tag_d = l_op[56:45];
    wire [11:0] lookup_tag_w = l_op[11:0];
    wire [2:0]  lookup_present = {lookup_c, lookup_stage, lookup_stage | lookup_writeback};
    wire [2:0]  lookup_fill = {l_op[30], l_op[15], l_op[0]} & {lookup_c, lookup_stage, lookup_stage};
    wire [2:0]  lookup_reuse = {l_op[32], l_op[17], lookup_stage ? l_op[2] : l_op[60]};
    wire        same_ab = lookup_tag_a == lookup_tag_b;
    wire        same_ac = lookup_c & (lookup_tag_a == lookup_tag_c);
    wire        same_bc = lookup_c & (lookup_tag_b == lookup_tag_c);
    wire [2:0]  same_d = {lookup_tag_c == lookup_tag_d, lookup_tag_b == lookup_tag_d, lookup_tag_a == lookup_tag_d};

    // Sources that name one tag share one match, and one fill if any of them has fill set.
    wire [2:0] use_fill;

    assign use_fill[0] = lookup_fill[0] | (same_ab & lookup_fill[1]) | (same_ac & lookup_fill[2]);
    assign use_fill[1] = lookup_fill[1] | (same_ab & lookup_fill[0]) | (same_bc & lookup_fill[2]);
    assign use_fill[2] = lookup_fill[2] | (same_ac & lookup_fill[0]) | (same_bc & lookup_fill[1]);

    wire [31:0] match_a;
    wire [31:0] match_b;
    wire [31:0] match_c;
    wire [31:0] match_d;
    wire [31:0] match_w;                 // WRITEBACK and RELEASE tag
    wire [31:0] match_fill;

    generate
        for (e = 0; e < 32; e = e + 1) begin : g_compare
            wire [11:0] tag = entry_tag[12*e+11:12*e];
            assign match_a[e] = tag == lookup_tag_a;
            assign match_b[e] = tag == lookup_tag_b;
            assign match_c[e] = tag == lookup_tag_c;
            assign match_d[e] = tag == lookup_tag_d;
            assign match_w[e] = tag == lookup_tag_w;
            assign match_fill[e] = tag == f0_tag;
        end
    endgenerate

    wire [95:0] match_source = {match_c, match_b, lookup_stage ? match_a : match_w};
    wire [95:0] source_bind;
    wire [95:0] source_hold;
    wire [95:0] source_consume;
    wire [95:0] source_lose;
    wire [2:0]  source_wait;
    wire [2:0]  source_missing;
    wire [14:0] source_slot;
    wire [3*ROT_W-1:0] source_rot;
    wire [2:0]  source_tile;
    wire [2:0]  source_bf16;

    generate
        for (s = 0; s < 3; s = s + 1) begin : g_source
            wire [31:0] match = match_source[32*s+31:32*s];
            wire [31:0] newest_hit = match & is_newest;
            wire [31:0] fresh_hit = match & is_fresh;
            wire        present = lookup_present[s];
            wire [31:0] binding = ~present ? 32'd0 : use_fill[s] ? fresh_hit : newest_hit & ~is_acc;

            assign source_bind[32*s+31:32*s] = binding;
            assign source_hold[32*s+31:32*s] = binding & {32{lookup_reuse[s]}};
            assign source_consume[32*s+31:32*s] = use_fill[s] ? fresh_hit : 32'd0;
            assign source_lose[32*s+31:32*s] = ~use_fill[s] ? 32'd0 : newest_hit | (fresh_hit & {32{same_d[s]}});
            assign source_wait[s] = present & (use_fill[s] ? ~|fresh_hit : |(newest_hit & is_acc));
            assign source_missing[s] = present & ~use_fill[s] & ~|newest_hit;
            assign source_slot[5*s+4:5*s] = encode(binding);
            assign source_rot[ROT_W*s+ROT_W-1:ROT_W*s] = rotation(binding);
            assign source_tile[s] = |(binding & entry_tile);
            assign source_bf16[s] = |(binding & entry_bf16);
        end
    endgenerate

    wire [31:0] release_target = lookup_release ? match_w & is_newest : 32'd0;
    wire [31:0] lookup_bind = source_bind[31:0] | source_bind[63:32] | source_bind[95:64] | release_target;
    wire [31:0] lookup_hold = source_hold[31:0] | source_hold[63:32] | source_hold[95:64];
    wire [31:0] lookup_consume = source_consume[31:0] | source_consume[63:32] | source_consume[95:64];
    wire [31:0] lookup_d_lose = lookup_stage ? match_d & is_newest : 32'd0;
    wire [31:0] lookup_lose = source_lose[31:0] | source_lose[63:32] | source_lose[95:64] | lookup_d_lose;

    // L STAGE DECISION
    wire [2:0]  l_opcode = l_op[63:61];
    wire [1:0]  l_in_format = l_op[60:59];
    wire        l_is_stage = (l_opcode == OP_STAGE) & (l_in_format != 2'd3);
    wire        l_is_writeback = l_opcode == OP_WRITEBACK;
    wire        l_is_release = l_opcode == OP_RELEASE;
    wire        l_is_release_all = l_opcode == OP_RELEASE_ALL;
    wire        l_is_bad = ~(l_is_stage | l_is_writeback | l_is_release | l_is_release_all);
    reg  [31:0] fill_alloc_last;          // entries a fill took at the last edge
    wire [31:0] readers;
    wire        d_available;
    wire        all_held = &entry_hold;

    // An entry that a fill took at the edge that registered the hits was still RESIDENT when it
    // was looked up. The operation waits one cycle and is looked up again.
    wire l_ok = l_valid & l_hits_valid & ~|(l_bind & fill_alloc_last);
    wire l_stage_drop = l_ok & l_is_stage & all_held;
    wire l_writeback_advance = l_ok & l_is_writeback & ~l_wait & wb_idle;
    wire l_writeback_missing = l_writeback_advance & l_missing[0];
    wire l_release_advance = l_ok & l_is_release;
    wire l_release_all_advance = l_ok & l_is_release_all;
    wire l_bad_drop = l_valid & l_is_bad;

    // The request is a register and leaves out the fill conflict and the allocation of D, so that
    // the read-port grant and the bank address select do not wait for them. The ports then idle
    // for a cycle where either holds the operation back.
    reg l_request_reg;

    assign l_request = l_request_reg;
    assign l_advance = l_request & l_ok & ~all_held & d_available & ~i_busy & op_grant;
    assign wb_take = l_writeback_advance & ~l_missing[0];

    wire l_leave = l_advance | l_stage_drop | l_writeback_advance | l_release_advance | l_release_all_advance | l_bad_drop;
    wire l_keep = l_valid & ~l_leave;
    wire l_load = l_free & (skid_any | dop_take);

    assign l_free = ~l_keep;

    always @(posedge clk) begin
        if (rst) begin
            l_valid <= 1'b0;
            l_hits_valid <= 1'b0;
            l_request_reg <= 1'b0;
            l_bind <= 32'd0;
        end else begin
            l_valid <= l_keep | l_load;
            l_hits_valid <= l_keep;
            l_request_reg <= l_keep & l_is_stage & ~|source_wait;
            l_bind <= l_keep ? lookup_bind : 32'd0;
        end
    end

    wire l_op_clk;
    wire l_hit_clk;

    osb_clock_gate u_l_op_gate (
        .clk     (clk),
        .en      (l_load),
        .test_en (scan_en),
        .gclk    (l_op_clk)
    );

    osb_clock_gate u_l_hit_gate (
        .clk     (clk),
        .en      (l_keep),
        .test_en (scan_en),
        .gclk    (l_hit_clk)
    );

    always @(posedge l_op_clk) begin
        l_op <= skid_any ? skid_head : dop_data;
    end

    always @(posedge l_hit_clk) begin
        l_hold <= lookup_hold;
        l_consume <= lookup_consume;
        l_lose <= lookup_lose;
        l_wait <= |source_wait;
        l_missing <= source_missing;
        l_slot_reg <= source_slot;
        l_rot_reg <= source_rot;
        l_tile <= source_tile;
        l_tile_bf16 <= source_bf16;
    end

    // SOURCE FIELDS FOR THE READ SEQUENCER
    assign l_slot = l_slot_reg;
    assign l_rot = l_rot_reg;
    assign l_transpose = {l_op[31], l_op[16], l_op[1]};
    assign l_fp32_transpose = l_transpose & l_tile & ~l_tile_bf16;
    assign l_zero = l_missing;
    assign l_bf16 = l_tile & l_tile_bf16;
    assign l_c_valid = l_op[58];

    generate
        for (s = 0; s < 3; s = s + 1) begin : g_format
            assign l_format[2*s+1:2*s] = ~l_tile[s] ? l_in_format : l_tile_bf16[s] ? 2'd0 : 2'd3;
        end
    endgenerate

    assign wb_take_slot = l_slot_reg[4:0];
    assign wb_take_rot = l_rot_reg[ROT_W-1:0];
    assign wb_take_two_rows = l_tile[0] & l_tile_bf16[0];
    assign wb_take_tag = l_op[11:0];

    // READERS
    // An entry has readers from the edge that registers its hit in L until the read address of
    // its last beat has been issued.
    reg [31:0] i_bind;
    reg [31:0] wb_bind;

    always @(posedge clk) begin
        if (rst) begin
            i_bind <= 32'd0;
            wb_bind <= 32'd0;
        end else begin
            i_bind <= l_advance ? l_bind : i_done ? 32'd0 : i_bind;
            wb_bind <= wb_take ? l_bind : wb_done ? 32'd0 : wb_bind;
        end
    end

    assign readers = l_bind | i_bind | wb_bind;

    // ALLOCATION
    // A fill takes the lowest FREE entry, else the first replaceable one at or after the victim
    // pointer. D searches from the other end, so the two never pick one entry at one edge
    // while at least two are allocatable, and a fill needs two.
    reg  [4:0]  victim;
    reg         fill_active;
    reg         fill_dropping;
    reg  [4:0]  fill_slot;
    reg  [31:0] fill_entry;
    wire [31:0] replaceable = is_resident & ~entry_hold & ~readers;
    wire [31:0] free_low = lowest_one(is_free);
    wire [31:0] free_high = highest_one(is_free);
    wire        free_any = |is_free;
    wire        free_two = |(is_free & ~free_low);
    wire [31:0] at_or_after_victim = {32{1'b1}} << victim;
    wire [31:0] replaceable_after = replaceable & at_or_after_victim;
    wire [31:0] replaceable_before = replaceable & ~at_or_after_victim;
    wire [31:0] replaceable_first = |replaceable_after ? lowest_one(replaceable_after) : lowest_one(replaceable);
    wire [31:0] replaceable_last = |replaceable_before ? highest_one(replaceable_before) : highest_one(replaceable);
    wire        replaceable_any = |replaceable;
    wire        replaceable_two = |(replaceable & ~replaceable_first);
    wire        allocatable_two = free_two | (free_any & replaceable_any) | replaceable_two;
    wire [31:0] not_held = ~entry_hold;
    wire        not_held_two = |(not_held & ~lowest_one(not_held));
    wire        fill_start = f0_valid & f0_first & ~fill_active & ~fill_dropping;
    wire        fill_same_tag = |(match_fill & is_pending);
    wire        fill_drop_start = fill_start & ~not_held_two;
    wire        fill_go_start = fill_start & not_held_two & ~fill_same_tag & allocatable_two;
    wire [31:0] fill_candidate = free_any ? free_low : replaceable_first;
    wire [31:0] d_candidate;

    // With one FREE entry, D leaves it to a fill that is about to start.
    assign d_candidate = free_two ? free_high :
                         ~free_any ? replaceable_last :
                         (replaceable_any & fill_start) ? replaceable_first : free_low;
    assign d_available = free_any | replaceable_any;
    assign d_entry = encode(d_candidate);

    wire [31:0] fill_alloc = fill_candidate & {32{fill_go_start}};
    wire [31:0] d_alloc = d_candidate & {32{l_advance}};
    wire        fill_beat_end = f0_valid & f0_done & f0_last;
    wire [31:0] fill_finish_now = (fill_active ? fill_entry : fill_candidate) & {32{f0_go & fill_beat_end}};

    assign f0_go = fill_active | fill_go_start;
    assign f0_slot = fill_active ? fill_slot : encode(fill_candidate);
    assign f0_drop = fill_dropping | fill_drop_start;

    always @(posedge clk) begin
        if (rst) begin
            victim <= 5'd0;
            fill_active <= 1'b0;
            fill_dropping <= 1'b0;
            fill_alloc_last <= 32'd0;
        end else begin
            if (fill_go_start & ~free_any) begin
                victim <= encode(fill_candidate) + 5'd1;
            end
            fill_active <= (f0_go & fill_beat_end) ? 1'b0 : f0_go;
            fill_dropping <= (f0_drop & fill_beat_end) ? 1'b0 : f0_drop;
            fill_alloc_last <= fill_alloc;
        end
    end

    wire fill_clk;

    osb_clock_gate u_fill_gate (
        .clk     (clk),
        .en      (fill_go_start),
        .test_en (scan_en),
        .gclk    (fill_clk)
    );

    always @(posedge fill_clk) begin
        fill_slot <= encode(fill_candidate);
        fill_entry <= fill_candidate;
    end

    // COMPLETIONS
    // A fill turns FRESH and a tile RESIDENT one edge after its last word enters the W
    // registers, the edge at which that word is written into the macro.
    reg  [31:0] fill_finish;
    reg  [31:0] acc_finish;
    wire [31:0] a0_select = 32'd1 << a0_dest;
    wire        a0_open = |(a0_select & entry_acc_open);
    wire [31:0] acc_close = a0_select & {32{a0_write & (a0_beat == 3'd7)}};

    assign a0_write = a0_valid & a0_open;
    assign a0_bf16 = |(a0_select & entry_bf16);

    always @(posedge clk) begin
        if (rst) begin
            fill_finish <= 32'd0;
            acc_finish <= 32'd0;
        end else begin
            fill_finish <= fill_finish_now;
            acc_finish <= acc_close;
        end
    end

    // TABLE ENTRIES
    wire        apply_hold = l_advance | l_writeback_advance | l_release_advance;
    wire [31:0] apply_bind = l_bind & {32{apply_hold}};
    wire [31:0] apply_consume = l_consume & {32{l_advance}};
    wire [31:0] apply_lose = l_lose & {32{l_advance}};
    wire [11:0] d_tag = l_op[56:45];
    wire        d_bf16 = l_op[57];

    generate
        for (e = 0; e < 32; e = e + 1) begin : g_entry
            reg  [11:0] tag;
            reg  [2:0]  state;
            reg         hold;
            reg         acc_open;
            reg         tile;
            reg         bf16;
            wire        entry_clk;
            wire        losing = apply_lose[e] & (is_newest[e] | is_fresh[e]);
            wire        freeing = is_stale[e] & ~acc_open & ~readers[e];
            // The gate opens on early conditions that cover every update below, because the
            // allocations themselves settle too late for the clock gate.
            wire        update = rst | (fill_candidate[e] & fill_start) | (d_candidate[e] & l_request) | l_bind[e]
                                 | ((l_consume[e] | l_lose[e]) & l_valid) | l_release_all_advance | fill_finish[e] | acc_finish[e]
                                 | acc_close[e] | freeing;

            osb_clock_gate u_gate (
                .clk     (clk),
                .en      (update),
                .test_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (rst) begin
                    state <= FREE;
                    hold <= 1'b0;
                    acc_open <= 1'b0;
                end else if (fill_alloc[e]) begin
                    tag <= f0_tag;
                    state <= FILLING;
                    hold <= 1'b0;
                    acc_open <= 1'b0;
                    tile <= 1'b0;
                end else if (d_alloc[e]) begin
                    tag <= d_tag;
                    state <= ACC;
                    hold <= 1'b1;
                    acc_open <= 1'b1;
                    tile <= 1'b1;
                    bf16 <= d_bf16;
                end else begin
                    if (losing) begin
                        state <= STALE;
                    end else if (apply_consume[e]) begin
                        state <= RESIDENT;
                    end else if (fill_finish[e]) begin
                        state <= FRESH;
                    end else if (acc_finish[e] & is_acc[e]) begin
                        state <= RESIDENT;
                    end else if (freeing) begin
                        state <= FREE;
                    end

                    if (losing | l_release_all_advance) begin
                        hold <= 1'b0;
                    end else if (apply_bind[e]) begin
                        hold <= l_hold[e];
                    end

                    if (acc_close[e]) begin
                        acc_open <= 1'b0;
                    end
                end
            end

            assign entry_tag[12*e+11:12*e] = tag;
            assign entry_state[3*e+2:3*e] = state;
            assign entry_hold[e] = hold;
            assign entry_acc_open[e] = acc_open;
            assign entry_tile[e] = tile;
            assign entry_bf16[e] = bf16;
        end
    endgenerate

    // STATUS
    always @(posedge clk) begin
        if (rst) begin
            occupied <= 6'd0;
            held <= 6'd0;
            error_set <= 7'd0;
            stage_done <= 1'b0;
            fill_taken <= 1'b0;
            writeback_done <= 1'b0;
        end else begin
            occupied <= count_ones(~is_free);
            held <= count_ones(entry_hold);
            error_set[0] <= l_advance & |l_missing;
            error_set[1] <= a0_valid & ~a0_open;
            error_set[2] <= l_bad_drop;
            error_set[3] <= l_writeback_missing;
            error_set[4] <= l_stage_drop | fill_drop_start;
            error_set[5] <= held > MAX_HELD;
            error_set[6] <= f0_valid & f0_done & f0_short;
            stage_done <= l_advance;
            fill_taken <= fill_go_start;
            writeback_done <= wb_done | l_writeback_missing;
        end
    end

endmodule
