// Input beat register

module lmf_input (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [63:0] in_data,
    output logic        in_ready,
    input  logic        enable,
    input  logic        core_ready,
    output logic        beat_valid,
    output logic [63:0] beat_data,
    output logic [36:0] beat_number,
    output logic        restart,
    output logic [37:0] beats_taken
);

    logic enable_previous;
    logic beat_taken;

    assign beat_taken = in_valid & in_ready;
    assign restart = enable & ~enable_previous;

    // Accept beats only while enabled and out of initialization
    always_ff @(posedge clk) begin
        if (reset) begin
            in_ready <= 1'b0;
            enable_previous <= 1'b0;
            beat_valid <= 1'b0;
        end else begin
            in_ready <= enable & core_ready;
            enable_previous <= enable;
            beat_valid <= beat_taken;
        end
    end

    // Capture the bus every cycle
    always_ff @(posedge clk) begin
        beat_data <= in_data;
    end

    // Number beats from the last enable
    logic count_clock;

    lmf_clock_gate u_count_gate (
        .clk       (clk),
        .enable    (reset | restart | beat_taken),
        .scan_en   (scan_en),
        .gated_clk (count_clock)
    );

    always_ff @(posedge count_clock) begin
        if (reset || restart) begin
            beats_taken <= '0;
            beat_number <= '0;
        end else begin
            beats_taken <= beats_taken + 38'd1;
            beat_number <= beats_taken[36:0];
        end
    end

endmodule
