// ============================================================================
// imarx_output_buffer.v
// Cell buffer SRAM and cell bus output stage
// ============================================================================

module imarx_output_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cell_rst_n,

    // Reader side
    input  wire        reserve,
    output reg         room,
    input  wire        write_valid,
    input  wire [63:0] write_data,
    input  wire        read_phase,

    // Cell bus
    output reg  [63:0] cell_data,
    output reg         cell_valid,
    output reg         cell_first,
    input  wire        cell_ready,
    output wire        delivered
);

    localparam [8:0] LAST_ROW = 9'd510;

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------

    reg  [8:0] reserved_words;
    reg  [8:0] stored_words;
    reg  [8:0] write_row;
    reg  [8:0] read_row;
    reg  [2:0] read_word;
    wire       read_issue;

    // Space is reserved a whole cell at a time and freed a word at a time
    always @(posedge clk) begin
        if (!rst_n) begin
            reserved_words <= 9'd0;
            room           <= 1'b0;
        end else begin
            reserved_words <= reserved_words + (reserve ? 9'd7 : 9'd0) - {8'd0, read_issue};
            room           <= (reserved_words + (reserve ? 9'd7 : 9'd0)) <= 9'd504;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            stored_words <= 9'd0;
            write_row    <= 9'd0;
            read_row     <= 9'd0;
            read_word    <= 3'd0;
        end else begin
            stored_words <= stored_words + {8'd0, write_valid} - {8'd0, read_issue};
            if (write_valid) begin
                write_row <= (write_row == LAST_ROW) ? 9'd0 : write_row + 9'd1;
            end
            if (read_issue) begin
                read_row  <= (read_row == LAST_ROW) ? 9'd0 : read_row + 9'd1;
                read_word <= (read_word == 3'd6) ? 3'd0 : read_word + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // SRAM, writes in odd cycles and reads in even ones
    // ------------------------------------------------------------------------

    wire [63:0] sram_read_data;

    imarx_sram_512x64 u_sram (
        .clk        (clk),
        .enable     (write_valid | read_issue),
        .write      (write_valid),
        .address    (write_valid ? write_row : read_row),
        .write_data (write_data),
        .read_data  (sram_read_data)
    );

    // ------------------------------------------------------------------------
    // Read pipeline and skid registers
    // ------------------------------------------------------------------------

    reg         read_pending;
    reg         read_pending_first;
    reg  [63:0] raw_data;
    reg         raw_valid;
    reg         raw_first;
    reg  [63:0] skid_data [0:1];
    reg  [1:0]  skid_first;
    reg  [1:0]  skid_count;
    reg         skid_head;
    wire        skid_push;
    wire        skid_pop;
    wire        skid_tail;

    // A read is issued only when the skid registers can take every word in flight
    assign read_issue = rst_n & read_phase & ~write_valid & (stored_words != 9'd0)
                      & ({1'b0, skid_count} + {2'b00, read_pending} + {2'b00, raw_valid} < 3'd2);

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            raw_valid    <= 1'b0;
        end else begin
            read_pending <= read_issue;
            raw_valid    <= read_pending;
        end
    end

    // The macro output goes straight into a register (6.4 ns access)
    always @(posedge clk) begin
        raw_data           <= sram_read_data;
        read_pending_first <= (read_word == 3'd0);
        raw_first          <= read_pending_first;
    end

    assign skid_push = raw_valid;
    assign skid_pop  = ~cell_valid & (skid_count != 2'd0);
    assign skid_tail = skid_head ^ skid_count[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            skid_count <= 2'd0;
            skid_head  <= 1'b0;
        end else begin
            skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
            if (skid_pop) begin
                skid_head <= ~skid_head;
            end
        end
    end

    always @(posedge clk) begin
        if (skid_push) begin
            skid_data[skid_tail]  <= raw_data;
            skid_first[skid_tail] <= raw_first;
        end
    end

    // ------------------------------------------------------------------------
    // Cell bus registers
    // ------------------------------------------------------------------------

    // After every transfer cell_valid stays low for one cycle, so the port
    // uses cell_ready only as the hold condition of cell_valid.
    always @(posedge clk or negedge cell_rst_n) begin
        if (!cell_rst_n) begin
            cell_valid <= 1'b0;
        end else if (!rst_n) begin
            cell_valid <= 1'b0;
        end else if (cell_valid) begin
            cell_valid <= ~cell_ready;
        end else begin
            cell_valid <= skid_count != 2'd0;
        end
    end

    always @(posedge clk) begin
        if (skid_pop) begin
            cell_data <= skid_data[skid_head];
        end
    end

    // Reset like cell_valid, so no control output is unknown after reset
    always @(posedge clk or negedge cell_rst_n) begin
        if (!cell_rst_n) begin
            cell_first <= 1'b0;
        end else if (!rst_n) begin
            cell_first <= 1'b0;
        end else if (skid_pop) begin
            cell_first <= skid_first[skid_head];
        end
    end

    // Transfers seen one cycle later
    reg sent;
    reg sent_first;

    always @(posedge clk) begin
        if (!rst_n) begin
            sent <= 1'b0;
        end else begin
            sent <= cell_valid & cell_ready;
        end
        sent_first <= cell_first;
    end

    assign delivered = sent & sent_first;

endmodule
