// Writeback engine that reads one tile at a time, one row per granted cycle.
module osb_writeback #(
    parameter NUM_BANKS = 8,
    parameter ROT_W = $clog2(NUM_BANKS)
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             scan_en,

    input  wire             take,
    input  wire [4:0]       take_slot,
    input  wire [ROT_W-1:0] take_rot,
    input  wire             take_two_rows,        // BF16 tile
    input  wire [11:0]      take_tag,

    input  wire             grant,
    output reg              active,
    output wire             idle,
    output reg  [4:0]       slot,
    output reg  [ROT_W-1:0] rot,
    output reg  [1:0]       beat,
    output wire             last,
    output reg  [11:0]      tag,
    output wire             done
);

    reg  two_rows;
    wire load_clk;
    wire step_clk;

    assign last = beat == (two_rows ? 2'd1 : 2'd3);
    assign done = grant & last;
    assign idle = ~active;

    always @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
        end else if (take) begin
            active <= 1'b1;
        end else if (done) begin
            active <= 1'b0;
        end
    end

    osb_clock_gate u_load_gate (
        .clk     (clk),
        .en      (take),
        .test_en (scan_en),
        .gclk    (load_clk)
    );

    always @(posedge load_clk) begin
        slot <= take_slot;
        rot <= take_rot;
        two_rows <= take_two_rows;
        tag <= take_tag;
    end

    osb_clock_gate u_step_gate (
        .clk     (clk),
        .en      (take | grant),
        .test_en (scan_en),
        .gclk    (step_clk)
    );

    always @(posedge step_clk) begin
        if (take) begin
            beat <= 2'd0;
        end else begin
            beat <= beat + 2'd1;
        end
    end

endmodule
