// ============================================================================
// imarx_tb_control.sv
// Register access and link set-up tasks of the testbench
// ============================================================================

`timescale 1ns/1ps

module imarx_tb_control;

    import imarx_tb_pkg::*;

    localparam logic [2:0] SIZE_WORD = 3'b010;

    // RW fields of the configuration registers, in snapshot order
    localparam int CONFIG_COUNT = 82;

    bit reader_enabled = 1'b0;

    // ========================================================================
    // Single accesses
    // ========================================================================

    task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output int status);
        u_ahb.transfer(write, address, wdata, SIZE_WORD, 1'b0, rdata, status);
    endtask

    task automatic write_ok(input logic [11:0] address, input logic [31:0] wdata);
        logic [31:0] rdata;
        int          status;
        access(1'b1, address, wdata, rdata, status);
        if (status != RESP_OKAY)
            imarx_tb.fail($sformatf("write %h to %h: response %0d, expected OKAY", wdata, address,
                                    status));
    endtask

    task automatic read_ok(input logic [11:0] address, output logic [31:0] rdata);
        int status;
        access(1'b0, address, 32'd0, rdata, status);
        if (status != RESP_OKAY)
            imarx_tb.fail($sformatf("read of %h: response %0d, expected OKAY", address, status));
    endtask

    task automatic read_check(input logic [11:0] address, input logic [31:0] expected,
                              input logic [31:0] mask);
        logic [31:0] rdata;
        read_ok(address, rdata);
        if ((rdata & mask) != (expected & mask))
            imarx_tb.fail($sformatf("register %h reads %h, expected %h under mask %h", address,
                                    rdata, expected, mask));
    endtask

    task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size);
        logic [31:0] rdata;
        int          status;
        u_ahb.transfer(write, address, 32'hFFFF_FFFF, size, 1'b0, rdata, status);
        if (status != RESP_ERROR)
            imarx_tb.fail($sformatf("%s of %h size %0d: response %0d, expected ERROR",
                                    write ? "write" : "read", address, size, status));
    endtask

    // ========================================================================
    // Bridge and core state
    // ========================================================================

    task automatic wait_core_ready(input int limit_us);
        logic [31:0] rdata;
        int          status;
        realtime     start;
        start = $realtime;
        forever begin
            access(1'b0, ADDR_BRIDGE, 32'd0, rdata, status);
            if (status == RESP_OKAY && rdata[0])
                break;
            if ($realtime - start > limit_us * 1000.0) begin
                imarx_tb.fail($sformatf("CORE_READY not set within %0d us", limit_us));
                break;
            end
        end
    endtask

    task automatic read_link(input int l, output int state, output int reason, output int unread,
                             output int member);
        logic [31:0] rdata;
        read_ok(addr_link(l), rdata);
        state  = int'(rdata[10:8]);
        reason = int'(rdata[14:12]);
        unread = int'(rdata[23:16]);
        member = int'(rdata[4]);
    endtask

    task automatic wait_link_state(input int l, input int state, input int limit_us);
        int      now_state;
        int      reason;
        int      unread;
        int      member;
        realtime start;
        start = $realtime;
        forever begin
            read_link(l, now_state, reason, unread, member);
            if (now_state == state)
                break;
            if ($realtime - start > limit_us * 1000.0) begin
                imarx_tb.fail($sformatf("link %0d not in state %0d within %0d us (state %0d reason %0d)",
                                        l, state, limit_us, now_state, reason));
                break;
            end
        end
    endtask

    task automatic wait_unread(input int l, input int count, input int limit_us);
        int      state;
        int      reason;
        int      unread;
        int      member;
        realtime start;
        start = $realtime;
        forever begin
            read_link(l, state, reason, unread, member);
            if (unread >= count)
                break;
            if ($realtime - start > limit_us * 1000.0) begin
                imarx_tb.fail($sformatf("link %0d holds %0d unread slots after %0d us, expected %0d",
                                        l, unread, limit_us, count));
                break;
            end
        end
    endtask

    // Checks a removed link: IDLE, MEMBER cleared, reason kept
    task automatic check_removed(input int l, input int expected_reason);
        int state;
        int reason;
        int unread;
        int member;
        read_link(l, state, reason, unread, member);
        if (state != STATE_IDLE || member != 0 || reason != expected_reason)
            imarx_tb.fail($sformatf("link %0d: state %0d member %0d reason %0d, expected IDLE, 0, %0d",
                                    l, state, member, reason, expected_reason));
    endtask

    // ========================================================================
    // Link set-up
    // ========================================================================

    task automatic enable_line(input int l, input int code);
        write_ok(addr_part(l, PART_LINK_CONFIG), link_config_value(code));
    endtask

    // ENABLE 0 first, so that delineation hunts afresh on the new stream
    task automatic restart_line(input int l, input int code);
        write_ok(addr_part(l, PART_LINK_CONFIG), link_config_value(code) & ~32'h1);
        enable_line(l, code);
    endtask

    task automatic set_group(input int group, input int code);
        write_ok(addr_group(group), 32'(code));
    endtask

    task automatic add_member(input int l, input int group);
        write_ok(addr_link(l), 32'(group) | 32'h10);
    endtask

    task automatic remove_member(input int l, input int group);
        write_ok(addr_link(l), 32'(group));
    endtask

    task automatic enable_reader();
        write_ok(ADDR_CONTROL, 32'd1);
        reader_enabled = 1'b1;
    endtask

    // Line, group and membership, with the scoreboard told to expect every cell
    task automatic join_link(input int l, input int group, input int code);
        enable_line(l, code);
        set_group(group, code);
        u_score.expect_link(l, CHECK_FULL, group);
        add_member(l, group);
    endtask

    // ========================================================================
    // Configuration snapshots
    // ========================================================================

    function automatic logic [11:0] config_address(input int index);
        if (index == 0)
            return ADDR_CONTROL;
        if (index == 1)
            return ADDR_IRQ_ENABLE;
        if (index < 18)
            return addr_group(index - 2);
        if (index < 50)
            return addr_link(index - 18);
        return addr_part(index - 50, PART_LINK_CONFIG);
    endfunction

    function automatic logic [31:0] config_mask(input int index);
        if (index == 0)
            return 32'h1;
        if (index == 1)
            return 32'hFFFF_FFFF;
        if (index < 18)
            return 32'h3;
        if (index < 50)
            return 32'h1F;
        return 32'hF;
    endfunction

    task automatic snapshot_config(output logic [31:0] values [CONFIG_COUNT]);
        logic [31:0] rdata;
        for (int i = 0; i < CONFIG_COUNT; i++) begin
            read_ok(config_address(i), rdata);
            values[i] = rdata & config_mask(i);
        end
    endtask

    task automatic compare_config(input logic [31:0] values [CONFIG_COUNT], input string when);
        logic [31:0] rdata;
        for (int i = 0; i < CONFIG_COUNT; i++) begin
            read_ok(config_address(i), rdata);
            if ((rdata & config_mask(i)) != values[i])
                imarx_tb.fail($sformatf("%s: register %h reads %h, was %h", when, config_address(i),
                                        rdata & config_mask(i), values[i]));
        end
    endtask

    // Every register at its reset value, with the context table initialised
    task automatic check_reset_values(input bit counters);
        read_check(ADDR_ID, ID_VALUE, '1);
        read_check(ADDR_BRIDGE, 32'h1, '1);
        read_check(ADDR_CONTROL, 32'h0, '1);
        read_check(ADDR_STATUS, 32'h1, '1);
        read_check(ADDR_IRQ_STATUS, 32'h0, '1);
        read_check(ADDR_IRQ_ENABLE, 32'h0, '1);
        read_check(ADDR_CELLS, 32'h0, '1);
        for (int g = 0; g < 16; g++)
            read_check(addr_group(g), 32'h0, '1);
        for (int l = 0; l < 32; l++) begin
            read_check(addr_link(l), 32'h0, '1);
            read_check(addr_part(l, PART_LINK_CONFIG), 32'h8, '1);
            read_check(addr_part(l, PART_LINK_STATUS), 32'h0, '1);
            if (counters) begin
                read_check(addr_part(l, PART_HEC_CORRECTED), 32'h0, '1);
                read_check(addr_part(l, PART_HEC_DISCARDED), 32'h0, '1);
                read_check(addr_part(l, PART_ICP_ERRORS), 32'h0, '1);
                read_check(addr_part(l, PART_STUFF_EVENTS), 32'h0, '1);
                read_check(addr_part(l, PART_CELLS_WRITTEN), 32'h0, '1);
            end
        end
    endtask

    // ========================================================================
    // Link counters against the transmitter
    // ========================================================================

    task automatic read_counters(input int l, output int values [4]);
        logic [31:0] rdata;
        read_ok(addr_part(l, PART_HEC_CORRECTED), rdata);
        values[0] = int'(rdata[7:0]);
        read_ok(addr_part(l, PART_HEC_DISCARDED), rdata);
        values[1] = int'(rdata[7:0]);
        read_ok(addr_part(l, PART_ICP_ERRORS), rdata);
        values[2] = int'(rdata[7:0]);
        read_ok(addr_part(l, PART_STUFF_EVENTS), rdata);
        values[3] = int'(rdata[7:0]);
    endtask

    function automatic void sent_counters(input int l, output int values [4]);
        values[0] = u_tx.count_corrected[l];
        values[1] = u_tx.count_discarded[l];
        values[2] = u_tx.count_icp_missed[l];
        values[3] = u_tx.count_stuff[l];
    endfunction

    task automatic compare_counters(input int l, input int read_before [4], input int sent_before [4]);
        int    read_after [4];
        int    sent_after [4];
        string names [4];
        names = '{"HEC_CORRECTED", "HEC_DISCARDED", "ICP_ERRORS", "STUFF_EVENTS"};
        read_counters(l, read_after);
        sent_counters(l, sent_after);
        for (int i = 0; i < 4; i++) begin
            if (((read_after[i] - read_before[i]) & 255) != ((sent_after[i] - sent_before[i]) & 255))
                imarx_tb.fail($sformatf("link %0d %s rose by %0d, %0d events were sent", l, names[i],
                                        (read_after[i] - read_before[i]) & 255,
                                        sent_after[i] - sent_before[i]));
            else
                $display("link %0d %s rose by %0d as sent", l, names[i], sent_after[i] - sent_before[i]);
        end
    endtask

endmodule
