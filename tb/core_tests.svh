// Core counter tests, included inside the top module after the standard runs

// Dropped-run counters read during the run
int dropped_polls = 0;
int dropped_saturated_polls = 0;

task automatic dropped_poller();
    bit [15:0] previous [2] = '{16'h0, 16'h0};
    while (!stimulus_done) begin
        for (int s = 0; s < 2; s++) begin
            bit [31:0] dropped;
            apb_read(s ? ADDR_DROPPED1 : ADDR_DROPPED0, dropped);
            if (dropped[15:0] < previous[s])
                fail($sformatf("DROPPED%0d fell from %0d to %0d during the run", s, previous[s], dropped[15:0]));
            if (s == 0 && dropped[15:0] == 16'hFFFF)
                dropped_saturated_polls++;
            previous[s] = dropped[15:0];
        end
        dropped_polls++;
        repeat (100) @(posedge pclk);
    end
endtask

// More dropped runs than DROPPED0 can count
task automatic test_saturation();
    load_case("saturation");
    arm_watchdog(longint'(counts[5]) * 3 + 1_500_000);
    require(counts[10] == 32'hFFFF, "stream 0 drops fewer than 65,535 runs");

    prepare_case();
    fork
        dropped_poller();
    join_none
    play_case();

    require(dropped_polls >= 100, $sformatf("only %0d DROPPED polls during the run", dropped_polls));
    require(dropped_saturated_polls >= 2, "DROPPED0 was not read at its saturated value during the run");
    $display("DROPPED polls during the run: %0d, %0d of them with DROPPED0 saturated",
             dropped_polls, dropped_saturated_polls);
endtask
