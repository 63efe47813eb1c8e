// 256x32 single-port SRAM, two-cycle read
module sram_1p_256x32 (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        write_enable,
    input  wire [7:0]  address,
    input  wire [31:0] write_data,
    output reg  [31:0] read_data
);

    wire        macro_clock;
    wire [31:0] macro_read_data;
    reg         read_pending;

    // No macro access during reset, when the enable may still be unknown, nor during scan
    // shift, when the enable follows scan data: the macro is held idle while scan_en is 1
    wire macro_enable = enable & ~reset & ~scan_en;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable & ~scan_en),
        .reset       (reset & ~scan_en),
        .test_enable (1'b0),
        .gated_clk   (macro_clock)
    );

    fakeram7_256x32 u_macro (
        .clk     (macro_clock),
        .ce_in   (macro_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (macro_read_data)
    );

    // Output register, loaded after reads only
    always @(posedge clk)
        read_pending <= macro_enable & ~write_enable;

    always @(posedge clk)
        if (read_pending)
            read_data <= macro_read_data;

endmodule
