// History fetch table

module lmf_fetch_table #(
    parameter int FETCH_ENTRIES = 24
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic [39:5]      history_base,

    input  logic             cand_valid,
    input  logic [3:0]       cand_mask,
    input  logic [3:0][39:0] cand_start,
    input  logic [39:0]      cand_anchor,
    input  logic             cand_deadline,

    output logic             history_request_valid,
    output logic [39:0]      history_request_address,
    output logic [1:0]       history_request_length,
    input  logic             history_request_ready,

    output logic             return_valid,
    output logic [4:0]       return_entry,
    output logic [4:0]       return_offset,
    input  logic             return_advance,
    input  logic             return_written,
    input  logic [4:0]       return_written_entry,

    output logic             score_valid,
    output logic [4:0]       score_entry,
    output logic [39:0]      score_anchor,
    output logic [39:0]      score_source,
    output logic             score_last,
    output logic             score_dropped,
    input  logic             score_take,

    output logic             count_fetch,
    output logic [2:0]       count_drop_late,
    output logic [2:0]       count_drop_fetch_full,
    output logic             count_drop_range,
    output logic             idle
);

    localparam int ENTRIES = FETCH_ENTRIES;

    // The four candidates of one bundle are written through four banks
    // (entry index mod 4), which needs a ring size that is a multiple of 4.
    if ((ENTRIES % 4) != 0 || ENTRIES < 16 || ENTRIES > 32) begin : g_size_check
        $error("FETCH_ENTRIES must be a multiple of 4 from 16 to 32");
    end

    function automatic logic [4:0] ring_add(input logic [4:0] pointer, input logic [2:0] step);
        logic [5:0] sum;
        sum = {1'b0, pointer} + {3'd0, step};
        if (sum >= 6'(ENTRIES)) begin
            sum = sum - 6'(ENTRIES);
        end
        return sum[4:0];
    endfunction

    function automatic logic [ENTRIES-1:0] entry_select(input logic [4:0] pointer);
        logic [ENTRIES-1:0] select;
        select = '0;
        select[pointer] = 1'b1;
        return select;
    endfunction

    // Ring pointers and per-entry state
    logic [4:0]         allocate_pointer;
    logic [4:0]         issue_pointer;
    logic [4:0]         return_pointer;
    logic [4:0]         head_pointer;
    logic [5:0]         occupancy;
    logic [ENTRIES-1:0] entry_valid;
    logic [ENTRIES-1:0] entry_pending;
    logic [ENTRIES-1:0] entry_dropped;
    logic [ENTRIES-1:0] entry_done;
    logic [1:0]         entry_age [ENTRIES];

    // Per-entry fields, written once at allocation
    typedef struct packed {
        logic [39:0] anchor;
        logic [39:0] source;
        logic [34:0] address;
        logic [1:0]  first_length;
        logic        split;
        logic        second_length;
        logic        range_fail;
        logic [1:0]  remaining;
        logic        deadline;
    } entry_type;

    entry_type ring_entry [ENTRIES];

    // Derive the range limit from a local copy of the history base, which
    // changes only while the block is idle, so the subtraction has a cycle.
    logic [39:5] history_base_copy;
    logic [40:0] range_limit;

    always_ff @(posedge clk) begin
        history_base_copy <= history_base;
        range_limit <= 41'h100_0000_0000 - 41'd64 - {1'b0, history_base_copy, 5'd0};
    end

    // Compute the fetch of each candidate
    logic [3:0][34:0] candidate_address;
    logic [3:0][1:0]  candidate_first_length;
    logic [3:0]       candidate_split;
    logic [3:0]       candidate_second_length;
    logic [3:0]       candidate_range_fail;

    for (genvar slot = 0; slot < 4; slot++) begin : g_candidate
        logic       aligned;
        logic [6:0] page_beat;

        assign candidate_address[slot] = history_base + cand_start[slot][39:5];
        assign aligned = cand_start[slot][4:0] == 5'd0;
        assign page_beat = candidate_address[slot][6:0];
        assign candidate_split[slot] = (page_beat == 7'd127) | ((page_beat == 7'd126) & ~aligned);
        assign candidate_second_length[slot] = (page_beat == 7'd127) & ~aligned;
        assign candidate_range_fail[slot] = range_limit[40] | (cand_start[slot] > range_limit[39:0]);

        always_comb begin
            if (page_beat == 7'd127) begin
                candidate_first_length[slot] = 2'd0;
            end else if (aligned | candidate_split[slot]) begin
                candidate_first_length[slot] = 2'd1;
            end else begin
                candidate_first_length[slot] = 2'd2;
            end
        end
    end

    // Allocate as many candidates as the ring has room for
    logic [2:0] candidate_count;
    logic [5:0] free_count;
    logic [2:0] allocate_count;

    always_comb begin
        if (cand_mask[3]) begin
            candidate_count = 3'd4;
        end else if (cand_mask[2]) begin
            candidate_count = 3'd3;
        end else if (cand_mask[1]) begin
            candidate_count = 3'd2;
        end else if (cand_mask[0]) begin
            candidate_count = 3'd1;
        end else begin
            candidate_count = 3'd0;
        end
    end

    assign free_count = 6'(ENTRIES) - occupancy;

    always_comb begin
        if (!cand_valid) begin
            allocate_count = 3'd0;
        end else if ({3'd0, candidate_count} > free_count) begin
            allocate_count = free_count[2:0];
        end else begin
            allocate_count = candidate_count;
        end
    end

    logic [ENTRIES-1:0] allocate_mask;

    always_comb begin
        allocate_mask = '0;
        for (int slot = 0; slot < 4; slot++) begin
            if (3'(slot) < allocate_count) begin
                allocate_mask = allocate_mask | entry_select(ring_add(allocate_pointer, 3'(slot)));
            end
        end
    end

    // Rotate the candidates onto the banks
    logic [3:0][39:0] bank_source;
    logic [3:0][34:0] bank_address;
    logic [3:0][1:0]  bank_first_length;
    logic [3:0]       bank_split;
    logic [3:0]       bank_second_length;
    logic [3:0]       bank_range_fail;
    logic [3:0][1:0]  bank_remaining;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        logic [1:0] slot;

        assign slot = 2'(bank) - allocate_pointer[1:0];
        assign bank_source[bank] = cand_start[slot];
        assign bank_address[bank] = candidate_address[slot];
        assign bank_first_length[bank] = candidate_first_length[slot];
        assign bank_split[bank] = candidate_split[slot];
        assign bank_second_length[bank] = candidate_second_length[slot];
        assign bank_range_fail[bank] = candidate_range_fail[slot];
        assign bank_remaining[bank] = 2'(allocate_count - 3'd1 - {1'b0, slot});
    end

    // Store the entries under their own clock gates
    logic [ENTRIES-1:0] entry_clock;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        lmf_clock_gate u_gate (
            .clk       (clk),
            .enable    (allocate_mask[entry]),
            .scan_en   (scan_en),
            .gated_clk (entry_clock[entry])
        );

        entry_type stored;

        always_ff @(posedge entry_clock[entry]) begin
            stored.anchor <= cand_anchor;
            stored.source <= bank_source[entry % 4];
            stored.address <= bank_address[entry % 4];
            stored.first_length <= bank_first_length[entry % 4];
            stored.split <= bank_split[entry % 4];
            stored.second_length <= bank_second_length[entry % 4];
            stored.range_fail <= bank_range_fail[entry % 4];
            stored.remaining <= bank_remaining[entry % 4];
            stored.deadline <= cand_deadline;
        end

        assign ring_entry[entry] = stored;
    end

    // Look at the entry next in AR order
    logic        second_active;
    logic [27:0] second_page;
    logic        second_length;
    logic        issue_waiting;
    logic        issue_expired;
    logic        issue_range_fail;
    logic        bypass;

    assign issue_waiting = entry_valid[issue_pointer] & entry_pending[issue_pointer];
    assign issue_expired = ring_entry[issue_pointer].deadline & (entry_age[issue_pointer] == 2'd3);
    assign issue_range_fail = ring_entry[issue_pointer].range_fail;

    // A fresh candidate goes straight to AR when nothing older waits, so the
    // first candidate of a hit is presented in the cycle after cand_valid.
    assign bypass = ~second_active & ~issue_waiting & (allocate_count != 3'd0) & ~candidate_range_fail[0];

    always_comb begin
        if (second_active) begin
            history_request_valid = 1'b1;
            history_request_address = {second_page + 28'd1, 12'd0};
            history_request_length = {1'b0, second_length};
        end else if (issue_waiting) begin
            history_request_valid = ~issue_range_fail & ~issue_expired;
            history_request_address = {ring_entry[issue_pointer].address, ring_entry[issue_pointer].source[4:0]};
            history_request_length = ring_entry[issue_pointer].first_length;
        end else begin
            history_request_valid = bypass;
            history_request_address = {candidate_address[0], cand_start[0][4:0]};
            history_request_length = candidate_first_length[0];
        end
    end

    // Decide what leaves the AR queue this cycle
    logic               request_taken;
    logic               issue_taken;
    logic               bypass_taken;
    logic               drop_range;
    logic               drop_late;
    logic [2:0]         drop_late_count;
    logic [ENTRIES-1:0] issue_clear_mask;
    logic [ENTRIES-1:0] drop_mask;
    logic [ENTRIES-1:0] bypass_mask;

    assign request_taken = history_request_valid & history_request_ready;
    assign issue_taken = request_taken & ~second_active & issue_waiting;
    assign bypass_taken = request_taken & ~second_active & ~issue_waiting;
    assign drop_range = ~second_active & issue_waiting & issue_range_fail;
    assign drop_late = ~second_active & issue_waiting & ~issue_range_fail & issue_expired;
    assign drop_late_count = {1'b0, ring_entry[issue_pointer].remaining} + 3'd1;
    assign bypass_mask = bypass_taken ? entry_select(allocate_pointer) : '0;

    // Drop the rest of an expired group at once, since it shares the deadline
    always_comb begin
        drop_mask = '0;
        if (drop_range) begin
            drop_mask = entry_select(issue_pointer);
        end else if (drop_late) begin
            for (int step = 0; step < 4; step++) begin
                if (3'(step) < drop_late_count) begin
                    drop_mask = drop_mask | entry_select(ring_add(issue_pointer, 3'(step)));
                end
            end
        end
    end

    assign issue_clear_mask = drop_mask | (issue_taken ? entry_select(issue_pointer) : '0);

    // Advance the issue pointer and hold a burst that follows a 4 KB boundary
    always_ff @(posedge clk) begin
        if (reset) begin
            issue_pointer <= 5'd0;
            second_active <= 1'b0;
        end else if (second_active) begin
            if (request_taken) begin
                second_active <= 1'b0;
            end
        end else if (issue_taken) begin
            issue_pointer <= ring_add(issue_pointer, 3'd1);
            second_active <= ring_entry[issue_pointer].split;
        end else if (bypass_taken) begin
            issue_pointer <= ring_add(allocate_pointer, 3'd1);
            second_active <= candidate_split[0];
        end else if (drop_range) begin
            issue_pointer <= ring_add(issue_pointer, 3'd1);
        end else if (drop_late) begin
            issue_pointer <= ring_add(issue_pointer, drop_late_count);
        end
    end

    always_ff @(posedge clk) begin
        if (issue_taken) begin
            second_page <= ring_entry[issue_pointer].address[34:7];
            second_length <= ring_entry[issue_pointer].second_length;
        end else if (bypass_taken) begin
            second_page <= candidate_address[0][34:7];
            second_length <= candidate_second_length[0];
        end
    end

    // Walk the return pointer over issued entries, skipping dropped ones
    logic               return_ready;
    logic               return_skip;
    logic [ENTRIES-1:0] skip_mask;
    logic [ENTRIES-1:0] written_mask;

    assign return_ready = entry_valid[return_pointer] & ~entry_pending[return_pointer];
    assign return_skip = return_ready & entry_dropped[return_pointer];
    assign return_valid = return_ready & ~entry_dropped[return_pointer];
    assign return_entry = return_pointer;
    assign return_offset = ring_entry[return_pointer].source[4:0];
    assign skip_mask = return_skip ? entry_select(return_pointer) : '0;
    assign written_mask = return_written ? entry_select(return_written_entry) : '0;

    always_ff @(posedge clk) begin
        if (reset) begin
            return_pointer <= 5'd0;
        end else if (return_skip | return_advance) begin
            return_pointer <= ring_add(return_pointer, 3'd1);
        end
    end

    // Hand finished entries to the scorer in ring order
    logic [ENTRIES-1:0] take_mask;

    assign score_valid = entry_valid[head_pointer] & entry_done[head_pointer];
    assign score_entry = head_pointer;
    assign score_anchor = ring_entry[head_pointer].anchor;
    assign score_source = ring_entry[head_pointer].source;
    assign score_last = ring_entry[head_pointer].remaining == 2'd0;
    assign score_dropped = entry_dropped[head_pointer];
    assign take_mask = score_take ? entry_select(head_pointer) : '0;

    always_ff @(posedge clk) begin
        if (reset) begin
            head_pointer <= 5'd0;
            allocate_pointer <= 5'd0;
            occupancy <= 6'd0;
        end else begin
            if (score_take) begin
                head_pointer <= ring_add(head_pointer, 3'd1);
            end
            allocate_pointer <= ring_add(allocate_pointer, allocate_count);
            occupancy <= occupancy + {3'd0, allocate_count} - {5'd0, score_take};
        end
    end

    // Update the state bits of every entry
    always_ff @(posedge clk) begin
        if (reset) begin
            entry_valid <= '0;
            entry_pending <= '0;
            entry_dropped <= '0;
            entry_done <= '0;
        end else begin
            entry_valid <= (entry_valid | allocate_mask) & ~take_mask;
            entry_pending <= (entry_pending | (allocate_mask & ~bypass_mask)) & ~issue_clear_mask;
            entry_dropped <= (entry_dropped & ~allocate_mask) | drop_mask;
            entry_done <= (entry_done & ~allocate_mask) | skip_mask | written_mask;
        end
    end

    // Age waiting entries for the AR deadline
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_age
        always_ff @(posedge clk) begin
            if (allocate_mask[entry]) begin
                entry_age[entry] <= 2'd0;
            end else if (entry_pending[entry] && entry_age[entry] != 2'd3) begin
                entry_age[entry] <= entry_age[entry] + 2'd1;
            end
        end
    end

    // Register the counter pulses
    always_ff @(posedge clk) begin
        if (reset) begin
            count_fetch <= 1'b0;
            count_drop_late <= 3'd0;
            count_drop_fetch_full <= 3'd0;
            count_drop_range <= 1'b0;
        end else begin
            count_fetch <= issue_taken | bypass_taken;
            count_drop_late <= drop_late ? drop_late_count : 3'd0;
            count_drop_fetch_full <= cand_valid ? candidate_count - allocate_count : 3'd0;
            count_drop_range <= drop_range;
        end
    end

    assign idle = (occupancy == 6'd0) & ~second_active;

endmodule
