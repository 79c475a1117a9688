// ============================================================================
// status_reset_tb.sv  Status handshake across single-domain reset pulses
// ============================================================================

`timescale 1ns / 1ps

module status_reset_tb;

    localparam logic [7:0] ADDRESS_CONTROL    = 8'h04;
    localparam logic [7:0] ADDRESS_THRESHOLD  = 8'h08;
    localparam logic [7:0] ADDRESS_STATUS     = 8'h1C;
    localparam logic [7:0] ADDRESS_SUPPRESSED = 8'h20;

    // Every APB period drifts against its symbol period, so the trials meet
    // the symbol edges at ever new phases
    localparam real SYM_PERIOD      = 10.0;
    localparam real FAST_APB_PERIOD = 20.013;
    localparam real SLOW_APB_PERIOD = 100.07;

    // Symbol clocks slower than the APB clock, at which a reset of the APB
    // domain alone can leave the APB half of the handshake before the symbol
    // half has seen its acknowledge fall
    localparam real SLOW_SYM_PERIODS [2] = '{40.0, 50.0};

    // Symbol-domain sweeps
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

    // APB-domain sweeps
    // A transfer ends when its acknowledge returns to the symbol side and
    // status_hold is reloaded, at most 3 T_APB + 3 T_SYM after the last
    // reload, so the offsets run one symbol cycle past that.
    localparam real APB_WIDTHS            [2] = '{1.0, 20.0};
    localparam real APB_OFFSET_STEP           = 0.5;
    localparam int  APB_OFFSET_APB_CYCLES     = 3;
    localparam int  APB_OFFSET_SYM_CYCLES     = 4;

    // Sweeps 0 and 1 pulse sym_rst_n, sweeps 2 to 5 apb_presetn
    localparam int  SWEEPS     = 6;
    localparam int  APB_SWEEP  = 2;
    localparam int  GROUPS     = 2;

    // Without a reset a copy edge comes more than two APB cycles after its
    // reload, because the toggle passes a two-flop synchronizer first
    localparam int  COPY_SPACING_CYCLES = 2;
    localparam real TOLERANCE           = 0.0005;

    // Polls also wait for the delay line to fill (241 symbols) and for the
    // engine to finish a window in processing (2,500 symbol cycles)
    localparam int  POLL_LIMIT        = 200;
    localparam int  FILL_SYM_CYCLES   = 300;
    localparam int  STOP_SYM_CYCLES   = 2600;
    localparam int  READ_CYCLES       = 3;
    localparam int  WAIT_LIMIT        = 8;
    localparam int  RESET_WAIT_STATES = 2;
    localparam int  PRINT_LIMIT       = 5;
    localparam int  HISTORY           = 256;
    localparam int  RELOADS           = 16;

    // Status word as status_hold holds it: suppressed, dropped, sent,
    // acquisition, state and busy
    typedef logic [43:0] word_t;

    // Miss kinds: reload within two APB cycles of a copy, copy of another
    // word, read value or wait state, read of a word over the age bound,
    // and the bench's own failures
    typedef enum int {
        SPACING   = 0,
        COPY_WORD = 1,
        READ      = 2,
        AGE       = 3,
        OTHER     = 4
    } kind_t;

    localparam int KINDS = 5;

    real apb_period = FAST_APB_PERIOD;
    real sym_period = SYM_PERIOD;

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

    // Both periods are read every cycle, and changed only while both domains
    // are in reset
    initial begin
        forever begin
            #(sym_period - high_phase(sym_period));
            sym_clk = 1'b1;
            #(high_phase(sym_period));
            sym_clk = 1'b0;
        end
    end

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

    // Misses by kind, after pulses of sym_rst_n (group 0) and of apb_presetn
    // (group 1)
    int misses[GROUPS][KINDS] = '{default: 0};
    int trial_misses          = 0;
    int trial_spacing         = 0;
    int trial_part            = 0;

    function automatic int group_of(int part);
        return (part < APB_SWEEP) ? 0 : 1;
    endfunction

    // A broken handshake misses at nearly every copy until both domains are
    // reset, so only the first misses of a trial are printed
    function automatic void miss(kind_t kind, string text);
        misses[group_of(trial_part)][kind]++;
        trial_misses++;
        if (kind == SPACING) trial_spacing++;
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
    // copy edge has been recorded and status_copy shows what it took. The
    // copied word reads 0 from a reset of the APB domain until the first
    // copy after it, which clears copy_transferred.
    real   pulse_start      = -1.0e9;
    real   pulse_end        = -1.0e9;
    real   recovery_end     = -1.0e9;
    real   first_copy       = -1.0;
    bit    copy_pending     = 1'b0;
    int    copy_edges       = 0;
    real   copy_time        = 0.0;
    real   copy_period      = 0.0;
    int    copy_part        = 0;
    word_t copy_word        = '0;
    bit    copy_transferred = 1'b0;
    word_t edge_word        = '0;
    bit    edge_transferred = 1'b0;
    real   edge_time        = 0.0;
    int    copies       [SWEEPS] = '{default: 0};
    int    reset_copies [SWEEPS] = '{default: 0};
    real   least_any    [SWEEPS] = '{default: 1.0e9};
    real   least_reset  [SWEEPS] = '{default: 1.0e9};
    real   least_trial           = 1.0e9;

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
            miss(OTHER, $sformatf("copy at %0.3f ns with no reload of status_hold before it", time_ns));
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
            miss(SPACING, $sformatf("copy at %0.3f ns: status_hold reloaded at %0.3f ns, %0.3f ns (%0.3f APB cycles) before",
                                    time_ns, reload_times[found % RELOADS], spacing, spacing / period));
        end

        copy_word = expected;
        copy_transferred = running;
        if (running && copied !== expected) begin
            miss(COPY_WORD, $sformatf("copy at %0.3f ns took %011h, the reload at %0.3f ns put %011h",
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
        if (!running) begin
            copy_word = '0;
            copy_transferred = 1'b0;
        end
        edge_word = copy_word;
        edge_transferred = copy_transferred;
        edge_time = $realtime;
        if (running && $sampled(dut.u_apb_registers.status_request_sync) !== $sampled(dut.u_apb_registers.status_acknowledge)) begin
            copy_pending = 1'b1;
            copy_time = $realtime;
            copy_period = apb_period;
            copy_part = trial_part;
            copy_edges++;
            if (first_copy < 0.0 && $realtime >= pulse_end) first_copy = $realtime;
        end
    end

    // ------------------------------------------------------------------------
    // APB transfers
    // ------------------------------------------------------------------------

    real apb_release = -1.0e9;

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

    // A transfer completes in its first access cycle, but one that starts
    // within two APB cycles after apb_presetn rises may see one or two wait
    // states (fidenza_acq Interface, section 4.2)
    task automatic apb_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
        int allowed;
        int waits;

        @(negedge apb_pclk);
        allowed = ($realtime < apb_release + 2.0 * apb_period + TOLERANCE) ? RESET_WAIT_STATES : 0;
        apb_setup(write, address, data);
        waits = 0;
        while (apb_pready !== 1'b1 && waits < WAIT_LIMIT) begin
            @(negedge apb_pclk);
            waits++;
        end
        read_data = apb_prdata;
        if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || waits > allowed) begin
            miss(READ, $sformatf("%s of 0x%02h at %0.3f ns: pready %b, pslverr %b after %0d wait states, %0d allowed",
                                 write ? "write" : "read", address, $realtime, apb_pready, apb_pslverr, waits, allowed));
        end
    endtask

    task automatic apb_write(logic [7:0] address, logic [31:0] data);
        logic [31:0] unused;
        apb_access(1'b1, address, data, unused);
        @(negedge apb_pclk);
        apb_idle();
    endtask

    // Bits 3 to 31 of STATUS and SUPPRESSED must show the word of the last
    // copy before the edge that registers the read data, or 0 from a reset
    // of the APB domain until the first copy after it. With check_age set a
    // copied word must also be at most 6 T_APB + 3 T_SYM old, the bound in
    // simulation (fidenza_acq Interface, section 4.3).
    task automatic apb_read(logic [7:0] address, bit check_age, output logic [31:0] data);
        word_t word;
        bit    transferred;
        real   age;
        real   bound;
        logic [31:0] expected;

        apb_access(1'b0, address, 32'd0, data);
        word = edge_word;
        transferred = edge_transferred;
        if (address == ADDRESS_STATUS) begin
            expected = {word[27:4], 1'b0, word[3:0], 3'b000};
            if (data[31:3] !== expected[31:3]) begin
                miss(READ, $sformatf("STATUS at %0.3f ns reads 0x%08h, copied word gives 0x%08h in bits 3 to 31",
                                     edge_time, data, expected));
            end
        end else if (address == ADDRESS_SUPPRESSED) begin
            expected = {16'd0, word[43:28]};
            if (data !== expected) begin
                miss(READ, $sformatf("SUPPRESSED at %0.3f ns reads 0x%08h, copied word gives 0x%08h",
                                     edge_time, data, expected));
            end
        end
        bound = 6.0 * apb_period + 3.0 * sym_period;
        if (check_age && transferred && (address == ADDRESS_STATUS || address == ADDRESS_SUPPRESSED)) begin
            age = word_age(word, edge_time);
            if (age < 0.0 || age > bound + TOLERANCE) begin
                miss(AGE, $sformatf("read of 0x%02h at %0.3f ns: word %011h is %0.3f ns old, bound %0.3f ns",
                                     address, edge_time, word, age, bound));
            end
        end
        @(negedge apb_pclk);
        apb_idle();
    endtask

    // Read limit of a poll that also waits the given symbol cycles
    function automatic int poll_reads(int symbol_cycles);
        return POLL_LIMIT + int'($ceil(symbol_cycles * sym_period / (READ_CYCLES * apb_period)));
    endfunction

    // Reads one register and compares it with its expected value
    task automatic read_expect(logic [7:0] address, bit check_age, logic [31:0] expected, string name, string step);
        logic [31:0] value;
        apb_read(address, check_age, value);
        if (value !== expected) begin
            miss(READ, $sformatf("%s: %s 0x%08h after the reset, expected 0x%08h", step, name, value, expected));
        end
    endtask

    // Reads STATUS until its bits 2 to 0 match
    task automatic poll_status(logic [2:0] bits, string step, int limit);
        logic [31:0] value;
        int          reads;
        reads = 0;
        do begin
            apb_read(ADDRESS_STATUS, 1'b1, value);
            reads++;
        end while (value[2:0] !== bits && reads < limit);
        if (value[2:0] !== bits) begin
            miss(OTHER, $sformatf("%s: STATUS[2:0] not %03b in %0d reads, last 0x%08h at %0.3f ns",
                                  step, bits, limit, value, $realtime));
        end
    endtask

    // Reads SUPPRESSED until it counts on from a value read before, which
    // shows words of the running engine crossing
    task automatic poll_suppressed(string step, logic [31:0] previous);
        logic [31:0] value;
        int          reads;
        int          limit;
        reads = 0;
        limit = poll_reads(FILL_SYM_CYCLES);
        do begin
            apb_read(ADDRESS_SUPPRESSED, 1'b1, value);
            reads++;
        end while (value === previous && reads < limit);
        if (value === previous || $isunknown(value)) begin
            miss(OTHER, $sformatf("%s: SUPPRESSED still 0x%08h after %0d reads at %0.3f ns", step, value, limit, $realtime));
        end
    endtask

    task automatic wait_apb_cycles(int count);
        repeat (count) @(negedge apb_pclk);
    endtask

    // ------------------------------------------------------------------------
    // Engine start
    // ------------------------------------------------------------------------

    task automatic start_engine(string step, logic [31:0] suppressed);
        logic [31:0] value;
        apb_write(ADDRESS_CONTROL, 32'd1);
        poll_status(3'b111, step, POLL_LIMIT);

        // Bits 3 to 31 follow STATUS[2] within the age bound
        #(8.0 * apb_period + 4.0 * sym_period);
        apb_read(ADDRESS_STATUS, 1'b1, value);
        if (value[3] !== 1'b1) begin
            miss(READ, $sformatf("%s: STATUS 0x%08h at %0.3f ns with the engine started, busy expected",
                                 step, value, $realtime));
        end
        poll_suppressed(step, suppressed);
    endtask

    // Both domains reset together, then the engine runs with a zero
    // threshold. The periods change only while both are in reset.
    task automatic restart(real period, real symbol_period);
        sym_rst_n = 1'b0;
        apb_presetn = 1'b0;
        #(8.0 * apb_period);
        apb_period = period;
        sym_period = symbol_period;
        #(8.0 * apb_period);
        sym_rst_n = 1'b1;
        apb_presetn = 1'b1;
        apb_release = $realtime;
        wait_apb_cycles(24);
        apb_write(ADDRESS_THRESHOLD, 32'd0);
        start_engine($sformatf("start at APB %0.3f ns, symbol %0.3f ns", period, symbol_period), 32'd0);
    endtask

    // ------------------------------------------------------------------------
    // One trial
    // ------------------------------------------------------------------------

    int  trials        [SWEEPS] = '{default: 0};
    int  missed_trials [SWEEPS] = '{default: 0};
    int  skipped       [SWEEPS] = '{default: 0};
    int  spacing_trials[SWEEPS] = '{default: 0};

    // Each trial starts from a reset of both domains, released long before
    // the pulse, so that a handshake broken by one trial cannot carry over.
    // apb_pulse selects a pulse of apb_presetn instead of sym_rst_n.
    task automatic trial(real period, real symbol_period, bit apb_pulse, real offset, real width);
        logic [31:0] value;
        logic [31:0] suppressed;
        string       step;
        string       port;
        int          attempts;
        int          edges;
        real         reload_time;
        real         flight_bound;
        bit          in_flight;

        restart(period, symbol_period);
        trial_misses = 0;
        trial_spacing = 0;
        port = apb_pulse ? "apb_presetn" : "sym_rst_n";

        // In flight, for a pulse of sym_rst_n: the toggle differs from the APB
        // side's acknowledge, and no copy edge has come since the reload. For
        // a pulse of apb_presetn: no reload has come since, so the transfer's
        // acknowledge has not yet returned to the symbol side.
        attempts = 0;
        do begin
            do @(posedge sym_clk); while ($sampled(dut.u_apb_registers.status_send) !== 1'b1);
            reload_time = $realtime;
            edges = copy_edges;
            #(offset);
            if (apb_pulse) begin
                in_flight = reload_count > 0 && reload_times[(reload_count - 1) % RELOADS] <= reload_time + TOLERANCE;
            end else begin
                in_flight = copy_edges == edges
                            && $sampled(dut.u_apb_registers.status_toggle) !== $sampled(dut.u_apb_registers.status_acknowledge);
            end
            attempts++;
        end while (!in_flight && attempts < FLIGHT_ATTEMPTS);

        // Below this bound every transfer is still in flight
        flight_bound = COPY_SPACING_CYCLES * period + (apb_pulse ? 2.0 * symbol_period : 0.0);
        if (!in_flight && offset < flight_bound - TOLERANCE) begin
            miss(OTHER, $sformatf("offset %0.1f ns: no transfer in flight after %0d reloads", offset, FLIGHT_ATTEMPTS));
        end
        if (!in_flight) begin
            skipped[trial_part]++;
            $display("note: offset %0.1f ns, %s pulse of %0.1f ns: no transfer in flight after %0d reloads, skipped",
                     offset, port, width, FLIGHT_ATTEMPTS);
            return;
        end
        step = $sformatf("%s pulse of %0.1f ns at %0.3f ns, %0.1f ns after a reload", port, width, $realtime, offset);
        pulse_start = $realtime;
        pulse_end = 1.0e9;
        recovery_end = 1.0e9;
        first_copy = -1.0;
        least_trial = 1.0e9;
        if (apb_pulse) begin
            apb_presetn = 1'b0;
            #(width);
            apb_presetn = 1'b1;
            apb_release = $realtime;
        end else begin
            sym_rst_n = 1'b0;
            #(width);
            sym_rst_n = 1'b1;
        end
        pulse_end = $realtime;
        recovery_end = $realtime + 12.0 * apb_period + 12.0 * sym_period;
        trials[trial_part]++;

        // APB access in the first cycle after the pulse
        apb_read(ADDRESS_STATUS, 1'b0, value);

        if (apb_pulse) begin
            // The engine stops as for a disable, and every register holds
            // its reset value
            poll_status(3'b000, step, poll_reads(STOP_SYM_CYCLES));
            read_expect(ADDRESS_CONTROL, 1'b0, 32'd0, "CONTROL", step);
            read_expect(ADDRESS_THRESHOLD, 1'b0, 32'h0000_FFFF, "THRESHOLD", step);
            apb_read(ADDRESS_SUPPRESSED, 1'b1, suppressed);

            // Zero threshold and enable again, then current words
            apb_write(ADDRESS_THRESHOLD, 32'd0);
            start_engine(step, suppressed);

            // Bits 3 to 31 read 0 only until the first transfer after the
            // reset, which must come within the recovery window
            if (first_copy < 0.0 || first_copy > recovery_end + TOLERANCE) begin
                miss(READ, $sformatf("%s: first status copy after the reset at %0.3f ns, not by %0.3f ns",
                                     step, first_copy, recovery_end));
            end
        end else begin
            // The symbol domain's reset values, and the engine held idle
            while ($realtime < recovery_end) @(negedge apb_pclk);
            read_expect(ADDRESS_STATUS, 1'b1, 32'h0000_0003, "STATUS", step);
            read_expect(ADDRESS_SUPPRESSED, 1'b1, 32'd0, "SUPPRESSED", step);

            // Disable and enable again, then current words
            apb_write(ADDRESS_CONTROL, 32'd0);
            poll_status(3'b000, step, POLL_LIMIT);
            start_engine(step, 32'd0);
        end

        if (trial_spacing != 0) spacing_trials[trial_part]++;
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
        real   offset_last;
        real   width;
        int    failures;
        real   apb_periods [SWEEPS];
        real   sym_periods [SWEEPS];
        string sweeps [SWEEPS];
        string summary;
        string least;

        // Pulses of sym_rst_n, 1 to 5 ns wide, reset times in small steps
        trial_part = 0;
        offset = OFFSET_FIRST;
        while (offset < OFFSET_CYCLES * FAST_APB_PERIOD - OFFSET_FIRST + TOLERANCE) begin
            width = SHORT_WIDTH_FIRST;
            while (width < SHORT_WIDTH_LAST + TOLERANCE) begin
                trial(FAST_APB_PERIOD, SYM_PERIOD, 1'b0, offset, width);
                width += SHORT_WIDTH_STEP;
            end
            offset += SHORT_OFFSET_STEP;
        end
        apb_periods[0] = FAST_APB_PERIOD;
        sym_periods[0] = SYM_PERIOD;
        sweeps[0] = $sformatf("sym_rst_n pulses of %0.1f to %0.1f ns", SHORT_WIDTH_FIRST, SHORT_WIDTH_LAST);

        // Ten symbol cycles of sym_rst_n at the slow APB clock
        trial_part = 1;
        offset = OFFSET_FIRST;
        while (offset < OFFSET_CYCLES * SLOW_APB_PERIOD - OFFSET_FIRST + TOLERANCE) begin
            trial(SLOW_APB_PERIOD, SYM_PERIOD, 1'b0, offset, LONG_WIDTH);
            offset += LONG_OFFSET_STEP;
        end
        apb_periods[1] = SLOW_APB_PERIOD;
        sym_periods[1] = SYM_PERIOD;
        sweeps[1] = $sformatf("sym_rst_n pulses of %0.1f ns", LONG_WIDTH);

        // Pulses of apb_presetn with slow symbol clocks, from a reload to
        // past the return of its acknowledge
        for (int p = 0; p < 2; p++) begin
            offset = OFFSET_FIRST;
            offset_last = APB_OFFSET_APB_CYCLES * FAST_APB_PERIOD + APB_OFFSET_SYM_CYCLES * SLOW_SYM_PERIODS[p];
            while (offset < offset_last + TOLERANCE) begin
                for (int w = 0; w < 2; w++) begin
                    trial_part = APB_SWEEP + 2 * p + w;
                    trial(FAST_APB_PERIOD, SLOW_SYM_PERIODS[p], 1'b1, offset, APB_WIDTHS[w]);
                end
                offset += APB_OFFSET_STEP;
            end
            for (int w = 0; w < 2; w++) begin
                apb_periods[APB_SWEEP + 2 * p + w] = FAST_APB_PERIOD;
                sym_periods[APB_SWEEP + 2 * p + w] = SLOW_SYM_PERIODS[p];
                sweeps[APB_SWEEP + 2 * p + w] = $sformatf("apb_presetn pulses of %0.1f ns, offsets %0.1f to %0.1f ns",
                                                          APB_WIDTHS[w], OFFSET_FIRST, offset_last);
            end
        end

        for (int part = 0; part < SWEEPS; part++) begin
            $display("note: APB %0.3f ns, symbol %0.3f ns, %s: %0d trials, %0d missed (%0d with spacing misses), %0d offsets skipped, %0d copies (%0d after pulses), least reload-to-copy spacing %0.3f ns (%0.3f APB cycles) after pulses, %0.3f ns (%0.3f) in all",
                     apb_periods[part], sym_periods[part], sweeps[part], trials[part], missed_trials[part], spacing_trials[part], skipped[part],
                     copies[part], reset_copies[part], least_reset[part], least_reset[part] / apb_periods[part],
                     least_any[part], least_any[part] / apb_periods[part]);
        end

        for (int part = 0; part < SWEEPS; part++) begin
            trial_part = part;
            if (trials[part] == 0 || reset_copies[part] == 0) begin
                miss(OTHER, $sformatf("APB %0.3f ns, symbol %0.3f ns, %s: %0d trials, %0d copies after pulses",
                                      apb_periods[part], sym_periods[part], sweeps[part], trials[part], reset_copies[part]));
            end
        end

        // One summary line, each group with its trials and misses by kind
        failures = 0;
        summary = "";
        for (int group = 0; group < GROUPS; group++) begin
            int group_trials;
            int group_missed;
            int group_skipped;
            int group_copies;
            int group_misses;
            group_trials = 0;
            group_missed = 0;
            group_skipped = 0;
            group_copies = 0;
            group_misses = 0;
            for (int part = 0; part < SWEEPS; part++) begin
                if (group_of(part) == group) begin
                    group_trials += trials[part];
                    group_missed += missed_trials[part];
                    group_skipped += skipped[part];
                    group_copies += copies[part];
                end
            end
            for (int kind = 0; kind < KINDS; kind++) group_misses += misses[group][kind];
            failures += group_misses;
            summary = {summary, $sformatf("%s pulses trials %0d, missed %0d, skipped %0d, copies %0d, misses %0d (spacing %0d, copy word %0d, read %0d, age %0d, other %0d), ",
                                          (group == 0) ? "sym_rst_n" : "apb_presetn", group_trials, group_missed, group_skipped, group_copies,
                                          group_misses, misses[group][SPACING], misses[group][COPY_WORD], misses[group][READ],
                                          misses[group][AGE], misses[group][OTHER])};
        end
        least = "";
        for (int part = 0; part < SWEEPS; part++) begin
            least = {least, $sformatf("%s%0.3f", (part == 0) ? "" : " ", least_reset[part] / apb_periods[part])};
        end
        $display("STATUS_RESET %s misses %0d, %sleast reload-to-copy spacing after pulses by sweep %s APB cycles, against %0d",
                 (failures == 0) ? "PASS" : "FAIL", failures, summary, least, COPY_SPACING_CYCLES);
        $display("note: run ends at %0.3f ns", $realtime);
        if (failures != 0) $error("%0d misses", failures);
        $finish;
    end

    // A hung handshake ends the run as a failure
    initial begin
        #100ms;
        $display("STATUS_RESET FAIL time-out at %0.3f ns", $realtime);
        $fatal(1, "time-out");
    end

endmodule
