// Match scorer

module lmf_scorer (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         enable,
    input  logic [37:0]  beats_taken,

    input  logic         score_valid,
    input  logic [4:0]   score_entry,
    input  logic [39:0]  score_anchor,
    input  logic [39:0]  score_source,
    input  logic         score_last,
    input  logic         score_dropped,
    output logic         score_take,

    output logic         history_read_valid,
    output logic [5:0]   history_read_row,
    input  logic         history_read_grant,
    input  logic [255:0] history_read_data,

    output logic         lookahead_read_valid,
    output logic [8:0]   lookahead_read_beat,
    input  logic [255:0] lookahead_read_data,

    output logic         match_valid,
    input  logic         match_ready,
    output logic [127:0] match_data,

    output logic         count_drop_overrun,
    output logic         count_record,
    output logic         idle
);

    typedef enum logic [2:0] {
        STATE_EMPTY,
        STATE_HISTORY_LOW,
        STATE_HISTORY_HIGH,
        STATE_LOOK_FIRST,
        STATE_LOOK_SECOND,
        STATE_LOOK_THIRD
    } state_type;

    state_type state;

    // Track which input beats are in the lookahead
    logic [37:0] beats_written;
    logic        enable_previous;

    always_ff @(posedge clk) begin
        if (reset) begin
            beats_written <= 38'd0;
            enable_previous <= 1'b0;
        end else begin
            beats_written <= beats_taken;
            enable_previous <= enable;
        end
    end

    // Reserve a record slot for every anchor in flight
    logic [3:0] slot_valid;
    logic [2:0] queue_count;
    logic       header_last;
    logic       capture_valid;
    logic       capture_last;
    logic       compare_valid;
    logic       compare_last;
    logic       measure_valid;
    logic       measure_last;
    logic       select_valid;
    logic       select_last;
    logic [2:0] records_pending;
    logic       room;

    assign queue_count = {2'd0, slot_valid[0]} + {2'd0, slot_valid[1]} + {2'd0, slot_valid[2]} + {2'd0, slot_valid[3]};
    assign records_pending = queue_count
                           + {2'd0, (state != STATE_EMPTY) & header_last}
                           + {2'd0, capture_valid & capture_last}
                           + {2'd0, compare_valid & compare_last}
                           + {2'd0, measure_valid & measure_last}
                           + {2'd0, select_valid & select_last};
    assign room = records_pending <= 3'd3;

    // Load the entry at the head of the fetch table
    logic        header_load;
    logic        header_clock;
    logic [4:0]  header_entry;
    logic [39:0] header_anchor;
    logic [39:0] header_source;

    assign header_load = (state == STATE_EMPTY) & score_valid & room & ~score_dropped;

    lmf_clock_gate u_header_gate (
        .clk       (clk),
        .enable    (header_load),
        .scan_en   (scan_en),
        .gated_clk (header_clock)
    );

    always_ff @(posedge header_clock) begin
        header_entry <= score_entry;
        header_anchor <= score_anchor;
        header_source <= score_source;
        header_last <= score_last;
    end

    // Test the window against the lookahead one cycle ahead of its use
    logic [40:0] byte_span;
    logic [37:0] beat_lag;
    logic        test_arrived;
    logic        test_ended;
    logic        test_overrun;
    logic [6:0]  test_available;

    assign byte_span = {beats_written, 3'd0} - {1'b0, header_anchor};
    assign beat_lag = beats_taken - {1'b0, header_anchor[39:3]};

    // The overrun test allows for one more beat arriving before the read,
    // so a window is dropped one beat early rather than read while overwritten.
    always_ff @(posedge clk) begin
        test_arrived <= byte_span >= 41'd64;
        test_available <= byte_span[6:0];
        test_overrun <= beat_lag >= 38'd512;
        test_ended <= ~enable & ~enable_previous & (beats_written == beats_taken);
    end

    // Sequence the reads of one entry
    logic       launch_real;
    logic       launch_null;
    logic       launch_dropped;
    logic       overrun_drop;
    logic       look_start;
    logic [6:0] available;

    assign launch_dropped = (state == STATE_EMPTY) & score_valid & room & score_dropped;
    assign overrun_drop = (state == STATE_LOOK_FIRST) & test_overrun;
    assign look_start = (state == STATE_LOOK_FIRST) & ~test_overrun & (test_arrived | test_ended);
    assign launch_null = launch_dropped | overrun_drop;
    assign launch_real = state == STATE_LOOK_THIRD;
    assign score_take = launch_dropped | ((state == STATE_HISTORY_HIGH) & history_read_grant);

    always_ff @(posedge clk) begin
        if (reset) begin
            state <= STATE_EMPTY;
        end else begin
            case (state)
                STATE_EMPTY: begin
                    if (header_load) begin
                        state <= STATE_HISTORY_LOW;
                    end
                end
                STATE_HISTORY_LOW: begin
                    if (history_read_grant) begin
                        state <= STATE_HISTORY_HIGH;
                    end
                end
                STATE_HISTORY_HIGH: begin
                    if (history_read_grant) begin
                        state <= STATE_LOOK_FIRST;
                    end
                end
                STATE_LOOK_FIRST: begin
                    if (overrun_drop) begin
                        state <= STATE_EMPTY;
                    end else if (look_start) begin
                        state <= STATE_LOOK_SECOND;
                    end
                end
                STATE_LOOK_SECOND: begin
                    state <= STATE_LOOK_THIRD;
                end
                default: begin
                    state <= STATE_EMPTY;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (look_start) begin
            available <= test_arrived ? 7'd64 : test_available;
        end
    end

    // Drive the read ports
    logic [1:0] look_group;

    assign history_read_valid = (state == STATE_HISTORY_LOW) | (state == STATE_HISTORY_HIGH);
    assign history_read_row = {header_entry, state == STATE_HISTORY_HIGH};
    assign lookahead_read_valid = look_start | (state == STATE_LOOK_SECOND) | (state == STATE_LOOK_THIRD);
    assign look_group = (state == STATE_LOOK_THIRD) ? 2'd2 : (state == STATE_LOOK_SECOND) ? 2'd1 : 2'd0;
    assign lookahead_read_beat = header_anchor[11:3] + {5'd0, look_group, 2'd0};

    // Capture read data in the cycle after each read
    logic [1:0] history_done;
    logic [2:0] look_done;

    always_ff @(posedge clk) begin
        if (reset) begin
            history_done <= 2'd0;
            look_done <= 3'd0;
        end else begin
            history_done[0] <= (state == STATE_HISTORY_LOW) & history_read_grant;
            history_done[1] <= (state == STATE_HISTORY_HIGH) & history_read_grant;
            look_done[0] <= look_start;
            look_done[1] <= state == STATE_LOOK_SECOND;
            look_done[2] <= state == STATE_LOOK_THIRD;
        end
    end

    logic [4:0]   capture_clock;
    logic [255:0] history_low;
    logic [255:0] history_high;
    logic [255:0] current_first;
    logic [255:0] current_second;
    logic [63:0]  current_third;

    logic [4:0] capture_enable;

    assign capture_enable = {look_done, history_done};

    for (genvar part = 0; part < 5; part++) begin : g_capture_gate
        lmf_clock_gate u_gate (
            .clk       (clk),
            .enable    (capture_enable[part]),
            .scan_en   (scan_en),
            .gated_clk (capture_clock[part])
        );
    end

    always_ff @(posedge capture_clock[0]) begin
        history_low <= history_read_data;
    end

    always_ff @(posedge capture_clock[1]) begin
        history_high <= history_read_data;
    end

    always_ff @(posedge capture_clock[2]) begin
        current_first <= lookahead_read_data;
    end

    always_ff @(posedge capture_clock[3]) begin
        current_second <= lookahead_read_data;
    end

    always_ff @(posedge capture_clock[4]) begin
        current_third <= lookahead_read_data[63:0];
    end

    // Carry each entry down the compare pipeline
    logic        capture_null;
    logic [39:0] capture_anchor;
    logic [39:0] capture_source;
    logic [6:0]  capture_available;
    logic        compare_null;
    logic [39:0] compare_anchor;
    logic [39:0] compare_source;
    logic [6:0]  compare_available;
    logic [39:0] measure_anchor;
    logic [39:0] measure_source;
    logic [63:0] measure_equal;
    logic [39:0] select_anchor;
    logic [39:0] select_source;
    logic [6:0]  select_length;

    always_ff @(posedge clk) begin
        if (reset) begin
            capture_valid <= 1'b0;
            compare_valid <= 1'b0;
            measure_valid <= 1'b0;
            select_valid <= 1'b0;
        end else begin
            capture_valid <= launch_real | launch_null;
            compare_valid <= capture_valid;
            measure_valid <= compare_valid;
            select_valid <= measure_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (launch_dropped) begin
            capture_null <= 1'b1;
            capture_last <= score_last;
            capture_anchor <= score_anchor;
            capture_source <= score_source;
            capture_available <= 7'd0;
        end else begin
            capture_null <= overrun_drop;
            capture_last <= header_last;
            capture_anchor <= header_anchor;
            capture_source <= header_source;
            capture_available <= available;
        end
    end

    always_ff @(posedge clk) begin
        compare_null <= capture_null;
        compare_last <= capture_last;
        compare_anchor <= capture_anchor;
        compare_source <= capture_source;
        compare_available <= capture_available;
    end

    // Align the current input to the window start and compare bytes
    logic [575:0] current_window;
    logic [255:0] current_low;
    logic [255:0] current_high;
    logic [63:0]  byte_equal;

    assign current_window = {current_third, current_second, current_first};
    assign current_low = current_window[8 * compare_anchor[2:0] +: 256];
    assign current_high = current_window[256 + 8 * compare_anchor[2:0] +: 256];

    always_comb begin
        for (int index = 0; index < 32; index++) begin
            byte_equal[index] = history_low[8 * index +: 8] == current_low[8 * index +: 8];
            byte_equal[32 + index] = history_high[8 * index +: 8] == current_high[8 * index +: 8];
        end
    end

    // Count bytes that never arrived as unequal
    logic [63:0] byte_present;

    always_comb begin
        for (int index = 0; index < 64; index++) begin
            byte_present[index] = ~compare_null & (7'(index) < compare_available);
        end
    end

    always_ff @(posedge clk) begin
        measure_last <= compare_last;
        measure_anchor <= compare_anchor;
        measure_source <= compare_source;
        measure_equal <= byte_equal & byte_present;
    end

    // Measure the leading run of equal bytes
    logic [6:0] run_length;

    always_comb begin
        run_length = 7'd64;
        for (int index = 63; index >= 0; index--) begin
            if (!measure_equal[index]) begin
                run_length = 7'(index);
            end
        end
    end

    always_ff @(posedge clk) begin
        select_last <= measure_last;
        select_anchor <= measure_anchor;
        select_source <= measure_source;
        select_length <= run_length;
    end

    // Keep the longest match of the anchor, ties to the earlier entry
    logic [6:0]  best_length;
    logic [39:0] best_source;
    logic        better;
    logic [6:0]  final_length;
    logic [39:0] final_source;
    logic        record_push;

    assign better = select_length > best_length;
    assign final_length = better ? select_length : best_length;
    assign final_source = better ? select_source : best_source;
    assign record_push = select_valid & select_last & (final_length >= 7'd32);

    logic length_clock;
    logic source_clock;

    lmf_clock_gate u_length_gate (
        .clk       (clk),
        .enable    (reset | select_valid),
        .scan_en   (scan_en),
        .gated_clk (length_clock)
    );

    always_ff @(posedge length_clock) begin
        if (reset) begin
            best_length <= 7'd0;
        end else begin
            best_length <= select_last ? 7'd0 : final_length;
        end
    end

    lmf_clock_gate u_source_gate (
        .clk       (clk),
        .enable    (select_valid),
        .scan_en   (scan_en),
        .gated_clk (source_clock)
    );

    always_ff @(posedge source_clock) begin
        best_source <= final_source;
    end

    // Queue the records, slot 0 drives the match port
    logic [86:0] record;
    logic [86:0] slot_data [4];
    logic [3:0]  slot_clock;
    logic [3:0]  slot_load;
    logic [3:0]  slot_push;
    logic [1:0]  push_slot;
    logic        record_pop;

    assign record = {final_length, final_source, select_anchor};
    assign record_pop = slot_valid[0] & match_ready;
    assign push_slot = 2'(queue_count - {2'd0, record_pop});

    always_comb begin
        for (int slot = 0; slot < 4; slot++) begin
            slot_push[slot] = record_push & (push_slot == 2'(slot));
            slot_load[slot] = slot_push[slot] | (record_pop & slot_valid[slot]);
        end
    end

    for (genvar slot = 0; slot < 4; slot++) begin : g_record_slot
        lmf_clock_gate u_gate (
            .clk       (clk),
            .enable    (slot_load[slot]),
            .scan_en   (scan_en),
            .gated_clk (slot_clock[slot])
        );

        logic [86:0] stored;

        if (slot < 3) begin : g_shift
            always_ff @(posedge slot_clock[slot]) begin
                stored <= slot_push[slot] ? record : slot_data[slot + 1];
            end
        end else begin : g_last
            always_ff @(posedge slot_clock[slot]) begin
                stored <= record;
            end
        end

        assign slot_data[slot] = stored;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            slot_valid <= 4'd0;
        end else begin
            slot_valid <= (record_pop ? {1'b0, slot_valid[3:1]} : slot_valid) | slot_push;
        end
    end

    assign match_valid = slot_valid[0];
    assign match_data = {41'd0, slot_data[0]};

    // Register the counter pulses
    always_ff @(posedge clk) begin
        if (reset) begin
            count_drop_overrun <= 1'b0;
            count_record <= 1'b0;
        end else begin
            count_drop_overrun <= overrun_drop;
            count_record <= record_pop;
        end
    end

    assign idle = (state == STATE_EMPTY) & ~capture_valid & ~compare_valid & ~measure_valid & ~select_valid
                & (slot_valid == 4'd0);

endmodule
