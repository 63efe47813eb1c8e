// Microsecond time base for the pulse records and the burst votes
module timebase (
    input  wire        clk,
    input  wire        reset,
    input  wire [15:0] cycles_per_us,
    output reg  [30:0] now_us
);

    reg [15:0] prescaler;
    reg        prescaler_zero;

    // The prescaler counts down and reloads at zero, and its zero flag is
    // registered a cycle ahead, so that the 31-bit increment starts right at
    // a flop. A new cycles_per_us takes effect from the next microsecond.
    always @(posedge clk)
        if (reset) begin
            prescaler <= cycles_per_us;
            prescaler_zero <= (cycles_per_us == 16'd0);
            now_us <= 31'd0;
        end else if (prescaler_zero) begin
            prescaler <= cycles_per_us;
            prescaler_zero <= (cycles_per_us == 16'd0);
            now_us <= now_us + 31'd1;
        end else begin
            prescaler <= prescaler - 16'd1;
            prescaler_zero <= (prescaler == 16'd1);
        end

endmodule
