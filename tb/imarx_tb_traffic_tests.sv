// ============================================================================
// imarx_tb_traffic_tests.sv
// Workload, model, order and group tests
// ============================================================================

`timescale 1ns/1ps

module imarx_tb_traffic_tests;

    import imarx_tb_pkg::*;

    logic [63:0] test_random = 64'd0;

    // ========================================================================
    // Shared steps
    // ========================================================================

    // Starts the lines of one group with random ICP offsets, leads of up to
    // max_lead cells and up to one cell of noise
    task automatic start_lines(input int group, input int links [$], input int code,
                               input int percent, input int gap, input int base_frame,
                               input int max_lead);
        int m;
        m = m_of_code(code);
        foreach (links[i])
            u_tx.start_link(links[i], group, code, random_below(test_random, m),
                            base_frame * m + random_below(test_random, max_lead + 1),
                            random_below(test_random, 53), percent, gap);
    endtask

    task automatic join_group(input int group, input int links [$], input int code);
        foreach (links[i])
            u_ctl.join_link(links[i], group, code);
    endtask

    task automatic wait_active(input int links [$], input int limit_us);
        foreach (links[i])
            u_ctl.wait_link_state(links[i], STATE_ACTIVE, limit_us);
    endtask

    // Members join at a boundary and deliver nothing before it, so each link
    // must send user cells after its next frame start before a test drains
    task automatic wait_user_cells(input int links [$], input int count);
        int frame [32];
        int base [32];
        foreach (links[i])
            frame[links[i]] = u_tx.current_frame(links[i]) + 1;
        foreach (links[i])
            u_tx.wait_frame(links[i], frame[links[i]]);
        foreach (links[i])
            base[links[i]] = u_tx.count_user[links[i]];
        foreach (links[i])
            while (u_tx.count_user[links[i]] < base[links[i]] + count)
                @(posedge imarx_tb.core_clk);
    endtask

    task automatic start_up();
        test_random = mix64(64'(imarx_tb.seed) ^ 64'h5452_4146);
        imarx_tb.power_on_reset(20, 10);
        u_ctl.wait_core_ready(50);
    endtask

    task automatic check_cells_register();
        logic [31:0] cells;
        u_ctl.read_ok(ADDR_CELLS, cells);
        if (cells != 32'(u_score.cells_since_reset))
            imarx_tb.fail($sformatf("CELLS reads %0d, %0d cells were delivered", cells,
                                    u_score.cells_since_reset));
    endtask

    task automatic check_line_sync(input int links [$]);
        foreach (links[i])
            u_ctl.read_check(addr_part(links[i], PART_LINK_STATUS), 32'hA, 32'hF);
    endtask

    // ========================================================================
    // Sustained workload at M = 32 with stuffing and filler
    // ========================================================================

    task automatic run_workload();
        int  hot [$] = '{0, 9, 18, 27, 4, 13, 22, 31};
        int  state;
        int  reason;
        int  unread;
        int  member;
        int  backlog;
        real cycles_per_cell;

        start_up();
        start_lines(0, hot, 0, 55, 0, 250, 12);
        u_tx.set_stuffing(9, 2, 0, 1 << 30);
        u_tx.set_stuffing(22, 3, 0, 1 << 30);

        // Lines outside the group keep every engine and writer busy
        for (int l = 0; l < 32; l++) begin
            if (u_tx.mode[l] == 0) begin
                u_tx.start_link(l, 1, 0, random_below(test_random, 32), 1000 * 32,
                                random_below(test_random, 53), 30, 0);
                u_ctl.enable_line(l, 0);
            end
        end
        join_group(0, hot, 0);
        u_ctl.enable_reader();
        wait_active(hot, 400);

        // Saturated window
        imarx_tb.core_wait(3000);
        u_score.measure_start();
        imarx_tb.core_wait(14000);
        cycles_per_cell = u_score.measure_cycles_per_cell();
        $display("FIGURE cycles_per_cell %0.2f", cycles_per_cell);
        if (cycles_per_cell == 0.0)
            imarx_tb.fail("no cell delivered in the measured window");

        // The window only measures the bus if the rings still hold cells
        backlog = 0;
        foreach (hot[i]) begin
            u_ctl.read_link(hot[i], state, reason, unread, member);
            backlog += unread;
        end
        $display("unread slots of the group at the end of the window: %0d", backlog);
        if (backlog < 8)
            imarx_tb.fail("workload did not keep the cell bus busy");

        imarx_tb.drain_and_check(12000);
        check_line_sync(hot);
        check_cells_register();
    endtask

    // ========================================================================
    // Reference model vectors
    // ========================================================================

    task automatic run_model();
        imarx_tb.replay_select = 1'b1;
        u_score.model_mode     = 1'b1;
        start_up();
        u_model.load("tests/cases/model_stim.hex", "tests/cases/model_expect.hex");
        u_score.window_first = u_model.window_first;
        u_score.window_last  = u_model.window_last;
        for (int i = 0; i < u_model.config_count; i++) begin
            u_ctl.enable_line(u_model.config_link[i], u_model.config_code[i]);
            u_ctl.set_group(u_model.config_group[i], u_model.config_code[i]);
            u_ctl.add_member(u_model.config_link[i], u_model.config_group[i]);
        end
        u_ctl.enable_reader();
        u_model.stream();
        imarx_tb.core_wait(4000);
        u_score.final_check();
        $display("model: %0d cells compared", u_score.model_checked);
        if (u_score.model_checked != u_model.cell_count)
            imarx_tb.fail($sformatf("model: %0d cells in the window, %0d expected",
                                    u_score.model_checked, u_model.cell_count));
    endtask

    // ========================================================================
    // Stuffing and header errors against cell order
    // ========================================================================

    task automatic run_order();
        int pair [$]          = '{5, 12};
        int bank [$]          = '{16, 17};
        int single [$]        = '{24};
        int lagging [$]       = '{25};
        int beside_bank [$]   = '{20};
        int beside_single [$] = '{28};
        int checked [$]       = '{5, 12, 16, 17, 24, 20, 28};
        int read_before [7][4];
        int sent_before [7][4];

        start_up();
        start_lines(1, pair, 0, 70, 0, 100, 8);
        start_lines(2, bank, 1, 60, 0, 30, 8);
        start_lines(3, single, 3, 40, 0, 253, 0);
        u_tx.icp_offset[24] = 20;

        // Link 25 trails link 24 by 60 cells and joins group 3 one frame
        // behind, at the boundary into frame 256 (FSN 0). Its few user cells
        // keep the cell bus below its rate.
        u_tx.start_link(25, 3, 3, 20, 253 * 256 - 60, 0, 5, 0);

        // Link 26 leads by two frames and 100 cells, too far ahead to join
        u_tx.start_link(26, 3, 3, 20, 255 * 256 + 100, 0, 5, 0);

        // Local link 4 beside local link 0 of the same partition, another M
        start_lines(4, beside_bank, 0, 50, 0, 60, 0);
        start_lines(5, beside_single, 0, 50, 0, 90, 0);

        // Errors and stuffing start after the counters are read
        u_tx.set_stuffing(12, 2, 120, 130);
        u_tx.set_errors(12, 60, 300, 120, 130);
        u_tx.set_stuffing(16, 3, 41, 46);
        u_tx.set_errors(17, 40, 300, 41, 46);
        u_tx.set_stuffing(24, 1, 257, 258);
        u_tx.set_errors(24, 20, 100, 257, 258);

        join_group(1, pair, 0);
        join_group(2, bank, 1);
        join_group(3, single, 3);
        join_group(3, lagging, 3);
        u_score.require_from(25, 256);
        u_ctl.enable_line(26, 3);
        u_ctl.add_member(26, 3);
        join_group(4, beside_bank, 0);
        join_group(5, beside_single, 0);
        u_ctl.enable_reader();
        wait_active(pair, 300);
        wait_active(bank, 400);
        wait_active(beside_bank, 100);
        wait_active(beside_single, 100);
        wait_active(single, 800);

        foreach (checked[i]) begin
            u_ctl.read_counters(checked[i], read_before[i]);
            u_ctl.sent_counters(checked[i], sent_before[i]);
        end
        if (u_tx.current_frame(12) >= 120 || u_tx.current_frame(17) >= 41
            || u_tx.current_frame(24) >= 257)
            imarx_tb.fail("counters were read after the error windows began");
        check_line_sync(checked);
        wait_active(lagging, 300);

        u_tx.wait_frame(12, 131);
        u_tx.wait_frame(17, 47);
        u_tx.wait_frame(24, 258);
        u_tx.wait_position(24, 258, 8);
        foreach (checked[i])
            u_ctl.compare_counters(checked[i], read_before[i], sent_before[i]);
        check_line_sync(checked);

        // LINK writes on link 0, which has no line: GROUP is kept in ADDING
        // and taken in IDLE
        u_ctl.write_ok(addr_link(0), 32'h11);
        u_ctl.read_check(addr_link(0), 32'h0000_0111, 32'h0000_771F);
        u_ctl.write_ok(addr_link(0), 32'h14);
        u_ctl.read_check(addr_link(0), 32'h0000_0111, 32'h0000_771F);
        u_ctl.write_ok(addr_link(0), 32'h01);
        u_ctl.read_check(addr_link(0), 32'h0000_0001, 32'h0000_771F);
        u_ctl.write_ok(addr_link(0), 32'h06);
        u_ctl.read_check(addr_link(0), 32'h0000_0006, 32'h0000_771F);
        u_ctl.write_ok(addr_link(0), 32'h00);
        u_ctl.read_check(addr_group(1), 32'h8000_0000, 32'h8000_0003);
        u_ctl.read_check(addr_group(2), 32'h8000_0001, 32'h8000_0003);
        u_ctl.read_check(addr_group(3), 32'h8000_0003, 32'h8000_0003);
        u_ctl.read_check(addr_link(26), 32'h0000_0113, 32'h0000_771F);
        u_ctl.remove_member(26, 3);
        u_ctl.read_check(addr_link(26), 32'h0000_0003, 32'h0000_771F);
        u_ctl.read_check(addr_group(4), 32'h8000_0000, 32'h8000_0003);
        u_ctl.read_check(addr_group(5), 32'h8000_0000, 32'h8000_0003);

        imarx_tb.drain_and_check(6000);
        check_cells_register();
        foreach (checked[i])
            $display("link %0d: %0d cells delivered, %0d discarded as expected", checked[i],
                     u_score.delivered[checked[i]], u_score.discarded[checked[i]]);
    endtask

    // ========================================================================
    // Sixteen groups, then one group of 32 links after a core reset
    // ========================================================================

    task automatic run_groups();
        int          members [16][$];
        int          group_of [32];
        int          codes   [16];
        int          all_links [$];
        int          leaving [$];
        logic [31:0] rdata;
        int          write_status;
        int          read_status;

        start_up();
        group_of = '{0, 1, 2, 2, 3, 4, 5, 5, 1, 6, 6, 7, 3, 8, 8, 9,
                     10, 11, 11, 12, 3, 13, 13, 14, 10, 15, 15, 7, 12, 14, 15, 15};
        codes    = '{0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0};
        for (int l = 0; l < 32; l++)
            members[group_of[l]].push_back(l);
        u_score.set_ready(2, 80);
        for (int g = 0; g < 16; g++) begin
            start_lines(g, members[g], codes[g], 12, 1, 20 + g, 6);
            join_group(g, members[g], codes[g]);
        end
        u_ctl.enable_reader();

        // MEMBER 0 in ADDING returns the link to IDLE at once
        u_ctl.remove_member(26, 15);
        u_ctl.read_check(addr_link(26), 32'h0000_000F, 32'h0000_071F);
        u_score.expect_link(26, CHECK_NONE, 15);
        members[15] = '{25, 30, 31};

        for (int g = 0; g < 16; g++)
            wait_active(members[g], 900);
        for (int g = 0; g < 16; g++)
            u_ctl.read_check(addr_group(g), 32'h8000_0000 | 32'(codes[g]), 32'h8000_0003);

        // Add mid-frame, drop mid-frame, GROUP change refused outside IDLE
        u_tx.wait_position(26, u_tx.current_frame(26) + 1, 13);
        u_score.expect_link(26, CHECK_FULL, 15);
        u_ctl.add_member(26, 15);
        u_tx.wait_position(20, u_tx.current_frame(20) + 1, 17);
        u_score.set_check(20, CHECK_PREFIX);
        u_ctl.remove_member(20, 3);
        u_ctl.write_ok(addr_link(12), 32'h15);
        u_ctl.read_check(addr_link(12), 32'h13, 32'h1F);
        u_ctl.wait_link_state(26, STATE_ACTIVE, 300);
        u_ctl.wait_link_state(20, STATE_IDLE, 300);
        u_ctl.read_check(ADDR_IRQ_STATUS, 32'h0, '1);

        // Access rules
        u_ctl.expect_error(1'b0, ADDR_CONTROL, 3'b001);
        u_ctl.expect_error(1'b1, ADDR_CONTROL, 3'b000);
        u_ctl.expect_error(1'b1, ADDR_IRQ_ENABLE + 12'd2, 3'b010);
        u_ctl.expect_error(1'b0, ADDR_ID, 3'b011);
        u_ctl.read_check(ADDR_CONTROL, 32'h1, '1);
        u_ctl.read_check(ADDR_IRQ_ENABLE, 32'h0, '1);
        u_ctl.write_ok(ADDR_ID, 32'h0);
        u_ctl.read_check(ADDR_ID, ID_VALUE, '1);
        u_ctl.write_ok(12'h008, 32'hFFFF_FFFF);
        u_ctl.read_check(12'h008, 32'h0, '1);
        u_ctl.write_ok(12'h114, 32'hFFFF_FFFF);
        u_ctl.read_check(12'h114, 32'h0, '1);
        u_ctl.write_ok(12'h200, 32'hFFFF_FFFF);
        u_ctl.read_check(12'h200, 32'h0, '1);
        u_ctl.write_ok(12'h8E0, 32'hFF);
        u_ctl.read_check(12'h8E0, 32'h0, '1);
        u_ctl.read_check(addr_part(3, PART_LINK_CONFIG), 32'h9, '1);
        u_ahb.write_then_read(ADDR_IRQ_ENABLE, 32'h8421_1248, ADDR_IRQ_ENABLE, write_status, rdata,
                              read_status);
        if (write_status != RESP_OKAY || read_status != RESP_OKAY || rdata != 32'h8421_1248)
            imarx_tb.fail($sformatf("write then read in bus order: %0d %0d %h", write_status,
                                    read_status, rdata));
        u_ctl.write_ok(ADDR_IRQ_ENABLE, 32'h0);

        wait_user_cells('{26}, 2);
        imarx_tb.drain_and_check(3000);
        check_cells_register();

        // Core reset in traffic, then all 32 links in group 7
        imarx_tb.core_reset(8);
        u_ctl.wait_core_ready(50);
        u_ctl.check_reset_values(1'b0);
        for (int l = 0; l < 32; l++)
            all_links.push_back(l);
        start_lines(7, all_links, 0, 8, 1, 400, 10);
        join_group(7, all_links, 0);
        u_ctl.enable_reader();
        wait_active(all_links, 600);
        wait_user_cells(all_links, 2);
        imarx_tb.drain_and_check(4000);
        check_line_sync(all_links);
        check_cells_register();
    endtask

endmodule
