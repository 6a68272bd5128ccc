// ============================================================================
// imarx_tb_reader_tests.sv
// Join, slot finish and frame record tests of the reader
// ============================================================================

`timescale 1ns/1ps

module imarx_tb_reader_tests;

    import imarx_tb_pkg::*;

    localparam int TX_OFF    = 0;
    localparam int TX_RUN    = 1;
    localparam int TX_SILENT = 2;

    localparam int READY_HIGH = 0;
    localparam int READY_LOW  = 1;

    // Stopped-link test
    localparam int STALE_RUNNING = 11;
    localparam int STALE_STOPPED = 13;
    localparam int STALE_GROUP   = 9;
    localparam int STALE_PERCENT = 10;

    // Start phases for each spacing of the one-slot trials
    localparam int ONE_SLOT_PHASES = 2;

    // Cell times without reading, and cells timed, in the turns tests
    localparam int TURNS_BACKLOG = 100;
    localparam int TURNS_CELLS   = 80;

    // ========================================================================
    // Shared steps
    // ========================================================================

    // Transmitter frame of link l whose FSN is fsn, at or before the current one
    function automatic int absolute_frame(input int l, input int fsn);
        int now;
        now = u_tx.current_frame(l);
        return now - ((now - fsn) & 255);
    endfunction

    task automatic read_group(input int group, output bit active, output int fsn);
        logic [31:0] rdata;
        u_ctl.read_ok(addr_group(group), rdata);
        active = rdata[31];
        fsn    = int'(rdata[15:8]);
    endtask

    task automatic wait_group_active(input int group, input int limit_us, output int fsn);
        bit      active;
        realtime start;
        start = $realtime;
        forever begin
            read_group(group, active, fsn);
            if (active)
                break;
            if ($realtime - start > limit_us * 1000.0) begin
                imarx_tb.fail($sformatf("group %0d not ACTIVE within %0d us", group, limit_us));
                break;
            end
        end
    endtask

    task automatic wait_line_sync(input int l, input int limit_us);
        logic [31:0] rdata;
        realtime     start;
        start = $realtime;
        forever begin
            u_ctl.read_ok(addr_part(l, PART_LINK_STATUS), rdata);
            if (rdata[3:0] == 4'hA)
                break;
            if ($realtime - start > limit_us * 1000.0) begin
                imarx_tb.fail($sformatf("link %0d LINK_STATUS %h, no IMA SYNC within %0d us", l,
                                        rdata[3:0], limit_us));
                break;
            end
        end
    endtask

    task automatic written_slots(input int l, output int count);
        logic [31:0] rdata;
        u_ctl.read_ok(addr_part(l, PART_CELLS_WRITTEN), rdata);
        count = int'(rdata[7:0]);
    endtask

    // Leaves the group at its next boundary, then the line goes quiet
    task automatic retire_links(input int links [$], input int group);
        foreach (links[i]) begin
            u_score.set_check(links[i], CHECK_PREFIX);
            u_ctl.remove_member(links[i], group);
        end
        foreach (links[i])
            u_ctl.wait_link_state(links[i], STATE_IDLE, 300);
        foreach (links[i])
            u_tx.set_mode(links[i], TX_OFF);
    endtask

    // ========================================================================
    // Links in step with their group
    // ========================================================================

    // Both links are members before their first byte and send identical
    // streams from one cycle, so the later one sees its frame start in the
    // same cycle as the group boundary that it must join at
    task automatic lockstep_group(input int group, input int links [$], input int offset,
                                  input int base_frame);
        int fsn;
        int start_fsn;
        int state;
        int reason;
        int unread;
        int member;
        int first;
        bit active;
        bit joined [$];
        bit waiting;
        realtime start;

        u_ctl.set_group(group, 0);
        foreach (links[i]) begin
            u_ctl.enable_line(links[i], 0);
            u_score.expect_link(links[i], CHECK_FULL, group);
            u_ctl.add_member(links[i], group);
        end
        @(posedge imarx_tb.core_clk);
        foreach (links[i])
            u_tx.start_link(links[i], group, 0, offset, base_frame * 32, 0, 100, 0);

        // Group start, and the links that started it
        wait_group_active(group, 300, start_fsn);
        first = absolute_frame(links[0], start_fsn);
        $display("group %0d started at FSN %0d", group, start_fsn);
        foreach (links[i]) begin
            u_ctl.read_link(links[i], state, reason, unread, member);
            joined.push_back(state == STATE_ACTIVE);
            u_score.require_from(links[i], (state == STATE_ACTIVE) ? first : first + 2);
        end

        // The group is read before the links, so a link that is still
        // ADDING was ADDING after the boundary that the group had passed
        start = $realtime;
        do begin
            read_group(group, active, fsn);
            waiting = 1'b0;
            foreach (links[i]) begin
                if (joined[i])
                    continue;
                u_ctl.read_link(links[i], state, reason, unread, member);
                if (state == STATE_ACTIVE) begin
                    joined[i] = 1'b1;
                    $display("link %0d ACTIVE with group %0d at FSN %0d", links[i], group, fsn);
                end else if (((fsn - start_fsn) & 255) >= 2) begin
                    imarx_tb.fail($sformatf("link %0d in state %0d after the second frame boundary of group %0d (FSN %0d, start %0d)",
                                            links[i], state, group, fsn, start_fsn));
                    joined[i] = 1'b1;
                end else begin
                    waiting = 1'b1;
                end
            end
            if (waiting && $realtime - start > 300000.0) begin
                imarx_tb.fail($sformatf("group %0d still at FSN %0d after 300 us", group, fsn));
                break;
            end
        end while (waiting);

        u_tx.wait_frame(links[0], first + 5);
    endtask

    task automatic run_lockstep_join();
        $display("%0t: links in step with their group", $realtime);
        fork
            lockstep_group(7, '{2, 3}, 11, 40);
            lockstep_group(8, '{10, 27}, 0, 70);
        join
        imarx_tb.drain_and_check(3000);
        u_traffic.check_cells_register();
        retire_links('{2, 3}, 7);
        retire_links('{10, 27}, 8);
    endtask

    // ========================================================================
    // Slots finished in order behind a stalled cell bus
    // ========================================================================

    // Three user cells behind a cell bus that is already stalled, then only
    // ICP and filler cells until 150 more slots are written
    task automatic finish_three(input int l);
        int planned [$];
        int index;
        int index_before;
        int written_before;
        int written_now;
        int needed;
        int delivered;
        int pending;
        int state;
        int reason;
        int unread;
        int member;
        realtime start;

        u_score.set_ready(READY_LOW, 0);
        imarx_tb.core_wait(2);
        written_slots(l, written_before);
        index_before = u_tx.next_index[l];
        index        = index_before + 2;
        while (planned.size() < 3) begin
            if (index % 32 != u_tx.icp_offset[l]) begin
                u_tx.plan_header(l, index, 40'd0);
                planned.push_back(index);
            end
            index++;
        end
        delivered = u_score.delivered[l];
        pending   = u_score.pending(l);

        // Cells up to two before index_before may still have been on their way
        needed = planned[2] - index_before + 3 + 150;
        start  = $realtime;
        do begin
            imarx_tb.core_wait(200);
            written_slots(l, written_now);
            if ($realtime - start > 250000.0) begin
                imarx_tb.fail($sformatf("link %0d wrote %0d slots in 250 us, %0d needed", l,
                                        (written_now - written_before) & 255, needed));
                break;
            end
        end while (((written_now - written_before) & 255) < needed);
        u_score.set_ready(READY_HIGH, 0);
        imarx_tb.core_wait(3000);

        // All three with their own contents, or none and an OVERFLOW removal
        delivered = u_score.delivered[l] - delivered;
        u_ctl.read_link(l, state, reason, unread, member);
        $display("link %0d: %0d slots written with cell_ready low, %0d of 3 user cells delivered, state %0d, reason %0d",
                 l, (written_now - written_before) & 255, delivered, state, reason);
        if (delivered == 0) begin
            if (reason != REASON_OVERFLOW || (state != STATE_IDLE && state != STATE_FAILED))
                imarx_tb.fail($sformatf("link %0d delivered none of its 3 cells, state %0d reason %0d, expected an OVERFLOW removal",
                                        l, state, reason));
        end else if (delivered != 3) begin
            imarx_tb.fail($sformatf("link %0d delivered %0d of its 3 cells", l, delivered));
        end
        if (u_score.pending(l) != pending + 3 - delivered)
            imarx_tb.fail($sformatf("link %0d: %0d user cells left undelivered, expected %0d", l,
                                    u_score.pending(l), pending + 3 - delivered));
    endtask

    task automatic start_single(input int l, input int group, input int offset, input int base_frame);
        u_ctl.enable_line(l, 0);
        u_ctl.set_group(group, 0);
        u_score.expect_link(l, CHECK_PREFIX, group);
        u_ctl.add_member(l, group);
        u_tx.start_link(l, group, 0, offset, base_frame * 32, 0, 0, 0);
        u_ctl.wait_link_state(l, STATE_ACTIVE, 300);
        u_tx.wait_frame(l, u_tx.current_frame(l) + 1);
    endtask

    task automatic run_in_order_finish();
        int          state;
        int          reason;
        int          unread;
        int          member;
        realtime     start;
        logic [31:0] irq_status;

        // Output buffer empty, so the three cells can leave the ring at once
        $display("%0t: slots finished in order, output buffer empty", $realtime);
        start_single(24, 10, 9, 700);
        finish_three(24);

        // Link 26 of group 11 fills the output buffer with user cells until
        // its own moves wait, so the three cells of link 24 wait behind them.
        // The burst must stop there, because a full move queue would stop
        // every look-ahead and hide the hazard.
        $display("%0t: slots finished in order, output buffer full", $realtime);
        u_ctl.read_link(24, state, reason, unread, member);
        if (state != STATE_ACTIVE) begin
            u_score.expect_link(24, CHECK_PREFIX, 10);
            u_ctl.add_member(24, 10);
            u_ctl.wait_link_state(24, STATE_ACTIVE, 300);
        end
        start_single(26, 11, 21, 800);
        u_score.set_ready(READY_LOW, 0);
        u_tx.user_percent[26] = 100;
        start = $realtime;
        do begin
            u_ctl.read_link(26, state, reason, unread, member);
            if ($realtime - start > 400000.0) begin
                imarx_tb.fail("link 26 never held 2 unread slots with cell_ready low");
                break;
            end
        end while (unread < 2);
        u_tx.user_percent[26] = 0;
        $display("link 26: %0d user cells sent before its moves waited", u_tx.count_user[26]);
        finish_three(24);
        u_ctl.read_link(26, state, reason, unread, member);
        $display("link 26: %0d cells delivered, state %0d, reason %0d", u_score.delivered[26], state,
                 reason);

        u_tx.set_mode(24, TX_OFF);
        u_tx.set_mode(26, TX_OFF);
        u_ctl.read_ok(ADDR_IRQ_STATUS, irq_status);
        u_ctl.write_ok(ADDR_IRQ_STATUS, irq_status);
        u_traffic.check_cells_register();
    endtask

    // ========================================================================
    // Frame record of a link that stopped writing
    // ========================================================================

    // Link 13 stops in IMA SYNC and is added three frames later; its last
    // frame start must not match the group again when the FSN wraps
    task automatic run_stale_record();
        int          running = STALE_RUNNING;
        int          stopped = STALE_STOPPED;
        int          group   = STALE_GROUP;
        int          last_frame;
        int          state;
        int          reason;
        int          unread;
        int          member;
        bit          reported;
        logic [31:0] irq_status;

        $display("%0t: frame record of a stopped link", $realtime);
        imarx_tb.extend_watchdog(6000);

        u_ctl.enable_line(running, 0);
        u_ctl.enable_line(stopped, 0);
        u_ctl.set_group(group, 0);
        u_score.expect_link(running, CHECK_FULL, group);
        u_ctl.add_member(running, group);
        u_tx.start_link(running, group, 0, 6, 600 * 32, 0, STALE_PERCENT, 0);
        u_tx.start_link(stopped, group, 0, 17, 600 * 32 + 3, 0, 60, 0);
        u_score.expect_link(stopped, CHECK_NONE, group);
        u_ctl.wait_link_state(running, STATE_ACTIVE, 300);
        wait_line_sync(stopped, 300);

        last_frame = u_tx.current_frame(stopped) + 1;
        u_tx.wait_position(stopped, last_frame, 20);
        u_tx.set_mode(stopped, TX_SILENT);
        $display("link %0d silent after cell (%0d, 19)", stopped, last_frame & 255);

        u_tx.wait_frame(running, last_frame + 3);
        u_ctl.add_member(stopped, group);

        // One frame past the wrap of the FSN, polled once a frame
        reported = 1'b0;
        for (int frame = last_frame + 4; frame <= last_frame + 260; frame++) begin
            u_tx.wait_frame(running, frame);
            u_ctl.read_link(stopped, state, reason, unread, member);
            if (state != STATE_ADDING && !reported) begin
                imarx_tb.fail($sformatf("link %0d in state %0d reason %0d with %0d unread, %0d frames after it stopped",
                                        stopped, state, reason, unread, frame - last_frame));
                reported = 1'b1;
            end
        end
        u_ctl.read_link(running, state, reason, unread, member);
        if (state != STATE_ACTIVE)
            imarx_tb.fail($sformatf("link %0d in state %0d reason %0d at the end", running, state,
                                    reason));
        u_ctl.read_ok(ADDR_IRQ_STATUS, irq_status);
        if (irq_status[stopped])
            imarx_tb.fail($sformatf("link %0d was removed after a failure", stopped));

        u_ctl.remove_member(stopped, group);
        u_ctl.read_check(addr_link(stopped), 32'(group), 32'h0000_771F);
        imarx_tb.drain_and_check(3000);
        u_traffic.check_cells_register();
    endtask

    // Earlier groups leave and every other line goes quiet for the rest of the
    // long wait. The drains of the earlier tests stopped the user cells of the
    // running link too, so they start again.
    task automatic quiet_beside_stale_record();
        retire_links('{4, 9}, 4);
        retire_links('{14}, 6);
        for (int l = 0; l < 32; l++)
            if (l != STALE_RUNNING && l != STALE_STOPPED)
                u_tx.set_mode(l, TX_OFF);
        u_tx.user_percent[STALE_RUNNING] = STALE_PERCENT;
        $display("%0t: only the links of the stopped-link test left", $realtime);
    endtask

    // ========================================================================
    // Two links of one bank drained at the writer's minimum share
    // ========================================================================

    // Links 2 and 3 share bank 1 of partition 0. With the cell bus held both
    // rings fill, and once it is released the reader moves a cell of that
    // bank in every window and sends its look-aheads there in cycles 3, 7
    // and 11, so the bank's writer gets only cycles 1, 5, 9 and 13.
    task automatic run_contention();
        int pair [$] = '{2, 3};
        int lag      = 0;
        int phase;
        int slipping;
        int state;
        int reason;
        int unread;
        int member;

        u_traffic.start_up();
        u_traffic.start_lines(0, pair, 0, 33, 0, 40, 2);
        u_traffic.join_group(0, pair, 0);
        u_ctl.enable_reader();
        u_traffic.wait_active(pair, 400);

        for (int round = 0; round < 24 && imarx_tb.failures == 0; round++) begin
            // One link slips behind the other, so each drain meets the two
            // links at another phase, never more than a cell apart
            phase = random_below(u_traffic.test_random, 53);
            slipping = (phase > lag) ? 3 : 2;
            u_tx.byte_gap[slipping] = 1;
            imarx_tb.core_wait(2 * ((phase > lag) ? phase - lag : lag - phase));
            u_tx.byte_gap[slipping] = 0;
            lag = phase;

            u_score.set_ready(READY_LOW, 0);
            u_ctl.wait_unread(2, 50, 400);
            u_score.set_ready(READY_HIGH, 0);
            do
                u_ctl.read_link(2, state, reason, unread, member);
            while (unread >= 4 && state == STATE_ACTIVE);
            foreach (pair[i]) begin
                u_ctl.read_link(pair[i], state, reason, unread, member);
                if (state != STATE_ACTIVE)
                    imarx_tb.fail($sformatf("link %0d in state %0d reason %0d after drain %0d",
                                            pair[i], state, reason, round));
            end
            $display("drain %0d, link 3 %0d cycles behind, done at %0t", round, lag, $realtime);
        end

        imarx_tb.drain_and_check(6000);
        u_traffic.check_cells_register();
    endtask

    // ========================================================================
    // Two members that write one slot each, a few cycles apart
    // ========================================================================

    // Both lines stop at one cell boundary. In each trial the first sends one
    // cell and the second one cell delay cycles later, starting at a chosen
    // phase of a 14-cycle count, and both cells must be read.
    task automatic one_slot_each(input int group, input int first, input int second);
        int offset;
        int index;
        int phase;
        int missed;

        $display("%0t: one slot each on links %0d and %0d", $realtime, first, second);
        offset = random_below(u_traffic.test_random, 32);
        u_ctl.set_group(group, 0);
        u_ctl.restart_line(first, 0);
        u_ctl.restart_line(second, 0);
        u_tx.start_link(first, group, 0, offset, 100 * 32, 0, 100, 0);
        u_tx.start_link(second, group, 0, offset, 100 * 32, 0, 100, 0);
        u_score.expect_link(first, CHECK_FULL, group);
        u_score.expect_link(second, CHECK_FULL, group);
        u_ctl.add_member(first, group);
        u_ctl.add_member(second, group);
        u_ctl.wait_link_state(first, STATE_ACTIVE, 400);
        u_ctl.wait_link_state(second, STATE_ACTIVE, 400);
        u_tx.wait_frame(first, u_tx.current_frame(first) + 1);
        @(negedge imarx_tb.core_clk);
        u_tx.set_mode(first, TX_SILENT);
        u_tx.set_mode(second, TX_SILENT);
        u_links.wait_line_idle(first);

        missed = 0;
        for (int delay = 0; delay < 16; delay++) begin
            for (int step = 0; step < ONE_SLOT_PHASES; step++) begin
                imarx_tb.core_wait(200);
                phase = (step * 14) / ONE_SLOT_PHASES;
                do
                    @(negedge imarx_tb.core_clk);
                while (u_score.cycle % 14 != phase);
                index = u_tx.next_index[first];
                fork
                    send_one(first);
                    begin
                        repeat (delay) @(negedge imarx_tb.core_clk);
                        send_one(second);
                    end
                join
                u_links.wait_line_idle(second);
                imarx_tb.core_wait(150);
                if (u_score.pending(first) != 0 || u_score.pending(second) != 0) begin
                    missed++;
                    if (missed <= 4)
                        imarx_tb.fail($sformatf("group %0d: cell (%0d, %0d) of link %0d %0d cycles after link %0d, phase %0d, not read",
                                                group, (index / 32) & 255, index % 32,
                                                (u_score.pending(second) != 0) ? second : first,
                                                delay, first, phase));
                end
            end
        end
        $display("one slot each: %0d of %0d trials left a cell unread", missed, 16 * ONE_SLOT_PHASES);
        u_tx.set_mode(first, TX_RUN);
        u_tx.set_mode(second, TX_RUN);
        u_tx.wait_frame(first, u_tx.current_frame(first) + 1);
        retire_links('{first, second}, group);
    endtask

    // Must start just after a falling edge
    task automatic send_one(input int l);
        u_tx.set_mode(l, TX_RUN);
        @(negedge imarx_tb.core_clk);
        u_tx.set_mode(l, TX_SILENT);
    endtask

    // ========================================================================
    // A leaving member whose line has stopped
    // ========================================================================

    // The line of the only member stops, so the group never reaches its
    // boundary. MEMBER 0 must still take the link out, with no interrupt,
    // within 131,072 cycles of its last slot and not before 65,537.
    task automatic silent_leaver(input int l, input int group);
        longint      quiet;
        int          state;
        int          reason;
        int          unread;
        int          member;
        logic [31:0] rdata;

        $display("%0t: MEMBER 0 on link %0d, whose line has stopped", $realtime, l);
        u_ctl.restart_line(l, 0);
        u_ctl.set_group(group, 0);
        u_tx.start_link(l, group, 0, random_below(u_traffic.test_random, 32), 180 * 32, 0, 50, 0);
        u_score.expect_link(l, CHECK_FULL, group);
        u_ctl.add_member(l, group);
        u_ctl.wait_link_state(l, STATE_ACTIVE, 400);
        u_tx.wait_frame(l, u_tx.current_frame(l) + 1);
        u_tx.set_mode(l, TX_SILENT);
        u_links.wait_line_idle(l);
        quiet = u_score.cycle;
        u_ctl.remove_member(l, group);

        while (u_score.cycle < quiet + 60000)
            imarx_tb.core_wait(1000);
        u_ctl.read_link(l, state, reason, unread, member);
        if (state != STATE_ACTIVE || member != 0)
            imarx_tb.fail($sformatf("link %0d in state %0d member %0d 60,000 cycles after its last slot, expected ACTIVE, 0",
                                    l, state, member));
        while (u_score.cycle < quiet + 131072 + 200)
            imarx_tb.core_wait(1000);
        u_ctl.read_ok(addr_link(l), rdata);
        if (rdata[10:8] != STATE_IDLE || rdata[4] || rdata[14:12] != 0)
            imarx_tb.fail($sformatf("link %0d reads %h 131,072 cycles after its last slot, expected IDLE, MEMBER 0, REASON 0",
                                    l, rdata));
        u_ctl.read_check(addr_group(group), 32'h0, 32'h8000_0000);
        u_ctl.read_check(ADDR_IRQ_STATUS, 32'h0, 32'd1 << l);
        u_tx.set_mode(l, TX_OFF);
    endtask

    // ========================================================================
    // GROUP position while the group waits
    // ========================================================================

    // The only member stops right after a user cell at position k, so the
    // group waits at (F, k + 1), or at (F + 1, 0) after the last position
    task automatic position_while_waiting(input int l, input int group);
        int          positions [2];
        int          frame;
        int          next_frame;
        int          next_position;
        logic [31:0] rdata;

        $display("%0t: GROUP position while group %0d waits", $realtime, group);
        positions[0] = 3 + random_below(u_traffic.test_random, 18);
        positions[1] = 31;
        u_ctl.restart_line(l, 0);
        u_ctl.set_group(group, 0);
        u_tx.start_link(l, group, 0, 21 + random_below(u_traffic.test_random, 10), 150 * 32, 0, 100, 0);
        u_score.expect_link(l, CHECK_FULL, group);
        u_ctl.add_member(l, group);
        u_ctl.wait_link_state(l, STATE_ACTIVE, 400);
        foreach (positions[i]) begin
            frame = u_tx.current_frame(l) + 1;
            u_links.stop_after(l, frame * 32 + positions[i]);
            imarx_tb.core_wait(300);
            if (u_score.pending(l) != 0)
                imarx_tb.fail($sformatf("link %0d cell (%0d, %0d) not delivered", l, frame & 255,
                                        positions[i]));
            next_frame    = (positions[i] == 31) ? frame + 1 : frame;
            next_position = (positions[i] + 1) % 32;
            u_ctl.read_ok(addr_group(group), rdata);
            if (rdata != (32'h8000_0000 | (32'(next_position) << 16) | (32'(next_frame & 255) << 8)))
                imarx_tb.fail($sformatf("group %0d reads %h after (%0d, %0d), expected (%0d, %0d)",
                                        group, rdata, frame & 255, positions[i], next_frame & 255,
                                        next_position));
            u_tx.set_mode(l, TX_RUN);
        end
        u_tx.wait_frame(l, u_tx.current_frame(l) + 1);
        retire_links('{l}, group);
    endtask

    // ========================================================================
    // Turns and rate of seven one-link groups with a backlog
    // ========================================================================

    localparam int SEVEN_LINKS [7] = '{1, 5, 9, 13, 17, 21, 25};

    // Waits for the end of a cell, then counts the cycles to the end of the
    // count cells that follow, and the tags of the first and the last
    task automatic time_cells(input int count, output longint cycles, output logic [31:0] first_tag,
                              output logic [31:0] last_tag);
        int     first;
        longint start;
        first = u_score.cells_total;
        while (u_score.cells_total == first)
            @(posedge imarx_tb.core_clk);
        first     = u_score.cells_total;
        start     = u_score.cycle;
        first_tag = u_score.words[0][31:0];
        while (u_score.cells_total < first + count)
            @(posedge imarx_tb.core_clk);
        cycles   = u_score.cycle - start;
        last_tag = u_score.words[0][31:0];
    endtask

    // Unread and written slots of each link, read with the reader stopped
    task automatic slot_counts(output int unread [7], output int written [7]);
        int state;
        int reason;
        int member;
        foreach (SEVEN_LINKS[i]) begin
            u_ctl.read_link(SEVEN_LINKS[i], state, reason, unread[i], member);
            written_slots(SEVEN_LINKS[i], written[i]);
        end
    endtask

    // Seven one-link groups, each link in a bank of its own, M = 64. The
    // first ICP comes a few cells after delineation has locked.
    task automatic start_seven_groups(input int user_percent);
        int offset;
        u_failure.fresh_core();
        foreach (SEVEN_LINKS[i]) begin
            offset = random_below(u_traffic.test_random, 64);
            u_ctl.restart_line(SEVEN_LINKS[i], 1);
            u_ctl.set_group(i + 1, 1);
            u_tx.start_link(SEVEN_LINKS[i], i + 1, 1, offset, 21 * 64 + offset - 8, 0,
                            (i == 0) ? user_percent : 0, 0);
            u_score.expect_link(SEVEN_LINKS[i], (i == 0) ? CHECK_FULL : CHECK_NONE, i + 1);
            u_ctl.add_member(SEVEN_LINKS[i], i + 1);
        end
        foreach (SEVEN_LINKS[i])
            u_ctl.wait_link_state(SEVEN_LINKS[i], STATE_ACTIVE, 600);
    endtask

    // Only the first link sends user cells. With every ring holding a backlog
    // the groups must get equal turns, and each turn of the first group must
    // carry a cell to the bus in its window, except the turns that find its
    // ICP slot or pass its frame boundary.
    task automatic run_reader_turns();
        int          unread_before [7];
        int          written_before [7];
        int          unread_after [7];
        int          written_after [7];
        int          slots_read [7];
        int          others;
        longint      cycles;
        logic [31:0] first_tag;
        logic [31:0] last_tag;
        int          frames;
        int          slots;
        int          icp_slots;
        int          windows;

        $display("%0t: turns of seven groups with a backlog", $realtime);
        start_seven_groups(100);
        u_ctl.write_ok(ADDR_CONTROL, 32'd0);
        imarx_tb.core_wait(TURNS_BACKLOG * 53);
        slot_counts(unread_before, written_before);
        u_ctl.write_ok(ADDR_CONTROL, 32'd1);
        time_cells(TURNS_CELLS, cycles, first_tag, last_tag);
        u_ctl.write_ok(ADDR_CONTROL, 32'd0);
        imarx_tb.core_wait(300);
        slot_counts(unread_after, written_after);
        u_ctl.write_ok(ADDR_CONTROL, 32'd1);

        others = 0;
        foreach (SEVEN_LINKS[i]) begin
            slots_read[i] = unread_before[i] + ((written_after[i] - written_before[i]) & 255)
                            - unread_after[i];
            if (i > 0)
                others += slots_read[i];
        end
        frames    = int'((last_tag[15:8] - first_tag[15:8]) & 8'hFF);
        slots     = 64 * frames + int'(last_tag[7:0]) - int'(first_tag[7:0]);
        icp_slots = 0;
        for (int k = int'(first_tag[7:0]) + 1; k <= int'(first_tag[7:0]) + slots; k++)
            if (k % 64 == u_tx.icp_offset[SEVEN_LINKS[0]])
                icp_slots++;
        windows = TURNS_CELLS + icp_slots + frames;
        $display("turns: %0d cells in %0d cycles (%0.2f a cell), %0d windows allowed for %0d ICP slots and %0d boundaries, slots read %p",
                 TURNS_CELLS, cycles, real'(cycles) / TURNS_CELLS, windows, icp_slots, frames,
                 slots_read);
        if (cycles > 14 * windows)
            imarx_tb.fail($sformatf("one group with a backlog: %0d cells took %0d cycles, %0d allowed",
                                    TURNS_CELLS, cycles, 14 * windows));
        if (slots_read[0] * 6 * 10 < others * 9)
            imarx_tb.fail($sformatf("link %0d had %0d slots read while the six other groups had %0d",
                                    SEVEN_LINKS[0], slots_read[0], others));
        imarx_tb.drain_and_check(4000);
        u_traffic.check_cells_register();
    endtask

    // All seven links send a user cell at every seventh slot. Each group
    // spends one turn more at its ICP slot and one at its boundary in every
    // 64 slots, so a cell takes 14 x 66 / 64 cycles.
    task automatic run_seventh_slot_rate();
        longint      cycles;
        logic [31:0] first_tag;
        logic [31:0] last_tag;
        real         cycles_per_cell;
        int          first;

        $display("%0t: seven groups with a user cell in every seventh slot", $realtime);
        start_seven_groups(0);
        foreach (SEVEN_LINKS[i]) begin
            first = u_tx.next_index[SEVEN_LINKS[i]] + 2;
            for (int index = first; index < first + 2 * TURNS_BACKLOG; index++)
                if (index % 7 == 0 && index % 64 != u_tx.icp_offset[SEVEN_LINKS[i]])
                    u_tx.plan_header(SEVEN_LINKS[i], index, 40'd0);
            u_score.expect_link(SEVEN_LINKS[i], CHECK_FULL, i + 1);
        end
        imarx_tb.core_wait(200);
        u_ctl.write_ok(ADDR_CONTROL, 32'd0);
        imarx_tb.core_wait(TURNS_BACKLOG * 53);
        u_ctl.write_ok(ADDR_CONTROL, 32'd1);
        time_cells(8, cycles, first_tag, last_tag);
        time_cells(TURNS_CELLS, cycles, first_tag, last_tag);
        cycles_per_cell = real'(cycles) / TURNS_CELLS;
        $display("FIGURE seventh_slot_cycles_per_cell %0.2f", cycles_per_cell);
        if (cycles_per_cell > 14.0 * 66.0 / 64.0)
            imarx_tb.fail($sformatf("user cell in every seventh slot: %0.2f cycles per cell, limit %0.2f",
                                    cycles_per_cell, 14.0 * 66.0 / 64.0));
        imarx_tb.drain_and_check(4000);
        u_traffic.check_cells_register();
    endtask

    // ========================================================================
    // Rate of three groups of two links with a backlog
    // ========================================================================

    localparam int PAIR_LINKS [6] = '{0, 5, 10, 15, 20, 25};
    localparam int PAIR_GROUP     = 10;

    function automatic int pair_group(input int i);
        return PAIR_GROUP + i / 2;
    endfunction

    // Groups 10, 11 and 12 of links 0 and 5, 10 and 15, 20 and 25, each link
    // in a bank of its own, M = 64. Both links of a group start from one cell
    // index in one cycle, so their slots of one position are written together.
    task automatic start_pair_groups();
        int offset [6];
        int first;
        u_failure.fresh_core();
        foreach (PAIR_LINKS[i]) begin
            offset[i] = random_below(u_traffic.test_random, 64);
            u_ctl.restart_line(PAIR_LINKS[i], 1);
        end
        for (int g = 0; g < 3; g++)
            u_ctl.set_group(PAIR_GROUP + g, 1);
        foreach (PAIR_LINKS[i]) begin
            first = 21 * 64 + offset[i - i % 2] - 8;
            u_tx.start_link(PAIR_LINKS[i], pair_group(i), 1, offset[i], first, 0, 0, 0);
            u_score.expect_link(PAIR_LINKS[i], CHECK_NONE, pair_group(i));
        end
        foreach (PAIR_LINKS[i])
            u_ctl.add_member(PAIR_LINKS[i], pair_group(i));
        foreach (PAIR_LINKS[i])
            u_ctl.wait_link_state(PAIR_LINKS[i], STATE_ACTIVE, 600);
    endtask

    // A user cell in every seventh slot of each group's round robin, which
    // takes position k of the first link and then of the second. Each group
    // spends one turn more at each of its two ICP slots and one at its
    // boundary in every 128 slots, so a cell takes 14 x 131 / 128 cycles.
    task automatic run_pair_rate();
        longint      cycles;
        logic [31:0] first_tag;
        logic [31:0] last_tag;
        real         cycles_per_cell;
        real         limit;
        int          first;
        int          unread [6];
        int          state;
        int          reason;
        int          member;

        $display("%0t: three groups of two links with a user cell in every seventh slot", $realtime);
        start_pair_groups();
        foreach (PAIR_LINKS[i]) begin
            if (i % 2 == 0)
                first = u_tx.next_index[PAIR_LINKS[i]] + 2;
            for (int index = first; index < first + 2 * TURNS_BACKLOG; index++)
                if ((2 * index + i % 2) % 7 == 0 && index % 64 != u_tx.icp_offset[PAIR_LINKS[i]])
                    u_tx.plan_header(PAIR_LINKS[i], index, 40'd0);
            u_score.expect_link(PAIR_LINKS[i], CHECK_FULL, pair_group(i));
        end
        imarx_tb.core_wait(200);
        u_ctl.write_ok(ADDR_CONTROL, 32'd0);
        imarx_tb.core_wait(TURNS_BACKLOG * 53);
        u_ctl.write_ok(ADDR_CONTROL, 32'd1);
        time_cells(8, cycles, first_tag, last_tag);
        time_cells(TURNS_CELLS, cycles, first_tag, last_tag);

        // The figure holds only while every ring still had a backlog
        u_ctl.write_ok(ADDR_CONTROL, 32'd0);
        foreach (PAIR_LINKS[i])
            u_ctl.read_link(PAIR_LINKS[i], state, reason, unread[i], member);
        u_ctl.write_ok(ADDR_CONTROL, 32'd1);
        cycles_per_cell = real'(cycles) / TURNS_CELLS;
        limit           = 14.0 * 131.0 / 128.0;
        $display("FIGURE pair_seventh_slot_cycles_per_cell %0.2f", cycles_per_cell);
        $display("pairs: %0d cells in %0d cycles, then %0d %0d %0d %0d %0d %0d slots unread",
                 TURNS_CELLS, cycles, unread[0], unread[1], unread[2], unread[3], unread[4],
                 unread[5]);
        foreach (PAIR_LINKS[i])
            if (unread[i] == 0)
                imarx_tb.fail($sformatf("link %0d ran out of its backlog while the cells were timed",
                                        PAIR_LINKS[i]));
        if (cycles_per_cell > limit)
            imarx_tb.fail($sformatf("three groups of two links, user cell in every seventh slot: %0.2f cycles per cell, limit %0.2f",
                                    cycles_per_cell, limit));
        foreach (PAIR_LINKS[i])
            u_tx.clear_plans(PAIR_LINKS[i]);
        imarx_tb.drain_and_check(4000);
        u_traffic.check_cells_register();
    endtask

    // ========================================================================
    // Tests beside the stopped-link test
    // ========================================================================

    // Run while only the links of the stopped-link test are left, in groups
    // and on links of their own
    task automatic run_beside_stale_record();
        fork
            silent_leaver(18, 13);
            begin
                one_slot_each(1, 4, 5);
                fork
                    begin
                        u_failure.awaited_member_fails(10, '{7, 15, 22});
                        position_while_waiting(26, 14);
                    end
                    u_failure.join_far_ahead(2, 3, 12, 135, 1'b0);
                    u_failure.join_far_ahead(3, 16, 24, 134, 1'b0);
                    u_failure.join_far_ahead(11, 19, 29, 133, 1'b0);
                    u_failure.join_far_ahead(15, 20, 31, 113, 1'b1);
                    u_links.run_reduced_frames();
                join
            end
        join
        $display("%0t: tests beside the stopped-link test done", $realtime);
    endtask

    // ========================================================================
    // Joins at every phase of a frame start against the group's boundary
    // ========================================================================

    localparam int PHASE_PERCENT = 5;
    localparam int PHASE_PLANNED = 4;
    localparam int PHASE_SETTLE  = 400;
    localparam int PHASE_DELIVER = 3000;

    // Case A leads, one octet apart from group to group
    localparam int PHASE_LEAD = 28;

    int phases_running = 0;

    function automatic int phase_first(input int group, input int code, input int shift);
        return (20 + group) * m_of_code(code) + m_of_code(code) - 16 - shift;
    endfunction

    task automatic phase_config(input int group, input int behind, input int joiners [$],
                                input int code);
        u_ctl.set_group(group, code);
        u_ctl.enable_line(behind, code);
        foreach (joiners[i])
            u_ctl.enable_line(joiners[i], code);
        u_score.expect_link(behind, CHECK_FULL, group);
        foreach (joiners[i])
            u_score.expect_link(joiners[i], CHECK_FULL, group);
        u_ctl.add_member(behind, group);
    endtask

    // The joiners share one byte phase and run lead_slots cells and
    // lead_octets octets ahead of the link behind. Every line meets its ICP
    // 12 cells after the start and position 0 after 16 + shift cells, so
    // that groups of other shifts reach their boundaries apart.
    function automatic void phase_start(input int group, input int behind, input int joiners [$],
                                        input int code, input int lead_slots,
                                        input int lead_octets, input int shift, input int noise);
        int m;
        int first;
        int offset;
        m      = m_of_code(code);
        first  = phase_first(group, code, shift);
        offset = m - 4 - shift;
        u_tx.start_link(behind, group, code, offset, first, noise + lead_octets, PHASE_PERCENT, 0);
        foreach (joiners[i])
            u_tx.start_link(joiners[i], group, code, (offset + lead_slots) % m, first + lead_slots,
                            noise, PHASE_PERCENT, 0);
    endfunction

    // Owed cells of link l in this frame below this position
    function automatic int cells_left(input int l, input int frame, input int positions);
        int count;
        count = 0;
        foreach (u_score.sent[l][i])
            if (u_score.sent[l][i].fabs == frame && u_score.sent[l][i].position < positions
                && u_score.owed(l, u_score.sent[l][i]))
                count++;
        return count;
    endfunction

    // The joiners are added early in a frame of the started group and must be
    // ACTIVE at its next boundary. Both sides stop right after that boundary,
    // the link behind after its last cell of the frame and the joiners after
    // their latest cell at position 0, so the group waits at (F', 0) for the
    // link behind and every joiner holds exactly its join count.
    task automatic phase_join(input int group, input int behind, input int joiners [$],
                              input int code, input int lead_slots, input int lead_octets,
                              input int shift);
        int          m;
        int          add_position;
        int          frame;
        int          target;
        int          state;
        int          reason;
        int          unread;
        int          member;
        int          left;
        int          waited;
        bit          ready;
        bit [1:0]    stopped;
        int          links [$];
        logic [31:0] rdata;
        logic [31:0] expected;

        m            = m_of_code(code);
        add_position = (m == 256) ? 40 : 4;
        links        = joiners;
        links.push_front(behind);

        // Group started, every line in IMA SYNC. A joiner far ahead waits as
        // many frames more, so that the slot of (F', 0) is one that it wrote.
        frame = phase_first(group, code, shift) / m + 2 + (lead_slots + m - 1) / m;
        for (int extra = 0; extra < 3; extra++) begin
            u_tx.wait_position(behind, frame, add_position);
            u_ctl.read_link(behind, state, reason, unread, member);
            ready = state == STATE_ACTIVE;
            foreach (joiners[i]) begin
                u_ctl.read_ok(addr_part(joiners[i], PART_LINK_STATUS), rdata);
                ready &= rdata[3:0] == 4'hA;
            end
            if (ready)
                break;
            frame++;
        end
        if (!ready) begin
            imarx_tb.fail($sformatf("group %0d: link %0d not ACTIVE or a joiner not in IMA SYNC by FSN %0d",
                                    group, behind, (frame - 1) & 255));
            return;
        end

        // Joiners added
        target = frame + 1;
        foreach (links[i])
            for (int k = 0; k < PHASE_PLANNED; k++)
                if (target * m + k > u_tx.next_index[links[i]])
                    u_tx.plan_header(links[i], target * m + k, 40'd0);
        foreach (joiners[i]) begin
            u_score.require_from(joiners[i], target);
            u_ctl.add_member(joiners[i], group);
        end
        if (u_tx.next_index[behind] > frame * m + m - 4)
            imarx_tb.fail($sformatf("group %0d: MEMBER 1 written at (%0d, %0d) of link %0d, too late for the boundary",
                                    group, (u_tx.next_index[behind] / m) & 255,
                                    u_tx.next_index[behind] % m, behind));

        // Both sides stopped after the boundary. One thread watches both
        // lines, because Verilator keeps the variables that a fork inside
        // this task uses in one static copy, shared by the groups' threads.
        stopped = 2'b00;
        while (stopped != 2'b11) begin
            @(posedge imarx_tb.core_clk);
            if (!stopped[0] && u_tx.next_index[behind] >= target * m) begin
                u_tx.set_mode(behind, TX_SILENT);
                stopped[0] = 1'b1;
            end
            if (!stopped[1] && u_tx.next_index[joiners[0]] >= target * m + lead_slots + 1) begin
                foreach (joiners[i])
                    u_tx.set_mode(joiners[i], TX_SILENT);
                stopped[1] = 1'b1;
            end
        end
        u_links.wait_line_idle(behind);
        u_links.wait_line_idle(joiners[0]);
        imarx_tb.core_wait(PHASE_SETTLE);

        // Group held at (F', 0), joiners ACTIVE with their join count
        expected = 32'h8000_0000 | (32'(target & 255) << 8) | 32'(code);
        u_ctl.read_ok(addr_group(group), rdata);
        if (rdata != expected)
            imarx_tb.fail($sformatf("group %0d reads %h after the boundary into FSN %0d, expected %h",
                                    group, rdata, target & 255, expected));
        u_ctl.read_link(behind, state, reason, unread, member);
        if (state != STATE_ACTIVE || unread != 0)
            imarx_tb.fail($sformatf("group %0d: link %0d in state %0d with %0d unread at (%0d, 0), expected ACTIVE with 0",
                                    group, behind, state, unread, target & 255));
        foreach (joiners[i]) begin
            u_ctl.read_link(joiners[i], state, reason, unread, member);
            $display("group %0d, M = %0d: link %0d, %0d slots and %0d octets ahead of link %0d, state %0d with %0d unread after the boundary into FSN %0d",
                     group, m, joiners[i], lead_slots, lead_octets, behind, state, unread,
                     target & 255);
            if (state != STATE_ACTIVE || unread != lead_slots + 1)
                imarx_tb.fail($sformatf("link %0d, %0d slots and %0d octets ahead of link %0d, in state %0d reason %0d with %0d unread after the first boundary of group %0d (FSN %0d), expected ACTIVE with %0d",
                                        joiners[i], lead_slots, lead_octets, behind, state, reason,
                                        unread, group, target & 255, lead_slots + 1));
        end

        // Lines again at their old lead, then the first cells of F' in order
        u_tx.set_mode(behind, TX_RUN);
        imarx_tb.core_wait(53 - lead_octets);
        foreach (joiners[i])
            u_tx.set_mode(joiners[i], TX_RUN);
        u_tx.wait_position(behind, target, PHASE_PLANNED + 8);
        waited = 0;
        do begin
            imarx_tb.core_wait(100);
            waited += 100;
            left = 0;
            foreach (links[i])
                left += cells_left(links[i], target, PHASE_PLANNED + 4);
        end while (left != 0 && waited < PHASE_DELIVER);
        foreach (links[i]) begin
            left = cells_left(links[i], target, PHASE_PLANNED + 4);
            if (left != 0)
                imarx_tb.fail($sformatf("group %0d: %0d cells of link %0d at (%0d, 0 to %0d) not delivered",
                                        group, left, links[i], target & 255, PHASE_PLANNED + 3));
        end
    endtask

    // Case A: one link joins less than a cell ahead at M = 256, with its
    // frame start swept an octet at a time across the group's boundary, in 16
    // groups at once. Group g has links g and g + 8, or g + 8 and g + 16, so
    // each joiner has its partition's event port to itself within 5 cycles
    // of its own events. The reader's steps alternate between even and odd
    // cycles, so the joiners of odd groups start an octet later and the leads
    // meet the boundary at both parities.
    function automatic int ahead_behind(input int group);
        return (group < 8) ? group : group + 8;
    endfunction

    task automatic ahead_join(input int group);
        int behind;
        behind = ahead_behind(group);
        phase_join(group, behind, '{behind + 8}, 3, 0, PHASE_LEAD + group, 2 * group);

        // Stopped, so that the reader keeps up with the groups still to join.
        // The link behind stops after the same cell as the joiner, because a
        // cell of the joiner beyond it would never be read.
        u_tx.set_mode(behind + 8, TX_SILENT);
        while (u_tx.next_index[behind] < u_tx.next_index[behind + 8])
            @(posedge imarx_tb.core_clk);
        u_tx.set_mode(behind, TX_SILENT);
    endtask

    task automatic join_phases_ahead();
        $display("%0t: joins less than a cell ahead at M = 256, leads of %0d to %0d octets", $realtime,
                 PHASE_LEAD, PHASE_LEAD + 15);
        for (int g = 0; g < 16; g++)
            phase_config(g, ahead_behind(g), '{ahead_behind(g) + 8}, 3);
        for (int g = 0; g < 16; g++)
            phase_start(g, ahead_behind(g), '{ahead_behind(g) + 8}, 3, 0, PHASE_LEAD + g, 2 * g,
                        6 * (g % 8) + g % 2);
        for (int g = 0; g < 16; g++) begin
            automatic int group = g;
            phases_running++;
            fork
                begin
                    ahead_join(group);
                    phases_running--;
                end
            join_none
        end
        wait (phases_running == 0);
        imarx_tb.drain_and_check(4000);
        u_traffic.check_cells_register();
    endtask

    // Case B: all eight links of partition 1 join group 0 behind link 0, and
    // those of partition 3 group 1 behind link 16, in one byte phase. The
    // event port sends their eight FRAME events first, so each WRITTEN comes
    // 8 cycles after its FRAME.
    localparam int SHARED_LEADS [2] = '{33, 37};

    function automatic void shared_links(input int group, output int behind, output int joiners [$]);
        behind = 16 * group;
        joiners.delete();
        for (int l = 8 + 16 * group; l < 16 + 16 * group; l++)
            joiners.push_back(l);
    endfunction

    task automatic shared_join(input int group);
        int behind;
        int joiners [$];
        shared_links(group, behind, joiners);
        phase_join(group, behind, joiners, 3, 0, SHARED_LEADS[group], 14 + 2 * group);
    endtask

    // Case C: one link joins 128 slots and a few octets ahead at M = 32 in
    // each of groups 2 to 8, and both leave after one more boundary
    localparam int FAR_LEADS [7]    = '{31, 32, 33, 34, 35, 36, 37};
    localparam int FAR_PAIRS [7][2] = '{'{1, 2}, '{3, 4}, '{5, 6}, '{7, 23}, '{17, 18}, '{19, 20},
                                        '{21, 22}};

    task automatic far_join(input int pair);
        int behind;
        int ahead;
        behind = FAR_PAIRS[pair][0];
        ahead  = FAR_PAIRS[pair][1];
        phase_join(2 + pair, behind, '{ahead}, 0, 128, FAR_LEADS[pair], 2 * pair);
        retire_links('{behind, ahead}, 2 + pair);
    endtask

    task automatic join_phases_shared();
        int behind;
        int joiners [$];

        $display("%0t: joins of eight links of one partition at M = 256, and 128 slots ahead at M = 32",
                 $realtime);
        u_failure.fresh_core();
        for (int g = 0; g < 2; g++) begin
            shared_links(g, behind, joiners);
            phase_config(g, behind, joiners, 3);
        end
        foreach (FAR_PAIRS[i])
            phase_config(2 + i, FAR_PAIRS[i][0], '{FAR_PAIRS[i][1]}, 0);
        for (int g = 0; g < 2; g++) begin
            shared_links(g, behind, joiners);
            phase_start(g, behind, joiners, 3, 0, SHARED_LEADS[g], 14 + 2 * g, 0);
        end
        foreach (FAR_PAIRS[i])
            phase_start(2 + i, FAR_PAIRS[i][0], '{FAR_PAIRS[i][1]}, 0, 128, FAR_LEADS[i], 2 * i,
                        7 * i + 3);

        for (int g = 0; g < 2; g++) begin
            automatic int group = g;
            phases_running++;
            fork
                begin
                    shared_join(group);
                    phases_running--;
                end
            join_none
        end
        for (int i = 0; i < 7; i++) begin
            automatic int pair = i;
            phases_running++;
            fork
                begin
                    far_join(pair);
                    phases_running--;
                end
            join_none
        end
        wait (phases_running == 0);
        imarx_tb.drain_and_check(4000);
        u_traffic.check_cells_register();
    endtask

    task automatic run_join_phase();
        u_traffic.start_up();
        u_ctl.enable_reader();
        join_phases_ahead();
        join_phases_shared();
    endtask


endmodule
