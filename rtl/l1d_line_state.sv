// Line valid and write-permission flops

module l1d_line_state (
    input  logic       clk,
    input  logic       rst,
    input  logic       scan_en,

    // lookup read in S1
    input  logic [5:0] lookup_set,
    output logic [3:0] lookup_valid,
    output logic [3:0] lookup_wperm,
    output logic [1:0] lookup_pointer,

    // walker compare read
    input  logic [5:0] compare_set,
    output logic [3:0] compare_valid,

    // fill beats, victim clear in S2 and install in S1
    input  logic       fill_start,
    input  logic [5:0] fill_start_set,
    input  logic       fill_open,
    input  logic [5:0] fill_set,
    input  logic       victim_clear,
    input  logic [1:0] victim_way,
    input  logic       pointer_advance,
    input  logic       victim_hide,
    input  logic [1:0] victim_hide_way,
    input  logic       install,
    input  logic [1:0] install_way,
    input  logic       install_valid,
    input  logic       install_wperm,
    input  logic [3:0] duplicate_clear,

    // invalidating store in S3
    input  logic       store_next,
    input  logic [5:0] store_next_set,
    input  logic       store_clear,
    input  logic [5:0] store_set,
    input  logic [1:0] store_way,

    // walker
    input  logic       walk_clear_next,
    input  logic       walk_clear,
    input  logic [5:0] walk_set,
    input  logic [3:0] walk_clear_valid,
    input  logic [3:0] walk_clear_wperm
);

    logic [255:0] valid;
    logic [255:0] wperm;
    logic [127:0] pointer;
    logic [3:0]   victim_pending;

    // Read the lookup set
    assign lookup_valid   = valid[{lookup_set, 2'b00} +: 4];
    assign lookup_wperm   = wperm[{lookup_set, 2'b00} +: 4];
    assign lookup_pointer = pointer[{lookup_set, 1'b0} +: 2];

    // Hide from the walker a victim that is cleared at this edge, by beat 0 or by
    // the store ahead of it. The walker would otherwise clear the way a cycle
    // later, over the line that beat 1 installs.
    always_comb begin
        victim_pending = '0;
        victim_pending[victim_hide_way] = victim_hide && fill_set == compare_set;
    end

    assign compare_valid = valid[{compare_set, 2'b00} +: 4] & ~victim_pending;

    // Update each set behind its own clock gate
    for (genvar s = 0; s < 64; s++) begin : g_set
        logic       victim_hit;
        logic       install_hit;
        logic       store_hit;
        logic       walk_hit;
        logic       update_next;
        logic       update;
        logic       set_clk;
        logic [3:0] clear_valid;
        logic [3:0] clear_wperm;
        logic [3:0] next_valid;
        logic [3:0] next_wperm;
        logic [3:0] set_valid;
        logic [3:0] set_wperm;
        logic [1:0] set_pointer;

        assign victim_hit  = victim_clear && fill_set == s;
        assign install_hit = install && fill_set == s;
        assign store_hit   = store_clear && store_set == s;
        assign walk_hit    = walk_clear && walk_set == s;

        // Register the gate enable one cycle early. It covers every clear and install
        // of the next cycle and some idle cycles, in which the flops keep their value.
        // The walker set of the next cycle is compare_set now.
        assign update_next = (fill_start && fill_start_set == s)
            || (fill_open && fill_set == s)
            || (store_next && store_next_set == s)
            || (walk_clear_next && compare_set == s);

        always_ff @(posedge clk) begin
            if (rst) begin
                update <= 1'b0;
            end else begin
                update <= update_next;
            end
        end

        l1d_clock_gate u_cg (
            .clk       (clk),
            .enable    (rst || update),
            .scan_en   (scan_en),
            .gated_clk (set_clk)
        );

        // Collect the clears of this cycle
        always_comb begin
            clear_valid = '0;
            clear_wperm = '0;
            if (victim_hit) begin
                clear_valid[victim_way] = 1'b1;
                clear_wperm[victim_way] = 1'b1;
            end
            if (install_hit) begin
                clear_valid = clear_valid | duplicate_clear;
            end
            if (store_hit) begin
                clear_valid[store_way] = 1'b1;
            end
            if (walk_hit) begin
                clear_valid = clear_valid | walk_clear_valid;
                clear_wperm = clear_wperm | walk_clear_wperm;
            end
        end

        // Let an install win over a clear of the old line in its way
        always_comb begin
            next_valid = set_valid & ~clear_valid;
            next_wperm = set_wperm & ~clear_wperm;
            if (install_hit) begin
                next_valid[install_way] = install_valid;
                next_wperm[install_way] = install_wperm;
            end
        end

        always_ff @(posedge set_clk) begin
            if (rst) begin
                set_valid   <= '0;
                set_wperm   <= '0;
                set_pointer <= '0;
            end else begin
                set_valid <= next_valid;
                set_wperm <= next_wperm;
                if (victim_hit && pointer_advance) begin
                    set_pointer <= set_pointer + 2'd1;
                end
            end
        end

        assign valid[4*s +: 4]   = set_valid;
        assign wperm[4*s +: 4]   = set_wperm;
        assign pointer[2*s +: 2] = set_pointer;
    end

endmodule
