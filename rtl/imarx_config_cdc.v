// ============================================================================
// imarx_config_cdc.v
// Register request crossing between hclk and core_clk
// ============================================================================

module imarx_config_cdc (
    // Fabric side, hclk
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        fabric_access_valid,
    input  wire        fabric_access_write,
    input  wire [11:0] fabric_access_address,
    input  wire [31:0] fabric_access_wdata,
    output wire        fabric_access_done,
    output wire        fabric_access_error,
    output wire [31:0] fabric_access_rdata,
    output wire        fabric_status_valid,
    output wire        fabric_status_irq,
    output wire        fabric_core_known,
    output wire        fabric_core_ready,

    // Core side, core_clk
    input  wire        core_clk,
    input  wire        core_rst_n,
    output reg         core_request_valid,
    output reg         core_request_write,
    output reg  [11:0] core_request_address,
    output reg  [31:0] core_request_wdata,
    input  wire        core_response_valid,
    input  wire [31:0] core_response_rdata,
    input  wire        core_ready,
    input  wire        core_irq
);

    localparam [1:0] CORE_IDLE        = 2'd0;
    localparam [1:0] CORE_BUSY        = 2'd1;
    localparam [1:0] CORE_ACKNOWLEDGE = 2'd2;

    reg         fabric_request;
    reg         held_poll;
    reg         held_write;
    reg  [11:0] held_address;
    reg  [31:0] held_wdata;
    reg         core_acknowledge;
    reg  [31:0] held_rdata;
    reg         held_irq;

    // ========================================================================
    // Fabric side
    // ========================================================================

    wire       acknowledge_synced;
    wire       ready_synced;
    reg  [1:0] settle;
    reg        launch;
    reg  [3:0] poll_count;
    wire       poll_due;
    wire       core_lost;
    wire       handshake_idle;
    wire       start;
    wire       complete;

    // Synchronisers into hclk
    // The acknowledge leaves fabric reset high, so the first request after
    // hresetn waits until the true acknowledge is seen low.
    imarx_sync #(
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk      (hclk),
        .rst_n    (hresetn),
        .async_in (core_acknowledge),
        .sync_out (acknowledge_synced)
    );

    imarx_sync #(
        .RESET_VALUE (1'b0)
    ) u_ready_sync (
        .clk      (hclk),
        .rst_n    (hresetn),
        .async_in (core_ready),
        .sync_out (ready_synced)
    );

    // Synchroniser outputs valid two cycles after hresetn rises
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            settle <= 2'b00;
        end else begin
            settle <= {settle[0], 1'b1};
        end
    end

    assign fabric_core_known = settle[1];
    assign fabric_core_ready = settle[1] & ready_synced;
    assign core_lost         = settle[1] & ~ready_synced;

    // Request control
    assign handshake_idle = ~fabric_request & ~launch & ~acknowledge_synced;
    assign start          = handshake_idle & fabric_core_ready & (fabric_access_valid | poll_due);
    assign complete       = fabric_request & acknowledge_synced;

    // The held registers load one cycle before the request rises, so even a
    // request cut short by hresetn never meets changing data.
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            fabric_request <= 1'b0;
            launch         <= 1'b0;
        end else if (core_lost) begin
            fabric_request <= 1'b0;
            launch         <= 1'b0;
        end else if (launch) begin
            fabric_request <= 1'b1;
            launch         <= 1'b0;
        end else if (complete) begin
            fabric_request <= 1'b0;
        end else if (start) begin
            launch <= 1'b1;
        end
    end

    // Held request
    always @(posedge hclk) begin
        if (start) begin
            held_poll <= ~fabric_access_valid;
        end
        if (start & fabric_access_valid) begin
            held_write   <= fabric_access_write;
            held_address <= fabric_access_address;
            held_wdata   <= fabric_access_wdata;
        end
    end

    // Status poll after 15 idle cycles
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            poll_count <= 4'd0;
        end else if (~handshake_idle | fabric_access_valid | ~fabric_core_ready) begin
            poll_count <= 4'd0;
        end else if (!poll_due) begin
            poll_count <= poll_count + 4'd1;
        end
    end

    assign poll_due = &poll_count;

    // Responses
    assign fabric_access_done  = fabric_access_valid & (core_lost | (complete & ~held_poll));
    assign fabric_access_error = core_lost;
    assign fabric_access_rdata = held_rdata;
    assign fabric_status_valid = complete & ~core_lost;
    assign fabric_status_irq   = held_irq;

    // ========================================================================
    // Core side
    // ========================================================================

    wire       request_synced;
    reg  [1:0] core_state;
    reg        armed;
    reg        dropped;
    wire       accept;
    wire       answer;

    // The core side is reset synchronously through its state, so the
    // synchroniser needs no reset and always shows the true request.
    imarx_sync #(
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk      (core_clk),
        .rst_n    (1'b1),
        .async_in (fabric_request),
        .sync_out (request_synced)
    );

    // A request is accepted only after the request has been seen low since
    // core reset, and answered only if it has stayed high since acceptance.
    assign accept = core_rst_n & (core_state == CORE_IDLE) & armed & request_synced;
    assign answer = core_rst_n & (core_state == CORE_BUSY) & core_response_valid & ~dropped & request_synced;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_state         <= CORE_IDLE;
            armed              <= 1'b0;
            dropped            <= 1'b0;
            core_acknowledge   <= 1'b0;
            core_request_valid <= 1'b0;
        end else begin
            core_request_valid <= accept & ~held_poll;
            case (core_state)
                CORE_IDLE: begin
                    if (!request_synced) begin
                        armed <= 1'b1;
                    end
                    if (accept & held_poll) begin
                        core_acknowledge <= 1'b1;
                        core_state       <= CORE_ACKNOWLEDGE;
                    end else if (accept) begin
                        dropped    <= 1'b0;
                        core_state <= CORE_BUSY;
                    end
                end
                CORE_BUSY: begin
                    if (!request_synced) begin
                        dropped <= 1'b1;
                    end
                    if (answer) begin
                        core_acknowledge <= 1'b1;
                        core_state       <= CORE_ACKNOWLEDGE;
                    end else if (core_response_valid) begin
                        core_state <= CORE_IDLE;
                    end
                end
                default: begin
                    if (!request_synced) begin
                        core_acknowledge <= 1'b0;
                        core_state       <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    // Request copy and held response
    always @(posedge core_clk) begin
        if (accept) begin
            core_request_write   <= held_write;
            core_request_address <= held_address;
            core_request_wdata   <= held_wdata;
        end
        if (answer) begin
            held_rdata <= core_response_rdata;
        end
        if (answer | (accept & held_poll)) begin
            held_irq <= core_irq;
        end
    end

endmodule
