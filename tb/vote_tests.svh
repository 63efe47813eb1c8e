// Burst voter runs against record times, the BURST snapshot and repeated clears, included inside the top module

// Chirped records of case vote_timing in the order they close: a series of five, a pair that closes in one frame,
// then two single records
localparam int TIMING_RECORDS = 9;
localparam int TIMING_PAIR = 5;
localparam int TIMING_SINGLE = 7;

// Cycles of one clear sweep of a vote table
localparam int VOTE_SWEEP = 256;

// The case's own BURST, and one under which no record of the series starts a burst but two votes raise the interrupt
localparam bit [31:0] BURST_CASE = {8'd0, 8'd200, 16'd100};
localparam bit [31:0] BURST_WIDE = {8'd0, 8'd2, 16'hFFFF};

// The snapshot test's first BURST write of a play starts this many cycles before the plain play's report of its
// record, and each later one a pclk period earlier, at most in this many plays
localparam int SNAPSHOT_LEAD = 30;
localparam int SNAPSHOT_PLAYS = 30;

longint timing_reports [TIMING_RECORDS];

// Index in records_got of chirped record k of the current play, or -1
function automatic int chirped_at(input int k);
    int seen = 0;
    for (int n = 0; n < records_got.size(); n++)
        if (records_got[n][62]) begin
            if (seen == k)
                return n;
            seen++;
        end
    return -1;
endfunction

function automatic longint since_start(input longint unsigned at);
    return longint'(at) - longint'(play_start);
endfunction

task automatic wait_stimulus_cycle(input longint at);
    while (since_start(cycle) < at)
        @(posedge clk);
endtask

task automatic wait_chirped(input int k);
    longint unsigned limit = cycle + 20000;
    while (chirped_at(k) < 0 && cycle < limit)
        @(posedge clk);
    if (chirped_at(k) < 0)
        fail($sformatf("chirped record %0d of the case was not reported", k));
endtask

task automatic read_votes(output int votes);
    bit [31:0] status;
    apb_read(ADDR_STATUS, status);
    votes = int'(status[15:8]);
endtask

task automatic replay_timing(input int delay);
    prepare_case();
    repeat (delay) @(posedge clk);
    start_play();
endtask

// One time per record: the field follows the log write, and the votes follow the fields
task automatic test_record_time();
    int first;
    int second;
    int votes;
    int expected;
    int distance;
    longint held;
    bit [22:0] lag;

    replay_timing(0);

    // The pair's first record reaches the voter while the clear runs
    wait_stimulus_cycle(timing_reports[TIMING_PAIR] - 170);
    apb_write(ADDR_VOTE_CLEAR, 32'h1);
    wait_chirped(TIMING_PAIR + 1);
    first = chirped_at(TIMING_PAIR);
    second = chirped_at(TIMING_PAIR + 1);
    held = since_start(record_cycles[first]) - timing_reports[TIMING_PAIR];
    require(held > 64 && held <= VOTE_SWEEP + 16,
            $sformatf("the pair's first record was held %0d cycles, not by the clear", held));

    // At one cycle a microsecond each report comes a fixed number of cycles after its time field
    lag = 23'(record_cycles[0]) - records_got[0][22:0];
    for (int n = 1; n < records_got.size(); n++)
        if (23'(record_cycles[n]) - records_got[n][22:0] != lag)
            fail($sformatf("record %s came %0d cycles after its time field, record %s %0d cycles",
                           record_text(records_got[n]), 23'(record_cycles[n]) - records_got[n][22:0],
                           record_text(records_got[0]), lag));

    // Both records count in the cleared table
    repeat (300) @(posedge clk);
    read_votes(votes);
    distance = int'(records_got[second][22:0] - records_got[first][22:0]);
    expected = distance > int'(BURST_CASE[15:0]) ? 2 : 1;
    if (votes != expected)
        fail($sformatf("STATUS shows %0d votes of stream 0 after the clear, the pair's time fields %0d us apart give %0d",
                       votes, distance, expected));
    $display("record time: pair held %0d cycles by the clear, fields %0d us apart, %0d votes", held, distance, votes);
    stop_play();
endtask

// One BURST snapshot per record. Each record of the series meets a BURST write at another cycle, and the case's
// value is restored behind it. The interrupt must stay low whichever value decides. A write's cycle against its
// record depends on where the stimulus starts between pclk edges and ageing visits, so plays are started one cycle
// later each until the writes have crossed the deciding cycle in steps of one cycle.
int snapshot_voted [int];

function automatic int first_quiet_offset();
    int last_vote = -1000;
    int first_quiet = 1000;
    foreach (snapshot_voted[offset]) begin
        if (snapshot_voted[offset] != 0 && offset > last_vote)
            last_vote = offset;
        if (snapshot_voted[offset] == 0 && offset < first_quiet)
            first_quiet = offset;
    end
    return last_vote + 1 == first_quiet ? first_quiet : -1;
endfunction

// The three cycles behind the deciding one, where a split read gives the new vote_count to an old burst gap
function automatic bit snapshot_swept();
    int first_quiet = first_quiet_offset();
    if (first_quiet < 0)
        return 1'b0;
    for (int offset = first_quiet - 3; offset <= first_quiet; offset++)
        if (!snapshot_voted.exists(offset))
            return 1'b0;
    return 1'b1;
endfunction

task automatic test_burst_snapshot();
    int plays = 0;
    int tries = 0;
    snapshot_voted.delete();

    while (plays < SNAPSHOT_PLAYS && !snapshot_swept()) begin
        int votes;
        int previous;
        replay_timing(plays);
        plays++;
        wait_chirped(0);
        wait_stimulus_cycle(since_start(record_cycles[chirped_at(0)]) + 150);
        read_votes(previous);
        for (int j = 1; j < 5; j++) begin
            longint written;
            int offset;
            wait_stimulus_cycle(timing_reports[j] - SNAPSHOT_LEAD - 10 * (j - 1));
            apb_write(ADDR_BURST, BURST_WIDE);
            written = since_start(cycle);
            apb_write(ADDR_BURST, BURST_CASE);
            wait_chirped(j);
            offset = int'(since_start(record_cycles[chirped_at(j)]) - written);
            wait_stimulus_cycle(since_start(record_cycles[chirped_at(j)]) + 150);
            read_votes(votes);
            snapshot_voted[offset] = votes - previous;
            previous = votes;
            tries++;
            if (irq_vacate[0]) begin
                fail($sformatf("irq_vacate[0] rose with a BURST write completed %0d cycles before the record's report",
                               offset));
                break;
            end
        end
        stop_play();
    end

    require(snapshot_swept(), $sformatf("BURST writes in %0d plays did not cross the cycle that decides the burst in steps of one cycle",
                                        plays));
    $display("BURST snapshot: %0d tries in %0d plays, the new value decides from %0d cycles before the report",
             tries, plays, first_quiet_offset());
endtask

// A clear that follows a held record removes its vote, and clears back to back do not hold a record
task automatic test_clear_twice();
    longint held;
    int votes;

    replay_timing(0);

    // Two clears, the record reaching the voter during the first
    wait_stimulus_cycle(timing_reports[TIMING_SINGLE] - 140);
    apb_write(ADDR_VOTE_CLEAR, 32'h1);
    repeat (140) @(posedge clk);
    apb_write(ADDR_VOTE_CLEAR, 32'h1);
    wait_chirped(TIMING_SINGLE);
    held = since_start(record_cycles[chirped_at(TIMING_SINGLE)]) - timing_reports[TIMING_SINGLE];
    require(held > 64, $sformatf("the first single record was held only %0d cycles", held));
    if (held > VOTE_SWEEP + 16)
        fail($sformatf("a record held by one clear was held %0d cycles", held));
    repeat (300) @(posedge clk);
    read_votes(votes);
    if (votes != 0)
        fail($sformatf("STATUS shows %0d votes of stream 0 after a second clear that followed the record", votes));
    $display("two clears: record held %0d cycles, %0d votes", held, votes);

    // Clears back to back for 3,000 cycles around the second single record
    wait_stimulus_cycle(timing_reports[TIMING_SINGLE + 1] - 1500);
    while (since_start(cycle) < timing_reports[TIMING_SINGLE + 1] + 1500)
        apb_write(ADDR_VOTE_CLEAR, 32'h1);
    wait_chirped(TIMING_SINGLE + 1);
    held = since_start(record_cycles[chirped_at(TIMING_SINGLE + 1)]) - timing_reports[TIMING_SINGLE + 1];
    require(held > 0, "the second single record was not held by the clears");
    if (held > VOTE_SWEEP + 16)
        fail($sformatf("clears written back to back held a record %0d cycles", held));
    repeat (300) @(posedge clk);
    read_votes(votes);
    if (votes != 0)
        fail($sformatf("STATUS shows %0d votes of stream 0 after clears that went on past the record", votes));
    $display("clears back to back: record held %0d cycles, %0d votes", held, votes);
    stop_play();
endtask

// Played after the votes case: the plain case first, whose report cycles time the writes of the three tests
task automatic test_vote_timing();
    load_case("vote_timing");
    arm_watchdog(longint'(counts[5]) * 16 + 1_500_000);
    prepare_case();
    play_case();
    for (int k = 0; k < TIMING_RECORDS; k++) begin
        int n = chirped_at(k);
        require(n >= 0, $sformatf("the case has fewer than %0d chirped records", TIMING_RECORDS));
        timing_reports[k] = since_start(record_cycles[n]);
    end
    require(chirped_at(TIMING_RECORDS) < 0, $sformatf("the case has more than %0d chirped records", TIMING_RECORDS));
    require(timing_reports[TIMING_PAIR + 1] - timing_reports[TIMING_PAIR] < int'(BURST_CASE[15:0]),
            "the pair's records are not fitted back to back");

    test_record_time();
    test_burst_snapshot();
    test_clear_twice();
endtask
