// ============================================================================
// energy_accumulator.sv  Bin energies accumulated over windows
// ============================================================================

module energy_accumulator
    import fidenza_pkg::*;
(
    input  logic               clk,
    input  logic               reset_n,
    input  logic               scan_en,
    input  logic [4:0]         accumulation_count,

    // Bin beats from fft16
    input  logic               bins_valid,
    input  logic [7:0]         bins_position,
    input  logic [1:0]         bins_phase,
    input  logic               bins_first,
    input  logic               bins_last,
    input  logic signed [12:0] bin_re [4],
    input  logic signed [12:0] bin_im [4],

    // Accumulated beats
    output logic               energy_valid,
    output logic [7:0]         energy_position,
    output logic [1:0]         energy_phase,
    output logic               energy_last,
    output logic [15:0]        energy [4],
    output logic               energy_saturated,

    // Neighbour fetch
    input  logic               fetch_enable,
    input  logic [7:0]         fetch_position,
    input  logic [3:0]         fetch_bin,
    output logic               fetch_data_valid,
    output logic [15:0]        fetch_data
);

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    // The enable is an OR of registers of this unit and its neighbours, so it
    // is stable before the gate latch opens. It includes the reset so that
    // the registers behind the gate see an edge while the reset is low.
    logic beat_valid;
    logic square_valid;
    logic sum_valid;
    logic scaled_valid;
    logic fetch_pending;
    logic gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (bins_valid | beat_valid | square_valid | sum_valid | scaled_valid | energy_valid
                      | fetch_enable | fetch_pending | fetch_data_valid | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    // The beats cross a macro row from the transform, so they are registered
    // before the squares.
    logic               beat_first;
    logic               beat_last;
    logic [7:0]         beat_position;
    logic [1:0]         beat_phase;
    logic signed [12:0] beat_re [4];
    logic signed [12:0] beat_im [4];

    always_ff @(posedge gated_clk) begin
        beat_first    <= bins_first;
        beat_last     <= bins_last;
        beat_position <= bins_position;
        beat_phase    <= bins_phase;
        beat_re       <= bin_re;
        beat_im       <= bin_im;
    end

    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= bins_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulator memories
    // ------------------------------------------------------------------------

    // Macro m holds bins 4m + 2h and 4m + 2h + 1 at address {position, h}.
    // A beat of phase t reads {position, t[1]} when t is even, and the odd
    // beat writes the word back, so no word is read in the cycle it is
    // written. The read leaves the squares stage, two cycles before the
    // scaled stage takes its data.
    logic        read_enable;
    logic [8:0]  read_address;
    logic [31:0] read_data [4];
    logic        write_enable;
    logic [8:0]  write_address;
    logic [15:0] energy_previous [4];

    assign read_enable   = (square_valid && !square_first && !square_phase[0]) || fetch_enable;
    assign read_address  = fetch_enable ? {fetch_position, fetch_bin[1]} : {square_position, square_phase[1]};
    assign write_enable  = energy_valid && energy_phase[0];
    assign write_address = {energy_position, energy_phase[1]};

    // Each port has a gate of its own on the free clock, open only in a
    // cycle with an access. Both enables are terms of the unit gate's enable.
    for (genvar m = 0; m < 4; m++) begin : g_ram
        logic write_clk;
        logic read_clk;

        clock_gate u_write_gate (
            .clk         (clk),
            .enable      (write_enable),
            .test_enable (scan_en),
            .gated_clk   (write_clk)
        );

        clock_gate u_read_gate (
            .clk         (clk),
            .enable      (read_enable),
            .test_enable (scan_en),
            .gated_clk   (read_clk)
        );

        // Port edges only with an access or in scan shift. The unknown
        // edge of a gate before its first enable is not checked.
        always_ff @(posedge write_clk) begin
            assert ($isunknown(write_clk) || write_enable || scan_en);
        end

        always_ff @(posedge read_clk) begin
            assert ($isunknown(read_clk) || read_enable || scan_en);
        end

        sram_512x32 u_ram (
            .clk           (gated_clk),
            .write_clk     (write_clk),
            .read_clk      (read_clk),
            .write_enable  (write_enable),
            .write_address (write_address),
            .write_data    ({energy[m], energy_previous[m]}),
            .read_enable   (read_enable),
            .read_address  (read_address),
            .read_data     (read_data[m])
        );
    end

    // ------------------------------------------------------------------------
    // Squares
    // ------------------------------------------------------------------------

    // A 22-bit energy bounds each part to plus or minus 2047, so the squares
    // take the low 12 bits. Bit 1 of a square is always zero and is not
    // stored.
    logic [21:0] product_re [4];
    logic [21:0] product_im [4];
    logic [20:0] square_re [4];
    logic [20:0] square_im [4];
    logic        square_first;
    logic        square_last;
    logic [7:0]  square_position;
    logic [1:0]  square_phase;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            product_re[i] = 22'(signed'(beat_re[i][11:0])) * 22'(signed'(beat_re[i][11:0]));
            product_im[i] = 22'(signed'(beat_im[i][11:0])) * 22'(signed'(beat_im[i][11:0]));
        end
    end

    always_ff @(posedge gated_clk) begin
        for (int i = 0; i < 4; i++) begin
            square_re[i] <= {product_re[i][21:2], product_re[i][0]};
            square_im[i] <= {product_im[i][21:2], product_im[i][0]};
        end
        square_first    <= beat_first;
        square_last     <= beat_last;
        square_position <= beat_position;
        square_phase    <= beat_phase;
    end

    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            square_valid <= 1'b0;
        end else begin
            square_valid <= beat_valid;
            // Bin energies fit 22 bits
            if (beat_valid) begin
                for (int i = 0; i < 4; i++) begin
                    assert (int'(beat_re[i]) * int'(beat_re[i]) + int'(beat_im[i]) * int'(beat_im[i]) < 4194304);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bin energy, E = re^2 + im^2
    // ------------------------------------------------------------------------

    // The scaling shifts by at least ENERGY_SHIFT bits, so the low bits of
    // the energy are not stored. The range starts at 0, so that the bits
    // keep the same names in every tool that reads the RTL.
    logic [21:0]              bin_energy [4];
    logic [21-ENERGY_SHIFT:0] energy_sum [4];
    logic                     sum_first;
    logic                     sum_last;
    logic [7:0]               sum_position;
    logic [1:0]               sum_phase;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            bin_energy[i] = {square_re[i][20:1], 1'b0, square_re[i][0]} + {square_im[i][20:1], 1'b0, square_im[i][0]};
        end
    end

    always_ff @(posedge gated_clk) begin
        for (int i = 0; i < 4; i++) begin
            energy_sum[i] <= bin_energy[i][21:ENERGY_SHIFT];
        end
        sum_first    <= square_first;
        sum_last     <= square_last;
        sum_position <= square_position;
        sum_phase    <= square_phase;
    end

    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= square_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Scaling, e = E >> (5 + ceil(log2 N))
    // ------------------------------------------------------------------------

    logic [2:0]  scaling_shift;
    logic [16:0] scaled [4];
    logic        scaled_first;
    logic        scaled_last;
    logic [7:0]  scaled_position;
    logic [1:0]  scaled_phase;

    // Shift beyond ENERGY_SHIFT, ceil(log2 N)
    assign scaling_shift = count_shift(accumulation_count);

    always_ff @(posedge gated_clk) begin
        for (int i = 0; i < 4; i++) begin
            scaled[i] <= 17'(energy_sum[i] >> scaling_shift);
        end
        scaled_first    <= sum_first;
        scaled_last     <= sum_last;
        scaled_position <= sum_position;
        scaled_phase    <= sum_phase;
    end

    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            scaled_valid <= 1'b0;
        end else begin
            scaled_valid <= sum_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Saturating accumulation, A = min(A + e, 65535)
    // ------------------------------------------------------------------------

    // The first window writes without reading, so its stored value is zero
    logic [15:0] stored [4];
    logic [17:0] total [4];
    logic [3:0]  saturated;
    logic [3:0]  saturated_bins;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            if (scaled_first) begin
                stored[i] = '0;
            end else if (scaled_phase[0]) begin
                stored[i] = read_data[i][31:16];
            end else begin
                stored[i] = read_data[i][15:0];
            end
            total[i]     = 18'(stored[i]) + 18'(scaled[i]);
            saturated[i] = total[i] >= 18'd65535;
        end
    end

    // energy holds the newest beat and energy_previous the one before, which
    // after an odd beat is the even half of the word to write.
    always_ff @(posedge gated_clk) begin
        for (int i = 0; i < 4; i++) begin
            if (saturated[i]) begin
                energy[i] <= 16'hffff;
            end else begin
                energy[i] <= total[i][15:0];
            end
            energy_previous[i] <= energy[i];
        end
        saturated_bins  <= saturated;
        energy_last     <= scaled_last;
        energy_position <= scaled_position;
        energy_phase    <= scaled_phase;
    end

    // Flags of the four bins, ORed after their registers
    assign energy_saturated = |saturated_bins;

    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            energy_valid <= 1'b0;
        end else begin
            energy_valid <= scaled_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Neighbour fetch, data two cycles after the request
    // ------------------------------------------------------------------------

    logic [2:0] fetch_pending_select;
    logic [2:0] fetch_select;

    always_ff @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            fetch_pending    <= 1'b0;
            fetch_data_valid <= 1'b0;
        end else begin
            fetch_pending    <= fetch_enable;
            fetch_data_valid <= fetch_pending;
            // Fetches start after the last write of the last window
            if (fetch_enable) begin
                assert (!(bins_valid || beat_valid || square_valid || sum_valid || scaled_valid || energy_valid));
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        fetch_pending_select <= {fetch_bin[3:2], fetch_bin[0]};
        fetch_select         <= fetch_pending_select;
    end

    assign fetch_data = fetch_select[0] ? read_data[fetch_select[2:1]][31:16]
                                        : read_data[fetch_select[2:1]][15:0];

endmodule
