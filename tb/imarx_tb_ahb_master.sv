// ============================================================================
// imarx_tb_ahb_master.sv
// AHB-Lite master and response monitor
// ============================================================================

`timescale 1ns/1ps

module imarx_tb_ahb_master (
    input  logic        hclk,
    input  logic        hresetn,
    output logic        hsel,
    output logic [11:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [31:0] hwdata,
    output logic        hready,
    input  logic        hreadyout,
    input  logic        hresp,
    input  logic [31:0] hrdata,
    input  logic        irq
);

    import imarx_tb_pkg::*;

    localparam logic [1:0] TRANS_IDLE   = 2'b00;
    localparam logic [1:0] TRANS_NONSEQ = 2'b10;
    localparam logic [2:0] SIZE_WORD    = 3'b010;
    localparam int         WAIT_LIMIT   = 4000;

    // One slave on the bus, so HREADY is its own HREADYOUT
    assign hready = hreadyout;

    // Response seen at the last rising edge
    logic        seen_ready = 1'b1;
    logic        seen_resp  = 1'b0;
    logic [31:0] seen_data  = '0;

    bit     armed           = 1'b0;
    bit     busy            = 1'b0;
    int     next_ticket     = 0;
    int     serving         = 0;
    bit     data_phase      = 1'b0;
    bit     error_first     = 1'b0;
    int     transfers       = 0;
    int     errors_seen     = 0;
    int     longest_wait    = 0;
    int     wait_states     = 0;

    initial begin
        hsel   = 1'b0;
        haddr  = '0;
        htrans = TRANS_IDLE;
        hwrite = 1'b0;
        hsize  = SIZE_WORD;
        hwdata = '0;
    end

    always @(posedge hclk) begin
        seen_ready <= hreadyout;
        seen_resp  <= hresp;
        seen_data  <= hrdata;
    end

    // ========================================================================
    // Response rules
    // ========================================================================

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            data_phase  <= 1'b0;
            error_first <= 1'b0;
        end else if (armed) begin
            if (error_first && !(hresp && hreadyout))
                imarx_tb.fail("ERROR response not completed in its second cycle");
            if (hresp && hreadyout && !error_first)
                imarx_tb.fail("single-cycle ERROR response");
            if (!data_phase && (!hreadyout || hresp))
                imarx_tb.fail("wait state or ERROR outside a data phase");
            error_first <= hresp && !hreadyout;
            if (hreadyout)
                data_phase <= hsel && htrans[1];
        end
    end

    always @(posedge hclk) begin
        if (armed && !hresetn && (!hreadyout || hresp || irq))
            imarx_tb.fail("hreadyout, hresp or irq not at reset value during hresetn");
    end

    // ========================================================================
    // Transfers
    // ========================================================================

    function automatic void drive_idle();
        hsel   = 1'b0;
        htrans = TRANS_IDLE;
        hwrite = 1'b0;
        hsize  = SIZE_WORD;
    endfunction

    // With now set, the address phase is driven in the current time step, which
    // must be just after a falling edge. Other callers are served in the order
    // they asked, so that a thread that polls cannot hold the bus from another.
    task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, input bit now, output logic [31:0] rdata,
                            output int status);
        int ticket;
        if (!now) begin
            ticket = next_ticket++;
            while (busy || ticket != serving)
                @(negedge hclk);
        end
        busy = 1'b1;
        transfer_body(write, address, wdata, size, now, rdata, status);
        busy = 1'b0;
        if (!now)
            serving++;
    endtask

    task automatic transfer_body(input bit write, input logic [11:0] address,
                                 input logic [31:0] wdata, input logic [2:0] size, input bit now,
                                 output logic [31:0] rdata, output int status);
        int waited;
        rdata  = '0;
        status = RESP_ABORTED;
        if (!now)
            @(negedge hclk);
        if (!hresetn)
            return;
        hsel   = 1'b1;
        htrans = TRANS_NONSEQ;
        hwrite = write;
        haddr  = address;
        hsize  = size;

        // Address phase
        waited = 0;
        do begin
            @(negedge hclk);
            if (!hresetn) begin
                drive_idle();
                return;
            end
            waited++;
        end while (!seen_ready && waited < WAIT_LIMIT);
        drive_idle();
        hwdata = write ? wdata : 32'hDEAD_BEEF;

        // Data phase
        waited = 0;
        do begin
            @(negedge hclk);
            if (!hresetn)
                return;
            waited++;
        end while (!seen_ready && waited < WAIT_LIMIT);
        if (waited >= WAIT_LIMIT) begin
            imarx_tb.fail($sformatf("AHB transfer to %h never completed", address));
            return;
        end
        if (waited > longest_wait)
            longest_wait = waited;
        wait_states = waited - 1;
        rdata  = seen_data;
        status = seen_resp ? RESP_ERROR : RESP_OKAY;
        transfers++;
        if (seen_resp)
            errors_seen++;
    endtask

    // Write followed at once by a read in the next address phase
    task automatic write_then_read(input logic [11:0] write_address, input logic [31:0] wdata,
                                   input logic [11:0] read_address, output int write_status,
                                   output logic [31:0] rdata, output int read_status);
        int waited;
        write_status = RESP_ABORTED;
        read_status  = RESP_ABORTED;
        rdata        = '0;
        @(negedge hclk);
        hsel   = 1'b1;
        htrans = TRANS_NONSEQ;
        hwrite = 1'b1;
        haddr  = write_address;
        hsize  = SIZE_WORD;
        do @(negedge hclk); while (!seen_ready);
        hwrite = 1'b0;
        haddr  = read_address;
        hwdata = wdata;
        waited = 0;
        do begin
            @(negedge hclk);
            waited++;
        end while (!seen_ready && waited < WAIT_LIMIT);
        write_status = seen_resp ? RESP_ERROR : RESP_OKAY;
        drive_idle();
        waited = 0;
        do begin
            @(negedge hclk);
            waited++;
        end while (!seen_ready && waited < WAIT_LIMIT);
        if (waited >= WAIT_LIMIT)
            imarx_tb.fail("pipelined AHB read never completed");
        rdata       = seen_data;
        read_status = seen_resp ? RESP_ERROR : RESP_OKAY;
    endtask

endmodule
