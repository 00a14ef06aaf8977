// Register port and configuration

module lmf_regs #(
    parameter int FETCH_ENTRIES = 24,
    parameter int MISS_ENTRIES = 32
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        clk_reg,
    input  logic        reg_reset,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [5:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        reg_err,
    output logic        enable,
    output logic [11:0] mask,
    output logic [39:5] table_base,
    output logic [4:0]  table_size,
    output logic [39:5] history_base,
    output logic        flush_start,
    input  logic        idle,
    input  logic        initializing,
    input  logic        flushing,
    input  logic        flushed,
    input  logic        count_anchor,
    input  logic        count_hit,
    input  logic        count_miss,
    input  logic        count_fetch,
    input  logic        count_record,
    input  logic        count_drop_credit,
    input  logic        count_drop_miss_full,
    input  logic [2:0]  count_drop_late,
    input  logic [2:0]  count_drop_fetch_full,
    input  logic [2:0]  count_drop_range,
    input  logic        count_drop_overrun,
    input  logic [1:0]  count_axi_error
);

    localparam logic [5:0] CTRL = 6'd0;
    localparam logic [5:0] STATUS = 6'd1;
    localparam logic [5:0] MASK = 6'd2;
    localparam logic [5:0] TABLE_BASE_LO = 6'd3;
    localparam logic [5:0] TABLE_BASE_HI = 6'd4;
    localparam logic [5:0] TABLE_SIZE = 6'd5;
    localparam logic [5:0] HISTORY_BASE_LO = 6'd6;
    localparam logic [5:0] HISTORY_BASE_HI = 6'd7;
    localparam logic [5:0] PARAMS = 6'd8;
    localparam logic [5:0] FIRST_COUNTER = 6'd16;
    localparam int COUNTERS = 12;

    // Register-port side (clk_reg)

    logic        request_input;
    logic        request_level;
    logic        command_load;
    logic        command_clk;
    logic        command_write;
    logic [5:0]  command_address;
    logic [31:0] command_wdata;
    logic        response_load;
    logic        response_clk;
    logic        ack_sync;
    logic        busy_sync;

    // Core side (clk)

    logic        request_sync;
    logic        armed;
    logic        access;
    logic        ack_level;
    logic        core_busy;
    logic        response_hold_clk;
    logic [31:0] rdata_hold;
    logic        err_hold;
    logic [31:0] read_value;
    logic        access_error;
    logic        config_writable;
    logic        size_legal;
    logic        ctrl_error;
    logic        write_ctrl;
    logic        write_mask;
    logic        write_table_lo;
    logic        write_table_hi;
    logic        write_size;
    logic        write_history_lo;
    logic        write_history_hi;
    logic        table_staged;
    logic        history_staged;
    logic [31:5] table_stage;
    logic [31:5] history_stage;
    logic        table_stage_clk;
    logic        history_stage_clk;
    logic        table_base_clk;
    logic        history_base_clk;
    logic [COUNTERS-1:0][2:0]  counter_increment;
    logic [COUNTERS-1:0][31:0] counter;

    // Register the request
    always_ff @(posedge clk_reg) begin
        if (reg_reset) begin
            request_input <= 1'b0;
        end else begin
            request_input <= reg_req;
        end
    end

    // Pass a request on only when the core is ready and has dropped its last
    // acknowledge, so a request that arrives during a core reset or an
    // abandoned one never reaches the core twice.
    assign command_load = request_input & ~request_level & ~reg_ack & ~ack_sync & ~busy_sync;

    // Complete on the core's acknowledge, or with an error when the core
    // reset starts while the request is with it
    assign response_load = request_level & (ack_sync | busy_sync);

    always_ff @(posedge clk_reg) begin
        if (reg_reset) begin
            request_level <= 1'b0;
            reg_ack <= 1'b0;
        end else if (reg_ack) begin
            reg_ack <= request_input;
        end else if (response_load) begin
            request_level <= 1'b0;
            reg_ack <= 1'b1;
        end else if (command_load) begin
            request_level <= 1'b1;
        end
    end

    lmf_clock_gate u_command_gate (
        .clk       (clk_reg),
        .enable    (command_load),
        .scan_en   (scan_en),
        .gated_clk (command_clk)
    );

    always_ff @(posedge command_clk) begin
        command_write <= reg_we;
        command_address <= reg_addr;
        command_wdata <= reg_wdata;
    end

    lmf_clock_gate u_response_gate (
        .clk       (clk_reg),
        .enable    (response_load),
        .scan_en   (scan_en),
        .gated_clk (response_clk)
    );

    always_ff @(posedge response_clk) begin
        reg_rdata <= ack_sync ? rdata_hold : 32'd0;
        reg_err <= ack_sync ? err_hold : 1'b1;
    end

    // The core-side synchronizers have no reset, so they show the true
    // level as soon as a register-port reset ends.
    lmf_sync u_ack_sync (
        .clk   (clk_reg),
        .reset (1'b0),
        .d     (ack_level),
        .q     (ack_sync)
    );

    lmf_sync u_busy_sync (
        .clk   (clk_reg),
        .reset (1'b0),
        .d     (core_busy),
        .q     (busy_sync)
    );

    // Core side

    lmf_sync u_request_sync (
        .clk   (clk),
        .reset (reset),
        .d     (request_level),
        .q     (request_sync)
    );

    always_ff @(posedge clk) begin
        core_busy <= reset | initializing;
    end

    // Accept requests only after seeing the request low with the core ready
    always_ff @(posedge clk) begin
        if (reset) begin
            armed <= 1'b0;
        end else if (~initializing & ~request_sync) begin
            armed <= 1'b1;
        end
    end

    assign access = armed & request_sync & ~ack_level & ~initializing;

    always_ff @(posedge clk) begin
        if (reset) begin
            ack_level <= 1'b0;
        end else if (access) begin
            ack_level <= 1'b1;
        end else if (~request_sync) begin
            ack_level <= 1'b0;
        end
    end

    assign config_writable = ~enable & idle & flushed;
    assign size_legal = command_wdata >= 32'd10 && command_wdata <= 32'd20;

    // Check the CTRL write rules in order
    always_comb begin
        if (command_wdata[1]) begin
            ctrl_error = command_wdata[0] | enable | ~idle;
        end else if (command_wdata[0] & ~enable) begin
            ctrl_error = ~idle | flushing;
        end else begin
            ctrl_error = 1'b0;
        end
    end

    // Decode the access
    always_comb begin
        read_value = '0;
        access_error = 1'b0;
        case (command_address)
            CTRL: begin
                read_value = {31'd0, enable};
                access_error = command_write & ctrl_error;
            end
            STATUS: begin
                read_value = {28'd0, flushed, flushing, initializing, idle};
                access_error = command_write;
            end
            MASK: begin
                read_value = {20'd0, mask};
            end
            TABLE_BASE_LO: begin
                read_value = {table_base[31:5], 5'd0};
                access_error = command_write & ~config_writable;
            end
            TABLE_BASE_HI: begin
                read_value = {24'd0, table_base[39:32]};
                access_error = command_write & ~config_writable;
            end
            TABLE_SIZE: begin
                read_value = {27'd0, table_size};
                access_error = command_write & ~(config_writable & size_legal);
            end
            HISTORY_BASE_LO: begin
                read_value = {history_base[31:5], 5'd0};
                access_error = command_write & ~config_writable;
            end
            HISTORY_BASE_HI: begin
                read_value = {24'd0, history_base[39:32]};
                access_error = command_write & ~config_writable;
            end
            PARAMS: begin
                read_value = {18'd0, 6'(MISS_ENTRIES), 2'd0, 6'(FETCH_ENTRIES)};
                access_error = command_write;
            end
            default: begin
                access_error = 1'b1;
                for (int index = 0; index < COUNTERS; index++) begin
                    if (command_address == FIRST_COUNTER + 6'(index)) begin
                        read_value = counter[index];
                        access_error = command_write;
                    end
                end
            end
        endcase
    end

    assign write_ctrl = access & command_write & command_address == CTRL & ~ctrl_error;
    assign write_mask = access & command_write & command_address == MASK;
    assign write_table_lo = access & command_write & command_address == TABLE_BASE_LO & config_writable;
    assign write_table_hi = access & command_write & command_address == TABLE_BASE_HI & config_writable;
    assign write_size = access & command_write & command_address == TABLE_SIZE & config_writable & size_legal;
    assign write_history_lo = access & command_write & command_address == HISTORY_BASE_LO & config_writable;
    assign write_history_hi = access & command_write & command_address == HISTORY_BASE_HI & config_writable;

    lmf_clock_gate u_response_hold_gate (
        .clk       (clk),
        .enable    (access),
        .scan_en   (scan_en),
        .gated_clk (response_hold_clk)
    );

    always_ff @(posedge response_hold_clk) begin
        rdata_hold <= read_value;
        err_hold <= access_error;
    end

    // Apply CTRL, MASK and TABLE_SIZE
    logic mask_clk;

    lmf_clock_gate u_mask_gate (
        .clk       (clk),
        .enable    (reset | write_mask),
        .scan_en   (scan_en),
        .gated_clk (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
        if (reset) begin
            mask <= '0;
        end else begin
            mask <= command_wdata[11:0];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            enable <= 1'b0;
            flush_start <= 1'b0;
            table_size <= 5'd10;
        end else begin
            flush_start <= write_ctrl & command_wdata[1];
            if (write_ctrl & ~command_wdata[1]) begin
                enable <= command_wdata[0];
            end
            if (write_size) begin
                table_size <= command_wdata[4:0];
            end
        end
    end

    // Stage the low words until their high words arrive
    always_ff @(posedge clk) begin
        if (reset) begin
            table_staged <= 1'b0;
            history_staged <= 1'b0;
        end else begin
            if (write_table_lo | write_table_hi) begin
                table_staged <= write_table_lo;
            end
            if (write_history_lo | write_history_hi) begin
                history_staged <= write_history_lo;
            end
        end
    end

    lmf_clock_gate u_table_stage_gate (
        .clk       (clk),
        .enable    (write_table_lo),
        .scan_en   (scan_en),
        .gated_clk (table_stage_clk)
    );

    always_ff @(posedge table_stage_clk) begin
        table_stage <= command_wdata[31:5];
    end

    lmf_clock_gate u_history_stage_gate (
        .clk       (clk),
        .enable    (write_history_lo),
        .scan_en   (scan_en),
        .gated_clk (history_stage_clk)
    );

    always_ff @(posedge history_stage_clk) begin
        history_stage <= command_wdata[31:5];
    end

    // Make a 40-bit base take effect whole on its high word
    lmf_clock_gate u_table_base_gate (
        .clk       (clk),
        .enable    (reset | write_table_hi),
        .scan_en   (scan_en),
        .gated_clk (table_base_clk)
    );

    always_ff @(posedge table_base_clk) begin
        if (reset) begin
            table_base <= '0;
        end else begin
            table_base <= {command_wdata[7:0], table_staged ? table_stage : table_base[31:5]};
        end
    end

    lmf_clock_gate u_history_base_gate (
        .clk       (clk),
        .enable    (reset | write_history_hi),
        .scan_en   (scan_en),
        .gated_clk (history_base_clk)
    );

    always_ff @(posedge history_base_clk) begin
        if (reset) begin
            history_base <= '0;
        end else begin
            history_base <= {command_wdata[7:0], history_staged ? history_stage : history_base[31:5]};
        end
    end

    // Count events in register order
    assign counter_increment[0] = {2'd0, count_anchor};
    assign counter_increment[1] = {2'd0, count_hit};
    assign counter_increment[2] = {2'd0, count_miss};
    assign counter_increment[3] = {2'd0, count_fetch};
    assign counter_increment[4] = {2'd0, count_record};
    assign counter_increment[5] = {2'd0, count_drop_credit};
    assign counter_increment[6] = {2'd0, count_drop_miss_full};
    assign counter_increment[7] = count_drop_late;
    assign counter_increment[8] = count_drop_fetch_full;
    assign counter_increment[9] = count_drop_range;
    assign counter_increment[10] = {2'd0, count_drop_overrun};
    assign counter_increment[11] = {1'd0, count_axi_error};

    for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
        logic        counter_clk;
        logic [31:0] count;

        lmf_clock_gate u_counter_gate (
            .clk       (clk),
            .enable    (reset | counter_increment[index] != '0),
            .scan_en   (scan_en),
            .gated_clk (counter_clk)
        );

        always_ff @(posedge counter_clk) begin
            if (reset) begin
                count <= '0;
            end else begin
                count <= count + 32'(counter_increment[index]);
            end
        end

        assign counter[index] = count;
    end

endmodule
