// Lane crossbar from the bank read registers to the array port register.
module osb_crossbar #(
    parameter NUM_BANKS = 8
) (
    input  wire                              clk,
    input  wire                              scan_en,
    input  wire [NUM_BANKS*64-1:0]           q_data,
    input  wire [32*$clog2(4*NUM_BANKS)-1:0] sel,
    input  wire                              x_en,
    output reg  [511:0]                      x_data
);

    localparam SW = $clog2(4 * NUM_BANKS);
    localparam SOURCES = 4 * NUM_BANKS;

    // SOURCE LANES
    // Select codes past the last source read zero, so the table is padded to a power of two.
    wire [15:0] source [0:(1<<SW)-1];

    genvar s;
    genvar l;
    generate
        for (s = 0; s < (1 << SW); s = s + 1) begin : g_source
            if (s < SOURCES) begin : g_lane
                assign source[s] = q_data[16*s+15:16*s];
            end else begin : g_zero
                assign source[s] = 16'd0;
            end
        end
    endgenerate

    // OUTPUT LANES
    wire [511:0] x_next;

    generate
        for (l = 0; l < 32; l = l + 1) begin : g_out
            assign x_next[16*l+15:16*l] = source[sel[SW*l+SW-1:SW*l]];
        end
    endgenerate

    // X REGISTER
    wire x_clk;

    osb_clock_gate u_x_gate (
        .clk     (clk),
        .en      (x_en),
        .test_en (scan_en),
        .gclk    (x_clk)
    );

    always @(posedge x_clk) begin
        x_data <= x_next;
    end

endmodule
