// LMF slice top level

module lmf #(
    parameter int FETCH_ENTRIES = 16
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         clk_reg,
    input  logic         rst_reg_n,
    input  logic         scan_en,
    input  logic [16:0]  scan_in,
    output logic [16:0]  scan_out,

    input  logic         in_valid,
    output logic         in_ready,
    input  logic [63:0]  in_data,

    output logic         match_valid,
    input  logic         match_ready,
    output logic [127:0] match_data,

    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [5:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,
    output logic         reg_err,

    output logic         axi_arid,
    output logic [39:0]  axi_araddr,
    output logic [7:0]   axi_arlen,
    output logic [2:0]   axi_arsize,
    output logic [1:0]   axi_arburst,
    output logic         axi_arvalid,
    input  logic         axi_arready,
    input  logic         axi_rid,
    input  logic [255:0] axi_rdata,
    input  logic [1:0]   axi_rresp,
    input  logic         axi_rlast,
    input  logic         axi_rvalid,
    output logic         axi_rready,
    output logic         axi_awid,
    output logic [39:0]  axi_awaddr,
    output logic [7:0]   axi_awlen,
    output logic [2:0]   axi_awsize,
    output logic [1:0]   axi_awburst,
    output logic         axi_awvalid,
    input  logic         axi_awready,
    output logic [255:0] axi_wdata,
    output logic [31:0]  axi_wstrb,
    output logic         axi_wlast,
    output logic         axi_wvalid,
    input  logic         axi_wready,
    input  logic         axi_bid,
    input  logic [1:0]   axi_bresp,
    input  logic         axi_bvalid,
    output logic         axi_bready
);

    localparam int MISS_ENTRIES = 32;

    // Resets
    logic reset;
    logic reg_reset;

    // Configuration and status
    logic        enable;
    logic [11:0] mask;
    logic [39:5] table_base;
    logic [4:0]  table_size;
    logic [39:5] history_base;
    logic        flush_start;
    logic        initializing;
    logic        flushing;
    logic        flushed;
    logic        core_ready;
    logic        front_idle;
    logic        cache_idle;
    logic        fetch_idle;
    logic        axi_idle;
    logic        scorer_idle;
    logic        idle;

    // Input and front pipeline
    logic             beat_valid;
    logic [63:0]      beat_data;
    logic [36:0]      beat_number;
    logic [37:0]      beats_taken;
    logic             fp_valid;
    logic [7:0][31:0] fp_value;
    logic [7:0]       fp_eligible;
    logic [36:0]      fp_beat;
    logic [319:0]     fp_window;
    logic             select_valid;
    logic [7:0]       select_set;
    logic [11:0]      select_tag;
    logic [39:0]      select_start;
    logic             check_valid;
    logic [23:0]      check_value;

    // Candidates
    logic             cand_valid;
    logic [3:0]       cand_mask;
    logic [3:0][39:0] cand_start;
    logic [39:0]      cand_anchor;
    logic             cand_deadline;

    // Fills and write-backs
    logic         fill_valid;
    logic [39:5]  fill_addr;
    logic         fill_ready;
    logic         fill_data_valid;
    logic [255:0] fill_data;
    logic         fill_data_ready;
    logic         wb_valid;
    logic [39:5]  wb_addr;
    logic [255:0] wb_data;
    logic         wb_ready;
    logic         wb_done;

    // History fetch and return
    logic         history_request_valid;
    logic [39:0]  history_request_address;
    logic [1:0]   history_request_length;
    logic         history_request_ready;
    logic         history_data_valid;
    logic [255:0] history_data;
    logic         history_data_ready;
    logic         return_valid;
    logic [4:0]   return_entry;
    logic [4:0]   return_offset;
    logic         return_advance;
    logic         return_written;
    logic [4:0]   return_written_entry;

    // Scoring
    logic         score_valid;
    logic [4:0]   score_entry;
    logic [39:0]  score_anchor;
    logic [39:0]  score_source;
    logic         score_last;
    logic         score_dropped;
    logic         score_take;
    logic         history_read_valid;
    logic [5:0]   history_read_row;
    logic         history_read_grant;
    logic [255:0] history_read_data;
    logic         lookahead_read_valid;
    logic [8:0]   lookahead_read_beat;
    logic [255:0] lookahead_read_data;

    // Counter events
    logic       count_anchor;
    logic       count_hit;
    logic       count_miss;
    logic       count_drop_credit;
    logic       count_drop_miss_full;
    logic       count_fetch;
    logic [2:0] count_drop_late;
    logic [2:0] count_drop_fetch_full;
    logic       count_drop_range;
    logic       count_drop_overrun;
    logic       count_record;
    logic [1:0] count_axi_error;

    // Scan chains are stitched in layout
    assign scan_out = '0;

    lmf_reset_sync u_core_reset (
        .clk   (clk),
        .rst_n (rst_n),
        .reset (reset)
    );

    lmf_reset_sync u_reg_reset (
        .clk   (clk_reg),
        .rst_n (rst_reg_n),
        .reset (reg_reset)
    );

    assign core_ready = ~reset & ~initializing;

    lmf_input u_input (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .in_valid    (in_valid),
        .in_data     (in_data),
        .in_ready    (in_ready),
        .enable      (enable),
        .core_ready  (core_ready),
        .beat_valid  (beat_valid),
        .beat_data   (beat_data),
        .beat_number (beat_number),
        .restart     (),
        .beats_taken (beats_taken)
    );

    lmf_fingerprint u_fingerprint (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .beat_valid  (beat_valid),
        .beat_data   (beat_data),
        .beat_number (beat_number),
        .fp_valid    (fp_valid),
        .fp_value    (fp_value),
        .fp_eligible (fp_eligible),
        .fp_beat     (fp_beat),
        .fp_window   (fp_window)
    );

    lmf_anchor u_anchor (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .mask         (mask),
        .table_size   (table_size),
        .fp_valid     (fp_valid),
        .fp_value     (fp_value),
        .fp_eligible  (fp_eligible),
        .fp_beat      (fp_beat),
        .fp_window    (fp_window),
        .select_valid (select_valid),
        .select_set   (select_set),
        .select_tag   (select_tag),
        .select_start (select_start),
        .check_valid  (check_valid),
        .check_value  (check_value),
        .count_anchor (count_anchor)
    );

    lmf_bucket_cache #(
        .MISS_ENTRIES (MISS_ENTRIES)
    ) u_cache (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .select_valid         (select_valid),
        .select_set           (select_set),
        .select_tag           (select_tag),
        .select_start         (select_start),
        .check_valid          (check_valid),
        .check_value          (check_value),
        .enable               (enable),
        .table_base           (table_base),
        .table_size           (table_size),
        .flush_start          (flush_start),
        .cand_valid           (cand_valid),
        .cand_mask            (cand_mask),
        .cand_start           (cand_start),
        .cand_anchor          (cand_anchor),
        .cand_deadline        (cand_deadline),
        .fill_valid           (fill_valid),
        .fill_addr            (fill_addr),
        .fill_ready           (fill_ready),
        .fill_data_valid      (fill_data_valid),
        .fill_data            (fill_data),
        .fill_data_ready      (fill_data_ready),
        .wb_valid             (wb_valid),
        .wb_addr              (wb_addr),
        .wb_data              (wb_data),
        .wb_ready             (wb_ready),
        .wb_done              (wb_done),
        .initializing         (initializing),
        .flushing             (flushing),
        .flushed              (flushed),
        .idle                 (cache_idle),
        .count_hit            (count_hit),
        .count_miss           (count_miss),
        .count_drop_credit    (count_drop_credit),
        .count_drop_miss_full (count_drop_miss_full)
    );

    lmf_fetch_table #(
        .FETCH_ENTRIES (FETCH_ENTRIES)
    ) u_fetch (
        .clk                     (clk),
        .reset                   (reset),
        .scan_en                 (scan_en),
        .history_base            (history_base),
        .cand_valid              (cand_valid),
        .cand_mask               (cand_mask),
        .cand_start              (cand_start),
        .cand_anchor             (cand_anchor),
        .cand_deadline           (cand_deadline),
        .history_request_valid   (history_request_valid),
        .history_request_address (history_request_address),
        .history_request_length  (history_request_length),
        .history_request_ready   (history_request_ready),
        .return_valid            (return_valid),
        .return_entry            (return_entry),
        .return_offset           (return_offset),
        .return_advance          (return_advance),
        .return_written          (return_written),
        .return_written_entry    (return_written_entry),
        .score_valid             (score_valid),
        .score_entry             (score_entry),
        .score_anchor            (score_anchor),
        .score_source            (score_source),
        .score_last              (score_last),
        .score_dropped           (score_dropped),
        .score_take              (score_take),
        .count_fetch             (count_fetch),
        .count_drop_late         (count_drop_late),
        .count_drop_fetch_full   (count_drop_fetch_full),
        .count_drop_range        (count_drop_range),
        .idle                    (fetch_idle)
    );

    lmf_axi u_axi (
        .clk                     (clk),
        .reset                   (reset),
        .scan_en                 (scan_en),
        .core_ready              (core_ready),
        .history_request_valid   (history_request_valid),
        .history_request_address (history_request_address),
        .history_request_length  (history_request_length),
        .history_request_ready   (history_request_ready),
        .history_data_valid      (history_data_valid),
        .history_data            (history_data),
        .history_data_ready      (history_data_ready),
        .fill_valid              (fill_valid),
        .fill_addr               (fill_addr),
        .fill_ready              (fill_ready),
        .fill_data_valid         (fill_data_valid),
        .fill_data               (fill_data),
        .fill_data_ready         (fill_data_ready),
        .wb_valid                (wb_valid),
        .wb_addr                 (wb_addr),
        .wb_data                 (wb_data),
        .wb_ready                (wb_ready),
        .wb_done                 (wb_done),
        .count_axi_error         (count_axi_error),
        .idle                    (axi_idle),
        .axi_arid                (axi_arid),
        .axi_araddr              (axi_araddr),
        .axi_arlen               (axi_arlen),
        .axi_arsize              (axi_arsize),
        .axi_arburst             (axi_arburst),
        .axi_arvalid             (axi_arvalid),
        .axi_arready             (axi_arready),
        .axi_rid                 (axi_rid),
        .axi_rdata               (axi_rdata),
        .axi_rresp               (axi_rresp),
        .axi_rlast               (axi_rlast),
        .axi_rvalid              (axi_rvalid),
        .axi_rready              (axi_rready),
        .axi_awid                (axi_awid),
        .axi_awaddr              (axi_awaddr),
        .axi_awlen               (axi_awlen),
        .axi_awsize              (axi_awsize),
        .axi_awburst             (axi_awburst),
        .axi_awvalid             (axi_awvalid),
        .axi_awready             (axi_awready),
        .axi_wdata               (axi_wdata),
        .axi_wstrb               (axi_wstrb),
        .axi_wlast               (axi_wlast),
        .axi_wvalid              (axi_wvalid),
        .axi_wready              (axi_wready),
        .axi_bid                 (axi_bid),
        .axi_bresp               (axi_bresp),
        .axi_bvalid              (axi_bvalid),
        .axi_bready              (axi_bready)
    );

    lmf_return_buffer u_return (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .history_data_valid   (history_data_valid),
        .history_data         (history_data),
        .history_data_ready   (history_data_ready),
        .return_valid         (return_valid),
        .return_entry         (return_entry),
        .return_offset        (return_offset),
        .return_advance       (return_advance),
        .return_written       (return_written),
        .return_written_entry (return_written_entry),
        .read_valid           (history_read_valid),
        .read_row             (history_read_row),
        .read_grant           (history_read_grant),
        .read_data            (history_read_data)
    );

    lmf_lookahead u_lookahead (
        .clk         (clk),
        .reset       (reset),
        .beat_valid  (beat_valid),
        .beat_data   (beat_data),
        .beat_number (beat_number[8:0]),
        .read_valid  (lookahead_read_valid),
        .read_beat   (lookahead_read_beat),
        .read_data   (lookahead_read_data)
    );

    lmf_scorer u_scorer (
        .clk                  (clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .enable               (enable),
        .beats_taken          (beats_taken),
        .score_valid          (score_valid),
        .score_entry          (score_entry),
        .score_anchor         (score_anchor),
        .score_source         (score_source),
        .score_last           (score_last),
        .score_dropped        (score_dropped),
        .score_take           (score_take),
        .history_read_valid   (history_read_valid),
        .history_read_row     (history_read_row),
        .history_read_grant   (history_read_grant),
        .history_read_data    (history_read_data),
        .lookahead_read_valid (lookahead_read_valid),
        .lookahead_read_beat  (lookahead_read_beat),
        .lookahead_read_data  (lookahead_read_data),
        .match_valid          (match_valid),
        .match_ready          (match_ready),
        .match_data           (match_data),
        .count_drop_overrun   (count_drop_overrun),
        .count_record         (count_record),
        .idle                 (scorer_idle)
    );

    // Nothing in flight anywhere
    assign front_idle = ~beat_valid & ~fp_valid & ~count_anchor & ~check_valid;
    assign idle = front_idle & cache_idle & fetch_idle & axi_idle & scorer_idle;

    lmf_regs #(
        .FETCH_ENTRIES (FETCH_ENTRIES),
        .MISS_ENTRIES  (MISS_ENTRIES)
    ) u_regs (
        .clk                   (clk),
        .reset                 (reset),
        .scan_en               (scan_en),
        .clk_reg               (clk_reg),
        .reg_reset             (reg_reset),
        .reg_req               (reg_req),
        .reg_we                (reg_we),
        .reg_addr              (reg_addr),
        .reg_wdata             (reg_wdata),
        .reg_ack               (reg_ack),
        .reg_rdata             (reg_rdata),
        .reg_err               (reg_err),
        .enable                (enable),
        .mask                  (mask),
        .table_base            (table_base),
        .table_size            (table_size),
        .history_base          (history_base),
        .flush_start           (flush_start),
        .idle                  (idle),
        .initializing          (initializing),
        .flushing              (flushing),
        .flushed               (flushed),
        .count_anchor          (count_anchor),
        .count_hit             (count_hit),
        .count_miss            (count_miss),
        .count_fetch           (count_fetch),
        .count_record          (count_record),
        .count_drop_credit     (count_drop_credit),
        .count_drop_miss_full  (count_drop_miss_full),
        .count_drop_late       (count_drop_late),
        .count_drop_fetch_full (count_drop_fetch_full),
        .count_drop_range      ({2'd0, count_drop_range}),
        .count_drop_overrun    (count_drop_overrun),
        .count_axi_error       (count_axi_error)
    );

endmodule
