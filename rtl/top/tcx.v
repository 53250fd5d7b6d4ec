module tcx (
    input  wire         rx_clk0,
    input  wire         rx0_rst_n,
    input  wire [255:0] rx0_data,
    input  wire [15:0]  rx0_flags,
    input  wire         rx0_valid,
    input  wire         rx_clk1,
    input  wire         rx1_rst_n,
    input  wire [255:0] rx1_data,
    input  wire [15:0]  rx1_flags,
    input  wire         rx1_valid,
    input  wire         rx_clk2,
    input  wire         rx2_rst_n,
    input  wire [255:0] rx2_data,
    input  wire [15:0]  rx2_flags,
    input  wire         rx2_valid,
    input  wire         rx_clk3,
    input  wire         rx3_rst_n,
    input  wire [255:0] rx3_data,
    input  wire [15:0]  rx3_flags,
    input  wire         rx3_valid,

    output wire [511:0] rec_data,
    output wire         rec_valid,
    input  wire         rec_ready,

    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         axi_clk,
    input  wire         axi_rst_n,
    input  wire [63:0]  ts_value,

    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [11:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [55:0]  scan_in,
    output wire [55:0]  scan_out
);

    wire          core_reset;
    wire          axi_reset;

    wire [3:0]    staging_clock;
    wire          output_clock;
    reg  [3:0]    staging_clock_on;
    reg           output_clock_on;
    wire [3:0]    staging_clock_wanted;
    wire [3:0]    arbiter_wake;

    wire [1023:0] partition_data;
    wire [3:0]    partition_valid;
    wire [3:0]    partition_active;
    wire [3:0]    resync;
    wire [3:0]    resync_ack;
    wire [3:0]    evt_beat;
    wire [7:0]    evt_tlp;
    wire [7:0]    evt_hit;
    wire [7:0]    evt_repeat;
    wire [3:0]    evt_loss;
    wire [3:0]    evt_framing;

    wire [3:0]    channel_enable;
    wire [2:0]    age_limit;
    wire [11:0]   cut_lengths;

    wire [3:0]    request;
    wire [3:0]    head_valid;
    wire [1023:0] head_slots;
    wire [1023:0] write_slots;
    wire [3:0]    taken;
    wire [3:0]    slot_dropped;
    wire [895:0]  counters;

    wire [511:0]  arbiter_word;
    wire          arbiter_word_valid;
    wire          arbiter_word_loading;
    wire          arbiter_ready;

    // resets
    tcx_reset_sync u_core_reset_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .rst  (core_reset)
    );

    tcx_reset_sync u_axi_reset_sync (
        .clk  (axi_clk),
        .rst_n(axi_rst_n),
        .rst  (axi_reset)
    );

    // time base input register, ungated because every staging region reads it
    reg  [63:0]   time_value;

    always @(posedge core_clk) begin
        time_value <= ts_value;
    end

    // channel partitions
    tcx_ch u_ch0 (
        .rx_clk        (rx_clk0),
        .rx_rst_n      (rx0_rst_n),
        .rx_data       (rx0_data),
        .rx_flags      (rx0_flags),
        .rx_valid      (rx0_valid),
        .core_clk      (core_clk),
        .core_rst      (core_reset),
        .out_data      (partition_data[255:0]),
        .out_valid     (partition_valid[0]),
        .resync        (resync[0]),
        .resync_ack    (resync_ack[0]),
        .active        (partition_active[0]),
        .cfg_enable    (channel_enable[0]),
        .cfg_cut_len   (cut_lengths[2:0]),
        .cfg_age_limit (age_limit),
        .evt_beat      (evt_beat[0]),
        .evt_tlp       (evt_tlp[1:0]),
        .evt_hit       (evt_hit[1:0]),
        .evt_repeat    (evt_repeat[1:0]),
        .evt_loss      (evt_loss[0]),
        .evt_framing   (evt_framing[0]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[11:0]),
        .scan_out      (scan_out[11:0])
    );

    tcx_ch u_ch1 (
        .rx_clk        (rx_clk1),
        .rx_rst_n      (rx1_rst_n),
        .rx_data       (rx1_data),
        .rx_flags      (rx1_flags),
        .rx_valid      (rx1_valid),
        .core_clk      (core_clk),
        .core_rst      (core_reset),
        .out_data      (partition_data[511:256]),
        .out_valid     (partition_valid[1]),
        .resync        (resync[1]),
        .resync_ack    (resync_ack[1]),
        .active        (partition_active[1]),
        .cfg_enable    (channel_enable[1]),
        .cfg_cut_len   (cut_lengths[5:3]),
        .cfg_age_limit (age_limit),
        .evt_beat      (evt_beat[1]),
        .evt_tlp       (evt_tlp[3:2]),
        .evt_hit       (evt_hit[3:2]),
        .evt_repeat    (evt_repeat[3:2]),
        .evt_loss      (evt_loss[1]),
        .evt_framing   (evt_framing[1]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[23:12]),
        .scan_out      (scan_out[23:12])
    );

    tcx_ch u_ch2 (
        .rx_clk        (rx_clk2),
        .rx_rst_n      (rx2_rst_n),
        .rx_data       (rx2_data),
        .rx_flags      (rx2_flags),
        .rx_valid      (rx2_valid),
        .core_clk      (core_clk),
        .core_rst      (core_reset),
        .out_data      (partition_data[767:512]),
        .out_valid     (partition_valid[2]),
        .resync        (resync[2]),
        .resync_ack    (resync_ack[2]),
        .active        (partition_active[2]),
        .cfg_enable    (channel_enable[2]),
        .cfg_cut_len   (cut_lengths[8:6]),
        .cfg_age_limit (age_limit),
        .evt_beat      (evt_beat[2]),
        .evt_tlp       (evt_tlp[5:4]),
        .evt_hit       (evt_hit[5:4]),
        .evt_repeat    (evt_repeat[5:4]),
        .evt_loss      (evt_loss[2]),
        .evt_framing   (evt_framing[2]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[35:24]),
        .scan_out      (scan_out[35:24])
    );

    tcx_ch u_ch3 (
        .rx_clk        (rx_clk3),
        .rx_rst_n      (rx3_rst_n),
        .rx_data       (rx3_data),
        .rx_flags      (rx3_flags),
        .rx_valid      (rx3_valid),
        .core_clk      (core_clk),
        .core_rst      (core_reset),
        .out_data      (partition_data[1023:768]),
        .out_valid     (partition_valid[3]),
        .resync        (resync[3]),
        .resync_ack    (resync_ack[3]),
        .active        (partition_active[3]),
        .cfg_enable    (channel_enable[3]),
        .cfg_cut_len   (cut_lengths[11:9]),
        .cfg_age_limit (age_limit),
        .evt_beat      (evt_beat[3]),
        .evt_tlp       (evt_tlp[7:6]),
        .evt_hit       (evt_hit[7:6]),
        .evt_repeat    (evt_repeat[7:6]),
        .evt_loss      (evt_loss[3]),
        .evt_framing   (evt_framing[3]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[47:36]),
        .scan_out      (scan_out[47:36])
    );

    // region clock enables, registered beside their gates
    wire output_clock_wanted = (|partition_active) | (|arbiter_wake) | arbiter_word_valid | rec_valid;

    always @(posedge core_clk) begin
        staging_clock_on <= {4{core_reset}} | staging_clock_wanted;
        output_clock_on <= core_reset | output_clock_wanted;
    end

    tcx_clock_gate u_staging0_gate (
        .clk        (core_clk),
        .enable     (staging_clock_on[0]),
        .test_enable(test_mode),
        .gated_clk  (staging_clock[0])
    );

    tcx_clock_gate u_staging1_gate (
        .clk        (core_clk),
        .enable     (staging_clock_on[1]),
        .test_enable(test_mode),
        .gated_clk  (staging_clock[1])
    );

    tcx_clock_gate u_staging2_gate (
        .clk        (core_clk),
        .enable     (staging_clock_on[2]),
        .test_enable(test_mode),
        .gated_clk  (staging_clock[2])
    );

    tcx_clock_gate u_staging3_gate (
        .clk        (core_clk),
        .enable     (staging_clock_on[3]),
        .test_enable(test_mode),
        .gated_clk  (staging_clock[3])
    );

    tcx_clock_gate u_output_gate (
        .clk        (core_clk),
        .enable     (output_clock_on),
        .test_enable(test_mode),
        .gated_clk  (output_clock)
    );

    // staging
    tcx_staging #(
        .CHANNEL(2'd0)
    ) u_staging0 (
        .clk             (staging_clock[0]),
        .reset           (core_reset),
        .clock_on        (staging_clock_on[0]),
        .cfg_enable      (channel_enable[0]),
        .time_value      (time_value),
        .slot_data       (partition_data[255:0]),
        .slot_valid      (partition_valid[0]),
        .partition_active(partition_active[0]),
        .resync          (resync[0]),
        .resync_ack      (resync_ack[0]),
        .request         (request[0]),
        .head_valid      (head_valid[0]),
        .head_slot       (head_slots[255:0]),
        .write_slot      (write_slots[255:0]),
        .taken           (taken[0]),
        .slot_dropped    (slot_dropped[0]),
        .clock_wanted    (staging_clock_wanted[0]),
        .arbiter_wake    (arbiter_wake[0])
    );

    tcx_staging #(
        .CHANNEL(2'd1)
    ) u_staging1 (
        .clk             (staging_clock[1]),
        .reset           (core_reset),
        .clock_on        (staging_clock_on[1]),
        .cfg_enable      (channel_enable[1]),
        .time_value      (time_value),
        .slot_data       (partition_data[511:256]),
        .slot_valid      (partition_valid[1]),
        .partition_active(partition_active[1]),
        .resync          (resync[1]),
        .resync_ack      (resync_ack[1]),
        .request         (request[1]),
        .head_valid      (head_valid[1]),
        .head_slot       (head_slots[511:256]),
        .write_slot      (write_slots[511:256]),
        .taken           (taken[1]),
        .slot_dropped    (slot_dropped[1]),
        .clock_wanted    (staging_clock_wanted[1]),
        .arbiter_wake    (arbiter_wake[1])
    );

    tcx_staging #(
        .CHANNEL(2'd2)
    ) u_staging2 (
        .clk             (staging_clock[2]),
        .reset           (core_reset),
        .clock_on        (staging_clock_on[2]),
        .cfg_enable      (channel_enable[2]),
        .time_value      (time_value),
        .slot_data       (partition_data[767:512]),
        .slot_valid      (partition_valid[2]),
        .partition_active(partition_active[2]),
        .resync          (resync[2]),
        .resync_ack      (resync_ack[2]),
        .request         (request[2]),
        .head_valid      (head_valid[2]),
        .head_slot       (head_slots[767:512]),
        .write_slot      (write_slots[767:512]),
        .taken           (taken[2]),
        .slot_dropped    (slot_dropped[2]),
        .clock_wanted    (staging_clock_wanted[2]),
        .arbiter_wake    (arbiter_wake[2])
    );

    tcx_staging #(
        .CHANNEL(2'd3)
    ) u_staging3 (
        .clk             (staging_clock[3]),
        .reset           (core_reset),
        .clock_on        (staging_clock_on[3]),
        .cfg_enable      (channel_enable[3]),
        .time_value      (time_value),
        .slot_data       (partition_data[1023:768]),
        .slot_valid      (partition_valid[3]),
        .partition_active(partition_active[3]),
        .resync          (resync[3]),
        .resync_ack      (resync_ack[3]),
        .request         (request[3]),
        .head_valid      (head_valid[3]),
        .head_slot       (head_slots[1023:768]),
        .write_slot      (write_slots[1023:768]),
        .taken           (taken[3]),
        .slot_dropped    (slot_dropped[3]),
        .clock_wanted    (staging_clock_wanted[3]),
        .arbiter_wake    (arbiter_wake[3])
    );

    // output region
    tcx_arbiter u_arbiter (
        .clk         (output_clock),
        .reset       (core_reset),
        .clock_on    (output_clock_on),
        .ready       (arbiter_ready),
        .request     (request),
        .head_valid  (head_valid),
        .head_slots  (head_slots),
        .write_slots (write_slots),
        .taken       (taken),
        .word_loading(arbiter_word_loading),
        .word        (arbiter_word),
        .word_valid  (arbiter_word_valid)
    );

    tcx_output_stage u_output (
        .clk          (output_clock),
        .reset        (core_reset),
        .word         (arbiter_word),
        .word_valid   (arbiter_word_valid),
        .word_loading (arbiter_word_loading),
        .arbiter_ready(arbiter_ready),
        .rec_data     (rec_data),
        .rec_valid    (rec_valid),
        .rec_ready    (rec_ready)
    );

    tcx_channel_counters u_counters0 (
        .clk         (output_clock),
        .reset       (core_reset),
        .evt_beat    (evt_beat[0]),
        .evt_tlp     (evt_tlp[1:0]),
        .evt_hit     (evt_hit[1:0]),
        .evt_repeat  (evt_repeat[1:0]),
        .evt_loss    (evt_loss[0]),
        .evt_framing (evt_framing[0]),
        .slot_dropped(slot_dropped[0]),
        .counts      (counters[223:0])
    );

    tcx_channel_counters u_counters1 (
        .clk         (output_clock),
        .reset       (core_reset),
        .evt_beat    (evt_beat[1]),
        .evt_tlp     (evt_tlp[3:2]),
        .evt_hit     (evt_hit[3:2]),
        .evt_repeat  (evt_repeat[3:2]),
        .evt_loss    (evt_loss[1]),
        .evt_framing (evt_framing[1]),
        .slot_dropped(slot_dropped[1]),
        .counts      (counters[447:224])
    );

    tcx_channel_counters u_counters2 (
        .clk         (output_clock),
        .reset       (core_reset),
        .evt_beat    (evt_beat[2]),
        .evt_tlp     (evt_tlp[5:4]),
        .evt_hit     (evt_hit[5:4]),
        .evt_repeat  (evt_repeat[5:4]),
        .evt_loss    (evt_loss[2]),
        .evt_framing (evt_framing[2]),
        .slot_dropped(slot_dropped[2]),
        .counts      (counters[671:448])
    );

    tcx_channel_counters u_counters3 (
        .clk         (output_clock),
        .reset       (core_reset),
        .evt_beat    (evt_beat[3]),
        .evt_tlp     (evt_tlp[7:6]),
        .evt_hit     (evt_hit[7:6]),
        .evt_repeat  (evt_repeat[7:6]),
        .evt_loss    (evt_loss[3]),
        .evt_framing (evt_framing[3]),
        .slot_dropped(slot_dropped[3]),
        .counts      (counters[895:672])
    );

    // register block
    tcx_registers u_registers (
        .clk           (axi_clk),
        .reset         (axi_reset),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .channel_enable(channel_enable),
        .age_limit     (age_limit),
        .cut_lengths   (cut_lengths),
        .channel_active(partition_active),
        .counters      (counters)
    );

    // the top's own chains are stitched after placement
    assign scan_out[55:48] = 8'd0;

endmodule
