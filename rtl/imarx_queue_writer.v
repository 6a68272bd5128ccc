// ============================================================================
// imarx_queue_writer.v
// Cell packing into ring words and ring pointers
// ============================================================================

module imarx_queue_writer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [7:0]   payload_valid,
    input  wire [63:0]  payload_byte,
    input  wire [47:0]  payload_index,
    input  wire [255:0] header,
    input  wire [7:0]   commit,
    input  wire [255:0] tag,
    output reg  [7:0]   push_valid,
    output reg  [7:0]   push_word0,
    output wire [511:0] push_data,
    output wire [87:0]  push_row
);

    genvar link;
    generate
        for (link = 0; link < 8; link = link + 1) begin : g_link

            // Ring of 146 slots of 7 words, two rings per bank
            localparam [10:0] FIRST_BASE = (link % 2) * 1022;
            localparam [10:0] LAST_BASE  = FIRST_BASE + 11'd1015;
            localparam [2:0]  LINK_ID    = link;

            wire        byte_valid;
            wire [7:0]  byte_data;
            wire [5:0]  byte_index;
            wire        word_done;
            wire [31:0] link_tag;
            wire        assembly_enable;
            wire        assembly_clk;

            reg  [63:0] assembly;
            reg  [10:0] base;
            reg  [10:0] row;

            assign byte_valid = payload_valid[link];
            assign byte_data  = payload_byte[8*link +: 8];
            assign byte_index = payload_index[6*link +: 6];
            assign word_done  = byte_valid & (byte_index[2:0] == 3'd7);
            assign link_tag   = tag[32*link +: 32] | {5'd0, LINK_ID, 24'd0};

            // Word assembly, and word 0 once the tracker has decided
            assign assembly_enable = byte_valid | commit[link];

            imarx_clock_gate u_assembly_gate (
                .clk         (clk),
                .enable      (assembly_enable),
                .test_enable (scan_en),
                .gated_clk   (assembly_clk)
            );

            always @(posedge assembly_clk) begin
                if (commit[link]) begin
                    assembly <= {header[32*link +: 32], link_tag};
                end else begin
                    assembly <= {assembly[55:0], byte_data};
                end
            end

            // Row of the word pushed next cycle
            always @(posedge clk) begin
                if (commit[link]) begin
                    row <= base;
                end else begin
                    row <= base + {8'd0, byte_index[5:3]} + 11'd1;
                end
            end

            // Slot advances only on commit, so an abandoned slot is reused
            always @(posedge clk) begin
                if (!rst_n) begin
                    base <= FIRST_BASE;
                end else if (commit[link]) begin
                    base <= (base == LAST_BASE) ? FIRST_BASE : base + 11'd7;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    push_valid[link] <= 1'b0;
                end else begin
                    push_valid[link] <= word_done | commit[link];
                end
            end

            always @(posedge clk) begin
                push_word0[link] <= commit[link];
            end

            assign push_data[64*link +: 64] = assembly;
            assign push_row[11*link +: 11]  = row;

        end
    endgenerate

endmodule
