// Behavioural model of the ASAP7 integrated clock gate for RTL simulation
module ICGx1_ASAP7_75t_L (
    input  wire ENA,
    input  wire SE,
    input  wire CLK,
    output wire GCLK
);

    reg enable_latch;

    // Latch transparent while CLK is low
    always_latch
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;

endmodule
