// Downgrade unit

module l1d_downgrade (
    input  logic         clk,
    input  logic         rst,
    input  logic         rst_n,
    input  logic         scan_en,

    // ranged invalidation
    input  logic         inv_valid,
    output logic         inv_ready,
    output logic         inv_ack,
    input  logic [47:12] inv_page,
    input  logic [15:0]  inv_count,
    input  logic [3:0]   inv_vmid,
    input  logic [1:0]   inv_perm,

    // S2 store range check
    input  logic [47:12] store_page,
    input  logic [3:0]   store_vmid,
    output logic         store_range_hit,

    // permission cap of the fill, checked with beat 0 in S1
    input  logic [47:12] fill_page,
    input  logic [3:0]   fill_vmid,
    output logic         fill_keep_read,
    output logic         fill_keep_write,

    // write-through drain
    input  logic [2:0]   stores_next,
    input  logic         store_sent,

    // new range for the miss queue
    output logic         sweep,
    output logic [47:12] sweep_first,
    output logic [47:12] sweep_last,
    output logic [3:0]   sweep_vmid,
    output logic [1:0]   sweep_perm,

    // flush
    input  logic         flush_request,
    input  logic         flush_by_type,
    input  logic [1:0]   flush_type,
    output logic         flush_start,
    output logic [3:0]   flush_types,
    output logic         flush_running_next,

    // walker tag copy
    input  logic         fill_write,
    output logic         walk_read,
    output logic [5:0]   walk_read_set,
    input  logic [255:0] walk_rdata,
    output logic [5:0]   compare_set,
    input  logic [3:0]   compare_valid_ways,

    // line-state clears
    output logic         walk_clear_next,
    output logic         walk_clear,
    output logic [5:0]   walk_set,
    output logic [3:0]   walk_clear_valid,
    output logic [3:0]   walk_clear_wperm,

    // status
    output logic [3:0]   pending,
    output logic         walker_busy
);

    // invalidation pin register
    logic         taken_valid;
    logic [47:12] taken_page;
    logic [15:0]  taken_count;
    logic [3:0]   taken_vmid;
    logic [1:0]   taken_perm;
    logic         taken_clk;

    // pending list
    logic [7:0]   slot_valid;
    logic [47:12] slot_first [8];
    logic [47:12] slot_last [8];
    logic [7:0]   slot_empty;
    logic [3:0]   slot_vmid [8];
    logic [1:0]   slot_perm [8];
    logic [6:0]   slot_walk [8];
    logic [2:0]   slot_stores [8];
    logic [7:0]   slot_part;
    logic [7:0]   slot_apply;
    logic [2:0]   slot_head;
    logic [2:0]   slot_tail;
    logic [3:0]   slot_count;

    logic         take;
    logic         acknowledge;
    logic [3:0]   count_next;
    logic [36:0]  taken_end;
    logic [47:12] taken_last;
    logic         sweep_clk;

    // walker
    logic         walk_active;
    logic [5:0]   walk_pointer;
    logic         compare_valid;
    logic [3:0]   compare_clear_valid;
    logic [3:0]   compare_clear_wperm;
    logic         apply_valid;
    logic         flush_apply;
    logic         flush_running;
    logic [6:0]   flush_left;
    logic         flush_part;
    logic         flush_by_type_q;
    logic [1:0]   flush_type_q;
    logic [3:0]   flush_start_types;
    logic [3:0]   flush_running_types;

    // Capture an invalidation at the pins
    assign take = inv_valid && inv_ready;

    always_ff @(posedge clk) begin
        if (rst || !rst_n) begin
            taken_valid <= 1'b0;
        end else begin
            taken_valid <= take;
        end
    end

    l1d_clock_gate u_cg_taken (
        .clk       (clk),
        .enable    (inv_ready),
        .scan_en   (scan_en),
        .gated_clk (taken_clk)
    );

    always_ff @(posedge taken_clk) begin
        taken_page  <= inv_page;
        taken_count <= inv_count;
        taken_vmid  <= inv_vmid;
        taken_perm  <= inv_perm;
    end

    // Count pending entries, the pin register included
    assign acknowledge = slot_valid[slot_head] && slot_walk[slot_head] == '0
        && !slot_part[slot_head] && !slot_apply[slot_head] && slot_stores[slot_head] == '0;

    assign pending    = slot_count + 4'(taken_valid);
    assign count_next = pending + 4'(take) - 4'(acknowledge);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            inv_ready <= 1'b0;
            inv_ack   <= 1'b0;
        end else if (rst) begin
            inv_ready <= 1'b1;
            inv_ack   <= 1'b0;
        end else begin
            inv_ready <= count_next < 4'd8;
            inv_ack   <= acknowledge;
        end
    end

    // Stop a range at the top page rather than let its end wrap
    assign taken_end  = {1'b0, taken_page} + 37'(taken_count) - 37'd1;
    assign taken_last = taken_end[36] ? '1 : taken_end[35:0];

    // Judge the invariants only after a reset has acted, since the state is
    // arbitrary before it
    logic reset_seen = 1'b0;
    always @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end
    // Check that the list never overflows
    always @(posedge clk) begin
        if (reset_seen && !rst) begin
            assert (pending <= 4'd8);
            assert (!(taken_valid && slot_count == 4'd8));
        end
    end

    // Move the taken range into the list with its last page
    always_ff @(posedge clk) begin
        if (rst) begin
            slot_head  <= '0;
            slot_tail  <= '0;
            slot_count <= '0;
        end else begin
            if (taken_valid) begin
                slot_tail <= slot_tail + 3'd1;
            end
            if (acknowledge) begin
                slot_head <= slot_head + 3'd1;
            end
            slot_count <= slot_count + 4'(taken_valid) - 4'(acknowledge);
        end
    end

    for (genvar i = 0; i < 8; i++) begin : g_slot
        logic         write;
        logic         slot_clk;
        logic [47:12] first_q;
        logic [47:12] last_q;
        logic         empty_q;
        logic [3:0]   vmid_q;
        logic [1:0]   perm_q;
        logic         valid_q;
        logic [6:0]   walk_q;
        logic [2:0]   stores_q;
        logic         part_q;
        logic         apply_q;

        assign write = taken_valid && slot_tail == 3'(i);

        l1d_clock_gate u_cg (
            .clk       (clk),
            .enable    (write),
            .scan_en   (scan_en),
            .gated_clk (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            first_q <= taken_page;
            last_q  <= taken_last;
            empty_q <= taken_count == '0;
            vmid_q  <= taken_vmid;
            perm_q  <= taken_perm;
        end

        // Count the sets walked and the older stores still to send
        always_ff @(posedge clk) begin
            if (rst) begin
                valid_q  <= 1'b0;
                walk_q   <= '0;
                stores_q <= '0;
                part_q   <= 1'b0;
                apply_q  <= 1'b0;
            end else begin
                if (write) begin
                    valid_q  <= 1'b1;
                    walk_q   <= 7'd64;
                    stores_q <= stores_next;
                end else begin
                    if (acknowledge && slot_head == 3'(i)) begin
                        valid_q <= 1'b0;
                    end
                    if (walk_read && valid_q && walk_q != '0) begin
                        walk_q <= walk_q - 7'd1;
                    end
                    if (store_sent && valid_q && stores_q != '0) begin
                        stores_q <= stores_q - 3'd1;
                    end
                end
                part_q  <= walk_read && valid_q && walk_q != '0;
                apply_q <= part_q;
            end
        end

        assign slot_valid[i]  = valid_q;
        assign slot_first[i]  = first_q;
        assign slot_last[i]   = last_q;
        assign slot_empty[i]  = empty_q;
        assign slot_vmid[i]   = vmid_q;
        assign slot_perm[i]   = perm_q;
        assign slot_walk[i]   = walk_q;
        assign slot_stores[i] = stores_q;
        assign slot_part[i]   = part_q;
        assign slot_apply[i]  = apply_q;
    end

    // Hand the new range to the miss queue a cycle later
    always_ff @(posedge clk) begin
        if (rst) begin
            sweep <= 1'b0;
        end else begin
            sweep <= taken_valid && taken_count != '0;
        end
    end

    l1d_clock_gate u_cg_sweep (
        .clk       (clk),
        .enable    (taken_valid),
        .scan_en   (scan_en),
        .gated_clk (sweep_clk)
    );

    always_ff @(posedge sweep_clk) begin
        sweep_first <= taken_page;
        sweep_last  <= taken_last;
        sweep_vmid  <= taken_vmid;
        sweep_perm  <= taken_perm;
    end

    // Match a page against a list range, or against the range in the pin register
    function automatic logic slot_match(input logic [47:12] page, input logic [3:0] vmid, input logic [2:0] i);
        return slot_valid[i] && !slot_empty[i] && slot_vmid[i] == vmid
            && page >= slot_first[i] && page <= slot_last[i];
    endfunction

    // The range in the pin register has no last page yet
    function automatic logic taken_match(input logic [47:12] page, input logic [3:0] vmid);
        logic [36:0] distance;
        distance = {1'b0, page} - {1'b0, taken_page};
        return taken_valid && taken_vmid == vmid && !distance[36]
            && distance[35:16] == '0 && distance[15:0] < taken_count;
    endfunction

    // Keep the two ranges acknowledged last. A store reaches S2 two cycles
    // after it is taken, so the stores taken in the two cycles before inv_ack
    // are checked after their entry has left the list.
    logic [1:0]   done_valid;
    logic [47:12] done_first [2];
    logic [47:12] done_last [2];
    logic [3:0]   done_vmid [2];

    always_ff @(posedge clk) begin
        if (rst) begin
            done_valid <= '0;
        end else begin
            done_valid <= {done_valid[0], acknowledge && !slot_empty[slot_head]};
        end
        if (acknowledge) begin
            done_first[0] <= slot_first[slot_head];
            done_last[0]  <= slot_last[slot_head];
            done_vmid[0]  <= slot_vmid[slot_head];
        end
        if (done_valid[0]) begin
            done_first[1] <= done_first[0];
            done_last[1]  <= done_last[0];
            done_vmid[1]  <= done_vmid[0];
        end
    end

    // Check the S2 store against every pending range
    always_comb begin
        store_range_hit = taken_match(store_page, store_vmid);
        for (int i = 0; i < 8; i++) begin
            if (slot_match(store_page, store_vmid, 3'(i))) begin
                store_range_hit = 1'b1;
            end
        end
        for (int i = 0; i < 2; i++) begin
            if (done_valid[i] && done_vmid[i] == store_vmid
                    && store_page >= done_first[i] && store_page <= done_last[i]) begin
                store_range_hit = 1'b1;
            end
        end
    end

    // Cap the fill by every range in the list and in the pin register when beat 0
    // is in S1. Beat 0 reaches S1 two or more cycles after it arrives, so this
    // covers every range taken up to the cycle of beat 1.
    always_comb begin
        fill_keep_read  = !taken_match(fill_page, fill_vmid) || taken_perm[1];
        fill_keep_write = !taken_match(fill_page, fill_vmid) || taken_perm[0];
        for (int i = 0; i < 8; i++) begin
            if (slot_match(fill_page, fill_vmid, 3'(i))) begin
                fill_keep_read  = fill_keep_read && slot_perm[i][1];
                fill_keep_write = fill_keep_write && slot_perm[i][0];
            end
        end
    end

    // Flush control
    assign flush_start         = flush_request && !flush_running;
    assign flush_running       = flush_left != '0 || flush_part || flush_apply;
    assign flush_start_types   = flush_by_type ? 4'(1 << flush_type) : 4'b1111;
    assign flush_running_types = flush_by_type_q ? 4'(1 << flush_type_q) : 4'b1111;
    assign flush_types         = flush_start ? flush_start_types : (flush_running ? flush_running_types : 4'b0000);
    assign flush_running_next  = flush_start || flush_left != '0 || flush_part;

    always_ff @(posedge clk) begin
        if (rst) begin
            flush_left      <= '0;
            flush_part      <= 1'b0;
            flush_apply     <= 1'b0;
            flush_by_type_q <= 1'b0;
            flush_type_q    <= '0;
        end else begin
            if (flush_start) begin
                flush_left      <= 7'd64;
                flush_by_type_q <= flush_by_type;
                flush_type_q    <= flush_type;
            end else if (walk_read && flush_left != '0) begin
                flush_left <= flush_left - 7'd1;
            end
            flush_part  <= walk_read && flush_left != '0;
            flush_apply <= flush_part;
        end
    end

    // Walk one set a cycle while a range or a flush needs it
    always_comb begin
        walk_active = flush_left != '0;
        for (int i = 0; i < 8; i++) begin
            if (slot_valid[i] && slot_walk[i] != '0) begin
                walk_active = 1'b1;
            end
        end
    end

    // Pause while a fill writes both tag copies
    assign walk_read     = walk_active && !fill_write && !rst;
    assign walk_read_set = walk_pointer;
    assign walker_busy   = walk_active || compare_valid || apply_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            walk_pointer  <= '0;
            compare_valid <= 1'b0;
        end else begin
            if (walk_read) begin
                walk_pointer <= walk_pointer + 6'd1;
            end
            compare_valid <= walk_read;
        end
        compare_set <= walk_pointer;
    end

    // Compare the four ways with every walking range and the flush. Only a line
    // that is valid now is cleared, so that a line installed before the clear
    // lands in the next cycle is left alone.
    always_comb begin
        compare_clear_valid = '0;
        compare_clear_wperm = '0;
        for (int v = 0; v < 4; v++) begin
            logic [47:12] page;
            logic [3:0]   vmid;
            logic [1:0]   mtype;
            page  = {walk_rdata[64*v +: 35], compare_set[5]};
            vmid  = walk_rdata[64*v + 35 +: 4];
            mtype = walk_rdata[64*v + 40 +: 2];
            for (int i = 0; i < 8; i++) begin
                if (slot_part[i] && !slot_empty[i] && slot_vmid[i] == vmid
                    && page >= slot_first[i] && page <= slot_last[i]) begin
                    if (!slot_perm[i][1]) begin
                        compare_clear_valid[v] = 1'b1;
                    end else if (!slot_perm[i][0]) begin
                        compare_clear_wperm[v] = 1'b1;
                    end
                end
            end
            if (flush_part && (!flush_by_type_q || mtype == flush_type_q)) begin
                compare_clear_valid[v] = 1'b1;
            end
        end
    end

    // Apply the clears in the next cycle
    always_ff @(posedge clk) begin
        if (rst) begin
            apply_valid <= 1'b0;
        end else begin
            apply_valid <= compare_valid;
        end
        walk_set         <= compare_set;
        walk_clear_valid <= compare_clear_valid & compare_valid_ways;
        walk_clear_wperm <= compare_clear_wperm & compare_valid_ways;
    end

    assign walk_clear_next = compare_valid;
    assign walk_clear      = apply_valid;

endmodule
