// Request pipe

module l1d_request_pipe #(
    parameter int  MISS_DEPTH = 16,
    localparam int ID_W = $clog2(MISS_DEPTH)
) (
    input  logic            clk,
    input  logic            rst,
    input  logic            rst_n,
    input  logic            scan_en,

    // compute-unit request
    input  logic            req_valid,
    output logic            req_ready,
    input  logic            req_store,
    input  logic [47:7]     req_vaddr,
    input  logic [3:0]      req_vmid,
    input  logic            req_half,
    input  logic [63:0]     req_offset,
    input  logic [15:0]     req_lane_mask,
    input  logic [511:0]    req_wdata,
    input  logic [63:0]     req_byte_mask,

    // response control
    output logic            rsp_valid,
    output logic            rsp_miss,

    // CTRL
    input  logic            hit_enable,
    input  logic            fast_store_enable,

    // stores taken and not yet sent, after this edge
    input  logic [2:0]      stores_next,

    // fill buffer
    input  logic            fill_pin_valid,
    input  logic            fill_valid,
    input  logic            fill_beat,
    input  logic [ID_W-1:0] fill_id,
    input  logic [1:0]      fill_perm,
    input  logic            fill_keep_read,
    input  logic            fill_keep_write,
    input  logic [1:0]      fill_mtype,
    input  logic [47:7]     fill_line,
    input  logic [3:0]      fill_vmid,
    output logic            fill_take,

    // write crossbar
    output logic            xbar_capture,
    output logic            xbar_fill,
    output logic [63:0]     xbar_offset,
    output logic [15:0]     xbar_lane_mask,
    output logic [63:0]     xbar_byte_mask,
    output logic [511:0]    xbar_store_data,
    input  logic [7:0]      word_touched,
    input  logic            words_covered,
    output logic            bank_capture,

    // lookup tag copy and the fill write to both copies
    output logic            tag_ce,
    output logic            tag_we,
    output logic [5:0]      tag_addr,
    output logic [255:0]    tag_wdata,
    input  logic [255:0]    tag_rdata,
    output logic            fill_tag_write,

    // walker compare and clears
    input  logic [5:0]      compare_set,
    output logic [3:0]      compare_valid_ways,
    input  logic            walk_clear_next,
    input  logic            walk_clear,
    input  logic [5:0]      walk_set,
    input  logic [3:0]      walk_clear_valid,
    input  logic [3:0]      walk_clear_wperm,

    // pending range check of the S2 store
    output logic [47:12]    store_page,
    output logic [3:0]      store_vmid,
    input  logic            store_range_hit,

    // write-through copy of the S2 store
    output logic            wt_valid,
    output logic [47:6]     wt_address,
    output logic [3:0]      wt_vmid,
    output logic            wt_check,
    output logic            store_taken,

    // miss queue
    output logic            mq_request_load,
    output logic            mq_request_store,
    output logic [47:7]     mq_line,
    output logic [3:0]      mq_vmid,
    output logic            mq_install,
    output logic [ID_W-1:0] mq_install_id,
    output logic            load_possible,
    output logic            request_possible,
    input  logic            install_stale,
    input  logic            install_read,
    input  logic            install_write,
    input  logic [3:0]      install_killed,

    // data banks
    output logic [15:0]     bank_ce,
    output logic [15:0]     bank_we,
    output logic [7:0]      bank_addr,

    // read path
    output logic            read_capture,
    output logic            read_half,
    output logic [63:0]     read_offset,
    output logic            select_capture,
    output logic            respond
);

    // port register
    logic            p_valid;
    logic            p_store;
    logic [47:7]     p_line;
    logic [3:0]      p_vmid;
    logic            p_half;
    logic [63:0]     p_offset;
    logic [15:0]     p_lane_mask;
    logic [511:0]    p_wdata;
    logic [63:0]     p_byte_mask;
    logic            p_clk;

    // S1 slot
    logic            slot_valid;
    logic            slot_beat0;
    logic            slot_beat1;
    logic [47:7]     slot_line;
    logic [3:0]      slot_vmid;
    logic [5:0]      slot_set;
    logic [3:0]      lookup_valid;
    logic [3:0]      lookup_wperm;
    logic [1:0]      lookup_pointer;
    logic            store_clear;
    logic [3:0]      s1_clear_ways;
    logic [3:0]      slot_valid_ways;
    logic [1:0]      victim;
    logic            victim_pointer;
    logic            fill_met;

    // fill install
    logic [1:0]      fill_way;
    logic [1:0]      fill_way_now;
    logic            fill_ahead;
    logic            fill_retarget;
    logic            victim_clear;
    logic [5:0]      fill_set;
    logic            fill_pointer;
    logic            fill_open;
    logic            fill_keep_read_q;
    logic            fill_keep_write_q;
    logic [255:0]    fill_row;
    logic [255:0]    row_source;
    logic [63:0]     new_entry;
    logic [3:0]      duplicate;
    logic            store_match;
    logic            install_valid;
    logic            install_wperm;
    logic            fill_way_clk;
    logic            fill_row_clk;

    // S1 registers
    logic            s1_valid;
    logic            s1_load;
    logic            s1_store;
    logic            s1_fill;
    logic            s1_beat0;
    logic            s1_request;
    logic [47:7]     s1_line;
    logic [3:0]      s1_vmid;
    logic            s1_half;
    logic [63:0]     s1_offset;
    logic [3:0]      s1_valid_ways;
    logic [3:0]      s1_wperm_ways;
    logic            s1_fill_met;
    logic [1:0]      s1_way;
    logic            s1_clk;

    // S2 compare
    logic [3:0]      s2_clear_ways;
    logic [3:0]      valid_ways;
    logic [3:0]      way_match;
    logic [1:0]      hit_way;
    logic            tag_hit;
    logic            present;
    logic            write_permission;
    logic            fast;
    logic            load_hit;
    logic            store_cache;

    // S2 registers
    logic            s2_valid;
    logic            s2_load;
    logic            s2_store;
    logic            s2_fill;
    logic            s2_hit;
    logic            s2_update;
    logic            s2_invalidate;
    logic [47:7]     s2_line;
    logic [3:0]      s2_vmid;
    logic            s2_half;
    logic [1:0]      s2_way;
    logic [63:0]     s2_offset;
    logic [7:0]      s2_words;
    logic            s2_clk;

    // S3 to S6 registers
    logic            s3_valid;
    logic            s3_load;
    logic            s3_hit;
    logic            s3_fill;
    logic [47:7]     s3_line;
    logic [3:0]      s3_vmid;
    logic            s3_half;
    logic [63:0]     s3_offset;
    logic            s3_clk;
    logic            s4_load;
    logic            s4_hit;
    logic            s5_load;
    logic            s5_hit;

    logic [2:0]      store_need;

    // Port register

    always_ff @(posedge clk) begin
        p_valid <= rst_n && req_valid && req_ready;
    end

    l1d_clock_gate u_cg_port (
        .clk       (clk),
        .enable    (req_ready),
        .scan_en   (scan_en),
        .gated_clk (p_clk)
    );

    always_ff @(posedge p_clk) begin
        p_store     <= req_store;
        p_line      <= req_vaddr;
        p_vmid      <= req_vmid;
        p_half      <= req_half;
        p_offset    <= req_offset;
        p_lane_mask <= req_lane_mask;
        p_wdata     <= req_wdata;
        p_byte_mask <= req_byte_mask;
    end

    assign store_taken = p_valid && p_store;

    // Keep a place for every store taken until the L2 TLB takes it
    assign store_need = stores_next + 3'(req_ready) + 3'd1;

    always_ff @(posedge clk) begin
        req_ready <= rst_n && (rst || (!fill_pin_valid && store_need <= 3'd4));
    end

    // S1 slot, lookup and fill install

    // A fill beat takes a slot that no request holds
    assign fill_take  = !p_valid && fill_valid && !rst;
    assign slot_valid = p_valid || fill_take;
    assign slot_beat0 = fill_take && !fill_beat;
    assign slot_beat1 = fill_take && fill_beat;
    assign slot_line  = p_valid ? p_line : fill_line;
    assign slot_vmid  = p_valid ? p_vmid : fill_vmid;
    assign slot_set   = slot_line[12:7];

    // Bypass the invalidating store in S3 and the victim clear of beat 0 in S2,
    // which both clear their way at this edge
    assign store_clear = s2_valid && s2_store && s2_invalidate;

    always_comb begin
        s1_clear_ways = '0;
        s1_clear_ways[s2_way] = store_clear && s2_line[12:7] == slot_set;
        if (victim_clear && fill_set == slot_set) begin
            s1_clear_ways[fill_way] = 1'b1;
        end
    end

    assign slot_valid_ways = lookup_valid & ~s1_clear_ways;

    // Choose the lowest invalid way, else the pointer
    always_comb begin
        victim_pointer = 1'b0;
        if (!slot_valid_ways[0]) begin
            victim = 2'd0;
        end else if (!slot_valid_ways[1]) begin
            victim = 2'd1;
        end else if (!slot_valid_ways[2]) begin
            victim = 2'd2;
        end else if (!slot_valid_ways[3]) begin
            victim = 2'd3;
        end else begin
            victim         = lookup_pointer;
            victim_pointer = 1'b1;
        end
    end

    // Match the request against fill beats one to three slots ahead
    assign fill_met = (s1_valid && s1_fill && s1_line == p_line && s1_vmid == p_vmid)
        || (s2_valid && s2_fill && s2_line == p_line && s2_vmid == p_vmid)
        || (s3_valid && s3_fill && s3_line == p_line && s3_vmid == p_vmid);

    // Keep the set, the victim, the range cap and the tag row of beat 0 for beat 1.
    // Beat 0 clears the victim and moves the pointer in S2 from these flops, which
    // keeps the victim choice off the line-state flops.
    l1d_clock_gate u_cg_fill_way (
        .clk       (clk),
        .enable    (slot_beat0),
        .scan_en   (scan_en),
        .gated_clk (fill_way_clk)
    );

    always_ff @(posedge fill_way_clk) begin
        fill_set          <= fill_line[12:7];
        fill_way          <= victim;
        fill_pointer      <= victim_pointer;
        fill_keep_read_q  <= fill_keep_read;
        fill_keep_write_q <= fill_keep_write;
    end

    // The store directly ahead of beat 0 decides in S2 whether it invalidates,
    // after beat 0 chose its victim in S1, and clears its way while beat 0 is
    // in S2. Flag a store of the fill's set there, so that beat 0 can then
    // take the freed way from registered values alone.
    always_ff @(posedge clk) begin
        if (rst) begin
            fill_ahead <= 1'b0;
        end else begin
            fill_ahead <= slot_beat0 && s1_valid && s1_store && s1_line[12:7] == fill_line[12:7];
        end
    end

    // Take the freed way when the pointer chose the victim or the freed way is
    // the lower one, and leave the pointer
    assign fill_retarget = fill_ahead && s2_invalidate && (fill_pointer || s2_way < fill_way);
    assign victim_clear  = s1_beat0 && !fill_retarget;

    // Beat 1 takes the slot right behind beat 0, so only beat 1 reads the
    // corrected way
    assign fill_way_now = fill_retarget ? s2_way : fill_way;

    // Mark a fill open from beat 0 until beat 1 is installed
    always_ff @(posedge clk) begin
        if (rst) begin
            fill_open <= 1'b0;
        end else if (slot_beat0) begin
            fill_open <= 1'b1;
        end else if (slot_beat1) begin
            fill_open <= 1'b0;
        end
    end

    l1d_clock_gate u_cg_fill_row (
        .clk       (clk),
        .enable    (s1_beat0),
        .scan_en   (scan_en),
        .gated_clk (fill_row_clk)
    );

    always_ff @(posedge fill_row_clk) begin
        fill_row <= tag_rdata;
    end

    // Beat 1 right behind beat 0 takes the row straight from the macro
    assign row_source = s1_beat0 ? tag_rdata : fill_row;
    assign new_entry  = {22'd0, fill_mtype, fill_perm[1], fill_vmid, fill_line[47:13]};

    // Clear every other way that holds the line. A way that is already invalid
    // stays invalid, so the valid bits are left out of the match.
    always_comb begin
        for (int v = 0; v < 4; v++) begin
            if (fill_way_now == 2'(v)) begin
                tag_wdata[64*v +: 64] = new_entry;
                duplicate[v]          = 1'b0;
            end else begin
                tag_wdata[64*v +: 64] = row_source[64*v +: 64];
                duplicate[v]          = row_source[64*v +: 35] == fill_line[47:13]
                    && row_source[64*v + 35 +: 4] == fill_vmid
                    && row_source[64*v + 39];
            end
        end
    end

    // A store to the line in S2 or S3 keeps the fill invalid
    assign store_match = (s1_valid && s1_store && s1_line == fill_line && s1_vmid == fill_vmid)
        || (s2_valid && s2_store && s2_line == fill_line && s2_vmid == fill_vmid);

    assign install_valid = fill_perm[1] && fill_keep_read_q && install_read && !install_stale
        && !install_killed[fill_mtype] && !store_match;
    assign install_wperm = fill_perm[0] && fill_keep_write_q && install_write;

    assign mq_install    = slot_beat1;
    assign mq_install_id = fill_id;

    assign tag_ce         = slot_valid;
    assign tag_we         = slot_beat1;
    assign tag_addr       = slot_set;
    assign fill_tag_write = slot_beat1;

    l1d_line_state u_line_state (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .lookup_set       (slot_set),
        .lookup_valid     (lookup_valid),
        .lookup_wperm     (lookup_wperm),
        .lookup_pointer   (lookup_pointer),
        .compare_set      (compare_set),
        .compare_valid    (compare_valid_ways),
        .fill_start       (slot_beat0),
        .fill_start_set   (fill_line[12:7]),
        .fill_open        (fill_open),
        .fill_set         (fill_set),
        .victim_clear     (victim_clear),
        .victim_way       (fill_way),
        .pointer_advance  (fill_pointer),
        .victim_hide      (s1_beat0),
        .victim_hide_way  (fill_way_now),
        .install          (slot_beat1),
        .install_way      (fill_way_now),
        .install_valid    (install_valid),
        .install_wperm    (install_wperm),
        .duplicate_clear  (install_valid ? duplicate : 4'b0000),
        .store_next       (s1_store),
        .store_next_set   (s1_line[12:7]),
        .store_clear      (store_clear),
        .store_set        (s2_line[12:7]),
        .store_way        (s2_way),
        .walk_clear_next  (walk_clear_next),
        .walk_clear       (walk_clear),
        .walk_set         (walk_set),
        .walk_clear_valid (walk_clear_valid),
        .walk_clear_wperm (walk_clear_wperm)
    );

    // Decode store bytes in the write crossbar
    assign xbar_capture    = (p_valid && p_store) || fill_take;
    assign xbar_fill       = fill_take;
    assign xbar_offset     = p_offset;
    assign xbar_lane_mask  = p_lane_mask;
    assign xbar_byte_mask  = p_byte_mask;
    assign xbar_store_data = p_wdata;

    always_ff @(posedge clk) begin
        if (rst) begin
            s1_valid   <= 1'b0;
            s1_load    <= 1'b0;
            s1_store   <= 1'b0;
            s1_fill    <= 1'b0;
            s1_beat0   <= 1'b0;
            s1_request <= 1'b0;
        end else begin
            s1_valid   <= slot_valid;
            s1_load    <= p_valid && !p_store;
            s1_store   <= p_valid && p_store;
            s1_fill    <= fill_take;
            s1_beat0   <= slot_beat0;
            s1_request <= p_valid;
        end
    end

    l1d_clock_gate u_cg_s1 (
        .clk       (clk),
        .enable    (slot_valid),
        .scan_en   (scan_en),
        .gated_clk (s1_clk)
    );

    always_ff @(posedge s1_clk) begin
        s1_line       <= slot_line;
        s1_vmid       <= slot_vmid;
        s1_half       <= p_valid ? p_half : fill_beat;
        s1_offset     <= p_offset;
        s1_valid_ways <= slot_valid_ways;
        s1_wperm_ways <= lookup_wperm;
        s1_fill_met   <= p_valid && fill_met;
        s1_way        <= slot_beat0 ? victim : fill_way_now;
    end

    // S2 tag compare and write-through copy

    // Bypass the invalidating store that clears its way at this edge
    always_comb begin
        s2_clear_ways = '0;
        s2_clear_ways[s2_way] = store_clear && s2_line[12:7] == s1_line[12:7];
    end

    assign valid_ways = s1_valid_ways & ~s2_clear_ways;

    always_comb begin
        for (int v = 0; v < 4; v++) begin
            way_match[v] = valid_ways[v]
                && tag_rdata[64*v +: 35] == s1_line[47:13]
                && tag_rdata[64*v + 35 +: 4] == s1_vmid
                && tag_rdata[64*v + 39];
        end
    end

    // Judge the invariants only after a reset has acted, since the state is
    // arbitrary before it
    logic reset_seen = 1'b0;
    always @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end
    // Check that a line is never present in two ways
    always @(posedge clk) begin
        if (reset_seen && !rst && s1_valid && !s1_fill) begin
            assert ((way_match & (way_match - 1'b1)) == 4'd0);
        end
    end

    // Check that beat 1 takes the slot right behind beat 0
    always @(posedge clk) begin
        if (reset_seen && !rst && s1_beat0) begin
            assert (slot_beat1);
        end
    end

    always_comb begin
        hit_way = 2'd0;
        for (int v = 3; v >= 0; v--) begin
            if (way_match[v]) begin
                hit_way = 2'(v);
            end
        end
    end

    assign store_page = s1_line[47:12];
    assign store_vmid = s1_vmid;

    // A request behind a fill of its line sees the line as absent. A store there
    // still invalidates the line, which the fill may have made valid.
    assign tag_hit          = |way_match;
    assign present          = tag_hit && !s1_fill_met;
    assign write_permission = |(way_match & s1_wperm_ways);
    assign fast             = present && write_permission && !store_range_hit && fast_store_enable && hit_enable;
    assign load_hit         = s1_load && present && hit_enable;
    assign store_cache      = s1_store && tag_hit;

    // Allocate a miss entry or mark entries stale
    assign mq_request_load  = s1_valid && s1_load && !load_hit && !s1_fill_met;
    assign mq_request_store = s1_valid && s1_store;
    assign mq_line          = s1_line;
    assign mq_vmid          = s1_vmid;

    assign wt_valid   = s1_valid && s1_store;
    assign wt_address = {s1_line, s1_half};
    assign wt_vmid    = s1_vmid;
    assign wt_check   = !fast;

    assign bank_capture = s1_valid && (s1_store || s1_fill);

    // Tell the clock gates downstream that S2 may send a read or a store
    assign load_possible    = s1_load;
    assign request_possible = s1_request;

    always_ff @(posedge clk) begin
        if (rst) begin
            s2_valid      <= 1'b0;
            s2_load       <= 1'b0;
            s2_store      <= 1'b0;
            s2_fill       <= 1'b0;
            s2_hit        <= 1'b0;
            s2_update     <= 1'b0;
            s2_invalidate <= 1'b0;
        end else begin
            s2_valid      <= s1_valid;
            s2_load       <= s1_valid && s1_load;
            s2_store      <= s1_valid && s1_store;
            s2_fill       <= s1_valid && s1_fill;
            s2_hit        <= s1_valid && load_hit;
            s2_update     <= s1_valid && store_cache && fast && words_covered;
            s2_invalidate <= s1_valid && store_cache && !(fast && words_covered);
        end
    end

    l1d_clock_gate u_cg_s2 (
        .clk       (clk),
        .enable    (s1_valid),
        .scan_en   (scan_en),
        .gated_clk (s2_clk)
    );

    always_ff @(posedge s2_clk) begin
        s2_line     <= s1_line;
        s2_vmid     <= s1_vmid;
        s2_half     <= s1_half;
        s2_way      <= s1_fill ? (fill_retarget ? s2_way : s1_way) : hit_way;
        s2_offset   <= s1_offset;
        s2_words    <= s1_fill ? 8'hff : word_touched;
    end

    // S3 banks and store invalidation

    always_comb begin
        for (int b = 0; b < 16; b++) begin
            logic active;
            logic read;
            logic write;
            active     = s2_valid && s2_half == (b >= 8);
            read       = active && s2_load && s2_hit;
            write      = active && (s2_fill || (s2_store && s2_update && s2_words[b % 8]));
            bank_ce[b] = read || write;
            bank_we[b] = write;
        end
    end

    assign bank_addr = {s2_line[12:7], s2_way};


    always_ff @(posedge clk) begin
        if (rst) begin
            s3_valid <= 1'b0;
            s3_load  <= 1'b0;
            s3_hit   <= 1'b0;
            s3_fill  <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
            s3_load  <= s2_valid && s2_load;
            s3_hit   <= s2_valid && s2_load && s2_hit;
            s3_fill  <= s2_valid && s2_fill;
        end
    end

    l1d_clock_gate u_cg_s3 (
        .clk       (clk),
        .enable    (s2_valid),
        .scan_en   (scan_en),
        .gated_clk (s3_clk)
    );

    always_ff @(posedge s3_clk) begin
        s3_line   <= s2_line;
        s3_vmid   <= s2_vmid;
        s3_half   <= s2_half;
        s3_offset <= s2_offset;
    end

    // S4 to S6 read path and response

    assign read_capture = s3_hit;
    assign read_half    = s3_half;
    assign read_offset  = s3_offset;

    always_ff @(posedge clk) begin
        if (rst) begin
            s4_load <= 1'b0;
            s4_hit  <= 1'b0;
            s5_load <= 1'b0;
            s5_hit  <= 1'b0;
        end else begin
            s4_load <= s3_load;
            s4_hit  <= s3_hit;
            s5_load <= s4_load;
            s5_hit  <= s4_hit;
        end
    end

    assign select_capture = s4_hit;
    assign respond        = s5_hit && rst_n && !rst;

    always_ff @(posedge clk) begin
        if (rst || !rst_n) begin
            rsp_valid <= 1'b0;
            rsp_miss  <= 1'b0;
        end else begin
            rsp_valid <= s5_load;
            rsp_miss  <= s5_load && !s5_hit;
        end
    end

endmodule
