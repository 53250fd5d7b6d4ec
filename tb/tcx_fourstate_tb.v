`timescale 1ns/1fs

module tcx_fourstate_tb;

    localparam MINIMUM_RESET_NS = 32;
    localparam REPORT_LIMIT = 20;

    // clocks
    reg core_clk = 1'b0;
    reg axi_clk = 1'b0;
    reg [3:0] rx_clk = 4'd0;

    always #0.5 begin
        core_clk = ~core_clk;
        if (core_clk)
            axi_clk = ~axi_clk;
    end

    // rx clocks run 300 ppm fast, each from its own phase
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_rx_clock
            initial begin
                #(0.13 + 0.21 * lane);
                forever #0.49985 rx_clk[lane] = ~rx_clk[lane];
            end
        end
    endgenerate

    // inputs, every one known from time 0
    reg core_rst_n = 1'b0;
    reg axi_rst_n = 1'b0;
    reg [3:0] rx_rst_n;
    reg [255:0] rx_data [0:3];
    reg [15:0] rx_flags [0:3];
    reg [3:0] rx_valid = 4'd0;
    reg rec_ready = 1'b1;
    reg [63:0] ts_value = 64'h0000_0000_0000_FF00;

    reg [11:0] s_axi_awaddr = 12'd0;
    reg s_axi_awvalid = 1'b0;
    reg [31:0] s_axi_wdata = 32'd0;
    reg [3:0] s_axi_wstrb = 4'd0;
    reg s_axi_wvalid = 1'b0;
    reg s_axi_bready = 1'b1;
    reg [11:0] s_axi_araddr = 12'd0;
    reg s_axi_arvalid = 1'b0;
    reg s_axi_rready = 1'b1;

    reg test_mode = 1'b0;
    reg scan_en = 1'b0;
    reg [55:0] scan_in = 56'd0;

    integer channel;

    // with +without_rx_reset the capture resets stay released from time 0, so only the core reset clears the rx sides
    initial begin
        rx_rst_n = $test$plusargs("without_rx_reset") ? 4'hF : 4'h0;
        for (channel = 0; channel < 4; channel = channel + 1) begin
            rx_data[channel] = 256'd0;
            rx_flags[channel] = 16'd0;
        end
    end

    always @(posedge core_clk) begin
        ts_value <= ts_value + 64'd1;
    end

    // outputs
    wire [511:0] rec_data;
    wire rec_valid;
    wire s_axi_awready;
    wire s_axi_wready;
    wire [1:0] s_axi_bresp;
    wire s_axi_bvalid;
    wire s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0] s_axi_rresp;
    wire s_axi_rvalid;
    wire [55:0] scan_out;

    tcx dut (
        .rx_clk0      (rx_clk[0]),
        .rx0_rst_n    (rx_rst_n[0]),
        .rx0_data     (rx_data[0]),
        .rx0_flags    (rx_flags[0]),
        .rx0_valid    (rx_valid[0]),
        .rx_clk1      (rx_clk[1]),
        .rx1_rst_n    (rx_rst_n[1]),
        .rx1_data     (rx_data[1]),
        .rx1_flags    (rx_flags[1]),
        .rx1_valid    (rx_valid[1]),
        .rx_clk2      (rx_clk[2]),
        .rx2_rst_n    (rx_rst_n[2]),
        .rx2_data     (rx_data[2]),
        .rx2_flags    (rx_flags[2]),
        .rx2_valid    (rx_valid[2]),
        .rx_clk3      (rx_clk[3]),
        .rx3_rst_n    (rx_rst_n[3]),
        .rx3_data     (rx_data[3]),
        .rx3_flags    (rx_flags[3]),
        .rx3_valid    (rx_valid[3]),
        .rec_data     (rec_data),
        .rec_valid    (rec_valid),
        .rec_ready    (rec_ready),
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .axi_clk      (axi_clk),
        .axi_rst_n    (axi_rst_n),
        .ts_value     (ts_value),
        .s_axi_awaddr (s_axi_awaddr),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_wdata  (s_axi_wdata),
        .s_axi_wstrb  (s_axi_wstrb),
        .s_axi_wvalid (s_axi_wvalid),
        .s_axi_wready (s_axi_wready),
        .s_axi_bresp  (s_axi_bresp),
        .s_axi_bvalid (s_axi_bvalid),
        .s_axi_bready (s_axi_bready),
        .s_axi_araddr (s_axi_araddr),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_rdata  (s_axi_rdata),
        .s_axi_rresp  (s_axi_rresp),
        .s_axi_rvalid (s_axi_rvalid),
        .s_axi_rready (s_axi_rready),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // partition alone, fed with the stream of channel 0
    // its core reset comes through the library synchronizer, as the top sends it
    wire partition_core_rst;
    reg partition_resync = 1'b0;
    reg partition_enable = 1'b0;
    wire [255:0] partition_out_data;
    wire partition_out_valid;
    wire partition_resync_ack;
    wire partition_active;
    wire partition_evt_beat;
    wire [1:0] partition_evt_tlp;
    wire [1:0] partition_evt_hit;
    wire [1:0] partition_evt_repeat;
    wire partition_evt_loss;
    wire partition_evt_framing;
    wire [11:0] partition_scan_out;

    tcx_reset_sync u_partition_reset_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .rst  (partition_core_rst)
    );

    tcx_ch partition (
        .rx_clk       (rx_clk[0]),
        .rx_rst_n     (rx_rst_n[0]),
        .rx_data      (rx_data[0]),
        .rx_flags     (rx_flags[0]),
        .rx_valid     (rx_valid[0]),
        .core_clk     (core_clk),
        .core_rst     (partition_core_rst),
        .out_data     (partition_out_data),
        .out_valid    (partition_out_valid),
        .resync       (partition_resync),
        .resync_ack   (partition_resync_ack),
        .active       (partition_active),
        .cfg_enable   (partition_enable),
        .cfg_cut_len  (3'd2),
        .cfg_age_limit(3'd2),
        .evt_beat     (partition_evt_beat),
        .evt_tlp      (partition_evt_tlp),
        .evt_hit      (partition_evt_hit),
        .evt_repeat   (partition_evt_repeat),
        .evt_loss     (partition_evt_loss),
        .evt_framing  (partition_evt_framing),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (12'd0),
        .scan_out     (partition_scan_out)
    );

    // output checks
    // every output of the top other than rec_data and s_axi_rdata steers a handshake, a response or the scan
    // path, and is checked at every rising core_clk edge from the release of the first resets to the end, the
    // later single resets included. The partition's outputs other than out_data are checked the same way.
    // data outputs are checked only at edges where their valid is high, because a receiver ignores them
    // otherwise and their registers have no reset.
    reg checking = 1'b0;
    integer edges_checked = 0;
    integer unknown_count = 0;
    integer words_taken = 0;
    integer partition_slots = 0;

    task expect_known;
        input [8*20-1:0] name;
        input [511:0] value;
        begin
            if (^value === 1'bx) begin
                unknown_count = unknown_count + 1;
                if (unknown_count <= REPORT_LIMIT)
                    $display("unknown output %0s at %0.3f ns", name, $realtime);
            end
        end
    endtask

    always @(posedge core_clk) begin
        if (checking) begin
            edges_checked = edges_checked + 1;
            if (rec_valid === 1'b1 && rec_ready === 1'b1)
                words_taken = words_taken + 1;
            if (partition_out_valid === 1'b1)
                partition_slots = partition_slots + 1;

            // top
            expect_known("rec_valid", rec_valid);
            expect_known("s_axi_awready", s_axi_awready);
            expect_known("s_axi_wready", s_axi_wready);
            expect_known("s_axi_bvalid", s_axi_bvalid);
            expect_known("s_axi_bresp", s_axi_bresp);
            expect_known("s_axi_arready", s_axi_arready);
            expect_known("s_axi_rvalid", s_axi_rvalid);
            expect_known("s_axi_rresp", s_axi_rresp);
            expect_known("scan_out", scan_out);
            if (rec_valid === 1'b1)
                expect_known("rec_data", rec_data);
            if (s_axi_rvalid === 1'b1)
                expect_known("s_axi_rdata", s_axi_rdata);

            // partition
            expect_known("out_valid", partition_out_valid);
            expect_known("resync_ack", partition_resync_ack);
            expect_known("active", partition_active);
            expect_known("evt_beat", partition_evt_beat);
            expect_known("evt_tlp", partition_evt_tlp);
            expect_known("evt_hit", partition_evt_hit);
            expect_known("evt_repeat", partition_evt_repeat);
            expect_known("evt_loss", partition_evt_loss);
            expect_known("evt_framing", partition_evt_framing);
            expect_known("partition scan_out", partition_scan_out);
            if (partition_out_valid === 1'b1)
                expect_known("out_data", partition_out_data);
        end
    end

    // capture stimulus
    // six beats a burst, three TLPs twice over, the third crossing into the next beat. The repeat gives
    // dictionary hits and payload repeats.
    reg [271:0] burst [0:5];
    integer burst_sent [0:3];
    integer burst_length [0:3];
    integer beats_sent = 0;

    function [31:0] header;
        input integer which;
        input integer lane_number;
        begin
            header = 32'h4000_0001 ^ (which << 20) ^ (lane_number << 8);
        end
    endfunction

    task build_burst;
        input integer lane_number;
        reg [255:0] data;
        reg [15:0] flags;
        integer copy;
        begin
            for (copy = 0; copy < 2; copy = copy + 1) begin
                // a 3-dword header with two payload dwords in dwords 0 to 6
                data = {32'h0, 32'hC0DE_0000, 32'h1234_5678, 32'h8765_4321, 32'h0100_0000 + lane_number,
                        header(1, lane_number) | 32'h0000_0F00, header(0, lane_number), 32'hFB00_0001};
                flags = {8'b0100_0000, 8'b0000_0001};
                burst[3 * copy] = {flags, data};

                // a header-only TLP in dwords 0 to 4, and a TLP from dword 5 into the next beat
                data = {32'h0000_0002, 32'h2000_0002, 32'hFB00_0003, 32'hC0DE_0001, 32'h0000_0010,
                        32'h0200_0000 + lane_number, 32'h0000_000F, 32'hFB00_0002};
                flags = {8'b0001_0000, 8'b0010_0001};
                burst[3 * copy + 1] = {flags, data};

                data = {32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'hC0DE_0002, 32'h5555_AAAA, 32'h0300_0000 + lane_number};
                flags = {8'b0000_0100, 8'b0000_0000};
                burst[3 * copy + 2] = {flags, data};
            end
        end
    endtask

    // the driver of each channel changes its inputs at its own rx edges
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_driver
            localparam [271:0] TOKEN_MARK = 32'h0000_0100 * lane;

            initial begin
                burst_sent[lane] = 0;
                burst_length[lane] = 0;
            end

            always @(posedge rx_clk[lane]) begin
                if (burst_sent[lane] < burst_length[lane]) begin
                    {rx_flags[lane], rx_data[lane]} <= burst[burst_sent[lane]] ^ TOKEN_MARK;
                    rx_valid[lane] <= 1'b1;
                    burst_sent[lane] = burst_sent[lane] + 1;
                    beats_sent = beats_sent + 1;
                end else begin
                    rx_flags[lane] <= 16'd0;
                    rx_data[lane] <= 256'd0;
                    rx_valid[lane] <= 1'b0;
                end
            end
        end
    endgenerate

    // the counts change with nonblocking assignments, so an rx edge in the same time step still sees the old ones
    task send_bursts;
        begin
            @(negedge core_clk);
            for (channel = 0; channel < 4; channel = channel + 1) begin
                burst_sent[channel] <= 0;
                burst_length[channel] <= 6;
            end
        end
    endtask

    task wait_core;
        input integer cycles;
        begin
            repeat (cycles) @(posedge core_clk);
        end
    endtask

    // register master, driving at the falling edge of axi_clk and sampling at the rising edge
    integer waited;

    task axi_write;
        input [11:0] address;
        input [31:0] data;
        begin
            @(negedge axi_clk);
            s_axi_awaddr = address;
            s_axi_wdata = data;
            s_axi_wstrb = 4'hF;
            s_axi_awvalid = 1'b1;
            s_axi_wvalid = 1'b1;
            waited = 0;
            @(posedge axi_clk);
            while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1)) begin
                waited = waited + 1;
                if (waited > 50)
                    $fatal(1, "FOURSTATE FAIL: write to %03h not accepted", address);
                @(posedge axi_clk);
            end
            @(negedge axi_clk);
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            @(posedge axi_clk);
            while (s_axi_bvalid !== 1'b1) begin
                waited = waited + 1;
                if (waited > 50)
                    $fatal(1, "FOURSTATE FAIL: write to %03h got no response", address);
                @(posedge axi_clk);
            end
        end
    endtask

    task axi_read;
        input [11:0] address;
        begin
            @(negedge axi_clk);
            s_axi_araddr = address;
            s_axi_arvalid = 1'b1;
            waited = 0;
            @(posedge axi_clk);
            while (s_axi_arready !== 1'b1) begin
                waited = waited + 1;
                if (waited > 50)
                    $fatal(1, "FOURSTATE FAIL: read of %03h not accepted", address);
                @(posedge axi_clk);
            end
            @(negedge axi_clk);
            s_axi_arvalid = 1'b0;
            @(posedge axi_clk);
            while (s_axi_rvalid !== 1'b1) begin
                waited = waited + 1;
                if (waited > 50)
                    $fatal(1, "FOURSTATE FAIL: read of %03h got no data", address);
                @(posedge axi_clk);
            end
            $display("read %03h = %h at %0.3f ns", address, s_axi_rdata, $realtime);
        end
    endtask

    task configure;
        begin
            axi_write(12'h004, 32'h0000_020F);
            for (channel = 0; channel < 4; channel = channel + 1)
                axi_write(12'h010 + 4 * channel, 32'd2);
            partition_enable = 1'b1;
        end
    endtask

    // a single reset of minimum length, in mid-traffic
    task reset_alone;
        input integer which;
        begin
            send_bursts;
            wait_core(3);
            #0.3;
            case (which)
                0: core_rst_n = 1'b0;
                1: axi_rst_n = 1'b0;
                default: rx_rst_n[which - 2] = 1'b0;
            endcase
            #(MINIMUM_RESET_NS);
            case (which)
                0: core_rst_n = 1'b1;
                1: axi_rst_n = 1'b1;
                default: rx_rst_n[which - 2] = 1'b1;
            endcase
            wait_core(4);
            if (which == 1)
                configure;
            axi_read(12'h100);
            wait_core(60);
        end
    endtask

    // resync handshake of the partition alone
    always @(posedge core_clk) begin
        if (partition_resync & partition_resync_ack)
            partition_resync <= 1'b0;
    end

    // sequence
    integer reset_index;

    initial begin
        build_burst(0);

        // the run means nothing unless the design starts unknown
        #0.1;
        if (rec_valid !== 1'bx || partition_out_valid !== 1'bx)
            $fatal(1, "FOURSTATE FAIL: outputs known before the first clock edge, registers were not left unknown");

        // every reset asserted from time 0 for exactly the minimum length, then released together
        #(MINIMUM_RESET_NS - 0.1);
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
        rx_rst_n = 4'hF;
        checking = 1'b1;

        wait_core(40);
        axi_read(12'h000);
        configure;
        axi_read(12'h008);
        wait_core(10);

        send_bursts;
        wait_core(20);
        rec_ready <= 1'b0;
        wait_core(5);
        rec_ready <= 1'b1;
        wait_core(60);
        axi_read(12'h100);
        axi_read(12'h104);

        partition_resync <= 1'b1;
        wait_core(20);

        for (reset_index = 0; reset_index < 6; reset_index = reset_index + 1)
            reset_alone(reset_index);

        $display("checked %0d edges, %0d beats sent, %0d words taken, %0d partition slots, %0d unknown output samples",
                 edges_checked, beats_sent, words_taken, partition_slots, unknown_count);
        if (unknown_count != 0)
            $fatal(1, "FOURSTATE FAIL");
        if (beats_sent == 0 || words_taken == 0 || partition_slots == 0 || edges_checked < 500)
            $fatal(1, "FOURSTATE FAIL: too little was run");
        $display("FOURSTATE PASS");
        $finish;
    end

    initial begin
        #20000;
        $fatal(1, "FOURSTATE FAIL: watchdog");
    end

endmodule
