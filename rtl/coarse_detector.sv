// ============================================================================
// coarse_detector.sv  Segment magnitudes, non-coherent sum and strobe
// ============================================================================

module coarse_detector
    import fidenza_pkg::*;
(
    input  logic                            clk,
    input  logic                            reset_n,
    input  logic                            symbol_valid,
    input  logic signed [SEGMENT_WIDTH-1:0] segment_i [SEGMENTS],
    input  logic signed [SEGMENT_WIDTH-1:0] segment_q [SEGMENTS],
    input  logic [15:0]                     threshold,
    input  logic                            detector_enable,
    output logic                            hypothesis_valid,
    output logic                            detect_strobe,
    output logic                            port_strobe
);

    // Bits of an unsigned value
    function automatic int bits_for(int value);
        int width;
        width = 1;
        while ((1 << width) <= value) begin
            width++;
        end
        return width;
    endfunction

    // A magnitude is at most 1.5 times the largest part
    localparam int MAGNITUDE_MAX   = 15 * SEGMENT_LENGTH + 15 * SEGMENT_LENGTH / 2;
    localparam int MAGNITUDE_WIDTH = bits_for(MAGNITUDE_MAX);
    localparam int SUM_WIDTH       = bits_for(SEGMENTS * MAGNITUDE_MAX);
    localparam int LOWER_SEGMENTS  = (SEGMENTS + 1) / 2;

    logic                       valid_stage2;
    logic                       valid_stage3;
    logic                       valid_stage4;
    logic                       valid_stage6;
    logic                       valid_stage7;
    logic                       enable_stage6;
    logic                       enable_stage7;
    logic [MAGNITUDE_WIDTH-1:0] magnitude [SEGMENTS];
    logic [SUM_WIDTH-1:0]       lower_sum_next;
    logic [SUM_WIDTH-1:0]       upper_sum_next;
    logic [SUM_WIDTH-1:0]       lower_sum;
    logic [SUM_WIDTH-1:0]       upper_sum;
    logic [SUM_WIDTH:0]         detection_sum;
    logic                       crossing;
    logic                       strobe_next;
    logic [2:0]                 holdoff;

    // max(|I|, |Q|) + (min(|I|, |Q|) >> 1)
    function automatic logic [MAGNITUDE_WIDTH-1:0] segment_magnitude(
        logic signed [SEGMENT_WIDTH-1:0] part_i,
        logic signed [SEGMENT_WIDTH-1:0] part_q
    );
        logic [SEGMENT_WIDTH-2:0] absolute_i;
        logic [SEGMENT_WIDTH-2:0] absolute_q;
        logic [SEGMENT_WIDTH-2:0] larger;
        logic [SEGMENT_WIDTH-2:0] smaller;
        absolute_i = (SEGMENT_WIDTH-1)'(part_i[SEGMENT_WIDTH-1] ? -part_i : part_i);
        absolute_q = (SEGMENT_WIDTH-1)'(part_q[SEGMENT_WIDTH-1] ? -part_q : part_q);
        if (absolute_i >= absolute_q) begin
            larger  = absolute_i;
            smaller = absolute_q;
        end else begin
            larger  = absolute_q;
            smaller = absolute_i;
        end
        return MAGNITUDE_WIDTH'(larger) + MAGNITUDE_WIDTH'(smaller >> 1);
    endfunction

    // ------------------------------------------------------------------------
    // Hypothesis valid, stages 2 to 5
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            valid_stage2     <= 1'b0;
            valid_stage3     <= 1'b0;
            valid_stage4     <= 1'b0;
            hypothesis_valid <= 1'b0;
        end else begin
            valid_stage2     <= symbol_valid;
            valid_stage3     <= valid_stage2;
            valid_stage4     <= valid_stage3;
            hypothesis_valid <= valid_stage4;
        end
    end

    // ------------------------------------------------------------------------
    // Magnitudes, edge 6, and two half sums, edge 7
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        for (int s = 0; s < SEGMENTS; s++) begin
            magnitude[s] <= segment_magnitude(segment_i[s], segment_q[s]);
        end
    end

    // The last addition of the detection sum moves into the compare stage,
    // because eight magnitudes in one stage missed the slow corner.
    always_comb begin
        lower_sum_next = '0;
        upper_sum_next = '0;
        for (int s = 0; s < SEGMENTS; s++) begin
            if (s < LOWER_SEGMENTS) begin
                lower_sum_next += SUM_WIDTH'(magnitude[s]);
            end else begin
                upper_sum_next += SUM_WIDTH'(magnitude[s]);
            end
        end
    end

    always_ff @(posedge clk) begin
        lower_sum <= lower_sum_next;
        upper_sum <= upper_sum_next;
    end

    // The enable travels with its hypothesis
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            valid_stage6  <= 1'b0;
            valid_stage7  <= 1'b0;
            enable_stage6 <= 1'b0;
            enable_stage7 <= 1'b0;
        end else begin
            valid_stage6  <= hypothesis_valid;
            valid_stage7  <= valid_stage6;
            enable_stage6 <= detector_enable;
            enable_stage7 <= enable_stage6;
        end
    end

    // ------------------------------------------------------------------------
    // Threshold, hold-off and strobe, edge 8
    // ------------------------------------------------------------------------

    assign detection_sum = (SUM_WIDTH + 1)'(lower_sum) + (SUM_WIDTH + 1)'(upper_sum);
    assign crossing      = valid_stage7 && enable_stage7 && (17'(detection_sum) >= 17'(threshold));
    assign strobe_next   = crossing && (holdoff == 3'd0);

    // Hold-off covers the HOLDOFF_LENGTH valid hypotheses after a strobe,
    // whether or not the strobe starts a capture
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            detect_strobe <= 1'b0;
            holdoff       <= 3'd0;
        end else begin
            detect_strobe <= strobe_next;
            if (!enable_stage7) begin
                holdoff <= 3'd0;
            end else if (strobe_next) begin
                holdoff <= 3'(HOLDOFF_LENGTH);
            end else if (valid_stage7 && holdoff != 3'd0) begin
                holdoff <= holdoff - 3'd1;
            end
        end
    end

    // The port has its own copy of the strobe, placed next to the pin at the
    // east edge, because the detector sits in the west column. Synthesis
    // must not merge it with detect_strobe.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            port_strobe <= 1'b0;
        end else begin
            port_strobe <= strobe_next;
        end
    end

endmodule
