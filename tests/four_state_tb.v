// Four-state reset testbench for dfs_detector
`timescale 1ns/1ps

module four_state_tb;

    reg          clk = 1'b0;
    reg          pclk = 1'b0;
    reg          rst_n = 1'b0;
    reg          presetn = 1'b0;

    wire [127:0] mask_bits;
    wire         mask_valid;
    wire         mask_stream;
    wire [63:0]  report_data;
    wire         report_valid;
    wire [1:0]   irq_vacate;
    wire [31:0]  prdata;
    wire         pready;
    wire         pslverr;
    wire [7:0]   scan_out;

    always #0.5 clk = ~clk;
    always #5 pclk = ~pclk;

    dfs_detector dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .rx0_i        (12'd0),
        .rx0_q        (12'd0),
        .rx0_valid    (1'b0),
        .rx1_i        (12'd0),
        .rx1_q        (12'd0),
        .rx1_valid    (1'b0),
        .mask_bits    (mask_bits),
        .mask_valid   (mask_valid),
        .mask_stream  (mask_stream),
        .report_data  (report_data),
        .report_valid (report_valid),
        .report_ready (1'b1),
        .irq_vacate   (irq_vacate),
        .pclk         (pclk),
        .presetn      (presetn),
        .psel         (1'b0),
        .penable      (1'b0),
        .pwrite       (1'b0),
        .paddr        (12'd0),
        .pwdata       (32'd0),
        .prdata       (prdata),
        .pready       (pready),
        .pslverr      (pslverr),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out)
    );

    // Control outputs
    wire [14:0] control = {mask_valid, mask_stream, report_valid, irq_vacate, pready, pslverr, scan_out};

    integer clk_edges = 0;
    integer pclk_edges = 0;
    integer control_errors = 0;
    reg     armed = 1'b0;

    always @(posedge clk) clk_edges = clk_edges + 1;
    always @(posedge pclk) pclk_edges = pclk_edges + 1;

    // Reset has acted
    // Armed on a rising clk edge, which never coincides with a pclk edge, to stay clear of the pclk update race.
    always @(posedge clk)
        if (!armed && clk_edges >= 4 && pclk_edges >= 3) begin
            armed = 1'b1;
            $display("ARMED at %t: %0d clk edges and %0d pclk edges into the reset", $realtime, clk_edges, pclk_edges);
        end

    task report_control;
        begin
            control_errors = control_errors + 1;
            if (control_errors <= 20)
                $display("UNKNOWN at %t: mask_valid=%b mask_stream=%b report_valid=%b irq_vacate=%b pready=%b pslverr=%b scan_out=%b",
                         $realtime, mask_valid, mask_stream, report_valid, irq_vacate, pready, pslverr, scan_out);
        end
    endtask

    // Control watch
    // Checked on every change and on both clocks, so an output that never leaves X is caught too.
    always @(control)
        if (armed && $isunknown(control))
            report_control;

    always @(negedge clk)
        if (armed && $isunknown(control))
            report_control;

    always @(negedge pclk)
        if (armed && $isunknown(control))
            report_control;

    // Unknown bits of a data bus
    function integer unknown_bits(input [127:0] value, input integer width);
        integer i;
        begin
            unknown_bits = 0;
            for (i = 0; i < width; i = i + 1)
                if (value[i] === 1'bx || value[i] === 1'bz)
                    unknown_bits = unknown_bits + 1;
        end
    endfunction

    task report_data_outputs(input [8*16-1:0] label);
        begin
            $display("DATA %0s at %t: mask_bits %0d of 128 unknown, report_data %0d of 64, prdata %0d of 32",
                     label, $realtime, unknown_bits(mask_bits, 128), unknown_bits({64'd0, report_data}, 64),
                     unknown_bits({96'd0, prdata}, 32));
        end
    endtask

    integer run_cycles;

    initial begin
        $timeformat(-9, 1, " ns", 1);
        if (!$value$plusargs("cycles=%d", run_cycles))
            run_cycles = 2000;

        // Both resets for four pclk edges
        #40;
        report_data_outputs("in reset");
        rst_n = 1'b1;
        presetn = 1'b1;
        $display("RELEASE at %t", $realtime);

        repeat (run_cycles) @(posedge clk);
        #0.25;
        report_data_outputs("at end");

        $display("CONTROL %0d unknown samples after the reset acted, %0d clk cycles after release", control_errors, run_cycles);
        if (control_errors == 0)
            $display("RESULT PASS");
        else
            $display("RESULT FAIL");
        $finish;
    end

endmodule
