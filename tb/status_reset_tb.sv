// ============================================================================
// status_reset_tb.sv  Status handshake across symbol-domain reset pulses
// ============================================================================

`timescale 1ns / 1ps

module status_reset_tb;

    localparam logic [7:0] ADDRESS_CONTROL    = 8'h04;
    localparam logic [7:0] ADDRESS_THRESHOLD  = 8'h08;
    localparam logic [7:0] ADDRESS_STATUS     = 8'h1C;
    localparam logic [7:0] ADDRESS_SUPPRESSED = 8'h20;

    // Both APB periods drift against the symbol clock, so the trials meet
    // the symbol edges at ever new phases
    localparam real SYM_PERIOD      = 10.0;
    localparam real FAST_APB_PERIOD = 20.013;
    localparam real SLOW_APB_PERIOD = 100.07;

    // Sweeps
    // The pulse falls offset after a reload of status_hold. A transfer is
    // copied two to three APB cycles after its reload, so the offsets run
    // to three APB cycles, and an offset that finds the transfer already
    // copied waits for a later reload, at another phase of the APB clock.
    localparam real SHORT_WIDTH_FIRST = 1.0;
    localparam real SHORT_WIDTH_LAST  = 5.0;
    localparam real SHORT_WIDTH_STEP  = 1.0;
    localparam real SHORT_OFFSET_STEP = 0.5;
    localparam real LONG_WIDTH        = 10.0 * SYM_PERIOD;
    localparam real LONG_OFFSET_STEP  = 1.0;
    localparam real OFFSET_FIRST      = 0.5;
    localparam int  OFFSET_CYCLES     = 3;
    localparam int  FLIGHT_ATTEMPTS   = 20;

    // Without a reset a copy edge comes more than two APB cycles after its
    // reload, because the toggle passes a two-flop synchronizer first
    localparam int  COPY_SPACING_CYCLES = 2;
    localparam real TOLERANCE           = 0.0005;

    localparam int  POLL_LIMIT  = 200;
    localparam int  PRINT_LIMIT = 5;
    localparam int  HISTORY     = 256;
    localparam int  RELOADS     = 16;

    // Status word as status_hold holds it: suppressed, dropped, sent,
    // acquisition, state and busy
    typedef logic [43:0] word_t;

    real apb_period = FAST_APB_PERIOD;

    logic        sym_clk      = 1'b0;
    logic        sym_rst_n    = 1'b0;
    logic        sample_valid = 1'b1;
    logic [7:0]  sample_i     = 8'd0;
    logic [7:0]  sample_q     = 8'd0;
    logic        detect_strobe;
    logic        result_valid;
    logic [63:0] result_data;
    logic        apb_pclk     = 1'b0;
    logic        apb_presetn  = 1'b0;
    logic        apb_psel     = 1'b0;
    logic        apb_penable  = 1'b0;
    logic        apb_pwrite   = 1'b0;
    logic [7:0]  apb_paddr    = 8'd0;
    logic [31:0] apb_pwdata   = 32'd0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic [7:0]  scan_out;

    fidenza_acq dut (
        .sym_clk       (sym_clk),
        .sym_rst_n     (sym_rst_n),
        .sample_valid  (sample_valid),
        .sample_i      (sample_i),
        .sample_q      (sample_q),
        .detect_strobe (detect_strobe),
        .result_valid  (result_valid),
        .result_ready  (1'b1),
        .result_data   (result_data),
        .apb_pclk      (apb_pclk),
        .apb_presetn   (apb_presetn),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // Delays round to the picosecond, so the high phase is rounded down and
    // the low phase takes the rest, to keep a period such as 20.013 ns exact
    function automatic real high_phase(real period);
        return $floor(period * 500.0) / 1000.0;
    endfunction

    initial begin
        forever begin
            #(SYM_PERIOD - high_phase(SYM_PERIOD));
            sym_clk = 1'b1;
            #(high_phase(SYM_PERIOD));
            sym_clk = 1'b0;
        end
    end

    // The period is read every cycle, and changed only while both domains
    // are in reset
    initial begin
        forever begin
            #(apb_period - high_phase(apb_period));
            apb_pclk = 1'b1;
            #(high_phase(apb_period));
            apb_pclk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Samples
    // ------------------------------------------------------------------------

    // Every hypothesis crosses a zero threshold, so once the delay line is
    // filled the suppressed count moves every fifth cycle and hardly any two
    // status words are alike
    int unsigned noise = 32'h2545_F491;

    always @(negedge sym_clk) begin
        noise = noise ^ (noise << 13);
        noise = noise ^ (noise >> 17);
        noise = noise ^ (noise << 5);
        sample_i = noise[7:0];
        sample_q = noise[15:8];
    end

    // ------------------------------------------------------------------------
    // Misses
    // ------------------------------------------------------------------------

    int spacing_misses = 0;
    int word_misses    = 0;
    int read_misses    = 0;
    int other_misses   = 0;
    int trial_misses   = 0;

    // A broken handshake misses at nearly every copy until both domains are
    // reset, so only the first misses of a trial are printed
    function automatic void miss(ref int count, input string text);
        count++;
        trial_misses++;
        if (trial_misses <= PRINT_LIMIT) $error("%s", text);
    endfunction

    // ------------------------------------------------------------------------
    // Symbol side: status words and reloads of status_hold
    // ------------------------------------------------------------------------

    // Values are sampled before each edge, as the registers take them
    real   word_times   [HISTORY];
    word_t word_values  [HISTORY];
    int    word_count   = 0;
    real   reload_times [RELOADS];
    word_t reload_words [RELOADS];
    int    reload_count = 0;

    always @(posedge sym_clk) begin
        word_t word;
        word = {$sampled(dut.u_apb_registers.suppressed_count),
                $sampled(dut.u_apb_registers.records_dropped),
                $sampled(dut.u_apb_registers.records_sent),
                $sampled(dut.u_apb_registers.acquisition_number),
                $sampled(dut.u_apb_registers.engine_state),
                ~$sampled(dut.u_apb_registers.engine_idle)};
        word_times[word_count % HISTORY] = $realtime;
        word_values[word_count % HISTORY] = word;
        word_count++;
        if ($sampled(dut.u_apb_registers.status_send) === 1'b1) begin
            reload_times[reload_count % RELOADS] = $realtime;
            reload_words[reload_count % RELOADS] = word;
            reload_count++;
        end
    end

    // Time from the last symbol edge at which a word was current
    function automatic real word_age(word_t word, real time_ns);
        int first;
        first = (word_count > HISTORY) ? word_count - HISTORY : 0;
        for (int k = word_count - 1; k >= first; k--) begin
            if (word_times[k % HISTORY] <= time_ns + TOLERANCE && word_values[k % HISTORY] === word) begin
                return time_ns - word_times[k % HISTORY];
            end
        end
        return -1.0;
    endfunction

    // ------------------------------------------------------------------------
    // APB side: copy edges
    // ------------------------------------------------------------------------

    // A copy is checked at the next APB edge, when every reload up to the
    // copy edge has been recorded and status_copy shows what it took
    int    trial_part      = 0;
    real   pulse_start     = -1.0e9;
    real   recovery_end    = -1.0e9;
    bit    copy_pending    = 1'b0;
    int    copy_edges      = 0;
    real   copy_time       = 0.0;
    real   copy_period     = 0.0;
    int    copy_part       = 0;
    word_t copy_word       = '0;
    word_t edge_word       = '0;
    real   edge_time       = 0.0;
    int    copies[2]       = '{0, 0};
    int    reset_copies[2] = '{0, 0};
    real   least_any[2]    = '{1.0e9, 1.0e9};
    real   least_reset[2]  = '{1.0e9, 1.0e9};

    task automatic check_copy(real time_ns, real period, int part, word_t copied, bit running);
        int    found;
        int    first;
        real   spacing;
        word_t expected;

        found = -1;
        first = (reload_count > RELOADS) ? reload_count - RELOADS : 0;
        for (int k = reload_count - 1; k >= first && found < 0; k--) begin
            if (reload_times[k % RELOADS] <= time_ns + TOLERANCE) found = k;
        end
        copies[part]++;
        if (found < 0) begin
            miss(other_misses, $sformatf("copy at %0.3f ns with no reload of status_hold before it", time_ns));
            return;
        end

        spacing = time_ns - reload_times[found % RELOADS];
        expected = reload_words[found % RELOADS];
        if (spacing < least_any[part]) least_any[part] = spacing;
        if (time_ns >= pulse_start && time_ns <= recovery_end) begin
            reset_copies[part]++;
            if (spacing < least_reset[part]) least_reset[part] = spacing;
        end
        if (time_ns >= pulse_start && spacing < least_trial) least_trial = spacing;
        if (spacing < COPY_SPACING_CYCLES * period - TOLERANCE) begin
            miss(spacing_misses, $sformatf("copy at %0.3f ns: status_hold reloaded at %0.3f ns, %0.3f ns (%0.3f APB cycles) before",
                                           time_ns, reload_times[found % RELOADS], spacing, spacing / period));
        end

        copy_word = expected;
        if (running && copied !== expected) begin
            miss(word_misses, $sformatf("copy at %0.3f ns took %011h, the reload at %0.3f ns put %011h",
                                        time_ns, copied, reload_times[found % RELOADS], expected));
        end
    endtask

    always @(posedge apb_pclk) begin
        bit    running;
        word_t copied;
        running = $sampled(dut.u_apb_registers.apb_reset_n) === 1'b1;
        copied = $sampled(dut.u_apb_registers.status_copy);
        if (copy_pending) begin
            check_copy(copy_time, copy_period, copy_part, copied, running);
            copy_pending = 1'b0;
        end
        if (!running) copy_word = '0;
        edge_word = copy_word;
        edge_time = $realtime;
        if (running && $sampled(dut.u_apb_registers.status_request_sync) !== $sampled(dut.u_apb_registers.status_acknowledge)) begin
            copy_pending = 1'b1;
            copy_time = $realtime;
            copy_period = apb_period;
            copy_part = trial_part;
            copy_edges++;
        end
    end

    // ------------------------------------------------------------------------
    // APB transfers
    // ------------------------------------------------------------------------

    // Signals change at falling edges, so the setup cycle of a transfer
    // starts one falling edge before its access cycle
    task automatic apb_setup(bit write, logic [7:0] address, logic [31:0] data);
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = address;
        apb_pwdata  = data;
        @(negedge apb_pclk);
        apb_penable = 1'b1;
    endtask

    task automatic apb_idle();
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
    endtask

    task automatic apb_write(logic [7:0] address, logic [31:0] data);
        @(negedge apb_pclk);
        apb_setup(1'b1, address, data);
        if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
            miss(read_misses, $sformatf("write of 0x%02h at %0.3f ns: pready %b, pslverr %b", address, $realtime, apb_pready, apb_pslverr));
        end
        @(negedge apb_pclk);
        apb_idle();
    endtask

    // Bits 3 to 31 of STATUS and SUPPRESSED must show the word of the last
    // copy before the edge that registers the read data. With check_age set
    // that word must also be at most 6 T_APB + 3 T_SYM old, the bound in
    // simulation (fidenza_acq Interface, section 4.3).
    task automatic apb_read(logic [7:0] address, bit check_age, output logic [31:0] data);
        word_t word;
        real   age;
        logic [31:0] expected;

        @(negedge apb_pclk);
        apb_setup(1'b0, address, 32'd0);
        data = apb_prdata;
        word = edge_word;
        if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
            miss(read_misses, $sformatf("read of 0x%02h at %0.3f ns: pready %b, pslverr %b", address, $realtime, apb_pready, apb_pslverr));
        end
        if (address == ADDRESS_STATUS) begin
            expected = {word[27:4], 1'b0, word[3:0], 3'b000};
            if (data[31:3] !== expected[31:3]) begin
                miss(read_misses, $sformatf("STATUS at %0.3f ns reads 0x%08h, copied word gives 0x%08h in bits 3 to 31",
                                            edge_time, data, expected));
            end
        end else begin
            expected = {16'd0, word[43:28]};
            if (data !== expected) begin
                miss(read_misses, $sformatf("SUPPRESSED at %0.3f ns reads 0x%08h, copied word gives 0x%08h",
                                            edge_time, data, expected));
            end
        end
        if (check_age) begin
            age = word_age(word, edge_time);
            if (age < 0.0 || age > 6.0 * apb_period + 3.0 * SYM_PERIOD + TOLERANCE) begin
                miss(read_misses, $sformatf("read of 0x%02h at %0.3f ns: word %011h is %0.3f ns old, bound %0.3f ns",
                                            address, edge_time, word, age, 6.0 * apb_period + 3.0 * SYM_PERIOD));
            end
        end
        @(negedge apb_pclk);
        apb_idle();
    endtask

    // Reads STATUS until its bits 2 to 0 match
    task automatic poll_status(logic [2:0] bits, string step);
        logic [31:0] value;
        int          reads;
        reads = 0;
        do begin
            apb_read(ADDRESS_STATUS, 1'b1, value);
            reads++;
        end while (value[2:0] !== bits && reads < POLL_LIMIT);
        if (value[2:0] !== bits) begin
            miss(other_misses, $sformatf("%s: STATUS[2:0] not %03b in %0d reads, last 0x%08h at %0.3f ns",
                                         step, bits, POLL_LIMIT, value, $realtime));
        end
    endtask

    // Reads SUPPRESSED until it counts, which shows words of the running
    // engine crossing
    task automatic poll_suppressed(string step);
        logic [31:0] value;
        int          reads;
        reads = 0;
        do begin
            apb_read(ADDRESS_SUPPRESSED, 1'b1, value);
            reads++;
        end while (value === 32'd0 && reads < POLL_LIMIT);
        if (value === 32'd0 || $isunknown(value)) begin
            miss(other_misses, $sformatf("%s: SUPPRESSED still 0 after %0d reads at %0.3f ns", step, POLL_LIMIT, $realtime));
        end
    endtask

    task automatic wait_apb_cycles(int count);
        repeat (count) @(negedge apb_pclk);
    endtask

    // ------------------------------------------------------------------------
    // Engine start
    // ------------------------------------------------------------------------

    task automatic start_engine(string step);
        logic [31:0] value;
        apb_write(ADDRESS_CONTROL, 32'd1);
        poll_status(3'b111, step);

        // Bits 3 to 31 follow STATUS[2] within the age bound
        #(8.0 * apb_period + 4.0 * SYM_PERIOD);
        apb_read(ADDRESS_STATUS, 1'b1, value);
        if (value[3] !== 1'b1) begin
            miss(read_misses, $sformatf("%s: STATUS 0x%08h at %0.3f ns with the engine started, busy expected",
                                        step, value, $realtime));
        end
        poll_suppressed(step);
    endtask

    // Both domains reset together, then the engine runs with a zero
    // threshold. The period changes only while both are in reset.
    task automatic restart(real period);
        sym_rst_n = 1'b0;
        apb_presetn = 1'b0;
        #(8.0 * apb_period);
        apb_period = period;
        #(8.0 * apb_period);
        sym_rst_n = 1'b1;
        apb_presetn = 1'b1;
        wait_apb_cycles(24);
        apb_write(ADDRESS_THRESHOLD, 32'd0);
        start_engine($sformatf("start at APB %0.3f ns", period));
    endtask

    // ------------------------------------------------------------------------
    // One trial
    // ------------------------------------------------------------------------

    int  trials[2]        = '{0, 0};
    int  missed_trials[2] = '{0, 0};
    int  skipped[2]       = '{0, 0};
    real least_trial      = 1.0e9;

    // Each trial starts from a reset of both domains, released long before
    // the pulse, so that a handshake broken by one trial cannot carry over
    task automatic trial(real period, real offset, real width);
        logic [31:0] value;
        string       step;
        int          attempts;
        int          edges;
        bit          in_flight;

        restart(period);
        trial_misses = 0;

        // In flight: the toggle differs from the APB side's acknowledge, and
        // no copy edge has come since the reload
        attempts = 0;
        do begin
            do @(posedge sym_clk); while ($sampled(dut.u_apb_registers.status_send) !== 1'b1);
            edges = copy_edges;
            #(offset);
            in_flight = copy_edges == edges
                        && $sampled(dut.u_apb_registers.status_toggle) !== $sampled(dut.u_apb_registers.status_acknowledge);
            attempts++;
        end while (!in_flight && attempts < FLIGHT_ATTEMPTS);
        // Below two APB cycles every transfer is still in flight
        if (!in_flight && offset < COPY_SPACING_CYCLES * period - TOLERANCE) begin
            miss(other_misses, $sformatf("offset %0.1f ns: no transfer in flight after %0d reloads", offset, FLIGHT_ATTEMPTS));
        end
        if (!in_flight) begin
            skipped[trial_part]++;
            $display("note: offset %0.1f ns, pulse of %0.1f ns: no transfer in flight after %0d reloads, skipped",
                     offset, width, FLIGHT_ATTEMPTS);
            return;
        end
        step = $sformatf("pulse of %0.1f ns at %0.3f ns, %0.1f ns after a reload", width, $realtime, offset);
        pulse_start = $realtime;
        recovery_end = 1.0e9;
        least_trial = 1.0e9;
        sym_rst_n = 1'b0;
        #(width);
        sym_rst_n = 1'b1;
        recovery_end = $realtime + 12.0 * apb_period + 12.0 * SYM_PERIOD;
        trials[trial_part]++;

        // APB access in the first cycle after the pulse
        apb_read(ADDRESS_STATUS, 1'b0, value);

        // The symbol domain's reset values, and the engine held idle
        while ($realtime < recovery_end) @(negedge apb_pclk);
        apb_read(ADDRESS_STATUS, 1'b1, value);
        if (value !== 32'h0000_0003) begin
            miss(read_misses, $sformatf("%s: STATUS 0x%08h after the reset, expected 0x00000003", step, value));
        end
        apb_read(ADDRESS_SUPPRESSED, 1'b1, value);
        if (value !== 32'd0) begin
            miss(read_misses, $sformatf("%s: SUPPRESSED 0x%08h after the reset, expected 0", step, value));
        end

        // Disable and enable again, then current words
        apb_write(ADDRESS_CONTROL, 32'd0);
        poll_status(3'b000, step);
        start_engine(step);

        if (trial_misses != 0) begin
            missed_trials[trial_part]++;
            $display("note: %s: %0d misses, least reload-to-copy spacing %0.3f ns from the pulse on",
                     step, trial_misses, least_trial);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sweeps
    // ------------------------------------------------------------------------

    initial begin
        real   offset;
        real   width;
        int    failures;
        real   periods[2] = '{FAST_APB_PERIOD, SLOW_APB_PERIOD};
        string sweeps[2];

        // Pulses of 1 to 5 ns, reset times in small steps
        trial_part = 0;
        offset = OFFSET_FIRST;
        while (offset < OFFSET_CYCLES * FAST_APB_PERIOD - OFFSET_FIRST + TOLERANCE) begin
            width = SHORT_WIDTH_FIRST;
            while (width < SHORT_WIDTH_LAST + TOLERANCE) begin
                trial(FAST_APB_PERIOD, offset, width);
                width += SHORT_WIDTH_STEP;
            end
            offset += SHORT_OFFSET_STEP;
        end
        sweeps[0] = $sformatf("pulses of %0.1f to %0.1f ns", SHORT_WIDTH_FIRST, SHORT_WIDTH_LAST);

        // Ten symbol cycles of reset at the slow APB clock
        trial_part = 1;
        offset = OFFSET_FIRST;
        while (offset < OFFSET_CYCLES * SLOW_APB_PERIOD - OFFSET_FIRST + TOLERANCE) begin
            trial(SLOW_APB_PERIOD, offset, LONG_WIDTH);
            offset += LONG_OFFSET_STEP;
        end
        sweeps[1] = $sformatf("pulses of %0.1f ns", LONG_WIDTH);

        for (int part = 0; part < 2; part++) begin
            $display("note: APB %0.3f ns, %s: %0d trials, %0d missed, %0d offsets skipped, %0d copies (%0d after pulses), least reload-to-copy spacing %0.3f ns (%0.3f APB cycles) after pulses, %0.3f ns (%0.3f) in all",
                     periods[part], sweeps[part], trials[part], missed_trials[part], skipped[part], copies[part], reset_copies[part],
                     least_reset[part], least_reset[part] / periods[part], least_any[part], least_any[part] / periods[part]);
        end

        for (int part = 0; part < 2; part++) begin
            if (trials[part] == 0 || reset_copies[part] == 0) begin
                miss(other_misses, $sformatf("APB %0.3f ns: %0d trials, %0d copies after pulses", periods[part], trials[part], reset_copies[part]));
            end
        end

        failures = spacing_misses + word_misses + read_misses + other_misses;
        $display("STATUS_RESET %s trials %0d, missed %0d, skipped %0d, copies %0d, misses %0d (spacing %0d, copy word %0d, read %0d, other %0d), least reload-to-copy spacing after pulses %0.3f and %0.3f APB cycles, in all %0.3f and %0.3f, at APB %0.3f and %0.3f ns, against %0d",
                 (failures == 0) ? "PASS" : "FAIL", trials[0] + trials[1], missed_trials[0] + missed_trials[1],
                 skipped[0] + skipped[1],
                 copies[0] + copies[1], failures, spacing_misses, word_misses, read_misses, other_misses,
                 least_reset[0] / FAST_APB_PERIOD, least_reset[1] / SLOW_APB_PERIOD,
                 least_any[0] / FAST_APB_PERIOD, least_any[1] / SLOW_APB_PERIOD,
                 FAST_APB_PERIOD, SLOW_APB_PERIOD, COPY_SPACING_CYCLES);
        if (failures != 0) $error("%0d misses", failures);
        $finish;
    end

    // A hung handshake ends the run as a failure
    initial begin
        #50ms;
        $display("STATUS_RESET FAIL time-out at %0.3f ns", $realtime);
        $fatal(1, "time-out");
    end

endmodule
