// l1d testbench environment

package l1d_tb_pkg;

    import l1d_model_pkg::*;

    typedef struct packed {
        logic            req_ready;
        logic            rsp_valid;
        logic            rsp_miss;
        logic [511:0]    rsp_data;
        logic            rsp_in_reset;
        logic            l2_req_valid;
        logic            l2_req_store;
        logic [47:6]     l2_req_addr;
        logic [3:0]      l2_req_vmid;
        logic [ID_MAX_W-1:0] l2_req_id;
        logic            l2_req_check;
        logic [511:0]    l2_req_data;
        logic [63:0]     l2_req_mask;
        logic            l2_in_reset;
        logic            inv_ready;
        logic            inv_ack;
        logic            reg_ack;
        logic [31:0]     reg_rdata;
    } outs_t;

    typedef struct packed {
        logic            rst_n;
        logic            req_valid;
        logic            req_store;
        logic [47:7]     req_vaddr;
        logic [3:0]      req_vmid;
        logic            req_half;
        logic [63:0]     req_offset;
        logic [15:0]     req_lane_mask;
        logic [511:0]    req_wdata;
        logic [63:0]     req_byte_mask;
        logic            l2_req_ready;
        logic            l2_fill_valid;
        logic [ID_MAX_W-1:0] l2_fill_id;
        logic            l2_fill_beat;
        logic [511:0]    l2_fill_data;
        logic [1:0]      l2_fill_perm;
        logic [1:0]      l2_fill_mtype;
        logic            inv_valid;
        logic [47:12]    inv_page;
        logic [15:0]     inv_count;
        logic [3:0]      inv_vmid;
        logic [1:0]      inv_perm;
        logic            reg_req;
        logic            reg_write;
        logic [3:0]      reg_addr;
        logic [31:0]     reg_wdata;
    } ins_t;

    typedef enum int {EXPECT_ANY, EXPECT_HIT, EXPECT_MISS} expect_e;

    typedef struct {
        bit         store;
        key_t       key;
        bit         half;
        bit [63:0]  offset;
        bit [15:0]  lane_mask;
        bit [511:0] wdata;
        bit [63:0]  byte_mask;
        int         not_before;
        int         wave;
        expect_e    expect_hit;
        int         tries;
        int         seq;
        int         cycle;
    } request_t;

    typedef struct {
        int   seq;
        int   cycle;
        key_t key;
        bit   missed;
    } answer_t;

    typedef struct {
        int          id;
        key_t        key;
        int          take;
        int          ready_at;
        int          release_at;
        bit [1023:0] data;
        bit [1:0]    perm;
        bit [1:0]    mtype;
    } owed_t;

    typedef struct {
        bit   store;
        key_t key;
        int   id;
        int   offer;
        int   take;
    } channel_t;

    typedef struct {
        int       cycle;
        int       id;
        bit       beat;
        key_t     key;
        bit [1:0] perm;
        bit [1:0] mtype;
    } beat_t;

    typedef struct {
        int   cycle;
        int   id;
        key_t key;
    } read_t;

    typedef struct {
        int   seq;
        int   cycle;
        key_t key;
        bit   store;
    } take_t;

    typedef struct {
        int         cycle;
        int         taken;
        key_t       key;
        bit         half;
        bit         check;
        bit [63:0]  mask;
        bit [511:0] data;
    } sent_store_t;

    typedef struct {
        bit [3:0]  vmid;
        bit [35:0] page;
        bit [15:0] count;
        bit [1:0]  perm;
        int        not_before;
    } inv_request_t;

    typedef struct {
        bit        write;
        bit [3:0]  addr;
        bit [31:0] wdata;
        int        not_before;
    } reg_access_t;

    typedef struct {
        int        cycle;
        bit [3:0]  addr;
        bit [31:0] data;
    } reg_read_t;

    // A time far enough back that differences with it do not overflow
    localparam int LONG_AGO = -1000000;

    localparam bit [3:0] REG_CTRL = 4'h0;
    localparam bit [3:0] REG_FLUSH = 4'h1;
    localparam bit [3:0] REG_STATUS = 4'h2;

    class rng_c;
        bit [63:0] state;

        function new(bit [63:0] seed);
            state = mix64(seed ^ 64'h9E37_79B9_7F4A_7C15);
            if (state == 0) state = 1;
        endfunction

        function bit [63:0] next();
            state ^= state >> 12;
            state ^= state << 25;
            state ^= state >> 27;
            return state * 64'h2545_F491_4F6C_DD1D;
        endfunction

        function int below(int limit);
            bit [63:0] value;
            if (limit <= 1) return 0;
            value = next();
            return int'(value[62:32] % 31'(limit));
        endfunction

        function bit chance(int percent);
            return below(1000) < 10 * percent;
        endfunction

        function bit permille(int count);
            return below(1000) < count;
        endfunction

        function bit [511:0] wide();
            bit [511:0] value;
            for (int i = 0; i < 8; i++) value[64*i +: 64] = next();
            return value;
        endfunction
    endclass

    class l1d_env;

        l1d_model model;
        rng_c     rng;
        int       cycle;
        int       cycle_limit;
        int       miss_depth;
        int       errors;
        int       checks;
        int       stop_at;
        bit       done;
        bit       quiet_inputs;
        bit       trace;
        ins_t     drive;

        // reset
        int rst_r;
        int rst_s;
        bit rst_s_known;
        int rst_low_left;
        int resets;

        // compute unit
        request_t req_q [$];
        request_t replay_q [$];
        request_t cu_loads [$];
        request_t offer;
        bit       offer_valid;
        int       offer_first;
        int       seq;
        bit       cu_random;
        int       cu_rate;
        int       cu_store_pct;
        int       cu_style_weights [5];
        int       cu_swap_permille;
        int       skew_pct;
        key_t     footprint [$];
        int       unhit [bit [47:0]];
        answer_t  answers [$];
        bit [511:0] last_rsp_data;
        bit       powered_up;
        int       loads_taken, stores_taken, hits, misses, abandoned;
        int       requests_taken;
        int       first_take, last_take;
        int       first_hit_rsp, last_hit_rsp;
        int       lat_min [16];
        int       lat_max [16];
        int       last_load_take;
        int       last_store_take;

        // L2 TLB
        int       l2_mode;          // 0 ready, 1 random, 2 stalled
        int       l2_ready_pct;
        int       l2_stall_permille;
        int       l2_stall_left;
        int       last_l2_low;
        bit       l2_waiting;
        outs_t    l2_prev;
        int       l2_offer_start;
        owed_t    owed [$];
        owed_t    fill_cur;
        bit       fill_busy;
        bit       fill_hold;
        int       fill_latency_min;
        int       fill_latency_spread;
        int       fill_gap_pct;
        int       fill_next_at;
        int       last_beat;
        bit       beat_ring [4];
        int       places_ring [4];
        int       last_beat1 [MISS_DEPTH_MAX];
        int       beats_sent;
        beat_t    beat_log [$];
        beat_t    deferred [$];
        bit       fill_early;
        int       release_plan [key_t];
        read_t    read_log [$];
        take_t    take_log [$];
        int       l2_low_from;
        int       l2_low_until;
        int       l2_stall_on_read;
        bit       ready_ring [256];
        channel_t stream [$];
        int       cursor;
        int       reads_taken;
        int       reads_required;
        int       reads_for [key_t];
        int       last_l2_valid;
        int       last_store_sent;
        sent_store_t sent_stores [$];
        int       store_bytes_sent;
        int       first_store_sent, last_store_sent_cycle;
        int       perm_pct_ro;
        int       perm_pct_none;
        bit [1:0] perm_override [key_t];
        bit [1:0] mtype_override [bit [39:0]];
        bit       mtype_random;

        // invalidation source
        inv_request_t inv_q [$];
        inv_request_t inv_offer;
        bit       inv_offer_valid;
        int       inv_offer_first;
        inv_request_t page_table [$];
        bit       inv_random;
        int       inv_permille;
        int       inv_takes;
        int       inv_acks;
        int       ack_at [$];
        bit       inv_taken_now;
        int       last_inv_take;
        int       inv_ack_count;
        int       last_ack;
        int       take_ring [8];
        int       ack_ring [8];

        // register port
        reg_access_t reg_q [$];
        reg_access_t reg_prev;
        bit       reg_prev_valid;
        int       reg_prev_cycle;
        reg_read_t reg_reads [$];
        bit       reg_random;
        int       reg_permille;
        bit       reg_flush_allowed;
        int       hit_off_pct;
        int       reg_acks;
        int       ignored_accesses;
        int       reg_ack_pulses;
        bit [31:0] stray_rdata;

        function new(bit [63:0] seed);
            model = new();
            rng = new(seed);
            cycle = 0;
            cycle_limit = 200000;
            miss_depth = 0;
            errors = 0;
            checks = 0;
            stop_at = NEVER;
            done = 0;
            quiet_inputs = 0;
            trace = $test$plusargs("trace");
            model.trace = trace;
            drive = '0;
            rst_r = 0;
            rst_s = 0;
            rst_s_known = 0;
            rst_low_left = 4;
            resets = 0;
            offer_valid = 0;
            offer_first = 0;
            seq = 0;
            loads_taken = 0;
            stores_taken = 0;
            hits = 0;
            misses = 0;
            abandoned = 0;
            requests_taken = 0;
            last_take = 0;
            last_hit_rsp = 0;
            last_rsp_data = '0;
            beats_sent = 0;
            fill_early = 0;
            l2_low_from = NEVER;
            l2_low_until = NEVER;
            l2_stall_on_read = 0;
            foreach (ready_ring[i]) ready_ring[i] = 0;
            reads_taken = 0;
            reads_required = 0;
            store_bytes_sent = 0;
            last_store_sent_cycle = 0;
            l2_offer_start = 0;
            l2_prev = '0;
            fill_cur = '{default: 0};
            inv_offer = '{default: 0};
            inv_takes = 0;
            inv_acks = 0;
            inv_ack_count = 0;
            inv_taken_now = 0;
            reg_prev = '{default: 0};
            reg_prev_cycle = 0;
            reg_acks = 0;
            ignored_accesses = 0;
            reg_ack_pulses = 0;
            stray_rdata = '0;
            skew_pct = 0;
            foreach (take_ring[i]) take_ring[i] = 0;
            foreach (ack_ring[i]) ack_ring[i] = 0;
            cu_random = 0;
            cu_rate = 90;
            cu_store_pct = 30;
            cu_style_weights = '{30, 25, 20, 10, 15};
            cu_swap_permille = 50;
            powered_up = 0;
            first_take = -1;
            first_hit_rsp = -1;
            for (int b = 0; b < 16; b++) begin
                lat_min[b] = NEVER;
                lat_max[b] = -1;
            end
            last_load_take = LONG_AGO;
            last_store_take = LONG_AGO;
            l2_mode = 0;
            l2_ready_pct = 70;
            l2_stall_permille = 0;
            l2_stall_left = 0;
            last_l2_low = 0;
            l2_waiting = 0;
            fill_busy = 0;
            fill_hold = 0;
            fill_latency_min = 8;
            fill_latency_spread = 8;
            fill_gap_pct = 0;
            fill_next_at = 0;
            last_beat = LONG_AGO;
            foreach (beat_ring[i]) beat_ring[i] = 0;
            foreach (places_ring[i]) places_ring[i] = 0;
            foreach (last_beat1[i]) last_beat1[i] = LONG_AGO;
            cursor = 0;
            last_l2_valid = LONG_AGO;
            last_store_sent = LONG_AGO;
            first_store_sent = -1;
            perm_pct_ro = 0;
            perm_pct_none = 0;
            mtype_random = 0;
            inv_offer_valid = 0;
            inv_offer_first = 0;
            inv_random = 0;
            inv_permille = 5;
            last_inv_take = LONG_AGO;
            last_ack = LONG_AGO;
            reg_prev_valid = 0;
            reg_random = 0;
            reg_permille = 20;
            reg_flush_allowed = 0;
            hit_off_pct = 0;
        endfunction

        // Report errors and the result
        function void fail(string text);
            errors++;
            $display("ERROR cycle %0d: %s", cycle, text);
            if (errors == 1) stop_at = cycle + 16;
            if (errors >= 10) finish_run();
        endfunction

        function void check(bit condition, string text);
            checks++;
            if (!condition) fail(text);
        endfunction

        function void finish_run();
            if (done) return;
            if (errors == 0 && idle()) check_reads_sent();
            done = 1;
            $display("checks %0d", checks);
            $display("FIGURE cycles %0d", cycle);
            if (errors == 0) $display("BENCH PASS");
            else $display("BENCH FAIL (%0d errors)", errors);
            $finish;
        endfunction

        function string key_text(key_t key);
            return $sformatf("vmid %0d line 0x%0h", vmid_of(key), {vaddr_of(key), 7'd0});
        endfunction

        // Run one cycle at the falling edge
        function void step(outs_t o, output ins_t in);
            bit in_reset;
            cycle++;
            in = drive;
            inv_taken_now = 0;
            beat_ring[cycle % 4] = 0;

            in_reset = cycle >= rst_r + 1 && (!rst_s_known || cycle <= rst_s + 1);
            if (cycle == rst_r + 1) reset_all();
            check_reset(o, in_reset);

            model.begin_cycle(cycle);
            check_response(o);
            check_inv_ack(o);
            check_reg(o);
            check_l2_offer(o, in_reset);
            check_ready(o, in_reset);
            ready_ring[cycle % 256] = o.req_ready === 1'b1;

            drive_reset(in);
            drive_reg(in);
            drive_inv(in, o);
            drive_fill(in, o);
            drive_request(in, o);
            drive_l2(in, o, in_reset);
            process_channel();
            finish_step();
            drive = in;

            // Fail early on an offer that is never taken
            if (offer_valid && cycle - offer_first > 3000) fail("request offered for 3000 cycles and not taken");
            if (inv_offer_valid && cycle - inv_offer_first > 6000) fail("invalidation offered for 6000 cycles and not taken");
            if (deferred.size() > 0 && cycle - deferred[0].cycle > 40)
                fail($sformatf("bench: fill beat for id %0d in cycle %0d matches no read", deferred[0].id, deferred[0].cycle));

            if (cycle >= cycle_limit) begin
                fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
                finish_run();
            end
            if (errors > 0 && cycle >= stop_at) finish_run();
        endfunction

        // Drive the reset
        function void start_reset(int length);
            rst_low_left = length;
        endfunction

        function void drive_reset(ref ins_t in);
            if (rst_low_left > 0) begin
                if (drive.rst_n === 1'b1) begin
                    rst_r = cycle;
                    rst_s_known = 0;
                end
                in.rst_n = 1'b0;
                rst_low_left--;
                if (rst_low_left == 0) begin
                    rst_s = cycle;
                    rst_s_known = 1;
                end
            end else begin
                in.rst_n = 1'b1;
            end
        endfunction

        function bit reset_done();
            return rst_s_known && rst_low_left == 0 && cycle >= rst_s + 2;
        endfunction

        function void reset_all();
            resets++;
            model.reset(cycle);
            cu_loads.delete();
            replay_q.delete();
            unhit.delete();
            stream.delete();
            cursor = seq;
            l2_waiting = 0;
            reg_prev_valid = 0;
            inv_takes = 0;
            inv_acks = 0;
            ack_at.delete();
            foreach (take_ring[i]) take_ring[i] = 0;
            foreach (ack_ring[i]) ack_ring[i] = 0;
            foreach (last_beat1[i]) last_beat1[i] = LONG_AGO;
            deferred.delete();
        endfunction

        function void check_reset(outs_t o, bit in_reset);
            check(o.l2_in_reset === in_reset, $sformatf("l2_in_reset is %b, expected %b", o.l2_in_reset, in_reset));
            check(o.rsp_in_reset === in_reset, $sformatf("rsp_in_reset is %b, expected %b", o.rsp_in_reset, in_reset));
            if (in_reset) begin
                check(o.req_ready === 1'b0, "req_ready high while in reset");
                check(o.inv_ready === 1'b0, "inv_ready high while in reset");
                check(o.reg_ack === 1'b0, "reg_ack high while in reset");
                check(o.inv_ack === 1'b0, "inv_ack high while in reset");
                check(o.rsp_valid === 1'b0, "rsp_valid high while in reset");
                check(o.l2_req_valid === 1'b0, "l2_req_valid high while in reset");
            end
            if (rst_s_known && cycle == rst_s + 2) begin
                check(o.req_ready === 1'b1, "req_ready low in the first cycle after reset");
                check(o.inv_ready === 1'b1, "inv_ready low in the first cycle after reset");
            end
        endfunction

        // Check load responses
        function void check_response(outs_t o);
            bit due;
            due = model.loads.size() > 0 && model.loads[0].cycle + 7 == cycle;
            if (model.loads.size() > 0 && model.loads[0].cycle + 7 < cycle) begin
                fail("response queue out of step");
                return;
            end
            if (due) begin
                answer_load(o);
            end else begin
                check(o.rsp_valid === 1'b0, "rsp_valid high with no load taken 7 cycles before");
                if (powered_up) check(o.rsp_miss === 1'b0, "rsp_miss high while rsp_valid is low");
            end

            // Hold rsp_data unless a hit drives it
            if (powered_up && !(o.rsp_valid === 1'b1 && o.rsp_miss === 1'b0))
                check(o.rsp_data === last_rsp_data, "rsp_data changed without a hit");
            last_rsp_data = o.rsp_data;
            // Judge outputs that only the internal reset clears from the end of the power-on reset
            if (reset_done()) powered_up = 1;
        endfunction

        function void answer_load(outs_t o);
            load_t load;
            request_t request;
            bit missed;
            int latency;
            int bank;
            bit [47:0] wave_key;

            request = cu_loads.pop_front();
            if (o.rsp_valid !== 1'b1) begin
                fail($sformatf("load taken in cycle %0d (%s) has no response 7 cycles later", model.loads[0].cycle,
                               key_text(model.loads[0].key)));
                void'(model.load_answered(1));
                return;
            end
            missed = o.rsp_miss === 1'b1;
            load = model.load_answered(missed);
            if (trace) $display("trace %0d: answer seq %0d %s, model %s", cycle, load.seq, missed ? "miss" : "hit", load.hit.name());
            latency = cycle - load.cycle - 1;
            checks++;

            if (missed) begin
                misses++;
                if (load.hit == YES)
                    fail($sformatf("load taken in cycle %0d (%s half %0d) missed; its line is present",
                                   load.cycle, key_text(load.key), load.half));
            end else begin
                hits++;
                if (load.hit == NO)
                    fail($sformatf("load taken in cycle %0d (%s half %0d) hit; its line cannot be present",
                                   load.cycle, key_text(load.key), load.half));
                for (int lane = 0; lane < 16; lane++) begin
                    if (o.rsp_data[32*lane +: 32] !== load.data[32*lane +: 32]) begin
                        fail($sformatf("load taken in cycle %0d (%s half %0d) lane %0d dword %0d: got %08h, expected %08h",
                                       load.cycle, key_text(load.key), load.half, lane, load.offset[4*lane +: 4],
                                       o.rsp_data[32*lane +: 32], load.data[32*lane +: 32]));
                        break;
                    end
                end
                for (int lane = 0; lane < 16; lane++) begin
                    bank = {load.half, load.offset[4*lane + 1 +: 3]};
                    if (latency < lat_min[bank]) lat_min[bank] = latency;
                    if (latency > lat_max[bank]) lat_max[bank] = latency;
                end
                if (first_hit_rsp < 0) first_hit_rsp = cycle;
                last_hit_rsp = cycle;
            end

            if (request.expect_hit == EXPECT_HIT)
                check(!missed, $sformatf("directed load taken in cycle %0d (%s) must hit", load.cycle, key_text(load.key)));
            if (request.expect_hit == EXPECT_MISS)
                check(missed, $sformatf("directed load taken in cycle %0d (%s) must miss", load.cycle, key_text(load.key)));
            if (missed) mark_read_required(load.seq);
            answers.push_back('{seq: load.seq, cycle: load.cycle, key: load.key, missed: missed});
            if (answers.size() > 4096) void'(answers.pop_front());

            // Reissue a missed load, and keep that wavefront's stores off its line until it hits
            if (request.wave >= 0) begin
                wave_key = {request.wave[2:0], request.key};
                if (!missed || request.tries >= 12) begin
                    if (unhit.exists(wave_key)) begin
                        unhit[wave_key]--;
                        if (unhit[wave_key] == 0) unhit.delete(wave_key);
                    end
                    if (missed) abandoned++;
                end else begin
                    request.tries++;
                    request.not_before = cycle + 2 + rng.below(24);
                    replay_q.push_back(request);
                end
            end
        endfunction

        // Build and offer requests
        function request_t new_load(key_t key, bit half, bit [63:0] offset);
            request_t r;
            r.store = 0;
            r.key = key;
            r.half = half;
            r.offset = offset;
            r.lane_mask = quiet_inputs ? 16'h0 : 16'(rng.next());
            r.wdata = quiet_inputs ? '0 : rng.wide();
            r.byte_mask = quiet_inputs ? 64'h0 : rng.next();
            r.not_before = 0;
            r.wave = -1;
            r.expect_hit = EXPECT_ANY;
            r.tries = 0;
            return r;
        endfunction

        function request_t new_store(key_t key, bit half, bit [63:0] offset, bit [15:0] lane_mask,
                                     bit [511:0] wdata, bit [63:0] byte_mask);
            request_t r;
            r.store = 1;
            r.key = key;
            r.half = half;
            r.offset = offset;
            r.lane_mask = lane_mask;
            r.wdata = wdata;
            r.byte_mask = byte_mask;
            r.not_before = 0;
            r.wave = -1;
            r.expect_hit = EXPECT_ANY;
            r.tries = 0;
            return r;
        endfunction

        function bit [63:0] random_offsets();
            return rng.next();
        endfunction

        // Map lane i to dword p[i] of a random permutation
        function bit [63:0] permuted_offsets();
            bit [3:0] slots [16];
            int j;
            bit [3:0] t;
            bit [63:0] offset;
            for (int i = 0; i < 16; i++) slots[i] = 4'(i);
            for (int i = 15; i > 0; i--) begin
                j = rng.below(i + 1);
                t = slots[i];
                slots[i] = slots[j];
                slots[j] = t;
            end
            for (int i = 0; i < 16; i++) offset[4*i +: 4] = slots[i];
            return offset;
        endfunction

        // Store styles are 0 full half-line, 1 random lanes, 2 random bytes, 3 one dword, 4 whole bank words
        function request_t random_store(key_t key, bit half, int style);
            bit [63:0] offset;
            bit [15:0] lanes;
            bit [63:0] bytes;
            bit [7:0] words;
            int target;
            offset = random_offsets();
            lanes = 16'hffff;
            bytes = '1;
            case (style)
                0: offset = permuted_offsets();
                1: lanes = 16'(rng.next());
                2: begin
                    lanes = 16'(rng.next()) | 16'h1;
                    bytes = rng.next() & rng.next();
                end
                3: begin
                    target = rng.below(16);
                    for (int i = 0; i < 16; i++) offset[4*i +: 4] = 4'(target);
                    lanes = 16'(rng.next());
                    bytes = rng.next();
                end
                default: begin
                    offset = permuted_offsets();
                    words = 8'(rng.next());
                    for (int i = 0; i < 16; i++) lanes[i] = words[offset[4*i + 1 +: 3]];
                end
            endcase
            return new_store(key, half, offset, lanes, rng.wide(), bytes);
        endfunction

        function int pick_style();
            int total, point;
            total = 0;
            foreach (cu_style_weights[i]) total += cu_style_weights[i];
            point = rng.below(total);
            foreach (cu_style_weights[i]) begin
                if (point < cu_style_weights[i]) return i;
                point -= cu_style_weights[i];
            end
            return 0;
        endfunction

        function bit random_request(output request_t r);
            key_t key;
            bit [47:0] wave_key;
            int wave;
            if (!rng.chance(cu_rate) || footprint.size() == 0) return 0;
            if (replay_q.size() > 0 && replay_q[0].not_before <= cycle && rng.chance(70)) begin
                r = replay_q.pop_front();
                return 1;
            end
            // A share of requests goes to the first quarter of the footprint, so that lines stay long enough to hit
            if (rng.chance(skew_pct)) key = footprint[rng.below((footprint.size() + 3) / 4)];
            else key = footprint[rng.below(footprint.size())];
            wave = rng.below(8);
            wave_key = {wave[2:0], key};
            if (rng.chance(cu_store_pct) && !unhit.exists(wave_key)) begin
                r = random_store(key, rng.below(2), pick_style());
            end else begin
                r = new_load(key, rng.below(2), random_offsets());
            end
            r.wave = wave;
            return 1;
        endfunction

        function void drive_request(ref ins_t in, input outs_t o);
            request_t r;
            if (offer_valid && cu_random && offer.wave >= 0 && !offer.store && rng.permille(cu_swap_permille)) begin
                // Change a waiting offer, since only the transfer cycle counts
                if (offer.tries == 0) offer.offset = random_offsets();
            end
            if (!offer_valid) begin
                if (req_q.size() > 0 && req_q[0].not_before <= cycle) begin
                    offer = req_q.pop_front();
                    offer_valid = 1;
                end else if (cu_random && random_request(r)) begin
                    offer = r;
                    offer_valid = 1;
                end
                if (offer_valid) offer_first = cycle;
            end

            if (!offer_valid) begin
                in.req_valid = 1'b0;
                if (!quiet_inputs) begin
                    in.req_store = 1'(rng.next());
                    in.req_vaddr = 41'(rng.next());
                    in.req_vmid = 4'(rng.next());
                    in.req_half = 1'(rng.next());
                    in.req_offset = rng.next();
                    in.req_lane_mask = 16'(rng.next());
                    in.req_wdata = rng.wide();
                    in.req_byte_mask = rng.next();
                end
                return;
            end

            in.req_valid = 1'b1;
            in.req_store = offer.store;
            in.req_vaddr = vaddr_of(offer.key);
            in.req_vmid = vmid_of(offer.key);
            in.req_half = offer.half;
            in.req_offset = offer.offset;
            in.req_lane_mask = offer.lane_mask;
            in.req_wdata = offer.wdata;
            in.req_byte_mask = offer.byte_mask;
            if (o.req_ready === 1'b1) take_request();
        endfunction

        function void take_request();
            bit [47:0] wave_key;
            seq++;
            offer.seq = seq;
            offer.cycle = cycle;
            requests_taken++;
            take_log.push_back('{seq: seq, cycle: cycle, key: offer.key, store: offer.store});
            if (take_log.size() > 256) void'(take_log.pop_front());
            if (first_take < 0) first_take = cycle;
            last_take = cycle;
            if (trace) $display("trace %0d: take %s seq %0d %s half %0d", cycle, offer.store ? "store" : "load", seq,
                                key_text(offer.key), offer.half);
            if (offer.store) begin
                void'(model.store_taken(seq, cycle, offer.key, offer.half, offer.offset, offer.lane_mask,
                                        offer.wdata, offer.byte_mask));
                stores_taken++;
                last_store_take = cycle;
            end else begin
                model.load_taken(seq, cycle, offer.key, offer.half, offer.offset);
                cu_loads.push_back(offer);
                loads_taken++;
                last_load_take = cycle;
                if (offer.wave >= 0 && offer.tries == 0) begin
                    wave_key = {offer.wave[2:0], offer.key};
                    if (unhit.exists(wave_key)) unhit[wave_key]++;
                    else unhit[wave_key] = 1;
                end
            end
            offer_valid = 0;
        endfunction

        // Check the L2 request channel
        function void check_l2_offer(outs_t o, bit in_reset);
            store_t head;

            if (in_reset) begin
                l2_waiting = 0;
                return;
            end

            // A waiting request holds every field until it is taken
            if (l2_waiting) begin
                check(o.l2_req_valid === 1'b1, "l2_req_valid fell before l2_req_ready");
                if (o.l2_req_valid === 1'b1) begin
                    check(o.l2_req_store === l2_prev.l2_req_store && o.l2_req_addr === l2_prev.l2_req_addr &&
                          o.l2_req_vmid === l2_prev.l2_req_vmid && o.l2_req_id === l2_prev.l2_req_id &&
                          o.l2_req_check === l2_prev.l2_req_check && o.l2_req_mask === l2_prev.l2_req_mask &&
                          (o.l2_req_store !== 1'b1 || o.l2_req_data === l2_prev.l2_req_data),
                          "L2 request changed while it waited for l2_req_ready");
                end
            end
            if (o.l2_req_valid !== 1'b1) return;
            if (!l2_waiting) l2_offer_start = cycle;
            last_l2_valid = cycle;

            if (o.l2_req_store === 1'b1) begin
                if (model.stores.size() == 0) begin
                    fail("store request on the L2 channel with no store outstanding");
                    return;
                end
                head = model.stores[0];
                check(o.l2_req_addr === {vaddr_of(head.key), head.half} && o.l2_req_vmid === vmid_of(head.key),
                      $sformatf("store taken in cycle %0d: L2 address %h vmid %0d, expected %s half %0d",
                                head.cycle, o.l2_req_addr, o.l2_req_vmid, key_text(head.key), head.half));
                check(o.l2_req_id === '0, "store request with a nonzero l2_req_id");
                check(o.l2_req_mask === head.mask,
                      $sformatf("store taken in cycle %0d: mask %h, expected %h", head.cycle, o.l2_req_mask, head.mask));
                for (int b = 0; b < 64; b++) begin
                    if (head.mask[b] && o.l2_req_data[8*b +: 8] !== head.data[8*b +: 8]) begin
                        fail($sformatf("store taken in cycle %0d: byte %0d is %02h, expected %02h", head.cycle, b,
                                       o.l2_req_data[8*b +: 8], head.data[8*b +: 8]));
                        break;
                    end
                end
                checks++;
                if (head.check == YES)
                    check(o.l2_req_check === 1'b1,
                          $sformatf("store taken in cycle %0d (%s) has no fast permission; l2_req_check is low",
                                    head.cycle, key_text(head.key)));
                if (head.check == NO)
                    check(o.l2_req_check === 1'b0,
                          $sformatf("store taken in cycle %0d (%s) has fast permission; l2_req_check is high",
                                    head.cycle, key_text(head.key)));
            end else begin
                check(o.l2_req_addr[6] === 1'b0, "line read with address bit 6 high");
                check(o.l2_req_mask === '0, "line read with a nonzero mask");
                check(o.l2_req_check === 1'b0, "line read with l2_req_check high");
                check(int'(o.l2_req_id) < miss_depth || miss_depth == 0,
                      $sformatf("read with l2_req_id %0d beyond the %0d miss-queue entries", o.l2_req_id, miss_depth));
                if (!l2_waiting) begin
                    foreach (owed[i]) begin
                        if (owed[i].id == int'(o.l2_req_id)) fail($sformatf("read reuses id %0d before its fill", o.l2_req_id));
                    end
                    if (fill_busy && fill_cur.id == int'(o.l2_req_id))
                        fail($sformatf("read reuses id %0d before its fill", o.l2_req_id));
                    check(last_beat1[o.l2_req_id] < cycle,
                          $sformatf("read reuses id %0d in the cycle of its fill's beat 1", o.l2_req_id));
                end
            end
        endfunction

        function bit l2_ready_now();
            if (cycle >= l2_low_from && cycle <= l2_low_until) return 0;
            if (l2_mode == 2) return 0;
            if (l2_mode == 0) return 1;
            if (l2_stall_left > 0) begin
                l2_stall_left--;
                return 0;
            end
            if (rng.permille(l2_stall_permille)) begin
                l2_stall_left = 8 + rng.below(120);
                return 0;
            end
            return rng.chance(l2_ready_pct);
        endfunction

        function void drive_l2(ref ins_t in, input outs_t o, input bit in_reset);
            bit ready;
            key_t key;
            store_t store;
            owed_t fill;

            // Stall from the first cycle in which a read is offered, when a case asks for it
            if (l2_stall_on_read > 0 && !in_reset && o.l2_req_valid === 1'b1 && o.l2_req_store !== 1'b1) begin
                l2_low_from = cycle;
                l2_low_until = cycle + l2_stall_on_read - 1;
                l2_stall_on_read = 0;
            end

            ready = l2_ready_now();
            in.l2_req_ready = ready;
            if (!ready) last_l2_low = cycle;
            l2_waiting = !in_reset && o.l2_req_valid === 1'b1 && !ready;
            l2_prev = o;
            if (in_reset || o.l2_req_valid !== 1'b1 || !ready) return;

            if (o.l2_req_store === 1'b1) begin
                if (model.stores.size() == 0) return;
                store = model.store_sent();
                sent_stores.push_back('{cycle: cycle, taken: store.cycle, key: store.key, half: store.half,
                                        check: o.l2_req_check, mask: store.mask, data: store.data});
                if (sent_stores.size() > 1024) void'(sent_stores.pop_front());
                store_bytes_sent += $countones(store.mask);
                if (first_store_sent < 0) first_store_sent = cycle;
                last_store_sent_cycle = cycle;
                last_store_sent = cycle;
                stream.push_back('{store: 1, key: store.key, id: 0, offer: l2_offer_start, take: cycle});
            end else begin
                key = make_key(o.l2_req_vmid, o.l2_req_addr[47:7]);
                fill.id = int'(o.l2_req_id);
                fill.key = key;
                fill.take = cycle;
                fill.ready_at = cycle + fill_latency_min + rng.below(fill_latency_spread + 1);
                fill.release_at = fill_hold ? NEVER : 0;
                if (release_plan.exists(key)) begin
                    fill.release_at = release_plan[key];
                    release_plan.delete(key);
                end
                fill.data = model.l2_line(key);
                fill.perm = fill_perm(key) & page_perm(key);
                fill.mtype = mtype_of(key);
                owed.push_back(fill);
                read_log.push_back('{cycle: cycle, id: fill.id, key: key});
                if (read_log.size() > 256) void'(read_log.pop_front());
                reads_taken++;
                if (trace) $display("trace %0d: L2 takes read id %0d %s", cycle, fill.id, key_text(key));
                if (reads_for.exists(key)) reads_for[key]++;
                else reads_for[key] = 1;
                stream.push_back('{store: 0, key: key, id: fill.id, offer: l2_offer_start, take: cycle});
            end
        endfunction

        // The permission that the test gives a line, before the page table
        function bit [1:0] fill_perm(key_t key);
            bit [63:0] h;
            if (perm_override.exists(key)) return perm_override[key];
            h = mix64({19'd0, key} ^ 64'h7777);
            if (int'(h[15:0] % 100) < perm_pct_none) return 2'b00;
            if (int'(h[15:0] % 100) < perm_pct_none + perm_pct_ro) return 2'b10;
            return 2'b11;
        endfunction

        // The latest change of a page sets its permission
        function bit [1:0] page_perm(key_t key);
            bit [1:0] perm;
            perm = 2'b11;
            foreach (page_table[i]) begin
                if (inv_matches(key, page_table[i].vmid, page_table[i].page, page_table[i].count)) perm = page_table[i].perm;
            end
            return perm;
        endfunction

        function bit [1:0] mtype_of(key_t key);
            bit [39:0] page_key;
            bit [63:0] h;
            page_key = {vmid_of(key), page_of(key)};
            if (mtype_override.exists(page_key)) return mtype_override[page_key];
            if (!mtype_random) return 2'b00;
            h = mix64({24'd0, page_key});
            return h[9:8];
        endfunction

        // A miss must send a read when hits were on, its line had no entry or fill nearby, and a queue entry was surely free
        function void mark_read_required(int load_seq);
            int index;
            bit busy [key_t];
            history_t h;
            index = -1;
            foreach (model.history[i]) begin
                if (model.history[i].seq == load_seq) index = i;
            end
            if (index < 0) return;
            h = model.history[index];

            // Count lines that may hold an entry, one entry a line
            foreach (model.entries[i]) begin
                if (model.entries[i].key == h.key && (model.entries[i].beat1 < 0 || model.entries[i].beat1 + 6 > h.cycle)) return;
                if (model.entries[i].alloc < h.cycle && (model.entries[i].beat1 < 0 || model.entries[i].beat1 + 6 > h.cycle))
                    busy[model.entries[i].key] = 1;
            end
            foreach (stream[i]) begin
                if (!stream[i].store) begin
                    if (stream[i].key == h.key) return;
                    busy[stream[i].key] = 1;
                end
            end
            for (int i = 0; i < index; i++) begin
                if (!model.history[i].store && model.history[i].missed && !model.history[i].has_read) begin
                    if (model.history[i].key == h.key) return;
                    busy[model.history[i].key] = 1;
                end
            end
            if (busy.num() >= miss_depth - 1) return;
            model.history[index].read_required = 1;
            reads_required++;
        endfunction

        function void advance_cursor(int to);
            foreach (model.history[i]) begin
                if (model.history[i].seq > cursor && model.history[i].seq < to && model.history[i].read_required &&
                    !model.history[i].has_read)
                    fail($sformatf("load taken in cycle %0d (%s) missed and sent no read", model.history[i].cycle,
                                   key_text(model.history[i].key)));
            end
            cursor = to;
        endfunction

        // Check reads owed once the channel is quiet
        function void check_reads_sent();
            foreach (model.history[i]) begin
                if (model.history[i].seq > cursor && model.history[i].read_required && !model.history[i].has_read)
                    fail($sformatf("load taken in cycle %0d (%s) missed and sent no read", model.history[i].cycle,
                                   key_text(model.history[i].key)));
            end
        endfunction

        // Match each read to the load that caused it once that load has been answered
        function void process_channel();
            channel_t event_;
            int next_store;
            int chosen, last;
            bit any_line, any_late;
            while (stream.size() > 0 && stream[0].take + 7 <= cycle) begin
                event_ = stream.pop_front();
                next_store = NEVER;
                foreach (model.history[i]) begin
                    if (model.history[i].store && model.history[i].seq > cursor) begin
                        next_store = model.history[i].seq;
                        break;
                    end
                end
                if (event_.store) begin
                    if (next_store != NEVER) advance_cursor(next_store);
                    if (trace) $display("trace %0d: store taken in cycle %0d passes seq %0d", cycle, event_.take, cursor);
                    continue;
                end

                chosen = -1;
                any_line = 0;
                any_late = 0;
                foreach (model.history[i]) begin
                    if (model.history[i].store || model.history[i].seq <= cursor) continue;
                    if (model.history[i].key != event_.key || !model.history[i].answered || !model.history[i].missed ||
                        model.history[i].has_read || model.history[i].cycle >= event_.offer) continue;
                    if (model.history[i].seq > next_store) begin
                        any_late = 1;
                        continue;
                    end
                    any_line = 1;
                    if (model.read_allowed(event_.key, model.history[i].cycle, model.history[i].hit_en_sure)) begin
                        chosen = i;
                        break;
                    end
                end
                checks++;
                if (chosen < 0) begin
                    if (any_line) fail($sformatf("duplicate read of %s taken in cycle %0d: no missed load could send it",
                                                 key_text(event_.key), event_.take));
                    else if (any_late) fail($sformatf("read of %s taken in cycle %0d overtook an older store",
                                                      key_text(event_.key), event_.take));
                    else fail($sformatf("read of %s taken in cycle %0d matches no load that missed",
                                        key_text(event_.key), event_.take));
                    continue;
                end
                // Any later load of the line before the next store may have been the one that allocated
                last = chosen;
                for (int i = chosen + 1; i < model.history.size(); i++) begin
                    if (model.history[i].seq > next_store || model.history[i].cycle >= event_.offer) break;
                    if (!model.history[i].store && model.history[i].key == event_.key && model.history[i].missed &&
                        !model.history[i].has_read) last = i;
                end
                if (trace) $display("trace %0d: read of %s matched to seq %0d, possibly up to seq %0d", cycle,
                                    key_text(event_.key), model.history[chosen].seq, model.history[last].seq);
                model.history[chosen].has_read = 1;
                advance_cursor(model.history[chosen].seq);
                model.read_matched(event_.key, event_.id, model.history[chosen].cycle, model.history[last].cycle,
                                   event_.offer, event_.take, model.history[chosen].hit_en_sure);
                while (deferred.size() > 0 && model.entry_index(deferred[0].id) >= 0) begin
                    beat_t b;
                    b = deferred.pop_front();
                    model.fill_beat(b.cycle, b.id, b.beat, b.perm, b.mtype);
                end
            end

            while (model.history.size() > 0 &&
                   (model.history[0].seq <= cursor ||
                    (!model.history[0].store && model.history[0].answered && !model.history[0].missed) ||
                    (model.history[0].answered && model.history[0].cycle < cycle - 4000)))
                void'(model.history.pop_front());
        endfunction

        // Send fills
        function void release_fill(key_t key, int at);
            bit found;
            found = 0;
            foreach (owed[i]) begin
                if (owed[i].key == key) begin
                    owed[i].release_at = at;
                    found = 1;
                end
            end

            // Keep the release for a read that the L2 has not taken yet
            if (!found) release_plan[key] = at;
        endfunction

        function void release_all(int at);
            foreach (owed[i]) owed[i].release_at = at;
        endfunction

        function bit fill_owed(key_t key);
            foreach (owed[i]) begin
                if (owed[i].key == key) return 1;
            end
            return fill_busy && fill_cur.key == key;
        endfunction

        function void drive_fill(ref ins_t in, input outs_t o);
            int index;
            int count;
            in.l2_fill_valid = 1'b0;
            if (!quiet_inputs) begin
                in.l2_fill_id = ID_MAX_W'(rng.next());
                in.l2_fill_beat = 1'(rng.next());
                in.l2_fill_data = rng.wide();
                in.l2_fill_perm = 2'(rng.next());
                in.l2_fill_mtype = 2'(rng.next());
            end

            // Owed fills are dropped while the block is in reset
            if (o.l2_in_reset === 1'b1) begin
                owed.delete();
                fill_busy = 0;
                return;
            end

            if (fill_busy) begin
                send_beat(in, fill_cur, 1);
                fill_busy = 0;
                last_beat1[fill_cur.id] = cycle;
                if (fill_gap_pct > 0 && rng.chance(fill_gap_pct)) fill_next_at = cycle + 2 + rng.below(4);
                return;
            end
            if (cycle < fill_next_at) return;

            // Pick a ready fill at random, since fills need not follow read order
            index = -1;
            count = 0;
            foreach (owed[i]) begin
                if (owed[i].release_at <= cycle &&
                    (fill_early || (owed[i].ready_at <= cycle && owed[i].take + 8 <= cycle))) begin
                    count++;
                    if (index < 0 || (cu_random && rng.below(count) == 0)) index = i;
                end
            end
            if (index < 0) return;
            fill_cur = owed[index];
            owed.delete(index);
            send_beat(in, fill_cur, 0);
            fill_busy = 1;
        endfunction

        function void send_beat(ref ins_t in, input owed_t fill, input bit beat);
            if (trace) $display("trace %0d: fill id %0d beat %0d %s perm %b", cycle, fill.id, beat, key_text(fill.key), fill.perm);
            in.l2_fill_valid = 1'b1;
            in.l2_fill_id = ID_MAX_W'(fill.id);
            in.l2_fill_beat = beat;
            in.l2_fill_data = fill.data[512*beat +: 512];
            in.l2_fill_perm = fill.perm;
            in.l2_fill_mtype = fill.mtype;
            last_beat = cycle;
            beat_log.push_back('{cycle: cycle, id: fill.id, beat: beat, key: fill.key, perm: fill.perm, mtype: fill.mtype});
            if (beat_log.size() > 256) void'(beat_log.pop_front());

            // A beat that comes before its read is matched to a load reaches the model after the match. Loads
            // and stores of its line taken before the match are then judged without the fill, so cases that
            // send fills that early keep other requests off the line.
            if (deferred.size() > 0 || model.entry_index(fill.id) < 0) deferred.push_back(beat_log[$]);
            else model.fill_beat(cycle, fill.id, beat, fill.perm, fill.mtype);

            // A beat offered while rst_n is low is ignored and takes no slot
            if (in.rst_n === 1'b1) beat_ring[cycle % 4] = 1;
            beats_sent++;
        endfunction

        // Offer invalidations
        function void drive_inv(ref ins_t in, input outs_t o);
            key_t key;
            if (!inv_offer_valid) begin
                if (inv_q.size() > 0 && inv_q[0].not_before <= cycle) begin
                    inv_offer = inv_q.pop_front();
                    inv_offer_valid = 1;
                end else if (inv_random && footprint.size() > 0 && rng.permille(inv_permille)) begin
                    key = footprint[rng.below(footprint.size())];
                    inv_offer.vmid = rng.chance(85) ? vmid_of(key) : 4'(rng.next());
                    inv_offer.page = page_of(key) - 36'(rng.below(2));
                    inv_offer.count = rng.chance(5) ? 16'd0 : 16'(1 + rng.below(3));
                    case (rng.below(10))
                        0, 1, 2: inv_offer.perm = 2'b00;
                        3: inv_offer.perm = 2'b01;
                        4, 5, 6: inv_offer.perm = 2'b10;
                        default: inv_offer.perm = 2'b11;
                    endcase
                    inv_offer_valid = 1;
                end
                if (inv_offer_valid) begin
                    page_table.push_back(inv_offer);
                    inv_offer_first = cycle;
                end
            end

            if (!inv_offer_valid) begin
                in.inv_valid = 1'b0;
                if (!quiet_inputs) begin
                    in.inv_page = 36'(rng.next());
                    in.inv_count = 16'(rng.next());
                    in.inv_vmid = 4'(rng.next());
                    in.inv_perm = 2'(rng.next());
                end
                return;
            end
            in.inv_valid = 1'b1;
            in.inv_page = inv_offer.page;
            in.inv_count = inv_offer.count;
            in.inv_vmid = inv_offer.vmid;
            in.inv_perm = inv_offer.perm;
            if (o.inv_ready === 1'b1) begin
                model.inv_taken(cycle, inv_offer.vmid, inv_offer.page, inv_offer.count, inv_offer.perm);
                inv_taken_now = 1;
                inv_takes++;
                last_inv_take = cycle;
                inv_offer_valid = 0;
            end
        endfunction

        // Raise or lower a range's permission in the page table with no invalidation
        function void set_page_perm(bit [3:0] vmid, bit [35:0] page, bit [15:0] count, bit [1:0] perm);
            page_table.push_back('{vmid: vmid, page: page, count: count, perm: perm, not_before: 0});
        endfunction

        function void check_inv_ack(outs_t o);
            int index;
            if (o.inv_ack !== 1'b1) return;
            index = model.inv_acked(cycle);
            checks++;
            if (index < 0) begin
                fail("inv_ack with no invalidation pending");
                return;
            end
            inv_acks++;
            inv_ack_count++;
            last_ack = cycle;
            ack_at.push_back(cycle);
            if (ack_at.size() > 4) void'(ack_at.pop_front());
            check(cycle >= model.invs[index].take + WALK_MIN + 1,
                  $sformatf("inv_ack for the invalidation taken in cycle %0d came before a whole walk",
                            model.invs[index].take));
            check(model.stores_sent >= model.invs[index].stores_before,
                  $sformatf("inv_ack for the invalidation taken in cycle %0d came before the L2 took an older store",
                            model.invs[index].take));
        endfunction

        // Offer register accesses
        function void drive_reg(ref ins_t in);
            reg_access_t access;
            bit offered;
            offered = 0;

            if (reg_q.size() > 0 && reg_q[0].not_before <= cycle) begin
                access = reg_q.pop_front();
                offered = 1;
            end else if (reg_random && rng.permille(reg_permille)) begin
                offered = random_access(access);
            end

            if (!offered) begin
                in.reg_req = 1'b0;
                if (!quiet_inputs) begin
                    in.reg_write = 1'(rng.next());
                    in.reg_addr = 4'(rng.next());
                    in.reg_wdata = 32'(rng.next());
                end
                return;
            end
            in.reg_req = 1'b1;
            in.reg_write = access.write;
            in.reg_addr = access.addr;
            in.reg_wdata = access.wdata;

            // Ignore an access while rst_n is low and in the cycle after, while the logic is still in reset
            if (in.rst_n === 1'b0 || (rst_s_known && cycle == rst_s + 1)) begin
                ignored_accesses++;
                return;
            end

            reg_prev = access;
            reg_prev_valid = 1;
            reg_prev_cycle = cycle;
            if (access.write && access.addr == REG_CTRL) model.ctrl_write(cycle, access.wdata[1:0]);
            if (access.write && access.addr == REG_FLUSH && access.wdata[0])
                model.flush_write(cycle, access.wdata[1], access.wdata[3:2]);
        endfunction

        function bit random_access(output reg_access_t access);
            access.not_before = 0;
            access.write = 0;
            access.wdata = 32'(rng.next());
            if (model.flush_may_run()) begin
                access.addr = rng.chance(50) ? REG_FLUSH : REG_STATUS;
                return 1;
            end

            // Keep spells with hits disabled short
            if (!model.ctrl_value()[0] && rng.chance(20)) begin
                access.write = 1;
                access.addr = REG_CTRL;
                access.wdata[0] = 1'b1;
                return 1;
            end
            case (rng.below(20))
                0: begin
                    access.write = 1;
                    access.addr = REG_CTRL;
                    access.wdata[0] = !rng.chance(hit_off_pct);
                end
                1: begin
                    if (!reg_flush_allowed) return 0;
                    access.write = 1;
                    access.addr = REG_FLUSH;
                    access.wdata[0] = 1'b1;
                end
                2: access.addr = REG_CTRL;
                3: access.addr = 4'(3 + rng.below(13));
                4: begin
                    access.write = 1;
                    access.addr = 4'(3 + rng.below(13));
                end
                default: access.addr = REG_STATUS;
            endcase
            return 1;
        endfunction

        function void check_reg(outs_t o);
            bit expected;
            expected = reg_prev_valid && reg_prev_cycle == cycle - 1;
            check(o.reg_ack === expected, expected ? $sformatf("no reg_ack for the access offered in cycle %0d", cycle - 1)
                                                   : "reg_ack with no access offered in the cycle before");
            if (o.reg_ack !== 1'b1 && powered_up) check(o.reg_rdata === '0, "reg_rdata not zero without reg_ack");
            if (o.reg_ack === 1'b1) reg_ack_pulses++;
            if (o.reg_ack === 1'b1 && !expected) stray_rdata = o.reg_rdata;
            if (!expected) return;
            reg_prev_valid = 0;
            reg_acks++;
            if (reg_prev.write && o.reg_ack === 1'b1) check(o.reg_rdata === '0, "reg_rdata not zero when a write is acknowledged");
            if (reg_prev.write || o.reg_ack !== 1'b1) return;
            reg_reads.push_back('{cycle: cycle - 1, addr: reg_prev.addr, data: o.reg_rdata});
            if (reg_reads.size() > 256) void'(reg_reads.pop_front());
            check_read_data(cycle - 1, reg_prev.addr, o.reg_rdata);
        endfunction

        function void check_read_data(int at, bit [3:0] addr, bit [31:0] data);
            tri_e flush;
            int lo, hi, in_use;
            bit quiet;
            case (addr)
                REG_CTRL: check(data === {30'd0, model.ctrl_value()},
                                $sformatf("CTRL reads %h, expected %h", data, model.ctrl_value()));
                REG_FLUSH: begin
                    flush = model.flush_expected(at);
                    check(flush != YES || data[0], "FLUSH bit 0 low while a flush runs");
                    check(flush != NO || !data[0], "FLUSH bit 0 high with no flush running");
                    check(model.flush_seen(at, data[0]), "FLUSH reads zero before a whole walk");
                end
                REG_STATUS: begin
                    // The count may reflect takes and acknowledges a cycle either side of the read
                    lo = take_ring[(at - 2 + 8) % 8] - inv_acks;
                    hi = take_ring[at % 8] - ack_ring[(at - 2 + 8) % 8];
                    if (lo < 0) lo = 0;
                    check(int'(data[3:0]) >= lo && int'(data[3:0]) <= hi,
                          $sformatf("STATUS pending invalidations %0d, expected %0d to %0d", data[3:0], lo, hi));

                    quiet = at - last_load_take > 16 && at - last_beat > 16 && at - last_l2_valid > 4;
                    in_use = owed.size() + (fill_busy ? 1 : 0);
                    if (quiet) check(int'(data[9:4]) == in_use,
                                     $sformatf("STATUS miss entries %0d, expected %0d", data[9:4], in_use));
                    else check(int'(data[9:4]) <= miss_depth, $sformatf("STATUS miss entries %0d", data[9:4]));

                    quiet = at - last_store_take > 6 && at - last_store_sent > 3;
                    in_use = model.stores_accepted - model.stores_sent;
                    if (quiet) check(int'(data[12:10]) == in_use,
                                     $sformatf("STATUS write-through places %0d, expected %0d", data[12:10], in_use));
                    else check(int'(data[12:10]) <= 4, $sformatf("STATUS write-through places %0d", data[12:10]));

                    if (last_inv_take >= at - 55 && last_inv_take <= at - 3)
                        check(data[13], "STATUS walker idle during a walk");
                    if (hi == 0 && model.inv_pending() == 0 && !model.flush_may_run() && at - last_inv_take > 4 &&
                        at - last_ack > 4 &&
                        (model.flushes.size() == 0 || model.flushes[$].end_seen < at - 4))
                        check(!data[13], "STATUS walker busy with nothing to walk");

                    flush = model.flush_expected(at);
                    check(flush != YES || data[14], "STATUS flush bit low while a flush runs");
                    check(flush != NO || !data[14], "STATUS flush bit high with no flush running");
                    check(model.flush_seen(at, data[14]), "STATUS flush bit low before a whole walk");
                end
                default: check(data === '0, $sformatf("register %0d reads %h, expected zero", addr, data));
            endcase
        endfunction

        // Check the ready rules
        function void check_ready(outs_t o, bit in_reset);
            int pending_low, pending_high, recent;
            if (in_reset || !reset_done()) return;

            // Each fill beat takes the slot two cycles later. Otherwise only the limit of four outstanding stores
            // can hold ready low, and it cannot while two or fewer were outstanding over the last two cycles.
            if (beat_ring[(cycle - 2) % 4]) begin
                check(o.req_ready === 1'b0, "req_ready high in the second cycle after a fill beat");
            end else if ((places_ring[(cycle - 1) % 4] <= 2 && places_ring[(cycle - 2) % 4] <= 2) ||
                         cycle - last_l2_low > 32) begin
                check(o.req_ready === 1'b1,
                      $sformatf("req_ready low with no fill beat two cycles before and %0d stores outstanding",
                                places_ring[(cycle - 1) % 4]));
            end

            recent = 0;
            foreach (ack_at[i]) begin
                if (ack_at[i] >= cycle - 1) recent++;
            end
            pending_low = inv_takes - inv_acks;
            pending_high = pending_low + recent;
            if (o.inv_ready === 1'b1) check(pending_low < 8, "inv_ready high with 8 invalidations pending");
            else check(pending_high >= 8, $sformatf("inv_ready low with %0d invalidations pending", pending_low));
        endfunction

        function void finish_step();
            if (inv_taken_now) model.invs[$].stores_before = model.stores_accepted;
            check(model.stores_accepted - model.stores_sent <= 4,
                  $sformatf("%0d stores taken and not yet sent; at most four may be outstanding",
                            model.stores_accepted - model.stores_sent));
            take_ring[cycle % 8] = inv_takes;
            places_ring[cycle % 4] = model.stores_accepted - model.stores_sent;
            ack_ring[cycle % 8] = inv_acks;
            while (model.faults.size() > 0) fail(model.faults.pop_front());
        endfunction

        // Help the test sequences
        function bit idle();
            return !offer_valid && req_q.size() == 0 && model.loads.size() == 0 && model.stores.size() == 0 &&
                   owed.size() == 0 && !fill_busy && stream.size() == 0 && !inv_offer_valid && inv_q.size() == 0 &&
                   model.inv_pending() == 0 && reg_q.size() == 0 && !reg_prev_valid && deferred.size() == 0;
        endfunction

        function bit requests_done();
            return !offer_valid && req_q.size() == 0 && model.loads.size() == 0;
        endfunction

        function void push(request_t r);
            req_q.push_back(r);
        endfunction

        function void push_reg(bit write, bit [3:0] addr, bit [31:0] wdata);
            reg_q.push_back('{write: write, addr: addr, wdata: wdata, not_before: 0});
        endfunction

        function void push_inv(bit [3:0] vmid, bit [35:0] page, bit [15:0] count, bit [1:0] perm, int not_before = 0);
            inv_q.push_back('{vmid: vmid, page: page, count: count, perm: perm, not_before: not_before});
        endfunction

        function int read_count(key_t key);
            return reads_for.exists(key) ? reads_for[key] : 0;
        endfunction

        function answer_t last_answer(key_t key);
            for (int i = answers.size() - 1; i >= 0; i--) begin
                if (answers[i].key == key) return answers[i];
            end
            return '{seq: -1, cycle: -1, key: key, missed: 1};
        endfunction

        // Return 1 when the line's first answer after a sequence number was a hit
        function int answered_hit(key_t key, int after);
            foreach (answers[i]) begin
                if (answers[i].key == key && answers[i].seq > after) return answers[i].missed ? 0 : 1;
            end
            return 0;
        endfunction

        function int latency_worst();
            int worst;
            worst = -1;
            for (int b = 0; b < 16; b++) begin
                if (lat_max[b] < 0) return -1;
                if (lat_max[b] > worst) worst = lat_max[b];
            end
            return worst;
        endfunction

        function int latency_best();
            int best;
            best = NEVER;
            for (int b = 0; b < 16; b++) begin
                if (lat_min[b] == NEVER) return -1;
                if (lat_min[b] < best) best = lat_min[b];
            end
            return best;
        endfunction

    endclass

endpackage
