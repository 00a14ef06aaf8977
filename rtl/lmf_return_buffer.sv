// History return buffer

module lmf_return_buffer (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         history_data_valid,
    input  logic [255:0] history_data,
    output logic         history_data_ready,

    input  logic         return_valid,
    input  logic [4:0]   return_entry,
    input  logic [4:0]   return_offset,
    output logic         return_advance,
    output logic         return_written,
    output logic [4:0]   return_written_entry,

    input  logic         read_valid,
    input  logic [5:0]   read_row,
    output logic         read_grant,
    output logic [255:0] read_data
);

    // Take beats only for an entry that is waiting for data
    logic       beat_taken;
    logic       aligned;
    logic [1:0] beat_index;
    logic       last_beat;
    logic       write_needed;

    assign history_data_ready = return_valid;
    assign beat_taken = history_data_valid & return_valid;
    assign aligned = return_offset == 5'd0;
    assign last_beat = aligned ? (beat_index == 2'd1) : (beat_index == 2'd2);
    assign write_needed = aligned | (beat_index != 2'd0);
    assign return_advance = beat_taken & last_beat;

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_index <= 2'd0;
        end else if (beat_taken) begin
            beat_index <= last_beat ? 2'd0 : beat_index + 2'd1;
        end
    end

    // Keep the previous beat of an unaligned window
    logic         previous_clock;
    logic [255:0] previous_beat;

    lmf_clock_gate u_previous_gate (
        .clk       (clk),
        .enable    (beat_taken),
        .scan_en   (scan_en),
        .gated_clk (previous_clock)
    );

    always_ff @(posedge previous_clock) begin
        previous_beat <= history_data;
    end

    // Shift by whole 8-byte lanes first
    logic [511:0] beat_pair;
    logic [311:0] coarse_shift;

    assign beat_pair = {history_data, aligned ? history_data : previous_beat};
    assign coarse_shift = beat_pair[64 * return_offset[4:3] +: 312];

    logic         shift_clock;
    logic [311:0] shift_data;
    logic [2:0]   shift_fine;
    logic [5:0]   write_row;
    logic         write_pending;
    logic         write_last;

    lmf_clock_gate u_shift_gate (
        .clk       (clk),
        .enable    (beat_taken & write_needed),
        .scan_en   (scan_en),
        .gated_clk (shift_clock)
    );

    always_ff @(posedge shift_clock) begin
        shift_data <= coarse_shift;
        shift_fine <= return_offset[2:0];
        write_row <= {return_entry, aligned ? beat_index[0] : beat_index[1]};
        write_last <= last_beat;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= beat_taken & write_needed;
        end
    end

    // Finish with the byte shift on the way into the macro
    logic [255:0] write_data;

    assign write_data = shift_data[8 * shift_fine +: 256];
    assign return_written = write_pending & write_last;
    assign return_written_entry = write_row[5:1];

    // Writes take the port first, so a scorer read waits a cycle
    assign read_grant = ~write_pending;

    lmf_sram_64x256 u_ram (
        .clk   (clk),
        .ce    (write_pending | read_valid),
        .we    (write_pending),
        .addr  (write_pending ? write_row : read_row),
        .wdata (write_data),
        .rdata (read_data)
    );

endmodule
