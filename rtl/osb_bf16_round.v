// FP32 to BF16 conversion, rounding to nearest even.
module osb_bf16_round (
    input  wire [31:0] fp32,
    output wire [15:0] bf16
);

    wire is_nan = (&fp32[30:23]) & (|fp32[22:0]);

    // ROUND
    // Infinities have a clear guard bit and never round, and a carry out of the largest
    // finite magnitude lands exactly on infinity, so no separate overflow test is needed.
    wire        lsb = fp32[16];
    wire        guard = fp32[15];
    wire        sticky = |fp32[14:0];
    wire        round_up = guard & (lsb | sticky);
    wire [14:0] magnitude = fp32[30:16] + {14'd0, round_up};

    assign bf16 = is_nan ? 16'h7fc0 : {fp32[31], magnitude};

endmodule
