`timescale 1ns/1fs

module tcx_latency_tb;

    localparam LIMIT_CYCLES = 18;
    localparam AREA_BYTES = 28;

    // clocks
    reg core_clk = 1'b0;
    reg axi_clk = 1'b0;
    reg [3:0] rx_clk = 4'd0;

    always #0.5 begin
        core_clk = ~core_clk;
        if (core_clk)
            axi_clk = ~axi_clk;
    end

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_rx_clock
            initial begin
                #(0.17 + 0.19 * lane);
                forever #0.49985 rx_clk[lane] = ~rx_clk[lane];
            end
        end
    endgenerate

    // inputs
    reg core_rst_n = 1'b0;
    reg axi_rst_n = 1'b0;
    reg [3:0] rx_rst_n = 4'd0;
    reg [255:0] rx_data [0:3];
    reg [15:0] rx_flags [0:3];
    reg [3:0] rx_valid = 4'd0;
    reg rec_ready = 1'b1;
    reg [63:0] ts_value = 64'd0;

    reg [11:0] s_axi_awaddr = 12'd0;
    reg s_axi_awvalid = 1'b0;
    reg [31:0] s_axi_wdata = 32'd0;
    reg [3:0] s_axi_wstrb = 4'd0;
    reg s_axi_wvalid = 1'b0;
    reg s_axi_bready = 1'b1;
    reg [11:0] s_axi_araddr = 12'd0;
    reg s_axi_arvalid = 1'b0;
    reg s_axi_rready = 1'b1;

    always @(posedge core_clk) begin
        ts_value <= ts_value + 64'd1;
    end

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
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (56'd0),
        .scan_out     (scan_out)
    );

    // probes
    // a beat is read at an edge where the read strobe is high and the partition's gate enable, which the
    // gate latches through the low phase, lets the edge through.
    wire [3:0] buffer_read = {dut.u_ch3.u_elastic_buffer.read, dut.u_ch2.u_elastic_buffer.read,
                              dut.u_ch1.u_elastic_buffer.read, dut.u_ch0.u_elastic_buffer.read};
    wire [3:0] partition_gate = {dut.u_ch3.gate_enable, dut.u_ch2.gate_enable,
                                 dut.u_ch1.gate_enable, dut.u_ch0.gate_enable};
    wire [1023:0] beat_data = {dut.u_ch3.beat_data, dut.u_ch2.beat_data, dut.u_ch1.beat_data, dut.u_ch0.beat_data};
    wire [3:0] partition_valid = {dut.u_ch3.out_valid, dut.u_ch2.out_valid, dut.u_ch1.out_valid, dut.u_ch0.out_valid};
    wire [3:0] staging_empty = {dut.u_staging3.queue_idle & ~dut.u_staging3.head_valid,
                                dut.u_staging2.queue_idle & ~dut.u_staging2.head_valid,
                                dut.u_staging1.queue_idle & ~dut.u_staging1.head_valid,
                                dut.u_staging0.queue_idle & ~dut.u_staging0.head_valid};

    // the east output register (rec_data and rec_valid in u_output) takes a word at an edge of its gated clock
    // where load is high and a word is offered from the skid buffer or the arbiter
    wire output_load = dut.output_clock_on & dut.u_output.load & (dut.u_output.skid_occupied | dut.u_output.word_valid);
    wire [511:0] output_word = dut.u_output.next_word;

    // capture driver
    // the sequence fills the beats and then starts the send with nonblocking assignments, so an rx edge in the
    // same time step still sees the previous count.
    reg [271:0] beats [0:3];
    integer send_lane = 0;
    integer send_index = 0;
    integer send_count = 0;
    integer channel;

    initial begin
        for (channel = 0; channel < 4; channel = channel + 1) begin
            rx_data[channel] = 256'd0;
            rx_flags[channel] = 16'd0;
        end
    end

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_driver
            always @(posedge rx_clk[lane]) begin
                if (send_lane == lane && send_index < send_count) begin
                    {rx_flags[lane], rx_data[lane]} <= beats[send_index];
                    rx_valid[lane] <= 1'b1;
                    send_index = send_index + 1;
                end else begin
                    {rx_flags[lane], rx_data[lane]} <= 272'd0;
                    rx_valid[lane] <= 1'b0;
                end
            end
        end
    endgenerate

    // measurement state
    integer cycle = 0;
    integer stall_cycles = 0;
    reg armed = 1'b0;
    integer target_lane = 0;
    integer completion_beat = 0;
    integer reads_seen = 0;
    integer read_edge = -1;
    integer first_edge = -1;
    integer partition_edge = -1;
    integer last_edge = -1;
    integer slots_left = 0;
    reg [2:0] expect_kind;
    reg [5:0] expect_mask;
    reg expect_repeat;
    reg [2:0] expect_cut;
    reg expect_long;
    reg [7:0] expect_hash;
    reg [15:0] expect_field0;
    reg expect_gap;
    reg staging_was_empty;
    reg [511:0] pending_word;
    reg pending_check = 1'b0;
    reg beat_check = 1'b0;
    integer failures = 0;

    // slot and record decoding
    reg [255:0] slot;
    reg [23:0] record_header;
    integer record_length;
    integer slot_index;
    integer position;

    function [7:0] area_byte;
        input [255:0] slot_value;
        input integer index;
        begin
            area_byte = slot_value[8 * (4 + index) +: 8];
        end
    endfunction

    function integer popcount;
        input [5:0] value;
        integer bit_index;
        begin
            popcount = 0;
            for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1)
                popcount = popcount + value[bit_index];
        end
    endfunction

    task fail;
        input [8*60-1:0] message;
        begin
            failures = failures + 1;
            $display("LATENCY FAIL: %0s, channel %0d at %0.3f ns", message, target_lane, $realtime);
        end
    endtask

    task take_first_slot;
        begin
            first_edge = cycle;
            position = slot[20:16];
            if (expect_gap) begin
                record_header = {area_byte(slot, position + 2), area_byte(slot, position + 1), area_byte(slot, position)};
                if (record_header != 24'h000003)
                    fail("no gap record ahead of the record after an enable");
                position = position + 3;
            end
            if (position > AREA_BYTES - 3) begin
                fail("record header does not start in the first slot");
            end else begin
                record_header = {area_byte(slot, position + 2), area_byte(slot, position + 1), area_byte(slot, position)};
                if (record_header[1:0] != expect_kind[1:0] || record_header[7:2] != expect_mask
                    || record_header[8] != expect_repeat || record_header[19:17] != expect_cut
                    || record_header[20] != expect_long || record_header[16:9] != {expect_hash[6:0], expect_hash[7]}
                    || record_header[23:21] != 3'd0) begin
                    $display("record header %h at byte %0d, expected kind %0d mask %h repeat %0d cut %0d long %0d hash %h",
                             record_header, position, expect_kind, expect_mask, expect_repeat, expect_cut, expect_long,
                             expect_hash);
                    fail("record header differs from the TLP sent");
                end
                if (expect_mask[0] && position + 4 < AREA_BYTES
                    && {area_byte(slot, position + 4), area_byte(slot, position + 3)} != expect_field0)
                    fail("field 0 differs from the TLP sent");
                record_length = 3 + 2 * popcount(record_header[7:2]) + 4 * record_header[20]
                              + 4 * record_header[19:17] * (1 - record_header[8]);
                slots_left = (position + record_length - 1) / AREA_BYTES;
                if (slots_left == 0)
                    last_edge = cycle;
            end
        end
    endtask

    // per-edge work
    // every probe is read at the rising edge, before the edge's own updates, so it shows what the edge takes.
    always @(posedge core_clk) begin
        cycle = cycle + 1;

        if (armed && buffer_read[target_lane] && partition_gate[target_lane]) begin
            if (reads_seen == completion_beat) begin
                read_edge = cycle;
                staging_was_empty = staging_empty[target_lane];
                beat_check = 1'b1;
            end
            reads_seen = reads_seen + 1;
        end

        // out_valid seen high before this edge was loaded at the edge before
        if (armed && read_edge >= 0 && partition_edge < 0 && partition_valid[target_lane])
            partition_edge = cycle - 1;

        if (armed && read_edge >= 0 && output_load) begin
            for (slot_index = 0; slot_index < 2; slot_index = slot_index + 1) begin
                slot = output_word[256 * slot_index +: 256];
                if (slot[26:24] == 3'd1 && slot[23:22] == target_lane[1:0]) begin
                    if (first_edge < 0) begin
                        take_first_slot;
                    end else if (last_edge < 0 && slots_left > 0) begin
                        slots_left = slots_left - 1;
                        if (slots_left == 0)
                            last_edge = cycle;
                    end
                end
            end
            pending_word = output_word;
            pending_check = 1'b1;
        end

        if (stall_cycles > 0 && armed && read_edge >= 0 && cycle >= read_edge + stall_cycles)
            rec_ready <= 1'b1;
    end

    // the read register must hold the completing beat, and the port every word that the probe saw loaded
    always @(negedge core_clk) begin
        if (beat_check) begin
            beat_check = 1'b0;
            if (beat_data[256 * target_lane +: 256] !== beats[completion_beat][255:0])
                fail("the read counted is not the completing beat");
        end
        if (pending_check) begin
            pending_check = 1'b0;
            if (rec_valid !== 1'b1 || rec_data !== pending_word)
                fail("output port does not show the word the register loaded");
        end
    end

    task wait_core;
        input integer cycles;
        begin
            repeat (cycles) @(posedge core_clk);
        end
    endtask

    // register master, driving at the falling edge of axi_clk and sampling at the rising edge
    integer waited;
    reg [31:0] read_value;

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
                    $fatal(1, "LATENCY FAIL: write to %03h not accepted", address);
                @(posedge axi_clk);
            end
            @(negedge axi_clk);
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            @(posedge axi_clk);
            while (s_axi_bvalid !== 1'b1) begin
                waited = waited + 1;
                if (waited > 50)
                    $fatal(1, "LATENCY FAIL: write to %03h got no response", address);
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
                    $fatal(1, "LATENCY FAIL: read of %03h not accepted", address);
                @(posedge axi_clk);
            end
            @(negedge axi_clk);
            s_axi_arvalid = 1'b0;
            @(posedge axi_clk);
            while (s_axi_rvalid !== 1'b1) begin
                waited = waited + 1;
                if (waited > 50)
                    $fatal(1, "LATENCY FAIL: read of %03h got no data", address);
                @(posedge axi_clk);
            end
            read_value = s_axi_rdata;
        end
    endtask

    // TLP building
    // the record's entry index is chosen directly: header dword 1 bits 31:24 cancel the type byte in the
    // hash, so every key of a channel gets its own entry and a new key never meets a valid one.
    reg [31:0] stream_dword [0:31];
    reg [31:0] stream_start;
    reg [31:0] stream_end;
    integer dword_index;
    integer beat_index;
    integer completion_dword;
    integer last_dword;

    task build_tlp;
        input integer start;
        input [31:0] dw0;
        input [31:0] dw1;
        input [31:0] dw2;
        input [31:0] dw3;
        input integer payload;
        input integer cut;
        input [31:0] payload_base;
        integer header_dwords;
        begin
            for (dword_index = 0; dword_index < 32; dword_index = dword_index + 1)
                stream_dword[dword_index] = 32'd0;
            stream_start = 32'd0;
            stream_end = 32'd0;
            header_dwords = dw0[29] ? 4 : 3;

            stream_dword[start] = 32'hFB00_0000 | start;
            stream_start[start] = 1'b1;
            stream_dword[start + 1] = dw0;
            stream_dword[start + 2] = dw1;
            stream_dword[start + 3] = dw2;
            if (dw0[29])
                stream_dword[start + 4] = dw3;
            for (dword_index = 0; dword_index < payload; dword_index = dword_index + 1)
                stream_dword[start + header_dwords + 1 + dword_index] = payload_base + 32'h0101_0101 * dword_index;
            last_dword = start + header_dwords + payload + 1;
            stream_dword[last_dword] = 32'hC0DE_0000 | start;
            stream_end[last_dword] = 1'b1;

            // the record can be formed at the last cut dword, the last header dword or the end dword
            if (cut == 0)
                completion_dword = start + header_dwords;
            else if (payload >= cut)
                completion_dword = start + header_dwords + cut;
            else
                completion_dword = last_dword;
            completion_beat = completion_dword / 8;

            for (beat_index = 0; beat_index <= last_dword / 8; beat_index = beat_index + 1) begin
                for (dword_index = 0; dword_index < 8; dword_index = dword_index + 1) begin
                    beats[beat_index][32 * dword_index +: 32] = stream_dword[8 * beat_index + dword_index];
                    beats[beat_index][256 + dword_index] = stream_start[8 * beat_index + dword_index];
                    beats[beat_index][264 + dword_index] = stream_end[8 * beat_index + dword_index];
                end
            end
            send_count <= last_dword / 8 + 1;
        end
    endtask

    // filler traffic on another channel, used only when rec_ready is held low
    task send_filler;
        input integer lane_number;
        begin
            build_tlp(0, 32'h4000_0001, 32'h0100_0000, 32'h0, 32'h0, 1, 1, 32'h5A5A_5A5A);
            send_lane <= lane_number;
            send_index <= 0;
            waited = 0;
            while (rec_valid !== 1'b1) begin
                waited = waited + 1;
                if (waited > 100)
                    $fatal(1, "LATENCY FAIL: filler word not seen");
                @(posedge core_clk);
            end
        end
    endtask

    // results
    integer minimum [0:3][0:1];
    integer maximum [0:3][0:1];
    integer last_maximum [0:3][0:1];
    integer measured = 0;

    // one lone TLP, measured from the read of the beat that completes it to the load of its record's first slot
    task measure;
        input integer lane_number;
        input integer pass;
        input [8*10-1:0] name;
        input integer start;
        input integer key;
        input integer tag;
        input integer long;
        input integer payload;
        input integer cut;
        input [31:0] payload_base;
        input [5:0] mask;
        input repeat_flag;
        input after_enable;
        reg [31:0] dw0;
        reg [31:0] dw1;
        reg [31:0] dw2;
        reg [7:0] hash;
        integer latency;
        integer last_latency;
        begin
            hash = {pass[0], key[4:0], 2'b01};
            dw0 = long ? 32'h6000_0004 : 32'h4000_0002;
            dw1 = {hash ^ dw0[31:24], 8'h00, tag[7:0], 8'h0F};
            dw2 = 32'h1000_0000 | (lane_number << 16) | (key << 4);

            axi_write(12'h010 + 4 * lane_number, cut);
            if (after_enable) begin
                axi_write(12'h004, {21'd0, pass ? 3'd4 : 3'd2, 4'd0, 4'hF & ~(4'd1 << lane_number)});
                waited = 0;
                read_value = 32'hF;
                while (read_value[lane_number]) begin
                    waited = waited + 1;
                    if (waited > 50)
                        $fatal(1, "LATENCY FAIL: channel %0d did not stop", lane_number);
                    axi_read(12'h008);
                end
                axi_write(12'h004, {21'd0, pass ? 3'd4 : 3'd2, 4'd0, 4'hF});
                wait_core(12);
            end
            if (stall_cycles > 0) begin
                rec_ready <= 1'b0;
                send_filler((lane_number + 1) % 4);
            end

            // arm, then start the send
            @(posedge core_clk);
            target_lane = lane_number;
            reads_seen = 0;
            read_edge = -1;
            first_edge = -1;
            partition_edge = -1;
            last_edge = -1;
            slots_left = 0;
            expect_kind = 3'd1;
            expect_mask = mask;
            expect_repeat = repeat_flag;
            expect_cut = (payload < cut) ? payload : cut;
            expect_long = long;
            expect_hash = hash;
            expect_field0 = dw0[15:0];
            expect_gap = after_enable;
            build_tlp(start, dw0, dw1, dw2, 32'h0000_1000 * key, payload, cut, payload_base);
            armed = 1'b1;
            send_lane <= lane_number;
            send_index <= 0;

            waited = 0;
            while (last_edge < 0) begin
                waited = waited + 1;
                if (waited > 200)
                    $fatal(1, "LATENCY FAIL: record of channel %0d %0s not seen (read edge %0d, first slot edge %0d)",
                           lane_number, name, read_edge, first_edge);
                @(posedge core_clk);
            end
            armed = 1'b0;

            latency = first_edge - read_edge;
            last_latency = last_edge - read_edge;
            measured = measured + 1;
            $display("channel %0d age %0d %-10s read at edge %0d, partition output %0d, first slot %0d, last slot %0d: %0d cycles (last slot %0d)",
                     lane_number, pass ? 4 : 2, name, read_edge, partition_edge - read_edge, first_edge - read_edge,
                     last_edge - read_edge, latency, last_latency);
            if (!staging_was_empty)
                fail("staging was not empty at the read");
            if (latency > LIMIT_CYCLES)
                fail("latency above the limit");
            if (latency < minimum[lane_number][pass])
                minimum[lane_number][pass] = latency;
            if (latency > maximum[lane_number][pass])
                maximum[lane_number][pass] = latency;
            if (last_latency > last_maximum[lane_number][pass])
                last_maximum[lane_number][pass] = last_latency;

            // drain
            wait_core(40);
        end
    endtask

    // sequence
    integer pass;
    integer lane_number;

    initial begin
        if (!$value$plusargs("stall_cycles=%d", stall_cycles))
            stall_cycles = 0;
        for (lane_number = 0; lane_number < 4; lane_number = lane_number + 1) begin
            for (pass = 0; pass < 2; pass = pass + 1) begin
                minimum[lane_number][pass] = 1000;
                maximum[lane_number][pass] = -1;
                last_maximum[lane_number][pass] = -1;
            end
        end

        #32;
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
        rx_rst_n = 4'hF;
        wait_core(40);
        axi_write(12'h004, 32'h0000_020F);
        wait_core(20);

        // the first beat after an enable is marked, so one empty beat per channel takes the gap record
        for (lane_number = 0; lane_number < 4; lane_number = lane_number + 1) begin
            beats[0] = 272'd0;
            send_count <= 1;
            send_lane <= lane_number;
            send_index <= 0;
            wait_core(10);
        end
        wait_core(60);

        for (pass = 0; pass < 2; pass = pass + 1) begin
            if (pass == 1)
                axi_write(12'h004, 32'h0000_040F);
            for (lane_number = 0; lane_number < 4; lane_number = lane_number + 1) begin
                measure(lane_number, pass, "new",       0, 1, 1, 0, 2, 2, 32'h1111_0000, 6'h3F, 1'b0, 1'b0);
                measure(lane_number, pass, "hit",       0, 1, 2, 0, 2, 2, 32'h1111_0000, 6'h04, 1'b1, 1'b0);
                measure(lane_number, pass, "hit span",  5, 1, 3, 0, 2, 2, 32'h2222_0000, 6'h04, 1'b0, 1'b0);
                measure(lane_number, pass, "new long",  0, 2, 1, 1, 4, 4, 32'h3333_0000, 6'h3F, 1'b0, 1'b0);
                measure(lane_number, pass, "hit long",  0, 2, 2, 1, 4, 4, 32'h3333_0000, 6'h04, 1'b1, 1'b0);
                measure(lane_number, pass, "new short", 3, 3, 1, 0, 1, 4, 32'h4444_0000, 6'h3F, 1'b0, 1'b0);
                measure(lane_number, pass, "new cut 0", 1, 4, 1, 0, 2, 0, 32'h5555_0000, 6'h3F, 1'b0, 1'b0);
                measure(lane_number, pass, "enable",    7, 5, 1, 0, 2, 2, 32'h6666_0000, 6'h3F, 1'b0, 1'b1);
            end
        end

        // a lone record is expected within 11 edges to the output register plus the age limit that it waits
        $display("");
        $display("channel  age limit  min  max  last slot max  plan  limit");
        for (lane_number = 0; lane_number < 4; lane_number = lane_number + 1)
            for (pass = 0; pass < 2; pass = pass + 1)
                $display("%7d  %9d  %3d  %3d  %13d  %4d  %5d", lane_number, pass ? 4 : 2, minimum[lane_number][pass],
                         maximum[lane_number][pass], last_maximum[lane_number][pass], pass ? 15 : 13, LIMIT_CYCLES);
        $display("%0d TLPs measured", measured);

        if (failures != 0 || measured != 64)
            $fatal(1, "LATENCY FAIL: %0d failures", failures);
        $display("LATENCY PASS");
        $finish;
    end

    initial begin
        #100000;
        $fatal(1, "LATENCY FAIL: watchdog");
    end

endmodule
