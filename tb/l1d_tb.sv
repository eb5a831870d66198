// l1d top-level testbench

module l1d_tb;

    timeunit 1ns;
    timeprecision 1fs;

    import l1d_model_pkg::*;
    import l1d_tb_pkg::*;

    logic            clk;
    logic            rst_n;
    logic            req_valid;
    logic            req_ready;
    logic            req_store;
    logic [47:7]     req_vaddr;
    logic [3:0]      req_vmid;
    logic            req_half;
    logic [63:0]     req_offset;
    logic [15:0]     req_lane_mask;
    logic [511:0]    req_wdata;
    logic [63:0]     req_byte_mask;
    logic            rsp_valid;
    logic            rsp_miss;
    logic [511:0]    rsp_data;
    logic            rsp_in_reset;
    logic            l2_req_valid;
    logic            l2_req_ready;
    logic            l2_req_store;
    logic [47:6]     l2_req_addr;
    logic [3:0]      l2_req_vmid;
    logic [ID_MAX_W-1:0] l2_req_id;
    logic            l2_req_check;
    logic [511:0]    l2_req_data;
    logic [63:0]     l2_req_mask;
    logic            l2_in_reset;
    logic            l2_fill_valid;
    logic [ID_MAX_W-1:0] l2_fill_id;
    logic            l2_fill_beat;
    logic [511:0]    l2_fill_data;
    logic [1:0]      l2_fill_perm;
    logic [1:0]      l2_fill_mtype;
    logic            inv_valid;
    logic            inv_ready;
    logic            inv_ack;
    logic [47:12]    inv_page;
    logic [15:0]     inv_count;
    logic [3:0]      inv_vmid;
    logic [1:0]      inv_perm;
    logic            reg_req;
    logic            reg_write;
    logic [3:0]      reg_addr;
    logic [31:0]     reg_wdata;
    logic            reg_ack;
    logic [31:0]     reg_rdata;
    logic            scan_en;
    logic [15:0]     scan_in;
    logic [15:0]     scan_out;

    // The identifier ports are as wide as the block's own miss queue needs, so connect them by name
    l1d dut (.l2_req_id(l2_req_id), .l2_fill_id(l2_fill_id), .*);

    l1d_env env;
    real    half_period;

    // Drive the clock
    initial begin
        real period_ns;
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9375;
        half_period = period_ns / 2.0;
        clk = 1'b0;
        forever #(half_period) clk = ~clk;
    end

    // Hold every input at a known value until the first falling edge
    initial begin
        rst_n = 1'b0;
        {req_valid, req_store, req_vaddr, req_vmid, req_half, req_offset, req_lane_mask, req_wdata, req_byte_mask} = '0;
        {l2_req_ready, l2_fill_valid, l2_fill_id, l2_fill_beat, l2_fill_data, l2_fill_perm, l2_fill_mtype} = '0;
        {inv_valid, inv_page, inv_count, inv_vmid, inv_perm} = '0;
        {reg_req, reg_write, reg_addr, reg_wdata} = '0;
        scan_en = 1'b0;
        scan_in = '0;
    end

    // Sample outputs and drive inputs at the falling edge, clear of the design's flops
    always @(negedge clk) begin
        outs_t o;
        ins_t  in;
        if (env != null && !env.done) begin
            o.req_ready = req_ready;
            o.rsp_valid = rsp_valid;
            o.rsp_miss = rsp_miss;
            o.rsp_data = rsp_data;
            o.rsp_in_reset = rsp_in_reset;
            o.l2_req_valid = l2_req_valid;
            o.l2_req_store = l2_req_store;
            o.l2_req_addr = l2_req_addr;
            o.l2_req_vmid = l2_req_vmid;
            o.l2_req_id = l2_req_id;
            o.l2_req_check = l2_req_check;
            o.l2_req_data = l2_req_data;
            o.l2_req_mask = l2_req_mask;
            o.l2_in_reset = l2_in_reset;
            o.inv_ready = inv_ready;
            o.inv_ack = inv_ack;
            o.reg_ack = reg_ack;
            o.reg_rdata = reg_rdata;
            env.step(o, in);
            rst_n = in.rst_n;
            req_valid = in.req_valid;
            req_store = in.req_store;
            req_vaddr = in.req_vaddr;
            req_vmid = in.req_vmid;
            req_half = in.req_half;
            req_offset = in.req_offset;
            req_lane_mask = in.req_lane_mask;
            req_wdata = in.req_wdata;
            req_byte_mask = in.req_byte_mask;
            l2_req_ready = in.l2_req_ready;
            l2_fill_valid = in.l2_fill_valid;
            l2_fill_id = in.l2_fill_id;
            l2_fill_beat = in.l2_fill_beat;
            l2_fill_data = in.l2_fill_data;
            l2_fill_perm = in.l2_fill_perm;
            l2_fill_mtype = in.l2_fill_mtype;
            inv_valid = in.inv_valid;
            inv_page = in.inv_page;
            inv_count = in.inv_count;
            inv_vmid = in.inv_vmid;
            inv_perm = in.inv_perm;
            reg_req = in.reg_req;
            reg_write = in.reg_write;
            reg_addr = in.reg_addr;
            reg_wdata = in.reg_wdata;
        end
    end

    // Name lines
    int tag_next = 0;

    function automatic key_t line_key(int vmid, int tag, int set);
        bit [34:0] tag_bits;
        tag_bits = 35'h0_1234_0000 + 35'(tag);
        return make_key(4'(vmid), {tag_bits, 6'(set)});
    endfunction

    // A line that no earlier case has touched
    function automatic key_t fresh(int set, int vmid = 1);
        tag_next++;
        return line_key(vmid, 2000 + tag_next, set);
    endfunction

    task automatic phase(string text);
        $display("[%0d] %s", env.cycle, text);
    endtask

    task automatic cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_requests(int limit = 2000);
        int start;
        start = env.cycle;
        while (!env.requests_done()) begin
            @(posedge clk);
            if (env.cycle - start > limit) begin
                env.fail("timeout waiting for requests to be taken and answered");
                return;
            end
        end
    endtask

    task automatic wait_idle(int limit = 4000);
        int start;
        start = env.cycle;
        while (!env.idle()) begin
            @(posedge clk);
            if (env.cycle - start > limit) begin
                env.fail($sformatf("timeout waiting for idle: offer %0b queue %0d loads %0d stores %0d owed %0d pending inv %0d",
                                   env.offer_valid, env.req_q.size(), env.model.loads.size(), env.model.stores.size(),
                                   env.owed.size(), env.model.inv_pending()));
                return;
            end
        end
        cycles(8);
    endtask

    // Wait until every read so far is matched and may be filled
    task automatic wait_reads(int count, int limit = 500);
        int start;
        start = env.cycle;
        while (env.reads_taken < count || env.stream.size() > 0) begin
            @(posedge clk);
            if (env.cycle - start > limit) begin
                env.fail($sformatf("timeout waiting for %0d reads, %0d taken", count, env.reads_taken));
                return;
            end
        end
        cycles(2);
    endtask

    task automatic wait_fills(int limit = 2000);
        int start;
        start = env.cycle;
        while (env.owed.size() > 0 || env.fill_busy) begin
            @(posedge clk);
            if (env.cycle - start > limit) begin
                env.fail("timeout waiting for fills");
                return;
            end
        end
        cycles(8);
    endtask

    task automatic wait_inv_acks(int limit = 3000);
        int start;
        start = env.cycle;
        while (env.model.inv_pending() > 0 || env.inv_offer_valid || env.inv_q.size() > 0) begin
            @(posedge clk);
            if (env.cycle - start > limit) begin
                env.fail("timeout waiting for inv_ack");
                return;
            end
        end
    endtask

    task automatic load(key_t key, expect_e expect_hit = EXPECT_ANY, bit half = 0, int not_before = 0);
        request_t r;
        r = env.new_load(key, half, env.random_offsets());
        r.expect_hit = expect_hit;
        r.not_before = not_before;
        env.push(r);
    endtask

    task automatic store(key_t key, int style = 0, bit half = 0, int not_before = 0);
        request_t r;
        r = env.random_store(key, half, style);
        r.not_before = not_before;
        env.push(r);
    endtask

    task automatic store_fields(key_t key, bit half, bit [63:0] offset, bit [15:0] lanes, bit [63:0] bytes,
                                int not_before = 0);
        request_t r;
        r = env.new_store(key, half, offset, lanes, env.rng.wide(), bytes);
        r.not_before = not_before;
        env.push(r);
    endtask

    // Bring a line in with one missing load
    task automatic fill(key_t key);
        int reads;
        reads = env.reads_taken;
        load(key, EXPECT_MISS);
        wait_requests();
        wait_reads(reads + 1);
        if (env.fill_hold) env.release_fill(key, env.cycle + 1);
        wait_fills();
    endtask

    task automatic expect_store_check(key_t key, bit value, string text);
        for (int i = env.sent_stores.size() - 1; i >= 0; i--) begin
            if (env.sent_stores[i].key == key) begin
                env.check(env.sent_stores[i].check == value,
                          $sformatf("%s: l2_req_check is %0b, expected %0b", text, env.sent_stores[i].check, value));
                return;
            end
        end
        env.fail($sformatf("%s: no store reached the L2", text));
    endtask

    // A store with no bytes keeps a writable line as it is, and its l2_req_check tells whether the line is present
    task automatic probe(key_t key, bit half = 0);
        store_fields(key, half, 64'h0, 16'h0, 64'h0);
    endtask

    task automatic read_reg(bit [3:0] addr, output bit [31:0] data);
        int count;
        count = env.reg_acks;
        env.push_reg(0, addr, 0);
        while (env.reg_acks == count) @(posedge clk);
        data = env.reg_reads[$].data;
    endtask

    task automatic write_reg(bit [3:0] addr, bit [31:0] data);
        int count;
        count = env.reg_acks;
        env.push_reg(1, addr, data);
        while (env.reg_acks == count) @(posedge clk);
    endtask

    task automatic wait_flush_end(int limit = 3000);
        bit [31:0] data;
        int start;
        start = env.cycle;
        do begin
            read_reg(REG_FLUSH, data);
            if (env.cycle - start > limit) begin
                env.fail("timeout waiting for the flush to end");
                return;
            end
        end while (data[0]);
    endtask

    task automatic footprint(int sets, int tags, int vmids, int set_stride = 1);
        env.footprint.delete();
        for (int v = 0; v < vmids; v++)
            for (int s = 0; s < sets; s++)
                for (int t = 0; t < tags; t++) env.footprint.push_back(line_key(1 + v, t, (s * set_stride) % 64));
    endtask

    // Run the sustained workload
    int meas_takes;
    int meas_span;

    task automatic measured_stream(int count, int load_pct, int style_a, int style_b);
        request_t r;
        key_t key;
        int first, takes;
        first = env.cycle + 1;
        takes = env.requests_taken;
        for (int i = 0; i < count; i++) begin
            key = env.footprint[env.rng.below(env.footprint.size())];
            if (env.rng.chance(load_pct)) begin
                r = env.new_load(key, env.rng.below(2), env.random_offsets());
                r.expect_hit = EXPECT_HIT;
            end else begin
                r = env.random_store(key, env.rng.below(2), env.rng.chance(50) ? style_a : style_b);
            end
            env.push(r);
        end
        while (env.req_q.size() > 0 || env.offer_valid) @(posedge clk);
        meas_takes += env.requests_taken - takes;
        meas_span += env.last_take - first + 1;
        wait_requests();
    endtask

    task automatic test_workload();
        int burst_beats, burst_span, verified, hit_count, first_hit, last_hit;
        int store_bytes, store_first, store_last;
        int reads, first_sweep;
        real rpc, hit_bpc, store_bpc, fill_bpc;
        key_t key;

        env.quiet_inputs = 1;
        footprint(64, 4, 1);
        meas_takes = 0;
        meas_span = 0;

        // Fill the whole cache, one miss-queue load of misses at a time with the fills sent back to back
        phase($sformatf("workload: fill 256 lines in bursts of %0d fills", env.miss_depth));
        env.fill_hold = 1;
        burst_beats = 0;
        burst_span = 0;
        for (int first = 0; first < 256; first += env.miss_depth) begin
            int first_beat, beats, count;
            count = first + env.miss_depth > 256 ? 256 - first : env.miss_depth;
            reads = env.reads_taken;
            for (int i = 0; i < count; i++) load(env.footprint[first + i], EXPECT_MISS);
            wait_requests();
            wait_reads(reads + count);
            beats = env.beats_sent;
            first_beat = env.cycle + 1;
            env.release_all(first_beat);
            wait_fills();
            burst_beats += env.beats_sent - beats;
            burst_span += env.last_beat - first_beat + 1;
        end
        env.fill_hold = 0;

        // Read every line back, then random hits on all banks, as one stream
        phase("workload: 1500 loads at one a cycle");
        hit_count = env.hits;
        env.first_hit_rsp = -1;
        first_sweep = env.seq;
        for (int i = 0; i < 256; i++) begin
            request_t r;
            r = env.new_load(env.footprint[i], i[0], env.permuted_offsets());
            r.expect_hit = EXPECT_HIT;
            env.push(r);
        end
        measured_stream(1244, 100, 0, 0);
        hit_count = env.hits - hit_count;
        verified = 0;
        for (int i = 0; i < 256; i++) verified += env.answered_hit(env.footprint[i], first_sweep);
        first_hit = env.first_hit_rsp;
        last_hit = env.last_hit_rsp;

        phase("workload: 1000 full stores at one a cycle");
        store_bytes = env.store_bytes_sent;
        env.first_store_sent = -1;
        measured_stream(1000, 0, 0, 0);
        wait_idle();
        store_first = env.first_store_sent;
        store_last = env.last_store_sent_cycle;
        store_bytes = env.store_bytes_sent - store_bytes;

        // Mixed traffic with background invalidations of another VMID and status reads
        phase("workload: 2000 mixed requests with invalidations and status reads");
        for (int i = 0; i < 20; i++) begin
            key = env.footprint[env.rng.below(256)];
            env.push_inv(4'd2, page_of(key), 16'(1 + env.rng.below(4)), 2'(env.rng.below(4)), env.cycle + 20 + 100 * i);
        end
        for (int i = 0; i < 120; i++) env.reg_q.push_back('{write: 0, addr: REG_STATUS, wdata: 0, not_before: env.cycle + 16 * i});
        measured_stream(2000, 65, 0, 4);
        wait_idle();

        rpc = real'(meas_takes) / real'(meas_span);
        hit_bpc = 64.0 * real'(hit_count) / real'(last_hit - first_hit + 1);
        store_bpc = real'(store_bytes) / real'(store_last - store_first + 1);
        fill_bpc = 128.0 * real'(verified) / real'(burst_span);
        $display("workload: %0d requests over %0d cycles, %0d hits over %0d cycles, %0d store bytes over %0d cycles",
                 meas_takes, meas_span, hit_count, last_hit - first_hit + 1, store_bytes,
                 store_last - store_first + 1);
        $display("workload: %0d fill beats over %0d cycles, %0d of 256 filled lines read back as hits",
                 burst_beats, burst_span, verified);
        if (env.latency_worst() < 0 || hit_count == 0 || store_bytes == 0 || verified == 0) begin
            env.fail("workload figures could not be measured");
            return;
        end
        $display("FIGURE requests_per_cycle %0.4f", rpc);
        $display("FIGURE hit_bytes_per_cycle %0.2f", hit_bpc);
        $display("FIGURE store_bytes_per_cycle %0.2f", store_bpc);
        $display("FIGURE fill_bytes_per_cycle %0.2f", fill_bpc);
        $display("FIGURE hit_latency_worst %0d", env.latency_worst());
        $display("FIGURE hit_latency_best %0d", env.latency_best());
    endtask

    // directed cases
    task automatic case_adjacent();
        key_t x, y;
        int at;
        phase("case: adjacent load and store to one line");
        x = fresh(1);
        y = fresh(2);
        fill(x);
        fill(y);

        // Load, store and load again, seeing old then new data
        at = env.cycle + 2;
        load(x, EXPECT_HIT, 0, at);
        store(x, 0, 0, at);
        load(x, EXPECT_HIT, 0, at);
        store(x, 4, 1, at);
        load(x, EXPECT_HIT, 1, at);
        wait_requests();

        // Two covering stores back to back, then a load of the later data
        at = env.cycle + 2;
        store(y, 0, 0, at);
        store(y, 0, 0, at);
        load(y, EXPECT_HIT, 0, at);
        wait_requests();

        // A store that only partly covers a bank word invalidates the line for the next load
        at = env.cycle + 2;
        store_fields(y, 1, 64'h0, 16'h0001, 64'h1, at);
        load(y, EXPECT_MISS, 1, at);
        wait_idle();
        expect_store_check(y, 0, "partial store on a present line");
    endtask

    // Requests up to 5 cycles after beat 1 may be ordered before or after the install, earlier ones come before
    // it and later ones after it. A load before it takes no entry, and one after a fill with no read permission
    // misses and reads the line again.
    task automatic case_behind_fill();
        string kinds [3] = '{"load", "store", "load of a line without read permission"};
        key_t x;
        int release_at, reads, taken, after_beat1;
        bit missed;
        phase("case: load and store around the install of their own line");
        for (int kind = 0; kind < 3; kind++) begin
            for (int delay = 0; delay <= 8; delay++) begin
                x = fresh(delay == 0 ? 0 : 10 + delay);
                if (kind == 2) env.perm_override[x] = 2'b00;
                env.fill_hold = 1;
                reads = env.reads_taken;
                load(x, EXPECT_MISS);
                wait_requests();
                wait_reads(reads + 1);
                release_at = env.cycle + 3;
                env.release_fill(x, release_at);
                if (kind == 1) store(x, 0, 0, release_at + delay);
                else load(x, EXPECT_ANY, 0, release_at + delay);
                while (env.offer_valid || env.req_q.size() > 0) @(posedge clk);
                taken = env.last_take;
                wait_requests();
                cycles(30);

                // Hold any second read until the first fill has been measured
                after_beat1 = taken - env.last_beat;
                missed = env.last_answer(x).missed;
                env.release_all(env.cycle + 1);
                wait_fills();
                env.fill_hold = 0;
                if (kind == 1) $display("  store taken %0d cycles after beat 1", after_beat1);
                else $display("  %s taken %0d cycles after beat 1: %s, %0d reads", kinds[kind], after_beat1,
                              missed ? "miss" : "hit", env.read_count(x));
                if (kind == 0 && after_beat1 <= 0)
                    env.check(missed, $sformatf("load taken %0d cycles after beat 1 of its line hit", after_beat1));
                if (kind == 0 && after_beat1 >= 6)
                    env.check(!missed, $sformatf("load taken %0d cycles after beat 1 of its line missed", after_beat1));
                if (kind != 1 && (after_beat1 <= 0 || after_beat1 >= 6 || kind == 0))
                    env.check(env.read_count(x) == (kind == 2 && after_beat1 >= 6 ? 2 : 1),
                              $sformatf("%s taken %0d cycles after beat 1: %0d reads", kinds[kind], after_beat1,
                                        env.read_count(x)));
                wait_idle();

                // After the install a plain load hits, unless a store met the fill
                if (kind == 2) continue;
                if (kind == 0 || after_beat1 >= 6) load(x, EXPECT_HIT);
                else if (after_beat1 <= 0) load(x, EXPECT_MISS);
                else load(x, EXPECT_ANY);
                wait_idle();
                if (kind == 1 && after_beat1 <= 0)
                    env.check(env.read_count(x) == 2, "load after a store that met the fill sent no read");
            end
        end
    endtask

    task automatic case_fills_one_set();
        key_t lines [5];
        int reads, hit_count;
        phase("case: fills to one set back to back");

        // Four fills in consecutive cycles each take their own way
        env.fill_hold = 1;
        reads = env.reads_taken;
        for (int i = 0; i < 4; i++) begin
            lines[i] = fresh(20);
            load(lines[i], EXPECT_MISS);
        end
        wait_requests();
        wait_reads(reads + 4);
        env.release_all(env.cycle + 1);
        wait_fills();
        for (int i = 0; i < 4; i++) load(lines[i], EXPECT_HIT, i % 2);
        wait_requests();

        // A fifth fill evicts exactly one of them
        lines[4] = fresh(20);
        fill(lines[4]);
        env.fill_hold = 0;
        hit_count = 0;
        for (int i = 0; i < 5; i++) load(lines[i], i == 4 ? EXPECT_HIT : EXPECT_ANY);
        wait_requests();
        for (int i = 0; i < 5; i++) hit_count += env.last_answer(lines[i]).missed ? 0 : 1;
        env.check(hit_count == 4, $sformatf("%0d of 5 lines of one set hit, expected 4", hit_count));

        // Five fills released together into an empty set
        env.fill_hold = 1;
        reads = env.reads_taken;
        for (int i = 0; i < 5; i++) begin
            lines[i] = fresh(21);
            load(lines[i], EXPECT_MISS);
        end
        wait_requests();
        wait_reads(reads + 5);
        env.release_all(env.cycle + 1);
        wait_fills();
        env.fill_hold = 0;
        for (int i = 0; i < 5; i++) load(lines[i], EXPECT_ANY);
        wait_requests();
        hit_count = 0;
        for (int i = 0; i < 5; i++) hit_count += env.last_answer(lines[i]).missed ? 0 : 1;
        env.check(hit_count == 4, $sformatf("%0d of 5 lines filled back to back hit, expected 4", hit_count));
        wait_idle();
    endtask

    task automatic case_inv_after_store();
        key_t x, y;
        int at;
        phase("case: invalidation taken one cycle after a store to its page");
        x = fresh(24);
        y = fresh(25);
        fill(x);
        fill(y);

        // The same store with no invalidation is fast
        store(y, 0, 0);
        wait_idle();
        expect_store_check(y, 0, "covering store on a present writable line");

        at = env.cycle + 3;
        store(x, 0, 0, at);
        env.push_inv(vmid_of(x), page_of(x), 1, 2'b11, at + 1);
        while (env.inv_q.size() > 0 || env.inv_offer_valid || env.offer_valid || env.req_q.size() > 0) @(posedge clk);
        env.check(env.last_inv_take == env.last_take + 1, "invalidation not taken one cycle after the store");
        load(x, EXPECT_MISS);
        wait_idle();
        expect_store_check(x, 1, "store one cycle before an invalidation of its page");
        wait_inv_acks();
    endtask

    task automatic case_inv_waits_store();
        key_t x;
        int acks;
        phase("case: invalidation while a fast store waits with the L2 stalled");
        x = fresh(26);
        fill(x);
        env.l2_mode = 2;
        store(x, 0, 0);
        store(fresh(27), 1, 0);
        wait_requests();
        cycles(4);
        acks = env.inv_ack_count;
        env.push_inv(vmid_of(x), page_of(x), 1, 2'b10);
        cycles(300);
        env.check(env.inv_ack_count == acks, "inv_ack while an older store waits for the L2");
        env.l2_mode = 0;
        wait_inv_acks();
        wait_idle();
        expect_store_check(x, 0, "store that waited for the L2 before an invalidation");
        load(x, EXPECT_HIT);
        store(x, 0, 0);
        wait_idle();
        expect_store_check(x, 1, "store to a line made read-only");
    endtask

    task automatic case_miss_queue();
        key_t x;
        key_t lines [MISS_DEPTH_MAX + 1];
        int reads;
        bit [31:0] status;
        phase("case: miss merging and a full miss queue");
        env.fill_hold = 1;

        // Three misses to one line send one read
        x = fresh(28);
        reads = env.reads_taken;
        for (int i = 0; i < 3; i++) load(x, EXPECT_MISS, i % 2);
        wait_requests();
        cycles(20);
        load(x, EXPECT_MISS);
        wait_requests();
        cycles(20);
        env.check(env.read_count(x) == 1, $sformatf("%0d reads for one line", env.read_count(x)));
        env.release_fill(x, env.cycle + 1);
        wait_fills();
        load(x, EXPECT_HIT);
        wait_requests();

        // A store to the line of every outstanding entry leaves all their fills invalid
        reads = env.reads_taken;
        for (int i = 0; i < env.miss_depth; i++) begin
            lines[i] = fresh(29 + i % 16);
            load(lines[i], EXPECT_MISS);
        end
        wait_requests();
        wait_reads(reads + env.miss_depth);
        for (int i = 0; i < env.miss_depth; i++) store(lines[i], 0, i % 2);
        wait_requests();
        cycles(10);
        env.release_all(env.cycle + 1);
        wait_fills();
        for (int i = 0; i < env.miss_depth; i++) probe(lines[i]);
        wait_idle();
        for (int i = 0; i < env.miss_depth; i++) expect_store_check(lines[i], 1, $sformatf("store to stale line %0d", i));

        // Fill the queue, so that one more miss sends nothing
        env.fill_hold = 1;
        reads = env.reads_taken;
        for (int i = 0; i <= env.miss_depth; i++) begin
            lines[i] = fresh(29 + i % 16);
            load(lines[i], EXPECT_MISS);
        end
        wait_requests();
        cycles(30);
        env.check(env.reads_taken - reads == env.miss_depth,
                  $sformatf("%0d reads for %0d misses", env.reads_taken - reads, env.miss_depth + 1));
        env.check(env.read_count(lines[env.miss_depth]) == 0, "read sent with the miss queue full");
        read_reg(REG_STATUS, status);
        env.check(status[9:4] == env.miss_depth,
                  $sformatf("STATUS shows %0d miss entries, expected %0d", status[9:4], env.miss_depth));

        // One fill frees an entry for the next miss
        env.release_fill(lines[0], env.cycle + 1);
        cycles(12);
        load(lines[env.miss_depth], EXPECT_MISS);
        wait_requests();
        cycles(20);
        env.check(env.read_count(lines[env.miss_depth]) == 1, "no read once an entry was free");
        env.release_all(env.cycle + 1);
        wait_fills();
        env.fill_hold = 0;
        for (int i = 0; i <= env.miss_depth; i++) load(lines[i], EXPECT_HIT, 1);
        wait_idle();
    endtask

    task automatic case_store_backpressure();
        int taken;
        bit [31:0] status;
        key_t x;
        phase("case: stores under l2_req_ready back-pressure");
        x = fresh(37);
        fill(x);
        env.l2_mode = 2;
        taken = env.stores_taken;
        for (int i = 0; i < 10; i++) store(i % 3 == 0 ? x : fresh(38 + i % 4), i % 5, i % 2);
        cycles(60);
        env.check(env.stores_taken - taken == 4, $sformatf("%0d stores taken with the L2 stalled, expected 4",
                                                           env.stores_taken - taken));
        read_reg(REG_STATUS, status);
        env.check(status[12:10] == 4, $sformatf("STATUS shows %0d write-through places, expected 4", status[12:10]));

        // Random back-pressure with loads mixed in
        env.l2_mode = 1;
        env.l2_ready_pct = 30;
        for (int i = 0; i < 150; i++) begin
            if (i % 4 == 1) load(x, EXPECT_ANY, i % 2);
            else store(i % 7 == 0 ? x : fresh(38 + i % 4), i % 5, i % 2);
        end
        wait_idle();
        env.l2_mode = 0;
    endtask

    task automatic case_lane_merge();
        key_t x;
        bit [63:0] offset;
        phase("case: several lanes storing to one dword and to one byte");
        x = fresh(42);
        fill(x);

        // Send all lanes to dword 5, where lane 15 wins every byte and the line is dropped
        store_fields(x, 0, {16{4'd5}}, 16'hffff, '1);
        load(x, EXPECT_MISS);
        wait_idle();

        // Write byte 1 from lanes 0 to 7 and byte 2 from lanes 8 to 15 of dword 3
        load(x, EXPECT_HIT);
        store_fields(x, 1, {16{4'd3}}, 16'hffff, {{8{4'b0100}}, {8{4'b0010}}});
        load(x, EXPECT_MISS, 1);
        wait_idle();

        // Cover bank word 2 from lanes 0 to 7, which keeps the line
        offset = '0;
        for (int i = 0; i < 4; i++) offset[4*i +: 4] = 4'd4;
        for (int i = 4; i < 8; i++) offset[4*i +: 4] = 4'd5;
        store_fields(x, 0, offset, 16'h00ff, '1);
        load(x, EXPECT_HIT, 0);
        wait_idle();
        expect_store_check(x, 0, "covering store from lanes sharing dwords");
    endtask

    task automatic case_partial_store();
        key_t x;
        phase("case: partial bank-word store on a hit");
        x = fresh(43);
        fill(x);
        store_fields(x, 0, 64'h0123_4567_89ab_cdef, 16'h0010, 64'h0000_0000_0003_0000);
        load(x, EXPECT_MISS);
        wait_requests();
        cycles(20);
        env.check(env.read_count(x) == 2, "load after a partial store sent no read");
        wait_idle();
        expect_store_check(x, 0, "partial store on a present writable line");
        load(x, EXPECT_HIT);
        load(x, EXPECT_HIT, 1);
        wait_idle();
    endtask

    task automatic case_flush();
        key_t a, b, c, d, e;
        int reads;
        phase("case: flush with an outstanding fill");
        a = fresh(44);
        b = fresh(45);
        c = fresh(46);
        env.mtype_override[{vmid_of(a), page_of(a)}] = 2'd1;
        env.mtype_override[{vmid_of(b), page_of(b)}] = 2'd2;
        env.mtype_override[{vmid_of(c), page_of(c)}] = 2'd1;
        fill(a);
        fill(b);

        // Flush type 1 while the fill of c is outstanding, and let the fill arrive during the walk
        env.fill_hold = 1;
        reads = env.reads_taken;
        load(c, EXPECT_MISS);
        wait_requests();
        wait_reads(reads + 1);
        write_reg(REG_FLUSH, 32'b0111);
        cycles(10);
        env.release_fill(c, env.cycle + 1);
        wait_flush_end();
        wait_fills();
        env.fill_hold = 0;
        load(a, EXPECT_MISS);
        load(b, EXPECT_HIT);
        load(c, EXPECT_MISS);
        wait_idle();

        // Flush everything, with a fill allocated before the end arriving after it
        d = fresh(47);
        e = fresh(48);
        fill(d);
        env.fill_hold = 1;
        reads = env.reads_taken;
        load(e, EXPECT_MISS);
        wait_requests();
        wait_reads(reads + 1);
        write_reg(REG_FLUSH, 32'b0001);
        wait_flush_end();
        env.release_fill(e, env.cycle + 1);
        wait_fills();
        env.fill_hold = 0;
        load(d, EXPECT_MISS);
        load(e, EXPECT_MISS);
        load(b, EXPECT_MISS);
        wait_idle();
    endtask

    task automatic case_invalidations();
        key_t x, y, z, w, v, u, p0, p1, p2;
        int reads;
        phase("case: invalidation permissions, ranges and caps on queued fills");
        x = fresh(49);
        y = fresh(50);
        z = fresh(51);
        w = fresh(52);
        fill(x);
        fill(y);
        fill(z);
        fill(w);

        env.push_inv(vmid_of(x), page_of(x), 1, 2'b10);
        env.push_inv(vmid_of(y), page_of(y), 1, 2'b00);
        env.push_inv(vmid_of(z), page_of(z), 0, 2'b00);
        env.push_inv(4'd2, page_of(w), 1, 2'b00);
        wait_inv_acks();
        load(x, EXPECT_HIT);
        load(y, EXPECT_MISS);
        load(z, EXPECT_HIT);
        load(w, EXPECT_HIT);
        store(z, 0, 0);
        store(w, 0, 1);
        store(x, 0, 0);
        load(x, EXPECT_MISS);
        wait_idle();
        expect_store_check(z, 0, "store after an invalidation of count zero");
        expect_store_check(w, 0, "store after an invalidation of another VMID");
        expect_store_check(x, 1, "store to a read-only line");

        // Caps on fills that are queued when the invalidation is taken
        v = fresh(53);
        u = fresh(54);
        env.fill_hold = 1;
        reads = env.reads_taken;
        load(v, EXPECT_MISS);
        load(u, EXPECT_MISS);
        wait_requests();
        wait_reads(reads + 2);
        env.push_inv(vmid_of(v), page_of(v), 1, 2'b00);
        env.push_inv(vmid_of(u), page_of(u), 1, 2'b10);
        cycles(20);
        env.release_all(env.cycle + 1);
        wait_fills();
        env.fill_hold = 0;
        load(v, EXPECT_MISS);
        load(u, EXPECT_HIT);
        store(u, 0, 0);
        wait_idle();
        expect_store_check(u, 1, "store to a line whose fill was capped to read-only");

        // A range of three pages starting one page below the first line
        p0 = line_key(1, 200, 22);
        p1 = line_key(1, 200, 54);
        p2 = line_key(1, 201, 22);
        fill(p0);
        fill(p1);
        fill(p2);
        env.push_inv(1, page_of(p0) - 1, 3, 2'b00);
        wait_inv_acks();
        load(p0, EXPECT_MISS);
        load(p1, EXPECT_MISS);
        load(p2, EXPECT_HIT);
        wait_idle();

        // Queued fills that arrive after the acknowledge keep the cap, in every miss-queue entry, and also once
        // every pending slot has been reused
        for (int round = 0; round < 2; round++) begin
            key_t queued [];
            queued = new[env.miss_depth];
            foreach (queued[i]) queued[i] = line_key(1, 230 + round, 32 + i);
            env.fill_hold = 1;
            reads = env.reads_taken;
            foreach (queued[i]) load(queued[i], EXPECT_MISS);
            wait_requests();
            wait_reads(reads + env.miss_depth);
            env.push_inv(1, page_of(queued[0]), 1, round == 0 ? 2'b10 : 2'b01);
            wait_inv_acks();
            for (int i = 0; i < 8; i++) env.push_inv(4'd7, 36'h400 + 36'(i), 1, 2'b11);
            wait_inv_acks();
            env.release_all(env.cycle + 1);
            wait_fills();
            env.fill_hold = 0;
            foreach (queued[i]) begin
                load(queued[i], round == 0 ? EXPECT_HIT : EXPECT_MISS, i % 2);
                if (round == 0) probe(queued[i]);
            end
            wait_idle();
            if (round == 0)
                foreach (queued[i])
                    expect_store_check(queued[i], 1,
                                       $sformatf("store to queued line %0d filled after a read-only invalidation", i));
        end

        // A fill read while the range is pending, after its page became writable again, is capped too
        v = fresh(55);
        u = fresh(56);
        env.fill_hold = 1;
        env.push_inv(vmid_of(v), page_of(v), 1, 2'b00);
        env.push_inv(vmid_of(u), page_of(u), 1, 2'b10);
        while (env.inv_q.size() > 0 || env.inv_offer_valid) @(posedge clk);
        env.set_page_perm(vmid_of(v), page_of(v), 1, 2'b11);
        env.set_page_perm(vmid_of(u), page_of(u), 1, 2'b11);
        reads = env.reads_taken;
        load(v, EXPECT_MISS);
        load(u, EXPECT_MISS);
        wait_requests();
        wait_reads(reads + 2);
        env.release_all(env.cycle + 1);
        wait_fills();
        env.fill_hold = 0;
        env.check(env.model.inv_pending() > 0, "invalidations acknowledged before the fills arrived");
        wait_inv_acks();
        load(v, EXPECT_MISS);
        load(u, EXPECT_HIT);
        store(u, 0, 0);
        wait_idle();
        expect_store_check(u, 1, "store to a line whose fill arrived during a read-only invalidation");
        env.check(env.read_count(v) == 2, "load of a line whose fill was capped to none sent no read");

        // A miss queued while a read-only range is pending, and filled after its acknowledge, is not capped
        v = fresh(53);
        env.push_inv(vmid_of(v), page_of(v), 1, 2'b10);
        while (env.inv_q.size() > 0 || env.inv_offer_valid) @(posedge clk);
        env.set_page_perm(vmid_of(v), page_of(v), 1, 2'b11);
        cycles(4);
        env.fill_hold = 1;
        reads = env.reads_taken;
        load(v, EXPECT_MISS);
        wait_requests();
        wait_reads(reads + 1);
        env.check(env.model.inv_pending() > 0, "invalidation acknowledged before the read was taken");
        wait_inv_acks();
        cycles(4);
        env.release_fill(v, env.cycle + 1);
        wait_fills();
        env.fill_hold = 0;
        load(v, EXPECT_HIT);
        probe(v);
        wait_idle();
        expect_store_check(v, 0, "store to a line allocated during a range and filled after its acknowledge");

        // Queued misses at both ends and the middle of a three-page range, and just outside it
        begin
            key_t q [5];
            for (int i = 0; i < 5; i++) q[i] = line_key(1, 210 + i / 2, 32 * (i % 2) + 23);
            env.fill_hold = 1;
            reads = env.reads_taken;
            for (int i = 0; i < 5; i++) load(q[i], EXPECT_MISS);
            wait_requests();
            wait_reads(reads + 5);
            env.push_inv(1, page_of(q[1]), 3, 2'b00);
            env.push_inv(4'd7, 36'h66, 1, 2'b00);
            wait_inv_acks();
            cycles(20);
            env.release_all(env.cycle + 1);
            wait_fills();
            env.fill_hold = 0;
            for (int i = 0; i < 5; i++) probe(q[i]);
            wait_idle();
            for (int i = 0; i < 5; i++)
                expect_store_check(q[i], i >= 1 && i <= 3, $sformatf("queued line %0d of a three-page range", i));
        end

        // A page made writable again without an invalidation fills as writable
        v = line_key(1, 220, 24);
        fill(v);
        env.push_inv(1, page_of(v), 1, 2'b10);
        wait_inv_acks();
        cycles(10);
        probe(v);
        wait_idle();
        expect_store_check(v, 1, "store to a line made read-only");
        env.set_page_perm(1, page_of(v), 1, 2'b11);
        load(v, EXPECT_MISS);
        wait_idle();
        probe(v);
        wait_idle();
        expect_store_check(v, 0, "store to a line fetched after its page became writable again");
    endtask

    // A flush of one memory type over lines in every set
    task automatic case_flush_all_sets();
        phase("case: flush of one memory type over all 64 sets");
        for (int tag = 530; tag < 532; tag++) begin
            for (int half = 0; half < 2; half++)
                env.mtype_override[{4'd5, page_of(line_key(5, tag, 32 * half))}] = 2'(1 + tag - 530);
            fill_round(5, tag);
        end
        write_reg(REG_FLUSH, 32'b0111);
        wait_flush_end();
        for (int set = 0; set < 64; set++) begin
            load(line_key(5, 531, set), EXPECT_HIT, set % 2);
            probe(line_key(5, 530, set), set % 2);
        end
        wait_idle();
        for (int set = 0; set < 64; set++)
            expect_store_check(line_key(5, 530, set), 1, $sformatf("flushed line in set %0d", set));
    endtask

    // Stores while a range is pending have no fast permission, inside the range only
    task automatic case_pending_stores();
        key_t lines [6];
        phase("case: stores while an invalidation is pending");
        for (int second = 0; second < 2; second++) begin
            for (int i = 0; i < 6; i++) begin
                lines[i] = line_key(1, 400 + 2 * second + i / 2, 32 * (i % 2) + 8 + (i / 4));
                fill(lines[i]);
            end

            // Cover the middle two pages with a walk that changes nothing, and add an unrelated entry in the
            // second round
            env.push_inv(1, page_of(lines[1]), 2, 2'b11);
            if (second) env.push_inv(4'd7, 36'h55, 1, 2'b00);
            while (env.inv_q.size() > 0 || env.inv_offer_valid) @(posedge clk);
            cycles(10);
            for (int i = 0; i < 4; i++) probe(lines[i]);
            wait_requests();
            wait_inv_acks();
            wait_idle();
            expect_store_check(lines[0], 0, "store below a pending range");
            expect_store_check(lines[1], 1, "store to the first page of a pending range");
            expect_store_check(lines[2], 1, "store to the last page of a pending range");
            expect_store_check(lines[3], 0, "store above a pending range");

            // After the acknowledge the untouched lines of the range are still writable
            probe(lines[4]);
            probe(lines[5]);
            load(lines[0], EXPECT_HIT);
            load(lines[3], EXPECT_HIT);
            wait_idle();
            expect_store_check(lines[4], 0, "store after an invalidation that kept write permission");
            expect_store_check(lines[5], 0, "store after an invalidation that kept write permission");
        end
    endtask

    // Ranges at the top of the address space stop there and do not wrap to page zero
    function automatic key_t page_line(int vmid, bit [35:0] page, int index);
        return make_key(4'(vmid), {page, 5'(index)});
    endfunction

    task automatic case_range_top();
        localparam bit [35:0] TOP = '1;
        key_t top, below, bottom, next;
        int reads;
        phase("case: ranges that reach the top of the address space");
        top = page_line(1, TOP, 3);
        below = page_line(1, TOP - 1, 5);
        bottom = page_line(1, 36'd0, 7);
        next = page_line(1, 36'd1, 9);

        // Two pages from the top page cover only that page
        fill(top);
        fill(below);
        fill(bottom);
        env.push_inv(1, TOP, 2, 2'b00);
        wait_inv_acks();
        probe(top);
        load(below, EXPECT_HIT);
        load(bottom, EXPECT_HIT);
        wait_idle();
        expect_store_check(top, 1, "line of the top page after its invalidation");

        // A pending range of four pages from one below the top leaves pages 0 and 1 with fast permission
        env.set_page_perm(1, TOP, 1, 2'b11);
        fill(top);
        fill(next);
        env.push_inv(1, TOP - 1, 4, 2'b11);
        while (env.inv_q.size() > 0 || env.inv_offer_valid) @(posedge clk);
        cycles(10);
        probe(top);
        probe(below);
        probe(bottom);
        probe(next);
        wait_requests();
        wait_inv_acks();
        wait_idle();
        expect_store_check(top, 1, "store to the top page of a pending range");
        expect_store_check(below, 1, "store to the first page of a pending range");
        expect_store_check(bottom, 0, "store to page 0 beside a range that ends at the top");
        expect_store_check(next, 0, "store to page 1 beside a range that ends at the top");

        // Queued misses at the top and at page 0 when such a range is taken
        top = page_line(1, TOP, 11);
        bottom = page_line(1, 36'd0, 13);
        env.fill_hold = 1;
        reads = env.reads_taken;
        load(top, EXPECT_MISS);
        load(bottom, EXPECT_MISS);
        wait_requests();
        wait_reads(reads + 2);
        env.push_inv(1, TOP, 3, 2'b00);
        env.push_inv(4'd7, 36'h77, 1, 2'b00);
        wait_inv_acks();
        cycles(20);
        env.release_all(env.cycle + 1);
        wait_fills();
        env.fill_hold = 0;
        probe(top);
        probe(bottom);
        wait_idle();
        expect_store_check(top, 1, "queued line of the top page under a range that reaches the top");
        expect_store_check(bottom, 0, "queued line of page 0 beside a range that reaches the top");
        env.set_page_perm(1, TOP, 1, 2'b11);
    endtask

    // Pause the walker with fills at random sets, under walks that match nothing
    task automatic case_fills_during_walks();
        phase("case: fills during walks, and stores in every set");
        for (int i = 0; i < 30; i++) env.push_inv(4'd7, 36'(i * 5), 16'(1 + i % 3), 2'(i));
        for (int tag = 520; tag < 522; tag++) fill_round(4, tag);
        wait_inv_acks();
        for (int set = 0; set < 64; set++) begin
            load(line_key(4, 520, set), EXPECT_HIT, set % 2);
            load(line_key(4, 521, set), EXPECT_HIT, set % 2);
        end
        wait_requests();

        // A partial store drops its line, a covering one keeps it with the new bytes
        for (int set = 0; set < 64; set++) begin
            store_fields(line_key(4, 520, set), set % 2, env.random_offsets(), 16'(env.rng.next()) | 16'h1, 64'h1);
            store(line_key(4, 521, set), set % 2 ? 0 : 4, set % 2);
        end
        wait_requests();
        for (int set = 0; set < 64; set++) begin
            probe(line_key(4, 520, set));
            load(line_key(4, 521, set), EXPECT_HIT, set % 2);
        end
        wait_idle();
        for (int set = 0; set < 64; set++)
            expect_store_check(line_key(4, 520, set), 1, $sformatf("probe after a partial store to set %0d", set));
    endtask

    // Walk lines in every set, read-only and then none, with neighbours outside the range
    task automatic case_walk_all_sets();
        phase("case: invalidation walk over all 64 sets");
        fill_round(3, 500);
        fill_round(3, 501);
        env.push_inv(3, page_of(line_key(3, 500, 0)), 2, 2'b10);
        wait_inv_acks();
        for (int set = 0; set < 64; set++) begin
            load(line_key(3, 500, set), EXPECT_HIT, set % 2);
            load(line_key(3, 501, set), EXPECT_HIT, set % 2);
        end
        for (int set = 0; set < 64; set++) probe(line_key(3, 501, set), set % 2);
        wait_idle();
        for (int set = 0; set < 64; set++)
            expect_store_check(line_key(3, 501, set), 0, $sformatf("store to set %0d outside a read-only walk", set));

        // Invalidate the neighbours, leaving the read-only lines until a store without fast permission meets them
        env.push_inv(3, page_of(line_key(3, 501, 0)), 2, 2'b00);
        wait_inv_acks();
        for (int set = 0; set < 64; set++) load(line_key(3, 500, set), EXPECT_HIT);
        for (int set = 0; set < 64; set++) begin
            probe(line_key(3, 500, set));
            probe(line_key(3, 501, set));
        end
        wait_idle();
        for (int set = 0; set < 64; set++) begin
            expect_store_check(line_key(3, 500, set), 1, $sformatf("store to set %0d after a read-only walk", set));
            expect_store_check(line_key(3, 501, set), 1, $sformatf("store to set %0d after an invalidating walk", set));
        end
    endtask

    task automatic case_fill_perm();
        key_t x, y;
        phase("case: fill permissions");
        x = fresh(55);
        y = fresh(56);
        env.perm_override[x] = 2'b00;
        env.perm_override[y] = 2'b10;
        fill(x);
        fill(y);
        load(x, EXPECT_MISS);
        load(y, EXPECT_HIT);
        store(y, 0, 0);
        load(y, EXPECT_MISS);
        wait_idle();
        expect_store_check(y, 1, "store to a line filled without write permission");
        env.check(env.read_count(x) == 2, "line filled without read permission was not read again");
    endtask

    task automatic case_ctrl();
        key_t x, y;
        phase("case: hit and fast-store enables");
        x = fresh(57);
        y = fresh(58);
        fill(x);
        fill(y);

        // With fast stores off the store is checked and the line is dropped
        write_reg(REG_CTRL, 32'b01);
        cycles(3);
        store(x, 0, 0);
        load(x, EXPECT_MISS);
        wait_idle();
        expect_store_check(x, 1, "store with fast stores disabled");
        write_reg(REG_CTRL, 32'b11);

        // With hits off a present line misses and is read again, by a fill with no read permission
        env.perm_override[y] = 2'b00;
        write_reg(REG_CTRL, 32'b10);
        cycles(3);
        load(y, EXPECT_MISS);
        load(y, EXPECT_MISS, 1);
        wait_requests();
        wait_idle();
        env.check(env.read_count(y) == 2, "load with hits disabled sent no read");
        write_reg(REG_CTRL, 32'b11);
        cycles(3);
        load(y, EXPECT_HIT);
        probe(y);
        wait_idle();
        expect_store_check(y, 0, "store to a line kept by a refetch with no read permission");

        // A refetch with full permission must not leave a second copy behind a partial store
        x = fresh(61);
        fill(x);
        write_reg(REG_CTRL, 32'b10);
        cycles(3);
        load(x, EXPECT_MISS);
        wait_idle();
        write_reg(REG_CTRL, 32'b11);
        cycles(3);
        load(x, EXPECT_HIT);
        store_fields(x, 0, 64'h0, 16'h0001, 64'h1);
        load(x, EXPECT_MISS);
        load(x, EXPECT_MISS, 1);
        wait_idle();
    endtask

    // With hits disabled a store has no fast permission, and a refetch replaces the older copy
    task automatic case_hits_off();
        key_t x, y, z;
        int reads;
        phase("case: stores and refetches with hits disabled");
        x = fresh(62);
        y = fresh(63);
        z = fresh(62);
        fill(x);
        fill(y);
        fill(z);

        // A covering store drops the line, so the first load after hits return fetches the store's data
        write_reg(REG_CTRL, 32'b10);
        cycles(3);
        store(x, 0, 0);
        store(x, 4, 1);
        wait_idle();
        expect_store_check(x, 1, "covering store to a present line with hits disabled");
        write_reg(REG_CTRL, 32'b11);
        cycles(3);
        load(x, EXPECT_MISS);
        load(x, EXPECT_MISS, 1);
        wait_idle();
        load(x, EXPECT_HIT);
        load(x, EXPECT_HIT, 1);
        wait_idle();

        // A read-only refetch replaces a writable copy
        write_reg(REG_CTRL, 32'b10);
        cycles(3);
        env.perm_override[y] = 2'b10;
        load(y, EXPECT_MISS);
        wait_idle();
        env.check(env.read_count(y) == 2, "load of a present line with hits disabled sent no read");
        write_reg(REG_CTRL, 32'b11);
        cycles(3);
        load(y, EXPECT_HIT, 1);
        probe(y);
        wait_idle();
        expect_store_check(y, 1, "store after a read-only refetch of a writable line");

        // A store while the refetch is outstanding drops the old copy and keeps the fill invalid
        write_reg(REG_CTRL, 32'b10);
        cycles(3);
        env.fill_hold = 1;
        reads = env.reads_taken;
        load(z, EXPECT_MISS);
        wait_requests();
        wait_reads(reads + 1);
        store(z, 0, 1);
        wait_requests();
        cycles(10);
        env.release_fill(z, env.cycle + 1);
        wait_fills();
        env.fill_hold = 0;
        write_reg(REG_CTRL, 32'b11);
        cycles(3);
        load(z, EXPECT_MISS, 1);
        wait_idle();
        expect_store_check(z, 1, "store to a present line while its refetch was outstanding");
        load(z, EXPECT_HIT, 1);
        wait_idle();
    endtask

    task automatic case_vmid();
        key_t x, x2;
        phase("case: one address in two VMIDs");
        x = fresh(59, 1);
        x2 = make_key(4'd2, vaddr_of(x));
        fill(x);
        load(x2, EXPECT_MISS);
        wait_idle();
        env.check(env.read_count(x2) == 1, "no read for the second VMID");
        load(x2, EXPECT_HIT, 1);
        store(x2, 0, 1);
        load(x, EXPECT_HIT, 1);
        load(x2, EXPECT_HIT, 1);
        wait_idle();
    endtask

    task automatic case_pending_full();
        key_t x;
        bit [31:0] status;
        int takes;
        phase("case: full pending list");
        x = fresh(60);
        takes = env.inv_takes;
        env.l2_mode = 2;
        store(x, 1, 0);
        wait_requests();
        for (int i = 0; i < 10; i++) env.push_inv(4'd3, 36'h100 + 36'(i), 1, 2'(i));
        cycles(120);
        env.check(env.inv_takes - takes == 8, $sformatf("%0d invalidations taken, expected 8", env.inv_takes - takes));
        read_reg(REG_STATUS, status);
        env.check(status[3:0] == 8, $sformatf("STATUS shows %0d pending invalidations, expected 8", status[3:0]));
        env.l2_mode = 0;
        wait_inv_acks();
        wait_idle();
    endtask

    // Protocol cases: helpers
    task automatic wait_until(int at);
        while (env.cycle < at) @(posedge clk);
    endtask

    // Reset the block, so that every way is invalid and every replacement pointer names way 0
    task automatic reset_block();
        env.start_reset(2);
        while (!env.reset_done()) @(posedge clk);
        @(posedge clk);
    endtask

    function automatic int take_cycle(key_t key, bit is_store);
        for (int i = env.take_log.size() - 1; i >= 0; i--)
            if (env.take_log[i].key == key && env.take_log[i].store == is_store) return env.take_log[i].cycle;
        return -1;
    endfunction

    function automatic int beat_cycle(key_t key, bit beat);
        for (int i = env.beat_log.size() - 1; i >= 0; i--)
            if (env.beat_log[i].key == key && env.beat_log[i].beat == beat) return env.beat_log[i].cycle;
        return -1;
    endfunction

    function automatic int read_cycle(key_t key);
        for (int i = env.read_log.size() - 1; i >= 0; i--)
            if (env.read_log[i].key == key) return env.read_log[i].cycle;
        return -1;
    endfunction

    function automatic int sent_cycle(key_t key);
        for (int i = env.sent_stores.size() - 1; i >= 0; i--)
            if (env.sent_stores[i].key == key) return env.sent_stores[i].cycle;
        return -1;
    endfunction

    function automatic bit ready_in(int at);
        return env.ready_ring[at % 256];
    endfunction

    task automatic load_fields(key_t key, bit half, bit [63:0] offset, expect_e expect_hit, int not_before = 0);
        request_t r;
        r = env.new_load(key, half, offset);
        r.expect_hit = expect_hit;
        r.not_before = not_before;
        env.push(r);
    endtask

    // Send a load that misses, and hold its fill until the case releases it
    task automatic hold_miss(key_t key);
        int reads;
        env.fill_hold = 1;
        reads = env.reads_taken;
        load(key, EXPECT_MISS);
        wait_requests();
        wait_reads(reads + 1);

        // Let the L2's latency pass, so that a release takes effect in its own cycle
        cycles(env.fill_latency_spread);
    endtask

    task automatic release_held();
        env.release_all(env.cycle + 1);
        wait_fills();
        env.fill_hold = 0;
    endtask

    // R1: the acknowledge waits for a store that the L2 holds back
    task automatic case_stalled_store_ack();
        key_t x;
        int at, acks, inv_at;
        phase("case R1: invalidation while a store waits for a stalled L2");
        for (int delay = 1; delay <= 3; delay++) begin
            x = fresh(3);
            fill(x);
            at = env.cycle + 3;
            inv_at = at + delay;
            acks = env.inv_ack_count;
            store(x, 0, 0, at);
            env.push_inv(vmid_of(x), page_of(x), 1, 2'b00, inv_at);
            env.l2_low_from = at + 3;
            env.l2_low_until = at + 3 + 79;
            wait_until(at + 3);
            env.check(take_cycle(x, 1) == at && env.last_inv_take == inv_at,
                      $sformatf("case R1: store taken in cycle %0d and invalidation in %0d, planned %0d and %0d",
                                take_cycle(x, 1), env.last_inv_take, at, inv_at));
            env.check(sent_cycle(x) < 0, "case R1: the L2 took the store before the stall began");
            wait_until(env.l2_low_until);
            env.check(env.inv_ack_count == acks, "case R1: inv_ack while the store waited for the L2");
            wait_inv_acks();
            wait_idle();
            env.check(sent_cycle(x) >= 0 && sent_cycle(x) < env.last_ack,
                      $sformatf("case R1: L2 took the store in cycle %0d, inv_ack came in cycle %0d", sent_cycle(x),
                                env.last_ack));

            // The store two or more cycles ahead of the entry has fast permission, the one just before it has not
            expect_store_check(x, delay == 1, $sformatf("case R1: store %0d cycles before the invalidation", delay));
            $display("  invalidation %0d cycles after the store: store sent %0d and inv_ack %0d cycles after it", delay,
                     sent_cycle(x) - at, env.last_ack - at);
            env.l2_low_from = NEVER;
            env.l2_low_until = NEVER;
        end
    endtask

    // R2: a store taken with beat 0 of its own line's fill keeps that fill invalid
    task automatic case_store_with_beat0();
        key_t x;
        int f;
        phase("case R2: store to a line in the cycle of its fill's beat 0");
        for (int variant = 0; variant < 3; variant++) begin
            x = fresh(4);
            hold_miss(x);
            f = env.cycle + 3;
            env.release_fill(x, f);
            case (variant)
                0: store(x, 0, 0, f);
                1: store_fields(x, 0, 64'h0, 16'h0, 64'h0, f);
                default: store_fields(x, 1, 64'h0, 16'h0001, 64'h1, f);
            endcase

            // The first load falls in the window after beat 1 whose order the interface leaves free, but a fill that
            // a later store made stale is never valid, so both loads miss
            load(x, EXPECT_MISS, 0, f + 3);
            load(x, EXPECT_MISS, 1, f + 10);
            wait_requests();
            env.check(beat_cycle(x, 0) == f && take_cycle(x, 1) == f,
                      $sformatf("case R2: beat 0 in cycle %0d and store in %0d, planned %0d", beat_cycle(x, 0),
                                take_cycle(x, 1), f));
            env.check(env.last_answer(x).cycle == f + 10, "case R2: the second load was not taken in cycle f + 10");
            release_held();
            wait_idle();
            expect_store_check(x, 1, $sformatf("case R2: store %0d in the cycle of beat 0", variant));
        end
    endtask

    // R3: stores queue behind a read that the L2 holds back
    task automatic case_stores_behind_read();
        key_t x;
        key_t lines [10];
        int at, taken, first_low, read_at;
        phase("case R3: stores every cycle behind a read while the L2 is stalled");
        x = fresh(6);
        foreach (lines[i]) lines[i] = i % 3 == 2 ? x : fresh(7 + i % 3);
        at = env.cycle + 3;
        taken = env.stores_taken;
        env.l2_stall_on_read = 20;
        load(x, EXPECT_MISS, 0, at);
        foreach (lines[i]) store(lines[i], i % 5, i % 2, at + 1);
        wait_until(at + 1);
        while (env.l2_low_until == NEVER && env.cycle < at + 40) @(posedge clk);
        wait_until(env.l2_low_until);
        first_low = -1;
        for (int c = at + 1; c <= env.l2_low_until; c++) begin
            if (first_low < 0 && !ready_in(c)) first_low = c;
        end
        // The interface fixes the number of stores taken, not the cycle in which req_ready falls
        $display("  read offered in cycle c%0d, req_ready low from c%0d, %0d stores taken by the end of the stall",
                 env.l2_low_from - at, first_low - at, env.stores_taken - taken);
        env.check(env.stores_taken - taken == 4,
                  $sformatf("case R3: %0d stores taken while the L2 stalled, expected 4", env.stores_taken - taken));
        wait_idle();
        read_at = read_cycle(x);
        env.check(read_at > env.l2_low_until, "case R3: read taken during the stall");
        foreach (lines[i]) begin
            if (i % 3 != 2) env.check(sent_cycle(lines[i]) > read_at, $sformatf("case R3: store %0d overtook the read", i));
        end
        env.l2_low_from = NEVER;
        env.l2_low_until = NEVER;
    endtask

    // R4: two fills to one set with their beats in four consecutive cycles
    task automatic case_fills_back_to_back();
        key_t a, b, old [4];
        int reads, f;
        phase("case R4: fills of two lines of one set in four consecutive cycles");
        for (int full = 0; full < 2; full++) begin
            wait_idle();
            reset_block();
            foreach (old[i]) old[i] = fresh(9);
            if (full) foreach (old[i]) fill(old[i]);
            b = fresh(9);
            a = fresh(9);
            env.fill_hold = 1;
            reads = env.reads_taken;
            load(b, EXPECT_MISS);
            load(a, EXPECT_MISS);
            wait_requests();
            wait_reads(reads + 2);
            cycles(12);
            f = env.cycle + 2;
            env.release_all(f);
            wait_fills();
            env.fill_hold = 0;
            env.check(beat_cycle(b, 0) == f && beat_cycle(b, 1) == f + 1 && beat_cycle(a, 0) == f + 2 &&
                      beat_cycle(a, 1) == f + 3, "case R4: beats not in four consecutive cycles B0 B1 A0 A1");

            // Both lines are present, so they took different ways. In a full set they replaced ways 0 and 1.
            load(a, EXPECT_HIT);
            load(b, EXPECT_HIT, 1);
            if (full) foreach (old[i]) load(old[i], i < 2 ? EXPECT_MISS : EXPECT_HIT, i % 2);
            wait_idle();
        end
    endtask

    // R8: a beat taken while req_ready is high, and a load in the cycle of beat 1
    task automatic case_beat_with_load();
        key_t a, b, c;
        int at;
        phase("case R8: load taken in the cycle of beat 1");
        c = fresh(10);
        fill(c);
        a = fresh(11);
        b = fresh(12);
        at = env.cycle + 3;
        env.fill_hold = 1;
        env.fill_early = 1;
        load(b, EXPECT_MISS, 0, at);
        load(a, EXPECT_MISS, 0, at + 1);
        env.release_fill(b, at + 6);
        load(c, EXPECT_HIT, 0, at + 7);
        wait_until(at + 16);
        env.check(beat_cycle(b, 0) == at + 6 && beat_cycle(b, 1) == at + 7,
                  $sformatf("case R8: beats in c%0d and c%0d, planned c6 and c7", beat_cycle(b, 0) - at,
                            beat_cycle(b, 1) - at));
        env.check(take_cycle(c, 0) == at + 7, $sformatf("case R8: load taken in c%0d, planned c7", take_cycle(c, 0) - at));
        env.check(env.last_answer(c).cycle == at + 7 && !env.last_answer(c).missed, "case R8: no hit for the load of c7");
        env.check(ready_in(at + 6), "case R8: req_ready low in the cycle of beat 0");
        env.check(!ready_in(at + 8) && !ready_in(at + 9), "case R8: req_ready high in c8 or c9");
        env.fill_early = 0;
        release_held();
        load(b, EXPECT_HIT);
        load(a, EXPECT_HIT, 1);
        wait_idle();
    endtask

    // R10: a store one cycle ahead of an invalidation of its page
    task automatic case_store_before_inv();
        bit [1:0] perms [2] = '{2'b10, 2'b00};
        key_t x;
        int at;
        phase("case R10: invalidation taken one cycle after a store to its page");
        foreach (perms[i]) begin
            x = fresh(13);
            fill(x);
            at = env.cycle + 3;
            store(x, 0, 0, at);
            env.push_inv(vmid_of(x), page_of(x), 1, perms[i], at + 1);
            wait_inv_acks();
            wait_idle();
            env.check(take_cycle(x, 1) == at && env.last_inv_take == at + 1, "case R10: store and invalidation not adjacent");
            expect_store_check(x, 1, $sformatf("case R10: store before an invalidation to %b", perms[i]));
        end
    endtask

    // A store one cycle behind the load that allocates the entry
    task automatic case_store_behind_miss();
        key_t x;
        int at, reads;
        phase("case: store one cycle behind a missing load of its line");
        x = fresh(14);
        env.fill_hold = 1;
        reads = env.reads_taken;
        at = env.cycle + 3;
        load(x, EXPECT_MISS, 0, at);
        store(x, 0, 1, at + 1);
        wait_requests();
        wait_reads(reads + 1);
        env.check(take_cycle(x, 0) == at && take_cycle(x, 1) == at + 1, "case: load and store not adjacent");
        release_held();
        load(x, EXPECT_MISS);
        wait_idle();
        expect_store_check(x, 1, "case: store behind a missing load");
    endtask

    // A store around the acknowledge of an invalidation of its line, read-only and then with no change
    task automatic case_store_at_walk_end();
        bit [1:0] perms [3] = '{2'b10, 2'b00, 2'b11};
        key_t x;
        int at, walk, offset;
        bit seen [int];
        phase("case: store to a line around the inv_ack of an invalidation of its page");
        foreach (perms[p]) begin
            // Measure the walk without a store
            x = fresh(15);
            fill(x);
            env.push_inv(vmid_of(x), page_of(x), 1, perms[p]);
            wait_inv_acks();
            walk = env.last_ack - env.last_inv_take;
            wait_idle();
            seen.delete();

            for (int k = -4; k <= 1; k++) begin
                x = fresh(15);
                fill(x);
                at = env.cycle + 3;
                env.push_inv(vmid_of(x), page_of(x), 1, perms[p], at);
                store(x, 0, 0, at + walk + k);
                wait_inv_acks();
                wait_idle();
                offset = take_cycle(x, 1) - env.last_ack;
                seen[offset] = 1;
                $display("  invalidation to %b: store taken %0d cycles from inv_ack, l2_req_check %0b", perms[p],
                         offset, env.sent_stores[env.sent_stores.size() - 1].check);

                // Before the acknowledge the entry is pending, after it only a read-only line stops a fast store.
                // In the cycle of inv_ack the interface allows either outcome.
                if (perms[p] != 2'b11 || offset < 0)
                    expect_store_check(x, 1, $sformatf("case: store %0d cycles from inv_ack", offset));
                else if (offset > 0)
                    expect_store_check(x, 0, $sformatf("case: store %0d cycles after inv_ack of a writable range", offset));
            end
            for (int k = -4; k <= 1; k++) env.check(seen.exists(k), $sformatf("case: no store %0d cycles from inv_ack", k));
        end
    endtask

    // A load right behind a store that invalidates its line
    task automatic case_load_behind_partial_store();
        key_t x;
        int at;
        phase("case: load of the bytes of a partial store in the next cycle");
        x = fresh(16);
        fill(x);
        at = env.cycle + 3;

        // Lane 0 writes bytes 0 and 1 of dword 5, half of bank word 2
        store_fields(x, 0, {16{4'd5}}, 16'h0001, 64'h3, at);
        load_fields(x, 0, {16{4'd5}}, EXPECT_MISS, at + 1);
        wait_idle();
        env.check(take_cycle(x, 0) == take_cycle(x, 1) + 1, "case: load not taken right after the store");
        expect_store_check(x, 0, "case: partial store to a present writable line");
    endtask

    // A flush written in any of the cycles around the allocation of a miss
    task automatic case_flush_at_allocation();
        key_t x;
        int at, reads;
        phase("case: FLUSH write in the cycles around a missing load");
        for (int k = 0; k <= 5; k++) begin
            x = fresh(17);
            env.fill_hold = 1;
            reads = env.reads_taken;
            at = env.cycle + 3;
            load(x, EXPECT_MISS, 0, at);
            env.reg_q.push_back('{write: 1, addr: REG_FLUSH, wdata: 32'b1, not_before: at + k});
            wait_requests();
            wait_reads(reads + 1);
            wait_flush_end();
            release_held();
            load(x, EXPECT_MISS);
            wait_idle();
        end
    endtask

    // A partial store followed by a store to the same line
    task automatic case_store_behind_partial_store();
        key_t x;
        int at;
        phase("case: store in the cycle after a partial store");
        x = fresh(18);
        fill(x);
        at = env.cycle + 3;
        store_fields(x, 0, 64'h0, 16'h0001, 64'h1, at);
        store(x, 0, 0, at + 1);
        wait_idle();
        env.check(env.sent_stores[env.sent_stores.size() - 1].taken == at + 1 &&
                  env.sent_stores[env.sent_stores.size() - 2].taken == at, "case: stores not adjacent");
        expect_store_check(x, 1, "case: store behind a partial store");
    endtask

    // Loads every cycle from two cycles after beat 0, with none in the cycle of beat 1
    task automatic case_loads_after_beats();
        key_t b, c;
        int f, count;
        phase("case: loads every cycle behind a fill");
        c = fresh(19);
        fill(c);
        b = fresh(22);
        hold_miss(b);
        f = env.cycle + 3;
        env.release_fill(b, f);
        for (int i = 0; i < 12; i++) load(i % 2 ? b : c, i % 2 ? EXPECT_ANY : EXPECT_HIT, i % 2, f + 2);
        wait_until(f + 20);
        env.check(beat_cycle(b, 0) == f && beat_cycle(b, 1) == f + 1, "case: beats not in cycles f and f + 1");
        env.check(!ready_in(f + 2) && !ready_in(f + 3), "case: req_ready high in the second cycle after a beat");
        env.check(ready_in(f + 4), "case: req_ready low three cycles after beat 1");
        count = 0;
        foreach (env.take_log[i]) if (env.take_log[i].cycle >= f + 2 && env.take_log[i].cycle <= f + 15) count++;
        env.check(count == 12, $sformatf("case: %0d of 12 loads taken by f + 15", count));
        env.fill_hold = 0;
        wait_idle();
        load(b, EXPECT_HIT);
        wait_idle();
    endtask

    // A miss queued while its page is writable, capped by a read-only invalidation before the fill
    task automatic case_queued_miss_capped();
        key_t x;
        phase("case: queued miss capped by a read-only invalidation");
        x = fresh(23);
        hold_miss(x);
        env.push_inv(vmid_of(x), page_of(x), 1, 2'b10);
        wait_inv_acks();
        release_held();
        env.check(env.beat_log[env.beat_log.size() - 1].key == x && env.beat_log[env.beat_log.size() - 1].perm == 2'b11,
                  "case: the fill did not carry l2_fill_perm 11");
        load(x, EXPECT_HIT);
        store(x, 0, 0);
        wait_idle();
        expect_store_check(x, 1, "case: store to a line filled after a read-only invalidation");
    endtask

    // A flush started while a read is outstanding, of the fill's memory type and of another
    task automatic case_flush_read_out();
        key_t x;
        phase("case: flush while a read is outstanding");
        for (int variant = 0; variant < 3; variant++) begin
            x = fresh(30);
            env.mtype_override[{vmid_of(x), page_of(x)}] = 2'd2;
            hold_miss(x);
            case (variant)
                0: write_reg(REG_FLUSH, 32'b0001);
                1: write_reg(REG_FLUSH, 32'b1011);
                default: write_reg(REG_FLUSH, 32'b0111);
            endcase
            wait_flush_end();
            release_held();
            load(x, variant == 2 ? EXPECT_HIT : EXPECT_MISS);
            wait_idle();
        end
    endtask

    // R7: reset with a read outstanding; a new read reuses its identifier
    task automatic case_reset_read_out();
        key_t b, c [];
        int id, reads, found, beats;
        phase("case R7: reset with a read outstanding");
        wait_idle();
        b = fresh(31);
        hold_miss(b);
        id = env.read_log[env.read_log.size() - 1].id;
        beats = env.beats_sent;
        reset_block();
        env.check(env.beats_sent == beats && beat_cycle(b, 0) < 0, "case R7: a beat of the dropped fill was sent");

        // Every identifier is free after reset, so one of these misses takes the dropped fill's
        reads = env.reads_taken;
        c = new[env.miss_depth];
        foreach (c[i]) begin
            c[i] = fresh(32 + i);
            load(c[i], EXPECT_MISS);
        end
        wait_requests();
        wait_reads(reads + env.miss_depth);
        found = 0;
        foreach (c[i]) if (env.read_log[env.read_log.size() - env.miss_depth + i].id == id) found++;
        env.check(found == 1, $sformatf("case R7: %0d new reads use id %0d", found, id));
        release_held();
        foreach (c[i]) load(c[i], EXPECT_HIT, i % 2);
        load(b, EXPECT_MISS);
        wait_idle();
    endtask

    // Order on the L2 channel: a store, then a read of the same line, with the L2 stalled
    task automatic case_store_then_read_order();
        key_t x;
        int at;
        phase("case: store and a missing load of its line while the L2 is stalled");
        x = fresh(33);
        at = env.cycle + 3;
        env.l2_low_from = at;
        env.l2_low_until = at + 20;
        store(x, 0, 0, at);
        load(x, EXPECT_MISS, 0, at + 1);
        wait_idle();
        env.check(sent_cycle(x) > at + 20 && sent_cycle(x) < read_cycle(x),
                  $sformatf("case: L2 took the store in cycle %0d and the read in %0d", sent_cycle(x), read_cycle(x)));
        env.l2_low_from = NEVER;
        env.l2_low_until = NEVER;
        load(x, EXPECT_HIT);
        wait_idle();
    endtask

    // A request to a set in the cycle after beat 0 of a fill into that set
    task automatic case_request_after_beat0();
        key_t lines [4];
        key_t n;
        int f;
        phase("case: request to a set in the cycle after beat 0 of a fill into it");
        for (int trial = 0; trial < 6; trial++) begin
            // Trials 0 and 1 use a set with one line and a free way; the others a full set, whose way 0 is the victim
            wait_idle();
            reset_block();
            foreach (lines[i]) lines[i] = fresh(34);
            if (trial < 2) fill(lines[1]);
            else foreach (lines[i]) fill(lines[i]);
            n = fresh(34);
            hold_miss(n);
            f = env.cycle + 3;
            env.release_fill(n, f);
            case (trial)
                0: load(lines[1], EXPECT_HIT, 0, f + 1);
                1: store(lines[1], 0, 0, f + 1);
                2: load(lines[1], EXPECT_HIT, 0, f + 1);
                3: store(lines[1], 0, 1, f + 1);
                4: load(lines[0], EXPECT_ANY, 0, f + 1);
                default: store(lines[0], 0, 0, f + 1);
            endcase
            wait_requests();
            env.check(beat_cycle(n, 0) == f && env.last_take == f + 1, "case: request not in the cycle after beat 0");
            env.fill_hold = 0;
            wait_idle();
            if (trial == 1 || trial == 3) expect_store_check(lines[1], 0, "case: store to a present line after beat 0");
            load(n, EXPECT_HIT, 1);
            load(lines[1], EXPECT_HIT, 1);
            if (trial >= 2) begin
                load(lines[0], EXPECT_MISS);
                load(lines[2], EXPECT_HIT);
                load(lines[3], EXPECT_HIT, 1);
            end
            wait_idle();
        end
    endtask

    // A fill that replaces a line of a page while the walk of an invalidation of that page passes its set
    task automatic case_walk_meets_victim();
        localparam int SET = 20;
        key_t lines [4];
        key_t n;
        int t, tag;
        bit in_range;
        bit [1:0] perm;
        phase("case: walk over a set while a fill replaces a line of the walked range");
        tag = 3000;
        for (int variant = 0; variant < 4; variant++) begin
            perm = variant[0] ? 2'b10 : 2'b00;
            in_range = variant[1];
            for (int k = -4; k <= 20; k++) begin
                // Four lines of pages P, P + 2, P + 4 and P + 6 fill ways 0 to 3, and the fill of n replaces way 0
                wait_idle();
                reset_block();
                foreach (lines[i]) begin
                    lines[i] = line_key(6, tag + i, SET);
                    fill(lines[i]);
                end
                n = line_key(6, tag + 4, SET);
                tag += 5;
                hold_miss(n);
                t = env.cycle + 3;
                env.push_inv(6, page_of(lines[0]), in_range ? 16'd9 : 16'd7, perm, t);
                env.release_fill(n, t + SET + k);
                wait_fills();
                env.fill_hold = 0;
                wait_inv_acks();
                env.check(env.last_inv_take == t && beat_cycle(n, 0) == t + SET + k,
                          $sformatf("case: invalidation in cycle %0d and beat 0 in %0d, planned %0d and %0d",
                                    env.last_inv_take, beat_cycle(n, 0), t, t + SET + k));

                // The victim is gone, the others keep the new permission, and n is capped only inside the range
                load(lines[0], EXPECT_MISS);
                for (int i = 1; i < 4; i++) load(lines[i], perm[1] ? EXPECT_HIT : EXPECT_MISS, i % 2);
                load(n, in_range && !perm[1] ? EXPECT_MISS : EXPECT_HIT);
                wait_requests();
                for (int i = 1; i < 4; i++) probe(lines[i]);
                probe(n);
                wait_idle();
                for (int i = 1; i < 4; i++)
                    expect_store_check(lines[i], 1, $sformatf("case: line %0d of the range, beat 0 at set + %0d", i, k));
                expect_store_check(n, in_range, $sformatf("case: filled line %s the range, beat 0 at set + %0d",
                                                         in_range ? "inside" : "outside", k));
            end
        end
    endtask

    // Check which lines of a set are present with probes, which leave a writable line as it is
    task automatic expect_present(key_t keys [$], string names [$], bit present [$], string text);
        foreach (keys[i]) probe(keys[i], i % 2);
        wait_idle();
        foreach (keys[i])
            expect_store_check(keys[i], !present[i], $sformatf("%s: %s %s", text, names[i],
                                                               present[i] ? "must be present" : "must be gone"));
    endtask

    // A store that invalidates a line of the set, taken with beat 0 of a fill into it or in the next cycle
    task automatic case_store_frees_way();
        string names [3] = '{"full set, pointer on way 0", "way 3 invalid", "full set, pointer on the freed way 1"};
        key_t old [5];
        key_t n, x [3];
        string label;
        int f, set;
        phase("case: fill behind a store that frees a way of its set");
        for (int variant = 0; variant < 3; variant++) begin
            for (int delay = -1; delay <= 1; delay++) begin
                // Fill ways 0 to 3 in order, or 0 to 2. A fifth line moves the pointer to way 1.
                wait_idle();
                reset_block();
                set = 40 + 3 * variant + delay;
                foreach (old[i]) old[i] = fresh(set);
                foreach (x[i]) x[i] = fresh(set);
                n = fresh(set);
                for (int i = 0; i < (variant == 1 ? 3 : 4); i++) fill(old[i]);
                if (variant == 2) fill(old[4]);

                // Free way 1 with a partial store in the cycle before beat 0, with it, or in the next cycle
                hold_miss(n);
                f = env.cycle + 3;
                env.release_fill(n, f);
                store_fields(old[1], 0, 64'h0, 16'h0001, 64'h1, f + delay);
                wait_requests();
                env.fill_hold = 0;
                wait_idle();
                env.check(beat_cycle(n, 0) == f && take_cycle(old[1], 1) == f + delay && env.last_take == f + delay,
                          $sformatf("case: beat 0 in cycle %0d and store in %0d, planned %0d and %0d",
                                    beat_cycle(n, 0), take_cycle(old[1], 1), f, f + delay));
                $display("  %s: store %0d cycles after beat 0", names[variant], delay);

                // The fill takes way 1 and the pointer stays, which the next fills show
                label = $sformatf("case: %s, store at beat 0 + %0d", names[variant], delay);
                case (variant)
                    0: begin
                        expect_present('{old[0], old[1], old[2], old[3], n}, '{"L0", "L1", "L2", "L3", "N"},
                                       '{1, 0, 1, 1, 1}, label);
                        fill(x[0]);
                        expect_present('{old[0], n, old[2], old[3], x[0]}, '{"L0", "N", "L2", "L3", "X0"},
                                       '{0, 1, 1, 1, 1}, {label, ", next fill"});
                        fill(x[1]);
                        expect_present('{n, old[2], old[3], x[0], x[1]}, '{"N", "L2", "L3", "X0", "X1"},
                                       '{0, 1, 1, 1, 1}, {label, ", second fill"});
                    end
                    1: begin
                        expect_present('{old[0], old[1], old[2], n}, '{"L0", "L1", "L2", "N"}, '{1, 0, 1, 1}, label);
                        fill(x[0]);
                        fill(x[1]);
                        expect_present('{old[0], n, old[2], x[0], x[1]}, '{"L0", "N", "L2", "X0", "X1"},
                                       '{0, 1, 1, 1, 1}, {label, ", two more fills"});
                        fill(x[2]);
                        expect_present('{n, old[2], x[0], x[1], x[2]}, '{"N", "L2", "X0", "X1", "X2"},
                                       '{0, 1, 1, 1, 1}, {label, ", third fill"});
                    end
                    default: begin
                        expect_present('{old[4], old[1], old[2], old[3], n}, '{"L4", "L1", "L2", "L3", "N"},
                                       '{1, 0, 1, 1, 1}, label);
                        fill(x[0]);
                        expect_present('{old[4], n, old[2], old[3], x[0]}, '{"L4", "N", "L2", "L3", "X0"},
                                       '{1, 0, 1, 1, 1}, {label, ", next fill"});
                    end
                endcase
            end
        end
    endtask

    // An invalidation of a fill's page taken with beat 0 or beat 1, with the walker idle or part way through a walk
    task automatic case_inv_at_beats();
        int sets [4] = '{0, 1, 9, 33};
        int positions [4] = '{0, 8, 31, 34};
        bit [1:0] perms [2] = '{2'b00, 2'b10};
        key_t x;
        int f, lead, tag;
        phase("case: invalidation of a fill's page taken in the cycle of a beat");
        tag = 4000;
        foreach (perms[p]) begin
            for (int beat = 0; beat < 2; beat++) begin
                foreach (sets[k]) begin
                    foreach (positions[w]) begin
                        // Reset, so that the walker starts from set 0
                        wait_idle();
                        reset_block();
                        x = line_key(7, tag, sets[k]);
                        tag++;
                        hold_miss(x);

                        // A walk of a range that matches nothing puts the walker part way round when the entry is taken
                        lead = positions[w];
                        f = env.cycle + 3 + lead;
                        if (lead > 0) env.push_inv(4'd8, 36'h5_0000, 1, 2'b00, f + beat - lead);
                        env.release_fill(x, f);
                        env.push_inv(vmid_of(x), page_of(x), 1, perms[p], f + beat);

                        // Loads from 6 cycles after beat 1 until well after inv_ack
                        for (int i = 0; i < 45; i++)
                            load(x, perms[p][1] ? EXPECT_HIT : EXPECT_MISS, i % 2, f + 7 + 2 * i);
                        wait_until(f + 3);
                        env.check(beat_cycle(x, 0) == f && env.last_inv_take == f + beat,
                                  $sformatf("case: beat 0 in cycle %0d and invalidation in %0d, planned %0d and %0d",
                                            beat_cycle(x, 0), env.last_inv_take, f, f + beat));
                        wait_requests();
                        release_held();
                        wait_inv_acks();
                        wait_idle();
                        $display("  invalidation to %b with beat %0d, set %0d, walk lead %0d: inv_ack %0d cycles after beat 1",
                                 perms[p], beat, sets[k], lead, env.last_ack - f - 1);
                        env.check(take_cycle(x, 0) > env.last_ack, "case: no load of the line after inv_ack");

                        // A line left with write permission would take a fast store
                        if (perms[p][1]) begin
                            probe(x);
                            wait_idle();
                            expect_store_check(x, 1, $sformatf("case: read-only invalidation with beat %0d, set %0d, lead %0d",
                                                               beat, sets[k], lead));
                        end
                    end
                end
            end
        end
    endtask

    task automatic protocol_cases();
        case_stalled_store_ack();
        case_store_with_beat0();
        case_stores_behind_read();
        case_beat_with_load();
        case_store_before_inv();
        case_store_behind_miss();
        case_load_behind_partial_store();
        case_flush_at_allocation();
        case_store_behind_partial_store();
        case_loads_after_beats();
        case_queued_miss_capped();
        case_flush_read_out();
        case_store_then_read_order();
        case_fills_back_to_back();
        case_reset_read_out();
        case_request_after_beat0();
        case_walk_meets_victim();
        case_inv_at_beats();

        // Stores around inv_ack
        case_store_at_walk_end();
    endtask

    // Run one protocol case by name
    task automatic run_case(string name);
        case (name)
            "r1": case_stalled_store_ack();
            "r2": case_store_with_beat0();
            "r3": case_stores_behind_read();
            "r4": case_fills_back_to_back();
            "r7": case_reset_read_out();
            "r8": case_beat_with_load();
            "r10": case_store_before_inv();
            "store_behind_miss": case_store_behind_miss();
            "walk_end": case_store_at_walk_end();
            "load_bypass": case_load_behind_partial_store();
            "flush_alloc": case_flush_at_allocation();
            "store_bypass": case_store_behind_partial_store();
            "beat_adjacency": case_loads_after_beats();
            "queued_cap": case_queued_miss_capped();
            "flush_read": case_flush_read_out();
            "order": case_store_then_read_order();
            "after_beat0": case_request_after_beat0();
            "walk_victim": case_walk_meets_victim();
            "inv_at_beats": case_inv_at_beats();
            "free_way": case_store_frees_way();
            "reset_access": case_access_after_reset();
            "protocol": protocol_cases();
            default: env.fail($sformatf("unknown case %s", name));
        endcase
    endtask

    task automatic test_directed();
        string name;
        env.fill_latency_min = 8;
        env.fill_latency_spread = 6;
        if ($value$plusargs("case=%s", name)) begin
            run_case(name);
            return;
        end
        case_adjacent();
        case_behind_fill();
        case_fills_one_set();
        case_inv_after_store();
        case_inv_waits_store();
        case_miss_queue();
        case_store_backpressure();
        case_lane_merge();
        case_partial_store();
        case_flush();
        case_invalidations();
        case_fill_perm();
        case_ctrl();
        case_hits_off();
        case_vmid();
        case_pending_full();
        case_pending_stores();
        case_range_top();
        case_walk_all_sets();
        case_fills_during_walks();
        case_flush_all_sets();
        protocol_cases();
    endtask

    // Fill one line into every set, as many at a time as the miss queue holds
    task automatic fill_round(int vmid, int tag);
        for (int first = 0; first < 64; first += env.miss_depth) begin
            for (int set = first; set < first + env.miss_depth && set < 64; set++) load(line_key(vmid, tag, set), EXPECT_MISS);
            wait_requests();
            wait_fills();
        end
    endtask

    // Probe tags first to last in every set, expecting tags up to 'gone' to be absent
    task automatic probe_round(int vmid, int first, int last, int gone, string when);
        for (int set = 0; set < 64; set++)
            for (int tag = first; tag <= last; tag++) probe(line_key(vmid, tag, set), tag % 2);
        wait_idle();
        for (int set = 0; set < 64; set++)
            for (int tag = first; tag <= last; tag++)
                expect_store_check(line_key(vmid, tag, set), tag <= gone,
                                   $sformatf("%s: line %0d of set %0d", when, tag - first, set));
    endtask

    // Probe tags in every set and check which of them are present
    task automatic probe_tags(int vmid, int tags [$], bit present [$], string when);
        for (int set = 0; set < 64; set++)
            foreach (tags[i]) probe(line_key(vmid, tags[i], set), i % 2);
        wait_idle();
        for (int set = 0; set < 64; set++)
            foreach (tags[i])
                expect_store_check(line_key(vmid, tags[i], set), !present[i],
                                   $sformatf("%s: tag %0d of set %0d", when, tags[i], set));
    endtask

    task automatic test_replacement();
        // The four fills into an empty set leave the pointer on way 0, so the fifth line replaces the first
        phase("replacement: five lines into every set");
        for (int t = 0; t < 5; t++) fill_round(1, 600 + t);
        probe_round(1, 600, 604, 600, "before reset");

        phase("replacement: reset, then nine lines into every set");
        env.start_reset(3);
        while (!env.reset_done()) @(posedge clk);
        @(posedge clk);
        for (int t = 0; t < 5; t++) fill_round(2, 700 + t);
        probe_round(2, 700, 704, 700, "fifth line after reset");
        for (int t = 5; t < 9; t++) begin
            fill_round(2, 700 + t);
            probe_round(2, 700 + t - 4, 700 + t, 700 + t - 4, $sformatf("line %0d after reset", t + 1));
        end

        // With hits off a present line is fetched again into another way, and only one copy may stay
        phase("replacement: reset, then a second fetch of a present line in every set");
        env.start_reset(2);
        while (!env.reset_done()) @(posedge clk);
        @(posedge clk);
        fill_round(3, 800);
        write_reg(REG_CTRL, 32'b10);
        cycles(3);
        fill_round(3, 800);
        write_reg(REG_CTRL, 32'b11);
        cycles(3);
        for (int set = 0; set < 64; set++) begin
            load(line_key(3, 800, set), EXPECT_HIT, set % 2);
            store_fields(line_key(3, 800, set), set % 2, 64'h0, 16'h0001, 64'h1);
        end
        wait_requests();
        for (int set = 0; set < 64; set++) probe(line_key(3, 800, set), set % 2);
        wait_idle();
        for (int set = 0; set < 64; set++)
            expect_store_check(line_key(3, 800, set), 1, $sformatf("second copy left in set %0d", set));

        // Free way 2 while the pointer names way 1; the fill into way 2 leaves the pointer there
        phase("replacement: reset, then an invalid way chosen while the pointer names another");
        env.start_reset(2);
        while (!env.reset_done()) @(posedge clk);
        @(posedge clk);
        for (int t = 0; t < 5; t++) fill_round(4, 900 + t);
        for (int set = 0; set < 64; set++) store_fields(line_key(4, 902, set), set % 2, 64'h0, 16'h0001, 64'h1);
        wait_idle();
        fill_round(4, 905);
        fill_round(4, 906);
        probe_tags(4, '{901, 902, 903, 904, 905, 906}, '{0, 0, 1, 1, 1, 1}, "pointer after an invalid way");

        // Free a way in the slot ahead of beat 0
        case_store_frees_way();
    endtask

    // Set up random traffic
    task automatic random_setup(string mix);
        env.cu_random = 1;
        env.inv_random = 1;
        env.reg_random = 1;
        env.reg_flush_allowed = 1;
        env.hit_off_pct = 30;
        env.mtype_random = 1;
        env.l2_mode = 1;
        env.fill_gap_pct = 40;
        env.perm_pct_ro = 10;
        env.perm_pct_none = 4;
        case (mix)
            "hot": begin
                footprint(4, 6, 1, 17);
                env.skew_pct = 30;
                env.l2_ready_pct = 45;
                env.l2_stall_permille = 4;
                env.fill_latency_min = 8;
                env.fill_latency_spread = 12;
                env.inv_permille = 8;
                env.cu_store_pct = 40;
            end
            "burst": begin
                footprint(64, 5, 1);
                env.skew_pct = 50;
                env.cu_rate = 100;
                env.l2_ready_pct = 95;
                env.l2_stall_permille = 0;
                env.fill_latency_min = 8;
                env.fill_latency_spread = 4;
                env.fill_gap_pct = 0;
                env.inv_permille = 2;
                env.cu_store_pct = 25;
            end
            "inv": begin
                footprint(32, 4, 2, 3);
                env.skew_pct = 60;
                env.l2_ready_pct = 60;
                env.l2_stall_permille = 3;
                env.fill_latency_min = 8;
                env.fill_latency_spread = 30;
                env.inv_permille = 60;
                env.cu_store_pct = 45;
            end
            "wide": begin
                footprint(64, 6, 2);
                env.l2_ready_pct = 90;
                env.l2_stall_permille = 1;
                env.fill_latency_min = 20;
                env.fill_latency_spread = 150;
                env.inv_permille = 2;
                env.cu_store_pct = 20;
            end
            default: begin
                footprint(32, 3, 2, 5);
                env.skew_pct = 60;
                env.l2_ready_pct = 75;
                env.l2_stall_permille = 2;
                env.fill_latency_min = 8;
                env.fill_latency_spread = 40;
                env.inv_permille = 4;
                env.cu_store_pct = 30;
            end
        endcase
    endtask

    task automatic random_stop();
        env.cu_random = 0;
        env.inv_random = 0;
        env.reg_random = 0;
        env.l2_mode = 0;
        wait_flush_quiet();
        wait_idle(20000);
    endtask

    task automatic wait_flush_quiet();
        if (env.model.flush_may_run()) wait_flush_end();
    endtask

    task automatic test_random(string mix, int length);
        random_setup(mix);
        phase($sformatf("random: mix %s for %0d cycles", mix, length));
        for (int part = 0; part < length / 2000; part++) begin
            cycles(2000);
            $display("[%0d] random: %0d loads (%0d hits, %0d misses), %0d stores, %0d reads, %0d fills, %0d invalidations",
                     env.cycle, env.loads_taken, env.hits, env.misses, env.stores_taken, env.reads_taken,
                     env.beats_sent / 2, env.inv_takes);
        end
        phase("random: drain");
        random_stop();
        $display("random: %0d replayed loads abandoned after 12 misses, %0d misses that had to send a read",
                 env.abandoned, env.reads_required);
    endtask

    // Reset in mid-traffic
    task automatic test_reset();
        key_t first;
        int length, at;
        bit pushed;
        random_setup("spread");
        for (int round = 0; round < 8; round++) begin
            cycles(300 + env.rng.below(500));

            // Leave fills owed and invalidations pending on some rounds
            if (round % 2 == 1) begin
                env.fill_hold = 1;
                cycles(60);
            end
            if (round % 4 == 3) begin
                env.l2_mode = 2;
                cycles(40);
            end
            length = round == 0 ? 1 : 1 + env.rng.below(6);
            phase($sformatf("reset: round %0d, %0d cycles of reset with %0d fills owed and %0d invalidations pending",
                            round, length, env.owed.size(), env.model.inv_pending()));

            // Stop new random offers, keep the ones in flight, and queue one access for every port
            env.cu_random = 0;
            env.inv_random = 0;
            env.reg_random = 0;
            at = env.cycle + length + 2;
            env.start_reset(length);
            @(posedge clk);
            first = fresh(env.rng.below(64));
            pushed = !env.offer_valid;
            if (pushed) load(first, EXPECT_MISS);
            if (!env.inv_offer_valid) env.push_inv(4'd1, 36'h777, 1, 2'b00);
            env.reg_q.push_back('{write: 0, addr: REG_CTRL, wdata: 0, not_before: at});
            while (env.cycle < at) @(posedge clk);
            env.fill_hold = 0;
            env.l2_mode = 0;
            cycles(2);
            env.check(env.last_take == at, $sformatf("no request taken in cycle %0d, the first after reset", at));
            env.check(env.last_inv_take == at, $sformatf("no invalidation taken in cycle %0d, the first after reset", at));
            env.check(env.reg_reads.size() > 0 && env.reg_reads[$].cycle == at && env.reg_reads[$].data == 32'd3,
                      "register read in the first cycle after reset was not answered with CTRL's reset value");
            // Wait for the read rather than a fixed time, since the interface bounds no read latency
            if (pushed) begin
                for (int i = 0; i < 400 && env.read_count(first) == 0; i++) @(posedge clk);
                env.check(env.read_count(first) > 0, "load in the first cycle after reset sent no read");
            end
            cycles(20);
            env.l2_mode = 1;
            env.cu_random = 1;
            env.inv_random = 1;
            env.reg_random = 1;
        end
        phase("reset: drain");
        random_stop();
        case_access_after_reset();
    endtask

    // A register access offered in the cycle after rst_n rises, while the logic is still in reset, is ignored
    task automatic case_access_after_reset();
        bit [31:0] data;
        int at, acks, ignored;
        phase("reset: register access in the cycle after rst_n rises");
        for (int flush = 0; flush < 2; flush++) begin
            for (int length = 1; length <= 4; length++) begin
                wait_idle();
                if (flush) begin
                    write_reg(REG_FLUSH, 32'b1);
                    cycles(4);
                end
                at = env.cycle + length + 1;
                acks = env.reg_ack_pulses;
                ignored = env.ignored_accesses;
                env.stray_rdata = '0;
                env.start_reset(length);
                if (flush) env.reg_q.push_back('{write: 0, addr: REG_FLUSH, wdata: 0, not_before: at});
                else env.reg_q.push_back('{write: 1, addr: REG_CTRL, wdata: 0, not_before: at});
                wait_until(at + 2);
                env.check(env.rst_s == at - 1 && env.ignored_accesses == ignored + 1,
                          $sformatf("reset: rst_n low until cycle %0d and the access offered in %0d, planned %0d and %0d",
                                    env.rst_s, at, at - 1, at));
                env.check(env.reg_ack_pulses == acks && env.stray_rdata == '0,
                          $sformatf("reset: %s in cycle s + 1 after %0d cycles of reset was acknowledged, read data %h",
                                    flush ? "FLUSH read" : "CTRL write", length, env.stray_rdata));
                read_reg(REG_CTRL, data);
                env.check(data == 32'd3, $sformatf("reset: CTRL reads %0d after %0d cycles of reset, expected 3", data,
                                                   length));
                $display("  %0d cycles of reset, %s in cycle s + 1: CTRL reads %0d", length,
                         flush ? "FLUSH read" : "CTRL write", data);
            end
        end
    endtask

    // Exercise the register port
    task automatic test_registers();
        bit [31:0] data;
        key_t x, y;
        int reads;
        phase("registers: values after reset");
        for (int a = 0; a < 16; a++) begin
            read_reg(4'(a), data);
            if (a == 0) env.check(data == 32'd3, "CTRL after reset");
            if (a == 2) env.check(data == 32'd0, $sformatf("STATUS after reset is %h", data));
        end

        phase("registers: writes and reads in every cycle");
        for (int i = 0; i < 64; i++) begin
            env.push_reg(1, REG_CTRL, env.rng.next());
            env.push_reg(0, REG_CTRL, 0);
            env.push_reg(1, 4'(3 + env.rng.below(13)), env.rng.next());
            env.push_reg(0, 4'(env.rng.below(16)), 0);
        end
        env.push_reg(1, REG_STATUS, '1);
        env.push_reg(1, REG_FLUSH, 32'hfffffffe);
        env.push_reg(0, REG_STATUS, 0);
        env.push_reg(0, REG_FLUSH, 0);
        env.push_reg(1, REG_CTRL, 32'd3);
        env.push_reg(0, REG_CTRL, 0);
        wait_idle();

        phase("registers: flush running and walker busy");
        x = fresh(5);
        fill(x);
        write_reg(REG_FLUSH, 32'b1);
        for (int i = 0; i < 40; i++) begin
            env.push_reg(0, REG_STATUS, 0);
            env.push_reg(0, REG_FLUSH, 0);
        end
        wait_idle();
        wait_flush_end();
        read_reg(REG_STATUS, data);
        env.check(data[14:13] == 0, "STATUS shows a walk after the flush ended");
        load(x, EXPECT_MISS);
        wait_idle();

        phase("registers: status counts");
        env.fill_hold = 1;
        reads = env.reads_taken;
        for (int i = 0; i < 5; i++) load(fresh(6 + i), EXPECT_MISS);
        wait_requests();
        wait_reads(reads + 5);
        cycles(20);
        read_reg(REG_STATUS, data);
        env.check(data[9:4] == 5, $sformatf("STATUS miss entries %0d, expected 5", data[9:4]));
        env.release_all(env.cycle + 1);
        wait_fills();
        env.fill_hold = 0;
        cycles(20);
        read_reg(REG_STATUS, data);
        env.check(data[9:4] == 0, $sformatf("STATUS miss entries %0d after the fills, expected 0", data[9:4]));

        env.l2_mode = 2;
        for (int i = 0; i < 3; i++) store(fresh(12), 1, 0);
        wait_requests();
        cycles(20);
        read_reg(REG_STATUS, data);
        env.check(data[12:10] == 3, $sformatf("STATUS write-through places %0d, expected 3", data[12:10]));
        for (int i = 0; i < 3; i++) env.push_inv(4'd5, 36'h300 + 36'(i), 1, 2'b00);
        cycles(100);
        read_reg(REG_STATUS, data);
        env.check(data[3:0] == 3, $sformatf("STATUS pending invalidations %0d, expected 3", data[3:0]));
        env.l2_mode = 0;
        wait_inv_acks();
        wait_idle();
        read_reg(REG_STATUS, data);
        env.check(data[14:0] == 0, $sformatf("STATUS %h when idle", data));

        // Requests around a CTRL write see the old value before a - 2 and the new one from a
        phase("registers: CTRL writes under a stream of requests");
        x = fresh(13);
        y = fresh(14);
        fill(x);
        fill(y);
        env.perm_override[x] = 2'b00;
        for (int i = 0; i < 40; i++) load(x, EXPECT_ANY, i % 2);
        cycles(10);
        write_reg(REG_CTRL, 32'b10);
        cycles(10);
        write_reg(REG_CTRL, 32'b11);
        wait_idle();
        load(x, EXPECT_HIT);
        for (int i = 0; i < 30; i++) store(y, 0, i % 2);
        cycles(8);
        write_reg(REG_CTRL, 32'b01);
        wait_idle();
        write_reg(REG_CTRL, 32'b11);
        load(y, EXPECT_MISS);
        wait_idle();

        phase("registers: random accesses beside traffic");
        random_setup("spread");
        env.reg_permille = 300;
        cycles(3000);
        random_stop();
    endtask

    // Count the block's miss-queue entries from the reads of misses to distinct lines whose fills are held
    task automatic count_miss_entries();
        int reads, depth;
        bit [31:0] status;
        phase("setup: count the miss-queue entries");
        env.fill_hold = 1;
        reads = env.reads_taken;
        for (int i = 0; i <= MISS_DEPTH_MAX; i++) load(line_key(15, 9000 + i, i), EXPECT_MISS);
        wait_requests();
        cycles(40);
        depth = env.reads_taken - reads;
        read_reg(REG_STATUS, status);
        env.check(depth >= 8 && depth <= MISS_DEPTH_MAX,
                  $sformatf("setup: %0d misses sent a read, outside the 8 to %0d entries of the interface", depth,
                            MISS_DEPTH_MAX));
        env.check(status[9:4] == depth, $sformatf("setup: STATUS shows %0d miss entries, %0d reads were sent",
                                                  status[9:4], depth));
        env.miss_depth = depth;
        $display("[%0d] setup: %0d miss-queue entries", env.cycle, depth);

        // Drop the held fills with a reset, so that every test starts from an empty cache
        env.fill_hold = 0;
        reset_block();
    endtask

    // Select the test
    initial begin
        string test;
        string mix;
        int seed;
        int length;
        if (!$value$plusargs("test=%s", test)) test = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("mix=%s", mix)) mix = "spread";
        if (!$value$plusargs("cycles=%d", length)) length = 12000;
        env = new(64'(seed));
        $display("l1d_tb: test %s seed %0d", test, seed);

        // Wait for the power-on reset, held in cycles 0 to 4
        while (!env.reset_done()) @(posedge clk);
        @(posedge clk);
        count_miss_entries();

        case (test)
            "workload": test_workload();
            "directed": test_directed();
            "random": test_random(mix, length);
            "reset": test_reset();
            "registers": test_registers();
            "replacement": test_replacement();
            default: env.fail($sformatf("unknown test %s", test));
        endcase
        wait_idle();
        env.finish_run();
    end

endmodule
