// ============================================================================
// result_stream.sv  Record formatting and two-entry output buffer
// ============================================================================

module result_stream (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        record_enable,
    input  logic [7:0]  acquisition_number,

    // Estimate record
    input  logic        estimate_valid,
    input  logic [8:0]  timing_offset,
    input  logic [7:0]  timing_fraction,
    input  logic [3:0]  peak_bin,
    input  logic [7:0]  frequency_fraction,
    input  logic [15:0] peak_energy,
    input  logic [3:0]  estimate_flags,

    // Format record
    input  logic        format_valid,
    input  logic [3:0]  format_index,
    input  logic [15:0] format_metric,
    input  logic [15:0] runner_up_metric,

    // Stream
    output logic        result_valid,
    input  logic        result_ready,
    output logic [63:0] result_data,

    // Counts
    output logic [7:0]  records_sent,
    output logic [7:0]  records_dropped
);

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------

    // Type 01 is an estimate and 10 a format record. An entry keeps bit 63
    // and the fields, and bit 62 is rebuilt as it enters the output register.
    logic [62:0] estimate_entry;
    logic [62:0] format_entry;
    logic [62:0] new_entry;

    assign estimate_entry = {1'b0, acquisition_number, estimate_flags, peak_energy,
                             frequency_fraction, peak_bin, timing_fraction, 5'd0,
                             timing_offset};
    assign format_entry   = {1'b1, acquisition_number, 18'd0, runner_up_metric,
                             format_metric, format_index};
    assign new_entry      = format_valid ? format_entry : estimate_entry;

    // ------------------------------------------------------------------------
    // Buffer
    // ------------------------------------------------------------------------

    // The output register is the head of the buffer and the tail entry sits
    // behind it. A record that arrives with both full is dropped, even when
    // the head leaves in the same cycle.
    logic        take;
    logic        push;
    logic        drop;
    logic        pop;
    logic        advance;
    logic        fill;
    logic        out_valid;
    logic        tail_valid;
    logic [62:0] tail_entry;
    logic [62:0] fill_entry;
    logic [63:0] fill_word;
    logic [63:0] out_data;
    logic [7:1]  records_sent_next;
    logic        out_clk;

    assign take = record_enable & (estimate_valid | format_valid);
    assign push = take & ~(out_valid & tail_valid);
    assign drop = take & out_valid & tail_valid;
    assign pop  = out_valid & result_ready;

    // Next output word, formatted before the register
    assign fill       = tail_valid | push;
    assign fill_entry = tail_valid ? tail_entry : new_entry;
    assign fill_word  = fill ? {fill_entry[62], ~fill_entry[62], fill_entry[61:0]} : 64'd0;

    // The output register and the transfer count advance when the head
    // leaves or is empty. result_ready arrives 6 ns into the cycle, so it
    // reaches the gate's enable and the tail valid bit only, and no data or
    // count input. The gate needs no reset term, because the reset clears
    // out_valid, which holds it open.
    assign advance = result_ready | ~out_valid;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk or negedge reset_n) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
            out_data  <= 64'd0;
        end else begin
            out_valid <= fill;
            out_data  <= fill_word;
        end
    end

    // The tail loads on every push behind a full output register. When the
    // head leaves in the same cycle, the record goes to the output instead
    // and the copy is not used.
    always_ff @(posedge clk) begin
        if (push & out_valid) begin
            tail_entry <= new_entry;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            tail_valid <= 1'b0;
        end else begin
            assert (!(estimate_valid & format_valid));
            tail_valid <= ~pop & (tail_valid | (push & out_valid));
        end
    end

    // ------------------------------------------------------------------------
    // Counts
    // ------------------------------------------------------------------------

    // records_sent_next is bits 7 to 1 of records_sent + 1, so that a
    // transfer only loads registers. Bit 0 of the sum is ~records_sent[0]
    // and needs no flop, which also avoids a flop that resets to 1 (SG13G2
    // has none with set alone). Behind the output gate, a full output
    // register that advances is a transfer.
    always_ff @(posedge out_clk or negedge reset_n) begin
        if (!reset_n) begin
            records_sent      <= 8'd0;
            records_sent_next <= 7'd0;
        end else if (out_valid) begin
            records_sent      <= {records_sent_next, ~records_sent[0]};
            records_sent_next <= records_sent[0] ? records_sent_next : records_sent_next + 7'd1;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            records_dropped <= 8'd0;
        end else if (drop) begin
            records_dropped <= records_dropped + 8'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------

    assign result_valid = out_valid;
    assign result_data  = out_data;

endmodule
