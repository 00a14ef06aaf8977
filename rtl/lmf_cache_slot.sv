// Bucket cache entry slot

module lmf_cache_slot (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        read_enable,
    input  logic [3:0]  write_enable,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,

    input  logic [39:0] anchor_start,
    input  logic [23:0] anchor_check,
    input  logic [3:0]  way_hit,
    input  logic        update_select,
    input  logic [63:0] update_entry,
    input  logic        copy_select,
    input  logic [63:0] copy_entry,

    output logic [63:0] entry,
    output logic        candidate
);

    // An entry is a candidate when its checksum tag matches and it starts
    // at least 4,096 bytes before the anchor.
    function automatic logic qualifies(
        input logic [63:0] stored,
        input logic [39:0] start,
        input logic [23:0] check
    );
        logic [40:0] distance;
        distance = {1'b0, start} - {1'b0, stored[39:0]};
        return (stored[63:40] == check) && !distance[40] && distance[39:0] >= 40'd4096;
    endfunction

    logic [3:0][63:0] read_data;
    logic [3:0][63:0] read_register;
    logic             read_pending;
    logic             read_clock;

    // Way macros
    lmf_sram_256x64 u_way0 (
        .clk   (clk),
        .ce    (read_enable | write_enable[0]),
        .we    (write_enable[0]),
        .addr  (address),
        .wdata (write_data),
        .rdata (read_data[0])
    );

    lmf_sram_256x64 u_way1 (
        .clk   (clk),
        .ce    (read_enable | write_enable[1]),
        .we    (write_enable[1]),
        .addr  (address),
        .wdata (write_data),
        .rdata (read_data[1])
    );

    lmf_sram_256x64 u_way2 (
        .clk   (clk),
        .ce    (read_enable | write_enable[2]),
        .we    (write_enable[2]),
        .addr  (address),
        .wdata (write_data),
        .rdata (read_data[2])
    );

    lmf_sram_256x64 u_way3 (
        .clk   (clk),
        .ce    (read_enable | write_enable[3]),
        .we    (write_enable[3]),
        .addr  (address),
        .wdata (write_data),
        .rdata (read_data[3])
    );

    // Register the read data at edge 3
    always_ff @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_enable;
        end
    end

    lmf_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_pending),
        .scan_en   (scan_en),
        .gated_clk (read_clock)
    );

    always_ff @(posedge read_clock) begin
        read_register <= read_data;
    end

    // Test every way, then select by the tag compare
    logic [3:0] way_qualifies;
    logic [63:0] way_entry;
    logic way_candidate;

    always_comb begin
        for (int way = 0; way < 4; way++) begin
            way_qualifies[way] = qualifies(read_register[way], anchor_start, anchor_check);
        end
    end

    always_comb begin
        way_entry = 64'd0;
        way_candidate = 1'b0;
        for (int way = 0; way < 4; way++) begin
            if (way_hit[way]) begin
                way_entry = way_entry | read_register[way];
                way_candidate = way_candidate | way_qualifies[way];
            end
        end
    end

    // Forwarded entries override the macro data
    logic update_candidate;
    logic copy_candidate;

    assign update_candidate = qualifies(update_entry, anchor_start, anchor_check);
    assign copy_candidate = qualifies(copy_entry, anchor_start, anchor_check);

    always_comb begin
        if (update_select) begin
            entry = update_entry;
            candidate = update_candidate;
        end else if (copy_select) begin
            entry = copy_entry;
            candidate = copy_candidate;
        end else begin
            entry = way_entry;
            candidate = way_candidate;
        end
    end

endmodule
