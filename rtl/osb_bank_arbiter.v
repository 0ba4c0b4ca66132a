// Grants of the bank read ports and of the bank write registers.
module osb_bank_arbiter #(
    parameter NUM_BANKS = 8
) (
    input  wire                    clk,
    input  wire                    rst,

    input  wire                    op_req,
    input  wire                    wb_req,
    input  wire [2:0]              wbq_free,
    input  wire                    wbq_push,
    input  wire                    wbq_pop,
    output wire                    op_grant,
    output wire                    wb_grant,

    input  wire [NUM_BANKS-1:0]    acc_ld_en,
    input  wire [NUM_BANKS*7-1:0]  acc_ld_addr,
    input  wire [NUM_BANKS*64-1:0] acc_ld_data,
    input  wire [NUM_BANKS-1:0]    fill_ld_en,
    input  wire [NUM_BANKS*7-1:0]  fill_ld_addr,
    input  wire [NUM_BANKS*64-1:0] fill_ld_data,
    input  wire [NUM_BANKS*8-1:0]  fill_ld_mask,
    output wire [NUM_BANKS-1:0]    bank_grant,
    output wire [NUM_BANKS-1:0]    ld_en,
    output wire [NUM_BANKS*7-1:0]  ld_addr,
    output wire [NUM_BANKS*64-1:0] ld_data,
    output wire [NUM_BANKS*8-1:0]  ld_mask
);

    genvar b;

    // READ PORTS
    // A writeback beat reaches the queue three edges after its grant, so the beats granted in the
    // last three cycles are not yet counted in wbq_free and must fit beside the new one. Room and
    // age are kept as flags for the next cycle, so that the grant, which selects the bank
    // addresses, comes from registers.
    reg  [1:0] wb_in_flight;             // grants of the last two cycles
    reg  [4:0] wb_wait;
    reg        wb_room;
    reg        wb_urgent;
    wire       wb_ready_beat = wb_req & wb_room;
    wire [2:0] flight_next = {wb_in_flight, wb_grant};
    wire [2:0] flight_count = {2'd0, flight_next[0]} + {2'd0, flight_next[1]} + {2'd0, flight_next[2]};
    wire [2:0] free_next = wbq_free - {2'd0, wbq_push} + {2'd0, wbq_pop};
    wire [4:0] wait_next = wb_grant ? 5'd0 : wb_ready_beat ? wb_wait + 5'd1 : wb_wait;

    assign wb_grant = wb_ready_beat & (wb_urgent | ~op_req);
    assign op_grant = ~(wb_ready_beat & wb_urgent);

    always @(posedge clk) begin
        if (rst) begin
            wb_in_flight <= 2'd0;
            wb_wait <= 5'd0;
            wb_room <= 1'b1;
            wb_urgent <= 1'b0;
        end else begin
            wb_in_flight <= flight_next[1:0];
            wb_wait <= wait_next;
            wb_room <= flight_count < free_next;
            wb_urgent <= wait_next == 5'd16;
        end
    end

    // WRITE REGISTERS
    // Accumulator beats cannot wait, so they take the bank and the fill word stays in F0.
    generate
        for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_write
            wire acc_take = acc_ld_en[b];
            wire fill_take = fill_ld_en[b] & ~acc_ld_en[b];

            assign bank_grant[b] = fill_take;
            assign ld_en[b] = acc_take | fill_take;
            assign ld_addr[7*b+6:7*b] = acc_take ? acc_ld_addr[7*b+6:7*b] : fill_ld_addr[7*b+6:7*b];
            assign ld_data[64*b+63:64*b] = acc_take ? acc_ld_data[64*b+63:64*b] : fill_ld_data[64*b+63:64*b];
            assign ld_mask[8*b+7:8*b] = acc_take ? 8'hff : fill_ld_mask[8*b+7:8*b];
        end
    endgenerate

endmodule
