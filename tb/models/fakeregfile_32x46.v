// Behavioural model of the fakeregfile_32x46 register file macro
module fakeregfile_32x46 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire        ren_in,
    input  wire        wen_in,
    input  wire [4:0]  raddr_in,
    input  wire [4:0]  waddr_in,
    input  wire [45:0] wdata_in,
    input  wire [45:0] wmask_in,
    output reg  [45:0] rdata_out
);

    reg [45:0] mem [0:31];

    // Last access of each port, to catch a read and a write of one address
    // on the same edge whichever block the simulator runs first
    realtime   read_time;
    reg [4:0]  read_address;
    realtime   write_time;
    reg [4:0]  write_address;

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

    // Read port
    always @(posedge rclk)
        if (ren_in === 1'bx)
            $error("%m: ren_in unknown at rclk edge, time %0t", $realtime);
        else if (ren_in) begin
            if (core_reset)
                $error("%m: read while core_reset is asserted, time %0t", $realtime);
            if (^raddr_in === 1'bx)
                $error("%m: raddr_in unknown at rclk edge, time %0t", $realtime);
            read_time = $realtime;
            read_address = raddr_in;
            if (write_time == $realtime && write_address == raddr_in)
                $error("%m: read and write of address %0d on one edge, time %0t", raddr_in, $realtime);
            rdata_out <= mem[raddr_in];
        end

    // Write port
    always @(posedge wclk)
        if (wen_in === 1'bx)
            $error("%m: wen_in unknown at wclk edge, time %0t", $realtime);
        else if (wen_in) begin
            if (core_reset)
                $error("%m: write while core_reset is asserted, time %0t", $realtime);
            if (^waddr_in === 1'bx)
                $error("%m: waddr_in unknown at wclk edge, time %0t", $realtime);
            write_time = $realtime;
            write_address = waddr_in;
            if (read_time == $realtime && read_address == waddr_in)
                $error("%m: read and write of address %0d on one edge, time %0t", waddr_in, $realtime);
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end

endmodule
