// ============================================================================
// imarx_partition_tb.sv
// Ring, read port and write queue testbench of the partition
// ============================================================================

`timescale 1ns/1ps

module imarx_partition_tb;

    import imarx_tb_pkg::*;

    localparam int LINKS      = 8;
    localparam int SLOTS      = 146;
    localparam int FRAME      = 32;
    localparam int LINE_BYTES = 53;

    // Slots stay readable for this many slots of their link, well inside the
    // 146 after which the writer reaches them again
    localparam int KEEP_SLOTS = 100;

    localparam int CODE_WRITTEN = 0;
    localparam int CODE_FRAME   = 1;
    localparam int CODE_STATE   = 2;

    localparam int DELINEATION_SYNC = 2;

    localparam int READS_QUIET  = 0;
    localparam int READS_WINDOW = 1;

    // Payload octet 10 of a cell, after word 1 is complete and before word 2
    localparam int CUT_POSITION = 5 + 10;

    typedef struct packed {
        logic [31:0]  header;
        logic [383:0] payload;
        logic [1:0]   kind;
        logic [7:0]   frame;
        logic [7:0]   position;
    } cell_t;

    // ========================================================================
    // Clock, reset and failure reporting
    // ========================================================================

    real    period     = 11.625;
    logic   core_clk   = 1'b0;
    logic   core_rst_n = 1'b0;
    int     seed       = 1;
    longint cycle      = 0;
    int     failures   = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period))
            period = 11.625;
        forever #(period / 2.0) core_clk = ~core_clk;
    end

    always @(posedge core_clk)
        cycle <= cycle + 1;

    function automatic void fail(input string message);
        failures++;
        if (failures <= 40)
            $display("check failed at %0t: %s", $realtime, message);
        if (failures == 40)
            $display("further failures are counted only");
    endfunction

    // ========================================================================
    // Design
    // ========================================================================

    logic [63:0] link_data  = '0;
    logic [7:0]  link_valid = '0;
    logic        rd_valid   = 1'b0;
    logic [12:0] rd_addr    = '0;
    logic [63:0] rd_data;
    logic        cfg_valid  = 1'b0;
    logic        cfg_write  = 1'b0;
    logic [7:0]  cfg_addr   = '0;
    logic [7:0]  cfg_wdata  = '0;
    logic [7:0]  cfg_rdata;
    logic        cfg_ready;
    logic        evt_valid;
    logic [2:0]  evt_link;
    logic [2:0]  evt_code;
    logic [7:0]  evt_data;
    logic [3:0]  scan_out;

    imarx_partition dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .link_data  (link_data),
        .link_valid (link_valid),
        .rd_valid   (rd_valid),
        .rd_addr    (rd_addr),
        .rd_data    (rd_data),
        .cfg_valid  (cfg_valid),
        .cfg_write  (cfg_write),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rdata  (cfg_rdata),
        .cfg_ready  (cfg_ready),
        .evt_valid  (evt_valid),
        .evt_link   (evt_link),
        .evt_code   (evt_code),
        .evt_data   (evt_data),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (4'd0),
        .scan_out   (scan_out)
    );

    // ========================================================================
    // Link transmitters
    // ========================================================================

    cell_t       sent          [LINKS][$];
    logic [7:0]  line          [LINKS][LINE_BYTES];
    int          line_position [LINKS];
    int          noise_left    [LINKS];
    int          byte_gap      [LINKS];
    int          gap_left      [LINKS];
    int          first_frame   [LINKS];
    int          user_percent  [LINKS];
    logic [42:0] history       [LINKS];
    logic [63:0] link_random   [LINKS];
    bit          running       [LINKS];
    int          pause_at      [LINKS];
    bit          paused        [LINKS];
    int          cell_gap_percent = 0;

    // The state is copied out and back, as Verilator mishandles an array
    // element passed as inout in some builds
    function automatic logic [63:0] link_next(input int l);
        logic [63:0] state;
        logic [63:0] value;
        state          = link_random[l];
        value          = next_random(state);
        link_random[l] = state;
        return value;
    endfunction

    function automatic int link_below(input int l, input int limit);
        logic [63:0] state;
        int          value;
        state          = link_random[l];
        value          = random_below(state, limit);
        link_random[l] = state;
        return value;
    endfunction

    // M of 32 and DESCRAMBLE set
    function automatic logic [7:0] link_config(input bit enable);
        return {7'b0000100, enable};
    endfunction

    // Frames of 32 cells with the ICP cell at position 0 and no stuffing
    function automatic void build_cell(input int l);
        int           index;
        int           frame;
        int           position;
        logic [63:0]  key;
        logic [39:0]  wire_header;
        logic [42:0]  scrambler;
        logic [7:0]   octet;
        cell_t        entry;

        index    = sent[l].size();
        frame    = first_frame[l] + index / FRAME;
        position = index % FRAME;
        key      = cell_key(seed, l, frame, position);

        if (position == 0) begin
            entry.kind    = 2'(KIND_ICP);
            entry.header  = ICP_HEADER;
            entry.payload = icp_payload(l, frame & 255, 0, LSI_NONE, 0, 0);
        end else if (link_below(l, 100) < user_percent[l]) begin
            entry.kind    = 2'(KIND_USER);
            entry.header  = user_header(key);
            entry.payload = user_payload(key);
        end else begin
            entry.kind    = 2'(KIND_FILLER);
            entry.header  = ICP_HEADER;
            entry.payload = filler_payload(l);
        end
        entry.frame    = 8'(frame);
        entry.position = 8'(position);
        sent[l].push_back(entry);

        wire_header = line_header(entry.header, 40'd0);
        for (int n = 0; n < 5; n++)
            line[l][n] = wire_header[39 - 8 * n -: 8];
        scrambler = history[l];
        for (int n = 0; n < 48; n++) begin
            octet = octet_of(entry.payload, n + 1);
            line[l][5 + n] = scramble_octet(octet, scrambler);
        end
        history[l]       = scrambler;
        line_position[l] = 0;
    endfunction

    function automatic void step_link(input int l, inout logic [63:0] data, inout logic [7:0] valid);
        logic [63:0] noise;
        if (!running[l] || paused[l])
            return;
        if (gap_left[l] > 0) begin
            gap_left[l]--;
            return;
        end
        if (noise_left[l] > 0) begin
            noise            = link_next(l);
            data[8 * l +: 8] = noise[7:0];
            valid[l]         = 1'b1;
            gap_left[l]      = byte_gap[l];
            noise_left[l]--;
            return;
        end

        // Idle cycles between some cells move the phase between the links
        if (line_position[l] >= LINE_BYTES) begin
            if (link_below(l, 100) < cell_gap_percent) begin
                gap_left[l] = link_below(l, 24);
                return;
            end
            build_cell(l);
        end

        data[8 * l +: 8] = line[l][line_position[l]];
        valid[l]         = 1'b1;
        gap_left[l]      = byte_gap[l];
        if (line_position[l] == pause_at[l]) begin
            paused[l]   = 1'b1;
            pause_at[l] = -1;
        end
        line_position[l]++;
    endfunction

    always @(negedge core_clk) begin
        logic [63:0] data;
        logic [7:0]  valid;
        data  = '0;
        valid = '0;
        for (int l = 0; l < LINKS; l++)
            step_link(l, data, valid);
        link_data  = data;
        link_valid = valid;
    end

    // ========================================================================
    // Event monitor and ring image
    // ========================================================================

    int         written_count [LINKS];
    int         next_slot     [LINKS];
    bit         anchored      [LINKS];
    bit         frame_pending [LINKS];
    int         next_cell     [LINKS];
    int         slot_cell     [LINKS][SLOTS];
    int         readable      [LINKS][$];
    logic [1:0] delineation   [LINKS];
    int         sync_entries  [LINKS];

    function automatic int find_frame_start(input int l, input logic [7:0] frame);
        for (int i = sent[l].size() - 1; i >= 0; i--)
            if (sent[l][i].frame == frame && sent[l][i].position == 8'd0)
                return i;
        return -1;
    endfunction

    function automatic void take_frame(input int l, input logic [7:0] frame);
        int index;
        index = find_frame_start(l, frame);
        if (index < 0) begin
            fail($sformatf("link %0d FRAME %0d, but no cell of that frame was sent", l, frame));
            return;
        end
        if (anchored[l] && index != next_cell[l])
            fail($sformatf("link %0d FRAME %0d, but its next slot holds cell (%0d, %0d)", l, frame,
                           sent[l][next_cell[l]].frame, sent[l][next_cell[l]].position));
        next_cell[l]     = index;
        anchored[l]      = 1'b1;
        frame_pending[l] = 1'b1;
    endfunction

    function automatic void take_written(input int l, input int slot);
        int retired;
        if (slot != next_slot[l])
            fail($sformatf("link %0d WRITTEN slot %0d, expected slot %0d", l, slot, next_slot[l]));
        next_slot[l] = (slot + 1) % SLOTS;
        written_count[l]++;
        if (!anchored[l]) begin
            fail($sformatf("link %0d WRITTEN slot %0d with no FRAME before it", l, slot));
            return;
        end
        if (next_cell[l] >= sent[l].size()) begin
            fail($sformatf("link %0d WRITTEN slot %0d before its cell was sent", l, slot));
            return;
        end
        if ((sent[l][next_cell[l]].position == 8'd0) != frame_pending[l])
            fail($sformatf("link %0d slot %0d at position %0d, FRAME %s", l, slot,
                           sent[l][next_cell[l]].position, frame_pending[l] ? "sent" : "missing"));
        frame_pending[l]  = 1'b0;
        slot_cell[l][slot] = next_cell[l];
        next_cell[l]++;
        readable[l].push_back(slot);
        if (readable[l].size() > KEEP_SLOTS) begin
            retired = readable[l].pop_front();
            slot_cell[l][retired] = -1;
        end
    endfunction

    always @(negedge core_clk) begin
        int l;
        if (core_rst_n && evt_valid) begin
            l = int'(evt_link);
            case (int'(evt_code))
                CODE_WRITTEN: take_written(l, int'(evt_data));
                CODE_FRAME:   take_frame(l, evt_data);
                CODE_STATE: begin
                    if (evt_data[1:0] == 2'(DELINEATION_SYNC) && delineation[l] != 2'(DELINEATION_SYNC))
                        sync_entries[l]++;
                    delineation[l] = evt_data[1:0];
                end
                default: fail($sformatf("event code %0d", evt_code));
            endcase
        end
    end

    function automatic logic [12:0] ring_address(input int l, input int slot, input int word);
        return {2'(l >> 1), 11'((l & 1) * 1022 + 7 * slot + word)};
    endfunction

    function automatic logic [63:0] ring_word(input int l, input int slot, input int word);
        cell_t entry;
        entry = sent[l][slot_cell[l][slot]];
        if (word == 0)
            return {entry.header, entry.kind, 3'b000, 3'(l), 8'd0, entry.frame, entry.position};
        return payload_word(entry.payload, word);
    endfunction

    // ========================================================================
    // Read port
    // ========================================================================

    logic [63:0] read_random = 64'd1;
    int          read_mode   = READS_QUIET;
    int          data_percent;
    int          look_percent;
    int          stay_percent;
    int          press_percent;
    int          saturated_bank = -1;

    // Requests that must be read with a known result
    logic [12:0] request_address  [$];
    logic [63:0] request_expected [$];

    // Reads in flight, by issue cycle
    bit          pipe_valid    [8];
    bit          pipe_known    [8];
    logic [12:0] pipe_address  [8];
    logic [63:0] pipe_expected [8];

    logic [63:0] held_data;
    bit          held_known     = 1'b0;
    int          window_cycle   = 0;
    int          window_bank    = 0;
    bit          window_data    = 1'b0;
    int          window_link    = -1;
    int          window_slot    = 0;
    int          checked_reads  = 0;
    int          unknown_reads  = 0;
    int          held_cycles    = 0;
    int          requests_done  = 0;

    // A readable slot of bank b, or -1 in link when the bank has none
    function automatic void pick_slot(input int bank, output int link, output int slot);
        int first;
        first = random_below(read_random, 2);
        link  = -1;
        for (int i = 0; i < 2; i++) begin
            if (readable[2 * bank + (first + i) % 2].size() > 0) begin
                link = 2 * bank + (first + i) % 2;
                slot = readable[link][random_below(read_random, readable[link].size())];
                return;
            end
        end
    endfunction

    function automatic void issue(input int index, input logic [12:0] address, input bit known,
                                  input logic [63:0] expected);
        rd_valid             = 1'b1;
        rd_addr              = address;
        pipe_valid[index]    = 1'b1;
        pipe_address[index]  = address;
        pipe_known[index]    = known;
        pipe_expected[index] = expected;
    endfunction

    function automatic void issue_slot_word(input int index, input int bank, input int link,
                                            input int slot, input int word);
        logic [63:0] random_row;
        if (link < 0) begin
            random_row = next_random(read_random);
            issue(index, {2'(bank), random_row[10:0]}, 1'b0, '0);
        end else begin
            issue(index, ring_address(link, slot, word), 1'b1, ring_word(link, slot, word));
        end
    endfunction

    // The top's window: data reads of one bank in even cycles, look-ahead
    // reads in odd ones, and never the data bank in cycles 1, 5, 9 and 13
    function automatic void window_read(input int index);
        int bank;
        int link;
        int slot;
        if (window_cycle == 0) begin
            if (request_address.size() > 0) begin
                window_bank = int'(request_address[0][12:11]);
                window_data = 1'b1;
            end else if (saturated_bank >= 0) begin
                window_bank = saturated_bank;
                window_data = 1'b1;
            end else begin
                if (random_below(read_random, 100) >= stay_percent)
                    window_bank = random_below(read_random, 4);
                window_data = random_below(read_random, 100) < data_percent;
            end
            pick_slot(window_bank, window_link, window_slot);
        end

        if (window_cycle % 2 == 0) begin
            if (window_data && window_cycle == 0 && request_address.size() > 0) begin
                issue(index, request_address.pop_front(), 1'b1, request_expected.pop_front());
                requests_done++;
            end else if (window_data) begin
                if (window_link >= 0 && slot_cell[window_link][window_slot] < 0)
                    window_link = -1;
                issue_slot_word(index, window_bank, window_link, window_slot, window_cycle / 2);
            end
        end else if (window_data && window_cycle % 4 == 3 && saturated_bank >= 0) begin
            pick_slot(window_bank, link, slot);
            issue_slot_word(index, window_bank, link, slot, 0);
        end else if (random_below(read_random, 100) < look_percent) begin
            bank = random_below(read_random, 4);
            if (window_data && window_cycle % 4 == 3 && random_below(read_random, 100) < press_percent)
                bank = window_bank;
            if (window_data && window_cycle % 4 == 1 && bank == window_bank)
                bank = (bank + 1 + random_below(read_random, 3)) % 4;
            pick_slot(bank, link, slot);
            issue_slot_word(index, bank, link, slot, 0);
        end
        window_cycle = (window_cycle + 1) % 14;
    endfunction

    function automatic void quiet_read(input int index);
        if (request_address.size() > 0) begin
            issue(index, request_address.pop_front(), 1'b1, request_expected.pop_front());
            requests_done++;
        end
    endfunction

    // rd_data changes only in the cycle that a read returns, 4 cycles after
    // it was presented, and holds in every other cycle
    function automatic void check_read_data(input int index);
        if (pipe_valid[index]) begin
            if (pipe_known[index]) begin
                checked_reads++;
                if (rd_data !== pipe_expected[index])
                    fail($sformatf("read of %h returned %h, expected %h", pipe_address[index],
                                   rd_data, pipe_expected[index]));
            end else begin
                unknown_reads++;
            end
            held_data  = rd_data;
            held_known = 1'b1;
        end else if (held_known) begin
            held_cycles++;
            if (rd_data !== held_data)
                fail($sformatf("rd_data changed from %h to %h with no read returning", held_data,
                               rd_data));
        end
    endfunction

    always @(negedge core_clk) begin
        int          index;
        logic [63:0] idle_address;
        if (!core_rst_n) begin
            rd_valid = 1'b0;
            for (int i = 0; i < 8; i++)
                pipe_valid[i] = 1'b0;
        end else begin
            check_read_data(int'((cycle - 4) % 8));
            index             = int'(cycle % 8);
            pipe_valid[index] = 1'b0;
            idle_address      = next_random(read_random);
            rd_valid          = 1'b0;
            rd_addr           = idle_address[12:0];
            if (read_mode == READS_WINDOW)
                window_read(index);
            else
                quiet_read(index);
        end
    end

    task automatic read_and_wait(input logic [12:0] address, input logic [63:0] expected);
        int target;
        target = requests_done + request_address.size() + 1;
        request_address.push_back(address);
        request_expected.push_back(expected);
        while (requests_done < target)
            @(negedge core_clk);
        repeat (5) @(negedge core_clk);
    endtask

    // ========================================================================
    // Configuration port
    // ========================================================================

    bit config_busy = 1'b0;

    task automatic config_access(input bit write, input logic [7:0] address, input logic [7:0] wdata,
                                 output logic [7:0] rdata);
        int waited;
        while (config_busy)
            @(negedge core_clk);
        config_busy = 1'b1;
        @(negedge core_clk);
        cfg_valid = 1'b1;
        cfg_write = write;
        cfg_addr  = address;
        cfg_wdata = wdata;
        waited    = 0;
        do begin
            @(negedge core_clk);
            waited++;
        end while (!cfg_ready && waited < 16);
        if (waited != 3)
            fail($sformatf("cfg_ready %0d cycles after cfg_valid, expected 3", waited));
        rdata     = cfg_rdata;
        cfg_valid = 1'b0;
        if (write && rdata != 8'd0)
            fail($sformatf("write to %h returned %h", address, rdata));
        @(negedge core_clk);
        if (cfg_ready)
            fail("cfg_ready high for more than one cycle");
        config_busy = 1'b0;
    endtask

    task automatic config_write(input logic [7:0] address, input logic [7:0] wdata);
        logic [7:0] rdata;
        config_access(1'b1, address, wdata, rdata);
    endtask

    task automatic config_check(input logic [7:0] address, input logic [7:0] expected);
        logic [7:0] rdata;
        config_access(1'b0, address, 8'd0, rdata);
        if (rdata != expected)
            fail($sformatf("register %h reads %h, expected %h", address, rdata, expected));
    endtask

    // ========================================================================
    // Test steps
    // ========================================================================

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge core_clk);
    endtask

    int written_base [LINKS];

    function automatic bit all_written(input int count);
        for (int l = 0; l < LINKS; l++)
            if (written_count[l] < written_base[l] + count)
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic wait_written(input int count, input int limit);
        int waited;
        waited = 0;
        for (int l = 0; l < LINKS; l++)
            written_base[l] = written_count[l];
        while (!all_written(count) && waited < limit) begin
            @(negedge core_clk);
            waited++;
        end
        if (!all_written(count))
            fail($sformatf("fewer than %0d slots written on a link within %0d cycles", count, limit));
    endtask

    // A cell in SYNC is cut after its first word, and the first cell in SYNC
    // after the link is enabled again writes its word 1 into the same row.
    // The row must then hold the new word while the link pauses, with the
    // queue of the link idle and the bank otherwise free.
    task automatic cut_and_resync(input int l);
        int          slot_row;
        int          entries;
        int          probe;
        int          percent;
        logic [63:0] expected;

        // Filler cells all have the same word 1, so none is sent here
        percent         = user_percent[l];
        user_percent[l] = 100;
        pause_at[l]     = CUT_POSITION;
        while (!paused[l])
            @(negedge core_clk);
        wait_cycles(40);
        slot_row = (l & 1) * 1022 + 7 * next_slot[l];
        config_write(8'(l), link_config(1'b0));
        anchored[l] = 1'b0;
        config_write(8'(l), link_config(1'b1));
        entries = sync_entries[l];
        paused[l] = 1'b0;

        probe = -1;
        for (int attempt = 0; attempt < 24 && probe < 0; attempt++) begin
            pause_at[l] = CUT_POSITION;
            while (!paused[l])
                @(negedge core_clk);
            wait_cycles(40);
            if (sync_entries[l] > entries)
                probe = sent[l].size() - 1;
            else
                paused[l] = 1'b0;
        end
        if (probe < 0) begin
            fail($sformatf("link %0d did not return to SYNC", l));
            paused[l]       = 1'b0;
            user_percent[l] = percent;
            return;
        end

        expected = payload_word(sent[l][probe].payload, 1);
        read_and_wait({2'(l >> 1), 11'(slot_row + 1)}, expected);
        $display("link %0d: word 1 of cell (%0d, %0d) read back after the cut", l,
                 sent[l][probe].frame, sent[l][probe].position);
        paused[l]       = 1'b0;
        user_percent[l] = percent;
    endtask

    // One known word of every bank, then idle cycles with the address moving
    task automatic hold_sequence();
        int link;
        int slot;
        for (int bank = 0; bank < 4; bank++) begin
            pick_slot(bank, link, slot);
            if (link < 0) begin
                fail($sformatf("bank %0d has no readable slot", bank));
                continue;
            end
            read_and_wait(ring_address(link, slot, bank % 7), ring_word(link, slot, bank % 7));
        end
        wait_cycles(60);
    endtask

    task automatic check_written_counters();
        for (int l = 0; l < LINKS; l++)
            config_check(8'(PART_CELLS_WRITTEN + l), 8'(written_count[l]));
    endtask

    // ========================================================================
    // Watchdog and sequence
    // ========================================================================

    task automatic finish_bench();
        $display("%0d reads checked, %0d reads of unwritten rows, %0d cycles of held rd_data",
                 checked_reads, unknown_reads, held_cycles);
        for (int l = 0; l < LINKS; l++)
            $display("link %0d: %0d slots written", l, written_count[l]);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d checks failed", failures);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    initial begin
        int watchdog_us;
        if (!$value$plusargs("watchdog_us=%d", watchdog_us))
            watchdog_us = 1500;
        #(real'(watchdog_us) * 1000.0);
        fail($sformatf("watchdog expired after %0d us", watchdog_us));
        finish_bench();
    end

    initial begin
        logic [63:0] setup;

        $timeformat(-9, 1, " ns", 0);
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        setup            = mix64(64'(seed) ^ 64'h5041_5254);
        read_random      = mix64(setup ^ 64'h1);
        data_percent     = 50 + random_below(setup, 50);
        look_percent     = 30 + random_below(setup, 60);
        stay_percent     = 50 + random_below(setup, 50);
        press_percent    = 50 + random_below(setup, 50);
        cell_gap_percent = 10 + random_below(setup, 30);
        $display("seed %0d, core_clk %0.3f ns, data windows %0d%%, same bank %0d%%, look-aheads %0d%%",
                 seed, period, data_percent, stay_percent, look_percent);

        for (int l = 0; l < LINKS; l++) begin
            line_position[l] = LINE_BYTES;
            noise_left[l]    = random_below(setup, LINE_BYTES);
            byte_gap[l]      = (seed % 2 == 0 && l % 4 == 3) ? 1 : 0;
            gap_left[l]      = 0;
            first_frame[l]   = 10 + random_below(setup, 200);
            user_percent[l]  = 40 + random_below(setup, 50);
            link_random[l]   = mix64(setup ^ 64'(l + 2));
            history[l]       = 43'(link_next(l));
            running[l]       = 1'b0;
            pause_at[l]      = -1;
            paused[l]        = 1'b0;
            written_count[l] = 0;
            next_slot[l]     = 0;
            anchored[l]      = 1'b0;
            frame_pending[l] = 1'b0;
            next_cell[l]     = 0;
            delineation[l]   = 2'd0;
            sync_entries[l]  = 0;
            for (int s = 0; s < SLOTS; s++)
                slot_cell[l][s] = -1;
        end

        // Synchronous reset, registered once at the port
        wait_cycles(12);
        core_rst_n = 1'b1;
        wait_cycles(3);
        if (cfg_ready !== 1'b0 || evt_valid !== 1'b0)
            fail("cfg_ready or evt_valid not low after reset");
        config_check(8'(PART_LINK_CONFIG), 8'h08);
        for (int l = 0; l < LINKS; l++)
            config_write(8'(PART_LINK_CONFIG + l), link_config(1'b1));
        config_check(8'(PART_LINK_CONFIG + 5), link_config(1'b1));

        // Full-rate links under the top's read pattern
        for (int l = 0; l < LINKS; l++)
            running[l] = 1'b1;
        read_mode = READS_WINDOW;
        wait_written(10, 12000);

        for (int l = 0; l < LINKS; l += 2)
            cut_and_resync(l);
        wait_written(10, 12000);

        // Each bank in turn at the writer's minimum of 4 cycles in 14
        for (int bank = 0; bank < 4; bank++) begin
            saturated_bank = bank;
            wait_written(60, 20000);
        end
        saturated_bank = -1;
        wait_written(10, 6000);

        // Links stop mid-cell, and the queues drain
        for (int l = 0; l < LINKS; l++)
            running[l] = 1'b0;
        wait_cycles(300);
        read_mode = READS_QUIET;
        wait_cycles(10);
        hold_sequence();
        check_written_counters();

        if (checked_reads < 400)
            fail($sformatf("only %0d reads were checked", checked_reads));
        finish_bench();
    end

endmodule
