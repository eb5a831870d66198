// l1d reference model

package l1d_model_pkg;

    // Widest miss queue that the interface allows. The bench counts the block's own entries at the start.
    localparam int MISS_DEPTH_MAX = 32;
    localparam int ID_MAX_W = $clog2(MISS_DEPTH_MAX);
    localparam int NEVER = 32'h7fff_ffff;

    // Walk length below which a flush or invalidation cannot be complete
    localparam int WALK_MIN = 64;

    typedef enum bit [1:0] {NO = 2'd0, UNSURE = 2'd1, YES = 2'd2} tri_e;

    // Key a line by {vmid, vaddr[47:7]}
    typedef bit [44:0] key_t;

    typedef struct packed {
        bit [511:0] data;
        bit [63:0]  mask;
    } merged_t;

    typedef struct {
        tri_e     pres;
        tri_e     wp;
        bit [1:0] mtype;
        int       alloc;
    } line_t;

    typedef struct {
        key_t     key;
        int       id;
        int       alloc;
        int       alloc_last;
        int       offer;
        int       take;
        int       beat0;
        int       beat1;
        bit [1:0] perm;
        bit [1:0] mtype;
        bit       stale_sure;
        bit       stale_maybe;
        bit       evict_maybe;
        bit       victim_done;
        bit       settled;
        bit       keep_line;
        tri_e     result;
    } entry_t;

    typedef struct {
        int        take;
        int        ack;
        bit [3:0]  vmid;
        bit [35:0] page;
        bit [15:0] count;
        bit [1:0]  perm;
        int        stores_before;
    } inv_t;

    typedef struct {
        int       start;
        int       last_running;
        int       end_seen;
        bit       by_type;
        bit [1:0] mtype;
    } flush_t;

    typedef struct {
        int       from;
        bit [1:0] value;
    } ctrl_t;

    typedef struct {
        int         seq;
        int         cycle;
        key_t       key;
        bit         half;
        bit [63:0]  offset;
        tri_e       hit;
        bit         line_possible;
        bit [511:0] data;
    } load_t;

    typedef struct {
        int         seq;
        int         cycle;
        key_t       key;
        bit         half;
        bit [511:0] data;
        bit [63:0]  mask;
        bit         covered;
        tri_e       check;
        bit         perm_possible;
        bit         prior_exists;
        line_t      prior;
    } store_t;

    // Record requests to match reads to loads
    typedef struct {
        int   seq;
        int   cycle;
        bit   store;
        key_t key;
        bit   answered;
        bit   missed;
        bit   has_read;
        bit   hit_en_sure;
        bit   read_required;
    } history_t;

    // Split a line key
    function automatic key_t make_key(bit [3:0] vmid, bit [47:7] vaddr);
        return {vmid, vaddr};
    endfunction

    function automatic bit [5:0] set_of(key_t key);
        return key[5:0];
    endfunction

    function automatic bit [35:0] page_of(key_t key);
        return key[40:5];
    endfunction

    function automatic bit [3:0] vmid_of(key_t key);
        return key[44:41];
    endfunction

    function automatic bit [47:7] vaddr_of(key_t key);
        return key[40:0];
    endfunction

    function automatic bit [63:0] mix64(bit [63:0] x);
        x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
        x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
        return x ^ (x >> 31);
    endfunction

    // Give every line its own start value, so that data from a wrong line or half shows
    function automatic bit [1023:0] initial_line(key_t key);
        bit [1023:0] line;
        for (int w = 0; w < 16; w++) begin
            line[64*w +: 64] = mix64({15'd0, key, 4'(w)} ^ 64'h0000_0005_DEEC_E66D);
        end
        return line;
    endfunction

    function automatic merged_t merge_store(bit [63:0] offset, bit [15:0] lane_mask,
                                            bit [511:0] wdata, bit [63:0] byte_mask);
        merged_t merged;
        int position;
        merged = '0;

        // Walk lanes upwards so that the highest lane writes a shared byte last
        for (int lane = 0; lane < 16; lane++) begin
            if (lane_mask[lane]) begin
                for (int j = 0; j < 4; j++) begin
                    if (byte_mask[4*lane + j]) begin
                        position = 4 * int'(offset[4*lane +: 4]) + j;
                        merged.data[8*position +: 8] = wdata[32*lane + 8*j +: 8];
                        merged.mask[position] = 1'b1;
                    end
                end
            end
        end
        return merged;
    endfunction

    function automatic bit covers_bank_words(bit [63:0] mask);
        for (int w = 0; w < 8; w++) begin
            if (|mask[8*w +: 8] && !(&mask[8*w +: 8])) return 0;
        end
        return 1;
    endfunction

    function automatic bit [511:0] gather(bit [511:0] half_line, bit [63:0] offset);
        bit [511:0] lanes;
        for (int lane = 0; lane < 16; lane++) begin
            lanes[32*lane +: 32] = half_line[32*int'(offset[4*lane +: 4]) +: 32];
        end
        return lanes;
    endfunction

    function automatic bit inv_matches(key_t key, bit [3:0] vmid, bit [35:0] page, bit [15:0] count);
        bit [35:0] line_page;
        line_page = page_of(key);
        if (vmid_of(key) != vmid) return 0;
        if (line_page < page) return 0;
        return (line_page - page) < {20'd0, count};
    endfunction

    function automatic bit overlaps(int a_lo, int a_hi, int b_lo, int b_hi);
        return a_lo <= b_hi && b_lo <= a_hi && a_lo <= a_hi && b_lo <= b_hi;
    endfunction

    function automatic tri_e tri_of(bit sure, bit possible);
        return sure ? YES : (possible ? UNSURE : NO);
    endfunction

    function automatic tri_e either(tri_e a, tri_e b);
        return a == b ? a : UNSURE;
    endfunction

    class l1d_model;

        // Hold memory as the compute unit wrote it and as the L2 took it
        bit [1023:0] cu_mem [key_t];
        bit [1023:0] l2_mem [key_t];

        // Track what the cache may hold
        line_t    lines [key_t];
        entry_t   entries [$];
        inv_t     invs [$];
        flush_t   flushes [$];
        ctrl_t    ctrl_hist [$];
        load_t    loads [$];
        store_t   stores [$];
        history_t history [$];
        int       last_store [key_t];

        int now;
        bit trace;
        int stores_accepted;
        int stores_sent;
        string faults [$];

        function new();
            reset(0);
        endfunction

        // Drop all state but the L2 image
        function void reset(int cycle);
            lines.delete();
            entries.delete();
            invs.delete();
            flushes.delete();
            ctrl_hist.delete();
            loads.delete();
            stores.delete();
            history.delete();
            last_store.delete();
            cu_mem = l2_mem;
            ctrl_hist.push_back('{from: -NEVER, value: 2'b11});
            stores_accepted = 0;
            stores_sent = 0;
            now = cycle;
        endfunction

        function void fault(string text);
            faults.push_back(text);
        endfunction

        // Read and write the memory images
        function bit [1023:0] cu_line(key_t key);
            if (!cu_mem.exists(key)) cu_mem[key] = initial_line(key);
            return cu_mem[key];
        endfunction

        function bit [1023:0] l2_line(key_t key);
            if (!l2_mem.exists(key)) l2_mem[key] = initial_line(key);
            return l2_mem[key];
        endfunction

        function bit [511:0] cu_half(key_t key, bit half);
            bit [1023:0] line;
            line = cu_line(key);
            return line[512*half +: 512];
        endfunction

        function bit [1023:0] write_half(bit [1023:0] line, bit half, bit [511:0] data, bit [63:0] mask);
            for (int b = 0; b < 64; b++) begin
                if (mask[b]) line[512*half + 8*b +: 8] = data[8*b +: 8];
            end
            return line;
        endfunction

        function void l2_store(key_t key, bit half, bit [511:0] data, bit [63:0] mask);
            bit [1023:0] line;
            line = l2_line(key);
            l2_mem[key] = write_half(line, half, data, mask);
        endfunction

        // Look up CTRL by request cycle
        function bit [3:0] ctrl_values_at(int cycle);
            bit [1:0] value;
            bit [3:0] seen;
            value = ctrl_hist[0].value;
            foreach (ctrl_hist[i]) begin
                if (ctrl_hist[i].from <= cycle) value = ctrl_hist[i].value;
            end
            seen = '0;
            seen[value] = 1'b1;

            // A request in the two cycles before a write's acknowledge sees the old or the new value, never a mix
            foreach (ctrl_hist[i]) begin
                if (ctrl_hist[i].from > cycle && ctrl_hist[i].from <= cycle + 2) seen[ctrl_hist[i].value] = 1'b1;
            end
            return seen;
        endfunction

        function tri_e hit_en_at(int cycle);
            bit [3:0] seen;
            seen = ctrl_values_at(cycle);
            return tri_of((seen & 4'b0101) == '0, |(seen & 4'b1010));
        endfunction

        function tri_e fast_at(int cycle);
            bit [3:0] seen;
            seen = ctrl_values_at(cycle);
            return tri_of(seen == 4'b1000, seen[3]);
        endfunction

        function bit [1:0] ctrl_value();
            return ctrl_hist[$].value;
        endfunction

        function tri_e pres_of(key_t key);
            return lines.exists(key) ? lines[key].pres : NO;
        endfunction

        function void set_pres(key_t key, tri_e pres);
            if (!lines.exists(key)) return;
            if (pres == NO) lines.delete(key);
            else lines[key].pres = pres;
        endfunction

        function void prune_lines();
            key_t gone [$];
            foreach (lines[key]) begin
                if (lines[key].pres == NO) gone.push_back(key);
            end
            foreach (gone[i]) lines.delete(gone[i]);
        endfunction

        function void weaken(key_t key);
            if (lines.exists(key) && lines[key].pres == YES) lines[key].pres = UNSURE;
        endfunction

        // Requests taken just before an event may or may not see it
        function void relax_key(key_t key, int from_cycle);
            foreach (loads[i]) begin
                if (loads[i].key == key && loads[i].cycle >= from_cycle && loads[i].hit == YES) loads[i].hit = UNSURE;
            end
            foreach (stores[i]) begin
                if (stores[i].key == key && stores[i].cycle >= from_cycle && stores[i].check == NO) stores[i].check = UNSURE;
            end
        endfunction

        // Call the event functions of one cycle in this order: begin_cycle, inv_acked, register writes,
        // inv_taken, fill_beat, then the request.
        function void begin_cycle(int cycle);
            now = cycle;

            // Choose victims once the requests taken with beat 0 and in the next cycle have been applied
            foreach (entries[i]) begin
                if (entries[i].beat0 >= 0 && !entries[i].victim_done && cycle >= entries[i].beat0 + 2) take_victim(i);
            end

            foreach (entries[i]) begin
                if (entries[i].beat1 >= 0 && !entries[i].settled) begin
                    if (cycle == entries[i].beat1 + 1 && entries[i].perm[1] && !entries[i].stale_sure) begin
                        lines[entries[i].key] = '{pres: UNSURE, wp: UNSURE, mtype: entries[i].mtype, alloc: entries[i].alloc_last};
                    end
                    if (cycle >= entries[i].beat1 + 6) settle(i);
                end
            end
            while (entries.size() > 0 && entries[0].settled && entries[0].beat1 + 64 < cycle) entries.pop_front();
            while (invs.size() > 0 && invs[0].ack >= 0 && invs[0].ack + 256 < cycle) invs.pop_front();
        endfunction

        // A fill becomes what its caps, stores, flushes and evictions leave of it
        function void settle(int index);
            entry_t e;
            bit pres_sure, pres_possible, wp_sure, wp_possible;
            bit sure, maybe;
            int end_hi, run_lo;
            e = entries[index];
            entries[index].settled = 1;

            pres_possible = e.perm[1] && !e.stale_sure;
            pres_sure = pres_possible && !e.stale_maybe && !e.evict_maybe;
            wp_possible = e.perm[0];
            wp_sure = e.perm[0];

            foreach (invs[i]) begin
                if (!inv_matches(e.key, invs[i].vmid, invs[i].page, invs[i].count)) continue;
                sure = 0;
                maybe = 0;
                if (invs[i].take >= e.offer && invs[i].take <= e.beat1) sure = 1;
                else if (invs[i].take > e.beat1 && invs[i].take <= e.beat1 + 5) maybe = 1;
                else begin
                    if (invs[i].ack < 0 || invs[i].ack > e.beat1 + 5) sure = 1;
                    else if (invs[i].ack >= e.beat1) maybe = 1;

                    // The entry may already have been queued when the invalidation was taken
                    if (invs[i].take >= e.alloc) maybe = 1;
                end
                if (!invs[i].perm[1]) begin
                    if (sure) pres_possible = 0;
                    if (maybe) pres_sure = 0;
                end else if (!invs[i].perm[0]) begin
                    if (sure) wp_possible = 0;
                    if (maybe) wp_sure = 0;
                end
            end

            foreach (flushes[f]) begin
                if (flushes[f].by_type && flushes[f].mtype != e.mtype) continue;
                end_hi = flushes[f].end_seen >= 0 ? flushes[f].end_seen : NEVER;
                run_lo = flushes[f].start + WALK_MIN - 4;
                if (flushes[f].last_running > run_lo) run_lo = flushes[f].last_running;
                if (flushes[f].end_seen >= 0 && run_lo >= flushes[f].end_seen) run_lo = flushes[f].end_seen - 1;
                if (overlaps(e.take, e.beat1 - 1, flushes[f].start + 2, run_lo)) pres_possible = 0;
                if (overlaps(e.alloc, e.beat1 + 5, flushes[f].start - 2, end_hi)) pres_sure = 0;
            end

            pres_sure = pres_sure && pres_possible;
            wp_sure = wp_sure && wp_possible;
            entries[index].result = tri_of(pres_sure, pres_possible);
            if (trace) $display("trace %0d: settle id %0d key %h alloc %0d take %0d beat1 %0d perm %b stale %b%b evict %b -> %s wp %b%b",
                                now, e.id, e.key, e.alloc, e.take, e.beat1, e.perm, e.stale_sure, e.stale_maybe,
                                e.evict_maybe, entries[index].result.name(), wp_sure, wp_possible);

            // A refetch with hits disabled replaces the older copy only when it becomes valid itself
            if (e.keep_line && lines.exists(e.key) && !pres_sure) begin
                if (pres_possible) begin
                    lines[e.key].pres = UNSURE;
                    lines[e.key].wp = either(lines[e.key].wp, tri_of(wp_sure, wp_possible));
                end
                return;
            end
            if (!pres_possible) begin
                lines.delete(e.key);
            end else begin
                lines[e.key] = '{pres: tri_of(pres_sure, 1), wp: tri_of(wp_sure, wp_possible),
                                 mtype: e.mtype, alloc: e.alloc_last};
            end
        endfunction

        // Apply register writes
        function void ctrl_write(int cycle, bit [1:0] value);
            ctrl_hist.push_back('{from: cycle + 1, value: value});

            // Requests already taken in the two cycles before the acknowledge may see the new value
            foreach (loads[i]) begin
                if (loads[i].cycle < cycle - 1) continue;
                if (!value[0] && loads[i].hit == YES) loads[i].hit = UNSURE;
                if (value[0] && loads[i].hit == NO && loads[i].line_possible) loads[i].hit = UNSURE;
            end
            foreach (stores[i]) begin
                if (stores[i].cycle < cycle - 1) continue;
                if (value != 2'b11 && stores[i].check == NO) begin
                    stores[i].check = UNSURE;
                    weaken(stores[i].key);
                end

                // A store that lost its line for want of the enables may have kept it under the new value
                if (value == 2'b11 && stores[i].perm_possible && stores[i].check == YES) begin
                    stores[i].check = UNSURE;
                    if (stores[i].covered && stores[i].prior_exists && !lines.exists(stores[i].key)) begin
                        lines[stores[i].key] = stores[i].prior;
                        lines[stores[i].key].pres = UNSURE;
                    end
                end
            end
        endfunction

        function bit flush_may_run();
            return flushes.size() > 0 && flushes[$].end_seen < 0;
        endfunction

        function void flush_write(int cycle, bit by_type, bit [1:0] mtype);
            if (flush_may_run()) begin
                fault("bench: flush started while another may run");
                return;
            end
            if (trace) $display("trace %0d: flush start by_type %b mtype %0d", cycle, by_type, mtype);
            flushes.push_back('{start: cycle + 1, last_running: -1, end_seen: -1, by_type: by_type, mtype: mtype});
            // The walk may reach a set before loads taken a few cycles earlier look it up
            foreach (lines[key]) begin
                if (!by_type || lines[key].mtype == mtype) begin
                    weaken(key);
                    relax_key(key, cycle - 3);
                end
            end
        endfunction

        // Check a FLUSH or STATUS read offered in a cycle, and return 0 on a mismatch
        function bit flush_seen(int cycle, bit running);
            int lr;
            if (flushes.size() == 0 || flushes[$].end_seen >= 0) return !running;
            if (running) begin
                flushes[$].last_running = cycle;
                return 1;
            end
            if (cycle >= flushes[$].start && cycle < flushes[$].start + WALK_MIN - 4) return 0;
            if (cycle < flushes[$].start) return 1;
            flushes[$].end_seen = cycle;
            if (trace) $display("trace %0d: flush end seen", cycle);
            lr = flushes[$].start + WALK_MIN - 4;
            if (flushes[$].last_running > lr) lr = flushes[$].last_running;
            foreach (lines[key]) begin
                // A miss allocates its entry a few cycles after the load is taken
                if ((!flushes[$].by_type || lines[key].mtype == flushes[$].mtype) && lines[key].alloc + 4 <= lr)
                    lines[key].pres = NO;
            end
            prune_lines();
            return 1;
        endfunction

        function tri_e flush_expected(int cycle);
            if (flushes.size() == 0 || flushes[$].end_seen >= 0) return NO;
            if (cycle >= flushes[$].start && cycle < flushes[$].start + WALK_MIN - 4) return YES;
            return UNSURE;
        endfunction

        // Track invalidations
        function void inv_taken(int cycle, bit [3:0] vmid, bit [35:0] page, bit [15:0] count, bit [1:0] perm);
            invs.push_back('{take: cycle, ack: -1, vmid: vmid, page: page, count: count, perm: perm,
                             stores_before: stores_accepted});
            if (trace) $display("trace %0d: inv taken vmid %0d page %h count %0d perm %b", cycle, vmid, page, count, perm);
            foreach (lines[key]) begin
                if (!inv_matches(key, vmid, page, count)) continue;
                if (!perm[1]) begin
                    weaken(key);
                end else if (!perm[0] && lines[key].wp == YES) begin
                    lines[key].wp = UNSURE;
                end
            end

            // A store taken one cycle before has no fast permission
            foreach (stores[i]) begin
                if (stores[i].cycle == cycle - 1 && inv_matches(stores[i].key, vmid, page, count)) begin
                    stores[i].check = YES;
                    store_effect(stores[i].key, stores[i].cycle, 0, 0);
                end
            end
        endfunction

        // Retire the oldest pending entry and return its index, or -1 when none is pending
        function int inv_acked(int cycle);
            int index;
            index = -1;
            foreach (invs[i]) begin
                if (invs[i].ack < 0) begin
                    index = i;
                    break;
                end
            end
            if (index < 0) return -1;
            invs[index].ack = cycle;

            if (trace) $display("trace %0d: inv acked, taken in cycle %0d", cycle, invs[index].take);
            foreach (lines[key]) begin
                if (!inv_matches(key, invs[index].vmid, invs[index].page, invs[index].count)) continue;
                if (!invs[index].perm[1]) lines[key].pres = NO;
                else if (!invs[index].perm[0]) lines[key].wp = NO;
            end
            prune_lines();
            return index;
        endfunction

        function int inv_pending();
            int count;
            count = 0;
            foreach (invs[i]) begin
                if (invs[i].ack < 0) count++;
            end
            return count;
        endfunction

        // Track misses and fills
        function int entry_index(int id);
            foreach (entries[i]) begin
                if (entries[i].id == id && entries[i].beat1 < 0) return i;
            end
            return -1;
        endfunction

        // A request that meets a fill of its own line treats the line as absent
        function bit fill_in_progress(key_t key, int cycle);
            foreach (entries[i]) begin
                if (entries[i].key == key && entries[i].beat0 >= 0 && cycle <= entries[i].beat1 + 5) return 1;
                if (entries[i].key == key && entries[i].beat0 >= 0 && entries[i].beat1 < 0) return 1;
            end
            return 0;
        endfunction

        // A load taken while an entry of its line exists sends no read. Up to 5 cycles after beat 1 it may be
        // ordered after the install, and then sends one only if the fill was not made valid or hits were off.
        // Later it may send one, since the installed line can be evicted or invalidated before the load looks it up.
        function bit read_allowed(key_t key, int cycle, bit hit_en_sure);
            foreach (entries[i]) begin
                if (entries[i].key != key || entries[i].alloc_last >= cycle) continue;
                if (entries[i].beat1 < 0 || cycle <= entries[i].beat1) return 0;
                if (cycle <= entries[i].beat1 + 5 && hit_en_sure && (!entries[i].settled || entries[i].result == YES))
                    return 0;
            end
            return 1;
        endfunction

        // alloc and alloc_last bound the cycle of the load that allocated the entry
        function void read_matched(key_t key, int id, int alloc, int alloc_last, int offer, int take, bit hit_en_sure);
            entry_t e;
            e = '{key: key, id: id, alloc: alloc, alloc_last: alloc_last, offer: offer, take: take, beat0: -1,
                  beat1: -1, perm: 2'b00, mtype: 2'b00, stale_sure: 0, stale_maybe: 0, evict_maybe: 0, victim_done: 0,
                  settled: 0, keep_line: !hit_en_sure, result: UNSURE};
            if (last_store.exists(key) && last_store[key] > alloc) e.stale_sure = 1;
            entries.push_back(e);

            // The load missed, so its line was absent and only this fill can bring it back
            if (hit_en_sure) lines.delete(key);
        endfunction

        function void fill_beat(int cycle, int id, bit beat, bit [1:0] perm, bit [1:0] mtype);
            int index;
            index = entry_index(id);
            if (index < 0) begin
                fault($sformatf("bench: fill for id %0d with no entry", id));
                return;
            end
            if (beat) begin
                entries[index].beat1 = cycle;
                return;
            end
            entries[index].beat0 = cycle;
            entries[index].perm = perm;
            entries[index].mtype = mtype;
            if (pres_of(entries[index].key) != NO) relax_key(entries[index].key, cycle - 2);
        endfunction

        // Beat 0 evicts a valid line only when no way of its set is invalid. Ways are not tracked, so when the set
        // may be full every line in it may be the victim.
        function void take_victim(int index);
            int held;
            bit [5:0] set;
            entries[index].victim_done = 1;
            set = set_of(entries[index].key);

            // Count the lines that may hold a way, and the earlier fills of the set that hold one or will
            held = 0;
            foreach (lines[key]) begin
                if (set_of(key) == set && lines[key].pres != NO) held++;
            end
            foreach (entries[i]) begin
                if (i == index || entries[i].settled || entries[i].beat0 < 0 || set_of(entries[i].key) != set) continue;
                if (!entries[i].perm[1] || entries[i].stale_sure) continue;

                // Until its beat 1 a fill holds its own way beside any older copy of its line
                if (entries[i].beat1 < 0 || now <= entries[i].beat1 || !lines.exists(entries[i].key)) held++;
            end
            if (trace) begin
                $display("trace %0d: beat 0 of cycle %0d into set %0d, %0d ways may be taken", now,
                         entries[index].beat0, set, held);
                foreach (lines[key]) if (set_of(key) == set) $display("trace     %h %s", key, lines[key].pres.name());
            end
            if (held < 4) return;

            foreach (lines[key]) begin
                if (set_of(key) == set) weaken(key);
            end
            foreach (entries[i]) begin
                if (i != index && !entries[i].settled && entries[i].beat0 >= 0 && set_of(entries[i].key) == set)
                    entries[i].evict_maybe = 1;
            end
        endfunction

        // Evaluate requests
        function void load_taken(int seq, int cycle, key_t key, bit half, bit [63:0] offset);
            load_t load;
            tri_e hit_en, pres;
            hit_en = hit_en_at(cycle);
            pres = pres_of(key);
            load.seq = seq;
            load.cycle = cycle;
            load.key = key;
            load.half = half;
            load.offset = offset;
            load.data = gather(cu_half(key, half), offset);
            load.line_possible = pres != NO;
            if (pres == YES && fill_in_progress(key, cycle)) pres = UNSURE;
            if (hit_en == NO || pres == NO) load.hit = NO;
            else if (hit_en == YES && pres == YES) load.hit = YES;
            else load.hit = UNSURE;
            loads.push_back(load);
            history.push_back('{seq: seq, cycle: cycle, store: 0, key: key, answered: 0, missed: 0, has_read: 0,
                                hit_en_sure: hit_en == YES, read_required: 0});
        endfunction

        function load_t load_answered(bit missed);
            load_t load;
            load = loads.pop_front();
            foreach (history[i]) begin
                if (history[i].seq == load.seq) begin
                    history[i].answered = 1;
                    history[i].missed = missed;
                end
            end
            return load;
        endfunction

        // Apply a store to its line, which it may (keep_possible) or must (keep_sure) keep valid
        function void store_effect(key_t key, int cycle, bit keep_possible, bit keep_sure);
            if (lines.exists(key)) begin
                if (!keep_possible) lines.delete(key);
                else if (!keep_sure) weaken(key);
            end
            foreach (entries[i]) begin
                if (entries[i].key != key || entries[i].settled || entries[i].alloc >= cycle) continue;
                if (entries[i].beat1 < 0 || cycle <= entries[i].beat1) entries[i].stale_sure = 1;
                else if (!keep_possible) entries[i].stale_sure = 1;
                else entries[i].stale_maybe = 1;
            end
        endfunction

        function store_t store_taken(int seq, int cycle, key_t key, bit half, bit [63:0] offset,
                                     bit [15:0] lane_mask, bit [511:0] wdata, bit [63:0] byte_mask);
            store_t store;
            merged_t merged;
            tri_e pres, wp, fast_ctrl, hit_en;
            bit block_sure, block_maybe, perm_possible, fast_sure, fast_possible;
            bit [1023:0] line;

            merged = merge_store(offset, lane_mask, wdata, byte_mask);
            pres = pres_of(key);
            wp = lines.exists(key) ? lines[key].wp : NO;
            fast_ctrl = fast_at(cycle);
            hit_en = hit_en_at(cycle);

            block_sure = 0;
            block_maybe = 0;
            foreach (invs[i]) begin
                if (!inv_matches(key, invs[i].vmid, invs[i].page, invs[i].count)) continue;
                if (invs[i].take > cycle) continue;

                // In the cycle of its inv_ack the entry may or may not still be pending
                if (invs[i].ack < 0) block_sure = 1;
                else if (invs[i].ack == cycle) block_maybe = 1;
            end

            fast_sure = pres == YES && wp == YES && fast_ctrl == YES && !block_sure && !block_maybe;
            perm_possible = pres != NO && wp != NO && !block_sure;
            fast_possible = perm_possible && fast_ctrl != NO;

            store.seq = seq;
            store.cycle = cycle;
            store.key = key;
            store.half = half;
            store.data = merged.data;
            store.mask = merged.mask;
            store.covered = covers_bank_words(merged.mask);
            store.check = fast_sure ? NO : (fast_possible ? UNSURE : YES);
            store.perm_possible = perm_possible;
            store.prior_exists = lines.exists(key);
            if (store.prior_exists) store.prior = lines[key];

            store_effect(key, cycle, store.covered && fast_possible, store.covered && fast_sure);
            last_store[key] = cycle;
            line = cu_line(key);
            cu_mem[key] = write_half(line, half, merged.data, merged.mask);

            stores.push_back(store);
            stores_accepted++;
            history.push_back('{seq: seq, cycle: cycle, store: 1, key: key, answered: 1, missed: 0, has_read: 0,
                                hit_en_sure: hit_en == YES, read_required: 0});
            return store;
        endfunction

        // Pop the oldest store when the L2 takes it
        function store_t store_sent();
            store_t store;
            store = stores.pop_front();
            l2_store(store.key, store.half, store.data, store.mask);
            stores_sent++;
            return store;
        endfunction

    endclass

endpackage
