// Control and status registers of the core domain.
module osb_regs (
    input  wire        clk,
    input  wire        rst,
    input  wire        reg_valid,
    input  wire        reg_write,
    input  wire [3:0]  reg_addr,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [31:0] reg_wdata,        // registers use bits 6:0 only
    // verilator lint_on UNUSEDSIGNAL
    output reg  [31:0] reg_rdata,
    output reg         reg_bad,
    input  wire [6:0]  error_set,
    input  wire        stage_done,
    input  wire        fill_taken,
    input  wire        writeback_done,
    input  wire [5:0]  occupied,
    input  wire [5:0]  held,
    output reg         pause
);

    localparam STATUS = 4'd0;
    localparam CONTROL = 4'd1;
    localparam STAGES = 4'd2;
    localparam FILLS = 4'd3;
    localparam WRITEBACKS = 4'd4;
    localparam OCCUPANCY = 4'd5;

    // WRITES
    wire write_status = reg_valid & reg_write & (reg_addr == STATUS);
    wire write_control = reg_valid & reg_write & (reg_addr == CONTROL);

    reg [6:0]  status;
    reg [31:0] stages;
    reg [31:0] fills;
    reg [31:0] writebacks;

    // Only bits that were set before the write are cleared, so an error in the same cycle stays.
    always @(posedge clk) begin
        if (rst) begin
            status <= 7'd0;
        end else if (write_status) begin
            status <= (status & ~reg_wdata[6:0]) | error_set;
        end else begin
            status <= status | error_set;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            pause <= 1'b0;
        end else if (write_control) begin
            pause <= reg_wdata[0];
        end
    end

    // COUNTERS
    always @(posedge clk) begin
        if (rst) begin
            stages <= 32'd0;
        end else if (stage_done) begin
            stages <= stages + 32'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            fills <= 32'd0;
        end else if (fill_taken) begin
            fills <= fills + 32'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            writebacks <= 32'd0;
        end else if (writeback_done) begin
            writebacks <= writebacks + 32'd1;
        end
    end

    // READ
    always @* begin
        reg_bad = 1'b0;
        case (reg_addr)
            STATUS:     reg_rdata = {25'd0, status};
            CONTROL:    reg_rdata = {31'd0, pause};
            STAGES:     reg_rdata = stages;
            FILLS:      reg_rdata = fills;
            WRITEBACKS: reg_rdata = writebacks;
            OCCUPANCY:  reg_rdata = {18'd0, held, 2'd0, occupied};
            default: begin
                reg_rdata = 32'd0;
                reg_bad = 1'b1;
            end
        endcase
    end

endmodule
