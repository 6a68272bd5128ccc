// ============================================================================
// imarx_group_fsm.v
// Link membership, group state and core registers
// ============================================================================

module imarx_group_fsm (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         init_done,

    // Core registers 0x100 to 0x1FF
    input  wire         register_request,
    input  wire         register_write,
    input  wire [5:0]   register_word,
    input  wire [31:0]  register_wdata,
    output reg          register_response,
    output reg  [31:0]  register_rdata,
    input  wire         cells_delivered,
    output wire         reader_enable,
    output reg          irq,

    // Link and group state
    output wire [31:0]  link_active,
    output wire [127:0] link_group,
    output wire [31:0]  link_starved,
    output reg  [15:0]  group_active,
    output wire [31:0]  group_m,

    // Failures
    input  wire [31:0]  fail_delineation,
    input  wire [31:0]  fail_frame,
    input  wire [31:0]  fail_overflow,
    input  wire         fail_tag,
    input  wire [4:0]   fail_tag_link,
    input  wire         fail_starved,
    input  wire [4:0]   fail_starved_link,

    // Joining
    input  wire [31:0]  link_fresh,
    input  wire [31:0]  link_sync,
    input  wire [31:0]  link_busy,
    input  wire [31:0]  link_stopped,
    output wire         snapshot,
    output wire [4:0]   snapshot_link,
    input  wire [8:0]   snapshot_since,
    input  wire [7:0]   snapshot_fsn,
    input  wire [7:0]   snapshot_slot,
    input  wire [7:0]   snapshot_run,
    input  wire         snapshot_sync,
    input  wire         snapshot_touched,
    input  wire         snapshot_open,
    output wire         link_join,
    output wire [4:0]   join_link,
    output wire [9:0]   join_unread,

    // Group commands
    output wire         group_start,
    output wire [3:0]   group_start_index,
    output wire [7:0]   group_start_fsn,
    output wire         boundary_done,
    output wire [3:0]   boundary_done_group,
    input  wire [15:0]  boundary_ready,
    input  wire [127:0] group_fsn,
    input  wire [127:0] group_position,
    input  wire [15:0]  group_passed,

    // Register read-back
    output wire [4:0]   register_link,
    input  wire [7:0]   register_unread,

    // Context table
    output wire         table_request,
    output wire         table_write,
    output wire [5:0]   table_address,
    output wire [23:0]  table_write_data,
    input  wire         table_grant,
    input  wire [15:0]  table_read_record
);

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] ADDING  = 2'd1;
    localparam [1:0] ACTIVE  = 2'd2;
    localparam [1:0] FAILED  = 2'd3;

    // Four slots below the STARVED threshold of 136, for the slots that a
    // member's count holds in the move queue and the move stages
    localparam [10:0] JOIN_LIMIT = 11'd132;

    localparam [2:0] REASON_DELINEATION = 3'd1;
    localparam [2:0] REASON_FRAME       = 3'd2;
    localparam [2:0] REASON_OVERFLOW    = 3'd3;
    localparam [2:0] REASON_TAG         = 3'd4;
    localparam [2:0] REASON_STARVED     = 3'd5;

    localparam [3:0] TASK_IDLE         = 4'd0;
    localparam [3:0] TASK_REMOVE       = 4'd1;
    localparam [3:0] TASK_AFTER        = 4'd2;
    localparam [3:0] TASK_PICK         = 4'd3;
    localparam [3:0] TASK_SNAPSHOT     = 4'd4;
    localparam [3:0] TASK_EVALUATE     = 4'd5;
    localparam [3:0] TASK_SLOT         = 4'd6;
    localparam [3:0] TASK_WRITE        = 4'd7;
    localparam [3:0] TASK_APPLY        = 4'd8;
    localparam [3:0] TASK_REGISTER     = 4'd9;
    localparam [3:0] TASK_LINK_WAIT    = 4'd10;
    localparam [3:0] TASK_LINK_READ    = 4'd11;
    localparam [3:0] TASK_LINK_DATA    = 4'd12;
    localparam [3:0] TASK_LINK_RESPOND = 4'd13;

    localparam [5:0] WORD_CONTROL    = 6'd0;
    localparam [5:0] WORD_STATUS     = 6'd1;
    localparam [5:0] WORD_IRQ_STATUS = 6'd2;
    localparam [5:0] WORD_IRQ_ENABLE = 6'd3;
    localparam [5:0] WORD_CELLS      = 6'd4;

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

    function [31:0] first32;
        input [31:0] value;
        reg   [31:0] seen;
        begin
            seen    = prefix_or(value);
            first32 = seen & ~{seen[30:0], 1'b0};
        end
    endfunction

    function [15:0] first16;
        input [15:0] value;
        reg   [15:0] seen;
        begin
            seen    = value;
            seen    = seen | {seen[14:0], 1'b0};
            seen    = seen | {seen[13:0], 2'b0};
            seen    = seen | {seen[11:0], 4'b0};
            seen    = seen | {seen[7:0], 8'b0};
            first16 = seen & ~{seen[14:0], 1'b0};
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

    // Slot of a signed offset back from the write position, modulo 146
    function [7:0] ring_slot;
        input [10:0] value;
        begin
            if (value[10]) begin
                ring_slot = value[7:0] + 8'd146;
            end else if (value >= 11'd292) begin
                ring_slot = value[7:0] - 8'd36;
            end else if (value >= 11'd146) begin
                ring_slot = value[7:0] - 8'd146;
            end else begin
                ring_slot = value[7:0];
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    reg         enable;
    reg  [31:0] irq_status;
    reg  [31:0] irq_enable;
    reg  [31:0] cells;
    reg  [1:0]  m_code [0:15];

    reg  [3:0]  task_state;
    reg  [3:0]  task_group;
    reg  [4:0]  task_link;
    reg         task_start;
    reg         task_boundary;
    reg  [31:0] candidates;

    reg         request_pending;
    reg         request_write;
    reg  [5:0]  request_word;
    reg  [31:0] request_wdata;

    assign reader_enable = enable & init_done;

    // Request held until the task machine takes it
    always @(posedge clk) begin
        if (!rst_n) begin
            request_pending <= 1'b0;
        end else if (register_request) begin
            request_pending <= 1'b1;
        end else if (register_response) begin
            request_pending <= 1'b0;
        end
        if (register_request) begin
            request_write <= register_write;
            request_word  <= register_word;
            request_wdata <= register_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Link records
    // ------------------------------------------------------------------------

    wire [31:0] in_task;
    wire [31:0] adding;
    wire [31:0] removal_irq;
    wire [31:0] record_changed;
    wire [63:0] state_flat;
    wire [95:0] reason_flat;
    wire [31:0] member_flat;
    wire        remove_now;
    wire        join_now;
    wire        link_write;

    assign remove_now = (task_state == TASK_REMOVE);
    assign join_now   = (task_state == TASK_APPLY) & ~snapshot_touched;
    assign link_write = (task_state == TASK_REGISTER) & request_write & request_word[5];

    genvar link;
    generate
        for (link = 0; link < 32; link = link + 1) begin : g_link

            localparam [4:0] INDEX = link;

            reg  [1:0] state;
            reg  [3:0] group;
            reg        member;
            reg  [2:0] reason;
            reg        leaving;

            reg  [2:0] fail_code;
            reg  [1:0] state_next;
            reg  [3:0] group_next;
            reg        member_next;
            reg  [2:0] reason_next;
            reg        leaving_next;
            reg        irq_next;
            reg  [1:0] state_failed;
            reg  [2:0] reason_failed;

            always @(*) begin
                if (fail_delineation[link]) begin
                    fail_code = REASON_DELINEATION;
                end else if (fail_frame[link]) begin
                    fail_code = REASON_FRAME;
                end else if (fail_overflow[link]) begin
                    fail_code = REASON_OVERFLOW;
                end else if (fail_tag & (fail_tag_link == INDEX)) begin
                    fail_code = REASON_TAG;
                end else if (fail_starved & (fail_starved_link == INDEX)) begin
                    fail_code = REASON_STARVED;
                end else begin
                    fail_code = 3'd0;
                end
            end

            // Failure first, then the task or the register write
            always @(*) begin
                state_failed  = state;
                reason_failed = reason;
                if ((state == ACTIVE) && (fail_code != 3'd0)) begin
                    state_failed  = FAILED;
                    reason_failed = fail_code;
                end

                state_next   = state_failed;
                reason_next  = reason_failed;
                group_next   = group;
                member_next  = member;
                leaving_next = leaving;
                irq_next     = 1'b0;

                // A leaving member that has stopped writing leaves at once,
                // since its group may never reach the boundary
                if ((remove_now & in_task[link]
                     & ((state_failed == FAILED) | ((state_failed == ACTIVE) & leaving)))
                    | ((state_failed == ACTIVE) & leaving & link_stopped[link])) begin
                    state_next   = IDLE;
                    member_next  = 1'b0;
                    leaving_next = 1'b0;
                    irq_next     = (state_failed == FAILED);
                end else if (join_now & (task_link == INDEX)) begin
                    state_next = ACTIVE;
                end else if (link_write & (request_word[4:0] == INDEX)) begin
                    member_next = request_wdata[4];
                    case (state_failed)
                        IDLE: begin
                            group_next = request_wdata[3:0];
                            if (request_wdata[4]) begin
                                state_next  = ADDING;
                                reason_next = 3'd0;
                            end
                        end
                        ADDING: begin
                            if (!request_wdata[4]) begin
                                state_next = IDLE;
                            end
                        end
                        default: begin
                            if (!request_wdata[4]) begin
                                leaving_next = 1'b1;
                            end
                        end
                    endcase
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    state   <= IDLE;
                    group   <= 4'd0;
                    member  <= 1'b0;
                    reason  <= 3'd0;
                    leaving <= 1'b0;
                end else begin
                    state   <= state_next;
                    group   <= group_next;
                    member  <= member_next;
                    reason  <= reason_next;
                    leaving <= leaving_next;
                end
            end

            assign in_task[link]            = (group == task_group);
            assign adding[link]             = (state == ADDING);
            assign link_active[link]        = (state == ACTIVE);
            assign link_starved[link]       = (reason == REASON_STARVED);
            assign link_group[4*link +: 4]  = group;
            assign state_flat[2*link +: 2]  = state;
            assign reason_flat[3*link +: 3] = reason;
            assign member_flat[link]        = member;
            assign removal_irq[link]        = irq_next;
            assign record_changed[link]     = (state_next != state) | (group_next != group)
                                            | (member_next != member) | (reason_next != reason);

        end
    endgenerate

    // ------------------------------------------------------------------------
    // Membership records in the context table
    // ------------------------------------------------------------------------

    reg  [31:0] dirty;
    reg         background_valid;
    reg  [4:0]  background_link;
    reg  [15:0] background_record;
    wire [31:0] dirty_first;
    wire        background_load;
    wire        task_table;
    wire [4:0]  dirty_link;

    // A record that changes is queued for writing; one is loaded at a time
    assign dirty_first     = first32(dirty);
    assign dirty_link      = encode32(dirty_first);
    assign background_load = ~background_valid & (|dirty);

    always @(posedge clk) begin
        if (!rst_n) begin
            dirty            <= 32'd0;
            background_valid <= 1'b0;
        end else begin
            dirty <= (dirty & ~(background_load ? dirty_first : 32'd0)) | record_changed;
            if (background_load) begin
                background_valid <= 1'b1;
            end else if (table_grant & ~task_table) begin
                background_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (background_load) begin
            background_link   <= dirty_link;
            background_record <= {1'b0, reason_flat[3*dirty_link +: 3],
                                  2'b00, state_flat[2*dirty_link +: 2],
                                  3'b000, member_flat[dirty_link],
                                  link_group[4*dirty_link +: 4]};
        end
    end

    // ------------------------------------------------------------------------
    // Scans for empty groups and group starts
    // ------------------------------------------------------------------------

    reg  [3:0]  scan_group;
    reg  [4:0]  scan_link;
    reg         empty_found;
    reg  [3:0]  empty_group;
    reg  [31:0] start_request;
    wire [31:0] start_first;
    wire        start_pick;
    wire [31:0] in_scan;
    wire        scan_start;

    generate
        for (link = 0; link < 32; link = link + 1) begin : g_scan
            assign in_scan[link] = (link_group[4*link +: 4] == scan_group);
        end
    endgenerate

    assign scan_start = adding[scan_link] & link_fresh[scan_link] & link_sync[scan_link]
                      & ~group_active[link_group[4*scan_link +: 4]] & enable;

    always @(posedge clk) begin
        if (!rst_n) begin
            scan_group    <= 4'd0;
            scan_link     <= 5'd0;
            empty_found   <= 1'b0;
            start_request <= 32'd0;
        end else begin
            scan_group    <= scan_group + 4'd1;
            scan_link     <= scan_link + 5'd1;
            empty_found   <= (task_state == TASK_IDLE) & group_active[scan_group] & ~(|(link_active & in_scan));
            start_request <= (start_request & adding & ~(((task_state == TASK_IDLE) & start_pick) ? start_first : 32'd0))
                           | (scan_start ? (32'd1 << scan_link) : 32'd0);
        end
    end

    always @(posedge clk) begin
        empty_group <= scan_group;
    end

    // ------------------------------------------------------------------------
    // Task machine
    // ------------------------------------------------------------------------

    wire [15:0] boundary_first;
    wire        empty_pick;
    wire        boundary_pick;
    wire        task_any_active;
    wire [31:0] candidate_first;
    wire [3:0]  boundary_group;
    wire [4:0]  start_link;

    assign boundary_first  = first16(boundary_ready);
    assign boundary_group  = encode16(boundary_first);
    assign start_first     = first32(start_request);
    assign start_link      = encode32(start_first);
    assign candidate_first = first32(candidates);
    assign empty_pick      = init_done & empty_found & group_active[empty_group];
    assign boundary_pick   = init_done & ~empty_pick & (|boundary_ready);
    assign start_pick      = init_done & ~empty_pick & ~boundary_pick & (|start_request) & enable;
    assign task_any_active = |(link_active & in_task);

    // Join arithmetic
    reg  [7:0]  target_fsn;
    reg  [7:0]  join_fsn;
    reg         join_ok;
    reg  [9:0]  join_count;
    reg  [7:0]  join_slot;
    wire [7:0]  distance;
    wire [9:0]  frame_length;
    wire [10:0] ahead_count;
    wire        behind;
    wire        ahead;
    wire [10:0] slot_base;
    wire [1:0]  task_m;

    assign task_m       = m_code[task_group];
    assign distance     = task_start ? 8'd0 : snapshot_fsn - target_fsn;
    assign frame_length = 10'd32 << task_m;
    assign behind       = (distance == 8'hFF);
    assign ahead        = (distance[7:3] == 5'd0) & (distance[2:0] <= 3'd4);
    assign ahead_count  = {2'b00, snapshot_since} + ({1'b0, frame_length} * {8'd0, distance[2:0]});
    assign slot_base    = {3'b000, snapshot_slot} + 11'd1 - {join_count[9], join_count};

    // Snapshot repeats
    // A snapshot taken between a link's FRAME and WRITTEN events pairs the new
    // frame's F with the old frame's since, so no decision is made on it. A
    // refusal after which an event of the link arrived is made again too, as
    // a join is at its apply cycle. The event port sends the WRITTEN within a
    // few cycles of its FRAME; the repeat count only keeps a link whose
    // WRITTEN never comes from holding the state machine, and such a link is
    // refused at this boundary.
    localparam [4:0] REPEAT_LIMIT = 5'd31;

    reg  [4:0]  snapshot_repeats;
    wire        snapshot_repeat;

    assign snapshot_repeat = (snapshot_open | (~join_ok & snapshot_touched)) & (snapshot_repeats != REPEAT_LIMIT);

    always @(posedge clk) begin
        if (!rst_n) begin
            snapshot_repeats <= 5'd0;
        end else if ((task_state == TASK_PICK) | (task_state == TASK_IDLE)) begin
            snapshot_repeats <= 5'd0;
        end else if ((task_state == TASK_SLOT) & snapshot_repeat) begin
            snapshot_repeats <= snapshot_repeats + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            task_state    <= TASK_IDLE;
            task_group    <= 4'd0;
            task_link     <= 5'd0;
            task_start    <= 1'b0;
            task_boundary <= 1'b0;
            candidates    <= 32'd0;
        end else begin
            case (task_state)
                TASK_IDLE: begin
                    if (!init_done) begin
                        task_state <= TASK_IDLE;
                    end else if (empty_pick) begin
                        task_group    <= empty_group;
                        task_boundary <= 1'b0;
                        task_state    <= TASK_REMOVE;
                    end else if (boundary_pick) begin
                        task_group    <= boundary_group;
                        task_boundary <= 1'b1;
                        task_state    <= TASK_REMOVE;
                    end else if (start_pick) begin
                        task_link  <= start_link;
                        task_group <= link_group[4*start_link +: 4];
                        task_start <= 1'b1;
                        task_state <= TASK_SNAPSHOT;
                    end else if (request_pending & ~register_response) begin
                        task_state <= TASK_REGISTER;
                    end
                end
                TASK_REMOVE: begin
                    task_state <= TASK_AFTER;
                end
                TASK_AFTER: begin
                    candidates <= adding & in_task;
                    task_start <= 1'b0;
                    if (!task_any_active | !task_boundary) begin
                        task_state <= TASK_IDLE;
                    end else begin
                        task_state <= TASK_PICK;
                    end
                end
                TASK_PICK: begin
                    if (candidates == 32'd0) begin
                        task_state <= TASK_IDLE;
                    end else begin
                        task_link  <= encode32(candidate_first);
                        candidates <= candidates & ~candidate_first;
                        task_state <= TASK_SNAPSHOT;
                    end
                end
                TASK_SNAPSHOT: begin
                    task_state <= TASK_EVALUATE;
                end
                TASK_EVALUATE: begin
                    task_state <= TASK_SLOT;
                end
                TASK_SLOT: begin
                    if (snapshot_repeat) begin
                        task_state <= TASK_SNAPSHOT;
                    end else if (!join_ok) begin
                        task_state <= task_start ? TASK_IDLE : TASK_PICK;
                    end else begin
                        task_state <= TASK_WRITE;
                    end
                end
                TASK_WRITE: begin
                    if (table_grant) begin
                        task_state <= TASK_APPLY;
                    end
                end
                TASK_APPLY: begin
                    if (snapshot_touched) begin
                        task_state <= TASK_SNAPSHOT;
                    end else begin
                        task_state <= task_start ? TASK_IDLE : TASK_PICK;
                    end
                end
                TASK_REGISTER: begin
                    if (!request_write & request_word[5]) begin
                        task_state <= TASK_LINK_WAIT;
                    end else begin
                        task_state <= TASK_IDLE;
                    end
                end
                TASK_LINK_WAIT: begin
                    if (!dirty[request_word[4:0]] & ~(background_valid & (background_link == request_word[4:0]))) begin
                        task_state <= TASK_LINK_READ;
                    end
                end
                TASK_LINK_READ: begin
                    if (table_grant) begin
                        task_state <= TASK_LINK_DATA;
                    end
                end
                TASK_LINK_DATA: begin
                    task_state <= TASK_LINK_RESPOND;
                end
                default: begin
                    task_state <= TASK_IDLE;
                end
            endcase
        end
    end

    // Evaluation of a join at the group's frame; a start takes the link's own frame
    always @(posedge clk) begin
        if (task_state == TASK_SNAPSHOT) begin
            target_fsn <= group_fsn[8*task_group +: 8];
        end
        if (task_state == TASK_EVALUATE) begin
            join_fsn <= task_start ? snapshot_fsn : target_fsn;
            join_ok <= snapshot_sync & ~snapshot_open & (snapshot_since != 9'd0) & ~link_busy[task_link]
                     & (task_start ? ~group_active[task_group]
                                   : (behind | (ahead & (ahead_count <= JOIN_LIMIT)
                                                      & (ahead_count <= {3'b000, snapshot_run}))));
            join_count <= (task_start | ~behind) ? ahead_count[9:0] : {1'b0, snapshot_since} - frame_length;
        end
        if (task_state == TASK_SLOT) begin
            join_slot <= ring_slot(slot_base);
        end
    end

    assign snapshot            = (task_state == TASK_SNAPSHOT);
    assign snapshot_link       = task_link;
    assign link_join           = join_now;
    assign join_link           = task_link;
    assign join_unread         = join_count;
    assign group_start         = join_now & task_start;
    assign group_start_index   = task_group;
    assign group_start_fsn     = join_fsn;
    assign boundary_done       = ((task_state == TASK_AFTER) & ~task_any_active)
                               | ((task_state == TASK_PICK) & (candidates == 32'd0));
    assign boundary_done_group = task_group;

    // ------------------------------------------------------------------------
    // Context table port
    // ------------------------------------------------------------------------

    assign task_table       = (task_state == TASK_WRITE) | (task_state == TASK_LINK_READ);
    assign table_request    = task_table | background_valid;
    assign table_write      = (task_state != TASK_LINK_READ);
    assign table_address    = (task_state == TASK_WRITE) ? {1'b0, task_link}
                            : (task_state == TASK_LINK_READ) ? {1'b1, request_word[4:0]}
                            : {1'b1, background_link};
    assign table_write_data = (task_state == TASK_WRITE) ? {join_slot, join_fsn, 8'd0}
                            : {8'd0, background_record};

    // ------------------------------------------------------------------------
    // Group and core registers
    // ------------------------------------------------------------------------

    wire register_write_now;
    wire group_write;

    assign register_write_now = (task_state == TASK_REGISTER) & request_write;
    assign group_write        = register_write_now & (request_word[5:4] == 2'b01);
    assign register_link      = request_word[4:0];

    integer index;

    always @(posedge clk) begin
        if (!rst_n) begin
            enable       <= 1'b0;
            irq_status   <= 32'd0;
            irq_enable   <= 32'd0;
            cells        <= 32'd0;
            group_active <= 16'd0;
            irq          <= 1'b0;
            for (index = 0; index < 16; index = index + 1) begin
                m_code[index] <= 2'd0;
            end
        end else begin
            irq   <= |(irq_status & irq_enable);
            cells <= cells + {31'd0, cells_delivered};

            // A bit set by a removal in the cycle of its clearing write stays set
            irq_status <= (irq_status & ~((register_write_now & (request_word == WORD_IRQ_STATUS)) ? request_wdata : 32'd0))
                        | removal_irq;

            if (register_write_now & (request_word == WORD_CONTROL)) begin
                enable <= request_wdata[0];
            end
            if (register_write_now & (request_word == WORD_IRQ_ENABLE)) begin
                irq_enable <= request_wdata;
            end
            if (group_write) begin
                m_code[request_word[3:0]] <= request_wdata[1:0];
            end

            if ((task_state == TASK_AFTER) & ~task_any_active) begin
                group_active[task_group] <= 1'b0;
            end
            if (group_start) begin
                group_active[task_group] <= 1'b1;
            end
        end
    end

    genvar group;
    generate
        for (group = 0; group < 16; group = group + 1) begin : g_group
            assign group_m[2*group +: 2] = m_code[group];
        end
    endgenerate

    // Group position as read: once the last member of k has been looked at,
    // the slot read next is at k + 1, or at (F + 1, 0) after position M - 1
    wire [3:0] shown_group;
    wire [7:0] stored_fsn;
    wire [7:0] stored_k;
    wire [1:0] shown_m;
    wire       frame_end;
    wire [7:0] shown_fsn;
    wire [7:0] shown_k;

    assign shown_group = request_word[3:0];
    assign stored_fsn  = group_fsn[8*shown_group +: 8];
    assign stored_k    = group_position[8*shown_group +: 8];
    assign shown_m     = m_code[shown_group];
    assign frame_end   = (stored_k[4:0] == 5'd31)
                       & (stored_k[5] | (shown_m < 2'd1))
                       & (stored_k[6] | (shown_m < 2'd2))
                       & (stored_k[7] | (shown_m < 2'd3));
    assign shown_fsn   = (group_passed[shown_group] & frame_end) ? stored_fsn + 8'd1 : stored_fsn;
    assign shown_k     = ~group_passed[shown_group] ? stored_k
                       : frame_end ? 8'd0
                       : stored_k + 8'd1;

    // Responses
    reg [31:0] read_value;

    always @(*) begin
        case (request_word)
            WORD_CONTROL:    read_value = {31'd0, enable};
            WORD_STATUS:     read_value = {31'd0, init_done};
            WORD_IRQ_STATUS: read_value = irq_status;
            WORD_IRQ_ENABLE: read_value = irq_enable;
            WORD_CELLS:      read_value = cells;
            default:         read_value = 32'd0;
        endcase
        if (request_word[5:4] == 2'b01) begin
            read_value = {group_active[shown_group], 7'd0, shown_k, shown_fsn, 6'd0, shown_m};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            register_response <= 1'b0;
        end else begin
            register_response <= ((task_state == TASK_REGISTER) & ~(~request_write & request_word[5]))
                               | (task_state == TASK_LINK_RESPOND);
        end
        if (task_state == TASK_REGISTER) begin
            register_rdata <= request_write ? 32'd0 : read_value;
        end else begin
            register_rdata <= {8'd0,
                               link_active[request_word[4:0]] ? register_unread : 8'd0,
                               table_read_record};
        end
    end

endmodule
