// ----------------------------------------------------------------------------
// compare_stimulus.svh : random source and pacing of the comparison benches
// ----------------------------------------------------------------------------

    // ========================================================================
    // Run settings
    // ========================================================================

    longint unsigned seed;
    longint unsigned run_cycles;
    bit              protected_config;
    string           profile;

    task automatic read_settings();
        seed             = 1;
        run_cycles       = 100000;
        profile          = "free";
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", run_cycles));
        void'($value$plusargs("profile=%s", profile));
        protected_config = profile == "protected";
        random_state     = seed * 64'h2545F4914F6CDD1D;
    endtask

    // ========================================================================
    // Random source
    // ========================================================================

    // splitmix64, so that the stimulus is independent of the simulator's own
    // generator, which also sets the power-up values
    logic [63:0] random_state;

    function automatic logic [63:0] draw();
        logic [63:0] mixed;
        random_state = random_state + 64'h9E3779B97F4A7C15;
        mixed        = random_state;
        mixed        = (mixed ^ (mixed >> 30)) * 64'hBF58476D1CE4E5B9;
        mixed        = (mixed ^ (mixed >> 27)) * 64'h94D049BB133111EB;
        return mixed ^ (mixed >> 31);
    endfunction

    function automatic int unsigned below(int unsigned bound);
        return 32'(draw() % 64'(bound));
    endfunction

    function automatic int unsigned between(int unsigned low, int unsigned high);
        return low + below(high - low + 1);
    endfunction

    function automatic bit chance(int unsigned one_in);
        return one_in != 0 && below(one_in) == 0;
    endfunction

    // ========================================================================
    // Sample links
    // ========================================================================

    typedef enum int {
        LINK_GRID,
        LINK_GRID_MISSING,
        LINK_JITTER,
        LINK_SPARSE,
        LINK_BURST,
        LINK_IDLE
    } link_mode_t;

    typedef struct {
        link_mode_t mode;
        int         period;
        int         countdown;
        int         one_in;
    } link_t;

    function automatic link_mode_t pick_link_mode();
        int unsigned roll;
        roll = below(100);
        if (roll < 35) return LINK_GRID;
        if (roll < 50) return LINK_GRID_MISSING;
        if (roll < 70) return LINK_JITTER;
        if (roll < 90) return LINK_SPARSE;
        if (roll < 95) return LINK_BURST;
        return LINK_IDLE;
    endfunction

    // phase is the number of cycles before the first valid of a grid
    function automatic void start_link(inout link_t link, input link_mode_t mode, input int phase);
        int rates [7] = '{2, 3, 5, 8, 20, 40, 150};
        link.mode      = mode;
        link.countdown = phase + 1;
        link.one_in    = rates[below(7)];
    endfunction

    // Grids keep exactly one period between valids, with one in eight left
    // out when missing. Jitter spreads the gap over a third of a period.
    function automatic bit step_link(inout link_t link);
        bit valid;
        valid = 1'b0;
        case (link.mode)
            LINK_GRID, LINK_GRID_MISSING, LINK_JITTER: begin
                link.countdown = link.countdown - 1;
                if (link.countdown <= 0) begin
                    valid          = link.mode != LINK_GRID_MISSING || !chance(8);
                    link.countdown = link.period;
                    if (link.mode == LINK_JITTER) begin
                        link.countdown = link.period - link.period / 3 + int'(below(2 * (link.period / 3) + 1));
                    end
                end
            end
            LINK_SPARSE: valid = chance(link.one_in);
            LINK_BURST:  valid = 1'b1;
            default:     valid = 1'b0;
        endcase
        return valid;
    endfunction

    function automatic string link_name(link_mode_t mode);
        case (mode)
            LINK_GRID:         return "grid";
            LINK_GRID_MISSING: return "grid with gaps";
            LINK_JITTER:       return "jitter";
            LINK_SPARSE:       return "sparse";
            LINK_BURST:        return "burst";
            default:           return "idle";
        endcase
    endfunction

    // ========================================================================
    // Data and configuration words
    // ========================================================================

    typedef enum int {
        DATA_RANDOM,
        DATA_SMALL,
        DATA_EXTREME
    } data_mode_t;

    function automatic data_mode_t pick_data_mode();
        int unsigned roll;
        roll = below(100);
        if (roll < 50) return DATA_RANDOM;
        if (roll < 80) return DATA_SMALL;
        return DATA_EXTREME;
    endfunction

    function automatic logic [15:0] draw_half(data_mode_t mode);
        logic [15:0] extremes [6] = '{16'h7FFF, 16'h8000, 16'h0000, 16'hFFFF, 16'h8001, 16'h7FFE};
        int unsigned bits;
        case (mode)
            DATA_SMALL: begin
                bits = below(13);
                return 16'(int'(below(2 << bits)) - (1 << bits));
            end
            DATA_EXTREME: begin
                if (chance(4)) return 16'(draw());
                return extremes[below(6)];
            end
            default: return 16'(draw());
        endcase
    endfunction

    function automatic logic [31:0] draw_word(data_mode_t mode);
        return {draw_half(mode), draw_half(mode)};
    endfunction

    // Configuration fields lean to their ends and to small values
    function automatic logic [31:0] draw_field(int width);
        logic [31:0] mask;
        int unsigned roll;
        mask = width >= 32 ? 32'hFFFFFFFF : (32'd1 << width) - 32'd1;
        roll = below(100);
        if (roll < 10) return 32'd0;
        if (roll < 20) return 32'd1;
        if (roll < 30) return mask;
        if (roll < 55) return 32'(below(16)) & mask;
        return 32'(draw()) & mask;
    endfunction

    // ========================================================================
    // Enable, reset and episode schedule
    // ========================================================================

    // On times run from inside the initialization to many thousand samples,
    // off times from one cycle up.
    function automatic int enable_on_time();
        int unsigned roll;
        roll = below(100);
        if (roll < 15) return int'(between(1, 400));
        if (roll < 50) return int'(between(400, 4000));
        return int'(between(4000, 40000));
    endfunction

    function automatic int enable_off_time();
        int unsigned roll;
        roll = below(100);
        if (roll < 20) return int'(between(1, 3));
        if (roll < 70) return int'(between(4, 64));
        return int'(between(64, 1000));
    endfunction

    function automatic int reset_length();
        if (chance(3)) return int'(between(1, 3));
        return int'(between(4, 40));
    endfunction

    function automatic int unsigned pick_one_in(int unsigned low, int unsigned middle, int unsigned high);
        int unsigned roll;
        roll = below(3);
        if (roll == 0) return low;
        if (roll == 1) return middle;
        return high;
    endfunction
