// ----------------------------------------------------------------------------
// canceller_slice_compare_tb.sv : canceller slice against its release
// ----------------------------------------------------------------------------

module canceller_slice_compare_tb;

    `include "compare_stimulus.svh"

    // ========================================================================
    // Both versions on one clock
    // ========================================================================

    logic        clk;
    logic        rst_n;
    logic        ref_valid;
    logic [31:0] ref_data;
    logic        rx_valid;
    logic [31:0] rx_data;
    logic        cfg_enable;
    logic        cfg_adapt;
    logic [31:0] cfg_nco_step;
    logic [15:0] cfg_mu;
    logic [31:0] cfg_epsilon;
    logic        scan_en;
    logic [3:0]  scan_in;

    logic        release_cancel_valid;
    logic [31:0] release_cancel_data;
    logic        release_stat_running;
    logic [3:0]  release_scan_out;
    logic        current_cancel_valid;
    logic [31:0] current_cancel_data;
    logic        current_stat_running;
    logic [3:0]  current_scan_out;

    release12_canceller_slice u_release (
        .clk          (clk),
        .rst_n        (rst_n),
        .ref_valid    (ref_valid),
        .ref_data     (ref_data),
        .rx_valid     (rx_valid),
        .rx_data      (rx_data),
        .cancel_valid (release_cancel_valid),
        .cancel_data  (release_cancel_data),
        .cfg_enable   (cfg_enable),
        .cfg_adapt    (cfg_adapt),
        .cfg_nco_step (cfg_nco_step),
        .cfg_mu       (cfg_mu),
        .cfg_epsilon  (cfg_epsilon),
        .stat_running (release_stat_running),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (release_scan_out)
    );

    canceller_slice u_current (
        .clk          (clk),
        .rst_n        (rst_n),
        .ref_valid    (ref_valid),
        .ref_data     (ref_data),
        .rx_valid     (rx_valid),
        .rx_data      (rx_data),
        .cancel_valid (current_cancel_valid),
        .cancel_data  (current_cancel_data),
        .cfg_enable   (cfg_enable),
        .cfg_adapt    (cfg_adapt),
        .cfg_nco_step (cfg_nco_step),
        .cfg_mu       (cfg_mu),
        .cfg_epsilon  (cfg_epsilon),
        .stat_running (current_stat_running),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (current_scan_out)
    );

    initial clk = 1'b0;
    always #1 clk = ~clk;

    // ========================================================================
    // Port comparison
    // ========================================================================

    longint unsigned cycle;
    longint unsigned compared;
    bit              comparing;
    bit              mismatch;

    function automatic void compare_port(string port, logic [31:0] release_value, logic [31:0] current_value);
        if (!mismatch && release_value != current_value) begin
            $display("MISMATCH cycle %0d port %s release12 0x%0h current 0x%0h",
                     cycle, port, release_value, current_value);
            mismatch = 1'b1;
        end
    endfunction

    function automatic void compare_ports();
        compare_port("cancel_valid", 32'(release_cancel_valid), 32'(current_cancel_valid));
        compare_port("cancel_data",  release_cancel_data,       current_cancel_data);
        compare_port("stat_running", 32'(release_stat_running), 32'(current_stat_running));
        compare_port("scan_out",     32'(release_scan_out),     32'(current_scan_out));
    endfunction

    // Output rules of the current partition
    function automatic void check_rules();
        if (!mismatch && !current_cancel_valid && current_cancel_data != 32'd0) begin
            $display("MISMATCH cycle %0d port cancel_data rule \"cancel_data is 0 whenever cancel_valid is low\" current 0x%0h",
                     cycle, current_cancel_data);
            mismatch = 1'b1;
        end
    endfunction

    // ========================================================================
    // Schedule
    // ========================================================================

    link_t           reference_link;
    link_t           receive_link;
    data_mode_t      data_mode;
    bit              zero_when_idle;
    int unsigned     config_one_in;
    int unsigned     adapt_one_in;
    int unsigned     reset_one_in;
    longint unsigned episode_end;
    int              enable_countdown;
    int              reset_countdown;

    // Context for a mismatch and the coverage summary
    longint unsigned last_reset_release;
    longint unsigned last_enable_rise;
    longint unsigned last_config_change;
    bit              last_change_enabled;
    longint unsigned valid_cycles;
    longint unsigned running_cycles;
    longint unsigned resets;
    longint unsigned enable_rises;
    longint unsigned changes_enabled;
    longint unsigned episodes;

    // Both links keep their grids together in most episodes, as in use
    function automatic void start_episode();
        link_mode_t reference_mode;
        link_mode_t receive_mode;
        reference_mode = pick_link_mode();
        receive_mode   = pick_link_mode();
        if (reference_mode == LINK_GRID && chance(2)) receive_mode = chance(3) ? LINK_GRID_MISSING : LINK_GRID;
        start_link(reference_link, reference_mode, int'(below(9)));
        start_link(receive_link, receive_mode, int'(below(36)));
        reference_link.period = 9;
        receive_link.period   = 36;
        data_mode      = pick_data_mode();
        zero_when_idle = chance(2);
        config_one_in  = pick_one_in(40, 600, 8000);
        adapt_one_in   = pick_one_in(60, 3000, 60000);
        reset_one_in   = pick_one_in(0, 3000, 30000);
        episode_end    = cycle + 64'(between(2000, 40000));
        episodes       = episodes + 1;
    endfunction

    function automatic void change_config();
        if (chance(2)) cfg_nco_step = chance(2) ? 32'(draw()) : draw_field(32);
        if (chance(2)) cfg_mu       = chance(5) ? 16'h8000 : 16'(draw_field(16));
        if (chance(2)) cfg_epsilon  = draw_field(32);
        last_config_change  = cycle;
        last_change_enabled = cfg_enable;
        if (cfg_enable) changes_enabled = changes_enabled + 1;
    endfunction

    // A protected configuration changes only from the cycle the enable falls
    // to four cycles before it rises, as software writes it between two
    // CONTROL writes and an AXI reset clears both together.
    function automatic void drive_inputs();
        if (cycle >= episode_end) start_episode();

        // Reset
        if (reset_countdown > 0) begin
            rst_n           = 1'b0;
            reset_countdown = reset_countdown - 1;
        end else begin
            if (!rst_n) last_reset_release = cycle;
            rst_n = 1'b1;
            if (comparing && chance(reset_one_in)) begin
                rst_n           = 1'b0;
                reset_countdown = reset_length() - 1;
                resets          = resets + 1;
            end
        end

        // Enable and configuration
        enable_countdown = enable_countdown - 1;
        if (enable_countdown <= 0) begin
            cfg_enable       = !cfg_enable;
            enable_countdown = cfg_enable ? enable_on_time() : enable_off_time();
            if (cfg_enable) begin
                last_enable_rise = cycle;
                enable_rises     = enable_rises + 1;
            end
        end
        if (protected_config) begin
            if (!cfg_enable && enable_countdown > 4 && chance(8)) change_config();
        end else if (chance(config_one_in)) begin
            change_config();
        end

        if (chance(adapt_one_in)) cfg_adapt = !cfg_adapt;

        // Sample links
        ref_valid = step_link(reference_link);
        rx_valid  = step_link(receive_link);
        ref_data  = zero_when_idle && !ref_valid ? 32'd0 : draw_word(data_mode);
        rx_data   = zero_when_idle && !rx_valid ? 32'd0 : draw_word(data_mode);

        scan_in = 4'(draw());
    endfunction

    // ========================================================================
    // Run
    // ========================================================================

    initial begin
        int pre_reset;
        int first_reset;

        read_settings();
        cycle               = 0;
        compared            = 0;
        comparing           = 1'b0;
        mismatch            = 1'b0;
        episodes            = 0;
        valid_cycles        = 0;
        running_cycles      = 0;
        resets              = 1;
        enable_rises        = 0;
        changes_enabled     = 0;
        last_reset_release  = 0;
        last_enable_rise    = 0;
        last_config_change  = 0;
        last_change_enabled = 1'b0;
        scan_en             = 1'b0;
        rst_n               = 1'b1;
        reset_countdown     = 0;
        cfg_enable          = chance(2);
        enable_countdown    = enable_on_time();
        cfg_adapt           = chance(2);
        cfg_nco_step        = 32'(draw());
        cfg_mu              = 16'(draw_field(16));
        cfg_epsilon         = draw_field(32);
        start_episode();

        // Both copies start from their own power-up values, so ports are
        // compared from the end of the first reset on. The partition's reset
        // comes from flops of the top that power up unknown too, so it takes
        // random values until the first reset.
        pre_reset   = int'(below(17));
        first_reset = int'(between(3, 24));
        if (pre_reset == 0) reset_countdown = first_reset;
        drive_inputs();
        if (pre_reset > 0) rst_n = chance(2);
        while (cycle < run_cycles && !mismatch) begin
            @(negedge clk);
            cycle = cycle + 1;
            if (comparing) begin
                check_rules();
                compare_ports();
                compared       = compared + 1;
                valid_cycles   = valid_cycles + 64'(release_cancel_valid);
                running_cycles = running_cycles + 64'(release_stat_running);
            end
            if (cycle == 64'(pre_reset)) reset_countdown = first_reset;
            if (!comparing && cycle > 64'(pre_reset) && reset_countdown == 0) begin
                comparing = 1'b1;
            end
            drive_inputs();
            if (cycle < 64'(pre_reset)) rst_n = chance(2);
        end

        if (mismatch) begin
            $display("CONTEXT profile %s ref %s rx %s, %0d cycles after reset release, enable %0b since cycle %0d, last configuration change at cycle %0d with enable %0b",
                     profile, link_name(reference_link.mode), link_name(receive_link.mode), cycle - last_reset_release, cfg_enable,
                     last_enable_rise, last_config_change, last_change_enabled);
        end
        $display("COVERAGE %0d episodes, %0d resets, %0d enable rises, %0d configuration changes while enabled, cancel_valid in %0d cycles, stat_running in %0d",
                 episodes, resets, enable_rises, changes_enabled, valid_cycles, running_cycles);
        if (mismatch) $display("RESULT MISMATCH compared %0d cycles", compared);
        else          $display("RESULT EQUAL compared %0d cycles", compared);
        $finish;
    end

endmodule
