// ============================================================================
// imarx_tb_reset_tests.sv
// Reset and clock-crossing tests
// ============================================================================

`timescale 1ns/1ps

module imarx_tb_reset_tests;

    import imarx_tb_pkg::*;

    localparam int CONFIG_COUNT = 82;

    int okay_count  = 0;
    int error_count = 0;
    int abort_count = 0;

    function automatic void count_response(input int status);
        case (status)
            RESP_OKAY:  okay_count++;
            RESP_ERROR: error_count++;
            default:    abort_count++;
        endcase
    endfunction

    task automatic report_responses(input string what);
        $display("%s: %0d OKAY, %0d ERROR, %0d cut by the fabric reset", what, okay_count,
                 error_count, abort_count);
        okay_count  = 0;
        error_count = 0;
        abort_count = 0;
    endtask

    // ========================================================================
    // One transfer cut by a reset at a given point
    // ========================================================================

    task automatic core_cut_write(input int offset);
        logic [31:0] rdata;
        logic [31:0] value;
        int          status;
        u_ctl.write_ok(addr_group(3), 32'h2);
        value = 32'hA500_0000 | 32'(offset);
        fork
            u_ctl.access(1'b1, ADDR_IRQ_ENABLE, value, rdata, status);
            imarx_tb.core_reset_at(offset * imarx_tb.core_period + 0.37, 8);
        join
        count_response(status);
        if (status == RESP_ABORTED)
            imarx_tb.fail($sformatf("write cut by a core reset at cycle %0d got no response", offset));
        u_ctl.wait_core_ready(50);
        u_ctl.read_check(ADDR_IRQ_ENABLE, 32'h0, '1);
        u_ctl.read_check(addr_group(3), 32'h0, '1);
        value = 32'h5A00_0000 | 32'(offset);
        u_ctl.write_ok(ADDR_IRQ_ENABLE, value);
        imarx_tb.fabric_wait(60);
        u_ctl.read_check(ADDR_IRQ_ENABLE, value, '1);
    endtask

    task automatic core_cut_read(input int offset);
        logic [31:0] rdata;
        int          status;
        u_ctl.write_ok(addr_group(3), 32'h2);
        fork
            u_ctl.access(1'b0, addr_group(3), 32'h0, rdata, status);
            imarx_tb.core_reset_at(offset * imarx_tb.core_period + 0.37, 8);
        join
        count_response(status);
        if (status == RESP_ABORTED)
            imarx_tb.fail($sformatf("read cut by a core reset at cycle %0d got no response", offset));
        if (status == RESP_OKAY && rdata != 32'h2 && rdata != 32'h0)
            imarx_tb.fail($sformatf("read cut by a core reset at cycle %0d returned %h", offset, rdata));
        u_ctl.wait_core_ready(50);
        u_ctl.read_check(addr_group(3), 32'h0, '1);
    endtask

    task automatic fabric_cut_write(input int offset);
        logic [31:0] rdata;
        logic [31:0] saved;
        logic [31:0] value;
        int          status;
        saved = 32'h0F00_0000 | 32'(offset);
        value  = 32'hC300_0000 | (32'(offset) << 8);
        u_ctl.write_ok(ADDR_IRQ_ENABLE, saved);
        fork
            u_ctl.access(1'b1, ADDR_IRQ_ENABLE, value, rdata, status);
            imarx_tb.fabric_reset_at(offset, 4);
        join
        count_response(status);
        u_ctl.wait_core_ready(50);
        u_ctl.read_ok(ADDR_IRQ_ENABLE, rdata);
        if (rdata != saved && rdata != value)
            imarx_tb.fail($sformatf("write cut by a fabric reset at cycle %0d left %h (held %h, written %h)",
                                    offset, rdata, saved, value));
        if (status == RESP_OKAY && rdata != value)
            imarx_tb.fail($sformatf("write answered OKAY at cycle %0d was not applied", offset));
        value = 32'h3C00_0000 | 32'(offset);
        u_ctl.write_ok(ADDR_IRQ_ENABLE, value);
        imarx_tb.fabric_wait(60);
        u_ctl.read_check(ADDR_IRQ_ENABLE, value, '1);
    endtask

    task automatic fabric_cut_read(input int offset);
        logic [31:0] rdata;
        int          status;
        fork
            u_ctl.access(1'b0, ADDR_CONTROL, 32'h0, rdata, status);
            imarx_tb.fabric_reset_at(offset, 4);
        join
        count_response(status);
        if (status == RESP_OKAY && rdata != 32'h1)
            imarx_tb.fail($sformatf("read cut by a fabric reset at cycle %0d returned %h", offset, rdata));
        u_ctl.wait_core_ready(50);
        u_ctl.read_check(ADDR_CONTROL, 32'h1, '1);
    endtask

    task automatic both_cut_write(input int offset);
        logic [31:0] rdata;
        int          status;
        fork
            u_ctl.access(1'b1, ADDR_IRQ_ENABLE, 32'h7E00_0000 | 32'(offset), rdata, status);
            imarx_tb.fabric_reset_at(offset, 4);
            begin
                @(negedge imarx_tb.hclk);
                repeat (offset) @(negedge imarx_tb.hclk);
                imarx_tb.core_reset(8);
            end
        join
        count_response(status);
        u_ctl.wait_core_ready(50);
        u_ctl.read_check(ADDR_IRQ_ENABLE, 32'h0, '1);
    endtask

    // ========================================================================
    // Core access latency with the handshake idle
    // ========================================================================

    // A partition register answers 6 core cycles after the core request. An idle
    // handshake adds at most 5 Th (request raised in 2, acknowledge seen in 3) and
    // 4 Tc (request seen in 3, response held in 1), so hreadyout is low for at
    // most (5 Th + 10 Tc) / Th cycles, 10 at 20 and 11.625 ns.
    task automatic idle_access(input bit write, input logic [11:0] address,
                               input logic [31:0] wdata, input int gap, input int limit,
                               inout int shortest, inout int longest);
        logic [31:0] rdata;
        int          status;
        imarx_tb.fabric_wait(gap);
        u_ctl.access(write, address, wdata, rdata, status);
        if (status != RESP_OKAY)
            imarx_tb.fail($sformatf("%s of %h with the handshake idle: response %0d",
                                    write ? "write" : "read", address, status));
        else if (!write && rdata != wdata)
            imarx_tb.fail($sformatf("read of %h with the handshake idle returned %h, expected %h",
                                    address, rdata, wdata));
        if (u_ahb.wait_states > limit)
            imarx_tb.fail($sformatf("%s of %h after %0d idle cycles: %0d wait states, at most %0d",
                                    write ? "write" : "read", address, gap, u_ahb.wait_states, limit));
        if (u_ahb.wait_states < shortest)
            shortest = u_ahb.wait_states;
        if (u_ahb.wait_states > longest)
            longest = u_ahb.wait_states;
    endtask

    // Each address phase comes 5 to 17 hclk cycles after the last hreadyout
    // rise. The handshake is idle again within 3 Tc + 3 Th of it, and no
    // status poll starts before 15 idle cycles.
    task automatic check_idle_latency();
        int          gaps [5] = '{3, 6, 9, 12, 15};
        int          limit;
        int          shortest;
        int          longest;
        logic [11:0] address;
        logic [31:0] value;

        limit = int'($floor((5.0 * imarx_tb.fabric_period + 10.0 * imarx_tb.core_period)
                            / imarx_tb.fabric_period));
        shortest = 1 << 30;
        longest  = 0;

        // Write and read back each partition's LINK_CONFIG, then restore it
        for (int i = 0; i < 16; i++) begin
            address = addr_part(8 * (i / 4) + 3, PART_LINK_CONFIG);
            value   = (i % 4 < 2) ? 32'h6 : 32'h8;
            idle_access(i % 2 == 0, address, value, gaps[i % 5], limit, shortest, longest);
        end
        $display("16 partition accesses with the handshake idle: %0d to %0d wait states, at most %0d",
                 shortest, longest, limit);
    endtask

    // ========================================================================
    // Crossing test: each reset in each cycle of a transfer
    // ========================================================================

    task automatic run_bridge();
        logic [31:0] rdata;
        int          status;
        realtime     start;
        int          core_span;
        int          fabric_span;

        u_traffic.start_up();
        start = $realtime;
        u_ctl.write_ok(ADDR_IRQ_ENABLE, 32'h1);
        core_span   = int'(($realtime - start) / imarx_tb.core_period) + 4;
        fabric_span = int'(($realtime - start) / imarx_tb.fabric_period) + 2;
        $display("core write took %0.1f ns, swept over %0d core and %0d fabric cycles",
                 $realtime - start, core_span, fabric_span);
        check_idle_latency();

        for (int i = 0; i < core_span; i++)
            core_cut_write(i);
        report_responses("writes cut by a core reset");
        for (int i = 0; i < core_span; i++)
            core_cut_read(i);
        report_responses("reads cut by a core reset");

        // Accesses while the core is held in reset, then in the first cycle after
        u_ctl.write_ok(ADDR_CONTROL, 32'h1);
        fork
            imarx_tb.core_reset(80);
            begin
                imarx_tb.core_wait(10);
                u_ctl.expect_error(1'b0, ADDR_CONTROL, 3'b010);
                u_ctl.expect_error(1'b1, ADDR_IRQ_ENABLE, 3'b010);
                u_ctl.read_check(ADDR_ID, ID_VALUE, '1);
                u_ctl.read_check(ADDR_BRIDGE, 32'h0, 32'h1);
                if (imarx_tb.core_rst_n !== 1'b0)
                    imarx_tb.fail("accesses during the core reset took longer than the reset");
            end
        join
        u_ctl.access(1'b1, ADDR_IRQ_ENABLE, 32'hFFFF_0000, rdata, status);
        if (status != RESP_ERROR)
            imarx_tb.fail($sformatf("write in the first cycle after core reset: response %0d", status));
        u_ctl.wait_core_ready(50);
        u_ctl.read_check(ADDR_IRQ_ENABLE, 32'h0, '1);
        u_ctl.read_check(ADDR_CONTROL, 32'h0, '1);

        u_ctl.write_ok(ADDR_CONTROL, 32'h1);
        for (int i = 0; i < fabric_span; i++)
            fabric_cut_write(i);
        report_responses("writes cut by a fabric reset");
        for (int i = 0; i < fabric_span; i++)
            fabric_cut_read(i);
        report_responses("reads cut by a fabric reset");
        for (int i = 0; i < fabric_span; i++)
            both_cut_write(i);
        report_responses("writes cut by both resets");
        u_ctl.check_reset_values(1'b1);
    endtask

    // ========================================================================
    // Each reset alone in traffic, and new configuration after a core reset
    // ========================================================================

    task automatic run_resets();
        int          pair [$]   = '{0, 8};
        int          single [$] = '{16};
        int          renewed [$] = '{0, 16};
        int          moved [$]  = '{8};
        logic [31:0] saved [CONFIG_COUNT];
        logic [31:0] rdata;
        int          status;

        u_traffic.start_up();
        u_traffic.start_lines(0, pair, 0, 50, 0, 70, 6);
        u_traffic.start_lines(1, single, 1, 50, 0, 90, 0);
        u_traffic.join_group(0, pair, 0);
        u_traffic.join_group(1, single, 1);
        u_ctl.write_ok(ADDR_IRQ_ENABLE, 32'h00F0_F00F);
        u_ctl.enable_reader();
        u_traffic.wait_active(pair, 300);
        u_traffic.wait_active(single, 500);
        u_ctl.snapshot_config(saved);

        // Fabric reset alone, accesses in the first cycle after it
        imarx_tb.fabric_reset_then_access(4, 1'b1, ADDR_IRQ_ENABLE, 32'h1234_5678, rdata, status);
        if (status != RESP_OKAY)
            imarx_tb.fail($sformatf("write in the first cycle after hresetn: response %0d", status));
        u_ctl.read_check(ADDR_IRQ_ENABLE, 32'h1234_5678, '1);
        imarx_tb.fabric_reset_then_access(4, 1'b0, ADDR_IRQ_ENABLE, 32'h0, rdata, status);
        if (status != RESP_OKAY || rdata != 32'h1234_5678)
            imarx_tb.fail($sformatf("read in the first cycle after hresetn: response %0d data %h",
                                    status, rdata));
        imarx_tb.fabric_reset_then_access(4, 1'b0, ADDR_ID, 32'h0, rdata, status);
        if (status != RESP_OKAY || rdata != ID_VALUE)
            imarx_tb.fail($sformatf("ID read in the first cycle after hresetn: response %0d data %h",
                                    status, rdata));
        u_ctl.write_ok(ADDR_IRQ_ENABLE, saved[1]);
        imarx_tb.fabric_reset(12);
        u_ctl.wait_core_ready(50);
        u_ctl.compare_config(saved, "after a fabric reset");
        u_tx.wait_frame(0, u_tx.current_frame(0) + 2);

        // Core reset alone, access in the first fabric cycle after it
        imarx_tb.core_reset(8);
        u_ctl.access(1'b0, ADDR_CONTROL, 32'h0, rdata, status);
        if (status != RESP_ERROR)
            imarx_tb.fail($sformatf("read in the first cycle after core reset: response %0d", status));
        u_ctl.wait_core_ready(50);
        u_ctl.check_reset_values(1'b1);
        imarx_tb.core_wait(2000);

        // New configuration
        u_traffic.start_lines(9, renewed, 0, 50, 0, 150, 5);
        u_traffic.start_lines(3, moved, 1, 60, 0, 20, 0);
        u_traffic.join_group(9, renewed, 0);
        u_traffic.join_group(3, moved, 1);
        u_ctl.enable_reader();
        u_traffic.wait_active(renewed, 300);
        u_traffic.wait_active(moved, 500);
        u_tx.wait_frame(0, u_tx.current_frame(0) + 2);
        imarx_tb.drain_and_check(5000);
        u_traffic.check_cells_register();

        // Core reset in a capture cycle setting, test_mode high and scan_en
        // low, where core_rst_n bypasses the synchroniser
        imarx_tb.test_mode = 1'b1;
        imarx_tb.core_reset(8);
        u_ctl.wait_core_ready(50);
        u_ctl.check_reset_values(1'b0);
        imarx_tb.test_mode = 1'b0;
        u_ctl.write_ok(ADDR_IRQ_ENABLE, 32'h0000_00FF);
        u_ctl.read_check(ADDR_IRQ_ENABLE, 32'h0000_00FF, '1);
    endtask

    // ========================================================================
    // Minimum-length resets from a random start state
    // ========================================================================

    // A member that joins at the boundary into F' delivers nothing before
    // (F', 0), so two more frames pass before the caller moves on.
    task automatic rejoin(input int first [$], input int second [$]);
        int first_frame;
        int second_frame;
        u_traffic.join_group(0, first, 0);
        u_traffic.join_group(1, second, 0);
        u_ctl.enable_reader();
        u_traffic.wait_active(first, 300);
        u_traffic.wait_active(second, 300);
        first_frame  = u_tx.current_frame(first[0]) + 2;
        second_frame = u_tx.current_frame(second[0]) + 2;
        u_tx.wait_frame(first[0], first_frame);
        u_tx.wait_frame(second[0], second_frame);
    endtask

    task automatic run_minimum_resets();
        int          first [$]  = '{0, 1};
        int          second [$] = '{9, 17};
        logic [31:0] saved [CONFIG_COUNT];

        u_traffic.test_random = mix64(64'(imarx_tb.seed) ^ 64'h4D49_4E52);
        imarx_tb.power_on_reset(8, 4);
        u_ctl.wait_core_ready(50);
        u_ctl.check_reset_values(1'b1);

        u_traffic.start_lines(0, first, 0, 50, 0, 30, 6);
        u_traffic.start_lines(1, second, 0, 50, 0, 130, 6);
        rejoin(first, second);

        // Fabric reset alone
        u_ctl.snapshot_config(saved);
        imarx_tb.fabric_reset(4);
        u_ctl.wait_core_ready(50);
        u_ctl.compare_config(saved, "after a minimum fabric reset");
        u_tx.wait_frame(0, u_tx.current_frame(0) + 1);

        // Core reset alone
        imarx_tb.core_reset(8);
        u_ctl.wait_core_ready(50);
        u_ctl.check_reset_values(1'b0);
        rejoin(first, second);

        // Both together
        fork
            imarx_tb.core_reset(8);
            imarx_tb.fabric_reset(4);
        join
        u_ctl.wait_core_ready(50);
        u_ctl.check_reset_values(1'b0);
        rejoin(first, second);
        imarx_tb.drain_and_check(4000);
        u_traffic.check_cells_register();
    endtask

endmodule
