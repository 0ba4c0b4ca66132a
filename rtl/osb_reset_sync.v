// Reset synchronizer with asynchronous assertion and synchronous release.
module osb_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_en,
    output wire rst_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b1;
            stage2 <= 1'b1;
        end else begin
            stage1 <= 1'b0;
            stage2 <= stage1;
        end
    end

    // Shift must never clear a chain, so the reset is held off while scan_en is high.
    assign rst_out = stage2 & ~scan_en;

endmodule
