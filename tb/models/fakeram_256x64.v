// Behavioural model of the fakeram_256x64 single-port SRAM macro
module fakeram_256x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    reg [63:0] mem [0:255];

    // Core reset, which resets every wrapper
    // It is no pin of the macro and a netlist keeps no wrapper, so it is rebuilt from the block's
    // pins as the synchronizer makes it, set while rst_n is low and cleared on the second clk
    // edge after rst_n rises.
    reg [1:0] reset_stages;

    always @(posedge dfs_detector.clk or negedge dfs_detector.rst_n)
        if (!dfs_detector.rst_n)
            reset_stages <= 2'b11;
        else
            reset_stages <= {reset_stages[0], 1'b0};

    wire core_reset = dfs_detector.test_mode ? !dfs_detector.rst_n : reset_stages[1];

    always @(posedge clk)
        if (ce_in === 1'bx)
            $error("%m: ce_in unknown at clk edge, time %0t", $realtime);
        else if (ce_in) begin
            if (core_reset)
                $error("%m: access while core_reset is asserted, time %0t", $realtime);
            if (we_in === 1'bx || ^addr_in === 1'bx)
                $error("%m: we_in or addr_in unknown at clk edge, time %0t", $realtime);
            if (we_in)
                mem[addr_in] <= wd_in;
            else
                rd_out <= mem[addr_in];
        end

endmodule
