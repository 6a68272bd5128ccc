// ============================================================================
// imarx_context_table.v
// Link context SRAM with bypass and initialisation
// ============================================================================

module imarx_context_table (
    input  wire        clk,
    input  wire        rst_n,

    // Reader, read and write never in the same cycle
    input  wire        reader_read,
    input  wire [5:0]  reader_read_address,
    input  wire        reader_write,
    input  wire [5:0]  reader_write_address,
    input  wire [23:0] reader_write_data,

    // Group state machine, served in cycles the reader leaves
    input  wire        fsm_request,
    input  wire        fsm_write,
    input  wire [5:0]  fsm_address,
    input  wire [23:0] fsm_write_data,
    output wire        fsm_grant,

    // Read data, two cycles after the read
    output wire [23:0] read_data,
    output reg         init_done
);

    // ------------------------------------------------------------------------
    // Initialisation
    // ------------------------------------------------------------------------

    reg  [5:0] init_address;

    always @(posedge clk) begin
        if (!rst_n) begin
            init_address <= 6'd0;
            init_done    <= 1'b0;
        end else if (!init_done) begin
            init_address <= init_address + 6'd1;
            if (init_address == 6'd63) begin
                init_done <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Port selection
    // ------------------------------------------------------------------------

    wire        initialising;
    wire        fsm_access;
    wire        sram_enable;
    wire        sram_write;
    reg  [5:0]  sram_address;
    reg  [23:0] sram_write_data;
    wire [63:0] sram_read_data;

    assign initialising = rst_n & ~init_done;
    assign fsm_grant    = init_done & fsm_request & ~reader_read & ~reader_write;
    assign fsm_access   = fsm_grant;
    assign sram_enable  = initialising | reader_read | reader_write | fsm_access;
    assign sram_write   = initialising | reader_write | (fsm_access & fsm_write);

    always @(*) begin
        if (initialising) begin
            sram_address    = init_address;
            sram_write_data = 24'd0;
        end else if (reader_write) begin
            sram_address    = reader_write_address;
            sram_write_data = reader_write_data;
        end else if (reader_read) begin
            sram_address    = reader_read_address;
            sram_write_data = reader_write_data;
        end else begin
            sram_address    = fsm_address;
            sram_write_data = fsm_write_data;
        end
    end

    imarx_sram_64x64 u_sram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data ({40'd0, sram_write_data}),
        .read_data  (sram_read_data)
    );

    // ------------------------------------------------------------------------
    // Read register and bypass
    // ------------------------------------------------------------------------

    reg  [23:0] sram_data_q;
    reg         last_read;
    reg  [5:0]  last_read_address;
    reg         bypass;
    reg  [23:0] bypass_data;

    // The macro output goes straight into a register (5.2 ns access). Only
    // the low 24 bits of a context word are used.
    always @(posedge clk) begin
        sram_data_q <= sram_read_data[23:0];
    end

    // A write to the word read in the cycle before lands after that read,
    // so its data replaces the stale word.
    always @(posedge clk) begin
        if (!rst_n) begin
            last_read <= 1'b0;
            bypass    <= 1'b0;
        end else begin
            last_read <= sram_enable & ~sram_write;
            bypass    <= last_read & sram_enable & sram_write & (sram_address == last_read_address);
        end
    end

    always @(posedge clk) begin
        last_read_address <= sram_address;
        bypass_data       <= sram_write_data;
    end

    assign read_data = bypass ? bypass_data : sram_data_q;

endmodule
