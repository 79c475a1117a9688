// ============================================================================
// fidenza_pkg.sv  Sizes, reference sequences and fixed tables
// ============================================================================

package fidenza_pkg;

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

    localparam int SEGMENTS          = 8;
    localparam int SEGMENT_LENGTH    = 240 / SEGMENTS;
    localparam int DELAY_LENGTH      = SEGMENTS * SEGMENT_LENGTH;
    localparam int SOSF_LENGTH       = 270;
    localparam int SFFI_LENGTH       = 450;
    localparam int SFFI_GROUP        = 15;
    localparam int SFFI_GROUPS       = SFFI_LENGTH / SFFI_GROUP;
    localparam int FORMATS           = 16;
    localparam int WINDOW_LENGTH     = 256;
    localparam int BINS              = 16;
    localparam int MIN_SUPERFRAME    = 3072;
    localparam int MAX_ACCUMULATION  = 16;
    localparam int ENERGY_SHIFT      = 5;
    localparam int PRETRIGGER_MIN    = 2;
    localparam int PRETRIGGER_MAX    = 253;

    // Valid hypotheses after a strobe that cannot raise another, so that the
    // neighbouring hypotheses of one SOSF give one strobe
    localparam int HOLDOFF_LENGTH    = 4;

    // SOSF row of the Walsh-Hadamard set, a static choice of the transmitter
    localparam int SOSF_INDEX        = 0;

    // Frequency step of one bin as an NCO increment: round(2^21 / SEGMENT_LENGTH)
    localparam int NCO_SCALE         = (2 ** 21 + SEGMENT_LENGTH / 2) / SEGMENT_LENGTH;

    // Segment sum range, plus or minus 15 per symbol (600 at six segments)
    localparam int SEGMENT_WIDTH     = (SEGMENTS == 6) ? 11 : 10;

    // ------------------------------------------------------------------------
    // Scrambling sequence
    // ------------------------------------------------------------------------

    // Gold sequence z(i) = x(i) xor y(i) with x(i+18) = x(i+7) + x(i),
    // x(0) = 1, and y(i+18) = y(i+10) + y(i+7) + y(i+5) + y(i), y(0..17) = 1.
    // It stands in for the reference and payload scramblers, whose exact
    // sequences are an open item of the specification.
    localparam int GOLD_LENGTH       = 2 * (SOSF_LENGTH + SFFI_LENGTH);

    function automatic logic [GOLD_LENGTH-1:0] gold_sequence();
        logic [17:0]            x_state;
        logic [17:0]            y_state;
        logic [GOLD_LENGTH-1:0] sequence_bits;
        logic                   x_next;
        logic                   y_next;
        x_state = 18'd1;
        y_state = 18'h3ffff;
        for (int i = 0; i < GOLD_LENGTH; i++) begin
            sequence_bits[i] = x_state[0] ^ y_state[0];
            x_next = x_state[7] ^ x_state[0];
            y_next = y_state[10] ^ y_state[7] ^ y_state[5] ^ y_state[0];
            x_state = {x_next, x_state[17:1]};
            y_state = {y_next, y_state[17:1]};
        end
        return sequence_bits;
    endfunction

    localparam logic [GOLD_LENGTH-1:0] GOLD = gold_sequence();

    function automatic logic parity8(logic [7:0] value);
        return ^value;
    endfunction

    // ------------------------------------------------------------------------
    // SOSF reference
    // ------------------------------------------------------------------------

    // Quaternary phase q of SOSF symbol n after rotation by -45 degrees,
    // so that the symbol is j^q.
    function automatic logic [1:0] sosf_phase(int n);
        logic [7:0] row;
        logic [7:0] column;
        logic [1:0] scrambler;
        row = 8'(SOSF_INDEX);
        column = 8'(n);
        if (n >= 256) begin
            row = {4'd0, row[3:0]};
            column = 8'(n - 255);
        end
        scrambler = {GOLD[2 * n + 1], GOLD[2 * n]};
        return 2'({parity8(row & column), 1'b0} + scrambler);
    endfunction

    // Reference phase of delay-line tap k (tap 0 holds the newest symbol)
    function automatic logic [1:0] reference_phase(int tap);
        return sosf_phase(SOSF_LENGTH - 1 - tap);
    endfunction

    // ------------------------------------------------------------------------
    // SFFI codewords
    // ------------------------------------------------------------------------

    function automatic logic [1:0] sffi_scrambler(int n);
        return {GOLD[2 * SOSF_LENGTH + 2 * n + 1], GOLD[2 * SOSF_LENGTH + 2 * n]};
    endfunction

    // Code bit of format f in group k (15 symbols a group)
    function automatic logic sffi_code_bit(int format, int group);
        return parity8(8'(format) & 8'(group + 1));
    endfunction

    function automatic logic [1:0] sffi_phase(int format, int n);
        return 2'({sffi_code_bit(format, n / SFFI_GROUP), 1'b0} + sffi_scrambler(n));
    endfunction

    // ------------------------------------------------------------------------
    // Twiddles, W^p = (cos - j sin) / 1024 with angle 2 pi p / 16
    // ------------------------------------------------------------------------

    function automatic logic signed [11:0] twiddle_cos(logic [3:0] p);
        case (p)
            4'd0:    return 12'sd1024;
            4'd1:    return 12'sd946;
            4'd2:    return 12'sd724;
            4'd3:    return 12'sd392;
            4'd4:    return 12'sd0;
            4'd5:    return -12'sd392;
            4'd6:    return -12'sd724;
            4'd7:    return -12'sd946;
            4'd8:    return -12'sd1024;
            4'd9:    return -12'sd946;
            4'd10:   return -12'sd724;
            4'd11:   return -12'sd392;
            4'd12:   return 12'sd0;
            4'd13:   return 12'sd392;
            4'd14:   return 12'sd724;
            default: return 12'sd946;
        endcase
    endfunction

    function automatic logic signed [11:0] twiddle_sin(logic [3:0] p);
        return twiddle_cos(4'(p + 4'd12));
    endfunction

    // ------------------------------------------------------------------------
    // Derotation table, round(31 cos(2 pi p / 64))
    // ------------------------------------------------------------------------

    function automatic logic signed [5:0] quarter_cos(logic [4:0] r);
        case (r)
            5'd0:    return 6'sd31;
            5'd1:    return 6'sd31;
            5'd2:    return 6'sd30;
            5'd3:    return 6'sd30;
            5'd4:    return 6'sd29;
            5'd5:    return 6'sd27;
            5'd6:    return 6'sd26;
            5'd7:    return 6'sd24;
            5'd8:    return 6'sd22;
            5'd9:    return 6'sd20;
            5'd10:   return 6'sd17;
            5'd11:   return 6'sd15;
            5'd12:   return 6'sd12;
            5'd13:   return 6'sd9;
            5'd14:   return 6'sd6;
            5'd15:   return 6'sd3;
            default: return 6'sd0;
        endcase
    endfunction

    function automatic logic signed [5:0] derotation_cos(logic [5:0] p);
        logic [4:0] r;
        r = {1'b0, p[3:0]};
        case (p[5:4])
            2'd0:    return quarter_cos(r);
            2'd1:    return -quarter_cos(5'd16 - r);
            2'd2:    return -quarter_cos(r);
            default: return quarter_cos(5'd16 - r);
        endcase
    endfunction

    function automatic logic signed [5:0] derotation_sin(logic [5:0] p);
        return derotation_cos(6'(p + 6'd48));
    endfunction

    // ------------------------------------------------------------------------
    // Accumulation scaling, ceil(log2(count)) for count 1 to 16
    // ------------------------------------------------------------------------

    function automatic logic [2:0] count_shift(logic [4:0] count);
        if (count <= 5'd1) begin
            return 3'd0;
        end else if (count <= 5'd2) begin
            return 3'd1;
        end else if (count <= 5'd4) begin
            return 3'd2;
        end else if (count <= 5'd8) begin
            return 3'd3;
        end else begin
            return 3'd4;
        end
    endfunction

endpackage
