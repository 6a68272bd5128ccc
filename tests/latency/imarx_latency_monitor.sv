// ============================================================================
// imarx_latency_monitor.sv
// Reader issue to output-buffer write latency monitor
// ============================================================================

`timescale 1ns/1ps

module imarx_latency_monitor;

    localparam int LIMIT      = 7;
    localparam int MAX_REPORT = 20;

    typedef struct {
        int          partition;
        int          bank;
        int          row;
        longint      issued;
        logic [63:0] word;
        logic [7:0]  fsn;
        logic [7:0]  position;
        bit          active;
    } read_t;

    typedef struct {
        int partition;
        int row;
    } move_t;

    read_t  data_reads [$];
    read_t  looks      [$];
    move_t  moves      [$];

    longint edges          = 0;
    int     failures       = 0;
    bit     stop_on_fail   = 1'b0;
    bit     ending         = 1'b0;
    int     histogram [0:15];
    int     data_count     = 0;
    int     look_count     = 0;
    int     queued_count   = 0;
    int     discarded      = 0;
    int     resets_seen    = 0;
    bit     in_reset       = 1'b0;
    int     max_latency    = 0;

    // Dropped look-aheads by kind: ICP, filler, errored, stuff-marked user,
    // tag not (F, k), link not ACTIVE
    int     dropped [6];

    initial begin
        for (int i = 0; i < 16; i++)
            histogram[i] = 0;
        for (int i = 0; i < 6; i++)
            dropped[i] = 0;
        stop_on_fail = $test$plusargs("latency_stop");
    end

    // ========================================================================
    // Design and bank contents
    // ========================================================================

    function automatic logic [63:0] bank_word(input int partition, input int bank, input int row);
        case (4 * partition + bank)
            0:       return imarx_tb.dut.u_partition0.u_sram0.u_latency_shadow.memory[row];
            1:       return imarx_tb.dut.u_partition0.u_sram1.u_latency_shadow.memory[row];
            2:       return imarx_tb.dut.u_partition0.u_sram2.u_latency_shadow.memory[row];
            3:       return imarx_tb.dut.u_partition0.u_sram3.u_latency_shadow.memory[row];
            4:       return imarx_tb.dut.u_partition1.u_sram0.u_latency_shadow.memory[row];
            5:       return imarx_tb.dut.u_partition1.u_sram1.u_latency_shadow.memory[row];
            6:       return imarx_tb.dut.u_partition1.u_sram2.u_latency_shadow.memory[row];
            7:       return imarx_tb.dut.u_partition1.u_sram3.u_latency_shadow.memory[row];
            8:       return imarx_tb.dut.u_partition2.u_sram0.u_latency_shadow.memory[row];
            9:       return imarx_tb.dut.u_partition2.u_sram1.u_latency_shadow.memory[row];
            10:      return imarx_tb.dut.u_partition2.u_sram2.u_latency_shadow.memory[row];
            11:      return imarx_tb.dut.u_partition2.u_sram3.u_latency_shadow.memory[row];
            12:      return imarx_tb.dut.u_partition3.u_sram0.u_latency_shadow.memory[row];
            13:      return imarx_tb.dut.u_partition3.u_sram1.u_latency_shadow.memory[row];
            14:      return imarx_tb.dut.u_partition3.u_sram2.u_latency_shadow.memory[row];
            default: return imarx_tb.dut.u_partition3.u_sram3.u_latency_shadow.memory[row];
        endcase
    endfunction

    function automatic int link_of(input read_t read);
        return 8 * read.partition + 2 * read.bank + ((read.row >= 1022) ? 1 : 0);
    endfunction

    function automatic int word_of(input int row);
        return (row % 1022) % 7;
    endfunction

    function automatic string where(input read_t read);
        return $sformatf("link %0d slot %0d word %0d (partition %0d bank %0d row %0d) issued at edge %0d",
                         link_of(read), (read.row % 1022) / 7, word_of(read.row), read.partition,
                         read.bank, read.row, read.issued);
    endfunction

    function automatic void fail(input string message);
        failures++;
        if (failures <= MAX_REPORT)
            $display("latency check failed at %0t: %s", $realtime, message);
        if (stop_on_fail && !ending)
            $finish;
    endfunction

    // Word 0 carries the delivery tag in the buffer: header, CORRECTED, F and k
    // are kept and the link number is put in
    function automatic bit written_as_read(input read_t read, input logic [63:0] written);
        if (word_of(read.row) != 0)
            return written === read.word;
        return written[63:32] === read.word[63:32] && written[15:0] === read.word[15:0]
               && written[16] === read.word[27] && written[22:17] === 6'd0
               && int'(written[27:23]) == link_of(read);
    endfunction

    // ========================================================================
    // Issue register, tag check result and output-buffer SRAM, one edge apart
    // ========================================================================

    always @(posedge imarx_tb.core_clk) begin
        logic [3:0]  rd_valid;
        logic [12:0] rd_addr;
        read_t       read;
        read_t       look;
        move_t       move;
        int          latency;
        int          kind;

        edges++;

        if (!imarx_tb.dut.core_reset_n) begin
            if (in_reset == 1'b0)
                resets_seen++;
            in_reset = 1'b1;
            data_reads.delete();
            looks.delete();
            moves.delete();
        end else begin
            in_reset = 1'b0;

            // A read in the issue register was loaded at the edge before this one
            rd_valid = imarx_tb.dut.rd_valid;
            rd_addr  = imarx_tb.dut.rd_addr;
            if (rd_valid != 4'd0) begin
                if ($countones(rd_valid) != 1)
                    fail($sformatf("rd_valid %b addresses more than one partition", rd_valid));
                for (int p = 0; p < 4; p++)
                    if (rd_valid[p])
                        read.partition = p;
                read.bank      = int'(rd_addr[12:11]);
                read.row       = int'(rd_addr[10:0]);
                read.issued    = edges - 1;
                read.word      = bank_word(read.partition, read.bank, read.row);
                read.fsn       = imarx_tb.dut.u_group_reader.pipe_fsn[0];
                read.position  = imarx_tb.dut.u_group_reader.pipe_k[0];
                read.active    = imarx_tb.dut.link_active[link_of(read)];

                // Even window cycles hold data reads, odd ones look-aheads
                if (!imarx_tb.dut.u_group_reader.window[0]) begin
                    data_count++;
                    data_reads.push_back(read);
                    if (word_of(read.row) == 0) begin
                        if (moves.size() == 0) begin
                            fail($sformatf("data read of %s with no queued look-ahead", where(read)));
                        end else begin
                            move = moves.pop_front();
                            if (move.partition != read.partition || move.row != read.row)
                                fail($sformatf("data read of %s, the oldest queued look-ahead was partition %0d row %0d",
                                               where(read), move.partition, move.row));
                        end
                    end
                end else begin
                    look_count++;
                    looks.push_back(read);
                end
            end

            // Tag check result, 7 edges after the look-ahead's issue
            if (imarx_tb.dut.u_group_reader.result_valid) begin
                if (looks.size() == 0) begin
                    fail("tag check result with no look-ahead outstanding");
                end else begin
                    look = looks.pop_front();
                    if (edges - look.issued != 7)
                        fail($sformatf("tag check result of %s came %0d edges after issue", where(look),
                                       edges - look.issued));
                    if (imarx_tb.dut.u_group_reader.queue_push) begin
                        queued_count++;
                        move.partition = look.partition;
                        move.row       = look.row;
                        moves.push_back(move);
                        if (look.word[31:29] != 3'd0 || look.word[15:8] != look.fsn
                            || look.word[7:0] != look.position)
                            fail($sformatf("look-ahead of %s queued, tag %h expected (%0d, %0d)", where(look),
                                           look.word[31:0], look.fsn, look.position));
                    end else begin
                        if (look.word[31:30] == 2'd1)
                            kind = 0;
                        else if (look.word[31:30] == 2'd2)
                            kind = 1;
                        else if (look.word[31:30] == 2'd3)
                            kind = 2;
                        else if (look.word[29])
                            kind = 3;
                        else if (look.word[15:8] != look.fsn || look.word[7:0] != look.position)
                            kind = 4;
                        else if (!look.active || !imarx_tb.dut.link_active[link_of(look)])
                            kind = 5;
                        else
                            kind = -1;
                        if (kind < 0)
                            fail($sformatf("look-ahead of %s dropped, a user cell with the expected (%0d, %0d) on an ACTIVE link",
                                           where(look), look.fsn, look.position));
                        else
                            dropped[kind]++;
                    end
                end
            end

            // A queued cell given up at its move, after an OVERFLOW failure
            if (imarx_tb.dut.u_group_reader.pop && !imarx_tb.dut.u_group_reader.deliver) begin
                discarded++;
                if (moves.size() > 0)
                    void'(moves.pop_front());
            end

            // The SRAM takes the write at this edge
            if (imarx_tb.dut.u_output_buffer.u_sram.enable && imarx_tb.dut.u_output_buffer.u_sram.write) begin
                if (data_reads.size() == 0) begin
                    fail($sformatf("output buffer write of %h with no data read outstanding",
                                   imarx_tb.dut.u_output_buffer.u_sram.write_data));
                end else begin
                    read    = data_reads.pop_front();
                    latency = int'(edges - read.issued);
                    histogram[(latency > 15) ? 15 : latency]++;
                    if (latency > max_latency)
                        max_latency = latency;
                    if (latency > LIMIT)
                        fail($sformatf("%s written after %0d cycles", where(read), latency));
                    if (!written_as_read(read, imarx_tb.dut.u_output_buffer.u_sram.write_data))
                        fail($sformatf("%s: the buffer took %h, the bank holds %h", where(read),
                                       imarx_tb.dut.u_output_buffer.u_sram.write_data, read.word));
                end
            end

            // A data read still waiting after its last allowed edge
            if (data_reads.size() > 0 && edges - data_reads[0].issued > LIMIT) begin
                read = data_reads.pop_front();
                fail($sformatf("%s not written within %0d cycles", where(read), LIMIT));
            end
        end
    end

    // ========================================================================
    // Result
    // ========================================================================

    final begin
        ending = 1'b1;
        if (moves.size() > 0)
            fail($sformatf("%0d queued look-aheads were never read as data, first partition %0d row %0d",
                           moves.size(), moves[0].partition, moves[0].row));
        $display("latency: %0d data reads, %0d look-aheads, %0d queued, %0d discarded at the move",
                 data_count, look_count, queued_count, discarded);
        $display("latency: look-aheads dropped: %0d ICP, %0d filler, %0d errored, %0d stuff-marked, %0d tag, %0d link not ACTIVE",
                 dropped[0], dropped[1], dropped[2], dropped[3], dropped[4], dropped[5]);
        $display("latency: %0d core resets, every read in flight dropped", resets_seen);
        for (int i = 0; i < 16; i++)
            if (histogram[i] > 0)
                $display("latency: %2d%s cycles  %0d writes", i, (i == 15) ? "+" : " ", histogram[i]);
        $display("latency: maximum %0d cycles, limit %0d", max_latency, LIMIT);
        if (failures == 0 && data_count > 0)
            $display("LATENCY PASS");
        else
            $display("LATENCY FAIL (%0d failures, %0d data reads)", failures, data_count);
    end

endmodule

bind imarx_tb imarx_latency_monitor u_latency_monitor ();
