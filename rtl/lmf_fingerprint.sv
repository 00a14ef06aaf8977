// Windowed CRC-32C fingerprints

module lmf_fingerprint (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             beat_valid,
    input  logic [63:0]      beat_data,
    input  logic [36:0]      beat_number,
    output logic             fp_valid,
    output logic [7:0][31:0] fp_value,
    output logic [7:0]       fp_eligible,
    output logic [36:0]      fp_beat,
    output logic [319:0]     fp_window
);

    localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

    typedef logic [31:0][7:0][31:0] byte_table_t;
    typedef logic [7:0][31:0][31:0] shift_table_t;

    // Advance a raw reflected CRC-32C state over zero bytes
    function automatic logic [31:0] advance(input logic [31:0] state, input int bytes);
        for (int step = 0; step < 8 * bytes; step++) begin
            state = state[0] ? (state >> 1) ^ POLYNOMIAL : state >> 1;
        end
        return state;
    endfunction

    // Tabulate one data bit followed by a given number of bytes
    function automatic byte_table_t make_byte_table();
        byte_table_t table_value;
        for (int distance = 0; distance < 32; distance++) begin
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                table_value[distance][bit_index] = advance(32'd1 << bit_index, distance + 1);
            end
        end
        return table_value;
    endfunction

    // Tabulate state bits advanced over one to eight bytes
    function automatic shift_table_t make_shift_table();
        shift_table_t table_value;
        for (int bytes = 0; bytes < 8; bytes++) begin
            for (int bit_index = 0; bit_index < 32; bit_index++) begin
                table_value[bytes][bit_index] = advance(32'd1 << bit_index, bytes + 1);
            end
        end
        return table_value;
    endfunction

    // Fold the initial value and final inversion into one constant
    localparam logic [31:0] WINDOW_CONSTANT = advance(32'hFFFFFFFF, 32) ^ 32'hFFFFFFFF;
    localparam byte_table_t BYTE_COLUMN = make_byte_table();
    localparam shift_table_t SHIFT_COLUMN = make_shift_table();

    logic [7:0][31:0] older_share;
    logic [7:0][31:0] older_share_next;
    logic [7:0][7:0]  beat_bytes;
    logic [39:0][7:0] window_bytes;
    logic [7:0][31:0] fingerprint;
    logic             history_clk;

    assign beat_bytes = beat_data;
    assign window_bytes = fp_window;

    // Hash the 31 bytes before the next beat while the current one is held.
    // Share j covers positions 8n-31+j to 8n-1 and is taken relative to
    // position 8n-1, where n is the next beat.
    always_comb begin
        logic [31:0] share;
        share = '0;
        for (int index = 0; index < 8; index++) begin
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                if (beat_bytes[index][bit_index]) begin
                    share ^= BYTE_COLUMN[7 - index][bit_index];
                end
            end
        end
        for (int index = 24; index < 40; index++) begin
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                if (window_bytes[index][bit_index]) begin
                    share ^= BYTE_COLUMN[47 - index][bit_index];
                end
            end
        end
        older_share_next[7] = share;
        for (int position = 6; position >= 0; position--) begin
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                if (window_bytes[17 + position][bit_index]) begin
                    share ^= BYTE_COLUMN[30 - position][bit_index];
                end
            end
            older_share_next[position] = share;
        end
    end

    // Finish each window with the current beat's bytes
    always_comb begin
        for (int position = 0; position < 8; position++) begin
            fingerprint[position] = WINDOW_CONSTANT;
            for (int bit_index = 0; bit_index < 32; bit_index++) begin
                if (older_share[position][bit_index]) begin
                    fingerprint[position] ^= SHIFT_COLUMN[position][bit_index];
                end
            end
            for (int index = 0; index <= position; index++) begin
                for (int bit_index = 0; bit_index < 8; bit_index++) begin
                    if (beat_bytes[index][bit_index]) begin
                        fingerprint[position] ^= BYTE_COLUMN[position - index][bit_index];
                    end
                end
            end
        end
    end

    lmf_clock_gate u_history_gate (
        .clk       (clk),
        .enable    (beat_valid),
        .scan_en   (scan_en),
        .gated_clk (history_clk)
    );

    // Shift the beat into the window history
    always_ff @(posedge history_clk) begin
        fp_window <= {beat_data, fp_window[319:64]};
        older_share <= older_share_next;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            fp_valid <= 1'b0;
        end else begin
            fp_valid <= beat_valid;
        end
    end

    // Mark positions 31 and later
    always_ff @(posedge clk) begin
        fp_value <= fingerprint;
        fp_beat <= beat_number;
        fp_eligible[6:0] <= {7{beat_number[36:2] != '0}};
        fp_eligible[7] <= beat_number[36:2] != '0 || beat_number[1:0] == 2'd3;
    end

endmodule
