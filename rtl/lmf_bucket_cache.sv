// Bucket cache

module lmf_bucket_cache #(
    parameter int MISS_ENTRIES = 32
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,

    input  logic             select_valid,
    input  logic [7:0]       select_set,
    input  logic [11:0]      select_tag,
    input  logic [39:0]      select_start,
    input  logic             check_valid,
    input  logic [23:0]      check_value,

    input  logic             enable,
    input  logic [39:5]      table_base,
    input  logic [4:0]       table_size,
    input  logic             flush_start,

    output logic             cand_valid,
    output logic [3:0]       cand_mask,
    output logic [3:0][39:0] cand_start,
    output logic [39:0]      cand_anchor,
    output logic             cand_deadline,

    output logic             fill_valid,
    output logic [39:5]      fill_addr,
    input  logic             fill_ready,
    input  logic             fill_data_valid,
    input  logic [255:0]     fill_data,
    output logic             fill_data_ready,

    output logic             wb_valid,
    output logic [39:5]      wb_addr,
    output logic [255:0]     wb_data,
    input  logic             wb_ready,
    input  logic             wb_done,

    output logic             initializing,
    output logic             flushing,
    output logic             flushed,
    output logic             idle,

    output logic             count_hit,
    output logic             count_miss,
    output logic             count_drop_credit,
    output logic             count_drop_miss_full
);

    localparam int ENTRY_BITS = $clog2(MISS_ENTRIES);
    localparam int WRITE_ENTRIES = 8;
    localparam int CREDIT_BITS = $clog2(WRITE_ENTRIES + 1);
    localparam int WRITEBACK_ENTRIES = 2;
    localparam int PENDING_WRITES = 16;
    localparam int REPLAY_WAIT = 8;
    localparam int FILL_SLOTS = 2;

    localparam logic [1:0] KIND_ANCHOR = 2'd0;
    localparam logic [1:0] KIND_REPLAY = 2'd1;
    localparam logic [1:0] KIND_INSTALL = 2'd2;
    localparam logic [1:0] KIND_FLUSH = 2'd3;

    // Tag row: way w in bits [14w+13:14w] = {dirty, valid, tag}, pointer in [57:56]
    function automatic logic row_valid(input logic [63:0] row, input logic [1:0] way);
        return row[14 * way + 12];
    endfunction

    function automatic logic row_dirty(input logic [63:0] row, input logic [1:0] way);
        return row[14 * way + 13];
    endfunction

    function automatic logic [11:0] row_tag(input logic [63:0] row, input logic [1:0] way);
        return row[14 * way +: 12];
    endfunction

    function automatic logic [1:0] encode_way(input logic [3:0] onehot);
        logic [1:0] index;
        index = 2'd0;
        for (int way = 0; way < 4; way++) begin
            if (onehot[way]) begin
                index = index | 2'(way);
            end
        end
        return index;
    endfunction

    // The tag from the anchor is already cut to TABLE_SIZE; the mask keeps the
    // DRAM address inside the table whatever the tag register holds.
    logic [19:0] bucket_mask;

    assign bucket_mask = ~(20'hFFFFF << table_size);

    function automatic logic [39:5] bucket_address(
        input logic [39:5] base,
        input logic [19:0] mask,
        input logic [11:0] tag,
        input logic [7:0]  set
    );
        return base + {15'd0, {tag, set} & mask};
    endfunction

    // ------------------------------------------------------------------
    // Initialization and flush control

    logic       init_active;
    logic [7:0] init_count;
    logic [9:0] flush_index;
    logic       flush_issued_all;
    logic       flush_end;

    assign initializing = init_active;

    always_ff @(posedge clk) begin
        if (reset) begin
            init_active <= 1'b1;
            init_count <= 8'd0;
        end else if (init_active) begin
            init_count <= init_count + 8'd1;
            if (init_count == 8'd255) begin
                init_active <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Pipeline and table state

    logic                         a_valid;
    logic [1:0]                   a_kind;
    logic [7:0]                   a_set;
    logic [11:0]                  a_tag;
    logic [39:0]                  a_start;
    logic [23:0]                  a_check;
    logic [ENTRY_BITS-1:0]        a_entry;
    logic [1:0]                   a_way;
    logic                         a_fill_slot;
    logic                         a_queue_valid;
    logic [7:0]                   a_queue_set;
    logic [11:0]                  a_queue_tag;
    logic [39:0]                  a_queue_start;

    logic                         b_valid;
    logic [1:0]                   b_kind;
    logic [7:0]                   b_set;
    logic [11:0]                  b_tag;
    logic [39:0]                  b_start;
    logic [23:0]                  b_check;
    logic [ENTRY_BITS-1:0]        b_entry;
    logic [1:0]                   b_way;
    logic                         b_fill_slot;
    logic                         b_waiting;
    logic [ENTRY_BITS-1:0]        b_tail;
    logic                         b_copy_row_valid;
    logic [63:0]                  b_copy_row;
    logic                         b_copy_data_valid;
    logic [1:0]                   b_copy_way;
    logic [3:0][63:0]             b_copy_data;
    logic                         b_queue_valid;
    logic [7:0]                   b_queue_set;
    logic [11:0]                  b_queue_tag;
    logic [39:0]                  b_queue_start;
    logic [1:0]                   b_queue_way;
    logic                         b_queue_way_valid;

    logic                         update_valid;
    logic [7:0]                   update_set;
    logic [1:0]                   update_way;
    logic [3:0][63:0]             update_data;
    logic [3:0]                   update_mask;
    logic [63:0]                  update_row;
    logic                         update_row_write;
    logic                         update_credit_returned;

    logic [WRITE_ENTRIES-1:0]             write_valid;
    logic [WRITE_ENTRIES-1:0][7:0]        write_set;
    logic [WRITE_ENTRIES-1:0][1:0]        write_way;
    logic [WRITE_ENTRIES-1:0][3:0][63:0]  write_data;
    logic [WRITE_ENTRIES-1:0][3:0]        write_mask;
    logic [WRITE_ENTRIES-1:0][63:0]       write_row;
    logic [WRITE_ENTRIES-1:0]             write_row_write;
    logic [CREDIT_BITS-1:0]               credit_count;

    logic [MISS_ENTRIES-1:0]                  miss_valid;
    logic [MISS_ENTRIES-1:0]                  miss_head;
    logic [MISS_ENTRIES-1:0]                  miss_fill_issued;
    logic [MISS_ENTRIES-1:0]                  miss_wait_writeback;
    logic [MISS_ENTRIES-1:0]                  miss_installed;
    logic [MISS_ENTRIES-1:0]                  miss_issued;
    logic [MISS_ENTRIES-1:0]                  miss_pred_valid;
    logic [MISS_ENTRIES-1:0][ENTRY_BITS-1:0]  miss_pred;
    logic [MISS_ENTRIES-1:0]                  miss_tail;
    logic [MISS_ENTRIES-1:0][7:0]             miss_set;
    logic [MISS_ENTRIES-1:0][11:0]            miss_tag;
    logic [MISS_ENTRIES-1:0][39:0]            miss_start;
    logic [MISS_ENTRIES-1:0][23:0]            miss_check;
    logic [MISS_ENTRIES-1:0][1:0]             miss_way;
    logic                                     install_blocked;
    logic [7:0]                               blocked_set;

    logic                         added_valid;
    logic [7:0]                   added_set;
    logic [11:0]                  added_tag;
    logic [ENTRY_BITS-1:0]        added_entry;

    logic [FILL_SLOTS-1:0]                        fill_held;
    logic [FILL_SLOTS-1:0]                        fill_started;
    logic [FILL_SLOTS-1:0][255:0]                 fill_register;
    logic [FILL_SLOTS-1:0][ENTRY_BITS-1:0]        fill_entry;
    logic [FILL_SLOTS-1:0][7:0]                   fill_set;
    logic [FILL_SLOTS-1:0][11:0]                  fill_tag;

    logic [WRITEBACK_ENTRIES-1:0]          writeback_valid;
    logic [WRITEBACK_ENTRIES-1:0][7:0]     writeback_set;
    logic [WRITEBACK_ENTRIES-1:0][11:0]    writeback_tag;
    logic [WRITEBACK_ENTRIES-1:0][255:0]   writeback_data;
    logic                                  writeback_head;
    logic                                  writeback_tail;
    logic [PENDING_WRITES-1:0]             pending_valid;
    logic [PENDING_WRITES-1:0][19:0]       pending_bucket;
    logic [3:0]                            pending_head;
    logic [3:0]                            pending_tail;

    // ------------------------------------------------------------------
    // Edge 2: choose the operation that reads the SRAMs

    logic                  update_coalesces;
    logic                  credit_ok;
    logic                  spare_credit;
    logic [MISS_ENTRIES-1:0] replay_ready;
    logic                  replay_any;
    logic [ENTRY_BITS-1:0] replay_index;
    logic                  set_has_replays;
    logic [1:0]            pushes_in_flight;
    logic [1:0]            writeback_free;
    logic                  writeback_room;
    logic                  install_slot;
    logic                  install_slot_found;
    logic                  install_ready;
    logic                  flush_ready;
    logic                  maintenance_wanted;
    logic [1:0]            maintenance_kind;
    logic [7:0]            maintenance_set;
    logic [11:0]           maintenance_tag;
    logic [39:0]           maintenance_start;
    logic [23:0]           maintenance_check;
    logic [ENTRY_BITS-1:0] maintenance_entry;
    logic [1:0]            maintenance_way;
    logic [2:0]            replay_wait;
    logic                  replay_starved;
    logic                  select_queued;
    logic                  compare_wanted;
    logic                  anchor_take;
    logic                  queue_take;
    logic                  maintenance_take;
    logic                  anchor_skip;
    logic                  operation_read;
    logic [7:0]            sram_address;

    logic [WRITE_ENTRIES-1:0] merge_match;

    always_comb begin
        for (int index = 0; index < WRITE_ENTRIES; index++) begin
            merge_match[index] = write_valid[index]
                && write_set[index] == update_set
                && write_way[index] == update_way;
        end
    end

    assign update_coalesces = update_valid && merge_match != '0;

    assign credit_ok = (credit_count != '0) || update_coalesces;

    // Maintenance leaves the last credit to anchors, which are dropped
    // without one, while maintenance only waits.
    assign spare_credit = (credit_count > CREDIT_BITS'(1))
        || (credit_count == CREDIT_BITS'(1) && update_coalesces);

    // Pick the oldest-numbered entry ready to replay
    always_comb begin
        replay_any = 1'b0;
        replay_index = '0;
        for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
            replay_ready[entry] = miss_valid[entry] && miss_installed[entry]
                && !miss_issued[entry] && !miss_pred_valid[entry];
            if (replay_ready[entry]) begin
                replay_any = 1'b1;
                replay_index = ENTRY_BITS'(entry);
            end
        end
    end

    // An install whose victim still has anchors to replay is held back at
    // edge 4; installs then wait until no replay of that set is pending.
    always_comb begin
        set_has_replays = 1'b0;
        for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
            if (miss_valid[entry] && miss_installed[entry] && miss_set[entry] == blocked_set) begin
                set_has_replays = 1'b1;
            end
        end
    end

    // Keep a write-back entry for every install or flush in flight
    assign pushes_in_flight = 2'(a_valid && a_kind[1]) + 2'(b_valid && b_kind[1]);
    assign writeback_free = 2'(!writeback_valid[0]) + 2'(!writeback_valid[1]);
    assign writeback_room = writeback_free > pushes_in_flight;

    // Pick a held fill that has no install in flight
    assign install_slot_found = |(fill_held & ~fill_started);
    assign install_slot = !(fill_held[0] && !fill_started[0]);

    assign install_ready = install_slot_found && !install_blocked && writeback_room;
    assign flush_ready = flushing && !flush_issued_all && writeback_room;
    assign maintenance_wanted = install_ready || replay_any || flush_ready;

    always_comb begin
        maintenance_kind = KIND_FLUSH;
        maintenance_set = flush_index[9:2];
        maintenance_tag = miss_tag[replay_index];
        maintenance_start = miss_start[replay_index];
        maintenance_check = miss_check[replay_index];
        maintenance_entry = replay_index;
        maintenance_way = flush_index[1:0];
        if (install_ready) begin
            maintenance_kind = KIND_INSTALL;
            maintenance_set = fill_set[install_slot];
            maintenance_tag = fill_tag[install_slot];
            maintenance_entry = fill_entry[install_slot];
        end else if (replay_any) begin
            maintenance_kind = KIND_REPLAY;
            maintenance_set = miss_set[replay_index];
        end
    end

    // An anchor behind a live miss entry of its bucket is queued without a
    // compare or a credit. The entry that retires at this edge is left out,
    // because the queued anchor takes the bucket's way from the table at edge 3.
    logic [MISS_ENTRIES-1:0] retiring;

    always_comb begin
        for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
            retiring[entry] = b_valid && b_kind == KIND_REPLAY && b_entry == ENTRY_BITS'(entry);
        end
    end

    always_comb begin
        select_queued = 1'b0;
        for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
            if (miss_valid[entry] && !retiring[entry]
                && miss_set[entry] == select_set && miss_tag[entry] == select_tag) begin
                select_queued = 1'b1;
            end
        end
    end

    assign compare_wanted = select_valid && !select_queued;
    assign queue_take = select_valid && select_queued && !init_active;

    // Maintenance takes every slot that no anchor compare needs; after
    // REPLAY_WAIT such compares it takes the slot and the anchor is dropped.
    assign replay_starved = replay_wait == 3'(REPLAY_WAIT - 1);
    assign anchor_take = compare_wanted && !init_active && credit_ok
        && !(maintenance_wanted && spare_credit && replay_starved);
    assign maintenance_take = maintenance_wanted && spare_credit && !init_active
        && (!compare_wanted || replay_starved);

    always_ff @(posedge clk) begin
        if (reset || maintenance_take || !maintenance_wanted) begin
            replay_wait <= 3'd0;
        end else if (compare_wanted && credit_ok && !replay_starved) begin
            replay_wait <= replay_wait + 3'd1;
        end
    end

    // Skip the read when the whole bucket and its tag row are forwarded
    always_comb begin
        logic [3:0] update_tag_hit;
        logic [3:0] buffer_tag_hit;
        logic [3:0] data_present;
        logic       update_row_here;
        update_row_here = update_valid && update_set == select_set;
        update_tag_hit = '0;
        buffer_tag_hit = '0;
        data_present = '0;
        for (int way = 0; way < 4; way++) begin
            update_tag_hit[way] = update_row_here && row_valid(update_row, 2'(way))
                && row_tag(update_row, 2'(way)) == select_tag;
            if (update_row_here && update_way == 2'(way)) begin
                data_present[way] = 1'b1;
            end
            for (int index = 0; index < WRITE_ENTRIES; index++) begin
                if (write_valid[index] && write_set[index] == select_set) begin
                    if (row_valid(write_row[index], 2'(way))
                        && row_tag(write_row[index], 2'(way)) == select_tag) begin
                        buffer_tag_hit[way] = 1'b1;
                    end
                    if (write_way[index] == 2'(way)) begin
                        data_present[way] = 1'b1;
                    end
                end
            end
        end
        if (update_row_here) begin
            anchor_skip = |(update_tag_hit & data_present);
        end else begin
            anchor_skip = |(buffer_tag_hit & data_present);
        end
    end

    assign operation_read = maintenance_take || (anchor_take && !anchor_skip);

    // ------------------------------------------------------------------
    // Stage A: registered at edge 2

    always_ff @(posedge clk) begin
        if (reset) begin
            a_valid <= 1'b0;
            a_queue_valid <= 1'b0;
        end else begin
            a_valid <= anchor_take || maintenance_take;
            a_queue_valid <= queue_take;
        end
    end

    always_ff @(posedge clk) begin
        a_queue_set <= select_set;
        a_queue_tag <= select_tag;
        a_queue_start <= select_start;
    end

    always_ff @(posedge clk) begin
        if (anchor_take) begin
            a_kind <= KIND_ANCHOR;
            a_set <= select_set;
            a_tag <= select_tag;
            a_start <= select_start;
        end else begin
            a_kind <= maintenance_kind;
            a_set <= maintenance_set;
            a_tag <= maintenance_tag;
            a_start <= maintenance_start;
        end
        a_check <= maintenance_check;
        a_entry <= maintenance_entry;
        a_way <= maintenance_way;
        a_fill_slot <= install_slot;
    end

    // ------------------------------------------------------------------
    // Stage A: copy the forwarded row and bucket, search the miss table

    logic                  forward_row_valid;
    logic [63:0]           forward_row;
    logic [1:0]            forward_target;
    logic                  forward_target_valid;
    logic                  forward_data_valid;
    logic [3:0][63:0]      forward_data;
    logic                  waiting_found;
    logic [ENTRY_BITS-1:0] waiting_tail;
    logic                  waiting_way_valid;
    logic [1:0]            waiting_way;

    always_comb begin
        forward_row_valid = 1'b0;
        forward_row = update_row;
        if (update_valid && update_set == a_set) begin
            forward_row_valid = 1'b1;
        end else begin
            for (int index = WRITE_ENTRIES - 1; index >= 0; index--) begin
                if (write_valid[index] && write_set[index] == a_set) begin
                    forward_row_valid = 1'b1;
                    forward_row = write_row[index];
                end
            end
        end
    end

    always_comb begin
        forward_target = a_way;
        forward_target_valid = 1'b1;
        if (a_kind == KIND_INSTALL) begin
            forward_target = forward_row[57:56];
        end else if (a_kind != KIND_FLUSH) begin
            forward_target_valid = 1'b0;
            for (int way = 0; way < 4; way++) begin
                if (row_valid(forward_row, 2'(way)) && row_tag(forward_row, 2'(way)) == a_tag) begin
                    forward_target = 2'(way);
                    forward_target_valid = 1'b1;
                end
            end
        end
    end

    always_comb begin
        forward_data_valid = 1'b0;
        forward_data = update_data;
        if (forward_row_valid && forward_target_valid) begin
            if (update_valid && update_set == a_set && update_way == forward_target) begin
                forward_data_valid = 1'b1;
            end else begin
                for (int index = 0; index < WRITE_ENTRIES; index++) begin
                    if (write_valid[index] && write_set[index] == a_set
                        && write_way[index] == forward_target) begin
                        forward_data_valid = 1'b1;
                        forward_data = write_data[index];
                    end
                end
            end
        end
    end

    // Search for a queued anchor when there is one, else for the operation.
    // The entry that a replay in stage B retires at this edge is left out.
    logic [7:0]  search_set;
    logic [11:0] search_tag;

    assign search_set = a_queue_valid ? a_queue_set : a_set;
    assign search_tag = a_queue_valid ? a_queue_tag : a_tag;

    // The retiring entry still gives the way, for a queued anchor that finds
    // no tail at edge 4.
    always_comb begin
        waiting_found = 1'b0;
        waiting_tail = '0;
        waiting_way_valid = 1'b0;
        waiting_way = '0;
        for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
            if (miss_valid[entry] && miss_set[entry] == search_set && miss_tag[entry] == search_tag) begin
                if (!retiring[entry]) begin
                    waiting_found = 1'b1;
                    if (miss_tail[entry]) begin
                        waiting_tail = ENTRY_BITS'(entry);
                    end
                end
                if (miss_installed[entry]) begin
                    waiting_way_valid = 1'b1;
                    waiting_way = miss_way[entry];
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Stage B: registered at edge 3

    logic copy_clock;

    lmf_clock_gate u_copy_gate (
        .clk       (clk),
        .enable    (a_valid),
        .scan_en   (scan_en),
        .gated_clk (copy_clock)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            b_valid <= 1'b0;
            b_queue_valid <= 1'b0;
        end else begin
            b_valid <= a_valid;
            b_queue_valid <= a_queue_valid;
        end
    end

    always_ff @(posedge clk) begin
        b_queue_set <= a_queue_set;
        b_queue_tag <= a_queue_tag;
        b_queue_start <= a_queue_start;
        b_queue_way <= waiting_way;
        b_queue_way_valid <= waiting_way_valid;
    end

    always_ff @(posedge clk) begin
        b_kind <= a_kind;
        b_set <= a_set;
        b_tag <= a_tag;
        b_start <= a_start;
        b_check <= a_check;
        b_entry <= a_entry;
        b_way <= a_way;
        b_fill_slot <= a_fill_slot;
        b_waiting <= (a_queue_valid || a_kind == KIND_ANCHOR) && waiting_found;
        b_tail <= waiting_tail;
        b_copy_row_valid <= forward_row_valid;
        b_copy_data_valid <= forward_data_valid;
        b_copy_way <= forward_target;
    end

    always_ff @(posedge copy_clock) begin
        b_copy_row <= forward_row;
        b_copy_data <= forward_data;
    end

    // ------------------------------------------------------------------
    // SRAM port: reads first, write-buffer drains in free cycles

    logic                         drain_go;
    logic [$clog2(WRITE_ENTRIES)-1:0] drain_index;
    logic                         drain_found;
    logic [3:0][3:0]              slot_write_enable;
    logic [3:0][63:0]             slot_write_data;
    logic                         tag_ce;
    logic                         tag_we;
    logic [7:0]                   tag_address;
    logic [63:0]                  tag_write_data;
    logic [63:0]                  tag_read_data;
    logic [63:0]                  tag_read_register;
    logic                         tag_read_pending;
    logic                         tag_clock;

    always_comb begin
        drain_found = 1'b0;
        drain_index = '0;
        for (int index = WRITE_ENTRIES - 1; index >= 0; index--) begin
            if (write_valid[index] && (write_mask[index] != 4'd0 || write_row_write[index])) begin
                drain_found = 1'b1;
                drain_index = $clog2(WRITE_ENTRIES)'(index);
            end
        end
    end

    assign drain_go = drain_found && !operation_read && !init_active;

    always_comb begin
        if (!operation_read) begin
            sram_address = write_set[drain_index];
        end else if (anchor_take) begin
            sram_address = select_set;
        end else begin
            sram_address = maintenance_set;
        end
    end

    always_comb begin
        for (int slot = 0; slot < 4; slot++) begin
            slot_write_data[slot] = write_data[drain_index][slot];
            for (int way = 0; way < 4; way++) begin
                slot_write_enable[slot][way] = drain_go && write_mask[drain_index][slot]
                    && write_way[drain_index] == 2'(way);
            end
        end
    end

    assign tag_ce = operation_read || init_active || (drain_go && write_row_write[drain_index]);
    assign tag_we = init_active || (drain_go && write_row_write[drain_index]);
    assign tag_address = init_active ? init_count : sram_address;
    assign tag_write_data = init_active ? 64'd0 : write_row[drain_index];

    lmf_sram_256x64 u_tag_ram (
        .clk   (clk),
        .ce    (tag_ce),
        .we    (tag_we),
        .addr  (tag_address),
        .wdata (tag_write_data),
        .rdata (tag_read_data)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            tag_read_pending <= 1'b0;
        end else begin
            tag_read_pending <= operation_read;
        end
    end

    lmf_clock_gate u_tag_gate (
        .clk       (clk),
        .enable    (tag_read_pending),
        .scan_en   (scan_en),
        .gated_clk (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
        tag_read_register <= tag_read_data;
    end

    // ------------------------------------------------------------------
    // Edge 4: tag compare, way select, forwarding

    logic [63:0]      compare_row;
    logic             update_row_match;
    logic [3:0]       tag_hit;
    logic             bucket_hit;
    logic [3:0]       compare_way;
    logic [1:0]       compare_way_index;
    logic             update_select;
    logic             copy_select;
    logic [23:0]      compare_check;
    logic [3:0][63:0] slot_entry;
    logic [3:0]       slot_candidate;

    assign update_row_match = update_valid && update_set == b_set;
    assign compare_check = (b_kind == KIND_ANCHOR) ? check_value : b_check;

    always_comb begin
        if (update_row_match) begin
            compare_row = update_row;
        end else if (b_copy_row_valid) begin
            compare_row = b_copy_row;
        end else begin
            compare_row = tag_read_register;
        end
    end

    always_comb begin
        for (int way = 0; way < 4; way++) begin
            tag_hit[way] = row_valid(compare_row, 2'(way)) && row_tag(compare_row, 2'(way)) == b_tag;
        end
    end

    assign bucket_hit = |tag_hit;

    always_comb begin
        case (b_kind)
            KIND_INSTALL: compare_way = 4'b0001 << compare_row[57:56];
            KIND_FLUSH:   compare_way = 4'b0001 << b_way;
            default:      compare_way = tag_hit;
        endcase
    end

    assign compare_way_index = encode_way(compare_way);
    assign update_select = update_row_match && compare_way[update_way];
    assign copy_select = !update_select && b_copy_data_valid && compare_way[b_copy_way];

    lmf_cache_slot u_slot0 (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .read_enable   (operation_read),
        .write_enable  (slot_write_enable[0]),
        .address       (sram_address),
        .write_data    (slot_write_data[0]),
        .anchor_start  (b_start),
        .anchor_check  (compare_check),
        .way_hit       (compare_way),
        .update_select (update_select),
        .update_entry  (update_data[0]),
        .copy_select   (copy_select),
        .copy_entry    (b_copy_data[0]),
        .entry         (slot_entry[0]),
        .candidate     (slot_candidate[0])
    );

    lmf_cache_slot u_slot1 (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .read_enable   (operation_read),
        .write_enable  (slot_write_enable[1]),
        .address       (sram_address),
        .write_data    (slot_write_data[1]),
        .anchor_start  (b_start),
        .anchor_check  (compare_check),
        .way_hit       (compare_way),
        .update_select (update_select),
        .update_entry  (update_data[1]),
        .copy_select   (copy_select),
        .copy_entry    (b_copy_data[1]),
        .entry         (slot_entry[1]),
        .candidate     (slot_candidate[1])
    );

    lmf_cache_slot u_slot2 (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .read_enable   (operation_read),
        .write_enable  (slot_write_enable[2]),
        .address       (sram_address),
        .write_data    (slot_write_data[2]),
        .anchor_start  (b_start),
        .anchor_check  (compare_check),
        .way_hit       (compare_way),
        .update_select (update_select),
        .update_entry  (update_data[2]),
        .copy_select   (copy_select),
        .copy_entry    (b_copy_data[2]),
        .entry         (slot_entry[2]),
        .candidate     (slot_candidate[2])
    );

    lmf_cache_slot u_slot3 (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .read_enable   (operation_read),
        .write_enable  (slot_write_enable[3]),
        .address       (sram_address),
        .write_data    (slot_write_data[3]),
        .anchor_start  (b_start),
        .anchor_check  (compare_check),
        .way_hit       (compare_way),
        .update_select (update_select),
        .update_entry  (update_data[3]),
        .copy_select   (copy_select),
        .copy_entry    (b_copy_data[3]),
        .entry         (slot_entry[3]),
        .candidate     (slot_candidate[3])
    );

    // ------------------------------------------------------------------
    // Edge 4: candidates newest first and the oldest entry

    logic [3:0][3:0] greater;
    logic [3:0][3:0] equal;
    logic [3:0][3:0] newer;
    logic [3:0]      oldest;
    logic [3:0][1:0] rank;
    logic [2:0]      candidate_count;
    logic [3:0]      next_cand_mask;
    logic [3:0][39:0] next_cand_start;
    logic [3:0][63:0] inserted;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                greater[i][j] = slot_entry[i][39:0] > slot_entry[j][39:0];
                equal[i][j] = slot_entry[i][39:0] == slot_entry[j][39:0];
            end
        end
    end

    // Candidates go newest first with ties to the lower slot, while the
    // replaced entry is the oldest with ties to the lower slot.
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            oldest[i] = 1'b1;
            rank[i] = 2'd0;
            for (int j = 0; j < 4; j++) begin
                newer[i][j] = (i != j) && (greater[i][j] || (equal[i][j] && i < j));
            end
        end
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                if (j != i) begin
                    oldest[i] = oldest[i] & (greater[j][i] || (equal[i][j] && i < j));
                    rank[i] = rank[i] + 2'(slot_candidate[j] & newer[j][i]);
                end
            end
        end
    end

    always_comb begin
        candidate_count = 3'd0;
        for (int i = 0; i < 4; i++) begin
            candidate_count = candidate_count + 3'(slot_candidate[i]);
        end
        for (int position = 0; position < 4; position++) begin
            next_cand_mask[position] = candidate_count > 3'(position);
            next_cand_start[position] = 40'd0;
            for (int i = 0; i < 4; i++) begin
                if (slot_candidate[i] && rank[i] == 2'(position)) begin
                    next_cand_start[position] = next_cand_start[position] | slot_entry[i][39:0];
                end
            end
        end
    end

    always_comb begin
        for (int slot = 0; slot < 4; slot++) begin
            inserted[slot] = oldest[slot] ? {compare_check, b_start} : slot_entry[slot];
        end
    end

    // ------------------------------------------------------------------
    // Edge 4: outcome of the operation

    logic                  anchor_op;
    logic                  replay_op;
    logic                  install_op;
    logic                  install_held;
    logic                  victim_busy;
    logic                  flush_op;
    logic [7:0]            entry_set;
    logic [11:0]           entry_tag;
    logic [39:0]           entry_start;
    logic                  entry_wanted;
    logic                  queue_alone;
    logic                  anchor_waiting;
    logic [ENTRY_BITS-1:0] anchor_tail;
    logic                  anchor_misses;
    logic                  anchor_hits;
    logic                  victim_valid;
    logic                  victim_dirty;
    logic [11:0]           victim_tag;
    logic                  result_write;
    logic                  result_coalesces;
    logic                  return_credit;
    logic                  early_credit;
    logic                  writeback_push;
    logic                  free_found;
    logic [ENTRY_BITS-1:0] free_index;
    logic                  miss_allocate;
    logic                  drop_miss_full;
    logic [3:0][63:0]      result_data;
    logic [3:0]            result_mask;
    logic [63:0]           result_row;
    logic                  result_row_write;

    assign anchor_op = b_valid && b_kind == KIND_ANCHOR;
    assign replay_op = b_valid && b_kind == KIND_REPLAY;
    // Find replays still pending on the victim way. A queued anchor taking
    // its entry at this edge counts, because the table does not show it yet.
    always_comb begin
        victim_busy = b_queue_valid && b_queue_way_valid && b_queue_set == b_set
            && b_queue_way == compare_way_index;
        for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
            if (miss_valid[entry] && miss_installed[entry] && miss_set[entry] == b_set
                && miss_way[entry] == compare_way_index) begin
                victim_busy = 1'b1;
            end
        end
    end

    assign install_op = b_valid && b_kind == KIND_INSTALL && !victim_busy;
    assign install_held = b_valid && b_kind == KIND_INSTALL && victim_busy;
    assign flush_op = b_valid && b_kind == KIND_FLUSH;

    // Take the miss-table fields from the queued anchor when there is one
    assign entry_set = b_queue_valid ? b_queue_set : b_set;
    assign entry_tag = b_queue_valid ? b_queue_tag : b_tag;
    assign entry_start = b_queue_valid ? b_queue_start : b_start;

    // An anchor one cycle behind a miss on its bucket finds the new entry here
    always_comb begin
        anchor_waiting = b_waiting;
        anchor_tail = b_tail;
        if (added_valid && added_set == entry_set && added_tag == entry_tag) begin
            anchor_waiting = 1'b1;
            anchor_tail = added_entry;
        end
    end

    // A queued anchor whose bucket's entries all retired on the way here
    // becomes a replay of its own, on the way those entries had.
    assign queue_alone = b_queue_valid && !anchor_waiting;

    assign anchor_misses = anchor_op && (anchor_waiting || !bucket_hit);
    assign anchor_hits = anchor_op && !anchor_misses;

    assign victim_valid = row_valid(compare_row, compare_way_index);
    assign victim_dirty = row_dirty(compare_row, compare_way_index);
    assign victim_tag = row_tag(compare_row, compare_way_index);

    assign result_write = anchor_hits || replay_op || install_op || (flush_op && victim_valid);
    assign return_credit = b_valid && !result_write;

    // An update that will merge into a live entry of its (set, way) gives its
    // credit back here. Entries of the stage-B set are pinned, so the target
    // cannot be freed before the merge.
    always_comb begin
        result_coalesces = update_valid && update_set == b_set && update_way == compare_way_index;
        for (int index = 0; index < WRITE_ENTRIES; index++) begin
            if (write_valid[index] && write_set[index] == b_set
                && write_way[index] == compare_way_index) begin
                result_coalesces = 1'b1;
            end
        end
    end

    assign early_credit = result_write && result_coalesces;
    assign writeback_push = (install_op || flush_op) && victim_valid && victim_dirty;

    always_comb begin
        free_found = 1'b0;
        free_index = '0;
        for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
            if (!miss_valid[entry]) begin
                free_found = 1'b1;
                free_index = ENTRY_BITS'(entry);
            end
        end
    end

    assign entry_wanted = anchor_misses || b_queue_valid;
    assign miss_allocate = entry_wanted && free_found;
    assign drop_miss_full = entry_wanted && !free_found;

    always_comb begin
        result_data = inserted;
        result_mask = oldest;
        result_row = compare_row;
        result_row_write = 1'b0;
        if (install_op) begin
            result_data = fill_register[b_fill_slot];
            result_mask = 4'b1111;
            result_row[57:56] = compare_row[57:56] + 2'd1;
            result_row_write = 1'b1;
        end else if (flush_op) begin
            result_data = slot_entry;
            result_mask = 4'b0000;
            result_row_write = 1'b1;
        end else begin
            result_row_write = !victim_dirty;
        end

        // Write the way's field through constant selects. Yosys turns a
        // variable part-select here into a read that starts below bit 0 of
        // the new field, and Verilator returns such a read as zero.
        for (int way = 0; way < 4; way++) begin
            if (compare_way_index == 2'(way)) begin
                if (install_op) begin
                    result_row[14 * way +: 14] = {2'b01, b_tag};
                end else if (flush_op) begin
                    result_row[14 * way + 12 +: 2] = 2'b00;
                end else begin
                    result_row[14 * way + 13] = 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Update register

    logic update_clock;

    lmf_clock_gate u_update_gate (
        .clk       (clk),
        .enable    (result_write),
        .scan_en   (scan_en),
        .gated_clk (update_clock)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            update_valid <= 1'b0;
            update_credit_returned <= 1'b0;
        end else begin
            update_valid <= result_write;
            update_credit_returned <= early_credit;
        end
    end

    always_ff @(posedge update_clock) begin
        update_set <= b_set;
        update_way <= compare_way_index;
        update_data <= result_data;
        update_mask <= result_mask;
        update_row <= result_row;
        update_row_write <= result_row_write;
    end

    // ------------------------------------------------------------------
    // Write buffer: merge the update, drain, free

    logic [WRITE_ENTRIES-1:0] pinned;
    logic [WRITE_ENTRIES-1:0] write_free;
    logic [WRITE_ENTRIES-1:0] write_load;
    logic [WRITE_ENTRIES-1:0] write_allocate;
    logic [CREDIT_BITS-1:0]   freed_count;

    // Keep an entry while an operation of its set is entering or in stage A,
    // because that operation takes its forwarded copy at the next edge, and
    // while one is in stage B, whose update may merge into it. An entry can
    // be freed at its drain edge.
    always_comb begin
        for (int index = 0; index < WRITE_ENTRIES; index++) begin
            pinned[index] = (a_valid && a_set == write_set[index])
                || (b_valid && b_set == write_set[index])
                || (anchor_take && select_set == write_set[index])
                || (maintenance_take && maintenance_set == write_set[index]);
            write_free[index] = write_valid[index] && !pinned[index]
                && !(update_valid && merge_match[index])
                && ((write_mask[index] == 4'd0 && !write_row_write[index])
                    || (drain_go && drain_index == $clog2(WRITE_ENTRIES)'(index)));
        end
    end

    always_comb begin
        logic taken;
        taken = 1'b0;
        write_allocate = '0;
        for (int index = 0; index < WRITE_ENTRIES; index++) begin
            if (update_valid && !update_coalesces && !write_valid[index] && !taken) begin
                write_allocate[index] = 1'b1;
                taken = 1'b1;
            end
        end
        write_load = write_allocate | (merge_match & {WRITE_ENTRIES{update_valid}});
    end

    always_comb begin
        freed_count = '0;
        for (int index = 0; index < WRITE_ENTRIES; index++) begin
            freed_count = freed_count + CREDIT_BITS'(write_free[index]);
        end
    end

    for (genvar index = 0; index < WRITE_ENTRIES; index++) begin : gen_write
        logic data_clock;
        logic row_load;
        logic row_clock;

        lmf_clock_gate u_data_gate (
            .clk       (clk),
            .enable    (write_load[index]),
            .scan_en   (scan_en),
            .gated_clk (data_clock)
        );

        logic [3:0][63:0] data_register;
        logic [63:0]      row_register;

        always_ff @(posedge data_clock) begin
            data_register <= update_data;
        end

        assign write_data[index] = data_register;

        // Every entry of a set carries the newest tag row of that set
        assign row_load = update_valid
            && (write_allocate[index] || (write_valid[index] && write_set[index] == update_set));

        lmf_clock_gate u_row_gate (
            .clk       (clk),
            .enable    (row_load),
            .scan_en   (scan_en),
            .gated_clk (row_clock)
        );

        always_ff @(posedge row_clock) begin
            row_register <= update_row;
        end

        assign write_row[index] = row_register;

        // Reset holds the address, so the gate opens on an allocation alone
        logic address_clock;

        lmf_clock_gate u_address_gate (
            .clk       (clk),
            .enable    (!reset && write_allocate[index]),
            .scan_en   (scan_en),
            .gated_clk (address_clock)
        );

        always_ff @(posedge address_clock) begin
            write_set[index] <= update_set;
            write_way[index] <= update_way;
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                write_valid[index] <= 1'b0;
                write_mask[index] <= 4'd0;
                write_row_write[index] <= 1'b0;
            end else if (write_allocate[index]) begin
                write_valid[index] <= 1'b1;
                write_mask[index] <= update_mask;
                write_row_write[index] <= update_row_write;
            end else begin
                if (write_free[index]) begin
                    write_valid[index] <= 1'b0;
                end
                if (drain_go && drain_index == $clog2(WRITE_ENTRIES)'(index)) begin
                    write_mask[index] <= update_valid && merge_match[index] ? update_mask : 4'd0;
                    write_row_write[index] <= update_valid && merge_match[index] && update_row_write;
                end else if (update_valid && merge_match[index]) begin
                    write_mask[index] <= write_mask[index] | update_mask;
                    write_row_write[index] <= write_row_write[index] | update_row_write;
                end
            end
        end
    end

    // Credits: free entries not promised to an operation in flight
    always_ff @(posedge clk) begin
        if (reset) begin
            credit_count <= CREDIT_BITS'(WRITE_ENTRIES);
        end else begin
            credit_count <= credit_count
                - CREDIT_BITS'(anchor_take || maintenance_take)
                + CREDIT_BITS'(return_credit || early_credit)
                + CREDIT_BITS'(update_coalesces && !update_credit_returned)
                + freed_count;
        end
    end

    // ------------------------------------------------------------------
    // Miss table

    logic                  writeback_match;
    logic [19:0]           done_bucket;
    logic                  fill_choose;
    logic [ENTRY_BITS-1:0] fill_choice;
    logic                  fill_candidate_found;

    assign done_bucket = pending_bucket[pending_head];

    // A new fill waits for the B response of a write-back of its bucket
    always_comb begin
        writeback_match = 1'b0;
        for (int index = 0; index < WRITEBACK_ENTRIES; index++) begin
            if (writeback_valid[index] && writeback_set[index] == entry_set
                && writeback_tag[index] == entry_tag) begin
                writeback_match = 1'b1;
            end
        end
        for (int index = 0; index < PENDING_WRITES; index++) begin
            if (pending_valid[index] && pending_bucket[index] == {entry_tag, entry_set}
                && !(wb_done && pending_head == 4'(index))) begin
                writeback_match = 1'b1;
            end
        end
    end

    for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : gen_miss
        logic allocate;
        logic entry_clock;

        assign allocate = miss_allocate && free_index == ENTRY_BITS'(entry);

        lmf_clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (allocate),
            .scan_en   (scan_en),
            .gated_clk (entry_clock)
        );

        logic [7:0]            set_register;
        logic [11:0]           tag_register;
        logic [39:0]           start_register;
        logic [23:0]           check_register;
        logic [ENTRY_BITS-1:0] pred_register;
        logic                  installing;
        logic [1:0]            way_register;

        always_ff @(posedge entry_clock) begin
            set_register <= entry_set;
            tag_register <= entry_tag;
            start_register <= entry_start;
            check_register <= b_queue_valid ? check_value : compare_check;
            pred_register <= anchor_tail;
        end

        assign miss_set[entry] = set_register;
        assign miss_tag[entry] = tag_register;
        assign miss_start[entry] = start_register;
        assign miss_check[entry] = check_register;
        assign miss_pred[entry] = pred_register;
        assign miss_way[entry] = way_register;

        // Record the way the bucket was installed into
        assign installing = install_op && miss_valid[entry] && miss_set[entry] == b_set
            && miss_tag[entry] == b_tag;

        always_ff @(posedge clk) begin
            if (allocate) begin
                if (install_op && b_set == entry_set && b_tag == entry_tag) begin
                    way_register <= compare_way_index;
                end else if (queue_alone) begin
                    way_register <= b_queue_way;
                end else begin
                    way_register <= miss_way[anchor_tail];
                end
            end else if (installing) begin
                way_register <= compare_way_index;
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                miss_valid[entry] <= 1'b0;
                miss_head[entry] <= 1'b0;
                miss_fill_issued[entry] <= 1'b0;
                miss_wait_writeback[entry] <= 1'b0;
                miss_installed[entry] <= 1'b0;
                miss_issued[entry] <= 1'b0;
                miss_pred_valid[entry] <= 1'b0;
                miss_tail[entry] <= 1'b0;
            end else if (allocate) begin
                miss_valid[entry] <= 1'b1;
                miss_head[entry] <= !anchor_waiting && !queue_alone;
                miss_fill_issued[entry] <= 1'b0;
                miss_wait_writeback[entry] <= !anchor_waiting && !queue_alone && writeback_match;
                miss_installed[entry] <= queue_alone || (anchor_waiting && (miss_installed[anchor_tail]
                    || (install_op && b_set == entry_set && b_tag == entry_tag)));
                miss_issued[entry] <= 1'b0;
                miss_pred_valid[entry] <= anchor_waiting && !miss_issued[anchor_tail]
                    && !(maintenance_take && maintenance_kind == KIND_REPLAY
                         && replay_index == anchor_tail);
                miss_tail[entry] <= 1'b1;
            end else begin
                if (replay_op && b_entry == ENTRY_BITS'(entry)) begin
                    miss_valid[entry] <= 1'b0;
                end
                if (miss_allocate && anchor_waiting && anchor_tail == ENTRY_BITS'(entry)) begin
                    miss_tail[entry] <= 1'b0;
                end
                if (installing) begin
                    miss_installed[entry] <= 1'b1;
                end
                if (maintenance_take && maintenance_kind == KIND_REPLAY) begin
                    if (replay_index == ENTRY_BITS'(entry)) begin
                        miss_issued[entry] <= 1'b1;
                    end
                    if (miss_pred_valid[entry] && miss_pred[entry] == replay_index) begin
                        miss_pred_valid[entry] <= 1'b0;
                    end
                end
                if (fill_choose && fill_choice == ENTRY_BITS'(entry)) begin
                    miss_fill_issued[entry] <= 1'b1;
                end
                if (wb_done && miss_wait_writeback[entry]
                    && done_bucket == {miss_tag[entry], miss_set[entry]}) begin
                    miss_wait_writeback[entry] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            install_blocked <= 1'b0;
        end else if (install_held) begin
            install_blocked <= 1'b1;
        end else if (!set_has_replays) begin
            install_blocked <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            blocked_set <= 8'd0;
        end else if (install_held) begin
            blocked_set <= b_set;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            added_valid <= 1'b0;
        end else begin
            added_valid <= miss_allocate;
        end
    end

    always_ff @(posedge clk) begin
        added_set <= entry_set;
        added_tag <= entry_tag;
        added_entry <= free_index;
    end

    // ------------------------------------------------------------------
    // Fill requests, in the order their AR is accepted

    logic [MISS_ENTRIES-1:0][ENTRY_BITS-1:0] fill_order;
    logic [ENTRY_BITS-1:0]                   fill_order_head;
    logic [ENTRY_BITS-1:0]                   fill_order_tail;
    logic [ENTRY_BITS:0]                     fill_order_count;
    logic [ENTRY_BITS-1:0]                   fill_request_entry;
    logic                                    fill_staged;
    logic [ENTRY_BITS-1:0]                   fill_staged_entry;
    logic [7:0]                              fill_staged_set;
    logic [11:0]                             fill_staged_tag;
    logic                                    fill_advance;
    logic                                    fill_accept;
    logic                                    fill_capture;
    logic                                    capture_slot;

    always_comb begin
        fill_candidate_found = 1'b0;
        fill_choice = '0;
        for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
            if (miss_valid[entry] && miss_head[entry] && !miss_fill_issued[entry]
                && !miss_wait_writeback[entry]) begin
                fill_candidate_found = 1'b1;
                fill_choice = ENTRY_BITS'(entry);
            end
        end
    end

    // Register the pick, then the address sum, to keep the two apart
    assign fill_accept = fill_valid && fill_ready;
    assign fill_advance = fill_staged && (!fill_valid || fill_ready);
    assign fill_choose = fill_candidate_found && (!fill_staged || fill_advance);

    always_ff @(posedge clk) begin
        if (reset) begin
            fill_staged <= 1'b0;
        end else if (fill_choose) begin
            fill_staged <= 1'b1;
        end else if (fill_advance) begin
            fill_staged <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (fill_choose) begin
            fill_staged_entry <= fill_choice;
            fill_staged_set <= miss_set[fill_choice];
            fill_staged_tag <= miss_tag[fill_choice];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            fill_valid <= 1'b0;
        end else if (fill_advance) begin
            fill_valid <= 1'b1;
        end else if (fill_accept) begin
            fill_valid <= 1'b0;
        end
    end

    logic request_clock;

    lmf_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (fill_advance),
        .scan_en   (scan_en),
        .gated_clk (request_clock)
    );

    always_ff @(posedge request_clock) begin
        fill_addr <= bucket_address(table_base, bucket_mask, fill_staged_tag, fill_staged_set);
        fill_request_entry <= fill_staged_entry;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            fill_order_head <= '0;
            fill_order_tail <= '0;
            fill_order_count <= '0;
        end else begin
            if (fill_accept) begin
                fill_order_tail <= fill_order_tail + 1'b1;
            end
            if (fill_capture) begin
                fill_order_head <= fill_order_head + 1'b1;
            end
            fill_order_count <= fill_order_count + (ENTRY_BITS + 1)'(fill_accept)
                - (ENTRY_BITS + 1)'(fill_capture);
        end
    end

    for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : gen_fill_order
        logic order_clock;

        lmf_clock_gate u_order_gate (
            .clk       (clk),
            .enable    (fill_accept && fill_order_tail == ENTRY_BITS'(entry)),
            .scan_en   (scan_en),
            .gated_clk (order_clock)
        );

        always_ff @(posedge order_clock) begin
            fill_order[entry] <= fill_request_entry;
        end
    end

    // Fill data waits in a slot until its install is compared. Two slots let
    // the installs of fills returning close together follow each other.
    assign fill_data_ready = !(&fill_held) && !init_active;
    assign fill_capture = fill_data_valid && fill_data_ready;
    assign capture_slot = fill_held[0];

    for (genvar slot = 0; slot < FILL_SLOTS; slot++) begin : gen_fill
        logic load;
        logic data_clock;

        assign load = fill_capture && capture_slot == 1'(slot);

        always_ff @(posedge clk) begin
            if (reset) begin
                fill_held[slot] <= 1'b0;
                fill_started[slot] <= 1'b0;
            end else if (load) begin
                fill_held[slot] <= 1'b1;
                fill_started[slot] <= 1'b0;
            end else begin
                if (install_op && b_fill_slot == 1'(slot)) begin
                    fill_held[slot] <= 1'b0;
                end
                if (maintenance_take && maintenance_kind == KIND_INSTALL && install_slot == 1'(slot)) begin
                    fill_started[slot] <= 1'b1;
                end else if ((install_op || install_held) && b_fill_slot == 1'(slot)) begin
                    fill_started[slot] <= 1'b0;
                end
            end
        end

        lmf_clock_gate u_data_gate (
            .clk       (clk),
            .enable    (load),
            .scan_en   (scan_en),
            .gated_clk (data_clock)
        );

        logic [255:0]          data_register;
        logic [ENTRY_BITS-1:0] entry_register;
        logic [7:0]            set_register;
        logic [11:0]           tag_register;

        always_ff @(posedge data_clock) begin
            data_register <= fill_data;
            entry_register <= fill_order[fill_order_head];
            set_register <= miss_set[fill_order[fill_order_head]];
            tag_register <= miss_tag[fill_order[fill_order_head]];
        end

        assign fill_register[slot] = data_register;
        assign fill_entry[slot] = entry_register;
        assign fill_set[slot] = set_register;
        assign fill_tag[slot] = tag_register;
    end

    // ------------------------------------------------------------------
    // Write-back buffer and the writes awaiting B

    logic writeback_send;
    logic writeback_next;
    logic wb_addr_ready;

    // Register the address of the entry that is head after this edge. It is
    // ready one cycle after the entry loads.
    assign writeback_next = writeback_send ? !writeback_head : writeback_head;

    always_ff @(posedge clk) begin
        if (reset) begin
            wb_addr_ready <= 1'b0;
        end else begin
            wb_addr_ready <= writeback_valid[writeback_next];
        end
    end

    always_ff @(posedge clk) begin
        wb_addr <= bucket_address(table_base, bucket_mask, writeback_tag[writeback_next],
                                  writeback_set[writeback_next]);
    end

    assign wb_valid = wb_addr_ready && writeback_valid[writeback_head] && !pending_valid[pending_tail];
    assign wb_data = writeback_data[writeback_head];
    assign writeback_send = wb_valid && wb_ready;

    for (genvar index = 0; index < WRITEBACK_ENTRIES; index++) begin : gen_writeback
        logic load;
        logic data_clock;

        assign load = writeback_push && writeback_tail == 1'(index);

        lmf_clock_gate u_data_gate (
            .clk       (clk),
            .enable    (load),
            .scan_en   (scan_en),
            .gated_clk (data_clock)
        );

        logic [7:0]       set_register;
        logic [11:0]      tag_register;
        logic [3:0][63:0] data_register;

        always_ff @(posedge data_clock) begin
            set_register <= b_set;
            tag_register <= victim_tag;
            data_register <= slot_entry;
        end

        assign writeback_set[index] = set_register;
        assign writeback_tag[index] = tag_register;
        assign writeback_data[index] = data_register;

        always_ff @(posedge clk) begin
            if (reset) begin
                writeback_valid[index] <= 1'b0;
            end else if (load) begin
                writeback_valid[index] <= 1'b1;
            end else if (writeback_send && writeback_head == 1'(index)) begin
                writeback_valid[index] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            writeback_head <= 1'b0;
            writeback_tail <= 1'b0;
        end else begin
            if (writeback_push) begin
                writeback_tail <= !writeback_tail;
            end
            if (writeback_send) begin
                writeback_head <= !writeback_head;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            pending_valid <= '0;
            pending_head <= 4'd0;
            pending_tail <= 4'd0;
        end else begin
            if (writeback_send) begin
                pending_valid[pending_tail] <= 1'b1;
                pending_tail <= pending_tail + 4'd1;
            end
            if (wb_done) begin
                pending_valid[pending_head] <= 1'b0;
                pending_head <= pending_head + 4'd1;
            end
        end
    end

    // Gate each bucket entry on its own write
    for (genvar index = 0; index < PENDING_WRITES; index++) begin : gen_pending
        logic bucket_clock;

        lmf_clock_gate u_bucket_gate (
            .clk       (clk),
            .enable    (writeback_send && pending_tail == 4'(index)),
            .scan_en   (scan_en),
            .gated_clk (bucket_clock)
        );

        always_ff @(posedge bucket_clock) begin
            pending_bucket[index] <= {writeback_tag[writeback_head], writeback_set[writeback_head]};
        end
    end

    // ------------------------------------------------------------------
    // Flush and status

    assign flush_end = flushing && flush_issued_all && !a_valid && !b_valid && !update_valid
        && write_valid == '0 && writeback_valid == '0 && pending_valid == '0;

    always_ff @(posedge clk) begin
        if (reset) begin
            flushing <= 1'b0;
            flush_index <= 10'd0;
            flush_issued_all <= 1'b0;
        end else if (flush_start && !flushing) begin
            flushing <= 1'b1;
            flush_index <= 10'd0;
            flush_issued_all <= 1'b0;
        end else begin
            if (maintenance_take && maintenance_kind == KIND_FLUSH) begin
                flush_index <= flush_index + 10'd1;
                if (flush_index == 10'd1023) begin
                    flush_issued_all <= 1'b1;
                end
            end
            if (flush_end) begin
                flushing <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            flushed <= 1'b0;
        end else if (enable) begin
            flushed <= 1'b0;
        end else if (flush_end || (init_active && init_count == 8'd255)) begin
            flushed <= 1'b1;
        end
    end

    assign idle = !init_active && !flushing && !a_valid && !b_valid && !update_valid
        && !a_queue_valid && !b_queue_valid
        && write_valid == '0 && miss_valid == '0 && !fill_staged && !fill_valid
        && fill_order_count == '0 && fill_held == '0 && writeback_valid == '0 && pending_valid == '0;

    // ------------------------------------------------------------------
    // Candidates and counters, registered at edge 4

    always_ff @(posedge clk) begin
        if (reset) begin
            cand_valid <= 1'b0;
            count_hit <= 1'b0;
            count_miss <= 1'b0;
            count_drop_credit <= 1'b0;
            count_drop_miss_full <= 1'b0;
        end else begin
            cand_valid <= (anchor_hits || replay_op) && candidate_count != 3'd0;
            count_hit <= anchor_hits;
            count_miss <= miss_allocate;
            count_drop_credit <= select_valid && !init_active && !anchor_take && !queue_take;
            count_drop_miss_full <= drop_miss_full;
        end
    end

    always_ff @(posedge clk) begin
        cand_mask <= next_cand_mask;
        cand_start <= next_cand_start;
        cand_anchor <= b_start;
        cand_deadline <= anchor_op;
    end

    // ------------------------------------------------------------------
    // Protocol checks

    // Judge nothing before the first reset has acted. From a random start
    // the synchronized reset can itself be low for the first edges.
    logic checks_armed;

    initial checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (reset) begin
            checks_armed <= 1'b1;
        end
    end

    assert property (@(posedge clk) disable iff (reset)
        checks_armed && (anchor_op || b_queue_valid) |-> check_valid)
        else $error("anchor reached edge 4 without its checksum tag");

    assert property (@(posedge clk) disable iff (reset)
        checks_armed && queue_alone |-> b_queue_way_valid)
        else $error("queued anchor found neither a miss entry to follow nor its way");

    assert property (@(posedge clk) disable iff (reset)
        checks_armed && update_credit_returned |-> update_coalesces)
        else $error("update returned its credit early but did not coalesce");

    assert property (@(posedge clk) disable iff (reset)
        checks_armed && replay_op |-> bucket_hit)
        else $error("replayed anchor found its bucket evicted");

    assert property (@(posedge clk) disable iff (reset)
        checks_armed && fill_capture |-> fill_order_count != '0)
        else $error("fill data with no fill outstanding");

    assert property (@(posedge clk) disable iff (reset)
        checks_armed && wb_done |-> pending_valid[pending_head])
        else $error("B response with no write-back outstanding");

    assert property (@(posedge clk) disable iff (reset)
        checks_armed && update_valid && !update_coalesces |-> write_valid != '1)
        else $error("write buffer overflow");

    assert property (@(posedge clk) disable iff (reset)
        checks_armed |-> {1'b0, credit_count} <= (CREDIT_BITS + 1)'(WRITE_ENTRIES))
        else $error("write-buffer credits out of range");

endmodule
