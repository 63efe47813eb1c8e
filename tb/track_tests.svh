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

// Vote counts in STATUS
// A STATUS copy is at most this many cycles old when its read completes. The bound is loose on purpose, so only
// votes well inside or well outside the window are judged.
localparam int VOTE_STATUS_AGE = 300;

// Cycles from a clear event to the voter acting on it, and from a vote to its record at the pins
localparam int VOTE_CLEAR_SPAN = 300;
localparam int VOTE_RECORD_LAG = 100;

// One ageing pass is 16 cycles for each of the 256 entries
localparam int VOTE_PASS = 16 * 256;

int vote_polls = 0;
int vote_polls_judged [2];
int vote_polls_counted [2];

// Bounds on the vote count of stream s that a STATUS read completed at cycle now may show
task automatic vote_bounds(input int s, input longint unsigned now, output bit known, output int low,
                           output int high);
    int cycles_per_us = int'(programmed(ADDR_TIMEBASE) & 32'hFFFF) + 1;
    longint window = longint'(programmed(ADDR_WINDOW) & 32'hFF_FFFF) * cycles_per_us;
    int gap = int'(programmed(ADDR_BURST) & 32'hFFFF);
    longint clears [$];
    bit open = 1'b0;
    int last = 0;
    int bursts = 0;
    int next_clear = 0;
    known = 1'b1;
    low = 0;
    high = 0;

    for (int n = 0; n < event_count; n++) begin
        bit [11:0] address = {event_line[n][43:34], 2'b00};
        if ((address == ADDR_IRQ || address == ADDR_VOTE_CLEAR) && event_line[n][s])
            clears.push_back(longint'(play_start) + longint'(event_line[n][95:64]));
    end

    // A poll close after a clear may see either table
    foreach (clears[k])
        if (longint'(now) >= clears[k] && longint'(now) <= clears[k] + VOTE_CLEAR_SPAN + VOTE_STATUS_AGE)
            known = 1'b0;

    for (int n = 0; n < records_got.size() && known; n++) begin
        longint at = longint'(record_cycles[n]);
        int stamp = int'(records_got[n][22:0]);
        if (records_got[n][63] != s || !records_got[n][62])
            continue;

        // Votes before a clear go with it, unless the record came too close to tell
        while (next_clear < clears.size() && clears[next_clear] + VOTE_CLEAR_SPAN < at) begin
            open = 1'b0;
            bursts = 0;
            low = 0;
            high = 0;
            next_clear++;
        end
        if (next_clear < clears.size() && at >= clears[next_clear] - VOTE_RECORD_LAG)
            known = 1'b0;

        // Burst start, judged only well away from the gap
        if (open && (stamp - last - gap <= 2 && stamp - last - gap >= -2))
            known = 1'b0;
        if (!open || stamp - last > gap) begin
            bursts++;
            if (at + VOTE_STATUS_AGE + VOTE_RECORD_LAG <= longint'(now)
                && at - VOTE_RECORD_LAG + window >= longint'(now) + 4 * cycles_per_us)
                low++;
            if (at <= longint'(now) + VOTE_RECORD_LAG
                && at + window + VOTE_PASS + VOTE_STATUS_AGE + 4 * cycles_per_us + 500 >= longint'(now))
                high++;
        end
        last = stamp;
        open = 1'b1;
    end

    // Clears since the last record
    while (next_clear < clears.size() && clears[next_clear] + VOTE_CLEAR_SPAN < longint'(now)) begin
        bursts = 0;
        low = 0;
        high = 0;
        next_clear++;
    end

    // A full table wraps
    if (bursts > 255)
        known = 1'b0;
    if (low > 255)
        low = 255;
    if (high > 255)
        high = 255;
endtask

task automatic vote_poller();
    wait (play_on);
    while (!stimulus_done) begin
        bit [31:0] status;
        longint unsigned read_cycle;
        apb_read(ADDR_STATUS, status);
        vote_polls++;

        // Judge once every vote that the copy may hold has its record at the pins
        read_cycle = cycle;
        repeat (VOTE_RECORD_LAG) @(posedge clk);
        for (int s = 0; s < 2; s++) begin
            bit known;
            int low;
            int high;
            int shown = int'(s ? status[23:16] : status[15:8]);
            vote_bounds(s, read_cycle, known, low, high);
            if (!known)
                continue;
            vote_polls_judged[s]++;
            if (low > 0)
                vote_polls_counted[s]++;
            if (shown < low || shown > high)
                fail($sformatf("STATUS shows %0d votes of stream %0d, the chirped records reported give %0d to %0d",
                               shown, s, low, high));
        end
        repeat (100 + $urandom % 200) @(posedge clk);
    end
    $display("STATUS vote polls: %0d, judged %0d and %0d, with a vote surely counted %0d and %0d", vote_polls,
             vote_polls_judged[0], vote_polls_judged[1], vote_polls_counted[0], vote_polls_counted[1]);
    for (int s = 0; s < 2; s++)
        require(vote_polls_counted[s] > 0, $sformatf("no STATUS poll falls where a vote of stream %0d must count", s));
endtask

// Hooked into the votes run: the poller stops with the stimulus, before the case is finished
task automatic start_vote_poller();
    require(!case_has_event(ADDR_TIMEBASE) && !case_has_event(ADDR_WINDOW) && !case_has_event(ADDR_BURST),
            "the case changes the time base, window or burst gap while it plays");
    vote_polls = 0;
    vote_polls_judged[0] = 0;
    vote_polls_judged[1] = 0;
    vote_polls_counted[0] = 0;
    vote_polls_counted[1] = 0;
    fork
        vote_poller();
    join_none
endtask
