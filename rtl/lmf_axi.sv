// AXI4 manager port

module lmf_axi (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         core_ready,

    input  logic         history_request_valid,
    input  logic [39:0]  history_request_address,
    input  logic [1:0]   history_request_length,
    output logic         history_request_ready,

    output logic         history_data_valid,
    output logic [255:0] history_data,
    input  logic         history_data_ready,

    input  logic         fill_valid,
    input  logic [39:5]  fill_addr,
    output logic         fill_ready,

    output logic         fill_data_valid,
    output logic [255:0] fill_data,
    input  logic         fill_data_ready,

    input  logic         wb_valid,
    input  logic [39:5]  wb_addr,
    input  logic [255:0] wb_data,
    output logic         wb_ready,
    output logic         wb_done,

    output logic [1:0]   count_axi_error,
    output logic         idle,

    output logic         axi_arid,
    output logic [39:0]  axi_araddr,
    output logic [7:0]   axi_arlen,
    output logic [2:0]   axi_arsize,
    output logic [1:0]   axi_arburst,
    output logic         axi_arvalid,
    input  logic         axi_arready,

    input  logic         axi_rid,
    input  logic [255:0] axi_rdata,
    input  logic [1:0]   axi_rresp,
    input  logic         axi_rlast,
    input  logic         axi_rvalid,
    output logic         axi_rready,

    output logic         axi_awid,
    output logic [39:0]  axi_awaddr,
    output logic [7:0]   axi_awlen,
    output logic [2:0]   axi_awsize,
    output logic [1:0]   axi_awburst,
    output logic         axi_awvalid,
    input  logic         axi_awready,

    output logic [255:0] axi_wdata,
    output logic [31:0]  axi_wstrb,
    output logic         axi_wlast,
    output logic         axi_wvalid,
    input  logic         axi_wready,

    input  logic         axi_bid,
    input  logic [1:0]   axi_bresp,
    input  logic         axi_bvalid,
    output logic         axi_bready
);

    // Fixed burst fields
    assign axi_arsize = 3'd5;
    assign axi_arburst = 2'd1;
    assign axi_awid = 1'b0;
    assign axi_awlen = 8'd0;
    assign axi_awsize = 3'd5;
    assign axi_awburst = 2'd1;
    assign axi_wstrb = {32{1'b1}};
    assign axi_wlast = 1'b1;

    // Fill request holding register
    logic        fill_pending;
    logic [39:5] fill_address;
    logic        fill_taken;
    logic        load_history;
    logic        load_fill;

    assign fill_ready = ~fill_pending & core_ready;
    assign fill_taken = fill_valid & fill_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            fill_pending <= 1'b0;
        end else if (fill_taken) begin
            fill_pending <= 1'b1;
        end else if (load_fill) begin
            fill_pending <= 1'b0;
        end
    end

    logic fill_clock;

    lmf_clock_gate u_fill_gate (
        .clk       (clk),
        .enable    (fill_taken),
        .scan_en   (scan_en),
        .gated_clk (fill_clock)
    );

    always_ff @(posedge fill_clock) begin
        fill_address <= fill_addr;
    end

    // Read address register, history ahead of fills
    logic       address_free;
    logic [1:0] read_length;

    assign address_free = ~axi_arvalid | axi_arready;
    assign history_request_ready = address_free & core_ready;
    assign load_history = history_request_valid & history_request_ready;
    assign load_fill = ~history_request_valid & fill_pending & address_free & core_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            axi_arvalid <= 1'b0;
        end else if (address_free) begin
            axi_arvalid <= load_history | load_fill;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            axi_arid <= 1'b0;
            read_length <= 2'd0;
        end else if (load_history) begin
            axi_arid <= 1'b1;
            read_length <= history_request_length;
        end else if (load_fill) begin
            axi_arid <= 1'b0;
            read_length <= 2'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (load_history) begin
            axi_araddr <= history_request_address;
        end else if (load_fill) begin
            axi_araddr <= {fill_address, 5'd0};
        end
    end

    assign axi_arlen = {6'd0, read_length};

    // Read data buffer, two slots behind a registered ready
    logic         read_taken;
    logic [1:0]   read_count;
    logic [1:0]   read_count_next;
    logic         read_write_slot;
    logic         read_head_slot;
    logic [1:0]   slot_clock;
    logic [256:0] slot_beat [2];
    logic         head_valid;
    logic         head_id;
    logic         read_pop;

    assign read_taken = axi_rvalid & axi_rready;

    for (genvar slot = 0; slot < 2; slot++) begin : g_read_slot
        lmf_clock_gate u_gate (
            .clk       (clk),
            .enable    (read_taken & (read_write_slot == slot)),
            .scan_en   (scan_en),
            .gated_clk (slot_clock[slot])
        );

        logic [256:0] beat;

        always_ff @(posedge slot_clock[slot]) begin
            beat <= {axi_rid, axi_rdata};
        end

        assign slot_beat[slot] = beat;
    end

    // Route the oldest beat by its ID
    assign head_valid = read_count != 2'd0;
    assign head_id = slot_beat[read_head_slot][256];
    assign history_data = slot_beat[read_head_slot][255:0];
    assign fill_data = slot_beat[read_head_slot][255:0];
    assign history_data_valid = head_valid & head_id;
    assign fill_data_valid = head_valid & ~head_id;
    assign read_pop = head_valid & (head_id ? history_data_ready : fill_data_ready);
    assign read_count_next = read_count + {1'b0, read_taken} - {1'b0, read_pop};

    // Keep rready low while a third beat could find both slots full
    always_ff @(posedge clk) begin
        if (reset) begin
            read_count <= 2'd0;
            read_write_slot <= 1'b0;
            read_head_slot <= 1'b0;
            axi_rready <= 1'b0;
        end else begin
            read_count <= read_count_next;
            read_write_slot <= read_write_slot ^ read_taken;
            read_head_slot <= read_head_slot ^ read_pop;
            axi_rready <= core_ready & (read_count_next != 2'd2);
        end
    end

    // Write-back address and data registers
    logic write_taken;
    logic write_clock;

    assign wb_ready = ~axi_awvalid & ~axi_wvalid & core_ready;
    assign write_taken = wb_valid & wb_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            axi_awvalid <= 1'b0;
            axi_wvalid <= 1'b0;
        end else begin
            axi_awvalid <= write_taken | (axi_awvalid & ~axi_awready);
            axi_wvalid <= write_taken | (axi_wvalid & ~axi_wready);
        end
    end

    lmf_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write_taken),
        .scan_en   (scan_en),
        .gated_clk (write_clock)
    );

    always_ff @(posedge write_clock) begin
        axi_awaddr <= {wb_addr, 5'd0};
        axi_wdata <= wb_data;
    end

    // Write responses
    logic response_taken;
    logic read_error;
    logic write_error;

    assign response_taken = axi_bvalid & axi_bready;

    always_ff @(posedge clk) begin
        if (reset) begin
            axi_bready <= 1'b0;
            wb_done <= 1'b0;
            read_error <= 1'b0;
            write_error <= 1'b0;
        end else begin
            axi_bready <= core_ready;
            wb_done <= response_taken;
            read_error <= read_taken & (axi_rresp != 2'b00);
            write_error <= response_taken & (axi_bresp != 2'b00);
        end
    end

    assign count_axi_error = {1'b0, read_error} + {1'b0, write_error};

    // Count transactions in flight
    logic [6:0] reads_outstanding;
    logic [6:0] writes_outstanding;
    logic       read_issued;
    logic       read_finished;

    assign read_issued = axi_arvalid & axi_arready;
    assign read_finished = read_taken & axi_rlast;

    always_ff @(posedge clk) begin
        if (reset) begin
            reads_outstanding <= 7'd0;
            writes_outstanding <= 7'd0;
        end else begin
            reads_outstanding <= reads_outstanding + {6'd0, read_issued} - {6'd0, read_finished};
            writes_outstanding <= writes_outstanding + {6'd0, write_taken} - {6'd0, response_taken};
        end
    end

    assign idle = ~axi_arvalid & ~fill_pending & (reads_outstanding == 7'd0) & (read_count == 2'd0)
                & ~axi_awvalid & ~axi_wvalid & (writes_outstanding == 7'd0);

endmodule
