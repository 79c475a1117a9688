// ============================================================================
// fft16.sv  Sixteen-point DFT across the stored segments
// ============================================================================

module fft16
    import fidenza_pkg::*;
(
    input  logic               clk,
    input  logic               reset_n,
    input  logic               scan_en,

    // Window from capture control
    input  logic               window_start,
    input  logic               window_bank,
    input  logic [7:0]         window_offset,
    input  logic               window_first,
    input  logic               window_last,

    // Segment store read port
    output logic               read_enable,
    output logic [8:0]         read_address,
    input  logic [31:0]        read_data [4],
    output logic               bank_release,

    // Bin beats
    output logic               bins_valid,
    output logic [7:0]         bins_position,
    output logic [1:0]         bins_phase,
    output logic               bins_first,
    output logic               bins_last,
    output logic signed [12:0] bin_re [4],
    output logic signed [12:0] bin_im [4]
);

    // ------------------------------------------------------------------------
    // Multiplication by (-j)^quarter, exact
    // ------------------------------------------------------------------------

    function automatic logic signed [10:0] turn_re(
        logic signed [9:0] re,
        logic signed [9:0] im,
        logic [1:0]        quarter
    );
        case (quarter)
            2'd0:    return 11'(re);
            2'd1:    return 11'(im);
            2'd2:    return -11'(re);
            default: return -11'(im);
        endcase
    endfunction

    function automatic logic signed [10:0] turn_im(
        logic signed [9:0] re,
        logic signed [9:0] im,
        logic [1:0]        quarter
    );
        case (quarter)
            2'd0:    return 11'(im);
            2'd1:    return -11'(re);
            2'd2:    return -11'(im);
            default: return 11'(re);
        endcase
    endfunction

    // Twiddle product rounded to the nearest integer, (value + 512) >>> 10
    function automatic logic signed [9:0] round_twiddle(logic signed [19:0] value);
        return 10'((value + 20'sd512) >>> 10);
    endfunction

    // Trailing zero bits common to the twiddles W^(r t) of branch r
    function automatic int twiddle_zeros(int r);
        logic [11:0] bits;
        bits = '0;
        for (int t = 0; t < 4; t++) begin
            bits = bits | twiddle_cos(4'(r * t)) | twiddle_sin(4'(r * t));
        end
        for (int z = 0; z < 12; z++) begin
            if (bits[z]) begin
                return z;
            end
        end
        return 12;
    endfunction

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    // The enable is the start pulse or a register of this unit, so it is
    // stable before the gate latch opens.
    logic active;
    logic gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (window_start | active | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Read sequence, one position every four cycles
    // ------------------------------------------------------------------------

    logic       reading;
    logic [9:0] read_count;
    logic [9:0] read_count_next;
    logic [7:0] read_position;
    logic [9:0] bins_count;

    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            active <= 1'b0;
        end else if (window_start) begin
            // Windows open at least 3,072 hypotheses apart
            assert (!active);
            active <= 1'b1;
        end else if (bins_valid && bins_count == 10'd1023) begin
            active <= 1'b0;
        end
    end

    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            reading <= 1'b0;
        end else if (window_start) begin
            reading <= 1'b1;
        end else if (read_count == 10'd1023) begin
            reading <= 1'b0;
        end
    end

    assign read_count_next = reading ? read_count + 10'd1 : read_count;

    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            read_count <= '0;
        end else begin
            read_count <= read_count_next;
        end
    end

    // Read position from the values of the next cycle
    // The window bank and offset change only at the edge where window_start
    // rises, so from the next edge on this register equals window_offset +
    // read_count[9:2]. Only the cycle of window_start differs, and nothing is
    // read in it.
    always_ff @(posedge gated_clk) begin
        read_position <= window_offset + read_count_next[9:2];
    end

    assign read_enable  = reading && read_count[1:0] == 2'd0;
    assign read_address = {window_bank, read_position};

    // Registered address against the adder it replaces
    always_ff @(posedge gated_clk) begin
        if (read_enable) begin
            assert (read_address == {window_bank, window_offset + read_count[9:2]});
        end
    end

    // The last word is in the store's read register two cycles after its
    // request, and this pulse comes two cycles after that.
    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            bank_release <= 1'b0;
        end else begin
            bank_release <= read_count == 10'd1023;
        end
    end

    // ------------------------------------------------------------------------
    // Word tracking
    // ------------------------------------------------------------------------

    // The store's read register holds a word for the four cycles after it
    // arrives, one phase each.
    logic       word_pending;
    logic       word_valid;
    logic [1:0] word_phase;

    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            word_pending <= 1'b0;
            word_valid   <= 1'b0;
        end else begin
            word_pending <= read_enable;
            word_valid   <= word_pending || (word_valid && word_phase != 2'd3);
        end
    end

    always_ff @(posedge gated_clk) begin
        if (word_pending) begin
            word_phase <= 2'd0;
        end else begin
            word_phase <= word_phase + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Transform input, oldest segment first
    // ------------------------------------------------------------------------

    logic signed [7:0] input_re [8];
    logic signed [7:0] input_im [8];

    for (genvar m = 0; m < 8; m++) begin : g_input
        if (m < SEGMENTS) begin : g_segment
            localparam int SEGMENT = SEGMENTS - 1 - m;
            assign input_re[m] = read_data[SEGMENT / 2][16 * (SEGMENT % 2) +: 8];
            assign input_im[m] = read_data[SEGMENT / 2][16 * (SEGMENT % 2) + 8 +: 8];
        end else begin : g_padding
            assign input_re[m] = '0;
            assign input_im[m] = '0;
        end
    end

    // ------------------------------------------------------------------------
    // Fold, a(r) = u(r) + (-j)^t u(r + 4)
    // ------------------------------------------------------------------------

    logic signed [8:0] folded_re [4];
    logic signed [8:0] folded_im [4];
    logic [1:0]        folded_phase;
    logic              folded_valid;

    always_ff @(posedge gated_clk) begin
        for (int r = 0; r < 4; r++) begin
            folded_re[r] <= 9'(11'(input_re[r]) + turn_re(10'(input_re[r + 4]), 10'(input_im[r + 4]), word_phase));
            folded_im[r] <= 9'(11'(input_im[r]) + turn_im(10'(input_re[r + 4]), 10'(input_im[r + 4]), word_phase));
        end
        folded_phase <= word_phase;
    end

    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            folded_valid <= 1'b0;
        end else begin
            folded_valid <= word_valid;
            // Store values are clamped to plus or minus 127
            if (word_valid) begin
                for (int m = 0; m < 8; m++) begin
                    assert (input_re[m] != -8'sd128 && input_im[m] != -8'sd128);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Twiddle products, W^(r t) selected by phase
    // ------------------------------------------------------------------------

    logic signed [8:0] direct_re;
    logic signed [8:0] direct_im;
    logic              product_valid;
    logic signed [9:0] rounded_re [4];
    logic signed [9:0] rounded_im [4];

    for (genvar r = 1; r < 4; r++) begin : g_twiddle
        // Every twiddle of the branch is a multiple of 2^ZEROS, so the low
        // ZEROS bits of a product are always zero and are not stored.
        localparam int ZEROS = twiddle_zeros(r);

        logic signed [18:0]     re_cos_phase [4];
        logic signed [18:0]     im_sin_phase [4];
        logic signed [18:0]     im_cos_phase [4];
        logic signed [18:0]     re_sin_phase [4];
        logic signed [18:ZEROS] re_cos;
        logic signed [18:ZEROS] im_sin;
        logic signed [18:ZEROS] im_cos;
        logic signed [18:ZEROS] re_sin;

        for (genvar t = 0; t < 4; t++) begin : g_phase
            localparam logic [3:0] ANGLE = 4'(r * t);
            assign re_cos_phase[t] = 19'(folded_re[r]) * 19'(twiddle_cos(ANGLE));
            assign im_sin_phase[t] = 19'(folded_im[r]) * 19'(twiddle_sin(ANGLE));
            assign im_cos_phase[t] = 19'(folded_im[r]) * 19'(twiddle_cos(ANGLE));
            assign re_sin_phase[t] = 19'(folded_re[r]) * 19'(twiddle_sin(ANGLE));
        end

        always_ff @(posedge gated_clk) begin
            re_cos <= re_cos_phase[folded_phase][18:ZEROS];
            im_sin <= im_sin_phase[folded_phase][18:ZEROS];
            im_cos <= im_cos_phase[folded_phase][18:ZEROS];
            re_sin <= re_sin_phase[folded_phase][18:ZEROS];
        end

        // Rounding, re = a_re C + a_im S and im = a_im C - a_re S
        assign rounded_re[r] = round_twiddle((20'(re_cos) + 20'(im_sin)) <<< ZEROS);
        assign rounded_im[r] = round_twiddle((20'(im_cos) - 20'(re_sin)) <<< ZEROS);
    end

    // Branch r = 0 has the twiddle 1 and is exact
    always_ff @(posedge gated_clk) begin
        direct_re <= folded_re[0];
        direct_im <= folded_im[0];
    end

    assign rounded_re[0] = 10'(direct_re);
    assign rounded_im[0] = 10'(direct_im);

    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= folded_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Twiddled values
    // ------------------------------------------------------------------------

    // Rounding and the four-point sums together exceed the 10 ns cycle, so
    // the rounded products are registered between them.
    logic signed [9:0] twiddled_re [4];
    logic signed [9:0] twiddled_im [4];
    logic              twiddled_valid;

    always_ff @(posedge gated_clk) begin
        twiddled_re <= rounded_re;
        twiddled_im <= rounded_im;
    end

    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            twiddled_valid <= 1'b0;
        end else begin
            twiddled_valid <= product_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Four-point sums, X(t + 4i) = sum over r of b(r) (-j)^(r i)
    // ------------------------------------------------------------------------

    // A part is at most 254 + 3 * 332 in magnitude, so 12 bits hold it and
    // the thirteenth bit of the port is a sign extension.
    logic signed [11:0] sum_re [4];
    logic signed [11:0] sum_im [4];

    always_ff @(posedge gated_clk) begin
        for (int i = 0; i < 4; i++) begin
            sum_re[i] <= 12'(twiddled_re[0])
                       + 12'(turn_re(twiddled_re[1], twiddled_im[1], 2'(i)))
                       + 12'(turn_re(twiddled_re[2], twiddled_im[2], 2'(2 * i)))
                       + 12'(turn_re(twiddled_re[3], twiddled_im[3], 2'(3 * i)));
            sum_im[i] <= 12'(twiddled_im[0])
                       + 12'(turn_im(twiddled_re[1], twiddled_im[1], 2'(i)))
                       + 12'(turn_im(twiddled_re[2], twiddled_im[2], 2'(2 * i)))
                       + 12'(turn_im(twiddled_re[3], twiddled_im[3], 2'(3 * i)));
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_bin
        assign bin_re[i] = 13'(sum_re[i]);
        assign bin_im[i] = 13'(sum_im[i]);
    end

    // ------------------------------------------------------------------------
    // Beat numbering
    // ------------------------------------------------------------------------

    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            bins_valid <= 1'b0;
        end else begin
            bins_valid <= twiddled_valid;
        end
    end

    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            bins_count <= '0;
        end else if (bins_valid) begin
            bins_count <= bins_count + 10'd1;
        end
    end

    assign bins_position = bins_count[9:2];
    assign bins_phase    = bins_count[1:0];

    // Window flags are held by capture control until the next start
    assign bins_first = window_first;
    assign bins_last  = window_last;

endmodule
