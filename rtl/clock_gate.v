// Integrated clock gate with the domain reset forced into the enable
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire reset,
    input  wire test_enable,
    output wire gated_clk
);

    // Reset opens the gate so that gated registers see their reset edges
    ICGx1_ASAP7_75t_L u_icg (
        .ENA  (enable | reset),
        .SE   (test_enable),
        .CLK  (clk),
        .GCLK (gated_clk)
    );

endmodule
