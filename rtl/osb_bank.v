// One staging bank with its read and write registers.
module osb_bank (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        rd_en,
    input  wire [6:0]  rd_addr,
    input  wire        rd_zero,
    output reg  [63:0] q_data,
    input  wire        ld_en,
    input  wire [6:0]  ld_addr,
    input  wire [63:0] ld_data,
    input  wire [7:0]  ld_mask
);

    // READ
    reg  read_pending;                   // macro output is valid this cycle
    reg  read_zero;
    wire q_clk;
    wire [63:0] rd_data;

    always @(posedge clk) begin
        read_pending <= rd_en;
        read_zero <= rd_zero;
    end

    // A zero beat loads Q without reading the macro, so it never meets a write to the same word.
    wire q_load = read_pending | read_zero;

    osb_clock_gate u_q_gate (
        .clk     (clk),
        .en      (q_load),
        .test_en (scan_en),
        .gclk    (q_clk)
    );

    always @(posedge q_clk) begin
        q_data <= rd_data & {64{~read_zero}};
    end

    // WRITE
    reg        write_valid;
    reg [6:0]  write_addr;
    reg [63:0] write_data;
    reg [7:0]  write_mask;
    wire       w_clk;

    always @(posedge clk) begin
        if (rst) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= ld_en;
        end
    end

    osb_clock_gate u_w_gate (
        .clk     (clk),
        .en      (ld_en),
        .test_en (scan_en),
        .gclk    (w_clk)
    );

    always @(posedge w_clk) begin
        write_addr <= ld_addr;
        write_data <= ld_data;
        write_mask <= ld_mask;
    end

    // MACRO
    wire [63:0] bit_mask;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_mask
            assign bit_mask[8*i+7:8*i] = {8{write_mask[i]}};
        end
    endgenerate

    osb_sram_1r1w u_sram (
        .clk     (clk),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .rd_data (rd_data),
        .wr_en   (write_valid),
        .wr_addr (write_addr),
        .wr_data (write_data),
        .wr_mask (bit_mask)
    );

endmodule
