// ============================================================================
// segment_store.sv  Requantized segment sums into four macros
// ============================================================================

module segment_store
    import fidenza_pkg::*;
(
    input  logic                            clk,
    input  logic                            scan_en,
    input  logic signed [SEGMENT_WIDTH-1:0] segment_i [SEGMENTS],
    input  logic signed [SEGMENT_WIDTH-1:0] segment_q [SEGMENTS],
    input  logic                            write_enable,
    input  logic [8:0]                      write_address,
    input  logic                            read_enable,
    input  logic [8:0]                      read_address,
    output logic [31:0]                     read_data [4]
);

    logic        store_enable;
    logic [8:0]  store_address;
    logic [15:0] segment_word [SEGMENTS];

    // Halve and clamp to plus or minus 127
    function automatic logic [7:0] store_value(logic signed [SEGMENT_WIDTH-1:0] part);
        logic signed [SEGMENT_WIDTH-2:0] half;
        half = (SEGMENT_WIDTH-1)'(part >>> 1);
        if (half > 127) begin
            return 8'd127;
        end else if (half < -127) begin
            return 8'h81;
        end else begin
            return half[7:0];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Store words, edge 6
    // ------------------------------------------------------------------------

    // The word and address registers load only with a write
    logic word_clk;

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge clk) begin
        store_enable <= write_enable;
    end

    always_ff @(posedge word_clk) begin
        assert ($isunknown(word_clk) || write_enable || scan_en);
        store_address <= write_address;
        for (int s = 0; s < SEGMENTS; s++) begin
            segment_word[s] <= {store_value(segment_q[s]), store_value(segment_i[s])};
        end
    end

    // ------------------------------------------------------------------------
    // Macros, segments 2m and 2m + 1 in macro m
    // ------------------------------------------------------------------------

    // Each port is clocked only in a cycle with an access, because the
    // macro's view charges every clock edge whatever its select says.
    for (genvar m = 0; m < 4; m++) begin : g_ram
        logic [31:0] write_data;
        logic        write_clk;
        logic        read_clk;

        clock_gate u_write_gate (
            .clk         (clk),
            .enable      (store_enable),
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
            assert ($isunknown(write_clk) || store_enable || scan_en);
        end

        always_ff @(posedge read_clk) begin
            assert ($isunknown(read_clk) || read_enable || scan_en);
        end

        for (genvar h = 0; h < 2; h++) begin : g_half
            if (2 * m + h < SEGMENTS) begin : g_segment
                assign write_data[16*h +: 16] = segment_word[2*m+h];
            end else begin : g_absent
                assign write_data[16*h +: 16] = 16'd0;
            end
        end

        sram_512x32 u_ram (
            .clk           (clk),
            .write_clk     (write_clk),
            .read_clk      (read_clk),
            .write_enable  (store_enable),
            .write_address (store_address),
            .write_data    (write_data),
            .read_enable   (read_enable),
            .read_address  (read_address),
            .read_data     (read_data[m])
        );
    end

endmodule
