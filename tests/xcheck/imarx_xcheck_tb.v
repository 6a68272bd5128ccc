// ============================================================================
// imarx_xcheck_tb.v
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module imarx_xcheck_tb;

    // ========================================================================
    // Clocks, resets and idle inputs
    // ========================================================================

    reg          core_clk   = 1'b0;
    reg          hclk       = 1'b0;
    reg          core_rst_n = 1'b0;
    reg          hresetn    = 1'b0;
    reg          hsel       = 1'b0;
    reg  [11:0]  haddr      = 12'h000;
    reg  [1:0]   htrans     = 2'b00;
    reg          hwrite     = 1'b0;
    reg  [2:0]   hsize      = 3'b010;
    reg  [31:0]  hwdata     = 32'h0;
    reg          cell_ready = 1'b1;

    wire [63:0]  cell_data;
    wire         cell_valid;
    wire         cell_first;
    wire         hreadyout;
    wire         hresp;
    wire [31:0]  hrdata;
    wire         irq;
    wire [20:0]  scan_out;

    integer      unknown_count = 0;
    integer      checked       = 0;
    reg          core_checking   = 1'b0;
    reg          fabric_checking = 1'b0;
    reg          core_ready      = 1'b0;
    reg  [31:0]  read_data;

    always #5.8125 core_clk = ~core_clk;

    initial begin
        #3.1;
        forever #10 hclk = ~hclk;
    end

    imarx dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .hclk       (hclk),
        .hresetn    (hresetn),
        .link_data  (256'd0),
        .link_valid (32'd0),
        .cell_data  (cell_data),
        .cell_valid (cell_valid),
        .cell_first (cell_first),
        .cell_ready (cell_ready),
        .hsel       (hsel),
        .haddr      (haddr),
        .htrans     (htrans),
        .hwrite     (hwrite),
        .hsize      (hsize),
        .hwdata     (hwdata),
        .hready     (hreadyout),
        .hreadyout  (hreadyout),
        .hresp      (hresp),
        .hrdata     (hrdata),
        .irq        (irq),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (21'd0),
        .scan_out   (scan_out)
    );

    // ========================================================================
    // Output checks from the third cycle after each reset is released
    // ========================================================================

    always @(posedge core_clk) begin
        if (core_checking) begin
            checked = checked + 1;
            if (^{cell_valid, cell_first} === 1'bx) begin
                unknown_count = unknown_count + 1;
                if (unknown_count <= 10)
                    $display("unknown at %0t: cell_valid %b cell_first %b", $realtime, cell_valid,
                             cell_first);
            end
        end
    end

    always @(posedge hclk) begin
        if (fabric_checking) begin
            checked = checked + 1;
            if (^{hreadyout, hresp, irq} === 1'bx) begin
                unknown_count = unknown_count + 1;
                if (unknown_count <= 10)
                    $display("unknown at %0t: hreadyout %b hresp %b irq %b", $realtime, hreadyout,
                             hresp, irq);
            end
        end
    end

    // ========================================================================
    // AHB-Lite access
    // ========================================================================

    task access;
        input         write;
        input  [11:0] address;
        input  [31:0] data;
        begin
            @(negedge hclk);
            hsel   = 1'b1;
            htrans = 2'b10;
            hwrite = write;
            haddr  = address;
            @(negedge hclk);
            while (hreadyout !== 1'b1)
                @(negedge hclk);
            hsel   = 1'b0;
            htrans = 2'b00;
            hwdata = data;
            @(posedge hclk);
            while (hreadyout !== 1'b1)
                @(posedge hclk);
            read_data = hrdata;
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    integer polls;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        repeat (4) @(negedge hclk);
        hresetn = 1'b1;
        repeat (8) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (3) @(posedge core_clk);
        core_checking = 1'b1;
        repeat (3) @(posedge hclk);
        fabric_checking = 1'b1;

        polls = 0;
        while (!core_ready && polls < 200) begin
            access(1'b0, 12'h004, 32'h0);
            core_ready = read_data[0] === 1'b1;
            polls = polls + 1;
        end
        if (!core_ready)
            $display("CORE_READY not set after %0d reads", polls);
        access(1'b1, 12'h100, 32'h1);
        repeat (3000) @(posedge core_clk);

        $display("%0d samples, %0d unknown", checked, unknown_count);
        if (unknown_count == 0 && core_ready)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL");
        $finish;
    end

endmodule
