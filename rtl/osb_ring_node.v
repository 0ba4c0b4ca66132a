// Register ring node and its crossing into the core clock domain.
module osb_ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst,
    input  wire        ring_in_valid,
    input  wire [49:0] ring_in_data,
    input  wire [9:0]  ring_id,
    output wire        ring_out_valid,
    output reg  [49:0] ring_out_data,
    input  wire        core_clk,
    input  wire        core_side_rst,
    input  wire        core_rst,
    input  wire        scan_en,
    output wire        reg_valid,
    output wire        reg_write,
    output wire [3:0]  reg_addr,
    output wire [31:0] reg_wdata,
    input  wire [31:0] reg_rdata,
    input  wire        reg_bad
);

    localparam [1:0] KIND_RESPONSE = 2'd2;
    localparam [1:0] STATUS_BUSY = 2'd1;

    reg         busy;                    // request taken, response not yet sent
    reg         answered;                // access done, response waits for an empty slot
    reg         request;
    reg         out_valid;
    reg         request_write;
    reg  [3:0]  request_addr;
    reg  [31:0] request_wdata;
    reg         core_ack;
    reg  [1:0]  response_status;
    reg  [31:0] response_data;
    wire        acknowledge;
    wire        request_seen;
    wire        request_clk;
    wire        response_clk;

    // RING SIDE
    wire        in_request = ring_in_valid & ~ring_in_data[39] & (ring_in_data[49:40] == ring_id);
    wire        take = in_request & ~busy;
    wire        refuse = in_request & busy;
    wire        send = answered & ~ring_in_valid;

    // A new request waits until the acknowledge of the previous one has fallen.
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            busy <= 1'b0;
            answered <= 1'b0;
            request <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            busy <= take | (busy & ~send);
            answered <= (request & acknowledge) | (answered & ~send);
            request <= busy & ~answered & ~acknowledge;
            out_valid <= (ring_in_valid & ~take) | send;
        end
    end

    osb_clock_gate u_request_gate (
        .clk     (ring_clk),
        .en      (take),
        .test_en (scan_en),
        .gclk    (request_clk)
    );

    always @(posedge request_clk) begin
        request_write <= ring_in_data[38];
        request_addr <= ring_in_data[35:32];
        request_wdata <= ring_in_data[31:0];
    end

    // The response fields stay in the core domain and are stable while answered is set.
    always @(posedge ring_clk) begin
        if (send) begin
            ring_out_data <= {ring_id, KIND_RESPONSE, response_status, request_addr, response_data};
        end else if (refuse) begin
            ring_out_data <= {ring_id, KIND_RESPONSE, STATUS_BUSY, ring_in_data[35:32], 32'd0};
        end else begin
            ring_out_data <= ring_in_data;
        end
    end

    assign ring_out_valid = out_valid & ~ring_rst;

    osb_sync u_acknowledge_sync (
        .clk (ring_clk),
        .rst (ring_rst),
        .d   (core_ack),
        .q   (acknowledge)
    );

    // CORE SIDE
    // A ring reset shorter than a ring cycle releases this side before the ring side has cleared
    // its request, so the request must be seen low once after reset before it is served again.
    // The synchronizer reads low while it refills, so that look waits two cycles.
    reg  [1:0] settle;
    reg        armed;
    wire access = armed & request_seen & ~core_ack;

    osb_sync u_request_sync (
        .clk (core_clk),
        .rst (core_side_rst),
        .d   (request),
        .q   (request_seen)
    );

    always @(posedge core_clk) begin
        if (core_side_rst) begin
            settle <= 2'b00;
            armed <= 1'b0;
            core_ack <= 1'b0;
        end else begin
            settle <= {settle[0], 1'b1};
            armed <= armed | (settle[1] & ~request_seen);
            core_ack <= armed & request_seen;
        end
    end

    osb_clock_gate u_response_gate (
        .clk     (core_clk),
        .en      (access),
        .test_en (scan_en),
        .gclk    (response_clk)
    );

    // Status is CORE_RESET (2) in core reset, BAD_ADDRESS (3) for a missing register, else OK.
    always @(posedge response_clk) begin
        response_status <= {core_rst | reg_bad, reg_bad & ~core_rst};
        response_data <= reg_rdata & {32{~request_write & ~reg_bad & ~core_rst}};
    end

    assign reg_valid = access & ~core_rst;
    assign reg_write = request_write;
    assign reg_addr = request_addr;
    assign reg_wdata = request_wdata;

endmodule
