// ============================================================================
// imarx_tb_model_replay.sv
// Replay of the reference model link vectors
// ============================================================================

`timescale 1ns/1ps

module imarx_tb_model_replay (
    input  logic         core_clk,
    output logic [255:0] link_data,
    output logic [31:0]  link_valid
);

    localparam int STIM_DEPTH   = 262144;
    localparam int EXPECT_DEPTH = 16384;

    logic [31:0] stimulus [STIM_DEPTH];
    logic [63:0] expected [EXPECT_DEPTH];
    logic [7:0]  octets   [32][$];
    int          sent     [32];

    int config_count = 0;
    int config_link  [32];
    int config_group [32];
    int config_code  [32];
    int window_first = 0;
    int window_last  = 0;
    int octet_count  = 0;
    int cell_count   = 0;
    bit running      = 1'b0;
    bit finished     = 1'b0;

    initial begin
        link_data  = '0;
        link_valid = '0;
        for (int l = 0; l < 32; l++) begin
            sent[l]         = 0;
            config_link[l]  = 0;
            config_group[l] = 0;
            config_code[l]  = 0;
        end
    end

    // ========================================================================
    // Loading
    // ========================================================================

    task automatic load(input string stim_file, input string expect_file);
        logic [31:0] word;
        logic [63:0] cell_words [7];
        bit          ended;
        for (int i = 0; i < STIM_DEPTH; i++)
            stimulus[i] = 32'hC000_0000;
        for (int i = 0; i < EXPECT_DEPTH; i++)
            expected[i] = '1;
        $readmemh(stim_file, stimulus);
        $readmemh(expect_file, expected);

        ended = 1'b0;
        for (int i = 0; i < STIM_DEPTH && !ended; i++) begin
            word = stimulus[i];
            case (word[31:30])
                2'b01: begin
                    config_link[config_count]  = int'(word[20:16]);
                    config_group[config_count] = int'(word[11:8]);
                    config_code[config_count]  = int'(word[1:0]);
                    config_count++;
                end
                2'b10: begin
                    window_first = int'(word[15:8]);
                    window_last  = int'(word[7:0]);
                end
                2'b00: begin
                    octets[word[20:16]].push_back(word[7:0]);
                    octet_count++;
                end
                default: ended = 1'b1;
            endcase
        end
        if (!ended)
            imarx_tb.fail("model stimulus has no end word");

        for (int i = 0; i + 7 <= EXPECT_DEPTH; i += 7) begin
            if (expected[i] == '1)
                break;
            for (int w = 0; w < 7; w++)
                cell_words[w] = expected[i + w];
            u_score.load_model(cell_words[0], cell_words);
            cell_count++;
        end
        $display("model vectors: %0d links, %0d octets, window FSN %0d to %0d, %0d expected cells",
                 config_count, octet_count, window_first, window_last, cell_count);
        if (config_count == 0 || cell_count == 0)
            imarx_tb.fail("model vectors are empty");
    endtask

    // ========================================================================
    // Streaming, every link from the same cycle, one octet per cycle
    // ========================================================================

    task automatic stream();
        running = 1'b1;
        wait (finished);
    endtask

    always @(posedge core_clk) begin
        logic [255:0] data;
        logic [31:0]  valid;
        bit           more;
        data  = '0;
        valid = '0;
        more  = 1'b0;
        if (running && !finished) begin
            for (int l = 0; l < 32; l++) begin
                if (sent[l] < octets[l].size()) begin
                    data[8 * l +: 8] = octets[l][sent[l]];
                    valid[l]         = 1'b1;
                    sent[l]++;
                    more             = 1'b1;
                end
            end
            if (!more)
                finished <= 1'b1;
        end
        link_data  <= data;
        link_valid <= valid;
    end

endmodule
