// Unknown control outputs after reset

`timescale 1ns/1ps

module lmf_xcheck_tb;

    parameter int FETCH_ENTRIES = 16;

    localparam real CLK_PERIOD_NS = 1.25;
    localparam real CLK_REG_PERIOD_NS = 10.0;
    localparam int IDLE_CYCLES = 320;
    localparam int REGISTER_TIMEOUT = 100;
    localparam int REPORT_LIMIT = 10;

    localparam logic [5:0] CTRL = 6'd0;
    localparam logic [5:0] STATUS = 6'd1;
    localparam logic [5:0] MASK = 6'd2;
    localparam logic [5:0] PARAMS = 6'd8;
    localparam logic [5:0] ANCHORS = 6'd16;
    localparam logic [5:0] UNUSED = 6'd40;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         clk_reg = 1'b0;
    logic         rst_reg_n = 1'b0;
    logic         scan_en = 1'b0;
    logic [16:0]  scan_in = '0;
    logic [16:0]  scan_out;
    logic         in_valid = 1'b0;
    logic         in_ready;
    logic [63:0]  in_data = '0;
    logic         match_valid;
    logic         match_ready = 1'b1;
    logic [127:0] match_data;
    logic         reg_req = 1'b0;
    logic         reg_we = 1'b0;
    logic [5:0]   reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic         reg_err;
    logic         axi_arid;
    logic [39:0]  axi_araddr;
    logic [7:0]   axi_arlen;
    logic [2:0]   axi_arsize;
    logic [1:0]   axi_arburst;
    logic         axi_arvalid;
    logic         axi_arready = 1'b1;
    logic         axi_rid = 1'b0;
    logic [255:0] axi_rdata = '0;
    logic [1:0]   axi_rresp = '0;
    logic         axi_rlast = 1'b0;
    logic         axi_rvalid = 1'b0;
    logic         axi_rready;
    logic         axi_awid;
    logic [39:0]  axi_awaddr;
    logic [7:0]   axi_awlen;
    logic [2:0]   axi_awsize;
    logic [1:0]   axi_awburst;
    logic         axi_awvalid;
    logic         axi_awready = 1'b1;
    logic [255:0] axi_wdata;
    logic [31:0]  axi_wstrb;
    logic         axi_wlast;
    logic         axi_wvalid;
    logic         axi_wready = 1'b1;
    logic         axi_bid = 1'b0;
    logic [1:0]   axi_bresp = '0;
    logic         axi_bvalid = 1'b0;
    logic         axi_bready;

    lmf #(.FETCH_ENTRIES(FETCH_ENTRIES)) dut (.*);

    // Clocks
    always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

    initial begin
        #3.7;
        forever #(CLK_REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
    end

    // Output checks, one domain each
    bit core_checked = 0;
    bit reg_checked = 0;
    longint core_cycles = 0;
    longint reg_cycles = 0;
    int unknowns = 0;

    function automatic void unknown(input string name, input string domain, input longint cycle);
        unknowns++;
        if (unknowns <= REPORT_LIMIT) begin
            $display("xcheck: %s unknown at %0t (%s cycle %0d)", name, $time, domain, cycle);
        end
    endfunction

    always @(negedge clk) begin
        if (core_checked) begin
            core_cycles++;
            if ($isunknown(in_ready)) unknown("in_ready", "clk", core_cycles);
            if ($isunknown(match_valid)) unknown("match_valid", "clk", core_cycles);
            if ($isunknown(axi_arvalid)) unknown("axi_arvalid", "clk", core_cycles);
            if ($isunknown(axi_awvalid)) unknown("axi_awvalid", "clk", core_cycles);
            if ($isunknown(axi_wvalid)) unknown("axi_wvalid", "clk", core_cycles);
            if ($isunknown(axi_rready)) unknown("axi_rready", "clk", core_cycles);
            if ($isunknown(axi_bready)) unknown("axi_bready", "clk", core_cycles);
        end
    end

    always @(negedge clk_reg) begin
        if (reg_checked) begin
            reg_cycles++;
            if ($isunknown(reg_ack)) unknown("reg_ack", "clk_reg", reg_cycles);
            if (reg_ack === 1'b1 && $isunknown(reg_err)) unknown("reg_err", "clk_reg", reg_cycles);
        end
    end

    // Register handshake, inputs changed on the falling edge
    task automatic access(input bit write, input logic [5:0] address, input logic [31:0] data);
        int waited;
        @(negedge clk_reg);
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        waited = 0;
        do begin
            @(negedge clk_reg);
            waited++;
        end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
        if (reg_ack !== 1'b1) begin
            $display("xcheck: no acknowledge for index %0d after %0d cycles", address, waited);
            unknowns++;
        end
        $display("xcheck: %s index %0d: rdata %h err %b after %0d clk_reg cycles",
                 write ? "write" : "read ", address, reg_rdata, reg_err, waited);
        reg_req = 1'b0;
        waited = 0;
        do begin
            @(negedge clk_reg);
            waited++;
        end while (reg_ack !== 1'b0 && waited < REGISTER_TIMEOUT);
        if (reg_ack !== 1'b0) begin
            $display("xcheck: acknowledge for index %0d never fell", address);
            unknowns++;
        end
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk);
        $display("xcheck: %0d clk and %0d clk_reg cycles checked, %0d unknowns", core_cycles, reg_cycles,
                 unknowns);
    endtask

    // Watchdog
    initial begin
        #20000;
        $display("xcheck: watchdog expired");
        $error("watchdog");
        $finish;
    end

    initial begin
        $timeformat(-9, 2, " ns", 0);
        $display("xcheck: both resets low from time 0, inputs idle");

        // Release both resets
        repeat (8) @(negedge clk_reg);
        rst_reg_n = 1'b1;
        reg_checked = 1;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        core_checked = 1;
        $display("xcheck: resets released at %0t", $time);

        // Run through the tag initialization with idle inputs
        for (int part = 0; part < IDLE_CYCLES / 80; part++) begin
            idle(80);
        end

        // Read and write a few registers
        access(0, STATUS, '0);
        access(0, PARAMS, '0);
        access(1, MASK, 32'h0000_0fff);
        access(1, CTRL, 32'h0000_0001);
        access(0, CTRL, '0);
        access(0, UNUSED, '0);
        access(1, STATUS, 32'hffff_ffff);
        access(1, CTRL, 32'h0000_0000);
        access(0, ANCHORS, '0);

        // Reset the register port alone, then the core alone with a request waiting
        @(negedge clk_reg);
        rst_reg_n = 1'b0;
        repeat (4) @(negedge clk_reg);
        rst_reg_n = 1'b1;
        $display("xcheck: register-port reset pulsed at %0t", $time);
        access(0, STATUS, '0);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
        $display("xcheck: core reset pulsed at %0t", $time);
        access(0, STATUS, '0);
        idle(40);

        if (unknowns == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL: %0d unknowns", unknowns);
            $error("unknown control outputs");
        end
        $finish;
    end

endmodule
