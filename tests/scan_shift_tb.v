// Scan shift testbench for the placed dfs_detector netlist
`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS = 8;
    localparam DEPTH = 4096;

    reg          clk = 1'b0;
    reg          pclk = 1'b0;
    reg          scan_en = 1'b1;
    reg  [7:0]   scan_in = 8'd0;
    wire [7:0]   scan_out;

    // Both clocks at the shift period, in phase
    always #5 clk = ~clk;
    always #5 pclk = ~pclk;

    dfs_detector dut (
        .clk          (clk),
        .rst_n        (1'b1),
        .rx0_i        (12'd0),
        .rx0_q        (12'd0),
        .rx0_valid    (1'b0),
        .rx1_i        (12'd0),
        .rx1_q        (12'd0),
        .rx1_valid    (1'b0),
        .mask_bits    (),
        .mask_valid   (),
        .mask_stream  (),
        .report_data  (),
        .report_valid (),
        .report_ready (1'b1),
        .irq_vacate   (),
        .pclk         (pclk),
        .presetn      (1'b1),
        .psel         (1'b0),
        .penable      (1'b0),
        .pwrite       (1'b0),
        .paddr        (12'd0),
        .pwdata       (32'd0),
        .prdata       (),
        .pready       (),
        .pslverr      (),
        .test_mode    (1'b1),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    integer length [0:CHAINS-1];
    integer given;
    integer margin;
    integer cycles;
    integer longest;

    // driven[n] is shifted in by clock edge n, seen[n] is scan_out after edge n
    reg [CHAINS-1:0] driven [0:DEPTH-1];
    reg [CHAINS-1:0] seen [0:DEPTH-1];

    reg [31:0] lfsr [0:CHAINS-1];

    // SRAM macro pins, listed by the script from the netlist
    scan_shift_macros macros (
        .clk     (clk),
        .scan_en (scan_en)
    );

    integer macro_count;
    integer clock_toggles;
    integer enables_high;
    integer pins_unknown;

    integer k;
    integer n;
    integer d;
    integer mismatches;
    integer unknowns;
    integer ones;
    integer failed_chains;
    integer best_latency;
    integer best_count;
    integer best_inverted;
    integer true_count;
    integer inverted_count;
    reg     expected;

    initial begin
        $timeformat(-9, 1, " ns", 1);

        // Chain lengths
        longest = 0;
        for (k = 0; k < CHAINS; k = k + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", k), given)) begin
                $display("RESULT FAIL: no length given for chain %0d", k);
                $finish;
            end
            length[k] = given;
            if (length[k] > longest)
                longest = length[k];
            lfsr[k] = 32'h1234_5678 ^ (32'h9e37_79b9 * (k + 1));
        end
        if (!$value$plusargs("margin=%d", margin))
            margin = 64;
        cycles = longest + margin;
        if (cycles >= DEPTH) begin
            $display("RESULT FAIL: %0d shift cycles exceed the testbench depth of %0d", cycles, DEPTH);
            $finish;
        end

        // Shift
        // Inputs change and outputs are sampled on the falling edge, half a period away from the capturing edge.
        for (n = 1; n <= cycles; n = n + 1) begin
            for (k = 0; k < CHAINS; k = k + 1) begin
                lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
                driven[n][k] = lfsr[k][0];
            end
            scan_in = driven[n];
            @(posedge clk);
            @(negedge clk);
            seen[n] = scan_out;
        end

        // Compare
        // Stage i of a chain holds its input inverted i + 1 times, because every SDFH stage feeds QN to the next SI.
        failed_chains = 0;
        for (k = 0; k < CHAINS; k = k + 1) begin
            mismatches = 0;
            unknowns = 0;
            ones = 0;
            for (n = length[k]; n <= cycles; n = n + 1) begin
                expected = driven[n - length[k] + 1][k] ^ length[k][0];
                if (seen[n][k] === 1'bx || seen[n][k] === 1'bz)
                    unknowns = unknowns + 1;
                else if (seen[n][k] !== expected)
                    mismatches = mismatches + 1;
                if (seen[n][k] === 1'b1)
                    ones = ones + 1;
            end

            if (mismatches == 0 && unknowns == 0) begin
                $display("CHAIN %0d PASS: length %0d, %0d bits compared", k, length[k], cycles - length[k] + 1);
            end else begin
                failed_chains = failed_chains + 1;

                // Closest latency and polarity over the last margin cycles
                best_latency = 0;
                best_count = -1;
                best_inverted = 0;
                for (d = 1; d <= cycles - margin + 1; d = d + 1) begin
                    true_count = 0;
                    inverted_count = 0;
                    for (n = cycles - margin + 1; n <= cycles; n = n + 1) begin
                        if (seen[n][k] === driven[n - d + 1][k])
                            true_count = true_count + 1;
                        if (seen[n][k] === ~driven[n - d + 1][k])
                            inverted_count = inverted_count + 1;
                    end
                    if (true_count > best_count) begin
                        best_count = true_count;
                        best_latency = d;
                        best_inverted = 0;
                    end
                    if (inverted_count > best_count) begin
                        best_count = inverted_count;
                        best_latency = d;
                        best_inverted = 1;
                    end
                end

                if (unknowns == 0 && (ones == 0 || ones == cycles - length[k] + 1))
                    $display("CHAIN %0d FAIL: length %0d, %0d of %0d bits wrong, output stuck at %0d",
                             k, length[k], mismatches, cycles - length[k] + 1, ones != 0);
                else
                    $display("CHAIN %0d FAIL: length %0d, %0d of %0d bits wrong, %0d unknown, closest fit latency %0d %0s (%0d of the last %0d bits)",
                             k, length[k], mismatches, cycles - length[k] + 1, unknowns, best_latency,
                             best_inverted ? "inverted" : "true", best_count, margin);
            end
        end

        $display("SHIFT %0d cycles of 10 ns, margin %0d", cycles, margin);

        // Macros
        macros.report(macro_count, clock_toggles, enables_high, pins_unknown);
        $display("MACROS %0d macros, %0d clock toggles, %0d enable samples high, %0d pin samples unknown",
                 macro_count, clock_toggles, enables_high, pins_unknown);

        if (failed_chains == 0 && clock_toggles + enables_high + pins_unknown == 0)
            $display("RESULT PASS");
        else
            $display("RESULT FAIL: %0d of %0d chains do not flush, %0d macro events during shift",
                     failed_chains, CHAINS, clock_toggles + enables_high + pins_unknown);
        $finish;
    end

endmodule

// Shift activity on one SRAM macro clock or enable pin
module macro_pin_watch #(
    parameter NAME = "",
    parameter CLOCK = 0
) (
    input wire clk,
    input wire scan_en,
    input wire pin
);

    integer toggles = 0;
    integer high = 0;
    integer unknown = 0;
    realtime first = 0;

    // Clock pins hold still. Time zero is skipped, where every net leaves x.
    always @(pin)
        if (CLOCK && scan_en === 1'b1 && $realtime > 0) begin
            if (toggles + high + unknown == 0)
                first = $realtime;
            toggles = toggles + 1;
        end

    // Enable pins are low, and no pin is unknown, at both clk edges
    always @(clk)
        if (scan_en === 1'b1) begin
            if (pin === 1'bx || pin === 1'bz) begin
                if (toggles + high + unknown == 0)
                    first = $realtime;
                unknown = unknown + 1;
            end else if (!CLOCK && pin === 1'b1) begin
                if (toggles + high + unknown == 0)
                    first = $realtime;
                high = high + 1;
            end
        end

    task report(inout integer clock_toggles, inout integer enables_high, inout integer pins_unknown);
        begin
            if (toggles + high + unknown != 0)
                $display("MACRO %0s: %0d toggles, %0d samples high, %0d samples unknown, first at %t",
                         NAME, toggles, high, unknown, first);
            clock_toggles = clock_toggles + toggles;
            enables_high = enables_high + high;
            pins_unknown = pins_unknown + unknown;
        end
    endtask

endmodule
