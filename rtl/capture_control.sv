// ============================================================================
// capture_control.sv  Engine sequencing, capture window, superframe timer
// ============================================================================

module capture_control
    import fidenza_pkg::*;
(
    input  logic        clk,
    input  logic        reset_n,
    input  logic        run,
    input  logic [7:0]  pretrigger,
    input  logic [19:0] superframe_length,
    input  logic [4:0]  accumulation_count,
    input  logic        hypothesis_valid,
    input  logic        detect_strobe,
    output logic        detector_enable,
    output logic        store_write_enable,
    output logic [8:0]  store_write_address,
    output logic        window_start,
    output logic        window_bank,
    output logic [7:0]  window_offset,
    output logic        window_first,
    output logic        window_last,
    input  logic        bank_release,
    input  logic        estimate_valid,
    input  logic [7:0]  peak_position,
    output logic        field_valid,
    output logic        field_first,
    output logic        field_last,
    input  logic        format_valid,
    output logic        record_enable,
    output logic        engine_idle,
    output logic [2:0]  engine_state,
    output logic [15:0] suppressed_count,
    output logic [7:0]  acquisition_number
);

    // Phases of an acquisition. Stopping is shown on engine_state but is not a
    // phase of its own. With run low the engine discards a window that it is
    // capturing, completes the processing that it has started, which takes a
    // bounded number of cycles, and returns to idle.
    typedef enum logic [2:0] {
        IDLE          = 3'd0,
        SEARCH        = 3'd1,
        FIRST_WINDOW  = 3'd2,
        LATER_WINDOWS = 3'd3,
        ESTIMATE      = 3'd4,
        FORMAT        = 3'd5
    } phase_t;

    localparam logic [2:0] STOPPING = 3'd6;

    phase_t      phase;
    phase_t      phase_next;
    phase_t      after_window;

    logic [7:0]  fill_count;
    logic        filled;

    logic        write_bank;
    logic [7:0]  write_address;
    logic [7:0]  next_address;
    logic [7:0]  search_remaining;

    logic        eligible_stage6;
    logic        eligible_stage7;
    logic        eligible_stage8;
    logic [7:0]  hit_offset_stage6;
    logic [7:0]  hit_offset_stage7;
    logic [7:0]  hit_offset_stage8;

    logic        capture_start;
    logic        first_window;
    logic [7:0]  first_offset;
    logic        first_full;
    logic        first_done;
    logic [7:0]  capture_offset;
    logic        later_open;
    logic        later_done;
    logic        window_complete;
    logic [3:0]  window_index;
    logic        last_window;
    logic        window_busy;

    logic [19:0] frame_position;
    logic [19:0] position_next;
    logic        frame_wrap;

    logic        field_superframe;
    logic        field_open;
    logic        field_done;

    // ------------------------------------------------------------------------
    // Delay-line fill and detector enable
    // ------------------------------------------------------------------------

    assign filled          = (fill_count == 8'(DELAY_LENGTH));
    assign detector_enable = run && filled;
    assign record_enable   = run;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fill_count <= 8'd0;
        end else if (hypothesis_valid && !filled) begin
            fill_count <= fill_count + 8'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Hit tracking, stage 5 to the strobe at stage 8
    // ------------------------------------------------------------------------

    // A hypothesis may start a capture if the search had written P hypotheses
    // before it. Its window offset is its own address less P.
    always_ff @(posedge clk) begin
        eligible_stage6   <= (phase == SEARCH) && (search_remaining == 8'd0);
        eligible_stage7   <= eligible_stage6;
        eligible_stage8   <= eligible_stage7;
        hit_offset_stage6 <= write_address - pretrigger;
        hit_offset_stage7 <= hit_offset_stage6;
        hit_offset_stage8 <= hit_offset_stage7;
    end

    assign capture_start = detect_strobe && eligible_stage8 && run && (phase == SEARCH);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            search_remaining <= 8'd0;
        end else if (phase != SEARCH) begin
            search_remaining <= pretrigger;
        end else if (hypothesis_valid && search_remaining != 8'd0) begin
            search_remaining <= search_remaining - 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (capture_start) begin
            capture_offset <= hit_offset_stage8;
        end
    end

    // ------------------------------------------------------------------------
    // Store writes
    // ------------------------------------------------------------------------

    // Window 0 ends at the address before its offset. With P = 253 and both
    // hypotheses after the hit already written, it is full at the strobe.
    assign first_window = (phase == FIRST_WINDOW) || capture_start;
    assign first_offset = capture_start ? hit_offset_stage8 : capture_offset;
    assign first_full   = capture_start && (write_address == hit_offset_stage8);

    // A later window is open from position 0 to 255 while running. Once run
    // falls nothing more is written, and a window in capture is discarded:
    // it neither completes nor waits for more valid symbols.
    assign later_open = (phase == LATER_WINDOWS) && (frame_position[19:8] == 12'd0) && run;

    assign store_write_enable  = hypothesis_valid && run
                                 && ((phase == SEARCH && !first_full)
                                     || phase == FIRST_WINDOW
                                     || later_open);
    assign store_write_address = {write_bank, write_address};

    assign next_address    = write_address + 8'(store_write_enable);
    assign first_done      = first_window && run && (next_address == first_offset);
    assign later_done      = later_open && hypothesis_valid && (frame_position[7:0] == 8'd255);
    assign window_complete = first_done || later_done;

    // Later windows start at address 0 of the other bank
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_bank    <= 1'b0;
            write_address <= 8'd0;
        end else begin
            write_bank <= write_bank ^ window_complete;
            if (window_complete) begin
                write_address <= 8'd0;
            end else begin
                write_address <= next_address;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Superframe timer
    // ------------------------------------------------------------------------

    // Counts hypotheses from the first of window 0, modulo L. The hypothesis
    // after window 0 is position 256, or 257 if the one at the strobe that
    // filled the window was valid but not written.
    assign position_next = frame_position + 20'd1;
    assign frame_wrap    = (position_next == superframe_length);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            frame_position <= 20'd0;
        end else if (first_done) begin
            frame_position <= 20'd256 + 20'(hypothesis_valid && !store_write_enable);
        end else if (hypothesis_valid) begin
            frame_position <= frame_wrap ? 20'd0 : position_next;
        end
    end

    // ------------------------------------------------------------------------
    // Window hand-over
    // ------------------------------------------------------------------------

    assign last_window = (window_index == 4'(accumulation_count - 5'd1));

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            window_index <= 4'd0;
        end else if (window_complete) begin
            window_index <= window_index + 4'd1;
        end else if (phase == SEARCH) begin
            window_index <= 4'd0;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            window_start <= 1'b0;
        end else begin
            window_start <= window_complete;
        end
    end

    always_ff @(posedge clk) begin
        if (window_complete) begin
            window_bank   <= write_bank;
            window_offset <= first_window ? first_offset : 8'd0;
            window_first  <= first_window;
            window_last   <= last_window;
        end
    end

    // A window is in processing until its bank is released, the last window
    // of an accumulation until its estimate
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            window_busy <= 1'b0;
        end else if (window_complete) begin
            window_busy <= 1'b1;
        end else if (window_last ? estimate_valid : bank_release) begin
            window_busy <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // SFFI field, positions p + 1 to p + 450 of the next superframe
    // ------------------------------------------------------------------------

    assign field_first = (phase == FORMAT) && run && field_superframe && hypothesis_valid
                         && (frame_position == 20'(peak_position) + 20'd1);
    assign field_valid = field_first || (field_open && run && hypothesis_valid);
    assign field_last  = field_open && run && hypothesis_valid
                         && (frame_position == 20'(peak_position) + 20'(SFFI_LENGTH));

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            field_superframe <= 1'b0;
            field_open       <= 1'b0;
            field_done       <= 1'b0;
        end else if (phase != FORMAT) begin
            field_superframe <= 1'b0;
            field_open       <= 1'b0;
            field_done       <= 1'b0;
        end else begin
            if (hypothesis_valid && frame_wrap) begin
                field_superframe <= 1'b1;
            end
            if (field_first) begin
                field_open <= 1'b1;
            end
            if (field_last) begin
                field_open <= 1'b0;
                field_done <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Phase sequence
    // ------------------------------------------------------------------------

    // A window completes only while running
    assign after_window = last_window ? ESTIMATE : LATER_WINDOWS;

    always_comb begin
        phase_next = phase;
        case (phase)
            IDLE: begin
                if (run) begin
                    phase_next = SEARCH;
                end
            end
            SEARCH: begin
                if (!run) begin
                    phase_next = IDLE;
                end else if (first_done) begin
                    phase_next = after_window;
                end else if (capture_start) begin
                    phase_next = FIRST_WINDOW;
                end
            end
            FIRST_WINDOW: begin
                if (!run) begin
                    phase_next = IDLE;
                end else if (first_done) begin
                    phase_next = after_window;
                end
            end
            LATER_WINDOWS: begin
                if (!run) begin
                    phase_next = IDLE;
                end else if (later_done) begin
                    phase_next = after_window;
                end
            end
            ESTIMATE: begin
                if (!run) begin
                    phase_next = IDLE;
                end else if (estimate_valid) begin
                    phase_next = FORMAT;
                end
            end
            FORMAT: begin
                if (format_valid) begin
                    phase_next = run ? SEARCH : IDLE;
                end else if (!run && !field_done) begin
                    phase_next = IDLE;
                end
            end
            default: begin
                phase_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            phase <= IDLE;
        end else begin
            phase <= phase_next;
        end
    end

    assign engine_idle  = (phase == IDLE) && !window_busy;
    assign engine_state = engine_idle ? 3'd0 : (run ? phase : STOPPING);

    // ------------------------------------------------------------------------
    // Status counts
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            acquisition_number <= 8'd0;
        end else if (capture_start) begin
            acquisition_number <= acquisition_number + 8'd1;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            suppressed_count <= 16'd0;
        end else if (detect_strobe && !capture_start && suppressed_count != 16'hffff) begin
            suppressed_count <= suppressed_count + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    // A condition that is unknown before reset skips its check
    always_ff @(posedge clk) begin
        // Window 0 never reaches its own offset again while it is captured
        if (phase == FIRST_WINDOW) begin
            assert (write_address != capture_offset);
        end

        // Later windows write position p at address p
        if (later_open) begin
            assert (write_address == frame_position[7:0]);
        end

        // A bank is released before its next window completes
        if (window_complete) begin
            assert (!window_busy);
        end
    end

endmodule
