// Shifts a random pattern through every scan chain of the routed netlist at 100 MHz.
`timescale 1ns / 1ps

module scan_tb;

    localparam int CHAINS = 8;
    localparam int MAX_LENGTH = 4096;

    logic            core_clk = 1'b0;
    logic            ring_clk = 1'b0;
    logic            scan_en = 1'b1;
    logic [7:0]      scan_in = '0;
    wire  [7:0]      scan_out;

    int length [CHAINS];
    bit history [CHAINS][MAX_LENGTH * 2];
    logic seen [CHAINS][MAX_LENGTH * 2];
    int errors = 0;
    int checked = 0;
    int cycles;

    osb dut (
        .core_clk   (core_clk),
        .rst_n      (1'b1),
        .ring_clk   (ring_clk),
        .ring_rst_n (1'b1),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // CLOCKS
    // Both clocks run in phase in shift, with a 10 ns period.
    always #5 core_clk = ~core_clk;
    always #5 ring_clk = ~ring_clk;

    // SHIFT
    // Bit n goes in before rising edge n and leaves length edges later, inverted once for each
    // flop, because every scan flop passes its scan input to QN.
    initial begin
        int longest;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1 ||
                    length[chain] >= MAX_LENGTH) begin
                $fatal(1, "no usable +length%0d", chain);
            end
            longest = (length[chain] > longest) ? length[chain] : longest;
        end
        cycles = 2 * longest + 64;

        @(negedge core_clk);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                history[chain][cycle] = 1'($urandom);
                scan_in[chain] = history[chain][cycle];
            end
            #4;
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][cycle] = scan_out[chain];
                if (cycle >= length[chain]) begin
                    bit expected;
                    expected = history[chain][cycle - length[chain]] ^ 1'(length[chain] % 2);
                    checked++;
                    if (scan_out[chain] !== expected) begin
                        errors++;
                        if (errors <= 16) begin
                            $display("MISMATCH chain %0d cycle %0d scan_out %b expected %b", chain, cycle,
                                scan_out[chain], expected);
                        end
                    end
                end
            end
            @(negedge core_clk);
        end

        if (errors != 0 || checked == 0) begin
            // Where a chain went wrong, tell the delay and polarity at which its output follows
            // some chain's input, if any does.
            for (int chain = 0; chain < CHAINS; chain++) begin
                for (int source = 0; source < CHAINS; source++) begin
                    for (int delay = 1; delay < cycles - 32; delay++) begin
                        int same;
                        same = 0;
                        for (int cycle = delay; cycle < cycles; cycle++) begin
                            same += (seen[chain][cycle] === history[source][cycle - delay]);
                        end
                        if (same == cycles - delay || same == 0) begin
                            $display("scan_out[%0d] follows scan_in[%0d] %0d cycles later%s", chain, source,
                                delay, same == 0 ? ", inverted" : "");
                        end
                    end
                end
            end
            $display("FAIL scan shift: %0d of %0d bits wrong", errors, checked);
            $fatal(1);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d length %0d shifted", chain, length[chain]);
        end
        $display("PASS scan shift: %0d bits over %0d chains, %0d cycles at 100 MHz", checked, CHAINS, cycles);
        $finish;
    end

endmodule
