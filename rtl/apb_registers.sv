// ============================================================================
// apb_registers.sv  APB3 registers, configuration load and status crossing
// ============================================================================

module apb_registers
    import fidenza_pkg::*;
(
    // APB3
    input  logic        apb_clk,
    input  logic        apb_reset_n,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [7:0]  apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    input  logic        scan_en,

    // Symbol domain
    input  logic        sym_clk,
    input  logic        sym_reset_n,
    input  logic        apb_reset_sym_n,
    output logic        engine_run,
    output logic [15:0] config_threshold,
    output logic [7:0]  config_pretrigger,
    output logic [19:0] config_superframe_length,
    output logic [4:0]  config_accumulation_count,
    output logic [1:0]  config_gain,
    input  logic        engine_idle,
    input  logic [2:0]  engine_state,
    input  logic [15:0] suppressed_count,
    input  logic [7:0]  acquisition_number,
    input  logic [7:0]  records_sent,
    input  logic [7:0]  records_dropped
);

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------

    // Seven signals cross, each through one synchronizer:
    //
    //   request              APB to symbol   load request, level
    //   load_acknowledge     symbol to APB   load acknowledge, level
    //   configured           symbol to APB   loaded configuration, STATUS[2]
    //   status_toggle        symbol to APB   status handshake request
    //   status_acknowledge   APB to symbol   status handshake acknowledge
    //   apb_reset_sym_n      APB to symbol   APB-domain reset, as a level
    //   apb_settled          symbol to APB   settled after that reset
    //
    // The load is a four-phase handshake. The request changes only while it
    // equals the acknowledge, so it stays high until the acknowledge has
    // risen and rises again only after it has fallen, whatever the clock
    // ratio. The symbol side copies the RWL registers three cycles before it
    // raises the acknowledge, and they cannot be written while the request
    // is high, so they cross as held data.
    //
    // The acknowledge differs from configured only after a reset of the
    // symbol domain, which sets it. A request that is high then is
    // acknowledged without a load, so the engine stays idle, and a request
    // that is low cannot rise before the symbol side has seen it low.
    //
    // The status word crosses as held data. The symbol side loads status_hold
    // only when the handshake is idle and then toggles status_toggle, and
    // loads it again only after the APB side has copied it and returned the
    // toggle. status_hold has no reset, so a reset of the symbol domain never
    // changes it under an APB copy.

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [7:0]  ADDRESS_ID           = 8'h00;
    localparam logic [7:0]  ADDRESS_CONTROL      = 8'h04;
    localparam logic [7:0]  ADDRESS_THRESHOLD    = 8'h08;
    localparam logic [7:0]  ADDRESS_WINDOW       = 8'h0C;
    localparam logic [7:0]  ADDRESS_SUPERFRAME   = 8'h10;
    localparam logic [7:0]  ADDRESS_ACCUMULATION = 8'h14;
    localparam logic [7:0]  ADDRESS_INPUT        = 8'h18;
    localparam logic [7:0]  ADDRESS_STATUS       = 8'h1C;
    localparam logic [7:0]  ADDRESS_SUPPRESSED   = 8'h20;

    localparam logic [31:0] BLOCK_ID             = 32'h4644_4101;
    localparam logic [15:0] RESET_THRESHOLD      = 16'hFFFF;
    localparam logic [7:0]  RESET_PRETRIGGER     = 8'd128;
    localparam logic [19:0] RESET_SUPERFRAME     = 20'd612540;
    localparam logic [3:0]  RESET_ACCUMULATION   = 4'd3;

    typedef struct packed {
        logic [15:0] suppressed;
        logic [7:0]  dropped;
        logic [7:0]  sent;
        logic [7:0]  acquisition;
        logic [2:0]  state;
        logic        busy;
    } status_t;

    // ------------------------------------------------------------------------
    // Transfer decode
    // ------------------------------------------------------------------------

    logic        enable;
    logic        request;
    logic        acknowledge;
    logic        loaded;
    logic [15:0] threshold;
    logic [7:0]  pretrigger;
    logic [19:0] superframe_length;
    logic [3:0]  accumulation;
    logic [1:0]  gain;
    status_t     status_copy;

    logic        mapped;
    logic        read_only;
    logic        configuration;
    logic        error;
    logic [31:0] read_value;

    always_comb begin
        mapped        = 1'b1;
        read_only     = 1'b0;
        configuration = 1'b0;
        read_value    = 32'd0;
        case (apb_paddr)
            ADDRESS_ID: begin
                read_only  = 1'b1;
                read_value = BLOCK_ID;
            end
            ADDRESS_CONTROL: begin
                read_value = {31'd0, enable};
            end
            ADDRESS_THRESHOLD: begin
                configuration = 1'b1;
                read_value    = {16'd0, threshold};
            end
            ADDRESS_WINDOW: begin
                configuration = 1'b1;
                read_value    = {24'd0, pretrigger};
            end
            ADDRESS_SUPERFRAME: begin
                configuration = 1'b1;
                read_value    = {12'd0, superframe_length};
            end
            ADDRESS_ACCUMULATION: begin
                configuration = 1'b1;
                read_value    = {28'd0, accumulation};
            end
            ADDRESS_INPUT: begin
                configuration = 1'b1;
                read_value    = {30'd0, gain};
            end
            ADDRESS_STATUS: begin
                read_only  = 1'b1;
                read_value = {status_copy.dropped, status_copy.sent, status_copy.acquisition,
                              1'b0, status_copy.state, status_copy.busy,
                              loaded, request, enable};
            end
            ADDRESS_SUPPRESSED: begin
                read_only  = 1'b1;
                read_value = {16'd0, status_copy.suppressed};
            end
            default: begin
                mapped = 1'b0;
            end
        endcase
    end

    assign error = ~mapped | (apb_pwrite & (read_only | (configuration & (enable | request | loaded))));

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------

    // Ready follows select by one cycle, so a transfer that starts before the
    // end of reset completes with wait states instead of stalling. The bank
    // enable is set for the access cycle of an accepted write.
    logic bank_write;

    always_ff @(posedge apb_clk or negedge apb_reset_n) begin
        if (!apb_reset_n) begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            bank_write  <= 1'b0;
        end else begin
            apb_pready  <= apb_psel;
            apb_pslverr <= apb_psel & error;
            bank_write  <= apb_psel & apb_pwrite & ~error & ~(apb_penable & apb_pready);
        end
    end

    always_ff @(posedge apb_clk) begin
        apb_prdata <= (apb_psel & ~apb_pwrite) ? read_value : 32'd0;
    end

    // ------------------------------------------------------------------------
    // Configuration bank
    // ------------------------------------------------------------------------

    function automatic logic [7:0] clamp_pretrigger(logic [7:0] value);
        if (value < 8'(PRETRIGGER_MIN)) begin
            return 8'(PRETRIGGER_MIN);
        end else if (value > 8'(PRETRIGGER_MAX)) begin
            return 8'(PRETRIGGER_MAX);
        end
        return value;
    endfunction

    function automatic logic [19:0] clamp_superframe(logic [19:0] value);
        if (value < 20'(MIN_SUPERFRAME)) begin
            return 20'(MIN_SUPERFRAME);
        end
        return value;
    endfunction

    // The bank clock runs only in the access cycle of an accepted write, and
    // during reset, so that simulators that apply an asynchronous reset only
    // at an edge still reset the bank.
    logic bank_clk;

    clock_gate u_bank_gate (
        .clk         (apb_clk),
        .enable      (bank_write | ~apb_reset_n),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge apb_reset_n) begin
        if (!apb_reset_n) begin
            enable            <= 1'b0;
            threshold         <= RESET_THRESHOLD;
            pretrigger        <= RESET_PRETRIGGER;
            superframe_length <= RESET_SUPERFRAME;
            accumulation      <= RESET_ACCUMULATION;
            gain              <= 2'd0;
        end else begin
            case (apb_paddr)
                ADDRESS_CONTROL:      enable            <= apb_pwdata[0];
                ADDRESS_THRESHOLD:    threshold         <= apb_pwdata[15:0];
                ADDRESS_WINDOW:       pretrigger        <= clamp_pretrigger(apb_pwdata[7:0]);
                ADDRESS_SUPERFRAME:   superframe_length <= clamp_superframe(apb_pwdata[19:0]);
                ADDRESS_ACCUMULATION: accumulation      <= apb_pwdata[3:0];
                ADDRESS_INPUT:        gain              <= apb_pwdata[1:0];
                default:              ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Load request, APB side
    // ------------------------------------------------------------------------

    // The request follows enable at the next phase change, so the last
    // value written is carried by the next handshake and none is lost. The
    // acknowledge synchronizer resets to 1, and after an APB-domain reset no
    // request rises before the symbol side is seen settled: out of the
    // handshake that the reset cut, with the request low and its acknowledge
    // low. A commit of that handshake can otherwise land after the release
    // and acknowledge a new request.
    logic load_acknowledge;
    logic configured;
    logic apb_settled;
    logic settled;

    always_ff @(posedge apb_clk or negedge apb_reset_n) begin
        if (!apb_reset_n) begin
            request <= 1'b0;
        end else if (request == acknowledge) begin
            request <= enable & settled;
        end
    end

    synchronizer #(
        .RESET_VALUE (1'b0)
    ) u_settled_sync (
        .clk      (apb_clk),
        .reset_n  (apb_reset_n),
        .data_in  (apb_settled),
        .data_out (settled)
    );

    synchronizer #(
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk      (apb_clk),
        .reset_n  (apb_reset_n),
        .data_in  (load_acknowledge),
        .data_out (acknowledge)
    );

    synchronizer #(
        .RESET_VALUE (1'b0)
    ) u_configured_sync (
        .clk      (apb_clk),
        .reset_n  (apb_reset_n),
        .data_in  (configured),
        .data_out (loaded)
    );

    // ------------------------------------------------------------------------
    // Load request, symbol side
    // ------------------------------------------------------------------------

    // The request synchronizer resets to 1 along with the acknowledge, so
    // a request that is already high when the symbol domain leaves reset is
    // not taken as a new one.
    logic request_sync;
    logic load;

    synchronizer #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk      (sym_clk),
        .reset_n  (sym_reset_n),
        .data_in  (request),
        .data_out (request_sync)
    );

    assign load       = request_sync & ~load_acknowledge;
    assign engine_run = configured & request_sync;

    // Copy, then commit
    // A reset of the APB domain alone returns the RWL registers to their
    // reset values while the synchronized request may still be high, so a
    // copy can catch them as they change. The copy is therefore committed
    // three cycles later, and only if the APB domain was seen out of reset
    // in every cycle from the copy on. Its reset reaches this side held for
    // two cycles after its release and passes a synchronizer as a level, so
    // that every reset which began before the copy is seen by the commit.
    logic       apb_running;
    logic [1:0] load_age;
    logic       copy;
    logic       commit;

    synchronizer #(
        .RESET_VALUE (1'b0)
    ) u_apb_running_sync (
        .clk      (sym_clk),
        .reset_n  (sym_reset_n),
        .data_in  (apb_reset_sym_n),
        .data_out (apb_running)
    );

    assign copy   = load & apb_running & (load_age == 2'd0);
    assign commit = load & apb_running & (load_age == 2'd3);

    // Settled after an APB-domain reset
    always_ff @(posedge sym_clk or negedge apb_reset_sym_n) begin
        if (!apb_reset_sym_n) begin
            apb_settled <= 1'b0;
        end else if (apb_running & ~request_sync & ~load_acknowledge) begin
            apb_settled <= 1'b1;
        end
    end

    always_ff @(posedge sym_clk or negedge sym_reset_n) begin
        if (!sym_reset_n) begin
            load_age <= 2'd0;
        end else if (~load | ~apb_running) begin
            load_age <= 2'd0;
        end else if (load_age != 2'd3) begin
            load_age <= load_age + 2'd1;
        end
    end

    always_ff @(posedge sym_clk or negedge sym_reset_n) begin
        if (!sym_reset_n) begin
            load_acknowledge          <= 1'b1;
            configured                <= 1'b0;
            config_threshold          <= RESET_THRESHOLD;
            config_pretrigger         <= RESET_PRETRIGGER;
            config_superframe_length  <= RESET_SUPERFRAME;
            config_accumulation_count <= 5'(RESET_ACCUMULATION) + 5'd1;
            config_gain               <= 2'd0;
        end else begin
            if (copy) begin
                config_threshold          <= threshold;
                config_pretrigger         <= pretrigger;
                config_superframe_length  <= superframe_length;
                config_accumulation_count <= 5'(accumulation) + 5'd1;
                config_gain               <= gain;
            end else if (commit) begin
                load_acknowledge          <= 1'b1;
                configured                <= 1'b1;
            end else if (~request_sync & engine_idle) begin
                load_acknowledge <= 1'b0;
                configured       <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Status handshake, symbol side
    // ------------------------------------------------------------------------

    // The acknowledge synchronizer resets to 1, so after a reset of the symbol
    // domain alone the hold register waits for the true acknowledge and is
    // not reloaded while the APB side may still be copying it.
    status_t status_hold;
    logic    status_toggle;
    logic    status_acknowledge;
    logic    status_acknowledge_sync;
    logic    status_send;

    synchronizer #(
        .RESET_VALUE (1'b1)
    ) u_status_acknowledge_sync (
        .clk      (sym_clk),
        .reset_n  (sym_reset_n),
        .data_in  (status_acknowledge),
        .data_out (status_acknowledge_sync)
    );

    assign status_send = status_acknowledge_sync == status_toggle;

    always_ff @(posedge sym_clk or negedge sym_reset_n) begin
        if (!sym_reset_n) begin
            status_toggle <= 1'b0;
        end else if (status_send) begin
            status_toggle <= ~status_toggle;
        end
    end

    always_ff @(posedge sym_clk) begin
        if (status_send) begin
            status_hold.suppressed  <= suppressed_count;
            status_hold.dropped     <= records_dropped;
            status_hold.sent        <= records_sent;
            status_hold.acquisition <= acquisition_number;
            status_hold.state       <= engine_state;
            status_hold.busy        <= ~engine_idle;
        end
    end

    // ------------------------------------------------------------------------
    // Status handshake, APB side
    // ------------------------------------------------------------------------

    logic status_request_sync;

    synchronizer #(
        .RESET_VALUE (1'b0)
    ) u_status_request_sync (
        .clk      (apb_clk),
        .reset_n  (apb_reset_n),
        .data_in  (status_toggle),
        .data_out (status_request_sync)
    );

    always_ff @(posedge apb_clk or negedge apb_reset_n) begin
        if (!apb_reset_n) begin
            status_acknowledge <= 1'b0;
            status_copy        <= '0;
        end else if (status_request_sync != status_acknowledge) begin
            status_acknowledge <= status_request_sync;
            status_copy        <= status_hold;
        end
    end

endmodule
