// ============================================================================
// fidenza_acq.sv  Superframe header acquisition engine, top level
// ============================================================================

module fidenza_acq
    import fidenza_pkg::*;
(
    // Symbol clock and reset
    input  logic        sym_clk,
    input  logic        sym_rst_n,

    // Sample input
    input  logic        sample_valid,
    input  logic [7:0]  sample_i,
    input  logic [7:0]  sample_q,

    // Coarse strobe and result stream
    output logic        detect_strobe,
    output logic        result_valid,
    input  logic        result_ready,
    output logic [63:0] result_data,

    // APB3
    input  logic        apb_pclk,
    input  logic        apb_presetn,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [7:0]  apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // Test
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic sym_reset_n;
    logic apb_reset_n;
    logic apb_reset_sym_n;

    reset_synchronizer u_sym_reset (
        .clk         (sym_clk),
        .reset_in_n  (sym_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (sym_reset_n)
    );

    reset_synchronizer u_apb_reset (
        .clk         (apb_pclk),
        .reset_in_n  (apb_presetn),
        .test_mode   (test_mode),
        .reset_out_n (apb_reset_n)
    );

    // The APB domain's own reset, the one that clears its registers, seen in
    // the symbol domain and held there for two symbol cycles after its
    // release
    reset_synchronizer u_apb_reset_sym (
        .clk         (sym_clk),
        .reset_in_n  (apb_reset_n),
        .test_mode   (test_mode),
        .reset_out_n (apb_reset_sym_n)
    );

    // Scan chains are stitched in the layout
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Configuration and status, symbol side
    // ------------------------------------------------------------------------

    logic        engine_run;
    logic [15:0] config_threshold;
    logic [7:0]  config_pretrigger;
    logic [19:0] config_superframe_length;
    logic [4:0]  config_accumulation_count;
    logic [1:0]  config_gain;

    logic        engine_idle;
    logic [2:0]  engine_state;
    logic [15:0] suppressed_count;
    logic [7:0]  acquisition_number;
    logic [7:0]  records_sent;
    logic [7:0]  records_dropped;

    // ------------------------------------------------------------------------
    // Input stage and delay line
    // ------------------------------------------------------------------------

    logic       symbol_valid;
    logic [3:0] symbol_i;
    logic [3:0] symbol_q;

    sample_input u_sample_input (
        .clk          (sym_clk),
        .reset_n      (sym_reset_n),
        .sample_valid (sample_valid),
        .sample_i     (sample_i),
        .sample_q     (sample_q),
        .gain         (config_gain),
        .symbol_valid (symbol_valid),
        .symbol_i     (symbol_i),
        .symbol_q     (symbol_q)
    );

    logic        [7:0]               shift_chain [SEGMENTS+1];
    logic signed [SEGMENT_WIDTH-1:0] segment_i   [SEGMENTS];
    logic signed [SEGMENT_WIDTH-1:0] segment_q   [SEGMENTS];

    assign shift_chain[0] = {symbol_q, symbol_i};

    for (genvar s = 0; s < SEGMENTS; s++) begin : g_slice
        segment_correlator #(
            .SEGMENT_INDEX (s)
        ) u_slice (
            .clk          (sym_clk),
            .scan_en      (scan_en),
            .shift_enable (symbol_valid),
            .shift_in     (shift_chain[s]),
            .shift_out    (shift_chain[s+1]),
            .segment_i    (segment_i[s]),
            .segment_q    (segment_q[s])
        );
    end

    // ------------------------------------------------------------------------
    // Coarse detection and capture
    // ------------------------------------------------------------------------

    logic hypothesis_valid;
    logic detector_enable;
    logic coarse_strobe;

    coarse_detector u_coarse_detector (
        .clk              (sym_clk),
        .reset_n          (sym_reset_n),
        .symbol_valid     (symbol_valid),
        .segment_i        (segment_i),
        .segment_q        (segment_q),
        .threshold        (config_threshold),
        .detector_enable  (detector_enable),
        .hypothesis_valid (hypothesis_valid),
        .detect_strobe    (coarse_strobe),
        .port_strobe      (detect_strobe)
    );

    logic       store_write_enable;
    logic [8:0] store_write_address;
    logic       window_start;
    logic       window_bank;
    logic [7:0] window_offset;
    logic       window_first;
    logic       window_last;
    logic       bank_release;
    logic       estimate_valid;
    logic [7:0] peak_position;
    logic       field_valid;
    logic       field_first;
    logic       field_last;
    logic       format_valid;
    logic       record_enable;

    capture_control u_capture_control (
        .clk                 (sym_clk),
        .reset_n             (sym_reset_n),
        .run                 (engine_run),
        .pretrigger          (config_pretrigger),
        .superframe_length   (config_superframe_length),
        .accumulation_count  (config_accumulation_count),
        .hypothesis_valid    (hypothesis_valid),
        .detect_strobe       (coarse_strobe),
        .detector_enable     (detector_enable),
        .store_write_enable  (store_write_enable),
        .store_write_address (store_write_address),
        .window_start        (window_start),
        .window_bank         (window_bank),
        .window_offset       (window_offset),
        .window_first        (window_first),
        .window_last         (window_last),
        .bank_release        (bank_release),
        .estimate_valid      (estimate_valid),
        .peak_position       (peak_position),
        .field_valid         (field_valid),
        .field_first         (field_first),
        .field_last          (field_last),
        .format_valid        (format_valid),
        .record_enable       (record_enable),
        .engine_idle         (engine_idle),
        .engine_state        (engine_state),
        .suppressed_count    (suppressed_count),
        .acquisition_number  (acquisition_number)
    );

    // ------------------------------------------------------------------------
    // Segment store
    // ------------------------------------------------------------------------

    logic        store_read_enable;
    logic [8:0]  store_read_address;
    logic [31:0] store_read_data [4];

    segment_store u_segment_store (
        .clk              (sym_clk),
        .scan_en          (scan_en),
        .segment_i        (segment_i),
        .segment_q        (segment_q),
        .write_enable     (store_write_enable),
        .write_address    (store_write_address),
        .read_enable      (store_read_enable),
        .read_address     (store_read_address),
        .read_data        (store_read_data)
    );

    // ------------------------------------------------------------------------
    // Frequency engine
    // ------------------------------------------------------------------------

    logic                     bins_valid;
    logic [7:0]               bins_position;
    logic [1:0]               bins_phase;
    logic                     bins_first;
    logic                     bins_last;
    logic signed [12:0]       bin_re [4];
    logic signed [12:0]       bin_im [4];

    fft16 u_fft16 (
        .clk                (sym_clk),
        .reset_n            (sym_reset_n),
        .scan_en            (scan_en),
        .window_start       (window_start),
        .window_bank        (window_bank),
        .window_offset      (window_offset),
        .window_first       (window_first),
        .window_last        (window_last),
        .read_enable        (store_read_enable),
        .read_address       (store_read_address),
        .read_data          (store_read_data),
        .bank_release       (bank_release),
        .bins_valid         (bins_valid),
        .bins_position      (bins_position),
        .bins_phase         (bins_phase),
        .bins_first         (bins_first),
        .bins_last          (bins_last),
        .bin_re             (bin_re),
        .bin_im             (bin_im)
    );

    logic        energy_valid;
    logic [7:0]  energy_position;
    logic [1:0]  energy_phase;
    logic        energy_last;
    logic [15:0] energy [4];
    logic        energy_saturated;
    logic        fetch_enable;
    logic [7:0]  fetch_position;
    logic [3:0]  fetch_bin;
    logic        fetch_data_valid;
    logic [15:0] fetch_data;

    energy_accumulator u_energy_accumulator (
        .clk                (sym_clk),
        .reset_n            (sym_reset_n),
        .scan_en            (scan_en),
        .accumulation_count (config_accumulation_count),
        .bins_valid         (bins_valid),
        .bins_position      (bins_position),
        .bins_phase         (bins_phase),
        .bins_first         (bins_first),
        .bins_last          (bins_last),
        .bin_re             (bin_re),
        .bin_im             (bin_im),
        .energy_valid       (energy_valid),
        .energy_position    (energy_position),
        .energy_phase       (energy_phase),
        .energy_last        (energy_last),
        .energy             (energy),
        .energy_saturated   (energy_saturated),
        .fetch_enable       (fetch_enable),
        .fetch_position     (fetch_position),
        .fetch_bin          (fetch_bin),
        .fetch_data_valid   (fetch_data_valid),
        .fetch_data         (fetch_data)
    );

    logic [3:0]  peak_bin;
    logic [8:0]  timing_offset;
    logic [7:0]  timing_fraction;
    logic [7:0]  frequency_fraction;
    logic [15:0] peak_energy;
    logic [3:0]  estimate_flags;

    peak_search u_peak_search (
        .clk                (sym_clk),
        .reset_n            (sym_reset_n),
        .scan_en            (scan_en),
        .pretrigger         (config_pretrigger),
        .energy_valid       (energy_valid),
        .energy_position    (energy_position),
        .energy_phase       (energy_phase),
        .energy_last        (energy_last),
        .energy             (energy),
        .energy_saturated   (energy_saturated),
        .fetch_enable       (fetch_enable),
        .fetch_position     (fetch_position),
        .fetch_bin          (fetch_bin),
        .fetch_data_valid   (fetch_data_valid),
        .fetch_data         (fetch_data),
        .estimate_valid     (estimate_valid),
        .peak_position      (peak_position),
        .peak_bin           (peak_bin),
        .timing_offset      (timing_offset),
        .timing_fraction    (timing_fraction),
        .frequency_fraction (frequency_fraction),
        .peak_energy        (peak_energy),
        .estimate_flags     (estimate_flags)
    );

    // ------------------------------------------------------------------------
    // Format despreader
    // ------------------------------------------------------------------------

    logic [3:0]  format_index;
    logic [15:0] format_metric;
    logic [15:0] runner_up_metric;

    format_despreader u_format_despreader (
        .clk                (sym_clk),
        .reset_n            (sym_reset_n),
        .scan_en            (scan_en),
        .symbol_valid       (symbol_valid),
        .symbol_i           (symbol_i),
        .symbol_q           (symbol_q),
        .peak_bin           (peak_bin),
        .frequency_fraction (frequency_fraction),
        .frequency_flat     (estimate_flags[2]),
        .field_valid        (field_valid),
        .field_first        (field_first),
        .field_last         (field_last),
        .format_valid       (format_valid),
        .format_index       (format_index),
        .format_metric      (format_metric),
        .runner_up_metric   (runner_up_metric)
    );

    // ------------------------------------------------------------------------
    // Result stream
    // ------------------------------------------------------------------------

    result_stream u_result_stream (
        .clk                (sym_clk),
        .reset_n            (sym_reset_n),
        .scan_en            (scan_en),
        .record_enable      (record_enable),
        .acquisition_number (acquisition_number),
        .estimate_valid     (estimate_valid),
        .timing_offset      (timing_offset),
        .timing_fraction    (timing_fraction),
        .peak_bin           (peak_bin),
        .frequency_fraction (frequency_fraction),
        .peak_energy        (peak_energy),
        .estimate_flags     (estimate_flags),
        .format_valid       (format_valid),
        .format_index       (format_index),
        .format_metric      (format_metric),
        .runner_up_metric   (runner_up_metric),
        .result_valid       (result_valid),
        .result_ready       (result_ready),
        .result_data        (result_data),
        .records_sent       (records_sent),
        .records_dropped    (records_dropped)
    );

    // ------------------------------------------------------------------------
    // APB registers and clock-domain crossing
    // ------------------------------------------------------------------------

    apb_registers u_apb_registers (
        .apb_clk                   (apb_pclk),
        .apb_reset_n               (apb_reset_n),
        .apb_psel                  (apb_psel),
        .apb_penable               (apb_penable),
        .apb_pwrite                (apb_pwrite),
        .apb_paddr                 (apb_paddr),
        .apb_pwdata                (apb_pwdata),
        .apb_prdata                (apb_prdata),
        .apb_pready                (apb_pready),
        .apb_pslverr               (apb_pslverr),
        .scan_en                   (scan_en),
        .sym_clk                   (sym_clk),
        .sym_reset_n               (sym_reset_n),
        .apb_reset_sym_n           (apb_reset_sym_n),
        .engine_run                (engine_run),
        .config_threshold          (config_threshold),
        .config_pretrigger         (config_pretrigger),
        .config_superframe_length  (config_superframe_length),
        .config_accumulation_count (config_accumulation_count),
        .config_gain               (config_gain),
        .engine_idle               (engine_idle),
        .engine_state              (engine_state),
        .suppressed_count          (suppressed_count),
        .acquisition_number        (acquisition_number),
        .records_sent              (records_sent),
        .records_dropped           (records_dropped)
    );

endmodule
