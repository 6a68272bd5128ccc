// ============================================================================
// imarx_bank_port.v
// Bank write queues, read priority and capture register
// ============================================================================

module imarx_bank_port (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         read_valid,
    input  wire [10:0]  read_row,
    input  wire [1:0]   push_valid,
    input  wire [1:0]   push_word0,
    input  wire [127:0] push_data,
    input  wire [21:0]  push_row,
    output wire         sram_enable,
    output wire         sram_write,
    output wire [10:0]  sram_address,
    output wire [63:0]  sram_write_data,
    input  wire [63:0]  sram_read_data,
    output reg  [63:0]  capture,
    output reg          written_valid,
    output reg          written_link,
    output reg          written_frame,
    output reg  [7:0]   written_fsn
);

    // ------------------------------------------------------------------------
    // Write queue of each link, two words
    // ------------------------------------------------------------------------

    // Two words are enough while the reader leaves the writer four evenly
    // spaced cycles in every 14, at one octet a cycle on both links.
    wire [1:0]  queue_request;
    wire [1:0]  queue_pop;
    wire [1:0]  queue_head;
    wire [75:0] queue_entry [0:3];

    genvar link;
    genvar entry;
    generate
        for (link = 0; link < 2; link = link + 1) begin : g_queue

            reg         write_pointer;
            reg         read_pointer;
            reg  [1:0]  count;

            for (entry = 0; entry < 2; entry = entry + 1) begin : g_entry

                localparam [0:0] ENTRY_BIT = entry;

                reg  [75:0] value;
                wire        entry_clk;

                imarx_clock_gate u_entry_gate (
                    .clk         (clk),
                    .enable      (push_valid[link] & (write_pointer == ENTRY_BIT)),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    value <= {push_word0[link], push_row[11*link +: 11], push_data[64*link +: 64]};
                end

                assign queue_entry[2 * link + entry] = value;

            end

            // Pointers
            always @(posedge clk) begin
                if (!rst_n) begin
                    write_pointer <= 1'b0;
                    read_pointer  <= 1'b0;
                    count         <= 2'd0;
                end else begin
                    if (push_valid[link]) begin
                        write_pointer <= ~write_pointer;
                    end
                    if (queue_pop[link]) begin
                        read_pointer <= ~read_pointer;
                    end
                    count <= count + {1'b0, push_valid[link]} - {1'b0, queue_pop[link]};
                end
            end

            assign queue_request[link] = (count != 2'd0);
            assign queue_head[link]    = read_pointer;

        end
    endgenerate

    // ------------------------------------------------------------------------
    // Bank arbitration, the read always wins
    // ------------------------------------------------------------------------

    reg         prefer_second;
    wire        write_go;
    wire        grant_second;
    wire [1:0]  head_select;
    wire [75:0] head;
    wire [63:0] write_data;
    wire [10:0] write_row;

    assign grant_second = queue_request[1] & (~queue_request[0] | prefer_second);
    assign write_go     = ~read_valid & (|queue_request);
    assign queue_pop[0] = write_go & ~grant_second;
    assign queue_pop[1] = write_go & grant_second;

    // One 4:1 select over both queues
    assign head_select = {grant_second, grant_second ? queue_head[1] : queue_head[0]};
    assign head        = queue_entry[head_select];
    assign write_data  = head[63:0];
    assign write_row   = head[74:64];

    always @(posedge clk) begin
        if (!rst_n) begin
            prefer_second <= 1'b0;
        end else if (write_go) begin
            prefer_second <= ~grant_second;
        end
    end

    assign sram_enable     = read_valid | write_go;
    assign sram_write      = ~read_valid;
    assign sram_address    = read_valid ? read_row : write_row;
    assign sram_write_data = write_data;

    // ------------------------------------------------------------------------
    // Word 0 written
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            written_valid <= 1'b0;
        end else begin
            written_valid <= write_go & head[75];
        end
    end

    always @(posedge clk) begin
        written_link  <= grant_second;
        written_frame <= (write_data[7:0] == 8'd0);
        written_fsn   <= write_data[15:8];
    end

    // ------------------------------------------------------------------------
    // Capture register at the macro pins
    // ------------------------------------------------------------------------

    // Nothing may stand between the macro output and this register, because
    // the access time leaves about 1.5 ns of the cycle.
    reg  read_issued;
    wire capture_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
        end else begin
            read_issued <= read_valid;
        end
    end

    imarx_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_issued),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        capture <= sram_read_data;
    end

endmodule
