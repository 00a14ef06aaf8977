// Anchor select and checksum tag

module lmf_anchor (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic [11:0]      mask,
    input  logic [4:0]       table_size,
    input  logic             fp_valid,
    input  logic [7:0][31:0] fp_value,
    input  logic [7:0]       fp_eligible,
    input  logic [36:0]      fp_beat,
    input  logic [319:0]     fp_window,
    output logic             select_valid,
    output logic [7:0]       select_set,
    output logic [11:0]      select_tag,
    output logic [39:0]      select_start,
    output logic             check_valid,
    output logic [23:0]      check_value,
    output logic             count_anchor
);

    localparam logic [23:0] POLYNOMIAL = 24'h864CFB;

    typedef logic [31:0][7:0][23:0] byte_table_t;

    // Advance a CRC-24 state over zero bytes
    function automatic logic [23:0] advance(input logic [23:0] state, input int bytes);
        for (int step = 0; step < 8 * bytes; step++) begin
            state = state[23] ? (state << 1) ^ POLYNOMIAL : state << 1;
        end
        return state;
    endfunction

    // Tabulate each window bit's share of the checksum
    function automatic byte_table_t make_byte_table();
        byte_table_t table_value;
        for (int index = 0; index < 32; index++) begin
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                table_value[index][bit_index] = advance(24'd1 << (16 + bit_index), 32 - index);
            end
        end
        return table_value;
    endfunction

    localparam logic [23:0] WINDOW_CONSTANT = advance(24'hB704CE, 32);
    localparam byte_table_t BYTE_COLUMN = make_byte_table();

    logic [7:0]         candidate;
    logic [7:0]         first;
    logic [2:0]         first_index;
    logic [31:0]        selected_fp;
    logic [255:0]       selected_window;
    logic [11:0]        tag_mask;
    logic               anchor_valid;
    logic [31:0][7:0]   anchor_window;
    logic               window_clk;
    logic [23:0]        checksum;

    // Find the first position whose masked fingerprint is zero
    always_comb begin
        logic earlier;
        earlier = 1'b0;
        for (int position = 0; position < 8; position++) begin
            candidate[position] = fp_valid & fp_eligible[position] & ((fp_value[position][11:0] & mask) == '0);
            first[position] = candidate[position] & ~earlier;
            earlier |= candidate[position];
        end
    end

    // Pick the fingerprint and window of that position
    always_comb begin
        selected_fp = '0;
        selected_window = '0;
        first_index = '0;
        for (int position = 0; position < 8; position++) begin
            selected_fp |= {32{first[position]}} & fp_value[position];
            selected_window |= {256{first[position]}} & fp_window[8 * position + 8 +: 256];
            first_index |= {3{first[position]}} & 3'(position);
        end
    end

    // Keep table_size - 8 tag bits
    always_comb begin
        for (int index = 0; index < 12; index++) begin
            tag_mask[index] = table_size > 5'(index + 8);
        end
    end

    assign select_valid = |candidate;
    assign select_set = selected_fp[19:12];
    assign select_tag = selected_fp[31:20] & tag_mask;
    assign select_start = {fp_beat, first_index} - 40'd31;

    lmf_clock_gate u_window_gate (
        .clk       (clk),
        .enable    (select_valid),
        .scan_en   (scan_en),
        .gated_clk (window_clk)
    );

    // Hold the anchor window for the checksum
    always_ff @(posedge window_clk) begin
        anchor_window <= selected_window;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            anchor_valid <= 1'b0;
            check_valid <= 1'b0;
        end else begin
            anchor_valid <= select_valid;
            check_valid <= anchor_valid;
        end
    end

    // Hash the held window
    always_comb begin
        checksum = WINDOW_CONSTANT;
        for (int index = 0; index < 32; index++) begin
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                if (anchor_window[index][bit_index]) begin
                    checksum ^= BYTE_COLUMN[index][bit_index];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        check_value <= checksum;
    end

    assign count_anchor = anchor_valid;

endmodule
