// ============================================================================
// imarx_tb_link_tests.sv
// Error kinds, counters and failures on every link
// ============================================================================

`timescale 1ns/1ps

module imarx_tb_link_tests;

    import imarx_tb_pkg::*;

    localparam int TX_RUN    = 1;
    localparam int TX_SILENT = 2;

    localparam int READY_HIGH = 0;
    localparam int READY_LOW  = 1;

    localparam int COUNTER_KINDS = 5;

    int          written_base [32];
    int          index_base   [32];
    int          counter_seen [32][COUNTER_KINDS];
    int          jam_index    [32];

    // ========================================================================
    // Shared steps
    // ========================================================================

    function automatic int counter_address(input int kind);
        case (kind)
            0:       return PART_HEC_CORRECTED;
            1:       return PART_HEC_DISCARDED;
            2:       return PART_ICP_ERRORS;
            3:       return PART_STUFF_EVENTS;
            default: return PART_CELLS_WRITTEN;
        endcase
    endfunction

    function automatic string counter_name(input int kind);
        case (kind)
            0:       return "HEC_CORRECTED";
            1:       return "HEC_DISCARDED";
            2:       return "ICP_ERRORS";
            3:       return "STUFF_EVENTS";
            default: return "CELLS_WRITTEN";
        endcase
    endfunction

    function automatic int sent_count(input int l, input int kind);
        case (kind)
            0:       return u_tx.count_corrected[l];
            1:       return u_tx.count_discarded[l];
            2:       return u_tx.count_icp_missed[l];
            3:       return u_tx.count_stuff[l];
            default: return written_base[l] + u_tx.next_index[l] - index_base[l];
        endcase
    endfunction

    task automatic read_counters(input int l);
        logic [31:0] rdata;
        for (int kind = 0; kind < COUNTER_KINDS; kind++) begin
            u_ctl.read_ok(addr_part(l, counter_address(kind)), rdata);
            if (rdata[31:8] != 24'd0)
                imarx_tb.fail($sformatf("link %0d %s reads %h", l, counter_name(kind), rdata));
            counter_seen[l][kind] = int'(rdata[7:0]);
        end
    endtask

    // Every counter of every link against the transmitter, with extra
    // discards that the transmitter does not count (jammed headers)
    task automatic check_counters(input int extra_discarded, input string when);
        int expected;
        for (int l = 0; l < 32; l++) begin
            read_counters(l);
            for (int kind = 0; kind < COUNTER_KINDS; kind++) begin
                expected = sent_count(l, kind) + ((kind == 1) ? extra_discarded : 0);
                if (counter_seen[l][kind] != (expected & 255))
                    imarx_tb.fail($sformatf("%s: link %0d %s reads %0d, expected %0d", when, l,
                                            counter_name(kind), counter_seen[l][kind],
                                            expected & 255));
            end
            u_ctl.read_check(addr_part(l, PART_LINK_STATUS), 32'hA, '1);
        end
    endtask

    // Stops every line at its next cell boundary, so the counters settle
    task automatic silence_all();
        bit busy;
        for (int l = 0; l < 32; l++)
            u_tx.set_mode(l, TX_SILENT);
        do begin
            @(posedge imarx_tb.core_clk);
            busy = 1'b0;
            for (int l = 0; l < 32; l++)
                if (u_tx.line_position[l] < 53 || u_tx.noise_left[l] > 0)
                    busy = 1'b1;
        end while (busy);
        imarx_tb.core_wait(400);
    endtask

    task automatic resume_all();
        for (int l = 0; l < 32; l++)
            u_tx.set_mode(l, TX_RUN);
    endtask

    // Slot count base for CELLS_WRITTEN, taken while the lines are silent
    task automatic take_written_base();
        logic [31:0] rdata;
        for (int l = 0; l < 32; l++) begin
            u_ctl.read_ok(addr_part(l, PART_CELLS_WRITTEN), rdata);
            written_base[l] = int'(rdata[7:0]);
            index_base[l]   = u_tx.next_index[l];
        end
    endtask

    task automatic wait_frames(input int count);
        int target [32];
        for (int l = 0; l < 32; l++)
            target[l] = u_tx.current_frame(l) + count;
        for (int l = 0; l < 32; l++)
            u_tx.wait_frame(l, target[l]);
    endtask

    task automatic wait_user_cells(input int count);
        int target [32];
        for (int l = 0; l < 32; l++)
            target[l] = u_tx.count_user[l] + count;
        for (int l = 0; l < 32; l++)
            while (u_tx.count_user[l] < target[l])
                @(posedge imarx_tb.core_clk);
    endtask

    function automatic logic [39:0] one_bit(input int position);
        return 40'd1 << (position % 40);
    endfunction

    // ========================================================================
    // GROUP.M codes, reset values and writes
    // ========================================================================

    task automatic check_group_codes();
        for (int g = 0; g < 16; g++)
            u_ctl.read_check(addr_group(g), 32'h0, '1);
        for (int code = 0; code < 4; code++) begin
            for (int g = 0; g < 16; g++)
                u_ctl.set_group(g, (g + code) % 4);
            for (int g = 0; g < 16; g++)
                u_ctl.read_check(addr_group(g), 32'((g + code) % 4), '1);
        end
        for (int g = 0; g < 16; g++)
            u_ctl.set_group(g, 1 + g % 3);
        imarx_tb.core_reset(8);
        u_ctl.wait_core_ready(50);
        for (int g = 0; g < 16; g++)
            u_ctl.read_check(addr_group(g), 32'h0, '1);
    endtask

    // ========================================================================
    // Header errors of both modes, ICP errors, stuffing and lost delineation
    // on all 32 links, with every counter and reason read back
    // ========================================================================

    task automatic run_links();
        int first [$];
        int second [$];
        int all [$];
        int frame;
        int base;
        int offset;

        u_traffic.start_up();
        check_group_codes();

        // Groups hold the two links of one bank, partition 0 at full byte rate
        for (int g = 0; g < 16; g++) begin
            u_traffic.start_lines(g, '{2 * g, 2 * g + 1}, 0, 9, (g < 4) ? 0 : 1, 40 + g, 3);
            u_ctl.enable_line(2 * g, 0);
            u_ctl.enable_line(2 * g + 1, 0);
            u_ctl.set_group(g, 0);
            first.push_back(2 * g + 1);
            second.push_back(2 * g);
        end
        for (int l = 0; l < 32; l++)
            all.push_back(l);
        u_ctl.enable_reader();

        // Odd links start the groups and even links join them
        foreach (first[i]) begin
            u_score.expect_link(first[i], CHECK_FULL, first[i] / 2);
            u_ctl.add_member(first[i], first[i] / 2);
        end
        u_traffic.wait_active(first, 600);
        foreach (second[i]) begin
            u_score.expect_link(second[i], CHECK_FULL, second[i] / 2);
            u_ctl.add_member(second[i], second[i] / 2);
        end
        u_traffic.wait_active(second, 600);

        // Counters before the errors
        $display("%0t: counters before the errors", $realtime);
        silence_all();
        take_written_base();
        check_counters(0, "before the errors");

        // Errors in the frames after the next, clear of the ICP position
        $display("%0t: errors planned", $realtime);
        for (int l = 0; l < 32; l++) begin
            frame  = u_tx.current_frame(l) + 2;
            offset = u_tx.icp_offset[l];
            base   = frame * 32 + offset + 2;
            u_tx.plan_header(l, base, one_bit(l % 8));
            u_tx.plan_header(l, base + 2, one_bit(8 + (7 * l) % 32));
            u_tx.plan_header(l, base + 3, one_bit(3 * l + 5));
            u_tx.plan_header(l, base + 5, one_bit(l + 1) | one_bit(l + 20));
            u_tx.plan_header(l, base + 6, one_bit(2 * l) | one_bit(2 * l + 9));
            u_tx.plan_header(l, base + 8, one_bit(39 - l));
            u_tx.plan_icp_crc(l, frame);
            u_tx.set_bad_fsn(l, frame + 2, frame + 3);
            u_tx.set_stuffing(l, 1, frame + 3, frame + 4);
        end
        resume_all();
        wait_frames(6);
        silence_all();
        check_counters(0, "after the errors");
        take_written_base();
        resume_all();

        // Seven bad HECs end SYNC on every link, clear of the ICP position
        $display("%0t: jam planned", $realtime);
        u_ctl.write_ok(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
        for (int l = 0; l < 32; l++) begin
            frame        = u_tx.current_frame(l) + 2;
            jam_index[l] = frame * 32 + u_tx.icp_offset[l] + 1;
            u_tx.plan_jam_cells(l, jam_index[l], 9);
            u_score.set_check(l, CHECK_PREFIX);
        end
        for (int l = 0; l < 32; l++)
            u_ctl.wait_link_state(l, STATE_IDLE, 300);
        for (int l = 0; l < 32; l++)
            u_ctl.check_removed(l, REASON_DELINEATION);
        for (int g = 0; g < 16; g++)
            u_ctl.read_check(addr_group(g), 32'h0, 32'h8000_0000);
        u_ctl.read_check(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, '1);
        u_failure.check_irq(1'b1, "after every link was removed");
        u_ctl.write_ok(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
        u_ctl.read_check(ADDR_IRQ_STATUS, 32'h0, '1);
        u_failure.check_irq(1'b0, "after IRQ_STATUS was cleared");

        // Slots are written up to the sixth jammed cell, and again from the
        // ICP that follows the new delineation, one frame after the jam
        $display("%0t: every link removed", $realtime);
        for (int l = 0; l < 32; l++) begin
            written_base[l] += jam_index[l] + 6 - index_base[l];
            index_base[l]    = jam_index[l] + 31;
        end
        wait_frames(3);
        silence_all();
        check_counters(7, "after the lost delineation");
        resume_all();

        // Even links start the groups again and odd links join them
        $display("%0t: rejoin", $realtime);
        foreach (second[i]) begin
            u_score.expect_link(second[i], CHECK_FULL, second[i] / 2);
            u_ctl.add_member(second[i], second[i] / 2);
        end
        u_traffic.wait_active(second, 600);
        foreach (first[i]) begin
            u_score.expect_link(first[i], CHECK_FULL, first[i] / 2);
            u_ctl.add_member(first[i], first[i] / 2);
        end
        u_traffic.wait_active(first, 600);
        for (int l = 0; l < 32; l++)
            u_ctl.read_check(addr_link(l), 32'h0000_0210 | 32'(l / 2), 32'h0000_771F);

        wait_frames(1);
        wait_user_cells(2);
        imarx_tb.drain_and_check(5000);
        u_traffic.check_cells_register();

        // Links 2 and 3 alone, their bank read for every cell of a backlog
        for (int l = 0; l < 32; l++) begin
            if (l / 2 != 1) begin
                u_score.set_check(l, CHECK_PREFIX);
                u_ctl.remove_member(l, l / 2);
            end
        end
        for (int l = 0; l < 32; l++)
            if (l / 2 != 1)
                u_ctl.wait_link_state(l, STATE_IDLE, 300);
        u_tx.user_percent[2] = 100;
        u_tx.user_percent[3] = 100;
        u_score.set_ready(READY_LOW, 0);
        u_ctl.wait_unread(2, 110, 300);
        u_score.set_ready(READY_HIGH, 0);
        imarx_tb.core_wait(1500);
        imarx_tb.drain_and_check(5000);
        u_traffic.check_cells_register();
    endtask

endmodule
