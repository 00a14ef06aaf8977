// Scan shift through every chain

`timescale 1ns/1ps

module lmf_scan_shift_tb;

    localparam real PERIOD_NS = 10.0;
    localparam int RESET_CYCLES = 16;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         clk_reg = 1'b0;
    logic         rst_reg_n = 1'b0;
    logic         scan_en = 1'b0;
    logic [16:0]  scan_in = '0;
    logic [16:0]  scan_out;
    logic         in_ready;
    logic         match_valid;
    logic [127:0] match_data;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic         reg_err;
    logic         axi_arid;
    logic [39:0]  axi_araddr;
    logic [7:0]   axi_arlen;
    logic [2:0]   axi_arsize;
    logic [1:0]   axi_arburst;
    logic         axi_arvalid;
    logic         axi_rready;
    logic         axi_awid;
    logic [39:0]  axi_awaddr;
    logic [7:0]   axi_awlen;
    logic [2:0]   axi_awsize;
    logic [1:0]   axi_awburst;
    logic         axi_awvalid;
    logic [255:0] axi_wdata;
    logic [31:0]  axi_wstrb;
    logic         axi_wlast;
    logic         axi_wvalid;
    logic         axi_bready;

    // Functional inputs rest at 0 while the chains shift
    lmf dut (
        .clk, .rst_n, .clk_reg, .rst_reg_n, .scan_en, .scan_in, .scan_out,
        .in_valid (1'b0), .in_ready, .in_data ('0),
        .match_valid, .match_ready (1'b0), .match_data,
        .reg_req (1'b0), .reg_we (1'b0), .reg_addr ('0), .reg_wdata ('0), .reg_ack, .reg_rdata, .reg_err,
        .axi_arid, .axi_araddr, .axi_arlen, .axi_arsize, .axi_arburst, .axi_arvalid, .axi_arready (1'b0),
        .axi_rid (1'b0), .axi_rdata ('0), .axi_rresp ('0), .axi_rlast (1'b0), .axi_rvalid (1'b0), .axi_rready,
        .axi_awid, .axi_awaddr, .axi_awlen, .axi_awsize, .axi_awburst, .axi_awvalid, .axi_awready (1'b0),
        .axi_wdata, .axi_wstrb, .axi_wlast, .axi_wvalid, .axi_wready (1'b0),
        .axi_bid (1'b0), .axi_bresp ('0), .axi_bvalid (1'b0), .axi_bready
    );

    // Both clocks run together, in reset and in shift
    always #(PERIOD_NS / 2.0) begin
        clk = ~clk;
        clk_reg = ~clk_reg;
    end

    int cycles = 2000;

    initial begin
        void'($value$plusargs("cycles=%d", cycles));

        // Reset both domains with functional clocks
        $display("scan-shift: both resets low for %0d cycles with scan_en low", RESET_CYCLES);
        repeat (RESET_CYCLES) @(negedge clk);

        // Show the last flop of each chain, then release the resets and shift.
        // No functional edge follows the release, so the chains unload the reset state.
        $display("unload %b", scan_out);
        rst_n = 1'b1;
        rst_reg_n = 1'b1;
        scan_en = 1'b1;
        $display("scan-shift: resets released, %0d cycles with scan_en high", cycles);

        // Sample each output after its edge, then drive the next input bit
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            scan_in = 17'($urandom);
            $display("shift %0d %b %b", cycle, scan_in, scan_out);
            if (cycle % 500 == 499) begin
                $display("scan-shift: cycle %0d", cycle + 1);
            end
        end
        $display("scan-shift: shifting done");
        $finish;
    end

endmodule
