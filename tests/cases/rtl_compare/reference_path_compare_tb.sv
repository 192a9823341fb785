// ----------------------------------------------------------------------------
// reference_path_compare_tb.sv : reference partition against its release
// ----------------------------------------------------------------------------

module reference_path_compare_tb;

    `include "compare_stimulus.svh"

    // ========================================================================
    // Both versions on one clock
    // ========================================================================

    logic        clk;
    logic        rst_n;
    logic        tx_valid;
    logic [31:0] tx_data;
    logic        cfg_enable;
    logic [7:0]  cfg_coarse_delay;
    logic [5:0]  cfg_fine_delay;
    logic        scan_en;
    logic [3:0]  scan_in;

    logic        release_ref_valid;
    logic [31:0] release_ref_data;
    logic        release_stat_running;
    logic [3:0]  release_scan_out;
    logic        current_ref_valid;
    logic [31:0] current_ref_data;
    logic        current_stat_running;
    logic [3:0]  current_scan_out;

    release12_reference_path u_release (
        .clk              (clk),
        .rst_n            (rst_n),
        .tx_valid         (tx_valid),
        .tx_data          (tx_data),
        .cfg_enable       (cfg_enable),
        .cfg_coarse_delay (cfg_coarse_delay),
        .cfg_fine_delay   (cfg_fine_delay),
        .ref_valid        (release_ref_valid),
        .ref_data         (release_ref_data),
        .stat_running     (release_stat_running),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (release_scan_out)
    );

    reference_path u_current (
        .clk              (clk),
        .rst_n            (rst_n),
        .tx_valid         (tx_valid),
        .tx_data          (tx_data),
        .cfg_enable       (cfg_enable),
        .cfg_coarse_delay (cfg_coarse_delay),
        .cfg_fine_delay   (cfg_fine_delay),
        .ref_valid        (current_ref_valid),
        .ref_data         (current_ref_data),
        .stat_running     (current_stat_running),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (current_scan_out)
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

    // Release 1.2 can leave a sample on ref_data with ref_valid low on the
    // edge on which a core reset clears the valid, where the current
    // partition holds it at 0. Its data is therefore compared as 0 while its
    // valid is low, and check_rules holds the current data to that.
    function automatic void compare_ports();
        logic [31:0] masked_release_data;
        masked_release_data = release_ref_valid ? release_ref_data : 32'd0;
        compare_port("ref_valid",    32'(release_ref_valid),    32'(current_ref_valid));
        compare_port("ref_data",     masked_release_data,       current_ref_data);
        compare_port("stat_running", 32'(release_stat_running), 32'(current_stat_running));
        compare_port("scan_out",     32'(release_scan_out),     32'(current_scan_out));
    endfunction

    // Output rules of the current partition
    function automatic void check_rules();
        if (!mismatch && !current_ref_valid && current_ref_data != 32'd0) begin
            $display("MISMATCH cycle %0d port ref_data rule \"ref_data is 0 whenever ref_valid is low\" current 0x%0h",
                     cycle, current_ref_data);
            mismatch = 1'b1;
        end
    endfunction

    // ========================================================================
    // Schedule
    // ========================================================================

    link_t           tx_link;
    data_mode_t      data_mode;
    int unsigned     config_one_in;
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

    function automatic void start_episode();
        start_link(tx_link, pick_link_mode(), int'(below(9)));
        tx_link.period = 9;
        data_mode      = pick_data_mode();
        config_one_in  = pick_one_in(40, 600, 8000);
        reset_one_in   = pick_one_in(0, 3000, 30000);
        episode_end    = cycle + 64'(between(2000, 40000));
        episodes       = episodes + 1;
    endfunction

    function automatic void change_config();
        if (chance(2)) cfg_coarse_delay = chance(3) ? 8'(between(248, 255)) : 8'(draw_field(8));
        if (chance(2)) cfg_fine_delay   = 6'(draw_field(6));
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

        // Transmit link
        tx_valid = step_link(tx_link);
        tx_data  = draw_word(data_mode);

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
        cfg_coarse_delay    = 8'(draw_field(8));
        cfg_fine_delay      = 6'(draw_field(6));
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
            // The rules go first, so that a sample on ref_data with its
            // valid low is reported as a broken rule and not as a
            // difference from release 1.2's masked data.
            if (comparing) begin
                check_rules();
                compare_ports();
                compared       = compared + 1;
                valid_cycles   = valid_cycles + 64'(release_ref_valid);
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
            $display("CONTEXT profile %s tx %s, %0d cycles after reset release, enable %0b since cycle %0d, last configuration change at cycle %0d with enable %0b",
                     profile, link_name(tx_link.mode), cycle - last_reset_release, cfg_enable,
                     last_enable_rise, last_config_change, last_change_enabled);
        end
        $display("COVERAGE %0d episodes, %0d resets, %0d enable rises, %0d configuration changes while enabled, ref_valid in %0d cycles, stat_running in %0d",
                 episodes, resets, enable_rises, changes_enabled, valid_cycles, running_cycles);
        if (mismatch) $display("RESULT MISMATCH compared %0d cycles", compared);
        else          $display("RESULT EQUAL compared %0d cycles", compared);
        $finish;
    end

endmodule
