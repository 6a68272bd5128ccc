// ============================================================================
// imarx_tb_failure_tests.sv
// Link failure, removal and ring overflow tests
// ============================================================================

`timescale 1ns/1ps

module imarx_tb_failure_tests;

    import imarx_tb_pkg::*;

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

endmodule
