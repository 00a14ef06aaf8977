// LMF slice testbench

`timescale 1ns / 1ps

module lmf_tb #(
    parameter int FETCH_ENTRIES = 16
);

    localparam int MAX_BEATS = 16384;
    localparam int MAX_RECORDS = 1024;
    localparam int MAX_TABLE = 1024;
    localparam int MAX_HITS = 256;
    localparam int REGISTER_TIMEOUT = 400;
    localparam int POLL_LIMIT = 600;
    localparam int MAX_ERRORS = 20;
    localparam real WATCHDOG_NS = 150000.0;

    // Register map
    localparam logic [5:0] CTRL = 6'd0;
    localparam logic [5:0] STATUS = 6'd1;
    localparam logic [5:0] MASK = 6'd2;
    localparam logic [5:0] TABLE_BASE_LO = 6'd3;
    localparam logic [5:0] TABLE_BASE_HI = 6'd4;
    localparam logic [5:0] TABLE_SIZE = 6'd5;
    localparam logic [5:0] HISTORY_BASE_LO = 6'd6;
    localparam logic [5:0] HISTORY_BASE_HI = 6'd7;
    localparam logic [5:0] PARAMS = 6'd8;
    localparam logic [5:0] COUNTER_FIRST = 6'd16;

    // Counter slots
    localparam int ANCHORS = 0;
    localparam int HITS = 1;
    localparam int MISSES = 2;
    localparam int FETCHES = 3;
    localparam int RECORDS = 4;
    localparam int DROP_CREDIT = 5;
    localparam int DROP_MISS_FULL = 6;
    localparam int DROP_LATE = 7;
    localparam int DROP_FETCH_FULL = 8;
    localparam int DROP_RANGE = 9;
    localparam int DROP_OVERRUN = 10;
    localparam int AXI_ERRORS = 11;
    localparam int COUNTERS = 12;

    // STATUS bits
    localparam int IDLE = 0;
    localparam int INITIALIZING = 1;
    localparam int FLUSHING = 2;
    localparam int FLUSHED = 3;

    // Case flags
    localparam int EXACT = 0;
    localparam int KEEP_TABLE = 1;
    localparam int NO_FLUSH = 2;
    localparam int EXPECT_MISS_FULL = 3;
    localparam int EXPECT_FETCH_FULL = 5;

    localparam int MISS_ENTRIES = 32;

    // Cycles for the fetch table to turn once at a read latency of 180, as planned and at most
    // The limit allows for the pace case, where a freed entry waits up to five cycles for the next anchor
    // and the four candidates of an anchor return together and queue at the scorer.
    localparam int TURN_PLAN_CYCLES = 190;
    localparam int TURN_LIMIT_CYCLES = 200;

    // History latencies around the lookahead edge of lookahead_wait
    localparam int WAIT_SWEEP_FIRST = 488;
    localparam int WAIT_SWEEP_LAST = 498;

    // Ports
    logic clk;
    logic rst_n;
    logic clk_reg;
    logic rst_reg_n;
    logic scan_en;
    logic [16:0] scan_in;
    logic [16:0] scan_out;
    logic in_valid;
    logic in_ready;
    logic [63:0] in_data;
    logic match_valid;
    logic match_ready;
    logic [127:0] match_data;
    logic reg_req;
    logic reg_we;
    logic [5:0] reg_addr;
    logic [31:0] reg_wdata;
    logic reg_ack;
    logic [31:0] reg_rdata;
    logic reg_err;
    logic axi_arid;
    logic [39:0] axi_araddr;
    logic [7:0] axi_arlen;
    logic [2:0] axi_arsize;
    logic [1:0] axi_arburst;
    logic axi_arvalid;
    logic axi_arready;
    logic axi_rid;
    logic [255:0] axi_rdata;
    logic [1:0] axi_rresp;
    logic axi_rlast;
    logic axi_rvalid;
    logic axi_rready;
    logic axi_awid;
    logic [39:0] axi_awaddr;
    logic [7:0] axi_awlen;
    logic [2:0] axi_awsize;
    logic [1:0] axi_awburst;
    logic axi_awvalid;
    logic axi_awready;
    logic [255:0] axi_wdata;
    logic [31:0] axi_wstrb;
    logic axi_wlast;
    logic axi_wvalid;
    logic axi_wready;
    logic axi_bid;
    logic [1:0] axi_bresp;
    logic axi_bvalid;
    logic axi_bready;

    lmf dut (.*);

    // Bench state
    string test_name = "";
    logic [31:0] params_value = '0;
    int fetch_entries = 0;
    int errors = 0;
    longint cycle = 0;
    bit checks_on = 0;
    real period_ns = 1.25;

    // Current case
    string case_name = "";
    logic [63:0] case_config [0:31];
    logic [63:0] case_stream [0:MAX_BEATS-1];
    logic [127:0] case_records [0:MAX_RECORDS-1];
    logic [287:0] case_table [0:MAX_TABLE-1];
    logic [63:0] case_hits [0:MAX_HITS-1];
    logic [11:0] case_mask = '0;
    logic [4:0] case_table_size = 5'd10;
    logic [39:0] case_table_base = '0;
    logic [39:0] case_history_base = '0;
    longint case_bytes = 0;
    int case_beats = 0;
    int case_flags = 0;

    // Input and record bookkeeping
    longint total_beats = 0;
    longint case_beat_base = 0;
    longint beat_edge [0:MAX_BEATS-1];
    longint first_beat_edge = 0;
    longint last_beat_edge = 0;
    longint stall_cycles = 0;
    bit input_allowed = 0;
    bit input_expected = 0;
    bit driver_abort = 0;
    int in_valid_percent = 100;
    logic [127:0] received [$];
    int record_base = 0;
    bit seen_anchor [longint];

    // Match sink control
    int match_ready_percent = 100;
    bit match_hold = 0;

    // Memory model control
    int read_latency = 180;
    int history_latency = 0;
    int read_jitter = 0;
    int write_delay = 40;
    int ar_ready_percent = 100;
    int aw_ready_percent = 100;
    int w_ready_percent = 100;
    int r_valid_percent = 100;
    int b_valid_percent = 100;
    bit r_interleave = 0;
    bit r_hold = 0;
    int b_error_count = 0;
    int r_error_count = 0;

    // Memory model state
    typedef struct packed {
        logic [39:0] address;
        logic [7:0] length;
        longint due;
    } read_burst_t;

    typedef struct packed {
        longint shown;
        logic id;
        logic [39:0] address;
    } address_event_t;

    logic [255:0] table_memory [logic [34:0]];
    int open_writes [logic [34:0]];
    int open_fills [logic [34:0]];
    read_burst_t read_queue_fill [$];
    read_burst_t read_queue_history [$];
    int read_beat [0:1] = '{0, 0};
    int read_current = -1;
    bit r_presented = 0;
    logic [39:0] write_address_queue [$];
    logic [255:0] write_data_queue [$];
    longint write_due_queue [$];
    logic [34:0] write_line_queue [$];
    bit b_presented = 0;
    address_event_t ar_log [$];
    int ar_log_base = 0;
    bit ar_waiting = 0;

    // Reset tracking for the quiet-output check
    longint reset_fall_cycle = -1;
    longint reset_rise_cycle = -1;

    // Clocks
    initial begin
        clk = 1'b0;
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            $display("clk period %0.3f ns", period_ns);
        end
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        clk_reg = 1'b0;
        #3.7;
        forever #5.0 clk_reg = ~clk_reg;
    end

    // Watchdog
    initial begin
        #(WATCHDOG_NS);
        $display("ERROR watchdog expired in run %s, case %s", test_name, case_name);
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
    end

    // Error reporting

    function automatic void finish_bench();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors in run %s", errors, test_name);
            $display("BENCH FAIL");
            $error("bench failed");
        end
        $finish;
    endfunction

    function automatic void fail(input string message);
        errors++;
        $display("ERROR %0t %s: %s", $time, case_name, message);
        if (errors >= MAX_ERRORS) begin
            $display("stopping after %0d errors", errors);
            finish_bench();
        end
    endfunction

    // Stream access

    function automatic logic [7:0] stream_byte(input longint position);
        if (position < 0 || position >= case_bytes) begin
            return 8'h00;
        end
        return case_stream[position >> 3][8 * (position & 7) +: 8];
    endfunction

    function automatic logic [31:0] window_fingerprint(input longint position);
        logic [31:0] crc;
        crc = 32'hFFFF_FFFF;
        for (longint offset = position - 31; offset <= position; offset++) begin
            crc ^= {24'd0, stream_byte(offset)};
            for (int step = 0; step < 8; step++) begin
                crc = crc[0] ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
            end
        end
        return ~crc;
    endfunction

    function automatic logic [23:0] window_check(input longint start);
        logic [23:0] crc;
        crc = 24'hB7_04CE;
        for (longint offset = start; offset < start + 32; offset++) begin
            crc ^= {stream_byte(offset), 16'd0};
            for (int step = 0; step < 8; step++) begin
                crc = crc[23] ? ((crc << 1) ^ 24'h86_4CFB) : (crc << 1);
            end
        end
        return crc;
    endfunction

    function automatic bit eligible(input longint position);
        logic [31:0] fingerprint;
        if (position < 31) begin
            return 0;
        end
        fingerprint = window_fingerprint(position);
        return (fingerprint[11:0] & case_mask) == 12'd0;
    endfunction

    function automatic bit is_anchor(input longint position);
        if (!eligible(position)) begin
            return 0;
        end
        for (longint earlier = position & ~longint'(7); earlier < position; earlier++) begin
            if (eligible(earlier)) begin
                return 0;
            end
        end
        return 1;
    endfunction

    function automatic logic [255:0] history_line(input logic [39:0] address);
        logic [255:0] line;
        longint position;
        for (int index = 0; index < 32; index++) begin
            position = longint'({address[39:5], 5'd0}) + index - longint'(case_history_base);
            line[8 * index +: 8] = stream_byte(position);
        end
        return line;
    endfunction

    function automatic logic [34:0] bucket_line(input longint bucket);
        return case_table_base[39:5] + 35'(bucket);
    endfunction

    // Read a line of the bucket table, zero where never written
    // Test with if rather than ?:, because Verilator evaluates both arms and its read of a missing key
    // inserts the array's default value, which is random from a random start.
    function automatic logic [255:0] table_line(input logic [34:0] line);
        if (table_memory.exists(line)) begin
            return table_memory[line];
        end
        return '0;
    endfunction

    // Edge counter
    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Track the core reset with its two synchronizer cycles
    logic [1:0] reset_tail = 2'b11;

    always @(posedge clk) begin
        reset_tail <= rst_n === 1'b1 ? {reset_tail[0], 1'b0} : 2'b11;
    end

    function automatic bit core_held();
        return rst_n !== 1'b1 || reset_tail != 2'b00;
    endfunction

    // Input beats
    always @(posedge clk) begin
        if (!core_held() && in_valid === 1'b1 && in_ready === 1'b1) begin
            longint beat;
            beat = total_beats - case_beat_base;
            if (!input_allowed) begin
                fail($sformatf("beat accepted while the bench has ENABLE clear (cycle %0d)", cycle));
            end else if (beat < MAX_BEATS) begin
                beat_edge[beat] = cycle;
                if (beat == 0) begin
                    first_beat_edge = cycle;
                end
                last_beat_edge = cycle;
            end
            total_beats = total_beats + 1;
        end
        if (in_valid === 1'b1 && in_ready !== 1'b1 && input_expected) begin
            stall_cycles = stall_cycles + 1;
        end
    end

    // Match sink
    always @(posedge clk) begin
        if (!core_held() && match_valid === 1'b1 && match_ready === 1'b1) begin
            received.push_back(match_data);
            check_record(match_data);
        end
        match_ready <= !core_held() && !match_hold && ($urandom_range(99) < match_ready_percent);
    end

    // Check a record against the stream
    function automatic void check_record(input logic [127:0] record);
        longint start;
        longint source;
        int length;
        longint position;
        start = longint'(record[39:0]);
        source = longint'(record[79:40]);
        length = int'(record[86:80]);
        position = start + 31;

        if (record[127:87] != '0) begin
            fail($sformatf("record %h has upper bits set", record));
        end
        if (length < 32 || length > 64) begin
            fail($sformatf("record at %0d has length %0d", start, length));
            return;
        end
        if (source >= start || start - source < 4096) begin
            fail($sformatf("record at %0d has source %0d closer than 4096", start, source));
            return;
        end
        if (start + length > case_bytes) begin
            fail($sformatf("record at %0d runs past the stream end", start));
            return;
        end
        if (seen_anchor.exists(start)) begin
            fail($sformatf("second record for anchor %0d", start));
        end
        seen_anchor[start] = 1;

        // Check the anchor position
        if (!is_anchor(position)) begin
            fail($sformatf("record at %0d: position %0d is not the anchor of its beat", start, position));
        end

        // Check the bytes
        for (int index = 0; index < length; index++) begin
            if (stream_byte(source + index) != stream_byte(start + index)) begin
                fail($sformatf("record at %0d: byte %0d differs from source %0d", start, index, source));
                return;
            end
        end
        if (length < 64 && start + length < case_bytes
            && stream_byte(source + length) == stream_byte(start + length)) begin
            fail($sformatf("record at %0d: match is longer than %0d", start, length));
        end
    endfunction

    // Memory model ready signals, low while the core is held in reset
    always @(posedge clk) begin
        axi_arready <= !core_held() && $urandom_range(99) < ar_ready_percent;
        axi_awready <= !core_held() && $urandom_range(99) < aw_ready_percent;
        axi_wready <= !core_held() && $urandom_range(99) < w_ready_percent;
    end

    // Memory model read channel
    function automatic bit read_head_due(input int id);
        if (id == 0) begin
            return read_queue_fill.size() > 0 && read_queue_fill[0].due <= cycle;
        end
        return read_queue_history.size() > 0 && read_queue_history[0].due <= cycle;
    endfunction

    always @(posedge clk) begin
        if (core_held()) begin
            read_queue_fill.delete();
            read_queue_history.delete();
            open_fills.delete();
            read_beat[0] = 0;
            read_beat[1] = 0;
            read_current = -1;
            r_presented = 0;
            axi_rvalid <= 1'b0;
        end else begin
            // Take a new read burst
            if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
                read_burst_t burst;
                burst.address = axi_araddr;
                burst.length = axi_arlen;
                burst.due = cycle + (axi_arid === 1'b1 && history_latency > 0 ? history_latency : read_latency)
                    + (read_jitter > 0 ? $urandom_range(read_jitter) : 0);
                if (axi_arid == 1'b0) begin
                    read_queue_fill.push_back(burst);
                    if (open_fills.exists(axi_araddr[39:5])) begin
                        open_fills[axi_araddr[39:5]]++;
                    end else begin
                        open_fills[axi_araddr[39:5]] = 1;
                    end
                end else begin
                    read_queue_history.push_back(burst);
                end
            end

            // Retire the beat on the bus
            if (r_presented && axi_rready === 1'b1) begin
                r_presented = 0;
                read_beat[read_current]++;
                if (read_current == 0 && read_beat[0] > int'(read_queue_fill[0].length)) begin
                    open_fills[read_queue_fill[0].address[39:5]]--;
                    void'(read_queue_fill.pop_front());
                    read_beat[0] = 0;
                    read_current = -1;
                end else if (read_current == 1 && read_beat[1] > int'(read_queue_history[0].length)) begin
                    void'(read_queue_history.pop_front());
                    read_beat[1] = 0;
                    read_current = -1;
                end else if (r_interleave) begin
                    read_current = -1;
                end
            end

            // Present the next beat
            if (!r_presented && !r_hold && $urandom_range(99) < r_valid_percent) begin
                int chosen;
                chosen = read_current;
                if (chosen < 0) begin
                    if (read_head_due(0) && read_head_due(1)) begin
                        if (r_interleave) begin
                            chosen = $urandom_range(1);
                        end else begin
                            chosen = read_queue_fill[0].due <= read_queue_history[0].due ? 0 : 1;
                        end
                    end else if (read_head_due(0)) begin
                        chosen = 0;
                    end else if (read_head_due(1)) begin
                        chosen = 1;
                    end
                end
                if (chosen >= 0) begin
                    read_burst_t burst;
                    logic [39:0] line_address;
                    burst = chosen == 0 ? read_queue_fill[0] : read_queue_history[0];
                    line_address = {burst.address[39:5], 5'd0} + 40'(32 * read_beat[chosen]);
                    read_current = chosen;
                    r_presented = 1;
                    axi_rvalid <= 1'b1;
                    axi_rid <= chosen[0];
                    axi_rresp <= 2'b00;
                    if (chosen == 1 && r_error_count > 0) begin
                        axi_rresp <= 2'b10;
                        r_error_count--;
                    end
                    axi_rlast <= read_beat[chosen] == int'(burst.length);
                    if (chosen == 0) begin
                        axi_rdata <= table_line(line_address[39:5]);
                    end else begin
                        axi_rdata <= history_line(line_address);
                    end
                end else begin
                    axi_rvalid <= 1'b0;
                end
            end else if (!r_presented) begin
                axi_rvalid <= 1'b0;
            end
        end
    end

    // Memory model write channels
    always @(posedge clk) begin
        if (core_held()) begin
            write_address_queue.delete();
            write_data_queue.delete();
            write_due_queue.delete();
            write_line_queue.delete();
            open_writes.delete();
            b_presented = 0;
            axi_bvalid <= 1'b0;
        end else begin
            // Take addresses and data
            if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
                write_address_queue.push_back(axi_awaddr);
                if (open_writes.exists(axi_awaddr[39:5])) begin
                    open_writes[axi_awaddr[39:5]]++;
                end else begin
                    open_writes[axi_awaddr[39:5]] = 1;
                end
            end
            if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
                write_data_queue.push_back(axi_wdata);
            end

            // Store each complete write
            while (write_address_queue.size() > 0 && write_data_queue.size() > 0) begin
                logic [39:0] address;
                address = write_address_queue.pop_front();
                table_memory[address[39:5]] = write_data_queue.pop_front();
                write_line_queue.push_back(address[39:5]);
                write_due_queue.push_back(cycle + write_delay);
            end

            // Retire the response on the bus
            if (b_presented && axi_bready === 1'b1) begin
                logic [34:0] line;
                b_presented = 0;
                line = write_line_queue.pop_front();
                void'(write_due_queue.pop_front());
                open_writes[line]--;
            end

            // Present the next response
            if (!b_presented && write_due_queue.size() > 0 && write_due_queue[0] <= cycle
                && $urandom_range(99) < b_valid_percent) begin
                b_presented = 1;
                axi_bvalid <= 1'b1;
                axi_bid <= 1'b0;
                if (b_error_count > 0) begin
                    axi_bresp <= 2'b10;
                    b_error_count--;
                end else begin
                    axi_bresp <= 2'b00;
                end
            end else if (!b_presented) begin
                axi_bvalid <= 1'b0;
            end
        end
    end

    // AXI read address rules
    always @(posedge clk) begin
        if (checks_on && axi_arvalid === 1'b1) begin
            int page_offset;
            page_offset = int'(axi_araddr[11:0]) & ~31;
            if (axi_arsize !== 3'd5 || axi_arburst !== 2'd1) begin
                fail($sformatf("AR size %0d burst %0d", axi_arsize, axi_arburst));
            end
            if (page_offset + 32 * (int'(axi_arlen) + 1) > 4096) begin
                fail($sformatf("AR at %h, length %0d crosses 4 KB", axi_araddr, axi_arlen));
            end
            if (axi_arid === 1'b0) begin
                if (axi_arlen !== 8'd0 || axi_araddr[4:0] !== 5'd0) begin
                    fail($sformatf("fill AR at %h length %0d", axi_araddr, axi_arlen));
                end
                if (axi_araddr[39:5] - case_table_base[39:5] >= (35'd1 << case_table_size)) begin
                    fail($sformatf("fill AR at %h is outside the table", axi_araddr));
                end
            end else if (axi_arlen > 8'd2) begin
                fail($sformatf("history AR at %h length %0d", axi_araddr, axi_arlen));
            end
        end
    end

    // Fields that the interface fixes in every cycle
    always @(posedge clk) begin
        if (checks_on && !core_held()) begin
            if (axi_arsize !== 3'd5 || axi_arburst !== 2'd1) begin
                fail($sformatf("AR size %b burst %b while idle or valid", axi_arsize, axi_arburst));
            end
            if (axi_awid !== 1'b0 || axi_awlen !== 8'd0 || axi_awsize !== 3'd5 || axi_awburst !== 2'd1) begin
                fail($sformatf("AW id %b length %h size %b burst %b while idle or valid",
                               axi_awid, axi_awlen, axi_awsize, axi_awburst));
            end
            if (axi_wstrb !== '1 || axi_wlast !== 1'b1) begin
                fail($sformatf("W strobe %h last %b while idle or valid", axi_wstrb, axi_wlast));
            end
        end
    end

    // Check that each history window takes one burst of 64 bytes, or two where a 4 KB page ends
    bit split_open = 0;
    logic [39:0] split_address = '0;
    logic [7:0] split_length = '0;

    always @(posedge clk) begin
        if (core_held()) begin
            split_open = 0;
        end else if (checks_on && axi_arvalid === 1'b1 && axi_arready === 1'b1 && axi_arid === 1'b1) begin
            if (split_open) begin
                if (axi_araddr !== split_address || axi_arlen !== split_length) begin
                    fail($sformatf("second burst at %h length %0d, expected %h length %0d",
                                   axi_araddr, axi_arlen, split_address, split_length));
                end
                split_open = 0;
            end else begin
                int page_bytes;
                int beats;
                page_bytes = 4096 - int'(axi_araddr[11:0]);
                if (page_bytes >= 64) begin
                    beats = (int'(axi_araddr[4:0]) + 64 + 31) / 32;
                end else begin
                    beats = (int'(axi_araddr[4:0]) + page_bytes + 31) / 32;
                    split_open = 1;
                    split_address = axi_araddr + 40'(page_bytes);
                    split_length = 8'((64 - page_bytes + 31) / 32 - 1);
                end
                if (int'(axi_arlen) != beats - 1) begin
                    fail($sformatf("history AR at %h length %0d, expected %0d", axi_araddr, axi_arlen, beats - 1));
                end
                if (longint'(axi_araddr - case_history_base) >= case_bytes) begin
                    fail($sformatf("history AR at %h is outside the stream", axi_araddr));
                end
            end
        end
    end

    // AXI write rules
    always @(posedge clk) begin
        if (checks_on && axi_awvalid === 1'b1) begin
            if (axi_awid !== 1'b0 || axi_awlen !== 8'd0 || axi_awsize !== 3'd5 || axi_awburst !== 2'd1
                || axi_awaddr[4:0] !== 5'd0) begin
                fail($sformatf("AW at %h id %0d length %0d size %0d burst %0d",
                               axi_awaddr, axi_awid, axi_awlen, axi_awsize, axi_awburst));
            end
            if (axi_awaddr[39:5] - case_table_base[39:5] >= (35'd1 << case_table_size)) begin
                fail($sformatf("AW at %h is outside the table", axi_awaddr));
            end
        end
        if (checks_on && axi_wvalid === 1'b1) begin
            if (axi_wstrb !== '1 || axi_wlast !== 1'b1) begin
                fail($sformatf("W strobe %h last %0d", axi_wstrb, axi_wlast));
            end
        end
    end

    // Check that no fill passes a write-back still waiting for B
    always @(posedge clk) begin
        if (checks_on && axi_arvalid === 1'b1 && axi_arid === 1'b0 && open_writes.exists(axi_araddr[39:5])) begin
            if (open_writes[axi_araddr[39:5]] > 0) begin
                fail($sformatf("fill AR at %h while its write-back waits for B", axi_araddr));
            end
        end
    end

    // Check that no write-back passes a fill of the same line
    always @(posedge clk) begin
        if (checks_on && axi_awvalid === 1'b1 && axi_awready === 1'b1 && open_fills.exists(axi_awaddr[39:5])) begin
            if (open_fills[axi_awaddr[39:5]] > 0) begin
                fail($sformatf("write-back to %h while its fill is in flight", axi_awaddr));
            end
        end
    end

    // Address log for the hit latency
    always @(posedge clk) begin
        if (axi_arvalid === 1'b1 && !ar_waiting) begin
            address_event_t entry;
            entry.shown = cycle - 1;
            entry.id = axi_arid;
            entry.address = axi_araddr;
            ar_log.push_back(entry);
        end
        ar_waiting = axi_arvalid === 1'b1 && axi_arready !== 1'b1;
    end

    // Log the cycle of each history fetch, the first burst of its window
    longint fetch_cycles [$];
    int fetch_log_base = 0;
    bit second_burst_due = 0;

    always @(posedge clk) begin
        if (core_held()) begin
            second_burst_due = 0;
        end else if (axi_arvalid === 1'b1 && axi_arready === 1'b1 && axi_arid === 1'b1) begin
            if (second_burst_due) begin
                second_burst_due = 0;
            end else begin
                fetch_cycles.push_back(cycle);
                second_burst_due = 4096 - int'(axi_araddr[11:0]) < 64;
            end
        end
    end

    // Check valid and payload held until ready
    logic [50:0] held_ar = '0;
    logic [52:0] held_aw = '0;
    logic [288:0] held_w = '0;
    logic [127:0] held_match = '0;
    bit pending_ar = 0;
    bit pending_aw = 0;
    bit pending_w = 0;
    bit pending_match = 0;

    always @(posedge clk) begin
        if (checks_on && !core_held()) begin
            if (pending_ar && (axi_arvalid !== 1'b1
                || {axi_arid, axi_araddr, axi_arlen, axi_arsize[0], axi_arburst[0]} !== held_ar)) begin
                fail("AR valid or payload changed before ready");
            end
            if (pending_aw && (axi_awvalid !== 1'b1
                || {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst[0]} !== held_aw)) begin
                fail("AW valid or payload changed before ready");
            end
            if (pending_w && (axi_wvalid !== 1'b1 || {axi_wdata, axi_wstrb, axi_wlast} !== held_w)) begin
                fail("W valid or payload changed before ready");
            end
            if (pending_match && (match_valid !== 1'b1 || match_data !== held_match)) begin
                fail("match valid or data changed before ready");
            end
        end
        pending_ar = !core_held() && axi_arvalid === 1'b1 && axi_arready !== 1'b1;
        pending_aw = !core_held() && axi_awvalid === 1'b1 && axi_awready !== 1'b1;
        pending_w = !core_held() && axi_wvalid === 1'b1 && axi_wready !== 1'b1;
        pending_match = !core_held() && match_valid === 1'b1 && match_ready !== 1'b1;
        held_ar = {axi_arid, axi_araddr, axi_arlen, axi_arsize[0], axi_arburst[0]};
        held_aw = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst[0]};
        held_w = {axi_wdata, axi_wstrb, axi_wlast};
        held_match = match_data;
    end

    // Check for unknown outputs once reset has acted
    always @(posedge clk) begin
        if (checks_on) begin
            if ($isunknown({in_ready, match_valid, axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready})) begin
                fail("unknown value on a control output");
            end
            if (axi_arvalid === 1'b1 && $isunknown({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst})) begin
                fail("unknown AR payload");
            end
            if (axi_awvalid === 1'b1 && $isunknown({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst})) begin
                fail("unknown AW payload");
            end
            if (axi_wvalid === 1'b1 && $isunknown({axi_wdata, axi_wstrb, axi_wlast})) begin
                fail("unknown W payload");
            end
            if (match_valid === 1'b1 && $isunknown(match_data)) begin
                fail("unknown match data");
            end
        end
    end

    // Check quiet ports during core reset and initialization
    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            if (reset_fall_cycle < 0) begin
                reset_fall_cycle = cycle;
            end
            reset_rise_cycle = -1;
        end else if (reset_fall_cycle >= 0 && reset_rise_cycle < 0) begin
            reset_rise_cycle = cycle;
        end
        if (reset_fall_cycle >= 0 && cycle >= reset_fall_cycle + 5
            && (reset_rise_cycle < 0 || cycle <= reset_rise_cycle + 256)) begin
            if ({in_ready, match_valid, axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready} !== '0) begin
                fail($sformatf("port active during core reset or initialization (cycle %0d)", cycle));
            end
        end
        if (rst_n === 1'b1 && reset_rise_cycle >= 0 && cycle > reset_rise_cycle + 256) begin
            reset_fall_cycle = -1;
            reset_rise_cycle = -1;
        end
    end

    // Register port handshake
    bit previous_req = 0;
    bit previous_ack = 0;
    logic [32:0] held_response = '0;
    int register_reset_cycles = 0;

    always @(posedge clk_reg) begin
        if (rst_reg_n !== 1'b1) begin
            register_reset_cycles++;
            if (register_reset_cycles > 3 && reg_ack !== 1'b0) begin
                fail("reg_ack high during register-port reset");
            end
        end else begin
            register_reset_cycles = 0;
            if (checks_on && $isunknown(reg_ack)) begin
                fail("unknown reg_ack");
            end
            if (reg_ack === 1'b1 && !previous_ack && !previous_req) begin
                fail("reg_ack rose without a request");
            end
            if (reg_ack !== 1'b1 && previous_ack && previous_req) begin
                fail("reg_ack fell while the request was high");
            end
            if (reg_ack === 1'b1 && previous_ack && {reg_err, reg_rdata} !== held_response) begin
                fail("register response changed while reg_ack was high");
            end
        end
        previous_req = reg_req === 1'b1;
        previous_ack = reg_ack === 1'b1;
        held_response = {reg_err, reg_rdata};
    end

    // Register host

    task automatic register_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data, output bit error);
        int waited;
        @(negedge clk_reg);
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        waited = 0;
        do begin
            @(negedge clk_reg);
            waited++;
        end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
        if (reg_ack !== 1'b1) begin
            fail($sformatf("no acknowledge for register %0d", address));
        end
        read_data = reg_rdata;
        error = reg_err === 1'b1;
        if (reg_ack === 1'b1 && $isunknown({reg_err, reg_rdata})) begin
            fail($sformatf("unknown response %b %h from register %0d", reg_err, reg_rdata, address));
        end
        reg_req = 1'b0;
        waited = 0;
        do begin
            @(negedge clk_reg);
            waited++;
        end while (reg_ack !== 1'b0 && waited < REGISTER_TIMEOUT);
        if (reg_ack !== 1'b0) begin
            fail($sformatf("acknowledge for register %0d never fell", address));
        end
    endtask

    // Register steps
    localparam int STEP_READ = 0;
    localparam int STEP_WRITE = 1;
    localparam int STEP_REFUSED = 2;
    localparam int STEP_UNUSED = 3;
    localparam int STEP_WAIT = 4;
    localparam int STEP_STATUS = 5;

    typedef struct packed {
        logic [2:0] kind;
        logic [5:0] address;
        logic [31:0] data;
        logic [31:0] expected;
    } step_t;

    step_t steps [$];

    function automatic void step(input int kind, input logic [5:0] address, input logic [31:0] data,
                                 input logic [31:0] expected);
        steps.push_back({3'(kind), address, data, expected});
    endfunction

    function automatic void expect_read(input logic [5:0] address, input logic [31:0] value);
        step(STEP_READ, address, 32'd0, value);
    endfunction

    function automatic void write(input logic [5:0] address, input logic [31:0] data);
        step(STEP_WRITE, address, data, 32'd0);
    endfunction

    function automatic void refused(input logic [5:0] address, input logic [31:0] data);
        step(STEP_REFUSED, address, data, 32'd0);
    endfunction

    function automatic void wait_status(input logic [31:0] mask, input logic [31:0] value);
        step(STEP_WAIT, STATUS, mask, value);
    endfunction

    task automatic run_steps();
        while (steps.size() > 0) begin
            step_t current;
            logic [31:0] value;
            bit error;
            int polls;
            current = steps.pop_front();
            polls = 0;
            do begin
                register_access(current.kind inside {STEP_WRITE, STEP_REFUSED}, current.address, current.data,
                                value, error);
                polls++;
            end while (current.kind == STEP_WAIT && (value & current.data) !== current.expected && polls < POLL_LIMIT);

            case (current.kind)
                STEP_READ: begin
                    if (error || value !== current.expected) begin
                        fail($sformatf("register %0d reads %h, reg_err %0d, expected %h",
                                       current.address, value, error, current.expected));
                    end
                end
                STEP_WRITE, STEP_REFUSED: begin
                    if (error != (current.kind == STEP_REFUSED)) begin
                        fail($sformatf("write %h to register %0d gave reg_err %0d",
                                       current.data, current.address, error));
                    end
                end
                STEP_UNUSED: begin
                    if (!error || value !== 32'd0) begin
                        fail($sformatf("read of unused index %0d gave %h, reg_err %0d", current.address, value, error));
                    end
                end
                default: begin
                    if (error || (value & current.data) !== current.expected || value[31:4] != '0) begin
                        fail($sformatf("STATUS %h, expected %h under mask %h", value, current.expected, current.data));
                    end
                end
            endcase
        end
    endtask

    task automatic read_counters(output logic [31:0] values [COUNTERS]);
        bit error;
        for (int index = 0; index < COUNTERS; index++) begin
            register_access(0, COUNTER_FIRST + 6'(index), 32'd0, values[index], error);
            if (error) begin
                fail($sformatf("read of counter %0d gave reg_err", index));
            end
        end
    endtask

    // Drivers

    task automatic reset_core(input int cycles);
        #0.4;
        rst_n = 1'b0;
        repeat (cycles) @(negedge clk);
        #0.3;
        rst_n = 1'b1;
    endtask

    // Drive inputs on the falling edge, where in_ready already holds the value that the next rising edge samples
    task automatic drive_stream();
        @(negedge clk);
        for (int beat = 0; beat < case_beats && !driver_abort; beat++) begin
            while ($urandom_range(99) >= in_valid_percent) begin
                in_valid = 1'b0;
                @(negedge clk);
            end
            in_valid = 1'b1;
            in_data = case_stream[beat];
            while (in_ready !== 1'b1 && !driver_abort) begin
                @(negedge clk);
            end
            @(negedge clk);

            // Pause after the beats that the case names
            for (int pause = 0; pause < 2; pause++) begin
                if (longint'(beat) == longint'(case_config[13 + 2 * pause])) begin
                    in_valid = 1'b0;
                    repeat (int'(case_config[14 + 2 * pause])) @(negedge clk);
                end
            end
        end
        in_valid = 1'b0;
    endtask

    task automatic wait_beat(input string name, input longint beat);
        while (case_name != name || !input_expected || case_beat() < beat) begin
            @(negedge clk);
        end
    endtask

    // Case files and configuration

    function automatic longint case_beat();
        return total_beats - case_beat_base;
    endfunction

    task automatic load_case(input string name);
        string path;
        case_name = name;
        path = {"tests/cases/", name};
        for (int index = 0; index < 32; index++) begin
            case_config[index] = '1;
        end
        $readmemh({path, ".cfg.hex"}, case_config);
        $readmemh({path, ".stream.hex"}, case_stream);
        case_mask = case_config[0][11:0];
        case_table_size = case_config[1][4:0];
        case_table_base = case_config[2][39:0];
        case_history_base = case_config[3][39:0];
        case_bytes = longint'(case_config[4]);
        case_beats = int'(case_config[4] >> 3);
        case_flags = int'(case_config[12]);
        if (case_config[0] === '1 || case_beats == 0 || case_beats > MAX_BEATS) begin
            fail($sformatf("case file %s.cfg.hex is missing or unreadable", path));
            finish_bench();
        end
        if (case_config[5] > 0) begin
            $readmemh({path, ".rec.hex"}, case_records);
        end
        if (case_config[11] > 0) begin
            $readmemh({path, ".hit.hex"}, case_hits);
        end
    endtask

    function automatic void load_table(input string suffix, input int count);
        if (count > MAX_TABLE) begin
            fail($sformatf("table image of %0d entries is too large", count));
            return;
        end
        if (count > 0) begin
            $readmemh({"tests/cases/", case_name, suffix}, case_table);
        end
    endfunction

    task automatic configure_case();
        write(MASK, {20'd0, case_mask});
        if (!case_flags[KEEP_TABLE]) begin
            write(TABLE_BASE_LO, case_table_base[31:0]);
            write(TABLE_BASE_HI, {24'd0, case_table_base[39:32]});
            write(TABLE_SIZE, {27'd0, case_table_size});
            write(HISTORY_BASE_LO, case_history_base[31:0]);
            write(HISTORY_BASE_HI, {24'd0, case_history_base[39:32]});
            table_memory.delete();
            load_table(".tab0.hex", int'(case_config[9]));
            for (int index = 0; index < int'(case_config[9]); index++) begin
                table_memory[bucket_line(longint'(case_table[index][287:256]))] = case_table[index][255:0];
            end
        end
        run_steps();
    endtask

    task automatic enable_input();
        case_beat_base = total_beats;
        record_base = received.size();
        ar_log_base = ar_log.size();
        fetch_log_base = fetch_cycles.size();
        seen_anchor.delete();
        stall_cycles = 0;
        input_allowed = 1;
        write(CTRL, 32'd1);
        run_steps();
        input_expected = 1;
    endtask

    task automatic disable_input();
        input_expected = 0;
        write(CTRL, 32'd0);
        run_steps();
        input_allowed = 0;
    endtask

    task automatic flush_table(input bit probe);
        if (probe) begin
            b_error_count = 1;
        end
        write(CTRL, 32'd2);
        if (probe) begin
            step(STEP_STATUS, STATUS, 32'hC, 32'h4);
            refused(CTRL, 32'd1);
            refused(TABLE_SIZE, 32'd12);
        end
        wait_status(32'hD, 32'h9);
        step(STEP_STATUS, STATUS, 32'hF, 32'h9);
        run_steps();
    endtask

    task automatic compare_table();
        logic [255:0] expected [logic [34:0]];
        int count;
        int mismatches;
        count = int'(case_config[10]);
        load_table(".tab1.hex", count);
        for (int index = 0; index < count; index++) begin
            expected[bucket_line(longint'(case_table[index][287:256]))] = case_table[index][255:0];
        end
        mismatches = 0;
        foreach (expected[line]) begin
            logic [255:0] actual;
            actual = table_line(line);
            if (actual !== expected[line]) begin
                mismatches++;
                if (mismatches <= 4) begin
                    fail($sformatf("bucket %h after flush: %h, expected %h",
                                   line - case_table_base[39:5], actual, expected[line]));
                end
            end
        end
        foreach (table_memory[line]) begin
            if (!expected.exists(line) && table_memory[line] !== '0) begin
                mismatches++;
                if (mismatches <= 4) begin
                    fail($sformatf("bucket %h written but not in the model's table", line - case_table_base[39:5]));
                end
            end
        end
        if (mismatches > 0) begin
            fail($sformatf("%0d buckets differ from the model after flush", mismatches));
        end else begin
            $display("  table: %0d buckets equal the model after flush", count);
        end
    endtask

    // Check every table entry against the stream where anchors were dropped
    function automatic bit entry_belongs(input longint bucket, input logic [63:0] entry);
        longint start;
        logic [31:0] fingerprint;
        start = longint'(entry[39:0]);
        if ($isunknown(entry) || start + 31 >= case_bytes || !is_anchor(start + 31)) begin
            return 0;
        end
        fingerprint = window_fingerprint(start + 31);
        return longint'(fingerprint[31:12] & ((20'd1 << case_table_size) - 1)) == bucket
            && window_check(start) === entry[63:40];
    endfunction

    function automatic void check_table_entries();
        logic [255:0] initial_image [logic [34:0]];
        int entries;
        int faults;
        load_table(".tab0.hex", int'(case_config[9]));
        for (int index = 0; index < int'(case_config[9]); index++) begin
            initial_image[bucket_line(longint'(case_table[index][287:256]))] = case_table[index][255:0];
        end
        entries = 0;
        faults = 0;
        foreach (table_memory[line]) begin
            for (int slot = 0; slot < 4; slot++) begin
                logic [63:0] entry;
                bit known;
                entry = table_memory[line][64 * slot +: 64];
                known = entry === '0;
                if (initial_image.exists(line)) begin
                    for (int old = 0; old < 4; old++) begin
                        known |= initial_image[line][64 * old +: 64] === entry;
                    end
                end
                entries += entry !== '0;
                if (!known && !entry_belongs(longint'(line - case_table_base[39:5]), entry)) begin
                    faults++;
                    if (faults <= 4) begin
                        fail($sformatf("bucket %0h slot %0d holds %h, not an anchor of this bucket",
                                       line - case_table_base[39:5], slot, entry));
                    end
                end
            end
        end
        if (faults == 0) begin
            $display("  table: anchors were dropped, %0d entries each match an anchor of its bucket", entries);
        end
    endfunction

    // Counter and record checks at the end of a case

    logic [31:0] counters_before [COUNTERS];
    logic [31:0] counters_after [COUNTERS];
    logic [31:0] delta [COUNTERS];
    int axi_errors_expected = 0;

    function automatic bit anchors_all_inserted();
        return delta[DROP_CREDIT] == 0 && delta[DROP_MISS_FULL] == 0;
    endfunction

    function automatic bit nothing_dropped();
        return anchors_all_inserted() && delta[DROP_LATE] == 0 && delta[DROP_FETCH_FULL] == 0
            && delta[DROP_OVERRUN] == 0;
    endfunction

    task automatic check_counters();
        longint candidates;
        longint fetched;
        int count;
        for (int index = 0; index < COUNTERS; index++) begin
            delta[index] = counters_after[index] - counters_before[index];
        end
        count = received.size() - record_base;
        candidates = longint'(case_config[7]);
        fetched = longint'(delta[FETCHES]) + delta[DROP_LATE] + delta[DROP_FETCH_FULL] + delta[DROP_RANGE];

        $display("  counters: anchors %0d hits %0d misses %0d fetches %0d records %0d",
                 delta[ANCHORS], delta[HITS], delta[MISSES], delta[FETCHES], delta[RECORDS]);
        $display("  drops: credit %0d miss_full %0d late %0d fetch_full %0d range %0d overrun %0d, axi errors %0d",
                 delta[DROP_CREDIT], delta[DROP_MISS_FULL], delta[DROP_LATE], delta[DROP_FETCH_FULL],
                 delta[DROP_RANGE], delta[DROP_OVERRUN], delta[AXI_ERRORS]);

        if (delta[ANCHORS] != case_config[6]) begin
            fail($sformatf("ANCHORS %0d, model %0d", delta[ANCHORS], case_config[6]));
        end
        if (delta[RECORDS] != count) begin
            fail($sformatf("RECORDS %0d, records seen %0d", delta[RECORDS], count));
        end
        if (longint'(delta[HITS]) + delta[MISSES] + delta[DROP_CREDIT] + delta[DROP_MISS_FULL] != delta[ANCHORS]) begin
            fail("HITS + MISSES + anchor drops differ from ANCHORS");
        end
        if (delta[AXI_ERRORS] != axi_errors_expected) begin
            fail($sformatf("AXI_ERRORS %0d, expected %0d", delta[AXI_ERRORS], axi_errors_expected));
        end
        if (anchors_all_inserted()) begin
            if (delta[DROP_RANGE] != case_config[8]) begin
                fail($sformatf("DROP_RANGE %0d, model %0d", delta[DROP_RANGE], case_config[8]));
            end
            if (fetched != candidates && fetched + delta[DROP_OVERRUN] != candidates) begin
                fail($sformatf("fetched and dropped candidates %0d, model %0d", fetched, candidates));
            end
        end
        if (case_flags[EXACT] && !nothing_dropped()) begin
            fail("drops in a case that must have none");
        end
        if (case_flags[EXPECT_MISS_FULL] && delta[DROP_MISS_FULL] == 0) begin
            fail("miss table never filled");
        end
        if (case_flags[EXPECT_FETCH_FULL] && delta[DROP_FETCH_FULL] == 0) begin
            fail("fetch table never filled");
        end
        if (stall_cycles > 0) begin
            fail($sformatf("in_ready low for %0d cycles while enabled", stall_cycles));
        end
        if (case_beat() != case_beats && !driver_abort) begin
            fail($sformatf("%0d beats taken of %0d", case_beat(), case_beats));
        end
    endtask

    task automatic check_records();
        logic [127:0] expected [longint];
        int count;
        int missing;
        count = received.size() - record_base;
        if (!nothing_dropped()) begin
            $display("  records: %0d of %0d in the model, each checked against the stream", count, case_config[5]);
            return;
        end
        for (int index = 0; index < int'(case_config[5]); index++) begin
            expected[longint'(case_records[index][39:0])] = case_records[index];
        end
        for (int index = record_base; index < received.size(); index++) begin
            longint start;
            start = longint'(received[index][39:0]);
            if (!expected.exists(start)) begin
                fail($sformatf("record %h not in the model", received[index]));
            end else if (expected[start] !== received[index]) begin
                fail($sformatf("record %h, model %h", received[index], expected[start]));
            end
        end
        missing = int'(case_config[5]) - count;
        if (missing != 0) begin
            fail($sformatf("%0d records, model %0d", count, case_config[5]));
        end else begin
            $display("  records: %0d, equal to the model", count);
        end
    endtask

    task automatic check_hit_latency(output int worst);
        worst = 0;
        for (int index = 0; index < int'(case_config[11]); index++) begin
            longint beat;
            longint taken;
            logic [39:0] address;
            bit found;
            beat = longint'(case_hits[index][63:40]);
            address = case_history_base + case_hits[index][39:0];
            taken = beat_edge[beat];
            found = 0;
            for (int event_index = ar_log_base; event_index < ar_log.size() && !found; event_index++) begin
                if (ar_log[event_index].shown > taken && ar_log[event_index].shown <= taken + 64
                    && ar_log[event_index].id == 1'b1
                    && (ar_log[event_index].address == address
                        || ar_log[event_index].address == {address[39:5], 5'd0})) begin
                    int latency;
                    latency = int'(ar_log[event_index].shown - taken);
                    found = 1;
                    if (latency > worst) begin
                        worst = latency;
                    end
                    if (latency > 8) begin
                        fail($sformatf("hit candidate of beat %0d shown at edge %0d", beat, latency));
                    end
                end
            end
            if (!found) begin
                fail($sformatf("hit candidate %h of beat %0d never shown on AR", address, beat));
            end
        end
        $display("  %0d hit candidates, worst edge %0d", case_config[11], worst);
    endtask

    // Time the fetch table once it is full
    // Fetch k + FETCH_ENTRIES reuses the entry of fetch k, because the table allocates and retires in order.
    // The window starts at the first fetch two turns into the case, when the table has filled and every
    // entry has been reused, and spans the most whole turns that end by the last input beat, while the
    // anchors still offer more candidates than the table takes.
    task automatic check_fetch_pace();
        int first;
        int turns;
        longint span;
        real turn;
        if (fetch_cycles.size() <= fetch_log_base) begin
            fail("no history fetch to time");
            return;
        end
        first = fetch_log_base;
        while (first < fetch_cycles.size()
               && fetch_cycles[first] < fetch_cycles[fetch_log_base] + 2 * TURN_PLAN_CYCLES) begin
            first++;
        end
        turns = 0;
        while (first + (turns + 1) * FETCH_ENTRIES < fetch_cycles.size()
               && fetch_cycles[first + (turns + 1) * FETCH_ENTRIES] <= last_beat_edge) begin
            turns++;
        end
        if (turns < 8) begin
            fail($sformatf("only %0d turns of the fetch table to time", turns));
            return;
        end
        span = fetch_cycles[first + turns * FETCH_ENTRIES] - fetch_cycles[first];
        turn = real'(span) / real'(turns);
        $display("  pace: %0d turns of %0d entries in cycles %0d to %0d, %0.1f cycles a turn",
                 turns, FETCH_ENTRIES, fetch_cycles[first], fetch_cycles[first] + span, turn);
        $display("  pace: %0.4f fetches a cycle (one every %0.2f cycles), plan %0.4f (one every %0.2f), limit %0.4f",
                 real'(FETCH_ENTRIES) / turn, turn / real'(FETCH_ENTRIES),
                 real'(FETCH_ENTRIES) / real'(TURN_PLAN_CYCLES), real'(TURN_PLAN_CYCLES) / real'(FETCH_ENTRIES),
                 real'(FETCH_ENTRIES) / real'(TURN_LIMIT_CYCLES));
        if (turn > real'(TURN_LIMIT_CYCLES)) begin
            fail($sformatf("fetch table turns in %0.1f cycles, more than %0d: %0.4f fetches a cycle with %0d entries",
                           turn, TURN_LIMIT_CYCLES, real'(FETCH_ENTRIES) / turn, FETCH_ENTRIES));
        end
    endtask

    // Per-case settings

    bit idle_before_disable = 0;
    longint stop_beats = 0;
    bit hold_records_at_end = 0;
    bit probe_flush = 0;
    int wait_latency = 0;

    function automatic void case_settings(input string name);
        hold_records_at_end = name == "restart_a";
        probe_flush = name == "restart_b";
        if (name == "restart_b") begin
            write_delay = 300;
        end
        if (name == "first_window") begin
            write_delay = 40;
        end
        if (name == "every_beat_many" || name == "fetch_pace") begin
            read_latency = 180;
        end
        axi_errors_expected = name == "stall" ? 2 : 0;
        history_latency = name == "lookahead_edge" ? 700 : name == "lookahead_wait" ? wait_latency : 0;
        idle_before_disable = name == "lookahead_edge";
    endfunction

    // Run one case

    task automatic run_case(input string name);
        int worst;
        load_case(name);
        if (stop_beats > 0) begin
            case_beats = int'(stop_beats);
            case_bytes = 8 * stop_beats;
        end
        case_settings(name);
        $display("case %s: %0d beats, %0d anchors and %0d records in the model", name, case_beats,
                 case_config[6], case_config[5]);
        configure_case();
        read_counters(counters_before);
        enable_input();
        drive_stream();
        if (idle_before_disable) begin
            wait_status(32'h1, 32'h1);
            run_steps();
            $display("  idle with ENABLE set %0d cycles after the last beat", cycle - last_beat_edge);
        end
        if (hold_records_at_end) begin
            probe_busy();
        end else begin
            disable_input();
        end
        wait_status(32'h1, 32'h1);
        run_steps();
        read_counters(counters_after);
        check_counters();
        check_records();
        $display("  input: %0d beats in %0d cycles", case_beats, last_beat_edge - first_beat_edge + 1);
        if (test_name == "workload") begin
            $display("FIGURE bytes_per_cycle %0.2f",
                     8.0 * real'(case_beats) / real'(last_beat_edge - first_beat_edge + 1));
            $display("  drops beside it: credit %0d miss_full %0d late %0d fetch_full %0d range %0d overrun %0d",
                     delta[DROP_CREDIT], delta[DROP_MISS_FULL], delta[DROP_LATE], delta[DROP_FETCH_FULL],
                     delta[DROP_RANGE], delta[DROP_OVERRUN]);
        end
        if (name == "fetch_pace") begin
            check_fetch_pace();
        end
        if (test_name == "latency") begin
            check_hit_latency(worst);
            $display("FIGURE hit_latency_cycles %0d", worst);
        end
        if (!case_flags[NO_FLUSH]) begin
            flush_table(probe_flush);
            if (anchors_all_inserted()) begin
                compare_table();
            end else begin
                check_table_entries();
            end
        end
    endtask

    // Stop the input at each side of the beat that overwrites the window start in the lookahead
    task automatic lookahead_edge_stops();
        longint oldest;
        load_case("lookahead_edge");
        oldest = longint'(case_records[0][39:0]) >> 3;
        for (int taken = 511; taken <= 513; taken++) begin
            bit kept;
            int count;
            stop_beats = oldest + taken;
            kept = taken <= 512;
            run_case("lookahead_edge");
            count = received.size() - record_base;
            $display("  stopped at a/8 + %0d beats: %0d records and DROP_OVERRUN %0d, expected %0d and %0d",
                     taken, count, delta[DROP_OVERRUN], kept, !kept);
            if (delta[DROP_OVERRUN] != 32'(!kept)) begin
                fail($sformatf("DROP_OVERRUN %0d with a/8 + %0d beats taken", delta[DROP_OVERRUN], taken));
            end
            if (count != int'(kept)) begin
                fail($sformatf("%0d records with a/8 + %0d beats taken", count, taken));
            end else if (kept && received[record_base] !== case_records[0]) begin
                fail($sformatf("record %h, model %h", received[record_base], case_records[0]));
            end
        end
        stop_beats = 0;
    endtask

    // Candidates of the anchor whose window starts at start, from the case's list of hit candidates
    function automatic int anchor_candidates(input longint start);
        int count;
        count = 0;
        for (int index = 0; index < int'(case_config[11]); index++) begin
            count += longint'(case_hits[index][63:40]) == (start + 31) >> 3;
        end
        return count;
    endfunction

    // Sweep the history latency across the lookahead edge
    // Returning history beats take the return buffer's port first, so the eight beats of the second anchor
    // hold back the read of the first anchor's group 1, and near the edge the lookahead overwrites that group
    // between its two group reads. Each candidate must give a record of its true length or count in
    // DROP_OVERRUN, and the sweep must see the first anchor both kept and dropped.
    task automatic lookahead_wait_sweep();
        int kept;
        int dropped;
        kept = 0;
        dropped = 0;
        for (int latency = WAIT_SWEEP_FIRST; latency <= WAIT_SWEEP_LAST; latency++) begin
            int owed;
            int count;
            bit first_kept;
            wait_latency = latency;
            run_case("lookahead_wait");
            count = received.size() - record_base;
            owed = 0;

            // Match each model record with the one received for its anchor
            for (int index = 0; index < int'(case_config[5]); index++) begin
                longint start;
                int candidates;
                bit found;
                start = longint'(case_records[index][39:0]);
                candidates = anchor_candidates(start);
                found = 0;
                for (int other = record_base; other < received.size(); other++) begin
                    if (longint'(received[other][39:0]) == start) begin
                        found = 1;
                        if (candidates == 1 && received[other] !== case_records[index]) begin
                            fail($sformatf("history latency %0d: record %h, model %h",
                                           latency, received[other], case_records[index]));
                        end
                    end
                end
                if (!found) begin
                    owed += candidates;
                end
                if (index == 0) begin
                    first_kept = found;
                end
            end
            kept += first_kept;
            dropped += !first_kept;

            $display("  history latency %0d: %0d records, first anchor %0s, DROP_OVERRUN %0d with %0d candidates unscored",
                     latency, count, first_kept ? "kept" : "dropped", delta[DROP_OVERRUN], owed);
            if (delta[DROP_OVERRUN] < owed) begin
                fail($sformatf("history latency %0d: DROP_OVERRUN %0d, but %0d candidates gave no record",
                               latency, delta[DROP_OVERRUN], owed));
            end
            if (longint'(delta[DROP_OVERRUN]) + count > longint'(case_config[7])) begin
                fail($sformatf("history latency %0d: DROP_OVERRUN %0d and %0d records exceed %0d candidates",
                               latency, delta[DROP_OVERRUN], count, case_config[7]));
            end
        end
        wait_latency = 0;
        if (kept == 0 || dropped == 0) begin
            fail($sformatf("history latency sweep kept the first anchor %0d times and dropped it %0d times",
                           kept, dropped));
        end
    endtask

    // Writes that must be refused while records wait for match_ready
    task automatic probe_busy();
        int waited;
        waited = 0;
        while (match_valid !== 1'b1 && waited < 20000) begin
            @(negedge clk);
            waited++;
        end
        if (match_valid !== 1'b1) begin
            fail("no record waiting at the end of the stream");
        end
        input_expected = 0;
        write(CTRL, 32'd0);
        step(STEP_STATUS, STATUS, 32'hF, 32'h0);
        refused(TABLE_SIZE, 32'd11);
        refused(TABLE_BASE_LO, 32'h0);
        refused(CTRL, 32'd2);
        refused(CTRL, 32'd1);
        expect_read(CTRL, 32'd0);
        expect_read(TABLE_SIZE, {27'd0, case_table_size});
        run_steps();
        input_allowed = 0;
        match_hold = 0;
    endtask

    // Events in the middle of a stream
    bit cases_started = 0;

    initial begin
        while (!cases_started) begin
            @(negedge clk);
        end
        case (test_name)
            "stalls": begin
                wait_beat("stall", 600);
                $display("  two history beats answered with SLVERR from beat %0d", case_beat());
                r_error_count = 2;
                wait_beat("stall", 700);
                $display("  match_ready held low for 600 cycles from beat %0d", case_beat());
                match_hold = 1;
                repeat (600) @(negedge clk);
                match_hold = 0;
                wait_beat("stall", 1300);
                $display("  R held back for 400 cycles from beat %0d", case_beat());
                r_hold = 1;
                repeat (400) @(negedge clk);
                r_hold = 0;
            end
            "tables": begin
                wait_beat("fetch_full", 560);
                $display("  read latency raised to 400 cycles from beat %0d", case_beat());
                read_latency = 400;
            end
            "control": begin
                wait_beat("restart_a", 500);
                $display("  match_ready held low from beat %0d to the end", case_beat());
                match_hold = 1;
            end
            "resets": begin
                wait_beat("reset_traffic", 300);
                $display("  register-port reset during a read at beat %0d", case_beat());
                reset_register_port(0);
                expect_read(MASK, {20'd0, case_mask});
                run_steps();
                wait_beat("reset_traffic", 600);
                $display("  register-port reset during a write at beat %0d", case_beat());
                reset_register_port(1);
                expect_read(TABLE_SIZE, {27'd0, case_table_size});
                run_steps();
            end
            default: begin
            end
        endcase
    end

    // Register port rules with no traffic
    task automatic register_checks();
        $display("register reset values, errors, fields and CTRL rules");
        expect_read(CTRL, 32'd0);
        expect_read(STATUS, 32'h9);
        expect_read(MASK, 32'd0);
        expect_read(TABLE_BASE_LO, 32'd0);
        expect_read(TABLE_BASE_HI, 32'd0);
        expect_read(TABLE_SIZE, 32'd10);
        expect_read(HISTORY_BASE_LO, 32'd0);
        expect_read(HISTORY_BASE_HI, 32'd0);
        expect_read(PARAMS, params_value);
        for (int index = 0; index < COUNTERS; index++) begin
            expect_read(COUNTER_FIRST + 6'(index), 32'd0);
        end

        // Unused indices and read-only registers
        for (int index = 0; index < 64; index++) begin
            if (index > 8 && index < 16 || index > 27) begin
                step(STEP_UNUSED, 6'(index), 32'd0, 32'd0);
                refused(6'(index), 32'hFFFF_FFFF);
            end
        end
        refused(STATUS, 32'hFFFF_FFFF);
        refused(PARAMS, 32'd0);
        for (int index = 0; index < COUNTERS; index++) begin
            refused(COUNTER_FIRST + 6'(index), 32'd5);
        end
        expect_read(STATUS, 32'h9);
        expect_read(PARAMS, params_value);
        for (int index = 0; index < COUNTERS; index++) begin
            expect_read(COUNTER_FIRST + 6'(index), 32'd0);
        end

        // Field widths and 40-bit staging
        write(MASK, 32'hFFFF_FFFF);
        expect_read(MASK, 32'h0000_0FFF);
        write(MASK, 32'd0);
        write(TABLE_BASE_LO, 32'hDEAD_BEEF);
        expect_read(TABLE_BASE_LO, 32'd0);
        write(TABLE_BASE_HI, 32'h0000_01AB);
        expect_read(TABLE_BASE_HI, 32'h0000_00AB);
        expect_read(TABLE_BASE_LO, 32'hDEAD_BEE0);
        write(TABLE_BASE_HI, 32'h0000_0012);
        expect_read(TABLE_BASE_LO, 32'hDEAD_BEE0);
        expect_read(TABLE_BASE_HI, 32'h0000_0012);
        write(HISTORY_BASE_LO, 32'h1234_5678);
        expect_read(HISTORY_BASE_LO, 32'd0);
        write(HISTORY_BASE_HI, 32'h0000_0034);
        expect_read(HISTORY_BASE_LO, 32'h1234_5660);
        expect_read(HISTORY_BASE_HI, 32'h0000_0034);

        // Table size range
        refused(TABLE_SIZE, 32'd9);
        refused(TABLE_SIZE, 32'd21);
        refused(TABLE_SIZE, 32'd31);
        expect_read(TABLE_SIZE, 32'd10);
        write(TABLE_SIZE, 32'd20);
        expect_read(TABLE_SIZE, 32'd20);

        // CTRL rules while disabled
        refused(CTRL, 32'd3);
        expect_read(CTRL, 32'd0);
        write(CTRL, 32'd0);
        write(CTRL, 32'd2);
        expect_read(CTRL, 32'd0);
        wait_status(32'hD, 32'h9);

        // Refuse configuration while enabled
        write(CTRL, 32'd1);
        write(CTRL, 32'd1);
        expect_read(CTRL, 32'd1);
        step(STEP_STATUS, STATUS, 32'h8, 32'h0);
        refused(TABLE_BASE_LO, 32'h0);
        refused(TABLE_BASE_HI, 32'h0);
        refused(TABLE_SIZE, 32'd10);
        refused(HISTORY_BASE_LO, 32'h0);
        refused(HISTORY_BASE_HI, 32'h0);
        refused(CTRL, 32'd2);
        refused(CTRL, 32'd3);
        expect_read(CTRL, 32'd1);
        expect_read(TABLE_BASE_LO, 32'hDEAD_BEE0);
        expect_read(TABLE_BASE_HI, 32'h0000_0012);
        expect_read(TABLE_SIZE, 32'd20);
        expect_read(HISTORY_BASE_LO, 32'h1234_5660);
        write(MASK, 32'h0000_0ABC);
        expect_read(MASK, 32'h0000_0ABC);

        // Refuse configuration until flushed
        write(CTRL, 32'd0);
        refused(TABLE_SIZE, 32'd12);
        refused(HISTORY_BASE_HI, 32'h0);
        write(CTRL, 32'd2);
        wait_status(32'hD, 32'h9);
        write(TABLE_SIZE, 32'd12);
        expect_read(TABLE_SIZE, 32'd12);

        // Check that the refused LO writes left nothing staged
        write(TABLE_BASE_HI, 32'h0000_0056);
        expect_read(TABLE_BASE_LO, 32'hDEAD_BEE0);
        expect_read(TABLE_BASE_HI, 32'h0000_0056);
        write(HISTORY_BASE_HI, 32'h0000_0078);
        expect_read(HISTORY_BASE_LO, 32'h1234_5660);
        expect_read(HISTORY_BASE_HI, 32'h0000_0078);
        run_steps();
    endtask

    // Core reset in mid-traffic
    task automatic run_interrupted_case();
        load_case("reset_traffic");
        $display("case %s: core reset at beat 900", case_name);
        configure_case();
        enable_input();
        fork
            drive_stream();
            begin
                wait_beat("reset_traffic", 900);
                driver_abort = 1;
                input_expected = 0;
                reset_core(16);
                input_allowed = 0;
            end
        join
        fork
            begin
                @(negedge clk);
                in_valid = 1'b1;
                in_data = 64'h0123_4567_89AB_CDEF;
                repeat (400) @(negedge clk);
                in_valid = 1'b0;
            end
            begin
                expect_read(MASK, 32'd0);
                expect_read(TABLE_SIZE, 32'd10);
                expect_read(STATUS, 32'h9);
                expect_read(CTRL, 32'd0);
                expect_read(TABLE_BASE_LO, 32'd0);
                expect_read(TABLE_BASE_HI, 32'd0);
                expect_read(HISTORY_BASE_LO, 32'd0);
                expect_read(HISTORY_BASE_HI, 32'd0);
                for (int index = 0; index < COUNTERS; index++) begin
                    expect_read(COUNTER_FIRST + 6'(index), 32'd0);
                end
                run_steps();
            end
        join
        driver_abort = 0;
        $display("  %0d records before the reset, each checked against the stream", received.size() - record_base);
    endtask

    // Core reset at a sweep of points in a register handshake
    task automatic core_reset_sweep();
        logic [31:0] value;
        bit error;
        int cut;
        cut = 0;
        $display("core reset during a register handshake");
        for (int point = 0; point < 16; point++) begin
            @(negedge clk_reg);
            reg_we = 1'b0;
            reg_addr = PARAMS;
            reg_req = 1'b1;
            #(3.0 * point + 0.2);
            reset_core(10);
            wait_acknowledge(value, error);
            if (error) begin
                cut++;
            end else if (value !== params_value) begin
                fail($sformatf("PARAMS %h from a request that met a core reset", value));
            end
            expect_read(PARAMS, params_value);
            run_steps();
        end
        $display("  %0d of 16 requests completed with reg_err by the core reset", cut);
        if (cut == 0) begin
            fail("no request was cut by a core reset");
        end
    endtask

    task automatic wait_acknowledge(output logic [31:0] value, output bit error);
        int waited;
        waited = 0;
        do begin
            @(negedge clk_reg);
            waited++;
        end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
        if (reg_ack !== 1'b1) begin
            fail("no acknowledge for a request that met a core reset");
        end
        value = reg_rdata;
        error = reg_err === 1'b1;
        reg_req = 1'b0;
        waited = 0;
        do begin
            @(negedge clk_reg);
            waited++;
        end while (reg_ack !== 1'b0 && waited < REGISTER_TIMEOUT);
    endtask

    // Abandon a handshake with a register-port reset
    task automatic reset_register_port(input bit write_access);
        @(negedge clk_reg);
        reg_we = write_access;
        reg_addr = MASK;
        reg_wdata = {20'd0, case_mask};
        reg_req = 1'b1;
        repeat (3) @(negedge clk_reg);
        #1.3;
        rst_reg_n = 1'b0;
        reg_req = 1'b0;
        repeat (5) @(negedge clk_reg);
        #2.1;
        rst_reg_n = 1'b1;
    endtask

    // Start with quiet inputs and both resets
    task automatic start_bench();
        foreach (case_config[index]) case_config[index] = '0;
        foreach (case_stream[index]) case_stream[index] = '0;
        foreach (case_records[index]) case_records[index] = '0;
        foreach (case_table[index]) case_table[index] = '0;
        foreach (case_hits[index]) case_hits[index] = '0;
        foreach (beat_edge[index]) beat_edge[index] = 0;
        scan_en = 1'b0;
        scan_in = '0;
        in_valid = 1'b0;
        in_data = '0;
        reg_req = 1'b0;
        reg_we = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
        axi_rid = 1'b0;
        axi_rdata = '0;
        axi_rresp = '0;
        axi_rlast = 1'b0;
        axi_bid = 1'b0;
        axi_bresp = '0;
        axi_rvalid = 1'b0;
        axi_bvalid = 1'b0;
        axi_arready = 1'b0;
        axi_awready = 1'b0;
        axi_wready = 1'b0;
        match_ready = 1'b0;
        rst_n = 1'b0;
        rst_reg_n = 1'b0;
        repeat (8) @(negedge clk);
        checks_on = 1;

        // Hold both resets for six register-port cycles, so that every flop has seen them from an unknown start
        repeat (40) @(negedge clk);
        #0.3;
        rst_reg_n = 1'b1;
        #1.1;
        rst_n = 1'b1;
    endtask

    // Read the ring sizes that the design was built with
    task automatic read_params();
        bit error;
        register_access(0, PARAMS, 32'd0, params_value, error);
        fetch_entries = int'(params_value[5:0]);
        $display("PARAMS %h: %0d fetch entries, %0d miss entries", params_value, fetch_entries, params_value[13:8]);
        if (error || params_value[31:14] != '0 || params_value[7:6] != '0) begin
            fail($sformatf("PARAMS reads %h, reg_err %0d", params_value, error));
        end
        if (int'(params_value[13:8]) != MISS_ENTRIES) begin
            fail($sformatf("PARAMS gives %0d miss entries", params_value[13:8]));
        end
        if (fetch_entries < 16 || fetch_entries > 32 || fetch_entries % 4 != 0) begin
            fail($sformatf("PARAMS gives %0d fetch entries", fetch_entries));
        end
        if (fetch_entries != FETCH_ENTRIES) begin
            fail($sformatf("PARAMS gives %0d fetch entries, the bench is built for %0d", fetch_entries, FETCH_ENTRIES));
        end
    endtask

    // Main sequence
    initial begin
        string cases [$];
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        $display("run %s", test_name);
        start_bench();
        read_params();
        case (test_name)
            "workload": begin
                read_latency = 172;
                read_jitter = 16;
                cases.push_back("workload");
            end
            "latency": begin
                cases.push_back("latency");
            end
            "dense": begin
                cases.push_back("every_beat_one");
                cases.push_back("revisits");
                cases.push_back("held_entry");
            end
            "misses": begin
                write_delay = 250;
                cases.push_back("install");
                cases.push_back("install_pairs");
                cases.push_back("two_fills");
                cases.push_back("writeback");
                cases.push_back("buffer_burst");
                cases.push_back("victim_replays");
                cases.push_back("pending_writebacks");
            end
            "history": begin
                r_interleave = 1;
                read_jitter = 8;
                cases.push_back("offsets");
                cases.push_back("address_top");
                cases.push_back("page_ends");
            end
            "stalls": begin
                cases.push_back("stall");
            end
            "backpressure": begin
                ar_ready_percent = 60;
                aw_ready_percent = 50;
                w_ready_percent = 50;
                r_valid_percent = 70;
                b_valid_percent = 70;
                r_interleave = 1;
                match_ready_percent = 70;
                in_valid_percent = 85;
                read_jitter = 40;
                cases.push_back("pressure");
            end
            "tables": begin
                cases.push_back("fetch_full");
                cases.push_back("every_beat_many");
                cases.push_back("fetch_pace");
            end
            "pace": begin
                cases.push_back("fetch_pace");
            end
            "control": begin
                register_checks();
                cases.push_back("restart_a");
                cases.push_back("restart_b");
                cases.push_back("first_window");
            end
            "resets": begin
                run_interrupted_case();
                core_reset_sweep();
                cases.push_back("reset_traffic");
                cases.push_back("first_window");
            end
            default: begin
                fail($sformatf("unknown run %s", test_name));
            end
        endcase

        cases_started = 1;
        foreach (cases[index]) begin
            run_case(cases[index]);
        end
        if (test_name == "stalls") begin
            lookahead_edge_stops();
            lookahead_wait_sweep();
        end

        // One B answered with an error during the probed flush
        if (test_name == "control") begin
            expect_read(COUNTER_FIRST + 6'(AXI_ERRORS), 32'd1);
            run_steps();
        end
        repeat (20) @(negedge clk);
        $display("run %s ends at cycle %0d", test_name, cycle);
        finish_bench();
    end

endmodule
