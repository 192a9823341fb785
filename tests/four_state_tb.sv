// ----------------------------------------------------------------------------
// four_state_tb.sv : unknown-start reset check of the Duskwing top
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module four_state_tb;

    localparam real         PERIOD_NS      = 0.90422;
    localparam int          RESET_CYCLES   = 16;
    localparam int          RESET_REACH    = 8;
    localparam int          INIT_CYCLES    = 400;
    localparam int          TRAFFIC_FRAMES = 40;
    localparam int          AXI_TIMEOUT    = 100;
    localparam int          ERROR_PRINTS   = 10;
    localparam logic [31:0] ID_VALUE       = 32'h44570001;
    localparam logic [31:0] ALL_ENABLED    = 32'h000001FF;
    localparam logic [31:0] ALL_RUNNING    = 32'h0000001F;

    // ------------------------------------------------------------------------
    // Clock and enables
    // ------------------------------------------------------------------------

    reg     clk   = 1'b0;
    integer cycle = 0;

    always #(PERIOD_NS / 2.0) clk = !clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // clk_axi rises at the end of every even cycle
    wire clk_axi_en = cycle[0] == 1'b0;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    reg         rst_core_n  = 1'b0;
    reg         rst_axi_n   = 1'b0;
    reg         tx_valid    = 1'b0;
    reg  [31:0] tx_data     = 'x;
    reg  [3:0]  rx_valid    = 4'b0000;
    reg  [31:0] rx_data [4];
    wire [3:0]  cancel_valid;
    wire [31:0] cancel_data [4];

    reg         axi_awvalid = 1'b0;
    wire        axi_awready;
    reg  [11:0] axi_awaddr  = 'x;
    reg         axi_wvalid  = 1'b0;
    wire        axi_wready;
    reg  [31:0] axi_wdata   = 'x;
    reg  [3:0]  axi_wstrb   = 'x;
    wire        axi_bvalid;
    reg         axi_bready  = 1'b0;
    wire [1:0]  axi_bresp;
    reg         axi_arvalid = 1'b0;
    wire        axi_arready;
    reg  [11:0] axi_araddr  = 'x;
    wire        axi_rvalid;
    reg         axi_rready  = 1'b0;
    wire [31:0] axi_rdata;
    wire [1:0]  axi_rresp;
    wire [3:0]  scan_out;

    initial begin
        for (int k = 0; k < 4; k++) begin
            rx_data[k] = 'x;
        end
    end

    duskwing dut (
        .clk           (clk),
        .clk_axi_en    (clk_axi_en),
        .rst_core_n    (rst_core_n),
        .rst_axi_n     (rst_axi_n),
        .tx_valid      (tx_valid),
        .tx_data       (tx_data),
        .rx0_valid     (rx_valid[0]),
        .rx0_data      (rx_data[0]),
        .rx1_valid     (rx_valid[1]),
        .rx1_data      (rx_data[1]),
        .rx2_valid     (rx_valid[2]),
        .rx2_data      (rx_data[2]),
        .rx3_valid     (rx_valid[3]),
        .rx3_data      (rx_data[3]),
        .cancel0_valid (cancel_valid[0]),
        .cancel0_data  (cancel_data[0]),
        .cancel1_valid (cancel_valid[1]),
        .cancel1_data  (cancel_data[1]),
        .cancel2_valid (cancel_valid[2]),
        .cancel2_data  (cancel_data[2]),
        .cancel3_valid (cancel_valid[3]),
        .cancel3_data  (cancel_data[3]),
        .axi_awvalid   (axi_awvalid),
        .axi_awready   (axi_awready),
        .axi_awaddr    (axi_awaddr),
        .axi_wvalid    (axi_wvalid),
        .axi_wready    (axi_wready),
        .axi_wdata     (axi_wdata),
        .axi_wstrb     (axi_wstrb),
        .axi_bvalid    (axi_bvalid),
        .axi_bready    (axi_bready),
        .axi_bresp     (axi_bresp),
        .axi_arvalid   (axi_arvalid),
        .axi_arready   (axi_arready),
        .axi_araddr    (axi_araddr),
        .axi_rvalid    (axi_rvalid),
        .axi_rready    (axi_rready),
        .axi_rdata     (axi_rdata),
        .axi_rresp     (axi_rresp),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (4'b0000),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------------

    integer errors   = 0;
    integer checked  = 0;
    integer samples [4];
    reg     checking = 1'b0;

    initial begin
        for (int k = 0; k < 4; k++) begin
            samples[k] = 0;
        end
    end

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= ERROR_PRINTS) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    task automatic known(input string name, input logic [31:0] value);
        if ($isunknown(value)) begin
            fail($sformatf("%s is %0h", name, value));
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            checked = checked + 1;
            for (int k = 0; k < 4; k++) begin
                known($sformatf("cancel%0d_valid", k), cancel_valid[k]);
                if (cancel_valid[k] === 1'b0 && cancel_data[k] !== 32'h0) begin
                    fail($sformatf("cancel%0d_data is %h while valid is low", k, cancel_data[k]));
                end
                if (cancel_valid[k] === 1'b1) begin
                    known($sformatf("cancel%0d_data", k), cancel_data[k]);
                    samples[k] = samples[k] + 1;
                end
            end
            known("axi_awready", axi_awready);
            known("axi_wready", axi_wready);
            known("axi_arready", axi_arready);
            known("axi_bvalid", axi_bvalid);
            known("axi_rvalid", axi_rvalid);
            known("axi_bresp", axi_bresp);
            known("axi_rresp", axi_rresp);
            known("scan_out", scan_out);
        end
    end

    // ------------------------------------------------------------------------
    // AXI4-Lite transfers
    // ------------------------------------------------------------------------

    // Returns at the falling edge before a rising edge of clk_axi
    task automatic before_axi_edge();
        @(negedge clk);
        while (!clk_axi_en) begin
            @(negedge clk);
        end
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                            output logic [1:0] response);
        int edges;
        bit taken;

        before_axi_edge();
        axi_arvalid = 1'b1;
        axi_araddr  = address;
        edges = 0;
        while (axi_arvalid && edges < AXI_TIMEOUT) begin
            taken = axi_arready === 1'b1;
            before_axi_edge();
            edges++;
            if (taken) begin
                axi_arvalid = 1'b0;
                axi_araddr  = 'x;
            end
        end

        axi_rready = 1'b1;
        while (axi_rvalid !== 1'b1 && edges < AXI_TIMEOUT) begin
            before_axi_edge();
            edges++;
        end
        if (edges >= AXI_TIMEOUT) begin
            fail($sformatf("read of %h not done after %0d clk_axi edges", address, AXI_TIMEOUT));
        end
        data     = axi_rdata;
        response = axi_rresp;
        before_axi_edge();
        axi_rready  = 1'b0;
        axi_arvalid = 1'b0;
    endtask

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                             output logic [1:0] response);
        int edges;
        bit address_taken;
        bit data_taken;

        before_axi_edge();
        axi_awvalid = 1'b1;
        axi_awaddr  = address;
        axi_wvalid  = 1'b1;
        axi_wdata   = data;
        axi_wstrb   = 4'hF;
        edges = 0;
        while ((axi_awvalid || axi_wvalid) && edges < AXI_TIMEOUT) begin
            address_taken = axi_awvalid && axi_awready === 1'b1;
            data_taken    = axi_wvalid && axi_wready === 1'b1;
            before_axi_edge();
            edges++;
            if (address_taken) begin
                axi_awvalid = 1'b0;
                axi_awaddr  = 'x;
            end
            if (data_taken) begin
                axi_wvalid = 1'b0;
                axi_wdata  = 'x;
                axi_wstrb  = 'x;
            end
        end

        axi_bready = 1'b1;
        while (axi_bvalid !== 1'b1 && edges < AXI_TIMEOUT) begin
            before_axi_edge();
            edges++;
        end
        if (edges >= AXI_TIMEOUT) begin
            fail($sformatf("write of %h not done after %0d clk_axi edges", address, AXI_TIMEOUT));
        end
        response = axi_bresp;
        before_axi_edge();
        axi_bready  = 1'b0;
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Sample traffic
    // ------------------------------------------------------------------------

    // Sample words come from a fixed sequence, and are unknown between samples.
    reg [31:0] pattern = 32'h1D872B41;

    function automatic logic [31:0] next_word(input logic [31:0] word);
        return {word[30:0], word[31] ^ word[21] ^ word[1] ^ word[0]};
    endfunction

    task automatic traffic(input int frames);
        for (int slot = 0; slot < frames * 36; slot++) begin
            @(negedge clk);
            tx_valid = slot % 9 == 0;
            pattern  = next_word(pattern);
            tx_data  = tx_valid ? pattern : 'x;
            for (int k = 0; k < 4; k++) begin
                rx_valid[k] = slot % 36 == 5 + 7 * k;
                pattern     = next_word(pattern);
                rx_data[k]  = rx_valid[k] ? pattern : 'x;
            end
        end
        @(negedge clk);
        tx_valid = 1'b0;
        tx_data  = 'x;
        rx_valid = 4'b0000;
        for (int k = 0; k < 4; k++) begin
            rx_data[k] = 'x;
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // +no_core_reset and +no_axi_reset leave a reset pin high from the start,
    // so that the check can be seen to fail.
    logic [31:0] data;
    logic [1:0]  response;

    initial begin
        if ($test$plusargs("no_core_reset")) begin
            rst_core_n = 1'b1;
        end
        if ($test$plusargs("no_axi_reset")) begin
            rst_axi_n = 1'b1;
        end

        // Both resets from an unknown start
        repeat (RESET_REACH) @(negedge clk);
        checking = 1'b1;
        repeat (RESET_CYCLES - RESET_REACH) @(negedge clk);
        rst_core_n = 1'b1;
        rst_axi_n  = 1'b1;
        repeat (40) @(negedge clk);

        // Registers after reset
        axi_read(12'h000, data, response);
        if (data !== ID_VALUE || response !== 2'b00) begin
            fail($sformatf("ID read %h, response %b", data, response));
        end
        axi_read(12'h008, data, response);
        if (data !== 32'h0 || response !== 2'b00) begin
            fail($sformatf("STATUS read %h after reset, response %b", data, response));
        end
        for (int k = 0; k < 4; k++) begin
            axi_read(12'h204 + 12'(16 * k), data, response);
            if (data !== 32'h0 || response !== 2'b00) begin
                fail($sformatf("MON_POWER_LO %0d read %h after reset, response %b", k, data, response));
            end
            axi_read(12'h208 + 12'(16 * k), data, response);
            if (data !== 32'h0 || response !== 2'b00) begin
                fail($sformatf("MON_POWER_HI %0d read %h after reset, response %b", k, data, response));
            end
        end

        // Every unit enabled, then traffic on every link
        axi_write(12'h004, ALL_ENABLED, response);
        if (response !== 2'b00) begin
            fail($sformatf("CONTROL write response %b", response));
        end
        repeat (INIT_CYCLES) @(negedge clk);
        axi_read(12'h008, data, response);
        if (data !== ALL_RUNNING || response !== 2'b00) begin
            fail($sformatf("STATUS read %h after enable, response %b", data, response));
        end
        traffic(TRAFFIC_FRAMES);
        repeat (100) @(negedge clk);

        for (int k = 0; k < 4; k++) begin
            if (samples[k] < TRAFFIC_FRAMES - 2) begin
                fail($sformatf("cancel%0d gave %0d samples for %0d frames", k, samples[k], TRAFFIC_FRAMES));
            end
        end
        $display("checked %0d cycles, cancelled samples %0d %0d %0d %0d", checked,
                 samples[0], samples[1], samples[2], samples[3]);
        if (errors == 0) begin
            $display("FOUR STATE PASS");
        end else begin
            $display("%0d errors", errors);
            $display("FOUR STATE FAIL");
        end
        $finish;
    end

endmodule
