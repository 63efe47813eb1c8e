// Behavioural model of the fakeram7_256x32 single-port SRAM macro
module fakeram7_256x32 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [31:0] wd_in,
    output reg  [31:0] rd_out
);

    reg [31:0] mem [0:255];

    always @(posedge clk)
        if (ce_in === 1'bx)
            $error("%m: ce_in unknown at clk edge, time %0t", $realtime);
        else if (ce_in) begin
            if (we_in === 1'bx || ^addr_in === 1'bx)
                $error("%m: we_in or addr_in unknown at clk edge, time %0t", $realtime);
            if (we_in)
                mem[addr_in] <= wd_in;
            else
                rd_out <= mem[addr_in];
        end

endmodule
