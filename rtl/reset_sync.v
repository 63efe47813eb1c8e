// Reset synchronizer, asynchronous assert and release after two clock edges
module reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset_out
);

    reg stage1;
    reg stage2;

    // The only asynchronously cleared flops of the design
    always @(posedge clk or negedge reset_n_in)
        if (!reset_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end

    // Test mode bypass, so scan capture drives the reset from the pin
    assign reset_out = test_mode ? !reset_n_in : !stage2;

endmodule
