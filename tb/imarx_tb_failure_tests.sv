// ============================================================================
// imarx_tb_failure_tests.sv
// Link failure, removal and ring overflow tests
// ============================================================================

`timescale 1ns/1ps

module imarx_tb_failure_tests;

    import imarx_tb_pkg::*;

    localparam int TX_OFF    = 0;
    localparam int TX_RUN    = 1;
    localparam int TX_SILENT = 2;
    localparam int TX_JAM    = 3;

    localparam int READY_HIGH = 0;
    localparam int READY_LOW  = 1;

    // ========================================================================
    // Shared steps
    // ========================================================================

    task automatic wait_failed(input int l, input int reason, input int limit_us);
        int state;
        int now_reason;
        int unread;
        int member;
        u_ctl.wait_link_state(l, STATE_FAILED, limit_us);
        u_ctl.read_link(l, state, now_reason, unread, member);
        if (state == STATE_FAILED && now_reason != reason)
            imarx_tb.fail($sformatf("link %0d failed with reason %0d, expected %0d", l, now_reason,
                                    reason));
    endtask

    // FAILED may be too short to poll, so only the removal and its reason are required
    task automatic wait_removed(input int l, input int reason, input int limit_us);
        u_ctl.wait_link_state(l, STATE_IDLE, limit_us);
        u_ctl.check_removed(l, reason);
    endtask

    task automatic check_irq(input bit expected, input string when);
        logic [31:0] bridge;
        imarx_tb.fabric_wait(45);
        if (imarx_tb.irq !== expected)
            imarx_tb.fail($sformatf("irq is %b %s, expected %b", imarx_tb.irq, when, expected));
        u_ctl.read_ok(ADDR_BRIDGE, bridge);
        if (bridge[1] !== expected)
            imarx_tb.fail($sformatf("IRQ_PENDING is %b %s, expected %b", bridge[1], when, expected));
    endtask

    task automatic unread_of(input int l, output int unread);
        int state;
        int reason;
        int member;
        u_ctl.read_link(l, state, reason, unread, member);
    endtask

    // Until every link holds at most limit unread slots, or cycles have passed
    task automatic wait_drained(input int links [$], input int limit, input int cycles);
        longint start;
        int     unread;
        bit     full;
        start = u_score.cycle;
        do begin
            full = 1'b0;
            foreach (links[i]) begin
                unread_of(links[i], unread);
                if (unread > limit)
                    full = 1'b1;
            end
        end while (full && u_score.cycle - start < cycles);
    endtask

    // ========================================================================
    // Failure of a member mid-frame, frame loss of a one-link group, a
    // stopped member removed as STARVED, and a drop and re-add mid-frame
    // ========================================================================

    task automatic run_failure();
        int          pair [$]   = '{4, 9};
        int          single [$] = '{20};
        int          triple [$] = '{14, 21, 28};
        int          framed [$] = '{30};
        logic [31:0] status;

        u_traffic.start_lines(4, pair, 2, 50, 0, 60, 10);
        u_traffic.start_lines(5, single, 0, 50, 0, 10, 0);
        u_traffic.start_lines(6, triple, 0, 40, 0, 200, 6);
        u_traffic.start_lines(12, framed, 1, 50, 0, 80, 0);
        u_ctl.enable_line(30, 1);
        u_traffic.join_group(4, pair, 2);
        u_traffic.join_group(5, single, 0);
        u_traffic.join_group(6, triple, 0);
        u_ctl.write_ok(ADDR_IRQ_ENABLE, (32'd1 << 9) | (32'd1 << 20));
        u_ctl.enable_reader();
        u_traffic.wait_active(single, 300);
        u_traffic.wait_active(triple, 300);
        u_traffic.wait_active(pair, 900);

        fork
            // Link 9 stops delivering valid cells at position 40, then comes back
            begin
                u_tx.wait_position(9, u_tx.current_frame(9) + 1, 40);
                u_score.set_check(9, CHECK_PREFIX);
                u_tx.set_mode(9, TX_JAM);
                wait_failed(9, REASON_DELINEATION, 300);
                wait_removed(9, REASON_DELINEATION, 700);
                u_tx.set_mode(9, TX_RUN);
                u_tx.wait_frame(9, u_tx.current_frame(9) + 3);
                u_ctl.read_check(addr_part(9, PART_LINK_STATUS), 32'hA, 32'hF);
                u_tx.wait_position(9, u_tx.current_frame(9) + 1, 77);
                u_score.expect_link(9, CHECK_FULL, 4);
                u_ctl.add_member(9, 4);
                u_ctl.wait_link_state(9, STATE_ACTIVE, 900);
                u_tx.wait_frame(9, u_tx.current_frame(9) + 1);
            end

            // One-link group loses IMA frame sync with two wrong FSNs
            begin
                int first_bad;
                first_bad = u_tx.current_frame(20) + 1;
                u_score.set_check(20, CHECK_PREFIX);
                u_tx.set_bad_fsn(20, first_bad, first_bad + 2);
                wait_removed(20, REASON_FRAME, 300);
                u_ctl.read_check(addr_group(5), 32'h0, 32'h8000_0000);
                u_tx.wait_frame(20, first_bad + 5);
                u_ctl.read_check(addr_part(20, PART_LINK_STATUS), 32'hA, 32'hF);
            end

            // Link 28 goes silent, so 14 and 21 fill up and 28 is STARVED
            begin
                u_tx.wait_position(28, u_tx.current_frame(28) + 1, 9);
                u_tx.set_mode(28, TX_SILENT);
                wait_failed(28, REASON_STARVED, 300);
                wait_removed(28, REASON_STARVED, 300);
                if (u_score.pending(28) != 0)
                    imarx_tb.fail($sformatf("link 28 was removed with %0d of its cells undelivered",
                                            u_score.pending(28)));
                u_score.set_check(28, CHECK_PREFIX);
                u_tx.wait_position(21, u_tx.current_frame(21) + 1, 5);
                u_score.set_check(21, CHECK_PREFIX);
                u_ctl.remove_member(21, 6);
                u_ctl.wait_link_state(21, STATE_IDLE, 100);
                u_tx.wait_frame(14, u_tx.current_frame(14) + 2);
            end

            // Link 30 frames at M = 64 in a group of M = 32, so the slot at
            // position 32 shows (F, 32) where the reader expects (F + 1, 0)
            begin
                u_ctl.set_group(12, 0);
                u_score.expect_link(30, CHECK_PREFIX, 12);
                u_ctl.add_member(30, 12);
                wait_removed(30, REASON_TAG, 300);
                if (u_score.delivered[30] == 0)
                    imarx_tb.fail("link 30 delivered no cell before its TAG failure");
                u_ctl.read_check(addr_group(12), 32'h0, 32'h8000_0000);
                u_ctl.read_check(ADDR_IRQ_STATUS, 32'd1 << 30, 32'd1 << 30);
                u_ctl.write_ok(ADDR_IRQ_STATUS, 32'd1 << 30);
                u_tx.set_mode(30, TX_SILENT);
            end
        join

        // Interrupts: 9 and 20 are enabled, 28 is not, 21 left without one
        u_ctl.read_ok(ADDR_IRQ_STATUS, status);
        if (status != ((32'd1 << 9) | (32'd1 << 20) | (32'd1 << 28)))
            imarx_tb.fail($sformatf("IRQ_STATUS reads %h", status));
        check_irq(1'b1, "with removals enabled");
        u_ctl.write_ok(ADDR_IRQ_STATUS, 32'd1 << 9);
        check_irq(1'b1, "with one enabled removal left");
        u_ctl.write_ok(ADDR_IRQ_STATUS, 32'd1 << 20);
        u_ctl.read_check(ADDR_IRQ_STATUS, 32'd1 << 28, '1);
        check_irq(1'b0, "after the enabled bits were cleared");
        u_ctl.write_ok(ADDR_IRQ_ENABLE, 32'd1 << 28);
        check_irq(1'b1, "after IRQ_ENABLE bit 28 was set");
        u_ctl.write_ok(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
        check_irq(1'b0, "after IRQ_STATUS was cleared");

        imarx_tb.drain_and_check(8000);
        u_traffic.check_cells_register();
    endtask

    // ========================================================================
    // Ring filling with the cell bus held not ready
    // ========================================================================

    task automatic run_overflow();
        int shared [$]  = '{0, 1};
        int lagging [$] = '{13};
        int leading [$] = '{14};
        int behind [$]  = '{5};
        int ahead [$]   = '{6};
        int unread;
        int frame;

        u_traffic.start_up();
        foreach (lagging[i])
            u_ctl.enable_line(lagging[i], 0);
        foreach (leading[i])
            u_ctl.enable_line(leading[i], 0);
        foreach (behind[i])
            u_ctl.enable_line(behind[i], 0);
        foreach (ahead[i])
            u_ctl.enable_line(ahead[i], 0);

        // Two links of one bank, many fillers, rings filled to about 100 slots
        u_traffic.start_lines(0, shared, 0, 25, 0, 40, 4);
        u_tx.start_link(13, 2, 0, 11, 300 * 32, 0, 40, 0);
        u_tx.start_link(14, 2, 0, 23, 300 * 32 + 128, 0, 40, 0);
        u_tx.start_link(5, 3, 0, 7, 500 * 32, 0, 50, 0);
        u_tx.start_link(6, 3, 0, 30, 500 * 32 + 130, 0, 50, 0);
        foreach (shared[i])
            u_ctl.join_link(shared[i], 0, 0);
        u_ctl.enable_reader();
        u_traffic.wait_active(shared, 300);
        u_score.set_ready(READY_LOW, 0);
        u_ctl.wait_unread(0, 100, 600);
        u_ctl.wait_unread(1, 95, 100);
        u_score.set_ready(READY_HIGH, 0);
        wait_drained(shared, 12, 5000);
        foreach (shared[i]) begin
            unread_of(shared[i], unread);
            if (unread > 12)
                imarx_tb.fail($sformatf("link %0d still holds %0d unread slots", shared[i], unread));
        end

        // Link 13 starts group 2, link 14 joins 128 cells ahead, then 13 stuffs
        // every frame until link 14 holds 136 slots while the group waits
        u_ctl.join_link(13, 2, 0);
        u_ctl.wait_link_state(13, STATE_ACTIVE, 300);
        u_ctl.join_link(14, 2, 0);
        u_ctl.wait_link_state(14, STATE_ACTIVE, 300);
        unread_of(14, unread);
        $display("link 14 joined with %0d unread slots", unread);
        u_score.set_check(13, CHECK_PREFIX);
        frame = u_tx.current_frame(13);
        u_tx.set_stuffing(13, 1, frame + 1, frame + 40);
        wait_failed(13, REASON_STARVED, 900);
        wait_removed(13, REASON_STARVED, 300);
        u_tx.set_stuffing(13, 0, 0, 0);
        wait_drained(leading, 12, 3000);

        // Link 6 joins group 3 at 130 cells ahead and overflows first
        u_ctl.join_link(5, 3, 0);
        u_ctl.wait_link_state(5, STATE_ACTIVE, 300);
        u_ctl.join_link(6, 3, 0);
        u_ctl.wait_link_state(6, STATE_ACTIVE, 300);
        unread_of(6, unread);
        $display("link 6 joined with %0d unread slots", unread);
        u_score.set_check(6, CHECK_PREFIX);
        u_score.set_ready(READY_LOW, 0);
        wait_failed(6, REASON_OVERFLOW, 300);
        u_score.set_ready(READY_HIGH, 0);
        wait_removed(6, REASON_OVERFLOW, 300);
        wait_drained('{0, 1, 14, 5}, 12, 3000);

        // Held long enough for every ring to overflow, so every group empties
        u_score.set_check(0, CHECK_PREFIX);
        u_score.set_check(1, CHECK_PREFIX);
        u_score.set_check(14, CHECK_PREFIX);
        u_score.set_check(5, CHECK_PREFIX);
        u_score.set_ready(READY_LOW, 0);
        wait_removed(0, REASON_OVERFLOW, 900);
        wait_removed(1, REASON_OVERFLOW, 300);
        wait_removed(14, REASON_OVERFLOW, 300);
        wait_removed(5, REASON_OVERFLOW, 300);
        for (int g = 0; g < 4; g++)
            u_ctl.read_check(addr_group(g), 32'h0, 32'h8000_0000);
        u_ctl.read_check(ADDR_IRQ_STATUS, (32'd1 << 0) | (32'd1 << 1) | (32'd1 << 5) | (32'd1 << 6)
                                          | (32'd1 << 13) | (32'd1 << 14), '1);
        u_score.set_ready(READY_HIGH, 0);
        imarx_tb.drain_and_check(3000);
        u_traffic.check_cells_register();
    endtask

    // ========================================================================
    // Queued cells of a link whose writer goes on after it left ACTIVE
    // ========================================================================

    task automatic fresh_core();
        for (int l = 0; l < 32; l++)
            u_tx.set_mode(l, TX_OFF);
        imarx_tb.core_reset(8);
        u_ctl.wait_core_ready(50);
        u_ctl.enable_reader();
    endtask

    task automatic wait_not_active(input int l, input int limit_us, output int state,
                                   output int reason);
        int      unread;
        int      member;
        realtime start;
        start = $realtime;
        do begin
            u_ctl.read_link(l, state, reason, unread, member);
            if ($realtime - start > limit_us * 1000.0) begin
                imarx_tb.fail($sformatf("link %0d still ACTIVE after %0d us", l, limit_us));
                break;
            end
        end while (state == STATE_ACTIVE);
    endtask

    task automatic expect_no_withheld(input int l, input int from_frame, input string when);
        sent_cell_t entry;
        foreach (u_score.withheld_seen[l][i]) begin
            entry = u_score.withheld_seen[l][i];
            if (entry.fabs < from_frame)
                imarx_tb.fail($sformatf("%s: link %0d delivered (%0d, %0d), written after it left its group",
                                        when, l, entry.fabs & 255, entry.position));
        end
    endtask

    // Link 29 alone in group 3 overflows behind the stalled bus and is added
    // again as soon as it is removed. The writer then reuses the slots of the
    // cells still queued for the bus, at one octet every 3 cycles so that it
    // meets the reads of those cells.
    task automatic overflow_then_add_again();
        int      link  = 29;
        int      group = 3;
        int      state;
        int      reason;
        int      unread;
        int      member;
        int      restart;
        realtime start;

        $display("%0t: cells queued when link %0d overflows and is added again", $realtime, link);
        u_ctl.restart_line(link, 1);
        u_ctl.set_group(group, 1);
        u_tx.start_link(link, group, 1, 0, 40 * 64 - 8, 0, 90, 0);
        u_score.expect_link(link, CHECK_INTACT, group);
        u_ctl.add_member(link, group);
        u_ctl.wait_link_state(link, STATE_ACTIVE, 400);

        u_score.set_ready(READY_LOW, 0);
        u_ctl.wait_unread(link, 130, 900);
        u_tx.byte_gap[link] = 2;
        wait_not_active(link, 300, state, reason);
        u_score.withhold(link);
        if (reason != REASON_OVERFLOW)
            imarx_tb.fail($sformatf("link %0d left ACTIVE with reason %0d, expected OVERFLOW", link,
                                    reason));
        if (state != STATE_IDLE)
            u_ctl.wait_link_state(link, STATE_IDLE, 50);
        u_ctl.add_member(link, group);
        u_ctl.read_link(link, state, reason, unread, member);
        if (state != STATE_ADDING || reason != 0)
            imarx_tb.fail($sformatf("link %0d in state %0d reason %0d after MEMBER 1, expected ADDING, 0",
                                    link, state, reason));
        u_ctl.read_check(ADDR_IRQ_STATUS, 32'd1 << link, 32'd1 << link);
        imarx_tb.core_wait(300);
        u_score.set_ready(READY_HIGH, 0);

        // The group starts again in the frame of the last slot written. A cell
        // lasts 159 cycles, far longer than a poll, so that slot holds the
        // cell two before the next one to be sent.
        start = $realtime;
        do begin
            u_ctl.read_link(link, state, reason, unread, member);
            if ($realtime - start > 400000.0) begin
                imarx_tb.fail($sformatf("link %0d not ACTIVE again within 400 us", link));
                break;
            end
        end while (state != STATE_ACTIVE);
        restart = (u_tx.next_index[link] - 2) / 64;
        u_score.release_from(link, restart);
        u_score.require_from(link, restart);
        u_tx.byte_gap[link] = 0;
        $display("link %0d: group %0d started again at FSN %0d, %0d cells written meanwhile delivered",
                 link, group, restart & 255, u_score.withheld_seen[link].size());
        u_tx.wait_position(link, restart, 12);
        expect_no_withheld(link, restart, "overflow and add");
        u_ctl.write_ok(ADDR_IRQ_STATUS, 32'd1 << link);
    endtask

    // Link 13 alone in group 2 loses delineation with the bus stalled. Its
    // ring is written on past the slots still queued for the bus, and the
    // link stays IDLE, so none of its later cells may leave.
    task automatic lost_delineation_behind_stall();
        int      link  = 13;
        int      group = 2;
        int      state;
        int      reason;
        int      unread;
        int      member;
        int      offset;
        int      written_before;
        int      written_now;
        int      needed;
        realtime start;

        $display("%0t: cells queued when link %0d loses delineation", $realtime, link);
        u_ctl.restart_line(link, 0);
        u_ctl.set_group(group, 0);
        offset = random_below(u_traffic.test_random, 32);
        u_tx.start_link(link, group, 0, offset, 90 * 32 + offset - 8, 0, 90, 0);
        u_score.expect_link(link, CHECK_INTACT, group);
        u_ctl.add_member(link, group);
        u_ctl.wait_link_state(link, STATE_ACTIVE, 300);

        u_score.set_ready(READY_LOW, 0);
        u_ctl.wait_unread(link, 120, 900);
        u_ctl.read_link(link, state, reason, unread, member);
        u_score.withhold(link);
        u_ctl.write_ok(addr_part(link, PART_LINK_CONFIG), link_config_value(0) & ~32'h1);
        u_ctl.enable_line(link, 0);
        wait_removed(link, REASON_DELINEATION, 100);
        u_ctl.read_check(ADDR_IRQ_STATUS, 32'd1 << link, 32'd1 << link);

        // New slots reach those of the queued cells
        needed = 146 - unread + 12;
        start  = $realtime;
        u_reader.written_slots(link, written_before);
        do begin
            imarx_tb.core_wait(200);
            u_reader.written_slots(link, written_now);
            if ($realtime - start > 300000.0) begin
                imarx_tb.fail($sformatf("link %0d wrote %0d slots in 300 us after its removal, %0d needed",
                                        link, (written_now - written_before) & 255, needed));
                break;
            end
        end while (((written_now - written_before) & 255) < needed);
        $display("link %0d: %0d unread at the failure, %0d slots written after it with cell_ready low",
                 link, unread, (written_now - written_before) & 255);
        u_score.set_ready(READY_HIGH, 0);
        imarx_tb.core_wait(2500);
        u_score.set_check(link, CHECK_PREFIX);
        expect_no_withheld(link, 1 << 30, "lost delineation");
        u_ctl.write_ok(ADDR_IRQ_STATUS, 32'd1 << link);
    endtask

    task automatic run_ring_reuse();
        fresh_core();
        lost_delineation_behind_stall();
        overflow_then_add_again();
        imarx_tb.drain_and_check(3000);
        u_traffic.check_cells_register();
    endtask

    // ========================================================================
    // A member fails while its group waits for it
    // ========================================================================

    // The first link stops at a cell boundary, the others write a few slots
    // more, then the first link loses delineation
    task automatic awaited_member_fails(input int group, input int links [3]);
        int offset;
        int last;
        int state;
        int reason;
        int unread;
        int member;
        int frame;
        sent_cell_t entry;

        offset = random_below(u_traffic.test_random, 32);
        u_ctl.set_group(group, 0);
        foreach (links[i]) begin
            u_ctl.restart_line(links[i], 0);
            u_tx.start_link(links[i], group, 0, offset, 140 * 32, 0, 100, 0);
            u_score.expect_link(links[i], CHECK_FULL, group);
            u_ctl.add_member(links[i], group);
        end
        foreach (links[i])
            u_ctl.wait_link_state(links[i], STATE_ACTIVE, 400);

        frame = u_tx.current_frame(links[0]) + 1;
        u_tx.wait_position(links[0], frame, 12);
        u_score.set_check(links[0], CHECK_PREFIX);
        u_tx.set_mode(links[0], TX_SILENT);
        u_links.wait_line_idle(links[0]);
        last = u_tx.next_index[links[0]] - 1;
        fork
            u_links.stop_after(links[1], last + 3);
            u_links.stop_after(links[2], last + 6);
        join
        imarx_tb.core_wait(300);

        u_ctl.write_ok(addr_part(links[0], PART_LINK_CONFIG), link_config_value(0) & ~32'h1);
        imarx_tb.core_wait(1000);
        u_ctl.read_link(links[0], state, reason, unread, member);
        if (state == STATE_ACTIVE || reason != REASON_DELINEATION)
            imarx_tb.fail($sformatf("link %0d in state %0d reason %0d after ENABLE 0", links[0],
                                    state, reason));
        if (u_score.pending(links[1]) != 0)
            imarx_tb.fail($sformatf("group %0d: %0d cells of link %0d not read after link %0d failed",
                                    group, u_score.pending(links[1]), links[1], links[0]));
        foreach (u_score.sent[links[2]][i]) begin
            entry = u_score.sent[links[2]][i];
            if (entry.fabs * 32 + entry.position <= last + 3 && entry.outcome != EXPECT_DISCARD) begin
                imarx_tb.fail($sformatf("group %0d: link %0d cell (%0d, %0d) not read after link %0d failed",
                                        group, links[2], entry.fabs & 255, entry.position, links[0]));
                break;
            end
        end

        // The group reaches its boundary once the others run again
        u_tx.set_mode(links[1], TX_RUN);
        u_tx.set_mode(links[2], TX_RUN);
        wait_removed(links[0], REASON_DELINEATION, 300);
        u_ctl.read_check(ADDR_IRQ_STATUS, 32'd1 << links[0], 32'd1 << links[0]);
        u_ctl.write_ok(ADDR_IRQ_STATUS, 32'd1 << links[0]);
        u_tx.set_mode(links[0], TX_OFF);
        u_tx.wait_frame(links[1], u_tx.current_frame(links[1]) + 1);
        u_reader.retire_links('{links[1], links[2]}, group);
    endtask

    // ========================================================================
    // A link that joins far ahead must not starve a healthy member
    // ========================================================================

    // The healthy link starts the group and the other joins lead slots ahead,
    // once it has run long enough in PRESYNC or SYNC to be admitted
    task automatic join_far_ahead(input int group, input int healthy, input int ahead,
                                  input int lead, input bit admitted);
        int offset;
        int state;
        int reason;
        int unread;
        int member;
        logic [31:0] irq_status;

        offset = random_below(u_traffic.test_random, 32);
        u_ctl.set_group(group, 0);
        u_ctl.restart_line(healthy, 0);
        u_ctl.restart_line(ahead, 0);
        u_tx.start_link(healthy, group, 0, offset, 60 * 32, 0, 30, 0);
        u_tx.start_link(ahead, group, 0, offset, 60 * 32 + lead, 0, 30, 0);
        u_score.expect_link(healthy, CHECK_FULL, group);
        u_ctl.add_member(healthy, group);
        u_ctl.wait_link_state(healthy, STATE_ACTIVE, 400);
        u_tx.wait_frame(ahead, 66 + lead / 32);
        u_score.expect_link(ahead, CHECK_PREFIX, group);
        u_ctl.add_member(ahead, group);

        u_tx.wait_frame(healthy, u_tx.current_frame(healthy) + 4);
        u_ctl.read_link(ahead, state, reason, unread, member);
        $display("link %0d, %0d slots ahead: state %0d, %0d unread", ahead, lead, state, unread);
        if (admitted ? state != STATE_ACTIVE : state != STATE_ACTIVE && state != STATE_ADDING)
            imarx_tb.fail($sformatf("link %0d, %0d slots ahead, in state %0d reason %0d", ahead, lead,
                                    state, reason));
        u_ctl.read_link(healthy, state, reason, unread, member);
        u_ctl.read_ok(ADDR_IRQ_STATUS, irq_status);
        if (state != STATE_ACTIVE || reason != 0 || irq_status[healthy])
            imarx_tb.fail($sformatf("healthy link %0d in state %0d reason %0d after link %0d joined %0d slots ahead",
                                    healthy, state, reason, ahead, lead));

        u_score.set_check(healthy, CHECK_PREFIX);
        u_ctl.write_ok(ADDR_IRQ_STATUS, 32'd1 << healthy);
        u_reader.retire_links('{healthy, ahead}, group);
    endtask

    // ========================================================================
    // A stall of the cell bus after a join far ahead
    // ========================================================================

    localparam int STALL_GROUP   = 4;
    localparam int STALL_BEHIND  = 3;
    localparam int STALL_AHEAD   = 12;
    localparam int STALL_JOINS   = 12;
    localparam int STALL_WATCH   = 5000;

    // Each stuff cell of the link behind adds a slot to the lead, and each
    // one of the link ahead takes a slot off
    task automatic shift_lead(input int l, input int slots);
        int from;
        from = u_tx.current_frame(l) + 2;
        u_tx.set_stuffing(l, 1, from, from + slots);
        u_tx.wait_frame(l, from + slots);
        u_tx.set_stuffing(l, 0, 0, 0);
    endtask

    // Polls both links every few hundred cycles, returning the first one not
    // ACTIVE and the highest unread count of the link ahead
    task automatic watch_pair(input int cycles, inout int most_unread, output int left,
                              output int reason);
        int     state;
        int     now_reason;
        int     unread;
        int     member;
        int     pair [2];
        longint start;
        pair   = '{STALL_BEHIND, STALL_AHEAD};
        left   = -1;
        reason = 0;
        start  = u_score.cycle;
        while (u_score.cycle - start < cycles && left < 0) begin
            foreach (pair[i]) begin
                u_ctl.read_link(pair[i], state, now_reason, unread, member);
                if (pair[i] == STALL_AHEAD && unread > most_unread)
                    most_unread = unread;
                if (state != STATE_ACTIVE && left < 0) begin
                    left   = pair[i];
                    reason = now_reason;
                end
            end
            imarx_tb.core_wait(200);
        end
    endtask

    // Link 12 joins group 4 129 to 131 slots ahead of link 3, then the cell
    // bus stalls for 2,100 to 2,500 cycles. The output buffer and the move
    // queue fill, so the reader holds several slots of link 12 while the
    // group waits for link 3, and neither link may fail. Stalls are kept
    // below 2,600 cycles, where link 12 already reaches 143 unread and a
    // little more would give it a legal OVERFLOW.
    task automatic run_stall_after_join(input bit after_other = 1'b0);
        int          lead;
        int          new_lead;
        int          offset;
        int          state;
        int          reason;
        int          unread;
        int          member;
        int          most_unread;
        int          stall;
        int          left;
        int          left_frame;
        logic [31:0] irq_status;

        // Within the overflow run, from a core reset after its other tests
        if (after_other)
            fresh_core();
        else
            u_traffic.start_up();
        imarx_tb.extend_watchdog(2000);
        lead   = 129 + random_below(u_traffic.test_random, 3);
        offset = random_below(u_traffic.test_random, 32);
        u_ctl.set_group(STALL_GROUP, 0);
        u_ctl.enable_line(STALL_BEHIND, 0);
        u_ctl.enable_line(STALL_AHEAD, 0);
        u_ctl.enable_reader();
        u_tx.start_link(STALL_BEHIND, STALL_GROUP, 0, offset, 60 * 32, 0, 100, 0);
        u_tx.start_link(STALL_AHEAD, STALL_GROUP, 0, offset, 60 * 32 + lead, 0, 100, 0);
        u_score.expect_link(STALL_BEHIND, CHECK_FULL, STALL_GROUP);
        u_ctl.add_member(STALL_BEHIND, STALL_GROUP);
        u_ctl.wait_link_state(STALL_BEHIND, STATE_ACTIVE, 400);
        u_tx.wait_frame(STALL_AHEAD, 66 + lead / 32);

        for (int attempt = 0; attempt < STALL_JOINS; attempt++) begin
            // Lead of this join
            if (attempt > 0) begin
                new_lead = 129 + random_below(u_traffic.test_random, 3);
                if (new_lead > lead)
                    shift_lead(STALL_BEHIND, new_lead - lead);
                else if (new_lead < lead)
                    shift_lead(STALL_AHEAD, lead - new_lead);
                lead = new_lead;
            end

            // Join ahead
            u_score.expect_link(STALL_AHEAD, CHECK_FULL, STALL_GROUP);
            u_ctl.add_member(STALL_AHEAD, STALL_GROUP);
            u_ctl.wait_link_state(STALL_AHEAD, STATE_ACTIVE, 100);
            u_ctl.read_link(STALL_AHEAD, state, reason, unread, member);
            if (unread < 130)
                imarx_tb.fail($sformatf("join %0d: link %0d joined %0d slots ahead with %0d unread, at least 130 expected",
                                        attempt, STALL_AHEAD, lead, unread));

            // Stall and release
            most_unread = unread;
            stall       = 2100 + random_below(u_traffic.test_random, 401);
            imarx_tb.core_wait(200 + random_below(u_traffic.test_random, 500));
            u_score.set_ready(READY_LOW, 0);
            fork
                begin
                    imarx_tb.core_wait(stall);
                    u_score.set_ready(READY_HIGH, 0);
                end
                watch_pair(stall + STALL_WATCH, most_unread, left, reason);
            join
            $display("join %0d: lead %0d, %0d unread after the join, cell bus stalled %0d cycles, at most %0d unread",
                     attempt, lead, unread, stall, most_unread);
            u_ctl.read_ok(ADDR_IRQ_STATUS, irq_status);
            if (left >= 0 || irq_status != 0) begin
                imarx_tb.fail($sformatf("join %0d: link %0d left ACTIVE with reason %0d, IRQ_STATUS %h, after link %0d joined %0d slots ahead with %0d unread and the bus stalled %0d cycles",
                                        attempt, left, reason, irq_status, STALL_AHEAD, lead, unread,
                                        stall));
                return;
            end

            // Leave at the boundary. The cells of link 12 still on their way
            // must be out before it is expected again, because its first
            // delivery marks the start of its next membership.
            u_score.set_check(STALL_AHEAD, CHECK_PREFIX);
            u_ctl.remove_member(STALL_AHEAD, STALL_GROUP);
            u_ctl.wait_link_state(STALL_AHEAD, STATE_IDLE, 100);
            left_frame = u_tx.current_frame(STALL_BEHIND);
            while (u_score.last_frame[STALL_GROUP] < left_frame)
                @(posedge imarx_tb.core_clk);
        end

        u_ctl.read_link(STALL_BEHIND, state, reason, unread, member);
        if (state != STATE_ACTIVE || reason != 0)
            imarx_tb.fail($sformatf("link %0d in state %0d reason %0d at the end", STALL_BEHIND,
                                    state, reason));
        imarx_tb.drain_and_check(4000);
        u_traffic.check_cells_register();
    endtask

endmodule
