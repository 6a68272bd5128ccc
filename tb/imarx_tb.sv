// ============================================================================
// imarx_tb.sv
// Top-level testbench of the IMA receive engine
// ============================================================================

`timescale 1ns/1ps

module imarx_tb;

    import imarx_tb_pkg::*;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    real  core_period   = 11.625;
    real  fabric_period = 20.0;
    real  fabric_offset = 3.1;
    logic core_clk      = 1'b0;
    logic hclk          = 1'b0;
    logic core_rst_n    = 1'b0;
    logic hresetn       = 1'b0;
    logic test_mode     = 1'b0;
    int   seed          = 1;
    string test_name    = "workload";

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 11.625;
        forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    // Phase of hclk against core_clk follows the seed
    initial begin
        if ($value$plusargs("seed=%d", seed))
            fabric_offset = 1.0 + real'(mix64(64'(seed)) % 64'd1700) / 100.0;
        #(fabric_offset);
        forever #(fabric_period / 2.0) hclk = ~hclk;
    end

    // ========================================================================
    // Design and testbench units
    // ========================================================================

    logic [255:0] link_data;
    logic [31:0]  link_valid;
    logic [255:0] tx_data;
    logic [31:0]  tx_valid;
    logic [255:0] replay_data;
    logic [31:0]  replay_valid;
    bit           replay_select = 1'b0;

    logic [63:0]  cell_data;
    logic         cell_valid;
    logic         cell_first;
    logic         cell_ready;

    logic         hsel;
    logic [11:0]  haddr;
    logic [1:0]   htrans;
    logic         hwrite;
    logic [2:0]   hsize;
    logic [31:0]  hwdata;
    logic         hready;
    logic         hreadyout;
    logic         hresp;
    logic [31:0]  hrdata;
    logic         irq;
    logic [20:0]  scan_out;

    assign link_data  = replay_select ? replay_data : tx_data;
    assign link_valid = replay_select ? replay_valid : tx_valid;

    imarx dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .hclk       (hclk),
        .hresetn    (hresetn),
        .link_data  (link_data),
        .link_valid (link_valid),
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
        .hready     (hready),
        .hreadyout  (hreadyout),
        .hresp      (hresp),
        .hrdata     (hrdata),
        .irq        (irq),
        .scan_en    (1'b0),
        .test_mode  (test_mode),
        .scan_in    (21'd0),
        .scan_out   (scan_out)
    );

    imarx_tb_transmitter u_tx (
        .core_clk   (core_clk),
        .link_data  (tx_data),
        .link_valid (tx_valid)
    );

    imarx_tb_model_replay u_model (
        .core_clk   (core_clk),
        .link_data  (replay_data),
        .link_valid (replay_valid)
    );

    imarx_tb_scoreboard u_score (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .cell_data  (cell_data),
        .cell_valid (cell_valid),
        .cell_first (cell_first),
        .cell_ready (cell_ready)
    );

    imarx_tb_ahb_master u_ahb (
        .hclk      (hclk),
        .hresetn   (hresetn),
        .hsel      (hsel),
        .haddr     (haddr),
        .htrans    (htrans),
        .hwrite    (hwrite),
        .hsize     (hsize),
        .hwdata    (hwdata),
        .hready    (hready),
        .hreadyout (hreadyout),
        .hresp     (hresp),
        .hrdata    (hrdata),
        .irq       (irq)
    );

    imarx_tb_control        u_ctl ();
    imarx_tb_traffic_tests  u_traffic ();
    imarx_tb_failure_tests  u_failure ();
    imarx_tb_reset_tests    u_reset ();
    imarx_tb_link_tests     u_links ();
    imarx_tb_reader_tests   u_reader ();

    // ========================================================================
    // Failure reporting
    // ========================================================================

    int failures = 0;

    function automatic void fail(input string message);
        failures++;
        if (failures <= 40)
            $display("check failed at %0t: %s", $realtime, message);
        if (failures == 40)
            $display("further failures are counted only");
    endfunction

    task automatic finish_bench();
        $display("%0d cells delivered, %0d AHB transfers, %0d ERROR responses, longest AHB wait %0d",
                 u_score.cells_total, u_ahb.transfers, u_ahb.errors_seen, u_ahb.longest_wait);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d checks failed", failures);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // ========================================================================
    // Reset sequences
    // ========================================================================

    // Both resets from time zero, then wait for the core
    task automatic power_on_reset(input int core_cycles, input int fabric_cycles);
        fork
            begin
                repeat (core_cycles) @(negedge core_clk);
                core_rst_n = 1'b1;
            end
            begin
                repeat (fabric_cycles) @(negedge hclk);
                hresetn = 1'b1;
            end
        join
        u_score.armed = 1'b1;
        u_ahb.armed   = 1'b1;
    endtask

    task automatic core_reset(input int cycles);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (cycles) @(negedge core_clk);
        core_rst_n = 1'b1;
    endtask

    task automatic fabric_reset(input int cycles);
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (cycles) @(negedge hclk);
        hresetn = 1'b1;
    endtask

    // Fabric reset whose release coincides with the address phase of an access
    task automatic fabric_reset_then_access(input int cycles, input bit write,
                                            input logic [11:0] address, input logic [31:0] wdata,
                                            output logic [31:0] rdata, output int status);
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (cycles) @(negedge hclk);
        hresetn = 1'b1;
        u_ahb.transfer(write, address, wdata, 3'b010, 1'b1, rdata, status);
    endtask

    // Core reset asserted delay_ns after the next falling edge of hclk
    task automatic core_reset_at(input real delay_ns, input int cycles);
        @(negedge hclk);
        #(delay_ns);
        core_rst_n = 1'b0;
        #(real'(cycles) * core_period);
        core_rst_n = 1'b1;
    endtask

    // Fabric reset asserted at the falling edge of hclk after delay more
    task automatic fabric_reset_at(input int delay, input int cycles);
        @(negedge hclk);
        repeat (delay) @(negedge hclk);
        hresetn = 1'b0;
        repeat (cycles) @(negedge hclk);
        hresetn = 1'b1;
    endtask

    task automatic core_wait(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    task automatic fabric_wait(input int cycles);
        repeat (cycles) @(posedge hclk);
    endtask

    // Fillers only from here on, then every expected cell must have left.
    // The wait ends early once no fully checked link has a cell on its way
    // and cell_valid has been low for DRAIN_QUIET cycles, so that the cells
    // of partly checked links and the CELLS count have settled too.
    localparam int DRAIN_QUIET = 1000;
    localparam int DRAIN_STEP  = 50;

    task automatic drain_and_check(input int cycles);
        int waited;
        u_tx.stop_user_cells();
        waited = 0;
        while (waited < cycles
               && (u_score.pending_full() != 0 || u_score.quiet_cycles() < DRAIN_QUIET)) begin
            core_wait(DRAIN_STEP);
            waited += DRAIN_STEP;
        end
        u_score.final_check();
    endtask

    // ========================================================================
    // Watchdog and test selection
    // ========================================================================

    int watchdog_us = 4000;

    // A long test raises the limit before it starts
    function automatic void extend_watchdog(input int more_us);
        watchdog_us += more_us;
    endfunction

    initial begin
        if (!$value$plusargs("watchdog_us=%d", watchdog_us))
            watchdog_us = 4000;
        while ($realtime < real'(watchdog_us) * 1000.0)
            #(100000.0);
        $display("watchdog: test %s still running after %0d us", test_name, watchdog_us);
        fail("watchdog expired");
        finish_bench();
    end

    initial begin
        $timeformat(-9, 1, " ns", 0);
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        u_tx.seed = seed;
        $display("test %s, seed %0d, core_clk %0.3f ns, hclk %0.3f ns", test_name, seed, core_period,
                 fabric_period);
        case (test_name)
            "workload": begin
                u_traffic.run_workload();
                u_reader.run_reader_turns();
            end
            "model":    u_traffic.run_model();
            "order":    u_traffic.run_order();
            "groups":   u_traffic.run_groups();
            // The other failure tests run beside the 257 frames of the stopped
            // link, which starts once they have enabled the reader
            "failure": begin
                u_traffic.start_up();
                fork
                    begin
                        wait (u_ctl.reader_enabled);
                        u_reader.run_stale_record();
                    end
                    begin
                        u_failure.run_failure();
                        u_reader.run_lockstep_join();
                        u_reader.quiet_beside_stale_record();
                        u_reader.run_beside_stale_record();
                    end
                join
            end
            "overflow": begin
                u_failure.run_overflow();
                u_reader.run_in_order_finish();
                u_failure.run_ring_reuse();
                u_failure.run_stall_after_join(1'b1);
            end
            "bridge":   u_reset.run_bridge();
            "resets":   u_reset.run_resets();
            "minreset": u_reset.run_minimum_resets();
            "links":    u_links.run_links();
            "contention": u_reader.run_contention();
            "correction": u_links.run_correction();
            "joinstall": u_failure.run_stall_after_join();
            "joinphase": u_reader.run_join_phase();
            "rate": begin
                u_traffic.start_up();
                u_reader.run_seventh_slot_rate();
            end
            "pairrate": begin
                u_traffic.start_up();
                u_reader.run_pair_rate();
            end
            default:    fail($sformatf("unknown test %s", test_name));
        endcase
        finish_bench();
    end

endmodule
