// PORCUPINE-L1D vector L1 data cache

module l1d #(
    parameter int MISS_DEPTH = 8,
    localparam int ID_W = $clog2(MISS_DEPTH)
) (
    input  logic         clk,
    input  logic         rst_n,

    // compute-unit request
    input  logic         req_valid,
    output logic         req_ready,
    input  logic         req_store,
    input  logic [47:7]  req_vaddr,
    input  logic [3:0]   req_vmid,
    input  logic         req_half,
    input  logic [63:0]  req_offset,
    input  logic [15:0]  req_lane_mask,
    input  logic [511:0] req_wdata,
    input  logic [63:0]  req_byte_mask,

    // compute-unit response
    output logic         rsp_valid,
    output logic         rsp_miss,
    output logic [511:0] rsp_data,
    output logic         rsp_in_reset,

    // L2 TLB request
    output logic         l2_req_valid,
    input  logic         l2_req_ready,
    output logic         l2_req_store,
    output logic [47:6]  l2_req_addr,
    output logic [3:0]   l2_req_vmid,
    output logic [ID_W-1:0] l2_req_id,
    output logic         l2_req_check,
    output logic [511:0] l2_req_data,
    output logic [63:0]  l2_req_mask,
    output logic         l2_in_reset,

    // L2 TLB fill
    input  logic         l2_fill_valid,
    input  logic [ID_W-1:0] l2_fill_id,
    input  logic         l2_fill_beat,
    input  logic [511:0] l2_fill_data,
    input  logic [1:0]   l2_fill_perm,
    input  logic [1:0]   l2_fill_mtype,

    // ranged invalidation
    input  logic         inv_valid,
    output logic         inv_ready,
    output logic         inv_ack,
    input  logic [47:12] inv_page,
    input  logic [15:0]  inv_count,
    input  logic [3:0]   inv_vmid,
    input  logic [1:0]   inv_perm,

    // register port
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [3:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    // scan
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    logic            rst;
    logic            hit_enable;
    logic            fast_store_enable;
    logic            flush_request;
    logic            flush_by_type;
    logic [1:0]      flush_type;
    logic            flush_start;
    logic [3:0]      flush_types;
    logic            flush_running_next;
    logic [3:0]      pending;
    logic            walker_busy;
    logic [5:0]      miss_used;
    logic [2:0]      stores_used;
    logic [2:0]      stores_next;
    logic            store_sent;
    logic            store_taken;

    // fill buffer
    logic            fill_pin_valid;
    logic [ID_W-1:0] fill_lookup_id;
    logic [47:7]     fill_lookup_line;
    logic [3:0]      fill_lookup_vmid;
    logic            fill_keep_read;
    logic            fill_keep_write;
    logic            fill_valid;
    logic            fill_beat;
    logic [ID_W-1:0] fill_id;
    logic [1:0]      fill_perm;
    logic [1:0]      fill_mtype;
    logic [47:7]     fill_line;
    logic [3:0]      fill_vmid;
    logic [511:0]    fill_data;
    logic            fill_take;

    // write crossbar
    logic            xbar_capture;
    logic            xbar_fill;
    logic [63:0]     xbar_offset;
    logic [15:0]     xbar_lane_mask;
    logic [63:0]     xbar_byte_mask;
    logic [511:0]    xbar_store_data;
    logic [511:0]    line_data;
    logic [63:0]     line_mask;
    logic [7:0]      word_touched;
    logic            words_covered;
    logic            bank_capture;
    logic [511:0]    bank_wdata;

    // tag copies
    logic            tag_ce;
    logic            tag_we;
    logic [5:0]      tag_addr;
    logic [255:0]    tag_wdata;
    logic [255:0]    tag_rdata;
    logic            fill_tag_write;
    logic            walk_read;
    logic [5:0]      walk_read_set;
    logic [255:0]    walk_rdata;
    logic [5:0]      compare_set;
    logic [3:0]      compare_valid_ways;
    logic            walk_clear_next;
    logic            walk_clear;
    logic [5:0]      walk_set;
    logic [3:0]      walk_clear_valid;
    logic [3:0]      walk_clear_wperm;

    // pending ranges
    logic [47:12]    store_page;
    logic [3:0]      store_vmid;
    logic            store_range_hit;
    logic            sweep;
    logic [47:12]    sweep_first;
    logic [47:12]    sweep_last;
    logic [3:0]      sweep_vmid;
    logic [1:0]      sweep_perm;

    // write-through copy
    logic            wt_valid;
    logic [47:6]     wt_address;
    logic [3:0]      wt_vmid;
    logic            wt_check;

    // miss queue
    logic            mq_request_load;
    logic            mq_request_store;
    logic [47:7]     mq_line;
    logic [3:0]      mq_vmid;
    logic            mq_allocate;
    logic [ID_W-1:0] mq_allocate_id;
    logic            mq_install;
    logic [ID_W-1:0] mq_install_id;
    logic            load_possible;
    logic            request_possible;
    logic            install_stale;
    logic            install_read;
    logic            install_write;
    logic [3:0]      install_killed;
    logic [ID_W-1:0] queued_id;
    logic [47:7]     queued_line;
    logic [3:0]      queued_vmid;

    // banks
    logic [15:0]     bank_ce;
    logic [15:0]     bank_we;
    logic [7:0]      bank_addr;
    logic [1023:0]   bank_rdata;

    // read path
    logic            read_capture;
    logic            read_half;
    logic [63:0]     read_offset;
    logic            select_capture;
    logic            respond;

    // Register the reset once and mark the window at the pins
    always_ff @(posedge clk) begin
        rst          <= !rst_n;
        l2_in_reset  <= !rst_n;
        rsp_in_reset <= !rst_n;
    end

    assign scan_out = '0;

    l1d_reg_port u_reg_port (
        .clk                (clk),
        .rst                (rst),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .reg_req            (reg_req),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata),
        .hit_enable         (hit_enable),
        .fast_store_enable  (fast_store_enable),
        .flush_request      (flush_request),
        .flush_by_type      (flush_by_type),
        .flush_type         (flush_type),
        .flush_running_next (flush_running_next),
        .pending            (pending),
        .miss_used          (miss_used),
        .places_used        (stores_used),
        .walker_busy        (walker_busy)
    );

    l1d_request_pipe #(
        .MISS_DEPTH (MISS_DEPTH)
    ) u_pipe (
        .clk               (clk),
        .rst               (rst),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .req_valid         (req_valid),
        .req_ready         (req_ready),
        .req_store         (req_store),
        .req_vaddr         (req_vaddr),
        .req_vmid          (req_vmid),
        .req_half          (req_half),
        .req_offset        (req_offset),
        .req_lane_mask     (req_lane_mask),
        .req_wdata         (req_wdata),
        .req_byte_mask     (req_byte_mask),
        .rsp_valid         (rsp_valid),
        .rsp_miss          (rsp_miss),
        .hit_enable        (hit_enable),
        .fast_store_enable (fast_store_enable),
        .stores_next       (stores_next),
        .fill_pin_valid    (fill_pin_valid),
        .fill_valid        (fill_valid),
        .fill_beat         (fill_beat),
        .fill_id           (fill_id),
        .fill_perm         (fill_perm),
        .fill_keep_read    (fill_keep_read),
        .fill_keep_write   (fill_keep_write),
        .fill_mtype        (fill_mtype),
        .fill_line         (fill_line),
        .fill_vmid         (fill_vmid),
        .fill_take         (fill_take),
        .xbar_capture      (xbar_capture),
        .xbar_fill         (xbar_fill),
        .xbar_offset       (xbar_offset),
        .xbar_lane_mask    (xbar_lane_mask),
        .xbar_byte_mask    (xbar_byte_mask),
        .xbar_store_data   (xbar_store_data),
        .word_touched      (word_touched),
        .words_covered     (words_covered),
        .bank_capture      (bank_capture),
        .tag_ce            (tag_ce),
        .tag_we            (tag_we),
        .tag_addr          (tag_addr),
        .tag_wdata         (tag_wdata),
        .tag_rdata         (tag_rdata),
        .fill_tag_write    (fill_tag_write),
        .compare_set       (compare_set),
        .compare_valid_ways (compare_valid_ways),
        .walk_clear_next   (walk_clear_next),
        .walk_clear        (walk_clear),
        .walk_set          (walk_set),
        .walk_clear_valid  (walk_clear_valid),
        .walk_clear_wperm  (walk_clear_wperm),
        .store_page        (store_page),
        .store_vmid        (store_vmid),
        .store_range_hit   (store_range_hit),
        .wt_valid          (wt_valid),
        .wt_address        (wt_address),
        .wt_vmid           (wt_vmid),
        .wt_check          (wt_check),
        .store_taken       (store_taken),
        .mq_request_load   (mq_request_load),
        .mq_request_store  (mq_request_store),
        .mq_line           (mq_line),
        .mq_vmid           (mq_vmid),
        .mq_install        (mq_install),
        .mq_install_id     (mq_install_id),
        .load_possible     (load_possible),
        .request_possible  (request_possible),
        .install_stale     (install_stale),
        .install_read      (install_read),
        .install_write     (install_write),
        .install_killed    (install_killed),
        .bank_ce           (bank_ce),
        .bank_we           (bank_we),
        .bank_addr         (bank_addr),
        .read_capture      (read_capture),
        .read_half         (read_half),
        .read_offset       (read_offset),
        .select_capture    (select_capture),
        .respond           (respond)
    );

    l1d_write_xbar u_write_xbar (
        .clk           (clk),
        .scan_en       (scan_en),
        .capture       (xbar_capture),
        .fill          (xbar_fill),
        .offset        (xbar_offset),
        .lane_mask     (xbar_lane_mask),
        .byte_mask     (xbar_byte_mask),
        .store_data    (xbar_store_data),
        .fill_data     (fill_data),
        .line_data     (line_data),
        .line_mask     (line_mask),
        .word_touched  (word_touched),
        .words_covered (words_covered),
        .bank_capture  (bank_capture),
        .bank_data     (bank_wdata)
    );

    l1d_read_path u_read_path (
        .clk            (clk),
        .scan_en        (scan_en),
        .bank_rdata     (bank_rdata),
        .bank_capture   (read_capture),
        .half           (read_half),
        .offset         (read_offset),
        .select_capture (select_capture),
        .respond        (respond),
        .rsp_data       (rsp_data)
    );

    l1d_miss_queue #(
        .MISS_DEPTH (MISS_DEPTH)
    ) u_miss_queue (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .request_load   (mq_request_load),
        .request_store  (mq_request_store),
        .request_line   (mq_line),
        .request_vmid   (mq_vmid),
        .allocate       (mq_allocate),
        .allocate_id    (mq_allocate_id),
        .load_possible  (load_possible),
        .flush_start    (flush_start),
        .flush_types    (flush_types),
        .sweep          (sweep),
        .sweep_first    (sweep_first),
        .sweep_last     (sweep_last),
        .sweep_vmid     (sweep_vmid),
        .sweep_perm     (sweep_perm),
        .install        (mq_install),
        .install_id     (mq_install_id),
        .install_stale  (install_stale),
        .install_read   (install_read),
        .install_write  (install_write),
        .install_killed (install_killed),
        .fill_id        (fill_lookup_id),
        .fill_line      (fill_lookup_line),
        .fill_vmid      (fill_lookup_vmid),
        .send_id        (queued_id),
        .send_line      (queued_line),
        .send_vmid      (queued_vmid),
        .used           (miss_used)
    );

    l1d_l2_request #(
        .MISS_DEPTH (MISS_DEPTH)
    ) u_l2_request (
        .clk              (clk),
        .rst              (rst),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .store_valid      (wt_valid),
        .store_address    (wt_address),
        .store_vmid       (wt_vmid),
        .store_check      (wt_check),
        .store_data       (line_data),
        .store_mask       (line_mask),
        .request_possible (request_possible),
        .read_valid       (mq_allocate),
        .read_id          (mq_allocate_id),
        .read_line        (mq_line),
        .read_vmid        (mq_vmid),
        .queued_id        (queued_id),
        .queued_line      (queued_line),
        .queued_vmid      (queued_vmid),
        .l2_req_valid     (l2_req_valid),
        .l2_req_ready     (l2_req_ready),
        .l2_req_store     (l2_req_store),
        .l2_req_addr      (l2_req_addr),
        .l2_req_vmid      (l2_req_vmid),
        .l2_req_id        (l2_req_id),
        .l2_req_check     (l2_req_check),
        .l2_req_data      (l2_req_data),
        .l2_req_mask      (l2_req_mask),
        .store_taken      (store_taken),
        .stores_next      (stores_next),
        .stores_used      (stores_used),
        .store_sent       (store_sent)
    );

    l1d_fill_buffer #(
        .MISS_DEPTH (MISS_DEPTH)
    ) u_fill_buffer (
        .clk           (clk),
        .rst           (rst),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .l2_fill_valid (l2_fill_valid),
        .l2_fill_id    (l2_fill_id),
        .l2_fill_beat  (l2_fill_beat),
        .l2_fill_data  (l2_fill_data),
        .l2_fill_perm  (l2_fill_perm),
        .l2_fill_mtype (l2_fill_mtype),
        .pin_valid     (fill_pin_valid),
        .lookup_id     (fill_lookup_id),
        .lookup_line   (fill_lookup_line),
        .lookup_vmid   (fill_lookup_vmid),
        .head_valid    (fill_valid),
        .head_beat     (fill_beat),
        .head_id       (fill_id),
        .head_perm     (fill_perm),
        .head_mtype    (fill_mtype),
        .head_line     (fill_line),
        .head_vmid     (fill_vmid),
        .head_data     (fill_data),
        .take          (fill_take)
    );

    l1d_downgrade u_downgrade (
        .clk                (clk),
        .rst                (rst),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .inv_valid          (inv_valid),
        .inv_ready          (inv_ready),
        .inv_ack            (inv_ack),
        .inv_page           (inv_page),
        .inv_count          (inv_count),
        .inv_vmid           (inv_vmid),
        .inv_perm           (inv_perm),
        .store_page         (store_page),
        .store_vmid         (store_vmid),
        .store_range_hit    (store_range_hit),
        .fill_page          (fill_line[47:12]),
        .fill_vmid          (fill_vmid),
        .fill_keep_read     (fill_keep_read),
        .fill_keep_write    (fill_keep_write),
        .stores_next        (stores_next),
        .store_sent         (store_sent),
        .sweep              (sweep),
        .sweep_first        (sweep_first),
        .sweep_last         (sweep_last),
        .sweep_vmid         (sweep_vmid),
        .sweep_perm         (sweep_perm),
        .flush_request      (flush_request),
        .flush_by_type      (flush_by_type),
        .flush_type         (flush_type),
        .flush_start        (flush_start),
        .flush_types        (flush_types),
        .flush_running_next (flush_running_next),
        .fill_write         (fill_tag_write),
        .walk_read          (walk_read),
        .walk_read_set      (walk_read_set),
        .walk_rdata         (walk_rdata),
        .compare_set        (compare_set),
        .compare_valid_ways (compare_valid_ways),
        .walk_clear_next    (walk_clear_next),
        .walk_clear         (walk_clear),
        .walk_set           (walk_set),
        .walk_clear_valid   (walk_clear_valid),
        .walk_clear_wperm   (walk_clear_wperm),
        .pending            (pending),
        .walker_busy        (walker_busy)
    );

    // Tag copies
    l1d_tag_ram u_tag_lookup (
        .clk   (clk),
        .ce    (tag_ce),
        .we    (tag_we),
        .addr  (tag_addr),
        .wdata (tag_wdata),
        .rdata (tag_rdata)
    );

    l1d_tag_ram u_tag_walker (
        .clk   (clk),
        .ce    (fill_tag_write || walk_read),
        .we    (fill_tag_write),
        .addr  (fill_tag_write ? tag_addr : walk_read_set),
        .wdata (tag_wdata),
        .rdata (walk_rdata)
    );

    // Data banks, word b % 8 of half b / 8 in bank b

    l1d_data_bank u_bank_0 (
        .clk   (clk),
        .ce    (bank_ce[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr),
        .wdata (bank_wdata[63:0]),
        .rdata (bank_rdata[63:0])
    );

    l1d_data_bank u_bank_1 (
        .clk   (clk),
        .ce    (bank_ce[1]),
        .we    (bank_we[1]),
        .addr  (bank_addr),
        .wdata (bank_wdata[127:64]),
        .rdata (bank_rdata[127:64])
    );

    l1d_data_bank u_bank_2 (
        .clk   (clk),
        .ce    (bank_ce[2]),
        .we    (bank_we[2]),
        .addr  (bank_addr),
        .wdata (bank_wdata[191:128]),
        .rdata (bank_rdata[191:128])
    );

    l1d_data_bank u_bank_3 (
        .clk   (clk),
        .ce    (bank_ce[3]),
        .we    (bank_we[3]),
        .addr  (bank_addr),
        .wdata (bank_wdata[255:192]),
        .rdata (bank_rdata[255:192])
    );

    l1d_data_bank u_bank_4 (
        .clk   (clk),
        .ce    (bank_ce[4]),
        .we    (bank_we[4]),
        .addr  (bank_addr),
        .wdata (bank_wdata[319:256]),
        .rdata (bank_rdata[319:256])
    );

    l1d_data_bank u_bank_5 (
        .clk   (clk),
        .ce    (bank_ce[5]),
        .we    (bank_we[5]),
        .addr  (bank_addr),
        .wdata (bank_wdata[383:320]),
        .rdata (bank_rdata[383:320])
    );

    l1d_data_bank u_bank_6 (
        .clk   (clk),
        .ce    (bank_ce[6]),
        .we    (bank_we[6]),
        .addr  (bank_addr),
        .wdata (bank_wdata[447:384]),
        .rdata (bank_rdata[447:384])
    );

    l1d_data_bank u_bank_7 (
        .clk   (clk),
        .ce    (bank_ce[7]),
        .we    (bank_we[7]),
        .addr  (bank_addr),
        .wdata (bank_wdata[511:448]),
        .rdata (bank_rdata[511:448])
    );

    l1d_data_bank u_bank_8 (
        .clk   (clk),
        .ce    (bank_ce[8]),
        .we    (bank_we[8]),
        .addr  (bank_addr),
        .wdata (bank_wdata[63:0]),
        .rdata (bank_rdata[575:512])
    );

    l1d_data_bank u_bank_9 (
        .clk   (clk),
        .ce    (bank_ce[9]),
        .we    (bank_we[9]),
        .addr  (bank_addr),
        .wdata (bank_wdata[127:64]),
        .rdata (bank_rdata[639:576])
    );

    l1d_data_bank u_bank_10 (
        .clk   (clk),
        .ce    (bank_ce[10]),
        .we    (bank_we[10]),
        .addr  (bank_addr),
        .wdata (bank_wdata[191:128]),
        .rdata (bank_rdata[703:640])
    );

    l1d_data_bank u_bank_11 (
        .clk   (clk),
        .ce    (bank_ce[11]),
        .we    (bank_we[11]),
        .addr  (bank_addr),
        .wdata (bank_wdata[255:192]),
        .rdata (bank_rdata[767:704])
    );

    l1d_data_bank u_bank_12 (
        .clk   (clk),
        .ce    (bank_ce[12]),
        .we    (bank_we[12]),
        .addr  (bank_addr),
        .wdata (bank_wdata[319:256]),
        .rdata (bank_rdata[831:768])
    );

    l1d_data_bank u_bank_13 (
        .clk   (clk),
        .ce    (bank_ce[13]),
        .we    (bank_we[13]),
        .addr  (bank_addr),
        .wdata (bank_wdata[383:320]),
        .rdata (bank_rdata[895:832])
    );

    l1d_data_bank u_bank_14 (
        .clk   (clk),
        .ce    (bank_ce[14]),
        .we    (bank_we[14]),
        .addr  (bank_addr),
        .wdata (bank_wdata[447:384]),
        .rdata (bank_rdata[959:896])
    );

    l1d_data_bank u_bank_15 (
        .clk   (clk),
        .ce    (bank_ce[15]),
        .we    (bank_we[15]),
        .addr  (bank_addr),
        .wdata (bank_wdata[511:448]),
        .rdata (bank_rdata[1023:960])
    );

endmodule
