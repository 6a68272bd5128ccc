// ============================================================================
// imarx_tb_link_tests.sv
// Error kinds, counters and failures on every link
// ============================================================================

`timescale 1ns/1ps

module imarx_tb_link_tests;

    import imarx_tb_pkg::*;

    localparam int TX_OFF    = 0;
    localparam int TX_RUN    = 1;
    localparam int TX_SILENT = 2;

    localparam int READY_HIGH = 0;
    localparam int READY_LOW  = 1;

    localparam int COUNTER_KINDS = 5;

    int          written_base [32];
    int          index_base   [32];
    int          counter_seen [32][COUNTER_KINDS];
    int          jam_index    [32];
    int          icp_index    [32];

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

    task automatic wait_line_idle(input int l);
        while (u_tx.line_position[l] < 53 || u_tx.noise_left[l] > 0)
            @(posedge imarx_tb.core_clk);
        imarx_tb.core_wait(40);
    endtask

    // Silences the line once the cell of this index has been started
    task automatic stop_after(input int l, input int index);
        while (u_tx.next_index[l] <= index)
            @(posedge imarx_tb.core_clk);
        u_tx.set_mode(l, TX_SILENT);
        wait_line_idle(l);
    endtask

    // The five octets ending at octet n hold a correct HEC
    function automatic bit hec_window(input logic [7:0] octets [$], input int n);
        return hec_of({octets[n - 4], octets[n - 3], octets[n - 2], octets[n - 1]}) == octets[n];
    endfunction

    // ========================================================================
    // PRESYNC from a known cell, through LINK_STATUS with the line stopped
    // ========================================================================

    // Delineation starts again in HUNT at the next cell boundary. The cell that
    // follows holds the first correct HEC, unless the octets across the restart
    // match by chance. An error in the sixth cell after it must send the link
    // back to HUNT, or to PRESYNC on a false match in that cell's payload.
    task automatic presync_trial(input int l, input bit errored);
        logic [7:0] octets [$];
        logic [7:0] line_octets [$];
        logic [3:0] expected;
        int         first;
        int         m;

        m = u_tx.frame_length(l);
        while ((u_tx.next_index[l] + 6) % m == u_tx.icp_offset[l]
               || (u_tx.next_index[l] + 7) % m == u_tx.icp_offset[l] || u_tx.stuff_pending[l])
            @(posedge imarx_tb.core_clk);
        u_tx.set_mode(l, TX_SILENT);
        wait_line_idle(l);
        for (int n = 49; n < 53; n++)
            octets.push_back(u_tx.line[l][n]);
        u_ctl.write_ok(addr_part(l, PART_LINK_CONFIG), link_config_value(u_tx.m_code[l]) & ~32'h1);
        u_ctl.write_ok(addr_part(l, PART_LINK_CONFIG), link_config_value(u_tx.m_code[l]));
        u_ctl.read_check(addr_part(l, PART_LINK_STATUS), 32'h0, '1);

        first = u_tx.next_index[l];
        u_tx.set_mode(l, TX_RUN);
        while (u_tx.next_index[l] == first)
            @(posedge imarx_tb.core_clk);
        for (int n = 0; n < 4; n++)
            octets.push_back(u_tx.line[l][n]);
        for (int n = 4; n < 8; n++) begin
            if (hec_window(octets, n)) begin
                first++;
                break;
            end
        end

        if (errored) begin
            u_tx.plan_header(l, first + 6, one_bit(l + 3));
        end else begin
            stop_after(l, first + 5);
            u_ctl.read_check(addr_part(l, PART_LINK_STATUS), 32'h1, '1);
            u_tx.set_mode(l, TX_RUN);
        end
        stop_after(l, first + 6);

        expected = 4'h2;
        if (errored) begin
            expected = 4'h0;
            for (int n = 0; n < 53; n++)
                line_octets.push_back(u_tx.line[l][n]);
            for (int n = 5; n < 53; n++)
                if (hec_window(line_octets, n))
                    expected = 4'h1;
        end
        u_ctl.read_check(addr_part(l, PART_LINK_STATUS), 32'(expected), '1);
        u_tx.set_mode(l, TX_RUN);
    endtask

    // ========================================================================
    // One-link group across position M - 1 and FSN 255
    // ========================================================================

    task automatic run_long_frame(input int l, input int g, input int code);
        localparam int FRAME = 253;
        int          m;
        logic [31:0] icp_errors;

        m = m_of_code(code);
        u_tx.set_mode(l, TX_SILENT);
        wait_line_idle(l);
        u_ctl.write_ok(addr_part(l, PART_LINK_CONFIG), link_config_value(code) & ~32'h1);
        u_ctl.enable_line(l, code);
        u_ctl.set_group(g, code);
        u_ctl.read_ok(addr_part(l, PART_ICP_ERRORS), icp_errors);

        // The ICP at M - 2 is seen, so the link joins at (255, 0)
        u_tx.start_link(l, g, code, m - 2, FRAME * m + m - 16, 0, 100, 0);
        u_score.expect_link(l, CHECK_FULL, g);
        u_ctl.add_member(l, g);
        u_ctl.wait_link_state(l, STATE_ACTIVE, 500);
        u_tx.wait_position(l, FRAME + 3, 8);
        u_ctl.read_check(addr_part(l, PART_LINK_STATUS), 32'hA, '1);
        u_ctl.read_check(addr_part(l, PART_ICP_ERRORS), icp_errors, '1);
        u_ctl.read_check(addr_group(g), 32'h8000_0000 | 32'(code), 32'h8000_0003);
    endtask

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
            u_tx.set_stuffing(l, 1, frame + 3, frame + 5);

            // Stuffing ICP with an offset of M or more, then one with a wrong offset below M
            u_tx.plan_icp_offset(l, frame + 4, offset + 32);
            u_tx.plan_icp_offset(l, frame + 6, (offset + 1 + l % 31) % 32);
        end
        resume_all();
        wait_frames(9);
        silence_all();
        check_counters(0, "after the errors");
        take_written_base();
        resume_all();

        // Seven bad HECs end SYNC on every link, clear of the ICP position
        $display("%0t: jam planned", $realtime);
        u_ctl.write_ok(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
        for (int l = 0; l < 32; l++) begin
            frame        = u_tx.current_frame(l) + 2;
            // Local link 0 is jammed one cell later. In partition 0 the WRITTEN event
            // of its sixth jammed cell then falls in the cycle of the STATE event
            // of the lost delineation, behind an odd number of earlier events.
            jam_index[l] = frame * 32 + u_tx.icp_offset[l] + 1 + ((l % 8 == 0) ? 1 : 0);
            icp_index[l] = frame * 32 + u_tx.icp_offset[l] + 32;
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
            index_base[l]    = icp_index[l];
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

        // Links 2 and 3 alone, their bank read for every cell of a backlog,
        // while links 6 and 10 run at M = 256 and 128 and links 11, 19 and 27
        // hunt again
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
        fork
            run_long_frame(6, 3, 3);
            run_long_frame(10, 5, 2);
            begin
                presync_trial(11, 1'b1);
                presync_trial(11, 1'b0);
            end
            begin
                presync_trial(19, 1'b1);
                presync_trial(19, 1'b0);
            end
            begin
                presync_trial(27, 1'b1);
                presync_trial(27, 1'b0);
            end
            begin
                u_score.set_ready(READY_LOW, 0);
                u_ctl.wait_unread(2, 110, 300);
                u_score.set_ready(READY_HIGH, 0);
                imarx_tb.core_wait(1500);
            end
        join
        imarx_tb.drain_and_check(5000);
        u_traffic.check_cells_register();
    endtask

    // ========================================================================
    // Correction and detection mode at the full byte rate in every partition
    // ========================================================================

    // Every link runs at the full byte rate, so its headers are 53 cycles
    // apart. The links test runs partitions 1 to 3 at half rate, 106 cycles
    // apart, where a mode bit that toggled between headers would read the
    // same at each one.
    task automatic run_correction();
        int links [$] = '{0, 8, 16, 24};
        int frame [32];
        int base;
        int read_before [32][4];
        int sent_before [32][4];
        int sent_now [4];

        u_traffic.start_up();
        foreach (links[i]) begin
            u_traffic.start_lines(i, '{links[i]}, 0, 50, 0, 30 + 10 * i, 4);
            u_ctl.join_link(links[i], i, 0);
        end
        u_ctl.enable_reader();
        u_traffic.wait_active(links, 400);

        foreach (links[i]) begin
            u_ctl.read_counters(links[i], read_before[links[i]]);
            u_ctl.sent_counters(links[i], sent_before[links[i]]);
        end

        // Header errors from the second cell after the ICP of the frame after
        // next: three singles, a clean header, a HEC octet single, a double, a
        // clean header, a double, a single, then two singles each after a
        // clean header
        $display("%0t: header errors planned", $realtime);
        foreach (links[i]) begin
            frame[i] = u_tx.current_frame(links[i]) + 2;
            base     = frame[i] * 32 + u_tx.icp_offset[links[i]] + 2;
            u_tx.plan_header(links[i], base, one_bit(links[i] + 5));
            u_tx.plan_header(links[i], base + 1, one_bit(links[i] + 17));
            u_tx.plan_header(links[i], base + 2, one_bit(links[i] + 30));
            u_tx.plan_header(links[i], base + 4, one_bit(links[i] / 8 + 2));
            u_tx.plan_header(links[i], base + 5, one_bit(links[i] + 11) | one_bit(links[i] + 23));
            u_tx.plan_header(links[i], base + 7, one_bit(links[i] + 3) | one_bit(links[i] + 36));
            u_tx.plan_header(links[i], base + 8, one_bit(links[i] + 26));
            u_tx.plan_header(links[i], base + 10, one_bit(39 - links[i] / 8));
            u_tx.plan_header(links[i], base + 12, one_bit(links[i] + 34));
        end
        foreach (links[i])
            u_tx.wait_position(links[i], frame[i], u_tx.icp_offset[links[i]] + 16);
        imarx_tb.core_wait(200);

        // Four corrected and five discarded on each link
        foreach (links[i]) begin
            u_ctl.sent_counters(links[i], sent_now);
            if (sent_now[0] - sent_before[links[i]][0] != 4 || sent_now[1] - sent_before[links[i]][1] != 5)
                imarx_tb.fail($sformatf("link %0d sent %0d correctable and %0d uncorrectable headers, expected 4 and 5",
                                        links[i], sent_now[0] - sent_before[links[i]][0],
                                        sent_now[1] - sent_before[links[i]][1]));
            u_ctl.compare_counters(links[i], read_before[links[i]], sent_before[links[i]]);
        end

        imarx_tb.drain_and_check(3000);
        u_traffic.check_line_sync(links);
        u_traffic.check_cells_register();
    endtask

    // ========================================================================
    // LINK_CONFIG.M reduced from 64 to 32 in IMA SYNC
    // ========================================================================

    // The line is held at the cell boundary before position hold, M is written
    // to 32, and the far end either keeps M = 64 or moves to M = 32 with its ICP
    // at new_offset. The tracker must be out of SYNC right after the next
    // expected ICP position, which stays at old_offset in a frame of 64, and
    // a far end at M = 32 must be followed into SYNC again.
    task automatic reduce_frame_length(input int l, input int old_offset, input int hold,
                                       input bit far_follows, input int new_offset);
        int          held;
        int          distance;
        logic [31:0] status;

        u_ctl.restart_line(l, 1);
        u_tx.start_link(l, 0, 1, old_offset, 30 * 64, 0, 20, 0);
        u_reader.wait_line_sync(l, 400);
        u_tx.wait_position(l, u_tx.current_frame(l) + 1, hold);
        u_tx.set_mode(l, TX_SILENT);
        wait_line_idle(l);
        held = u_tx.next_index[l];
        u_ctl.read_check(addr_part(l, PART_LINK_STATUS), 32'hA, '1);

        u_ctl.enable_line(l, 0);
        if (far_follows) begin
            u_tx.m_code[l]     = 0;
            u_tx.icp_offset[l] = new_offset;
        end
        distance = (old_offset - held % 64 + 64) % 64;
        u_tx.set_mode(l, TX_RUN);

        // One cell after the one at the expected position
        while (u_tx.next_index[l] <= held + distance + 2)
            @(posedge imarx_tb.core_clk);
        u_ctl.read_ok(addr_part(l, PART_LINK_STATUS), status);
        if (status[1:0] != 2'd2 || status[3:2] == 2'd2)
            imarx_tb.fail($sformatf("link %0d LINK_STATUS %h one cell after the expected ICP position (k %0d, %0d cells after M was reduced), expected IMA HUNT or PRESYNC",
                                    l, status[3:0], old_offset, distance));
        if (far_follows) begin
            while (u_tx.next_index[l] <= held + distance + 3 * 32 + 2)
                @(posedge imarx_tb.core_clk);
            u_ctl.read_check(addr_part(l, PART_LINK_STATUS), 32'hA, '1);
        end
        u_tx.set_mode(l, TX_OFF);
        u_ctl.write_ok(addr_part(l, PART_LINK_CONFIG), 32'h8);
    endtask

    // Links 1, 9 and 17 anywhere in the frame. Links 6, 30, 0 and 2 with the
    // ICP at 32 or above, held before position 1 to 27, so that k never meets
    // that position again if it wraps at 32. One link of every local link
    // index with the ICP at 32 to 62, held after it, so that k must count on
    // to 63 and wrap before it meets that position. The far end of links 1, 9,
    // 8 and 10 stays at M = 64, the others move to M = 32.
    task automatic run_reduced_frames();
        int links [15] = '{1, 9, 17, 6, 30, 0, 2, 8, 25, 10, 27, 28, 21, 14, 23};
        int old_offset [15];
        int hold [15];
        int new_offset [15];
        bit far_follows [15];

        $display("%0t: LINK_CONFIG.M reduced in IMA SYNC", $realtime);
        for (int i = 0; i < 15; i++) begin
            if (i < 3) begin
                old_offset[i] = random_below(u_traffic.test_random, 64);
                hold[i]       = random_below(u_traffic.test_random, 64);
            end else if (i < 7) begin
                old_offset[i] = 32 + random_below(u_traffic.test_random, 32);
                hold[i]       = 1 + random_below(u_traffic.test_random, 27);
            end else begin
                old_offset[i] = 32 + random_below(u_traffic.test_random, 31);
                hold[i]       = old_offset[i] + 1 + random_below(u_traffic.test_random, 63 - old_offset[i]);
            end
            new_offset[i]  = random_below(u_traffic.test_random, 32);
            far_follows[i] = !(i < 2 || links[i] == 8 || links[i] == 10);
        end
        for (int i = 0; i < 15; i++) begin
            automatic int n = i;
            fork
                reduce_frame_length(links[n], old_offset[n], hold[n], far_follows[n], new_offset[n]);
            join_none
        end
        wait fork;
    endtask

endmodule
