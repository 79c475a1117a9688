// ============================================================================
// sram_512x32.sv  512x32 two-port memory wrapper, sky130
// ============================================================================

module sram_512x32 (
    input  logic        clk,
    input  logic        write_clk,
    input  logic        read_clk,
    input  logic        write_enable,
    input  logic [8:0]  write_address,
    input  logic [31:0] write_data,
    input  logic        read_enable,
    input  logic [8:0]  read_address,
    output logic [31:0] read_data
);

    logic [31:0] macro_read_data;
    logic        read_pending;

    // Port 0 only writes and port 1 only reads
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (write_clk),
        .csb0   (~write_enable),
        .web0   (1'b0),
        .wmask0 (4'b1111),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (),
        .clk1   (read_clk),
        .csb1   (~read_enable),
        .addr1  (read_address),
        .dout1  (macro_read_data)
    );

    // Read register
    // dout1 is unknown after every edge without a read, so the register loads
    // only in the cycle after a read and holds its value until the next one.
    always_ff @(posedge clk) begin
        read_pending <= read_enable;
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            read_data <= macro_read_data;
        end
    end

endmodule
