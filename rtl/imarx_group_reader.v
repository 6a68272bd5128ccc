// ============================================================================
// imarx_group_reader.v
// Group reader, look-ahead, tag check and cell moves
// ============================================================================

module imarx_group_reader (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         enable,

    // Partition events
    input  wire [3:0]   evt_valid,
    input  wire [11:0]  evt_link,
    input  wire [11:0]  evt_code,
    input  wire [31:0]  evt_data,

    // Partition reads
    output reg  [3:0]   rd_valid,
    output reg  [12:0]  rd_addr,
    input  wire [255:0] rd_data,

    // Context table
    output wire         table_read,
    output wire [5:0]   table_read_address,
    output reg          table_write,
    output reg  [5:0]   table_write_address,
    output reg  [23:0]  table_write_data,
    input  wire [7:0]   table_read_slot,

    // Output buffer
    output wire         buffer_reserve,
    input  wire         buffer_room,
    output wire         buffer_write,
    output wire [63:0]  buffer_write_data,
    output wire         buffer_read_phase,

    // Link and group state
    input  wire [31:0]  link_active,
    input  wire [127:0] link_group,
    input  wire [31:0]  link_starved,
    input  wire [15:0]  group_active,
    input  wire [31:0]  group_m,

    // Failures
    output wire [31:0]  fail_delineation,
    output wire [31:0]  fail_frame,
    output wire [31:0]  fail_overflow,
    output wire         fail_tag,
    output wire [4:0]   fail_tag_link,
    output wire         fail_starved,
    output wire [4:0]   fail_starved_link,

    // Joining
    output wire [31:0]  link_fresh,
    output wire [31:0]  link_sync,
    output wire [31:0]  link_busy,
    output wire [31:0]  link_stopped,
    input  wire         snapshot,
    input  wire [4:0]   snapshot_link,
    output reg  [8:0]   snapshot_since,
    output reg  [7:0]   snapshot_fsn,
    output reg  [7:0]   snapshot_slot,
    output reg  [7:0]   snapshot_run,
    output reg          snapshot_sync,
    output wire         snapshot_touched,
    output reg          snapshot_open,
    input  wire         link_join,
    input  wire [4:0]   join_link,
    input  wire [9:0]   join_unread,

    // Group commands
    input  wire         group_start,
    input  wire [3:0]   group_start_index,
    input  wire [7:0]   group_start_fsn,
    input  wire         boundary_done,
    input  wire [3:0]   boundary_done_group,
    output wire [15:0]  boundary_ready,
    output wire [127:0] group_fsn,
    output wire [127:0] group_position,
    output wire [15:0]  group_passed,

    // Register read-back
    input  wire [4:0]   register_link,
    output wire [7:0]   register_unread
);

    localparam [2:0] EVENT_WRITTEN = 3'd0;
    localparam [2:0] EVENT_FRAME   = 3'd1;
    localparam [2:0] EVENT_STATE   = 3'd2;
    localparam [1:0] SYNC          = 2'd2;
    localparam [7:0] LAST_SLOT     = 8'd145;
    localparam [9:0] STARVED_LIMIT = 10'd136;
    localparam [9:0] OVERFLOW_LIMIT = 10'd145;
    localparam [9:0] INTACT_LIMIT  = 10'd144;
    localparam [9:0] INSIDE_LIMIT  = 10'd9;
    localparam [3:0] OUTSTANDING_LIMIT = 4'd12;

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    // Inclusive prefix OR from bit 0 upwards, in five levels
    function [31:0] prefix_or;
        input [31:0] value;
        reg   [31:0] result;
        begin
            result    = value;
            result    = result | {result[30:0], 1'b0};
            result    = result | {result[29:0], 2'b0};
            result    = result | {result[27:0], 4'b0};
            result    = result | {result[23:0], 8'b0};
            result    = result | {result[15:0], 16'b0};
            prefix_or = result;
        end
    endfunction

    function [4:0] encode32;
        input [31:0] onehot;
        integer      index;
        begin
            encode32 = 5'd0;
            for (index = 0; index < 32; index = index + 1) begin
                if (onehot[index]) begin
                    encode32 = encode32 | index[4:0];
                end
            end
        end
    endfunction

    function [15:0] prefix_or16;
        input [15:0] value;
        reg   [15:0] result;
        begin
            result      = value;
            result      = result | {result[14:0], 1'b0};
            result      = result | {result[13:0], 2'b0};
            result      = result | {result[11:0], 4'b0};
            result      = result | {result[7:0], 8'b0};
            prefix_or16 = result;
        end
    endfunction

    function [3:0] encode16;
        input [15:0] onehot;
        integer      index;
        begin
            encode16 = 4'd0;
            for (index = 0; index < 16; index = index + 1) begin
                if (onehot[index]) begin
                    encode16 = encode16 | index[3:0];
                end
            end
        end
    endfunction

    // Bits at or above the cursor
    function [31:0] from_cursor;
        input [5:0] cursor;
        integer     index;
        begin
            for (index = 0; index < 32; index = index + 1) begin
                from_cursor[index] = (index[5:0] >= cursor);
            end
        end
    endfunction

    // Groups at or above a group
    function [15:0] from_group;
        input [3:0] group_index;
        integer     index;
        begin
            for (index = 0; index < 16; index = index + 1) begin
                from_group[index] = (index[3:0] >= group_index);
            end
        end
    endfunction

    // Position M - 1 of the frame
    function last_position;
        input [7:0] position;
        input [1:0] m_code;
        begin
            case (m_code)
                2'd0:    last_position = &position[4:0];
                2'd1:    last_position = &position[5:0];
                2'd2:    last_position = &position[6:0];
                default: last_position = &position[7:0];
            endcase
        end
    endfunction

    // Move queue entries run modulo 12
    function [3:0] queue_after;
        input [3:0] entry;
        begin
            queue_after = (entry == 4'd11) ? 4'd0 : entry + 4'd1;
        end
    endfunction

    function [3:0] queue_before;
        input [3:0] entry;
        input [3:0] distance;
        begin
            queue_before = (entry >= distance) ? entry - distance : entry - distance + 4'd12;
        end
    endfunction

    // Row of a slot in its bank
    function [10:0] slot_row;
        input       odd_link;
        input [7:0] slot;
        begin
            slot_row = (odd_link ? 11'd1022 : 11'd0) + {slot, 3'b000} - {3'b000, slot};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------------

    reg  [3:0] window;
    wire       odd;

    always @(posedge clk) begin
        if (!rst_n) begin
            window <= 4'd0;
        end else begin
            window <= (window == 4'd13) ? 4'd0 : window + 4'd1;
        end
    end

    assign odd               = window[0];
    assign buffer_read_phase = ~odd;

    // ------------------------------------------------------------------------
    // Event capture
    // ------------------------------------------------------------------------

    reg  [3:0]  event_valid;
    reg  [11:0] event_link;
    reg  [11:0] event_code;
    reg  [31:0] event_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            event_valid <= 4'd0;
        end else begin
            event_valid <= evt_valid;
        end
        event_link <= evt_link;
        event_data <= evt_data;
    end

    // Codes stop at 2, so the partitions' constant bit 2 is not captured
    always @(posedge clk) begin
        event_code[2:0]  <= {1'b0, evt_code[1:0]};
        event_code[5:3]  <= {1'b0, evt_code[4:3]};
        event_code[8:6]  <= {1'b0, evt_code[7:6]};
        event_code[11:9] <= {1'b0, evt_code[10:9]};
    end

    // Groups woken by a new slot of one of their links
    reg  [15:0] wake;
    integer     part;

    always @(*) begin
        wake = 16'd0;
        for (part = 0; part < 4; part = part + 1) begin
            if (event_valid[part] & (event_code[3*part +: 3] == EVENT_WRITTEN)) begin
                wake[link_group[32*part + 4*event_link[3*part +: 3] +: 4]] = 1'b1;
            end
        end
    end

    // A WRITTEN event reaches the slot flag one cycle after its wake, so the
    // wake is applied again in the next cycle. A member leaving ACTIVE can end
    // any wait, so it wakes every group.
    reg  [15:0] wake_delayed;
    reg  [31:0] active_delayed;
    wire        member_left;

    always @(posedge clk) begin
        if (!rst_n) begin
            wake_delayed   <= 16'd0;
            active_delayed <= 32'd0;
        end else begin
            wake_delayed   <= wake;
            active_delayed <= link_active;
        end
    end

    assign member_left = |(active_delayed & ~link_active);

    // ------------------------------------------------------------------------
    // Per-link counts
    // ------------------------------------------------------------------------

    wire         issue;
    wire [31:0]  issue_onehot;
    wire         finish;
    wire [4:0]   finish_link;
    wire [7:0]   finish_amount;
    wire [31:0]  avail;
    wire [31:0]  big;
    wire [31:0]  over;
    wire [31:0]  intact;
    wire [31:0]  room;
    wire [319:0] unread_flat;
    wire [287:0] since_flat;
    wire [31:0]  open_flat;
    wire [255:0] fsn_flat;
    wire [255:0] slot_flat;
    wire [255:0] run_flat;
    wire [31:0]  event_hit;

    // Frame-start records expire after 3 to 4 ticks (196,608 to 262,144 cycles)
    // with no slot written. 256 frames take at least 434,176 cycles, so an old
    // record is gone before its FSN can match the group again.
    reg  [15:0] expiry_count;
    wire        expiry_tick;

    always @(posedge clk) begin
        if (!rst_n) begin
            expiry_count <= 16'd0;
        end else begin
            expiry_count <= expiry_count + 16'd1;
        end
    end

    assign expiry_tick = &expiry_count;

    genvar link;
    generate
        for (link = 0; link < 32; link = link + 1) begin : g_link

            localparam integer PART  = link / 8;
            localparam integer NUMBER = link;
            localparam [2:0]   LOCAL  = NUMBER[2:0];
            localparam [4:0]   INDEX  = NUMBER[4:0];

            wire       hit;
            wire [2:0] code;
            wire [7:0] data;
            wire       written;
            wire       frame;
            wire       state;
            wire       counting;
            wire       follow;
            wire       issued;
            wire       finished;
            wire       joined;

            reg  [7:0] last_slot;
            reg  [7:0] frame_fsn;
            reg        frame_next;
            reg  [8:0] since;
            reg        fresh;
            reg  [7:0] run;
            reg  [1:0] idle_ticks;
            reg  [1:0] delineation;
            reg  [1:0] frame_state;
            reg  [9:0] unread;
            reg  [9:0] unissued;
            reg        avail_q;
            reg        big_q;
            reg        over_q;
            reg        intact_q;
            reg        busy_q;
            reg        room_q;
            reg        overrun;
            reg        lost_delineation;
            reg        lost_frame;

            assign hit      = event_valid[PART] & (event_link[3*PART +: 3] == LOCAL);
            assign code     = event_code[3*PART +: 3];
            assign data     = event_data[8*PART +: 8];
            assign written  = hit & (code == EVENT_WRITTEN);
            assign frame    = hit & (code == EVENT_FRAME);
            assign state    = hit & (code == EVENT_STATE);
            assign counting = link_active[link];
            assign follow   = counting | ~overrun;
            assign issued   = issue & issue_onehot[link];
            assign finished = finish & (finish_link == INDEX);
            assign joined   = link_join & (join_link == INDEX);

            // Write position, latest frame start and states
            always @(posedge clk) begin
                if (written) begin
                    last_slot <= data;
                end
                if (frame) begin
                    frame_fsn <= data;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    frame_next  <= 1'b0;
                    since       <= 9'd0;
                    fresh       <= 1'b0;
                    run         <= 8'd0;
                    idle_ticks  <= 2'd0;
                    delineation <= 2'd0;
                    frame_state <= 2'd0;
                end else begin
                    if (frame) begin
                        frame_next <= 1'b1;
                    end
                    if (written) begin
                        frame_next <= 1'b0;
                        fresh      <= frame_next;
                        if (frame_next) begin
                            since <= 9'd1;
                        end else if ((since != 9'd0) && (since != 9'd511)) begin
                            since <= since + 9'd1;
                        end
                        if (run != 8'd255) begin
                            run <= run + 8'd1;
                        end
                    end

                    // Record expiry
                    if (written) begin
                        idle_ticks <= 2'd0;
                    end else if (expiry_tick) begin
                        if (idle_ticks == 2'd3) begin
                            since <= 9'd0;
                            fresh <= 1'b0;
                        end else begin
                            idle_ticks <= idle_ticks + 2'd1;
                        end
                    end
                    if (state) begin
                        delineation <= data[1:0];
                        frame_state <= data[3:2];
                        if ((frame_state == 2'd0) && (data[3:2] != 2'd0)) begin
                            run <= 8'd0;
                        end
                    end
                end
            end

            // Failures seen in the events
            always @(posedge clk) begin
                if (!rst_n) begin
                    lost_delineation <= 1'b0;
                    lost_frame       <= 1'b0;
                end else begin
                    lost_delineation <= state & (delineation == SYNC) & (data[1:0] != SYNC);
                    lost_frame       <= state & (frame_state == SYNC) & (data[3:2] != SYNC);
                end
            end

            // Unread slots (finished by the reader) and unissued slots (not yet
            // looked at). Both go on counting after the link leaves ACTIVE, so
            // that a queued move can tell whether the writer has reached its
            // slot. Writes stop counting once the writer has filled a slot with
            // 145 unread, the overrun, which leaves the difference, the slots
            // still inside the reader, exact.
            always @(posedge clk) begin
                if (!rst_n) begin
                    unread   <= 10'd0;
                    unissued <= 10'd0;
                end else if (joined) begin
                    unread   <= join_unread + {9'd0, written};
                    unissued <= join_unread + {9'd0, written};
                end else begin
                    unread   <= unread + {9'd0, written & follow} - (finished ? {2'd0, finish_amount} : 10'd0);
                    unissued <= unissued + {9'd0, written & follow} - {9'd0, issued};
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    overrun <= 1'b0;
                end else if (joined) begin
                    overrun <= 1'b0;
                end else if (written & ~counting & ~unread[9] & (unread >= OVERFLOW_LIMIT)) begin
                    overrun <= 1'b1;
                end
            end

            // STARVED counts only the slots not yet looked at, because the
            // slots inside the reader of a member ahead would use up the
            // margin between the join limit and the threshold
            always @(posedge clk) begin
                if (!rst_n) begin
                    avail_q <= 1'b0;
                    big_q   <= 1'b0;
                    over_q  <= 1'b0;
                end else begin
                    avail_q <= ~unissued[9] & (unissued != 10'd0);
                    big_q   <= ~unissued[9] & (unissued >= STARVED_LIMIT);
                    over_q  <= ~unread[9] & (unread >= OVERFLOW_LIMIT) & counting;
                end
            end

            // A move is read only while the writer is at least two slots short
            // of its slot: a commit follows the last one by 53 cycles or more,
            // and the move's reads end 18 cycles after its pop
            always @(posedge clk) begin
                if (!rst_n) begin
                    intact_q <= 1'b0;
                    busy_q   <= 1'b0;
                end else begin
                    intact_q <= ~overrun & (unread[9] | (unread <= INTACT_LIMIT));
                    busy_q   <= (unread != unissued);
                end
            end

            // A look-ahead issues only while the link has 9 or fewer slots
            // inside the reader, dropped slots held by a move included. The
            // flag lags an issue by two cycles, which is the least spacing of
            // two steps, and a finish only makes it late to rise.
            always @(posedge clk) begin
                if (!rst_n) begin
                    room_q <= 1'b0;
                end else begin
                    room_q <= ((unread - unissued) <= INSIDE_LIMIT);
                end
            end

            assign avail[link]                 = avail_q;
            assign big[link]                   = big_q;
            assign over[link]                  = over_q;
            assign intact[link]                = intact_q;
            assign link_busy[link]             = busy_q;
            assign room[link]                  = room_q;
            assign link_stopped[link]          = idle_ticks[1];
            assign unread_flat[10*link +: 10]  = unread;
            assign since_flat[9*link +: 9]     = since;
            assign open_flat[link]             = frame_next;
            assign fsn_flat[8*link +: 8]       = frame_fsn;
            assign slot_flat[8*link +: 8]      = last_slot;
            assign run_flat[8*link +: 8]       = run;
            assign link_fresh[link]            = fresh;
            assign link_sync[link]             = (frame_state == SYNC);
            assign event_hit[link]             = hit;
            assign fail_delineation[link]      = lost_delineation;
            assign fail_frame[link]            = lost_frame;

        end
    endgenerate

    assign fail_overflow = over & link_active;

    // ------------------------------------------------------------------------
    // Snapshot for the group state machine
    // ------------------------------------------------------------------------

    reg  [4:0] watch_link;
    reg        touched;

    always @(posedge clk) begin
        if (snapshot) begin
            snapshot_since <= since_flat[9*snapshot_link +: 9];
            snapshot_fsn   <= fsn_flat[8*snapshot_link +: 8];
            snapshot_slot  <= slot_flat[8*snapshot_link +: 8];
            snapshot_run   <= run_flat[8*snapshot_link +: 8];
            snapshot_sync  <= link_sync[snapshot_link];
            snapshot_open  <= open_flat[snapshot_link];
            watch_link     <= snapshot_link;
        end
    end

    // Any event of the watched link after its snapshot
    always @(posedge clk) begin
        if (!rst_n) begin
            touched <= 1'b0;
        end else if (snapshot) begin
            touched <= event_hit[snapshot_link];
        end else begin
            touched <= touched | event_hit[watch_link];
        end
    end

    assign snapshot_touched = touched | event_hit[watch_link];

    // ------------------------------------------------------------------------
    // Group positions
    // ------------------------------------------------------------------------

    reg  [7:0]  position_fsn [0:15];
    reg  [7:0]  position_k [0:15];
    reg  [5:0]  position_cursor [0:15];
    reg  [15:0] pending;
    reg  [15:0] waiting;
    reg  [15:0] passed;
    wire [15:0] ready;

    assign ready        = group_active & ~pending & ~waiting;
    assign group_passed = passed;

    genvar group;
    generate
        for (group = 0; group < 16; group = group + 1) begin : g_group
            assign group_fsn[8*group +: 8]      = position_fsn[group];
            assign group_position[8*group +: 8] = position_k[group];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Selection, step A (even cycles): next members of the current and standby groups
    // ------------------------------------------------------------------------

    reg         current_valid;
    reg  [3:0]  current_group;
    reg  [31:0] current_members;
    reg  [31:0] current_from;
    reg  [7:0]  current_fsn;
    reg  [7:0]  current_k;
    reg  [1:0]  current_m;

    // The group whose turn comes next
    reg         standby_valid;
    reg  [3:0]  standby_group;
    reg  [31:0] standby_members;
    reg  [31:0] standby_from;
    reg  [7:0]  standby_fsn;
    reg  [7:0]  standby_k;
    reg  [1:0]  standby_m;

    reg         candidate_valid;
    reg  [3:0]  candidate_group;
    reg  [31:0] candidate_members;
    reg  [31:0] candidate_onehot;
    reg  [31:0] candidate_above;
    reg         candidate_any;
    reg         candidate_wrap;
    reg  [7:0]  candidate_fsn;
    reg  [7:0]  candidate_k;
    reg  [7:0]  candidate_k_next;
    reg         candidate_last;
    reg         candidate_last_next;
    reg  [3:0]  next_group;
    reg         next_valid;
    reg  [3:0]  second_group;

    reg         standby_ready;
    reg  [31:0] standby_onehot;
    reg  [31:0] standby_above;
    reg         standby_wrap;
    reg  [7:0]  standby_k_next;
    reg         standby_last;
    reg         standby_last_next;

    wire [31:0] later_members;
    wire [31:0] later_prefix;
    wire [31:0] all_prefix;
    wire [31:0] later_onehot;
    wire [31:0] all_onehot;
    wire [31:0] standby_later;
    wire [31:0] standby_later_prefix;
    wire [31:0] standby_all_prefix;
    wire [31:0] standby_later_onehot;
    wire [31:0] standby_all_onehot;
    wire [15:0] ready_from;
    wire [15:0] ready_from_prefix;
    wire [15:0] ready_prefix;
    wire [15:0] ready_lowest;
    wire [15:0] first_onehot;
    wire [15:0] first_prefix;
    wire [15:0] ready_after;
    wire [15:0] ready_after_prefix;
    wire [15:0] second_onehot;
    wire [7:0]  k_next;
    wire [7:0]  standby_k_plus;

    assign later_members = current_members & current_from;
    assign later_prefix  = prefix_or(later_members);
    assign all_prefix    = prefix_or(current_members);
    assign later_onehot  = later_prefix & ~{later_prefix[30:0], 1'b0};
    assign all_onehot    = all_prefix & ~{all_prefix[30:0], 1'b0};
    assign k_next        = current_k + 8'd1;

    // Next member of the standby group
    assign standby_later        = standby_members & standby_from;
    assign standby_later_prefix = prefix_or(standby_later);
    assign standby_all_prefix   = prefix_or(standby_members);
    assign standby_later_onehot = standby_later_prefix & ~{standby_later_prefix[30:0], 1'b0};
    assign standby_all_onehot   = standby_all_prefix & ~{standby_all_prefix[30:0], 1'b0};
    assign standby_k_plus       = standby_k + 8'd1;

    // Round robin over the ready groups: the first at or after the standby
    // group, and the one after that
    assign ready_from         = ready & from_group(standby_group);
    assign ready_from_prefix  = prefix_or16(ready_from);
    assign ready_prefix       = prefix_or16(ready);
    assign ready_lowest       = ready_prefix & ~{ready_prefix[14:0], 1'b0};
    assign first_prefix       = ready_from_prefix[15] ? ready_from_prefix : ready_prefix;
    assign first_onehot       = first_prefix & ~{first_prefix[14:0], 1'b0};
    assign ready_after        = ready & {first_prefix[14:0], 1'b0};
    assign ready_after_prefix = prefix_or16(ready_after);
    assign second_onehot      = ready_after_prefix[15] ? (ready_after_prefix & ~{ready_after_prefix[14:0], 1'b0})
                                                       : ready_lowest;

    always @(posedge clk) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            next_valid      <= 1'b0;
            standby_ready   <= 1'b0;
        end else if (!odd) begin
            candidate_valid <= current_valid & enable;
            next_valid      <= |ready;
            standby_ready   <= standby_valid & ready[standby_group] & (standby_group != current_group);
        end
    end

    always @(posedge clk) begin
        if (!odd) begin
            candidate_group     <= current_group;
            candidate_members   <= current_members;
            candidate_any       <= |current_members;
            candidate_wrap      <= ~(|later_members);
            candidate_onehot    <= (|later_members) ? later_onehot : all_onehot;
            candidate_above     <= (|later_members) ? (later_prefix & ~later_onehot) : (all_prefix & ~all_onehot);
            candidate_fsn       <= current_fsn;
            candidate_k         <= current_k;
            candidate_k_next    <= k_next;
            candidate_last      <= last_position(current_k, current_m);
            candidate_last_next <= last_position(k_next, current_m);
            next_group          <= encode16(first_onehot);
            second_group        <= encode16(second_onehot);
            standby_wrap        <= ~(|standby_later);
            standby_onehot      <= (|standby_later) ? standby_later_onehot : standby_all_onehot;
            standby_above       <= (|standby_later) ? (standby_later_prefix & ~standby_later_onehot)
                                                    : (standby_all_prefix & ~standby_all_onehot);
            standby_k_next      <= standby_k_plus;
            standby_last        <= last_position(standby_k, standby_m);
            standby_last_next   <= last_position(standby_k_plus, standby_m);
        end
    end

    // ------------------------------------------------------------------------
    // Selection, step B (odd cycles): issue, skip, wait or frame boundary
    // ------------------------------------------------------------------------

    reg  [3:0]  reserved;
    reg         current_move_valid;
    reg  [4:0]  current_move_link;
    reg         next_move_valid;
    reg  [4:0]  next_move_link;

    wire        go;
    wire        at_boundary;
    wire [7:0]  k_use;
    wire        last_use;
    wire [4:0]  candidate_link;
    wire        member_active;
    wire        member_avail;
    wire        member_room;
    wire        full;
    wire        restricted;
    wire        move_valid;
    wire [3:0]  move_pair;
    wire        blocked;
    wire        starved_other;
    wire        boundary_step;
    wire        skip_step;
    wire        wait_step;
    wire        hold_step;
    wire        lead_issue;
    wire        same_group;
    wire [3:0]  step_group;
    wire        standby_at_boundary;
    wire [7:0]  standby_k_use;
    wire        standby_last_use;
    wire [4:0]  standby_link;
    wire        standby_active;
    wire        standby_avail;
    wire        standby_room;
    wire        standby_blocked;
    wire        standby_issue;
    wire        standby_spare;
    wire        standby_done;
    wire        standby_keep;
    wire        standby_same;
    wire [3:0]  standby_step_group;

    assign go             = odd & candidate_valid & candidate_any & enable;
    assign at_boundary    = candidate_wrap & candidate_last;
    assign k_use          = candidate_wrap ? candidate_k_next : candidate_k;
    assign last_use       = candidate_wrap ? candidate_last_next : candidate_last;
    assign candidate_link = encode32(candidate_onehot);
    assign member_active  = |(candidate_onehot & link_active);
    assign member_avail   = |(candidate_onehot & avail);
    assign member_room    = |(candidate_onehot & room);
    assign full           = (reserved >= OUTSTANDING_LIMIT);
    assign starved_other  = |(candidate_members & big & ~candidate_onehot);

    // Issue cycles 1, 5, 9 and 13 keep away from the bank of the data reads
    assign restricted = (window == 4'd11) | (window == 4'd1) | (window == 4'd5) | (window == 4'd9);
    assign move_valid = (window == 4'd11) ? next_move_valid : current_move_valid;
    assign move_pair  = (window == 4'd11) ? next_move_link[4:1] : current_move_link[4:1];
    assign blocked    = restricted & move_valid & (move_pair == candidate_link[4:1]);

    assign boundary_step = go & at_boundary;
    assign skip_step     = go & ~at_boundary & ~member_active;
    assign lead_issue    = go & ~at_boundary & member_active & member_avail & member_room & ~full & ~blocked;
    assign wait_step     = go & ~at_boundary & member_active & ~member_avail;
    assign hold_step     = go & ~at_boundary & member_active & member_avail & (~member_room | full | blocked);
    assign fail_starved  = wait_step & starved_other;
    assign fail_starved_link = candidate_link;

    // Standby candidate
    assign standby_at_boundary = standby_wrap & standby_last;
    assign standby_k_use       = standby_wrap ? standby_k_next : standby_k;
    assign standby_last_use    = standby_wrap ? standby_last_next : standby_last;
    assign standby_link        = encode32(standby_onehot);
    assign standby_active      = |(standby_onehot & link_active);
    assign standby_avail       = |(standby_onehot & avail);
    assign standby_room        = |(standby_onehot & room);
    assign standby_blocked     = restricted & move_valid & (move_pair == standby_link[4:1]);

    // A step that issues nothing for its own group, other than by the limit
    // of outstanding look-aheads and moves, issues the standby group's
    // candidate in the same cycle. The standby is another group, so another
    // link, and it is checked against its own link's limit. That uses
    // the standby group's turn, so neither the step nor the standby goes back
    // onto that group, whose loaded position would be stale. A STARVED failure
    // is left to act alone.
    assign standby_spare = hold_step | boundary_step | skip_step | (wait_step & ~starved_other);
    assign standby_issue = standby_spare & ~full & standby_ready & ~standby_at_boundary & standby_active
                         & standby_avail & standby_room & ~standby_blocked & (second_group != standby_group);
    assign issue         = lead_issue | standby_issue;
    assign issue_onehot  = standby_issue ? standby_onehot : candidate_onehot;

    // A step held by a limit keeps its group for the next step, which would
    // otherwise come back at the same window cycle and be held every time.
    // After a finished step whose standby has issued, the next step goes to
    // the group after the standby, and the standby is left empty for one
    // step, with the round robin starting after that group.
    assign standby_done       = standby_issue & ~hold_step;
    assign step_group         = hold_step ? candidate_group : standby_done ? second_group : next_group;
    assign same_group         = (step_group == candidate_group);
    assign standby_keep       = hold_step & ~standby_issue;
    assign standby_step_group = standby_keep ? standby_group : standby_done ? second_group + 4'd1 : second_group;
    assign standby_same       = ~standby_keep & ~standby_done & (second_group == candidate_group)
                              & (lead_issue | skip_step);

    // Group positions
    integer index;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (index = 0; index < 16; index = index + 1) begin
                position_fsn[index]    <= 8'd0;
                position_k[index]      <= 8'd0;
                position_cursor[index] <= 6'd0;
            end
            pending <= 16'd0;
            waiting <= 16'd0;
            passed  <= 16'd0;
        end else begin
            // Passed: the last member of position k has been looked at
            if (boundary_step) begin
                position_fsn[candidate_group]    <= candidate_fsn + 8'd1;
                position_k[candidate_group]      <= 8'd0;
                position_cursor[candidate_group] <= 6'd0;
                pending[candidate_group]         <= 1'b1;
                passed[candidate_group]          <= 1'b0;
            end else if (lead_issue | skip_step) begin
                position_k[candidate_group]      <= k_use;
                position_cursor[candidate_group] <= {1'b0, candidate_link} + 6'd1;
                passed[candidate_group]          <= ~(|(candidate_members & candidate_above));
            end

            // The standby group is never the step's own group
            if (standby_issue) begin
                position_k[standby_group]        <= standby_k_use;
                position_cursor[standby_group]   <= {1'b0, standby_link} + 6'd1;
                passed[standby_group]            <= ~(|(standby_members & standby_above));
            end
            waiting <= (waiting | ((wait_step & ~starved_other) ? (16'd1 << candidate_group) : 16'd0))
                     & ~wake & ~wake_delayed & {16{~member_left}};
            if (group_start) begin
                position_fsn[group_start_index]    <= group_start_fsn;
                position_k[group_start_index]      <= 8'd0;
                position_cursor[group_start_index] <= 6'd0;
                pending[group_start_index]         <= 1'b0;
                waiting[group_start_index]         <= 1'b0;
                passed[group_start_index]          <= 1'b0;
            end
            if (boundary_done) begin
                pending[boundary_done_group] <= 1'b0;
                waiting[boundary_done_group] <= 1'b0;
            end
        end
    end

    // Next step's groups, with this step's result when it is the same group
    wire [31:0] next_members;
    wire [31:0] standby_next_members;
    wire [31:0] next_from;
    wire [31:0] standby_next_from;

    assign next_from         = from_cursor(position_cursor[step_group]);
    assign standby_next_from = from_cursor(position_cursor[standby_step_group]);

    generate
        for (link = 0; link < 32; link = link + 1) begin : g_member
            assign next_members[link]         = link_active[link] & (link_group[4*link +: 4] == step_group);
            assign standby_next_members[link] = link_active[link] & (link_group[4*link +: 4] == standby_step_group);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
        end else if (odd) begin
            current_valid <= hold_step | (next_valid & ~(boundary_step & same_group));
        end
    end

    always @(posedge clk) begin
        if (odd) begin
            current_group   <= step_group;
            current_members <= next_members;
            current_m       <= group_m[2*step_group +: 2];
            if (same_group & (lead_issue | skip_step)) begin
                current_fsn  <= candidate_fsn;
                current_k    <= k_use;
                current_from <= candidate_above;
            end else begin
                current_fsn  <= position_fsn[step_group];
                current_k    <= position_k[step_group];
                current_from <= next_from;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            standby_valid <= 1'b0;
            standby_group <= 4'd0;
        end else if (odd) begin
            standby_valid <= standby_keep ? standby_ready : next_valid & ~standby_done;
            standby_group <= standby_step_group;
        end
    end

    always @(posedge clk) begin
        if (odd) begin
            standby_members <= standby_next_members;
            standby_m       <= group_m[2*standby_step_group +: 2];
            if (standby_same) begin
                standby_fsn  <= candidate_fsn;
                standby_k    <= k_use;
                standby_from <= candidate_above;
            end else begin
                standby_fsn  <= position_fsn[standby_step_group];
                standby_k    <= position_k[standby_step_group];
                standby_from <= standby_next_from;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Look-ahead: context table read, row, issue
    // ------------------------------------------------------------------------

    reg         select_valid [1:3];
    reg  [3:0]  select_group [1:3];
    reg  [4:0]  select_link [1:3];
    reg  [7:0]  select_fsn [1:3];
    reg  [7:0]  select_k [1:3];
    reg         select_last [1:3];

    always @(posedge clk) begin
        if (!rst_n) begin
            select_valid[1] <= 1'b0;
            select_valid[2] <= 1'b0;
            select_valid[3] <= 1'b0;
        end else begin
            select_valid[1] <= issue;
            select_valid[2] <= select_valid[1];
            select_valid[3] <= select_valid[2];
        end
    end

    always @(posedge clk) begin
        select_group[1] <= standby_issue ? standby_group : candidate_group;
        select_link[1]  <= standby_issue ? standby_link : candidate_link;
        select_fsn[1]   <= standby_issue ? standby_fsn : candidate_fsn;
        select_k[1]     <= standby_issue ? standby_k_use : k_use;
        select_last[1]  <= standby_issue ? standby_last_use : last_use;
        select_group[2] <= select_group[1];
        select_link[2]  <= select_link[1];
        select_fsn[2]   <= select_fsn[1];
        select_k[2]     <= select_k[1];
        select_last[2]  <= select_last[1];
        select_group[3] <= select_group[2];
        select_link[3]  <= select_link[2];
        select_fsn[3]   <= select_fsn[2];
        select_k[3]     <= select_k[2];
        select_last[3]  <= select_last[2];
    end

    assign table_read         = select_valid[1];
    assign table_read_address = {1'b0, select_link[1]};

    wire [7:0]  read_slot;
    wire [7:0]  next_slot;
    wire [10:0] look_row;

    assign read_slot = table_read_slot;
    assign next_slot = (read_slot == LAST_SLOT) ? 8'd0 : read_slot + 8'd1;
    assign look_row  = slot_row(select_link[3][0], read_slot);

    // Read position written back while the next look-ahead reads
    always @(posedge clk) begin
        if (!rst_n) begin
            table_write <= 1'b0;
        end else begin
            table_write <= select_valid[3];
        end
        table_write_address <= {1'b0, select_link[3]};
        table_write_data    <= {next_slot,
                                select_last[3] ? select_fsn[3] + 8'd1 : select_fsn[3],
                                select_last[3] ? 8'd0 : select_k[3] + 8'd1};
    end

    // ------------------------------------------------------------------------
    // Cell moves
    // ------------------------------------------------------------------------

    reg  [4:0]  queue_link [0:11];
    reg  [7:0]  queue_slot [0:11];
    reg  [3:0]  queue_group [0:11];
    reg  [3:0]  queue_id [0:11];
    reg  [3:0]  move_next_id;
    reg  [3:0]  queue_head;
    reg  [3:0]  queue_tail;
    reg  [3:0]  queue_count;
    wire        queue_push;
    wire        pop;
    wire        deliver;
    wire [4:0]  head_link;

    reg  [3:0]  next_move_group;
    reg  [7:0]  next_move_slot;
    reg  [10:0] next_move_row;
    reg  [3:0]  current_move_group;
    reg  [10:0] current_move_row;
    reg  [3:0]  next_move_id;
    reg  [3:0]  current_move_id;

    // One move a window, chosen in cycle 10 for the next window
    assign head_link      = queue_link[queue_head];
    assign pop            = (window == 4'd10) & (queue_count != 4'd0) & buffer_room;
    assign deliver        = pop & intact[head_link];
    assign buffer_reserve = deliver;

    always @(posedge clk) begin
        if (!rst_n) begin
            next_move_valid    <= 1'b0;
            current_move_valid <= 1'b0;
        end else begin
            if (window == 4'd10) begin
                next_move_valid <= deliver;
            end
            if (window == 4'd13) begin
                current_move_valid <= next_move_valid;
                next_move_valid    <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (window == 4'd10) begin
            next_move_link  <= head_link;
            next_move_group <= queue_group[queue_head];
            next_move_slot  <= queue_slot[queue_head];
            next_move_id    <= queue_id[queue_head];
        end
        if (window == 4'd11) begin
            next_move_row <= slot_row(next_move_link[0], next_move_slot);
        end
        if (window == 4'd13) begin
            current_move_link  <= next_move_link;
            current_move_group <= next_move_group;
            current_move_row   <= next_move_row;
            current_move_id    <= next_move_id;
        end
    end

    // ------------------------------------------------------------------------
    // Issue register (edge 0)
    // ------------------------------------------------------------------------

    reg         pipe_valid [0:5];
    reg         pipe_look [0:5];
    reg  [4:0]  pipe_link [0:5];
    reg  [3:0]  pipe_group [0:5];
    reg  [7:0]  pipe_fsn [0:5];
    reg  [7:0]  pipe_k [0:5];
    reg  [7:0]  pipe_slot [0:5];
    reg  [2:0]  pipe_word [0:5];

    wire        data_valid;
    wire [4:0]  data_link;
    wire [3:0]  data_group;
    wire [2:0]  data_word;
    wire [10:0] data_row;
    wire        look_valid;

    // Odd cycles prepare the data read of word (window + 1) / 2, cycle 13 word 0
    assign data_valid = odd & ((window == 4'd13) ? next_move_valid : current_move_valid);
    assign data_link  = (window == 4'd13) ? next_move_link : current_move_link;
    assign data_group = (window == 4'd13) ? next_move_group : current_move_group;
    assign data_word  = (window == 4'd13) ? 3'd0 : window[3:1] + 3'd1;
    assign data_row   = ((window == 4'd13) ? next_move_row : current_move_row) + {8'd0, data_word};
    assign look_valid = ~odd & select_valid[3];

    always @(posedge clk) begin
        if (!rst_n) begin
            rd_valid      <= 4'd0;
            pipe_valid[0] <= 1'b0;
        end else begin
            rd_valid      <= data_valid ? (4'd1 << data_link[4:3])
                           : look_valid ? (4'd1 << select_link[3][4:3])
                           : 4'd0;
            pipe_valid[0] <= data_valid | look_valid;
        end
    end

    always @(posedge clk) begin
        rd_addr      <= odd ? {data_link[2:1], data_row} : {select_link[3][2:1], look_row};
        pipe_look[0] <= ~odd;
        pipe_link[0] <= odd ? data_link : select_link[3];
        pipe_group[0] <= odd ? data_group : select_group[3];
        pipe_fsn[0]  <= select_fsn[3];
        pipe_k[0]    <= select_k[3];
        pipe_slot[0] <= read_slot;
        pipe_word[0] <= data_word;
    end

    // Edges 1 to 5 follow the partition's read path
    integer stage;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (stage = 1; stage < 6; stage = stage + 1) begin
                pipe_valid[stage] <= 1'b0;
            end
        end else begin
            for (stage = 1; stage < 6; stage = stage + 1) begin
                pipe_valid[stage] <= pipe_valid[stage - 1];
            end
        end
    end

    always @(posedge clk) begin
        for (stage = 1; stage < 6; stage = stage + 1) begin
            pipe_look[stage]  <= pipe_look[stage - 1];
            pipe_link[stage]  <= pipe_link[stage - 1];
            pipe_group[stage] <= pipe_group[stage - 1];
            pipe_fsn[stage]   <= pipe_fsn[stage - 1];
            pipe_k[stage]     <= pipe_k[stage - 1];
            pipe_slot[stage]  <= pipe_slot[stage - 1];
            pipe_word[stage]  <= pipe_word[stage - 1];
        end
    end

    // ------------------------------------------------------------------------
    // Capture (edge 5), buffer write and tag check
    // ------------------------------------------------------------------------

    reg  [63:0] capture;

    always @(posedge clk) begin
        capture <= rd_data[64*pipe_link[4][4:3] +: 64];
    end

    assign buffer_write      = pipe_valid[5] & ~pipe_look[5];
    assign buffer_write_data = (pipe_word[5] == 3'd0)
                             ? {capture[63:32], pipe_group[5], pipe_link[5], 6'd0, capture[27], capture[15:0]}
                             : capture;

    reg         result_valid;
    reg  [4:0]  result_link;
    reg  [3:0]  result_group;
    reg  [7:0]  result_slot;
    reg         result_match;
    reg         result_user;
    reg         result_active;
    reg         result_keep;
    wire        result_drop;

    always @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= pipe_valid[5] & pipe_look[5];
        end
        result_link   <= pipe_link[5];
        result_group  <= pipe_group[5];
        result_slot   <= pipe_slot[5];
        result_match  <= (capture[15:8] == pipe_fsn[5]) & (capture[7:0] == pipe_k[5]);
        result_user   <= (capture[31:30] == 2'd0) & ~capture[29];
        result_active <= link_active[pipe_link[5]];
        result_keep   <= link_active[pipe_link[5]] | link_starved[pipe_link[5]];
    end

    // A slot of a link that failed after its look-ahead is dropped, except
    // after STARVED, which only ever fails a link with nothing left to read.
    assign fail_tag      = result_valid & result_active & ~result_match;
    assign fail_tag_link = result_link;
    assign queue_push    = result_valid & result_keep & result_match & result_user;
    assign result_drop   = result_valid & ~queue_push;

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_head  <= 4'd0;
            queue_tail  <= 4'd0;
            queue_count <= 4'd0;
            reserved    <= 4'd0;
        end else begin
            if (queue_push) begin
                queue_tail <= queue_after(queue_tail);
            end
            if (pop) begin
                queue_head <= queue_after(queue_head);
            end
            queue_count <= queue_count + {3'd0, queue_push} - {3'd0, pop};
            reserved    <= reserved + {3'd0, issue} - {3'd0, result_drop} - {3'd0, pop};
        end
    end

    always @(posedge clk) begin
        if (queue_push) begin
            queue_link[queue_tail]  <= result_link;
            queue_slot[queue_tail]  <= result_slot;
            queue_group[queue_tail] <= result_group;
            queue_id[queue_tail]    <= move_next_id;
        end
    end

    // ------------------------------------------------------------------------
    // In-order finish
    // ------------------------------------------------------------------------

    // A slot stays unread until every older slot of its link has finished. A
    // dropped slot behind a live move of its link is counted in the youngest
    // such move and finishes with it, because the writer must not reuse it
    // before then. Ids run modulo 16 and at most 14 moves are live (12 queued,
    // next, current), so an id is never reused while live.
    reg  [7:0]  move_slots [0:15];
    reg  [11:0] queue_match;
    reg  [11:0] queue_younger;
    reg  [11:0] queue_youngest;
    reg  [3:0]  youngest_id;
    reg         result_held;
    reg  [3:0]  result_held_id;
    integer     position;
    integer     other;

    wire        head_leaving;
    wire        next_match;
    wire        current_match;
    wire        drop_held;
    wire        drop_now;
    wire        move_finish;
    wire [3:0]  move_finish_id;
    wire [3:0]  drop_id;

    // The search runs in the capture cycle (even), one cycle ahead of the
    // result. A head dropped at its pop and the current move (finished in
    // cycle 12) are not live in the result cycle, so they are left out.
    assign head_leaving = (window == 4'd10) & pop & ~deliver;

    always @(*) begin
        for (position = 0; position < 12; position = position + 1) begin
            queue_match[position] = (queue_before(position[3:0], queue_head) < queue_count)
                                  & ~(head_leaving & (position[3:0] == queue_head))
                                  & (queue_link[position] == pipe_link[5]);
        end

        // Youngest match: no match between it and the tail. The tail at the
        // entry itself means a full queue, in which every other entry is younger.
        youngest_id = 4'd0;
        for (position = 0; position < 12; position = position + 1) begin
            for (other = 0; other < 12; other = other + 1) begin
                queue_younger[other] = (other != position)
                                     & ((queue_tail == position[3:0])
                                        | (queue_before(other[3:0], position[3:0])
                                           < queue_before(queue_tail, position[3:0])));
            end
            queue_youngest[position] = queue_match[position] & ~(|(queue_match & queue_younger));
            youngest_id = youngest_id | ({4{queue_youngest[position]}} & queue_id[position]);
        end
    end

    assign next_match    = next_move_valid & (next_move_link == pipe_link[5]);
    assign current_match = current_move_valid & (window != 4'd12) & (current_move_link == pipe_link[5]);

    always @(posedge clk) begin
        result_held    <= (|queue_match) | next_match | current_match;
        result_held_id <= (|queue_match) ? youngest_id
                        : next_match     ? next_move_id
                        : current_move_id;
    end

    assign drop_held      = result_drop & result_held;
    assign drop_now       = result_drop & ~result_held;
    assign drop_id        = result_held_id;
    assign move_finish    = ~odd & (((window == 4'd10) & pop & ~deliver) | ((window == 4'd12) & current_move_valid));
    assign move_finish_id = (window == 4'd10) ? queue_id[queue_head] : current_move_id;

    always @(posedge clk) begin
        if (!rst_n) begin
            move_next_id <= 4'd0;
        end else if (queue_push) begin
            move_next_id <= move_next_id + 4'd1;
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_move
            localparam integer NUMBER = entry;
            localparam [3:0]   ID     = NUMBER[3:0];

            always @(posedge clk) begin
                if (queue_push & (move_next_id == ID)) begin
                    move_slots[entry] <= 8'd1;
                end else if (drop_held & (drop_id == ID)) begin
                    move_slots[entry] <= move_slots[entry] + 8'd1;
                end
            end
        end
    endgenerate

    // Finished slots: unheld drops in odd cycles, moves with their drops in even ones
    assign finish        = odd ? drop_now : move_finish;
    assign finish_link   = odd ? result_link : ((window == 4'd10) ? head_link : current_move_link);
    assign finish_amount = odd ? 8'd1 : move_slots[move_finish_id];

    // ------------------------------------------------------------------------
    // Frame boundaries wait for the group's look-aheads in flight
    // ------------------------------------------------------------------------

    reg [15:0] in_flight;

    always @(*) begin
        in_flight = 16'd0;
        if (candidate_valid) begin
            in_flight[candidate_group] = 1'b1;
        end
        for (stage = 1; stage < 4; stage = stage + 1) begin
            if (select_valid[stage]) begin
                in_flight[select_group[stage]] = 1'b1;
            end
        end
        for (stage = 0; stage < 6; stage = stage + 1) begin
            if (pipe_valid[stage] & pipe_look[stage]) begin
                in_flight[pipe_group[stage]] = 1'b1;
            end
        end
        if (result_valid) begin
            in_flight[result_group] = 1'b1;
        end
    end

    assign boundary_ready = pending & ~in_flight;

    // ------------------------------------------------------------------------
    // Register read-back
    // ------------------------------------------------------------------------

    wire [9:0] unread_selected;

    assign unread_selected = unread_flat[10*register_link +: 10];
    assign register_unread = unread_selected[9] ? 8'd0
                           : unread_selected[8] ? 8'hFF
                           : unread_selected[7:0];

endmodule
