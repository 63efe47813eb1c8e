// Track merger and burst vote runs, included inside the top module

// A band that splits into its edge runs stays one track
task automatic test_split();
    bit wide = 1'b0;
    load_case("split");
    arm_watchdog(longint'(counts[5]) * 3 + 1_500_000);
    for (int n = 0; n < record_count; n++)
        if (record_line[n][63] == 1'b0 && record_line[n][29:23] >= record_line[n][36:30] + 6)
            wide = 1'b1;
    require(wide, "no stream 0 record spans seven bins or more");
    require(counts[10] == 0, "the case drops runs of stream 0");
    prepare_case();
    play_case();
endtask
