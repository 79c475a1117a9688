// ============================================================================
// status_latency_tb.sv  STATUS[2] latency over the phase of the clocks
// ============================================================================

`timescale 1ns / 1ps

module status_latency_tb;

    localparam logic [7:0]  ADDRESS_ID      = 8'h00;
    localparam logic [7:0]  ADDRESS_CONTROL = 8'h04;
    localparam logic [7:0]  ADDRESS_STATUS  = 8'h1C;
    localparam logic [31:0] ID_VALUE        = 32'h46444101;
    localparam real         PHASE_MARGIN    = 0.5;
    localparam real         PHASE_STEP      = 0.5;
    localparam int          READ_LIMIT      = 60;
    localparam real         TOLERANCE       = 0.002;

    real sym_period;
    real apb_period;
    int  rise_shift;
    int  fall_shift;

    logic        sym_clk      = 1'b0;
    logic        sym_rst_n    = 1'b0;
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

    // The stream stays idle, so the engine only searches while enabled
    fidenza_acq dut (
        .sym_clk       (sym_clk),
        .sym_rst_n     (sym_rst_n),
        .sample_valid  (1'b0),
        .sample_i      (8'd0),
        .sample_q      (8'd0),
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

    real low_extension = 0.0;
    bit  clocks_on     = 1'b0;

    // Delays round to the picosecond, so the high phase is rounded down and
    // the low phase takes the rest, to keep a period such as 13.333 ns exact
    function automatic real high_phase(real period);
        return $floor(period * 500.0) / 1000.0;
    endfunction

    // APB clock, free running
    initial begin
        wait (clocks_on);
        forever begin
            #(apb_period - high_phase(apb_period));
            apb_pclk = 1'b1;
            #(high_phase(apb_period));
            apb_pclk = 1'b0;
        end
    end

    // The symbol clock's next low phase is lengthened by low_extension, which
    // moves every later rising edge against the APB clock
    initial begin
        real extra;
        wait (clocks_on);
        forever begin
            #(sym_period - high_phase(sym_period));
            sym_clk = 1'b1;
            #(high_phase(sym_period));
            sym_clk = 1'b0;
            extra = low_extension;
            low_extension = 0.0;
            #(extra);
        end
    end

    // ------------------------------------------------------------------------
    // Failure count
    // ------------------------------------------------------------------------

    int failures = 0;

    function automatic void miss(string text);
        failures++;
        $error("%s", text);
    endfunction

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

    task automatic apb_read(logic [7:0] address, output logic [31:0] data);
        @(negedge apb_pclk);
        apb_setup(1'b0, address, 32'd0);
        data = apb_prdata;
        if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
            miss($sformatf("read of 0x%02h: pready %b, pslverr %b", address, apb_pready, apb_pslverr));
        end
        @(negedge apb_pclk);
        apb_idle();
    endtask

    // Next APB rising edge at or after a time
    function automatic real apb_edge_from(real time_ns);
        real first;
        first = apb_period - high_phase(apb_period);
        return first + apb_period * $ceil((time_ns - first) / apb_period - 1.0e-6);
    endfunction

    // ------------------------------------------------------------------------
    // Phase alignment
    // ------------------------------------------------------------------------

    // Picks the APB edge that ends the next write's access cycle and moves
    // the symbol clock so that its first rising edge after the following
    // APB edge, at which the request changes, comes phase later
    task automatic set_phase(real phase, output real access_end);
        real rise;
        real extension;
        @(posedge sym_clk);
        rise = $realtime;
        access_end = apb_edge_from(rise + 4.0 * apb_period + 2.0 * sym_period);
        extension = access_end + apb_period + phase - rise;
        extension = extension - sym_period * $floor(extension / sym_period);
        low_extension = extension;
    endtask

    // ------------------------------------------------------------------------
    // One CONTROL write and the first STATUS read that shows it
    // ------------------------------------------------------------------------

    // The write's access cycle ends at the chosen edge. With parity 0 the
    // reads follow back to back, so the first ends two APB cycles after the
    // write. With parity 1 one idle cycle comes first. The two parities
    // together find the first showing read to the APB cycle. The figure
    // counts APB cycles from the end of the write's access cycle to the end
    // of that read's.
    task automatic measure(bit enable, real phase, int parity, output int cycles);
        real         access_end;
        real         request_edge;
        real         seen_phase;
        logic [31:0] status;
        int          reads;

        set_phase(phase, access_end);
        request_edge = access_end + apb_period;
        seen_phase = -1.0;
        fork
            begin
                #(request_edge - $realtime);
                @(posedge sym_clk);
                seen_phase = $realtime - request_edge;
            end
        join_none

        // Write
        while ($realtime < access_end - 2.0 * apb_period + high_phase(apb_period) - TOLERANCE) @(negedge apb_pclk);
        apb_setup(1'b1, ADDRESS_CONTROL, 32'(enable));
        if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
            miss($sformatf("write of CONTROL: pready %b, pslverr %b", apb_pready, apb_pslverr));
        end
        @(negedge apb_pclk);
        if ($realtime - access_end > high_phase(apb_period) + TOLERANCE || $realtime - access_end < high_phase(apb_period) - TOLERANCE) begin
            miss($sformatf("write access cycle ended at %0.3f ns, planned %0.3f ns", $realtime - high_phase(apb_period), access_end));
        end
        apb_idle();

        // Reads
        if (parity != 0) @(negedge apb_pclk);
        cycles = -1;
        reads = 0;
        while (cycles < 0 && reads < READ_LIMIT) begin
            apb_setup(1'b0, ADDRESS_STATUS, 32'd0);
            status = apb_prdata;
            if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
                miss($sformatf("read of STATUS: pready %b, pslverr %b", apb_pready, apb_pslverr));
            end
            if (status[2] === enable) begin
                cycles = int'($floor(($realtime + apb_period - high_phase(apb_period) - access_end) / apb_period + 0.5));
            end
            reads++;
            @(negedge apb_pclk);
        end
        apb_idle();

        if (cycles < 0) begin
            miss($sformatf("%s at phase %0.2f ns: STATUS[2] not %0d in %0d reads",
                           enable ? "enable" : "disable", phase, enable, READ_LIMIT));
        end
        if (seen_phase < phase - TOLERANCE || seen_phase > phase + TOLERANCE) begin
            miss($sformatf("symbol edge %0.3f ns after the request edge, planned %0.3f ns", seen_phase, phase));
        end
    endtask

    // ------------------------------------------------------------------------
    // Stated figures (fidenza_acq Interface, sections 5.2 and 5.3)
    // ------------------------------------------------------------------------

    // With r = T_SYM / T_APB the enable gives 5 + floor(5 r) <= N <=
    // 4 + ceil(6 r), which are the least and greatest of the table's row.
    // The interface gives the disable in time only. The engine stops at the
    // second symbol edge after the request falls, at least T_APB + T_SYM
    // after the access cycle, and STATUS[2] then needs two APB edges, so
    // N >= 5 + floor(r). A search stops at once, so the rows for a disable
    // write and for an idle engine put the fall within 4 T_APB + 4 T_SYM of
    // the access cycle, at the edge that registers the read data, so
    // N <= 5 + ceil(4 r).
    function automatic int floor_ratio(real value);
        return int'($floor(value + 1.0e-6));
    endfunction

    function automatic int ceil_ratio(real value);
        return int'($ceil(value - 1.0e-6));
    endfunction

    // ------------------------------------------------------------------------
    // Sweep
    // ------------------------------------------------------------------------

    initial begin
        real         ratio;
        real         phase;
        int          steps;
        int          rise_least;
        int          rise_greatest;
        int          fall_least;
        int          fall_greatest;
        int          seen_rise_least;
        int          seen_rise_greatest;
        int          seen_fall_least;
        int          seen_fall_greatest;
        int          rise;
        int          fall;
        int          cycles;
        logic [31:0] value;
        string       misses;

        if (!$value$plusargs("sym_period_ns=%f", sym_period)) sym_period = 10.0;
        if (!$value$plusargs("apb_period_ns=%f", apb_period)) apb_period = 20.0;
        if (!$value$plusargs("rise_shift=%d", rise_shift)) rise_shift = 0;
        if (!$value$plusargs("fall_shift=%d", fall_shift)) fall_shift = 0;

        ratio = sym_period / apb_period;
        rise_least = 5 + floor_ratio(5.0 * ratio) + rise_shift;
        rise_greatest = 4 + ceil_ratio(6.0 * ratio) + rise_shift;
        fall_least = 5 + floor_ratio(ratio) + fall_shift;
        fall_greatest = 5 + ceil_ratio(4.0 * ratio) + fall_shift;
        steps = ceil_ratio((sym_period - 2.0 * PHASE_MARGIN) / PHASE_STEP);
        if (rise_shift != 0 || fall_shift != 0) begin
            $display("note: stated figures shifted by %0d (enable) and %0d (disable)", rise_shift, fall_shift);
        end

        // Both resets, then the handshake idle
        clocks_on = 1'b1;
        #(8.0 * apb_period);
        sym_rst_n = 1'b1;
        apb_presetn = 1'b1;
        repeat (24) @(negedge apb_pclk);
        apb_read(ADDRESS_ID, value);
        if (value !== ID_VALUE) miss($sformatf("ID reads 0x%08h", value));
        apb_read(ADDRESS_STATUS, value);
        if (value[2:0] !== 3'b000) miss($sformatf("STATUS after reset reads 0x%08h", value));

        seen_rise_least = 1000;
        seen_rise_greatest = -1;
        seen_fall_least = 1000;
        seen_fall_greatest = -1;
        for (int i = 0; i <= steps; i++) begin
            phase = PHASE_MARGIN + real'(i) * (sym_period - 2.0 * PHASE_MARGIN) / real'(steps);
            rise = 1000;
            fall = 1000;
            for (int parity = 0; parity < 2; parity++) begin
                apb_read(ADDRESS_STATUS, value);
                if (value[2:0] !== 3'b000) miss($sformatf("STATUS before the enable reads 0x%08h", value));
                measure(1'b1, phase, parity, cycles);
                if (cycles >= 0 && cycles < rise) rise = cycles;
                apb_read(ADDRESS_STATUS, value);
                if (value[2:0] !== 3'b111) miss($sformatf("STATUS before the disable reads 0x%08h", value));
                measure(1'b0, phase, parity, cycles);
                if (cycles >= 0 && cycles < fall) fall = cycles;
            end
            $display("note: phase %0.2f ns: STATUS[2] high %0d and low %0d APB cycles after the write", phase, rise, fall);
            if (rise < rise_least || rise > rise_greatest) begin
                miss($sformatf("enable at phase %0.2f ns: %0d APB cycles, stated %0d to %0d", phase, rise, rise_least, rise_greatest));
            end
            if (fall < fall_least || fall > fall_greatest) begin
                miss($sformatf("disable at phase %0.2f ns: %0d APB cycles, stated %0d to %0d", phase, fall, fall_least, fall_greatest));
            end
            if (rise < seen_rise_least) seen_rise_least = rise;
            if (rise > seen_rise_greatest) seen_rise_greatest = rise;
            if (fall < seen_fall_least) seen_fall_least = fall;
            if (fall > seen_fall_greatest) seen_fall_greatest = fall;
        end

        // The enable row states its least and greatest, the disable only bounds
        misses = "";
        if (seen_rise_least != rise_least || seen_rise_greatest != rise_greatest) begin
            misses = {misses, " enable"};
            miss($sformatf("enable least %0d and greatest %0d APB cycles, stated %0d and %0d",
                           seen_rise_least, seen_rise_greatest, rise_least, rise_greatest));
        end
        if (seen_fall_least < fall_least || seen_fall_greatest > fall_greatest) begin
            misses = {misses, " disable"};
            miss($sformatf("disable least %0d and greatest %0d APB cycles, stated %0d to %0d",
                           seen_fall_least, seen_fall_greatest, fall_least, fall_greatest));
        end
        if (failures != 0 && misses == "") misses = " checks";

        $display("STATUS_LATENCY %s symbol %0.3f ns, APB %0.3f ns, %0d phases %0.2f to %0.2f ns: enable least %0d greatest %0d (stated %0d and %0d), disable least %0d greatest %0d (stated %0d to %0d)%s",
                 (failures == 0) ? "PASS" : "FAIL", sym_period, apb_period, steps + 1,
                 PHASE_MARGIN, sym_period - PHASE_MARGIN,
                 seen_rise_least, seen_rise_greatest, rise_least, rise_greatest,
                 seen_fall_least, seen_fall_greatest, fall_least, fall_greatest,
                 (failures == 0) ? "" : {", missed:", misses});
        $finish;
    end

    // A hung handshake ends the run as a failure
    initial begin
        #2ms;
        $display("STATUS_LATENCY FAIL time-out at %0t", $realtime);
        $fatal(1, "time-out");
    end

endmodule
